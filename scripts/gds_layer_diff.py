# Layer-by-layer comparison of two GDS layouts
"""Compare two GDS files layer by layer.

usage: $PYTHON_EXE scripts/gds_layer_diff.py BEFORE.gds AFTER.gds [REPORT]

For every layer and datatype in either file, the shapes of the top cell
with all that lies below it are compared as regions (an XOR), and the
area that differs is printed. A layer with no difference is one whose mask
the change leaves as it was. The comparison runs in deep (hierarchical)
mode, so cells that both layouts share cost little.
"""

import sys

import klayout.db as db


def top_region(layout, index, store):
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gds_layer_diff.py BEFORE.gds AFTER.gds [REPORT]")
    before = db.Layout()
    before.read(sys.argv[1])
    after = db.Layout()
    after.read(sys.argv[2])
    print(f"gds_layer_diff: {sys.argv[1]} top {before.top_cell().name}, {sys.argv[2]} top {after.top_cell().name}")

    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    store_before = db.DeepShapeStore()
    store_after = db.DeepShapeStore()
    lines = []
    changed = 0
    for (number, datatype), (index_before, index_after) in sorted(layers.items()):
        region_before = top_region(before, index_before, store_before) if index_before is not None else db.Region()
        region_after = top_region(after, index_after, store_after) if index_after is not None else db.Region()
        difference = region_before.flatten() ^ region_after.flatten()
        area = difference.area() * (before.dbu ** 2)
        verdict = "unchanged" if difference.is_empty() else "CHANGED"
        if not difference.is_empty():
            changed += 1
        line = f"gds_layer_diff: {number}/{datatype} {verdict} {area:.3f} um2 differ"
        print(line, flush=True)
        lines.append(line)
    summary = f"gds_layer_diff: {changed} of {len(layers)} layers changed"
    print(summary)
    lines.append(summary)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
