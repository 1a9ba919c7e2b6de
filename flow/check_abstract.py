#!/usr/bin/env python3
"""Reads the block's abstract LEF back with KLayout and holds it to the L outline of its DEF."""

import argparse
import re
import sys
from fractions import Fraction

import klayout.db as kdb

failures = 0


def result(ok, item, detail):
    global failures
    if ok:
        print(f"PASS {item}")
    else:
        print(f"FAIL {item}: {detail}")
        failures += 1


def die_area(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                return [Fraction(value, units) for value in (min(xs), min(ys), max(xs), max(ys))]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise RuntimeError(f"{def_path} has no DIEAREA after its UNITS")


def um(value, dbu):
    return f"{value * dbu:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the block, for the die area")
    parser.add_argument("lef")
    args = parser.parse_args()

    # abstract and die
    layout = kdb.Layout()
    try:
        layout.read(args.lef)
        die = die_area(args.def_path)
    except Exception as error:
        result(False, "abstract read", str(error).splitlines()[0])
        return 1
    macros = [cell for cell in layout.each_cell() if not cell.is_empty()]
    result(len(macros) == 1, "abstract read", f"{len(macros)} macros in {args.lef}")
    if len(macros) != 1:
        return 1
    macro = macros[0]
    dbu = layout.dbu

    # the L from the die box, by the floorplan's rule
    x0, y0, x1, y1 = (int(value / Fraction(str(dbu))) for value in die)
    notch_x = x0 + (x1 - x0) // 2
    notch_y = y0 + (y1 - y0) // 2
    box = kdb.Region(kdb.Box(x0, y0, x1, y1))
    notch = kdb.Region(kdb.Box(notch_x, notch_y, x1, y1))
    outline = box - notch
    print(f"macro {macro.name}, die ({um(x0, dbu)}, {um(y0, dbu)}) to ({um(x1, dbu)}, {um(y1, dbu)}), "
          f"notch ({um(notch_x, dbu)}, {um(notch_y, dbu)}) to ({um(x1, dbu)}, {um(y1, dbu)}) um")

    shapes = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        region = kdb.Region(macro.begin_shapes_rec(index))
        if not region.is_empty():
            shapes[name] = region

    # SIZE and the outline
    size = shapes.get("OUTLINE", kdb.Region())
    result(not size.is_empty() and (size ^ box).is_empty(), "SIZE is the die box", f"SIZE spans {size.bbox()}")

    overlap = shapes.get("OVERLAP.OBS", kdb.Region()).merged()
    for polygon in overlap.each():
        points = " ".join(f"({um(point.x, dbu)}, {um(point.y, dbu)})" for point in polygon.each_point_hull())
        print(f"outline: {points}")
    result(not overlap.is_empty() and (overlap ^ outline).is_empty(), "OVERLAP outline is the L",
           "no OVERLAP obstruction" if overlap.is_empty() else f"{(overlap ^ outline).area() * dbu * dbu:.3f} um2 differ")

    # obstructions by layer, and pin shapes
    print(f"{'layer':<12}{'shapes':>8}{'area um2':>12}{'in notch um2':>14}")
    obstructed = []
    in_notch = []
    outside = []
    for name in sorted(shapes):
        if not name.endswith(".OBS") or name == "OVERLAP.OBS":
            continue
        region = shapes[name]
        layer = name[:-len(".OBS")]
        blocked = (region & notch).area() * dbu * dbu
        print(f"{layer:<12}{region.count():>8}{region.area() * dbu * dbu:>12.1f}{blocked:>14.3f}")
        obstructed.append(layer)
        if blocked:
            in_notch.append(f"{layer} {blocked:.3f} um2")
        if not (region - box).is_empty():
            outside.append(layer)
    result(bool(obstructed), "obstructions present", "no layer is obstructed")
    result(not in_notch, "notch clear of obstructions", ", ".join(in_notch))
    result(not outside, "obstructions inside the box", "outside on " + " ".join(outside))

    pins = kdb.Region()
    for name in shapes:
        if name.endswith(".PIN"):
            pins += shapes[name]
    print(f"pin shapes: {pins.count()}")
    caught = pins & notch
    first = caught.bbox()
    result(caught.is_empty(), "notch clear of pin shapes",
           f"{caught.count()} shapes within ({um(first.left, dbu)}, {um(first.bottom, dbu)}) "
           f"to ({um(first.right, dbu)}, {um(first.top, dbu)}) um")

    if failures:
        print(f"check_abstract: {failures} failed")
        return 1
    print("check_abstract: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
