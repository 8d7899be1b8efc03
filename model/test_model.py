#!/usr/bin/env python3
# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcu_model as dcu

# Largest error against the floating-point B-spline, in phase counts. The
# 13-bit weights are within 2/8192 of the basis and err is rounded once,
# which keeps a single knot of up to 2048 counts within 0.62 counts.
TOLERANCE = 1

# W2 is the remainder of the other three rounded weights and reaches 5462
# at 31 fractions between 8130 and 8190, one count above the textbook peak.
WEIGHT_MAX = 5462

IMPULSE_SET = 20
IMPULSE_SENSOR = 2
IMPULSE_FREQ = 1
IMPULSE_TILE = 5000
BACKGROUND = 1000

SEGMENTS = (0, 6, 7)
FRACTIONS = (0, 1, 2731, 4096, 8191)
AMPLITUDES = (0, 3, 40, 255, 256, 1000, 4095, 4096, 30000, 65535)


# ----------------------------------------------------------------------------
# Floating-point reference
# ----------------------------------------------------------------------------

def basis(t):
    return ((1 - t) ** 3 / 6,
            (3 * t ** 3 - 6 * t ** 2 + 4) / 6,
            (-3 * t ** 3 + 3 * t ** 2 + 3 * t + 1) / 6,
            t ** 3 / 6)


def float_error(knot_value, phase, amplitude, log_base, log_scale, tw):
    """Bicubic B-spline sum with knot_value(plane, k, a) in phase counts."""
    segment = phase // 8192
    phase_basis = basis((phase - 8192 * segment) / 8192)

    # Leading-one log2, the same approximation the block defines
    l = 0
    if amplitude:
        e = amplitude.bit_length() - 1
        l = 256 * e + (((amplitude << (15 - e)) >> 7) & 255)
    position = min(max(l - log_base, 0) * log_scale / 8, 32767) / 8192
    window = int(position)
    amplitude_basis = basis(position - window)

    planes = []
    for plane in range(2):
        total = 0.0
        for i in range(4):
            k = (segment - 1 + i) % 8
            for j in range(4):
                total += (phase_basis[i] * amplitude_basis[j]
                          * knot_value(plane, k, window + j))
        planes.append(total)
    return ((256 - tw) * planes[0] + tw * planes[1]) / 256


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def impulse_model(plane, k, a, value, knot_width=dcu.KNOT_WIDTH):
    """Model with one knot of the impulse set set to value."""
    model = dcu.DcuModel(knot_width)

    def knot_value(z, cal_set, phase_knot, amplitude_knot):
        if cal_set != IMPULSE_SET:
            return BACKGROUND
        if (z, phase_knot, amplitude_knot) == (plane, k, a):
            return value
        return 0

    model.load_knots(knot_value)
    model.write_register(dcu.CONTROL, 1)
    return model


def impulse_beat(phase, amplitude):
    return dcu.pack_input(phase, amplitude, tile=IMPULSE_TILE,
                          freq=IMPULSE_FREQ, sensor=IMPULSE_SENSOR)


# ----------------------------------------------------------------------------
# Single-knot impulses against the B-spline sum
# ----------------------------------------------------------------------------

class TestImpulses(unittest.TestCase):

    def check_impulse(self, plane, k, a, value):
        model = impulse_model(plane, k, a, value)

        def knot_value(z, phase_knot, amplitude_knot):
            return value if (z, phase_knot, amplitude_knot) == (plane, k, a) else 0

        for tw in (0, 256):
            model.write_register(dcu.TEMP_WEIGHT[IMPULSE_SENSOR], tw)
            for s in SEGMENTS:
                for u in FRACTIONS:
                    phase = 8192 * s + u
                    for amplitude in AMPLITUDES:
                        trace = model.trace(impulse_beat(phase, amplitude))
                        self.assertEqual(trace["set"], IMPULSE_SET)
                        expected = float_error(knot_value, phase, amplitude,
                                               0, 0x40, tw)
                        self.assertLessEqual(
                            abs(trace["err"] - expected), TOLERANCE,
                            "plane %d knot (%d, %d) = %d, tw %d, phase %d, "
                            "amplitude %d: err %d, B-spline %.2f"
                            % (plane, k, a, value, tw, phase, amplitude,
                               trace["err"], expected))

    def test_impulses(self):
        for plane in range(dcu.PLANES):
            for k in range(dcu.PHASE_KNOTS):
                for a in range(dcu.AMPLITUDE_KNOTS):
                    self.check_impulse(plane, k, a, 1200)

    def test_extreme_impulses(self):
        for plane in range(dcu.PLANES):
            for k in (7, 0, 1):
                for a in (0, 3, 6):
                    self.check_impulse(plane, k, a, 2047)
                    self.check_impulse(plane, k, a, -2048)

    def test_phase_knot_one(self):
        model = dcu.DcuModel()
        model.load_knots(lambda z, cal_set, k, a: 1200 if (z, k) == (0, 1) else 0)
        trace = model.evaluate(0, 1000, 0, 0, 0, 0x40)
        self.assertEqual(trace["err"], 200)

        # The same case at K = 14, where the flawed rotation gave 4000
        model = dcu.DcuModel(14)
        model.load_knots(lambda z, cal_set, k, a: 6000 if (z, k) == (0, 1) else 0)
        trace = model.evaluate(0, 1000, 0, 0, 0, 0x40)
        self.assertEqual(trace["err"], 1000)


# ----------------------------------------------------------------------------
# Weights
# ----------------------------------------------------------------------------

class TestWeights(unittest.TestCase):

    def test_sum_and_range(self):
        for f in range(8192):
            weights = dcu.bspline_weights(f)
            self.assertEqual(sum(weights), 8192, "f = %d" % f)
            for weight in weights:
                self.assertTrue(0 <= weight <= WEIGHT_MAX,
                                "f = %d, weights %s" % (f, weights))

    def test_against_basis(self):
        for f in range(8192):
            weights = dcu.bspline_weights(f)
            for weight, exact in zip(weights, basis(f / 8192)):
                self.assertLessEqual(abs(weight - 8192 * exact), 2,
                                     "f = %d, weights %s" % (f, weights))


# ----------------------------------------------------------------------------
# Datapath widths
# ----------------------------------------------------------------------------

EXTREME_PATTERNS = (
    ("all +max", lambda top, bottom, z: top),
    ("all -min", lambda top, bottom, z: bottom),
    ("+max, -min", lambda top, bottom, z: top if z == 0 else bottom),
    ("-min, +max", lambda top, bottom, z: bottom if z == 0 else top),
)


class TestWidths(unittest.TestCase):

    def check_trace(self, trace, knot_width, label):
        widths = {
            "c": knot_width,
            "A": knot_width + 14,
            "R": knot_width + 8,
            "M": knot_width + 21,
            "Q": knot_width + 8,
            "S": knot_width + 10,
            "E": knot_width + 19,
            "err": knot_width + 4,
            "y": 18,
        }
        for name, width in widths.items():
            values = trace[name]
            if name == "c":
                values = [c for plane in values for bank in plane for c in bank]
            elif name in ("A", "R", "M", "Q"):
                values = [value for plane in values for value in plane]
            elif name != "S":
                values = [values]
            for value in values:
                self.assertTrue(fits(value, width),
                                "%s: %s = %d exceeds %d bits"
                                % (label, name, value, width))

    def test_extreme_knots(self):
        for knot_width in range(10, 15):
            top = (1 << (knot_width - 1)) - 1
            bottom = -(1 << (knot_width - 1))
            for name, pattern in EXTREME_PATTERNS:
                model = dcu.DcuModel(knot_width)
                model.load_knots(lambda z, cal_set, k, a: pattern(top, bottom, z))
                for s in range(8):
                    for u in (0, 1, 2731, 4096, 5461, 8191):
                        for amplitude in (0, 40, 256, 4096, 65535):
                            for tw in (0, 1, 128, 255, 256):
                                trace = model.evaluate(8192 * s + u, amplitude,
                                                       0, tw, 0, 0x40)
                                self.check_trace(trace, knot_width,
                                                 "K = %d, %s" % (knot_width, name))

    def test_random_knots(self):
        generator = random.Random(3)
        for knot_width in range(10, 15):
            top = (1 << (knot_width - 1)) - 1
            bottom = -(1 << (knot_width - 1))
            model = dcu.DcuModel(knot_width)
            for word in range(dcu.KNOT_WORDS):
                knots = [generator.randint(bottom, top) for j in range(4)]
                model.write_knot_word(word, dcu.pack_knots(knots, knot_width))
            for count in range(500):
                trace = model.evaluate(generator.randrange(65536),
                                       generator.randrange(65536),
                                       generator.randrange(32),
                                       generator.randint(0, 256),
                                       generator.randrange(4096),
                                       generator.randrange(4096))
                self.check_trace(trace, knot_width, "K = %d, random" % knot_width)


# ----------------------------------------------------------------------------
# Bank map
# ----------------------------------------------------------------------------

class TestBankMap(unittest.TestCase):

    def test_segment_banks(self):
        for plane in range(dcu.PLANES):
            for cal_set in range(dcu.SETS):
                for s in range(8):
                    for a in range(dcu.AMPLITUDE_KNOTS):
                        for w in range(max(0, a - 3), min(3, a) + 1):
                            macros = set()
                            for i in range(4):
                                k = (s - 1 + i) % 8
                                copies = dcu.knot_copies(plane, cal_set, k, a)
                                copy = [c for c in copies if c[0] == w][0]
                                macros.add(copy[2])
                            self.assertEqual(len(macros), 4,
                                             "plane %d set %d s %d a %d w %d: %s"
                                             % (plane, cal_set, s, a, w, macros))

    def test_bank_rows(self):
        for plane in range(dcu.PLANES):
            for cal_set in range(dcu.SETS):
                for s in range(8):
                    for w in range(dcu.WINDOWS):
                        for bank in range(dcu.BANKS):
                            k = dcu.bank_knot(bank, s)
                            word = dcu.knot_word_address(plane, cal_set, k, w)
                            macro, row = dcu.word_location(word)
                            self.assertEqual(macro, "K%d.%d" % (plane, bank))
                            self.assertEqual(row, dcu.bank_row(bank, s, cal_set, w))

    def test_one_word_per_location(self):
        locations = set(dcu.word_location(word) for word in range(dcu.KNOT_WORDS))
        self.assertEqual(len(locations), dcu.KNOT_WORDS)
        for macro, row in locations:
            self.assertTrue(0 <= row < 256)

    def test_copy_bits(self):
        for knot_width in range(10, 15):
            for a in range(dcu.AMPLITUDE_KNOTS):
                copies = dcu.knot_copies(1, 31, 7, a, knot_width)
                self.assertEqual(len(copies), min(a, 3) - max(0, a - 3) + 1)
                for w, word, macro, row, msb, lsb in copies:
                    self.assertEqual(msb - lsb + 1, knot_width)
                    self.assertEqual(lsb, knot_width * (a - w))
                    self.assertLess(msb, 4 * knot_width)


# Worked example of the bank map, section 4
EXAMPLE_KNOT = (1, 6, 4, 2)
EXAMPLE_VALUE = -1234
EXAMPLE_KNOT_WORD = 0x000003B2E0000000
EXAMPLE_SENSOR = 3
EXAMPLE_FREQ = 1
EXAMPLE_GROUP = 1
EXAMPLE_TILE = 3381
EXAMPLE_GROUP_WORD = 0x0000040000000000


class TestWorkedExample(unittest.TestCase):

    def test_knot(self):
        plane, k, a, w = EXAMPLE_KNOT
        cal_set = dcu.calibration_set(EXAMPLE_SENSOR, EXAMPLE_FREQ, EXAMPLE_GROUP)
        word = dcu.knot_word_address(plane, cal_set, k, w)
        self.assertEqual((cal_set, word), (29, 1978))
        self.assertEqual(0x8000 + 8 * word, 0xBDD0)
        self.assertEqual(dcu.word_location(word), ("K1.2", 238))
        copies = [(c[0], c[2], c[3], c[4], c[5]) for c in dcu.knot_copies(plane, cal_set, k, a)]
        self.assertEqual(copies, [(1, "K1.2", 237, 55, 42),
                                  (2, "K1.2", 238, 41, 28),
                                  (3, "K1.2", 239, 27, 14)])
        knots = [0, 0, 0, 0]
        knots[a - w] = EXAMPLE_VALUE
        self.assertEqual(dcu.pack_knots(knots), EXAMPLE_KNOT_WORD)
        self.assertEqual(EXAMPLE_KNOT_WORD & 0xFFFFFFFF, 0xE0000000)
        self.assertEqual(EXAMPLE_KNOT_WORD >> 32, 0x000003B2)

    def test_group(self):
        entry = dcu.group_entry(EXAMPLE_SENSOR, EXAMPLE_TILE)
        self.assertEqual((entry, entry >> 5, entry & 31), (17781, 555, 21))
        self.assertEqual(0x4000 + 8 * (entry >> 5), 0x5158)
        self.assertEqual(dcu.group_location(entry >> 5), ("G2", 43))
        model = dcu.DcuModel()
        model.set_group(EXAMPLE_SENSOR, EXAMPLE_TILE, EXAMPLE_GROUP)
        self.assertEqual(model.group_words[555], EXAMPLE_GROUP_WORD)
        self.assertEqual(EXAMPLE_GROUP_WORD >> 32, 0x00000400)

    # The expected beats of the bench's bank_map run
    def test_pixels(self):
        model = dcu.DcuModel()
        model.write_register(dcu.CONTROL, 1)
        model.write_register(dcu.TEMP_WEIGHT[EXAMPLE_SENSOR], 256)
        model.write_knot_word(1978, EXAMPLE_KNOT_WORD)
        model.write_group_word(555, EXAMPLE_GROUP_WORD)
        pixels = read_hex("bank_map_pixels.hex")
        self.assertEqual(len(pixels), 7)
        for line, value in enumerate(pixels):
            beat, expected = value >> 48, value & ((1 << 48) - 1)
            self.assertEqual(model.correct(beat), expected, "bank map pixel %d" % line)
            if line < 4:
                self.assertNotEqual(expected & 0xFFFF, beat & 0xFFFF)
                self.assertIn(1978, [dcu.knot_word_address(1, 29, k, 2)
                                     for k in model.trace(beat)["k"]])


# ----------------------------------------------------------------------------
# Beats, group map and registers
# ----------------------------------------------------------------------------

class TestBeats(unittest.TestCase):

    def test_passthrough(self):
        model = dcu.DcuModel()
        model.load_knots(lambda z, cal_set, k, a: 2047)
        beat = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
                              flags=0xABC, reserved=0xF)
        expected = dcu.pack_output(123, 4567, 1, 3, 0, 0xABC)
        self.assertEqual(model.correct(beat), expected)

        model.write_register(dcu.CONTROL, 1)
        result = dcu.unpack_output(model.correct(beat))
        self.assertEqual((result["phase"], result["clip"]), (0, 1))
        self.assertEqual((result["amplitude"], result["freq"], result["sensor"],
                          result["flags"]), (4567, 1, 3, 0xABC))

    def test_skip_flagged(self):
        model = dcu.DcuModel()
        model.load_knots(lambda z, cal_set, k, a: 2047)
        model.write_register(dcu.CONTROL, 3)
        self.assertEqual(model.read_register(dcu.CONTROL), 3)

        # Flags bit 0 set: passed as with ENABLE at 0, clip 0
        flagged = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
                                 flags=0xABD)
        self.assertEqual(model.correct(flagged),
                         dcu.pack_output(123, 4567, 1, 3, 0, 0xABD))

        # Other flag bits alone: corrected, and this pixel clips
        other = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
                               flags=0xABC)
        result = dcu.unpack_output(model.correct(other))
        self.assertEqual((result["phase"], result["clip"]), (0, 1))

        # SKIP_FLAGGED at 0 corrects the flagged pixel
        model.write_register(dcu.CONTROL, 1)
        result = dcu.unpack_output(model.correct(flagged))
        self.assertEqual((result["phase"], result["clip"]), (0, 1))

        # ENABLE at 0 with SKIP_FLAGGED at 1 passes every pixel
        model.write_register(dcu.CONTROL, 2)
        for beat in (flagged, other):
            result = dcu.unpack_output(model.correct(beat))
            self.assertEqual((result["phase"], result["clip"]), (123, 0))

    def test_skip_saturated(self):
        model = dcu.DcuModel()
        model.load_knots(lambda z, cal_set, k, a: 2047)
        model.write_register(dcu.CONTROL, 5)
        self.assertEqual(model.read_register(dcu.CONTROL), 5)

        # Flags bit 1 set: passed as with ENABLE at 0, clip 0
        saturated = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
                                   flags=0xABE)
        self.assertEqual(model.correct(saturated),
                         dcu.pack_output(123, 4567, 1, 3, 0, 0xABE))

        # Flags bit 0 alone: corrected, and this pixel clips
        flagged = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
                                 flags=0xABD)
        result = dcu.unpack_output(model.correct(flagged))
        self.assertEqual((result["phase"], result["clip"]), (0, 1))

        # SKIP_SATURATED at 0 corrects the saturated pixel
        model.write_register(dcu.CONTROL, 1)
        result = dcu.unpack_output(model.correct(saturated))
        self.assertEqual((result["phase"], result["clip"]), (0, 1))

        # ENABLE at 0 with SKIP_SATURATED at 1 passes every pixel
        model.write_register(dcu.CONTROL, 4)
        for beat in (saturated, flagged):
            result = dcu.unpack_output(model.correct(beat))
            self.assertEqual((result["phase"], result["clip"]), (123, 0))

    def test_both_skip_bits(self):
        model = dcu.DcuModel()
        model.load_knots(lambda z, cal_set, k, a: 2047)

        # Flags bits 1:0 that are passed, by CONTROL
        passed_flags = {
            0: (0, 1, 2, 3),
            1: (),
            2: (0, 1, 2, 3),
            3: (1, 3),
            4: (0, 1, 2, 3),
            5: (2, 3),
            6: (0, 1, 2, 3),
            7: (1, 2, 3),
        }
        for control, passed in passed_flags.items():
            model.write_register(dcu.CONTROL, control)
            for low in range(4):
                flags = 0xABC | low
                beat = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
                                      flags=flags)
                result = dcu.unpack_output(model.correct(beat))
                expected = (123, 0) if low in passed else (0, 1)
                self.assertEqual((result["phase"], result["clip"]), expected,
                                 "CONTROL %d, flags 0x%03x" % (control, flags))
                self.assertEqual(result["flags"], flags)

    def test_control_strobe_and_reset(self):
        model = dcu.DcuModel()
        model.write_register(dcu.CONTROL, 0xFFFFFFFF)
        self.assertEqual(model.read_register(dcu.CONTROL), 7)
        model.write_register(dcu.CONTROL, 0xFFFFFFFE)
        self.assertEqual(model.read_register(dcu.CONTROL), 6)

        # Only the strobe of byte 0 reaches the three bits
        model.write_register(dcu.CONTROL, 0, strobe=0xE)
        self.assertEqual(model.read_register(dcu.CONTROL), 6)
        model.write_register(dcu.CONTROL, 0, strobe=0x0)
        self.assertEqual(model.read_register(dcu.CONTROL), 6)
        model.write_register(dcu.CONTROL, 0x101, strobe=0x1)
        self.assertEqual(model.read_register(dcu.CONTROL), 1)
        model.write_register(dcu.CONTROL, 0xFFFFFF05, strobe=0x1)
        self.assertEqual(model.read_register(dcu.CONTROL), 5)

        # An AXI reset clears SKIP_SATURATED with the other bits
        model.load_knots(lambda z, cal_set, k, a: 2047)
        saturated = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
                                   flags=0xABE)
        model.reset_registers()
        self.assertEqual(model.read_register(dcu.CONTROL), 0)
        model.write_register(dcu.CONTROL, 1)
        result = dcu.unpack_output(model.correct(saturated))
        self.assertEqual((result["phase"], result["clip"]), (0, 1))

    def test_id(self):
        model = dcu.DcuModel()
        self.assertEqual(model.read_register(dcu.ID), 0x44435503)
        model.write_register(dcu.ID, 0)
        self.assertEqual(model.read_register(dcu.ID), 0x44435503)

    def test_group_lookup(self):
        model = dcu.DcuModel()
        model.set_group(3, 4799, 2)
        self.assertEqual(model.group_words[599], 2 << 62)
        self.assertEqual(model.group(3, 4799), 2)
        self.assertEqual(model.group(3, 4798), 0)

        # Tiles past the map take group 0 even where the next entry is set
        model.group_words[150] = (1 << 64) - 1
        self.assertEqual(model.group(0, 4800), 0)
        self.assertEqual(model.group(1, 0), 3)

    def test_temp_weight_clamp(self):
        model = dcu.DcuModel()
        model.write_register(dcu.TEMP_WEIGHT[1], 0x1FF)
        self.assertEqual(model.read_register(dcu.TEMP_WEIGHT[1]), 256)
        model.write_register(dcu.TEMP_WEIGHT[1], 0x0FF, strobe=0x1)
        self.assertEqual(model.read_register(dcu.TEMP_WEIGHT[1]), 256)
        model.write_register(dcu.TEMP_WEIGHT[1], 0x000, strobe=0x2)
        self.assertEqual(model.read_register(dcu.TEMP_WEIGHT[1]), 0)
        model.write_register(dcu.TEMP_WEIGHT[1], 0x1C8, strobe=0x1)
        self.assertEqual(model.read_register(dcu.TEMP_WEIGHT[1]), 200)


# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                     os.pardir, "tests", "cases")


def read_hex(name):
    with open(os.path.join(CASES, name)) as stream:
        return [int(line, 16) for line in stream
                if line.strip() and not line.startswith("//")]


class TestVectors(unittest.TestCase):

    def check_pixels(self, registers_name, pixels_name):
        group_words = read_hex("model_group.hex")
        knot_words = read_hex("model_knots.hex")
        registers = read_hex(registers_name)
        pixels = read_hex(pixels_name)
        self.assertEqual(len(group_words), dcu.GROUP_WORDS)
        self.assertEqual(len(knot_words), dcu.KNOT_WORDS)
        self.assertEqual(len(registers), 7)

        model = dcu.DcuModel()
        for word, value in enumerate(group_words):
            model.write_group_word(word, value)
        for word, value in enumerate(knot_words):
            model.write_knot_word(word, value)
        order = (dcu.CONTROL,) + dcu.TEMP_WEIGHT + (dcu.LOG_BASE, dcu.LOG_SCALE)
        for offset, value in zip(order, registers):
            model.write_register(offset, value)

        for line, value in enumerate(pixels):
            beat, expected = value >> 48, value & ((1 << 48) - 1)
            self.assertEqual(model.correct(beat), expected,
                             "%s pixel %d" % (pixels_name, line))

    def test_pixels(self):
        self.check_pixels("model_regs.hex", "model_pixels.hex")

    def test_pixels_off(self):
        self.check_pixels("model_regs_off.hex", "model_pixels_off.hex")


if __name__ == "__main__":
    unittest.main()
