route-05: first routed database and GDS of the frozen netlist
=============================================================

This run takes the netlist of the RTL freeze from an empty build folder to a routed database and a
GDS, at commit 38284a4 (the flow of the freeze commit 5750f94, with ``DRT_END_ITER`` added to the
routing stage), with::

   make gds ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 ROUTE_THREADS=12 THREADS=8

``DRT_END_ITER=0`` ends detailed routing after its first iteration, so the routed database keeps the
router's violations, and ``ECO=0`` passes it to the finish stage without the hold ECO. Both were set
so that one working session reaches GDS and a sign-off run on a first, dirty result. The machine had
40 GB of swap from the start and 24 GB more from 80% of the first iteration.

What the tools said
-------------------

Synthesis to global routing repeated run route-04 figure for figure::

   flow: synth took 206 s
   flow: place took 353 s
   [INFO RSZ-0046] Found 3354 endpoints with hold violations.
   cts: hold repair took 1549 s
   Total          9578906       3815042           39.83%             0 /  0 /  0
   route: global route took 2314 s
   route: repair took 4035 s
   route: after repair: setup wns -873.2 ps, tns -4639109.7 ps, worst hold -2.9 ps

Detailed routing at twelve threads::

   [INFO DRT-0267] cpu time = 01:11:06, elapsed time = 00:05:59, memory = 1286.79 (MB), peak = 1453.67 (MB)
       Completing 20% with 0 violations.
       elapsed time = 00:05:23, memory = 39692.89 (MB).
       Completing 100% with 86369 violations.
   [INFO DRT-0199]   Number of violations = 107296.
   [INFO DRT-0267] cpu time = 08:48:32, elapsed time = 00:53:16, memory = 44729.94 (MB), peak = 47778.18 (MB)
   route: detailed route took 4076 s

The violations by kind and layer, from the same log:

==============  ======  =====  ======  =====  ======  ====  =====
Kind            M2      V2     M3      V3     M4      V4    M5-M7
==============  ======  =====  ======  =====  ======  ====  =====
eolKeepOut      39,522  0      6,492   0      3,006   0     294
Recheck         10,065  0      7,419   0      2,743   0     680
Short           9,500   449    3,250   72     819     90    530
Metal spacing   2,972   0      5,369   0      891     0     455
EOL             7,287   0      1,976   0      670     0     65
Cut spacing     0       0      0       1,173  0       642   71
==============  ======  =====  ======  =====  ======  ====  =====

M1 has 811 more and V1 one. Wire length is 2,242,190 um, 36% of it on M3, with 2,964,598 vias.

Diagnosis
---------

The first iteration gave 86,369 violations at twelve threads, as it did at four in route-04, so
the router's result does not follow its thread count here. It took 53 minutes against 2 hours 16
minutes, because the machine had swap from the start and the larger part of the iteration ran
before memory ran out. Two thirds of the violations are on M2 and M3, near the cells' pins
(end-of-line keep-outs and spacing), which is the density of a block that holds 231,036 cells where
the plan counted about 50,000.

After the router, the stage's ``check_antennas`` ran for 30 minutes with one thread busy inside
``ant::wiresToPolygonSetMap`` and did not end. The database had not been written yet, since the
stage writes it after that check. The database was therefore written from the running process
with a debugger (``gdb -p``, with scheduler locking, calling ``ord::OpenRoad::writeDb``), the
process was stopped, and the file was read back in a fresh OpenROAD session::

   verify: 242606 instances, 231104 nets
   verify: 0 signal nets with two or more pins and no wire
   verify: design_is_routed 1

The route stage's antenna report, wire-length report and extraction (``route.spef``, used only by
the ECO) did not run. ASAP7's technology LEF has no antenna rules, so the check can find nothing on
this kit. The finish stage no longer runs it (commit 4de1f9b), and the sign-off run's antenna check
judges the routed database. The routing stage now writes its database as soon as the router ends,
and leaves antennas to the sign-off run.

Finish
------

The first finish stage stopped in fill (``[ERROR DPL-0050] No fillers found for RVTN.``), because
its filler list held only LVT cells and the clock gates are RVT. With RVT fillers added (commit
75c966e) it placed 791,384 fillers, wrote the database, the DEF and a GDS of 402 MB, and extracted
231,102 nets. Timing on that extraction (``flow/final_report.tcl``)::

   final func clk_core setup SS: wns -929.1 ps, tns -4931616.3 ps, 10443 failing endpoints
   final func clk_core hold SS: wns -19.3 ps, tns -161.2 ps, 22 failing endpoints
   final func clk_core hold FF: wns -19.2 ps, tns -1254.6 ps, 362 failing endpoints
   final func rx_clk setup SS: wns 5.7 ps, tns 0.0 ps, 0 failing endpoints
   final func rx_clk hold FF: wns 3.4 ps, tns 0.0 ps, 0 failing endpoints
   final shift scan_clk setup SS: wns 5271.8 ps, tns 0.0 ps, 0 failing endpoints
   final shift scan_clk hold SS: wns -328.7 ps, tns -79810.4 ps, 276 failing endpoints
   final shift scan_clk hold FF: wns -299.0 ps, tns -76041.0 ps, 278 failing endpoints

Setup on clk_core is 56 ps worse than at global route, since the router's violations and detours
are in the extraction. The hold misses are those that the ECO was to repair. The shift-mode hold
misses were not in the global-route figures, which were taken in the functional mode only.

=============================  =================  ==================
Figure                         global route       final (extracted)
=============================  =================  ==================
clk_core setup wns at SS, ps   -873.2             -929.1
worst hold, func, ps           -2.9               -19.3
scan_clk hold at SS, ps        not measured       -328.7
rx_clk setup wns at SS, ps     not measured       +5.7
Router violations              none yet           107,296
=============================  =================  ==================

Still open
----------

The routed database has 107,296 router violations, setup on clk_core misses by 873 ps and hold by
2.9 ps at global route, and no ECO ran. The cell count sets both the routing density and the
router's memory, and run size-02 gives the cuts that the next RTL change can take.
