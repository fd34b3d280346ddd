FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CHECK_DIR := $(BUILD)/check
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final

OPENROAD := openroad
OPENROAD_FLAGS = -no_init -no_splash -exit -threads $(PNR_THREADS)

# A speed grade names its own settings in FLOW_SETTINGS, which every stage then depends on.
FLOW_COMMON := flow/settings.tcl $(FLOW_SETTINGS) flow/lanes.tcl flow/load.tcl tools/tools.mk
BACK_COMMON := flow/settings.tcl $(FLOW_SETTINGS) flow/lanes.tcl flow/load_corners.tcl flow/reports.tcl tools/tools.mk

# $(call layout_step,SCRIPT,LOG,VARIABLES)
define layout_step
	$(3) $(PNR) $(PNR_FLAGS) $(1) >$(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# $(call layout_picture,DEF,PNG,LOG)
define layout_picture
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(1) OUTPUT_PNG=$(2) \
	    $(OPENROAD) $(OPENROAD_FLAGS) flow/picture.tcl >$(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# pin order
# A configuration with a pin file of its own names it in PIN_FILE, as its settings do in pin_file.
PIN_FILE ?= flow/gsp.pins

flow/gsp.pins: flow/make_pins.tcl
	tclsh $< >$@

# floorplan
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_COMMON) $(PIN_FILE) \
        flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl FORCE
	$(content_stamp)

$(FLOORPLAN_DIR)/gsp.odb $(FLOORPLAN_DIR)/gsp.def &: $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout_step,flow/floorplan.tcl,$(FLOORPLAN_DIR)/outline.log, \
	    NETLIST=$(SYNTH_NETLIST) SDC=$(SYNTH_SDC) OUTPUT_DB=$(FLOORPLAN_DIR)/outline.odb)
	$(call layout_step,flow/pins.tcl,$(FLOORPLAN_DIR)/pins.log, \
	    INPUT_DB=$(FLOORPLAN_DIR)/outline.odb OUTPUT_DB=$(FLOORPLAN_DIR)/pins.odb)
	$(call layout_step,flow/scan_swap.tcl,$(FLOORPLAN_DIR)/scan.log, \
	    INPUT_DB=$(FLOORPLAN_DIR)/pins.odb OUTPUT_DB=$(FLOORPLAN_DIR)/scan.odb)
	$(call layout_step,flow/power_grid.tcl,$(FLOORPLAN_DIR)/grid.log, \
	    INPUT_DB=$(FLOORPLAN_DIR)/scan.odb OUTPUT_DB=$(FLOORPLAN_DIR)/gsp.odb)
	cat $(FLOORPLAN_DIR)/floorplan.txt

.PHONY: floorplan
floorplan: $(FLOORPLAN_DIR)/gsp.odb

# placement
# Where the settings keep no spare cells, the spare step copies its input unchanged.
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/gsp.odb $(SYNTH_SDC) $(FLOW_COMMON) \
        flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place.tcl FORCE
	$(content_stamp)

$(PLACE_DIR)/gsp.odb $(PLACE_DIR)/gsp.def $(PLACE_DIR)/gsp.v &: $(PLACE_DIR)/inputs.sha256
	$(call layout_step,flow/global_place.tcl,$(PLACE_DIR)/global.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(FLOORPLAN_DIR)/gsp.odb OUTPUT_DB=$(PLACE_DIR)/global.odb)
	$(call layout_step,flow/spares.tcl,$(PLACE_DIR)/spares.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(PLACE_DIR)/global.odb OUTPUT_DB=$(PLACE_DIR)/spares.odb)
	$(call layout_step,flow/scan_stitch.tcl,$(PLACE_DIR)/stitch.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(PLACE_DIR)/spares.odb OUTPUT_DB=$(PLACE_DIR)/stitch.odb)
	$(call layout_step,flow/place.tcl,$(PLACE_DIR)/place.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(PLACE_DIR)/stitch.odb OUTPUT_DB=$(PLACE_DIR)/gsp.odb)
	cat $(PLACE_DIR)/chains.txt
	head -n 2 $(PLACE_DIR)/timing.txt

$(PLACE_DIR)/gsp.png: $(PLACE_DIR)/gsp.def flow/picture.tcl flow/settings.tcl
	$(call layout_picture,$<,$@,$(PLACE_DIR)/picture.log)

.PHONY: place picture
place: $(PLACE_DIR)/gsp.odb
picture: $(PLACE_DIR)/gsp.png

# clock tree
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/gsp.odb $(SYNTH_SDC) $(BACK_COMMON) flow/cts.tcl FORCE
	$(content_stamp)

$(CTS_DIR)/gsp.odb $(CTS_DIR)/gsp.def &: $(CTS_DIR)/inputs.sha256
	$(call layout_step,flow/cts.tcl,$(CTS_DIR)/cts.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(PLACE_DIR)/gsp.odb OUTPUT_DB=$(CTS_DIR)/gsp.odb)
	head -n 4 $(CTS_DIR)/timing.txt

# routing
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/gsp.odb $(SYNTH_SDC) $(BACK_COMMON) flow/route.tcl FORCE
	$(content_stamp)

$(ROUTE_DIR)/gsp.odb $(ROUTE_DIR)/gsp.def $(ROUTE_DIR)/gsp.spef &: $(ROUTE_DIR)/inputs.sha256
	$(call layout_step,flow/route.tcl,$(ROUTE_DIR)/route.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(CTS_DIR)/gsp.odb OUTPUT_DB=$(ROUTE_DIR)/gsp.odb)
	head -n 4 $(ROUTE_DIR)/timing.txt

# ECO
# With nothing to repair, the stage copies its input SPEF, and the copy keeps the input's date. The
# outputs are dated after the stage, so that make judges them by the content stamp alone.
$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/gsp.odb $(ROUTE_DIR)/gsp.spef $(SYNTH_SDC) $(BACK_COMMON) \
        flow/eco.tcl FORCE
	$(content_stamp)

$(ECO_DIR)/gsp.odb $(ECO_DIR)/gsp.def $(ECO_DIR)/gsp.spef &: $(ECO_DIR)/inputs.sha256
	$(call layout_step,flow/eco.tcl,$(ECO_DIR)/eco.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(ROUTE_DIR)/gsp.odb INPUT_SPEF=$(ROUTE_DIR)/gsp.spef \
	    OUTPUT_DB=$(ECO_DIR)/gsp.odb)
	touch $(ECO_DIR)/gsp.odb $(ECO_DIR)/gsp.def $(ECO_DIR)/gsp.spef
	cat $(ECO_DIR)/eco.txt

# filler, final views and GDS
$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/gsp.odb $(SYNTH_SDC) $(BACK_COMMON) flow/finish.tcl \
        flow/merge_gds.py FORCE
	$(content_stamp)

$(FINAL_DIR)/gsp.odb $(FINAL_DIR)/gsp.def $(FINAL_DIR)/gsp.v $(FINAL_DIR)/gsp.gds &: $(FINAL_DIR)/inputs.sha256
	$(call layout_step,flow/finish.tcl,$(FINAL_DIR)/finish.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(ECO_DIR)/gsp.odb OUTPUT_DB=$(FINAL_DIR)/gsp.odb)
	head -n 4 $(FINAL_DIR)/timing.txt

$(FINAL_DIR)/gsp.png: $(FINAL_DIR)/gsp.def flow/picture.tcl flow/settings.tcl
	$(call layout_picture,$<,$@,$(FINAL_DIR)/picture.log)

.PHONY: cts route eco finish final signoff-run
cts: $(CTS_DIR)/gsp.odb
route: $(ROUTE_DIR)/gsp.odb
eco: $(ECO_DIR)/gsp.odb
finish: $(FINAL_DIR)/gsp.gds
final: $(FINAL_DIR)/gsp.gds $(FINAL_DIR)/gsp.png

# hand-off views
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    gsp_$(mode)_$(corner).lib gsp_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,gsp.gds gsp.lef gsp.v gsp_slow.spef gsp_fast.spef \
    $(HANDOFF_TIMING))
STA := sta
STA_FLAGS := -no_init -no_splash -exit

$(HANDOFF_DIR)/inputs.sha256: $(FINAL_DIR)/gsp.odb $(FINAL_DIR)/gsp.v $(FINAL_DIR)/gsp.gds $(FUNC_SDC) \
        $(SHIFT_SDC) flow/settings.tcl flow/handoff.tcl flow/handoff_sdc.tcl scripts/port_slacks.tcl \
        tools/tools.mk FORCE
	$(content_stamp)

# $(call handoff_mode,MODE,CORNER,VARIABLES)
# Each timing view is written in a session that has loaded only its own corner, and the
# constraints of the same mode and corner in a second one.
define handoff_mode
	$(call layout_step,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)_$(2).log, \
	    MODE=$(1) CORNER=$(2) SDC=constraints/gsp_$(1).sdc INPUT_DB=$(FINAL_DIR)/gsp.odb \
	    SPEF=$(HANDOFF_DIR)/gsp_$(2).spef OUTPUT_DIR=$(HANDOFF_DIR) $(3))
	$(call layout_step,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)_$(2)_sdc.log, \
	    MODE=$(1) CORNER=$(2) SDC=constraints/gsp_$(1).sdc INPUT_DB=$(FINAL_DIR)/gsp.odb \
	    SPEF=$(HANDOFF_DIR)/gsp_$(2).spef OUTPUT_SDC=$(HANDOFF_DIR)/gsp_$(1)_$(2).sdc \
	    OUTPUT_PORTS=$(HANDOFF_DIR)/ports_$(1)_$(2).txt)
endef

$(HANDOFF_VIEWS) &: $(HANDOFF_DIR)/inputs.sha256
	rm -rf $(HANDOFF_DIR)/gsp* $(HANDOFF_DIR)/model_* $(HANDOFF_DIR)/ports_* $(HANDOFF_DIR)/*.log \
	    $(HANDOFF_DIR)/check $(HANDOFF_DIR)/bad
	$(call handoff_mode,func,slow,EXTRACT=1 OUTPUT_LEF=$(HANDOFF_DIR)/gsp.lef)
	$(call handoff_mode,func,fast,EXTRACT=1)
	$(call handoff_mode,shift,slow)
	$(call handoff_mode,shift,fast)
	cp $(FINAL_DIR)/gsp.v $(FINAL_DIR)/gsp.gds $(HANDOFF_DIR)/

# view checks
# The ports are compared with the synthesized netlist, which comes from the RTL and not from
# the layout that wrote the views. The constraints are read on the hand-off netlist and SPEF
# with the PDK's Liberty, as a chip reads them.
HANDOFF_CHECKS := scripts/check_lef.tcl scripts/check_liberty.tcl scripts/check_sdc.tcl \
    scripts/port_slacks.tcl scripts/netlist_ports.tcl flow/settings.tcl \
    tests/cases/own/handoff_unmatched.sdc tests/cases/own/break_inputs.tcl
HANDOFF_LOGS := $(HANDOFF_DIR)/check_lef.log $(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check_$(mode)_$(corner).log \
    $(HANDOFF_DIR)/check_sdc_$(mode)_$(corner).log))

# $(call check_sdc,MODE,CORNER,SDC,LOG)
# The copy is read without CORE_PERIOD_NS, as a chip reads it.
check_sdc = env -u CORE_PERIOD_NS CORNER=$(2) SDC=$(3) NETLIST=$(HANDOFF_DIR)/gsp.v SPEF=$(HANDOFF_DIR)/gsp_$(2).spef \
    PORTS=$(HANDOFF_DIR)/ports_$(1)_$(2).txt $(STA) $(STA_FLAGS) scripts/check_sdc.tcl </dev/null >$(4) 2>&1

# Each bad input must fail the constraint check on the rule after the colon: a port that the
# netlist lacks, the sign-off SDC, which reaches outside the views, a copy whose stream input
# budget is looser than sign-off's, and a copy that takes the core period from the environment.
HANDOFF_BAD := tests/cases/own/handoff_unmatched.sdc:not.found $(FUNC_SDC):reaches.outside \
    $(HANDOFF_DIR)/bad/budget.sdc:above.the.sign-off $(HANDOFF_DIR)/bad/period.sdc:reaches.outside

$(HANDOFF_DIR)/checks.txt: $(HANDOFF_VIEWS) $(SYNTH_NETLIST) $(HANDOFF_CHECKS)
	rm -f $@ $@.new
	LEF=$(HANDOFF_DIR)/gsp.lef NETLIST=$(SYNTH_NETLIST) $(PNR) $(PNR_FLAGS) scripts/check_lef.tcl \
	    >$(HANDOFF_DIR)/check_lef.log 2>&1 || { grep -E '^(FAIL|Error)' $(HANDOFF_DIR)/check_lef.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        name=$${mode}_$$corner; \
	        MODE=$$mode CORNER=$$corner LIB=$(HANDOFF_DIR)/gsp_$$name.lib NETLIST=$(SYNTH_NETLIST) \
	            CHECK_DIR=$(HANDOFF_DIR)/check $(STA) $(STA_FLAGS) scripts/check_liberty.tcl </dev/null \
	            >$(HANDOFF_DIR)/check_$$name.log 2>&1 \
	            || { grep -E '^(FAIL|Error)' $(HANDOFF_DIR)/check_$$name.log; exit 1; }; \
	        $(call check_sdc,$${mode},$${corner},$(HANDOFF_DIR)/gsp_$$name.sdc,$(HANDOFF_DIR)/check_sdc_$$name.log) \
	            || { grep -E '^(FAIL|Error)' $(HANDOFF_DIR)/check_sdc_$$name.log; exit 1; }; \
	    done; \
	done
	for view in $(HANDOFF_VIEWS); do \
	    printf 'view %-20s %10d bytes\n' $$(basename $$view) $$(stat -c %s $$view); \
	done >$@.new
	grep -h -E '^check_(lef|liberty|sdc) PASS' $(HANDOFF_LOGS) >>$@.new
	test $$(grep -c '^check_' $@.new) -eq 9 || { echo "FAIL handoff: a view check left no verdict"; exit 1; }
	tclsh tests/cases/own/break_inputs.tcl budget $(HANDOFF_DIR)/gsp_func_slow.sdc $(HANDOFF_DIR)/bad/budget.sdc
	tclsh tests/cases/own/break_inputs.tcl period $(HANDOFF_DIR)/gsp_func_slow.sdc $(HANDOFF_DIR)/bad/period.sdc
	for case in $(HANDOFF_BAD); do \
	    sdc=$${case%%:*}; rule=$${case##*:}; log=$(HANDOFF_DIR)/bad/$$(basename $$sdc .sdc).log; \
	    if $(call check_sdc,func,slow,$$sdc,$$log); then \
	        echo "FAIL handoff: check_sdc passed the bad input $$sdc"; exit 1; \
	    fi; \
	    grep -q "^FAIL sdc: .*$$rule" $$log \
	        || { echo "FAIL handoff: check_sdc failed $$sdc, but not on '$$rule'"; exit 1; }; \
	    echo "check_sdc fails on the bad input $$sdc: $$(grep -m 1 '^FAIL' $$log)" >>$@.new; \
	done
	mv $@.new $@
	cat $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/checks.txt

# A whole sign-off run takes most of an hour.
signoff-run: final
	signoff run signoff/gsp.toml --out build/signoff/gsp

# floorplan check
CHECK_FLOORPLAN = PLACED_DEF=$(1) FLOORPLAN_DEF=$(FLOORPLAN_DIR)/gsp.def \
    $(OPENROAD) $(OPENROAD_FLAGS) scripts/check_floorplan.tcl

# The check's verdict is a file, so a finished build does not check again.
.PHONY: check-floorplan check-floorplan-test
check-floorplan: $(CHECK_DIR)/check_floorplan.txt

$(CHECK_DIR)/check_floorplan.txt: $(PLACE_DIR)/gsp.def $(FLOORPLAN_DIR)/gsp.def scripts/check_floorplan.tcl \
        flow/settings.tcl $(FLOW_SETTINGS) doc/plan.rst
	@mkdir -p $(CHECK_DIR)
	rm -f $@
	$(call CHECK_FLOORPLAN,$<) >$(CHECK_DIR)/check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|check_floorplan|Error)' $(CHECK_DIR)/check_floorplan.log; exit 1; }
	grep -E '^check_floorplan' $(CHECK_DIR)/check_floorplan.log | tee $@

# Each broken copy of the placed DEF must fail the check on the rule named after the colon, and
# the copy with two lanes' queue flops exchanged on the queue rule. A grade with spare cells adds
# its own cases in SPARE_CASES.
BROKEN_CASES := flip:macros swap:pins $(SPARE_CASES)

check-floorplan-test: $(PLACE_DIR)/gsp.def $(FLOORPLAN_DIR)/gsp.def
	@mkdir -p $(CHECK_DIR)
	for case in $(BROKEN_CASES); do \
	    name=$${case%%:*}; rule=$${case##*:}; placed=$(CHECK_DIR)/$$name.def; floorplan=$(FLOORPLAN_DIR)/gsp.def; \
	    case $$name in \
	    floorplan_*) \
	        placed=$<; floorplan=$(CHECK_DIR)/$$name.def; \
	        tclsh scripts/break_def.tcl $(FLOORPLAN_DIR)/gsp.def $$floorplan $${name#floorplan_};; \
	    *) \
	        tclsh scripts/break_def.tcl $< $$placed $$name;; \
	    esac; \
	    if PLACED_DEF=$$placed FLOORPLAN_DEF=$$floorplan $(OPENROAD) $(OPENROAD_FLAGS) scripts/check_floorplan.tcl \
	            >$(CHECK_DIR)/$$name.log 2>&1; then \
	        echo "check-floorplan passed the broken DEF $$name"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$rule:" $(CHECK_DIR)/$$name.log \
	        || { echo "check-floorplan failed $$name, but not on $$rule"; exit 1; }; \
	    grep "^FAIL" $(CHECK_DIR)/$$name.log; \
	done
	tclsh tests/cases/own/break_inputs.tcl queue $< $(CHECK_DIR)/queue.def
	if $(call CHECK_FLOORPLAN,$(CHECK_DIR)/queue.def) >$(CHECK_DIR)/queue.log 2>&1; then \
	    echo "check-floorplan passed the broken DEF queue"; exit 1; \
	fi
	grep -q "^FAIL queue:" $(CHECK_DIR)/queue.log || { echo "check-floorplan failed queue, but not on queue"; exit 1; }
	grep "^FAIL" $(CHECK_DIR)/queue.log
	for case in $(TABLE_CASES); do \
	    name=table_$${case%%:*}; rule=$${case##*:}; \
	    tclsh tests/cases/floorplan/break_table.tcl $${case%%:*} doc/plan.rst $(CHECK_DIR)/$$name.rst; \
	    printf 'source %s\nset compact_table %s\n' $(FLOW_SETTINGS) $(CHECK_DIR)/$$name.rst >$(CHECK_DIR)/$$name.tcl; \
	    if FLOW_SETTINGS=$(CHECK_DIR)/$$name.tcl $(call CHECK_FLOORPLAN,$<) >$(CHECK_DIR)/$$name.log 2>&1; then \
	        echo "check-floorplan passed the broken table $$name"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$rule:" $(CHECK_DIR)/$$name.log \
	        || { echo "check-floorplan failed $$name, but not on $$rule"; exit 1; }; \
	    grep "^FAIL" $(CHECK_DIR)/$$name.log; \
	done

# spare cells after placement
# Every spare must keep its master, place and connections from the placed DEF to the final one,
# its connections traced through the buffers and inverters that later stages add. A final DEF
# with one spare resized must fail the comparison.
SPARE_CELLS = DEF=$(1) OUTPUT=$(2) $(OPENROAD) $(OPENROAD_FLAGS) scripts/spare_cells.tcl >$(2:.txt=.log) 2>&1 \
    || { tail -n 5 $(2:.txt=.log); exit 1; }

.PHONY: check-spares
check-spares: $(CHECK_DIR)/check_spares.txt

$(CHECK_DIR)/check_spares.txt: $(PLACE_DIR)/gsp.def $(FINAL_DIR)/gsp.def scripts/spare_cells.tcl scripts/break_def.tcl \
        flow/settings.tcl $(FLOW_SETTINGS)
	@mkdir -p $(CHECK_DIR)
	rm -f $@
	$(call SPARE_CELLS,$(PLACE_DIR)/gsp.def,$(CHECK_DIR)/spares_place.txt)
	$(call SPARE_CELLS,$(FINAL_DIR)/gsp.def,$(CHECK_DIR)/spares_final.txt)
	@test -s $(CHECK_DIR)/spares_place.txt || { echo "FAIL spares: no spare cells in $(PLACE_DIR)/gsp.def"; exit 1; }
	@diff $(CHECK_DIR)/spares_place.txt $(CHECK_DIR)/spares_final.txt >$(CHECK_DIR)/spares.diff \
	    || { echo "FAIL spares: $$(grep -c '^>' $(CHECK_DIR)/spares.diff) spare cells changed after placement"; \
	        head -n 6 $(CHECK_DIR)/spares.diff | cut -c 1-300; exit 1; }
	tclsh scripts/break_def.tcl $(FINAL_DIR)/gsp.def $(CHECK_DIR)/resized.def resize
	$(call SPARE_CELLS,$(CHECK_DIR)/resized.def,$(CHECK_DIR)/spares_resized.txt)
	@if cmp -s $(CHECK_DIR)/spares_place.txt $(CHECK_DIR)/spares_resized.txt; then \
	    echo "FAIL spares: the comparison passed a final DEF with a resized spare"; exit 1; fi
	@{ echo "check_spares PASS: $$(wc -l <$(CHECK_DIR)/spares_place.txt) spare cells of the placed DEF keep their master, place and connections in the final DEF"; \
	    echo "check_spares fails on the bad input $(CHECK_DIR)/resized.def"; } | tee $@

# hand-over to the top Makefile
FLOW_NETLIST := $(PLACE_DIR)/gsp.v
FLOW_TARGETS := place picture check-floorplan final handoff
EARLY_INPUT := $(PLACE_DIR)/gsp.def
FLOW_CI_TARGETS := place check-floorplan check-floorplan-test
