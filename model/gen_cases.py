#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py: writes the model-driven bench cases in tests/cases
# ==========================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rxbf_model as model

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# --------------------------------------------------------------------------
# Bench timing (the case file contract)
# --------------------------------------------------------------------------

CAPTURE_TO_PASS  = 32
PASS_TO_RUN      = 64
RUN_TO_FINAL     = 40
AHB_CLK_CYCLES   = 14
DURING_SPACING   = 40
WINDOW_CHECKS    = (12, 16, 24)

# --------------------------------------------------------------------------
# Acquisition
# --------------------------------------------------------------------------

SAMPLE_RATE  = 100e6
SOUND_SPEED  = 1540.0
PITCH        = 100e-6
CENTER_FREQ  = 15e6
PULSE_SIGMA  = 45e-9

PSUM_LIMIT   = 1 << 26


# --------------------------------------------------------------------------
# Formats
# --------------------------------------------------------------------------

def coefficient(value):
    code = round(value * 4096)
    if not -8192 <= code <= 8191:
        raise ValueError("coefficient %f outside [-2, 2)" % value)
    return code


def coef_word(pair):
    a1, a2 = pair
    return (a1 & 0x3FFF) | (a2 & 0x3FFF) << 16


def butterworth_highpass(corner):
    k = math.tan(math.pi * corner / SAMPLE_RATE)
    norm = 1 + math.sqrt(2) * k + k * k
    return (coefficient(2 * (k * k - 1) / norm),
            coefficient((1 - math.sqrt(2) * k + k * k) / norm))


def stream_word(increments):
    word = 0
    for distance, step in enumerate(increments):
        if not 0 <= step <= 3:
            raise ValueError("increment %d at distance %d" % (step, distance))
        word |= step << (2 * distance)
    return word


def psum_word(columns):
    word = 0
    for column, value in enumerate(columns):
        word |= (value & model.PSUM_MASK) << (model.PSUM_BITS * column)
    return word


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


# --------------------------------------------------------------------------
# Case description
# --------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name     = name
        self.random   = random.Random(seed)
        self.setup    = []
        self.capture  = {}
        self.start    = [("W", model.CTRL, 1)]
        self.run      = {}
        self.during   = []
        self.final    = []
        self.checks   = []

    # AHB operations: ("W", address, data), ("E", address, data) or
    # ("R", address, mask, expected or None)
    def write(self, ops, address, data):
        ops.append(("W", address, data))

    def refuse(self, ops, address, data):
        ops.append(("E", address, data))

    def read(self, ops, address, mask=0xFFFFFFFF, expected=None):
        ops.append(("R", address, mask, expected))

    def configure(self, coefs=None, elem=(0, 0), groups=16, rows=512, slope=0, row_offset=0,
                  offset=0, steer=0, weights=None, starts=None):
        ops = self.setup
        if coefs:
            for channel, pair in enumerate(coefs):
                if pair is not None:
                    self.write(ops, model.COEF0 + 4 * channel, coef_word(pair))
        self.write(ops, model.ELEM, elem[0] | elem[1] << 16)
        self.write(ops, model.GEOM, (groups - 1) | rows << 16)
        self.write(ops, model.APER, slope | row_offset << 16)
        self.write(ops, model.STEER, (offset & 0xFFF) | (steer & 0xFF) << 16)
        for distance, value in enumerate(weights or []):
            if value:
                self.write(ops, model.WEIGHT + 4 * distance, value)
        for distance, value in enumerate(starts or []):
            if value:
                self.write(ops, model.START + 4 * distance, value)
        self.geometry = dict(elem=elem, groups=groups, rows=rows, slope=slope, row_offset=row_offset,
                             offset=offset, steer=steer, weights=list(weights or [0] * 64),
                             starts=list(starts or [0] * 64))

    # Samples: values are (start, data) pairs placed from cycle onwards
    def place_samples(self, track, channel, cycle, values, hole_rate=0.0):
        for start, data in values:
            while hole_rate and self.random.random() < hole_rate:
                cycle += 1
            if not -2048 <= data <= 2047:
                raise ValueError("%s: sample %d out of range" % (self.name, data))
            entry = track.setdefault(cycle, [(0, 0, 0), (0, 0, 0)])
            entry[channel] = (1, 1 if start else 0, data)
            cycle += 1
        return cycle

    def row(self, cycle, increments, psum=None):
        entry = self.run.setdefault(cycle, {})
        if "stream" in entry:
            raise AssertionError("%s: two stream rows in cycle %d" % (self.name, cycle))
        entry["stream"] = stream_word(increments)
        if psum is not False:
            self.psum(cycle + model.STREAM_TO_PSUM, psum)

    def psum(self, cycle, columns=None):
        if columns is None:
            columns = [self.random.randrange(PSUM_LIMIT) for _ in range(8)]
        entry = self.run.setdefault(cycle, {})
        if "psum" in entry:
            raise AssertionError("%s: two partial-sum rows in cycle %d" % (self.name, cycle))
        entry["psum"] = psum_word(columns)

    def run_samples(self, channel, cycle, values, hole_rate=0.0):
        track = {}
        end = self.place_samples(track, channel, cycle, values, hole_rate)
        for at, pair in track.items():
            self.run.setdefault(at, {}).setdefault("samples", [(0, 0, 0), (0, 0, 0)])[channel] = pair[channel]
        return end

    def run_lines(self):
        length = max(self.run) + 1
        lines = []
        for cycle in range(length):
            entry = self.run.get(cycle, {})
            stream = entry.get("stream")
            psum = entry.get("psum")
            samples = entry.get("samples", [(0, 0, 0), (0, 0, 0)])
            lines.append(((0, 0) if stream is None else (1, stream),
                          (0, 0) if psum is None else (1, psum),
                          tuple(samples)))
        return lines

    def capture_lines(self):
        if not self.capture:
            return []
        return [tuple(self.capture.get(cycle, [(0, 0, 0), (0, 0, 0)]))
                for cycle in range(max(self.capture) + 1)]


# --------------------------------------------------------------------------
# Playing a case through the model
# --------------------------------------------------------------------------

def apply_ops(slice_model, ops, lines, name):
    for op in ops:
        if op[0] in "WE":
            kind, address, data = op
            okay = slice_model.write(address, data)
            if okay != (kind == "W"):
                raise AssertionError("%s: write %03x %08x expected %s" % (name, address, data, kind))
            lines.append("%s %03x %08x" % (kind, address, data))
        else:
            _, address, mask, expected = op
            okay, data = slice_model.read(address)
            if not okay:
                raise AssertionError("%s: read of %03x refused" % (name, address))
            if expected is not None and (data ^ expected) & mask:
                raise AssertionError("%s: read %03x gives %08x, intended %08x mask %08x"
                                     % (name, address, data, expected, mask))
            lines.append("R %03x %08x %08x" % (address, data, mask))


def play(case, window_depth, during_cycle=0):
    slice_model = model.Slice(window_depth)
    files = {"setup": [], "capture": [], "pass": [], "run": [], "during": [], "expect": [], "final": []}

    apply_ops(slice_model, case.setup, files["setup"], case.name)

    for samples in case.capture_lines():
        slice_model.step(samples=samples)
        files["capture"].append(" ".join("%x %x %03x" % (v, s, d & 0xFFF) for v, s, d in samples))
    slice_model.idle(CAPTURE_TO_PASS)

    apply_ops(slice_model, case.start, files["pass"], case.name)
    slice_model.idle(PASS_TO_RUN)

    run = case.run_lines()
    if case.during and during_cycle >= len(run):
        raise AssertionError("%s: during.txt outlasts run.txt" % case.name)
    psum_rows = 0
    for cycle, (stream, psum, samples) in enumerate(run):
        if case.during and cycle == during_cycle:
            apply_ops(slice_model, case.during, files["during"], case.name)
        valid, data = slice_model.step(samples=samples, stream=stream, psum=psum)
        if valid:
            files["expect"].append("%056x" % data)
        psum_rows += psum[0]
        files["run"].append("%x %032x %x %056x %s" % (
            stream[0], stream[1], psum[0], psum[1],
            " ".join("%x %x %03x" % (v, s, d & 0xFFF) for v, s, d in samples)))
    for data in slice_model.idle(RUN_TO_FINAL):
        files["expect"].append("%056x" % data)
    if len(files["expect"]) != psum_rows:
        raise AssertionError("%s: %d partial-sum rows in, %d out" % (case.name, psum_rows, len(files["expect"])))

    apply_ops(slice_model, case.final, files["final"], case.name)
    return files, slice_model


def generate(case):
    reference, reference_model = play(case, model.WINDOW_DEPTH_DEFAULT)

    # Same files for every window depth in the range
    for depth in WINDOW_CHECKS:
        files, slice_model = play(case, depth)
        if files != reference:
            raise AssertionError("%s: outputs depend on the window depth (W = %d)" % (case.name, depth))
        if slice_model.stats["taps_window_sensitive"]:
            raise AssertionError("%s: %d weighted taps lie between 12 and 23 from the base"
                                 % (case.name, slice_model.stats["taps_window_sensitive"]))

    # AHB operations during the run: same outcome early and late
    if case.during:
        late = DURING_SPACING * len(case.during)
        files, _ = play(case, model.WINDOW_DEPTH_DEFAULT, during_cycle=late)
        if files != reference:
            raise AssertionError("%s: during.txt outcome depends on its timing" % case.name)

        # A COEF write may land anywhere up to the late bound
        if any(op[0] == "W" and op[1] in (model.COEF0, model.COEF1) for op in case.during):
            for cycle, (_, _, samples) in enumerate(case.run_lines()):
                if any(valid and start for valid, start, _ in samples) and cycle < late + model.COEF_GUARD:
                    raise AssertionError("%s: record start in cycle %d may meet a COEF write"
                                         % (case.name, cycle))

    for check in case.checks:
        check(reference_model)
    return reference, reference_model


def write_case(case, files):
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    for name in ("setup", "capture", "pass", "run", "during", "expect", "final"):
        path = os.path.join(folder, name + ".txt")
        if name == "during" and not files[name]:
            if os.path.exists(path):
                os.remove(path)
            continue
        with open(path, "w") as handle:
            handle.write("\n".join(files[name]) + "\n")


def simulated_cycles(case, files):
    transfers = len(case.setup) + len(case.start) + len(case.final)
    return (len(files["capture"]) + CAPTURE_TO_PASS + PASS_TO_RUN + len(files["run"])
            + RUN_TO_FINAL + AHB_CLK_CYCLES * transfers)


# --------------------------------------------------------------------------
# Signals
# --------------------------------------------------------------------------

def steering_angle(steer):
    return math.asin(steer * SOUND_SPEED / (PITCH * SAMPLE_RATE))


def echo_record(rng, element, scatterers, length, steer, latency, noise=5.0,
                dc=150.0, drift=(90.0, 0.35e6)):
    angle = steering_angle(steer)
    arrivals = []
    for column, depth, amplitude in scatterers:
        path = (column * PITCH * math.sin(angle) + depth * math.cos(angle)
                + math.hypot(depth, (column - element) * PITCH))
        arrivals.append((path / SOUND_SPEED * SAMPLE_RATE + latency, amplitude))

    phase = rng.uniform(0, 2 * math.pi)
    samples = []
    for index in range(length):
        value = dc + drift[0] * math.sin(2 * math.pi * drift[1] * index / SAMPLE_RATE + phase)
        for arrival, amplitude in arrivals:
            delay = (index - arrival) / SAMPLE_RATE
            if abs(delay) < 6 * PULSE_SIGMA:
                value += (amplitude * math.exp(-0.5 * (delay / PULSE_SIGMA) ** 2)
                          * math.cos(2 * math.pi * CENTER_FREQ * delay))
        value += rng.gauss(0, noise)
        samples.append(clip12(value))
    return samples


def pulse_train(rng, length, pulses=10, amplitude=1400, noise=8.0):
    centers = [(rng.uniform(0, length), rng.uniform(0.2, 1.0) * amplitude) for _ in range(pulses)]
    samples = []
    for index in range(length):
        value = rng.gauss(0, noise) + 60
        for center, height in centers:
            delay = (index - center) / SAMPLE_RATE
            if abs(delay) < 6 * PULSE_SIGMA:
                value += height * math.exp(-0.5 * (delay / PULSE_SIGMA) ** 2) * math.cos(
                    2 * math.pi * CENTER_FREQ * delay)
        samples.append(clip12(value))
    return samples


def record(samples):
    return [(index == 0, value) for index, value in enumerate(samples)]


def loose(samples):
    return [(False, value) for value in samples]


# --------------------------------------------------------------------------
# Streams with a bounded spread per lane
# --------------------------------------------------------------------------

def live_lanes(case, group):
    geometry = case.geometry
    lanes = []
    for channel in (0, 1):
        for lane in (0, 1):
            members = []
            for column in range(4 * lane, 4 * lane + 4):
                x = 8 * group + column
                distance = abs(x - geometry["elem"][channel])
                if distance < model.DISTANCES:
                    pointer = (geometry["starts"][distance]
                               + model.signed(geometry["offset"], 12)
                               + model.signed(geometry["steer"], 8) * x)
                    members.append((distance, pointer))
            if members:
                lanes.append(members)
    return lanes


def bounded_rows(case, group, rows, spread=11, choices=(0, 1, 2, 3)):
    """Random increment rows keeping every live column within spread of its lane's base."""
    rng = case.random
    lanes = live_lanes(case, group)
    total = [0] * model.DISTANCES
    for members in lanes:
        pointers = [pointer for _, pointer in members]
        if max(pointers) - min(pointers) > spread:
            raise AssertionError("%s: group %d starts with a lane spread above %d" % (case.name, group, spread))

    result = []
    widest = 0
    for _ in range(rows):
        for _attempt in range(200):
            increments = [rng.choice(choices) for _ in range(model.DISTANCES)]
            worst = 0
            for members in lanes:
                pointers = [pointer + total[d] + increments[d] for d, pointer in members]
                worst = max(worst, max(pointers) - min(pointers))
            if worst <= spread:
                break
        else:
            step = rng.choice(choices)
            increments = [step] * model.DISTANCES
            worst = None
        for distance in range(model.DISTANCES):
            total[distance] += increments[distance]
        if worst is not None:
            widest = max(widest, worst)
        result.append(increments)
    return result, widest


def play_groups(case, groups_rows, first=0, spacing=model.GROUP_GAP + 1):
    """Stream rows back to back, each group after the minimum gap; returns the last row cycle."""
    cycle = first
    for rows in groups_rows:
        for increments in rows:
            case.row(cycle, increments)
            cycle += 1
        cycle += spacing - 1
    return cycle - spacing


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def expect_stat(name, condition, description):
    def check(slice_model):
        value = slice_model.stats[name]
        if not condition(value):
            raise AssertionError("%s = %d: %s" % (name, value, description))
    return check


def final_status(case, value, clear=True):
    case.read(case.final, model.STATUS, 0x37F, value)
    if clear:
        case.write(case.final, model.STATUS, model.STATUS_STICKY)
        case.read(case.final, model.STATUS, 0x37F, value & 0x301)


def flag(*bits):
    return sum(1 << bit for bit in bits)


# --------------------------------------------------------------------------
# workload: plane-wave image, 16 groups of 512 rows
# --------------------------------------------------------------------------

def workload():
    case = Case("workload", 1001)
    rng = case.random

    # Geometry: 8.86 degree plane wave, rows 1.75 two-way samples apart
    steer       = 1
    angle       = steering_angle(steer)
    row_step    = 1.75 * SOUND_SPEED / (2 * SAMPLE_RATE)
    first_depth = 0.6e-3
    latency     = 12
    slope       = 18
    row_offset  = round(first_depth / row_step)
    elements    = (40, 85)
    rows        = 512

    def path_samples(distance, row):
        depth = first_depth + row * row_step
        return SAMPLE_RATE / SOUND_SPEED * (depth * math.cos(angle) + math.hypot(depth, distance * PITCH))

    delays = [[round(path_samples(d, row)) for row in range(-1, rows)] for d in range(model.DISTANCES)]
    starts = [delays[d][0] for d in range(model.DISTANCES)]
    stream = [[delays[d][row + 1] - delays[d][row] for d in range(model.DISTANCES)] for row in range(rows)]

    # Hann taper over distance 0..63
    weights = [round(255 * 0.5 * (1 + math.cos(math.pi * d / model.DISTANCES))) for d in range(model.DISTANCES)]

    hpf = butterworth_highpass(1.0e6)
    case.configure(coefs=(hpf, hpf), elem=elements, groups=16, rows=rows, slope=slope,
                   row_offset=row_offset, offset=latency, steer=steer, weights=weights, starts=starts)
    case.read(case.setup, model.GEOM, expected=15 | rows << 16)
    case.read(case.setup, model.STEER, expected=latency | steer << 16)
    case.read(case.setup, model.START + 4 * 63, expected=starts[63])
    case.read(case.setup, model.STATUS, expected=0)

    # Scatterers: pixel column, depth, amplitude
    scatterers = [(18.0, 1.6e-3, 1500), (43.5, 2.7e-3, 1200), (61.0, 3.5e-3, 900),
                  (79.0, 4.3e-3, 1300), (96.5, 5.2e-3, 800), (112.0, 6.1e-3, 1000)]
    moved = [(x + 0.05, z + 12e-6, a) for x, z, a in scatterers]

    # Capture: tail of the previous line, then the record read by the pass
    for channel, element in enumerate(elements):
        trace = echo_record(rng, element, scatterers, 1024, steer, latency)
        tail = [clip12(150 + rng.gauss(0, 5)) for _ in range(40)]
        case.place_samples(case.capture, channel, 0, loose(tail) + record(trace))

    # Pass: 16 groups with the minimum gap, next record captured from cycle 1000
    play_groups(case, [stream] * 16)
    for channel, element in enumerate(elements):
        trace = echo_record(rng, element, moved, 1024, steer, latency)
        case.run_samples(channel, 980, loose([clip12(150 + rng.gauss(0, 5)) for _ in range(20)]) + record(trace))

    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
    case.checks += [
        expect_stat("rows_accepted", lambda v: v == 16 * rows, "every row accepted"),
        expect_stat("taps_window_unweighted", lambda v: v > 0, "apertures leave unweighted taps outside the window"),
        expect_stat("taps_window_weighted", lambda v: v == 0, "no weighted tap outside a 12-sample window"),
        expect_stat("taps_weighted", lambda v: v > 20000, "most pixels are inside the aperture"),
    ]
    return case


# --------------------------------------------------------------------------
# filter0, filter1: impulse, steps and random samples read back one by one
# --------------------------------------------------------------------------

def filter_case(channel):
    case = Case("filter%d" % channel, 2001 + channel)
    rng = case.random
    other = 1 - channel

    # Column c reads distance c: lane 0 samples 0..511, lane 1 samples 512..1023
    elements = [0, 0]
    elements[other] = 127
    weights = [1, 1, 255, 128, 1, 1, 200, 3] + [0] * 56
    starts = [0, 1, 0, 1, 512, 513, 512, 513] + [0] * 56
    corners = (1.0e6, 2.5e6)
    pairs = [butterworth_highpass(1.5e6), butterworth_highpass(1.5e6)]
    pairs[channel] = butterworth_highpass(corners[channel])

    case.write(case.setup, model.CTRL, 2)
    case.configure(coefs=pairs, elem=elements, groups=1, rows=256, offset=-2,
                   weights=weights, starts=starts)
    case.read(case.setup, model.COEF0 + 4 * channel, expected=coef_word(pairs[channel]))

    # The impulse is the largest positive sample followed by zeros, as in the
    # impulse test of "Project SEC: Design-Space Exploration for a Second-Order
    # IIR Filter" (section VHDL Files)
    signal = [2047] + [0] * 255
    signal += [2047] * 256
    signal += [-2048] * 256
    signal += [rng.randint(-2048, 2047) for _ in range(256)]
    cycle = case.place_samples(case.capture, channel, 12, loose([0] * 20), hole_rate=0.1)
    cycle = case.place_samples(case.capture, channel, cycle, record(signal), hole_rate=0.1)
    case.place_samples(case.capture, channel, cycle, loose([rng.randint(-2048, 2047) for _ in range(16)]))

    noise = pulse_train(rng, 1024)
    case.place_samples(case.capture, other, 40, record(noise), hole_rate=0.05)

    # Two samples a column per row
    rows = []
    for _ in range(256):
        increments = [rng.randint(0, 3) for _ in range(model.DISTANCES)]
        increments[:8] = [2] * 8
        rows.append(increments)
    for cycle, increments in enumerate(rows):
        case.row(cycle, increments, psum=[0] * 8)

    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
    case.checks.append(expect_stat("taps_weighted", lambda v: v == 256 * 8, "every tap weighted"))
    return case


# --------------------------------------------------------------------------
# coefswap: coefficient change at a record start with the state not zero
# --------------------------------------------------------------------------

def coefswap():
    case = Case("coefswap", 3001)
    rng = case.random

    # Channel 0 on columns 0..3 (distances 0..3), channel 1 on 4..7 (distances 56..53)
    weights = [0] * 64
    starts = [0] * 64
    for distance, weight, start in ((0, 1, 0), (1, 1, 1), (2, 255, 0), (3, 17, 1),
                                    (56, 1, 0), (55, 1, 1), (54, 99, 0), (53, 255, 1)):
        weights[distance] = weight
        starts[distance] = start
    pairs = (butterworth_highpass(0.5e6), (-8192, 4096))
    case.configure(coefs=pairs, elem=(0, 60), groups=1, rows=128, offset=-2,
                   weights=weights, starts=starts)

    # Samples ahead of the record run on the reset pair (0, 0), so the record's
    # first sample meets a non-zero state with the new pair. Channel 0's preamble
    # ends flat at the record's baseline with w[n-1] = w[n-2] = 400, which a pole
    # pair near z = 1 holds without saturating; a pre-formed a2 product would be
    # off by about 96 output counts.
    preambles = ([0] * 44 + [360, 160, 60, 60],
                 [clip12(60 * math.sin(2 * math.pi * index / 47.0)) for index in range(48)])
    for channel, preamble in enumerate(preambles):
        body = pulse_train(rng, 256, pulses=5) + pulse_train(rng, 768)
        cycle = case.place_samples(case.capture, channel, 0, loose(preamble))
        case.place_samples(case.capture, channel, cycle, record(body))

    used = [0, 1, 2, 3, 53, 54, 55, 56]
    for cycle in range(128):
        increments = [rng.randint(0, 3) for _ in range(model.DISTANCES)]
        for distance in used:
            increments[distance] = 2
        case.row(cycle, increments, psum=[0] * 8)

    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
    return case


# --------------------------------------------------------------------------
# straddle: lanes whose columns straddle distance 63
# --------------------------------------------------------------------------

def straddle():
    case = Case("straddle", 4001)
    rng = case.random

    # Group 0, columns 0..3: channel 0 distances 66..63, channel 1 distances 65..62
    weights = [0] * 64
    starts = [0] * 64
    for distance in range(40, 64):
        weights[distance] = 120 + 5 * (distance - 40)
        starts[distance] = 100 + rng.randint(0, 8)
    case.configure(coefs=(butterworth_highpass(1.0e6), butterworth_highpass(1.5e6)), elem=(66, 65),
                   groups=2, rows=64, slope=1, row_offset=30, weights=weights, starts=starts)

    for channel in (0, 1):
        trace = pulse_train(rng, 1024, pulses=14)
        case.place_samples(case.capture, channel, 20, loose([0] * 8) + record(trace))

    first, widest_first = bounded_rows(case, 0, 64)
    second, widest_second = bounded_rows(case, 1, 64)
    if max(widest_first, widest_second) != 11:
        raise AssertionError("straddle: lane spread never reaches 11")
    play_groups(case, [first, second])

    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
    case.checks.append(expect_stat("taps_weighted", lambda v: v > 500, "in-aperture taps"))
    return case


# --------------------------------------------------------------------------
# empty: pass on a channel without a complete record, records cut short
# --------------------------------------------------------------------------

def empty():
    case = Case("empty", 5001)
    rng = case.random

    weights = [round(200 - 3 * d) for d in range(64)]
    starts = [60 + (d * d) // 40 for d in range(64)]
    case.configure(coefs=(butterworth_highpass(1.0e6), butterworth_highpass(1.0e6)), elem=(10, 50),
                   groups=2, rows=600, slope=2, row_offset=20, weights=weights, starts=starts)

    # Channel 0: record A complete, B cut short by C, C left incomplete
    cycle = case.place_samples(case.capture, 0, 20, record(pulse_train(rng, 1024)))
    cycle = case.place_samples(case.capture, 0, cycle + 5, record(pulse_train(rng, 300)))
    case.place_samples(case.capture, 0, cycle, record(pulse_train(rng, 200)))

    # Channel 1: two records cut short, none complete since reset
    cycle = case.place_samples(case.capture, 1, 30, record(pulse_train(rng, 500)))
    case.place_samples(case.capture, 1, cycle, record(pulse_train(rng, 300)))

    # During the pass channel 0 completes a record and then starts another,
    # which moves its newest pointer back to record A's bank
    case.run_samples(0, 20, record(pulse_train(rng, 1024)))
    case.run_samples(0, 1100, record(pulse_train(rng, 100)))
    case.run_samples(1, 40, record(pulse_train(rng, 1024)))

    first, _ = bounded_rows(case, 0, 600, choices=(1, 2))
    second, _ = bounded_rows(case, 1, 600, choices=(1, 2))
    play_groups(case, [first, second])

    final_status(case, flag(model.DONE, model.EMPTY1, model.RECORD0, model.RECORD1))
    return case


# --------------------------------------------------------------------------
# rate3: increment 3 on every row while both channels capture
# --------------------------------------------------------------------------

def rate3():
    case = Case("rate3", 6001)
    rng = case.random

    weights = [255 - 3 * d for d in range(64)]
    starts = [2 + (7 * d) % 12 for d in range(64)]
    case.configure(coefs=(butterworth_highpass(1.0e6), butterworth_highpass(2.5e6)), elem=(3, 12),
                   groups=2, rows=256, weights=weights, starts=starts)

    for channel in (0, 1):
        case.place_samples(case.capture, channel, 16, record(pulse_train(rng, 1024, pulses=20)))

    rows = [[3] * model.DISTANCES for _ in range(256)]
    play_groups(case, [rows, rows])
    for channel in (0, 1):
        case.run_samples(channel, 10 + channel, record(pulse_train(rng, 1024)))

    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
    case.checks.append(expect_stat("taps_weighted", lambda v: v == 2 * 256 * 16, "every tap weighted"))
    return case


# --------------------------------------------------------------------------
# window: weighted taps beyond the deepest window
# --------------------------------------------------------------------------

def window():
    case = Case("window", 7001)
    rng = case.random

    # Distance 2 sits 30 samples behind its lane's base, beyond W = 24; its
    # aperture opens at row 20, so the flag is set from that row on
    weights = [0] * 64
    starts = [0] * 64
    for distance in range(8):
        weights[distance] = 40 + 25 * distance
        starts[distance] = 100 + (3 * distance) % 11
    starts[2] = 131
    case.configure(coefs=(butterworth_highpass(1.0e6), (8191, 8191)), elem=(0, 5), groups=1,
                   rows=48, slope=10, weights=weights, starts=starts)

    for channel in (0, 1):
        case.place_samples(case.capture, channel, 20, record(pulse_train(rng, 1024, pulses=14)))

    for cycle in range(48):
        case.row(cycle, [rng.randint(0, 3)] * model.DISTANCES)

    final_status(case, flag(model.DONE, model.WINDOW, model.RECORD0, model.RECORD1))
    case.checks += [
        expect_stat("taps_window_weighted", lambda v: v > 0, "weighted taps outside the window"),
        expect_stat("taps_window_unweighted", lambda v: v > 0, "unweighted taps outside the window"),
    ]
    return case


# --------------------------------------------------------------------------
# gap: rows inside the group gap
# --------------------------------------------------------------------------

def gap():
    case = Case("gap", 8001)
    rng = case.random

    weights = [250 - 2 * d for d in range(64)]
    starts = [80 + (d * 5) % 9 for d in range(64)]
    case.configure(coefs=(butterworth_highpass(1.5e6), (0, -8192)), elem=(12, 4), groups=3, rows=40,
                   slope=3, row_offset=10, weights=weights, starts=starts)

    for channel in (0, 1):
        case.place_samples(case.capture, channel, 20, record(pulse_train(rng, 1024, pulses=14)))

    groups = [bounded_rows(case, group, 40)[0] for group in range(3)]

    # Group 0 with holes, rows in its gap at +1, +5 and +12, group 1 at +13
    cycle = 0
    for index, increments in enumerate(groups[0]):
        if index in (5, 17, 18):
            cycle += 1
        case.row(cycle, increments)
        cycle += 1
    last = cycle - 1
    for offset in (1, 5, 12):
        case.row(last + offset, [rng.randint(0, 3) for _ in range(64)])
    cycle = last + 13
    for increments in groups[1]:
        case.row(cycle, increments)
        cycle += 1

    # A longer gap, then group 2 with partial sums that have no row
    last = cycle - 1
    case.row(last + 7, [rng.randint(0, 3) for _ in range(64)])
    cycle = last + 25
    for increments in groups[2]:
        case.row(cycle, increments)
        cycle += 1
    for extra in (12, 13, 40):
        case.psum(cycle + extra)

    final_status(case, flag(model.DONE, model.GAP, model.RECORD0, model.RECORD1))
    case.checks += [
        expect_stat("rows_in_gap", lambda v: v == 4, "four rows inside gaps"),
        expect_stat("psum_rows", lambda v: v == 127, "every row's partial sum and three without a row"),
        expect_stat("rows_accepted", lambda v: v == 120, "every group row accepted"),
    ]
    return case


# --------------------------------------------------------------------------
# negsteer: pointers crossing sample 0 with negative steering
# --------------------------------------------------------------------------

def negsteer():
    case = Case("negsteer", 9001)
    rng = case.random

    weights = [255 - 2 * d for d in range(64)]
    starts = [60 + d // 6 for d in range(64)]
    case.configure(coefs=(butterworth_highpass(1.0e6), butterworth_highpass(1.5e6)), elem=(6, 17),
                   groups=3, rows=48, offset=-40, steer=-3, weights=weights, starts=starts)

    for channel in (0, 1):
        case.place_samples(case.capture, channel, 20, record(pulse_train(rng, 1024, pulses=14)))

    groups = [bounded_rows(case, group, 48, choices=(1, 2, 3))[0] for group in range(3)]
    last = play_groups(case, groups)

    # Rows well after the pass: ignored without a flag
    for offset in (20, 21, 30):
        case.row(last + offset, [rng.randint(0, 3) for _ in range(64)])

    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
    case.checks += [
        expect_stat("taps_negative", lambda v: v > 100, "weighted taps at negative pointers"),
        expect_stat("rows_idle", lambda v: v == 3, "rows after the pass"),
    ]
    return case


# --------------------------------------------------------------------------
# passwrite: register writes during a pass
# --------------------------------------------------------------------------

def passwrite():
    case = Case("passwrite", 10001)
    rng = case.random

    weights = [230 - 3 * d for d in range(64)]
    starts = [90 + (d * 7) % 8 for d in range(64)]
    elem, rows, groups = (9, 20), 200, 4
    case.configure(coefs=(butterworth_highpass(1.0e6), butterworth_highpass(1.0e6)), elem=elem,
                   groups=groups, rows=rows, slope=2, row_offset=15, offset=-5, steer=1,
                   weights=weights, starts=starts)

    # Refused outside a pass too
    case.refuse(case.setup, model.GEOM, 3 | 16 << 16)
    case.refuse(case.setup, 0x020, 1)
    case.refuse(case.setup, 0x0FC, 1)
    case.refuse(case.setup, 0x300, 1)
    case.refuse(case.setup, 0xFFC, 1)
    case.read(case.setup, model.GEOM, expected=(groups - 1) | rows << 16)

    case.place_samples(case.capture, 0, 20, record(pulse_train(rng, 1024)))
    case.place_samples(case.capture, 1, 20, record(pulse_train(rng, 700)))

    # Refused writes would change later groups if they took effect
    new_pair = butterworth_highpass(2.5e6)
    ops = case.during
    case.write(ops, model.COEF0, coef_word(new_pair))
    case.refuse(ops, model.ELEM, 30 | 40 << 16)
    case.refuse(ops, model.GEOM, 1 | 64 << 16)
    case.refuse(ops, model.APER, 0)
    case.refuse(ops, model.STEER, 0)
    case.refuse(ops, model.WEIGHT + 4 * 5, 1)
    case.refuse(ops, model.START + 4 * 5, 900)
    case.refuse(ops, 0x040, 1)
    case.write(ops, model.CTRL, 1)
    case.write(ops, model.STATUS, flag(model.EMPTY1))
    case.read(ops, model.STATUS, 0x7F, flag(model.ACTIVE))
    case.read(ops, model.COEF0, expected=coef_word(new_pair))

    group_rows = [bounded_rows(case, group, rows, choices=(1, 2))[0] for group in range(groups)]
    play_groups(case, group_rows)

    # Record started well after the COEF write has landed
    case.run_samples(0, DURING_SPACING * len(ops) + 40, record(pulse_train(rng, 200)))

    for address, value in ((model.ELEM, elem[0] | elem[1] << 16), (model.GEOM, (groups - 1) | rows << 16),
                           (model.APER, 2 | 15 << 16), (model.STEER, 0xFFB | 1 << 16),
                           (model.WEIGHT + 4 * 5, weights[5]), (model.START + 4 * 5, starts[5]),
                           (model.COEF0, coef_word(new_pair))):
        case.read(case.final, address, expected=value)
    final_status(case, flag(model.DONE, model.RECORD0))
    return case


# --------------------------------------------------------------------------
# readahead: window slots refilled by both read ports in every order
# --------------------------------------------------------------------------

def readahead():
    case = Case("readahead", 11001)
    rng = case.random

    # Every lane's four columns sit 0, 3, 6 and 9 samples above its base and
    # step together, so each tap passes through every window slot
    weights = [60 + 3 * d for d in range(64)]
    starts = [40 + 3 * (d % 4) for d in range(64)]
    groups, rows = 4, 400
    case.configure(coefs=(butterworth_highpass(1.0e6), butterworth_highpass(2.5e6)), elem=(0, 40),
                   groups=groups, rows=rows, weights=weights, starts=starts)

    for channel in (0, 1):
        noise = [rng.randint(-900, 900) for _ in range(1024)]
        case.place_samples(case.capture, channel, 20 + 3 * channel, record(noise))

    # At the read-ahead limit two rows of increment 3 move the base by three
    # words, and only the second row's move of two words lets port A read.
    # The 20 rows of increment 2 that follow leave port B alone to wrap round
    # every window slot, past the slot that port A wrote. Each step of 23
    # words moves that slot on by a number prime to every slot count from 12
    # to 18, and the groups start the steps at different points.
    group_rows = []
    for lead in (0, 3, 7, 12):
        increments = [2] * lead
        while len(increments) < rows:
            increments += [3, 3] + [2] * 20
        group_rows.append([[step] * model.DISTANCES for step in increments[:rows]])
    play_groups(case, group_rows)

    final_status(case, flag(model.DONE, model.RECORD0, model.RECORD1))
    case.checks += [
        expect_stat("taps_weighted", lambda v: v == groups * rows * 16, "every tap weighted"),
        expect_stat("taps_window_weighted", lambda v: v == 0, "every tap inside the window"),
    ]
    return case


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

CASES = (workload, lambda: filter_case(0), lambda: filter_case(1), coefswap, straddle, empty, rate3,
         window, gap, negsteer, passwrite, readahead)


def main():
    total = 0
    print("%-10s %8s %8s %8s %8s" % ("case", "capture", "run", "rows", "cycles"))
    for build in CASES:
        case = build()
        files, _ = generate(case)
        write_case(case, files)
        cycles = simulated_cycles(case, files)
        total += cycles
        print("%-10s %8d %8d %8d %8d" % (case.name, len(files["capture"]), len(files["run"]),
                                         len(files["expect"]), cycles))
    print("%-10s %35d" % ("total", total))
    if total >= 60000:
        raise SystemExit("cases take %d cycles, above 60,000" % total)


if __name__ == "__main__":
    main()
