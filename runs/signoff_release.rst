Release run, both revisions from a clean checkout
=================================================

What was run
------------

A fresh clone of commit 8615f60, with ``build/`` linked to an empty folder under ``/var/cache`` and an empty
``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``: the base from synthesis to GDS and hand-off views, the
second revision as the ECO on the routed base (patched copy of the sources, synthesis of the changed RTL,
patch mapping, edit, routing, GDS and views), the sign-off command on ``signoff/gulbene_tm.toml`` and on
``signoff/gulbene_tm_eco.toml``, and the scan shift, four-state, target and equivalence checks on each
revision's netlist. It took 5,832 s (97 minutes, with a CI rehearsal sharing the machine for its first 39
minutes) and ended with exit status 0. The command renewed ``runs/signoff.csv`` for both configurations.
``signoff run --release`` then ran on each configuration in the same build (below). The base's routed DEF is
the one of the fifth run, so the base figures repeat those of the Fifth whole sign-off run.

Result
------

From the run::

    SIGNOFF PASS gulbene_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    chain 7 clock ahb_hclk: 97 flops, 1149 bits through unchanged, PASS
    XCHECK PASS
    targets: 10 of 10 met
    PASS  frozen       7 of 7 items passed, 712 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    XCHECK PASS
    targets: 10 of 10 met
    equivalence check: EQUIVALENT (exit 0)
    exit 0 seconds 5832

The equivalence checker's verdict line is given here in other words; its own messages are kept to ``tools/``.

=================================  ==================  ==================
figure                             base                second revision
=================================  ==================  ==================
setup slack, func, ss / tt / ff    +0.420 / +3.020 /   +0.187 / +3.020 /
                                   +3.548 ns           +3.548 ns
setup slack, shift, ss / tt / ff   +4.876 / +7.759 /   +4.875 / +7.757 /
                                   +8.164 ns           +8.164 ns
hold slack, ss / tt / ff           +0.229 / +0.117 /   +0.229 / +0.117 /
                                   +0.062 ns           +0.062 ns
removal, ``ahb_hresetn``, ff       +0.181 ns           +0.181 ns
core_clk latency / skew, ss        3.958 / 0.305 ns    3.959 / 0.305 ns
port skew, ss                      0.164 ns            0.165 ns
static drop VDD / VSS              0.121 / 0.120%      0.121 / 0.120%
power (macros)                     142.2 (111.0) mW    142.2 (111.0) mW
placed cells, utilization          39,918, 47.40%      40,052, 47.42%
signal wire, vias                  3.573 m, 424,613    3.583 m, 426,855
router violations, DRC, LVS        0, 0, clean         0, 0, clean
coverage, lines / branches         98.3 / 98.1%        98.3 / 98.1%
mutants caught, all / control      29 of 30, 17 of 20  29 of 30, 17 of 20
bench run time (Verilator)         8.7 s (fifth run)   13.4 s
=================================  ==================  ==================

TNS is zero in every mode and corner of both revisions. The second revision's worst setup path at ss runs
from the decision copy through the re-entry logic into the control-law registers.

The ECO, by sign-off's frozen check against the base: 134 cells added (104 of the re-entry logic, one tie
cell, 10 buffers from the electrical repair and 19 from the setup repair of the new nets), 0 removed, 0
moved, 0 resized, 348 nets rerouted, and no change to the ports, pins, pin order, outline, clock tree, met5 or
via4. The change adds no register, so the clock tree keeps its sinks and the scan chains their flops, and the
scan shift on the ECO netlist passed against the base's chain report. The equivalence checker proved the ECO
netlist equal to the changed RTL resynthesized from the patched copy (registers free, scan_en at 0, the
nine macros compared at their pins). The incremental global route of the ECO placed 2,510 tracks of demand,
0.09% of the resource, with no overflow; the rest of the wiring is the base's, with overflow 0
(Fifth whole sign-off run, Congestion).

The hand-off views of both revisions were read back in fresh sessions of the open tools (``scripts/
read_handoff.tcl``, with the kit's technology, cell and SRAM LEFs and cell Liberty): 276 pins, each with a
shape and with the same name and direction in the LEF and the Liberty, clock pins ``core_clk`` and
``ahb_hclk``, no arc on ``ahb_htrans[0]``, ``scan_en`` and ``test_mode``, and all top register paths through
the block met, at worst +1.414 ns at ss and +0.448 ns at ff with the read-back's own port delays.

Release runs
------------

``signoff run signoff/gulbene_tm.toml --release`` and ``signoff run signoff/gulbene_tm_eco.toml --release`` ran
side by side on seven cores each in the same build, and each compared its figures with the record that the
run above had written::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_tm_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release. They took about 57 minutes together.

What failed or was not checked
------------------------------

* The core_clk skew stays at 0.305 ns (Fifth whole sign-off run, Clock trees).
* The density rules were not run on the block (Gulbene-TM floorplan, Fill and density).
* The record check wrote the figures and compared nothing in the make run; the release runs compared with it.
* The read-back timed the block with ideal top clocks and its own port delays, not with the chip's.
