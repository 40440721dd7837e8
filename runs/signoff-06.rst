signoff-06: sign-off run on the GDS of run eco-09
=================================================

The GDS of run eco-09 (the ECO's route of run eco-08 with threshold-voltage swaps on it, flow of
commit 21cf4f8) went to the sign-off run and the project's own checks, with the pending rows of
commit 31644d6, set from the flow's final reports::

   make signoff ROUTE_ANYWAY=1 THREADS=14          (21:35 UTC; every stage up to date)

An earlier start of the same command on the GDS of run eco-08 was stopped after its first
checks (lock, size, design, structure, bench, equiv and rtl had passed), once the swap stage
had shown that it mends hold and insertion delay.

What the tool said
------------------

::

   PASS  lock, design, size, bench, structure, coverage, equiv, mutants, gatesim, rtl, crossings,
         placement, grid, power, parasitics, corners, ir, exceptions, constrained, clocks, sdc
   FAIL  drc          2 of 9 items passed, 1285 s
           fail gds/wires: 30 wires, vias or pins of the database are missing from the GDS
           fail rule/V1.M2.EN.2: 42618 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 5355, rule/M2.S.6: 1638, rule/V1.S.3: 59, rule/M2.S.2: 6, rule/M4.S.2: 2
   OPEN  electrical   7 of 13 items passed, 3332 s
           fail slew/func/SS: 3 pins over; worst place26199/A 0.3463 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place26199/A 0.33 ns
           fail slew/func/FF: 1 pins over; worst place26199/A 0.3217 ns
           (shift as func)
   OPEN  slack        41 of 42 items passed, 3346 s
           fail setup/func/SS: -0.091224 ns, u_scheduler.grant_select_copy[31]_reg/QN to
                u_scheduler.g_hit[168].hit_reg/D; 365 of 58305 endpoints miss, by 6.372 ns in all
   PASS  ir           2 of 2 items passed, 5021 s     (VDD 1.16%, 8.14 mV; VSS 1.20%, 8.38 mV)
   FAIL  lvs          5 of 7 items passed, 5129 s
           fail gds/wires: 30 wires, vias or pins of the database are missing from the GDS
           fail shorts: 1 shorts: net16758 to net16781

Later lines::

   PASS  macros       19 of 19 items passed, 6606 s
   FAIL  routing      3 of 25 items passed, 7745 s
           fail rules/Corner_Spacing/M3: 22221 ..., rules/Min_Area/M2: 39283 ..., and other rules
           fail rules/Short/M2: 1: net16758 and net16781 at 99.612 275.283 um
           fail shorts: 1 shorts: net16758 to net16781 on M2 at 99.612 275.283 um
           fail pending/rules: nothing fails under the pending row iarb:routing:rules: remove the row
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL iarb (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, electrical

The routing check passes opens, inside and top_layer. The row ``iarb:routing:rules`` named no
item, since the check names its items by rule and layer; the rows now name
``rules/Short/M2``.

The project's own checks
------------------------

=============  ======  ======================================================================
Check          Result  Figures
=============  ======  ======================================================================
xstate         PASS    no unknown control output in 1,799 cycles
scan-shift     PASS    16 chains of 1,734 to 1,735 flops shift through the final netlist
power-ratio    FAIL    idle 13.800 mW, full load 39.146 mW of standard cells: 35.3% (limit 15%)
clock-report   FAIL    clk_core 373 ps at SS (limit 350); skew outside the offsets 51 ps at
                       SS and 59 ps at FF (limit 80, pass); tag_stage_one off by up to 27 ps
                       (SS) and 31 ps (FF), line_buffer_read by 18 ps at FF (tolerance 15);
                       rx_clk 306 ps
cell-report    PASS    hold buffers 2.8% of cell area (11,274 cells), SLVT 2.6% of cells
                       (5,436)
=============  ======  ======================================================================

Against the GDS before the ECO
------------------------------

=================================  ==========================  ==========================
Figure                             signoff-05 (route-16)       signoff-06 (eco-09)
=================================  ==========================  ==========================
Setup at SS                        -122.1 ps, 1,043 endpoints  -91.2 ps, 365 endpoints
Hold, worst of every view          -1.6 ps (shift SS)          met in every view
Slew pins over, SS / TT / FF       19 / 4 / 2                  3 / 1 / 1
IR drop VDD / VSS                  1.36% / 1.20%               1.16% / 1.20%
clk_core insertion at SS           411 ps                      373 ps
Skew outside the offsets, SS/FF    82 / 83 ps                  51 / 59 ps
tag_stage_one offset error, SS/FF  56 / 46 ps                  27 / 31 ps
line_buffer_read offset error, FF  24 ps                       18 ps
DRC and LVS                        pass                        fail (patches lost, 1 short)
=================================  ==========================  ==========================

What it shows
-------------

- **The ECO and the swaps gave the layout that the timing bars asked for**, except the offsets:
  setup at SS 31 ps better than on route-16, hold met in every view, skew within 80 ps,
  insertion delay under 380 ps and the drop within the block's 1.25% on both rails.
- **The swap stage lost the router's patches.** It extracted the route and then wrote its
  database, and extraction drops the patches, so DRC broke V1 enclosure and corner spacing
  across the windows, and 30 wires of the database did not reach the GDS. Run eco-10 keeps
  them; its GDS passes the drc check alone and has not been through a full run.
- **The one short of the ECO's route is real**: LVS traces net16758 to net16781, where the
  router's last marker stood.
- Slew fails on one net only, the 53 fF net into place26199, place26196 and place26195.
