cts-04: the clock stage with the trunk buffers kept on the M5 straps
====================================================================

The ECO moved trunk and branch clock buffers that sat past the last M5 strap of their row onto a
strap, on the routed database, because two such BUFx16f dropped 1.36% of VDD against the block's
1.25% (run signoff-05). With the ECO off, that move runs at the clock stage on the built tree
(``flow/clock_rails.tcl``), and the stage stops if legalization leaves any trunk or branch buffer
more than 2.8 um from a strap.

The flow ran from an empty build folder with ``make place THREADS=10`` (place func clk_core -18.4
ps, as in run grt-11) and then ``make gds ROUTE_ANYWAY=1 THREADS=14 BACKEND_THREADS=14
ROUTE_THREADS=14``.

The first attempt failed
------------------------

At commit c5d3e85 the move took the nearest strap whose span covered the buffer's row, wherever
it lay. It moved 32 buffers, up to 21.6 um, and the stage stopped after 846 s::

   cts: clock_branch_1348 moved from x = 196.173 um to 217.758 um, beside the M5 strap at 218.352 um
   cts: clock_trunk_1741 is 3.900 um from the nearest M5 strap
   Error: cts.tcl, 88 cts: 32 trunk or branch clock buffers lie more than 2.8 um from an M5 strap of VDD

Those straps lie past the rows' ends, over macro halos, so legalization put each buffer back
inside its row, 3.4 to 3.9 um from the strap, and each move pushed a neighbour out as well. A
strap past a row's end does not feed that row's rails. Commit 9d21f5d takes only straps that
cross the buffer's row segment and puts the cell on the site grid inside the row. A probe session, not
committed, put 310 BUFx16f at row ends and at random places of the placed database: the move took
65 of them, and none was out of reach after legalization.

The second attempt
------------------

::

   cts: tree took 173 s, 1975 clock cells
   cts: 1 clock buffers moved off rail ends
   skew: pass 4: clk_core latest register 379 ps at SS, target 363 ps
   skew: tag_stage_one SS: scheduled -40 ps, achieved -53 to -24 ps, off by 16 ps
   skew: line_buffer_read FF: scheduled -45 ps, achieved -61 to -53 ps, off by 16 ps
   cts: 48 clock buffers moved off rail ends
   cts: 0 clock buffers moved off rail ends
   cts: every trunk and branch clock buffer lies within 2.8 um of an M5 strap of VDD
   cts_repair: after repair: setup wns -1.3 ps, tns -1.3 ps, worst hold 9.2 ps
   shift_hold: after repair: worst hold 18.2 ps, worst setup 492.2 ps

The moves after padding were 2.9 to 7.5 um (median 4.3 um), 49 buffers in all.

==============================  ================  ================
Clock stage                     run grt-11        this run
==============================  ================  ================
clk_core latest register, SS    379 ps            379 ps
tag_stage_one off, SS           16 ps             16 ps
line_buffer_read off, FF        16 ps             16 ps
Setup after repair              -12.3 ps          -1.3 ps
Hold after repair               9.2 ps            9.2 ps
Setup repair                    not recorded      1,964 s
==============================  ================  ================

Weakness
--------

The first move runs on the built tree before legalization, where the buffers do not yet sit on
rows, so it finds only one. The other 48 move after the last padding pass, and the padding does
not see those moves (up to 7.5 um of M5, about 4 ps). The swap stage rebalances the tree on the
routed extraction. Moving the first call after the first legalization would let the padding
measure them.
