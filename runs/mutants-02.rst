mutants-02: bench checks for the surviving mutants
==================================================

The mutant check ran on commit 88f901c with the tool's default draw::

   signoff run signoff/iarb.toml --only mutants -j 4 --out build/mutants-base

It caught 24 of 30 mutants over all modules (26 needed) and 16 of 20 in control logic (14 needed).
Four additions to the bench followed, one commit each, and the same command on commit 45b9de4
(``--out build/mutants-02``) caught 29 of 30 and 18 of 20. On that commit every bench run passes::

   signoff run signoff/iarb.toml --only bench,goals -j 4 --out build/bench

The eleven runs took 12.3 s of wall time together there. Two later commits widened two of the new
checks, and the bench and mutant runs were repeated on the last of them (see Later commits).

What the tools said
-------------------

Before, on 88f901c::

   OPEN  mutants      1 of 2 items passed, 891 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 0 (all): rtl/iarb_scheduler_compare.sv:39: 'same[level-1][2*j+1] && below[level-1][2*j]' stuck at 0 [...] g_group[11].u_group.u_node.g_low[0].g_high[2].u_compare.below
           note: survivor 1 (all): rtl/iarb_link_queue.sv:54: bit 0 of 'index[i]' inverted, in the logic of u_link_ram.g_ram[1].u_queue.hits
           note: survivor 9 (all): rtl/iarb_rx_fifo.sv:208: bit 2 of a constant inverted in 'rx_reset_age <= '0;'
           note: survivor 12 (all): rtl/iarb_enqueue_queue.sv:41: bit 0 of a constant inverted in '3'(i) == kept + 3'd1'
           note: survivor 17 (all): rtl/iarb_scheduler_group.sv:90: u_scheduler.g_group[7].u_group.best_multiple stuck at 0
           note: survivor 28 (all): rtl/iarb_scheduler_compare.sv:28: '!key[i]' stuck at 1 in '!key[i] && other[i]' [...] g_group[10].u_group.g_quad[0].u_node.g_low[1].g_high[3].u_compare.below
           note: survivor 94 (control): rtl/iarb_reassembly.sv:288: u_reassembly.s1_eop stuck at 0 in 's1_eop || (append && ctx_count == 8'(MAX_PACKET_LINES - 1))'
           note: survivor 105 (control): rtl/iarb_scheduler.sv:130: u_core_reset_sync.reset inverted as the condition of 'if (reset) begin', in the logic of u_scheduler.best_multiple
           note: survivor 106 (control): rtl/iarb_reassembly.sv:289: '!ctx_previous[0]' stuck at 0, in the logic of u_reassembly.packet_ram
           note: survivor 109 (control): rtl/iarb_scheduler_group.sv:90: u_scheduler.g_group[8].u_group.quad_select[0] stuck at 0 in 'if (quad_select[q]) begin'

After, on 45b9de4::

   FAIL  mutants      2 of 3 items passed, 635 s
           fail pending/*: nothing fails under the pending row iarb:mutants: remove the row
           note: survivor 1 (all): rtl/iarb_link_queue.sv:54: bit 0 of 'index[i]' inverted, in the logic of u_link_ram.g_ram[1].u_queue.hits
           note: survivor 94 (control): rtl/iarb_reassembly.sv:288: u_reassembly.s1_eop stuck at 0 in 's1_eop || (append && ctx_count == 8'(MAX_PACKET_LINES - 1))'
           note: survivor 106 (control): rtl/iarb_reassembly.sv:289: '!ctx_previous[0]' stuck at 0, in the logic of u_reassembly.packet_ram

   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The row iarb:mutants was then removed from signoff/pending, and the same command with that change
(``--out build/mutants-03``) passes with the same three survivors::

   PASS  mutants      2 of 2 items passed, 636 s

Survivors and the checks added
------------------------------

Each mutant was located in the tool's mutated netlist and read against the interface specification.

Mutants 0 and 28 sit in the tag comparison of two group nodes. Mutant 0 drops the term that finds
the earlier tag when two tags first differ in bit 6, so group 11 can rank its quad 0 winner before a
quad 2 winner with a smaller tag. Mutant 28 makes channel 163 rank before channel 161 whenever both
tags have bit 14 set. The bench's order checks only ever used equal tags with these bits at 0. The
weights run now starts with a tag order check. From reset, channel 254 alone moves last_tag to
32,640 (0x7f80), and one 8-line packet per channel at inverse weight 2t adds an offset t of
(43 x channel) mod 128. One packet on each of channels 0 to 252 must then leave in the order of tag
and channel. Under either mutant the all-pairs ranks of the group disagree, the group offers no
channel, and its packets stop.

Mutants 17, 105 and 109 clear a group's best_multiple flag (group 7, the register of group 13, and
group 8 when its best is in quad 0). The flag lets a lone channel with several packets be granted on
every cycle, so without it the channel is granted every other cycle and the NPU bus shows gaps. Only
channel 77 of group 4 was backlogged alone with single-line packets. The single_channel run now
takes one channel in each group, at every quad position across the groups, through 24 back-to-back
single-line packets and then 40 held and released, under the every-cycle word check.

Mutant 12 compares slot 2 of the enqueue queue with kept + 1 as if it were slot 3. When two entries
are pushed with one already waiting, the second is not written and an old entry is enqueued in its
place. Two pushes in one cycle come from SOP with EOP on an open packet, and a waiting entry from
such a burst in the cycle before. The errors run now sends SOP with EOP on open packets of two and
of three channels in consecutive bursts, six times.

Mutant 9 resets rx_reset_age to 4, so the FIFO reports empty 3 core cycles after an rx reset instead
of 7. The burst in the port register is written at the first rx edge of the reset. When a core
edge follows an rx edge by less than 65 ps (the difference of the periods) and the reset falls
between them, that write reaches the core synchronizer only at its third edge, and the discard sweep
can pass its channel first. The resets run now asserts an rx reset halfway to such a core edge, with
one burst of an open packet of channel 0 in the port register and the bus idle before it. The
burst must be appended before the packet is discarded, so DROP_COUNT must not count it.

====== ====================================== =============== ===============
Mutant Place                                  Before          After
====== ====================================== =============== ===============
0      scheduler_compare.sv:39, group 11      survived        caught, weights
28     scheduler_compare.sv:28, group 10      survived        caught, weights
17     scheduler_group.sv:90, group 7         survived        caught, single_channel
105    scheduler.sv:130, best_multiple reset  survived        caught, single_channel
109    scheduler_group.sv:90, group 8         survived        caught, single_channel
12     enqueue_queue.sv:41                    survived        caught, errors
9      rx_fifo.sv:208                         survived        caught, resets
1      link_queue.sv:54, RAM 1                survived        survived
94     reassembly.sv:288                      survived        survived
106    reassembly.sv:289                      survived        survived
====== ====================================== =============== ===============

The new checks on bad inputs
----------------------------

Each catch was seen directly in a build of the tool's mutated netlist with the new bench, run with
the mutant's number as in mutants/runs/NUMBER.log.cmd::

   0   weights         BENCH FAIL weights: no word on the NPU bus with npu_ready at 1 for 307 cycles while packets wait (oldest closed at 7679069 ps, at most 7 lines held)
   28  weights         BENCH FAIL weights: no word on the NPU bus with npu_ready at 1 for 310 cycles while packets wait (oldest closed at 7676717 ps, at most 4 lines held)
   17  single_channel  BENCH FAIL single_channel: no word on the NPU bus with npu_ready at 1 for 24 cycles while packets wait (oldest closed at 3400781 ps, at most 36 lines held)
   105 single_channel  BENCH FAIL single_channel: no word on the NPU bus with npu_ready at 1 for 24 cycles while packets wait (oldest closed at 4623821 ps, at most 37 lines held)
   109 single_channel  BENCH FAIL single_channel: no word on the NPU bus with npu_ready at 1 for 24 cycles while packets wait (oldest closed at 3603053 ps, at most 37 lines held)
   12  errors          BENCH FAIL errors: unexpected packet on channel 0, length 0 (old, duplicated or never sent)
   9   resets          BENCH FAIL resets: rx resets: DROP_COUNT 1, expected 0

The mutants of the comparison stop a group before the order itself can be judged. The order check
was seen to fail on a copy of the bench that writes the offsets (47 x channel) mod 128 as weights
but expects (43 x channel) mod 128, on the RTL as committed::

   BENCH FAIL weights: tags 32640 plus 0 to 127: packet 2 came from channel 79, expected channel 3

Later commits
-------------

Commit 0fe64f4 repeats the tag order check from a base of 37,230 with each offset t replaced by
127 - t, so that every pair of channels meets in both orders. Commit 3256bdf takes a lone channel
through every quad of every group (64 channels, 16 packets back to back and 24 held) instead of one
quad per group. On 3256bdf the bench run passes with 15.4 s of wall time for the eleven runs, and
mutants 0, 28, 17, 105 and 109 were caught again when run directly. The second round of the order
check was seen to fail on a copy of the bench that writes (47 x channel) mod 128 in that round::

   BENCH FAIL weights: tags 37230 plus 0 to 127: packet 0 came from channel 0, expected channel 125

The mutant check on 3256bdf (``--out build/mutants-04``) gives the same result::

   PASS  mutants      2 of 2 items passed, 616 s
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Remaining survivors
-------------------

Mutant 1 compares slot 11 of link RAM 1's late-write queue with the wrong line. Slot 11 takes a
write only when the eleven slots below it are full, so the queue must reach 12 writes, three above
the drain level of 9 from which the drain takes the port from the readers. A copy of the bench that
read the queues' counts saw at most 8 writes in RAM 0's queue and 7 in RAM 1's over all eleven runs,
and slot 11 never valid. Reaching 12 needs reads to hold back two posts a cycle in one RAM for
several cycles, which no run makes. The mutant is not equivalent, but no short run reaches the state
in which it acts.

Mutants 94 and 106 change only the link RAM of a line: the alternating RAM of a packet's last line,
and the RAM of the first line after an SOP on an open packet. The line buffer, the link entries and
every outcome at the pins stay the same, because the reassembly places a line in either RAM when it
must, as it does a displaced line. The change shows only in the load of the two link RAM ports and,
when a bank lacks free lines of one RAM, in the bank chosen. At the pins that could appear as a
refused dequeue read and a lost grant under heavy single-line traffic. The workload
run already misses its grant rate in that traffic (940 grants per 1,000 cycles, listed in
signoff/pending), so a rate check cannot yet tell these mutants from the design. They are not
equivalent either, and they stay listed as survivors.

Not checked
-----------

The checks were run with the default draw only. The drop of a one-burst packet when the enqueue
queue is full (four SOP with EOP bursts on open packets in a row) is not in the interface
specification, and no run sends four in a row.
