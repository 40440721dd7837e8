signoff-05: sign-off run on the GDS of the held-discard netlist (route-16)
==========================================================================

The routed database of run route-16 (commit 98351bb's netlist, 0 router violations) went through
the finish stage without the ECO and on to the sign-off run and the project's own checks. The
flow ran at commit 4bd5269; the make command that built it was stopped once the GDS and the
flow's final reports were written, the pending rows were set from those reports (commit e9b9dc7),
and the same command with fourteen threads then ran sign-off alone, from 05:55 UTC::

   make signoff ECO=0 ROUTE_ANYWAY=1 THREADS=14 BACKEND_THREADS=11 ROUTE_THREADS=10

What the tool said
------------------

::

   PASS  lock, design, size, bench, structure, placement, coverage, equiv, crossings, mutants,
         gatesim, rtl, power, grid, lvs, drc, parasitics, corners
   FAIL  ir           1 of 3 items passed, 3369 s
           fail pending/drop/VSS: nothing fails under the pending row iarb:ir:drop/VSS: remove the row
           fail drop/VDD: 1.3551 % (at most 1.25), 9.49 mV at clock_branch_1351 (179.442, 104.49)
   FAIL  electrical   7 of 13 items passed, 3784 s
           fail slew/func/SS: 19 pins over; worst _295582_/A 0.3696 ns (at most 0.32), place26199/A 0.3476 ns
           fail slew/func/TT: 4 pins over; worst _240268_/A1 0.3378 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst _240268_/A1 0.3339 ns (at most 0.32)
           (shift as func)
   FAIL  slack        38 of 42 items passed, 3792 s
           fail setup/func/SS: -0.12207 ns, u_scheduler.grant_select_copy[29]_reg/QN to u_scheduler.g_hit[168].hit_reg/D; 1043 of 58305 endpoints miss, by 27.88 ns in all
           fail hold/func/FF: -1e-05 ns, u_scheduler.grant_group[14]_reg/QN to u_scheduler.grant_select[10]_reg/SI; 1 of 58038 endpoints miss
           fail hold/shift/FF: -1e-05 ns, the same path; 1 of 58305 endpoints miss
           fail hold/shift/SS: -0.001645 ns, scan_in[14] to u_issue.u_output.g_skid[1].entry_data[207]_reg/SI; 1 of 58305 endpoints miss

Later lines::

   PASS  exceptions   3 of 3 items passed, 6195 s
   PASS  clocks       13 of 13 items passed, 6211 s
   PASS  constrained  19 of 19 items passed, 6211 s
   PASS  sdc          24 of 24 items passed, 6212 s
   PASS  macros       19 of 19 items passed, 6348 s

   PASS  routing      5 of 5 items passed, 7149 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL iarb (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

slack failed, and did not stand open, because hold in shift mode at SS had no row.
The ir static drop on VSS is 8.38 mV (1.20%), from the ir check's own log. The ir and electrical
checks failed outside their open items as well: the VSS row, set from the flow's estimate, had
nothing under it, and slew at TT and FF, which the flow's report at SS did not show, had no row.
The rows now follow this run (commit f207e0b).

The project's own checks
------------------------

=============  ======  ======================================================================
Check          Result  Figures
=============  ======  ======================================================================
xstate         PASS    no unknown control output in 1,799 cycles
scan-shift     PASS    16 chains of 1,734 to 1,735 flops shift through the final netlist
power-ratio    FAIL    idle 14.114 mW, full load 39.720 mW of standard cells: 35.5% (limit 15%)
clock-report   FAIL    clk_core 411 ps at SS (limit 350), skew outside the offsets 82 ps at SS
                       and 83 ps at FF (limit 80); tag_stage_one off by up to 56 ps (SS) and 46
                       ps (FF), line_buffer_read by up to 24 ps at FF (tolerance 15); rx_clk
                       310 ps
cell-report    PASS    hold buffers 2.8% of cell area, SLVT 2.5% of cells, utilization 61.2%
=============  ======  ======================================================================

Against the previous layout
---------------------------

=================================  ==========================  ==========================
Figure                             signoff-04 (route-15)       signoff-05 (route-16)
=================================  ==========================  ==========================
Setup at SS                        -98.4 ps, 1,244 endpoints   -122.1 ps, 1,043 endpoints
Hold, worst of every view          -8.9 ps (FF, rx_data)       -1.6 ps (shift SS, scan_in)
Hold endpoints that miss           17                          3
Slew at SS, TT, FF                 342, 28, 34 pins            19, 4, 2 pins
Capacitance                        2 to 3 pins in each view    passes
IR drop VDD / VSS                  2.09% / 2.24%               1.36% / 1.20%
clk_core insertion at SS           437 ps                      411 ps
Skew outside the offsets           75 / 74 ps                  82 / 83 ps
tag_stage_one offset error         41 / 43 ps                  56 / 46 ps
line_buffer_read offset error      19 / 24 ps                  14 / 24 ps
Idle power                         36.3%                       35.5%
=================================  ==========================  ==========================

What it shows
-------------

- **Hold at the inputs** is met: the one-corner repair of run grt-11 took the rx inputs from -8.9
  ps to passing. The three endpoints that miss, by 0.01 and 1.6 ps, are scan inputs.
- **Slew and capacitance**: the margin of the global-route repair took slew from 342 pins to 19 at
  SS and cleared capacitance, but did not meet the limit.
- **IR drop**: grid B takes VDD from 2.09% to 1.36% and VSS from 2.24% to 1.20%, within the 2% of
  the rail but not, on VDD, within the block's 1.25%.
- **Setup at SS** is 23.7 ps worse than on the previous layout, and the clock tree's skew and the
  tag_stage_one offset are worse too, while its insertion delay is 26 ps shorter. Which of grid
  B, the slew margin and the new placement moved them was not traced.
