# ============================================================================
# dcu_model.py : bit-exact reference model of the depth correction
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

KNOT_WIDTH      = 14
PHASE_KNOTS     = 8
AMPLITUDE_KNOTS = 7
WINDOWS         = 4
BANKS           = 4
PLANES          = 2
SETS            = 32
SENSORS         = 4
TILES           = 4800
GROUP_WORDS     = 600
KNOT_WORDS      = 2048
ONE             = 8192

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID          = 0x000
CONTROL     = 0x004
STATUS      = 0x008
TEMP_WEIGHT = (0x010, 0x014, 0x018, 0x01C)
LOG_BASE    = 0x020
LOG_SCALE   = 0x024

ID_VALUE        = 0x44435503
TEMP_WEIGHT_MAX = 256

FIELD_MASK = {
    CONTROL:        0x007,
    TEMP_WEIGHT[0]: 0x1FF,
    TEMP_WEIGHT[1]: 0x1FF,
    TEMP_WEIGHT[2]: 0x1FF,
    TEMP_WEIGHT[3]: 0x1FF,
    LOG_BASE:       0xFFF,
    LOG_SCALE:      0xFFF,
}

RESET_VALUE = {
    CONTROL:        0x000,
    TEMP_WEIGHT[0]: 0x000,
    TEMP_WEIGHT[1]: 0x000,
    TEMP_WEIGHT[2]: 0x000,
    TEMP_WEIGHT[3]: 0x000,
    LOG_BASE:       0x000,
    LOG_SCALE:      0x040,
}


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

def split_phase(phase):
    return phase >> 13, phase & 8191


def log_amplitude(amplitude):
    if amplitude == 0:
        return 0
    e = amplitude.bit_length() - 1
    f = ((amplitude << (15 - e)) >> 7) & 255
    return 256 * e + f


def window_position(l, log_base, log_scale):
    d = max(l - log_base, 0)
    return min((d * log_scale) >> 3, 32767)


def split_position(x):
    return x >> 13, x & 8191


# ----------------------------------------------------------------------------
# B-spline weights
# ----------------------------------------------------------------------------

def bspline_weights(f):
    t2 = (f * f) >> 13
    t3 = (t2 * f) >> 13
    r = 8192 - f
    r2 = (r * r) >> 13
    r3 = (r2 * r) >> 13
    w3 = (t3 * 10923 + 32768) >> 16
    w0 = (r3 * 10923 + 32768) >> 16
    w1 = 5461 - t2 + ((t3 + 1) >> 1)
    w2 = 8192 - w0 - w1 - w3
    return (w0, w1, w2, w3)


# ----------------------------------------------------------------------------
# Group map
# ----------------------------------------------------------------------------

def group_entry(sensor, tile):
    return TILES * sensor + tile


def group_location(word):
    return "G%d" % (word >> 8), word & 255


# ----------------------------------------------------------------------------
# Knot store and bank map
# ----------------------------------------------------------------------------

def calibration_set(sensor, freq, group):
    return 8 * sensor + 4 * freq + group


def bank_weight_index(bank, s):
    return (bank - s + 1) % 4


def bank_knot(bank, s):
    return (s - 1 + bank_weight_index(bank, s)) % 8


def knot_word_address(plane, cal_set, k, w):
    return 1024 * plane + 32 * cal_set + 4 * k + w


def split_knot_word_address(word):
    return (word >> 10) & 1, (word >> 5) & 31, (word >> 2) & 7, word & 3


def knot_row(cal_set, k, w):
    return 8 * cal_set + 4 * (k >> 2) + w


def bank_row(bank, s, cal_set, w):
    return knot_row(cal_set, bank_knot(bank, s), w)


def word_location(word):
    plane, cal_set, k, w = split_knot_word_address(word)
    return "K%d.%d" % (plane, k % 4), knot_row(cal_set, k, w)


def knot_copies(plane, cal_set, k, a, width=KNOT_WIDTH):
    """Every stored copy of amplitude knot a of phase knot k.

    Each entry is (w, word, macro, row, msb, lsb) for a window w that holds
    the knot.
    """
    copies = []
    for w in range(max(0, a - 3), min(WINDOWS - 1, a) + 1):
        word = knot_word_address(plane, cal_set, k, w)
        macro, row = word_location(word)
        j = a - w
        copies.append((w, word, macro, row, width * (j + 1) - 1, width * j))
    return copies


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unpack_knots(word, width=KNOT_WIDTH):
    return [to_signed(word >> (width * j), width) for j in range(4)]


def pack_knots(knots, width=KNOT_WIDTH):
    word = 0
    for j, knot in enumerate(knots):
        word |= (knot & ((1 << width) - 1)) << (width * j)
    return word


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def pack_input(phase, amplitude, tile=0, freq=0, sensor=0, flags=0,
               reserved=0):
    return (phase
            | amplitude << 16
            | tile << 32
            | freq << 45
            | sensor << 46
            | flags << 48
            | reserved << 60)


def unpack_input(beat):
    return {
        "phase":     beat & 0xFFFF,
        "amplitude": (beat >> 16) & 0xFFFF,
        "tile":      (beat >> 32) & 0x1FFF,
        "freq":      (beat >> 45) & 1,
        "sensor":    (beat >> 46) & 3,
        "flags":     (beat >> 48) & 0xFFF,
    }


def pack_output(phase, amplitude, freq, sensor, clip, flags):
    return (phase
            | amplitude << 16
            | freq << 32
            | sensor << 33
            | clip << 35
            | flags << 36)


def unpack_output(beat):
    return {
        "phase":     beat & 0xFFFF,
        "amplitude": (beat >> 16) & 0xFFFF,
        "freq":      (beat >> 32) & 1,
        "sensor":    (beat >> 33) & 3,
        "clip":      (beat >> 35) & 1,
        "flags":     (beat >> 36) & 0xFFF,
    }


# ----------------------------------------------------------------------------
# Pass rule
# ----------------------------------------------------------------------------

def passed(control, flags):
    enable = control & 1
    skip_flagged = (control >> 1) & 1
    skip_saturated = (control >> 2) & 1
    if not enable:
        return True
    return bool((skip_flagged and flags & 1) or (skip_saturated and flags & 2))


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class DcuModel:

    def __init__(self, knot_width=KNOT_WIDTH):
        self.knot_width = knot_width
        self.group_words = [0] * GROUP_WORDS
        self.knot_words = [0] * KNOT_WORDS
        self.reset_registers()

    # Registers

    def reset_registers(self):
        self.registers = dict(RESET_VALUE)

    def write_register(self, offset, data, strobe=0xF):
        offset &= ~3
        if offset not in self.registers:
            return
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        value = (self.registers[offset] & ~mask) | (data & mask)
        value &= FIELD_MASK[offset]
        if offset in TEMP_WEIGHT:
            value = min(value, TEMP_WEIGHT_MAX)
        self.registers[offset] = value

    def read_register(self, offset):
        offset &= ~3
        if offset == ID:
            return ID_VALUE
        if offset == STATUS:
            return self.knot_width << 16
        return self.registers.get(offset, 0)

    # Tables

    def write_group_word(self, word, value):
        self.group_words[word] = value & ((1 << 64) - 1)

    def write_knot_word(self, word, value):
        self.knot_words[word] = value & ((1 << (4 * self.knot_width)) - 1)

    def set_group(self, sensor, tile, group):
        entry = group_entry(sensor, tile)
        shift = 2 * (entry & 31)
        word = self.group_words[entry >> 5]
        self.group_words[entry >> 5] = (word & ~(3 << shift)) | (group << shift)

    def load_knots(self, knot_value):
        """Fill every word from knot_value(plane, cal_set, k, a), copies alike."""
        for word in range(KNOT_WORDS):
            plane, cal_set, k, w = split_knot_word_address(word)
            knots = [knot_value(plane, cal_set, k, w + j) for j in range(4)]
            self.write_knot_word(word, pack_knots(knots, self.knot_width))

    def group(self, sensor, tile):
        if tile >= TILES:
            return 0
        entry = group_entry(sensor, tile)
        return (self.group_words[entry >> 5] >> (2 * (entry & 31))) & 3

    def knot_window(self, plane, cal_set, k, w):
        word = self.knot_words[knot_word_address(plane, cal_set, k, w)]
        return unpack_knots(word, self.knot_width)

    # Correction

    def evaluate(self, phase, amplitude, cal_set, temp_weight, log_base,
                 log_scale):
        """Correction of one pixel with every intermediate value."""
        s, u = split_phase(phase)
        l = log_amplitude(amplitude)
        x = window_position(l, log_base, log_scale)
        w, v = split_position(x)
        phase_weights = bspline_weights(u)
        amplitude_weights = bspline_weights(v)

        trace = {
            "s": s, "u": u, "l": l, "x": x, "w": w, "v": v,
            "P": phase_weights, "Aw": amplitude_weights,
            "i": [bank_weight_index(b, s) for b in range(BANKS)],
            "k": [bank_knot(b, s) for b in range(BANKS)],
            "row": [bank_row(b, s, cal_set, w) for b in range(BANKS)],
            "c": [], "A": [], "R": [], "M": [], "Q": [], "S": [],
        }

        # Amplitude within each bank, then phase across the banks
        for plane in range(PLANES):
            plane_c, plane_a, plane_r, plane_m, plane_q = [], [], [], [], []
            for bank in range(BANKS):
                c = self.knot_window(plane, cal_set, trace["k"][bank], w)
                A = sum(c[j] * amplitude_weights[j] for j in range(4))
                R = (A + 32) >> 6
                M = R * phase_weights[trace["i"][bank]]
                Q = (M + 4096) >> 13
                plane_c.append(c)
                plane_a.append(A)
                plane_r.append(R)
                plane_m.append(M)
                plane_q.append(Q)
            trace["c"].append(plane_c)
            trace["A"].append(plane_a)
            trace["R"].append(plane_r)
            trace["M"].append(plane_m)
            trace["Q"].append(plane_q)
            trace["S"].append(sum(plane_q))

        # Temperature blend
        S0, S1 = trace["S"]
        E = 256 * S0 + (S1 - S0) * temp_weight
        err = (E + 16384) >> 15

        # Subtraction with saturation
        y = phase - err
        trace["E"] = E
        trace["err"] = err
        trace["y"] = y
        trace["clip"] = 1 if y < 0 or y > 65535 else 0
        trace["out"] = min(max(y, 0), 65535)
        return trace

    def trace(self, beat):
        pixel = unpack_input(beat)
        group = self.group(pixel["sensor"], pixel["tile"])
        cal_set = calibration_set(pixel["sensor"], pixel["freq"], group)
        trace = self.evaluate(pixel["phase"],
                              pixel["amplitude"],
                              cal_set,
                              self.registers[TEMP_WEIGHT[pixel["sensor"]]],
                              self.registers[LOG_BASE],
                              self.registers[LOG_SCALE])
        trace["group"] = group
        trace["set"] = cal_set
        return trace

    def correct(self, beat):
        pixel = unpack_input(beat)
        phase = pixel["phase"]
        clip = 0
        if not passed(self.registers[CONTROL], pixel["flags"]):
            trace = self.trace(beat)
            phase = trace["out"]
            clip = trace["clip"]
        return pack_output(phase, pixel["amplitude"], pixel["freq"],
                           pixel["sensor"], clip, pixel["flags"])
