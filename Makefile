# Southerly-IWF build entry points
BUILD ?= build
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/southerly_iwf.toml

.PHONY: all check model units bench signoff

all: place

# Flow stages: synth, floorplan, place and later ones
include flow/flow.mk

# Protocol models of the buffer manager (outside CI)
model:
	BUILD_DIR=$(BUILD)/model sh model/murphi/run.sh

# Unit benches
units:
	bash scripts/run_units.sh $(BUILD)/units

# Top-level bench on the RTL through the sign-off tool
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# The test command: everything CI runs
check:
	BUILD=$(BUILD) bash scripts/check.sh

# Whole sign-off from a clean checkout: every stage to GDS, the sign-off command, then
# the project's own layout and netlist checks. Each part runs even if an earlier one fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= $(BUILD)/signoff/southerly_iwf
SIGNOFF_FLAGS ?=
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v

signoff: gds
	status=0; \
	bash scripts/stage_fingerprints.sh $(FLOW_RESULTS) $(BUILD)/fingerprints.txt || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(abspath $(BUILD)) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-clocks BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory check-current-density BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory pi-report BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory check-floorplan BUILD=$(BUILD) CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	BUILD=$(BUILD) bash scripts/scan_shift_sim.sh $(FINAL_NETLIST) || status=1; \
	BUILD=$(BUILD) bash scripts/bist_netlist_sim.sh $(FINAL_NETLIST) || status=1; \
	BUILD=$(BUILD) bash scripts/xcheck_sim.sh --netlist $(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-antennas-gds BUILD=$(BUILD) || status=1; \
	exit $$status

# Stage fingerprints, to compare two runs stage by stage
.PHONY: fingerprints
fingerprints:
	bash scripts/stage_fingerprints.sh $(FLOW_RESULTS) $(BUILD)/fingerprints.txt

# Hand-off views and the pinout, from the final database
include flow/views.mk
