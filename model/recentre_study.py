import argparse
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
AMPLITUDE = 3000
NOISE = 30
DRIFT_SCALE = 0x1000
STEP = 104
SWEEP_START = 0.125
SWEEP_RATE = 0.25 / m.REPLICA_LENGTH
TOLERANCE_PPM = (m.DEFAULT_CONFIG["lock_tolerance"] << m.RESIDUAL_SHIFT) / 2 ** 30 * 1e6
REPLAY_TOLERANCES = (m.DEFAULT_CONFIG["lock_tolerance"], 0x0800)
REMAINDER_DELAYS = (132.0, 136.0, 133.0, 130.0, 134.0, 130.4)
SETTLE_FRAMES = 2048      # start of a run and the frames after each hold that the ratio needs to settle

# name, start bin, time scale, RECENTRE_STEP, frames
CASES = {
    "static_5": (5.3, 0.0, 0, 65_536),
    "static_16": (16.3, 0.0, 0, 65_536),
    "static_25": (25.3, 0.0, 0, 65_536),
    "release_plus": (16.0, 2e-4, 0, 600_000),
    "release_minus": (16.0, -2e-4, 0, 600_000),
    "recentre_plus": (16.0, 2e-4, STEP, 1_200_000),
    "recentre_minus": (16.0, -2e-4, STEP, 1_200_000),
    "recentre_fast_plus": (16.0, 1e-2, STEP, 64_000),
    "recentre_fast_minus": (16.0, -1e-2, STEP, 64_000),
}


def config_for(step):
    return {"drift_scale": DRIFT_SCALE, "recentre_step": step}


# ONE RUN
def run_case(name, folder):
    start_bin, time_scale, step, frames = CASES[name]
    replica = m.chirp_replica()
    datapath = m.Datapath(replica, m.interpolator_coefficients(), config_for(step), output_words=False)
    per_frame = {key: np.zeros(frames, dtype=np.int64) for key in
                 ("ratio", "locked", "peak", "position", "power", "replica_offset", "recentring")}
    block_rows = []
    begin = time.time()
    for first in range(0, frames, CHUNK):
        count = min(CHUNK, frames - first)
        samples = m.physical_echo(count, 8 * start_bin, time_scale, AMPLITUDE, noise=NOISE, seed=7, first=first)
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
            block = status["block"]
            if block:
                block_rows.append((t, block["drift"], block["measured"], block["valid"], block["held"],
                                   -1 if block["replica_offset"] is None else block["replica_offset"]))
    blocks = np.array(block_rows, dtype=np.int64)
    np.savez(folder / f"{name}.npz", blocks=blocks, **per_frame)
    return name, time.time() - begin


# WINDOW CLASSES
def wrapped_frames(name, replica_offset):
    """Frames whose beat lies 64 bins away because the delayed sweep has wrapped and the replica has not."""
    start_bin, time_scale, _, frames = CASES[name]
    n = np.arange(frames, dtype=np.float64)
    received = np.mod(n - (8 * start_bin + time_scale * n), m.REPLICA_LENGTH)
    reference = np.mod(np.arange(frames) + replica_offset, m.REPLICA_LENGTH)
    return reference < received, received


def block_classes(wrapped, ends):
    """0 clean, 1 wrap at one end of a window, 2 a window split by the wrap, for blocks ending at ends."""
    total = np.concatenate(([0], np.cumsum(wrapped)))
    classes = np.zeros(len(ends), dtype=np.int64)
    for row, t in enumerate(ends):
        first = max(t - m.BLOCK_FRAMES + 1 - m.WINDOW + 1, 0)
        if total[t + 1] - total[first] == 0:
            continue
        classes[row] = 1
        for frame in range(t - m.BLOCK_FRAMES + 1, t + 1):
            oldest = frame - m.WINDOW + 1
            if oldest < 0:
                continue
            inside = total[frame + 1] - total[oldest]
            if inside and not wrapped[oldest] and not wrapped[frame]:
                classes[row] = 2
                break
    return classes


# SUMMARY
def ppm(ratio_word):
    return (np.asarray(ratio_word, dtype=np.float64) - m.RATIO_ONE) / 2 ** 30 * 1e6


def summarize(name, folder):
    start_bin, time_scale, step, frames = CASES[name]
    data = np.load(folder / f"{name}.npz")
    blocks = data["blocks"]
    ends, measured, valid, held, new_offset = blocks[:, 0], blocks[:, 2], blocks[:, 3], blocks[:, 4], blocks[:, 5]
    locked = data["locked"]
    peak = data["peak"]
    strong = data["power"] >= (m.DEFAULT_CONFIG["power_threshold"] << m.POWER_THRESHOLD_SHIFT)
    wrapped, received = wrapped_frames(name, data["replica_offset"])
    classes = block_classes(wrapped, ends)
    scale_ppm = time_scale * 1e6

    result = {"name": name, "start_bin": start_bin, "time_scale_ppm": scale_ppm, "step": step, "frames": frames}

    # lock
    rises = np.flatnonzero(np.diff(locked) > 0) + 1
    falls = np.flatnonzero(np.diff(locked) < 0) + 1
    result["lock_first"] = int(np.argmax(locked)) if locked.any() else None
    result["lock_fraction"] = float(locked.mean())
    result["lock_frames"] = int(locked.sum())
    result["lock_drops"] = len(falls)
    result["lock_last_fall"] = int(falls[-1]) if len(falls) else None

    # re-centres and edges
    triggers = np.flatnonzero(new_offset >= 0)
    recentres = []
    for row in triggers:
        t = int(ends[row])
        before = int(data["replica_offset"][t])
        side = "upper" if (new_offset[row] - before) % m.REPLICA_LENGTH == (-step) % m.REPLICA_LENGTH else "lower"
        judged = t + 2 + 288 if t + 2 + 288 < frames else None
        recentres.append({
            "block_end": t,
            "side": side,
            "peak": int(peak[t]),
            "beat": ((8 * start_bin + time_scale * t + before) % m.REPLICA_LENGTH) / 8,
            "offset_before": before,
            "offset_after": int(new_offset[row]),
            "peak_after": int(peak[judged]) if judged else None,
            "lock_drop_near": bool(np.any(falls[(falls >= t - 64) & (falls <= t + 2 + 320)])) if len(falls) else False,
        })
    result["recentres"] = recentres
    result["edge_frames"] = int(np.sum(strong & ((peak == m.SEARCH_FIRST) | (peak == m.SEARCH_LAST))))
    result["edge_first"] = int(np.argmax(strong & ((peak == m.SEARCH_FIRST) | (peak == m.SEARCH_LAST)))) \
        if result["edge_frames"] else None

    # ratio between holds
    ratio = ppm(data["ratio"])
    settled = np.ones(frames, dtype=bool)
    settled[:SETTLE_FRAMES] = False
    for entry in recentres:
        settled[entry["block_end"]:entry["block_end"] + 2 + m.WINDOW + SETTLE_FRAMES] = False
    settled &= ~((peak == m.SEARCH_FIRST) | (peak == m.SEARCH_LAST))
    if result["edge_first"] is not None and step == 0:
        settled[result["edge_first"]:] = False
    deviation = np.abs(ratio[settled] - scale_ppm)
    result["ratio_mean"] = float(ratio[settled].mean()) if settled.any() else None
    result["ratio_worst"] = float(deviation.max()) if settled.any() else None
    result["ratio_p99"] = float(np.percentile(deviation, 99)) if settled.any() else None
    result["ratio_inside"] = float(np.mean(deviation <= TOLERANCE_PPM)) if settled.any() else None

    # block error by window class, judged valid blocks only
    judged = valid.astype(bool) & ~held.astype(bool) & (ends >= m.WINDOW)
    error = np.abs(measured / 2 ** 30 * 1e6 - scale_ppm)
    result["classes"] = {}
    for code, label in ((0, "clean"), (1, "wrap at one end"), (2, "split by the wrap")):
        chosen = judged & (classes == code)
        if not chosen.any():
            continue
        result["classes"][label] = {
            "blocks": int(chosen.sum()),
            "share": float(chosen.sum() / judged.sum()),
            "median": float(np.median(error[chosen])),
            "p90": float(np.percentile(error[chosen], 90)),
            "worst": float(error[chosen].max()),
            "inside": float(np.mean(error[chosen] <= TOLERANCE_PPM)),
        }
    clean = judged & (classes == 0)
    if time_scale and clean.any():
        result["clean_gain"] = float(np.mean(measured[clean]) / 2 ** 30 / time_scale)

    # beat position in clean windows against (d + O) / 8 and the Doppler shift, both at mid-window
    total = np.concatenate(([0], np.cumsum(wrapped)))
    frame = np.arange(m.WINDOW, frames)
    clean_frames = frame[(total[frame + 1] - total[frame - m.WINDOW + 1]) == 0]
    clean_frames = clean_frames[~data["recentring"][clean_frames].astype(bool)]
    clean_frames = clean_frames[(peak[clean_frames] > m.SEARCH_FIRST) & (peak[clean_frames] < m.SEARCH_LAST)]
    if result["edge_first"] is not None:
        clean_frames = clean_frames[clean_frames < result["edge_first"]]
    middle = clean_frames - (m.WINDOW - 1) / 2
    delay = 8 * start_bin + time_scale * middle
    received_middle = received[clean_frames] - (1 - time_scale) * (m.WINDOW - 1) / 2
    predicted = np.mod(delay + data["replica_offset"][clean_frames], m.REPLICA_LENGTH) / 8 \
        + m.WINDOW * time_scale * (SWEEP_START + SWEEP_RATE * received_middle)
    if len(clean_frames):
        offset = data["position"][clean_frames] / 2 ** m.PEAK_FRACTION - predicted
        result["position_error_mean"] = float(offset.mean())
        result["position_error_worst"] = float(np.abs(offset).max())

    # power through the wrap
    power = data["power"][m.WINDOW:result["edge_first"] or frames]
    result["power_low_over_high"] = float(np.percentile(power, 1) / np.percentile(power, 99))
    return result


# WHAT A HOLD OF WRAPPED WINDOWS WOULD GIVE
def replay_without_wrap(name, folder, tolerance):
    """The model's block update on the recorded drifts, with every block that sees the wrap held.

    The drift of a block does not depend on the ratio, so this is exact for
    the loop figures. Only the words and the lag would differ.
    """
    _, time_scale, _, frames = CASES[name]
    data = np.load(folder / f"{name}.npz")
    blocks = data["blocks"]
    wrapped, _ = wrapped_frames(name, data["replica_offset"])
    classes = block_classes(wrapped, blocks[:, 0])
    loop = m.RateLoop(dict(m.DEFAULT_CONFIG, lock_tolerance=tolerance, **config_for(0)))
    locked = np.full(frames, -1, dtype=np.int64)
    ratio = np.full(frames, -1, dtype=np.int64)
    locked[0], ratio[0] = 0, m.RATIO_ONE
    last = {"peak": 16, "offset": 0, "power": 0}
    for row, (t, drift, _, valid, held, _) in enumerate(blocks):
        if held or classes[row] or t + 2 >= frames:
            continue
        block = loop.block_update(int(drift), bool(valid), last)
        loop.ratio, loop.locked, loop.count = block["ratio"], block["locked"], block["count"]
        locked[t + 2] = block["locked"]
        ratio[t + 2] = block["ratio"]

    # hold each value until the next applied block
    index = np.maximum.accumulate(np.where(locked >= 0, np.arange(frames), 0))
    locked = locked[index]
    ratio = ratio[index]
    settled = np.arange(frames) >= SETTLE_FRAMES
    deviation = np.abs(ppm(ratio[settled]) - time_scale * 1e6)
    falls = np.flatnonzero(np.diff(locked) < 0) + 1
    return {"tolerance": tolerance, "lock_first": int(np.argmax(locked)) if locked.any() else None,
            "lock_fraction": float(locked[settled].mean()), "lock_drops": len(falls),
            "ratio_worst": float(deviation.max()), "ratio_inside": float(np.mean(deviation <= TOLERANCE_PPM))}


# REMAINDER OF EARLIER SWEEP PERIODS
def clean_block_error(delay):
    """Median |measured| of blocks with no wrapped sample, static noise-free echo."""
    frames = 6144
    samples = m.physical_echo(frames, delay, 0.0, AMPLITUDE, seed=7)
    datapath = m.Datapath(m.chirp_replica(), m.interpolator_coefficients(),
                          {"drift_scale": DRIFT_SCALE, "loop_enable": 0}, output_words=False)
    status = datapath.run(samples)
    n = np.arange(frames)
    wrapped = (n % m.REPLICA_LENGTH) < np.mod(n - delay, m.REPLICA_LENGTH)
    total = np.concatenate(([0], np.cumsum(wrapped)))
    errors = [abs(s["block"]["measured"]) / 2 ** 30 * 1e6 for s in status
              if s["block"] and s["frame"] > 2048
              and total[s["frame"] + 1] == total[s["frame"] - m.BLOCK_FRAMES - m.WINDOW + 2]]
    return delay, float(np.median(errors)), float(np.max(errors))


def exact_window_positions(delay=130.0, frames=4608):
    """Fitted peak through a clean stretch, from the model's bins and from an exact 256-sample window."""
    replica = m.chirp_replica()
    samples = m.physical_echo(frames, delay, 0.0, AMPLITUDE, seed=7)
    datapath = m.Datapath(replica, m.interpolator_coefficients(), {"loop_enable": 0},
                          track_bins=True, output_words=False)
    status = datapath.run(samples)
    r_i, r_q = m.replica_split(replica)
    index = np.arange(frames) % m.REPLICA_LENGTH
    entering = (m.dechirp_product(samples, r_i[index][:, None])
                + 1j * m.dechirp_product(samples, r_q[index][:, None])).astype(np.complex128)
    lag = np.arange(m.WINDOW)
    kernel = (m.RHO ** (lag + 1))[:, None] * np.exp(2j * np.pi * np.outer(lag + 1, np.arange(m.BINS)) / m.WINDOW)

    def fitted(s_i, s_q):
        h_i = 2 * s_i[:, 1:31] - s_i[:, 0:30] - s_i[:, 2:32]
        h_q = 2 * s_q[:, 1:31] - s_q[:, 0:30] - s_q[:, 2:32]
        power = (h_i ** 2 + h_q ** 2).sum(axis=0)
        peak = m.SEARCH_FIRST + int(np.argmax(power[m.SEARCH_FIRST - 1:m.SEARCH_LAST]))
        left, middle, right = np.log2(power[peak - 2:peak + 1])
        return peak + (right - left) / (2 * (2 * middle - left - right))

    rows = []
    for t in range(frames - 128, frames, 16):
        exact = entering[t - lag].T @ kernel
        s_i, s_q = status[t]["bins"]
        rows.append((t % m.REPLICA_LENGTH, fitted(s_i.astype(float), s_q.astype(float)), fitted(exact.real, exact.imag)))
    return rows


# REPORT
def report(results, replays, remainder, exact):
    print(f"LOCK_TOLERANCE {TOLERANCE_PPM:.1f} ppm, DRIFT_SCALE {DRIFT_SCALE:#06x}, "
          f"RECENTRE_MARGIN {m.DEFAULT_CONFIG['recentre_margin']}, other registers at reset")
    print()
    print(f"{'run':20} {'frames':>9} {'lock from':>9} {'locked':>6} {'drops':>6} {'last drop':>9} "
          f"{'edge from':>9} {'edge fr':>8} {'re-ctr':>6} {'ratio ppm':>9} {'worst':>8} {'p99':>8} {'inside':>6}")
    for r in results:
        def text(value, form):
            return "-" if value is None else format(value, form)
        print(f"{r['name']:20} {r['frames']:9d} {text(r['lock_first'], 'd'):>9} {r['lock_frames']:6d} "
              f"{r['lock_drops']:6d} {text(r['lock_last_fall'], 'd'):>9} {text(r['edge_first'], 'd'):>9} "
              f"{r['edge_frames']:8d} {len(r['recentres']):6d} {text(r['ratio_mean'], '+.1f'):>9} "
              f"{text(r['ratio_worst'], '.0f'):>8} {text(r['ratio_p99'], '.0f'):>8} {text(r['ratio_inside'], '.3f'):>6}")
    print()
    print("re-centres: run, block end, side, peak bin, beat bin (d + O) / 8, REPLICA_OFFSET before -> after, "
          "peak bin after the hold, lock drop within the hold")
    for r in results:
        for entry in r["recentres"]:
            print(f"  {r['name']:20} {entry['block_end']:9d} {entry['side']:6} {entry['peak']:3d} {entry['beat']:7.2f} "
                  f"{entry['offset_before']:4d} -> {entry['offset_after']:4d} {str(entry['peak_after']):>5} "
                  f"{entry['lock_drop_near']}")
    print()
    print("judged valid blocks by window class: blocks, share, |measured - s| median, p90, worst (ppm), "
          "share inside LOCK_TOLERANCE")
    for r in results:
        for label, figures in r["classes"].items():
            print(f"  {r['name']:20} {label:18} {figures['blocks']:7d} {figures['share']:6.3f} "
                  f"{figures['median']:9.1f} {figures['p90']:9.1f} {figures['worst']:10.0f} {figures['inside']:6.3f}")
    print()
    print("clean windows: measured / s at DRIFT_SCALE 0x1000, beat position - predicted (mean, worst, bins), "
          "peak power 1st / 99th percentile")
    for r in results:
        gain = r.get("clean_gain")
        print(f"  {r['name']:20} {'-' if gain is None else format(gain, '.3f'):>6} "
              f"{r.get('position_error_mean', float('nan')):+8.4f} {r.get('position_error_worst', float('nan')):7.4f} "
              f"{r['power_low_over_high']:8.4f}")
    if replays:
        print()
        print("replay with every block that sees the wrap held: LOCK_TOLERANCE, lock from, lock share, drops, "
              "worst |ratio - s| (ppm), share inside LOCK_TOLERANCE")
        for (name, tolerance), r in replays.items():
            print(f"  {name:20} {tolerance:#06x} {str(r['lock_first']):>9} {r['lock_fraction']:6.3f} "
                  f"{r['lock_drops']:6d} {r['ratio_worst']:8.0f} {r['ratio_inside']:6.3f}")
    print()
    print("static noise-free echo, blocks with no wrapped sample: delay, phase step of the beat per sweep period "
          "(turns), |measured| median and worst (ppm)")
    for delay, median, worst in remainder:
        print(f"  {delay:6.1f} {delay / 4 % 1:5.2f} {median:8.1f} {worst:8.1f}")
    print()
    print("fitted peak through a clean stretch, delay 130: frame in the sweep period, model's bins, exact window")
    for frame, model, window in exact:
        print(f"  {frame:4d} {model:9.4f} {window:9.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="/var/cache/drs/model_study/runs")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--report", action="store_true", help="summarize saved runs without running them")
    parser.add_argument("--frames", type=int, help="shorten every run to this many frames")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    if args.frames:
        for name, case in CASES.items():
            CASES[name] = case[:3] + (min(case[3], args.frames),)

    if not args.report:
        # longest runs first so that the short ones fill the gaps
        order = sorted(args.cases, key=lambda name: -CASES[name][3])
        with Pool(min(args.jobs, 6)) as pool:
            for name, seconds in pool.starmap(run_case, [(name, folder) for name in order]):
                print(f"{name}: {CASES[name][3]} frames in {seconds:.0f} s", flush=True)

    with Pool(min(args.jobs, 6)) as pool:
        results = pool.starmap(summarize, [(name, folder) for name in args.cases])
        replay_jobs = [(name, folder, tolerance) for tolerance in REPLAY_TOLERANCES
                       for name in args.cases if CASES[name][2] == 0]
        replays = {(job[0], job[2]): r for job, r in zip(replay_jobs, pool.starmap(replay_without_wrap, replay_jobs))}
        remainder = pool.map(clean_block_error, REMAINDER_DELAYS)
        exact = exact_window_positions()
    report(results, replays, remainder, exact)


if __name__ == "__main__":
    main()
