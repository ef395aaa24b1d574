#!/usr/bin/env python3
# ==========================================================================
# clock_compare.py  Clock arrivals of two parasitic sources compared
# ==========================================================================
"""usage: clock_compare.py ESTIMATE.tsv EXTRACTED.tsv [LEAVES]

Each file is written by scripts/clock_sinks.tcl on one database. Prints, per
clock, the insertion delay and skew of each source and the spread of the
difference at each sink, then the LEAVES leaf drivers (10 by default) whose
sinks moved most against their clock's mean.
"""
import statistics
import sys


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            pin, clock, arrival, leaf = fields
            try:
                sinks[pin] = (clock, float(arrival), leaf)
            except ValueError:
                sys.exit(f"{path}:{number}: arrival '{arrival}' is not a number")
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    estimate = read_sinks(sys.argv[1])
    extracted = read_sinks(sys.argv[2])
    shown = int(sys.argv[3]) if len(sys.argv) == 4 else 10

    common = sorted(set(estimate) & set(extracted))
    missing = len(estimate) + len(extracted) - 2 * len(common)
    if not common:
        sys.exit("no sink in both files")

    print(f"{len(common)} sinks in both files, {missing} in one only")
    print()
    print(f"{'Clock':<9} {'Sinks':>6} {'Ins est':>8} {'Ins ext':>8} {'Skew est':>9} "
          f"{'Skew ext':>9} {'Diff mean':>10} {'Diff min':>9} {'Diff max':>9}")
    by_clock = {}
    for pin in common:
        clock = estimate[pin][0]
        by_clock.setdefault(clock, []).append(pin)
    mean_of = {}
    for clock in sorted(by_clock):
        pins = by_clock[clock]
        before = [estimate[pin][1] for pin in pins]
        after = [extracted[pin][1] for pin in pins]
        diffs = [b - a for a, b in zip(before, after)]
        mean_of[clock] = statistics.mean(diffs)
        print(f"{clock:<9} {len(pins):>6} {max(before):>8.1f} {max(after):>8.1f} "
              f"{max(before) - min(before):>9.1f} {max(after) - min(after):>9.1f} "
              f"{mean_of[clock]:>10.1f} {min(diffs):>9.1f} {max(diffs):>9.1f}")

    # Leaves whose sinks moved most against their clock's mean
    leaves = {}
    for pin in common:
        clock, before, leaf = estimate[pin]
        leaves.setdefault((clock, leaf), []).append(extracted[pin][1] - before - mean_of[clock])
    ranked = sorted(leaves.items(), key=lambda item: -abs(statistics.mean(item[1])))
    print()
    print(f"{'Clock':<9} {'Leaf driver':<50} {'Sinks':>6} {'Offset':>8}")
    for (clock, leaf), offsets in ranked[:shown]:
        print(f"{clock:<9} {leaf:<50} {len(offsets):>6} {statistics.mean(offsets):>8.1f}")


if __name__ == "__main__":
    main()
