#!/usr/bin/env python3
"""Hold the memory BIST schedule of the RTL and the plan to the specification's limits."""

import argparse
import os
import re
import sys

MAX_CYCLES = 6000
MAX_ACTIVE = 10
OPERATIONS_PER_WORD = 10

# Idle cycles of a run as the plan counts them
IDLE_BETWEEN_GROUPS = 2
IDLE_AT_EACH_END = 2

# Power of an active macro in mW, from the specification
STAGING_MASTER = "fakeram7_64x256"
STAGING_POWER_MW = 4
OTHER_POWER_MW = 2


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def table_rows(text, first_header):
    """Rows of the first reStructuredText simple table whose header starts with first_header."""
    lines = text.splitlines()
    for start, line in enumerate(lines):
        if line.split()[:1] == [first_header] and start > 0 and lines[start - 1].startswith("===="):
            rule = lines[start - 1]
            columns = [match.span() for match in re.finditer(r"=+", rule)]
            rows = []
            for row in lines[start + 2:]:
                if row.startswith("===="):
                    return rows
                cells = [row[begin:end if index + 1 < len(columns) else None].strip()
                         for index, (begin, end) in enumerate(columns)]
                rows.append(cells)
    raise Unreadable(f"no table headed '{first_header}'")


def read_macros(plan):
    """Master of each BIST flag, from the plan's memory table."""
    masters = {}
    for row in table_rows(plan, "memory"):
        master, flags = row[2], row[-1]
        match = re.fullmatch(r"(\d+)(?: to (\d+))?", flags)
        if not match:
            raise Unreadable(f"memory table row {row[0]} has BIST flag '{flags}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for index in range(first, last + 1):
            masters[index] = master
    return masters


def depth(master):
    match = re.search(r"_(\d+)x\d+$", master)
    if not match:
        raise Unreadable(f"no depth in macro name {master}")
    return int(match.group(1))


def read_groups(mbist):
    """Enable mask and address depth of each group, in the sequencer's order."""
    masks = {name: int(value, 16) for name, value in
             re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s*=\s*\d+'h([0-9a-fA-F_]+)\s*;", mbist)}
    order = re.findall(r"(?:\d+'d(\d+)|default)\s*:\s*bist_en\s*<=\s*(\w+)\s*;", mbist)
    last = re.search(r"last_addr\s*=\s*\(group\s*==\s*\d+'d(\d+)\)\s*\?\s*\d+'d(\d+)\s*:\s*\d+'d(\d+)\s*;", mbist)
    if not order or not last:
        raise Unreadable("no group select or address range in the sequencer")
    groups = []
    for position, (number, name) in enumerate(order):
        if name not in masks:
            raise Unreadable(f"group mask {name} is not defined")
        group = int(number) if number else position
        words = int(last.group(2) if group == int(last.group(1)) else last.group(3)) + 1
        groups.append({"name": name, "mask": masks[name], "words": words})
    return groups


def fail_flags(top):
    """Bits of bist_fail that the top connects to each collar, and the width of mbist_fail."""
    width = re.search(r"output\s+logic\s+\[(\d+):0\]\s+mbist_fail\b", top)
    if not width:
        raise Unreadable("no mbist_fail port on the top")
    bits = []
    for high, low in re.findall(r"\.bist_fail\w*\s*\(\s*bist_fail\[(\d+)(?::(\d+))?\]\s*\)", top):
        bits.extend(range(int(low or high), int(high) + 1))
    return int(width.group(1)) + 1, bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the specification (reStructuredText)")
    parser.add_argument("--mbist", required=True, help="the BIST sequencer's RTL")
    parser.add_argument("--top", required=True, help="the top level's RTL")
    args = parser.parse_args()

    try:
        plan = read_text(args.plan)
        macros = read_macros(plan)
        planned = table_rows(plan, "group")
        groups = read_groups(read_text(args.mbist))
        flag_count, flag_bits = fail_flags(read_text(args.top))
    except Unreadable as error:
        print(f"check_bist_schedule: cannot run: {error}")
        return 2

    failures = []
    covered = {}
    cycles = IDLE_AT_EACH_END * 2 + IDLE_BETWEEN_GROUPS * (len(groups) - 1)
    for number, group in enumerate(groups, start=1):
        members = [index for index in range(group["mask"].bit_length()) if group["mask"] >> index & 1]
        group_cycles = OPERATIONS_PER_WORD * group["words"]
        power = sum(STAGING_POWER_MW if macros.get(index) == STAGING_MASTER else OTHER_POWER_MW
                    for index in members)
        cycles += group_cycles
        print(f"group {number} ({group['name']}): macros {members}, {len(members)} active, "
              f"{group_cycles} cycles, {power} mW")
        if len(members) > MAX_ACTIVE:
            failures.append(f"group {number} has {len(members)} macros active, the limit is {MAX_ACTIVE}")
        for index in members:
            covered[index] = covered.get(index, 0) + 1
            if index not in macros:
                failures.append(f"group {number} enables BIST flag {index}, which no memory has")
            elif depth(macros[index]) > group["words"]:
                failures.append(f"group {number} runs {group['words']} words, macro {index} "
                                f"({macros[index]}) has {depth(macros[index])}")
        if number <= len(planned):
            row = planned[number - 1]
            stated = (int(row[2].replace(",", "")), int(row[3].replace(",", "")), int(row[4].split()[0]))
            if stated != (len(members), group_cycles, power):
                failures.append(f"group {number}: the plan states {stated[0]} active, {stated[1]} cycles, "
                                f"{stated[2]} mW, the RTL gives {len(members)}, {group_cycles}, {power}")
    if len(planned) != len(groups):
        failures.append(f"the plan has {len(planned)} groups, the sequencer {len(groups)}")

    missing = sorted(set(macros) - set(covered))
    if missing:
        failures.append(f"macros {missing} are in no group")
    print(f"schedule: {len(groups)} groups, {cycles} cycles, {len(covered)} of {len(macros)} macros covered")
    if cycles > MAX_CYCLES:
        failures.append(f"the run takes {cycles} cycles, the limit is {MAX_CYCLES}")
    stated_total = re.search(r"the run takes ([\d,]+) cycles", plan)
    if not stated_total or int(stated_total.group(1).replace(",", "")) != cycles:
        failures.append(f"the plan does not state the run's {cycles} cycles")

    # One sticky fail flag per macro
    if flag_count != len(macros):
        failures.append(f"mbist_fail has {flag_count} bits for {len(macros)} macros")
    repeated = sorted({bit for bit in flag_bits if flag_bits.count(bit) > 1})
    unflagged = sorted(set(macros) - set(flag_bits))
    if repeated:
        failures.append(f"fail flags {repeated} are shared by more than one collar")
    if unflagged:
        failures.append(f"macros {unflagged} have no fail flag")

    for failure in failures:
        print(f"FAIL {failure}")
    print("check_bist_schedule: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
