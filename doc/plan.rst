Condamine-IARB plan
===================

Condamine-IARB is the ingress arbiter between one Interlaken RX layer and the NPU bus of the
line-card network processor, which holds two copies, one per Interlaken port. It takes one
64-byte burst per rx_clk cycle, reassembles the bursts of 256 channels into packets in a shared
line buffer, and sends whole packets to the NPU bus in the order that a weighted fair scheduler
picks. The block is one flat ASAP7 level, ``iarb``, clocked at 900 MHz, and its SRAM and
scheduler-loop paths are closed with scheduled clock skew.

The pins and registers are specified in :doc:`interface`. This page gives the design behind
them, its floorplan and clocking, and the sizes and margins that the design rests on.

Data flow
---------

Data moves west to east. A burst is registered at the RX port, written into a 64-deep two-clock
FIFO, and read in clk_core by the reassembly. The reassembly reads the channel's context, picks
a free line in one of two banks, writes the burst into the line buffer, links the line into the
packet's chain, and at EOP hands the closed packet to the scheduler. The scheduler keeps one
finish tag per channel in flops and grants one channel per cycle. Its dequeue stage fetches the
head descriptor of the granted channel and passes it to the issue engine, which walks the chain,
reads each line from the buffer, and drives the NPU output registers. Lines return to the free
lists as they are read. Configuration packets on channel 255 travel the same way and are
executed by the configuration unit on their way out.

=================  ========  =================================================================
Unit               Clock     Job
=================  ========  =================================================================
iarb_rx_input      rx_clk    Port registers, burst checks, FIFO write
iarb_rx_fifo       both      64 x 576-bit two-clock FIFO, Gray pointers, reset handshakes
iarb_reassembly    clk_core  Contexts, line allocation, line-buffer write, link posts, closure
iarb_link_ram      clk_core  The two link RAMs, their late-write queues, arbitration, bypass
iarb_scheduler     clk_core  Tags, two-level minimum, grant, tag update, dequeue
iarb_issue         clk_core  Line buffer, chain walk, bank mux, NPU output and skid, line free
iarb_config        clk_core  Commands of channel-255 packets
iarb_xoff          both      XOFF decision in clk_core, synchronizers, calendar in rx_clk
=================  ========  =================================================================

Every macro, clock gate, clock mux and synchronizer sits behind a wrapper: iarb_sram_sp,
iarb_regfile_2c, iarb_clock_gate, iarb_clock_mux, iarb_sync and iarb_reset_sync.

Memories
--------

==================  ==================  =====  ===========  ===============================
Role                Macro               Count  Clocks       Contents
==================  ==================  =====  ===========  ===============================
rx FIFO             fakeregfile_64x64   9      rx, core     64 words of 576 bits
line buffer         fakeram7_256x256    4      core         2 banks of 256 lines of 512 bits
link RAM            fakeram7_256x32     2      core         one 32-bit entry per line
contexts            fakeregfile_128x64  2      core, core   one 64-bit word per channel
scheduler state     fakeregfile_128x64  2      core, core   32-bit head per channel, each
==================  ==================  =====  ===========  ===============================

Channel c of a context pair lives in macro c[0] at word c[7:1], so the pair gives one word to
each of the 256 channels. Each scheduler-state macro gives every channel half a word (word
c[7:1], half c[0]). New heads are written to one macro and heads returned by link reads to the
other, because every packet's head is written once and channels of one parity can carry all the
traffic. Each macro serves at most one read and one write per cycle. Fields that two units update
in the same cycle (the ungranted packet count, the occupancy in lines, the open flags) are flops.
The inverse weights and XOFF thresholds are flops too, because the scheduler needs a weight on
every grant and the XOFF decision compares every channel at once.

The macro area is 15,105 um2: 4 x 2,793 um2 for the line buffer, 2 x 351 for the link RAMs,
9 x 234 for the FIFO and 4 x 281 for the register files.

Clocking
--------

=========  ========  ======  ==================================================================
Clock      Period    Mode    Reaches
=========  ========  ======  ==================================================================
clk_core   1111 ps   func    Core flops, line buffer, link RAMs, register files, FIFO read side
rx_clk     1176 ps   func    RX and XOFF port registers, FIFO write side, XOFF synchronizers
scan_clk   10000 ps  shift   Both trees, through the clock mux at each root
=========  ========  ======  ==================================================================

clk_core is 7% above the 839.5 MHz word rate of 16 lanes at 28.125 Gb/s after 64b/67b coding,
so the core drains the FIFO faster than the RX layer fills it, and the output has 5.9% headroom
over the input. The two functional clocks are asynchronous. Every signal that crosses between
them goes through iarb_sync, except the FIFO words, which are held in the register file until a
synchronized Gray pointer releases them.

Clock gates sit high in each tree, in front of the 512-bit data registers, the XOFF state, the
inverse weights, the free lists and the link queues. Their enables come from flops decided a
cycle earlier, because a gate high in the tree sees the clock early. The tag flops of each
scheduler channel have a gate of their own lower in the tree, also enabled from a flop, and so do
the excess and threshold of each XOFF channel, below the XOFF state gate. The RX port's data register is the exception: its gate
takes rx_valid from the pin, which arrives 530 ps into a 1176 ps cycle.

Resets
------

Each domain has its own reset, asserted asynchronously and released through iarb_reset_sync.
Every other flop has a synchronous reset, because the ASAP7 scan flops have no asynchronous
one. The scheduler's stage-1 registers are the exception. They load on every edge from counts
and tags that reset, so they are known long before a core reset ends, and a reset would add a
gate to each of their 1,072 bits. Each reset is also synchronized into the other domain, and the
FIFO's two sides agree on their pointers through the handshakes given in :doc:`units/periphery`.

Scan
----

Every flop except those of the reset synchronizers is a scan flop, and the 16 chains are
stitched after global placement by clock domain and by location. They must be balanced within
10%. rx_clk has too few flops for a chain of the common length (1,087 of 25,826), so chain 0
holds every rx_clk flop and is then filled with the clk_core flops placed nearest to its last
rx_clk flop, to about 1,614 flops like the other 15. A lockup latch (DLLx1_ASAP7_75t_L) stands
between the two segments. It hangs on the clock net of the last rx_clk flop and is transparent
while that clock is low, so the first clk_core flop takes each bit half a scan_clk period after
its launch, which covers the skew between the two trees in shift. The latch adds no shift cycle.
No chain ends on the first stage of a synchronizer.

Floorplan
---------

The die is a rectangle 1.5 times as tall as it is wide, sized so that macros and standard cells
fill 52% of the core. With the 15,105 um2 of macros and 9,000 to 10,000 um2 of standard cells
after scan and repair, that was first estimated at about 180 x 270 um. The outline is now set
from the frozen netlist (see RTL freeze below): its 37,711 um2 of macros and cells at synthesis
give a die of 223.560 x 335.340 um (74,969 um2) and a core of 72,573 um2 inside a margin of
2.16 um, at 52% utilization (floorplan stage of run route-04). The outline is a constant from
then on, and the netlist of the second freeze fills it at 52.1% (run gate-04). Placement repair, the clock trees and
hold buffers add to the cells afterwards, so the routed utilization is higher and is reported by
the sign-off run.

* West strip: the RX and XOFF pins. The nine FIFO macros stand in two columns near the middle of
  the west edge, pins facing east, so that the write side and the read side both meet the logic
  on their east side.
* Centre-west: the reassembly, its two context macros, the free lists and the link queues.
* Centre-east: the line buffer as a 2 x 2 array. The left column is mirrored, so that both
  columns face a central channel of about 20 um that holds the bank mux, the write-data drivers
  and the NPU output registers.
* North of the array: the two link RAMs, beside the array's address pins, because the chain walk
  turns a link entry into the next address.
* North half: the scheduler's tags, the two-level minimum and the scheduler-state macros.
* East edge: the NPU pins, reached from the channel over the right column on M5 to M7.
* South edge: clocks, resets and scan. Each tree's root is at the south centre.

Signals route on M1 to M7. The macros block M1 to M4.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C), with 5% OCV on cells and nets, 10% on
the typical-only macro views, and the setup uncertainty of the limits.

================================  =======================================================
Path                              Budget
================================  =======================================================
RX inputs to port registers       1176 - 530 - 35 = 611 ps for buffer, wire and setup
XOFF port registers to pins       470 ps output delay leaves 671 ps for clock-to-Q and wire
npu_ready to output and skid      1111 - 555 - 33 = 523 ps, about 430 ps after the buffer
NPU port registers to pins        1111 - 555 - 33 = 523 ps
Macro read to the next flop       1111 - 33 - 240 = 838 ps before any scheduled offset
Tag minimum, each level           one cycle, 4-input all-pairs nodes
================================  =======================================================

The macro access is 218 ps in the kit's view, 240 ps with the 10% derate on typical-only views.

Flops and scan flops are LVT, and the clock gates RVT. Synthesis maps logic to LVT and lets
abc's sizing take SLVT cells where its own critical paths need them. Placement then swaps the
cells of paths that still fail to SLVT, and the setup repairs after the clock trees and at global
route may use SLVT too. The slew, capacitance and hold repairs of placement, the clock stage and
routing are kept off SLVT, and so is the shift-mode hold repair. SLVT must stay at
or below 35% of cells, and the cell report checks this. At global route it is 2.9% (run grt-04).

Scheduled skew
--------------

Each offset is listed once in ``constraints/skew_schedule.tcl`` with its pins, its value at SS
and at FF, and its reason, because an offset built from cells shrinks by about half from SS to
FF. The clock-tree stage applies the schedule after the tree is built, and the clock report
holds each achieved offset to its listed value within 15 ps at each corner. Port registers are
never offset.

Offsets count from the mean register arrival of clk_core, which is 359 ps at SS and 231 ps at FF
on the clock-stage database of the frozen netlist (run cts-03, commit 2a70177, placement
parasitics). The achieved offsets below are the clock report's on that database. No routed
database of the frozen netlist exists yet, and ``make handoff`` lists the achieved offsets of the
final database in ``build/handoff/skew_schedule.txt``.

================  =====  =======================================  ==========  ==========  =============  =============
Offset            Pins   Pins matched                             Planned SS  Planned FF  Achieved SS    Achieved FF
================  =====  =======================================  ==========  ==========  =============  =============
line_buffer_read  4      clock pins of every fakeram7_256x256     -80 ps      -45 ps      -86 to -73 ps  -59 to -48 ps
link_read         2      clock pins of every fakeram7_256x32      -80 ps      -45 ps      -81 to -76 ps  -47 to -43 ps
tag_stage_one     656    ``u_scheduler.g_group*best_*`` and       -40 ps      -22 ps      -51 to -25 ps  -30 to -6 ps
                         ``g_group*second_*`` registers
================  =====  =======================================  ==========  ==========  =============  =============

The line-buffer macros are clocked early for their read path to the bank mux and the NPU output
registers, and the link RAMs with them for the chain walk's link read and next address. The
stage-1 registers of the tag loop are clocked early to give stage 2, its minimum and its grant,
the time that stage 1 does not need. The reasons are given in full with each offset in the
constraints.

Before the trees are built, you judge an RTL change by clk_core setup at SS after placement. The
placement timing report sets each offset's SS value on its pins as a clock latency and leaves
every other clock pin of the ideal clocks at zero, with the uncertainty and derates of the SDC.
Scan flops and clock gates are in the placed netlist and are timed as in the functional mode.
The report writes ``place_timing.txt`` with worst and total slack of clk_core, rx_clk and
scan_clk, and ``place_MODE_CLOCK_worst.txt`` beside it with the five worst paths of each clock,
one for each pair of start and end registers, with their cells and their cell and wire delay.

Power
-----

The power grid is designed for a static drop of at most 2% of the supply on each rail (14 mV at
0.7 V), with the macros at 4 mW per fakeram7_256x256 and 1.5 mW per other macro. In the chip the
drops of the levels add, so the block takes 1.25% and leaves 0.75% to the chip's grid above its M9
pins (see :doc:`integration`, Power). Every power figure rests on abstract macro views with
typical-only timing, so every one of them is an estimate.

=========================  =========  ========  ==============  ===============================
Layer                      Direction  Width     Pitch, one net  Joins
=========================  =========  ========  ==============  ===============================
M1, M2                     east-west  0.018 um  0.54 um         the rows' rails
M5                         north      0.12 um   10.8 um         rails, by stacks from M2
M6                         east-west  0.288 um  10.8 um         M5 and M7
M7                         north      0.544 um  10.8 um         M6 and M8
M8                         east-west  1.6 um    10.8 um         M7 and M9
M9 (block pins)            north      1.6 um    10.8 um         M8, and the chip through V9
Register files, link RAMs  M5, M6,    0.12,     2.16, 5.4,      their M4 pins up to M8
                           M7         0.288,    4.32 um
                                      0.544 um
Line buffer                M5         0.12 um   5.4 um          its M4 pins and the core's M6
=========================  =========  ========  ==============  ===============================

The pitch follows from the current. At the flow's estimate the block draws 156 mW, 223 mA a rail
or 3.1 uA/um2 on average, and nearly three times that in the XOFF state. A strap fed from both ends drops
I R / 8 at its middle, where I is the current that it collects and R its resistance between
feeds. Between M8 straps 43.2 um apart, one 0.544 um M7 strap (0.74 ohm/um) collecting 21.6 um of
width dropped about 11 mV, and M8 about 8 mV between M9 straps 43.2 um apart. At 10.8 um both
fall under 1 mV, and M8 and M9 carry no signals, so they cost no routing. M5 and M6 keep the stock
widths at 10.8 um, which leaves the via stacks from M2 to M5 as they were. The rx FIFO register
files draw 6.4 mW each in 234 um2 at sign-off, where each macro's view power is added to its
planned share. Their pins therefore take an M5 pair every 2.16 um, with M6 and M7 close enough
above that no strap carries a macro's current more than about 3 um.

The placed database of run pdn-01 (commit 0ebf710) reads 13.5 mV on VDD and 11.6 mV on VSS at
the flow's estimate, and 7.5 and 8.3 mV with the sign-off load.

``make handoff`` reports the power of the final database at TT, by group for the idle and
workload windows of the bench, with the macros and the static drop of each rail, in
``build/handoff/power.txt``. The figures of run route-09 are given in :doc:`integration`.

Units
-----

.. toctree::
   :maxdepth: 1

   units/scheduler
   units/buffer
   units/periphery

RTL freeze
----------

The RTL is frozen at commit 5334df1. Its netlist meets the placement gate: clk_core at -5.7 ps at
SS after placement, with ideal clocks and the scheduled offsets as pin latencies, rx_clk and
scan_clk met, and 1.6398e5 cells in the sign-off size check (run gate-04). From there on an RTL
change needs a reason from a report, a review row or a failing test, and is recorded with it in
``runs/``. The bench and its runs may grow after the freeze.

Two changes have been made since, both to the line buffer, each for a bench case that lost
packets with legal input. At commit 601c215 the read register keeps the walk's tail line until
its link read is accepted, and a burst that finds no line waits for the lines of a discarded
packet (run buffer-01). At commit 98351bb that wait lasts until a line is free, with every
channel stopped, however long the packets granted before the discard take to leave (run
buffer-02). The netlist of commit 98351bb has 164,437 cells and fills 52.2% of the core (run
grt-11).

This is the second freeze. The first, at commit 5750f94, was followed by changes that each had a
run behind it: the last line's link RAM (run links-01), the size cuts (run size-03), the shorter
dequeue, tag update and link queue paths (run paths-01), 20-slot link queues and registered line
status marks (run lockstep-01), group clock gates (run gating-01), and the redesigned grant loop
with its fixes (runs sched-01, gate-01 to gate-04, review rows F1 and G1 to G6). The grant loop
missed by 785 ps at SS after placement before the redesign (run route-10).

The outline is fixed in ``flow/floorplan_rules.tcl`` at 223.560 x 335.340 um (74,969 um2), the die
of the first frozen netlist at 52% utilization and 1.5 times as tall as wide. The floorplan stage
no longer derives the die from the netlist. It reports how much of the core the netlist fills
(52.1% at the freeze), and ``make check-floorplan`` fails outside 51 to 53%.
