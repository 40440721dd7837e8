swap-01: the swap stage's script on databases from before the route
=====================================================================

On a clean checkout of commit ebbe41e, ``make signoff`` routed the block with no violations
and then stopped in the swap stage::

   [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer. Check over your `set_wire_rc` configuration
   Error: eco_swap.tcl, 52 RSZ-0089

Line 52 is the setup repair by threshold-voltage swaps (``repair_timing -sequence vt_swap``),
the stage's first resizer command. ``flow/eco_swap.tcl`` never set the platform's wire RC, as
``flow/eco.tcl`` and ``flow/finish.tcl`` do; commit 6a3df75 sources it after the SDC.

``make swap-check`` (commit 08c12de) runs the stage's script hours before a route could reach it.
``scripts/swap_check.tcl`` writes the database of an earlier stage as ``eco.odb`` and its placement
estimate of parasitics as ``eco.spef`` in a folder of the check's own, and the script then reads
them where it reads the routed database and the route's extraction. The runs below used the files
of commit 08c12de before they were committed, at four threads each, beside the flow's own run of
the same files in ``build/flow``, which ran from an empty build folder with ``make signoff
THREADS=10 BACKEND_THREADS=14 ROUTE_THREADS=14`` and was stopped when its detailed route began.
Its stages up to global route are those of commit ebbe41e, and they gave the figures of runs
cts-04 and grt-12 line for line::

   cts: every trunk and branch clock buffer lies within 2.8 um of an M5 strap of VDD
   cts_repair: after repair: setup wns -1.3 ps, tns -1.3 ps, worst hold 9.2 ps
   route: global route overflow 0
   route: after repair: setup wns -18.2 ps, tns -220.2 ps, worst hold 12.0 ps
   grt_hold: shift SS after repair: worst hold 32.8 ps, worst setup 522.7 ps

Runs a to c ran on that flow's placed and clock-stage databases while its global route ran, and
run d, the check as ``make swap-check`` runs it, on its global-route database.

Runs
----

=====  =============================  ==================================  ==========================
Run    Database                       Script                              Result
=====  =============================  ==================================  ==========================
a      placement (``place.odb``)      commit 6a3df75                      stopped by hand
b      clock stage (``cts.odb``)      commit ebbe41e (``SWAP_SCRIPT``)    failed: RSZ-0089, line 52
c      clock stage (``cts.odb``)      commit 6a3df75                      passed, 10 min 36 s
d      global route (``grt.odb``)     commit 6a3df75                      passed, 11 min 14 s
=====  =============================  ==================================  ==========================

Run a
~~~~~

The placed database has no clock tree, so the stage's first report gave setup -37,270.8 ps, and
the setup repair started on 38,042 failing endpoints. The run was stopped about 13 minutes after
the check began, in the repair's first pass. The placed database tells nothing about the stage, and the check takes the global-route
database unless ``SWAP_CHECK_STAGE`` names another.

Run b: the check fails on the old script
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   make swap-check SWAP_CHECK_STAGE=cts SWAP_CHECK_DIR=build/swap_check_old \
     SWAP_SCRIPT=<flow/eco_swap.tcl of commit ebbe41e> BACKEND_THREADS=4 -o build/flow/cts.odb

The script ran its three rounds of clock rebalance and stopped as on the checkout::

   [WARNING RSZ-0088] Corner: SS has no wire signal resistance value.
   [WARNING RSZ-0088] Corner: FF has no wire signal resistance value.
   [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer. Check over your `set_wire_rc` configuration
   Error: eco_swap_ebbe41e.tcl, 52 RSZ-0089
   make: *** [mk/backend.mk:122: swap-check] Error 1

Run c: the script of commit 6a3df75
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   make swap-check SWAP_CHECK_STAGE=cts SWAP_CHECK_DIR=build/swap_check_cts BACKEND_THREADS=4 -o build/flow/cts.odb

::

   swap_check: 215825 cells and their estimated parasitics written to build/swap_check_cts
   eco: final route: setup wns -1.2 ps, worst hold 9.4 ps
   eco_clock: round 1: 116 tree cells swapped, 0 of them to another footprint
   eco_clock: round 2: 10 tree cells swapped, 0 of them to another footprint
   eco_clock: round 3: 1 tree cells swapped, 0 of them to another footprint
   eco: clock rebalanced: setup wns -12.3 ps, worst hold -9.3 ps
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
       final |       0 |      34 |        0 |      0 |     0 |    +0.0% |    0.791 |        0.0 |        0.0 |      0 | ...
   eco_swap: setup repair took 68 s
   eco_swap: 1 cells slowed for hold
   eco_swap: 22 drivers of nets over the slew limit swapped to a faster threshold voltage
   eco: swapped: setup wns 0.8 ps, worst hold 3.8 ps
   swap-check: the swap stage ran to its end on build/flow/cts.odb

The repair's first iteration reports the same worst slack as the stage's own report before it
(-12.255 ps against -12.3 ps), so it times the nets from the SPEF that the stage read. The
estimated wires leave pins over the slew limit after the stage (``report_check_types`` lists
them), among them scan-enable pins of ``u_reassembly`` and ``u_scheduler`` by 0.05 to 0.31 ps.

Run d: the check as make runs it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make swap-check``, at the default six threads, with nothing else running but the CI check::

   swap_check: 219087 cells and their estimated parasitics written to build/swap_check
   eco: final route: setup wns -27.9 ps, worst hold 10.2 ps
   clock_balance: 26695 sinks, 3465 cells that can change; insertion 383.7 ps, skew 39.9/45.9 ps, worst offset miss 15.6/16.7 ps (SS/FF)
   eco_clock: round 1: 113 tree cells swapped, 0 of them to another footprint
   eco_clock: round 2: 10 tree cells swapped, 0 of them to another footprint
   eco_clock: round 3: 2 tree cells swapped, 0 of them to another footprint
   clock_balance: 26695 sinks, 3465 cells that can change; insertion 370.8 ps, skew 35.9/46.3 ps, worst offset miss 9.5/13.5 ps (SS/FF)
   eco: clock rebalanced: setup wns -32.2 ps, worst hold 9.9 ps
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0094] Found 20 endpoints with setup violations.
       final |       0 |      16 |        0 |      0 |     0 |    +0.0% |    1.222 |        0.0 |        0.0 |      0 | ...
   eco_swap: setup repair took 109 s
   eco_swap: 0 cells slowed for hold
   eco_swap: 0 drivers of nets over the slew limit swapped to a faster threshold voltage
   eco: swapped: setup wns 1.2 ps, worst hold 9.9 ps
   swap-check: the swap stage ran to its end on build/flow/grt.odb

No pin was over the slew limit after the stage. The rebalance took the worst offset miss from
15.6 to 9.5 ps at SS and from 16.7 to 13.5 ps at FF on these estimates, and the sixteen swaps of
the setup repair took setup from -32.2 to +1.2 ps.

What this shows and what it does not
------------------------------------

* Each part of the stage's script ran on the full block, with both corners, on databases with their
  clock tree: the clock rebalance, the setup repair, the hold swaps, the slew swaps and the write of
  ``swap.odb``. The old script fails the check at the line where the checkout failed.
* The figures are on placement-estimated parasitics of the clock-stage and global-route databases.
  They say nothing of the routed block: the global-route estimate gives the tag logic's nets 15 to
  35% too little capacitance against the route's extraction (run rc-01). The check judges only that the
  script runs to its end and writes its database.
* The stages after it (finish, the final reports and sign-off) did not run on this check. They ran
  last on the ECO's route (runs eco-10 and signoff-07), before the swap stage repaired setup.
* The full chain on a clean checkout, route to sign-off, had not run on commit 6a3df75 when this
  record was written.
