scan-02: one chain of two clocks, with a lockup latch
=====================================================

The flow of commit a830a7b ran from an empty build folder to placement (``make place THREADS=4``),
and the floorplan check, the scan shift simulation and the early sign-off run were then taken on
its ``place.odb``. The machine ran another flow at the same time. Synthesis took 680 s, the pdn
stage 283 s and placement 971 s, 812 s of it in global placement.

Before
------

With one chain per clock domain, CI's check on the placed database of commit f03ba15 found
chains of 1,087 to 1,650 flops, 34.1% apart against the 10% of the floorplan rules. Run scan-01
saw the same in the shift simulation::

   scan: chain 0: 1087 flops, inverted
   scan: chain 1: 1639 flops, inverted
   scan: chains of 1087 to 1640 flops, 33.7% apart, limit 10.0%
   SCAN FAIL 2 checks failed

Cause
-----

rx_clk has 1,087 scan flops and clk_core 24,739. Kept inside one domain, the rx_clk flops make
one short chain and the clk_core flops fifteen chains of about 1,650, so no split of the two
domains comes within 10%. The 25,826 flops give about 1,614 a chain, and only a chain that holds
both domains can reach that length.

Fix
---

Chain 0 now holds the 1,087 rx_clk flops, ordered as before by clock group and location, and then
the 527 clk_core flops placed nearest to the last of them. A lockup latch, DLLx1_ASAP7_75t_L (the
LVT flavour of the flops), is put in by odb between the two segments, on the clock net of the last
rx_clk flop and at its place, and is legalized with the other cells. The latch is transparent
while that clock is low, so in shift the first clk_core flop takes each bit half a scan_clk
period after its launch. The other 24,212 clk_core flops make chains 1 to 15. The rules file
names the clocks of each chain (``{rx_clk clk_core} 1 clk_core 15``).

The functional SDC changes in two places. scan_out[0] now follows a clk_core flop and is timed
on clk_core. The timer checks SI whatever scan_en holds, so the latch's path from rx_clk into the
SI pin of a clk_core flop is bounded like a crossing (1,111 ps, no hold check). The latch is listed
under ``[[allow]]`` in the sign-off configuration, since the final netlist may hold no latch that
is not listed.

The floorplan check now follows chains through lockup latches. Its new rule ``scan_domains``
requires each chain to run through the clocks that the rules give, in one segment each, with a
latch clocked by the launching domain at every change of clock.

After
-----

The stitch::

   scan: rx_clk has 1087 scan flops
   scan: clk_core has 24739 scan flops
   scan: 25826 scan flops make 16 chains of about 1614
   scan: chain 0 holds 1614 flops of rx_clk clk_core, 527 of them clk_core
   scan: chain 0: scan_lockup_0_rx_clk after u_xoff.u_stop_to_rx.data_out\[77\]_reg on rx_clock
   scan: 16 chains of 1614 to 1615 flops, 0.1% apart

``make check-floorplan`` passed every rule, the scan rules with these lines::

   check: PASS scan_chain_count: 16 chains (rule 16)
   check: PASS scan_chains_whole: every scan flop on one chain, no chain ends on a first stage
   check: PASS scan_domains: every chain runs through its planned clocks in one segment each, with a lockup latch at each change (chain 0 rx_clk 1087, clk_core 527)
   check: PASS scan_balance: chains of 1614 to 1615 flops, 0.1% apart (rule 10%)
   check: every rule passed

``make scan-shift`` shifted 4,254 cycles through the placed netlist, with the latch's model from
``scripts/cell_models.sh``::

   scan: chain 0: 1614 flops of rx_clk,clk_core, lockup latch scan_lockup_0_rx_clk (DLLx1_ASAP7_75t_L) on rx_clock
   scan: chain 0: 1614 flops as described, not inverted
   scan: chain 8: 1615 flops as described, inverted
   scan: chain 15: 1615 flops as described, inverted
   scan: chains of 1614 to 1615 flops, 0.0% apart, limit 10.0%
   SCAN PASS
   scan-shift: PASS

The other thirteen chains printed 1614 flops each, not inverted. The latch adds no shift cycle, so
chain 0's delay equals its 1,614 flops.

==================  ================================  ===========================================
Figure              Before (f03ba15, scan-01)         After (a830a7b)
==================  ================================  ===========================================
Chain 0             1,087 rx_clk flops                1,087 rx_clk, latch, 527 clk_core (1,614)
Chains 1 to 15      up to 1,650 clk_core flops        1,614 to 1,615 clk_core flops
Spread              34.1% (check), 33.7% (shift)      0.1% (check), 0.0% (shift, in permille)
scan_balance        open                              pass
scan_domains        not a rule                        pass
Shift simulation    SCAN FAIL                         SCAN PASS
==================  ================================  ===========================================

The placement's own timing report::

   place func clk_core: wns -567.9 ps, tns -2743061.0 ps, 8847 failing endpoints
   place func rx_clk: wns 341.3 ps, tns 0.0 ps, 0 failing endpoints
   place func: worst hold 29.6 ps
   place shift scan_clk: wns 4902.5 ps, tns 0.0 ps, 0 failing endpoints
   place shift: worst hold 37.8 ps

The worst shift setup endpoint is now the latch's D pin, whose check the timer takes at the
opening edge, half a period after launch. The latch stands at (44.60, 35.10) um, one row below
the last rx_clk flop, and the first clk_core flop, ``u_xoff.g_channel[94].count[8]_reg``, is
21.9 um away. Its paths at SS on the placed database, with ideal clocks:

==============================================  =======  ===========  ==========
Path                                            Mode     Setup ps     Hold ps
==============================================  =======  ===========  ==========
Last rx_clk flop to the latch's D               shift    +4,902.5     +49.6
Latch to the first clk_core flop's SI           shift    +4,871.5     +5,050.9
Latch to the first clk_core flop's SI           func     +1,015.5     none
==============================================  =======  ===========  ==========

The flow's shift timing leaves the latch-to-SI path unconstrained, because the clock gate in
front of the clk_core flop has SE held at 1 and OpenSTA then passes no rising edge. The shift
figures of that path come from a separate session that read the shift SDC without the case
analysis on scan_en. Sign-off times such registers unaided.

A bad input
-----------

``tests/cases/floorplan_scan_no_lockup.tcl`` takes the latch out of the placed database and joins
the last rx_clk flop straight to the first clk_core flop. The check failed on it as it should,
with status 1::

   FLOW_DIR=build/flow openroad -exit -no_splash tests/cases/floorplan_scan_no_lockup.tcl
   make check-floorplan CHECK_STAGE=scan_no_lockup THREADS=4

   case: removed scan_lockup_0_rx_clk, _023683_ now drives its loads
   check: FAIL scan_domains: chain 0 changes clock from u_xoff.u_stop_to_rx.data_out\[77\]_reg (rx_clk) to u_xoff.g_channel\[94\].count\[8\]_reg (clk_core) without a lockup latch
   check: PASS scan_balance: chains of 1614 to 1615 flops, 0.1% apart (rule 10%)
   check: 1 rules failed

Sign-off
--------

``make early`` passed every check that it runs on the placed database (SIGNOFF PARTIAL), and
counted 18 exceptions over the two modes::

   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  constrained  19 of 19 items passed, 568 s
   PASS  sdc          24 of 24 items passed, 570 s

``signoff run signoff/iarb.toml --only crossings -j 4 --out build/so-crossings`` cannot run before
routing, since the configuration reads ``build/flow/final.odb``::

   ERROR crossings    0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/flow/final.odb

A copy of the configuration kept in the build folder, with files.odb set to the placed database
and nothing else changed, passed::

   PASS  crossings    7 of 7 items passed, 337 s

No crossing names the latch, so it adds no unlisted crossing. In that run at_mean_arrival took
the latch's CLK pin as the reference pin of every rx_clk port. Before the trees are built every
rx_clk sink has the same arrival and the first pin by name is taken. After the tree the pin
nearest the mean arrival is taken, and the latch shares its net with the last rx_clk flop.

Clock stage
-----------

The clock stage then ran on this placement (``make build/flow/cts.odb THREADS=4``) and wrote
``cts_func.odb`` in 1,610 s, 880 s of it in hold repair. Its shift hold stage was stopped after
its first batch of scan-input buffers, when the other flow's router took 41 GB of the machine's
47, so no ``cts.odb`` exists. The latch's paths were timed on ``cts_func.odb`` in the same kind of
separate session, with propagated clocks and SS and FF loaded:

==============================================  =======  ==========  ==========
Path, shift mode on the built trees             Corner   Setup ps    Hold ps
==============================================  =======  ==========  ==========
Last rx_clk flop to the latch's D               SS       not taken   +41.9
Last rx_clk flop to the latch's D               FF       not taken   +15.0
Latch to the first clk_core flop's SI           SS       +4,956.9    +4,850.0
Latch to the first clk_core flop's SI           FF       +4,951.6    +4,914.7
==============================================  =======  ==========  ==========

At SS the scan clock reaches the latch after 389 ps and the first clk_core flop after 595 ps. A
direct step from the last rx_clk flop, whose output reaches the latch at 446 ps, would therefore
miss hold by about 160 ps, which the latch turns into half a period of margin. The step into the
latch's D is under the shift hold stage's 20 ps margin at FF, and that stage did not run.

The shift hold stage was later run alone on the same ``cts_func.odb`` (``make cts THREADS=2``, on
commit ab506fc). Its repair brought every shift path that the flow times to its margin, the step into
the latch's D among them. The latch's output path is not timed by the flow, as noted above::

   shift_hold: before repair: worst hold -53.9 ps, worst setup 364.0 ps
   shift_hold: 6769 buffers on scan inputs took 279 s
   shift_hold: after repair: worst hold 20.0 ps, worst setup 364.0 ps

Not checked
-----------

No routing or final database was built with the new chains, so the routed shift hold, the
structure check's reading of the ``[[allow]]`` entry, gatesim and equivalence with the latch have
not been run. The shift simulation has no delays and cannot tell
a chain with the latch from one without it. The structural rule covers that. Capture was not
simulated. Of CI's steps, only placement, the early sign-off run and the floorplan check were
run. The model tests and the bench were not run, since no RTL changed.
