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

# Time is the global sample index. Every effect of a frame (averages, rise
# test, gain decision, restart) takes place DECISION_SAMPLES after the frame's
# last sample. An estimate is published ESTIMATE_SAMPLES after the swap of its
# integration, which is the last window's end sample unless hold delays it.
FILL_SAMPLES     = 128
FRAME_SAMPLES    = 64
DECISION_SAMPLES = 41
ESTIMATE_SAMPLES = 40

# events due at one sample run in this order
EVENT_ESTIMATE = 0
EVENT_DECISION = 1


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_ID           = 0x000
ADDRESS_CTRL         = 0x001
ADDRESS_STATUS       = 0x002
ADDRESS_CORR_CFG     = 0x003
ADDRESS_GROWTH_CFG   = 0x004
ADDRESS_RISE_FLOOR   = 0x005
ADDRESS_GAIN_LIMITS  = 0x006
ADDRESS_GAIN_STEPS   = 0x007
ADDRESS_GAIN_RELEASE = 0x008
ADDRESS_MARGIN_MIN   = 0x009
ADDRESS_GAIN         = 0x00A
ADDRESS_ISOLATION    = 0x00B
ADDRESS_MARGIN       = 0x00C
ADDRESS_ECHO         = 0x00D
ADDRESS_FRAMES       = 0x00E
ADDRESS_TOTAL_I      = 0x100
ADDRESS_TOTAL_Q      = 0x180
ADDRESS_AVG          = 0x200
ADDRESS_AVG_END      = 0x280
ADDRESS_SPACE        = 0x400

IDENTITY = 0x0DC1 << 16 | 0x01 << 8


class Odc:
    def __init__(self, lanes=16):
        if lanes not in (8, 16, 32):
            raise ValueError("lanes must be 8, 16 or 32")
        self.lanes             = lanes
        self.windows_per_sweep = 128 // lanes

        # Time, logs and frame numbers run on through a core reset.
        self.time         = 0
        self.tx_out       = []
        self.decisions    = []
        self.estimates    = []
        self.frame_number = 0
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

        # gain controller
        self.gain                = 0
        self.frames_since_change = 0
        self.fresh_since_change  = False
        self.gain_changes        = 0
        self.frames_count        = 0

        # probe
        self.generator          = ProbeGenerator()
        self.probe_level_active = 0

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

    # ------------------------------------------------------------------------
    # Sample stream
    # ------------------------------------------------------------------------

    def step(self, tx_i, tx_q, res_i, res_q, slot):
        """One sample period, slot being tx_in_slot in the valid cycle."""
        if not slot:
            self.idle(1)
            return
        for value in (tx_i, tx_q, res_i, res_q):
            if not -8192 <= value <= 8191:
                raise ValueError(f"sample {value} leaves 14 bits")

        now = self.time
        if not self.in_slot:
            self._open_slot()
        sample = self.slot_sample

        # integration start, on the grid of the present window length
        if not self.running and not self.waiting and self.probe_en and sample >= FILL_SAMPLES:
            if (sample - FILL_SAMPLES) % (1 << self.w_log2) == 0:
                self._start_integration(sample)

        # probe and transmit
        if self.probe_en:
            sign_i, sign_q = self.generator.advance()
            level = self.probe_level_active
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
        self.frame_samples.append((tx_i, tx_q))

        # A restart due now also discards the window that holds this sample,
        # even one that started here or ends here.
        self._run_events(now + 1)

        # window end
        if self.running and sample == self.window_start + (1 << self.active["w_log2"]) - 1:
            self._end_window(now, sample)

        # frame end
        if len(self.frame_samples) == FRAME_SAMPLES:
            spectrum = self.fft.transform(self.frame_samples)
            self._schedule(now + DECISION_SAMPLES, EVENT_DECISION,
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

    def _open_slot(self):
        self.in_slot       = True
        self.slot_sample   = 0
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
        self.probe_level_active = self.probe_level
        self.active = {
            "n_log2":        self.n_log2,
            "w_log2":        self.w_log2,
            "level":         self.probe_level,
            "gain_at_start": self.gain,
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
        self._schedule(time + ESTIMATE_SAMPLES, EVENT_ESTIMATE, result)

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
        # first and advanced after.
        if gain != self.gain:
            self.gain = gain
            self._gain_changed()
        else:
            self.frames_since_change = min(self.frames_since_change + 1, 0xFFFF)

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

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address, data):
        """Register write, in effect from the next sample."""
        if not 0 <= address < ADDRESS_SPACE:
            raise ValueError(f"address {address:#x} leaves 10 bits")
        data &= 0xFFFFFFFF

        if address == ADDRESS_CTRL:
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

        elif address == ADDRESS_GAIN:
            self.gain = data & 0xFFFF
            self._gain_changed()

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

        # lag totals of the finished half
        if ADDRESS_TOTAL_I <= address < ADDRESS_AVG:
            if self.finished_half is None:
                return None
            component = (address >> 7) & 1
            return self.totals[self.finished_half][component][address & 0x7F] & 0xFFFFFFFF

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
            return word & 0xFFFFFFFF

        return 0
