import os
import random
import sys
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))
import gen_cases  # noqa: E402
import src_model as model  # noqa: E402

ENGINES = model.read_engines()


# REFERENCE CODERS
def exact_bits(operations):
    """Bits of the code value from unbounded integer arithmetic, first bit included."""
    contexts = model.initial_set()
    low = 0
    interval = 510
    length = 0
    for operation in operations:
        if operation[0] == 'bypass':
            low = (low << 1) + (interval if operation[1] else 0)
            length += 1
            continue
        context = contexts[operation[1]]
        state, mps = context
        lps_range = model.RANGE_LPS[state][(interval >> 6) & 3]
        if operation[2] == mps:
            interval -= lps_range
            context[0] = min(state + 1, 62)
        else:
            low += interval - lps_range
            interval = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = model.TRANSITION_LPS[state]
        while interval < 256:
            interval <<= 1
            low <<= 1
            length += 1
    low = (low + interval - 2) << 7
    length += 7
    bits = format(low >> 10, '0%db' % length) if length else ''
    return bits + str((low >> 9) & 1) + str((low >> 8) & 1) + '1'


def standard_bits(operations):
    """Bits of the textbook encoder with outstanding bits, which drops the first bit."""
    contexts = model.initial_set()
    state = {'low': 0, 'range': 510, 'outstanding': 0, 'first': True, 'bits': []}

    def put(bit):
        if state['first']:
            state['first'] = False
        else:
            state['bits'].append(bit)
        state['bits'].extend([1 - bit] * state['outstanding'])
        state['outstanding'] = 0

    def renormalize():
        while state['range'] < 256:
            if state['low'] < 256:
                put(0)
            elif state['low'] >= 512:
                state['low'] -= 512
                put(1)
            else:
                state['low'] -= 256
                state['outstanding'] += 1
            state['range'] <<= 1
            state['low'] <<= 1

    for operation in operations:
        if operation[0] == 'bypass':
            state['low'] = (state['low'] << 1) + (state['range'] if operation[1] else 0)
            if state['low'] >= 1024:
                put(1)
                state['low'] -= 1024
            elif state['low'] < 512:
                put(0)
            else:
                state['low'] -= 512
                state['outstanding'] += 1
            continue
        context = contexts[operation[1]]
        context_state, mps = context
        lps_range = model.RANGE_LPS[context_state][(state['range'] >> 6) & 3]
        state['range'] -= lps_range
        if operation[2] != mps:
            state['low'] += state['range']
            state['range'] = lps_range
            if context_state == 0:
                context[1] = 1 - mps
            context[0] = model.TRANSITION_LPS[context_state]
        else:
            context[0] = min(context_state + 1, 62)
        renormalize()
    state['range'] -= 2
    state['low'] += state['range']
    state['range'] = 2
    renormalize()
    put((state['low'] >> 9) & 1)
    state['bits'].extend([(state['low'] >> 8) & 1, 1])
    return ''.join(str(bit) for bit in state['bits'])


def encode(operations):
    encoder = model.Encoder()
    contexts = model.initial_set()
    for operation in operations:
        if operation[0] == 'bypass':
            encoder.bypass(operation[1])
        else:
            encoder.decision(contexts[operation[1]], operation[2])
    encoder.finish()
    return encoder


def decode(operations, units):
    decoder = model.Decoder(units)
    contexts = model.initial_set()
    values = []
    for operation in operations:
        if operation[0] == 'bypass':
            values.append(decoder.bypass())
        else:
            values.append(decoder.decision(contexts[operation[1]]))
    terminated = decoder.terminate()
    decoder.check_end()
    return values, terminated


def units_of(bits):
    bits += '0' * (-len(bits) % model.UNIT_BITS)
    return [int(bits[start:start + model.UNIT_BITS], 2) for start in range(0, len(bits), model.UNIT_BITS)]


def random_operations(rng, count):
    operations = []
    for _ in range(count):
        if rng.random() < 0.4:
            operations.append(('bypass', rng.randint(0, 1)))
        else:
            index = rng.randrange(model.CONTEXTS)
            operations.append(('decision', index, int(rng.random() < 0.1 + index / 20.0)))
    return operations


def steered_operations(rng, carry):
    """Random bins, then bins that hold the interval across a carry point for 200 bits."""
    encoder = model.Encoder()
    contexts = model.initial_set()
    operations = []
    while not 0 < 1024 - encoder.low < encoder.range or len(operations) < 20:
        operation = ('decision', rng.randrange(4), rng.randint(0, 1))
        encoder.decision(contexts[operation[1]], operation[2])
        operations.append(operation)
    start = encoder.emitted
    while True:
        distance = 2 * (1024 - encoder.low)
        if encoder.emitted - start >= 200 and (distance <= encoder.range if carry else distance >= encoder.range):
            value = int(carry)
            encoder.bypass(value)
            operations.append(('bypass', value))
            break
        value = int(distance > encoder.range)
        encoder.bypass(value)
        operations.append(('bypass', value))
    operations.extend(random_operations(rng, 30))
    return operations


class CountingEncoder(model.Encoder):
    def __init__(self):
        super().__init__()
        self.bypass_bins = []
        self.decisions = 0

    def bypass(self, value):
        self.bypass_bins.append(value)
        super().bypass(value)

    def decision(self, context, value):
        self.decisions += 1
        super().decision(context, value)


# TESTS
class CoderTest(unittest.TestCase):
    def test_known_vectors(self):
        encoder = model.Encoder()
        contexts = model.initial_set()
        self.assertEqual(model.code_coefficient(encoder, contexts, 0, 0, 0), 1)
        self.assertEqual(encoder.finish(), [0x43400000000000])
        self.assertEqual(contexts[0], [1, 0])

        encoder = model.Encoder()
        contexts = model.initial_set()
        self.assertEqual(model.code_coefficient(encoder, contexts, 1, 0, 0), 3)
        self.assertEqual(encoder.finish(), [0x52780000000000])
        self.assertEqual(contexts[0], [0, 1])
        self.assertEqual(contexts[12], [1, 0])
        self.assertEqual(model.data_word(0, True, 0x43400000000000), 0x1043400000000000)

    def test_against_references(self):
        rng = random.Random(11)
        for count in (0, 1, 5, 40, 300, 2000):
            for _ in range(5):
                operations = random_operations(rng, count)
                encoder = encode(operations)
                reference = exact_bits(operations)
                self.assertEqual(encoder.units, units_of(reference))
                self.assertEqual(reference[0], '0')
                self.assertEqual(reference[1:], standard_bits(operations))
                values, terminated = decode(operations, encoder.units)
                self.assertEqual(values, [operation[-1] for operation in operations])
                self.assertEqual(terminated, 1)

    def test_carry_through_units_of_ones(self):
        rng = random.Random(12)
        for carry in (True, False):
            operations = steered_operations(rng, carry)
            encoder = encode(operations)
            reference = exact_bits(operations)
            self.assertEqual(encoder.units, units_of(reference))
            self.assertEqual(reference[1:], standard_bits(operations))
            if carry:
                self.assertGreaterEqual(encoder.carried_ones, 2)
                self.assertIn(0, encoder.units)
            else:
                self.assertEqual(encoder.carried_ones, 0)
                self.assertIn(model.ONES, encoder.units)
            values, _ = decode(operations, encoder.units)
            self.assertEqual(values, [operation[-1] for operation in operations])

    def test_exp_golomb_bins(self):
        expected = {0: 1, 1: 3, -1: 3, 2: 4, 3: 6, 4: 6, 5: 8, 8: 8, 9: 10, 10: 10, 65535: 34, -65535: 34, -32768: 32}
        for residual, bins in expected.items():
            self.assertEqual(model.bin_count(residual), bins)
            encoder = CountingEncoder()
            self.assertEqual(model.code_coefficient(encoder, model.initial_set(), residual, 1, 2), bins)
            self.assertEqual(encoder.decisions + len(encoder.bypass_bins), bins)
        for value, code in ((0, '0'), (1, '100'), (2, '101'), (3, '11000'), (6, '11011')):
            encoder = CountingEncoder()
            model.code_coefficient(encoder, model.initial_set(), value + 2, 0, 0)
            self.assertEqual(''.join(str(bit) for bit in encoder.bypass_bins[1:]), code)

    def test_quantization(self):
        self.assertEqual(model.quantize(-32768, 0), -32768)
        self.assertEqual(model.quantize(32767, 0), 32767)
        self.assertEqual(model.reconstruct(-32768, 51), -32768)
        self.assertEqual(model.reconstruct(100, 32), 2550)
        self.assertEqual(model.quantize(2550, 26), 200)
        self.assertEqual(model.parameter_fields(0x00141A20), (32, 26, 20))
        self.assertEqual(model.parameter_fields(0x003F3F3F), (51, 51, 51))


class CaseTest(unittest.TestCase):
    def test_cases_round_trip(self):
        for make in gen_cases.CASES:
            case = make(ENGINES) if make is gen_cases.carry_case else make()
            base, enh, results = gen_cases.build(case, ENGINES)
            sets = [('', case.registers), ('_b', case.second_registers)]
            for (suffix, registers), result in zip(sets, results):
                with self.subTest(case=case.name, set=suffix):
                    model.round_trip(result, ENGINES, registers)
                    folder = os.path.join(ROOT, 'tests', 'cases', case.name)
                    if os.path.isdir(folder):
                        self.assertEqual(model.read_hex(os.path.join(folder, 'expect%s.hex' % suffix)), result.words())
                        self.assertEqual(model.read_hex(os.path.join(folder, 'base.hex')), base)
                        self.assertEqual(model.read_hex(os.path.join(folder, 'enh.hex')), enh)

    def test_maxres_reaches_the_top(self):
        _, _, results = gen_cases.build(gen_cases.maxres_case(), ENGINES)
        residuals = [abs(residual) for coded in results[0].passes for residual in coded.residuals]
        self.assertEqual(max(residuals), 65535)
        self.assertEqual(max(max(coded.bins) for coded in results[0].passes), 34)

    def test_corrupted_words_fail(self):
        case = gen_cases.short_case()
        _, _, results = gen_cases.build(case, ENGINES)
        words = results[0].words()
        data = next(number for number, word in enumerate(words) if word >> 61 == 0)
        damaged = []
        for bit in (55, 30, 3):
            corrupted = list(words)
            corrupted[data + 1] ^= 1 << bit
            damaged.append(corrupted)
        damaged.append(words[:data + 1] + words[data + 2:])
        corrupted = list(words)
        corrupted[0] ^= 1 << 55
        damaged.append(corrupted)
        for corrupted in damaged:
            with self.assertRaises(model.RoundTripError):
                model.round_trip(results[0], ENGINES, case.registers, corrupted)
        end = next(number for number in range(1, len(words)) if words[number] >> 61 == model.HEADER_TAG)
        interleaved = words[:1] + sorted(words[1:end], key=lambda word: -(word >> 61)) + words[end:]
        model.round_trip(results[0], ENGINES, case.registers, interleaved)


if __name__ == '__main__':
    unittest.main()
