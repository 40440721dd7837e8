grt-09: a second M5 pair at half pitch, to global route
=======================================================

Run ir-02 found the flow's drop estimate at 23.9 mV after the clock stage, at clock buffers
beside the rx FIFO where the core grid has no M5 pair, and halved by a second M5 pair between the
grid's pairs when the grid alone was rebuilt. This trial puts that second pair into
``flow/pdn.tcl`` and runs the repaired netlist from the grid to global route in a separate clone
at four threads, to measure the drop on its own placement and the tracks that the extra via
stacks take::

   make grt THREADS=4 BACKEND_THREADS=4        (branch pdn, commit ae15856)
   STAGE=cts openroad -threads 2 flow/ir.tcl

What the tools said
-------------------

::

   cts_repair: after repair: setup wns -50.2 ps, tns -8435.4 ps, worst hold 9.1 ps
   route: after repair: setup wns -10.0 ps, tns -108.1 ps, worst hold 13.5 ps
   ir: VDD worst 14.32 mV (2.05%) at clock_branch_1333 (193.2120, 190.8900)
   ir: VSS worst 13.85 mV (1.98%) at clock_trunk_1751 (164.8620, 149.0400)

==================================  ===================  ===================
Figure                              grt-07 (one pair)    grt-09 (two pairs)
==================================  ===================  ===================
Drop estimate, VDD / VSS            23.9 / 21.8 mV       14.3 / 13.9 mV
M3 tracks at global route           2,476,290            2,429,080
M3 used                             57.8%                58.2%
M3 tiles over 80% (guide probe)     41                   39
Setup after the grt repair          -0.9 ps              -10.0 ps
Hold after the grt repair           +13.8 ps             +13.5 ps
==================================  ===================  ===================

Result
------

The second pair takes 1.9% of the M3 tracks and leaves the crowded tiles as they were. It takes
the drop beside the FIFO away, and the worst tiles are now in the channel between the line
buffer's columns, where clock trunk and branch buffers gather: 14.3 mV there, and 3 to 6 mV over
most of the core. That is still over the block's 8.75 mV and about at the whole 2%. The grid is
not merged, since the routed database of run route-14 was built on the old one. The setup
difference at global route was not traced.
