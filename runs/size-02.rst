size-02: cells by unit, and the cuts that the next RTL change can take
======================================================================

The frozen RTL (commit 5750f94, whose RTL files are unchanged at the head of main) maps to 165,940
cells in ``flow/synth.tcl``, against the plan's estimate of about 50,000 and the 150,000 that the size
check allows. This run splits that count by unit instance, names the structures behind the largest
shares, and measures RTL changes that cut them. The changes were made on copies of the RTL outside
the repository and synthesized with the flow's own libraries and settings. Nothing was committed, and
no bench, timing or equivalence run was made on any changed copy.

Counts are Yosys cell counts at the SS corner (LVT cells, RVT clock gates), mapped by ``abc -D 1111``
as in the flow. The flow's own figure counts each of the 19 macros as one cell. The unit tables below
count standard cells only, so their totals are 19 lower than the matching ``stat`` line.

How the counts were made
------------------------

The slang frontend flattens the design while it elaborates, so the hierarchy survives only when
``read_slang`` is given ``--keep-hierarchy``. Modules are then named after their instance, for example
``iarb_scheduler$iarb.u_scheduler``. Three variants of ``flow/synth.tcl`` were run with the same
libraries, dont_use lists, delay target, tie cells and buffering as the flow, and with
``TAG_BITS=16 CLOCK_PS=1111`` and the RTL files in the order that ``mk/flow.mk`` gives them.

=====================  ================================================================================
Run                    Change to ``flow/synth.tcl``
=====================  ================================================================================
flat                   none (the flow's result, repeated on the same tools)
units kept             ``read_slang --keep-hierarchy``, and ``setattr -mod -set keep_hierarchy 1`` on the
                       14 top-level instances just before the flow's ``flatten``
sub-blocks kept        the same, on 68 instances (the units and their sub-blocks except clock gates and
                       macro wrappers)
every module kept      ``read_slang --keep-hierarchy`` and no ``flatten``
=====================  ================================================================================

Each change was then measured on the unit that it touches, with the same script and that unit's
module as the top (``read_slang --top iarb_scheduler -G TAG_BITS=16`` and so on). The sets of
changes that fit together were measured on the whole block, flat, as in the flow.

What the tools said
-------------------

::

   flat                165940 3.75E+04 cells    Chip area for module '\iarb': 37466.489160
   units kept          172430  3.8E+04 cells
   sub-blocks kept     190019  3.9E+04 cells
   every module kept   196080 3.93E+04 iarb

The flat run repeats the count of run route-04 exactly. With the unit boundaries kept,
the block has 6,490 cells (3.9%) more than flat. About 2,000 of them are buffers that ``insbuf``
places where a unit passes a signal straight from an input to an output (2,566 buffers against 570
flat). The rest is logic that flat synthesis shares or removes across unit boundaries. Keeping every
module costs 18.2%, mostly in the scheduler and the XOFF unit, whose sub-blocks share decoding and
comparisons only when flattened, so the unit table is the one to read.

Cells by unit
~~~~~~~~~~~~~

Units kept, each flattened inside. Area is standard-cell area, without macros.

======================  =======  ======  ===========  ========  =======
Unit instance           Cells    Flops   Clock gates  Area um2  Share
======================  =======  ======  ===========  ========  =======
u_scheduler             101,735  10,563  32           12,987    59.0%
u_reassembly             19,883   3,775  6             2,522    11.5%
u_xoff                   18,289   5,482  512           3,308    10.6%
u_issue                  15,678   2,871  4             2,099     9.1%
u_link_ram                9,375   1,358  2             1,252     5.4%
u_config                  3,293     581  1               402     1.9%
u_rx_input                2,172     530  1               267     1.3%
u_rx_fifo                 1,939     632  1               274     1.1%
resets and clock muxes       30       8  0                 4     0.0%
total                   172,411  25,800  559          23,116    100%
======================  =======  ======  ===========  ========  =======

Inside the units
~~~~~~~~~~~~~~~~

Sub-blocks kept. A unit's own logic is what its module holds outside the sub-blocks listed.

===================================  =======  ======  ===========  ========
Instance                             Cells    Flops   Clock gates  Area um2
===================================  =======  ======  ===========  ========
scheduler, 16 groups (stage 1)        29,216       0  0             3,275
scheduler, 16 tag blocks              27,120   4,096  16            3,392
scheduler, own logic                  34,316   3,731  0             4,314
scheduler, weights                    13,668   2,089  16            1,699
scheduler, select (stage 2)            4,408       0  0               495
scheduler, dequeue                     3,095     528  0               415
scheduler, tag update                    853     128  0               112
xoff, own logic                       16,315   4,970  512           2,545
xoff, three excess selects             4,686       0  0               622
xoff, threshold select                 1,251       0  0               166
xoff, flag synchronizer                1,024     512  0               172
reassembly, own logic                 14,744   2,904  2             1,885
reassembly, 4 free lists               4,417     640  4               534
reassembly, enqueue queue              1,116     231  0               155
issue, NPU output and skid            10,901   2,191  4             1,447
issue, descriptor queue                1,770     404  0               244
issue, own logic                       4,001     276  0               435
link RAM, 2 late-write queues          9,210   1,356  2             1,225
===================================  =======  ======  ===========  ========

With every module kept, one key comparison is 51 cells, a 4-input node 413 to 418 cells, and a group
2,161 cells, of which its 30 comparisons make 1,530. The scheduler's own logic holds the packet
counts, the stage-1 registers, the sweep and the tag read of the update. The count bank alone
(256 counts of 9 bits, their steps, the eligible and multiple flags and the enqueue read),
synthesized as a module of its own, is 20,797 cells.

Diagnosis
---------

The block holds 25,704 flops, and 15,360 of them are per-channel or per-line arrays: tags (4,096),
packet counts (2,304), inverse weights (2,048), XOFF excess (2,560) and thresholds (2,048), line
status (1,024), open and tail flags (512) and the XOFF flags and their synchronizer (768). The ASAP7
flops that the flow may use have no enable, no synchronous reset and only an inverted output, so each
costs two to four cells beyond itself. Before mapping, 14,239 flops have an enable and 20,327 a
synchronous reset.

The scheduler is 59% of the block. Its stage-1 minimum compares every pair of 18-bit keys in each
node, 30 comparisons per group. Each tag block puts 256 tag bits behind one clock gate, so every bit
still carries a write select, a sweep select, a hold path and a reset. Each count has its own
incrementer and decrementer, and both results are prepared so that the late grant only selects. The
weights add 2,048 flops with a write decode per channel and two 256-to-1 read multiplexers, one for
the update and one for configuration reads.

The XOFF unit writes each channel's excess from three ports, each with a 256-to-1 select of 10 bits,
and gives every channel two clock gates. Its 2,048 threshold flops are read only by configuration,
because the stop flag comes from the excess, in which the threshold is already folded.

The 512-bit data path holds nine registers of 512 bits (4,608 flops): the RX port, the FIFO read
register, reassembly stage 1, the line-buffer write, three skid entries, the NPU output and the
configuration unit's copy of its line. Each late-write queue has 16 slots, each compared with three
line numbers per cycle.

Proposed cuts
-------------

Savings are the difference between the unit synthesized as frozen and the changed copy, on the unit
named. Where a macro field is read, the changed copy takes it from an input pin, and the wait states
and write-port selects that the change needs are left out. These are estimated at under 150 cells
each and are not in the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 18 17 18

   * - Cut
     - Change
     - Cells saved
     - Bench risk
     - Timing at 900 MHz
     - Where the documents put the state
   * - C1
     - Inverse weights in bits 39:32 of each channel's scheduler-state word, written with the
       macro's write mask and read with the head at the grant. A configuration read of a weight
       holds back one grant to use the read port.
     - 14,008 (scheduler, 102,343 to 88,335)
     - Low. Bench runs weights and config cover it. A weight read costs one grant, which the
       interface text on grants must allow.
     - Better. The 256-to-1 weight multiplexer leaves the update path, and 8 bits are carried in the
       dequeue backlog.
     - The requirements list the inverse weight among the scheduler-state fields. Review row S2
       moved it to flops while a channel had 32 bits of one macro, but its own fix gave each channel
       64 bits across the pair, of which 32 are written as 0.
   * - C2
     - XOFF thresholds in bits 47:40 of the same word, read only for configuration reads and for
       the old value of a threshold write. The threshold adjustment goes through the enqueue port
       in a cycle without an enqueue.
     - 5,954 (xoff, 18,232 to 12,278)
     - Low to medium. Bench runs xoff and config cover it. A threshold write takes a few cycles,
       and the interface leaves free which update uses it.
     - Better. Two selects and 256 clock gates go.
     - The plan (Memories) keeps thresholds in flops because the XOFF decision compares every
       channel at once, but that decision reads only the excess.
   * - C3
     - Tag flops behind one clock gate per channel, each gate enabled by a flop set one cycle ahead
       from the update channel and the sweep marks.
     - 9,072 (16 tag blocks, 1,695 to 1,128 each)
     - None expected. The function is unchanged.
     - Neutral for data. The clock tree gets 256 gated branches in the north half, where skew and
       insertion delay are still open.
     - The plan (Clocking) gates the tag groups high in each tree. This places the gates lower,
       with enables still from flops.
   * - C4
     - The update takes the granted channel's tag from the winning stage-2 candidate and carries it
       with the grant, instead of reading ``tag_value[read_chan]``. A tag written after the stage-1
       registers loaded must be forwarded into the carried tag.
     - 5,207 (scheduler, to 97,136)
     - Medium. Bench runs weights, latency (tag loop) and single_channel cover it. The forwarding
       is new.
     - Better. A 256-to-1 multiplexer of 16 bits leaves the update.
     - Scheduler page, Tag update. The tag loop keeps its cycles.
   * - C5
     - Stage 1 recomputes only the groups whose keys changed at the last edge (the enqueued, the
       granted and the written channel), with three shared group circuits instead of 16.
     - 10,817 alone, 9,142 after C1, C3, C4 and C6
     - High. It rests on at most three groups changing per edge and on sweep moves touching only
       ineligible keys. It changes the architecture and needs review.
     - Worse. A one-hot 16-to-1 multiplexer lands in front of stage 1, which fails setup today.
     - Scheduler page, Minimum.
   * - C6
     - The enqueue reads the eligible and multiple flags instead of the 9-bit count, and the
       stage-1 registers lose their reset, since they load on every edge.
     - 2,643 (scheduler, to 99,700)
     - Low. The four-state run must still show no unknown control output.
     - Neutral.
     - Scheduler page, Stage 1 and Enqueue.
   * - C7
     - Late-write queues of 8 slots that drain from 3 slots on.
     - 4,950 (two queues, 4,779 to 2,304 each)
     - Medium. The slot bound (drain level plus five) still holds, but drains take the RAM from the
       readers more often, so NPU words per cycle with 64 and 256 channels must be measured again.
     - Better.
     - Buffer page, Late writes, which sizes the queue so that the workload never fills it.
   * - C8
     - The eight data macros of the rx FIFO are read one cycle after the sideband macro, so the
       word reaches the line-buffer write register without the FIFO read register and the stage-1
       copy.
     - 3,160 (rx FIFO 1,537 and reassembly 1,623)
     - Medium. Bench run latency and the reset runs cover it, since the FIFO read side changes.
     - Neutral. The macro output (240 ps with derate) and the wire from the west columns meet the
       write register in one cycle. The latency is unchanged.
     - Periphery page, RX FIFO. Only the 64-bit sideband keeps a read register.
   * - C9
     - The configuration unit reads its commands from the skid entry where the line waits, and
       writes each read result into its 32-bit slot there, instead of copying the line.
     - 3,862 (config 2,669, of which 480 are buffers that only the unit run places, and NPU
       output 1,193)
     - Low to medium. Bench run config covers it.
     - Neutral.
     - Configuration path of the plan, which needs no buffer of its own.
   * - C10
     - No reset on the NPU output and skid data registers, whose valid bits qualify them.
     - 577 (NPU output, to 10,536)
     - Low. The plan's rule that every other flop has a synchronous reset must name the exception.
     - Neutral.
     - Plan, Resets.
   * - C11
     - TAG_BITS 14 instead of 16.
     - 3,930 after all cuts above, 7,359 at the frozen RTL (size-01)
     - Medium. The bench's weight and sweep checks are written for 16 bits, and at 14 bits a
       single-line packet with a weight below 64 adds nothing to its tag, the default weight (16)
       included.
     - Better, in the minimum.
     - The requirements accept 14 to 18 bits.

Counts were tried too. Measured as a module of its own, with the enqueue reading flags as in C6,
the count bank is 17,730 cells. Counts that lag one edge behind per-channel grant flags and are
written from shared arithmetic come to 17,500, and 18,754 with a clock gate per channel. The count
bank therefore stays as it is.

Combined
~~~~~~~~

The cuts that fit together were applied to one copy of the RTL and synthesized flat, as in the flow.
The weight and threshold fields come from two stand-in input pins.

=======================================  =======  ======  =========
Design                                   Cells    Flops   Area um2
=======================================  =======  ======  =========
frozen RTL                               165,940  25,704  37,466
C1 to C4 and C6 to C10                   126,751  19,686  31,892
C1 to C10                                116,722  19,734  31,016
C1 to C11                                112,792  19,106  30,427
=======================================  =======  ======  =========

Cells include the 19 macros, and area includes their 14,860 um2 of liberty area, as the flow's
figure does. The two sets save 39,189 and 49,218 cells, 5,400 and 4,500 less than the sums of their
unit savings, because the unit runs also count buffers and lost sharing at the unit boundaries.

With the unit boundaries kept, C1 to C10 leave the scheduler at 67,134 cells (8,851 flops), the
reassembly at 18,882, the issue engine at 15,488, XOFF at 12,224, the link RAMs at 5,023, the rx port
at 2,172, the rx FIFO at 915 and configuration at 626 (122,511 in all).

What is left above 80,000
-------------------------

The measured cuts reach about 117,000 cells, or 113,000 with 14-bit tags. The rest is mostly state
that the requirements or the plan keep in flops. The 4,096 tag bits, which the requirements keep in flops, come to about
18,000 cells even with a gate per channel, and the 2,304 count bits (scheduler page, Channel state)
to about 17,700 as measured alone. The shared group circuits, stage 2, the stage-1 registers and the
sweep add about 27,000, and the XOFF unit 12,000. These alone are about 75,000 cells, and the other
units hold about 43,000 after the cuts. An 80,000-cell block would therefore need a change to what
is held per channel, and the one-grant-per-cycle rule and the single read and write port of each
scheduler-state macro leave no room for one. The plan's estimate of 50,000 cannot be met by this
architecture.

Two further cuts were worked out but not measured. The lines that the issue engine frees in a row
all belong to the packet being sent, so a register for that channel could count its frees, give
that channel's stop flag from its own subtraction meanwhile, and write the excess back once per
packet. That removes the free port's select and its term in every
channel's write, about 3,000 cells. A skid ring of two entries instead of three saves about 1,100
cells, but only if the room for a read is computed in the cycle that uses it instead of one cycle
ahead, which moves logic onto the npu_ready path.

What was not checked
--------------------

No changed copy was simulated, timed, placed or checked for equivalence. The bench, the mutants, the
four-state run and the Murphi models have not seen any of the cuts, and the savings of C5, C7 and C11
in particular stand or fall with the bench runs named above. The wait states of C1 and C2, the
write-mask selects of the scheduler-state write port and the forwarding of C4 are not in the counts.
The counts come from synthesis only, and placement, clock trees and repair add about 39% (165,940 to
231,036 in route-04).

Next
----

The next RTL change can take C1, C2, C6, C8, C9 and C10 first, since they keep the architecture and
the tag loop as they are (about 30,000 cells by the unit runs). C3 and C4 follow once the tag loop
runs pass with them. C5 and C11 need a review row each, and C7 needs the workload run with 64 and
256 channels before it lands.
