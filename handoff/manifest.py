#!/usr/bin/env python3
"""Manifest of the hand-off views: checks that each revision's folder holds
every view and report that the integration notes list, none of them empty,
and writes MANIFEST.txt with each file's size and SHA-256.

    manifest.py HANDOFF_BUILD [REVISION ...]

With no revision named, the five configurations of make handoff go into
MANIFEST.txt; named revisions go into MANIFEST_REVISION.txt.
"""

import hashlib
import os
import sys

NAME = "jerez_ogf"
VIEWS = [f"{NAME}.gds", f"{NAME}.lef", f"{NAME}.v", "pin_order.tsv"] \
    + [f"{NAME}_{corner}.lib" for corner in ("ss", "tt", "ff")] \
    + [f"{NAME}_{corner}.spef" for corner in ("ss", "tt", "ff")] \
    + [f"{NAME}_{mode}.sdc" for mode in ("func", "shift")]
REPORTS = [f"reports/timing_{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("ss", "tt", "ff")] \
    + ["reports/signoff.txt", "reports/signoff_report.json", "reports/buses.txt"]
METAL = ["reports/clock_comparison.txt", "reports/metal_change.txt", "reports/route_changes.txt"]
EXTRA = {"base": ["reports/clock_tree.txt"], "eco": ["reports/clock_comparison.txt", "reports/pin_comparison.txt"],
         "m1": METAL, "eco_m1": METAL, "grade_8533": ["reports/clock_tree.txt", "reports/pin_comparison.txt"],
         "lp": ["reports/clock_tree.txt", "reports/pin_comparison.txt"]}
CONFIGURATIONS = ["base", "eco", "m1", "eco_m1", "grade_8533", "lp"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2 or any(name not in EXTRA for name in sys.argv[2:]):
        raise SystemExit(__doc__)
    root = sys.argv[1]
    revisions = sys.argv[2:] or CONFIGURATIONS
    manifest = "MANIFEST.txt" if revisions == CONFIGURATIONS else f"MANIFEST_{'_'.join(revisions)}.txt"
    lines = [f"# hand-off views in {root}, written by handoff/manifest.py", "revision\tfile\tbytes\tsha256"]
    missing = []
    for revision in revisions:
        for name in VIEWS + REPORTS + EXTRA[revision]:
            path = os.path.join(root, revision, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(f"{revision}/{name}")
                continue
            lines.append(f"{revision}\t{name}\t{os.path.getsize(path)}\t{digest(path)}")
    if missing:
        raise SystemExit(f"manifest: {len(missing)} views or reports missing or empty: {', '.join(missing)}")
    with open(os.path.join(root, manifest), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: {len(lines) - 2} files of {', '.join(revisions)} in {root}/{manifest}")


if __name__ == "__main__":
    main()
