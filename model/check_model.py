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
from odc_model import ESTIMATE_SAMPLES, Odc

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
expect("release and clamp", gains == [65520] * 4 + [65528] * 5 + [65535] * 6, str(gains))
expect("decision times", times == [64 * frame + 63 + 41 for frame in range(15)], str(times))
expect("restart", starts == [128, 368, 496, 688, 816], str(starts))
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
expect("probe restart", [estimate["start_sample"] for estimate in model.estimates] == [224],
       str(model.estimates))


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


# ----------------------------------------------------------------------------
# Register reset values and clamps
# ----------------------------------------------------------------------------

model = Odc(32)
reset_values = {
    0x000: 0x0DC10120,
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
model.write(0x003, 0xFFFFFFFF)
expect("corr clamp high", model.read(0x003) == 0xFF88, hex(model.read(0x003)))
model.write(0x003, 0x0020)
expect("corr clamp low", model.read(0x003) == 0x0040, hex(model.read(0x003)))
model.write(0x004, 0xFFFFFFFF)
expect("growth clamp", model.read(0x004) == 0xFFFFE4, hex(model.read(0x004)))
model.write(0x000, 0)
model.write(0x00B, 0)
expect("read-only", model.read(0x000) == 0x0DC10120 and model.read(0x00B) == 0, "write ignored")

# core reset drops the decision and estimate in flight (due at 296 and 295)
model = configure(16, 0, 4, 100, 1)
for index in range(280):
    model.step(0, 0, 0, 0, True)
model.reset()
model.idle(100)
expect("core reset", len(model.decisions) == 3 and model.read(0x00E) == 0 and model.read(0x100) is None
       and model.read(0x003) == 0x064 and model.read(0x00B) == 0, str(len(model.decisions)))


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if failures:
    print(f"check_model: {len(failures)} failure(s)")
    sys.exit(1)
print("check_model: all checks passed")
