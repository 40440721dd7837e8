route-04: the frozen netlist through global and detailed routing
==================================================================

This run takes the netlist of the RTL freeze (commit 5750f94) from synthesis
to detailed routing, on a machine whose build folder started empty, with
``make gds ROUTE_ANYWAY=1 THREADS=8``. Global routing and detailed routing
are now two stages, each in a process of its own (``flow/grt.tcl`` writes
``grt.odb``, and ``flow/route.tcl`` reads it with no timing views loaded),
because in route-03 the router shared its process with global routing and
the resizer and ran out of the machine's 48 GB.

What the tools said
-------------------

Synthesis and floorplan::

   165940 3.75E+04 cells
   die: 223.560 x 335.340 um
   [INFO IFP-0102] Core area:                        72572.825 um^2
   [INFO IFP-0104] Effective utilization:                0.520

Clock trees and hold repair, global route and its repair (the same figures
as cts-02 and route-03, so the flow repeats exactly at these thread counts)::

   [INFO RSZ-0046] Found 3354 endpoints with hold violations.
   final |       0 |    8773 |            0 |    +1.4% |  10.002 |   0.000 | u_config.line[466]_reg/D
   Total          9578906       3815042           39.83%             0 /  0 /  0
   route: global route took 2418 s
   route: global route: setup wns -924.2 ps, tns -4672134.8 ps, worst hold -42.7 ps
   route: repair took 4238 s
   route: after repair: setup wns -873.2 ps, tns -4639109.7 ps, worst hold -2.9 ps

Detailed routing at four threads, alone in its process::

   [INFO DRT-0267] cpu time = 01:05:32, elapsed time = 00:16:24, memory = 1280.52 (MB), peak = 1452.83 (MB)
   Completing 10% with 0 violations.       elapsed time = 00:07:42, memory = 21677.45 (MB).
   Completing 20% with 0 violations.       elapsed time = 00:14:57, memory = 38114.62 (MB).
   Completing 30% with 23960 violations.   elapsed time = 00:24:10, memory = 40283.20 (MB).
   Completing 40% with 23960 violations.   elapsed time = 00:35:52, memory = 40118.80 (MB).
   Completing 50% with 44746 violations.   elapsed time = 00:42:47, memory = 45084.50 (MB).
   Completing 60% with 46767 violations.   elapsed time = 01:00:09, memory = 45715.41 (MB).
   Completing 70% with 46767 violations.   elapsed time = 01:16:02, memory = 47476.97 (MB).
   Completing 80% with 67203 violations.   elapsed time = 01:36:10, memory = 47095.70 (MB).
   Completing 90% with 67203 violations.   elapsed time = 02:01:12, memory = 47033.73 (MB).
   Completing 100% with 86369 violations.  elapsed time = 02:15:59, memory = 46871.20 (MB).

Stage times (``build/flow/times.txt``): synthesis 278 s, floorplan 12 s,
scan swap 4 s, power grid 139 s, placement 457 s, clock stage 2077 s, global
route with repair 6943 s. Pin access took 16 minutes of the router's time.

Diagnosis
---------

The router's memory does not follow its threads. Alone at four threads it
held 5.5 GB before its first iteration and grew by about 16 GB for each of
the first two tenths of the die, then more slowly, to 45 GB at half of the
first iteration. Route-03, at six threads and with the timing views in the
same process, had 45 GB at 20%. Splitting the process saved about 7 GB,
and fewer threads little more. The growth follows the area routed, so it is
the size of the netlist (231,036 cells with the tree and repair buffers,
against about 50,000 planned) that sets it.

The machine has no swap. With 1 GB left at half of the first iteration, a
32 GB swap file was switched on for the rest of the run (``fallocate``,
``mkswap``, ``swapon`` under /var/cache, outside the repository), and a
second one of 24 GB at 70%, when 16 GB of the first were in use. From 60% on,
each tenth of the first iteration took 16 to 20 minutes against 7 at first. That is a
setting of this machine and not of the flow, and CI does not route.

Two process faults were met and are not the design's. The stage's make was
stopped during detailed routing to take up the new ECO recipe, which also
ended the ``tee`` that held the router's output. The router's output was
then sent to ``build/flow/logs/route_cont.log`` with gdb (open, then dup2 on
descriptors 1 and 2), so the log of this stage is in two files. A clock-tree
measurement run beside the router (run clock-02) was stopped once by a memory
watchdog at 4 GB free.

The clock report's 1,078 ps on rx_clk in route-03 comes from the clock stage
hanging three FIFO macros' write clocks on the clock mux's own net (136 fF,
631 ps slew, 682 ps in the root buffer of rx_clk). This is review row P6.
This run keeps the flow of the freeze commit, so it has the same trees.

Still open
----------

The first iteration of detailed routing ended after 2 hours 16 minutes with
86,369 violations, and the second had just started when the run was stopped
at the end of the working session, so there is no routed database. At this
rate the later iterations would have taken several hours more. The ECO
(hold repair on the routed parasitics, then routing of the touched nets in a
process of its own, ``flow/eco_route.tcl``), fill, GDS and the sign-off run
follow it. Setup on clk_core misses by 873 ps at global route, and the size
of the netlist sets both the router's memory and its time.

============================  ===================  ==========================
Figure                        route-03             route-04
============================  ===================  ==========================
Cells after repair            231,036              231,036
Global route overflow         0                    0
Setup wns after repair, ps    -873.2               -873.2
Worst hold after repair, ps   -2.9                 -2.9
Router threads                6                    4
Router memory at 20%, GB      45.4                 38.1
Router's first iteration      killed at 40%        86,369 violations, 2 h 16
============================  ===================  ==========================
