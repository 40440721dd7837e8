route-08: the head of main with clock-gate clones and batch shift hold
======================================================================

The flow of commit 056d6d0 (clock-gate clones of run clock-03, batch shift hold of run hold-01, the
global-route hold margin of run route-07) from an empty build folder, with the settings of run
route-07::

   make gds ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=4 ROUTE_THREADS=8 GRT_HOLD_MARGIN=0

Synthesis to the clock stage ran at commit b5d9a0e (run hold-01), whose files for those stages are
the same, so their stamps held. The router was first started at six threads while run route-07's
router still ran, stopped after a few minutes to leave that run the memory, and started again at
eight threads; the machine then shared it with sign-off run signoff-02 and was in swap. The tie-cell
change of commit cd33361 came after this run's placement and is not in it.

What the tools said
-------------------

Stage times::

   flow: synth took 352 s
   flow: place took 772 s
   flow: cts took 1478 s
   flow: shift_hold took 873 s
   flow: grt took 1895 s

Against run route-07, whose flow of commit 5f1b432 took 5,749 s in the clock stage, 7,880 s in the
shift hold stage and 5,546 s in global routing: synthesis to global routing took 5,573 s here
against 20,673 s.

Global routing and its repair::

   route: global route took 870 s
   route: global route overflow 0
   route: global route: setup wns -709.8 ps, tns -3359468.1 ps, worst hold -22.9 ps
   [INFO RSZ-0034] Found 56 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0046] Found 78 endpoints with hold violations.
       final |  0 |  103 |  0 |  +0.0% |  0.013 |  0.000 | u_scheduler.g_tags[14].u_tags.tags[95]_reg/SI
   [INFO RSZ-0032] Inserted 103 hold buffers.
   route: repair took 519 s
   route: after repair: setup wns -709.6 ps, tns -3348562.1 ps, worst hold -9.1 ps
   Total          9577281       3745021           39.10%             0 /  0 /  0

Diagnosis so far
----------------

With the clones, hold at global route starts at -22.9 ps against -61.5 ps in run route-07, and the
repair needs 103 buffers against 2,961. The -9.1 ps left after the repair is the incremental
reroute of the repaired nets, which the repair did not see; a margin at this stage covers it.
Setup is the scheduler's stage-1 minimum again: -709.8 ps before repair against -722.2 ps in
route-07, and -709.6 ps after it against -690.2 ps.

Not yet run
-----------

The router's first iteration was stopped at 19:03, at 50% with 41,139 violations after about 90
minutes, because with sign-off run signoff-02 and a CI check beside it the machine had 40 of its 63 GB
of swap in use, and signoff-02 came first. Detailed routing, finish, the final timing and a sign-off
run on this database have not run; the build folder keeps ``grt.odb`` for a later session.
