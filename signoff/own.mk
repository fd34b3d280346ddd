OWN_DIR := $(BUILD)/own
OWN_THREADS := 4

# stage under test
# The flow's last netlist names the stage, so the checks move on to the final layout with it.
# A placed stage has no GDS or SPEF, and its DEF stands in for the layout.
OWN_STAGE ?= $(notdir $(patsubst %/,%,$(dir $(FLOW_NETLIST))))
OWN_NETLIST := $(BUILD)/$(OWN_STAGE)/gsp.v
OWN_DEF := $(BUILD)/$(OWN_STAGE)/gsp.def
OWN_CHAINS := $(PLACE_DIR)/chains.txt
ifeq ($(OWN_STAGE),place)
OWN_LAYOUT ?= $(OWN_DEF)
OWN_SPEF ?=
else
OWN_LAYOUT ?= $(BUILD)/$(OWN_STAGE)/gsp.gds
OWN_SPEF ?= $(BUILD)/$(OWN_STAGE)/gsp.spef
endif
# The flow writes one SPEF for every corner. Sign-off's own files, one a corner, are read with
# OWN_SPEF=build/signoff/gsp/parasitics/%.spef.

# tools and views
OWN_PNR = $(PNR) -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_SIM = SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_THREADS=$(OWN_THREADS) RUN_SIM=tools/gate_sim.sh
OWN_PYTHON := $(or $(PYTHON_EXE),python3)
CELL_MODELS := \
    $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_LEFS := \
    $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
OWN_CORNERS := slow typical fast
OWN_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
POWER_RUNS := idle partial workload

# $(call own_run,CHECK,LOG,COMMAND)
# A run that stops without a verdict of its own still ends in a FAIL line.
define own_run
	@mkdir -p $(OWN_DIR)
	@$(3) >$(2) 2>&1 || { grep -h '^FAIL' $(2) || echo "FAIL $(1): the run stopped, see $(2)"; exit 1; }
endef

.PHONY: own own-scan own-xcheck own-gating own-utilization own-clocks own-clock-slew own-tm2 \
    own-power own-power-split own-flat-timing own-collision own-queue-checks own-reset own-test \
    own-test-collision own-test-queue-checks own-test-reset

# checks on the RTL alone
# Another configuration runs them in a sub-make that sets its own RTL, BENCH_FILES, OWN_MODEL and
# OWN_DESIGN. A speed grade also passes its core period in BENCH_PLUSARGS, which every run takes.
RTL_CHECKS := own-collision own-queue-checks own-reset
RTL_CHECK_TESTS := own-test-collision own-test-queue-checks own-test-reset

own: own-scan own-xcheck own-gating own-utilization own-clocks own-clock-slew own-tm2 own-power own-power-split \
    own-flat-timing own-register-reset $(RTL_CHECKS)

# scan shift
own-scan:
	$(call own_run,scan,$(OWN_DIR)/scan.out, \
	    $(OWN_SIM) tclsh scripts/scan_flush.tcl $(OWN_CHAINS) $(OWN_NETLIST) $(OWN_DIR)/scan.txt \
	    $(CELL_MODELS) scripts/scan_flush_tb.sv)
	@cat $(OWN_DIR)/scan.txt

# four-state simulation
own-xcheck:
	@mkdir -p $(OWN_DIR)
	@test -f $(OWN_NETLIST) || { echo "FAIL xcheck: $(OWN_NETLIST) is missing"; exit 1; }
	$(call own_run,xcheck,$(OWN_DIR)/xcheck.log, \
	    $(OWN_SIM) tools/gate_sim.sh $(OWN_DIR)/xcheck.log xcheck_tb $(CELL_MODELS) $(OWN_NETLIST) \
	    scripts/xcheck_tb.sv)
	@grep -h '^XCHECK PASS' $(OWN_DIR)/xcheck.log >$(OWN_DIR)/xcheck.txt \
	    || { echo "FAIL xcheck: no verdict in $(OWN_DIR)/xcheck.log"; exit 1; }
	@cat $(OWN_DIR)/xcheck.txt

# gated-flop share
own-gating:
	$(call own_run,gating,$(OWN_DIR)/gating.log, \
	    NETLIST=$(OWN_NETLIST) OUTPUT=$(OWN_DIR)/gating.txt $(OWN_PNR) scripts/gated_flops.tcl)
	@head -n 1 $(OWN_DIR)/gating.txt

# utilization
own-utilization:
	$(call own_run,utilization,$(OWN_DIR)/utilization.log, \
	    DEF=$(OWN_DEF) OUTPUT=$(OWN_DIR)/utilization.txt $(OWN_PNR) scripts/utilization.tcl)
	@cat $(OWN_DIR)/utilization.txt

# clock skew, insertion delay and clock gating checks
own-clocks:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for corner in $(OWN_CORNERS); do \
	    name=$(OWN_DIR)/clocks_$$corner; \
	    CORNER=$$corner DEF=$(OWN_DEF) SDC=$(FUNC_SDC) SPEF=$(OWN_SPEF) OUTPUT=$$name.txt \
	        ARRIVALS=$(OWN_DIR)/clock_arrivals_$$corner.txt \
	        $(OWN_PNR) scripts/clock_tree.tcl >$$name.log 2>&1 || status=1; \
	    test -s $$name.txt || { grep -h '^FAIL' $$name.log \
	        || echo "FAIL clocks: the $$corner run stopped, see $$name.log"; } >$$name.txt; \
	done; \
	cat $(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/clocks_$(corner).txt) >$(OWN_DIR)/clocks.txt; \
	cat $(OWN_DIR)/clocks.txt; \
	exit $$status

# clock-path slew
own-clock-slew:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for run in $(OWN_MODES); do \
	    mode=$${run%%:*}; \
	    for corner in $(OWN_CORNERS); do \
	        name=$(OWN_DIR)/clock_slew_$${mode}_$$corner; \
	        MODE=$$mode CORNER=$$corner SDC=$${run#*:} DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) OUTPUT=$$name.txt \
	            $(OWN_PNR) scripts/clock_slew.tcl >$$name.log 2>&1 || status=1; \
	        test -s $$name.txt || { grep -h '^FAIL' $$name.log \
	            || echo "FAIL clock-slew: the $$mode run at $$corner stopped, see $$name.log"; } >$$name.txt; \
	    done; \
	done; \
	cat $(foreach run,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS), \
	    $(OWN_DIR)/clock_slew_$(firstword $(subst :, ,$(run)))_$(corner).txt)) \
	    | awk '!seen[$$0]++' >$(OWN_DIR)/clock_slew.txt; \
	cat $(OWN_DIR)/clock_slew.txt; \
	exit $$status

# TopMetal2 spacing
own-tm2:
	$(call own_run,tm2,$(OWN_DIR)/tm2.log, \
	    $(OWN_PYTHON) scripts/topmetal2_spacing.py $(OWN_LAYOUT) $(OWN_DIR)/tm2.txt $(KIT_LEFS))
	@cat $(OWN_DIR)/tm2.txt

# idle, partial and full-load power
own-power:
	@mkdir -p $(OWN_DIR)/power
	@for run in $(POWER_RUNS); do \
	    $(OWN_SIM) tclsh scripts/activity.tcl $$run $(OWN_DIR)/power $(CELL_MODELS) $(OWN_NETLIST) \
	        $(BENCH_FILES) || exit 1; \
	    RUN=$$run DEF=$(OWN_DEF) SDC=$(FUNC_SDC) SPEF=$(OWN_SPEF) SAIF=$(OWN_DIR)/power/$$run.saif \
	        WINDOW=$(OWN_DIR)/power/$$run.window OUTPUT=$(OWN_DIR)/power/$$run.txt \
	        $(OWN_PNR) scripts/power.tcl >$(OWN_DIR)/power/$$run.log 2>&1 \
	        || { grep -h '^FAIL' $(OWN_DIR)/power/$$run.log \
	            || echo "FAIL power: the test=$$run analysis stopped, see $(OWN_DIR)/power/$$run.log"; \
	            exit 1; }; \
	done
	@tclsh scripts/power_summary.tcl $(OWN_DIR)/power $(OWN_DIR)/power.txt

# power by part
# Splits each power run's standard-cell power by part of the design and derives idle, streaming
# and active power for each part. It reads the activity that own-power leaves behind.
own-power-split:
	@mkdir -p $(OWN_DIR)/power_split
	@for run in $(POWER_RUNS); do \
	    RUN=$$run DEF=$(OWN_DEF) SDC=$(FUNC_SDC) SPEF=$(OWN_SPEF) SAIF=$(OWN_DIR)/power/$$run.saif \
	        WINDOW=$(OWN_DIR)/power/$$run.window OUTPUT=$(OWN_DIR)/power_split/$$run.power.txt \
	        SPLIT=$(OWN_DIR)/power_split/$$run.txt SPLIT_CELLS=$(OWN_DIR)/power_split/$$run.cells \
	        $(OWN_PNR) scripts/power_split.tcl >$(OWN_DIR)/power_split/$$run.log 2>&1 \
	        || { grep -h '^FAIL' $(OWN_DIR)/power_split/$$run.log \
	            || echo "FAIL power split: the test=$$run split stopped, see $(OWN_DIR)/power_split/$$run.log"; \
	            exit 1; }; \
	done
	@tclsh scripts/power_split_table.tcl $(OWN_DIR)/power_split $(OWN_DIR)/power_split.txt

# flat timing across a hierarchy
own-flat-timing:
	@mkdir -p $(OWN_DIR)
	@echo "flat-timing: does not apply, gsp is one flat level with no hardened partition, so sign-off times it whole" \
	    | tee $(OWN_DIR)/flat_timing.txt

# frame starts against register writes at one edge
# The bench's collision run places each meeting from the port timing alone. Here the same run
# goes on the RTL with a probe that finds the meetings in the frame-start take and the write
# strobes, which the sign-off's bench may not name because its netlists lose them.
COLLISION_RUN = $(OWN_SIM) tools/gate_sim.sh $(1) gsp_collision_probe $(CELL_MODELS) $(RTL) \
    $(BENCH_FILES) tb/gsp_collision_probe.sv +test=collision $(BENCH_PLUSARGS) $(2)

own-collision:
	$(call own_run,collision,$(OWN_DIR)/collision.log,$(call COLLISION_RUN,$(OWN_DIR)/collision.log))
	@grep -q '^COLLISION PASS' $(OWN_DIR)/collision.log \
	    || { grep -h '^FAIL' $(OWN_DIR)/collision.log \
	        || echo "FAIL collision: no verdict in $(OWN_DIR)/collision.log"; exit 1; }
	@grep -h '^collision:' $(OWN_DIR)/collision.log >$(OWN_DIR)/collision.txt
	@cat $(OWN_DIR)/collision.txt

# record queue write isolation
# Every bench run of the sign-off's list goes on the RTL with a checker bound into gsp, which holds
# the write group, the group data and each entry's write data to the write pointer at every core
# edge. A run's plusargs are joined by commas in QUEUE_RUNS, which lists the runs of OWN_DESIGN.
OWN_DESIGN ?= design.json
QUEUE_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(OWN_DESIGN)"))["bench"]["plusargs"]))')

own-queue-checks:
	@rm -rf $(OWN_DIR)/queue_checks && mkdir -p $(OWN_DIR)/queue_checks
	@logs=; \
	for run in $(QUEUE_RUNS); do \
	    log=$(OWN_DIR)/queue_checks/$$(echo $${run//+/} | tr ',=' '_-').log; \
	    logs="$$logs $$log"; \
	    $(OWN_SIM) tools/gate_sim.sh $$log gsp_tb $(CELL_MODELS) $(RTL) $(BENCH_FILES) \
	        tb/gsp_queue_checks.sv $${run//,/ } $(BENCH_PLUSARGS) \
	        || echo "FAIL queue-checks: $${run//,/ } stopped with exit $$?" >>$$log; \
	done; \
	tclsh scripts/queue_checks.tcl $(OWN_DIR)/queue_checks.txt $$logs

# core resets against the frame-start markers
# Four-state run of the RTL through a power-up reset and a mid-stream reset with the core clock
# stopped, and a mid-stream reset with it running. The bench checks records, drive words and
# register read-back against the model, and reads every clock gate enable and the copy gates of
# the frame control, which the sign-off's bench may not name. Its last test cuts register accesses
# with core resets, and own-register-reset runs that test alone on the netlist.
OWN_MODEL ?= model/gsp_ref_pkg.sv
RESET_RUN = $(OWN_SIM) tools/gate_sim.sh $(4) $(1) gsp_reset_tb $(CELL_MODELS) $(2) $(OWN_MODEL) \
    tb/gsp_reset_tb.sv $(BENCH_PLUSARGS) $(3)

own-reset:
	$(call own_run,reset,$(OWN_DIR)/reset.log,$(call RESET_RUN,$(OWN_DIR)/reset.log,$(RTL)))
	@grep -q '^RESET PASS' $(OWN_DIR)/reset.log \
	    || { grep -h '^FAIL' $(OWN_DIR)/reset.log \
	        || echo "FAIL reset: no verdict in $(OWN_DIR)/reset.log"; exit 1; }
	@grep -h '^reset:' $(OWN_DIR)/reset.log >$(OWN_DIR)/reset.txt
	@cat $(OWN_DIR)/reset.txt

# register accesses cut by a core reset, on the stage's netlist
# The bench's register reset test alone, which places each reset from the port timing. GSP_NETLIST
# leaves out the clock gate watch and the copy gates, which a flat netlist does not have.
.PHONY: own-register-reset
own-register-reset:
	@mkdir -p $(OWN_DIR)
	@test -f $(OWN_NETLIST) || { echo "FAIL reset: $(OWN_NETLIST) is missing"; exit 1; }
	$(call own_run,reset,$(OWN_DIR)/register_reset.log, \
	    $(call RESET_RUN,$(OWN_DIR)/register_reset.log,$(OWN_NETLIST),+test=register_reset,-d GSP_NETLIST))
	@grep -q '^RESET PASS' $(OWN_DIR)/register_reset.log \
	    || { grep -h '^FAIL' $(OWN_DIR)/register_reset.log \
	        || echo "FAIL reset: no verdict in $(OWN_DIR)/register_reset.log"; exit 1; }
	@grep -h '^reset:' $(OWN_DIR)/register_reset.log >$(OWN_DIR)/register_reset.txt
	@cat $(OWN_DIR)/register_reset.txt

# bad inputs
# Each check must fail on its broken input, with a FAIL line of the rule that the break concerns.
# The clock tree check takes the placed DEF, which never has a tree, and the final layout under
# constraints that budget the record stream's ready too late for the clock gates it enables. The
# slew check takes a copy of the final layout with weakened tree buffers.
# $(call own_expect_fail,CHECK,LOG,PATTERN,COMMAND)
define own_expect_fail
	@if $(4) >$(2) 2>&1; then echo "FAIL own-test: $(1) passed a broken input, see $(2)"; exit 1; fi
	@grep -q '$(3)' $(2) || { echo "FAIL own-test: $(1) failed, but not on '$(3)', see $(2)"; exit 1; }
	@echo "own-test $(1): the broken input fails"; grep -h -m 3 '^FAIL' $(2) | sed 's/^/    /'
endef

BAD_DIR := $(OWN_DIR)/bad
BREAK = tclsh tests/cases/own/break_inputs.tcl

# $(call rtl_copy,FOLDER): the RTL list as copied flat into FOLDER/rtl, where the patches of the
# bad inputs apply whichever folder the RTL came from
rtl_copy = $(addprefix $(1)/rtl/,$(notdir $(RTL)))

own-test-collision:
	@mkdir -p $(BAD_DIR)
	$(call own_expect_fail,collision,$(BAD_DIR)/collision.log,^FAIL collision: no frame start met, \
	    $(call COLLISION_RUN,$(BAD_DIR)/collision.log,$(shell cat tests/cases/own/collision_window.args)))

# The write group keeps group 2 when the write pointer wraps from entry 10 to entry 0.
QUEUE_BREAK := tests/cases/own/queue_group_wrap.patch

own-test-queue-checks:
	@rm -rf $(BAD_DIR)/queue_rtl && mkdir -p $(BAD_DIR)/queue_rtl/rtl
	@cp $(RTL) $(BAD_DIR)/queue_rtl/rtl/
	@patch -s -d $(BAD_DIR)/queue_rtl -p1 <$(QUEUE_BREAK)
	$(call own_expect_fail,queue-checks,$(BAD_DIR)/queue_checks.log,^FAIL queue-checks: write_group at, \
	    $(MAKE) -s own-queue-checks OWN_DIR=$(BAD_DIR) RTL="$(call rtl_copy,$(BAD_DIR)/queue_rtl)" \
	    QUEUE_RUNS=+test=workload)

# the frame-start markers without their reset, on a patched copy of the RTL, and the register port
# without its reset mend, which is the first patch of every configuration's copy
MARKERS_DIR := $(BAD_DIR)/markers
UNMENDED_DIR := $(BAD_DIR)/unmended
REGISTER_MEND := eco/register_reset_rtl.patch

own-test-reset:
	@rm -rf $(MARKERS_DIR)
	@mkdir -p $(MARKERS_DIR)/rtl
	@cp $(RTL) $(MARKERS_DIR)/rtl/
	@patch -s -p1 -d $(MARKERS_DIR) <tests/cases/own/frame_markers_unreset.patch
	$(call own_expect_fail,reset,$(BAD_DIR)/reset.log,^FAIL reset: .*u_frame.u_copy_s[2-6]_gate, \
	    $(call RESET_RUN,$(BAD_DIR)/reset.log,$(call rtl_copy,$(MARKERS_DIR))))
	@rm -rf $(UNMENDED_DIR)
	@mkdir -p $(UNMENDED_DIR)/rtl
	@cp $(RTL) $(UNMENDED_DIR)/rtl/
	@patch -s -R -p1 -d $(UNMENDED_DIR) <$(REGISTER_MEND)
	$(call own_expect_fail,register-reset,$(BAD_DIR)/register_reset.log,^FAIL reset: .*: reg_ack rose during the core reset, \
	    $(call RESET_RUN,$(BAD_DIR)/register_reset.log,$(call rtl_copy,$(UNMENDED_DIR)),+test=register_reset))

own-test: $(RTL_CHECK_TESTS)
	@mkdir -p $(BAD_DIR)
	@$(BREAK) chain $(OWN_NETLIST) $(BAD_DIR)/chain.v
	$(call own_expect_fail,scan,$(BAD_DIR)/scan.out,^FAIL scan: chain, \
	    $(OWN_SIM) tclsh scripts/scan_flush.tcl $(OWN_CHAINS) $(BAD_DIR)/chain.v $(BAD_DIR)/scan.txt \
	    $(CELL_MODELS) scripts/scan_flush_tb.sv)
	@$(BREAK) reset $(OWN_NETLIST) $(BAD_DIR)/reset.v
	$(call own_expect_fail,xcheck,$(BAD_DIR)/xcheck.log,^FAIL xcheck: rec_out_tuser is x, \
	    $(OWN_SIM) tools/gate_sim.sh $(BAD_DIR)/xcheck.log xcheck_tb $(CELL_MODELS) $(BAD_DIR)/reset.v \
	    scripts/xcheck_tb.sv)
	@$(BREAK) gates $(OWN_NETLIST) $(BAD_DIR)/gates.v
	$(call own_expect_fail,gating,$(BAD_DIR)/gating.log,^FAIL gating: 0 of, \
	    NETLIST=$(BAD_DIR)/gates.v OUTPUT=$(BAD_DIR)/gating.txt $(OWN_PNR) scripts/gated_flops.tcl)
	@$(BREAK) rows $(OWN_DEF) $(BAD_DIR)/rows.def
	$(call own_expect_fail,utilization,$(BAD_DIR)/utilization.log,^FAIL utilization: .* no rows, \
	    DEF=$(BAD_DIR)/rows.def OUTPUT=$(BAD_DIR)/utilization.txt $(OWN_PNR) scripts/utilization.tcl)
	$(call own_expect_fail,clocks,$(BAD_DIR)/clocks.log,^FAIL clocks: core_clk: no tree, \
	    CORNER=slow DEF=$(PLACE_DIR)/gsp.def SDC=$(FUNC_SDC) SPEF= OUTPUT=$(BAD_DIR)/clocks.txt \
	    ARRIVALS=$(BAD_DIR)/clock_arrivals.txt $(OWN_PNR) scripts/clock_tree.tcl)
	$(call own_expect_fail,clock-gating,$(BAD_DIR)/clock_gating.log,^FAIL clocks: core_clk: .* fail the enable setup check, \
	    CORNER=slow DEF=$(FINAL_DIR)/gsp.def SDC=tests/cases/own/late_enable.sdc SPEF=$(FINAL_DIR)/gsp.spef \
	    OUTPUT=$(BAD_DIR)/clock_gating.txt ARRIVALS=$(BAD_DIR)/clock_gating_arrivals.txt \
	    $(OWN_PNR) scripts/clock_tree.tcl)
	@$(BREAK) weak $(FINAL_DIR)/gsp.def $(BAD_DIR)/weak.def
	$(call own_expect_fail,clock-slew,$(BAD_DIR)/clock_slew.log,^FAIL clock-slew: .* over 0.380 ns, \
	    MODE=func CORNER=slow SDC=$(FUNC_SDC) DEF=$(BAD_DIR)/weak.def SPEF=$(FINAL_DIR)/gsp.spef \
	    OUTPUT=$(BAD_DIR)/clock_slew.txt $(OWN_PNR) scripts/clock_slew.tcl)
	@$(OWN_PYTHON) tests/cases/own/topmetal2_pair.py $(BAD_DIR)/tm2_pair.gds
	$(call own_expect_fail,tm2,$(BAD_DIR)/tm2.log,^FAIL tm2: TopMetal2 lines break TM2.bR in, \
	    $(OWN_PYTHON) scripts/topmetal2_spacing.py $(BAD_DIR)/tm2_pair.gds $(BAD_DIR)/tm2.txt)
	$(call own_expect_fail,chip-sources,$(BAD_DIR)/chip_sources.log,^FAIL chip-sources: the chip grid crosses no VDD strap, \
	    python3 scripts/chip_grid_sources.py tests/cases/own/chip_grid_off_die.rst $(OWN_DEF) \
	    $(BAD_DIR)/chip_sources.toml)
	@$(OWN_SIM) tclsh scripts/activity.tcl idle $(BAD_DIR)/power $(CELL_MODELS) $(OWN_NETLIST) \
	    $(BENCH_FILES) >$(BAD_DIR)/activity.log 2>&1 \
	    || { cat $(BAD_DIR)/activity.log; echo "FAIL own-test: no idle activity to break"; exit 1; }
	@$(BREAK) activity $(BAD_DIR)/power/idle.saif $(BAD_DIR)/power/half.saif
	$(call own_expect_fail,power,$(BAD_DIR)/power.log,^FAIL power: .* gives [0-9]* nets, \
	    RUN=idle DEF=$(OWN_DEF) SDC=$(FUNC_SDC) SPEF=$(OWN_SPEF) SAIF=$(BAD_DIR)/power/half.saif \
	    WINDOW=$(BAD_DIR)/power/idle.window OUTPUT=$(BAD_DIR)/power.txt $(OWN_PNR) scripts/power.tcl)
	@mkdir -p $(BAD_DIR)/power_split
	@for run in $(POWER_RUNS); do \
	    test -f $(OWN_DIR)/power_split/$$run.txt \
	        || { echo "FAIL own-test: no test=$$run split to break, run make own-power-split first"; exit 1; }; \
	    sed '/^queue:entry_gate /d' $(OWN_DIR)/power_split/$$run.txt >$(BAD_DIR)/power_split/$$run.txt; \
	done
	$(call own_expect_fail,power-split,$(BAD_DIR)/power_split.log,^FAIL power split: the rows of [a-z]* add up, \
	    tclsh scripts/power_split_table.tcl $(BAD_DIR)/power_split $(BAD_DIR)/power_split.txt)
