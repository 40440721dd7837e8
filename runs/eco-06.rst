eco-06: a narrower ECO on the route of run route-15 (trial, unfinished)
=======================================================================

Run eco-05 rerouted 11,818 nets and restarted its router from scratch at each pin that lost its
access point. This trial, on branch eco-narrow (commit b657670, not merged), changes two things in
the ECO stage:

- it reroutes only the nets of the changed cells (and of the route's markers, of which there were
  none), no longer those of every pin within 1 um of a changed cell;
- when a pin has no access point (DRT-1231), it drops the wires of every net on that pin's cell and
  on the cells within 0.5 um of it, not only the pin's own net.

It ran in a folder of its own on the routed database of run route-15, at eight threads, beside the
sign-off recheck of run signoff-04::

   FLOW_DIR=<trial folder> ECO_REPAIR=1 openroad -threads 8 flow/eco.tcl
   FLOW_DIR=<trial folder> openroad -threads 8 flow/eco_route.tcl      (started 21:10 UTC)

What the tools said
-------------------

::

   eco: routed: setup wns -98.4 ps, worst hold -1.8 ps
       final |       0 |    1215 |        0 |      0 |   266 |    +0.0% |  -29.022 |     -499.0 |     -166.4 |     23 | u_issue.u_output.out_data\[227\]_reg/D
   eco: 1210 cells added or resized
   eco: rerouting 3186 nets, those of the route's markers included
   [ERROR DRT-1231] Pin u_scheduler.write_group_tags\[149\]_reg/SE does not have access point
   eco: u_scheduler.write_group_tags\[149\]_reg/SE had no access point, rerouting 44 nets of its cell and the cells beside it (attempt 1)
   [INFO DRT-0199]   Number of violations = 30407.        (iteration 0 of the second attempt)
   [INFO DRT-0199]   Number of violations = 14840.        (iteration 1)
   [ERROR DRT-1231] Pin u_scheduler.g_group\[15\].best_key_q\[14\]_reg/SE does not have access point
   eco: u_scheduler.g_group\[15\].best_key_q\[14\]_reg/SE had no access point, rerouting 39 nets of its cell and the cells beside it (attempt 2)

The repair is the same as in run eco-05. The router's first iteration left 30,407 violations and
its second 14,840, against 101,969 and 51,382 with the wider set of nets (run eco-05). The same two
scan-enable pins lost their access points as in run eco-05, in the same iterations: dropping the
wires of the cells beside the first pin did not keep the second from losing its access point two
iterations later. The run was stopped at 22:30, at the start of its third attempt.

What it shows
-------------

- Rerouting only the changed cells' nets cuts the ECO router's violations to about a third.
- DRT-1231 on scan-enable pins of the tag logic is not cured by dropping wires around the pin
  that failed, since the next pin fails later in the same route and each attempt starts over.
  Left to try: drop every signal wire and route from the guides, as a whole route does (76
  minutes, run route-15), or move the repaired cells' scan-enable pins out of the crowded rows.
- No database of the trial is used anywhere, and the branch is not merged.
