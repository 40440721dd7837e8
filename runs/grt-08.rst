grt-08: the dequeue register files moved against link RAM 0
============================================================

Run route-13 put its last markers at the north-west end of the dequeue register-file column,
which stood amid the scheduler's tag logic at x = 99 to 107 um, y = 192 to 263 um. On the
placement of run grt-07, 1,490 nets have pins within 50 um on both sides of the column. This
trial moved the two register files against the west side of link RAM 0 (x = 143.4 to 151.8 um,
same rows), with their pins facing west, so that the tag and dequeue logic lie on one side of
them. Everything else is the flow of run grt-07, run at four threads in a separate clone::

   make grt THREADS=4 BACKEND_THREADS=4        (branch column, commit f8f01c1)

What the tools said
-------------------

::

   skew: pass 4: clk_core latest register 391 ps at SS, target 375 ps
   cts_repair: after repair: setup wns 1.3 ps, tns 0.0 ps, worst hold 9.7 ps
   route: global route overflow 0
   route: global route: setup wns -33.0 ps, tns -921.4 ps, worst hold -2.9 ps
   route: after repair: setup wns -6.1 ps, tns -58.0 ps, worst hold 7.3 ps

Guide fill in 20 um tiles, from the probe of run grt-07::

   M3: mean 50%, tiles over 80%: 42; top: (100-120,200-220) 99%; (100-120,180-200) 99%; (100-120,160-180) 99%; ...
   M4: mean 28%, tiles over 80%: 6; top: (80-100,260-280) 92%; (80-100,240-260) 90%; (100-120,240-260) 85%; ...
   M5: mean 26%, tiles over 80%: 5; top: (100-120,200-220) 90%; (100-120,220-240) 89%; ...

A second probe (not committed) took the nets with an M3 guide in the tile column x = 100 to
120 um, y = 160 to 220 um: 3,208 of them lie wholly inside it, 1,765 have one end inside and
only 56 pass through. Their drivers are repair buffers (1,534) and the tag logic (702). The cell
area there is 49 to 54% of each tile, as over most of the core.

=================================  ===================  ======================
Figure                             grt-07 (column)      grt-08 (moved)
=================================  ===================  ======================
Setup after the clock stage        -34.6 ps             +1.3 ps
Setup after the grt repair         -0.9 ps              -6.1 ps
Hold after the grt repair          +13.8 ps             +7.3 ps
clk_core latest register at SS     412 ps               391 ps
M3 tiles over 80%                  41                   42
M4 tiles over 80%                  4                    6
Fullest M3 tile                    98%                  99%
=================================  ===================  ======================

Result
------

The crowded tiles stayed where the column had been, and grew. The crowding is the tag logic's
own wiring at ordinary cell density, not wires bending round the column, so moving the column
does not shorten the route, and the trial was not merged. The clock stage came out better here,
which was not traced. Detailed routing was not run on this database.
