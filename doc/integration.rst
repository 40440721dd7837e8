Integration notes
=================

This page is for you if you place Condamine-IARB in the network processor. The processor holds
two copies of the block, one per Interlaken port. The copies share nothing, so each is
integrated as below.

Clocks
------

Drive clk_core from the chip PLL at 900 MHz, with the NPU bus on the same clock. Drive rx_clk
from the Interlaken RX layer at 850 MHz or less. The two are asynchronous to each other, and the
block needs clk_core to be at least as fast as rx_clk, because its FIFO drains one word per
clk_core cycle without back-pressure. scan_clk is the test controller's 100 MHz shift clock.
Each clock tree has its root at the south centre of the block, behind a clock mux that
test_mode selects.

Each clock's insertion delay inside the block is planned at 350 ps. When you balance the
block's clocks against the NPU's, use the figures of the block's own clock report, which is
written with the timing views.

Resets
------

Hold core_rst_n and rx_rst_n low together at power-up, for at least 4 cycles of both clocks
with both clocks running. Either may later be pulsed alone, for the same minimum width. The
effects of each are given under Resets in :doc:`interface`.

Port timing
-----------

The block's constraints in ``constraints/func.sdc`` state what it assumes of you. The figures are
against the mean clock arrival at the block's port registers.

============================  ========================================================
Interface                     Budget left to the outside
============================  ========================================================
RX bus inputs                 530 ps of the rx_clk period, from the RX layer's flop
XOFF outputs                  470 ps of the rx_clk period, to the RX layer's flop
NPU outputs                   555 ps of the clk_core period
npu_ready                     555 ps of the clk_core period, unregistered inside
Scan ports                    40% of the scan_clk period
============================  ========================================================

npu_ready is not registered at the port, because a registered ready would either lose a word or
halve the rate. Keep its path from the NPU short, since the block spends the rest of the cycle
on the fan-out to its output and skid registers.

Every port is timed with a BUFx2_ASAP7_75t_R driver and a 4 fF load.

XOFF reaction
-------------

The RX layer must stop a channel within 32 rx_clk cycles of the calendar word that shows its
flag at 1. The block's default RESERVE of 128 lines covers that reaction, as derived under
XOFF calendar in :doc:`interface`. A slower RX layer needs a larger RESERVE, which you can
write through a configuration packet.

Power
-----

The block has one supply pair, VDD and VSS, on its own pins. Its grid is designed for a static
drop of at most 2% of the supply per rail inside the block. At the chip level your grid's drop
adds to it, so the chip's budget must leave the block its share. The figures assume 4 mW per
fakeram7_256x256 and 1.5 mW per other macro. Every power figure rests on abstract SRAM views
with typical-only timing and is therefore an estimate.

Test
----

In shift mode (test_mode and scan_en at 1) scan_clk clocks every flop through the clock muxes at
the tree roots. The 16 chains run from scan_in[i] to scan_out[i]. Chain 0 holds the rx_clk flops
followed, behind a lockup latch, by clk_core flops, and the other chains hold clk_core flops only.
In functional mode scan_in[0] is timed on rx_clk and every other scan port on clk_core. The chains
invert because the scan flops have only an inverted output. The reset synchronizers are not on
any chain. Clock gates take scan_en on their test enable, so every gated flop shifts.

Hand-off views
--------------

The GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode come from the flow's last
stages, which have not yet run to completion on this design, so no view is released yet. Each
Liberty view is to be written in a session of its own with one corner loaded, so that the fast
view keeps the fast clock-to-output times, and every power figure in them is an estimate.
