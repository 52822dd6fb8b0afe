Clock tree plan of release 1.2
==============================

Each trial below rebuilt the base from the placed database of the same netlist (stage 9 onward) and was judged
on the routed layout with the open extractor's SPEF, which equals sign-off's (run record Clock tree and
parasitics of release 1.1): core_clk arrival at every register and SRAM clock pin at ss with the derates
lifted, worst setup at ss and worst hold at ff in the functional mode, and the clock slew at the registers at
tt on the kit's nominal extraction. Clock power by the timer is the clock group of ``report_power`` at tt with
the timer's default activity, in which every clock toggles; on release 1.1 it read 11.63 mW against 10.72 mW
on sign-off's workload, and on trial 8 10.15 against 9.45, so it reads about 7% high. Trials 2 and 3 were read
with the derates in place; their mean is the late arrival over the 5% derate, and their skew is derated.

Trials
------

Plan A is the builder with planned inputs, plan B an own tree built level by level, plan C plan A followed by a
balance of the built tree on timing. Skew is over registers, with the SRAM pins in brackets where they differ.

==== ================================================ ======== =========== ======== ========= ========= =========
no.  trial                                            mean     skew        slew at  power by  setup     hold
                                                      ss, ns   ss, ns      tt, ps   timer, mW at ss, ns at ff, ns
==== ================================================ ======== =========== ======== ========= ========= =========
--   release 1.1                                      3.669    0.423       144      11.63     +0.334    +0.075
1    A: release 1.1's stage with fitted estimates;    --       --          --       --        --        --
     builder's estimate 4.66 to 4.81 ns, not routed
2    B: own tree, six drivers a level, gates' own     3.90     1.68        --       10.76     +0.098    +0.061
     subtrees, SRAM leaves
3    A: SRAM pins apart, leaves by distance           3.40     0.75 (1.65) --       10.19     +0.007    +0.074
4    A: and leaves of 20 within 100 um                3.55     0.93        107      12.47     +0.164    +0.098
5    A: leaves of 30 within 150 um                    3.70     0.84 (2.42) 157      8.99      +0.190    +0.086
6    A: leaves of 40 within 200 um                    3.90     0.64        176      9.03      -0.108    +0.081
7    A: trial 5 with gates at their registers' median 4.83     0.54        132      10.13     +0.278    +0.108
8    A: trial 5, SRAM feed by arrival from ungated    3.59     0.60        118      10.15     +0.257    +0.096
     leaves, slew aim 0.26 ns
9    A: trial 8 with a skew bound of zero and a slew  3.76     0.80        102      11.42     +0.253    +0.099
     aim of 0.20 ns
10   A: trial 8 with a slew aim of 0.30 ns            3.62     0.74        144      9.58      +0.115    +0.047
11   A: trial 8 with ``clkbuf_16`` leaves of 40       3.39     0.71        128      10.49     +0.162    +0.089
12   C: trial 8, routed balance on a delay model      4.04     1.30        --       9.95      -0.210    -0.001
13   C: trial 8, routed balance by timer, to mean     3.60     0.42        118      10.13     +0.165    +0.067
14   C: trial 8, routed balance by timer, to 98th     3.93     0.29 (0.31) 118      10.12     +0.129    +0.056
     percentile, mean square
15   C: trial 5, routed balance moving leaves to      3.88     0.70        --       9.97      +0.145    -0.020
     other parents and resizing them
16   C: trial 10 with global-route balance alone      4.05     0.50        145      9.36      +0.286    +0.027
17   C: trial 16 with the routed balance              4.36     0.35 (0.42) 145      9.29      +0.243    -0.016
18   C: trial 17 with a hold margin of 0.20 ns        4.29     0.33 (0.39) 145      9.21      +0.207    +0.031
==== ================================================ ======== =========== ======== ========= ========= =========

Causes
------

* Trial 1: the fitted clock wire (0.52 ohm a micron against the platform's 0.16) made the builder add
  stages. Taking the SRAM pins out of the tree (trial 3) took 1.5 ns off its estimate, since the far macros had
  set the depth.
* Trial 2: the own tree's upper levels drove six long branches each (0.5 to 0.8 pF, about 1 ns a stage at ss),
  and the repair buffered the accept gate's 1.3 mm output net. Its skew never came below 0.5 ns.
* Trials 3 to 11: the builder's own figure of skew stayed at 0.06 to 0.11 ns while the routed layout read 0.5
  to 0.9 ns, and the registers of one leaf arrived within 3 ps (median) of each other. The skew lies between
  subtrees: in trial 8 the north band arrived 0.3 ns before the south-east corner. Leaves of 30 (trial 5)
  halved the buffers' internal power but broke the 150 ps slew limit at tt on 102 pins; the slew aim of 0.26
  ns fixed that and gave the power back (trial 8, sign-off 9.45 mW on the workload, over the goal of 9.0).
* Trials 12 to 15: a delay model of each size missed the slew passed to the next stage. Sizing by the timer
  itself, with the extracted wires, predicted the routed result to within 0.03 ns. Aiming at the mean left the
  latest subtrees, already on ``clkbuf_16``, where they were; aiming at the 98th percentile slows the rest to
  them and costs insertion.
* Trials 16 to 18: the slew aim of 0.30 ns is the one that keeps the clock power under the goal (about 8.6 mW
  on the workload by the timer's ratio). The global-route balance alone reaches 0.50 ns, the global-route
  estimate being within about 0.08 ns a register; the routed balance then brings it to 0.33 ns but moves
  hold at ff by up to 0.1 ns after the repairs, which the wider hold margin of trial 18 covers.

Trial 18 is the flow as committed. Against release 1.1 it lowers the clock power and the register skew, and
raises the mean insertion by 0.62 ns, since the balance slows the early subtrees to the latest. Setup at ss
reads +0.207 ns against +0.334.

Targets
-------

======================================= =========== ============= ======================================
target                                  release 1.1 trial 18      status
======================================= =========== ============= ======================================
skew at ss, registers and SRAM pins     0.423       0.391         missed after plans A, B and C (best
at most 0.15 ns                                                   0.31, trial 14, over the power goal)
mean insertion at ss at most 2.5 ns     3.669       4.293         missed after plans A, B and C (best
                                                                  3.39, trial 11); the farthest
                                                                  registers lie about 3 mm from the pin
clock power at most 9.0 mW              10.72       8.56          met (sign-off, below)
functional setup at ss no worse than    +0.334      +0.207        missed
+0.334 ns
global-route overflow 0 (project's       4 tracks    0 tracks      met in the base and the third
congestion report)                                                revision; the second revision's
                                                                  incremental route had 5 (release 1.1:
                                                                  12) beside spare cluster 8, and 0
                                                                  after Trial 22 (release 1.2.1)
======================================= =========== ============= ======================================

Sign-off of trial 18
--------------------

The base built from commit 1f06e9a, which is trial 18, ended with SIGNOFF PASS gulbene_tm: 30 passed; not
applicable: frozen, rebuilt, levels, faults (3,395 s at six jobs). From its report:

========================= ======== ========================= ========
figure                    value    figure                    value
========================= ======== ========================= ========
clock_power_mw            8.562    setup_slack_func_ss       +0.207
clock_skew_ns             0.325    setup_slack_shift_ss      +3.298
clock_latency_ns          4.293    hold_slack (ff, both)     +0.031
clock_slew_ps             145.2    power_mw                  139.04
port_skew_ns              0.168    ir_drop_pct               0.121
placed_cells              40,778   utilisation_pct           47.47
========================= ======== ========================= ========

``make clock-levels`` on that run gives the tree after the change, against release 1.1's (run record Clock
tree and parasitics of release 1.1):

=================================== ================ ================
core_clk                            release 1.1      1f06e9a
=================================== ================ ================
buffers; ``clkbuf_16`` of both      418; 276         329; 150
clocks
levels of the sinks                 9 to 14          7 to 9
routed wire, on met1 and met2       94.9 mm, 50.0    91.6 mm, 48.1
port net                            42 um            978 um, 0.37 ns
clock power: internal, switching    4.29, 6.39 mW    2.63, 5.90 mW
levels that hold the sinks          9.25 mW          6.73 mW
levels above them                   1.30 mW          1.65 mW
=================================== ================ ================

The power fell at the leaves: fewer buffers, most of them smaller. The builder placed its first buffer about
1 mm from the pin, so the port's own driving cell drives that wire, 0.37 ns at ss. Trial 19 added a
``clkbuf_16`` at each clock pin after the tree was built: the port then drives one input, but the new stage
drives the same wire, and the mean insertion rose from 4.293 to 4.454 ns (register skew 0.305 ns, clock power
9.39 mW by the timer, setup +0.092 ns, hold +0.045 ns). It was not kept.

The fit made again on this base
-------------------------------

``make rc-fit`` on the base built from 1f06e9a and its sign-off run, in a scratch copy (not committed), moved
the slow corner's values by up to a fifth (met3 resistance 0.837 to 0.673 ohm a micron, met4 0.334 to 0.408;
capacitance within 4%). On that same layout the refitted global-route estimate (``make correlation``, source
fitted) read worst setup at ss +0.213 ns against sign-off's +0.206 and worst hold at ff -0.022 against +0.031
(-0.053), but the core_clk arrivals +0.078 ns late on average and +0.475 at worst, 3,422 of 4,153 registers
beyond 0.05 ns. The fit's own summary gives the cause: it over-estimates the clock nets' capacitance by 17%
(median of 326 nets without a non-default rule) where the signal nets come out 7.5% high, and per-layer values
cannot tell the two apart. The 15 nets on the tree's non-default rule come out 2% high; they are not the cause.

Trial 20 rebuilt the base from synthesis with the refitted values. The tree builder then made 431 clock cells
(342 in trial 18); the global-route estimate read setup -0.354 ns at ss before the routed stages, and on the
routed layout with the open extractor's SPEF the balance found a mean arrival of 4.908 ns (4.044 in the
release 1.2 base) and left setup +0.306 ns at ss and hold +0.094 ns at ff. The mean insertion moves further
from its target of 2.5 ns, and 89 more clock cells raise the clock power; neither sign-off nor the timer's
power was run on it. It was not kept: release 1.2 keeps the fit made on release 1.1's base, and the estimates
of release 1.2 stay outside 0.05 ns of sign-off's in the arrivals.

Trial 21 rebuilt the base from synthesis in a scratch clone with the committed flow and fit, and the tree
builder's ``-distance_between_buffers 300`` added to its arguments, to have the builder buffer the core_clk
port's 1 mm wire as it builds. It buffered every long branch: 508 clock cells, a routed mean arrival of 6.519
ns before the balance, setup +0.097 ns at ss and hold +0.114 ns at ff by the open extractor. Not kept;
sign-off was not run on it.

Overflow of the second revision and the AHB slave's cluster
-----------------------------------------------------------

The second revision's incremental route on the release 1.2 base leaves 5 gcells over (the project's
congestion report, grid of the ECO's database): met1 at (1476.6, 814.2) and (1621.5, 627.9), met2 at
(1518.0, 814.2), (1538.7, 1248.9) and (1538.7, 1255.8) um, each with one wire more than its free tracks. Four
of them lie among the scheduler's registers and logic, where the blockages alone take every track of that
layer (resource 0 in the report) and one wire of the route crosses or reaches the gcell; the fifth is at the
west edge of the CoDel unit's third spare cluster (box 1625.2 to 1663.4 by 620.2 to 644.6 um), among its
inverters, gates and tie, with one free track and two wires. The detailed router routes all five with no
violation. A second scratch script listed the supply shapes in four of the five: three hold the via stack
of a met4 supply strap down to the met1 rails ((1518.0, 814.2), (1538.7, 1248.9) and (1621.5, 627.9)), and
(1476.6, 814.2) holds only the rails, among a row of ``nand2_1`` cells. No fix was tried.

By a scratch script on the base's final database (not committed), the AHB slave's 93 flip-flops spread over
250 by 520 um along the west edge (x 10 to 259 um, y 166 to 688 um). Over a grid of 10 um, no single point
lies within 100 um of more than 34% of them, and the best 90th percentile is 255 um (the cluster's place gives
282 um by the same count). One cluster cannot be within 100 um of most of its registers; two would reach 69%.
The spare plan keeps one cluster there, within 300 um.

Trial 22: the second revision's new cells spread
------------------------------------------------

The five gcells above are counted by the project's congestion report on the ECO's database, whose grid holds
the base's detailed wires as blockages and the incremental route's wires of the 234 nets that the edit opens.
The router's own final report of the same session gives one gcell edge over by one track on met1. In a scratch
clone of commit e6ad1fe with the release 1.2 base copied in, the new cells' places were listed: the 105 cells
of the patch lie in a band from x 1,071 to 1,882 um and y 585 to 726 um, 56 of them in the rows at y 621 to
642 um, where the legalizer found room next to the places of their pins, beside the CoDel unit's registers
that they join; the fullest gcell of the report, (1621.5, 627.9) on met1 with one free track and two wires,
lies in those rows.

Three changes to the ECO's stage were tried there, each judged by the project's congestion report: the new
nets kept to met2 to met4 (the layout tool's per-net layer command) left 15 gcells over, 11 of them on met3,
since those rows' horizontal tracks are full on met3 too; 2 sites kept free on each side of every new cell
while it is legalized left 6; 4 sites left 0, with 133 cells added (131 before), the patch's worst setup
+0.038 ns at ss and hold +0.055 ns at ff by the flow's routed report, and the third revision's incremental
route on it 0 with its 7 spare cells from cluster 2. Commit db8003e keeps 4 sites (``eco_cell_padding``,
settings). Its one-piece run built the same second-revision DEF byte for byte, and sign-off read +0.044 ns
setup at ss and +0.031 ns hold at ff on it (run record Release 1.2.1 run in one piece): the flow's routed
report, which times both corners in one session, is within 0.006 and 0.024 ns of sign-off there, where
``make correlation`` (one corner a session) equals it on the base.

The estimates by stage
----------------------

``make correlation`` now also splits the gap in core_clk arrivals at ss into the stages of the trees
(``scripts/clock_stages.py``): for each clock net, the gap at its driver's output less that at the same cell's
input (a cell stage, which follows the load that the estimate gives the net), and the gap at each load less
that at the driver (a wire stage). On the release 1.2 base against sign-off's SPEF (the build at commit
1f06e9a, whose base is the same file as release 1.2's):

====================== ================== ================== ====================== ======================
source                 cell stages (351), wire stages        clock nets' wire       registers within 0.05
                       mean / std, ns     (4,604), mean /    capacitance over       ns, as is / with the
                                          std, ns            sign-off's, median     mean taken off (of
                                                             (10% to 90%)           4,153)
====================== ================== ================== ====================== ======================
global-route estimate, +0.0162 / 0.0193   -0.0007 / 0.0040   1.141 (0.992 to 1.244) 208 / 1,378
fitted
global-route estimate, -0.0048 / 0.0184   -0.0003 / 0.0027   1.165 (0.913 to 1.299) 407 / 2,486
release 1.1's
routed, flow's         0.0000 / 0.0000    0.0000 / 0.0000    1.000 (1.000 to 1.000) 4,153 / 4,153
extraction
====================== ================== ================== ====================== ======================


The estimates' gap lies in the clock buffers' delays, not in the wires: each clock net's estimated load is off
by a share that differs from net to net (the tenth to ninetieth percentiles span a quarter of the value), and
the gaps add up along the seven to nine levels of the tree, on branches that share them. Even with its mean
taken off, the fitted estimate leaves two thirds of the registers beyond 0.05 ns, and release 1.1's values two
fifths, so no scale of either, and no per-layer value, which moves every net of a layer alike, brings each
register's arrival within 0.05 ns at global route. The two sources' register gaps are not correlated
(coefficient -0.04, a scratch script on the same files), although both price the same global routes, which
points to how each prices a net's load rather than to routes that the detailed router changes. The routed layout is exact, since the flow extracts it
with sign-off's extractor and rules.

Hand-off views
--------------

``make handoff-readback`` on the base's build: the LEF has 276 pins, none without a shape, each Liberty the same
274 signal pins and the two clock pins, and the 20 top register paths through the views are met at both
corners. The views' clock tree arcs of core_clk span 3.53 to 4.43 ns at the slow corner.

A first read-back of the second and third revisions was started with ``BUILD`` set to their folders on the
base's own rules, which built the base's flow into those folders and replaced their final files while their
sign-off runs were going. Both runs were stopped, the two folders were removed and rebuilt by their own
targets (131 cells added to the second revision again, 7 spares used by the third), and both sign-off runs
were started again.

Second and third revisions
--------------------------

On the rebuilt folders, SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults (3,815
s at five jobs, beside the third revision's run): 131 cells added, 0 moved, 337 nets rerouted, goals 9 of 9,
frozen 8 of 8, setup +0.091 ns at ss (``law_rate[2]``), hold +0.031 ns at ff, clock power 8.566 mW, skew
0.330 ns. SIGNOFF PASS gulbene_tm_rev3: 31 passed; not applicable: rebuilt, levels, faults (4,170 s): goals 10
of 10, frozen 8 of 8 with the base layers kept, no cell added, removed, moved or resized, 35 nets rerouted,
setup +0.094 ns, hold +0.032 ns, clock power 8.567 mW.

Not run
-------

The second revision first added 151 cells on this base, one over its goal of 150 (release 1.1: 130), with its
patch +0.140 ns routed; its buffering now stops 0.2 ns short of zero by its estimate, which adds 131 and leaves
+0.085 ns by the flow. The hand-off views of the two revisions were not read back, and the one-piece release
run and the release runs were not made. The tt corner figures
of the trials other than trial 8 are the project's own measurement, not sign-off's.
