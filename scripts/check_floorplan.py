#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

PIN_EDGES = [
    ("bm_", "west"),
    ("tlp_", "east"),
    ("fc_", "east"),
    ("cmd_", "north"),
    ("apb_", "north"),
    ("pclk", "north"),
    ("presetn", "north"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("test_mode", "south"),
    ("scan_", "south"),
    ("mbist_", "south"),
]
ALLOWED_ORIENTATIONS = {"N", "FN", "S", "FS"}
PINS_ON_LEFT = {"N", "FS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Plan's rows, west to east, as master and role
NORTH_ROW = [("fakeregfile_128x64", "low"), ("fakeregfile_128x64", "high")] \
    + [("fakeram_256x64", str(index)) for index in range(4)] \
    + [("fakeram7_64x256", str(index)) for index in range(4)]
SOUTH_ROW = [("fakeregfile_64x64", "base"), ("fakeregfile_64x64", "state")] \
    + [("fakeram_256x64", str(index)) for index in range(4, 8)] \
    + [("fakeram7_64x256", str(index)) for index in range(4, 8)]

UTILISATION_RANGE = (47.5, 52.5)
ASPECT_RANGE = (1.5, 1.7)
FLUSH_UM = 0.05
NARROW_CHANNEL_UM = 10.0
CHAIN_COUNT = 16
CHAIN_SPREAD_PCT = 2.0
FIRST_STAGE = r"(u_sync|u_rst_sync|u_prst_sync)\.stage1"


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    """Top-level 'set NAME VALUE' lines of a Tcl settings file, braces kept as text."""
    text = read_text(path)
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    return figures


def read_macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        text = read_text(os.path.join(lef_dir, master + ".lef"))
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not match:
            raise Unreadable(f"no SIZE in {master}.lef")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": [], "pins": [],
              "soft_blockages": [], "rows": [], "nets": section(text, "NETS")}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"].append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "orient": place.group(3) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        })

    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"].append({
            "name": name.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        })

    for match in re.finditer(r"-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES")):
        design["soft_blockages"].append([int(value) / scale for value in match.groups()])
    return design


def layer_range(text):
    match = re.fullmatch(r"(M\d)-(M\d)", text.strip())
    if not match:
        return None
    return LAYERS.index(match.group(1)), LAYERS.index(match.group(2))


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_outline(check, figures, design, sizes, macros):
    core_width = float(figures["core_width_um"])
    core_height = float(figures["core_height_um"])
    synth_area = float(figures["synth_cell_area_um2"])
    macro_area = sum(sizes[macro["master"]][0] * sizes[macro["master"]][1] for macro in macros)
    utilisation = 100 * (synth_area + macro_area) / (core_width * core_height)
    aspect = core_width / core_height
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, "
          f"starting utilisation {utilisation:.1f}% ({synth_area:.0f} + {macro_area:.0f} um2)")
    check.expect(UTILISATION_RANGE[0] <= utilisation <= UTILISATION_RANGE[1],
                 f"starting utilisation {utilisation:.1f}% is outside {UTILISATION_RANGE}")
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"aspect ratio {aspect:.3f} is outside {ASPECT_RANGE}")

    rows = design["rows"]
    if check.expect(rows, "the layout has no rows"):
        row_left = min(row[0] for row in rows)
        row_bottom = min(row[1] for row in rows)
        row_right = max(row[2] for row in rows)
        row_top = max(row[1] for row in rows) + 0.27
        check.expect(abs((row_right - row_left) - core_width) < 1.0 and abs((row_top - row_bottom) - core_height) < 1.0,
                     "the rows do not span the reported core")
        return row_left, row_bottom, row_right, row_top
    return None


def macro_box(macro, sizes):
    width, height = sizes[macro["master"]]
    return macro["x"], macro["y"], macro["x"] + width, macro["y"] + height


def row_role(macro):
    index = re.findall(r"\[(\d+)\]", macro["name"])
    for role in ("low", "high", "base", "state"):
        if role in macro["name"]:
            return role
    return index[-1] if index else ""


def check_macros(check, design, sizes, macros, core):
    left, bottom, right, top = core
    north = sorted((m for m in macros if abs(macro_box(m, sizes)[3] - top) <= FLUSH_UM), key=lambda m: m["x"])
    south = sorted((m for m in macros if abs(macro_box(m, sizes)[1] - bottom) <= FLUSH_UM), key=lambda m: m["x"])

    for macro in macros:
        check.expect(macro["orient"] in ALLOWED_ORIENTATIONS,
                     f"macro {macro['name']} is in orientation {macro['orient']}")
        check.expect(macro["halo"] is not None and min(macro["halo"]) > 0, f"macro {macro['name']} has no halo")

    for name, row, plan, orientations in (("north", north, NORTH_ROW, {"N", "FN"}),
                                          ("south", south, SOUTH_ROW, {"S", "FS"})):
        found = [(macro["master"], row_role(macro)) for macro in row]
        check.expect(found == plan, f"{name} row, west to east, is {found}, not the plan's {plan}")
        for macro in row:
            check.expect(macro["orient"] in orientations,
                         f"{name} row macro {macro['name']} is in orientation {macro['orient']}")

        # Pins face a channel, never another macro's back
        for position, macro in enumerate(row):
            x1, _, x2, _ = macro_box(macro, sizes)
            if macro["orient"] in PINS_ON_LEFT:
                neighbour = macro_box(row[position - 1], sizes)[2] if position > 0 else left
                gap = x1 - neighbour
            else:
                neighbour = macro_box(row[position + 1], sizes)[0] if position + 1 < len(row) else right
                gap = neighbour - x2
            if check.expect(gap >= 4.0, f"macro {macro['name']} faces its pins into a {gap:.2f} um gap"):
                if gap <= NARROW_CHANNEL_UM:
                    channel = (neighbour, x1) if macro["orient"] in PINS_ON_LEFT else (x2, neighbour)
                    covered = any(b[0] <= channel[0] + 0.1 and b[2] >= channel[1] - 0.1
                                  for b in design["soft_blockages"])
                    check.expect(covered, f"narrow channel beside {macro['name']} has no soft blockage")

    others = [m for m in macros if m not in north and m not in south]
    descriptors = [m for m in others if m["master"] == "fakeregfile_64x64"]
    check.expect(len(others) == 1 and len(descriptors) == 1,
                 f"{len(others)} macros are in neither row, the plan has only the descriptor macro there")
    for macro in descriptors:
        x1, y1, x2, y2 = macro_box(macro, sizes)
        check.expect(x1 - left < 20.0 and bottom < y1 and y2 < top,
                     f"descriptor macro {macro['name']} is not at the west end of the centre band")


def expected_edge(name):
    for prefix, edge in PIN_EDGES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return edge
    return None


def pin_edge(pin, die):
    x1, y1, x2, y2 = die
    if abs(pin["x"] - x1) < 1.0:
        return "west"
    if abs(pin["x"] - x2) < 1.0:
        return "east"
    if abs(pin["y"] - y1) < 1.0:
        return "south"
    if abs(pin["y"] - y2) < 1.0:
        return "north"
    return "inside"


def check_pins(check, design, sizes, macros):
    die = design["die"]
    groups = {}
    for pin in design["pins"]:
        edge = expected_edge(pin["name"])
        if not check.expect(edge is not None, f"port {pin['name']} belongs to no interface"):
            continue
        if not check.expect(pin["x"] is not None, f"port {pin['name']} is not placed"):
            continue
        found = pin_edge(pin, die)
        check.expect(found == edge, f"port {pin['name']} is on the {found} edge, not the {edge}")
        check.expect(pin["layer"] in LAYERS[3:7], f"port {pin['name']} is on {pin['layer']}")
        groups.setdefault(pin["name"].split("_")[0], []).append(pin)

    middle = (die[1] + die[3]) / 2
    for prefix in ("bm", "tlp", "fc"):
        pins = groups.get(prefix, [])
        if check.expect(pins, f"no {prefix}_ ports"):
            centre = sum(pin["y"] for pin in pins) / len(pins)
            check.expect(abs(centre - middle) < 0.1 * (die[3] - die[1]),
                         f"{prefix}_ ports are centred at y = {centre:.1f} um, the edge's middle is {middle:.1f}")

    north_macros = [m for m in macros if m["master"] in ("fakeregfile_128x64", "fakeram_256x64")
                    and m["orient"] in ("N", "FN")]
    if check.expect(north_macros, "no context or page-pointer macros in the north row"):
        span = (min(m["x"] for m in north_macros), max(macro_box(m, sizes)[2] for m in north_macros))
        for prefix in ("cmd", "apb"):
            for pin in groups.get(prefix, []):
                check.expect(span[0] - 1 <= pin["x"] <= span[1] + 1,
                             f"port {pin['name']} is not above the context and page-pointer macros")


def read_connections(nets):
    """Pins of each net, and the net of each component pin, from the DEF's NETS section."""
    pins_of = {}
    net_of = {}
    for entry in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)([^+]*)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        pins = [(owner.replace("\\", ""), pin.replace("\\", ""))
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        pins_of[name] = pins
        for pin in pins:
            net_of[pin] = name
    return pins_of, net_of


def trace_chain(start, pins_of, net_of, masters):
    """Scan flops from a scan input, through buffers, to the output port that the chain reaches."""
    flops = []
    net = start
    while net is not None and len(flops) <= len(masters):
        scan_inputs = []
        nets = [net]
        while nets:
            current = nets.pop()
            for owner, pin in pins_of.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    return flops, pin
                master = masters.get(owner, "")
                if pin == "SI" and master.startswith("SDF"):
                    scan_inputs.append(owner)
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    nets.append(net_of.get((owner, "Y")))
        if not scan_inputs:
            return flops, "a net with no scan input"
        if len(scan_inputs) > 1:
            return flops, f"a net with {len(scan_inputs)} scan inputs"
        flops.append(scan_inputs[0])
        net = net_of.get((scan_inputs[0], "QN"))
    return flops, "a loop"


def check_scan(check, design):
    plain = [c for c in design["components"] if re.match(r"(ASYNC_)?DFF", c["master"])]
    scan = [c for c in design["components"] if c["master"].startswith("SDF")]
    print(f"scan flops {len(scan)}, other flops {len(plain)}")
    check.expect(scan, "the design has no scan flops")
    check.expect(not plain, f"{len(plain)} flops have no scan, for example {[c['name'] for c in plain[:3]]}")

    # Chains traced from each scan input
    pins_of, net_of = read_connections(design["nets"])
    masters = {c["name"]: c["master"] for c in design["components"]}
    starts = {pin: net for net, pins in pins_of.items() for owner, pin in pins
              if owner == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin)}
    lengths = []
    chained = {}
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        if not check.expect(port in starts, f"no net on {port}"):
            continue
        flops, end = trace_chain(starts[port], pins_of, net_of, masters)
        if not check.expect(flops, f"{port} reaches no scan flop, the chains are not stitched"):
            continue
        check.expect(end == f"scan_out[{index}]",
                     f"chain {index} from {port} ends at {end} after {len(flops)} scan flops, not at scan_out[{index}]")
        check.expect(not re.search(FIRST_STAGE, flops[-1]),
                     f"chain {index} ends on synchroniser first stage {flops[-1]}")
        lengths.append(len(flops))
        for flop in flops:
            chained[flop] = chained.get(flop, 0) + 1

    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)} (spread {spread:.2f}%)")
        check.expect(spread <= CHAIN_SPREAD_PCT,
                     f"scan chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1f}%, "
                     f"more than {CHAIN_SPREAD_PCT}%")
    missing = [c["name"] for c in scan if c["name"] not in chained]
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, for example {missing[:3]}")
    repeated = [name for name, count in chained.items() if count > 1]
    check.expect(not repeated, f"{len(repeated)} scan flops are on more than one chain")


def check_layers(check, settings, design):
    signal = layer_range(settings.get("signal_layers", ""))
    clock = layer_range(settings.get("clock_layers", ""))
    expected = (LAYERS.index("M2"), LAYERS.index("M7"))
    check.expect(signal == expected, f"signal layers are {settings.get('signal_layers')}, not M2-M7")
    check.expect(clock is not None and clock[0] >= expected[0] and clock[1] <= expected[1],
                 f"clock layers {settings.get('clock_layers')} are not within M2-M7")
    check.expect(not re.search(r"\b(M8|M9)\b", design["nets"]), "a signal net is routed above M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the flow's block settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="figures written by the floorplan stage")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        figures = read_figures(args.floorplan)
        design = read_def(args.def_file)
        masters = sorted({c["master"] for c in design["components"] if c["master"].startswith("fake")})
        sizes = read_macro_sizes(args.lef_dir, masters)
        for key in ("core_width_um", "core_height_um", "synth_cell_area_um2"):
            if key not in figures:
                raise Unreadable(f"{args.floorplan} has no {key}")
    except Unreadable as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    check = Check()
    macros = [c for c in design["components"] if c["master"] in sizes]
    check.expect(len(macros) == 21, f"{len(macros)} macros, the plan has 21")
    core = check_outline(check, figures, design, sizes, macros)
    if core:
        check_macros(check, design, sizes, macros, core)
    check_pins(check, design, sizes, macros)
    check_scan(check, design)
    check_layers(check, settings, design)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
