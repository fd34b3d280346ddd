# checks of the compact outline on the patched RTL at 8.695 ns
# The runs take the first clock's period from the compact's design file, as the sign-off's bench
# does, where the earlier speed grade passes 8.0 ns.
COMPACT_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(COMPACT_DESIGN)"))["clocks"][0]["period_ns"])')
COMPACT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))')
COMPACT_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["bench"]["files"]))')
COMPACT_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(COMPACT_DESIGN)"))["bench"]["plusargs"]))')
COMPACT_BENCH_DIR := $(COMPACT)/bench
COMPACT_BAD := $(COMPACT)/bad
COMPACT_SYNTH_NETLIST := $(COMPACT)/synth/gsp.v

.PHONY: compact-bench compact-bench-test compact-rtl-checks compact-rtl-test compact-proof compact-proof-test \
    compact-xcheck compact-xcheck-test compact-rtl

# $(call compact_run,LOG,RTL,PLUSARGS): one bench run of the patched copy at the compact's period
compact_run = $(OWN_SIM) tools/gate_sim.sh $(1) gsp_tb $(CELL_MODELS) $(2) $(COMPACT_BENCH_FILES) $(3) \
    +period_ns=$(COMPACT_PERIOD)

# $(call compact_passed,LOG,CODE): a run passes on exit 0 with BENCH PASS last and no BENCH FAIL
compact_passed = [ $(2) -eq 0 ] && [ "$$(grep -v '^ *$$' $(1) | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q '^BENCH FAIL' $(1)

# LAST_FRAME bench
compact-bench: $(COMPACT_DESIGN)
	@rm -rf $(COMPACT_BENCH_DIR) && mkdir -p $(COMPACT_BENCH_DIR)
	@status=0; \
	for run in $(COMPACT_RUNS); do \
	    args=$${run//,/ }; \
	    log=$(COMPACT_BENCH_DIR)/$${run//+/}.log; \
	    code=0; \
	    $(call compact_run,$$log,$(COMPACT_FILES),$$args) || code=$$?; \
	    if $(call compact_passed,$$log,$$code); then \
	        echo "PASS $$args"; \
	    else \
	        echo "FAIL $$args  $$(grep -m 1 '^BENCH MISMATCH' $$log || echo "exit $$code, see $$log")"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "compact-bench PASS: every run of $(COMPACT_DESIGN) at $(COMPACT_PERIOD) ns"; \
	exit $$status

# the bench's bad inputs: LAST_FRAME loaded one edge early, in the run that places reads at the
# load edge, and LAST_FRAME without its core reset, in the core reset run
# $(call compact_bad_bench,NAME,BREAK,RUN,PATTERN)
define compact_bad_bench
	@rm -rf $(COMPACT_BAD)/$(1) && mkdir -p $(COMPACT_BAD)/$(1)
	@cp -r $(MECO_SRC)/rtl $(COMPACT_BAD)/$(1)/
	@patch -s -p1 -d $(COMPACT_BAD)/$(1) <$(2)
	@code=0; \
	$(call compact_run,$(COMPACT_BAD)/$(1)/bench.log,$(patsubst $(MECO_SRC)/%,$(COMPACT_BAD)/$(1)/%,$(COMPACT_FILES)),$(3)) \
	    || code=$$?; \
	if $(call compact_passed,$(COMPACT_BAD)/$(1)/bench.log,$$code); then \
	    echo "FAIL own-test: compact-bench passed the broken input $(2), see $(COMPACT_BAD)/$(1)/bench.log"; exit 1; fi
	@grep -q '$(4)' $(COMPACT_BAD)/$(1)/bench.log \
	    || { echo "FAIL own-test: compact-bench failed on $(2), but not on '$(4)', see $(COMPACT_BAD)/$(1)/bench.log"; exit 1; }
	@echo "own-test compact-bench $(1): the broken input fails $(3) at $(COMPACT_PERIOD) ns"
	@grep -h -m 3 '^BENCH MISMATCH' $(COMPACT_BAD)/$(1)/bench.log | sed 's/^/    /'
endef

compact-bench-test: $(COMPACT_DESIGN)
	$(call compact_bad_bench,early_load,$(MECO_EARLY_LOAD),+test=backpressure,^BENCH MISMATCH.*LAST_FRAME read .* expected)
	$(call compact_bad_bench,unreset,$(MECO_UNRESET),+test=core_reset,^BENCH MISMATCH.*LAST_FRAME read .* after a core reset)

# reset, collision and queue checks, and their bad inputs
compact-rtl-checks: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) -k $(RTL_CHECKS) BENCH_PLUSARGS=+period_ns=$(COMPACT_PERIOD)

compact-rtl-test: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) -k $(RTL_CHECK_TESTS) BENCH_PLUSARGS=+period_ns=$(COMPACT_PERIOD)

# frame status proof with LAST_FRAME
# The unit's source is the patched copy that gsp_125_meco proves, so meco-proof and meco-proof-test
# run again with their results under COMPACT. The 8.0 ns design file is not remade, since neither
# reads it. LAST_FRAME without its core reset is the third bad input.
COMPACT_PROOF_BAD := $(COMPACT_BAD)/proof_unreset

compact-proof: $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory -o $(MECO_DESIGN) meco-proof MECO_PROOF_DIR=$(COMPACT)/own/proof

compact-proof-test: $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory -o $(MECO_DESIGN) meco-proof-test MECO_BAD=$(COMPACT_BAD)
	@rm -rf $(COMPACT_PROOF_BAD) && mkdir -p $(COMPACT_PROOF_BAD)/src
	@cd $(MECO_SRC) && cp --parents $(ECO_PROOF_UNIT) $(CURDIR)/$(COMPACT_PROOF_BAD)/src/
	@patch -s -p1 -d $(COMPACT_PROOF_BAD)/src <$(MECO_UNRESET)
	$(call own_expect_fail,compact-proof unreset,$(COMPACT_PROOF_BAD)/run.log,^FAIL frame-status proof: gsp_frame_status differs, \
	    $(PROOF_RUN) $(MECO_PROOF_REF) $(COMPACT_PROOF_BAD)/out $(addprefix $(COMPACT_PROOF_BAD)/src/,$(ECO_PROOF_UNIT)))

# four-state run on the synthesized netlist
compact-xcheck: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) own-xcheck OWN_STAGE=synth

# its bad inputs: the rec_out_tuser flop without its reset, the LAST_FRAME flops that never load,
# and LAST_FRAME's nets under another name, which the run must not take for a netlist without it
compact_xcheck_run = $(OWN_SIM) tools/gate_sim.sh $(1) xcheck_tb $(CELL_MODELS) $(2) scripts/xcheck_tb.sv
COMPACT_XCHECK_BAD := $(COMPACT_BAD)/xcheck

compact-xcheck-test: $(COMPACT_DESIGN)
	@test -f $(COMPACT_SYNTH_NETLIST) || { echo "FAIL own-test: $(COMPACT_SYNTH_NETLIST) is missing"; exit 1; }
	@rm -rf $(COMPACT_XCHECK_BAD) && mkdir -p $(COMPACT_XCHECK_BAD)
	@$(BREAK) reset $(COMPACT_SYNTH_NETLIST) $(COMPACT_XCHECK_BAD)/reset.v
	$(call own_expect_fail,xcheck reset,$(COMPACT_XCHECK_BAD)/reset.log,^FAIL xcheck: rec_out_tuser is x, \
	    $(call compact_xcheck_run,$(COMPACT_XCHECK_BAD)/reset.log,$(COMPACT_XCHECK_BAD)/reset.v))
	@$(BREAK) last_frame $(COMPACT_SYNTH_NETLIST) $(COMPACT_XCHECK_BAD)/last_frame.v
	$(call own_expect_fail,xcheck last_frame,$(COMPACT_XCHECK_BAD)/last_frame.log,^FAIL xcheck: LAST_FRAME flop output, \
	    $(call compact_xcheck_run,$(COMPACT_XCHECK_BAD)/last_frame.log,$(COMPACT_XCHECK_BAD)/last_frame.v))
	@grep '^FAIL xcheck: LAST_FRAME (0x0009) reads .*x' $(COMPACT_XCHECK_BAD)/last_frame.log | sed 's/^/    /' | grep . \
	    || { echo "FAIL own-test: xcheck failed on the LAST_FRAME flops, but not on their read"; exit 1; }
	@sed 's/u_frame_status\.last_frame\[/u_frame_status.held_frame[/g' $(COMPACT_SYNTH_NETLIST) \
	    >$(COMPACT_XCHECK_BAD)/renamed.v
	@grep -q 'u_frame_status\.held_frame\[0\]' $(COMPACT_XCHECK_BAD)/renamed.v \
	    && ! grep -q 'u_frame_status\.last_frame\[' $(COMPACT_XCHECK_BAD)/renamed.v \
	    || { echo "FAIL own-test: the renamed copy of the netlist was not made"; exit 1; }
	$(call own_expect_fail,xcheck renamed,$(COMPACT_XCHECK_BAD)/renamed.log,^FAIL xcheck: LAST_FRAME: ID is 0x47535003.* but 0 of its, \
	    $(call compact_xcheck_run,$(COMPACT_XCHECK_BAD)/renamed.log,$(COMPACT_XCHECK_BAD)/renamed.v))

# every check above, going on past a failure
compact-rtl:
	$(MAKE) -k compact-bench compact-bench-test compact-rtl-checks compact-rtl-test compact-proof compact-proof-test \
	    compact-xcheck compact-xcheck-test
