# flow targets

FLOW_DIR := $(BUILD)/flow
TAG_BITS ?= 14
CLOCK_PS ?= 1111
LOGIC_VT ?= LVT
ABC_TARGET_PS ?= $(CLOCK_PS)
ABC_SCRIPT ?=
ABC_SIZE ?= 0
RTL_FILES ?= rtl/iarb_pkg.sv $(filter-out rtl/iarb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_RULES ?= flow/floorplan_rules.tcl
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME)

.PHONY: synth floorplan scan pdn place cts check-floorplan flow-clean
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place_timing.txt
cts: $(FLOW_DIR)/cts_timing.txt

# Input stamps
# Each stamp holds a hash of its stage's inputs and settings, and is
# rewritten only when that hash changes, so a stage reruns on new content
# and never on a new date alone.
define stamp
	@mkdir -p $(FLOW_DIR)/logs
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run one stage with its log and time
define run_stage
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	set -o pipefail; $(2) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log; \
	status=$$?; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/times.txt; \
	[ $$status -eq 0 ] || rm -f $@; \
	exit $$status
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT),TAG_BITS=$(TAG_BITS) CLOCK_PS=$(CLOCK_PS) LOGIC_VT=$(LOGIC_VT) ABC_TARGET_PS=$(ABC_TARGET_PS) ABC_SIZE=$(ABC_SIZE) RTL_FILES=$(RTL_FILES))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	$(call run_stage,synth,$(FLOW_ENV) TAG_BITS=$(TAG_BITS) CLOCK_PS=$(CLOCK_PS) LOGIC_VT="$(LOGIC_VT)" ABC_TARGET_PS=$(ABC_TARGET_PS) ABC_SCRIPT="$(ABC_SCRIPT)" ABC_SIZE=$(ABC_SIZE) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(FLOW_DIR)/synth_stat.txt | head -2

# Floorplan
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,$(FLOW_DIR)/synth.v flow/floorplan.tcl flow/floorplan_rules.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl)

# Scan flop swap
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.odb flow/scan.tcl)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run_stage,scan,$(FLOW_ENV) $(OPENROAD) flow/scan.tcl)

# Power grid
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/scan.odb flow/pdn.tcl)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,pdn,$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl)

# Placement
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/timing_views.tcl flow/floorplan_rules.tcl \
	constraints/func.sdc constraints/shift.sdc constraints/skew_schedule.tcl

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/pdn.odb $(PLACE_INPUTS))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,place,$(FLOW_ENV) $(OPENROAD) flow/place.tcl)

# Time a stage's database in each mode
.PRECIOUS: $(FLOW_DIR)/%_report.stamp
$(FLOW_DIR)/%_report.stamp: $(FLOW_DIR)/%.odb FORCE
	$(call stamp,$(FLOW_DIR)/$*.odb flow/report.tcl flow/timing_views.tcl constraints/func.sdc constraints/shift.sdc constraints/skew_schedule.tcl)

$(FLOW_DIR)/%_timing.txt: $(FLOW_DIR)/%_report.stamp
	$(call run_stage,$*_func,$(FLOW_ENV) STAGE=$* MODE=func $(OPENROAD) flow/report.tcl)
	$(call run_stage,$*_shift,$(FLOW_ENV) STAGE=$* MODE=shift $(OPENROAD) flow/report.tcl)
	cat $(FLOW_DIR)/$*_func.txt $(FLOW_DIR)/$*_shift.txt > $@

# Clock tree and scheduled offsets
CTS_INPUTS := flow/cts.tcl flow/clock_gates.tcl flow/cts_tree.tcl flow/skew.tcl flow/clock_rails.tcl flow/timing_views.tcl \
	constraints/func.sdc constraints/shift.sdc constraints/skew_schedule.tcl

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.odb $(CTS_INPUTS))

$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,cts,$(FLOW_ENV) $(OPENROAD) flow/cts.tcl)

# Setup and hold repair on the built trees
# CTS_SETUP_MARGIN is the margin, in ps, of the setup repair with placement
# parasitics (flow/cts_repair.tcl).
# SETUP_REPAIR=0 skips setup repair at the clock and global-route stages,
# for a routing trial that leaves setup to the swap stage.
CTS_SETUP_MARGIN ?= 30
SETUP_REPAIR ?= 1
CTS_REPAIR_INPUTS := flow/cts_repair.tcl flow/timing_views.tcl flow/floorplan_rules.tcl \
	constraints/func.sdc constraints/skew_schedule.tcl

$(FLOW_DIR)/cts_repair.stamp: $(FLOW_DIR)/cts_tree.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts_tree.odb $(CTS_REPAIR_INPUTS),CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) SETUP_REPAIR=$(SETUP_REPAIR))

$(FLOW_DIR)/cts_func.odb: $(FLOW_DIR)/cts_repair.stamp
	$(call run_stage,cts_repair,$(FLOW_ENV) CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) SETUP_REPAIR=$(SETUP_REPAIR) $(OPENROAD) flow/cts_repair.tcl)

# Hold repair in scan shift mode, across the two trees
SHIFT_HOLD_INPUTS := flow/shift_hold.tcl flow/timing_views.tcl flow/floorplan_rules.tcl constraints/shift.sdc

$(FLOW_DIR)/shift_hold.stamp: $(FLOW_DIR)/cts_func.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts_func.odb $(SHIFT_HOLD_INPUTS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/shift_hold.stamp
	$(call run_stage,shift_hold,$(FLOW_ENV) $(OPENROAD) flow/shift_hold.tcl)

# Static IR drop estimate on the built trees
.PHONY: ir
ir: $(FLOW_DIR)/cts.odb
	$(call run_stage,ir,$(FLOW_ENV) STAGE=cts $(OPENROAD) flow/ir.tcl)

# Floorplan and scan rules
CHECK_STAGE ?= place
check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	$(FLOW_ENV) STAGE=$(CHECK_STAGE) RULES=$(CHECK_RULES) $(OPENROAD) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_DIR)
