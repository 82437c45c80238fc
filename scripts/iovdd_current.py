#!/usr/bin/env python3
"""Estimated IOVDD current of the output pads into the board load, from sign-off's activity."""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
GROUPS = ("frame outputs", "cell outputs", "SPI and interrupt")


class InputError(Exception):
    pass


def group_of(port):
    if port.startswith("frame_"):
        return GROUPS[0]
    if port.startswith("cell_"):
        return GROUPS[1]
    return GROUPS[2]


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Liberty reader

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.children(kind):
            if group.names == [name]:
                return group
        return None


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise InputError(f"{path}:{line}: cannot parse Liberty text")
        line += text.count("\n", position, match.end())
        string, mark, word = match.groups()
        if string is not None:
            tokens.append(("value", string[1:-1], line))
        elif mark is not None:
            tokens.append((mark, mark, line))
        else:
            tokens.append(("value", word, line))
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = tokenize(read_text(path), path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            line = tokens[min(position, len(tokens) - 1)][2]
            raise InputError(f"{path}:{line}: expected '{kind}' in Liberty text")
        position += 1
        return tokens[position - 1][1]

    def statements(group, closed):
        nonlocal position
        while position < len(tokens):
            if tokens[position][0] == "}":
                if not closed:
                    raise InputError(f"{path}:{tokens[position][2]}: unmatched '}}'")
                position += 1
                return
            name = expect("value")
            if tokens[position][0] == ":":
                position += 1
                group.simple[name] = expect("value")
            elif tokens[position][0] == "(":
                position += 1
                arguments = []
                while tokens[position][0] != ")":
                    arguments.append(expect("value"))
                    if tokens[position][0] == ",":
                        position += 1
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    inner = Group(name, arguments)
                    group.groups.append(inner)
                    statements(inner, True)
                else:
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise InputError(f"{path}:{tokens[position][2]}: cannot parse Liberty statement '{name}'")
            if position < len(tokens) and tokens[position][0] == ";":
                position += 1
        if closed:
            raise InputError(f"{path}: Liberty text ends inside a group")

    top = Group("file", [])
    try:
        statements(top, False)
    except IndexError:
        raise InputError(f"{path}: Liberty text ends inside a statement")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{where}: cannot parse numbers '{text}'")


def number(text, where):
    values = numbers(text, where)
    if len(values) != 1:
        raise InputError(f"{where}: expected one number, found '{text}'")
    return values[0]


def table(library, group, where):
    template = library.child("lu_table_template", group.names[0]) or \
        library.child("power_lut_template", group.names[0])
    if template is None:
        raise InputError(f"{where}: no template {group.names[0]}")
    variables = (template.simple.get("variable_1"), template.simple.get("variable_2"))
    if variables[0] not in ("input_net_transition", "input_transition_time") or \
            variables[1] != "total_output_net_capacitance":
        raise InputError(f"{where}: template {group.names[0]} is not indexed by input slew and load")
    source = group if "index_2" in group.complex else template
    if "index_1" not in source.complex or "index_2" not in source.complex or "values" not in group.complex:
        raise InputError(f"{where}: table without index_1, index_2 or values")
    slews = numbers(source.complex["index_1"][0][0], where)
    loads = numbers(source.complex["index_2"][0][0], where)
    rows = [numbers(row, where) for row in group.complex["values"][0]]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise InputError(f"{where}: table is not {len(slews)} by {len(loads)}")
    return loads, rows


def at_load(loads, rows, load, where):
    if not loads[0] <= load <= loads[-1]:
        raise InputError(f"{where}: load {load:g} pF lies outside the table "
                         f"({loads[0]:g} to {loads[-1]:g} pF)")
    upper = next(index for index, value in enumerate(loads) if value >= load)
    lower = max(upper - 1, 0)
    share = 0.0 if upper == lower else (load - loads[lower]) / (loads[upper] - loads[lower])
    return [row[lower] + share * (row[upper] - row[lower]) for row in rows]


class PadCell:
    """The figures of one output pad cell at a given board load."""

    def __init__(self, library, name, board_load, path):
        where = f"{path}: cell {name}"
        cell = library.child("cell", name)
        if cell is None:
            raise InputError(f"{where}: not in the library")
        pad = cell.child("pin", "pad")
        self.output = pad is not None and pad.simple.get("direction") in ("output", "inout")
        if not self.output:
            return

        if "capacitance" in pad.simple:
            self.pad_capacitance = number(pad.simple["capacitance"], where)
            self.capacitance_source = "pad pin"
        elif "default_output_pin_cap" in library.simple:
            self.pad_capacitance = number(library.simple["default_output_pin_cap"], where)
            self.capacitance_source = "library default_output_pin_cap"
        else:
            raise InputError(f"{where}: no pad pin capacitance and no library default")
        self.load = board_load + self.pad_capacitance

        # The core-side slew is not known here, so the worst row of each table is taken.
        self.energy = {}
        for power in pad.children("internal_power"):
            if power.simple.get("related_pg_pin") != "iovdd":
                continue
            related = power.simple.get("related_pin")
            edges = []
            for edge in ("rise_power", "fall_power"):
                groups = power.children(edge)
                if len(groups) != 1:
                    raise InputError(f"{where}: internal power from {related} without one {edge} table")
                edges.append(max(at_load(*table(library, groups[0], f"{where} {edge}"), self.load, where)))
            self.energy[related] = sum(edges) / 2
        if "c2p" not in self.energy:
            raise InputError(f"{where}: no internal power on iovdd related to c2p")

        arcs = [timing for timing in pad.children("timing")
                if timing.simple.get("related_pin") == "c2p"
                and timing.simple.get("timing_type") == "combinational"]
        if len(arcs) != 1:
            raise InputError(f"{where}: expected one combinational arc from c2p, found {len(arcs)}")
        self.edge = {}
        for edge in ("rise_transition", "fall_transition"):
            groups = arcs[0].children(edge)
            if len(groups) != 1:
                raise InputError(f"{where}: no {edge} table from c2p")
            self.edge[edge] = min(at_load(*table(library, groups[0], f"{where} {edge}"), self.load, where))


class Library:
    def __init__(self, path, board_load):
        self.path = path
        self.group = parse_liberty(path)
        self.name = self.group.names[0] if self.group.names else path
        units = {key: self.group.simple.get(key) for key in ("time_unit", "voltage_unit")}
        if units != {"time_unit": "1ns", "voltage_unit": "1V"} or \
                self.group.complex.get("capacitive_load_unit") != [["1", "pf"]]:
            raise InputError(f"{path}: units are not 1ns, 1V and 1pf")
        supplies = {entry[0]: entry[1:] for entry in self.group.complex.get("voltage_map", [])}
        if "iovdd" not in supplies:
            raise InputError(f"{path}: no voltage_map for iovdd")
        self.iovdd = number(" ".join(supplies["iovdd"]), f"{path}: voltage_map iovdd")
        try:
            self.derate = number(self.group.simple["slew_derate_from_library"], path)
            lower, upper, lower_fall, upper_fall = (
                number(self.group.simple[f"slew_{end}_threshold_pct_{edge}"], path)
                for edge in ("rise", "fall") for end in ("lower", "upper"))
        except KeyError as missing:
            raise InputError(f"{path}: no {missing.args[0]}")
        if (lower, upper) != (lower_fall, upper_fall):
            raise InputError(f"{path}: rise and fall slew thresholds differ")
        self.swing = (upper - lower) / 100.0
        self.thresholds = f"{lower:g} to {upper:g}%"
        self.board_load = board_load
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = PadCell(self.group, name, self.board_load, self.path)
        return self.cells[name]


# Design inputs

def board_load(path):
    loads = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$", read_text(path), flags=re.M)
    if len(loads) != 1:
        raise InputError(f"{path}: expected one 'set_load ... [all_outputs]', found {len(loads)}")
    return float(loads[0])


def pad_instances(path):
    pads = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"\s*(?:\(\*.*?\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\);\s*$", line)
        if not match:
            if "sg13g2_IOPad" in line:
                raise InputError(f"{path}:{number}: cannot parse pad instance")
            continue
        cell, instance, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        pads.append((cell, instance, pins))
    if not pads:
        raise InputError(f"{path}: no pad instances")
    return pads


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    apply_block = False
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            apply_block = True
        if apply_block:
            if "::so::activity(" in line and line.lstrip().startswith("set "):
                raise InputError(f"{path}:{number}: activity entry after the apply block")
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse activity line")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse activity figures")
        if rate < 0 or not 0 <= duty <= 1:
            raise InputError(f"{path}:{number}: activity figures out of range")
        activity[match.group(1).replace("\\", "")] = rate
    if not activity:
        raise InputError(f"{path}: no activity entries")
    if not apply_block:
        raise InputError(f"{path}: no apply block after the entries")
    return activity


def rate_of(activity, name, path):
    if name not in activity:
        raise InputError(f"{path}: no activity for {name}")
    return activity[name]


# Estimate

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="sign-off's activity/activity.tcl of a run")
    parser.add_argument("liberty", nargs="+",
                        help="I/O Liberty files; the first gives the average, every one a peak")
    parser.add_argument("--top", default=str(ROOT / "rtl" / "southerly_iwf.v"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    args = parser.parse_args()

    try:
        load = board_load(args.sdc)
        pads = pad_instances(args.top)
        activity = read_activity(args.activity)
        libraries = [Library(path, load) for path in args.liberty]

        outputs = []
        for cell, instance, pins in pads:
            if not libraries[0].cell(cell).output:
                continue
            if "pad" not in pins or "c2p" not in pins:
                raise InputError(f"{args.top}: {instance} has no pad or c2p connection")
            port = pins["pad"]
            # An output whose data input is tied is used as open drain. Its rising edges are
            # charged by the board's pull-up, not from IOVDD.
            open_drain = re.fullmatch(r"\d*'[bdh][0-9a-fA-F]+|[01]", pins["c2p"]) is not None
            pad_rate = rate_of(activity, port, args.activity)
            enable_rate = 0.0
            if "c2p_en" in pins:
                enable_rate = rate_of(activity, f"{instance}.c2p_en", args.activity)
            outputs.append((group_of(port), port, cell, open_drain, pad_rate, enable_rate))
        if not outputs:
            raise InputError(f"{args.top}: no output pads")

        # Average
        first = libraries[0]
        volts = first.iovdd
        print("IOVDD current into the board load, an estimate")
        print(f"activity   {args.activity}")
        print(f"liberty    {first.name} (IOVDD {volts:g} V)")
        print(f"board load {load:g} pF on every output ({args.sdc})")
        for cell in sorted({output[2] for output in outputs}):
            figures = first.cell(cell)
            print(f"pad load   {cell}: {figures.pad_capacitance:.3f} pF ({figures.capacitance_source}), "
                  f"{figures.load:.3f} pF in all")
        print("average    I = C * V * f for each output, with C the board load and the pad's own")
        print(f"           capacitance, V = {volts:g} V and f = toggles per second / 2 (one charge from")
        print("           IOVDD per rising edge), plus the pad's internal energy on IOVDD per")
        print("           transition / V (Liberty, worst input slew)")
        print()
        print(f"{'group':<18} {'outputs':>7} {'toggles/s':>11} {'load uA':>9} "
              f"{'internal uA':>11} {'IOVDD uA':>9}")
        totals = [0, 0.0, 0.0, 0.0]
        for group in GROUPS:
            members = [output for output in outputs if output[0] == group]
            if not members:
                continue
            toggles = load_current = internal_current = 0.0
            for _, _, cell, open_drain, pad_rate, enable_rate in members:
                figures = first.cell(cell)
                toggles += pad_rate
                if not open_drain:
                    load_current += figures.load * 1e-12 * volts * pad_rate / 2
                    internal_current += figures.energy["c2p"] * 1e-12 * pad_rate / volts
                if "c2p_en" in figures.energy:
                    internal_current += figures.energy["c2p_en"] * 1e-12 * enable_rate / volts
            row = [len(members), toggles, load_current, internal_current]
            totals = [total + value for total, value in zip(totals, row)]
            print(f"{group:<18} {row[0]:>7} {toggles:>11.4g} {1e6 * load_current:>9.1f} "
                  f"{1e6 * internal_current:>11.1f} {1e6 * (load_current + internal_current):>9.1f}")
        print(f"{'total':<18} {totals[0]:>7} {totals[1]:>11.4g} {1e6 * totals[2]:>9.1f} "
              f"{1e6 * totals[3]:>11.1f} {1e6 * (totals[2] + totals[3]):>9.1f}")
        open_drains = [output[1] for output in outputs if output[3]]
        if open_drains:
            print(f"open drain {', '.join(open_drains)}: load charged by the board's pull-up, not counted")

        # Peak
        print()
        print("peak       every driven output of a group switching the same way at once,")
        print("           I = N * C * swing * V / t, with t the Liberty's output transition into C")
        print("           (fastest input slew), the mean current over that part of the edge")
        print()
        print(f"{'liberty':<32} {'group':<18} {'outputs':>7} {'rise ns':>8} {'IOVDD mA':>9} "
              f"{'fall ns':>8} {'IOVSS mA':>9}")
        for library in libraries:
            swing = library.swing * library.iovdd
            all_rise = all_fall = 0.0
            for group in GROUPS:
                members = [output for output in outputs if output[0] == group and not output[3]]
                if not members:
                    continue
                rise = fall = 0.0
                rise_times = []
                fall_times = []
                for member in members:
                    figures = library.cell(member[2])
                    rise_time = figures.edge["rise_transition"] * library.derate
                    fall_time = figures.edge["fall_transition"] * library.derate
                    rise += figures.load * swing / rise_time
                    fall += figures.load * swing / fall_time
                    rise_times.append(rise_time)
                    fall_times.append(fall_time)
                all_rise += rise
                all_fall += fall
                print(f"{library.name:<32} {group:<18} {len(members):>7} {min(rise_times):>8.2f} "
                      f"{rise:>9.1f} {min(fall_times):>8.2f} {fall:>9.1f}")
            print(f"{library.name:<32} {'all at once':<18} {'':>7} {'':>8} {all_rise:>9.1f} "
                  f"{'':>8} {all_fall:>9.1f}")
            print(f"{'':<32} swing {library.thresholds} of IOVDD {library.iovdd:g} V")
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
