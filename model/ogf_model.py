# Jerez-OGF reference model

import os
from dataclasses import dataclass, field

import numpy as np

ROWS = 512
COLUMNS = 128
BINS = ROWS * COLUMNS
MASS_ONE = 256
DEFAULT_WEIGHT_BITS = 8

# Largest motion per frame in range and across the beam, 1/1024 bin
MOTION_LIMIT = 7 * 1024

# Fields of the window word (wo, wf, wr, wt, wu)
FIELD_LOW = np.array([0, 0, -1024, -1024, -512], dtype=np.int64)
FIELD_HIGH = np.array([65535, 65535, 1023, 1023, 511], dtype=np.int64)

# Self-row window: slots of even and odd rows, tail entries of each pair
SELF_SLOTS_EVEN = 64
SELF_SLOTS_ODD = 32
TAIL_ENTRIES = (37, 17, 15, 15, 15, 15, 15, 15)

# Speeds in bins a frame below which the window is exact under rigid motion,
# by last row, and the speed up to which the rows beyond are
EXACT_BELOW = ((2, 0.25), (4, 0.5), (7, 0.75), (9, 1.0), (10, 1.75), (11, 2.25), (12, 2.5))
EXACT_UP_TO = 7.0

# A fault for the self-test to prove that it can fail. Never set it when the
# cases are generated.
FAULT = os.environ.get("OGF_MODEL_FAULT", "")
FAULTS = ("near-floor", "self-last", "tail-early", "pq-floor", "flush-parity",
          "fallback-drop")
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
    dr = clamp((vr << 6) - er, -MOTION_LIMIT, MOTION_LIMIT)
    dt = clamp((vt << 6) - et, -MOTION_LIMIT, MOTION_LIMIT)
    th = (dt * reciprocal(row)) >> 12
    dth = clamp(th - config.yaw, -32768, 32767)
    dc = (c * dth) >> 12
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
    """Add window words into each target in ascending order, with saturation.

    Returns the sums (BINS x 5) and the number of additions that saturated
    at least one field.
    """
    sums = np.zeros((BINS, 5), dtype=np.int64)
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
        limited = clamp(exact, FIELD_LOW, FIELD_HIGH)
        saturations += int(np.count_nonzero((exact != limited).any(axis=1)))
        sums[bins] = limited
    return sums, saturations


def add_word(augend, addend):
    """Saturating addition of two window words as tuples; returns (sum, saturated)."""
    total = []
    saturated = False
    for value, low, high in zip(map(sum, zip(augend, addend)), FIELD_LOW, FIELD_HIGH):
        limited = min(max(value, int(low)), int(high))
        saturated |= limited != value
        total.append(limited)
    return tuple(total), saturated


def self_slots(row):
    """Return a row's number of self-row slots, which are keyed by column modulo that number."""
    return np.where(np.asarray(row) % 2 == 0, SELF_SLOTS_EVEN, SELF_SLOTS_ODD)


def tail_entries(row):
    """Return the number of tail entries of a row's pair."""
    return np.asarray(TAIL_ENTRIES)[np.asarray(row) % 8]


def window_exact(row, speed):
    """Tell whether the specification states the window exact at a row and speed."""
    for last, below in EXACT_BELOW:
        if row <= last:
            return speed < below
    return speed <= EXACT_UP_TO


@dataclass
class SelfRow:
    """Result of the self-row window for one frame."""
    flushes: list          # (row, column, cycle, word), in flush order
    tail: list             # (row, column, word), one per tail entry
    saturation_count: int
    alias_count: int
    merge_count: int
    merge_rows: list

    @property
    def fallback_count(self):
        return self.alias_count + self.merge_count


def self_row_window(source_row, source_column, target_column, values):
    """Run the self-row window over the self contributions of a frame.

    The arrays hold the self contributions in stream order, the column k
    share of a bin ahead of its column k + 1 share. Each bin first flushes
    the lowest column of the flush parity that was pending before the
    previous bin's shares and lies below the previous bin's lowest target,
    then adds its shares. A bin without shares takes the last lowest target
    plus one, as if it moved like its neighbour. Even rows key their slots
    by column mod 64 and odd rows by column mod 32. A share whose slot holds
    another column is added into that slot's sum, which keeps its own
    column, and counted. At the end of a row the pending sums go to the tail
    store in column order, 37 entries in pair 0 (row mod 8 = 0), 17 in pair
    1 and 15 in the others, and each sum beyond the last entry is added into
    the last entry and counted. Both additions saturate like any other.
    """
    flushes = []
    tail = []
    saturations = 0
    aliases = 0
    merges = 0
    merge_rows = []
    flush_parity_offset = 0 if FAULT == "flush-parity" else 1
    rows = {}
    for n in range(len(source_row)):
        rows.setdefault(int(source_row[n]), {}).setdefault(int(source_column[n]), []).append(
            (int(target_column[n]), tuple(int(v) for v in values[n])))
    for row in sorted(rows):
        bins = rows[row]
        modulus = int(self_slots(row))
        capacity = int(tail_entries(row))
        slots = {}
        lowest = 0
        fresh = set()
        for column in range(COLUMNS):
            # Flush from what was pending before the previous bin's shares,
            # below the previous bin's lowest target
            parity = (column + flush_parity_offset) & 1
            eligible = [slot[0] for index, slot in slots.items()
                        if index not in fresh and slot[0] & 1 == parity and slot[0] < lowest]
            if eligible:
                flushed = min(eligible)
                flushes.append((row, flushed, column, slots.pop(flushed % modulus)[1]))
            shares = bins.get(column, [])
            if shares:
                lowest = min(target for target, _ in shares)
            elif column:
                lowest = min(lowest + 1, COLUMNS - 1)
            fresh = set()
            for target, word in shares:
                slot = slots.get(target % modulus)
                if slot is None:
                    slots[target % modulus] = (target, word)
                    fresh.add(target % modulus)
                    continue
                if slot[0] != target:
                    aliases += 1
                    if FAULT == "fallback-drop":
                        continue
                total, saturated = add_word(slot[1], word)
                saturations += saturated
                slots[target % modulus] = (slot[0], total)
        pending = sorted(slots.values())
        for index, (target, word) in enumerate(pending):
            if index < capacity:
                tail.append([row, target, word])
                continue
            merges += 1
            if merge_rows[-1:] != [row]:
                merge_rows.append(row)
            if FAULT == "fallback-drop":
                continue
            tail[-1][2], saturated = add_word(tail[-1][2], word)
            saturations += saturated
    return SelfRow(flushes=flushes, tail=[tuple(entry) for entry in tail],
                   saturation_count=saturations, alias_count=aliases, merge_count=merges,
                   merge_rows=merge_rows)


@dataclass
class Window:
    wo: np.ndarray
    wf: np.ndarray
    wr: np.ndarray
    wt: np.ndarray
    wu: np.ndarray
    saturation_count: int
    alias_count: int
    merge_count: int
    merge_rows: list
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
    stream = kept.source_row * COLUMNS + kept.source_column

    # Run the self contributions through the self-row window in stream order
    self_row = kept.target_row == kept.source_row
    self_index = np.flatnonzero(self_row)
    self_index = self_index[np.lexsort((kept.target_column[self_index], stream[self_index]))]
    window = self_row_window(kept.source_row[self_index], kept.source_column[self_index],
                             kept.target_column[self_index], values[self_index])

    # Add flushes inside their row's stream position and tail entries last
    flush_target = np.array([row * COLUMNS + column for row, column, _, _ in window.flushes],
                            dtype=np.int64)
    flush_order = np.array([row * COLUMNS + cycle for row, _, cycle, _ in window.flushes],
                           dtype=np.int64)
    tail_target = np.array([row * COLUMNS + column for row, column, _ in window.tail],
                           dtype=np.int64)
    tail_order = np.full(len(window.tail), 1 << 40, dtype=np.int64)
    if FAULT == "tail-early":
        tail_order = tail_target - tail_target % COLUMNS + COLUMNS - 1
    if FAULT == "self-last":
        flush_order[:] = 1 << 40
    words = [np.array([word for *_, word in entries], dtype=np.int64).reshape(-1, 5)
             for entries in (window.flushes, window.tail)]
    others = ~self_row
    sums, saturations = saturating_sums(
        np.concatenate([target[others], flush_target, tail_target]),
        np.concatenate([stream[others], flush_order, tail_order]),
        np.concatenate([values[others], words[0], words[1]]))

    def grid(array):
        return array.reshape(ROWS, COLUMNS)

    return Window(wo=grid(sums[:, 0]), wf=grid(sums[:, 1]), wr=grid(sums[:, 2]),
                  wt=grid(sums[:, 3]), wu=grid(sums[:, 4]),
                  saturation_count=window.saturation_count + saturations,
                  alias_count=window.alias_count, merge_count=window.merge_count,
                  merge_rows=window.merge_rows,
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
    fallback_count: int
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
        return (self.saturation_count, self.conflict_count, self.invalid_count,
                self.fallback_count)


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
        fallback_count=window.alias_count + window.merge_count,
        conflict_count=int(conflict.sum()),
        invalid_grid=int(invalid_grid.sum()),
        invalid_meas=int(invalid_meas.sum()),
        window=window, dr=dr, dc=dc, contributions=contributions)
