grt-12: global route with long wires buffered before the one detailed route
===========================================================================

With the ECO off, the global-route stage makes the last repairs that add cells. Two changes
came with it:

- ``repair_design`` buffers every wire over 120 um (``-max_wire_length 120``), on top of its
  25% slew and 20% capacitance margins. net26200 of the written_ahead fanout carried three loads
  up to about 170 um from an SLVT BUFx6f and ended 8% over the slew limit after routing (runs
  signoff-05 and signoff-07), where no swap can speed its driver.
- ``flow/grt_hold.tcl`` repairs shift-mode hold at SS and TT as well as FF, since route-16's
  GDS missed 1.6 ps from scan_in[14] in shift mode at SS (run signoff-05) and no ECO repairs
  shift mode on the routed database now.

It ran in ``make gds ROUTE_ANYWAY=1 THREADS=14 BACKEND_THREADS=14 ROUTE_THREADS=14`` at commit
9d21f5d, on the clock stage of run cts-04.

What the tools said
-------------------

::

   route: global route took 438 s
   route: global route overflow 0
   route: global route: setup wns -138.4 ps, tns -23508.4 ps, worst hold -20.0 ps
   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0034] Found 893 slew violations.
   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0037] Found 792 long wires.
   [INFO RSZ-0038] Inserted 1553 buffers in 1146 nets.
   [INFO RSZ-0094] Found 471 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1622 hold buffers.
   route: repair took 3743 s
   route: after repair: setup wns -18.2 ps, tns -220.2 ps, worst hold 12.0 ps
   grt_hold: func FF after repair: worst hold 14.9 ps, worst setup 156.3 ps

=====================================  ====================  ====================
Global-route stage                     run grt-11            this run
=====================================  ====================  ====================
Setup before repair                    -96.9 ps              -138.4 ps
Slew repair                            729 buffers, 368 nets 1,553 buffers, 1,146 nets
Setup after repair                     -27.4 ps              -18.2 ps
Hold after repair                      10.9 ps, 15.0 at FF   12.0 ps, 14.9 at FF  
Repair time                            3,228 s               3,743 s
Overflow                               0                     0
=====================================  ====================  ====================

The setup miss before repair is 41.5 ps worse than grt-11's, on the same netlist and placement.
The tree differs only in the 49 trunk and branch buffers moved onto the straps (run cts-04)
and in the clock-stage repair, which reached -1.3 ps here against -12.3 ps. The cause was not
traced. The repair recovered it.

The resizer warns that a wire limit under 151 um adds wire delay, so some of the 792 long
wires now carry a buffer that costs time. The setup repair that follows works on them, and
the stage ended 9.2 ps closer to met than grt-11.
