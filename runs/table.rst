Runs of the block flow
======================

Slacks at the slow corner (setup) and fast corner (hold) in the functional
mode, on the placement estimate up to the tree and on global routes after.
Overflow counts the tracks by which gcell edges exceed the adjusted capacity
at global route (no edge lacked a free track in any run listed). The repair
row gives the router's own extraction after its repair rounds, and the final
row the final stage's own extraction, each mode with its own constraints. Cells exclude
fill. Core area includes the macros.

==============================  ============  ========  ========  =========  =========  ==========  ========  ===========
Run                             Stage         WNS ps    TNS ns    hold ps    overflow   DRC count   cells     core um2
==============================  ============  ========  ========  =========  =========  ==========  ========  ===========
first round                     placement     +48.5     0         -13.4      --         --          111,182   79,871
first round                     clock tree    +0.9      0         -2.6       --         --          140,047   79,871
first round                     route         -445.6    -105.6    -58.3      1,909      ~15,000     140,047   79,871
walk cache between mouths       placement     +17.2     0         -13.9      --         --          112,806   79,845
walk cache between mouths       clock tree    +1.7      0         -1.1       --         --          131,405   79,845
walk cache between mouths       route         -454.8    -185.2    -49.2      591        7,921       131,405   79,845
mouth blockages (rejected)      clock tree    +1.6      0         +3.8       1,712      --          136,499   79,845
layer adjustment (rejected)     global route  --        --        --         fails      --          131,405   79,845
larger outline (trial)          clock tree    +0.5      0         +4.2       285        --          134,008   83,880
larger outline (trial)          route         -147.1    -14.2     -33.2      272        131         134,453   83,880
memory clocks, scan order       clock tree    +7.5      0         +4.7       --         --          124,168   79,845
memory clocks, scan order       route         -537.4    --        -73.5      1,458      stopped     124,168   79,845
outline 348.0 x 248.4           clock tree    +4.0      0         +7.3       --         --          122,650   83,880
outline 348.0 x 248.4           route         -162.3    -31.3     -22.6      215        193         --        83,880
M6 straps 0.16 um               route         -187.5    --        -17.8      16         28          --        83,880
outline 352.0 x 251.4 (trial)   route         -143.0    --        -22.2      174        24          122,166   85,887
macro gap 0.48 um               clock tree    +5.9      0         +7.3       --         --          121,878   83,880
macro gap 0.48 um               global route  -207.2    -22.5     -33.9      139        --          122,164   83,880
macro gap 0.48 um               repair        +2.8      0         +2.1       --         0           --        83,880
outline at 62%, 92cded7         global route  --        --        --         41         --          --        82,353
outline at 62%, 92cded7         repair        +12.1     0         +8.0       --         0           --        82,353
port moves stepwise, 4c65a28    global route  --        --        --         63         --          --        82,353
port moves stepwise, 4c65a28    final         +11.1     0         +8.1       --         0           --        82,353
slew limit, RTL of 724100c      global route  -139.1    --        -21.9      51         --          --        82,353
slew limit, RTL of 724100c      route         --        --        --         --         109         --        82,353
slew limit, RTL of DR-39/40     clock tree    -0.4      --        +4.3       --         --          --        82,353
slew limit, RTL of DR-39/40     global route  -157.0    --        -37.5      23         --          --        82,353
slew limit, RTL of DR-39/40     final         +7.7      0         +8.1       --         0           124,429   82,353
slew and shift limits, 2638c03  clock tree    +0.7      --        +3.9       --         --          --        82,353
slew and shift limits, 2638c03  global route  -139.7    --        -38.7      28         --          --        82,353
slew and shift limits, 2638c03  final         +7.8      0         +8.1       --         0           123,237   82,353
memory clock buffers            clock tree    +9.5      0         +4.4       --         --          --        82,353
memory clock buffers            global route  -158.2    --        -20.6      15         --          --        82,353
memory clock buffers            final         +25.2     0         +8.1       --         0           122,231   82,353
slow late edges, 2ec6d22        clock tree    +9.3      0         +4.3       --         --          --        82,353
slow late edges, 2ec6d22        global route  -139.7    --        -19.2      25         --          --        82,353
slow late edges, 2ec6d22        final         +8.0      0         +8.1       --         0           121,958   82,353
memory buffers higher (rej.)    global route  --        --        --         23         --          --        82,353
memory buffers higher (rej.)    final         +0.8      0         +8.1       --         0           --        82,353
trunk quarters, NDR, 0910d0b    global route  --        --        --         22         --          --        82,353
trunk quarters, NDR, 0910d0b    final         +0.5      0         +8.0       --         0           --        82,353
trunk quarters, q70, 0910d0b    global route  --        --        --         16         --          --        82,353
trunk quarters, q70, 0910d0b    final         +8.0      0         +8.0       --         0           --        82,353
trunk routed balance, ff8d191   global route  -188.6    --        -20.9      17         --          --        82,353
trunk routed balance, ff8d191   final         +9.7      0         +8.0       --         0           126,802   82,353
hold margin 10 ps, f0d06e6      final         +9.8      0         +10.0      --         0           127,132   82,353
wide trunk, q95 (trial)         final         +1.0      0         +10.1      --         0           --        82,353
wide trunk, q90, 775de3c        global route  -182.0    --        -45.2      20         --          --        82,353
wide trunk, q90, 775de3c        final         +0.5      0         +10.0      --         0           --        82,353
memory checks 55 ps, bdd9ecd    global route  -136.6    -9.9      -51.0      31         --          --        82,353
memory checks 55 ps, bdd9ecd    final         +27.5     0         +10.0      --         0           --        82,353
nearest taps, lift, 2064a88     global route  -119.5    -7.7      -53.8      25         --          --        82,353
nearest taps, lift, 2064a88     final         +6.4      0         +10.1      --         0           --        82,353
tap limit, level 3, 9bbbb29     global route  -124.3    -6.9      -41.1      25         --          --        82,353
tap limit, level 3, 9bbbb29     final         +3.0      0         +10.0      --         0           --        82,353
==============================  ============  ========  ========  =========  =========  ==========  ========  ===========
