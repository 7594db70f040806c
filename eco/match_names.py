#!/usr/bin/env python3
"""Give the patched synthesis's unnamed flops the frozen netlist's names."""
import argparse
import re
import sys

FLOP = re.compile(r'^\s+(DFF\S+|SDF\S+)\s+(_\d+_)\s+\(', re.MULTILINE)


def unnamed_flops(text):
    return [match.group(2) for match in FLOP.finditer(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('frozen')
    parser.add_argument('patched')
    parser.add_argument('output')
    args = parser.parse_args()

    frozen = unnamed_flops(open(args.frozen).read())
    text = open(args.patched).read()
    patched = unnamed_flops(text)

    # Yosys numbers the flops that FSM recoding creates in netlist order, so the unchanged
    # state machines keep their order but not their numbers. The ECO's equivalence check
    # proves the pairing.
    if len(frozen) != len(patched):
        sys.exit(f'match_names: {len(frozen)} unnamed flops in the frozen netlist, {len(patched)} in the patched one')
    clash = set(frozen) & set(re.findall(r'\b_\d+_\b', text)) - set(patched)
    if clash:
        sys.exit(f'match_names: frozen names already used in the patched netlist: {sorted(clash)[:5]}')

    mapping = dict(zip(patched, frozen))
    temporary = {old: f'_eco_rename_{index}_' for index, old in enumerate(patched)}
    for old, middle in temporary.items():
        text, count = re.subn(r'(?<=\s)' + re.escape(old) + r'(?=\s+\()', middle, text)
        if count != 1:
            sys.exit(f'match_names: flop {old} found {count} times')
    for old, middle in temporary.items():
        text = text.replace(middle, mapping[old])
    open(args.output, 'w').write(text)
    print(f'match_names: {len(mapping)} unnamed flops renamed, {patched[0]} to {frozen[0]} first')


if __name__ == '__main__':
    main()
