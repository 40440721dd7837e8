grt-12: global route with long wires buffered before the one detailed route
===================  =====================  =========================
Global-route stage   run grt-11             this run
===================  =====================  =========================
Setup before repair  -96.9 ps               -138.4 ps
Slew repair          729 buffers, 368 nets  1,553 buffers, 1,146 nets
Setup after repair   -27.4 ps               -18.2 ps
Hold after repair    10.9 ps, 15.0 at FF    12.0 ps, 14.9 at FF
Repair time          3,228 s                3,743 s
Overflow             0                      0
===================  =====================  =========================

The setup miss before repair is 41.5 ps worse than grt-11's, on the same netlist and placement.
The tree differs only in the 49 trunk and branch buffers moved onto the straps (run cts-04)
and in the clock-stage repair, which reached -1.3 ps here against -12.3 ps. The cause was not
traced. The repair recovered it.

The resizer warns that a wire limit under 151 um adds wire delay, so some of the 792 long
wires now carry a buffer that costs time. The setup repair that follows works on them, and
the stage ended 9.2 ps closer to met than grt-11.
