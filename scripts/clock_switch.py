#!/usr/bin/env python3
#==============================================================================
# clock_switch.py  Firmware header and testbench steps of the clock switch
#==============================================================================

import argparse
import json
import sys

OPS = ("wait_core", "wait_ring", "write", "poll", "reset", "done", "fail")

FIELDS = {
    "wait":  {"cycles"},
    "write": {"register", "value"},
    "poll":  {"register", "mask", "expect", "cycles", "timeout"},
    "reset": {"cycles"},
    "done":  set(),
    "fail":  {"failure"},
}


class SourceError(Exception):
    pass


def number(text, bits, what):
    try:
        value = text if isinstance(text, int) else int(text, 0)
    except (TypeError, ValueError):
        raise SourceError(f"{what}: {text!r} is not a number")
    if value < 0 or value >= 1 << bits:
        raise SourceError(f"{what}: {text!r} does not fit in {bits} bits")
    return value


def lookup(table, name, what):
    if name not in table:
        raise SourceError(f"{what}: unknown name {name!r}")
    return table[name]


#------------------------------------------------------------------------------
# Source
#------------------------------------------------------------------------------

def read_source(path):
    with open(path) as file:
        source = json.load(file)

    registers = {name: number(offset, 16, f"register {name}")
                 for name, offset in source["registers"].items()}
    for name, offset in registers.items():
        if offset % 4:
            raise SourceError(f"register {name}: offset 0x{offset:03x} is not word aligned")

    values = {name: number(value, 32, f"value {name}") for name, value in source["values"].items()}

    cycles = {}
    for name, entry in source["cycles"].items():
        if entry["clock"] not in ("clk_core", "clk_ring"):
            raise SourceError(f"cycles {name}: unknown clock {entry['clock']!r}")
        cycles[name] = (entry["clock"], number(entry["count"], 16, f"cycles {name}"))

    failures = {}
    for name, entry in source["failures"].items():
        code = number(entry["code"], 8, f"failure {name}")
        if code == 0 or code in [known for known, _ in failures.values()]:
            raise SourceError(f"failure {name}: code {code} is 0 or taken")
        failures[name] = (code, entry["meaning"])

    switches = {}
    first = 0
    for name, steps in source["switches"].items():
        switches[name] = (first, read_steps(name, steps, first, registers, values, cycles, failures))
        first += len(steps)
    return registers, values, cycles, failures, switches


def read_steps(switch, steps, first, registers, values, cycles, failures):
    labels = {}
    for index, step in enumerate(steps):
        if "label" in step:
            if step["label"] in labels:
                raise SourceError(f"{switch}: label {step['label']!r} given twice")
            labels[step["label"]] = first + index

    rows = []
    for index, step in enumerate(steps):
        where = f"{switch} step {index}"
        op = step.get("op")
        if op not in FIELDS:
            raise SourceError(f"{where}: unknown op {op!r}")
        if set(step) != FIELDS[op] | {"op"} | ({"label"} & set(step)):
            raise SourceError(f"{where}: a {op} step takes {', '.join(sorted(FIELDS[op])) or 'no fields'}")
        row = {"op": op, "timeout": None, "offset": None, "value": None, "mask": None, "cycles": None}

        if op == "wait" or op == "reset":
            clock, _ = lookup(cycles, step["cycles"], where)
            if op == "wait":
                row["op"] = "wait_core" if clock == "clk_core" else "wait_ring"
            elif clock != "clk_ring":
                raise SourceError(f"{where}: a reset is held for clk_ring cycles")
            row["cycles"] = step["cycles"]
        elif op == "write":
            lookup(registers, step["register"], where)
            lookup(values, step["value"], where)
            row["offset"] = step["register"]
            row["value"] = step["value"]
        elif op == "poll":
            lookup(registers, step["register"], where)
            mask = lookup(values, step["mask"], where)
            expect = lookup(values, step["expect"], where)
            if expect & ~mask:
                raise SourceError(f"{where}: {step['expect']} has bits outside {step['mask']}")
            if isinstance(step["cycles"], int):
                row["cycles"] = number(step["cycles"], 16, where)
            else:
                clock, _ = lookup(cycles, step["cycles"], where)
                if clock != "clk_ring":
                    raise SourceError(f"{where}: a poll is bounded in clk_ring cycles")
                row["cycles"] = step["cycles"]
            row["timeout"] = lookup(labels, step["timeout"], where)
            row["offset"] = step["register"]
            row["mask"] = step["mask"]
            row["value"] = step["expect"]
        elif op == "fail":
            lookup(failures, step["failure"], where)
            row["value"] = step["failure"]
        rows.append(row)

    if not rows or rows[-1]["op"] not in ("done", "fail"):
        raise SourceError(f"{switch}: the last step must be done or fail")
    return rows


#------------------------------------------------------------------------------
# Names in both languages
#------------------------------------------------------------------------------

def constants(prefix, registers, values, cycles, failures, switches, count):
    names = []
    for name, offset in registers.items():
        names.append((f"{prefix}{name}_OFFSET", offset, 16, 3, None))
    for name, value in values.items():
        names.append((f"{prefix}{name}", value, 32, 2, None))
    for name, (clock, count_of) in cycles.items():
        names.append((cycles_name(prefix, name, clock), count_of, 32, 0, None))
    for name, (code, meaning) in failures.items():
        names.append((f"{prefix}CLOCK_FAIL_{name}", code, 32, 0, meaning))
    for code, op in enumerate(OPS):
        names.append((f"{prefix}CLOCK_OP_{op.upper()}", code, 8, 0, None))
    for name, (first, _) in switches.items():
        names.append((f"{prefix}CLOCK_SWITCH_{name}", first, 8, 0, None))
    names.append((f"{prefix}CLOCK_STEP_COUNT", count, 8, 0, None))
    return names


def cycles_name(prefix, name, clock):
    return f"{prefix}CLOCK_{name}_{clock.upper()[4:]}_CYCLES"


def fields(prefix, row, cycles):
    def name_or_zero(key, suffix=""):
        return f"{prefix}{row[key]}{suffix}" if row[key] is not None else "0"

    if row["op"] == "fail":
        value = f"{prefix}CLOCK_FAIL_{row['value']}"
    else:
        value = name_or_zero("value")
    if isinstance(row["cycles"], str):
        steps = cycles_name(prefix, row["cycles"], cycles[row["cycles"]][0])
    else:
        steps = str(row["cycles"] or 0)
    return [f"{prefix}CLOCK_OP_{row['op'].upper()}",
            str(row["timeout"] or 0),
            name_or_zero("offset", "_OFFSET"),
            value,
            name_or_zero("mask"),
            steps]


def table(prefix, switches, cycles):
    lines = []
    for name, (first, rows) in switches.items():
        for index, row in enumerate(rows):
            lines.append((first + index, name if index == 0 else None, fields(prefix, row, cycles)))
    widths = [max(len(cells[column]) for _, _, cells in lines) + 2 for column in range(5)]
    return [(index, switch, "".join((cell + ",").ljust(width) for cell, width in zip(cells, widths)) + cells[5])
            for index, switch, cells in lines]


#------------------------------------------------------------------------------
# C header
#------------------------------------------------------------------------------

def write_header(path, source_path, registers, values, cycles, failures, switches, count):
    names = constants("UPE_", registers, values, cycles, failures, switches, count)
    width = max(len(name) for name, *_ in names)
    rule = "=" * 75
    out = [f"/* {rule}",
           " * upe_clock_switch.h  clk_core source switch for firmware",
           f" * {rule} */",
           "",
           f"/* Generated by scripts/clock_switch.py from {source_path}. Do not edit. */",
           "",
           "#ifndef UPE_CLOCK_SWITCH_H",
           "#define UPE_CLOCK_SWITCH_H",
           "",
           "#include <stdint.h>",
           ""]
    for name, value, _, digits, meaning in names:
        text = f"0x{value:0{digits}x}u" if digits else f"{value}u"
        note = f" /* {meaning} */" if meaning else ""
        out.append(f"#define {name.ljust(width)} {text.ljust(6)}{note}".rstrip())
    out += ["",
            "/* A poll reads until (data & mask) == value. It times out on the first read",
            "   that does not match and whose header was sent cycles or more clk_ring",
            "   cycles after the header of the write before it, and continues at step",
            "   timeout. RESET holds core_rst_n and ring_rst_n low together, which is the",
            "   power-on reset. FAIL ends the switch with the failure code in value. */",
            "struct upe_clock_step {",
            "    uint8_t  op;",
            "    uint8_t  timeout;",
            "    uint16_t offset;",
            "    uint32_t value;",
            "    uint32_t mask;",
            "    uint32_t cycles;",
            "};",
            "",
            "static const struct upe_clock_step upe_clock_steps[UPE_CLOCK_STEP_COUNT] = {"]
    for index, switch, row in table("UPE_", switches, cycles):
        if switch:
            out.append(f"    /* {switch} */")
        out.append(f"    /* {index:2} */ {{ {row} }},")
    out += ["};", "", "#endif", ""]
    with open(path, "w") as file:
        file.write("\n".join(out))


#------------------------------------------------------------------------------
# SystemVerilog include
#------------------------------------------------------------------------------

def write_include(path, source_path, registers, values, cycles, failures, switches, count):
    names = constants("", registers, values, cycles, failures, switches, count)
    width = max(len(name) for name, *_ in names)
    rule = "=" * 76
    out = [f"// {rule}",
           "// clock_switch.svh : clock switch steps driven by the testbench",
           f"// {rule}",
           "",
           f"// Generated by scripts/clock_switch.py from {source_path}. Do not edit.",
           ""]
    for name, value, bits, digits, _ in names:
        kind = f"bit [{bits - 1}:0]"
        text = f"{bits}'h{value:0{digits}x}" if digits else f"{bits}'d{value}"
        out.append(f"localparam {kind.ljust(11)} {name.ljust(width)} = {text};")
    out += ["",
            "typedef struct packed {",
            "  bit [7:0]  op;",
            "  bit [7:0]  timeout;",
            "  bit [15:0] offset;",
            "  bit [31:0] value;",
            "  bit [31:0] mask;",
            "  bit [31:0] cycles;",
            "} clock_step_t;",
            "",
            "localparam clock_step_t CLOCK_STEPS [CLOCK_STEP_COUNT] = '{"]
    rows = table("", switches, cycles)
    for position, (index, switch, row) in enumerate(rows):
        if switch:
            out.append(f"  // {switch}")
        separator = "," if position < len(rows) - 1 else ""
        out.append(f"  /* {index:2} */ '{{{row}}}{separator}")
    out += ["};", ""]
    with open(path, "w") as file:
        file.write("\n".join(out))


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the clock switch steps for firmware and testbench.")
    parser.add_argument("source", help="switch sequence, JSON")
    parser.add_argument("--header", help="C header to write")
    parser.add_argument("--include", help="SystemVerilog include to write")
    arguments = parser.parse_args()
    if not arguments.header and not arguments.include:
        parser.error("nothing to write: give --header, --include or both")

    try:
        registers, values, cycles, failures, switches = read_source(arguments.source)
    except KeyError as error:
        print(f"clock_switch.py: {arguments.source}: missing {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError, SourceError) as error:
        print(f"clock_switch.py: {arguments.source}: {error}", file=sys.stderr)
        return 1
    count = sum(len(rows) for _, rows in switches.values())
    if count > 255:
        print(f"clock_switch.py: {count} steps do not fit the 8-bit step index", file=sys.stderr)
        return 1

    parts = (registers, values, cycles, failures, switches, count)
    if arguments.header:
        write_header(arguments.header, arguments.source, *parts)
    if arguments.include:
        write_include(arguments.include, arguments.source, *parts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
