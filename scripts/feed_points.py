#!/usr/bin/env python3
"""Print the [power] sources of signoff/l3d_slice.toml: the chip's bumps over the die, on M9.

Each rail has bumps at a 50 um pitch, the VSS bumps 25 um from the VDD bumps in x and y, and the VDD array
centred on the die (nukupuu-l3d specification, Power grid and IR drop). Every bump that falls on the die
feeds the grid through a 20 x 20 um pad, so each bump is a set of points on the M9 straps of its net under
that pad: every strap whose centre lies within the pad, at the pad's middle and 9 um above and below it.
The straps follow flow/slice/pdn.tcl: 2.0 um wide at a 6.0 um pitch, their centres 0.5 um (VSS) and
3.5 um (VDD) from the core's left edge.
"""
import math

DIE_W, DIE_H = 467.424, 376.92
CORE_X0 = 2.16
PITCH, OFFSET, PAD = 50.0, 25.0, 20.0
# The first grid of 9 x 6 VDD bumps was centred on the die, and every row and column of it carries on.
X_ORIGIN, Y_ORIGIN = (DIE_W - PITCH * 8) / 2, (DIE_H - PITCH * 5) / 2
STRAP_PITCH = 6.0
STRAP_CENTRE = {"VSS": CORE_X0 + 0.5, "VDD": CORE_X0 + 0.5 + 2.0 + 1.0}


def grid(origin, size):
    first = origin - PITCH * math.floor(origin / PITCH)
    return [first + PITCH * k for k in range(int((size - first) // PITCH) + 1) if first + PITCH * k < size]


def bumps(net):
    shift = OFFSET if net == "VSS" else 0.0
    for y in grid(Y_ORIGIN + shift, DIE_H):
        for x in grid(X_ORIGIN + shift, DIE_W):
            yield x, y


def pad_points(net, x, y):
    first = STRAP_CENTRE[net]
    low = math.ceil((x - PAD / 2 - first) / STRAP_PITCH)
    high = math.floor((x + PAD / 2 - first) / STRAP_PITCH)
    for k in range(low, high + 1):
        strap = first + STRAP_PITCH * k
        if CORE_X0 < strap < DIE_W - CORE_X0:
            for dy in (-9.0, 0.0, 9.0):
                if 0 < y + dy < DIE_H:
                    yield round(strap, 3), round(y + dy, 3)


for net in ("VDD", "VSS"):
    sites = list(bumps(net))
    rows = [", ".join(f'["M9", {px}, {py}]' for px, py in pad_points(net, x, y)) for x, y in sites]
    print(f"# {net}: {len(sites)} bumps")
    print(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
