import argparse
import os
import re
import sys

from openroad import Design, Tech


def fail(message):
    print(f"FAIL ring pin order: {message}")
    sys.exit(1)


def load(path):
    tech = Tech()
    design = Design(tech)
    if path.endswith(".odb"):
        design.readDb(path)
    elif path.endswith(".def"):
        # A DEF brings no layers of its own, so the kit's technology is read first.
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        tech.readLef(os.path.join(lef, "asap7_tech_1x_201209.lef"))
        design.readDef(path)
    else:
        fail(f"{path} is neither a database nor a DEF")
    if design.getBlock() is None:
        fail(f"{path} holds no design")
    return tech, design


def ring_pins(block, base, edge):
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{base}\[(\d+)\]", bterm.getName())
        if not match:
            continue
        bit = int(match.group(1))
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(shapes) != 1:
            fail(f"{bterm.getName()} has {len(shapes)} pin shapes, expected one")
        box = shapes[0]
        on_edge = box.xMin() == die.xMin() if edge == "west" else box.xMax() == die.xMax()
        if not on_edge:
            fail(f"{bterm.getName()} is not on the {edge} edge")
        pins[bit] = (box.yMin() + box.yMax(), box.getTechLayer().getName())
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="routed database (.odb) or DEF")
    parser.add_argument("table", help="table to write, tab-separated")
    parser.add_argument("--width", type=int, help="ring width that the design must have")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.design):
        fail(f"no file {arguments.design}")

    # The database lives as long as its tech and design objects, so both are kept.
    tech, design = load(arguments.design)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    inputs = ring_pins(block, "ring_in", "west")
    outputs = ring_pins(block, "ring_out", "east")

    # BITS
    width = arguments.width if arguments.width is not None else len(inputs)
    for name, pins in (("ring_in", inputs), ("ring_out", outputs)):
        if sorted(pins) != list(range(width)):
            fail(f"{name} has {len(pins)} placed bits, expected bits 0 to {width - 1}")

    # HEIGHTS
    rows = []
    misses = []
    for bit in range(width):
        (in_y, in_layer), (out_y, out_layer) = inputs[bit], outputs[bit]
        rows.append(f"{bit}\t{in_y / 2 / dbu:.3f}\t{out_y / 2 / dbu:.3f}\t{in_layer}")
        if in_y != out_y or in_layer != out_layer:
            misses.append(f"bit {bit}: ring_in {in_y / 2 / dbu:.3f} um on {in_layer}, "
                          f"ring_out {out_y / 2 / dbu:.3f} um on {out_layer}")
    order = [inputs[bit][0] for bit in range(width)]
    if order != sorted(order):
        misses.append("the bits do not rise with their index")
    if misses:
        for miss in misses[:10]:
            print(f"miss: {miss}")
        fail(f"{len(misses)} of {width} bits not at one height on one layer")

    # A failed check leaves no table behind, so make sees it as not built.
    with open(arguments.table, "w") as handle:
        handle.write("bit\tring_in_y_um\tring_out_y_um\tlayer\n")
        handle.write("\n".join(rows) + "\n")
    low, high = order[0] / 2 / dbu, order[-1] / 2 / dbu
    print(f"PASS ring pin order: {width} bits, ring_in and ring_out at one height each, "
          f"{low:.3f} to {high:.3f} um on {inputs[0][1]}")


main()
