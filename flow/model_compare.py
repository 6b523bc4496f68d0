#!/usr/bin/env python3
# =============================================================================
# model_compare.py  Timing models and port slack compared by group
# =============================================================================
"""Two comparisons for the diagnosis of the timing models.

arcs A.lib B.lib
    Counts the tables of each arc type, by kind of pin, that are equal,
    differ, or stand in one model only, between two models of the same
    block, such as models written with and without derates.
ports BLOCK.tsv BARE.tsv MODEL.tsv
    Slack of the model at each port (flow/handoff_ports.tcl) against the
    block with and without derates, by port group, direction and check."""

import argparse
import collections
import re
import statistics
import sys

GROUPS = (("ingress", "s_axis_"), ("egress", "m_axis_"), ("refill", "refill_"), ("ring", "ring_"))
OUTPUTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tdata", "m_axis_tkeep", "m_axis_tlast",
           "m_axis_tuser", "refill_ready", "refill_rsp_", "ring_out_")


def tables(path):
    """Table text by pin, arc type, related pin, late or early, table name"""
    found = {}
    pin = kind = related = table = None
    early = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if match := re.match(r'pin\("([^"]+)"\)', text):
                pin = match.group(1)
            elif text.startswith("timing()"):
                kind = related = None
                early = False
            elif match := re.match(r"timing_type\s*:\s*(\w+)", text):
                kind = match.group(1)
            elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', text):
                related = match.group(1)
            elif text.startswith("sdf_cond"):
                early = True
            elif pin and kind and (match := re.match(r"(\w+)\s*\((\w+)\)\s*\{", text)):
                table = (pin, kind, related, "early" if early else "late", match.group(1))
                found[table] = ""
            elif text == "}":
                table = None
            elif table:
                found[table] += text
    if not found:
        sys.exit(f"FAIL  {path}: no timing table")
    return found


def pin_class(pin):
    if pin.startswith(("scan_in", "scan_out")):
        return "scan"
    if pin.startswith("clk_"):
        return pin
    if pin.endswith("_rst_n"):
        return "reset"
    return "interface"


def compare_arcs(first, second):
    one, two = tables(first), tables(second)
    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for key in set(one) | set(two):
        pin, kind, related, side, table = key
        row = counts[pin_class(pin), kind, side, table]
        if key not in two:
            row[2] += 1
        elif key not in one:
            row[3] += 1
        else:
            row[one[key] != two[key]] += 1
    print(f"{'Pins':10} {'Arc type':22} {'Side':6} {'Table':17} {'Same':>6} {'Changed':>8} {'Only A':>7} {'Only B':>7}")
    for (pins, kind, side, table), (same, changed, first_only, second_only) in sorted(counts.items()):
        print(f"{pins:10} {kind:22} {side:6} {table:17} {same:6} {changed:8} {first_only:7} {second_only:7}")


def slack(path):
    result = {}
    with open(path) as file:
        header = file.readline().split()
        for line in file:
            fields = line.rstrip("\n").split("\t")
            result[fields[0]] = dict(zip(header[1:], fields[1:]))
    if not result:
        sys.exit(f"FAIL  {path}: no port")
    return result


def compare_ports(block_path, bare_path, model_path):
    block, bare, model = slack(block_path), slack(bare_path), slack(model_path)
    rows = collections.defaultdict(list)
    for port, figures in model.items():
        group = next((name for name, prefix in GROUPS if port.startswith(prefix)), None)
        if group is None or port not in block or port not in bare:
            sys.exit(f"FAIL  port {port} is not in every table")
        direction = "output" if port.startswith(OUTPUTS) else "input"
        for key, value in figures.items():
            if "-" in (value, block[port][key], bare[port][key]):
                continue
            check = key.split("_")[0]
            rows[group, direction, check].append(
                (float(value) - float(block[port][key]), float(value) - float(bare[port][key])))
    print(f"{'Group':8} {'Ports':7} {'Check':6} {'Figures':>7}   "
          f"{'model - block, derates':>26}   {'model - block, none':>26}")
    print(f"{'':31} {'min':>8} {'median':>8} {'max':>8}   {'min':>8} {'median':>8} {'max':>8}")
    for (group, direction, check), pairs in sorted(rows.items()):
        derated = [pair[0] for pair in pairs]
        plain = [pair[1] for pair in pairs]
        print(f"{group:8} {direction:7} {check:6} {len(pairs):7}   "
              f"{min(derated):8.1f} {statistics.median(derated):8.1f} {max(derated):8.1f}   "
              f"{min(plain):8.1f} {statistics.median(plain):8.1f} {max(plain):8.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("first")
    arcs.add_argument("second")
    ports = commands.add_parser("ports")
    ports.add_argument("block")
    ports.add_argument("bare")
    ports.add_argument("model")
    arguments = parser.parse_args()
    if arguments.command == "arcs":
        compare_arcs(arguments.first, arguments.second)
    else:
        compare_ports(arguments.block, arguments.bare, arguments.model)


if __name__ == "__main__":
    main()
