#!/usr/bin/env python3
"""Figures of rsch's Liberty view of one corner for the integration notes: each clock's insertion
delay (the least of its min_clock_tree_path arc to the greatest of its max_clock_tree_path arc,
rise and fall), and the greatest hold requirement that an input sets after each clock's edge, over
all inputs and over the inputs other than scan_in."""

import argparse
import sys

from compare_views import Unreadable, read_liberty


def arcs(pins, pin, timing_type, related=None):
    return [timing for timing in pins.get(pin, []) if timing.get("timing_type") == timing_type
            and (related is None or timing.get("related_pin") == related)]


def values(timing, where):
    found = [value for table in timing["tables"].values() for value in (table["values"] or [])]
    if not found:
        raise Unreadable(f"{where}: arc without values")
    return found


def figures(pins, clocks):
    rows = []
    for clock in clocks:
        least = [value for timing in arcs(pins, clock, "min_clock_tree_path")
                 for value in values(timing, f"{clock} min_clock_tree_path")]
        greatest = [value for timing in arcs(pins, clock, "max_clock_tree_path")
                    for value in values(timing, f"{clock} max_clock_tree_path")]
        if not least or not greatest:
            raise Unreadable(f"{clock}: the view has no min_clock_tree_path or max_clock_tree_path arc")
        rows.append(f"clock {clock}: insertion {min(least):.1f} to {max(greatest):.1f} ps")
        holds = []
        for pin in pins:
            for timing in arcs(pins, pin, "hold_rising", clock):
                holds.append((max(values(timing, f"{pin} hold_rising {clock}")), pin))
        if not holds:
            raise Unreadable(f"{clock}: the view has no hold_rising arc on any input")
        worst = max(holds)
        rows.append(f"clock {clock}: hold requirement {worst[0]:.1f} ps ({worst[1]}), all inputs")
        functional = [entry for entry in holds if not entry[1].startswith("scan_in")]
        if functional and functional != holds:
            worst = max(functional)
            rows.append(f"clock {clock}: hold requirement {worst[0]:.1f} ps ({worst[1]}), scan_in left out")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the view of one corner")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--cell", default="rsch")
    args = parser.parse_args()
    try:
        pins, _ = read_liberty(args.liberty, args.cell)
        rows = figures(pins, args.clocks)
    except Unreadable as error:
        print(f"view_figures: cannot run: {error}")
        return 2
    print(f"view_figures: {args.liberty}, times in ps")
    for row in rows:
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
