#!/usr/bin/env python3
"""Pin table of a derivative outline"""

import argparse
import re
import sys
from decimal import Decimal

SHAPE = re.compile(r"^shape (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
SIZE = re.compile(r"^macro (\S+) size (\S+) (\S+) origin (\S+) (\S+)$")
PIN = re.compile(r"^pin (\S+) direction (\S+) use (\S+)$")
SUPPLIES = ("VDD", "VSS")


def fail(text):
    print(f"pin-table: FAIL, {text}")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    order = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if match := SIZE.match(line):
            size = match.groups()
        elif match := PIN.match(line):
            order.append(match.group(1))
            pins[match.group(1)] = {"line": line, "shapes": []}
        elif match := SHAPE.match(line):
            name = match.group(1)
            if name not in pins:
                fail(f"{path}:{number}: shape of {name} before its pin line")
            pins[name]["shapes"].append(match.groups()[1:])
        else:
            fail(f"{path}:{number}: unread line '{line}'")
    if size is None:
        fail(f"{path}: no macro size line")
    return size, pins, order


# Move each signal pin to the new outline
# West and east pins keep their distance from the north edge, east pins move to the new
# east edge, and south pins keep their place, so every pin keeps its edge and its order.
def move(name, shape, width, height, new_width, new_height):
    layer, x0, y0, x1, y1 = shape[0], *(Decimal(value) for value in shape[1:])
    if x0 == 0:
        edge = "west"
    elif x1 == width:
        edge = "east"
    elif y0 == 0:
        edge = "south"
    elif y1 == height:
        edge = "north"
    else:
        fail(f"{name} lies on no edge of the {width} x {height} outline")
    shift_x = new_width - width if edge == "east" else Decimal(0)
    shift_y = new_height - height if edge in ("west", "east", "north") else Decimal(0)
    if edge == "north":
        fail(f"{name} is on the north edge, which the derivative's plan keeps free of pins")
    moved = (x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y)
    if min(moved) < 0 or moved[2] > new_width or moved[3] > new_height:
        fail(f"{name} falls off the {new_width} x {new_height} outline")
    return edge, (layer, *(f"{value:.3f}" for value in moved))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", help="pin table of the block")
    parser.add_argument("output")
    parser.add_argument("--width", type=Decimal, required=True, help="die width of the derivative, um")
    parser.add_argument("--height", type=Decimal, required=True, help="die height of the derivative, um")
    parser.add_argument("--core", nargs=4, type=Decimal, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core of the derivative, um, for straps drawn from the grid's rule")
    parser.add_argument("--strap-pitch", type=Decimal, default=Decimal("75.6"), help="TopMetal1 strap pitch, um")
    parser.add_argument("--strap-width", type=Decimal, default=Decimal("2.2"), help="TopMetal1 strap width, um")
    parser.add_argument("--strap-overhang", type=Decimal, default=Decimal("0.22"),
                        help="how far a strap passes the core's edges, um")
    parser.add_argument("--supplies", help="extract of the derivative's own abstract, for its straps")
    args = parser.parse_args()
    if bool(args.core) == bool(args.supplies):
        fail("give either --core or --supplies for the supply straps")

    size, pins, order = read_table(args.block)
    width, height = Decimal(size[1]), Decimal(size[2])
    supplies = {}
    if args.supplies:
        supply_size, supply_pins, _ = read_table(args.supplies)
        if (Decimal(supply_size[1]), Decimal(supply_size[2])) != (args.width, args.height):
            fail(f"{args.supplies} is {supply_size[1]} x {supply_size[2]}, not {args.width} x {args.height}")
        for name in SUPPLIES:
            if name not in supply_pins or not supply_pins[name]["shapes"]:
                fail(f"{args.supplies} has no shapes of {name}")
            supplies[name] = supply_pins[name]

    # Draw the straps from the grid's rule
    # TopMetal1 straps alternate VDD and VSS every half pitch from a quarter pitch into the
    # core, and every strap that fits in the core is a supply pin.
    if args.core:
        x0, y0, x1, y1 = args.core
        half = args.strap_width / 2
        for name in SUPPLIES:
            supplies[name] = {"line": pins[name]["line"], "shapes": []}
        centre = x0 + args.strap_pitch / 4
        index = 0
        while centre + half <= x1:
            name = SUPPLIES[index % 2]
            supplies[name]["shapes"].append(("TopMetal1", f"{centre - half:.3f}", f"{y0 - args.strap_overhang:.3f}",
                                             f"{centre + half:.3f}", f"{y1 + args.strap_overhang:.3f}"))
            centre += args.strap_pitch / 2
            index += 1

    counts = {}
    lines = []
    for name in order:
        if name in SUPPLIES:
            if name in supplies:
                lines.append(supplies[name]["line"])
                lines += [f"shape {name} {' '.join(shape)}" for shape in supplies[name]["shapes"]]
            continue
        lines.append(pins[name]["line"])
        for shape in pins[name]["shapes"]:
            edge, moved = move(name, shape, width, height, args.width, args.height)
            counts[edge] = counts.get(edge, 0) + 1
            lines.append(f"shape {name} {' '.join(moved)}")

    command = " ".join(["scripts/pin_table_derive.py", *sys.argv[1:]])
    straps = "with the straps of its own abstract" if args.supplies else "with straps from the grid's rule"
    with open(args.output, "w") as handle:
        handle.write(f"# Pins of the compact derivative, {straps}, generated by {command}\n")
        handle.write(f"macro {size[0]} size {args.width:.3f} {args.height:.3f} origin {size[3]} {size[4]}\n")
        handle.write("\n".join(lines) + "\n")
    straps = ", ".join(f"{len(supplies[name]['shapes'])} {name} straps" for name in SUPPLIES)
    print(f"pin-table: wrote {args.output}, " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
          + f" pins, {straps}")


if __name__ == "__main__":
    main()
