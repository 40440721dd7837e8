mutants-07: function checks on the held-discard RTL
===================================================

The function checks ran on the RTL of commit 98351bb with the bench of commit 414d264 (the
held-discard rounds of run buffer-02), from that commit, at three threads beside the flow::

   signoff run signoff/iarb.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/function2

What the tool said
------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        17 of 17 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 303 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 866 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 27 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_link_ram.g_ram[1].u_queue.data
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/iarb_scheduler_update.sv:112: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_scheduler.u_update.write_valid
   figures: bench_rx_words_per_kcycle=1000 bench_npu_words_per_kcycle=1000 bench_grants_per_kcycle=1000
            bench_eop_latency_cycles=19 bench_tag_loop_cycles=7 bench_single_channel_packets_per_kcycle=1000

Result
------

The bench's figures, coverage and mutants are those of run mutants-06: 29 of 30 mutants and 19 of
20 in control logic are caught, with the same two survivors, a link-queue slot that no run fills
and a reset value that changes no output. No mutant fell in the new wait logic of the reassembly
or the XOFF unit, so the draw says nothing of how well the held-discard rounds guard it. The
gate-level bench and equivalence were not part of this run.
