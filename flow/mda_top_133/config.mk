# mda_top_133, the top level of the 133 MHz grade

# Design
export DESIGN_NAME = mda_top
export DESIGN_NICKNAME = mda_top_133
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mda_top_133.func.sdc
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/mda_top_133

# Libraries
# The partition is a hard macro with the views that its own flow writes, one
# corner to a session. CORR_VIEWS may point elsewhere while it is open.
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
CORR_VIEWS ?= $(PROJECT_ROOT)/build/mda_corr_133/views
CORR_GDS ?= $(PROJECT_ROOT)/build/mda_corr_133/final.gds
# CI synthesizes the top before the partition has any view (CORR_VIEWS =
# none), and the partitions are then black boxes without arcs.
corr_view = $(if $(filter none,$(CORR_VIEWS)),,$(CORR_VIEWS)/$(1))
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(BANK_SRAM).lef $(call corr_view,mda_corr_133.lef)
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(BANK_SRAM).gds $(CORR_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib $(call corr_view,mda_corr_133_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib $(call corr_view,mda_corr_133_fast.lib)
export ADDITIONAL_TYP_LIBS = $(SRAM_HOME)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib $(call corr_view,mda_corr_133_typ.lib)
export CORNERS = slow fast
# A new outline or new timing views of the partition restart the top from
# its floorplan, or from its tree.
MACRO_LAYOUT_VIEWS = $(CORR_VIEWS)/mda_corr_133.lef
MACRO_TIMING_VIEWS = $(foreach corner,slow typ fast,$(CORR_VIEWS)/mda_corr_133_$(corner).lib)

# Synthesis
# The partitions are black boxes, timed through their views in the flow.
export SYNTH_BLACKBOXES = mda_corr

# Floorplan
# An L: the rectangle W x H without its north-east quarter, where the
# neighbouring corner-turn buffer sits. The partitions stand in one column
# against the west edge and the bank block under the notch, with one logic
# strip between them. H is set by the column, and W by 53% utilization
# (doc/spec.rst, section Floorplan). The core keeps the same margin from
# every edge, the notch's included.
DIE_WIDTH = 2815.68
DIE_HEIGHT = 2226.42
CORE_MARGIN_X = 11.52
CORE_MARGIN_Y = 11.34
export DIE_AREA = $(shell awk 'BEGIN { w = $(DIE_WIDTH); h = $(DIE_HEIGHT); \
  printf "0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f", w, w, h / 2, w / 2, h / 2, w / 2, h, h }')
export CORE_AREA = $(shell awk 'BEGIN { w = $(DIE_WIDTH); h = $(DIE_HEIGHT); x = $(CORE_MARGIN_X); y = $(CORE_MARGIN_Y); \
  printf "%.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f", \
  x, y, w - x, y, w - x, h / 2 - y, w / 2 - x, h / 2 - y, w / 2 - x, h - y, x, h - y }')
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# The floorplan script places every macro and its halo, so the macro placer
# keeps no halo of its own around them.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
# The top's logic sits closer to its connections at 0.70 than at 0.60.
export PLACE_DENSITY = 0.70
# The chains are stitched after global placement, so that their wiring does
# not pull on it. Stitched before it, as in the partition, they left six gcell
# edges over capacity beside the bank column.
# The spare clusters follow the chains, so that no spare flop joins one.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/stitch_and_spares.tcl
export SCAN_CHAINS = clk:0,1,2,3,4,5,6,7 rp_clk:8
export SCAN_MAX_LENGTH = 600
export SCAN_SYNC_FIRST = *.stage1$$* *_sync.meta$$*
export SPARE_REACH = 130
export SPARE_CLOCK = clk
# Sites at placement are held 3 um inside the routed check's 150 um, for
# the drift of legalization, which was 2.6 um at the released top (142.5 um
# placed, 145.1 routed). With the grade's clock gates the registers place
# differently, and 34 sites leave one 149.8 um away however the greedy
# cover's reach is chosen. A 35th cluster, with sites exchanged while that
# shortens the longest distance, brings it to 146.1 um. The share is then
# about 1.97%, inside the 2% bound by about 6 cells.
export SPARE_REACH_LIMIT = 147
export SPARE_MAX_CLUSTERS = 35
export SPARE_SWAP = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/check_design.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too. The banks' clock pins join
# the tree after it is built, and timing is repaired in the hook once the SDC
# has been read again against the tree. The partitions' views carry their
# own insertion delay, which the tree builder balances against.
# The tree is balanced, with no skew on purpose, and its leaves are buf_4
# cells that drive up to eight sinks. Left to choose, the builder took
# buf_2 leaves with four sinks each once the spares were in: 900 leaves at
# the top and 1.7 ns in the partition, which put the top at 54.1%.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_MAX_SKEW = 0
export CTS_SINK_BUFFER = sg13g2_buf_4
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/sram_clock_off.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
# The chains are stitched after the flow buffers its ports, so the hook
# buffers the port nets that still reach a cell other than a buffer.
export BUFFER_BARE_PORTS = 1
export TIMING_SDC = $(PROJECT_ROOT)/constraints/mda_top_133.func.sdc
# Hold into the banks' inputs needs margin at the slow corner.
export HOLD_SLACK_MARGIN = 0.1
# SRAM inputs are repaired further still, for the swing of the SRAM's hold
# tables with the edges that routing gives and for the model itself.
export SRAM_HOLD_MARGIN = 0.30
# The banks' clocks lead the registers around them by 0.8 ns, not 0.5, for
# their reads at 7.5 ns (doc/spec.rst, section The 133 MHz grade).
export SRAM_CLOCK_LEAD = 0.8
# The lead also counts from the earliest register that captures a bank's
# read, since some read registers hang on near leaves up to 0.3 ns ahead
# of the launching registers' mean, which left bank 6's read at +0.39 ns.
export SRAM_LEAD_READS = 1
# Each bank clock hangs on the tree through a buffer of its own. Hung on the
# tree net straight, the banks' pins loaded weak leaf drivers and put the bank
# registers up to 0.46 ns behind the tree's mean (port skew, release 1.1).
export SRAM_CLOCK_TAP = sg13g2_buf_4
# In shift the reset ports reach their synchronizers' flops directly, where
# removal is checked; the functional SDC holds those paths false for hold.
export RESET_PORTS = rst_n rp_rst_n
export RESET_SYNCHRONIZERS = u_core_reset u_port_reset
export RESET_REMOVAL_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Decap cells break the kit's rule M1.b, so rows are filled with plain fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The merged GDS must hold each partition's own layout, where the DEF puts it
MACRO_LAYOUT_GDS = $(CORR_GDS)
GDS_CHECK = python3 $(TOP_FLOW_DIR)/check_gds.py --block mda_corr=$(CORR_GDS)
# A picture of the routed top under 200 KB: the signal layers at 640 pixels
ROUTED_PICTURE_ENV = LAYOUT_WIDTH=640 LAYOUT_LAYERS="Metal2 Metal3 Metal4 Metal5"
ROUTED_PICTURE_TCL = $(TOP_FLOW_DIR)/picture.tcl
CONGESTION_MAP = $(TOP_FLOW_DIR)/congestion_map.py --adjust Metal2=0.3 --adjust Metal3=0.3 \
  --adjust Metal4=0.15 --adjust Metal5=0.15
