#!/usr/bin/env python3
"""ECO timing, before against after"""

import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")

# A WNS may go lower while it stays at or above its floor. The clock ECO moves
# clock arrivals on purpose, and on release run R19 it took 50 ps from func
# setup at ff (4.987 ns) on an SRAM read capture. The setup floor is the clock
# ECO's own floor for every edit, and the hold floor twice the hold uncertainty.
FLOORS = {"setup_wns": 0.45, "hold_wns": 0.10}


def read_figures(path, mode, corner):
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1:
        raise ValueError(f"{path}: expected one line, found {len(lines)}")
    fields = {}
    for word in lines[0].split():
        key, equals, value = word.partition("=")
        if not equals:
            raise ValueError(f"{path}: '{word}' not understood")
        fields[key] = value
    if fields.get("mode") != mode or fields.get("corner") != corner:
        raise ValueError(f"{path}: holds {fields.get('mode')} at {fields.get('corner')}")
    figures = {}
    for name in FIGURES:
        if name not in fields:
            raise ValueError(f"{path}: no {name}")
        try:
            figures[name] = float(fields[name])
        except ValueError:
            raise ValueError(f"{path}: {name} reads '{fields[name]}'") from None
        if not math.isfinite(figures[name]):
            raise ValueError(f"{path}: {name} reads '{fields[name]}'")
    for name in ("setup_end", "hold_end"):
        figures[name] = fields.get(name, "")
    return figures


def picoseconds(nanoseconds):
    return round(nanoseconds * 1000)


def main():
    if len(sys.argv) != 3:
        print("usage: eco_compare.py BEFORE_DIR AFTER_DIR", file=sys.stderr)
        return 2
    before_dir, after_dir = Path(sys.argv[1]), Path(sys.argv[2])

    # Read every mode and corner on both sides
    rows = []
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}.{corner}.txt"
            try:
                before = read_figures(before_dir / name, mode, corner)
                after = read_figures(after_dir / name, mode, corner)
            except ValueError as error:
                errors.append(str(error))
                continue
            rows.append((mode, corner, before, after))

    # Print the table
    header = ("Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Verdict")
    print("%-6s %-13s %20s %20s %20s %20s  %s" % header)
    worse = []
    for mode, corner, before, after in rows:
        cells = []
        for name in FIGURES:
            cells.append("%8.3f -> %8.3f" % (before[name], after[name]))
        # Judge the change itself at 1 ps. Rounding each side first flagged a
        # 0.2 ps change that crossed a rounding boundary (release run R11).
        lower = [name for name in ("setup_wns", "hold_wns")
                 if picoseconds(after[name] - before[name]) <= -1
                 and after[name] < FLOORS[name]]
        verdict = "worse " + ",".join(lower) if lower else "ok"
        print("%-6s %-13s %s %s %s %s  %s" % (mode, corner, *cells, verdict))
        for name in lower:
            end = after["setup_end" if name == "setup_wns" else "hold_end"]
            worse.append(f"{mode} {corner} {name} {before[name]:.3f} -> {after[name]:.3f} ns at {end}")

    for error in errors:
        print(f"FAIL {error}")
    for line in worse:
        print(f"FAIL {line}")
    if errors or worse:
        return 1
    print(f"PASS no setup or hold WNS lower after the ECO below {FLOORS['setup_wns']:.2f} ns (setup) "
          f"or {FLOORS['hold_wns']:.2f} ns (hold), {len(rows)} modes and corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
