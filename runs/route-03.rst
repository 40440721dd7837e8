route-03: global route and repair of the first recorded full flow run
=====================================================================

This is the routing stage of the flow run from a clean clone of commit
5ac3ade (``make signoff ROUTE_ANYWAY=1 THREADS=8``), after the clock trees
of run cts-02. ``ROUTE_ANYWAY=1`` lets detailed routing start although setup
misses by more than the stage's 30 ps limit, so that the later stages can be
brought up.

What the tools said
-------------------

::

   Total          9578906       3815042           39.83%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 228017
   route: global route took 2091 s
   route: global route overflow 0
   route: global route: setup wns -924.2 ps, tns -4672134.8 ps, worst hold -42.7 ps
   [INFO RSZ-0046] Found 1125 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -42.699 | -11162.271 | npu_data[77]
   final |       0 |    2454 |            0 |    +0.4% |  10.001 |   0.000 | u_scheduler.g_tags[5].u_tags.tags[170]_reg/SI
   route: repair took 3568 s
   route: after repair: setup wns -873.2 ps, tns -4639109.7 ps, worst hold -2.9 ps

The clock report on the clock-tree database of the same run
(``make clock-report REPORT_STAGE=cts``, placement parasitics)::

   clock: clk_core SS insertion delay 855 ps at the latest sink, mean 758 ps, limit 350 ps: FAIL
   clock: clk_core SS skew outside scheduled offsets 224 ps (655 to 879), limit 80 ps: FAIL
   clock: clk_core FF skew outside scheduled offsets 126 ps (405 to 531), limit 80 ps: FAIL
   clock: rx_clk SS insertion delay 1078 ps at the latest sink, mean 995 ps, limit 350 ps: FAIL
   clock: rx_clk SS skew outside scheduled offsets 419 ps (659 to 1078), limit 80 ps: FAIL
   clock: offset tag_stage_one SS scheduled -40 ps, achieved -20 to 81 ps over 1072 pins, off by up to 121 ps, tolerance 15 ps: FAIL

Diagnosis
---------

Global routing has no overflow, with 40% of the resources used and M6 and
M7 at 20% and 14%, so the floorplan and grid leave routing room. Setup is
174 ps worse than in route-02 (-684 ps), which ran on trees without hold
repair. The worst paths are still the scheduler's logic depth, and the
trees add to them: clk_core's registers see their clock from 655 to 879 ps
at SS, so a path launched late in the tree and captured early loses up to
224 ps.

The rx_clk tree is later than in clock-01 (441 to 499 ps then, 659 to
1,078 ps now). It was not read further in this run.

Hold repair at global route met the 1,125 endpoints left after the clock
stage with 2,454 buffers. The 2.9 ps that remain are inside the 10 ps
margin that the stage repairs to, measured after legalization.

Detailed routing
----------------

Detailed routing started at about 13:56 UTC on a database of 231,036
cells, at six threads, and the kernel stopped it for lack of memory at 40%
of its first iteration::

    Completing 10% with 0 violations.   elapsed time = 00:06:42, memory = 28976.25 (MB).
    Completing 20% with 0 violations.   elapsed time = 00:12:57, memory = 45395.65 (MB).
    Completing 30% with 23960 violations.   elapsed time = 00:19:09, memory = 47496.88 (MB).
    Completing 40% with 23960 violations.   elapsed time = 00:27:21, memory = 47334.26 (MB).
   Out of memory: Killed process 16861 (openroad.bin) total-vm:49687156kB, anon-rss:49005996kB
   make: *** [mk/backend.mk:21: build/flow/route.odb] Error 137

There is therefore no routed database, GDS or sign-off run from this run.
The machine has 48 GB. Fewer router threads, or fewer cells, are the two
ways to bring the router under it. The second is also what timing and the
size check ask for.

Still open
----------

Setup on clk_core (RTL logic depth first, then the trees), the trees'
insertion delay, skew and offsets, and the router's memory at this size.
The cell count (231,036 after repair, against about 50,000 planned) is the
cause shared by the last three.
