#!/usr/bin/env python3
"""Build the seven-layer ASAP7 platform (M1 to M7) from the installed kit."""

import argparse
import os
import re
import shutil
import sys

# Pad lies above M9 and joins the stack only through V9. With V9 removed it would follow M7 with
# no cut layer between and connect to nothing; kept, the flow's extraction (rules up to M7)
# stopped with a segmentation fault. It goes with M8 and M9.
REMOVED_METALS = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED_LAYERS = REMOVED_METALS + REMOVED_CUTS
KEPT_METAL_COUNT = 7
REMOVED_GDS_LAYERS = [75, 80, 85, 90, 95]


def fail(message):
    sys.exit(f"make_platform: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def uses_removed_layer(body):
    names = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    return any(name in REMOVED_LAYERS for name in names)


# TECHNOLOGY LEF

def reduce_tech_lef(path):
    text = read(path)

    for layer in REMOVED_LAYERS:
        pattern = re.compile(rf"^LAYER {re.escape(layer)}\n.*?^END {re.escape(layer)}\n", re.M | re.S)
        text, count = pattern.subn("", text)
        if count != 1:
            fail(f"{path}: expected one LAYER {layer} block, found {count}")

    # Vias and via rules go when any of their layers is gone.
    removed = []
    for keyword in ["VIA", "VIARULE"]:
        pattern = re.compile(rf"^{keyword} (\S+)[^\n]*\n(.*?)^END \1\n", re.M | re.S)

        def drop(match):
            if uses_removed_layer(match.group(2)):
                removed.append(match.group(1))
                return ""
            return match.group(0)

        text = pattern.sub(drop, text)

    expected = {"VIA9Pad", "VIA89", "VIA78", "Pad_M9", "M9_M8", "M8_M7"}
    missing = expected - set(removed)
    if missing:
        fail(f"{path}: vias or via rules not found: {sorted(missing)}")

    leftover = [name for name in REMOVED_LAYERS if re.search(rf"\b{re.escape(name)}\b", text)]
    if leftover:
        fail(f"{path}: still names {leftover} after the reduction")

    routing = re.findall(r"^LAYER (\S+)\n\s*TYPE ROUTING", text, re.M)
    if routing[-1] != "M7" or len(routing) != KEPT_METAL_COUNT:
        fail(f"{path}: routing layers are {routing}, expected M1 to M7")

    write(path, text)
    return removed


def check_cell_lefs(folder, tech_lef):
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if path == tech_lef or not name.endswith(".lef"):
            continue
        if uses_removed_layer(read(path)):
            fail(f"{path}: a cell or macro has shapes on a removed layer; extend this script for it")


# ROUTING LAYER SET

def drop_lines(path, pattern, expected):
    lines = read(path).splitlines(keepends=True)
    regex = re.compile(pattern)
    kept = [line for line in lines if not regex.search(line)]
    dropped = len(lines) - len(kept)
    if dropped != expected:
        fail(f"{path}: expected to drop {expected} lines matching {pattern}, found {dropped}")
    write(path, "".join(kept))


def reduce_routing_set(platform):
    drop_lines(os.path.join(platform, "setRC.tcl"), r"set_layer_rc\s+-via\s+(V7|V8|V9)\b|-layer\s+(M8|M9)\b", 2)
    drop_lines(os.path.join(platform, "openRoad", "make_tracks.tcl"), r"^make_tracks\s+(M8|M9|Pad)\b", 3)

    config = read(os.path.join(platform, "config.mk"))
    match = re.search(r"^export MAX_ROUTING_LAYER\s*\?=\s*(\S+)", config, re.M)
    if not match or match.group(1) != "M7":
        fail("config.mk: MAX_ROUTING_LAYER is not M7")
    for name in ["config.mk", "fastroute.tcl"]:
        if re.search(r"\b(M8|M9|V7|V8|V9)\b", read(os.path.join(platform, name))):
            fail(f"{name}: names a removed layer; extend this script for it")

    pdn_folder = os.path.join(platform, "openRoad", "pdn")
    for name in os.listdir(pdn_folder):
        if re.search(r"\b(M8|M9|V7|V8)\b", read(os.path.join(pdn_folder, name))):
            fail(f"openRoad/pdn/{name}: names a removed layer; extend this script for it")


# EXTRACTION RULES

def reduce_rcx_rules(path):
    text = read(path)
    text, count = re.subn(r"^LayerCount 10$", f"LayerCount {KEPT_METAL_COUNT}", text, flags=re.M)
    if count != 1:
        fail(f"{path}: no 'LayerCount 10' line")

    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: (\d+))?(?: UNDER (\d+))?\s*$")
    chunks = []
    current = []
    for line in text.splitlines(keepends=True):
        if header.match(line) or line.startswith("END DensityModel"):
            chunks.append(current)
            current = []
        current.append(line)
    chunks.append(current)

    kept = []
    dropped_metals = set()
    for chunk in chunks:
        match = header.match(chunk[0]) if chunk else None
        if match:
            metal = int(match.group(1))
            # The layer above is the one after UNDER; RESOVER and OVER name only layers below.
            above = match.group(4) or (match.group(3) if match.group(2) in ("UNDER", "DIAGUNDER") else None)
            if metal > KEPT_METAL_COUNT:
                dropped_metals.add(metal)
                continue
            if above is not None and int(above) > KEPT_METAL_COUNT:
                continue
        kept.append("".join(chunk))

    if dropped_metals != {8, 9, 10}:
        fail(f"{path}: expected tables of metals 8, 9 and 10, found {sorted(dropped_metals)}")

    text = "".join(kept)

    # M7 is now the top metal: like M10 before, it has empty UNDER tables and no OVERUNDER table.
    top = KEPT_METAL_COUNT
    text, count = re.subn(rf"^Metal {top} OVERUNDER\nWIDTH Table [^\n]*\n\n", "", text, flags=re.M)
    if count != 1:
        fail(f"{path}: no OVERUNDER table of M{top} to drop")
    text, count = re.subn(rf"^(Metal {top} (?:UNDER|DIAGUNDER))\nWIDTH Table [^\n]*\n", r"\1\nWIDTH Table 0 entries: \n", text, flags=re.M)
    if count != 2:
        fail(f"{path}: expected UNDER and DIAGUNDER headers of M{top}, found {count}")
    for line in text.splitlines():
        match = header.match(line)
        if match and (int(match.group(1)) > KEPT_METAL_COUNT or (match.group(4) and int(match.group(4)) > KEPT_METAL_COUNT)
                      or (match.group(2) in ("UNDER", "DIAGUNDER") and match.group(3) and int(match.group(3)) > KEPT_METAL_COUNT)):
            fail(f"{path}: table above M7 left: {line}")
    write(path, text)


# KLAYOUT LAYER MAP

def reduce_klayout(folder):
    lyt_path = os.path.join(folder, "asap7.lyt")
    lyt = read(lyt_path)

    names = "|".join(REMOVED_LAYERS)
    entry = re.compile(rf"'(?:{names})(?:\.LABEL|\.PIN)? : \d+/\d+';")
    lyt, count = entry.subn("", lyt)
    if count != 9:
        fail(f"{lyt_path}: expected 9 layer-map entries of M8, M9, V7, V8 and V9, found {count}")

    connection = re.compile(rf"^\s*<connection>[^<]*\b(?:{names})\b[^<]*</connection>\n", re.M)
    lyt, count = connection.subn("", lyt)
    if count != 3:
        fail(f"{lyt_path}: expected 3 connections through V7, V8 and V9, found {count}")

    symbol = re.compile(rf"^\s*<symbols>(?:{names})='[^']*'</symbols>\n", re.M)
    lyt, count = symbol.subn("", lyt)
    if count != 5:
        fail(f"{lyt_path}: expected 5 symbols of M8, M9, V7, V8 and V9, found {count}")

    if re.search(rf"\b(?:{names})\b", lyt):
        fail(f"{lyt_path}: still names a removed layer")
    write(lyt_path, lyt)

    lyp_path = os.path.join(folder, "asap7.lyp")
    lyp = read(lyp_path)
    gds = "|".join(str(number) for number in REMOVED_GDS_LAYERS)
    block = re.compile(rf"^ <properties>\n(?:(?!</properties>).)*?<source>(?:{gds})/\d+@1</source>\n </properties>\n", re.M | re.S)
    lyp, count = block.subn("", lyp)
    if count != 19:
        fail(f"{lyp_path}: expected 19 layer entries on GDS layers {gds}, found {count}")
    write(lyp_path, lyp)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--output", default="build/platform/asap7")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.source, "config.mk")):
        fail(f"no platform at {args.source}")

    # Build beside the target and swap, so a failed run leaves no half-made platform.
    output = os.path.abspath(args.output)
    staging = output + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    shutil.copytree(args.source, staging, symlinks=True)

    tech_lef = os.path.join(staging, "lef", "asap7_tech_1x_201209.lef")
    removed = reduce_tech_lef(tech_lef)
    check_cell_lefs(os.path.join(staging, "lef"), tech_lef)
    reduce_routing_set(staging)
    reduce_rcx_rules(os.path.join(staging, "rcx_patterns.rules"))
    reduce_klayout(os.path.join(staging, "KLayout"))

    shutil.rmtree(output, ignore_errors=True)
    os.rename(staging, output)
    print(f"make_platform: {output} built, removed layers {REMOVED_LAYERS}, vias and rules {sorted(removed)}")


if __name__ == "__main__":
    main()
