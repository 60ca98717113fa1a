#!/usr/bin/env python3
"""Interface arcs of two layouts' hand-off timing models, side by side.

    scripts/view_arcs_diff.py BEFORE/compare.txt AFTER/compare.txt

Reads the tables that make check-views writes (build/checks/views/
compare.txt) and prints, for each port group, corner and arc of the
functional interfaces, the model's value for the group's worst port on
each layout and the change, in ns. Exits 1 when a table is missing a row
that the other has, or has none.
"""
import re
import sys

ROW = re.compile(r"^(sample bus|record ready|record outputs|APB inputs|APB outputs)\s+(\S+)\s+"
                 r"(setup|hold|clock to output, late|clock to output, early)\s+(\d+)\s+(\S+)\s+"
                 r"(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def load(path):
    rows = {}
    with open(path) as f:
        for line in f:
            m = ROW.match(line)
            if m and (m.group(1), m.group(2), m.group(3)) not in rows:
                rows[(m.group(1), m.group(2), m.group(3))] = float(m.group(7))
    if not rows:
        sys.exit(f"error: no interface rows in {path}")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = load(sys.argv[1]), load(sys.argv[2])
    if set(before) != set(after):
        sys.exit(f"error: the tables differ in rows: {sorted(set(before) ^ set(after))}")
    print("%-15s %-13s %-24s %8s %8s %8s" % ("interface", "corner", "arc", "before", "after", "change"))
    for key in before:
        print("%-15s %-13s %-24s %8.3f %8.3f %+8.3f" % (*key, before[key], after[key], after[key] - before[key]))


if __name__ == "__main__":
    main()
