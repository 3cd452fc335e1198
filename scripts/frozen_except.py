#!/usr/bin/env python3
"""Start cells that an ECO removed or moved, as the exceptions of sign-off's frozen placement"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path, skip):
    cells = {}
    with open(path) as text:
        inside = False
        current = None
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                current = match.group(1)
                if skip.match(match.group(2)):
                    current = None
                    continue
                cells[current] = [match.group(2), None]
                line = match.group(3)
            if current is None:
                continue
            place = PLACE.search(line)
            if place:
                cells[current][1] = (int(place.group(2)), int(place.group(3)), place.group(4))
    if not cells:
        sys.exit(f"frozen_except: {path} has no components")
    return cells


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    arguments.add_argument("--final", required=True, help="DEF of the layout after it")
    arguments.add_argument("--fill", default=r"^sg13g2_(fill|decap)_", help="masters of fill, which the ECO places anew")
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    skip = re.compile(options.fill)
    start = components(options.start, skip)
    final = components(options.final, skip)
    removed = sorted(name for name in start if name not in final)
    resized = sorted(name for name in start if name in final and final[name][0] != start[name][0]
                     and final[name][1] != start[name][1])
    moved = sorted(name for name in start if name in final and final[name][0] == start[name][0]
                   and final[name][1] != start[name][1])
    added = sum(1 for name in final if name not in start)

    def quoted(name):
        return '  "' + name.replace("\\", "") + '",'

    classes = [
        ("removed", removed, "the old cones of the changed endpoints, swept once they drove nothing"),
        ("resized and moved", resized, "start cells that the timing repair resized, legalized again"),
        ("moved", moved, "start cells that the legalizer moved"),
    ]
    reasons = [f"{kind} ({len(names)}): {why}" for kind, names, why in classes if names]
    lines = [
        f"# Start cells that the ECO removed or moved, written by scripts/frozen_except.py from {options.start}",
        f"# and {options.final}: {len(removed)} removed, {len(resized)} resized and moved, {len(moved)} moved;",
        f"# {added} cells were added.",
    ]
    if reasons:
        lines += ["[frozen]", "reason = \"" + "; ".join(reasons) + "\"", "except = ["]
        for kind, names, why in classes:
            if names:
                lines.append(f"  # {kind}: {why}")
                lines += [quoted(name) for name in names]
        lines.append("]")
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"frozen_except: {len(removed)} removed, {len(resized)} resized and moved, {len(moved)} moved, "
          f"{added} added; wrote {options.out}")


if __name__ == "__main__":
    main()
