buffer-01: the walk's tail line and the wait for a discard's lines
====================================================================

Two defects of the line buffer lost or corrupted packets at the ports with legal input.

* **A line freed before the walk had read its entry.** The read register freed a line whatever the
  state of the walk's read of that line's entry. The late-write drain can refuse that read for many
  cycles in a row while the slots run down into the read register, so the line was freed, its
  queued entry dropped, and the line given to another packet before the walk read it. The walk
  then followed the other packet's chain. The read register now keeps the walk's tail line until
  the entry read has been accepted (``walk_owes`` in ``iarb_issue``).
* **One discard took the other open packets with it.** A discarded packet's lines come back only
  through the scheduler and the walk, and the bursts of the other open packets that came in the
  next cycles found no line and were discarded in turn. A burst that finds no line while a
  discarded packet still holds lines now waits: the FIFO reads the word again, and keeps its slot
  from the rx side until stage 1 has taken it. The wait ends when a line is free, when the FIFO
  holds 48 words, or when an rx reset begins.

The RTL change is commit 601c215. The bench cases are commit e04531b, written from the
specification in a separate clone, and built and run as tb/README.rst gives, with the sign-off
build for the pass on the repaired RTL.

What the bench said
-------------------

On the RTL of commit 6d024df::

   [19943005] %Error: iarb_issue.sv:396: Assertion failed in iarb_tb.dut.u_issue: 'assert' failed.
   BENCH FAIL banks: channel 196 packet 152 word 123: byte 0 is 72, sent 83 (at 17534557 ps)   (seed 18)
   BENCH FAIL xoff: 3 packets never left, first on channel 171: burst 0, 9216 bytes, closed at 13925981 ps

On the RTL of commit 601c215, every run passes, ``signoff run --only bench`` passes its 17 items,
and both new cases pass on seeds 1 to 24. In each of the five exhaustion rounds the counters rise
by exactly one discard and 15 drops, and the other three packets leave whole.

=====================================  ==================  ===================
Run or figure                          6d024df             601c215
=====================================  ==================  ===================
banks, full-buffer rounds (seed 1)     fails in round 3    pass, 32,622 cycles
xoff, exhaustion of finding 1          3 packets lost      pass, 21,206 cycles
workload figures                       1000, 1000, 1000    1000, 1000, 1000
eop_latency_cycles, tag_loop_cycles    19, 7               19, 7
=====================================  ==================  ===================

A probe build (``$display`` on the discard, the wait and each discarded line's free, not
committed) ran the xoff run's exhaustion of eight jumbo packets: the walk freed the first line of
a discarded packet 10 cycles after the discard, the free list offers a freed line two cycles after
its free, and the burst behind the discard was decided again every 4 cycles and took a line 13
cycles after the discard. The interface states the 13 cycles.

What is weak or unchecked
-------------------------

* The full-buffer rounds fail the old RTL by chance: with 144-line packets about 10 to 15% of
  rounds fail, and 12 of seeds 1 to 24 fail within the six rounds. With lengths spread over 65 to
  9,216 bytes the old RTL almost never failed, because the link queue must stay at its drain level
  while a long packet is walked.
* A failed RTL assertion ends the Verilator run through ``$stop`` without a ``BENCH FAIL`` line.
  The run never prints ``BENCH PASS``, so sign-off fails it all the same.
* The wait is bounded by the FIFO and not by the scheduler. When the discarded packet waits behind
  other grants with npu_ready at 0, the burst gives up at 48 FIFO words and its packet is
  discarded as before.
