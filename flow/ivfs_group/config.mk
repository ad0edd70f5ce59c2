# Partition layout settings

export DESIGN_NAME = ivfs_group
export DESIGN_NICKNAME = ivfs_group
export PLATFORM = asap7

LEVEL_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# Libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings are read, so it is
# overridden here. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Floorplan
# The outer edge, away from the pins, is 4.05 um lower than the band's half
# height would give, so that the top keeps a strip of rows along its north and
# south edges for the port buffers.
export DIE_AREA = 0 0 285.12 219.51
export CORE_AREA = 1.08 2.16 284.04 218.43
export LANE_CHANNEL = 18.5
export LANE_MID_CHANNEL = 19.9
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export REGIONS_TCL = $(LEVEL_DIR)/regions.tcl
export PIN_STRIP_HEIGHT = 20.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.3
export MACRO_PLACE_HALO = 1 1
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PIN_PITCH = 0.144

# Scan
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk:0-7
export SCAN_EXCLUDE = *u_stage1* *u_stage2* *u_stage3*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y
export SCAN_COLUMN_WIDTH = 8.0

# Taps and power grid
export TAPCELL_TCL = $(COMMON_DIR)/taps.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export M5_STRAP_PITCH = 2.7

# Placement
# The constraints leave scan_en free in the layout, so that repair buffers its
# net and repairs hold on the shift paths too.
export SDC_SCAN_EN_FREE = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/repair_setup.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The tree is built with a bound on skew and no useful skew, so that the port
# registers stay near the mean arrival that the port budgets count from. The
# bound is the top's, 20 ps inside the partition's 60 ps. Its buffers are LVT:
# with the RVT family that the tree builder takes by default, insertion was
# 475 to 518 ps at SS, against 368 to 395 ps with these.
export CLOCK_MAX_SKEW = 40
export CTS_ARGS = -sink_clustering_enable -clone_clock_gates -max_skew $(CLOCK_MAX_SKEW) \
	-buf_list "BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export FUNC_SDC = $(PROJECT_ROOT)/constraints/ivfs_group_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/ivfs_group_shift.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
# Cap on the hold buffers of one repair call, in percent of the instances,
# held under the specification's 7% of cell area. One call adds at most about
# 1,500 buffers, a sixth of the cap, so the cap does not bind.
export HOLD_BUFFER_PERCENT = 6

# Global route
# The flow's own repair after global routing is replaced by the hook, which
# reads the functional constraints again before it repairs.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl

# Route
# Hold repair at the route step may spend setup slack down to this step's
# setup margin. It is 20 ps here, the partition's setup target in sign-off,
# because with 10 ps the repair of ten hold misses took the setup slack from
# 27.7 ps to 2.9 ps. Hold is repaired to 7 ps in shift mode, because
# sign-off's extraction reads the short scan paths up to 3 ps below the
# layout's, and with no margin one of them read 4.9 ps.
export ROUTE_SETUP_SLACK_MARGIN = 20
export ROUTE_SHIFT_HOLD_MARGIN = 7
# Functional hold is repaired to 12 ps at this step, because sign-off reads
# the input paths from code_data about 6 ps below the layout at FF (+3.2 ps
# against +9.1 ps with 9 ps here). The constraints count those inputs from a
# register at the mean arrival, which the layout picks with both corners
# loaded and sign-off at FF alone. The repair stops near 10.5 ps under the
# 20 ps setup floor.
export ROUTE_HOLD_SLACK_MARGIN = 12
# The shift repair goes first, because it sees no functional setup, and on
# the drain's output registers, whose data path from drain_out_ready is short
# in both modes, its padding took setup to -6.1 ps. The functional repair then
# mends setup under the 20 ps floor.
export ROUTE_SHIFT_REPAIR_FIRST = 1

# Reports
export TIMING_SDC = $(PROJECT_ROOT)/constraints/ivfs_group_func.sdc
