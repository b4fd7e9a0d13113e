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

Run it from the top of the checkout (about 20 minutes in six processes, and
about 10 with --bound):

    python3 model/window_study.py --workers 6
    python3 model/window_study.py --workers 6 --bound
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


def count_window(targets, modulus, capacity):
    """Count slot and tail fallbacks of every entry with the window's rule.

    This follows self_row_window of the reference model step by step, on
    target columns only, since the values do not change where a share goes.
    modulus and capacity give each entry's slot count and tail entries.
    Returns the aliases, the merges and the sums pending at the row's end.
    """
    entries = targets.shape[0]
    modulus = np.broadcast_to(np.asarray(modulus, dtype=np.int64), (entries,))
    capacity = np.broadcast_to(np.asarray(capacity, dtype=np.int64), (entries,))
    width = int(modulus.max()) if entries else 1
    slots = np.full((entries, width), EMPTY, dtype=np.int64)
    fresh = np.zeros((entries, width), dtype=bool)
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
            slot = np.where(active, target % modulus, 0)
            held = slots[every, slot]
            start = active & (held == EMPTY)
            aliases += active & (held != EMPTY) & (held != target)
            slots[every[start], slot[start]] = target[start]
            fresh[every[start], slot[start]] = True

    pending = (slots != EMPTY).sum(axis=1)
    return aliases, np.maximum(pending - capacity, 0), pending


def entry_rows(targets, rows):
    """Return the row of every entry of a batch of motions over rows."""
    return np.tile(np.asarray(rows, dtype=np.int64), targets.shape[0] // len(rows))


def count_fallbacks(targets, rows):
    """Count the fallbacks of every entry with the model's slots and tail entries by row."""
    row = entry_rows(targets, rows)
    aliases, merges, _ = count_window(targets, model.self_slots(row), model.tail_entries(row))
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
        counts[start:end] = count_fallbacks(targets, rows).reshape(-1, len(rows))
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
    fast = count_fallbacks(self_targets([ego_x], [ego_y], yaw, rows), rows)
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


BOUND_YAWS = (0, 352, -352, 704, -704)
BOUND_DEEP_ROWS = tuple(range(13, 40)) + (48, 64, 96, 128, 256, 511)


def bound_sweep(task):
    """Count aliases, merges and pending sums for a task's motions over its rows.

    A task gives either speeds and directions, swept on their grid, or the
    ego motions themselves.
    """
    yaw, first, second, rows, entries, grid = task
    if grid:
        speed, degree = np.meshgrid(first, second, indexing="ij")
        ego_x, ego_y = ego_motion(speed.reshape(-1), degree.reshape(-1))
    else:
        ego_x, ego_y = first, second
    shape = (len(ego_x), len(rows))
    aliases = np.zeros(shape[0] * shape[1], dtype=np.int64)
    merges = np.zeros_like(aliases)
    pending = np.zeros_like(aliases)
    batch = max(1, entries // len(rows))
    for start in range(0, len(ego_x), batch):
        end = min(start + batch, len(ego_x))
        targets = self_targets(ego_x[start:end], ego_y[start:end], yaw, rows)
        row = entry_rows(targets, rows)
        part = slice(start * len(rows), end * len(rows))
        aliases[part], merges[part], pending[part] = count_window(
            targets, model.self_slots(row), model.tail_entries(row))
    return (yaw, ego_x, ego_y, rows), aliases.reshape(shape), merges.reshape(shape), \
        pending.reshape(shape)


def window_needed(yaw, ego_x, ego_y, row):
    """Return the fewest slots (32, 64 or 128) without an alias and the tail entries they need."""
    targets = self_targets([ego_x], [ego_y], yaw, [row])
    for modulus in (32, 64, 128):
        aliases, _, pending = count_window(targets, modulus, COLUMNS)
        if not aliases[0]:
            return modulus, int(pending[0])
    return None, int(pending[0])


def integer_motions(speed):
    """Return every integer ego motion (1/1024 bin) strictly below a speed."""
    reach = int(math.ceil(speed * 1024))
    ego_x, ego_y = np.meshgrid(np.arange(-reach, reach + 1), np.arange(-reach, reach + 1))
    ego_x, ego_y = ego_x.reshape(-1), ego_y.reshape(-1)
    inside = np.hypot(ego_x, ego_y) < speed * 1024
    return ego_x[inside], ego_y[inside]


def run_bound(arguments):
    """Sweep every motion inside the specification's bound and count its fallbacks."""
    began = time.time()

    def elapsed():
        return f"{(time.time() - began) / 60:5.1f} min"

    # Speeds and directions on a grid, every row of the bound
    degrees = steps(360 - arguments.direction_step, arguments.direction_step)
    groups = []
    first = 0
    for last, speed in model.EXACT_BELOW:
        groups.append((np.arange(first, last + 1), steps(speed - 0.01, 0.01)))
        first = last + 1
    groups.append((np.array(BOUND_DEEP_ROWS), steps(model.EXACT_UP_TO, 0.05)))
    tasks = [(yaw, speeds[n:n + 10], degrees, rows, arguments.entries, True)
             for rows, speeds in groups for n in range(0, len(speeds), 10) for yaw in BOUND_YAWS]
    motions = sum(len(rows) * len(speeds) for rows, speeds in groups) * len(degrees)
    print(f"bound: rows 0 to 12 below their bound speeds in steps of 0.01, rows "
          f"{BOUND_DEEP_ROWS[0]} to 39 and {', '.join(map(str, BOUND_DEEP_ROWS[27:]))} up to "
          f"{model.EXACT_UP_TO} in steps of 0.05, {len(degrees)} directions, yaws "
          f"{', '.join(yaw_name(yaw) for yaw in BOUND_YAWS)}: {motions * len(BOUND_YAWS)} "
          f"rows of motions in {len(tasks)} tasks", flush=True)
    sweep_tasks = len(tasks)

    # Every integer motion below the bound of the closest rows
    lattice_rows = 0
    first = 0
    for last, speed in model.EXACT_BELOW:
        if last >= arguments.lattice_rows:
            break
        rows = np.arange(first, last + 1)
        ego_x, ego_y = integer_motions(speed)
        chunk = max(1, arguments.entries // len(rows))
        tasks += [(yaw, ego_x[n:n + chunk], ego_y[n:n + chunk], rows, arguments.entries, False)
                  for n in range(0, len(ego_x), chunk) for yaw in BOUND_YAWS]
        lattice_rows += len(rows) * len(ego_x) * len(BOUND_YAWS)
        first = last + 1
    if first:
        print(f"lattice: rows 0 to {first - 1}, every integer motion below the bound, same "
              f"yaws: {lattice_rows} rows of motions in {len(tasks) - sweep_tasks} tasks",
              flush=True)

    # Count and keep every fallback inside the bound
    pool = multiprocessing.Pool(arguments.workers)
    failures = set()
    most = {}
    for done, ((yaw, ego_x, ego_y, rows), aliases, merges, pending) in enumerate(
            pool.imap_unordered(bound_sweep, tasks), 1):
        for n, row in enumerate(rows):
            row = int(row)
            most[row] = max(most.get(row, 0), int(pending[:, n].max()))
            for m in np.flatnonzero(aliases[:, n] + merges[:, n] > 0):
                failures.add((row, yaw, int(ego_x[m]), int(ego_y[m]), int(aliases[m, n]),
                              int(merges[m, n])))
        if done % max(1, len(tasks) // 20) == 0 or done == len(tasks):
            print(f"bound: {done} of {len(tasks)} tasks, {len(failures)} fallbacks inside "
                  f"the bound so far, {elapsed()}", flush=True)
    failures = sorted(failures, key=lambda f: (f[0], math.hypot(f[2], f[3]), f[1]))

    # Check a sample and the first failures against the reference model
    generator = np.random.default_rng(3)
    rows = np.array(list(range(13)) + list(BOUND_DEEP_ROWS))
    checks = [(yaw, ego_x, ego_y, rows) for _, yaw, ego_x, ego_y, _, _ in
              failures[:arguments.samples]]
    for _ in range(arguments.samples):
        ego_x, ego_y = ego_motion(generator.choice(steps(2.49, 0.01)), generator.choice(degrees))
        checks.append((int(generator.choice(BOUND_YAWS)), int(ego_x), int(ego_y), rows))
    print(f"model: {len(checks)} motions counted by the reference model over "
          f"{len(rows)} rows", flush=True)
    disagreements = 0
    for done, ((yaw, ego_x, ego_y, _), fast, reference) in enumerate(
            pool.imap_unordered(check_model, checks), 1):
        if not np.array_equal(fast, reference):
            disagreements += 1
            print(f"model: ego_x {ego_x} ego_y {ego_y} yaw {yaw}: fast {fast.tolist()} "
                  f"model {reference.tolist()}", flush=True)
        if done % max(1, len(checks) // 4) == 0 or done == len(checks):
            print(f"model: {done} of {len(checks)} motions, {disagreements} disagreements, "
                  f"{elapsed()}", flush=True)
    pool.close()

    # Print the most pending sums by row and every row that falls back
    print()
    print("Most sums pending at a row's end inside the bound, against the row's tail entries:")
    print("  " + ", ".join(f"row {row} {most[row]}/{int(model.tail_entries(row))}"
                           for row in sorted(most)))
    by_row = {}
    for failure in failures:
        by_row.setdefault(failure[0], []).append(failure)
    for row, found in sorted(by_row.items()):
        limit = next((f"below {speed}" for last, speed in model.EXACT_BELOW if row <= last),
                     f"up to {model.EXACT_UP_TO}")
        yaws = sorted({f[1] for f in found})
        print(f"row {row}: {len(found)} motions fall back {limit} bins a frame, with yaws "
              f"{', '.join(map(yaw_name, yaws))}: {sum(f[4] > 0 for f in found)} by aliases and "
              f"{sum(f[5] > 0 for f in found)} by merges (slots mod {int(model.self_slots(row))}, "
              f"{int(model.tail_entries(row))} entries)")
        needed = [window_needed(yaw, ego_x, ego_y, row) for _, yaw, ego_x, ego_y, _, _ in found]
        print(f"  exact for all of them with slots mod "
              f"{max(modulus or 256 for modulus, _ in needed)} and "
              f"{max(entries for _, entries in needed)} tail entries")
        for (_, yaw, ego_x, ego_y, aliases, merges), (modulus, entries) in list(
                zip(found, needed))[:arguments.listed]:
            print(f"  speed {math.hypot(ego_x, ego_y) / 1024:.4f} at "
                  f"{math.degrees(math.atan2(ego_y, ego_x)) % 360:.1f} degrees, yaw "
                  f"{yaw_name(yaw)} (ego_x {ego_x}, ego_y {ego_y}): {aliases} aliases, {merges} "
                  f"merges; exact with slots mod {modulus} and {entries} entries")
    verdict = "met" if not failures and not disagreements else "NOT met"
    print(f"bound: {len(failures)} fallbacks inside the bound, {disagreements} disagreements "
          f"with the reference model; bound {verdict}, {elapsed()}")
    return 1 if failures or disagreements else 0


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
    parser.add_argument("--bound", action="store_true",
                        help="sweep every motion inside the specification's bound instead")
    parser.add_argument("--listed", type=int, default=10,
                        help="fallbacks listed for each row in --bound")
    parser.add_argument("--lattice-rows", type=int, default=5,
                        help="--bound also tries every integer motion at rows 0 to N-1")
    parser.add_argument("--entries", type=int, default=6000,
                        help="rows and motions counted in one batch")
    arguments = parser.parse_args()
    if arguments.bound:
        return run_bound(arguments)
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
