Trial synthesis: choice of FLOWS
================================

The flow count sizes the block, so we synthesized the full RTL at each allowed value and kept the one
nearest the planned 36,000 cells. Each run read the whole RTL with its nine macros, the func constraints
and the slow-corner library (ss, 1.60 V, 100 C), with registers kept under their source names. The counts
are synthesis's own, before scan insertion, placement and repair.

=======  ======================  ==========  ==========  ===============================================
FLOWS    flow and CoDel macros   cells       registers   synthesis estimate at 12.8 ns
=======  ======================  ==========  ==========  ===============================================
128      32x256 (1 kbyte)        13,953      2,680       met, 0.02 ns to spare
256      32x256 (1 kbyte)        19,117      3,200       met, 0.004 ns to spare
512      32x512 (2 kbyte)        30,529      4,232       met, 0.21 ns to spare
=======  ======================  ==========  ==========  ===============================================

The growth is mostly the four flow vectors with their search, commit and clear logic, which scale with
``FLOWS``. We set ``FLOWS`` to 512. The flow and CoDel memories then take the 512-word macro, so the
floorplan holds nine equal macros instead of five large and four small ones.

The estimates use ideal clocks and wire loads by fan-out, so they only show that no path is far off. The
placed timing is in the run table. At 128 flows the flow memory's address is zero-extended, and the run
elaborated with a width warning at the port.
