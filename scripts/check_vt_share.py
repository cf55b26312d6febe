#!/usr/bin/env python3
"""Hold the share of SLVT cells in a placed or routed design to the specification's limit."""

import argparse
import os
import re
import sys

MAX_SLVT_PCT = 28.0

# Taps, fill and decap cells are physical only and carry no logic
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or gate-level Verilog")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"check_vt_share: cannot run: {args.design} is missing")
        return 2
    with open(args.design) as handle:
        text = handle.read()
    masters = masters_from_def(text) if re.search(r"^DESIGN ", text, re.M) else masters_from_verilog(text)
    cells = {}
    for master in masters or []:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not PHYSICAL_ONLY.match(master):
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    total = sum(cells.values())
    if total == 0:
        print(f"check_vt_share: cannot run: no standard cells in {args.design}")
        return 2

    share = 100.0 * cells.get("SL", 0) / total
    print(f"cells {total}: " + ", ".join(f"{flavour}VT {cells.get(flavour, 0)}" for flavour in ("R", "L", "SL"))
          + f"; SLVT {share:.2f}%, limit {MAX_SLVT_PCT}%")
    if share > MAX_SLVT_PCT:
        print(f"FAIL SLVT cells are {share:.2f}% of {total} cells, more than {MAX_SLVT_PCT}%")
        print("check_vt_share: FAIL")
        return 1
    print("check_vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
