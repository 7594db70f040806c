#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

FROZEN_FIGURES = [("cells_added", "Cells added"), ("cells_removed", "Cells removed"),
                  ("cells_moved", "Cells moved"), ("cells_resized", "Cells resized"),
                  ("nets_rerouted", "Nets rerouted")]
SPLICE = re.compile(r"^scan chain (\d+) after (\S+?)(?:; (.*))?$")
TIE_NET = re.compile(r"^spare_\w+_lo$")


def fail(message):
    sys.exit(f"eco_table: FAIL: {message}")


def read_rows(path, columns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file {path}")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    for row in rows:
        if set(row) != set(columns) or None in row.values():
            fail(f"bad line in {path}: {row}")
    return rows


def plain(name):
    return name.replace("\\", "")


def table(columns, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def joined(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def names(items):
    return joined([f"``{item}``" for item in items])


# SPARES

def spare_rows(used, placed):
    where = {row["instance"]: row for row in placed}
    rows = []
    for row in used:
        spot = where.get(row["instance"])
        if spot is None:
            fail(f"{row['instance']} is listed as used but was not read from the change")
        if spot["master"] != row["master"]:
            fail(f"{row['instance']} is {spot['master']} in the change, listed as {row['master']}")
        use = row["use"]
        splice = SPLICE.match(use)
        if splice:
            use = splice[3] or f"scan chain {splice[1]}"
        rows.append([f"``{row['instance']}``", f"``{row['cluster']}``", row["master"], use,
                     f"{float(spot['x_um']):.3f}", f"{float(spot['y_um']):.3f}"])
    return rows


# NETS

def net_kind(row):
    if row["in_start"] == "no":
        return "new"
    if TIE_NET.match(row["net"]):
        return "tie"
    before = set(row["pins_start"].split())
    after = set(row["pins_change"].split())
    if row["driver_start"] != row["driver_change"]:
        return "driver"
    if before - after:
        return "moved"
    if after - before:
        return "tapped"
    return "rerouted"


KINDS = [
    ("new", "new nets of the change"),
    ("tapped", "nets of release 1.5 that gain the inputs of used spares"),
    ("moved", "nets of release 1.5 that hand a load over to a new net and drive a used spare instead"),
    ("driver", "nets of release 1.5 now driven by a used spare"),
    ("tie", "tie nets of the clusters used, which lose the inputs of their used spares"),
    ("rerouted", "nets of release 1.5 routed again with the same pins"),
]


def nets_doc(rows):
    groups = defaultdict(list)
    for row in rows:
        groups[net_kind(row)].append(row["net"])
    table_rows = [[label.capitalize(), str(len(groups[kind])), names(sorted(groups[kind]))]
                  for kind, label in KINDS if groups[kind]]
    length_before = sum(float(row["wire_um_start"]) for row in rows)
    length_after = sum(float(row["wire_um_change"]) for row in rows)
    of_start = len(rows) - len(groups["new"])
    text = (f"The change touches {len(rows)} nets, {len(groups['new'])} of them new and {of_start} of "
            f"release 1.5. Their wiring goes from {length_before:,.1f} um to {length_after:,.1f} um.\n\n")
    return text + table(["Kind", "Nets", "Names"], table_rows)


# SCAN

def chains(path):
    found = defaultdict(dict)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: unexpected line {line!r}")
            found[int(fields[0])][int(fields[1])] = (int(fields[2]), fields[3])
    return found


def splice_doc(used, start_path, change_path):
    spliced = [(row, SPLICE.match(row["use"])) for row in used if SPLICE.match(row["use"])]
    if len(spliced) != 1:
        fail(f"{len(spliced)} used spares are spliced into a chain, the notes expect one")
    row, match = spliced[0]
    flop, chain, after = row["instance"], int(match[1]), match[2]
    start, change = chains(start_path), chains(change_path)
    if sorted(start) != sorted(change):
        fail(f"the chains differ: {sorted(start)} against {sorted(change)}")
    for other in start:
        if other != chain and start[other] != change[other]:
            fail(f"chain {other} differs between {start_path} and {change_path}")
    before, after_splice = start[chain], change[chain]
    if len(after_splice) != len(before) + 1:
        fail(f"chain {chain} has {len(before)} flops in the start and {len(after_splice)} in the change")
    place = [position for position, (_, name) in before.items() if name == after]
    if len(place) != 1:
        fail(f"{after} is not once in chain {chain} of {start_path}")
    place = place[0]
    for position in range(1, len(after_splice) + 1):
        if position <= place:
            expected = before[position]
        elif position == place + 1:
            expected = (before[place][0] + 1, flop)
        else:
            expected = (before[position - 1][0] + 1, before[position - 1][1])
        if after_splice.get(position) != expected:
            fail(f"chain {chain} position {position} is {after_splice.get(position)}, expected {expected}")
    later = len(before) - place
    return (f"``{flop}`` is spliced into scan chain {chain} after ``{plain(after)}``, at position "
            f"{place + 1}. The chain grows from {len(before)} to {len(after_splice)} flip-flops. Positions 1 "
            f"to {place} are as before, and the {later} later flip-flops and ``scan_out[{chain}]`` carry one "
            f"inversion more. The other chains are unchanged.\n")


# LAYERS

def layers_doc(rows):
    changed = [row["layer"] for row in rows if int(row["added"]) or int(row["removed"])]
    kept = [row["layer"] for row in rows if row["layer"] not in changed]
    if not changed:
        fail("the touched nets changed no layer")
    text = f"The touched nets' wiring changes on {joined(changed)}."
    if kept:
        text += f" Nothing changes on {joined(kept)}."
    text += " A via counts on its cut layer and on the metal layers of its enclosures.\n\n"
    text += table(["Layer", "Shapes added", "Shapes removed"],
                  [[row["layer"], row["added"], row["removed"]] for row in rows])
    return text


# FROZEN

def frozen_doc(path, touched):
    try:
        with open(path) as handle:
            frozen = json.load(handle)["checks"]["frozen"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: no frozen check ({error})")
    if frozen.get("status") != "pass":
        fail(f"{path}: frozen is {frozen.get('status')}, it must have passed")
    rows = []
    values = {}
    for key, label in FROZEN_FIGURES:
        try:
            values[key] = int(frozen["figures"][key]["value"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: frozen gives no {key}")
        rows.append([label, str(values[key])])
    if values["nets_rerouted"] != touched:
        fail(f"{path}: sign-off rerouted {values['nets_rerouted']} nets, the change touched {touched}")
    kept = [item["name"] for item in frozen.get("items", []) if item.get("status") == "pass"]
    text = table(["Sign-off ``frozen``", "Value"], rows)
    if kept:
        text += f"\nSign-off found no change to the {joined([name.replace('_', ' ') for name in kept])}.\n"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--read", required=True, help="folder written by scripts/eco_read.py")
    parser.add_argument("--used", required=True, help="used-spare list of the change")
    parser.add_argument("--chains-start", required=True)
    parser.add_argument("--chains-change", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the change's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = read_rows(args.used, ["instance", "cluster", "master", "use"])
    placed = read_rows(os.path.join(args.read, "spares.tsv"), ["instance", "master", "orient", "x_um", "y_um"])
    nets = read_rows(os.path.join(args.read, "nets.tsv"),
                     ["net", "in_start", "driver_start", "driver_change", "pins_start", "pins_change",
                      "wire_um_start", "wire_um_change", "layers_changed"])
    layers = read_rows(os.path.join(args.read, "layers.tsv"), ["layer", "type", "added", "removed"])

    sources = [os.path.relpath(path) for path in (args.used, args.read, args.chains_start, args.chains_change, args.signoff)]
    text = (f".. Generated by scripts/eco_table.py from run {args.run}\n"
            f".. ({', '.join(sources)}). Regenerate it; do not edit.\n\n")
    text += "Spares used, each at the place of release 1.5 (lower left corner):\n\n"
    text += table(["Instance", "Cluster", "Master", "Use", "x (um)", "y (um)"], spare_rows(used, placed))
    text += "\n" + nets_doc(nets)
    text += "\n" + splice_doc(used, args.chains_start, args.chains_change)
    text += "\n" + layers_doc(layers)
    text += "\n" + frozen_doc(args.signoff, len(nets))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_table: {len(used)} spares, {len(nets)} nets, wrote {args.out}")


if __name__ == "__main__":
    main()
