# mda_corr_133, the correlator partition of the 133 MHz grade

# Design
export DESIGN_NAME = mda_corr
export DESIGN_NICKNAME = mda_corr_133
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mda_corr_133.func.sdc

# Libraries
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SURFACE_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(SURFACE_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(SURFACE_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/$(SURFACE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/$(SURFACE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_HOME)/lib/$(SURFACE_SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Synthesis
# The peak finder's end flag and curvature sign are unread, and its mark
# register is constant, until the invalid-mark ECO uses them.
export KEEP_REGISTERS = *peak_end_q* *curv_sign_q* *pk_mark_q*

# Floorplan
# Wide and low, with every pin on the east edge, so that four copies stack in
# one column against the top's west edge. The width puts the routed cell
# area at 52.2% of the free area (doc/spec.rst, section Floorplan budget).
export DIE_AREA = 0 0 1105.92 540.54
export CORE_AREA = 9.6 7.56 1096.32 532.98
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/hooks/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/mda_corr_133/pins.tcl
export MACRO_PLACE_HALO = 5 5
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mda_corr_133/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/mda_corr_133/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/hooks/scan_stitch.tcl
export SCAN_CHAINS = clk:0,1,2,3
export SCAN_MAX_LENGTH = 600
# Spare clusters go in after global placement, the first beside the mark
# register at the peak port (doc/spec.rst, section Spare cells).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/spares.tcl
export SPARE_REACH = 140
export SPARE_CLOCK = clk
# Sites at placement are held 5 um inside the routed check's 150 um, for
# the drift of legalization
export SPARE_REACH_LIMIT = 145
export SPARE_MAX_CLUSTERS = 19
export SPARE_ANCHORS = u_peak.pk_mark_q*
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/check_design.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too. The SRAM's clock pin joins
# the tree after it is built, and timing is repaired in the hook once the SDC
# has been read again against the tree. The tree is balanced, with no skew on
# purpose, and its leaves are buf_4 cells that drive up to eight sinks; left
# to choose, the builder took buf_2 leaves with four sinks each and a latency
# of 1.7 ns, which the top's tree must then match.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_MAX_SKEW = 0
export CTS_SINK_BUFFER = sg13g2_buf_4
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/mda_corr_133/sram_clock_off.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export TIMING_SDC = $(PROJECT_ROOT)/constraints/mda_corr_133.func.sdc
export HOLD_SLACK_MARGIN = 0.1
# SRAM inputs are repaired further still, for the swing of the SRAM's hold
# tables with the edges that routing gives and for the model itself.
export SRAM_HOLD_MARGIN = 0.30
# The surface SRAM's clock leads the registers around it by 0.8 ns, not 0.5,
# for its read at 7.5 ns (doc/spec.rst, section The 133 MHz grade).
export SRAM_CLOCK_LEAD = 0.8

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hooks/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Decap cells break the kit's rule M1.b, so rows are filled with plain fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
