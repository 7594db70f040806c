import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import src_model as model  # noqa: E402

TERMINATE_CYCLES = 1
FLUSH_CYCLES = 1


def pass_groups(result):
    """Engine entries of each group of a pass as (engine, bins, last, end cycles)."""
    end_cycles = [TERMINATE_CYCLES + FLUSH_CYCLES + words for words in result.end_words]
    groups = []
    for word in range(model.WINDOW_WORDS):
        last = word == model.WINDOW_WORDS - 1
        entries = []
        for index in range(4 * word, 4 * word + 4):
            engine = model.sub_stream(index, result.engines)
            entries.append((engine, result.bins[index], last, end_cycles[engine] if last else 0))
        if last:
            used = {entry[0] for entry in entries}
            entries.extend((engine, 0, True, end_cycles[engine])
                           for engine in range(result.engines) if engine not in used)
        groups.append(entries)
    return groups


def simulate(groups, engines, depth):
    """Cycles until every engine has finished the last pass.

    A group enters at the end of a cycle in which each of its queues held fewer than depth
    entries at the start, and its entries can be worked on from the next cycle. The head entry
    stays in its queue until its last bin is coded, or for a last entry until its pass end is done.
    """
    queues = [collections.deque() for _ in range(engines)]
    cycle = 0
    next_group = 0
    while next_group < len(groups) or any(queues):
        accepted = None
        if next_group < len(groups):
            entries = groups[next_group]
            if all(len(queues[entry[0]]) < depth for entry in entries):
                accepted = entries
                next_group += 1
        for queue in queues:
            if not queue:
                continue
            head = queue[0]
            if head[0] > 0:
                head[0] -= 1
                if head[0] == 0 and not head[1]:
                    queue.popleft()
            else:
                head[2] -= 1
                if head[2] == 0:
                    queue.popleft()
        if accepted:
            for engine, bins, last, end_cycles in accepted:
                queues[engine].append([bins, last, end_cycles])
        cycle += 1
    return cycle


def report(name, windows, registers, engines, depths):
    result = model.run(windows, engines, registers)
    coefficients = model.WINDOW_LEVELS * len(result.passes)
    bins = sum(sum(coded.bins) for coded in result.passes)
    busiest = [max(coded.engine_bins()) for coded in result.passes]
    groups = []
    for coded in result.passes:
        groups.extend(pass_groups(coded))
    rates = [coefficients / simulate(groups, engines, depth) for depth in depths]
    line = 'ENGINES %d %s b %.3f busiest %d coefficients_per_cycle %.2f' % (
        engines, name, bins / coefficients, max(busiest), rates[0])
    for depth, rate in zip(depths[1:], rates[1:]):
        line += ' depth_%d %.2f' % (depth, rate)
    line += ' busiest_mean %.1f' % (sum(busiest) / len(busiest))
    print(line)


def main():
    parser = argparse.ArgumentParser(description='Queue model of the engines of src_top.')
    parser.add_argument('--engines', type=int, nargs='*', default=[4, 5, 6])
    parser.add_argument('--depths', type=int, nargs='*', default=[8, 16], help='first one is the design value')
    arguments = parser.parse_args()

    cases = [gen_cases.workload_case(), gen_cases.colheavy_case()]
    for engines in arguments.engines:
        for case in cases:
            report(case.name, case.windows, case.registers, engines, arguments.depths)


if __name__ == '__main__':
    main()
