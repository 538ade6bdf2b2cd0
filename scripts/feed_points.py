#!/usr/bin/env python3
"""Print the [power] sources of signoff/l3d_slice.toml: the specification's bump feed points on M9.

Each rail is fed at points under the chip's bumps, at a 50 um pitch for each rail, 9 x 6 points on the
die, with the VSS points 25 um from the VDD points in x and y (nukupuu-l3d specification, Power grid and
IR drop). The VDD array is centred on the die. Each point is moved in x to the centre of the nearest M9
strap of its net, so that it lies on the net's wire. The straps follow flow/slice/pdn.tcl: 2.0 um wide
at a 6.0 um pitch, their centres 0.5 um (VSS) and 3.5 um (VDD) from the core's left edge.
"""
DIE_W, DIE_H = 467.424, 376.92
CORE_X0 = 2.16
PITCH, COLUMNS, ROWS, OFFSET = 50.0, 9, 6, 25.0
STRAP_PITCH = 6.0
STRAP_CENTRE = {"VSS": CORE_X0 + 0.5, "VDD": CORE_X0 + 0.5 + 2.0 + 1.0}


def on_strap(x, net):
    first = STRAP_CENTRE[net]
    return round(first + STRAP_PITCH * round((x - first) / STRAP_PITCH), 3)


def points(net):
    x0 = (DIE_W - PITCH * (COLUMNS - 1)) / 2
    y0 = (DIE_H - PITCH * (ROWS - 1)) / 2
    shift = OFFSET if net == "VSS" else 0.0
    for row in range(ROWS):
        yield [[on_strap(x0 + shift + PITCH * col, net), round(y0 + shift + PITCH * row, 2)]
               for col in range(COLUMNS)]


for net in ("VDD", "VSS"):
    rows = [", ".join(f'["M9", {x}, {y}]' for x, y in row) for row in points(net)]
    print(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
