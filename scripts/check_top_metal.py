#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

SRAM_CELL = re.compile(r"^RM_IHPSG13_1P_512x(32|64)_c2_bm_bist$")


def report(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    return 0 if ok else 1


def layer_numbers(map_file, name):
    numbers = set()
    with open(map_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 4 or line.startswith("#"):
                continue
            if fields[0] == name or (fields[0] == "NAME" and fields[1].startswith(name + "/")):
                numbers.add(int(fields[2]))
    return numbers


def count_shapes(layout, cell, indexes, holders=None):
    total = 0
    for index in indexes:
        walk = cell.begin_shapes_rec(index)
        while not walk.at_end():
            total += 1
            if holders is not None:
                name = layout.cell(walk.cell_index()).name
                holders[name] = holders.get(name, 0) + 1
            walk.next()
    return total


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser(description="No TopMetal2 anywhere in the block's GDS.")
    parser.add_argument("gds")
    parser.add_argument("--map", default=kit)
    args = parser.parse_args()

    failures = 0
    try:
        numbers = layer_numbers(args.map, "TopMetal2")
    except OSError as error:
        numbers = set()
        print(f"info  {error}")
    failures += report(bool(numbers), f"TopMetal2 GDS layer from {args.map}: {sorted(numbers)}")
    if not os.path.isfile(args.gds):
        failures += report(False, f"GDS {args.gds}")
    if failures:
        print(f"CHECK FAIL: {failures}")
        return 1

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    print(f"info  {args.gds}: {layout.cells()} cells, top {', '.join(cell.name for cell in tops)}")
    failures += report(len(tops) == 1, f"one top cell ({len(tops)})")

    # SRAM CONTENTS
    # The macros must be in the GDS in full, or their metal cannot be seen.
    srams = [cell for cell in layout.each_cell() if SRAM_CELL.match(cell.name)]
    for cell in srams:
        shapes = sum(layout.cell(index).shapes(layer).size() for index in [cell.cell_index(), *cell.called_cells()]
                     for layer in layout.layer_indexes())
        failures += report(shapes > 0, f"{cell.name} holds its layout ({shapes} shapes in its cells)")
    placed = {cell.name: sum(1 for _ in cell.each_parent_inst()) for cell in srams}
    failures += report(len(srams) == 2 and sum(placed.values()) == 8,
                       f"8 SRAM instances of 2 masters in the GDS ({placed})")

    # TOPMETAL2
    # Every datatype of the layer counts, texts included.
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers]
    for index in indexes:
        print(f"info  layer {layout.get_info(index)} present")
    holders = {}
    found = sum(count_shapes(layout, top, indexes, holders) for top in tops)
    worst = ", ".join(f"{name} {count}" for name, count in sorted(holders.items(), key=lambda item: -item[1])[:5])
    failures += report(found == 0, f"TopMetal2 shapes in the whole hierarchy, counted per placement: {found}" + (f" ({worst})" if worst else ""))

    if failures:
        print(f"CHECK FAIL: {failures}")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
