clock-02: latency balancing, root buffers and clock gates
=========================================================

The clock trees were rebuilt on a copy of the placed database of the current
flow run, each time with a copy of ``flow/cts.tcl`` that stops before hold
repair. The figures before and after come from ``scripts/clock_report.tcl``
on placement parasitics (``STAGE=tree_base`` and ``STAGE=tree_capped``).
The runs in between were judged by a census of the registers' clock arrivals
at SS, taken in the same session after the tree and not kept.

The flow changes below are kept on the branch clock-root and are not yet in
the main flow, whose clock stage stays that of run route-04 until that run
ends, and because clk_core skew got worse with them.

What the tools said
-------------------

The tree of the flow with the macro fix of review row P6 (``tree_base``)::

   [INFO CTS-0011]  Clock net "core_clock" for macros has 558 sinks.
   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 7924 sinks.
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 168 delay buffers
   clock: clk_core SS insertion delay 855 ps at the latest sink, mean 758 ps, limit 350 ps: FAIL
   clock: clk_core SS skew outside scheduled offsets 224 ps (655 to 879), limit 80 ps: FAIL
   clock: offset link_read SS scheduled -80 ps, achieved 11 to 12 ps over 2 pins, off by up to 92 ps, tolerance 15 ps: FAIL

The census of that tree at SS:

=================================  ======  =========  ==========  ===============
clk_core sinks                     Count   Mean (ps)  Range (ps)  Delay buffers
=================================  ======  =========  ==========  ===============
Ungated registers                  7,924   761        738 to 840  12 on each path
Registers behind a clock gate      16,689  757        655 to 855  none
Clock gate inputs                  558     696        485 to 774  0 to 14
=================================  ======  =========  ==========  ===============

The tree that was kept (``tree_capped``)::

   [WARNING CTS-0041] Net "core_clock" has 1 sinks. Skipping...
   [INFO CTS-0010]  Clock net "core_clock_root" has 8482 sinks.
   skew: gate pass 1 found 559 clock gates more than 10 ps from the free registers, moved 195
   skew: gate pass 2 found 533 clock gates more than 10 ps from the free registers, moved 5
   skew: 1072 scheduled registers split onto 203 buffers of their own
   clock: clk_core SS insertion delay 799 ps at the latest sink, mean 561 ps, limit 350 ps: FAIL
   clock: clk_core SS skew outside scheduled offsets 395 ps (404 to 799), limit 80 ps: FAIL

Its latest clk_core register sits behind the gate of the NPU output
registers, whose own subtree of 512 registers takes four levels::

   _300866_ AO21x2_ASAP7_75t_L 27
   root_buffer_core_clock BUFx12_ASAP7_75t_L 59
   clkbuf_0_core_clock_root BUFx12_ASAP7_75t_L 151
   ...
   clkbuf_3_6_0_core_clock_root BUFx12_ASAP7_75t_L 371
   u_issue.u_output.u_out_gate.u_cell ICGx1_ASAP7_75t_R 526
   clkbuf_0_u_issue.u_output.out_clock BUFx12_ASAP7_75t_L 617
   ...
   clkbuf_leaf_41_u_issue.u_output.out_clock BUFx8_ASAP7_75t_L 742

Diagnosis
---------

The tree builder counts every clock gate as a macro sink, builds the gates a
tree of their own and the ungated registers another, and then pads the
faster side with delay buffers. Each ungated register got 12 of them, and
the gated side up to 14, so that the latest sink carried nine delay buffers
and every register arrived near 760 ps. The balance was also coarse: the
gate inputs spread over 290 ps.

The macro offsets were never applied. The schedule's pin queries filter on
``is_clock``, and they ran after the macro pins had been taken off their
nets, so the macro entries matched no pin and every macro was aimed at the
registers' mean. That is why the achieved offsets sat near zero. In
``tree_gates``, the first run that read the schedule before the pins left
their nets, the link RAMs reached -133 to -128 ps.

The clock mux (AO21x2) drove the 164 um trunk wire to the first tree buffer
at the die centre itself, 108 ps at SS on clk_core.

Changes
-------

``flow/cts.tcl`` reads the skew schedule before any clock pin leaves its
net, puts a BUFx12 root buffer beside each clock mux, and builds the trees
with ``-no_insertion_delay``, so that each gate is one sink of the register
tree and no delay buffer is added.

``flow/skew.tcl`` then moves each clock gate up its own branch of the tree
by the latency of the gate and its subtree, measured per gate against the
ungated registers, in two passes. A branch leaves out the three nets nearest
the root, and a net takes at most three moved pins. The scheduled registers
of the tag loop are split off their leaf nets onto new BUFx8 buffers beside
the leaf buffers, hung on the same branch and measured at their registers
over three passes. The macros are hung as before, now with their scheduled
targets.

============================  ==============  =============  =============
Figure at SS (FF)             Target          tree_base      tree_capped
============================  ==============  =============  =============
clk_core latest sink          350 ps          855 (531) ps   799 (490) ps
clk_core mean register        none            758 (450) ps   561 (344) ps
clk_core skew                 80 ps           224 (126) ps   395 (231) ps
rx_clk latest sink            350 ps          625 (388) ps   542 (359) ps
rx_clk mean register          none            526 (308) ps   448 (277) ps
rx_clk skew                   80 ps           303 (179) ps   295 (193) ps
Delay buffers                 none            168            0
============================  ==============  =============  =============

=================  ================  =====================  =====================
Offset             Schedule SS (FF)  tree_base SS (FF)      tree_capped SS (FF)
=================  ================  =====================  =====================
line_buffer_read   -80 (-45) ps      -38 to 32 (-20 to -1)  -22 to -9 (-3 to 11)
link_read          -80 (-45) ps      11 to 12 (-7 to -5)    3 to 4 (18 to 21)
tag_stage_one      -40 (-22) ps      -20 to 81 (-25 to 45)  -141 to 9 (-80 to 9)
=================  ================  =====================  =====================

The mean arrival fell by 197 ps on clk_core and the latest sink by 56 ps, and
rx_clk's latest sink by 83 ps. Skew on clk_core rose from 224 to 395 ps.
Without the delay buffers, the 46 wide gates of clk_core (128 to 640
registers each, 12,081 in all) take up to 270 ps through the gate and
their own subtree, and the branch rule (three top nets left out, three pins
a net) does not let them climb that far. rx_clk's one wide gate (512
registers of the input stage) still arrives 145 ps after its ungated
registers. The tag loop's split registers overshoot by up to 100 ps, because
one level of the branch is worth 35 to 45 ps. Every target and every offset
still fails.

What did not work
-----------------

* Hanging the gates on any tree net, scored by arrival and distance
  (``tree_gates``), put many gates on a few upper nets. Their slew spread
  the ungated registers from 336 to 937 ps and the gated ones from 519 to
  1,129 ps.
* Hanging them on their own branch without a limit (``tree_branch``) put
  gates and macros on the root buffers' nets, and the rx_clk trunk then took
  1,019 ps from the root buffer to the first tree buffer.
* A run that lets the wide gates climb one level nearer the root, and hangs
  the macros on the branch of their nearest tree net (``tree_wide``), first
  stopped on a macro whose branch was empty. Run again, it ended without a
  message while timing the built tree, as the router beside it held 41 of the
  machine's 47 GB. It was not repeated, and that variant is not committed.

Still unchecked
---------------

No hold repair, routing or extraction followed these trees, so the hold
buffer count and the routed skew are unknown. The scan chains were ordered by
clock subtree at placement, before gates and registers moved between nets,
so a chain may now change subtree in more places. The macro offsets still miss by
71 to 84 ps at SS, because the distance term of the macro placement keeps
each macro on a net near its clock pin.
