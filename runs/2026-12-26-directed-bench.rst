The directed bench
==================

The RTL with the retry flag's valid bit left out of its reset
(``rtl/xbar/ptw_retry_flags.sv``, the reset branch writes nothing to
``valid``) passed every run of the testbench. This record gives what was run
to show it and what now fails it (review row DR-65). No RTL and no layout
input changed.

The fault against the testbench
-------------------------------

The testbench built with the fault (assertions dropped, as the sign-off's
mutants judge the RTL) passed all eleven runs, latency to review. After a
core reset the flag's key register holds whatever its input carried during
the reset, so a flag held into the reset is not seen by a lookup with the
old key; what shows is the flag's valid bit: the port takes no new flag after
the reset, its replay of a lost lookup wins by the round robin instead of as
a priority lookup, and the host bank's pointer moves on where the rule keeps
it.

The testbench's files equal the sign-off's locked copies, so the case is in
the directed bench ``tests/bench/ptw_directed_tb.sv``, run
``retry_flag_reset``: port 1 loses host bank 5 to port 0 after a reset and
is not replayed, a second reset follows, the two lookups meet again (port 0
must win by the round robin, port 1 must get RETRY 1 and its replay win),
and guest banks 1 and 2 then meet at host bank 5 (port 1 must win). It takes
891 cycles.

Runs
----

- The directed bench on the RTL: BENCH PASS from zeros, from all ones and
  from a random start (Verilator's reset values, seed 7). From another
  random start (seed 3) an assertion of the RTL stops the run at time 0,
  before the reset has acted, as it stops the testbench's latency run from
  that start. With the fault (assertions dropped) it fails from each of
  these four starts at the third meeting::

    BENCH ERROR edge 891: meeting of guest banks 1 and 2: port 1 (gvpn=90e340028 asid=0031 vmid=02c5 access=0001) answered RETRY 1, not HIT hppn=1234000128 perms=f gattr=5 hattr=6
    BENCH ERROR edge 891: meeting of guest banks 1 and 2: port 2 (gvpn=916540029 asid=0031 vmid=02c5 access=0001) answered HIT hppn=1234000229 perms=f gattr=5 hattr=6, not RETRY 1

- The sign-off's function checks with the fault applied to a copy of commit
  b1dafb7 (``--only design,bench,mutants``): bench PASS (the testbench's
  runs), mutants ERROR::

    error run: with no mutant on, run test=retry_flag_reset of ptw_directed_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 2 errors

- Clean CI of commit d77fd72 (``.ci/run``, empty HOME, empty build folder,
  THREADS=14): 23 of 23 steps in 46 minutes; function step: mutants 29 of 30
  and 19 of 20 caught (survivors 16 and 98, as before), coverage 99.8% of
  lines and 99.5% of branches by the testbench alone; ``bench-bad-cases``
  (7 minutes)::

    bench-bad: retry_flag_reset fails as it must: BENCH ERROR edge 891: meeting of guest banks 1 and 2: port 1 ...

  The final DEF is byte for byte that of the 9bbbb29 sign-off (sha256
  691ae1d7...).

- The sign-off's gate-level check on that CI's netlists
  (``--only gatesim``): 22 of 22, the testbench's runs alone; it does not
  run the directed bench, which was not run on the netlists.

Not done
--------

- No full sign-off was run on these commits; the signed-off figures stay
  those of 9bbbb29.
- The directed bench holds this one case. Other reset values of the flag
  logic (``seq``, the age order) were not probed.
