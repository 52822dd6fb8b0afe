Global route on the first floorplan, and the trials that replaced it
====================================================================

What was run
------------

The clock tree stage and the global route stage on the placed design of the first floorplan (descriptor middle
channel 140 um, table middle channel 240 um, placement density 62%), with estimates from the maximum RC rules
of the kit. Then a series of trials, each a copy of the build folder with changed floorplan and placement
settings, taken from the floorplan through the clock tree and a global route that was allowed to overflow, and
the best of them through repair, incremental routing and detailed routing.

First floorplan
---------------

The clock tree stage met timing (+0.180 ns setup at ss, +0.102 ns hold at ff, both estimates). The global route
failed::

    [INFO GRT-9038] Overflow: 118600 tracks on 54765 gcell edges, 41951 edges short of tracks.
    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 1198% near (1421.4, 1504.2) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay along the table middle channel and the middle of the descriptor group. The scheduler's flow
vectors filled the 240 um channel at 60 to 70% cell density over 1,400 um, and its horizontal wires did not
fit in the tracks of a channel that high. Taking the layer reserve down from 0.45 (met1), 0.35, 0.15 and 0.10 to
0.1, 0.1, 0 and 0 halved the overflow and left 12.6% of the die over capacity, so no layer setting could route
this floorplan.

Trials
------

Overflow is the global router's total congestion in tracks with no layer reserve. Setup is the estimate at ss
after repair on the global routes and the incremental route. The route target is the routing demand over
capacity that global placement aims at.

========  ========  ========  ========  ==========  ======================
desc      table     place     route     overflow    setup at ss after
middle    middle    density   target    (tracks)    global route repair
========  ========  ========  ========  ==========  ======================
240       480       0.45      1.0       639         not run
240       480       0.50      1.0       1,105       not run
240       480       0.45      0.8       0           -1.755 ns
240       400       0.45      0.8       not run     -0.756 ns
200       480       0.40      0.8       not run     -2.491 ns
240       560       0.45      0.8       not run     -2.408 ns
240       900       0.45      0.8       0           +0.031 ns
240       900       0.45      0.7       0           +0.298 ns
240       900       0.40      0.8       0           +0.420 ns
========  ========  ========  ========  ==========  ======================

With a reserve of 0.2, 0.2, 0.05 and 0.05 the 480 um channel overflowed by 22,275 tracks at a density of 62%,
5,426 at 45%, 15,974 at 50% and 20,013 at 38%, and the 400 um channel by 17,605 at 45%.

With the CoDel tables 480 um below the flow tables, the overflow that was left sat in the 60 um gap between the
lower descriptor pair and the CoDel tables, and the setup misses were nets through that gap, routed around the
macros with up to 0.54 pF. The CoDel tables talk only to the CoDel unit, so they were moved to the south edge
(table middle channel 900 um). The scheduler then has a region 900 um high, and the nets between the south-west
and the scheduler no longer pass a gap. A wider group channel (120 um, with a 1.5:1 core) was also tried and was
worse, since the placer filled the channel once it was too wide for a soft blockage. A placement density of 38%
spread the logic too far and raised the wire length by 20%.

Fix
---

``table_middle_channel`` 900 um, ``desc_middle_channel`` 240 um, ``place_density`` 0.40,
``place_route_target`` 0.8 (routing demand that global placement aims at) and no layer reserve at global route.
The outline is unchanged. The global route then ends with no overflow, before and after the incremental route
that follows repair, and the detailed route with no violation.

Not checked
-----------

The trials ran the floorplan check only on the chosen settings. Each trial is one placement seed, and seeds
move the overflow by a factor of two, so the table shows directions, not exact figures.
