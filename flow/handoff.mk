# HAND-OFF VIEWS
# GDS, abstract LEF, two netlists and the SDCs of each level, with a Liberty view and an
# extracted SPEF for every corner. HANDOFF names the out folder, and its work folder keeps
# the logs and the intermediate files.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := slow aged typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 3
STA ?= sta

# Liberty by corner
TOP_LIBS_typ := $(TOP_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib) \
                $(RX_VIEWS)/lrp_rx_typ.lib
TOP_LIBS_fast := $(TOP_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib) \
                 $(RX_VIEWS)/lrp_rx_fast.lib
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_LIBS_lrp_rx_$(corner) = $$(RX_LIBS_$(corner)))\
  $(eval HANDOFF_LIBS_lrp_top_$(corner) = $$(filter-out $$(RX_VIEWS)/%,$$(TOP_LIBS_$(corner))) \
    $$(HANDOFF)/lrp_rx/lrp_rx_$(corner).lib))

# LEFs by level
# The platform's LEF folder lacks the 256x32 SRAMs, so the SRAM LEFs come from the kit.
HANDOFF_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
HANDOFF_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
HANDOFF_LEFS_lrp_rx = $(HANDOFF_KIT_LEF)/sg13g2_stdcell.lef $(HANDOFF_SRAM_LEF)/$(RX_SRAM).lef
HANDOFF_LEFS_lrp_top = $(HANDOFF_KIT_LEF)/sg13g2_stdcell.lef \
  $(foreach sram,$(TOP_SRAMS),$(HANDOFF_SRAM_LEF)/$(sram).lef) $(HANDOFF)/lrp_rx/lrp_rx.lef

# Netlists, SDCs and checks of a level, from its final database
# The timing netlist keeps every cell the SPEF names, the antenna diodes among them. The
# layout netlist has every instance of the layout with its supply connections.
define handoff_netlists
	CELL=$(1) LEVEL_DB=$(abspath $(2)) NETLIST_DIR=$(HANDOFF)/$(1) \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_netlist.tcl \
	  > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	grep FLW-0710 $(HANDOFF_WORK)/$(1)/netlist.log
endef

# Each mode's SDC is written by OpenROAD from the project's SDC with all corners loaded, so
# its port budgets name one register for every corner. It is then read in OpenSTA alone,
# which must give the same slack at every corner and write the same SDC again. Note that a
# session of one corner takes the register nearest that corner's own mean, which moved the
# worst setup slack by up to 1.2 ps.
handoff_sdc_session = CELL=$(1) MODE=$(2) CORNERS="$(HANDOFF_CORNERS)" NETLIST=$(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(HANDOFF_LIBS_$(1)_$(corner))" \
    SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef)

define handoff_sdcs
	$(foreach mode,$(HANDOFF_MODES),
	$(call handoff_sdc_session,$(1),$(mode)) SDC=$(HANDOFF)/$(1)/$(1).$(mode).sdc \
	  TECH_LEF=$(HANDOFF_KIT_LEF)/sg13g2_tech.lef CELL_LEFS="$(HANDOFF_LEFS_$(1))" \
	  SLACKS=$(HANDOFF_WORK)/$(1)/$(mode)_project.slack WRITE_SDC=$(HANDOFF)/$(1)/$(1)_$(mode).sdc \
	  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)/sdc_$(mode).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(mode).log; exit 1; }
	$(call handoff_sdc_session,$(1),$(mode)) SDC=$(HANDOFF)/$(1)/$(1)_$(mode).sdc \
	  SLACKS=$(HANDOFF_WORK)/$(1)/$(mode)_written.slack WRITE_SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(mode).reread.sdc \
	  REFERENCE_SLACKS=$(HANDOFF_WORK)/$(1)/$(mode)_project.slack \
	  $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)/sdc_$(mode)_check.log 2>&1 || { grep -E '^HANDOFF|rror' $(HANDOFF_WORK)/$(1)/sdc_$(mode)_check.log | tail -20; exit 1; }
	grep '^HANDOFF SDC' $(HANDOFF_WORK)/$(1)/sdc_$(mode)_check.log
	cmp $(HANDOFF)/$(1)/$(1)_$(mode).sdc $(HANDOFF_WORK)/$(1)/$(1)_$(mode).reread.sdc)
endef

# Layout netlist against the layout's instances, abstract against the layout's layers and ports
define handoff_check
	CELL=$(1) LEVEL_DB=$(abspath $(2)) TECH_LEF=$(HANDOFF_KIT_LEF)/sg13g2_tech.lef CELL_LEFS="$(HANDOFF_LEFS_$(1))" \
	  LEF=$(HANDOFF)/$(1)/$(1).lef LAYOUT_NETLIST=$(HANDOFF)/$(1)/$(1).layout.v \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_check.tcl \
	  > $(HANDOFF_WORK)/$(1)/check.log 2>&1 || { grep -E '^HANDOFF|rror' $(HANDOFF_WORK)/$(1)/check.log | tail -20; exit 1; }
	sed -n '/^layer /,$$p' $(HANDOFF_WORK)/$(1)/check.log
endef

# Supply pins of a Liberty view as pg_pin groups
define handoff_liberty
	$(foreach corner,$(HANDOFF_CORNERS),
	$(PYTHON) flow/scripts/liberty_pg.py $(2)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).lib)
endef

.PHONY: handoff handoff-lrp_rx handoff-lrp_top handoff-lrp_top-views
handoff: handoff-lrp_rx handoff-lrp_top

# The partition's views are those the top was built with.
handoff-lrp_rx: $(RX_FINAL_DIR)/6_final.gds abstract-lrp_rx
	mkdir -p $(HANDOFF)/lrp_rx $(HANDOFF_WORK)/lrp_rx
	cp $(RX_FINAL_DIR)/6_final.gds $(HANDOFF)/lrp_rx/lrp_rx.gds
	cp constraints/lrp_rx.sdc constraints/lrp_rx.func.sdc constraints/lrp_rx.shift.sdc $(HANDOFF)/lrp_rx/
	cp $(RX_VIEWS)/lrp_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(RX_VIEWS)/lrp_rx_$(corner).spef) $(HANDOFF)/lrp_rx/
	$(call handoff_liberty,lrp_rx,$(RX_VIEWS))
	$(call handoff_netlists,lrp_rx,$(RX_DB))
	$(call handoff_sdcs,lrp_rx)
	$(call handoff_check,lrp_rx,$(RX_DB))

# The top's SDCs are written against the partition's hand-off views, so the partition goes first.
handoff-lrp_top: $(TOP_FINAL_DIR)/6_final.gds handoff-lrp_rx handoff-lrp_top-views
	cp $(TOP_FINAL_DIR)/6_final.gds $(HANDOFF)/lrp_top/lrp_top.gds
	cp constraints/lrp_top.sdc constraints/lrp_top.func.sdc constraints/lrp_top.shift.sdc $(HANDOFF)/lrp_top/
	$(call handoff_netlists,lrp_top,$(TOP_FINAL_DIR)/6_final.odb)
	$(call handoff_sdcs,lrp_top)
	$(call handoff_check,lrp_top,$(TOP_FINAL_DIR)/6_final.odb)

# Abstract, Liberty and SPEF of the top
# write_abstract_lef obstructs every used layer over the whole layout, the supply straps
# included, so handoff_lef.tcl cuts a lane along each strap out of the TopMetal2 obstruction.
# write_timing_model ends the clock tree paths of clk at the clock pins of the partitions and
# SRAMs, so the view's values are not the block's insertion delay (at slow the maximum lay
# below the minimum). The clock tree paths of both clocks are removed at every corner, and
# doc/integration.rst gives the register arrival to balance to.
handoff-lrp_top-views: $(TOP_FINAL_DIR)/6_final.gds
	mkdir -p $(HANDOFF)/lrp_top $(HANDOFF_WORK)/lrp_top/views
	CELL=lrp_top LEVEL_DB=$(CURDIR)/$(TOP_FINAL_DIR)/6_final.odb VIEWS_DIR=$(HANDOFF_WORK)/lrp_top \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/views_lef.tcl \
	  > $(HANDOFF_WORK)/lrp_top/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lrp_top/lef.log; exit 1; }
	CELL=lrp_top LEVEL_DB=$(CURDIR)/$(TOP_FINAL_DIR)/6_final.odb LEF=$(HANDOFF_WORK)/lrp_top/lrp_top.lef \
	  OUT_LEF=$(HANDOFF)/lrp_top/lrp_top.lef \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_lef.tcl \
	  > $(HANDOFF_WORK)/lrp_top/lef_lanes.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lrp_top/lef_lanes.log; exit 1; }
	grep FLW-0723 $(HANDOFF_WORK)/lrp_top/lef_lanes.log
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(TOP_LIBS_slow)" ;; aged) libs="$(TOP_LIBS_aged)" ;; \
	    typ) libs="$(TOP_LIBS_typ)" ;; fast) libs="$(TOP_LIBS_fast)" ;; \
	  esac; \
	  CELL=lrp_top CORNER=$$corner CORNER_LIBS="$$libs" LEVEL_DB=$(CURDIR)/$(TOP_FINAL_DIR)/6_final.odb \
	    LEVEL_SDC=$(CURDIR)/constraints/lrp_top.sdc VIEWS_DIR=$(HANDOFF_WORK)/lrp_top \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/views_lib.tcl \
	    > $(HANDOFF_WORK)/lrp_top/$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lrp_top/$$corner.log; exit 1; }; \
	  mv $(HANDOFF_WORK)/lrp_top/lrp_top_$$corner.spef $(HANDOFF)/lrp_top/; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) flow/scripts/remove_clock_tree_paths.py $(HANDOFF_WORK)/lrp_top/lrp_top_$$corner.lib \
	    $(HANDOFF_WORK)/lrp_top/views/lrp_top_$$corner.lib || exit 1; \
	done
	$(call handoff_liberty,lrp_top,$(HANDOFF_WORK)/lrp_top/views)
