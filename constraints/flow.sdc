# Constraints for the ORFS flow: the functional mode with the mode pins left free
source $::env(CONSTRAINTS_DIR)/func.sdc

# Timing repair in the flow then also covers shift and BIST paths, hold between the two
# trees included. Sign-off holds these pins per mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $bist_session

# test_mode is static in every mode (sign-off sets it by case analysis), so its paths as
# data, through the reset bypass muxes into recovery checks among them, are never timed.
set_false_path -from [get_ports test_mode]

# scan_en changes only between shift and capture; a whole core period covers its tree.
set_input_delay 0.0 -clock core_clk [get_ports scan_en]
# Every core flop also takes if_clk through the root mux here, so the one-period crossing
# bound would hold scan_en to 11.4 ns and leave no room for the delay cells that its hold
# needs in shift. The tester's shift period is 40 ns, so scan_en gets 20 ns to every flop.
set_max_delay 20.0 -from [get_ports scan_en]

# Scan-in and scan-out use the frame data pins only in shift, where sign-off times them
# against the tester at 25 MHz. Held to the board's setup budgets here, they would pull the
# chain heads and tails toward the west edge. Hold stays checked, so that the chain heads
# get their delay cells.
unset_disable_timing -from CLK -to SCD [get_cells -of_objects $chain_heads]
set_false_path -setup -from [get_ports frame_in_data*] -to [get_pins -hierarchical */SCD]
set_false_path -setup -through [get_pins -hierarchical u_core.g_scan_out*u_mux/A1]
