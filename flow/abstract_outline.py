#!/usr/bin/env python3
"""Cuts the notch out of the block's abstract LEF and gives the macro its L outline."""

import argparse
import re
import sys
from decimal import Decimal
from fractions import Fraction


def fail(message):
    sys.exit(f"abstract_outline: {message}")


def die_area(def_path):
    """Die box of a DEF in um, from its header."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                if units is None:
                    fail(f"{def_path} gives DIEAREA before UNITS")
                return [Fraction(value, units) for value in (min(xs), min(ys), max(xs), max(ys))]
            elif words[:1] == ["COMPONENTS"]:
                break
    fail(f"{def_path} has no DIEAREA")


def l_rectangles(box):
    """The L as two boxes: the south half, and the west half of the north one."""
    x0, y0, x1, y1 = box
    notch_x = x0 + (x1 - x0) // 2
    notch_y = y0 + (y1 - y0) // 2
    return [(x0, y0, x1, notch_y), (x0, notch_y, notch_x, y1)]


def clip(rect, pieces):
    clipped = []
    for px0, py0, px1, py1 in pieces:
        x0, y0 = max(rect[0], px0), max(rect[1], py0)
        x1, y1 = min(rect[2], px1), min(rect[3], py1)
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    return clipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the block, for the die area")
    parser.add_argument("lef_in", help="abstract with every used layer blocked over the box")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    text = open(args.lef_in).read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000

    def to_dbu(word):
        value = Fraction(Decimal(word)) * dbu
        if value.denominator != 1:
            fail(f"{word} is off the {1 / dbu} um grid")
        return int(value)

    def to_um(value):
        return format((Decimal(value) / dbu).normalize(), "f")

    # die box and the L in database units
    die = [value * dbu for value in die_area(args.def_path)]
    if any(value.denominator != 1 for value in die):
        fail(f"the die area is off the {1 / dbu} um grid")
    die = [int(value) for value in die]
    pieces = l_rectangles(die)

    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"expected one macro, found {len(macros)}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size or (to_dbu(size.group(1)), to_dbu(size.group(2))) != (die[2] - die[0], die[3] - die[1]):
        fail(f"the macro's SIZE does not match the die area of {args.def_path}")

    # the macro's obstructions, one statement at a time
    match = re.search(r"^([ \t]*)OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", text, re.M | re.S)
    if not match:
        fail("the macro has no OBS section")
    layers = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layers.append((" ".join(words[1:]), []))
        elif words[0] == "RECT" and layers:
            mask = words[1:3] if words[1] == "MASK" else []
            rect = [to_dbu(word) for word in words[1 + len(mask):]]
            if len(rect) != 4:
                fail(f"cannot read '{' '.join(words)}'")
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            layers[-1][1].extend((mask, piece) for piece in clip(rect, pieces))
        else:
            fail(f"'{words[0]}' in OBS is not handled, only LAYER and RECT")

    indent = match.group(1)
    lines = [f"{indent}OBS"]
    for layer, shapes in layers:
        if layer.split()[0] == "OVERLAP" or not shapes:
            continue
        lines.append(f"{indent}  LAYER {layer} ;")
        for mask, rect in shapes:
            lines.append(f"{indent}   RECT {' '.join(mask + [to_um(value) for value in rect])} ;")

    # OVERLAP goes last. OpenROAD's reader stops taking the OBS section at a
    # layer its technology lacks, and the platform's technology LEF has no
    # OVERLAP layer, so a reader without it still gets every obstruction above.
    lines.append(f"{indent}  LAYER OVERLAP ;")
    for rect in pieces:
        lines.append(f"{indent}   RECT {' '.join(to_um(value) for value in rect)} ;")
    lines.append(f"{indent}END\n")

    with open(args.lef_out, "w") as stream:
        stream.write(text[:match.start()] + "\n".join(lines) + text[match.end():])

    notch = (pieces[1][2], pieces[0][3], die[2], die[3])
    kept = sum(1 for layer, shapes in layers if shapes and layer.split()[0] != "OVERLAP")
    print(f"abstract_outline: {macros[0]} cut to the L, notch ({to_um(notch[0])}, {to_um(notch[1])}) "
          f"to ({to_um(notch[2])}, {to_um(notch[3])}) um, obstructions on {kept} layers")


if __name__ == "__main__":
    main()
