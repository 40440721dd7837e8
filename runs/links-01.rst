links-01: link RAM choice of last lines
=======================================

The lock-step phase of the links bench run passed in channel order only (run mutants-03). This run
found the cause on commit 2191e0a and checked the fix of commit 6cc7fcf. The bench ran under
Verilator 5.046 with ``+period_ns=1.111``, as in CI, with ``+test=links`` and each
``+lock_step_order``. A probe top that instantiates ``iarb_tb`` unchanged printed the link queue
counts, the link reads and the posts of both link RAMs on every clk_core cycle from the start of the
lock-step phase. It was kept outside the repository, as in runs grants-01 and mutants-03.

What the tools said
-------------------

Before, on 2191e0a::

   random       BENCH FAIL links: no word on the NPU bus with npu_ready at 1 for 175 cycles while packets wait (oldest closed at 3389021 ps, at most 183 lines held) (at 3703918 ps)
                FIGURE lock_step_packets_per_kcycle 999
   round_robin  BENCH FAIL links: no word on the NPU bus with npu_ready at 1 for 111 cycles while packets wait (oldest closed at 3318461 ps, at most 187 lines held) (at 3632814 ps)
                FIGURE lock_step_packets_per_kcycle 827

The figures come from runs with ``+verilator+error+limit+100000``, which go on past the first
failure. Round-robin order then fails the gap check on 98 cycles and random order on one.

After, on 6cc7fcf::

   channel      FIGURE lock_step_packets_per_kcycle 1000
   random       FIGURE lock_step_packets_per_kcycle 1000
   round_robin  FIGURE lock_step_packets_per_kcycle 1000
                FIGURE reopened_npu_words_per_kcycle 1000
                BENCH PASS

Cause
-----

For a backlogged channel, the enqueue of each packet posts its descriptor into the link entry of
the channel's tail, and the grant of each packet reads the entry of its own last line for the next
descriptor. Every last line thus takes one post and one read in its link RAM. The reassembly gave
last lines the two RAMs in turn, by a flag that flipped at every closing line. That spreads the
posts evenly only while every channel closes once per round in a fixed order, as in channel order.
In other orders a channel's consecutive packets often landed in the same RAM, and the posts of many
closures in a row went to one RAM. In round-robin order the probe saw up to 26 posts in a row to
one RAM. The reads follow the scheduler's order, which is channel order among equal tags, and met
the same imbalance. With both RAMs busy about 97% of the time, the queue of the loaded RAM reached
its drain level of 9 slots, its dequeue reads were refused, and each refusal cost a grant.

Fix
---

Commit 6cc7fcf gives a last line the RAM that the packet's other lines already want, the one
opposite the channel's tail RAM flag. Each channel's packets then alternate between the RAMs, and
so do its posts and reads, in whatever order the channels close. With all flags reset to 0, every
channel would start in the same RAM, so that channels that close in step would put a whole round
in one RAM, which is how mutant 94 failed in run mutants-03. The flags now reset to the parity of
the channel number, which puts channels that differ in one bit in opposite RAMs. The turn flag and
its select are removed, and no register or port is added. A last line's RAM takes no post in the
burst that closes its packet, so the bound of 14 slots per queue in the buffer page is unchanged.

The probe over the same phase, from its start to the end of the run:

=====================================  ==============  ==============
Seed 1                                 Before          After
=====================================  ==============  ==============
Refused dequeue reads, channel order   0               0
Refused dequeue reads, random          6               0
Refused dequeue reads, round-robin     365             0
Most slots in one queue, round-robin   9               5
Longest run of posts to one RAM, r-r   26              7
=====================================  ==============  ==============

Figures before and after
------------------------

================================================  ==============  ==============
lock_step_packets_per_kcycle                      Before          After
================================================  ==============  ==============
Channel order, seeds 1 to 3                       1000            1000
Random order, seed 1                              999             1000
Round-robin order, seeds 1 to 3                   827             1000
Random order, seeds 1 to 12, runs below 1000      3 (1, 3, 8)     1 (2, at 997)
reopened_npu_words_per_kcycle, every run above    1000            1000
================================================  ==============  ==============

The other eleven bench runs pass on 6cc7fcf with seed 1. The workload run gives 1000 for each of
its figures, banks 1000 for each of its four, and single_channel 1000. The four-state reset check
(``make xstate``) passes::

   xstate: PASS, no unknown control output in 1799 cycles

The reference model's tests pass (43 of 43). The model does not place lines, so the change does not
reach it.

The function checks on commit 2b00a10, which adds the CI entry below to 6cc7fcf::

   signoff run signoff/iarb.toml --only bench,mutants,coverage -j 2 --out build/signoff/function

   PASS  bench        17 of 17 items passed, 581 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 1530 s
           note: survivor 1 (all): rtl/iarb_link_queue.sv:54: bit 0 of 'index[i]' inverted, in the logic of u_link_ram.g_ram[1].u_queue.hits (Yosys's $memrd_v2, pin DATA, bit 0 of 8)

   lines     99.751 % (at least 90), 1202 of 1205 covered
   branches  98.198 % (at least 90), 436 of 444 covered
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

The check ran two runs at a time beside a sign-off run on the same machine, which explains the
note on the runs' time. Mutant 94 of run mutants-03 is gone with the code that it changed.

The run in CI now sends the lock-step phase in round-robin order
(``+test=links +lock_step_order=round_robin`` in ``design.json``). Round-robin order fails on every
seed before the fix, while random order depends on the seed. The bench allows twelve runs, so the
entry replaces the links run in channel order.

Bench change for mutant 1
-------------------------

The fix let mutant 1 of the default draw survive again. Its function check on commit 2b00a10 is
above, and the mutant check alone on commit 2badb00 gave the same::

   signoff run signoff/iarb.toml --only mutants -j 3 --out build/signoff/mutants

   PASS  mutants      2 of 2 items passed, 888 s
           note: survivor 1 (all): rtl/iarb_link_queue.sv:54: bit 0 of 'index[i]' inverted, in the logic of u_link_ram.g_ram[1].u_queue.hits (Yosys's $memrd_v2, pin DATA, bit 0 of 8)

   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

The first phase of the links run was built for the turn flag, which put channels 1, 3, 5 and 7 in
RAM 1 so that their held packets filled RAM 0. Under the parity reset, channels 3 and 5 end in
RAM 1 and channels 1 and 7 in RAM 0, so the held lines took both RAMs and no queue filled past
slot 11. Commit 40f4ddb rebuilds the phase on the placement rule of the buffer page:

1. The 64-line packets are held from reset on channels 1, 2, 4 and 7. Each has an odd number of
   set bits, so its tail RAM flag resets to 1 and all 64 lines take RAM 0. The 256 lines fill
   RAM 0, and every later line and link post of the phase goes to RAM 1. The single-line packets
   on channels 0 to 7 that set the turn flag are gone.
2. The 3-line ends of each round move to five channels of even parity that have not sent before
   (33 to 40 in the first round, 102 to 111 in the eighth). Their flags are 0, so their lines want
   RAM 1 and are not displaced, and each end burst posts the pair entry of its first line in the
   same cycle as a descriptor post. A channel whose packet has closed in RAM 1 wants RAM 0, and its
   displaced lines post their entries one burst early, which the end burst then does not repeat.
   On channels 48 to 52 only 48 and 51 have even parity, and only in the first round.

The probe top printed the queue of RAM 1 on every clk_core cycle. The middle column has step 1
alone, with the ends still on channels 48 to 52. Channel, random and round-robin order give the
same figures, since the phase comes before the lock-step traffic.

=====================================================  ===============  ===============
Seed 1, first phase of the links run                   Step 1 alone     Commit 40f4ddb
=====================================================  ===============  ===============
Most slots in RAM 1's queue                            11               13
Rounds in which slot 11 is used                        1 of 8           8 of 8
Cycles with slot 11 in use                             31               220
Link reads of slot 11's line or its index neighbour    1                3
=====================================================  ===============  ===============

The bench of commit 40f4ddb against the tool's mutated netlist (``mutants/runs/1.log.cmd`` of the
check above, built with the new bench) fails in the first round, in every order and on seeds 1 to
3::

   BENCH FAIL links: channel 33 packet 0 word 1: byte 0 is 6f, sent ef (at 677554 ps)

The unmutated netlist passes in the same nine runs, except random order on seed 2, which is the
miss below. Step 1 alone also caught the mutant (``channel 20 packet 4: npu_len 29, expected
49``), but on a single read. On the RTL the links run passes in channel, random and round-robin
order with seed 1 and in round-robin order with seeds 2 and 3. It now ends at 7,569 ns of
simulated time instead of 7,823 ns.

The function checks on commit 962648f, which adds the README changes to 40f4ddb::

   signoff run signoff/iarb.toml --only bench,mutants,coverage -j 3 --out build/signoff/function

   PASS  bench        17 of 17 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 894 s

   lines     99.751 % (at least 90), 1202 of 1205 covered
   branches  98.198 % (at least 90), 436 of 444 covered
   all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

``mutants.csv`` gives mutant 1 as caught by ``test=links,lock_step_order=round_robin``, with the
failure line above. The bench check gave no note on its time. Its twelve runs took 37.6 s of wall
time together, three at a time on a shared machine, against 35.1 s for the same runs of the bench
before the change in the mutant check above. The links run took 1.7 s against 2.2 s. The other
runs did not change and vary with the load on the machine (weights 6.4 s against 8.8 s, latency
4.5 s against 3.6 s).

=========================================  ===============  ===============
Mutant check                               Commit 2badb00   Commit 962648f
=========================================  ===============  ===============
Mutant 1, link_queue.sv:54, RAM 1 slot 11  survived         caught, links
All modules                                29 of 30         30 of 30
Control logic                              20 of 20         20 of 20
=========================================  ===============  ===============

What was not checked
--------------------

Random order still fails on seed 2, at 997 with 9 refused dequeue reads, and at 998 with the first
phase of commit 40f4ddb, which changes the buffer's state when the lock-step traffic starts. Seeds 1
and 3 to 12 give 1000 with both benches. Each channel alternates
from its own phase, and random traffic leaves the phases spread at random, so one round of grants
can hold more than half of its reads in one RAM. The same holds for channels in step whose packet
counts since reset differ in parity, which no bench run sets up. The miss stays in
``signoff/pending`` under lock-step-order.

Timing, gate-level simulation and equivalence were not run on the fix, and gate-level simulation
was not run with the new first phase. The mutant check used the default draw only.

Synthesis
---------

``make synth`` and ``signoff run ... --only size`` on commit 6cc7fcf, against the synthesis of the
CI check of commit 51c9bfd, whose RTL is that of 2191e0a::

   OPEN  size         1 of 2 items passed, 62 s
           fail cells: 1.6452e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

==============================  ==============  ==============
Synthesis                       51c9bfd         6cc7fcf
==============================  ==============  ==============
Cells                           163,859         165,112
Flops (DFFHQNx1)                25,826          25,825
Cell area                       37,458 um2      37,491 um2
==============================  ==============  ==============

The fix removes one flop and a select, and ABC maps the rest of the netlist differently (AOI22x1
1,394 against 2,924, INVx1 13,845 against 15,094). The 1,253 cells more are that mapping's spread,
not logic added. The size check stays open, as before the fix.
