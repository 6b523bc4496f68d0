#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py  Changed cones of a resynthesized netlist
# ==============================================================================
"""Compares the frozen and the resynthesized netlist register by register and
writes the router commands that copy the changed cones into the frozen
layout's netlist.

    eco_cones.py [--changed PREFIX,...] [--ends FILE] FROZEN.v NEW.v LAYOUT.v OUT_DIR LIBERTY...

Registers, clock gates and macros cut the netlists. Their inputs and the
output ports are the ends. An end whose function differs between FROZEN and
NEW, or that only NEW has, is changed. Functions are compared by simulating
every cone on the same random values of the cut points (8,192 patterns at
four densities), and each changed end is confirmed to differ. The checks of
sign-off prove the result, this script only finds the cones.

Each changed end's cone is copied from NEW, gate by gate, until it reaches a
net whose function the layout already has, a cut point or a port. The
layout's gates that then drive nothing are removed.

Random values rarely meet a wide compare, such as a register address, so a
change behind one can look like no change. The ends listed in the file of
--ends (INSTANCE/PIN a line, found different by a proof) are changed too.
Inside the instances named by --changed (those whose RTL the patch touches)
gates are always copied rather than matched to a layout net by their
values, since a net can agree with another on every random value and still
differ.
"""

import gzip
import os
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) or \
               "clock_gating_integrated_cell" in body or "memory" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                end = pin_start
                while depth and end < len(body):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[pin_start:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", body):
                cell["sequential"] = True
                cell.setdefault("buses", {})[bus.group(1)] = bus.group(2)
            cells[name] = cell
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)'", r"(~\1)", text)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()~&|^]|[01]", text)
    output = []
    previous = None
    for token in tokens:
        # juxtaposition is AND in Liberty
        if previous is not None and (previous not in "(~&|^") and (token not in ")&|^"):
            output.append("&")
        if re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise ValueError(f"{token} in {expression}")
            output.append(f"v['{token}']")
        elif token == "1":
            output.append("M")
        elif token == "0":
            output.append("0")
        else:
            output.append(token)
        previous = token if not re.match(r"[A-Za-z_0-9]", token) else "x"
    return eval("lambda v, M: (" + " ".join(output) + ") & M")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                rest = words[1]
                width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest)
                names = width.group(3) if width else rest
                for name in names.split(","):
                    name = clean(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((clean(left), clean(right)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError(f"{path}: unparsed statement {statement[:120]}")
                master = match.group(1)
                name = clean(match.group(2))
                pins = {}
                if master not in cells:
                    # physical cells (fill, decap, taps) connect no signal
                    if re.search(r"\.\w+\s*\(", match.group(3)):
                        raise ValueError(f"{path}: no Liberty for {master} ({name})")
                    continue
                buses = cells[master].get("buses", {})
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)",
                                       match.group(3)):
                    connection = pin.group(2).strip()
                    if connection.startswith("{"):
                        bits = [clean(bit) for bit in self.split_concat(connection[1:-1])]
                        for number, bit in enumerate(reversed(bits)):
                            pins[f"{pin.group(1)}[{number}]"] = bit
                    elif connection:
                        pins[pin.group(1)] = clean(connection)
                for bus, direction in buses.items():
                    for pin_name in pins:
                        if pin_name.startswith(bus + "["):
                            if direction == "output":
                                cells[master]["outputs"].setdefault(pin_name, None)
                            elif pin_name not in cells[master]["inputs"]:
                                cells[master]["inputs"].append(pin_name)
                self.instances[name] = (master, pins)
        self.cells = cells
        self.index()

    @staticmethod
    def split_concat(text):
        parts = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character in " \t\n":
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ",":
                parts.append("".join(current))
                current = []
            else:
                current.append(character)
        parts.append("".join(current))
        return [part for part in parts if part.strip()]

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character in " \t\n":
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
                continue
            if character == ";":
                yield " ".join("".join(current).split())
                current = []
            else:
                current.append(character)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for left, right in self.assigns:
            self.loads[right].append(("=", left))

    def is_cut(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or not any(cell["outputs"].values())


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

WIDTH = 8192
MASK = (1 << WIDTH) - 1
DENSITIES = (0.5, 0.5, 0.875, 0.125)


def leaf_value(key):
    generator = random.Random(key)
    value = 0
    segment = WIDTH // len(DENSITIES)
    for number, density in enumerate(DENSITIES):
        bits = 0
        if density == 0.5:
            bits = generator.getrandbits(segment)
        else:
            for _ in range(3):
                word = generator.getrandbits(segment)
                bits = (bits & word) if density < 0.5 else (bits | word)
                if _ == 0:
                    bits = word
        value |= bits << (number * segment)
    return value


def simulate(netlist, functions):
    values = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = leaf_value("port:" + port)
    pending = {}
    users = defaultdict(list)
    order = []
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if master.startswith("TIEHI"):
            for pin in cell["outputs"]:
                if pin in pins:
                    values[pins[pin]] = MASK
            continue
        if master.startswith("TIELO"):
            for pin in cell["outputs"]:
                if pin in pins:
                    values[pins[pin]] = 0
            continue
        if netlist.is_cut(name):
            for pin in cell["outputs"]:
                if pin in pins:
                    values[pins[pin]] = leaf_value(f"cut:{name}:{pin}")
            continue
        inputs = [pins[pin] for pin in cell["inputs"] if pin in pins]
        pending[name] = len(inputs)
        for net in inputs:
            users[net].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    known = set(values)
    for net in known:
        for name in users.get(net, ()):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        arguments = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            values[pins[pin]] = functions[(master, pin)](arguments, MASK)
            for user in users.get(pins[pin], ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        order.append(name)
    unresolved = [name for name, count in pending.items() if count > 0]
    if unresolved:
        raise ValueError(f"{netlist.path}: {len(unresolved)} gates on a loop or undriven input, "
                         f"first {unresolved[0]}")
    for left, right in netlist.assigns:
        values[left] = values.get(right, 0)
    return values


def ends(netlist):
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_cut(name):
            for pin in netlist.cells[master]["inputs"]:
                if pin in pins:
                    result[(name, pin)] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("", port)] = port
    return result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    arguments = sys.argv[1:]
    prefixes = ()
    proved = []
    while arguments and arguments[0] in ("--changed", "--ends"):
        if arguments[0] == "--changed":
            prefixes = tuple(prefix + "." for prefix in arguments[1].split(",") if prefix)
        else:
            with open(arguments[1]) as handle:
                for line in handle:
                    if line.strip():
                        name, _, pin = line.strip().rpartition("/")
                        proved.append((name, pin))
        arguments = arguments[2:]
    frozen_path, new_path, layout_path, out_dir = arguments[:4]
    cells = read_liberty(arguments[4:])
    functions = {}
    for master, cell in cells.items():
        if cell["sequential"]:
            continue
        for pin, function in cell["outputs"].items():
            if function:
                functions[(master, pin)] = compile_function(function, set(cell["inputs"]))

    frozen = Netlist(frozen_path, cells)
    new = Netlist(new_path, cells)
    layout = Netlist(layout_path, cells)
    frozen_values = simulate(frozen, functions)
    new_values = simulate(new, functions)
    layout_values = simulate(layout, functions)

    # Registers that the layout's flow removed as dead are not compared. If
    # the new netlist reads one, it is added again with its cone.
    absent = {name for name in frozen.instances
              if frozen.is_cut(name) and name not in layout.instances}

    # Ends compared between the frozen and the new netlist
    frozen_ends = ends(frozen)
    new_ends = ends(new)
    clock_pins = {"CLK"}
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[1] in clock_pins or key[0] in absent:
            continue
        if key[0] and key[0] not in frozen.instances:
            continue
        if key not in frozen_ends or new_values.get(net, 0) != frozen_values.get(frozen_ends[key], 0):
            changed.append(key)
    # Ends that the proof found different
    for key in proved:
        if key not in new_ends:
            raise SystemExit(f"proved end {key[0]}/{key[1]} is not in {new_path}")
    by_proof = [key for key in proved if key not in changed]
    changed = sorted(set(changed) | set(proved))
    removed = sorted(name for name in frozen.instances
                     if frozen.is_cut(name) and name not in new.instances)
    if removed:
        raise SystemExit(f"registers removed by the change, not handled: {removed[:5]}")

    # The layout's ends must equal the frozen netlist's. Scan outputs are
    # tied low in synthesis and driven by the chains in the layout.
    layout_ends = ends(layout)
    mismatched = [key for key, net in frozen_ends.items()
                  if key[1] not in clock_pins and key in layout_ends
                  and not key[1].startswith("scan_out[")
                  and layout_values.get(layout_ends[key], 0) != frozen_values.get(net, 0)]
    if mismatched:
        raise SystemExit(f"layout netlist differs from the frozen netlist at {len(mismatched)} ends, "
                         f"first {mismatched[0]}")

    # Functions the layout already has, on nets that carry no clock
    clock_nets = set()
    for name, (master, pins) in layout.instances.items():
        if "CLK" in pins:
            clock_nets.add(pins["CLK"])
    for name, (master, pins) in layout.instances.items():
        if master.startswith(("BUF", "INV", "CKINV", "HB")) and any(
                net in clock_nets for pin, net in pins.items() if pin in cells[master]["outputs"]):
            for pin, net in pins.items():
                clock_nets.add(net)
    available = {}
    for net, value in layout_values.items():
        if net in clock_nets or net not in layout.driver:
            continue
        ones = bin(value).count("1")
        if ones < 64 or WIDTH - ones < 64:
            continue
        if value not in available or len(net) < len(available[value]):
            available[value] = net

    # Copy of each changed cone
    copies = {}
    new_cells = []
    new_nets = []

    def layout_net(net):
        """The layout net that carries NEW's net, copying gates as needed."""
        if net in copies:
            return copies[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"undriven net {net} in {new_path}")
        name, pin = driver
        if name == "":
            # an input port reaches the layout's logic through its buffer
            buffers = [load for load in layout.loads.get(net, ())
                       if load[0] not in ("", "=") and layout.instances[load[0]][0].startswith("BUF")]
            if buffers:
                buffer_master, buffer_pins = layout.instances[buffers[0][0]]
                outputs = [buffer_pins[p] for p in cells[buffer_master]["outputs"] if p in buffer_pins]
                copies[net] = outputs[0]
            else:
                copies[net] = net
            return copies[net]
        master, pins = new.instances[name]
        if new.is_cut(name):
            if name in layout.instances:
                layout_pins = layout.instances[name][1]
                if pin not in layout_pins:
                    raise SystemExit(f"{name}/{pin} not connected in the layout")
                copies[net] = layout_pins[pin]
            else:
                copies[net] = f"eco1_{len(new_nets)}"
                new_nets.append((copies[net], f"{name}/{pin}"))
                if name not in added_registers:
                    added_registers.append(name)
                    queue.append(name)
            return copies[net]
        value = new_values.get(net, 0)
        if master.startswith(("TIEHI", "TIELO")) or value not in available or \
                (prefixes and name.startswith(prefixes)):
            output = f"eco1_{len(new_nets)}"
            copies[net] = output
            new_nets.append((output, net))
            connections = {}
            for input_pin in cells[master]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = layout_net(pins[input_pin])
            connections[pin] = output
            new_cells.append((f"eco1_{name.replace('.', '_').replace('$', '_')}_{len(new_cells)}",
                              master, connections, name))
            return output
        copies[net] = available[value]
        return copies[net]

    # Registers that only the new netlist has, and those that the layout lost
    added_registers = sorted({key[0] for key in new_ends
                              if key[0] and key[0] not in frozen.instances})
    queue = list(added_registers)
    reconnect = []
    for key in changed:
        name, pin = key
        if name == "":
            raise SystemExit(f"output port {pin} changes, not handled")
        reconnect.append((name, pin, layout_net(new_ends[key])))
    while queue:
        register = queue.pop(0)
        register_pins = new.instances[register][1]
        for pin in new.cells[new.instances[register][0]]["inputs"]:
            if pin in register_pins and pin not in clock_pins:
                reconnect.append((register, pin, layout_net(register_pins[pin])))
    added = [(register, "D") for register in added_registers]

    # Clock gate in front of each added register
    def clock_gate(register):
        net = new.instances[register][1]["CLK"]
        while True:
            driver = new.driver.get(net)
            if driver is None or driver[0] == "":
                return ""
            master, pins = new.instances[driver[0]]
            if new.is_cut(driver[0]):
                return driver[0]
            inputs = [pins[p] for p in new.cells[master]["inputs"] if p in pins]
            if len(inputs) != 1:
                return driver[0]
            net = inputs[0]

    # Gates of the layout that drive nothing once the ends are moved
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    dead = []
    for name, pin, target in reconnect:
        if name in layout.instances:
            old = layout.instances[name][1].get(pin)
            if old is not None:
                load_count[old] -= 1
    for _, _, connections, _ in new_cells:
        pass
    used_by_copy = set()
    for _, master, connections, _ in new_cells:
        for input_pin in cells[master]["inputs"]:
            if input_pin in connections:
                used_by_copy.add(connections[input_pin])
    for _, _, target in reconnect:
        used_by_copy.add(target)
    work = [net for net, count in load_count.items() if count == 0]
    removed_cells = set()
    while work:
        net = work.pop()
        if net in used_by_copy or load_count.get(net, 0) > 0:
            continue
        driver = layout.driver.get(net)
        if not driver or driver[0] in ("", "=") or driver[0] in removed_cells:
            continue
        name = driver[0]
        if layout.is_cut(name):
            continue
        master, pins = layout.instances[name]
        outputs = [pins[p] for p in cells[master]["outputs"] if p in pins]
        if any(load_count.get(o, 0) > 0 or o in used_by_copy for o in outputs):
            continue
        removed_cells.add(name)
        dead.append(name)
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                load_count[pins[input_pin]] -= 1
                if load_count[pins[input_pin]] == 0:
                    work.append(pins[input_pin])

    # Report and commands
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "cones.txt"), "w") as report:
        report.write(f"frozen   {frozen_path}\nnew      {new_path}\nlayout   {layout_path}\n")
        report.write(f"ends compared        {len(new_ends)}\n")
        report.write(f"ends changed         {len(changed)}, {len(by_proof)} of them by the proof alone\n")
        report.write(f"registers added      {len(added)}\n")
        report.write(f"cells copied         {len(new_cells)}\n")
        report.write(f"cells removed        {len(dead)}\n")
        for key in changed:
            report.write(f"changed  {key[0]}/{key[1]}\n")
        for key in added:
            report.write(f"added    {key[0]}/{key[1]}\n")
        for cell_name, master, connections, source in new_cells:
            report.write(f"copied   {cell_name} {master} from {source}\n")
        for name in sorted(dead):
            report.write(f"removed  {name} {layout.instances[name][0]}\n")
    with open(os.path.join(out_dir, "cones.tcl"), "w") as script:
        script.write("# Written by scripts/eco_cones.py\n")
        for net, source in new_nets:
            script.write(f"eco_net {net} {{{source}}}\n")
        for register in added_registers:
            master = new.instances[register][0]
            output = copies.get(new.instances[register][1].get("QN", ""), "")
            script.write(f"eco_register {{{register}}} {master} {{{clock_gate(register)}}} "
                         f"{{{output}}}\n")
        for cell_name, master, connections, source in new_cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            script.write(f"eco_cell {{{cell_name}}} {master} {{{pairs}}}\n")
        for name, pin, target in reconnect:
            script.write(f"eco_connect {{{name}}} {pin} {{{target}}}\n")
        for name in sorted(dead):
            script.write(f"eco_remove {{{name}}}\n")
    print(f"ends changed {len(changed)}, registers added {len(added)}, "
          f"cells copied {len(new_cells)}, cells removed {len(dead)}")


if __name__ == "__main__":
    main()
