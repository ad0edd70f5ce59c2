# reghin-ivfs build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build

.PHONY: all help
all: help

help:
	@echo "test:      ci (bench, both levels to GDS with their routed checks and proofs)"
	@echo "sign-off:  signoff (clean rebuild of both levels, whole sign-off of ivfs_group and ivfs_top, own checks)"
	@echo "layout:    {place,cts,grt,route,final}-{group,top} views-group picture-{group,top}"
	@echo "checks:    bench-LEVEL early-LEVEL routed-LEVEL floorplan-check-LEVEL scan-shift-LEVEL"
	@echo "           four-state-LEVEL flat-timing clock-targets hold-share slvt-share isolation-mutants"
	@echo "           htree-layers-test"
	@echo "reports:   port-budgets cell-classes latency-sweep latency-draws drc-draws"
	@echo "proofs:    equiv-group equiv-final-group equiv-final-top mutant-proofs"

# Tool commands and flow invocation
include tools/synthesis.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/simulation.mk
include tools/mutant_proofs.mk

# Synthesis
COMMON_RTL := rtl/common/ivfs_pkg.sv $(filter-out rtl/common/ivfs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
GROUP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/group/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
GROUP_MEMORIES := fakeram_256x64 fakeram7_128x64
TOP_MEMORIES := fakeram_256x128 fakeram7_2048x39 fakeram7_64x256

# Units of the partition that its floorplan holds to regions
GROUP_REGION_MODULES := ivfs_lane ivfs_filter ivfs_heap_bank ivfs_code_input ivfs_lane_control ivfs_drain

# The top takes the partition's slow timing view once its layout has written one,
# and until then its module as a black box.
GROUP_VIEW := $(BUILD)/ivfs_group/views/ivfs_group_slow.lib
ifneq ($(wildcard $(GROUP_VIEW)),)
TOP_BLOCKS := $(GROUP_VIEW)
TOP_BOXES :=
TOP_SOURCES := $(TOP_RTL)
else
TOP_BLOCKS :=
TOP_BOXES := ivfs_group
TOP_SOURCES := $(TOP_RTL) rtl/group/ivfs_group.sv
endif

.PHONY: synth-group synth-top
synth-group: $(BUILD)/ivfs_group/synth/ivfs_group.v
synth-top: $(BUILD)/ivfs_top/synth/ivfs_top.v

$(BUILD)/ivfs_group/synth/ivfs_group.v: $(GROUP_RTL) constraints/ivfs_group_func.sdc tools/synth.tcl tools/synthesis.mk
	$(call synthesize,ivfs_group,$(GROUP_RTL),constraints/ivfs_group_func.sdc,$(call synth_macro_libs,$(GROUP_MEMORIES)),,$(BUILD)/ivfs_group/synth,$(GROUP_REGION_MODULES))

$(BUILD)/ivfs_top/synth/ivfs_top.v: $(TOP_SOURCES) $(TOP_BLOCKS) constraints/ivfs_top_func.sdc tools/synth.tcl tools/synthesis.mk
	$(call synthesize,ivfs_top,$(TOP_SOURCES),constraints/ivfs_top_func.sdc,$(call synth_macro_libs,$(TOP_MEMORIES)) $(TOP_BLOCKS),$(TOP_BOXES),$(BUILD)/ivfs_top/synth)

TOP_SYNTH_DIR := $(BUILD)/ivfs_top/synth
CHECK_TOP_RTL := $(TOP_RTL)
OWNCHECKS := $(BUILD)/ownchecks
synth_dir = $(if $(filter ivfs_top,$(1)),$(TOP_SYNTH_DIR),$(BUILD)/$(1)/synth)

# Equivalence of the partition's netlist with its RTL
.PHONY: equiv-group
equiv-group: $(BUILD)/ivfs_group/synth/ivfs_group.v
	$(call prove,ivfs_group,$(GROUP_RTL),$(call synth_macro_libs,$(GROUP_MEMORIES)),$(BUILD)/ivfs_group/synth,$(realpath $(BUILD))/ivfs_group/equiv,tools/equivalence_group.yaml)

# Partition layout
$(eval $(call pnr_level,ivfs_group,group))

# Partition views for the top: an abstract and one timing view a corner, each
# corner in a session of its own, from the placed partition until it is routed,
# and the layout once it is finished
VIEW_DIR := $(BUILD)/ivfs_group/views
# The abstract gives the partition's M5 supply stripes in pieces of one top M8
# strap pitch, so that an IR analysis at the top loads them along their length,
# as the partition's rail stacks do, and not at their middle. The cuts stay
# clear of the top's straps in all four copies: north R0 above the band, south
# MX at the origin.
top_setting = $(shell awk '$$1 == "export" && $$2 == "$(1)" { print $$4 }' flow/ivfs_top/config.mk)
SPLIT_ARGS = --pitch $(call top_setting,M8_STRAP_PITCH) --width $(call top_setting,M8_STRAP_WIDTH) \
	--strap VDD:$(call top_setting,M8_STRAP_OFFSET) \
	--strap VSS:$(shell awk 'BEGIN { print $(call top_setting,M8_STRAP_OFFSET) + $(call top_setting,M8_STRAP_WIDTH) + $(call top_setting,M8_STRAP_SPACING) }') \
	--copy MX:0
VIEW_DB = $(call pnr_results,ivfs_group)/$(call pnr_latest_stage,ivfs_group).odb
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
corner_libs = $(foreach vt,RVT LVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(foreach macro,$(GROUP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: views-group
views-group: $(VIEW_DIR)/ivfs_group.lef

$(VIEW_DIR)/ivfs_group.lef: $(VIEW_DB) constraints/ivfs_group_func.sdc flow/common/write_views.tcl \
		flow/common/split_supply_pins.py flow/ivfs_top/config.mk
	@test -x "$(PNR_EXE)" || { echo "views: the layout tool is not found"; exit 1; }
	mkdir -p $(VIEW_DIR)
	for pair in fast:FF typical:TT slow:SS; do \
	  corner=$${pair%%:*}; \
	  case $$corner in fast) libs="$(call corner_libs,FF)";; typical) libs="$(call corner_libs,TT)";; slow) libs="$(call corner_libs,SS)";; esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(VIEW_DB) VIEW_SDC=constraints/ivfs_group_func.sdc \
	  VIEW_DIR=$(VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) flow/common/write_views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEW_DIR)/$$corner.log; \
	done
	height=$$(awk '$$1 == "SIZE" { print $$4; exit }' $(VIEW_DIR)/ivfs_group_abstract.lef); \
	strip=$(call top_setting,PORT_STRIP); \
	north=$$(awk "BEGIN { print $$strip + $$height + $(call top_setting,BAND_HEIGHT) }"); \
	python3 flow/common/split_supply_pins.py --in $(VIEW_DIR)/ivfs_group_abstract.lef \
	  --out $(VIEW_DIR)/ivfs_group.lef $(SPLIT_ARGS) --copy R0:$$north --copy MX:$$strip
	rm -f $(VIEW_DIR)/ivfs_group.gds
	if test "$(call pnr_latest_stage,ivfs_group)" = 6_final; then \
	  cp $(call pnr_results,ivfs_group)/6_final.gds $(VIEW_DIR)/ivfs_group.gds; \
	  echo "views: layout $(VIEW_DIR)/ivfs_group.gds"; \
	fi

# Top layout
$(eval $(call pnr_level,ivfs_top,top))

# Verification
LEVELS := ivfs_group ivfs_top

.PHONY: bench $(addprefix bench-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage

# The testbench's shift run on copies of the RTL that each lack one part of
# the shift isolation; the run must fail on every copy and pass on the
# unchanged one
.PHONY: isolation-mutants
isolation-mutants:
	@test -x "$(SIM_EXE)" || { echo "isolation-mutants: the simulator is not found"; exit 1; }
	mkdir -p $(BUILD)
	tests/checks/isolation_mutants.sh $(BUILD)/isolation_mutants '$(ISOLATION_SIMULATE)' $(SIM_SOURCES) \
	  2>&1 | tee $(BUILD)/isolation_mutants.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan and scan targets of a placed level, and the check's own test on a damaged copy
placed_def = $(BUILD)/$(1)/flow/results/asap7/$(1)/base/3_place.def

.PHONY: $(addprefix floorplan-check-,$(LEVELS))
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%:
	python3 checks/floorplan_targets.py --level $* --def $(call placed_def,$*) --config flow/$*/config.mk $(FLOORPLAN_LEFS_$*)
	tests/checks/floorplan_bad_input.sh $* $(call placed_def,$*) flow/$*/config.mk $(FLOORPLAN_LEFS_$*)

# Test of the H-tree layer check that stops the top's global and detailed
# route, on the routed top and a damaged copy
.PHONY: htree-layers-test
htree-layers-test:
	@test -n "$(PNR_SESSION)" -a -x "$(PNR_EXE)" || { echo "htree layers: the layout tool is not found"; exit 1; }
	tests/checks/htree_layers_bad_input.sh '$(PNR_SESSION)' $(call pnr_results,ivfs_top)

# Constraints and taps of a placed level
.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(call placed_def,$*)

# Scan shift through every chain of the latest stitched layout of a level, and
# the check's own test on damaged copies of that netlist
SCANSIM := $(BUILD)/scansim
scan_netlist = $(SCANSIM)/$(1)/$(call pnr_latest_stage,$(1)).v
macro_models = $(foreach macro,$(1),sim/macros/$(macro).v)
SCAN_SHIFT_ivfs_group = --clock clk --reset rst_n \
	$(addprefix --macro ,$(call macro_models,$(GROUP_MEMORIES)))
SCAN_SHIFT_ivfs_top = --block $(call scan_netlist,ivfs_group) --clock clk --clock reg_clk \
	--reset rst_n --reset reg_rst_n --reset dma_rst_n \
	--chains scan_in:scan_out:scan_en --chains scan_dma_in:scan_dma_out:scan_dma_en \
	$(addprefix --macro ,$(call macro_models,$(GROUP_MEMORIES) $(TOP_MEMORIES)))
scan_shift_args = --level $(1) --netlist $(call scan_netlist,$(1)) $(SCAN_SHIFT_$(1)) \
	--work $(SCANSIM)/$(1)/shift --simulate '$(CHECK_SIMULATE)'

.PHONY: $(addprefix scan-shift-,$(LEVELS))
scan-shift-ivfs_group: netlist-group
scan-shift-ivfs_top: netlist-group netlist-top
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	@test -x "$(SIM_EXE)" || { echo "scan-shift: the simulator is not found"; exit 1; }
	python3 checks/scan_shift.py $(call scan_shift_args,$*)
	python3 tests/checks/scan_shift_bad_input.py -- $(call scan_shift_args,$*)

# Four-state reset of the synthesized netlist and of the RTL, and the check's
# own test on a netlist copy whose control output is unknown
FOUR_STATE_ivfs_group = --clock clk:0.833 --reset rst_n:clk:32
FOUR_STATE_ivfs_top = --clock clk:0.833 --clock reg_clk:4 \
	--reset rst_n:clk:32 --reset reg_rst_n:reg_clk:8 --reset dma_rst_n:clk:8
FOUR_STATE_NETLISTS_ivfs_group = $(BUILD)/ivfs_group/synth/ivfs_group.v $(call macro_models,$(GROUP_MEMORIES))
FOUR_STATE_NETLISTS_ivfs_top = $(TOP_SYNTH_DIR)/ivfs_top.v $(BUILD)/ivfs_group/synth/ivfs_group.v \
	$(call macro_models,$(GROUP_MEMORIES) $(TOP_MEMORIES))
FOUR_STATE_RTL_ivfs_group = $(GROUP_RTL) sim/cells/asap7_cells.v $(call macro_models,$(GROUP_MEMORIES))
FOUR_STATE_RTL_ivfs_top = $(CHECK_TOP_RTL) $(sort $(wildcard rtl/group/*.sv)) sim/cells/asap7_cells.v \
	$(call macro_models,$(GROUP_MEMORIES) $(TOP_MEMORIES))
FOUR_STATE_DAMAGED_ivfs_group = drain_in_ready
FOUR_STATE_DAMAGED_ivfs_top = reg_ack
four_state_args = --level $(1) --ports $(call synth_dir,$(1))/$(1).v $(FOUR_STATE_$(1)) \
	--control '*_valid' --control '*_ready' --control reg_ack --control code_stall \
	--simulate '$(CHECK_SIMULATE)'
four_state_netlist_args = $(call four_state_args,$(1)) --label netlist --cell-models \
	$(addprefix --source ,$(FOUR_STATE_NETLISTS_$(1))) --work $(SCANSIM)/$(1)/four_state_netlist

.PHONY: $(addprefix four-state-,$(LEVELS))
$(addprefix four-state-,$(LEVELS)): four-state-%:
	@test -x "$(SIM_EXE)" || { echo "four-state: the simulator is not found"; exit 1; }
	python3 checks/four_state.py $(call four_state_netlist_args,$*)
	python3 checks/four_state.py $(call four_state_args,$*) --label rtl \
	  $(addprefix --source ,$(FOUR_STATE_RTL_$*)) --work $(SCANSIM)/$*/four_state_rtl
	python3 tests/checks/four_state_bad_input.py --output $(FOUR_STATE_DAMAGED_$*) -- $(call four_state_netlist_args,$*)

# Flat timing of the whole block in func and shift mode, and its clock targets,
# at SS and FF, from each level's netlist and parasitics. At 6_final these are
# the flow's routed netlist and extraction, or sign-off's extraction with
# FLAT_PARASITICS=signoff. An earlier stage, such as 3_place, is timed from a
# netlist and estimated parasitics written from its database, with
# FLAT_CLOCKS=ideal before the trees.
FLAT_STAGE ?= 6_final
FLAT_CLOCKS ?= propagated
FLAT_PARASITICS ?= flow
FLAT_INPUTS := $(OWNCHECKS)/flat/$(FLAT_STAGE)
FLAT_DIR := $(FLAT_INPUTS)/$(FLAT_CLOCKS)$(if $(filter signoff,$(FLAT_PARASITICS)),-signoff)
FLAT_CORNERS := SS FF
FLAT_ENABLES := scan_en scan_dma_en
FLAT_TOP_SDC_func := constraints/ivfs_top_func.sdc
FLAT_TOP_SDC_shift := constraints/ivfs_top_shift.sdc
PARTITIONS := u_group0 u_group1 u_group2 u_group3
flat_libs = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(foreach macro,$(GROUP_MEMORIES) $(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

ifeq ($(FLAT_STAGE),6_final)
flat_netlist = $(call pnr_results,$(1))/6_final.v
flat_spef = $(if $(filter signoff,$(FLAT_PARASITICS)),$(BUILD)/signoff/$(1)/parasitics/$(2).spef,$(call pnr_results,$(1))/6_final.spef)
FLAT_SOURCES := $(sort $(foreach level,$(LEVELS),$(call flat_netlist,$(level)) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner)))))
else
flat_netlist = $(FLAT_INPUTS)/$(1).v
flat_spef = $(FLAT_INPUTS)/$(1).spef

# Netlist and estimated parasitics of level $(1) at an earlier stage
define flat_inputs
$(FLAT_INPUTS)/$(1).v $(FLAT_INPUTS)/$(1).spef &: $(call pnr_results,$(1))/$(FLAT_STAGE).odb checks/timing_inputs.tcl
	@test -n "$(PNR_SESSION)" -a -x "$(PNR_EXE)" || { echo "flat: the layout tool is not found"; exit 1; }
	mkdir -p $(FLAT_INPUTS)
	INPUT_DB=$(call pnr_results,$(1))/$(FLAT_STAGE).odb INPUT_LIBS="$(call flat_libs,SS)" \
	  INPUT_ESTIMATE=$(if $(filter 5_%,$(FLAT_STAGE)),global_routing,placement) \
	  INPUT_NETLIST=$(FLAT_INPUTS)/$(1).v INPUT_SPEF=$(FLAT_INPUTS)/$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_session,checks/timing_inputs.tcl,$(FLAT_INPUTS)/$(1).log) || { tail -5 $(FLAT_INPUTS)/$(1).log; exit 1; }
	@test -s $(FLAT_INPUTS)/$(1).spef || { echo "flat: the session wrote no $(FLAT_INPUTS)/$(1).spef"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call flat_inputs,$(level))))
FLAT_SOURCES := $(foreach level,$(LEVELS),$(call pnr_results,$(level))/$(FLAT_STAGE).odb)
endif

$(FLAT_SOURCES):
	@echo "flat: $@ is missing"
	@exit 1

# One session a corner and mode. The functional one writes the summary, the
# crossing paths and the clock arrival at every register into CORNER/, and the
# shift one the summary, the scan paths across the partitions' edges and the
# paths from each of FLAT_ENABLES into CORNER/shift/.
define flat_session
	@test -n "$(PNR_SESSION)" -a -x "$(PNR_EXE)" || { echo "flat: the layout tool is not found"; exit 1; }
	mkdir -p $(3)
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) FLAT_LIBS="$(call flat_libs,$(1))" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_TOP=ivfs_top FLAT_PARTITIONS="$(PARTITIONS)" FLAT_ENABLES="$(FLAT_ENABLES)" \
	  FLAT_TOP_NETLIST=$(call flat_netlist,ivfs_top) FLAT_GROUP_NETLIST=$(call flat_netlist,ivfs_group) \
	  FLAT_TOP_SPEF=$(call flat_spef,ivfs_top,$(1)) FLAT_GROUP_SPEF=$(call flat_spef,ivfs_group,$(1)) \
	  FLAT_TOP_SDC="$(FLAT_TOP_SDC_$(2))" FLAT_GROUP_SDC=constraints/ivfs_group_$(2).sdc \
	  $(call pnr_session,checks/flat_timing.tcl,$(3)/session.log) || { tail -5 $(3)/session.log; exit 1; }
	@test -s $(3)/timing.txt || { echo "flat: the session wrote no $(3)/timing.txt"; exit 1; }
endef

FLAT_MODE_SOURCES = $(call flat_netlist,ivfs_top) $(call flat_netlist,ivfs_group) \
	$(call flat_spef,ivfs_top,$(1)) $(call flat_spef,ivfs_group,$(1)) \
	$(FLAT_TOP_SDC_$(2)) constraints/ivfs_group_$(2).sdc checks/flat_timing.tcl

$(FLAT_DIR)/%/timing.txt: $(call FLAT_MODE_SOURCES,%,func)
	$(call flat_session,$*,func,$(FLAT_DIR)/$*)

$(FLAT_DIR)/%/shift/timing.txt: $(call FLAT_MODE_SOURCES,%,shift)
	$(call flat_session,$*,shift,$(FLAT_DIR)/$*/shift)

FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/timing.txt)
FLAT_SHIFT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/shift/timing.txt)
FLAT_SDCS := $(foreach level,$(LEVELS),$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

.PHONY: flat-timing clock-targets
flat-timing: $(FLAT_REPORTS) $(FLAT_SHIFT_REPORTS)
	tests/checks/flat_timing_bad_input.sh '$(PNR_SESSION)'
	python3 checks/flat_timing.py --reports $(FLAT_DIR) $(addprefix --corner ,$(FLAT_CORNERS)) \
	  --mode func --mode shift $(addprefix --sdc ,$(FLAT_SDCS)) $(addprefix --partition ,$(PARTITIONS)) \
	  $(addprefix --enable ,$(FLAT_ENABLES))

clock-targets: $(FLAT_REPORTS)
	tests/checks/clock_targets_bad_input.sh
	python3 checks/clock_targets.py --reports $(FLAT_DIR) $(addprefix --corner ,$(FLAT_CORNERS)) \
	  $(addprefix --partition ,$(PARTITIONS))

# Port budgets: the worst setup path of each edge's inputs and outputs in the
# flat block at SS, split into outside delay, buffers, wires, logic, clock
# branches, derate, uncertainty and setup time
BUDGET_DIR := $(FLAT_INPUTS)/port_budgets
.PHONY: port-budgets
# Every top port path keeps the top's setup repair margin in flat timing
PORT_SLACK_MIN := 20

port-budgets: $(call flat_netlist,ivfs_top) $(call flat_netlist,ivfs_group) \
		$(call flat_spef,ivfs_top,SS) $(call flat_spef,ivfs_group,SS) scripts/port_budgets.tcl
	@test -n "$(PNR_SESSION)" -a -x "$(PNR_EXE)" || { echo "port-budgets: the layout tool is not found"; exit 1; }
	rm -rf $(BUDGET_DIR); mkdir -p $(dir $(BUDGET_DIR))
	BUDGET_OUT=$(BUDGET_DIR) FLAT_LIBS="$(call flat_libs,SS)" \
	  FLAT_TOP_NETLIST=$(call flat_netlist,ivfs_top) FLAT_GROUP_NETLIST=$(call flat_netlist,ivfs_group) \
	  FLAT_TOP_SPEF=$(call flat_spef,ivfs_top,SS) FLAT_GROUP_SPEF=$(call flat_spef,ivfs_group,SS) \
	  FLAT_TOP_SDC=constraints/ivfs_top_func.sdc FLAT_GROUP_SDC=constraints/ivfs_group_func.sdc \
	  $(call pnr_session,scripts/port_budgets.tcl,$(BUDGET_DIR).log) || { tail -5 $(BUDGET_DIR).log; exit 1; }
	python3 scripts/port_budget_table.py --reports $(BUDGET_DIR) --min-slack $(PORT_SLACK_MIN) > $(BUDGET_DIR)/table.rst; \
	  status=$$?; cat $(BUDGET_DIR)/table.rst; test $$status -eq 0
	tests/checks/port_budgets_bad_input.sh $(BUDGET_DIR) $(PORT_SLACK_MIN)

# Hold buffer and SLVT shares of each level's layout, with the partition counted
# once for each copy. Stages from 4_cts on come after hold repair.
LAYOUT_STAGE ?= 6_final
layout_def = $(call pnr_results,$(1))/$(LAYOUT_STAGE).def
LAYOUT_DEFS := $(call layout_def,ivfs_group) $(call layout_def,ivfs_top)
LAYOUT_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(GROUP_MEMORIES) $(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(VIEW_DIR)/ivfs_group.lef
layout_args = $(addprefix --def ,$(LAYOUT_DEFS)) $(addprefix --lef ,$(LAYOUT_LEFS)) --copies ivfs_group=$(words $(PARTITIONS))

.PHONY: hold-share slvt-share
hold-share:
	tests/checks/hold_buffers_bad_input.sh $(layout_args)
	python3 checks/hold_buffers.py $(layout_args) $(if $(filter 1_% 2_% 3_%,$(LAYOUT_STAGE)),,--after-hold-repair)

slvt-share:
	tests/checks/slvt_share_bad_input.sh $(layout_args)
	python3 checks/slvt_share.py $(layout_args)

# Placed cells of each level by class and unit against its synthesis, with the
# partition counted once for each copy, and the check's own test on a damaged
# copy of the partition
CELL_CLASSES_DIR := $(OWNCHECKS)/cell_classes
cell_class_level = --level $(1) $(call pnr_results,$(1))/6_final.def $(call pnr_results,$(1))/6_final.v \
	$(call synth_dir,$(1))/$(1).v $(call synth_dir,$(1))/counts.txt

.PHONY: cell-classes
cell-classes:
	tests/checks/cell_classes_bad_input.sh $(call cell_class_level,ivfs_group) $(addprefix --lef ,$(LAYOUT_LEFS))
	python3 checks/cell_classes.py $(foreach level,$(LEVELS),$(call cell_class_level,$(level))) \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --copies ivfs_group=$(words $(PARTITIONS)) --csv $(CELL_CLASSES_DIR)/cells.csv

# Sign-off's routing, constraint and timing checks on a level's routed layout.
# They fail on an unrouted net, a router violation, an illegal macro, an
# unconnected supply, an unconstrained endpoint, a constraint that matches
# nothing or negative slack, unless signoff/pending lists it.
ROUTED_CHECKS := routing,antenna,macros,grid,sdc,constrained,slack

.PHONY: $(addprefix routed-,$(LEVELS))
$(addprefix routed-,$(LEVELS)): routed-%:
	signoff run signoff/$*.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff-routed/$*

# Continuous integration: the bench with mutants and coverage at both levels,
# then each level synthesized and proved, placed and held to its floorplan,
# scan and constraint targets, routed to GDS with its routed checks, and its
# final netlist proved. The top is built on the routed partition's views.
GROUP_LAYOUT_STEPS := place-group cts-group grt-group route-group final-group views-group
TOP_LAYOUT_STEPS := place-top cts-top grt-top route-top final-top
CI_STEPS := bench-ivfs_group bench-ivfs_top \
	synth-group equiv-group \
	place-group floorplan-check-ivfs_group early-ivfs_group \
	cts-group grt-group route-group final-group views-group routed-ivfs_group equiv-final-group \
	synth-top place-top floorplan-check-ivfs_top early-ivfs_top \
	cts-top grt-top route-top final-top routed-ivfs_top equiv-final-top
FLOORPLAN_LEFS_ivfs_top = --lef $(VIEW_DIR)/ivfs_group.lef

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "[ci] $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "[ci] $$step failed"; break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of the whole block from a clean build: both levels to GDS, then
# the partition's whole sign-off run side by side with the project's own
# checks, then the top's whole run, which reads the partition's verdict. Every step runs, each step's
# time goes into the step log, and the failures are listed at the end.
SIGNOFF_LAYOUT_STEPS := synth-group $(GROUP_LAYOUT_STEPS) synth-top $(TOP_LAYOUT_STEPS)
SIGNOFF_OWN_STEPS := floorplan-check-ivfs_group floorplan-check-ivfs_top \
	equiv-final-group equiv-final-top \
	scan-shift-ivfs_group scan-shift-ivfs_top four-state-ivfs_group four-state-ivfs_top \
	flat-timing clock-targets port-budgets hold-share slvt-share cell-classes mutant-proofs \
	isolation-mutants htree-layers-test

# Jobs of the whole sign-off runs; the top's DRC windows take most of its time.
SIGNOFF_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_LOG := $(BUILD)/signoff_steps.txt
SIGNOFF_CONFIGS := ivfs_group ivfs_top
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) signoff
signoff-ivfs_group:
	signoff run signoff/ivfs_group.toml -j $(SIGNOFF_JOBS) --record
signoff-ivfs_top:
	signoff run signoff/ivfs_top.toml -j $(SIGNOFF_TOP_JOBS) --record

# Further draws of sign-off's sampled DRC windows on the layout in build/, side
# by side, each with its own seed and folder
DRC_SEEDS_ivfs_group ?= 1 2 3 4
DRC_SEEDS_ivfs_top ?= 1 2
DRC_JOBS ?= 2
DRC_DIR := $(BUILD)/drc_draws

.PHONY: drc-draws
drc-draws:
	rm -rf $(DRC_DIR); mkdir -p $(DRC_DIR)
	@$(foreach level,$(LEVELS),$(foreach seed,$(DRC_SEEDS_$(level)),\
	  echo "[drc-draws] $(level) seed $(seed)"; \
	  signoff run signoff/$(level).toml --only drc --seed $(seed) -j $(DRC_JOBS) -v \
	    --out $(DRC_DIR)/$(level)_$(seed) > $(DRC_DIR)/$(level)_$(seed).log 2>&1 & )) \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for log in $(DRC_DIR)/*.log; do echo "== $$log"; grep -E "drc|SIGNOFF" $$log | head -8; done; \
	if grep -L "^SIGNOFF PARTIAL" $(DRC_DIR)/*.log | grep -q .; then failed=1; fi; \
	if grep -q "^FAIL" $(DRC_DIR)/*.log; then failed=1; fi; \
	test $$failed -eq 0 && echo "[drc-draws] every draw passed"

# Run steps $(2) one after another, with make's arguments $(3), and their
# times and verdicts in $(1)
define signoff_steps
for step in $(2); do \
  start=$$(date +%s); echo "[signoff] $$step"; \
  if $(MAKE) --no-print-directory $(3) $$step; then verdict=pass; else verdict=FAIL; fi; \
  echo "$$step $$verdict $$(( $$(date +%s) - start )) s" >> $(1); \
done
endef

signoff:
	rm -rf $(BUILD)/ivfs_group $(BUILD)/ivfs_top $(BUILD)/scansim $(BUILD)/ownchecks $(SIGNOFF_LOG)*
	mkdir -p $(BUILD)
	echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes'), start $$(date -u +%FT%TZ)" > $(SIGNOFF_LOG)
	@$(call signoff_steps,$(SIGNOFF_LOG),$(SIGNOFF_LAYOUT_STEPS))
	@$(call signoff_steps,$(SIGNOFF_LOG).own,$(SIGNOFF_OWN_STEPS)) & own=$$!; \
	$(call signoff_steps,$(SIGNOFF_LOG),signoff-ivfs_group); \
	wait $$own; cat $(SIGNOFF_LOG).own >> $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG).own
	@$(call signoff_steps,$(SIGNOFF_LOG),signoff-ivfs_top)
	echo "end $$(date -u +%FT%TZ)" >> $(SIGNOFF_LOG)
	@cat $(SIGNOFF_LOG); \
	failed=$$(awk '$$2 == "FAIL" { printf " %s", $$1 }' $(SIGNOFF_LOG)); \
	if test -n "$$failed"; then echo "[signoff] failed:$$failed"; exit 1; fi; \
	echo "[signoff] every step passed"

# Hand-off views
include flow/views.mk
