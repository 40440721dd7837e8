# Condamine-IARB

Condamine-IARB is the 256-channel Interlaken ingress arbiter of a line-card network processor. It takes one
64-byte burst per rx_clk cycle from an Interlaken RX layer, reassembles the bursts into packets in a two-bank
line buffer, and sends whole packets to the NPU bus in weighted fair order, one word and one grant per 900 MHz
clk_core cycle. It is one flat ASAP7 block with 19 SRAM macros, and its SRAM and scheduler-loop paths are to be
closed with scheduled clock skew.

**The design is not signed off.** The RTL was frozen at commit 5334df1, whose netlist met the placement gate
(run gate-04), and changed twice since, each time to mend a line-buffer defect that the bench found with legal
input. At commit 601c215 the walk keeps its tail line until the line's link entry is read, and a burst that
finds no line waits for a discarded packet's lines (run buffer-01). At commit 98351bb that wait lasts until a
line is free, with every channel stopped, however long the packets granted before the discard hold the NPU
bus (run buffer-02). The outline is fixed at 223.560 x 335.340 um (74,969 um2), and the netlist of commit
98351bb, 164,437 cells, fills 52.2% of its core.

**Layout of commit 98351bb.** It is placed, clocked and globally routed with no overflow (run grt-11), on a
grid with an M5 pair every 5.4 um, with a 25% slew margin in the global-route repair and hold repaired again
with one corner loaded in each view. It routes with 0 violations after 36 router passes in 169 minutes (run
route-16), and went to GDS without the ECO. The flow's own extraction of that GDS gives clk_core setup -122.1 ps
at SS over 1,042 endpoints, hold -0.0 ps at one endpoint at FF in each mode, and 19 pins over the slew limit at
SS, the worst at 369.6 ps (run route-16). Sign-off run signoff-05 started on this GDS at 05:55 UTC and had not
ended when this was written.

**Sign-off of the previous netlist.** The last sign-off run, signoff-04, read the GDS of commit 601c215's
route (run route-15, 0 router violations, without the ECO). It ended with SIGNOFF FAIL: 22 checks pass, among
them DRC, LVS, routing's opens and shorts, the grid, gate-level simulation, equivalence, crossings and the
function checks, and drc, routing and clocks failed only on pending rows that are gone. These items stand
open, each in a row of `signoff/pending`:

- **Setup** misses by 98.4 ps at SS over 1,244 of 58,301 endpoints, through the scheduler's tag logic; TT and
  FF pass. The global-route estimate gives the routed nets there 15 to 35% too little capacitance (run rc-01),
  and with a fifth more the global-route repair stops at -55.6 ps (run grt-10), so meeting SS needs shorter
  paths through that logic or more time for them in the clock schedule.
- **Hold** misses by 4.7 to 8.9 ps at scan_in[0] and ten rx_data inputs, and by 1.8 ps at four data pins of an
  rx FIFO macro in shift mode at FF. The input misses were hidden from the flow's two-corner repair, which run
  grt-11 now repeats at one corner at a time.
- **Slew and capacitance**: 342 pins over the 320 ps slew limit at SS, the worst at 423 ps, and two outputs
  over their capacitance.
- **IR drop** is 2.09% on VDD and 2.24% on VSS at clock buffers, against the block's 1.25% share of the 2%.

The project's own checks add two misses on that GDS: the clk_core tree reaches 437 ps at SS against 350 ps,
with tag_stage_one off its offset by up to 43 ps, and idle power is 36.3% of full load against 15%.

![Routed layout of iarb](doc/layout.png)

The picture is the GDS of commit 98351bb's route of run route-16, without the ECO (flow at commit 4bd5269,
drawn by `flow/layout_image.py` with the command of `make layout-image`): M2 to M7 in colour, the 19 macros,
which have no layout in the kit, in grey outline.

## Targets and results

Every figure is of commit 601c215's netlist unless it names run buffer-02 or grt-11, which are of commit
98351bb. "Sign-off" figures come from run signoff-04: `make signoff ECO=0 THREADS=14 BACKEND_THREADS=12` at
commit 0a477a5, on the GDS of run route-15 without the ECO. "Own" figures come from the project's own checks
in the same run.

| Target | Limit | Result | Source |
|---|---|---|---|
| RX throughput | 1000 words per 1000 rx_clk cycles | 1000 | sign-off bench, run mutants-07 (commit 414d264) |
| NPU throughput, backlogged | 1000 words per 1000 clk_core cycles | 1000 | the same run |
| Grants, single-line packets | 1000 per 1000 clk_core cycles | 1000 | the same run |
| Grants, one channel alone | 1000 per 1000 clk_core cycles | 1000 | the same run |
| EOP to first word | at most 24 clk_core cycles | 19 | the same run |
| Tag loop | at most 10 clk_core cycles | 7; the same at 14, 16 and 18 tag bits | the same run; run widths-01 (commit f33b2b0) |
| Setup, clk_core, after placement | at least -56 ps at SS, ideal clocks with the offsets | -18.4 ps (50 endpoints, TNS -332.1 ps) | placement report, run grt-11 (commit 4bd5269) |
| Setup, rx_clk and scan_clk, after placement | slack 0 | +258.5 ps and +4,878.5 ps | run grt-11 |
| Setup, final | slack 0 at SS, TT and FF | clk_core -98.4 ps at SS over 1,244 endpoints (TNS -25.89 ns) (open); +74.8 ps at TT, +144.4 ps at FF; shift mode +4.9 ns; -29.0 ps at SS after the ECO's sizing, which its router could not route; -27.4 ps after the global-route repair of commit 98351bb's netlist | sign-off slack, run signoff-04; ECO stage, run eco-05; run grt-11 |
| Hold, func and shift | slack 0 | func -4.7 ps at SS and -5.8 ps at TT (scan_in[0]), -8.9 ps at FF (ten rx_data inputs); shift -1.8 ps at FF (four pins of an rx FIFO macro), met at SS and TT (open); +15.0 ps at FF alone after global route on commit 98351bb's netlist | sign-off slack, run signoff-04; run grt-11 |
| Recovery | slack 0 | +46.1 ps at SS (core_rst_n) | sign-off slack, run signoff-04 |
| Port budgets | rx 530, XOFF 470, NPU 555 ps, scan 40% | in the SDC; early sign-off passes; output setup and hold pass at every corner | run place-07; CI's early step; run signoff-04 |
| Slew and capacitance | within the library limits | 342 pins over the slew limit at SS (worst 422.8 ps against 320), 2 outputs over capacitance (29.05 fF against 23.04) (open); clock slew 42.4 ps at TT (limit 60) | sign-off electrical and clocks, run signoff-04 |
| Insertion delay at SS | 350 ps | clk_core 437 ps (open), rx_clk 296 ps; clk_core 379 ps with placement parasitics on the clock stage of commit 98351bb's netlist | own clock report, run signoff-04; clock report on the clock-stage database of run grt-11 |
| Skew and scheduled offsets | 80 ps, each offset within 15 ps | skew outside the offsets clk_core 75 ps at SS, 74 ps at FF, rx_clk 40 ps; tag_stage_one off by up to 43 ps and line_buffer_read by up to 24 ps (open), link_read within 14 ps; sign-off's port skew 34.6 ps (limit 55.6) | own clock report and sign-off clocks, run signoff-04 |
| Hold buffers | at most 10% of cell area | 2.6% (10,318 cells, shift-mode hold buffers included) | own cell report, run signoff-04 |
| Idle power | at most 15% of full load | 36.3%: idle 14.3 mW, full load 39.4 mW of standard cells at TT (open); sign-off's power check reads 161.4 mW in all on its workload | own power ratio and sign-off power, run signoff-04 |
| SLVT cells | at most 35% | 2.8% (5,734 cells) | own cell report, run signoff-04 |
| Static IR drop | 2% per rail, of which the block takes 1.25% (8.75 mV) | VDD 2.09% (14.6 mV), VSS 2.24% (15.7 mV), at clock buffers (open); the flow's estimate with grid B after the clock stage, 14.6 mV and 11.9 mV (23.9 and 21.8 mV with the old grid) | sign-off ir, run signoff-04; `make ir`, run grt-11 |
| Global and detailed routing | no overflow, no violation | global route 0 overflow (runs grt-07 and grt-11); detailed route 0 violations after 9 router passes in 76 minutes; sign-off finds no open, short or rule violation in 208,757 nets; DRC clean in its 157 windows | runs grt-07, grt-11 and route-15; sign-off routing and drc, run signoff-04 |
| LVS | clean | passes, every item | sign-off lvs, run signoff-04 |
| Cells | the size check allows 420,000 | 163,699 in the synthesized netlist by sign-off's count, buffers and ties aside; 206,283 placed at the end | sign-off size and placement, run signoff-04 |
| Die area | at most 74,969 um2 | 74,969 um2 (223.560 x 335.340 um) | sign-off goals and placement, run signoff-04 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20; survivors 27 (a link-queue slot that no run fills) and 100 (a reset value that changes no output, not proved) | sign-off mutants, runs signoff-04 and mutants-07 |
| Coverage, lines and branches | 90% each | 100.0% of lines, 99.4% of branches, no exclusions | sign-off coverage, runs signoff-04 and mutants-07 |
| Gate-level bench and equivalence | pass on the synthesized and final netlists | gatesim, equiv and rtl pass | sign-off, run signoff-04 |
| Scan shift | every chain, balanced within 10% | 16 chains of 1,734 to 1,735 flops shift through the final netlist | own scan shift, run signoff-04 |
| Utilization | 52% | 52.2% of the core at floorplan (commit 98351bb), 61.1% at the end of commit 601c215's layout | floorplan stage, run grt-11; own cell report, run signoff-04 |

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

CI runs `.ci/run`, which calls `make test`. CI passed on commit 36ffaea in 38 minutes, with nine steps.

The routing stage starts detailed routing only when setup at global route misses by less than 30 ps. `make
signoff ROUTE_ANYWAY=1` routes a database that misses by more, to bring up the later stages. After the
global-route stage, `flow/grt_hold.tcl` repairs hold again in one session for each of func FF, SS and TT and
shift FF, since with two corners loaded the input delays that count from a reference pin hide hold misses at the
fast corner (run grt-11). The routed database goes to the finish stage unrepaired: the ECO stage
(`flow/eco.tcl` and `flow/eco_route.tcl`) is outside the default build and CI, since its router has not finished
the route of a repair on this netlist, and it runs with `ECO=1`, as in run eco-05 at commit ba2591b.
`DRT_END_ITER=N` ends detailed routing after iteration N, as in runs route-05 and route-07 (0) and route-14 (5),
and the ECO stage's router then goes on from the wires left, with `ECO_REPAIR=0` if it should route without the
timing repair. `GRT_HOLD_MARGIN=0` sets the hold margin of the global-route repairs (15 ps unless set). The router peaked at 31.5 GB at ten threads
(run route-15); at twelve threads one iteration took 47 GB (run route-07), so give the machine swap before `make
signoff`. `make rc-compare` sets the global-route estimate of the routed database's placement against its
extraction, for the worst path and net by net (run rc-01). `make route-markers MARKER_REPORT=build/flow/route_drc.rpt-N.rpt` sorts the markers that the router
writes after iteration N by rule, macro and tile. Pass the same settings to every
later make command, since they are part of the stages' stamps.

The tools are the machine's Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. Sign-off's ir
check holds each rail to the block's 1.25% share (8.75 mV) of the 2% drop, which the locked limits file sets, and
`make ir` holds the flow's own estimate after the clock stage to the same share. The ASAP7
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
