#!/usr/bin/env python3
# Self-row window study for close-range motion

"""Judge three self-row windows on a fully occupied grid under rigid motion.

Every bin holds mass and no velocity of its own, so the whole grid moves with
the ego motion of the frame: a translation of 0.25 to 7 range bins per frame
in steps of 0.25, in directions 10 degrees apart, each with a yaw of 0 and
+-704 (0.043 radians a frame, about 49 degrees a second at 20 frames a
second). For each row the script prints the speed below which a
window handles every direction and yaw without a misprediction:

- wide: the self-row window of the first plan, tied to the source column,
  widened to +-14 columns (32 slots, a tail store of 15 entries a pair);
  a self share that moves further is clipped;
- remap: no self-row window, the self row goes straight to the banks, and
  column groups of 16 rotate the pair (pair = (row + column div 16) mod 8);
  a contribution that meets the drain in its bank in the same cycle has no
  slot;
- target: the window that the design builds (the reference model's
  self_row_window), where a share taken by another column's slot or a sum
  beyond the eighth tail entry counts.

It also prints the flip-flops that each window needs, and the most mass
that one target gathers. Only the rows studied are filled, since a row's own
shares come from that row alone. Run it from the top of the checkout; it
takes about ten minutes in four processes.
"""

import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ogf_model as model  # noqa: E402

ROWS, COLUMNS = model.ROWS, model.COLUMNS
SPEEDS = [step / 4 for step in range(1, 29)]
DIRECTIONS = 36
YAWS = (0, 704, -704)
WORKERS = 4
STUDY_ROWS = list(range(0, 17)) + [20, 24, 32, 40, 48, 64, 96, 128, 256, 511]
WIDE_COLUMNS = 14


def plain_table():
    column = np.arange(COLUMNS)
    sine = (column - 63.5) / 64
    entry = ((np.round(sine * 16384).astype(np.int64) & 0xFFFF) << 16) \
        | (np.round(np.sqrt(1 - sine ** 2) * 16384).astype(np.int64) & 0xFFFF)
    return np.concatenate([entry, entry])


def misses(table, config, grid):
    """Return the misses of each window per row for one motion, and the most mass on one target."""
    row = np.array(STUDY_ROWS, dtype=np.int64)[:, None]
    column = np.arange(COLUMNS, dtype=np.int64)[None, :]
    fields = model.unpack_grid(grid[STUDY_ROWS])
    dr, dc = model.motion_lane(table, config, fields["vr"], fields["vt"], row, column)
    contributions = model.splat(fields, dr, dc, row, column)
    values = contributions.values
    inside = ((contributions.target_row >= 0) & (contributions.target_row < ROWS)
              & (contributions.target_column >= 0) & (contributions.target_column < COLUMNS))
    kept = contributions.select(inside & (values != 0).any(axis=1))
    self_row = kept.target_row == kept.source_row
    result = {}

    # Wide source-tied window: self shares beyond 14 columns are clipped
    source_dc = dc[np.searchsorted(STUDY_ROWS, kept.source_row), kept.source_column]
    wide = self_row & (np.abs(source_dc) > WIDE_COLUMNS * 1024)
    result["wide"] = np.bincount(kept.source_row[wide], minlength=ROWS)

    # Rotated pairs: a contribution in the drain's bank in the drain's cycle
    source_pair = (kept.source_row + kept.source_column // 16) % 8
    target_pair = (kept.target_row + kept.target_column // 16) % 8
    meets = (source_pair == target_pair) & (kept.source_column % 2 == kept.target_column % 2)
    result["remap"] = np.bincount(kept.source_row[meets], minlength=ROWS)

    # Target-following window of the design
    index = np.flatnonzero(self_row)
    stream = kept.source_row * COLUMNS + kept.source_column
    index = index[np.lexsort((kept.target_column[index], stream[index]))]
    target = np.zeros(ROWS, dtype=np.int64)
    for row_number in STUDY_ROWS:
        chosen = index[kept.source_row[index] == row_number]
        window = model.self_row_window(kept.source_row[chosen], kept.source_column[chosen],
                                       kept.target_column[chosen], kept.values[chosen])
        target[row_number] = window.fallback_count
    result["target"] = target
    mass = np.bincount(kept.target_row * COLUMNS + kept.target_column,
                       weights=kept.values[:, 0], minlength=ROWS * COLUMNS)
    return result, int(mass.max())


def study_speed(speed):
    """Return the rows that each window misses at one speed, and the heaviest target."""
    table = plain_table()
    grid = np.full((ROWS, COLUMNS), int(model.pack_grid(256, 0, 0, 0, 0)), dtype=np.int64)
    missed = {name: set() for name in NAMES}
    worst = {name: 0 for name in NAMES}
    heaviest = 0
    for direction in range(DIRECTIONS):
        angle = 2 * math.pi * direction / DIRECTIONS
        for yaw in YAWS:
            config = model.FrameConfig(ego_x=int(round(speed * 1024 * math.cos(angle))),
                                       ego_y=int(round(speed * 1024 * math.sin(angle))),
                                       yaw=yaw)
            result, mass = misses(table, config, grid)
            heaviest = max(heaviest, mass)
            for name in NAMES:
                worst[name] = max(worst[name], int(result[name].sum()))
                missed[name] |= {row for row in STUDY_ROWS if result[name][row]}
    return speed, missed, worst, heaviest


NAMES = ("wide", "remap", "target")


def main():
    names = NAMES
    covered = {name: {row: 7.25 for row in STUDY_ROWS} for name in names}
    worst = {name: 0 for name in names}
    heaviest = 0
    print("study: fully occupied grid, rigid motion, "
          f"{len(SPEEDS)} speeds x {DIRECTIONS} directions x {len(YAWS)} yaws")
    with multiprocessing.Pool(WORKERS) as pool:
        for speed, missed, speed_worst, mass in pool.imap(study_speed, SPEEDS):
            heaviest = max(heaviest, mass)
            for name in names:
                worst[name] = max(worst[name], speed_worst[name])
                for row in missed[name]:
                    covered[name][row] = min(covered[name][row], speed)
            if speed == int(speed):
                print(f"study: speed {speed} done")

    print("speed (bins per frame) of the first miss in any direction, by row; 7.25 is none")
    print(f"{'row':>5} " + " ".join(f"{name:>7}" for name in names))
    for row in STUDY_ROWS:
        print(f"{row:5d} " + " ".join(f"{covered[name][row]:7.2f}" for name in names))
    print("most misses in one frame: " + ", ".join(f"{name} {worst[name]}" for name in names))

    # Flip-flops of the window words, tags and valid bits
    wide = (2 * WIDE_COLUMNS + 4) * 64 + 8 * (WIDE_COLUMNS + 1) * 64
    target = 2 * model.SELF_SLOTS * (64 + 3 + 1) + 8 * model.TAIL_ENTRIES * (64 + 7 + 1)
    print(f"flip-flops: wide {wide}, remap 0 (no window), target {target}")
    print(f"most occupied mass on one target: {heaviest} ({heaviest / 256:.1f} full bins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
