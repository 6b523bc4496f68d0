#!/usr/bin/env python3
#==============================================================================
# eco_wires.py  Wire prune, splice and held-layer check of a metal ECO
#==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# The router writes each wire from centre to centre, so wires and vias meet
# at exact points, on a wire's centre line or at its end.
# Length of the stub that is left where a cut wire would leave a via alone
# on its layer, so that the via's landing keeps the minimum area
STUB = {"M2": 40, "M3": 40, "M4": 90, "M5": 90}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
HELD_FROM = "M6"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def level(layer):
    return LAYER_ORDER.index(layer)


#------------------------------------------------------------------------------
# DEF nets
#------------------------------------------------------------------------------

def read_def(path):
    """Lines of the file, and for each net of NETS its first and last line."""
    with open(path) as handle:
        lines = handle.readlines()
    nets = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            start = index
        if name is not None and line.rstrip().endswith(";"):
            nets[name] = (start, index)
            name = None
    if not nets:
        fail(f"no NETS section in {path}")
    return lines, nets


def via_layers(lines):
    """Bottom and top layer of every via that the DEF defines."""
    layers = {}
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            break
    else:
        return layers
    name = None
    found = []
    for line in lines[index + 1:]:
        if line.startswith("END VIAS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            found = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers[name] = (words[at + 1], words[at + 3])
        for word in re.findall(r"\b(M[1-9])\b", line):
            found.append(word)
        if line.rstrip().endswith(";") and name and name not in layers and found:
            ordered = sorted(set(found), key=level)
            layers[name] = (ordered[0], ordered[-1])
    return layers


def layers_of_via(name, defined):
    if name in defined:
        return defined[name]
    match = re.match(r"^VIA(\d)(\d)", name)
    if not match:
        fail(f"via {name} has no known layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


class Element:
    """One flat wiring statement: a segment, a via or a patch."""

    def __init__(self, text, defined):
        self.text = text
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = words[0]
        points = []
        rest = []
        position = 1
        while position < len(words):
            if words[position] == "(":
                close = words.index(")", position)
                points.append(words[position + 1:close])
                position = close + 1
            else:
                rest.append(words[position])
                position += 1
        x, y = int(points[0][0]), int(points[0][1])
        if rest[:1] == ["RECT"]:
            self.kind = "patch"
            self.point = (x, y)
            dx1, dy1, dx2, dy2 = (int(value) for value in points[1])
            self.box = (x + dx1, y + dy1, x + dx2, y + dy2)
        elif len(points) == 2 and not rest:
            self.kind = "segment"
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            self.ends = [(x, y), (x2, y2)]
            self.box = (min(x, x2), min(y, y2), max(x, x2), max(y, y2))
        elif len(points) == 1 and len(rest) == 1:
            self.kind = "via"
            self.point = (x, y)
            self.name = rest[0]
            self.bottom, self.top = layers_of_via(rest[0], defined)
        else:
            fail(f"wiring statement not understood: {text}")
        self.alive = True
        self.stub = False

    def shorten(self, keep):
        """Cuts the segment down to a stub at its end keep."""
        (x1, y1), (x2, y2) = keep, [end for end in self.ends if end != keep][0]
        length = STUB[self.layer]
        x2 = x1 + max(-length, min(length, x2 - x1))
        y2 = y1 + max(-length, min(length, y2 - y1))
        self.ends = [(x1, y1), (x2, y2)]
        self.box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        self.text = f"{self.layer} ( {x1} {y1} ) ( {x2} {y2} )"
        self.stub = True

    def layers(self):
        if self.kind == "via":
            return [self.bottom, self.top]
        return [self.layer]

    def highest(self):
        return max(level(layer) for layer in self.layers())

    def covers(self, point, layer):
        x, y = point
        if self.kind == "via":
            if layer not in (self.bottom, self.top):
                return False
            return self.point == (x, y)
        if layer != self.layer:
            return False
        x1, y1, x2, y2 = self.box
        return x1 <= x <= x2 and y1 <= y <= y2

    def contacts(self):
        """(point, layer) where the element must meet another or a pin."""
        if self.kind == "segment":
            return [(end, self.layer) for end in self.ends]
        if self.kind == "via":
            return [(self.point, self.bottom), (self.point, self.top)]
        return [(self.point, self.layer)]


def split_wiring(text):
    """Statements of a net's ROUTED wiring, and the text before it."""
    at = text.find("+ ROUTED")
    if at < 0:
        head = text.rstrip()
        if not head.endswith(";"):
            fail("net statement without its end")
        return head[:-1], []
    head = text[:at]
    body = text[at + len("+ ROUTED"):]
    tail = ""
    semicolon = body.rfind(";")
    if semicolon >= 0:
        body, tail = body[:semicolon], body[semicolon:]
    parts = [part.strip() for part in re.split(r"\bNEW\b", body)]
    if tail.strip() != ";":
        fail("wiring ends in an attribute, which the splice does not keep")
    return head, [part for part in parts if part]


def join_wiring(head, statements):
    head = head.rstrip()
    if not statements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


def net_text(lines, nets, name):
    start, end = nets[name]
    return "".join(lines[start:end + 1])


#------------------------------------------------------------------------------
# Prune
#------------------------------------------------------------------------------

def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def prune(elements, removed_boxes, kept_boxes):
    """Takes out the wiring that led only to pins that left the net."""

    def anchored(point, layer):
        return layer == "M1" and any(inside(point, box) for box in kept_boxes)

    # A patch joins nothing: it only widens the wire or via that it sits on
    def touched(element, point, layer):
        return any(other is not element and other.alive and other.kind != "patch"
                   and other.covers(point, layer) for other in elements)

    start = []
    for box in removed_boxes:
        at_pin = [element for element in elements
                  if element.kind == "via" and element.bottom == "M1" and inside(element.point, box)
                  and not anchored(element.point, "M1")]
        if not at_pin:
            at_pin = [element for element in elements
                      if any(layer in ("M1", "M2") and inside(point, box) and not anchored(point, layer)
                             for point, layer in element.contacts())]
        if not at_pin:
            fail(f"no wire reaches the pin at {box}")
        start += at_pin

    # Wire on a held layer stays even where it leads nowhere now
    taken = []
    stubs = []
    shortened = []
    frontier = list(start)
    for element in start:
        element.alive = False
        taken.append(element)
    while frontier:
        current = frontier.pop()
        for element in elements:
            if not element.alive:
                continue
            if not any(current.covers(point, layer) for point, layer in element.contacts()):
                continue
            loose = [not touched(element, point, layer) and not anchored(point, layer)
                     for point, layer in element.contacts()]
            if element.kind == "patch":
                dangling = loose[0]
            else:
                dangling = any(loose)
            if dangling and element.highest() >= level(HELD_FROM):
                if element not in stubs:
                    stubs.append(element)
            elif dangling:
                element.alive = False
                taken.append(element)
                frontier.append(element)

    # A via that lost the only wire on one of its layers keeps a stub of it
    ends_done = set()
    for element in taken:
        if element.kind != "segment" or element.layer not in STUB:
            continue
        for end in element.ends:
            if (element.layer, end) in ends_done:
                continue
            others = [other for other in elements if other.alive and other.covers(end, element.layer)]
            if others and all(other.kind == "via" for other in others):
                text = element.text
                element.shorten(end)
                element.alive = True
                shortened.append((text, element.text))
                ends_done.add((element.layer, end))
                break
    return [element for element in taken if not element.alive], stubs, shortened


#------------------------------------------------------------------------------
# Commands
#------------------------------------------------------------------------------

def read_changes(path):
    changes = defaultdict(lambda: {"remove": [], "keep": [], "add": []})
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["action", "net", "instance", "pin"]:
            fail(f"{path} has no change table header")
        for line in handle:
            action, net, instance, pin, *box = line.rstrip("\n").split("\t")
            changes[net][action].append((instance, pin, tuple(int(value) for value in box)))
    return changes


def command_prune(arguments):
    lines, nets = read_def(arguments.input)
    defined = via_layers(lines)
    changes = read_changes(arguments.changes)
    report = []
    for net in sorted(changes):
        if not changes[net]["remove"]:
            continue
        if net not in nets:
            fail(f"net {net} is not in {arguments.input}")
        start, end = nets[net]
        head, statements = split_wiring(net_text(lines, nets, net))
        if not statements:
            continue
        elements = [Element(statement, defined) for statement in statements]
        taken, stubs, shortened = prune(elements, [box for _, _, box in changes[net]["remove"]],
                             [box for _, _, box in changes[net]["keep"]])
        for element in taken:
            if element.highest() >= level(HELD_FROM):
                fail(f"the prune of {net} would take {element.text}, on a held layer")
            report.append(f"{net}\ttaken\t{element.text}")
        for element in stubs:
            report.append(f"{net}\theld end\t{element.text}")
        for old, new in shortened:
            report.append(f"{net}\tshortened\t{old} to {new}")
        kept = [element.text for element in elements if element.alive]
        lines[start:end + 1] = [join_wiring(head, kept)] + [""] * (end - start)
        print(f"prune  {net}: {len(taken)} of {len(elements)} statements taken"
              + (f", {len(shortened)} cut to stubs" if shortened else "")
              + (f", {len(stubs)} held statements left without a load" if stubs else ""))
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    with open(arguments.report, "w") as handle:
        handle.write("net\tfate\tstatement\n")
        handle.writelines(line + "\n" for line in report)


def command_splice(arguments):
    lines, nets = read_def(arguments.input)
    routed_lines, routed_nets = read_def(arguments.routed)
    # A net routed whole takes the new wiring in place of its old one
    with open(arguments.nets) as handle:
        kinds = dict(line.split()[:2] for line in handle if line.strip())
    names = sorted(kinds)
    if not names:
        fail(f"no nets listed in {arguments.nets}")
    added = 0
    for net in names:
        if net not in routed_nets:
            fail(f"net {net} was not routed")
        _, new = split_wiring(net_text(routed_lines, routed_nets, net))
        if not new:
            fail(f"net {net} has no wiring after the route")
        defined = via_layers(routed_lines)
        for statement in new:
            element = Element(statement, defined)
            if element.highest() >= level(HELD_FROM):
                fail(f"the route of {net} added {statement}, on a held layer")
        start, end = nets[net]
        head, old = split_wiring(net_text(lines, nets, net))
        if kinds[net] == "whole":
            old = []
        elif kinds[net] != "branch":
            fail(f"net {net} is listed as {kinds[net]}")
        new = [statement for statement in new if statement not in old]
        lines[start:end + 1] = [join_wiring(head, old + new)] + [""] * (end - start)
        added += len(new)
        print(f"splice {net}: {len(new)} statements added to {len(old)}"
              + (", routed whole" if kinds[net] == "whole" else ""))
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"splice: {added} statements on {len(names)} nets")


def held_statements(lines, nets, name, defined):
    """Wires and vias on M6 and above, and wires on M1."""
    _, statements = split_wiring(net_text(lines, nets, name))
    held = []
    for statement in statements:
        element = Element(statement, defined)
        if element.highest() >= level(HELD_FROM) or (element.kind != "via" and element.layer == "M1"):
            held.append(statement)
    return sorted(held)


def command_held(arguments):
    """Every net keeps its wires on M1 and its statements on M6 and above,
    and every net that is not changed keeps all of its text."""
    start_lines, start_nets = read_def(arguments.start)
    final_lines, final_nets = read_def(arguments.final)
    defined = via_layers(start_lines)
    changed = set(read_changes(arguments.changes))
    errors = 0
    for name in start_nets:
        if name not in final_nets:
            print(f"FAIL  net {name} is gone")
            errors += 1
            continue
        if name in changed:
            if held_statements(start_lines, start_nets, name, defined) != \
               held_statements(final_lines, final_nets, name, defined):
                print(f"FAIL  net {name} changed on M1 or on {HELD_FROM} and above")
                errors += 1
        elif net_text(start_lines, start_nets, name) != net_text(final_lines, final_nets, name):
            print(f"FAIL  net {name} changed but is not in the change table")
            errors += 1
    extra = sorted(set(final_nets) - set(start_nets) - changed)
    for name in extra:
        print(f"FAIL  net {name} is new but is not in the change table")
        errors += 1
    if errors:
        print(f"FAIL  {errors} nets break the held layers")
        sys.exit(1)
    print(f"PASS  {len(start_nets)} nets hold their wires on M1 and their wiring on {HELD_FROM} and above, "
          f"{len(start_nets) - len(changed & set(start_nets))} of them all of it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prune")
    command.add_argument("--changes", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("input")
    command.add_argument("output")

    command = commands.add_parser("splice")
    command.add_argument("--nets", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("input")
    command.add_argument("output")

    command = commands.add_parser("held")
    command.add_argument("--changes", required=True)
    command.add_argument("start")
    command.add_argument("final")

    arguments = parser.parse_args()
    {"prune": command_prune, "splice": command_splice, "held": command_held}[arguments.command](arguments)


if __name__ == "__main__":
    main()
