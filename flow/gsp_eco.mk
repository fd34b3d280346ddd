# frame status ECO (release 1.2)
# The RTL and test patches in eco/ apply to a copy under ECO_BUILD. The copy's design file names
# its own RTL, bench and model, and the ECO layout starts from the routed database of gsp.
ECO_BUILD := build/gsp_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := eco/frame_status_rtl.patch eco/frame_status_test.patch
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/gsp.v
ECO_LAYOUT_DIR := $(ECO_BUILD)/final
ECO_START_DB := $(ECO_DIR)/gsp.odb
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# patched copy
$(ECO_SRC)/inputs.sha256: design.json $(RTL) $(BENCH_FILES) $(ECO_PATCHES) FORCE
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
