include = "signoff/southerly_iwf.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; make signoff passes its own with -D build=
[vars]
build = "build"
# The routed ECO reads the parasitics of its own database with -D stage=5_route
stage = "6_final"

[files]
synth = "$build/flow/results/ihp-sg13g2/southerly_iwf/base/1_2_yosys.v"
odb = "$build/flow/results/ihp-sg13g2/southerly_iwf/base/$stage.odb"
gds = "$build/flow/results/ihp-sg13g2/southerly_iwf/base/southerly_iwf.gds"

# Pad cells' views for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board load of 8 pF on every output; tester budgets in shift, where the
# specification gives none, match the frame ports'
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [-2.0, 8.0]
load_ff = 8000

[[timing.port]]
name = "*"
load_ff = 8000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.macro_pin]]
name = [
    "u_pad_frame_in_enb/pad",
    "u_pad_frame_out_data_0/pad",
    "u_pad_frame_out_data_1/pad",
    "u_pad_frame_out_data_2/pad",
    "u_pad_frame_out_data_3/pad",
    "u_pad_frame_out_data_4/pad",
    "u_pad_frame_out_data_5/pad",
    "u_pad_frame_out_data_6/pad",
    "u_pad_frame_out_data_7/pad",
    "u_pad_frame_out_sop/pad",
    "u_pad_frame_out_eop/pad",
    "u_pad_frame_out_err/pad",
    "u_pad_frame_out_val/pad",
    "u_pad_cell_in_clav/pad",
    "u_pad_cell_out_data_0/pad",
    "u_pad_cell_out_data_1/pad",
    "u_pad_cell_out_data_2/pad",
    "u_pad_cell_out_data_3/pad",
    "u_pad_cell_out_data_4/pad",
    "u_pad_cell_out_data_5/pad",
    "u_pad_cell_out_data_6/pad",
    "u_pad_cell_out_data_7/pad",
    "u_pad_cell_out_soc/pad",
    "u_pad_cell_out_clav/pad",
    "u_pad_spi_miso/pad",
    "u_pad_irq_n/pad",
]
reason = "The output pads' Liberty limits (2.1 to 2.2 pF, 1.2 ns) lie below the 8 pF board load of the specification; their delay tables reach 15 pF (sg13g2_IOPadOut16mA) and 10 pF (sg13g2_IOPadTriOut16mA), so these pins are held to the tables' range."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "The SPI pins have no clock relation to the chip and each enters the core through its own sync_2ff."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_*.rd_gray", "u_core.u_fifo_*.wr_gray", "u_core.u_fifo_*.rd_bin[3]", "u_core.u_fifo_*.wr_bin[3]"]
reason = "Gray read and write pointers of the four staging FIFOs, one bit changing a step, each bit through sync_2ff. Synthesis merges the top bit of a binary count with the equal top bit of its Gray code, so that register carries the crossing under its binary name (the write count's, and on the mended RTL's netlist the read count's too)."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cell_rx.cell_err_toggle", "u_core.u_cell_rx.port_closed", "u_core.u_cell_tx.port_closed", "u_core.u_frame_rx.port_closed", "u_core.u_frame_tx.port_closed", "u_core.u_reset.close_core", "u_core.u_spi.phy_addr", "u_core.u_spi.port_timeout"]
reason = "Single levels through sync_2ff: the ports' closed acknowledges, the close request of the reset sequence and the cell error toggle. The PHY address and port timeout registers enter each port bit by bit through sync_2ff, and the port takes a new value only when two consecutive synchronized samples agree. Every bit is launched on one core edge and reaches its first stage within one core period (11.43 ns, the crossing's max delay), less than the 20 ns if_clk period, so at most one sample shows a mix of old and new bits and never two in a row."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo_*.g_row[*].row_data"]
reason = "FIFO words are held in the writing domain. A row is written before the Gray write pointer steps past it and is read only once the synchronized pointer shows it."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset.hold_fifo", "u_core.u_reset.hold_if", "u_core.u_reset.u_fifo_if_sync.q", "u_core.u_reset.u_if_sync.q"]
modes = ["func", "mbist"]
reason = "The chip reset and the sequenced domain resets are asserted asynchronously and released through each domain's reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test_mode the reset muxes drive every domain's reset from the rst_n pad, bypassing the synchronizers so that shifting never resets a domain. The tester holds rst_n high through shift and capture."

# Scan stitching rewires the test-mode output muxes and the chain heads
[[inserted]]
hold = { scan_en = 0 }
ports = ["frame_in_data", "frame_out_data"]
stage = "layout"
reason = "Scan chains are stitched after global placement: scan-in on frame_in_data, scan-out through the test_mode muxes on frame_out_data."

# The kit's extra DRC rules take over an hour on this die and are left out, as a release
# run leaves them out for a design of over 10,000 cells
[decks]
extra_rules = false

# Power and drop at the testbench's sustained full-duplex run
[power]
workload = "test=workload"

# Release 1.1 bound on the chip's power on the same workload at the typical corner
# (release 1.0 measured 49.88 to 49.91 mW)
[[goal]]
figure = "power_mw"
max = 40.0
