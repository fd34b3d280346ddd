# metal-only ECO on the 125 MHz speed grade, gsp_125_meco (release 1.4)
# The patched copy of flow/last_frame.mk is synthesized at 8.0 ns under MECO. The ECO stage starts
# from gsp_125's final database and binds the change, mapped onto spare masters, to free spares.
MECO_ENV = CORE_PERIOD_NS=$(G125_PERIOD) FLOW_SETTINGS=$(G125_SETTINGS) BENCH_PLUSARGS=+period_ns=$(G125_PERIOD) \
    STAMP_EXTRA='core period $(G125_PERIOD) ns, settings $(G125_SETTINGS)'
MECO_MAKE = $(MECO_ENV) $(MAKE) BUILD=$(MECO) RTL="$(MECO_FILES)" BENCH_FILES="$(MECO_BENCH_FILES)" \
    OWN_MODEL=$(MECO_SRC)/model/gsp_ref_pkg.sv OWN_DESIGN=$(MECO_DESIGN)
MECO_SYNTH_NETLIST := $(MECO)/synth/gsp.v
G125_FINAL := $(G125)/final
G125_SYNTH_NETLIST := $(G125)/synth/gsp.v
MECO_STAGE := $(MECO)/eco
MECO_LAYOUT := $(MECO)/final
MECO_DELTA := flow/meco_delta.sv
MECO_DELTA_SDC := constraints/gsp_meco_delta.sdc
MECO_CHANGED := u_regs\.core_rdata
SPARE_MAP_SCRIPT := tools/spare_map.tcl
SPARE_MAP = $(SYNTH) $(SPARE_MAP_SCRIPT)
SPARE_MASTERS := sg13g2_dfrbpq_1,sg13g2_slgcp_1,sg13g2_inv_1,sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_mux2_1,sg13g2_xor2_1,sg13g2_buf_2,sg13g2_dlygate4sd3_1,sg13g2_tielo,sg13g2_tiehi

.PHONY: meco-synth meco-map meco-layout meco-all

# synthesis of the patched copy at 8.0 ns, which the equivalence proof takes as its reference
# The netlist is also a file target, since the top's hand-off reaches the ECO before meco-all does,
# outside the sub-make whose own synthesis rule makes it.
meco-synth: $(MECO_DESIGN)
	$(MECO_MAKE) synth

ifneq ($(BUILD),$(MECO))
$(MECO_SYNTH_NETLIST): $(MECO_DESIGN)
	$(MECO_MAKE) synth
endif

# changed cones and the change mapped onto spare masters
# The cones of the patched synthesis name the registers that the change adds and those whose input
# function changes. The change itself is written against the layout's nets in MECO_DELTA, and its
# registers must be exactly the new ones.
$(MECO)/map/inputs.sha256: $(MECO_SYNTH_NETLIST) $(G125_SYNTH_NETLIST) $(MECO_DELTA) $(MECO_DELTA_SDC) \
        rtl/gsp_clock_gate.sv scripts/eco_cones.py scripts/meco_cones.py $(SPARE_MAP_SCRIPT) tools/tools.mk FORCE
	$(content_stamp)

$(MECO)/map/delta.v $(MECO)/map/cones.txt &: $(MECO)/map/inputs.sha256
	python3 scripts/eco_cones.py $(MECO_SYNTH_NETLIST) $(G125_SYNTH_NETLIST) $(MECO)/map/cones.txt \
	    '$(MECO_CHANGED)' $(filter %.lef,$(KIT_LEFS)) >$(MECO)/map/cones.log
	$(SPARE_MAP) $(MECO)/map $(MECO_DELTA_SDC) $(SPARE_MASTERS) $(MECO_DELTA) rtl/gsp_clock_gate.sv \
	    >$(MECO)/map/map.log 2>&1 || { tail -n 20 $(MECO)/map/map.log; exit 1; }
	python3 scripts/meco_cones.py $(MECO)/map/cones.txt $(MECO)/map/delta.v u_frame_status | tee $(MECO)/map/check.txt

meco-map: $(MECO)/map/delta.v

# ECO stage on gsp_125's final database
# The change's cells are bound to free spares and their pins rewired, with no cell added, removed,
# moved or resized. The changed nets are then routed by the method of flow/meco.mk, and the cells,
# TopVia1 and TopMetal1 of the result are compared with gsp_125's before anything is written.
MECO_SDC := $(FUNC_SDC)
MECO_CELL_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

$(MECO_STAGE)/inputs.sha256: $(G125_FINAL)/gsp.odb $(G125_FINAL)/gsp.def $(MECO)/map/delta.v $(MECO_SDC) \
        $(BACK_COMMON) scripts/meco_plan.py flow/meco_bind.tcl flow/meco_route.tcl scripts/meco_splice.py \
        scripts/def_wiring.py scripts/meco_layers.py scripts/meco_cells.py flow/meco.mk FORCE
	$(content_stamp)

# A spare whose pin the base's wiring has shut in stops the router (DRT-0073). The spare is then
# passed over and the change bound again, up to MECO_TRIES times.
MECO_TRIES := 12

$(MECO_STAGE)/gsp.def $(MECO_STAGE)/bindings.txt &: $(MECO_STAGE)/inputs.sha256
	@rm -f $(MECO_STAGE)/shut_in.txt && touch $(MECO_STAGE)/shut_in.txt
	@for try in $$(seq 1 $(MECO_TRIES)); do \
	    python3 scripts/meco_plan.py $(MECO)/map/delta.v $(G125_FINAL)/gsp.def $(MECO_CELL_LEF) \
	        $(MECO_STAGE)/edits.txt $(MECO_STAGE)/bindings.txt $(MECO_STAGE)/shut_in.txt >$(MECO_STAGE)/plan.txt || exit 1; \
	    $(MECO_ENV) SDC=$(MECO_SDC) INPUT_DB=$(G125_FINAL)/gsp.odb EDITS=$(MECO_STAGE)/edits.txt \
	        CHANGED_NETS=$(MECO_STAGE)/nets.txt OUTPUT_DEF=$(MECO_STAGE)/patched.def OUTPUT_DB=$(MECO_STAGE)/patched.odb \
	        $(PNR) $(PNR_FLAGS) flow/meco_bind.tcl >$(MECO_STAGE)/bind.log 2>&1 || { tail -n 20 $(MECO_STAGE)/bind.log; exit 1; }; \
	    mkdir -p $(MECO_STAGE)/route; \
	    python3 scripts/meco_splice.py hold $(G125_FINAL)/gsp.def $(MECO_STAGE)/patched.def $(MECO_STAGE)/nets.txt \
	        $(MECO_TECH_LEF) $(MECO_STAGE)/route/hold.def || exit 1; \
	    if FLOW_SETTINGS=$(G125_SETTINGS) INPUT_DEF=$(MECO_STAGE)/route/hold.def NETS=$(MECO_STAGE)/nets.txt \
	        OUTPUT_DEF=$(MECO_STAGE)/route/routed.def $(PNR) $(PNR_FLAGS) flow/meco_route.tcl \
	        >$(MECO_STAGE)/route/route.log 2>&1; then break; fi; \
	    shut=$$(sed -n 's/.*DRT-0073\] No access point for \([^/ ]*\)\/.*/\1/p' $(MECO_STAGE)/route/route.log | head -n 1); \
	    case "$$shut" in spare_*) ;; *) tail -n 20 $(MECO_STAGE)/route/route.log; exit 1;; esac; \
	    echo "meco trial $$try: the base's wiring shuts in a pin of $$shut, which is passed over"; \
	    echo $$shut >>$(MECO_STAGE)/shut_in.txt; \
	    test $$try -lt $(MECO_TRIES) || { echo "FAIL meco: no binding routed in $(MECO_TRIES) trials"; exit 1; }; \
	done
	@cat $(MECO_STAGE)/plan.txt; grep -h '^meco-bind' $(MECO_STAGE)/bind.log; cat $(MECO_STAGE)/route/route.txt
	python3 scripts/meco_splice.py splice $(MECO_STAGE)/patched.def $(MECO_STAGE)/route/held.def \
	    $(MECO_STAGE)/route/routed.def $(MECO_STAGE)/nets.txt $(MECO_STAGE)/route/gsp.def
	python3 scripts/meco_layers.py def $(MECO_TECH_LEF) $(G125_FINAL)/gsp.def $(MECO_STAGE)/route/gsp.def
	python3 scripts/meco_cells.py $(G125_FINAL)/gsp.def $(MECO_STAGE)/route/gsp.def
	cp $(MECO_STAGE)/route/gsp.def $(MECO_STAGE)/gsp.def

# final views: the routed DEF unchanged, its netlist, parasitics and timing, and its GDS, whose
# TopVia1 and TopMetal1 must equal gsp_125's
$(MECO_LAYOUT)/inputs.sha256: $(MECO_STAGE)/gsp.def $(G125_FINAL)/gsp.gds $(MECO_SDC) $(BACK_COMMON) \
        flow/meco_finish.tcl flow/merge_gds.py scripts/meco_layers.py FORCE
	$(content_stamp)

$(MECO_LAYOUT)/gsp.def $(MECO_LAYOUT)/gsp.odb $(MECO_LAYOUT)/gsp.v $(MECO_LAYOUT)/gsp.spef $(MECO_LAYOUT)/gsp.gds &: \
        $(MECO_LAYOUT)/inputs.sha256
	cp $(MECO_STAGE)/gsp.def $(MECO_LAYOUT)/gsp.def
	$(call layout_step,flow/meco_finish.tcl,$(MECO_LAYOUT)/finish.log, \
	    $(MECO_ENV) SDC=$(MECO_SDC) INPUT_DEF=$(MECO_LAYOUT)/gsp.def OUTPUT_DB=$(MECO_LAYOUT)/gsp.odb)
	$(call meco_gds,$(MECO_LAYOUT)/gsp.def,$(MECO_LAYOUT)/gsp.gds,$(MECO_LAYOUT)/gds.log)
	$(OWN_PYTHON) scripts/meco_layers.py gds $(MECO_PLATFORM)/sg13g2.map $(G125_FINAL)/gsp.gds $(MECO_LAYOUT)/gsp.gds \
	    | tee $(MECO_LAYOUT)/layers.txt
	head -n 4 $(MECO_LAYOUT)/timing.txt

$(MECO_LAYOUT)/gsp.png: $(MECO_LAYOUT)/gsp.def flow/picture.tcl flow/settings.tcl
	$(call layout_picture,$<,$@,$(MECO_LAYOUT)/picture.log)

meco-layout: $(MECO_LAYOUT)/gsp.gds $(MECO_LAYOUT)/gsp.png

# the project's own checks on the ECO's layout at 8.0 ns, with the chains of gsp_125, and the
# reset, collision and queue checks on the patched RTL
MECO_OWN := own-scan own-xcheck own-gating own-utilization own-clocks own-clock-slew own-tm2 own-power \
    own-power-split own-register-reset $(RTL_CHECKS)

.PHONY: meco-own meco-rtl-test
meco-own: $(MECO_DESIGN)
	$(MECO_MAKE) -k OWN_STAGE=final OWN_CHAINS=$(G125)/place/chains.txt $(MECO_OWN)

meco-rtl-test: $(MECO_DESIGN)
	$(MECO_MAKE) -k $(RTL_CHECK_TESTS)

# pictures: gsp_125 with its spare cells, and the ECO with the bound spares and the rerouted nets
# The highlights need the GUI's drawing, on an offscreen display.
# $(call highlight_picture,DEF,CELLS,NETS,PNG,LOG)
define highlight_picture
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(1) CELLS=$(2) $(if $(3),NETS=$(3)) OUTPUT_PNG=$(4) \
	    $(OPENROAD) -gui -no_splash -threads $(PNR_THREADS) flow/highlight_picture.tcl >$(5) 2>&1 \
	    || { tail -n 30 $(5); exit 1; }
endef

$(G125_FINAL)/spares.png: $(G125_FINAL)/gsp.def flow/highlight_picture.tcl flow/settings.tcl
	awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_/ {print $$2}' \
	    $< >$(G125_FINAL)/spares.txt
	$(call highlight_picture,$<,$(G125_FINAL)/spares.txt,,$@,$(G125_FINAL)/spares_picture.log)

$(MECO_LAYOUT)/eco.png: $(MECO_LAYOUT)/gsp.def $(MECO_STAGE)/bindings.txt flow/highlight_picture.tcl flow/settings.tcl
	awk '!/^#/ {print $$3}' $(MECO_STAGE)/bindings.txt | sort -u >$(MECO_LAYOUT)/bound.txt
	$(call highlight_picture,$<,$(MECO_LAYOUT)/bound.txt,$(MECO_STAGE)/nets.txt,$@,$(MECO_LAYOUT)/eco_picture.log)

.PHONY: meco-pictures
meco-pictures: $(G125_FINAL)/spares.png $(MECO_LAYOUT)/eco.png

# hand-off views of the ECO's layout, by the flow's own rules on its final database, which the
# sub-make must not rebuild. The LEF must equal gsp_125's apart from comment lines and the order
# of its pins.
MECO_HANDOFF_DIR := $(MECO)/handoff
MECO_KEEP := $(addprefix -o $(MECO_LAYOUT)/,gsp.odb gsp.def gsp.v gsp.gds gsp.spef inputs.sha256)

.PHONY: meco-handoff-views meco-handoff
meco-handoff-views: $(MECO_LAYOUT)/gsp.gds
	$(MECO_MAKE) $(MECO_KEEP) handoff HANDOFF_DIR=$(MECO_HANDOFF_DIR)

$(MECO_HANDOFF_DIR)/lef_compare.txt: $(MECO_HANDOFF_DIR)/checks.txt $(G125_HANDOFF_DIR)/gsp.lef scripts/lef_compare.py
	@python3 scripts/lef_compare.py $(G125_HANDOFF_DIR)/gsp.lef $(MECO_HANDOFF_DIR)/gsp.lef >$(MECO_HANDOFF_DIR)/lef_diff.txt \
	    || { cat $(MECO_HANDOFF_DIR)/lef_diff.txt; exit 1; }
	@sed '0,/^ *RECT /s/RECT \+\([0-9]\)/RECT 1\1/' $(MECO_HANDOFF_DIR)/gsp.lef >$(MECO_HANDOFF_DIR)/bad/shifted.lef
	@if python3 scripts/lef_compare.py $(G125_HANDOFF_DIR)/gsp.lef $(MECO_HANDOFF_DIR)/bad/shifted.lef >/dev/null; then \
	    echo "FAIL handoff: the LEF comparison passed a LEF with a shifted pin"; exit 1; fi
	@{ cat $(MECO_HANDOFF_DIR)/lef_diff.txt; \
	    echo "lef_compare fails on the bad input $(MECO_HANDOFF_DIR)/bad/shifted.lef"; } | tee $@

meco-handoff: meco-handoff-views g125-handoff
	$(MAKE) $(MECO_HANDOFF_DIR)/lef_compare.txt

# the whole sign-off of the ECO, and everything that it reads
.PHONY: meco-signoff-run meco-ci
meco-all: meco-src meco-synth meco-layout meco-pictures meco-handoff

meco-signoff-run: meco-all g125-all chip-sources
	signoff run signoff/gsp_125_meco.toml --out build/signoff/gsp_125_meco

# CI: the lock, design and bench of the patched copy at 8.0 ns, and the frame status proof
meco-ci: $(MECO_DESIGN)
	signoff run signoff/gsp_125_meco.toml --only lock,design,bench --out build/signoff/meco_ci
	$(MAKE) meco-proof meco-proof-test

# bad inputs of the ECO's own cell check: one added delay cell and one resized mux2 must fail it
.PHONY: meco-test
meco-test: $(MECO_LAYOUT)/gsp.def
	@mkdir -p $(MECO)/bad/cells
	@python3 tests/cases/meco/break_def.py added $(MECO_LAYOUT)/gsp.def $(MECO)/bad/cells/added.def >/dev/null
	$(call own_expect_fail,meco-cells added,$(MECO)/bad/cells/added.log,^FAIL meco-cells: 1 cells added, \
	    python3 scripts/meco_cells.py $(G125_FINAL)/gsp.def $(MECO)/bad/cells/added.def)
	@python3 tests/cases/meco/break_def.py resized $(MECO_LAYOUT)/gsp.def $(MECO)/bad/cells/resized.def >/dev/null
	$(call own_expect_fail,meco-cells resized,$(MECO)/bad/cells/resized.log,^FAIL meco-cells: 1 cells moved or resized, \
	    python3 scripts/meco_cells.py $(G125_FINAL)/gsp.def $(MECO)/bad/cells/resized.def)
