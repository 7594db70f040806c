import argparse
import os
import re
import sys

# CODER TABLES
RANGE_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227),
    (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185),
    (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150),
    (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122),
    (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99),
    (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80),
    (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65),
    (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53),
    (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43),
    (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35),
    (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28),
    (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23),
    (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19),
    (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15),
    (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12),
    (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10),
    (6, 7, 8, 9), (2, 2, 2, 2),
)

TRANSITION_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)

SCALE = (40, 45, 51, 57, 64, 72)
QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)

WINDOW_WORDS = 384
WINDOW_LEVELS = 4 * WINDOW_WORDS
STREAMS = 16
CONTEXTS = 16
UNIT_BITS = 56
ONES = (1 << UNIT_BITS) - 1
HEADER_TAG = 7
RESET_REGISTER = 0x00141A20
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'src_pkg.sv')


class RoundTripError(Exception):
    pass


def read_engines(path=PACKAGE):
    with open(path) as handle:
        match = re.search(r'localparam\s+int\s+ENGINES\s*=\s*(\d+)\s*;', handle.read())
    return int(match.group(1))


# QUANTIZATION
def clip16(value):
    return max(-32768, min(32767, value))


def reconstruct(level, qp):
    return clip16((((level * SCALE[qp % 6]) << (qp // 6)) + 32) >> 6)


def quantize(value, qp):
    shift = 14 + qp // 6
    magnitude = (abs(value) * QUANT_SCALE[qp % 6] + (1 << (shift - 1))) >> shift
    if value < 0:
        return -min(magnitude, 32768)
    return min(magnitude, 32767)


def parameter_fields(register):
    return tuple(min((register >> shift) & 0x3F, 51) for shift in (0, 8, 16))


# WINDOW LAYOUT
def _layout():
    positions = []
    for word in range(WINDOW_WORDS):
        if word < 256:
            component, row, first = 0, word // 8, 4 * (word % 8)
        elif word < 320:
            component, row, first = 1, (word - 256) // 4, 4 * ((word - 256) % 4)
        else:
            component, row, first = 2, (word - 320) // 4, 4 * ((word - 320) % 4)
        for lane in range(4):
            positions.append((component, first + lane, row))
    index = {position: number for number, position in enumerate(positions)}
    neighbours = [(index.get((component, x - 1, y)), index.get((component, x, y - 1)))
                  for component, x, y in positions]
    return tuple(positions), tuple(neighbours)


POSITIONS, NEIGHBOURS = _layout()


def sub_stream(index, engines):
    _, x, y = POSITIONS[index]
    return (x + y) % engines


def pack_word(levels):
    return sum((level & 0xFFFF) << (16 * lane) for lane, level in enumerate(levels))


def unpack_word(data):
    levels = []
    for lane in range(4):
        level = (data >> (16 * lane)) & 0xFFFF
        levels.append(level - 0x10000 if level & 0x8000 else level)
    return levels


def bin_count(residual):
    magnitude = abs(residual)
    if magnitude == 0:
        return 1
    if magnitude == 1:
        return 3
    return 4 + 2 * ((magnitude - 1).bit_length() - 1)


def initial_set():
    return [[0, 0] for _ in range(CONTEXTS)]


def copy_set(contexts):
    return [context[:] for context in contexts]


# ARITHMETIC ENCODER
class Encoder:
    def __init__(self):
        self.range = 510
        self.low = 0
        self.acc = 0
        self.fill = 0
        self.held = None
        self.ones = 0
        self.units = []
        self.carried_ones = 0
        self.end_words = 0
        self.emitted = 0

    def _append(self, value, shift):
        self.acc = (self.acc << shift) + value
        self.fill += shift
        self.emitted += shift
        assert self.acc >> (self.fill + 1) == 0
        if self.fill >= UNIT_BITS:
            excess = self.fill - UNIT_BITS
            self._unit(self.acc >> excess)
            self.acc &= (1 << excess) - 1
            self.fill = excess

    def _output(self, total, shift):
        self.low = total & 0x3FF
        self._append(total >> 10, shift)

    def _unit(self, unit):
        if self.held is None:
            assert unit >> UNIT_BITS == 0
            self.held = unit
        elif unit == ONES:
            self.ones += 1
        else:
            carry = unit >> UNIT_BITS
            assert self.held + carry <= ONES
            self.units.append(self.held + carry)
            self.units.extend([0 if carry else ONES] * self.ones)
            if carry:
                self.carried_ones += self.ones
            self.ones = 0
            self.held = unit & ONES

    def decision(self, context, value):
        state, mps = context
        lps_range = RANGE_LPS[state][(self.range >> 6) & 3]
        mps_range = self.range - lps_range
        if value == mps:
            self.range = mps_range
            add = 0
            context[0] = min(state + 1, 62)
        else:
            self.range = lps_range
            add = mps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = TRANSITION_LPS[state]
        shift = 0
        while self.range < 256:
            self.range <<= 1
            shift += 1
        self._output((self.low + add) << shift, shift)

    def bypass(self, value):
        self._output((self.low << 1) + (self.range if value else 0), 1)

    def finish(self):
        sent = len(self.units)
        self.range -= 2
        self._output((self.low + self.range) << 7, 7)
        self._append(((self.low >> 8) << 1) | 1, 3)
        if self.fill:
            self._unit(self.acc << (UNIT_BITS - self.fill))
        self.units.append(self.held)
        self.units.extend([ONES] * self.ones)
        self.end_words = len(self.units) - sent
        return self.units


def code_coefficient(encoder, contexts, residual, prediction_class, neighbours):
    encoder.decision(contexts[3 * prediction_class + neighbours], int(residual != 0))
    if residual == 0:
        return 1
    encoder.bypass(int(residual < 0))
    magnitude = abs(residual)
    encoder.decision(contexts[12 + prediction_class], int(magnitude > 1))
    if magnitude == 1:
        return 3
    value = magnitude - 1
    prefix = value.bit_length() - 1
    for _ in range(prefix):
        encoder.bypass(1)
    encoder.bypass(0)
    for bit in range(prefix - 1, -1, -1):
        encoder.bypass((value >> bit) & 1)
    return 4 + 2 * prefix


# PASS AND WINDOW
def header_word(sid, layer, init, engines, window):
    return ((HEADER_TAG << 61) | (sid << 56) | (layer << 55) | (int(init) << 54)
            | ((engines & 7) << 51) | ((window & 0xFFFF) << 35))


def data_word(engine, final, unit):
    return (engine << 61) | (int(final) << 60) | unit


class PassResult:
    def __init__(self, engines):
        self.engines = engines
        self.header = 0
        self.residuals = [0] * WINDOW_LEVELS
        self.predictions = [0] * WINDOW_LEVELS
        self.levels = [0] * WINDOW_LEVELS
        self.reconstructions = [0] * WINDOW_LEVELS
        self.classes = [0] * WINDOW_LEVELS
        self.neighbours = [0] * WINDOW_LEVELS
        self.bins = [0] * WINDOW_LEVELS
        self.units = []
        self.end_words = []
        self.carried_ones = 0
        self.sets = []

    def words(self):
        words = [self.header]
        for engine, units in enumerate(self.units):
            for number, unit in enumerate(units):
                words.append(data_word(engine, number == len(units) - 1, unit))
        return words

    def engine_bins(self):
        totals = [0] * self.engines
        for index, bins in enumerate(self.bins):
            totals[sub_stream(index, self.engines)] += bins
        return totals


def code_pass(base, coefficients, qp_in, qp_out, engines, sets):
    result = PassResult(engines)
    encoders = [Encoder() for _ in range(engines)]
    residuals = result.residuals
    for index in range(WINDOW_LEVELS):
        reconstruction = reconstruct(base[index], qp_in)
        prediction = quantize(reconstruction, qp_out)
        level = quantize(coefficients[index], qp_out)
        residual = level - prediction
        left, upper = NEIGHBOURS[index]
        neighbours = int(left is not None and residuals[left] != 0) + int(upper is not None and residuals[upper] != 0)
        prediction_class = min(abs(prediction), 3)
        engine = sub_stream(index, engines)
        result.bins[index] = code_coefficient(encoders[engine], sets[engine], residual, prediction_class, neighbours)
        residuals[index] = residual
        result.reconstructions[index] = reconstruction
        result.predictions[index] = prediction
        result.levels[index] = level
        result.classes[index] = prediction_class
        result.neighbours[index] = neighbours
    for encoder in encoders:
        result.units.append(encoder.finish())
        result.end_words.append(encoder.end_words)
        result.carried_ones += encoder.carried_ones
    result.sets = sets
    return result


class Window:
    def __init__(self, sid, base_init, base, first, second):
        self.sid = sid
        self.base_init = base_init
        self.base = base
        self.first = first
        self.second = second


class RefinementCoder:
    def __init__(self, engines, registers):
        self.engines = engines
        self.parameters = [parameter_fields(register) for register in registers]
        self.flags = [False] * STREAMS
        self.saved = {}
        self.window = 0

    def code_window(self, window):
        sid = window.sid
        init = bool(window.base_init) or not self.flags[sid]
        self.flags[sid] = True
        number = self.window & 0xFFFF
        self.window += 1
        qp_base, qp_first, qp_second = self.parameters[sid]
        passes = []
        base = window.base
        for layer, coefficients, qp_in, qp_out in ((0, window.first, qp_base, qp_first),
                                                   (1, window.second, qp_first, qp_second)):
            if init:
                sets = [initial_set() for _ in range(self.engines)]
            else:
                sets = [copy_set(self.saved[(sid, layer, engine)]) for engine in range(self.engines)]
            result = code_pass(base, coefficients, qp_in, qp_out, self.engines, sets)
            for engine in range(self.engines):
                self.saved[(sid, layer, engine)] = copy_set(result.sets[engine])
            result.header = header_word(sid, layer, init, self.engines, number)
            passes.append(result)
            base = result.levels
        return passes


# ARITHMETIC DECODER
class Decoder:
    def __init__(self, units):
        self.bits = ''.join(format(unit, '056b') for unit in units)
        self.position = 1
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self._read()
        self.range = 510

    def _read(self):
        if self.position >= len(self.bits):
            raise RoundTripError('read past the end of a sub-stream')
        bit = self.bits[self.position] == '1'
        self.position += 1
        return int(bit)

    def decision(self, context):
        state, mps = context
        lps_range = RANGE_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = TRANSITION_LPS[state]
        else:
            value = mps
            context[0] = min(state + 1, 62)
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._read()
        return value

    def bypass(self):
        self.offset = (self.offset << 1) | self._read()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._read()
        return 0

    def check_end(self):
        used = self.position
        if self.bits[used - 1] != '1':
            raise RoundTripError('last coded bit is not the stop bit')
        if '1' in self.bits[used:]:
            raise RoundTripError('padding is not zero')
        if len(self.bits) != UNIT_BITS * ((used + UNIT_BITS - 1) // UNIT_BITS):
            raise RoundTripError('sub-stream has more words than its bits need')


def decode_coefficient(decoder, contexts, prediction_class, neighbours):
    if not decoder.decision(contexts[3 * prediction_class + neighbours]):
        return 0
    negative = decoder.bypass()
    magnitude = 1
    if decoder.decision(contexts[12 + prediction_class]):
        prefix = 0
        while decoder.bypass():
            prefix += 1
            if prefix > 15:
                raise RoundTripError('remainder prefix too long')
        value = 1
        for _ in range(prefix):
            value = (value << 1) | decoder.bypass()
        magnitude = value + 1
    return -magnitude if negative else magnitude


def split_passes(words):
    passes = []
    for word in words:
        if word >> 61 == HEADER_TAG:
            passes.append([word, []])
        elif not passes:
            raise RoundTripError('data word before the first header')
        else:
            passes[-1][1].append(word)
    return passes


def canonical_order(words):
    ordered = []
    for header, data in split_passes(words):
        ordered.append(header)
        ordered.extend(sorted(data, key=lambda word: word >> 61))
    return ordered


def decode_stream(words, windows, engines, registers):
    """Recover every residual of every pass from the words and the base levels alone."""
    parameters = [parameter_fields(register) for register in registers]
    saved = {}
    decoded = []
    passes = split_passes(words)
    if len(passes) != 2 * len(windows):
        raise RoundTripError('%d passes for %d windows' % (len(passes), len(windows)))
    base = None
    for number, (header, data) in enumerate(passes):
        window = windows[number // 2]
        layer = (header >> 55) & 1
        sid = (header >> 56) & 0xF
        init = (header >> 54) & 1
        if (header >> 60) & 1 or header & ((1 << 35) - 1) or layer != number % 2:
            raise RoundTripError('bad header %016x' % header)
        if sid != window.sid or (header >> 51) & 7 != engines & 7 or (header >> 35) & 0xFFFF != (number // 2) & 0xFFFF:
            raise RoundTripError('header %016x does not match window %d' % (header, number // 2))
        if layer == 0:
            base = window.base
        units = [[] for _ in range(engines)]
        for word in data:
            engine = word >> 61
            if engine >= engines or (word >> 56) & 0xF:
                raise RoundTripError('bad data word %016x' % word)
            if units[engine] and units[engine][-1][0]:
                raise RoundTripError('word after the final word of sub-stream %d' % engine)
            units[engine].append(((word >> 60) & 1, word & ONES))
        for engine in range(engines):
            if not units[engine] or not units[engine][-1][0]:
                raise RoundTripError('sub-stream %d has no final word' % engine)
        decoders = [Decoder([unit for _, unit in units[engine]]) for engine in range(engines)]
        if init:
            sets = [initial_set() for _ in range(engines)]
        elif (sid, layer, 0) in saved:
            sets = [copy_set(saved[(sid, layer, engine)]) for engine in range(engines)]
        else:
            raise RoundTripError('pass %d continues a stream with no saved sets' % number)
        qp_base, qp_first, qp_second = parameters[sid]
        qp_in, qp_out = (qp_base, qp_first) if layer == 0 else (qp_first, qp_second)
        residuals = [0] * WINDOW_LEVELS
        levels = [0] * WINDOW_LEVELS
        for index in range(WINDOW_LEVELS):
            prediction = quantize(reconstruct(base[index], qp_in), qp_out)
            left, upper = NEIGHBOURS[index]
            neighbours = int(left is not None and residuals[left] != 0) + int(upper is not None and residuals[upper] != 0)
            engine = sub_stream(index, engines)
            residual = decode_coefficient(decoders[engine], sets[engine], min(abs(prediction), 3), neighbours)
            level = prediction + residual
            if not -32768 <= level <= 32767:
                raise RoundTripError('level out of range at pass %d index %d' % (number, index))
            residuals[index] = residual
            levels[index] = level
        for decoder in decoders:
            if decoder.terminate() != 1:
                raise RoundTripError('terminating bin is 0 in pass %d' % number)
            decoder.check_end()
        for engine in range(engines):
            saved[(sid, layer, engine)] = sets[engine]
        decoded.append(residuals)
        base = levels
    return decoded


# CASE FILES
class Run:
    def __init__(self, windows, passes, base_errors, enh_errors):
        self.windows = windows
        self.passes = passes
        self.base_errors = base_errors
        self.enh_errors = enh_errors

    def words(self):
        words = []
        for result in self.passes:
            words.extend(result.words())
        return words


def read_hex(path):
    with open(path) as handle:
        return [int(line.split('//')[0], 16) for line in handle if line.split('//')[0].strip()]


def windows_from_beats(base_beats, enh_beats):
    windows = []
    base_errors = 0
    enh_errors = 0
    if len(base_beats) % WINDOW_WORDS or len(enh_beats) != 2 * len(base_beats):
        raise ValueError('%d base beats and %d enhancement beats' % (len(base_beats), len(enh_beats)))
    for beat, value in enumerate(base_beats):
        base_errors += ((value >> 64) & 1) != int(beat % WINDOW_WORDS == WINDOW_WORDS - 1)
    for beat, value in enumerate(enh_beats):
        enh_errors += ((value >> 64) & 1) != int(beat % WINDOW_WORDS == WINDOW_WORDS - 1)
    for number in range(len(base_beats) // WINDOW_WORDS):
        first = base_beats[number * WINDOW_WORDS]
        levels = []
        for value in base_beats[number * WINDOW_WORDS:(number + 1) * WINDOW_WORDS]:
            levels.extend(unpack_word(value))
        coefficients = []
        for value in enh_beats[2 * number * WINDOW_WORDS:2 * (number + 1) * WINDOW_WORDS]:
            coefficients.extend(unpack_word(value))
        windows.append(Window((first >> 66) & 0xF, (first >> 65) & 1, levels,
                              coefficients[:WINDOW_LEVELS], coefficients[WINDOW_LEVELS:]))
    return windows, base_errors, enh_errors


def run(windows, engines, registers, base_errors=0, enh_errors=0):
    coder = RefinementCoder(engines, registers)
    passes = []
    for window in windows:
        passes.extend(coder.code_window(window))
    return Run(windows, passes, base_errors, enh_errors)


def round_trip(result, engines, registers, words=None):
    decoded = decode_stream(result.words() if words is None else words, result.windows, engines, registers)
    for number, (residuals, coded) in enumerate(zip(decoded, result.passes)):
        if residuals != coded.residuals:
            index = next(i for i in range(WINDOW_LEVELS) if residuals[i] != coded.residuals[i])
            raise RoundTripError('pass %d index %d decoded %d coded %d'
                                 % (number, index, residuals[index], coded.residuals[index]))


def write_trace(path, result):
    with open(path, 'w') as handle:
        handle.write('pass word lane component x y base coefficient reconstruction prediction level '
                     'residual class neighbours engine bins\n')
        for number, coded in enumerate(result.passes):
            window = result.windows[number // 2]
            base = window.base if number % 2 == 0 else result.passes[number - 1].levels
            coefficients = window.first if number % 2 == 0 else window.second
            for index in range(WINDOW_LEVELS):
                component, x, y = POSITIONS[index]
                handle.write('%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n' % (
                    number, index // 4, index % 4, component, x, y, base[index], coefficients[index],
                    coded.reconstructions[index], coded.predictions[index], coded.levels[index],
                    coded.residuals[index], coded.classes[index], coded.neighbours[index],
                    sub_stream(index, coded.engines), coded.bins[index]))


def main():
    parser = argparse.ArgumentParser(description='Reference model of src_top run on a case folder.')
    parser.add_argument('case', help='case folder with base.hex, enh.hex and params.hex')
    parser.add_argument('--engines', type=int, default=None, help='default from src_pkg')
    parser.add_argument('--params', default='params.hex', help='parameter file in the case folder')
    parser.add_argument('--expect', default='expect.hex', help='expected words in the case folder')
    parser.add_argument('--capture', help='words captured from the design, any sub-stream interleaving')
    parser.add_argument('--trace', help='write one line per coefficient and pass to this file')
    arguments = parser.parse_args()
    engines = arguments.engines or read_engines()

    registers = read_hex(os.path.join(arguments.case, arguments.params))
    windows, base_errors, enh_errors = windows_from_beats(read_hex(os.path.join(arguments.case, 'base.hex')),
                                                          read_hex(os.path.join(arguments.case, 'enh.hex')))
    result = run(windows, engines, registers)
    words = result.words()
    round_trip(result, engines, registers)
    print('ENGINES %d windows %d passes %d words %d base_framing_errors %d enh_framing_errors %d round_trip ok'
          % (engines, len(windows), len(result.passes), len(words), base_errors, enh_errors))
    if arguments.trace:
        write_trace(arguments.trace, result)

    status = 0
    checks = [('expect', os.path.join(arguments.case, arguments.expect), False)]
    if arguments.capture:
        checks.append(('capture', arguments.capture, True))
    for name, path, interleaved in checks:
        if not os.path.exists(path):
            continue
        other = read_hex(path)
        if interleaved:
            other = canonical_order(other)
        mismatch = next((i for i in range(max(len(words), len(other)))
                         if i >= len(words) or i >= len(other) or words[i] != other[i]), None)
        if mismatch is None:
            print('%s: %d words match' % (name, len(other)))
            continue
        status = 1
        print('%s: first mismatch at word %d of %d (model %s, file %s)' % (
            name, mismatch, len(other),
            '%016x' % words[mismatch] if mismatch < len(words) else 'none',
            '%016x' % other[mismatch] if mismatch < len(other) else 'none'))
    return status


if __name__ == '__main__':
    sys.exit(main())
