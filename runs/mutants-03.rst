mutants-03: bench checks for the link RAM survivors
===================================================

The mutant check ran on commit d0e7a59, the head of main with the grants fix of run grants-01, with
the tool's default draw::

   signoff run signoff/iarb.toml --only mutants -j 4 --out build/mutants-before

It caught 29 of 30 mutants over all modules and 18 of 20 in control logic, and the survivors were
the three that run mutants-02 had left. The bench gained a twelfth run, links, in two commits
(a2257b6 for mutants 94 and 106, 6f76248 for mutant 1). The same command on commit 6f76248
(``--out build/mutants-05``) caught 30 of 30 and 20 of 20. On the same commit every bench run
passes, and the goals hold::

   signoff run signoff/iarb.toml --only bench,goals -j 4 --out build/bench-05

   PASS  bench        17 of 17 items passed, 134 s
   PASS  goals        4 of 4 items passed, 0 s

The twelve runs take about 25 s of wall time together when run one after another, 1.2 s of it in
links. Both commands were repeated on commit 26b9925, which adds only this record and the pending
row (``--out build/mutants-06`` and ``build/bench-06``), with the same result. The bench check there
added a note::

   note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

with four runs at a time on a shared machine. The weights run takes the largest part, 6.3 s alone.

What the tools said
-------------------

Before, on d0e7a59::

   PASS  mutants      2 of 2 items passed, 867 s
           note: survivor 1 (all): rtl/iarb_link_queue.sv:54: bit 0 of 'index[i]' inverted, in the logic of u_link_ram.g_ram[1].u_queue.hits (Yosys's $memrd_v2, pin DATA, bit 0 of 8)
           note: survivor 94 (control): rtl/iarb_reassembly.sv:289: u_reassembly.s1_eop stuck at 0 in 's1_eop || (append && ctx_count == 8'(MAX_PACKET_LINES - 1))', in the logic of u_reassembly.last_line
           note: survivor 106 (control): rtl/iarb_reassembly.sv:290: '!ctx_previous[0]' stuck at 0, in the logic of u_reassembly.packet_ram

   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

After, on 6f76248::

   PASS  mutants      2 of 2 items passed, 648 s

   all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The tool's own runs of the three mutants (mutants/runs/1.log, 94.log and 106.log) end on the failure
lines given below.

The link RAMs
-------------

Every line has a link entry in link RAM L[0], which holds its next lines or the descriptor of the
channel's next packet. Writes to a link RAM wait in a late-write queue of 16 slots and drain on the
cycles when no read takes the port. The issue engine's walk and the dequeue stage of the scheduler
read first, until 9 writes are queued. The queue then takes the port, and reads of that RAM are
refused. The reassembly keeps the entry write of a burst and the descriptor write of its packet in
different RAMs, and gives last lines to the two RAMs alternately in the order of closure. While both
RAMs have free lines, each burst makes at most one write per RAM, and bursts arrive at 0.945 per
clk_core cycle, so the writes of one RAM cannot outrun its drain for long.

Survivors and the checks added
------------------------------

Mutant 94 keeps a packet's last line in the RAM of its other lines, so the last lines of a channel
alternate between the RAMs packet by packet and no longer across channels. When channels close in
lock step, every packet of one round then sits in one RAM. The links run sends single-line packets
on channels 128 to 159 in channel order, builds a backlog of 192 lines with npu_ready at 0, and then
measures 2,000 cycles with npu_ready at 1. Below 256 lines no bank can be full, so the NPU bus rule
of the interface specification allows no gap. On the RTL the figure is 1000. Under the mutant the
grants read one RAM while the arriving packets write the same one, the reads are refused, and the
bus stops.

Mutant 106 puts the first line of a packet that opens with SOP on an open packet into RAM 0 instead
of the RAM opposite the old packet's last line. That line's entry write and the walk's first read
then go to RAM 0 for half of such packets. The links run sends 3-line packets without EOP on
channels 160 to 167, so that each SOP closes the packet before it with an error, from a backlog of
192 lines, and measures 800 cycles under the same rule. Each bad packet leaves whole with npu_err
on its last word, and ERROR_COUNT counts them. Eight channels keep about eight packets each
waiting, so that almost every grant reads a link entry. On the RTL the figure is 1000, and under the
mutant RAM 0 cannot keep up.

Mutant 1 compares slot 11 of link RAM 1's queue with the wrong line. A probe top that instantiates
``iarb_tb`` unchanged and reads the queue counts, kept outside the repository as in run grants-01,
found at most 8 writes in either queue over the other eleven runs. The queue can only pass the
drain level by three writes when reads hold it there while the writes of several bursts land on the
same cycles, two at a time. The first phase of the links run builds that case from reset in four
steps:

1. Eight single-line packets close in turn on channels 0 to 7, so that channels 1, 3, 5 and 7 end
   with their last line in RAM 1.
2. A 64-line packet is held open on each of those channels. Their lines take RAM 0, and the 256 of
   them leave RAM 0 no free line, so that every later line and link write goes to RAM 1.
3. Seven single-line packets on each of channels 16 to 23 wait with npu_ready at 0, and are then
   granted at one per cycle. Every grant reads a link entry in RAM 1.
4. Behind them come SOP with EOP on open packets of channels 16 to 18, five single-line packets on
   channels 19 to 23, five 3-line ends on channels 48 to 52 and two more packets per backlog
   channel, one burst per cycle. The six packets that the first three bursts close wait in the
   four-entry enqueue queue, which delays the next five descriptor writes so that each lands on the
   same cycle as the entry write of a 3-line end.

The phase runs eight times, with the release moved by 3 cycles each time. The probe saw RAM 1's
queue reach 13 writes in the first round, 4 cycles at 12 or more, slot 11 valid for 30 cycles and
one link read in that time at the line whose queue index differs from slot 11's in bit 0. Under the
mutant that read takes slot 11's entry, and the walk of channel 48's packet fetches a wrong line.
The phase is judged by the scoreboard alone. Its 256 open lines count as held, so a gap there falls
under the bank rule as the testbench reads it.

====== ====================================== =============== ===============
Mutant Place                                  Before          After
====== ====================================== =============== ===============
1      link_queue.sv:54, RAM 1 slot 11        survived        caught, links
94     reassembly.sv:289                      survived        caught, links
106    reassembly.sv:290                      survived        caught, links
====== ====================================== =============== ===============

The new checks on bad inputs
----------------------------

Each catch was seen directly in a build of the tool's mutated netlist (mutants/runs/NUMBER.log.cmd of
the run before) with the bench of commit 6f76248, run with ``+test=links`` and the mutant's number.
Seeds 1 to 3 give the same lines, and the unmutated netlist passes::

   1    BENCH FAIL links: channel 48 packet 0 word 1: byte 0 is de, sent f5 (at 1039740 ps)
   94   BENCH FAIL links: no word on the NPU bus with npu_ready at 1 for 42 cycles while packets wait (oldest closed at 3332573 ps, at most 191 lines held) (at 3556155 ps)
   106  BENCH FAIL links: no word on the NPU bus with npu_ready at 1 for 116 cycles while packets wait (oldest closed at 6354893 ps, at most 187 lines held) (at 6546967 ps)

The bench of commit a2257b6, which has only the last two phases, gave the same failures for 94 and
106 and passed under mutant 1.

Open miss found
---------------

The lock-step phase passes in channel order only. Sent in the bench's random order
(``+lock_step_order=random``) or in its round-robin order, which skips a channel after each burst,
the same traffic leaves gaps on the RTL as committed, where the interface specification allows none
below half full::

   random       BENCH FAIL links: no word on the NPU bus with npu_ready at 1 for 175 cycles while packets wait (oldest closed at 3389021 ps, at most 183 lines held) (at 3703918 ps)
                FIGURE lock_step_packets_per_kcycle 999
   round_robin  BENCH FAIL links: no word on the NPU bus with npu_ready at 1 for 111 cycles while packets wait (oldest closed at 3318461 ps, at most 187 lines held) (at 3632814 ps)
                FIGURE lock_step_packets_per_kcycle 827

Reads follow the grant order (tag, then channel) and writes the order of closure, so when the two
differ, reads and writes meet in one RAM. In an earlier form of the phase with a 3,000-cycle window,
the probe saw both queues at the drain level of 9 and 510 refused link reads in round-robin order.
Seed 2 of the workload run (998 in run grants-01) looks like the same cause, which the bank rule of
the bench excused there. The RTL is frozen, so the miss stands in signoff/pending and the run in CI
uses channel order.

Not checked
-----------

Only the default draw was run. The links run's phases do not depend on the seed (seeds 1 to 3 give
the same traffic), so other seeds add nothing to it. Gate-level simulation and coverage were not run
with the new run. The pile-up phase depends on where the RTL places lines, which the interface
specification does not state, so a change of that placement can leave the queue below 12 again
without a failure. Nothing in the specification gives the depth of the late-write queue or the
drain level, and the bench checks neither.
