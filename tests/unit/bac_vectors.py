import argparse
import os
import random

RANGE_LPS = [
    [128, 176, 208, 240], [128, 167, 197, 227], [128, 158, 187, 216], [123, 150, 178, 205],
    [116, 142, 169, 195], [111, 135, 160, 185], [105, 128, 152, 175], [100, 122, 144, 166],
    [95, 116, 137, 158], [90, 110, 130, 150], [85, 104, 123, 142], [81, 99, 117, 135],
    [77, 94, 111, 128], [73, 89, 105, 122], [69, 85, 100, 116], [66, 80, 95, 110],
    [62, 76, 90, 104], [59, 72, 86, 99], [56, 69, 81, 94], [53, 65, 77, 89],
    [51, 62, 73, 85], [48, 59, 69, 80], [46, 56, 66, 76], [43, 53, 63, 72],
    [41, 50, 59, 69], [39, 48, 56, 65], [37, 45, 54, 62], [35, 43, 51, 59],
    [33, 41, 48, 56], [32, 39, 46, 53], [30, 37, 43, 50], [29, 35, 41, 48],
    [27, 33, 39, 45], [26, 31, 37, 43], [24, 30, 35, 41], [23, 28, 33, 39],
    [22, 27, 32, 37], [21, 26, 30, 35], [20, 24, 29, 33], [19, 23, 27, 31],
    [18, 22, 26, 30], [17, 21, 25, 28], [16, 20, 23, 27], [15, 19, 22, 25],
    [14, 18, 21, 24], [14, 17, 20, 23], [13, 16, 19, 22], [12, 15, 18, 21],
    [12, 14, 17, 20], [11, 14, 16, 19], [11, 13, 15, 18], [10, 12, 15, 17],
    [10, 12, 14, 16], [9, 11, 13, 15], [9, 11, 12, 14], [8, 10, 12, 14],
    [8, 9, 11, 13], [7, 9, 11, 12], [7, 9, 10, 12], [7, 8, 10, 11],
    [6, 8, 9, 11], [6, 7, 9, 10], [6, 7, 8, 9], [2, 2, 2, 2],
]

TRANSITION_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

UNIT_MASK = (1 << 56) - 1


def binarize(entry):
    """Bins of one queue entry as (kind, context, value), kind 'r' regular or 'b' bypass."""
    coefficient, _, level_class, neighbors, residual = entry
    bins = []
    if not coefficient:
        return bins
    bins.append(("r", 3 * level_class + neighbors, int(residual != 0)))
    if residual == 0:
        return bins
    magnitude = abs(residual)
    bins.append(("b", 0, int(residual < 0)))
    bins.append(("r", 12 + level_class, int(magnitude > 1)))
    if magnitude > 1:
        code = magnitude - 1
        k = code.bit_length() - 1
        bins += [("b", 0, 1)] * k + [("b", 0, 0)]
        bins += [("b", 0, (code >> bit) & 1) for bit in range(k - 1, -1, -1)]
    return bins


class BitOutput:
    def __init__(self, index, stats):
        self.index = index
        self.stats = stats
        self.acc = 0
        self.fill = 0
        self.held = None
        self.ones = 0
        self.units = []

    def put(self, value, shift):
        self.acc = (self.acc << shift) + value
        self.fill += shift
        assert self.acc < (1 << (self.fill + 1))
        if self.fill >= 56:
            excess = self.fill - 56
            unit = self.acc >> excess
            self.acc &= (1 << excess) - 1
            self.fill = excess
            self.process(unit)

    def process(self, unit):
        if self.held is None:
            self.held = unit & UNIT_MASK
        elif unit == UNIT_MASK:
            self.ones += 1
            self.stats["ones_units"] += 1
            self.stats["longest_ones"] = max(self.stats["longest_ones"], self.ones)
        else:
            carry = unit >> 56
            self.stats["carries"] += carry
            if carry and self.ones:
                self.stats["carries_over_ones"] += 1
            self.units.append((self.held + carry) & UNIT_MASK)
            self.units += [0 if carry else UNIT_MASK] * self.ones
            self.ones = 0
            self.held = unit & UNIT_MASK

    def finish(self):
        if self.fill > 0:
            self.process(self.acc << (56 - self.fill))
        self.units.append(self.held)
        self.units += [UNIT_MASK] * self.ones
        words = [(self.index << 61) | unit for unit in self.units]
        words[-1] |= 1 << 60
        return words


def encode_pass(entries, contexts, index, stats):
    """Codes one pass and returns the words and the final context set."""
    contexts = list(contexts)
    state = {"range": 510, "low": 0}
    output = BitOutput(index, stats)

    def emit(value_sum, shift):
        total = value_sum << shift
        state["low"] = total & 0x3FF
        output.put(total >> 10, shift)

    for entry in entries:
        for kind, context, value in binarize(entry):
            stats["bins"] += 1
            if kind == "r":
                lps_state, mps = contexts[context]
                quarter = (state["range"] >> 6) & 3
                range_lps = RANGE_LPS[lps_state][quarter]
                range_mps = state["range"] - range_lps
                if value == mps:
                    new_range = range_mps
                    add = 0
                    lps_state = min(lps_state + 1, 62)
                else:
                    new_range = range_lps
                    add = range_mps
                    if lps_state == 0:
                        mps ^= 1
                    lps_state = TRANSITION_LPS[lps_state]
                contexts[context] = (lps_state, mps)
                shift = 0
                while new_range < 256:
                    new_range <<= 1
                    shift += 1
                state["range"] = new_range
                emit(state["low"] + add, shift)
            else:
                total = (state["low"] << 1) + (state["range"] if value else 0)
                state["low"] = total & 0x3FF
                output.put(total >> 10, 1)
    state["range"] -= 2
    emit(state["low"] + state["range"], 7)
    low = state["low"]
    output.put((((low >> 9) & 1) << 2) | (((low >> 8) & 1) << 1) | 1, 3)
    stats["bins"] += 3
    return output.finish(), contexts


def decode_pass(words, entries, contexts):
    """Standard decoding of one pass, used to check the encoder model itself."""
    bits = []
    for word in words:
        unit = word & UNIT_MASK
        bits += [(unit >> (55 - bit)) & 1 for bit in range(56)]
    position = [1]

    def read():
        bit = bits[position[0]] if position[0] < len(bits) else 0
        position[0] += 1
        return bit

    contexts = list(contexts)
    offset = 0
    for _ in range(9):
        offset = (offset << 1) | read()
    code_range = 510
    for entry in entries:
        for kind, context, value in binarize(entry):
            if kind == "r":
                lps_state, mps = contexts[context]
                range_lps = RANGE_LPS[lps_state][(code_range >> 6) & 3]
                code_range -= range_lps
                if offset >= code_range:
                    decoded = 1 - mps
                    offset -= code_range
                    code_range = range_lps
                    if lps_state == 0:
                        mps ^= 1
                    lps_state = TRANSITION_LPS[lps_state]
                else:
                    decoded = mps
                    lps_state = min(lps_state + 1, 62)
                contexts[context] = (lps_state, mps)
                while code_range < 256:
                    code_range <<= 1
                    offset = (offset << 1) | read()
            else:
                offset = (offset << 1) | read()
                decoded = 0
                if offset >= code_range:
                    decoded = 1
                    offset -= code_range
            assert decoded == value, "decoder mismatch"
    code_range -= 2
    assert offset >= code_range, "terminate bin not decoded as 1"


class Steer:
    """Coder that picks each bin value so the code interval keeps holding a target point."""

    PRECISION = 60000

    def __init__(self, contexts):
        self.contexts = list(contexts)
        self.low = 0
        self.range = 510
        self.scale = 10
        self.target = None

    def above(self, split, extra):
        if self.target is None:
            return None
        return self.target >= split << (self.PRECISION - self.scale - extra)

    def aim(self, rng):
        step = 0
        while ((self.low >> (step + 1)) + 1) << (step + 1) < self.low + self.range:
            step += 1
        boundary = ((self.low >> step) + 1) << step
        gap = rng.randint(130, 420)
        offset = 1 << (self.PRECISION - self.scale - gap)
        self.target = (boundary << (self.PRECISION - self.scale)) + (offset if rng.random() < 0.7 else -offset)
        return gap

    def regular(self, context, value=None):
        lps_state, mps = self.contexts[context]
        range_lps = RANGE_LPS[lps_state][(self.range >> 6) & 3]
        range_mps = self.range - range_lps
        if value is None:
            choice = self.above(self.low + range_mps, 0)
            value = (1 - mps) if choice else mps
        if value == mps:
            new_range, add = range_mps, 0
            lps_state = min(lps_state + 1, 62)
        else:
            new_range, add = range_lps, range_mps
            if lps_state == 0:
                mps ^= 1
            lps_state = TRANSITION_LPS[lps_state]
        self.contexts[context] = (lps_state, mps)
        shift = 0
        while new_range < 256:
            new_range <<= 1
            shift += 1
        self.range = new_range
        self.low = (self.low + add) << shift
        self.scale += shift
        return value

    def bypass(self, value=None):
        if value is None:
            value = int(bool(self.above(2 * self.low + self.range, 1)))
        self.low = 2 * self.low + (self.range if value else 0)
        self.scale += 1
        return value

    def entry(self, rng):
        level_class, neighbors = rng.randint(0, 3), rng.randint(0, 2)
        if not self.regular(3 * level_class + neighbors):
            return (1, 0, level_class, neighbors, 0)
        negative = self.bypass()
        magnitude = 1
        if self.regular(12 + level_class):
            length = 0
            while self.bypass(None if length < 15 else 0):
                length += 1
            code = 1
            for position in range(length):
                forced = length == 15 and position == 14 and code == (1 << 15) - 1
                code = (code << 1) | self.bypass(0 if forced else None)
            magnitude = code + 1
        return (1, 0, level_class, neighbors, -magnitude if negative else magnitude)


def make_steered_pass(rng, length, contexts):
    steer = Steer(contexts)
    entries = []
    for _ in range(rng.randint(0, 10)):
        steer.target = None
        entries.append(steer.entry(rng))
    gap = steer.aim(rng)
    start = steer.scale
    while len(entries) < length - 1 and steer.scale < start + gap + 30:
        entries.append(steer.entry(rng))
    while len(entries) < length - 1:
        entries.append((1, 0, rng.randint(0, 3), rng.randint(0, 2), random_residual(rng, "small")))
    entries.append((0, 1, 0, 0, 0))
    return entries


def pack_set(contexts):
    value = 0
    for index, (lps_state, mps) in enumerate(contexts):
        value |= ((mps << 6) | lps_state) << (7 * index)
    return value


def random_residual(rng, profile):
    if profile == "large":
        choice = rng.random()
        if choice < 0.25:
            return rng.choice([65535, -65535, 32768, -32768, 65534, -65534, 2, -2])
        if choice < 0.5:
            return rng.choice([-1, 1]) * ((1 << rng.randint(1, 16)) - 1)
        return rng.randint(-65535, 65535)
    if profile == "ones":
        # long bypass runs of ones: sign 1, prefix of ones, suffix of ones
        return -((1 << rng.randint(10, 15)))
    if profile == "same":
        return 0 if rng.random() < 0.9 else rng.choice([1, -1, 0])
    scale = rng.choice([0.3, 1.0, 3.0, 20.0, 300.0])
    value = int(rng.expovariate(1.0 / scale))
    return value if rng.random() < 0.5 else -value


def make_pass(rng, length, profile):
    entries = []
    same_class = rng.randint(0, 3)
    same_neighbors = rng.randint(0, 2)
    for position in range(length):
        if profile == "same":
            level_class, neighbors = same_class, same_neighbors
        else:
            level_class, neighbors = rng.randint(0, 3), rng.randint(0, 2)
        residual = random_residual(rng, profile)
        entries.append((1, int(position == length - 1), level_class, neighbors, residual))
    if not entries or rng.random() < 0.3:
        if entries:
            last = entries[-1]
            entries[-1] = (1, 0) + last[2:]
        entries.append((0, 1, 0, 0, 0))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=24)
    parser.add_argument("--index", type=int, default=2)
    parser.add_argument("--profile", default="mixed")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    stats = {"bins": 0, "ones_units": 0, "longest_ones": 0, "carries": 0, "carries_over_ones": 0}

    all_entries, loads, saves, words = [], [], [], []
    profiles = ["small", "large", "steer", "same", "steer"]
    for pass_index in range(arguments.passes):
        profile = arguments.profile
        if profile == "mixed":
            profile = profiles[pass_index % len(profiles)]
        length = rng.choice([0, 1, 2, 5, 40, 150, 384]) if pass_index % 5 else rng.randint(1, 384)
        choice = rng.random()
        if choice < 0.3 or pass_index < 2:
            contexts = [(0, 0)] * 16
        elif choice < 0.6:
            contexts = [(rng.randint(0, 62), rng.randint(0, 1)) for _ in range(16)]
        else:
            contexts = saves[pass_index - 2]
        if profile == "steer":
            entries = make_steered_pass(rng, max(length, 60), contexts)
        else:
            entries = make_pass(rng, length, profile)
        pass_words, final_contexts = encode_pass(entries, contexts, arguments.index, stats)
        decode_pass(pass_words, entries, contexts)
        all_entries += entries
        loads.append(contexts)
        saves.append(final_contexts)
        words += pass_words

    with open(os.path.join(arguments.out, "entries.hex"), "w") as handle:
        for coefficient, last, level_class, neighbors, residual in all_entries:
            value = (coefficient << 22) | (last << 21) | (level_class << 19) | (neighbors << 17)
            value |= residual & 0x1FFFF
            handle.write("%06x\n" % value)
    with open(os.path.join(arguments.out, "loads.hex"), "w") as handle:
        handle.writelines("%028x\n" % pack_set(contexts) for contexts in loads)
    with open(os.path.join(arguments.out, "saves.hex"), "w") as handle:
        handle.writelines("%028x\n" % pack_set(contexts) for contexts in saves)
    with open(os.path.join(arguments.out, "words.hex"), "w") as handle:
        handle.writelines("%016x\n" % word for word in words)
    with open(os.path.join(arguments.out, "counts.hex"), "w") as handle:
        for value in (len(all_entries), arguments.passes, len(words), stats["bins"]):
            handle.write("%08x\n" % value)
    print(" ".join("%s=%d" % item for item in stats.items()), "entries=%d words=%d" % (len(all_entries), len(words)))


if __name__ == "__main__":
    main()
