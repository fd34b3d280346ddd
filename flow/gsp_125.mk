# 125 MHz speed grade, gsp_125 (release 1.3)
# The patched copy that gsp_eco builds goes through the whole flow afresh at an 8.0 ns core period,
# by the flow's own rules in a sub-make whose build folder is G125. The constraints take the period
# from CORE_PERIOD_NS, the flow's scripts read the speed grade's settings after flow/settings.tcl,
# and every stage's content stamp names both, so the two grades never share a stage.
G125 := build/gsp_125
G125_PERIOD := 8.0
G125_CLAIMED := 500.0
G125_SETTINGS := flow/gsp_125.tcl
G125_RUNS := tests/speed_grade_runs.txt
G125_DESIGN := $(G125)/design.json
G125_ENV = CORE_PERIOD_NS=$(G125_PERIOD) FLOW_SETTINGS=$(G125_SETTINGS) BENCH_PLUSARGS=+period_ns=$(G125_PERIOD) \
    STAMP_EXTRA='core period $(G125_PERIOD) ns, settings $(G125_SETTINGS)'
G125_MAKE = $(G125_ENV) $(MAKE) BUILD=$(G125) RTL="$(ECO_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
    OWN_MODEL=$(ECO_SRC)/model/gsp_ref_pkg.sv SPARE_CASES="untie:ties drop:pool" OWN_DESIGN=$(ECO_DESIGN)

# design file: the patched copy's at 8.0 ns, and the phases that its runs and the seeded runs hold
$(G125_DESIGN): $(ECO_DESIGN) scripts/speed_grade_design.py $(G125_RUNS)
	@mkdir -p $(G125)
	python3 scripts/speed_grade_design.py $(ECO_DESIGN) $(G125_PERIOD) $(G125_CLAIMED) $(G125_RUNS) $@ \
	    >$(G125)/phases.txt
	@echo "$$(grep -c '^bench' $(G125)/phases.txt) bench runs and $$(grep -c '^seeded' $(G125)/phases.txt) seeded runs, phases in $(G125)/phases.txt"

.PHONY: g125-phases g125-design g125-synth g125-place g125-flow g125-handoff g125-own g125-ci g125-all g125-signoff-run \
    g125-rtl-checks g125-rtl-test
g125-design: $(G125_DESIGN)

# seeded runs on the patched RTL at 8.0 ns, each holding its own phase between the clocks
G125_PHASE_DIR := $(G125)/phases
G125_SEEDED = $(shell sed -n 's/^seeded \(.*[^ ]\) *register clock.*/\1/p' $(G125)/phases.txt | tr ' ' ',')

g125-phases: $(G125_DESIGN)
	@rm -rf $(G125_PHASE_DIR) && mkdir -p $(G125_PHASE_DIR)
	@for run in $(G125_SEEDED); do \
	    $(OWN_SIM) tools/gate_sim.sh $(G125_PHASE_DIR)/$${run//+/}.log gsp_tb $(CELL_MODELS) $(ECO_FILES) \
	        $(ECO_BENCH_FILES) $${run//,/ } +period_ns=$(G125_PERIOD) || true; \
	done
	@python3 scripts/phase_runs.py $(G125)/phases.txt $(G125_PHASE_DIR) $(G125)/phases_result.txt

g125-synth: $(ECO_DESIGN)
	$(G125_MAKE) synth

g125-place: $(ECO_DESIGN)
	$(G125_MAKE) place picture check-floorplan

# layout to GDS, its picture, the spare cells against the placement and the equivalence proof of
# the placed netlist against the patched RTL
g125-flow: $(ECO_DESIGN)
	$(G125_MAKE) synth place picture check-floorplan final check-spares equiv

# the final layout for rules of the top that read it before g125-flow runs
ifneq ($(BUILD),$(G125))
$(G125)/final/gsp.def $(G125)/final/gsp.odb $(G125)/final/gsp.gds &: $(G125_DESIGN)
	$(G125_MAKE) final
endif

# the floorplan check on broken copies of the placed DEF, spare cases included
.PHONY: g125-floorplan-test
g125-floorplan-test: $(ECO_DESIGN)
	$(G125_MAKE) check-floorplan-test

# hand-off views at 125 MHz, by the flow's own rules. The LEF must equal release 1.2's apart from
# comment lines and the pins' antenna figures, which follow each layout's own wiring, and a copy
# with one pin shifted must fail the comparison.
G125_HANDOFF_DIR := $(G125)/handoff

# $(call lef_geometry_same,LEF,LEF)
lef_geometry_same = diff <(grep -v -e '^\#' -e '^ *ANTENNA' $(1)) <(grep -v -e '^\#' -e '^ *ANTENNA' $(2))

.PHONY: g125-handoff-views
g125-handoff-views: eco-handoff
	$(G125_MAKE) handoff HANDOFF_DIR=$(G125_HANDOFF_DIR)

$(G125_HANDOFF_DIR)/lef_compare.txt: $(G125_HANDOFF_DIR)/checks.txt $(ECO_HANDOFF_DIR)/gsp.lef
	@$(call lef_geometry_same,$(ECO_HANDOFF_DIR)/gsp.lef,$(G125_HANDOFF_DIR)/gsp.lef) >$(G125_HANDOFF_DIR)/lef_diff.txt \
	    || { echo "FAIL handoff: the speed grade's LEF differs from release 1.2's beyond comments and antenna figures"; \
	        head -n 20 $(G125_HANDOFF_DIR)/lef_diff.txt; exit 1; }
	@sed '0,/^ *RECT /s/RECT \+\([0-9]\)/RECT 1\1/' $(G125_HANDOFF_DIR)/gsp.lef >$(G125_HANDOFF_DIR)/bad/shifted.lef
	@if $(call lef_geometry_same,$(ECO_HANDOFF_DIR)/gsp.lef,$(G125_HANDOFF_DIR)/bad/shifted.lef) >/dev/null; then \
	    echo "FAIL handoff: the LEF comparison passed a LEF with a shifted pin"; exit 1; fi
	@antenna=$$({ $(call lef_same,$(ECO_HANDOFF_DIR)/gsp.lef,$(G125_HANDOFF_DIR)/gsp.lef) || true; } | grep -c '^[<>] *ANTENNA'); \
	{ echo "lef_compare PASS: $(G125_HANDOFF_DIR)/gsp.lef equals $(ECO_HANDOFF_DIR)/gsp.lef apart from comment lines and antenna figures"; \
	    echo "lef_compare: $$antenna antenna lines differ, the pins' own figures of each layout"; \
	    echo "lef_compare fails on the bad input $(G125_HANDOFF_DIR)/bad/shifted.lef"; } | tee $@

g125-handoff: g125-handoff-views
	$(MAKE) $(G125_HANDOFF_DIR)/lef_compare.txt

g125-all: g125-design g125-flow g125-handoff

# the project's own checks on the speed grade's final layout, with the bench at 8.0 ns for power, and
# the reset, collision and queue checks on the patched RTL at 8.0 ns
G125_OWN := own-scan own-xcheck own-gating own-utilization own-clocks own-clock-slew own-tm2 own-power \
    own-power-split own-register-reset $(RTL_CHECKS)

g125-own: $(ECO_DESIGN)
	$(G125_MAKE) -k OWN_STAGE=final $(G125_OWN)

# the RTL checks alone at 8.0 ns, which need no layout, and their bad inputs
g125-rtl-checks: $(ECO_DESIGN)
	$(G125_MAKE) -k $(RTL_CHECKS)

g125-rtl-test: $(ECO_DESIGN)
	$(G125_MAKE) -k $(RTL_CHECK_TESTS)

# the whole sign-off of the speed grade
g125-signoff-run: g125-all eco-all chip-sources
	signoff run signoff/gsp_125.toml --out build/signoff/gsp_125

# CI: the bench list at 8.0 ns, the flow through global placement with the floorplan check and the
# equivalence proof of the placed netlist, and the early sign-off of that placement
g125-ci: $(G125_DESIGN)
	signoff run signoff/gsp_125.toml --only lock,design,bench --out build/signoff/g125_ci
	$(G125_MAKE) ci-flow
	signoff run signoff/gsp_125.toml --early $(G125)/place/gsp.def --out build/signoff/g125_early

# failing endpoints by class, and the worst of each kind of path, for a layout at 8.0 ns, in both
# modes at the slow and fast corners, with the Liberty that the sign-off's timing reads
# CLASS_DEF and CLASS_SPEF_DIR name the layout and a folder of sign-off parasitics (one SPEF a
# corner); CLASS_DIR takes the reports. Release 1.2's layout is the default.
CLASS_DEF ?= $(ECO_LAYOUT_DIR)/gsp.def
CLASS_SPEF_DIR ?= build/signoff/gsp_eco/parasitics
CLASS_DIR ?= $(G125)/classes/release-1.2
CLASS_SPEF_slow := slow_1p08V_125C.spef
CLASS_SPEF_fast := fast_1p32V_m40C.spef

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASS_DIR)
	@for mode in func shift; do \
	    for corner in slow fast; do \
	        spef=$(CLASS_SPEF_DIR)/$$([ $$corner = slow ] && echo $(CLASS_SPEF_slow) || echo $(CLASS_SPEF_fast)); \
	        test -f $$spef || { echo "FAIL timing-classes: $$spef is missing"; exit 1; }; \
	        CORE_PERIOD_NS=$(G125_PERIOD) LIBRARIES=platform INPUT_DEF=$(CLASS_DEF) SPEF=$$spef CORNER=$$corner \
	            SDC=constraints/gsp_$$mode.sdc OUTPUT=$(CLASS_DIR)/$${mode}_$$corner.txt \
	            $(OPENROAD) -no_init -no_splash -exit -threads 3 scripts/timing_classes.tcl >$(CLASS_DIR)/$${mode}_$$corner.log 2>&1 & \
	    done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for name in func_slow func_fast shift_slow shift_fast; do \
	    test -s $(CLASS_DIR)/$$name.txt || { echo "FAIL timing-classes: no report for $$name, see $(CLASS_DIR)/$$name.log"; status=1; }; \
	done; \
	test $$status -eq 0 && cat $(CLASS_DIR)/func_slow.txt $(CLASS_DIR)/func_fast.txt
