# LAST_FRAME on the 125 MHz speed grade, gsp_125_meco (release 1.4)
# The reset mend, the two patches of release 1.2 and the two of LAST_FRAME apply to a copy under
# MECO. Its design file is the copy's own at 8.0 ns, written as gsp_125's is, and its bench also
# takes the speed grade's seeded runs.
MECO := build/gsp_125_meco
MECO_SRC := $(MECO)/src
MECO_DESIGN := $(MECO)/design.json
MECO_PATCHES := $(ECO_PATCHES) eco/last_frame_rtl.patch eco/last_frame_test.patch
MECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_DESIGN)"))["files"]))')
MECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_DESIGN)"))["bench"]["files"]))')

# patched copy
$(MECO_SRC)/inputs.sha256: design.json $(FROZEN_RTL) $(BENCH_FILES) $(MECO_PATCHES) FORCE
	$(content_stamp)

$(MECO_SRC)/copy.json: $(MECO_SRC)/inputs.sha256
	rm -rf $(MECO_SRC)/design.json $(MECO_SRC)/rtl $(MECO_SRC)/tb $(MECO_SRC)/model
	mkdir -p $(MECO_SRC)
	cp -r design.json rtl tb model $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do patch -s -p1 -d $(MECO_SRC) <$$patch; done
	sed -E 's#"(rtl|tb|model)/#"$(MECO_SRC)/\1/#g' $(MECO_SRC)/design.json >$@

# design file at 8.0 ns, and the phases that its runs and the seeded runs hold
$(MECO_DESIGN): $(MECO_SRC)/copy.json scripts/speed_grade_design.py $(G125_RUNS)
	python3 scripts/speed_grade_design.py $(MECO_SRC)/copy.json $(G125_PERIOD) $(G125_CLAIMED) $(G125_RUNS) $@ \
	    >$(MECO)/phases.txt
	@echo "$$(grep -c '^bench' $(MECO)/phases.txt) bench runs and $$(grep -c '^seeded' $(MECO)/phases.txt) seeded runs, phases in $(MECO)/phases.txt"

.PHONY: meco-src meco-bench meco-phases meco-proof meco-proof-test meco-bench-test
meco-src: $(MECO_DESIGN)

# $(call meco_run,LOG,RTL,PLUSARGS): one bench run of the patched copy at 8.0 ns
meco_run = $(OWN_SIM) tools/gate_sim.sh $(1) gsp_tb $(CELL_MODELS) $(2) $(MECO_BENCH_FILES) $(3) \
    +period_ns=$(G125_PERIOD)

# every run of the design file, in the simulator of the project's own checks
MECO_BENCH_DIR := $(MECO)/bench
MECO_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(MECO_DESIGN)"))["bench"]["plusargs"]))')

meco-bench: $(MECO_DESIGN)
	@rm -rf $(MECO_BENCH_DIR) && mkdir -p $(MECO_BENCH_DIR)
	@status=0; \
	for run in $(MECO_RUNS); do \
	    args=$${run//,/ }; \
	    log=$(MECO_BENCH_DIR)/$${run//+/}.log; \
	    $(call meco_run,$$log,$(MECO_FILES),$$args) || true; \
	    if [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "PASS $$args"; \
	    else \
	        echo "FAIL $$args  $$(grep -m 1 '^BENCH MISMATCH' $$log || echo "no BENCH PASS, see $$log")"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "meco-bench PASS: every run of $(MECO_DESIGN) at $(G125_PERIOD) ns"; \
	exit $$status

# seeded runs at 8.0 ns, each holding its own phase between the clocks
MECO_PHASE_DIR := $(MECO)/phases
MECO_SEEDED = $(shell sed -n 's/^seeded \(.*[^ ]\) *register clock.*/\1/p' $(MECO)/phases.txt | tr ' ' ',')

meco-phases: $(MECO_DESIGN)
	@rm -rf $(MECO_PHASE_DIR) && mkdir -p $(MECO_PHASE_DIR)
	@for run in $(MECO_SEEDED); do \
	    args=$${run//,/ }; \
	    $(call meco_run,$(MECO_PHASE_DIR)/$${run//+/}.log,$(MECO_FILES),$$args) || true; \
	done
	@python3 scripts/phase_runs.py $(MECO)/phases.txt $(MECO_PHASE_DIR) $(MECO)/phases_result.txt

# frame status unit with LAST_FRAME against the reference counter of the test patch, register by
# register. The bad inputs load LAST_FRAME at the edge of the first beat's handshake, one edge
# before the restart, and hold it under another name, which the checker would pair by function.
MECO_PROOF_DIR := $(MECO)/proof
MECO_PROOF_REF := $(MECO_SRC)/tb/gsp_frame_status_ref.sv
MECO_BAD := $(MECO)/bad
MECO_EARLY_LOAD := tests/cases/own/last_frame_early_load.patch
MECO_UNRESET := tests/cases/own/last_frame_unreset.patch

meco-proof: $(MECO_DESIGN)
	@mkdir -p $(MECO_PROOF_DIR)
	@$(PROOF_RUN) $(MECO_PROOF_REF) $(MECO_PROOF_DIR) $(addprefix $(MECO_SRC)/,$(ECO_PROOF_UNIT)) \
	    >$(MECO_PROOF_DIR)/run.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(MECO_PROOF_DIR)/run.log || echo "FAIL meco-proof: no verdict in $(MECO_PROOF_DIR)/run.log"; \
	exit $$status

meco-proof-test: $(MECO_DESIGN)
	@rm -rf $(MECO_BAD)/proof && mkdir -p $(MECO_BAD)/proof/src
	@cd $(MECO_SRC) && cp --parents $(ECO_PROOF_UNIT) $(CURDIR)/$(MECO_BAD)/proof/src/
	@patch -s -p1 -d $(MECO_BAD)/proof/src <$(MECO_EARLY_LOAD)
	$(call own_expect_fail,meco-proof,$(MECO_BAD)/proof/run.log,^FAIL frame-status proof: gsp_frame_status differs, \
	    $(PROOF_RUN) $(MECO_PROOF_REF) $(MECO_BAD)/proof/out $(addprefix $(MECO_BAD)/proof/src/,$(ECO_PROOF_UNIT)))
	@rm -rf $(MECO_BAD)/renamed && mkdir -p $(MECO_BAD)/renamed/src
	@cd $(MECO_SRC) && cp --parents $(ECO_PROOF_UNIT) $(CURDIR)/$(MECO_BAD)/renamed/src/
	@sed -i -e 's/^  logic             last_clk;/&\n  logic [31:0]      held_frame;/' \
	    -e 's/^    last_frame\[\(.*\)\] <=/    held_frame[\1] <=/' \
	    -e "s/^  assign last_frame\[23:22\] = 2'b00;/  assign held_frame[23:22] = 2'b00;\n  assign last_frame = held_frame;/" \
	    $(MECO_BAD)/renamed/src/rtl/gsp_frame_status.sv
	@grep -q 'held_frame\[21:0\] <=' $(MECO_BAD)/renamed/src/rtl/gsp_frame_status.sv \
	    || { echo "FAIL own-test: the renamed copy of the unit was not made"; exit 1; }
	$(call own_expect_fail,meco-proof renamed,$(MECO_BAD)/renamed/run.log,^FAIL frame-status proof: .* paired by function, \
	    $(PROOF_RUN) $(MECO_PROOF_REF) $(MECO_BAD)/renamed/out $(addprefix $(MECO_BAD)/renamed/src/,$(ECO_PROOF_UNIT)))

# the bench on two broken copies of the RTL: LAST_FRAME loaded one edge early, in the run that
# places reads at the load edge, and LAST_FRAME without its core reset, in the core reset run
# $(call meco_bad_bench,NAME,BREAK,RUN,PATTERN)
define meco_bad_bench
	@rm -rf $(MECO_BAD)/$(1) && mkdir -p $(MECO_BAD)/$(1)
	@cp -r $(MECO_SRC)/rtl $(MECO_BAD)/$(1)/
	@patch -s -p1 -d $(MECO_BAD)/$(1) <$(2)
	@if $(call meco_run,$(MECO_BAD)/$(1)/bench.log,$(patsubst $(MECO_SRC)/%,$(MECO_BAD)/$(1)/%,$(MECO_FILES)),$(3)); then \
	    echo "FAIL own-test: meco-bench passed the broken input $(2), see $(MECO_BAD)/$(1)/bench.log"; exit 1; fi
	@grep -q '$(4)' $(MECO_BAD)/$(1)/bench.log \
	    || { echo "FAIL own-test: meco-bench failed on $(2), but not on '$(4)', see $(MECO_BAD)/$(1)/bench.log"; exit 1; }
	@echo "own-test meco-bench $(1): the broken input fails $(3)"
	@grep -h -m 3 '^BENCH MISMATCH' $(MECO_BAD)/$(1)/bench.log | sed 's/^/    /'
endef

meco-bench-test: $(MECO_DESIGN)
	$(call meco_bad_bench,early_load,$(MECO_EARLY_LOAD),+test=backpressure,^BENCH MISMATCH.*LAST_FRAME read .* expected)
	$(call meco_bad_bench,unreset,$(MECO_UNRESET),+test=core_reset,^BENCH MISMATCH.*LAST_FRAME read .* after a core reset)
