#!/usr/bin/env python3
# ==========================================================================
# test_model.py: unit tests of the rxbf_slice reference model
# ==========================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rxbf_model as model

PSUM_MODULUS = 1 << model.PSUM_BITS


# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

def butterworth_highpass(corner, rate=100e6):
    k = math.tan(math.pi * corner / rate)
    norm = 1 + math.sqrt(2) * k + k * k
    return (round(2 * (k * k - 1) / norm * 4096), round((1 - math.sqrt(2) * k + k * k) / norm * 4096))


def feedback_gain(a1, a2, length=20000):
    # Sum of |g[n]| for 1 / (1 + a1 z^-1 + a2 z^-2)
    g1 = g2 = 0.0
    total = 0.0
    for index in range(length):
        g = (1.0 if index == 0 else 0.0) - a1 * g1 - a2 * g2
        total += abs(g)
        g2, g1 = g1, g
    return total


def feed(slice_model, channel, values, first_start=True):
    for index, value in enumerate(values):
        samples = [(0, 0, 0), (0, 0, 0)]
        samples[channel] = (1, 1 if (first_start and index == 0) else 0, value & 0xFFF)
        slice_model.step(samples=samples)


def column(word, index):
    return (word >> (model.PSUM_BITS * index)) & model.PSUM_MASK


def psum(columns):
    word = 0
    for index, value in enumerate(columns):
        word |= (value % PSUM_MODULUS) << (model.PSUM_BITS * index)
    return word


def stream(increments):
    word = 0
    for distance, step in increments.items():
        word |= step << (2 * distance)
    return word


# --------------------------------------------------------------------------
# Filter against the transfer function
# --------------------------------------------------------------------------

def check_filter_against_float(corner, amplitude, seed):
    a1, a2 = butterworth_highpass(corner)
    rng = random.Random(seed)
    inputs = [round(rng.uniform(-amplitude, amplitude)) for _ in range(3000)]

    channel_filter = model.HighPassFilter()
    channel_filter.pending = (a1, a2)
    fixed = [channel_filter.take(value, index == 0) for index, value in enumerate(inputs)]

    # Direct evaluation of (1 - z^-1)^2 / (1 + a1 z^-1 + a2 z^-2)
    c1, c2 = a1 / 4096, a2 / 4096
    x1 = x2 = y1 = y2 = 0.0
    floating = []
    for value in inputs:
        y = value - 2 * x1 + x2 - c1 * y1 - c2 * y2
        floating.append(y)
        x2, x1 = x1, value
        y2, y1 = y1, y

    # Half-up rounding of the state adds at most 1/2 LSB of w (1/8 of an
    # output LSB) per step, shaped by the feedback; the output adds 1/2 LSB
    bound = 0.5 * feedback_gain(c1, c2) / 4 + 0.5
    worst = max(abs(f - y) for f, y in zip(fixed, floating))
    assert max(abs(y) for y in floating) < 2000, "test input saturates"
    assert worst <= bound, "corner %g: error %.2f above bound %.2f" % (corner, worst, bound)
    return worst, bound


def test_filter_matches_transfer_function():
    worst, bound = check_filter_against_float(10e6, 400, 1)
    assert bound < 2.0
    worst, bound = check_filter_against_float(1e6, 400, 2)
    assert worst > 1.0, "dead band of the low corner not seen"


def test_filter_saturation_and_rounding():
    # a1 = -2, a2 = 1 cancels the zeros exactly, so y = x from a zero state
    channel_filter = model.HighPassFilter()
    channel_filter.pending = (-8192, 4096)
    values = [0, 5, -7, 2047, -2048, 1000, 3]
    assert [channel_filter.take(value, index == 0) for index, value in enumerate(values)] == values

    # Zero coefficients give y = sat12(x - 2 x1 + x2)
    channel_filter = model.HighPassFilter()
    outputs = [channel_filter.take(value, False) for value in (2047, -2048, 2047, 0)]
    assert outputs == [2047, -2048, 2047, -2048]
    assert channel_filter.w1 == -24568 and channel_filter.w2 == 32760

    # a1 = -2 alone doubles the state each step until sat16 holds it
    channel_filter = model.HighPassFilter()
    channel_filter.pending = (-8192, 0)
    outputs = [channel_filter.take(2047, index == 0) for index in range(6)]
    assert outputs == [2047] * 6
    assert channel_filter.w2 == 32767 and channel_filter.w1 == 32767

    # Half up in both roundings: +0.5 goes to 1 and -0.5 to 0
    channel_filter = model.HighPassFilter()
    channel_filter.active = (-2048, 0)
    for state, expected in ((1, 1), (-1, 0), (3, 2), (-3, -1)):
        channel_filter.clear()
        channel_filter.w1 = state
        channel_filter.take(0, False)
        assert channel_filter.w1 == expected

    # State 2 and -2 (half an output count) give outputs 1 and 0
    for state, expected in ((4, 1), (-4, 0), (12, 2), (-12, -1)):
        channel_filter.clear()
        channel_filter.w1 = state
        assert channel_filter.take(0, False) == expected


def test_coefficients_switch_at_record_start():
    channel_filter = model.HighPassFilter()
    channel_filter.pending = (100, 200)
    channel_filter.take(50, False)
    assert channel_filter.active == (0, 0)
    channel_filter.take(50, True)
    assert channel_filter.active == (100, 200)
    channel_filter.pending = (300, 400)
    channel_filter.take(50, False)
    assert channel_filter.active == (100, 200)


# --------------------------------------------------------------------------
# Record banks (ping-pong rules)
# --------------------------------------------------------------------------

def start_pass(slice_model):
    slice_model.idle(10)
    assert slice_model.write(model.CTRL, 1)


def test_ping_pong_rules():
    slice_model = model.Slice()
    slice_model.write(model.GEOM, 0 | 32 << 16)
    slice_model.write(model.COEF0, (-8192 & 0x3FFF) | 4096 << 16)
    banks = slice_model.banks[0]
    assert banks.newest == 1 and banks.complete == [False, False]
    assert slice_model.status_word() == 0

    # First record goes to bank 0 and becomes the newest
    slice_model.idle(20)
    feed(slice_model, 0, [1] * 1024)
    assert banks.complete == [True, False] and banks.newest == 0
    assert slice_model.status_word() == 1 << model.RECORD0

    # Outside a pass: the other bank, cut short and restarted in the same bank
    feed(slice_model, 0, [2] * 300)
    assert banks.write_bank == 1
    feed(slice_model, 0, [3] * 100)
    assert banks.write_bank == 1 and banks.newest == 0
    assert banks.samples[0][:3] == [1, 1, 1]

    # A pass reads the newest bank; the writer keeps to the other one
    start_pass(slice_model)
    assert slice_model.pass_bank == [0, 1]
    assert slice_model.status_word() & (1 << model.EMPTY1)
    feed(slice_model, 0, [4] * 1024)
    assert banks.newest == 1 and banks.complete == [True, True]

    # Start into the newest bank during the pass moves the pointer back
    feed(slice_model, 0, [5] * 10)
    assert banks.write_bank == 1 and banks.newest == 0
    assert banks.complete == [True, False]
    assert slice_model.status_word() & (1 << model.RECORD0)
    assert banks.samples[0][0] == 1

    # Stop; a record never read survives one start outside a pass
    assert slice_model.write(model.CTRL, 4)
    slice_model.idle(40)
    feed(slice_model, 0, [6] * 1024)
    assert banks.newest == 1 and banks.samples[1][0] == 6
    feed(slice_model, 0, [7] * 10)
    assert banks.write_bank == 0 and banks.newest == 1


def test_complete_window_is_unspecified():
    slice_model = model.Slice()
    slice_model.idle(20)
    feed(slice_model, 0, [0] * 1024)
    slice_model.idle(3)
    try:
        slice_model.write(model.CTRL, 1)
    except model.Unspecified:
        return
    raise AssertionError("START 3 cycles after a record completed was accepted")


# --------------------------------------------------------------------------
# Two rows worked by hand
# --------------------------------------------------------------------------

def test_two_row_pass():
    slice_model = model.Slice(window_depth=12)

    # Channel 0 at column 0 (distance = column), channel 1 out of reach
    assert slice_model.write(model.COEF0, (-8192 & 0x3FFF) | 4096 << 16)
    assert slice_model.write(model.ELEM, 0 | 127 << 16)
    assert slice_model.write(model.GEOM, 0 | 32 << 16)
    assert slice_model.write(model.APER, 1 | 0 << 16)
    assert slice_model.write(model.STEER, 0)
    for distance, weight, start in ((0, 3, 5), (1, 2, 7), (2, 255, 40), (5, 9, 100)):
        assert slice_model.write(model.WEIGHT + 4 * distance, weight)
        assert slice_model.write(model.START + 4 * distance, start)

    # With a1 = -2 and a2 = 1 the record holds x[k] = k - 500
    slice_model.idle(20)
    feed(slice_model, 0, [k - 500 for k in range(1024)])
    slice_model.idle(10)
    assert slice_model.write(model.CTRL, 1)
    slice_model.idle(64)

    # Column 3 (START 0, weight 0) holds lane 0's base at 0, so column 2 at
    # p = 41 is outside the window; row 0: p = 6, 9; row 1: p = 9, 9
    rows = [stream({0: 1, 1: 2, 2: 1, 5: 3}), stream({0: 3, 1: 0, 2: 0, 5: 1}), 0]
    inputs = [[1000, PSUM_MODULUS - 10, 7, 0, 0, 11, 0, 0], [5, 6, 7, 8, 9, 10, 11, 12], [0] * 8]
    outputs = []
    flags = []
    for cycle in range(16):
        row = rows[cycle] if cycle < 3 else None
        values = inputs[cycle - 8] if 8 <= cycle < 11 else None
        valid, data = slice_model.step(stream=(1, row) if row is not None else (0, 0),
                                       psum=(1, psum(values)) if values else (0, 0))
        flags.append(slice_model.status_word() >> model.WINDOW & 1)
        if valid:
            outputs.append((cycle, data))

    assert [cycle for cycle, _ in outputs] == [11, 12, 13]
    first, second = outputs[0][1], outputs[1][1]

    # Column 2's tap is outside the window but gated until row 2 (threshold
    # 2), so WINDOW is set by row 2 alone
    assert flags[:3] == [0, 0, 1]
    assert column(outputs[2][1], 2) == 0

    # Row 0: distance 1 is outside its aperture (threshold 1), distance 5
    # waits for row 5
    assert column(first, 0) == (1000 + 3 * (6 - 500)) % PSUM_MODULUS
    assert column(first, 1) == PSUM_MODULUS - 10
    assert column(first, 2) == 7
    assert column(first, 5) == 11

    # Row 1: both inside, x[9] = -491
    assert column(second, 0) == (5 + 3 * -491) % PSUM_MODULUS
    assert column(second, 1) == (6 + 2 * -491) % PSUM_MODULUS
    assert column(second, 2) == 7
    assert column(second, 5) == 10
    assert [column(second, index) for index in (3, 4, 6, 7)] == [8, 9, 11, 12]


def test_window_edge():
    for window_depth, expected in ((12, [-490, -479, 0, -490]), (13, [-490, -479, -478, -490])):
        slice_model = model.Slice(window_depth)
        slice_model.write(model.COEF0, (-8192 & 0x3FFF) | 4096 << 16)
        slice_model.write(model.ELEM, 0 | 127 << 16)
        slice_model.write(model.GEOM, 0 | 32 << 16)
        for distance, start in enumerate((10, 21, 22, 10)):
            slice_model.write(model.WEIGHT + 4 * distance, 1)
            slice_model.write(model.START + 4 * distance, start)
        slice_model.idle(20)
        feed(slice_model, 0, [k - 500 for k in range(1024)])
        slice_model.idle(10)
        slice_model.write(model.CTRL, 1)
        slice_model.idle(64)

        # One row with no increment: taps at base, base + 11 and base + 12
        slice_model.step(stream=(1, 0))
        slice_model.idle(7)
        slice_model.step(psum=(1, 0))
        rows = slice_model.idle(3)
        assert len(rows) == 1
        values = [model.signed(column(rows[0], index), model.PSUM_BITS) for index in range(4)]
        assert values == expected, (window_depth, values)
        assert bool(slice_model.status_word() & (1 << model.WINDOW)) == (window_depth == 12)


def test_gap_and_pass_end():
    slice_model = model.Slice()
    slice_model.write(model.GEOM, 1 | 32 << 16)
    slice_model.write(model.CTRL, 1)
    slice_model.idle(64)
    for _ in range(32):
        slice_model.step(stream=(1, 0))
    slice_model.idle(11)
    slice_model.step(stream=(1, 0))
    assert slice_model.stats["rows_in_gap"] == 1
    assert slice_model.status_word() & (1 << model.GAP)
    slice_model.step(stream=(1, 0))
    assert slice_model.stats["rows_accepted"] == 33
    for _ in range(31):
        slice_model.step(stream=(1, 0))
    assert slice_model.status_word() & 0x3 == 1 << model.DONE


# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------

def test_register_map():
    slice_model = model.Slice()
    assert slice_model.read(model.GEOM) == (True, 15 | 512 << 16)
    assert slice_model.read(model.CTRL) == (True, 0)
    assert slice_model.read(0x020) == (False, 0)
    assert not slice_model.write(0x300, 1)
    assert not slice_model.write(model.ELEM, 1, size=1)
    assert not slice_model.write(model.ELEM + 2, 1)
    assert not slice_model.write(model.GEOM, 31 << 16)
    assert slice_model.read(model.GEOM) == (True, 15 | 512 << 16)

    assert slice_model.write(model.ELEM, 0xFFFFFFFF)
    assert slice_model.read(model.ELEM) == (True, 0x007F007F)
    assert slice_model.write(model.STEER, 0xFFFFFFFF)
    assert slice_model.read(model.STEER) == (True, 0x00FF0FFF)
    assert slice_model.write(model.START + 4 * 63, 0xFFFFFFFF)
    assert slice_model.read(model.START + 4 * 63) == (True, 0x3FF)
    assert slice_model.write(model.COEF1, 0xFFFFFFFF)
    assert slice_model.read(model.COEF1) == (True, 0x3FFF3FFF)

    # During a pass only CTRL, STATUS and the coefficients take writes
    assert slice_model.write(model.GEOM, 0 | 32 << 16)
    assert slice_model.write(model.CTRL, 1)
    assert slice_model.status_word() & 1
    for address in (model.ELEM, model.GEOM, model.APER, model.STEER, model.WEIGHT, model.START + 4):
        assert not slice_model.write(address, 0)
    assert slice_model.write(model.COEF0, 5)
    assert slice_model.write(model.CTRL, 1)
    assert slice_model.status_word() & 0x61 == 0x61
    assert slice_model.write(model.STATUS, 0xFFFFFFFF)
    assert slice_model.status_word() == 1
    assert slice_model.write(model.CTRL, 4)
    assert slice_model.status_word() == 0

    # Compute reset: every transfer refused, registers back to reset values
    slice_model.hold_reset(True)
    assert not slice_model.write(model.COEF0, 1)
    assert slice_model.read(model.STATUS) == (False, 0)
    assert slice_model.step(psum=(1, 5)) == (0, 0)
    slice_model.hold_reset(False)
    assert slice_model.read(model.ELEM) == (True, 0)
    assert slice_model.read(model.GEOM) == (True, 15 | 512 << 16)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception as error:
            failures += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d of %d tests passed" % (len(tests) - failures, len(tests)))
    sys.exit(1 if failures else 0)
