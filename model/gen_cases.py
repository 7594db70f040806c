import argparse
import bisect
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import src_model as model  # noqa: E402

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
FULL_POSITIVE = 32767
FULL_NEGATIVE = -32768


def register(qp_base, qp_first, qp_second):
    return qp_base | (qp_first << 8) | (qp_second << 16)


class Case:
    def __init__(self, name, windows, registers, second_registers=None):
        self.name = name
        self.windows = windows
        self.registers = registers
        self.second_registers = second_registers
        self.base_last = {}
        self.enh_last = {}

    def beats(self):
        base = []
        enh = []
        for window in self.windows:
            for word in range(model.WINDOW_WORDS):
                data = model.pack_word(window.base[4 * word:4 * word + 4])
                last = int(word == model.WINDOW_WORDS - 1)
                base.append((window.sid << 66) | (window.base_init << 65) | (last << 64) | data)
            for coefficients in (window.first, window.second):
                for word in range(model.WINDOW_WORDS):
                    data = model.pack_word(coefficients[4 * word:4 * word + 4])
                    enh.append((int(word == model.WINDOW_WORDS - 1) << 64) | data)
        for beat, last in self.base_last.items():
            base[beat] = (base[beat] & ~(1 << 64)) | (last << 64)
        for beat, last in self.enh_last.items():
            enh[beat] = (enh[beat] & ~(1 << 64)) | (last << 64)
        return base, enh


# COEFFICIENT SOURCES
def laplacian(rng, deviation):
    magnitude = -deviation / math.sqrt(2.0) * math.log(1.0 - rng.random())
    value = int(round(magnitude))
    return model.clip16(-value if rng.random() < 0.5 else value)


def workload_deviation(index):
    component, x, y = model.POSITIONS[index]
    if component == 0:
        return 256.0 * 2.0 ** (-(x + y) / 3.0)
    return 128.0 * 2.0 ** (-(x + y) / 2.0)


def workload_window(rng, sid, qp_base=32, base_init=0):
    coefficients = [laplacian(rng, workload_deviation(index)) for index in range(model.WINDOW_LEVELS)]
    base = [model.quantize(value, qp_base) for value in coefficients]
    return model.Window(sid, base_init, base, coefficients, coefficients)


def alternating(index, flip=False):
    _, x, y = model.POSITIONS[index]
    return FULL_POSITIVE if ((x + y) % 2 == 0) != flip else FULL_NEGATIVE


# CASES
def workload_case():
    rng = random.Random(1)
    windows = [workload_window(rng, number % 16) for number in range(32)]
    return Case('workload', windows, [model.RESET_REGISTER] * 16)


def maxres_case():
    levels = range(model.WINDOW_LEVELS)
    zero = [0] * model.WINDOW_LEVELS
    pattern = [alternating(index) for index in levels]
    flipped = [alternating(index, True) for index in levels]
    rng = random.Random(2)
    choices = (FULL_NEGATIVE, -1, 0, 1, FULL_POSITIVE)
    mixed = [[rng.choice(choices) for _ in levels] for _ in range(3)]
    windows = [
        model.Window(0, 0, zero, pattern, flipped),
        model.Window(1, 0, pattern, zero, zero),
        model.Window(0, 0, pattern, flipped, pattern),
        model.Window(1, 0, mixed[0], mixed[1], mixed[2]),
    ]
    return Case('maxres', windows, [register(51, 0, 0)] * 16)


def short_case():
    rng = random.Random(3)
    windows = []
    for sid in (1, 2, 1):
        first = [rng.randint(-2048, 2047) for _ in range(model.WINDOW_LEVELS)]
        base = [model.clip16(model.quantize(value, 32) + rng.randint(-3, 3)) for value in first]
        second = [model.clip16(value + rng.randint(-64, 64)) for value in first]
        windows.append(model.Window(sid, 0, base, first, second))
    return Case('short', windows, [model.RESET_REGISTER] * 16)


def init_case():
    rng = random.Random(4)
    windows = [workload_window(rng, 3, base_init=flag) for flag in (0, 0, 1, 0)]
    return Case('init', windows, [model.RESET_REGISTER] * 16)


def apply_case():
    rng = random.Random(5)
    windows = [workload_window(rng, sid) for sid in (5, 6, 5, 6)]
    return Case('apply', windows, [model.RESET_REGISTER] * 16, [register(40, 34, 28)] * 16)


def framing_case():
    rng = random.Random(6)
    case = Case('framing', [workload_window(rng, sid) for sid in (0, 1)], [model.RESET_REGISTER] * 16)
    case.base_last = {model.WINDOW_WORDS + 382: 1, model.WINDOW_WORDS + 383: 0}
    case.enh_last = {2 * model.WINDOW_WORDS + 383: 0}
    return case


def colheavy_case():
    rng = random.Random(7)
    windows = []
    for sid in range(8):
        passes = []
        for _ in range(2):
            passes.append([laplacian(rng, 2048.0) if model.POSITIONS[index][1] == 0 else 0
                           for index in range(model.WINDOW_LEVELS)])
        windows.append(model.Window(sid, 0, [0] * model.WINDOW_LEVELS, passes[0], passes[1]))
    return Case('colheavy', windows, [model.RESET_REGISTER] * 16)


# CARRY SEARCH
CARRY_QP = 6
CARRY_PREFIX_LIMIT = 12
RUN_BITS = 150


class CarrySteering:
    """Chooses bins so that one engine's interval keeps straddling a carry point for a long run.

    While the interval holds the point, every bit sent is a one. The run then ends alternately
    above the point, which carries through the counted units of ones, and below it.
    """

    def __init__(self, rng):
        self.rng = rng
        self.encoder = model.Encoder()
        self.sets = model.initial_set()
        self.mode = 'free'
        self.start = 0
        self.episodes = 0
        self.free_bins = 0

    def _choose(self, context):
        encoder = self.encoder
        distance = 1024 - encoder.low
        straddling = 0 < distance < encoder.range
        if self.mode != 'free' and not straddling:
            self.mode = 'free'
            self.free_bins = 0
        if self.mode == 'free':
            self.free_bins += 1
            if self.free_bins <= 40 or not straddling:
                return self.rng.randint(0, 1)
            self.mode = 'keep'
            self.start = encoder.emitted
        if self.mode == 'keep' and encoder.emitted - self.start >= RUN_BITS:
            self.mode = 'up' if self.episodes % 2 == 0 else 'down'

        # split point of the two subintervals, measured like distance
        if context is None:
            split, above, below = encoder.range, 1, 0
            distance *= 2
        else:
            state, mps = context
            split = encoder.range - model.RANGE_LPS[state][(encoder.range >> 6) & 3]
            above, below = 1 - mps, mps
        if self.mode == 'keep':
            return above if distance > split else below
        resolved = distance <= split if self.mode == 'up' else distance >= split
        value = above if self.mode == 'up' else below
        if resolved:
            self.episodes += 1
            self.mode = 'free'
            self.free_bins = 0
        return value

    def decision(self, index):
        value = self._choose(self.sets[index])
        self.encoder.decision(self.sets[index], value)
        return value

    def bypass(self):
        value = self._choose(None)
        self.encoder.bypass(value)
        return value

    def residual(self, neighbours):
        if not self.decision(neighbours):
            return 0
        negative = self.bypass()
        magnitude = 1
        if self.decision(12):
            prefix = 0
            while prefix < CARRY_PREFIX_LIMIT and self.bypass():
                prefix += 1
            if prefix == CARRY_PREFIX_LIMIT:
                self.encoder.bypass(0)
            value = 1
            for _ in range(prefix):
                value = (value << 1) | self.bypass()
            magnitude = value + 1
        return -magnitude if negative else magnitude


def carry_coefficient(level):
    guess = int(round(level * 1.25))
    return next(value for value in range(guess - 3, guess + 4) if model.quantize(value, CARRY_QP) == level)


def carry_case(engines):
    rng = random.Random(8)
    windows = []
    for sid in (0, 1):
        steering = [CarrySteering(rng) for _ in range(engines)]
        residuals = [0] * model.WINDOW_LEVELS
        for index in range(model.WINDOW_LEVELS):
            left, upper = model.NEIGHBOURS[index]
            neighbours = int(left is not None and residuals[left] != 0) + int(upper is not None and residuals[upper] != 0)
            residuals[index] = steering[model.sub_stream(index, engines)].residual(neighbours)
        first = [carry_coefficient(residual) for residual in residuals]
        second = [model.reconstruct(residual, CARRY_QP) for residual in residuals]
        windows.append(model.Window(sid, 0, [0] * model.WINDOW_LEVELS, first, second))
    return Case('carry', windows, [register(32, CARRY_QP, CARRY_QP)] * 16)


# LOW QP SEARCH
# Each pass QP pair is chosen so that every reconstruction lands within ROUNDING_MARGIN below a
# rounding step of its prediction. An error of that size in a prediction product then moves the
# prediction. A qe of 4 never qualifies, since Q is 2^14 there.
LOWQP_STREAMS = ((0, 8, 1, 5), (1, 10, 3, 2), (2, 9, 0, 1))
LOWQP_BASE_LIMIT = 8000
ROUNDING_MARGIN = 256


def below_step(reconstruction, qp):
    shift = 14 + qp // 6
    product = abs(reconstruction) * model.QUANT_SCALE[qp % 6] + (1 << (shift - 1))
    return product % (1 << shift) >= (1 << shift) - ROUNDING_MARGIN


def level_coefficient(level, qp):
    guess = int(round(level * (1 << (14 + qp // 6)) / model.QUANT_SCALE[qp % 6]))
    for value in range(guess - 3, guess + 4):
        if model.quantize(value, qp) == level:
            return value
    return None


def lowqp_window(rng, sid, qp_base, qp_first, qp_second):
    bases = [level for level in range(-LOWQP_BASE_LIMIT, LOWQP_BASE_LIMIT + 1)
             if below_step(model.reconstruct(level, qp_base), qp_first)]
    targets = [level for level in range(-32767, 32768)
               if below_step(model.reconstruct(level, qp_first), qp_second)
               and level_coefficient(level, qp_first) is not None]
    base = [rng.choice(bases) for _ in range(model.WINDOW_LEVELS)]
    first = []
    second = []
    for level in base:
        prediction = model.quantize(model.reconstruct(level, qp_base), qp_first)
        place = bisect.bisect_left(targets, prediction + rng.randint(-16, 16))
        target = targets[min(place, len(targets) - 1)]
        first.append(level_coefficient(target, qp_first))
        second.append(model.clip16(model.reconstruct(target, qp_first) + rng.randint(-8, 8)))
    return model.Window(sid, 0, base, first, second)


def lowqp_case():
    rng = random.Random(9)
    windows = [lowqp_window(rng, *stream) for stream in LOWQP_STREAMS]
    registers = [model.RESET_REGISTER] * 16
    for sid, qp_base, qp_first, qp_second in LOWQP_STREAMS:
        registers[sid] = register(qp_base, qp_first, qp_second)
    return Case('lowqp', windows, registers)


CASES = (workload_case, maxres_case, short_case, init_case, apply_case, framing_case, colheavy_case, carry_case,
         lowqp_case)


def build(case, engines):
    base, enh = case.beats()
    windows, base_errors, enh_errors = model.windows_from_beats(base, enh)
    results = [model.run(windows, engines, case.registers, base_errors, enh_errors)]
    if case.second_registers:
        results.append(model.run(windows, engines, case.second_registers, base_errors, enh_errors))
    return base, enh, results


# FILE OUTPUT
def write_lines(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def write_case(folder, case, engines):
    base, enh, results = build(case, engines)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, 'base.hex'), base, 18)
    write_lines(os.path.join(folder, 'enh.hex'), enh, 17)
    sets = [('', case.registers)]
    if case.second_registers:
        sets.append(('_b', case.second_registers))
    for (suffix, registers), result in zip(sets, results):
        words = result.words()
        write_lines(os.path.join(folder, 'params%s.hex' % suffix), registers, 8)
        write_lines(os.path.join(folder, 'expect%s.hex' % suffix), words, 16)
        write_lines(os.path.join(folder, 'counts%s.hex' % suffix),
                    (len(base), len(enh), len(words), len(result.passes)), 8)
    return results


README = """\
Test cases
==========

Every file in this folder is generated by ``model/gen_cases.py`` from the reference model and
must not be edited by hand. After a change to the model, the cases or ``ENGINES`` in
``src_pkg``, regenerate them from the repository root with

.. code-block:: sh

   python3 model/gen_cases.py

The expected words hold ``ENGINES`` in their headers and depend on it throughout, so the cases
must be regenerated whenever ``ENGINES`` changes. ``--engines N`` writes them for another value.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Content
   * - ``params.hex``
     - 8 hex digits
     - the 16 ``QP[s]`` register values programmed and applied before traffic
   * - ``base.hex``
     - 18 hex digits
     - one base beat, ``{2'b0, sid[3:0], init, last, data[63:0]}``
   * - ``enh.hex``
     - 17 hex digits
     - one enhancement beat, ``{3'b0, last, data[63:0]}``
   * - ``expect.hex``
     - 16 hex digits
     - expected words, per pass the header and then the words of sub-streams 0, 1 and so on
   * - ``counts.hex``
     - 8 hex digits
     - base beats, enhancement beats, expected words and passes
   * - ``params_b.hex``, ``expect_b.hex``, ``counts_b.hex``
     - as above
     - the second parameter set of the ``apply`` case and its expected words

The design may interleave the words of different sub-streams within a pass. A captured output is
compared in canonical order with ``python3 model/src_model.py tests/cases/NAME --capture FILE``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Windows (streams)
     - Purpose
   * - ``workload``
     - 32 (0 to 15, twice)
     - sustained workload at the reset parameters
   * - ``maxres``
     - 4 (0, 1, 0, 1)
     - full-scale levels and coefficients with ``qp_base`` 51 and enhancement QPs 0
   * - ``short``
     - 3 (1, 2, 1)
     - moderate random data for backpressure and reset tests
   * - ``init``
     - 4 (3, 3, 3, 3)
     - ``base_init`` 0, 0, 1, 0, so windows 0 and 2 start from the initial states
   * - ``apply``
     - 4 (5, 6, 5, 6)
     - set A is the reset value, set B is ``qp_base`` 40, ``qp_l1`` 34, ``qp_l2`` 28
   * - ``framing``
     - 2 (0, 1)
     - framing errors that leave the words unchanged
   * - ``colheavy``
     - 8 (0 to 7)
     - nonzero residuals only in column 0 of every component
   * - ``carry``
     - 2 (0, 1)
     - pass 1 residuals chosen so that every engine sends long runs of ones, ended alternately
       by a carry through units of 56 ones and without one; pass 2 residuals are all zero
   * - ``lowqp``
     - 3 (0, 1, 2)
     - enhancement QPs 0 to 5 with every prediction product within 256 below a rounding step
       of the prediction, in both passes and every column

In ``framing`` the second window raises ``base_last`` on beat 382 and not on beat 383, and
``enh_last`` is missing on beat 383 of its pass 1. Counting one error per mismatching beat, the
base framing error counter ends at 2 and the enhancement counter at 1.

Streams 0, 1 and 2 of ``lowqp`` have ``qp_base``, ``qp_l1`` and ``qp_l2`` of 8, 1, 5, of 10, 3, 2
and of 9, 0, 1, and the other streams keep the reset value. Adding 256 to any prediction product
of this case changes the prediction.

The residuals of ``carry`` are steered for the ``ENGINES`` the cases were written for. With
another value the case is still valid but no longer forces the carries.
"""


def main():
    parser = argparse.ArgumentParser(description='Write the test cases of src_top.')
    parser.add_argument('--engines', type=int, default=None, help='default from src_pkg')
    parser.add_argument('--output', default=CASES_FOLDER)
    parser.add_argument('--only', nargs='*', help='case names to write')
    arguments = parser.parse_args()
    engines = arguments.engines or model.read_engines()

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, 'README.rst'), 'w') as handle:
        handle.write(README)
    for make in CASES:
        case = make(engines) if make is carry_case else make()
        if arguments.only and case.name not in arguments.only:
            continue
        results = write_case(os.path.join(arguments.output, case.name), case, engines)
        for result in results:
            model.round_trip(result, engines, case.registers if result is results[0] else case.second_registers)
        summary = ' '.join('%d' % len(result.words()) for result in results)
        print('%s ENGINES %d windows %d words %s base_framing_errors %d enh_framing_errors %d'
              % (case.name, engines, len(case.windows), summary, results[0].base_errors, results[0].enh_errors))


if __name__ == '__main__':
    main()
