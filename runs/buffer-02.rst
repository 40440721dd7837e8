buffer-02: a discard behind a packet that waits for npu_ready
==============================================================

A discarded packet's lines come back only through the scheduler and the walk, in grant order,
so they wait behind every packet granted before the discard. The wait of run buffer-01 ended
when the rx FIFO held 48 words, which bridges a walk that starts within about 50 cycles but not
one behind a packet that npu_ready at 0 holds in the output stage. The bursts that had waited
then found no line, and their packets were discarded in turn.

The wait now lasts until a line is free. The reassembly raises ``wait_stop`` from the first cycle
of a wait until the FIFO holds 4 words or fewer, and the XOFF unit stops every channel while it
is set, so an RX layer that obeys XOFF fills the FIFO only with the bursts of its own reaction
time. The RTL change is commit 98351bb. The bench case is commit 414d264, written from the
specification in a separate clone and built as tb/README.rst gives (Verilator, ``-j 4``).

The case
--------

Four held-discard rounds, added to the xoff run. Every register is at its reset value and
npu_ready is 0 for 3,000 rx_clk cycles. Channel E sends 11 bursts of a 768-byte packet, A to D
send 125 bursts each of 9,216-byte packets, interleaved burst by burst, and E's EOP takes the
512th line. A's 126th burst finds no line. Each round expects DISCARD_COUNT +1, DROP_COUNT +18
(the rest of A), and E, B, C and D delivered whole. The rounds start E in different calendar
slots and rx_clk phases and use an RX reaction of 32 or 31 cycles.

=====  =========  =====  ================  ===========  ===============  ===============
Round  Channels   Slot   rx edge after     Reaction     Bursts sent      FIFO peak,
       E / A-D           clk_core edge                  after E's EOP    commit 98351bb
=====  =========  =====  ================  ===========  ===============  ===============
1      200 / 201  0      25 ps             32           59               53 words
2      100 / 101  13     303 ps            31           55               49 words
3      224 / 225  10     581 ps            32           51               45 words
4      40 / 41    2      889 ps            31           46               40 words
=====  =========  =====  ================  ===========  ===============  ===============

What the bench said
-------------------

On the RTL before the change (commit 36ffaea)::

   BENCH FAIL xoff: 3 packets never left, first on channel 202: burst 0, 9216 bytes, closed at 27755741 ps (at 31088557 ps)
   BENCH FAIL xoff: 2 packets never left, first on channel 103 ... (at 39062204 ps)      (round 2, run on past round 1)

Round 1 counted DISCARD_COUNT +4 and DROP_COUNT +68 and round 2 +3 and +52. Rounds 3 and 4 passed,
because there the RX layer stopped before the FIFO held 48 words. The other twelve runs passed.

On commit 98351bb with the new bench, every run of the bench passes, the xoff run in 39,656
clk_core cycles (21,206 before the rounds), and ``signoff run --only design,bench`` passes both
checks, with 12.1 s of simulation wall time for the twelve runs.

The FIFO peaks come from a monitor bound into the FIFO in a probe build, not committed, since the
bench reads only the ports. The RTL assertion ``no_write_when_full`` is what fails a run on
overflow: with an RX reaction of 120 cycles in a probe copy of round 1 it fired at 841,805 ps and
ended the run. The steady-state level in the workload run is 7 words (rx side's count).

What is weak or unchecked
-------------------------

- The xoff run draws no random numbers, so the four rounds are the whole variation, and seeds do
  not add to it.
- On the old RTL the failure comes from the scoreboard's packets that never left. The counter
  check at the end of a round does not itself fail there.
- Round 2 sends 55 bursts after E's EOP, one more than the 54 at which the old RTL began to fail.
- The bench checks that every XOFF flag is 1 during the wait, which the RESERVE rule alone also
  gives here. The new rule's hold after the wait, until the FIFO has drained to 4 words, is not
  checked by any run.
- The NPU bus gap check is off in these rounds, as in the older exhaustion rounds.
