eco-01: the ECO stage on an unrouted database
=============================================

``flow/eco.tcl`` had never run. To find faults in its code before a routed database exists,
it ran in a separate clone on the global-route database of run grt-04 (commit 874002a) in
place of ``route.odb``, with a SPEF that annotates one net only, so that every other net was
timed with no wire::

   FLOW_DIR=/var/cache/trial/ecotest/flow openroad -exit -no_splash -threads 4 flow/eco.tcl

What the tool said
------------------

::

   eco: routed: setup wns 96.8 ps, worst hold -47.6 ps
   [INFO RSZ-0046] Found 1920 endpoints with hold violations.
   eco: 3990 cells added or resized
   eco: rerouting 7577 nets

Result
------

The stage read both corners, repaired, legalized the new cells with the old ones locked, dropped
the wires of the touched nets and ended its incremental global route in 5 minutes, with a peak
of 3.8 GB. The timing figures mean nothing, because the nets carried no parasitics, and the
ECO routing stage (``flow/eco_route.tcl``) was not run.
