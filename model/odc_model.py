# ============================================================================
# odc_model.py : bit-exact sample-level reference model of odc
# ============================================================================

import heapq
from operator import mul

from odc_arith import (Fft, Growth, ProbeGenerator, bin_power, estimate_isolation,
                       fits_signed, saturate)


# ----------------------------------------------------------------------------
# Timing rules
# ----------------------------------------------------------------------------

# Time is the global sample index, with a sample every 9 cycles at
# 138.24 MHz or every 10 at 153.6 MHz. Every effect of a frame (averages,
# rise test, gain decision, restart) takes place at the first sample whose
# valid comes GAIN_REACH_CYCLES or more after the frame's last valid, which
# is 41 samples after the frame's last sample at 9 cycles and 37 at 10.
#
# An estimate is published after the swap of its integration, which is the
# last window's end sample unless hold delays it. The design's estimate
# lands 185 to 260 cycles after that sample's valid at 16 lanes (the final
# drain and the estimator), and the model allows ESTIMATE_CYCLES for it and
# publishes at the latest, 40 samples after the swap at 9 cycles and 36 at 10.
SAMPLE_CYCLES     = 9
CADENCES          = (9, 10)
GAIN_REACH_CYCLES = 367
ESTIMATE_CYCLES   = (90, 360)
FILL_SAMPLES      = 128
FRAME_SAMPLES     = 64


def check_cadence(sample_cycles):
    if sample_cycles not in CADENCES:
        raise ValueError("sample_cycles must be 9 or 10")


def decision_samples(sample_cycles=SAMPLE_CYCLES):
    """Samples from a frame's last sample to the one its decision reaches."""
    check_cadence(sample_cycles)
    return -(-GAIN_REACH_CYCLES // sample_cycles)


def estimate_span(sample_cycles=SAMPLE_CYCLES):
    """First and last sample after the swap at which an estimate may land."""
    check_cadence(sample_cycles)
    first, last = ESTIMATE_CYCLES
    return -(-first // sample_cycles), last // sample_cycles


DECISION_SAMPLES = decision_samples()
ESTIMATE_SAMPLES = estimate_span()[1]

# events due at one sample run in this order
EVENT_ESTIMATE = 0
EVENT_DECISION = 1


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_ID            = 0x000
ADDRESS_CTRL          = 0x001
ADDRESS_STATUS        = 0x002
ADDRESS_CORR_CFG      = 0x003
ADDRESS_GROWTH_CFG    = 0x004
ADDRESS_RISE_FLOOR    = 0x005
ADDRESS_GAIN_LIMITS   = 0x006
ADDRESS_GAIN_STEPS    = 0x007
ADDRESS_GAIN_RELEASE  = 0x008
ADDRESS_MARGIN_MIN    = 0x009
ADDRESS_GAIN          = 0x00A
ADDRESS_ISOLATION     = 0x00B
ADDRESS_MARGIN        = 0x00C
ADDRESS_ECHO          = 0x00D
ADDRESS_FRAMES        = 0x00E
ADDRESS_MBIST_CTRL    = 0x010
ADDRESS_MBIST_STATUS  = 0x011
ADDRESS_MBIST_FAIL    = 0x012
ADDRESS_MBIST_BITS    = 0x013
ADDRESS_MBIST_BITS_HI = 0x014
ADDRESS_MBIST_CYCLES  = 0x015
ADDRESS_CONFIG        = 0x020
ADDRESS_TOTAL_I       = 0x100
ADDRESS_TOTAL_Q       = 0x180
ADDRESS_AVG           = 0x200
ADDRESS_AVG_END       = 0x280
ADDRESS_SPACE         = 0x400

# Version code of this release in the ID word (specification, section 11.3)
VERSION_CODE = 0x18
IDENTITY     = 0x0DC1 << 16 | VERSION_CODE << 8

# The derivative and the 153.6 MHz speed grade name themselves in CONFIG by
# their strip size (0 for 256 words) and cycles a sample (0 for 9), with a
# revision code of their own. The reference configuration leaves 0x020
# unmapped.
STRIP_SIZES         = (256, 64)
DERIVATIVE_REVISION = 0x01
GRADE_REVISION      = 0x01


def config_word(strip_words=256, sample_cycles=SAMPLE_CYCLES):
    """CONFIG register of a configuration."""
    if strip_words not in STRIP_SIZES:
        raise ValueError("strip_words must be 256 or 64")
    check_cadence(sample_cycles)
    if strip_words == 256 and sample_cycles == SAMPLE_CYCLES:
        return 0
    if sample_cycles == SAMPLE_CYCLES:
        return DERIVATIVE_REVISION << 8 | strip_words
    strip_field = 0 if strip_words == 256 else strip_words
    return sample_cycles << 16 | GRADE_REVISION << 8 | strip_field


# ----------------------------------------------------------------------------
# Memory test
# ----------------------------------------------------------------------------

# totals I, totals Q, strip 0, strip 1, averages
MEMORY_WORDS = (256, 256, 256, 256, 64)
STRIPS       = 0b01100
SELECT_ALL   = 0b11111
START        = 1 << 8

# Each element waits for every selected memory, so the passes that all
# memories run take 25 cycles per word of the largest selected one in 16
# elements, and the strips' own passes 29 per word in 19.
SHARED_CYCLES_PER_WORD = 25
STRIP_CYCLES_PER_WORD  = 29
SHARED_ELEMENTS        = 16
STRIP_ELEMENTS         = 19

# Element starts and the enable switching come on top. Until their cycles
# are measured, a test may take up to TEST_OVERHEAD_LIMIT cycles more.
ELEMENT_CYCLES      = None
SWITCH_CYCLES       = None
TEST_OVERHEAD_LIMIT = 512

# address, pass and port of a failure under test_mode
BLIND_FAIL_FIELDS = 0x000170FF

# Passes in their order: phase, elements, accesses per word and the
# memories that run it. The 64x32 strip macro has no bit mask, so the
# derivative's strips skip both bit-mask passes, and a pass that no selected
# memory runs is skipped whole.
PASSES = (
    (0, 6, 10, "all"),
    (1, 6, 10, "all"),
    (2, 4, 5,  "masked"),
    (3, 6, 10, "strips"),
    (4, 6, 10, "strips"),
    (5, 4, 5,  "masked strips"),
    (6, 3, 4,  "strips"),
)

# The measured length of an element is its accesses and four cycles more,
# and the switching of the test pins adds two cycles to a test.
DERIVATIVE_ELEMENT_CYCLES = 4
DERIVATIVE_SWITCH_CYCLES  = 2


def memory_words(strip_words=256):
    """Words of each memory in a configuration."""
    if strip_words not in STRIP_SIZES:
        raise ValueError("strip_words must be 256 or 64")
    return (256, 256, strip_words, strip_words, 64)


def address_bits(index, strip_words=256):
    """Width of a memory's failure address."""
    return (memory_words(strip_words)[index] - 1).bit_length()


def failure_word(index, port, phase, element, address, strip_words=256):
    """MBIST_FAIL of a first failure."""
    if not 0 <= address < 1 << address_bits(index, strip_words):
        raise ValueError(f"address {address} outside memory {index}")
    return index << 20 | port << 16 | phase << 12 | element << 8 | address


def test_passes(select, strip_words=256):
    """Phase, elements and words per element of every pass that runs."""
    words   = memory_words(strip_words)
    masked  = range(5) if strip_words == 256 else (0, 1, 4)
    members = {
        "all":           range(5),
        "masked":        masked,
        "strips":        (2, 3),
        "masked strips": [index for index in (2, 3) if index in masked],
    }
    passes = []
    for phase, elements, accesses, group in PASSES:
        taking = [words[index] for index in members[group] if select >> index & 1]
        if taking:
            passes.append((phase, elements, accesses * max(taking)))
    return passes


def test_word_cycles(select, strip_words=256):
    """Cycles of the test's reads and writes alone."""
    return sum(cycles for _, _, cycles in test_passes(select, strip_words))


def test_length(select, strip_words=256):
    """Core cycles from an accepted start to done, by the measured rule."""
    elements = sum(count for _, count, _ in test_passes(select, strip_words))
    return (test_word_cycles(select, strip_words) + DERIVATIVE_ELEMENT_CYCLES * elements
            + DERIVATIVE_SWITCH_CYCLES)


def test_phase_spans(select, strip_words=256):
    """First and last cycle of each pass, counted from the accepting edge."""
    spans = []
    cycle = DERIVATIVE_SWITCH_CYCLES // 2
    for phase, elements, cycles in test_passes(select, strip_words):
        length = cycles + DERIVATIVE_ELEMENT_CYCLES * elements
        spans.append((phase, cycle, cycle + length - 1))
        cycle += length
    return spans


def test_cycle_bounds(select, strip_words=256):
    """Least and most core cycles from an accepted start to done."""
    # The reference configuration's cases were written with the bound, and
    # the derivative's take the length exactly.
    if strip_words != 256:
        cycles = test_length(select, strip_words)
        return cycles, cycles
    cycles = test_word_cycles(select)
    if ELEMENT_CYCLES is None or SWITCH_CYCLES is None:
        return cycles, cycles + TEST_OVERHEAD_LIMIT
    elements = SHARED_ELEMENTS + (STRIP_ELEMENTS if select & STRIPS else 0)
    cycles  += ELEMENT_CYCLES * elements + SWITCH_CYCLES
    return cycles, cycles


def last_test_read(index):
    """Output word of a memory after a whole test: the bit-mask pass's last
    read, or on a strip the cross-port pass's r1 at its last, odd address
    on port A, in either configuration."""
    if index in (2, 3):
        return 0xAAAAAAAA
    return 0x5555555555555555 if index == 4 else 0x55555555


class Odc:
    def __init__(self, lanes=16, strip_words=256, sample_cycles=SAMPLE_CYCLES):
        if lanes not in (8, 16, 32):
            raise ValueError("lanes must be 8, 16 or 32")
        if strip_words not in STRIP_SIZES:
            raise ValueError("strip_words must be 256 or 64")
        self.lanes             = lanes
        self.strip_words       = strip_words
        self.sample_cycles     = sample_cycles
        self.decision_samples  = decision_samples(sample_cycles)
        self.estimate_samples  = estimate_span(sample_cycles)[1]
        self.windows_per_sweep = 128 // lanes

        # Time, logs and frame numbers run on through a core reset.
        self.time         = 0
        self.tx_out       = []
        self.decisions    = []
        self.estimates    = []
        self.frame_number = 0
        self.test_mode    = False
        self.reset()

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------

    def reset(self):
        """Core reset of registers, engines and work in flight."""
        # configuration
        self.probe_en       = 0
        self.growth_en      = 0
        self.gain_en        = 0
        self.hold           = 0
        self.n_log2         = 4
        self.w_log2         = 6
        self.probe_level    = 0
        self.short_shift    = 2
        self.long_shift     = 8
        self.rise_ratio     = 0x30
        self.settle_frames  = 16
        self.rise_floor     = 256
        self.gain_min       = 0
        self.gain_max       = 0xFFFF
        self.step_down      = 48
        self.step_up        = 8
        self.release_frames = 480
        self.margin_min     = 160

        # gain controller, and the word at the port that the gain stage applies
        self.gain                = 0
        self.gain_applied        = 0
        self.write_pending       = False
        self.frames_since_change = 0
        self.fresh_since_change  = False
        self.gain_changes        = 0
        self.frames_count        = 0

        # probe: the enable and level that the last sample was sent with
        self.generator          = ProbeGenerator()
        self.probe_level_active = 0
        self.probe_sent         = (0, 0)

        # slot, a slot in progress restarts at sample 0
        self.in_slot       = False
        self.slot_sample   = 0
        self.residual_i    = []
        self.residual_q    = []
        self.probe_a       = []
        self.probe_b       = []
        self.frame_samples = []

        # correlator
        self.running       = False
        self.waiting       = False
        self.settled       = 0
        self.window_start  = FILL_SAMPLES
        self.window_index  = 0
        self.active        = None
        self.totals        = [[[0] * 128, [0] * 128], [[0] * 128, [0] * 128]]
        self.active_half   = 0
        self.finished_half = None

        # estimator
        self.isolation         = 0
        self.iso_valid         = False
        self.zero_energy       = False
        self.no_level          = False
        self.echo_db16         = 0
        self.integrations_done = 0

        # growth
        self.fft       = Fft()
        self.growth    = Growth()
        self.avg_latch = 0

        # events in flight
        self.events   = []
        self.sequence = 0

        # memory test
        self.test_select       = SELECT_ALL
        self.test_busy         = False
        self.test_done         = False
        self.test_refused      = False
        self.test_ctrl_ignored = False
        self.test_cycles       = 0
        self.test_start        = None
        self.test_running      = None
        self.test_fail_mem     = 0
        self.test_fail_word    = 0
        self.test_fail_bits    = 0
        self.test_blind        = False

        # Output words that the memories hold from their last read, where
        # known. Any work of the engines makes them unknown.
        self.held = {}

    # ------------------------------------------------------------------------
    # Sample stream
    # ------------------------------------------------------------------------

    def step(self, tx_i, tx_q, res_i, res_q, slot):
        """One sample period, slot being tx_in_slot in the valid cycle."""
        self._test_timeout(self.time)
        if not slot:
            self.idle(1)
            return
        for value in (tx_i, tx_q, res_i, res_q):
            if not -8192 <= value <= 8191:
                raise ValueError(f"sample {value} leaves 14 bits")

        now = self.time
        self.held = {}
        if not self.in_slot:
            self._open_slot()
        sample = self.slot_sample

        # Estimates and decisions due now. A decision reaches the correlator
        # between the previous sample and this one: a restart discards the
        # window that holds this sample, and this sample is the first sent
        # with the new gain.
        self._run_events(now + 1)

        # The probe is sent at the running integration's level, and between
        # integrations at the level of CORR_CFG. A change of the enable or of
        # that level counts the samples sent with the same setting from this
        # sample on again.
        level = self.active["level"] if self.running else self.probe_level
        sent  = (self.probe_en, level)
        if sent != self.probe_sent:
            self.probe_sent = sent
            self.settled    = 0
        self.probe_level_active = level

        # Integration start, on the grid of the present window length, once
        # the FILL_SAMPLES samples before this one were all sent with the
        # present probe setting and gain
        if (not self.running and not self.waiting and self.probe_en
                and sample >= FILL_SAMPLES and self.settled >= FILL_SAMPLES):
            if (sample - FILL_SAMPLES) % (1 << self.w_log2) == 0:
                self._start_integration(sample)

        # probe and transmit
        if self.probe_en:
            sign_i, sign_q = self.generator.advance()
            out_i = saturate(tx_i - level if sign_i else tx_i + level, 14)
            out_q = saturate(tx_q - level if sign_q else tx_q + level, 14)
        else:
            sign_i, sign_q = 0, 0
            out_i, out_q   = tx_i, tx_q
        self.tx_out.append((out_i, out_q))

        # delay line and frame
        self.probe_a.append(-1 if sign_i else 1)
        self.probe_b.append(-1 if sign_q else 1)
        self.residual_i.append(res_i)
        self.residual_q.append(res_q)
        if not self.test_busy:
            self.frame_samples.append((tx_i, tx_q))

        self.settled = min(self.settled + 1, FILL_SAMPLES)

        # window end
        if self.running and sample == self.window_start + (1 << self.active["w_log2"]) - 1:
            self._end_window(now, sample)

        # frame end
        if len(self.frame_samples) == FRAME_SAMPLES:
            spectrum = self.fft.transform(self.frame_samples)
            self._schedule(now + self.decision_samples, EVENT_DECISION,
                           {"end_sample": now, "spectrum": spectrum})
            self.frame_samples = []

        self.slot_sample += 1
        self.time        += 1

    def idle(self, count=1):
        """Sample periods with no valid sample."""
        if count < 0:
            raise ValueError("negative idle count")
        if count == 0:
            return
        if self.in_slot:
            self._close_slot()
        self._run_events(self.time + count)
        self.time += count
        self._test_timeout(self.time)

    def _open_slot(self):
        self.in_slot       = True
        self.slot_sample   = 0
        self.settled       = 0
        self.residual_i    = []
        self.residual_q    = []
        self.probe_a       = []
        self.probe_b       = []
        self.frame_samples = []

    def _close_slot(self):
        # cut window repeats from the fill boundary
        self.in_slot       = False
        self.window_start  = FILL_SAMPLES
        self.frame_samples = []

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def _schedule(self, time, kind, payload):
        heapq.heappush(self.events, (time, kind, self.sequence, payload))
        self.sequence += 1

    def _run_events(self, until):
        while self.events and self.events[0][0] < until:
            time, kind, _, payload = heapq.heappop(self.events)
            self.held = {}
            if kind == EVENT_ESTIMATE:
                self._publish_estimate(time, payload)
            else:
                self._decide(time, payload)

    # ------------------------------------------------------------------------
    # Lag correlator
    # ------------------------------------------------------------------------

    def _start_integration(self, sample):
        self.running            = True
        self.window_start       = sample
        self.window_index       = 0
        self.active = {
            "n_log2":        self.n_log2,
            "w_log2":        self.w_log2,
            "level":         self.probe_level,
            "gain_at_start": self.gain_applied,
            "gain_changes":  self.gain_changes,
            "start_sample":  self.time,
        }

    def _abandon(self):
        self.running = False

    def _end_window(self, now, sample):
        integration = self.active
        start       = self.window_start
        stop        = sample + 1
        sweep       = self.window_index // self.windows_per_sweep
        first_lag   = (self.window_index % self.windows_per_sweep) * self.lanes
        totals_i, totals_q = self.totals[self.active_half]

        # lane partials
        residual_i = self.residual_i[start:stop]
        residual_q = self.residual_q[start:stop]
        for lag in range(first_lag, first_lag + self.lanes):
            probe_a = self.probe_a[start - lag:stop - lag]
            probe_b = self.probe_b[start - lag:stop - lag]
            partial_i = sum(map(mul, residual_i, probe_a)) + sum(map(mul, residual_q, probe_b))
            partial_q = sum(map(mul, residual_q, probe_a)) - sum(map(mul, residual_i, probe_b))
            if not (fits_signed(partial_i, 24) and fits_signed(partial_q, 24)):
                raise OverflowError(f"lag {lag} partial leaves 24 bits")

            # first sweep writes, later sweeps add
            if sweep == 0:
                totals_i[lag] = partial_i
                totals_q[lag] = partial_q
            else:
                totals_i[lag] += partial_i
                totals_q[lag] += partial_q
            if not (fits_signed(totals_i[lag], 32) and fits_signed(totals_q[lag], 32)):
                raise OverflowError(f"lag {lag} total leaves 32 bits")

        self.window_index += 1
        self.window_start  = stop

        # completion
        if self.window_index == (1 << integration["n_log2"]) * self.windows_per_sweep:
            self.running = False
            integration["end_sample"] = now
            if self.hold:
                self.waiting = True
            else:
                self._swap(now)

    def _swap(self, time):
        integration        = self.active
        self.finished_half = self.active_half
        self.active_half  ^= 1

        totals_i, totals_q = self.totals[self.finished_half]
        result = estimate_isolation(totals_i, totals_q, integration["n_log2"],
                                    integration["w_log2"], integration["level"],
                                    integration["gain_at_start"])
        result.update(integration)
        self._schedule(time + self.estimate_samples, EVENT_ESTIMATE, result)

    # ------------------------------------------------------------------------
    # Isolation estimator
    # ------------------------------------------------------------------------

    def _publish_estimate(self, time, result):
        fresh = result["gain_changes"] == self.gain_changes

        self.echo_db16   = result["echo_db16"]
        self.zero_energy = result["zero_energy"]
        self.no_level    = result["no_level"]
        if result["isolation"] is not None:
            self.isolation = result["isolation"]
            self.iso_valid = True
        self.integrations_done = (self.integrations_done + 1) & 0xFFFF
        if fresh:
            self.fresh_since_change = True

        self.estimates.append({
            "sample":        time,
            "start_sample":  result["start_sample"],
            "end_sample":    result["end_sample"],
            "n_log2":        result["n_log2"],
            "w_log2":        result["w_log2"],
            "level":         result["level"],
            "gain_at_start": result["gain_at_start"],
            "energy":        result["energy"],
            "isolation":     self.isolation,
            "iso_valid":     self.iso_valid,
            "zero_energy":   self.zero_energy,
            "no_level":      self.no_level,
            "echo_db16":     self.echo_db16,
            "fresh":         fresh,
        })

    # ------------------------------------------------------------------------
    # Growth and gain decision
    # ------------------------------------------------------------------------

    def _decide(self, time, frame):
        # averages and rise test
        rise_any = False
        if self.growth_en:
            powers   = [bin_power(re, im) for re, im in frame["spectrum"]]
            rise_any = self.growth.update(powers, self.short_shift, self.long_shift,
                                          self.rise_ratio, self.rise_floor,
                                          self.settle_frames)

        # trigger and release
        low_margin = self.iso_valid and self.gain > self.isolation - self.margin_min
        trigger    = rise_any or low_margin
        release_ok = (self.frames_since_change >= self.release_frames
                      and self.fresh_since_change)

        # gain step with clamp
        gain = self.gain
        if self.gain_en:
            if trigger:
                if gain < self.gain_min + self.step_down:
                    gain = self.gain_min
                else:
                    gain = gain - self.step_down
            elif release_ok:
                if gain > self.gain_max - self.step_up:
                    gain = self.gain_max
                else:
                    gain = gain + self.step_up

        # The counter holds the decisions before this one, so it is compared
        # first and advanced after. A written word reaches the port with this
        # decision, which counts it as a change even where the word stays.
        if gain != self.gain or self.write_pending:
            self.gain = gain
            self._gain_changed()
        else:
            self.frames_since_change = min(self.frames_since_change + 1, 0xFFFF)
        self.write_pending = False
        self.gain_applied  = self.gain

        self.decisions.append({
            "frame":      self.frame_number,
            "end_sample": frame["end_sample"],
            "sample":     time,
            "gain":       self.gain,
            "rise_any":   rise_any,
            "low_margin": low_margin,
        })
        self.frame_number += 1
        self.frames_count  = (self.frames_count + 1) & 0xFFFFFFFF

    def _gain_changed(self):
        self.frames_since_change = 0
        self.fresh_since_change  = False
        self.gain_changes       += 1
        self._abandon()

        # The samples sent with the new gain are counted from the next
        # in-slot sample.
        self.settled = 0

    # ------------------------------------------------------------------------
    # Memory test
    # ------------------------------------------------------------------------

    def set_test_mode(self, value):
        """The test_mode pin, which keeps every memory out of its test pins."""
        if self.test_busy and bool(value) != self.test_mode:
            raise ValueError("test_mode changes during a memory test")
        self.test_mode = bool(value)

    def units_busy(self):
        """Work in flight in the correlator, FFT, growth or gain unit."""
        return bool(self.running or self.waiting or self.events or self.frame_samples)

    def _request_test(self, select):
        accepted = (select != 0 and not self.test_busy
                    and not (self.probe_en or self.growth_en or self.gain_en)
                    and not self.units_busy())
        if not accepted:
            self.test_refused = True
            return

        self.test_busy         = True
        self.test_done         = False
        self.test_refused      = False
        self.test_ctrl_ignored = False
        self.test_cycles       = 0
        self.test_start        = self.time
        self.test_running      = select
        self.test_fail_mem     = 0
        self.test_fail_word    = 0
        self.test_fail_bits    = 0
        self.test_blind        = self.test_mode

        # The test overwrites every selected memory, so none holds a result
        # until the function writes it again. Under test_mode it writes none.
        if self.test_mode:
            return
        if select & 0b00011:
            self.finished_half = None
        if select & 0b10000:
            self.growth.averages = None
            self.avg_latch       = None

    def test_end_bounds(self):
        """First and last sample time at which the running test may end."""
        low, high = test_cycle_bounds(self.test_running, self.strip_words)
        return (self.test_start + low // self.sample_cycles,
                self.test_start + -(-high // self.sample_cycles) + 1)

    def end_test(self, cycles=None):
        """The running test ends now, after cycles if they are known."""
        if not self.test_busy:
            return
        low, high = test_cycle_bounds(self.test_running, self.strip_words)
        self.test_busy     = False
        self.test_done     = True
        self.test_cycles   = cycles if cycles is not None else (low if low == high else None)
        self.frame_samples = []

        selected = [index for index in range(5) if self.test_running >> index & 1]
        if not self.test_blind:
            for index in selected:
                self.held[index] = last_test_read(index)
            return

        # With test_mode the reads return the word held at the outputs, which
        # cannot match both the r0 and the r1 reads of the first pass. Each
        # selected memory fails at address 0 of element 1 or, holding 0, of
        # element 2. The first of several is not known.
        self.test_fail_mem  = self.test_running
        self.test_fail_word = None
        self.test_fail_bits = None
        if len(selected) == 1 and selected[0] in self.held:
            index = selected[0]
            word  = self.held[index]
            ones  = (1 << (64 if index == 4 else 32)) - 1
            self.test_fail_word = failure_word(index, 0, 0, 1 if word else 2, 0, self.strip_words)
            self.test_fail_bits = word if word else ones

    def _test_timeout(self, time):
        if self.test_busy and time >= self.test_end_bounds()[1]:
            self.end_test()

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address, data):
        """Register write, in effect from the next sample."""
        if not 0 <= address < ADDRESS_SPACE:
            raise ValueError(f"address {address:#x} leaves 10 bits")
        data &= 0xFFFFFFFF

        # An enable written during a test is refused whole.
        if address == ADDRESS_CTRL and self.test_busy and data & 0x7:
            self.test_ctrl_ignored = True
            return

        if address == ADDRESS_MBIST_CTRL:
            self.test_select = data & SELECT_ALL
            if data & START:
                self._request_test(self.test_select)

        elif address == ADDRESS_CTRL:
            probe_en  = data & 1
            growth_en = (data >> 1) & 1
            gain_en   = (data >> 2) & 1
            hold      = (data >> 3) & 1

            # Clearing probe_en abandons the running integration because its
            # residual would no longer carry the probe.
            if self.probe_en and not probe_en:
                self._abandon()
            if growth_en and not self.growth_en:
                self.growth.seed_pending = True
            release = self.hold and not hold
            self.probe_en  = probe_en
            self.growth_en = growth_en
            self.gain_en   = gain_en
            self.hold      = hold

            # A swap released by hold counts from the sample before the write.
            if release and self.waiting:
                self.waiting = False
                self._swap(self.time - 1)

        elif address == ADDRESS_CORR_CFG:
            self.n_log2      = min(data & 0xF, 8)
            self.w_log2      = min(max((data >> 4) & 0xF, 4), 8)
            self.probe_level = (data >> 8) & 0xFF

        elif address == ADDRESS_GROWTH_CFG:
            self.short_shift   = min(data & 0x7, 4)
            self.long_shift    = min((data >> 4) & 0xF, 14)
            self.rise_ratio    = (data >> 8) & 0xFF
            self.settle_frames = (data >> 16) & 0xFF

        elif address == ADDRESS_RISE_FLOOR:
            self.rise_floor = data & 0x7FFFFF

        elif address == ADDRESS_GAIN_LIMITS:
            self.gain_min = data & 0xFFFF
            self.gain_max = data >> 16

        elif address == ADDRESS_GAIN_STEPS:
            self.step_down = data & 0xFFFF
            self.step_up   = data >> 16

        elif address == ADDRESS_GAIN_RELEASE:
            self.release_frames = data & 0xFFFF

        elif address == ADDRESS_MARGIN_MIN:
            self.margin_min = data & 0xFFFF

        # The integration in progress runs on, since the port keeps the old
        # word until the next decision shows the new one.
        elif address == ADDRESS_GAIN:
            self.gain                = data & 0xFFFF
            self.write_pending       = True
            self.frames_since_change = 0
            self.fresh_since_change  = False

    def read(self, address):
        """Register read of the present state, None for undefined memory."""
        if not 0 <= address < ADDRESS_SPACE:
            raise ValueError(f"address {address:#x} leaves 10 bits")

        if address == ADDRESS_ID:
            return IDENTITY | self.lanes
        if address == ADDRESS_CTRL:
            return self.probe_en | self.growth_en << 1 | self.gain_en << 2 | self.hold << 3
        if address == ADDRESS_STATUS:
            return (int(self.iso_valid)
                    | self.zero_energy << 1
                    | self.no_level << 2
                    | self.growth.settling << 3
                    | self.waiting << 4
                    | self.integrations_done << 16)
        if address == ADDRESS_CORR_CFG:
            return self.n_log2 | self.w_log2 << 4 | self.probe_level << 8
        if address == ADDRESS_GROWTH_CFG:
            return (self.short_shift
                    | self.long_shift << 4
                    | self.rise_ratio << 8
                    | self.settle_frames << 16)
        if address == ADDRESS_RISE_FLOOR:
            return self.rise_floor
        if address == ADDRESS_GAIN_LIMITS:
            return self.gain_min | self.gain_max << 16
        if address == ADDRESS_GAIN_STEPS:
            return self.step_down | self.step_up << 16
        if address == ADDRESS_GAIN_RELEASE:
            return self.release_frames
        if address == ADDRESS_MARGIN_MIN:
            return self.margin_min
        if address == ADDRESS_GAIN:
            return self.gain
        if address == ADDRESS_ISOLATION:
            return (self.isolation
                    | self.iso_valid << 16
                    | self.zero_energy << 17
                    | self.no_level << 18)
        if address == ADDRESS_MARGIN:
            if not self.iso_valid:
                return 0
            return (self.isolation - self.gain) & 0xFFFFFFFF
        if address == ADDRESS_ECHO:
            return self.echo_db16
        if address == ADDRESS_FRAMES:
            return self.frames_count
        if address == ADDRESS_CONFIG:
            return config_word(self.strip_words, self.sample_cycles)

        # Test status, the count unknown while a test runs
        if address == ADDRESS_MBIST_CTRL:
            return self.test_select
        if address == ADDRESS_MBIST_STATUS:
            return (int(self.test_busy)
                    | self.test_done << 1
                    | (self.test_fail_mem != 0) << 2
                    | self.test_refused << 3
                    | self.test_ctrl_ignored << 4
                    | self.test_fail_mem << 8)
        if address == ADDRESS_MBIST_CYCLES:
            return None if self.test_busy else self.test_cycles
        if address == ADDRESS_MBIST_FAIL:
            return self.test_fail_word
        if address in (ADDRESS_MBIST_BITS, ADDRESS_MBIST_BITS_HI):
            if self.test_fail_bits is None:
                return None
            return self.test_fail_bits >> (32 if address == ADDRESS_MBIST_BITS_HI else 0) & 0xFFFFFFFF

        # Totals and averages are not read during a test. An AVG_LOW read
        # still loads the latch with the high half of the 0 that it returns.
        if self.test_busy and ADDRESS_TOTAL_I <= address < ADDRESS_AVG_END:
            if address >= ADDRESS_AVG and not address & 1:
                self.avg_latch = 0
            return 0

        # Lag totals of the finished half. The other totals memory may be
        # read alongside.
        if ADDRESS_TOTAL_I <= address < ADDRESS_AVG:
            if self.finished_half is None:
                return None
            component = (address >> 7) & 1
            value     = self.totals[self.finished_half][component][address & 0x7F] & 0xFFFFFFFF
            self.held.pop(1 - component, None)
            self.held[component] = value
            return value

        # One latch serves every bin, so an odd address returns the high half
        # of the word whose low half was read last.
        if ADDRESS_AVG <= address < ADDRESS_AVG_END:
            if address & 1:
                return self.avg_latch
            word = self.growth.word((address >> 1) & 0x3F)
            if word is None:
                self.avg_latch = None
                return None
            self.avg_latch = word >> 32
            self.held[4]   = word
            return word & 0xFFFFFFFF

        return 0
