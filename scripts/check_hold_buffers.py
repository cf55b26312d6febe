#!/usr/bin/env python3
"""Hold the area of the resizer's hold buffers to the specification's share of cell area."""

import argparse
import os
import re
import sys

MAX_HOLD_PCT = 10.0
HOLD_NAME = re.compile(r"^hold\d")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def cell_sizes(lef_dir):
    sizes = {}
    for name in CELL_LEFS:
        text = read_text(os.path.join(lef_dir, name))
        for master, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[master] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        text = read_text(args.def_file)
        sizes = cell_sizes(args.lef_dir)
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{args.def_file} has no components")
    except Unreadable as error:
        print(f"check_hold_buffers: cannot run: {error}")
        return 2

    cell_area = 0.0
    hold_area = 0.0
    holds = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if master not in sizes or PHYSICAL_ONLY.match(master):
            continue
        cell_area += sizes[master]
        if HOLD_NAME.match(name):
            holds += 1
            hold_area += sizes[master]
    if cell_area == 0:
        print(f"check_hold_buffers: cannot run: no standard cells in {args.def_file}")
        return 2

    share = 100.0 * hold_area / cell_area
    print(f"hold buffers {holds}, {hold_area:.1f} of {cell_area:.1f} um2 cell area ({share:.2f}%), "
          f"limit {MAX_HOLD_PCT}%")
    if share >= MAX_HOLD_PCT:
        print(f"FAIL hold buffers take {share:.2f}% of cell area, the limit is under {MAX_HOLD_PCT}%")
        print("check_hold_buffers: FAIL")
        return 1
    print("check_hold_buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
