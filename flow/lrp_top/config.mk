export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lrp_top
export DESIGN_NICKNAME = lrp_top

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
export LEVEL_SCRIPTS := $(LEVEL_DIR)
KIT_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_1P_256x32_c2_bm_bist \
         RM_IHPSG13_2P_256x32_c2_bm_bist

# Partition views from the routed partition (the placed one in CI), and the derived aged corner
RX_VIEWS ?= $(PROJECT_DIR)/build/lrp_rx/views
export RX_VIEWS
GRADE_DIR ?= $(WORK_HOME)/grade

# SYNTHESIS
# The partition's RTL stays out: lrp_rx is a black box taken from its Liberty view.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lrp_pkg.sv \
                       $(PROJECT_DIR)/rtl/lib_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/lib_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/lib_sync.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top_*.sv)) \
                       $(PROJECT_DIR)/rtl/lrp_top.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/lrp_top.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140
export REMOVE_ABC_BUFFERS = 1

# MACROS AND CORNERS
# The kit's SRAM Liberty is used throughout, since the platform's copy of the 256x64 view
# gives A_DOUT a max_capacitance of 6.4e-14 pF (RSZ-0169 in repair_design).
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(RX_VIEWS)/lrp_rx.lef
# Until the partition is routed, its LEF abstract stands in for it in the top's GDS.
RX_FINAL_GDS := $(PROJECT_DIR)/build/lrp_rx/results/$(PLATFORM)/lrp_rx/trunk/6_final.gds
RX_GDS ?= $(if $(wildcard $(RX_FINAL_GDS)),$(RX_FINAL_GDS),$(WORK_HOME)/rx_abstract/lrp_rx.gds)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
                        $(RX_GDS)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                         $(RX_VIEWS)/lrp_rx_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(RX_VIEWS)/lrp_rx_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(RX_VIEWS)/lrp_rx_fast.lib
export CORNERS = slow fast aged
export AGED_LIB_FILES = $(GRADE_DIR)/sg13g2_stdcell_aged_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(GRADE_DIR)/$(sram)_aged_1p08V_125C.lib) \
                        $(RX_VIEWS)/lrp_rx_aged.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export OUTLINE_ASPECT = 0.5
export START_UTILIZATION = 52
# Core of the outline frozen at RTL freeze (specification, Floorplan)
export FROZEN_CORE_UM = 4246.56 2109.24
export CORE_MARGIN = 10
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export LAYER_RC_TABLE = $(LEVEL_DIR)/layer_rc.txt
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# MACRO AND PIN PLACEMENT
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export RX_CHANNEL = 50
export KS_RAM_CLEARANCE = 60
# The ring pins enter between the log and capture SRAMs: 20 pins at the pin pitch and both
# SRAM halos take about 82 um.
export RING_RAM_GAP = 100
export SRAM_HALO = 12 12
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_ORDER_DIR = $(PROJECT_DIR)/flow/pins
export PIN_PITCH = 2.88

# POWER GRID
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/grid_check.tcl

# PLACEMENT
export SCAN_CHAINS = 4
export SCAN_RING_CHAINS = 1
export SCAN_BAND_HEIGHT = 20
export GPL_TIMING_DRIVEN = 1
# The placer's own congestion estimate stays at 5% of tiles over however far it inflates,
# while the global router finds no overflow on a plain placement, so its routability mode
# is left off.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Every clock gate is cloned for each leaf group of its registers, as in the partition. Left
# whole, the scheduler's gates rooted subtrees of up to 287 registers, and the tree builder
# balanced the whole register tree to their depth, 4.4 ns at aged against 2.8 ns. The
# partitions' clk pins are kept off the tree builder's nets (pre_cts.tcl).
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
# The partition views are written from a partition with its tree and propagated clocks, so
# that their arcs carry its insertion. A placed partition's clk pin carries its whole clock
# net (5.96 pF), which stopped the tree builder with RSZ-0090.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
# The buffers are chosen as in the partition: sg13g2_buf_4 at the leaves, sg13g2_buf_8 above,
# no dummy loads. With the tool's sg13g2_buf_16 throughout, the top's 651 tree buffers drew
# 14.9 of its own 28.3 mW.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/lrp_top.sdc
export GRADE_TCL = $(GRADE_DIR)/grade.tcl
# With the layer table fitted to sign-off's extraction, the tree stage's hold repair at 0.1 ns
# inserts about 230 buffers. At 0.2 ns on the platform's table it inserted 1,766 (top-route-4),
# which crowded one gcell past its tracks and stopped the repair after global routing (GRT-0232).
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export TRUNK_LAYERS = Metal4-Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
# The second round of antenna repair after global routing stopped on GRT-0183 (heap underflow
# on a leaf clock net, rx-route-4), so one round runs there and the router repairs the rest.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
# Placement reads SLEW_MARGIN and CAP_MARGIN too, so global_route.tcl sets them for routing only.
export ROUTE_SLEW_MARGIN = 30
export ROUTE_CAP_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
