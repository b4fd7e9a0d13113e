#!/usr/bin/env python3
# Reference model self-test

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ogf_model as model  # noqa: E402

ROWS, COLUMNS = model.ROWS, model.COLUMNS


class CheckFailed(Exception):
    pass


def expect(label, got, wanted):
    if np.any(np.asarray(got) != np.asarray(wanted)):
        raise CheckFailed(f"{label}: got {got}, expected {wanted}")


def plain_table():
    # Column j at sine (j - 63.5) / 64 in both layouts
    column = np.arange(COLUMNS)
    sine = (column - 63.5) / 64
    s = np.round(sine * 16384).astype(np.int64)
    c = np.round(np.sqrt(1 - sine ** 2) * 16384).astype(np.int64)
    entry = ((s & 0xFFFF) << 16) | (c & 0xFFFF)
    return np.concatenate([entry, entry])


def empty_frame():
    return (np.zeros((ROWS, COLUMNS), dtype=np.int64),
            np.zeros((ROWS, COLUMNS), dtype=np.int64))


def window_word(window, row, column):
    return [int(getattr(window, name)[row, column])
            for name in ("wo", "wf", "wr", "wt", "wu")]


def random_grid(rng, rows=slice(None), columns=slice(None)):
    mo = rng.integers(0, 257, (ROWS, COLUMNS))
    mf = rng.integers(0, 257, (ROWS, COLUMNS)) * (256 - mo) // 256
    grid = model.pack_grid(mo, mf, rng.integers(-128, 128, (ROWS, COLUMNS)),
                           rng.integers(-128, 128, (ROWS, COLUMNS)),
                           rng.integers(-32, 32, (ROWS, COLUMNS)))
    kept = np.zeros_like(grid)
    kept[rows, columns] = grid[rows, columns]
    return kept


def check_mass_interior():
    # Bins from row 100 on move at most 4.5 columns, 5.5 with this yaw, so
    # those at least 7 rows and 6 columns from every edge keep all their mass
    rng = np.random.default_rng(11)
    grid = random_grid(rng, slice(100, ROWS - 7), slice(6, COLUMNS - 6))
    _, meas = empty_frame()
    config = model.FrameConfig(ego_x=2100, ego_y=-300, yaw=250)
    fields = model.unpack_grid(grid)
    for bits in (6, 8, 10):
        result = model.process_frame(plain_table(), config, grid, meas, bits)
        window = result.window
        expect(f"W={bits} occupied mass", window.wo.sum(), fields["mo"].sum())
        expect(f"W={bits} free mass", window.wf.sum(), fields["mf"].sum())
        expect(f"W={bits} lost mass", window.lost_occupied + window.lost_free, 0)


def check_mass_edges():
    # Whole random grid: the window plus what left the grid equals the input,
    # fallbacks of the self-row window included
    rng = np.random.default_rng(12)
    grid = random_grid(rng)
    _, meas = empty_frame()
    config = model.FrameConfig(ego_x=-900, ego_y=700, yaw=-120)
    fields = model.unpack_grid(grid)
    result = model.process_frame(plain_table(), config, grid, meas)
    window = result.window
    if window.lost_occupied == 0 or window.lost_free == 0:
        raise CheckFailed("no mass left the grid")
    if window.alias_count + window.merge_count == 0:
        raise CheckFailed("the self-row window never falls back")
    expect("occupied mass", window.wo.sum() + window.lost_occupied, fields["mo"].sum())
    expect("free mass", window.wf.sum() + window.lost_free, fields["mf"].sum())


def check_mass_leaving():
    # Bin (0, 64) moved -7 rows leaves whole, bin (3, 64) moved -3.5 rows half
    grid, meas = empty_frame()
    grid[0, 64] = model.pack_grid(200, 40, -128, 0, 0)
    grid[3, 64] = model.pack_grid(200, 40, -56, 0, 0)
    result = model.process_frame(plain_table(), model.FrameConfig(), grid, meas)
    window = result.window
    expect("lost occupied", window.lost_occupied, 300)
    expect("lost free", window.lost_free, 60)
    expect("row 0", window_word(window, 0, 64), [100, 20, -88, 0, 0])
    expect("window occupied", window.wo.sum(), 100)


def hand_table():
    # Column 40 holds sine 0.25 and cosine 0.968 (4096 and 15864 in Q1.14)
    table = plain_table()
    table[40] = (4096 << 16) | 15864
    return table


def check_single_bin():
    grid, meas = empty_frame()
    grid[10, 40] = model.pack_grid(200, 30, -8, 4, 5)
    config = model.FrameConfig(ego_x=1024)

    # Lane: er = 991, et = -256, dr = -512 - 991, dt = 512, R(10) = 6241,
    # th = 780, dc = 15864 * 780 >>> 12
    result = model.process_frame(hand_table(), config, grid, meas)
    expect("dr", result.dr[10, 40], -1503)
    expect("dc", result.dc[10, 40], 3020)

    # Splat: ka = -2, fr = 545 >> 2 = 136, kc = 2, fc = 972 >> 2 = 243,
    # q = 60, mr = -25, mt = 12, o0 = 65, o1 = 1
    window = result.window
    expect("(8, 42)", window_word(window, 8, 42), [5, 1, -1, 0, 5])
    expect("(8, 43)", window_word(window, 8, 43), [89, 13, -11, 6, 1])
    expect("(9, 42)", window_word(window, 9, 42), [5, 1, -1, 0, 5])
    expect("(9, 43)", window_word(window, 9, 43), [101, 15, -12, 6, 1])
    expect("other bins", np.count_nonzero(window.wo + window.wf), 4)

    # Update with a vacuous measurement: pr = -(704 // 89), pt = 384 // 89
    out = model.unpack_grid(result.output[8, 43])
    expect("output (8, 43)", [int(out[name]) for name in ("mo", "mf", "vr", "vt", "u")],
           [89, 13, -7, 4, 0])


def check_far_row_zero():
    # A move of exactly +7 rows with a fractional column gives nothing to row i + 8
    grid, meas = empty_frame()
    grid[100, 20] = model.pack_grid(3, 0, 112, 0, 0)
    grid[100, 21] = model.pack_grid(3, 0, 112, 60, 0)
    config = model.FrameConfig()
    result = model.process_frame(plain_table(), config, grid, meas)
    kept = result.window.kept
    expect("dr", result.dr[100, 20:22], [7168, 7168])
    if result.dc[100, 21] & 1023 == 0:
        raise CheckFailed("column fraction is zero")
    expect("rows reached", sorted(set(kept.target_row.tolist())), [107])
    expect("mass", result.window.wo.sum(), 6)


def check_combination():
    window = {
        "wo": np.array([128, 256, 0, 300, 300, 400, 128, 0, 64, 1]),
        "wf": np.array([64, 0, 256, 100, 100, 0, 64, 100, 0, 0]),
        "wr": np.array([0, 0, 0, 0, 0, 0, -101, 0, 30, 0]),
        "wt": np.array([0, 0, 0, 0, 0, 0, 200, 0, -30, 0]),
        "wu": np.array([0, 0, 0, 0, 0, 0, -50, 0, 20, 511]),
    }
    meas = {
        "zo": np.array([100, 0, 256, 0, 64, 0, 200, 150, 127, 0]),
        "zf": np.array([50, 256, 0, 0, 32, 256, 20, 0, 0, 0]),
        "zv": np.array([0, 0, 0, 0, 0, 0, -40, 33, 5, 0]),
        "zu": np.array([0, 0, 0, 0, 0, 0, -30, -7, 9, 0]),
    }
    row = np.array([5, 5, 5, 5, 5, 5, 100, 7, 7, 7])
    config = model.FrameConfig(alpha=0x40, beta=0x20, gamma=0x80, det_min=128)
    out, conflict = model.update(window, meas, config, row)

    # Ordinary rule, total conflict both ways, S > 256 alone and with evidence,
    # S > 256 in total conflict, then the three velocity cases
    expect("mo'", out["mo"], [159, 0, 256, 192, 199, 0, 219, 118, 159, 1])
    expect("mf'", out["mf"], [64, 256, 0, 64, 56, 256, 24, 53, 0, 0])
    expect("conflict", conflict, [0, 1, 1, 0, 0, 1, 0, 0, 0, 0])
    expect("vr'", out["vr"], [0, 0, 0, 0, 0, 0, -45, 33, 30, 0])
    expect("vt'", out["vt"], [0, 0, 0, 0, 0, 0, 99, 0, -30, 0])
    expect("u'", out["u"], [0, 0, 0, 0, 0, 0, -27, -7, 20, 31])


def check_invalid_bins():
    grid, meas = empty_frame()
    grid[50, 50] = model.pack_grid(200, 100, 100, 100, 10)
    meas[50, 50] = model.pack_meas(300, 0, 50, 20)
    meas[60, 60] = model.pack_meas(150, 150, 0, 0)
    result = model.process_frame(plain_table(), model.FrameConfig(), grid, meas)
    expect("invalid counts", [result.invalid_grid, result.invalid_meas], [1, 2])
    expect("window", result.window.wo.sum() + result.window.wf.sum(), 0)
    expect("output", np.count_nonzero(result.output), 0)


def check_order():
    # (source row, source column, target row, target column, wr, wt, wu)
    entries = [
        (18, 49, 20, 50, 600, 0, 0), (19, 50, 20, 50, 600, 0, 0),
        (20, 48, 20, 50, -300, 0, 0), (20, 51, 20, 50, -300, 0, 0),
        (21, 50, 20, 50, 400, 0, 0),
        (18, 126, 20, 127, 600, 0, 0), (19, 127, 20, 127, 600, 0, 0),
        (20, 125, 20, 127, -300, 0, 0), (20, 126, 20, 127, -300, 0, 0),
        (21, 127, 20, 127, 400, 0, 0),
        (29, 10, 30, 10, 0, -1000, 0), (30, 9, 30, 10, 0, 800, 0),
        (30, 10, 30, 10, 0, 800, 0), (30, 11, 30, 10, 0, -500, 0),
        (31, 10, 30, 10, 0, -700, 0), (30, 20, 30, 25, 0, 0, 0),
        (39, 60, 40, 60, 1000, 0, 500), (41, 60, 40, 60, 100, 0, 100),
        (600, 3, 512, 3, 900, 0, 0),
    ]
    table = np.array(entries, dtype=np.int64)
    shuffle = np.random.default_rng(3).permutation(len(table))
    table = table[shuffle]
    values = np.column_stack([np.ones(len(table), dtype=np.int64),
                              np.zeros(len(table), dtype=np.int64), table[:, 4:]])
    contributions = model.Contributions(table[:, 0], table[:, 1], table[:, 2],
                                        table[:, 3], values)
    window = model.accumulate(contributions)

    # Self sum between rows 19 and 21 for column 50, last for column 127,
    # saturating inside the self sum for (30, 10), two fields at once for (40, 60)
    expect("wr (20, 50)", window.wr[20, 50], 823)
    expect("wr (20, 127)", window.wr[20, 127], 423)
    expect("wt (30, 10)", window.wt[30, 10], -1024)
    expect("wr, wu (40, 60)", [window.wr[40, 60], window.wu[40, 60]], [1023, 511])
    expect("saturating additions", window.saturation_count, 6)
    expect("wo", window.wo.sum(), len(entries) - 1)


def aimed_row(moves, masses, row=3):
    """Process one row with each bin moved a whole number of columns.

    Every bin has vt = -128 and the yaw is 1, so the lane's angle th - yaw is
    clipped at exactly -32,768 in rows 0 to 3 and dc is -8 times the
    column's cosine.
    """
    table = plain_table()
    grid, meas = empty_frame()
    for column, move in moves.items():
        table[column] = (-128 * move) & 0xFFFF
        mo, mf = masses(column)
        grid[row, column] = model.pack_grid(mo, mf, 0, -128, 0)
    result = model.process_frame(table, model.FrameConfig(yaw=1), grid, meas)
    columns = list(moves)
    expect("dc", result.dc[row, columns], [1024 * moves[column] for column in columns])
    return result


def check_fallbacks_kept():
    def masses(column):
        return 10 + column % 50, column % 7

    def word(column):
        mo, mf = masses(column)
        return np.array([mo, mf, 0, (mo * -128) >> 6, 0])

    def mass_kept(result, columns):
        total = sum(word(column) for column in columns)
        window = result.window
        expect("mass in the window and off the grid",
               [window.wo.sum() + window.lost_occupied, window.wf.sum() + window.lost_free],
               total[:2])

    # Row 3 keys its slots by column mod 32 and row 2 by column mod 64. Bin
    # 21 moves onto the column whose slot column 20 holds, and bin 22 adds
    # to column 20 after it.
    for row, modulus in ((3, 32), (2, 64)):
        result = aimed_row({20: 0, 21: modulus - 1, 22: -2}, masses, row)
        window = result.window
        expect(f"row {row} aliases and merges", [window.alias_count, window.merge_count], [1, 0])
        expect(f"({row}, 20)", window_word(window, row, 20), word(20) + word(21) + word(22))
        expect(f"({row}, {20 + modulus})", window_word(window, row, 20 + modulus), [0] * 5)
        mass_kept(result, (20, 21, 22))

    # Row 3 (pair 3, 15 entries): bins 0 to 15 move onto columns 127 down to
    # 112 and the rest onto column 0, which leaves 17 sums pending, so the
    # sums of columns 126 and 127 go into the last entry, column 125. Row 0
    # (pair 0, 37 entries) does the same with bins 0 to 37 and 39 sums.
    for row, entries in ((3, 15), (0, 37)):
        spread = entries + 1
        moves = {column: 127 - 2 * column if column < spread else -column
                 for column in range(COLUMNS)}
        result = aimed_row(moves, masses, row)
        window = result.window
        expect(f"row {row} aliases and merges", [window.alias_count, window.merge_count], [0, 2])
        expect(f"row {row} fallbacks", result.fallback_count, 2)
        expect(f"({row}, 0) masses", window_word(window, row, 0)[:2],
               sum(word(column) for column in range(spread, COLUMNS))[:2])
        for column in range(3, spread):
            expect(f"({row}, {127 - column})", window_word(window, row, 127 - column),
                   word(column))
        expect(f"({row}, 125)", window_word(window, row, 125), word(0) + word(1) + word(2))
        expect(f"({row}, 126) and ({row}, 127)",
               window_word(window, row, 126) + window_word(window, row, 127), [0] * 10)
        mass_kept(result, range(COLUMNS))


def stream_frame(table, config, grid, meas, weight_bits=8):
    """Process a frame bin by bin in stream order, with plain integers."""
    def signed_field(word, low, bits):
        value = (word >> low) & ((1 << bits) - 1)
        return value - (1 << bits) if value >> (bits - 1) else value

    def limit(value, low, high):
        return min(max(value, low), high)

    def near(value, part):
        return (value * ((1 << weight_bits) - part) + (1 << (weight_bits - 1))) >> weight_bits

    def add(word, contribution):
        total = list(word)
        saturated = False
        ranges = ((0, 65535), (0, 65535), (-1024, 1023), (-1024, 1023), (-512, 511))
        for n, (low, high) in enumerate(ranges):
            exact = word[n] + contribution[n]
            total[n] = limit(exact, low, high)
            saturated |= total[n] != exact
        return total, saturated

    entries = [int(e) for e in table[128 * config.layout:128 * config.layout + 128]]
    window = {}
    tail = {}
    saturations = 0
    fallbacks = 0
    invalid = 0
    for i in range(ROWS):
        # Self-row window slots by column mod 64 in even rows and 32 in odd
        # rows, each [column, sum]
        modulus = 64 if i % 2 == 0 else 32
        slots = {}
        lowest = 0
        new_slots = set()
        for j in range(COLUMNS):
            word = int(grid[i, j])
            mo, mf = word & 0x1FF, (word >> 9) & 0x1FF
            vr, vt = signed_field(word, 18, 8), signed_field(word, 26, 8)
            u = signed_field(word, 34, 6)
            if mo + mf > 256:
                invalid += 1
                mo = mf = vr = vt = u = 0
            s, c = signed_field(entries[j], 16, 16), signed_field(entries[j], 0, 16)
            er = (config.ego_x * c + config.ego_y * s) >> 14
            et = (config.ego_y * c - config.ego_x * s) >> 14
            dr = limit((vr << 6) - er, -7168, 7168)
            dt = limit((vt << 6) - et, -7168, 7168)
            th = (dt * ((1 << 17) // (2 * i + 1))) >> 12
            dc = (c * limit(th - config.yaw, -32768, 32767)) >> 12
            fr = (dr & 1023) >> (10 - weight_bits)
            fc = (dc & 1023) >> (10 - weight_bits)
            q = (dc & 1023) >> 4
            shares = []
            self_shares = []
            for value in (mo, mf, (mo * vr) >> 6, (mo * vt) >> 6):
                row_a = near(value, fr)
                a0, b0 = near(row_a, fc), near(value - row_a, fc)
                shares.append((a0, row_a - a0, b0, value - row_a - b0))
            for n, (row_step, column_step) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
                x = i + (dr >> 10) + row_step
                k = j + (dc >> 10) + column_step
                offset = u + q - 64 * column_step
                contribution = [shares[f][n] for f in range(4)]
                contribution.append((shares[0][n] * offset) >> 6)
                if not any(contribution) or not (0 <= x < ROWS and 0 <= k < COLUMNS):
                    continue
                if x == i:
                    self_shares.append((k, contribution))
                    continue
                window[x, k], saturated = add(window.get((x, k), [0] * 5), contribution)
                saturations += saturated

            # Flush the lowest column of the other parity than j that the
            # previous bin found pending and that lies below its lowest target
            final = [slot[0] for index, slot in slots.items()
                     if index not in new_slots and slot[0] % 2 != j % 2 and slot[0] < lowest]
            if final:
                k = min(final)
                window[i, k], saturated = add(window.get((i, k), [0] * 5),
                                              slots.pop(k % modulus)[1])
                saturations += saturated
            if self_shares:
                lowest = min(k for k, _ in self_shares)
            elif j > 0:
                lowest = min(lowest + 1, 127)

            # Add the shares, into the column that holds the slot if it is another
            new_slots = set()
            for k, contribution in self_shares:
                if k % modulus not in slots:
                    new_slots.add(k % modulus)
                column, total = slots.get(k % modulus, (k, [0] * 5))
                fallbacks += column != k
                total, saturated = add(total, contribution)
                saturations += saturated
                slots[k % modulus] = (column, total)

        # Keep what is pending for the drain, 37 entries in pair 0 and 15 in
        # the others at most
        stored = []
        for column, total in sorted(slots.values()):
            if len(stored) < (37 if i % 8 == 0 else 15):
                stored.append([column, total])
                continue
            stored[-1][1], saturated = add(stored[-1][1], total)
            saturations += saturated
            fallbacks += 1
        tail[i] = stored

        # Drain the row that is now complete
        if i >= 7:
            for k, total in tail.pop(i - 7):
                window[i - 7, k], saturated = add(window.get((i - 7, k), [0] * 5), total)
                saturations += saturated
    for x, stored in tail.items():
        for k, total in stored:
            window[x, k], saturated = add(window.get((x, k), [0] * 5), total)
            saturations += saturated

    # Update every bin
    output = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    conflicts = 0
    for x in range(ROWS):
        for k in range(COLUMNS):
            wo, wf, wr, wt, wu = window.get((x, k), [0] * 5)
            word = int(meas[x, k])
            zo, zf = word & 0x1FF, (word >> 9) & 0x1FF
            zv, zu = signed_field(word, 18, 8), signed_field(word, 26, 6)
            if zo + zf > 256:
                invalid += 1
                zo = zf = 0
            total = wo + wf
            scale = max(total, 256)
            denominator = 256 * scale - wo * zf - wf * zo
            if denominator == 0:
                conflicts += 1
                mo, mf = zo, zf
            else:
                mo = 256 * (wo * (256 - zf) + (scale - total) * zo) // denominator
                mf = 256 * (wf * (256 - zo) + (scale - total) * zf) // denominator

            def predicted(moment, low, high):
                if wo == 0:
                    return 0
                magnitude = abs(moment) * 64 // wo
                return limit(-magnitude if moment < 0 else magnitude, low, high)

            pr, pt, pu = predicted(wr, -128, 127), predicted(wt, -128, 127), predicted(wu, -32, 31)
            vr, vt, u = pr, pt, pu
            if zo >= config.det_min and wo == 0:
                vr, vt, u = zv, 0, zu
            elif zo >= config.det_min:
                error = zu - pu
                u = limit(pu + ((config.alpha * error) >> 8), -32, 31)
                vt = limit(pt + ((config.beta * error * (2 * x + 1)) >> 17), -128, 127)
                vr = limit(pr + ((config.gamma * (zv - pr)) >> 8), -128, 127)
            output[x, k] = model.pack_grid(mo, mf, vr, vt, u)
    return output, (saturations, conflicts, invalid, fallbacks)


def check_stream_order():
    # Check a random frame with a converging block and invalid bins, at W = 7
    rng = np.random.default_rng(21)
    grid = random_grid(rng)
    zo = rng.integers(0, 300, (ROWS, COLUMNS))
    zf = rng.integers(0, 300, (ROWS, COLUMNS)) * (300 - zo) // 300
    meas = model.pack_meas(zo, zf, rng.integers(-128, 128, (ROWS, COLUMNS)),
                           rng.integers(-32, 32, (ROWS, COLUMNS)))
    grid[190:225, 50:83] = 0
    meas[190:225, 50:83] = model.pack_meas(0, 256, 0, 0)
    for row in range(200, 215):
        grid[row, 60:73] = model.pack_grid(256, 0, (207 - row) * 16, 0, 31)
    grid[::97, ::13] = model.pack_grid(300, 10, 5, 5, 5)

    # Move rows 2 and 3 alike, which leaves more sums pending at the end of
    # row 2 than its 15 tail entries
    grid[2:4] = model.pack_grid(180, 20, 0, 8, 0)
    config = model.FrameConfig(ego_x=-700, ego_y=900, yaw=-60, det_min=0x50)
    result = model.process_frame(plain_table(), config, grid, meas, 7)
    output, counts = stream_frame(plain_table(), config, grid, meas, 7)
    expect("bins that differ", np.count_nonzero(result.output != output), 0)
    expect("counts", list(result.counts), list(counts))
    print(f"  counts (saturation, conflict, invalid, fallback) {counts}")
    if min(counts) == 0:
        raise CheckFailed("the scene leaves a count at zero")
    if result.window.alias_count == 0 or result.window.merge_count == 0:
        raise CheckFailed("the scene has no alias or no merge")


def check_half_column_offsets():
    # A target tracked at offset 0 that moves exactly half a column lands
    # half in each column, at +0.5 column in the first and -0.5 in the second
    # (design review DR-14). Column 64 has a cosine of one; a yaw of -128
    # turns it by dc = 16384 * 128 >>> 12 = 512, half a column.
    table = plain_table()
    table[64] = (0 << 16) | 16384
    grid, meas = empty_frame()
    grid[200, 64] = model.pack_grid(256, 0, 0, 0, 0)
    config = model.FrameConfig(yaw=-128)
    result = model.process_frame(table, config, grid, meas)
    expect("dc", result.dc[200, 64], 512)
    expect("(200, 64)", window_word(result.window, 200, 64), [128, 0, 0, 0, 64])
    expect("(200, 65)", window_word(result.window, 200, 65), [128, 0, 0, 0, -64])

    # The update unit reads the offsets back as +32 and -32 (1/64 column)
    first = model.unpack_grid(result.output[200, 64])
    second = model.unpack_grid(result.output[200, 65])
    expect("u at 64", int(first["u"]), 31)
    expect("u at 65", int(second["u"]), -32)


CHECKS = [
    ("mass conservation inside the grid", check_mass_interior),
    ("mass conservation with edges", check_mass_edges),
    ("mass leaving the grid", check_mass_leaving),
    ("single bin through lane and splat", check_single_bin),
    ("no share on the far row at +7 rows", check_far_row_zero),
    ("evidence combination and alpha-beta", check_combination),
    ("invalid bins", check_invalid_bins),
    ("accumulation order", check_order),
    ("window fallbacks keep their mass", check_fallbacks_kept),
    ("half-column offsets", check_half_column_offsets),
    ("whole frames against a bin-by-bin stream", check_stream_order),
]


def main():
    if model.FAULT:
        print(f"model fault {model.FAULT} is active")
    passed = failed = 0
    for name, check in CHECKS:
        print(f"{name} ...", flush=True)
        try:
            check()
        except CheckFailed as error:
            failed += 1
            print(f"  FAIL {error}")
        else:
            passed += 1
            print("  PASS")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
