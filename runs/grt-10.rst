grt-10: global route with the estimate's capacitance raised by a fifth (trial)
==============================================================================

Run rc-01 found that the extracted nets carry 6% more capacitance than the global-route
estimate over the design, 14% more on nets above 10 fF and 15 to 35% more on the worst routed
path, so that a repair to 0 ps on the estimate ended 98.4 ps short once routed. This trial asks
whether the global-route repair can meet setup when the estimate is closer to the extraction.

The global-route stage of commit b22e3bd ran on the clock-stage database of run grt-07 in a
folder of its own, with one change in a run-time copy of ``flow/grt.tcl``: after the platform's
layer RC, M2 to M7 take their capacitance times 1.2 and their resistance unchanged. It ran at four
threads beside run route-15::

   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance [expr {1.84542E-01 * 1.2}]
   (and so on for M3 to M7)

What the tool said
------------------

::

   route: global route overflow 0
   route: global route: setup wns -129.4 ps, tns -70599.7 ps, worst hold -3.7 ps
   [INFO RSZ-0038] Inserted 406 buffers in 216 nets.                        (repair_design)
       final |     106 |    1798 |      411 |     10 |   276 |    +0.1% |  -32.925 |     -597.5 |    -1114.6 |    123 | u_scheduler.g_hit\[65\].hit_reg/D
   [INFO RSZ-0051] Resized 1798 instances: 600 up, 0 up match, 0 down, 1198 VT
   [INFO RSZ-0032] Inserted 1100 hold buffers.
   route: repair took 3443 s
   route: after repair: setup wns -55.6 ps, tns -1325.7 ps, worst hold 14.4 ps

Against run grt-07 on the platform's RC: -76.3 ps before the repair and -0.9 ps after it.

What it shows
-------------

- **The repair does not absorb the extraction's capacitance.** With a fifth more capacitance the
  setup repair stopped at -32.9 ps over 123 endpoints, and the hold repair and legalization after
  it took the result to -55.6 ps. The stage's repair cannot close the paths that run rc-01 named,
  through the tag logic's crowded tiles, once their wires weigh what the extraction says.
- **What it leaves open.** Meeting setup at SS after routing needs shorter paths through that
  logic, or a clock schedule that gives them more time. It is not a setting of the global-route
  stage. Not adopted: the route of run route-15 uses run grt-07's database.
