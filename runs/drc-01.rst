drc-01: sign-off DRC of the grid, cells and pins before detailed routing
=========================================================================

The sign-off drc check was run on a GDS with no signal wiring, to see which rules the power grid,
the placed cells and the pins break on their own. The global-route database of run grt-03
(commit 49d8761), whose floorplan, grid and pins are those of run grt-04, was written as DEF and
streamed by ``flow/stream_gds.py`` of commit 85fa12e, and the check ran in a separate clone with
that GDS as its final one::

   signoff run signoff/iarb.toml --only drc --out /var/cache/drctrial -j 4 -v

What the tool said
------------------

::

   OPEN  drc          3 of 5 items passed, 1902 s
     pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
     pass gds/cells: 0 cells differ between the GDS and the database
     fail rule/M4.W.5: 452 of 'Min. horizontal width of M4 : 44nm' at (0.02, 163.07) in iarb, ...
     fail rule/M5.W.5: 28 of 'Min. vertical width of M5 : 44nm' at (78.97, 0.02) in iarb, ...
     note: the deck ran on 157 of the die's 782 windows; --seed draws others
     note: 87135 markers lie in 13 rules that stock blocks break too, and are not judged

The two rules that fail lie on the 24 nm block pins at the die edge (x = 0.02 um on the west
edge, y = 0.02 um on the south edge) and on the macros' M4 pin columns (x = 85.24 and
162.15 um), which stand alone in this GDS. Each is covered by a wider wire once the signals are
routed, and neither rule was among the misses of the routed GDS of run route-09.

Result
------

The grid's straps and vias, the cells and the macro halos break no judged rule. The 87,135
markers of stock rules are mostly cell-internal rules (GATE.S.1, LIG.S.4-5) and via enclosures
of the grid (V7.M8.AUX.2 with about 300 a window), which stock blocks show too. Only one window in
five was checked, as in every sign-off run.
