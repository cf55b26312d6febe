#!/usr/bin/env python3
"""Map of the cells that an ECO added, drawn over the base layout's macros and cells.

usage: eco_map.py BASE.def FUNCTIONAL.def FINAL.def --lef MACRO.lef ... --out MAP.svg

Macros are dark grey, cells of the base light grey, cells added by the functional ECO red and
cells added by the timing ECO blue. Fill, decap and tap cells are left out.
"""

import argparse
import re
import sys

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_components(path):
    units = 1000
    die = None
    cells = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0 or die is None:
        sys.exit(f"eco_map: no COMPONENTS or DIEAREA in {path}")
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"MACRO (\S+)(.*?)END \1", text, re.S):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("functional")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    die, base = read_components(args.base)
    _, functional = read_components(args.functional)
    _, final = read_components(args.final)
    sizes = read_sizes(args.lef)
    scale = args.scale
    width = die[2] * scale
    height = die[3] * scale

    def box(x, y, w, h, style):
        return (f'<rect x="{x * scale:.1f}" y="{height - (y + h) * scale:.1f}" '
                f'width="{w * scale:.1f}" height="{h * scale:.1f}" {style}/>')

    shapes = [box(0, 0, die[2], die[3], 'fill="white" stroke="black"')]
    counts = {"base": 0, "functional": 0, "timing": 0}
    macros = []
    added = []
    for name, (master, x, y, orient) in final.items():
        if SKIPPED_MASTERS.match(master):
            continue
        if master in sizes and sizes[master][0] > 5:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append(box(x, y, w, h, 'fill="#909090" stroke="black"'))
            continue
        if name in base:
            counts["base"] += 1
            shapes.append(box(x, y, 0.5, 0.27, 'fill="#c8c8c8"'))
        elif name in functional:
            counts["functional"] += 1
            added.append(box(x - 0.6, y - 0.6, 1.5, 1.5, 'fill="#d00000"'))
        else:
            counts["timing"] += 1
            added.append(box(x - 0.6, y - 0.6, 1.5, 1.5, 'fill="#0040e0"'))
    missing = [name for name in base if name not in final and not SKIPPED_MASTERS.match(base[name][0])]
    if missing:
        sys.exit(f"eco_map: {len(missing)} base cells missing from {args.final}, first {missing[0]}")

    with open(args.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        handle.write("\n".join(shapes + macros + added))
        handle.write("\n</svg>\n")
    print(f"eco_map: base {counts['base']}, functional ECO {counts['functional']}, "
          f"timing ECO {counts['timing']} cells")


if __name__ == "__main__":
    main()
