#!/usr/bin/env python3
# ============================================================================
# make_cases.py : testbench case files generated with the reference model
# ============================================================================

import copy
import difflib
import math
import multiprocessing
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from odc_arith import Fft, bin_power, log2_code, log2_to_db16, round_half_up, saturate  # noqa: E402
from odc_model import (BLIND_FAIL_FIELDS, CADENCES, EVENT_DECISION, EVENT_ESTIMATE, Odc,  # noqa: E402
                       estimate_span, test_cycle_bounds, test_phase_spans)


# ----------------------------------------------------------------------------
# Record format
# ----------------------------------------------------------------------------

# Every record is one 64-bit word with the opcode in bits 63:56. The file
# starts with two header words and ends with the expected decisions, one word
# each: gain word in 15:0, step-down flags in 17:16, frame end in 63:32.
MAGIC  = 0x0DC1
MASK32 = 0xFFFFFFFF

OP_END      = 0x00
OP_RUN      = 0x01    # 31:0 sample periods
OP_MODE     = 0x02    # 5:4 slot lead, 1 valid, 0 slot
OP_SEED     = 0x03    # 31:0 noise state
OP_TONE     = 0x04    # 21:16 bin step, 13:0 amplitude
OP_NOISE    = 0x05    # 3:0 transmit bits, 11:8 residual bits
OP_ECHO     = 0x06    # 47:32 gain I, 31:16 gain Q, 6:0 delay
OP_WRITE    = 0x10    # 50 queued, 41:32 address, 31:0 data
OP_READ     = 0x11    # 50 queued, 49:48 rule, 47:44 withdrawal edge, 41:32 address, 31:0 expected
OP_MASK     = 0x12    # 31:0 read mask
OP_ALT      = 0x13    # 31:0 alternative value of the next read
OP_SYNC     = 0x14
OP_UPPER    = 0x15    # 31:0 upper bound of the next read
OP_POLL     = 0x16    # 55:42 limit in sample periods, 41:32 address, 31:0 expected
OP_CHECK_TX = 0x20    # 55:32 count, 31:0 hash
OP_STEADY   = 0x21    # 0 on
OP_MARK     = 0x22    # 0 idle start
OP_FREEZE   = 0x23    # 0 frames stopped by a memory test
OP_RESET    = 0x30    # 47:32 duration ns, 31:16 delay ns, 9:8 trigger, 0 cfg
OP_RELEASE  = 0x31
OP_COVERED  = 0x32    # 1:0 core, cfg or withdrawal
OP_TEST     = 0x33    # 0 test_mode

RULE_EXACT      = 0
RULE_CORE_RESET = 1
RULE_EITHER     = 2
RULE_LAST_WRITE = 3

COVER_CORE      = 0
COVER_CFG       = 1
COVER_WITHDRAWN = 2

TRIGGER_NOW          = 0
TRIGGER_REQUEST_RISE = 1
TRIGGER_ACK_RISE     = 2
TRIGGER_REQUEST_FALL = 3

FLAG_DOWN    = 1
FLAG_NO_DOWN = 2

# Cycles from the rise of tx_in_slot to the first valid of a slot, taken in
# turn by the slots of a case. Most slots rise in the valid cycle itself.
SLOT_LEADS = (0, 0, 1, 0, 0, 2)

FNV_OFFSET = 0x811C9DC5
FNV_PRIME  = 16777619


# ----------------------------------------------------------------------------
# Design constants
# ----------------------------------------------------------------------------

LANES          = 16
STRIP_WORDS    = 256
SAMPLE_CYCLES  = 9
OTHER_CADENCES = [10]
FRAME          = 64
FILL           = 128

# The header's watchdog counts nine cycles a sample period, and the bench
# scales it to its own cadence
WATCHDOG_SAMPLE_CYCLES = 9

ID            = 0x000
CTRL          = 0x001
STATUS        = 0x002
CORR_CFG      = 0x003
GROWTH_CFG    = 0x004
RISE_FLOOR    = 0x005
GAIN_LIMITS   = 0x006
GAIN_STEPS    = 0x007
GAIN_RELEASE  = 0x008
MARGIN_MIN    = 0x009
GAIN          = 0x00A
ISOLATION     = 0x00B
MARGIN        = 0x00C
ECHO          = 0x00D
FRAMES        = 0x00E
MBIST_CTRL    = 0x010
MBIST_STATUS  = 0x011
MBIST_FAIL    = 0x012
MBIST_BITS    = 0x013
MBIST_BITS_HI = 0x014
MBIST_CYCLES  = 0x015
CONFIG        = 0x020
TOTAL_I       = 0x100
TOTAL_Q       = 0x180
AVG           = 0x200

PROBE_EN  = 1
GROWTH_EN = 2
GAIN_EN   = 4
HOLD      = 8

START   = 0x100
BUSY    = 0x01
DONE    = 0x02
FAILED  = 0x04
REFUSED = 0x08
IGNORED = 0x10

RESET_CORR_CFG     = 0x00000064
RESET_GAIN_RELEASE = 480

# Register effects that an access must stay clear of. An access lands in the
# design between its first and third sample period, which the register
# port's handshake times in nanoseconds, so at either cadence. A frame's
# effects land between 20 and 47 periods after its last sample at either
# cadence. An integration's swap follows its last drain by up to 5 periods,
# and its estimate lands in the model's span after the swap (10 to 40
# periods at 9 cycles, 9 to 36 at 10), at whose end the model publishes it.
REACH       = 3
FRAME_FIRST = 20
FRAME_LAST  = 47

# Sample periods between accesses inside the sample stream. A memory read
# waits for the engines' own cycles first, up to 4*LANES + 132 cycles.
SPACING        = 12
SPACING_MEMORY = 30

# A sync waits for the register port for a time that the model does not
# count, up to this many sample periods.
SYNC_SLACK = 10

READ_CHECKS = {
    STATUS:    ("frame", "estimate", "grid"),
    ISOLATION: ("estimate",),
    MARGIN:    ("frame", "estimate"),
    ECHO:      ("estimate",),
    FRAMES:    ("frame",),
    GAIN:      ("frame",),
}

WRITE_CHECKS = {
    CTRL:         ("frame", "estimate", "grid"),
    CORR_CFG:     ("grid",),
    GROWTH_CFG:   ("frame",),
    RISE_FLOOR:   ("frame",),
    GAIN_LIMITS:  ("frame",),
    GAIN_STEPS:   ("frame",),
    GAIN_RELEASE: ("frame",),
    MARGIN_MIN:   ("frame",),
    GAIN:         ("frame", "estimate", "grid"),
}

COSINE = [math.floor(16384 * math.cos(2 * math.pi * k / 64) + 0.5) for k in range(64)]


class CaseError(Exception):
    pass


def saturate14(value):
    return max(-8192, min(8191, value))


# An echo above the probe keeps its magnitude, and only its I and Q gains
# must fit 16 bits.
def echo_gain(db_below):
    gain = round(32768 * 10 ** (-db_below / 20))
    return gain if db_below < 0 else min(32767, gain)


def echo_pair(db_below, angle):
    magnitude = 0 if db_below is None else echo_gain(db_below)
    return round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))


def read_checks(address):
    if AVG <= address < AVG + 128:
        return ("frame",) if address % 2 == 0 else ()
    if TOTAL_I <= address < AVG:
        return ("estimate",)
    return READ_CHECKS.get(address, ())


# ----------------------------------------------------------------------------
# Signal generator, the same arithmetic as the testbench's
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.noise_state    = 1
        self.tone_phase     = 0
        self.tone_step      = 0
        self.tone_amplitude = 0
        self.tx_noise_bits  = 0
        self.res_noise_bits = 0
        self.echo_delay     = 1
        self.echo_gain_i    = 0
        self.echo_gain_q    = 0

    def draw(self):
        state = self.noise_state
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        self.noise_state = state
        return state

    @staticmethod
    def noise(draw, bits):
        if bits == 0:
            return 0
        return (draw & ((1 << bits) - 1)) - (1 << (bits - 1))

    def tone(self, index):
        return (self.tone_amplitude * COSINE[index & 63] + 8192) >> 14

    def sample(self, in_slot, slot_sample, history):
        draws = [self.draw() for _ in range(4)]

        tone_i = self.tone(self.tone_phase)
        tone_q = self.tone(self.tone_phase - 16)
        self.tone_phase = (self.tone_phase + self.tone_step) & 63
        tx_i = saturate14(tone_i + self.noise(draws[0], self.tx_noise_bits))
        tx_q = saturate14(tone_q + self.noise(draws[1], self.tx_noise_bits))

        echo_i = echo_q = 0
        if in_slot and slot_sample >= self.echo_delay:
            past_i, past_q = history(slot_sample - self.echo_delay)
            echo_i = (self.echo_gain_i * past_i - self.echo_gain_q * past_q + 16384) >> 15
            echo_q = (self.echo_gain_i * past_q + self.echo_gain_q * past_i + 16384) >> 15
        res_i = saturate14(echo_i + self.noise(draws[2], self.res_noise_bits))
        res_q = saturate14(echo_q + self.noise(draws[3], self.res_noise_bits))
        return tx_i, tx_q, res_i, res_q


# ----------------------------------------------------------------------------
# Integration timing in slot samples
# ----------------------------------------------------------------------------

def integration_last(model):
    width = 1 << model.active["w_log2"]
    count = (1 << model.active["n_log2"]) * model.windows_per_sweep
    return model.window_start + (count - model.window_index) * width - 1


# First boundary of the present grid at least FILL samples after slot sample
# e, where an integration starts when e is the first sample sent with a new
# probe setting or gain word
def settled_boundary(model, first_sent):
    width = 1 << model.w_log2
    return FILL + -(-first_sent // width) * width


# An access lands well inside the running integration, with no decision
# that could stop it in reach
def inside_integration(case):
    model = case.model
    if not model.running:
        return False
    if any(kind == EVENT_DECISION and time <= model.time + 2 + REACH for time, kind, _, _ in model.events):
        return False
    start = model.active["start_sample"] - (model.time - model.slot_sample)
    return case.slot_sample - start > REACH and integration_last(model) - case.slot_sample > REACH


def to_inside(case):
    case.run_until(lambda: case.quiet(True) and inside_integration(case))


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name        = name
        self.records     = []
        self.decisions   = []
        self.stream      = Stream()
        self.periods     = 0
        self.syncs       = 0
        self.mode_slot   = False
        self.mode_valid  = False
        self.slot_open   = False
        self.slots_begun = 0
        self.mask        = MASK32
        self.in_reset    = False
        self.pending     = []
        self.next_access = 0
        self.intents     = []
        self.last_gain   = 0
        self.poll_limits = 0
        self.frozen      = False
        self.test_syncs  = 0
        self.misses      = []
        self.text        = None
        self.summary     = None
        self.loop_path   = None
        self.new_model()

    # ------------------------------------------------------------------------
    # Models
    # ------------------------------------------------------------------------

    # The model at the case's own cadence times the records, and a model at
    # each other cadence takes the same records, so that one case file
    # serves every clock plan. Each read and decision must agree.
    def new_model(self):
        test_mode        = self.model.test_mode if hasattr(self, "model") else False
        self.model       = Odc(LANES, STRIP_WORDS, SAMPLE_CYCLES)
        self.others      = [Odc(LANES, STRIP_WORDS, cadence) for cadence in OTHER_CADENCES]
        self.models      = [self.model] + self.others
        for model in self.models:
            model.set_test_mode(test_mode)
        self.slot_sample = 0
        self.slot_base   = 0
        self.sent_words  = []
        self.tx_index    = 0
        self.tx_hash     = FNV_OFFSET
        self.tx_count    = 0
        self.checks      = []
        self.frame_ends  = {}
        self.controls    = [(0, 0)]
        self.last_gain   = 0

    def cadence(self, model):
        return "" if model is self.model else f" at {model.sample_cycles} cycles a sample"

    # At another cadence a value that differs fails the case, and timing
    # that the model cannot settle is listed for the bench to decide
    def refuse(self, model, message, listed=False):
        if model is not self.model and listed:
            self.misses.append(f"{message}{self.cadence(model)}")
            return
        raise CaseError(f"{self.name}: {message}{self.cadence(model)}")

    def gain_enabled_at(self, time):
        control = 0
        for start, value in self.controls:
            if start <= time:
                control = value
        return control & GAIN_EN

    # Decisions of one model that the bench sees, with the model's estimates
    # held clear of accesses and decisions, and its decisions of the reset
    def check_effects(self, model, reset_time):
        decisions = model.decisions
        if reset_time is not None:
            for end in self.frame_ends:
                if reset_time - 5 <= end + model.decision_samples <= reset_time + 9:
                    self.refuse(model, f"frame ending at {end} is decided near the core reset of record "
                                       f"{len(self.records) + 1}", listed=True)
            decisions = [decision for decision in decisions if decision["sample"] < reset_time]

        # estimates near an access
        first, last = estimate_span(model.sample_cycles)
        estimates   = model.estimates
        for time, kinds, what, own in self.checks:
            if "estimate" in kinds:
                for estimate in estimates:
                    published = estimate["sample"]
                    if own is not None and abs(published - (own + 1 + last)) <= 2:
                        continue
                    if published - last - REACH <= time <= published + 2:
                        self.refuse(model, f"{what} at {time} meets the estimate at {published}", listed=True)

        # estimates that could land on either side of a decision
        for decision in decisions:
            if not self.gain_enabled_at(decision["sample"]):
                continue
            for estimate in estimates:
                if estimate["sample"] - (last - first) <= decision["sample"] < estimate["sample"]:
                    self.refuse(model, f"decision at {decision['sample']} meets the estimate "
                                       f"at {estimate['sample']}", listed=True)
        return decisions

    def retire_model(self, reset_time=None):
        for time, kinds, what, _ in self.checks:
            if "frame" in kinds:
                for end in self.frame_ends:
                    if end + FRAME_FIRST - REACH <= time <= end + FRAME_LAST:
                        raise CaseError(f"{self.name}: {what} at {time} meets the frame ending at {end}")
        for model in self.models:
            decisions = self.check_effects(model, reset_time)
            if model is self.model:
                expected = decisions
            elif [(item["end_sample"], item["gain"]) for item in decisions] \
                    != [(item["end_sample"], item["gain"]) for item in expected]:
                self.refuse(model, "the decisions differ")
        decisions = expected
        if reset_time is None and len(decisions) != len(self.frame_ends):
            raise CaseError(f"{self.name}: {len(self.frame_ends)} frames but {len(decisions)} decisions")

        # expected decisions with their intended direction
        for decision in decisions:
            period = self.frame_ends[decision["end_sample"]]
            flags  = 0
            for kind, first, last in self.intents:
                if first <= period <= last:
                    flags |= kind
            if flags & FLAG_DOWN and not decision["gain"] < self.last_gain:
                raise CaseError(f"{self.name}: the model does not step down at period {period}")
            if flags & FLAG_NO_DOWN and decision["gain"] < self.last_gain:
                raise CaseError(f"{self.name}: the model steps down at period {period}")
            self.last_gain = decision["gain"]
            self.decisions.append((decision["gain"] | flags << 16 | period << 32,
                                   f"frame ending at period {period}"))

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def emit(self, opcode, value=0, comment=""):
        record = [opcode << 56 | value, comment]
        self.records.append(record)
        return record

    def mode(self, slot, valid=True):
        if slot and not valid:
            raise CaseError("a slot needs valid samples")
        lead = 0
        if slot:
            lead = SLOT_LEADS[self.slots_begun % len(SLOT_LEADS)]
            self.slots_begun += 1
        self.mode_slot  = slot
        self.mode_valid = valid
        self.emit(OP_MODE, lead << 4 | (2 if valid else 0) | (1 if slot else 0),
                  f"slot, lead {lead}" if slot else ("samples outside a slot" if valid else "idle"))

    def idle(self, count):
        if self.mode_slot or self.mode_valid:
            self.mode(False, False)
        self.run(count)

    def slot(self, count):
        if not self.mode_slot:
            self.mode(True)
        self.run(count)

    def seed(self, value):
        self.stream.noise_state = value
        self.emit(OP_SEED, value, "noise seed")

    def tone(self, step, amplitude):
        self.stream.tone_step      = step
        self.stream.tone_amplitude = amplitude
        self.emit(OP_TONE, step << 16 | amplitude, f"tone bin {step} amplitude {amplitude}")

    def noise(self, tx_bits, res_bits):
        self.stream.tx_noise_bits  = tx_bits
        self.stream.res_noise_bits = res_bits
        self.emit(OP_NOISE, res_bits << 8 | tx_bits, f"noise {tx_bits} and {res_bits} bits")

    def echo(self, delay, db_below, angle=0.0):
        gain_i, gain_q = echo_pair(db_below, angle)
        if max(abs(gain_i), abs(gain_q)) > 32767:
            raise CaseError(f"{self.name}: echo gain leaves 16 bits")
        if db_below is None:
            comment = "no echo"
        elif db_below < 0:
            comment = f"echo at lag {delay}, {-db_below} dB above"
        else:
            comment = f"echo at lag {delay}, {db_below} dB below"
        self.stream.echo_delay  = delay
        self.stream.echo_gain_i = gain_i
        self.stream.echo_gain_q = gain_q
        self.loop_path          = None
        self.emit(OP_ECHO, (gain_i & 0xFFFF) << 32 | (gain_q & 0xFFFF) << 16 | delay, comment)

    # An echo path of the given isolation behind the gain stage, which scales
    # each sample by the gain word sent with it. The bench's echo takes one
    # gain, so it is changed before each residual whose echoed sample went
    # out with another word than the sample before, as the case's own model
    # sends them. At ten cycles a sample a decision reaches its sample four
    # samples sooner, and those few echoes take the word before it there.
    def loop(self, delay, isolation, angle):
        self.loop_path = (delay, isolation, angle)
        self.loop_echo(self.model.gain_applied)

    def loop_pair(self, word):
        _, isolation, angle = self.loop_path
        gain_i, gain_q = echo_pair(isolation - word / 16, angle)
        if max(abs(gain_i), abs(gain_q)) > 32767:
            raise CaseError(f"{self.name}: loop gain of word {word} leaves 16 bits")
        return gain_i, gain_q

    def loop_echo(self, word):
        delay, isolation, _ = self.loop_path
        gain_i, gain_q = self.loop_pair(word)
        self.stream.echo_delay  = delay
        self.stream.echo_gain_i = gain_i
        self.stream.echo_gain_q = gain_q
        self.emit(OP_ECHO, (gain_i & 0xFFFF) << 32 | (gain_q & 0xFFFF) << 16 | delay,
                  f"echo at lag {delay}, {isolation} dB loop at word {word}")

    def follow_loop(self):
        if not self.slot_open or not self.mode_slot or self.in_reset:
            return
        delay = self.loop_path[0]
        if self.slot_sample < delay:
            return
        word = self.sent_words[self.slot_base + self.slot_sample - delay]
        if self.loop_pair(word) != (self.stream.echo_gain_i, self.stream.echo_gain_q):
            self.loop_echo(word)

    # ------------------------------------------------------------------------
    # Sample periods
    # ------------------------------------------------------------------------

    def history(self, index):
        position = self.slot_base + index
        if position < len(self.model.tx_out):
            return self.model.tx_out[position]
        return (0, 0)

    def run(self, count):
        for _ in range(count):
            if self.loop_path:
                self.follow_loop()
            last = self.records[-1] if self.records else None
            if last and last[0] >> 56 == OP_RUN and last[1] == "":
                last[0] += 1
            else:
                self.emit(OP_RUN, 1)
            self.period()

    def period(self):
        model = self.model
        if self.mode_valid:
            in_slot = self.mode_slot
            if in_slot and not self.slot_open:
                self.slot_open   = True
                self.slot_sample = 0
                self.slot_base   = len(model.tx_out)
            if not in_slot:
                self.slot_open = False
            sample = self.stream.sample(in_slot, self.slot_sample, self.history)
            if not self.in_reset:
                for other in self.models:
                    if in_slot and other.test_busy and other.time >= other.test_end_bounds()[0] - REACH:
                        self.refuse(other, "slot open where the memory test may end", listed=True)
                    if in_slot and self.frozen and not other.test_busy:
                        self.refuse(other, "slot open after the memory test")
                if self.frozen and not model.test_busy:
                    raise CaseError(f"{self.name}: memory test ends without a wait for it")

                # A decision that reaches a sample sends it with its word
                testing = model.test_busy
                for other in self.models:
                    other.step(*sample, 1 if in_slot else 0)
                if in_slot:
                    self.sent_words.append(model.gain_applied)
                if in_slot and not testing and self.slot_sample % FRAME == FRAME - 1:
                    self.frame_ends[model.time - 1] = self.periods
            if in_slot:
                self.slot_sample += 1
        else:
            self.slot_open = False
            if not self.in_reset:
                if self.frozen and not model.test_busy:
                    raise CaseError(f"{self.name}: memory test ends without a wait for it")
                for other in self.models:
                    other.idle(1)
        self.periods += 1
        self.resolve()

    def resolve(self):
        due = [item for item in self.pending if item[0] <= self.periods]
        self.pending = [item for item in self.pending if item[0] > self.periods]
        for _, action in due:
            action()

    def settle(self):
        while self.pending:
            self.run(1)

    def run_until(self, condition, limit=200000):
        for _ in range(limit):
            if condition():
                return
            self.run(1)
        raise CaseError(f"{self.name}: condition not reached")

    def spaced(self):
        self.run(max(0, self.next_access - self.periods))

    # ------------------------------------------------------------------------
    # Register accesses
    # ------------------------------------------------------------------------

    def set_mask(self, mask):
        if mask != self.mask:
            self.mask = mask
            self.emit(OP_MASK, mask, "read mask")

    def note_access(self, kinds, what, memory=False, own=None, queued=False):
        # Accesses during a test are spaced outside the stream as well, so
        # each lands where the model takes it. Memory reads answer at once.
        model = self.model
        if model.test_busy:
            memory = False
            if not self.mode_valid:
                self.spaced()
        for other in self.models:
            if other.test_busy:
                first, last = other.test_end_bounds()
                if first - REACH <= other.time <= last + REACH:
                    self.refuse(other, f"{what} at {other.time} meets the end of the memory test", listed=True)
        if self.mode_valid:
            if self.periods < self.next_access and not queued:
                raise CaseError(f"{self.name}: {what} follows the previous access too closely")
            if "grid" in kinds and self.mode_slot and self.slot_sample % 16 >= 14:
                raise CaseError(f"{self.name}: {what} at slot sample {self.slot_sample} meets a window edge")
        self.next_access = self.periods + (SPACING_MEMORY if memory else SPACING)
        if kinds:
            self.checks.append((self.model.time, kinds, what, own))

    def changes_probe(self, address, data):
        model = self.model
        if address == CTRL:
            return bool((data ^ model.read(CTRL)) & PROBE_EN)
        return address == CORR_CFG and (data >> 8) & 0xFF != model.probe_level

    # The model takes a write from the sample after the one in whose period
    # it is made, and with lands=2 from the sample after that, which is where
    # a write made in the sample stream takes effect in the design (see
    # gain_at_boundary). A change of the probe's enable or level in a slot is
    # taken from that sample as well, so it takes lands=2. Queued behind
    # another access it lands later by a time that the model cannot know.
    def write(self, address, data, comment="", checks=None, lands=1, queued=False):
        what = f"write 0x{address:03x}"
        own  = None
        if self.mode_slot and self.changes_probe(address, data):
            if queued:
                raise CaseError(f"{self.name}: {what} changes the probe in a slot behind another access")
            lands = 2

        # the estimate that a released hold starts is the write's own
        if address == CTRL and self.model.read(CTRL) & HOLD and not data & HOLD:
            own = self.model.time
        if checks is None:
            checks = WRITE_CHECKS.get(address, ())
        self.note_access(checks, what, own=own, queued=queued)
        self.emit(OP_WRITE, (1 << 50 if queued else 0) | address << 32 | data & MASK32, comment or what)

        def apply():
            for model in self.models:
                model.write(address, data)
            if address == CTRL:
                self.controls.append((self.model.time, data))

        self.pending.append((self.periods + lands, apply))

    def read(self, address, mask=MASK32, comment="", expected=None):
        what = f"read 0x{address:03x}"
        self.note_access(read_checks(address), what, address >= TOTAL_I)
        self.set_mask(mask)
        record = self.emit(OP_READ, address << 32, comment or what)

        def apply():
            values = [model.read(address) for model in self.models]
            for other, other_value in zip(self.others, values[1:]):
                if (other_value is None) != (values[0] is None) and mask \
                        or None not in (other_value, values[0]) and (other_value ^ values[0]) & mask:
                    self.refuse(other, f"{what} at {self.model.time} reads {values[0]} and {other_value}")
            value = values[0] if expected is None else expected
            if value is None and mask:
                raise CaseError(f"{self.name}: {what} of undefined contents")
            if value is not None:
                record[0] |= value & MASK32

        self.pending.append((self.periods + 1, apply))
        return record

    def sync(self):
        if self.mode_valid:
            raise CaseError("sync inside the sample stream")
        self.settle()
        self.emit(OP_SYNC, 0, "wait for the register port")
        self.syncs += 1
        if self.model.test_busy:
            self.test_syncs += 1

    def configure(self, *writes):
        if self.mode_valid:
            raise CaseError("configuration inside the sample stream")
        for address, data in writes:
            self.write(address, data)
            self.run(1)
        self.sync()

    def raw_access(self, write, address, data, rule=RULE_EXACT, alternative=None, queued=False,
                   comment="", mask=MASK32, withdraw=0):
        if alternative is not None:
            self.emit(OP_ALT, alternative & MASK32, "alternative")
        if withdraw and write:
            raise CaseError(f"{self.name}: only reads are withdrawn")
        self.set_mask(mask)
        self.next_access = self.periods + SPACING
        opcode = OP_WRITE if write else OP_READ
        self.emit(opcode, (1 << 50 if queued else 0) | rule << 48 | withdraw << 44 | address << 32
                  | data & MASK32, comment)

    # ------------------------------------------------------------------------
    # Memory test
    # ------------------------------------------------------------------------

    def read_between(self, address, low, high, comment=""):
        what = f"read 0x{address:03x}"
        self.note_access((), what)
        self.set_mask(MASK32)
        self.emit(OP_UPPER, high, "upper bound")
        self.emit(OP_READ, address << 32 | low, comment or f"{what}, {low} to {high}")

    def poll(self, address, expected, mask, limit, comment=""):
        if self.mode_valid:
            raise CaseError("poll inside the sample stream")
        if not 0 < limit < 1 << 14:
            raise CaseError(f"{self.name}: poll limit {limit} leaves 14 bits")
        self.settle()
        self.set_mask(mask)
        self.emit(OP_POLL, limit << 42 | address << 32 | expected, comment)
        self.poll_limits += limit

    # A start is made outside a slot with no work in flight, where the
    # design's busy units and the model's agree.
    def start_test(self, select, accepted=True, comment="", queued=False):
        model = self.model
        if accepted:
            if self.mode_slot or model.units_busy() or model.test_busy:
                raise CaseError(f"{self.name}: memory test started with work in flight")
            self.emit(OP_FREEZE, 1, "frames stop for the memory test")
        before = [other.test_start for other in self.models]
        self.write(MBIST_CTRL, START | select, comment=comment or f"memory test start, select 0x{select:02x}",
                   queued=queued)
        self.settle()
        if accepted:
            self.test_syncs = 0
        for other, start in zip(self.models, before):
            if (other.test_start != start) != accepted:
                self.refuse(other, f"the model {'refuses' if accepted else 'accepts'} the start")
        self.frozen = self.frozen or accepted

    # The end is known only within the test's cycle bounds, so the bench
    # polls for done. The model ends the test where the poll starts, since
    # nothing after it depends on the time of the end.
    def wait_test(self):
        model = self.model
        if self.mode_valid or not model.test_busy:
            raise CaseError(f"{self.name}: wait for a memory test outside one or in the sample stream")
        self.settle()
        first, last = model.test_end_bounds()
        self.run(max(0, first - REACH - model.time))
        limit = last - model.time + first - model.test_start
        self.poll(MBIST_STATUS, DONE, BUSY | DONE, limit, "until the memory test is done")
        for other in self.models:
            other.end_test()
        self.emit(OP_FREEZE, 0, "frames run again")
        self.frozen = False

    def read_cycles(self):
        low, high = test_cycle_bounds(self.model.test_running, STRIP_WORDS)
        if low == high:
            self.read(MBIST_CYCLES, comment="test length")
        else:
            self.read_between(MBIST_CYCLES, low, high, f"test length, {low} to {high} cycles")

    # ------------------------------------------------------------------------
    # Quiet points for accesses inside the sample stream
    # ------------------------------------------------------------------------

    def quiet(self, grid, phase=None):
        if self.periods < self.next_access:
            return False
        if phase and self.mode_slot:
            modulus, low, high = phase
            if not low <= self.slot_sample % modulus <= high:
                return False
        time = self.model.time
        if any(end + FRAME_FIRST - REACH <= time <= end + FRAME_LAST for end in self.frame_ends):
            return False
        if grid and self.mode_slot and self.slot_sample % 16 >= 14:
            return False
        return True

    def to_quiet(self, grid=True, phase=None, limit=400):
        for _ in range(limit):
            if self.quiet(grid, phase):
                return
            self.run(1)
        raise CaseError(f"{self.name}: no quiet point")

    # ------------------------------------------------------------------------
    # Checks and markers
    # ------------------------------------------------------------------------

    def check_tx(self):
        self.settle()
        tx_out = self.model.tx_out
        for other in self.others:
            if other.tx_out[self.tx_index:] != tx_out[self.tx_index:]:
                self.refuse(other, "tx_out differs")
        for out_i, out_q in tx_out[self.tx_index:]:
            value = (out_i & 0x3FFF) << 14 | (out_q & 0x3FFF)
            self.tx_hash = ((self.tx_hash ^ value) * FNV_PRIME) & MASK32
            self.tx_count += 1
        self.tx_index = len(tx_out)
        self.emit(OP_CHECK_TX, self.tx_count << 32 | self.tx_hash, f"{self.tx_count} tx_out samples")
        self.tx_hash  = FNV_OFFSET
        self.tx_count = 0

    def steady(self, on):
        self.emit(OP_STEADY, 1 if on else 0, "steady state" if on else "end of steady state")

    def mark_idle(self, start):
        self.emit(OP_MARK, 1 if start else 0, "idle stretch" if start else "end of idle stretch")

    def intent(self, kind, first, last):
        self.intents.append((kind, first, last))

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    # A core reset in a test must fall while the design is busy with it,
    # and inside the pass it is meant for, wherever the start landed. The
    # start lands up to REACH - 1 periods after the model's, and each sync
    # since may have taken SYNC_SLACK periods more.
    def check_reset_in_test(self, phase):
        if not self.model.test_busy:
            if phase is not None:
                raise CaseError(f"{self.name}: core reset meant for pass {phase} with no memory test running")
            return
        for model in self.models:
            cycles  = model.sample_cycles
            elapsed = model.time - model.test_start
            first   = (elapsed - (REACH - 1)) * cycles - cycles
            last    = (elapsed + SYNC_SLACK * self.test_syncs) * cycles + cycles
            low, _  = test_cycle_bounds(model.test_running, STRIP_WORDS)
            if first < 0 or last >= low:
                self.refuse(model, f"core reset {first} to {last} cycles into a test of {low} cycles",
                            listed=True)
            if phase is None:
                continue
            spans = {number: (start, end) for number, start, end
                     in test_phase_spans(model.test_running, STRIP_WORDS)}
            if phase not in spans or not spans[phase][0] <= first <= last <= spans[phase][1]:
                self.refuse(model, f"core reset {first} to {last} cycles into the test misses pass "
                                   f"{phase} at {spans.get(phase)}", listed=True)

    def reset_core(self, trigger, delay_ns, phase=None):
        self.settle()
        self.check_tx()
        self.check_reset_in_test(phase)
        self.emit(OP_RESET, delay_ns << 16 | trigger << 8, f"core reset, trigger {trigger}, {delay_ns} ns")
        self.retire_model(reset_time=self.model.time)
        self.in_reset = True

    def release_core(self):
        self.emit(OP_RELEASE, 0, "core reset ends")
        self.periods += 1
        self.in_reset  = False
        self.new_model()
        self.slot_open = self.mode_slot
        if self.frozen:
            self.emit(OP_FREEZE, 0, "frames run again")
            self.frozen = False

    def reset_cfg(self, trigger, delay_ns, duration_ns):
        self.emit(OP_RESET, duration_ns << 32 | delay_ns << 16 | trigger << 8 | 1,
                  f"cfg reset, trigger {trigger}, {delay_ns} ns")

    def test_mode(self, value):
        for model in self.models:
            model.set_test_mode(value)
        self.emit(OP_TEST, 1 if value else 0, "test_mode " + ("on" if value else "off"))

    def covered(self, kind):
        if kind == COVER_WITHDRAWN:
            self.emit(OP_COVERED, kind, "every outcome of the withdrawn reads seen")
        else:
            self.emit(OP_COVERED, kind, "both outcomes of the cut accesses seen")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def finish(self):
        self.idle(60)
        self.sync()
        self.check_tx()
        self.retire_model()
        self.emit(OP_END, 0, "end")

        cycles   = (self.periods + 400 * self.syncs + self.poll_limits) * WATCHDOG_SAMPLE_CYCLES
        watchdog = cycles * 3 // 2 + 20000
        lines    = [f"// {self.name}.hex : generated by make_cases.py, do not edit\n",
                    f"{MAGIC:04x}{LANES:02x}00{watchdog:08x}  // magic, lanes, watchdog cycles\n",
                    f"{len(self.decisions):08x}{len(self.records):08x}  // decisions, records\n"]
        for word, comment in self.records:
            lines.append(f"{word:016x}" + (f"  // {comment}\n" if comment else "\n"))
        for word, comment in self.decisions:
            lines.append(f"{word:016x}  // {comment}\n")
        self.text    = "".join(lines)
        self.summary = (f"{self.name:20s} {self.periods:7d} periods {len(self.records):6d} records "
                        f"{len(self.decisions):5d} decisions")


def write_cosine(folder):
    with open(os.path.join(folder, "cosine.hex"), "w") as output:
        output.write("// cosine.hex : generated by make_cases.py, do not edit\n")
        for value in COSINE:
            output.write(f"{value & 0xFFFF:04x}\n")


# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

SLOT = 7680    # 0.5 ms of samples at 15.36 MS/s


def corr_cfg(n_log2, w_log2, level):
    return level << 8 | w_log2 << 4 | n_log2


def growth_cfg(short_shift, long_shift, ratio, settle):
    return settle << 16 | ratio << 8 | long_shift << 4 | short_shift


def open_case(name, seed):
    case = Case(name + SUFFIX)
    case.seed(seed)
    case.idle(4)
    case.read(ID)
    case.run(1)
    if CONFIG_READ:
        case.read(CONFIG, comment="configuration")
        case.run(1)
    case.sync()
    return case


def read_quiet(case, *addresses):
    for address in addresses:
        case.to_quiet(grid="grid" in read_checks(address))
        case.read(address)


def estimates_done(case):
    return len(case.model.estimates)


def next_estimate(case):
    probe = copy.deepcopy(case)
    count = estimates_done(probe)
    probe.run_until(lambda: estimates_done(probe) > count)
    return probe.model.estimates[-1]


def slot_until_estimate(case, count=1):
    target = estimates_done(case) + count
    case.slot(1)
    case.run_until(lambda: estimates_done(case) >= target)


def end_slot(case, count=60):
    case.idle(count)
    case.check_tx()


# ----------------------------------------------------------------------------
# Sustained workload: one full slot of frames with every engine on
# ----------------------------------------------------------------------------

def case_workload():
    case = open_case("workload", 0x2545F491)
    case.tone(5, 800)
    case.noise(9, 3)
    case.echo(37, 20, 0.7)
    case.configure((CORR_CFG,     corr_cfg(1, 6, 255)),
                   (GAIN_LIMITS,  0x0900 << 16 | 0x0200),
                   (GAIN_STEPS,   16 << 16 | 48),
                   (GAIN_RELEASE, 4),
                   (GAIN,         0x0300),
                   (CTRL,         PROBE_EN | GROWTH_EN | GAIN_EN))

    case.slot(FRAME + 8)
    case.steady(True)
    case.slot(SLOT // 2)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS, FRAMES)
    case.slot(SLOT - case.slot_sample)
    case.steady(False)
    end_slot(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Idle: slot low with the clock running, then a short slot to wake up
# ----------------------------------------------------------------------------

IDLE_CUT   = 30
IDLE_CLEAR = 40


def case_idle():
    case = open_case("idle", 0x9E3779B9)
    case.tone(11, 1800)
    case.noise(8, 5)
    case.echo(21, 15)
    case.configure((CORR_CFG, corr_cfg(0, 6, 128)),
                   (GAIN,     0x0400),
                   (CTRL,     PROBE_EN | GROWTH_EN | GAIN_EN))

    # The slot ends IDLE_CUT samples into a frame. The partial frame must be
    # dropped, and an FFT gate left open for it would raise the idle power.
    case.slot(FILL + 4 * FRAME + IDLE_CUT)
    case.idle(80)

    # last decision clear of the mark
    decided = [decision["sample"] for decision in case.model.decisions]
    if len(decided) != len(case.frame_ends) or case.model.time - max(decided) < IDLE_CLEAR:
        raise CaseError("idle: the last decision before the idle stretch comes too late")
    case.mark_idle(True)
    case.idle(4000)
    case.mark_idle(False)
    case.slot(FILL + 3 * FRAME)
    end_slot(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Slot edges: accesses before the first slot, a frame and an integration
# ending on a slot's last sample, and cut frames and windows
# ----------------------------------------------------------------------------

def case_slot_edge():
    case = open_case("slot_edge", 0x6A09E667)

    # reset values before the first slot
    for address in (CTRL, STATUS, CORR_CFG, GROWTH_CFG, RISE_FLOOR, GAIN_LIMITS, GAIN_STEPS,
                    GAIN_RELEASE, MARGIN_MIN, GAIN, ISOLATION, MARGIN, ECHO, FRAMES,
                    0x00F, 0x0FF, 0x280, 0x3FF):
        case.read(address)
        case.run(1)

    # clamped fields and read-only registers
    for address, data in ((CORR_CFG, corr_cfg(12, 2, 200)), (GROWTH_CFG, growth_cfg(7, 15, 0x40, 9)),
                          (RISE_FLOOR, MASK32), (ID, 0x12345678), (STATUS, MASK32),
                          (ISOLATION, MASK32), (FRAMES, MASK32)):
        case.write(address, data)
        case.run(1)
        case.read(address)
        case.run(1)
    case.sync()

    # An integration of N = 1 and W = 16 completes every 128 samples, so the
    # slot's last sample ends a frame, a window and an integration together.
    case.tone(3, 2000)
    case.noise(8, 5)
    case.echo(9, 10, -0.4)
    case.configure((CORR_CFG,   corr_cfg(0, 4, 90)),
                   (GROWTH_CFG, growth_cfg(2, 8, 0x30, 4)),
                   (RISE_FLOOR, 256),
                   (GAIN,       0x0420),
                   (CTRL,       PROBE_EN | GROWTH_EN))
    case.slot(FILL + 6 * FRAME)
    case.read(CORR_CFG)
    case.idle(60)
    read_quiet(case, STATUS, ISOLATION, ECHO, MARGIN, FRAMES)
    case.check_tx()

    # a slot that ends inside a frame and a window
    case.slot(FILL + 3 * FRAME + 20)
    case.idle(30)

    # samples outside any slot are ignored
    case.mode(False, True)
    case.run(100)
    case.idle(20)
    read_quiet(case, FRAMES, STATUS)

    # The cut window is repeated at the next slot's start. A full-scale tone
    # then saturates the probe's sum at both ends.
    case.slot(FILL + 3 * FRAME)
    case.tone(8, 8191)
    case.noise(0, 5)
    case.slot(2 * FRAME)
    end_slot(case)
    read_quiet(case, FRAMES, STATUS, ISOLATION, ECHO)

    # GAIN writes that land just before and just after a window boundary,
    # inside an integration and at the end of the one that its decision
    # restarts. At W = 16 the integration that a decision restarts ends 48
    # samples after a frame's last one, and a write two samples ahead of that
    # end falls in the 47 samples that the frame's effects may take, so these
    # take W = 32.
    case.tone(3, 2000)
    case.noise(8, 5)
    case.configure((CORR_CFG, corr_cfg(0, 5, 90)))
    for value, ahead in ((0x0440, 2), (0x0480, 1)):
        case.slot(FILL + FRAME)
        gain_at_boundary(case, value, ahead, False)
        gain_at_boundary(case, value + 0x10, ahead, True)
        slot_until_estimate(case, 1)
        case.run(4)
        read_quiet(case, ECHO, STATUS)
        slot_until_estimate(case, 1)
        end_slot(case)
        read_quiet(case, TOTAL_I + 9, TOTAL_Q + 9, TOTAL_I + 24, ISOLATION, ECHO, STATUS)
    gain_change_between_slots(case)
    case.finish()
    return case


# A frame that ends on the slot's last sample, halfway through an
# integration, is decided after the slot and steps the gain down. The next
# slot drops the half-done totals and starts a new integration at m = 128.
# After a GAIN write between slots, the slot's first decision shows the word
# at m = 104 (m = 100 at ten cycles a sample), and the new integration
# starts at m = 256. One integration of N = 2 and W = 64 takes 1,024
# samples, so one that ran on would complete at m = 639 with the old gain
# word instead of at m = 1151 or m = 1279.
GAP_LAGS = (9, 40)


def check_half_done(case, what):
    model = case.model
    count = (1 << model.active["n_log2"]) * model.windows_per_sweep
    if not (model.running and model.window_index == count // 2):
        raise CaseError(f"{case.name}: {what} does not end halfway through an integration")


def check_abandoned(case, what):
    if case.model.running:
        raise CaseError(f"{case.name}: {what} between slots leaves the integration running")


def slot_after_change(case, start=FILL):
    count  = estimates_done(case)
    opened = case.model.time
    case.slot(FILL + 9 * FRAME)
    read_quiet(case, STATUS)
    if estimates_done(case) != count:
        raise CaseError(f"{case.name}: an estimate comes before m = {start + 1023}")
    slot_until_estimate(case, 1)
    if case.model.estimates[-1]["start_sample"] != opened + start:
        raise CaseError(f"{case.name}: the integration after the gap does not start at m = {start}")


def read_gap_results(case):
    read_quiet(case, ISOLATION, ECHO, STATUS, MARGIN)
    for lag in GAP_LAGS:
        read_quiet(case, TOTAL_I + lag, TOTAL_Q + lag)


def gain_change_between_slots(case):
    case.tone(3, 300)
    case.noise(8, 5)
    case.echo(9, 30, -0.4)
    case.configure((CTRL,       0),
                   (CORR_CFG,   corr_cfg(1, 6, 200)),
                   (GROWTH_CFG, growth_cfg(0, 8, 0x30, 4)),
                   (MARGIN_MIN, 0),
                   (GAIN,       0x0200),
                   (CTRL,       PROBE_EN | GROWTH_EN | GAIN_EN))

    # The first decision shows the written word, so the integration starts
    # at m = 256, and a 6 dB step in the slot's last frame rises.
    first = case.periods
    case.slot(FILL + 9 * FRAME)
    case.tone(3, 600)
    step = case.periods
    case.slot(FRAME)
    check_half_done(case, "the first slot")
    case.intent(FLAG_NO_DOWN, first + FRAME, step - 1)
    case.intent(FLAG_DOWN, step, step + FRAME - 1)
    case.idle(60)
    check_abandoned(case, "the decision")

    # next slot, ending halfway through its second integration
    case.tone(3, 300)
    after = case.periods
    slot_after_change(case)
    case.slot(26 * FRAME - case.slot_sample)
    check_half_done(case, "the second slot")
    end_slot(case)
    read_gap_results(case)

    # A GAIN write between slots leaves the integration running until the
    # next slot's first decision shows the word at m = 104.
    case.configure((GAIN, 0x01F0))
    if not case.model.running:
        raise CaseError(f"{case.name}: the GAIN write between slots stops the integration")
    slot_after_change(case, 2 * FILL)
    end_slot(case)
    read_gap_results(case)
    case.intent(FLAG_NO_DOWN, after, case.periods)


# A write made at the start of the period of slot sample s, DRIVE_NS after the
# core_clk edge that begins it (edge 0), is taken by the master on the first
# cfg_clk edge after edge 0. req_level rises two cfg_clk edges later, 80 to
# 120 ns after edge 0, and the write takes effect on the fourth core_clk edge
# after that. This is edge 15 to 20 at 138.24 MHz and edge 16 to 22 at
# 153.6 MHz, after the edge that samples the valid of s + 1 (14 or 15) and no
# later than that of s + 2 (23 or 25), so s + 2 is the first sample that takes
# the write. The margins are 0.43 and 24.7 ns at 138.24 MHz and 1.9 and
# 23.2 ns at 153.6 MHz, with the master idle, which the bench checks for every
# access in the sample stream that is not queued. Made ahead samples before
# boundary b, it lands just before b (ahead 2) or just after it (ahead 1).
# Either way the integration in progress runs on. The decision that shows the
# written word reaches slot sample e, the first sent with the word, and the
# next integration starts at the first boundary at or after e + 128. At the
# end of an integration the write lands in the final drain, which must
# complete, so only frames are kept clear.
def gain_at_boundary(case, value, ahead, final):
    model = case.model

    def ready():
        if not model.running or not case.quiet(grid=False):
            return False
        width = 1 << model.active["w_log2"]
        last  = integration_last(model)
        if final:
            return case.slot_sample + ahead == last + 1
        published = model.estimates[-1]["sample"] if model.estimates else -1
        return ((case.slot_sample + ahead - model.window_start) % width == 0
                and case.slot_sample + ahead <= last
                and not any(event[1] == EVENT_ESTIMATE for event in model.events)
                and published + 2 < model.time)

    case.run_until(ready, limit=4 * SLOT)
    running = model.active
    decided = len(model.decisions)
    case.write(GAIN, value, checks=("frame",) if final else ("frame", "estimate"), lands=2)
    case.run(2)
    if final != ("end_sample" in running) or not final and model.active is not running:
        raise CaseError(f"{case.name}: GAIN write at {model.time} restarts the integration")

    # restart after the decision that shows the word, in slot samples
    case.run_until(lambda: len(model.decisions) > decided)
    opened   = model.time - model.slot_sample
    shown    = model.decisions[-1]["sample"] - opened
    boundary = settled_boundary(model, shown)
    case.run_until(lambda: model.running)
    if model.active["start_sample"] - opened != boundary:
        raise CaseError(f"{case.name}: the decision at {shown} restarts at "
                        f"{model.active['start_sample'] - opened}, not at {boundary}")


# ----------------------------------------------------------------------------
# Resets of one domain in every phase of an access, in mid-traffic
# ----------------------------------------------------------------------------

# Trigger and delay pairs that sweep an access from the request's rise to
# the acknowledge's fall, so the request is seen by the core or not and the
# acknowledge is seen by the cfg side or not.
RESET_PHASES = ([(TRIGGER_REQUEST_RISE, delay) for delay in range(0, 460, 20)]
                + [(TRIGGER_ACK_RISE, delay) for delay in (0, 10, 30)]
                + [(TRIGGER_REQUEST_FALL, delay) for delay in (0, 60, 120, 180)])

# Core reset points: trigger, delay, the access that the reset cuts, and the
# frame phase, which puts the reset in the FFT passes (5), the bin stream and
# averages update (28) or a quiet stretch (50).
CORE_POINTS = ([(TRIGGER_REQUEST_RISE, delay, "read", phase)
                for delay, phase in ((0, 50), (80, 28), (160, 5), (240, 50), (320, 28), (400, 5))]
               + [(TRIGGER_ACK_RISE, 0, "read", 28), (TRIGGER_REQUEST_FALL, 0, "read", 50)]
               + [(TRIGGER_REQUEST_RISE, delay, "write", phase)
                  for delay, phase in ((40, 5), (120, 50), (200, 28), (280, 5), (360, 50), (440, 28))]
               + [(TRIGGER_ACK_RISE, 30, "write", 5), (TRIGGER_REQUEST_FALL, 100, "write", 50)]
               + [(TRIGGER_REQUEST_RISE, delay, "total", 50) for delay in (90, 100, 110, 120, 130)])


def case_reset_cfg():
    case = open_case("reset_cfg", 0x3C6EF372)
    case.tone(7, 1500)
    case.noise(9, 5)
    case.echo(18, 12)
    settings = corr_cfg(0, 6, 64)
    case.configure((CORR_CFG, settings),
                   (GAIN,     0x0500),
                   (CTRL,     PROBE_EN | GROWTH_EN))

    # The cut write goes to MARGIN_MIN, which nothing uses while the gain
    # is disabled, so either outcome leaves the design on the model's path.
    case.slot(FILL)
    for index, (trigger, delay) in enumerate(RESET_PHASES):
        value = 0x100 + index
        case.spaced()
        case.reset_cfg(trigger, delay, 180)
        case.raw_access(True, MARGIN_MIN, value, queued=True, comment="write cut by the reset")
        case.raw_access(False, CORR_CFG, settings, queued=True, comment="read after the reset")
        case.raw_access(False, ID, case.model.read(ID), queued=True, comment="read after the reset")
        case.run(32)
        case.raw_access(False, MARGIN_MIN, value, RULE_EITHER, alternative=160,
                        comment="cut write performed or dropped")
        case.to_quiet(grid=False)
        case.write(MARGIN_MIN, 160)
    end_slot(case)
    case.covered(COVER_CFG)
    read_quiet(case, MARGIN_MIN, FRAMES, STATUS)

    withdrawn_reads(case, settings)
    case.finish()
    return case


# A read withdrawn at the first to fifth cfg_clk edge after its request is
# dropped before reg_ack, which rises just after the sixth, so the
# withdrawal falls on both sides of the load of reg_rdata. Total reads,
# which wait for their unit, follow between slots, where the finished half
# holds still. Each withdrawn read is followed at once by a read of a
# register with other contents, which must be served as its own access.
def withdrawn_reads(case, settings):
    steps = case.model.read(GAIN_STEPS)
    case.slot(FILL)
    case.spaced()
    case.raw_access(False, GAIN_STEPS, steps, queued=True, comment="read before the withdrawn reads")
    for edges in (1, 2, 3, 4, 5, 4, 5):
        case.run(2 * SPACING)
        case.raw_access(False, CORR_CFG, settings, queued=True, withdraw=edges,
                        comment=f"read withdrawn at edge {edges}")
        case.raw_access(False, GAIN_STEPS, steps, queued=True, comment="next read after the withdrawal")
    case.run(2 * SPACING)
    end_slot(case)

    for edges in (4, 5, 6):
        lag = 20 + edges
        case.raw_access(False, TOTAL_I + lag, case.model.read(TOTAL_I + lag), queued=True, withdraw=edges,
                        comment=f"total read withdrawn at edge {edges}")
        case.raw_access(False, GAIN_STEPS, steps, queued=True, comment="next read after the withdrawal")
        case.run(2 * SPACING)
    case.sync()
    case.covered(COVER_WITHDRAWN)
    read_quiet(case, CORR_CFG, GAIN_STEPS, STATUS)


def case_reset_core():
    case = open_case("reset_core", 0x510E527F)
    case.tone(13, 1200)
    case.noise(8, 5)
    case.echo(44, 10)
    settings = corr_cfg(0, 6, 100)
    for trigger, delay, access, phase in CORE_POINTS:
        case.configure((CORR_CFG, settings),
                       (GAIN,     0x0480),
                       (CTRL,     PROBE_EN | GROWTH_EN))
        case.slot(FILL + FRAME)
        case.run_until(lambda: case.slot_sample % FRAME == phase)
        case.reset_core(trigger, delay)

        # A cut read is served again after the release with the reset value.
        # A cut write either came before the reset, which clears it, or is
        # served after the release. The totals hold no finished integration
        # yet, so only the read's completion counts.
        if access == "read":
            case.raw_access(False, CORR_CFG, settings, RULE_CORE_RESET, alternative=RESET_CORR_CFG,
                            comment="read cut by the reset")
        elif access == "write":
            case.raw_access(True, GAIN_RELEASE, 0x1234, comment="write cut by the reset")
        else:
            case.raw_access(False, TOTAL_Q + 9, 0, comment="total read cut by the reset", mask=0)
        case.run(16)
        case.release_core()
        case.raw_access(False, ID, case.model.read(ID), queued=True, comment="first access after the release")
        case.run(40)
        if access == "write":
            case.raw_access(False, GAIN_RELEASE, 0x1234, RULE_LAST_WRITE, alternative=RESET_GAIN_RELEASE,
                            comment="cut write kept if served after the release")
            case.to_quiet(grid=False)
            case.write(GAIN_RELEASE, RESET_GAIN_RELEASE)
        case.slot(FRAME)
        end_slot(case)

    # with test_mode the reset pins act directly, past the synchronizers
    case.test_mode(True)
    case.configure((CORR_CFG, settings),
                   (CTRL,     PROBE_EN | GROWTH_EN))
    case.slot(FILL + FRAME + 50)
    case.to_quiet(grid=False)
    case.reset_core(TRIGGER_NOW, 0)
    case.run(4)
    case.release_core()
    case.raw_access(False, CORR_CFG, RESET_CORR_CFG, queued=True, comment="first access after the release")
    case.run(40)
    case.slot(FRAME)
    end_slot(case)
    case.test_mode(False)
    case.covered(COVER_CORE)
    read_quiet(case, CTRL, CORR_CFG, FRAMES, STATUS)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Settling: a steady spectrum never steps the gain down, after reset or enable
# ----------------------------------------------------------------------------

def read_settling(case, expected):
    case.to_quiet()
    record = case.read(STATUS)
    case.settle()
    if (record[0] >> 3) & 1 != expected:
        raise CaseError(f"{case.name}: settling reads {1 - expected} where {expected} is meant")


# The count falls to 0 with the decision of the last settling frame, so
# STATUS is read in the quiet stretch on each side of that decision.
def settling_end(case):
    growth = case.model.growth
    case.run_until(lambda: not growth.seed_pending and growth.settle_remaining == 1)
    read_settling(case, 1)
    case.run_until(lambda: growth.settle_remaining == 0)
    read_settling(case, 0)


def case_settle():
    case = open_case("settle", 0x1F83D9AB)
    case.tone(17, 900)
    case.noise(9, 4)
    case.configure((GAIN, 0x0400),
                   (CTRL, GROWTH_EN | GAIN_EN))

    first = case.periods
    case.slot(FILL)
    read_quiet(case, STATUS, AVG + 2 * 17, AVG + 2 * 17 + 1, AVG + 2 * 40, AVG + 2 * 40 + 1)
    settling_end(case)
    case.slot(FILL + 20 * FRAME - case.slot_sample)
    read_quiet(case, STATUS, AVG + 2 * 17, AVG + 2 * 17 + 1)

    # different tone with growth off, then the detector enabled again
    case.to_quiet()
    case.write(CTRL, GAIN_EN)
    case.run(2 * FRAME)
    read_settling(case, 0)
    case.run(FRAME)
    case.tone(29, 1400)
    case.run(2 * FRAME)
    case.to_quiet()
    case.write(GROWTH_CFG, growth_cfg(2, 8, 0x30, 5))
    case.to_quiet()
    case.write(CTRL, GROWTH_EN | GAIN_EN)
    read_settling(case, 1)
    case.run(FRAME)
    read_quiet(case, STATUS, AVG + 2 * 29, AVG + 2 * 29 + 1)

    # growth off in mid-settling holds the bit, and the next enable seeds again
    case.run_until(lambda: case.model.growth.settle_remaining == 3)
    case.to_quiet()
    case.write(CTRL, GAIN_EN)
    case.run(2 * FRAME)
    read_settling(case, 1)
    case.to_quiet()
    case.write(CTRL, GROWTH_EN | GAIN_EN)
    settling_end(case)
    case.run(4 * FRAME)
    read_quiet(case, STATUS, FRAMES)
    end_slot(case)
    frame_cut(case)
    case.intent(FLAG_NO_DOWN, first, case.periods)
    case.finish()
    return case


# A slot that ends 30 samples into a frame discards that frame, so it gives no
# decision, and no gain_load comes in the long idle stretch after it. Each
# later slot starts a new frame at its sample 0, after a long gap and after
# one shorter than a frame's decision, and the steady tone across the cuts
# never rises.
CUT_SAMPLES = 30
CUT_IDLE    = 3000
CUT_SHORT   = 4


def frame_cut(case):
    case.slot(FILL + 4 * FRAME + CUT_SAMPLES)
    case.idle(CUT_IDLE)
    read_quiet(case, FRAMES, STATUS)
    case.slot(FILL + 2 * FRAME + CUT_SAMPLES)
    case.idle(CUT_SHORT)
    case.slot(FILL + 4 * FRAME)
    read_quiet(case, FRAMES, STATUS, AVG + 2 * 29, AVG + 2 * 29 + 1)
    end_slot(case)


# ----------------------------------------------------------------------------
# Margin over integration length, probe level and echo strength
# ----------------------------------------------------------------------------

# Each corner is n_log2, w_log2, probe level, echo lag, dB below the probe
# (None for a silent residual) and the gain word at the start. N*W takes
# every power of two from 16 to 4,096 here except 256, which the echo change
# run reaches, and 16,384 in the long run below. One integration of 8*N*W
# samples at 8,192, 32,768 or 65,536 takes 0.6, 2.4 or 4.7 million cycles,
# beyond the bench's time budget, so the wide run below reaches them outside
# the bench. The last two corners drive the isolation below 0 and above
# 65,535, where it is clamped.
MARGIN_CORNERS = (
    (0, 4, 255, 5,   0,    0x0380),
    (0, 6, 255, 90,  6,    0x03C0),
    (1, 4, 1,   30,  0,    0x0400),
    (0, 4, 0,   30,  0,    0x0440),
    (0, 4, 255, 30,  None, 0x0480),
    (2, 5, 128, 66,  50,   0x04C0),
    (6, 4, 255, 101, 20,   0x0500),
    (4, 8, 255, 17,  36,   0x0540),
    (8, 4, 255, 123, 10,   0x0580),
    (2, 7, 200, 70,  30,   0x05C0),
    (5, 6, 255, 127, 20,   0x0600),
    (0, 4, 255, 44,  0,    0x0000),
    (1, 4, 255, 44,  40,   0xFFF0),
)


def case_margin():
    case = open_case("margin", 0x5BE0CD19)
    for index, (n_log2, w_log2, level, lag, below, gain) in enumerate(MARGIN_CORNERS):
        if below is None:
            case.tone(0, 0)
            case.noise(0, 0)
            case.echo(lag, None)
        else:
            case.tone(1 + 6 * index, 700)
            case.noise(8, 4)
            case.echo(lag, below, 0.3 * index)
        case.configure((CTRL,     0),
                       (CORR_CFG, corr_cfg(n_log2, w_log2, level)),
                       (GAIN,     gain),
                       (CTRL,     PROBE_EN))
        slots_until_estimate(case)
        read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)
    probe_enable_cleared(case)
    case.finish()
    return case


def slots_until_estimate(case, length=SLOT):
    target = estimates_done(case) + 1
    while estimates_done(case) < target:
        case.slot(1)
        case.run_until(lambda: estimates_done(case) >= target or case.slot_sample >= length, limit=length)
        if estimates_done(case) < target:
            case.idle(40)
    end_slot(case)


# Clearing CTRL.probe_en abandons the running integration, and the next one
# starts afresh. A STATUS read after the point where the abandoned
# integration would have been estimated shows that none was.
def probe_enable_cleared(case):
    # between slots, with the probe and an echo on
    case.tone(11, 700)
    case.noise(8, 4)
    case.echo(52, 12, 0.9)
    case.configure((CTRL,     0),
                   (CORR_CFG, corr_cfg(1, 5, 200)),
                   (GAIN,     0x0500),
                   (CTRL,     PROBE_EN))
    case.slot(FILL + 300)
    end_slot(case)
    case.configure((CTRL, 0),
                   (CTRL, PROBE_EN))
    case.slot(FILL + 300)
    read_quiet(case, STATUS)
    slot_until_estimate(case, 1)
    case.run(4)
    read_quiet(case, ISOLATION, ECHO, STATUS)
    end_slot(case)

    # Inside a slot at level 0 with a silent residual, where neither the
    # injection nor the totals depend on the sample at which the change
    # lands. The estimate then sets no_level alone.
    case.echo(52, None)
    case.noise(8, 0)
    case.configure((CTRL,     0),
                   (CORR_CFG, corr_cfg(2, 5, 0)),
                   (CTRL,     PROBE_EN))
    case.slot(FILL + 400)
    case.to_quiet()
    case.write(CTRL, 0)
    case.run(900)
    read_quiet(case, STATUS)
    case.to_quiet()
    case.write(CTRL, PROBE_EN)
    slot_until_estimate(case, 1)
    case.run(4)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)
    end_slot(case)


# ----------------------------------------------------------------------------
# Long integration: N*W of 16,384, where rounded totals saturate
# ----------------------------------------------------------------------------

# N = 256 and W = 64 round the totals at s = 8, the first shift that sets
# the top bit of the estimator's 4-bit shift register. At level 255 an echo
# at 0 dB rounds to 32,640 at its lag, just inside 16 bits. This echo is
# 3 dB above the probe at 135 degrees, so its I and Q totals each round to
# about 32,600 with opposite signs, and for this seed the residual noise
# takes both beyond the 16-bit range while every other total stays inside
# it. One integration of 131,072 samples takes 18 slots.
LONG_N_LOG2 = 8
LONG_W_LOG2 = 6
LONG_LAG    = 83


def echo_db16(values, shift):
    energy = sum(value * value for value in values)
    return log2_to_db16(log2_code(energy) + 64 * shift)


# The generator holds the corner to its purpose. The ECHO register must read
# differently if either saturated total were kept whole or wrapped, and if
# the rounding were one bit off either way.
def check_saturation(case, lag=LONG_LAG):
    model    = case.model
    estimate = model.estimates[-1]
    shift    = estimate["n_log2"] + estimate["w_log2"] - 6
    totals   = sum(model.totals[model.finished_half], [])
    rounded  = [round_half_up(total, shift) for total in totals]
    values   = [saturate(value, 16) for value in rounded]
    beyond   = [index for index, value in enumerate(rounded) if value != values[index]]
    if beyond != [lag, 128 + lag] or not rounded[lag] < 0 < rounded[128 + lag]:
        raise CaseError(f"{case.name}: totals {beyond} saturate, where I and Q of lag {lag} should")

    reading = estimate["echo_db16"]
    if echo_db16(values, shift) != reading:
        raise CaseError(f"{case.name}: estimate differs from the rounded totals")
    for index in beyond:
        for value in (rounded[index], (rounded[index] + 32768) % 65536 - 32768):
            changed = values[:index] + [value] + values[index + 1:]
            if echo_db16(changed, shift) == reading:
                raise CaseError(f"{case.name}: total {index} at {value} gives the same echo level")
    for other in (shift - 1, shift + 1):
        changed = [saturate(round_half_up(total, other), 16) for total in totals]
        if echo_db16(changed, other) == reading:
            raise CaseError(f"{case.name}: rounding at bit {other} gives the same echo level")


def case_margin_long():
    case = open_case("margin_long", 0x8FF34749)
    case.tone(13, 700)
    case.noise(8, 13)
    case.echo(LONG_LAG, -3, 0.75 * math.pi)
    case.configure((CORR_CFG, corr_cfg(LONG_N_LOG2, LONG_W_LOG2, 255)),
                   (GAIN,     0x0600),
                   (CTRL,     PROBE_EN))
    slots_until_estimate(case)
    check_saturation(case)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)
    for lag in (LONG_LAG - 1, LONG_LAG, LONG_LAG + 1):
        read_quiet(case, TOTAL_I + lag, TOTAL_Q + lag)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Wide integrations: N*W of 8,192, 32,768 and 65,536
# ----------------------------------------------------------------------------

# These round the totals at s = 7, 9 and 10, which the other runs leave out.
# One integration takes 65,536, 262,144 or 524,288 samples, too long for the
# sign-off bench, so this case runs on its own. The first integration spans
# nine 0.5 ms slots with their cut windows, and each of the other two fills
# one slot that lasts until its estimate. The noise on a rounded total falls
# as N*W grows, so the saturating echo is placed at N*W = 8,192, where for
# this seed the residual noise takes its I and Q totals well beyond the
# 16-bit range.
STRONG_LAG = 110
MIDDLE_LAG = 64
WEAK_LAG   = 19


def integration_samples(n_log2, w_log2):
    return (128 // LANES) << (n_log2 + w_log2)


def rounded_totals(totals, shift):
    return [saturate(round_half_up(total, shift), 16) for total in totals]


# The ECHO register must read differently if the totals were rounded one bit
# off either way while the log still added 64*s.
def check_rounding(case):
    model    = case.model
    estimate = model.estimates[-1]
    shift    = estimate["n_log2"] + estimate["w_log2"] - 6
    totals   = sum(model.totals[model.finished_half], [])
    reading  = estimate["echo_db16"]
    if echo_db16(rounded_totals(totals, shift), shift) != reading:
        raise CaseError(f"{case.name}: estimate at s = {shift} differs from the rounded totals")
    for other in (shift - 1, shift + 1):
        changed = rounded_totals(totals, other)
        if echo_db16(changed, shift) == reading:
            raise CaseError(f"{case.name}: rounding at bit {other} gives the same echo level")


# A weak echo keeps its resolution. Its I or Q total rounds to 64 or more at
# s, and no other total comes within a quarter of that.
def check_resolution(case, lag):
    model   = case.model
    shift   = model.estimates[-1]["n_log2"] + model.estimates[-1]["w_log2"] - 6
    totals  = sum(model.totals[model.finished_half], [])
    values  = [abs(value) for value in rounded_totals(totals, shift)]
    echo    = max(values[lag], values[128 + lag])
    others  = max(value for index, value in enumerate(values) if index % 128 != lag)
    if echo < 64 or echo < 4 * others:
        raise CaseError(f"{case.name}: echo at lag {lag} rounds to {echo} over {others} at s = {shift}")


def wide_integration(case, n_log2, w_log2, level, gain, slot=None):
    case.configure((CTRL,     0),
                   (CORR_CFG, corr_cfg(n_log2, w_log2, level)),
                   (GAIN,     gain),
                   (CTRL,     PROBE_EN))
    slots_until_estimate(case, slot or FILL + integration_samples(n_log2, w_log2) + FRAME)
    check_rounding(case)


def read_wide(case, lag):
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)
    for index in (lag - 1, lag, lag + 1):
        read_quiet(case, TOTAL_I + index, TOTAL_Q + index)


def case_margin_wide():
    case = open_case("margin_wide", 0xBE1E0863)

    # 3 dB above the probe at 135 degrees, I and Q saturated at s = 7
    case.tone(13, 700)
    case.noise(8, 13)
    case.echo(STRONG_LAG, -3, 0.75 * math.pi)
    wide_integration(case, 7, 6, 255, 0x0600, SLOT)
    check_saturation(case, STRONG_LAG)
    read_wide(case, STRONG_LAG)

    # mid-range totals at level 100 and s = 9
    case.tone(29, 700)
    case.noise(8, 8)
    case.echo(MIDDLE_LAG, 12, -1.2)
    wide_integration(case, 7, 8, 100, 0x05A0)
    read_wide(case, MIDDLE_LAG)

    # weak echo, 50 dB below the probe, at s = 10
    case.tone(45, 700)
    case.noise(8, 4)
    case.echo(WEAK_LAG, 50, 0.4)
    wide_integration(case, 8, 8, 255, 0x0620)
    check_resolution(case, WEAK_LAG)
    read_wide(case, WEAK_LAG)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Echo path changes while the gain regulates, and mid-integration writes
# ----------------------------------------------------------------------------

def gain_steps(case, first, last):
    gains = [decision["gain"] for decision in case.model.decisions
             if first <= case.frame_ends[decision["end_sample"]] <= last]
    ups   = sum(1 for before, after in zip(gains, gains[1:]) if after > before)
    downs = sum(1 for before, after in zip(gains, gains[1:]) if after < before)
    return ups, downs


def case_echo_change():
    case = open_case("echo_change", 0xA54FF53A)
    case.tone(23, 300)
    case.noise(6, 3)
    case.echo(12, 30, 1.1)
    case.configure((CORR_CFG,     corr_cfg(0, 6, 255)),
                   (GAIN_LIMITS,  0x0700 << 16 | 0x0100),
                   (GAIN_STEPS,   16 << 16 | 48),
                   (GAIN_RELEASE, 2),
                   (MARGIN_MIN,   160),
                   (GAIN,         0x0300),
                   (CTRL,         PROBE_EN | GAIN_EN))

    # weak echo: the gain is released step by step
    start = case.periods
    case.slot(FILL)
    slot_until_estimate(case, 4)
    read_quiet(case, ISOLATION, MARGIN)
    ups, _ = gain_steps(case, start, case.periods)
    if ups == 0:
        raise CaseError("echo_change: no release before the echo path changes")

    # strong echo: the margin drops and the gain steps down
    change = case.periods
    case.echo(12, 4, 1.1)
    slot_until_estimate(case, 2)
    read_quiet(case, ISOLATION, MARGIN, STATUS)
    _, downs = gain_steps(case, change, case.periods)
    if downs == 0:
        raise CaseError("echo_change: no step down after the echo path changes")

    # echo moves to another lag and weakens again
    case.echo(61, 25, -0.5)
    slot_until_estimate(case, 3)
    read_quiet(case, ISOLATION, MARGIN, ECHO)
    case.slot(SLOT - case.slot_sample)
    end_slot(case, 40)

    # N, W and level written in mid-integration take effect at the next start
    case.slot(FILL + 3 * FRAME)
    to_inside(case)
    case.write(CORR_CFG, corr_cfg(1, 7, 180))
    slot_until_estimate(case, 2)
    read_quiet(case, ISOLATION, MARGIN, ECHO)
    to_inside(case)
    case.write(CORR_CFG, corr_cfg(0, 6, 90))
    case.run(5 * FRAME)
    to_inside(case)
    case.write(CORR_CFG, corr_cfg(2, 6, 255))
    slot_until_estimate(case, 2)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS, CORR_CFG)

    # A gain write just after an integration's last window lands in its
    # final drain, which must complete, so the write is checked against
    # frames alone.
    estimate = next_estimate(case)
    case.run_until(lambda: case.model.time == estimate["end_sample"] + 1)
    case.write(GAIN, 0x0280, checks=("frame",))
    slot_until_estimate(case, 1)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)
    end_slot(case)
    settings_during_integration(case)
    case.finish()
    return case


def check_estimate(case, n_log2, w_log2, level, gain, fresh):
    estimate = case.model.estimates[-1]
    kept     = (estimate["n_log2"], estimate["w_log2"], estimate["level"], estimate["gain_at_start"],
                estimate["fresh"])
    if kept != (n_log2, w_log2, level, gain, fresh):
        raise CaseError(f"{case.name}: estimate of {kept} where {(n_log2, w_log2, level, gain, fresh)} is meant")


# A GAIN write that lands after the last sample of an integration and before
# its estimate is out neither stops the estimate nor changes the gain word
# it refers to. It lands seven or eight samples after that last sample, past
# the swap and at least twelve samples ahead of the estimator's result. The
# decision that shows the word comes after the estimate here, which is
# therefore fresh.
def gain_during_estimate(case, value):
    count    = estimates_done(case)
    estimate = next_estimate(case)
    case.run_until(lambda: case.model.time == estimate["end_sample"] + 6)
    case.write(GAIN, value, checks=("frame", "grid"))
    case.run_until(lambda: estimates_done(case) > count)
    case.run(4)


# Integration A runs at level 64 while level 255 is written, and its estimate
# is computed while a GAIN write lands. The next one runs with level 255 while
# N, W and level change again, and the one after with those.
def settings_during_integration(case):
    case.echo(12, 20, 1.1)
    case.configure((CTRL,     PROBE_EN),
                   (CORR_CFG, corr_cfg(1, 5, 64)),
                   (GAIN,     0x0340))
    case.slot(FILL + 3 * FRAME)
    to_inside(case)
    case.write(CORR_CFG, corr_cfg(1, 5, 255))
    gain_during_estimate(case, 0x03A0)
    check_estimate(case, 1, 5, 64, 0x0340, True)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)

    case.run(3 * FRAME)
    to_inside(case)
    case.write(CORR_CFG, corr_cfg(2, 6, 128))
    slot_until_estimate(case, 1)
    case.run(4)
    check_estimate(case, 1, 5, 255, 0x03A0, True)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)
    slot_until_estimate(case, 1)
    case.run(4)
    check_estimate(case, 2, 6, 128, 0x03A0, True)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS, CORR_CFG)
    end_slot(case)


# ----------------------------------------------------------------------------
# Echo loop: gain, level and probe changes against the samples they reach
# ----------------------------------------------------------------------------

# The residual is tx_out 40 samples earlier, turned by 0.4 rad, through an
# echo path of 60 dB isolation behind the gain stage, which scales each
# sample by the gain word at the port when the sample is sent. The transmit
# samples are 0, so the loop carries the probe alone. An integration at
# level 255 that takes only echoes of samples sent with its own gain word
# and level reads 49.5 to 61 dB (LOOP_READING, in 1/16 dB): the loop's
# 60 dB less up to the estimator's bias of 9.5 dB at N*W = 16, with 1 dB to
# spare for the rounding of the echo.
LOOP_LAG       = 40
LOOP_ISOLATION = 60
LOOP_ANGLE     = 0.4
LOOP_SETTLE    = 2240
LOOP_READING   = (792, 976)
LOOP_GAIN      = 800
LOOP_LEVEL     = 255


def open_loop(case, *writes):
    case.tone(0, 0)
    case.noise(0, 0)
    case.loop(LOOP_LAG, LOOP_ISOLATION, LOOP_ANGLE)
    case.configure(*writes)


# clear of the running integration's estimate at either cadence
def estimate_clear(case):
    model = case.model
    if any(event[1] == EVENT_ESTIMATE for event in model.events):
        return False
    if model.estimates and model.time <= model.estimates[-1]["sample"] + 2:
        return False
    if not model.running:
        return True
    return integration_last(model) - case.slot_sample > REACH


def loop_read(case, *addresses):
    for address in addresses:
        case.run_until(lambda: case.quiet("grid" in read_checks(address)) and estimate_clear(case))
        case.read(address)


def read_next_estimate(case):
    count = estimates_done(case)
    case.run_until(lambda: estimates_done(case) > count)
    loop_read(case, ISOLATION, MARGIN, ECHO)
    case.settle()
    if estimates_done(case) != count + 1:
        raise CaseError(f"{case.name}: a second estimate comes before the reads of the first")
    return case.model.estimates[-1]


def check_loop_estimate(case, estimate, gain, level):
    kept = (estimate["gain_at_start"], estimate["level"])
    if kept != (gain, level) or not LOOP_READING[0] <= estimate["isolation"] <= LOOP_READING[1]:
        raise CaseError(f"{case.name}: estimate of {estimate['isolation']} at gain and level {kept}")


# The integration after a change starts on the first boundary at least 128
# samples after the first sample sent with the change, in the same slot
def check_start(case, estimate, first_sent, what):
    model    = case.model
    opened   = model.time - model.slot_sample
    expected = settled_boundary(model, first_sent - opened)
    if estimate["start_sample"] - opened != expected:
        raise CaseError(f"{case.name}: {what} at slot sample {first_sent - opened} is followed by a start at "
                        f"{estimate['start_sample'] - opened}, not at {expected}")


# Each estimate that comes before the condition holds is read
def read_estimates_until(case, condition):
    while not condition():
        count = estimates_done(case)
        case.run_until(lambda: estimates_done(case) > count or condition())
        if estimates_done(case) > count:
            loop_read(case, ISOLATION, MARGIN, ECHO)


# Halfway through the first integration after a change, the estimate
# registers still hold the last estimate before the change
def read_held_estimate(case):
    model = case.model
    count = estimates_done(case)
    case.run_until(lambda: model.running)
    half = model.active["start_sample"] + integration_samples(model.active["n_log2"], model.active["w_log2"]) // 2
    case.run_until(lambda: model.time >= half)
    loop_read(case, ISOLATION, MARGIN, ECHO)
    case.settle()
    if estimates_done(case) != count:
        raise CaseError(f"{case.name}: an estimate comes before the reads of the one held")


# Each estimate after the write is read, up to the first of an integration
# that the decision showing the word restarted, which must refer to the word.
def loop_gain_write(case, value):
    model = case.model
    case.run_until(lambda: case.quiet(True) and estimate_clear(case))
    decided = len(model.decisions)
    case.write(GAIN, value)
    loop_read(case, GAIN)
    read_estimates_until(case, lambda: len(model.decisions) > decided)
    shown = model.decisions[-1]["sample"]
    if model.decisions[-1]["gain"] != value:
        raise CaseError(f"{case.name}: the decision at {shown} does not show the written word")
    read_held_estimate(case)
    estimate = read_next_estimate(case)
    check_start(case, estimate, shown, "the decision")
    check_loop_estimate(case, estimate, value, LOOP_LEVEL)


def case_gain_write():
    case = open_case("gain_write", 0x8C3D5F21)
    open_loop(case,
              (GAIN,     320),
              (CORR_CFG, corr_cfg(0, 4, LOOP_LEVEL)),
              (CTRL,     PROBE_EN))
    case.slot(LOOP_SETTLE)
    loop_read(case, ISOLATION, MARGIN, ECHO, STATUS)
    for value in (800, 320):
        loop_gain_write(case, value)
    end_slot(case)
    case.finish()
    return case


# A slot with the probe off shows the written gain word, so that the
# integrations of the next slot start at m = 128 and follow each other.
# probe_reset reads the first of them, so the reads here begin with the
# second and third.
def loop_slot(case, control):
    case.slot(FILL + 2 * FRAME)
    end_slot(case)
    case.configure((CTRL, control))
    case.slot(1)
    case.run_until(lambda: estimates_done(case) > 0)
    for _ in range(2):
        estimate = read_next_estimate(case)
    check_loop_estimate(case, estimate, case.model.gain, LOOP_LEVEL)


# With the gain enabled, the steady estimate at 50 dB of gain leaves less
# margin than MARGIN_MIN's 10 dB, so the next decision steps the gain down
# by 30 dB, and no later one moves it. Each estimate is read up to the first
# of an integration that starts after the step, which must refer to the new
# word.
STEP_DOWN = 480


def case_gain_step():
    case = open_case("gain_step", 0x2F9A61C7)
    open_loop(case,
              (GAIN_STEPS, STEP_DOWN),
              (GAIN,       LOOP_GAIN),
              (CORR_CFG,   corr_cfg(0, 4, LOOP_LEVEL)))
    loop_slot(case, PROBE_EN)

    model = case.model
    case.run_until(lambda: case.quiet(True) and estimate_clear(case))
    enabled = case.periods
    case.write(CTRL, PROBE_EN | GAIN_EN)
    read_estimates_until(case, lambda: model.gain != LOOP_GAIN)
    step = model.decisions[-1]
    read_held_estimate(case)
    estimate = read_next_estimate(case)
    check_start(case, estimate, step["sample"], "the step")
    check_loop_estimate(case, estimate, LOOP_GAIN - STEP_DOWN, LOOP_LEVEL)
    loop_read(case, GAIN, STATUS)
    end_slot(case)

    period = case.frame_ends[step["end_sample"]]
    case.intent(FLAG_NO_DOWN, enabled, period - 1)
    case.intent(FLAG_DOWN, period, period)
    case.intent(FLAG_NO_DOWN, period + 1, case.periods)
    case.finish()
    return case


# A level written well inside an integration goes out from the sample after
# its last, so the next integration starts on the first boundary at least
# 128 samples later and takes echoes of the new level alone.
LEVEL_LOW = 16


# With no integration running, as while a finished one waits on hold, a
# level written in the period of slot sample s goes out from s + 2. Hold is
# cleared soon after and the swap's estimate is read, but the next
# integration still starts on the first boundary at least 128 samples after
# s + 2. The held integration at level 16 reads 48.9 dB, below LOOP_READING,
# because its echo of about 5 rounds coarsely, so only its start is checked.
def level_write_waiting(case, level):
    model = case.model
    case.run_until(lambda: case.quiet(True) and estimate_clear(case) and inside_integration(case))
    held = model.active
    case.write(CTRL, PROBE_EN | HOLD)
    case.run_until(lambda: model.waiting)
    loop_read(case, STATUS)

    # level, then release
    case.to_quiet()
    written = model.time
    case.write(CORR_CFG, corr_cfg(0, 4, level))
    case.to_quiet()
    case.write(CTRL, PROBE_EN)

    estimate = read_next_estimate(case)
    if estimate["start_sample"] != held["start_sample"]:
        raise CaseError(f"{case.name}: the estimate after the release is not that of the held integration")
    read_held_estimate(case)
    estimate = read_next_estimate(case)
    check_start(case, estimate, written + 2, "the level sent while waiting")
    check_loop_estimate(case, estimate, LOOP_GAIN, level)


def case_level_write():
    case = open_case("level_write", 0x6D2B79F5)
    open_loop(case,
              (GAIN,     LOOP_GAIN),
              (CORR_CFG, corr_cfg(0, 4, LOOP_LEVEL)))
    loop_slot(case, PROBE_EN)

    model = case.model
    case.run_until(lambda: case.quiet(True) and estimate_clear(case) and inside_integration(case))
    running = model.active
    case.write(CORR_CFG, corr_cfg(0, 4, LEVEL_LOW))
    estimate = read_next_estimate(case)
    if estimate["start_sample"] != running["start_sample"]:
        raise CaseError(f"{case.name}: the level write does not land inside an integration")
    read_held_estimate(case)
    estimate = read_next_estimate(case)
    check_start(case, estimate, running["end_sample"] + 1, "the level sent")
    check_loop_estimate(case, estimate, LOOP_GAIN, LEVEL_LOW)
    loop_read(case, CORR_CFG, STATUS)

    level_write_waiting(case, LOOP_LEVEL)
    loop_read(case, CORR_CFG, STATUS)
    end_slot(case)
    case.finish()
    return case


# After a core reset the level of CORR_CFG goes out from the first sample
# that the probe takes, so the first integration at m = 128 takes echoes of
# that level alone. A slot with the probe off shows the gain word first.
# From the probe sequence's seed this estimate stays in LOOP_READING at
# 20 dB of gain, where the echo rounds more finely than at 50 dB.
RESET_GAIN = 320


def case_probe_reset():
    case = open_case("probe_reset", 0x3243F6A8)
    open_loop(case,
              (GAIN,     RESET_GAIN),
              (CORR_CFG, corr_cfg(0, 4, LOOP_LEVEL)))
    case.slot(FILL + 2 * FRAME)
    end_slot(case)
    read_quiet(case, GAIN, STATUS)

    case.configure((CTRL, PROBE_EN))
    opened = case.model.time
    case.slot(1)
    estimate = read_next_estimate(case)
    check_start(case, estimate, opened, "the slot")
    check_loop_estimate(case, estimate, RESET_GAIN, LOOP_LEVEL)
    loop_read(case, STATUS)
    end_slot(case)
    case.finish()
    return case


# The probe is enabled inside a slot after PROBE_OFF samples without it. The
# write made in the period of slot sample s lands on s + 2, the first sample
# sent with the probe, and the next integration starts on the first boundary
# at least 128 samples after it.
PROBE_OFF = 400


def case_probe_slot():
    case = open_case("probe_slot", 0x1B03738C)
    open_loop(case,
              (GAIN,     LOOP_GAIN),
              (CORR_CFG, corr_cfg(0, 4, LOOP_LEVEL)))
    loop_slot(case, PROBE_EN)
    end_slot(case)

    case.configure((CTRL, 0))
    model = case.model
    case.slot(PROBE_OFF)
    case.to_quiet()
    written = model.time
    case.write(CTRL, PROBE_EN, "probe enabled in the slot")
    read_held_estimate(case)
    estimate = read_next_estimate(case)
    check_start(case, estimate, written + 2, "the probe enable")
    check_loop_estimate(case, estimate, LOOP_GAIN, LOOP_LEVEL)
    estimate = read_next_estimate(case)
    check_loop_estimate(case, estimate, LOOP_GAIN, LOOP_LEVEL)
    loop_read(case, STATUS)
    end_slot(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Steady tone: the long average converges and the bin stops rising
# ----------------------------------------------------------------------------

TONE_BIN = 9


def tone_amplitude(power):
    # bin power of a full-scale tone is amplitude^2 / 64
    return round(math.sqrt(64 * power))


def case_steady_tone():
    case = open_case("steady_tone", 0x243F6A88)
    case.tone(TONE_BIN, tone_amplitude(100))
    case.noise(3, 3)
    case.configure((GROWTH_CFG,  growth_cfg(2, 8, 0x18, 16)),
                   (RISE_FLOOR,  256),
                   (GAIN_LIMITS, 0xFFFF << 16),
                   (GAIN_STEPS,  8 << 16 | 1),
                   (GAIN,        0x8000),
                   (CTRL,        GROWTH_EN | GAIN_EN))

    # Seeded at a power of 100 and then held at 300, the bin rises until the
    # long average passes 200. An integer average would stall at 173.
    case.slot(FILL + 20 * FRAME)
    case.tone(TONE_BIN, tone_amplitude(300))
    rise = case.periods
    while True:
        case.slot(FRAME)
        recent = [decision["gain"] for decision in case.model.decisions[-24:]]
        if len(set(recent)) == 1 and case.periods - rise > 24 * FRAME:
            break
        if case.periods - rise > 400 * FRAME:
            raise CaseError("steady_tone: the bin keeps rising")
    steady = case.periods
    case.slot(40 * FRAME)
    read_quiet(case, AVG + 2 * TONE_BIN, AVG + 2 * TONE_BIN + 1, AVG + 2 * (TONE_BIN + 1),
               AVG + 2 * (TONE_BIN + 1) + 1, STATUS, FRAMES)
    end_slot(case)

    _, downs = gain_steps(case, rise, steady)
    if downs == 0:
        raise CaseError("steady_tone: the step to 300 never rises")
    long = case.model.growth.word(TONE_BIN) & ((1 << 37) - 1)
    if long < 210 << 14:
        raise CaseError(f"steady_tone: long average {long / (1 << 14):.1f} has not converged")
    case.intent(FLAG_NO_DOWN, steady, case.periods)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Profile: a whole lag profile under hold and the averages, engines running
# ----------------------------------------------------------------------------

def case_profile():
    case = open_case("profile", 0xBB67AE85)
    case.tone(41, 600)
    case.noise(7, 4)
    case.echo(77, 8, 2.0)
    case.configure((CORR_CFG, corr_cfg(0, 4, 200)),
                   (GAIN,     0x0600),
                   (CTRL,     PROBE_EN | GROWTH_EN))

    # hold set while integrations of N = 1 and W = 16 follow each other
    case.slot(FILL)
    # Integrations end at slot samples 127 modulo 128, so the hold changes
    # are placed well clear of their swaps and estimates.
    clear = (128, 50, 60)
    slot_until_estimate(case, 2)
    case.to_quiet(phase=clear)
    case.write(CTRL, PROBE_EN | GROWTH_EN | HOLD)
    case.run(SPACING)
    for address in range(TOTAL_I, AVG):
        case.spaced()
        case.read(address)
    read_quiet(case, STATUS)

    # averages, the low half of each word at a point clear of frame updates
    for index in range(64):
        read_quiet(case, AVG + 2 * index)
        case.spaced()
        case.read(AVG + 2 * index + 1)

    # release the hold, then a second profile in part
    case.to_quiet(phase=clear)
    case.write(CTRL, PROBE_EN | GROWTH_EN)
    slot_until_estimate(case, 1)
    case.to_quiet(phase=clear)
    case.write(CTRL, PROBE_EN | GROWTH_EN | HOLD)
    case.run(SPACING)
    for lag in (0, 1, 76, 77, 78, 127):
        case.spaced()
        case.read(TOTAL_I + lag)
        case.spaced()
        case.read(TOTAL_Q + lag)
    read_quiet(case, STATUS, ISOLATION, ECHO)
    end_slot(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Growth: a rising tone steps the gain down at once
# ----------------------------------------------------------------------------

def case_growth():
    case = open_case("growth", 0x428A2F98)
    case.tone(20, 250)
    case.noise(6, 4)
    case.configure((GAIN_LIMITS, 0x0800 << 16),
                   (GAIN,        0x0600),
                   (CTRL,        GROWTH_EN | GAIN_EN))

    # Settle, then the tone rises by 12 dB at a frame's first sample. Later
    # it clips at full scale, which fills the averages' top bits.
    case.slot(FILL + 24 * FRAME)
    case.tone(20, 1000)
    rise = case.periods
    case.slot(FRAME)
    case.intent(FLAG_DOWN, rise, rise + FRAME - 1)
    case.slot(6 * FRAME)
    case.tone(20, 16000)
    case.slot(6 * FRAME)
    read_quiet(case, AVG + 2 * 20, AVG + 2 * 20 + 1)
    read_quiet(case, STATUS, FRAMES)
    end_slot(case)
    ringing_tone(case)
    case.finish()
    return case


# A complex tone on one bin rings up, doubling each frame, to 4096, where its
# bin power reaches 2^18, and then to full scale near 2^20. The power field
# has 23 bits, so the bin keeps rising and the gain keeps stepping down.
RING_BIN    = 45
RING_LEVELS = (256, 512, 1024, 2048, 4096)
RING_FULL   = 8191


# The transmit samples do not depend on the echo, so a copy of the generator
# gives the next frame ahead of the model.
def frame_power(case, index):
    stream  = copy.deepcopy(case.stream)
    samples = [stream.sample(False, 0, None)[:2] for _ in range(FRAME)]
    re, im  = Fft().transform(samples)[index]
    return bin_power(re, im)


def rising_bins(case):
    model       = case.model
    floor_level = model.rise_floor << 4
    return [index for index, (short, long) in enumerate(model.growth.averages)
            if short * 16384 > model.rise_ratio * long and short > floor_level]


def to_frame_start(case):
    case.run_until(lambda: case.slot_sample % FRAME == 0)


def ringing_tone(case):
    case.tone(RING_BIN, 128)
    case.configure((CTRL,        GAIN_EN),
                   (GROWTH_CFG,  growth_cfg(2, 8, 0x30, 4)),
                   (GAIN_LIMITS, 0xFFFF << 16),
                   (GAIN,        0x4000),
                   (CTRL,        GROWTH_EN | GAIN_EN))

    # seed, four settling frames and three steady ones, then the ringing
    steady = case.periods
    case.slot(FILL + 6 * FRAME)
    case.intent(FLAG_NO_DOWN, steady, case.periods + FRAME - 1)
    for amplitude in RING_LEVELS:
        case.tone(RING_BIN, amplitude)
        power = frame_power(case, RING_BIN)
        case.slot(FRAME)

    # held at 4096, averages of the bin read while it rises
    ring   = case.periods - FRAME
    powers = [power]
    for _ in range(2):
        powers.append(frame_power(case, RING_BIN))
        case.slot(FRAME)
    read_quiet(case, AVG + 2 * RING_BIN, AVG + 2 * RING_BIN + 1)
    if rising_bins(case) != [RING_BIN]:
        raise CaseError(f"growth: bins {rising_bins(case)} rise at amplitude 4096")
    to_frame_start(case)
    case.intent(FLAG_DOWN, ring, case.periods - 1)
    if max(powers) < 1 << 18:
        raise CaseError(f"growth: bin powers {powers} at amplitude 4096 stay below 2^18")

    # full scale
    case.tone(RING_BIN, RING_FULL)
    full   = case.periods
    powers = []
    for _ in range(3):
        powers.append(frame_power(case, RING_BIN))
        case.slot(FRAME)
    case.intent(FLAG_DOWN, full, case.periods - 1)
    read_quiet(case, AVG + 2 * RING_BIN, AVG + 2 * RING_BIN + 1, STATUS, FRAMES)
    if rising_bins(case) != [RING_BIN]:
        raise CaseError(f"growth: bins {rising_bins(case)} rise at full scale")
    if not 1 << 20 <= max(powers) < 1 << 23:
        raise CaseError(f"growth: bin powers {powers} at full scale do not reach 2^20")
    end_slot(case)


# ----------------------------------------------------------------------------
# Memory test: runs, refusals, resets and register access during a test
# ----------------------------------------------------------------------------

SELECT_ALL        = 0x1F
FAILURE_REGISTERS = (MBIST_FAIL, MBIST_BITS, MBIST_BITS_HI)


def read_test_result(case, status):
    case.read(MBIST_STATUS, comment="test status")
    case.run(1)
    for address in FAILURE_REGISTERS:
        if case.model.read(address) is not None:
            case.read(address)
        elif address == MBIST_FAIL:
            case.read(address, mask=BLIND_FAIL_FIELDS, expected=0, comment="address, pass and port")
        case.run(1)
    case.read_cycles()
    case.sync()
    if case.model.read(MBIST_STATUS) != status:
        raise CaseError(f"{case.name}: test status {case.model.read(MBIST_STATUS):#x} where {status:#x} is meant")


# fail and fail_mem may rise while a failing test runs
def test_and_wait(case, select, status=DONE):
    case.start_test(select)
    case.run(20)
    mask = BUSY | DONE | REFUSED | IGNORED if case.model.test_blind else MASK32
    case.read(MBIST_STATUS, mask=mask, comment="test running")
    case.run(1)
    case.sync()
    case.wait_test()
    read_test_result(case, status)


# Every engine on after a test. The totals and averages that the function
# reads were written since the enable, so the test's patterns never show.
def run_after_test(case, lag, tone_bin):
    case.tone(tone_bin, 900)
    case.noise(8, 4)
    case.echo(lag, 14, 0.6)
    case.configure((CORR_CFG,     corr_cfg(0, 6, 200)),
                   (GROWTH_CFG,   growth_cfg(2, 8, 0x30, 4)),
                   (GAIN_LIMITS,  0x0800 << 16 | 0x0100),
                   (GAIN_STEPS,   8 << 16 | 32),
                   (GAIN_RELEASE, 4),
                   (GAIN,         0x0500),
                   (CTRL,         PROBE_EN | GROWTH_EN | GAIN_EN))
    case.slot(FILL)
    slot_until_estimate(case, 2)
    case.run(4)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS, FRAMES,
               TOTAL_I + lag, TOTAL_Q + lag, AVG + 2 * tone_bin, AVG + 2 * tone_bin + 1)
    case.slot(4 * FRAME)
    end_slot(case)
    read_quiet(case, FRAMES, GAIN)


def case_mbist_run():
    case = open_case("mbist_run", 0x7137449A)

    # test registers at reset, unused addresses among them
    for address in (MBIST_CTRL, MBIST_STATUS, MBIST_FAIL, MBIST_BITS, MBIST_BITS_HI, MBIST_CYCLES,
                    0x016, 0x01F):
        case.read(address)
        case.run(1)
    case.sync()

    test_and_wait(case, SELECT_ALL)
    case.read(MBIST_CTRL, comment="select kept")
    case.run(1)
    case.sync()
    run_after_test(case, 33, 12)

    # A test under test_mode fails on the words that the last register reads
    # of a total and an average left at the outputs.
    case.configure((CTRL, 0))
    for address, select in ((TOTAL_Q + 33, 0x02), (AVG + 2 * 12, 0x10)):
        case.read(address)
        case.run(1)
        case.sync()
        case.test_mode(True)
        test_and_wait(case, select, DONE | FAILED | select << 8)
        case.test_mode(False)
    case.finish()
    return case


# The slot rises while the test runs and falls before its end. Nothing is
# taken into a frame, so gain_load stays low and gain_word holds the value
# of the decisions before the test, while the stream passes unchanged. The
# derivative's shorter test takes shorter stretches of the slot.
SLOT_IN_TEST = {256: (6 * FRAME + 17, 5 * FRAME, 3 * FRAME),
                64:  (2 * FRAME + 17, 2 * FRAME, FRAME)}


def case_mbist_slot():
    case = open_case("mbist_slot", 0xB5C0FBCF)
    case.tone(19, 1100)
    case.noise(8, 5)
    case.echo(50, 10, 1.3)
    case.configure((GAIN, 0x0520))
    case.slot(FILL + 2 * FRAME)
    end_slot(case)
    frames = case.model.read(FRAMES)

    first, second, third = SLOT_IN_TEST[STRIP_WORDS]
    case.start_test(SELECT_ALL)
    case.run(20)
    case.slot(first)
    read_quiet(case, MBIST_STATUS, FRAMES)
    case.spaced()
    case.write(GAIN, 0x0560)
    case.slot(second)
    read_quiet(case, GAIN, FRAMES, STATUS)
    case.slot(third)
    case.mode(False, True)
    case.run(40)
    end_slot(case)
    if case.model.read(FRAMES) != frames or case.model.frame_samples:
        raise CaseError("mbist_slot: the model takes samples during the test")
    case.wait_test()
    read_test_result(case, DONE)
    run_after_test(case, 71, 27)
    case.finish()
    return case


# A refused start sets refused and writes select, and nothing else changes.
def case_mbist_refuse():
    case = open_case("mbist_refuse", 0x3956C25B)
    for control, select in ((PROBE_EN, 0x04), (GROWTH_EN, 0x10), (GAIN_EN, 0x01),
                            (PROBE_EN | GROWTH_EN | GAIN_EN | HOLD, 0x1F)):
        case.configure((CTRL, control))
        case.start_test(select, accepted=False)
        read_quiet(case, MBIST_STATUS, MBIST_CTRL, CTRL)
        case.run(1)
        case.sync()

    # no memory selected
    case.configure((CTRL, 0))
    case.start_test(0, accepted=False)
    read_quiet(case, MBIST_STATUS, MBIST_CTRL)
    case.run(1)
    case.sync()

    # FFT, growth and gain busy with a frame while every enable is 0, and
    # later the FFT filling a frame, with the last decision done
    case.tone(5, 700)
    case.noise(7, 3)
    case.configure((MBIST_CTRL, 0x1F))
    case.slot(FILL + FRAME + 2)
    case.start_test(0x0A, accepted=False)
    case.slot(FRAME - 3 + FRAME_LAST + 5)
    if case.model.events:
        raise CaseError("mbist_refuse: a frame is in flight at the start in mid-frame")
    case.start_test(0x0B, accepted=False)
    case.slot(FRAME)
    end_slot(case)
    read_quiet(case, MBIST_STATUS, MBIST_CTRL, FRAMES)
    case.run(1)
    case.sync()

    # The correlator busy with an estimate alone. Releasing hold and the
    # probe in one write swaps the waiting integration, and the start lands
    # about seven periods later, inside the estimator's ten at the least.
    case.echo(20, 10, 0.3)
    case.configure((CORR_CFG, corr_cfg(0, 4, 100)),
                   (CTRL,     PROBE_EN | HOLD))
    case.slot(FILL + 128 + 20)
    case.idle(80)
    if not case.model.waiting or case.model.events:
        raise CaseError("mbist_refuse: no integration waits alone for its swap")
    case.write(CTRL, 0)
    case.run(1)
    case.start_test(SELECT_ALL, accepted=False)
    case.idle(60)
    read_quiet(case, MBIST_STATUS, STATUS, ISOLATION, ECHO)
    case.run(1)
    case.sync()

    # hold alone does not refuse, and a start during the test is refused
    # without disturbing it
    case.configure((CTRL, HOLD))
    case.start_test(SELECT_ALL)
    case.run(20)
    read_quiet(case, MBIST_STATUS)
    case.run(200)
    case.start_test(SELECT_ALL, accepted=False)
    read_quiet(case, MBIST_STATUS, MBIST_FAIL, MBIST_CTRL)
    case.run(1)
    case.write(CTRL, 0)
    case.run(1)
    case.read(CTRL)
    case.run(1)
    case.sync()
    case.wait_test()
    read_test_result(case, DONE | REFUSED)

    # an accepted start clears refused
    test_and_wait(case, 0x10)
    case.finish()
    return case


# A core reset ends the test at once and clears its status, in the passes of
# every memory and in the strips' own passes. A whole test and the function
# follow. The derivative's resets fall in the middle of the passes that the
# model gives, among them the strips' port B and cross-port passes, with no
# sync between the start and the reset.
RESET_POINTS = ((SELECT_ALL, 150), (0x0C, 1000))
RESET_PASSES = ((SELECT_ALL, 0), (SELECT_ALL, 3), (0x0C, 4), (0x0C, 6))
READ_LEAD    = 20


def reset_in_pass(case, select, phase):
    model = case.model
    case.start_test(select)
    spans  = {number: (first, last) for number, first, last in test_phase_spans(select, STRIP_WORDS)}
    if phase not in spans:
        raise CaseError(f"{case.name}: select 0x{select:02x} runs no pass {phase}")
    first, last = spans[phase]
    target = model.test_start + (first + last) // 2 // SAMPLE_CYCLES + 1
    case.run(target - READ_LEAD - model.time)
    case.read(MBIST_STATUS, comment=f"test running in pass {phase}")
    case.run(target - model.time)
    case.reset_core(TRIGGER_NOW, 0, phase)


def case_mbist_reset():
    case = open_case("mbist_reset", 0x59F111F1)
    points = RESET_POINTS if STRIP_WORDS == 256 else RESET_PASSES
    for select, point in points:
        if STRIP_WORDS == 256:
            case.start_test(select)
            case.run(point)
            case.read(MBIST_STATUS, comment="test running")
            case.run(20)
            case.sync()
            case.reset_core(TRIGGER_NOW, 0)
        else:
            reset_in_pass(case, select, point)
        case.run(16)
        case.release_core()
        case.run(4)
        for address in (MBIST_STATUS, MBIST_CTRL, MBIST_FAIL, MBIST_BITS, MBIST_BITS_HI, MBIST_CYCLES):
            case.read(address, comment=f"0x{address:03x} after the reset")
            case.run(1)
        case.sync()

    # a strip's test under test_mode after the reset fails at address 0
    case.test_mode(True)
    test_and_wait(case, 0x04, DONE | FAILED | 0x04 << 8)
    case.test_mode(False)

    test_and_wait(case, SELECT_ALL)
    run_after_test(case, 90, 40)
    case.finish()
    return case


# Totals and averages read 0 at once during a test, an enable written to
# CTRL is ignored and flagged, hold alone is written, and other registers
# behave as outside a test.
REGISTERS_DURING_TEST = (TOTAL_I, TOTAL_I + 77, TOTAL_Q + 5, AVG - 1, AVG, AVG + 1, AVG + 2 * 33,
                         AVG + 2 * 33 + 1, AVG + 127)


# sample periods between the two groups of reads during the test
REGS_PAUSE = {256: 400, 64: 100}


def case_mbist_regs():
    case = open_case("mbist_regs", 0x923F82A4)
    case.configure((CORR_CFG, corr_cfg(1, 5, 60)),
                   (GAIN,     0x0333))
    case.start_test(SELECT_ALL)
    case.run(20)
    for address in REGISTERS_DURING_TEST:
        case.read(address)
        case.run(1)
    for data in (PROBE_EN, GROWTH_EN, GAIN_EN, HOLD | GROWTH_EN):
        case.write(CTRL, data, comment="enable written during the test")
        case.run(1)
        case.read(CTRL)
        case.run(1)
    case.read(MBIST_STATUS)
    case.run(1)
    for data in (HOLD, 0):
        case.write(CTRL, data, comment="CTRL without an enable during the test")
        case.run(1)
        case.read(CTRL)
        case.run(1)
    case.write(CORR_CFG, corr_cfg(2, 6, 90))
    case.run(1)
    case.write(GAIN, 0x0444)
    case.run(1)
    for address in (CORR_CFG, GAIN, ID, STATUS, FRAMES, ISOLATION, MBIST_STATUS):
        case.read(address)
        case.run(1)
    case.sync()
    case.run(REGS_PAUSE[STRIP_WORDS])
    for address in REGISTERS_DURING_TEST[::2]:
        case.read(address)
        case.run(1)
    case.sync()
    case.wait_test()
    read_test_result(case, DONE | IGNORED)

    # an accepted start clears ctrl_ignored
    test_and_wait(case, 0x03)
    run_after_test(case, 6, 50)
    case.finish()
    return case


# The test registers while a test runs and after it, for each kind of
# memory alone. The cycle count is left open while the test runs, since it
# is defined only at done.
def case_mbist_status():
    case = open_case("mbist_status", 0xAB1C5ED5)

    # averages alone, too short for more than a few reads
    case.start_test(0x10)
    case.run(20)
    case.read(MBIST_STATUS, comment="test running")
    case.read(MBIST_CTRL)
    case.sync()
    case.wait_test()
    read_test_result(case, DONE)

    for select in (0x02, 0x08, 0x05):
        case.start_test(select)
        case.run(20)
        for address in (MBIST_CTRL, MBIST_STATUS, MBIST_FAIL, MBIST_BITS, MBIST_BITS_HI, 0x016, 0x01F):
            case.read(address)
            case.run(1)
        case.read(MBIST_CYCLES, mask=0, comment="cycle count while the test runs")
        case.run(1)
        for address in (MBIST_STATUS, MBIST_FAIL, MBIST_CYCLES, 0x01A):
            case.write(address, MASK32, comment="read-only test register")
            case.run(1)
        case.sync()
        case.wait_test()
        read_test_result(case, DONE)
        case.read(MBIST_CTRL, comment="select kept")
        case.run(1)
        case.sync()

    # test_mode keeps every memory off its test pins, so each selected one
    # fails on the word it holds from its last read, and a test after it
    # passes
    case.test_mode(True)
    test_and_wait(case, SELECT_ALL, DONE | FAILED | SELECT_ALL << 8)
    for select in (0x10, 0x08, 0x04, 0x02, 0x01):
        test_and_wait(case, select, DONE | FAILED | select << 8)
    case.test_mode(False)
    test_and_wait(case, SELECT_ALL)
    case.finish()
    return case


# A completed integration waits on hold with the link down, where a start is
# refused and the registers keep the estimate and totals of the integration
# before it. Clearing hold swaps the waiting one at once and its estimate
# follows, after which a start is accepted. The test leaves the estimate's
# registers as they were.
HOLD_LAG = 26


def read_held(case, what):
    for address in (STATUS, ISOLATION, ECHO, TOTAL_I + HOLD_LAG, TOTAL_Q + HOLD_LAG):
        case.read(address, comment=f"0x{address:03x}, {what}")
        case.run(1)
    case.sync()


def case_mbist_hold():
    case = open_case("mbist_hold", 0xD807AA98)
    case.tone(7, 900)
    case.noise(7, 4)
    case.echo(HOLD_LAG, 12, 0.5)
    case.configure((CORR_CFG, corr_cfg(0, 4, 120)),
                   (GAIN,     0x0400),
                   (CTRL,     PROBE_EN))
    case.slot(FILL)
    slot_until_estimate(case)
    case.to_quiet()
    case.write(CTRL, PROBE_EN | HOLD)
    case.run_until(lambda: case.model.waiting)
    end_slot(case)

    # link down with the probe off, the integration still waiting
    case.configure((CTRL, HOLD))
    model = case.model
    if not model.waiting or model.running or model.events or model.frame_samples:
        raise CaseError("mbist_hold: the waiting integration is not the only work in flight")
    read_held(case, "earlier integration held")
    case.start_test(SELECT_ALL, accepted=False)
    read_quiet(case, MBIST_STATUS, STATUS)
    case.run(1)
    case.sync()
    case.run(2 * REACH)

    done = estimates_done(case)
    case.write(CTRL, 0, comment="hold cleared, the waiting integration swaps")
    case.run_until(lambda: estimates_done(case) > done)
    case.run(4)
    read_held(case, "released integration")

    test_and_wait(case, SELECT_ALL)
    for address in (STATUS, ISOLATION, ECHO, CTRL):
        case.read(address, comment=f"0x{address:03x} after the test")
        case.run(1)
    case.finish()
    return case


# A start is accepted at every phase of the strobes that come outside a slot
# once nothing is in flight. The bench starts an access at the first
# cfg_clk edge after its record, which comes at a fixed point of the sample
# period, so a start made alone lands in about 40 ns of the 65.1 ns period.
# Reads queued ahead of it move it by their handshakes, whole cfg_clk
# periods, and with none, one or two of them and a drifting number of
# strobes before each try the starts reach every cycle of the period.
STROBE_TRIES  = 36
STROBE_SELECT = 0x10


def case_mbist_strobe():
    case = open_case("mbist_strobe", 0x1B873593)
    case.tone(9, 700)
    case.noise(6, 3)
    case.slot(2 * FRAME)
    end_slot(case)
    identity = case.model.read(ID)
    for index in range(STROBE_TRIES):
        ahead = index % 3
        case.mode(False, True)
        case.run(SPACING + index % 5)
        for _ in range(ahead):
            case.raw_access(False, ID, identity, queued=True, comment="read ahead of the start")
        case.start_test(STROBE_SELECT, queued=ahead != 0,
                        comment=f"memory test start among strobes, {ahead} reads ahead")
        case.run(20 + SPACING * ahead)
        case.read(MBIST_STATUS, comment="test running")
        case.run(1)
        case.idle(1)
        case.sync()
        case.wait_test()
        read_test_result(case, DONE)
    case.finish()
    return case


# An AVG_LOW read during a test returns 0 and loads the latch with the high
# half of that 0, which the AVG_HIGH read after the test returns.
LATCH_BIN = 21


def case_mbist_latch():
    case = open_case("mbist_latch", 0x6B43A9B5)
    case.tone(LATCH_BIN, 1500)
    case.noise(6, 3)
    case.configure((CTRL, GROWTH_EN))
    case.slot(4 * FRAME)
    end_slot(case)
    case.configure((CTRL, 0))
    low, high = AVG + 2 * LATCH_BIN, AVG + 2 * LATCH_BIN + 1
    for address in (low, high):
        case.read(address)
        case.run(1)
    case.sync()
    if not case.model.read(high):
        raise CaseError(f"{case.name}: the high half of bin {LATCH_BIN} is 0 before the test")

    case.start_test(0x03)
    case.run(20)
    case.read(low, comment="AVG_LOW during the test")
    case.run(1)
    case.sync()
    case.wait_test()
    read_test_result(case, DONE)
    for address in (high, low, high):
        case.read(address)
        case.run(1)
    case.sync()
    case.finish()
    return case


CASES = {
    "workload":    case_workload,
    "idle":        case_idle,
    "reset_core":  case_reset_core,
    "reset_cfg":   case_reset_cfg,
    "slot_edge":   case_slot_edge,
    "settle":      case_settle,
    "margin":      case_margin,
    "margin_long": case_margin_long,
    "margin_wide": case_margin_wide,
    "echo_change": case_echo_change,
    "steady_tone": case_steady_tone,
    "profile":     case_profile,
    "growth":      case_growth,
    "mbist_run":    case_mbist_run,
    "mbist_slot":   case_mbist_slot,
    "mbist_refuse": case_mbist_refuse,
    "mbist_reset":  case_mbist_reset,
    "mbist_regs":   case_mbist_regs,
    "mbist_status": case_mbist_status,
    "mbist_hold":   case_mbist_hold,
    "gain_write":   case_gain_write,
    "gain_step":    case_gain_step,
    "level_write":  case_level_write,
    "probe_reset":  case_probe_reset,
    "probe_slot":   case_probe_slot,
    "mbist_strobe": case_mbist_strobe,
    "mbist_latch":  case_mbist_latch,
}


# ----------------------------------------------------------------------------
# Speed grade at 153.6 MHz
# ----------------------------------------------------------------------------

# CONFIG of the grade's own build, read after the ID word
def case_config_153mhz():
    case = open_case("config_153mhz", 0x12835B01)
    case.finish()
    return case


GRADE_CASES = {
    "config_153mhz": case_config_153mhz,
}
GRADE_SAMPLE_CYCLES = 10


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# The derivative replaces a locked case by one of its own wherever its model
# gives other words. Only a memory-test case may differ, and the
# derivative's own cases also read CONFIG after the ID word.
DERIVATIVE        = 64
DERIVATIVE_SUFFIX = "_strip64"
DIFFERENCES       = "strip64_cases.txt"
CADENCE_LIST      = "cadence_cases.txt"
JOBS              = 4
SUFFIX            = ""
CONFIG_READ       = False

CASE_REASONS = {
    "mbist_slot":  "the slot in the test is shorter, as the test is",
    "mbist_reset": "the resets fall in the middle of passes that the model gives",
    "mbist_regs":  "the pause between the reads in the test is shorter, as the test is",
}


def memory_test_case(name):
    return name.startswith("mbist_")


# The reference configuration's cases are checked at both cadences, and the
# derivative's and the speed grade's own at their one cadence
def build(job):
    global STRIP_WORDS, SUFFIX, CONFIG_READ, SAMPLE_CYCLES, OTHER_CADENCES
    name, strip_words, config_read, sample_cycles = job
    STRIP_WORDS    = strip_words
    SUFFIX         = "" if strip_words == 256 else DERIVATIVE_SUFFIX
    CONFIG_READ    = config_read
    SAMPLE_CYCLES  = sample_cycles
    OTHER_CADENCES = [cadence for cadence in CADENCES
                      if cadence != sample_cycles and strip_words == 256 and name in CASES]
    case = CASES[name]() if name in CASES else GRADE_CASES[name]()
    return case.name, case.text, case.summary, case.misses


def write_case(folder, name, text, summary, _):
    with open(os.path.join(folder, f"{name}.hex"), "w") as output:
        output.write(text)
    print(summary)


def cadence_listing(results):
    lines = [f"// {CADENCE_LIST} : timing that the model leaves to the bench at the other cadence, "
             f"generated by make_cases.py, do not edit\n"]
    for name, _, _, misses in results:
        if misses:
            lines.append(f"\n{name}.hex\n")
            lines += [f"  {miss}\n" for miss in misses]
    return lines


def reason(name, line, before, after, config_line, previous):
    text    = after or before
    comment = text.partition("//")[2].strip()
    opcode  = int(text[:2], 16)
    if line == 2:
        return "watchdog cycles follow the case's length"
    if line == 3:
        return "numbers of decisions and records"
    if comment == "configuration" or (before is None and opcode == OP_RUN and abs(line - config_line) == 1):
        return "CONFIG names the derivative"
    if comment.startswith(("test length", "upper bound")):
        return "test length at 64 strip words"
    if before is None and opcode == OP_RUN and previous.endswith("// test length"):
        return "the exact test length is read with a period to spare, as every exact read is"
    if comment == "until the memory test is done":
        return "poll limit follows the test length"
    if comment.startswith("frame ending at period") and name not in CASE_REASONS:
        return "frame ends of the decisions move with the test length"
    if opcode == OP_RUN and name not in CASE_REASONS:
        return "sample periods to the test's end follow its length"
    return CASE_REASONS.get(name, "test length at 64 strip words")


def record_key(text):
    return text[:2] + text.partition("//")[2].split(",")[0]


def differences(name, reference, derivative):
    old     = reference.splitlines()
    new     = derivative.splitlines()
    config  = next(index + 1 for index, text in enumerate(new) if text.endswith("// configuration"))
    matcher = difflib.SequenceMatcher(None, [record_key(text) for text in old[1:]],
                                      [record_key(text) for text in new[1:]], autojunk=False)
    rows    = []
    for tag, old_first, old_end, new_first, new_end in matcher.get_opcodes():

        # records of the same kind pair up, others are listed as removed and added
        if old_end - old_first == new_end - new_first:
            pairs = [(1 + old_first + offset, 1 + new_first + offset) for offset in range(new_end - new_first)]
        else:
            pairs = ([(1 + index, None) for index in range(old_first, old_end)]
                     + [(None, 1 + index) for index in range(new_first, new_end)])
        for old_index, new_index in pairs:
            before = old[old_index] if old_index is not None else None
            after  = new[new_index] if new_index is not None else None
            if before == after:
                continue
            line = 1 + (new_index if new_index is not None else 1 + new_first)
            rows.append(f"  {line:6d}  {(before or '-')[:16]:16s}  {(after or '-')[:16]:16s}  "
                        f"{reason(name, line, before, after, config, new[line - 2])}\n")

    counts = {}
    for row in rows:
        text = row[46:].strip()
        counts[text] = counts.get(text, 0) + 1
    header = [f"{name}{DERIVATIVE_SUFFIX}.hex replaces {name}.hex, {len(rows)} lines differ\n"]
    header += [f"  {count:4d}  {text}\n" for text, count in counts.items()]
    header.append(f"\n  {'line':>6s}  {'locked':16s}  {'derivative':16s}  reason\n")
    return "".join(header) + "".join(rows)


def main(arguments):
    global LANES, SAMPLE_CYCLES
    folder = HERE
    while arguments[:1] in (["--lanes"], ["--out"], ["--sample-cycles"]):
        if arguments[0] == "--lanes":
            LANES = int(arguments[1])
        elif arguments[0] == "--sample-cycles":
            SAMPLE_CYCLES = int(arguments[1])
            if SAMPLE_CYCLES not in CADENCES:
                raise CaseError("--sample-cycles takes 9 or 10")
        else:
            folder = arguments[1]
        arguments = arguments[2:]
    unknown = [name for name in arguments if name not in CASES and name not in GRADE_CASES]
    if unknown:
        raise CaseError(f"no case {', '.join(unknown)}")
    names  = [name for name in arguments if name in CASES] if arguments else list(CASES)
    grades = [name for name in arguments if name in GRADE_CASES] if arguments else list(GRADE_CASES)
    os.makedirs(folder, exist_ok=True)
    write_cosine(folder)

    # every case in both configurations, the derivative's without CONFIG,
    # and the speed grade's own cases with it
    context = multiprocessing.get_context("fork")
    work    = ([(name, 256, False, SAMPLE_CYCLES) for name in names]
               + [(name, DERIVATIVE, False, SAMPLE_CYCLES) for name in names]
               + [(name, 256, True, GRADE_SAMPLE_CYCLES) for name in grades])
    with context.Pool(JOBS) as pool:
        results = pool.map(build, work)
    reference  = dict(zip(names, results[:len(names)]))
    derivative = dict(zip(names, results[len(names):2 * len(names)]))
    for result in results[2 * len(names):]:
        write_case(folder, *result)

    own = []
    for name in names:
        write_case(folder, *reference[name])
        differs = reference[name][1].splitlines()[1:] != derivative[name][1].splitlines()[1:]
        if differs and not memory_test_case(name):
            raise CaseError(f"{name}: the words depend on the strip size")
        if differs:
            own.append(name)

    with context.Pool(JOBS) as pool:
        results = pool.map(build, [(name, DERIVATIVE, True, SAMPLE_CYCLES) for name in own])
    listing = [f"// {DIFFERENCES} : the derivative's cases against the locked ones, "
               f"generated by make_cases.py, do not edit\n"]
    for name, result in zip(own, results):
        write_case(folder, *result)
        listing.append("\n" + differences(name, reference[name][1], result[1]))
    if not arguments:
        with open(os.path.join(folder, DIFFERENCES), "w") as output:
            output.writelines(listing)
        with open(os.path.join(folder, CADENCE_LIST), "w") as output:
            output.writelines(cadence_listing(reference[name] for name in names))


if __name__ == "__main__":
    main(sys.argv[1:])
