#!/usr/bin/env python3
"""Per-file and total line coverage of rtl/ from a verilator_coverage lcov file."""

import argparse
import glob
import os
import sys
from collections import defaultdict


def read_info(path):
    hits = defaultdict(dict)
    source = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.relpath(line[3:])
            elif line.startswith("DA:") and source is not None:
                number, count = line[3:].split(",")[:2]
                lines = hits[source]
                lines[int(number)] = max(lines.get(int(number), 0), int(count))
            elif line == "end_of_record":
                source = None
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage in percent")
    parser.add_argument("--sources", default="rtl", help="folder whose .sv files must all be listed")
    arguments = parser.parse_args()

    hits = read_info(arguments.info)
    rows = []
    for source, lines in sorted(hits.items()):
        if not source.startswith("rtl/"):
            continue
        covered = sum(1 for count in lines.values() if count)
        rows.append((source, covered, len(lines)))
    if not rows:
        print("no rtl/ file in the coverage data")
        return 1

    width = max(len(source) for source, _, _ in rows)
    print(f"{'File':{width}}  Lines  Covered  Percent")
    for source, covered, total in rows:
        print(f"{source:{width}}  {total:5}  {covered:7}  {100 * covered / total:6.1f}")
    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100 * covered / total
    print(f"{'total':{width}}  {total:5}  {covered:7}  {percent:6.1f}")

    # A package, a module of instances only, or a module that nothing instantiates has no coverage point
    counted = {source for source, _, _ in rows}
    absent = sorted(path for path in glob.glob(os.path.join(arguments.sources, "**", "*.sv"), recursive=True)
                    if os.path.relpath(path) not in counted)
    if absent:
        print("no coverage point: " + ", ".join(absent))

    missed = sorted(rows, key=lambda row: row[2] - row[1], reverse=True)[:8]
    print("most lines uncovered: " + ", ".join(f"{source} ({total - covered})" for source, covered, total in missed))
    print(f"{'PASS' if percent >= arguments.minimum else 'FAIL'} line coverage {percent:.1f}% against "
          f"{arguments.minimum:.0f}%")
    return 0 if percent >= arguments.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
