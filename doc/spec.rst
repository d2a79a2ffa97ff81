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

``clk`` enters on the south edge below one of the two middle south bank channels
and rises through it to the central channel. A spine along the central channel
feeds one branch up or down each bank channel, and the north strip's port flops
are fed through the north bank channels. ``ring_clk`` enters on the west edge
and feeds a small local tree at the west end. The clock-tree run gives the
insertion delay and skew of both trees in the run records.

Each reset input is synchronized in its own domain by ``ptw_reset_sync``, built
from ``ptw_sync``. Both assertion and release act synchronously, because ASAP7's
scan flops have no asynchronous reset. The synchronizer gives two outputs one
edge apart. The early one resets the port outputs (ready, response valids,
``rd_req_valid``, ``rd_link_up``), and the block reset one edge later resets the
rest. Counting from the first edge at which ``rst_n`` is sampled low, the outputs
are quiet from edge 3 and the logic is in reset from edge 4, so a port never
shows ready while the logic behind it is in reset. A transfer taken at edge 3 is
dropped with the rest.

The synchronized reset is ORed into the enable of every clock gate, so every
flop sees edges during reset.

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
``scan_out`` tied low. The flow swaps in scan flops after the floorplan and
stitches the chains by location after a first global placement, which keeps the
scan connections short and limits hold repair in shift mode. Shift runs at
100 MHz on both clocks.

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
are 50 ps on every input. Sign-off derates these by 10% to 240 ps and 55 ps, and
every figure that rests on them is an estimate.

The macros of one bank share one address, one chip enable and one 256-bit
write-data bus, with a write enable each. Hold delay is then paid once per net
(about 2,400 nets including the walk cache) instead of once per pin (8,744
pins).

Floorplan
=========

The outline is a 1.4:1 rectangle, wider than tall. It is fixed at RTL freeze
from the first synthesis, so that the cells fill 62% of the core area left free
by macros and halos. Its size is derived in Sizes and margins.

- Banks 0 to 3 form the north row and banks 4 to 7 the south row, west to east.
  The central channel between the rows holds the three crossbars, the admission
  queues and arbiters, and the host arbiters.
- Each bank is two macro columns with its logic channel between them. With
  ``WAYS`` = 8 each column holds two macros one above the other. The left column
  is mirrored (MY) and the right one is not (R0), so that both columns' pins face
  the channel. Neighbouring banks abut along their pinless edges, and the macros
  of a column stack without a gap.
- The admission arbiters and the host arbiters sit together in the middle of the
  central channel. This splits every crossing into legs from the middle to a
  bank or a port (Sizes and margins).
- The walk unit and its four walk-cache macros sit at the east end of the central
  channel beside the read-link pins. They stand upright (R0 and MY, like the
  bank macros) in the stretches of the channel between bank-channel mouths, so
  that every bank channel keeps an open path into the central channel. The
  central channel is therefore at least 44 um tall.
- The maintenance sequencer, the ring node and the register block sit at the
  west end of the central channel beside their pins.
- The lookup ports' registers line the north edge in a strip above the north bank
  row. Their request and response buses cross the north bank row on M5 and M7.
  Crossbar buses run east and west on M4 and M6 in the central channel and on M6
  over the banks. The floorplan script sets this bus plan, and the congestion map
  checks it.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - pins, in order
     - layers
   * - north
     - ``lk0`` to ``lk7`` west to east in the cluster's core order, each port
       as one group of about 41 um (``req_valid``, ``req_ready``,
       ``req_data``, ``rsp_valid``, ``rsp_data``)
     - M5
   * - east
     - ``rd_link_up``, ``rd_req_*``, ``rd_rsp_*``, along the central channel's
       end
     - M4 and M6
   * - west
     - ``mnt_*``, then ``ring_clk``, ``ring_rst_n``, ``ring_*``, along the
       central channel's end
     - M4 and M6
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

East and west pins lie along the ends of the central channel, because the bank
macros, which block M1 to M4, reach the rest of those edges. The north edge
holds 1,112 signal pins in about 332 um, one every sixth M5 track on average.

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

- M1 and M2 follow the cell rails.
- M5 straps run north and south and M6 straps east and west. Over the macros the
  M5 straps land on the macros' M4 supply pins.
- M7 holds only the via landings between M6 and M8, placed off the reserved
  tracks. The M6 straps lie under the M8 straps at the same pitch so that each
  landing is a short stack.
- M8 and M9 form the mesh, and the M9 straps are the block's supply pins.

The grid script sets strap widths and pitches, and the sign-off grid check and
static IR analysis judge them. The IR budget is in Sizes and margins.

Sizes and margins
=================

Outline
-------

The bank rows set the smallest width. A bank is two macro columns and one
channel, and a row holds four banks abutting, with a 1 um halo at each end.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - width (um)
     - height (um)
   * - eight macro columns, 8 x 33.25
     - 266.0
     -
   * - four bank channels, 4 x 16 (next section)
     - 64.0
     -
   * - halos at the row ends
     - 2.0
     -
   * - south strip (clock entry, scan)
     -
     - 2.0
   * - south bank row, two macros with 1 um halos, 2 x 46.8 + 2
     -
     - 95.6
   * - central channel
     -
     - 40.0
   * - north bank row
     -
     - 95.6
   * - north strip (port registers)
     -
     - 4.0
   * - outline
     - 332.0
     - 237.2

The central channel holds the walk-cache macros upright (42.0 um tall plus
halos) and the crossbar logic. The north strip needs about 2 um of rows for the port
registers (about 140 scan flops per port in a 41 um group), and we keep 4 um for
buffering.

The macros and halos block about 55,700 um2 of the 78,750 um2 outline (52,600
um2 of macros), which leaves about 23,000 um2. We estimate 85,000 cells at about
0.15 um2 each, since about a quarter of them are scan flops of 0.36 um2. That is
about 12,800 um2, which fills 56% of the free area, not 62%. The 62% needs about
14,300 um2 of cells. The outline is therefore the larger of the 62% outline and
332 x 237 um. If the first synthesis gives less cell area, the outline stays at
the bank-row size, and the lower starting utilization is recorded as a miss with
its figure. The macro sizes, the 1.4:1 ratio and the two rows leave no smaller
outline. At 8 ways the first synthesis gave 95,381 cells and about 13,400 um2
of cell area, 58% of this free area before scan flops and repair, so the
outline is the bank-row size. A sweep of ``WAYS`` found 4 nearest 85,000 cells
(82,208), but the bank rows keep their width at any ``WAYS``, and at 4 ways the
cells would fill only about 25% of the same free area (DR-29). ``WAYS`` stays
at 8. The run records give the counts.

Bank channel
------------

Each channel holds its bank's input register, compare and select logic, the
read-modify-write row and the hold buffers of the shared macro inputs. We
estimate about 1,000 flops and 3,800 other cells per bank, about 680 um2. At 62%
over the 93.6 um column height this needs about 12 um of rows. The tap-cell rule
sets a larger floor, since rows under 14 um beside a macro get no taps. With a
1 um halo on each pin edge, the channel is 16 um wide. The first placement gives
each channel's utilization and the hold-buffer count in the run records.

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
   * - skew between the macro clock pin and the capture flop
     - -20
   * - capture flop setup (LVT, slow corner)
     - -20
   * - left for wire, 18-bit range compares and the match AND
     - about 560

1,024 bits of read data go into the compares right beside the macro pins, so the
wire share is small. The compare paths are the main users of the SLVT share,
which is capped at 32% of cells.

Stage legs
----------

With the arbiters in the middle of the central channel, every cycle between the
north strip, the central channel and the banks is one leg. The distances below
are Manhattan distances in the 332 x 237 um outline, and the wire delay assumes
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
     - 260
     - 520
     - bank hash, queue write
   * - admission to port credit and ready (*n* + 2 to *n* + 3)
     - 260
     - 520
     - credit count, ready
   * - admission to guest bank input register (*n* + 2 to *n* + 3)
     - 150
     - 300
     - address select
   * - bank result to host arbiter (*n* + 6 to *n* + 7)
     - 150
     - 300
     - age matrix, round robin
   * - host arbiter to host bank input register (*n* + 7 to *n* + 8)
     - 150
     - 300
     - address select
   * - host bank to response crossbar (*n* + 11 to *n* + 12)
     - 150
     - 300
     - 16-to-8 select, walk-slot claim
   * - response crossbar to port response register (*n* + 12 to *n* + 13)
     - 260
     - 520
     - walk-completion select

Host arbiters placed at their own banks would make bank 0 to bank 7 one leg of
about 290 um plus the arbitration, within about 20 ps of the period. The middle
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

An output pays the clock insertion delay and the flop's clock to output out of
its share. With an insertion delay of 200 ps and 60 ps clock to output, a lookup
output keeps about 160 ps for its buffer and the short wire to the pin, so the
port flops sit within about 20 um of their pins. Inputs gain the insertion delay.
``mnt_rsp_ready``, the one input that passes one gate before its flop, has the
maintenance link's 473 ps.

Hold at the macros
------------------

The macros' derated hold of 55 ps, plus 8 ps of hold uncertainty, is met by
delay on the shared input nets at the fast corner. At two to three buffers per
net this is about 6,000 cells (estimate), counted in the cell estimate and in the
channel width. Shift mode adds hold repair on the scan connections, which the
stitching by location keeps short.

IR budget
---------

Static drop is at most 3% per rail, 18.9 mV at the slow corner's 0.63 V. The
block is one level, so it takes the whole 3% from its M9 supply pins, and the
cluster top budgets its own drop to those pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the path
     - mV per rail
   * - M9 and M8 mesh from the supply pins
     - 5
   * - stacks from M8 to M6 and the M6 and M5 straps
     - 6
   * - down to the cell rails or the macros' M4 pins, and the rails
     - 6
   * - reserve
     - 1.9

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
Liberty's, within about 7,900 um2, and the banks are the densest load of the
block. Sign-off adds any macro power stated in its settings on top of Liberty's,
so we state none. The drop from Liberty's higher figure then bounds the drop at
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
