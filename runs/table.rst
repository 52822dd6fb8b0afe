Run table
=========

One row for each run that decided something. Slack is at the slow corner in ``func`` unless the record says
otherwise. Figures on SRAM read paths rest on the kit's typical SRAM view and are estimates, up to the rows of
the byte bound, which time the slow corner with the simulated SRAM view.

======================  ==============  ========  ========  ========  ========  ========  ============  ==========================
run                     stage reached   WNS ns    TNS ns    hold ns   overflow  DRC       area          record
======================  ==============  ========  ========  ========  ========  ========  ============  ==========================
trial FLOWS             synthesis       (est.)    n/a       n/a       n/a       n/a       13,953 to     trial_flows.rst
                                                                                          30,529 cells
placed 512              detailed place  +0.539    0         not run   not run   not run   6.253 mm2     placed_512.rst
                                                                                          core, 45.0%
first floorplan         global route    +0.180    0         +0.102    117,066   not run   6.253 mm2     routed_congestion.rst
                        (failed)        (est.)              (est.)    tracks              core
floorplan trials        global route    -2.491,   n/a       n/a       0 to      not run   6.253 mm2     routed_congestion.rst
                                        +0.420                        22,275              core
                                        (est.)
routed, sign-off 1      GDS, sign-off   +0.305    0         +0.118    0         1         6.253 mm2     routed_full1.rst
                                                              (ff)                        core, 47.3%
routed, sign-off 2      GDS, sign-off   +0.320    0         +0.067    0         0         6.253 mm2     routed_full2.rst
                                                              (ff)                        core, 47.4%
routed, sign-off 3      GDS, sign-off   +0.355    0         +0.100    0         1         6.253 mm2     routed_full3.rst
                                                              (ff)                        core, 47.4%
routed, sign-off 4      GDS, sign-off   +0.420    0         +0.062    0         0         6.253 mm2     routed_full4.rst
                                                              (ff)                        core, 47.4%
routed, sign-off 5      GDS, sign-off   +0.420    0         +0.062    0         0         6.253 mm2     signoff_clean.rst
(clean checkout)        SIGNOFF PASS                        (ff)                          core, 47.4%
ECO trials 1 to 4       ECO edit        -6.6 to   n/a       n/a       n/a       not run   +104 to 178   eco_structure.rst
                                        -0.10                                             cells
                                        (est.)
release (clean, both    GDS, sign-off   +0.420 /  0         +0.062 /  0         0         6.253 mm2     signoff_release.rst
revisions)              SIGNOFF PASS    +0.187              +0.062                        core, 47.4%
                                                            (ff)
scrub model (bench)     simulation      n/a       n/a       n/a       n/a       n/a       n/a           scrub_model.rst
release 1.0.1 (clean,   GDS, sign-off   +0.420 /  0         +0.062 /  0         0         6.253 mm2     signoff_release2.rst
both revisions)         SIGNOFF PASS    +0.187              +0.062                        core, 47.4%
                                                            (ff)
spare trial (first      GDS, partial    passed,   0         passed,   not run   1 (mcon)  6.253 mm2     signoff_release11.rst
ties, base)             sign-off        not read            not read            router 0  core
release 1.1 (clean,     GDS, sign-off   +0.334 /  0         +0.075 /  4 / 12 /  0         6.253 mm2     signoff_release11.rst
three revisions)        SIGNOFF PASS    +0.216 /            +0.075 /  2                   core, 47.5%
                                        +0.215              +0.075    (global
                                                            (ff)      route)
release 1.1 in one      GDS, sign-off   +0.334 /  0         +0.075 /  4 / 12 /  0         6.253 mm2     signoff_release11_onepiece.rst
piece (clean, three     SIGNOFF PASS    +0.216 /            +0.075 /  2                   core, 47.5%
revisions)                              +0.215              +0.075    (global
                                                            (ff)      route)
tree trials 1 to 18     routed, open    -0.210    n/a       -0.029    1 to 2    0         6.253 mm2     clock_tree_release12.rst
                        extraction      to                  to        tracks              core
                                        +0.286              +0.108
release 1.2 base        GDS, sign-off   +0.207    0         +0.031    0         0         6.253 mm2     clock_tree_release12.rst
(tree trial 18, at      SIGNOFF PASS                        (ff)      (global             core, 47.5%
1f06e9a)                                                              route)
tree trial 20 (fit      routed, open    +0.306    0         +0.094    not read  not read  6.253 mm2     clock_tree_release12.rst
made again, not kept)   extraction                          (ff)                          core
tree trial 21 (buffer   routed, open    +0.097    0         +0.114    not read  not read  6.253 mm2     clock_tree_release12.rst
distance, not kept)     extraction                          (ff)                          core
release 1.2 in one      GDS, sign-off   +0.207 /  0         +0.031 /  0 / 5 /   0         6.253 mm2     signoff_release12_onepiece.rst
piece (clean, three     SIGNOFF PASS    +0.091 /            +0.031 /  0                   core, 47.5%
revisions, b8402d6)                     +0.094              +0.032    (global
                                                            (ff)      route)
tree trial 22 (second   routed, flow's  +0.038    0         +0.055    0         not read  6.253 mm2     clock_tree_release12.rst
revision's new cells    report                              (ff)      (global             core
padded, scratch)                                                      route)
release 1.2.1 in one    GDS, sign-off   +0.207 /  0         +0.031 /  0 / 0 /   0         6.253 mm2     signoff_release121_onepiece.rst
piece (clean, three     SIGNOFF PASS    +0.044 /            +0.031 /  0                   core, 47.5%
revisions, db8003e)                     +0.048              +0.031    (global
                                                            (ff)      route)
byte bound ECO trials   ECO route,      -0.453    n/a       n/a       1 to 8    not run   +148 to 309   codel_bound_sram_view.rst
1 to 7 (not kept)       flow's report   to                            (global             cells
                                        +0.123                        route)
byte bound base         GDS, sign-off   +0.371    0         +0.151    not read  0         6.253 mm2     codel_bound_sram_view.rst
(simulated SRAM view)   SIGNOFF FAIL                        (ff)                          core
byte bound ECO trial 8  ECO route,      +0.068    0         not read  4         not read  +165 cells    codel_bound_sram_view.rst
(second revision)       flow's report                                 (global
                                                                      route)
tree trials on the      routed, flow's  +0.087    0         not read  not read  0         6.253 mm2     clock_power_byte_bound.rst
byte-bound base (not    report          to                                                core
kept)                                   +0.135
byte-bound ECO trials   ECO route,      -0.063    n/a       n/a       not read  not read  +137 to 158   clock_power_byte_bound.rst
(scratch, not kept)     flow's report   to                                                cells
                                        +0.136
byte-bound base, tree   GDS, sign-off   +0.222    0         +0.142    2         0         6.253 mm2     clock_power_byte_bound.rst
of 200 um leaves        SIGNOFF FAIL                        (ff)      (global             core
                                                                      route)
byte-bound second and   GDS, sign-off   +0.133 /  0         +0.142 /  2 / 0     0         +147 / 0      clock_power_byte_bound.rst
third revisions         SIGNOFF FAIL    +0.134              +0.142    (incre-             cells
                                                            (ff)      mental)
byte-bound sources in   GDS, sign-off   +0.222 /  0         +0.142 /  2 / 2 /   0         6.253 mm2     signoff_byte_bound_onepiece.rst
one piece (clean,       SIGNOFF OPEN    +0.133 /            +0.142 /  0                   core, 47.5%
three revisions,                        +0.134              +0.142    (global
d20d9bb)                                                    (ff)      route)
clock balance and       routed, flow's  not read  n/a       not read  0 (trial  not read  6.253 mm2     signoff_release13_onepiece.rst
overflow trials 1 to 6  extraction                                    5), else            core
(scratch, not kept)                                                   not read
release 1.3 in one      GDS, sign-off   +0.222 /  0         +0.142 /  2 / 2 /   0         6.253 mm2     signoff_release13_onepiece.rst
piece (clean, three     SIGNOFF PASS,   +0.133 /            +0.142 /  0                   core, 47.5%
revisions, cdd637e)     release runs    +0.134              +0.142    (global
                                                            (ff)      route)
======================  ==============  ========  ========  ========  ========  ========  ============  ==========================
