#!/usr/bin/env python3
"""Slacks of the endpoints that the metal-only change made or rewired."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--used', required=True, help='eco/used_spares.tsv')
    parser.add_argument('--chains', required=True, help="the change's chain report")
    parser.add_argument('--ports', required=True, help='output ports whose cones changed, comma-separated')
    parser.add_argument('slacks', nargs='+', help='endpoint_slack.tcl outputs, named MODE_CORNER.txt')
    args = parser.parse_args()

    # The used flop's D and SI, and the SI of the flop after it in its chain.
    endpoints = args.ports.split(',')
    rows = [line.split() for line in open(args.chains) if len(line.split()) == 4]
    for line in open(args.used):
        fields = line.rstrip('\n').split('\t')
        if line.startswith('#') or fields[0] == 'instance' or len(fields) < 4:
            continue
        if fields[3].startswith('scan chain '):
            flop = fields[0]
            endpoints += [f'{flop}/D', f'{flop}/SI']
            place = [row for row in rows if row[3].replace('\\', '') == flop]
            if len(place) != 1:
                sys.exit(f'new_paths: {flop} is not once in the chain report')
            after = [row for row in rows if row[0] == place[0][0] and int(row[1]) == int(place[0][1]) + 1]
            if after:
                endpoints.append(after[0][3].replace('\\', '') + '/SI')

    failed = False
    for path in args.slacks:
        slacks = {}
        for line in open(path):
            pin, value = line.rsplit(' ', 1)
            slacks[pin.replace('\\', '')] = float(value)
        name = path.rsplit('/', 1)[-1].removesuffix('.txt')
        for pin in endpoints:
            if pin not in slacks:
                print(f'NEW_PATH FAIL {name} {pin}: no slack')
                failed = True
                continue
            verdict = 'PASS' if slacks[pin] >= 0 else 'FAIL'
            failed |= verdict == 'FAIL'
            print(f'NEW_PATH {verdict} {name} {pin} {slacks[pin]:.2f} ps')
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
