"""Bit-accurate reference model of the Istres-DRS datapath."""

import math

import numpy as np

# FRAME AND SIZES
CHANNELS = 32
LANES = 8
SLOTS = 4
WINDOW = 256
REPLICA_LENGTH = 512
BINS = 32
TAPS = 16
PHASES = 128
LAG_MAX = 240

# RATIO, Q2.30
RATIO_ONE = 0x4000_0000
RATIO_MIN = 0x3F00_0000
RATIO_MAX = 0x4100_0000

# DECHIRP AND SLIDING DFT
DIFF_WIDTH = 18
BIN_WIDTH = 24
TWIDDLE_FRACTION = 22
DAMPING_SHIFT = 12                   # rho = 1 - 2^-12
RHO = 1.0 - 2.0 ** -DAMPING_SHIFT

# RATE LOOP
SEARCH_FIRST = 2
SEARCH_LAST = 29
BLOCK_FRAMES = 32
HANN_SHIFT = 8
POWER_THRESHOLD_SHIFT = 12
PEAK_FRACTION = 16
LOG_FRACTION = 16
LOG_TABLE_BITS = 5
LOG_INTERPOLATION_BITS = 11
POWER_WIDTH = 41
DRIFT_SCALE_SHIFT = 4
RESIDUAL_SHIFT = 8

# WRAP HOLD
WRAP_SPAN = 286                      # frames t - 286 to t reach the windows of a block ending with t
WRAP_HOLD_LIMIT = 16                 # held blocks in a row; the next one is judged invalid

# REGISTER RESET VALUES
DEFAULT_CONFIG = {
    "loop_enable": 1,
    "ratio_init": RATIO_ONE,
    "loop_gain": 3,
    "lock_tolerance": 0x0100,
    "lock_count": 4,
    "power_threshold": 0x0010,
    "drift_scale": 0x0800,
    "lag_centre": 120,
    "recentre_step": 0,
    "recentre_margin": 4,
    "wrap_hold": 0,
    "wrap_guard": 8,
    "samples_per_bin": 0x040,
}


def floor_round(value):
    return int(math.floor(value + 0.5))


def twiddle_table():
    """W_k = rho exp(j 2 pi k / 256) in Q1.22, k = 0..31."""
    scale = 2 ** TWIDDLE_FRACTION
    real = [floor_round(RHO * math.cos(2 * math.pi * k / WINDOW) * scale) for k in range(BINS)]
    imag = [floor_round(RHO * math.sin(2 * math.pi * k / WINDOW) * scale) for k in range(BINS)]
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


TWIDDLE_I, TWIDDLE_Q = twiddle_table()

# rho^256 in Q0.16, applied to the leaving replica word
LEAVING_GAIN = floor_round(RHO ** WINDOW * 2 ** 16)

# log2(1 + j/32) in units of 2^-16, j = 0..32
LOG_TABLE = [floor_round(math.log2(1 + j / 2 ** LOG_TABLE_BITS) * 2 ** LOG_FRACTION)
             for j in range(2 ** LOG_TABLE_BITS + 1)]


# SMALL ARITHMETIC HELPERS
def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return np.clip(value, low, high)


def saturate_int(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def truncate_toward_zero(value, shift):
    """value / 2^shift rounded toward zero, for int64 arrays."""
    magnitude = np.abs(value) >> shift
    return np.where(value < 0, -magnitude, magnitude)


def round_half_up(value, shift):
    """floor((value + 2^(shift-1)) / 2^shift), for int64 arrays."""
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# CAPTURE
def serialize_frame(samples):
    """32 channel samples to 75 bits for each of the 8 lanes, MSB first."""
    bits = np.zeros((LANES, 75), dtype=np.int64)
    for lane in range(LANES):
        for slot in range(SLOTS):
            word = int(samples[4 * lane + slot]) & 0xFFFF
            for bit in range(16):
                bits[lane, 16 * slot + bit] = (word >> (15 - bit)) & 1
    return bits


def capture_frame(bits):
    """Lane bits of one frame back to the 32 channel samples."""
    samples = np.zeros(CHANNELS, dtype=np.int64)
    for lane in range(LANES):
        for slot in range(SLOTS):
            word = 0
            for bit in range(16):
                word = (word << 1) | int(bits[lane, 16 * slot + bit])
            samples[4 * lane + slot] = to_signed(word, 16)
    return samples


def output_order():
    """Channel of each output word of a frame: slot 0 channels 0, 4, .., 28, then slot 1."""
    return [4 * lane + slot for slot in range(SLOTS) for lane in range(LANES)]


def pair_order():
    """Order in which the history delivers the channels of a frame to the dechirp."""
    return output_order()


# DECHIRP
def replica_split(words):
    words = np.asarray(words, dtype=np.int64)
    real = ((words >> 16) & 0xFFFF).astype(np.int64)
    imag = (words & 0xFFFF).astype(np.int64)
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return real, imag


def damp_replica(component):
    return (component * LEAVING_GAIN + (1 << 15)) >> 16


def dechirp_product(sample, component):
    return (sample * component + (1 << 14)) >> 15


def dechirp(x_new, x_leaving, r_new, r_leaving):
    """d = round(x[t] r[t]) - round(x[t-256] round(r[t-256] G)), I and Q."""
    damped_i = damp_replica(r_leaving[0])
    damped_q = damp_replica(r_leaving[1])
    d_i = dechirp_product(x_new, r_new[0]) - dechirp_product(x_leaving, damped_i)
    d_q = dechirp_product(x_new, r_new[1]) - dechirp_product(x_leaving, damped_q)
    return d_i, d_q


# SLIDING DFT
# Release 1.3 and earlier truncate the product toward zero (rounding "zero").
ROUNDING = {"nearest": round_half_up, "zero": truncate_toward_zero}


def dft_update(s_i, s_q, d_i, d_q, twiddle_i=TWIDDLE_I, twiddle_q=TWIDDLE_Q, rounding="nearest"):
    """S <- sat24(round((S + d) W)), half up by default; d broadcast over the bins."""
    scale = ROUNDING[rounding]
    u_i = s_i + np.asarray(d_i)[..., None]
    u_q = s_q + np.asarray(d_q)[..., None]
    v_i = u_i * twiddle_i - u_q * twiddle_q
    v_q = u_i * twiddle_q + u_q * twiddle_i
    new_i = saturate(scale(v_i, TWIDDLE_FRACTION), BIN_WIDTH)
    new_q = saturate(scale(v_q, TWIDDLE_FRACTION), BIN_WIDTH)
    return new_i, new_q


# RATE LOOP
def hann_power(s_i, s_q):
    """P_k, k = 1..30 (index 0..29), from the bins of every channel."""
    h_i = (2 * s_i[:, 1:31] - s_i[:, 0:30] - s_i[:, 2:32]) >> HANN_SHIFT
    h_q = (2 * s_q[:, 1:31] - s_q[:, 0:30] - s_q[:, 2:32]) >> HANN_SHIFT
    power = h_i * h_i + h_q * h_q
    return [int(p) for p in power.sum(axis=0)]


def log2_fixed(power):
    """log2 in Q6.16 by leading one, 32-entry table and linear interpolation; 0 for 0."""
    exponent = max(power.bit_length() - 1, 0)
    normal = (power << (POWER_WIDTH - 1 - exponent)) & ((1 << POWER_WIDTH) - 1)
    index = (normal >> (POWER_WIDTH - 1 - LOG_TABLE_BITS)) & (2 ** LOG_TABLE_BITS - 1)
    low_shift = POWER_WIDTH - 1 - LOG_TABLE_BITS - LOG_INTERPOLATION_BITS
    low = (normal >> low_shift) & (2 ** LOG_INTERPOLATION_BITS - 1)
    step = LOG_TABLE[index + 1] - LOG_TABLE[index]
    return (exponent << LOG_FRACTION) + LOG_TABLE[index] + ((step * low) >> LOG_INTERPOLATION_BITS)


def divide_fraction(numerator, divisor):
    """floor(numerator 2^16 / divisor) by 16 restoring steps, numerator < divisor."""
    remainder = numerator
    quotient = 0
    for _ in range(PEAK_FRACTION):
        remainder <<= 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def frame_peak(power, threshold):
    """Peak search, log-parabolic fit and the frame's validity."""
    search = power[SEARCH_FIRST - 1:SEARCH_LAST]
    peak = SEARCH_FIRST + int(np.argmax(search))
    left = power[peak - 2]
    middle = power[peak - 1]
    right = power[peak]
    log_left = log2_fixed(left)
    log_middle = log2_fixed(middle)
    log_right = log2_fixed(right)
    numerator = log_right - log_left
    divisor = 2 * (2 * log_middle - log_left - log_right)
    edge = peak in (SEARCH_FIRST, SEARCH_LAST)
    strong = middle >= (threshold << POWER_THRESHOLD_SHIFT)
    valid = strong and divisor > 0 and not edge
    offset = 0
    if valid:
        offset = divide_fraction(abs(numerator), divisor)
        if numerator < 0:
            offset = -offset
    return {
        "peak": peak,
        "offset": offset,
        "position": (peak << PEAK_FRACTION) + offset,
        "power": middle,
        "valid": valid,
        "edge": edge,
        "divisor": divisor,
    }


class RateLoop:
    """Block drift, loop filter, clamp and lock.

    The bins of frame t are complete early in frame t + 1, so the result of a block
    ending with frame t is computed in frame t + 1 and takes effect at the start of
    frame t + 2.
    """

    def __init__(self, config, sweep_sign=True):
        self.config = dict(config)
        self.sweep_sign = sweep_sign     # False for release 1.3, which never negates the drift
        self.block_falling = False
        self.ratio = self.config["ratio_init"] & 0xFFFF_FFFF
        self.locked = 0
        self.count = 0
        self.peak_bin = 0
        self.peak_offset = 0
        self.residual = 0
        self.frame = 0
        self.drift = 0
        self.block_valid = True
        self.pending = None
        self.replica_offset = 0          # O_enter
        self.leaving_offset = 0          # O_leave
        self.hold = 0                    # frames of the hold left, this one included
        self.recentred = 0
        self.peak_replica_offset = 0
        self.wrap_snapshot = None        # (hold_enable, |S|, limit) of the block's last frame
        self.wrap_run = 0                # wrap-held blocks in a row
        self.wrap_held = 0
        self.block_count = 0
        self.wrap_pending = None

    def recentring(self):
        return int(self.hold > 0)

    def frame_done(self, result):
        """Take one frame's peak; return the block result when a block ends."""
        position = self.frame % BLOCK_FRAMES
        if position < BLOCK_FRAMES // 2:
            self.drift -= result["position"]
        else:
            self.drift += result["position"]
        usable = result["valid"] and self.frame >= WINDOW
        self.block_valid = self.block_valid and usable
        self.frame += 1
        if position != BLOCK_FRAMES - 1:
            return None
        # The result is computed in the next frame, which is inside the hold
        # when more than this frame of it is left.
        held = self.hold > 1
        block = self.block_update(self.drift, self.block_valid, result, held, self.wrap_fail(result))
        block["apply_frame"] = self.frame + 1
        self.wrap_pending = block
        self.drift = 0
        self.block_valid = True
        return block

    def take_wrap_snapshot(self, frame):
        """Wrap test settings and the sweep's sign at the start of a block's last frame."""
        config = self.config
        samples_per_bin = to_signed(config["samples_per_bin"], 9)
        guard = config["wrap_guard"] & 0xFF
        entering = (frame + self.replica_offset) % REPLICA_LENGTH
        if samples_per_bin >= 0:
            limit = entering - WRAP_SPAN - guard
        elif entering >= WRAP_SPAN:
            limit = REPLICA_LENGTH - 1 - guard - entering
        else:
            limit = -1
        self.wrap_snapshot = (config["wrap_hold"] & 1, abs(samples_per_bin), limit)
        self.block_falling = samples_per_bin < 0

    def wrap_fail(self, last):
        """Block ending with frame self.frame - 1 that sees the wrap or ends on a weak frame, with the hold on."""
        if self.wrap_snapshot is None or self.frame - 1 < WINDOW:
            return False
        enable, magnitude, limit = self.wrap_snapshot
        if not enable:
            return False
        delay = (magnitude * last["peak"] + 4) >> 3
        weak = last["power"] < (self.config["power_threshold"] << POWER_THRESHOLD_SHIFT)
        return delay > limit or weak

    def block_update(self, drift, valid, last, held=False, wrap_fail=False):
        config = self.config

        # A falling sweep's drift is negated before the scale, and the shift floors.
        signed_drift = -drift if self.sweep_sign and self.block_falling else drift
        measured = (signed_drift * config["drift_scale"]) >> DRIFT_SCALE_SHIFT
        measured = saturate_int(measured, 32)
        forced = wrap_fail and not held and self.wrap_run >= WRAP_HOLD_LIMIT
        if forced:
            valid = False
        error = measured - (self.ratio - RATIO_ONE) if valid else 0
        wrap_held = wrap_fail and not held and not forced
        if held or wrap_held:
            block = {
                "drift": drift,
                "measured": measured,
                "valid": valid,
                "held": held,
                "error": error,
                "ratio": self.ratio,
                "locked": self.locked,
                "count": self.count,
                "residual": self.residual,
                "peak_bin": self.peak_bin,
                "peak_offset": self.peak_offset,
                "peak_replica_offset": self.peak_replica_offset,
                "replica_offset": None,
                "wrap_held": wrap_held,
                "forced": False,
                "judged": False,
            }

            # A wrap-held block can still trigger, and then moves the offset
            # alone at the usual frame.
            if held:
                self.wrap_run = 0
                return block
            self.wrap_run += 1
            block["replica_offset"] = self.recentre_decision(last)
            if block["replica_offset"] is not None:
                self.pending = block
            return block
        self.wrap_run = 0
        tolerance = config["lock_tolerance"] << RESIDUAL_SHIFT
        good = valid and abs(error) <= tolerance
        count = min(self.count + 1, 255) if good else 0
        locked = int(good and count >= config["lock_count"])
        ratio = self.ratio
        if config["loop_enable"]:
            ratio = max(RATIO_MIN, min(RATIO_MAX, self.ratio + (error >> config["loop_gain"])))
        block = {
            "drift": drift,
            "measured": measured,
            "valid": valid,
            "error": error,
            "ratio": ratio,
            "locked": locked,
            "count": count,
            "residual": saturate_int(error >> RESIDUAL_SHIFT, 16),
            "peak_bin": last["peak"] if valid else self.peak_bin,
            "peak_offset": saturate_int(last["offset"] >> 8, 8) if valid else self.peak_offset,
            "peak_replica_offset": self.replica_offset if valid else self.peak_replica_offset,
            "held": False,
            "replica_offset": self.recentre_decision(last),
            "wrap_held": False,
            "forced": forced,
            "judged": True,
        }
        self.pending = block
        return block

    def recentre_decision(self, last):
        """New O_enter when the block's last peak lies within the margin of a search edge."""
        config = self.config
        step = to_signed(config["recentre_step"], 9)
        margin = config["recentre_margin"] & 0xF
        strong = last["power"] >= (config["power_threshold"] << POWER_THRESHOLD_SHIFT)
        if step == 0 or self.frame - 1 < WINDOW or not strong:
            return None

        # upward sweep: the beat bin rises with the offset
        if last["peak"] <= SEARCH_FIRST + margin:
            return (self.replica_offset + step) % REPLICA_LENGTH
        if last["peak"] >= SEARCH_LAST - margin:
            return (self.replica_offset - step) % REPLICA_LENGTH
        return None

    def apply(self, frame):
        """Frame start: end of a hold, a block result that became ready in the frame before, and the wrap snapshot."""
        if self.hold:
            self.hold -= 1
            if self.hold == 0:
                self.leaving_offset = self.replica_offset

        if self.pending is not None and self.pending["apply_frame"] == frame:
            block = self.pending
            self.ratio = block["ratio"]
            self.locked = block["locked"]
            self.count = block["count"]
            self.residual = block["residual"]
            self.peak_bin = block["peak_bin"]
            self.peak_offset = block["peak_offset"]
            self.peak_replica_offset = block["peak_replica_offset"]
            if block["replica_offset"] is not None:
                self.replica_offset = block["replica_offset"]
                self.hold = WINDOW
                self.recentred = 1
            self.pending = None

        if self.wrap_pending is not None and self.wrap_pending["apply_frame"] == frame:
            self.wrap_held = int(self.wrap_pending["wrap_held"])
            if self.wrap_pending["judged"]:
                self.block_count = (self.block_count + 1) & 0xFFFF
            self.wrap_pending = None

        if frame % BLOCK_FRAMES == BLOCK_FRAMES - 1:
            self.take_wrap_snapshot(frame)


# POLYPHASE BANK
def lag_step(phase, lag, ratio, lag_centre):
    """Phase and lag of the next frame; returns (phase, lag, slip)."""
    total = phase + ratio
    carry = total >> 30
    phase = total & (2 ** 30 - 1)
    lag = lag + 1 - carry
    slip = lag < 0 or lag > LAG_MAX
    if slip:
        lag = lag_centre
    return phase, lag, slip


def interpolator_coefficients(beta=7.0):
    """Kaiser-windowed sinc, 128 phases of 16 taps, Q1.15; phase p delays by 8 - p/128 samples."""
    table = np.zeros((PHASES, TAPS), dtype=np.int64)
    for p in range(PHASES):
        fraction = p / PHASES
        for n in range(TAPS):
            offset = 8 - n - fraction
            window = np.i0(beta * math.sqrt(max(0.0, 1 - (offset / 8.5) ** 2))) / np.i0(beta)
            value = np.sinc(offset) * window
            table[p, n] = max(-32768, min(32767, floor_round(value * 32768)))
    return table


def coefficient_words(table):
    """Coefficient SRAM words: address {p, g}, taps 4g..4g+3 from bit 63 down."""
    words = []
    for p in range(PHASES):
        for g in range(4):
            word = 0
            for n in range(4):
                word = (word << 16) | (int(table[p, 4 * g + n]) & 0xFFFF)
            words.append(word)
    return words


def polyphase_word(history, lag, taps):
    acc = 0
    for n in range(TAPS):
        acc += int(history[lag + n]) * int(taps[n])
    return saturate_int((acc + (1 << 14)) >> 15, 16)


# WHOLE DATAPATH
class Datapath:
    """One run from its first frame: samples in, output words and loop status out."""

    def __init__(self, replica_words, coefficients, config=None, track_bins=False, output_words=True,
                 rounding="nearest", sweep_sign=True):
        self.config = dict(DEFAULT_CONFIG)
        if config:
            self.config.update(config)
        self.rounding = rounding
        self.replica_i, self.replica_q = replica_split(replica_words)
        self.coefficients = np.asarray(coefficients, dtype=np.int64)
        self.history = np.zeros((CHANNELS, WINDOW), dtype=np.int64)
        self.s_i = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.s_q = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.loop = RateLoop(self.config, sweep_sign)
        self.phase = 0
        self.lag = self.config["lag_centre"]
        self.slip = False
        self.frame = 0
        self.track_bins = track_bins
        self.output_words = output_words

    def step(self, samples):
        t = self.frame
        samples = np.asarray(samples, dtype=np.int64)

        # frame start: block results and the ratio of this frame
        self.loop.apply(t)
        status = {
            "frame": t,
            "ratio": self.loop.ratio,
            "locked": self.loop.locked,
            "residual": self.loop.residual,
            "peak_bin": self.loop.peak_bin,
            "peak_offset": self.loop.peak_offset,
            "lag": self.lag,
            "phase_index": self.phase >> 23,
            "replica_offset": self.loop.replica_offset,
            "peak_replica_offset": self.loop.peak_replica_offset,
            "recentring": self.loop.recentring(),
            "recentred": self.loop.recentred,
            "wrap_held": self.loop.wrap_held,
            "block_count": self.loop.block_count,
        }

        # history: newest sample at index 0
        leaving = self.history[:, WINDOW - 1].copy()
        self.history = np.roll(self.history, 1, axis=1)
        self.history[:, 0] = samples

        # dechirp and sliding DFT
        index = (t + self.loop.replica_offset) % REPLICA_LENGTH
        leaving_index = ((t + self.loop.leaving_offset) % REPLICA_LENGTH) ^ 256
        r_new = (self.replica_i[index], self.replica_q[index])
        r_leaving = (self.replica_i[leaving_index], self.replica_q[leaving_index])
        d_i, d_q = dechirp(samples, leaving, r_new, r_leaving)
        self.s_i, self.s_q = dft_update(self.s_i, self.s_q, d_i, d_q, rounding=self.rounding)
        if self.track_bins:
            status["diff"] = (d_i.copy(), d_q.copy())
            status["bins"] = (self.s_i.copy(), self.s_q.copy())

        # rate loop
        power = hann_power(self.s_i, self.s_q)
        result = frame_peak(power, self.config["power_threshold"])
        status["power"] = power
        status["peak"] = result
        status["block"] = self.loop.frame_done(result)

        # polyphase bank and output order
        words = []
        if self.output_words:
            for channel in output_order():
                words.append(polyphase_word(self.history[channel], self.lag, self.coefficients[self.phase >> 23]))
        status["words"] = words

        status["slip"] = self.slip
        self.phase, self.lag, slip = lag_step(self.phase, self.lag, self.loop.ratio, self.config["lag_centre"])
        self.slip = self.slip or slip
        self.frame += 1
        return status

    def write(self, name, value):
        """Register write that completes in the frame just stepped, seen from the next frame start."""
        self.config[name] = value
        self.loop.config[name] = value

    def run(self, frames, writes=None):
        """Step every frame; writes maps a frame to the (name, value) writes that complete in it."""
        status = []
        for t, samples in enumerate(frames):
            status.append(self.step(samples))
            for name, value in (writes or {}).get(t, ()):
                self.write(name, value)
        return status


# TEST SIGNALS
def chirp_replica(start=0.125, stop=0.375):
    """One upward sweep from start to stop cycles per sample over 512 samples, Q1.15.

    Both ends stay inside (0, 0.5), so the image of a real echo lands near bin
    2 x 256 x start or above and never in bins 0 to 31.
    """
    n = np.arange(REPLICA_LENGTH).astype(np.float64)
    rate = (stop - start) / REPLICA_LENGTH
    angle = 2 * math.pi * (start * n + rate * n * n / 2)
    real = np.clip(np.floor(np.cos(angle) * 32767 + 0.5), -32768, 32767).astype(np.int64)
    imag = np.clip(np.floor(np.sin(angle) * 32767 + 0.5), -32768, 32767).astype(np.int64)
    return [int(((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF)) for a, b in zip(real, imag)]


def chirp_echo(frames, bin_start, time_scale, amplitude, noise=0.0, channels=CHANNELS,
               drift_per_scale=0.5, seed=1, replica_words=None, gain_spread=0.2):
    """Real echo whose dechirped beat sits at bin_start and moves drift_per_scale * time_scale bins a frame.

    The echo is the conjugate sweep times the beat tone, so the sweep-wrap region of a
    delayed physical echo is left out. Each channel has its own phase and a slightly
    different amplitude. Returns int64 samples, shape (frames, channels).
    """
    rng = np.random.default_rng(seed)
    if replica_words is None:
        replica_words = chirp_replica()
    r_i, r_q = replica_split(replica_words)
    replica = (r_i + 1j * r_q) / 32768.0
    t = np.arange(frames)
    position = bin_start + drift_per_scale * time_scale * t
    beat_phase = 2 * np.pi * np.concatenate(([0.0], np.cumsum(position[:-1]))) / WINDOW
    sweep = np.conj(replica[t % REPLICA_LENGTH])
    channel_phase = rng.uniform(0, 2 * np.pi, channels)
    channel_gain = rng.uniform(1.0 - gain_spread, 1.0, channels)
    signal = (sweep[:, None] * np.exp(1j * (beat_phase[:, None] + channel_phase[None, :]))).real
    signal = amplitude * channel_gain[None, :] * signal
    if noise:
        signal = signal + rng.normal(0, noise, signal.shape)
    samples = np.clip(np.floor(signal + 0.5), -32768, 32767).astype(np.int64)
    if channels < CHANNELS:
        full = np.zeros((frames, CHANNELS), dtype=np.int64)
        full[:, :channels] = samples
        samples = full
    return samples


def physical_echo(frames, delay, time_scale, amplitude, noise=0.0, channels=CHANNELS, seed=1,
                  first=0, gain_spread=0.2, start=0.125, stop=0.375):
    """Real echo of the replica's sweep with delay d(n) = delay + time_scale n, frames first .. first + frames - 1.

    The transmitted sweep repeats every 512 samples with its phase continuous
    inside a period, so the beat jumps where the delayed sweep wraps. The time
    scale also shifts the sweep's frequency, so inside a period the beat moves
    0.25 time_scale bins a frame, twice the share of the delay alone. Each
    channel has its own phase and a slightly different amplitude. The noise
    is drawn per call from (seed, first), so a long run made of calls of a
    fixed length is reproducible.
    """
    rng = np.random.default_rng(seed)
    channel_phase = rng.uniform(0, 2 * np.pi, channels)
    channel_gain = rng.uniform(1.0 - gain_spread, 1.0, channels)
    n = np.arange(first, first + frames).astype(np.float64)
    position = np.mod(n - (delay + time_scale * n), REPLICA_LENGTH)
    rate = (stop - start) / REPLICA_LENGTH
    angle = 2 * math.pi * (start * position + rate * position * position / 2)
    signal = amplitude * channel_gain[None, :] * np.cos(angle[:, None] + channel_phase[None, :])
    if noise:
        signal = signal + np.random.default_rng([seed, first]).normal(0, noise, signal.shape)
    samples = np.clip(np.floor(signal + 0.5), -32768, 32767).astype(np.int64)
    if channels < CHANNELS:
        full = np.zeros((frames, CHANNELS), dtype=np.int64)
        full[:, :channels] = samples
        samples = full
    return samples
