# Jerez-OGF reference model

import os
from dataclasses import dataclass, field

import numpy as np

ROWS = 512
COLUMNS = 128
BINS = ROWS * COLUMNS
MASS_ONE = 256
DEFAULT_WEIGHT_BITS = 8

# Displacement limits, 1/1024 row or column
ROW_LIMIT = 7 * 1024
COLUMN_LIMIT = 6 * 1024

# Moment fields of the window word (wr, wt, wu)
MOMENT_LOW = np.array([-1024, -1024, -512], dtype=np.int64)
MOMENT_HIGH = np.array([1023, 1023, 511], dtype=np.int64)

# Columns whose self sum goes through the tail store
TAIL_FIRST_COLUMN = 121

# A fault for the self-test to prove that it can fail. Never set it when the
# cases are generated.
FAULT = os.environ.get("OGF_MODEL_FAULT", "")
FAULTS = ("near-floor", "self-last", "self-middle", "pq-floor")
if FAULT and FAULT not in FAULTS:
    raise ValueError(f"OGF_MODEL_FAULT must be one of {', '.join(FAULTS)}")


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


@dataclass
class FrameConfig:
    ego_x: int = 0
    ego_y: int = 0
    yaw: int = 0
    layout: int = 0
    alpha: int = 0x40
    beta: int = 0x20
    gamma: int = 0x80
    det_min: int = 0x80
    sensor: int = 0

    # Widths of the fields as written to a frame's .cfg file
    WIDTHS = (16, 16, 16, 1, 8, 8, 8, 9, 3)
    NAMES = ("ego_x", "ego_y", "yaw", "layout", "alpha", "beta", "gamma",
             "det_min", "sensor")
    SIGNED = ("ego_x", "ego_y", "yaw")

    def to_lines(self):
        lines = []
        for name, width in zip(self.NAMES, self.WIDTHS):
            value = getattr(self, name) & ((1 << width) - 1)
            lines.append(f"{value:0{(width + 3) // 4}x}")
        return lines

    @classmethod
    def from_lines(cls, lines):
        values = {}
        for name, width, text in zip(cls.NAMES, cls.WIDTHS, lines):
            value = int(text, 16)
            if name in cls.SIGNED:
                value = int(signed(value, width))
            values[name] = value
        return cls(**values)


# Word packing

def unpack_grid(words):
    words = np.asarray(words, dtype=np.int64)
    return {
        "mo": words & 0x1FF,
        "mf": (words >> 9) & 0x1FF,
        "vr": signed(words >> 18, 8),
        "vt": signed(words >> 26, 8),
        "u": signed(words >> 34, 6),
    }


def pack_grid(mo, mf, vr, vt, u):
    return ((np.asarray(mo, dtype=np.int64) & 0x1FF)
            | ((np.asarray(mf, dtype=np.int64) & 0x1FF) << 9)
            | ((np.asarray(vr, dtype=np.int64) & 0xFF) << 18)
            | ((np.asarray(vt, dtype=np.int64) & 0xFF) << 26)
            | ((np.asarray(u, dtype=np.int64) & 0x3F) << 34))


def unpack_meas(words):
    words = np.asarray(words, dtype=np.int64)
    return {
        "zo": words & 0x1FF,
        "zf": (words >> 9) & 0x1FF,
        "zv": signed(words >> 18, 8),
        "zu": signed(words >> 26, 6),
    }


def pack_meas(zo, zf, zv, zu):
    return ((np.asarray(zo, dtype=np.int64) & 0x1FF)
            | ((np.asarray(zf, dtype=np.int64) & 0x1FF) << 9)
            | ((np.asarray(zv, dtype=np.int64) & 0xFF) << 18)
            | ((np.asarray(zu, dtype=np.int64) & 0x3F) << 26))


def table_entry(table, layout):
    entries = np.asarray(table, dtype=np.int64)[128 * layout:128 * layout + 128]
    return signed(entries >> 16, 16), signed(entries, 16)


def reciprocal(row):
    return (1 << 17) // (2 * np.asarray(row, dtype=np.int64) + 1)


# Motion lane

def motion_lane(table, config, vr, vt, row, column):
    """Return dr and dc in 1/1024 row and column for bins at (row, column)."""
    sine, cosine = table_entry(table, config.layout)
    s = sine[column]
    c = cosine[column]
    er = (config.ego_x * c + config.ego_y * s) >> 14
    et = (config.ego_y * c - config.ego_x * s) >> 14
    dr = clamp((vr << 6) - er, -ROW_LIMIT, ROW_LIMIT)
    dt = (vt << 6) - et
    th = (dt * reciprocal(row)) >> 12
    dth = clamp(th - config.yaw, -32768, 32767)
    dc = clamp((c * dth) >> 12, -COLUMN_LIMIT, COLUMN_LIMIT)
    return dr, dc


# Splat

def near(value, fraction, weight_bits):
    rounding = 0 if FAULT == "near-floor" else 1 << (weight_bits - 1)
    return (value * ((1 << weight_bits) - fraction) + rounding) >> weight_bits


@dataclass
class Contributions:
    """Window contributions, one entry per (source bin, target bin).

    values holds the five window fields wo, wf, wr, wt, wu.
    """
    source_row: np.ndarray
    source_column: np.ndarray
    target_row: np.ndarray
    target_column: np.ndarray
    values: np.ndarray

    def select(self, mask):
        return Contributions(self.source_row[mask], self.source_column[mask],
                             self.target_row[mask], self.target_column[mask],
                             self.values[mask])


def splat(fields, dr, dc, row, column, weight_bits=DEFAULT_WEIGHT_BITS):
    """Split every bin over its four targets. Nothing is dropped here."""
    mo = fields["mo"]
    ka = dr >> 10
    kc = dc >> 10
    fr = (dr & 1023) >> (10 - weight_bits)
    fc = (dc & 1023) >> (10 - weight_bits)
    q = (dc & 1023) >> 4

    # Split mass and moments by row, then by column
    sources = [mo, fields["mf"], (mo * fields["vr"]) >> 6,
               (mo * fields["vt"]) >> 6]
    shares = []
    for value in sources:
        row_a = near(value, fr, weight_bits)
        row_b = value - row_a
        a0 = near(row_a, fc, weight_bits)
        b0 = near(row_b, fc, weight_bits)
        shares.append((a0, row_a - a0, b0, row_b - b0))

    # Take each target's azimuth moment about its own column centre
    offset0 = fields["u"] + q
    offset1 = offset0 - 64
    mo_shares = shares[0]
    azimuth = ((mo_shares[0] * offset0) >> 6, (mo_shares[1] * offset1) >> 6,
               (mo_shares[2] * offset0) >> 6, (mo_shares[3] * offset1) >> 6)

    # Collect targets a/k, a/k+1, a+1/k, a+1/k+1
    row = np.broadcast_to(row, mo.shape)
    column = np.broadcast_to(column, mo.shape)
    target_row = [row + ka, row + ka, row + ka + 1, row + ka + 1]
    target_column = [column + kc, column + kc + 1, column + kc, column + kc + 1]
    values = np.stack([np.stack([shares[0][n], shares[1][n], shares[2][n],
                                 shares[3][n], azimuth[n]], axis=-1).reshape(-1, 5)
                       for n in range(4)])
    return Contributions(
        source_row=np.tile(row.reshape(-1), 4),
        source_column=np.tile(column.reshape(-1), 4),
        target_row=np.concatenate([t.reshape(-1) for t in target_row]),
        target_column=np.concatenate([t.reshape(-1) for t in target_column]),
        values=values.reshape(-1, 5))


# Accumulation window

def saturating_sums(target, order, values):
    """Add moments into each target in ascending order, with saturation.

    Returns the sums (BINS x 3) and the number of additions that saturated
    at least one field.
    """
    sums = np.zeros((BINS, 3), dtype=np.int64)
    if len(target) == 0:
        return sums, 0
    sort = np.lexsort((order, target))
    target = target[sort]
    values = values[sort]
    count = len(target)
    first = np.ones(count, dtype=bool)
    first[1:] = target[1:] != target[:-1]
    index = np.arange(count)
    rank = index - np.maximum.accumulate(np.where(first, index, 0))

    # Step through the n-th addend of every target at once
    by_rank = np.argsort(rank, kind="stable")
    bounds = np.searchsorted(rank[by_rank], np.arange(rank.max() + 2))
    saturations = 0
    for step in range(rank.max() + 1):
        chosen = by_rank[bounds[step]:bounds[step + 1]]
        bins = target[chosen]
        exact = sums[bins] + values[chosen]
        limited = clamp(exact, MOMENT_LOW, MOMENT_HIGH)
        saturations += int(np.count_nonzero((exact != limited).any(axis=1)))
        sums[bins] = limited
    return sums, saturations


@dataclass
class Window:
    wo: np.ndarray
    wf: np.ndarray
    wr: np.ndarray
    wt: np.ndarray
    wu: np.ndarray
    saturation_count: int
    lost_occupied: int
    lost_free: int
    kept: Contributions


def accumulate(contributions):
    """Sum contributions into the 512x128 window in the specified order."""
    values = contributions.values
    inside = ((contributions.target_row >= 0) & (contributions.target_row < ROWS)
              & (contributions.target_column >= 0)
              & (contributions.target_column < COLUMNS))
    nonzero = (values != 0).any(axis=1)
    lost_occupied = int(values[~inside & nonzero, 0].sum())
    lost_free = int(values[~inside & nonzero, 1].sum())
    kept = contributions.select(inside & nonzero)
    values = kept.values
    target = kept.target_row * COLUMNS + kept.target_column

    # Sum masses, whose order does not matter
    wo = np.bincount(target, weights=values[:, 0], minlength=BINS).astype(np.int64)
    wf = np.bincount(target, weights=values[:, 1], minlength=BINS).astype(np.int64)
    assert wo.max(initial=0) < 1 << 16 and wf.max(initial=0) < 1 << 16

    # Build the self sums of each row in stream order
    self_row = kept.target_row == kept.source_row
    self_sums, self_saturations = saturating_sums(
        target[self_row], kept.source_column[self_row], values[self_row, 2:])
    self_bins = np.flatnonzero(np.bincount(target[self_row], minlength=BINS))

    # Place each self sum after earlier rows, or last for the tail columns
    stream = kept.source_row * COLUMNS + kept.source_column
    self_order = (self_bins // COLUMNS) * COLUMNS
    tail = self_bins % COLUMNS >= TAIL_FIRST_COLUMN
    if FAULT in ("self-last", "self-middle"):
        tail[:] = FAULT == "self-last"
    self_order = np.where(tail, 1 << 40, self_order)
    others = ~self_row
    sums, saturations = saturating_sums(
        np.concatenate([target[others], self_bins]),
        np.concatenate([stream[others], self_order]),
        np.concatenate([values[others, 2:], self_sums[self_bins]]))

    def grid(array):
        return array.reshape(ROWS, COLUMNS)

    return Window(wo=grid(wo), wf=grid(wf), wr=grid(sums[:, 0]),
                  wt=grid(sums[:, 1]), wu=grid(sums[:, 2]),
                  saturation_count=self_saturations + saturations,
                  lost_occupied=lost_occupied, lost_free=lost_free, kept=kept)


# Update unit

def combine(wo, wf, zo, zf):
    """Return mo', mf' and the total-conflict mask."""
    total = wo + wf
    scale = np.maximum(total, MASS_ONE)
    occupied = wo * (MASS_ONE - zf) + (scale - total) * zo
    free = wf * (MASS_ONE - zo) + (scale - total) * zf
    denominator = MASS_ONE * scale - wo * zf - wf * zo
    conflict = denominator == 0
    safe = np.where(conflict, 1, denominator)
    mo = np.where(conflict, zo, (MASS_ONE * occupied) // safe)
    mf = np.where(conflict, zf, (MASS_ONE * free) // safe)
    return mo, mf, conflict


def predict(moment, wo, low, high):
    safe = np.where(wo == 0, 1, wo)
    if FAULT == "pq-floor":
        quotient = (moment * 64) // safe
    else:
        quotient = np.sign(moment) * ((np.abs(moment) * 64) // safe)
    return np.where(wo == 0, 0, clamp(quotient, low, high))


def update(window, meas, config, row):
    """Return the output fields and the total-conflict mask."""
    wo, wf = window["wo"], window["wf"]
    zo, zf, zv, zu = meas["zo"], meas["zf"], meas["zv"], meas["zu"]
    mo, mf, conflict = combine(wo, wf, zo, zf)

    pr = predict(window["wr"], wo, -128, 127)
    pt = predict(window["wt"], wo, -128, 127)
    pu = predict(window["wu"], wo, -32, 31)

    # Correct detections with the alpha-beta gains
    error = zu - pu
    tracked_u = clamp(pu + ((config.alpha * error) >> 8), -32, 31)
    tracked_vt = clamp(pt + ((config.beta * error * (2 * row + 1)) >> 17), -128, 127)
    tracked_vr = clamp(pr + ((config.gamma * (zv - pr)) >> 8), -128, 127)

    detection = zo >= config.det_min
    fresh = detection & (wo == 0)
    tracked = detection & (wo > 0)
    vr = np.where(fresh, zv, np.where(tracked, tracked_vr, pr))
    vt = np.where(fresh, 0, np.where(tracked, tracked_vt, pt))
    u = np.where(fresh, zu, np.where(tracked, tracked_u, pu))
    return {"mo": mo, "mf": mf, "vr": vr, "vt": vt, "u": u}, conflict


# Frame

@dataclass
class FrameResult:
    output: np.ndarray
    saturation_count: int
    conflict_count: int
    invalid_grid: int
    invalid_meas: int
    window: Window
    dr: np.ndarray
    dc: np.ndarray
    contributions: Contributions = field(repr=False)

    @property
    def invalid_count(self):
        return self.invalid_grid + self.invalid_meas

    @property
    def counts(self):
        return (self.saturation_count, self.conflict_count, self.invalid_count)


def process_frame(table, config, grid_words, meas_words,
                  weight_bits=DEFAULT_WEIGHT_BITS):
    """Process one frame of 512x128 grid and measurement words."""
    if not 6 <= weight_bits <= 10:
        raise ValueError("SPLAT_WEIGHT_BITS must be 6 to 10")
    row = np.arange(ROWS, dtype=np.int64)[:, None]
    column = np.arange(COLUMNS, dtype=np.int64)[None, :]

    # Replace invalid grid bins by empty ones
    fields = unpack_grid(np.asarray(grid_words).reshape(ROWS, COLUMNS))
    invalid_grid = fields["mo"] + fields["mf"] > MASS_ONE
    fields = {name: np.where(invalid_grid, 0, value) for name, value in fields.items()}

    # Make invalid measurements vacuous
    meas = unpack_meas(np.asarray(meas_words).reshape(ROWS, COLUMNS))
    invalid_meas = meas["zo"] + meas["zf"] > MASS_ONE
    meas["zo"] = np.where(invalid_meas, 0, meas["zo"])
    meas["zf"] = np.where(invalid_meas, 0, meas["zf"])

    dr, dc = motion_lane(table, config, fields["vr"], fields["vt"], row, column)
    contributions = splat(fields, dr, dc, row, column, weight_bits)
    window = accumulate(contributions)
    words = {"wo": window.wo, "wf": window.wf, "wr": window.wr,
             "wt": window.wt, "wu": window.wu}
    out, conflict = update(words, meas, config, row)

    return FrameResult(
        output=pack_grid(out["mo"], out["mf"], out["vr"], out["vt"], out["u"]),
        saturation_count=window.saturation_count,
        conflict_count=int(conflict.sum()),
        invalid_grid=int(invalid_grid.sum()),
        invalid_meas=int(invalid_meas.sum()),
        window=window, dr=dr, dc=dc, contributions=contributions)
