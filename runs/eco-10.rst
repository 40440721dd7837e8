eco-10: the swap stage without the patch loss
=============================================

Sign-off run signoff-06 found V1 enclosure broken at 42,618 places in the GDS of run eco-09,
with other spacing rules, where route-16's GDS had been clean. The DEF that the finish stage
wrote from eco-09 holds 1,149 ``RECT`` patches, against 422,020 in the DEF of the ECO's route
alone (eco-08): the swap stage extracted the route and then wrote its database, and extraction
drops the router's patches from the wires it reads (the route stage already extracts only after
its database is written). Commit 91924a3 moves the extraction into ``flow/eco_extract.tcl``, a
session that writes only ``eco.spef``, and ``flow/eco_swap.tcl`` reads that file.

The committed scripts of commit 91924a3 then ran by hand, as make's stages do at six threads, on
the eco.odb of run eco-08 into a build folder of their own, from 22:05 UTC, while signoff-06 ran
on the build folder's GDS: extraction 93 s, swaps 279 s, finish 585 s, and the two final
reports.

What the tools said
-------------------

The swaps are the same as in run eco-09, line for line::

   clock_balance: 26695 sinks, 3465 cells that can change; insertion 394.6 ps, skew 54.7/58.6 ps, worst offset miss 26.5/31.0 ps (SS/FF)
   eco_clock: round 1: 217 tree cells swapped, 0 of them to another footprint
   clock_balance: 26695 sinks, 3465 cells that can change; insertion 373.4 ps, skew 51.1/58.6 ps, worst offset miss 26.6/31.0 ps (SS/FF)
   eco_swap: 1 cells slowed for hold
   eco: swapped: setup wns -91.2 ps, worst hold 3.7 ps

The final reports give the figures of eco-09::

   final func clk_core setup SS: wns -91.2 ps, tns -6226.9 ps, 322 failing endpoints
   final func clk_core hold SS: wns 4.8 ps          final func clk_core hold FF: wns 3.7 ps
   final shift scan_clk hold SS: wns 27.4 ps        final shift scan_clk hold FF: wns 6.1 ps
   max slew (SS): place26199/A 346.29 ps, place26196/A 323.35 ps, place26195/A 321.84 ps

and the finish stage's DEF holds 422,020 ``RECT`` patches again.

A sign-off run of the drc check alone on this GDS, with a copy of the configuration outside the
repository that names the build folder's files, passed (22:34 to 22:58 UTC)::

   PASS  drc          3 of 3 items passed, 1402 s

Its deck ran on 157 of the die's 782 windows, so the one M2 short of the ECO's route lies
outside them, and this check does not see it.

What it shows
-------------

- **A session that extracts must not write the routed database.** The swap stage's GDS now
  keeps the router's patches, with the same cells and timing as eco-09.
- Not run here: a full sign-off run on this GDS. Its results are in the build folder only until
  they are copied in with their stamps, as the README says.
