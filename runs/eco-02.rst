eco-02: routed timing of the frozen netlist, the ECO and the first GDS
======================================================================

The ECO stage ran on the routed database of run route-13 and its extracted SPEF, read at SS
and FF (``make eco THREADS=8``, commit 483b399). To draw the layout before the ECO's routing
ends, the finish stage also ran in a separate clone on the routed database with the ECO passed
by (``make gds ECO=0 THREADS=4``, commit 0bd1aa7).

What the tools said
-------------------

::

   eco: routed: setup wns -154.9 ps, worst hold -6.9 ps
   eco: setup misses by -154.9 ps, beyond 100 ps: hold repair only
   [INFO RSZ-0046] Found 332 endpoints with hold violations.
   eco: 373 cells added or resized
   eco: rerouting 743 nets

The worst setup path at SS on the extracted SPEF (total negative slack -33,705 ps), from a
timing probe that was not committed::

   Startpoint: u_scheduler.u_dequeue.desc_chan[1]_reg
   Endpoint: u_scheduler.u_update.base[8]_reg
    65   70.7   35.4   92.6  832.6 v place32006/Y (BUFx10_ASAP7_75t_L)
    42   37.6   67.5  241.0 1073.6 v place32005/Y (BUFx10_ASAP7_75t_L)
                            1553.8   data arrival time
                            1399.0   data required time
                            -154.9   slack (VIOLATED)

The first finish run stopped at its filler placement::

   [ERROR DPL-0050] No fillers found for SLVTN.

Result
------

Extracted, the routed database misses setup by 154.9 ps at SS, against 21.3 ps at global route
(run grt-04). The worst path spends 241 ps in one BUFx10 that drives 42 loads of the channel
decode after another that drives 65. The clocks of its launch and capture registers are 24 ps
apart, so the loss is in the data wires of the high-fanout nets, not in the tree. The ECO stage
repairs setup only within 100 ps, so it repaired hold alone (373 cells, 743 nets rerouted). Its
routing step was still running at the end of the working session. The next round is setup
repair on the routed parasitics with that bound raised, aimed at the decode's buffer trees.

The filler placement stopped because the setup repairs leave SLVT cells, and the stage offered
fillers of LVT and RVT only. Commit 0bd1aa7 adds the SLVT fillers, after which the stage placed
846,888 fillers and streamed the GDS (191 cells, the four macros empty since the kit has no
layout for them). That GDS, of the routed database before any ECO, gives the layout picture
``doc/layout.png`` (``flow/layout_image.py``).

Sign-off's lvs and drc checks were then run on it in the same clone
(``signoff run signoff/iarb.toml --only drc,lvs --out /var/cache/trial2/signoff_drc -j 6``). LVS
ended in 874 s::

   FAIL  lvs          7 of 8 items passed, 874 s
           fail pending/shorts: nothing fails under the pending row iarb:lvs:shorts: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Every item of the check passes on the routed GDS, including shorts, which stood at 6,281 on the
GDS of run route-09, and its one failure is the stale pending row, which is removed. The drc
check had not ended when the working session did.
