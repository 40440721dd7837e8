ir-02: the flow's drop estimate after the clock stage, and two grids
====================================================================

``make ir`` estimates the static drop on the clock-stage database with the timer's power at an
activity of 0.2, the planned macro power, and M8 and M9 at sign-off's resistance. Since commit
27a3cd0 it judges each rail against the block's 1.25% (8.75 mV). It ran on the clock-stage
database of run grt-07::

   make ir THREADS=2

Two variants of the grid were then built on a copy of the same database, with the old grid torn
up (``pdngen -ripup``) and ``flow/pdn.tcl`` changed as below, and the estimate run again. The
cells did not move, so the variants show the grid alone.

What the tool said
------------------

::

   ir: cts, 164.6 mW drawn from each rail
   ir: VDD worst 23.89 mV (3.41%) at clock_macro_1911 (57.5100, 149.3100); worst macro 2.09 mV at u_issue.g_line_buffer\[1\]...
   ir: VSS worst 21.77 mV (3.11%) at clock_macro_1390 (57.5100, 149.5800); worst macro 1.95 mV at u_rx_fifo.g_macro\[2\]...
   ir: VDD, VSS over the block's 1.25% (8.75 mV): FAIL

A probe of the database (not committed) found ten clock buffers within 5 um of the worst point
(BUFx12f and BUFx16f of the macro, trunk and leaf levels, and six padding buffers), just east of
the rx FIFO's east column. The nearest M5 straps stand 3.8 um west of it, in the FIFO's own
grid, and 9.6 um east of it. The core pair of the 10.8 um pitch that would lie between, at
x = 56.2 um, is missing. It falls in the FIFO's halo, but grid A shows that the halo setting of
the macro grids is not what removes it.

====================================  ==============  ==============  =================
Grid                                  VDD             VSS             Worst place
====================================  ==============  ==============  =================
As built (commit 27a3cd0)             23.89 mV        21.77 mV        FIFO east side
A: macro grids without a halo         23.89 mV        21.76 mV        FIFO east side
B: a second M5 pair at half pitch     11.80 mV        13.08 mV        line buffer NE
C: one M5 pair beside each halo       14.54 mV        18.56 mV        FIFO east side
====================================  ==============  ==============  =================

Result
------

The estimate is well above the 13.5 mV of run pdn-01, which was made on a placed database
without clock trees, and above the 14 mV of the whole 2% limit. The drop gathers where the clock
tree puts its macro and trunk buffers beside a macro's halo, and the core grid has no strap
there. Grid C adds
12 pairs, one just outside the halo on each free side of every macro, and leaves the VSS peak
beside the FIFO almost as it was, which was not traced further. Grid B
halves the worst drop, but it is still over the block's share, and its extra via stacks take M3
and M4 tracks in the tag logic's crowded tiles (run grt-08). A run of grid B through global route
was started to measure that. Sign-off's ir check has not read this netlist.
