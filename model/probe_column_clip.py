#!/usr/bin/env python3
# Column clip probe for close-range crossing motion

"""Compare the lane's column displacement with the geometric one.

A stationary object on boresight is seen while the car moves six range-bin
lengths across the beam in one frame. The geometric column motion is
64 * (sin(theta') - sin(theta)); the lane's first-order motion is
cos(theta) * dt / (i + 0.5) in sine, 64 columns to the unit, with no column
clip. The probe prints both for a few rows and exits 1 where they differ by
more than half a column.
"""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ogf_model as model  # noqa: E402

LATERAL = 6.0
ROWS = (10, 20, 40, 64, 100, 200, 400)


def main():
    # Column 64 looks along boresight in a plain table
    column = np.arange(model.COLUMNS)
    sine = (column - 63.5) / 64
    entry = ((np.round(sine * 16384).astype(np.int64) & 0xFFFF) << 16) \
        | (np.round(np.sqrt(1 - sine ** 2) * 16384).astype(np.int64) & 0xFFFF)
    table = np.concatenate([entry, entry])
    config = model.FrameConfig(ego_y=int(-LATERAL * 1024))

    print("probe: stationary object on boresight, car moving "
          f"{LATERAL} range bins across the beam in one frame")
    print(f"{'row':>5} {'lane dc':>9} {'geometric':>10} {'error':>7}")
    misses = 0
    for row in ROWS:
        _, dc = model.motion_lane(table, config, np.int64(0), np.int64(0),
                                  np.int64(row), np.int64(64))
        lane = int(dc) / 1024
        theta = math.asin(sine[64])
        distance = row + 0.5
        x = distance * math.cos(theta)
        y = distance * math.sin(theta) + LATERAL
        geometric = 64 * (y / math.hypot(x, y) - sine[64])
        error = lane - geometric
        flag = "  miss" if abs(error) > 0.5 else ""
        misses += abs(error) > 0.5
        print(f"{row:5d} {lane:9.2f} {geometric:10.2f} {error:7.2f}{flag}")
    print(f"probe: {misses} of {len(ROWS)} rows off by more than half a column")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
