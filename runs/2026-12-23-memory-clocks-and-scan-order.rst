Memory clocks ahead of the clock gates, and scan order by clock leaf
===================================================================

After the tree, hold repair added 16,177 cells to the 339.7 x 242.5 um block,
which pushed the bank channels past what the router could close. We counted
the endpoints that missed hold (under the 4 ps repair margin) right after the
tree, by the kind of pin, on the placed database of the walk-cache run.

==========================  =========  ==============
Endpoint kind               count      worst hold ps
==========================  =========  ==============
memory write data           2,422      -57
scan inputs (SI)            5,672      -99
data inputs (D)             2,177      -112
memory enables              10         -72
==========================  =========  ==============

Two causes stood out.

- Nearly every register sits behind a clock gate, and the tree builds a
  branch of two levels behind each of the 202 gates. The memories were hung
  one level above the nearest register's leaf, which is still behind a gate,
  so their edge came only a little before that of the write-data registers.
  Each of the 8,448 memory inputs needs 50 ps of hold, paid with one to three
  delay cells.
- The chains were stitched by location in 10 um bands across the die. Two
  neighbours in a chain were mostly on different gates' branches, up to 60 ps
  apart at the fast corner, and a scan input takes the previous register's
  output with no logic between.

The fix hangs each memory on the clock net of the nearest clock gate, ahead
of the gate and its branch, and restitches every chain after the tree so that
it visits its registers leaf net by leaf net (each chain keeps its registers
and ports). A first try that only climbed one more buffer level stopped at
the gate, as the old procedure did, and made things worse (17,787 hold cells,
WNS -72 ps), so it was dropped.

==================================  ===================  ===================
Figure (same placed database)       before               after
==================================  ===================  ===================
endpoints under the hold margin     13,536               5,690
of these, under -20 ps              --                   1,808
scan leaf changes over 32 chains    about 23,700         3,431
hold cells added                    16,177               9,920
cells after the tree                131,405              124,168
setup WNS after the tree            +1.7 ps              +7.5 ps
hold WNS after the tree             -1.1 ps              +4.7 ps
==================================  ===================  ===================

The memories' read data now also starts earlier than the registers that
take it, which is where the tree's setup WNS had been (the way-compare
registers ``u_matched``).

What remains: 1,808 endpoints still miss by more than 20 ps, most of them
data inputs between registers behind different gates. The tree's insertion
delay is about 400 ps at the slow corner, of which the branches behind the
gates are about 100 ps. Port registers are not yet balanced to the mean
arrival, which the whole sign-off run will judge.
