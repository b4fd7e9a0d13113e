#!/usr/bin/env python3
"""Worst paths of a sign-off run, for the run records and the hand-off.

Reads the timer's path reports that a run of the sign-off command leaves in
OUT/timing/MODE/CORNER/ (setup.rpt and hold.rpt) and writes, for each mode,
the three worst setup paths at SS and the worst hold path at FF, each with
its startpoint, endpoint, slack and where the delay goes. It judges
nothing; it fails where a mode, corner, report or path can't be read.

    worst_paths.py OUT EXCERPT.txt
"""

import os
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:[\d.]+\s+)?([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def parse_paths(path):
    with open(path) as handle:
        text = handle.read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise SystemExit(f"worst_paths: no path in {path}")
    return [parse_path(block, path) for block in blocks]


def parse_path(block, source):
    def field(pattern):
        match = re.search(pattern, block, re.M)
        if not match:
            raise SystemExit(f"worst_paths: unread path in {source}: no {pattern}")
        return match.group(1)

    path = {
        "start": field(r"^Startpoint: (\S+)"),
        "end": field(r"^Endpoint: (\S+)"),
        "group": field(r"^Path Group: (.+)$").strip(),
        "slack": float(field(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)")),
    }

    # Split the report at the data arrival time: the launch side, then the
    # capture side.
    launch, _, capture = block.partition("data arrival time")
    rows = []
    for line in launch.splitlines():
        match = ROW.match(line)
        if match:
            rows.append((float(match.group(3)), float(match.group(4)), match.group(6), match.group(7)))
    start_pins = [index for index, row in enumerate(rows) if row[2].startswith(path["start"] + "/")]
    if start_pins:
        clock_pin = start_pins[0]
        path["launch_clock"] = rows[clock_pin][1]
        data = rows[clock_pin + 1:]
    else:
        path["launch_clock"] = None
        data = rows
    if not data:
        raise SystemExit(f"worst_paths: unread path in {source}: no data path to {path['end']}")
    path["clock_to_output"] = data[0][0] if path["launch_clock"] is not None else None
    stages = data[1:-1] if path["launch_clock"] is not None else data[:-1]
    path["stages"] = len(stages)
    path["logic"] = sum(row[0] for row in stages)
    path["largest"] = max(stages, key=lambda row: row[0]) if stages else None
    path["arrival"] = data[-1][1]

    capture_rows = [ROW.match(line) for line in capture.splitlines()]
    capture_rows = [match for match in capture_rows if match]
    end_clock = [match for match in capture_rows if match.group(6).startswith(path["end"] + "/")]
    path["capture_clock"] = float(end_clock[-1].group(4)) if end_clock else None
    for name, label in (("uncertainty", "clock uncertainty"), ("pessimism", "clock reconvergence pessimism"),
                        ("check", "library setup time"), ("check", "library hold time"),
                        ("edge", r"clock \S+ \(rise edge\)"), ("edge", "max_delay")):
        match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+" + label, capture, re.M)
        if match and name not in path:
            path[name] = float(match.group(1))
    return path


def describe(path):
    ps = lambda value: f"{value * 1000:+.1f}" if value is not None else "n/a"
    lines = [f"    {path['start']} -> {path['end']} ({path['group']}), slack {ps(path['slack'])} ps"]
    parts = []
    if path["launch_clock"] is not None:
        parts.append(f"launch clock {path['launch_clock'] * 1000:.1f}")
        parts.append(f"clock to output {path['clock_to_output'] * 1000:.1f}")
    parts.append(f"{path['stages']} stages {path['logic'] * 1000:.1f}")
    if path["largest"]:
        parts.append(f"largest {path['largest'][0] * 1000:.1f} in {path['largest'][3]}")
    parts.append(f"arrival {path['arrival'] * 1000:.1f}")
    if path.get("edge") is not None:
        parts.append(f"edge or bound {path['edge'] * 1000:.1f}")
    if path["capture_clock"] is not None:
        parts.append(f"capture clock {path['capture_clock'] * 1000:.1f}")
    for name, label in (("uncertainty", "uncertainty"), ("pessimism", "pessimism"), ("check", "library check")):
        if path.get(name) is not None:
            parts.append(f"{label} {path[name] * 1000:+.1f}")
    lines.append("      ps: " + ", ".join(parts))
    return lines


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    out, target = sys.argv[1:]
    timing = os.path.join(out, "timing")
    if not os.path.isdir(timing):
        raise SystemExit(f"worst_paths: no timing reports in {out}; run the sign-off command first")
    modes = sorted(os.listdir(timing))
    if not modes:
        raise SystemExit(f"worst_paths: no mode in {timing}")
    lines = [f"# worst paths of {out}, written by handoff/worst_paths.py from the timer's reports"]
    for mode in modes:
        setup = sorted(parse_paths(os.path.join(timing, mode, "SS", "setup.rpt")), key=lambda path: path["slack"])
        hold = sorted(parse_paths(os.path.join(timing, mode, "FF", "hold.rpt")), key=lambda path: path["slack"])
        lines.append(f"{mode}, SS, three worst setup paths:")
        for path in setup[:3]:
            lines += describe(path)
        lines.append(f"{mode}, FF, worst hold path:")
        lines += describe(hold[0])
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"worst_paths: {len(modes)} modes -> {target}")


if __name__ == "__main__":
    main()
