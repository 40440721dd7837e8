route-16: detailed routing of the held-discard netlist to zero violations
=========================================================================

The global-route database of run grt-11 (commit 98351bb's netlist on grid B, setup -27.4 ps after
the global-route repair) went to detailed routing at the router's default of 64 iterations, at ten
threads, as part of ``make signoff ECO=0 ROUTE_ANYWAY=1 THREADS=11 BACKEND_THREADS=11
ROUTE_THREADS=10`` at commit 4bd5269 (started 02:49 UTC).

What the tool said
------------------

::

   iteration 0      127,240 violations     iteration 12     340
   iteration 1       41,016                iteration 14     247
   iteration 2       36,153                iteration 16     106
   iteration 3        4,854                iteration 19      83
   iteration 4        2,569                iteration 22      26
   iteration 5        1,657                iteration 27       8
   iteration 7        1,162                iteration 32       2
   iteration 10         540                iteration 35       0
   route: detailed route took 10135 s
   route: 0 routing violations
   Total wire length = 2288206 um.
   Total number of vias = 2896190.
   flow: route took 10274 s

The peak was 32.2 GB. Iterations 0 to 2 took about 21 minutes each and the rest 1 to 9 minutes.

The finish stage took 652 s, and the flow's final reports on its own extraction of the GDS::

   final func clk_core setup SS: wns -122.1 ps, tns -27845.0 ps, 1042 failing endpoints
   final func clk_core hold SS: wns 10.1 ps, tns 0.0 ps, 0 failing endpoints
   final func clk_core hold FF: wns -0.0 ps, tns -0.0 ps, 1 failing endpoints
   final func rx_clk setup SS: wns 169.3 ps, tns 0.0 ps, 0 failing endpoints
   final func rx_clk hold FF: wns 1.4 ps, tns 0.0 ps, 0 failing endpoints
   final shift scan_clk hold FF: wns -0.0 ps, tns -0.0 ps, 1 failing endpoints
   max slew at SS: 19 pins over 320 ps, the worst _295582_/A at 369.55 ps

These reports load SS and FF together. The same reports of the previous netlist's GDS gave setup
-98.4 ps and rx_clk hold -1.8 ps at FF (run signoff-04). Sign-off found 342 pins over the slew
limit at SS there. The flow's slew report of that GDS was not kept.

Result
------

The route is clean, but it took 169 minutes against 73 for run route-15 on the previous netlist
with the old grid. Route-15 had 72 markers after iteration 5; this one had 1,657, and after
iteration 7 nearly all of them lay in four 10 um tiles at x = 80 to 100 um, y = 260 to 280 um,
beside a fakeregfile_128x64 (1,100 of 1,162 markers, M2 to M4 end-of-line keep-outs and spacing,
``make route-markers``). The tile with the most, 164 after iteration 14, holds cells at only 40%
density, so the cause is more likely the pin access beside the macro than the cells' density.
Grid B's extra M5 pairs, the 729 slew-repair buffers and the new placement all changed at once,
and which of them made the spot was not traced.
