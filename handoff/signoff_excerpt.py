#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report for the hand-off.

Reads OUT/report.json of a run of the sign-off command and writes its
verdict, each check's status, the slack items by mode and corner, the IR
items by rail and the frozen and goal items, as the run wrote them. It
judges nothing; it fails only where the report or one of those sections is
missing.

    signoff_excerpt.py OUT/report.json EXCERPT.txt
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, target = sys.argv[1:]
    try:
        with open(source) as handle:
            report = json.load(handle)
    except OSError as error:
        raise SystemExit(f"signoff_excerpt: no sign-off report ({error}); run make signoff first")
    for key in ("name", "verdict", "checks", "figures"):
        if key not in report:
            raise SystemExit(f"signoff_excerpt: {source} has no '{key}'")
    checks = report["checks"]
    lines = [f"# excerpt of {source}, written by handoff/signoff_excerpt.py",
             f"name {report['name']}, verdict {report['verdict']}"
             + (f", not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""),
             "", "checks:"]
    for name, check in checks.items():
        lines.append(f"  {check.get('status', '?'):7s} {name}")
    for section in ("slack", "ir", "power", "frozen", "goals"):
        if section not in checks:
            raise SystemExit(f"signoff_excerpt: {source} has no '{section}' check")
        lines += ["", f"{section} ({checks[section].get('status')}):"]
        for item in checks[section].get("items", []):
            line = f"  {item.get('status', '?'):7s} {item.get('name')}: {item.get('text')}"
            if item.get("pending"):
                line += f" [pending: {item['pending']}]"
            lines.append(line)
        for note in checks[section].get("notes", []):
            lines.append(f"  note: {note}")
    lines += ["", "figures:"]
    for name in sorted(report["figures"]):
        if name.startswith(("setup_slack", "hold_slack", "ir_drop", "power_mw", "placed_cells", "utilisation",
                            "die_area", "eco_", "cells_")):
            lines.append(f"  {name} = {report['figures'][name]}")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"signoff_excerpt: {report['name']} {report['verdict']} -> {target}")


if __name__ == "__main__":
    main()
