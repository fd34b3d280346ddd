# memory test through the register port (release 1.6)
# A bad input forces one fault inside one macro's simulation model, and the checker compares every
# mismatch that the bench names with its own model of the march under that fault.
MEMTEST := build/memory_test
MEMTEST_BENCH := tb/gsp_memory_test.sv
MEMTEST_CHECK := scripts/memory_test_check.py
MEMTEST_CASES := $(basename $(notdir $(wildcard tests/cases/memory/*.case)))
MEMTEST_JOBS := 4
MEMTEST_CI_WORDS := 64
MEMTEST_CI_STALL_WORDS := 16
MEMTEST_NETLIST := $(COMPACT_FINAL)/gsp.v
MEMTEST_LAST_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_SRC)/copy.json"))["files"]))')

# Each run writes its verdict line into its target and exits 0, because make deletes the target of
# a failed recipe. The summary then fails on any FAIL line or missing verdict.
# $(call memtest_march,FILES,PLUSARGS)
define memtest_march
	@mkdir -p $(@D)
	@start=$$(date +%s); code=0; \
	$(OWN_SIM) tools/gate_sim.sh $(@:.txt=.log) gsp_memory_test $(CELL_MODELS) $(1) $(MEMTEST_BENCH) $(2) \
	    || code=$$?; \
	$(OWN_PYTHON) $(MEMTEST_CHECK) march $(@:$(MEMTEST)/%.txt=%) $(@:.txt=.log) $$code $$(( $$(date +%s) - start )) \
	    >$@ || true
endef

# $(call memtest_fault,FILES,CASE)
define memtest_fault
	@mkdir -p $(@D)
	@start=$$(date +%s); code=0; \
	args=$$($(OWN_PYTHON) $(MEMTEST_CHECK) plusargs $(2)) || args=; \
	$(OWN_SIM) tools/gate_sim.sh $(@:.txt=.log) gsp_memory_test $(CELL_MODELS) $(1) $(MEMTEST_BENCH) $$args \
	    || code=$$?; \
	$(OWN_PYTHON) $(MEMTEST_CHECK) fault $(@:$(MEMTEST)/%.txt=%) $(2) $(@:.txt=.log) $$code \
	    $$(( $$(date +%s) - start )) >$@ || true
endef

# $(call memtest_summary,NAME,RUNS,SUMMARY): the runs at most MEMTEST_JOBS at a time, one
# simulator thread each, then their verdict lines
define memtest_summary
	@rm -f $(2) && mkdir -p $(MEMTEST)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(MEMTEST_JOBS) -o $(MECO_SRC)/copy.json -o $(ECO_DESIGN) OWN_THREADS=1 $(2) || true; \
	failed=0; \
	for run in $(2); do \
	    grep -h '^PASS\|^FAIL' $$run 2>/dev/null || echo "FAIL memory-test $${run#$(MEMTEST)/}: no verdict"; \
	    grep -q '^PASS' $$run 2>/dev/null && ! grep -q '^FAIL' $$run || failed=$$((failed + 1)); \
	done >$(3); \
	cat $(3); \
	verdict="$$(echo $(2) | wc -w) runs, $$failed failed, $$(( $$(date +%s) - start )) s wall"; \
	if [ $$failed -gt 0 ]; then echo "FAIL $(1): $$verdict" | tee -a $(3); exit 1; fi; \
	echo "PASS $(1): $$verdict" | tee -a $(3)
endef

.PHONY: memory-test memory-test-netlist memory-test-ci memory-test-test

# the three functions' RTL, the stall before the first access and the bad inputs
$(MEMTEST)/rtl/release_1.1.txt: FORCE
	$(call memtest_march,$(RTL),)

$(MEMTEST)/rtl/frame_status.txt: FORCE
	$(call memtest_march,$(ECO_FILES),)

$(MEMTEST)/rtl/last_frame.txt: FORCE
	$(call memtest_march,$(MEMTEST_LAST_FILES),)

$(MEMTEST)/rtl/stall.txt: FORCE
	$(call memtest_march,$(MEMTEST_LAST_FILES),+test=stall)

$(MEMTEST)/rtl/%.txt: tests/cases/memory/%.case FORCE
	$(call memtest_fault,$(MEMTEST_LAST_FILES),$<)

MEMTEST_RTL_RUNS := $(addprefix $(MEMTEST)/rtl/,release_1.1.txt frame_status.txt last_frame.txt stall.txt \
    $(addsuffix .txt,$(MEMTEST_CASES)))

memory-test: $(ECO_DESIGN) $(MECO_SRC)/copy.json
	$(call memtest_summary,memory-test,$(MEMTEST_RTL_RUNS),$(MEMTEST)/summary.txt)

# the compact's final netlist, whose whole march takes well under a minute
$(MEMTEST)/netlist/march.txt: FORCE
	$(call memtest_march,$(MEMTEST_NETLIST),)

$(MEMTEST)/netlist/%.txt: tests/cases/memory/%.case FORCE
	$(call memtest_fault,$(MEMTEST_NETLIST),$<)

MEMTEST_NETLIST_RUNS := $(addprefix $(MEMTEST)/netlist/,march.txt $(addsuffix .txt,$(MEMTEST_CASES)))

memory-test-netlist: $(COMPACT_FINAL)/gsp.def
	@test -f $(MEMTEST_NETLIST) || { echo "FAIL memory-test-netlist: $(MEMTEST_NETLIST) is missing"; exit 1; }
	$(call memtest_summary,memory-test-netlist,$(MEMTEST_NETLIST_RUNS),$(MEMTEST)/netlist_summary.txt)

# short runs on the newest function's RTL
$(MEMTEST)/ci/march.txt: FORCE
	$(call memtest_march,$(MEMTEST_LAST_FILES),+words=$(MEMTEST_CI_WORDS))

$(MEMTEST)/ci/stall.txt: FORCE
	$(call memtest_march,$(MEMTEST_LAST_FILES),+test=stall +words=$(MEMTEST_CI_STALL_WORDS))

$(MEMTEST)/ci/%.txt: tests/cases/memory/%.case FORCE
	$(call memtest_fault,$(MEMTEST_LAST_FILES),$<)

MEMTEST_CI_RUNS := $(addprefix $(MEMTEST)/ci/,march.txt stall.txt $(addsuffix .txt,$(MEMTEST_CASES)))

memory-test-ci: $(MECO_SRC)/copy.json
	$(call memtest_summary,memory-test-ci,$(MEMTEST_CI_RUNS),$(MEMTEST)/ci_summary.txt)
	@$(MAKE) --no-print-directory -o $(MECO_SRC)/copy.json memory-test-test

# bad inputs of the checks themselves: a case that expects the mask fault in lane 1, checked
# against the run whose fault is in lane 2, and the output stall released after 20 of the 200
# cycles in which the first access must wait
MEMTEST_BAD := $(MEMTEST)/bad
MEMTEST_EARLY := ^MEMTEST FAIL: the first access was acknowledged .* within the 200-cycle stall

memory-test-test: $(MECO_SRC)/copy.json
	@$(MAKE) --no-print-directory -o $(MECO_SRC)/copy.json OWN_THREADS=1 $(MEMTEST)/ci/mask1_model.txt
	@mkdir -p $(MEMTEST_BAD)
	$(call own_expect_fail,memory-test checker,$(MEMTEST_BAD)/wrong_lane.log,^FAIL memory-test wrong_lane: names lanes 2. expected only lane 1, \
	    $(OWN_PYTHON) $(MEMTEST_CHECK) check tests/cases/memory/checker/wrong_lane.case $(MEMTEST)/ci/mask1_model.log)
	@if $(OWN_SIM) tools/gate_sim.sh $(MEMTEST_BAD)/stall_release.log gsp_memory_test $(CELL_MODELS) \
	    $(MEMTEST_LAST_FILES) $(MEMTEST_BENCH) +test=stall +words=4 +stall_cycles=200 +stall_release=20; then \
	    echo "FAIL own-test: memory-test stall passed with the stall released early, see $(MEMTEST_BAD)/stall_release.log"; \
	    exit 1; fi
	@grep -q '$(MEMTEST_EARLY)' $(MEMTEST_BAD)/stall_release.log \
	    || { echo "FAIL own-test: memory-test stall failed, but not on '$(MEMTEST_EARLY)', see $(MEMTEST_BAD)/stall_release.log"; \
	    exit 1; }
	@echo "own-test memory-test stall: the stall released early fails"
	@grep -h -m 1 '^MEMTEST FAIL' $(MEMTEST_BAD)/stall_release.log | sed 's/^/    /'
