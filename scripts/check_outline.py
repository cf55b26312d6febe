#!/usr/bin/env python3
"""Hold a stage's outline and utilisation to the specification's floorplan targets."""

import argparse
import os
import sys

ASPECT_TARGET = 1.6
ASPECT_TOLERANCE = 0.1
STARTING_UTILISATION_PCT = 50.0
UTILISATION_TOLERANCE_PCT = 2.5
OUTLINE_KEYS = ("die_width_um", "die_height_um", "core_width_um", "core_height_um")


class Unreadable(Exception):
    pass


def read_figures(path, keys):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    missing = [key for key in keys if key not in figures]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    return {key: float(figures[key]) for key in keys}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="figures written by the floorplan stage")
    parser.add_argument("--stage", required=True, help="figures written by a later stage")
    args = parser.parse_args()

    try:
        floorplan = read_figures(args.floorplan, OUTLINE_KEYS + ("core_area_um2", "synth_cell_area_um2", "macro_area_um2"))
        stage = read_figures(args.stage, OUTLINE_KEYS + ("utilisation_pct", "cell_area_um2"))
    except Unreadable as error:
        print(f"check_outline: cannot run: {error}")
        return 2

    failures = []
    width, height = stage["core_width_um"], stage["core_height_um"]
    aspect = width / height
    starting = 100.0 * (floorplan["synth_cell_area_um2"] + floorplan["macro_area_um2"]) / floorplan["core_area_um2"]
    print(f"die {stage['die_width_um']:.3f} x {stage['die_height_um']:.3f} um, core {width:.3f} x {height:.3f} um, "
          f"aspect {aspect:.3f}; starting utilisation {starting:.1f}%, at this stage {stage['utilisation_pct']:.1f}% "
          f"({stage['cell_area_um2']:.0f} um2 of cells)")

    if abs(aspect - ASPECT_TARGET) > ASPECT_TOLERANCE:
        failures.append(f"core aspect ratio {aspect:.3f} is not within {ASPECT_TOLERANCE} of {ASPECT_TARGET}")
    if stage["die_width_um"] <= stage["die_height_um"]:
        failures.append("the long side of the die does not run east-west")
    if abs(starting - STARTING_UTILISATION_PCT) > UTILISATION_TOLERANCE_PCT:
        failures.append(f"starting utilisation {starting:.1f}% is not within {UTILISATION_TOLERANCE_PCT} points "
                        f"of {STARTING_UTILISATION_PCT}%")
    for key in OUTLINE_KEYS:
        if abs(stage[key] - floorplan[key]) > 0.001:
            failures.append(f"{key} is {stage[key]} at this stage and {floorplan[key]} at the floorplan")

    for failure in failures:
        print(f"FAIL {failure}")
    print("check_outline: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
