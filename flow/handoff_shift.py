#!/usr/bin/env python3
# =============================================================================
# handoff_shift.py  Timing model arcs moved onto the block's port slack
# =============================================================================
"""Write a copy of the router's Liberty model in which the check and
clock-to-output arcs of each port are moved by the difference between the
model's slack and the block's slack at that port, both timed with zero port
budgets (flow/handoff_ports.tcl). The minimum period of each clock pin is
set to the block's own. The arcs of the untimed ports, and the pulse width
and minimum period arcs of the checkless clock pins, are left out."""

import argparse
import os
import re
import sys


def read_slack(path):
    table = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["port", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]:
            sys.exit(f"FAIL  {path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL  {path} line {number}: {line.strip()!r}")
            figures = {}
            for name, value in zip(header[1:], fields[1:]):
                if value == "-":
                    figures[name] = None
                else:
                    try:
                        figures[name] = float(value)
                    except ValueError:
                        sys.exit(f"FAIL  {path} line {number}: {value!r} is no number")
            table[fields[0]] = figures
    if not table:
        sys.exit(f"FAIL  {path}: no port")
    return table


def corrections(block, model):
    """Amount by which the model reads better than the block, by port, check
    and edge of the port"""
    if set(block) != set(model):
        missing = sorted(set(block) ^ set(model))
        sys.exit(f"FAIL  the two slack tables list different ports, first {missing[0]}")
    result = {}
    for port in block:
        for key in block[port]:
            ours, theirs = model[port][key], block[port][key]
            if (ours is None) != (theirs is None):
                side = "model" if ours is None else "block"
                sys.exit(f"FAIL  {port} {key}: the {side} times no path")
            if ours is not None:
                result[port, key] = ours - theirs
    return result


# Each table of a port's arc and the correction it takes: the checks of an
# input move with the input's edge, the delays of an output with its own
# edge, late arcs by the setup and early arcs by the hold difference.
def table_key(timing_type, early, table):
    edge = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
    if timing_type.startswith("setup_"):
        return f"setup_{edge}", 1.0
    if timing_type.startswith("hold_"):
        return f"hold_{edge}", 1.0
    if timing_type in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
        return (f"hold_{edge}", -1.0) if early else (f"setup_{edge}", 1.0)
    return None, 0.0


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shift_line(line, amount):
    def shifted(quoted):
        return NUMBER.sub(lambda number: f"{float(number.group()) + amount:.2f}", quoted.group())
    return re.sub(r'"[^"]*"', shifted, line)


def read_periods(path):
    periods = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["clock", "minimum_period"]:
            sys.exit(f"FAIL  {path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                periods[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"FAIL  {path} line {number}: {line.strip()!r}")
    if not periods:
        sys.exit(f"FAIL  {path}: no clock")
    return periods


def drop_groups(lines, untimed, checkless):
    """Leave out every timing group of the untimed ports, and the pulse width
    and minimum period groups of the clock pins named checkless."""
    output = []
    removed = {}
    pin = None
    group = []
    depth = 0
    for line in lines:
        stripped = line.strip()
        if depth:
            group.append(line)
            depth += stripped.count("{") - stripped.count("}")
            if depth == 0:
                kind = next((match.group(1) for text in group
                             if (match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", text))), None)
                if pin in untimed or (pin in checkless and kind in ("min_pulse_width", "minimum_period")):
                    removed[pin, kind] = removed.get((pin, kind), 0) + 1
                else:
                    output.extend(group)
                group = []
            continue
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing()") and (pin in untimed or pin in checkless):
            group = [line]
            depth = stripped.count("{") - stripped.count("}")
            continue
        output.append(line)
    return output, removed


def rewrite(lines, moves, clocks, periods):
    output = []
    pin = timing_type = related = table = None
    early = in_values = False
    counts = {}
    done = set()
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        elif stripped.startswith("timing()"):
            timing_type = related = None
            early = False
        elif match := re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped):
            timing_type = match.group(1)
        elif match := re.match(r'related_pin\s*:\s*"([^"]+)"\s*;', stripped):
            related = match.group(1)
        elif stripped.startswith("sdf_cond"):
            early = True
        elif match := re.match(r"(\w+)\s*\((\w+)\)\s*\{", stripped):
            table = match.group(1)
        elif stripped == "}":
            table = None
        if table and stripped.startswith("values("):
            in_values = True
        if in_values and timing_type == "minimum_period" and pin in periods:
            line = re.sub(r'"[^"]*"', f'"{periods[pin]:.3f}"', line)
            done.add((pin, "minimum_period"))
        elif in_values and related in clocks:
            key, sign = table_key(timing_type, early, table)
            if key and (pin, key) in moves:
                line = shift_line(line, sign * moves[pin, key])
                if stripped.startswith("values("):
                    counts[key] = counts.get(key, 0) + 1
                done.add((pin, key))
        if in_values and stripped.endswith(");"):
            in_values = False
        output.append(line)
    return output, counts, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model as the router wrote it")
    parser.add_argument("block", help="port slack of the block")
    parser.add_argument("timed", help="port slack of the model in the trial top")
    parser.add_argument("--clocks", required=True, help="clock pins whose arcs are moved")
    parser.add_argument("--periods", required=True, help="minimum period of the block at each clock pin")
    parser.add_argument("--untimed", default="", help="ports whose arcs are left out")
    parser.add_argument("--checkless", default="",
                        help="clock pins whose pulse width and minimum period arcs are left out")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    moves = corrections(read_slack(arguments.block), read_slack(arguments.timed))
    with open(arguments.model) as file:
        lines = file.read().split("\n")
    if not lines[0].startswith("/*"):
        sys.exit(f"FAIL  {arguments.model}: no comment line to follow")
    clocks = arguments.clocks.split()
    untimed = set(arguments.untimed.split())
    checkless = set(arguments.checkless.split())
    periods = {clock: value for clock, value in read_periods(arguments.periods).items() if clock not in checkless}
    kept, removed = drop_groups(lines[1:], untimed, checkless)
    shifted, counts, done = rewrite(kept, moves, clocks, periods)

    # Each correction must land on an arc of the model
    unused = sorted(set(moves) - done)
    if unused:
        pin, key = unused[0]
        sys.exit(f"FAIL  {len(unused)} corrections found no arc, first {pin} {key}")
    for clock in sorted(periods):
        if (clock, "minimum_period") not in done:
            sys.exit(f"FAIL  the model has no minimum period arc at {clock}")
    ports = set(re.findall(r'^\s*pin\("([^"]+)"\)', "\n".join(lines), re.M))
    for port in sorted((untimed | checkless) - ports):
        sys.exit(f"FAIL  the model has no port {port}")
    for clock in sorted(checkless):
        for kind in ("min_pulse_width", "minimum_period"):
            if (clock, kind) not in removed:
                sys.exit(f"FAIL  the model has no {kind} arc at {clock} to leave out")
    done = {key for key in done if key[1] != "minimum_period"}

    note = ("/* Arcs of the ports corrected onto the block's port slack with its OCV, minimum "
            "periods set to the block's own, and the arcs of the asynchronous resets and the clock "
            "checks of the other source clock left out, by flow/handoff_shift.py: generated, "
            "do not edit. */")
    with open(arguments.output + ".new", "w") as file:
        file.write("\n".join([lines[0], note] + shifted))
    os.replace(arguments.output + ".new", arguments.output)

    largest = max(moves.items(), key=lambda item: abs(item[1]))
    print(f"Model corrected: {len(done)} port checks and edges, "
          + ", ".join(f"{key} {counts[key]} tables" for key in sorted(counts))
          + f"; largest {largest[1]:+.2f} ps at {largest[0][0]} {largest[0][1]}; minimum period "
          + ", ".join(f"{clock} {periods[clock]:.1f} ps" for clock in sorted(periods))
          + "; arcs left out: "
          + (", ".join(f"{pin} {kind} {count}" for (pin, kind), count in sorted(removed.items())) or "none"))


if __name__ == "__main__":
    main()
