route-13: detailed routing of the frozen netlist to zero violations
===================================================================

The routing stage ran again on the global route of run grt-04 (0 overflow, setup -21.3 ps,
hold +12.9 ps), with the flow's defaults and the router pinned at eight threads, and with the
markers now written after every iteration (``-drc_report_iter_step 1``)::

   make route THREADS=8        (commit 85fa12e, started 18:27 UTC)

The first two iterations repeat run route-12 exactly (116,558 and 35,542 violations), so the
router is deterministic at a fixed thread count.

What the tool said
------------------

==========  ===========  ==========  ====================================
Iteration   Violations   Minutes     Leading markers
==========  ===========  ==========  ====================================
0           116,558      66          M2 end-of-line keep-outs (38,986)
1           35,542       52          M2 keep-outs (11,031), M2 shorts
2           33,315       46          M2 keep-outs (9,621)
3           5,678        26          M2 keep-outs (1,143), M3 keep-outs
4           2,974        8
5           2,018        5
6           1,568        4
7           1,300        3
8           1,125        5
9           898          8           M2 and M3 keep-outs and shorts
10          607          8
11          422          8
12          344          11
13          332          13
14          279          12          M2 keep-outs (60), M2 shorts (34)
15          257          14
16          207          17          M2 keep-outs (54), M2 shorts (27)
17          207          8
18          113          11
19          71           6
20 to 27    40 to 22     1 to 7      guide-tile passes
28          2                        stubborn-tile pass
29 to 34    2 to 1
35          0                        stubborn-tile pass
==========  ===========  ==========  ====================================

Pin access took 24 minutes, and the peak was 31.2 GB in the second iteration. The first
iteration took 66 minutes here against 53 in run route-12, because a sign-off DRC run (run
drc-01) shared the machine.

Where the markers lie
---------------------

``make route-markers`` reads a marker report against the placement of the global-route
database, and bins the markers by rule, by distance from a macro and by 10 um tile. After the
second iteration (27,195 markers in the report) and after the tenth (898), the markers follow
neither the cell density nor the pin density of a tile::

   iteration 1                                  iteration 9
   density   tiles  markers  per tile           density   tiles  markers  per tile
    40- 50%     118     8855      75.0            40- 50%     118      574       4.9
    50- 60%     284    14026      49.4            50- 60%     284      324       1.1
    60- 70%      58     1876      32.3            60- 70%      58        0       0.0

Every tile holds 13 to 15 pins per um2, and the densest tiles (60 to 80% of cell area) have the
fewest markers. This rules out the pin-access conflicts between packed cells that run route-12
suspected, and with them padding in detailed placement as a remedy. After the ninth iteration
the 898 markers lie in three clusters of the scheduler's select logic (AO21, OA22 and OA222
cells with scan flops):

==========================  ========  =================================================
Tiles (x, y in um)          Markers   Beside
==========================  ========  =================================================
80 to 100, 260 to 290       700       the north-west corner of dequeue register file 1
110 to 120, 180 to 190      161       the gap between dequeue register file 0 and line
                                      buffer 1
120 to 130, 220 to 230      33        the link RAMs' west side
==========================  ========  =================================================

The nets in them are ordinary logic and repair-buffer nets, and VDD is named in 13 of the 700
markers of the first cluster. None of the 2,065 cells of that cluster drives or loads a macro
pin, but a tenth of the nets that they drive span more than 36 um. The dequeue register files
stand as one column from y = 192 to 263 um at x = 99 to 107 um, with scheduler logic on both
sides, and they block M1 to M4. Horizontal wires between the two sides therefore either climb
to M6 over the column or bend round its ends, and the clusters lie at those ends. After the
fourteenth iteration 240 of the 279 markers lie in the 20 um square at the column's north-west
end (x = 80 to 100 um, y = 260 to 280 um).

Result
------

The router ended with no violation after its 36th pass (iteration 35), at 01:05 UTC, in
23,609 s of detailed routing (6 h 33 min, pin access included) and 30.6 CPU hours, with a peak
of 31.2 GB::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2277177 um.
   Total number of vias = 2846831.
   route: 0 routing violations
   flow: route took 23893 s

From iteration 11 to 19 the router removed a tenth to a half of the markers an iteration, at 6
to 17 minutes an iteration, since only the crowded workers were left, and it stood at 207 for
one iteration. Its guide-tile and stubborn-tile passes (from iteration 20) took the last 71 to
zero, the stubborn-tile passes of iterations 28 and 35 clearing most of them. The routed
database and its SPEF (``route.odb``, ``route.spef``) are kept under build/ for the ECO stage.

Next attempts
-------------

The route converged, but it took six and a half hours, most of them in the cluster. These
attempts aim to shorten it and were not tried. Each changes the database before global routing, so each needs the
grt stage again and a new route.

* Keep cells back from the ends of the register-file column with partial placement blockages,
  so that the wires that bend there find free tracks.
* Let global routing see the ends as crowded, with a region adjustment on M2 to M4 over them, so
  that it sends the crossing wires over the column on M5 and M6 instead.
* Move the dequeue register files out of the scheduler logic, against the die edge or beside
  the link RAMs, which is a floorplan change.

Routability-driven global placement (run grt-05) leaves the cluster almost as full, though it
gains much setup. A local reserve of tracks where the first global route fills M4 to M7 (run
grt-06) stretched the clock nets again and lost 244 ps of setup at global route, so it was dropped.
