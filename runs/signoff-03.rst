signoff-03: sign-off run on the GDS of run route-09
===================================================

``make signoff ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14 ROUTE_THREADS=12 GRT_HOLD_MARGIN=0`` in a clean
clone of commit d0e7a59 went on from the GDS of run route-09 to ``signoff run signoff/iarb.toml -j 14 --record``
at 01:44 on 2026-12-24, with the project's own checks beside it. The run judges func and shift at SS, TT and FF.

What the tool said
------------------

The verdicts printed by 04:35, in their order, with the misses (shortened; electrical gives the same
figures in shift as in func, and TT lies between)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 76 s
           fail cells: 1.6327e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  design       14 of 14 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 196 s
   PASS  structure    6 of 6 items passed, 227 s
   PASS  placement    4 of 4 items passed, 288 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  equiv        6 of 6 items passed, 614 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor
   PASS  mutants      2 of 2 items passed, 1123 s
   PASS  crossings    7 of 7 items passed, 1255 s
           note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
   PASS  gatesim      22 of 22 items passed, 1758 s
   OPEN  drc          3 of 16 items passed, 2672 s
           fail rule/M2.S.6 2, M3.S.6 8, M3.W.1 2, M4.AUX.3 124, M4.S.1 104, M4.S.2 282,
                M5.S.2 8, M6.AUX.3 4, V3.S.1 2, V3.S.2 7, V4.S.1-2-3 56, V5.S.1-2-3 3, 1 more
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeregf
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
           note: 52028 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  rtl          6 of 6 items passed, 2783 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor
   OPEN  lvs          6 of 7 items passed, 5805 s
           fail shorts: 6281 shorts: VDD to VSS to _000167_ to _000366_, _003158_ to rx_data[103], fifo_write_wor
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeregf
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  power        5 of 5 items passed, 7086 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeram7_256x32, fakeregfile_128x64, fakeregfile_64x64 is only wh
   PASS  grid         7 of 7 items passed, 7421 s
   OPEN  electrical   1 of 13 items passed, 8224 s
           fail slew/func/SS: 418 pins over; worst _292004_/B 0.3977 ns (at most 0.32), _293080_/B 0.3973 ns (at
           fail capacitance/func/SS: 1 pins over; worst _265018_/Y 26.59 fF (at most 23.04)
           fail slew/func/FF: 237 pins over; worst _292004_/B 0.4064 ns (at most 0.32), _293080_/B 0.406 ns (at m
           fail capacitance/func/FF: 1 pins over; worst _265018_/Y 26.82 fF (at most 23.04)
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 8239 s
   OPEN  slack        33 of 42 items passed, 8256 s
           fail recovery/func/SS: -0.055775 ns (at least 0), core_rst_n to u_core_reset_sync.first_stage_reg/SETN
           fail setup/func/SS: -0.73655 ns (at least 0), u_scheduler.best_key[146]_reg/QN to u_scheduler.count[13
           fail hold/func/SS: -0.019098 ns (at least 0), scan_in[0] to u_rx_input.port_data[10]_reg/SI; 2 of 5476
           fail setup/func/TT: -0.24325 ns (at least 0), u_scheduler.grant_group[12]_reg/QN to u_scheduler.count[
           fail hold/func/TT: -0.012891 ns (at least 0), scan_in[0] to u_rx_input.port_data[10]_reg/SI; 3 of 5476
           fail hold/func/FF: -0.013366 ns (at least 0), u_reassembly.ctx_write_word[16]_reg/QN to u_reassembly.g
           fail hold/shift/SS: -0.000138 ns (at least 0), u_issue.u_output.g_skid[2].entry_data[403]_reg/QN to u_
           fail hold/shift/TT: -0.003205 ns (at least 0), u_issue.u_output.g_skid[0].entry_data[305]_reg/QN to u_
           fail hold/shift/FF: -0.013366 ns (at least 0), u_reassembly.ctx_write_word[16]_reg/QN to u_reassembly.
           note: paths that touch fakeram7_256x256, fakeram7_256x32, fakeregfile_128x64 and 1 more are estimates:
   PASS  corners      11 of 11 items passed, 8256 s
           note: one set of RC rules serves the slow and the fast corner

The slack check in full:

=========================  ============  ======================  ===========================================================
Item                       Worst         Endpoints that miss     Worst path
=========================  ============  ======================  ===========================================================
setup func SS              -736.6 ps     10,253 of 55,028        u_scheduler.best_key[146]_reg to u_scheduler.count[1358]_reg
setup func TT              -243.3 ps     4,758 of 55,028         u_scheduler.grant_group[12]_reg to u_scheduler.count[1358]_reg
setup func FF              met
hold func SS               -19.1 ps      2 of 54,762             scan_in[0] to u_rx_input.port_data[10]_reg/SI
hold func TT               -12.9 ps      3 of 54,762             scan_in[0] to u_rx_input.port_data[10]_reg/SI
hold func FF               -13.4 ps      80 of 54,762            u_reassembly.ctx_write_word[16]_reg to the context file's wdata_in[16]
hold shift SS              -0.1 ps       1 of 55,028             u_issue.u_output.g_skid[2] entry_data[403] to [395] (SI)
hold shift TT              -3.2 ps       2 of 55,028             u_issue.u_output.g_skid[0] entry_data[305] to [304] (SI)
hold shift FF              -13.4 ps      79 of 55,028            as hold func FF
recovery func SS           -55.8 ps      4 of 8                  core_rst_n to u_core_reset_sync.first_stage_reg/SETN
=========================  ============  ======================  ===========================================================

Setup in shift and recovery at TT and FF pass. Against signoff-02's timer reports on route-07's
GDS, setup at TT is 59 ps worse and the reset's recovery 246 ps better, with clk_core's insertion
delay down from 850 to 589 ps.

The timer's own reports, read from ``timing/MODE/CORNER/*.rpt`` of the run's folder at 04:00, after
five of the six views had been written and before the run judged them (report figures, not
verdicts)::

   view        worst setup   worst hold   pins over slew   pins over capacitance
   func SS     -736.6 ps     -19.1 ps     419              2
   func TT     -243.2 ps      -3.2 ps     202              2
   shift SS    +438.3 ps      -0.1 ps     419              2
   shift TT    +594.8 ps      -3.2 ps     202              2
   shift FF    +684.7 ps     -13.4 ps     238              2

   -0.7366 u_scheduler.best_key[146]_reg to u_scheduler.count[1358]_reg (func SS)
   -0.0191 scan_in[0] to u_rx_input.port_data[10]_reg (func SS hold)

The func TT setup report's first path is the reset's max_delay path from core_rst_n, which meets
its bound there. At SS the worst hold is the scan_in[0] port into the first flop of its chain.
The sign-off's SDC counts the port's input delay from the clock pin of
u_xoff.u_stop_to_rx.first_stage[117]_reg, which the tree reaches at 333 ps, while the capturing
flop sits behind the rx input's clock gate and is clocked at 397 ps. The data arrives through one
input buffer at 396 ps, 19.1 ps before the hold requirement. The flow's final report gives -0.1 ps
of func hold at SS, so its own reference pin for the port differs; that was not traced further.

The mutant check runs the bench of commit d0e7a59, which has no links run yet, so its three survivors
are those of run mutants-02. The DRC deck finds 13 rules broken that stock blocks keep, against 17 on
the GDS of run route-07, in the same 157 windows. The 6,281 shorts (6,784 in signoff-02) follow from
the router's 13,337 after its one iteration, and one of them joins VDD to VSS.

The project's own checks
------------------------

They ran beside the sign-off run on route-09's final database, and ended by 03:30::

   xstate: PASS, no unknown control output in 1799 cycles
   scan: chains of 1087 to 1650 flops, 34.1% apart, limit 10.0%
   scan-shift: FAIL, SCAN FAIL 1 checks failed
   power-ratio: idle is 54.6% of full load, limit 15%
   clock: clk_core SS insertion delay 589 ps at the latest sink, mean 481 ps, limit 350 ps: FAIL
   clock: clk_core SS skew outside scheduled offsets 167 ps (422 to 589), limit 80 ps: FAIL
   clock: rx_clk SS insertion delay 435 ps at the latest sink, mean 355 ps, limit 350 ps: FAIL
   clock: rx_clk SS skew outside scheduled offsets 198 ps (237 to 435), limit 80 ps: FAIL
   clock: offset link_read SS scheduled -80 ps, achieved 4 to 6 ps over 2 pins, off by up to 86 ps, tolerance 15 ps: FAIL
   cell: hold buffers 1.6% of cell area (6957 cells, 507.2 um2), limit 10%: PASS
   cell: SLVT cells 0.0% of cells (0), limit 35%: PASS
   cell: utilization 63.9% of a 72573 um2 core (floorplan start 52%)

Every chain shifts its pattern. The scan check fails on balance alone, since this commit predates the
lockup-latch chain of run scan-02.

The supply analysis of VDD (``ir/VDD.log`` of the run, written at about 05:15, before the ir
check's verdict)::

   Worstcase voltage: 6.37e-01 V
   Worstcase IR drop: 6.32e-02 V
   Percentage drop  : 9.03 %

Not yet printed
---------------

At 05:20, ir, routing, clocks, sdc, constrained, exceptions, macros, levels, goals, faults and record
had printed no verdict. The timer's audit of the six views runs one view at a time on one thread.
The shift SS audit ran from 04:05 to about 04:54 (116,860 lines), the VDD analysis then took
about 20 minutes, and the func SS audit started at about 05:15. The working session ends at 05:48, which stops the run. Whatever of these checks
had not printed by this record's last commit has no verdict from this run, and runs/signoff.csv
is not written unless the run ends.

The run's end
-------------

The same ``make signoff`` was started again at 06:17 in the same clone. Every flow stage was
skipped by its input stamp, so the sign-off run began at once, and it ended at about 11:55 with
the verdict below (later checks only; the earlier ones gave the figures above)::

   FAIL  clocks       7 of 13 items passed, 14457 s
           fail port_skew/func/SS/clk_core: 0.07792 ns (at most 0.05555), u_issue.u_output.out_data[226]_reg/CLK at 0.5591, mean 0.4812; 120 of 579 port registers over
           fail port_skew/func/SS/rx_clk: 0.079776 ns (at most 0.0588), u_rx_input.port_data[385]_reg/CLK at 0.4352, mean 0.3554; 59 of 551 port registers over
           fail slew/func/TT: 126.83 ps (at most 60), u_scheduler.g_tags[7].u_tags.tags[1]_reg/CLK; 386 of 25834 pins over
   PASS  constrained  19 of 19 items passed, 14457 s
   PASS  sdc          24 of 24 items passed, 14459 s
   PASS  exceptions   3 of 3 items passed, 14454 s
   PASS  power        5 of 5 items passed, 15142 s
   PASS  macros       19 of 19 items passed, 15950 s
   FAIL  ir           0 of 2 items passed, 16378 s
           fail drop/VDD: 9.0337 % (at most 2), 63.2 mV at u_rx_fifo.g_macro[0].u_regfile.g_64x64.u_macro (30.34, 107.616)
           fail drop/VSS: 8.5959 % (at most 2), 60.2 mV at u_rx_fifo.g_macro[2].u_regfile.g_64x64.u_macro (30.34, 137.616)
   FAIL  routing      3 of 37 items passed, 20249 s
           fail rules/Lef58EolKeepOut/M2: 38022 ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iarb (not signed off): 20 passed; failed: routing, ir, clocks; open: size, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks, ir and routing fail rather than stand open because commit d0e7a59 has no pending row
for them. Rows iarb:clocks:port_skew/*, iarb:clocks:slew/*, iarb:routing and the VSS figure of
iarb:ir were added after the run. The run wrote runs/signoff.csv, which is copied from the clone.
The own checks ended as before (xstate PASS, cell report PASS, scan shift, power ratio and clock
report FAIL with the figures above).
