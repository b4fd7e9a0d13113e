#!/usr/bin/env python3
# Test case generator

import argparse
import contextlib
import dataclasses
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ogf_model as model  # noqa: E402

ROWS, COLUMNS = model.ROWS, model.COLUMNS
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
VELOCITIES = np.arange(-128, 128)


class SceneError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise SceneError(message)


def require_all(figures, checks):
    """Print the figures, then fail on the first check that does not hold."""
    for name, value in figures.items():
        print(f"  {name}: {value}")
    for condition, message in checks:
        require(condition, message)


# Sine and cosine table

def make_table():
    column = np.arange(COLUMNS)
    entries = []
    # Layout 0 spans the whole sine range, layout 1 a 120 degree field of view
    for span in (1.0, np.sin(np.radians(60))):
        sine = span * (column - 63.5) / 64
        s = np.round(sine * 16384).astype(np.int64)
        c = np.round(np.sqrt(1 - sine ** 2) * 16384).astype(np.int64)
        entries.append(((s & 0xFFFF) << 16) | (c & 0xFFFF))
    return np.concatenate(entries)


def make_wide_table():
    """Layout 1 spans 184.4 degrees, so the outer columns have small cosines of both signs."""
    entries = make_table()
    angle = np.radians((np.arange(COLUMNS) - 63.5) / 63.5 * 92.2)
    s = np.round(np.sin(angle) * 16384).astype(np.int64)
    c = np.round(np.cos(angle) * 16384).astype(np.int64)
    entries[COLUMNS:] = ((s & 0xFFFF) << 16) | (c & 0xFFFF)
    return entries


def make_uniform_table():
    """Both layouts uniform in sine, as layout 0 of the usual table."""
    entries = make_table()
    entries[COLUMNS:] = entries[:COLUMNS]
    return entries


def make_drain_table():
    """Cosine near one in the last columns, and minus one in the first of layout 1.

    Layout 0 holds sine 0 and cosine 0.99994 in entries 120 to 127. Layout 1
    holds sine 0 and cosine 1 exactly there, so that whole-column moves are
    reachable at every weight width, and cosine -1 in entries 0 to 7.
    """
    entries = make_table()
    entries[120:128] = 0x00003FFF
    entries[COLUMNS + 120:] = 0x00004000
    entries[COLUMNS:COLUMNS + 8] = 0x0000C000
    return entries


# File writing and reading

def write_sparse(path, words, digits):
    words = np.asarray(words, dtype=np.int64).reshape(-1)
    lines = []
    previous = -2
    for address in np.flatnonzero(words):
        if address != previous + 1:
            lines.append(f"@{address:04x}")
        lines.append(f"{int(words[address]):0{digits}x}")
        previous = address
    with open(path, "w") as file:
        file.write("\n".join(lines) + ("\n" if lines else ""))


def read_sparse(path):
    words = np.zeros(ROWS * COLUMNS, dtype=np.int64)
    address = 0
    with open(path) as file:
        for token in file.read().split():
            if token.startswith("@"):
                address = int(token[1:], 16)
            else:
                words[address] = int(token, 16)
                address += 1
    return words.reshape(ROWS, COLUMNS)


def write_lines(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_lines(path):
    with open(path) as file:
        return file.read().split()


def write_frame(directory, name, config, grid, meas, result):
    write_lines(os.path.join(directory, f"{name}.cfg"), config.to_lines())
    write_sparse(os.path.join(directory, f"{name}.grid.hex"), grid, 10)
    write_sparse(os.path.join(directory, f"{name}.meas.hex"), meas, 8)
    write_sparse(os.path.join(directory, f"{name}.expect.hex"), result.output, 10)
    require(max(result.counts) < 0x10000, f"{name}: a counter passes 0xFFFF")
    write_lines(os.path.join(directory, f"{name}.counts"),
                [f"{count:04x}" for count in result.counts])


def read_back(directory, name, weight_bits):
    """Run the model again from the written files and compare."""
    table = np.array([int(line, 16) for line in
                      read_lines(os.path.join(directory, "table.hex"))])
    config = model.FrameConfig.from_lines(read_lines(os.path.join(directory, f"{name}.cfg")))
    grid = read_sparse(os.path.join(directory, f"{name}.grid.hex"))
    meas = read_sparse(os.path.join(directory, f"{name}.meas.hex"))
    result = model.process_frame(table, config, grid, meas, weight_bits)
    expected = read_sparse(os.path.join(directory, f"{name}.expect.hex"))
    counts = [int(line, 16) for line in read_lines(os.path.join(directory, f"{name}.counts"))]
    require(np.array_equal(result.output, expected), f"{name}: read-back output differs")
    require(list(result.counts) == counts, f"{name}: read-back counts differ")


# Model variants, to show that a scene tells a fault apart

@contextlib.contextmanager
def patched(name, replacement):
    original = getattr(model, name)
    setattr(model, name, replacement)
    try:
        yield
    finally:
        setattr(model, name, original)


def raw_angle(table, config, vt, row, column):
    """Return th - yaw, the lane's angle before its clip."""
    sine, cosine = model.table_entry(table, config.layout)
    et = (config.ego_y * cosine[column] - config.ego_x * sine[column]) >> 14
    dt = model.clamp((vt << 6) - et, -model.MOTION_LIMIT, model.MOTION_LIMIT)
    return ((dt * model.reciprocal(row)) >> 12) - config.yaw


def lane_with_thresholds(low, high):
    """The lane with its angle clip decided at other thresholds, clip values kept."""
    def lane(table, config, vr, vt, row, column):
        sine, cosine = model.table_entry(table, config.layout)
        er = (config.ego_x * cosine[column] + config.ego_y * sine[column]) >> 14
        dr = model.clamp((vr << 6) - er, -model.MOTION_LIMIT, model.MOTION_LIMIT)
        raw = raw_angle(table, config, vt, row, column)
        angle = np.where(raw < low, -32768, np.where(raw > high, 32767, raw))
        dc = (cosine[column] * angle) >> 12
        return dr, dc
    return lane


def wrapping_sums(target, order, values, field, sign):
    """Ordered moment sums whose field wraps instead of saturating past one limit."""
    low, high = model.FIELD_LOW, model.FIELD_HIGH
    field += 2
    sums = np.zeros((model.BINS, 5), dtype=np.int64)
    sort = np.lexsort((order, target))
    target = target[sort]
    values = values[sort]
    for bins, addends in split_by_rank(target, values):
        exact = sums[bins] + addends
        limited = model.clamp(exact, low, high)
        past = exact[:, field] > high[field] if sign > 0 else exact[:, field] < low[field]
        span = high[field] - low[field] + 1
        wrapped = (exact[:, field] - low[field]) % span + low[field]
        limited[:, field] = np.where(past, wrapped, limited[:, field])
        sums[bins] = limited
    return sums, 0


def split_by_rank(target, values):
    """Yield the n-th addend of every target, n = 0, 1, ..., from sorted targets."""
    if len(target) == 0:
        return
    first = np.ones(len(target), dtype=bool)
    first[1:] = target[1:] != target[:-1]
    index = np.arange(len(target))
    rank = index - np.maximum.accumulate(np.where(first, index, 0))
    for step in range(rank.max() + 1):
        chosen = rank == step
        yield target[chosen], values[chosen]


def wrapped_output(table, config, grid, meas, weight_bits, field, sign):
    """Process a frame with one moment wrapping in the bank additions, self sums kept."""
    def sums(target, order, values):
        return wrapping_sums(target, order, values, field, sign)

    with patched("saturating_sums", sums):
        return model.process_frame(table, config, grid, meas, weight_bits).output


def fallbacks_dropped(table, config, grid, meas, weight_bits):
    """Process a frame with every window fallback dropped instead of added."""
    previous = model.FAULT
    model.FAULT = "fallback-drop"
    try:
        return model.process_frame(table, config, grid, meas, weight_bits)
    finally:
        model.FAULT = previous


def self_row_shares(result):
    """Return the index of every self-row contribution of a frame, in stream order."""
    kept = result.window.kept
    self_row = np.flatnonzero(kept.target_row == kept.source_row)
    stream = kept.source_row * COLUMNS + kept.source_column
    return self_row[np.lexsort((kept.target_column[self_row], stream[self_row]))]


def run_self_row(result, chosen):
    kept = result.window.kept
    return model.self_row_window(kept.source_row[chosen], kept.source_column[chosen],
                                 kept.target_column[chosen], kept.values[chosen])


def fallbacks_by_row(result):
    """Return the aliases and merges of every row whose self-row window falls back."""
    kept = result.window.kept
    self_row = self_row_shares(result)
    rows = {}
    for row in np.unique(kept.source_row[self_row]):
        chosen = self_row[kept.source_row[self_row] == row]
        window = run_self_row(result, chosen)
        if window.fallback_count:
            rows[int(row)] = (window.alias_count, window.merge_count)
    return rows


def fallback_rows(result):
    """Return the rows whose self-row window falls back."""
    return sorted(fallbacks_by_row(result))


FALLBACK_PATHS = ("an alias in an even row", "an alias in an odd row",
                  "a merge in pair 0", "a merge in pairs 1 to 7")


def fallback_paths(*results):
    """Return the fallback paths that some row of the frames takes."""
    paths = set()
    for result in results:
        for row, (aliases, merges) in fallbacks_by_row(result).items():
            if aliases:
                paths.add(FALLBACK_PATHS[row % 2])
            if merges:
                paths.add(FALLBACK_PATHS[2 if row % 8 == 0 else 3])
    return [path for path in FALLBACK_PATHS if path in paths]


def self_row_balance(result):
    """Return the occupied and free mass that the self-row window loses or makes.

    Both are zero when the window passes on all it takes, in flushes and
    tail entries.
    """
    self_row = self_row_shares(result)
    window = run_self_row(result, self_row)
    words = [word for *_, word in window.flushes] + [word for *_, word in window.tail]
    passed_on = np.array(words, dtype=np.int64).reshape(-1, 5)[:, :2].sum(axis=0)
    taken = result.window.kept.values[self_row, :2].sum(axis=0)
    return [int(value) for value in passed_on - taken]


def full_tails(result):
    """Return the rows that take every entry of their pair's tail store."""
    window = run_self_row(result, self_row_shares(result))
    rows = [row for row, _, _ in window.tail]
    return sorted(row for row in set(rows) if rows.count(row) == model.tail_entries(row))


def row_list(rows):
    """Write rows as ranges, for example 0 to 11, 13."""
    ranges = []
    for row in rows:
        if ranges and row == ranges[-1][-1] + 1 and len(ranges[-1]) < 3:
            ranges[-1].append(row)
        elif ranges and row == ranges[-1][-1] + 1:
            ranges[-1][-1] = row
        else:
            ranges.append([row])
    return ", ".join(f"{group[0]} to {group[-1]}" if len(group) == 3
                     else ", ".join(map(str, group)) for group in ranges)


def bank_of(row, column):
    return 2 * (row % 8) + column % 2


# Scene helpers

def valid_masses(rng, shape, total=256):
    first = rng.integers(0, total + 1, shape)
    second = rng.integers(0, total + 1, shape)
    fold = first + second > total
    return np.where(fold, total - first, first), np.where(fold, total - second, second)


def lane_choices(table, config, row, column):
    """Return dr for every vr and dc for every vt at bin (row, column)."""
    return model.motion_lane(table, config, VELOCITIES, VELOCITIES, row, column)


def fields_of(grid):
    return model.unpack_grid(grid)


def fraction(value, weight_bits):
    return (value & 1023) >> (10 - weight_bits)


class Scene:
    def __init__(self, rng, table, config):
        self.rng = rng
        self.table = table
        self.config = config
        self.grid = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        self.meas = np.zeros((ROWS, COLUMNS), dtype=np.int64)

    def place(self, row, column, row_test, column_test, mo=None, mf=None, u=None):
        """Put a bin whose velocities give a displacement that passes both tests."""
        dr, dc = lane_choices(self.table, self.config, row, column)
        row_options = np.flatnonzero(row_test(dr))
        column_options = np.flatnonzero(column_test(dc))
        if len(row_options) == 0 or len(column_options) == 0:
            return False
        vr = VELOCITIES[self.rng.choice(row_options)]
        vt = VELOCITIES[self.rng.choice(column_options)]
        if mo is None:
            mo = int(self.rng.integers(1, 257))
        if mf is None:
            mf = int(self.rng.integers(0, 257 - mo))
        if u is None:
            u = int(self.rng.integers(-32, 32))
        self.grid[row, column] = model.pack_grid(mo, mf, vr, vt, u)
        return True

    def measure_some(self, result, share, spread):
        """Give random valid measurements to some predicted bins and some others."""
        predicted = (result.window.wo + result.window.wf) > 0
        chosen = (predicted & (self.rng.random(predicted.shape) < share)) | (
            self.rng.random(predicted.shape) < spread)
        zo, zf = valid_masses(self.rng, predicted.shape)
        words = model.pack_meas(zo, zf, self.rng.integers(-128, 128, predicted.shape),
                                self.rng.integers(-32, 32, predicted.shape))
        self.meas = np.where(chosen & (self.meas == 0), words, self.meas)


def traffic_scene(rng, table, config, objects, corridor, far_objects=0):
    """Clusters of occupied bins with free space in front of them."""
    scene = Scene(rng, table, config)
    shape = (ROWS, COLUMNS)
    mo = np.zeros(shape, dtype=np.int64)
    mf = np.zeros(shape, dtype=np.int64)
    vr = np.zeros(shape, dtype=np.int64)
    vt = np.zeros(shape, dtype=np.int64)
    u = np.zeros(shape, dtype=np.int64)
    occupied = np.zeros(shape, dtype=bool)

    # Place objects, some static and some moving
    for number in range(objects + far_objects):
        row = int(rng.integers(0, 508) if number < objects else rng.integers(496, 508))
        column = int(rng.integers(2, 124))
        rows = slice(row, min(row + int(rng.integers(2, 7)), ROWS))
        columns = slice(column, min(column + int(rng.integers(2, 6)), COLUMNS))
        moving = rng.random() < 0.4
        block = mo[rows, columns].shape
        mo[rows, columns] = rng.integers(140, 241, block)
        mf[rows, columns] = rng.integers(0, 16, block)
        vr[rows, columns] = int(rng.integers(-48, 49)) if moving else 0
        vt[rows, columns] = int(rng.integers(-40, 41)) if moving else 0
        u[rows, columns] = rng.integers(-24, 25, block)
        occupied[rows, columns] = True

        # Mark free space between the sensor and the object
        start = max(0, row - int(rng.integers(corridor // 2, corridor)))
        free = np.zeros(shape, dtype=bool)
        free[start:row, columns] = True
        free &= ~occupied
        mf[free] = np.maximum(mf[free], rng.integers(110, 231, shape)[free])
        mo[free] = np.minimum(rng.integers(0, 12, shape)[free], 256 - mf[free])
    scene.grid = model.pack_grid(mo, mf, vr, vt, u)

    # Measure where each bin is predicted to go
    row = np.arange(ROWS)[:, None]
    column = np.arange(COLUMNS)[None, :]
    dr, dc = model.motion_lane(table, config, vr, vt, row, column)
    target_row = row + np.round(dr / 1024).astype(np.int64)
    target_column = column + np.round(dc / 1024).astype(np.int64)
    inside = (target_row >= 0) & (target_row < ROWS) & (target_column >= 0) & (
        target_column < COLUMNS)
    zo = np.zeros(shape, dtype=np.int64)
    zf = np.zeros(shape, dtype=np.int64)
    zv = np.zeros(shape, dtype=np.int64)
    zu = np.zeros(shape, dtype=np.int64)
    seen = inside & (mo + mf > 0) & (rng.random(shape) < 0.85)
    hit_rows, hit_columns = target_row[seen], target_column[seen]
    strong = occupied[seen]
    count = len(hit_rows)
    zo[hit_rows, hit_columns] = np.where(strong, rng.integers(60, 231, count), 0)
    zf[hit_rows, hit_columns] = np.where(strong, rng.integers(0, 20, count),
                                         rng.integers(60, 201, count))
    zv[hit_rows, hit_columns] = np.where(strong, np.clip(
        vr[seen] + rng.integers(-6, 7, count), -128, 127), 0)
    zu[hit_rows, hit_columns] = np.where(strong, np.clip(
        ((dc[seen] & 1023) >> 4) - 32 + u[seen] // 2 + rng.integers(-6, 7, count), -32, 31), 0)

    # Add clutter detections
    clutter = rng.random(shape) < 0.003
    zo[clutter] = rng.integers(130, 221, shape)[clutter]
    zf[clutter] = 0
    zv[clutter] = rng.integers(-60, 61, shape)[clutter]
    zu[clutter] = rng.integers(-32, 32, shape)[clutter]
    zf = np.minimum(zf, 256 - zo)
    scene.meas = model.pack_meas(zo, zf, zv, zu)
    return scene


# Cases

def case_workload(rng, table, weight_bits):
    config = model.FrameConfig(ego_x=1536, ego_y=40, yaw=66, layout=0,
                               alpha=0x40, beta=0x20, gamma=0x80, det_min=0x80, sensor=0)
    scene = traffic_scene(rng, table, config, objects=110, corridor=90)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)

    fields = model.unpack_grid(scene.grid)
    meas = model.unpack_meas(scene.meas)
    with_mass = np.mean((fields["mo"] + fields["mf"]) > 0)
    moving = np.count_nonzero((fields["vr"] != 0) | (fields["vt"] != 0))
    figures = {
        "bins with mass": f"{with_mass:.1%}",
        "moving bins": moving,
        "occupied measurements": int(np.count_nonzero(meas["zo"] >= config.det_min)),
        "free measurements": int(np.count_nonzero((meas["zf"] > 0) & (meas["zo"] == 0))),
        "azimuth offsets": int(np.count_nonzero(meas["zu"])),
    }
    require_all(figures, [(0.25 <= with_mass <= 0.35, "mass on about 30% of bins"),
                          (moving > 300, "too few moving bins")])
    return [("frame0", config, scene.grid, scene.meas, result)], figures


def case_pair(rng, table, weight_bits):
    configs = [
        model.FrameConfig(ego_x=1200, ego_y=-60, yaw=-80, layout=0, alpha=0x30,
                          beta=0x18, gamma=0x60, det_min=0x70, sensor=2),
        model.FrameConfig(ego_x=-420, ego_y=700, yaw=150, layout=1, alpha=0x70,
                          beta=0x40, gamma=0xA0, det_min=0xA0, sensor=5),
    ]
    frames = []
    for number, config in enumerate(configs):
        scene = traffic_scene(rng, table, config, objects=40, corridor=60, far_objects=6)
        result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
        frames.append((f"frame{number}", config, scene.grid, scene.meas, result))

    # Frame 1 with the set of frame 0, for a commit that races its start. The
    # sensor index comes with the grid stream, not with the set.
    _, _, grid, meas, own = frames[1]
    raced_config = dataclasses.replace(configs[0], sensor=configs[1].sensor)
    raced = model.process_frame(table, raced_config, grid, meas, weight_bits)
    frames.append(("frame1a", raced_config, grid, meas, raced))

    differ = own.output != raced.output
    figures = {
        "frame 1 bins that differ with frame 0's set": int(differ.sum()),
        "in rows 0 to 7": int(differ[:8].sum()),
        "in rows 504 to 511": int(differ[504:].sum()),
    }
    require_all(figures, [(differ[:8].any() and differ[504:].any(),
                           "the two sets must give different rows at both ends")])
    return frames, figures


def case_edges(rng, table, weight_bits):
    config = model.FrameConfig(ego_x=256, ego_y=-128, yaw=82, layout=0, sensor=3)
    scene = Scene(rng, table, config)
    full = 7 * 1024
    half = 1 << (weight_bits - 1)

    def any_value(value):
        return np.ones(value.shape, dtype=bool)

    def fractional(value):
        return fraction(value, weight_bits) != 0

    def whole(value):
        return fraction(value, weight_bits) == 0

    # Move exactly +7 and -7 rows with fractional columns, mass 3 at fc = 1/2 too
    for row, distance in ((100, full), (300, -full)):
        for column in range(10, 42):
            scene.place(row, column, lambda dr: dr == distance, fractional)
        for column in range(10, 18):
            scene.place(row + 2, column, lambda dr: dr == distance,
                        lambda dc: fraction(dc, weight_bits) == half, mo=3, mf=0)

    # Move more than 16 columns either way at close range, and across the
    # beam at the clip of seven bins (every vt above 112 gives the same dc)
    for row, wide in ((12, lambda dc: dc >= 16 * 1024), (14, lambda dc: dc <= -16 * 1024)):
        for column in range(40, 72):
            scene.place(row, column, any_value, wide)
    for row, velocity in ((30, 127), (32, -128)):
        for column in range(40, 72):
            _, clipped = model.motion_lane(table, config, 0, velocity, row, column)
            scene.place(row, column, any_value, lambda dc, clipped=clipped: dc == clipped)

    # Zero fractions, and fractions below one weight step
    def below_step(value):
        return ((value & 1023) > 0) & ((value & 1023) < (1 << (10 - weight_bits)))

    for row, row_test, column_test in ((150, whole, whole), (152, whole, fractional),
                                       (154, fractional, whole),
                                       (156, below_step, any_value),
                                       (158, any_value, below_step)):
        for column in range(10, 90, 3) if row < 156 else range(COLUMNS):
            scene.place(row, column, row_test, column_test)

    # Leave the grid across every edge and corner
    def leaves_low(row):
        return lambda dr: row + (dr >> 10) < 0

    def leaves_high(row):
        return lambda dr: row + (dr >> 10) + (fraction(dr, weight_bits) > 0) > ROWS - 1

    def leaves_left(column):
        return lambda dc: column + (dc >> 10) < 0

    def leaves_right(column):
        return lambda dc: column + (dc >> 10) + (fraction(dc, weight_bits) > 0) > COLUMNS - 1

    for row in range(0, 7):
        for column in range(30, 40):
            scene.place(row, column, leaves_low(row), any_value)
    for row in range(ROWS - 7, ROWS):
        for column in range(60, 70):
            scene.place(row, column, leaves_high(row), any_value)
    for row in range(250, 257):
        for column in range(0, 6):
            scene.place(row, column, any_value, leaves_left(column))
        for column in range(COLUMNS - 6, COLUMNS):
            scene.place(row + 10, column, any_value, leaves_right(column))
    for rows, row_test in ((range(0, 4), leaves_low), (range(ROWS - 4, ROWS), leaves_high)):
        for row in rows:
            for column in range(0, 4):
                scene.place(row, column, row_test(row), leaves_left(column))
            for column in range(COLUMNS - 4, COLUMNS):
                scene.place(row, column, row_test(row), leaves_right(column))

    # Land self-row shares in the last columns, the tail store's among them
    def near_row(dr):
        return (dr > -1024) & (dr < 1024)

    for row in range(400, 406):
        for column in range(105, 128):
            scene.place(row, column, near_row, any_value)
        for column in range(113, 121):
            scene.place(row + 8, column, near_row,
                        lambda dc, column=column: column + (dc >> 10) >= 121)

    # Measure some predicted bins and a few others
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    scene.measure_some(result, share=0.4, spread=0.002)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)

    # Count what the scene exercises
    dr, dc = result.dr, result.dc
    placed = scene.grid != 0
    fr = fraction(dr, weight_bits)
    fc = fraction(dc, weight_bits)
    kc = dc >> 10
    column = np.arange(COLUMNS)[None, :]
    figures = {}
    for distance in (full, -full):
        chosen = placed & (dr == distance) & (fc != 0)
        for parity in (0, 1):
            figures[f"dr {distance:+d}, fc > 0, source column parity {parity}"] = int(
                (chosen & (column % 2 == parity)).sum())
            figures[f"dr {distance:+d}, fc > 0, target column parity {parity}"] = int(
                (chosen & ((column + kc) % 2 == parity)).sum())
    sine, cosine = model.table_entry(table, config.layout)
    across = (fields_of(scene.grid)["vt"] << 6) - (
        (config.ego_y * cosine[column] - config.ego_x * sine[column]) >> 14)
    figures["dc above +16 columns"] = int((placed & (dc >= 16 * 1024)).sum())
    figures["dc below -16 columns"] = int((placed & (dc <= -16 * 1024)).sum())
    figures["tangential motion clipped at +7 bins"] = int((placed & (across > 7168)).sum())
    figures["tangential motion clipped at -7 bins"] = int((placed & (across < -7168)).sum())
    figures["fr = 0, fc = 0"] = int((placed & (fr == 0) & (fc == 0)).sum())
    figures["fr = 0, fc > 0"] = int((placed & (fr == 0) & (fc != 0)).sum())
    figures["fr > 0, fc = 0"] = int((placed & (fr != 0) & (fc == 0)).sum())
    if weight_bits < 10:
        figures["row fraction below one step"] = int((placed & below_step(dr)).sum())
        figures["column fraction below one step"] = int((placed & below_step(dc)).sum())

    all_targets = result.contributions
    leaving = (all_targets.values != 0).any(axis=1)
    for name, mask in (("below row 0", all_targets.target_row < 0),
                       ("above row 511", all_targets.target_row >= ROWS),
                       ("left of column 0", all_targets.target_column < 0),
                       ("right of column 127", all_targets.target_column >= COLUMNS)):
        figures[f"contributions {name}"] = int((leaving & mask).sum())

    kept = result.window.kept
    self_row = kept.target_row == kept.source_row
    tail_columns = set(kept.target_column[self_row & (kept.target_column >= 115)].tolist())
    figures["self-row columns 115 to 127 reached"] = len(tail_columns)
    figures["self-row contributions to columns 121 to 127"] = int(
        (self_row & (kept.target_column >= 121)).sum())
    checks = [(value > 0, f"no case of {name}") for name, value in figures.items()]
    checks.append((len(tail_columns) == 13, "self-row columns 115 to 127 not all reached"))
    checks.append((not (kept.target_row - kept.source_row > 7).any(), "share beyond +7 rows"))
    require_all(figures, checks)
    frames = [("frame0", config, scene.grid, scene.meas, result)]

    # Frames 1 and 2 take layout 1, whose outer columns have small cosines,
    # and a yaw that brings the angle near its lower and its upper clip
    for number, (yaw, bound) in enumerate(((32000, -32768), (-32000, 32767)), start=1):
        clip_config = model.FrameConfig(yaw=yaw, layout=1, alpha=0x38, beta=0x30, gamma=0x90,
                                        det_min=0x70, sensor=3)
        frame, clip_figures = clip_frame(rng, table, clip_config, bound, weight_bits)
        frames.append((f"frame{number}",) + frame)
        figures.update(clip_figures)
    return frames, figures


def clip_frame(rng, table, config, bound, weight_bits):
    """Place bins whose angle before the clip lands within 12 of one bound."""
    scene = Scene(rng, table, config)
    columns = np.array([0, 1, 2, 3, 124, 125, 126, 127])
    row = np.arange(ROWS)[:, None, None]
    column = columns[None, :, None]
    vt = VELOCITIES[None, None, :]
    raw = raw_angle(table, config, vt, row, column)
    _, cosine = model.table_entry(table, config.layout)
    angle = model.clamp(raw, -32768, 32767)
    dc = (cosine[column] * angle) >> 12
    inside = (column + (dc >> 10) >= 0) & (column + (dc >> 10) + 1 < COLUMNS)

    # Take a few bins for every angle from 12 below to 12 above the bound, and
    # for angles just inside the bound moved by one bit of its threshold
    inward = 1 if bound < 0 else -1
    offsets = list(range(-12, 13)) + [inward * ((1 << bit) - step) for bit in range(4, 15)
                                      for step in (1, 2, 3)]
    used = np.zeros((ROWS, COLUMNS), dtype=bool)
    for offset in offsets:
        rows, places, speeds = np.nonzero((raw == bound + offset) & inside)
        taken = 0
        for pick in rng.permutation(len(rows)):
            i, j = rows[pick], columns[places[pick]]
            if used[max(0, i - 2):i + 3, j].any() or taken == (6 if abs(offset) <= 12 else 2):
                continue
            used[i, j] = True
            taken += 1
            mo = int(rng.integers(160, 257))
            scene.grid[i, j] = model.pack_grid(mo, int(rng.integers(0, 257 - mo)) // 4,
                                               int(rng.integers(-3, 4)) * 16,
                                               VELOCITIES[speeds[pick]], int(rng.integers(-32, 32)))
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    scene.measure_some(result, share=0.3, spread=0.0)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)

    # Move the clip's decision by one bit of its threshold at a time. A
    # threshold 1 to 15 below the upper bound moves dc by less than one weight
    # step, so those four bits can't show.
    side = "lower" if bound < 0 else "upper"
    placed = scene.grid != 0
    fields = model.unpack_grid(scene.grid)
    angles = raw_angle(table, config, fields["vt"], np.arange(ROWS)[:, None],
                       np.arange(COLUMNS)[None, :])
    figures = {f"{side} clip: bins at the bound {offset:+d}": int(
        (placed & (angles == bound + offset)).sum()) for offset in (-12, -1, 0, 1, 12)}
    checks = [(value > 0, f"no case of {name}") for name, value in figures.items()]
    for bit in range(1, 15):
        low, high = (-32768 + (1 << bit), 32767) if bound < 0 else (-32768, 32767 - (1 << bit))
        with patched("motion_lane", lane_with_thresholds(low, high)):
            output = model.process_frame(table, config, scene.grid, scene.meas, weight_bits).output
        name = f"{side} clip decided at {low if bound < 0 else high}: bins that differ"
        figures[name] = int((output != result.output).sum())
        if bound < 0 or bit >= 5:
            checks.append((figures[name] > 0, f"no case of {name}"))
    print(f"  {side} clip frame")
    require_all(figures, checks)
    return (config, scene.grid, scene.meas, result), figures



def converge_on(scene, target_row, target_column, u_sign, side=0):
    """Aim every bin within reach at one target, fully occupied.

    side -1 keeps only the sources before and left of the target, +1 only
    those after and right of it, so that the radial and tangential moments
    saturate one way only.
    """
    config = scene.config
    first = max(0, target_row - 7) if side <= 0 else target_row
    last = min(ROWS, target_row + 8) if side >= 0 else target_row + 1
    left = max(0, target_column - 6) if side <= 0 else target_column
    right = min(COLUMNS, target_column + 7) if side >= 0 else target_column + 1
    for row in range(first, last):
        vr = (target_row - row) * 16
        for column in range(left, right):
            _, dc = lane_choices(scene.table, config, row, column)
            miss = np.abs(dc - (target_column - column) * 1024)
            best = int(np.argmin(miss))
            if miss[best] >= 512:
                continue
            u = int(scene.rng.integers(16, 32)) * u_sign if u_sign else int(
                scene.rng.integers(-32, 32))
            scene.grid[row, column] = model.pack_grid(int(scene.rng.integers(200, 257)), 0,
                                                      vr, VELOCITIES[best], u)


def case_converge(rng, table, weight_bits):
    config = model.FrameConfig(ego_x=0, ego_y=0, yaw=0, layout=0, alpha=0x50,
                               beta=0x28, gamma=0x70, det_min=0x60, sensor=4)
    scene = Scene(rng, table, config)

    # Converge on targets in ordinary columns and in the last columns, where
    # column 127 is never flushed and always goes through the tail store
    targets = [(40, 30, 1), (60, 90, -1), (80, 124, 1), (120, 121, 0), (200, 64, 0),
               (330, 100, 1), (470, 8, -1), (505, 126, 0), (100, 127, 1), (140, 127, -1),
               (160, 127, 0)]
    for target_row, target_column, u_sign in targets:
        converge_on(scene, target_row, target_column, u_sign)

    # Converge on targets in every bank (row modulo 8 and column parity),
    # each once from before and left only and once from after and right only,
    # and on a tail-column target in each band
    bands = (176, 96, 148, 224, 352, 416, 264)
    slots = (11, 30, 49, 68, 87, 106)
    kinds = [(bank, side) for side in (-1, 1) for bank in range(16)]
    kinds += [(5, 0), (10, 0), (11, -1), (12, 0), (14, 1), (7, -1)]
    for number, (bank, side) in enumerate(kinds):
        base = bands[number // len(slots)]
        column = slots[number % len(slots)]
        converge_on(scene, base - base % 8 + bank // 2, column + (column + bank) % 2, side, side)
    for number, base in enumerate(bands[:6]):
        converge_on(scene, base + (3 * number) % 8, 121 + number, (1, -1, 0)[number % 3],
                    (-1, 1, 0)[number % 3])

    # Put lone static bins for total conflict both ways
    lone = [(250, 20 + 4 * n) for n in range(8)]
    for number, (row, column) in enumerate(lone):
        occupied = number % 2 == 0
        scene.grid[row, column] = model.pack_grid(256 if occupied else 0,
                                                  0 if occupied else 256, 0, 0, 5)
        scene.meas[row, column] = model.pack_meas(0 if occupied else 256,
                                                  256 if occupied else 0, 12, -9)

    # Lay a free-space area for detections without predicted occupied mass
    scene.grid[280:290, 40:60] = model.pack_grid(0, 220, 0, 0, 0)
    detections = [(284, 44 + 2 * n) for n in range(6)] + [(380, 10 + 9 * n) for n in range(6)]
    for row, column in detections:
        scene.meas[row, column] = model.pack_meas(int(rng.integers(0x60, 257)), 0,
                                                  int(rng.integers(-80, 81)),
                                                  int(rng.integers(-32, 32)))

    # Add invalid grid bins and invalid measurements
    invalid_grid = [(300 + n, 10 + 5 * n, 130 + 20 * n, 140 + 15 * n) for n in range(12)]
    invalid_grid.append((320, 90, 511, 511))
    for row, column, mo, mf in invalid_grid:
        scene.grid[row, column] = model.pack_grid(mo, mf, 50, -50, 20)
    invalid_meas = [(310 + n, 70 + 3 * n, 140 + 10 * n, 130) for n in range(12)]
    invalid_meas.append((330, 100, 511, 0))
    for row, column, zo, zf in invalid_meas:
        scene.meas[row, column] = model.pack_meas(zo, zf, 30, 15)

    # Scatter enough invalid bins of both kinds that INVALID_COUNT passes 128
    # and 256 within the frame, some of them on the same bin
    spots = rng.choice(16 * COLUMNS, 600, replace=False)
    for number, spot in enumerate(spots):
        row, column = 436 + spot // COLUMNS, spot % COLUMNS
        total = int(rng.integers(257, 512))
        first = int(rng.integers(max(0, total - 511), min(total, 511) + 1))
        if number < 300 or number >= 560:
            scene.grid[row, column] = model.pack_grid(first, total - first,
                                                      int(rng.integers(-128, 128)),
                                                      int(rng.integers(-128, 128)),
                                                      int(rng.integers(-32, 32)))
        if number >= 300:
            scene.meas[row, column] = model.pack_meas(total - first, first,
                                                      int(rng.integers(-128, 128)),
                                                      int(rng.integers(-32, 32)))

    # Measure the targets, one of them against a wholly free measurement
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    scene.measure_some(result, share=0.3, spread=0.001)
    scene.meas[200, 64] = model.pack_meas(0, 256, 0, 0)
    scene.meas[40, 30] = model.pack_meas(180, 40, 60, 10)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)

    # Count what the scene exercises
    window = result.window
    meas = model.unpack_meas(scene.meas)
    valid_meas = meas["zo"] + meas["zf"] <= 256
    total = window.wo + window.wf
    conflict_occupied = (window.wo == 256) & (window.wf == 0) & (meas["zf"] == 256)
    conflict_free = (window.wo == 0) & (window.wf == 256) & (meas["zo"] == 256)
    conflict_heavy = (total > 256) & (window.wf == 0) & (meas["zf"] == 256)
    detection = (meas["zo"] >= config.det_min) & valid_meas

    # Accumulate again with the flushes and the tail entries in other places
    moved = {}
    for other_place in ("self-last", "tail-early"):
        model.FAULT = other_place
        try:
            reordered = model.accumulate(result.contributions)
        finally:
            model.FAULT = ""
        moved[other_place] = (window.wr != reordered.wr) | (window.wt != reordered.wt) | (
            window.wu != reordered.wu)
    column = np.arange(COLUMNS)[None, :]
    figures = {
        "saturating additions": result.saturation_count,
        "bins at a moment's upper limit": int(((window.wr == 1023) | (window.wt == 1023)
                                               | (window.wu == 511)).sum()),
        "bins at a moment's lower limit": int(((window.wr == -1024) | (window.wt == -1024)
                                               | (window.wu == -512)).sum()),
        "bins with S > 256": int((total > 256).sum()),
        "bins with S > 256 and evidence": int(((total > 256) & (meas["zo"] + meas["zf"] > 0)
                                               & valid_meas).sum()),
        "total conflict (1, 0) against (0, 1)": int(conflict_occupied.sum()),
        "total conflict (0, 1) against (1, 0)": int(conflict_free.sum()),
        "total conflict with S > 256": int(conflict_heavy.sum()),
        "invalid grid bins": result.invalid_grid,
        "invalid measurements": result.invalid_meas,
        "detections with wo = 0 and wf > 0": int((detection & (window.wo == 0)
                                                 & (window.wf > 0)).sum()),
        "detections with wo = 0 and wf = 0": int((detection & (total == 0)).sum()),
        "bins that depend on the flush place": int(
            moved["self-last"].sum()),
        "bins that depend on the tail entry place": int(moved["tail-early"].sum()),
    }
    figures["invalid count passes 256 on grid bins and on measurements"] = int(
        min(result.invalid_grid, result.invalid_meas) > 256)

    # Let one moment wrap instead of saturating, one way at a time, and find
    # the banks whose output shows it
    row = np.arange(ROWS)[:, None]
    banks = bank_of(row, column)
    for field, name in enumerate(("radial", "tangential", "azimuth")):
        for sign in (1, -1):
            output = wrapped_output(table, config, scene.grid, scene.meas, weight_bits,
                                    field, sign)
            shown = np.unique(banks[output != result.output])
            figures[f"banks that show {name} saturation {'+-'[sign < 0]}"] = len(shown)
    checks = [(value > 0, f"no case of {name}") for name, value in figures.items()]
    checks += [(value == 16, f"not every bank {name[16:]}") for name, value in figures.items()
               if name.startswith("banks that show")]
    checks.append((result.conflict_count == (conflict_occupied | conflict_free
                                             | conflict_heavy).sum(),
                   "unexpected total conflicts"))
    require_all(figures, checks)
    return [("frame0", config, scene.grid, scene.meas, result)], figures


def case_crossing(rng, table, weight_bits):
    # Frame 0: the car moves six range bins across the beam in one frame, as
    # in the column probe, past static objects at close range
    config = model.FrameConfig(ego_x=256, ego_y=-6 * 1024, yaw=0, layout=0, alpha=0x40,
                               beta=0x20, gamma=0x80, det_min=0x80, sensor=1)
    scene = traffic_scene(rng, table, config, objects=60, corridor=60)
    for row in range(8, 49, 4):
        for column in range(20, 109, 3):
            scene.grid[row, column] = model.pack_grid(int(rng.integers(150, 241)),
                                                      int(rng.integers(0, 16)), 0, 0,
                                                      int(rng.integers(-24, 25)))
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    scene.measure_some(result, share=0.4, spread=0.002)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)

    kept = result.window.kept
    self_row = kept.target_row == kept.source_row
    motion = np.abs(kept.target_column - kept.source_column)
    wide = self_row & (motion > 7)
    figures = {
        "self-row shares moved more than 6 columns": int(wide.sum()),
        "largest self-row column motion": int(motion[self_row].max()),
        "rows with such shares": len(set(kept.source_row[wide].tolist())),
        "shares added to another column's slot": result.window.alias_count,
        "sums added into the last tail entry": result.window.merge_count,
    }
    checks = [(figures["self-row shares moved more than 6 columns"] > 0,
               "no self-row share beyond 6 columns"),
              (figures["largest self-row column motion"] >= 30, "no crossing motion of 30 columns"),
              (all(row in set(kept.source_row[wide].tolist()) for row in (12, 20, 40)),
               "rows 12, 20 and 40 do not move beyond 6 columns")]
    print("  crossing frame")
    require_all(figures, checks)
    frames = [("frame0", config, scene.grid, scene.meas, result)]

    # Frame 1: bins crossing the beam in row 3, which overflow pair 3's tail
    # store, bins of every velocity in rows 8 to 11, whose shares reach
    # slots of other columns, and wide convergence on four targets
    config = model.FrameConfig(ego_x=0, ego_y=0, yaw=0, layout=0, alpha=0x40, beta=0x20,
                               gamma=0x80, det_min=0x80, sensor=2)
    scene = Scene(rng, table, config)
    scene.grid[3] = model.pack_grid(rng.integers(100, 257, COLUMNS), 0, 0, -16,
                                    rng.integers(-32, 32, COLUMNS))
    shape = (4, COLUMNS)
    scene.grid[8:12] = model.pack_grid(rng.integers(100, 257, shape), 0, 0,
                                       rng.integers(-128, 128, shape), rng.integers(-32, 32, shape))

    # Converge fully occupied bins on a target in bank 8, and wholly free
    # bins on targets in banks 7, 11 and 12, so that each mass field reaches
    # its limit
    targets = ((19, 17, 0, 256), (20, 46, 256, 0), (21, 77, 0, 256), (22, 106, 0, 256))
    for target_row, target_column, occupied, free in targets:
        for row in range(target_row - 7, target_row + 8):
            vr = (target_row - row) * 16
            for column in range(target_column - 14, target_column + 15):
                _, dc = lane_choices(table, config, row, column)
                best = int(np.argmin(np.abs(dc - (target_column - column) * 1024)))
                scene.grid[row, column] = model.pack_grid(occupied, free, vr, VELOCITIES[best], 0)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    scene.measure_some(result, share=0.3, spread=0.001)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    window = result.window
    dropped = fallbacks_dropped(table, config, scene.grid, scene.meas, weight_bits)
    second = {
        "shares added to another column's slot, frame 1": window.alias_count,
        "bins that differ with fallbacks dropped, frame 1": int(
            (dropped.output != result.output).sum()),
        "bins at the occupied mass limit": int((window.wo == 65535).sum()),
        "banks with a bin at the free mass limit": len(set(
            bank_of(*np.nonzero(window.wf == 65535)).tolist())),
        "saturating additions, frame 1": result.saturation_count,
    }
    balance = self_row_balance(result)
    print("  fallback frame")
    require_all(second, [(value > 0, f"no case of {name}") for name, value in second.items()]
                + [(second["banks with a bin at the free mass limit"] == 3,
                    "not every free target reaches the limit"),
                   (balance == [0, 0], f"the self-row window changes the mass by {balance}")])
    figures.update(second)
    frames.append(("frame1", config, scene.grid, scene.meas, result))

    # Frame 2: the car moves a third of a bin across the beam while turning,
    # past fully occupied rows 0 to 9, which leave more sums pending at the
    # end of a row than the tail store holds, in every pair
    config = model.FrameConfig(ego_x=-128, ego_y=320, yaw=2800, layout=0, alpha=0x40,
                               beta=0x20, gamma=0x80, det_min=0x80, sensor=3)
    scene = Scene(rng, table, config)
    shape = (10, COLUMNS)
    scene.grid[0:10] = model.pack_grid(rng.integers(100, 257, shape), 0, 0, 0,
                                       rng.integers(-32, 32, shape))
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    scene.measure_some(result, share=0.3, spread=0.001)
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)
    pairs = {row % 8 for row in frames[1][4].window.merge_rows + result.window.merge_rows}
    dropped = fallbacks_dropped(table, config, scene.grid, scene.meas, weight_bits)
    balance = self_row_balance(result)
    paths = fallback_paths(frames[1][4], result)
    third = {"sums added into the last tail entry, frame 2": result.window.merge_count,
             "bins that differ with fallbacks dropped, frame 2": int(
                 (dropped.output != result.output).sum()),
             "pairs whose tail store overflows, frames 1 and 2": len(pairs),
             "fallback paths of frames 1 and 2": ", ".join(paths)}
    print("  tail frame")
    require_all(third, [(value > 0, f"no case of {name}") for name, value in third.items()
                        if name != "fallback paths of frames 1 and 2"]
                + [(len(pairs) == 8, "not every pair's tail store overflows"),
                   (len(paths) == len(FALLBACK_PATHS), "frames 1 and 2 miss a fallback path"),
                   (balance == [0, 0], f"the self-row window changes the mass by {balance}")])
    figures.update(third)
    frames.append(("frame2", config, scene.grid, scene.meas, result))
    return frames, figures


def drain_moves():
    """Return the moves from columns 125 to 127 onto columns 0 to 2 only.

    Each move is (source column, kc, zero fraction). Shares that leave the
    grid on the left are allowed, as long as one share stays inside.
    """
    moves = []
    for column in range(125, 128):
        for kc in range(-128, -124):
            for zero in (True, False):
                targets = {column + kc} if zero else {column + kc, column + kc + 1}
                inside = {target for target in targets if target >= 0}
                if inside and inside <= {0, 1, 2}:
                    moves.append((column, kc, zero))
    return moves


def move_test(kc, zero, weight_bits):
    """dc test for a whole-column move kc with a zero fraction, or a fraction of 1/8 to 7/8."""
    steps = 1 << weight_bits

    def test(dc):
        part = fraction(dc, weight_bits)
        if zero:
            return ((dc >> 10) == kc) & (part == 0)
        return ((dc >> 10) == kc) & (part >= steps // 8) & (part <= steps - steps // 8)
    return test


def case_drain(rng, table, weight_bits):
    # Frame 0: one bin moves 7 rows back and 126 columns left, two cycles
    # before the drain reads its target's row
    config = model.FrameConfig(ego_x=0, ego_y=0, yaw=0x7FFF, layout=0, det_min=300)
    grid = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    meas = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    grid[20, 126] = model.pack_grid(256, 0, -128, 11, 0)
    result = model.process_frame(table, config, grid, meas, weight_bits)
    names = ("mo", "mf", "vr", "vt", "u")
    first = [int(fields_of(result.output[13, 0])[name]) for name in names]
    second = [int(fields_of(result.output[13, 1])[name]) for name in names]
    nonzero = [tuple(place) for place in np.argwhere(result.output != 0).tolist()]
    motion = [int(result.dr[20, 126]), int(result.dc[20, 126])]
    figures = {
        "frame 0 dr and dc of (20, 126)": ", ".join(map(str, motion)),
        "frame 0 output (13, 0) mo, mf, vr, vt, u": ", ".join(map(str, first)),
        "frame 0 output (13, 1) mo, mf, vr, vt, u": ", ".join(map(str, second)),
        "frame 0 output bins": len(nonzero),
    }
    checks = [(motion == [-7168, -128865], "frame 0 does not move (20, 126) by -7168, -128865"),
              (nonzero == [(13, 0), (13, 1)], "frame 0 output is not (13, 0) and (13, 1)"),
              (first[0] + second[0] == 256, "frame 0 mass is not conserved")]

    # The figures of the shares hold at a weight width of 8 bits
    if weight_bits == 8:
        checks.append((first == [217, 0, -128, 10, 8] and second[0] == 39,
                       "frame 0 output is not 217, 0, -128, 10, 8 and 39"))
    print("  frame 0")
    require_all(figures, checks)
    frames = [("frame0", config, grid, meas, result)]

    # Frame 1: sources in columns 125 to 127 move exactly 7 rows back onto
    # columns 0 to 2 by every such move, in rows of every window slot
    config = dataclasses.replace(config, layout=1)
    scene = Scene(rng, table, config)
    moves = drain_moves()
    options = {}
    for row in range(7, ROWS):
        for column in range(125, 128):
            _, dc = lane_choices(table, config, row, column)
            options[row, column] = [move for move in moves if move[0] == column
                                    and move_test(*move[1:], weight_bits)(dc).any()]

    # Take one row for each move, then three rows of every slot
    chosen = {}
    for move in moves:
        rows = [row for row in range(7, ROWS) if move in options[row, move[0]]]
        require(rows, f"no row reaches move {move}")
        chosen[int(rng.choice(rows)), move[0]] = move
    rows = {row for row, _ in chosen}
    for slot in range(16):
        while sum(row % 16 == slot for row in rows) < 3:
            rows.add(int(rng.choice(np.arange(7 + (slot - 7) % 16, ROWS, 16))))
    used = {move: 0 for move in moves}
    sources = []
    for row in sorted(rows):
        for column in range(125, 128):
            move = chosen.get((row, column))
            if move is None:
                if not options[row, column]:
                    continue
                fewest = min(used[option] for option in options[row, column])
                candidates = [option for option in options[row, column] if used[option] == fewest]
                move = candidates[int(rng.integers(len(candidates)))]
            used[move] += 1
            placed = scene.place(row, column, lambda dr: dr == -7168,
                                 move_test(*move[1:], weight_bits),
                                 mo=int(rng.integers(24, 73)), mf=int(rng.integers(0, 13)))
            require(placed, f"({row}, {column}) can't make move {move}")
            sources.append((row, column))

    # Move some bins 7 rows on and about 127 columns right
    def right_edge(column):
        return lambda dc: ((dc >> 10) >= 126) & (column + (dc >> 10) <= 127)

    forward = []
    for row in np.linspace(0, ROWS - 8, 16).astype(int).tolist():
        column = row % 2
        require(scene.place(row, column, lambda dr: dr == 7168, right_edge(column),
                            mo=int(rng.integers(24, 73)), mf=int(rng.integers(0, 13))),
                f"({row}, {column}) can't move 7 rows and 126 columns")
        forward.append((row, column))
    result = model.process_frame(table, config, scene.grid, scene.meas, weight_bits)

    # Check that every share lands on columns 0 to 2 of row i - 7
    kept = result.window.kept
    source = kept.source_row * COLUMNS + kept.source_column
    hazard = np.isin(source, [row * COLUMNS + column for row, column in sources])
    ahead = np.isin(source, [row * COLUMNS + column for row, column in forward])
    dc = np.array([int(result.dc[place]) for place in sources])
    hazard_rows = sorted({row for row, _ in sources})
    quarters = {4 * row // ROWS for row in hazard_rows}
    targets = kept.target_column[hazard]

    # Remove each share from its target word and see the output change
    words = np.stack([getattr(result.window, name)[kept.target_row[hazard],
                                                   kept.target_column[hazard]]
                      for name in ("wo", "wf", "wr", "wt", "wu")], axis=1) - kept.values[hazard]
    window = dict(zip(("wo", "wf", "wr", "wt", "wu"), words.T))
    evidence = model.unpack_meas(scene.meas[kept.target_row[hazard], kept.target_column[hazard]])
    missing, _ = model.update(window, evidence, config, kept.target_row[hazard])
    shown = model.pack_grid(*(missing[name] for name in names)) != result.output[
        kept.target_row[hazard], kept.target_column[hazard]]
    dense = {
        "frame 1 sources in columns 125 to 127": len(sources),
        "frame 1 rows": len(hazard_rows),
        "frame 1 window slots (row mod 16)": len({row % 16 for row in hazard_rows}),
        "frame 1 quarters of the frame": len(quarters),
        "frame 1 moves (source column, kc, zero fraction) made": sum(map(bool, used.values())),
        "frame 1 moves possible": len(moves),
        "frame 1 kc values": " ".join(str(k) for k in sorted({int(k) for k in dc >> 10})),
        "frame 1 sources with zero fraction": int((fraction(dc, weight_bits) == 0).sum()),
        "frame 1 sources with nonzero fraction": int((fraction(dc, weight_bits) != 0).sum()),
        "frame 1 shares on columns 0, 1, 2": ", ".join(str(int((targets == k).sum()))
                                                      for k in range(3)),
        "frame 1 shares": len(shown),
        "frame 1 shares whose loss changes the output": int(shown.sum()),
        "frame 1 bins moving +7 rows and +126 or +127 columns": len(forward),
        "frame 1 saturating additions": result.saturation_count,
    }
    checks = [(len(hazard_rows) >= 20, "fewer than 20 rows"),
              (dense["frame 1 window slots (row mod 16)"] == 16, "not every window slot"),
              (len(quarters) == 4, "rows not spread over the frame"),
              (all(used.values()), "not every move is made"),
              (all(int(result.dr[place]) == -7168 for place in sources), "a source is not -7168"),
              (((dc >> 10) >= -128).all() and ((dc >> 10) <= -125).all(),
               "kc outside -128 to -125"),
              ((kept.target_row[hazard] == kept.source_row[hazard] - 7).all(),
               "a share does not land on row i - 7"),
              (((targets >= 0) & (targets <= 2)).all(), "a share lands outside columns 0 to 2"),
              (set(targets.tolist()) == {0, 1, 2}, "not every column 0 to 2 is reached"),
              (shown.all(), "a lost share would not show in the output"),
              (all(int(result.dr[place]) == 7168 for place in forward),
               "a forward bin is not +7168"),
              ((kept.target_row[ahead] == kept.source_row[ahead] + 7).all()
               and (kept.target_column[ahead] >= 126).all(), "a forward share misses its target"),
              (result.saturation_count == 0, "frame 1 saturates")]
    print("  frame 1")
    require_all(dense, checks)
    figures.update(dense)
    frames.append(("frame1", config, scene.grid, scene.meas, result))
    return frames, figures


def full_grid():
    grid = np.full((ROWS, COLUMNS), int(model.pack_grid(256, 0, 0, 0, 0)), dtype=np.int64)
    return grid, np.zeros((ROWS, COLUMNS), dtype=np.int64)


def case_close(rng, table, weight_bits):
    # A fully occupied static grid under rigid ego motion at close range,
    # where the self-row window fills its tail stores and then falls back
    motions = ((36, 264, 0), (53, 214, 0), (53, 504, 0), (-2486, 1322, 704))
    expected = ((0, [], 0, [0]), (0, [], 0, []), (23, [0, 1], 0, [0, 1, 2]),
                (29, list(range(7)), 9, list(range(1, 8))))
    grid, meas = full_grid()
    mass_in = int(fields_of(grid)["mo"].sum())
    frames = []
    figures = {}
    for number, ((ego_x, ego_y, yaw), (count, rows, saturations, full)) in enumerate(
            zip(motions, expected)):
        config = model.FrameConfig(ego_x=ego_x, ego_y=ego_y, yaw=yaw, layout=0, sensor=number)
        result = model.process_frame(table, config, grid, meas, weight_bits)
        window = result.window
        dropped = fallbacks_dropped(table, config, grid, meas, weight_bits)
        differ = int((dropped.output != result.output).sum())
        falling = fallbacks_by_row(result)
        balance = self_row_balance(result)
        frame = {
            f"frame {number} fallbacks": result.fallback_count,
            f"frame {number} aliases and merges by row": ", ".join(
                f"{row} {aliases}/{merges}" for row, (aliases, merges) in falling.items())
            or "none",
            f"frame {number} rows that fill their tail store": row_list(full_tails(result))
            or "none",
            f"frame {number} saturating additions": result.saturation_count,
            f"frame {number} occupied mass in the window (1/256)": int(window.wo.sum()),
            f"frame {number} occupied mass that leaves the grid (1/256)": window.lost_occupied,
            f"frame {number} bins that differ with fallbacks dropped": differ,
        }
        checks = [(window.wo.sum() + window.lost_occupied == mass_in,
                   "occupied mass is not conserved"),
                  (window.wf.sum() + window.lost_free == 0, "free mass appears"),
                  (balance == [0, 0], f"the self-row window changes the mass by {balance}"),
                  ((differ > 0) == (result.fallback_count > 0),
                   "the fallbacks do not show in the output")]
        # The figures of the fallbacks hold at a weight width of 8 bits
        if weight_bits == 8:
            checks += [(result.fallback_count == count,
                        f"frame {number} fallbacks are not {count}"),
                       (list(falling) == rows,
                        f"frame {number} rows that fall back are not {row_list(rows) or 'none'}"),
                       (result.saturation_count == saturations,
                        f"frame {number} saturating additions are not {saturations}"),
                       (full_tails(result) == full,
                        f"frame {number} rows that fill their tail store are not "
                        f"{row_list(full) or 'none'}")]
        # Check three bins of row 0 of the exact frame 1
        if number == 1:
            out = fields_of(result.output)["mo"][0, [72, 90, 125]].tolist()
            frame["frame 1 mo of (0, 72), (0, 90) and (0, 125)"] = ", ".join(map(str, out))
            if weight_bits == 8:
                checks.append((out == [204, 185, 195],
                               "frame 1 mo of (0, 72), (0, 90) and (0, 125) is not 204, 185, 195"))
        require_all(frame, checks)
        figures.update(frame)
        frames.append((f"frame{number}", config, grid, meas, result))

    # Check that frames 2 and 3 take every fallback path between them
    paths = fallback_paths(frames[2][4], frames[3][4])
    figures["fallback paths of frames 2 and 3"] = ", ".join(paths)
    require(len(paths) == len(FALLBACK_PATHS), "frames 2 and 3 miss a fallback path")
    return frames, figures


def case_bound(rng, table, weight_bits):
    # The same grid at speeds just inside the bound of the self-row window,
    # which must then be exact at the rows that the bound covers
    motions = ((205, 0, 0), (183, 164, 704), (251, 435, 704), (284, 703, 704),
               (-1345, 1169, 704), (0, 251, 704))
    grid, meas = full_grid()
    frames = []
    figures = {}
    for number, (ego_x, ego_y, yaw) in enumerate(motions):
        config = model.FrameConfig(ego_x=ego_x, ego_y=ego_y, yaw=yaw, layout=0, sensor=number)
        result = model.process_frame(table, config, grid, meas, weight_bits)
        speed = np.hypot(ego_x, ego_y) / 1024
        inside = [row for row in range(ROWS) if model.window_exact(row, speed)]
        falling = fallbacks_by_row(result)

        # Run the window of releases 1.0 to 1.4, which falls back inside the bound
        with patched("self_slots", lambda row: 16), patched("tail_entries", lambda row: 13):
            former = model.process_frame(table, config, grid, meas, weight_bits)
            former_rows = [row for row in fallback_rows(former) if row in inside]
        frame = {
            f"frame {number} speed (bins a frame)": f"{speed:.4f}",
            f"frame {number} rows inside the bound": row_list(inside),
            f"frame {number} fallbacks": result.fallback_count,
            f"frame {number} aliases and merges by row": ", ".join(
                f"{row} {aliases}/{merges}" for row, (aliases, merges) in falling.items())
            or "none",
            f"frame {number} rows inside the bound that fall back with 16 slots and 13 entries":
                row_list(former_rows) or "none",
            f"frame {number} bins that differ with 16 slots and 13 entries": int(
                (former.output != result.output).sum()),
        }
        checks = [(inside and inside[-1] == ROWS - 1, f"frame {number} is not inside the bound"),
                  (not set(falling) & set(inside),
                   f"frame {number} falls back inside the bound, at rows "
                   f"{row_list(sorted(set(falling) & set(inside)))}"),
                  (former_rows, f"frame {number} tells no window size apart")]

        # Row 1 of the last frame leaves 17 sums pending, which pair 1 holds
        # only with its two entries beyond the other pairs' 15
        if (ego_x, ego_y, yaw) == (0, 251, 704):
            with patched("tail_entries", lambda row: np.where(np.asarray(row) % 8 == 0, 37, 15)):
                fifteen = fallback_rows(model.process_frame(table, config, grid, meas, weight_bits))
            frame[f"frame {number} rows that fill their tail store"] = row_list(full_tails(result)) or "none"
            frame[f"frame {number} rows that fall back with 15 entries in pair 1"] = row_list(fifteen) or "none"
            checks += [(1 in full_tails(result), f"frame {number} does not fill pair 1's tail store"),
                       (1 in fifteen, f"frame {number} does not fall back at row 1 with 15 entries")]
        require_all(frame, checks)
        figures.update(frame)
        frames.append((f"frame{number}", config, grid, meas, result))

    return frames, figures


def case_impulse(rng, table, weight_bits):
    config = model.FrameConfig(ego_x=800, ego_y=-200, yaw=40, layout=1, sensor=6)
    grid = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    meas = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    places = [(0, 0), (0, 127), (511, 0), (511, 127), (1, 1), (7, 64), (8, 65),
              (100, 31), (255, 96), (256, 97), (384, 5), (430, 120), (509, 63)]
    for number, (row, column) in enumerate(places):
        if number % 4 == 3:
            zo, zf = 0, int(rng.integers(40, 257))
        else:
            zo = int(rng.integers(config.det_min, 257))
            zf = int(rng.integers(0, 257 - zo))
        meas[row, column] = model.pack_meas(zo, zf, int(rng.integers(-128, 128)),
                                            int(rng.integers(-32, 32)))
    result = model.process_frame(table, config, grid, meas, weight_bits)
    figures = {"impulses": len(places),
               "nonzero output bins": int(np.count_nonzero(result.output))}
    require_all(figures, [(figures["nonzero output bins"] == len(places),
                           "output is not the impulses")])
    return [("frame0", config, grid, meas, result)], figures


def case_random(rng, table, weight_bits):
    config = model.FrameConfig(ego_x=int(rng.integers(-3000, 3000)),
                               ego_y=int(rng.integers(-1500, 1500)),
                               yaw=int(rng.integers(-400, 400)), layout=1,
                               alpha=int(rng.integers(1, 256)), beta=int(rng.integers(1, 256)),
                               gamma=int(rng.integers(1, 256)), det_min=0x60, sensor=7)
    shape = (ROWS, COLUMNS)
    mo, mf = valid_masses(rng, shape)
    grid = model.pack_grid(mo, mf, rng.integers(-128, 128, shape),
                           rng.integers(-128, 128, shape), rng.integers(-32, 32, shape))
    zo, zf = valid_masses(rng, shape)
    meas = model.pack_meas(zo, zf, rng.integers(-128, 128, shape), rng.integers(-32, 32, shape))
    result = model.process_frame(table, config, grid, meas, weight_bits)

    # Count contributions that meet the previous bin's on one word
    kept = result.window.kept
    stream = kept.source_row * COLUMNS + kept.source_column
    target = kept.target_row * COLUMNS + kept.target_column
    pairs = np.unique(np.column_stack([stream, target]), axis=0)
    keys = set(map(tuple, pairs.tolist()))
    back_to_back = sum((s - 1, t) in keys for s, t in keys)
    figures = {"contributions": len(target),
               "back-to-back contributions to one word": back_to_back,
               "saturating additions": result.saturation_count}
    require_all(figures, [(back_to_back > 1000, "too few back-to-back contributions")])
    return [("frame0", config, grid, meas, result)], figures


TABLES = {"edges": make_wide_table, "drain": make_drain_table, "close": make_uniform_table,
          "bound": make_uniform_table}

CASES = {
    "workload": (case_workload, 101),
    "pair": (case_pair, 202),
    "edges": (case_edges, 303),
    "converge": (case_converge, 404),
    "impulse": (case_impulse, 505),
    "crossing": (case_crossing, 707),
    "random": (case_random, 606),
    "drain": (case_drain, 808),
    "close": (case_close, 909),
    "bound": (case_bound, 910),
}


def main():
    parser = argparse.ArgumentParser(description="Write the Jerez-OGF test cases.")
    parser.add_argument("cases", nargs="*", metavar="case",
                        help=f"cases to write: {', '.join(CASES)} (default: all)")
    parser.add_argument("--out", default=os.path.normpath(CASES_DIR),
                        help="folder that receives one folder per case")
    parser.add_argument("--weight-bits", type=int, default=model.DEFAULT_WEIGHT_BITS,
                        help="SPLAT_WEIGHT_BITS of the design (6 to 10)")
    arguments = parser.parse_args()
    if model.FAULT:
        sys.exit("OGF_MODEL_FAULT is set, refusing to write cases")
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    failures = 0
    for name in arguments.cases or list(CASES):
        generate, seed = CASES[name]
        table = TABLES.get(name, make_table)()
        print(f"{name}: generating", flush=True)
        try:
            frames, figures = generate(np.random.default_rng(seed), table, arguments.weight_bits)
        except SceneError as error:
            print(f"{name}: FAIL, {error}")
            failures += 1
            continue
        directory = os.path.join(arguments.out, name)
        shutil.rmtree(directory, ignore_errors=True)
        os.makedirs(directory)
        write_lines(os.path.join(directory, "table.hex"), [f"{int(e):08x}" for e in table])
        for frame in frames:
            write_frame(directory, *frame)
        for frame in frames:
            read_back(directory, frame[0], arguments.weight_bits)
            counts = ", ".join(str(count) for count in frame[4].counts)
            print(f"  {frame[0]}: counts (saturation, conflict, invalid, fallback) {counts}, read back")
        size = sum(os.path.getsize(os.path.join(directory, file))
                   for file in os.listdir(directory))
        print(f"{name}: PASS, {size / 1024:.0f} KiB", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
