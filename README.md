# Condamine-IARB

Condamine-IARB is the 256-channel Interlaken ingress arbiter of a line-card network processor. It takes one
64-byte burst per rx_clk cycle from an Interlaken RX layer, reassembles the bursts into packets in a two-bank
line buffer, and sends whole packets to the NPU bus in weighted fair order, one word and one grant per 900 MHz
clk_core cycle. It is one flat ASAP7 block with 19 SRAM macros, and its SRAM and scheduler-loop paths are to be
closed with scheduled clock skew.

**The design is not signed off.** The RTL is frozen at commit 5334df1, whose netlist meets the placement gate:
clk_core misses by 5.7 ps at SS after placement with ideal clocks and the scheduled offsets as pin latencies,
against an allowance of 56 ps, rx_clk and scan_clk meet, and synthesis gives 163,999 cells (run gate-04). The
grant loop was redesigned to get there (review rows F1 and G1 to G6). It missed by 785 ps before (run route-10).
The outline is fixed at 223.560 x 335.340 um (74,969 um2), and the frozen netlist fills 52.1% of its core.

Clock trees and global routing have been run on the frozen netlist (runs cts-03 and grt-03): the designed
trees reach 380 ps at SS with 36 ps of skew, setup misses by 43.1 ps after the clock stage's repair, and global
routing has no overflow and misses setup by 21.3 ps after its repair (run grt-04). Detailed routing of that
database at the flow's defaults ended with no violation after 36 passes of the router, in six and a half
hours, most of them spent at one end of the dequeue register-file column (run route-13, commit 85fa12e).
Extracted, that database misses setup by 154.9 ps at SS, in the high-fanout buffer trees of the channel decode,
so the ECO stage, which repairs setup only within 100 ps, repaired hold alone (run eco-02). Routability-driven placement brings global route to -1.0 ps
after repair on branch routability (run grt-05), and no detailed route of it exists yet. The power grid's drop, DRC, LVS and the sign-off run have not yet been run on the frozen
netlist. The physical figures in the table below that
are marked "before the freeze" come from run route-09, a full flow to GDS of older RTL (commit d0e7a59) whose
detailed routing was stopped after one iteration. Its sign-off run, signoff-03, ended with SIGNOFF FAIL.

![Routed layout of iarb](doc/layout.png)

The picture is the GDS of the frozen netlist's routed database of run route-13, streamed before any ECO (run
eco-02, commit 0bd1aa7, `flow/layout_image.py`): M2 to M7 in colour, the 19 macros, which have no layout in the
kit, in grey outline. Sign-off's lvs check passes every item on that GDS (run eco-02); no other sign-off check has read it.

## Targets and results

Figures marked "before the freeze" come from run route-09 and its sign-off run signoff-03, one `make signoff
ROUTE_ANYWAY=1 DRT_END_ITER=0 ECO=0 THREADS=14 ROUTE_THREADS=12 GRT_HOLD_MARGIN=0` in a clean checkout of commit
d0e7a59, which is older RTL than the frozen netlist and a route stopped after one iteration. They show where the
flow stood, and none of them is a result of the frozen design.

| Target | Limit | Result | Source |
|---|---|---|---|
| RX throughput | 1000 words per 1000 rx_clk cycles | 1000 | sign-off bench, make goals on commit 74e7ab2 (RTL of 1bc62ba) |
| NPU throughput, backlogged | 1000 words per 1000 clk_core cycles | 1000 | the same run |
| Grants, single-line packets | 1000 per 1000 clk_core cycles | 1000 | the same run |
| Grants, one channel alone | 1000 per 1000 clk_core cycles | 1000 | the same run |
| EOP to first word | at most 24 clk_core cycles | 19 | the same run |
| Tag loop | at most 10 clk_core cycles | 7; the same at 14, 16 and 18 tag bits | the same run; run widths-01 (commit f33b2b0) |
| Setup, clk_core, after placement | at least -56 ps at SS, ideal clocks with the offsets | -5.7 ps (47 endpoints, TNS -87.7 ps) | placement report, run gate-04 (commit 5334df1) |
| Setup, rx_clk and scan_clk, after placement | slack 0 | +125.4 ps and +4,876.4 ps | run gate-04 |
| Setup, clk_core, final | slack 0 at SS, TT and FF | -154.9 ps at SS (TNS -33,705 ps) on the extracted routed database before the ECO, in the channel decode's buffer trees (open); -21.3 ps at global route; not yet run by sign-off; -736.6 ps at SS before the freeze | ECO stage, run eco-02 (commit 483b399); run grt-04 (commit 874002a); sign-off slack, run signoff-03 |
| Hold, func and shift | slack 0 | func -6.9 ps at SS or FF on the extracted routed database before the ECO's hold repair (332 endpoints, repaired, its routing unfinished); not yet run by sign-off; -19.1 ps (scan_in[0]) and -13.4 ps at FF before the freeze | ECO stage, run eco-02; sign-off slack, run signoff-03 |
| Recovery | slack 0 | not run on the frozen netlist; core_rst_n 55.8 ps late at SS before the freeze | sign-off slack, run signoff-03 |
| Port budgets | rx 530, XOFF 470, NPU 555 ps, scan 40% | in the SDC, early sign-off passes | run place-07; CI's early step |
| Slew and capacitance | within the library limits | not run on the frozen netlist; 418 pins over the slew limit before the freeze | sign-off electrical, run signoff-03 |
| Insertion delay at SS | 350 ps | clk_core 380 ps, rx_clk 307 ps at the clock stage, placement parasitics (open); 589 and 435 ps before the freeze | clock report, run cts-03 (commit 2a70177); run route-09 |
| Skew and scheduled offsets | 80 ps, each offset within 15 ps | skew clk_core 36 ps, rx_clk 36 ps at SS at the clock stage; tag_stage_one off by 16 ps at FF, every other offset within 14 ps (open) | clock report, run cts-03 |
| Hold buffers | at most 10% of cell area | 1.8% (7,116 cells) at global route; 1.6% before the freeze | cell report, run grt-04 (commit 874002a); run route-09 |
| Idle power | at most 15% of full load | 35.5% on the global-route database, almost all clock and clocked registers (open); 36.5% with the designed trees on an earlier placement, where the clock pins of the 5,629 ungated registers alone draw 16.5% (open); 23.8% with six more RTL gates on branch gating, not merged; 5.9% on the placed frozen netlist without trees; 54.6% before the freeze | power ratio, runs power-02 (commit 874002a), tree-01, gating-02 (commit badb052) and gate-04; run route-09 |
| SLVT cells | at most 35% | 2.9% (5,987 cells) at global route; 0.7% after placement | cell report, runs grt-04 and gate-04 |
| Static IR drop | 2% per rail, of which the block takes 1.25% (8.75 mV) | estimate on the placed netlist of commit af412f3 with the current grid: VDD 13.5 mV (1.93%), VSS 11.6 mV (1.66%) at 156 mW, and 7.5 and 8.3 mV with sign-off's macro load, over the block's share (open); not measured on a routed database or by the sign-off ir check | flow/ir.tcl, run pdn-01 (commit af412f3) |
| Global and detailed routing | no overflow, no violation | global route of the frozen netlist: 0 overflow, M3 the fullest layer at 57%, setup -129.9 ps and hold -4.9 ps before repair, -21.3 ps and +12.9 ps after it; detailed routing of it ends with 0 violations after 36 router passes (6 h 33 min), from 116,558 after the first, its last markers at one end of the dequeue register-file column; sign-off's routing check not yet run on it; 96,258 router violations after one iteration before the freeze | runs grt-03 (commit 49d8761), grt-04 (commit 874002a) and route-13 (commit 85fa12e); run route-09 |
| Cells | the size check allows 280,000 | 1.6398e5 after synthesis, passes | sign-off size, run gate-04 |
| Die area | at most 74,969 um2 | 74,969 um2 (223.560 x 335.340 um) | sign-off goals with the placement check, make goals on commit 74e7ab2 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20; survivors 27 (a link-queue slot that no run fills) and 100 (a reset value that changes no output, not proved) | sign-off mutants, run mutants-06 (commit 9a865df) |
| Coverage, lines and branches | 90% each | 100.0% of lines, 99.4% of branches, no exclusions | sign-off coverage, the same run |
| Gate-level bench and equivalence | pass on the synthesized and final netlists | gatesim, equiv, rtl and structure pass on the placed frozen netlist; not run on a final netlist of it | sign-off gatesim, equiv and rtl, run netlist-01 (commit e4b6f48) |
| Scan shift | every chain, balanced within 10% | 16 chains of 1,733 to 1,734 flops shift on the global-route netlist of the frozen RTL; no final netlist yet | scan shift, run grt-04 (commit 874002a) |
| Utilization | 52% | 52.1% of the core at floorplan, 59.2% after placement, 61.3% at global route | floorplan stage and cell report, runs gate-04 and grt-04 |

Open items with their figures stand in `signoff/pending`, and the runs behind every figure in `runs/`.

## RTL freeze

The RTL is frozen at commit 5334df1, whose netlist meets the placement gate (run gate-04). From there on an RTL
change needs a reason from a report, a review row or a failing test. The outline is a constant of
`flow/floorplan_rules.tcl`, 223.560 x 335.340 um, 1.5 times as tall as wide (die_area_um2 = 74,969): the die
of the first frozen netlist (commit 5750f94) at 52% utilization. The frozen netlist fills 52.1% of its core,
and `make check-floorplan` holds the fill within one point of 52%. `doc/plan.rst` lists the changes between
the two freezes and the runs behind them.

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
the routed database to the finish stage without the hold ECO. `DRT_END_ITER=0` ends detailed routing after its
first iteration, as in runs route-05 and route-07, and `GRT_HOLD_MARGIN=0` sets the hold margin of the
global-route repair (15 ps unless set). The router runs at eight threads and peaked at 31.2 GB there (run
route-13); at twelve threads one iteration took 47 GB (run route-07), so give the machine swap before `make
signoff`. `make route-markers MARKER_REPORT=build/flow/route_drc.rpt-N.rpt` sorts the markers that the router
writes after iteration N by rule, macro and tile. Pass the same settings to every
later make command, since they are part of the stages' stamps.

The tools are the machine's Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. The ASAP7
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
