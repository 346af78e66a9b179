#!/usr/bin/env python3
# ---------------------------------------------------------------
# test_model.py  Self-test of the reference model and cases
# ---------------------------------------------------------------

import itertools
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hlr_model as hm
import make_cases as mc

CORNERS = (0, 1, 2, 255, 256, 32767, 32768, 32769, 65534, 65535)


def reference_rnd(x, n):
    value = Fraction(abs(x), 2 ** n)
    rounded = int(value + Fraction(1, 2))
    return rounded if x >= 0 else -rounded


def flat_frame(width, height, value=(1000, 1000, 1000)):
    return mc.flagged([[value] * width for _ in range(height)])


def loaded_model(**registers):
    model = hm.HlrModel()
    for address, data in mc.setup_writes(mc.rolloff_curve(0.5, 1.5, 1.0, 0.45, 1.5),
                                         *[mc.encoder_curve(mc.linear_code(1.0, 0))] * 3,
                                         registers):
        assert model.write(address, data) == "OKAY"
    return model


# ---------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------

def test_rounding():
    assert [hm.rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, -1, 0, 1, 1, 2]
    assert [hm.rnd(v, 2) for v in (-6, -5, 5, 6, 7)] == [-2, -1, 1, 2, 2]
    rng = random.Random(1)
    for _ in range(20000):
        n = rng.randrange(1, 30)
        x = rng.randrange(-2 ** 40, 2 ** 40)
        assert hm.rnd(x, n) == reference_rnd(x, n)
    assert hm.sat(-5, 0, 9) == 0 and hm.sat(12, 0, 9) == 9 and hm.sat(4, 0, 9) == 4


# ---------------------------------------------------------------
# Opponent transform
# ---------------------------------------------------------------

def check_round_trip(r, g, b):
    y, co, cg = hm.opponent(r, g, b)
    assert 0 <= y <= 65535
    assert -65536 <= co <= 65535 and -65536 <= cg <= 65535
    assert 0 <= b + (co >> 1) <= 65535
    assert hm.inverse(y, co, cg) == (r, g, b)


def test_opponent_inverse():
    for r, g, b in itertools.product(CORNERS, repeat=3):
        check_round_trip(r, g, b)
    rng = random.Random(2)
    for _ in range(50000):
        check_round_trip(rng.randrange(65536), rng.randrange(65536), rng.randrange(65536))


# ---------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------

def test_encoder_reaches_every_word():
    seen = set()
    previous = -1
    for x in range(65536):
        index, offset = hm.encoder_index(x)
        start, width = hm.segment_start(index)
        assert start <= x < start + (1 << width)
        assert offset == (x - start) << (10 - width) and 0 <= offset < 1024
        assert index >= previous
        previous = index
        seen.add(index)
    assert seen == set(range(256))
    assert hm.encoder_index(65535)[0] == 255


def test_encoder_identity_curve():
    curve = mc.encoder_curve(mc.linear_code(1.0, 0))
    for x in range(65536):
        code = hm.encode(x, curve)[0]
        assert code == min(4095, hm.rnd(x, 4)), x


def test_encoder_negative_slope_and_clamp():
    curve = [0] * 256
    curve[0] = 40 << 16 | (-64 & 0xFFFF)
    curve[255] = 65535 << 16 | 2048
    assert hm.encode(0, curve)[0] == 3
    assert hm.encode(15, curve)[0] == 0
    assert hm.encode(65535, curve)[0] == 4095


# ---------------------------------------------------------------
# Rolloff and bisection
# ---------------------------------------------------------------

def test_rolloff_inactive_at_and_below_knee():
    curve = [0x80004000] * 256
    assert hm.rolloff(1000, 500, -500, 1000, 4096, curve)[:3] == (1000, 500, -500)
    y, co, cg = hm.rolloff(3000, 501, -501, 1000, 4096, curve)[:3]
    assert y == 1000 + hm.rnd(64535 * 0x8000, 16)
    assert (co, cg) == (hm.rnd(501 * 0x4000, 15), hm.rnd(-501 * 0x4000, 15)) == (251, -251)


def test_bisection_full_range_keeps_chroma():
    rng = random.Random(3)
    limits = ((0, 65535),) * 3
    for _ in range(5000):
        y, co, cg = hm.opponent(rng.randrange(65536), rng.randrange(65536), rng.randrange(65536))
        m, co_m, cg_m, _ = hm.bisect(y, co, cg, limits, 8)
        assert (m, co_m, cg_m) == (128, co, cg)


def test_bisection_finds_largest_scale():
    rng = random.Random(4)
    for steps in (6, 8, 10):
        fraction = steps - 1
        full = 1 << fraction
        for _ in range(3000):
            y, co, cg = hm.opponent(rng.randrange(65536), rng.randrange(65536), rng.randrange(65536))
            bounds = []
            for _ in range(3):
                low = rng.choice((0, rng.randrange(4096)))
                bounds.append((low, rng.randrange(low, 65536)))
            limits = tuple(bounds)
            m, co_m, cg_m, trace = hm.bisect(y, co, cg, limits, steps)
            feasible = [hm.violations(y, co, cg, k, fraction, limits) == 0 for k in range(full + 1)]
            assert len(trace) == (1 if m == full else fraction + 1)
            assert m == 0 or feasible[m]
            if feasible[full]:
                assert m == full
            else:
                # Feasible values form 0 .. k - 1, so bisection must land on k - 1
                k = feasible.index(False)
                if not any(feasible[k:]):
                    assert m == max(k - 1, 0)
            r, g, b = hm.inverse(y, co_m, cg_m)
            if m:
                assert all(lo <= v <= hi for v, (lo, hi) in zip((r, g, b), limits))


# ---------------------------------------------------------------
# Knee pass and upsampler
# ---------------------------------------------------------------

def test_gain_rounding():
    assert hm.gain_of(0) == 65535 and hm.gain_of(-7) == 65535
    for headroom in range(1, 65536):
        exact = Fraction(2 ** 28, headroom)
        assert hm.gain_of(headroom) == min(65535, int(exact + Fraction(1, 2)))


def test_knee_word_by_hand():
    gain, state, detail = hm.knee_word(30000, 8000, 50000, 9000, 0xC000, 0x4000, 0x4000,
                                       0x4000, None, True)
    assert detail["yb"] == 35000 and detail["mb"] == 8250
    assert detail["target"] == 26250 and state == 26250 << 16
    assert detail["ceiling"] == 39125 and detail["headroom"] == 12875
    assert gain == 20849
    gain, state, detail = hm.knee_word(30000, 8000, 50000, 9000, 0xC000, 0x4000, 0x4000,
                                       0x4000, 20000 << 16, False)
    assert state == (20000 << 16) + hm.rnd((6250 << 16) * 0x4000, 16)
    assert detail["knee"] == 21563
    gain, state, detail = hm.knee_word(1000, 200, 1000, 200, 0xC000, 0x4000, 0x4000,
                                       0x4000, None, True)
    assert detail["target"] == 0x4000 and detail["target_is_min"] and gain == 65535


def test_upsampler_grid_points_and_clamp():
    assert hm.upsample([None] * 256, None, 10, 10) == (65535, 4096)
    rng = random.Random(5)
    table = [(rng.randrange(65536), rng.randrange(1 << 32)) for _ in range(256)]
    nx, ny = 3, 2
    for c in range(nx):
        for r in range(ny):
            word = table[r * 16 + c]
            assert hm.upsample(table, (nx, ny), 128 * c + 64, 128 * r + 64) == \
                (hm.table_knee(word), word[0])
    corner = table[1 * 16 + 2]
    for x, y in ((320, 192), (1919, 1087), (400, 250)):
        assert hm.upsample(table, (nx, ny), x, y) == (hm.table_knee(corner), corner[0])
    left = table[0]
    for x, y in ((0, 0), (64, 10), (20, 64)):
        assert hm.upsample(table, (nx, ny), x, y) == (hm.table_knee(left), left[0])


# ---------------------------------------------------------------
# Frame behaviour
# ---------------------------------------------------------------

def test_pass_rule_and_registers():
    model = loaded_model()
    bright = mc.flagged([[(60000, 50000, 40000)] * 64 for _ in range(64)])
    out0 = model.stream(bright)
    assert not model.frames[0].pass_ran and model.grid is None
    out1 = model.stream(bright)
    assert out0 == out1
    assert model.frames[1].pass_ran and model.frames[1].pass_loaded
    out2 = model.stream(bright)
    assert out2 != out1
    assert model.frames[2].pass_ran and not model.frames[2].pass_loaded
    assert model.read(hm.FRAME_COUNT) == (3, "OKAY")
    assert model.read(hm.FRAME_SIZE) == (64 | 64 << 16, "OKAY")
    assert model.read(hm.STATUS) == (4, "OKAY")
    assert out2[-1][3:] == (True, True) and out2[63][3:] == (True, False)


def test_geometry_errors():
    model = loaded_model()
    model.stream(flat_frame(64, 64))
    rows = [[(1000, 1000, 1000)] * 64 for _ in range(64)]
    rows[5] = rows[5][:63]
    model.stream(mc.flagged(rows))
    assert model.frames[1].geometry_error and not model.frames[1].pass_ran
    assert model.read(hm.STATUS)[0] & 1 and model.grid is None
    assert model.read(hm.FRAME_SIZE)[0] == 64 | 64 << 16
    model.write(hm.STATUS, 1)
    assert model.read(hm.STATUS)[0] & 1 == 0

    # The erroneous frame's end of frame still enables the next pass
    model.stream(flat_frame(64, 64))
    assert model.frames[2].pass_ran and model.frames[2].pass_loaded
    for width, height in ((63, 64), (64, 63), (1921, 1)):
        model.stream(flat_frame(width, height))
        assert model.frames[-1].geometry_error
    pixels = flat_frame(64, 64)
    pixels[-1] = pixels[-1][:3] + (False, True)
    model.stream(pixels)
    assert model.frames[-1].geometry_error and not model.frames[-1].pass_ran

    # A grid change loads, the same grid smooths
    model.stream(flat_frame(129, 64))
    assert model.frames[-1].pass_loaded and model.grid == (2, 1)
    model.stream(flat_frame(192, 100))
    assert not model.frames[-1].pass_loaded


def test_pass_disabled():
    model = loaded_model(**{})
    model.write(hm.CTRL, 0)
    for _ in range(3):
        model.stream(flat_frame(64, 64))
    assert not any(frame.pass_ran for frame in model.frames)
    assert model.read(hm.STATUS)[0] == 0


def test_register_map():
    model = hm.HlrModel()
    assert model.read(hm.ID) == (0x484C5208, "OKAY")
    assert hm.HlrModel(6).read(hm.ID)[0] == 0x484C5206
    for address, value in hm.RESET_VALUES.items():
        assert model.read(address) == (value, "OKAY")
    assert model.write(0x0002, 1) == "SLVERR"
    assert model.read(0x0030) == (0, "SLVERR")
    assert model.read(0x1400) == (0, "SLVERR")
    assert model.write(0x8000, 1) == "SLVERR"
    model.write(hm.KNEE_RATIO, 0xFFFF1234)
    assert model.read(hm.KNEE_RATIO)[0] == 0x1234
    model.write(hm.LIMIT_R, 0xAABBCCDD, strobe=0b0101)
    assert model.read(hm.LIMIT_R)[0] == 0xFFBB00DD
    model.write(0x2000, 0x12345678)
    model.write(0x2000, 0xFFFFFFFF, strobe=0b0010)
    assert model.read(0x2000)[0] == 0x1234FF78
    assert model.write(hm.ID, 0) == "OKAY" and model.read(hm.ID)[0] == 0x484C5208


def test_reset_restarts_and_keeps_curves():
    writes, frames = mc.case_gamut()
    first, _ = mc.run_case(writes, frames)
    model = first
    model.reset()
    assert model.read(hm.FRAME_COUNT)[0] == 0 and model.grid is None
    assert model.read(0x2000)[0] == writes[256][1]
    for address, data in writes:
        model.write(address, data)
    outputs = []
    for pixels in frames:
        outputs.extend(model.stream(pixels))
    second, _ = mc.run_case(writes, frames)
    assert outputs == second.outputs


def test_mid_frame_reset():
    writes, frames = mc.case_gamut()
    model = hm.HlrModel()
    for address, data in writes:
        model.write(address, data)
    model.stream(frames[0][:1000])
    model.reset()
    for address, data in writes:
        model.write(address, data)
    for pixels in frames:
        model.stream(pixels)
    clean, _ = mc.run_case(writes, frames)
    assert model.outputs == clean.outputs


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------

class MergingModel(hm.HlrModel):
    """Statistics merged with the old bank content, the fault that darkbright must expose."""

    def store_statistics(self, frame):
        columns64 = -(-frame.width // 64)
        bank = self.banks[frame.bank]
        for (i, j), (m_max, y_max) in frame.maxima.items():
            old = bank[j * columns64 + i] or 0
            bank[j * columns64 + i] = max(old >> 16, m_max) << 16 | max(old & 0xFFFF, y_max)


def test_darkbright_exposes_stale_statistics():
    writes, frames = mc.case_darkbright()
    clean, _ = mc.run_case(writes, frames)
    merging = MergingModel()
    for address, data in writes:
        merging.write(address, data)
    for pixels in frames:
        merging.stream(pixels)
    start = clean.frames[3].first_output
    differing = sum(1 for a, b in zip(clean.outputs[start:], merging.outputs[start:]) if a != b)
    assert clean.outputs[:start] == merging.outputs[:start]
    assert differing > 500, differing


def test_gamut_pixel():
    writes, frames = mc.case_gamut()
    model, seen = mc.run_case(writes, frames)
    assert mc.gamut_check(model, seen)


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//") and "model/make_cases.py" in lines[0]
    return lines[1:]


def test_committed_cases_match_generator():
    for name, build in mc.CASES.items():
        folder = os.path.join(mc.REPOSITORY, "tests", "cases", name)
        writes, frames = build()
        model, _ = mc.run_case(writes, frames, mc.package_bisect_steps())
        expected = ["%010x" % (eof << 37 | eol << 36 | r << 24 | g << 12 | b)
                    for r, g, b, eol, eof in model.outputs]
        assert read_hex(os.path.join(folder, "expected.hex")) == expected, name
        pixels = [p for frame in frames for p in frame]
        assert read_hex(os.path.join(folder, "counts.hex")) == ["%08x" % len(pixels)] * 2
        assert len(read_hex(os.path.join(folder, "frames.hex"))) == len(pixels)
        setup = read_hex(os.path.join(folder, "setup.hex"))
        assert setup[-1] == "ffff00000000" and len(setup) == len(writes) + 1
        assert len(read_hex(os.path.join(folder, "blank.hex"))) == len(frames)


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
