# ddr5_einj: RTL to placement in ASAP7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := ddr5_einj
export BUILD_DIR ?= build/$(DESIGN)
export RTL_FILES ?= $(wildcard rtl/*.v)
export SDC_FILE ?= constraints/$(DESIGN)_func.sdc
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

LOG_DIR := $(BUILD_DIR)/logs
FLOW_COMMON := flow/settings.tcl
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
# Release 1.1: the clock ECO on the final database of release 1.0
ECO_DIR := build/$(DESIGN)_eco1
ECO_START_DIR := build/$(DESIGN)
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml
# Release 1.2: the grid ECO on the final database of release 1.1
ECO2_DIR := build/$(DESIGN)_eco2
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
# Release 2.5, the current release: the netlist and floorplan of
# build/ddr5_einj through the flow with the grid and the clock network of
# flow/settings_2_0.tcl (build/ddr5_einj_v2_5_flow), then the SRAM trim on
# its routed database (build/ddr5_einj_v2_5). Earlier releases are built
# from the RTL before the repairs of the release that followed them (README,
# Releases).
V2_FLOW_DIR := build/$(DESIGN)_v2_5_flow
V2_DIR := build/$(DESIGN)_v2_5
V2_CONFIG := signoff/$(DESIGN)_v2_5.toml
ECO_DIRS := $(ECO_DIR) $(ECO2_DIR) $(V2_DIR)
supply_net_names := VDD VSS
ifneq ($(filter $(BUILD_DIR),$(V2_FLOW_DIR) $(V2_DIR)),)
export RELEASE_SETTINGS := flow/settings_2_0.tcl
FLOW_COMMON += $(RELEASE_SETTINGS)
endif
ifeq ($(BUILD_DIR),$(V2_DIR))
ECO_START_DIR := $(V2_FLOW_DIR)
endif
OPENROAD_COMMON := $(FLOW_COMMON) flow/load.tcl $(SDC_FILE) $(wildcard constraints/$(DESIGN)_common.tcl)

# Each stage keeps its log, wall time and peak memory
run_stage = mkdir -p $(LOG_DIR) && /usr/bin/time -f "$(1): %e s, %M kB" -o $(LOG_DIR)/$(1).time $(2) 2>&1 | tee $(LOG_DIR)/$(1).log && cat $(LOG_DIR)/$(1).time
openroad = openroad -no_init -no_splash -exit

.PHONY: synth floorplan pdn place check-floorplan early ci-flow clean-flow

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
place: $(BUILD_DIR)/3_place.odb

# The stages of release 1.0 build its final database in build/ddr5_einj.
# The release 1.1 ECO (below) has its own folder and its own rules there.
ifeq ($(filter $(BUILD_DIR),$(ECO_DIRS)),)
ifeq ($(BUILD_DIR),$(V2_FLOW_DIR))
# The current release takes the netlist and floorplan of build/ddr5_einj
$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/%: build/$(DESIGN)/%
	mkdir -p $(BUILD_DIR) && ln -sfn ../$(DESIGN)/$* $@
else
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON)
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(OPENROAD_COMMON) $(wildcard flow/scan_swap.tcl)
	$(call run_stage,2_floorplan,$(openroad) flow/floorplan.tcl)
endif

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(OPENROAD_COMMON)
	$(call run_stage,2_pdn,$(openroad) flow/pdn.tcl)

$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_pdn.odb flow/global_place.tcl $(OPENROAD_COMMON) $(wildcard flow/scan_stitch.tcl flow/scan_rules.tcl)
	$(call run_stage,3_1_global,$(openroad) flow/global_place.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global.odb flow/place.tcl $(OPENROAD_COMMON)
	$(call run_stage,3_place,$(openroad) flow/place.tcl)

endif

# The current release keeps release 2.4's outline, which release 1.0's
# frozen netlist sized at the starting utilization
check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_place.odb scripts/check_floorplan.tcl
	$(call run_stage,check_floorplan,$(if $(filter $(BUILD_DIR),$(V2_FLOW_DIR) $(V2_DIR)),env FROZEN_OUTLINE="release 2.5") \
		$(openroad) scripts/check_floorplan.tcl)

early: $(BUILD_DIR)/3_place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "early: $(SIGNOFF_CONFIG) not found"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb

# Flow through placement for CI. Each stage stops on its own errors: SDC
# warnings, unconstrained endpoints, an unconnected supply, a missing macro.
ci-flow: check-floorplan

clean-flow:
	rm -rf $(BUILD_DIR)

# Clock tree, routing and finishing. The GDS stream needs a Python with
# KLayout's module.
PYTHON_EXE ?= python3
LAYOUT_COMMON := $(OPENROAD_COMMON) flow/settings_layout.tcl flow/clock_tree.tcl

.PHONY: cts grt route eco finish gds

cts: $(BUILD_DIR)/4_cts_shift.odb
grt: $(BUILD_DIR)/5_1_grt_shift.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_4_eco.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

ifeq ($(filter $(BUILD_DIR),$(ECO_DIRS)),)
$(BUILD_DIR)/4_0_tree.odb: $(BUILD_DIR)/3_place.odb flow/clock_build.tcl $(LAYOUT_COMMON)
	$(call run_stage,4_0_tree,$(openroad) flow/clock_build.tcl)

ifeq ($(BUILD_DIR),$(V2_FLOW_DIR))
# The current release orders the scan chains again by clock arrival between the
# tree and the hold repair, each a stage of its own
$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/4_0_tree.odb flow/cts.tcl $(LAYOUT_COMMON)
	$(call run_stage,4_1_tree,$(openroad) flow/cts.tcl)

$(BUILD_DIR)/4_1_restitch.odb: $(BUILD_DIR)/4_1_tree.odb flow/scan_restitch.tcl flow/scan_rules.tcl $(LAYOUT_COMMON)
	$(call run_stage,4_1_restitch,env SCAN_INPUT=$< SCAN_OUTPUT=$@ SCAN_CHAIN_REPORT=$(BUILD_DIR)/scan_chains.txt \
		$(openroad) flow/scan_restitch.tcl)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_restitch.odb flow/cts_hold_stage.tcl flow/cts_hold.tcl $(LAYOUT_COMMON)
	$(call run_stage,4_cts,$(openroad) flow/cts_hold_stage.tcl)
else
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_0_tree.odb flow/cts.tcl flow/cts_hold.tcl $(LAYOUT_COMMON)
	$(call run_stage,4_cts,$(openroad) flow/cts.tcl)
endif

# Shift-mode hold repair after the clock tree and again after global
# routing. Functional timing is measured before it and checked after it.
# Each of the three steps is a session of its own, because OpenROAD can't
# swap constraints within one. Arguments: stage in, stage out, parasitics.
SHIFT_HOLD_COMMON := flow/shift_hold.tcl flow/func_check.tcl constraints/$(DESIGN)_shift.sdc $(LAYOUT_COMMON)
define shift_hold_stage
	$(call run_stage,$(2)_func_before,env CHECK_ODB=$(BUILD_DIR)/$(1).odb CHECK_PARASITICS=$(3) \
		CHECK_FIGURES=$(BUILD_DIR)/$(2)_func_before.txt $(openroad) flow/func_check.tcl)
	$(call run_stage,$(2),env HOLD_INPUT=$(BUILD_DIR)/$(1).odb HOLD_OUTPUT=$@ HOLD_PARASITICS=$(3) $(openroad) flow/shift_hold.tcl)
	$(call run_stage,$(2)_func_check,env CHECK_ODB=$@ CHECK_PARASITICS=$(3) \
		CHECK_FIGURES=$(BUILD_DIR)/$(2)_func_after.txt CHECK_REFERENCE=$(BUILD_DIR)/$(2)_func_before.txt \
		$(openroad) flow/func_check.tcl)
endef

$(BUILD_DIR)/4_cts_shift.odb: $(BUILD_DIR)/4_cts.odb $(SHIFT_HOLD_COMMON)
	$(call shift_hold_stage,4_cts,4_cts_shift,placement)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts_shift.odb flow/global_route.tcl $(LAYOUT_COMMON)
	$(call run_stage,5_1_grt,$(openroad) flow/global_route.tcl)

$(BUILD_DIR)/5_1_grt_shift.odb: $(BUILD_DIR)/5_1_grt.odb $(SHIFT_HOLD_COMMON)
	$(call shift_hold_stage,5_1_grt,5_1_grt_shift,global_routing)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt_shift.odb flow/route.tcl $(LAYOUT_COMMON)
	$(call run_stage,5_2_route,$(openroad) flow/route.tcl)

# ECO on the routed database: the SRAM clock leads, then setup and hold
# repair on extracted wires, each followed by an incremental route. Each
# extraction is a session of its own.
ECO_COMMON := flow/settings_eco.tcl flow/eco_route.tcl $(LAYOUT_COMMON)

$(BUILD_DIR)/5_2_route.spef: $(BUILD_DIR)/5_2_route.odb flow/extract.tcl $(OPENROAD_COMMON)
	$(call run_stage,5_2_extract,env EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(openroad) flow/extract.tcl)

$(BUILD_DIR)/5_3_sram_leads.spef: $(BUILD_DIR)/5_3_sram_leads.odb flow/extract.tcl $(OPENROAD_COMMON)
	$(call run_stage,5_3_extract,env EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(openroad) flow/extract.tcl)

$(BUILD_DIR)/5_3_sram_leads.odb: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route.spef flow/sram_leads.tcl $(ECO_COMMON)
	$(call run_stage,5_3_sram_leads,$(openroad) flow/sram_leads.tcl)
	$(call run_stage,5_3_route,env ECO_INPUT=$(BUILD_DIR)/5_3_sram_leads_placed.odb ECO_OUTPUT=$@ \
		$(openroad) flow/eco_route.tcl)

$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_3_sram_leads.odb $(BUILD_DIR)/5_3_sram_leads.spef flow/eco.tcl $(ECO_COMMON)
	$(call run_stage,5_4_eco,$(openroad) flow/eco.tcl)
	$(call run_stage,5_4_route,env ECO_INPUT=$(BUILD_DIR)/5_4_eco_placed.odb ECO_OUTPUT=$@ \
		$(openroad) flow/eco_route.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_4_eco.odb flow/finish.tcl flow/settings_eco.tcl $(LAYOUT_COMMON)
	$(call run_stage,6_finish,$(openroad) flow/finish.tcl)

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/stream_gds.py flow/settings_layout.tcl
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/6_final.def $@)
endif

# Release 1.1: the clock ECO on the final database of release 1.0, in a
# folder of its own (make eco1, or make BUILD_DIR=build/ddr5_einj_eco1 with a
# target of the final database, the views or an own script). The start is
# release 1.0's 6_final.odb and .spef as make builds them in build/ddr5_einj.
# Measure the start at SS, TT and FF, choose the SRAM trim for the three
# corners together and edit, route what changed, finish and extract, then
# measure again.
.PHONY: eco1
eco1:
	$(MAKE) gds
	$(MAKE) BUILD_DIR=$(ECO_DIR) gds

ifneq ($(filter $(BUILD_DIR),$(ECO_DIR) $(V2_DIR)),)
ECO1_COMMON := eco/settings.tcl eco/common.tcl $(LAYOUT_COMMON)
ECO1_START := $(ECO_START_DIR)/6_final.odb $(ECO_START_DIR)/6_final.spef

$(ECO1_START) $(addprefix $(ECO_START_DIR)/,2_floorplan.odb 3_place.odb 4_cts_shift.odb 4_cts_shift_func_after.txt scan_chains.txt 1_synth.v):
	@echo "eco1: $@ is missing; make gds (or make BUILD_DIR=$(V2_FLOW_DIR) gds) builds the start first"; exit 1

$(BUILD_DIR)/eco1_before.txt: $(ECO1_START) eco/measure.tcl $(ECO1_COMMON)
	$(call run_stage,eco1_measure_before,env MEASURE_ODB=$(ECO_START_DIR)/6_final.odb \
		MEASURE_SPEF=$(ECO_START_DIR)/6_final.spef MEASURE_OUT=$@ $(openroad) eco/measure.tcl)

$(BUILD_DIR)/eco1_placed.odb: $(BUILD_DIR)/eco1_before.txt $(ECO1_START) eco/edit.tcl $(ECO1_COMMON)
	$(call run_stage,eco1_edit,env ECO_MEASURE=$< ECO_START_DIR=$(ECO_START_DIR) $(openroad) eco/edit.tcl)

$(BUILD_DIR)/eco1_held.odb: $(BUILD_DIR)/eco1_placed.odb $(ECO1_START) eco/shift_hold.tcl constraints/$(DESIGN)_shift.sdc $(ECO1_COMMON)
	$(call run_stage,eco1_shift_hold,env ECO_START_DIR=$(ECO_START_DIR) ECO_HOLD_INPUT=$< ECO_HOLD_OUTPUT=$@ $(openroad) eco/shift_hold.tcl)

$(BUILD_DIR)/eco1_routed.odb: $(BUILD_DIR)/eco1_held.odb flow/eco_route.tcl flow/settings_eco.tcl $(ECO1_COMMON)
	$(call run_stage,eco1_route,env ECO_INPUT=$< ECO_OUTPUT=$@ $(openroad) flow/eco_route.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/eco1_routed.odb $(BUILD_DIR)/eco1_before.txt eco/finish.tcl eco/summary.tcl $(ECO1_COMMON)
	$(call run_stage,eco1_finish,$(openroad) eco/finish.tcl)
	$(call run_stage,eco1_measure_after,env MEASURE_ODB=$@ MEASURE_SPEF=$(BUILD_DIR)/6_final.spef \
		MEASURE_OUT=$(BUILD_DIR)/eco1_after.txt $(openroad) eco/measure.tcl)
	tclsh eco/summary.tcl $(BUILD_DIR)/eco1_before.txt $(BUILD_DIR)/eco1_after.txt $(BUILD_DIR)/eco1_changes.txt \
		| tee $(BUILD_DIR)/eco1_summary.txt

endif

# Release 2.5 (make v2): the netlist and floorplan of build/ddr5_einj
# through the flow with the settings of flow/settings_2_0.tcl in
# $(V2_FLOW_DIR), then the SRAM trim on that routed database in $(V2_DIR),
# which holds the release's final database and views. The views, one
# session a corner, are written three at a time.
.PHONY: v2
v2:
	$(MAKE) build/$(DESIGN)/2_floorplan.odb
	$(MAKE) BUILD_DIR=$(V2_FLOW_DIR) gds
	$(MAKE) -j 3 BUILD_DIR=$(V2_DIR) gds views $(V2_DIR)/scan_chains.txt

# Release 1.2: the grid ECO on the final database of release 1.1 (make
# eco2, or make BUILD_DIR=build/ddr5_einj_eco2 with a target of the final
# database, the views or an own script). Copy each M8 strap with its stacks
# and M9 vias halfway to the next, route again the signal nets that the new
# stacks' pads meet, finish and extract.
.PHONY: eco2
eco2: eco1
	$(MAKE) BUILD_DIR=$(ECO2_DIR) gds

ifeq ($(BUILD_DIR),$(ECO2_DIR))
$(ECO_DIR)/6_final.odb:
	@echo "eco2: $@ is missing; make eco1 builds release 1.1 first"; exit 1

$(BUILD_DIR)/eco2_placed.odb: $(ECO_DIR)/6_final.odb eco/grid.tcl $(LAYOUT_COMMON)
	$(call run_stage,eco2_grid,env GRID_START=$(ECO_DIR)/6_final.odb $(openroad) eco/grid.tcl)

$(BUILD_DIR)/eco2_routed.odb: $(BUILD_DIR)/eco2_placed.odb flow/eco_route.tcl flow/settings_eco.tcl $(LAYOUT_COMMON)
	$(call run_stage,eco2_route,env ECO_INPUT=$< ECO_OUTPUT=$@ $(openroad) flow/eco_route.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/eco2_routed.odb eco/grid_finish.tcl $(LAYOUT_COMMON)
	$(call run_stage,eco2_finish,$(openroad) eco/grid_finish.tcl)
endif

ifneq ($(filter $(BUILD_DIR),$(ECO_DIRS)),)
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/stream_gds.py flow/settings_layout.tcl
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/6_final.def $@)

# Stages of release 1.0 that the own scripts read beside the final database,
# linked; the scan chain list is copied, because sign-off's scan fault copies
# the folder
$(addprefix $(BUILD_DIR)/,2_floorplan.odb 3_place.odb 4_cts_shift.odb 4_cts_shift_func_after.txt): $(BUILD_DIR)/%: $(ECO_START_DIR)/%
	mkdir -p $(BUILD_DIR) && ln -sfn ../$(notdir $(ECO_START_DIR))/$* $@

$(BUILD_DIR)/scan_chains.txt: $(ECO_START_DIR)/scan_chains.txt
	mkdir -p $(BUILD_DIR) && cp $< $@
endif

# The project's own layout reports on the final database, and the
# bad-input test of every layout check

.PHONY: cell-report clock-report path-report port-arcs view-check abstract-check check-scripts layout-scripts

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb

# Hold buffers are split by the pins they delay, with FF timing on the final extraction
cell-report: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef scripts/cell_report.tcl $(OPENROAD_COMMON) flow/clock_tree.tcl
	$(call run_stage,cell_report,$(openroad) scripts/cell_report.tcl)

# Worst path of each class in full, at SS and FF, one openroad session a
# corner, into $(BUILD_DIR)/paths_ss.rpt and paths_ff.rpt
path-report: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef scripts/path_report.tcl $(OPENROAD_COMMON)
	$(call run_stage,path_report,$(openroad) scripts/path_report.tcl)

# One openroad session a corner (ss, tt, ff), started by the script itself
clock-report: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef scripts/clock_report.tcl $(LAYOUT_COMMON)
	$(call run_stage,clock_report,$(openroad) scripts/clock_report.tcl)

# Each layout and view check fails on a doctored copy in $(BUILD_DIR)/bad_inputs
check-scripts: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/4_cts_shift.odb $(BUILD_DIR)/4_cts_shift_func_after.txt $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef \
		$(BUILD_DIR)/views/$(DESIGN).lef $(BUILD_DIR)/views/$(DESIGN).spef $(BUILD_DIR)/6_final.gds \
		$(foreach corner,ss tt ff,$(BUILD_DIR)/views/$(DESIGN)_$(corner).lib $(BUILD_DIR)/views/$(DESIGN)_$(corner)_min.lib) \
		scripts/bad_inputs scripts/check_floorplan.tcl scripts/cell_report.tcl scripts/clock_report.tcl scripts/path_report.tcl \
		scripts/view_check.tcl scripts/abstract_check.py scripts/port_arcs.tcl flow/func_check.tcl \
		flow/scan_restitch.tcl flow/scan_rules.tcl tests/cases/scan_broken_link.tcl \
		$(wildcard tests/cases/floorplan_turned_macro.tcl tests/cases/cells_hold_slvt.tcl tests/cases/clock_slow_branches.tcl \
		tests/cases/paths_cut_classes.tcl tests/cases/func_check_slowed.tcl) tests/cases/abstract_doctored.tcl \
		tests/cases/liberty_with_drivers.tcl
	$(call run_stage,bad_inputs,env PYTHON_EXE=$(PYTHON_EXE) scripts/bad_inputs)

layout-scripts: check-floorplan cell-report clock-report view-check abstract-check check-scripts

# Own simulation checks: the four-state run and the idle power ratio.
# Each has a bad input that must make it fail.
.PHONY: four-state four-state-gates four-state-lost-reset four-state-ahb-request idle-power idle-power-doctored

four-state:
	scripts/four_state_sim --work $(BUILD_DIR)/four_state_sim

four-state-gates: $(BUILD_DIR)/6_final.odb
	scripts/four_state_sim --netlist $(BUILD_DIR)/6_final.v --work $(BUILD_DIR)/four_state_gates

# The RTL with the trace output register's reset removed must fail on trc_valid
four-state-lost-reset:
	rm -rf $(BUILD_DIR)/four_state_lost_reset
	mkdir -p $(BUILD_DIR)/four_state_lost_reset
	cp -r rtl $(BUILD_DIR)/four_state_lost_reset/
	patch -s -d $(BUILD_DIR)/four_state_lost_reset -p1 < tests/cases/four_state_lost_reset.patch
	! scripts/four_state_sim --rtl $(BUILD_DIR)/four_state_lost_reset/rtl --work $(BUILD_DIR)/four_state_lost_reset/sim > $(BUILD_DIR)/four_state_lost_reset/result.txt
	grep -q '^trc_valid .* unknown [1-9]' $(BUILD_DIR)/four_state_lost_reset/result.txt
	grep -q '^FOUR-STATE FAIL$$' $(BUILD_DIR)/four_state_lost_reset/result.txt
	@echo "four-state-lost-reset: trc_valid caught"

# The RTL whose AHB request flag comes out of reset unknown must fail on its responses
four-state-ahb-request:
	rm -rf $(BUILD_DIR)/four_state_ahb_request
	mkdir -p $(BUILD_DIR)/four_state_ahb_request
	cp -r rtl $(BUILD_DIR)/four_state_ahb_request/
	patch -s -d $(BUILD_DIR)/four_state_ahb_request -p1 < tests/cases/four_state_ahb_request.patch
	! scripts/four_state_sim --rtl $(BUILD_DIR)/four_state_ahb_request/rtl --work $(BUILD_DIR)/four_state_ahb_request/sim > $(BUILD_DIR)/four_state_ahb_request/result.txt
	grep -q '^ahb responses judged [0-9]*, wrong [1-9]' $(BUILD_DIR)/four_state_ahb_request/result.txt
	grep -q '^FOUR-STATE FAIL$$' $(BUILD_DIR)/four_state_ahb_request/result.txt
	@echo "four-state-ahb-request: wrong responses caught"

idle-power: $(BUILD_DIR)/6_final.odb
	scripts/idle_power --netlist $(BUILD_DIR)/6_final.v --spef $(BUILD_DIR)/6_final.spef --work $(BUILD_DIR)/idle_power

# Standard-cell and macro power over the whole workload run beside the
# stream window, for the integration notes; it judges nothing
.PHONY: power-windows
power-windows: idle-power
	scripts/power_windows $(BUILD_DIR)/idle_power | tee $(BUILD_DIR)/power_windows.txt

# The workload's own activity given as the idle run's must fail on the ratio
idle-power-doctored: idle-power
	! scripts/idle_power --netlist $(BUILD_DIR)/6_final.v --spef $(BUILD_DIR)/6_final.spef --work $(BUILD_DIR)/idle_power_doctored \
		--idle-vcd $(BUILD_DIR)/idle_power/workload.vcd --workload-vcd $(BUILD_DIR)/idle_power/workload.vcd > $(BUILD_DIR)/idle_power_doctored.txt
	grep -q 'ratio 100.0%' $(BUILD_DIR)/idle_power_doctored.txt
	grep -q '^IDLE POWER FAIL$$' $(BUILD_DIR)/idle_power_doctored.txt
	@echo "idle-power-doctored: caught"

# Standard-cell power at full load by part of the clock network, flops
# (clock pin and data), hold buffers and logic, at TT on the final
# database with the workload dump of idle_power. The total must lie within
# POWER_TOLERANCE_PCT of sign-off's standard cells in POWER_REFERENCE, the
# report.json of a sign-off run on the same database whose power window is
# the stream window.
POWER_REFERENCE ?= build/signoff/$(DESIGN)-$(if $(filter $(BUILD_DIR),$(V2_DIR)),v2.5,eco2)/report.json
POWER_TOLERANCE_PCT ?= 2.0
power_session = env POWER_NETLIST=$(BUILD_DIR)/6_final.v POWER_SPEF=$(BUILD_DIR)/6_final.spef POWER_VCD=$(1) \
	POWER_REFERENCE=$(POWER_REFERENCE) POWER_TOLERANCE_PCT=$(POWER_TOLERANCE_PCT) \
	sta -no_init -no_splash -threads 4 -exit scripts/power_session.tcl
.PHONY: power-parts power-parts-bad stage-power
power-parts: $(BUILD_DIR)/6_final.odb scripts/power_parts.tcl scripts/power_session.tcl
	test -f $(BUILD_DIR)/idle_power/workload.vcd || $(MAKE) idle-power
	$(call power_session,$(BUILD_DIR)/idle_power/workload.vcd) > $(BUILD_DIR)/power_parts.log 2>&1; status=$$?; \
		sed -n 's/^power parts: //p' $(BUILD_DIR)/power_parts.log > $(BUILD_DIR)/power_parts.txt; \
		cat $(BUILD_DIR)/power_parts.txt; \
		test $$status -eq 0 && grep -q '^POWER PARTS PASS$$' $(BUILD_DIR)/power_parts.txt

# The idle run's dump given as the workload's must fail on sign-off's figure
power-parts-bad: $(BUILD_DIR)/6_final.odb scripts/power_parts.tcl scripts/power_session.tcl
	test -f $(BUILD_DIR)/idle_power/idle.vcd || $(MAKE) idle-power
	! $(call power_session,$(BUILD_DIR)/idle_power/idle.vcd) > $(BUILD_DIR)/power_parts_bad.log 2>&1
	grep -q "^power parts: FAIL this session's .* mW lies .* from sign-off's" $(BUILD_DIR)/power_parts_bad.log
	grep -q '^power parts: POWER PARTS FAIL$$' $(BUILD_DIR)/power_parts_bad.log
	@echo "power-parts-bad: caught"

# The same parts on a database with its clock tree built but not routed
# (STAGE_ODB), on placement wires and a workload dump of its own netlist,
# into $(STAGE_OUT)/stage_power_<stage>.txt. STAGE_VCD, the workload dump of
# another database of the same netlist, saves the bench build.
STAGE_OUT ?= $(BUILD_DIR)
stage-power:
	@test -n "$(STAGE_ODB)" || { echo "stage-power: STAGE_ODB names no database"; exit 1; }
	scripts/stage_power $(STAGE_ODB) $(STAGE_OUT) $(if $(STAGE_VCD),--vcd $(STAGE_VCD))

# Coarse clock gates against held-open gates over every bench test, and the
# same with the enables taken one cycle late, which must fail
.PHONY: gating-check gating-check-late
gating-check:
	scripts/gating_check --work $(BUILD_DIR)/gating_check > $(BUILD_DIR)/gating_check.txt; status=$$?; cat $(BUILD_DIR)/gating_check.txt; exit $$status

gating-check-late:
	! scripts/gating_check --bad late --work $(BUILD_DIR)/gating_check_late > $(BUILD_DIR)/gating_check_late.txt
	grep -q 'ports differ from the open-gate build' $(BUILD_DIR)/gating_check_late.txt
	grep -q '^GATING FAIL$$' $(BUILD_DIR)/gating_check_late.txt
	@echo "gating-check-late: caught"

# Scan shift through every chain of the routed netlist
scan-shift: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/scan_chains.txt
	$(call run_stage,scan_shift,scripts/scan_shift_sim $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/scan_chains.txt)

# The project's own scripts, each run whatever the others give, three at a
# time
OWN_SCRIPTS := check-floorplan cell-report clock-report path-report port-arcs view-check abstract-check lef-compare \
	lef-compare-moved check-scripts four-state four-state-gates four-state-lost-reset four-state-ahb-request gating-check gating-check-late \
	scan-shift idle-power idle-power-doctored
.PHONY: own-scripts scan-shift
own-scripts:
	$(MAKE) -k -j 3 $(OWN_SCRIPTS) || { echo "own-scripts: failed, see the make errors above"; exit 1; }

# Continuous integration: the function checks, release 2.5's flow through
# placement with its own checks, and the early sign-off run on the placed
# database
.PHONY: ci ci-function ci-flow-release model signoff

# The function checks and the flow run side by side, four threads each
ci:
	$(MAKE) -j 2 ci-function ci-flow-release
	$(MAKE) BUILD_DIR=$(V2_FLOW_DIR) SIGNOFF_CONFIG=$(V2_CONFIG) early

ci-function:
	signoff run $(V2_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function

# The current release's flow through placement, from the floorplan of build/ddr5_einj
ci-flow-release:
	$(MAKE) build/$(DESIGN)/2_floorplan.odb
	$(MAKE) BUILD_DIR=$(V2_FLOW_DIR) check-floorplan

model:
	$(MAKE) -C model

# Hand-off views from the final database. The timing models are written
# one corner a session, from the functional SDC without port drivers or
# output load. Each corner has a max model and a min model, which is the max
# model with the shortest clock to output of every output.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
MIN_LIBERTY_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner)_min.lib)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	$(MIN_LIBERTY_FILES) \
	$(VIEWS_DIR)/$(DESIGN)_offsets.txt

.PHONY: views

views: $(VIEW_FILES) $(BUILD_DIR)/6_final.gds

$(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .spef) &: $(BUILD_DIR)/6_final.odb flow/views.tcl $(OPENROAD_COMMON)
	$(call run_stage,7_views,$(openroad) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN).spef flow/views_sdc.tcl constraints/$(DESIGN)_%.sdc $(OPENROAD_COMMON)
	$(call run_stage,7_views_$*,env SDC_FILE=constraints/$(DESIGN)_$*.sdc $(openroad) flow/views_sdc.tcl)

# The current release: one session a corner writes both models, with the block's
# longest and shortest path at every load index in their output tables, and
# keeps the model writer's own text in liberty_writer/ for the view check's
# bad input. The view check then holds both models to the block at every
# index.
ifeq ($(BUILD_DIR),$(V2_DIR))
export VIEW_MAX_TABLES := block
WRITER_LIBERTY_DIR := $(BUILD_DIR)/liberty_writer

define liberty_tables_rule
$(VIEWS_DIR)/$(DESIGN)_$(1).lib $(VIEWS_DIR)/$(DESIGN)_$(1)_min.lib $(WRITER_LIBERTY_DIR)/$(DESIGN)_$(1).lib &: \
		$(VIEWS_DIR)/$(DESIGN).spef flow/views_liberty_min.tcl constraints/$(DESIGN)_views.sdc $(OPENROAD_COMMON)
	$$(call run_stage,7_views_$(1),env VIEW_CORNER=$(1) $$(openroad) flow/views_liberty_min.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_tables_rule,$(corner))))

check-scripts: $(WRITER_LIBERTY_DIR)/$(DESIGN)_ss.lib tests/cases/liberty_tables_writer.tcl
else
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).spef flow/views_liberty.tcl constraints/$(DESIGN)_views.sdc $(OPENROAD_COMMON)
	$(call run_stage,7_views_$*,env VIEW_CORNER=$* $(openroad) flow/views_liberty.tcl)

# A static pattern, because the min models also match the max models' pattern
$(MIN_LIBERTY_FILES): $(VIEWS_DIR)/$(DESIGN)_%_min.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN).spef \
		flow/views_liberty_min.tcl constraints/$(DESIGN)_views.sdc $(OPENROAD_COMMON)
	$(call run_stage,7_views_$*_min,env VIEW_CORNER=$* $(openroad) flow/views_liberty_min.tcl)
endif

# One openroad session a corner, started by the script itself
$(VIEWS_DIR)/$(DESIGN)_offsets.txt: $(VIEWS_DIR)/$(DESIGN).spef flow/views_offsets.tcl constraints/$(DESIGN)_views.sdc $(LAYOUT_COMMON)
	$(call run_stage,7_views_offsets,$(openroad) flow/views_offsets.tcl)

# The timing models against the block's own timing, one openroad session a
# corner, and the abstract against the GDS
view-check: $(VIEWS_DIR)/$(DESIGN).spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
		$(MIN_LIBERTY_FILES) scripts/view_check.tcl constraints/$(DESIGN)_views.sdc $(OPENROAD_COMMON)
	$(call run_stage,view_check,$(openroad) scripts/view_check.tcl)

# Port arcs of the timing models beside the block's shortest and longest
# clock to output, one openroad session a corner, into $(BUILD_DIR)/port_arcs.rst
port-arcs: $(BUILD_DIR)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(MIN_LIBERTY_FILES) \
		$(VIEWS_DIR)/$(DESIGN).spef scripts/port_arcs.tcl constraints/$(DESIGN)_views.sdc $(OPENROAD_COMMON)
	$(call run_stage,port_arcs,env PORT_ARCS_OUT=$(BUILD_DIR)/port_arcs.rst $(openroad) scripts/port_arcs.tcl)

abstract-check: $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/6_final.gds scripts/abstract_check.py
	$(call run_stage,abstract_check,$(PYTHON_EXE) scripts/abstract_check.py $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/6_final.gds)

# The abstract's pins and outline against release 2.3's committed abstract,
# which the chip already holds; and the same with one pin shape moved,
# which must fail
.PHONY: lef-compare lef-compare-moved
lef-compare: $(VIEWS_DIR)/$(DESIGN).lef scripts/lef_compare.py
	$(PYTHON_EXE) scripts/lef_compare.py views/2.3/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef | tee $(BUILD_DIR)/lef_compare.txt

lef-compare-moved: $(VIEWS_DIR)/$(DESIGN).lef scripts/lef_compare.py
	sed '0,/RECT  /s//RECT  1/' $(VIEWS_DIR)/$(DESIGN).lef > $(BUILD_DIR)/lef_moved.lef
	! $(PYTHON_EXE) scripts/lef_compare.py views/2.3/$(DESIGN).lef $(BUILD_DIR)/lef_moved.lef > $(BUILD_DIR)/lef_compare_moved.txt
	grep -q 'differs$$' $(BUILD_DIR)/lef_compare_moved.txt
	grep -q '^LEF COMPARE FAIL$$' $(BUILD_DIR)/lef_compare_moved.txt
	@echo "lef-compare-moved: caught"

# The ECO's worst port path of each group against sign-off's, at SS, TT and
# FF, after sign-off has timed the ECO's database; and the same with one
# figure shifted by 2 ps, which must fail
ECO_SIGNOFF_TIMING ?= build/signoff/ddr5_einj-eco1/timing/func
PORT_COMPARE_DIR ?= $(ECO_DIR)
.PHONY: port-compare port-compare-shifted
port-compare:
	tclsh eco/port_compare.tcl $(PORT_COMPARE_DIR)/eco1_after.txt $(ECO_SIGNOFF_TIMING) | tee $(PORT_COMPARE_DIR)/port_compare.txt

port-compare-shifted:
	tclsh tests/cases/port_compare_shifted.tcl $(PORT_COMPARE_DIR)/eco1_after.txt $(PORT_COMPARE_DIR)/eco1_after_shifted.txt
	! tclsh eco/port_compare.tcl $(PORT_COMPARE_DIR)/eco1_after_shifted.txt $(ECO_SIGNOFF_TIMING) > $(PORT_COMPARE_DIR)/port_compare_shifted.txt
	grep -q '^FAIL controller_inputs:ss:setup:' $(PORT_COMPARE_DIR)/port_compare_shifted.txt
	grep -q '^PORT COMPARE FAIL$$' $(PORT_COMPARE_DIR)/port_compare_shifted.txt
	@echo "port-compare-shifted: caught"

# Static drop of each supply split by layer and via level, from the
# network of the final database with the resistances and instance power of
# sign-off's run on this build's configuration (IR_SIGNOFF names its output
# folder). It judges nothing beyond its solution meeting sign-off's
# voltage at every terminal. With the ground run's files given for the
# supply's network that agreement must fail.
IR_SIGNOFF ?= build/signoff/$(DESIGN)-eco2
IR_SPLIT_DIR := $(BUILD_DIR)/ir_split
.PHONY: ir-split ir-split-crossed
ir-split: $(BUILD_DIR)/6_final.odb scripts/ir_network.tcl scripts/ir_split.py
	for net in $(supply_net_names); do \
		env IR_ODB=$(BUILD_DIR)/6_final.odb IR_SIGNOFF_DIR=$(IR_SIGNOFF) IR_NET=$$net IR_OUT=$(IR_SPLIT_DIR) \
			openroad -no_init -no_splash -exit -threads 1 scripts/ir_network.tcl || exit 1; \
		OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 scripts/ir_split.py $(IR_SPLIT_DIR)/$$net.sp $(IR_SIGNOFF)/ir $$net \
			$(IR_SPLIT_DIR)/$${net}_split || exit 1; \
	done

ir-split-crossed: ir-split
	mkdir -p $(IR_SPLIT_DIR)/crossed
	! OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 scripts/ir_split.py $(IR_SPLIT_DIR)/VDD.sp $(IR_SIGNOFF)/ir VSS \
		$(IR_SPLIT_DIR)/crossed/VSS_split > $(IR_SPLIT_DIR)/crossed/result.txt
	grep -q '^IR SPLIT FAIL$$' $(IR_SPLIT_DIR)/crossed/result.txt
	@echo "ir-split-crossed: caught"

# Full sign-off of release 2.5: the release from the RTL, the command on its
# configuration with --record, the own scripts on its final database, and
# the SRAM trim's port comparison, the drop split and the power parts
# (scripts/release_signoff, which says how the parts overlap). Every part
# runs, and any failure fails the target. Logs and elapsed times are in
# build/release_signoff.
signoff:
	MAKE="$(MAKE)" scripts/release_signoff
