# PREREQUISITES
# Tools, kit and Python modules of every later step are checked before the first stage.
.PHONY: prerequisites
prerequisites:
	PYTHON=$(PYTHON) tests/prerequisites.sh

# POST-ROUTE ECO
# Repairs a routed level at sign-off's parasitics and writes it as the ORFS variant eco, for
# lrp_rx and lrp_top alike. The stage fails on any open net or router violation it leaves.
# The views, sign-off, hand-off and layout checks read the eco variant.
ECO_RESULTS = $(CURDIR)/build/$*/results/ihp-sg13g2/$*/eco
.PHONY: eco-%
eco-%: NUM_CORES = 8
# A second round runs on the first one's result when its fresh extraction still shows a
# miss: in the partition, the antenna buffer of the first round added load to a long net
# and took 9 clock gate enables to 0.81 ns of slew at aged.
eco-%: build/%/grade/grade.tcl
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(RESULTS)/5_route.odb ECO_UPSIZE_SLACK=0.15
	if grep -qx violations $(ECO_RESULTS)/eco_status.txt; then \
	  cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_round1.odb; \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_round2 ECO_SOURCE=$(ECO_RESULTS)/6_0_eco_round1.odb \
	    ECO_UPSIZE_SLACK=0.15; \
	fi
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# CLOCK TRUNKS
# Reroutes the repaired level's trunks alone on the trunk layers, then the nets near their
# pins with the trunks held, then any net over the slew limit alone, then any net over the
# antenna rule, first below the trunk layers and then above, and writes the variant trunk. Wiring, vias and the partition's
# clock port change, no cell. Each step is a session of its own, because the detailed router
# keeps its layer range and pin access for the whole session.
TRUNK_RESULTS = $(CURDIR)/build/$*/results/ihp-sg13g2/$*/trunk
TRUNK_REPORTS = $(CURDIR)/build/$*/reports/ihp-sg13g2/$*/trunk
TRUNK_ORFS = $(ORFS) FLOW_VARIANT=trunk run RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_eco.tcl \
  TRUNK_PIN_REACH=3 TRUNK_ROUTE_ITERATIONS=30 TRUNK_DIODE=sg13g2_antennanp
.PHONY: trunk-%
trunk-%: NUM_CORES = 8
trunk-lrp_rx: TRUNK_PORTS = clk
trunk-lrp_top: TRUNK_PORTS =
trunk-lrp_rx: TRUNK_ANTENNA_PLAN = 1:Metal2-Metal3 2:Metal4-Metal5 3:diodes
trunk-lrp_top: TRUNK_ANTENNA_PLAN = 1:Metal2-Metal3 2:Metal4-TopMetal1 3:diodes
trunk-%: build/%/grade/grade.tcl
	rm -rf $(TRUNK_RESULTS) $(TRUNK_REPORTS)
	mkdir -p $(TRUNK_RESULTS) $(TRUNK_REPORTS)
	$(TRUNK_ORFS) RUN_LOG_NAME_STEM=6_0_trunk TRUNK_PHASE=trunks TRUNK_PORTS="$(TRUNK_PORTS)" \
	  TRUNK_SOURCE=$(ECO_RESULTS)/6_final.odb TRUNK_RESULT=$(TRUNK_RESULTS)/6_0_trunk.odb
	$(TRUNK_ORFS) RUN_LOG_NAME_STEM=6_0_trunk_near TRUNK_PHASE=near \
	  TRUNK_SOURCE=$(TRUNK_RESULTS)/6_0_trunk.odb TRUNK_RESULT=$(TRUNK_RESULTS)/6_0_trunk_near.odb
	$(TRUNK_ORFS) RUN_LOG_NAME_STEM=6_0_trunk_slew TRUNK_PHASE=slew \
	  TRUNK_SOURCE=$(TRUNK_RESULTS)/6_0_trunk_near.odb TRUNK_RESULT=$(TRUNK_RESULTS)/6_0_trunk_slew.odb
	source=$(TRUNK_RESULTS)/6_0_trunk_slew.odb; \
	for step in $(TRUNK_ANTENNA_PLAN); do \
	  round=$${step%%:*}; \
	  $(TRUNK_ORFS) RUN_LOG_NAME_STEM=6_0_trunk_antenna$$round TRUNK_PHASE=antenna \
	    TRUNK_ANTENNA_ROUND=$$round TRUNK_ANTENNA_LAYERS=$${step#*:} TRUNK_SOURCE=$$source \
	    TRUNK_RESULT=$(TRUNK_RESULTS)/6_0_trunk_antenna$$round.odb || exit 1; \
	  source=$(TRUNK_RESULTS)/6_0_trunk_antenna$$round.odb; \
	done; \
	$(TRUNK_ORFS) RUN_LOG_NAME_STEM=6_0_trunk_finish TRUNK_PHASE=finish TRUNK_SOURCE=$$source
	cp $(TRUNK_RESULTS)/6_1_fill.sdc $(TRUNK_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(TRUNK_RESULTS)/
	$(ORFS) FLOW_VARIANT=trunk do-6_report do-gds

# LAYOUT
# A level without a GDS is built from synthesis to GDS, then repaired by the ECO stage at
# sign-off's parasitics, and its clock trunks are rerouted on the trunk layers. The top follows
# the finished partition.
RX_BASE_DIR := build/lrp_rx/results/ihp-sg13g2/lrp_rx/base
TOP_BASE_DIR := build/lrp_top/results/ihp-sg13g2/lrp_top/base
RX_ECO_DIR := build/lrp_rx/results/ihp-sg13g2/lrp_rx/eco
TOP_ECO_DIR := build/lrp_top/results/ihp-sg13g2/lrp_top/eco
RX_FINAL_DIR := build/lrp_rx/results/ihp-sg13g2/lrp_rx/trunk
TOP_FINAL_DIR := build/lrp_top/results/ihp-sg13g2/lrp_top/trunk

$(RX_BASE_DIR)/6_final.gds: | prerequisites
	$(MAKE) place-lrp_rx
	$(MAKE) cts-lrp_rx
	$(MAKE) route-lrp_rx
	$(MAKE) final-lrp_rx

$(RX_ECO_DIR)/6_final.gds: $(RX_BASE_DIR)/6_final.gds
	$(MAKE) eco-lrp_rx

$(RX_FINAL_DIR)/6_final.gds: $(RX_ECO_DIR)/6_final.gds
	$(MAKE) trunk-lrp_rx

$(TOP_BASE_DIR)/6_final.gds: $(RX_FINAL_DIR)/6_final.gds
	$(MAKE) abstract-lrp_rx
	$(MAKE) place-lrp_top
	$(MAKE) cts-lrp_top
	$(MAKE) route-lrp_top
	$(MAKE) final-lrp_top

$(TOP_ECO_DIR)/6_final.gds: $(TOP_BASE_DIR)/6_final.gds
	$(MAKE) eco-lrp_top

$(TOP_FINAL_DIR)/6_final.gds: $(TOP_ECO_DIR)/6_final.gds
	$(MAKE) trunk-lrp_top

.PHONY: layout signoff
layout: $(RX_FINAL_DIR)/6_final.gds $(TOP_FINAL_DIR)/6_final.gds

# SIGN-OFF
# The command runs at both levels, then the project's own checks. Every step runs, and the
# target fails at the end if any step failed. Under make -j2 the partition's sign-off runs
# beside the top's flow, and the top's levels check reads its verdict afterwards.
.PHONY: signoff-lrp_rx
signoff-lrp_rx: prerequisites $(RX_FINAL_DIR)/6_final.gds grade
	tests/signoff.sh partition

signoff: prerequisites signoff-lrp_rx $(TOP_FINAL_DIR)/6_final.gds grade
	$(MAKE) abstract-lrp_rx
	tests/signoff.sh top

# LAYOUT CHECKS
.PHONY: trunk-report-% tm2-spacing ir-sum test-layout-checks
trunk-report-lrp_rx: CLOCKS = --clock clk
trunk-report-lrp_rx: FINAL_DB = $(RX_FINAL_DIR)/6_final.odb
trunk-report-lrp_top: CLOCKS = --clock clk --clock ring_clk
trunk-report-lrp_top: FINAL_DB = $(TOP_FINAL_DIR)/6_final.odb
trunk-report-%:
	mkdir -p build/$*/reports
	$(OPENROAD) -python -exit tests/trunk_report.py --odb $(FINAL_DB) $(CLOCKS) \
	  --report build/$*/reports/trunk_report.txt

# The trunk stage against the routed level it starts from, which may differ in metal only
.PHONY: metal-only-%
metal-only-%:
	mkdir -p build/$*/reports
	$(OPENROAD) -python -exit -threads 1 tests/metal_only.py \
	  --before build/$*/results/ihp-sg13g2/$*/eco/6_final.odb \
	  --after build/$*/results/ihp-sg13g2/$*/trunk/6_final.odb \
	  --report build/$*/reports/metal_only.txt

# Every register on the clock root it had at placement, clock gate clones counted as their gate
.PHONY: clock-roots-%
clock-roots-lrp_rx: FINAL_DB = $(RX_FINAL_DIR)/6_final.odb
clock-roots-lrp_top: FINAL_DB = $(TOP_FINAL_DIR)/6_final.odb
clock-roots-%:
	$(PYTHON) tests/clock_roots.py --placed build/$*/results/ihp-sg13g2/$*/base/3_place.odb \
	  --final $(FINAL_DB) --openroad $(OPENROAD) --self-test

tm2-spacing:
	mkdir -p build/lrp_top/reports
	$(or $(PYTHON_EXE),$(PYTHON)) tests/tm2_spacing.py --gds $(TOP_FINAL_DIR)/6_final.gds \
	  --report build/lrp_top/reports/tm2_spacing.txt

ir-sum:
	mkdir -p build/lrp_top/reports
	$(PYTHON) tests/ir_sum.py --partition $(RX_SIGNOFF) --top $(TOP_SIGNOFF) \
	  --report build/lrp_top/reports/ir_sum.txt

test-layout-checks:
	$(PYTHON) -m pytest -q tests/test_layout_checks.py

# FLAT CHECKS ACROSS THE HIERARCHY
# Sign-off's netlists and parasitics of both levels, timed flat at every corner and mode. The
# sessions run once under flat-checks and are judged again for skew and clock slew.
FLAT_OUT = build/hier_checks/signoff
TOP_SIGNOFF ?= build/signoff/lrp_top
RX_SIGNOFF ?= build/signoff/lrp_rx
FLAT_CORNERS = slow_1p08V_125C aged_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_LIBS = \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C,--lib $(corner)=$(KIT_LIB_DIR)/sg13g2_stdcell_$(corner).lib \
    $(foreach sram,$(FLAT_SRAMS),--lib $(corner)=$(SRAM_LIB_DIR)/$(sram)_$(corner).lib)) \
  --lib fast_1p32V_m40C=$(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(FLAT_SRAMS),--lib fast_1p32V_m40C=$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib) \
  $(foreach lib,sg13g2_stdcell $(FLAT_SRAMS),--lib aged_1p08V_125C=build/grade/$(lib)_aged_1p08V_125C.lib)
FLAT_ARGS = --top-netlist $(TOP_SIGNOFF)/layout/final.v --block-netlist $(RX_SIGNOFF)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),--top-spef $(corner)=$(TOP_SIGNOFF)/parasitics/$(corner).spef \
    --block-spef $(corner)=$(RX_SIGNOFF)/parasitics/$(corner).spef) \
  --sdc func=constraints/lrp_top.func.sdc --sdc shift=constraints/lrp_top.shift.sdc $(FLAT_LIBS)

.PHONY: flat-checks test-hier-checks
flat-checks:
	mkdir -p $(FLAT_OUT)
	status=0; \
	$(PYTHON) tests/flat_timing.py $(FLAT_ARGS) --out $(FLAT_OUT) > $(FLAT_OUT)/flat_timing.txt || status=1; \
	$(PYTHON) tests/hier_skew.py --sessions $(FLAT_OUT) > $(FLAT_OUT)/hier_skew.txt || status=1; \
	$(PYTHON) tests/clock_slew.py --sessions $(FLAT_OUT) > $(FLAT_OUT)/clock_slew.txt || status=1; \
	cat $(FLAT_OUT)/flat_timing.txt $(FLAT_OUT)/hier_skew.txt $(FLAT_OUT)/clock_slew.txt; \
	exit $$status

test-hier-checks:
	$(PYTHON) -m pytest -q tests/test_hier_checks.py
