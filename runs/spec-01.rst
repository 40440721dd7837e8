spec-01: interface figures read off the repaired RTL
====================================================

Three figures that the interface now gives were read off probe builds of the bench (a
``$display`` at the events below, in a copy of the RTL outside the repository, not committed) on
the RTL of commit 601c215, from the runs named.

Configuration replies (config run)
----------------------------------

The probe printed the rx_clk edge that takes each EOP burst of channel 255 and each clk_core
edge on which a word of channel 255 transfers. With npu_ready at 1 and no other traffic::

   PROBE cfg_eop 99749
   PROBE cfg_word 134986 sop 1 eop 0     35.2 ns, 31.7 cycles (first line of 8 commands)
   PROBE cfg_word 151651 sop 0 eop 0     15.0 cycles after the word before (8 commands)
   PROBE cfg_word 163872 sop 0 eop 1     11.0 cycles after the word before (4 commands)
   PROBE cfg_eop 237341
   PROBE cfg_word 266084 sop 1 eop 1     25.9 cycles (a short line)

These agree with 24 + max(k, 1) cycles to the first word and max(k, 1) + 7 cycles between words,
to within the phase of the two clocks. The 137 cycles of a 64-command packet follow from them
and were not measured.

Accepting bursts after rx_rst_n (resets run)
--------------------------------------------

The probe printed the rx side's reset and its ``accepting`` register. In the first rx reset of
the run, ``accepting`` fell 1.4 ns after the reset, and rose again 298.9 ns (269 clk_core cycles)
after it, 222 ns after the reset's release. The core then had the FIFO to drain and 256 sweep
steps to take. The 400 cycles of the interface leave room for a full FIFO of 64 words on top.
The run holds no reset long enough to show the 8 rx_clk cycles after a late release, which are
derived from the synchronizer and the accepting register and not measured.

A discard's first free line (xoff run)
--------------------------------------

The burst behind a discard took a line 13 clk_core cycles after the discard (run buffer-01).
