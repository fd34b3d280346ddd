KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH) --version

# place and route
PNR := laypnr
PNR_THREADS ?= 6
PNR_FLAGS = -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_VERSION = $(PNR) --version

# simulation
SIM := poppy
SIM_FLAGS := sim
SIM_VERSION = $(SIM) --version

# equivalence
EQUIV := eqcheck
EQUIV_WALL_S := 3600
EQUIV_RUN = EQUIV="$(EQUIV)" SYNTH="$(SYNTH)" EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
EQUIV_VERSION = $(EQUIV) --version

# frame status counter against its reference
PROOF_RUN = EQUIV="$(EQUIV)" SYNTH="$(SYNTH)" tools/frame_status_proof.sh

# Versions that go into every stage's content stamp, so a new tool build redoes the stages.
TOOL_VERSIONS := $(shell $(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION))
