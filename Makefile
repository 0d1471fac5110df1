# atsugi_pc flow, synthesis to detailed placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := atsugi_pc
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_VIEWS := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib) \
  $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef) \
  $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*kbyte_1rw1r_32x*_8.gds)
CELL_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
SETTINGS := flow/settings.tcl flow/wire_rc.tcl flow/wire_rc_clock.tcl

export BUILD_DIR := $(BUILD)
export THREADS RTL_FILES PDK_ROOT FLOW_HOME

.PHONY: ci all views synth floorplan pdn place_global place_detail place ci-flow check-floorplan \
  check-floorplan-bad npc-pairs antenna-views-cases clean FORCE

all: place

# Input hashes
# A stage runs again when the content of an input changes, not its date. Its .inputs file holds the
# hashes of its inputs and is rewritten only when one differs.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage run with its log and time
define run_stage
@mkdir -p $(LOGS)
@echo "$(2): running, log in $(LOGS)/$(2).log"
@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1; status=$$?; \
  echo "$(2) $$(( $$(date +%s) - start )) s exit $$status" > $(LOGS)/$(2).time; \
  if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(2).log; exit $$status; fi
endef

# Run-time SRAM views and LEF copies
views: $(BUILD)/views.done

$(BUILD)/views.inputs: flow/views.tcl scripts/antenna_views.py $(SETTINGS) $(SRAM_VIEWS) $(CELL_VIEWS) FORCE
	$(hash_inputs)

$(BUILD)/views.done: $(BUILD)/views.inputs
	$(call run_stage,tclsh flow/views.tcl,0_views)
	@cp $< $@

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.inputs: flow/1_synth.tcl flow/abc.script $(SETTINGS) design.json $(RTL_FILES) $(BUILD)/views.done FORCE
	$(hash_inputs)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	$(call run_stage,$(YOSYS) -c flow/1_synth.tcl,1_synth)

# Floorplan, scan flops, macros, pins and taps
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.inputs: flow/2_floorplan.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/1_synth.v $(BUILD)/views.done FORCE
	$(hash_inputs)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/2_floorplan.tcl,2_floorplan)

# Power grid
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.inputs: flow/3_pdn.tcl $(SETTINGS) $(BUILD)/2_floorplan.odb FORCE
	$(hash_inputs)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/3_pdn.tcl,3_pdn)

# Global placement, scan chains and design repair
place_global: $(BUILD)/4_place_global.odb

$(BUILD)/4_place_global.inputs: flow/4_place_global.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/3_pdn.odb FORCE
	$(hash_inputs)

$(BUILD)/4_place_global.odb: $(BUILD)/4_place_global.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/4_place_global.tcl,4_place_global)

# Detailed placement
place_detail place: $(BUILD)/5_place_detail.odb

$(BUILD)/5_place_detail.inputs: flow/5_place_detail.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/4_place_global.odb FORCE
	$(hash_inputs)

$(BUILD)/5_place_detail.odb: $(BUILD)/5_place_detail.inputs
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/5_place_detail.tcl,5_place_detail)

# The test command of continuous integration
ci:
	scripts/ci.sh

# CI: the flow through global placement, its constraints and the floorplan check
ci-flow: $(BUILD)/4_place_global.odb
	$(call run_stage,MODE=func $(OPENROAD) -no_init -exit -threads 1 flow/check_constraints.tcl,check_constraints_func)
	$(call run_stage,MODE=shift $(OPENROAD) -no_init -exit -threads 1 flow/check_constraints.tcl,check_constraints_shift)
	$(call run_stage,$(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl,check_floorplan)
	@for file in $(LOGS)/*.time; do cat $$file; done

# The abutment stage's pair classifier on hand-written pairs: three that break the npc spacing and
# three that do not (tests/cases/npc_pairs)
npc-pairs:
	@mkdir -p $(BUILD)
	klayout -zz -r scripts/npc_pairs.py -rd gds=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  -rd pairs=tests/cases/npc_pairs/pairs.txt -rd out=$(BUILD)/npc_pairs.txt
	diff tests/cases/npc_pairs/expected.txt $(BUILD)/npc_pairs.txt

# The LEF copies' measurement on hand-made cells and a macro (tests/cases/antenna_views): the good case
# must give the expected report, and the bad macro, whose input hides more metal than its stated gate
# area may, must stop the script with its message.
ANTENNA_CASES := tests/cases/antenna_views
antenna-views-cases:
	@mkdir -p $(BUILD)/antenna_views
	klayout -zz -r $(ANTENNA_CASES)/make_gds.py -rd out=$(BUILD)/antenna_views
	klayout -zz -r scripts/antenna_views.py -rd tech_lef=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  -rd cell_lef=$(ANTENNA_CASES)/cells.lef -rd cell_gds=$(BUILD)/antenna_views/cells.gds \
	  -rd cell_out=$(BUILD)/antenna_views/cells_good.lef \
	  -rd srams="tm__mem $(ANTENNA_CASES)/macro.lef $(BUILD)/antenna_views/macro_good.gds $(BUILD)/antenna_views/macro_good.lef" \
	  -rd sram_gate_area=0.06 -rd report=$(BUILD)/antenna_views/report_good.txt
	diff $(ANTENNA_CASES)/expected_report.txt $(BUILD)/antenna_views/report_good.txt
	grep -q "^  *ANTENNAPARTIALMETALSIDEAREA 48.4800 LAYER met4 ;" $(BUILD)/antenna_views/macro_good.lef
	! grep -A4 "PIN DIODE" $(BUILD)/antenna_views/cells_good.lef | grep -q ANTENNAGATEAREA
	@if klayout -zz -r scripts/antenna_views.py -rd tech_lef=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  -rd cell_lef=$(ANTENNA_CASES)/cells.lef -rd cell_gds=$(BUILD)/antenna_views/cells.gds \
	  -rd cell_out=$(BUILD)/antenna_views/cells_bad.lef \
	  -rd srams="tm__mem $(ANTENNA_CASES)/macro.lef $(BUILD)/antenna_views/macro_bad.gds $(BUILD)/antenna_views/macro_bad.lef" \
	  -rd sram_gate_area=0.06 -rd report=$(BUILD)/antenna_views/report_bad.txt 2> $(BUILD)/antenna_views/bad.log; then \
	  echo "antenna_views passed the bad macro"; exit 1; \
	elif ! grep "tm__mem input a: 320.4800 um2 of met3 side area" $(BUILD)/antenna_views/bad.log; then \
	  echo "antenna_views did not stop on the bad macro's input"; cat $(BUILD)/antenna_views/bad.log; exit 1; \
	else \
	  echo "antenna_views stopped on the bad macro, as it must"; \
	fi

bench-512:
	scripts/bench_512.sh

check-floorplan: $(BUILD)/4_place_global.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must judge each damaged floorplan in tests/cases/floorplan and fail the item that the
# case names on its "# expect:" line.
check-floorplan-bad: $(BUILD)/4_place_global.odb
	@mkdir -p $(LOGS)
	@for case in tests/cases/floorplan/*.tcl; do \
	  item=$$(sed -n 's/^# expect: *//p' $$case); \
	  log=$(LOGS)/check_floorplan_bad_$$(basename $$case .tcl).log; \
	  if [ -z "$$item" ]; then echo "$$case names no expected item"; exit 1; fi; \
	  if FLOORPLAN_CASE=$$case $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed $$case"; exit 1; \
	  elif ! grep "^FAIL *$$item " $$log; then \
	    echo "check_floorplan did not fail $$item on $$case"; tail -5 $$log; exit 1; \
	  else \
	    echo "check_floorplan failed $$item on $$case, as it must"; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

# Clock trees to GDS
-include flow/backend.mk
