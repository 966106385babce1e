# ============================================================================
# odc_arith.py : fixed-point arithmetic of the odc reference model
# ============================================================================

import math


# ----------------------------------------------------------------------------
# Conventions
# ----------------------------------------------------------------------------

def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low  = -(1 << (bits - 1))
    return min(max(value, low), high)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bit_reverse6(index):
    result = 0
    for bit in range(6):
        result |= ((index >> bit) & 1) << (5 - bit)
    return result


def parity6(index):
    return bin(index & 63).count("1") & 1


# ----------------------------------------------------------------------------
# Probe generators
# ----------------------------------------------------------------------------

class ProbeGenerator:
    SEED_I = 0x7FFF
    SEED_Q = 0x1FFFF

    def __init__(self):
        self.state_i = self.SEED_I
        self.state_q = self.SEED_Q

    def advance(self):
        sign_i = ((self.state_i >> 14) ^ (self.state_i >> 13)) & 1
        sign_q = ((self.state_q >> 16) ^ (self.state_q >> 13)) & 1
        self.state_i = ((self.state_i << 1) | sign_i) & 0x7FFF
        self.state_q = ((self.state_q << 1) | sign_q) & 0x1FFFF
        return sign_i, sign_q


# ----------------------------------------------------------------------------
# Log2 unit
# ----------------------------------------------------------------------------

LOG_TABLE = [math.floor(32 * math.log2(1 + m / 32) + 0.5) for m in range(32)]


def log2_code(value):
    if value <= 0:
        raise ValueError("log2 of a non-positive value")
    exponent = value.bit_length() - 1
    if exponent >= 5:
        mantissa = (value >> (exponent - 5)) & 31
    else:
        mantissa = (value << (5 - exponent)) & 31
    return 32 * exponent + LOG_TABLE[mantissa]


def log2_to_db16(code):
    return (code * 1541 + 512) >> 10


# ----------------------------------------------------------------------------
# Isolation estimate
# ----------------------------------------------------------------------------

def estimate_isolation(totals_i, totals_q, n_log2, w_log2, level, gain_at_start):
    shift = max(0, n_log2 + w_log2 - 6)

    energy = 0
    for total_i, total_q in zip(totals_i, totals_q):
        value_i = saturate(round_half_up(total_i, shift), 16)
        value_q = saturate(round_half_up(total_q, shift), 16)
        energy += value_i * value_i + value_q * value_q
    if energy >= 1 << 40:
        raise OverflowError("echo energy exceeds 40 bits")

    # Zero energy reports an echo of 0. A zero level sets no_level alone,
    # even when the energy is zero as well.
    if energy == 0:
        echo_code = None
        echo_db16 = 0
    else:
        echo_code = log2_code(energy) + 64 * shift
        echo_db16 = log2_to_db16(echo_code)

    # isolation against the probe reference
    if level == 0:
        isolation = None
    elif energy == 0:
        isolation = 0xFFFF
    else:
        reference_code = log2_code(level * level) + 64 * (1 + n_log2 + w_log2)
        difference     = reference_code - echo_code
        isolation      = gain_at_start + log2_to_db16(difference)
        isolation      = min(max(isolation, 0), 0xFFFF)

    return {
        "energy":      energy,
        "isolation":   isolation,
        "zero_energy": energy == 0 and level != 0,
        "no_level":    level == 0,
        "echo_db16":   echo_db16,
    }


# ----------------------------------------------------------------------------
# Growth FFT
# ----------------------------------------------------------------------------

TWIDDLES = [
    (math.floor(16384 * math.cos(2 * math.pi * k / 64) + 0.5),
     math.floor(-16384 * math.sin(2 * math.pi * k / 64) + 0.5))
    for k in range(32)
]


def butterfly(first, second, twiddle):
    first_re,   first_im   = first
    second_re,  second_im  = second
    twiddle_re, twiddle_im = twiddle

    product_re = second_re * twiddle_re - second_im * twiddle_im
    product_im = second_re * twiddle_im + second_im * twiddle_re

    sum_re        = ((first_re << 14) + product_re + (1 << 14)) >> 15
    sum_im        = ((first_im << 14) + product_im + (1 << 14)) >> 15
    difference_re = ((first_re << 14) - product_re + (1 << 14)) >> 15
    difference_im = ((first_im << 14) - product_im + (1 << 14)) >> 15

    if not (-32768 <= sum_re <= 32767 and -32768 <= sum_im <= 32767
            and -32768 <= difference_re <= 32767 and -32768 <= difference_im <= 32767):
        raise OverflowError("butterfly result leaves 16 bits")
    return (sum_re, sum_im), (difference_re, difference_im)


# strip and address of each index, passes as (first, second, twiddle)
LOCATIONS  = [(parity6(index), index >> 1) for index in range(64)]
LOAD_ORDER = [LOCATIONS[bit_reverse6(n)] for n in range(64)]
PASSES     = [
    [(first, first | (1 << stage), TWIDDLES[(first % (1 << stage)) << (5 - stage)])
     for first in range(64) if not first & (1 << stage)]
    for stage in range(6)
]

# operands of every butterfly in opposite strips
for schedule in PASSES:
    for first, second, _ in schedule:
        if LOCATIONS[first][0] == LOCATIONS[second][0]:
            raise AssertionError("butterfly operands share a strip")


class Fft:
    # Strip words hold (re, im) pairs, the 16-bit halves of a memory word.
    def __init__(self):
        self.strips = [[(0, 0)] * 256, [(0, 0)] * 256]
        self.buffer = 0

    def transform(self, samples):
        if len(samples) != 64:
            raise ValueError("a frame holds 64 samples")
        strips = self.strips
        offset = self.buffer << 5
        places = [(strips[strip], offset + address) for strip, address in LOCATIONS]

        # bit-reversed load
        for (strip, address), (tx_i, tx_q) in zip(LOAD_ORDER, samples):
            strips[strip][offset + address] = (2 * tx_i, 2 * tx_q)

        # six radix-2 passes
        for schedule in PASSES:
            for first, second, twiddle in schedule:
                first_strip,  first_address  = places[first]
                second_strip, second_address = places[second]
                upper, lower = butterfly(first_strip[first_address], second_strip[second_address], twiddle)
                first_strip[first_address]   = upper
                second_strip[second_address] = lower

        # natural-order bins
        self.buffer ^= 1
        return [strip[address] for strip, address in places]


def bin_power(re, im):
    return (re * re + im * im) >> 8


# ----------------------------------------------------------------------------
# Growth averages
# ----------------------------------------------------------------------------

SHORT_BITS = 27
LONG_BITS  = 37


class Growth:
    def __init__(self):
        self.averages         = None
        self.seed_pending     = True
        self.settle_remaining = 0

    @property
    def settling(self):
        return self.seed_pending or self.settle_remaining > 0

    def update(self, powers, short_shift, long_shift, rise_ratio, rise_floor, settle_frames):
        # seed frame, settling count loaded here
        if self.seed_pending:
            self.averages         = [(power << 4, power << 14) for power in powers]
            self.seed_pending     = False
            self.settle_remaining = settle_frames
            return False

        # averages
        updated = []
        for power, (short, long) in zip(powers, self.averages):
            short += ((power << 4) - short) >> short_shift
            long  += ((power << 14) - long) >> long_shift
            if not (0 <= short < 1 << SHORT_BITS and 0 <= long < 1 << LONG_BITS):
                raise OverflowError("average leaves its word field")
            updated.append((short, long))
        self.averages = updated

        # settling frames
        if self.settle_remaining > 0:
            self.settle_remaining -= 1
            return False

        # rise test on the updated averages
        floor_level = rise_floor << 4
        for short, long in self.averages:
            if short * 16384 > rise_ratio * long and short > floor_level:
                return True
        return False

    def word(self, index):
        if self.averages is None:
            return None
        short, long = self.averages[index]
        return (short << LONG_BITS) | long
