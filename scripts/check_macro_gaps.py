#!/usr/bin/env python3
"""M4 end-to-end spacing of a GDS, apart from gaps between two shapes of one SRAM abstract

check_macro_gaps.py GDS [--macros PATTERN]

The kit's SRAM abstracts put each M4 signal pin 24 nm from the end of an M4 supply stripe of the same
macro, under the deck's 40 nm rule M4.S.2. Those gaps lie wholly inside the macro, where no route
can change them. Every other pair of facing M4 ends under 40 nm fails.
"""

import argparse
import fnmatch
import sys

import klayout.db as db

M4 = 40
SPACE_UM = 0.040


def m4_region(layout, cell):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == M4 and info.datatype in (0, 251):
            region.insert(cell.begin_shapes_rec(index))
    return region


def end_gaps(region, space):
    # Facing vertical edges (ends of horizontal M4) closer than the rule, as the deck measures them
    gaps = region.space_check(space, False, db.Metrics.Projection)
    return [pair for pair in gaps.each() if pair.first.dx() == 0 and pair.second.dx() == 0]


def pair_key(pair):
    box = pair.bbox()
    return (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--macros", default="fake*")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"macro_gaps: FAIL {arguments.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    space = int(round(SPACE_UM / layout.dbu))

    # Gaps inside each macro, in the top's coordinates
    inside = set()
    macros = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not fnmatch.fnmatch(cell.name, arguments.macros):
            continue
        macros += 1
        own = m4_region(layout, cell)
        own.merge()
        for pair in end_gaps(own, space):
            inside.add(pair_key(pair.transformed(instance.cplx_trans)))
    if not macros:
        print(f"macro_gaps: FAIL no instance of {arguments.macros} in {top.name}")
        return 1

    whole = m4_region(layout, top)
    whole.merge()
    if whole.is_empty():
        print(f"macro_gaps: FAIL no M4 in {top.name}")
        return 1
    gaps = end_gaps(whole, space)
    outside = [pair for pair in gaps if pair_key(pair) not in inside]
    for pair in outside[:20]:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"FAIL M4 ends {box.width() * 1000:.0f} nm apart at {box.left:.3f} {box.bottom:.3f} um")
    kept = len(gaps) - len(outside)
    print(f"macro_gaps: {len(gaps)} M4 end gaps under {SPACE_UM * 1000:.0f} nm, {kept} of them inside one of"
          f" {macros} macros, {len(outside)} elsewhere")
    if outside:
        print("macro_gaps: FAIL")
        return 1
    print("macro_gaps: PASS no M4 end gap under the rule outside the SRAM abstracts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
