grt-11: the held-discard repair to global route, with grid B, hold at one corner and a slew margin
===================================================================================================

The RTL of commit 98351bb (the wait for a discard's lines lasts until a line is free, run
buffer-02) went from synthesis to global route, with three changes to the flow:

- **Grid B** (commit d484381): the core grid's M5 pairs stand every 5.4 um instead of 10.8 um,
  which halved the flow's drop estimate at the clock buffers beside the macro halos in runs ir-02
  and grt-09.
- **A slew and capacitance margin** at global route (commit 30c45bb): ``repair_design
  -slew_margin 25 -cap_margin 20``, since 342 pins ended over the slew limit after routing in run
  signoff-04, where the extraction gives nets above 10 fF 14% more capacitance than the estimate
  (run rc-01).
- **Hold at one corner** (commits 30c45bb and 4bd5269): ``flow/grt_hold.tcl`` repairs hold again
  after the global-route stage, in one session for each of func FF, func SS, func TT and shift FF.
  With SS and FF loaded together, the rx inputs' input delays, which count from a reference pin,
  take that pin's slow latency at FF too. On the global route of run grt-07 a session with FF
  alone showed the rx inputs 5.1 ps short, where the session with both corners had them above
  13.8 ps, and sign-off later found 8.9 ps.

It ran as the first part of ``make signoff ECO=0 ROUTE_ANYWAY=1 THREADS=11 BACKEND_THREADS=11
ROUTE_THREADS=10`` at commit 4bd5269, after ``make place THREADS=10``.

What the tools said
-------------------

::

   164437 cells after synthesis
   pdn: M5 pairs every 5.4 um from x = 2.160 um, one at 23.760 um beside the FIFO halo at 24.160 um
   place func clk_core: wns -18.4 ps, tns -332.1 ps, 50 failing endpoints
   skew: pass 4: clk_core latest register 379 ps at SS, target 363 ps
   skew: tag_stage_one SS: scheduled -40 ps, achieved -53 to -24 ps, off by 16 ps
   skew: line_buffer_read FF: scheduled -45 ps, achieved -61 to -53 ps, off by 16 ps
   cts_repair: built trees: setup wns -71.2 ps, tns -40442.9 ps, worst hold -42.4 ps
   cts_repair: after repair: setup wns -12.3 ps, tns -163.8 ps, worst hold 9.2 ps
   route: global route overflow 0
   route: global route: setup wns -96.9 ps, tns -14961.6 ps, worst hold -10.0 ps
   [INFO RSZ-0034] Found 861 slew violations.
   [INFO RSZ-0038] Inserted 729 buffers in 368 nets.
       final |      23 |     369 |       63 |      0 |    41 |    +0.0% |  -19.932 |     -133.1 |     -420.5 |     42 | u_scheduler.g_hit\[130\].hit_reg/D
   [INFO RSZ-0032] Inserted 1720 hold buffers.
   route: repair took 3228 s
   route: after repair: setup wns -27.4 ps, tns -588.4 ps, worst hold 10.9 ps
   grt_hold: func FF before repair: worst hold 10.9 ps, worst setup 163.0 ps
   [INFO RSZ-0032] Inserted 15 hold buffers.
   grt_hold: func FF after repair: worst hold 15.0 ps, worst setup 152.3 ps
   grt_hold: func SS after repair: worst hold 18.5 ps, worst setup -27.1 ps
   grt_hold: func TT after repair: worst hold 15.5 ps, worst setup 97.8 ps
   grt_hold: shift FF after repair: worst hold 15.0 ps, worst setup 718.0 ps

===================================  ========================  ==========================
Figure                               grt-07 (commit 27a3cd0)   grt-11 (commit 4bd5269)
===================================  ========================  ==========================
Setup after placement                -29.4 ps                  -18.4 ps
Setup after the clock-stage repair   -34.6 ps                  -12.3 ps
Setup at global route, unrepaired    -76.3 ps                  -96.9 ps
Setup after the global-route repair  -0.9 ps                   -27.4 ps (TNS -588.4 ps)
Hold after the global-route stages   13.8 ps (both corners)    15.0 ps (FF alone)
Global-route stage                   2,364 s                   3,542 s, and 542 s at one
                                                               corner
===================================  ========================  ==========================

What it shows
-------------

- The slew margin finds 861 slew and 6 capacitance violations on the estimate and inserts 729
  buffers. The setup repair after it stops at -19.9 ps on 42 endpoints, and the 1,720 hold buffers
  take it to -27.4 ps, inside the 30 ps at which detailed routing starts.
- With one corner loaded the rx inputs are at 10.9 ps at FF before the new stage and 15.0 ps
  after it, with 15 hold buffers. SS, TT and shift FF needed none.
- The setup cost of grid B and the slew margin was not separated: grt-09 put 9 ps on grid B alone.
