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
