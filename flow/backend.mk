# atsugi_pc flow: clock trees to GDS, hand-off views and sign-off
# Read after the Makefile, whose stamp scheme and stage recipe it shares.

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff-full
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
MAKE_FILES := -f $(firstword $(MAKEFILE_LIST))

.PHONY: cts global_route route eco abutment finish handoff signoff clock-report clock-report-bad wire-rc scan-hops \
  scan-hops-bad

# Clock trees, timing repair and legalization
cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.inputs: flow/5_cts.tcl flow/scan_order.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/5_place_detail.odb FORCE
	$(hash_inputs)

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/5_cts.tcl,5_cts)

# Global route, timing repair on its parasitics and antennas
global_route: $(BUILD)/6_global_route.odb

$(BUILD)/6_global_route.inputs: flow/6_global_route.tcl flow/clock_balance.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/5_cts.odb FORCE
	$(hash_inputs)

$(BUILD)/6_global_route.odb: $(BUILD)/6_global_route.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/6_global_route.tcl,6_global_route)

# Detailed route, antennas and filler
route: $(BUILD)/6_route.odb

$(BUILD)/6_route.inputs: flow/6_route.tcl $(SETTINGS) $(BUILD)/6_global_route.odb FORCE
	$(hash_inputs)

$(BUILD)/6_route.odb: $(BUILD)/6_route.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/6_route.tcl,6_route)

# Wire estimates fitted to extraction
# flow/wire_rc.tcl and flow/wire_rc_clock.tcl (the clock nets under the clock rule) are committed. This
# target makes them again from a routed database, after a change of layers, rules, density or
# extraction rules; the stages that read them then run again.
RC_DIR := $(BUILD)/wire_rc
wire-rc: $(BUILD)/6_route.odb
	@mkdir -p $(RC_DIR)
	RC_DB=$< RC_CORNER=ss_100C_1v60 RC_SPEF=$(RC_DIR)/ss_100C_1v60.spef RC_DEF=$(RC_DIR)/routed.def \
	  $(OPENROAD) -no_init -exit scripts/rc_extract.tcl > $(RC_DIR)/extract_ss.log 2>&1
	RC_DB=$< RC_CORNER=tt_025C_1v80 RC_SPEF=$(RC_DIR)/tt_025C_1v80.spef \
	  $(OPENROAD) -no_init -exit scripts/rc_extract.tcl > $(RC_DIR)/extract_tt.log 2>&1
	RC_DB=$< RC_CORNER=ff_n40C_1v95 RC_SPEF=$(RC_DIR)/ff_n40C_1v95.spef \
	  $(OPENROAD) -no_init -exit scripts/rc_extract.tcl > $(RC_DIR)/extract_ff.log 2>&1
	TRACE_DB=$< TRACE_MODEL=steiner TRACE_SINKS=/dev/null TRACE_OUT=$(RC_DIR)/steiner.csv \
	  $(OPENROAD) -no_init -exit scripts/clock_path_trace.tcl > $(RC_DIR)/steiner.log 2>&1
	python3 scripts/rc_fit.py --def $(RC_DIR)/routed.def --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --spef ss_100C_1v60=$(RC_DIR)/ss_100C_1v60.spef --spef tt_025C_1v80=$(RC_DIR)/tt_025C_1v80.spef \
	  --spef ff_n40C_1v95=$(RC_DIR)/ff_n40C_1v95.spef --steiner $(RC_DIR)/steiner.csv \
	  --rule clock_space --clock-tcl flow/wire_rc_clock.tcl --tcl flow/wire_rc.tcl --out $(RC_DIR)/fit.txt

# Timing ECO in rounds on extracted parasitics, with the clock skew trim and incremental routing
eco: $(BUILD)/7_eco.odb

$(BUILD)/7_eco.inputs: flow/7_eco.tcl flow/clock_balance.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/6_route.odb FORCE
	$(hash_inputs)

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/7_eco.tcl,7_eco)

# npc spacing of abutting cells, mended on the routed database (a cell moved, its nets routed again)
abutment: $(BUILD)/7_abutment.odb

$(BUILD)/7_abutment.inputs: flow/7_abutment.tcl scripts/npc_pairs.py $(SETTINGS) $(BUILD)/7_eco.odb FORCE
	$(hash_inputs)

$(BUILD)/7_abutment.odb: $(BUILD)/7_abutment.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/7_abutment.tcl,7_abutment)

# Final database, DEF and GDS
finish: $(BUILD)/final.gds

$(BUILD)/final.inputs: flow/7_finish.tcl $(SETTINGS) $(BUILD)/7_abutment.odb FORCE
	$(hash_inputs)

$(BUILD)/final.gds: $(BUILD)/final.inputs
	$(call run_stage,PART=final $(OPENROAD) -no_init -exit -threads $(THREADS) flow/7_finish.tcl,7_finish)

# Hand-off views: GDS, LEF abstract, netlists, SPEF of each corner, timing models and SDC of both modes
# The folder is emptied first, so that it holds only the views of this run.
handoff: $(BUILD)/handoff.done

$(BUILD)/handoff.inputs: flow/7_finish.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final.gds FORCE
	$(hash_inputs)

$(BUILD)/handoff.done: $(BUILD)/handoff.inputs
	@rm -rf $(BUILD)/handoff
	$(call run_stage,PART=handoff $(OPENROAD) -no_init -exit -threads $(THREADS) flow/7_finish.tcl,7_handoff)
	@ls -l $(BUILD)/handoff
	@cp $< $@

# Clock tree targets on the final database
clock-report: $(BUILD)/final.gds
	$(call run_stage,CLOCK_DB=$(BUILD)/final.odb $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl,clock_report)
	@grep -E "^(corner|[a-z]{2}_)|^(PASS|FAIL)" $(LOGS)/clock_report.log

# The check must fail each damaged case in tests/cases/clock with the FAIL line that the case's
# "# expect:" line gives (an extended regular expression). The cases are judged at the fast corner
# alone, where the undamaged tree has the most room.
clock-report-bad: $(BUILD)/final.gds
	@for case in tests/cases/clock/*.tcl; do \
	  expect=$$(sed -n 's/^# expect: *//p' $$case); \
	  log=$(LOGS)/clock_report_bad_$$(basename $$case .tcl).log; \
	  if [ -z "$$expect" ]; then echo "$$case names no expected line"; exit 1; fi; \
	  if CLOCK_DB=$(BUILD)/final.odb CLOCK_CASE=$$case CLOCK_CORNERS=ff_n40C_1v95 \
	      $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl > $$log 2>&1; then \
	    echo "clock_report passed $$case"; exit 1; \
	  elif ! grep -E "$$expect" $$log; then \
	    echo "clock_report did not fail $$case as expected ($$expect)"; tail -5 $$log; exit 1; \
	  else \
	    echo "clock_report failed $$case, as it must"; \
	  fi; \
	done

# Scan hops of the tree stage's chains, none of them bad beyond those that the chain report records
scan-hops: $(BUILD)/5_cts.odb
	$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/scan_hops.tcl

# The check must fail each damaged order in tests/cases/scan_order with the line that the case's
# "# expect:" line gives (an extended regular expression).
scan-hops-bad: $(BUILD)/5_cts.odb
	@for case in tests/cases/scan_order/*.tcl; do \
	  expect=$$(sed -n 's/^# expect: *//p' $$case); \
	  log=$(LOGS)/scan_hops_bad_$$(basename $$case .tcl).log; \
	  if [ -z "$$expect" ]; then echo "$$case names no expected line"; exit 1; fi; \
	  if SCAN_HOPS_CASE=$$case $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/scan_hops.tcl > $$log 2>&1; then \
	    echo "scan_hops passed $$case"; exit 1; \
	  elif ! grep -E "$$expect" $$log; then \
	    echo "scan_hops did not fail $$case as expected ($$expect)"; tail -5 $$log; exit 1; \
	  else \
	    echo "scan_hops failed $$case, as it must"; \
	  fi; \
	done

# Full sign-off and the project's own checks
# Every check runs even after one has failed, and the target fails if any did.
signoff: $(BUILD)/final.gds $(BUILD)/handoff.done
	@failed=""; \
	$(SIGNOFF) run signoff/atsugi_pc.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory $(MAKE_FILES) clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory $(MAKE_FILES) clock-report-bad || failed="$$failed clock-report-bad"; \
	$(MAKE) --no-print-directory $(MAKE_FILES) check-floorplan || failed="$$failed check-floorplan"; \
	SCAN_SHIFT_BUILD=build/scan_shift_final scripts/scan_shift.sh --db $(BUILD)/final.odb \
	  --report $(BUILD)/reports/5_cts_chains.txt || failed="$$failed scan-shift"; \
	scripts/fourstate.sh || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: all checks passed"
