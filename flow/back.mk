BACK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BACK_VIEWS := $(abspath build/views)
BACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
BACK_SRAM_GDS = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

# reset and clock trees
export BACK_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export BACK_TRUNK_BUFFER = sg13g2_buf_16
export BACK_TRUNK_STEP = 500
export BACK_MACRO_CLEARANCE = 25
export BACK_CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export BACK_CTS_ROOT_BUFFER = sg13g2_buf_8
export BACK_CTS_CLUSTER_SIZE = 8
export BACK_CTS_CLUSTER_DIAMETER = 50
export BACK_CTS_BUFFER_DISTANCE = 400
export BACK_HANG_REACH = 100
export BACK_HANG_TOLERANCE = 0.05
export BACK_PORT_REACH = 150
export BACK_LEAF_WINDOW = 0.15
export BACK_SINK_REACH = 150
# A register more than this ahead of its clock's mean after the tree stage gets buffers of its own, in ns.
export BACK_EARLY_REGISTER = 0.15

# scan order after the tree
# Leaves of a scan chain are ordered from late to early within windows of this many, which keeps the links
# short. On the tree of 98b5e6f, windows of 8 left 1,173 hold buffers where 1,704 were needed before, and
# the scan links grew from 225 mm to 401 mm.
export BACK_SCAN_WINDOW = 8

# timing repair, after the tree and on global routes
export BACK_SETUP_MARGIN = 0.3
export BACK_HOLD_MARGIN = 0.05
# The ECO routes every net of a macro pin again after its hold repair, and an SRAM data input
# repaired to +0.05 ns came out at -0.009 ns once routed again.
export BACK_ECO_HOLD_MARGIN = 0.08
export BACK_ECO_LONG_BUFFER = sg13g2_buf_8
export BACK_ECO_REACH = 150
# A register whose setup still misses by less than this once the ECO's nets are routed again gets its clock
# delayed, in ns.
export BACK_SETUP_ECO_MARGIN = 0.05
export BACK_REPAIR_PASSES = 50
export BACK_SLEW_MARGIN = 40
export BACK_CAP_MARGIN = 40

# clock ECO on the routed layout
# Rounds read the extracted core arrivals and stop once the core skew is within BACK_CLOCK_ECO_SKEW. A round
# brings the sinks into the window of BACK_CLOCK_ECO_WINDOW that holds most of them, which leaves room for
# the error of its estimates against the 0.6 ns limit.
export BACK_CLOCK_ECO_ROUNDS = 2
export BACK_CLOCK_ECO_SKEW = 0.56
export BACK_CLOCK_ECO_WINDOW = 0.52

# routing
export BACK_ADJUST_METAL2 = 0.65
export BACK_ADJUST_METAL3 = 0.5
export BACK_ADJUST_UPPER = 0.15
export BACK_DIODE = sg13g2_antennanp

# hand-off
export BACK_VIEWS_DIR = $(BACK_VIEWS)

BACK_CTS_SETTINGS = $(foreach name,BACK_TREE_BUFFERS BACK_TRUNK_BUFFER BACK_TRUNK_STEP BACK_MACRO_CLEARANCE BACK_CTS_BUFFERS \
  BACK_CTS_ROOT_BUFFER BACK_CTS_CLUSTER_SIZE BACK_CTS_CLUSTER_DIAMETER BACK_CTS_BUFFER_DISTANCE BACK_HANG_REACH \
  BACK_HANG_TOLERANCE BACK_PORT_REACH BACK_LEAF_WINDOW BACK_SINK_REACH BACK_EARLY_REGISTER BACK_SETUP_MARGIN BACK_HOLD_MARGIN BACK_REPAIR_PASSES,$(name)=$($(name)))
BACK_ROUTE_SETTINGS = $(foreach name,BACK_SETUP_MARGIN BACK_HOLD_MARGIN BACK_REPAIR_PASSES BACK_SLEW_MARGIN BACK_CAP_MARGIN BACK_ADJUST_METAL2 \
  BACK_ADJUST_METAL3 BACK_ADJUST_UPPER BACK_DIODE,$(name)=$($(name)))

# Like the placement stages, each stage here runs again only when the content of its inputs or the
# values of its own settings change.
define back_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $(notdir $@)"; fi
endef

BACK_CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_STAGE) $(BACK_DIR)/scripts/cts.tcl \
  $(BACK_DIR)/scripts/clock_procs.tcl $(BACK_DIR)/scripts/clock_trim.tcl
BACK_SCAN_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAGE) $(BACK_DIR)/scripts/scan_order.tcl \
  $(BACK_DIR)/scripts/clock_procs.tcl
BACK_GRT_INPUTS = $(FLOW_RESULTS)/4_3_scan.odb $(FLOW_STAGE) $(BACK_DIR)/scripts/global_route.tcl
BACK_ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAGE) $(BACK_DIR)/scripts/route.tcl
BACK_EXTRACT_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_STAGE) $(BACK_DIR)/scripts/extract.tcl
BACK_CLOCK_ECO_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_2_route_slow.spef $(FLOW_RESULTS)/5_2_route_fast.spef \
  $(FLOW_STAGE) $(BACK_DIR)/scripts/clock_eco.tcl $(BACK_DIR)/scripts/eco_procs.tcl $(BACK_DIR)/scripts/extract.tcl
BACK_CLOCK_ECO_SETTINGS = $(foreach name,BACK_CLOCK_ECO_ROUNDS BACK_CLOCK_ECO_SKEW BACK_CLOCK_ECO_WINDOW BACK_TREE_BUFFERS \
  BACK_HANG_REACH BACK_HANG_TOLERANCE BACK_CTS_CLUSTER_SIZE BACK_DIODE,$(name)=$($(name)))
BACK_ECO_INPUTS = $(FLOW_RESULTS)/5_2_clock.odb $(FLOW_RESULTS)/5_2_clock_slow.spef $(FLOW_RESULTS)/5_2_clock_fast.spef \
  $(FLOW_STAGE) $(BACK_DIR)/scripts/eco.tcl $(BACK_DIR)/scripts/eco_procs.tcl
BACK_SETUP_ECO_INPUTS = $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_STAGE) $(BACK_DIR)/scripts/setup_eco.tcl \
  $(BACK_DIR)/scripts/eco_procs.tcl $(BACK_DIR)/scripts/extract.tcl
BACK_SETUP_ECO_SETTINGS = $(foreach name,BACK_SETUP_ECO_MARGIN BACK_TREE_BUFFERS BACK_ECO_HOLD_MARGIN BACK_DIODE,$(name)=$($(name)))
BACK_FINISH_INPUTS = $(FLOW_RESULTS)/5_4_setup.odb $(FLOW_STAGE) $(BACK_DIR)/scripts/finish.tcl
BACK_VIEW_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_slow.spef $(FLOW_RESULTS)/6_final_fast.spef \
  $(FLOW_STAGE) $(BACK_DIR)/scripts/views.tcl $(BACK_DIR)/scripts/sdc_views.tcl

.PHONY: cts scan-order grt route clock-eco eco setup-eco finish views check-clocks check-gate-enables check-topmetal2 clean-back

cts: $(FLOW_RESULTS)/4_cts.odb
scan-order: $(FLOW_RESULTS)/4_3_scan.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
clock-eco: $(FLOW_RESULTS)/5_2_clock.odb
eco: $(FLOW_RESULTS)/5_3_eco.odb
setup-eco: $(FLOW_RESULTS)/5_4_setup.odb
finish: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/reports/6_final.png
views: $(BACK_VIEWS)/zenith_sar_slow.lib $(BACK_VIEWS)/zenith_sar_fast.lib $(BACK_VIEWS)/zenith_sar.lef \
  $(BACK_VIEWS)/zenith_sar.gds $(BACK_VIEWS)/zenith_sar.v \
  $(BACK_VIEWS)/zenith_sar_slow.spef $(BACK_VIEWS)/zenith_sar_fast.spef \
  $(BACK_VIEWS)/zenith_sar_func.sdc $(BACK_VIEWS)/zenith_sar_shift.sdc

$(FLOW_STAMPS)/cts.sha: $(BACK_CTS_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_CTS_INPUTS),$(BACK_CTS_SETTINGS))
$(FLOW_STAMPS)/scan.sha: $(BACK_SCAN_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_SCAN_INPUTS),BACK_SCAN_WINDOW=$(BACK_SCAN_WINDOW) BACK_HOLD_MARGIN=$(BACK_HOLD_MARGIN))
$(FLOW_STAMPS)/grt.sha: $(BACK_GRT_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_GRT_INPUTS),$(BACK_ROUTE_SETTINGS))
$(FLOW_STAMPS)/route.sha: $(BACK_ROUTE_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_ROUTE_INPUTS),$(BACK_ROUTE_SETTINGS))
$(FLOW_STAMPS)/extract.sha: $(BACK_EXTRACT_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_EXTRACT_INPUTS),)
$(FLOW_STAMPS)/clock_eco.sha: $(BACK_CLOCK_ECO_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_CLOCK_ECO_INPUTS),$(BACK_CLOCK_ECO_SETTINGS))
$(FLOW_STAMPS)/eco.sha: $(BACK_ECO_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_ECO_INPUTS),$(BACK_ROUTE_SETTINGS) BACK_ECO_HOLD_MARGIN=$(BACK_ECO_HOLD_MARGIN) BACK_ECO_LONG_BUFFER=$(BACK_ECO_LONG_BUFFER) BACK_ECO_REACH=$(BACK_ECO_REACH))
$(FLOW_STAMPS)/setup_eco.sha: $(BACK_SETUP_ECO_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_SETUP_ECO_INPUTS),$(BACK_SETUP_ECO_SETTINGS))
$(FLOW_STAMPS)/finish.sha: $(BACK_FINISH_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_FINISH_INPUTS),)
$(FLOW_STAMPS)/views.sha: $(BACK_VIEW_INPUTS) flow-stamp-force
	$(call back_stamp,$(BACK_VIEW_INPUTS),)

# clock trees, then repair, then the trim of gated branches and port registers in a session of their own
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call RUN_STAGE,cts,4_cts)
	$(call RUN_STAGE,clock_trim,4_2_clock_trim)

# scan chains in order of the clock leaves, with hold repaired again
$(FLOW_RESULTS)/4_3_scan.odb: $(FLOW_STAMPS)/scan.sha
	$(call RUN_STAGE,scan_order,4_3_scan)

# global route with repair and antennas
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(call RUN_STAGE,global_route,5_1_grt)

# fill, detailed route
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha
	$(call RUN_STAGE,route,5_route)

# parasitics of the routed layout
$(FLOW_RESULTS)/5_2_route_slow.spef $(FLOW_RESULTS)/5_2_route_fast.spef &: $(FLOW_STAMPS)/extract.sha
	$(call RUN_STAGE,extract,5_2_extract)

# clock ECO in rounds, each extracted in a session of its own, and a last session that measures the
# last round; the database with the least core skew goes on, the routed one if no round improved it
$(FLOW_RESULTS)/5_2_clock.odb $(FLOW_RESULTS)/5_2_clock_slow.spef $(FLOW_RESULTS)/5_2_clock_fast.spef &: $(FLOW_STAMPS)/clock_eco.sha
	rm -f $(FLOW_RESULTS)/5_2_clock*
	for round in $$(seq 1 $$(( $(BACK_CLOCK_ECO_ROUNDS) + 1 ))); do \
	  $(call RUN_STAGE,clock_eco,5_2_clock_$$round) CLOCK_ECO_ROUND=$$round || exit 1; \
	  if [ "$$(cat $(FLOW_RESULTS)/5_2_clock_edits.txt)" = 0 ]; then break; fi; \
	  $(call RUN_STAGE,extract,5_2_clock_extract_$$round) EXTRACT_INPUT=5_2_clock_$$round EXTRACT_OUTPUT=5_2_clock_$$round || exit 1; \
	done
	cd $(FLOW_RESULTS); \
	best=$$(for file in 5_2_clock_*_skew.txt; do echo "$$(cat $$file) $${file%_skew.txt}"; done | sort -g | head -n 1 | cut -d ' ' -f 2); \
	if [ -z "$$best" ]; then echo "clock eco: no round was measured"; exit 1; fi; \
	if [ "$$best" = 5_2_clock_0 ]; then \
	  cp 5_route.odb 5_2_clock.odb; cp 5_2_route_slow.spef 5_2_clock_slow.spef; cp 5_2_route_fast.spef 5_2_clock_fast.spef; \
	else \
	  cp $$best.odb 5_2_clock.odb; cp $${best}_slow.spef 5_2_clock_slow.spef; cp $${best}_fast.spef 5_2_clock_fast.spef; \
	fi; \
	echo "clock eco: $$best kept, core skew $$(cat $${best}_skew.txt) ns"

# hold repair on the extracted routed layout, with the touched nets routed again
$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call RUN_STAGE,eco,5_3_eco)

# setup misses left by the ECO's routes, judged on its extracted layout
$(FLOW_RESULTS)/5_4_setup.odb: $(FLOW_STAMPS)/setup_eco.sha
	$(call RUN_STAGE,extract,5_4_extract) EXTRACT_INPUT=5_3_eco EXTRACT_OUTPUT=5_3_eco
	$(call RUN_STAGE,setup_eco,5_4_setup)

# final database, netlist, abstract and parasitics
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v \
$(FLOW_RESULTS)/6_final_slow.spef $(FLOW_RESULTS)/6_final_fast.spef $(BACK_VIEWS)/zenith_sar.lef &: $(FLOW_STAMPS)/finish.sha
	$(call RUN_STAGE,finish,6_finish)

# The layout is streamed by the platform's KLayout flow from the final DEF in the results folder,
# where the generated layer file looks for its LEFs.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds ADDITIONAL_GDS="$(BACK_SRAM_GDS)"

$(FLOW_BUILD)/reports/6_final.png: $(FLOW_RESULTS)/6_final.gds $(BACK_DIR)/scripts/layout_picture.py
	$(BACK_PYTHON) $(BACK_DIR)/scripts/layout_picture.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@

# one corner a session
$(BACK_VIEWS)/zenith_sar_slow.lib $(BACK_VIEWS)/zenith_sar_fast.lib &: $(FLOW_STAMPS)/views.sha
	$(call RUN_STAGE,views,6_views_slow) VIEW_CORNER=slow
	$(call RUN_STAGE,views,6_views_fast) VIEW_CORNER=fast

# The slow session of each mode leaves its register latencies, and the fast session then writes the
# view with reference pins that suit both corners.
$(BACK_VIEWS)/zenith_sar_func.sdc $(BACK_VIEWS)/zenith_sar_shift.sdc &: $(FLOW_STAMPS)/views.sha
	$(call RUN_STAGE,sdc_views,6_sdc_func_slow) VIEW_MODE=func VIEW_CORNER=slow
	$(call RUN_STAGE,sdc_views,6_sdc_func_fast) VIEW_MODE=func VIEW_CORNER=fast
	$(call RUN_STAGE,sdc_views,6_sdc_shift_slow) VIEW_MODE=shift VIEW_CORNER=slow
	$(call RUN_STAGE,sdc_views,6_sdc_shift_fast) VIEW_MODE=shift VIEW_CORNER=fast

$(BACK_VIEWS)/zenith_sar.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(BACK_VIEWS)
	cp $< $@
$(BACK_VIEWS)/zenith_sar.v: $(FLOW_RESULTS)/6_final.v
	@mkdir -p $(BACK_VIEWS)
	cp $< $@
$(BACK_VIEWS)/zenith_sar_%.spef: $(FLOW_RESULTS)/6_final_%.spef
	@mkdir -p $(BACK_VIEWS)
	cp $< $@

check-clocks: $(FLOW_RESULTS)/6_final_slow.spef
	$(call RUN_STAGE,check_clocks,6_check_clocks)

check-gate-enables: $(FLOW_RESULTS)/6_final.odb
	$(call RUN_STAGE,check_gate_enables,6_check_gate_enables)

check-topmetal2: $(FLOW_RESULTS)/6_final.gds
	$(BACK_PYTHON) $(BACK_DIR)/scripts/check_topmetal2.py $<

clean-back:
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_STAMPS)/cts.sha $(FLOW_STAMPS)/scan.sha \
	  $(FLOW_STAMPS)/grt.sha $(FLOW_STAMPS)/route.sha $(FLOW_STAMPS)/extract.sha $(FLOW_STAMPS)/clock_eco.sha $(FLOW_STAMPS)/eco.sha $(FLOW_STAMPS)/setup_eco.sha \
	  $(FLOW_STAMPS)/finish.sha $(FLOW_STAMPS)/views.sha
	rm -rf $(BACK_VIEWS)

# stage pictures
# OpenROAD's Python has no klayout module, so the shapes of each database pass through a text file.
BACK_STAGE_PICTURES = $(foreach stage,3_place 4_cts 5_route,$(FLOW_BUILD)/reports/$(stage).png)
BACK_PICTURE_SCRIPTS = $(BACK_DIR)/scripts/stage_shapes.py $(BACK_DIR)/scripts/stage_picture.py

.PHONY: pictures

pictures: $(BACK_STAGE_PICTURES) $(FLOW_BUILD)/reports/6_final.png

$(FLOW_BUILD)/reports/5_route.png: BACK_PICTURE_FLAGS = --grid
$(BACK_STAGE_PICTURES): $(FLOW_BUILD)/reports/%.png: $(FLOW_RESULTS)/%.odb $(BACK_PICTURE_SCRIPTS)
	@mkdir -p $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports
	openroad -python -no_splash -exit -threads 1 $(BACK_DIR)/scripts/stage_shapes.py $(BACK_PICTURE_FLAGS) \
	  $< $(FLOW_BUILD)/objects/$*_shapes.txt
	$(BACK_PYTHON) $(BACK_DIR)/scripts/stage_picture.py $(FLOW_BUILD)/objects/$*_shapes.txt $@

# congestion excerpt of the macro rows
# The stage's database keeps the router's gcell grid, so the excerpt is read from 5_1_grt.odb without a new route.
.PHONY: congestion

congestion: $(FLOW_BUILD)/reports/5_1_congestion_excerpt.txt

$(FLOW_BUILD)/reports/5_1_congestion_excerpt.txt: $(FLOW_RESULTS)/5_1_grt.odb $(BACK_DIR)/scripts/congestion_excerpt.tcl \
  $(BACK_DIR)/scripts/congestion_excerpt.py
	$(call RUN_STAGE,congestion_excerpt,5_1_congestion_excerpt) NUM_CORES=1
	$(BACK_PYTHON) $(BACK_DIR)/scripts/congestion_excerpt.py $(FLOW_BUILD)/objects/5_1_congestion_gcells.txt $@
