# TIMING REPORTS
# Every level, mode and corner from the routed database with sign-off's parasitics of that
# corner, one OpenROAD session each, run in turn. The parasitics and the flat timing of
# tests/flat_timing.py follow RX_SIGNOFF and TOP_SIGNOFF, which name sign-off's out folders
# (make timing-reports TOP_SIGNOFF=build/so_top4).
REPORTS_OUT ?= build/timing_reports
REPORT_THREADS ?= 3
REPORT_LEVELS = lrp_rx lrp_top
REPORT_MODES = func shift
REPORT_CORNERS = slow_1p08V_125C aged_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RX_SIGNOFF ?= build/signoff/lrp_rx
TOP_SIGNOFF ?= build/signoff/lrp_top
REPORT_KIT_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
REPORT_SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
REPORT_GRADE ?= build/grade
REPORT_RX_VIEWS ?= build/lrp_rx/views
REPORT_TOP_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
REPORT_RX_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

RX_REPORT_DB ?= build/lrp_rx/results/ihp-sg13g2/lrp_rx/trunk/6_final.odb
TOP_REPORT_DB ?= build/lrp_top/results/ihp-sg13g2/lrp_top/trunk/6_final.odb

# Parasitics by corner
$(foreach corner,$(REPORT_CORNERS),\
  $(eval RX_REPORT_SPEF_$(corner) ?= $$(RX_SIGNOFF)/parasitics/$(corner).spef)\
  $(eval TOP_REPORT_SPEF_$(corner) ?= $$(TOP_SIGNOFF)/parasitics/$(corner).spef))

# Liberty by corner
# The kit's fast SRAM views are characterised at -55 C. The aged views are derived from the
# slow ones by flow/grade/derive_grade.py (make grade).
RX_REPORT_LIBS_slow_1p08V_125C ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(REPORT_SRAM_LIB)/$(REPORT_RX_SRAM)_slow_1p08V_125C.lib
RX_REPORT_LIBS_aged_1p08V_125C ?= $(REPORT_GRADE)/sg13g2_stdcell_aged_1p08V_125C.lib \
  $(REPORT_GRADE)/$(REPORT_RX_SRAM)_aged_1p08V_125C.lib
RX_REPORT_LIBS_typ_1p20V_25C ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(REPORT_SRAM_LIB)/$(REPORT_RX_SRAM)_typ_1p20V_25C.lib
RX_REPORT_LIBS_fast_1p32V_m40C ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(REPORT_SRAM_LIB)/$(REPORT_RX_SRAM)_fast_1p32V_m55C.lib
TOP_REPORT_LIBS_slow_1p08V_125C ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(REPORT_TOP_SRAMS),$(REPORT_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib) \
  $(REPORT_RX_VIEWS)/lrp_rx_slow.lib
TOP_REPORT_LIBS_aged_1p08V_125C ?= $(REPORT_GRADE)/sg13g2_stdcell_aged_1p08V_125C.lib \
  $(foreach sram,$(REPORT_TOP_SRAMS),$(REPORT_GRADE)/$(sram)_aged_1p08V_125C.lib) \
  $(REPORT_RX_VIEWS)/lrp_rx_aged.lib
TOP_REPORT_LIBS_typ_1p20V_25C ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(REPORT_TOP_SRAMS),$(REPORT_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib) \
  $(REPORT_RX_VIEWS)/lrp_rx_typ.lib
TOP_REPORT_LIBS_fast_1p32V_m40C ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(REPORT_TOP_SRAMS),$(REPORT_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib) \
  $(REPORT_RX_VIEWS)/lrp_rx_fast.lib

# One session a level, mode and corner, run in turn
report_prefix = $(if $(filter lrp_rx,$(1)),RX,TOP)
report_session = mkdir -p $(REPORTS_OUT)/$(1)/$(2)/$(3) && rm -f $(REPORTS_OUT)/$(1)/$(2)/$(3)/*.rpt && \
  REPORT_LEVEL=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_ROOT=$(CURDIR) \
  REPORT_OUT=$(abspath $(REPORTS_OUT)/$(1)/$(2)/$(3)) \
  REPORT_DB=$(abspath $($(call report_prefix,$(1))_REPORT_DB)) \
  REPORT_SPEF=$(abspath $($(call report_prefix,$(1))_REPORT_SPEF_$(3))) \
  REPORT_LIBS="$(abspath $($(call report_prefix,$(1))_REPORT_LIBS_$(3)))" \
  REPORT_SDC=constraints/$(1).$(2).sdc \
  $(OPENROAD) -no_init -no_splash -exit -threads $(REPORT_THREADS) flow/scripts/timing_reports.tcl \
  > $(REPORTS_OUT)/$(1)/$(2)/$(3)/session.log 2>&1

.PHONY: timing-reports test-timing-summary
timing-reports:
	mkdir -p $(REPORTS_OUT)/flat
	status=0; \
	$(foreach level,$(REPORT_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
	  echo "session $(level) $(mode) $(corner)"; \
	  $(call report_session,$(level),$(mode),$(corner)) \
	    || { tail -5 $(REPORTS_OUT)/$(level)/$(mode)/$(corner)/session.log; status=1; };))) \
	$(PYTHON) tests/flat_timing.py $(FLAT_ARGS) --threads $(REPORT_THREADS) --out $(REPORTS_OUT)/flat \
	  > $(REPORTS_OUT)/flat/flat_timing.txt || status=1; \
	cat $(REPORTS_OUT)/flat/flat_timing.txt; \
	$(PYTHON) tests/timing_summary.py --reports $(REPORTS_OUT) --out $(REPORTS_OUT)/summary.rst || status=1; \
	exit $$status

test-timing-summary:
	$(PYTHON) -m pytest -q tests/test_timing_summary.py

# CLOCK TREE REPORTS
# Tree cells by master, register insertion and skew, and the worst clock slew at register
# clock pins and at every other tree pin, for each level and corner of the routed databases
# with sign-off's parasitics.
TREE_OUT ?= build/tree_reports
TREE_CAP_SCALE = 1.0

.PHONY: tree-reports
tree-reports:
	status=0; \
	$(foreach level,$(REPORT_LEVELS),$(foreach corner,$(REPORT_CORNERS),\
	  mkdir -p $(TREE_OUT)/$(level); \
	  TREE_LIBS="$(abspath $($(call report_prefix,$(level))_REPORT_LIBS_$(corner)))" \
	    TREE_DB=$(abspath $($(call report_prefix,$(level))_REPORT_DB)) \
	    TREE_SPEF=$(abspath $($(call report_prefix,$(level))_REPORT_SPEF_$(corner))) \
	    TREE_SDC=constraints/$(level).func.sdc TREE_CORNER=$(corner) \
	    TREE_OUT=$(TREE_OUT)/$(level)/$(corner).txt \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(REPORT_THREADS) flow/scripts/tree_report.tcl \
	    > $(TREE_OUT)/$(level)/$(corner).log 2>&1 || { tail -5 $(TREE_OUT)/$(level)/$(corner).log; status=1; }; \
	  cat $(TREE_OUT)/$(level)/$(corner).txt || status=1;)) \
	exit $$status

# POWER BREAKDOWN
# Sign-off's workload power of both levels by class, master, unit and register group.
POWER_BREAKDOWN_OUT ?= build/power_breakdown.rst

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) flow/scripts/power_breakdown.py --signoff $(RX_SIGNOFF) --signoff $(TOP_SIGNOFF) \
	  --out $(POWER_BREAKDOWN_OUT)

# HAND-OFF READ-BACK
# Each level's hand-off views are read back as an integrator reads them: the LEF and every
# Liberty in OpenROAD, then the netlist with each corner's SPEF and each mode's SDC in OpenSTA.
HANDOFF_DIR ?= build/handoff
READBACK_OUT ?= build/handoff_readback
READBACK_THREADS ?= 3
STA ?= sta
READBACK_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# The platform's LEF folder lacks the 256x32 SRAMs, so the SRAM LEFs come from the kit.
READBACK_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
READBACK_CELL_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(REPORT_TOP_SRAMS),$(READBACK_SRAM_LEF)/$(sram).lef)
READBACK_CORNERS = slow aged typ fast
READBACK_SRAMS_lrp_rx = $(REPORT_RX_SRAM)
READBACK_SRAMS_lrp_top = $(REPORT_TOP_SRAMS)
READBACK_BLOCKS_lrp_top = lrp_rx

# The top's view carries no clock tree paths, and its straps are joined in line at the die
# edges. The partition's supply pins are reached by vias from the top's TopMetal2 above them.
READBACK_NO_TREE_PATHS = lrp_top
READBACK_SUPPLY_LANES = lrp_top

# Cells of the kit by corner, with each hand-off corner's full name
READBACK_NAME_slow = slow_1p08V_125C
READBACK_NAME_aged = aged_1p08V_125C
READBACK_NAME_typ = typ_1p20V_25C
READBACK_NAME_fast = fast_1p32V_m40C
READBACK_CELLS_slow ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
READBACK_CELLS_aged ?= $(REPORT_GRADE)/sg13g2_stdcell_aged_1p08V_125C.lib
READBACK_CELLS_typ ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
READBACK_CELLS_fast ?= $(REPORT_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
readback_sram_lib = $(if $(filter aged,$(2)),$(REPORT_GRADE)/$(1)_aged_1p08V_125C.lib,\
  $(REPORT_SRAM_LIB)/$(1)_$(if $(filter fast,$(2)),fast_1p32V_m55C,$(READBACK_NAME_$(2))).lib)
readback_libs = $(READBACK_CELLS_$(2)) \
  $(foreach sram,$(READBACK_SRAMS_$(1)),$(call readback_sram_lib,$(sram),$(2))) \
  $(foreach block,$(READBACK_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)

.PHONY: handoff-readback test-handoff-readback
handoff-readback:
	mkdir -p $(READBACK_OUT)
	rm -f $(READBACK_OUT)/results.txt
	status=0; \
	for level in $(REPORT_LEVELS); do \
	  mkdir -p $(READBACK_OUT)/$$level; \
	  READBACK_STAGE=views READBACK_CELL=$$level READBACK_TECH_LEF=$(READBACK_TECH_LEF) \
	    READBACK_CELL_LEFS="$(READBACK_CELL_LEFS)" READBACK_LEF=$(HANDOFF_DIR)/$$level/$$level.lef \
	    READBACK_NO_TREE_PATHS="$(READBACK_NO_TREE_PATHS)" READBACK_SUPPLY_LANES="$(READBACK_SUPPLY_LANES)" \
	    READBACK_LIBS="$(foreach corner,$(READBACK_CORNERS),$(HANDOFF_DIR)/$$level/$${level}_$(corner).lib)" \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(READBACK_THREADS) tests/handoff_readback.tcl \
	    > $(READBACK_OUT)/$$level/views.log 2>&1 || status=1; \
	  grep '^READBACK' $(READBACK_OUT)/$$level/views.log >> $(READBACK_OUT)/results.txt; \
	  grep -q '^READBACK \(PASS\|FAIL\)' $(READBACK_OUT)/$$level/views.log \
	    || echo "READBACK FAIL $$level views: no verdict, see views.log" >> $(READBACK_OUT)/results.txt; \
	done; \
	$(foreach level,$(REPORT_LEVELS),$(foreach corner,$(READBACK_CORNERS),$(foreach mode,$(REPORT_MODES),\
	  READBACK_STAGE=timing READBACK_CELL=$(level) READBACK_CORNER=$(corner) READBACK_MODE=$(mode) \
	    READBACK_LIBS="$(call readback_libs,$(level),$(corner))" \
	    READBACK_NETLIST=$(HANDOFF_DIR)/$(level)/$(level).v \
	    READBACK_SPEF=$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef \
	    READBACK_SDC=$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc \
	    $(STA) -no_init -no_splash -exit -threads $(READBACK_THREADS) tests/handoff_readback.tcl \
	    > $(READBACK_OUT)/$(level)/timing_$(corner)_$(mode).log 2>&1 || status=1; \
	  grep '^READBACK' $(READBACK_OUT)/$(level)/timing_$(corner)_$(mode).log >> $(READBACK_OUT)/results.txt; \
	  grep -q '^READBACK \(PASS\|FAIL\)' $(READBACK_OUT)/$(level)/timing_$(corner)_$(mode).log \
	    || echo "READBACK FAIL $(level) $(corner) $(mode): no verdict, see its log" >> $(READBACK_OUT)/results.txt;))) \
	grep -E '^READBACK (PASS|FAIL)' $(READBACK_OUT)/results.txt; \
	exit $$status

test-handoff-readback:
	tests/test_handoff_readback.sh

# INTEGRATION FIGURES
# Every run figure that doc/integration.rst quotes, from this build's sign-off, hand-off and
# own checks. The file is written only when every figure was found.
FIGURES_THREADS ?= 2

.PHONY: integration-figures
integration-figures:
	$(PYTHON) doc/integration_figures.py --build build --repo . --openroad $(OPENROAD) \
	  --threads $(FIGURES_THREADS) --work build/integration_figures --out build/integration_figures.txt
