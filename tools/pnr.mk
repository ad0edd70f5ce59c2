# Place and route

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v laypnr)
PICTURE_EXE ?= $(shell command -v openroad)
PNR_THREADS ?= 6

# A level's layout variant: base, or one that PNR_VARIANT_<level> names
pnr_work = $(ROOT)/$(BUILD)/$(1)/flow
pnr_variant = $(or $(PNR_VARIANT_$(1)),base)
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/$(call pnr_variant,$(1))
pnr_reports = $(call pnr_work,$(1))/reports/asap7/$(1)/$(call pnr_variant,$(1))
pnr_netlist = $(BUILD)/$(1)/synth/$(1).v
pnr_sdc = $(BUILD)/$(1)/synth/$(1).sdc

# Stock flow for level $(1), with laypnr in place of openroad. The netlist and
# SDC of synthesis are copied in by the rule below, and -o keeps the flow from
# synthesizing again.
# The route ECO hook goes in through the environment, so that a level's config
# can still name its own. The route step erases the slack margins of earlier
# steps, so they reach the hook as ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN,
# which the flow's make expands once it has read the config.
pnr_make = POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/hooks/route_eco.tcl \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	ROUTE_SETUP_MARGIN='$$$$(SETUP_SLACK_MARGIN)' \
	ROUTE_HOLD_MARGIN='$$$$(HOLD_SLACK_MARGIN)' \
	ROUTE_HOLD_ARGS='$(ROUTE_HOLD_ARGS_$(1))' \
	ROUTE_CONTRACT_ARGS='$(ROUTE_CONTRACT_ARGS_$(1))' \
	LAYER_PARASITICS_FILE='$(SESSION_SETTINGS_$(1))' \
	PROJECT_ROOT=$(ROOT) \
	GROUP_ABSTRACT=$(ROOT)/$(BUILD)/ivfs_group/views \
	WORK_HOME=$(call pnr_work,$(1)) \
	FLOW_VARIANT=$(call pnr_variant,$(1)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(ROOT)/$(call pnr_netlist,$(1)) \
	SDC_FILE=$(ROOT)/$(call pnr_sdc,$(1)) \
	-o $(call pnr_results,$(1))/1_2_yosys.v \
	-o $(call pnr_results,$(1))/1_2_yosys.sdc

# Options of the route ECO's hold repair, by level
# The partition's hold repair pads only the ends that miss the margin. With
# the default it also padded ends that met it, and on a layout whose worst
# hold end missed by 4 ps it added 1,567 cells, which took 16 ps from the
# setup slack.
ROUTE_HOLD_ARGS_ivfs_group := -hold_missed_only

# The top's repair on the contract's budgets also takes gains that close no
# miss, and at the end of a narrow miss moves the clocks of late registers.
ROUTE_CONTRACT_ARGS_ivfs_top := -all_gains

# Settings that every layout session of a level reads after the design, by
# level: the top's estimates foretell extraction, because its tree is balanced
# between the partitions' taps and its own registers on placement estimates.
SESSION_SETTINGS_ivfs_top := $(ROOT)/tools/hooks/top_settings.tcl

# The final step runs with LAYOUT_FINISH=1, so that a level's config can give
# the merge the LEF of cells that only its final report's hook puts in. The
# merge's technology file is written again each time, since it lists the LEFs.

# Each stage target starts its stage again: the flow's own rules look only at
# dates, and a changed hook script is not among them. $(2) holds the prefixes
# of the results to remove.
pnr_clear = rm -f $(foreach prefix,$(2),$(call pnr_results,$(1))/$(prefix)*)

# Latest saved stage of a level, whose netlist the scan checks read
pnr_stages := 3_place 4_cts 5_route 6_final
pnr_latest_stage = $(basename $(notdir $(lastword $(wildcard $(foreach stage,$(pnr_stages),$(call pnr_results,$(1))/$(stage).odb)))))

# Rules for one level: $(1) level name, $(2) short name of its targets
define pnr_level

$(call pnr_results,$(1))/1_2_yosys.v: $(call pnr_netlist,$(1))
	@test -x "$(PNR_EXE)" || { echo "pnr: laypnr not found"; exit 1; }
	@test -f $(call pnr_sdc,$(1)) || { echo "pnr: $(call pnr_sdc,$(1)) is missing"; exit 1; }
	@echo "pnr: $(1): new netlist, the layout starts again"
	rm -rf $(call pnr_results,$(1))
	mkdir -p $(call pnr_results,$(1))
	cp -p $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v
	cp -p $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc

.PHONY: floorplan-$(2) place-$(2) cts-$(2) grt-$(2) route-$(2) final-$(2) netlist-$(2) picture-$(2) clean-layout-$(2)

floorplan-$(2): $(call pnr_results,$(1))/1_2_yosys.v
	$(call pnr_clear,$(1),2_ 3_ 4_ 5_ 6_)
	$(call pnr_make,$(1)) floorplan
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/write_def.tcl \
		RUN_LOG_NAME_STEM=2_write_def STAGE_ODB=2_floorplan.odb

place-$(2): $(call pnr_results,$(1))/1_2_yosys.v
	$(call pnr_clear,$(1),2_ 3_ 4_ 5_ 6_)
	$(call pnr_make,$(1)) place
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/write_def.tcl \
		RUN_LOG_NAME_STEM=3_write_def STAGE_ODB=3_place.odb
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl \
		RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb

# Later stages, each from the saved database of the one before
cts-$(2):
	@test -f $(call pnr_results,$(1))/3_place.odb || { echo "pnr: $(1) is not placed"; exit 1; }
	$(call pnr_clear,$(1),4_ 5_ 6_)
	$(call pnr_make,$(1)) cts
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/write_def.tcl \
		RUN_LOG_NAME_STEM=4_write_def STAGE_ODB=4_cts.odb
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl \
		RUN_LOG_NAME_STEM=4_timing STAGE_ODB=4_cts.odb

grt-$(2):
	@test -f $(call pnr_results,$(1))/4_cts.odb || { echo "pnr: $(1) has no clock tree"; exit 1; }
	$(call pnr_clear,$(1),5_ 6_)
	$(call pnr_make,$(1)) grt
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl \
		RUN_LOG_NAME_STEM=5_1_timing STAGE_ODB=5_1_grt.odb

route-$(2):
	@test -f $(call pnr_results,$(1))/5_1_grt.odb || { echo "pnr: $(1) is not globally routed"; exit 1; }
	$(call pnr_clear,$(1),5_2 5_3 5_route 6_)
	$(call pnr_make,$(1)) route
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl \
		RUN_LOG_NAME_STEM=5_timing STAGE_ODB=5_route.odb

final-$(2):
	@test -f $(call pnr_results,$(1))/5_route.odb || { echo "pnr: $(1) is not routed"; exit 1; }
	$(call pnr_clear,$(1),6_)
	rm -f $(call pnr_work,$(1))/objects/asap7/$(1)/$(call pnr_variant,$(1))/klayout.lyt
	$(call pnr_make,$(1)) finish LAYOUT_FINISH=1

# Write the stitched netlist of the latest stage into the scan checks' folder
netlist-$(2):
	@test -x "$(PNR_EXE)" || { echo "pnr: laypnr not found"; exit 1; }
	@test -n "$$(call pnr_latest_stage,$(1))" || { echo "pnr: $(1) has no placed database"; exit 1; }
	mkdir -p $(ROOT)/$(BUILD)/scansim/$(1)
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/write_netlist.tcl \
		RUN_LOG_NAME_STEM=write_netlist STAGE_ODB=$$(call pnr_latest_stage,$(1)).odb \
		NETLIST_DIR=$(ROOT)/$(BUILD)/scansim/$(1) LOG_DIR=$(ROOT)/$(BUILD)/scansim/$(1)

# openroad draws the picture, from DEF, because it cannot read laypnr's database
picture-$(2):
	@test -x "$(PICTURE_EXE)" || { echo "pnr: openroad not found"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(call pnr_make,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture

clean-layout-$(2):
	rm -rf $(call pnr_work,$(1))

endef

# Stock flow for level $(1) in the work folder $(2), which holds a copy of an
# earlier stage's results
pnr_make_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(ROOT) \
	WORK_HOME=$(2) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(ROOT)/$(call pnr_netlist,$(1)) \
	SDC_FILE=$(ROOT)/$(call pnr_sdc,$(1)) \
	-o $(2)/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(2)/results/asap7/$(1)/base/1_2_yosys.sdc

# Clock tree and global route of the top, in a folder of their own beside the
# placed top, which they start from. The partition's views go in with its
# clock tree modelled, for as long as they were written without one.
TOP_TREE_WORK := $(ROOT)/$(BUILD)/topcts/flow
TOP_TREE_RESULTS := $(TOP_TREE_WORK)/results/asap7/ivfs_top/base
TOP_TREE_VIEWS := $(ROOT)/$(BUILD)/topcts/views
top_tree_make = $(call pnr_make_in,ivfs_top,$(TOP_TREE_WORK)) GROUP_ABSTRACT=$(TOP_TREE_VIEWS)

.PHONY: cts-top-trial grt-top-trial picture-top-trial

cts-top-trial:
	@test -x "$(PNR_EXE)" || { echo "pnr: laypnr not found"; exit 1; }
	@test -f $(call pnr_results,ivfs_top)/3_place.odb || { echo "pnr: the top is not placed"; exit 1; }
	python3 flow/ivfs_top/tree_views.py --views $(BUILD)/ivfs_group/views \
		--config flow/ivfs_top/config.mk --out $(TOP_TREE_VIEWS)
	mkdir -p $(TOP_TREE_RESULTS) $(TOP_TREE_WORK)/logs/asap7/ivfs_top $(TOP_TREE_WORK)/reports/asap7/ivfs_top
	rm -f $(TOP_TREE_RESULTS)/4_* $(TOP_TREE_RESULTS)/5_*
	cp -p $(call pnr_results,ivfs_top)/[123]_* $(TOP_TREE_RESULTS)/
	cp -rpT $(call pnr_work,ivfs_top)/logs/asap7/ivfs_top/base $(TOP_TREE_WORK)/logs/asap7/ivfs_top/base
	cp -rpT $(call pnr_reports,ivfs_top) $(TOP_TREE_WORK)/reports/asap7/ivfs_top/base
	$(top_tree_make) cts
	$(top_tree_make) run RUN_SCRIPT=$(ROOT)/flow/common/write_def.tcl \
		RUN_LOG_NAME_STEM=4_write_def STAGE_ODB=4_cts.odb
	$(top_tree_make) run RUN_SCRIPT=$(ROOT)/flow/ivfs_top/clock_report.tcl \
		RUN_LOG_NAME_STEM=4_clock_report STAGE_ODB=4_cts.odb

grt-top-trial:
	@test -f $(TOP_TREE_RESULTS)/4_cts.odb || { echo "pnr: run make cts-top-trial first"; exit 1; }
	$(top_tree_make) grt
	$(top_tree_make) run RUN_SCRIPT=$(ROOT)/flow/common/write_def.tcl \
		RUN_LOG_NAME_STEM=5_write_def STAGE_ODB=5_1_grt.odb
	$(top_tree_make) run RUN_SCRIPT=$(ROOT)/flow/ivfs_top/clock_report.tcl \
		RUN_LOG_NAME_STEM=5_clock_report STAGE_ODB=5_1_grt.odb

picture-top-trial:
	@test -x "$(PICTURE_EXE)" || { echo "pnr: openroad not found"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(top_tree_make) run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture

# Timing sessions of the project's own checks: $(1) script, $(2) log. Their
# settings pass in the environment.
PNR_SESSION = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)
pnr_session = $(PNR_SESSION) $(1) > $(2) 2>&1
