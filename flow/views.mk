# Hand-off views of the chip, from the final database and sign-off's parasitics only.
# Nothing here runs the flow: a missing input stops the target.
VIEWS_OUT ?= $(BUILD)/views
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF = $(foreach entry,$(CHECK_CORNERS),$(SIGNOFF_OUT)/parasitics/$(lastword $(subst :, ,$(entry))).spef)
VIEWS_SDC = $(foreach mode,$(CHECK_MODES),constraints/$(mode).sdc)
VIEWS_ENV = VIEWS_OUT=$(abspath $(VIEWS_OUT)) VIEWS_ODB=$(VIEWS_ODB) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
TYP_TIMING_LIBS = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach macro,1P_2048x64 2P_1024x32 1P_512x64 1P_1024x16 1P_256x32,$(SRAM_LIB)/RM_IHPSG13_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)

.PHONY: views views-check

# Timing models are written one corner a session, each with only that corner's Liberty and
# sign-off's SPEF of that corner.
views:
	for input in $(VIEWS_ODB) $(FINAL_GDS) $(VIEWS_SPEF) $(VIEWS_SDC); do \
		[ -f $$input ] || { echo "views: missing $$input"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/gds $(VIEWS_OUT)/lef $(VIEWS_OUT)/lib $(VIEWS_OUT)/verilog $(VIEWS_OUT)/spef \
		$(VIEWS_OUT)/sdc $(VIEWS_OUT)/work

	cp $(FINAL_GDS) $(VIEWS_OUT)/gds/southerly_iwf.gds
	cp $(VIEWS_SDC) $(VIEWS_OUT)/sdc/

	$(VIEWS_ENV) openroad -exit -no_init -threads 2 scripts/views_layout.tcl > $(VIEWS_OUT)/work/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_OUT)/work/layout.log; exit 1; }
	grep '^views:' $(VIEWS_OUT)/work/layout.log

	for entry in $(CHECK_CORNERS); do \
		corner=$${entry%%:*}; corner_name=$${entry#*:}; \
		cp $(SIGNOFF_OUT)/parasitics/$$corner_name.spef $(VIEWS_OUT)/spef/southerly_iwf_$$corner_name.spef || exit 1; \
		$(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner_name.spef \
		VIEWS_SDC=constraints/func.sdc \
			openroad -exit -no_init -threads 2 scripts/views_timing.tcl > $(VIEWS_OUT)/work/timing_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_OUT)/work/timing_$$corner.log; exit 1; }; \
		grep '^views:' $(VIEWS_OUT)/work/timing_$$corner.log; \
	done

	$(MAKE) --no-print-directory views-check BUILD=$(BUILD) VIEWS_OUT=$(VIEWS_OUT)

# Each view read back once by the tool that uses it. The slow model must give the latest
# clock-to-out of the three and the fast one the earliest.
views-check:
	klayout -zz -r scripts/views_check_gds.py -rd gds=$(VIEWS_OUT)/gds/southerly_iwf.gds

	VIEWS_OUT=$(abspath $(VIEWS_OUT)) CHECK_LEFS="$(IMAGE_LEFS)" \
		openroad -exit -no_init -threads 2 scripts/views_check_layout.tcl > $(VIEWS_OUT)/work/check_layout.log 2>&1; \
		status=$$?; grep -E '^(netlist|lef|FAIL)' $(VIEWS_OUT)/work/check_layout.log; exit $$status

	VIEWS_OUT=$(abspath $(VIEWS_OUT)) VIEWS_ODB=$(VIEWS_ODB) CHECK_LEFS="$(IMAGE_LEFS)" CHECK_LIBS="$(TYP_TIMING_LIBS)" \
		openroad -exit -no_init -threads 2 scripts/views_check_parasitics.tcl > $(VIEWS_OUT)/work/check_parasitics.log 2>&1; \
		status=$$?; grep -E '^(netlist|spef|FAIL)' $(VIEWS_OUT)/work/check_parasitics.log; exit $$status

	latest=99; \
	for entry in $(CHECK_CORNERS); do \
		corner_name=$${entry#*:}; log=$(VIEWS_OUT)/work/check_liberty_$$corner_name.log; \
		CHECK_LIB=$(VIEWS_OUT)/lib/southerly_iwf_$$corner_name.lib CHECK_WORK=$(VIEWS_OUT)/work \
			sta -no_init -exit scripts/views_check_liberty.tcl > $$log 2>&1; \
		grep -E '^(liberty|FAIL)' $$log; \
		delay=$$(awk '/^CLOCK_TO_OUT_MAX/ { print $$2 }' $$log); \
		[ -n "$$delay" ] || { tail -5 $$log; exit 1; }; \
		awk -v delay=$$delay -v latest=$$latest 'BEGIN { exit !(delay < latest) }' \
			|| { echo "FAIL liberty: $$corner_name gives a clock-to-out of $$delay ns, not under $$latest ns"; exit 1; }; \
		latest=$$delay; \
	done

# Pinout table, from the final database and the scan chain report, into doc/pinout.rst.
# PINOUT_RUN names the run in the document.
.PHONY: pinout
pinout:
	[ -n "$(PINOUT_RUN)" ] || { echo "pinout: give the run's name, for example PINOUT_RUN=run10"; exit 1; }
	PINOUT_ODB=$(VIEWS_ODB) PINOUT_SCAN_REPORT=$(FLOW_WORK)/reports/ihp-sg13g2/southerly_iwf/base/scan_chains.rpt \
	PINOUT_RUN=$(PINOUT_RUN) PINOUT_RST=doc/pinout.rst \
		openroad -exit -no_init -threads 2 scripts/pinout.tcl

# Pin timing table of the integration notes, from the final database and sign-off's
# parasitics, into $(FLOW_WORK)/pin_timing/table.rst. PIN_TIMING_RUN names the run in the table.
# Each corner gets a session of its own, setup at the slow corner and hold at the fast one.
PIN_TIMING_OUT = $(FLOW_WORK)/pin_timing

.PHONY: pin-timing
pin-timing:
	[ -n "$(PIN_TIMING_RUN)" ] || { echo "pin-timing: give the run's name, for example PIN_TIMING_RUN=run18"; exit 1; }
	rm -rf $(PIN_TIMING_OUT)
	mkdir -p $(PIN_TIMING_OUT)
	for entry in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		corner=$${entry%%:*}; log=$(PIN_TIMING_OUT)/$$corner.log; \
		PIN_TIMING_CORNER=$$corner PIN_TIMING_ODB=$(FLOW_RESULTS)/6_final.odb \
		PIN_TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$${entry#*:}.spef PIN_TIMING_SDC=constraints/func.sdc \
		FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
			openroad -exit -no_init -threads 2 scripts/pin_timing.tcl > $$log 2>&1; \
		status=$$?; grep '^pin_timing:' $$log || tail -5 $$log; [ $$status -eq 0 ] || exit 1; \
	done
	PIN_TIMING_RUN=$(PIN_TIMING_RUN) PIN_TIMING_LOGS="$(PIN_TIMING_OUT)/slow.log $(PIN_TIMING_OUT)/fast.log" \
	PIN_TIMING_RST=$(PIN_TIMING_OUT)/table.rst \
		openroad -exit -no_init -threads 2 scripts/pin_timing.tcl > $(PIN_TIMING_OUT)/table.log 2>&1; \
		status=$$?; grep '^pin_timing:' $(PIN_TIMING_OUT)/table.log || tail -5 $(PIN_TIMING_OUT)/table.log; exit $$status
	cat $(PIN_TIMING_OUT)/table.rst

# Clock network power by clock and tree level, from the final database and sign-off's
# instance power table, into $(CLOCK_POWER_OUT)/table.rst. CLOCK_POWER_RUN names the run in
# the table.
CLOCK_POWER_OUT ?= $(FLOW_WORK)/clock_power
CLOCK_POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv

.PHONY: clock-power
clock-power:
	[ -n "$(CLOCK_POWER_RUN)" ] || { echo "clock-power: give the run's name, for example CLOCK_POWER_RUN=run21"; exit 1; }
	mkdir -p $(CLOCK_POWER_OUT)
	rm -f $(CLOCK_POWER_OUT)/table.rst
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_TABLE=$(CLOCK_POWER_TABLE) CLOCK_POWER_RUN=$(CLOCK_POWER_RUN) \
	CLOCK_POWER_RST=$(CLOCK_POWER_OUT)/table.rst \
		openroad -exit -no_init -threads 1 scripts/clock_power.tcl > $(CLOCK_POWER_OUT)/clock_power.log 2>&1; \
		status=$$?; grep '^clock_power:' $(CLOCK_POWER_OUT)/clock_power.log || tail -5 $(CLOCK_POWER_OUT)/clock_power.log; \
		[ $$status -eq 0 ] || exit 1
	cat $(CLOCK_POWER_OUT)/table.rst

# Estimated IOVDD current of the output pads into the board load, from the activity that
# sign-off's power group used, at the typical and fast I/O corners
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

.PHONY: iovdd-current
iovdd-current:
	python3 scripts/iovdd_current.py $(SIGNOFF_OUT)/activity/activity.tcl \
		$(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Shift-mode margins of the scan pins (scan in, scan out, scan_en) from sign-off's endpoint
# tables, for the integration notes
.PHONY: shift-margins
shift-margins:
	bash scripts/shift_margins.sh $(SIGNOFF_OUT)
