# ORFS design configuration for the Southerly-IWF chip
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = southerly_iwf
export DESIGN_NICKNAME = southerly_iwf

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)) $(EXTRA_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# SRAM views, taken from the kit because the platform lacks two of the five macros
export PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_1024x16_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# Listed here so that read_slang takes every Liberty cell as a black box
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Both corners are loaded in every OpenROAD step.
export CORNERS = slow fast

# Synthesis
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11428
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan. The core is 5591 sites by 710 rows, sized for 52% utilization after
# placement with the measured cell area.
export DIE_AREA = 0 0 3400 3400
export CORE_AREA = 357.60 359.10 3041.28 3042.90
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_halos.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_cleanup.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# Layer and wire RC of each corner, fitted to sign-off's extraction of run10
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement. Repair buffers that land in the dead space between stacked SRAMs are
# legalized up to 480 um away.
export PLACE_DENSITY = 0.60
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 150}
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Repair aims 20% inside the Liberty slew and capacitance limits, so that the few nets just
# over them (SRAM data pins among them) are fixed at placement.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Metrics reports time paths from test_mode, which selects the core clock ahead of the
# reference pins that the SDC sets after the tree, and report_checks -from never ends there.
export SKIP_REPORT_METRICS = 1

# Clock tree. The kit's fanout limit of 8 binds clock nets too, so leaves take 8 sinks, and
# the trunk is buffered every 300 um. The tree builder sizes the leaf clusters itself, which
# gave 0.5 ns less insertion than a fixed 60 um diameter. CTS_ARGS replaces the separate
# variables, so they are repeated there. cts_trunk.tcl appends -clk_nets with the net of
# each region's tap and each gated net. The builder's dummy loads are left out: once
# clock_sizing.tcl sizes each buffer for its load, they only add power and skew (a trial
# on run22's placement gave 0.72 ns of core_clk skew with them and 0.51 ns without).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-apply_ndr none -dont_use_dummy_load

# Repair after the tree reads the SDC again, so that port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Placement estimates read the worst 100 endpoints 1.3 ns optimistic on average against
# sign-off (runs/rc_correlation_run10.rst), so repair after the tree aims 0.3 ns inside the
# period, and the global-route repair, whose estimate was 0.3 ns pessimistic, 0.1 ns.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1

# Routing. The stock repair at global route is skipped, because its long-wire buffers land
# between stacked SRAMs and its own legalization then fails (DPL-0036). flow.mk repairs
# setup on global-route parasitics in a session of its own before detailed routing.
# Before global routing, every SRAM input and every gate that an SRAM drives gets an antenna
# diode beside it (flow/macro_diodes.tcl, through flow/global_route_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
