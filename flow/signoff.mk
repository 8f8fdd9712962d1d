# LAYOUT
# A level without a GDS is built from synthesis to GDS. The top follows a newer partition.
RX_FINAL_DIR := build/lrp_rx/results/ihp-sg13g2/lrp_rx/base
TOP_FINAL_DIR := build/lrp_top/results/ihp-sg13g2/lrp_top/base

$(RX_FINAL_DIR)/6_final.gds:
	$(MAKE) place-lrp_rx
	$(MAKE) cts-lrp_rx
	$(MAKE) route-lrp_rx
	$(MAKE) final-lrp_rx

$(TOP_FINAL_DIR)/6_final.gds: $(RX_FINAL_DIR)/6_final.gds
	$(MAKE) abstract-lrp_rx
	$(MAKE) place-lrp_top
	$(MAKE) cts-lrp_top
	$(MAKE) route-lrp_top
	$(MAKE) final-lrp_top

.PHONY: layout signoff
layout: $(RX_FINAL_DIR)/6_final.gds $(TOP_FINAL_DIR)/6_final.gds

# SIGN-OFF
# The command runs at both levels, then the project's own checks. Every step runs, and the
# target fails at the end if any step failed.
signoff: layout grade abstract-lrp_rx
	tests/signoff.sh

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist and SDC of each level, with a Liberty view and an extracted SPEF
# for every corner, each corner written in a session of its own.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow aged typ fast
TOP_LIBS_typ := $(TOP_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib) \
                $(RX_VIEWS)/lrp_rx_typ.lib
TOP_LIBS_fast := $(TOP_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib) \
                 $(RX_VIEWS)/lrp_rx_fast.lib

.PHONY: handoff handoff-lrp_rx handoff-lrp_top
handoff: handoff-lrp_rx handoff-lrp_top

handoff-lrp_rx: $(RX_FINAL_DIR)/6_final.gds abstract-lrp_rx
	mkdir -p $(HANDOFF)/lrp_rx
	cp $(RX_FINAL_DIR)/6_final.gds $(HANDOFF)/lrp_rx/lrp_rx.gds
	cp $(RX_FINAL_DIR)/6_final.v $(HANDOFF)/lrp_rx/lrp_rx.v
	cp constraints/lrp_rx.sdc constraints/lrp_rx.func.sdc constraints/lrp_rx.shift.sdc $(HANDOFF)/lrp_rx/
	cp $(RX_VIEWS)/lrp_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(RX_VIEWS)/lrp_rx_$(corner).lib $(RX_VIEWS)/lrp_rx_$(corner).spef) \
	  $(HANDOFF)/lrp_rx/

handoff-lrp_top: $(TOP_FINAL_DIR)/6_final.gds abstract-lrp_rx
	mkdir -p $(HANDOFF)/lrp_top
	cp $(TOP_FINAL_DIR)/6_final.gds $(HANDOFF)/lrp_top/lrp_top.gds
	cp $(TOP_FINAL_DIR)/6_final.v $(HANDOFF)/lrp_top/lrp_top.v
	cp constraints/lrp_top.sdc constraints/lrp_top.func.sdc constraints/lrp_top.shift.sdc $(HANDOFF)/lrp_top/
	CELL=lrp_top LEVEL_DB=$(CURDIR)/$(TOP_FINAL_DIR)/6_final.odb VIEWS_DIR=$(HANDOFF)/lrp_top \
	  $(OPENROAD) -exit -no_init -threads 4 flow/scripts/views_lef.tcl > $(HANDOFF)/lrp_top/lef.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(TOP_LIBS_slow)" ;; aged) libs="$(TOP_LIBS_aged)" ;; \
	    typ) libs="$(TOP_LIBS_typ)" ;; fast) libs="$(TOP_LIBS_fast)" ;; \
	  esac; \
	  CELL=lrp_top CORNER=$$corner CORNER_LIBS="$$libs" LEVEL_DB=$(CURDIR)/$(TOP_FINAL_DIR)/6_final.odb \
	    LEVEL_SDC=$(CURDIR)/constraints/lrp_top.sdc VIEWS_DIR=$(HANDOFF)/lrp_top \
	    $(OPENROAD) -exit -no_init -threads 4 flow/scripts/views_lib.tcl \
	    > $(HANDOFF)/lrp_top/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/lrp_top/$$corner.log; exit 1; }; \
	done

# LAYOUT CHECKS
.PHONY: trunk-report-% tm2-spacing ir-sum test-layout-checks
trunk-report-lrp_rx: CLOCKS = --clock clk
trunk-report-lrp_top: CLOCKS = --clock clk --clock ring_clk
trunk-report-%:
	mkdir -p build/$*/reports
	$(OPENROAD) -python -exit tests/trunk_report.py --odb $(RESULTS)/6_final.odb $(CLOCKS) \
	  --report build/$*/reports/trunk_report.txt

tm2-spacing:
	mkdir -p build/lrp_top/reports
	$(or $(PYTHON_EXE),$(PYTHON)) tests/tm2_spacing.py --gds $(TOP_FINAL_DIR)/6_final.gds \
	  --report build/lrp_top/reports/tm2_spacing.txt

ir-sum:
	mkdir -p build/lrp_top/reports
	$(PYTHON) tests/ir_sum.py --partition build/signoff/lrp_rx --top build/signoff/lrp_top \
	  --report build/lrp_top/reports/ir_sum.txt

test-layout-checks:
	$(PYTHON) -m pytest -q tests/test_layout_checks.py
