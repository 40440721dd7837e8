signoff-02: sign-off run on the GDS of run route-07
===================================================

``make signoff ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14 ROUTE_THREADS=12 GRT_HOLD_MARGIN=0`` in the clean
clone of run route-07 (commit 86a22dd) went on from the GDS to ``signoff run signoff/iarb.toml -j 14 --record``,
with the project's own checks beside it. The run started at 18:09 on 2026-12-23. It judges func and shift at SS,
TT and FF.

The clone lies outside the project's usual folder, so the lock check found no lock to compare and gave N/A; the
lock is compared by the CI's run and by any run from the project's own folder.

What the tool said
------------------

The verdicts printed by the last commit, in their order, with the misses (shortened)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock to compare beside the clone; the line is shortened here)
   PASS  design       14 of 14 items passed, 81 s
   OPEN  size         1 of 2 items passed, 86 s
           fail cells: 1.6327e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  bench        16 of 16 items passed, 193 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 782 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  grid         7 of 7 items passed, 886 s
   PASS  mutants      2 of 2 items passed, 1145 s
           note: survivor 1 (all): rtl/iarb_link_queue.sv:54: bit 0 of 'index[i]' inverted
           note: survivor 94 (control): rtl/iarb_reassembly.sv:289: u_reassembly.s1_eop stuck at 0
           note: survivor 106 (control): rtl/iarb_reassembly.sv:290: '!ctx_previous[0]' stuck at 0
   PASS  crossings    7 of 7 items passed, 1186 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  gatesim      22 of 22 items passed, 1673 s
   OPEN  lvs          6 of 7 items passed, 3116 s
           fail shorts: 6784 shorts: VDD to VSS to _000116_ to _000134_, rx_data[121] to rx_data[122],
                net86516 to npu_data[158], net67788 to rx_data[437], net77655 to rx_data[498] and 6779 more
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
                 device was extracted
   OPEN  drc          3 of 20 items passed, 3667 s
           fail rule/M4.S.2: 421 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M4.AUX.3: 143 of 'M4 may not bend'
           fail rule/M4.S.1: 125 of 'Min. vertical spacing between M4 : 24nm'
           fail rule/M5.S.2: 22 of 'Min. vertical spacing between M5 : 40nm'
           fail rule/M6.AUX.3: 10, M3.S.6: 9, M2.S.6: 6, M7.AUX.3: 6, M6.S.1: 4, M7.S.2: 2, V1.S.3: 1,
                V3.S.1: 1, and 5 more in report.json
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
           note: 54447 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  rtl          6 of 6 items passed, 3696 s
   PASS  placement    4 of 4 items passed, 3950 s
   PASS  macros       19 of 19 items passed, 8275 s

The timer's own reports, read from ``timing/MODE/CORNER/*.rpt`` of the run's folder at 20:49, after
the six views had been written and before the run judged them (so these are report figures, not
verdicts)::

   view        worst setup   worst hold   pins over slew   pins over capacitance
   func SS     -726.5 ps     -7.2 ps      316              2
   func TT     -184.2 ps     -2.5 ps       84              2
   func FF      +26.9 ps    -15.8 ps      133              2
   shift SS    +195.2 ps     -9.9 ps      316              2
   shift TT    +418.6 ps     -2.5 ps       84              2
   shift FF    +542.5 ps    -15.8 ps      133              2

   -0.7265 u_scheduler.g_tags[1].u_tags.tags[64]_reg to u_scheduler.best_key[28]_reg (func SS)
   -0.3023 core_rst_n to u_core_reset_sync.first_stage_reg (func SS, the reset's max_delay path)
   u_core_reset_to_rx.reset_reg/RESETN  0.320000  21.519884  -21.199883 (VIOLATED) (max slew, SS)
   func FF hold: u_issue.u_output.g_skid[1].entry_data[109]_reg to u_issue.u_output.out_data[109]_reg
   shift SS hold: scan_in[6] to u_scheduler.g_tags[13].u_tags.tags[36]_reg

The sign-off timer's clk_core setup at SS equals the flow's final report (-726.5 ps) and its func
hold at FF the flow's (-15.8 ps). The reset path is 302 ps late at SS, against 535 ps in signoff-01.
The worst shift hold is now the scan_in port into its chain's first flop, which the port's input
delay sets, no longer the XOFF stop flags.

The three surviving mutants are those of run mutants-02, still without a test that kills them.

Against run signoff-01
----------------------

The 6,784 shorts (6,158 in signoff-01) follow from the router's 14,824 shorts after its one
iteration (run route-07); one of them joins VDD to VSS. The deck finds 17 rules broken that stock blocks
keep, against 13 in signoff-01, in the same 157 windows, the most on M4 (spacing and bends), where the
router's one iteration left its violations.

Crossings passes now, with the [[crossing]] entries that were added after signoff-01. The size check
counts 163,270 cells on the RTL of commit 5f1b432, which has the grants fix, against 165,350 on the frozen
netlist; it stays open.

Not yet printed
---------------

At the last commit, 20:50, the run had not printed power, ir, parasitics,
electrical, corners, slack, routing, clocks, sdc, constrained, exceptions, levels, goals, faults or
record, and the own checks had not ended. The working session ends at 21:25, which stops the run, so
those checks have no verdict from this run, runs/signoff.csv was not written, and the issue's sign-off
stays open (signoff/pending, row signoff-run).
