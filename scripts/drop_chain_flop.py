#!/usr/bin/env python3
import sys


def main():
    source, target, flop = sys.argv[1:4]
    rows = [line.split() for line in open(source) if line.strip()]
    found = [row for row in rows if row[3].replace("\\", "") == flop]
    if len(found) != 1:
        sys.exit(f"drop_chain_flop: {flop} is in {len(found)} rows of {source}, expected 1")
    chain, position = found[0][0], int(found[0][1])
    # Later flops of the chain move up one place and lose its inversion.
    kept = []
    for row in rows:
        if row is found[0]:
            continue
        if row[0] == chain and int(row[1]) > position:
            row = [row[0], str(int(row[1]) - 1), str(int(row[2]) - 1), row[3]]
        kept.append(row)
    with open(target, "w") as handle:
        handle.write("\n".join(" ".join(row) for row in kept) + "\n")


if __name__ == "__main__":
    main()
