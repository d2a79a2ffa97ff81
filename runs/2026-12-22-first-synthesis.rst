First synthesis and the choice of WAYS
======================================

We synthesized the complete RTL at the slow corner (LVT and SLVT, register
policy keep, 900 ps) at three values of ``WAYS``, with the synthesis script of
the flow and a ``WAYS`` override, at commit 6ca9212.

========  ========  ===========  ===================  ===============================
WAYS      cells     registers    area incl. macros    slack by the layout estimate
========  ========  ===========  ===================  ===============================
4         82,208    22,131       39,813 um2           +4 ps
6         89,534    22,955       52,974 um2           +22 ps
8         95,381    23,779       66,014 um2           +6 ps
========  ========  ===========  ===================  ===============================

Two more ways per bank cost about 6,600 cells, mostly the way compares and
the select in each bank, and about 830 registers. By cell count alone the
plan's estimate of 85,000 is nearest at ``WAYS`` = 4. We keep 8, the plan's
value, because the macro field fixes the outline. The banks keep two macro
columns around their channel at any ``WAYS``, so a bank row is about 332 um
wide, and at 1.4:1 the outline stays about 332 x 237 um. At 4 ways the cells
would fill about 25% of the area free of macros and halos, against the 62% of
the requirements; at 8 ways the floorplan run holds them at about 60% (see the
run table). 95,381 cells also fit one sign-off level on this machine. The
review table carries this as DR-29.

The slowest path at every value is the macro read into the way compare
(``g_bank[*].u_bank.g_macro[*].u_sram.u_macro/rd_out`` to
``u_matched``), or at 4 ways an admission-queue count in the request
crossbar. The synthesis figure excludes the memories' 10% derate, so the
compare stage is watched at placement.

An earlier synthesis with a placeholder walk unit gave 104,594 cells at 8 ways
(25,737 registers); the real walk unit replaced it before any layout was kept.
