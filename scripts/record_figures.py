#!/usr/bin/env python3
# ==========================================================================
# record_figures.py  Figures of a sign-off run for runs/signoff.csv
# ==========================================================================
"""usage: record_figures.py REPORT_JSON CSV

Writes the figures named in CSV (name,figure,value) again from a sign-off
run's report.json, keeping the list and its order. A figure missing from
the report stops the script, so that no stale value stays recorded.
"""
import csv
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report_path, csv_path = sys.argv[1:]
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    with open(csv_path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    missing = [row["figure"] for row in rows if row["figure"] not in figures]
    if missing:
        sys.exit(f"record_figures.py: not in {report_path}: {', '.join(missing)}")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for row in rows:
            value = figures[row["figure"]]
            if isinstance(value, float):
                value = int(value) if value.is_integer() else float(f"{value:.6g}")
            writer.writerow([row["name"], row["figure"], value])


if __name__ == "__main__":
    main()
