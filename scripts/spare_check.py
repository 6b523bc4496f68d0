#!/usr/bin/env python3
#==============================================================================
# spare_check.py  Spare clusters, revision ties and reach of a layout
#==============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Cells of a full cluster by name suffix. A gate-only cluster has all but
# the flip-flops.
CLUSTER_CELLS = {
    "inv0":  "INVx1",
    "inv1":  "INVx1",
    "buf":   "BUFx2",
    "nand2": "NAND2x1",
    "nor2":  "NOR2x1",
    "and2":  "AND2x2",
    "or2":   "OR2x2",
    "xor2":  "XOR2x2",
    "aoi22": "AOI22x1",
    "oai22": "OAI22x1",
    "flop0": "SDFHx1",
    "flop1": "SDFHx1",
    "tie":   "TIELOx1",
}
FLOPS      = ("flop0", "flop1")
LVT_SUFFIX = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^spare_([fg])(\d+)_([a-z0-9]+)$")

REVISION_BITS = 8
REVISION_TIE  = "u_ring.u_revision.u_tie_{}_{}"

# Cells that the scan enable, scan input and clock may pass on their way.
# Repair puts inverter pairs on these nets, so an even number of inverters
# is allowed.
BUFFERS   = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")

# Gap widths between neighbouring macros of a row, in um
CHANNEL_WIDTH  = 10.0
PAIR_GAP_WIDTH = 20.0

MAX_LINES = 10

# Columns of the mapping table, found by name in its header line
MAPPING_COLUMNS = ("role", "instance", "master", "pin", "net")
UNCONNECTED     = "-"


#------------------------------------------------------------------------------
# Cell library
#------------------------------------------------------------------------------

def read_lef(paths, masters):
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "pins": {}, "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = defaultdict(dict)
        self.problems = []
        self.closed = set()


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    layout = Layout()
    section = None
    record = []
    net = None
    in_pins = False

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue

            if section is None:
                words = stripped.split()
                if stripped == "END DESIGN":
                    layout.closed.add("DESIGN")
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "VIAS",
                                  "NONDEFAULTRULES", "SCANCHAINS", "PROPERTYDEFINITIONS"):
                    section = "skip " + words[0]
                continue

            if stripped.startswith("END "):
                if stripped.split()[1] == section.split()[-1]:
                    layout.closed.add(section)
                    section = None
                    record = []
                    net = None
                    continue

            if section.startswith("skip"):
                continue

            if section in ("COMPONENTS", "PINS"):
                record.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(record)
                    record = []
                    if section == "COMPONENTS":
                        read_component(layout, text)
                    else:
                        read_port(layout, text)
                continue

            # Nets list their pins ahead of the first property. The wires
            # after it are skipped up to the closing semicolon.
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = words[1]
                layout.nets[net] = []
                in_pins = True
                stripped = words[2] if len(words) > 2 else ""
            if net is None:
                layout.problems.append(f"unparsed: {stripped[:120]}")
                continue
            if in_pins:
                plus = stripped.find("+")
                pins = stripped if plus < 0 else stripped[:plus]
                if plus >= 0:
                    in_pins = False
                for instance, pin in CONNECTION.findall(pins):
                    layout.nets[net].append((instance, pin))
                    layout.pin_net[instance][pin] = net
                rest = CONNECTION.sub("", pins).replace(";", "").strip()
                if rest:
                    layout.problems.append(f"unparsed: net {net}: {rest[:120]}")
            if stripped.endswith(";"):
                net = None

    for name in ("COMPONENTS", "PINS", "NETS", "DESIGN"):
        if name not in layout.closed:
            layout.problems.append(f"no END {name}")
    return layout


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_component(layout, text):
    match = COMPONENT.match(text)
    if not match:
        layout.problems.append(f"unparsed: {text[:120]}")
        return
    name, master, rest = match.groups()
    place = PLACEMENT.search(rest)
    if place:
        location = (int(place.group(2)), int(place.group(3)), place.group(4))
    else:
        location = None
    layout.components[name] = (master, location)


def read_port(layout, text):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        layout.problems.append(f"unparsed: {text[:120]}")
        return
    direction = None
    if "DIRECTION" in words:
        direction = words[words.index("DIRECTION") + 1]
    layout.ports[words[1]] = direction


#------------------------------------------------------------------------------
# Mapping
#------------------------------------------------------------------------------

# The metal-only ECO writes one row for every signal pin of each spare that
# it uses, and one for each revision tie pin that it moves.
def read_mapping(path, report):
    name = os.path.basename(path)
    mapping = {}
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t")]
            if columns is None:
                absent = [column for column in MAPPING_COLUMNS if column not in fields]
                if absent:
                    report.fail("spare mapping", f"{name} header has no column {' '.join(absent)}")
                    return mapping
                columns = {column: fields.index(column) for column in MAPPING_COLUMNS}
                width = len(fields)
                continue
            if len(fields) != width:
                report.fail("spare mapping", f"{name} line {number} has {len(fields)} fields, not {width}")
                continue
            row = {column: fields[index] for column, index in columns.items()}
            entry = mapping.setdefault(row["instance"], {"master": row["master"], "pins": {}})
            if row["master"] != entry["master"]:
                report.fail("spare mapping", f"{name} line {number} gives {row['instance']} master "
                                             f"{row['master']}, an earlier line {entry['master']}")
            if row["pin"] in entry["pins"]:
                report.fail("spare mapping", f"{name} line {number} repeats {row['instance']} {row['pin']}")
                continue
            entry["pins"][row["pin"]] = row["net"]
    if columns is None:
        report.fail("spare mapping", f"{name} has no header line")
    return mapping


#------------------------------------------------------------------------------
# Netlist queries
#------------------------------------------------------------------------------

class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def master(self, instance):
        return self.layout.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(pin))
        master = self.masters.get(self.master(instance))
        if master is None:
            return None
        return master["pins"].get(pin)

    def driver(self, net):
        drivers = [(i, p) for i, p in self.layout.nets.get(net, []) if self.direction(i, p) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net, exclude=None):
        return [(i, p) for i, p in self.layout.nets.get(net, [])
                if (i, p) != exclude and self.direction(i, p) != "OUTPUT"]

    # Net of a pin, or None where the pin has no net or is alone on it
    def connection(self, instance, pin):
        net = self.layout.pin_net[instance].get(pin)
        if net is None or len(self.layout.nets.get(net, [])) <= 1:
            return None
        return net

    def signal_pins(self, instance):
        master = self.masters.get(self.master(instance))
        if master is None:
            return {}
        return {pin: direction for pin, direction in master["pins"].items()
                if direction in ("INPUT", "OUTPUT")}

    def centre(self, instance):
        master_name, location = self.layout.components[instance]
        x, y, orient = location
        width, height = self.masters[master_name]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.layout.units + width / 2, y / self.layout.units + height / 2)

    # Follows a pin's net back to its source through the given cells and
    # returns the first driver that is not one of them, with the cells passed.
    def trace(self, instance, pin, through, stop_net=None):
        net = self.layout.pin_net[instance].get(pin)
        passed = []
        for _ in range(64):
            if net is None:
                return None, passed
            if net == stop_net:
                return ("ROOT", net), passed
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return source, passed
            cell = short_master(self.master(source[0]))
            if not cell.startswith(through):
                return source, passed
            passed.append(source[0])
            net = self.layout.pin_net[source[0]].get("A")
        return None, passed

    def inversions(self, instances):
        return sum(1 for name in instances if short_master(self.master(name)).startswith(INVERTERS))


def short_master(master):
    return master.split("_ASAP7")[0]


def kind_of(name, master, masters):
    if name.startswith("spare_"):
        return "spare"
    cell = short_master(master)
    if cell.startswith("FILL"):
        return "fill"
    if cell.startswith("DECAP"):
        return "decap"
    if cell.startswith("TAPCELL"):
        return "tap"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if masters.get(master, {}).get("block"):
        return "macro"
    return "logic"


#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------

# Macro rows and the gaps between neighbouring macros of each row, in um
def find_regions(layout, masters, macro):
    if macro not in masters or masters[macro]["size"] is None:
        return None, f"no size of {macro} in the LEF files"
    width, height = masters[macro]["size"]
    places = []
    for name, (master, location) in layout.components.items():
        if master == macro and location is not None:
            x, y, orient = location
            w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            places.append((x / layout.units, y / layout.units, w, h))
    if not places:
        return None, f"no placed {macro} macro"

    rows = defaultdict(list)
    for x, y, w, h in places:
        rows[round(y, 3)].append((x, x + w, y, y + h))
    if len(rows) != 2:
        return None, f"{macro} macros stand in {len(rows)} rows, not 2"
    south_y, north_y = sorted(rows)
    south = sorted(rows[south_y])
    north = sorted(rows[north_y])

    regions = {
        "south_top":    max(top for _, _, _, top in south),
        "north_bottom": min(bottom for _, _, bottom, _ in north),
        "gaps":         [],
    }
    for side, row in (("south", south), ("north", north)):
        for left, right in zip(row, row[1:]):
            gap = right[0] - left[1]
            if gap <= 0:
                continue
            if gap < CHANNEL_WIDTH:
                kind = "channel"
            elif gap <= PAIR_GAP_WIDTH:
                kind = "pair_gap"
            else:
                kind = "middle"
            regions["gaps"].append((side, left[1], right[0], kind))
    return regions, None


def region_of(regions, x, y):
    if regions["south_top"] <= y <= regions["north_bottom"]:
        return "band"
    side = "south" if y < regions["south_top"] else "north"
    for gap_side, left, right, kind in regions["gaps"]:
        if gap_side == side and left <= x <= right:
            return kind
    return None


#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = defaultdict(list)
        self.order = []

    def fail(self, kind, text):
        if kind not in self.faults:
            self.order.append(kind)
        self.faults[kind].append(text)

    def print_faults(self):
        for kind in self.order:
            lines = self.faults[kind]
            for text in lines[:MAX_LINES]:
                print(f"FAIL  {kind}  {text}")
            if len(lines) > MAX_LINES:
                print(f"FAIL  {kind}  and {len(lines) - MAX_LINES} more")

    def count(self):
        return sum(len(lines) for lines in self.faults.values())


def read_chains(path, report):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                report.fail("scan chains", f"{os.path.basename(path)} line {number} unparsed")
                continue
            chains[words[2]] = int(words[0])
    if not chains:
        report.fail("scan chains", f"{os.path.basename(path)} lists no flip-flop")
    return chains


def check_clusters(design, spares, report):
    clusters = defaultdict(dict)
    for name in spares:
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in CLUSTER_CELLS:
            report.fail("spare cluster", f"{name} is not a spare cell name")
            continue
        kind, number, cell = match.groups()
        clusters[f"spare_{kind}{number}"][cell] = name

    for cluster, cells in sorted(clusters.items()):
        full = cluster.startswith("spare_f")
        expected = [cell for cell in CLUSTER_CELLS if full or cell not in FLOPS]
        missing = [cell for cell in expected if cell not in cells]
        extra = [cell for cell in cells if cell not in expected]
        if missing or extra:
            text = f"{cluster} has {len(cells)} of {len(expected)} cells"
            if missing:
                text += ", without " + " ".join(missing)
            if extra:
                text += ", with " + " ".join(extra)
            report.fail("spare cluster", text)
        for cell, name in cells.items():
            master = design.master(name)
            # The flip-flops are left free for the tree builder, so repair may
            # give one another drive of the same scan flip-flop.
            if cell in FLOPS:
                if not re.fullmatch(r"SDFHx\d+", short_master(master)):
                    report.fail("spare cluster", f"{name} is {master}, not an SDFH scan flip-flop")
            elif short_master(master) != CLUSTER_CELLS[cell]:
                report.fail("spare cluster", f"{name} is {master}, not {CLUSTER_CELLS[cell]}")
            if not master.endswith(LVT_SUFFIX):
                report.fail("spare threshold", f"{name} is {master}, not LVT")
    return clusters


def check_ties(design, clusters, used, report):
    for cluster, cells in sorted(clusters.items()):
        if "tie" not in cells or cells["tie"] in used:
            continue
        tie_net = design.layout.pin_net[cells["tie"]].get("L")
        if tie_net is None:
            report.fail("spare tie", f"{cells['tie']} drives no net")
            continue
        for cell, name in sorted(cells.items()):
            if cell == "tie" or name in used:
                continue
            master = design.masters.get(design.master(name))
            if master is None:
                continue
            if cell in FLOPS:
                held = ["D"]
            else:
                held = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
            for pin in held:
                net = design.layout.pin_net[name].get(pin)
                if net != tie_net:
                    report.fail("spare tie", f"{name} {pin} is on {net or 'no net'}, "
                                             f"not on {tie_net} of {cells['tie']}")


# The flip-flops' QN carry the chain, so only the gates are held here.
def check_outputs(design, clusters, used, report):
    for cluster, cells in sorted(clusters.items()):
        for cell, name in sorted(cells.items()):
            if cell == "tie" or cell in FLOPS or name in used:
                continue
            for pin, direction in sorted(design.signal_pins(name).items()):
                if direction != "OUTPUT":
                    continue
                net = design.connection(name, pin)
                if net is not None:
                    others = len(design.layout.nets[net]) - 1
                    report.fail("spare output", f"{name} {pin} is on {net} with {others} other "
                                                f"{'pin' if others == 1 else 'pins'}, not unconnected")


def check_mapping(design, mapping, spares, report):
    used = set()
    for instance, entry in sorted(mapping.items()):
        if instance not in design.layout.components:
            report.fail("spare mapping", f"{instance} not in the layout")
            continue
        master = design.master(instance)
        if entry["master"] not in (master, short_master(master)):
            report.fail("spare mapping", f"{instance} is {master}, not {entry['master']}")
        pins = design.signal_pins(instance)
        spare = instance in spares
        if spare:
            used.add(instance)
            for pin in sorted(pins):
                if pin not in entry["pins"]:
                    report.fail("spare mapping", f"{instance} {pin} is not in the mapping")
        for pin, want in sorted(entry["pins"].items()):
            if pin not in pins:
                report.fail("spare mapping", f"{instance} has no signal pin {pin}")
                continue
            # A freed input floats, which no fix intends.
            if want == UNCONNECTED and spare and pins[pin] == "INPUT":
                report.fail("spare mapping", f"{instance} {pin} is an input left unconnected by the mapping")
            if want == UNCONNECTED:
                net = design.connection(instance, pin)
                if net is not None:
                    report.fail("spare mapping", f"{instance} {pin} is on {net}, not unconnected")
                continue
            net = design.layout.pin_net[instance].get(pin)
            if net != want:
                report.fail("spare mapping", f"{instance} {pin} is on {net or 'no net'}, not on {want}")
    return used


def describe(design, source):
    if source is None:
        return "no single driver"
    instance, pin = source
    if instance == "PIN":
        return f"port {pin}"
    return f"{instance} {pin} ({short_master(design.master(instance))})"


def check_flops(design, clusters, chains, clock_root, report):
    flops = [cells[cell] for _, cells in sorted(clusters.items()) for cell in FLOPS if cell in cells]
    on_chains = set()

    root_net = design.layout.pin_net.get(clock_root, {}).get("Y")
    if root_net is None and flops:
        report.fail("spare clock", f"clock root {clock_root} Y not found")

    for flop in flops:
        source, passed = design.trace(flop, "SE", BUFFERS + INVERTERS)
        if source != ("PIN", "scan_en"):
            report.fail("spare scan enable", f"{flop} SE comes from {describe(design, source)}, not scan_en")
        elif design.inversions(passed) % 2:
            report.fail("spare scan enable", f"{flop} SE is scan_en inverted")

        # Repair shares the scan path with the functional fanout of QN, so
        # an even number of inverters may stand on it, as on other chains.
        source, passed = design.trace(flop, "SI", BUFFERS + INVERTERS)
        from_port = source is not None and source[0] == "PIN" and source[1].startswith("scan_in")
        from_flop = source is not None and source[0] not in ("PIN", flop) and source[1] == "QN" \
            and re.match(r"^S?DF", short_master(design.master(source[0])))
        if not (from_port or from_flop):
            report.fail("spare scan input", f"{flop} SI comes from {describe(design, source)}, "
                                            f"not a flip-flop or scan_in port")
        elif design.inversions(passed) % 2:
            report.fail("spare scan input", f"{flop} SI is inverted on its way from {describe(design, source)}")
        if flop in chains:
            on_chains.add(chains[flop])
        else:
            report.fail("spare scan input", f"{flop} is on no chain of the chain listing")

        if root_net is None:
            continue
        source, passed = design.trace(flop, "CLK", BUFFERS + INVERTERS, stop_net=root_net)
        if source is not None and source[0] == "ROOT":
            if design.inversions(passed) % 2:
                report.fail("spare clock", f"{flop} CLK is clk_core inverted")
            continue
        if source is not None and source[0] != "PIN" and short_master(design.master(source[0])).startswith("ICG"):
            report.fail("spare clock", f"{flop} CLK passes clock gate {source[0]} "
                                       f"after {len(passed)} buffers")
        else:
            report.fail("spare clock", f"{flop} CLK comes from {describe(design, source)}, "
                                       f"not the clk_core tree below {clock_root}")
    return flops, on_chains


def check_revision(design, expected, report):
    found = 0
    bits = []
    for bit in range(REVISION_BITS):
        loaded = {}
        for level, pin in (("hi", "H"), ("lo", "L")):
            name = REVISION_TIE.format(level, bit)
            if name not in design.layout.components:
                report.fail("revision tie", f"{name} not found")
                continue
            found += 1
            net = design.layout.pin_net[name].get(pin)
            loaded[level] = net is not None and len(design.loads(net, exclude=(name, pin))) > 0
        want = "hi" if (expected >> bit) & 1 else "lo"
        other = "lo" if want == "hi" else "hi"
        if len(loaded) < 2:
            bits.append("?")
            continue
        if loaded["hi"] == loaded["lo"]:
            state = "both" if loaded["hi"] else "neither"
            report.fail("revision tie", f"bit {bit}: {state} of u_tie_hi_{bit} and u_tie_lo_{bit} drive a load")
            bits.append("?")
            continue
        bits.append("1" if loaded["hi"] else "0")
        if not loaded[want] or loaded[other]:
            report.fail("revision tie", f"bit {bit} reads {bits[-1]}, expected {(expected >> bit) & 1}")
    bits.reverse()
    return found, "".join(bits)


def nearest(point, centres):
    best = math.inf
    for x, y in centres:
        distance = (point[0] - x) ** 2 + (point[1] - y) ** 2
        if distance < best:
            best = distance
    return math.sqrt(best)


REGION_LABEL = {
    "band":     "band",
    "middle":   "north-middle gap",
    "channel":  "bank channels",
    "pair_gap": "gaps between bank pairs",
}


# The bounds hold over the cluster places. With a mapping, a second figure
# counts only the clusters that have no used cell, so that it shows how far
# a complete cluster is left for the next fix.
def check_reach(design, clusters, regions, logic, bounds, used, report):
    full = []
    gate_only = []
    intact = {"full": [], "gate_only": []}
    for cluster, cells in clusters.items():
        points = [design.centre(name) for name in cells.values()
                  if design.layout.components[name][1] is not None]
        if not points:
            continue
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        kind = "full" if cluster.startswith("spare_f") else "gate_only"
        (full if kind == "full" else gate_only).append(centre)
        if used is not None and not any(name in used for name in cells.values()):
            intact[kind].append(centre)

    by_region = defaultdict(list)
    outside = []
    for name in logic:
        point = design.centre(name)
        region = region_of(regions, *point)
        if region is None:
            outside.append(name)
        else:
            by_region[region].append((name, point))
    if outside:
        report.fail("region", f"{len(outside)} logic cells lie in no region, first {outside[0]}")

    # The band and the wide gap are held to full clusters only, the narrow
    # gaps to both kinds.
    limits = {
        "band":     [("full", full, bounds.band)],
        "middle":   [("full", full, bounds.band)],
        "channel":  [("gate_only", gate_only, bounds.gate), ("full", full, bounds.far)],
        "pair_gap": [("gate_only", gate_only, bounds.gate), ("full", full, bounds.far)],
    }
    for region in ("band", "middle", "channel", "pair_gap"):
        cells = by_region.get(region, [])
        print(f"FIGURE reach_{region}_cells {len(cells)}")
        for kind, centres, bound in limits[region]:
            label = kind.replace("_", "-")
            if not cells:
                print(f"FIGURE reach_{region}_{kind}_um 0.0 of {bound:.1f}")
                continue
            if not centres:
                print(f"FIGURE reach_{region}_{kind}_um none of {bound:.1f}")
                report.fail("reach", f"{REGION_LABEL[region]}: no {label} cluster for {len(cells)} logic cells")
                continue
            reaches = [(nearest(point, centres), name) for name, point in cells]
            worst, worst_name = max(reaches)
            print(f"FIGURE reach_{region}_{kind}_um {worst:.1f} of {bound:.1f} at {worst_name}")
            over = sum(1 for reach, _ in reaches if reach > bound)
            if over:
                report.fail("reach", f"{REGION_LABEL[region]}: {over} logic cells over {bound:.1f} um "
                                     f"from a {label} cluster, worst {worst:.1f} um at {worst_name}")
            if used is None:
                continue
            if not intact[kind]:
                print(f"FIGURE reach_{region}_{kind}_unused_um none")
                continue
            worst, worst_name = max((nearest(point, intact[kind]), name) for name, point in cells)
            print(f"FIGURE reach_{region}_{kind}_unused_um {worst:.1f} at {worst_name}")


def main():
    parser = argparse.ArgumentParser(description="Spare clusters, revision ties and reach of a layout")
    parser.add_argument("layout", help="DEF of the placed or routed design")
    parser.add_argument("--chains", required=True, help="scan chain listing")
    parser.add_argument("--revision", required=True, help="expected REVISION value")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--clock-root", default="u_clock_mux.u_select")
    parser.add_argument("--mapping", help="used spares and moved revision tie pins of a metal-only ECO")
    parser.add_argument("--band", type=float, default=15.0,
                        help="reach to a full cluster in the band and the north-middle gap (um)")
    parser.add_argument("--gate", type=float, default=25.0,
                        help="reach to a gate-only cluster in channels and pair gaps (um)")
    parser.add_argument("--far", type=float, default=45.0,
                        help="reach to a full cluster in channels and pair gaps (um)")
    options = parser.parse_args()
    report = Report()

    # Inputs
    try:
        expected = int(options.revision, 0)
    except ValueError:
        print(f"FAIL  revision tie  expected value '{options.revision}' is not a number")
        print("FAIL  spare check could not run")
        return 1
    inputs = [options.layout, options.chains] + options.lef + ([options.mapping] if options.mapping else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing or not options.lef:
        for path in missing:
            print(f"FAIL  input  {path} not found")
        if not options.lef:
            print("FAIL  input  no LEF file given")
        print("FAIL  spare check could not run")
        return 1

    masters = {}
    read_lef(options.lef, masters)
    layout = read_def(options.layout)
    design = Design(layout, masters)
    print(f"Layout {os.path.basename(options.layout)}, {len(layout.components)} components, "
          f"{len(layout.nets)} nets")

    if layout.units is None:
        report.fail("layout", "no UNITS statement")
    for text in layout.problems:
        report.fail("layout", text)
    unknown = sorted({master for master, _ in layout.components.values() if master not in masters})
    for master in unknown:
        report.fail("layout", f"master {master} is in no LEF file")
    if not layout.components or not layout.nets:
        report.fail("layout", "no components or no nets")
    if report.count():
        report.print_faults()
        print("FAIL  spare check could not read the layout")
        return 1

    unplaced = [name for name, (_, location) in layout.components.items() if location is None]
    if unplaced:
        report.fail("layout", f"{len(unplaced)} components not placed, first {unplaced[0]}")

    # Cells by kind
    kinds = defaultdict(list)
    for name, (master, _) in layout.components.items():
        kinds[kind_of(name, master, masters)].append(name)
    spares = kinds["spare"]
    placed_cells = len(kinds["spare"]) + len(kinds["tie"]) + len(kinds["logic"])

    # Clusters
    clusters = check_clusters(design, spares, report)
    full = sorted(c for c in clusters if c.startswith("spare_f"))
    gate_only = sorted(c for c in clusters if c.startswith("spare_g"))
    if not spares:
        report.fail("spare cluster", "no spare cell in the layout")
    elif not full:
        report.fail("spare cluster", "no full cluster")
    print(f"FIGURE spare_clusters_full {len(full)}")
    print(f"FIGURE spare_clusters_gate_only {len(gate_only)}")

    # Used spares
    used = set()
    if options.mapping:
        mapping = read_mapping(options.mapping, report)
        used = check_mapping(design, mapping, set(spares), report)
        if not used:
            report.fail("spare mapping", f"{os.path.basename(options.mapping)} names no spare cell")
        print(f"FIGURE spare_used {len(used)} checked against {os.path.basename(options.mapping)}, "
              f"{len(mapping) - len(used)} other cells with moved pins")

    # Counts by kind
    by_cell = defaultdict(int)
    unused_by_cell = defaultdict(int)
    for name in spares:
        cell = short_master(design.master(name))
        by_cell[cell] += 1
        if name not in used:
            unused_by_cell[cell] += 1
    others = sorted(set(by_cell) - set(CLUSTER_CELLS.values()))
    for cell in list(dict.fromkeys(CLUSTER_CELLS.values())) + others:
        print(f"FIGURE spare_cells_{cell} {by_cell[cell]} unused {unused_by_cell[cell]}")
    unused = len(spares) - len(used)
    print(f"FIGURE spare_cells {len(spares)} unused {unused}")
    share = 100.0 * len(spares) / placed_cells if placed_cells else 0.0
    print(f"FIGURE spare_cells_pct {share:.2f} of {placed_cells} standard cells, "
          f"fill, tap, decap and macros not counted")

    # Ties, outputs and flip-flops
    check_ties(design, clusters, used, report)
    check_outputs(design, clusters, used, report)
    chains = read_chains(options.chains, report)
    flops, on_chains = check_flops(design, clusters, chains, options.clock_root, report)
    print(f"FIGURE spare_flops {len(flops)}")
    print(f"FIGURE spare_flop_chains {len(on_chains)}")

    # Revision
    found, bits = check_revision(design, expected, report)
    print(f"FIGURE revision_ties {found} of {2 * REVISION_BITS}")
    print(f"FIGURE revision_bits {bits} expected {expected:0{REVISION_BITS}b}")
    if "?" not in bits:
        print(f"FIGURE revision_value {int(bits, 2)}")

    # Reach
    regions, problem = find_regions(layout, masters, options.macro)
    if regions is None:
        report.fail("reach", problem)
    else:
        logic = [name for name in kinds["logic"] if layout.components[name][1] is not None]
        check_reach(design, clusters, regions, logic, options, used if options.mapping else None, report)

    report.print_faults()
    if report.count():
        faults = report.count()
        print(f"FAIL  spare check  {faults} {'fault' if faults == 1 else 'faults'}")
        return 1
    print(f"PASS  {len(spares)} spare cells in {len(full)} full and {len(gate_only)} gate-only clusters, "
          f"{len(used)} used as mapped, {unused} unused with outputs free and inputs tied, "
          f"revision {int(bits, 2)}, reach within {options.band:.0f}, {options.gate:.0f} "
          f"and {options.far:.0f} um")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  spare check stopped: {type(error).__name__}: {error}")
        raise
    sys.exit(status)
