signoff-04: sign-off run on the GDS of the repaired netlist (route-15, without the ECO)
======================================================================================

The routed database of run route-15 (0 router violations) went through the finish stage without the
ECO, whose router could not finish the route of its repair (run eco-05), and on to the sign-off run
and the project's own checks, from commit 0a477a5 in the working folder that built it::

   make signoff ECO=0 THREADS=14 BACKEND_THREADS=12        (19:00 to 21:07 UTC)

The finish stage took 484 s, and its final reports (flow's own extraction)::

   final func clk_core setup SS: wns -98.4 ps, tns -25076.6 ps, 1191 failing endpoints
   final func clk_core hold FF: wns 0.7 ps, tns 0.0 ps, 0 failing endpoints
   final func rx_clk setup SS: wns 96.7 ps, tns 0.0 ps, 0 failing endpoints
   final func rx_clk hold FF: wns -1.8 ps, tns -6.2 ps, 4 failing endpoints
   final shift scan_clk hold FF: wns 0.7 ps, tns 0.0 ps, 0 failing endpoints

What the tool said
------------------

::

   PASS  lock, size (1.637e+05 cells, at most 4.2e+05), design, structure, bench, coverage, equiv,
         mutants, gatesim, crossings, rtl, grid, placement, lvs, parasitics, corners, exceptions,
         constrained, sdc, power (161.4 mW at TT), macros, goals
   FAIL  drc          3 of 4 items passed, 1219 s
           fail pending/*: nothing fails under the pending row iarb:drc: remove the row
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
           note: 97908 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 2588 s
   OPEN  electrical   1 of 13 items passed, 2958 s
           fail slew/func/SS: 342 pins over; worst _281169_/A2 0.4228 ns (at most 0.32), _283180_/A2 0.4226 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst _254261_/Y 29.05 fF (at most 23.04), _191385_/Y 26.72 fF (at most 23.04)
           (TT: 28 pins over slew, 3 over capacitance; FF: 34 and 3; shift as func)
   OPEN  slack        37 of 42 items passed, 2967 s
           fail setup/func/SS: -0.098352 ns (at least 0), u_scheduler.u_dequeue.desc_chan[0]_reg/QN to u_scheduler.u_update.base[5]_reg/D; 1244 of 58301 endpoints miss, by 25.89 ns in all
           fail hold/func/SS: -0.004651 ns (at least 0), scan_in[0] to u_rx_input.port_data[1]_reg/SI; 1 of 58034 endpoints miss
           fail hold/func/TT: -0.005842 ns (at least 0), scan_in[0] to u_rx_input.port_data[1]_reg/SI; 2 of 58034 endpoints miss
           fail hold/func/FF: -0.008877 ns (at least 0), rx_data[496] to u_rx_input.port_data[496]_reg/D; 10 of 58034 endpoints miss, by 0.03545 ns in all
           fail hold/shift/FF: -0.001819 ns (at least 0), u_rx_input.port_data[280]_reg/QN to u_rx_fifo.g_macro[4].u_regfile.g_64x64.u_macro/wdata_in[24]; 4 of 58301 endpoints miss
   FAIL  clocks       13 of 14 items passed, 5424 s
           fail pending/*: nothing fails under the pending row iarb:clocks: remove the row
   OPEN  ir           0 of 2 items passed, 6080 s
           fail drop/VDD: 2.0856 % (at most 2), 14.6 mV at clock_macro_1911 (57.51, 149.31)
           fail drop/VSS: 2.2391 % (at most 2), 15.7 mV at clock_branch_1734 (164.862, 189)
   FAIL  routing      5 of 6 items passed, 6810 s
           fail pending/*: nothing fails under the pending row iarb:routing: remove the row
   SIGNOFF FAIL iarb (not signed off): 22 passed; failed: routing, drc, clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack check in full: setup passes at TT (+74.8 ps) and FF (+144.4 ps), recovery at every corner
(+46.1 ps at SS), and shift mode everywhere but hold at FF. The clocks check passes its tree, clock
slew (42.4 ps at TT, at most 60) and port skew (clk_core 34.6 ps at SS, at most 55.6). The routing
check finds no open, short or rule violation in 208,757 signal nets and 2,277,785 um of wire.

The three checks that failed did so only on their pending rows: nothing under iarb:drc,
iarb:routing or iarb:clocks failed, and the rows, written before any route of this netlist existed,
are removed. ``signoff run signoff/iarb.toml --only drc,routing,clocks -j 14 --out build/signoff/recheck``
ran after that on the same GDS, with the rows removed (commit 37bff53). By 22:10 it had printed::

   PASS  drc          3 of 3 items passed, 723 s

Its routing and clocks checks had not ended when this was written, and their result is not
recorded here.

The project's own checks
------------------------

=============  ======  ======================================================================
Check          Result  Figures
=============  ======  ======================================================================
xstate         PASS    no unknown control output in 1,799 cycles
scan-shift     PASS    16 chains of 1,734 to 1,735 flops shift through the final netlist
power-ratio    FAIL    idle 14.322 mW, full load 39.416 mW of standard cells: 36.3% (limit 15%)
clock-report   FAIL    clk_core 437 ps at SS (limit 350), skew outside the offsets 75 ps SS and
                       74 ps FF (limit 80); tag_stage_one off by up to 41 ps (SS) and 43 ps
                       (FF), line_buffer_read by up to 19 and 24 ps (tolerance 15)
cell-report    PASS    hold buffers 2.6% of cell area, SLVT 2.8% of cells, utilization 61.1%
=============  ======  ======================================================================

What it shows
-------------

- **Layout.** The repaired netlist's GDS is clean by sign-off's DRC in its 157 windows, by its
  routing check and by LVS, on a grid that passes, with scan shifting through the final netlist.
- **Setup at SS** misses by 98.4 ps, the figure that the flow's own extraction gave: the routed
  wires of the tag logic weigh 15 to 35% more than the global-route estimate that the repair met
  (runs rc-01 and grt-10).
- **Hold** misses by up to 8.9 ps at input ports, against input delays that count from an XOFF
  synchronizer's clock pin that the tree reaches 43 ps (at FF) before the rx input's gated
  registers; the flow's own report, whose repair the ports passed, does not see these misses.
- **IR drop** is 2.09% and 2.24% at clock buffers, where the flow's estimate put its worst spot too
  (run ir-02).
