# compact outline, gsp_compact (release 1.5)
# Release 1.4's function, the patched copy of flow/last_frame.mk with LAST_FRAME and ID 0x47535003,
# goes through the whole flow afresh at the 8.695 ns core period of gsp in a smaller outline, by
# the flow's own rules in a sub-make whose build folder is COMPACT. The flow's scripts read the
# compact's settings after flow/settings.tcl, and every stage's content stamp names them.
COMPACT := build/gsp_compact
COMPACT_SETTINGS := flow/gsp_compact.tcl
COMPACT_DESIGN := $(COMPACT)/design.json
COMPACT_ENV = FLOW_SETTINGS=$(COMPACT_SETTINGS) STAMP_EXTRA='settings $(COMPACT_SETTINGS)'
COMPACT_MAKE = $(COMPACT_ENV) $(MAKE) BUILD=$(COMPACT) PIN_FILE=flow/gsp_compact.pins RTL="$(MECO_FILES)" BENCH_FILES="$(MECO_BENCH_FILES)" \
    OWN_MODEL=$(MECO_SRC)/model/gsp_ref_pkg.sv SPARE_CASES="untie:ties drop:pool floorplan_sparse:utilization stray:pins" \
    TABLE_CASES="channel:macros die:outline unread:figures missing:figures title:figures" OWN_DESIGN=$(COMPACT_DESIGN)

# design file: the patched copy's own, at the core period of gsp and with its twelve bench runs
$(COMPACT_DESIGN): $(MECO_SRC)/copy.json
	@mkdir -p $(COMPACT)
	cp $< $@

.PHONY: compact-design compact-synth
compact-design: $(COMPACT_DESIGN)

compact-synth: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) synth

# pin order, split by lane
flow/gsp_compact.pins: flow/make_pins.tcl
	tclsh $< lanes >$@

.PHONY: compact-floorplan compact-place
compact-floorplan: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) floorplan

compact-place: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) place picture

.PHONY: compact-check-floorplan compact-floorplan-test
compact-check-floorplan: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) check-floorplan

compact-floorplan-test: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) check-floorplan-test

# layout to GDS, its picture, the spare cells against the placement and the equivalence proof of
# the placed netlist against the patched RTL
.PHONY: compact-flow compact-route
compact-route: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) route

compact-flow: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) synth place picture check-floorplan final check-spares equiv

# the floorplan check on broken copies of the placed DEF, the compact's own cases included
.PHONY: compact-spares
compact-spares: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) check-spares

# chip grid feed points on the compact's own straps
# The chip grid of the integration notes is the same, and it crosses the compact's straps where
# they stand in its final DEF.
COMPACT_FINAL := $(COMPACT)/final
COMPACT_SOURCES := signoff/gsp_compact_grid_sources.toml

$(COMPACT_SOURCES): scripts/chip_grid_sources.py doc/integration.rst $(COMPACT_FINAL)/gsp.def
	python3 scripts/chip_grid_sources.py doc/integration.rst $(COMPACT_FINAL)/gsp.def $@

.PHONY: compact-sources
compact-sources: $(COMPACT_SOURCES)

# hand-off views, by the flow's own rules on the compact's final database, with its pin file.
# The pin file must list the ports of release 1.2's pin file in the same order on each edge, and a
# copy with two neighbours exchanged must fail the comparison.
COMPACT_HANDOFF_DIR := $(COMPACT)/handoff
COMPACT_KEEP := $(addprefix -o $(COMPACT_FINAL)/,gsp.odb gsp.def gsp.v gsp.gds gsp.spef inputs.sha256)

# $(call pin_order_same,PINS,PINS): edge, layer and port of every line, in file order
pin_order_same = diff <(awk '!/^\#/ {print $$1, $$2, $$4}' $(1)) <(awk '!/^\#/ {print $$1, $$2, $$4}' $(2))

# The layout's files are also file targets, since the top's hand-off reaches the compact before
# compact-all does, outside the sub-make whose own rules make them.
ifneq ($(BUILD),$(COMPACT))
$(COMPACT_FINAL)/gsp.gds $(COMPACT_FINAL)/gsp.def $(COMPACT_FINAL)/gsp.png &: $(COMPACT_DESIGN) flow/gsp_compact.pins
	$(COMPACT_MAKE) final
endif

.PHONY: compact-handoff-views compact-handoff
compact-handoff-views: $(COMPACT_FINAL)/gsp.gds
	$(COMPACT_MAKE) $(COMPACT_KEEP) handoff HANDOFF_DIR=$(COMPACT_HANDOFF_DIR)

$(COMPACT_HANDOFF_DIR)/pin_order.txt: $(COMPACT_HANDOFF_DIR)/checks.txt flow/gsp_compact.pins flow/gsp.pins
	@cp flow/gsp_compact.pins $(COMPACT_HANDOFF_DIR)/gsp.pins
	@$(call pin_order_same,flow/gsp.pins,$(COMPACT_HANDOFF_DIR)/gsp.pins) >$(COMPACT_HANDOFF_DIR)/pin_order_diff.txt \
	    || { echo "FAIL handoff: the compact's pin order differs from release 1.2's"; \
	        head -n 10 $(COMPACT_HANDOFF_DIR)/pin_order_diff.txt; exit 1; }
	@mkdir -p $(COMPACT_HANDOFF_DIR)/bad
	@awk '!/^#/ && ++n == 2 {held = $$0; next} {print} !/^#/ && n == 3 && held != "" {print held; held = ""}' \
	    $(COMPACT_HANDOFF_DIR)/gsp.pins >$(COMPACT_HANDOFF_DIR)/bad/exchanged.pins
	@if $(call pin_order_same,flow/gsp.pins,$(COMPACT_HANDOFF_DIR)/bad/exchanged.pins) >/dev/null; then \
	    echo "FAIL handoff: the pin order comparison passed a pin file with two pins exchanged"; exit 1; fi
	@{ echo "pin_order PASS: $(COMPACT_HANDOFF_DIR)/gsp.pins lists the $$(grep -vc '^#' flow/gsp.pins) ports of flow/gsp.pins in the same order on each edge"; \
	    echo "pin_order fails on the bad input $(COMPACT_HANDOFF_DIR)/bad/exchanged.pins"; } | tee $@

compact-handoff: compact-handoff-views
	$(MAKE) $(COMPACT_HANDOFF_DIR)/pin_order.txt

# the project's own checks on the compact's final layout, with the bench at 8.695 ns for power
COMPACT_OWN := own-scan own-xcheck own-gating own-utilization own-clocks own-clock-slew own-tm2 own-power \
    own-power-split own-register-reset

.PHONY: compact-own compact-all compact-signoff-run compact-ci
compact-own: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) -k OWN_STAGE=final $(COMPACT_OWN)

compact-all: compact-design compact-flow compact-pictures compact-sources compact-handoff

# the whole sign-off of the compact, and everything that it reads
compact-signoff-run: compact-all eco-all
	signoff run signoff/gsp_compact.toml --out build/signoff/gsp_compact

# CI: the lock, design and bench of the patched copy at 8.695 ns, the flow through global
# placement with the floorplan check, its bad inputs and the equivalence proof of the placed
# netlist, and the early sign-off of that placement
compact-ci: $(COMPACT_DESIGN) flow/gsp_compact.pins
	signoff run signoff/gsp_compact.toml --only lock,design,bench --out build/signoff/compact_ci
	$(COMPACT_MAKE) ci-flow
	signoff run signoff/gsp_compact.toml --early $(COMPACT)/place/gsp.def --out build/signoff/compact_early

# picture of the compact with its spare cells highlighted, drawn as gsp_125's
$(COMPACT_FINAL)/spares.png: $(COMPACT_FINAL)/gsp.def flow/highlight_picture.tcl flow/settings.tcl
	awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_/ {print $$2}' \
	    $< >$(COMPACT_FINAL)/spares.txt
	$(call highlight_picture,$<,$(COMPACT_FINAL)/spares.txt,,$@,$(COMPACT_FINAL)/spares_picture.log)

.PHONY: compact-pictures
compact-pictures: $(COMPACT_FINAL)/gsp.png $(COMPACT_FINAL)/spares.png
