=====================================
Ratnapura-PTW integration notes
=====================================

Ratnapura-PTW is hardened once and placed twelve times on the chip, one copy in
each cluster top. These notes give what a copy needs from its cluster top and
what it hands over. The ports and their behaviour are in the Ratnapura-PTW
interface specification, and the floorplan, clocking and power grid in the
Ratnapura-PTW specification.

Every figure below names the run it comes from. The clock figures come from
the sign-off run of commit 9bbbb29 (SIGNOFF PASS; not released, since rows
stand in ``signoff/pending``) and the views of that run; the model checks'
table names its run.

Hand-off views
==============

``make views`` writes the views from the final database into the build
folder's ``views/``. Each timing view is written in a session that holds its
corner alone, from the functional constraints without their driving cells.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - ``ptw.gds``
     - the merged layout
   * - ``ptw.lef``
     - the abstract: outline on the core site, class BLOCK, symmetry X, every
       signal pin on its layer and at its place, ``clk`` and ``ring_clk`` as
       clock pins, the supply pins on M9, obstructions over M1 to M8 with the
       reserved M7 tracks open
   * - ``ptw_slow.lib``, ``ptw_typical.lib``, ``ptw_fast.lib``
     - timing models at SS, TT and FF, with setup and hold checks on every
       timed input, clock-to-output arcs on every output and the clock tree
       delays
   * - ``ptw.v``, ``ptw.spef``
     - the netlist, and the extraction of the final DEF that the sign-off
       makes (the kit's rules, with the kit's cut resistances), on which the
       timing views are timed
   * - ``ptw_func.sdc``, ``ptw_shift.sdc``
     - the constraints of each mode as timed on the final database, with the
       mean clock arrivals resolved to reference registers

The pin order is committed as ``handoff/ptw_pins.csv``. It is written from the
routed database by ``make pin-order`` and lists every pin with its edge, order,
layer and the centre of its shape. Order runs west to east on the north and
south edges and south to north on the east and west edges.

Clocks
======

Both clocks enter the block at its own pins and are buffered inside. The port
budgets count from the mean clock arrival at the block's registers, so the
cluster top must clock each port's partner registers at the block's clock pin
arrival plus that mean. This is the one figure that the top balances to.

.. list-table:: Mean register arrival from the clock pin, sign-off run of commit 9bbbb29
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - reference register at SS
   * - ``clk``
     - 309.3
     - 245.5
     - 211.1
     - ``g_bank[0].u_bank.u_matched.q[327]``
   * - ``ring_clk``
     - 81.8
     - 61.9
     - 50.9
     - ``u_ring_regs.u_node.read_data[31]``

The sign-off times a port's budget from its reference register late on both
sides of a setup check and early on both sides of a hold check. On the layout
of commit 35ad691 that register's early arrival at SS was 7.4% below the
mean (own timing run on the sign-off's extraction and its constraints as
timed); it was not measured again on the trunk layouts.

The timing models carry the whole tree as clock tree delays. The least one is
set by the memories, which hang two trunk levels above the taps.

.. list-table:: Clock tree delays in the timing views at zero input slew (ps), views of the layout of commit 9bbbb29
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS, least to most
     - TT
     - FF
   * - ``clk``
     - 197.0 to 327.7
     - 161.7 to 269.5
     - 143.5 to 240.3
   * - ``ring_clk``
     - 62.8 to 71.4
     - 48.9 to 56.7
     - 41.5 to 47.9

The two clocks are asynchronous. Nothing in the top may relate them, and every
crossing is inside the block. In shift mode both clocks run at 10 ns.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each is
synchronized inside the block, and both clocks must run while either reset is
low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what the top must give
   * - ``rst_n``
     - low for at least 32 ``clk`` cycles (28.8 ns)
   * - ``ring_rst_n``
     - low for at least 4 ``ring_clk`` cycles (20 ns)
   * - both
     - each its own minimum, starting and ending in any order

The resets need no order between them. After ``rst_n`` rises the block clears
its memories and is ready within 300 ``clk`` cycles. ``rd_link_up`` and the
lookup and maintenance ready outputs stay low until then. The L2 must forget
its credit grants and outstanding reads when ``rd_link_up`` falls, and the
ring master must start frames only from the third ``ring_clk`` edge after
``ring_rst_n`` rises. The interface specification, section Resets and
initialization, gives what each reset does to the other domain and to the link
partners. Inside the block the path from each reset pin to its synchronizer is
bounded to 0.9 ns.

Ports
=====

Every port is registered at the block edge, apart from ``mnt_rsp_ready``,
which passes one gate. The cluster top must meet these outside delays, counted
from the mean arrival above, and present these loads.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - ports
     - edge
     - outside delay
     - driver assumed
     - load on outputs
   * - ``lk*``
     - north
     - 450 ps
     - BUFx4
     - 10 fF
   * - ``rd_*``
     - east
     - 360 ps
     - BUFx4
     - 5 fF
   * - ``mnt_*``
     - west
     - 400 ps
     - BUFx4
     - 5 fF
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 2.0 ns of ``ring_clk``
     - BUFx4
     - 5 fF
   * - ``scan_*``
     - south
     - 450 ps, 2.0 ns on chain 31 (``ring_clk``)
     - BUFx4
     - 5 fF

The minimum outside delay is 0 on every port. In shift mode the scan ports get
2.0 ns and the other ports keep their functional delays. ``clk``, ``rst_n``
and ``ring_clk`` are assumed driven by BUFx4 too. ``scan_en`` is low in
functional mode and high in shift mode, and the top drives it from its test
controller.

Register ring
=============

The block is one node of the cluster's daisy-chained register ring, between
``ring_in_*`` and ``ring_out_*`` on the west edge. It answers to node 8'h01,
so a ring holds one copy, and it forwards every other frame one
``ring_clk`` cycle later. A ring master that drives a beat into ``ring_in``
after edge *E* samples it on ``ring_out`` at edge *E* + 3. A request to the
block is answered within 16 ``ring_clk`` cycles of its data beat. The cluster
top places the node in its ring and gives it ``ring_clk`` at 5.0 ns and
``ring_rst_n``. The frame format is in the interface specification, section
Register ring.

Power
=====

The block's supply pins are its M9 straps, 32 for VDD and 32 for VSS, 1.2 um
wide and running north to south over the whole outline. A VDD and VSS pair
repeats every 10.8 um, and ``handoff/ptw_pins.csv`` lists every strap. Below them the grid has an M8 mesh of 1.2 um straps at 5.4 um, M6 and
M5 straps at 5.4 um and rails on M1 and M2 at 0.54 um, as the specification's
section Power grid gives. The top connects its own straps over every one of
the M9 straps, since the abstract leaves M9 free of obstructions for that.

The chip's static drop limit is 3% per rail, and the drops of the levels add.
All shares here are of the slow corner's 0.63 V. The block takes 2.0%
(12.6 mV) from its M9 pins to its cells and memories, and leaves 1.0%
(6.3 mV) to the cluster top and the chip down to those pins. The sign-off
run of commit 9bbbb29 measured 9.7 mV on VDD (1.54% of 0.63 V) and 8.5 mV
on VSS (1.34%), with ideal supplies on every M9 strap along its whole length and
the workload's power at the typical corner. Its memory power comes from the
typical-only Liberty, so both figures are estimates.

Reserved tracks and layers
==========================

Every third M7 track over the block belongs to the cluster's mesh links. The
reserved tracks lie at 0.016 um + *k* x 0.192 um from the block origin, 1,796
of them over the 344.736 um outline. No block
shape touches them.

Over the block the top may use:

- M7 only on the reserved tracks, with wires of the minimum width (0.032 um),
  straight across the whole outline,
- M9 only for its supply straps over the block's,
- nothing on M1 to M6 and M8, which the abstract obstructs.

The abstract's M7 obstruction is one strip between each pair of reserved
tracks, cut back only beside the block's own M7 pins. The strips carry a design
rule width of 0.032 um. Every block shape on M7 has that width, and read as
wide metal the strips would ask 0.072 um of spacing from a mesh wire, which no
reserved track leaves.

Placement
=========

Each of the twelve copies uses the same views. The placement rules are:

- Orientation R0 or MX (the abstract's symmetry X). Both keep the reserved
  tracks at the same x and the lookup ports in core order west to east. MX
  puts them on the south edge. MY and R180 reverse the core order and move the
  reserved tracks off the period, so they are not allowed.
- The origin's x at a whole number of 0.192 um periods from the top's own
  reserved-track origin, so that the block's reserved tracks fall on the top's.
- The origin's y at a whole number of 0.192 um, which keeps the east and west
  pins on the top's M4 and M6 tracks in R0. In MX at the current height the M4
  pins fall half a pitch off the top's M4 tracks.
- No cell, macro or wire of the top within the outline, apart from the mesh
  links and the supply straps above. The block keeps its cells 2.16 um inside
  its outline and needs no halo of its own. The top sizes the channels along
  the edges for its port buffers, the north edge alone holding 1,112 pins.

Using the timing models
=======================

The models' setup and hold checks carry the block's 5% derates. Their
clock-to-output arcs carry none, early or late. The top must give the block's
cell both derates on its delays (``set_timing_derate -early -cell_delay 0.95``
and ``set_timing_derate -late -cell_delay 1.05`` on the block's library cell)
and no derate of its own on its checks. Without the late one the model read
the long ``scan_out[31]`` path 25 ps faster than the flat sign-off at SS, about
5% of that path.

The views are timed on the same extraction as the sign-off. The flow's own
extraction read the lookup input paths slower: on ``lk7_req_data[50]`` the two
inverters and the wire to the register took 142.5 ps at SS on it, against
116.5 ps on the sign-off's, and the port net 18.4 fF against 14.6 fF. Models
written from the flow's extraction read that port's hold 48.3 ps better than
flat, over the tolerance below, at every corner.

``make check-model`` times each model in a stand-in top that holds one copy,
reads the functional constraints as written and clocks the partner registers
at the mean arrival with the constraints' derates on it. Each input's slack
is compared with its own worst setup and hold path in the flat block at the
same corner, which ``make flat-ports`` times from the input itself in the
sign-off's layout, extraction and reference registers, in the sign-off's
own timer and one corner a session. That flat session must agree with the
sign-off's timing table: an input's own worst path may be no better than the
table's worst at its endpoint, and equals it where the input is that
endpoint's worst start. Each output, an endpoint of its own, is compared
with the table's figure for it. A port of a budget group with no flat figure
fails the check, apart from the asynchronous inputs' hold.

The tolerance is 10% of the mean register arrival of the port's clock, and at
least 15 ps. The flat analysis times a budget from one reference register
spread by the block's own derates (7.4% below the mean at SS on the layout of
commit 35ad691), while the stand-in can give its partners only the derates themselves. Both analyses then
spread the block's tree within the same 10% band that the 5% derates make, so
a model within it shows the top nothing that the sign-off does not already
allow. The floor covers the port wires.

.. list-table:: Largest model minus flat slack by check over the lookup ports, sign-off run of commit 9bbbb29 (ps)
   :header-rows: 1
   :widths: 12 15 15 15 15 14 14

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
     - tolerance ``clk``
     - result
   * - SS
     - +9.6
     - +24.5
     - -9.5
     - -8.4
     - 30.9
     - pass
   * - TT
     - +7.5
     - +19.6
     - -7.6
     - -6.3
     - 24.6
     - pass
   * - FF
     - +6.0
     - +15.2
     - -6.2
     - -4.9
     - 21.1
     - pass

Every port group passes at every corner, with 3,286 port checks compared
at each and none without a flat figure. Outside the lookup ports the
largest difference is +17.2 ps (scan input hold at SS); the ring ports, on
``ring_clk`` with its 15 ps floor, differ by at most 3.9 ps. A positive
figure is a model that reads more slack than the flat sign-off. The input
hold of the lookup ports is the least conservative figure: the model can
read it up to 24.5 ps better than flat at SS, so a top that closes hold at
those inputs with less margin than that has not shown flat hold. The typical
view offered as the fast one fails its check, by up to 122.5 ps (read-link
output setup), and the fast view with the hold checks of ``lk3_req_data[64]``
moved by 63.3 ps fails on that port.

Checks of the views
===================

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - what it holds
     - bad case
   * - ``check-pins``
     - the committed pin order is the routed database's, every pin on the edge,
       layer and share that the specification's table Pins by edge gives, no
       M7 pin on a reserved track, every locked port name present
     - ``check-pins-bad``, four faults planted in a copy
   * - ``check-lef``
     - the abstract against the routed database: outline, site, symmetry,
       every pin's name, direction, use, layer and shape, obstructions over
       M1 to M8, M9 left to the supply pins, every reserved track open at the
       spacing its neighbours ask, every other M7 track covered, no block shape
       on M7 wider than the strips' rule width
     - ``check-lef-bad``, a taller outline, a moved pin, a closed reserved
       track and an opened kept track
   * - ``check-model``
     - each timing model in the stand-in top against each port's own flat
       figures, and every port's arcs
     - ``check-model-bad``, the typical view as the fast one, and the fast
       view with one input's checks moved where its worst endpoint has
       another worst start
   * - ``trial-route``
     - two copies (R0 and MX) in a stand-in top with one straight M7 wire on
       every reserved track across them, 3,592 wires, clean under the router's
       rule check
     - ``trial-route-bad``, the bad abstract of ``check-lef-bad``

In the sign-off run of commit 9bbbb29 every check passes and every bad case
fails as it must. The committed pin order is that of this layout (its
floorplan places the pins as the layout of commit bdd9ecd did). Each check
takes seconds but ``flat-ports``, whose three sessions took 17 minutes side
by side. ``make handoff-checks`` runs them all.

What was not checked
====================

- Shift-mode timing through a model. The views are of the functional mode,
  and the shift mode stands only in ``ptw_shift.sdc`` and the flat sign-off.
- The reset inputs in the model comparison. They are bounded by a maximum
  delay only, and the flat run gives them no budget.
- The abstract against the GDS. It is checked against the routed database,
  from which both are written.
- Pin access in MX, the top's power hookup over the M9 straps and its drop to
  them.
- The reference registers in ``ptw_func.sdc`` and ``ptw_shift.sdc`` come from
  the flow's own timing and differ from the sign-off's choice.
- Figures that rest on the memories' typical-only views: the least clock tree
  delay, the static drop and the power.

Acceptance
==========

The project cannot claim the cluster top owner's acceptance. The owner reads
the views into the cluster top and checks them against the release sign-off
run: the abstract's outline, pins and openings against the top's floorplan and
mesh links, the timing models in the top's own timing with the derates above,
the pin order against the top's core order and link partners, and the power
hookup and the top's drop against the share above.
