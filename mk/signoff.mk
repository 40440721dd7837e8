# Sign-off and the project's own checks

OWN_CHECKS := xstate scan-shift power-ratio clock-report cell-report

.PHONY: signoff own-checks xstate

# Run every control output through a four-state simulation after reset
xstate:
	@mkdir -p $(BUILD)/xstate
	iverilog -g2012 -o $(BUILD)/xstate/sim -s iarb_xstate_tb $(RTL_FILES) sim/macros/*.sv tests/xstate/iarb_xstate_tb.sv
	vvp -n $(BUILD)/xstate/sim | tee $(BUILD)/xstate/run.log
	@grep -q "^xstate: PASS" $(BUILD)/xstate/run.log

own-checks: $(OWN_CHECKS)

# Build to GDS, then the sign-off run and the own checks
# Every check runs even when an earlier one fails, so that one run lists
# every miss, and the target fails at the end if any did. The own checks
# run beside the sign-off run, into a log of their own that is printed
# when both have ended.
signoff: gds
	@status=0; \
	( own=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check REPORT_STAGE=final || { echo "own check $$check: FAIL"; own=1; }; \
	  done; exit $$own ) > $(BUILD)/own-checks.log 2>&1 & own_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	wait $$own_pid || status=1; \
	cat $(BUILD)/own-checks.log; \
	exit $$status

.PHONY: picture

# Draw the placed design by unit into doc/layout.png
picture: $(BUILD)/flow/place.odb
	@mkdir -p $(BUILD)/picture
	echo "read_db $(BUILD)/flow/place.odb; write_def $(BUILD)/picture/place.def" > $(BUILD)/picture/def.tcl
	openroad -no_splash -exit $(BUILD)/picture/def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/place.def doc/layout.png
