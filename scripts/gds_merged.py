import sys

import pya


def fail(message):
    print(f"FAIL GDS merge: {message}")
    sys.exit(1)


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def main(path, name, reference, allowed_empty):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in {path}")
    shapes = own_shapes(layout, cell)
    if not shapes and cell.child_instances() == 0:
        fail(f"cell {name} in {path} is empty")

    # The block's cell in the merged file must hold what the block's own GDS holds.
    if reference:
        block = pya.Layout()
        block.read(reference)
        tops = block.top_cells()
        if len(tops) != 1:
            fail(f"{reference} has {len(tops)} top cells")
        expected = own_shapes(block, tops[0])
        if shapes != expected:
            fail(f"cell {name} holds {sum(shapes.values())} shapes on {len(shapes)} layers, "
                 f"{reference} {sum(expected.values())} on {len(expected)}")
        if cell.child_instances() != tops[0].child_instances():
            fail(f"cell {name} has {cell.child_instances()} instances, {reference} {tops[0].child_instances()}")

    # Only the cells named as abstracts may come without layout.
    empty = sorted(other.name for other in layout.each_cell()
                   if other.child_instances() == 0 and not own_shapes(layout, other)
                   and other.name not in allowed_empty)
    if empty:
        fail(f"{len(empty)} empty cells in {path}: {' '.join(empty[:10])}")
    print(f"PASS GDS merge: {name} in {path} holds {sum(shapes.values())} shapes and "
          f"{cell.child_instances()} instances" + (f", as {reference}" if reference else ""))


main(gds, cell, globals().get("reference", ""), globals().get("empty", "").split())
