#!/usr/bin/env python3
"""Shift random words through every scan chain of a gate-level netlist and check each scan_out."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.v")
FLAVOURS = ("R", "L", "SL")
CHAIN_COUNT = 16
PATTERN_CYCLES = 200
BUILD_JOBS = 4

# Clock to output of every flop and latch, so that flops behind clock gates or clock buffers
# take their neighbour's old value in a simulation without delays
OUTPUT_DELAY_NS = 0.05


class Unrunnable(Exception):
    pass


def cell_models(flow_home, folder):
    """The kit's RVT cell models, copied once for each threshold flavour that a netlist may use."""
    source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v")))
    if not files:
        raise Unrunnable(f"no cell models in {source}")
    text = ""
    for path in files:
        with open(path) as handle:
            text += handle.read() + "\n"
    text = re.sub(r"^(\s*buf\s*)\((QN?,)", rf"\1#{OUTPUT_DELAY_NS} (\2", text, flags=re.M)

    primitives = "\n".join(re.findall(r"^primitive\b.*?^endprimitive", text, re.M | re.S))
    cells = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.M | re.S)
    models = [primitives]
    for flavour in FLAVOURS:
        models.append(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(models))
    return path


def read_chains(path):
    """Chain index, length and inversions from the stitching summary."""
    if not os.path.isfile(path):
        raise Unrunnable(f"{path} is missing")
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)", line)
            if match:
                index, scan_in, scan_out, length, inversions = (int(value) for value in match.groups())
                if not scan_in == scan_out == index:
                    raise Unrunnable(f"chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
                chains[index] = (length, inversions)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise Unrunnable(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def write_netlist(odb, folder):
    """The netlist of a database, without taps, fill and decap cells."""
    path = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {path}\n")
    result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(path):
        raise Unrunnable(f"openroad could not write the netlist: {result.stdout[-2000:]}{result.stderr[-2000:]}")
    return path


def simulate(netlist, models, folder, cycles, seed):
    # The run is under a thousand cycles, so unoptimised C++ is quicker overall
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/10ps", "--top-module", "scan_shift_tb", "--Mdir", objects,
               "-o", "scan_shift", "--build-jobs", str(BUILD_JOBS),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               BENCH, netlist, *models]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    if result.returncode != 0:
        raise Unrunnable(f"verilator failed:\n{result.stderr[-3000:]}")
    result = subprocess.run([os.path.join(objects, "scan_shift"), f"+cycles={cycles}", f"+seed={seed}"],
                            capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        raise Unrunnable(f"the simulation failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    trace = []
    for line in result.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) (\S+) (\S+)$", line)
        if match:
            trace.append((match.group(2), match.group(3)))
    if len(trace) != cycles:
        raise Unrunnable(f"the bench printed {len(trace)} of {cycles} cycles")
    return trace


def bit(word, index):
    """Bit of a binary word as the bench prints it, or None where it is unknown."""
    value = word[len(word) - 1 - index]
    return int(value) if value in "01" else None


def check_chain(trace, index, length, inversions):
    """Failures of one chain: scan_out must show scan_in, inverted once per inversion, after
    exactly length shifts, in every cycle from the first one that can."""
    parity = inversions % 2
    wrong = []
    for cycle in range(length - 1, len(trace)):
        expected = bit(trace[cycle - length + 1][0], index) ^ parity
        if bit(trace[cycle][1], index) != expected:
            wrong.append(cycle)
    if not wrong:
        return None

    # The latency and parity that the output does show, to help find the fault
    seen = "no shifted copy of scan_in"
    for delay in range(1, len(trace) - PATTERN_CYCLES // 2):
        for flip in (0, 1):
            if all(bit(trace[cycle][1], index) == bit(trace[cycle - delay + 1][0], index) ^ flip
                   for cycle in range(delay - 1, len(trace))):
                seen = f"scan_in after {delay} shifts, {'inverted' if flip else 'not inverted'}"
                break
        else:
            continue
        break
    return (f"chain {index}: {len(wrong)} of {len(trace) - length + 1} cycles wrong from cycle {wrong[0]}, "
            f"expected scan_in after {length} shifts, {'inverted' if parity else 'not inverted'}; "
            f"scan_out shows {seen}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database, written out as a netlist first")
    source.add_argument("--netlist", help="gate-level netlist of rsch")
    parser.add_argument("--chains", required=True, help="chain summary written by the stitching")
    parser.add_argument("--work", help="folder for the netlist, models and simulation")
    parser.add_argument("--macro-models", nargs="*",
                        default=[os.path.join(ROOT, "rtl", "models", "rsch_fault_pkg.sv")]
                        + sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "fake*.sv"))))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Unrunnable("FLOW_HOME is not set")
        chains = read_chains(args.chains)
        work = args.work or tempfile.mkdtemp(prefix="scan_shift_")
        os.makedirs(work, exist_ok=True)
        for path in [args.odb or args.netlist, *args.macro_models]:
            if not os.path.isfile(path):
                raise Unrunnable(f"{path} is missing")
        netlist = write_netlist(os.path.abspath(args.odb), work) if args.odb else args.netlist
        models = [cell_models(flow_home, work), *args.macro_models]
        cycles = max(length for length, _ in chains.values()) + PATTERN_CYCLES
        trace = simulate(netlist, models, work, cycles, args.seed)
    except (Unrunnable, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_shift_sim: cannot run: {error}")
        return 2

    failures = []
    for index, (length, inversions) in sorted(chains.items()):
        failure = check_chain(trace, index, length, inversions)
        if failure:
            failures.append(failure)
        else:
            print(f"chain {index}: {length} shifts, {inversions} inversions, "
                  f"{len(trace) - length + 1} cycles checked")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan_shift_sim: {'FAIL' if failures else 'PASS'} ({CHAIN_COUNT - len(failures)} of {CHAIN_COUNT} chains)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
