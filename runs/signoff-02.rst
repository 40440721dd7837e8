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
   N/A   lock         there is no ../shared/lock, so nothing was compared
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

At the last commit the run had not printed power, ir, parasitics,
electrical, corners, slack, routing, clocks, sdc, constrained, exceptions, macros, levels, goals, faults or
record, and the own checks had not ended.
