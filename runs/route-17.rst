route-17: the one detailed route, stopped before it ended
=========================================================

The global route of run grt-12 went to detailed routing in ``make gds ROUTE_ANYWAY=1 THREADS=14
BACKEND_THREADS=14 ROUTE_THREADS=14`` (stages of commit 9d21f5d), at 18:34 UTC, at the router's
default of 64 iterations. It was stopped at 21:30 UTC in iteration 12, with 699 violations
after iteration 11 and about two hours left by route-16's pace, more than the machine had left
for it. So this run has no routed database, no swap stage and no sign-off, and the next layout
starts from the global route again.

What the tools said
-------------------

Violations after each iteration, against run route-16 (same netlist, ten threads, on an earlier
machine)::

   iteration    route-16    route-17    route-17 time
   0            127,240     131,712     32.7 min
   1             41,016      42,950     29.6 min
   2             36,153      39,691     27.4 min
   3              4,854       6,491     16.5 min
   4              2,569       3,313      6.3 min
   5              1,657       2,384      4.2 min
   7              1,162       1,795      3.5 min
   10               540         847      7.8 min
   11                          699

Pin access took 15.0 min, and the peak was 33.8 GB at 14 threads. Iterations 0 to 2 took about
1.45 times route-16's 21 minutes, so on this machine the route takes about four hours.

After iteration 10, 841 of the 847 markers lay in five 10 um tiles at x = 80 to 110 um, y = 260
to 280 um, beside fakeregfile_128x64 (``make route-markers``)::

   x     90 y    260    441 markers, cells 40.7%, 1252 pins
   x     80 y    260    177 markers, cells 50.7%, 1605 pins
   x     90 y    270    141 markers, cells 52.2%, 1565 pins
   x     80 y    270     68 markers, cells 53.1%, 1555 pins
   x    100 y    270     14 markers, cells 50.5%, 1576 pins

Most are end-of-line keep-out, short and spacing markers on M2 to M4. The tiles sit on and beside
the top edge of the dequeue's second register file (``u_scheduler.u_dequeue.g_macro[1]``, x = 98.9
to 107.3 um, top at y = 263.4 um). A probe of the global-route database, not committed, counted
the cells wholly inside x = 80 to 100 um, y = 260 to 280 um: 191 OA222x2, 189 AO21x1, 160
OA22x2, 113 SDFHx1 and 92 OA211x2 among 1,381, most of them flat scheduler logic with seven or
five pins a cell. They are the tiles where
route-16 needed 36 passes and where the ECO's route left its short (runs route-16 and eco-08).

What it shows
-------------

- **The hot spot belongs to the placement and the netlist, not to one route.** Three routes of
  this netlist, with different trees and repairs, gather their last markers in the same tiles,
  at only 41 to 53% cell density. Less demand on M2 to M4 there (a global-route capacity cut
  over those tiles, or a placement density screen) is the next fix to judge, at global route.
- **A full layout takes about eight hours here.** Synthesis to global route took about 3 h 15
  min (run cts-04's failed first attempt aside), and the route needs about four hours, before
  the swap stage, the finish and a sign-off run.
