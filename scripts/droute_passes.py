#!/usr/bin/env python3
# ==========================================================================
# droute_passes.py  Pass table of a detailed-route log
# ==========================================================================
"""usage: droute_passes.py LOG

Reads the detailed router's log (-verbose 1) and prints one row a finished
pass: violations, the largest classes, elapsed time and peak memory. A pass
that has started and not ended is shown with its last progress line.
"""
import re
import sys

START = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) (.*) iteration")
SKIP = re.compile(r"\[INFO DRT-0200\] Skipping iteration (\d+)")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
TIMES = re.compile(r"\[INFO DRT-0267\] cpu time = ([\d:]+), elapsed time = ([\d:]+), "
                   r"memory = ([\d.]+) \(MB\), peak = ([\d.]+) \(MB\)")
PROGRESS = re.compile(r"Completing (\d+)% with (\d+) violations")
ELAPSED = re.compile(r"elapsed time = ([\d:]+), memory = ([\d.]+) \(MB\)")


def minutes(text):
    hours, mins, secs = (int(part) for part in text.split(":"))
    return hours * 60 + mins + secs / 60


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    passes = []
    skipped = []
    current = None
    layers = None
    for line in lines:
        match = START.search(line)
        if match:
            current = {"pass": int(match.group(1)), "flow": match.group(2),
                       "classes": {}, "layers": {}}
            passes.append(current)
            layers = None
            continue
        match = SKIP.search(line)
        if match:
            skipped.append(int(match.group(1)))
            continue
        if current is None:
            continue
        match = COUNT.search(line)
        if match and "count" not in current:
            current["count"] = int(match.group(1))
            continue
        if line.startswith("Viol/Layer"):
            layers = line.split()[1:]
            continue
        if layers is not None and "count" in current and "minutes" not in current:
            fields = line.split()
            if len(fields) > len(layers) and all(f.isdigit() for f in fields[-len(layers):]):
                name = " ".join(fields[:-len(layers)])
                values = [int(f) for f in fields[-len(layers):]]
                current["classes"][name] = sum(values)
                for layer, value in zip(layers, values):
                    current["layers"][layer] = current["layers"].get(layer, 0) + value
                continue
        match = TIMES.search(line)
        if match and "count" in current and "minutes" not in current:
            current["minutes"] = minutes(match.group(2))
            current["peak"] = float(match.group(4)) / 1024
            layers = None
            continue
        match = PROGRESS.search(line)
        if match:
            current["progress"] = (int(match.group(1)), int(match.group(2)))
            continue
        match = ELAPSED.search(line)
        if match and "count" not in current:
            current["elapsed"] = minutes(match.group(1))

    if not passes:
        sys.exit(f"{sys.argv[1]}: no pass started")

    print(f"{'Pass':>4} {'Kind':<13} {'Violations':>10} {'Minutes':>8} {'Peak GB':>8}  Largest classes; M2 share")
    total = 0.0
    for entry in passes:
        if "minutes" in entry:
            total += entry["minutes"]
            classes = sorted(entry["classes"].items(), key=lambda item: -item[1])[:4]
            named = ", ".join(f"{name} {value}" for name, value in classes)
            m2 = entry["layers"].get("M2", 0)
            share = f"{100 * m2 / entry['count']:.0f}%" if entry["count"] else "-"
            print(f"{entry['pass']:>4} {entry['flow']:<13} {entry['count']:>10} {entry['minutes']:>8.1f} "
                  f"{entry['peak']:>8.1f}  {named}; M2 {share}")
        else:
            percent, count = entry.get("progress", (0, 0))
            elapsed = entry.get("elapsed", 0.0)
            print(f"{entry['pass']:>4} {entry['flow']:<13} {'running':>10} {elapsed:>8.1f} {'':>8}  "
                  f"{percent}% done with {count} violations")
    print(f"Finished passes: {sum('minutes' in entry for entry in passes)}, {total:.0f} minutes; "
          f"skipped: {len(skipped)}")


if __name__ == "__main__":
    main()
