# Routing, swaps, finish and their reports

BACKEND_THREADS := 6
BACKEND_OPENROAD := openroad -exit -no_splash -threads $(BACKEND_THREADS)
# The detailed router's memory grows with its threads: 231,036 cells at six
# threads, in the same process as global routing, ran out of 48 GB (run
# route-03), so it runs alone. At eight threads it peaked at 31.1 GB on
# 164,000 cells (run route-12), which leaves room on 48 GB.
ROUTE_THREADS := 8
ROUTE_OPENROAD := openroad -exit -no_splash -threads $(ROUTE_THREADS)
PYTHON_EXE ?= python3
ROUTE_ANYWAY ?= 0
# DRT_END_ITER=N ends detailed routing after iteration N (iteration 0 is the
# first), for a run that must reach GDS with violations left.
DRT_END_ITER ?= 64
BACKEND_ENV := $(FLOW_ENV) PYTHON_EXE=$(PYTHON_EXE)

.PHONY: grt route eco gds clock-report cell-report
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
gds: $(FLOW_DIR)/final.gds

# Global routing and repair on its parasitics
GRT_INPUTS := flow/grt.tcl flow/grt_hold.tcl flow/timing_views.tcl flow/floorplan_rules.tcl \
	constraints/func.sdc constraints/shift.sdc

# GRT_HOLD_MARGIN is the hold margin of the repair on global-route
# parasitics, in ps. At 30 ps the clock-stage database of run grt-03 had
# 27,365 endpoints to repair, against 2,143 at the clock stage's 10 ps. After
# the route, only threshold-voltage swaps repair hold.
GRT_HOLD_MARGIN ?= 15

GRT_HOLD_RUN := $(BACKEND_ENV) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) $(BACKEND_OPENROAD) flow/grt_hold.tcl

$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.odb $(GRT_INPUTS),GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) SETUP_REPAIR=$(SETUP_REPAIR))

# Repair hold again with one corner loaded, in each view that sign-off judges
# No stage after the route adds a hold buffer, so shift mode is repaired
# here at every corner: route-16's GDS missed hold by 1.6 ps from
# scan_in[14] in shift mode at SS (run signoff-05).
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.stamp
	$(call run_stage,grt,$(BACKEND_ENV) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) SETUP_REPAIR=$(SETUP_REPAIR) $(BACKEND_OPENROAD) flow/grt.tcl)
	$(call run_stage,grt_hold_func_FF,HOLD_MODE=func HOLD_CORNER=FF $(GRT_HOLD_RUN))
	$(call run_stage,grt_hold_func_SS,HOLD_MODE=func HOLD_CORNER=SS $(GRT_HOLD_RUN))
	$(call run_stage,grt_hold_func_TT,HOLD_MODE=func HOLD_CORNER=TT $(GRT_HOLD_RUN))
	$(call run_stage,grt_hold_shift_FF,HOLD_MODE=shift HOLD_CORNER=FF $(GRT_HOLD_RUN))
	$(call run_stage,grt_hold_shift_SS,HOLD_MODE=shift HOLD_CORNER=SS $(GRT_HOLD_RUN))
	$(call run_stage,grt_hold_shift_TT,HOLD_MODE=shift HOLD_CORNER=TT $(GRT_HOLD_RUN))

# Detailed routing, in a process of its own
ROUTE_INPUTS := flow/route.tcl flow/floorplan_rules.tcl

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/grt.odb FORCE
	$(call stamp,$(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt_slack.txt $(ROUTE_INPUTS),ROUTE_ANYWAY=$(ROUTE_ANYWAY) DRT_END_ITER=$(DRT_END_ITER))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,route,$(BACKEND_ENV) ROUTE_ANYWAY=$(ROUTE_ANYWAY) DRT_END_ITER=$(DRT_END_ITER) $(ROUTE_OPENROAD) flow/route.tcl)

# Route gate
# The routed database passes to the swap stage, as eco.odb, only when the
# router's final report holds no marker: the ECO route of an earlier flow
# ended with one M2 short that went on into the GDS (runs eco-08 and
# signoff-07). ALLOW_ROUTE_VIOLATIONS=1 passes it on with its markers listed,
# for a layout that must reach GDS.
ALLOW_ROUTE_VIOLATIONS ?= 0

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.odb $(FLOW_DIR)/route_drc.rpt scripts/route_gate.py scripts/drc_report.py,ALLOW_ROUTE_VIOLATIONS=$(ALLOW_ROUTE_VIOLATIONS))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; python3 scripts/route_gate.py $(FLOW_DIR)/route_drc.rpt $(ALLOW_ROUTE_VIOLATIONS) 2>&1 | tee $(FLOW_DIR)/logs/route_gate.log
	cp $(FLOW_DIR)/route.odb $@

# Threshold-voltage swaps on the routed database: clock rebalance, setup,
# hold and slew, with no new route
SWAP_INPUTS := flow/eco_extract.tcl flow/eco_swap.tcl flow/eco_common.tcl flow/eco_clock.tcl flow/clock_balance.py \
	flow/timing_views.tcl constraints/func.sdc constraints/skew_schedule.tcl

$(FLOW_DIR)/swap.stamp: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/eco.odb $(SWAP_INPUTS))

$(FLOW_DIR)/swap.odb: $(FLOW_DIR)/swap.stamp
	$(call run_stage,eco_extract,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,eco_swap,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/eco_swap.tcl)

# The swap stage's script on a database from before the route
# scripts/swap_check.tcl writes the global-route database as eco.odb and
# its placement estimate of parasitics as eco.spef in a folder of the check's
# own, and the stage's script then runs there. SWAP_CHECK_STAGE=cts takes the
# clock stage's database instead. The placed database has no clock tree, so
# its setup repair starts from 38,042 failing endpoints (run swap-01) and tells
# nothing.
# SWAP_SCRIPT runs another version of the script.
SWAP_CHECK_DIR ?= $(BUILD)/swap_check
SWAP_CHECK_STAGE ?= grt
SWAP_SCRIPT ?= flow/eco_swap.tcl

.PHONY: swap-check
swap-check: $(FLOW_DIR)/$(SWAP_CHECK_STAGE).odb
	rm -rf $(SWAP_CHECK_DIR) && mkdir -p $(SWAP_CHECK_DIR)
	set -o pipefail; SWAP_CHECK_DIR=$(SWAP_CHECK_DIR) SWAP_CHECK_DB=$< $(BACKEND_ENV) $(BACKEND_OPENROAD) \
	  scripts/swap_check.tcl 2>&1 | tee $(SWAP_CHECK_DIR)/prepare.log
	set -o pipefail; FLOW_DIR=$(SWAP_CHECK_DIR) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) $(BACKEND_OPENROAD) \
	  $(SWAP_SCRIPT) 2>&1 | tee $(SWAP_CHECK_DIR)/swap.log
	@test -s $(SWAP_CHECK_DIR)/swap.odb || { echo "swap-check: the swap stage wrote no database"; exit 1; }
	@echo "swap-check: the swap stage ran to its end on $<"

# Fill, final views and GDS, then timing in both modes
FINISH_INPUTS := flow/finish.tcl flow/stream_gds.py flow/final_report.tcl flow/timing_views.tcl \
	constraints/func.sdc constraints/shift.sdc

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/swap.odb FORCE
	$(call stamp,$(FLOW_DIR)/swap.odb $(FINISH_INPUTS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	$(call run_stage,finish,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/finish.tcl)
	$(call run_stage,final_func,$(BACKEND_ENV) STAGE=final MODE=func $(BACKEND_OPENROAD) flow/final_report.tcl)
	$(call run_stage,final_shift,$(BACKEND_ENV) STAGE=final MODE=shift $(BACKEND_OPENROAD) flow/final_report.tcl)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	@test -s $@ || { echo "flow: $@ was not written by the finish stage"; exit 1; }

# Clock tree figures against the specification's targets, on the final
# database unless REPORT_STAGE names another (cts, route)
REPORT_STAGE ?= final

clock-report: $(FLOW_DIR)/$(REPORT_STAGE).odb
	$(BACKEND_ENV) STAGE=$(REPORT_STAGE) $(BACKEND_OPENROAD) scripts/clock_report.tcl

# Hold-buffer area, SLVT share and utilization
cell-report: $(FLOW_DIR)/$(REPORT_STAGE).odb
	$(BACKEND_ENV) STAGE=$(REPORT_STAGE) $(BACKEND_OPENROAD) scripts/cell_report.tcl

# The global-route estimate against the routed database's extraction: the
# worst routed setup path under both, and every net's parasitics
.PHONY: rc-compare check-spef-compare
RC_COMPARE_DIR := $(BUILD)/rc_compare
rc-compare: $(FLOW_DIR)/route.odb
	mkdir -p $(RC_COMPARE_DIR)
	$(BACKEND_ENV) RC_COMPARE_DIR=$(RC_COMPARE_DIR) $(BACKEND_OPENROAD) scripts/rc_compare.tcl
	python3 scripts/spef_compare.py $(FLOW_DIR)/route.spef $(RC_COMPARE_DIR)/estimate.spef

# The SPEF comparison must stop on a unit that it cannot read
check-spef-compare:
	@python3 scripts/spef_compare.py tests/cases/spef_compare_bad.spef tests/cases/spef_compare_bad.spef 2>&1 \
	  | grep -q "^spef_compare: FAIL, line 5 of tests/cases/spef_compare_bad.spef: resistance unit MOHM not understood" \
	  && echo "check-spef-compare: PASS, the bad file's resistance unit stops the comparison" \
	  || { echo "check-spef-compare: FAIL, the bad file was not refused"; exit 1; }

# Picture of the routed layout
.PHONY: layout-image
layout-image: $(FLOW_DIR)/final.gds
	$(BACKEND_ENV) $(PYTHON_EXE) flow/layout_image.py $(FLOW_DIR)/final.gds doc/layout.png

# Router markers by rule, region and cell density
# MARKER_REPORT names a report of the router's (route_drc.rpt-N after
# iteration N), read against the placement of the global-route database.
.PHONY: route-markers
MARKER_REPORT ?= $(FLOW_DIR)/route_drc.rpt
route-markers:
	MARKER_DB=$(FLOW_DIR)/grt.odb MARKER_REPORT=$(MARKER_REPORT) openroad -python -exit -threads 1 scripts/route_markers.py

# The route gate must stop a routed database with a marker, pass it with
# ALLOW_ROUTE_VIOLATIONS=1 and pass a clean report
.PHONY: check-route-gate
check-route-gate:
	@python3 scripts/route_gate.py tests/cases/route_gate_short.rpt 0 2>&1 \
	  | grep -q "^route-gate: FAIL, 1 routing violations" \
	  || { echo "check-route-gate: FAIL, the report with a short was not refused"; exit 1; }
	@python3 scripts/route_gate.py tests/cases/route_gate_short.rpt 1 >/dev/null \
	  || { echo "check-route-gate: FAIL, ALLOW_ROUTE_VIOLATIONS=1 did not pass the short on"; exit 1; }
	@python3 scripts/route_gate.py tests/cases/route_gate_clean.rpt 0 | grep -q "^route-gate: PASS" \
	  || { echo "check-route-gate: FAIL, the clean report was refused"; exit 1; }
	@echo "check-route-gate: PASS, the short stops the gate and the clean report passes"

# The marker reader must stop on a report line that it cannot read
.PHONY: check-route-markers
check-route-markers:
	@MARKER_DB=/nonexistent MARKER_REPORT=tests/cases/route_markers_bad.rpt openroad -python -exit -threads 1 scripts/route_markers.py 2>&1 \
	  | grep -q "^markers: FAIL, line 6 of tests/cases/route_markers_bad.rpt not understood" \
	  && echo "check-route-markers: PASS, the bad report stops the reader at line 6" \
	  || { echo "check-route-markers: FAIL, the bad report was not refused at line 6"; exit 1; }
