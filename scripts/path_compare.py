#!/usr/bin/env python3
import os
import re
import sys

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
TIME_LINE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[\^v]\s+)?(\S.*?)\s*$")
SLACK_LINE = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)")
ARRIVAL_LINE = re.compile(r"^\s*([-\d.]+)\s+data arrival time")


def fail(message):
    sys.exit(f"path_compare: FAIL: {message}")


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= columns:
                rows[fields[0]] = fields[1:]
    return rows


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    part = "launch"
    report = {"launch": [], "data": [], "capture": [], "slack": None}
    with open(path) as handle:
        for line in handle:
            pin = PIN_LINE.match(line)
            if pin:
                fanout, cap, slew, delay, time, edge, name, cell = pin.groups()
                report[part].append({
                    "pin": name, "cell": cell, "edge": edge, "output": fanout is not None,
                    "fanout": int(fanout) if fanout else 0, "cap": float(cap) if cap else 0.0,
                    "slew": float(slew), "delay": float(delay), "time": float(time)})
                continue
            slack = SLACK_LINE.match(line)
            if slack:
                report["slack"] = float(slack.group(1))
                continue
            arrival = ARRIVAL_LINE.match(line)
            if arrival and part == "data":
                report["arrival"] = float(arrival.group(1))
                part = "between"
                continue
            timed = TIME_LINE.match(line)
            if not timed:
                continue
            delay, time, what = float(timed.group(1)), float(timed.group(2)), timed.group(3)
            if what == "input external delay":
                report["input_delay"] = delay
                part = "data"
            elif what.startswith("clock ") and what.endswith("(rise edge)") and part == "between":
                report["period"] = time
                part = "capture"
            elif what == "clock uncertainty":
                report["uncertainty"] = delay
                part = "end"
            elif what == "clock reconvergence pessimism":
                report["crpr"] = delay
            elif what == "library setup time":
                report["setup"] = delay
    for key in ("input_delay", "arrival", "period", "uncertainty", "crpr", "setup", "slack"):
        if report.get(key) is None:
            fail(f"{path} has no {key.replace('_', ' ')}; is it a setup path from an input?")
    if not report["launch"] or not report["data"] or not report["capture"]:
        fail(f"{path} lacks a launch clock, data or capture clock section")
    return report


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def stages(pins):
    # One stage a cell: the wire into its input pin and its own input-to-output delay.
    found = []
    for pin in pins:
        name = instance(pin["pin"])
        if not name:
            found.append({"instance": pin["pin"], "cell": "port", "wire": 0.0, "delay": pin["delay"],
                          "load": pin["cap"], "fanout": pin["fanout"], "slew": pin["slew"]})
        elif not pin["output"]:
            found.append({"instance": name, "cell": pin["cell"], "wire": pin["delay"], "delay": 0.0,
                          "load": 0.0, "fanout": 0, "slew": pin["slew"], "in_slew": pin["slew"]})
        elif found and found[-1]["instance"] == name:
            found[-1].update(delay=pin["delay"], load=pin["cap"], fanout=pin["fanout"], slew=pin["slew"])
        else:
            fail(f"output pin {pin['pin']} follows no input pin of its cell")
    return found


def budget(report):
    data = stages(report["data"])
    capture = report["capture"][-1]["time"] - report["period"]
    clock = sum(stage["delay"] + stage["wire"] for stage in stages(report["capture"]))
    if abs(clock - capture) > 0.01:
        fail(f"the capture clock's stages sum to {clock:.3f} ps, its arrival is {capture:.3f}")
    parts = {
        "launch reference clock": report["launch"][-1]["time"],
        "input delay": report["input_delay"],
        "port driver and net": sum(stage["delay"] for stage in data if stage["cell"] == "port"),
        "cells": sum(stage["delay"] for stage in data if stage["cell"] != "port"),
        "wires": sum(stage["wire"] for stage in data),
        "capture clock": capture,
        "uncertainty": report["uncertainty"],
        "reconvergence": report["crpr"],
        "setup time": report["setup"],
    }
    required = report["period"] + capture + report["uncertainty"] + report["crpr"] + report["setup"]
    arrival = parts["launch reference clock"] + parts["input delay"] + parts["port driver and net"] \
        + parts["cells"] + parts["wires"]
    if abs(arrival - report["arrival"]) > 0.01 or abs(required - arrival - report["slack"]) > 0.01:
        fail(f"the stages sum to {arrival:.3f} ps of arrival and {required - arrival:.3f} ps of slack, "
             f"the report to {report['arrival']:.3f} and {report['slack']:.3f}")
    return parts


def coupling(spef, net):
    # Ground and coupling capacitance of one net in a SPEF, in fF.
    if not os.path.isfile(spef):
        fail(f"no file {spef}")
    names = {}
    unit = None
    inside = False
    key = net
    ground = 0.0
    coupled = {}
    with open(spef) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2 and not inside:
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                inside = names.get(fields[1], fields[1]) == net
                if inside:
                    key = fields[1]
            elif inside and fields[0] == "*RES":
                break
            elif inside and fields[0].isdigit() and len(fields) in (3, 4):
                if len(fields) == 3:
                    ground += float(fields[2])
                    continue
                other = fields[2] if fields[1].split(":")[0] in (net, key) else fields[1]
                other_net = names.get(other.split(":")[0], other.split(":")[0])
                coupled[other_net] = coupled.get(other_net, 0.0) + float(fields[3])
    if unit is None or (ground == 0.0 and not coupled):
        fail(f"net {net} not found in {spef}")
    return ground * unit, {name: value * unit for name, value in coupled.items()}


def place(places, name):
    row = places.get(name)
    return (float(row[1]), float(row[2])) if row else None


def where(point):
    return f"({point[0]:.2f}, {point[1]:.2f})" if point else "-"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_compare.py BEFORE_DIR AFTER_DIR")
    sides = []
    for folder in sys.argv[1:]:
        report = read_report(os.path.join(folder, "path.rpt"))
        sides.append({
            "report": report,
            "budget": budget(report),
            "summary": read_table(os.path.join(folder, "summary.tsv"), 2),
            "places": read_table(os.path.join(folder, "places.tsv"), 4),
        })
    before, after = sides

    print(f"{'':28s} {'before':>9s} {'after':>9s} {'change':>9s}")
    change = 0.0
    for key in before["budget"]:
        old, new = before["budget"][key], after["budget"][key]
        sign = 1 if key in ("capture clock", "uncertainty", "reconvergence", "setup time") else -1
        change += sign * (new - old)
        print(f"{key:28s} {old:9.2f} {new:9.2f} {new - old:+9.2f}")
    slack_change = after["report"]["slack"] - before["report"]["slack"]
    print(f"{'slack':28s} {before['report']['slack']:9.2f} {after['report']['slack']:9.2f} {slack_change:+9.2f}")
    if abs(change - slack_change) > 0.02:
        fail(f"the parts change the slack by {change:.3f} ps, the reports by {slack_change:.3f}")

    print("\nclk registers (mean of early and late arrival, ps)")
    for key in ("mean_clk_arrival_ps", "mean_middle_ungated_ps", "mean_middle_gated_ps", "mean_middle_spare_ps",
                "mean_late_all_ps", "mean_late_ungated_ps", "mean_late_gated_ps", "registers_ungated",
                "registers_gated", "registers_spare", "reference_pin", "reference_late_ps"):
        old = before["summary"].get(key, ["-"])[0]
        new = after["summary"].get(key, ["-"])[0]
        print(f"  {key:24s} {old:>40s} {new:>40s}")

    print("\ndata path: instance, place before and after (um), move (x+y), wire and cell delay before and after (ps)")
    old_stages = {stage["instance"]: stage for stage in stages(before["report"]["data"])}
    for stage in stages(after["report"]["data"]):
        name = stage["instance"]
        old = old_stages.get(name)
        if old is None:
            print(f"  {name} only after")
            continue
        where_old, where_new = place(before["places"], name), place(after["places"], name)
        move = abs(where_new[0] - where_old[0]) + abs(where_new[1] - where_old[1]) if where_old and where_new else 0.0
        near = after["places"].get(name, ["", "", "", "-", "-"])
        print(f"  {name:36s} {where(where_old):16s} {where(where_new):16s} {move:5.2f} "
              f"wire {old['wire']:6.2f} {stage['wire']:6.2f} cell {old['delay']:6.2f} {stage['delay']:6.2f} "
              f"load {old['load']:6.2f} {stage['load']:6.2f} fF, cluster {near[3]} {near[4]} um")

    print("\ncapture clock, from the flop up: stage, wire and cell delay (ps), loads, place (um)")
    old_clock = stages(before["report"]["capture"])[::-1]
    new_clock = stages(after["report"]["capture"])[::-1]
    for level in range(max(len(old_clock), len(new_clock))):
        cells = []
        for clock, side in ((old_clock, before), (new_clock, after)):
            if level < len(clock):
                stage = clock[level]
                cells.append(f"{stage['instance']:34s} {stage['wire']:6.2f} {stage['delay']:6.2f} "
                             f"{stage['fanout']:3d} {where(place(side['places'], stage['instance'])):16s}")
            else:
                cells.append(" " * 84)
        print("  " + " | ".join(cells))

    print("\nbuffers above the capture flop: name, place (um), loads, sinks below, spare flops among them")
    for level in ("clock_level_0", "clock_level_1", "clock_level_2"):
        rows = [side["summary"].get(level) for side in (before, after)]
        if None in rows:
            fail(f"{level} missing from a summary")
        print("  " + " | ".join(f"{row[0]:26s} ({row[1]}, {row[2]}) {row[3]:>3s} {row[4]:>4s} {row[5]:>2s}"
                                for row in rows))

    print("\nstart net capacitance (fF)")
    for label, side in (("before", before), ("after", after)):
        net = side["summary"]["start"][0]
        ground, coupled = coupling(side["summary"]["spef"][0], net)
        largest = sorted(coupled.items(), key=lambda item: -item[1])[:4]
        print(f"  {label}: {net} ground {ground:.2f}, coupled {sum(coupled.values()):.2f}, "
              + ", ".join(f"{name} {value:.2f}" for name, value in largest))


main()
