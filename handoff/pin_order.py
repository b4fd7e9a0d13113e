#!/usr/bin/env python3
"""Pin order of a Jerez-OGF layout, from its DEF.

Writes one row for every pin: name, direction, edge, layer, order along
its edge and the centre of the pin in um from the die's south-west corner.
Signal pins lie on an edge and are ordered along it, west to east on the
north and south edges, south to north on the west and east edges. Supply
pins are straps over the block's face, ordered west to east.

With --base, the rows of a second DEF are compared: each pin that moved,
changed its layer or is missing is listed, and the script fails when a pin
other than those that --moves names has changed.

    pin_order.py LAYOUT.def OUT.tsv [--summary OUT.txt] [--base BASE.def --moves GLOB ...]
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


def read_def(path):
    """Return (units, die box, list of pins); a pin is a dict with its ports."""
    units = die = None
    pins = []
    in_pins = False
    current = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"pin_order: die area not a rectangle in {path}: {line.strip()}")
                die = numbers
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif in_pins:
                start = PIN_START.match(line)
                if start:
                    current = {"name": start.group(1), "direction": "", "use": "SIGNAL", "ports": []}
                    pins.append(current)
                    port = None
                if current is None:
                    continue
                for match in DIRECTION.finditer(line):
                    current["direction"] = match.group(1)
                for match in USE.finditer(line):
                    current["use"] = match.group(1)
                if "+ PORT" in line or (start and "LAYER" in line and port is None):
                    port = {"boxes": [], "place": None}
                    current["ports"].append(port)
                for match in LAYER.finditer(line):
                    if port is None:
                        port = {"boxes": [], "place": None}
                        current["ports"].append(port)
                    port["boxes"].append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
                for match in PLACE.finditer(line):
                    if port is None:
                        raise SystemExit(f"pin_order: place before any layer for {current['name']} in {path}")
                    port["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None:
        raise SystemExit(f"pin_order: no units or die area in {path}")
    if not pins:
        raise SystemExit(f"pin_order: no PINS section in {path}")
    return units, die, pins


def rows_of(path):
    """One row for each signal pin and each supply strap."""
    units, die, pins = read_def(path)
    x0, y0, x1, y1 = die
    rows = []
    for pin in pins:
        if not pin["ports"]:
            raise SystemExit(f"pin_order: pin {pin['name']} has no port in {path}")
        supply = pin["use"] in ("POWER", "GROUND")
        for port in pin["ports"]:
            if port["place"] is None or not port["boxes"]:
                raise SystemExit(f"pin_order: pin {pin['name']} has a port without place or layer in {path}")
            px, py, orient = port["place"]
            if orient != "N":
                raise SystemExit(f"pin_order: pin {pin['name']} is turned ({orient}); only N is read")
            for layer, bx0, by0, bx1, by1 in port["boxes"]:
                cx = px + (bx0 + bx1) / 2
                cy = py + (by0 + by1) / 2
                if supply:
                    edge = "face"
                else:
                    gaps = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
                    edge = min(gaps, key=gaps.get)
                    if gaps[edge] > 1 * units:
                        raise SystemExit(f"pin_order: pin {pin['name']} is {gaps[edge] / units} um from the nearest edge")
                rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edge,
                             "layer": layer, "x": cx / units, "y": cy / units})
    by_edge = defaultdict(list)
    for row in rows:
        by_edge[row["edge"]].append(row)
    for edge, members in by_edge.items():
        along = "y" if edge in ("west", "east") else "x"
        members.sort(key=lambda row: (row[along], row["name"]))
        for index, row in enumerate(members, 1):
            row["order"] = index
    edge_rank = {"north": 0, "east": 1, "south": 2, "west": 3, "face": 4}
    rows.sort(key=lambda row: (edge_rank[row["edge"]], row["order"]))
    return rows


def bus_summary(rows):
    """Each bus and single pin on an edge: edge, layer, span, pitch and bit order."""
    buses = defaultdict(list)
    for row in rows:
        if row["edge"] == "face":
            continue
        match = BUS.match(row["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (row["name"], 0)
        buses[base].append((bit, row))
    lines = []
    for base in sorted(buses, key=lambda name: min(row["order"] for _, row in buses[name])):
        members = sorted(buses[base])
        edges = sorted({row["edge"] for _, row in members})
        layers = sorted({row["layer"] for _, row in members})
        along = "y" if edges[0] in ("west", "east") else "x"
        places = [row[along] for _, row in members]
        steps = sorted({round(abs(b - a), 3) for a, b in zip(places, places[1:])})
        if len(members) == 1:
            order = "single"
        elif all(b > a for a, b in zip(places, places[1:])):
            order = "bit order rising"
        elif all(b < a for a, b in zip(places, places[1:])):
            order = "bit order falling"
        else:
            order = "not in bit order"
        pitch = ",".join(f"{step:.3f}" for step in steps) if steps else "-"
        lines.append(f"{base:24s} {len(members):4d} pins  {'/'.join(edges):6s} {'/'.join(layers):4s} "
                     f"{along} {min(places):8.3f} to {max(places):8.3f} um  pitch {pitch} um  {order}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--summary")
    parser.add_argument("--base")
    parser.add_argument("--moves", nargs="*", default=[])
    args = parser.parse_args()

    rows = rows_of(args.layout)
    with open(args.out, "w") as out:
        out.write(f"# pin order of {args.layout}, written by handoff/pin_order.py\n")
        out.write("pin\tdirection\tedge\tlayer\torder\tx_um\ty_um\n")
        for row in rows:
            out.write(f"{row['name']}\t{row['direction']}\t{row['edge']}\t{row['layer']}\t{row['order']}\t"
                      f"{row['x']:.3f}\t{row['y']:.3f}\n")
    signal = sum(1 for row in rows if row["edge"] != "face")
    print(f"pin_order: {signal} signal pins and {len(rows) - signal} supply straps of {args.layout} in {args.out}")
    lines = bus_summary(rows)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(f"# buses of {args.layout}, written by handoff/pin_order.py\n")
            out.write("\n".join(lines) + "\n")
    status = 0
    if args.base:
        base = {(row["name"], row["edge"], row["order"]) if row["edge"] == "face" else row["name"]: row
                for row in rows_of(args.base)}
        this = {(row["name"], row["edge"], row["order"]) if row["edge"] == "face" else row["name"]: row
                for row in rows}
        changed = []
        for key in sorted(set(base) | set(this), key=str):
            old, new = base.get(key), this.get(key)
            if old is None or new is None:
                changed.append((key, "missing in the base" if old is None else "missing here"))
            elif (old["edge"], old["layer"], round(old["x"], 3), round(old["y"], 3)) != \
                    (new["edge"], new["layer"], round(new["x"], 3), round(new["y"], 3)):
                changed.append((key, f"{old['edge']} {old['layer']} ({old['x']:.3f}, {old['y']:.3f}) -> "
                                     f"{new['edge']} {new['layer']} ({new['x']:.3f}, {new['y']:.3f})"))
        names = [key if isinstance(key, str) else key[0] for key, _ in changed]
        unexpected = [entry for entry, name in zip(changed, names)
                      if not any(fnmatch.fnmatchcase(name, glob) for glob in args.moves)]
        print(f"pin_order: {len(changed)} pins differ from {args.base}, {len(unexpected)} of them outside {args.moves}")
        for key, what in unexpected[:20]:
            print(f"pin_order: unexpected change of {key}: {what}")
        status = 1 if unexpected else 0
    for line in lines:
        print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
