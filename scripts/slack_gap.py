#!/usr/bin/env python3
"""Compares endpoint slacks of the flow's estimate with sign-off's (files of endpoint_slack.tcl)."""

import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"slack_gap: {path} line {number} is not 'pin slack'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"slack_gap: {path} has no endpoint")
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


if len(sys.argv) != 4:
    sys.exit("usage: slack_gap.py FLOW_FILE SIGNOFF_FILE WINDOW_PS")
flow = read_slacks(sys.argv[1])
signoff = read_slacks(sys.argv[2])
window = float(sys.argv[3])

common = [pin for pin in flow if pin in signoff]
if not common:
    sys.exit("slack_gap: the two files share no endpoint")
near = sorted(flow[pin] - signoff[pin] for pin in common if flow[pin] < window)
print(f"endpoints {len(common)}, within {window:g} ps of the flow's estimate: {len(near)}")
print(f"worst slack: flow {min(flow.values()):.2f} ps, sign-off {min(signoff.values()):.2f} ps")
if near:
    print("flow minus sign-off (ps): median %.1f, 99%% %.1f, 99.9%% %.1f, largest %.1f" % (
        percentile(near, 0.5), percentile(near, 0.99), percentile(near, 0.999), near[-1]))
