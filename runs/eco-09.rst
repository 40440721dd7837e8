eco-09: threshold-voltage swaps on the ECO's route
==================================================

The ECO's route of run eco-08 lays every signal wire again, the clock nets' too, so the tree that
the ECO had balanced to 373.2 ps on route-16's wires came out at 395 ps, and three hold endpoints
and three slew pins missed on the new wires. A threshold-voltage swap changes only the cell's
implant layers (the L, SL and R views of a cell in the kit's LEFs differ in nothing else), so
swaps need no new route. The new stage ``flow/eco_swap.tcl`` (commit 21cf4f8) reads the ECO's
database, extracts it, and at SS and FF in one session:

- balances clk_core again with ``flow/clock_balance.py --swaps-only``, three rounds, each
  measured on the extraction, with the ECO's goals (372 ps, 72 ps, 10 ps),
- slows one cell on each path that misses hold by less than 3 ps, the one whose output has the
  most setup slack at SS, if that is over 25 ps, to the next slower threshold voltage,
- swaps the driver of each net over the slew limit to the next faster threshold voltage.

It ran by hand on the eco.odb of run eco-08 at four threads, from about 21:00 UTC, in a build folder
of its own, with the script of commit 21cf4f8. Its ``swap.odb`` was copied into the build
folder, the stamps of the ECO stage (``flow/clock_balance.py`` gained the option) and of the swap
stage were written for their inputs, and ``make gds ROUTE_ANYWAY=1 THREADS=14`` then ran the
finish stage and the final reports on it.

What the tools said
-------------------

::

   eco: final route: setup wns -91.2 ps, worst hold -1.1 ps
   clock_balance: 26695 sinks, 3465 cells that can change; insertion 394.6 ps, skew 54.7/58.6 ps, worst offset miss 26.5/31.0 ps (SS/FF)
   eco_clock: round 1: 217 tree cells swapped, 0 of them to another footprint
   eco_clock: round 2: 16 tree cells swapped, 0 of them to another footprint
   eco_clock: round 3: 9 tree cells swapped, 0 of them to another footprint
   clock_balance: 26695 sinks, 3465 cells that can change; insertion 373.4 ps, skew 51.1/58.6 ps, worst offset miss 26.6/31.0 ps (SS/FF)
   eco: clock rebalanced: setup wns -91.2 ps, worst hold -0.8 ps
   eco_swap: hold pass 1: 1 cells slowed
   eco_swap: 1 drivers of nets over the slew limit swapped to a faster threshold voltage
   place26199/A                          320.00  346.29  -26.29 (VIOLATED)
   place26196/A                          320.00  323.35   -3.35 (VIOLATED)
   place26195/A                          320.00  321.84   -1.84 (VIOLATED)
   eco: swapped: setup wns -91.2 ps, worst hold 3.7 ps

The final reports (finish stage, 581 s, and one session a mode)::

   final func clk_core setup SS: wns -91.2 ps, tns -6226.9 ps, 322 failing endpoints
   final func clk_core hold SS: wns 4.8 ps, tns 0.0 ps, 0 failing endpoints
   final func clk_core hold FF: wns 3.7 ps, tns 0.0 ps, 0 failing endpoints
   final func rx_clk hold FF: wns 6.4 ps
   final shift scan_clk hold SS: wns 27.4 ps     final shift scan_clk hold FF: wns 6.1 ps

Against the ECO's route alone
-----------------------------

================================  ============================  ============================
Figure                            eco-08                        eco-09
================================  ============================  ============================
clk_core insertion at SS          394.6 ps                      373.4 ps
Skew outside the offsets, SS/FF   54.7 / 58.6 ps                51.1 / 58.6 ps
Worst offset miss, SS/FF          26.5 / 31.0 ps                26.6 / 31.0 ps
Setup at SS                       -91.2 ps, 328 endpoints       -91.2 ps, 322 endpoints
Hold, worst                       -1.1 ps (func FF)             +3.7 ps (func FF)
Slew pins over, SS                3, worst 355.9 ps             3, worst 346.3 ps
================================  ============================  ============================

The figures of eco-08 in this table are the swap stage's own first measurement, which reads the
latest sink 0.4 ps earlier than the clock report (395 ps).

What it shows
-------------

- **Swaps alone bring the routed tree back under the 380 ps bar** and hold into every view, on
  the final wires, without a route.
- **The offsets do not move.** The stage-one registers of one gated group spread further than
  the tolerance, and swaps above the group shift them together.
- **The slew pins stay.** All three are loads of one 53 fF net from place26200, now SLVT; the
  slew at its far end comes from the wire, and a buffer on it needs a route.
- Not run here: the swap stage's hold check covers the functional mode only; the final report
  of the shift mode was read after it.
- Found later: the stage wrote its database after extracting it, which dropped the router's
  patches, and its GDS failed DRC, LVS and routing on them (run signoff-06). Run eco-10 mends it.
