mutants-04: a survivor of the size cuts in the stage-1 compare
==============================================================

The function checks of CI ran on commit 4063711, the RTL of run size-03, in ``make test
THREADS=10`` (``signoff run signoff/iarb.toml --only lock,design,bench,goals,mutants,coverage -j 4``).
Every check passed, but the mutant check caught 29 of 30 over all modules::

   PASS  coverage     3 of 3 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 1068 s
           note: survivor 29 (all): rtl/iarb_scheduler_compare.sv:29: u_scheduler.g_group[1].u_group.g_quad[2].u_node.g_low[0].g_high[1].u_compare.key[5] stuck at 0 in 'key[i] == other[i]', in the logic of u_scheduler.g_group[1].u_group.g_quad[2].u_node.g_low[1].g_high[3].u_compare.same

Cause
-----

Quad 2 of group 1 holds channels 24 to 27. The mutant takes channel 25's tag bit 5 as 0 in the
equality at bit 5 of the compare that asks whether channel 27's tag is earlier than channel 25's.
That matters only when both tags have bit 5 at 1, their upper bits are equal and channel 27's tag is
smaller below bit 5. In the tag order rounds of the weights run, channels 25 and 27 never have bit 5
at 1 together (0x33 and 0x09 in the first round, 0x4C and 0x76 in the reversed one).

Fix
---

Commit 9f8d6e1 adds two ladder rounds to the weights run. Each sets the tags of channels 16 to 31 to
a multiple of 64 plus 0x20, 0x38, 0x30 or 0x3C, rotated over the four quads, so that every pair in a
quad shares bit 5 at 1 and differs below it. The second round mirrors the offsets, so every pair
meets in both orders. The order on the NPU bus is checked by tag and then by channel, as in the
existing rounds. Channel 254's second packet in the step that makes the tags equal grew from 1 byte
to 9,215 bytes, so that the bench's own copy of the base tag stays exact through the ladder rounds.
A copy of the RTL outside the repository with the one equality bit forced failed with::

   ladder round 0: packet 10 came from channel 30, expected channel 27

Results
-------

``signoff run signoff/iarb.toml --only mutants -j 4`` and ``--only bench`` on commit 9f8d6e1::

   PASS  mutants      2 of 2 items passed, 868 s
     all:     100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  bench        17 of 17 items passed, 145 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow

=====================  ===========  ===========
Figure                 4063711      9f8d6e1
=====================  ===========  ===========
Mutants caught, all    29 of 30     30 of 30
Mutants caught, ctrl   20 of 20     20 of 20
weights run, cycles    25,558       29,612
=====================  ===========  ===========

Weaknesses
----------

The ladder covers group 1 only, so equality-bit mutants in other groups or at other bits can still
survive, and only ladder round 0 catches mutant 29. The phase relies on the bench knowing the base
tag exactly from reset, and a later change in front of it that moves the tags would turn it into a
plain order check without failing. The bench's runs take 62 s against the 40 s that the design file
sets, since the per-channel tag gates of run size-03 slow the simulator.
