#!/usr/bin/env python3
"""Reset a gate-level netlist of rsch in a four-state simulation and check that no control output
stays unknown."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import Unrunnable, cell_models, write_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "x_reset_tb.v")
MODELS = os.path.join(ROOT, "rtl", "models")
CYCLES = 150

# The check starts once both resets have passed their synchronisers. The bench releases presetn
# about 26 clk cycles after rst_n, and its two pclk stages take 18 clk cycles more.
SETTLE_CYCLES = 50
COMPILE_SECONDS = 1200
RUN_SECONDS = 1800

# Control outputs, each checked in every cycle or only while its qualifier is high
CONTROL = {
    "bm_ready": (1, None, "west handshake, the buffer manager acts on it"),
    "cmd_ready": (1, None, "north handshake, the front end acts on it"),
    "tlp_valid": (1, None, "east beat strobe, taken by the sink without a ready"),
    "tlp_sop": (1, "tlp_valid", "TLP start marker, meaningful only with tlp_valid"),
    "tlp_eop": (1, "tlp_valid", "TLP end marker, meaningful only with tlp_valid"),
    "cmd_done_valid": (1, None, "tag retire strobe"),
    "apb_pready": (1, None, "APB handshake, ends the transfer"),
    "apb_pslverr": (1, None, "APB response status"),
    "mbist_done": (1, None, "BIST end flag"),
    "mbist_fail": (21, None, "BIST result, one sticky fail flag per macro"),
}

# Data outputs, only reported
DATA = {"tlp_data": 256, "tlp_last_dw": 3, "cmd_done_tag": 7, "apb_prdata": 32, "scan_out": 16}

SINGLE_PORT = ["clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"]
TWO_PORT = ["rclk", "ren_in", "raddr_in", "rdata_out", "wclk", "wen_in", "waddr_in", "wdata_in", "wmask_in"]

# An unknown enable makes the word it may touch unknown, so that X on a macro control is not hidden
SINGLE_PORT_BEHAVIOUR = """\
  wire read_enable = ce_in & ~we_in;
  wire write_enable = ce_in & we_in;

  // A write leaves rd_out as it was
  always @(posedge clk) begin
    if (write_enable === 1'b1)
      memory[addr_in] <= wd_in;
    else if (write_enable !== 1'b0)
      memory[addr_in] <= {{{width}{{1'bx}}}};
    if (read_enable === 1'b1)
      rd_out <= memory[addr_in];
    else if (read_enable !== 1'b0)
      rd_out <= {{{width}{{1'bx}}}};
  end
"""

TWO_PORT_BEHAVIOUR = """\
  // A read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {{{width}{{1'bx}}}};
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= {{{width}{{1'bx}}}};
  end
"""

MACROS = ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")


def macro_model(name):
    """Plain Verilog model of one macro, with the ports and depth of its model in rtl/models and
    memory unknown at power-up."""
    path = os.path.join(MODELS, f"{name}.sv")
    if not os.path.isfile(path):
        raise Unrunnable(f"{path} is missing")
    with open(path) as handle:
        source = handle.read()
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", source, re.M)
    depth = re.search(r"memory\s*\[0:(\d+)\]", source)
    names = [port for _, _, port in ports]
    if names == SINGLE_PORT:
        behaviour = SINGLE_PORT_BEHAVIOUR
    elif names == TWO_PORT:
        behaviour = TWO_PORT_BEHAVIOUR
    else:
        raise Unrunnable(f"{path} has ports {names}, which no generated model covers")
    if not depth:
        raise Unrunnable(f"{path} declares no memory array")

    widths = {port: int(high) + 1 if high else 1 for _, high, port in ports}
    width = widths["rd_out" if "rd_out" in widths else "rdata_out"]
    lines = ["`timescale 1ns/100fs", f"module {name} ({', '.join(names)});"]
    for direction, _, port in ports:
        vector = f" [{widths[port] - 1}:0]" if widths[port] > 1 else ""
        lines.append(f"  {direction}{' reg' if direction == 'output' else ''}{vector} {port};")
    lines.append(f"  reg [{width - 1}:0] memory [0:{depth.group(1)}];")
    lines.append("")
    lines.append(behaviour.format(width=width))
    lines.append("endmodule\n")
    return "\n".join(lines)


def simulate(netlist, models, folder, cycles):
    """Output values after each cycle from the release of reset, and the compile and run times."""
    program = os.path.join(folder, "x_reset.vvp")
    start = time.monotonic()
    result = subprocess.run(["iverilog", "-s", "x_reset_tb", "-o", program, BENCH, netlist, *models],
                            capture_output=True, text=True, timeout=COMPILE_SECONDS)
    if result.returncode != 0:
        raise Unrunnable(f"iverilog failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    compiled = time.monotonic()
    result = subprocess.run(["vvp", "-n", program, f"+cycles={cycles}"],
                            capture_output=True, text=True, timeout=RUN_SECONDS)
    finished = time.monotonic()
    with open(os.path.join(folder, "x_reset.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not lines or lines[-1] != "XRESET DONE":
        raise Unrunnable(f"the simulation did not reach its end:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return parse_trace(lines[:-1], cycles), compiled - start, finished - compiled


def parse_trace(lines, cycles):
    widths = {name: width for name, (width, _, _) in CONTROL.items()}
    widths.update(DATA)
    trace = []
    for line in lines:
        match = re.fullmatch(r"XRESET (\d+)((?: \w+=[01xzXZ]+)+)", line)
        if not match or int(match.group(1)) != len(trace):
            raise Unrunnable(f"unexpected line from the bench: {line[:200]}")
        values = dict(pair.split("=") for pair in match.group(2).split())
        if {name: len(value) for name, value in values.items()} != widths:
            raise Unrunnable(f"cycle {len(trace)} does not give every output at its width")
        trace.append({name: value.lower() for name, value in values.items()})
    if len(trace) != cycles:
        raise Unrunnable(f"the bench printed {len(trace)} of {cycles} cycles")
    return trace


def bit_name(name, width, index):
    return f"{name}[{index}]" if width > 1 else name


def unknown_bits(value):
    """Bit indices of a word as printed, most significant first, that are x or z."""
    return [len(value) - 1 - position for position, digit in enumerate(value) if digit in "xz"]


def check_control(trace, name, width, qualifier):
    """Failures of one control output over the checked cycles, one line per bit."""
    cycles = [cycle for cycle in range(SETTLE_CYCLES, len(trace))
              if qualifier is None or trace[cycle][qualifier] == "1"]
    failures = []
    for index in range(width):
        wrong = [cycle for cycle in cycles if index in unknown_bits(trace[cycle][name])]
        if wrong:
            digit = trace[wrong[0]][name][width - 1 - index]
            failures.append(f"{bit_name(name, width, index)} is {digit} in cycle {wrong[0]} after reset release, "
                            f"unknown in {len(wrong)} of {len(cycles)} checked cycles")
    return failures, len(cycles)


def first_known(trace, name):
    """First cycle from which the output stays known to the end, or None."""
    cycle = len(trace)
    while cycle > 0 and not unknown_bits(trace[cycle - 1][name]):
        cycle -= 1
    return cycle if cycle < len(trace) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database, written out as a netlist first")
    source.add_argument("--netlist", help="gate-level netlist of rsch")
    parser.add_argument("--work", help="folder for the netlist, models and simulation")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="x_reset_"))
        os.makedirs(work, exist_ok=True)
        for path in [args.odb or args.netlist, BENCH]:
            if not os.path.isfile(path):
                raise Unrunnable(f"{path} is missing")
        netlist = write_netlist(os.path.abspath(args.odb), work) if args.odb else args.netlist
        macros = os.path.join(work, "macros.v")
        with open(macros, "w") as handle:
            handle.write("\n".join(macro_model(name) for name in MACROS))
        models = [macros, cell_models(flow_home, work)]
        trace, compile_seconds, run_seconds = simulate(netlist, models, work, CYCLES)
    except (Unrunnable, subprocess.TimeoutExpired, OSError) as error:
        print(f"x_reset_sim: cannot run: {error}")
        return 2

    print(f"x_reset_sim: compiled in {compile_seconds:.0f} s, {CYCLES} clk cycles after reset release "
          f"simulated in {run_seconds:.0f} s, {time.monotonic() - start:.0f} s in all")
    failures = []
    for name, (width, qualifier, _) in CONTROL.items():
        output_failures, checked = check_control(trace, name, width, qualifier)
        failures += output_failures
        known = first_known(trace, name)
        settled = f"known from cycle {known}" if known is not None else "unknown in the last cycle"
        condition = f" with {qualifier} high" if qualifier else ""
        print(f"{name}: {checked} cycles checked{condition}, {settled}")
    for name in DATA:
        count = len(unknown_bits(trace[-1][name]))
        print(f"{name}: {count} of {DATA[name]} bits unknown in the last cycle, not checked")
    for failure in failures:
        print(f"FAIL {failure}")
    checked_cycles = f"cycles {SETTLE_CYCLES} to {CYCLES - 1} after reset release"
    print(f"x_reset_sim: {'FAIL' if failures else 'PASS'} ({len(CONTROL)} control outputs, {checked_cycles})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
