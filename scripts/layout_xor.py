#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files, where every layer through M1 must match"""
import argparse
import sys

import klayout.db as db

# ASAP7 GDS numbers of the layers above M1. Any other layer, known or not, counts as frozen.
ABOVE_M1 = {21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
            55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9",
            95: "V9"}
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "nselect",
         13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 29: "V0 label", 100: "boundary",
         101: "comp", 235: "die area"}


def layer_name(layer, datatype):
    return "%s %d/%d" % (ABOVE_M1.get(layer, NAMES.get(layer, "layer")), layer, datatype)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="text report of the per-layer figures")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print("layout_xor: cannot read %s: %s" % (path, error))
            return 1
        if len(layout.top_cells()) != 1:
            print("layout_xor: %s has %d top cells" % (path, len(layout.top_cells())))
            return 1
        layouts.append(layout)
    before, after = layouts
    if before.top_cell().name != after.top_cell().name or before.dbu != after.dbu:
        print("layout_xor: top cell or database unit differs")
        return 1

    # Both layouts in deep mode, so that unchanged cells are compared once and not flattened
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    failed = 0
    um2 = before.dbu * before.dbu
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * um2
        frozen = layer not in ABOVE_M1
        status = "ok"
        if not difference.is_empty():
            status = "FAIL" if frozen else "changed"
            if frozen:
                failed += 1
        box = difference.bbox()
        where = "" if difference.is_empty() else "%.2f %.2f %.2f %.2f" % (
            box.left * before.dbu, box.bottom * before.dbu, box.right * before.dbu, box.top * before.dbu)
        rows.append("%-22s %-7s %12.4f  %6d  %s" % (
            layer_name(layer, datatype), status, area, difference.count(), where))

    header = "%-22s %-7s %12s  %6s  %s" % ("layer", "status", "xor um2", "shapes", "bounding box um")
    text = "\n".join([header] + rows)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if failed:
        print("layout_xor: %d layers at or below M1 differ" % failed)
        return 1
    print("layout_xor: no difference at or below M1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
