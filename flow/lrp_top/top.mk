TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_WORK := $(TOP_PROJECT_DIR)/build/lrp_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/lrp_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/lrp_top/base
TOP_THREADS ?= 4
TOP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
  WORK_HOME=$(TOP_WORK) RX_VIEWS=$(RX_VIEWS) NUM_CORES=$(TOP_THREADS)

TOP_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TOP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist
RX_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# AGED CORNER
# Derived from the kit's SRAM Liberty, not the platform's copy (see config.mk). The rule
# also answers to the path relative to the project, ahead of any pattern rule there, since
# the top's slow corner lists the partition's view, which is aged separately.
TOP_GRADE := $(TOP_WORK)/grade
$(sort $(TOP_GRADE)/grade.tcl $(patsubst $(CURDIR)/%,%,$(TOP_GRADE)/grade.tcl)): \
    $(TOP_PROJECT_DIR)/flow/grade/derive_grade.py
	python3 $< --out $(TOP_GRADE) --lib $(TOP_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach sram,$(TOP_SRAMS),--lib $(TOP_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)

# PARTITION VIEWS
# The views follow the routed partition whenever it is newer, and stand as they are while
# the partition is being rebuilt. CI gives the globally placed partition instead. Each corner
# is written in an OpenROAD session of its own, because with several corners loaded every
# view gets the slow clock-to-output, which hides hold misses at the top.
RX_WORK := $(TOP_PROJECT_DIR)/build/lrp_rx
RX_DB ?= $(RX_WORK)/results/ihp-sg13g2/lrp_rx/trunk/6_final.odb
RX_SDC ?= $(TOP_PROJECT_DIR)/constraints/lrp_rx.sdc
RX_VIEWS ?= $(RX_WORK)/views
RX_CORNERS := slow aged typ fast
RX_LIBS_slow := $(TOP_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(TOP_SRAM_LIB)/$(RX_SRAM)_slow_1p08V_125C.lib
RX_LIBS_aged := $(TOP_GRADE)/sg13g2_stdcell_aged_1p08V_125C.lib \
                $(TOP_GRADE)/$(RX_SRAM)_aged_1p08V_125C.lib
RX_LIBS_typ := $(TOP_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(TOP_SRAM_LIB)/$(RX_SRAM)_typ_1p20V_25C.lib
RX_LIBS_fast := $(TOP_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(TOP_SRAM_LIB)/$(RX_SRAM)_fast_1p32V_m55C.lib
RX_VIEW_FILES := $(RX_VIEWS)/lrp_rx.lef $(foreach corner,$(RX_CORNERS),$(RX_VIEWS)/lrp_rx_$(corner).lib)

.PHONY: abstract-lrp_rx
abstract-lrp_rx: $(RX_VIEW_FILES)

$(RX_VIEWS)/lrp_rx.lef: $(wildcard $(RX_DB)) $(TOP_PROJECT_DIR)/flow/scripts/views_lef.tcl
	mkdir -p $(RX_VIEWS)
	CELL=lrp_rx LEVEL_DB=$(RX_DB) VIEWS_DIR=$(RX_VIEWS) \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_PROJECT_DIR)/flow/scripts/views_lef.tcl \
	  > $(RX_VIEWS)/lrp_rx_lef.log 2>&1 || (tail -20 $(RX_VIEWS)/lrp_rx_lef.log; exit 1)

$(RX_VIEWS)/lrp_rx_%.lib: $(wildcard $(RX_DB)) $(RX_SDC) $(TOP_PROJECT_DIR)/flow/scripts/views_lib.tcl $(TOP_GRADE)/grade.tcl
	mkdir -p $(RX_VIEWS)
	CELL=lrp_rx CORNER=$* CORNER_LIBS="$(RX_LIBS_$*)" LEVEL_DB=$(RX_DB) LEVEL_SDC=$(RX_SDC) \
	  VIEWS_DIR=$(RX_VIEWS) \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_PROJECT_DIR)/flow/scripts/views_lib.tcl \
	  > $(RX_VIEWS)/lrp_rx_$*.log 2>&1 || (tail -20 $(RX_VIEWS)/lrp_rx_$*.log; exit 1)

# TOP FLOW
.PHONY: synth-lrp_top floorplan-lrp_top place-lrp_top place-timing-lrp_top
synth-lrp_top: $(RX_VIEW_FILES) $(TOP_GRADE)/grade.tcl
	$(TOP_ORFS) synth
	$(TOP_ORFS) do-synth-report

floorplan-lrp_top: synth-lrp_top
	$(TOP_ORFS) floorplan

# PLACED TIMING
# One session a corner, as sign-off reads it
TOP_LIBS_slow := $(TOP_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib) \
                 $(RX_VIEWS)/lrp_rx_slow.lib
TOP_LIBS_aged := $(TOP_GRADE)/sg13g2_stdcell_aged_1p08V_125C.lib \
                 $(foreach sram,$(TOP_SRAMS),$(TOP_GRADE)/$(sram)_aged_1p08V_125C.lib) \
                 $(RX_VIEWS)/lrp_rx_aged.lib

define top_place_timing
	mkdir -p $(TOP_REPORTS)
	CORNER=$(1) CORNER_LIBS="$(TOP_LIBS_$(1))" RESULTS_DIR=$(TOP_RESULTS) STAGE_DB=3_place.odb \
	  STAGE_NAME=place SDC_FILE=$(TOP_PROJECT_DIR)/constraints/lrp_top.sdc REPORTS=$(TOP_REPORTS) \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_PROJECT_DIR)/flow/scripts/place_timing.tcl \
	  > $(TOP_REPORTS)/place_timing_$(1).log 2>&1 || (tail -20 $(TOP_REPORTS)/place_timing_$(1).log; exit 1)
	grep -E '^(corner|wns|tns|violating)' $(TOP_REPORTS)/place_$(1).txt
endef

place-lrp_top: floorplan-lrp_top
	$(TOP_ORFS) place
	$(call top_place_timing,slow)
	$(call top_place_timing,aged)

place-timing-lrp_top:
	$(call top_place_timing,slow)
	$(call top_place_timing,aged)

# CLOCK TREE, ROUTING AND FINISH
# The do- targets skip ORFS's file dependencies, so that a newer view or RTL file never
# reruns synthesis or placement under the placed database.
.PHONY: cts-lrp_top route-lrp_top final-lrp_top
cts-lrp_top route-lrp_top final-lrp_top: TOP_THREADS = 8

cts-lrp_top: $(TOP_GRADE)/grade.tcl
	$(TOP_ORFS) do-cts

route-lrp_top: $(TOP_GRADE)/grade.tcl
	$(TOP_ORFS) do-route

final-lrp_top: $(TOP_GRADE)/grade.tcl $(TOP_WORK)/rx_abstract/lrp_rx.gds
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

$(TOP_WORK)/rx_abstract/lrp_rx.gds: $(RX_VIEWS)/lrp_rx.lef $(TOP_FLOW_DIR)/abstract_gds.py
	mkdir -p $(dir $@)
	klayout -b -zz -rd lef=$< -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd gds=$@ \
	  -r $(TOP_FLOW_DIR)/abstract_gds.py
