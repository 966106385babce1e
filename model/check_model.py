#!/usr/bin/env python3
# ============================================================================
# check_model.py : known-answer checks of the odc reference model
# ============================================================================

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from odc_arith import LOG_TABLE, TWIDDLES, Fft, Growth, butterfly, estimate_isolation, log2_code
from odc_model import (ESTIMATE_SAMPLES, Odc, config_word, decision_samples, estimate_span, failure_word,
                       test_cycle_bounds, test_length, test_phase_spans, test_word_cycles)

failures = []


def expect(name, condition, detail=""):
    if not condition:
        failures.append(name)
        print(f"FAIL {name}: {detail}")


# ----------------------------------------------------------------------------
# Reference functions
# ----------------------------------------------------------------------------

def lfsr_signs(width, tap, count):
    register = [1] * width
    signs    = []
    for _ in range(count):
        new      = register[0] ^ register[width - 1 - tap]
        register = register[1:] + [new]
        signs.append(new)
    return signs


def clamp14(value):
    return max(-8192, min(8191, value))


def signed32(word):
    if word is None:
        return math.nan
    return word - (1 << 32) if word >> 31 else word


def configure(lanes, n_log2, w_log2, level, control):
    model = Odc(lanes)
    model.write(0x003, level << 8 | w_log2 << 4 | n_log2)
    model.write(0x001, control)
    return model


random_source = random.Random(7)


# ----------------------------------------------------------------------------
# Log2 table and unit
# ----------------------------------------------------------------------------

known_table = [0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
               19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31]
expect("log table", LOG_TABLE == known_table, str(LOG_TABLE))

known_codes = {1: 0, 2: 32, 3: 51, 48: 179, 65025: 511, 1 << 39: 1248}
for value, code in known_codes.items():
    expect("log2 code", log2_code(value) == code, f"q({value}) = {log2_code(value)}")

for _ in range(2000):
    value = random_source.randrange(1, 1 << 40)
    error = log2_code(value) - 32 * math.log2(value)
    expect("log2 error", -1.94 < error < 0.51, f"q({value}) off by {error:.3f}")


# ----------------------------------------------------------------------------
# Twiddles and FFT against a floating-point DFT
# ----------------------------------------------------------------------------

for k in range(32):
    exact = 16384 * cmath.exp(-2j * math.pi * k / 64)
    expect("twiddle", TWIDDLES[k] == (math.floor(exact.real + 0.5), math.floor(exact.imag + 0.5)),
           f"index {k}")
expect("twiddle values",
       TWIDDLES[0] == (16384, 0) and TWIDDLES[8] == (11585, -11585) and TWIDDLES[16] == (0, -16384),
       str(TWIDDLES[:17:8]))

fft = Fft()
spectrum = fft.transform([(138, 13)] * 64)
expect("fft dc", spectrum[0] == (276, 26) and all(bin_value == (0, 0) for bin_value in spectrum[1:]),
       str(spectrum[:2]))

for tone_bin, amplitude in ((5, 6000), (37, 8000), (63, 2500)):
    frame = []
    for n in range(64):
        tone = amplitude * cmath.exp(2j * math.pi * tone_bin * n / 64)
        frame.append((clamp14(round(tone.real) + random_source.randrange(-40, 41)),
                      clamp14(round(tone.imag) + random_source.randrange(-40, 41))))
    spectrum = fft.transform(frame)
    worst = 0.0
    for k in range(64):
        exact = sum(complex(2 * i, 2 * q) * cmath.exp(-2j * math.pi * k * n / 64)
                    for n, (i, q) in enumerate(frame)) / 64
        worst = max(worst, abs(spectrum[k][0] - exact.real), abs(spectrum[k][1] - exact.imag))
    expect("fft tone", worst <= 3.0, f"bin {tone_bin} worst error {worst:.2f}")

# impulse halved six times, rounding half up: 200 -> 4 and -74 -> -1
spectrum = fft.transform([(100, -37)] + [(0, 0)] * 63)
expect("fft impulse", spectrum == [(4, -1)] * 64, str(spectrum[:2]))


def recursive_fft(values):
    size = len(values)
    if size == 1:
        return values
    even = recursive_fft(values[0::2])
    odd  = recursive_fft(values[1::2])
    result = [None] * size
    for k in range(size // 2):
        twiddle_re, twiddle_im = TWIDDLES[k * 64 // size]
        odd_re, odd_im = odd[k]
        product = (odd_re * twiddle_re - odd_im * twiddle_im, odd_re * twiddle_im + odd_im * twiddle_re)
        result[k]             = tuple(((e << 14) + t + (1 << 14)) >> 15 for e, t in zip(even[k], product))
        result[k + size // 2] = tuple(((e << 14) - t + (1 << 14)) >> 15 for e, t in zip(even[k], product))
    return result


for _ in range(20):
    frame    = [(random_source.randrange(-8192, 8192), random_source.randrange(-8192, 8192))
                for n in range(64)]
    expected = recursive_fft([(2 * i, 2 * q) for i, q in frame])
    expect("fft exact", fft.transform(frame) == expected, "against recursive decimation in time")

# full-scale input stays inside 16 bits, a butterfly beyond it must raise
fft.transform([(-8192 if n % 2 else 8191, -8192 if n % 3 else 8191) for n in range(64)])
try:
    butterfly((32767, 32767), (32767, 32767), TWIDDLES[8])
    expect("butterfly overflow", False, "no error on a result beyond 16 bits")
except OverflowError:
    pass


# ----------------------------------------------------------------------------
# Probe generators, injection and saturation
# ----------------------------------------------------------------------------

model   = Odc()
signs_i = [model.generator.advance()[0] for _ in range(32767 + 15)]
expect("lfsr i start",  signs_i[:15] == [0] * 14 + [1], str(signs_i[:15]))
expect("lfsr i period", signs_i[32767:] == signs_i[:15], "period 32767")

model   = Odc()
signs_q = [model.generator.advance()[1] for _ in range(131071 + 17)]
expect("lfsr q start",  signs_q[:17] == [0] * 14 + [1, 1, 1], str(signs_q[:17]))
expect("lfsr q period", signs_q[131071:] == signs_q[:17], "period 131071")

reference_i = lfsr_signs(15, 13, 2000)
reference_q = lfsr_signs(17, 13, 2000)
expect("lfsr reference", signs_i[:2000] == reference_i and signs_q[:2000] == reference_q,
       "against shift register")

model = configure(16, 0, 6, 100, 1)
for index in range(300):
    model.step(8150, -8150, 0, 0, True)
expected = []
for index in range(300):
    level = 100 if index >= 128 else 0
    expected.append((clamp14(8150 + (-level if reference_i[index] else level)),
                     clamp14(-8150 + (-level if reference_q[index] else level))))
expect("tx_out injection", model.tx_out == expected, "level latched at m = 128")


# ----------------------------------------------------------------------------
# Correlator echo at a known lag, brute-force totals, estimate
# ----------------------------------------------------------------------------

lanes, n_log2, w_log2, level, delay = 16, 2, 4, 100, 37
sweeps, width = 1 << n_log2, 1 << w_log2
windows       = 128 // lanes
integration   = sweeps * windows * width

model = configure(lanes, n_log2, w_log2, level, 1)
model.write(0x00A, 500)


def echo(model, index):
    return model.tx_out[index - delay] if index >= delay else (0, 0)


for index in range(128 + 2 * integration):
    model.step(0, 0, *echo(model, index), True)
model.idle(ESTIMATE_SAMPLES)

totals_i = [signed32(model.read(0x100 + lag)) for lag in range(128)]
totals_q = [signed32(model.read(0x180 + lag)) for lag in range(128)]
expect("echo lag total", totals_i[delay] == 2 * level * sweeps * width and totals_q[delay] == 0,
       f"{totals_i[delay]} {totals_q[delay]}")

start = 128 + integration
brute = []
for lag in range(128):
    total = 0
    for sweep in range(sweeps):
        window = start + (sweep * windows + lag // lanes) * width
        for index in range(window, window + width):
            probe  = complex(-1 if reference_i[index - lag] else 1, -1 if reference_q[index - lag] else 1)
            total += complex(*echo(model, index)) * probe.conjugate()
    brute.append(total)
expect("brute totals", all(brute[lag] == complex(totals_i[lag], totals_q[lag]) for lag in range(128)),
       "all 128 lags of both components")

expect("estimate times", [estimate["sample"] for estimate in model.estimates]
       == [128 + integration - 1 + 40, 128 + 2 * integration - 1 + 40],
       str([estimate["sample"] for estimate in model.estimates]))

echo_energy = sum(abs(total) ** 2 for total in brute)
isolation   = 500 + 160 * math.log10((2 * level * sweeps * width) ** 2 / echo_energy)
register    = model.read(0x00B)
expect("isolation", register >> 16 == 1 and abs((register & 0xFFFF) - isolation) <= 5,
       f"{register & 0xFFFF} against {isolation:.1f}")
expect("margin", signed32(model.read(0x00C)) == (register & 0xFFFF) - 500, hex(model.read(0x00C)))

# a lane total of 2 * level * N * W less the five lag samples injected at level 0
model = configure(lanes, n_log2, w_log2, level, 1 | 8)
for index in range(128 + integration + 50):
    model.step(0, 0, *echo(model, index), True)
expect("hold waits", model.read(0x002) >> 4 & 1 == 1 and model.read(0x100) is None
       and model.read(0x00B) == 0, hex(model.read(0x002)))
model.write(0x001, 1)
expect("hold swap", signed32(model.read(0x100 + delay)) == 2 * level * (sweeps * width - 5),
       str(model.read(0x100 + delay)))
model.idle(ESTIMATE_SAMPLES)
expect("hold estimate", model.read(0x002) >> 16 == 1 and model.read(0x002) & 0x10 == 0,
       hex(model.read(0x002)))

# rounding at s = 2 (3 -> 1, -6 -> -1), reference 576, echo 160, diff 416
zeros  = [0] * 127
result = estimate_isolation([3] + zeros, [-6] + zeros, 4, 4, 1, 1000)
expect("estimate rounding", (result["energy"], result["echo_db16"], result["isolation"]) == (2, 241, 1626),
       str(result))
result = estimate_isolation([3] + zeros, [-6] + zeros, 4, 4, 1, 65500)
expect("estimate clamp high", result["isolation"] == 0xFFFF, str(result))

# saturation at s = 10, echo code 1215 + 640 against reference 511 + 1088
result = estimate_isolation([2 ** 31 - 1] * 128, [-2 ** 31] * 128, 8, 8, 255, 0)
expect("estimate saturation", (result["energy"], result["echo_db16"], result["isolation"])
       == (128 * (32767 ** 2 + 32768 ** 2), 2792, 0), str(result))

# zero energy and zero level
model = configure(16, 0, 4, 100, 1)
for index in range(256):
    model.step(0, 0, 0, 0, True)
model.idle(ESTIMATE_SAMPLES)
expect("zero energy", model.read(0x00B) == 0xFFFF | 1 << 16 | 1 << 17 and model.read(0x00D) == 0,
       hex(model.read(0x00B)))

model = configure(16, 0, 4, 0, 1)
for index in range(256):
    model.step(0, 0, random_source.randrange(-500, 500), random_source.randrange(-500, 500), True)
model.idle(ESTIMATE_SAMPLES)
expect("zero level", model.read(0x00B) == 1 << 18 and model.read(0x00D) != 0, hex(model.read(0x00B)))

# zero level takes precedence over zero energy
result = estimate_isolation([0] * 128, [0] * 128, 4, 4, 0, 1000)
expect("zero level and energy", (result["isolation"], result["zero_energy"], result["no_level"],
                                  result["echo_db16"]) == (None, False, True, 0), str(result))
model = configure(16, 0, 4, 0, 1)
for index in range(256):
    model.step(0, 0, 0, 0, True)
model.idle(ESTIMATE_SAMPLES)
expect("zero level flags", model.read(0x00B) == 1 << 18 and model.read(0x002) & 0x7 == 0x4,
       hex(model.read(0x002)))


# ----------------------------------------------------------------------------
# Gain clamps and release
# ----------------------------------------------------------------------------

# seed frame at a low tone, then a tone 40 dB up rises unless under the floor
# (short average 62512 then 109384 against floor 4000 << 4, never above 15625 << 4)
floor_cases = (
    (256,   [100, 52, 4, 0, 0, 0]),
    (4000,  [100, 100, 52, 4, 0, 0]),
    (15625, [100] * 6),
)
for rise_floor, expected in floor_cases:
    model = configure(16, 0, 4, 0, 2 | 4)
    model.write(0x004, 0 << 16 | 0x30 << 8 | 8 << 4 | 2)
    model.write(0x005, rise_floor)
    model.write(0x00A, 100)
    for index in range(6 * 64):
        tone = 10 if index < 64 else 1000
        model.step(tone, 0, 0, 0, True)
    model.idle(50)
    gains = [decision["gain"] for decision in model.decisions]
    expect("clamp at gain_min", gains == expected, f"floor {rise_floor}: {gains}")

# one release per fresh zero-energy estimate, clamped at gain_max
model = configure(16, 0, 4, 100, 1 | 4)
model.write(0x008, 0)
model.write(0x009, 0)
model.write(0x00A, 65520)
for index in range(512):
    model.step(0, 0, 0, 0, True)
gains  = [decision["gain"] for decision in model.decisions]
starts = [estimate["start_sample"] for estimate in model.estimates]
expect("release when fresh", gains == [65520] * 3 + [65528] * 3 + [65535], str(gains))
expect("restart after release", starts == [128, 304], str(starts))

# each release needs four decisions and a fresh zero-energy estimate
model = configure(16, 0, 4, 100, 1 | 4)
model.write(0x008, 4)
model.write(0x009, 0)
model.write(0x00A, 65520)
for index in range(1024):
    model.step(0, 0, 0, 0, True)
gains  = [decision["gain"] for decision in model.decisions]
times  = [decision["sample"] for decision in model.decisions]
starts = [estimate["start_sample"] for estimate in model.estimates]
expect("release and clamp", gains == [65520] * 5 + [65528] * 5 + [65535] * 5, str(gains))
expect("decision times", times == [64 * frame + 63 + 41 for frame in range(15)], str(times))
expect("restart", starts == [128, 256, 432, 560, 752], str(starts))
expect("freshness", all(estimate["fresh"] for estimate in model.estimates), "stale estimate")


# ----------------------------------------------------------------------------
# Slots, repeated windows and restarts
# ----------------------------------------------------------------------------

# windows 0-3 in the first slot, the cut window 4 repeats at m = 128 of the next
lanes, n_log2, w_log2, level, delay = 16, 0, 6, 100, 37
model = configure(lanes, n_log2, w_log2, level, 1)
slot_starts = {0: 0, 1: 400}


def slot_echo(model, slot, index):
    base = slot_starts[slot]
    return model.tx_out[base + index - delay] if index >= delay else (0, 0)


for index in range(400):
    model.step(0, 0, *slot_echo(model, 0, index), True)
model.idle(100)
for index in range(400):
    model.step(0, 0, *slot_echo(model, 1, index), True)
model.idle(ESTIMATE_SAMPLES)

reference_i = lfsr_signs(15, 13, 800)
reference_q = lfsr_signs(17, 13, 800)
brute = []
for lag in range(128):
    window = lag // lanes
    slot   = window // 4
    first  = 128 + (window % 4) * 64
    total  = 0
    for index in range(first, first + 64):
        sign  = slot_starts[slot] + index - lag
        probe = complex(-1 if reference_i[sign] else 1, -1 if reference_q[sign] else 1)
        total += complex(*slot_echo(model, slot, index)) * probe.conjugate()
    brute.append(total)
totals = [complex(signed32(model.read(0x100 + lag)), signed32(model.read(0x180 + lag))) for lag in range(128)]
ends   = [decision["end_sample"] for decision in model.decisions]
expect("repeated window", totals == brute and totals[delay] == 2 * level * 64, str(totals[delay]))
expect("slot estimate", [(estimate["end_sample"], estimate["sample"]) for estimate in model.estimates]
       == [(500 + 383, 500 + 383 + 40)], str(model.estimates))
expect("partial frames", ends == [base + 64 * frame + 63 for base in (0, 500) for frame in range(6)],
       str(ends))
expect("tx_out count", len(model.tx_out) == 800, str(len(model.tx_out)))

# a step down decided after the slot's end restarts at m = 128 of the next slot
model = configure(lanes, n_log2, w_log2, level, 1 | 2 | 4)
model.write(0x004, 0 << 16 | 0x30 << 8 | 8 << 4 | 2)
model.write(0x00A, 48)
for index in range(400):
    model.step(1000 if 320 <= index < 384 else 10, 0, 0, 0, True)
model.idle(100)
for index in range(700):
    model.step(10, 0, 0, 0, True)
model.idle(ESTIMATE_SAMPLES)
gains = [decision["gain"] for decision in model.decisions]
expect("step after slot", gains[:6] == [48] * 5 + [0] and model.decisions[5]["sample"] == 424, str(gains))
expect("restart in next slot", [estimate["start_sample"] for estimate in model.estimates] == [628],
       str(model.estimates))

# clearing probe_en abandons, the next start waits for the window grid
model = configure(16, 0, 4, 100, 1)
for index in range(200):
    model.step(5, -5, 0, 0, True)
model.write(0x001, 0)
for index in range(10):
    model.step(5, -5, 0, 0, True)
model.write(0x001, 1)
for index in range(190):
    model.step(5, -5, 0, 0, True)
expect("probe off", model.tx_out[200:210] == [(5, -5)] * 10, str(model.tx_out[200:210]))
expect("probe off signs", model.probe_a[200:210] == [1] * 10 and model.probe_b[200:210] == [1] * 10,
       "unit probe +1 while off")
expect("probe restart", [estimate["start_sample"] for estimate in model.estimates] == [224],
       str(model.estimates))


# clearing probe_en keeps an integration that waits on hold
model = configure(16, 0, 4, 100, 1 | 8)
for index in range(260):
    model.step(5, -5, 0, 0, True)
model.write(0x001, 8)
model.write(0x001, 0)
model.idle(ESTIMATE_SAMPLES)
expect("probe off under hold", [estimate["start_sample"] for estimate in model.estimates] == [128],
       str(model.estimates))

# A GAIN write before sample 240 reaches the port with the decision at 296.
# The integration from 128 runs on, its estimate at 295 is fresh, and the
# decision restarts at 304 with the written word. A second write of the same
# word at 450 abandons the integration from 432 at the decision at 488.
model = configure(16, 0, 4, 100, 1)
for index in range(240):
    model.step(5, -5, 0, 0, True)
model.write(0x00A, 300)
written = (model.read(0x00A), model.frames_since_change, model.fresh_since_change, model.decisions[-1]["gain"])
for index in range(56):
    model.step(5, -5, 0, 0, True)
before = (model.fresh_since_change, len(model.decisions))
model.step(5, -5, 0, 0, True)
shown = (model.decisions[-1]["sample"], model.decisions[-1]["gain"], model.frames_since_change,
         model.fresh_since_change)
for index in range(450 - 297):
    model.step(5, -5, 0, 0, True)
model.write(0x00A, 300)
for index in range(700 - 450):
    model.step(5, -5, 0, 0, True)
model.idle(ESTIMATE_SAMPLES)
kept = [(estimate["start_sample"], estimate["gain_at_start"], estimate["fresh"]) for estimate in model.estimates]
expect("gain write held", written == (300, 0, False, 0), str(written))
expect("gain write estimate", before == (True, 3), str(before))
expect("gain write shown", shown == (296, 300, 0, False), str(shown))
expect("gain write restart", kept == [(128, 0, True), (304, 300, True), (496, 300, True)], str(kept))

# A write before a decision's sample is shown by that decision, even with
# gain_en set and the decision stepping the word, and the change is counted
# once.
model = configure(16, 0, 4, 0, 1 | 2 | 4)
model.write(0x004, 0 << 16 | 0x30 << 8 | 8 << 4 | 2)
model.write(0x00A, 200)
for index in range(168):
    model.step(1000 if 64 <= index < 128 else 10, 0, 0, 0, True)
model.write(0x00A, 100)
for index in range(10):
    model.step(10, 0, 0, 0, True)
gains   = [(decision["sample"], decision["gain"]) for decision in model.decisions]
changes = model.gain_changes
expect("gain write with a step", gains == [(104, 200), (168, 52)] and changes == 2,
       f"{gains}, {changes} changes")


# ----------------------------------------------------------------------------
# Averages with fraction bits, steady power 300
# ----------------------------------------------------------------------------

growth = Growth()
growth.seed_pending = False
growth.averages     = [(0, 0)] * 64
rises = [growth.update([300] * 64, 2, 8, 0x18, 256, 0) for _ in range(4000)]
short, long = growth.averages[0]
expect("long converges", (300 << 14) - 256 < long <= 300 << 14, f"long {long / 16384:.3f}")
expect("short converges", (300 << 4) - 4 < short <= 300 << 4, f"short {short / 16:.3f}")
expect("no rise when settled", not any(rises[-1000:]), "rise after convergence")

model = Odc()
model.write(0x004, 16 << 16 | 0x18 << 8 | 8 << 4 | 2)
model.write(0x00A, 1000)
model.write(0x001, 2 | 4)
for index in range(40 * 64):
    model.step(138, 13, 0, 0, True)
model.idle(50)
low, high = model.read(0x200), model.read(0x201)
expect("steady tone word", (high << 32 | low) == (300 << 4) << 37 | 300 << 14, f"{high:x} {low:x}")
expect("steady tone gain", all(decision["gain"] == 1000 for decision in model.decisions)
       and len(model.decisions) == 40, "gain stepped on a steady tone")
model.read(0x202)
expect("avg latch", model.read(0x201) == 0 and model.read(0x203) == 0, "latch of bin 1")

# growth_en rising seeds again: power 1 gives short 16 and long 16384
model.write(0x001, 4)
model.write(0x001, 2 | 4)
for index in range(64):
    model.step(10, 0, 0, 0, True)
model.idle(50)
low, high = model.read(0x200), model.read(0x201)
expect("reseed", (high << 32 | low) == 16 << 37 | 16384 and model.read(0x002) >> 3 & 1 == 1,
       f"{high:x} {low:x}")

# Settling falls at the decision of frame 2, the last without a rise test,
# holds while growth_en is 0 and rises with growth_en.
model = Odc()
model.write(0x004, 2 << 16 | 0x30 << 8 | 8 << 4 | 2)
model.write(0x001, 2)
settling = []
for index in range(4 * 64):
    settling.append(model.read(0x002) >> 3 & 1)
    model.step(138, 13, 0, 0, True)
model.write(0x001, 0)
disabled = model.read(0x002) >> 3 & 1
model.write(0x001, 2)
enabled = model.read(0x002) >> 3 & 1
expect("settling fall", settling.index(0) == 2 * 64 + 63 + 41 + 1 and not any(settling[233:]),
       str(settling.index(0)))
expect("settling enable", (settling[0], disabled, enabled) == (1, 0, 1), f"{disabled} {enabled}")


# ----------------------------------------------------------------------------
# Register reset values and clamps
# ----------------------------------------------------------------------------

model = Odc(32)
reset_values = {
    0x000: 0x0DC11420,
    0x001: 0x00000000,
    0x003: 0x00000064,
    0x004: 0x00103082,
    0x005: 0x00000100,
    0x006: 0xFFFF0000,
    0x007: 0x00080030,
    0x008: 0x000001E0,
    0x009: 0x000000A0,
    0x00A: 0x00000000,
    0x00E: 0x00000000,
    0x0FF: 0x00000000,
    0x3FF: 0x00000000,
}
for address, value in reset_values.items():
    expect("reset value", model.read(address) == value, f"{address:#05x} = {model.read(address):#x}")
for lanes, identity in ((8, 0x0DC11408), (16, 0x0DC11410), (32, 0x0DC11420)):
    expect("identity", Odc(lanes).read(0x000) == identity, f"LANES {lanes}: {Odc(lanes).read(0x000):#010x}")
model.write(0x003, 0xFFFFFFFF)
expect("corr clamp high", model.read(0x003) == 0xFF88, hex(model.read(0x003)))
model.write(0x003, 0x0020)
expect("corr clamp low", model.read(0x003) == 0x0040, hex(model.read(0x003)))
model.write(0x004, 0xFFFFFFFF)
expect("growth clamp", model.read(0x004) == 0xFFFFE4, hex(model.read(0x004)))
model.write(0x000, 0)
model.write(0x00B, 0)
expect("read-only", model.read(0x000) == 0x0DC11420 and model.read(0x00B) == 0, "write ignored")

# core reset drops the decision and estimate in flight (due at 296 and 295)
model = configure(16, 0, 4, 100, 1)
for index in range(280):
    model.step(0, 0, 0, 0, True)
model.reset()
model.idle(100)
expect("core reset", len(model.decisions) == 3 and model.read(0x00E) == 0 and model.read(0x100) is None
       and model.read(0x003) == 0x064 and model.read(0x00B) == 0, str(len(model.decisions)))


# ----------------------------------------------------------------------------
# Memory test
# ----------------------------------------------------------------------------

def test_status(model):
    return model.read(0x011)


def stream(model, count, slot=True, level=700):
    for index in range(count):
        value = round(level * math.cos(2 * math.pi * 5 * index / 64))
        model.step(value, -value // 2, value // 8, 3, slot)


model = Odc()
test_reset = {0x010: 0x1F, 0x011: 0, 0x012: 0, 0x013: 0, 0x014: 0, 0x015: 0, 0x016: 0, 0x01F: 0}
for address, value in test_reset.items():
    expect("test reset value", model.read(address) == value, f"{address:#05x} = {model.read(address)}")
for select, cycles in ((0x1F, 13824), (0x10, 1600), (0x01, 6400), (0x11, 6400), (0x08, 13824)):
    expect("test word cycles", test_word_cycles(select) == cycles, f"{select:#x}: {test_word_cycles(select)}")

# refused with each enable, with no select, and select written each time
for control, select in ((1, 0x04), (2, 0x10), (4, 0x01)):
    model.write(0x001, control)
    model.write(0x010, 0x100 | select)
    expect("refused by enable", test_status(model) == 0x08 and model.read(0x010) == select
           and model.read(0x001) == control, f"CTRL {control}: status {test_status(model):#x}")
model.write(0x001, 0)
model.write(0x010, 0x100)
expect("refused without select", test_status(model) == 0x08 and model.read(0x010) == 0, hex(test_status(model)))

# refused while a frame is in flight
model.write(0x010, 0x1F)
stream(model, 70)
model.write(0x010, 0x11F)
expect("refused while busy", test_status(model) == 0x08 and not model.test_busy, hex(test_status(model)))
model.idle(60)

# accepted with hold alone, which clears refused
model.write(0x001, 8)
model.write(0x010, 0x11F)
start = model.time
expect("accepted", test_status(model) == 0x01 and model.read(0x015) is None, hex(test_status(model)))
model.idle(100)
model.write(0x010, 0x11F)
expect("refused while testing", test_status(model) == 0x09 and model.test_start == start, hex(test_status(model)))

# register access during the test
expect("totals and averages read 0", all(model.read(address) == 0 for address in (0x100, 0x1FF, 0x200, 0x201, 0x27F)),
       "a memory read during the test")
for control in (1, 2, 4, 8 | 4):
    model.write(0x001, control)
    expect("enable ignored", model.read(0x001) == 8, f"CTRL {model.read(0x001)} after {control}")
model.write(0x001, 0)
expect("hold written", model.read(0x001) == 0 and test_status(model) == 0x19, hex(test_status(model)))

# no frame during the test, the stream passes unchanged
frames = model.read(0x00E)
passed = len(model.tx_out)
stream(model, 200)
model.idle(60)
expect("no frame in a test", model.read(0x00E) == frames and len(model.decisions) == frames, str(model.read(0x00E)))
expect("stream passes in a test", len(model.tx_out) == passed + 200
       and model.tx_out[-1] == (round(700 * math.cos(2 * math.pi * 5 * 199 / 64)),
                                -round(700 * math.cos(2 * math.pi * 5 * 199 / 64)) // 2), "tx_out")

# end at the last bound, status kept, then an accepted start clears it
first, last = model.test_end_bounds()
expect("test bounds", first == start + 13824 // 9 and last == start + -(-14336 // 9) + 1, f"{first} {last}")
model.idle(last - model.time - 1)
expect("busy to the last bound", test_status(model) == 0x19, hex(test_status(model)))
model.idle(1)
expect("done", test_status(model) == 0x1A and model.read(0x012) == 0 and model.read(0x013) == 0
       and model.read(0x014) == 0 and model.read(0x010) == 0x1F, hex(test_status(model)))
model.write(0x010, 0x110)
expect("start clears status", test_status(model) == 0x01 and model.read(0x010) == 0x10, hex(test_status(model)))
model.end_test(1666)
expect("cycles", test_status(model) == 0x02 and model.read(0x015) == 1666, str(model.read(0x015)))
expect("memories undefined after a test", model.read(0x100) is None and model.read(0x200) is None
       and model.read(0x201) is None, "totals or averages read")

# An AVG_LOW read during a test loads the latch with the high half of its 0
model = Odc()
model.write(0x001, 2)
stream(model, 4 * 64)
model.idle(60)
model.write(0x001, 0)
words = [model.read(0x20A), model.read(0x20B)]
model.write(0x010, 0x103)
words.append(model.read(0x20A))
model.end_test()
words.append(model.read(0x20B))
expect("latch in a test", words[1] != 0 and words[2:] == [0, 0], str(words))

# Under test_mode every selected memory fails in the first pass at address 0.
model = Odc()
model.set_test_mode(True)
model.write(0x010, 0x115)
raised = False
try:
    model.set_test_mode(False)
except ValueError:
    raised = True
model.end_test()
model.set_test_mode(False)
expect("test under test_mode", raised and test_status(model) == 0x1506 and model.read(0x012) is None
       and model.read(0x013) is None and model.read(0x014) is None, hex(test_status(model)))
model.write(0x010, 0x11F)
model.end_test()
expect("test after test_mode", test_status(model) == 0x02 and model.read(0x013) == 0, hex(test_status(model)))

# The words held from the last reads give the first failure of one memory.
model.set_test_mode(True)
for select, failure, bits, high in ((0x10, 0x400100, 0x55555555, 0x55555555), (0x08, 0x300100, 0xAAAAAAAA, 0),
                                    (0x02, 0x100100, 0x55555555, 0)):
    model.write(0x010, 0x100 | select)
    model.end_test()
    expect("held words", (test_status(model), model.read(0x012), model.read(0x013), model.read(0x014))
           == (select << 8 | 0x06, failure, bits, high), f"{select:#x}: {model.read(0x012)} {model.read(0x013)}")
model.set_test_mode(False)
model.held = {1: 0}
model.set_test_mode(True)
model.write(0x010, 0x102)
model.end_test()
expect("held zero", (model.read(0x012), model.read(0x013)) == (0x100200, 0xFFFFFFFF), str(model.read(0x012)))

# A frame fill restarts at the test's end, even in a slot.
model = Odc()
model.write(0x010, 0x11F)
stream(model, 10)
model.end_test()
ended = model.time
stream(model, 64)
model.idle(60)
expect("fill restarts", [decision["end_sample"] for decision in model.decisions] == [ended + 63],
       str([decision["end_sample"] for decision in model.decisions]))

# A core reset ends the test and clears its status and select.
model = Odc()
model.write(0x010, 0x104)
model.write(0x001, 1)
model.idle(300)
model.reset()
expect("reset ends the test", not model.test_busy and model.read(0x010) == 0x1F
       and all(model.read(address) == 0 for address in range(0x011, 0x016)), hex(test_status(model)))


# The patterns that a test leaves are never read: the enables after a test
# give what they give with no test, where the registers are the same.
def after(prepare):
    model = Odc()
    model.write(0x004, 4 << 16 | 0x30 << 8 | 8 << 4 | 2)
    model.write(0x001, 2)
    stream(model, 400)
    model.idle(60)
    model.write(0x001, 0)
    prepare(model)
    model.write(0x003, 0x0D60)
    model.write(0x00A, 0x0500)
    model.write(0x001, 7)
    stream(model, 900)
    model.idle(60)
    estimates = [{key: value for key, value in estimate.items() if "sample" not in key}
                 for estimate in model.estimates]
    return ([decision["gain"] for decision in model.decisions], model.tx_out, estimates,
            model.read(0x00B), model.read(0x00E), model.read(0x120), model.read(0x1A0), model.read(0x20A),
            model.read(0x20B))


def with_test(model):
    model.write(0x010, 0x11F)
    model.idle(1000)
    model.end_test()


expect("test then enable", after(with_test) == after(lambda model: None), "outputs differ")


# ----------------------------------------------------------------------------
# Derivative with 64-word strips
# ----------------------------------------------------------------------------

# lengths of the specification's table for the reference, and the
# derivative's, which differ wherever a strip is selected
lengths = {0x03: (6466, 6466), 0x01: (6466, 6466), 0x04: (13966, 2926), 0x08: (13966, 2926),
           0x0C: (13966, 2926), 0x10: (1666, 1666), 0x1F: (13966, 8062), 0x05: (13966, 8062),
           0x1C: (13966, 3262)}
for select, (reference, derivative) in lengths.items():
    expect("test length", (test_length(select), test_length(select, 64)) == (reference, derivative),
           f"{select:#x}: {test_length(select)} {test_length(select, 64)}")
expect("reference bounds kept", test_cycle_bounds(0x1F) == (13824, 14336), str(test_cycle_bounds(0x1F)))
expect("derivative bounds", test_cycle_bounds(0x1F, 64) == (8062, 8062), str(test_cycle_bounds(0x1F, 64)))
expect("derivative word cycles", (test_word_cycles(0x0C, 64), test_word_cycles(0x1F, 64)) == (2816, 7936),
       f"{test_word_cycles(0x0C, 64)} {test_word_cycles(0x1F, 64)}")

# passes: no bit mask on the strips, port B and cross-port at 64 words
spans = test_phase_spans(0x0C, 64)
expect("strip passes", [phase for phase, _, _ in spans] == [0, 1, 3, 4, 6]
       and [last - first + 1 for _, first, last in spans] == [664, 664, 664, 664, 268], str(spans))
spans = test_phase_spans(0x1F, 64)
expect("all passes", [phase for phase, _, _ in spans] == [0, 1, 2, 3, 4, 6]
       and spans[3][1] == 6465 and spans[-1][2] == 8060, str(spans))
spans = test_phase_spans(0x1F)
expect("reference passes", [phase for phase, _, _ in spans] == list(range(7)) and spans[-1][2] == 13964,
       str(spans))

# CONFIG at 0x020 names the derivative, and the ID word stays
model = Odc(16, 64)
expect("config", (model.read(0x020), Odc().read(0x020)) == (0x140, 0), hex(model.read(0x020)))
expect("derivative identity", model.read(0x000) == 0x0DC11410, hex(model.read(0x000)))

# failure addresses are six bits on the derivative's strips
expect("failure word", failure_word(3, 1, 6, 1, 63, 64) == 0x31613F, hex(failure_word(3, 1, 6, 1, 63, 64)))
raised = False
try:
    failure_word(2, 0, 0, 1, 64, 64)
except ValueError:
    raised = True
expect("strip address width", raised and failure_word(2, 0, 0, 1, 200) == 0x2001C8, "address 64 taken")

# the derivative's test ends within its own length, and fails under
# test_mode as the reference does
model.write(0x010, 0x10C)
first, last = model.test_end_bounds()
expect("derivative end", first == model.test_start + 2926 // 9 and last == model.test_start + 327,
       f"{first} {last}")
model.idle(last - model.time)
expect("derivative done", test_status(model) == 0x02 and model.read(0x015) == 2926, hex(test_status(model)))
model.set_test_mode(True)
model.write(0x010, 0x108)
model.end_test()
expect("derivative under test_mode", (test_status(model), model.read(0x012), model.read(0x013))
       == (0x0806, 0x300100, 0xAAAAAAAA), hex(test_status(model)))


# ----------------------------------------------------------------------------
# Ten cycles a sample at 153.6 MHz
# ----------------------------------------------------------------------------

# a decision reaches the first sample 367 cycles or more after the frame's
# last one, and the estimate lands within 360 cycles of the swap
expect("decision samples", (decision_samples(9), decision_samples(10)) == (41, 37),
       str((decision_samples(9), decision_samples(10))))
expect("estimate span", (estimate_span(9), estimate_span(10)) == ((10, 40), (9, 36)),
       str((estimate_span(9), estimate_span(10))))

model = Odc(16, 256, 10)
model.write(0x003, 100 << 8 | 4 << 4)
model.write(0x001, 1)
for index in range(128 + 128 + 3 * 64):
    model.step(0, 0, 0, 0, True)
times = [decision["sample"] for decision in model.decisions]
expect("decision times at 10 cycles", times == [64 * frame + 63 + 37 for frame in range(len(times))], str(times))
expect("estimate at 10 cycles", model.estimates[0]["sample"] == 255 + 36, str(model.estimates[0]["sample"]))

# the test ends after fewer samples
model = Odc(16, 256, 10)
model.write(0x010, 0x11F)
first, last = model.test_end_bounds()
expect("test bounds at 10 cycles", (first, last) == (model.test_start + 1382, model.test_start + 1435),
       f"{first} {last}")

# CONFIG of the speed grade
expect("grade config", (model.read(0x020), config_word(64, 10), config_word(256, 9))
       == (0x000A0100, 0x000A0140, 0), hex(model.read(0x020)))
raised = False
try:
    Odc(16, 256, 11)
except ValueError:
    raised = True
expect("cadence refused", raised, "11 cycles a sample taken")


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if failures:
    print(f"check_model: {len(failures)} failure(s)")
    sys.exit(1)
print("check_model: all checks passed")
