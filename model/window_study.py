#!/usr/bin/env python3
# Self-row window study at close range

"""Find where the self-row window falls back under rigid ego motion.

Every bin holds full occupied mass and no velocity of its own, so the whole
grid moves with the frame's ego motion, on a table uniform in sine (layout
0). Speeds run from 0 to 7 range bins a frame, directions are measured from
boresight (ego_x) toward ego_y, and the yaw is 0 or +-704 (0.043 rad a
frame).

Fallbacks are counted by a copy of the rule of the model's self_row_window
that runs on many rows and motions at once, because the model takes about
50 ms a motion. The copy is checked against the model on every motion that
sets a figure and on a random sample, and the script exits 1 if they differ.

Run it from the top of the checkout (about 35 minutes in four processes):

    python3 model/window_study.py
"""

import argparse
import math
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ogf_model as model  # noqa: E402

COLUMNS = model.COLUMNS
YAWS = (0, 704, -704)
TOP_SPEED = 7.0
EMPTY = -1
NO_TARGET = 1 << 20


def plain_table():
    column = np.arange(COLUMNS)
    sine = (column - 63.5) / 64
    entry = ((np.round(sine * 16384).astype(np.int64) & 0xFFFF) << 16) \
        | (np.round(np.sqrt(1 - sine ** 2) * 16384).astype(np.int64) & 0xFFFF)
    return np.concatenate([entry, entry])


TABLE = plain_table()
FULL_WORD = int(model.pack_grid(model.MASS_ONE, 0, 0, 0, 0))


def ego_motion(speed, degrees):
    """Return ego_x and ego_y in 1/1024 bin for speeds and directions."""
    angle = np.radians(degrees)
    ego_x = np.round(np.asarray(speed) * 1024 * np.cos(angle)).astype(np.int64)
    ego_y = np.round(np.asarray(speed) * 1024 * np.sin(angle)).astype(np.int64)
    return ego_x, ego_y


def self_targets(ego_x, ego_y, yaw, rows):
    """Return the own-row target columns of every bin for a batch of motions.

    The result has one entry per (motion, row), in that order, and holds for
    each entry and source column the target columns in ascending order,
    NO_TARGET where a bin has fewer.
    """
    ego_x = np.asarray(ego_x, dtype=np.int64)
    ego_y = np.asarray(ego_y, dtype=np.int64)
    rows = np.asarray(rows, dtype=np.int64)
    motions = len(ego_x)
    shape = (motions, len(rows), COLUMNS)
    row = np.broadcast_to(rows[None, :, None], shape)
    column = np.broadcast_to(np.arange(COLUMNS)[None, None, :], shape)
    fields = model.unpack_grid(np.full(shape, FULL_WORD, dtype=np.int64))
    config = model.FrameConfig(ego_x=ego_x[:, None, None], ego_y=ego_y[:, None, None], yaw=yaw)
    dr, dc = model.motion_lane(TABLE, config, fields["vr"], fields["vt"], row, column)
    dr = np.broadcast_to(dr, shape)
    dc = np.broadcast_to(dc, shape)
    contributions = model.splat(fields, dr, dc, row, column)

    # Recover each contribution's entry from its place in the splat's output
    bins = motions * len(rows) * COLUMNS
    total = len(contributions.source_row)
    if (total % bins
            or (contributions.source_row.reshape(-1, bins) != row.reshape(1, -1)).any()
            or (contributions.source_column.reshape(-1, bins) != column.reshape(1, -1)).any()):
        raise RuntimeError("the splat no longer lists its contributions bin by bin in input order")

    # Keep the own-row shares that stay in the grid and carry a value
    kept = np.flatnonzero((contributions.target_row == contributions.source_row)
                          & (contributions.target_column >= 0)
                          & (contributions.target_column < COLUMNS)
                          & (contributions.values != 0).any(axis=1))
    entry = kept % bins // COLUMNS
    source = contributions.source_column[kept]
    target = contributions.target_column[kept]

    # Rank the shares of each bin by target column
    order = np.lexsort((target, source, entry))
    entry, source, target = entry[order], source[order], target[order]
    key = entry * COLUMNS + source
    first = np.ones(len(key), dtype=bool)
    first[1:] = key[1:] != key[:-1]
    index = np.arange(len(key))
    rank = index - np.maximum.accumulate(np.where(first, index, 0))
    depth = int(rank.max()) + 1 if len(rank) else 1
    targets = np.full((motions * len(rows), COLUMNS, depth), NO_TARGET, dtype=np.int64)
    targets[entry, source, rank] = target
    return targets


def count_fallbacks(targets):
    """Count slot and tail fallbacks of every entry with the window's rule.

    This follows self_row_window of the reference model step by step, on
    target columns only, since the values do not change where a share goes.
    """
    entries = targets.shape[0]
    slots = np.full((entries, model.SELF_SLOTS), EMPTY, dtype=np.int64)
    fresh = np.zeros((entries, model.SELF_SLOTS), dtype=bool)
    lowest = np.zeros(entries, dtype=np.int64)
    aliases = np.zeros(entries, dtype=np.int64)
    every = np.arange(entries)
    for column in range(COLUMNS):
        # Flush the lowest older sum of the other parity below L
        parity = (column + 1) & 1
        eligible = (slots != EMPTY) & ~fresh & ((slots & 1) == parity) & (slots < lowest[:, None])
        chosen = np.argmin(np.where(eligible, slots, NO_TARGET), axis=1)
        flushed = eligible[every, chosen]
        slots[every[flushed], chosen[flushed]] = EMPTY

        # Move L to this bin's lowest target
        shares = targets[:, column, :]
        present = shares[:, 0] != NO_TARGET
        if column:
            lowest = np.where(present, shares[:, 0], np.minimum(lowest + 1, COLUMNS - 1))
        else:
            lowest = np.where(present, shares[:, 0], lowest)

        # Add the shares, starting a sum in an empty slot
        fresh[:] = False
        for share in range(shares.shape[1]):
            target = shares[:, share]
            active = target != NO_TARGET
            slot = np.where(active, target % model.SELF_SLOTS, 0)
            held = slots[every, slot]
            start = active & (held == EMPTY)
            aliases += active & (held != EMPTY) & (held != target)
            slots[every[start], slot[start]] = target[start]
            fresh[every[start], slot[start]] = True

    merges = np.maximum((slots != EMPTY).sum(axis=1) - model.TAIL_ENTRIES, 0)
    return aliases + merges


def model_fallbacks(ego_x, ego_y, yaw, rows):
    """Count fallbacks of each row with the reference model itself."""
    rows = np.asarray(rows, dtype=np.int64)
    row = np.broadcast_to(rows[:, None], (len(rows), COLUMNS))
    column = np.broadcast_to(np.arange(COLUMNS)[None, :], row.shape)
    fields = model.unpack_grid(np.full(row.shape, FULL_WORD, dtype=np.int64))
    config = model.FrameConfig(ego_x=int(ego_x), ego_y=int(ego_y), yaw=yaw)
    dr, dc = model.motion_lane(TABLE, config, fields["vr"], fields["vt"], row, column)
    contributions = model.splat(fields, dr, dc, row, column)
    kept = contributions.select(
        (contributions.target_row == contributions.source_row)
        & (contributions.target_column >= 0) & (contributions.target_column < COLUMNS)
        & (contributions.values != 0).any(axis=1))
    order = np.lexsort((kept.target_column, kept.source_column, kept.source_row))
    kept = kept.select(order)
    counts = np.zeros(len(rows), dtype=np.int64)
    for n, row_number in enumerate(rows):
        chosen = kept.source_row == row_number
        window = model.self_row_window(kept.source_row[chosen], kept.source_column[chosen],
                                       kept.target_column[chosen], kept.values[chosen])
        counts[n] = window.fallback_count
    return counts


def count_motions(task):
    """Count the fallbacks of each row for a list of ego motions."""
    yaw, ego_x, ego_y, rows, entries = task
    counts = np.zeros((len(ego_x), len(rows)), dtype=np.int32)
    batch = max(1, entries // len(rows))
    for start in range(0, len(ego_x), batch):
        end = start + batch
        targets = self_targets(ego_x[start:end], ego_y[start:end], yaw, rows)
        counts[start:end] = count_fallbacks(targets).reshape(-1, len(rows))
    return task, counts


def sweep(task):
    """Count the fallbacks of each row for every speed and direction of a task."""
    yaw, speeds, degrees, rows, entries = task
    speed, degree = np.meshgrid(speeds, degrees, indexing="ij")
    ego_x, ego_y = ego_motion(speed.reshape(-1), degree.reshape(-1))
    _, counts = count_motions((yaw, ego_x, ego_y, rows, entries))
    return task, counts.reshape(len(speeds), len(degrees), len(rows))


def check_model(task):
    """Compare the fast count with the reference model for one motion."""
    yaw, ego_x, ego_y, rows = task
    fast = count_fallbacks(self_targets([ego_x], [ego_y], yaw, rows))
    return task, fast, model_fallbacks(ego_x, ego_y, yaw, rows)


def sector(speed, degrees, band, spread):
    """Return every integer ego motion up to band below speed and spread degrees either side."""
    reach = int(math.ceil(speed * 1024)) + 1
    ego_x, ego_y = np.meshgrid(np.arange(-reach, reach + 1), np.arange(-reach, reach + 1))
    ego_x, ego_y = ego_x.reshape(-1), ego_y.reshape(-1)
    radius = np.hypot(ego_x, ego_y) / 1024
    angle = (np.degrees(np.arctan2(ego_y, ego_x)) - degrees + 180) % 360 - 180
    inside = (radius <= speed + 0.002) & (radius >= speed - band) & (np.abs(angle) <= spread)
    return ego_x[inside], ego_y[inside]


def steps(top, step):
    return np.round(np.arange(0, int(round(top / step)) + 1) * step, 6)


def yaw_name(yaw):
    return f"{yaw:+d}" if yaw else "0"


def main():
    parser = argparse.ArgumentParser(description="Self-row window study at close range")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--rows", type=int, default=24,
                        help="rows 0 to ROWS-1 are swept on the fine grid")
    parser.add_argument("--speed-step", type=float, default=0.005)
    parser.add_argument("--direction-step", type=float, default=2.0)
    parser.add_argument("--deep-speed-step", type=float, default=0.025)
    parser.add_argument("--dense-speed-step", type=float, default=0.001)
    parser.add_argument("--dense-direction-step", type=float, default=0.5)
    parser.add_argument("--exact-direction-step", type=float, default=0.25)
    parser.add_argument("--samples", type=int, default=200,
                        help="random motions checked against the reference model")
    parser.add_argument("--entries", type=int, default=6000,
                        help="rows and motions counted in one batch")
    arguments = parser.parse_args()
    began = time.time()

    def elapsed():
        return f"{(time.time() - began) / 60:5.1f} min"

    def progress(stage, done, total, parts):
        if done % max(1, total // parts) == 0 or done == total:
            print(f"{stage}: {done} of {total} tasks, {elapsed()}", flush=True)

    rows = np.arange(arguments.rows)
    speeds = steps(TOP_SPEED, arguments.speed_step)
    degrees = steps(360 - arguments.direction_step, arguments.direction_step)
    deep_rows = np.array(list(range(arguments.rows, 65)) + [80, 96, 128, 192, 256, 384, 511])
    deep_speeds = steps(TOP_SPEED, arguments.deep_speed_step)
    entries = arguments.entries
    pool = multiprocessing.Pool(arguments.workers)

    # Sweep the close rows on the fine grid
    print(f"sweep: rows 0 to {rows[-1]}, {len(speeds)} speeds from 0 to {TOP_SPEED} "
          f"x {len(degrees)} directions x {len(YAWS)} yaws", flush=True)
    counts = np.zeros((len(YAWS), len(speeds), len(degrees), len(rows)), dtype=np.int32)
    tasks = [(yaw, speeds[n:n + 1], degrees, rows, entries)
             for n in range(len(speeds)) for yaw in YAWS]
    for done, ((yaw, chunk, _, _, _), result) in enumerate(pool.imap_unordered(sweep, tasks), 1):
        counts[YAWS.index(yaw), np.searchsorted(speeds, chunk)] = result
        progress("sweep", done, len(tasks), 20)

    # Sweep the rows beyond on a coarser grid
    print(f"deep: rows {deep_rows[0]} to 64 and {', '.join(map(str, deep_rows[deep_rows > 64]))}, "
          f"{len(deep_speeds)} speeds x {len(degrees)} directions x {len(YAWS)} yaws", flush=True)
    deep = np.zeros((len(YAWS), len(deep_rows)), dtype=np.int64)
    tasks = [(yaw, deep_speeds[n:n + 1], degrees, deep_rows, entries)
             for n in range(len(deep_speeds)) for yaw in YAWS]
    for done, ((yaw, _, _, _, _), result) in enumerate(pool.imap_unordered(sweep, tasks), 1):
        deep[YAWS.index(yaw)] += result.sum(axis=(0, 1))
        progress("deep", done, len(tasks), 5)

    # Find the lowest speed with a fallback by yaw and row
    threshold = {}
    for y, yaw in enumerate(YAWS):
        for r in rows:
            hits = np.argwhere(counts[y, :, :, r] > 0)
            if len(hits):
                s = hits[:, 0].min()
                directions = [degrees[d] for d in hits[hits[:, 0] == s, 1]]
                threshold[yaw, int(r)] = (speeds[s], directions)
    first = {}
    for y, yaw in enumerate(YAWS):
        fallen = [r for (w, r) in threshold if w == yaw]
        fallen += [int(r) for r, n in zip(deep_rows, deep[y]) if n]
        first[yaw] = max(fallen, default=-1) + 1
    frame = counts.sum(axis=3)
    worst = np.unravel_index(np.argmax(frame), frame.shape)

    # Search below each threshold on a denser grid, for that row alone
    dense_degrees = steps(360 - arguments.dense_direction_step, arguments.dense_direction_step)
    dense = {}
    tasks = []
    for (yaw, r), (speed, _) in threshold.items():
        dense_speeds = steps(speed, arguments.dense_speed_step)
        for n in range(0, len(dense_speeds), 20):
            tasks.append((yaw, dense_speeds[n:n + 20], dense_degrees, np.array([r]), entries))
    print(f"dense: {len(threshold)} rows and yaws below their thresholds, "
          f"speed step {arguments.dense_speed_step}, {len(dense_degrees)} directions", flush=True)
    for done, ((yaw, chunk, _, row, _), result) in enumerate(pool.imap_unordered(sweep, tasks), 1):
        hits = np.argwhere(result[:, :, 0] > 0)
        if len(hits):
            s = hits[:, 0].min()
            found = (chunk[s], dense_degrees[hits[hits[:, 0] == s, 1][0]])
            key = (yaw, int(row[0]))
            if key not in dense or found[0] < dense[key][0]:
                dense[key] = found
        progress("dense", done, len(tasks), 10)

    # Try every integer motion just below and beside each minimum until none is lower
    lattice = {key: (speed, direction, None, None) for key, (speed, direction) in dense.items()}
    moving = set(lattice)
    for round_number in range(1, 11):
        tasks = []
        for yaw, r in sorted(moving):
            ego_x, ego_y = sector(lattice[yaw, r][0], lattice[yaw, r][1], 0.05, 2.0)
            tasks.append((yaw, ego_x, ego_y, np.array([r]), entries))
        print(f"lattice: round {round_number}, every integer motion up to 0.05 below and "
              f"2 degrees beside {len(tasks)} minima, {sum(len(t[1]) for t in tasks)} motions",
              flush=True)
        moving = set()
        for (yaw, ego_x, ego_y, row, _), result in pool.imap_unordered(count_motions, tasks):
            hit = np.flatnonzero(result[:, 0] > 0)
            if not len(hit):
                continue
            n = hit[np.argmin(np.hypot(ego_x[hit], ego_y[hit]))]
            key = (yaw, int(row[0]))
            found = math.hypot(ego_x[n], ego_y[n]) / 1024
            if lattice[key][2] is None or found < lattice[key][0] - 1e-9:
                lattice[key] = (found, math.degrees(math.atan2(ego_y[n], ego_x[n])) % 360,
                                int(ego_x[n]), int(ego_y[n]))
                moving.add(key)
        print(f"lattice: round {round_number} lowered {len(moving)} minima, {elapsed()}",
              flush=True)
        if not moving:
            break
    lattice = {key: value for key, value in lattice.items() if value[2] is not None}

    # Sweep the first exact rows again with finer directions
    exact_degrees = steps(360 - arguments.exact_direction_step, arguments.exact_direction_step)
    tasks = [(yaw, speeds[n:n + 1], exact_degrees, np.array([first[yaw], first[yaw] + 1]), entries)
             for n in range(len(speeds)) for yaw in YAWS]
    print(f"exact: rows {', '.join(f'{first[yaw]} and {first[yaw] + 1}' for yaw in YAWS)} "
          f"by yaw, {len(speeds)} speeds x {len(exact_degrees)} directions", flush=True)
    exact = {yaw: np.zeros(2, dtype=np.int64) for yaw in YAWS}
    exact_lowest = {}
    for done, ((yaw, chunk, _, row, _), result) in enumerate(pool.imap_unordered(sweep, tasks), 1):
        exact[yaw] += result.sum(axis=(0, 1))
        for n, r in enumerate(row):
            hits = np.argwhere(result[0, :, n] > 0)
            if len(hits) and chunk[0] < exact_lowest.get((yaw, int(r)), (TOP_SPEED + 1,))[0]:
                exact_lowest[yaw, int(r)] = (chunk[0], exact_degrees[hits[0, 0]])
        progress("exact", done, len(tasks), 10)

    # Check the fast count against the reference model
    checks = []
    for (yaw, r), (speed, directions) in threshold.items():
        ego_x, ego_y = ego_motion(speed, directions[0])
        checks.append((yaw, int(ego_x), int(ego_y), rows))
    for (yaw, r), (_, _, ego_x, ego_y) in lattice.items():
        checks.append((yaw, ego_x, ego_y, rows))
    ego_x, ego_y = ego_motion(speeds[worst[1]], degrees[worst[2]])
    checks.append((YAWS[worst[0]], int(ego_x), int(ego_y), rows))
    generator = np.random.default_rng(2)
    for _ in range(arguments.samples):
        ego_x, ego_y = ego_motion(generator.choice(speeds), generator.choice(degrees))
        checks.append((int(generator.choice(YAWS)), int(ego_x), int(ego_y), rows))
    print(f"model: {len(checks)} motions counted by the reference model, rows 0 to {rows[-1]}",
          flush=True)
    disagreements = 0
    model_falls = 0
    for done, ((yaw, ego_x, ego_y, _), fast, reference) in enumerate(
            pool.imap_unordered(check_model, checks), 1):
        model_falls += int(reference.sum() > 0)
        if not np.array_equal(fast, reference):
            disagreements += 1
            print(f"model: ego_x {ego_x} ego_y {ego_y} yaw {yaw}: fast {fast.tolist()} "
                  f"model {reference.tolist()}", flush=True)
        progress("model", done, len(checks), 4)
    pool.close()

    # Print the lowest speeds by row
    deepest = max((r for _, r in threshold), default=-1)
    print()
    print("Lowest speed (bins a frame) with a fallback, by row and yaw, and its direction in")
    print("degrees from boresight toward ego_y: sweep, dense search and integer motions near")
    print("the dense minimum. 'none' is no fallback up to 7 bins a frame on the sweep.")
    print(f"{'row':>4} {'yaw':>5} {'sweep':>6} {'at':>5} {'dense':>6} {'at':>6} "
          f"{'lattice':>8} {'at':>6} {'ego_x':>6} {'ego_y':>6}")
    for r in range(deepest + 1):
        for yaw in YAWS:
            if (yaw, r) not in threshold:
                print(f"{r:4d} {yaw_name(yaw):>5} {'none':>6}")
                continue
            speed, directions = threshold[yaw, r]
            line = f"{r:4d} {yaw_name(yaw):>5} {speed:6.3f} {directions[0]:5g}"
            if (yaw, r) in dense:
                line += f" {dense[yaw, r][0]:6.3f} {dense[yaw, r][1]:6g}"
            if (yaw, r) in lattice:
                found, angle, ego_x, ego_y = lattice[yaw, r]
                line += f" {found:8.4f} {angle:6.1f} {ego_x:6d} {ego_y:6d}"
            print(line)

    # Print the exact rows and the worst frame
    print()
    for y, yaw in enumerate(YAWS):
        deep_hits = [int(r) for r, n in zip(deep_rows, deep[y]) if n]
        print(f"yaw {yaw_name(yaw)}: exact from row {first[yaw]} on the sweep; deep rows with "
              f"fallbacks: {deep_hits if deep_hits else 'none'}; rows {first[yaw]} and "
              f"{first[yaw] + 1} at {arguments.exact_direction_step} degrees: "
              f"{exact[yaw][0]} and {exact[yaw][1]} fallbacks in all")
        for r in (first[yaw], first[yaw] + 1):
            if (yaw, r) in exact_lowest:
                speed, direction = exact_lowest[yaw, r]
                print(f"  row {r} falls back from {speed:.3f} at {direction:g} degrees")
    print(f"most fallbacks in one frame: {frame[worst]} at speed {speeds[worst[1]]:.3f}, "
          f"{degrees[worst[2]]:g} degrees, yaw {yaw_name(YAWS[worst[0]])}; by yaw: "
          + ", ".join(f"{yaw_name(yaw)} {frame[y].max()}" for y, yaw in enumerate(YAWS)))
    print(f"model: {len(checks)} motions, {model_falls} with fallbacks, "
          f"{disagreements} disagreements with the fast count")
    print(f"study: done in {elapsed()}")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
