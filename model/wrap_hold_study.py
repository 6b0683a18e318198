import argparse
import collections
import json
import os
import pathlib
import time

# one thread a worker
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

from multiprocessing import Pool

import numpy as np

import drs_model as m

CHUNK = 4096
NOISE = 30
SEED = 7
AMPLITUDES = (3000, 1000, 500)
MAX_JOBS = 8
HELD_LIMIT = 16
WRAP_FIRST_BLOCK = 287
HOLD_BLOCKS = 288                 # frames from a new O_enter to the result of the first judged block
AFTER_HOLD = 96                   # the three judged blocks after a hold also count as at the re-centre
FIRST_LOCK_LIMIT = 24_000
LOCK_SHARE = 0.95
RATIO_SHARE = 0.95
END_LIMIT = 1024
DROPS_LISTED = 12
END_STOPS = 8                     # echo stops spread over one sweep period
END_FIRST_STOP = 32_768
END_AFTER = 4096
END_DELAY = 128.0                 # bin 16; a whole number of turns a period, so every amplitude locks
REPLAY_GUARDS = (4, 8, 12)
REPLAY_DROP_COUNTS = (1, 2, 3, 4)
STUDY_GUARDS = (4, 8, 16, 32)
RECORDED = ("static_5", "static_16", "static_25", "release_plus", "release_minus", "recentre_plus",
            "recentre_minus", "recentre_fast_plus", "recentre_fast_minus")
RECORDED_SCALE = {"release_plus": 2e-4, "release_minus": -2e-4, "recentre_plus": 2e-4, "recentre_minus": -2e-4,
                  "recentre_fast_plus": 1e-2, "recentre_fast_minus": -1e-2}

# the loop registers that the command line must state, as model config keys
REGISTERS = ("drift_scale", "loop_gain", "lock_count", "lock_tolerance", "power_threshold",
             "recentre_margin", "recentre_step", "wrap_guard", "samples_per_bin")

# registers of release 1.2's study, for the runs that must repeat it
RELEASE_12 = {"drift_scale": 0x1000, "recentre_step": 104, "recentre_margin": 4,
              "lock_tolerance": m.DEFAULT_CONFIG["lock_tolerance"]}

Case = collections.namedtuple("Case", "group sweep delay time_scale amplitude frames config stop")


def ppm(ratio_word):
    return (np.asarray(ratio_word, dtype=np.float64) - m.RATIO_ONE) / 2 ** 30 * 1e6


def tolerance_ppm(tolerance):
    return (tolerance << m.RESIDUAL_SHIFT) / 2 ** 30 * 1e6


def start_delay(sweep, bin_position):
    """Delay that puts the beat on a bin at offset 0: 8n rising, -8n mod 512 falling."""
    if sweep == "rising":
        return 8.0 * bin_position
    return float(np.mod(-8.0 * bin_position, m.REPLICA_LENGTH))


def negate9(value):
    return (-m.to_signed(value, 9)) & 0x1FF


# CASES
def build_cases(registers):
    base = dict(registers, wrap_hold=1)
    falling = dict(base, samples_per_bin=negate9(registers["samples_per_bin"]),
                   recentre_step=negate9(registers["recentre_step"]))
    cases = {}
    for amplitude in AMPLITUDES:
        for sign, label in ((1, "plus"), (-1, "minus")):
            cases[f"rising_{label}200_a{amplitude}"] = Case(
                "moving", "rising", start_delay("rising", 16), sign * 2e-4, amplitude, 1_200_000, base, None)
            cases[f"rising_{label}1000_a{amplitude}"] = Case(
                "moving", "rising", start_delay("rising", 16), sign * 1e-3, amplitude, 540_000, base, None)
            cases[f"falling_{label}200_a{amplitude}"] = Case(
                "moving", "falling", start_delay("falling", 16), sign * 2e-4, amplitude, 1_200_000, falling, None)
            cases[f"fast_{label}10000_a{amplitude}"] = Case(
                "fast", "rising", start_delay("rising", 16), sign * 1e-2, amplitude, 64_000, base, None)
        for delay in (58, 130, 194):
            cases[f"static_d{delay}_a{amplitude}"] = Case(
                "static", "rising", float(delay), 0.0, amplitude, 65_536, base, None)
        for delay in (48, 200):
            cases[f"static_d{delay}_step0_a{amplitude}"] = Case(
                "static", "rising", float(delay), 0.0, amplitude, 65_536, dict(base, recentre_step=0), None)
        for index in range(END_STOPS):
            stop = END_FIRST_STOP + index * m.REPLICA_LENGTH // END_STOPS
            cases[f"end_a{amplitude}_{stop}"] = Case(
                "end", "rising", END_DELAY, 0.0, amplitude, stop + END_AFTER, base, stop)

    # hold off, and release 1.2's own study with and without the hold
    for sign, label in ((1, "plus"), (-1, "minus")):
        cases[f"hold_off_{label}200"] = Case(
            "hold_off", "rising", start_delay("rising", 16), sign * 2e-4, 3000, 1_200_000, dict(base, wrap_hold=0), None)
        cases[f"release12_{label}200"] = Case(
            "release12", "rising", start_delay("rising", 16), sign * 2e-4, 3000, 1_200_000,
            dict(registers, **RELEASE_12, wrap_hold=0), None)
        cases[f"replay_check_{label}200"] = Case(
            "replay_check", "rising", start_delay("rising", 16), sign * 2e-4, 3000, 1_200_000,
            dict(base, recentre_step=104), None)
    return cases


# ONE RUN
def sweep_ends(sweep):
    return (0.125, 0.375) if sweep == "rising" else (0.375, 0.125)


def run_case(name, case, folder):
    start, stop = sweep_ends(case.sweep)
    config = dict(m.DEFAULT_CONFIG)
    config.update(case.config)
    datapath = m.Datapath(m.chirp_replica(start, stop), m.interpolator_coefficients(), config, output_words=False)
    frames = case.frames
    per_frame = {
        "ratio": np.zeros(frames, dtype=np.int64),
        "locked": np.zeros(frames, dtype=np.int8),
        "peak": np.zeros(frames, dtype=np.int8),
        "position": np.zeros(frames, dtype=np.int32),
        "power": np.zeros(frames, dtype=np.int64),
        "replica_offset": np.zeros(frames, dtype=np.int16),
        "recentring": np.zeros(frames, dtype=np.int8),
        "wrap_held": np.zeros(frames, dtype=np.int8),
        "block_count": np.zeros(frames, dtype=np.int32),
    }
    block_rows = []
    begin = time.time()
    for first in range(0, frames, CHUNK):
        count = min(CHUNK, frames - first)
        samples = m.physical_echo(count, case.delay, case.time_scale, case.amplitude, noise=NOISE, seed=SEED,
                                  first=first, start=start, stop=stop)

        # echo end: the same noise without the echo
        if case.stop is not None and first + count > case.stop:
            quiet = m.physical_echo(count, case.delay, case.time_scale, 0.0, noise=NOISE, seed=SEED,
                                    first=first, start=start, stop=stop)
            after = np.arange(first, first + count) >= case.stop
            samples[after] = quiet[after]

        for index in range(count):
            status = datapath.step(samples[index])
            t = first + index
            per_frame["ratio"][t] = status["ratio"]
            per_frame["locked"][t] = status["locked"]
            per_frame["peak"][t] = status["peak"]["peak"]
            per_frame["position"][t] = status["peak"]["position"]
            per_frame["power"][t] = status["peak"]["power"]
            per_frame["replica_offset"][t] = status["replica_offset"]
            per_frame["recentring"][t] = status["recentring"]
            per_frame["wrap_held"][t] = status.get("wrap_held", 0)
            per_frame["block_count"][t] = status.get("block_count", 0)
            block = status["block"]
            if block:
                block_rows.append((t, block["drift"], block["measured"], block["valid"], block["held"],
                                   -1 if block["replica_offset"] is None else block["replica_offset"],
                                   int(bool(block.get("wrap_held", False))), int(bool(block.get("forced", False)))))
    seconds = time.time() - begin
    np.savez(folder / f"{name}.npz", blocks=np.array(block_rows, dtype=np.int64),
             config=json.dumps(config, sort_keys=True), seconds=seconds, **per_frame)
    return name, seconds


# LOCK AND RATIO FIGURES
def falls_of(locked):
    return np.flatnonzero(np.diff(locked.astype(np.int64)) < 0) + 1


def recentre_frames(replica_offset):
    """Frames at which O_enter changed, the start of each hold."""
    return np.flatnonzero(np.diff(replica_offset.astype(np.int64)) != 0) + 1


def at_recentre(frame, changes):
    return bool(np.any((frame >= changes) & (frame <= changes + HOLD_BLOCKS + AFTER_HOLD)))


def span_figures(locked, ratio, time_scale, tolerance, end, changes):
    """First lock, then the lock share, drops and ratio error from it to end."""
    locked = np.asarray(locked[:end])
    result = {"first_lock": int(np.argmax(locked)) if locked.any() else None}
    if result["first_lock"] is None:
        result.update(lock_share=0.0, drops=0, drops_at_recentre=0, ratio_share=0.0, ratio_worst=None,
                      ratio_mean=None, clamp_frames=0, falls=[])
        return result
    span = slice(result["first_lock"], end)
    deviation = np.abs(ppm(ratio[span]) - time_scale * 1e6)
    falls = falls_of(locked)
    result["lock_share"] = float(locked[span].mean())
    result["falls"] = [int(f) for f in falls]
    result["drops"] = len(falls)
    result["drops_at_recentre"] = sum(at_recentre(f, changes) for f in falls)
    result["ratio_share"] = float(np.mean(deviation <= tolerance_ppm(tolerance)))
    result["ratio_worst"] = float(deviation.max())
    result["ratio_mean"] = float(ppm(ratio[span]).mean())
    result["clamp_frames"] = int(np.sum((ratio[span] == m.RATIO_MIN) | (ratio[span] == m.RATIO_MAX)))
    return result


def wrap_test(t, peak, power, replica_offset, guard, samples_per_bin, threshold):
    """The chip's wrap test of the blocks ending at t: True where the block fails it."""
    u = (t + replica_offset) % m.REPLICA_LENGTH
    spb = m.to_signed(samples_per_bin, 9)
    estimate = (abs(spb) * peak + 4) >> 3
    if spb >= 0:
        limit = u - 286 - guard
    else:
        limit = np.where(u >= 286, 511 - guard - u, -1)
    weak = power < (threshold << m.POWER_THRESHOLD_SHIFT)
    return (t >= WRAP_FIRST_BLOCK) & ((estimate > limit) | weak), u, weak


# REPLAY OF RELEASE 1.2'S DRIFTS
def replay(data, registers, guard, drop_count):
    """Release 1.2's recorded drifts through the chip's hold rule and a lock-drop count.

    The drift of a block does not depend on the ratio, and the offsets follow
    the same triggers with the hold as without it, so the loop figures are
    exact. An invalid block, the 17th held one included, counts as a failing
    block toward the drop count.
    """
    blocks = data["blocks"]
    frames = len(data["peak"])
    ends = blocks[:, 0]
    fail, u, weak = wrap_test(ends, data["peak"][ends].astype(np.int64), data["power"][ends],
                              data["replica_offset"][ends].astype(np.int64), guard,
                              registers["samples_per_bin"], registers["power_threshold"])
    tolerance = registers["lock_tolerance"] << m.RESIDUAL_SHIFT
    ratio_word, locked, count, fails, run = m.RATIO_ONE, 0, 0, 0, 0
    locked_frames = np.full(frames, -1, dtype=np.int64)
    ratio_frames = np.full(frames, -1, dtype=np.int64)
    locked_frames[0], ratio_frames[0] = 0, m.RATIO_ONE
    counts = collections.Counter()
    rows = {}
    last_pass = None
    for row, (t, drift, _, valid, held, *_) in enumerate(blocks):
        if t + 2 >= frames:
            break
        if held:
            run = 0
            continue
        if fail[row] and run < HELD_LIMIT:
            run += 1
            counts["held"] += 1
            counts["weak"] += int(weak[row])
            continue
        forced = bool(fail[row])
        run = 0
        valid = bool(valid) and not forced
        counts["forced"] += int(forced)
        counts["judged"] += 1
        if t >= WRAP_FIRST_BLOCK and not forced:
            last_pass = int(t)
        measured = m.saturate_int((int(drift) * registers["drift_scale"]) >> m.DRIFT_SCALE_SHIFT, 32)
        error = measured - (ratio_word - m.RATIO_ONE) if valid else 0
        good = valid and abs(error) <= tolerance
        count = min(count + 1, 255) if good else 0
        fails = 0 if good else fails + 1
        locked = int((good and count >= registers["lock_count"]) or (locked and fails < drop_count))
        ratio_word = max(m.RATIO_MIN, min(m.RATIO_MAX, ratio_word + (error >> registers["loop_gain"])))
        locked_frames[t + 2], ratio_frames[t + 2] = locked, ratio_word
        rows[int(t)] = {"u": int(u[row]), "peak": int(data["peak"][t]), "error": error / 2 ** 30 * 1e6,
                        "valid": valid, "forced": forced}

    # hold each result until the next
    index = np.maximum.accumulate(np.where(locked_frames >= 0, np.arange(frames), 0))
    return locked_frames[index], ratio_frames[index], counts, rows, last_pass


def step_zero_end(data, last_pass, threshold):
    """First strong frame with the peak on a search edge, or the result after the last passing block."""
    strong = data["power"] >= (threshold << m.POWER_THRESHOLD_SHIFT)
    edge = np.flatnonzero(strong & np.isin(data["peak"], (m.SEARCH_FIRST, m.SEARCH_LAST)))
    end = len(data["peak"])
    if len(edge):
        end = min(end, int(edge[0]))
    if last_pass is not None:
        end = min(end, last_pass + 3)
    return end


def replay_job(name, folder, registers, guard, drop_count):
    data = dict(np.load(folder / f"{name}.npz"))
    locked, ratio, counts, rows, last_pass = replay(data, registers, guard, drop_count)
    changes = recentre_frames(data["replica_offset"])
    step_zero = len(changes) == 0 and name.startswith("release")
    end = step_zero_end(data, last_pass, registers["power_threshold"]) if step_zero else len(locked)
    result = span_figures(locked, ratio, RECORDED_SCALE.get(name, 0.0), registers["lock_tolerance"], end, changes)
    result.update(name=name, guard=guard, drop_count=drop_count, end=end, frames=len(locked), **counts)
    result["drop_rows"] = [dict(rows[f - 2], fall=f, block_end=f - 2, at_recentre=at_recentre(f, changes))
                           for f in result["falls"]]
    result["recentres"] = [int(c) for c in changes]
    return result


def print_replay(results, registers):
    print(f"REPLAY of release 1.2's recorded drifts, LOCK_TOLERANCE {registers['lock_tolerance']:#06x} "
          f"({tolerance_ppm(registers['lock_tolerance']):.1f} ppm), SAMPLES_PER_BIN "
          f"{registers['samples_per_bin']:#05x}, held-block limit {HELD_LIMIT}")
    print(f"  {'run':20} {'guard':>5} {'drop':>4} {'end':>8} {'lock from':>9} {'LOCK':>7} {'drops':>5} "
          f"{'at rc':>5} {'ratio in':>8} {'worst':>6} {'held':>6} {'weak':>5} {'judged':>6} {'forced':>6}")
    for r in results:
        first = "-" if r["first_lock"] is None else str(r["first_lock"])
        worst = "-" if r["ratio_worst"] is None else f"{r['ratio_worst']:.0f}"
        print(f"  {r['name']:20} {r['guard']:5d} {r['drop_count']:4d} {r['end']:8d} {first:>9} "
              f"{100 * r['lock_share']:6.2f}% {r['drops']:5d} {r['drops_at_recentre']:5d} "
              f"{100 * r['ratio_share']:7.2f}% {worst:>6} {r.get('held', 0):6d} {r.get('weak', 0):5d} "
              f"{r.get('judged', 0):6d} {r.get('forced', 0):6d}")
    print()
    print(f"  drops at guard {registers['wrap_guard']}, drop count 1: run, LOCK falls at frame, block end, "
          "peak bin, u, error (ppm), valid, re-centres (hold starts), at a re-centre")
    for r in results:
        if r["guard"] != registers["wrap_guard"] or r["drop_count"] != 1 or not r["drop_rows"]:
            continue
        for row in r["drop_rows"]:
            print(f"  {r['name']:20} {row['fall']:8d} {row['block_end']:8d} {row['peak']:3d} {row['u']:4d} "
                  f"{row['error']:+9.1f} {int(row['valid'])} {r['recentres']} {row['at_recentre']}")
    print()


# SUMMARY OF ONE RUN
def summarize(name, case, folder, registers):
    data = dict(np.load(folder / f"{name}.npz"))
    config = json.loads(str(data["config"]))
    expected = dict(m.DEFAULT_CONFIG)
    expected.update(case.config)
    if config != json.loads(json.dumps(expected, sort_keys=True)):
        raise SystemExit(f"{name}: saved with other registers than this command line gives")
    locked, ratio, peak = data["locked"], data["ratio"], data["peak"].astype(np.int64)
    frames = len(locked)
    changes = recentre_frames(data["replica_offset"])
    result = {"name": name, "group": case.group, "sweep": case.sweep, "time_scale": case.time_scale,
              "amplitude": case.amplitude, "frames": frames, "delay": case.delay, "seconds": float(data["seconds"]),
              "config": config}

    # echo end
    if case.stop is not None:
        after = np.flatnonzero(locked[case.stop:] == 0)
        result["locked_at_stop"] = int(locked[case.stop])
        result["fall_after_stop"] = int(after[0]) if len(after) else None
        result["fall_cause"] = None
        if len(after):
            row = np.flatnonzero(data["blocks"][:, 0] == case.stop + int(after[0]) - 2)
            if len(row):
                block = data["blocks"][row[0]]
                result["fall_cause"] = "17th held" if block[7] else "invalid" if not block[3] else "error"
        return result

    end = frames
    result.update(span_figures(locked, ratio, case.time_scale, config["lock_tolerance"], end, changes))

    # re-centres
    step = m.to_signed(config["recentre_step"], 9)
    result["recentres"] = []
    for change in changes:
        before = int(data["replica_offset"][change - 1])
        after = int(data["replica_offset"][change])
        side = "upper" if (after - before) % m.REPLICA_LENGTH == (-step) % m.REPLICA_LENGTH else "lower"
        result["recentres"].append({"frame": int(change), "block_end": int(change - 2), "side": side,
                                    "peak": int(peak[change - 2]), "offset_before": before, "offset_after": after,
                                    "wrap_held": int(data["wrap_held"][change])})

    # blocks by outcome
    blocks = data["blocks"]
    ends = blocks[:, 0]
    fail, u, weak = wrap_test(ends, peak[ends], data["power"][ends], data["replica_offset"][ends].astype(np.int64),
                              config.get("wrap_guard", 8), config.get("samples_per_bin", 0x40),
                              config["power_threshold"])
    held = blocks[:, 4].astype(bool)
    wrap_held = blocks[:, 6].astype(bool)
    forced = blocks[:, 7].astype(bool)
    judged = ~held & ~wrap_held
    result["blocks"] = len(blocks)
    result["recentre_held"] = int(held.sum())
    result["wrap_held_blocks"] = int(wrap_held.sum())
    result["weak_held"] = int((wrap_held & weak).sum())
    result["judged"] = int(judged.sum())
    result["forced"] = int(forced.sum())
    result["block_count_last"] = int(data["block_count"][-1])
    result["judged_invalid"] = int((judged & ~blocks[:, 3].astype(bool) & (ends >= WRAP_FIRST_BLOCK)).sum())

    # the model's hold against the chip's rule recomputed from its own peaks
    if config.get("wrap_hold"):
        run, disagree = 0, 0
        for row in range(len(blocks)):
            if held[row]:
                run = 0
                expect = "recentre"
            elif fail[row] and run < HELD_LIMIT:
                run += 1
                expect = "wrap"
            else:
                expect = "forced" if fail[row] else "judged"
                run = 0
            actual = "recentre" if held[row] else "wrap" if wrap_held[row] else "forced" if forced[row] else "judged"
            disagree += int(expect != actual)
        result["rule_disagree"] = disagree

    # drops, where they fall
    rows = {int(t): row for row, t in enumerate(ends)}
    result["drop_rows"] = []
    for fall in result.get("falls", []):
        row = rows.get(fall - 2)
        entry = {"fall": fall, "peak": int(peak[fall - 2]),
                 "u": (fall - 2 + int(data["replica_offset"][fall - 2])) % m.REPLICA_LENGTH,
                 "at_recentre": at_recentre(fall, changes)}
        if row is not None:
            entry["error"] = (blocks[row, 2] - (int(ratio[fall - 1]) - m.RATIO_ONE)) / 2 ** 30 * 1e6
            entry["valid"] = int(blocks[row, 3])
            entry["forced"] = int(forced[row])
        result["drop_rows"].append(entry)
    return result


def compare_release12(name, folder, recorded_folder):
    """Every per-frame array and block row of a hold-off run against release 1.2's recorded run."""
    recorded_name = {"release12_plus200": "recentre_plus", "release12_minus200": "recentre_minus"}[name]
    path = recorded_folder / f"{recorded_name}.npz"
    if not path.exists():
        return name, recorded_name, "recorded run missing"
    new = np.load(folder / f"{name}.npz")
    old = np.load(path)
    differ = [key for key in old.files if key != "blocks" and not np.array_equal(old[key], new[key])]
    if not np.array_equal(old["blocks"], new["blocks"][:, :6]):
        differ.append("blocks")
    return name, recorded_name, ", ".join(differ) if differ else "identical"


def compare_replay(name, folder, recorded_folder, registers):
    """A model run with the hold at step 104 against the replay of the matching recorded run."""
    recorded_name = {"replay_check_plus200": "recentre_plus", "replay_check_minus200": "recentre_minus"}[name]
    path = recorded_folder / f"{recorded_name}.npz"
    if not path.exists():
        return name, recorded_name, "recorded run missing"
    new = np.load(folder / f"{name}.npz")
    locked, ratio, *_ = replay(dict(np.load(path)), registers, registers["wrap_guard"], 1)
    same_lock = np.array_equal(locked, new["locked"])
    same_ratio = np.array_equal(ratio, new["ratio"])
    if same_lock and same_ratio:
        return name, recorded_name, "identical LOCK and ratio in every frame"
    first = int(np.argmax((locked != new["locked"]) | (ratio != new["ratio"])))
    return name, recorded_name, f"differ from frame {first}"


# A DROP COUNT ON THE STUDY'S OWN RUNS
def drop_count_job(name, case, folder, registers):
    data = dict(np.load(folder / f"{name}.npz"))
    config = dict(registers, **case.config)
    changes = recentre_frames(data["replica_offset"])
    rows = []
    for drop_count in REPLAY_DROP_COUNTS:
        locked, ratio, *_ = replay(data, config, config["wrap_guard"], drop_count)
        figures = span_figures(locked, ratio, case.time_scale, config["lock_tolerance"], len(locked), changes)
        rows.append((drop_count, figures["lock_share"], figures["drops"]))
    same = np.array_equal(replay(data, config, config["wrap_guard"], 1)[0], data["locked"])
    guards = []
    for guard in STUDY_GUARDS:
        locked, ratio, *_ = replay(data, config, guard, 1)
        figures = span_figures(locked, ratio, case.time_scale, config["lock_tolerance"], len(locked), changes)
        guards.append((guard, figures["lock_share"], figures["ratio_share"]))
    return name, rows, same, guards


def print_drop_counts(rows):
    print("LOCK WITH A DROP COUNT, replayed on the study's runs: run, LOCK share after first lock and drops for "
          "drop counts " + ", ".join(map(str, REPLAY_DROP_COUNTS)) + "; drop count 1 equal to the model's LOCK")
    for name, figures, same, _ in rows:
        text = "  ".join(f"{100 * share:6.2f}% {drops:4d}" for _, share, drops in figures)
        print(f"  {name:26} {text}  {same}")
    print()
    print("LOCK BY GUARD, replayed on the study's runs at drop count 1: run, LOCK share and ratio within tolerance "
          "for WRAP_GUARD " + ", ".join(map(str, STUDY_GUARDS)))
    for name, _, _, guards in rows:
        text = "  ".join(f"{100 * share:6.2f}% {100 * inside:6.2f}%" for _, share, inside in guards)
        print(f"  {name:26} {text}")
    print()


# REMAINDER ERROR OF THE FREE BLOCKS
def rounded_dft_update(s_i, s_q, d_i, d_q, twiddle_i=m.TWIDDLE_I, twiddle_q=m.TWIDDLE_Q):
    """The sliding DFT step rounded to nearest in place of the datapath's truncation toward zero."""
    u_i = s_i + np.asarray(d_i)[..., None]
    u_q = s_q + np.asarray(d_q)[..., None]
    half = 1 << (m.TWIDDLE_FRACTION - 1)
    v_i = u_i * twiddle_i - u_q * twiddle_q + half
    v_q = u_i * twiddle_q + u_q * twiddle_i + half
    return (m.saturate(v_i >> m.TWIDDLE_FRACTION, m.BIN_WIDTH),
            m.saturate(v_q >> m.TWIDDLE_FRACTION, m.BIN_WIDTH))


def free_block_error(amplitude, delay, rounded, guard):
    """Median measured time scale of each free block end, static echo without noise, loop off."""
    frames = 12_288
    update = m.dft_update
    if rounded:
        m.dft_update = rounded_dft_update
    try:
        samples = m.physical_echo(frames, delay, 0.0, amplitude, seed=SEED)
        datapath = m.Datapath(m.chirp_replica(), m.interpolator_coefficients(),
                              {"drift_scale": 0x1000, "loop_enable": 0}, output_words=False)
        status = datapath.run(samples)
    finally:
        m.dft_update = update
    errors = collections.defaultdict(list)
    for entry in status:
        u = entry["frame"] % m.REPLICA_LENGTH
        if entry["block"] and entry["frame"] >= frames // 2 and u >= 286 + delay + guard:
            errors[u].append(entry["block"]["measured"] / 2 ** 30 * 1e6)
    return amplitude, delay, rounded, {u: float(np.median(values)) for u, values in sorted(errors.items())}


def print_remainder(rows):
    print("FREE BLOCKS, static echo without noise, loop off: amplitude, delay, sliding DFT step, "
          "median measured time scale at each free block end u (ppm)")
    for amplitude, delay, rounded, medians in rows:
        text = "  ".join(f"{u}: {value:+7.1f}" for u, value in medians.items())
        print(f"  {amplitude:5d} {delay:4.0f} {'rounded' if rounded else 'model':8} {text}")
    print()


# REPORT
def verdict(passed):
    return "pass" if passed else "MISS"


def print_header(registers):
    print("loop registers: " + ", ".join(f"{key.upper()} {registers[key]:#06x}" for key in REGISTERS))
    print(f"WRAP_HOLD 1 unless stated; falling sweep with SAMPLES_PER_BIN {negate9(registers['samples_per_bin']):#05x} "
          f"and RECENTRE_STEP {negate9(registers['recentre_step']):#05x}; echo {', '.join(map(str, AMPLITUDES))} LSB, "
          f"noise {NOISE} LSB rms, seed {SEED}")
    print(f"LOCK_TOLERANCE {tolerance_ppm(registers['lock_tolerance']):.1f} ppm; a drop is at a re-centre when it "
          f"falls within {HOLD_BLOCKS + AFTER_HOLD} frames of a new O_enter")
    print()


def print_moving(results, registers):
    print("MOVING ECHOES from bin 16: run, frames, re-centres, first LOCK, LOCK share, drops (at a re-centre), "
          "ratio within tolerance, worst, mean ratio (ppm), clamp frames, run time; verdicts")
    for r in results:
        if r["group"] not in ("moving", "fast", "hold_off", "release12", "replay_check"):
            continue
        need = 5 if abs(r["time_scale"]) >= 1e-3 else 2
        first = "-" if r["first_lock"] is None else str(r["first_lock"])
        worst = "-" if r["ratio_worst"] is None else f"{r['ratio_worst']:.0f}"
        mean = "-" if r["ratio_mean"] is None else f"{r['ratio_mean']:+.1f}"
        checks = [
            ("re-centres", len(r["recentres"]) >= need),
            ("first lock", r["first_lock"] is not None and r["first_lock"] <= FIRST_LOCK_LIMIT),
            ("LOCK", r["lock_share"] >= LOCK_SHARE),
            ("no drop at a re-centre", r["drops_at_recentre"] == 0),
            ("ratio", r["ratio_share"] >= RATIO_SHARE),
            ("clamp", r["clamp_frames"] == 0),
            ("sign", r["ratio_mean"] is not None and r["ratio_mean"] * r["time_scale"] > 0),
        ]
        marks = " ".join(f"{label}:{verdict(ok)}" for label, ok in checks) if r["group"] == "moving" else "no target"
        print(f"  {r['name']:26} {r['frames']:8d} {len(r['recentres']):2d} {first:>7} {100 * r['lock_share']:6.2f}% "
              f"{r['drops']:4d} ({r['drops_at_recentre']}) {100 * r['ratio_share']:6.2f}% {worst:>6} {mean:>8} "
              f"{r['clamp_frames']:6d} {r['seconds']:5.0f} s  {marks}")
    print()
    print("  blocks: run, re-centring held, wrap-held (weak), judged, 17th judged invalid, judged invalid, "
          "BLOCK_COUNT at the end, blocks where the model and the rule recomputed from its peaks disagree")
    for r in results:
        if r["group"] in ("end",):
            continue
        print(f"  {r['name']:26} {r['recentre_held']:6d} {r['wrap_held_blocks']:6d} ({r['weak_held']:5d}) "
              f"{r['judged']:6d} {r['forced']:5d} {r['judged_invalid']:5d} {r['block_count_last']:6d} "
              f"{r.get('rule_disagree', '-')}")
    print()
    print("  re-centres: run, block end, side, peak bin, O_enter before -> after, trigger block wrap-held")
    for r in results:
        for entry in r.get("recentres", []):
            print(f"  {r['name']:26} {entry['block_end']:8d} {entry['side']:5} {entry['peak']:3d} "
                  f"{entry['offset_before']:4d} -> {entry['offset_after']:4d} {entry['wrap_held']}")
    print()
    print(f"  drops, the first {DROPS_LISTED} of each run and every one at a re-centre: run, LOCK falls at frame, "
          "peak bin and u of the block, error (ppm), valid, 17th held, at a re-centre")
    for r in results:
        if r["group"] != "moving":
            continue
        for row in r.get("drop_rows", [])[:DROPS_LISTED]:
            error = f"{row['error']:+10.1f}" if "error" in row else "-"
            print(f"  {r['name']:26} {row['fall']:8d} {row['peak']:3d} {row['u']:4d} {error:>10} "
                  f"{row.get('valid', '-')} {row.get('forced', '-')} {row['at_recentre']}")
        if len(r.get("drop_rows", [])) > DROPS_LISTED:
            print(f"  {r['name']:26} and {len(r['drop_rows']) - DROPS_LISTED} more")
        for row in r.get("drop_rows", []):
            if row["at_recentre"] and r["drop_rows"].index(row) >= DROPS_LISTED:
                print(f"  {r['name']:26} {row['fall']:8d} {row['peak']:3d} {row['u']:4d} "
                      f"{row.get('error', 0):+10.1f} {row.get('valid', '-')} {row.get('forced', '-')} True")
    print()


def print_static(results):
    print("STATIC ECHOES: run, delay, RECENTRE_STEP, re-centres, first LOCK, LOCK share, drops, "
          "ratio within tolerance of 1, worst (ppm), run time; verdicts")
    for r in results:
        if r["group"] != "static":
            continue
        first = "-" if r["first_lock"] is None else str(r["first_lock"])
        worst = "-" if r["ratio_worst"] is None else f"{r['ratio_worst']:.0f}"
        checks = [("lock", r["first_lock"] is not None and r["lock_share"] >= LOCK_SHARE),
                  ("ratio", r["ratio_share"] >= RATIO_SHARE), ("clamp", r["clamp_frames"] == 0)]
        print(f"  {r['name']:26} {r['delay']:5.0f} {m.to_signed(r['config']['recentre_step'], 9):4d} "
              f"{len(r['recentres']):2d} {first:>7} {100 * r['lock_share']:6.2f}% {r['drops']:4d} "
              f"{100 * r['ratio_share']:6.2f}% {worst:>6} {r['seconds']:5.0f} s  "
              + " ".join(f"{label}:{verdict(ok)}" for label, ok in checks))
    print()


def print_end(results):
    print(f"ECHO END, static echo at delay {END_DELAY:.0f}: amplitude, echo stop frames, LOCK at the stop, frames to the LOCK "
          f"fall (target {END_LIMIT}); verdict")
    by_amplitude = collections.defaultdict(list)
    for r in results:
        if r["group"] == "end":
            by_amplitude[r["amplitude"]].append(r)
    for amplitude, rows in by_amplitude.items():
        rows.sort(key=lambda r: r["frames"])
        falls = [r["fall_after_stop"] for r in rows]
        locked = [r["locked_at_stop"] for r in rows]
        causes = collections.Counter(r["fall_cause"] for r in rows)
        worst = None if None in falls else max(falls)
        ok = all(locked) and worst is not None and worst <= END_LIMIT
        print(f"  {amplitude:5d} stops {rows[0]['frames'] - END_AFTER}..{rows[-1]['frames'] - END_AFTER} "
              f"locked {sum(locked)}/{len(rows)} falls {falls} worst {worst} "
              f"({', '.join(f'{count} {cause}' for cause, count in causes.items())})  {verdict(ok)}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="/var/cache/drs/study13")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--report", action="store_true", help="summarize saved runs without running them")
    parser.add_argument("--replay", metavar="FOLDER", help="replay release 1.2's recorded runs from this folder")
    for key in REGISTERS:
        parser.add_argument("--" + key.replace("_", "-"), dest=key, type=lambda text: int(text, 0), required=True)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    registers = {key: getattr(args, key) for key in REGISTERS}
    jobs = max(1, min(args.jobs, MAX_JOBS))
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    print_header(registers)

    if args.replay:
        recorded = pathlib.Path(args.replay)
        names = [name for name in RECORDED if (recorded / f"{name}.npz").exists()]
        if not names:
            raise SystemExit(f"no recorded runs in {recorded}")
        work = [(name, recorded, registers, guard, drop) for name in names
                for guard in REPLAY_GUARDS for drop in REPLAY_DROP_COUNTS]
        with Pool(jobs) as pool:
            results = pool.starmap(replay_job, work)
        print_replay(results, registers)
        if not args.cases and not args.report:
            return

    cases = build_cases(registers)
    names = args.cases or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        raise SystemExit(f"unknown cases: {', '.join(unknown)}")

    if not args.report:
        order = sorted(names, key=lambda name: -cases[name].frames)
        begin = time.time()
        with Pool(jobs) as pool:
            for name, seconds in pool.starmap(run_case, [(name, cases[name], folder) for name in order]):
                print(f"{name}: {cases[name].frames} frames in {seconds:.0f} s", flush=True)
        print(f"all runs: {time.time() - begin:.0f} s on {jobs} processes")
        print()

    missing = [name for name in names if not (folder / f"{name}.npz").exists()]
    if missing:
        raise SystemExit(f"no saved run for: {', '.join(missing)}")
    with Pool(jobs) as pool:
        results = pool.starmap(summarize, [(name, cases[name], folder, registers) for name in names])
        recorded = pathlib.Path(args.replay or "/var/cache/drs/model_study/runs")
        checks = pool.starmap(compare_release12, [(name, folder, recorded) for name in names
                                                   if cases[name].group == "release12"])
        drop_counts = pool.starmap(drop_count_job, [(name, cases[name], folder, registers) for name in names
                                                    if cases[name].group == "moving"])
        remainder = pool.starmap(free_block_error, [(amplitude, delay, rounded, registers["wrap_guard"])
                                                    for amplitude in AMPLITUDES for delay in (128.0, 130.0)
                                                    for rounded in (False, True)])
        checks += pool.starmap(compare_replay, [(name, folder, recorded, registers) for name in names
                                                if cases[name].group == "replay_check"])
    print_moving(results, registers)
    print_static(results)
    print_end(results)
    print_drop_counts(drop_counts)
    print_remainder(remainder)
    print("AGAINST RELEASE 1.2'S RECORDED RUNS")
    for name, recorded_name, outcome in checks:
        print(f"  {name:26} {recorded_name:16} {outcome}")


if __name__ == "__main__":
    main()
