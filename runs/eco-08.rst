eco-08: the ECO's route, capped at iteration 40, to GDS
=======================================================

Run eco-07 rebalanced the clock tree and repaired the route-16 database, but its route from
the guides kept one M2 short from iteration 35 on and was stopped in its first stubborn-tile
iteration. This run routed the same ECO database (``eco_placed.odb`` of eco-07, from the
``flow/eco.tcl`` and ``flow/eco_hold.tcl`` of commit 29c3334) with the route of commit
e3ff25a, which ends after iteration 40 and hands what is left to ``flow/eco_mend.tcl``. It
started by hand at 16:54 UTC, as make's stage runs it (eight threads, ``ECO_DRT_END_ITER=40``).

What the tools said
-------------------

The route from the guides took 11,761 s and repeated eco-07 exactly, marker for marker, up to
iteration 40, as a route at a fixed thread count does::

   iteration 0    129,667 violations     iteration 14    211
   iteration 1     41,470                iteration 19    104
   iteration 2     36,541                iteration 24     38
   iteration 3      4,839                iteration 29      6
   iteration 5      1,587                iteration 35      1
   iteration 10       398                iteration 40      1

   violation type: Short
       srcs: net:net16781 net:net16758
       bbox = (99.5890, 275.2740) - (99.6350, 275.2920) on Layer M2

From iteration 35 on the one short moves between net16758 and each of its neighbours
(``_020164_``, ``net16781``, ``net16792``) at x = 99.6 um, in the row at y = 275.13 um among the
tag logic's OA222 and SDFH cells beside fakeregfile_128x64, where route-16 left its last
markers too. It is net16758's access in that row that the router cannot settle.

The mend dropped the wires of the two nets and routed again on the routed block. Its first
iteration met no violation over the first 20% of the block in 1 min 42 s, then stopped on a
pin of an untouched net::

   [ERROR DRT-1231] Pin u_link_ram.g_ram\[1\].u_queue.data\[2\]\[99\]_reg/SE does not have access point

The Tcl error carried only ``DRT-1231``, so that mend (commit 2701314) could not name the net.
With the pin read from the router's log (commit 6b5a144), it dropped ``net14771`` and started
again, and the second attempt stopped the same way with 34 violations at 50%::

   eco_mend: u_link_ram.g_ram\[1\].u_queue.data\[2\]\[99\]_reg/SE had no access point, dropping the wires of net14771 (attempt 1)
   [ERROR DRT-1231] Pin u_rx_input.port_data\[255\]_reg/SI does not have access point
   eco_mend: u_rx_input.port_data\[255\]_reg/SI had no access point, dropping the wires of _024289_ (attempt 2)

The third attempt was stopped at 20:51, and the mend ran with ``ECO_MEND_ITER=0``, which writes
the route's database on unchanged. Its ``eco.odb`` has the same SHA-256 as ``eco_drt.odb``.

The finish stage and the final reports had run on ``eco_drt.odb`` in a folder of their own
while the mend ran, with the committed ``flow/finish.tcl`` and ``flow/final_report.tcl`` at six
threads, as make runs them. Since the database is the same file, their results were copied into
the build folder and the stamps of the ECO and finish stages written for their inputs, and
``make gds ROUTE_ANYWAY=1 THREADS=14`` then had nothing to do. The final reports::

   final func clk_core setup SS: wns -91.2 ps, tns -6396.5 ps, 328 failing endpoints
   final func clk_core hold SS: wns -0.8 ps, tns -0.8 ps, 1 failing endpoints
   final func clk_core hold FF: wns -1.1 ps, tns -1.3 ps, 2 failing endpoints
   final shift scan_clk hold SS: wns 27.4 ps     final shift scan_clk hold FF: wns 5.3 ps
   max slew (SS): place26199/A 355.86 ps, place26196/A 333.20 ps, place26195/A 331.69 ps

The clock report (``make clock-report REPORT_STAGE=final``) on the final extraction::

   clock: clk_core SS insertion delay 395 ps at the latest sink, mean 364 ps, limit 350 ps: FAIL
   clock: clk_core SS skew outside scheduled offsets 55 ps (340 to 395), limit 80 ps: PASS
   clock: clk_core FF skew outside scheduled offsets 59 ps (206 to 265), limit 80 ps: PASS
   clock: offset line_buffer_read FF scheduled -45 ps, achieved -63 to -43 ps over 4 pins, off by up to 18 ps, tolerance 15 ps: FAIL
   clock: offset tag_stage_one SS scheduled -40 ps, achieved -49 to -13 ps over 656 pins, off by up to 27 ps, tolerance 15 ps: FAIL
   clock: offset tag_stage_one FF scheduled -22 ps, achieved -35 to 9 ps over 656 pins, off by up to 31 ps, tolerance 15 ps: FAIL

A sign-off run of the ir check alone, on the same GDS with a copy of the configuration outside
the repository, gave 1.16% (8.14 mV) on VDD and 1.20% (8.38 mV) on VSS, so the pending rows for
the drop were taken out before the full sign-off run (signoff-06).

Against the layout before the ECO
---------------------------------

==================================  ==============================  ==============================
Figure                              route-16 (signoff-05)           eco-08 (flow's own reports)
==================================  ==============================  ==============================
Setup at SS                         -122.1 ps, 1,043 endpoints      -91.2 ps, 328 endpoints
Hold, worst                         -1.6 ps (shift SS)              -1.1 ps (func FF)
Slew at SS                          19 pins                         3 pins
clk_core insertion at SS            411 ps                          395 ps
Skew outside the offsets, SS/FF     82 / 83 ps                      55 / 59 ps
tag_stage_one offset error, SS/FF   56 / 46 ps                      27 / 31 ps
line_buffer_read offset error, FF   24 ps                           18 ps
Static drop VDD / VSS               1.36% / 1.20%                   1.16% / 1.20%
Router violations                   0                               1 (M2 short)
==================================  ==============================  ==============================

What it shows
-------------

- **The skew moved with the routed clock wires.** The tree was balanced at the clock stage on
  estimated parasitics, and the routed wires beside the congested tag logic made its latest sinks
  later (run clock-04). Balancing again on the routed parasitics brought skew from 82/83 to
  55/59 ps and setup at SS from -122.1 to -91.2 ps, since the worst paths start at late
  grant_select registers.
- **The ECO's route lays the clock nets again.** It drops every signal wire, the clock nets'
  too, so the tree that the rebalance measured at 373.2 ps came out at 395 ps, and the hold
  and slew repairs, made on route-16's wires, left 3 hold endpoints short by up to 1.1 ps and
  3 slew pins over. Threshold-voltage swaps need no new route, so run eco-09 balances and
  repairs hold by swaps alone on this routed database.
- **An incremental route does not serve this block either.** It routes clean where nothing
  changed, but pins of untouched scan nets lose their access point, and each stop costs a new
  start of about ten minutes.
- Not checked here: the short was not mended, and the stubborn-tile iterations that the cap
  skips were not tried again.
