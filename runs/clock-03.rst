clock-03: clock gate clones and one tree without delay buffers
==============================================================

The clock trees were rebuilt on a copy of the placed database of the current
flow run (commit 5f1b432), each time with a copy of ``flow/cts.tcl`` that
stops before hold repair. Every figure below comes from
``scripts/clock_report.tcl`` on placement parasitics. The path listings come
from the same session as the tree, read with the timer's clock arrivals at
SS. ``tree_base`` is the flow of commit 5f1b432 and ``tree_clone`` is the
flow of commit 5cdcd8e, which is now the flow's clock stage.

What the tools said
-------------------

The flow's own tree (``tree_base``)::

   [INFO CTS-0011]  Clock net "core_clock" for macros has 558 sinks.
   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 8054 sinks.
   [INFO CTS-0098] Clock net "u_config.line_clock"
   [INFO CTS-0099]  Sinks 571
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0037] Total number of delay buffers: 189
   clock: clk_core SS insertion delay 885 ps at the latest sink, mean 754 ps, limit 350 ps: FAIL
   clock: clk_core SS skew outside scheduled offsets 298 ps (666 to 965), limit 80 ps: FAIL
   clock: rx_clk SS insertion delay 519 ps at the latest sink, mean 486 ps, limit 350 ps: FAIL

The latest clk_core register of ``tree_clone``, with each driver's output
arrival at SS, the fanout of its net and the distance to the next stage::

   _296571_/Y                       AO21x2     87 ps  fanout  1  168.5 um
   clkbuf_0_core_clock/Y            BUFx12    196 ps  fanout  2   35.7 um
   clkbuf_1_0_0_core_clock/Y        BUFx12    233 ps  fanout  1   46.5 um
   ...                              (five more H-tree levels, 30 to 38 ps each)
   clkbuf_7_42__f_core_clock/Y      BUFx12    443 ps  fanout  9  102.2 um
   clkbuf_leaf_1172_core_clock/Y    BUFx8     540 ps  fanout  3    4.0 um
   u_issue.u_output.u_out_gate.u_cell_clone_6/GCLK   ICGx4   589 ps  fanout 20

Diagnosis
---------

Each RTL clock gate is an ICGx1 in RVT, and 46 of them drive 128 to 640
registers. The registers of one gate are spread over most of the die height
(the NPU output gates reach from y = 3 to 212 um), so the builder gave each
gate a subtree of four levels behind the x1 cell, counted the gates as macro
sinks with a tree of their own, and then balanced the ungated registers
against that with 188 delay buffers. Every register therefore saw its clock
through about twelve stages, 666 to 846 ps after the port.

With the gates split (below), one tree serves both kinds of sink, and the
latest path shows where the remaining 595 ps go. The port and the clock mux
take 87 ps, because the mux drives the 168 um wire to the first tree buffer
at the die centre itself, and that buffer adds 62 ps on the slow edge of
that wire. Seven H-tree levels take 247 ps. The builder clustered the 9,187
sinks into 1,466 leaves of about six sinks each (its clustering by buffer
load), which is what makes the tree seven levels deep. In the dense strip of
NPU output registers at the east edge the last H-tree level feeds leaves up
to 102 um away, 97 ps for that leaf. The clone adds 49 ps.

Gated registers arrive 30 to 60 ps after the ungated ones (ungated mean
489 ps, gate groups 518 to 553 ps), which is the clone's own delay, and this
difference is most of the skew.

The macro clock pins are 25 fF each, the load of about 50 registers, so the
tree net that takes one is slowed for every register on it, and the macro
hanging does not reach its targets. The scheduled offsets are as far from
their schedule as before.

Fix
---

``flow/clock_gates.tcl``, sourced by ``flow/cts.tcl`` before the tree,
splits the registers of each clock gate by place, halving the longer side,
into groups of at most 20. The gate keeps the first group, and every other
group gets a clone with the same clock, enable and test enable, placed at the
group's centre. Every gate and clone becomes an ICGx4 in LVT. This adds 600
clones to the 559 gates. The tree is then built with
``-no_insertion_delay`` and ``-clk_nets {core_clock rx_clock}``, so that
gates and registers share one tree without delay buffers, and the gated nets
get no tree, since each clone drives its 20 registers itself.
``mk/flow.mk`` lists the new script among the stage's inputs.

============================  ======  ====================  ====================
Figure                        Target  tree_base SS (FF)     tree_clone SS (FF)
============================  ======  ====================  ====================
clk_core latest sink          350 ps  885 (548) ps          595 (371) ps
clk_core mean register        none    754 (448) ps          516 (307) ps
clk_core skew                 80 ps   298 (204) ps          141 (97) ps
rx_clk latest sink            350 ps  519 (329) ps          484 (293) ps
rx_clk mean register          none    486 (284) ps          409 (242) ps
rx_clk skew                   80 ps   179 (118) ps          198 (108) ps
Clock buffers                 none    4,999 (189 delay)     1,772
Dummy loads                   none    2,398                 1,250
Clock gates                   none    559                   1,159
============================  ======  ====================  ====================

=================  ================  ======================  ====================
Offset             Schedule SS (FF)  tree_base SS (FF)       tree_clone SS (FF)
=================  ================  ======================  ====================
line_buffer_read   -80 (-45) ps      -9 to 131 (-18 to 100)  -10 to 3 (-5 to 6)
link_read          -80 (-45) ps      7 to 8 (-9 to -7)       9 to 9 (6 to 6)
tag_stage_one      -40 (-22) ps      -21 to 74 (-25 to 40)   -48 to 17 (-27 to 7)
=================  ================  ======================  ====================

The latest clk_core sink moved 290 ps earlier and skew fell by half. rx_clk
skew rose by 19 ps at SS, because its 26 clones of the input-stage gate now
arrive 60 ps after its ungated registers, where the one gate's subtree had
been balanced with a delay buffer. Every target and every offset still
fails.

What did not work
-----------------

The changes below were judged by the same report. None of them is in the
flow, and their scripts are not committed.

* A BUFx12 root buffer beside each clock mux, on the tree of
  ``tree_clone``, made clk_core later: 641 ps at the latest sink, mean
  562 ps, skew 141 ps, and rx_clk 546 ps. Its path was not traced.
* Leaves of up to 30 sinks (``-sink_clustering_size 30``, diameter 50 um,
  BUFx12 leaves), a BUFx12 root buffer beside each clock mux, and a BUFx12 of
  its own in front of each macro clock pin and each group of 24 scheduled
  registers, hung by arrival. The H-tree fell from seven levels to five and
  the clock buffers from 1,772 to 481, but clk_core reached 691 ps at the
  latest sink, mean 569 ps, skew 197 ps, and rx_clk 517 ps. The 77 hung
  buffers missed their targets by up to 70 ps after two passes.
* Moving each late gate up to the input net of its leaf buffer, in two passes
  and without a limit, put all 1,155 gates onto the few upper nets. Their load
  gave some gated registers their clock after 1.7 ns. With at most three
  gates a net, only 82 gates moved, and the result (698 ps, skew 195 ps) did
  not differ from the run without moving.

Still unchecked
---------------

No hold repair, routing or extraction followed these trees, so the hold
buffer count and the routed skew are unknown, and the 30-minute hold repair
of the flow has not run on the new tree. The scan chains were ordered by
clock group at placement, so a chain that ran through one gate's registers
now crosses up to 32 clone groups, and hold repair will meet those hops. The
enable and test-enable nets of a split gate now reach up to 32 clone pins
across the die, and only the repair at global routing buffers them. The
clones raise the tree's load in the idle run, which was not measured. The
sign-off equivalence check has not yet seen the cloned gates.

The next steps follow from the path above: leaves that the H-tree's last
level reaches without a long wire in the east strip, and gates hung a level
above their leaf only where that level has room for them.
