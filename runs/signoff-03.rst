signoff-03: sign-off run on the GDS of run route-09
===================================================

``make signoff ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14 ROUTE_THREADS=12 GRT_HOLD_MARGIN=0`` in a clean
clone of commit d0e7a59 went on from the GDS of run route-09 to ``signoff run signoff/iarb.toml -j 14 --record``
at 01:44 on 2026-12-24, with the project's own checks beside it. The run judges func and shift at SS, TT and FF.

What the tool said
------------------

The verdicts printed so far, in their order, with the misses (shortened)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 76 s
           fail cells: 1.6327e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  design       14 of 14 items passed, 78 s

Not yet printed
---------------

The rest of the checks had not printed a verdict at this record's last commit.
