# Top layout settings

export DESIGN_NAME = ivfs_top
export DESIGN_NICKNAME = ivfs_top
export PLATFORM = asap7

LEVEL_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export TOP_DIR := $(abspath $(LEVEL_DIR))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# Partition abstract
# The partition's LEF and its timing view for each corner. Point GROUP_ABSTRACT
# elsewhere to try the top against another view of the partition.
GROUP_ABSTRACT ?= $(PROJECT_ROOT)/build/ivfs_group/views
GROUP_LEF = $(GROUP_ABSTRACT)/ivfs_group.lef
GROUP_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(GROUP_LEF) 2>/dev/null)
ifneq ($(words $(GROUP_SIZE)),2)
$(error top: no partition abstract at $(GROUP_LEF); lay out the partition first)
endif

# Libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x128 fakeram7_2048x39 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(GROUP_LEF)
export ADDITIONAL_GDS = $(GROUP_ABSTRACT)/ivfs_group.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(GROUP_ABSTRACT)/ivfs_group_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(GROUP_ABSTRACT)/ivfs_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(GROUP_ABSTRACT)/ivfs_group_fast.lib

# The platform sets this list after the design's settings are read, so it is
# overridden here. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Outline
# Two rows of partitions with the band between them. The east partitions start
# on a multiple of 0.432 um, where sites (0.054) and M5 tracks (0.048) meet, so
# their pins stay on track, and the channel is the widest such gap under 12 um.
export GROUP_WIDTH := $(word 1,$(GROUP_SIZE))
export GROUP_HEIGHT := $(word 2,$(GROUP_SIZE))
export BAND_HEIGHT = 174.96
# A strip of 15 rows along the north and south edges, outside the partitions,
# holds the buffers of the ports on those edges next to their pins.
export PORT_STRIP = 4.05
CHANNEL_MAX = 12.0
export EAST_X := $(shell awk 'BEGIN { printf "%.3f", int(($(GROUP_WIDTH) + $(CHANNEL_MAX)) / 0.432) * 0.432 }')
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", $(EAST_X) + $(GROUP_WIDTH) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", 2 * ($(GROUP_HEIGHT) + $(PORT_STRIP)) + $(BAND_HEIGHT) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# Power grid
# M8 straps across the block, VDD centred at the offset and VSS one width and
# spacing above it. The partition's abstract cuts its supply stripes between
# these straps (see the partition's view rule), so they are read from here.
export M8_STRAP_WIDTH = 1.6
export M8_STRAP_SPACING = 1.1
export M8_STRAP_PITCH = 5.4
# The offset makes the straps symmetric about the band's centre line, so that
# the mirrored partition copies meet the same straps. The straps nearest the
# die's edges stand half outside it and are cut at the edge.
export M8_STRAP_OFFSET = 3.24
# M9 straps in VDD and VSS pairs, a VDD strap centred M9_STRAP_OFFSET from
# each bump column. The pitch divides the bump pitch, so that every pad covers
# three straps of each rail.
export M9_STRAP_WIDTH = 1.4
export M9_STRAP_SPACING = 1.1
export M9_STRAP_PITCH = 5.0
export M9_STRAP_OFFSET = -6.25

# Floorplan
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export ZONE_WIDTH = 70
export MASK_CHANNEL = 9.72
export MASK_GAP = 0.216
export DIRECTORY_CHANNEL = 8.64
export STREAM_CHANNEL = 21.6
# Columns of rows at the band's west and east ends, between the die's edge
# and the end macros, for the buffers of the DMA bus's ports
export DMA_WEST_COLUMN = 4.32
export DMA_EAST_COLUMN = 4.32
export DMA_REGION_WIDTH = 24.0
export DMA_REGION_HEIGHT = 120.0
# Width of the cell-free column along the H trunk in the south channel
export HTREE_COLUMN = 4.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7
export PORT_PITCH = 0.128
export DMA_PORT_PITCH = 0.256

# Scan
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
# The DMA stages' flops form chains of their own on scan_dma_in and
# scan_dma_out, under scan_dma_en, so that a shift of the engine leaves the bus
# alone.
export SCAN_CHAINS = clk:32-35 reg_clk:36 clk:0-3:dma
export SCAN_SET_dma = scan_dma_en scan_dma_in scan_dma_out
export SCAN_FLOPS_dma = u_dma_*
export SCAN_EXCLUDE = *u_stage1* *u_stage2* *u_stage3* *u_isolate*
export SCAN_KEEP_OFF_END = *u_stage*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# Taps and power grid
export TAPCELL_TCL = $(COMMON_DIR)/taps.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export BUMP_PITCH = 40.0
export BUMP_SIZE = 16.0
export POST_PDN_TCL = $(TOP_DIR)/bumps.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final_report.tcl
# The final report's hook swaps the first buffer behind each input pin whose
# setup slack in the layout's count lies under PORT_SWAP_SLACK to LVT, and the
# register at the far end of each port path that does, where hold keeps
# PORT_SWAP_HOLD_MARGIN (ps) after the swap. The route repair can leave an
# input with a wide fanout (dma_east_ready) about 40 ps short of its budget,
# which the layout tightens by 45 ps, so such an input can miss the 20 ps port
# margin without the swaps.
export PORT_SWAP_SLACK = 0
export PORT_SWAP_HOLD_MARGIN = 5
export BUMP_MAP = $(TOP_DIR)/bumps.toml

# Placement
# GROUP_INSERTION, the partitions' internal clock insertion at SS in ps, is
# the ideal latency of the top's sinks before the H-tree while the partition's
# view has no tree of its own (see clock_model.tcl).
export GROUP_INSERTION = 345
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/clock_model.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/clock_model.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
# Ports on the north and south edges lie 200 um from the band, and the repairs
# leave port buffers as they are, so every port gets a strong one, which drives
# the wire over the partition.
export PORT_BUFFER = BUFx4f_ASAP7_75t_R
# Every port's buffer is fixed next to its pin before global placement, in the
# strips along the north and south edges and in the columns at the band's
# ends, so the stock port buffering is turned off.
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_REACH = 10.0
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_setup.tcl
# The constraints leave scan_en free in the layout, so that repair buffers its
# net. Held by case analysis, it reached its 10,000 loads unbuffered and sign-off
# read 5.7 ns of slew on it.
export SDC_SCAN_EN_FREE = 1
# The layout's budgets at the core ports are tighter than the delivered ones,
# so that every port keeps 20 ps under both the plain-number constraints and
# flat timing. The layout credits an output with the clock path that its
# register shares with a reference register of the top, which the plain
# numbers do not. The route repair can leave an input short of its tightened
# budget, which the final report's hook mends (see PORT_SWAP_SLACK).
export SDC_INPUT_MARGIN = 45
export SDC_OUTPUT_MARGIN = 85
# Bound on the reset pins' paths in the layout, in ps, under the clock's
# insertion at their synchronizers (see the constraints)
export SDC_RESET_BOUND = 500
export TNS_END_PERCENT = 100
export FUNC_SDC = $(PROJECT_ROOT)/constraints/ivfs_top_func.sdc
export TIMING_SDC = $(TOP_DIR)/ideal_clock.sdc

# Clock tree
# The H-tree is built ahead of the tree builder, which then fills only the
# branch of the top's own sinks, the nets behind clock gates and reg_clk. The
# H uses the tree builder's own buffer family, so that both scale alike
# between corners.
export PRE_CTS_TCL = $(TOP_DIR)/htree.tcl
export HTREE_BUFFER = BUFx12f_ASAP7_75t_L
# The final report's hook swaps the trunk, which every sink of clk shares, to
# the SLVT twin of that buffer. With LVT trunk cells the partitions' latest
# registers came 659.5 ps after the pin at SS, over the 650 ps insertion.
# The SLVT cells are read in that hook alone, so that no other step uses them.
export HTREE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export HTREE_TRUNK_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export HTREE_TRUNK_LIBS = slow:$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	fast:$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
# The merge places the trunk's SLVT cells by their LEF, which the final step
# alone reads. Without it the merge placed the flipped ones by their GDS
# outline, and sign-off's LVS found two trunk cells off their places (S27).
ifeq ($(LAYOUT_FINISH),1)
export ADDITIONAL_LEFS += $(HTREE_TRUNK_LEF)
endif
export HTREE_SEGMENT = 150
export HTREE_TAP_SPREAD = 15
export CLOCK_MAX_SKEW = 40
# The partitions' internal insertion at FF in ps, for views without a tree.
# The routed partition's fast view gives 217 ps against 345 ps at SS.
export GROUP_INSERTION_FAST = 217
# Clock pin load of a partition with its own tree, in fF (one BUFx12f input
# and its stub), for views written before that tree existed
export GROUP_CLOCK_PIN_CAP = 3.0
# The branch of the top's sinks is delayed by a chain of HTREE_BUFFER cells,
# BRANCH_STAGES_MAX at most, whose wire is set so that the sinks meet the
# partitions' registers at both corners.
export BRANCH_STAGES_MAX = 12
export BRANCH_SPAN_MAX = 120
export BRANCH_TOLERANCE = 10
# reg_clk is delayed by a chain of the same cells, REG_CLK_STAGES_MAX at most,
# to the top's registers, on the branch's spans and tolerance.
export REG_CLK_STAGES_MAX = 40

# Timing repair after the tree
# The port budgets count from the tree's mean arrival, so timing is repaired
# in the hook once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
# Hold is also repaired under the shift constraints, after the tree and after
# routing.
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/ivfs_top_shift.sdc
# The port margin is carried by the budgets above alone, so repair aims at the
# partition's margin.
export SETUP_SLACK_MARGIN = 10
# The inputs go straight to registers, so their hold is made of buffers, and
# each ps of hold margin at FF costs two to three ps of setup at SS there.
export HOLD_SLACK_MARGIN = 5
# Cap on the hold buffers of one repair call, in percent of the instances,
# held under the specification's 7% of cell area. At 8% of the instances the
# tree step's call took 4.7% of the cell area with the four-cycle heap banks,
# whose partition views moved the top's tree, and at 6% it stopped at the cap.
export HOLD_BUFFER_PERCENT = 8

# Global route
# The stock repair after global routing reads the constraints as the tree step
# wrote them, so the hook repairs instead, on constraints read again.
export SKIP_INCREMENTAL_REPAIR = 1
# M7 over the H trunk keeps half its capacity, over 0.6 um on each side of
# the trunk
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
export HTREE_M7_ADJUSTMENT = 0.5
export HTREE_M7_HALF_WIDTH = 0.6
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl
# The repair after global routing times the wires as placed. The global
# routes put the tree's upper nets that also reach a clock gate partly on M2
# to M5, where the detailed router takes M6 and M7, and their estimate made
# the west quarter's registers about 25 ps later at FF than extraction does.
# Hold repair then padded every DMA input there, and the padding cost those
# inputs their setup budget. The placement estimate prices the tree on M6
# and M7 and came within 2 ps of extraction on those nets.
export GRT_REPAIR_ESTIMATE = placement
# Clock nets above the leaves stay on M6 and M7, with the H.
export MIN_CLK_ROUTING_LAYER = M6
# The global route and the detailed route stop if a net of the H has more
# than HTREE_STRAY_MAX um of wire below M6 farther than HTREE_STUB_REACH um
# from its pins.
export HTREE_STUB_REACH = 2.0
export HTREE_STRAY_MAX = 1.0

# Detailed route
# After its repairs the route ECO repairs setup once more on the contract's
# port budgets, where the internal paths that sign-off counts come first.
export ROUTE_CONTRACT_SETUP = 1
# That repair aims at the port margin of flat timing, which reads the port
# paths within a few ps of the layout once the estimates foretell extraction.
export ROUTE_CONTRACT_MARGIN = 20
# Sign-off reads the slew of a long net up to 1.5 times the layout's (net21680,
# 220 um over a partition: 233 ps in the layout, 343.9 ps in sign-off, S27),
# so the route ECO keeps every slew under 200 ps, against the 320 ps limit.
export ROUTE_MAX_SLEW = 200
# The hook before the fillers runs on the routed database, after the route ECO.
export PRE_FILLCELL_TCL = $(TOP_DIR)/pre_fillcell.tcl
