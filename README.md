# Southerly-IWF

Southerly-IWF is a Frame Relay to ATM service interworking device in IHP SG13G2.
Frames from a multichannel HDLC controller (8-bit POS-PHY Level 2 style) are
policed per DLCI, translated between RFC 2427 and RFC 2684 headers (or carried
transparently) and sent as AAL5 cells on the PHY side of a UTOPIA Level 2 port;
cells go the other way through reassembly. The core runs at 87.5 MHz, the ports
at the 50 MHz board clock, and payload sits in 1,024 linked 64-byte buffers in
four SRAM banks. The chip has 88 pads and 11 SRAMs.

![Routed chip](runs/layout.png)

The picture is run14, routed from a fresh clone (`make layout-image`).

**Status: not signed off.** The last whole run, run14 (`make signoff` in a
fresh clone at 0b94170 with nothing pulled, `runs/signoff_run14.rst`), is the
first on the RTL with dbb4caa and the first with the clock balance step, which
brought both clocks inside their skew and insertion limits on the final layout.
It misses setup by 0.50 ns on one path into the link SRAM, and 101 slew and 53
capacitance pins are over at the slow corner. Both come from the routed ECO:
it split routed nets that only the antenna diodes took over the fanout limit,
and it left the misses that repair_design reads as met on its own wire model.
Both are fixed in the flow since (0c5f1f0, 0d20009). In run15, a fresh clone
at 0c5f1f0 with 0d20009 pulled before its ECO, the routed chip after the ECO
read +0.325 ns setup, +0.026 ns hold and 16 slew or capacitance misses off the
pads on sign-off's extraction, with both clocks and scan_clk inside their skew
limit. Sign-off's timing group then met setup and hold in every mode and
corner, with 5 slew and 11 capacitance pins still over (`runs/eco_run13.rst`).
run15's DRC and LVS passed, and its verdict was SIGNOFF FAIL on the clock pin
slew below and the stale setup row. Open items stand in `signoff/pending` and in the table below,
and the runs in `runs/runs.rst`.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput: one frame per 186 core cycles at most, each direction, 64-byte frames at cell-port line rate | 185.51 core cycles, both directions | bench run `test=workload`, run14 sign-off and CI at 39e5fc3 |
| Policer read-modify-write at most 6 core cycles, back-to-back frames of one DLCI see the updated bucket | verdict within 6 cycles of acceptance on back-to-back records, half of them on 16 hot connections, each verdict against the bucket model | `tests/unit/policer` (CI at 4b7e4fd); bench run `police` |
| Core clock 87.5 MHz, setup at the slow corner with 5% OCV and 340 ps uncertainty | met in every mode and corner in run15's sign-off timing group (+0.325 ns on the flow's own timing of the same extraction); run14 **-0.50 ns** in func (8 endpoints into the link SRAM's `B_MEN`) | run15 sign-off (`runs/eco_run13.rst`), run14 (`runs/signoff_run14.rst`) |
| Interface clock 50 MHz, 600 ps uncertainty | met: paths captured on if_clk pass in every mode and corner | run14 sign-off |
| Hold at every corner with 50 ps uncertainty; board output hold 2 ns | met in every mode and corner (+0.015 ns, shift at the fast corner), output hold met | run14 sign-off |
| Recovery | met in every mode and corner | run14 sign-off |
| Clock insertion 3.5 ns and skew 0.6 ns, both clocks | core_clk 2.878 to 3.387 ns (skew 0.509 ns) and if_clk 2.347 to 2.852 ns (0.505 ns) at the slow corner, inside the limits at every corner in func and mbist; **scan_clk in shift 1.101 ns** slow, 0.817 typical, 0.685 fast | run14, `scripts/check_clocks.tcl` |
| Clock pin slew 150 ps at the typical corner (sign-off) | run14: met at every clock pin (worst 127 ps); run15: **7 pins over, worst 152.6 ps**; port register skew met | run14 and run15 sign-off |
| Slew, capacitance, fanout | **5 slew, 11 capacitance pins** over at the slow corner (SRAM BIST inputs, descriptor SRAM `A_DOUT` over 64 fF); fanout met. run14: 101 and 53 | run15 sign-off, run14 sign-off |
| Static IR drop 1.6% at the workload's power | passes, 0.41% (power 49.97 mW on the workload); fed only at the supply pads, VDD 0.52% and VSS 0.42% at 1.25 times | run14 sign-off and `make pi-report` |
| Current density under 70% of the LEF limit at 1.25 times the workload's power | 26.5% on the worst Metal1 rail | run14, `scripts/check_current_density.py` |
| DRC and LVS clean, seal ring and fill | DRC 0 markers (1,032 inside the pads' black boxes not counted) and LVS clean, on the sealed and filled GDS, in run14 and run15 | run14 and run15 sign-off |
| TopMetal2 supply lines 5 um apart where wider than 5 um | 0 of 530 shapes closer | run14, `scripts/check_floorplan.tcl` |
| Routing on Metal1 to Metal5 | every rule met; top_layer stands as a tool row (the check counts the bond pad terminals on TopMetal2 as routing); `scripts/check_floorplan.tcl` stands in and finds no signal wire above Metal5 | run14 sign-off and `scripts/check_floorplan.tcl` |
| Utilization 52%; die-area goal 11,560,000 um2 | 53.9% on the routed database without filler; die 3400 x 3400 um, goal met | run14, `scripts/check_floorplan.tcl`, sign-off goals |
| Die square, 88 pads, supply pads in pairs on every side | 3.4 mm square, 22 pads a side, 20 supply pads, in pairs | run14, `scripts/check_floorplan.tcl`, `doc/pinout.rst` (run12) |
| About 32,000 placed cells | 52,376 cells after synthesis (8,316 flops), 56,106 placed; the planned size is corrected, see the specification | run14 sign-off |
| Full scan and clock gating | 8 chains of 851 to 1,104 flops, all 8,316 flops scanned; shift simulation passes on the final netlist. The chain ends were measured on run12 only (heads 224 to 676 um, tails 241 to 1,060 um from their pads) | run14, `scripts/scan_shift_sim.sh` |
| Memory BIST on every SRAM | all 11 pass on the final netlist through SPI, SRAM by SRAM | run14, `scripts/bist_netlist_sim.sh` |
| No control output unknown after reset | 0 errors in 9,030 samples, RTL and final netlist | run14, `scripts/xcheck_sim.sh` |
| RTL coverage 90% of lines and branches | 97.5% of lines, 95.3% of branches | run14 sign-off |
| Mutants: 85% of 30, 70% of 20 in control | **83%** (25 of 30) and control passed (75%) | run14 sign-off, mutants-only run at e8e194c |

Figures in bold miss their target; the other rows are met on run14. Still
open: 16 slew and capacitance pins (run15), clock pin slew on 7 pins of run15
(152.6 ps against 150 ps at the typical corner, met on run14), scan_clk skew in
shift (run14; met on run15's routed chip), mutants and the top-layer tool row,
and a whole run with nothing pulled that carries the ECO fixes.

The commits behind the figures: run14 is `make signoff` in a fresh clone at
0b94170 with nothing pulled (`runs/signoff_run14.rst`); run15 is `make signoff NUM_CORES=6` in a fresh clone at 0c5f1f0 whose clone ended at ab473ea after the pulls before its ECO and sign-off (`runs/eco_run13.rst`); the ECO changes since
(0c5f1f0, 0d20009) and the shift-mode clock balance (f8c60d2) are measured on a
copy of run13's routed chip (`runs/eco_run13.rst`) or not yet run. run12 is
c1f9dba with the commits it pulled, ending at a2d64c7 on the branch
`run12-flow`. CI figures are from ci11 at b82092d.

## RTL freeze

The RTL is frozen at commit cb6a647. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. One has
followed: 5f1dc88 removes the reset controller's watchdog, for the failing
bench run overlong (a datapath reset closed the ports while a long incoming
frame was still being taken), and a7d3dc9 keeps two kinds of registers that
flat synthesis had merged across the die, for the setup reports of run10 and
run11 (the BIST compare stages of the eleven SRAM wrappers, worst path -4.55 ns
on run10, and the sweep flag that nine units read, -0.90 ns on run11), and
dbb4caa holds the cell and frame writers while their FIFO is in reset, for the
failing bench test of an interface reset with cells backed up (now step 6 of
the bench run `close`). The outline
that 52% gives, for the limits' die-area goal: die 3400 x 3400 um
(11,560,000 um2), core 2683.68 x 2683.80 um (7,202,460 um2), 52.1% utilization
after placement (flow run3, on the RTL two fixes before the freeze; the
freeze's changes move a few hundred cells).

## Using the repository

| Command | What it does |
|---|---|
| `make check` | The test command: unit benches and proofs, the sign-off tool's function checks on the RTL (lock, design, bench, coverage, mutants), the flow through placement, early sign-off on the placed database, the floorplan check, and the reset check of the synthesized netlist. CI runs exactly this. The units, the function checks and the flow run side by side, and each step's output is kept in `build/check` and printed when the step ends. It took 643 s (11 minutes) in a fresh clone at b82092d with an empty HOME (ci11), 6 passed, while run15 ran on 6 threads beside it. |
| `make synth`, `make floorplan`, `make place` | Flow stages through OpenROAD-flow-scripts, results under `build/flow` |
| `make check-resets` | Fails on any flop or latch of the synthesized netlist whose asynchronous reset pin is tied to a constant or left unconnected (`make check` runs it) |
| `make model` | Murphi models of the buffer manager protocol (needs the Debian package `rumur`; not run in CI) |
| `make units` | Unit benches and proofs under `tests/unit` |
| `make bench` | The top-level testbench on the RTL, through the sign-off tool |
| `make signoff` | The whole flow from a clean checkout to the sealed and filled GDS, with the routed ECO, then the sign-off command and the project's own checks (clock insertion and skew, current density, floorplan, scan shift, memory BIST and the four-state run on the final netlist). It needs about 30 GB of memory. run14 took 49 minutes from synthesis to the routed chip on 8 threads, 68 for the ECO, 35 for the finishing steps and the GDS, and 78 for the sign-off, with other runs beside it; `SIGNOFF_FLAGS=--record` records the run's figures. |
| `make eco`, `make gds` | The flow through the routed ECO, or through the seal ring and fill |
| `make views` | The hand-off views from the final database and sign-off's parasitics, without running the flow again (see below) |
| `make views-check` | Reads each view back once with the tool that uses it; `make views` ends with it |
| `make pinout PINOUT_RUN=NAME` | Writes `doc/pinout.rst` from the final database and the scan chain report |
| `make pi-report` | Static drop and DC current density at 1.25 times the workload's power, fed only at the supply pads, with a drop map of each rail (`make signoff` runs it) |

Tools the project needs, all on the machine image: the installed `signoff`
command (the project's sign-off; only `SIGNOFF PASS` counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in), the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator 5, Icarus Verilog, SymbiYosys with Z3,
Python 3 and KLayout. `.ci/run` checks for them and installs any Debian package
that is missing.

## Hand-off views

`make views` copies the sealed and filled GDS and sign-off's SPEF of each corner,
writes a LEF abstract of the chip, the final netlist with and without supply
pins, and a Liberty timing model at the slow, typical and fast corners
(functional mode, at the pins), and adds the SDC of each mode, all under
`build/views` (`VIEWS_OUT` moves it). It needs the database of a finished
`make signoff` and fails when an input is missing. Each timing model is written
in a session with only its own corner loaded, and the models hold nominal
delays without the OCV derates. The views are built, never committed. On run12's
final database and its sign-off groups' SPEF they took about four and a half
minutes, and `make views-check` read them all back. The GDS has one top cell,
`southerly_iwf`, 3400 x 3400 um, with 24 seal ring shapes and 2,434,799 fill
shapes on 9 layers. The abstract's 72 pins equal the netlist's ports, both
netlists link (56,561 logical and 276,800 physical instances), and each SPEF
leaves no driver partly annotated (594 have no parasitics at all). The three
models come in the order slow, typical, fast, with the latest clock-to-out
into 8 pF 8.79, 5.49 and 3.77 ns (`cell_out_data[7]`), against 9.26 ns on
sign-off's late path at the slow corner.

## Release

No release has been declared. run14 is the first whole run on the RTL with
dbb4caa, but it misses setup and the electrical limits, and scan_clk skew in
shift, so `signoff run --release` would fail on open items and has not been
run. The mutation score (25 of 30) stays open after three rounds of aimed
tests, so a release needs that row settled as well.

## Documents

- `doc/specification.rst`: the device specification (data flow, sizes, clocks,
  resets, floorplan, power grid, clock trees, budgets, test)
- `doc/interface.rst`: pins, protocols, registers and ordering rules
- `doc/pinout.rst`: the 88 pads with side, bond pad, cell, net, reset level and
  test use, generated from the final database
- `doc/integration.rst`: clocks, resets, supplies, pin timing, board load, test
  access and BIST for the board and package engineers
- `doc/microarchitecture.rst`: words, records and unit boundaries inside the core
- `doc/design_review.rst`: the review table
- `runs/`: run table and run records
