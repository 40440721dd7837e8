grants-01: every head write on one scheduler-state macro
========================================================

The workload run measured 940 grants per 1000 clk_core cycles in its single-line phase on commit
38284a4, against a target of 1000. The bench ran under Verilator 5.046 with ``+period_ns=1.111``
and seed 1, as in CI. To find where the grants went, a probe top was built that instantiates
``iarb_tb`` unchanged and counts scheduler and dequeue signals at every falling clk_core edge
while the bench's grants window (1,500 cycles of ``npu_window`` in the single-line phase) is open.
The probe top was kept outside the repository and is not part of the bench. The fix is commit
aaba127, with commit d26b819 for Icarus.

What the tools said
-------------------

The workload run before the fix::

   [10846 ns] workload: 1500 cycles with packets waiting: 1410 words, 1410 packets started (0 cycles left out)
   FIGURE grants_per_kcycle 940
   [11813 ns] workload: 90 gaps of the window fell while a bank could be full
   [11813 ns] workload: 2393 packets and 8540 words delivered, 107 gaps while a bank could be full
   BENCH PASS

The probe over the same window::

   PROBE window start: free_lines 70, ungranted packets 429, outstanding 8
   PROBE cycles with an eligible channel 1500, grants 1402, eligible but no grant 98
   PROBE   no grant: credits (outstanding>=8) 4, dequeue waiting>3 94, other 0
   PROBE dequeue: candidate ready but not issued 95 (can_read low 95, link read refused 0), install_stall 124
   PROBE npu gaps (ready high, no word) 90: read held for writer 0, no line to read 90, no output room 1, other 1
   PROBE head macro writes: macro0 0 macro1 1371; new heads 0/260, returned heads 0/1235, buffer full 0/766, both on macro1 212
   PROBE read_hold asserted 0, line writes 1336, issue queue empty 92

Diagnosis
---------

The offered load was not the limit. The RX side can bring at most 1111 / 1176 = 0.945 single-line
packets per clk_core cycle, but the window opens with 429 ungranted packets and closes with 363,
and some channel was eligible on all 1,500 cycles. At 0.055 packets per cycle the backlog would
have lasted about 7,800 cycles, so the window measures the scheduler's own rate.

The single-line phase sends on the 127 odd channels (``tb/iarb_tb.sv``, ``gen_channels``), which
is legitimate traffic. The head macro of a channel was chosen by ``chan[0]``, so macro 1 took all
1,371 head writes and macro 0 none. A second writer on a busy port went through a one-entry
buffer, which was full on 766 cycles. When a new head and a returned head came together with the
buffer full, ``install_stall`` rose and ``can_read`` fell, and the dequeue could not issue its link
read. The candidate then stayed in the dequeue, its backlog passed the grant stage's waiting limit
(``waiting_count <= 3`` in ``iarb_scheduler``), and the grant stage stopped on 94 cycles. The NPU
bus followed with 90 gaps in which the issue engine had no line to read.

The single_channel run reaches 1000 on the same RTL because a lone channel's returned head is
always taken by its next grant (``fetch_takes_link``) and never written, so the port never sees
two writers.

Fix
---

Every packet's head is written once, so one grant per cycle needs one head write per cycle, and a
split by channel can put all of them on one port. Commit aaba127 gives each writer a macro
instead. New heads go to macro 0 and returned heads to macro 1, and each macro has a 32-bit half
word for every channel (word ``c[7:1]``, half ``c[0]``) under the write mask, which
``iarb_regfile_2c`` now passes through as ``write_mask``. A flop per channel (``head_macro``)
names the macro with the newest head. A grant reads both macros, and the flag, corrected for a
write on the read's edge, picks the half. The buffers, the held returned head, ``install_stall``
and ``can_read`` are gone. A new assertion checks that no channel gets a new head and a returned
head on one edge. Review rows R5, S2 and P7 were changed to match.

Icarus could not elaborate the first form of the fix, so ``make xstate`` stopped::

   rtl/iarb_scheduler_dequeue.sv:270: error: A reference to a net or variable (`fetch_macro') is not allowed in a constant expression.
   rtl/iarb_scheduler_dequeue.sv:270: error: Array index expressions must be constant here.

Commit d26b819 keeps the four halves in one packed array indexed by ``{macro, half}``, with the
same selects.

The Murphi pipeline model was changed in commit 36769ea to keep both head macros and the flag. With
the flag it no longer finished at 6 lines within the limit, so it now has 5 lines, and
``make model MODEL_THREADS=2`` gives::

   model burst: PASS, 5134356 states, 77 s
   model pipeline: PASS, 288730 states, 77 s

Writing a returned head that the dequeue stage takes, or leaving the flag alone on a returned head,
makes the model fail within 5 cycles (doc/models.rst).

The workload run after the fix::

   [10846 ns] workload: 1500 cycles with packets waiting: 1500 words, 1500 packets started (0 cycles left out)
   FIGURE grants_per_kcycle 1000
   [11708 ns] workload: 2405 packets and 8552 words delivered, 0 gaps while a bank could be full
   BENCH PASS

==========================================================  ===========  =========
Seed 1, grants window of the workload run                    Before       After
==========================================================  ===========  =========
grants_per_kcycle                                            940          1000
Grants counted by the probe                                  1,402        1,496
Eligible cycles without a grant, waiting limit               94           0
Eligible cycles without a grant, issue credits               4            4
Cycles with ``install_stall``                                124          0
Head writes, macro 0 / macro 1                               0 / 1,371    335 / 1,114
NPU bus gaps with npu_ready at 1                             90           0
Gaps excused as "a bank could be full", whole run            107          0
latency run, EOP to first word / tag loop (cycles)          18 / 7       18 / 7
banks run, first_lines npu_words_per_kcycle                  983          1000
==========================================================  ===========  =========

Seeds 2 to 6 gave 947, 951, 953, 954 and 941 before the fix and 998, 1000, 1000, 1000 and 1000
after it, with all eleven runs passing on each seed after the fix. Before it, the latency run
failed on seed 4 with a tag loop of 19 cycles (limit 10). That failure was not traced.

Checks on the fix
-----------------

The sign-off checks on commit d26b819
(``signoff run signoff/iarb.toml --only lock,design,bench,goals,coverage -j 1``)::

   PASS  design       14 of 14 items passed, 9 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  bench        16 of 16 items passed, 234 s
   PASS  goals        4 of 4 items passed, 0 s

The four-state reset simulation (``make xstate``) passes on the same commit::

   xstate: PASS, no unknown control output in 1799 cycles

Coverage is 99.75% of lines and 98.21% of branches. The lock check reported N/A in this checkout,
and the fix leaves ``signoff/iarb.limits.toml`` as it was. The mutant check ran on the RTL of
commit aaba127 before it was committed and gave 29 of 30 caught and 18 of 20 in control logic, the
figures of run mutants-02, with the same three survivors and none in the changed code. It was not
run on d26b819, which changes only how the halves are indexed. The reference model's tests pass (43
of 43).

Weaknesses and what was not run
-------------------------------

* The bench excused all 90 gaps of the baseline window as gaps "while a bank could be full",
  although ``read_hold`` never rose. Its ``bank_may_be_full`` test is a proxy that was true here
  for an unrelated reason, so the workload run printed BENCH PASS while its grant figure failed
  the goal. The bench was not changed.
* On seed 2 the fix reaches 998. Link RAM 1's late-write queue stood at its drain level, 7 link
  reads were refused, and the bus had 2 gaps. The fix does not address this, and CI runs seed 1
  only.
* Synthesis, timing, the flow, gate-level simulation and equivalence were not run on the fix. A
  generic Yosys synthesis of ``iarb_scheduler_dequeue`` alone, with the macros as black boxes, went
  from 2,733 to 3,985 cells. Of the 1,252 added, 138 are flops (256 ``head_macro`` bits less the
  buffers and the held head). That is about 0.75% of the cells after synthesis, and the size miss was already open. ``fetch_macro``
  is fed by a new 256-to-1 multiplexer, and each grant now reads both macros.
* The change alters the scheduler-state architecture after the RTL freeze. The rows were updated,
  but no independent review of the changed plan was held.
