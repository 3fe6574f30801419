#!/usr/bin/env python3
"""Moves between two flat timing runs: compare_flat.py BASE_DIR CHANGE_DIR [--out FILE] [--pins GLOB,...]"""

import argparse
import fnmatch
import glob
import os
import sys

STEP = 0.001


def fail(text):
    print(f"compare_flat: {text}", file=sys.stderr)
    sys.exit(2)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def read_endpoints(path):
    table = {}
    for fields in read_lines(path):
        if len(fields) != 4:
            fail(f"{path}: cannot read line {' '.join(fields)}")
        check, clock, pin, slack = fields
        table[(check, clock, pin.replace("\\", "").strip("{}"))] = float(slack)
    return table


def read_arrivals(path):
    table = {}
    for fields in read_lines(path):
        if len(fields) != 4:
            fail(f"{path}: cannot read line {' '.join(fields)}")
        table[fields[0].replace("\\", "")] = float(fields[1])
    return table


def read_summary(path):
    table = {}
    for fields in read_lines(path):
        if fields[0] in ("PASS", "MISS") and len(fields) >= 3:
            try:
                table[fields[1]] = float(fields[2])
            except ValueError:
                fail(f"{path}: cannot read figure {' '.join(fields)}")
    if not table:
        fail(f"{path}: no figures")
    return table


def runs(folder):
    names = sorted(os.path.basename(path)[:-len(".summary")] for path in glob.glob(os.path.join(folder, "*.summary")))
    if not names:
        fail(f"no flat timing summary in {folder}")
    return names


def main():
    parser = argparse.ArgumentParser(description="moves between two flat timing runs")
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("--out")
    parser.add_argument("--pins", default="")
    options = parser.parse_args()
    watched = [pattern for pattern in options.pins.split(",") if pattern]

    lines = []
    base_runs = runs(options.base)
    change_runs = runs(options.change)
    if base_runs != change_runs:
        fail(f"the runs differ: {base_runs} against {change_runs}")

    largest_arrival = 0.0
    for run in base_runs:
        lines.append(f"== {run}")

        # Figures
        before = read_summary(os.path.join(options.base, f"{run}.summary"))
        after = read_summary(os.path.join(options.change, f"{run}.summary"))
        for name in sorted(set(before) | set(after)):
            if name not in before or name not in after:
                lines.append(f"figure {name}: only in {'base' if name in before else 'change'}")
                continue
            if abs(after[name] - before[name]) >= STEP:
                lines.append(f"figure {name}: {before[name]:.3f} -> {after[name]:.3f} ({after[name] - before[name]:+.3f})")

        # Endpoints
        before = read_endpoints(os.path.join(options.base, f"{run}.endpoints"))
        after = read_endpoints(os.path.join(options.change, f"{run}.endpoints"))
        moved = []
        for key in sorted(set(before) | set(after)):
            if key not in before or key not in after:
                side, table = ("base", before) if key in before else ("change", after)
                lines.append(f"endpoint {' '.join(key)}: only in {side}, {table[key]:.3f}")
                continue
            delta = after[key] - before[key]
            if abs(delta) >= STEP:
                moved.append((delta, key))
            if any(fnmatch.fnmatch(key[2], pattern) for pattern in watched):
                lines.append(f"watched {key[0]} {key[1]} {key[2]}: {before[key]:.3f} -> {after[key]:.3f}")
        lines.append(f"endpoints moved: {len(moved)} of {len(before)}")
        for delta, key in sorted(moved):
            lines.append(f"  {key[0]:9s} {key[1]:9s} {before[key]:8.3f} -> {after[key]:8.3f} ({delta:+.3f})  {key[2]}")

        # Clock sinks
        for path in sorted(glob.glob(os.path.join(options.base, f"{run}.*.arrivals"))):
            clock = os.path.basename(path)[len(run) + 1:-len(".arrivals")]
            before = read_arrivals(path)
            after = read_arrivals(os.path.join(options.change, f"{run}.{clock}.arrivals"))
            if set(before) != set(after):
                lines.append(f"clock {clock}: the sinks differ ({len(before)} against {len(after)})")
            moved = [(after[pin] - before[pin], pin) for pin in before if pin in after and abs(after[pin] - before[pin]) >= STEP]
            for delta, pin in moved:
                largest_arrival = max(largest_arrival, abs(delta))
            lines.append(f"clock {clock}: {len(moved)} of {len(before)} sinks moved")
            for delta, pin in sorted(moved):
                lines.append(f"  {delta:+.3f} {pin}")

    lines.append(f"largest move of a clock sink: {largest_arrival:.3f} ns")
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
