route-06: scan enable free in the flow, shift-mode hold repair and the macro clock fix
======================================================================================

This run takes the head of main at commit 5f1b432 from an empty build folder, in a clean clone,
with::

   make signoff ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14 ROUTE_THREADS=12

It is the first run with the grants fix (commits aaba127 and d26b819) and with three flow changes
that follow from run signoff-01 and review rows P6 and P8:

* The flow's stages read the functional SDC through ``read_flow_sdc``, which takes the case
  analysis off ``scan_en``. Repair then buffers the scan-enable net and repairs hold on the scan
  inputs. The sign-off modes keep their case analysis.
* A new stage, ``flow/shift_hold.tcl``, repairs hold with the shift SDC at SS and FF after the
  clock stage, since in shift mode scan_clk runs both trees and the paths between clk_core and
  rx_clk registers have a hold check.
* Macro clock pins are hung only on nets that a tree buffer drives, never on the clock mux's own
  net.

The global-route hold margin went from 10 to 30 ps as well, because final hold at FF was 16 ps
worse than at global route in run route-05.

The run was still in the repair step of global routing when this record was written, so it has no
routed database, GDS or sign-off result yet.

What the tools said
-------------------

Stage times (``build/flow/times.txt``; synthesis and placement shared the machine with a CI run)::

   flow: synth took 488 s
   flow: place took 774 s
   flow: cts took 5749 s
   flow: shift_hold took 7880 s

Synthesis gave 163,859 cells (37,458 um2), against 165,940 at the freeze, since the grants fix
moved head state into the macros. The clock stage::

   [INFO RSZ-0046] Found 5443 endpoints with hold violations.
       final |       0 |   15012 |            0 |    +2.4% |  10.001 |   0.000 | u_rx_fifo.read_word[332]_reg/SI
   cts: hold repair took 4616 s

The shift-mode stage::

   shift_hold: before repair: worst hold -247.4 ps, worst setup 93.7 ps
   [INFO RSZ-0046] Found 7001 endpoints with hold violations.
       final |       0 |    7171 |            0 |    +1.1% |  20.004 |   0.000 | u_issue.u_desc_queue.entries[0][51]_reg/SI
   shift_hold: hold repair took 7528 s
   shift_hold: after repair: worst hold 18.5 ps, worst setup 93.7 ps

``flow/report.tcl`` on the clock stage's database, with the sign-off SDCs at SS and FF::

   cts func clk_core: wns -659.6 ps, tns -3346423.5 ps, 9356 failing endpoints
   cts func rx_clk: wns 86.2 ps, tns 0.0 ps, 0 failing endpoints
   cts func: worst hold -33.0 ps
   cts shift scan_clk: wns 5176.1 ps, tns 0.0 ps, 0 failing endpoints
   cts shift: worst hold 18.5 ps

Global routing::

   route: global route took 1325 s
   route: global route overflow 0
   route: global route: setup wns -722.2 ps, tns -3658065.7 ps, worst hold -61.5 ps

``scripts/clock_report.tcl`` on the clock stage's database before the shift stage
(``STAGE=cts_func``)::

   clock: clk_core SS insertion delay 885 ps at the latest sink, mean 755 ps, limit 350 ps: FAIL
   clock: clk_core SS skew outside scheduled offsets 308 ps (656 to 965), limit 80 ps: FAIL
   clock: rx_clk SS insertion delay 517 ps at the latest sink, mean 485 ps, limit 350 ps: FAIL
   clock: rx_clk SS skew outside scheduled offsets 177 ps (340 to 517), limit 80 ps: FAIL

Diagnosis
---------

The macro clock fix works as run clock-02 predicted: rx_clk reaches its latest register 517 ps
after the port at SS, against 1,082 ps in the final database of run route-05, because the clock
mux no longer drives three macro clock pins on its own net. clk_core is unchanged at 885 ps, which
run clock-03 traces to the RTL clock gates and the delay buffers that balance them.

With scan_en free, the clock stage's hold repair saw the scan inputs too (5,443 endpoints against
3,354) and put in 15,012 buffers, most of them on scan paths between neighbouring registers. The
shift stage then found 7,001 endpoints within its 20 ps margin at SS or FF. Its worst were the
crossings into the synchronizers (``u_rx_fifo.u_write_gray_to_core.first_stage``), which the
functional SDC exempts from hold, and it closed shift hold to +18.5 ps with 7,171 buffers. The two
repairs took 3.4 hours on one mostly single-threaded process, which is now the longest part of
the flow.

Setup on clk_core at global route is 151 ps better than in run route-05 (-722.2 against -873.2 ps).
The worst path is still the scheduler's stage-1 minimum. The functional hold of -33 ps after the
clock stage is at FF with the sign-off SDC, where scan_en is held at 0 and the flow's margin was
taken with scan_en free. Global routing's repair, with its 30 ps margin, is where it is repaired.

==========================  =========================  =========================
Figure                      route-05 (commit 38284a4)  route-06 (commit 5f1b432)
==========================  =========================  =========================
Cells after synthesis       165,940                    163,859
Hold buffers, clock stage   11,227 (whole flow)        15,012
Hold buffers, shift stage   none                       7,171
Shift hold, SS and FF       -329 ps (final)            +18.5 ps (clock stage)
rx_clk latest sink at SS    1,082 ps (final)           517 ps (clock stage)
clk_core latest sink at SS  850 ps (final)             885 ps (clock stage)
Setup at global route       -873.2 ps                  -722.2 ps
Global-route overflow       0                          0
==========================  =========================  =========================

Not run yet
-----------

Global routing's repair, detailed routing, the finish stage, the GDS and the sign-off run had not
ended when this record was written, so the scan-enable net's slew, the final hold in both modes and
the recovery path have no figure from this run. The clock-gate clones of run clock-03 came after
this run started and are not in it.
