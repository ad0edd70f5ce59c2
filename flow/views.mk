# Hand-off views

# Each corner is written in a session of its own, so that its model carries
# only that corner's delays.
VIEWS_DIR := $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_TIMED_CORNERS := SS FF
VIEWS_MODES := func shift
VIEWS_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEWS_SUPPLY_LAYER_ivfs_group := M5
VIEWS_SUPPLY_LAYER_ivfs_top := M9
VIEWS_OBSTRUCT_ivfs_group := M1 M2 M3 M4 M5
VIEWS_OBSTRUCT_ivfs_top := M1 M2 M3 M4 M5 M6 M7 M8
VIEWS_MEMORIES_ivfs_group := $(GROUP_MEMORIES)
VIEWS_MEMORIES_ivfs_top := $(GROUP_MEMORIES) $(TOP_MEMORIES)

views_cell_libs = $(foreach vt,RVT LVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz
views_macro_libs = $(foreach macro,$(1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
views_macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

# Libraries of level $(1) at corner $(2): the top reads the partition's model
# of the same corner
VIEWS_LIBS_ivfs_group = $(call views_cell_libs,$(1)) $(call views_macro_libs,$(GROUP_MEMORIES))
VIEWS_LIBS_ivfs_top = $(call views_cell_libs,$(1)) $(call views_macro_libs,$(TOP_MEMORIES)) \
	$(VIEWS_DIR)/ivfs_group/ivfs_group_$(1).lib
views_libs = $(call VIEWS_LIBS_$(1),$(2))

# Flat timing of the whole block reads both levels' cells at once
VIEWS_FLAT_LIBS = $(call views_cell_libs,$(1)) $(call views_macro_libs,$(GROUP_MEMORIES) $(TOP_MEMORIES))
VIEWS_NETLISTS_ivfs_group = $(VIEWS_DIR)/ivfs_group/ivfs_group.v
VIEWS_NETLISTS_ivfs_top = $(VIEWS_DIR)/ivfs_group/ivfs_group.v $(VIEWS_DIR)/ivfs_top/ivfs_top.v
VIEWS_PARTITIONS_ivfs_group =
VIEWS_PARTITIONS_ivfs_top = $(PARTITIONS)

define views_newline


endef

views views-write views-lef views-gds views-check-lef views-check-timing views-check-netlist: PNR_THREADS = $(VIEWS_THREADS)

.PHONY: views views-write views-lef views-gds views-check-lef views-check-timing views-check-netlist help-views
help: help-views
help-views:
	@echo "hand-off:  views (GDS, LEF, Liberty, SPEF, netlists, SDC and port bounds of both levels in $(VIEWS_DIR), read back)"

# Every read-back runs, and the failures are listed at the end
views:
	@test -n "$(PNR_SESSION)" -a -x "$(PNR_EXE)" || { echo "views: the layout tool is not found"; exit 1; }
	@test -n "$(BUILD)" || { echo "views: BUILD is not set"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	@start=$$(date +%s); failed=""; \
	for step in views-write views-lef views-gds; do \
	  echo "[views] $$step"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || { failed="$$failed $$step"; break; }; \
	done; \
	if test -z "$$failed"; then \
	  for step in views-check-lef views-check-timing views-check-netlist; do \
	    echo "[views] $$step"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	  done; \
	fi; \
	echo "[views] $$(( $$(date +%s) - start )) s"; \
	if test -n "$$failed"; then echo "[views] failed:$$failed"; exit 1; fi; \
	echo "[views] every step passed"

# Model, parasitics, abstract and netlists of level $(1) at corner $(2)
define views_corner
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	VIEW_CORNER=$(2) VIEW_LIBS="$(call views_libs,$(1),$(2))" VIEW_DB=$(call pnr_results,$(1))/6_final.odb \
	  VIEW_SDC=constraints/$(1)_func.sdc VIEW_RULES=$(VIEWS_RULES) VIEW_OUT=$(VIEWS_DIR)/$(1) \
	  VIEW_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER_$(1)) \
	  $(call pnr_session,flow/views/write_corner.tcl,$(VIEWS_DIR)/$(1)/logs/$(2).log) \
	  || { tail -20 $(VIEWS_DIR)/$(1)/logs/$(2).log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/$(1)/logs/$(2).log
endef

# Constraints of level $(1) at corner $(2) in mode $(3): with the budgets as
# numbers, with their reference pins, and the bounds of the ports under a
# max-delay exception at the block's pins. The partition's shift mode adds the
# file that frees its enable, as sign-off reads it, and the shift files note the
# enables' worst setup paths.
VIEWS_SDC_ivfs_group_shift := constraints/ivfs_group_shift.sdc constraints/ivfs_group_shift_enables.sdc
VIEWS_ENABLES_ivfs_group := scan_en
VIEWS_ENABLES_ivfs_top := scan_en scan_dma_en
views_mode_sdc = $(or $(VIEWS_SDC_$(1)_$(2)),constraints/$(1)_$(2).sdc)

# Files of level $(1) at corner $(2) whose name holds mode $(3) unless it is func
views_mode_name = $(1)_$(if $(filter-out func,$(3)),$(3)_)$(2)
views_model = $(VIEWS_DIR)/$(1)/$(call views_mode_name,$(1),$(2),$(3)).lib
views_bounds = $(VIEWS_DIR)/$(1)/$(call views_mode_name,$(1),resets_$(2),$(3)).sdc

define views_sdc
	VIEW_CORNER=$(2) VIEW_LIBS="$(call views_libs,$(1),$(2))" VIEW_DB=$(call pnr_results,$(1))/6_final.odb \
	  VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef VIEW_MODE=$(3) VIEW_MODE_SDC="$(call views_mode_sdc,$(1),$(3))" \
	  VIEW_ENABLES="$(if $(filter shift,$(3)),$(VIEWS_ENABLES_$(1)))" \
	  VIEW_SDC_OUT=$(VIEWS_DIR)/$(1)/$(1)_$(3)_$(2).sdc VIEW_SDC_REFERENCE_OUT=$(VIEWS_DIR)/$(1)/$(1)_$(3)_$(2)_reference.sdc \
	  VIEW_RESETS_OUT=$(call views_bounds,$(1),$(2),$(3)) \
	  $(call pnr_session,flow/views/write_sdc.tcl,$(VIEWS_DIR)/$(1)/logs/$(3)_$(2).log) \
	  || { tail -20 $(VIEWS_DIR)/$(1)/logs/$(3)_$(2).log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/$(1)/logs/$(3)_$(2).log
endef

# Timing models of further modes. The top's shift model reads the partition's
# model of its corner, which holds the scan arcs already, so the partition
# needs none of its own.
VIEWS_MODEL_MODES_ivfs_group :=
VIEWS_MODEL_MODES_ivfs_top := shift

# Model of level $(1) at corner $(2) in mode $(3), timed with the parasitics
# that the corner's own session extracted
define views_model_mode
	VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_LIBS="$(call views_libs,$(1),$(2))" VIEW_DB=$(call pnr_results,$(1))/6_final.odb \
	  VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef VIEW_MODE_SDC="$(call views_mode_sdc,$(1),$(3))" \
	  VIEW_MODEL_OUT=$(call views_model,$(1),$(2),$(3)) \
	  $(call pnr_session,flow/views/write_model.tcl,$(VIEWS_DIR)/$(1)/logs/model_$(3)_$(2).log) \
	  || { tail -20 $(VIEWS_DIR)/$(1)/logs/model_$(3)_$(2).log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/$(1)/logs/model_$(3)_$(2).log
endef

views-write:
	@for level in $(LEVELS); do \
	  test -f $(call pnr_results,$$level)/6_final.odb || { echo "views: $$level is not finished"; exit 1; }; \
	done
	$(foreach level,$(LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(level),$(corner))$(views_newline)$(foreach mode,$(VIEWS_MODES),$(call views_sdc,$(level),$(corner),$(mode))$(views_newline))$(foreach mode,$(VIEWS_MODEL_MODES_$(level)),$(call views_model_mode,$(level),$(corner),$(mode))$(views_newline))))

# Abstracts: obstructions clipped to the outline, supply pins on the layer where
# the next level connects
views_abstract = python3 flow/views/abstract.py --in $(VIEWS_DIR)/$(1)/$(1)_abstract.lef \
	--supply $(VIEWS_DIR)/$(1)/$(1)_supply.txt $(addprefix --obstruct ,$(VIEWS_OBSTRUCT_$(1))) \
	--out $(VIEWS_DIR)/$(1)/$(1).lef

views-lef:
	$(foreach level,$(LEVELS),$(call views_abstract,$(level))$(views_newline))

# Layouts with the memories drawn from their abstracts, since the kit has no
# layout for them
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
views_merge = $(KLAYOUT_PYTHON) flow/views/merge_gds.py --gds $(call pnr_results,$(1))/6_final.gds \
	--tech $(VIEWS_LYT) $(addprefix --lef ,$(call views_macro_lefs,$(VIEWS_MEMORIES_$(1)))) \
	$(if $(filter ivfs_top,$(1)),--block ivfs_group=$(call pnr_results,ivfs_group)/6_final.gds) \
	--out $(VIEWS_DIR)/$(1)/$(1).gds

views-gds:
	$(foreach level,$(LEVELS),$(call views_merge,$(level))$(views_newline))

# Read-back: abstracts against the floorplan and the DEF
views_lef_args = --level $(1) --lef $(VIEWS_DIR)/$(1)/$(1).lef --def $(call pnr_results,$(1))/6_final.def \
	--config flow/$(1)/config.mk --pins flow/$(1)/pins.tcl --supply-layer $(VIEWS_SUPPLY_LAYER_$(1)) \
	$(addprefix --obstruct ,$(VIEWS_OBSTRUCT_$(1)))

views-check-lef:
	$(foreach level,$(LEVELS),tests/checks/views_lef_bad_input.sh $(call views_lef_args,$(level))$(views_newline)python3 checks/views_lef.py $(call views_lef_args,$(level))$(views_newline))

# Read-back: the timing models in a wrapper against flat timing of the netlists,
# and the resolved constraints against the original ones on the layout, at SS and FF
VIEWS_CHECKS := $(VIEWS_DIR)/checks
views_reports = $(VIEWS_CHECKS)/$(1)$(if $(filter-out func,$(2)),/$(2))

# Slack at the ports of the model of level $(1) at corner $(2) in mode $(3),
# read from $(4) into $(5), in a wrapper with the numbers and the port bounds
define views_model_ports
	PORTS_SOURCE=model PORTS_LEVEL=$(1) PORTS_OUT=$(5) \
	  PORTS_LIBS="$(filter %/asap7sc7p5t_INVBUF_RVT_$(2)_nldm_220122.lib.gz,$(call views_cell_libs,$(2))) $(4)" \
	  PORTS_SDC=$(VIEWS_DIR)/$(1)/$(1)_$(3)_$(2).sdc PORTS_NETLISTS=$(VIEWS_DIR)/$(1)/$(1).v \
	  PORTS_BOUNDS="$(if $(VIEWS_BOUNDS_$(1)),$(call views_bounds,$(1),$(2),$(3)))" \
	  $(call pnr_session,checks/views_ports.tcl,$(basename $(5)).log) \
	  || { tail -20 $(basename $(5)).log; exit 1; }
endef

# Slack at the ports of level $(1) at corner $(2) in mode $(3): the layout with
# the level's own constraints, the netlists with the delivered constraints of
# each kind, and the model with the numbers and the port bounds
define views_ports
	mkdir -p $(call views_reports,$(1),$(3))
	PORTS_SOURCE=layout PORTS_LEVEL=$(1) PORTS_OUT=$(call views_reports,$(1),$(3))/$(2)_layout.txt \
	  PORTS_LIBS="$(call views_libs,$(1),$(2))" PORTS_SDC="$(call views_mode_sdc,$(1),$(3))" \
	  PORTS_DB=$(call pnr_results,$(1))/6_final.odb PORTS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef \
	  $(call pnr_session,checks/views_ports.tcl,$(call views_reports,$(1),$(3))/$(2)_layout.log) \
	  || { tail -20 $(call views_reports,$(1),$(3))/$(2)_layout.log; exit 1; }
	PORTS_SOURCE=flat PORTS_LEVEL=$(1) PORTS_OUT=$(call views_reports,$(1),$(3))/$(2)_flat.txt \
	  PORTS_LIBS="$(call VIEWS_FLAT_LIBS,$(2))" PORTS_SDC=$(VIEWS_DIR)/$(1)/$(1)_$(3)_$(2).sdc \
	  PORTS_NETLISTS="$(VIEWS_NETLISTS_$(1))" PORTS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef \
	  PORTS_PARTITIONS="$(VIEWS_PARTITIONS_$(1))" \
	  PORTS_PARTITION_SPEF="$(if $(VIEWS_PARTITIONS_$(1)),$(VIEWS_DIR)/ivfs_group/ivfs_group_$(2).spef)" \
	  $(call pnr_session,checks/views_ports.tcl,$(call views_reports,$(1),$(3))/$(2)_flat.log) \
	  || { tail -20 $(call views_reports,$(1),$(3))/$(2)_flat.log; exit 1; }
	PORTS_SOURCE=reference PORTS_LEVEL=$(1) PORTS_OUT=$(call views_reports,$(1),$(3))/$(2)_reference.txt \
	  PORTS_LIBS="$(call VIEWS_FLAT_LIBS,$(2))" PORTS_SDC=$(VIEWS_DIR)/$(1)/$(1)_$(3)_$(2)_reference.sdc \
	  PORTS_NETLISTS="$(VIEWS_NETLISTS_$(1))" PORTS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef \
	  PORTS_PARTITIONS="$(VIEWS_PARTITIONS_$(1))" \
	  PORTS_PARTITION_SPEF="$(if $(VIEWS_PARTITIONS_$(1)),$(VIEWS_DIR)/ivfs_group/ivfs_group_$(2).spef)" \
	  $(call pnr_session,checks/views_ports.tcl,$(call views_reports,$(1),$(3))/$(2)_reference.log) \
	  || { tail -20 $(call views_reports,$(1),$(3))/$(2)_reference.log; exit 1; }
	$(call views_model_ports,$(1),$(2),$(3),$(call views_model,$(1),$(2),$(3)),$(call views_reports,$(1),$(3))/$(2)_model.txt)
endef

# A model gives each input pin its whole net as a lumped load, so the driver's
# delay comes out without the wire's resistive shielding. Pins whose net
# carries much wire before its first cell read later in the model than flat.
VIEWS_TOLERANCE_ivfs_group := 5
VIEWS_TOLERANCE_ivfs_top := 5
# At the top the layout times the partitions by their model and the flat
# netlist by their gates, so paths into them differ by the partition model's
# error, which the partition's own read-back holds to its tolerance.
VIEWS_EXACT_ivfs_group := 0.05
VIEWS_EXACT_ivfs_top := $(VIEWS_TOLERANCE_ivfs_group)
# The top's reset pins are bounded by max-delay exceptions, which go with the
# model as a file of bounds at its pins
VIEWS_BOUNDS_ivfs_group :=
VIEWS_BOUNDS_ivfs_top := resets
views_timing_args = --level $(1) --mode $(2) --reports $(call views_reports,$(1),$(2)) \
	$(addprefix --corner ,$(VIEWS_TIMED_CORNERS)) \
	--sdc-dir $(VIEWS_DIR)/$(1) --exact $(VIEWS_EXACT_$(1)) --tolerance $(VIEWS_TOLERANCE_$(1)) \
	$(if $(VIEWS_BOUNDS_$(1)),--bounds) $(if $(filter shift,$(2)),$(addprefix --enable ,$(VIEWS_ENABLES_$(1)))) \
	$(if $(filter ivfs_top,$(1)),--flat-reports $(FLAT_INPUTS)/propagated)

# Each level in func, and in the modes of its further models
views_checked = $(foreach level,$(LEVELS),$(foreach mode,func $(VIEWS_MODEL_MODES_$(level)),$(level):$(mode)))
views_level = $(word 1,$(subst :, ,$(1)))
views_mode = $(word 2,$(subst :, ,$(1)))

# A copy of each further model with one output arc 20 ps slower, timed like
# the model at the first timed corner, for the bad-input test of its read-back
VIEWS_DAMAGED_PIN_ivfs_top_shift := scan_out[0]
VIEWS_DAMAGED_CORNER := $(firstword $(VIEWS_TIMED_CORNERS))
views_damaged_dir = $(call views_reports,$(1),$(2))/damaged
define views_damaged_model
	mkdir -p $(call views_damaged_dir,$(1),$(2))
	python3 tests/checks/views_slow_arc.py --pin '$(VIEWS_DAMAGED_PIN_$(1)_$(2))' --add 20 \
	  --in $(call views_model,$(1),$(VIEWS_DAMAGED_CORNER),$(2)) \
	  --out $(call views_damaged_dir,$(1),$(2))/$(notdir $(call views_model,$(1),$(VIEWS_DAMAGED_CORNER),$(2)))
	$(call views_model_ports,$(1),$(VIEWS_DAMAGED_CORNER),$(2),$(call views_damaged_dir,$(1),$(2))/$(notdir $(call views_model,$(1),$(VIEWS_DAMAGED_CORNER),$(2))),$(call views_damaged_dir,$(1),$(2))/$(VIEWS_DAMAGED_CORNER)_model.txt)
endef

views-check-timing:
	$(foreach check,$(views_checked),$(foreach corner,$(VIEWS_TIMED_CORNERS),$(call views_ports,$(call views_level,$(check)),$(corner),$(call views_mode,$(check)))$(views_newline)))
	$(foreach level,$(LEVELS),$(foreach mode,$(VIEWS_MODEL_MODES_$(level)),$(call views_damaged_model,$(level),$(mode))$(views_newline)))
	$(foreach check,$(views_checked),$(if $(filter func,$(call views_mode,$(check))),,VIEWS_DAMAGED_MODEL=$(call views_damaged_dir,$(call views_level,$(check)),$(call views_mode,$(check)))/$(VIEWS_DAMAGED_CORNER)_model.txt) \
	  tests/checks/views_timing_bad_input.sh $(call views_timing_args,$(call views_level,$(check)),$(call views_mode,$(check)))$(views_newline))
	status=0; $(foreach check,$(views_checked),python3 checks/views_timing.py $(call views_timing_args,$(call views_level,$(check)),$(call views_mode,$(check))) || status=1;) exit $$status

# Read-back: each hand-off netlist proved equal to the RTL by the layout proof,
# which then fails on damaged copies of it
views-check-netlist:
	$(MAKE) --no-print-directory equiv-final-group EQUIV_NETLIST=$(VIEWS_DIR)/ivfs_group/ivfs_group.v EQUIV_RUN=views
	BUILD=$(BUILD) tests/checks/equiv_bad_input.sh group $(VIEWS_DIR)/ivfs_group/ivfs_group.v
	$(MAKE) --no-print-directory equiv-final-top EQUIV_NETLIST=$(VIEWS_DIR)/ivfs_top/ivfs_top.v EQUIV_RUN=views
	BUILD=$(BUILD) tests/checks/equiv_bad_input.sh top $(VIEWS_DIR)/ivfs_top/ivfs_top.v
