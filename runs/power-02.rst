power-02: idle against full-load power at global route
======================================================

``scripts/power_ratio.sh`` ran on the global-route database of run grt-04 (commit 874002a),
with its designed trees and hold buffers, at three threads in a separate clone, to time the
hand-off's power step and to measure the ratio on real trees::

   BUILD=build THREADS=3 bash scripts/power_ratio.sh /var/cache/int2/flow/grt.odb

What the tools said
-------------------

::

   power-ratio: gate_build took 1398 s
   power: idle total 92.920 mW, macros 78.725 mW, pads 0.000 mW, standard cells 14.195 mW
   power: workload total 118.745 mW, macros 78.794 mW, pads 0.000 mW, standard cells 39.951 mW
   power-ratio: idle is 35.5% of full load, limit 15%
   power-ratio: FAIL

==============  =========  =========
Group (mW)      Idle       Workload
==============  =========  =========
Sequential      6.598      13.001
Combinational   0.358      15.367
Clock           7.240      11.589
Macro           78.725     78.794
==============  =========  =========

Result
------

Idle standard-cell power is 35.5% of full load, against 36.5% on the earlier placement of run
tree-01. Almost all of the idle figure is the clock tree (7.2 mW) and the internal power of
clocked registers (6.6 mW), while the logic draws 0.4 mW, so the miss stays with the ungated
registers (runs tree-01 and gating-02). All figures are estimates, because the macros are
abstract views with a typical corner only. The whole step took about 30 minutes at three
threads, 23 of them in the gate-level build.
