route-09: synthesis to GDS from a clean checkout in one session
================================================================

The flow of commit d0e7a59 ran in a clean clone with an empty build folder, from synthesis to GDS
and on into the sign-off run (signoff-03)::

   make signoff ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14 ROUTE_THREADS=12 GRT_HOLD_MARGIN=0

It is the first full run with the clock-gate clones and batch shift hold of run hold-01 and with
the tie-cell separation of commit cd33361. The run started at 21:51 on 2026-12-23 and wrote the GDS
at 01:10, and its final timing reports ended at 01:44. Two placement runs and short bench runs
shared the machine until the router started.

What the tools said
-------------------

Stage times::

   flow: synth took 631 s
   flow: pdn took 303 s
   flow: place took 1038 s
   flow: cts took 1311 s
   flow: shift_hold took 738 s
   flow: grt took 1424 s
   flow: route took 5800 s
   flow: finish took 1527 s
   flow: final_func took 639 s
   flow: final_shift took 537 s

Placement, tree and shift hold::

   [INFO RSZ-0042] Inserted 712 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 89 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0046] Found 3504 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6591 hold buffers.
   cts: hold repair took 634 s
   shift_hold: pass 1: 6757 scan inputs under 20.0 ps
   shift_hold: 6762 buffers on scan inputs took 190 s
   shift_hold: after repair: worst hold 19.4 ps, worst setup 364.9 ps

Global and detailed routing::

   route: global route overflow 0
   route: global route: setup wns -704.3 ps, tns -3389020.6 ps, worst hold -9.8 ps
   [INFO RSZ-0046] Found 40 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 41 hold buffers.
   route: after repair: setup wns -704.3 ps, tns -3377925.9 ps, worst hold 0.0 ps
   [INFO DRT-0199]   Number of violations = 96258.
   [INFO DRT-0267] cpu time = 11:46:05, elapsed time = 01:12:31, memory = 45275.59 (MB), peak = 47810.17 (MB)

Final database, extracted::

   Design area 46355 um^2 64% utilization.
   cells 230856 fill 797952
   final func clk_core setup SS: wns -736.6 ps, tns -3606048.8 ps, 10253 failing endpoints
   final func clk_core hold SS: wns -0.1 ps, tns -0.1 ps, 1 failing endpoints
   final func clk_core hold FF: wns -13.4 ps, tns -268.4 ps, 79 failing endpoints
   final func rx_clk setup SS: wns 156.8 ps, tns 0.0 ps, 0 failing endpoints
   final func rx_clk hold FF: wns 2.8 ps, tns 0.0 ps, 0 failing endpoints
   final shift scan_clk setup SS: wns 5299.2 ps, tns 0.0 ps, 0 failing endpoints
   final shift scan_clk hold SS: wns 19.0 ps, tns 0.0 ps, 0 failing endpoints
   final shift scan_clk hold FF: wns -13.4 ps, tns -190.1 ps, 49 failing endpoints

The second count is a query of final.odb that leaves out filler, decap and tap cells.
The worst paths and pins of the final reports::

   u_scheduler.best_key[146]_reg to u_scheduler.count[1358]_reg    -736.55 (clk_core setup, SS)
   u_reassembly.g_context[1].u_context.g_128x64.u_macro/wdata_in[16]  -13.37 (hold, FF)
   _292004_/B    320.00  406.40  -86.40 (VIOLATED)    (max slew, SS; 421 pins over)
   _265018_/Y     23.04   26.82   -3.78 (VIOLATED)    (max capacitance, SS; 1 pin over)

Diagnosis
---------

Synthesis to global routing took 4,479 s at fourteen threads, and the router's first iteration
72 minutes at twelve, against 7,274 s in run route-07. The whole flow to its final reports took
3 hours 53 minutes, so a sign-off run of about four hours no longer fits in the same eight-hour
session.

The tie cells took the reset synchronizers' 21.5 ns slew off the list. The worst slew is now 86 ps
over the 320 ps limit, on nets that one router iteration left long, and 421 pins are over at SS.

With hold repair at 0 ps of margin at global route, 40 endpoints needed 41 buffers, and the
router's detours then left 79 clk_core endpoints and 49 shift endpoints short at FF, by up to
13.4 ps. The worst are the write-data pins of the context register file (fakeregfile_128x64),
which the flow repairs with the flops' margin and not the 50 ps that the macros' pins need.

Setup stays with the scheduler, now from best_key into the channel counts, 736.6 ps short at SS.
The router's violations are on M2 above all (38,244 end-of-line keep-out markers and 9,303 of its
13,337 shorts), at 64% utilization of the core.

Against run route-07
--------------------

=============================== ================ ================
Figure                          route-07         route-09
=============================== ================ ================
Flow time to GDS                about 8 h 15 min 3 h 19 min
Global-route hold buffers       2,961            41
Router violations, one pass     104,491          96,258
Router shorts                   14,824           13,337
clk_core setup, SS              -726.5 ps        -736.6 ps
clk_core hold, FF               -15.8 ps         -13.4 ps
Shift hold, SS                  -15.1 ps         +19.0 ps
Shift hold, FF                  -7.9 ps          -13.4 ps
rx_clk setup, SS                +149.8 ps        +156.8 ps
Pins over slew, SS              329              421
Worst slew, SS                  21.5 ns          406 ps
Utilization of the core         66%              64%
=============================== ================ ================

Route-07 ran its stages over two sessions, so its flow time is the sum of its stage times.

Next
----

A hold margin of about 15 ps at global route, the macros' own hold margin on their input pins,
and an ECO round on the routed database are the next steps for hold. Setup and the router's
violations follow from the cell count (signoff/pending, iarb:size).

Not run
-------

Detailed routing was ended after its first iteration, and no ECO ran. The scan balance of commit
fc93217 came after this run, so its chains are still one for each clock domain.
