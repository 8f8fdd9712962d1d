export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lrp_rx
export DESIGN_NICKNAME = lrp_rx

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
KIT_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lrp_pkg.sv \
                       $(PROJECT_DIR)/rtl/lib_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/lib_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/lib_sync.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/rx_*.sv)) \
                       $(PROJECT_DIR)/rtl/lrp_rx.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/lrp_rx.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140
export REMOVE_ABC_BUFFERS = 1

# MACROS AND CORNERS
# The platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF,
# which stops repair_design (RSZ-0169). The kit's own copy is the same apart from 0.064 pF.
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
# The aged corner is made from the slow one by the Makefile before any stage runs.
export CORNERS = slow fast aged
export AGED_LIB_FILES = $(WORK_HOME)/grade/sg13g2_stdcell_aged_1p08V_125C.lib \
                        $(WORK_HOME)/grade/$(SRAM)_aged_1p08V_125C.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export OUTLINE_ASPECT = 1.2
export START_UTILIZATION = 52
# Core of the outline frozen at RTL freeze (specification, Floorplan)
export FROZEN_CORE_UM = 913.92 1099.98
export CORE_MARGIN = 10
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export LAYER_RC_TABLE = $(LEVEL_DIR)/layer_rc.txt
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PIN_SOUTH_WEST = $(PROJECT_DIR)/flow/pins/afe_order.txt sched_* cfg_* rst_n test_mode scan_en scan_in*
export PIN_SOUTH_CENTRE = clk
export PIN_SOUTH_EAST = scan_out* res_* fp_* prof_*
export PIN_EDGE_INSET = 10
export PIN_LAYER = Metal2

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export SRAM_HALO = 12 12
export SRAM_WEST = *u_seg_ram0
export SRAM_EAST = *u_seg_ram1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# POWER GRID
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_check.tcl

# PLACEMENT
export SCAN_CHAINS = 4
export SCAN_BAND_HEIGHT = 20
# Timing-driven global placement: without it the partition's worst path ran from
# u_first_path.search_idle at the south edge to the bank read logic 760 um north and back
# to u_profile.fetch_data[6] beside its start, through two runs of five repeaters (closing
# run, -0.005 ns at aged). With it, the repair at global route reached its 0.35 ns margin
# (+0.354 ns against +0.197 ns, rx-s5 and rx-s4), for 5% less global-route wire and
# 2.5 minutes more placement.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# Every clock gate driving more than one leaf group is cloned by placement before the tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/gate_split.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
# Leaf buffers are sg13g2_buf_4 and every upper stage an sg13g2_buf_8. Left to itself the
# tree builder took sg13g2_buf_16 for all 1,551 buffers, which drew 17.6 of the partition's
# 35.3 mW. A leaf of eight register clock pins reaches 65 ps at typical on sg13g2_buf_4
# against the 150 ps limit, and sg13g2_buf_2 reached 223 ps. Upper stages of sg13g2_buf_4
# doubled the skew, so they stay at sg13g2_buf_8 (runs/power_1_2.rst, tree trials). Dummy
# loads only balanced branches that the buffer sizes already balance, so none are inserted.
# The tree is built without the tool's own root rule and gets the derived trunk rule once
# timing is repaired, because repair_timing can stop on rule-carrying clock nets (ODB-0445).
# CTS_ARGS replaces the three settings above, so they are repeated as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/lrp_rx.sdc
export GRADE_TCL = $(WORK_HOME)/grade/grade.tcl
export HOLD_SLACK_MARGIN = 0.05
# Repair after global routing never reaches the margin, so the margin sets how hard it works.
# At 0.35 ns it ended at +0.144 ns on the aged corner and sign-off read +0.048 (rx-route-3); at
# 0.2 ns it ended at +0.115 and sign-off read -0.081 (rx-route-4).
export SETUP_SLACK_MARGIN = 0.35

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export TRUNK_LAYERS = Metal4-Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
# The second round of antenna repair after global routing stopped on GRT-0183 (heap underflow
# on a leaf clock net, rx-route-4), so one round runs there and the router repairs the rest.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
# Placement reads SLEW_MARGIN and CAP_MARGIN too, so global_route.tcl sets them for routing only.
export ROUTE_SLEW_MARGIN = 30
export ROUTE_CAP_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
