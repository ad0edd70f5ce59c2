# Equivalence

# eqcheck proves a synthesized netlist against a reference that gatesyn writes
# from the RTL, guided by the stages of the same synthesis run. eqcheck refuses
# paths through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below. The reference names x where the
# RTL reads past an array's end, so the job takes an x of the RTL as don't care.

EQUIV_EXE ?= $(shell command -v eqcheck)
EQUIV_THREADS := 4

comma := ,
equiv_quoted = $(subst $(eval) ,$(comma) ,$(foreach file,$(1),'$(file)'))

# Prove: $(1) top, $(2) sources, $(3) memory Liberty, $(4) synthesis folder,
# $(5) working folder, $(6) job template
define prove
	@test -x "$(EQUIV_EXE)" || { echo "equivalence: eqcheck not found"; exit 1; }
	@test -x "$(SYNTH_EXE)" || { echo "equivalence: gatesyn not found"; exit 1; }
	@test -f $(4)/$(1).v -a -d $(4)/stages || { echo "equivalence: synthesize $(1) first"; exit 1; }
	rm -rf $(5)
	mkdir -p $(5)/in
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(synth_cell_libs) $(3)) --threads $(EQUIV_THREADS) \
		-o $(5)/in/ref.v --findings $(5)/in/ref.found $(2)
	cp $(4)/$(1).v $(5)/in/net.v
	cp -r $(4)/stages $(5)/in/stages
	sed -e "s|@LIBRARIES@|$(call equiv_quoted,$(synth_cell_libs) $(3))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" $(6) > $(5)/job.yaml
	@echo "equivalence: $(1) in $(5)"
	cd $(5) && /usr/bin/time -f "equivalence: %e s" $(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log; \
	test $${PIPESTATUS[0]} -eq 0
endef

# Layout netlists

# The layout netlist of a level is proved against a reference without the scan
# outputs and the DMA stages' scan outputs, which the RTL ties low, and with both
# shift enables held at 0. The top's
# partitions are black boxes in both designs.
EQUIV_RUN ?= layout
equiv_empty :=
space := $(equiv_empty) $(equiv_empty)
EQUIV_SCAN_OUT_ivfs_group := scan_out
EQUIV_SCAN_OUT_ivfs_top := scan_out scan_dma_out

# The flow writes a netlist only at 6_final. Before that, the target takes the
# netlist of the latest stage that make netlist-LEVEL writes into build/scansim.
equiv_layout_netlist = $(or $(EQUIV_NETLIST),$(firstword $(wildcard $(call pnr_results,$(1))/6_final.v) \
	$(BUILD)/scansim/$(1)/$(or $(call pnr_latest_stage,$(1)),unplaced).v))

# Copy a netlist without the scan output port and without pinless instances.
# Stage netlists keep the tap, fill and decap cells, which no Liberty holds.
equiv_scan_out_pattern = $(subst $(space),|,$(strip $(EQUIV_SCAN_OUT_$(1))))
equiv_layout_copy = perl -0777 -pe ' \
	s/^(module\s+\S+\s*\()(.*?)\);/$$1 . join(",\n    ", grep { !m{^($(call equiv_scan_out_pattern,$(2)))$$} } split(m{\s*,\s*}, $$2 =~ s{^\s+|\s+$$}{}gr)) . ");"/mse; \
	s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)($(call equiv_scan_out_pattern,$(2)));/$$1wire$$2$$3;/mg' $(1) \
	| sed -E '/^\s*\S+\s+\S+\s*\(\s*\);$$/d'

# Prove a layout: $(1) top, $(2) sources, $(3) memory Liberty, $(4) black boxes,
# $(5) netlist, $(6) working folder, $(7) job template, $(8) synthesis stages.
# The stages only guide the search, so a job runs without them where they are
# gone, more slowly.
define prove_layout
	@test -x "$(EQUIV_EXE)" || { echo "equivalence: eqcheck not found"; exit 1; }
	@test -x "$(SYNTH_EXE)" || { echo "equivalence: gatesyn not found"; exit 1; }
	@test -n "$(realpath $(BUILD))" || { echo "equivalence: $(BUILD) is missing"; exit 1; }
	@test -f "$(5)" || { echo "equivalence: $(5) is missing (make netlist-group or netlist-top writes the latest stage's)"; exit 1; }
	@echo "equivalence: $(1): netlist $(5)"
	rm -rf $(6)
	mkdir -p $(6)/in
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(synth_cell_libs) $(3)) $(addprefix --blackbox ,$(4)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUT_$(1))) --threads $(EQUIV_THREADS) \
		-o $(6)/in/ref.v --findings $(6)/in/ref.found $(2)
	$(call equiv_layout_copy,$(5),$(1)) > $(6)/in/net.v
	if [ -n "$(8)" ] && [ -d "$(8)" ]; then cp -r $(8) $(6)/in/stages; hints=; else hints='/^hints:/d'; fi; \
	sed -e "s|@LIBRARIES@|$(call equiv_quoted,$(synth_cell_libs) $(3) $(EQUIV_LAYOUT_LIBS_$(1)))|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "$$hints" $(7) > $(6)/job.yaml
	cd $(6) && /usr/bin/time -f "equivalence: %e s" $(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log; \
	status=$${PIPESTATUS[0]}; \
	case $$status in \
	  0) echo "equivalence: $(1): equivalent" ;; \
	  1) echo "equivalence: $(1): not equivalent" ;; \
	  *) echo "equivalence: $(1): no verdict (exit $$status)" ;; \
	esac; \
	test $$status -eq 0
endef

equiv_layout_work = $(realpath $(BUILD))/$(1)/equiv_final/$(EQUIV_RUN)

# Cells of a level's layout that synthesis does not use: the top's H trunk
# is built from SLVT buffers.
EQUIV_LAYOUT_LIBS_ivfs_top := $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz

# The damaged-input test calls these targets again with EQUIV_NETLIST set, so
# it runs only after the proof of the layout's own netlist.
.PHONY: equiv-final-group equiv-final-top

equiv-final-group:
	$(call prove_layout,ivfs_group,$(GROUP_RTL),$(call synth_macro_libs,$(GROUP_MEMORIES)),,$(call equiv_layout_netlist,ivfs_group),$(call equiv_layout_work,ivfs_group),tools/equivalence_final_group.yaml,$(BUILD)/ivfs_group/synth/stages)
	$(if $(EQUIV_NETLIST),,BUILD=$(BUILD) tests/checks/equiv_bad_input.sh group $(call equiv_layout_netlist,ivfs_group))

equiv-final-top:
	$(call prove_layout,ivfs_top,$(CHECK_TOP_RTL) rtl/group/ivfs_group.sv,$(call synth_macro_libs,$(TOP_MEMORIES)),ivfs_group,$(call equiv_layout_netlist,ivfs_top),$(call equiv_layout_work,ivfs_top),tools/equivalence_final_top.yaml,)
	$(if $(EQUIV_NETLIST),,BUILD=$(BUILD) tests/checks/equiv_bad_input.sh top $(call equiv_layout_netlist,ivfs_top))
