#!/usr/bin/env python3
#==============================================================================
# clock_switch.py  Clock switch steps for firmware, testbench and documents
#==============================================================================

import argparse
import itertools
import json
import re
import sys
import textwrap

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


class DocumentError(Exception):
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
    spellings = {name: value if isinstance(value, str) else f"0x{value:x}"
                 for name, value in source["values"].items()}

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
    return registers, values, spellings, cycles, failures, switches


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
# Tables of the interface document
#------------------------------------------------------------------------------

# Column widths as laid out in doc/interface.rst, widened where a cell is longer
SWITCH_WIDTHS = (9, 9, 16, 16, 22, 22)
STEP_WIDTHS = (4, 32, 14, 8, 6, 11, 10)
FAILURE_WIDTHS = (4, 22, 60)

MARKER = re.compile(r"^\.\. generated by scripts/clock_switch\.py from (\S+): (\w+) (begin|end)$")


def simple_table(columns, rows):
    wrapped = []
    for row in rows:
        wrapped.append([(textwrap.wrap(cell, width, break_long_words=False, break_on_hyphens=False) or [""])
                        if wrap else [cell]
                        for cell, (_, width, wrap) in zip(row, columns)])
    widths = [max([width, len(heading)] + [len(line) for cells in wrapped for line in cells[column]])
              for column, (heading, width, _) in enumerate(columns)]

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = line(["=" * width for width in widths])
    out = [rule, line([heading for heading, _, _ in columns]), rule]
    for cells in wrapped:
        for depth in range(max(len(lines) for lines in cells)):
            out.append(line([lines[depth] if depth < len(lines) else "" for lines in cells]))
    out.append(rule)
    return out


def cycle_count(count):
    return f"{count} cycle" if count == 1 else f"{count} cycles"


# The document gives one step table for both switches, with the register
# values named new and old, so every switch must write and poll exactly two
# values of each register and otherwise take the same steps.
def roles(switch, rows):
    seen = {}
    for row in rows:
        if row["op"] in ("write", "poll"):
            names = seen.setdefault(row["offset"], [])
            if row["value"] not in names:
                names.append(row["value"])
    for register, names in seen.items():
        if len(names) != 2:
            raise SourceError(f"{switch}: {register} takes {len(names)} values, the document names a new and an old one")
    return {register: dict(zip(names, ("new", "old"))) for register, names in seen.items()}


def step_cells(row, first, spellings, cycles, failures, role):
    op = row["op"]
    cells = [""] * 6
    if op in ("wait_core", "wait_ring"):
        clock, count = cycles[row["cycles"]]
        cells[0] = f"wait {cycle_count(count)} of {clock}"
    elif op == "reset":
        clock, count = cycles[row["cycles"]]
        cells[0] = f"hold ``core_rst_n`` and ``ring_rst_n`` low for {cycle_count(count)} of {clock} (power-on reset)"
    elif op == "fail":
        cells[0] = f"fail with code {failures[row['value']][0]}"
    else:
        cells[0] = op
    if op in ("write", "poll"):
        cells[1] = f"``{row['offset']}``"
        cells[2] = role[row["offset"]][row["value"]]
    if op == "poll":
        bound = row["cycles"] if isinstance(row["cycles"], int) else cycles[row["cycles"]][1]
        if bound == 0:
            cells[0] = "poll, one read"
        cells[3] = spellings[row["mask"]]
        cells[4] = str(bound)
        cells[5] = f"step {row['timeout'] - first}"
    return cells


def document_tables(spellings, cycles, failures, switches):
    steps = None
    switch_rows = []
    for name, (first, rows) in switches.items():
        role = roles(name, rows)
        cells = [[str(index)] + step_cells(row, first, spellings, cycles, failures, role)
                 for index, row in enumerate(rows)]
        if steps is None:
            steps, model, model_registers = cells, name, list(role)
        elif list(role) != model_registers:
            raise SourceError(f"{name}: registers {', '.join(role)} differ from those of {model}")
        else:
            for index, (ours, theirs) in enumerate(itertools.zip_longest(cells, steps)):
                if ours != theirs:
                    raise SourceError(f"{name} step {index} differs from {model} beyond the new and old values, "
                                      "and the document has one step table")

        first_write = next((row for row in rows if row["op"] == "write"), None)
        if first_write is None:
            raise SourceError(f"{name}: no write names the new source")
        source = first_write["value"]
        prefix = first_write["offset"] + "_"
        source = source[len(prefix):] if source.startswith(prefix) else source
        values = [spellings[value] for register in role for value in role[register]]
        switch_rows.append([f"to {source.lower()}", str(first)] + values)

    switch_columns = [("Switch", False), ("First", False)]
    for register in model_registers:
        switch_columns += [(f"``{register}`` new", False), (f"``{register}`` old", False)]
    step_columns = [("Step", False), ("Action", True), ("Register", False), ("Value", False),
                    ("Mask", False), ("Bound", False), ("Time-out", False)]
    failure_columns = [("Code", False), ("Name", False), ("State after the switch", True)]

    def layout(columns, widths):
        return [(heading, widths[index] if index < len(widths) else 0, wrap)
                for index, (heading, wrap) in enumerate(columns)]

    failure_rows = []
    for name, (code, meaning) in sorted(failures.items(), key=lambda item: item[1][0]):
        first_word = meaning.split(" ", 1)[0]
        if "_" not in first_word:
            meaning = meaning[:1].upper() + meaning[1:]
        failure_rows.append([str(code), name, meaning.rstrip(".") + "."])

    return {"switches": simple_table(layout(switch_columns, SWITCH_WIDTHS), switch_rows),
            "steps": simple_table(layout(step_columns, STEP_WIDTHS), steps),
            "failures": simple_table(layout(failure_columns, FAILURE_WIDTHS), failure_rows)}


def write_tables(path, source_path, tables):
    out = []
    for name, lines in tables.items():
        marker = f".. generated by scripts/clock_switch.py from {source_path}: {name}"
        out += [f"{marker} begin", ""] + lines + ["", f"{marker} end", ""]
    with open(path, "w") as file:
        file.write("\n".join(out))


# Only the lines between a begin and an end marker are replaced. The markers
# and everything outside them are kept as they are.
def rewrite(path, text, tables):
    out = []
    inside = None
    written = set()
    for number, line in enumerate(text.split("\n"), 1):
        match = MARKER.match(line)
        if inside is None:
            out.append(line)
            if match:
                name, edge = match.group(2), match.group(3)
                if edge != "begin":
                    raise DocumentError(f"{path} line {number}: end of {name} without its begin")
                if name not in tables:
                    raise DocumentError(f"{path} line {number}: no table is called {name}")
                if name in written:
                    raise DocumentError(f"{path} line {number}: the {name} table is marked twice")
                inside = name
                out += [""] + tables[name] + [""]
        elif match:
            if match.group(2) != inside or match.group(3) != "end":
                raise DocumentError(f"{path} line {number}: the {inside} table is not closed before this marker")
            out.append(line)
            written.add(inside)
            inside = None
    if inside is not None:
        raise DocumentError(f"{path}: the {inside} table has no end marker")
    missing = [name for name in tables if name not in written]
    if missing:
        raise DocumentError(f"{path}: no markers for the tables {', '.join(missing)}")
    return "\n".join(out)


def compare(path, text, expected, source_path):
    for number, (line, wanted) in enumerate(itertools.zip_longest(text.split("\n"), expected.split("\n")), 1):
        if line != wanted:
            print(f"FAIL  {path} line {number} differs from the tables written from {source_path}")
            print(f"  document:  {line if line is not None else '(end of file)'}")
            print(f"  generated: {wanted if wanted is not None else '(end of file)'}")
            return False
    print(f"PASS  {path}: the clock switch tables are those written from {source_path}")
    return True


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the clock switch steps for firmware, testbench and document.")
    parser.add_argument("source", help="switch sequence, JSON")
    parser.add_argument("--header", help="C header to write")
    parser.add_argument("--include", help="SystemVerilog include to write")
    parser.add_argument("--tables", help="reStructuredText tables to write")
    parser.add_argument("--document", help="reStructuredText document whose marked tables are rewritten")
    parser.add_argument("--output", help="write the rewritten document here instead of in place")
    parser.add_argument("--check", action="store_true",
                        help="leave the document as it is and fail unless it holds the tables")
    arguments = parser.parse_args()
    if not (arguments.header or arguments.include or arguments.tables or arguments.document):
        parser.error("nothing to write: give --header, --include, --tables or --document")
    if (arguments.output or arguments.check) and not arguments.document:
        parser.error("--output and --check need --document")

    # In a check every error is a FAIL line, so that the check cannot pass by
    # failing to run.
    def report(message):
        if arguments.check:
            print(f"FAIL  {message}")
        else:
            print(f"clock_switch.py: {message}", file=sys.stderr)
        return 1

    try:
        registers, values, spellings, cycles, failures, switches = read_source(arguments.source)
    except KeyError as error:
        return report(f"{arguments.source}: missing {error}")
    except (OSError, ValueError, SourceError) as error:
        return report(f"{arguments.source}: {error}")
    count = sum(len(rows) for _, rows in switches.values())
    if count > 255:
        return report(f"{count} steps do not fit the 8-bit step index")

    parts = (registers, values, cycles, failures, switches, count)
    if arguments.header:
        write_header(arguments.header, arguments.source, *parts)
    if arguments.include:
        write_include(arguments.include, arguments.source, *parts)
    if not (arguments.tables or arguments.document):
        return 0

    try:
        tables = document_tables(spellings, cycles, failures, switches)
    except SourceError as error:
        return report(f"{arguments.source}: {error}")
    if arguments.tables:
        write_tables(arguments.tables, arguments.source, tables)
    if not arguments.document:
        return 0

    try:
        with open(arguments.document) as file:
            text = file.read()
        expected = rewrite(arguments.document, text, tables)
    except (OSError, DocumentError) as error:
        return report(str(error))
    output = arguments.output or (None if arguments.check else arguments.document)
    if output:
        with open(output, "w") as file:
            file.write(expected)
    if arguments.check and not compare(arguments.document, text, expected, arguments.source):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
