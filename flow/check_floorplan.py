# ============================================================================
# check_floorplan.py
# Placed level held to floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

# Targets of the specification; chains of "about 600" may run 5% over
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
BANK_CHANNEL = (6.0, 8.0)
TILE_CHANNEL_MAX = 12.0
MACRO_ORIENTATIONS = {"R0", "MY"}
SCAN_BALANCE = 0.10
SCAN_LENGTH_MAX = 630


def tcl_settings(path):
    """Reads the 'set name value' lines of a settings file."""
    text = open(path).read()
    settings = {}
    index = 0
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        if match.start() < index:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            index = end
        else:
            value = text[start:text.index("\n", start)].strip()
        settings[match.group(1)] = value
    return settings


def tcl_list(value):
    return re.findall(r"\{[^{}]*\}|\S+", value)


def load(path):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
        for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]:
            odb.read_lef(database, platform + lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        self.failures += 0 if passed else 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(inst):
    return str(inst.getMaster().getType()) in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def next_stage(net, port):
    """Follows a scan net through buffer trees to the next SI pin or the port."""
    nets = [net] if net is not None else []
    while nets:
        net = nets.pop(0)
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return None, True
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        scan_inputs = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
        if scan_inputs:
            return scan_inputs[0].getInst(), False
        for iterm in loads:
            if iterm.getInst().getMaster().getName().startswith("BUF"):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return None, False


def check_utilization(report, block, design):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                for inst in block.getInsts() if not is_physical(inst))
    utilization = cells / core_area
    # The starting utilization is a target of the partition only
    if design == "sbuf_tile":
        report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                    f"{100 * utilization:.1f}% of {core_area:.0f} um2 at floorplan (target {100 * UTILIZATION:.0f}%)")
    else:
        report.item("utilization", True, f"{100 * utilization:.1f}% of {core_area:.0f} um2 at floorplan, tiles included")


def check_macros(report, block, settings):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    core = block.getCoreArea()
    bad = [m.getName() for m in macros if m.getOrient() not in MACRO_ORIENTATIONS]
    report.item("macro orientation", not bad and macros, f"{len(macros)} macros, not R0 or MY: {bad or 'none'}")

    outside = [m.getName() for m in macros
               if m.getBBox().xMin() < core.xMin() or m.getBBox().yMin() < core.yMin()
               or m.getBBox().xMax() > core.xMax() or m.getBBox().yMax() > core.yMax()]
    report.item("macros in core", not outside, f"outside: {outside or 'none'}")

    keepout_x, keepout_y = (float(v) for v in tcl_list(settings["macro_keepout"]))
    grow_x = keepout_x * block.getDbUnitsPerMicron()
    grow_y = keepout_y * block.getDbUnitsPerMicron()
    intruders = 0
    for inst in block.getInsts():
        if is_macro(inst) or is_physical(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            zone = macro.getBBox()
            if (box.xMax() > zone.xMin() - grow_x and box.xMin() < zone.xMax() + grow_x
                    and box.yMax() > zone.yMin() - grow_y and box.yMin() < zone.yMax() + grow_y):
                intruders += 1
                break
    report.item("macro keep-outs", intruders == 0, f"{intruders} cells within {keepout_x} x {keepout_y} um of a macro")
    return macros


def check_tile_row(report, block, macros):
    row = sorted(macros, key=lambda m: m.getBBox().xMin())
    die = block.getDieArea()
    core = block.getCoreArea()
    faults = []
    for west, east in zip(row, row[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        pair = (west.getOrient(), east.getOrient())
        if pair == ("MY", "R0") and not BANK_CHANNEL[0] <= gap <= BANK_CHANNEL[1]:
            faults.append(f"bank channel {gap:.2f} um at {west.getName()}")
        elif pair == ("R0", "MY") and gap > 0.5:
            faults.append(f"back-to-back gap {gap:.2f} um at {west.getName()}")
        elif pair[0] == pair[1]:
            faults.append(f"{west.getName()} and {east.getName()} both at {pair[0]}")
    for macro in row:
        if microns(block, core.yMax() - macro.getBBox().yMax()) > 0.5:
            faults.append(f"{macro.getName()} off the north edge")
        for other in row:
            if other is not macro and other.getBBox().yMax() <= macro.getBBox().yMin():
                faults.append(f"{other.getName()} stands south of {macro.getName()}")
    strip = microns(block, die.xMax() - row[-1].getBBox().xMax()) if row else 0
    if not 16.0 <= strip <= 20.0:
        faults.append(f"port strip {strip:.2f} um")
    report.item("SRAM row and channels", not faults and len(row) > 0,
                "; ".join(faults) or f"{len(row)} SRAMs in one row, port strip {strip:.2f} um")


def check_slice_tiles(report, block, macros):
    tiles = [m for m in macros if m.getMaster().getName() == "sbuf_tile"]
    faults = []
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for tile in tiles:
        west = tile.getBBox().xMax() <= middle
        if tile.getOrient() != ("R0" if west else "MY"):
            faults.append(f"{tile.getName()} at {tile.getOrient()}")
    for side in (True, False):
        column = sorted((t for t in tiles if (t.getBBox().xMax() <= middle) == side), key=lambda t: t.getBBox().yMin())
        for south, north in zip(column, column[1:]):
            gap = microns(block, north.getBBox().yMin() - south.getBBox().yMax())
            if gap > TILE_CHANNEL_MAX:
                faults.append(f"channel {gap:.2f} um above {south.getName()}")
    report.item("tile placement", not faults and len(tiles) == 4, "; ".join(faults) or f"{len(tiles)} tiles")


def check_pins(report, block, settings):
    die = block.getDieArea()
    edges = tcl_list(settings["pin_edges"])
    rules = []
    for index in range(0, len(edges), 5):
        edge, groups, layers = edges[index], edges[index + 1].strip("{}").split(), edges[index + 2].strip("{}").split()
        rules.append((edge, groups, layers))
    faults = []
    straps = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        straps.setdefault(box.getTechLayer().getName(), []).append(box)
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        name = bterm.getName()
        rule = next((r for r in rules if any(fnmatch.fnmatchcase(name, g) or name == g for g in r[1])), None)
        pins = bterm.getBPins()
        if rule is None or not pins:
            faults.append(f"{name} unplaced or without an edge")
            continue
        edge, _, layers = rule
        for box in pins[0].getBoxes():
            layer = box.getTechLayer()
            touches = {"east": box.xMax() == die.xMax(), "west": box.xMin() == die.xMin(),
                       "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]
            grid = block.findTrackGrid(layer)
            centre = (box.yMin() + box.yMax()) // 2 if edge in ("east", "west") else (box.xMin() + box.xMax()) // 2
            tracks = [] if grid is None else grid.getGridY() if edge in ("east", "west") else grid.getGridX()
            if not touches or layer.getName() not in layers or centre not in set(tracks):
                faults.append(f"{name} on {layer.getName()} off the {edge} edge or its tracks")
            clear = 40
            for strap in straps.get(layer.getName(), []):
                if (box.xMin() < strap.xMax() + clear and strap.xMin() < box.xMax() + clear
                        and box.yMin() < strap.yMax() + clear and strap.yMin() < box.yMax() + clear):
                    faults.append(f"{name} on {layer.getName()} touches a supply strap")
                    break
    report.item("pins on their edges", not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
                if faults else f"{len(signals)} pins on tracks of their edges")


def check_scan(report, block, settings):
    chains = {}
    plain = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN"))
    for domain, ports in zip(*[iter(tcl_list(settings["scan_chains"]))] * 2):
        lengths = []
        for port in ports.strip("{}").split():
            bterm = block.findBTerm(f"scan_in[{port}]")
            net = bterm.getNet() if bterm else None
            length = 0
            while True:
                inst, finished = next_stage(net, f"scan_out[{port}]")
                if finished or inst is None or length > 100000:
                    length = length if finished else -1
                    break
                length += 1
                net = inst.findITerm("QN").getNet()
            lengths.append(length)
        chains[domain] = lengths
    faults = []
    for domain, lengths in chains.items():
        if min(lengths, default=-1) <= 0:
            faults.append(f"{domain}: broken chain")
            continue
        if max(lengths) > SCAN_LENGTH_MAX:
            faults.append(f"{domain}: {max(lengths)} flip-flops in one chain")
        if len(lengths) > 1 and (max(lengths) - min(lengths)) > SCAN_BALANCE * max(lengths):
            faults.append(f"{domain}: {min(lengths)} to {max(lengths)} flip-flops")
    if plain:
        faults.append(f"{plain} flip-flops without scan")
    summary = ", ".join(f"{d} {min(l)}..{max(l)} in {len(l)}" for d, l in chains.items() if l)
    report.item("scan chains", not faults, "; ".join(faults) or summary)


def check_layers(report, block, settings, limits):
    expected = limits["routing"]["top_layer"]
    layer = settings.get("max_routing_layer")
    pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND")
                  for pin in bterm.getBPins() for box in pin.getBoxes()}
    order = [f"M{n}" for n in range(1, 10)]
    high = [name for name in pin_layers if name in order and order.index(name) > order.index(expected)]
    report.item("routing layers", layer == expected and not high,
                f"flow routes M1 to {layer}, target M1 to {expected}, pins above: {high or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--expect-failure", action="store_true")
    arguments = parser.parse_args()

    settings = tcl_settings(arguments.settings)
    design = os.path.basename(arguments.settings).removesuffix(".tcl")
    with open(f"signoff/{design}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)

    report = Report()
    check_utilization(report, load(arguments.floorplan), design)
    block = load(arguments.placed)
    macros = check_macros(report, block, settings)
    if design == "sbuf_tile":
        check_tile_row(report, block, macros)
    else:
        check_slice_tiles(report, block, macros)
    check_pins(report, block, settings)
    check_scan(report, block, settings)
    check_layers(report, block, settings, limits)

    print(f"{report.failures} of the floorplan and scan checks fail for {arguments.placed}")
    if arguments.expect_failure:
        return 0 if report.failures else 1
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
