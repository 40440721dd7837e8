# Condamine-IARB

Condamine-IARB is the 256-channel Interlaken ingress arbiter of a line-card network processor. It takes one
64-byte burst per rx_clk cycle from an Interlaken RX layer, reassembles the bursts into packets in a two-bank
line buffer, and sends whole packets to the NPU bus in weighted fair order, one word and one grant per 900 MHz
clk_core cycle. It is one flat ASAP7 block with 19 SRAM macros, and its SRAM and scheduler-loop paths are to be
closed with scheduled clock skew.

**The design is not signed off.** The RTL was frozen at commit 5334df1, whose netlist met the placement gate
(run gate-04), and changed once since, at commit 601c215, to mend two line-buffer defects that the bench
found with legal input: a line freed before the walk had read its link entry, and a discard that took the
other open packets with it (run buffer-01). The outline is fixed at 223.560 x 335.340 um (74,969 um2), and the
repaired netlist of 164,290 cells fills 52.1% of its core.

The repaired netlist has been placed with routability-driven global placement, given clock trees and
globally routed (run grt-07): global routing has no overflow and misses setup by 0.9 ps after its repair, the
clk_core tree reaches 412 ps at SS against the 350 ps target, and the flow's drop estimate after the clock
stage is 23.9 mV against the block's 8.75 mV (run ir-02). Six iterations of detailed routing left 72
violations in 84 minutes (run route-14), where the frozen netlist's route needed six and a half hours in all.
Extracted, that database misses setup by 98.4 ps at SS. The ECO stage's sizing and SLVT swaps took it to
-29.0 ps, but its router then stopped twice on a flop's scan-enable pin left without an access point, so the
repair is not in any routed database (run eco-03). Run without the repair, the ECO stage's router left 71 of the
72 violations in the tag logic's tiles and then stopped with a Tcl error, so no finished database or GDS of the
repaired netlist exists (run eco-04). The only layout routed without violations is that of the frozen netlist: it
took 36 passes of the router in six and a half hours (run route-13), and extracted it
missed setup by 154.9 ps at SS in the channel decode's buffer trees (run eco-02). The crowded tiles that took
most of that time hold the scheduler's tag logic, and moving the register-file column beside them did not
thin them (run grt-08). Sign-off has not run on the repaired netlist. Figures marked "before the freeze" come
from run route-09, a full flow to GDS of older RTL (commit d0e7a59) whose detailed routing was stopped after
one iteration, and its sign-off run, signoff-03, ended with SIGNOFF FAIL.

![Routed layout of iarb](doc/layout.png)

The picture is the GDS of the frozen netlist's routed database of run route-13, streamed before any ECO (run
eco-02, commit 0bd1aa7, `flow/layout_image.py`): M2 to M7 in colour, the 19 macros, which have no layout in the
kit, in grey outline. Sign-off's lvs check passes every item on that GDS (run eco-02); no other sign-off check
has read it. No GDS of the repaired netlist exists yet.

## Targets and results

Figures marked "before the freeze" come from run route-09 and its sign-off run signoff-03, one `make signoff
ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14 ROUTE_THREADS=12 GRT_HOLD_MARGIN=0` in a clean checkout of commit
d0e7a59, which is older RTL than the frozen netlist and a route stopped after one iteration. Figures of the
frozen netlist (runs gate-04 to eco-02) are of the RTL before the line-buffer repair. None of them is a result of
the repaired design.

| Target | Limit | Result | Source |
|---|---|---|---|
| RX throughput | 1000 words per 1000 rx_clk cycles | 1000 | sign-off bench, run mutants-06 (commit 9a865df) |
| NPU throughput, backlogged | 1000 words per 1000 clk_core cycles | 1000 | the same run |
| Grants, single-line packets | 1000 per 1000 clk_core cycles | 1000 | the same run |
| Grants, one channel alone | 1000 per 1000 clk_core cycles | 1000 | the same run |
| EOP to first word | at most 24 clk_core cycles | 19 | the same run |
| Tag loop | at most 10 clk_core cycles | 7; the same at 14, 16 and 18 tag bits | the same run; run widths-01 (commit f33b2b0) |
| Setup, clk_core, after placement | at least -56 ps at SS, ideal clocks with the offsets | -29.4 ps (36 endpoints, TNS -183.8 ps) on the repaired netlist; -5.7 ps on the frozen netlist | placement report, runs grt-07 (commit 27a3cd0) and gate-04 (commit 5334df1) |
| Setup, rx_clk and scan_clk, after placement | slack 0 | +189.4 ps and +4,894.2 ps | run grt-07 |
| Setup, clk_core, final | slack 0 at SS, TT and FF | repaired netlist: -98.4 ps at SS extracted after six router iterations (open); -29.0 ps (23 endpoints, TNS -166.4 ps) after the ECO's sizing, which its router could not route; not yet run by sign-off; -0.9 ps at global route; frozen netlist: -154.9 ps at SS (TNS -33,705 ps) extracted after detailed routing, before the ECO; -736.6 ps at SS before the freeze | ECO stage, run eco-03 (commit 32c90a8); run grt-07; ECO stage, run eco-02 (commit 483b399); sign-off slack, run signoff-03 |
| Hold, func and shift | slack 0 | repaired netlist: +13.8 ps at global route (not yet routed or run by sign-off); frozen netlist: func -6.9 ps extracted after detailed routing, before the ECO's hold repair; -19.1 ps (scan_in[0]) and -13.4 ps at FF before the freeze | runs grt-07 and eco-02; sign-off slack, run signoff-03 |
| Recovery | slack 0 | not run since the freeze; core_rst_n 55.8 ps late at SS before the freeze | sign-off slack, run signoff-03 |
| Port budgets | rx 530, XOFF 470, NPU 555 ps, scan 40% | in the SDC, early sign-off passes | run place-07; CI's early step |
| Slew and capacitance | within the library limits | not run since the freeze; 418 pins over the slew limit before the freeze | sign-off electrical, run signoff-03 |
| Insertion delay at SS | 350 ps | clk_core 412 ps, rx_clk 292 ps on the repaired netlist with placement parasitics (open); 380 ps on the frozen netlist (run cts-03); 589 and 435 ps before the freeze | clock report on the global-route database, run grt-07; run route-09 |
| Skew and scheduled offsets | 80 ps, each offset within 15 ps | skew clk_core 35 ps, rx_clk 34 ps at SS; line_buffer_read off by 18 ps at FF and tag_stage_one by 16 ps at SS, the rest within 15 ps (open) | clock report, run grt-07 |
| Hold buffers | at most 10% of cell area | 2.6% (10,318 cells, shift-mode hold buffers included) at global route | cell report, run grt-07 |
| Idle power | at most 15% of full load | 36.3% on the repaired netlist's global-route database (idle 14.3 mW, full load 39.4 mW of standard cells) (open); 35.5% on the frozen netlist's global-route database, almost all clock and clocked registers (open); 36.5% with the designed trees on an earlier placement, where the clock pins of the 5,629 ungated registers alone draw 16.5% (open); 23.8% with six more RTL gates on branch gating, not merged; 5.9% on the placed frozen netlist without trees; 54.6% before the freeze | power ratio, runs grt-07, power-02 (commit 874002a), tree-01, gating-02 (commit badb052) and gate-04; run route-09 |
| SLVT cells | at most 35% | 2.8% (5,734 cells) at global route | cell report, run grt-07 |
| Static IR drop | 2% per rail, of which the block takes 1.25% (8.75 mV) | flow estimate after the clock stage: VDD 23.9 mV (3.41%), VSS 21.8 mV (3.11%) at 164.6 mW, at clock buffers beside the rx FIFO where the core grid has no M5 pair; 11.8 and 13.1 mV with a second M5 pair at half pitch, not adopted (open); not measured by the sign-off ir check | flow/ir.tcl (`make ir`), run ir-02 (commit 27a3cd0); sign-off cannot hold the 1.25% share, see below |
| Global and detailed routing | no overflow, no violation | repaired netlist: global route with 0 overflow, M3 the fullest layer at 58%, setup -76.3 ps before repair; 72 router violations after six iterations in 84 minutes (run route-14), and 71 after the ECO stage's router went on from them (run eco-04); frozen netlist: detailed routing ended with 0 violations after 36 router passes (6 h 33 min), its last markers in the tag logic beside the dequeue register-file column; 96,258 router violations after one iteration before the freeze | runs grt-07, route-14, eco-04 and route-13 (commit 85fa12e); run route-09 |
| Cells | the size check allows 280,000 | 164,290 after synthesis of the repaired RTL | synthesis, run grt-07; sign-off size passed on the frozen netlist's 163,999 (run gate-04) |
| Die area | at most 74,969 um2 | 74,969 um2 (223.560 x 335.340 um) | sign-off goals with the placement check, make goals on commit 74e7ab2 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20; survivors 27 (a link-queue slot that no run fills) and 100 (a reset value that changes no output, not proved) | sign-off mutants, run mutants-06 (commit 9a865df) |
| Coverage, lines and branches | 90% each | 100.0% of lines, 99.4% of branches, no exclusions | sign-off coverage, the same run |
| Gate-level bench and equivalence | pass on the synthesized and final netlists | not run on the repaired netlist; gatesim, equiv, rtl and structure passed on the placed frozen netlist | sign-off gatesim, equiv and rtl, run netlist-01 (commit e4b6f48) |
| Scan shift | every chain, balanced within 10% | 16 chains of 1,734 to 1,735 flops shift on the global-route netlist of the repaired RTL; no final netlist yet | scan shift, run grt-07 (commit 27a3cd0) |
| Utilization | 52% | 52.1% of the core at floorplan, 61.1% at global route | floorplan stage and cell report, run grt-07 |

Open items with their figures stand in `signoff/pending`, and the runs behind every figure in `runs/`.

## RTL freeze

The RTL was frozen at commit 5334df1, whose netlist meets the placement gate (run gate-04). From there on an RTL
change needs a reason from a report, a review row or a failing test. The one change since is the line-buffer
repair of commit 601c215, for two bench cases that lost or corrupted packets with legal input (run buffer-01).
The outline is a constant of `flow/floorplan_rules.tcl`, 223.560 x 335.340 um, 1.5 times as tall as wide
(die_area_um2 = 74,969): the die of the first frozen netlist (commit 5750f94) at 52% utilization. The repaired
netlist fills 52.1% of its core, and `make check-floorplan` holds the fill within one point of 52%.
`doc/plan.rst` lists the changes between the two freezes and the runs behind them.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, bench, mutants and coverage, flow through placement, early sign-off, goals on the placed database, the dequeue_backlog test on the old dequeue, floorplan and scan rules |
| `make place` | synthesis, floorplan, scan swap and stitch, power grid and placement into `build/flow` |
| `make signoff` | every stage to GDS, then the sign-off run and the project's own checks |
| `make model` | the Murphi models (installs Debian's rumur) |
| `make xstate` | the four-state reset simulation in Icarus |
| `make layout-image` | draws the GDS into `doc/layout.png` |
| `make handoff` | the views for chip integration from the final database (see Hand-off) |

CI runs `.ci/run`, which calls `make test`. A clean clone of commit 04f5bd5 passed its seven steps in 26 minutes
(placement 20 minutes, the function checks 15 minutes beside it) while other flow runs shared the machine.

The routing stage starts detailed routing only when setup at global route misses by less than 30 ps. `make
signoff ROUTE_ANYWAY=1` routes a database that misses by more, to bring up the later stages, and `ECO=0` passes
the routed database to the finish stage without the hold ECO. `DRT_END_ITER=N` ends detailed routing after
iteration N, as in runs route-05 and route-07 (0) and route-14 (5), and the ECO stage's router then goes on
from the wires left, with `ECO_REPAIR=0` if it should route without the timing repair, and `GRT_HOLD_MARGIN=0` sets the hold margin of the
global-route repair (15 ps unless set). The router runs at eight threads and peaked at 31.2 GB there (run
route-13); at twelve threads one iteration took 47 GB (run route-07), so give the machine swap before `make
signoff`. `make route-markers MARKER_REPORT=build/flow/route_drc.rpt-N.rpt` sorts the markers that the router
writes after iteration N by rule, macro and tile. Pass the same settings to every
later make command, since they are part of the stages' stamps.

The tools are the machine's Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. Sign-off's ir
check holds each rail to the specification's 2%, but it cannot hold the block to its 1.25% share: `signoff
validate` refuses a tighter `ir_drop_pct` in `[limits]` beside the locked limits file, and a goal on the figure
fails every partial run that does not measure it. `make ir` judges the flow's own estimate against 8.75 mV in
its place, and the pending row ir-block-share keeps the item open. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`, and `build/` may be a link to a folder elsewhere.

## Hand-off

`make handoff` writes the views for chip integration into `build/handoff` from the flow's final database
(`build/flow/final.odb`, with `final.gds`, `final.v` and `final.spef` beside it). It never rebuilds that
database: a missing file stops it with the name of the file, and `make gds` builds them. Each view comes from an
OpenROAD session of its own. `make -j 2 handoff` keeps to about four threads, because the power step takes three
(`HANDOFF_POWER_THREADS`) beside one other step. On the database of run route-09 the other steps took about 90
minutes from an empty build folder, and the power step's gate-level bench build did not finish on one thread
(run handoff-01).

| Folder or file in `build/handoff` | Contents |
|---|---|
| `gds/`, `lef/`, `netlist/` | GDS, abstract LEF with the M9 supply straps, netlist with and without supply connections |
| `lib/` | Liberty timing views at SS, TT and FF, each from a session with only that corner loaded |
| `spef/` | parasitics at SS, TT and FF |
| `sdc/` | constraints of the func and shift modes, and the skew schedule as clock latencies at SS and FF |
| `skew_schedule.txt` | each scheduled offset with its pins, reason and achieved value at SS and FF |
| `power.txt` | idle and full-load power at TT by group, the macros, and the static drop per rail, marked as estimates |
| `MANIFEST.txt` | every file with its size and hash |

Set `HANDOFF_SOURCE` to name the run in the reports (`make -j 2 handoff HANDOFF_SOURCE="run route-09"`). The
notes for the chip team are in `doc/integration.rst`.

## Documents

- `doc/interface.rst`: ports, registers and every rule that verification needs
- `doc/plan.rst`: the design, floorplan, clocking and budgets, with one page per group of units
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip that instantiates the block
- `tb/README.rst`: the bench runs and the review cases that each covers
- `runs/`: the table of runs and their records
