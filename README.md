# Condamine-IARB

Condamine-IARB is the 256-channel Interlaken ingress arbiter of a line-card network processor. It takes one
64-byte burst per rx_clk cycle from an Interlaken RX layer, reassembles the bursts into packets in a two-bank
line buffer, and sends whole packets to the NPU bus in weighted fair order, one word and one grant per 900 MHz
clk_core cycle. It is one flat ASAP7 block with 19 SRAM macros, and its SRAM and scheduler-loop paths are to be
closed with scheduled clock skew.

**The design is not signed off.** The netlist of the RTL freeze (commit 5750f94) was built again from an empty
build folder in run route-04: clock trees with hold met, global routing with no overflow, and setup on clk_core
missed by 873 ps after repair, in the scheduler's logic depth and the trees' skew. Its detailed routing runs in a
process of its own. At 231,036 cells it needed 47 GB and swap, and ended its first iteration after 2 h 16 min
with 86,369 violations before the run was stopped, so there is no routed database, GDS or full sign-off run yet
(runs/route-04.rst). The cell count, three times the plan's, is the cause that the size, timing and routing misses
share.

![Placement of iarb by unit](doc/layout.png)

The picture is the placed design of run place-07 (`make picture`): scheduler registers red, XOFF purple,
reassembly green, link RAMs olive, issue engine blue, FIFO orange, unnamed logic grey, macros in outline.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| RX throughput | 1000 words per 1000 rx_clk cycles | 1000 | bench run workload, commit af17e08 |
| NPU throughput, backlogged | 1000 words per 1000 clk_core cycles | 1000 | bench run workload, commit af17e08 |
| Grants, single-line packets | 1000 per 1000 clk_core cycles | 1000 | bench run workload, run grants-01 (commits aaba127, d26b819) |
| Grants, one channel alone | 1000 per 1000 clk_core cycles | 1000 | bench run single_channel, commit af17e08 |
| EOP to first word | at most 24 clk_core cycles | 18 | bench run latency, commit af17e08 |
| Tag loop | at most 10 clk_core cycles | 7 | bench run latency, commit af17e08 |
| Setup at SS, clk_core | slack 0 (placement goal -56 ps) | -747 ps after placement; -873 ps after repair at global route (open) | runs place-07, route-03 (commit 5ac3ade) |
| Setup at SS, rx_clk | slack 0 (placement goal -59 ps) | +352 ps | run place-07 |
| Setup at SS, scan_clk | slack 0 | +5356 ps | run place-07 |
| Hold, SS and FF | slack 0 | -2.9 ps after repair at global route, against a 10 ps repair margin (open until routed) | run route-03 (commit 5ac3ade) |
| Port budgets | rx 530, XOFF 470, NPU 555 ps, scan 40% | in the SDC, early sign-off passes | run place-07 |
| Insertion delay at SS | 350 ps | clk_core 855 ps, rx_clk 1,078 ps at the latest sink (open) | run cts-02 (commit 5ac3ade) |
| Skew and scheduled offsets | 80 ps, each offset within 15 ps | skew clk_core 224 ps, rx_clk 419 ps at SS; offsets missed by up to 121 ps (open) | run cts-02 (commit 5ac3ade) |
| Hold buffers | at most 10% of cell area | 8,773 at the clock stage (+1.4% area) and 2,454 at global route (+0.4%); the share of the final area awaits a routed database | runs cts-02, route-03 (commit 5ac3ade) |
| Idle power | at most 15% of full load | 14.1%, an estimate, placed database without a clock tree | run power-01 |
| SLVT cells | at most 35% | 0% (LVT only) | run place-07 |
| Static IR drop | 2% per rail | not yet measured | |
| Cells | about 50,000; the size check allows 150,000 | 165,940 after synthesis at TAG_BITS 16 (open), 231,036 after the trees and repair | run route-04 (commit 5750f94) |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off mutants, run mutants-04 (commit 3256bdf) |
| Scan shift | every chain, balanced within 10% | all 16 chains shift; 33.7% apart (open) | run scan-01 |
| Coverage, lines and branches | 90% each | 99.60% of lines, 97.99% of branches, no exclusions | sign-off coverage, commit f51a732 |
| Utilization | 52% | 52% of macros and cells at floorplan | run place-07 |

Open items with their figures stand in `signoff/pending`, and the runs behind every figure in `runs/`.

## RTL freeze

The RTL is frozen at commit 5750f94, whose RTL files are those of commit af17e08. From there on an RTL change
needs a reason from a report, a review row or a failing test, and coverage runs in CI with the bench and the
mutants. At 52% utilization the frozen netlist (165,940 cells, 37,711 um2 of macros and cells after synthesis)
gives a die of 223.560 x 335.340 um, 1.5 times as tall as wide, with die_area_um2 = 74,969 (floorplan stage of
run route-04).

Commits aaba127 and d26b819 change the scheduler's head macros after the freeze, because the workload run
granted only 940 times per 1,000 cycles (run grants-01). The flow figures above come from the frozen netlist
without them.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, bench, goals, mutants and coverage, flow through placement, early sign-off, floorplan and scan rules |
| `make place` | synthesis, floorplan, scan swap and stitch, power grid and placement into `build/flow` |
| `make signoff` | every stage to GDS, then the sign-off run and the project's own checks |
| `make model` | the Murphi models (installs Debian's rumur) |
| `make xstate` | the four-state reset simulation in Icarus |

The routing stage starts detailed routing only when setup at global route misses by less than 30 ps. `make
signoff ROUTE_ANYWAY=1` routes a database that misses by more, to bring up the later stages, and `ECO=0` passes
the routed database to the finish stage without the hold ECO. At 231,036 cells the detailed router needs more than
the machine's 48 GB (run route-04), so give the machine swap before `make signoff`.

The tools are the machine's Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`, and `build/` may be a link to a folder elsewhere.

## Documents

- `doc/interface.rst`: ports, registers and every rule that verification needs
- `doc/plan.rst`: the design, floorplan, clocking and budgets, with one page per group of units
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip that instantiates the block
- `tb/README.rst`: the bench runs and the review cases that each covers
- `runs/`: the table of runs and their records
