# Synthesis

# gatesyn runs tools/synth.tcl on the slow (SS) Liberty of the RVT and LVT cells,
# with the memories' Liberty last because the first file sets the units. The
# fakeram Liberty is one typical view, used here as the slow one.

FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= $(shell command -v gatesyn)
SYNTH_THREADS := 4
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

synth_cell_libs = $(foreach vt,RVT LVT,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
synth_macro_libs = $(foreach macro,$(1),$(ASAP7_LIB_DIR)/$(macro).lib)

# Synthesize: $(1) top, $(2) sources, $(3) SDC, $(4) memory and block Liberty,
# $(5) modules kept as black boxes, $(6) output folder, $(7) modules kept
# apart for placement regions (optional)
define synthesize
	@test -x "$(SYNTH_EXE)" || { echo "synthesis: gatesyn not found"; exit 1; }
	@for file in $(2) $(3) $(4); do test -f $$file || { echo "synthesis: $$file is missing"; exit 1; }; done
	rm -rf $(6)
	mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(6)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(5)' SYNTH_KEEP_MODULES='$(7)' \
	SYNTH_LIBS='$(synth_cell_libs)' SYNTH_MACRO_LIBS='$(4)' \
	$(SYNTH_EXE) --run-record $(6)/run.json tools/synth.tcl 2>&1 | tee $(6)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0
	cp $(3) $(6)/$(1).sdc
endef
