# ---------------------------------------------------------------
# hlr_model.py  Bit-exact frame-level model of ijssel-hlr
# ---------------------------------------------------------------

from collections import Counter

# ---------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------

U16_MAX = 65535
U32_MAX = (1 << 32) - 1
S17_MIN = -65536
S17_MAX = 65535


def rnd(x, n):
    if n == 0:
        return x
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((half - x) >> n)


def sat(x, lo, hi):
    if x < lo:
        return lo
    if x > hi:
        return hi
    return x


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ---------------------------------------------------------------
# Opponent transform
# ---------------------------------------------------------------

def opponent(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co, cg


def inverse(y, co, cg):
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return r, g, b


# ---------------------------------------------------------------
# Upsampler
# ---------------------------------------------------------------

FULL_SCALE_KNEE = 65535
UNITY_GAIN = 4096


def table_knee(word):
    return sat(rnd(word[1], 16), 0, U16_MAX)


def grid_axis(position, count):
    offset = max(0, position - 64)
    cell = offset >> 7
    first = min(cell, count - 1)
    second = min(first + 1, count - 1)
    weight = offset & 127 if cell < count - 1 else 0
    return first, second, weight


def upsample(table, grid, x, y):
    if grid is None:
        return FULL_SCALE_KNEE, UNITY_GAIN
    nx, ny = grid
    c0, c1, wx = grid_axis(x, nx)
    r0, r1, wy = grid_axis(y, ny)
    w00 = table[r0 * 16 + c0]
    w01 = table[r1 * 16 + c0]
    w10 = table[r0 * 16 + c1]
    w11 = table[r1 * 16 + c1]

    kv0 = table_knee(w00) * (128 - wy) + table_knee(w01) * wy
    kv1 = table_knee(w10) * (128 - wy) + table_knee(w11) * wy
    knee = sat(rnd(kv0 * (128 - wx) + kv1 * wx, 14), 0, U16_MAX)

    gv0 = w00[0] * (128 - wy) + w01[0] * wy
    gv1 = w10[0] * (128 - wy) + w11[0] * wy
    gain = sat(rnd(gv0 * (128 - wx) + gv1 * wx, 14), 0, U16_MAX)
    return knee, gain


# ---------------------------------------------------------------
# Rolloff
# ---------------------------------------------------------------

def rolloff(y, co, cg, knee, gain, curve):
    excess = y - knee if y > knee else 0
    scaled = min(U16_MAX, rnd(excess * gain, 12))
    index = scaled >> 8
    word = curve[index]
    if y <= knee:
        return y, co, cg, index, scaled, None
    if word is None:
        raise ValueError("rolloff curve word %d read before it was written" % index)
    level = word >> 16
    factor = word & 0xFFFF
    y_out = sat(knee + rnd((U16_MAX - knee) * level, 16), 0, U16_MAX)
    co_out = sat(rnd(co * factor, 15), S17_MIN, S17_MAX)
    cg_out = sat(rnd(cg * factor, 15), S17_MIN, S17_MAX)
    return y_out, co_out, cg_out, index, scaled, word


# ---------------------------------------------------------------
# Gamut bisection
# ---------------------------------------------------------------

# Violation mask bits, one per limit that a candidate breaks
R_BELOW, R_ABOVE, G_BELOW, G_ABOVE, B_BELOW, B_ABOVE = (1 << n for n in range(6))


def scaled_chroma(co, cg, m, fraction):
    co_m = sat(rnd(co * m, fraction), S17_MIN, S17_MAX)
    cg_m = sat(rnd(cg * m, fraction), S17_MIN, S17_MAX)
    return co_m, cg_m


def violations(y, co, cg, m, fraction, limits):
    co_m, cg_m = scaled_chroma(co, cg, m, fraction)
    r_m = y - (cg_m >> 1) - (co_m >> 1) + co_m
    g_m = y - (cg_m >> 1) + cg_m
    b_m = y - (cg_m >> 1) - (co_m >> 1)
    (lo_r, hi_r), (lo_g, hi_g), (lo_b, hi_b) = limits
    mask = 0
    if r_m < lo_r:
        mask |= R_BELOW
    if r_m > hi_r:
        mask |= R_ABOVE
    if g_m < lo_g:
        mask |= G_BELOW
    if g_m > hi_g:
        mask |= G_ABOVE
    if b_m < lo_b:
        mask |= B_BELOW
    if b_m > hi_b:
        mask |= B_ABOVE
    return mask


def bisect(y, co, cg, limits, steps):
    """Return (m, co_m, cg_m, trace), trace holding (step, candidate, mask) per evaluation."""
    fraction = steps - 1
    full = 1 << fraction
    mask = violations(y, co, cg, full, fraction, limits)
    trace = [(0, full, mask)]
    m = full if mask == 0 else 0
    for step in range(1, fraction + 1):
        if m >= full:
            break
        candidate = m + (1 << (fraction - step))
        mask = violations(y, co, cg, candidate, fraction, limits)
        trace.append((step, candidate, mask))
        if mask == 0:
            m = candidate
    co_m, cg_m = scaled_chroma(co, cg, m, fraction)
    return m, co_m, cg_m, trace


# ---------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------

def encoder_index(x):
    if x < 512:
        group = 0
        width = 4
    else:
        group = x.bit_length() - 9
        width = group + 3
    index = 32 * group + ((x >> width) & 31)
    offset = (x & ((1 << width) - 1)) << (10 - width)
    return index, offset


def segment_start(index):
    group = index >> 5
    mantissa = index & 31
    if group == 0:
        return mantissa << 4, 4
    width = group + 3
    return (1 << (group + 8)) + (mantissa << width), width


def encode(x, curve):
    index, offset = encoder_index(x)
    word = curve[index]
    if word is None:
        raise ValueError("encoder curve word %d read before it was written" % index)
    total = (word >> 16) * 1024 + signed16(word) * offset
    return sat(rnd(total, 14), 0, 4095), index, offset, total


# ---------------------------------------------------------------
# Pixel path
# ---------------------------------------------------------------

def pixel_path(r, g, b, knee, gain, rolloff_curve, encoder_curves, limits, steps):
    """Every intermediate value of one pixel, from input RGB and the upsampled knee and gain."""
    y, co, cg = opponent(r, g, b)
    y_roll, co_roll, cg_roll, roll_index, scaled, roll_word = rolloff(
        y, co, cg, knee, gain, rolloff_curve)
    m, co_m, cg_m, trace = bisect(y_roll, co_roll, cg_roll, limits, steps)
    linear = [sat(v, 0, U16_MAX) for v in inverse(y_roll, co_m, cg_m)]
    encoded = [encode(v, curve) for v, curve in zip(linear, encoder_curves)]
    return {
        "y": y, "co": co, "cg": cg,
        "knee": knee, "gain": gain,
        "scaled": scaled, "roll_index": roll_index, "roll_word": roll_word,
        "y_roll": y_roll, "co_roll": co_roll, "cg_roll": cg_roll,
        "m": m, "co_m": co_m, "cg_m": cg_m, "trace": trace,
        "linear": linear,
        "code": [e[0] for e in encoded],
        "enc_index": [e[1] for e in encoded],
        "enc_offset": [e[2] for e in encoded],
        "enc_total": [e[3] for e in encoded],
    }


# ---------------------------------------------------------------
# Knee pass
# ---------------------------------------------------------------

def region_maximum(words, columns64, rows64, columns, rows):
    y_max = 0
    m_max = 0
    for j in rows:
        if j >= rows64:
            continue
        for i in columns:
            if i >= columns64:
                continue
            word = words[j * columns64 + i]
            y_max = max(y_max, word & 0xFFFF)
            m_max = max(m_max, word >> 16)
    return y_max, m_max


def gain_of(headroom):
    if headroom <= 0:
        return U16_MAX
    return min(U16_MAX, ((1 << 29) + headroom) // (2 * headroom))


def knee_word(yo, mo, yp, mp, ratio, minimum, blend, smooth, state, load):
    """Return (G, S', details) for one 128 x 128 region."""
    yb = sat(yo + rnd((yp - yo) * blend, 16), 0, U16_MAX)
    mb = sat(mo + rnd((mp - mo) * blend, 16), 0, U16_MAX)
    target = sat(max(minimum, rnd(yb * ratio, 16)), 0, U16_MAX)
    if load:
        new_state = target << 16
    else:
        new_state = sat(state + rnd(((target << 16) - state) * smooth, 16), 0, U32_MAX)
    knee = sat(rnd(new_state, 16), 0, U16_MAX)
    ceiling = min(U16_MAX, yb + rnd(mb, 1))
    headroom = ceiling - knee
    gain = gain_of(headroom)
    details = {"yo": yo, "mo": mo, "yp": yp, "mp": mp, "yb": yb, "mb": mb,
               "target": target, "knee": knee, "ceiling": ceiling,
               "headroom": headroom, "gain": gain, "state": new_state,
               "target_is_min": minimum > rnd(yb * ratio, 16)}
    return gain, new_state, details


def knee_pass(words, width, height, registers, table, load):
    """Compute every knee table word from a frame's statistics words.

    words maps a bank address to {Mmax, Ymax}. Returns (grid, new words, details).
    """
    columns64 = -(-width // 64)
    rows64 = -(-height // 64)
    nx = -(-width // 128)
    ny = -(-height // 128)
    ratio, minimum, blend, smooth = registers
    written = {}
    details = {}
    for q in range(ny):
        for p in range(nx):
            yo, mo = region_maximum(words, columns64, rows64,
                                    (2 * p, 2 * p + 1), (2 * q, 2 * q + 1))
            big_p = p >> 1
            big_q = q >> 1
            yp, mp = region_maximum(words, columns64, rows64,
                                    range(4 * big_p, 4 * big_p + 4),
                                    range(4 * big_q, 4 * big_q + 4))
            address = q * 16 + p
            state = None if load else table[address][1]
            gain, new_state, detail = knee_word(yo, mo, yp, mp, ratio, minimum,
                                                blend, smooth, state, load)
            written[address] = (gain, new_state)
            details[(p, q)] = detail
    return (nx, ny), written, details


# ---------------------------------------------------------------
# Register map
# ---------------------------------------------------------------

ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
FRAME_SIZE = 0x000C
KNEE_RATIO = 0x0010
KNEE_MIN = 0x0014
BLEND = 0x0018
SMOOTH = 0x001C
LIMIT_R = 0x0020
LIMIT_G = 0x0024
LIMIT_B = 0x0028
FRAME_COUNT = 0x002C

ROLLOFF_CURVE = 0x1000
ENC_CURVE_R = 0x2000
ENC_CURVE_G = 0x3000
ENC_CURVE_B = 0x4000
CURVE_BASES = (ROLLOFF_CURVE, ENC_CURVE_R, ENC_CURVE_G, ENC_CURVE_B)

RESET_VALUES = {
    CTRL:       0x00000001,
    KNEE_RATIO: 0x0000C000,
    KNEE_MIN:   0x00004000,
    BLEND:      0x00004000,
    SMOOTH:     0x00004000,
    LIMIT_R:    0xFFFF0000,
    LIMIT_G:    0xFFFF0000,
    LIMIT_B:    0xFFFF0000,
}

WRITABLE_BITS = {
    CTRL:       0x00000001,
    KNEE_RATIO: 0x0000FFFF,
    KNEE_MIN:   0x0000FFFF,
    BLEND:      0x0000FFFF,
    SMOOTH:     0x0000FFFF,
    LIMIT_R:    0xFFFFFFFF,
    LIMIT_G:    0xFFFFFFFF,
    LIMIT_B:    0xFFFFFFFF,
}

READ_ONLY = (ID, FRAME_SIZE, FRAME_COUNT)

MAX_WIDTH = 1920
MAX_HEIGHT = 1088
MIN_SIZE = 64


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


# ---------------------------------------------------------------
# Frame record
# ---------------------------------------------------------------

class FrameRecord:
    """What one frame did: geometry, statistics, pass and coverage counts."""

    def __init__(self, index, bank, first_output):
        self.index = index
        self.bank = bank
        self.first_output = first_output
        self.output_count = 0
        self.width = None
        self.height = None
        self.geometry_error = False
        self.region_maxima = None
        self.pass_ran = False
        self.pass_loaded = False
        self.pass_grid = None
        self.pass_registers = None
        self.pass_words = None
        self.pass_details = None
        self.used_grid = None
        self.pass_allowed = False
        self.coverage = Counter()

        # Position and line tracking while the frame streams
        self.x = 0
        self.y = 0
        self.line_length = 0
        self.lines = 0
        self.maxima = {}


# ---------------------------------------------------------------
# Block model
# ---------------------------------------------------------------

class HlrModel:
    """Frame-level model: register and curve writes, then a stream of pixels."""

    def __init__(self, bisect_steps=8):
        self.bisect_steps = bisect_steps
        self.curves = [[None] * 256 for _ in CURVE_BASES]
        self.banks = [[None] * 512, [None] * 512]
        self.table = [None] * 256
        self.reset()

    # -----------------------------------------------------------
    # Core reset
    # -----------------------------------------------------------

    def reset(self):
        """Core reset: registers and frame state restart, SRAM contents are kept."""
        self.registers = dict(RESET_VALUES)
        self.geometry_error_flag = False
        self.pass_done = False
        self.frame_size = 0
        self.frame_count = 0
        self.grid = None
        self.bank = 0
        self.ended_frames = 0
        self.frames = []
        self.outputs = []
        self.current = None

    # -----------------------------------------------------------
    # AXI access
    # -----------------------------------------------------------

    def curve_slot(self, address):
        for number, base in enumerate(CURVE_BASES):
            if base <= address <= base + 0x3FC:
                return number, (address - base) >> 2
        return None

    def write(self, address, data, strobe=0xF):
        """AXI write, returns 'OKAY' or 'SLVERR'."""
        if address & 3 or address > 0x7FFF:
            return "SLVERR"
        mask = strobe_mask(strobe)
        slot = self.curve_slot(address)
        if slot is not None:
            number, index = slot
            old = self.curves[number][index]
            if old is None:
                if mask != 0xFFFFFFFF:
                    raise ValueError("partial write to an unknown curve word")
                old = 0
            self.curves[number][index] = (old & ~mask | data & mask) & 0xFFFFFFFF
            return "OKAY"
        if address in WRITABLE_BITS:
            old = self.registers[address]
            self.registers[address] = (old & ~mask | data & mask) & WRITABLE_BITS[address]
            return "OKAY"
        if address == STATUS:
            if data & mask & 1:
                self.geometry_error_flag = False
            return "OKAY"
        if address in READ_ONLY:
            return "OKAY"
        return "SLVERR"

    def read(self, address):
        """AXI read, returns (data, 'OKAY' or 'SLVERR'); an unknown curve word reads None."""
        if address & 3 or address > 0x7FFF:
            return 0, "SLVERR"
        slot = self.curve_slot(address)
        if slot is not None:
            number, index = slot
            return self.curves[number][index], "OKAY"
        if address in WRITABLE_BITS:
            return self.registers[address], "OKAY"
        if address == ID:
            return 0x484C5200 | self.bisect_steps, "OKAY"
        if address == STATUS:
            return int(self.geometry_error_flag) | int(self.pass_done) << 2, "OKAY"
        if address == FRAME_SIZE:
            return self.frame_size, "OKAY"
        if address == FRAME_COUNT:
            return self.frame_count, "OKAY"
        return 0, "SLVERR"

    def limits(self):
        result = []
        for address in (LIMIT_R, LIMIT_G, LIMIT_B):
            value = self.registers[address]
            result.append((value & 0xFFFF, value >> 16))
        return tuple(result)

    # -----------------------------------------------------------
    # Pixel stream
    # -----------------------------------------------------------

    def start_frame(self):
        frame = FrameRecord(self.ended_frames, self.bank, len(self.outputs))
        frame.used_grid = self.grid
        frame.pass_allowed = self.ended_frames > 0
        self.current = frame
        self.frames.append(frame)

    def push(self, r, g, b, eol, eof):
        """One input pixel; returns the output pixel (R, G, B, eol, eof), 12 bits each."""
        if self.current is None:
            self.start_frame()
        frame = self.current
        x = min(frame.x, MAX_WIDTH - 1)
        y = min(frame.y, MAX_HEIGHT - 1)

        knee, gain = upsample(self.table, self.grid, x, y)
        limits = self.limits()
        path = pixel_path(r, g, b, knee, gain, self.curves[0], self.curves[1:],
                          limits, self.bisect_steps)
        self.collect(frame.coverage, path, x, y)

        # Statistics
        magnitude = min(U16_MAX, max(abs(path["co"]), abs(path["cg"])))
        key = (x >> 6, y >> 6)
        found = frame.maxima.get(key)
        if found is None:
            frame.maxima[key] = (magnitude, path["y"])
        else:
            frame.maxima[key] = (max(found[0], magnitude), max(found[1], path["y"]))

        # Geometry
        frame.line_length += 1
        if eol:
            if frame.width is None:
                frame.width = frame.line_length
            elif frame.line_length != frame.width:
                frame.geometry_error = True
            frame.lines += 1
            frame.line_length = 0
            frame.x = 0
            frame.y += 1
        else:
            frame.x += 1

        output = tuple(path["code"]) + (bool(eol), bool(eof))
        self.outputs.append(output)
        frame.output_count += 1
        if eof:
            if not eol:
                frame.geometry_error = True
                if frame.width is None:
                    frame.width = frame.line_length
                frame.lines += 1
            self.end_frame()
        return output

    def stream(self, pixels):
        """Push (R, G, B, eol, eof) tuples, return the output tuples."""
        return [self.push(*pixel) for pixel in pixels]

    # -----------------------------------------------------------
    # End of frame
    # -----------------------------------------------------------

    def end_frame(self):
        frame = self.current
        self.current = None
        frame.height = frame.lines
        width = frame.width
        height = frame.height
        if not (MIN_SIZE <= width <= MAX_WIDTH and MIN_SIZE <= height <= MAX_HEIGHT):
            frame.geometry_error = True

        self.frame_size = min(width, 2047) | min(height, 2047) << 16
        self.frame_count = (self.frame_count + 1) & U32_MAX
        self.ended_frames += 1
        if frame.geometry_error:
            self.geometry_error_flag = True
        else:
            frame.region_maxima = dict(frame.maxima)
            self.store_statistics(frame)

        run = (self.registers[CTRL] & 1) and not frame.geometry_error and frame.pass_allowed
        if run:
            self.run_pass(frame)
        self.bank ^= 1

    def store_statistics(self, frame):
        columns64 = -(-frame.width // 64)
        bank = self.banks[frame.bank]
        for (i, j), (m_max, y_max) in frame.maxima.items():
            bank[j * columns64 + i] = m_max << 16 | y_max

    def run_pass(self, frame):
        registers = tuple(self.registers[a] for a in (KNEE_RATIO, KNEE_MIN, BLEND, SMOOTH))
        nx = -(-frame.width // 128)
        ny = -(-frame.height // 128)
        load = self.grid is None or self.grid != (nx, ny)
        grid, written, details = knee_pass(self.banks[frame.bank], frame.width, frame.height,
                                           registers, self.table, load)
        for address, word in written.items():
            self.table[address] = word
        self.grid = grid
        self.pass_done = True
        frame.pass_ran = True
        frame.pass_loaded = load
        frame.pass_grid = grid
        frame.pass_registers = registers
        frame.pass_words = written
        frame.pass_details = details
        coverage = frame.coverage
        for detail in details.values():
            coverage["pass_words"] += 1
            if detail["target_is_min"]:
                coverage["pass_target_min"] += 1
            if detail["headroom"] <= 0:
                coverage["pass_gain_no_headroom"] += 1
            elif detail["headroom"] < 4097:
                coverage["pass_gain_clamped"] += 1
            else:
                coverage["pass_gain_divided"] += 1
            if detail["yp"] != detail["yo"] or detail["mp"] != detail["mo"]:
                coverage["pass_parent_differs"] += 1

    # -----------------------------------------------------------
    # Coverage counts
    # -----------------------------------------------------------

    def collect(self, coverage, path, x, y):
        coverage["pixels"] += 1
        if self.grid is not None:
            for axis, position, count in (("x", x, self.grid[0]), ("y", y, self.grid[1])):
                offset = max(0, position - 64)
                if (offset >> 7) < count - 1:
                    weight = offset & 127
                    for bit in range(7):
                        if weight >> bit & 1:
                            coverage[("up_weight_bit", axis, bit)] += 1
                elif offset > 128 * (count - 1):
                    coverage[("up_clamp", axis)] += 1

        word = path["roll_word"]
        if word is not None:
            coverage["roll_active"] += 1
            coverage[("roll_index", path["roll_index"])] += 1
            if path["scaled"] == U16_MAX:
                coverage["roll_scaled_sat"] += 1
            factor = word & 0xFFFF
            if factor > 32768:
                coverage["roll_boost"] += 1
            for value in (path["co"], path["cg"]):
                if not S17_MIN <= rnd(value * factor, 15) <= S17_MAX:
                    coverage["roll_chroma_sat"] += 1

        full = 1 << (self.bisect_steps - 1)
        m = path["m"]
        if m == full:
            coverage["bis_full"] += 1
        elif m == 0:
            coverage["bis_zero"] += 1
        else:
            coverage["bis_partial"] += 1
        for step, candidate, mask in path["trace"]:
            coverage[("bis_step", step, mask == 0)] += 1
            for bit in range(6):
                if mask >> bit & 1:
                    coverage[("bis_bound", bit)] += 1
        if violations(path["y_roll"], 0, 0, 0, 1, self.limits()):
            coverage["bis_zero_infeasible"] += 1

        for lane in range(3):
            index = path["enc_index"][lane]
            coverage[("enc_word", lane, index)] += 1
            code = rnd(path["enc_total"][lane], 14)
            if code > 4095:
                coverage["enc_sat_high"] += 1
            elif code < 0:
                coverage["enc_sat_low"] += 1
            if signed16(self.curves[lane + 1][index]) < 0 and path["enc_offset"][lane]:
                coverage["enc_negative_slope"] += 1
