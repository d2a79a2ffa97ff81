=======================================
Ratnapura-PTW interface specification
=======================================

Ratnapura-PTW translates guest virtual pages into host physical pages for the
eight cores of one cluster. Each core's L1 TLB sends lookups on its own port.
A lookup is served from range descriptors held in eight banks, first at the
guest stage and then at the host stage, and a miss at either stage falls back
to a two-stage radix walk over a read link to the cluster L2. A maintenance
agent installs and invalidates ranges over a second link, and configuration and
counters are reached over a daisy-chained register ring.

This document gives what is seen at the ports. It is the reference for the
testbench and for the cluster top. The design behind it, the pipeline and the
floorplan are in the Ratnapura-PTW specification.

Conventions
===========

- Edges are rising edges of ``clk`` unless ``ring_clk`` is named. A signal
  driven from a flop loaded at edge *k* is sampled by the partner at edge *k* + 1.
  An output that is at a value from edge *k* is driven so from edge *k* and
  sampled so from edge *k* + 1.
- A transfer on a valid/ready pair takes place at an edge at which both are
  high. A lookup accepted at edge *n* is said to be accepted at *n*.
- Bit ranges are inclusive and bit 0 is the least significant. Pages are 4 KB.
  Host physical addresses have 52 bits (page 40 bits), guest physical and guest
  virtual addresses 48 bits (page 36 bits).
- Fields marked zero are driven as zero and ignored on input.
- Permission fields hold four bits in the order R, W, X, U with R in the lowest
  bit. The access field of a request uses the same order.

The block has one parameter, ``WAYS``, the number of ways per range bank. It is
even, from 2 to 10, and set to 8, so each bank holds ways 0 to 7 and INSTALL
refuses ways 8 and above (status 5). How the value was chosen is given in the
Ratnapura-PTW specification.

Ports
=====

Every port is registered at the block edge. Each input goes straight into a flop
through buffers, and each output comes straight from a flop. The one exception is
``mnt_rsp_ready``, which reaches the response-valid flop through one gate (see
Maintenance link).

The module's ports are listed in this order: ``clk``, ``rst_n``, the lookup
ports ``lk0`` to ``lk7`` (each as ``req_valid``, ``req_ready``, ``req_data``,
``rsp_valid``, ``rsp_data``), the read link, the maintenance link, the register
ring and the scan ports.

Clock, reset and scan (south edge; ``ring_clk`` and ``ring_rst_n`` on the west edge)
-------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring-domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock-gate test enable, low in functional mode
   * - ``scan_in``
     - in
     - 32
     - both
     - scan chain inputs. Chain 31 holds the ``ring_clk`` flops, chains 0 to 30
       the ``clk`` flops
   * - ``scan_out``
     - out
     - 32
     - both
     - scan chain outputs, tied low in the RTL and connected when the chains are
       stitched

Lookup port *i*, *i* = 0 to 7 (north edge, ``lk0`` at the west end)
--------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``lk<i>_req_valid``
     - in
     - 1
     - ``clk``
     - request valid, held until accepted
   * - ``lk<i>_req_ready``
     - out
     - 1
     - ``clk``
     - request ready, registered, independent of ``lk<i>_req_valid``
   * - ``lk<i>_req_data``
     - in
     - 72
     - ``clk``
     - request
   * - ``lk<i>_rsp_valid``
     - out
     - 1
     - ``clk``
     - response valid, high for one cycle per response. There is no response
       ready, because the L1 TLB always takes a response
   * - ``lk<i>_rsp_data``
     - out
     - 64
     - ``clk``
     - response, meaningful only while ``lk<i>_rsp_valid`` is high

Read link to the cluster L2 (east edge)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``rd_link_up``
     - out
     - 1
     - ``clk``
     - the walker is out of reset and initialized. The L2 grants credits only
       while it is high
   * - ``rd_req_valid``
     - out
     - 1
     - ``clk``
     - read request, high for one cycle per read
   * - ``rd_req_data``
     - out
     - 64
     - ``clk``
     - read request
   * - ``rd_req_credit``
     - in
     - 1
     - ``clk``
     - one request credit for every edge at which it is high
   * - ``rd_rsp_valid``
     - in
     - 1
     - ``clk``
     - read beat valid. The walker always takes a beat
   * - ``rd_rsp_data``
     - in
     - 256
     - ``clk``
     - half a line, byte *j* of the beat in bits 8 *j* + 7 to 8 *j*
   * - ``rd_rsp_slot``
     - in
     - 3
     - ``clk``
     - walk slot of the read that the beat answers
   * - ``rd_rsp_beat``
     - in
     - 1
     - ``clk``
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``rd_rsp_error``
     - in
     - 1
     - ``clk``
     - the read failed, the beat's data is ignored

Maintenance link (west edge)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``mnt_req_valid``
     - in
     - 1
     - ``clk``
     - command beat valid, held until accepted
   * - ``mnt_req_ready``
     - out
     - 1
     - ``clk``
     - command beat ready, registered
   * - ``mnt_req_data``
     - in
     - 96
     - ``clk``
     - command beat
   * - ``mnt_rsp_valid``
     - out
     - 1
     - ``clk``
     - response valid, held until taken
   * - ``mnt_rsp_ready``
     - in
     - 1
     - ``clk``
     - the agent takes the response
   * - ``mnt_rsp_data``
     - out
     - 16
     - ``clk``
     - response

Register ring (west edge)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring beat valid
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring beat valid
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - ring beat

Lookups
=======

Request and response
--------------------

.. list-table:: ``lk<i>_req_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 35:0
     - ``gvpn``, guest virtual page
   * - 51:36
     - ``asid``
   * - 67:52
     - ``vmid``
   * - 71:68
     - access: bit 68 read, 69 write, 70 execute, 71 user

.. list-table:: ``lk<i>_rsp_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 39:0
     - ``hppn``, host physical page. Zero unless the kind is HIT
   * - 43:40
     - effective permissions R W X U (bit 40 R), the guest permissions AND the
       host permissions. Zero unless HIT
   * - 47:44
     - guest memory attributes. Zero unless HIT
   * - 51:48
     - host memory attributes. Zero unless HIT
   * - 53:52
     - kind: 0 HIT, 1 FAULT, 2 WALK_STARTED, 3 RETRY
   * - 57:54
     - code, listed below. Zero for HIT and WALK_STARTED
   * - 58
     - 0 for a fixed response, 1 for a walk completion
   * - 63:59
     - zero

.. list-table:: Response kinds and codes
   :header-rows: 1
   :widths: 18 8 14 60

   * - kind
     - code
     - bit 58
     - meaning
   * - HIT
     - 0
     - 0 or 1
     - translation found
   * - FAULT
     - 1
     - 0 or 1
     - guest permission
   * - FAULT
     - 2
     - --
     - reserved, never given
   * - FAULT
     - 3
     - 0 or 1
     - host permission
   * - FAULT
     - 4
     - --
     - reserved, never given
   * - FAULT
     - 5
     - 1
     - walk found a guest-side entry not valid
   * - FAULT
     - 6
     - 1
     - walk found a host-side entry not valid
   * - FAULT
     - 7
     - 1
     - walk read failed
   * - WALK_STARTED
     - 0
     - 0
     - a stage missed and a walk was started. Its walk completion follows
   * - RETRY
     - 1
     - 0
     - the lookup lost host-bank arbitration. The core must replay it
   * - RETRY
     - 2
     - 0
     - a stage missed while the port's walk slot was busy. The core must
       replay it

Ready rule
----------

Every bank alternates between guest slots and host slots from a phase bit that
runs freely from reset. A port can accept a request only at edges of one parity,
the accept edges, which are the same for all eight ports. Between the port and
its bank arbiter each port has a two-entry admission queue, and ready is derived
from its occupancy.

``lk<i>_req_ready`` is high in the cycle ending at accept edge *e* if and only if

- the core domain is out of reset and init is done, and
- at most one of the port's lookups accepted before *e* is still waiting for
  admission after edge *e* - 2.

It is low in all other cycles, so a port takes at most one request every two
cycles. A port whose lookups win admission at once can be given a request at
every accept edge. The admission edge of a lookup is 12 edges before its fixed
response is sampled, so the rule can be checked from the response times.

Fixed latency
-------------

Every accepted request gets exactly one fixed response (bit 58 = 0). A lookup
accepted at edge *n* enters admission at edge *n* + 2 and is admitted at edge
*a* = *n* + 2 + 2 *k*, where *k* is the number of guest slots it waited. Its
fixed response is sampled by the core at edge *a* + 12 = *n* + 14 + 2 *k*.
Without contention *k* = 0 and the latency is 14 cycles, counted from the
accepting edge to the edge at which ``lk<i>_rsp_valid`` is first sampled high.
It is the same for every pair of guest bank and host bank.

Admission is the only place where a lookup can wait. Each bank admits one
requester per guest slot by a round robin over nine requesters, the head of each
port's queue whose lookup maps to that bank (requesters 0 to 7 by port number)
and the maintenance unit (requester 8). The winner is the first requester at or
after the bank's pointer, and the pointer then moves to the requester after the
winner. Pointers are 0 after reset. A port's queue is served in order, so only
its head competes.

A command competes from the first admission edge at or after *e* + 5, where *e*
is the edge that accepts its last beat. A refused command never competes.

When maintenance wins a bank at admission edge *a* for an INSTALL or an
INVALIDATE, it reads the set, and later admissions of that bank are reserved for
the rewrite. A reserved admission admits no one, and the pointer stays.

- INSTALL reserves the admission at *a* + 4 for the write of the row that holds
  the way.
- INVALIDATE changes the rows that hold a matching descriptor. The rows that
  become all zero are written together at the first reserved admission. The
  macros of a bank share one write-data bus, so each row that keeps a
  descriptor is written at a reserved admission of its own, after the zero
  rows. The writes take consecutive admissions from *a* + 4.
- One read serves the zero rows and one kept row. If a second row keeps a
  descriptor, the admission after that row's write is reserved for a new read
  of the set. The admission after the new read is open, and the rows left are
  rewritten from the new read as from the first, from four edges after it.
- An INVALIDATE that finds no matching descriptor in the set reserves nothing.

While its rewrite is in progress, maintenance does not compete at that bank. It
competes again at the earliest at the second admission after the last reserved
one, or at *a* + 6 when nothing was reserved. The init clear needs no read, so it
reserves nothing and clears one set per guest slot.

Fixed responses of one port come in request order. They are sampled at edges of
the accept parity, and walk completions at edges of the other parity, so a fixed
response and a walk completion never share a cycle. ``lk<i>_rsp_valid`` can be
high in two consecutive cycles.

Range descriptors and matching
------------------------------

A descriptor has 128 bits. Way 2 *m* is held in bits 127:0 and way 2 *m* + 1 in
bits 255:128 of row *set* of macro *m* of the bank, for *m* from 0 to
``WAYS``/2 - 1.

.. list-table:: Range descriptor
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - valid
   * - 1
     - stage: 0 guest, 1 host
   * - 2
     - global. A guest descriptor with global set ignores the ASID. Host
       descriptors ignore the ASID always
   * - 6:3
     - permissions R W X U (bit 3 R)
   * - 10:7
     - memory attributes
   * - 26:11
     - ``vmid``
   * - 42:27
     - ``asid``
   * - 51:43
     - region tag, page bits 35:27
   * - 69:52
     - base page within the 1 GB region (page bits 17:0)
   * - 87:70
     - limit page within the region, inclusive
   * - 127:88
     - output page of the base, 40 bits

For a page *p* (36 bits) and a ``vmid`` *v*, the region is *p*\ [35:18] and the
set index is

``idx[8:0] = p[26:18] ^ p[35:27] ^ v[8:0]``

with bank ``idx[2:0]`` and set ``idx[8:3]``. The guest stage looks up the
request's ``gvpn`` with its ``vmid``. The host stage looks up the guest physical
page ``gppn`` with the same ``vmid``.

A descriptor *d* matches page *p* at a stage when all of these hold:

- *d*.valid is set and *d*.stage is the stage looked up,
- *d*.vmid equals *v*,
- at the guest stage only, *d*.global is set or *d*.asid equals the request's
  ``asid``,
- *d*.region_tag equals *p*\ [35:27],
- *d*.base <= *p*\ [17:0] <= *d*.limit.

All ways of the set are compared and the lowest-numbered matching way wins. The
output page is *d*.out + (*p*\ [17:0] - *d*.base), computed without truncation.
A permission fault is ``(access & ~perms) != 0`` over the four bits.

Outcome of a lookup
-------------------

The fixed response is decided in this order.

1. Guest stage. With no matching guest descriptor the lookup is a guest miss
   (step 5). Otherwise the output page is the ``gppn``. A guest permission
   fault gives FAULT 1 and ends the lookup at the guest stage.
2. Host arbitration. A lookup that loses arbitration for its host bank gets
   RETRY 1 (next section).
3. Host stage. With no matching host descriptor the lookup is a host miss
   (step 5). Otherwise the output page is the ``hppn``. A host permission
   fault gives FAULT 3.
4. HIT, with ``hppn``, permissions equal to the guest permissions AND the host
   permissions, the guest descriptor's attributes in bits 47:44 and the host
   descriptor's in bits 51:48.
5. Miss. If the port's walk slot is free, the slot is claimed, a walk starts and
   the response is WALK_STARTED. If it is busy the response is RETRY 2.

FAULT 2 and FAULT 4 are reserved. INSTALL refuses a range whose output would
pass bit 35 at the guest stage or bit 39 at the host stage (status 4), init and
INVALIDATE write only empty rows, and a lookup matches only pages inside its
range, so no stored range can give an output page past its stage's width, and
the block makes no check for one.

Host-bank conflicts and retry flags
-----------------------------------

In each host slot every host bank takes at most one lookup. A lookup admitted at
edge *a* meets host arbitration at edge *a* + 5. Each lookup in a slot belongs to
a different port, and the arbiter chooses among the lookups aimed at its bank as
follows.

- A lookup is a priority lookup if it is marked and its port's retry flag is
  held after edge *a* + 3.
- If there are priority lookups, the one whose port's flag is oldest wins. Flags
  set at the same edge count as older for the lower port number.
- Otherwise the winner is the lookup from the first guest bank at or after the
  host bank's round-robin pointer. The pointer moves to the guest bank after
  the winner when the winner was chosen by the round robin, and stays where it
  is when a priority lookup won. Pointers are 0 after reset.
- Every other lookup aimed at the bank loses and gets RETRY 1.

A lookup that may see the old or the new range of a maintenance command (Where
requests meet) is aimed at the host bank that the range it saw gives, or ends at
the guest stage if that range misses. Either outcome is allowed, and with it the
pointer of either host bank may move.

Each port has one retry flag, free or held with a key (``gvpn``, ``asid``,
``vmid``) and an age. The edges below belong to the lookup concerned, accepted
at *n* and admitted at *a*.

- When a lookup loses, the flag is set with its key at edge *a* + 10 if it is
  free after edge *a* + 9. Otherwise nothing changes, and the lookup gets a
  plain retry. The core samples the RETRY 1 at *a* + 12, so a replay always
  finds its flag set.
- A lookup is marked if its port's flag, as it stands after edge *n*, is held
  with the lookup's key. The mark is taken as the lookup enters its admission
  queue and does not change while it waits there.
- The flag is cleared at edge *a* + 6 when a priority lookup of the port wins
  host arbitration, or ends at the guest stage with a guest miss or a guest
  fault. A priority lookup that loses keeps the flag and its age.
- Under the rule for the core below, the flag held after edge *a* + 3 is the
  setting from which the lookup was marked. For a core that breaks the rule, a
  lookup marked from an earlier setting may or may not be a priority lookup.

The core must replay every retried lookup with the same key, and it keeps at
most one lookup per key outstanding on its port. A lookup counts as outstanding
from its acceptance until its fixed response, and a retried lookup counts until
its replay is accepted. A core that merges its misses to one page meets this
rule.

Under this rule, a replay that holds its port's flag loses host arbitration at
most 7 more times, since each loss goes to an older flag that is then cleared,
and later flags are younger. Without the rule the bound fails. With two lookups
of one key outstanding, the second is marked, wins and clears the flag, and the
replay of the first is unmarked and can lose without end.

A retried lookup that got a plain retry has no bound of its own. When the flag
holder wins, the flag goes to the port's next loser, which can be a newer lookup
with a third key, so the wait of the others depends on the core's own traffic.

Walk slots and walk completions
-------------------------------

Each port owns one walk slot, so at most eight walks are in flight and a
completion needs no tag. The slot is claimed at the edge two edges before the
fixed response is sampled (*a* + 10), and it stays busy until its walk
completion has been sent to the port.

A walk completion has bit 58 set and kind HIT or FAULT (codes 1, 3, 5, 6, 7). It
is sampled at an edge of the parity opposite to the accept edges, and
``lk<i>_rsp_valid`` is high for one cycle. A miss whose fixed response is sampled
at the edge right after the edge at which the port's walk completion is sampled
may find the slot busy or free, so it gets RETRY 2 or WALK_STARTED. A miss
sampled later finds the slot free.

Walks
=====

Tables in memory
----------------

The context table lies at host physical page ``CTX_BASE`` (register ring). For
``vmid`` *v*, word 0 is at byte address ``CTX_BASE * 4096 + v * 16`` and word 1
at 8 bytes more. The guest's ASID table is a guest physical array, whose entry
for ``asid`` *a* lies at guest physical address ``ASIDTAB * 4096 + a * 8``. All
entries are 64-bit little-endian words. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - entry
     - bits
     - field
   * - context word 0
     - 63
     - valid
   * -
     - 39:0
     - host root table page
   * - context word 1
     - 63
     - valid
   * -
     - 35:0
     - ``ASIDTAB``, guest physical page of the ASID table
   * - ASID-table entry
     - 0
     - valid
   * -
     - 47:12
     - guest root table page
   * - page-table entry, both stages
     - 0
     - valid
   * -
     - 4:1
     - permissions R W X U (bit 1 R), read only from leaves
   * -
     - 8:5
     - memory attributes, read only from leaves
   * -
     - 51:12
     - next table page or final page. Guest tables use bits 47:12, a 36-bit
       guest physical page

Both stages have four levels of 512 entries. The index at level 3 is page bits
35:27, at level 2 bits 26:18, at level 1 bits 17:9 and at level 0 bits 8:0.
Level 0 holds the leaves, and there are no large pages. An entry lies at table
page * 4096 + index * 8. Host addresses are taken modulo 2\ :sup:`52` and guest
physical addresses modulo 2\ :sup:`48`.

Walk algorithm
--------------

A host walk of guest physical page *g* for ``vmid`` *v* starts at the host root
from context word 0 and reads one entry at each of the four levels. An invalid
context word 0 or an invalid entry at any level ends the walk with FAULT 6. The
leaf gives the host page, the host permissions and the host attributes.

A guest miss starts a full nested walk for (``gvpn``, ``asid``, ``vmid``,
access).

1. Read context word 0 (invalid gives FAULT 6), then context word 1 (invalid
   gives FAULT 5).
2. Read the ASID-table entry (invalid gives FAULT 5).
3. Read the guest entries at levels 3, 2, 1 and 0 from the guest root on
   (invalid gives FAULT 5).
4. Check the guest leaf's permissions against the access (FAULT 1). A failure
   ends the walk here.
5. Host-walk the ``gppn`` from the guest leaf, and check the host leaf's
   permissions (FAULT 3).
6. Complete with HIT, the host leaf's page, permissions equal to the guest leaf's
   AND the host leaf's, and both leaves' attributes.

Every read at a guest physical address in steps 2 and 3 first translates that
address's page by a host walk (which can give FAULT 6) and then reads the entry
at the host address. Permissions of these translations are not checked.

A host miss, which follows a guest range hit, starts a host walk of the ``gppn``
from the guest descriptor. The host leaf's permissions are checked (FAULT 3), and
the walk completes with HIT, permissions equal to the guest descriptor's AND the
host leaf's, the guest descriptor's attributes and the host leaf's attributes.

A walk reads one entry at a time. Walks never consult the range banks.

Walk cache
----------

The walk unit keeps stage-2 translations of guest table pages and guest
upper-level entries (ASID-table entry and levels 3, 2 and 1, never the leaf) in
a walk cache of 256 sets in each of two macro pairs. A walk skips the reads of
the algorithm above that a cache hit makes unnecessary, so the reads of a walk
are a subsequence of the uncached walk's reads, in the same order. The final host walk
of a ``gppn`` is not cached and always reads memory.

The walk cache is seen at the ports only through timing, the counters
``WALK_CACHE_HITS`` and ``READS``, and the invalidation rule. Results equal those
of an uncached walk over the same memory, provided software follows this rule.
After changing any table entry, context words included, the agent issues an
INVALIDATE. Walks that overlap the change may see old or new entries. Every
INVALIDATE clears the whole walk cache.

A full walk that completes with HIT leaves its guest leaf table page and that
page's host page in the walk cache, as the last entries of each pair. A full
walk for the same ``vmid``, ``asid`` and ``gvpn`` that follows it, with no other
walk and no INVALIDATE since the first one started, finds both and makes six
reads: context word 0, the guest leaf entry and the four entries of the final
host walk.

Each pair is direct mapped, and an entry replaces the one held in its set. A
walk places an entry in pair B for every valid upper-level entry that it reads
from memory, and an entry in pair A for every guest table page whose host walk
it ends at a valid leaf. A walk marked no-fill by an INVALIDATE (Invalidate)
places nothing. For ``vmid`` *v* and ``asid`` *a*, the entries are placed as
follows:

- Pair A keeps the host page of guest table page *t* in set *t*\ [7:0] ^
  *v*\ [7:0]. The ASID-table entry of *a* is read through guest table page
  ``ASIDTAB`` + *a*\ [15:9].
- Pair B keeps the ASID-table entry and the level 3, 2 and 1 entries on the
  path of ``gvpn`` with level codes *c* = 0, 1, 2 and 3, and the prefixes *q*
  = 0, ``gvpn``\ [35:27], ``gvpn``\ [35:18] and ``gvpn``\ [35:9] in the same
  order. With *q* taken as a 27-bit value, the set is

  ``q[7:0] ^ q[15:8] ^ q[23:16] ^ q[26:24] ^ a[7:0] ^ a[15:8] ^ v[7:0] ^ v[15:8] ^ c``

The repeated walk above therefore also makes six reads when other walks came
between, provided that no INVALIDATE came between and that none of those
walks placed an entry in the set of the first walk's level-1 entry in pair B
or in the set of its guest leaf table page in pair A.

Read link
---------

``rd_link_up`` is registered. It rises at the edge that completes init after a
core reset, and it falls at edge 3 of a core reset, counted as in Resets and
initialization. The L2 grants credits only while it sees ``rd_link_up`` high, as one-cycle
pulses on ``rd_req_credit``. When it falls, the L2 forgets its grants and drops
the responses to reads outstanding. The L2 keeps at most 15 credits granted and
not yet used.

Once the L2 has granted the first credit after ``rd_link_up`` rises, it must not
send a beat of a read made before ``rd_link_up`` fell. The walker drops such
beats only up to its first credit. After that a beat carries nothing that tells
it from a beat of a new read in the same slot, and the walk would take its
data.

``rd_req_valid`` is high for one cycle per read, at most one read per cycle, and
a read sampled at edge *k* uses a credit sampled at an earlier edge. Each read
spends one credit. Slots with a read to send take credits in round robin. Credits sampled while ``rd_link_up`` is low are ignored.

.. list-table:: ``rd_req_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 45:0
     - line address, physical address bits 51:6
   * - 48:46
     - walk slot
   * - 63:49
     - zero

The L2 returns each read as two beats with the read's slot number, beat 0 with
bytes 0 to 31 and beat 1 with bytes 32 to 63 of the line. The two beats may come
in either order, any number of cycles later, and beats of different reads may
interleave. A slot keeps only the 64-bit entry it asked for. For an entry at
physical address *A* that is beat *A*\ [5], ``rd_rsp_data[64w+63:64w]`` with
*w* = *A*\ [4:3].

A read stays outstanding until both of its beats have arrived, also after an
error flag. Until then its slot sends no other read, and the walk neither goes
on nor completes. A beat with ``rd_rsp_error`` set makes the walk end with
FAULT 7 once both beats are in.

A beat is dropped and counted in ``STALE_BEATS`` when it is for a slot with no
read outstanding, when its beat number has already arrived for the slot's read,
or when it comes before the first credit after a core reset. Beats sampled while
the core domain is in reset are ignored and not counted.

Maintenance link
================

Handshake
---------

The agent sends one command at a time, and each command gets exactly one
response. Commands take effect in order.

``mnt_req_ready`` is registered and does not depend on ``mnt_req_valid``.

- It is never high in two consecutive cycles.
- While no command is in progress it is high every other cycle.
- After beat 0 of an INSTALL is accepted at edge *e*, it is low in the cycle
  ending at *e* + 1 and high again in the cycle ending at *e* + 2, and it goes on
  every other cycle until beat 1 is accepted.
- After the last beat of a command it stays low until the response has been
  taken. If the response is taken at edge *t*, the next command's first beat can
  be accepted from edge *t* + 2.
- It is low during reset and init.

``mnt_rsp_valid`` and ``mnt_rsp_data`` hold until the response is taken, and
``mnt_rsp_valid`` is low in the cycle after the taking edge. The agent may hold
``mnt_rsp_ready`` high.

Commands
--------

Every first beat carries the opcode in ``mnt_req_data[95:92]`` and a tag in
``[91:84]``, which the response returns.

.. list-table:: INSTALL, opcode 1, beat 0
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 95:92
     - opcode 1
   * - 91:84
     - tag
   * - 83:80
     - way
   * - 79
     - stage: 0 guest, 1 host
   * - 78
     - global
   * - 77:74
     - permissions R W X U (bit 74 R)
   * - 73:70
     - memory attributes
   * - 69:54
     - ``vmid``
   * - 53:38
     - ``asid``
   * - 37:36
     - zero
   * - 35:0
     - base page

.. list-table:: INSTALL, opcode 1, beat 1
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 95:76
     - zero
   * - 75:40
     - limit page, inclusive
   * - 39:0
     - output page of the base

.. list-table:: INVALIDATE, opcode 2, one beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 95:92
     - opcode 2
   * - 91:84
     - tag
   * - 83:82
     - scope: 0 all, 1 ``vmid``, 2 ``vmid`` and region (both stages), 3
       ``vmid`` and ``asid`` (guest-stage descriptors with global clear)
   * - 81:70
     - zero
   * - 69:54
     - ``vmid`` (scopes 1, 2, 3)
   * - 53:38
     - ``asid`` (scope 3)
   * - 37:36
     - zero
   * - 35:0
     - a page inside the region (scope 2), region = page bits 35:18

Fields that the scope does not use are ignored.

Any other opcode, 0 included, is a one-beat command that is refused.

Response and checks
-------------------

.. list-table:: ``mnt_rsp_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 7:0
     - tag of the command
   * - 11:8
     - opcode of the command
   * - 15:12
     - status

.. list-table:: Status, checked in this order
   :header-rows: 1
   :widths: 10 90

   * - status
     - meaning
   * - 0
     - done
   * - 2
     - refused, the range crosses a 1 GB region (base bits 35:18 differ from
       limit bits 35:18)
   * - 3
     - refused, base > limit
   * - 4
     - refused, output out of range. At the guest stage out + (limit - base)
       >= 2\ :sup:`36`, at the host stage >= 2\ :sup:`40`
   * - 5
     - refused, way >= ``WAYS``
   * - 6
     - refused, unknown opcode

Checks 2 to 5 apply to INSTALL only. A refused command changes nothing.

Install
-------

INSTALL writes a descriptor with valid set, the stage, global, permissions,
attributes, ``vmid`` and ``asid`` of beat 0, region tag = base page bits 35:27,
base = base page bits 17:0, limit = limit page bits 17:0 and the output page, into
way ``way`` of the set given by the base page and the ``vmid``. It replaces what
the way held. Overlaps with other descriptors are not checked, and among
overlapping descriptors in one set the lowest way wins.

Let *r* be the first edge at which ``mnt_rsp_valid`` is sampled high for the
command. Lookups accepted at or after *r* see the new descriptor. Lookups
accepted before *r* may see the old or the new one.

Invalidate
----------

INVALIDATE writes zero over every matching descriptor. An INVALIDATE matches
only valid descriptors.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - scope
     - descriptors cleared
     - sets swept
   * - 0
     - all
     - all 64 sets of all 8 banks
   * - 1
     - ``vmid`` matches
     - all
   * - 2
     - ``vmid`` and region tag match, guest and host, in the set of (region,
       ``vmid``)
     - one set
   * - 3
     - guest stage, ``vmid`` and ``asid`` match, global clear
     - all

Every INVALIDATE also clears the whole walk cache, which takes 256 cycles, so no
INVALIDATE completes in less. The sweep is a read-modify-write of each set in its
bank's guest slots. The clear phase starts when the command starts its sweep and
its walk-cache clear, and it ends when the last of their writes is done.

The completion rule has three steps.

1. From the start to the end of the clear phase, walk-cache fills are discarded,
   and every walk busy at any moment of the clear phase is marked no-fill. It
   completes and responds but fills nothing.
2. At the end of the clear phase, the block records for each port the lookups
   accepted and not yet given their fixed response, including those waiting for
   admission.
3. The response is sent once all those lookups have had their fixed responses,
   and every walk that was busy at the end of the clear phase or was started by
   one of those lookups has completed and passed its walk completion to the
   port. A walk completion therefore reaches its port no later than the
   response.

At the ports this gives the following, with *e*\ :sub:`0` the edge at which the
command's beat is accepted and *r* the first edge at which its response is
sampled.

- Lookups accepted before *e*\ :sub:`0` have their fixed responses and walk
  completions sampled at or before *r*.
- Lookups accepted from *e*\ :sub:`0` up to *r* may see the old or the new state,
  but every result that rests on the old ranges or on the old walk-cache content
  is sampled at or before *r*. A lookup admitted between two rewrites of a set
  sees the rows rewritten so far.
- Lookups accepted at or after *r* see the new ranges and a walk cache holding
  nothing from before the command.

Lookups never wait for maintenance beyond losing admission rounds, since
maintenance is one more requester in each bank's round robin, without priority.

Register ring
=============

Frames
------

The ring carries frames of two beats in consecutive ``ring_clk`` cycles
(``ring_in_valid`` high for two cycles), a header and then a data beat. Beats
pair up in order of arrival. The ring master sends one request at a time and
waits for its response before it sends the next, so only one frame is on the
ring at a time.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:24
     - node id. This block is node 8'h01
   * - 23
     - write
   * - 22
     - response
   * - 21:20
     - status, in a response
   * - 19:16
     - zero
   * - 15:0
     - register word address

The data beat carries the write data, or the read data in a response.

Forwarding and answers
----------------------

A frame for another node, or any frame with the response bit set, is forwarded
unchanged one ``ring_clk`` cycle later. A beat sampled by the block at ring edge
*k* is driven on ``ring_out_valid`` and ``ring_out_data`` from edge *k* + 1. A
ring master wired to both ends of the block that drives a beat on ``ring_in``
after edge *E* therefore samples it forwarded on ``ring_out`` at edge *E* + 3.
The block samples it at *E* + 1 and drives it after *E* + 2.

A request frame (response clear) for node 8'h01 is taken off the ring and
answered with a response frame, the same header with the response bit set and
the status, followed by a data beat. For a write the data beat echoes the
request's write data, whatever the status. For a read it carries the register's
value with status 0 and zero with status 1 or 2. Every copy of the block
answers to node 8'h01, so one ring holds one copy.

.. list-table:: Status
   :header-rows: 1
   :widths: 10 90

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - address not mapped. Read data 0, a write is ignored
   * - 2
     - core domain in reset. The access is not done, read data 0

The block drives the response header at most 16 ``ring_clk`` edges after the edge
at which it samples the request's data beat, and at most 4 when the node already
sees the core domain in reset at that edge.

The ring node reaches the register block through a four-phase request and
acknowledge handshake with two-flop synchronizers. While the node sees the core
domain in reset, it answers every request with status 2 and abandons a handshake
in progress. It raises a new request only after it has seen acknowledge low.

Register map
------------

Registers have 32 bits. Addresses are word addresses.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 14 46

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5054_5701
     - block identifier
   * - 0x01
     - ``CTX_BASE_LO``
     - RW
     - 0
     - context table host page, bits 31:0
   * - 0x02
     - ``CTX_BASE_HI``
     - RW
     - 0
     - bits 7:0 hold context table host page bits 39:32, bits 31:8 read 0
   * - 0x03
     - ``STATUS``
     - RO
     -
     - bit 0 init done, bits 15:8 walk slot *p* busy in bit 8 + *p*, bits 19:16
       read credits held, bit 20 ``rd_link_up``, other bits 0
   * - 0x10
     - ``LOOKUPS``
     - counter
     - 0
     - requests accepted
   * - 0x11
     - ``HITS``
     - counter
     - 0
     - fixed responses of kind HIT
   * - 0x12
     - ``FAULTS``
     - counter
     - 0
     - fixed responses of kind FAULT
   * - 0x13
     - ``WALKS_STARTED``
     - counter
     - 0
     - fixed responses of kind WALK_STARTED
   * - 0x14
     - ``RETRIES_HOST``
     - counter
     - 0
     - fixed responses RETRY 1
   * - 0x15
     - ``RETRIES_WALK``
     - counter
     - 0
     - fixed responses RETRY 2
   * - 0x16
     - ``WALKS_DONE``
     - counter
     - 0
     - walk completions
   * - 0x17
     - ``WALK_CACHE_HITS``
     - counter
     - 0
     - walk-cache probes that hit, one count each. A full walk probes pair B
       after context word 0, from its level-1 entry up to its ASID-table
       entry, and stops at the first hit; it probes pair A once for each guest
       table page that it must translate
   * - 0x18
     - ``READS``
     - counter
     - 0
     - reads sent on the read link
   * - 0x19
     - ``STALE_BEATS``
     - counter
     - 0
     - beats dropped
   * - 0x1A
     - ``MAINT_DONE``
     - counter
     - 0
     - maintenance responses with status 0
   * - 0x1B
     - ``MAINT_REFUSED``
     - counter
     - 0
     - maintenance responses with status other than 0

Counters have 32 bits and wrap. A write to a counter clears it and its data is
ignored. A clear wins over an event at the same edge. A write to a read-only
register is ignored and answered with status 0. Every other address is not
mapped.

Software writes ``CTX_BASE`` only while no lookups are sent and no walk is busy,
and issues an INVALIDATE of scope 0 afterwards if walks have run before. The base
has two registers, so a walk between the two writes would read its context from
a mixed address.

Resets and initialization
=========================

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is sampled by a
two-flop synchronizer in its own domain, and both assertion and release act
synchronously. Both clocks must run during a reset.

.. list-table:: Minimum lengths
   :header-rows: 1
   :widths: 20 80

   * - reset
     - minimum low time
   * - ``rst_n``
     - 32 ``clk`` cycles (28.8 ns). This lets the ring node see the core reset
       and drop its handshake request before the core domain leaves reset
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (20 ns)
   * - both together
     - each its own minimum. They may start and end in any order

Core reset
----------

Edges are counted from edge 1, the first edge at which ``rst_n`` is sampled low.

- From edge 3 every core-domain output is at its reset value. The ready outputs,
  ``lk<i>_rsp_valid``, ``rd_req_valid``, ``rd_link_up`` and ``mnt_rsp_valid`` are
  low.
- The rest of the core domain is in reset from edge 4. A transfer accepted up
  to edge 3 is taken in, and if it is still in flight at edge 4 it is dropped.
- At the release, counting from edge 1, the first edge at which ``rst_n`` is
  sampled high, the core domain is in reset up to edge 3 and runs from edge 4.
  Beats and credits sampled from edge 4 on are handled.
- All lookups, walks and maintenance commands in flight are dropped without a
  response. The retry flags, round-robin pointers and credits are cleared.
- Registers return to their reset values, counters to 0 and ``CTX_BASE`` to 0.
  A register write completed just before the reset is lost in it.
- The L2 sees ``rd_link_up`` fall, forgets its grants and drops the responses to
  outstanding reads.
- The ring node answers status 2 while it sees the core domain in reset. It sees
  it from at most 4 ``ring_clk`` cycles after ``rst_n`` falls until at most 4
  ``ring_clk`` cycles after the core domain leaves reset. A request whose data
  beat arrives within these two windows of 4 cycles may be done or answered
  with status 2. A request whose handshake is in progress when the core domain
  enters reset is either done, with status 0 and any write then lost in the
  reset, or abandoned with status 2.

Init
----

After the core reset ends, an init sequence writes zero to every row of every
range macro (64 rows, all banks and macros at once, one write per guest slot,
128 cycles) and to all 256 entries of the four walk-cache macros (256 cycles, in
parallel). Init is done at most 300 cycles after ``rst_n`` rises. Then
``STATUS`` bit 0 is set and ``rd_link_up`` rises. If ``rd_link_up`` is first
sampled high at accept edge *X*, ``mnt_req_ready`` is first high in the cycle
ending at edge *X* + 1 and ``lk<i>_req_ready`` in the cycle ending at accept edge
*X* + 2, and from then on they follow their rules. Until then they are low. The first lookup
can be accepted at the first accept edge with ready high. Registers can be
reached over the ring during init.

Ring reset
----------

Ring edges are counted from the first ``ring_clk`` edge at which ``ring_rst_n``
is sampled low.

- The core domain keeps running. Lookups, walks and maintenance are not affected.
- Frames on the ring are lost, and ``ring_out_valid`` is low from ring edge 4.
- A register access in progress may or may not take effect, and it gets no
  response. The core side drops acknowledge once it sees request low or the ring
  domain in reset.
- After ``ring_rst_n`` rises, counting from the first ``ring_clk`` edge at which
  it is sampled high, beats sampled at the first and second edges are lost and
  beats from the third edge on are handled. The ring master starts frames only
  from the third edge on, because a lost header would break the pairing of the
  beats that follow.

Both resets
-----------

When both resets overlap, each domain behaves as in its own section, and the
two may start and end in any order. While both are in reset no port takes a
transfer and ring frames are lost. If the ring domain leaves reset first, the
ring node answers status 2 until it sees the core domain out of reset. If the
core domain leaves first, it runs init and serves lookups, maintenance and the
read link while the ring is still in reset. Register accesses start once the
ring domain is out of reset, from its third edge on.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - lookup and INSTALL on one range
     - A lookup accepted at or after the response edge *r* sees the new
       descriptor. One accepted before may see the old or the new, at each stage
       independently.
   * - lookup and INVALIDATE on one range
     - As the completion rule above. No result resting on the old state is
       sampled after the response.
   * - two INSTALLs on one way
     - Commands are done one at a time in order, so the later one replaces the
       earlier. Lookups follow the install rule for each.
   * - two lookups on one guest bank in one slot
     - The bank's round robin admits one. The other waits one guest slot (2
       cycles) per lost round, and its fixed response comes 2 cycles later per
       round.
   * - lookup and maintenance on one bank
     - Maintenance is requester 8 of the same round robin. An INSTALL or
       INVALIDATE then reserves the bank's later admissions for its writes and
       any new read, as in Fixed latency.
   * - two lookups on one host bank in one slot
     - Host arbitration picks one. The others get RETRY 1 and may set their
       ports' retry flags.
   * - two lookups of one key on one port
     - Not allowed while the first is outstanding or retried and not yet
       replayed (Host-bank conflicts and retry flags). The retry bound does not
       hold for a core that does it.
   * - miss with a busy walk slot
     - RETRY 2. At the edge right after the slot's walk completion the slot may
       count as busy or free.
   * - fixed response and walk completion on one port
     - Never in one cycle. Fixed responses are sampled at the accept parity,
       walk completions at the other, and the two can fall in consecutive
       cycles.
   * - INVALIDATE and a walk in flight
     - The walk completes and responds. It fills nothing if it was busy during
       the clear phase, and its completion is sampled at or before the
       response.
   * - INVALIDATE and a walk-cache fill
     - A fill during the clear phase is discarded.
   * - ring request and core reset
     - As in Core reset. Status 2 while the node sees the core domain in
       reset, a request in progress is done or abandoned, and nothing is done
       after the reset that was answered with status 2.
   * - ring request and ring reset
     - The access may or may not take effect and gets no response.
   * - register write and counter event at one edge
     - The write clears the counter and the event is lost.
   * - read beat and core reset
     - Beats sampled during the reset are ignored. Beats after it and before
       the first credit are dropped and counted.
   * - read beat of the old link after the first credit
     - Not allowed. The L2 sends no beat of a read made before ``rd_link_up``
       fell once it has granted the first credit of the new link.
   * - credit and core reset
     - Credits sampled during the reset or while ``rd_link_up`` is low are
       ignored. The L2 forgets them when it sees ``rd_link_up`` fall.
   * - lookup or maintenance beat and core reset
     - Accepted up to edge 3, then dropped without a response. Ready is low
       from edge 3 until init is done.
   * - ``CTX_BASE`` write and a walk
     - Not allowed by the software rule in Register map.

Scan
====

In functional mode ``scan_en`` is low and ``scan_out`` carries no meaning. In
shift mode ``scan_en`` is high and both clocks run at 10 ns. The 32 chains hold
every flop, and no chain mixes the two clocks. The SRAM macros are not in the
chains, and their contents are undefined after scan test, so a core reset and
its init follow before functional use.

Verification figures
====================

The sustained workload fills a steady window in which, at every accept edge, the
eight ports send eight lookups to eight distinct guest banks whose host lookups
go to eight distinct host banks, all of them hits, with no maintenance command.
The ceiling is then exactly 4000 nested hits per 1,000 cycles.

The testbench prints these lines.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - line
     - meaning
     - bound
   * - ``FIGURE nested_hits_per_kcycle N``
     - nested hits per 1,000 cycles over the steady window of the sustained
       workload
     - at least 4000
   * - ``FIGURE random_hits_per_kcycle N``
     - the same with lookups spread at random over the banks
     - recorded
   * - ``FIGURE hit_latency_max_cycles N``
     - longest uncontended nested-hit latency over all bank pairs
     - at most 15
   * - ``FIGURE hit_latency_spread_cycles N``
     - longest minus shortest of those latencies
     - 0
   * - ``FIGURE bank_pairs_measured N``
     - pairs of guest bank and host bank measured
     - at least 64

Latency counts the cycles from the accepting edge to the edge at which
``lk<i>_rsp_valid`` is first sampled high, 14 by design.
