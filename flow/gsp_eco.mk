# frame status ECO (release 1.2)
# The register port's reset mend and the frame status RTL and test patches in eco/ apply to a copy
# under ECO_BUILD. The copy's design file names its own RTL, bench and model, and the ECO layout
# starts from the routed database of gsp, which has the mend too.
ECO_BUILD := build/gsp_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := $(MEND_PATCHES) eco/frame_status_rtl.patch eco/frame_status_test.patch
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/gsp.v
ECO_LAYOUT_DIR := $(ECO_BUILD)/final
ECO_START_DB := $(ECO_DIR)/gsp.odb
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# patched copy
$(ECO_SRC)/inputs.sha256: design.json $(FROZEN_RTL) $(BENCH_FILES) $(ECO_PATCHES) FORCE
	$(content_stamp)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/design.json $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) <$$patch; done
	sed -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json >$@

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# synthesis of the patched copy
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/inputs.sha256 $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(content_stamp)

$(ECO_SYNTH_NETLIST) &: $(ECO_SYNTH_DIR)/inputs.sha256 $(ECO_DESIGN)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(FUNC_SDC) $(SYNTH_THREADS) $(ECO_FILES) >$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# sign-off of the patched copy's bench
.PHONY: eco-signoff-ci
eco-signoff-ci: $(ECO_DESIGN)
	signoff run signoff/gsp_eco.toml --only lock,design,bench --out build/signoff/eco_ci

# ECO stage on the routed database of gsp
# The cones of the new registers and of the read data register, whose input function changes, are
# copied from the patched synthesis into the routed database.
ECO_CHANGED := u_regs\.core_rdata
ECO_PATCH_DIR := $(ECO_BUILD)/patch

$(ECO_PATCH_DIR)/inputs.sha256: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_DIR)/gsp.odb $(ECO_DIR)/gsp.spef \
        $(SYNTH_SDC) $(BACK_COMMON) scripts/eco_cones.py flow/eco_patch.tcl flow/eco_settings.tcl FORCE
	$(content_stamp)

$(ECO_PATCH_DIR)/gsp.odb $(ECO_PATCH_DIR)/gsp.def &: $(ECO_PATCH_DIR)/inputs.sha256
	python3 scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_PATCH_DIR)/cones.txt \
	    '$(ECO_CHANGED)' $(filter %.lef,$(KIT_LEFS)) >$(ECO_PATCH_DIR)/cones.log
	$(call layout_step,flow/eco_patch.tcl,$(ECO_PATCH_DIR)/patch.log, \
	    PATCH=$(ECO_PATCH_DIR)/cones.txt SDC=$(SYNTH_SDC) INPUT_DB=$(ECO_DIR)/gsp.odb \
	    INPUT_SPEF=$(ECO_DIR)/gsp.spef OUTPUT_DB=$(ECO_PATCH_DIR)/gsp.odb)
	cat $(ECO_PATCH_DIR)/eco.txt

# filler, final views and GDS, by the flow's own finishing script
$(ECO_LAYOUT_DIR)/inputs.sha256: $(ECO_PATCH_DIR)/gsp.odb $(SYNTH_SDC) $(BACK_COMMON) flow/finish.tcl \
        flow/merge_gds.py flow/eco_chains.tcl $(PLACE_DIR)/chains.txt FORCE
	$(content_stamp)

$(ECO_LAYOUT_DIR)/gsp.odb $(ECO_LAYOUT_DIR)/gsp.def $(ECO_LAYOUT_DIR)/gsp.v $(ECO_LAYOUT_DIR)/gsp.gds \
        $(ECO_LAYOUT_DIR)/chains.txt &: $(ECO_LAYOUT_DIR)/inputs.sha256
	$(call layout_step,flow/finish.tcl,$(ECO_LAYOUT_DIR)/finish.log, \
	    SDC=$(SYNTH_SDC) INPUT_DB=$(ECO_PATCH_DIR)/gsp.odb OUTPUT_DB=$(ECO_LAYOUT_DIR)/gsp.odb)
	$(call layout_step,flow/eco_chains.tcl,$(ECO_LAYOUT_DIR)/chains.log, \
	    INPUT_DB=$(ECO_LAYOUT_DIR)/gsp.odb CHAINS=$(PLACE_DIR)/chains.txt OUTPUT=$(ECO_LAYOUT_DIR)/chains.txt)
	head -n 4 $(ECO_LAYOUT_DIR)/timing.txt
	cat $(ECO_LAYOUT_DIR)/chains.txt

$(ECO_LAYOUT_DIR)/gsp.png: $(ECO_LAYOUT_DIR)/gsp.def flow/picture.tcl flow/settings.tcl
	$(call layout_picture,$<,$@,$(ECO_LAYOUT_DIR)/picture.log)

# the added cells highlighted, which needs the GUI's drawing, on an offscreen display
$(ECO_LAYOUT_DIR)/added.png: $(ECO_LAYOUT_DIR)/gsp.def $(ECO_DIR)/gsp.def flow/eco_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$< START_DEF=$(ECO_DIR)/gsp.def OUTPUT_PNG=$@ \
	    $(OPENROAD) -gui -no_splash -threads $(PNR_THREADS) flow/eco_picture.tcl >$(ECO_LAYOUT_DIR)/added.log 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT_DIR)/added.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_DIR)/gsp.gds $(ECO_LAYOUT_DIR)/gsp.png $(ECO_LAYOUT_DIR)/added.png

# The frozen table's lists follow the ECO's result, so the committed file is written again whenever
# the final DEF changes.
ECO_FROZEN := signoff/gsp_eco_frozen.toml

$(ECO_FROZEN): scripts/eco_frozen.py $(ECO_DIR)/gsp.def $(ECO_LAYOUT_DIR)/gsp.def
	python3 scripts/eco_frozen.py $(ECO_DIR)/gsp.def $(ECO_LAYOUT_DIR)/gsp.def $@

.PHONY: eco-frozen eco-signoff-run
eco-frozen: $(ECO_FROZEN)

eco-signoff-run: eco-layout eco-synth $(ECO_FROZEN) chip-sources
	signoff run signoff/gsp_eco.toml --out build/signoff/gsp_eco

# the project's own checks on the ECO's layout, with the patched RTL, bench and model
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_OWN = $(MAKE) -k BUILD=$(ECO_BUILD) OWN_STAGE=final OWN_CHAINS=$(ECO_LAYOUT_DIR)/chains.txt \
    RTL="$(ECO_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" OWN_MODEL=$(ECO_SRC)/model/gsp_ref_pkg.sv

.PHONY: eco-own
eco-own: $(ECO_DESIGN)
	$(ECO_OWN) own

# hand-off views of the ECO's layout, by the flow's own rules on its final database, which the
# sub-make must not rebuild. The LEF must equal release 1.1's apart from its header.
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_KEEP := $(addprefix -o $(ECO_LAYOUT_DIR)/,gsp.odb gsp.def gsp.v gsp.gds inputs.sha256)

# $(call lef_same,LEF,LEF): the two LEFs agree line for line apart from comment lines
lef_same = diff <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2))

# A copy of the ECO's LEF with one pin rectangle shifted must fail the comparison.
# The sub-make redoes the views only when their content stamp changes, and the comparison follows
# the two LEFs, so a finished build does neither again.
.PHONY: eco-handoff-views
eco-handoff-views: $(ECO_LAYOUT_DIR)/gsp.gds $(HANDOFF_DIR)/checks.txt
	$(MAKE) $(ECO_KEEP) handoff FINAL_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

$(ECO_HANDOFF_DIR)/lef_compare.txt: $(ECO_HANDOFF_DIR)/checks.txt $(HANDOFF_DIR)/gsp.lef
	@$(call lef_same,$(HANDOFF_DIR)/gsp.lef,$(ECO_HANDOFF_DIR)/gsp.lef) >$(ECO_HANDOFF_DIR)/lef_diff.txt \
	    || { echo "FAIL handoff: the ECO's LEF differs from release 1.1's beyond its header"; \
	        head -n 20 $(ECO_HANDOFF_DIR)/lef_diff.txt; exit 1; }
	@sed '0,/^ *RECT /s/RECT \+\([0-9]\)/RECT 1\1/' $(ECO_HANDOFF_DIR)/gsp.lef >$(ECO_HANDOFF_DIR)/bad/shifted.lef
	@if $(call lef_same,$(HANDOFF_DIR)/gsp.lef,$(ECO_HANDOFF_DIR)/bad/shifted.lef) >/dev/null; then \
	    echo "FAIL handoff: the LEF comparison passed a LEF with a shifted pin"; exit 1; fi
	@{ echo "lef_compare PASS: $(ECO_HANDOFF_DIR)/gsp.lef equals $(HANDOFF_DIR)/gsp.lef apart from comment lines"; \
	    echo "lef_compare fails on the bad input $(ECO_HANDOFF_DIR)/bad/shifted.lef"; } | tee $@

.PHONY: eco-handoff
eco-handoff: eco-handoff-views
	$(MAKE) $(ECO_HANDOFF_DIR)/lef_compare.txt

.PHONY: eco-all
eco-all: eco-synth eco-layout eco-frozen eco-handoff

# bad input: the chain trace must fail on the ECO's layout with one added flop off its chain
.PHONY: eco-test
eco-test: $(ECO_LAYOUT_DIR)/gsp.odb
	@mkdir -p $(ECO_BUILD)/bad
	@INPUT_DB=$(ECO_LAYOUT_DIR)/gsp.odb OUTPUT_DB=$(ECO_BUILD)/bad/open_chain.odb \
	    $(PNR) $(PNR_FLAGS) tests/cases/own/break_chain_db.tcl >$(ECO_BUILD)/bad/break.log 2>&1
	@if INPUT_DB=$(ECO_BUILD)/bad/open_chain.odb CHAINS=$(PLACE_DIR)/chains.txt \
	    OUTPUT=$(ECO_BUILD)/bad/chains.txt $(PNR) $(PNR_FLAGS) flow/eco_chains.tcl >$(ECO_BUILD)/bad/chains.log 2>&1; then \
	    echo "FAIL eco-test: the chain trace passed a layout with an open chain"; exit 1; fi
	@grep -q '^FAIL chains: chain [0-9]* branches or stops' $(ECO_BUILD)/bad/chains.log \
	    || { echo "FAIL eco-test: the chain trace failed, but not on the open chain"; exit 1; }
	@echo "eco-test chains: the open chain fails"; grep -h -m 1 '^FAIL' $(ECO_BUILD)/bad/chains.log | sed 's/^/    /'

# frame status counter against its reference
# The unit of the patched copy is proved equal to the reference counter of the test patch, flop
# for flop, which covers the saturation of the active count that no simulation reaches. The bad
# input is the same unit without saturation.
ECO_PROOF_DIR := $(ECO_BUILD)/proof
ECO_PROOF_UNIT := rtl/gsp_clock_gate.sv rtl/gsp_frame_status.sv
ECO_PROOF_REF := $(ECO_SRC)/tb/gsp_frame_status_ref.sv
ECO_PROOF_BREAK := tests/cases/own/frame_status_unsaturated.patch
ECO_PROOF_BAD := $(ECO_BUILD)/bad/proof

.PHONY: eco-proof eco-proof-test
eco-proof: $(ECO_DESIGN)
	@mkdir -p $(ECO_PROOF_DIR)
	@$(PROOF_RUN) $(ECO_PROOF_REF) $(ECO_PROOF_DIR) $(addprefix $(ECO_SRC)/,$(ECO_PROOF_UNIT)) \
	    >$(ECO_PROOF_DIR)/run.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(ECO_PROOF_DIR)/run.log || echo "FAIL eco-proof: no verdict in $(ECO_PROOF_DIR)/run.log"; \
	exit $$status

eco-proof-test: $(ECO_DESIGN)
	@rm -rf $(ECO_PROOF_BAD) && mkdir -p $(ECO_PROOF_BAD)/src
	@cd $(ECO_SRC) && cp --parents $(ECO_PROOF_UNIT) $(CURDIR)/$(ECO_PROOF_BAD)/src/
	@patch -s -p1 -d $(ECO_PROOF_BAD)/src <$(ECO_PROOF_BREAK)
	$(call own_expect_fail,eco-proof,$(ECO_PROOF_BAD)/run.log,^FAIL frame-status proof: gsp_frame_status differs, \
	    $(PROOF_RUN) $(ECO_PROOF_REF) $(ECO_PROOF_BAD)/out $(addprefix $(ECO_PROOF_BAD)/src/,$(ECO_PROOF_UNIT)))

# the bench's frame status checks on a unit that counts each beat at its own handshake, one edge
# early, in the run that places reads at the counting edge
ECO_BENCH_BREAK := tests/cases/own/frame_status_early_count.patch
ECO_BENCH_BAD := $(ECO_BUILD)/bad/bench

.PHONY: eco-bench-test
eco-bench-test: $(ECO_DESIGN)
	@rm -rf $(ECO_BENCH_BAD) && mkdir -p $(ECO_BENCH_BAD)
	@cp -r $(ECO_SRC)/rtl $(ECO_BENCH_BAD)/
	@patch -s -p1 -d $(ECO_BENCH_BAD) <$(ECO_BENCH_BREAK)
	@if $(OWN_SIM) tools/gate_sim.sh $(ECO_BENCH_BAD)/backpressure.log gsp_tb $(CELL_MODELS) \
	    $(patsubst $(ECO_SRC)/%,$(ECO_BENCH_BAD)/%,$(ECO_FILES)) $(ECO_SRC)/model/gsp_ref_pkg.sv \
	    $(ECO_SRC)/tb/gsp_tb.sv +test=backpressure >$(ECO_BENCH_BAD)/run.log 2>&1; then \
	    echo "FAIL own-test: eco-bench passed a unit that counts early, see $(ECO_BENCH_BAD)/backpressure.log"; exit 1; fi
	@grep -q 'FRAME_STATUS read .* expected' $(ECO_BENCH_BAD)/backpressure.log \
	    || { echo "FAIL own-test: eco-bench failed, but not on a FRAME_STATUS read, see $(ECO_BENCH_BAD)/backpressure.log"; exit 1; }
	@echo "own-test eco-bench: the broken input fails"
	@grep -h -m 3 'FRAME_STATUS read' $(ECO_BENCH_BAD)/backpressure.log | sed 's/^/    /'
