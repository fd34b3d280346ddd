# Routing of a metal-only ECO on gsp_125
# The changed nets are routed in a session of their own, started from a DEF in which every other net
# is special wiring, and their wiring is spliced into the patched DEF. TopVia1 and TopMetal1 must
# then equal those of the base layout.
MECO_TECH_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
MECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MECO_GDS_LIBS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
    $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# $(call meco_route,PATCHED_DEF,NETS,BASE_DEF,DIR)
# DIR/gsp.def is the patched DEF with the nets of the list routed.
define meco_route
	@mkdir -p $(4)
	python3 scripts/meco_splice.py hold $(3) $(1) $(2) $(MECO_TECH_LEF) $(4)/hold.def
	$(call layout_step,flow/meco_route.tcl,$(4)/route.log, \
	    FLOW_SETTINGS=$(G125_SETTINGS) INPUT_DEF=$(4)/hold.def NETS=$(2) OUTPUT_DEF=$(4)/routed.def)
	@cat $(4)/route.txt
	python3 scripts/meco_splice.py splice $(1) $(4)/held.def $(4)/routed.def $(2) $(4)/gsp.def
	python3 scripts/meco_layers.py def $(MECO_TECH_LEF) $(3) $(4)/gsp.def
endef

# $(call meco_gds,DEF,GDS,LOG), as the finishing stage streams its DEF
define meco_gds
	klayout -zz -r flow/merge_gds.py -rd layer_technology=$(MECO_PLATFORM)/sg13g2.lyt \
	    -rd layer_map=$(MECO_PLATFORM)/sg13g2.map -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(MECO_GDS_LIBS)" \
	    -rd def_file=$(1) -rd gds_file=$(2) -rd top_name=gsp >$(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef

# trial on a synthetic change
# The wiring of 100 signal nets beside the register file is stripped from a copy of the routed
# layout and routed again by the ECO's method. Every other net must stay byte-identical, and the
# result must read back and stream to GDS.
MECO_TRIAL_DEF ?= $(G125)/final/gsp.def
MECO_TRIAL_GDS ?= $(G125)/final/gsp.gds
MECO_TRIAL_DIR ?= $(G125)/meco_trial
MECO_TRIAL_NETS := 100
MECO_TRIAL_ROUTE = $(MECO_TRIAL_DIR)/route

.PHONY: meco-route-trial meco-route-test
meco-route-trial:
	@mkdir -p $(MECO_TRIAL_DIR)
	python3 scripts/meco_trial.py $(MECO_TRIAL_DEF) $(MECO_TRIAL_NETS) $(MECO_TRIAL_DIR)/nets.txt \
	    $(MECO_TRIAL_DIR)/patched.def
	$(call meco_route,$(MECO_TRIAL_DIR)/patched.def,$(MECO_TRIAL_DIR)/nets.txt,$(MECO_TRIAL_DEF),$(MECO_TRIAL_ROUTE))
	python3 scripts/meco_splice.py others $(MECO_TRIAL_DEF) $(MECO_TRIAL_ROUTE)/gsp.def $(MECO_TRIAL_DIR)/nets.txt
	$(call layout_step,flow/meco_read.tcl,$(MECO_TRIAL_DIR)/read.log, \
	    INPUT_DEF=$(MECO_TRIAL_ROUTE)/gsp.def NETS=$(MECO_TRIAL_DIR)/nets.txt)
	@grep '^read back' $(MECO_TRIAL_DIR)/read.log
	$(call meco_gds,$(MECO_TRIAL_ROUTE)/gsp.def,$(MECO_TRIAL_ROUTE)/gsp.gds,$(MECO_TRIAL_ROUTE)/gds.log)
	$(OWN_PYTHON) scripts/meco_layers.py gds $(MECO_PLATFORM)/sg13g2.map $(MECO_TRIAL_GDS) $(MECO_TRIAL_ROUTE)/gsp.gds

# bad inputs, from the trial's files
# A TopMetal1 segment moved by one pitch must fail both layer comparisons and the check of the other
# nets, a held wire moved in the routed DEF must stop the splice, a net that lost a pin but is not
# in the list must stop the routing input, and held plates over a changed net's cells must stop the
# route.
MECO_TRIAL_BAD = $(MECO_TRIAL_DIR)/bad
MECO_TRIAL_BREAK = python3 tests/cases/meco/break_def.py

meco-route-test:
	@mkdir -p $(MECO_TRIAL_BAD)/blocked
	@$(MECO_TRIAL_BREAK) topmetal $(MECO_TRIAL_ROUTE)/gsp.def $(MECO_TRIAL_BAD)/topmetal.def
	$(call own_expect_fail,meco-layers def,$(MECO_TRIAL_BAD)/layers_def.log,^FAIL meco-layers: 1 held wiring elements, \
	    python3 scripts/meco_layers.py def $(MECO_TECH_LEF) $(MECO_TRIAL_DEF) $(MECO_TRIAL_BAD)/topmetal.def)
	@$(call meco_gds,$(MECO_TRIAL_BAD)/topmetal.def,$(MECO_TRIAL_BAD)/topmetal.gds,$(MECO_TRIAL_BAD)/gds.log)
	$(call own_expect_fail,meco-layers gds,$(MECO_TRIAL_BAD)/layers_gds.log,^FAIL meco-layers: layer 126/0 differs, \
	    $(OWN_PYTHON) scripts/meco_layers.py gds $(MECO_PLATFORM)/sg13g2.map $(MECO_TRIAL_GDS) $(MECO_TRIAL_BAD)/topmetal.gds)
	$(call own_expect_fail,meco-splice others,$(MECO_TRIAL_BAD)/others.log,^FAIL meco-splice: .* in 1 nets outside, \
	    python3 scripts/meco_splice.py others $(MECO_TRIAL_DEF) $(MECO_TRIAL_BAD)/topmetal.def $(MECO_TRIAL_DIR)/nets.txt)
	@$(MECO_TRIAL_BREAK) touched $(MECO_TRIAL_ROUTE)/routed.def $(MECO_TRIAL_BAD)/touched.def
	$(call own_expect_fail,meco-splice splice,$(MECO_TRIAL_BAD)/splice.log,^FAIL meco-splice: the router touched 1 nets, \
	    python3 scripts/meco_splice.py splice $(MECO_TRIAL_DIR)/patched.def $(MECO_TRIAL_ROUTE)/held.def \
	        $(MECO_TRIAL_BAD)/touched.def $(MECO_TRIAL_DIR)/nets.txt $(MECO_TRIAL_BAD)/touched_spliced.def)
	@$(MECO_TRIAL_BREAK) unlisted $(MECO_TRIAL_DIR)/patched.def $(MECO_TRIAL_DIR)/nets.txt $(MECO_TRIAL_BAD)/unlisted.def
	$(call own_expect_fail,meco-splice hold,$(MECO_TRIAL_BAD)/hold.log,^FAIL meco-splice: 1 nets have other pins, \
	    python3 scripts/meco_splice.py hold $(MECO_TRIAL_DEF) $(MECO_TRIAL_BAD)/unlisted.def $(MECO_TRIAL_DIR)/nets.txt \
	        $(MECO_TECH_LEF) $(MECO_TRIAL_BAD)/unlisted_hold.def)
	@$(MECO_TRIAL_BREAK) blocked $(MECO_TRIAL_ROUTE)/hold.def $(MECO_TRIAL_DIR)/nets.txt $(MECO_TRIAL_BAD)/blocked.def
	@rm -f $(MECO_TRIAL_BAD)/blocked/routed.def
	@if FLOW_SETTINGS=$(G125_SETTINGS) INPUT_DEF=$(MECO_TRIAL_BAD)/blocked.def NETS=$(MECO_TRIAL_DIR)/nets.txt \
	        OUTPUT_DEF=$(MECO_TRIAL_BAD)/blocked/routed.def $(PNR) $(PNR_FLAGS) flow/meco_route.tcl \
	        >$(MECO_TRIAL_BAD)/blocked/route.log 2>&1 || test -e $(MECO_TRIAL_BAD)/blocked/routed.def; then \
	    echo "FAIL meco-route-test: the route passed with a changed net's cells under held plates"; exit 1; fi
	@echo "meco-route-test route: the blocked cells stop the route, see $(MECO_TRIAL_BAD)/blocked/route.log"
