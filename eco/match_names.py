#!/usr/bin/env python3
"""Give the patched synthesis's registers the names that they carry in the layout."""
import argparse
import re
import sys

FLOP = re.compile(r'^\s*(DFF\w+|SDF\w+)\s+(\S+)\s+\(', re.MULTILINE)
NUMBERED = re.compile(r'_\d+_')


def registers(text):
    return [match.group(2) for match in FLOP.finditer(text)]


def plain(name):
    return name[1:] if name.startswith('\\') else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('frozen', help="release 1.5's synthesis")
    parser.add_argument('patched', help="the patched RTL's synthesis")
    parser.add_argument('used', help='the used-spare list of the metal stage')
    parser.add_argument('output')
    args = parser.parse_args()

    frozen = registers(open(args.frozen).read())
    text = open(args.patched).read()
    patched = registers(text)

    # Yosys numbers the flops that FSM recoding makes in netlist order, so unchanged state
    # machines keep their order but not their numbers.
    frozen_numbered = [name for name in frozen if NUMBERED.fullmatch(name)]
    patched_numbered = [name for name in patched if NUMBERED.fullmatch(name)]
    if len(frozen_numbered) != len(patched_numbered):
        sys.exit(f'match_names: {len(frozen_numbered)} numbered flops in the frozen synthesis, '
                 f'{len(patched_numbered)} in the patched one')
    mapping = dict(zip(patched_numbered, frozen_numbered))

    # The registers that the change adds take the spare flops that the layout uses for them.
    spare_flops = []
    for line in open(args.used):
        fields = line.rstrip('\n').split('\t')
        if line.startswith('#') or fields[0] == 'instance' or len(fields) < 4:
            continue
        if fields[3].startswith('scan chain '):
            spare_flops.append(fields[0])
    new = sorted(set(map(plain, patched)) - set(map(plain, frozen)))
    gone = sorted(set(map(plain, frozen)) - set(map(plain, patched)) - set(frozen_numbered))
    if gone:
        sys.exit(f'match_names: registers of the frozen synthesis missing from the patched one: {gone[:5]}')
    new = [name for name in new if not NUMBERED.fullmatch(name)]
    if len(new) != len(spare_flops):
        sys.exit(f'match_names: {len(new)} new registers {new} against {len(spare_flops)} used spare flops {spare_flops}')
    for register, spare in zip(new, spare_flops):
        mapping['\\' + register] = spare

    for old in mapping:
        if mapping[old] in text and mapping[old] not in mapping:
            if re.search(r'(?<=\s)' + re.escape(mapping[old]) + r'(?=\s)', text):
                sys.exit(f'match_names: {mapping[old]} is already a name in the patched synthesis')
    temporary = {old: f'_eco_rename_{index}_' for index, old in enumerate(mapping)}
    for old, middle in temporary.items():
        text, count = re.subn(r'(?<=\s)' + re.escape(old) + r'(?=\s+\()', middle, text)
        if count != 1:
            sys.exit(f'match_names: register {old} found {count} times')
    for old, middle in temporary.items():
        text = text.replace(middle, mapping[old])
    open(args.output, 'w').write(text)
    for old, name in mapping.items():
        print(f'match_names: {plain(old)} -> {name}')
    print(f'match_names: {len(mapping)} registers renamed')


if __name__ == '__main__':
    main()
