===========================
Ratnapura-PTW specification
===========================

Ratnapura-PTW is the nested range-translation and page-walk unit of one
eight-core cluster of a server processor. It turns a guest virtual page into a
host physical page for the cores' L1 TLBs. Most lookups hit two range
descriptors, a guest descriptor that gives the guest physical page and a host
descriptor that gives the host physical page. A miss at either stage falls back
to a two-stage radix walk over a read link to the cluster L2. A maintenance agent
installs and invalidates ranges, and configuration and counters sit on a
daisy-chained register ring.

The block is one flat level in ASAP7 at 1.11 GHz, about 85,000 cells (estimate)
and 36 SRAM macros. It is hardened once and placed twelve times on the 96-core
chip, once per cluster. What is seen at its ports is given in the Ratnapura-PTW
interface specification, which this document does not repeat.

Data flow
=========

A lookup enters at one of eight ports on the north edge. The port registers it,
hashes its region and ``vmid`` to a guest bank and queues it for that bank's
admission arbiter in the central channel. The bank reads one set from its
macros, ``WAYS`` descriptors at once, compares all ways and forms the guest
physical page. The guest result crosses the bank-to-bank crossbar to the host
bank chosen by that page, where a second read and compare give the host physical
page. The response crossbar brings the result back to the port, 14 cycles after
the request was accepted.

A lookup that ends at the guest stage (guest miss, guest fault or lost host
arbitration) travels on its guest bank's result lane and reaches the response
crossbar at the same edge as a host result. A miss claims the port's walk slot
there and starts a walk in the walk and maintenance unit at the east end of the
central channel. The walk's result returns later as a walk completion on the same
port.

.. list-table:: Units
   :header-rows: 1
   :widths: 28 8 64

   * - unit
     - count
     - contents
   * - lookup port
     - 8
     - input register, entry credits and ready, response register
   * - request crossbar
     - 1
     - bank hash, two-entry admission queue per port, per-bank round robin over
       the ports and maintenance, retry-flag key match
   * - range bank
     - 8
     - ``WAYS``/2 macros of 64x256, way compare, hit select, output add, checks,
       host-bank hash, read-modify-write for maintenance
   * - bank-to-bank crossbar
     - 1
     - host arbitration per host bank, retry flags and their age matrix
   * - response crossbar
     - 1
     - 16 sources (8 host banks, 8 guest result lanes) to 8 ports, walk-slot
       claim and busy bits, walk completions
   * - walk and maintenance unit
     - 1
     - eight walk contexts, walk cache (four 256x64 macros), read link and
       credits, maintenance sequencer, init, invalidation ordering
   * - ring node and register block
     - 1
     - ring node in ``ring_clk``, handshake into ``clk``, configuration and
       counters
   * - reset synchronizers
     - 2
     - one per clock domain

Each unit is one folder of the RTL, one module per file. SRAMs, clock gates and
synchronizers sit behind wrappers.

Formats
=======

The bit layouts at the ports are in the interface specification, sections
Lookups, Walks, Maintenance link and Register ring.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - format
     - bits
     - content
   * - lookup request
     - 72
     - ``gvpn`` (36), ``asid`` (16), ``vmid`` (16), access R W X U
   * - lookup response
     - 64
     - ``hppn`` (40), permissions, guest and host attributes, kind, code,
       completion flag
   * - range descriptor
     - 128
     - valid, stage, global, permissions, attributes, ``vmid``, ``asid``,
       region tag (9), base and limit within the 1 GB region (18 + 18), output
       page (40)
   * - maintenance beat
     - 96
     - opcode, tag and command fields. INSTALL takes two beats
   * - maintenance response
     - 16
     - tag, opcode, status
   * - read request
     - 64
     - line address (46), walk slot (3)
   * - read beat
     - 256
     - half a line, with slot, beat number and error flag beside it
   * - ring beat
     - 32
     - header or data of a two-beat frame

The set index folds the region with ``vmid``,
``idx[8:0] = region[8:0] ^ region[17:9] ^ vmid[8:0]``. Its low three bits pick
the bank and the rest the set. The tag keeps ``region[17:9]``, so the fold can be
undone and no region bit is lost. Guest physical pages have 36 bits, the width
that host lookups hash and tag. INSTALL refuses a guest range whose output would
pass bit 35, so no two guest physical pages share a host descriptor by their
upper bits.

A macro row of 256 bits holds two descriptors, so the ``WAYS``/2 macros of a bank
give all ways of a set in one read.

The walk cache is direct mapped with 256 sets in each of two macro pairs, a tag
macro and a data macro each.

.. list-table:: Walk cache
   :header-rows: 1
   :widths: 12 30 30 28

   * - pair
     - key and index
     - tag word
     - data word
   * - A
     - (``vmid``, guest table page). Index = page[7:0] ^ ``vmid``\ [7:0]
     - [0] valid, [16:1] ``vmid``, [52:17] page
     - [39:0] host page
   * - B
     - (``vmid``, ``asid``, level, prefix). Index = 8-bit XOR fold of prefix,
       ``asid``, ``vmid`` and level
     - [0] valid, [16:1] ``vmid``, [32:17] ``asid``, [34:33] level, [61:35]
       prefix
     - [35:0] next guest table page

Pair B's level code is 0 for the ASID-table entry (prefix 0), 1 for level 3
(prefix ``gvpn``\ [35:27]), 2 for level 2 (``gvpn``\ [35:18]) and 3 for level 1
(``gvpn``\ [35:9]). Pair A holds only a page, so it serves only guest table
pages, and the final host walk of a ``gppn``, which needs permissions and
attributes, always reads memory.

Pipeline
========

Every bank macro is single-ported, and each bank makes one access per cycle. A
phase bit that runs freely from reset splits bank cycles into guest slots (even
edges) and host slots (odd edges), shared by all banks. A guest slot serves a
guest lookup, an install, an invalidation or init, and a host slot serves a host
lookup. Edges are counted from the accepting edge *n*, which is always an even
edge, so that the guest read falls in a guest slot.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - edge
     - stage
     - place
   * - *n*
     - port input register, request accepted
     - north strip
   * - *n* + 1
     - bank hash done, request enters its port's two-entry admission queue
     - central channel
   * - *n* + 2
     - admission, a round robin per bank over the eight queue heads and
       maintenance. Winner registered, queue pops, entry credit returns to the
       port (at the port at *n* + 3)
     - central channel
   * - *n* + 3
     - guest bank input register (address, chip enable)
     - bank
   * - *n* + 4
     - macros sample the address, guest read (guest slot)
     - bank
   * - *n* + 5
     - way compare registered
     - bank
   * - *n* + 6
     - hit select, output add, guest checks, host-bank hash registered
     - bank
   * - *n* + 7
     - bank-to-bank crossbar and host arbitration registered. Lookups that end
       at the guest stage enter their guest bank's result lane
     - central channel
   * - *n* + 8
     - host bank input register
     - bank
   * - *n* + 9
     - macros sample the address, host read (host slot)
     - bank
   * - *n* + 10
     - way compare registered
     - bank
   * - *n* + 11
     - select, add, host checks, response formed
     - bank
   * - *n* + 12
     - response crossbar registered (16 sources), walk-slot claim
     - central channel
   * - *n* + 13
     - port response register drives ``lk<i>_rsp_valid`` and ``lk<i>_rsp_data``
     - north strip
   * - *n* + 14
     - the core samples the response
     -

The guest result lane is a chain of delay registers from *n* + 7 to *n* + 11,
one lane per guest bank, into the response crossbar. A port has at most one
lookup per guest slot, so two sources never target one port at one edge.

The walk-slot claim has one place, the response crossbar stage, where each port
has at most one result per edge. The response crossbar owns each slot's busy bit.
It sets the bit at the claim and clears it when it passes the slot's walk
completion to the port. Walk completions use the other parity of the port
response register, so they never meet a fixed response.

The retry flags sit with the host arbiters. A flag is set at the response
crossbar (*n* + 12) from the key of the lost lookup, which its guest result lane
carries there, and it is released at *n* + 8 when its marked lookup wins host
arbitration or ends at the guest stage. A lookup is marked as it enters its
admission queue. Its priority and the age order of the guest results are
registered one edge ahead of host arbitration, from the flags as they stand
two edges before it, so a flag change is seen one slot late. Each flag also
keeps a sequence bit that toggles at every setting, and a mark carries the bit it
was taken with, so that a stale mark cannot take over a newer setting of the
same key. With one lookup per key outstanding, which the interface specification
requires of the cores, neither case arises.

The request path has a spare stage before the guest read. A port register at the
end of the north edge is about 260 um from the admission arbiters in the middle
of the central channel, and a registered ready needs the credit back within one
cycle. Each port therefore has a two-entry admission queue beside the arbiters
and two entry credits. A lookup accepted at *n* is admitted at *n* + 2 and its
credit reaches the port at *n* + 3, in time for the ready that the port loads at
*n* + 3 for the accept edge *n* + 4. A port that never loses admission streams
one request every two cycles.

Latency and the parity rule
---------------------------

The guest read (*n* + 4) and the host read (*n* + 9) are five edges apart, an odd
number, so the host read always falls in a host slot. This is a rule of the
pipeline. A stage between the two reads can only be added or removed in pairs,
and a single stage can go only before the guest read or after the host read.

The latency is 14 cycles from the accepting edge to the sampling edge for every
bank pair, because every pair passes the same stages and the crossbars are sized
for the farthest pair. The requirements bound it at 15. One spare cycle is left,
and it can only be used before the guest read or after the host read, for all
pairs alike. A pair of stages between the reads would give 16 and is not
available, so the bank-to-bank crossing must close in one cycle at placement
(Sizes and margins).

A lookup that loses admission waits whole guest slots, 2 cycles per lost round.
That is contention. The latency after admission is fixed.

Throughput
----------

Each bank makes one guest access and one host access every two cycles, so eight
banks make four guest and four host accesses per cycle, which is four nested hits
per cycle. Eight ports, each taking one request every two cycles, supply the same
four per cycle. The sustained workload of the interface specification sends, at
every accept edge, eight lookups to eight distinct guest banks whose host lookups
go to eight distinct host banks, all hits and without maintenance. No lookup then
waits or retries, every port's credit returns in time, and the block completes
exactly 4000 nested hits per 1,000 cycles. Any lost slot shows in the figure.

With lookups spread at random, guest-bank collisions cost admission rounds and
host-bank collisions cost retries, so the random figure is lower. It is recorded
and not bound.

Walks and maintenance
=====================

Each port owns one walk slot, numbered as the port, so at most eight walks are in
flight. A guest miss runs the full nested walk. It reads the VM's context words,
the guest's ASID-table entry and four guest levels, translates every guest table
page by a four-level host walk, and finishes with a host walk of the final guest
physical page. A host miss runs only that last host walk. The walk cache skips
host walks of guest table pages (pair A) and guest upper-level reads (pair B).
Walk results equal those of an uncached walk, given the software rule of the
interface specification.

The read link is credit-based. The walker raises ``rd_link_up`` when init is
done, the L2 grants credits only while it sees it high, and a read is sent only
against a credit. Each read returns a 64-byte line in two 256-bit beats, and each
slot keeps only the 64-bit entry it asked for. A read stays outstanding until
both beats have come, so a late beat of an old read can never be taken as data
for the slot's next read. Beats that match no outstanding read are dropped and
counted.

Maintenance commands are handled one at a time. The sequencer turns each command
into bank operations of one set each, and it is the ninth requester of each
bank's admission round robin, without priority. INSTALL and INVALIDATE change
macro rows by read-modify-write, because the macros have no write mask. When an
operation wins a guest slot for its read, the bank reserves the guest slots that
the rewrite needs, from two slots later on. An install writes one row. An
invalidation writes the rows that become all zero together, but each row that
keeps one of its two descriptors needs a write of its own, because the macros of
a bank share one write-data bus. The bank holds one kept descriptor at a time, so
a second kept row costs one more read of the set. The reservation is given
exactly in the interface specification, section Fixed latency. Lookups never
wait for maintenance beyond lost admission rounds.

The walk unit holds ``mnt_op_valid[b]`` high with the operation until the bank
reports it done by a one-cycle pulse on ``mnt_op_done[b]``. The request crossbar
admits an operation once. It sets a taken bit for the bank at admission and
clears it on the pulse, and the walk unit lowers ``mnt_op_valid[b]`` or presents
the next operation at the edge that samples the same pulse. The pulse marks the
last write of the rewrite and never comes before that write has left admission.
A CLEAR needs no read and is done once admitted, so init clears one set per
guest slot in every bank at once.

An INVALIDATE sweeps the matching sets and clears the whole walk cache. During
this clear phase, walk-cache fills are discarded and every walk busy at any
moment of it is marked no-fill, because it may hold a table entry read before the
invalidation or one taken from an old walk-cache entry. At the
end of the clear phase the walk unit records, per port, the lookups accepted and
not yet answered. It sends the response once these have had their fixed responses
and every walk busy at the end of the clear, or started by one of them, has
completed. The walk unit keeps these counts from each port's accept and
fixed-response pulses. In practice it waits for all slots busy at the moment the
counts reach zero, which covers both, and for the response crossbar to take each
of their completions (``walk_done_ready``), so that a completion reaches its port
no later than the maintenance response.

Init clears every range macro row and every walk-cache entry after each core
reset, since the macros keep their contents through a reset and start random at
power-up. The range macros take 64 writes, one per guest slot in all banks at
once (128 cycles), and the walk cache 256 writes in parallel (256 cycles). Lookup
and maintenance ready stay low until init is done. The walk-cache clear sets the
length. In RTL simulation of the lookup datapath with the walk unit, ready rises
261 cycles after the reset ends, within the 300 cycles that the interface
specification allows.

Protocol models
===============

The ordering of lookups, walks, walk-cache fills, read credits, resets and
invalidations is a protocol of this block, so we model-checked it in Murphi
before the walk and maintenance RTL was written. There are two models, each at
the smallest size at which requests collide.

- ``ptw_messages`` follows the messages between the ports, the response
  crossbar, the walk unit, the walk cache, the L2 and the maintenance
  sequencer, and a message that a state does not expect is an error. In every
  state it checks walk-slot ownership (a walk context is busy exactly when the
  response crossbar holds its slot), that walker and L2 agree on credits, and
  that no walk-cache entry, walk or lookup older than a completed invalidation
  survives it. At each invalidation response it checks that no lookup accepted
  before the clear ended, and no walk of one, is still in flight. For deadlock,
  a rule can stop new work at any moment. From then on no step can repeat
  without progress, so every state without a successor that is not quiescent is
  reported.
- ``ptw_cycles`` follows the bank slots and walk slots edge by edge, with the
  admission queues, round robins, reserved write slots, retry flags and their
  ages, and only the stalls of this specification. It checks that no bank is
  accessed twice at one edge, that every accepted lookup gets exactly one fixed
  response, in request order and at the fixed distance from its admission, and
  that one source loads a port's response register per edge. It also checks the
  waits. A queue head loses at most three guest slots (to the other port, to
  maintenance and to a reserved write), maintenance waits at most three, and
  after its first loss a retried lookup loses at most once more, and at most
  once (ports minus one) while it holds its port's flag.

``make model`` generates both models with rumur, compiles them with ``-O2
-mcx16`` and runs them on four threads, each within five minutes. It then runs
every fault variant and checks that it fails with its own message. A variant
sets one decision constant of a model to false, which brings back the fault
that the decision removed. The models run outside CI.

.. list-table:: Model runs (four threads, shared machine)
   :header-rows: 1
   :widths: 16 52 16 16

   * - model
     - size
     - states
     - time (s)
   * - ``ptw_messages``
     - 2 ports and walk slots, 1 range set of 2 ways, 2 walk-cache sets, 1
       lookup in flight per port, 2 read credits, a core reset at any time
     - 18,189,700
     - 163 and 179
   * - ``ptw_cycles``
     - 2 ports, 2 banks, 2 keys per port, admission queues of 2, maintenance in
       every bank's round robin
     - 1,095,746
     - 42 and 43

A whole ``make model`` run, both models and all variants, takes about six
minutes. The states explored before a variant fails vary from run to run with
the thread timing, so the table gives the range seen in two runs.

.. list-table:: Fault variants
   :header-rows: 1
   :widths: 26 30 22 22

   * - variant (model)
     - fault brought back
     - message
     - states to the failure
   * - ``DISCARD_FILLS_IN_CLEAR`` (messages)
     - fills allowed during the clear, no-fill marking only at its end
     - no stale walk-cache entry outlives its invalidation
     - 1.58 to 1.64 million
   * - ``COUNT_AT_CLEAR_END`` (messages)
     - outstanding lookups counted when the invalidation is accepted
     - invalidation completed before an earlier lookup responded
     - 14,000 to 20,000
   * - ``SNAPSHOT_WALKS_AT_ZERO`` (messages)
     - busy walk slots recorded at the end of the clear
     - invalidation completed before an earlier walk
     - 5,000 to 46,000
   * - ``HOLD_READ_FOR_BOTH_BEATS`` (messages)
     - read freed when its wanted beat, or an error beat, arrives
     - walk took a beat of an older read
     - 119,000 to 138,000
   * - ``FLAG_HOLDS_KEY`` (cycles)
     - retry flag without the key, taken by the port's next lookup
     - a retried lookup lost too often
     - 1.40 to 1.69 million
   * - ``RESERVE_WRITE_SLOT`` (cycles)
     - no reserved write slot for the read-modify-write
     - bank accessed twice on one edge
     - 423 to 775

Each counterexample is a directed case of the testbench. The review run has a
walk whose walk-cache fill is held back into the clear, lookups accepted at a
range of offsets around an invalidation of their range, and the retry-flag
patterns. The errors run has an error on beat 0 with beat 1 held back, and the
maint run installs into a guest bank that every port loads. The reset_core run
covers a core reset with reads outstanding and a beat before the first credit.

What the models leave out:

- ``ptw_messages`` lets one table read stand for a walk, and a walk-cache hit
  ends the walk. The two walk-cache pairs are one cache. The range side is one
  set that an invalidation clears in one step, and the sweep over banks and sets
  is left to ``ptw_cycles``. Sets are cleared in any order, which covers the
  ascending order of the RTL.
- ``ptw_cycles`` removes the plain delay stages, and every event keeps its edge
  parity. Admission is followed by the guest read 2 edges later, arbitration at
  3, the host read at 5, the claim at 6 and the response register at 7, where
  the pipeline uses 2, 5, 7, 10 and 11. The second core keeps one lookup
  outstanding, starts no walk and is not followed after a retry. The core
  chooses each request's outcome (ends at the guest stage, at the host stage,
  or at the host stage with a walk), which stands for the range contents. A
  maintenance operation is one set on one bank or on both, with one reserved
  write. The extra writes and the second read of an invalidation that keeps
  descriptors in two rows of a set are not modelled. They only lengthen the
  reservation, and the RTL asserts that no lookup is admitted into a reserved
  slot.
- Neither model covers the data path, the indexing of the walk-cache pairs, or
  more than two keys per port.

The models settled these points. Those seen at the ports are rules of the
interface specification.

- Walk-cache fills are discarded from the start of the clear to its end, and
  every walk busy at any moment of the clear is no-fill. Marking at the end is
  too late, because a walk that read an old entry fills a set that the clear has
  passed.
- The outstanding lookups of each port are counted when the clear ends. A
  lookup accepted between the command and that point can read the old range
  before its set is cleared.
- The walk slots to wait for are taken when those counts reach zero. A lookup
  counted at the clear's end can start its walk after that point, and the walk
  carries the old range's result.
- A read stays outstanding until both beats have arrived, and its slot sends no
  other read before that.
- The retry flag holds the lost lookup's key, and only a lookup with that key
  is marked. A flag of the port alone is taken by the port's next lookup.
- A core keeps at most one lookup per key outstanding, counting a retried
  lookup not yet replayed. With two, the second is marked and clears the flag,
  and the replay of the first can lose without bound.
- The request crossbar admits a bank operation once, and both sides act on the
  same done pulse (Walks and maintenance).
- The L2 sends no beat of a read from the old link once it has granted the first
  credit of the new one. The models rely on it, and the walker still drops
  beats that come before its first credit.
- The invalidation response waits until the response crossbar has taken each
  awaited walk completion.

One point is not settled. With more than two keys per port, a lookup that got a
plain retry, because its port's flag held another key, can find the flag taken
by a newer loser of its own port when the holder wins. The bound holds for the
flag holder. For the others it depends on the core's own traffic.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - period
     - reaches
   * - ``clk``
     - 900 ps
     - every register except the ring node
   * - ``ring_clk``
     - 5.0 ns
     - the ring node, asynchronous to ``clk``

In shift mode both clocks run at 10 ns. The only crossings are the ring node's
four-phase request and acknowledge handshake with the register block, and each
domain's in-reset level synchronized into the other. The handshake uses two-flop
synchronizers (``ptw_sync``) on request and acknowledge. Address, write flag and
write data are held by the ring side while request is high, and read data is held
by the core side while acknowledge is high, in a register without reset. The
held data paths are bounded by a maximum delay of one ``clk`` period (0.9 ns)
instead of being timed, because they are stable for at least two destination
cycles before they are used.

Clock plan
----------

``clk`` enters on the south edge within 10 um of the middle. From there a
trunk built by script (``flow/clock_trunk.tcl``, run records of the designed
clock trunk and of the clock trunk balanced on the routed block) puts every
``clk`` register the same number of stages below the port: an entry buffer,
five levels of trunk buffers down to a tap, and the register's clock gate, or
a gate buffer where the register has no gate. The script finds what it needs
by query: the clock gates and registers on the port's net, the memories by
their masters, and the bank channels as the gaps between the bank memories'
columns. The tree builder builds only ``ring_clk``.

- **Gates.** A clock gate whose registers lie apart is copied for each
  compact group of them, at most 24 registers within 25 um (groups halved at
  the median of their wider side), on the same enable and test nets, and
  placed amid its group. The 202 gates of the RTL become 3,233 gates and
  copies; the 2,486 registers on no gate get 252 gate buffers (BUFx6f) the
  same way. Each gate is sized for its registers and the wire to them, from
  ICGx2 to ICGx5, so it drives its group without a buffer below it.
- **Trunk.** The 3,485 gates and gate buffers are split into quarters at
  the medians of their spread, four times over, down to 256 taps of at most
  16 gates. Each trunk buffer stands at the centroid of the inputs below it:
  BUFx12f taps, BUFx16f on levels 1 and 2, BUFx24 on levels 3 and 4. The
  entry buffer (BUFx24) stands at the foot of the bank channel nearest the
  port, just inside the south edge, since the south row's memories fill the
  edge there, and drives the wire north to level 4 near the middle of the
  die. The entry's net and the nets of levels 4 to 2 (22 nets) route on a
  wide rule, 0.12 um on M5 and 0.16 um on M6 (five tracks' width, from the
  layers' width tables) with 0.072 um to their neighbours: at minimum width
  these nets took about 90 ps of the insertion at SS, and wide about 45 ps
  (run record of the wide trunk wires). Wire lengths are not matched: from the entry to a tap the clock runs
  about 290 um to the taps beside the central channel and about 400 um to
  those along the north edge, where a quarter's buffers stand at the
  centroid of loads spread along the edge and the path doubles back.
- **Nearest taps.** A quarter can straddle a memory column, and its tap then
  stands far from some of its gates. A gate more than 20 um from its tap
  goes onto the nearest tap that stands at most half as far and drives fewer
  than 16 gates, the most that a quarter gives a tap, and a tap left with no
  gate is removed: 62 gates on the layout of commit 9bbbb29. A tap at full
  size that takes more is late, and its gates then set the routed
  balance's target for every other (run record of the tap limit and the
  model check's own paths). All taps are one level, so every gate keeps its
  depth.
- **Memories.** Each memory hangs on the level-2 net nearest its clock pin
  through a BUFx16f of its own, 1.5 um outside the macro edge at the pin, so
  that its edge comes two levels before the registers around it and its
  25 fF load stands at the end of a short wire.
- **Balance at the tree stage.** On placement estimates, levels 2 and 1, then
  the taps, then the gates are sized along their ladders (trunk buffers
  BUFx8 to BUFx24, gates ICGx1 to ICGx5, gate buffers BUFx2 to BUFx12f) until
  the mean of each gate's registers lies within 5 ps of a target at the 70th
  percentile of the gates' means. Gates of registers that take an input port
  aim 15 ps early and those that drive an output port 8 ps early, since the
  ports' budgets count from the mean. Level 3 and the levels above stay at
  full size, since a slowed level-3 buffer delays the memories below it
  with the registers.
- **Balance on the routed block.** Routing moved the trunk's groups by up to
  27 ps against those estimates. At the end of the route stage, levels 1 and
  0 and then the gates are sized again on the routed block's extraction,
  three rounds each, every round routed and extracted anew, toward the 90th
  percentile of the gates' means, with taps and level-1 buffers allowed down
  to BUFx3. A step down is taken only where the clock slew that it foresees
  at the cell's loads stays under 75 ps at SS on the flow's extraction (about
  54 ps at TT, against sign-off's 60 ps), and a gate, gate buffer or tap
  whose clock-pin loads then exceed it goes a step up. A tap or level-1
  buffer that can go no slower, at the foot of its ladder or at the slew
  limit, gets a BUFx2 delay buffer ahead of its input for each 15 ps that it
  is early, two at most.
- **Port registers.** On the routed block, a gate of port registers still
  more than 11 ps after the mean (late edges at SS) gets a buffer of its own
  beside it, fed from its tap's input net, in the size from BUFx2 to BUFx6f
  that brings its registers nearest the mean while they stay above -27 ps;
  with none that fits, it moves onto an earlier tap's net within 40 um. The
  shift counts from the gate's own clock pin arrival, and a new net is
  foreseen to arrive as its nearest pin does plus the wire from there at the
  delay per um that the taps' nets show. A net takes one gate a round, and
  each of up to four rounds is routed and extracted: a move that leaves the
  gate no earlier, or the latest port gate on its new net later than before
  and past 11 ps, is taken back.
- Each scan chain is restitched leaf by leaf (Test), with the leaves under
  one tap, and the taps under one trunk buffer, next to each other, so that
  a shift path mostly shares the clock down to a tap. It starts and ends on
  the two leaves nearest the mean, because ``scan_in`` and ``scan_out`` have
  port budgets too.

The targets follow from the budgets at the two corners.

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 34 18 48

   * - item
     - target
     - reason
   * - skew between registers that exchange data, SS
     - at most 60 ps
     - a stage leg leaves about 750 ps for wire and logic (Stage legs), and 60
       ps of late capture or early launch is what the longest legs can give
   * - port register against the mean, SS
     - -30 to +15 ps
     - sign-off allows 45 ps, and routing moved arrivals by up to 20 ps after
       the tree (by up to 26 ps on the layout of commit 2ec6d22)
   * - memory clock ahead of the registers that feed it, FF
     - at least 40 ps
     - the macros' hold is 55 ps after the derate, and the address and enable
       wires give about 15 ps
   * - insertion delay, SS (mean register arrival)
     - at most 300 ps
     - the 5% derate acts on the part of two registers' clock paths that they
       do not share, so every picosecond of it costs hold at FF
   * - ``ring_clk`` skew
     - at most 10 ps
     - 166 registers in one spot, and the crossings are bounded, not timed

On the routed block of commit 9bbbb29 the own clock report (flow's
extraction) reads skew between registers that exchange data at 47.2 ps at
SS, the port registers from -28.9 to +12.0 ps of the mean (none of 1,581
outside), the memories 43.9 ps ahead of the registers' mean at FF (mean over
the 36) and ``ring_clk``'s skew at 3.1 ps, within their targets; the mean
insertion is 305.1 ps at SS, over the 300 ps target.

Hold decides the insertion row. A register-to-register path with no logic between
(a pipeline copy, or a shift path) gets about 26 ps of clock to output at FF.
Against it stand 8 ps of hold uncertainty, about 6 ps of hold time, and 10% of
the clock path that the two registers do not share, because one is taken early
and the other late. At the tree's insertion of about 270 ps at FF, two
registers behind different gates share only the first 80 to 100 ps, and the
derate alone takes about 17 ps. Such a path therefore needs a hold cell even
at no nominal skew, and most hold cells in the block are of this kind. Paths
behind one gate share its branch and need none. A trunk that reaches every gate
at one level with less insertion takes most of these cells away: the trunk
above puts the clock gate right under the tap, so registers behind one tap
share all but the last stage, and two taps share the trunk down to the
level where their quarters part. On the routed block of commit 9bbbb29 it
carries 3,318 hold cells. The routed block
should carry at most 4,200, which ``make hold-report`` judges, and the own
clock report judges every row of the Clock targets table on the routed
block's extraction.

The 300 ps insertion row is missed by 5.1 ps. The clock crosses seven cells
of about 30 to 50 ps each at SS (the entry, four trunk levels, the tap and
the gate), and the routed balance slows the early branches toward the 90th
percentile of the gates' means, since the late ones stand at full size; the
insertion comes out at about 0.94 of that target (322.6 ps on the layout of
commit 775de3c, 327.6 ps on 2064a88 and 323.1 ps on 9bbbb29, late edges).
A lower target takes the insertion down but leaves the late port registers,
which stand in the latest branches in the north strip, further above the
mean: on the placement of 9bbbb29 the 85th percentile gave 302.8 ps with
port registers up to +19.7 ps, and the 80th 300.5 ps with +22.0 ps (run
record of the tap limit and the model check's own paths). Fewer levels, the
memories hung higher and buffers chosen by their delay at the load were
tried and cost more than they gave (run record of the wide trunk wires).

.. list-table:: Hold cells by class on the routed block
   :header-rows: 1
   :widths: 20 6 6 6 6 6 6 6 6 6 16

   * - class (what the hold cell's path ends on)
     - first plan
     - clock plan
     - slew limits
     - release 1.0
     - trunk
     - wide trunk
     - memory checks
     - nearest taps
     - tap limit
     - cause
   * - data pins of registers inside the units
     - 4,099
     - 3,389
     - 4,389
     - 3,553
     - 1,217
     - 879
     - 1,001
     - 925
     - 747
     - derate on the unshared clock path
   * - scan inputs, where a chain changes clock leaf
     - 2,628
     - 2,339
     - 2,120
     - 2,188
     - 587
     - 594
     - 604
     - 598
     - 598
     - as above
   * - lookup request registers
     - 1,066
     - 615
     - 762
     - 933
     - 975
     - 768
     - 1,022
     - 953
     - 794
     - input delay of 0 against the mean at the minimum
   * - read-link and maintenance-link registers
     - 641
     - 694
     - 628
     - 680
     - 722
     - 691
     - 750
     - 767
     - 690
     - as above
   * - memory inputs
     - 528
     - 115
     - 104
     - 739
     - 112
     - 111
     - 333
     - 346
     - 344
     - on release 1.0 each memory's clock buffer stood beside the hung net's
       driver, up to 99 um from the memory (DR-47); the trunk puts it at the
       memory's clock pin
   * - logic inputs, ring registers and others
     - 296
     - 293
     - 1,523
     - 376
     - 231
     - 139
     - 161
     - 155
     - 145
     - as the first row
   * - all
     - 9,258
     - 7,445
     - 9,526
     - 8,469
     - 3,844
     - 3,182
     - 3,871
     - 3,744
     - 3,318
     -

The first plan column counts the routed block of the outline 347.976 x
248.400 um (commit 2db1dcc), with clusters of 24 within 40 um and no moves after
the builder. The clock plan column counts the routed block at 62% of commit
4c65a28, the slew limits column that of commit 2638c03, with the RTL of DR-39
and DR-40 and the slew and shift limits on the port moves, the release 1.0
column that of commit 2ec6d22 (the layout of release 1.0), where each memory
has a clock buffer of its own, the trunk column that of commit f0d06e6,
the wide trunk column that of commit 775de3c, the designed trunk above with
its wide upper nets, and the memory checks column that of commit bdd9ecd,
with the memories' setup and hold checks at 55 ps and the ECO stage's 31
delay cells, the nearest taps column that of commit 2064a88, where gates
far from their taps moved to nearer ones and late port gates got buffers of
their own (8 ECO delay cells), and the tap limit column that of commit
9bbbb29, where no tap drives more gates than the tap size and level 3 stays
at full size (8 ECO delay cells). All nine come from ``make hold-report``. On the
layout of 2638c03 the tree stage added 6,230 cells and the repair on
extracted wires about 3,300 more; two memories hung straight on tree nets had
slowed the branches below them. On release 1.0 the tree stage added 8,005
and the routed repair about 460. On the trunk the routed repair aims hold at
10 ps on the flow's extraction, since a scan input path that it read at
+8.0 ps missed hold by 0.7 ps at FF on the sign-off's (DR-52); that took 330
cells more than a margin of 8 ps. The port classes keep their counts on the
trunk, since their budgets, not the clock paths, decide them. The wide trunk
nets took 45 ps of insertion away, and with it part of the derate on the
unshared paths: 662 cells fewer than the trunk of f0d06e6. The memories'
hold at 55 ps took the memory inputs from 111 to 333 cells. On the layout of
commit 9bbbb29 the block needs 426 cells fewer than on 2064a88, most of them
on data pins inside the units and on the lookup request registers.

``ring_clk`` enters on the west edge at the central channel and feeds a small
tree of its own at the west end. The insertion delay of both trees and the port
registers' offset from their clock's mean arrival are measured after the tree
and in the sign-off run, and the README's targets table records them.

Resets
------

Each reset input is synchronized in its own domain by ``ptw_reset_sync``, built
from ``ptw_sync``. Both assertion and release act synchronously, because ASAP7's
scan flops have no asynchronous reset. The synchronizer gives two outputs one
edge apart. The early one resets the port outputs (ready, response valids,
``rd_req_valid``, ``rd_link_up``), and the block reset one edge later resets the
rest. Counting from the first edge at which ``rst_n`` is sampled low, the outputs
are quiet from edge 3 and the logic is in reset from edge 4, so a port never
shows ready while the logic behind it is in reset. A transfer taken at edge 3 is
dropped with the rest.

The synchronized reset is ORed into the enable of every clock gate whose
flops have a reset, so they see edges during reset. The gate of the held
read-data register, which has no reset, is enabled by the access alone, so the
word holds its value through a core reset while the ring node may still read it.

Minimum reset lengths
---------------------

``rst_n`` must stay low for 32 ``clk`` cycles (28.8 ns). The ring node learns of
a core reset through its two-flop synchronizer. That takes up to three
``ring_clk`` cycles with a metastable first sample, and one more to drop its
handshake request, 20 ns in all. The core domain must stay in reset until then,
and for two more ``clk`` cycles while its own request synchronizer sees the
request low, plus one cycle of synchronizer uncertainty at each end. That needs
about 23 ns, or 26 cycles. We take 32. Without this margin, a shorter reset can
end before the ring side has dropped its request. The core side then serves a
request that the ring node has already answered with status 2.

``ring_rst_n`` must stay low for 4 ``ring_clk`` cycles (20 ns). This covers the
ring synchronizer and gives the ring logic at least one reset edge. The core side
sees the ring request fall within three ``clk`` cycles and drops acknowledge well
inside the reset.

Both clocks must run during either reset. What each reset does to the other
domain, to the link partners and to accesses in flight is in the interface
specification, section Resets and initialization.

Test
====

The block has full scan. Every flop is a scan flop, and 32 chains keep each chain
under about 1,000 flops. Chain 31 holds the ``ring_clk`` flops and chains 0 to 30
the ``clk`` flops, so no chain mixes clocks. The RTL carries the scan ports with
``scan_out`` tied low. The flow swaps in scan flops in the floorplan step and
stitches the chains by location after the first global placement, in 10 um
bands across the die taken in alternate directions, so that the scan
connections stay short. After the clock tree each chain is restitched so that
it visits its registers leaf net by leaf net, keeping its registers and its
ports. Neighbours on a chain then mostly share a clock buffer, and the shift
paths need hold cells only where a chain changes leaf. At the chosen outline
that happens 3,441 times over the 32 chains. Each chain starts and ends on the
two of its leaves whose clock arrival lies nearest the mean, because its first
and last registers are port registers of ``scan_in`` and ``scan_out``. Each ``scan_out`` pin gets a
buffer of its own, so that no chain's last register drives a port. Shift runs
at 100 MHz on both clocks.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``ptw_clock_gate``
wrapper, placed per pipeline stage, per bank and per walk slot. Their test enable
is ``scan_en``. ``scan_en`` gets its own buffer tree.

The SRAM macros are not in the chains. A project script simulates a shift through
every chain. The first scan insertion gives the flop count per chain in the run
records.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 14 30

   * - use
     - macro
     - size (um)
     - count at ``WAYS`` = 8
     - wrapper
   * - range banks
     - ``fakeram7_64x256``, 64 x 256 bits
     - 33.25 x 46.8
     - 32 (``WAYS``/2 per bank)
     - ``ptw_sram_64x256``
   * - walk cache
     - ``fakeram_256x64``, 256 x 64 bits
     - 16.72 x 42.0
     - 4
     - ``ptw_sram_256x64``

Both macros have their pins on the west long edge on M4 in the R0 orientation,
and they obstruct M1 to M4 over their whole area. Read data appears after the
clock edge that samples chip enable high and write enable low, and it holds until
the next enabled edge. A write replaces the row. The project writes behavioural
models of both, because the kit ships none for the 64x256 macro and its 256x64
model ORs writes into the row.

The kit gives typical timing only. Clock to output is 218 ps, and setup and hold
are 50 ps on every input. The constraints derate both by 10%, the delays to
240 ps and the setup and hold checks to 55 ps, in both modes, and every figure
that rests on them is an estimate.

The macros of one bank share one address, one chip enable and one 256-bit
write-data bus, with a write enable each. Hold delay is then paid once per net
(about 2,400 nets including the walk cache) instead of once per pin (8,744
pins).

Floorplan
=========

The die is 344.736 x 246.240 um (84,887 um2, 1.4000:1), with a core margin of
2.16 um on every side. The outline is frozen in the floorplan settings.
Sizes and margins derives it from the starting utilization of 62%. The RTL is
frozen at commit d146d75, the last that changed it.

- Banks 0 to 3 form the north row and banks 4 to 7 the south row, west to east.
  The south row stands on the core's south edge and the north row under the
  north strip. The central channel between the rows holds the three crossbars,
  the admission queues and arbiters, and the host arbiters.
- Each bank takes a quarter of the core width. It is two macro columns with its
  logic channel between them, 18.60 um wide including the halos. With
  ``WAYS`` = 8 each column holds two macros 0.48 um apart, because the router
  cannot reach the pin next to the seam of two abutting macros without
  touching the other one. The left column is mirrored (MY) and the right one
  is not (R0), so that both columns' pins face the channel. Neighbouring banks abut along their pinless edges, and
  the outer columns of banks 0, 3, 4 and 7 stand on the core edge.
- The admission arbiters and the host arbiters sit together in the middle of the
  central channel. This splits every crossing into legs from the middle to a
  bank or a port (Sizes and margins).
- The walk unit and its four walk-cache macros sit at the east end of the
  central channel beside the read-link pins. The macros stand upright, centred
  in the channel's height, in the stretches between bank-channel mouths, so that
  every bank channel keeps an open path into the central channel. Pair A's tag
  (MY) and data (R0) face each other across a 6.48 um channel between the mouths
  of the bank 2/6 and bank 3/7 channels. Pair B faces across the bank 3/7 mouth.
  Its tag abuts pair A's data along the pinless edge, and its data stands east
  of the mouth, about 16.5 um clear of the core edge for the read-link pins and
  logic. The floorplan step stops if the pairs would reach into the bank 2/6
  mouth.
- The maintenance sequencer, the ring node and the register block sit at the
  west end of the central channel beside their pins.
- The lookup ports' registers line the north edge in a strip above the north
  bank row.

No bus is assigned to a layer. Signals route on M2 to M7 and clocks on M5 and
M6. The macros block M1 to M4 and M7 runs north and south, so M6 is the only
east-west layer over the bank rows and over the walk-cache macros in the east
half of the central channel. The lookup buses cross the north bank row on M5 and
M7. Routing congestion gathers where east-west wires must pass the macros
(Sizes and margins, Outline).

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - pins
     - layers
   * - north
     - ``lk0`` to ``lk7`` west to east in the cluster's core order. Each port
       is one group (``req_valid``, ``req_ready``, ``req_data``, ``rsp_valid``,
       ``rsp_data``) in its eighth of the edge, 2 um in from each end of it
       (about 39.5 um)
     - M5, and M7 off the reserved tracks
   * - east
     - ``rd_link_up``, ``rd_req_*``, ``rd_rsp_*``, along the central channel's
       end
     - M4 and M6
   * - west
     - ``mnt_*`` and ``ring_*`` with ``ring_clk`` and ``ring_rst_n``, along the
       central channel's end
     - M4 and M6
   * - south
     - ``clk`` and ``rst_n`` within 10 um of the middle. ``scan_en``,
       ``scan_in`` and ``scan_out`` along the rest of the edge
     - M5, and M7 off the reserved tracks

East and west pins lie along the ends of the central channel, because the bank
macros, which block M1 to M4, reach the rest of those edges. The north edge holds
1,112 signal pins, 139 in each port's group.

Layers
------

M1 to M7 carry signals. Every third M7 track, counted from the block origin, is
reserved for the cluster's mesh links, which gives a period of 0.192 um at M7's
0.064 um pitch. The flow removes those tracks from the router's grid and blocks
them. No block shape may touch them, power straps, vias and pins included, and
the LEF abstract shows them as the only openings in its M7 obstruction. Between
reserved tracks an M7 wire can only be 32 nm wide, so M7 carries no power straps.
M8 and M9 carry power only.

Power grid
==========

The grid is a mesh on M8 and M9 over straps on M5 and M6, with the cell rails
on M1 and M2. VDD and VSS alternate in every layer.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 22 36

   * - layer
     - runs
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - use
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - cell rails, joined to the M5 straps
   * - M5
     - north and south
     - 0.12
     - 5.4
     - straps, which land on the macros' M4 supply pins over the macros
   * - M6
     - east and west
     - 0.16
     - 5.4
     - straps under the M8 straps, at the same offset
   * - M7
     -
     -
     -
     - via landings between M6 and M8 only
   * - M8
     - east and west
     - 1.2
     - 5.4
     - mesh
   * - M9
     - north and south
     - 1.2
     - 10.8
     - mesh, and the block's supply pins

Each M6 strap meets the M8 strap above it through single stacks of two vias.
A stack stands on the first kept M7 track after a reserved one, every fourth
track period (0.768 um) along the overlap, which keeps the vias at their spacing
and the landing inside its track. The landing is drawn 0.128 um long along the
track, because a single via's landing misses the M7 minimum area.

The M6 straps are 0.16 um wide, not wider, because M6 is the only east-west
signal layer over the bank rows. Each strap carries current only between
neighbouring stacks 0.77 um apart, so its width hardly bears on the drop,
while at 0.288 um a strap and its wide-metal spacing took seven tracks instead
of five.

The sign-off grid check and static IR analysis judge the grid. The IR budget is
in Sizes and margins.

Sizes and margins
=================

Outline
-------

The outline is set by the requirements' starting utilization. The cells, with
the registers counted at the size of their scan twins because the floorplan
step swaps them in, take 16,468 um2. At 62% of the area left free by macros,
halos and the gaps between stacked macros, and at 1.4:1, the floorplan step
derives a die of 344.736 x 246.240 um (84,887 um2, 1.4000:1), rounded to whole
rows and sites. The core is 340.416 x 241.920 um (82,353 um2), of which the
macros, their halos and the gaps block 55,806 um2 and leave 26,548 um2 free.
The cells fill 62.0% of it, or 55.4% before the swap. The die is frozen in the
floorplan settings at that size.

The macro field sets a least outline below it. Its height is two bank rows of
two 46.8 um macros, a central channel that holds the walk-cache macros upright
(42.0 um plus two 1.08 um halos, 44.16 um), the north strip and the core
margins. The 1.4:1 ratio then gives the width, and each bank takes a quarter of
it. That least outline is 339.714 x 242.460 um, with bank channels of 17.35 um
and a central channel of 44.69 um, and its cells filled 67.4% of the free area.
It did not route: global routing left 1,431 gcell edges over capacity, in the
bank channels and in the east half of the central channel, where the upright
walk-cache macros leave only M6 for east-west wires, as the bank rows do
(Floorplan).

The outline at 62% routes. Three changes made after the least outline's run
opened M6 tracks and took cells out of the channels: M6 straps of 0.16 um in
place of 0.288 um (Power grid), a 0.48 um gap between stacked macros, and the
clock plan (Clocks and resets), which took the hold cells from 16,177 to about
6,700. The run record of the outline at 62% gives the figures. A separate
repair step after routing reroutes the nets at the router's markers and repairs
timing on extracted wires before the final database is written.

.. list-table:: Chosen outline
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - width (um)
     - height (um)
   * - core margins, 2 x 2.16
     - 4.32
     - 4.32
   * - eight macro columns, 8 x 33.25
     - 266.00
     -
   * - four bank channels, 4 x 18.60 (next section)
     - 74.41
     -
   * - south bank row, 2 x 46.8 + 0.48
     -
     - 94.08
   * - central channel
     -
     - 47.52
   * - north bank row, 2 x 46.8 + 0.48
     -
     - 94.08
   * - north strip
     -
     - 6.24
   * - die
     - 344.74
     - 246.24

The outer macros stand on the core edge, and their halos there fall in the core
margin. The central channel leaves 1.68 um of rows above and below the
walk-cache halos. The north strip holds the lookup port registers and their port
buffers. It is sized so that one scan flop and one buffer for each of the 1,112
lookup pins fill a quarter of it, which gives 6.21 um (23 rows), and rounding
the north row to the 0.048 um pin grid leaves 6.24 um.

``WAYS`` stays at 8. The macro field keeps its width at any ``WAYS``, and at 4
ways, the value nearest the 85,000-cell estimate at first synthesis (82,208
cells), the cells would fill about a quarter of the free area (DR-29). The run
records give the counts.

Bank channel
------------

Each channel holds its bank's input register, compare and select logic, the
read-modify-write row and the hold buffers of the shared macro inputs. We
estimate about 1,000 flops and 3,800 other cells per bank, about 680 um2, which
at 62% over the 93.6 um column height needs about 12 um of rows.

The channel takes what the two macro columns leave of a bank's quarter of the
core width, 85.10 - 2 x 33.25 = 18.60 um. The two 1.08 um halos leave rows
16.44 um long, above the 14 um under which rows beside a macro get no tap
cells. The floorplan step stops on a channel under 14 um.

Timing after a macro read
-------------------------

The compare stage starts at the macros' clock and ends at the way-compare
register (*n* + 4 to *n* + 5).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 900
   * - setup uncertainty
     - -27
   * - macro clock to output, 218 ps typical plus 10% (estimate)
     - -240
   * - 5% OCV on a data path of about 600 ps
     - -30
   * - skew between the macro clock pin and the capture flop, taken as none
     - 0
   * - capture flop setup (LVT, slow corner)
     - -20
   * - left for wire, 18-bit range compares and the match AND
     - about 580

The macro's clock edge comes ahead of the capture flop's (Clocks and resets),
which adds to this figure and is not counted. 1,024 bits of read data go into
the compares right beside the macro pins, so the wire share is small. The
compare paths are the main users of the SLVT share, which is capped at 32% of
cells.

Stage legs
----------

With the arbiters in the middle of the central channel, every cycle between the
north strip, the central channel and the banks is one leg. The distances below
are Manhattan distances in the 345 x 246 um outline, and the wire delay assumes
about 2 ps per um of buffered wire at the slow corner (estimate). Each cycle
leaves about 750 ps for wire and logic after setup uncertainty, clock to output,
setup and OCV.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - leg
     - um
     - wire ps
     - logic in the leg
   * - port register to admission queue (*n* to *n* + 1)
     - 275
     - 550
     - bank hash, queue write
   * - admission to port credit and ready (*n* + 2 to *n* + 3)
     - 275
     - 550
     - credit count, ready
   * - admission to guest bank input register (*n* + 2 to *n* + 3)
     - 155
     - 310
     - address select
   * - bank result to host arbiter (*n* + 6 to *n* + 7)
     - 155
     - 310
     - age matrix, round robin
   * - host arbiter to host bank input register (*n* + 7 to *n* + 8)
     - 155
     - 310
     - address select
   * - host bank to response crossbar (*n* + 11 to *n* + 12)
     - 155
     - 310
     - 16-to-8 select, walk-slot claim
   * - response crossbar to port response register (*n* + 12 to *n* + 13)
     - 275
     - 550
     - walk-completion select

Host arbiters placed at their own banks would make bank 0 to bank 7 one leg of
about 310 um plus the arbitration, about 20 ps over the period. The middle
placement halves it. Walk completions cross from the east end to the north strip
in two registered legs of the response crossbar, which the walk parity allows.
The first placement gives the slack of each leg in the run records.

Port budgets
------------

Every port path crosses one flop and its buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - outside delay
     - left inside, after 27 ps of uncertainty
   * - lookup ports
     - 450 ps
     - 423 ps
   * - read link
     - 360 ps
     - 513 ps
   * - maintenance link
     - 400 ps
     - 473 ps
   * - register ring (``ring_clk``)
     - 2.0 ns
     - 2.97 ns

The outside delays count from the mean clock arrival at the registers of the
port's clock, which the constraints take from the built tree, so no port pays
the insertion delay. An output loses time where its flop clocks later than that
mean, and an input where its flop clocks earlier.
``mnt_rsp_ready``, the one input that passes one gate before its flop, has the
maintenance link's 473 ps.

Hold at the macros
------------------

The macros ask for 50 ps of hold on every input, 55 ps after the derate, and the
fast corner adds 8 ps of hold uncertainty. The memories' early clock edge pays
most of it (Clocks and resets). Hold repair after the tree works to a 4 ps
margin and may use the kit's delay cells (HB1xp67 to HB4xp67), which the cell
choice otherwise bars, because one delay cell does the work of several buffers.
The repair on the routed block aims at 10 ps on the flow's extraction, and an
ECO stage after it reads hold at FF on the sign-off's kind of extraction and
puts a delay cell in front of each register or memory input still under
4 ps.

Shift paths are timed in the functional clock, so they get hold repair too. A
scan input takes the previous register's output with no logic between, and
restitching the chains by clock leaf (Test) keeps most such pairs on one leaf
buffer.

.. list-table:: Hold cells added after the tree
   :header-rows: 1
   :widths: 60 20 20

   * - flow
     - outline (um)
     - hold cells
   * - memories behind the gates, chains by location only
     - 339.7 x 242.5
     - 16,177
   * - memories ahead of the gates, chains by clock leaf
     - 339.7 x 242.5
     - 9,920
   * - memories ahead of the gates, chains by clock leaf
     - 347.98 x 248.40
     - 9,804
   * - the clock plan (Clocks and resets)
     - 344.74 x 246.24
     - 6,706
   * - the clock plan with the slew and shift limits on the port moves
     - 344.74 x 246.24
     - 6,230

The first two rows come from the run record Memory clocks ahead of the clock
gates, and scan order by clock leaf, the fourth from the run record of the clock
plan, and the last from the run record of the clock slew.

IR budget
---------

Static drop is at most 3% per rail, 18.9 mV at the slow corner's 0.63 V, from
the chip's supply to the cells. The drops of the levels add, so the block
takes 2.0% (12.6 mV) from its M9 supply pins to its cells and memories, and
leaves 1.0% (6.3 mV) to the cluster top and the chip down to those pins. The
sign-off limit for the block alone stays at the requirements' 3%, and the
2.0% share is our own target, which the table below divides.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the path
     - mV per rail
   * - M9 and M8 mesh from the supply pins
     - 3
   * - stacks from M8 to M6 and the M6 and M5 straps
     - 4
   * - down to the cell rails or the macros' M4 pins, and the rails
     - 4
   * - reserve
     - 1.6

.. list-table:: Macro power at full read rate (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - source
     - 64x256 (mW)
     - 256x64 (mW)
     - all 36 (mW)
   * - the requirements, section Targets
     - 2.0
     - 1.2
     - 68.8
   * - kit Liberty, 1.345 pJ per clock edge, both edges at 1.11 GHz, plus
       0.129 mW leakage
     - 3.1
     - 3.1
     - 112

A bank's four macros draw 8.0 mW by the requirements' figure and 12.5 mW by
Liberty's, within about 8,000 um2, and the banks are the densest load of the
block. Sign-off's power analysis on the workload gives every memory its
Liberty figure: in the run on the layout of commit 2db1dcc each 64x256 macro
drew 3.12 to 3.24 mW and each 256x64 macro 3.12 mW, all above the requirements'
figures, and the IR analysis takes those instance powers. Sign-off adds any
macro power stated in its settings on top of Liberty's, so we state none. The drop from Liberty's higher figure then bounds the drop at
the requirements' figure. Both rest on the typical-only macro model and are
estimates. The first power analysis on the workload's activity gives the cell
power, and the sign-off run gives the drop per rail, in the run records.

Integration
===========

Every copy of the block answers to ring node 8'h01, so each register ring holds
one copy. The cluster top keeps the reserved M7 tracks free over the whole
outline and connects power to the M9 straps. The hand-off views are the GDS, a
LEF abstract that shows the reserved tracks, a timing model and the pin order
above.
