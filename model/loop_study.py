import argparse
import collections
import fnmatch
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
SECOND_SEED = 11
AMPLITUDES = (3000, 1000, 500)
MAX_JOBS = 7
HELD_LIMIT = 16
WRAP_FIRST_BLOCK = 287
HOLD_BLOCKS = 288                 # frames from a new O_enter to the result of the first judged block
AFTER_HOLD = 96                   # the three judged blocks after a hold also count as at the re-centre
FIRST_LOCK_LIMIT = 24_000
LOCK_SHARE = 0.95
RATIO_SHARE = 0.95
END_LIMIT = 1024
DROPS_LISTED = 12
DROP_COUNTS = (1, 2, 3, 4)

# run lengths
TAIL = 8192                       # frames run on after the last re-centre that a case needs
SLOW_FRAMES = 1_200_000           # cap at 200 ppm, two re-centres
QUICK_FRAMES = 600_000            # cap at 1,000 ppm, five re-centres
FAST_FRAMES = 64_000
STATIC_FRAMES = 32_768
DISAGREE_FRAMES = 120_000
END_STOPS = 8                     # echo stops spread over one sweep period
END_FIRST_STOP = 16_384
END_AFTER = 4096
END_BIN = 16                      # delay 128 rising, 384 falling

# static echoes by beat bin, so that both sweeps see the same beat
STATIC_BINS = (7.25, 16.25, 24.25)
STATIC_STEP_ZERO_BINS = (6, 25)

# model options of each release
RELEASES = {
    "2.0": {"rounding": "nearest", "sweep_sign": True},
    "1.3": {"rounding": "zero", "sweep_sign": False},
}

# the loop registers that the command line must state, as model config keys
REGISTERS = ("drift_scale", "loop_gain", "lock_count", "lock_tolerance", "power_threshold",
             "recentre_margin", "recentre_step", "wrap_guard", "samples_per_bin")

Case = collections.namedtuple("Case", "group sweep delay time_scale amplitude seed frames recentres config stop")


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


def scale_label(time_scale):
    return f"{'plus' if time_scale > 0 else 'minus'}{abs(round(time_scale * 1e6))}"


# CASES
def build_cases(registers):
    rising = dict(registers, wrap_hold=1)
    falling = dict(rising, samples_per_bin=negate9(registers["samples_per_bin"]),
                   recentre_step=negate9(registers["recentre_step"]))
    cases = {}
    for sweep, config in (("rising", rising), ("falling", falling)):
        start = start_delay(sweep, 16)
        for amplitude in AMPLITUDES:
            for sign in (1, -1):
                for time_scale, need, cap in ((2e-4, 2, SLOW_FRAMES), (1e-3, 5, QUICK_FRAMES)):
                    cases[f"{sweep}_{scale_label(sign * time_scale)}_a{amplitude}"] = Case(
                        "moving", sweep, start, sign * time_scale, amplitude, SEED, cap, need, config, None)
                cases[f"{sweep}_fast_{scale_label(sign * 1e-2)}_a{amplitude}"] = Case(
                    "fast", sweep, start, sign * 1e-2, amplitude, SEED, FAST_FRAMES, 0, config, None)
            for beat in STATIC_BINS:
                delay = start_delay(sweep, beat)
                cases[f"{sweep}_static_d{delay:.0f}_a{amplitude}"] = Case(
                    "static", sweep, delay, 0.0, amplitude, SEED, STATIC_FRAMES, 0, config, None)
            for beat in STATIC_STEP_ZERO_BINS:
                delay = start_delay(sweep, beat)
                cases[f"{sweep}_static_d{delay:.0f}_step0_a{amplitude}"] = Case(
                    "static", sweep, delay, 0.0, amplitude, SEED, STATIC_FRAMES, 0, dict(config, recentre_step=0), None)
            for index in range(END_STOPS):
                stop = END_FIRST_STOP + index * m.REPLICA_LENGTH // END_STOPS
                cases[f"{sweep}_end_a{amplitude}_{stop}"] = Case(
                    "end", sweep, start_delay(sweep, END_BIN), 0.0, amplitude, SEED, stop + END_AFTER, 0, config, stop)
        for sign in (1, -1):
            cases[f"{sweep}_{scale_label(sign * 2e-4)}_a1000_seed{SECOND_SEED}"] = Case(
                "moving", sweep, start, sign * 2e-4, 1000, SECOND_SEED, SLOW_FRAMES, 2, config, None)

    # The signs disagree: a falling sweep with a rising step. The echo starts
    # near a margin (bin 8 or 24) so that the re-centre comes early.
    disagree = dict(falling, recentre_step=registers["recentre_step"])
    for amplitude in AMPLITUDES:
        for sign, beat in ((1, 8.0), (-1, 24.0)):
            cases[f"disagree_{scale_label(sign * 2e-4)}_a{amplitude}"] = Case(
                "disagree", "falling", start_delay("falling", beat), sign * 2e-4, amplitude, SEED, DISAGREE_FRAMES, 1,
                disagree, None)

    # release 1.3's own length of a recorded static case, for the model in release 1.3 mode
    cases["repeat_static_d130_a3000"] = Case("repeat", "rising", 130.0, 0.0, 3000, SEED, 65_536, 0, rising, None)
    return cases


# ONE RUN
def sweep_ends(sweep):
    return (0.125, 0.375) if sweep == "rising" else (0.375, 0.125)


def run_case(name, case, folder, release):
    start, stop = sweep_ends(case.sweep)
    config = dict(m.DEFAULT_CONFIG)
    config.update(case.config)
    datapath = m.Datapath(m.chirp_replica(start, stop), m.interpolator_coefficients(), config, output_words=False,
                          **RELEASES[release])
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
    recentres = 0
    end = frames
    begin = time.time()
    for first in range(0, frames, CHUNK):
        if first >= end:
            break
        count = min(CHUNK, frames - first)
        samples = m.physical_echo(count, case.delay, case.time_scale, case.amplitude, noise=NOISE, seed=case.seed,
                                  first=first, start=start, stop=stop)

        # echo end: the same noise without the echo
        if case.stop is not None and first + count > case.stop:
            quiet = m.physical_echo(count, case.delay, case.time_scale, 0.0, noise=NOISE, seed=case.seed,
                                    first=first, start=start, stop=stop)
            after = np.arange(first, first + count) >= case.stop
            samples[after] = quiet[after]

        for index in range(count):
            t = first + index
            if t >= end:
                break
            status = datapath.step(samples[index])
            per_frame["ratio"][t] = status["ratio"]
            per_frame["locked"][t] = status["locked"]
            per_frame["peak"][t] = status["peak"]["peak"]
            per_frame["position"][t] = status["peak"]["position"]
            per_frame["power"][t] = status["peak"]["power"]
            per_frame["replica_offset"][t] = status["replica_offset"]
            per_frame["recentring"][t] = status["recentring"]
            per_frame["wrap_held"][t] = status["wrap_held"]
            per_frame["block_count"][t] = status["block_count"]
            block = status["block"]
            if block:
                block_rows.append((t, block["drift"], block["measured"], block["valid"], block["held"],
                                   -1 if block["replica_offset"] is None else block["replica_offset"],
                                   int(block["wrap_held"]), int(block["forced"])))

            # stop a run once it is past the re-centres it needs
            if t and per_frame["replica_offset"][t] != per_frame["replica_offset"][t - 1]:
                recentres += 1
                if case.recentres and recentres == case.recentres:
                    end = min(frames, t + TAIL)
    seconds = time.time() - begin
    per_frame = {key: value[:end] for key, value in per_frame.items()}
    np.savez(folder / f"{name}.npz", blocks=np.array(block_rows, dtype=np.int64),
             config=json.dumps(config, sort_keys=True), release=release, seed=case.seed, seconds=seconds,
             **per_frame)
    return name, end, seconds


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


# LOCK WITH A DROP COUNT
def replay(data, config, drop_count):
    """The run's block results through the chip's hold rule with a lock-drop count.

    A block's measured time scale does not depend on the ratio, and the offsets
    follow the same triggers whatever LOCK does, so LOCK and the ratio are
    exact. An invalid block, the 17th held one included, counts as failing.
    """
    blocks = data["blocks"]
    frames = len(data["peak"])
    ends = blocks[:, 0]
    fail, _, _ = wrap_test(ends, data["peak"][ends].astype(np.int64), data["power"][ends],
                           data["replica_offset"][ends].astype(np.int64), config["wrap_guard"],
                           config["samples_per_bin"], config["power_threshold"])
    tolerance = config["lock_tolerance"] << m.RESIDUAL_SHIFT
    ratio_word, locked, count, fails, run = config["ratio_init"], 0, 0, 0, 0
    locked_frames = np.full(frames, -1, dtype=np.int64)
    ratio_frames = np.full(frames, -1, dtype=np.int64)
    locked_frames[0], ratio_frames[0] = 0, ratio_word
    for row, (t, _, measured, valid, held, *_) in enumerate(blocks):
        if t + 2 >= frames:
            break
        if held:
            run = 0
            continue
        if fail[row] and run < HELD_LIMIT:
            run += 1
            continue
        run = 0
        valid = bool(valid) and not fail[row]
        error = int(measured) - (ratio_word - m.RATIO_ONE) if valid else 0
        good = valid and abs(error) <= tolerance
        count = min(count + 1, 255) if good else 0
        fails = 0 if good else fails + 1
        locked = int((good and count >= config["lock_count"]) or (locked and fails < drop_count))
        ratio_word = max(m.RATIO_MIN, min(m.RATIO_MAX, ratio_word + (error >> config["loop_gain"])))
        locked_frames[t + 2], ratio_frames[t + 2] = locked, ratio_word

    # hold each result until the next
    index = np.maximum.accumulate(np.where(locked_frames >= 0, np.arange(frames), 0))
    return locked_frames[index], ratio_frames[index]


def drop_count_job(name, case, folder):
    data = dict(np.load(folder / f"{name}.npz"))
    config = json.loads(str(data["config"]))
    changes = recentre_frames(data["replica_offset"])
    rows = []
    for drop_count in DROP_COUNTS:
        locked, ratio = replay(data, config, drop_count)
        figures = span_figures(locked, ratio, case.time_scale, config["lock_tolerance"], len(locked), changes)
        rows.append((drop_count, figures["lock_share"], figures["drops"]))
    same = np.array_equal(replay(data, config, 1)[0], data["locked"])
    return name, rows, same


# SUMMARY OF ONE RUN
# Raised in a pool worker and turned into SystemExit by the parent, because a
# worker that exits leaves the pool waiting for its result.
class ForeignRun(Exception):
    """A saved run made with other settings than the report's."""


def load_checked(name, case, folder, release):
    data = dict(np.load(folder / f"{name}.npz"))
    config = json.loads(str(data["config"]))
    expected = dict(m.DEFAULT_CONFIG)
    expected.update(case.config)
    if config != json.loads(json.dumps(expected, sort_keys=True)):
        raise ForeignRun(f"{name}: saved with other registers than this command line gives")
    if str(data["release"]) != release:
        raise ForeignRun(f"{name}: saved by the model of release {data['release']}, not {release}")
    if int(data["seed"]) != case.seed:
        raise ForeignRun(f"{name}: saved with noise seed {int(data['seed'])}, not {case.seed}")
    return data, config


def summarize(name, case, folder, release):
    data, config = load_checked(name, case, folder, release)
    locked, ratio, peak = data["locked"], data["ratio"], data["peak"].astype(np.int64)
    frames = len(locked)
    changes = recentre_frames(data["replica_offset"])
    result = {"name": name, "group": case.group, "sweep": case.sweep, "time_scale": case.time_scale,
              "amplitude": case.amplitude, "seed": case.seed, "frames": frames, "delay": case.delay,
              "seconds": float(data["seconds"]), "config": config, "need": case.recentres}
    blocks = data["blocks"]
    forced = blocks[:, 7].astype(bool)

    # echo end
    if case.stop is not None:
        after = np.flatnonzero(locked[case.stop:] == 0)
        result["locked_at_stop"] = int(locked[case.stop])
        result["fall_after_stop"] = int(after[0]) if len(after) else None
        result["fall_cause"] = None
        if len(after):
            row = np.flatnonzero(blocks[:, 0] == case.stop + int(after[0]) - 2)
            if len(row):
                block = blocks[row[0]]
                result["fall_cause"] = "17th held" if block[7] else "invalid" if not block[3] else "error"
        return result

    result.update(span_figures(locked, ratio, case.time_scale, config["lock_tolerance"], frames, changes))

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
    ends = blocks[:, 0]
    fail, _, weak = wrap_test(ends, peak[ends], data["power"][ends], data["replica_offset"][ends].astype(np.int64),
                              config["wrap_guard"], config["samples_per_bin"], config["power_threshold"])
    held = blocks[:, 4].astype(bool)
    wrap_held = blocks[:, 6].astype(bool)
    judged = ~held & ~wrap_held
    result["recentre_held"] = int(held.sum())
    result["wrap_held_blocks"] = int(wrap_held.sum())
    result["weak_held"] = int((wrap_held & weak).sum())
    result["judged"] = int(judged.sum())
    result["forced"] = int(forced.sum())
    result["block_count_last"] = int(data["block_count"][-1])
    result["judged_invalid"] = int((judged & ~blocks[:, 3].astype(bool) & (ends >= WRAP_FIRST_BLOCK)).sum())

    # the model's hold against the chip's rule recomputed from its own peaks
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
    for fall in result["falls"]:
        row = rows.get(fall - 2)
        entry = {"fall": fall, "peak": int(peak[fall - 2]),
                 "u": (fall - 2 + int(data["replica_offset"][fall - 2])) % m.REPLICA_LENGTH,
                 "at_recentre": at_recentre(fall, changes)}
        if row is not None:
            entry["error"] = (blocks[row, 2] - (int(ratio[fall - 1]) - m.RATIO_ONE)) / 2 ** 30 * 1e6
            entry["valid"] = int(blocks[row, 3])
            entry["forced"] = int(forced[row])
        result["drop_rows"].append(entry)

    # beat moved out of the search: strong peaks once the first hold is over, and LOCK after the next fall
    threshold = config["power_threshold"] << m.POWER_THRESHOLD_SHIFT
    if len(changes):
        after = slice(int(changes[0]) + m.WINDOW, frames)
        strong = data["power"][after] >= threshold
        result["strong_after_hold"] = int(strong.sum())
        result["strong_peaks"] = sorted({int(p) for p in peak[after][strong]})
        result["strong_power"] = float(data["power"][after].max() / threshold) if frames > after.start else 0.0
    later = [row for row in result["drop_rows"] if len(changes) and row["fall"] > changes[0]]
    if later:
        result["first_fall_after_recentre"] = later[0]
        result["locked_after_fall"] = int(locked[later[0]["fall"]:].sum())
        result["strong_after_fall"] = int(np.sum(data["power"][later[0]["fall"]:] >= threshold))
    return result


# REMAINDER ERROR OF THE FREE BLOCKS
def free_block_error(amplitude, delay, rounding, guard):
    """Median measured time scale of each free block end, static echo without noise, loop off."""
    frames = 12_288
    samples = m.physical_echo(frames, delay, 0.0, amplitude, seed=SEED)
    datapath = m.Datapath(m.chirp_replica(), m.interpolator_coefficients(),
                          {"drift_scale": 0x1000, "loop_enable": 0}, output_words=False, rounding=rounding)
    status = datapath.run(samples)
    errors = collections.defaultdict(list)
    for entry in status:
        u = entry["frame"] % m.REPLICA_LENGTH
        if entry["block"] and entry["frame"] >= frames // 2 and u >= 286 + delay + guard:
            errors[u].append(entry["block"]["measured"] / 2 ** 30 * 1e6)
    return amplitude, delay, rounding, {u: float(np.median(values)) for u, values in sorted(errors.items())}


def print_remainder(rows):
    print("FREE BLOCKS, rising static echo without noise, loop off: amplitude, delay, rounding, "
          "median measured time scale at each free block end u (ppm)")
    for amplitude, delay, rounding, medians in rows:
        text = "  ".join(f"{u}: {value:+7.1f}" for u, value in medians.items())
        print(f"  {amplitude:5d} {delay:4.0f} {rounding:8} {text}")
    print()


# REPORT
def verdict(passed):
    return "pass" if passed else "MISS"


def print_header(registers, release):
    print(f"model of release {release} (rounding {RELEASES[release]['rounding']}, "
          f"sweep sign {'on' if RELEASES[release]['sweep_sign'] else 'off'})")
    print("loop registers: " + ", ".join(f"{key.upper()} {registers[key]:#06x}" for key in REGISTERS))
    print(f"WRAP_HOLD 1; falling sweep with SAMPLES_PER_BIN {negate9(registers['samples_per_bin']):#05x} "
          f"and RECENTRE_STEP {negate9(registers['recentre_step']):#05x}; echo {', '.join(map(str, AMPLITUDES))} LSB, "
          f"noise {NOISE} LSB rms, seed {SEED} ({SECOND_SEED} where named)")
    print(f"LOCK_TOLERANCE {tolerance_ppm(registers['lock_tolerance']):.1f} ppm; a drop is at a re-centre when it "
          f"falls within {HOLD_BLOCKS + AFTER_HOLD} frames of a new O_enter")
    print()


def target_checks(r):
    checks = []
    if r["group"] == "moving":
        checks.append(("re-centres", len(r["recentres"]) >= r["need"]))
    checks += [
        ("first lock", r["first_lock"] is not None and r["first_lock"] <= FIRST_LOCK_LIMIT),
        ("LOCK", r["lock_share"] >= LOCK_SHARE),
        ("no drop at a re-centre", r["drops_at_recentre"] == 0),
        ("ratio", r["ratio_share"] >= RATIO_SHARE),
        ("clamp", r["clamp_frames"] == 0),
    ]
    if r["group"] == "moving":
        checks.append(("sign", r["ratio_mean"] is not None and r["ratio_mean"] * r["time_scale"] > 0))
    return checks


def print_runs(results):
    print("MOVING AND STATIC ECHOES: run, frames, re-centres, first LOCK, LOCK share, drops (at a re-centre), "
          "ratio within tolerance of the time scale, worst, mean ratio (ppm), clamp frames, run time; verdicts")
    for r in results:
        if r["group"] not in ("moving", "fast", "static", "repeat", "disagree"):
            continue
        first = "-" if r["first_lock"] is None else str(r["first_lock"])
        worst = "-" if r["ratio_worst"] is None else f"{r['ratio_worst']:.0f}"
        mean = "-" if r["ratio_mean"] is None else f"{r['ratio_mean']:+.1f}"
        if r["group"] in ("moving", "static"):
            marks = " ".join(f"{label}:{verdict(ok)}" for label, ok in target_checks(r))
        else:
            marks = "no target"
        print(f"  {r['name']:30} {r['frames']:8d} {len(r['recentres']):2d} {first:>7} {100 * r['lock_share']:6.2f}% "
              f"{r['drops']:4d} ({r['drops_at_recentre']}) {100 * r['ratio_share']:6.2f}% {worst:>6} {mean:>8} "
              f"{r['clamp_frames']:6d} {r['seconds']:5.0f} s  {marks}")
    print()
    print("  blocks: run, re-centring held, wrap-held (weak), judged, 17th judged invalid, judged invalid, "
          "BLOCK_COUNT at the end, blocks where the model and the rule recomputed from its peaks disagree")
    for r in results:
        if r["group"] == "end":
            continue
        print(f"  {r['name']:30} {r['recentre_held']:6d} {r['wrap_held_blocks']:6d} ({r['weak_held']:5d}) "
              f"{r['judged']:6d} {r['forced']:5d} {r['judged_invalid']:5d} {r['block_count_last']:6d} "
              f"{r['rule_disagree']}")
    print()
    print("  re-centres: run, block end, side, peak bin, O_enter before -> after, trigger block wrap-held")
    for r in results:
        for entry in r.get("recentres", []):
            print(f"  {r['name']:30} {entry['block_end']:8d} {entry['side']:5} {entry['peak']:3d} "
                  f"{entry['offset_before']:4d} -> {entry['offset_after']:4d} {entry['wrap_held']}")
    print()
    print(f"  drops, the first {DROPS_LISTED} of each run and every one at a re-centre: run, LOCK falls at frame, "
          "peak bin and u of the block, error (ppm), valid, 17th held, at a re-centre")
    for r in results:
        if r["group"] not in ("moving", "static", "disagree"):
            continue
        rows = r.get("drop_rows", [])
        listed = rows[:DROPS_LISTED] + [row for row in rows[DROPS_LISTED:] if row["at_recentre"]]
        for row in listed:
            error = f"{row['error']:+10.1f}" if "error" in row else "-"
            print(f"  {r['name']:30} {row['fall']:8d} {row['peak']:3d} {row['u']:4d} {error:>10} "
                  f"{row.get('valid', '-')} {row.get('forced', '-')} {row['at_recentre']}")
        if len(rows) > len(listed):
            print(f"  {r['name']:30} and {len(rows) - len(listed)} more")
    print()


def print_disagree(results):
    print("SIGNS DISAGREE, falling sweep with RECENTRE_STEP of the rising sweep: run, first LOCK, first re-centre "
          "(hold start, peak bin, O_enter), re-centres, first LOCK fall after it (frames after the re-centre, "
          "cause), LOCK frames and strong frames after that fall; verdict (LOCK dropped by the 17th held block "
          "and not set again)")
    for r in results:
        if r["group"] != "disagree":
            continue
        first = "-" if r["first_lock"] is None else str(r["first_lock"])
        if not r["recentres"]:
            print(f"  {r['name']:30} {first:>7} no re-centre  MISS")
            continue
        change = r["recentres"][0]
        fall = r.get("first_fall_after_recentre")
        if fall is None:
            text, ok = "no fall", False
        else:
            cause = "17th held" if fall.get("forced") else "judged"
            text = (f"{fall['fall']} (+{fall['fall'] - change['frame']}, {cause}), LOCK {r['locked_after_fall']}, "
                    f"strong {r['strong_after_fall']}")
            ok = bool(fall.get("forced")) and r["locked_after_fall"] == 0
        print(f"  {r['name']:30} {first:>7} {change['frame']} bin {change['peak']} "
              f"{change['offset_before']} -> {change['offset_after']}  {len(r['recentres'])}  fall {text}  {verdict(ok)}")
        print(f"  {'':30} after the first hold: {r['strong_after_hold']} strong frames, peak bins "
              f"{r['strong_peaks']}, largest peak power {r['strong_power']:.2f} of the threshold")
    print()


def print_end(results):
    print(f"ECHO END, static echo on bin {END_BIN}: sweep, amplitude, echo stop frames, LOCK at the stop, frames to "
          f"the LOCK fall (target {END_LIMIT}); verdict")
    groups = collections.defaultdict(list)
    for r in results:
        if r["group"] == "end":
            groups[(r["sweep"], r["amplitude"])].append(r)
    for (sweep, amplitude), rows in groups.items():
        rows.sort(key=lambda r: r["frames"])
        falls = [r["fall_after_stop"] for r in rows]
        locked = [r["locked_at_stop"] for r in rows]
        causes = collections.Counter(r["fall_cause"] for r in rows)
        worst = None if None in falls else max(falls)
        ok = all(locked) and worst is not None and worst <= END_LIMIT
        print(f"  {sweep:8} {amplitude:5d} stops {rows[0]['frames'] - END_AFTER}..{rows[-1]['frames'] - END_AFTER} "
              f"locked {sum(locked)}/{len(rows)} falls {falls} worst {worst} "
              f"({', '.join(f'{count} {cause}' for cause, count in causes.items())})  {verdict(ok)}")
    print()


def print_drop_counts(rows):
    print("LOCK WITH A DROP COUNT, replayed on the study's moving runs: run, LOCK share after first lock and drops "
          "for drop counts " + ", ".join(map(str, DROP_COUNTS)) + "; drop count 1 equal to the model's LOCK")
    for name, figures, same in rows:
        text = "  ".join(f"{100 * share:6.2f}% {drops:4d}" for _, share, drops in figures)
        print(f"  {name:30} {text}  {same}")
    print()


def print_lock_rule(results):
    slow = [r for r in results if r["group"] == "moving" and abs(r["time_scale"]) == 2e-4]
    if not slow:
        print("LOCK RULE: no run at 200 ppm in this report, no decision")
        print()
        return
    low = [r for r in slow if r["lock_share"] < LOCK_SHARE]
    worst = min(slow, key=lambda r: r["lock_share"])
    print(f"LOCK RULE: {len(slow)} runs at 200 ppm, lowest LOCK share {100 * worst['lock_share']:.2f}% "
          f"({worst['name']}); below {100 * LOCK_SHARE:.0f}%: {', '.join(r['name'] for r in low) or 'none'}")
    print(f"  LOCK_DROP_COUNT {'needed' if low else 'not needed'}")
    print()


def print_beside(results, other, release, other_release):
    print(f"BESIDE THE MODEL OF RELEASE {other_release}: run, first LOCK, LOCK share, drops (at a re-centre), "
          f"ratio within tolerance, mean ratio (ppm), for {release} then {other_release}")

    def figures(r):
        if r is None:
            return "not run"
        if r["group"] == "end":
            return f"LOCK at stop {r['locked_at_stop']}, fall +{r['fall_after_stop']}"
        first = "-" if r["first_lock"] is None else str(r["first_lock"])
        mean = "-" if r["ratio_mean"] is None else f"{r['ratio_mean']:+.1f}"
        return (f"{first:>7} {100 * r['lock_share']:6.2f}% {r['drops']:4d} ({r['drops_at_recentre']}) "
                f"{100 * r['ratio_share']:6.2f}% {mean:>8}")

    for r in results:
        print(f"  {r['name']:30} {figures(r)}  |  {figures(other.get(r['name']))}")
    print()


def other_release(release):
    return next(name for name in RELEASES if name != release)


def report(args, registers, cases, names, folder, jobs):
    with Pool(jobs) as pool:
        results = pool.starmap(summarize, [(name, cases[name], folder, args.release) for name in names])
        drop_counts = pool.starmap(drop_count_job, [(name, cases[name], folder) for name in names
                                                    if cases[name].group == "moving"
                                                    and abs(cases[name].time_scale) == 2e-4])
        remainder = pool.starmap(free_block_error, [(amplitude, delay, rounding, registers["wrap_guard"])
                                                    for amplitude in AMPLITUDES for delay in (128.0, 130.0)
                                                    for rounding in ("zero", "nearest")])
        other = {}
        if args.beside:
            beside = pathlib.Path(args.beside)
            present = [name for name in names if (beside / f"{name}.npz").exists()]
            work = [(name, cases[name], beside, other_release(args.release)) for name in present]
            other = {r["name"]: r for r in pool.starmap(summarize, work)}
    return results, drop_counts, remainder, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", choices=sorted(RELEASES), default="2.0",
                        help="model mode: 2.0 rounds and takes the sweep sign, 1.3 truncates and does not")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--report", action="store_true", help="summarize saved runs without running them")
    parser.add_argument("--beside", metavar="FOLDER", help="saved runs of the other release, set beside in the report")
    for key in REGISTERS:
        parser.add_argument("--" + key.replace("_", "-"), dest=key, type=lambda text: int(text, 0), required=True)
    parser.add_argument("cases", nargs="*", help="case names or shell patterns")
    args = parser.parse_args()
    registers = {key: getattr(args, key) for key in REGISTERS}
    jobs = max(1, min(args.jobs, MAX_JOBS))
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    print_header(registers, args.release)

    cases = build_cases(registers)
    names = [name for name in cases if cases[name].group != "repeat"]
    if args.cases:
        unknown = [pattern for pattern in args.cases if not fnmatch.filter(cases, pattern)]
        if unknown:
            raise SystemExit(f"no case matches: {', '.join(unknown)}")
        names = [name for name in cases if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.cases)]

    if not args.report:
        order = sorted(names, key=lambda name: -cases[name].frames)
        begin = time.time()
        with Pool(jobs) as pool:
            work = [(name, cases[name], folder, args.release) for name in order]
            for name, frames, seconds in pool.starmap(run_case, work, chunksize=1):
                print(f"{name}: {frames} frames in {seconds:.0f} s", flush=True)
        print(f"all runs: {time.time() - begin:.0f} s on {jobs} processes")
        print()

    missing = [name for name in names if not (folder / f"{name}.npz").exists()]
    if missing:
        raise SystemExit(f"no saved run for: {', '.join(missing)}")
    try:
        results, drop_counts, remainder, other = report(args, registers, cases, names, folder, jobs)
    except ForeignRun as error:
        raise SystemExit(f"refused: {error}")
    print_runs(results)
    print_disagree(results)
    print_end(results)
    print_lock_rule(results)
    print_drop_counts(drop_counts)
    print_remainder(remainder)
    if args.beside:
        print_beside(results, other, args.release, other_release(args.release))


if __name__ == "__main__":
    main()
