#!/usr/bin/env python3
# ============================================================================
# make_cases.py : testbench case files generated with the reference model
# ============================================================================

import copy
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from odc_arith import Fft, bin_power, log2_code, log2_to_db16, round_half_up, saturate  # noqa: E402
from odc_model import DECISION_SAMPLES, ESTIMATE_SAMPLES, EVENT_ESTIMATE, Odc  # noqa: E402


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
OP_CHECK_TX = 0x20    # 55:32 count, 31:0 hash
OP_STEADY   = 0x21    # 0 on
OP_MARK     = 0x22    # 0 idle start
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

LANES         = 16
FRAME         = 64
FILL          = 128
SAMPLE_CYCLES = 9

ID           = 0x000
CTRL         = 0x001
STATUS       = 0x002
CORR_CFG     = 0x003
GROWTH_CFG   = 0x004
RISE_FLOOR   = 0x005
GAIN_LIMITS  = 0x006
GAIN_STEPS   = 0x007
GAIN_RELEASE = 0x008
MARGIN_MIN   = 0x009
GAIN         = 0x00A
ISOLATION    = 0x00B
MARGIN       = 0x00C
ECHO         = 0x00D
FRAMES       = 0x00E
TOTAL_I      = 0x100
TOTAL_Q      = 0x180
AVG          = 0x200

PROBE_EN  = 1
GROWTH_EN = 2
GAIN_EN   = 4
HOLD      = 8

RESET_CORR_CFG     = 0x00000064
RESET_GAIN_RELEASE = 480

# Register effects that an access must stay clear of. An access lands in the
# design between its first and third sample period. A frame's effects land
# between 20 and 47 periods after its last sample. An integration's swap
# follows its last drain by up to 5 periods, and its estimate lands between
# 10 and 40 periods after the swap, where the model publishes it.
REACH           = 3
FRAME_FIRST     = 20
FRAME_LAST      = 47
ESTIMATE_SPREAD = 30

# Sample periods between accesses inside the sample stream. A memory read
# waits for the engines' own cycles first, up to 4*LANES + 132 cycles.
SPACING        = 12
SPACING_MEMORY = 30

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
        self.new_model()

    # ------------------------------------------------------------------------
    # Models
    # ------------------------------------------------------------------------

    def new_model(self):
        self.model       = Odc(LANES)
        self.slot_sample = 0
        self.slot_base   = 0
        self.tx_index    = 0
        self.tx_hash     = FNV_OFFSET
        self.tx_count    = 0
        self.checks      = []
        self.frame_ends  = {}
        self.controls    = [(0, 0)]
        self.last_gain   = 0
        self.probe_blind = False

    def gain_enabled_at(self, time):
        control = 0
        for start, value in self.controls:
            if start <= time:
                control = value
        return control & GAIN_EN

    def retire_model(self, reset_time=None):
        model     = self.model
        decisions = model.decisions
        if reset_time is not None:
            for end in self.frame_ends:
                if reset_time - 5 <= end + DECISION_SAMPLES <= reset_time + 9:
                    raise CaseError(f"{self.name}: frame ending at {end} is decided near the core reset")
            decisions = [decision for decision in decisions if decision["sample"] < reset_time]
        elif len(decisions) != len(self.frame_ends):
            raise CaseError(f"{self.name}: {len(self.frame_ends)} frames but {len(decisions)} decisions")

        # register effects near an access
        estimates = model.estimates
        for time, kinds, what, own in self.checks:
            if "frame" in kinds:
                for end in self.frame_ends:
                    if end + FRAME_FIRST - REACH <= time <= end + FRAME_LAST:
                        raise CaseError(f"{self.name}: {what} at {time} meets the frame ending at {end}")
            if "estimate" in kinds:
                for estimate in estimates:
                    published = estimate["sample"]
                    if own is not None and abs(published - own) <= 2:
                        continue
                    if published - ESTIMATE_SAMPLES - REACH <= time <= published + 2:
                        raise CaseError(f"{self.name}: {what} at {time} meets the estimate at {published}")

        # estimates that could land on either side of a decision
        for decision in decisions:
            if not self.gain_enabled_at(decision["sample"]):
                continue
            for estimate in estimates:
                if estimate["sample"] - ESTIMATE_SPREAD <= decision["sample"] < estimate["sample"]:
                    raise CaseError(f"{self.name}: decision at {decision['sample']} meets the estimate "
                                    f"at {estimate['sample']}")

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
        magnitude = 0 if db_below is None else echo_gain(db_below)
        gain_i    = round(magnitude * math.cos(angle))
        gain_q    = round(magnitude * math.sin(angle))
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
        self.emit(OP_ECHO, (gain_i & 0xFFFF) << 32 | (gain_q & 0xFFFF) << 16 | delay, comment)

    # ------------------------------------------------------------------------
    # Sample periods
    # ------------------------------------------------------------------------

    def history(self, index):
        position = self.slot_base + index
        if position < len(self.model.tx_out):
            return self.model.tx_out[position]
        return (0, 0)

    def run(self, count):
        if count <= 0:
            return
        last = self.records[-1] if self.records else None
        if last and last[0] >> 56 == OP_RUN and last[1] == "":
            last[0] += count
        else:
            self.emit(OP_RUN, count)
        for _ in range(count):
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
            if self.probe_blind and in_slot and model.probe_en and not self.probe_silent():
                raise CaseError(f"{self.name}: probe sequence not known after an enable change in a slot")
            if not self.in_reset:
                model.step(*sample, 1 if in_slot else 0)
                if in_slot and self.slot_sample % FRAME == FRAME - 1:
                    self.frame_ends[model.time - 1] = self.periods
            if in_slot:
                self.slot_sample += 1
        else:
            self.slot_open = False
            if not self.in_reset:
                model.idle(1)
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

    def note_access(self, kinds, what, memory=False, own=None):
        if self.mode_valid:
            if self.periods < self.next_access:
                raise CaseError(f"{self.name}: {what} follows the previous access too closely")
            if "grid" in kinds and self.mode_slot and self.slot_sample % 16 >= 14:
                raise CaseError(f"{self.name}: {what} at slot sample {self.slot_sample} meets a window edge")
        self.next_access = self.periods + (SPACING_MEMORY if memory else SPACING)
        if kinds:
            self.checks.append((self.model.time, kinds, what, own))

    def probe_silent(self):
        stream = self.stream
        model  = self.model
        return (model.probe_level_active == 0 and model.probe_level == 0 and stream.res_noise_bits == 0
                and stream.echo_gain_i == 0 and stream.echo_gain_q == 0)

    def probe_change_in_slot(self, what):
        # The change lands one to three samples after the write, so the
        # probe's sequence is known no longer and the injection may start or
        # stop on either side. Both only stay hidden at level 0 with a silent
        # residual, and the running integration must not end in that span.
        if not self.probe_silent():
            raise CaseError(f"{self.name}: {what} changes the probe enable in a slot with a probe or residual")
        model = self.model
        if model.running:
            width = 1 << model.active["w_log2"]
            count = (1 << model.active["n_log2"]) * model.windows_per_sweep
            last  = model.window_start + (count - model.window_index) * width - 1
            if self.slot_sample - 1 <= last <= self.slot_sample + 3:
                raise CaseError(f"{self.name}: {what} meets the integration ending at slot sample {last}")
        self.probe_blind = True

    # The model takes a write from the sample after the one in whose period
    # it is made, and with lands=2 from the sample after that, which is where
    # a write made in the sample stream takes effect in the design (see
    # gain_at_boundary).
    def write(self, address, data, comment="", checks=None, lands=1):
        what = f"write 0x{address:03x}"
        own  = None
        if address == CTRL:
            if self.mode_slot and (data ^ self.model.read(CTRL)) & PROBE_EN:
                self.probe_change_in_slot(what)

            # the estimate that a released hold starts is the write's own
            if self.model.read(CTRL) & HOLD and not data & HOLD:
                own = self.model.time + 1 + ESTIMATE_SAMPLES
        if checks is None:
            checks = WRITE_CHECKS.get(address, ())
        self.note_access(checks, what, own=own)
        self.emit(OP_WRITE, address << 32 | data & MASK32, comment or what)

        def apply():
            self.model.write(address, data)
            if address == CTRL:
                self.controls.append((self.model.time, data))

        self.pending.append((self.periods + lands, apply))

    def read(self, address, mask=MASK32, comment=""):
        what = f"read 0x{address:03x}"
        self.note_access(read_checks(address), what, address >= TOTAL_I)
        self.set_mask(mask)
        record = self.emit(OP_READ, address << 32, comment or what)

        def apply():
            value = self.model.read(address)
            if value is None:
                raise CaseError(f"{self.name}: {what} of undefined contents")
            record[0] |= value & MASK32

        self.pending.append((self.periods + 1, apply))
        return record

    def sync(self):
        if self.mode_valid:
            raise CaseError("sync inside the sample stream")
        self.settle()
        self.emit(OP_SYNC, 0, "wait for the register port")
        self.syncs += 1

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

    def reset_core(self, trigger, delay_ns):
        self.settle()
        self.check_tx()
        self.emit(OP_RESET, delay_ns << 16 | trigger << 8, f"core reset, trigger {trigger}, {delay_ns} ns")
        self.retire_model(reset_time=self.model.time)
        self.in_reset = True

    def release_core(self):
        self.emit(OP_RELEASE, 0, "core reset ends")
        self.periods += 1
        self.in_reset  = False
        self.new_model()
        self.slot_open = self.mode_slot

    def reset_cfg(self, trigger, delay_ns, duration_ns):
        self.emit(OP_RESET, duration_ns << 32 | delay_ns << 16 | trigger << 8 | 1,
                  f"cfg reset, trigger {trigger}, {delay_ns} ns")

    def test_mode(self, value):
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

        cycles   = (self.periods + 400 * self.syncs) * SAMPLE_CYCLES
        watchdog = cycles * 3 // 2 + 20000
        path = os.path.join(HERE, f"{self.name}.hex")
        with open(path, "w") as output:
            output.write(f"// {self.name}.hex : generated by make_cases.py, do not edit\n")
            output.write(f"{MAGIC:04x}{LANES:02x}00{watchdog:08x}  // magic, lanes, watchdog cycles\n")
            output.write(f"{len(self.decisions):08x}{len(self.records):08x}  // decisions, records\n")
            for word, comment in self.records:
                output.write(f"{word:016x}" + (f"  // {comment}\n" if comment else "\n"))
            for word, comment in self.decisions:
                output.write(f"{word:016x}  // {comment}\n")
        print(f"{self.name:12s} {self.periods:7d} periods {len(self.records):6d} records "
              f"{len(self.decisions):5d} decisions")


def write_cosine():
    with open(os.path.join(HERE, "cosine.hex"), "w") as output:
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
    case = Case(name)
    case.seed(seed)
    case.idle(4)
    case.read(ID)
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
    # inside an integration and at the end of the one it restarts
    case.tone(3, 2000)
    case.noise(8, 5)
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
# slot drops the half-done totals and starts a new integration at m = 128,
# as it does after a GAIN write between slots. One integration of N = 2 and
# W = 64 takes 1,024 samples, so one that ran on would complete at m = 639
# with the old gain word instead of at m = 1151.
GAP_LAGS = (9, 40)


def check_half_done(case, what):
    model = case.model
    count = (1 << model.active["n_log2"]) * model.windows_per_sweep
    if not (model.running and model.window_index == count // 2):
        raise CaseError(f"{case.name}: {what} does not end halfway through an integration")


def check_abandoned(case, what):
    if case.model.running:
        raise CaseError(f"{case.name}: {what} between slots leaves the integration running")


def slot_after_change(case):
    count  = estimates_done(case)
    opened = case.model.time
    case.slot(FILL + 9 * FRAME)
    read_quiet(case, STATUS)
    if estimates_done(case) != count:
        raise CaseError(f"{case.name}: an estimate comes before m = 1151")
    slot_until_estimate(case, 1)
    if case.model.estimates[-1]["start_sample"] != opened + FILL:
        raise CaseError(f"{case.name}: the integration after the gap does not start at m = 128")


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

    # a 6 dB step in the slot's last frame rises
    first = case.periods
    case.slot(FILL + 7 * FRAME)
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

    # GAIN write between slots
    case.configure((GAIN, 0x01F0))
    check_abandoned(case, "the GAIN write")
    slot_after_change(case)
    end_slot(case)
    read_gap_results(case)
    case.intent(FLAG_NO_DOWN, after, case.periods)


def frame_quiet(sample):
    return not FRAME_FIRST - REACH <= (sample + 1) % FRAME <= FRAME_LAST


# A write made at the start of the period of slot sample s always lands
# between the valids of samples s + 1 and s + 2, because the handshake
# takes 15 to 21 core cycles from there. Made ahead samples before boundary
# b, it lands just before b (ahead 2) or just after it (ahead 1), and either
# way the window that starts at b is discarded and the next integration
# starts at b + W. A write that takes effect on the very edge that samples
# b's valid cannot be placed, for the same reason. Inside an integration the
# boundary is taken where the restarted one ends clear of frame decisions.
# At the end of an integration it lands in the final drain, which must
# complete, so only frames are kept clear.
def gain_at_boundary(case, value, ahead, final):
    model = case.model

    def ready():
        if not model.running or not case.quiet(grid=False):
            return False
        width = 1 << model.active["w_log2"]
        count = (1 << model.active["n_log2"]) * model.windows_per_sweep
        last  = model.window_start + (count - model.window_index) * width - 1
        if final:
            return case.slot_sample + ahead == last + 1
        published = model.estimates[-1]["sample"] if model.estimates else -1
        return ((case.slot_sample + ahead - model.window_start) % width == 0
                and case.slot_sample + ahead <= last
                and frame_quiet(case.slot_sample + width * (count + 1))
                and not any(event[1] == EVENT_ESTIMATE for event in model.events)
                and published + 2 < model.time)

    case.run_until(ready, limit=4 * SLOT)
    running  = model.active
    boundary = model.time + ahead + (1 << model.w_log2)
    case.write(GAIN, value, checks=("frame",) if final else ("frame", "estimate"), lands=2)
    case.run_until(lambda: model.running and model.active is not running)
    if model.active["start_sample"] != boundary or ("end_sample" in running) != final:
        raise CaseError(f"{case.name}: GAIN write before {boundary} restarts at {model.active['start_sample']}")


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
# beyond the bench's time budget. The last two corners drive the isolation
# below 0 and above 65,535, where it is clamped.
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


def slots_until_estimate(case):
    target = estimates_done(case) + 1
    while estimates_done(case) < target:
        case.slot(1)
        case.run_until(lambda: estimates_done(case) >= target or case.slot_sample >= SLOT)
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
def check_saturation(case):
    model    = case.model
    estimate = model.estimates[-1]
    shift    = estimate["n_log2"] + estimate["w_log2"] - 6
    totals   = sum(model.totals[model.finished_half], [])
    rounded  = [round_half_up(total, shift) for total in totals]
    values   = [saturate(value, 16) for value in rounded]
    beyond   = [index for index, value in enumerate(rounded) if value != values[index]]
    if beyond != [LONG_LAG, 128 + LONG_LAG] or not rounded[LONG_LAG] < 0 < rounded[128 + LONG_LAG]:
        raise CaseError(f"{case.name}: totals {beyond} saturate, where I and Q of lag {LONG_LAG} should")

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
    case = open_case("margin_long", 0x93BD04CF)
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
    case.to_quiet()
    case.write(CORR_CFG, corr_cfg(1, 7, 180))
    slot_until_estimate(case, 2)
    read_quiet(case, ISOLATION, MARGIN, ECHO)
    case.to_quiet()
    case.write(CORR_CFG, corr_cfg(0, 6, 90))
    case.run(5 * FRAME)
    case.to_quiet()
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
# the swap and at least twelve samples ahead of the estimator's result.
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
    case.to_quiet()
    case.write(CORR_CFG, corr_cfg(1, 5, 255))
    gain_during_estimate(case, 0x03A0)
    check_estimate(case, 1, 5, 64, 0x0340, False)
    read_quiet(case, ISOLATION, MARGIN, ECHO, STATUS)

    case.run(3 * FRAME)
    case.to_quiet()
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


CASES = {
    "workload":    case_workload,
    "idle":        case_idle,
    "reset_core":  case_reset_core,
    "reset_cfg":   case_reset_cfg,
    "slot_edge":   case_slot_edge,
    "settle":      case_settle,
    "margin":      case_margin,
    "margin_long": case_margin_long,
    "echo_change": case_echo_change,
    "steady_tone": case_steady_tone,
    "profile":     case_profile,
    "growth":      case_growth,
}


def main(arguments):
    global LANES
    if arguments[:1] == ["--lanes"]:
        LANES     = int(arguments[1])
        arguments = arguments[2:]
    write_cosine()
    for name in arguments or CASES:
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
