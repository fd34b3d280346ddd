# host's branch on the ID (review case M8)
# Each run is given its expected ID and branch as plusargs. A bench that took them from the design
# under test would pass whatever ID the design returns.
HOST_BRANCH_DIR := build/host_branch
HOST_BRANCH_BENCH := tb/gsp_host_branch.sv
HOST_BRANCH_COPY_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_SRC)/copy.json"))["files"]))')

# $(call host_branch_run,NAME,FILES,PLUSARGS): one run, its verdict and the values that it read
host_branch_run = log=$(HOST_BRANCH_DIR)/$(1).log; code=0; \
    $(OWN_SIM) tools/gate_sim.sh $$log gsp_host_branch $(CELL_MODELS) $(2) $(HOST_BRANCH_BENCH) $(3) || code=$$?; \
    if [ $$code -eq 0 ] && [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "HOST-BRANCH PASS" ] \
        && ! grep -q '^FAIL' $$log; then \
        echo "PASS host-branch $(1) $(3)"; \
    else \
        echo "FAIL host-branch $(1) $(3): $$(grep -m 1 '^FAIL' $$log || echo "exit $$code, no verdict, see $$log")"; \
        status=1; \
    fi; \
    sed -n 's/^host-branch: /    /p' $$log;

.PHONY: host-branch host-branch-test

host-branch: $(ECO_DESIGN) $(MECO_SRC)/copy.json
	@mkdir -p $(HOST_BRANCH_DIR) && rm -f $(HOST_BRANCH_DIR)/*.log
	@status=0; \
	$(call host_branch_run,release_1.1,$(RTL),+id=47535001 +branch=frame_status) \
	$(call host_branch_run,frame_status,$(ECO_FILES),+id=47535002 +branch=frame_status) \
	$(call host_branch_run,last_frame,$(HOST_BRANCH_COPY_FILES),+id=47535003 +branch=last_frame) \
	exit $$status

# bad input: the LAST_FRAME copy under the frame status copy's expectations, which the run's verdict
# must fail on the ID's branch
HOST_BRANCH_BAD := $(HOST_BRANCH_DIR)/bad

host-branch-test: $(MECO_SRC)/copy.json
	@mkdir -p $(HOST_BRANCH_BAD) && rm -f $(HOST_BRANCH_BAD)/*.log
	@status=0; \
	{ $(call host_branch_run,bad/last_frame,$(HOST_BRANCH_COPY_FILES),+id=47535002 +branch=frame_status) } \
	    >$(HOST_BRANCH_BAD)/verdict.txt; \
	if [ $$status -eq 0 ]; then \
	    echo "FAIL own-test: host-branch passed a broken input, see $(HOST_BRANCH_BAD)/verdict.txt"; exit 1; fi; \
	grep -q '^FAIL host-branch bad/last_frame .*: FAIL host-branch: ID read 47535003, expected 47535002' \
	    $(HOST_BRANCH_BAD)/verdict.txt \
	    || { echo "FAIL own-test: host-branch failed, but not on the ID, see $(HOST_BRANCH_BAD)/verdict.txt"; exit 1; }; \
	grep -q '^FAIL host-branch: ID 47535003 takes branch last_frame, expected frame_status' $(HOST_BRANCH_BAD)/last_frame.log \
	    || { echo "FAIL own-test: host-branch failed, but not on the branch, see $(HOST_BRANCH_BAD)/last_frame.log"; exit 1; }; \
	echo "own-test host-branch: the broken input fails"; \
	head -n 1 $(HOST_BRANCH_BAD)/verdict.txt | sed 's/^/    /'; \
	grep -h '^FAIL' $(HOST_BRANCH_BAD)/last_frame.log | sed 's/^/    /'
