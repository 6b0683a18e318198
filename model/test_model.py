import pathlib
import subprocess
import sys

import numpy as np
import pytest

import drs_model as m
import make_vectors

ROOT = pathlib.Path(__file__).resolve().parent.parent

REPLICA = m.chirp_replica()
COEFFICIENTS = m.interpolator_coefficients()


def run_frames(frames, config=None):
    return m.Datapath(REPLICA, COEFFICIENTS, config).run(frames)


def blocks(status):
    return [s["block"] for s in status if s["block"]]


# STEADY TONE ON A BIN CENTRE
# The dechirp rounds every product, so the bin power ripples by up to 0.7% over
# a sweep and 1% is the pass band. Release 1.3's truncation loses 1.3% of the
# power at 3,000 LSB and 8% at 500 LSB.
@pytest.mark.parametrize("amplitude", [3000, 500])
def test_steady_tone_keeps_bin_power(amplitude):
    frames = 100_000
    samples = m.chirp_echo(frames, 5.0, 0.0, amplitude, channels=1, gain_spread=0.0)[:, 0]
    r_i, r_q = m.replica_split(REPLICA)
    s_i = np.zeros((1, m.BINS), dtype=np.int64)
    s_q = np.zeros((1, m.BINS), dtype=np.int64)
    power = []
    for t in range(frames):
        index = t % m.REPLICA_LENGTH
        leaving = samples[t - m.WINDOW] if t >= m.WINDOW else 0
        d_i, d_q = m.dechirp(samples[t], leaving, (r_i[index], r_q[index]),
                             (r_i[index ^ 256], r_q[index ^ 256]))
        s_i, s_q = m.dft_update(s_i, s_q, np.array([d_i]), np.array([d_q]))
        if t % 1000 == 999:
            power.append(float(s_i[0, 5]) ** 2 + float(s_q[0, 5]) ** 2)

    # beat amplitude is half the echo's, and the window weights rho^m
    expected = (amplitude / 2 * sum(m.RHO ** j for j in range(m.WINDOW))) ** 2
    settled = np.array(power[20:]) / expected
    print(f"tone {amplitude} LSB: bin power {settled.min():.4f} to {settled.max():.4f} of expected")
    assert settled.min() > 0.99
    assert settled.max() < 1.01
    assert abs(settled[-20:].mean() - settled[:20].mean()) < 0.002


# FULL SCALE
@pytest.mark.parametrize("position", [2.0, 16.0, 29.0])
def test_full_scale_tone_saturates_no_bin(position):
    samples = m.chirp_echo(2048, position, 0.0, 32767, gain_spread=0.0)
    datapath = m.Datapath(REPLICA, COEFFICIENTS, output_words=False)
    rail = (1 << (m.BIN_WIDTH - 1)) - 1
    largest = 0
    for frame in samples:
        datapath.step(frame)
        largest = max(largest, np.abs(datapath.s_i).max(), np.abs(datapath.s_q).max())
    print(f"full scale on bin {position}: largest state {largest}, {largest / rail:.3f} of the rail")
    assert samples.max() >= 32766
    assert largest < rail


# STATE LEFT AFTER A TONE
# With rounding to nearest a lone state can stay inside the dead band, up to
# 2,048 LSB a component. The searched power it leaves must stay well under the
# reset threshold, or an idle chip would report a peak.
@pytest.mark.parametrize("position, amplitude", [(16.25, 3000), (5.0, 3000), (13.3, 32767)])
def test_state_left_after_a_tone_stays_under_the_threshold(position, amplitude):
    datapath = m.Datapath(REPLICA, COEFFICIENTS, output_words=False)
    for frame in m.chirp_echo(1024, position, 0.0, amplitude):
        datapath.step(frame)
    quiet = np.zeros(m.CHANNELS, dtype=np.int64)
    largest = 0
    searched = 0
    for t in range(8192):
        status = datapath.step(quiet)
        if t >= 4096:
            largest = max(largest, np.abs(datapath.s_i).max(), np.abs(datapath.s_q).max())
            searched = max(searched, max(status["power"][m.SEARCH_FIRST - 1:m.SEARCH_LAST]))
    threshold = m.DEFAULT_CONFIG["power_threshold"] << m.POWER_THRESHOLD_SHIFT
    print(f"tone {amplitude} LSB on bin {position} stopped: largest state {largest}, "
          f"largest searched power {searched}, threshold {threshold}")
    assert searched < threshold // 4


# DRIFT GAIN ACROSS THE BIN
@pytest.mark.parametrize("offset", [0.0, 0.25, 0.5])
def test_drift_gain(offset):
    time_scale = 4e-4
    samples = m.chirp_echo(640, 12.0 + offset, time_scale, 3000, noise=10)
    status = run_frames(samples, {"loop_enable": 0})
    usable = [b for b in blocks(status) if b["valid"]]
    assert len(usable) >= 8
    expected = m.WINDOW * 0.5 * time_scale * 2 ** m.PEAK_FRACTION
    gain = np.mean([b["drift"] for b in usable]) / expected
    assert 0.8 <= gain <= 1.1


# PHASE AND LAG
def test_lag_and_phase_stand_still_at_one():
    phase, lag = 0, 120
    for _ in range(5000):
        phase, lag, slip = m.lag_step(phase, lag, m.RATIO_ONE, 120)
        assert (phase, lag, slip) == (0, 120, False)


def test_lag_and_phase_at_one_plus_2_to_minus_10():
    ratio = m.RATIO_ONE + 2 ** 20
    phase, lag = 0, 120
    indices, lags = [], []
    for _ in range(3 * 1024):
        indices.append(phase >> 23)
        lags.append(lag)
        phase, lag, slip = m.lag_step(phase, lag, ratio, 120)
        assert not slip
    indices = np.array(indices)
    lags = np.array(lags)
    assert np.array_equal(indices[:1024], np.arange(1024) // 8)
    steps = np.flatnonzero(np.diff(lags))
    assert np.array_equal(steps + 1, [1024, 2048])
    assert np.all(np.diff(lags)[steps] == -1)


def test_datapath_reports_the_same_lag_and_phase():
    status = run_frames(np.zeros((80, m.CHANNELS), dtype=np.int64),
                        {"loop_enable": 0, "ratio_init": m.RATIO_ONE + 2 ** 20})
    assert [s["phase_index"] for s in status[:80]] == [t // 8 for t in range(80)]
    assert all(s["lag"] == 120 for s in status)


def test_lag_slip_recentres():
    phase, lag, slip = m.lag_step(0, 0, m.RATIO_ONE + 2 ** 30 - 1, 120)
    assert (lag, slip) == (0, False)
    phase, lag, slip = m.lag_step(2 ** 30 - 1, 0, m.RATIO_ONE + 2 ** 30 - 1, 120)
    assert (lag, slip) == (120, True)


def test_lag_steps_with_a_carry_of_four():
    ratio = 0xF000_0000
    phase, lag, slip = m.lag_step(0, 120, ratio, 120)
    assert (phase, lag, slip) == (3 << 28, 118, False)
    phase, lag, slip = m.lag_step(phase, lag, ratio, 120)
    assert (phase, lag, slip) == (1 << 29, 115, False)
    assert phase >> 23 == 64


# NO SIGNAL
def test_all_zero_input_holds_ratio():
    status = run_frames(np.zeros((700, m.CHANNELS), dtype=np.int64))
    assert all(s["ratio"] == m.RATIO_ONE for s in status)
    assert all(not b["valid"] and b["residual"] == 0 for b in blocks(status))
    assert all(s["locked"] == 0 for s in status)


def test_noise_only_holds_ratio():
    rng = np.random.default_rng(7)
    samples = np.floor(rng.normal(0, 100, (700, m.CHANNELS)) + 0.5).astype(np.int64)
    status = run_frames(samples)
    assert all(s["ratio"] == m.RATIO_ONE for s in status)
    assert all(s["locked"] == 0 for s in status)


# SEARCH EDGE
@pytest.mark.parametrize("position", [2.0, 29.0])
def test_tone_at_search_edge_gives_zero_residual(position):
    samples = m.chirp_echo(700, position, 2e-4, 3000, noise=10)
    status = run_frames(samples)
    late = [b for b in blocks(status)][8:]
    assert all(not b["valid"] and b["error"] == 0 and b["residual"] == 0 for b in late)
    assert all(s["ratio"] == m.RATIO_ONE for s in status)


# CLOSED LOOP
def test_loop_settles_to_the_time_scale():
    time_scale = 2e-4
    samples = m.chirp_echo(1200, 13.3, time_scale, 3000, noise=30)
    status = run_frames(samples, {"loop_gain": 1})
    settled = [(s["ratio"] - m.RATIO_ONE) / 2 ** 30 for s in status[800:]]
    assert abs(np.mean(settled) / time_scale - 1) < 0.15
    assert status[-1]["locked"] == 1
    assert m.RATIO_MIN <= min(s["ratio"] for s in status)


def test_loop_disabled_holds_ratio():
    samples = m.chirp_echo(700, 13.3, 2e-4, 3000, noise=30)
    status = run_frames(samples, {"loop_enable": 0})
    assert all(s["ratio"] == m.RATIO_ONE for s in status)
    assert any(b["residual"] != 0 for b in blocks(status))


# ARITHMETIC DETAILS
# Release 2.0 rounds the update to nearest, which can hold a lone state up to
# 0.5 / (1 - rho) = 2,048 LSB a component. Release 1.3's truncation took every
# state to zero, and the "zero" rounding still does.
@pytest.mark.parametrize("rounding, bound", [("zero", 0), ("nearest", 1 << (m.DAMPING_SHIFT - 1))])
def test_lone_state_decays_into_the_dead_band(rounding, bound):
    s_i = np.full((1, m.BINS), 5000, dtype=np.int64)
    s_q = np.full((1, m.BINS), -3000, dtype=np.int64)
    for _ in range(20_000):
        s_i, s_q = m.dft_update(s_i, s_q, np.zeros(1, np.int64), np.zeros(1, np.int64), rounding=rounding)
    assert np.abs(s_i).max() <= bound and np.abs(s_q).max() <= bound


def test_log2_is_monotonic_and_exact_at_powers_of_two():
    values = [m.log2_fixed(p) for p in range(1, 5000)]
    assert all(b >= a for a, b in zip(values, values[1:]))
    for e in range(41):
        assert m.log2_fixed(1 << e) == e << 16
    assert m.log2_fixed(0) == 0


def test_capture_round_trip():
    rng = np.random.default_rng(3)
    samples = rng.integers(-32768, 32768, m.CHANNELS)
    assert np.array_equal(m.capture_frame(m.serialize_frame(samples)), samples)


def test_coefficient_phase_zero_is_a_delay():
    assert COEFFICIENTS[0, 8] == 32767
    assert np.all(np.delete(COEFFICIENTS[0], 8) == 0)


# PHYSICAL ECHO
@pytest.mark.parametrize("delay", [100, 101, 104])
def test_physical_echo_beat_sits_at_delay_over_8(delay):
    samples = m.physical_echo(512, delay, 0.0, 3000)
    status = run_frames(samples, {"loop_enable": 0})

    # frames 356 to 511 have no sweep wrap in their window
    positions = [s["peak"]["position"] / 2 ** m.PEAK_FRACTION for s in status[400:512]]
    assert max(abs(p - delay / 8) for p in positions) < 0.02


# RE-CENTRING
def recentre_run(peak_bin, time_scale, frames, config=None, loop=m.RateLoop, seed=31):
    full = {"ratio_init": m.RATIO_ONE + round(time_scale * 2 ** 30), "lock_tolerance": 0xFFFF,
            "lock_count": 1, "drift_scale": 0x1000, "recentre_step": 104}
    full.update(config or {})
    datapath = m.Datapath(REPLICA, COEFFICIENTS, full, track_bins=True, output_words=False)
    datapath.loop = loop(datapath.config)
    status = []
    for samples in m.physical_echo(frames, 8 * peak_bin, time_scale, 3000, noise=30, seed=seed):
        status.append(datapath.step(samples))
        status[-1]["leaving_offset"] = datapath.loop.leaving_offset
    return status


def test_recentre_upper_side_trigger_and_hold():
    status = recentre_run(25.5, 2e-4, 600)
    triggers = [s["frame"] for s in status if s["block"] and s["block"]["replica_offset"] is not None]
    assert triggers == [287]
    assert [s["replica_offset"] for s in status] == [0] * 289 + [512 - 104] * 311
    assert [s["leaving_offset"] for s in status] == [0] * 545 + [512 - 104] * 55
    assert [s["frame"] for s in status if s["recentring"]] == list(range(289, 545))
    assert [s["recentred"] for s in status] == [0] * 289 + [1] * 311

    # eight held blocks leave every loop figure as the block ending 287 set it
    held = [s["frame"] for s in status if s["block"] and s["block"]["held"]]
    assert held == list(range(319, 544, 32))
    names = ("ratio", "locked", "residual", "peak_bin", "peak_offset", "peak_replica_offset")
    assert status[289]["locked"] == 1
    assert all(all(s[n] == status[289][n] for n in names) for s in status[289:577])

    # first judged block after the hold sees the peak 13 bins lower
    assert status[577]["peak_bin"] in (12, 13)
    assert status[577]["peak_replica_offset"] == 512 - 104
    assert status[577]["ratio"] != status[576]["ratio"]


def test_recentre_edge_peak_waits_for_a_full_window():
    status = recentre_run(2, -2e-4, 300)
    assert all(s["peak"]["peak"] == 2 for s in status[256:])
    triggers = [s["frame"] for s in status if s["block"] and s["block"]["replica_offset"] is not None]
    assert triggers == [287]
    assert status[289]["replica_offset"] == 104
    assert status[289]["locked"] == 0


def test_recentre_lower_side_wins_with_a_wide_margin():
    status = recentre_run(16, 0.0, 300, {"recentre_margin": 15, "recentre_step": 0x1F0})
    assert status[288]["replica_offset"] == 0
    assert status[289]["replica_offset"] == 512 - 16


def test_recentre_needs_a_strong_peak():
    rng = np.random.default_rng(7)
    samples = np.floor(rng.normal(0, 100, (300, m.CHANNELS)) + 0.5).astype(np.int64)
    status = m.Datapath(REPLICA, COEFFICIENTS, {"recentre_step": 104, "recentre_margin": 15},
                        output_words=False).run(samples)
    assert all(s["replica_offset"] == 0 and not s["recentred"] for s in status)


class LeavingWithEnteringOffset(m.RateLoop):
    """Leaving read with O_enter in place of O_leave."""

    def apply(self, frame):
        super().apply(frame)
        self.leaving_offset = self.replica_offset


class OffsetBitAtZero(m.RateLoop):
    """O_enter with one bit held at 0; up to the stops only the replica reads see it."""

    bit = 0

    @property
    def replica_offset(self):
        return self.entering & ~(1 << self.bit)

    @replica_offset.setter
    def replica_offset(self, value):
        self.entering = value


# BIN STATE OF THE RE-CENTRING SCENARIOS
# The bench compares the bin state after the stop of these two scenarios. The
# lower one stops inside its hold at O_enter 415 (0x19F) and the wrap hold one
# after its hold at 96 (0x060), so between them they set every offset bit.
FALLING_REPLICA = m.chirp_replica(*make_vectors.FALLING)
BIN_SCENARIOS = {
    "recentre_lower": (make_vectors.write_lower_case, 0x19F),
    "wrap_hold": (make_vectors.write_wrap_hold_case, 0x060),
}


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]


def scenario_bins(name, folder, monkeypatch, loop=m.RateLoop):
    """Bins file of a scenario as the model writes it with the given rate loop."""
    writer, _ = BIN_SCENARIOS[name]
    faulty = loop is not m.RateLoop
    monkeypatch.setattr(m, "RateLoop", loop)

    # A fault moves the scenario's timeline, which the writer asserts after its files are out.
    try:
        writer(folder, FALLING_REPLICA, COEFFICIENTS)
    except AssertionError:
        assert faulty
    return read_hex(folder / f"{name}_bins.hex")


def committed_bins(name):
    return read_hex(ROOT / "tests" / "cases" / f"{name}_bins.hex")


@pytest.mark.parametrize("name", BIN_SCENARIOS)
def test_scenario_bins_are_the_committed_ones(name, tmp_path, monkeypatch):
    assert scenario_bins(name, tmp_path, monkeypatch) == committed_bins(name)


def test_lower_bins_need_the_leaving_offset(tmp_path, monkeypatch):
    committed = committed_bins("recentre_lower")
    faulty = scenario_bins("recentre_lower", tmp_path, monkeypatch, LeavingWithEnteringOffset)
    assert all(a != b for a, b in zip(faulty, committed))


@pytest.mark.parametrize("bit", range(9))
def test_scenario_bins_see_every_offset_bit(bit, tmp_path, monkeypatch):
    names = [name for name, (_, offset) in BIN_SCENARIOS.items() if offset >> bit & 1]
    assert names

    # every word of that scenario's file changes with the bit held at 0
    fault = type("Fault", (OffsetBitAtZero,), {"bit": bit})
    faulty = scenario_bins(names[0], tmp_path, monkeypatch, fault)
    assert all(a != b for a, b in zip(faulty, committed_bins(names[0])))


WRAP_WRITES = dict(make_vectors.WRAP_WRITES)


def wrap_hold_status(folder, monkeypatch, writes):
    """BLOCK_COUNT and WRAP_HELD of every frame of the wrap hold scenario with the given writes."""
    monkeypatch.setattr(make_vectors, "WRAP_WRITES", writes)
    try:
        make_vectors.write_wrap_hold_case(folder, FALLING_REPLICA, COEFFICIENTS)
    except AssertionError:
        assert writes != WRAP_WRITES
    words = read_hex(folder / "wrap_hold_status.hex")
    return [word >> 128 for word in words], [word >> 4 & 1 for word in words]


@pytest.mark.parametrize("left_out", [None, 400, 450])
def test_wrap_hold_case_needs_both_writes_to_hold_the_block_ending_735(left_out, tmp_path, monkeypatch):
    writes = {frame: pairs for frame, pairs in WRAP_WRITES.items() if frame != left_out}
    counts, held = wrap_hold_status(tmp_path, monkeypatch, writes)
    if left_out is None:
        assert counts[737] == counts[736] and held[737] == 1
    else:
        assert counts[737] == counts[736] + 1 and held[737] == 0


# VECTORS
def test_vectors_are_regenerated_exactly(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = ROOT / "tests" / "cases"
    names = sorted(path.name for path in committed.glob("*.hex"))
    assert sorted(path.name for path in tmp_path.iterdir()) == names
    for name in names:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name


# WRAP HOLD
STRONG = 1 << 30
WEAK = (m.DEFAULT_CONFIG["power_threshold"] << m.POWER_THRESHOLD_SHIFT) - 1


def frame_result(peak, power=STRONG):
    """One frame's peak search as the rate loop takes it, with the peak on a bin centre."""
    strong = power >= m.DEFAULT_CONFIG["power_threshold"] << m.POWER_THRESHOLD_SHIFT
    return {"peak": peak, "offset": 0, "position": peak << m.PEAK_FRACTION, "power": power,
            "valid": strong, "edge": False, "divisor": 1}


def loop_run(results, config=None, writes=None, replica_offset=0):
    """The rate loop alone on given frame results, with frame starts and writes as the datapath makes them."""
    loop = m.RateLoop(dict(m.DEFAULT_CONFIG, **(config or {})))
    loop.replica_offset = loop.leaving_offset = replica_offset
    status = []
    for t, result in enumerate(results):
        loop.apply(t)
        status.append({"frame": t, "ratio": loop.ratio, "locked": loop.locked, "count": loop.count,
                       "residual": loop.residual, "peak_bin": loop.peak_bin, "wrap_held": loop.wrap_held,
                       "block_count": loop.block_count, "replica_offset": loop.replica_offset,
                       "recentring": loop.recentring()})
        status[-1]["block"] = loop.frame_done(result)
        for name, value in (writes or {}).get(t, ()):
            loop.config[name] = value
    return status


def wrap_decision(entering, peak, samples_per_bin, guard, power=STRONG, last=287):
    """Whether the block ending with frame last, at entering replica index u_t, is wrap-held."""
    results = [frame_result(16)] * last + [frame_result(peak, power)]
    config = {"wrap_hold": 1, "wrap_guard": guard, "samples_per_bin": samples_per_bin}
    status = loop_run(results, config, replica_offset=(entering - last) % m.REPLICA_LENGTH)
    return status[last]["block"]["wrap_held"]


# u_t, n, SAMPLES_PER_BIN, WRAP_GUARD, wrap-held
@pytest.mark.parametrize("entering, peak, samples_per_bin, guard, held", [
    (406, 14, 0x040, 8, False),      # rising: free from 286 + 8n + G
    (405, 14, 0x040, 8, True),
    (392, 13, 0x03C, 8, False),      # 7.5 x 13 = 97.5 rounds up to 98
    (391, 13, 0x03C, 8, True),
    (294, 20, 0x000, 8, False),
    (293, 20, 0x000, 8, True),
    (511, 27, 0x040, 8, False),      # D_est + G = 224, the last passing value
    (511, 28, 0x040, 8, True),
    (502, 2, 0x040, 200, False),
    (501, 2, 0x040, 200, True),
    (286, 14, 0x1C0, 8, False),      # falling: free from 286 to 511 - 8n - G
    (285, 14, 0x1C0, 8, True),
    (391, 14, 0x1C0, 8, False),
    (392, 14, 0x1C0, 8, True),
    (405, 13, 0x1C4, 8, False),      # -7.5
    (406, 13, 0x1C4, 8, True),
    (439, 2, 0x100, 8, False),       # -32.0, magnitude 256
    (440, 2, 0x100, 8, True),
    (0, 2, 0x1C0, 0, True),
])
def test_wrap_decision(entering, peak, samples_per_bin, guard, held):
    assert wrap_decision(entering, peak, samples_per_bin, guard) == held


def test_wrap_decision_holds_a_weak_free_block():
    assert not wrap_decision(406, 14, 0x040, 8, power=WEAK + 1)
    assert wrap_decision(406, 14, 0x040, 8, power=WEAK)


def test_wrap_decision_leaves_blocks_before_frame_287():
    assert not wrap_decision(0, 16, 0x040, 8, power=WEAK, last=255)
    assert wrap_decision(0, 16, 0x040, 8, power=WEAK, last=287)


def test_wrap_hold_off_judges_every_block():
    status = loop_run([frame_result(16, WEAK)] * 700, {"wrap_guard": 255})
    assert all(s["block"]["judged"] for s in status if s["block"])
    assert all(s["wrap_held"] == 0 for s in status)
    assert status[-1]["block_count"] == 21


def test_wrap_hold_limit_judges_the_17th_block_invalid():
    # locked on bin 16 by the free blocks ending 447 to 511, then a lost echo
    results = [frame_result(16)] * 512 + [frame_result(16, WEAK)] * 1200
    config = {"wrap_hold": 1, "lock_tolerance": 0xFFFF, "lock_count": 1}
    status = loop_run(results, config)
    ends = [s for s in status if s["block"] and s["frame"] >= 287]
    held = [s["frame"] for s in ends if s["block"]["wrap_held"]]
    forced = [s["frame"] for s in ends if s["block"]["forced"]]
    assert held[:5] == list(range(287, 416, 32))
    assert held[5:] == list(range(543, 1024, 32)) + list(range(1087, 1568, 32)) + list(range(1631, 1700, 32))
    assert forced == [1055, 1599]

    # LOCK held through 16 blocks, cleared by the 17th, ratio and PEAK kept
    assert [s["locked"] for s in status[449:1057]] == [1] * 608
    assert status[1057]["locked"] == 0 and status[1057]["count"] == 0 and status[1057]["residual"] == 0
    assert status[1057]["ratio"] == status[1056]["ratio"] and status[1057]["peak_bin"] == 16
    assert [s["wrap_held"] for s in status[1056:1058]] == [1, 0]
    assert status[1057]["block_count"] == status[1056]["block_count"] + 1


def test_recentring_hold_clears_the_wrap_run():
    # Ten weak blocks, then a wrap-held block on bin 26 that triggers. The eight
    # blocks of its hold clear the run, so 16 more weak blocks are held.
    results = [frame_result(16)] * 287 + [frame_result(16, WEAK)] * 320 + [frame_result(26)]
    results += [frame_result(16, WEAK)] * 1000
    config = {"wrap_hold": 1, "recentre_step": 96}
    status = loop_run(results, config)
    ends = [s for s in status if s["block"]]
    assert [s["frame"] for s in ends if s["block"]["replica_offset"] is not None] == [607]
    assert status[609]["replica_offset"] == 512 - 96 and status[609]["wrap_held"] == 1
    assert [s["frame"] for s in ends if s["block"]["held"]] == list(range(639, 864, 32))
    assert [s["frame"] for s in ends if s["block"]["forced"]] == [895 + 16 * 32]
    held = [s["frame"] for s in ends if s["block"]["wrap_held"] and s["frame"] < 1407]
    assert held == list(range(287, 608, 32)) + list(range(895, 1407, 32))


def test_wrap_settings_are_taken_at_the_start_of_the_last_frame():
    # the block ending 415 on bin 14 passes with a guard up to 17
    results = [frame_result(14)] * 512
    config = {"wrap_hold": 1}
    before = loop_run(results, config, {414: [("wrap_guard", 18)]})
    after = loop_run(results, config, {415: [("wrap_guard", 18)]})
    assert before[415]["block"]["wrap_held"] and not before[447]["block"]["wrap_held"]
    assert not after[415]["block"]["wrap_held"] and not after[447]["block"]["wrap_held"]
    assert after[479]["block"]["wrap_held"] is False

    # SAMPLES_PER_BIN of 8.75 gives D_est 123 at bin 14, past the limit of 121 at 415
    before = loop_run(results, config, {414: [("samples_per_bin", 0x046)]})
    after = loop_run(results, config, {415: [("samples_per_bin", 0x046)]})
    assert before[415]["block"]["wrap_held"] and not after[415]["block"]["wrap_held"]


def test_wrap_hold_write_is_first_seen_by_the_block_whose_last_frame_follows():
    rng = np.random.default_rng(7)
    samples = np.floor(rng.normal(0, 100, (420, m.CHANNELS)) + 0.5).astype(np.int64)
    for write_frame, first_held in ((350, 351), (351, 383)):
        datapath = m.Datapath(REPLICA, COEFFICIENTS, output_words=False)
        status = datapath.run(samples, {write_frame: [("wrap_hold", 1)]})
        held = [s["frame"] for s in status if s["block"] and s["block"]["wrap_held"]]
        assert held[0] == first_held
        assert [s["wrap_held"] for s in status[first_held:first_held + 3]] == [0, 0, 1]


def test_wrap_held_and_block_count_change_at_t_plus_2():
    results = [frame_result(16)] * 287 + [frame_result(16, WEAK)] * 100
    status = loop_run(results, {"wrap_hold": 1})
    counts = [s["block_count"] for s in status]
    assert counts[:34] == [0] * 33 + [1]
    assert counts[255:258] == [7, 7, 8]
    assert counts[288:] == [8] * 99
    assert [s["wrap_held"] for s in status[287:291]] == [0, 0, 1, 1]
    assert all(s["wrap_held"] == 0 for s in status[:289])


def test_wrap_held_block_triggers_a_recentre():
    samples = m.physical_echo(330, 8 * 25.5, 2e-4, 3000, noise=30, seed=31)
    config = {"ratio_init": m.RATIO_ONE + round(2e-4 * 2 ** 30), "lock_tolerance": 0x0800, "lock_count": 2,
              "drift_scale": 0x1000, "recentre_step": 96, "wrap_hold": 1}
    status = m.Datapath(REPLICA, COEFFICIENTS, config, output_words=False).run(samples)
    block = status[287]["block"]
    assert block["wrap_held"] and not block["held"] and block["replica_offset"] == 512 - 96
    assert [s["replica_offset"] for s in status] == [0] * 289 + [512 - 96] * 41
    assert [s["frame"] for s in status if s["recentring"]] == list(range(289, 330))
    assert [s["wrap_held"] for s in status[287:323]] == [0, 0] + [1] * 32 + [0, 0]
    names = ("ratio", "locked", "residual", "peak_bin", "peak_offset", "peak_replica_offset", "block_count")
    assert all(status[289][n] == status[288][n] for n in names)
    assert status[289]["block_count"] == 8


# SWEEP SIGN
def drift_results(frames, slope=40, extra=1):
    """Peaks moving slope units a frame, one unit more in each block's last frame: block drift 256 slope + 1."""
    results = []
    for t in range(frames):
        position = (16 << m.PEAK_FRACTION) + slope * t + (extra if t % m.BLOCK_FRAMES == m.BLOCK_FRAMES - 1 else 0)
        results.append(dict(frame_result(16), position=position))
    return results


@pytest.mark.parametrize("samples_per_bin, sweep_sign, measured", [
    (0x040, True, 1920),             # floor(10241 x 3 / 16)
    (0x1C0, True, -1921),            # negated before the shift, so the floor goes down
    (0x1C0, False, 1920),            # release 1.3
    (0x000, True, 1920),
])
def test_falling_sweep_negates_the_drift(samples_per_bin, sweep_sign, measured):
    config = dict(m.DEFAULT_CONFIG, samples_per_bin=samples_per_bin, drift_scale=3, loop_enable=0)
    loop = m.RateLoop(config, sweep_sign)
    block = None
    for t, result in enumerate(drift_results(64)):
        loop.apply(t)
        block = loop.frame_done(result) or block
    assert block["drift"] == 256 * 40 + 1
    assert block["measured"] == measured


def test_falling_sweep_settles_above_one():
    results = drift_results(2000, slope=-40, extra=0)
    config = {"samples_per_bin": 0x1C0, "lock_tolerance": 0xFFFF}
    rising = loop_run(drift_results(2000, slope=40, extra=0), {"lock_tolerance": 0xFFFF})
    falling = loop_run(results, config)
    assert falling[-1]["ratio"] == rising[-1]["ratio"] > m.RATIO_ONE


def test_sweep_sign_is_taken_at_the_start_of_the_last_frame():
    results = drift_results(512, extra=0)
    before = loop_run(results, {"loop_enable": 0}, {414: [("samples_per_bin", 0x1C0)]})
    after = loop_run(results, {"loop_enable": 0}, {415: [("samples_per_bin", 0x1C0)]})
    assert before[383]["block"]["measured"] > 0 and before[415]["block"]["measured"] < 0
    assert after[415]["block"]["measured"] > 0 and after[447]["block"]["measured"] < 0


def test_rounding_is_half_up():
    # W = 1/2 makes every odd u a tie
    half = np.array([1 << (m.TWIDDLE_FRACTION - 1)])
    zero = np.array([0])
    values = np.array([[-3, -1, 1, 3, 2, -2]])
    new_i, new_q = m.dft_update(values, np.zeros_like(values), np.zeros(1, np.int64), np.zeros(1, np.int64),
                                half, zero)
    assert new_i.tolist() == [[-1, 0, 1, 2, 1, -1]]
    new_i, _ = m.dft_update(values, np.zeros_like(values), np.zeros(1, np.int64), np.zeros(1, np.int64),
                            half, zero, rounding="zero")
    assert new_i.tolist() == [[-1, 0, 0, 1, 1, -1]]
