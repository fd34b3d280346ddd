# slot figures of the integration notes
# Each configuration's outline, pin places, straps and feed points are written from its final DEF
# into doc/slots, which the integration notes include. The feed points take the chip grid from the
# notes' own table, as make chip-sources does.
SLOT_SCRIPT := scripts/slot_figures.py
SLOT_NOTES := doc/integration.rst
SLOT_DIR := doc/slots
SLOT_BUILD := build/slots
SLOT_LAYOUTS := gsp:$(FINAL_DIR)/gsp.def gsp_eco:$(ECO_LAYOUT_DIR)/gsp.def gsp_125:$(G125_FINAL)/gsp.def \
    gsp_125_meco:$(MECO_LAYOUT)/gsp.def gsp_compact:$(COMPACT_FINAL)/gsp.def
SLOT_DEFS := $(foreach layout,$(SLOT_LAYOUTS),$(word 2,$(subst :, ,$(layout))))
SLOT_INPUTS := $(SLOT_DEFS) $(SLOT_SCRIPT) scripts/chip_grid_sources.py $(SLOT_NOTES)

# Releases 1.1, 1.3 and 1.4 drop into release 1.2's slot, so their figures must equal its own.
SLOT_REFERENCE := gsp_eco
SLOT_SHARED := gsp gsp_125 gsp_125_meco

# $(call slot_write,DIR)
define slot_write
	for layout in $(SLOT_LAYOUTS); do \
	    python3 $(SLOT_SCRIPT) write $${layout%%:*} $${layout#*:} $(SLOT_NOTES) $(1); \
	done
endef

.PHONY: slot-figures slot-figures-check slot-figures-test
slot-figures: $(SLOT_INPUTS)
	$(call slot_write,$(SLOT_DIR))

slot-figures-check: $(SLOT_INPUTS)
	rm -rf $(SLOT_BUILD)/final && mkdir -p $(SLOT_BUILD)/final
	$(call slot_write,$(SLOT_BUILD)/final) >$(SLOT_BUILD)/write.log
	status=0; \
	for layout in $(SLOT_LAYOUTS); do \
	    python3 $(SLOT_SCRIPT) compare $(SLOT_BUILD)/final $${layout%%:*} $(SLOT_DIR) $${layout%%:*} || status=1; \
	done >$(SLOT_BUILD)/check.txt; \
	for name in $(SLOT_SHARED); do \
	    python3 $(SLOT_SCRIPT) compare $(SLOT_BUILD)/final $$name $(SLOT_BUILD)/final $(SLOT_REFERENCE) || status=1; \
	done >>$(SLOT_BUILD)/check.txt; \
	cat $(SLOT_BUILD)/check.txt; \
	test $$status -eq 0 || { echo "FAIL slot-figures: the figures in $(SLOT_DIR) differ from the final DEFs (make slot-figures writes them)"; exit 1; }

# bad input: release 1.2's final DEF with its first south pin one pitch further west
# Both comparisons must fail on the row of that pin, the one against the committed figures and
# the one against a configuration of the same slot.
SLOT_BAD := $(SLOT_BUILD)/bad
SLOT_MOVED := rec_in_tdata[0]
SLOT_SHIFT := -4.32

slot-figures-test: $(ECO_LAYOUT_DIR)/gsp.def $(SLOT_SCRIPT) scripts/chip_grid_sources.py $(SLOT_NOTES) \
        tests/cases/slots/move_pin.py
	rm -rf $(SLOT_BAD) && mkdir -p $(SLOT_BAD)
	python3 tests/cases/slots/move_pin.py $(ECO_LAYOUT_DIR)/gsp.def $(SLOT_BAD)/gsp.def '$(SLOT_MOVED)' $(SLOT_SHIFT)
	python3 $(SLOT_SCRIPT) write $(SLOT_REFERENCE) $(SLOT_BAD)/gsp.def $(SLOT_NOTES) $(SLOT_BAD)
	for reference in $(SLOT_REFERENCE) gsp; do \
	    log=$(SLOT_BAD)/against_$$reference.log; \
	    if python3 $(SLOT_SCRIPT) compare $(SLOT_BAD) $(SLOT_REFERENCE) $(SLOT_DIR) $$reference >$$log; then \
	        echo "FAIL slot-figures-test: the comparison with $(SLOT_DIR)/$$reference passed $(SLOT_BAD)/gsp.def"; exit 1; \
	    fi; \
	    grep -F "$(SLOT_DIR)/$${reference}_pins.csv line" $$log | grep -F " reads '$(SLOT_MOVED)," >/dev/null \
	        || { cat $$log; echo "FAIL slot-figures-test: the comparison with $(SLOT_DIR)/$$reference did not name the row of $(SLOT_MOVED)"; exit 1; }; \
	done
	{ echo "slot-figures-check fails on the bad input $(SLOT_BAD)/gsp.def, $(SLOT_MOVED) moved by $(SLOT_SHIFT) um:"; \
	    cat $(SLOT_BAD)/against_$(SLOT_REFERENCE).log $(SLOT_BAD)/against_gsp.log; } | tee $(SLOT_BAD)/result.txt
