mutants-06: function checks after the line-buffer repair
========================================================

The function checks ran on the repaired RTL (commit 601c215) with the bench of commit e04531b,
merged at commit 9a865df::

   signoff run signoff/iarb.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function

What the tool said
------------------

::

   PASS  bench        17 of 17 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 146 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 664 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 27 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_link_ram.g_ram[1].u_queue.data (Yosys's $memwr_v2, pin ADDR, bit 4 of 5)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/iarb_scheduler_update.sv:112: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_scheduler.u_update.write_valid

Result
------

29 of 30 mutants over all modules and 19 of 20 in control logic are caught (bars 85% and 70%).
The draw moved with the changed lines of the reassembly, so mutant 109 of run mutants-05 (the
link RAM choice of a reopened packet) is no longer drawn. Survivor 27 is the link-queue slot that
no run fills (run mutants-05). Survivor 100 is the mutant that run mutants-05 numbered 99: the
tag update's write_valid resets to 1, which writes the reset values of the tag registers into
channel 0's tag, already 0, in the first cycle after reset. No output changes, and this was
reasoned from the RTL and not proved.
