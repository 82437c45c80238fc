#!/usr/bin/env python3
"""Every flop and latch of a netlist has an asynchronous reset driven by logic."""
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile


def read_liberty(liberty_paths):
    """Flops and latches with their clear and preset pins, and the combinational cells."""
    storage = {}
    logic = set()
    for path in liberty_paths:
        text = pathlib.Path(path).read_text()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
        for start, end in zip(starts, starts[1:] + [len(text)]):
            body = text[start:end]
            name = re.search(r"cell\s*\(\s*\"?(\w+)", body).group(1)
            if "clock_gating_integrated_cell" in body or re.search(r"\b(memory|statetable)\s*\(", body):
                continue
            if not re.search(r"\b(ff|latch)\s*\(", body):
                logic.add(name)
                continue
            pins = set()
            for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", body):
                pins.update(re.findall(r"\w+", expression))
            storage[name] = sorted(pins)
    return storage, logic


def read_netlist(netlist, liberty_paths):
    """The flattened top module as yosys writes it in JSON, assigns already resolved."""
    with tempfile.TemporaryDirectory() as work:
        json_path = pathlib.Path(work) / "netlist.json"
        script = (
            f"read_liberty -lib {' '.join(liberty_paths)}; read_verilog {netlist}; "
            f"hierarchy -check -auto-top; flatten; write_json {json_path}"
        )
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not json_path.exists():
            return None, run.stderr.strip().splitlines()[-1:] or ["yosys failed"]
        design = json.loads(json_path.read_text())
    tops = [module for module in design["modules"].values() if module["attributes"].get("top")]
    if not tops:
        return None, ["no top module"]
    return tops[0], []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    if not pathlib.Path(args.netlist).is_file():
        print(f"FAIL no netlist at {args.netlist}")
        return 1
    storage, logic = read_liberty(args.liberty)
    top, errors = read_netlist(args.netlist, args.liberty)
    if top is None:
        print(f"FAIL yosys could not read {args.netlist}: {' '.join(errors)}")
        return 1

    # Drivers of every net bit
    cells = top["cells"]
    driver = {}
    for port in top["ports"].values():
        if port["direction"] != "output":
            for bit in port["bits"]:
                driver[bit] = None
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = name

    # A net is constant when it comes from combinational cells whose inputs are all
    # constant, which takes in the tie cells and any buffer or inverter after them
    status = {"0": "constant", "1": "constant", "x": "unconnected", "z": "unconnected"}

    def net_status(bit):
        if bit in status:
            return status[bit]
        if bit not in driver:
            status[bit] = "unconnected"
            return status[bit]
        cell = cells.get(driver[bit])
        status[bit] = "driven"
        if cell is not None and cell["type"] in logic:
            inputs = [
                net_status(input_bit)
                for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) != "output"
                for input_bit in bits
            ]
            if "driven" not in inputs:
                status[bit] = "unconnected" if "unconnected" in inputs else "constant"
        return status[bit]

    sys.setrecursionlimit(100000)

    # Each flop's and latch's clear and preset pins. One driven by logic is a reset. The
    # microarchitecture (Clocks and conventions) gives every flop an asynchronous reset,
    # the synchronizers' included, so no flop is exempt.
    counts = {"driven": 0, "constant": 0, "unconnected": 0, "absent": 0}
    missing = []
    for name, cell in sorted(cells.items()):
        if cell["type"] not in storage:
            continue
        verdicts = [net_status((cell["connections"].get(pin) or ["z"])[0]) for pin in storage[cell["type"]]]
        verdict = "driven" if "driven" in verdicts else (verdicts or ["absent"])[0]
        counts[verdict] += 1
        if verdict != "driven":
            missing.append(f"{name} ({cell['type']}, reset pin {verdict})")

    total = sum(counts.values())
    print(f"{total} flops and latches in {args.netlist}")
    labels = {
        "driven": "reset driven by logic",
        "constant": "reset pin tied to a constant",
        "unconnected": "reset pin unconnected",
        "absent": "no reset pin",
    }
    for verdict, count in counts.items():
        print(f"  {labels[verdict]}: {count}")
    for line in missing[:20]:
        print(f"  no reset: {line}")
    if len(missing) > 20:
        print(f"  and {len(missing) - 20} more")
    if total == 0:
        print("FAIL no flop found")
        return 1
    if missing:
        print(f"FAIL {len(missing)} of {total} flops and latches have no reset")
        return 1
    print(f"PASS all {total} flops and latches have a reset driven by logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
