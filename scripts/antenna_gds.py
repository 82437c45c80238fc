#!/usr/bin/env python3
"""Antenna check of a GDS in which a driver or diode protects a gate only through the metal
that joins them.

The kit's antenna deck takes a gate as protected at every layer once a diode of more than
0.16 um2 is on its net, even where only a higher metal joins the diode to the gate, and
OpenROAD's check_antennas sees neither the metal nor the gates inside an SRAM. This check
runs a copy of the kit's deck, written at run time into the output folder (the repository
holds none of the kit's files), with three changes:
  - no gate counts as diode-protected for the whole net (has_diode is 0);
  - each layer's ratio is computed with the diode area joined up to that layer;
  - a layer's metal counts 0 where a diode of more than 0.16 um2 is joined up to that layer.
So a layer's metal counts against a gate's area unless a diode is joined to the gate through
that layer and the ones below it, and the cumulative ratios are checked against the kit's
limit (200 for metal, Ant.b). Every item of every antenna rule in the report is a failure.

usage:
  antenna_gds.py --gds GDS --top CELL --out DIR [--odb ODB]
      runs the check; with --odb, each failing gate is named by the cell that holds it and,
      for an SRAM, by its nearest input pin and that pin's net
  antenna_gds.py --self-test --out DIR
      runs the check on three small layouts (scripts/antenna_gds_case.py): a bare inverter
      and one with a long input wire whose diode is joined on Metal1 must pass, and one whose
      diode only Metal2 joins must fail

Exit status 0 only when the check ran to the end and found nothing (or the self-test got
the expected outcome on every case).
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
STDCELL_GDS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
HERE = os.path.dirname(os.path.abspath(__file__))

# Cumulative ratio names of each metal layer, as the deck names them
LAYER_RATIOS = [
    ("Metal1", ["m1_ratio"]),
    ("Metal2", ["m1_ratio", "m2_ratio"]),
    ("Metal3", ["m1_ratio", "m2_ratio", "m3_ratio"]),
    ("Metal4", ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio"]),
    ("Metal5", ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio"]),
    ("TopMetal1", ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio"]),
    ("TopMetal2", ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]),
]


def fail(message):
    print(f"antenna_gds: FAIL: {message}")
    sys.exit(1)


def write_deck(path):
    """The kit's antenna deck with the three changes, each of which must apply."""
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    lines = open(source).read().split("\n")
    counts = {"diode flag": 0, "diode joined": 0, "layer area": 0, "script_dir": 0}
    out = []
    for line in lines:
        # Each change takes the first match on its line, in this order
        if "area(d) > 0.16 ? 1 : 0" in line:
            line = line.replace("area(d) > 0.16 ? 1 : 0", "0", 1)
            counts["diode flag"] += 1
        if "{ var =>" in line:
            line = line.replace("{ var =>", '{ "d" => diode, var =>', 1)
            counts["diode joined"] += 1
        if "area(#{var})" in line:
            line = line.replace("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1)
            counts["layer area"] += 1
        if re.match(r"^ *script_dir = ", line):
            line = f"script_dir = '{DECK_DIR}'"
            counts["script_dir"] += 1
        out.append(line)
    for name, count in counts.items():
        if count != 1:
            fail(f"the kit's deck changed: the {name} change applied {count} times, not once")
    open(path, "w").write("\n".join(out))


def run_deck(deck, gds, top, report, log):
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode} (see {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report (see {log})")
    text = open(log).read()
    if "Executing rule Ant.i" not in text:
        fail(f"the deck did not reach its last rule (see {log})")


def read_report(report):
    """Items as (category, polygon, values), and the antenna categories the report declares."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"{report} does not parse: {error}")
    categories = []
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.append(name)
    if not any(name.startswith("Ant.b_") for name in categories):
        fail(f"{report} declares no Ant.b category")
    items = []
    items_node = root.find("items")
    if items_node is None:
        fail(f"{report} has no items section")
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = [tuple(float(c) for c in p.split(","))
                          for p in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
                polygon = points
            else:
                fail(f"{report}: an item of {category} has an unread value '{text}'")
        if not category or polygon is None:
            fail(f"{report}: an item without a category or a shape")
        items.append((category, polygon, values))
    return items


def gate_findings(items):
    """One finding per gate shape: its worst cumulative metal ratio and the layer of it, and
    the other rules it breaks."""
    gates = {}
    for category, polygon, values in items:
        xs = [p[0] for p in polygon]
        ys = [p[1] for p in polygon]
        key = (round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3))
        finding = gates.setdefault(key, {"rules": set(), "ratio": None, "layer": None})
        finding["rules"].add(category)
        for layer, names in LAYER_RATIOS:
            if category == f"Ant.b_{layer}":
                if any(name not in values for name in names):
                    fail(f"an item of {category} lacks one of {names}")
                ratio = sum(values[name] for name in names)
                if finding["layer"] is None or [l for l, _ in LAYER_RATIOS].index(layer) < \
                        [l for l, _ in LAYER_RATIOS].index(finding["layer"]):
                    finding["layer"] = layer
                    finding["first_ratio"] = ratio
                if finding["ratio"] is None or ratio > finding["ratio"]:
                    finding["ratio"] = ratio
    return gates


NAME_SCRIPT = r"""
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set in [open $::env(ANTENNA_POINTS)]
set out [open $::env(ANTENNA_NAMES) w]
set insts [$block getInsts]
while {[gets $in line] >= 0} {
    lassign $line x y
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set found "-"
    set detail "-"
    foreach inst $insts {
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            set found [$inst getName]
            if {[[$inst getMaster] isBlock]} {
                set best ""
                set best_d 0
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    set pbox [$iterm getBBox]
                    set d [expr {abs(([$pbox xMin] + [$pbox xMax]) / 2 - $px) + abs(([$pbox yMin] + [$pbox yMax]) / 2 - $py)}]
                    if {$best eq "" || $d < $best_d} {
                        set best $iterm
                        set best_d $d
                    }
                }
                if {$best ne ""} {
                    set detail "nearest input [[$best getMTerm] getName], net [[$best getNet] getName]"
                }
            }
            if {![[$inst getMaster] isBlock]} {
                break
            }
        }
    }
    puts $out "$x $y\t$found\t$detail"
}
close $out
"""


def name_gates(gates, odb, out):
    points = os.path.join(out, "antenna_points.txt")
    names = os.path.join(out, "antenna_names.txt")
    script = os.path.join(out, "antenna_names.tcl")
    keys = sorted(gates)
    with open(points, "w") as handle:
        for key in keys:
            handle.write(f"{(key[0] + key[2]) / 2:.3f} {(key[1] + key[3]) / 2:.3f}\n")
    open(script, "w").write(NAME_SCRIPT)
    env = dict(os.environ, ANTENNA_ODB=odb, ANTENNA_POINTS=points, ANTENNA_NAMES=names)
    with open(os.path.join(out, "antenna_names.log"), "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", script], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(names):
        fail(f"naming the failing gates in {odb} failed (see {out}/antenna_names.log)")
    lines = open(names).read().splitlines()
    if len(lines) != len(keys):
        fail(f"{names} names {len(lines)} gates, not {len(keys)}")
    return {key: line.split("\t", 1)[1] for key, line in zip(keys, lines)}


def check(gds, top, out, odb=None, quiet=False):
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict_antenna.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "antenna.log")
    write_deck(deck)
    run_deck(deck, gds, top, report, log)
    items = read_report(report)
    gates = gate_findings(items)
    names = name_gates(gates, odb, out) if (odb and gates) else {}
    lines = [f"Antenna check, diodes counted only through the metal that joins them: {gds} ({top})",
             f"{len(items)} report items on {len(gates)} gate shapes"]
    by_rule = {}
    for category, _, _ in items:
        by_rule[category] = by_rule.get(category, 0) + 1
    for category in sorted(by_rule):
        lines.append(f"  {category}: {by_rule[category]} items")
    ordered = sorted(gates.items(), key=lambda entry: -(entry[1]["ratio"] or 0))
    for key, finding in ordered:
        where = f"gate at ({(key[0] + key[2]) / 2:.3f}, {(key[1] + key[3]) / 2:.3f})"
        if finding["ratio"] is not None:
            text = (f"{where}: {finding['first_ratio']:.0f} on {finding['layer']} (first layer over 200), "
                    f"{finding['ratio']:.0f} at most")
        else:
            text = f"{where}: {', '.join(sorted(finding['rules']))}"
        if key in names:
            text += f"; {names[key]}"
        lines.append(text)
    open(os.path.join(out, "antenna.rpt"), "w").write("\n".join(lines) + "\n")
    if not quiet:
        print("\n".join(lines[:60]))
        if len(lines) > 60:
            print(f"... {len(lines) - 60} more lines in {out}/antenna.rpt")
    return len(items)


def self_test(out):
    os.makedirs(out, exist_ok=True)
    expected = {"bare": False, "low_diode": False, "high_diode": True}
    wrong = 0
    for case, should_fail in expected.items():
        gds = os.path.join(out, f"{case}.gds")
        command = ["klayout", "-b", "-r", os.path.join(HERE, "antenna_gds_case.py"),
                   "-rd", f"cells={STDCELL_GDS}", "-rd", f"case={case}", "-rd", f"output={gds}"]
        if subprocess.run(command).returncode != 0 or not os.path.isfile(gds):
            fail(f"the {case} layout was not written")
        count = check(gds, "antenna_case", os.path.join(out, case), quiet=True)
        outcome = count > 0
        verdict = "as expected" if outcome == should_fail else "WRONG"
        print(f"self-test {case}: {count} items, {'fails' if outcome else 'passes'}, {verdict}")
        if outcome != should_fail:
            wrong += 1
    if wrong:
        fail(f"self-test: {wrong} of {len(expected)} cases wrong")
    print("antenna_gds: self-test PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args.out)
        return
    if not args.gds or not args.top:
        fail("--gds and --top are needed")
    count = check(args.gds, args.top, args.out, args.odb)
    if count:
        fail(f"{count} antenna items (see {args.out}/antenna.rpt)")
    print("antenna_gds: PASS")


if __name__ == "__main__":
    main()
