-- SIZES AND PIPELINE
const
  PORTS: 2;
  BANKS: 2;
  KEYS: 2;
  OUTSTANDING: 2;              -- lookups the first core keeps outstanding
  TRACKED_PORT: 0;             -- the port whose retried lookups are followed
  QUEUE: 2;                    -- admission queue entries per port

  -- Edges after the admission edge. The pipeline's plain delay stages are
  -- left out; every event keeps its edge parity (14-cycle pipeline: guest
  -- read 2, arbitration 5, host read 7, claim 10, response register 11).
  GUEST_READ_AT: 2;
  ARBITRATE_AT: 3;
  HOST_READ_AT: 5;
  CLAIM_AT: 6;
  RESPOND_AT: 7;
  RESERVE_AT: 4;               -- admission edge kept free for the write
  WRITE_AT: 6;
  CLEAR_WRITE_AT: 2;
  REPLAY_DELAY: 2;             -- edges, the response edge included, before a replay

  ADMIT_BOUND: 3;              -- guest slots lost: other port, maintenance, reserved write
  FLAGGED_LOSS_BOUND: PORTS - 1;
  LOSS_BOUND: PORTS;

  -- Decisions under check. Each false value brings back one fault.
  FLAG_HOLDS_KEY: true;
  RESERVE_WRITE_SLOT: true;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  key_t: 0..KEYS-1;
  requester_t: 0..PORTS;       -- PORTS is the maintenance requester
  slot_t: 0..OUTSTANDING-1;
  count_t: 0..OUTSTANDING;
  age_t: 0..RESPOND_AT;
  outcome_t: enum { ENDS_AT_GUEST, HOST, HOST_WALK };
  choice_t: 0..9;
  action_t: enum { IDLE, NEW, REPLAY };
  track_t: enum { UNTRACKED, IN_FLIGHT, WAITING };

  lookup_t: record
    key: key_t;
    outcome: outcome_t;
    tracked: boolean;
    admitted: boolean;
    waited: 0..ADMIT_BOUND;
    age: age_t;
    priority: boolean;
    lost: boolean;
    claimed: boolean;
  end;

  port_state_t: record
    count: count_t;
    lookups: array [slot_t] of lookup_t;
    flag: boolean;
    flag_key: key_t;
    walk_busy: boolean;
    track: track_t;            -- one retried lookup followed per port
    track_key: key_t;
    losses: 0..LOSS_BOUND;
    flagged_losses: 0..FLAGGED_LOSS_BOUND;
    replay_wait: 0..REPLAY_DELAY;
    request: action_t;         -- valid and data held by the core
    request_key: key_t;
    request_outcome: outcome_t;
    walk_done: boolean;        -- walk_done_valid
  end;

  bank_state_t: record
    admit_pointer: requester_t;
    host_pointer: port_t;
    mnt_valid: boolean;        -- mnt_op_valid from the walk unit
    mnt_taken: boolean;        -- admitted and not yet done
    mnt_age: 0..WRITE_AT;
    mnt_done: boolean;         -- mnt_op_done, seen at the next edge
    mnt_waited: 0..ADMIT_BOUND;
  end;

var
  phase: 0..1;                 -- 0 before guest-slot edges
  init_done: boolean;
  clear_op: boolean;           -- the operation in progress is the init clear
  ports: array [port_t] of port_state_t;
  banks: array [bank_t] of bank_state_t;
  flag_older: array [port_t] of array [port_t] of boolean;

-- KEY TABLE
-- Keys of different ports meet at a guest bank and at a host bank, and the
-- two keys of one port use different host banks.
function guest_bank(p: port_t; k: key_t): bank_t;
begin
  return (p + k) % BANKS;
end;

function host_bank(p: port_t; k: key_t): bank_t;
begin
  return k;
end;

-- HELPERS
-- The second core keeps one lookup outstanding, starts no walk and is not
-- followed after a retry; it stands for the traffic of the other ports.
function limit(p: port_t): count_t;
begin
  return (p = TRACKED_PORT ? OUTSTANDING : 1);
end;

function choice_outcome(c: choice_t): outcome_t;
begin
  switch (c - 1) % 3
    case 0: return ENDS_AT_GUEST;
    case 1: return HOST;
    else return HOST_WALK;
  end;
end;

function queued(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < ports[p].count then
      if !ports[p].lookups[i].admitted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function head(p: port_t): count_t;
var h: count_t;
begin
  h := OUTSTANDING;
  for i: slot_t do
    if h = OUTSTANDING & i < ports[p].count then
      if !ports[p].lookups[i].admitted then
        h := i;
      end;
    end;
  end;
  return h;
end;

function reaching(p: port_t; i: slot_t; age: age_t): boolean;
begin
  return i < ports[p].count & ports[p].lookups[i].admitted & ports[p].lookups[i].age + 1 = age;
end;

function goes_host(p: port_t; i: slot_t): boolean;
begin
  return ports[p].lookups[i].outcome != ENDS_AT_GUEST;
end;

-- Flagged lookups win over others, the oldest flag first.
function beats(p: port_t; q: port_t; pi: slot_t; qi: slot_t; h: bank_t): boolean;
var pp: boolean;
    qp: boolean;
begin
  pp := ports[p].lookups[pi].priority & ports[p].flag;
  qp := ports[q].lookups[qi].priority & ports[q].flag;
  if pp & !qp then
    return true;
  elsif qp & !pp then
    return false;
  elsif pp & qp then
    return flag_older[p][q];
  else
    return (p + PORTS - banks[h].host_pointer) % PORTS < (q + PORTS - banks[h].host_pointer) % PORTS;
  end;
end;

procedure remove_oldest(p: port_t);
begin
  for i: slot_t do
    if i < OUTSTANDING - 1 then
      ports[p].lookups[i] := ports[p].lookups[i + 1];
    end;
  end;
  undefine ports[p].lookups[OUTSTANDING - 1];
  ports[p].count := ports[p].count - 1;
end;

procedure set_flag(p: port_t; k: key_t);
begin
  ports[p].flag := true;
  ports[p].flag_key := k;
  for q: port_t do
    if q != p then
      flag_older[q][p] := ports[q].flag;
      flag_older[p][q] := false;
    end;
  end;
end;

procedure clear_flag(p: port_t);
begin
  ports[p].flag := false;
  undefine ports[p].flag_key;
  for q: port_t do
    if q != p then
      flag_older[q][p] := false;
      flag_older[p][q] := false;
    end;
  end;
end;

-- START
startstate "reset"
begin
  phase := 0;
  init_done := false;
  clear_op := true;
  for p: port_t do
    ports[p].count := 0;
    undefine ports[p].lookups;
    ports[p].flag := false;
    undefine ports[p].flag_key;
    ports[p].walk_busy := false;
    ports[p].track := UNTRACKED;
    undefine ports[p].track_key;
    undefine ports[p].losses;
    undefine ports[p].flagged_losses;
    ports[p].replay_wait := 0;
    ports[p].request := IDLE;
    undefine ports[p].request_key;
    undefine ports[p].request_outcome;
    ports[p].walk_done := false;
    for q: port_t do
      flag_older[p][q] := false;
    end;
  end;
  for b: bank_t do
    banks[b].admit_pointer := 0;
    banks[b].host_pointer := 0;
    banks[b].mnt_valid := true;
    banks[b].mnt_taken := false;
    undefine banks[b].mnt_age;
    banks[b].mnt_done := false;
    banks[b].mnt_waited := 0;
  end;
end;

-- ONE CLOCK EDGE
-- ONE CLOCK EDGE
procedure clock_edge();
var accesses: array [bank_t] of 0..4;
    responses: array [port_t] of 0..2;
    winner: array [bank_t] of requester_t;
    best: port_t;
    best_slot: slot_t;
    found: boolean;
    r: requester_t;
    reserved: boolean;
    h: bank_t;
    act: action_t;
    k: key_t;
    o: outcome_t;
    ready: array [port_t] of boolean;
begin
  -- ready is registered, so it reflects the state before this edge
  for p: port_t do
    ready[p] := phase = 0 & init_done & ports[p].count < OUTSTANDING & queued(p) < QUEUE;
  end;
  for b: bank_t do
    accesses[b] := 0;
  end;
  for p: port_t do
    responses[p] := 0;
  end;

  -- MAINTENANCE DONE, SEEN BY THE WALK UNIT AND THE CROSSBAR
  for b: bank_t do
    if banks[b].mnt_done then
      banks[b].mnt_done := false;
      banks[b].mnt_valid := false;
      banks[b].mnt_taken := false;
    end;
  end;
  if !init_done & !exists b: bank_t do banks[b].mnt_valid end then
    init_done := true;
    clear_op := false;
  end;

  -- MAINTENANCE READ AND WRITE
  for b: bank_t do
    if !isundefined(banks[b].mnt_age) then
      banks[b].mnt_age := banks[b].mnt_age + 1;
      if clear_op then
        if banks[b].mnt_age = CLEAR_WRITE_AT then
          accesses[b] := accesses[b] + 1;
          banks[b].mnt_done := true;
          undefine banks[b].mnt_age;
        end;
      else
        if banks[b].mnt_age = GUEST_READ_AT then
          accesses[b] := accesses[b] + 1;
        elsif banks[b].mnt_age = WRITE_AT then
          accesses[b] := accesses[b] + 1;
          banks[b].mnt_done := true;
          undefine banks[b].mnt_age;
        end;
      end;
    end;
  end;

  -- RESPONSE REGISTER: FIXED RESPONSES
  for p: port_t do
    if ports[p].count > 0 then
      if reaching(p, 0, RESPOND_AT) then
        responses[p] := responses[p] + 1;
        alias l: ports[p].lookups[0] do
          if l.tracked then
            if l.lost then
              ports[p].losses := ports[p].losses + 1;
              assert ports[p].losses < LOSS_BOUND "a retried lookup lost too often";
              ports[p].track := WAITING;
              ports[p].replay_wait := REPLAY_DELAY;
            else
              ports[p].track := UNTRACKED;
              undefine ports[p].track_key;
              undefine ports[p].losses;
              undefine ports[p].flagged_losses;
            end;
          elsif l.lost & p = TRACKED_PORT & ports[p].track = UNTRACKED then
            ports[p].track := WAITING;
            ports[p].track_key := l.key;
            ports[p].losses := 0;
            ports[p].flagged_losses := 0;
            ports[p].replay_wait := REPLAY_DELAY;
          end;
        end;
        remove_oldest(p);
      end;
    end;
    for i: slot_t do
      if i > 0 then
        assert !reaching(p, i, RESPOND_AT) "fixed response out of request order";
      end;
    end;
  end;

  -- RESPONSE CROSSBAR: WALK-SLOT CLAIM
  for p: port_t do
    for i: slot_t do
      if reaching(p, i, CLAIM_AT) then
        alias l: ports[p].lookups[i] do
          if !l.lost & l.outcome = HOST_WALK & !ports[p].walk_busy then
            ports[p].walk_busy := true;
            l.claimed := true;
          end;
        end;
      end;
    end;
  end;

  -- WALK COMPLETIONS
  for p: port_t do
    if ports[p].walk_done & phase = 0 then
      responses[p] := responses[p] + 1;
      ports[p].walk_busy := false;
      ports[p].walk_done := false;
    end;
    assert responses[p] <= 1 "two responses on one port in one cycle";
  end;

  -- HOST READ
  for p: port_t do
    for i: slot_t do
      if reaching(p, i, HOST_READ_AT) then
        if goes_host(p, i) & !ports[p].lookups[i].lost then
          h := host_bank(p, ports[p].lookups[i].key);
          accesses[h] := accesses[h] + 1;
        end;
      end;
    end;
  end;

  -- HOST ARBITRATION
  for h2: bank_t do
    found := false;
    undefine best;
    undefine best_slot;
    for p: port_t do
      for i: slot_t do
        if reaching(p, i, ARBITRATE_AT) then
          if goes_host(p, i) & host_bank(p, ports[p].lookups[i].key) = h2 then
            if !found then
              best := p;
              best_slot := i;
              found := true;
            elsif beats(p, best, i, best_slot, h2) then
              best := p;
              best_slot := i;
            end;
          end;
        end;
      end;
    end;
    if found then
      for p: port_t do
        for i: slot_t do
          if reaching(p, i, ARBITRATE_AT) then
            if goes_host(p, i) & host_bank(p, ports[p].lookups[i].key) = h2 then
              alias l: ports[p].lookups[i] do
                if p = best then
                  if l.priority & ports[p].flag then
                    if !FLAG_HOLDS_KEY | ports[p].flag_key = l.key then
                      clear_flag(p);
                    end;
                  end;
                else
                  l.lost := true;
                  if l.tracked & l.priority & ports[p].flag then
                    ports[p].flagged_losses := ports[p].flagged_losses + 1;
                    assert ports[p].flagged_losses < FLAGGED_LOSS_BOUND + 1
                      "a flagged lookup lost more often than the bound";
                  end;
                  if !ports[p].flag then
                    set_flag(p, l.key);
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
      banks[h2].host_pointer := (best + 1) % PORTS;
    end;
  end;
  for p: port_t do
    for i: slot_t do
      if reaching(p, i, ARBITRATE_AT) then
        alias l: ports[p].lookups[i] do
          if !goes_host(p, i) & l.priority & ports[p].flag then
            if !FLAG_HOLDS_KEY | ports[p].flag_key = l.key then
              clear_flag(p);
            end;
          end;
        end;
      end;
    end;
  end;

  -- GUEST READ
  for p: port_t do
    for i: slot_t do
      if reaching(p, i, GUEST_READ_AT) then
        h := guest_bank(p, ports[p].lookups[i].key);
        accesses[h] := accesses[h] + 1;
      end;
    end;
  end;

  -- PIPELINE ADVANCE
  for p: port_t do
    for i: slot_t do
      if i < ports[p].count then
        alias l: ports[p].lookups[i] do
          if l.admitted then
            l.age := l.age + 1;
            if l.age = ARBITRATE_AT then
              undefine l.priority;
            end;
          end;
        end;
      end;
    end;
    if ports[p].replay_wait > 0 then
      ports[p].replay_wait := ports[p].replay_wait - 1;
    end;
  end;

  -- ADMISSION, ON GUEST-SLOT EDGES
  for b: bank_t do
    undefine winner[b];
  end;
  if phase = 0 then
    for b: bank_t do
      reserved := RESERVE_WRITE_SLOT & !clear_op & !isundefined(banks[b].mnt_age);
      if reserved then
        reserved := banks[b].mnt_age = RESERVE_AT;
      end;
      if !reserved then
        for step: 0..PORTS do
          if isundefined(winner[b]) then
            r := (banks[b].admit_pointer + step) % (PORTS + 1);
            if r = PORTS then
              if banks[b].mnt_valid & !banks[b].mnt_taken then
                winner[b] := r;
              end;
            elsif head(r) < OUTSTANDING then
              if guest_bank(r, ports[r].lookups[head(r)].key) = b then
                winner[b] := r;
              end;
            end;
          end;
        end;
      end;
    end;
    for b: bank_t do
      if !isundefined(winner[b]) then
        banks[b].admit_pointer := (winner[b] + 1) % (PORTS + 1);
        if winner[b] = PORTS then
          banks[b].mnt_taken := true;
          banks[b].mnt_age := 0;
        else
          alias l: ports[winner[b]].lookups[head(winner[b])] do
            l.admitted := true;
            l.age := 0;
            l.priority := ports[winner[b]].flag & (!FLAG_HOLDS_KEY | ports[winner[b]].flag_key = l.key);
            undefine l.waited;
          end;
        end;
      end;
    end;
    for p: port_t do
      if head(p) < OUTSTANDING then
        alias l: ports[p].lookups[head(p)] do
          assert l.waited < ADMIT_BOUND "a lookup waited too long for admission";
          l.waited := l.waited + 1;
        end;
      end;
    end;
    for b: bank_t do
      if banks[b].mnt_valid & !banks[b].mnt_taken then
        assert banks[b].mnt_waited < ADMIT_BOUND "maintenance waited too long for admission";
        banks[b].mnt_waited := banks[b].mnt_waited + 1;
      else
        banks[b].mnt_waited := 0;
      end;
    end;
  end;

  -- BANK ACCESSES ON THIS EDGE
  for b: bank_t do
    assert accesses[b] <= 1 "bank accessed twice on one edge";
  end;

  -- ACCEPT, ON GUEST-SLOT EDGES
  for p: port_t do
    act := ports[p].request;
    if act != IDLE & ready[p] then
      k := ports[p].request_key;
      o := ports[p].request_outcome;
      alias l: ports[p].lookups[ports[p].count] do
        l.key := k;
        l.outcome := o;
        l.tracked := act = REPLAY;
        l.admitted := false;
        l.waited := 0;
        l.lost := false;
        l.claimed := false;
      end;
      ports[p].count := ports[p].count + 1;
      if act = REPLAY then
        ports[p].track := IN_FLIGHT;
      end;
      ports[p].request := IDLE;
      undefine ports[p].request_key;
      undefine ports[p].request_outcome;
    end;
  end;

  phase := 1 - phase;
end;

-- MAINTENANCE OPERATIONS
ruleset op: 1..3 do
  rule "walk unit presents a maintenance operation"
    init_done & forall b: bank_t do !banks[b].mnt_valid end
  ==>
  begin
    for b: bank_t do
      banks[b].mnt_valid := op = 3 | op = b + 1;
    end;
  end;
end;

-- A core merges its misses to one page, so it keeps at most one lookup
-- per key outstanding, the retried one included.
function key_pending(p: port_t; k: key_t): boolean;
begin
  return (exists i: slot_t do i < ports[p].count & ports[p].lookups[i].key = k end)
       | (ports[p].track = WAITING & ports[p].track_key = k);
end;

-- ONE GUEST SLOT: A GUEST-SLOT EDGE, THEN A HOST-SLOT EDGE
-- Cores request only where ready is high, so every request is accepted.
-- The outcome stands for what the ranges give at the time. Walk
-- completions are taken at guest-slot edges. Choice 0 is no request,
-- choices 1 to 6 a new lookup (key, outcome), 7 to 9 the replay.
function may_request(p: port_t; c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  elsif !(init_done & ports[p].count < limit(p) & queued(p) < QUEUE) then
    return false;
  elsif c <= 6 then
    return (p != TRACKED_PORT -> choice_outcome(c) != HOST_WALK)
         & !key_pending(p, (c - 1) / 3);
  else
    return ports[p].track = WAITING & ports[p].replay_wait = 0;
  end;
end;

procedure present(p: port_t; c: choice_t);
begin
  if c = 0 then
    ports[p].request := IDLE;
  elsif c <= 6 then
    ports[p].request := NEW;
    ports[p].request_key := (c - 1) / 3;
    ports[p].request_outcome := choice_outcome(c);
  else
    ports[p].request := REPLAY;
    ports[p].request_key := ports[p].track_key;
    ports[p].request_outcome := choice_outcome(c);
  end;
end;

ruleset c0: choice_t; c1: choice_t; w0: boolean do
  rule "guest slot"
    (w0 -> ports[0].walk_busy) & may_request(0, c0) & may_request(1, c1)
  ==>
  begin
    present(0, c0);
    present(1, c1);
    ports[0].walk_done := w0;
    clock_edge();
    clock_edge();
    assert ports[0].request = IDLE & ports[1].request = IDLE "request not accepted";
  end;
end;
