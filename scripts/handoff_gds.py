#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : slice layout merged into the top's GDS
# ============================================================================

import argparse
import sys

import klayout.db as kdb


def fail(message):
    print(f"GDS CHECK FAIL {message}")
    sys.exit(1)


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Check that the top's GDS holds the slice's layout.")
    parser.add_argument("top_gds")
    parser.add_argument("slice_gds")
    parser.add_argument("--top", default="rns_top")
    parser.add_argument("--cell", default="rns_slice")
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()

    top = kdb.Layout()
    top.read(args.top_gds)
    part = kdb.Layout()
    part.read(args.slice_gds)

    # ---------------------------------------------------------------- cells
    top_cell = top.cell(args.top)
    merged = top.cell(args.cell)
    original = part.cell(args.cell)
    if top_cell is None:
        fail(f"no cell {args.top} in {args.top_gds}")
    if merged is None:
        fail(f"no cell {args.cell} in {args.top_gds}")
    if original is None:
        fail(f"no cell {args.cell} in {args.slice_gds}")
    copies = sum(1 for instance in top_cell.each_inst() if instance.cell_index == merged.cell_index())
    if copies != args.copies:
        fail(f"{args.top} places {copies} copies of {args.cell}, not {args.copies}")

    # ---------------------------------------------------------------- contents
    # An abstract left in place of the layout would hold a few pin shapes and
    # no instance, so the merged cell is compared with the slice's own GDS.
    shapes = own_shapes(top, merged)
    instances = merged.child_instances()
    if merged.is_empty() or shapes + instances == 0:
        fail(f"{args.cell} is empty in {args.top_gds}")
    expected = (own_shapes(part, original), original.child_instances(), original.bbox())
    if (shapes, instances, merged.bbox()) != expected:
        fail(f"{args.cell} in {args.top_gds} holds {shapes} shapes and {instances} instances in {merged.bbox()}, "
             f"{args.slice_gds} {expected[0]} and {expected[1]} in {expected[2]}")
    print(f"GDS CHECK PASS {args.cell} in {args.top_gds}: {copies} copies, {shapes} shapes and "
          f"{instances} instances of its own, as in {args.slice_gds}")


if __name__ == "__main__":
    main()
