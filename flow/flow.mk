FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_STAMPS := $(FLOW_BUILD)/stamps

# ORFS runs every stage, so that each script sees the platform's variables and the design config.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects
RUN_STAGE = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# A stage runs again only when the content of its inputs changes. Each stamp holds the hash of the
# inputs, and of the output of an optional command, and is rewritten only when that hash differs, so make
# sees a new date only then.
define update_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); $(or $(2),true); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $(notdir $@)"; fi
endef

# Synthesis reads only the part of the config above its floorplan settings.
SYNTH_SETTINGS = sed '/^\# floorplan/,$$d' $(FLOW_DIR)/config.mk

FLOW_RTL := $(shell jq -r '.files[]' design.json 2>/dev/null)
FLOW_SDC := $(wildcard $(FLOW_DIR)/constraints/*.sdc)
FLOW_STAGE := $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/stage.tcl $(FLOW_DIR)/scripts/layer_rc.tcl $(FLOW_SDC)

SYNTH_INPUTS = design.json $(FLOW_RTL) $(FLOW_DIR)/scripts/synth_cells.tcl
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAGE) $(FLOW_DIR)/scripts/floorplan.tcl
MACROS_INPUTS = $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAGE) $(FLOW_DIR)/scripts/macros.tcl
PDN_INPUTS = $(FLOW_RESULTS)/2_2_macros.odb $(FLOW_STAGE) $(FLOW_DIR)/scripts/pdn.tcl
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAGE) $(FLOW_DIR)/scripts/place.tcl
REPORT_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_STAGE) $(FLOW_DIR)/scripts/report_mode.tcl

.PHONY: synth floorplan place check-floorplan clean-flow flow-stamp-force

synth: $(FLOW_RESULTS)/1_2_yosys.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/reports/3_place_func.txt $(FLOW_BUILD)/reports/3_place_shift.txt

$(FLOW_STAMPS)/synth.sha: $(SYNTH_INPUTS) flow-stamp-force
	$(call update_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(FLOW_STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) flow-stamp-force
	$(call update_stamp,$(FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/macros.sha: $(MACROS_INPUTS) flow-stamp-force
	$(call update_stamp,$(MACROS_INPUTS))
$(FLOW_STAMPS)/pdn.sha: $(PDN_INPUTS) flow-stamp-force
	$(call update_stamp,$(PDN_INPUTS))
$(FLOW_STAMPS)/place.sha: $(PLACE_INPUTS) flow-stamp-force
	$(call update_stamp,$(PLACE_INPUTS))
$(FLOW_STAMPS)/report.sha: $(REPORT_INPUTS) flow-stamp-force
	$(call update_stamp,$(REPORT_INPUTS))

# synthesis in ORFS, then the cell counts of the netlist
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) $@
	$(call RUN_STAGE,synth_cells,1_3_synth_cells)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call RUN_STAGE,floorplan,2_1_floorplan)

$(FLOW_RESULTS)/2_2_macros.odb: $(FLOW_STAMPS)/macros.sha
	$(call RUN_STAGE,macros,2_2_macros)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/pdn.sha
	$(call RUN_STAGE,pdn,2_3_pdn)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(call RUN_STAGE,place,3_place)

$(FLOW_BUILD)/reports/3_place_func.txt $(FLOW_BUILD)/reports/3_place_shift.txt &: $(FLOW_STAMPS)/report.sha
	$(call RUN_STAGE,report_mode,3_report_func) MODE=func
	$(call RUN_STAGE,report_mode,3_report_shift) MODE=shift

check-floorplan: place
	openroad -exit -no_init $(FLOW_DIR)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)

flow-stamp-force:
