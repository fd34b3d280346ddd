SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build/gsp
FROZEN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/gsp_func.sdc
SHIFT_SDC := constraints/gsp_shift.sdc

# content stamps
# Each stage depends on a file of sha256 sums of its inputs and the tool versions, which is
# rewritten only when one of them changes. A stage is then redone when its inputs' content
# changes, whatever their dates. A speed grade adds its own settings in STAMP_EXTRA.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS)"; $(if $(STAMP_EXTRA),echo "$(STAMP_EXTRA)";) } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# patched copy
# The RTL of release 1.1 stays frozen. Every configuration builds on a copy with the register port's
# reset mend, whose design file names the copy's RTL and the frozen bench and model.
MEND_SRC := build/gsp/src
MEND_PATCHES := eco/register_reset_rtl.patch
GSP_DESIGN := build/gsp/design.json
GSP_RTL := $(addprefix $(MEND_SRC)/,$(FROZEN_RTL))
RTL := $(GSP_RTL)

$(MEND_SRC)/inputs.sha256: design.json $(FROZEN_RTL) $(MEND_PATCHES) FORCE
	$(content_stamp)

$(GSP_DESIGN) $(GSP_RTL) &: $(MEND_SRC)/inputs.sha256
	rm -rf $(MEND_SRC)/design.json $(MEND_SRC)/rtl
	cp -r design.json rtl $(MEND_SRC)/
	for patch in $(MEND_PATCHES); do patch -s -p1 -d $(MEND_SRC) <$$patch; done
	sed -E 's#"rtl/#"$(MEND_SRC)/rtl/#g' $(MEND_SRC)/design.json >$(GSP_DESIGN)

.PHONY: gsp-src
gsp-src: $(GSP_DESIGN)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/gsp.v
SYNTH_SDC := $(SYNTH_DIR)/gsp.sdc

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(content_stamp)

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) $(SYNTH_DIR) $(FUNC_SDC) $(SYNTH_THREADS) $(RTL) >$(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_SDC)
	cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# layout
include flow/flow.mk
include signoff/own.mk
include flow/gsp_eco.mk
include flow/gsp_125.mk
include flow/meco.mk
include flow/last_frame.mk
include flow/gsp_125_meco.mk
include flow/gsp_compact.mk
include flow/compact_checks.mk
include flow/memory_test.mk
include flow/host_branch.mk
include flow/slot_figures.mk

# the RTL runs of gsp read the patched copy
ifeq ($(RTL),$(GSP_RTL))
$(RTL_CHECKS) $(RTL_CHECK_TESTS) host-branch $(MEMTEST)/rtl/release_1.1.txt: $(GSP_DESIGN)
endif

# hand-off views of every release
# At the top, make handoff also writes the views of releases 1.2 to 1.5, whose sub-makes write
# their own under their own HANDOFF_DIR, and then compares the integration notes' slot figures
# with the five final DEFs.
ifeq ($(HANDOFF_DIR),build/gsp/handoff)
handoff: eco-handoff g125-handoff meco-handoff compact-handoff
handoff: slot-figures-check slot-figures-test
endif

# equivalence
# The flow names its last netlist in FLOW_NETLIST. The proof then covers that netlist against the RTL.
FLOW_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/inputs.sha256: $(FLOW_NETLIST) $(SYNTH_NETLIST) $(RTL) tools/equiv.sh tools/scan_outputs_as_wires.py tools/tools.mk FORCE
	$(content_stamp)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV_RUN) $(FLOW_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(RTL)
	touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

# chip grid feed points
# The committed file is written again whenever the chip grid table or the final straps change.
CHIP_SOURCES := signoff/chip_grid_sources.toml

$(CHIP_SOURCES): scripts/chip_grid_sources.py doc/integration.rst $(FINAL_DIR)/gsp.def
	python3 scripts/chip_grid_sources.py doc/integration.rst $(FINAL_DIR)/gsp.def $@

.PHONY: chip-sources
chip-sources: $(CHIP_SOURCES)

# sign-off
EARLY_INPUT ?= $(SYNTH_NETLIST)
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: early signoff-ci signoff
early: $(EARLY_INPUT) $(FUNC_SDC) $(SHIFT_SDC)
	signoff run signoff/gsp.toml --early $(EARLY_INPUT) --out build/signoff/early

signoff-ci: $(GSP_DESIGN)
	signoff run signoff/gsp.toml --only $(CI_CHECKS) --out build/signoff/ci

# The whole run and the project's own checks run on the layouts of releases 1.1 to 1.5, the memory
# test and the host's branch on the RTL and the compact's netlist, and any one failing fails the
# target.
signoff: all final chip-sources eco-all g125-all meco-all compact-all
	status=0; \
	signoff run signoff/gsp.toml --out build/signoff/gsp || status=1; \
	$(MAKE) -k own own-test OWN_STAGE=final || status=1; \
	signoff run signoff/gsp_eco.toml --out build/signoff/gsp_eco || status=1; \
	$(MAKE) -k eco-own eco-test || status=1; \
	signoff run signoff/gsp_125.toml --out build/signoff/gsp_125 || status=1; \
	$(MAKE) -k g125-own g125-rtl-test g125-floorplan-test g125-phases || status=1; \
	signoff run signoff/gsp_125_meco.toml --out build/signoff/gsp_125_meco || status=1; \
	$(MAKE) -k meco-own meco-rtl-test meco-test meco-route-trial meco-route-test meco-bench meco-phases \
	    meco-proof meco-proof-test meco-bench-test || status=1; \
	signoff run signoff/gsp_compact.toml --out build/signoff/gsp_compact || status=1; \
	$(MAKE) -k compact-own compact-floorplan-test compact-rtl || status=1; \
	$(MAKE) -k memory-test memory-test-netlist memory-test-test host-branch host-branch-test || status=1; \
	exit $$status

# landing
.PHONY: all ci ci-flow clean
all: synth $(FLOW_TARGETS) equiv chip-sources eco-all g125-all meco-all compact-all

ci-flow: $(FLOW_CI_TARGETS) equiv

ci: signoff-ci own-collision own-queue-checks own-reset own-test-reset ci-flow early eco-signoff-ci eco-proof eco-proof-test \
    eco-bench-test g125-ci meco-ci meco-bench-test compact-ci memory-test-ci host-branch host-branch-test

clean:
	rm -rf $(BUILD) build/signoff
