#!/usr/bin/env python3
# =============================================================================
# notes_figures.py : the integration notes' figures of one layout
# =============================================================================
"""Print the figures that the integration notes give for one design, read
from its layout, its hand-off views and the outputs of its whole sign-off,
own checks and timing model check.

    notes_figures.py [--spares] RESULTS SIGNOFF TOP CELL_LEF...

RESULTS is the design's build folder (build/<design>), SIGNOFF the folder
of its whole sign-off (build/signoff/<design>/whole), TOP the cell name of
its views and CELL_LEF the kit's cell LEFs, which give the cells' widths.
--spares adds the figures of the spare check, for a design that has one.
Every figure must be found: a missing file, a missing figure or a line that
cannot be read stops the script with an error and prints nothing further.
"""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drop_summary  # noqa: E402

SUPPLY_VOLTS = 0.63
MODES = ("func_a", "func_b")
CORNERS = ("ss", "tt", "ff")


def fail(message):
    sys.exit(f"notes_figures: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def figure(text, name, path):
    found = re.search(rf"^FIGURE {re.escape(name)} (\S+)$", text, re.M)
    if not found:
        fail(f"no figure {name} in {path}")
    return float(found.group(1))


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def cell_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        for name, width in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY", read(path), re.S):
            widths[name] = float(width)
    if not widths:
        fail("no cell sizes in the cell LEFs")
    return widths


def layout(results, lef_paths):
    path = Path(results) / "eco.def"
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"no die area in {path}")
    x0, y0, x1, y1 = (int(v) / units for v in die.groups())
    print(f"die               {x1 - x0:.3f} x {y1 - y0:.3f} um ({(x1 - x0) * (y1 - y0):,.1f} um2), "
          f"origin at {x0:g}, {y0:g}")
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                      text, re.M)
    if not rows:
        fail(f"no rows in {path}")
    left = min(int(row[0]) for row in rows) / units
    right = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / units
    bottom = min(int(row[1]) for row in rows) / units
    heights = sorted({int(row[1]) for row in rows})
    if len(heights) < 2:
        fail(f"a single row height in {path}")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    top = (heights[-1] + row_height) / units
    print(f"core              {right - left:.3f} x {top - bottom:.3f} um from the rows, inside the die by "
          f"{left - x0:.3f}, {bottom - y0:.3f}, {x1 - right:.3f} and {y1 - top:.3f} um (west, south, east, north)")

    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        pins = text[text.index("\nPINS"):text.index("END PINS")]
    except ValueError:
        fail(f"no COMPONENTS or PINS section in {path}")

    widths = cell_widths(lef_paths)
    macro_rows = defaultdict(int)
    mux = []
    for name, cell, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", components, re.S):
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not place:
            continue
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        if cell.startswith("fakeram"):
            macro_rows[(cell, y)] += 1
        if name.startswith("u_clock_mux.") and place.group(1) == "FIXED":
            if cell not in widths:
                fail(f"no width of {cell} in the cell LEFs")
            mux.append((x, x + widths[cell], y, name))
    for (cell, y), count in sorted(macro_rows.items(), key=lambda item: item[0][1]):
        print(f"macros            {count} {cell} at y {y:.3f} um")
    if len(mux) != 5 or len({row[2] for row in mux}) != 1:
        fail(f"{len(mux)} fixed clock mux cells in {path}, not five in one row")
    print(f"clock mux         {len(mux)} fixed cells in row y {mux[0][2]:.2f} um, "
          f"x {min(row[0] for row in mux):.2f} to {max(row[1] for row in mux):.2f} um")

    edges = defaultdict(list)
    directions = {}
    for name, rest in re.findall(r"-\s+(\S+)\s+\+\s+NET(.*?);", pins, re.S):
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", rest)
        if not direction:
            fail(f"pin {name} without a direction in {path}")
        directions[name] = direction.group(1)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layer = re.search(r"LAYER\s+(\S+)", rest)
        if not place or not layer:
            fail(f"pin {name} without a place or layer in {path}")
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        edge = ("west" if x == min(x, y, x1 - x, y1 - y) else
                "east" if x1 - x == min(x, y, x1 - x, y1 - y) else
                "south" if y == min(x, y, x1 - x, y1 - y) else "north")
        edges[edge].append((name, x, y, layer.group(1)))
    for edge in ("west", "east", "south", "north"):
        found = edges.get(edge)
        if not found:
            fail(f"no signal pin on the {edge} edge of {path}")
        axis = 2 if edge in ("west", "east") else 1
        values = [pin[axis] for pin in found]
        layers = ", ".join(sorted({pin[3] for pin in found}))
        spacing = []
        for layer in sorted({pin[3] for pin in found}):
            places = sorted(pin[axis] for pin in found if pin[3] == layer)
            spacing += [later - earlier for earlier, later in zip(places, places[1:])]
        pitch = (max(values) - min(values)) / (len(values) - 1)
        print(f"pins, {edge:<11} {len(found)} on {layers}, centres "
              f"{'y' if axis == 2 else 'x'} {min(values):.2f} to {max(values):.2f} um, "
              f"mean pitch {pitch:.3f} um, on one layer {2 * pitch:.3f} um with "
              f"{min(spacing):.3f} to {max(spacing):.3f} um between pins")
    clocks = sorted(pin[1] for pin in edges["north"] if pin[0] in ("clk_a", "clk_b", "clk_ring", "clk_scan"))
    if len(clocks) != 4:
        fail(f"{len(clocks)} clock pins on the north edge of {path}")
    print(f"clock pins        centres x {clocks[0]:.2f} to {clocks[-1]:.2f} um")
    return directions


def scan_chains(results):
    path = Path(results) / "scan_chains.txt"
    lengths = defaultdict(int)
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(32)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to 31")
    runs = []
    for chain in range(32):
        if runs and runs[-1][2] == lengths[chain] and chain != 31:
            runs[-1][1] = chain
        else:
            runs.append([chain, chain, lengths[chain]])
    for first, last, length in runs:
        chains = f"{first}" if first == last else f"{first} to {last}"
        print(f"scan chains       {chains}: {length}")


# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

def own_checks(results):
    checks = Path(results) / "checks"
    for name, verdict in (("slvt.txt", "PASS  SLVT"), ("scan_shift.txt", "PASS  scan shift"),
                          ("clock_switch.txt", "PASS  clk_core phases")):
        if verdict not in read(checks / name):
            fail(f"no '{verdict}' in {checks / name}")
    text = read(checks / "slvt.txt")
    cells = re.search(r"^PASS  SLVT \S+ % of (\d+) cells", text, re.M)
    if not cells:
        fail(f"no cell count in {checks / 'slvt.txt'}")
    print(f"placed cells      {int(cells.group(1)):,} without taps or fill")
    for mode in ("func_a", "func_b", "shift"):
        path = checks / f"clock_tree_{mode}.txt"
        text = read(path)
        if "PASS  clk_core skew" not in text:
            fail(f"no passing clock tree check in {path}")
        print(f"clk_core tree     {mode}: skew {figure(text, f'clock_skew_ps_{mode}', path):.1f} ps, "
              f"insertion {figure(text, f'clock_insertion_ps_{mode}', path):.1f} ps")
    path = checks / "clock_switch.txt"
    text = read(path)
    print(f"clock switch      shortest clk_core phase {figure(text, 'switch_shortest_high_ps', path):g} ps high, "
          f"{figure(text, 'switch_shortest_low_ps', path):g} ps low, "
          f"{figure(text, 'switch_zero_width_pulses', path):g} zero-width pulses")
    path = checks / "scan_shift.txt"
    text = read(path)
    print(f"scan shift        {figure(text, 'scan_chains', path):g} chains, "
          f"{figure(text, 'scan_failed_chains', path):g} failed")


# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

def tree_paths(path, pin):
    text = read(path)
    block = re.search(rf'pin\("{pin}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not block:
        fail(f"no pin {pin} in {path}")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(rf"timing_type : {kind};(.*?)\n      \}}", block.group(1), re.S)
        if not arc:
            continue
        firsts = [float(values.split(",")[0]) for values in
                  re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\("([^"]*)"\)', arc.group(1))]
        if len(firsts) != 2:
            fail(f"{path}: {pin} {kind} has {len(firsts)} tables, not a rise and a fall")
        found[kind] = firsts
    if "max_clock_tree_path" not in found:
        fail(f"no clock tree path at {pin} in {path}")
    return found


def insertion(results, top):
    for mode in MODES:
        for pin in ("clk_a", "clk_b", "clk_ring"):
            line = []
            for corner in ("ss", "ff"):
                paths = tree_paths(Path(results) / "handoff" / f"{top}_{mode}_{corner}.lib", pin)
                longest = max(paths["max_clock_tree_path"])
                if "min_clock_tree_path" in paths:
                    line.append(f"{corner.upper()} {min(paths['min_clock_tree_path']):.1f} to {longest:.1f}")
                else:
                    line.append(f"{corner.upper()} {longest:.1f} (longest)")
            print(f"clock insertion   {mode} {pin:<8} " + ", ".join(line) + " ps")


def raw_period(results, top):
    path = Path(results) / "handoff_work" / "models" / f"{top}_func_a_ss.lib"
    text = read(path)
    block = re.search(r'pin\("clk_a"\)\s*\{(.*?)\n    \}', text, re.S)
    period = block and re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-\d.]+)"\)',
                                 block.group(1))
    if not period:
        fail(f"no minimum period at clk_a in {path}")
    print(f"router's model    func_a ss clk_a minimum period {float(period.group(1)):.1f} ps, as written")


def raw_differences(results, directions):
    folder = Path(results) / "handoff_work" / "models"
    spread = {"INPUT": [], "OUTPUT": []}
    for mode in MODES:
        for corner in CORNERS:
            tables = []
            for side in ("model", "block"):
                path = folder / f"{side}_{mode}_{corner}.tsv"
                lines = read(path).splitlines()
                if not lines or lines[0].split("\t")[0] != "port":
                    fail(f"no header in {path}")
                heads = lines[0].split("\t")
                tables.append({fields[0]: dict(zip(heads[1:], fields[1:]))
                               for fields in (line.split("\t") for line in lines[1:])})
            model, block = tables
            for port, slacks in block.items():
                if port not in model or port not in directions:
                    continue
                for name, value in slacks.items():
                    try:
                        difference = float(model[port][name]) - float(value)
                    except (KeyError, ValueError):
                        continue
                    spread.setdefault(directions[port], []).append(difference)
    for direction in ("INPUT", "OUTPUT"):
        if not spread[direction]:
            fail(f"no {direction.lower()} port compared in {folder}")
        print(f"router's model    {direction.lower()} ports, slack as written minus the block's: "
              f"{min(spread[direction]):+.1f} to {max(spread[direction]):+.1f} ps")


def spares(results):
    path = Path(results) / "checks" / "spares.txt"
    text = read(path)
    if not re.search(r"^PASS  \d+ spare cells", text, re.M):
        fail(f"no passing spare check in {path}")
    kinds = re.findall(r"^FIGURE spare_cells_(SDFH\w+) (\d+) unused (\d+)$", text, re.M)
    if not kinds:
        fail(f"no spare flip-flops in {path}")
    print("spare flip-flops  " + ", ".join(f"{count} {cell}" for cell, count, _ in kinds))
    for name in ("reach_band_full_um", "reach_middle_full_um", "reach_channel_gate_only_um",
                 "reach_channel_full_um", "reach_pair_gap_gate_only_um", "reach_pair_gap_full_um"):
        found = re.search(rf"^FIGURE {name} (\S+ of \S+)", text, re.M)
        if not found:
            fail(f"no figure {name} in {path}")
        print(f"spare reach       {name[6:-3].replace('_', ' ')}: {found.group(1)} um")


def model_check(results):
    path = Path(results) / "checks" / "models" / "check_models.log"
    text = read(path)
    if not re.search(r"^PASS  timing models", text, re.M):
        fail(f"no passing model check in {path}")
    gaps = defaultdict(float)
    holds = defaultdict(list)
    periods = []
    resets = []
    section = "ports"
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("Clock pins"):
            section = "clocks"
        elif line.startswith("Reset pins"):
            section = "resets"
        elif not fields or not fields[0].startswith("func_"):
            continue
        elif section == "ports" and len(fields) == 10:
            key = (fields[0], fields[1])
            gaps[key] = max(gaps[key], abs(float(fields[6])), abs(float(fields[9])))
            holds[key + (fields[2],)].append((float(fields[8]), fields[3]))
        elif section == "clocks" and len(fields) == 9:
            periods.append(fields)
        elif section == "resets" and len(fields) == 4 and fields[3] == "ps":
            resets.append(fields)
        else:
            fail(f"{path}: cannot read '{line}'")
    if len(gaps) != 6 or len(periods) != 12 or len(resets) != 6:
        fail(f"{path}: {len(gaps)} port tables, {len(periods)} clock pin rows, {len(resets)} reset rows")
    for mode in MODES:
        for corner in CORNERS:
            worst = []
            for point in sorted({key[2] for key in holds}, key=lambda name: name != "specification"):
                hold, group = min(holds[(mode, corner, point)])
                worst.append(f"{hold:+.1f} ps ({group}) at {point}")
            print(f"model check       {mode} {corner}: largest gap {gaps[(mode, corner)]:.1f} ps, "
                  f"worst block hold of a port group " + ", ".join(worst))
    print(f"model check       largest gap {max(gaps.values()):.1f} ps")
    for mode, corner, pin, period, _, _, _, _, width_gap in periods:
        print(f"clock pin         {mode} {corner} {pin:<8} minimum period {float(period):.1f} ps, "
              f"pulse width model - sign-off {float(width_gap):+.1f} ps")
    for mode, corner, slack, _ in resets:
        print(f"reset pins        {mode} {corner}: maximum delay slack {float(slack):.1f} ps")


# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

def signoff(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read(path))
        figures = report["figures"]
        drc_notes = report["checks"]["drc"]["notes"]
    except (KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("verdict") != "PASS":
        fail(f"{path} does not hold a passing sign-off")
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if name not in figures:
            fail(f"no figure {name} in {path}")
    print(f"power             workload {figures['power_mw']:.1f} mW, SRAM {figures['macro_power_mw']:.1f} mW, "
          f"leakage {figures['leakage_power_mw']:.1f} mW")
    for net, supply in (("VDD", SUPPLY_VOLTS), ("VSS", 0.0)):
        voltage = Path(folder) / "ir" / f"{net}.voltage.csv"
        read(voltage)
        drop, instance, x, y = drop_summary.worst(voltage, supply)
        print(f"static drop       {net} {100 * drop / SUPPLY_VOLTS:.2f} % ({drop * 1000:.1f} mV) "
              f"at {instance.replace(chr(92), '')}, x {x:.1f}, y {y:.1f} um")
    windows = [note for note in drc_notes if "windows" in note]
    if len(windows) != 1:
        fail(f"no window count among the DRC notes of {path}")
    print(f"DRC               {windows[0]}, {figures.get('drc_violations', 'no')} violations")


def main(argv):
    with_spares = argv[:1] == ["--spares"]
    argv = argv[1:] if with_spares else argv
    if len(argv) < 4:
        sys.exit(__doc__)
    results, folder, top, lefs = argv[0], argv[1], argv[2], argv[3:]
    directions = layout(results, lefs)
    own_checks(results)
    if with_spares:
        spares(results)
    scan_chains(results)
    insertion(results, top)
    raw_period(results, top)
    raw_differences(results, directions)
    model_check(results)
    signoff(folder)


if __name__ == "__main__":
    main(sys.argv[1:])
