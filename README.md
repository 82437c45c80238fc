# Southerly-IWF

Southerly-IWF is a Frame Relay to ATM service interworking device in IHP SG13G2.
Frames from a multichannel HDLC controller (8-bit POS-PHY Level 2 style) are
policed per DLCI, translated between RFC 2427 and RFC 2684 headers (or carried
transparently) and sent as AAL5 cells on the PHY side of a UTOPIA Level 2 port;
cells go the other way through reassembly. The core runs at 87.5 MHz, the ports
at the 50 MHz board clock, and payload sits in 1,024 linked 64-byte buffers in
four SRAM banks. The chip has 88 pads and 11 SRAMs.

![Routed chip](runs/layout.png)

The picture is run21's final layout (`make layout-image`).

**Status: not signed off; sign-off verdict OPEN, from a clean checkout.** run21
(`make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record` in a fresh clone at 513f86e,
empty HOME, nothing pulled, `runs/signoff_run21.rst`) ended `SIGNOFF OPEN
southerly_iwf (not signed off): 26 passed; open: mutants, routing`. Setup
(+0.423 ns), hold (+0.051 ns), both clocks (skew, insertion and clock pin
slew), the electrical limits, IR drop, DRC and LVS all pass. The two open items
are the rows of `signoff/pending`: the mutation score, 25 of 30 against 85%
after three rounds of aimed tests, and the routing tool row, where the check
counts the signal ports' terminals on the bond pads as routing above Metal5.
The project's own layout and netlist checks on run21 pass (clock insertion and
skew in every mode and corner, scan_clk in shift included; current density;
power integrity from the pads; floorplan; scan shift on all 8 chains; memory
BIST; four-state run). The flow of run21 adds repeaters along the routed path
of nets that routing took round the SRAMs, which had cost run19 0.28 ns of
setup (`runs/eco_run19.rst`). Routing still differs from run to run, so one
clean run is what stands behind these figures.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput: one frame per 186 core cycles at most, each direction, 64-byte frames at cell-port line rate | 185.51 core cycles, both directions | bench run `test=workload`, run21 sign-off (goals) |
| Policer read-modify-write at most 6 core cycles, back-to-back frames of one DLCI see the updated bucket | verdict within 6 cycles of acceptance on back-to-back records, half of them on 16 hot connections, each verdict against the bucket model | `tests/unit/policer` (CI at 4b7e4fd); bench run `police` |
| Core clock 87.5 MHz, setup at the slow corner with 5% OCV and 340 ps uncertainty | met in every mode and corner, +0.423 ns (func, slow; +0.543 ns mbist) | run21 sign-off (`runs/signoff_run21.rst`) |
| Interface clock 50 MHz, 600 ps uncertainty | met: paths captured on if_clk pass in every mode and corner | run21 sign-off |
| Hold at every corner with 50 ps uncertainty; board output hold 2 ns | met in every mode and corner, +0.051 ns at the fast corner (+0.100 typical, +0.096 slow); output hold met | run21 sign-off |
| Recovery | met in every mode and corner | run21 sign-off |
| Clock insertion 3.5 ns and skew 0.6 ns, both clocks | slow corner: core_clk 2.416 to 2.921 ns (skew 0.504 ns), if_clk 2.412 to 2.957 ns (0.544 ns), scan_clk in shift 2.412 to 2.982 ns (0.570 ns); inside the limits at every corner in func, shift and mbist | run21, `scripts/check_clocks.tcl`; sign-off clocks group |
| Clock pin slew 150 ps at the typical corner (sign-off) | met at every clock pin, worst 107.0 ps; port register skew met | run21 sign-off |
| Slew, capacitance, fanout | met at every corner, with the 26 board-facing pad pins left out as sign-off notes | run21 sign-off |
| Static IR drop 1.6% at the workload's power | passes, 0.415% (power 49.91 mW on the workload); fed only at the supply pads, VDD 0.52% and VSS 0.42% at 1.25 times (0.41% and 0.34% at the workload) | run21 sign-off and `make pi-report` (`runs/power_integrity_run21.rst`) |
| Current density under 70% of the LEF limit at 1.25 times the workload's power | 34.3% on the worst Metal1 rail | run21, `scripts/check_current_density.py` |
| DRC and LVS clean, seal ring and fill | DRC 0 markers (1,032 inside the pads' black boxes not counted) and LVS clean, on the sealed and filled GDS | run21 sign-off |
| TopMetal2 supply lines 5 um apart where wider than 5 um | 0 of 530 shapes closer | run21, `scripts/check_floorplan.tcl` |
| Routing on Metal1 to Metal5 | every rule met; top_layer stands as a tool row (the check counts the bond pad terminals on TopMetal2 as routing); `scripts/check_floorplan.tcl` stands in and finds no signal wire above Metal5 | run21 sign-off and `scripts/check_floorplan.tcl` |
| Utilization 52%; die-area goal 11,560,000 um2 | 53.9% on the routed database without filler; die 3400 x 3400 um, goal met | run21, `scripts/check_floorplan.tcl`, sign-off goals |
| Die square, 88 pads, supply pads in pairs on every side | 3.4 mm square, 22 pads a side, 20 supply pads, in pairs | run21, `scripts/check_floorplan.tcl`, `doc/pinout.rst` |
| About 32,000 placed cells | 52,376 cells after synthesis (8,316 flops), 55,943 placed; the planned size is corrected, see the specification | run21 sign-off |
| Full scan and clock gating | 8 chains of 851 to 1,104 flops, all 8,316 flops scanned; shift simulation passes on the final netlist. The chain ends were measured on run12 only (heads 224 to 676 um, tails 241 to 1,060 um from their pads) | run21, `scripts/scan_shift_sim.sh` |
| Memory BIST on every SRAM | all 11 pass on the final netlist through SPI, SRAM by SRAM (102,205 core cycles from the CTRL write to ready) | run21, `scripts/bist_netlist_sim.sh` (`runs/signoff_run21.rst`) |
| No control output unknown after reset | 0 errors in 9,030 samples on the RTL and on the final netlist | run21, `scripts/xcheck_sim.sh` |
| RTL coverage 90% of lines and branches | 97.5% of lines, 95.3% of branches | run21 sign-off |
| Mutants: 85% of 30, 70% of 20 in control | **83%** (25 of 30) and control passed (75%) | run21 sign-off (the same draw and survivors as run18 and the mutants-only run at e8e194c) |

Figures in bold miss their target; the other rows are met on run21. Still
open: the mutation score (three rounds of aimed tests, listed as a missed
target in `signoff/pending`) and the top-layer tool row.

The commits behind the figures: run21 is `make signoff NUM_CORES=7
SIGNOFF_FLAGS=--record` in a fresh clone at 513f86e with an empty HOME and
nothing pulled (`runs/signoff_run21.rst`). The commits after 513f86e change
documents and records, a comment in the ECO script and the reasons in
`signoff/pending`, and add the pin timing script and its make target; none
changes a flow step. The earlier runs are in `runs/runs.rst`: run18
(OPEN, with two commits pulled), run19 (the flow of 5f38b07 in a clean
checkout, setup -0.28 ns) and run20 (the same flow, which routed without the
detour; 23 sign-off groups passed before its sign-off command was ended for
memory). CI figures are from ci13 at 3864ebb.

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
| `make check` | The test command: unit benches and proofs, the sign-off tool's function checks on the RTL (lock, design, bench, coverage, mutants), the flow through placement, early sign-off on the placed database, the floorplan check, and the reset check of the synthesized netlist. CI runs exactly this. The units, the function checks and the flow run side by side, and each step's output is kept in `build/check` and printed when the step ends. It took 610 s (10 minutes) in a fresh clone at 3864ebb with an empty HOME on 7 cores (ci13), 6 passed, while a sign-off run on 7 threads ran beside it. |
| `make synth`, `make floorplan`, `make place` | Flow stages through OpenROAD-flow-scripts, results under `build/flow` |
| `make check-resets` | Fails on any flop or latch of the synthesized netlist whose asynchronous reset pin is tied to a constant or left unconnected (`make check` runs it) |
| `make model` | Murphi models of the buffer manager protocol (needs the Debian package `rumur`; not run in CI) |
| `make units` | Unit benches and proofs under `tests/unit` |
| `make bench` | The top-level testbench on the RTL, through the sign-off tool |
| `make signoff` | The whole flow from a clean checkout to the sealed and filled GDS, with the routed ECO, then the sign-off command and the project's own checks (clock insertion and skew, current density, floorplan, scan shift, memory BIST and the four-state run on the final netlist). It needs about 30 GB of memory, so two of them do not fit side by side on a 47 GB machine. run21 took 58 minutes from synthesis to the routed chip on 7 threads, 93 for the ECO, 35 for the finishing steps and the GDS, 78 for the sign-off command and 6 for the own checks, 4 hours 34 minutes in all; `SIGNOFF_FLAGS=--record` records the run's figures. |
| `make pin-timing PIN_TIMING_RUN=NAME` | The pin timing table of the integration notes, from the final database and sign-off's SPEF, one corner a session |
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
delays without the OCV derates. The views are built, never committed. On run21's
final database and its sign-off SPEF, `make views` and `make views-check` read
them all back. The GDS has one top cell, `southerly_iwf`, 3400 x 3400 um, with
24 seal ring shapes and 2,466,792 fill shapes on 9 layers. The abstract's 72
pins equal the netlist's ports, with obstructions on Metal1 to TopMetal2; both
netlists link (56,042 logical and 275,658 physical instances); and each SPEF
leaves no driver partly annotated (698 have no parasitics at all). The three
models come in the order slow, typical, fast, with the latest clock-to-out into
8 pF 8.485, 5.265 and 3.583 ns (`frame_out_data[1]`) and the earliest 6.898,
4.140 and 2.813 ns (`frame_out_eop`).

## Release

**Release 1.0 is declared from run21, and it is not signed off.** The design
and the flow are those of commit 513f86e, which run21 built from a clean
checkout with nothing pulled; the documents and records are those of the commit
that adds this section. Every figure in this README names its run, and the
release's are run21's. The hand-off views (`make views`), the pinout, the pin
timing table, the power integrity report and the BIST record all come from
run21's final database and netlist.

It is not signed off because run21's verdict is `SIGNOFF OPEN`, not `SIGNOFF
PASS`. `signoff run --release` on run21's database, in its clone with 7
threads (66 minutes), ended:

    SIGNOFF FAIL southerly_iwf (not signed off): 27 passed; failed: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars no item may be open, so the two pending rows fail it,
and nothing else did. Its record group compared run21's row in
`runs/signoff.csv` with the run's figures and passed 16 of 16. The open items
of the release:

- the mutation score, 25 of 30 against 85%, a target missed after three rounds
  of aimed tests (`signoff/pending` gives each survivor and what limits it);
- the routing tool row, where the check counts the signal ports' terminals on
  the bond pads as routing above Metal5 (`scripts/check_floorplan.tcl` stands
  in and finds no signal wire above Metal5);
- one clean run of the release flow, not two, while routing differs from run to
  run;
- the chain-end distances, measured on run12 only; no test patterns or fault
  coverage; the IOVDD current into the board load; timing models for the
  functional mode only (`doc/integration.rst`, Open items).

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
