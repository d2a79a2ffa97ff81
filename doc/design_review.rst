===========================
Ratnapura-PTW design review
===========================

The plan of Ratnapura-PTW was reviewed against the requirements before design
work, by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case are
kept. DR-1 to DR-13 come from the first review of the plan, DR-14 to DR-19 from a
second review of the revised plan, DR-20 to DR-27 were found while the
specification was written, DR-28 came from the protocol models, DR-29 from the first synthesis, DR-30 from the first routed runs, DR-31 to DR-35 from the whole sign-off run and the closure work after it, DR-36 to DR-44 from the gate-level maint run and the mutants that survived it, DR-45 to DR-49 from reading the release 1.0 layout and its reports, DR-50 to DR-52 from the designed clock trunk's layouts, DR-53 to DR-55 from the work on its insertion, DR-56 to DR-59 from a reset sweep of the ring, a reading of the flow gates and constraints, and the first sign-off of the layout that mends them, DR-60 to DR-62 from reading that layout's clock tree and global route against the layout before it, DR-63 and DR-64 from reading the next layout's routed balance and its timing-model check, and DR-65 from a one-line fault of the RTL that every test passed. The fixes are part of the Ratnapura-PTW specification
and the interface specification. A later change to the architecture gets the
same review.

The last column names the testbench run (latency, workload, random, maint,
errors, ring, reset_core, reset_ring, reset_both, review), the directed bench's
run (retry_flag_reset), the flow run, the
sign-off run or the Murphi model that covers the case. The models
``ptw_messages`` and ``ptw_cycles`` are run by ``make model``, and a fault
variant named beside a model is one that brings the fault back and must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 32 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - One extra stage between the guest read and the host read makes their gap
       six edges, so the host read lands in a guest slot and meets that bank's
       next guest lookup. A two-cycle compare does the same.
     - Parity rule. Stages between the reads come in pairs, single stages go
       before the guest read or after the host read. The pipeline has two
       compare stages and keeps a gap of five edges.
     - latency over all 64 bank pairs, and an assertion in every run that no
       bank sees two accesses at one edge
   * - DR-2
     - serious
     - A walk reads the old host entry of guest table page G. An invalidation
       covering G clears the walk cache, and the walk then fills G behind the
       clear. The invalidation completes, and a later walk uses the stale
       entry.
     - Walks busy in the clear phase are marked no-fill and still respond. The
       invalidation completes after them and after the walks of earlier
       lookups (extended by DR-14 and DR-15).
     - maint, an invalidation racing a walk fill. ``ptw_messages``
   * - DR-3
     - serious
     - A guest range outputs guest physical page 0x10_0000_0000. Host lookups
       hash and tag only bits 35:0, so it hits the host range of page 0 and
       returns a wrong host page.
     - Guest physical pages have 36 bits. INSTALL refuses a guest range whose
       output passes bit 35 (status 4), so no stored range can give such a
       page. The range check in the lookup path that stood behind it went
       with DR-39, and FAULT 2 and 4 are reserved.
     - errors, refusal at the boundary
   * - DR-4
     - serious
     - A guest miss, a guest fault or a lost host arbitration has no path back,
       because the response crossbar takes only host-bank results. The port
       never gets its response.
     - Each guest bank has a result lane into the response crossbar (16
       sources), arriving at the same edge as host results.
     - random and latency, one fixed response per accepted request, of every
       kind, at the fixed edge
   * - DR-5
     - fatal
     - A core reset alone zeroes the walker's credits while the L2 keeps its
       grants, so no walk can issue again. A read in flight returns after the
       reset and is taken by a new walk in the same slot.
     - ``rd_link_up``. The L2 grants only while it is high and forgets grants
       and outstanding reads when it falls. Beats for a slot without an
       outstanding read, or before the first credit, are dropped and counted.
       Once it has granted the first credit of the new link, the L2 sends no
       beat of an old read.
     - reset_core, a reset with reads outstanding, then walks with correct
       data. ``ptw_messages``, a core reset at any time
   * - DR-6
     - serious
     - Ports 1 and 7 send to host bank 5 in every slot. Port 0 replays every 16
       cycles and always meets the same round-robin pointer, so it is retried
       forever.
     - A retry flag gives the lost lookup's replay priority at the host
       arbiter (refined by DR-17 and DR-24).
     - review, the three-port pattern. ``ptw_cycles``, the retry bound
   * - DR-7
     - serious
     - The core domain resets while the register block holds acknowledge with
       read data. The ring side samples acknowledge and takes reset data as a
       good read. A ring access during a core reset waits for the whole reset.
     - Each domain's in-reset level crosses into the other. The ring node
       answers status 2 during a core reset and abandons its handshake. The
       held read-data register has no reset.
     - reset_core, a core reset in each cycle of a ring transfer. reset_ring
   * - DR-8
     - serious
     - A flop behind a clock gate whose enable is unknown or low sees no edge
       during synchronous reset. A walk slot's busy bit stays unknown after
       reset, or a stale valid survives a reset in mid-traffic.
     - The synchronized reset is ORed into the enable of every clock gate
       whose flops have a reset; the held read-data register of DR-7 has none
       and its gate takes no edge in reset. The minimum reset length covers
       the synchronizer and the ring handshake (DR-23).
     - four-state simulation after reset. reset_core in mid-traffic
   * - DR-9
     - serious
     - The IR analysis used 2.0 and 1.2 mW per macro, but the kit's Liberty
       gives about 3.1 mW each, and sign-off adds stated macro power on top.
       An M7 strap between reserved tracks can be only 32 nm wide and alone
       drops about 2% of the supply.
     - No macro power is stated, so Liberty's higher figure bounds the
       requirements'. M7 carries only via landings, and the M6 straps lie
       under the M8 straps.
     - sign-off IR and grid checks on the routed block. Reserved-track check
   * - DR-10
     - serious
     - With one net per macro input pin, about 8,744 pins each need two to five
       hold buffers against the 50 ps hold, 17,000 to 44,000 cells outside the
       estimate, and a bank channel overflows.
     - The macros of a bank share address, chip enable and write data, with a
       write enable each (about 2,400 nets). Hold cells are counted in the
       estimate and the channel width.
     - flow, placement and hold repair at the fast corner. Cell count per stage
       in the run records
   * - DR-11
     - serious
     - The ceiling is exactly 4000 nested hits per 1,000 cycles, so one
       maintenance command, miss or conflict in the window fails the goal. A
       random spread reaches about half.
     - The sustained workload is defined. Eight distinct guest banks and eight
       distinct host banks at every accept edge, all hits, no maintenance. The
       random figure is recorded.
     - workload, both figures
   * - DR-12
     - minor
     - A walk slot that buffers a whole 512-bit line costs 4,096 scan flops,
       about an eighth of the cell area, for one 64-bit entry per step.
     - Each slot keeps only its 64-bit entry from the right beat.
     - first synthesis, cell count by unit
   * - DR-13
     - minor
     - Maintenance that wins both slots of an install at a bank that a port
       streams to delays that port's lookups by four cycles, although the plan
       said the latency was unchanged.
     - Maintenance is one more requester in each bank's round robin, without
       priority. The latency is fixed from admission, and waiting for
       admission is contention.
     - maint, maintenance under lookup load with a bounded admission wait.
       ``ptw_cycles``, the admission-wait bound and variant
       ``RESERVE_WRITE_SLOT``
   * - DR-14
     - serious
     - The walk-cache clear goes set by set. It clears set 5, walk W then writes
       its old translation into set 5, and the clear goes on to set 255. W is
       marked no-fill only when the clear ends, too late. The invalidation
       completes with the old entry valid. A model with one set cannot show
       this.
     - Fills are discarded for the whole clear phase, and every walk busy
       during it is marked no-fill. ``ptw_messages`` has two walk-cache sets.
     - maint, a fill in mid-clear. review. ``ptw_messages``, variant
       ``DISCARD_FILLS_IN_CLEAR``
   * - DR-15
     - serious
     - An invalidation is accepted at cycle 0 with nothing outstanding. Lookup L
       is accepted at 96 and reads the old guest range at 99, the clear writes
       that row at 101 and ends, and the invalidation completes at about 103.
       L returns the old translation at 109. If L misses at the host stage, its
       walk starts after the no-fill marking and its old result arrives long
       after the completion.
     - At the end of the clear phase the lookups accepted and not yet answered
       are counted per port, queued ones included. The response waits for their
       fixed responses and for every walk busy at the end of the clear or
       started by them, taken when the counts reach zero, until each walk
       completion has been passed to its port.
     - maint, a lookup accepted in the clear phase that reads the old range,
       with and without a walk. review. ``ptw_messages``, variants
       ``COUNT_AT_CLEAR_END`` and ``SNAPSHOT_WALKS_AT_ZERO``
   * - DR-16
     - fatal
     - Valid bits live in the macros, which a reset does not clear. Range R is
       installed and ``rst_n`` is pulsed. The agent, starting with an empty
       table, gives R's host pages to another guest, but a lookup for R still
       hits and returns the old host page. At power-up the valid bits are
       random.
     - Init clears every range row and every walk-cache entry after each core
       reset, before ready rises (128 and 256 cycles, done within 300 cycles
       of the reset's end).
     - reset_core, install then reset then a lookup that misses. Reset runs
       from a random start state
   * - DR-17
     - serious
     - Ports 1 and 2 keep host bank 5 busy through other guest banks. Port 0's
       lookup A loses and its port is flagged. Port 0's next lookup B goes to
       idle host bank 3, wins and clears the flag. A's replay, at least 13
       cycles later, is unflagged and loses to a flagged lookup, without end.
       A bound per port does not catch it.
     - The flag stores the lost lookup's page, ASID and VMID. Only its replay is
       marked and clears it, and the oldest flag wins. The bound is checked per
       lookup.
     - review, this pattern. ``ptw_cycles``, variant ``FLAG_HOLDS_KEY``
   * - DR-18
     - serious
     - Slot 3 reads line A and beat 0 returns with the error flag, which ends
       the walk and frees the slot. A new walk in slot 3 reads line B and needs
       beat 1. A's delayed beat 1 arrives and is taken as B's entry. The same
       happens when a walk goes on as soon as its entry arrives in beat 0.
     - A read stays outstanding until both beats have arrived, also after an
       error. Until then its slot sends no other read and is not freed.
     - errors, an error on beat 0 with a late beat 1. random, beats in either
       order and interleaved. ``ptw_messages``, variant
       ``HOLD_READ_FOR_BOTH_BEATS``
   * - DR-19
     - serious
     - A port accepts A at edge *n* and must accept B at *n* + 2. Ready is
       registered at the port, so its value for *n* + 2 is loaded at *n* + 1,
       and A's grant must return within one cycle, about 1,480 ps of wire for
       2 x 370 um. A two-cycle loop halves the throughput, and raising ready
       early overwrites A when it loses its bank.
     - Each port has a two-entry admission queue beside the arbiters and two
       entry credits. Ready is derived from the credits, which return at
       *n* + 3. The spare stage before the guest read carries the request, and
       the latency becomes 14 cycles.
     - workload, one request per port every two cycles. Flow, slack of the
       credit leg
   * - DR-20
     - fatal
     - The maintenance rule held ``mnt_req_ready`` low from a command's first
       beat until its response was taken. INSTALL has two beats, so its second
       beat is never accepted and the link hangs. With ready registered and
       ``mnt_req_valid`` going straight into a flop, ready also cannot fall in
       the cycle after a one-beat command.
     - ``mnt_req_ready`` is never high in two consecutive cycles. After beat 0
       of an INSTALL it rises again for beat 1, and after a command's last beat
       it stays low until the response is taken.
     - maint, INSTALL with both beats offered back to back, ready checked in
       every cycle
   * - DR-21
     - serious
     - The agent holds ``mnt_rsp_ready`` high and takes the response at edge
       *t*. A valid flop fed only by registered inputs learns of it after *t*
       and stays high for one more cycle, so the agent takes the same response
       again at *t* + 1.
     - ``mnt_rsp_ready`` reaches the response-valid flop through one gate, the
       one port input not captured directly. It has 473 ps.
     - maint, ``mnt_rsp_ready`` held high, one response per command
   * - DR-22
     - minor
     - ``rst_n`` falls. The synchronized reset acts on the logic at the third
       edge, but ``lk<i>_req_ready`` was loaded at the second edge and is still
       high before the third. A request offered then completes its handshake
       at an edge at which the input register is being reset, so a port takes
       a transfer while the logic behind it is in reset. ``mnt_req_ready``
       behaves alike.
     - The reset synchronizer has an early output for the port outputs and
       resets the rest one edge later. Outputs are quiet from edge 3 and the
       logic is in reset from edge 4, so a transfer at edge 3 is taken in and
       then dropped.
     - reset_core and reset_both, a request in each cycle around the assertion
   * - DR-23
     - serious
     - ``rst_n`` is held low for the former minimum of 16 cycles (14.4 ns)
       while the ring node requests a ``CTX_BASE_LO`` write. The ring side sees
       the core reset two or three ``ring_clk`` edges later (up to 15 ns, 20 ns
       with a metastable first sample) and answers status 2. The core domain
       has already left reset, still sees the request and does the write, so a
       write reported as not done takes effect.
     - ``rst_n`` low for at least 32 ``clk`` cycles (28.8 ns), so that the ring
       side drops its request while the core domain is still in reset. The
       ring node raises a new request only after acknowledge is low.
     - reset_core at the minimum length with a ring write in each cycle of the
       handshake. reset_both
   * - DR-24
     - serious
     - The retry rule cleared a flag when its marked lookup ended at the guest
       stage, and a lookup that loses host arbitration also ends there (it
       returns on the result lane). A's marked replay loses to an older flag,
       so A's flag clears and is set again as the youngest. Ports 1 and 2,
       flagged in between, are older again, and the cycle can repeat without
       bound.
     - A marked lookup that loses keeps its flag and its age. The flag clears
       only when a priority lookup wins or a marked lookup ends with a guest
       miss or guest fault. A flagged replay then loses at most 7 more times.
     - review, a marked replay that loses to an older flag. ``ptw_cycles``, the
       bound per lookup
   * - DR-25
     - serious
     - The first plan's fallback for a slow bank-to-bank crossing was two more
       stages between the reads. With the admission queue the pipeline has 14
       cycles, so that fallback gives 16, above the bound of 15. With host
       arbiters at their own banks, bank 0 to bank 7 is one leg of about
       290 um, about 580 ps of wire and 150 ps of arbitration, within about
       20 ps of the period (estimates).
     - The host arbiters sit with the admission arbiters in the middle of the
       central channel, which splits the crossing into two legs of about
       150 um. The one spare cycle may go only before the guest read or after
       the host read.
     - flow, slack of the bank-to-bank legs at placement. latency
   * - DR-26
     - minor
     - At 85,000 cells of about 0.15 um2 (12,800 um2) the 62% outline would be
       about 327 x 234 um, but the two bank rows need 332 um of width. The
       smallest outline that holds them, 332 x 237 um, leaves about
       23,000 um2 free, which the cells fill to 56%.
     - None in the floorplan, since the macro sizes, the 1.4:1 ratio and the
       rows fix the smallest outline. The outline is the larger of the 62%
       outline and the bank-row outline, set from the first synthesis. A lower
       starting utilization is recorded as a miss with its figure.
     - floorplan check in CI. First synthesis, cell area
   * - DR-27
     - minor
     - ``CTX_BASE`` has 40 bits in two registers written by two ring accesses.
       A walk that reads its context between the writes uses the new low half
       with the old high half, and reads a context from an unrelated page.
       Walk-cache entries filled under the old base also survive the change.
     - Software rule. ``CTX_BASE`` is written only while no lookups are sent
       and no walk is busy, followed by an INVALIDATE of scope 0 if walks have
       run. No hardware change.
     - none needed, the testbench follows the rule
   * - DR-28
     - serious
     - A1 of port 0 loses host bank 5 and sets the port's flag with its key.
       At that edge, before A1's RETRY 1 is sampled, port 0 accepts A2 for the
       same page. A2 is marked, wins and clears the flag. A1's replay is
       unmarked and loses again to the flags of other ports, so the bound of 7
       further losses fails, and a core that keeps up the pattern starves A1.
     - Rule for the cores. A core keeps at most one lookup per key
       outstanding, counting a retried lookup not yet replayed, which a core
       that merges its misses to one page meets. The interface specification
       gives the rule with the bound. No hardware change.
     - ``ptw_cycles``, the bound per lookup with two keys per port. review,
       the retry-flag cases
   * - DR-29
     - serious
     - Setting ``WAYS`` to the value whose first synthesis lies nearest 85,000
       cells gives 4 (82,208 cells). The bank rows keep eight macro columns
       and four channels, about 332 um wide, so the outline stays about
       332 x 237 um and the cells fill about 25% of the area free of macros
       and halos, against the 62% of the requirements. The central channel
       grows to about 134 um and the longest crossbar leg to about 380 um
       (estimates).
     - ``WAYS`` stays at 8 (95,381 cells, 36 macros), where the same outline
       holds the cells near 60% of the free area and the block still fits one
       sign-off level. The cell count at each value tried is in the run
       records.
     - first synthesis record, placement utilization in the floorplan check
   * - DR-30
     - serious
     - At the bank-row outline (339.7 x 242.5 um) the placed block with its
       clock tree left 1,431 gcell edges over capacity at global routing and
       -537 ps of setup. M2 and M4 are blocked over the macros and M7 runs
       north and south, so M6 is the only east-west layer over the bank rows,
       and in the central channel's east half the upright walk-cache macros
       fill 42 of its 44.7 um. The review's check of the crossbar buses over
       the macro field had counted M6 without the power straps' share and
       without the wires that end at bank channels.
     - The outline grows 2.4% per side to 347.976 x 248.400 um, the M6 straps
       narrow from 0.288 to 0.16 um (seven tracks to five each), and stacked
       macros keep a 0.48 um gap for the pin at the seam. The starting
       utilization falls to 58.7% of the free area, recorded as a miss.
     - outline run record, router violations in the run table

   * - DR-31
     - serious
     - The outline that 62% starting utilization gives was never routed. The
       larger die of DR-30 filled 58.7% of the free area, and the least
       outline's failing run came before the 0.16 um M6 straps, the 0.48 um
       macro gaps and the cut in hold cells.
     - The floorplan step derives the die from the cells at their scan twins'
       size at 62% and 1.4:1, 344.736 x 246.240 um (84,887 um2), and it routes
       to no router violation, with 63 gcell edges in the router's 10% reserve
       and none short of a free track.
     - outline at 62% run record, utilization check, sign-off goals
   * - DR-32
     - serious
     - Sign-off failed port skew on two registers in bank 3, 52.2 ps after the
       mean at SS. ``scan_in`` and ``scan_out`` have port budgets in the
       functional mode, so each chain's first and last registers are port
       registers, and these were chain tails on a deep bank 3 branch. The
       lookup request gates also came out of the tree builder up to 57 ps late.
     - Each chain starts and ends on the two leaves nearest the mean, and the
       clock gates of port registers, and port registers on no gate, move up
       their tree to about 5 ps ahead of the mean after the tree. Sign-off's
       port skew then passed, but 14 single registers moved one by one onto
       one far net missed the clock slew limit (102 ps against 60 ps). A move
       is now undone when it takes its net's slew over 60 ps at the slow
       corner on placement estimates, or shifts the net's other loads by
       more than 2 ps. The release run of 2ef0584 then read 34.1 ps of slew,
       but port skew failed again, 71.7 ps at three read-link registers for
       which no move stayed within those limits. Their branch sat below two
       tree nets on which four memory clock pins (25 fF each) had been hung,
       at 113 ps of slew. Each memory now has a clock buffer of its own, and
       the step reads offsets on the slow corner's late edges and lists what
       it leaves outside its window. The release run of 35ad691 reads 38.1 ps
       at SS (0 of 1,573 over) and 31.6 ps of slew.
     - sign-off clocks, clock report, run records of the clock plan, the
       clock slew and the memory clock buffers
   * - DR-33
     - serious
     - The routed block held 9,258 hold cells. The real skew between launch and
       capture was small, but the 5% derate acts on the 170 ps or so of clock
       path that two registers behind different gates do not share, which a
       direct register-to-register path cannot pay.
     - Clusters of 32 within 50 um, the port register moves and the chain ends
       take it to 7,445. A trunk that reaches the gates at one level with less
       insertion was not built, so the derate class remains.
     - hold report, clock plan run record
   * - DR-34
     - minor
     - The routing step gated setup and hold on global routes, before the
       repair on extracted wires, and the final step timed both modes at once
       with the scan enable free, 34 ps worse in hold than sign-off. The gates
       read superseded figures, so they stood in the pending list.
     - Global routing gates overflow, detailed routing its violations, and
       the final step times each mode with its own constraints and the
       extracted wires read for each corner.
     - flow gates in the landing checks
   * - DR-35
     - minor
     - The IR analysis must take at least 2.0 mW per 64x256 macro and 1.2 mW per
       256x64 macro. Whether sign-off's power on the workload met that had not
       been shown.
     - Sign-off's instance power gives every memory its Liberty figure, 3.12 to
       3.24 mW and 3.12 mW, above the requirements' figures, and the IR
       analysis takes it. No macro power is stated in the settings, because
       sign-off would add it on top.
     - sign-off power and IR
   * - DR-36
     - serious
     - The maint run on the final netlist does not see the traffic of the RTL
       run. All bench processes drew from one random generator and passed
       queues and flags to each other at the same clock edge, so what a core
       presented depended on the order in which the simulator ran the
       processes of that edge, and that order changes with the design under
       test. At edge 1890 of the maint run the RTL build runs the core
       models of ports 1 to 6 in that order and the netlist build ports 3,
       0, 5, 1, 2, 4 and 7, so each port draws another number. The lookups
       offered differ from edge 1892 on, while every output of the block
       agrees with the RTL run until its own inputs differ (the first
       difference is a ready at edge 1900).
     - Every bench process draws from a stream of its own. The block's
       outputs are sampled at the edge, and the L2 model, the maintenance
       agent, the core models, the sequence and the background traffic each
       act at a step of their own after it (10 to 50 ps), so that no two of
       them read and write shared state at one time. The RTL, the synthesized
       netlist and the final netlist now show the same port traffic in every
       run.
     - every bench run on the RTL and both netlists, compared port by port
       after the reset has acted
   * - DR-37
     - serious
     - With the netlist's traffic the bench's host-arbitration model keeps 24
       readings after the slot admitted at edge 13164 and gives up at its cap
       of 16, so the run fails although no reading disagrees with the block.
       Lookups that may see the old or the new range of an install aim at one
       of two host banks, which leaves the round-robin pointers of banks 0,
       4, 5 and 7 open with 2, 3, 2 and 2 values, and the model kept every
       combination (2 x 3 x 2 x 2) as a reading of its own.
     - Each reading holds for every host bank the set of pointer values that
       it may have, and readings that differ only in one bank's set are
       merged. The set stands exactly for the combinations, so the check is
       as strict as before, and open pointers add up instead of multiplying.
       The interface specification says that such a lookup may move either
       bank's pointer. In every run one reading now suffices.
     - maint on the final netlist from every start state.
       ``tests/cases/bench_bad`` case host_pointer, an arbiter whose pointer
       moves when a flagged lookup wins
   * - DR-38
     - minor
     - Mutant 16, acknowledge of the ring handshake reset to 1. The ring node
       then waits one more ring cycle for a request whose data beat it takes
       in the one ring cycle in which it sees the core domain out of reset
       but its synchronized acknowledge still shows the reset value. Status
       and data are those of the real block, and the answer comes 10 ring
       cycles after the header instead of 9 (56 of 600 requests sent around
       the end of a core reset).
     - None. The response bound of 16 ring cycles holds, and the latency of
       a crossing already varies by a ring cycle with the synchronizers'
       sampling, so no check that the interface can state tells the two
       apart. The mutant is a known survivor.
     - none possible. The one ring cycle was measured in a bench run with
       the mutant applied, which is not kept as a test
   * - DR-39
     - minor
     - Mutant 17, the guest-range fault code 2 turned into 3 in bank 1. No
       port input reaches it. INSTALL refuses a guest range with out +
       (limit - base) >= 2\ :sup:`36` (a host range at 2\ :sup:`40`), a
       lookup matches only base <= page <= limit in the same region, and init
       and INVALIDATE write only zero rows, so the range checks of the hit
       select never fire and FAULT 2 and FAULT 4 never leave the block. The
       cover named in DR-3, a descriptor written straight into the macro
       model, is not in the bench, which may not reach inside the block.
     - The logic serves no function and goes: the hit select drops its range
       check (``out_of_range``, ``range_fault``), a match without a
       permission fault is a hit, and only the permission branch of the fault
       code stays. FAULT 2 and 4 are reserved codes in the interface
       specification, and DR-3 rests on the INSTALL refusal alone.
     - errors, refusals at the output limits of both stages; equivalence of
       the netlists with the changed RTL
   * - DR-40
     - minor
     - Mutant 90, fills let through during the clear phase outside the
       walk-cache sweep. No port shows it. Every walk busy in any cycle of
       the clear phase is marked no-fill from that cycle, so the only fill
       that can reach the walk cache's port outside the sweep is one already
       granted in the cycle before the sweep starts. It is written before the
       sweep's first write and cleared when the sweep reaches its set. A
       fill request still waiting at the start is granted within the
       256-cycle sweep, which drops it.
     - The logic serves no function and goes: the walk cache's macro access is
       ``valid_b_q && !sweep_q``, and its ``fill_block`` port and the
       connection in the walk unit are removed. The no-fill marking of DR-14
       and the sweep carry the rule that a fill during the clear phase is
       discarded.
     - review, a walk-cache fill held back into the clear; maint
   * - DR-41
     - minor
     - Mutant 99, the READ_CONTEXT0 item of the read-kind case taken for every
       read kind in the next-state logic of ``final_walk_d`` of walk slot 7.
       After every good read the flag then becomes its old value OR (entry
       bit 63 AND the walk is host-only). A host-only walk sets the flag at
       context word 0, its first read, or ends there, so the extra term never
       changes the flag, and a full walk never has it. The mutant is
       equivalent. Sign-off's proof stops at its time limit. With it applied
       by hand the port traces of all eleven runs equal the RTL's, output for
       output.
     - None needed, no RTL change. The review run now starts with one host
       miss on every port, so that each slot's first walk after reset is a
       host-only walk. It catches the nearby fault of a host-only walk not
       marked final (FAULT 6 instead of HIT at port 0), which no run covered.
     - review; ``tests/cases/bench_bad`` case walk_final_level. The same
       fault came back as mutant 98 in the draw on the RTL of DR-39 and
       DR-40, found equivalent by the same reasoning and the same traces
   * - DR-42
     - serious
     - Mutant 103, the clear operation not recognized in bank 3. Init then
       runs a read-modify-write of each set of bank 3 behind the request
       crossbar, which counts a clear as done at admission, and the
       rewrite's late done pulses are taken for the next set's operation.
       Ranges of bank 3 survive a core reset, and a lookup after the reset
       hits the old host page (DR-16). The mid-traffic reset of reset_core
       showed it only when the invalidation racing that reset had not yet
       cleared the set looked up, which depended on the bench's timing.
     - reset_core ends with a core reset while all 64 pair ranges and seven
       host ranges are installed, then looks up every pair. Each lookup must
       miss and walk.
     - reset_core (the mutant hits at port 6 for guest bank 3 to host bank 3
       after that reset); ``tests/cases/bench_bad`` case bank_clear
   * - DR-43
     - serious
     - Mutant 107, the walk cache's compare stage never learns which pair it
       read (``pair_b_d_q`` frozen). One pair then never hits and walks read
       memory instead, with correct results. The last sign-off counted it as
       caught by the maint run, but only through the host-arbitration model
       giving up (DR-37). With that fixed it survived, because the ring run
       only asked a repeated walk for fewer reads than the first (21 then 10
       or 11, against 6 with the cache working).
     - The interface specification states that a full walk repeated with no
       other walk or INVALIDATE between makes six reads (context word 0, the
       guest leaf entry and the final host walk), and the ring run checks
       exactly six.
     - ring; ``tests/cases/bench_bad`` case walk_cache_pair
   * - DR-44
     - minor
     - Mutant 12, bit 1 of the prefix fold of the pair B set index stuck at
       0. Walks whose level-1 prefixes differ only in ``gvpn`` bit 10 (or 18,
       26, 34) then share a set, so a walk replaces its neighbour's level-1
       entry. Results stay correct, and a repeated walk after its neighbour
       makes 7 reads instead of 6. The interface specification named no
       walk-cache sets, so no check could tell.
     - None in the RTL. The interface specification gives the set of every
       entry of both pairs and which entries a walk places. The ring run walks
       eight neighbours, each one level-1 index bit away and with all its
       entries in other sets, each between two walks of the same ``gvpn``,
       and the last walk must make six reads every time.
     - ring (the mutant makes 7 reads after neighbour 1);
       ``tests/cases/bench_bad`` case walk_cache_set
   * - DR-45
     - moderate
     - The own clock report ran on placement estimates in ``make signoff``
       and gave figures without a verdict, while the README said every own
       check passed with two Clock targets rows missed.
     - The report reads the routed block's extraction (a missing one fails),
       one corner a session, and fails on any missed row. Skew is now the
       largest arrival difference between clk registers that exchange data,
       as the Clock targets table words it: 51.3 ps on release 1.0, where the
       sign-off's 68.9 ps is the spread over every register.
     - ``make clock-report`` fails on release 1.0 (insertion 447.4 ps, port
       window +35.7 ps); ``layout-checks-bad`` case clock
   * - DR-46
     - moderate
     - Routing moved the lookup port 5 response gate 26 ps later than the
       tree stage read it (+38.1 ps at SS against -30 to +15 ps), and nothing
       after the tree corrected it.
     - The designed trunk aims port gates 8 to 15 ps early, is sized again
       on the routed block's extraction at the end of the route stage, and
       then lifts each gate of port registers still over 11 ps late, reading
       the routed extraction (run record of the clock trunk balanced on the
       routed block); how the lift measures is DR-60.
     - ``make clock-report`` row port_window
   * - DR-47
     - moderate
     - Memory-input hold cells rose from 104 to 739 when each memory got a
       clock buffer of its own. The buffers stood beside the driver of the
       hung net, up to 99 um from the memory, so 25 fF at the end of that
       wire made the memory 83 ps late on estimates at FF (bank 0 memory 0,
       189 ps slew); the routed wire took 39 ps and the cells were mostly not
       needed there (9 of 722 pins short without them).
     - In the designed trunk each memory's buffer stands 1.5 um outside the
       memory's edge at its clock pin: 112 memory-input cells on the trunk
       layout of commit ff8d191 (80 to 175 on the trunk runs).
     - ``make hold-report`` class memory inputs
   * - DR-48
     - minor
     - Global route leaves gcell edges in the router's 10% reserve beside the
       walk cache's west macros, at the north bank channels' macro edges and
       in the north strip.
     - Not fixed: 25 edges on release 1.0, 16 markers on the trunk layout of
       commit ff8d191, 20 at the first global route of the wide-trunk layout
       (commit 775de3c), in the central channel's rows just above the south
       row's memories, 31 on the layout of commit bdd9ecd, most at bank 2's
       east memory column and above it to the north edge (DR-62), 25 on
       the layout of commit 2064a88, where the gates moved to nearer taps
       took the long tap wires out of the north strip, and 25 on that of
       commit 9bbbb29, 14 of them at the top corner and pin edge of bank 2's
       east memory column (DR-62). Three attempts judged at global route, none
       kept: a macro halo of 2.16 um (164 markers), placement density 0.68
       (27) and routability-driven placement (20) (run record of the wide
       trunk wires); earlier ones are in the run records of the layer
       adjustments and the mouth blockages.
     - flow gate ``route-overflow``; ``signoff/pending`` route-overflow
   * - DR-49
     - moderate
     - The README's setup figure (+10.9 ps) is sign-off's worst functional
       path, ``scan_in[8]`` under the 450 ps budget of the scan ports, which
       says nothing of the function's own margin.
     - ``make margin-report`` times the final layout on the views'
       extraction by path group, one corner a session: register to register
       +11.5 ps, input ports +74.8 ps and output ports +61.3 ps at SS, hold
       +3.5 ps at FF on release 1.0, and fails on a negative group.
     - ``make margin-report``, ``margin-report-bad``
   * - DR-50
     - major
     - The project's equivalence check ended inconclusive on a trunk layout:
       the trunk's copies of the clock gates have no partner in the RTL, and
       the repair later buffers, clones and remaps the logic that drives
       their enables, so 28,434 registers found no partner.
     - The functional netlist merges each copy back onto its original after
       showing that its clock, enable and test inputs carry the original's
       signals: through buffers and inverters of the same parity, through
       cells of the same function on the same signals, or by the truth table
       of both cones cut at the nets they share (at most 12 leaves). Anything
       it cannot show stops the check.
     - ``make equivalence`` (EQUIVALENT on the trunk layout);
       ``make equivalence-bad`` moves one copy's enable and must be refused
   * - DR-51
     - major
     - Sizing the trunk down for balance raised clock slew: after the first
       balance on the routed block 1,812 clock pins read over 60 ps at TT (up
       to 94.7 ps, taps at BUFx3 driving 16 gates), and the tree stage's own
       gate sizing had already left 169 over (up to 76 ps). Sign-off's limit
       is 60 ps at TT.
     - The routed balance takes a step down only where the slew foreseen at
       the cell's loads stays under 75 ps at SS on the flow's extraction
       (0.72 of that at TT on the routed trunk), steps every gate, tap and
       trunk buffer over it back up, and slows a cell that can go no slower
       by BUFx2 delay buffers ahead of its input instead.
     - sign-off ``clocks`` (clock-pin slew at TT)
   * - DR-52
     - major
     - The sign-off of the trunk layout of commit ff8d191 failed hold at FF
       by 0.7 ps on one endpoint, ``scan_in[4]`` to a bank 7 scan input, in
       both modes; the flow's extraction had read it at +8.0 ps, the routed
       repair's margin. The sign-off's extraction gives the port nets more
       capacitance (integration notes, Using the timing models).
     - The routed repair aims hold at 10 ps: +7.0 ps at FF in every group of
       ``make margin-report`` on the views' extraction, 3,844 hold cells.
     - sign-off ``slack``; ``make margin-report``

   * - DR-53
     - major
     - The trunk's long nets ran at minimum width: on the routed trunk of
       commit f0d06e6 about 90 ps of the 374 ps from the port to the
       registers (slow corner, late edges) was wire, 25 to 26 ps on each of
       the entry's, level 4's and level 2's nets, with 93 ps of slew at the
       level-3 inputs; the mean insertion read 348.3 ps against 300 ps.
     - The nets from the entry down to level 2 route on a wide rule (0.12 um
       on M5, 0.16 um on M6): 303.0 ps with the routed balance's target at
       the 90th percentile (commit 775de3c), 305.7 ps on the layout of
       commit bdd9ecd, 307.6 ps on that of commit 2064a88, where taps that
       took more gates than a quarter gives them came late (DR-63), and
       305.1 ps on that of commit 9bbbb29. The row stays open; thirteen
       attempts are in the run record of the wide trunk wires, one more in
       the run record of the port lift and the nearest taps, and five in the
       run record of the tap limit and the model check's own paths, where
       every lower target left late port registers outside their window.
     - ``make clock-report`` row clk_insertion
   * - DR-54
     - minor
     - The balance's ladders order buffers by the drive in their names, but
       at the trunk's loads (15 to 75 fF) BUFx24 is slower than BUFx16f and
       BUFx12f (35, 32 and 30 ps into 27 fF at SS), so a step up to BUFx24
       can slow a late tap.
     - Not fixed. Sizing by delay at the load everywhere was tried and was
       slower, since the entry's and upper levels' long wide wires need the
       larger drive for their far-end slew (run record of the wide trunk
       wires, attempt 13); a ladder by level was not tried.
     - none
   * - DR-55
     - minor
     - The memory row of the Clock targets table reads the memories' advance
       over the mean of all clk registers, where the table words it against
       the registers that feed each memory; against its earliest feeding
       register a probe on an earlier trunk layout read down to 1.7 ps.
     - Not fixed: the report keeps the mean over the 36 memories against the
       register mean. Hold at the memory inputs is timed by sign-off on every
       pin.
     - sign-off ``slack`` (hold at memory inputs)
   * - DR-56
     - serious
     - A core reset while the register block holds acknowledge with read
       data: the held read-data register's gate also took the reset (DR-8),
       so from the second reset edge the word held the registers' reset
       values while the ring node, behind its synchronizers, could still
       take it as a good read (status 0, data 0).
     - The gate of that register is enabled by the access alone (DR-7's
       register has no reset and needs no edge in reset).
     - reset_core, a core reset in each cycle of a ring transfer, reading
       ``CTX_BASE_LO`` with a value written before the reset
   * - DR-57
     - major
     - The flow gated global-route overflow, router DRC violations and
       unrouted nets under one key, so the pending row for overflow also let
       violations and open nets through.
     - Each gate has a key of its own (``route-overflow``, ``route-drc``,
       ``route-open``, ``supply``, ``macros``, ``port-buffers``,
       ``setup-slack``, ``hold-slack``).
     - ``make gates-bad``
   * - DR-58
     - major
     - The memories were derated on their delays only, so their setup and
       hold checks stood at the library's 50 ps while the Memories section
       asks for 55 ps, from which the memories' advance row is derived.
     - Both modes derate the memories' checks by 1.10 early and late; hold
       repair and the sign-off work to 55 ps.
     - sign-off ``slack`` (hold at memory inputs)
   * - DR-59
     - major
     - On the layout of commit 33218f7, which had no ECO stage, the
       sign-off read hold at FF at -0.5 ps on a bank 1 register that the
       flow's extraction read at +11.1 ps, and a setup repair in the tree
       stage had merged the port buffer of ``lk6_req_valid`` into an AND2.
     - An ECO stage on the routed database extracts the repaired DEF as the
       sign-off does, gives each register input under 4 ps of hold at FF a
       delay cell, and puts a port buffer in front of any port load that is
       not a buffer; the flow gates the port buffers.
     - sign-off ``slack``, ``electrical``; flow gate ``port-buffers``
   * - DR-60
     - major
     - The routed lift of late port gates took the new tap's output arrival
       as the gate's new arrival, which left out the wire from that tap to
       the gate (up to the 40 um reach) and the load that the moves added
       (five gates onto one tap in one pass), and counted the shift from the
       gate's tap rather than its own clock pin. On the layout of commit
       bdd9ecd a gate moved from +11.4 ps ended at +26.6 ps, and 169 of
       1,581 port registers lay outside the -30 to +15 ps row.
     - The shift counts from the gate's clock pin arrival, a new net is
       foreseen at its nearest pin plus the fitted wire delay, a late gate
       first gets a buffer of its own fed from its tap's input net, a net
       takes one gate a round, and each round is routed, extracted and
       measured, a move that leaves the gate no earlier being taken back:
       -23.2 to +14.6 ps, none outside, on the layout of commit 2064a88.
     - ``make clock-report`` row port_window
   * - DR-61
     - moderate
     - A quarter of the trunk's sinks can straddle a memory column, so its
       tap stood far from some of its gates: 23 gates 40 um or more from
       their tap on the layout of commit bdd9ecd (5 on 775de3c), among them
       the gate of the block's latest register (343.1 ps at SS), which set
       the skew row at 60.2 ps once the port gates were mended.
     - A gate more than 20 um from its tap goes onto the nearest tap at most
       half as far that drives fewer gates than the tap size (DR-63); skew
       reads 44.0 ps on the layout of commit 2064a88 and 47.2 ps on that of
       commit 9bbbb29.
     - ``make clock-report`` row clk_skew
   * - DR-62
     - minor
     - Nothing in the flow keeps a lookup port's registers under its pins,
       where the plan has the ports' logic line the north edge in core
       order: on the layout of commit bdd9ecd port 2's response registers
       stood at x = 185 to 255 um against its pins at 86 to 129 um, and their
       wires ran along the north strip past bank 2's east memory edge, where
       12 of the 31 global-route markers stood.
     - Not fixed. Regions that held each port's registers in its eighth of
       the strip left a scan chain ending across the die from its pin
       (setup -291.6 ps at placement) and 3,759 markers; placing the pins
       again after global placement gave 22 markers but 318.3 ps of
       insertion (run record of the port lift and the nearest taps). With
       the nearest taps the strip holds 4 of the 25 markers. The same
       holds for a bank's memory data registers: on the layout of commit
       9bbbb29 bank 2's write-data and hold registers stand in the north
       strip above its east memory column, and 14 of the 25 markers stand at
       that column's top corner and pin edge, where those nets turn down it
       (run record of the tap limit and the model check's own paths). The
       one-gate change of commit d146d75 moved them there, and the north
       channels have no room for them: held in by regions, moved in before
       legalization or pulled in by net weights, they left 10,627, 396 and
       16 to 21 markers, and the weighted placements' clock trees came out
       11 to 27 ps later (run record of the bank data registers and the
       clock tree).
     - flow gate ``route-overflow``
   * - DR-63
     - moderate
     - The nearest-tap move let a tap take gates up to 24, where a quarter
       gives a tap 16. On the layout of commit 2064a88, 7 taps drove 17 to
       24 gates, 42 of their late gates below a tap already at full size;
       they held 45 of the 349 gates above the routed balance's target,
       which every other branch was slowed to, and the gates' means entering
       that balance stood 2 ps later than without the move.
     - A tap takes moved gates only while it drives fewer than the tap size:
       the 90th percentile entering the routed balance fell from 327.6 to
       322.7 ps and the insertion from 307.6 to 304.0 ps. Level 3 now stays
       at full size at the tree stage, which gives the memories 2.1 ps more
       advance: 305.1 ps on the layout of commit 9bbbb29.
     - ``make clock-report`` rows clk_insertion and memory_lead
   * - DR-64
     - major
     - The timing-model check took an input's flat figure from the
       endpoints whose worst start, in the sign-off's timing table, was that
       input, but the table lists each endpoint with its worst start alone.
       An input whose own worst path ends where another start is worst was
       compared with a later path, or not at all: on the layout of commit
       2064a88 at SS it compared ``rd_rsp_valid`` with 320.7 ps where its
       own worst path reads 266.9 ps, failed the model on it, and left
       ``rd_req_credit`` setup uncompared.
     - ``make flat-ports`` times every input from itself in the sign-off's
       layout, extraction and reference registers, in the sign-off's timer,
       one corner a session, and must agree with the table; the check
       compares each input with that figure and fails on an input left
       without one.
     - ``make check-model``; ``check-model-bad``, an input's checks moved
       where its worst endpoint has another worst start, which the check
       before the mend passed
   * - DR-65
     - minor
     - A retry flag that a core reset leaves held, the flag's valid bit
       without its reset value (the flag's key register loads whatever its
       input carries during the reset), passed every run of the testbench,
       none of which shows at the ports a flag held into a core reset. In the
       directed case, port 1's flag, set before the reset, keeps the
       port from taking a new flag after it, so port 1's replay wins by the
       round robin and moves the host bank's pointer past guest bank 1, and
       the next meeting of guest banks 1 and 2 goes to the wrong port.
     - None in the design: the RTL clears the flags at reset, as the Core
       reset section of the interface specification asks. The testbench's
       files are fixed by the sign-off's locked copies, so the case stands
       in a directed bench of its own that drives the ports and judges each
       meeting from the host-bank rule.
     - directed bench, run retry_flag_reset (counted by the sign-off's
       mutants and coverage); ``bench-bad`` case retry_flag_reset, the
       fault itself, which the run fails at the third meeting

Checked and found sound in the same reviews: the port, descriptor and request
bit budgets, the reversible set-index fold, the parity of fixed responses and
walk completions, admission fairness among ports, the cycle from the SRAM read to the compare
register, and the registered port budgets. The routing capacity over the macro
field was found short in the routed runs (DR-30).
