signoff-01: first full sign-off run, on the GDS of run route-05
===============================================================

This is the first ``signoff run signoff/iarb.toml --record`` on a routed database and a GDS,
started by ``make signoff ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14`` on the build of run
route-05 at commit 75c966e. The database is the dirty one of that run: one router iteration, no
hold ECO. The run judges func and shift at SS, TT and FF.

What the tool said
------------------

The verdict of each check, in the order printed::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 315 s
   FAIL  crossings    1 of 2 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  gatesim      22 of 22 items passed, 810 s
   FAIL  drc          3 of 16 items passed, 1247 s
   PASS  rtl          6 of 6 items passed, 1329 s
   N/A   antenna      the kit has no antenna rules
   PASS  power        5 of 5 items passed, 2630 s
   PASS  grid         7 of 7 items passed, 2709 s
   FAIL  lvs          6 of 7 items passed, 3290 s
   PASS  placement    4 of 4 items passed, 3306 s
   PASS  parasitics   3 of 3 items passed, 4181 s
   FAIL  electrical   1 of 13 items passed, 4184 s
   PASS  corners      11 of 11 items passed, 4184 s
   FAIL  slack        32 of 42 items passed, 4185 s

The misses, as the tool gave them (shortened)::

   fail unlisted/func: 274 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
        u_core_reset_sync.reset_reg (clk_core), ...
   fail rule/M4.S.2: 369 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
   note: the deck ran on 157 of the die's 782 windows; --seed draws others
   fail shorts: 6158 shorts: VDD to VSS to _000025_ to _000197_, ...
   fail slew/func/SS: 26751 pins over; worst u_reassembly.line_bad[408]_reg/SE 934.6 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _300865_/Y 122.7 fF (at most 92.16)
   fail recovery/func/SS: -0.53452 ns (at least 0), rx_rst_n to u_rx_reset_to_core.first_stage_reg/SETN
   fail setup/func/SS: -0.92912 ns (at least 0), u_scheduler.g_tags[15].u_tags.tags[64]_reg/QN to
        u_scheduler.best_key[281]_reg/D; 10435 of 53976 endpoints miss
   fail setup/func/FF: -0.072463 ns (at least 0); 28 of 53976 endpoints miss
   fail hold/func/FF: -0.01923 ns (at least 0); 118 of 53710 endpoints miss
   fail hold/shift/SS: -0.32869 ns (at least 0), u_xoff.stop_core[200]_reg/QN to
        u_xoff.u_stop_to_rx.first_stage[200]_reg/D; 789 of 53976 endpoints miss

The supply analysis of VDD (``ir/VDD.log`` of the run)::

   Worstcase IR drop: 6.27e-02 V
   Percentage drop  : 8.96 %

Diagnosis
---------

The router's violations account for the DRC rules, the 6,158 shorts and probably most of the drop,
since one of the shorts joins VDD to VSS. They follow from ending detailed routing after one
iteration (run route-05).

The 26,751 slew misses are the scan-enable net. The flow's SDC holds ``scan_en`` at 0 by case
analysis, so repair_design treats its net as a constant and never buffered its 25,696 loads. The
same setting hides the shift paths from hold repair, which gives the 789 hold misses in shift. The
fix for both is a flow SDC that leaves ``scan_en`` and ``test_mode`` free, with the modes' case
analysis kept in ``constraints/func.sdc`` and ``constraints/shift.sdc`` for the sign-off run.

Setup on clk_core is the scheduler's stage-1 minimum, as at global route. Hold in func misses by
19 ps at FF because no ECO ran.

The crossings check failed because the configuration listed no crossing. Entries for the Gray
write pointer, the FIFO's reset handshake flags, the XOFF stop flags and the two resets were added
after the run (signoff/iarb.toml, commit 3ca5b48), and ``signoff run ... --only crossings`` on the same netlist then
passed, in a folder of its own.

What was not run or not finished
--------------------------------

The run did not finish within the working session. Its timing audit, on one thread, took 38
minutes for func at SS (115,823 lines in ``timing/func/SS/audit.tsv``) and had written 56,572 lines
for shift at SS after 16 minutes, at about 180 lines a minute, when the session ended. So routing,
ir (VSS), clocks, sdc, constrained, exceptions, macros, levels, goals, faults and record were never
printed, no verdict line was given, and runs/signoff.csv was not written. The drop of VDD above
comes from the tool's own log of that check, before its verdict. The make target's loop of own
checks was stopped with the run's parent shell, so that an RTL change could land while the run went
on. The project's own checks were run by hand on the same
final database (``scripts/scan_shift.sh``, ``scripts/power_ratio.sh``, ``make clock-report`` and
``make cell-report`` with ``REPORT_STAGE=final``), and their figures stand in the README and in
signoff/pending.
