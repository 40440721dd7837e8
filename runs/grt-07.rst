grt-07: the repaired RTL to global route, with routability-driven placement
=============================================================================

The repaired RTL (commit 601c215) was taken through synthesis, placement, the clock stages and
global routing at eight threads, with routability-driven global placement and a fanout limit of 32
in the flow's repairs (commit 27a3cd0)::

   make grt THREADS=8 BACKEND_THREADS=8

What the tools said
-------------------

::

   164290 cells after synthesis
   place func clk_core: wns -29.4 ps, tns -183.8 ps, 36 failing endpoints
   skew: pass 4: clk_core latest register 412 ps at SS, target 397 ps
   cts_repair: built trees: setup wns -130.9 ps, tns -50226.9 ps, worst hold -52.3 ps
   cts_repair: after repair: setup wns -34.6 ps, tns -2440.4 ps, worst hold 9.8 ps
   route: global route overflow 0
   route: global route: setup wns -76.3 ps, tns -8567.0 ps, worst hold -2.8 ps
   route: after repair: setup wns -0.9 ps, tns -1.8 ps, worst hold 13.8 ps
   cell: hold buffers 2.6% of cell area (10318 cells, 752.2 um2), limit 10%: PASS
   cell: SLVT cells 2.8% of cells (5734), limit 35%: PASS
   cell: utilization 61.1% of a 72573 um2 core (floorplan start 52%)
   clock: clk_core SS insertion delay 412 ps at the latest sink, mean 393 ps, limit 350 ps: FAIL
   clock: offset line_buffer_read FF scheduled -45 ps, achieved -63 to -49 ps over 4 pins, off by up to 18 ps, tolerance 15 ps: FAIL
   clock: offset tag_stage_one SS scheduled -40 ps, achieved -53 to -24 ps over 656 pins, off by up to 16 ps, tolerance 15 ps: FAIL

==================================  ========================  =====================
Figure                              grt-04 (frozen netlist)   grt-07 (repaired RTL)
==================================  ========================  =====================
Setup after placement               -5.7 ps                   -29.4 ps
Setup after the clock stage         -43.1 ps                  -34.6 ps
Setup at global route, before       -129.9 ps                 -76.3 ps
Setup after the grt repair          -21.3 ps                  -0.9 ps (TNS -1.8)
Hold after the grt repair           +12.9 ps                  +13.8 ps
clk_core insertion at SS            380 ps (cts-03)           412 ps
Hold buffers, of cell area          1.8% (hold only)          2.6% (shift-mode too)
==================================  ========================  =====================

The hold-buffer share now counts the shift-mode hold buffers (``shift_hold_*``), which the cell
report left out before.

Guide fill
----------

A probe (not committed) sums the global-route guides of each layer in 20 um tiles, as wire length
times the layer's pitch over the tile's area. The tiles over macros count as empty, so the means
are of the whole die. The fullest tiles lie at the north-west end of the dequeue register-file
column, as in run route-13::

   M3: mean 50%, tiles over 80%: 41; top: (100-120,160-180) 98%; (20-40,40-60) 93%; ...
   M4: mean 27%, tiles over 80%: 4; top: (80-100,300-320) 86%; (80-100,280-300) 84%; (80-100,260-280) 81%; ...
   M5: mean 26%, tiles over 80%: 2; top: (100-120,160-180) 88%; (80-100,260-280) 80%; ...

Result
------

Global routing ends without overflow and 0.9 ps short of setup, well inside the 30 ps at which
detailed routing starts. The clock stage is worse than run cts-03: clk_core reaches 412 ps at SS,
and two offsets miss their tolerance by 1 and 3 ps. The column's north-west end is as crowded as
before, so detailed routing of this database is expected to take about as long as run route-13,
and it was not started. Stage times: placement 1,332 s, clock tree 445 s, clock-stage repair
1,891 s, shift hold 218 s, global route and repair 2,364 s.

Scan shift
----------

``scripts/scan_shift.sh build/flow/grt.odb`` shifted a pattern through every chain of this
database's netlist::

   scan: chains of 1734 to 1735 flops, 0.0% apart, limit 10.0%
   SCAN PASS

Power ratio
-----------

``scripts/power_ratio.sh build/flow/grt.odb`` at three threads simulated the netlist of this
database over the bench's idle and workload windows and read its power at TT::

   power: idle total 93.047 mW, macros 78.725 mW, pads 0.000 mW, standard cells 14.322 mW
   power: workload total 118.210 mW, macros 78.794 mW, pads 0.000 mW, standard cells 39.416 mW
   power-ratio: idle is 36.3% of full load, limit 15%
   power-ratio: FAIL

This is the figure of the frozen netlist (35.5%, run power-02) within a point, since the repair
added no clock gate.
