# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

# Targets
FLAT_UTILIZATION_PCT = 62.0
UTILIZATION_BAND_PCT = 5.0
DIE_LIMIT_MM2 = 7.0
DIE_ASPECT = 4.0
DIE_ASPECT_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 30.0
CHAINS = {"ringlet_port": 4, "tonopah_mrb": 20}
TOP_SIGNAL_LAYER = {"ringlet_port": "Metal5", "tonopah_mrb": "TopMetal1"}
TOP_SUPPLY_LAYER = {"ringlet_port": "TopMetal1", "tonopah_mrb": "TopMetal1"}
FORBIDDEN_LAYER = "TopMetal2"

# A macro whose keep-out comes nearer an edge than this blocks Metal1 to Metal4 for every pin over its span
PIN_REACH_UM = 100.0
# A bank's clock gate stands within this distance of the centre of its registers
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
CLOCK_GATE_REACH_UM = 60.0
CLOCK_GATE_BANK_LIMIT = 200

# Partitions at the top: orientation, row and end
PARTITIONS = {
    "u_port0": ("R0", "north", "west"),
    "u_port1": ("MY", "north", "east"),
    "u_port2": ("MX", "south", "west"),
    "u_port3": ("R180", "south", "east"),
}

# Pin groups: name, pattern, edge, end of that edge or None
PIN_GROUPS = {
    "ringlet_port": [
        ("MAC", r"^(mac_|rclk$|rrst_n$)", "north", None),
        ("switch, configuration and clock", r"^(ing_|egr_|cfg_|evt_|port_|clk_core$|core_rst_n$|scan_)", "south", "east"),
    ],
    "tonopah_mrb": [
        ("ring A MAC", r"^(mac[01]_|rclk[01]$|rrst[01]_n$)", "north", None),
        ("ring B MAC", r"^(mac[23]_|rclk[23]$|rrst[23]_n$)", "south", None),
        ("AHB and spine clocks", r"^(ahb_|hclk$|hresetn$|clk_core$|core_rst_n$|scan_clk$)", "west", None),
    ],
}

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_|^sg13g2_sdfbbp_")
# The stitch places active-low lockup latches; the latch files use active-high ones, which are no chain element
LATCH = re.compile(r"^sg13g2_dllrq_")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|antennanp)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")

failures = []
opened = []
pending = {}


def key_of(level, name):
    return f"floorplan/{level}/" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def report(ok, level, name, figure):
    # Hold a listed miss open, and a listed check that passes to the removal of its row
    key = key_of(level, name)
    if key in pending and ok:
        print(f"FAIL  {level:13s} {name}: {figure} [passes: remove the pending row {key}]", flush=True)
        failures.append(f"{level} {name}")
    elif key in pending:
        print(f"OPEN  {level:13s} {name}: {figure} [open: {pending[key]}]", flush=True)
        opened.append(key)
    else:
        print(f"{'PASS' if ok else 'FAIL'}  {level:13s} {name}: {figure}", flush=True)
        if not ok:
            failures.append(f"{level} {name}")


def read_pending(path):
    # Take the rows of this script from the project's pending list
    if not path or not os.path.exists(path):
        return
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan/"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""


def note(level, name, figure):
    print(f"info  {level:13s} {name}: {figure}", flush=True)


def read_config(path, values=None):
    # Read make assignments, following includes that resolve
    values = {} if values is None else values
    if not path:
        return values
    values.setdefault("FLOW_DIR", os.path.dirname(os.path.dirname(os.path.abspath(path))))
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?)=\s*(.*?)\s*$")
    inclusion = re.compile(r"^\s*-?include\s+(.+?)\s*$")

    def expand(text):
        return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)",
                      lambda match: values.get(match.group(1), os.environ.get(match.group(1), "")), text)

    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#", 1)[0]
        match = inclusion.match(line)
        if match:
            for name in expand(match.group(1)).split():
                if os.path.isfile(name):
                    read_config(name, values)
            continue
        match = assignment.match(line)
        if not match or "$(shell" in line or "$(abspath" in match.group(3):
            continue
        name, kind, value = match.groups()
        if kind == "?" and name in values:
            continue
        value = expand(value)
        values[name] = f"{values[name]} {value}".strip() if kind == "+" and name in values else value
    return values


def number(text):
    try:
        return float(text.split()[0])
    except (ValueError, IndexError, AttributeError):
        return None


class Level:
    def __init__(self, name, def_path, config_path, lefs):
        self.name = name
        self.config = read_config(config_path)
        self.db = odb.dbDatabase.create()
        for lef in lefs:
            odb.read_lef(self.db, lef)
        odb.read_def(self.db.getTech(), def_path)
        self.block = self.db.getChip().getBlock()
        self.def_path = def_path
        self.unit = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()
                      and not NOT_COUNTED.match(inst.getMaster().getName())]

    def box(self, rect):
        return tuple(value / self.unit for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.unit / self.unit

    def kit_macros(self):
        return [inst for inst in self.macros if inst.getMaster().getName().startswith("RM_IHPSG13_")]


def edge_of(level, box):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = level.die
    gaps = {"west": x0 - dx0, "east": dx1 - x1, "south": y0 - dy0, "north": dy1 - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 1.0 else None


def pin_boxes(level):
    found = []
    for term in level.block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                found.append((term.getName(), shape.getTechLayer().getName(), level.box(shape)))
    return found


def halo_of(level, inst):
    # Return the keep-out on each side (west, south, east, north)
    halo = inst.getHalo()
    if halo is not None:
        return level.box(halo)
    setting = number(level.config.get("MACRO_PLACE_HALO", ""))
    setting = setting if setting is not None else 0.0
    return (setting, setting, setting, setting)


def grown(box, halo):
    return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])


def pin_edge_of(level, inst):
    # Return the side (0 west, 1 south, 2 east, 3 north) that holds most of a macro's signal pins as placed
    side = TURN[inst.getOrient()][pin_side(inst.getMaster())]
    return {"west": 0, "south": 1, "east": 2, "north": 3}[side]


def check_die(level):
    x0, y0, x1, y1 = level.die
    width = x1 - x0
    height = y1 - y0
    area = width * height / 1e6
    figure = f"{width:.1f} x {height:.1f} um, {area:.3f} mm2"
    if level.name == "tonopah_mrb":
        report(area <= DIE_LIMIT_MM2, level.name, "die area", f"{figure} (limit {DIE_LIMIT_MM2} mm2)")
        aspect = width / height
        report(abs(aspect / DIE_ASPECT - 1) <= DIE_ASPECT_TOLERANCE, level.name, "die aspect",
               f"{aspect:.3f}:1 (target {DIE_ASPECT}:1)")
    else:
        # Fit two partitions across and two rows up the largest 4:1 die within the limit
        top_width = (DIE_LIMIT_MM2 * 1e6 * DIE_ASPECT) ** 0.5
        top_height = top_width / DIE_ASPECT
        report(width <= top_width / 2 and height <= top_height / 2, level.name, "partition outline",
               f"{figure} (at most {top_width / 2:.1f} x {top_height / 2:.1f} um, a quarter of the largest top)")


def check_layers(level):
    tech = level.db.getTech()
    limit = tech.findLayer(TOP_SIGNAL_LAYER[level.name]).getRoutingLevel()
    supply_limit = tech.findLayer(TOP_SUPPLY_LAYER[level.name]).getRoutingLevel()
    setting = level.config.get("MAX_ROUTING_LAYER")
    report(setting == TOP_SIGNAL_LAYER[level.name], level.name, "flow top routing layer",
           f"{setting} (plan {TOP_SIGNAL_LAYER[level.name]})")

    # Collect every layer that pins and wires use
    signal = {}
    supply = {}
    for name, layer, _ in pin_boxes(level):
        signal.setdefault(layer, 0)
        signal[layer] += 1
    decoder = odb.dbWireDecoder()
    for net in level.block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            while True:
                code = decoder.next()
                if code == odb.dbWireDecoder.END_DECODE:
                    break
                if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE):
                    layer = decoder.getLayer().getName()
                    signal[layer] = signal.get(layer, 0) + 1
                elif code == odb.dbWireDecoder.TECH_VIA:
                    layer = decoder.getTechVia().getTopLayer().getName()
                    signal[layer] = signal.get(layer, 0) + 1
                elif code == odb.dbWireDecoder.VIA:
                    layer = decoder.getVia().getTopLayer().getName()
                    signal[layer] = signal.get(layer, 0) + 1
        for special in net.getSWires():
            for shape in special.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = shape.getTechLayer().getName()
                supply[layer] = supply.get(layer, 0) + 1

    def level_of(layer):
        found = tech.findLayer(layer)
        return found.getRoutingLevel() if found is not None else 0

    above = sorted(layer for layer in signal if level_of(layer) > limit)
    report(not above, level.name, "signal layers",
           f"{', '.join(sorted(signal, key=level_of))} (at most {TOP_SIGNAL_LAYER[level.name]})"
           + (f"; above: {', '.join(above)}" if above else ""))
    above = sorted(layer for layer in supply if level_of(layer) > supply_limit)
    report(not above and supply, level.name, "supply layers",
           (f"{', '.join(sorted(supply, key=level_of))}" if supply else "no supply wires")
           + f" (at most {TOP_SUPPLY_LAYER[level.name]})" + (f"; above: {', '.join(above)}" if above else ""))
    used = signal.get(FORBIDDEN_LAYER, 0) + supply.get(FORBIDDEN_LAYER, 0)
    report(used == 0, level.name, f"{FORBIDDEN_LAYER} unused", f"{used} shapes")


def check_pins(level):
    pins = pin_boxes(level)
    if not pins:
        report(False, level.name, "pins", "no placed pins")
        return
    dx0, _, dx1, _ = level.die
    centre = (dx0 + dx1) / 2

    # Hold each group to its edge
    for group, pattern, edge, end in PIN_GROUPS[level.name]:
        members = [(name, box) for name, _, box in pins if re.match(pattern, name)]
        wrong = sorted({name for name, box in members if edge_of(level, box) != edge
                        or (end == "east" and box[0] < centre) or (end == "west" and box[2] > centre)})
        where = edge + (f", {end} end" if end else "")
        report(members and not wrong, level.name, f"{group} pins on the {where}",
               f"{len(members)} shapes" + (f"; off: {', '.join(wrong[:6])}" + (" ..." if len(wrong) > 6 else "")
                                           if wrong else "") if members else "no such pins")

    # Keep every pin clear of the span of a macro that stands near its edge
    blocked = []
    for name, _, box in pins:
        edge = edge_of(level, box)
        if edge is None:
            blocked.append((name, "off every edge"))
            continue
        for inst in level.kit_macros():
            x0, y0, x1, y1 = grown(level.box(inst.getBBox()), halo_of(level, inst))
            dx0, dy0, dx1, dy1 = level.die
            depth = {"west": x0 - dx0, "east": dx1 - x1, "south": y0 - dy0, "north": dy1 - y1}[edge]
            if edge in ("north", "south"):
                over = box[2] > x0 and box[0] < x1
            else:
                over = box[3] > y0 and box[1] < y1
            if over and depth < PIN_REACH_UM:
                blocked.append((name, inst.getName()))
                break
    report(not blocked, level.name, "pins clear of macro spans and keep-outs",
           f"{len(pins)} pin shapes, {len(blocked)} within the span of a macro less than {PIN_REACH_UM:.0f} um from its edge"
           + (": " + ", ".join(f"{name} at {macro}" for name, macro in blocked[:6]) if blocked else ""))


def check_keepouts(level):
    macros = level.kit_macros()
    if not macros:
        note(level.name, "macro keep-outs", "no kit macros")
        return
    setting = number(level.config.get("MACRO_PLACE_HALO", ""))
    closest = {}
    for inst in macros:
        closest[inst.getName()] = None
    boxes = [(inst.getName(), level.box(inst.getBBox()), halo_of(level, inst)) for inst in macros]
    intruders = []
    for cell in level.cells:
        cx0, cy0, cx1, cy1 = level.box(cell.getBBox())
        for name, box, halo in boxes:
            x0, y0, x1, y1 = box
            gap = max(x0 - cx1, cx0 - x1, y0 - cy1, cy0 - y1, 0.0)
            if closest[name] is None or gap < closest[name]:
                closest[name] = gap
            gx0, gy0, gx1, gy1 = grown(box, halo)
            if cx0 < gx1 - 0.01 and cx1 > gx0 + 0.01 and cy0 < gy1 - 0.01 and cy1 > gy0 + 0.01:
                intruders.append((cell.getName(), name, gap))
    least = min(min(halo) for _, _, halo in boxes)
    report(least > 0, level.name, "macro keep-out set",
           f"at least {least:.1f} um" + (f" (MACRO_PLACE_HALO {setting:g})" if setting is not None else ""))

    # Hold the wide keep-out on the edge of each macro that holds its pins
    pin_setting = number(level.config.get("MACRO_PIN_HALO", ""))
    short = []
    for inst in macros:
        edge = pin_edge_of(level, inst)
        if edge is None or pin_setting is None or halo_of(level, inst)[edge] < pin_setting - 0.01:
            short.append(inst.getName())
    report(pin_setting is not None and not short, level.name, "keep-out on each macro's pin edge",
           f"{len(macros) - len(short)} of {len(macros)} macros keep at least "
           + (f"{pin_setting:g} um (MACRO_PIN_HALO)" if pin_setting is not None else "an unset MACRO_PIN_HALO")
           + (": short at " + ", ".join(short[:6]) if short else ""))
    nearest = min((gap for gap in closest.values() if gap is not None), default=None)
    report(not intruders, level.name, "cells outside macro keep-outs",
           f"{len(intruders)} inside; nearest cell {nearest:.1f} um from a macro" if nearest is not None
           else f"{len(intruders)} inside; no cells")


def pin_side(master):
    # Find the edge that a macro's signal pins sit on, drawn in R0
    width = master.getWidth()
    height = master.getHeight()
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBBox()
        gaps = {"south": box.yMin(), "north": height - box.yMax(), "west": box.xMin(), "east": width - box.xMax()}
        counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get)


TURN = {
    "R0": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "MX": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "MY": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "R180": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "R90": {"south": "east", "north": "west", "west": "south", "east": "north"},
    "R270": {"south": "west", "north": "east", "west": "north", "east": "south"},
    "MXR90": {"south": "west", "north": "east", "west": "south", "east": "north"},
    "MYR90": {"south": "east", "north": "west", "west": "north", "east": "south"},
}


def check_clock_gates(level):
    # Hold each bank's clock gate by the registers that it clocks, at the placed layout before the trees
    # The partition's root gate feeds the whole datapath through the clock mux and is left out.
    far = []
    worst = 0.0
    gates = 0
    for inst in level.block.getInsts():
        if inst.getMaster().getName() != CLOCK_GATE_CELL:
            continue
        output = inst.findITerm("GCLK")
        net = output.getNet() if output is not None else None
        sinks = [iterm.getInst() for iterm in net.getITerms()] if net is not None else []
        # A scan lockup latch on the gated clock sits by the next chain element, not in the bank
        sinks = [sink for sink in sinks if sink != inst and not LATCH.match(sink.getMaster().getName())]
        if not sinks or len(sinks) > CLOCK_GATE_BANK_LIMIT or any(s.getMaster().getName() == CLOCK_GATE_CELL for s in sinks):
            continue
        gates += 1
        gx, gy = inst.getLocation()
        centre_x = sum(sink.getLocation()[0] for sink in sinks) / len(sinks)
        centre_y = sum(sink.getLocation()[1] for sink in sinks) / len(sinks)
        distance = (abs(gx - centre_x) + abs(gy - centre_y)) / level.unit
        worst = max(worst, distance)
        if distance > CLOCK_GATE_REACH_UM:
            far.append(f"{inst.getName()} {distance:.0f} um")
    if gates == 0:
        note(level.name, "clock gates by their banks", "no bank clock gates")
        return
    report(not far, level.name, "clock gates by their banks",
           f"{gates} gates, farthest {worst:.1f} um from the centre of its registers (limit {CLOCK_GATE_REACH_UM:.0f} um)"
           + (": " + ", ".join(far[:6]) if far else ""))


def check_orientation(level):
    # Face each kit macro's pins towards the middle of the core, where its logic sits
    cx = (level.core[0] + level.core[2]) / 2
    cy = (level.core[1] + level.core[3]) / 2
    wrong = []
    for inst in level.kit_macros():
        orient = inst.getOrient()
        side = TURN[orient][pin_side(inst.getMaster())]
        x0, y0, x1, y1 = level.box(inst.getBBox())
        toward = {"south": cy < y0, "north": cy > y1, "west": cx < x0, "east": cx > x1}
        inside = {"south": cy < (y0 + y1) / 2, "north": cy > (y0 + y1) / 2,
                  "west": cx < (x0 + x1) / 2, "east": cx > (x0 + x1) / 2}
        if not (toward[side] or inside[side]):
            wrong.append(f"{inst.getName()} {orient} pins {side}")
    macros = level.kit_macros()
    report(not wrong, level.name, "macro pins face the logic",
           f"{len(macros)} macros" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    if level.name != "tonopah_mrb":
        return

    # Place the four partitions as planned
    dx0, dy0, dx1, dy1 = level.die
    mid_x = (dx0 + dx1) / 2
    mid_y = (dy0 + dy1) / 2
    boxes = {}
    for name, (orient, row, end) in PARTITIONS.items():
        inst = level.block.findInst(name)
        if inst is None:
            report(False, level.name, f"{name} placement", "not found")
            continue
        box = level.box(inst.getBBox())
        boxes[name] = box
        at_row = "north" if (box[1] + box[3]) / 2 > mid_y else "south"
        at_end = "east" if (box[0] + box[2]) / 2 > mid_x else "west"
        report(inst.getOrient() == orient and at_row == row and at_end == end, level.name, f"{name} placement",
               f"{inst.getOrient()} at the {at_row} {at_end} (plan {orient} at the {row} {end})")

    # Keep the channel between the two partitions of a row narrow
    for west, east in (("u_port0", "u_port1"), ("u_port2", "u_port3")):
        if west in boxes and east in boxes:
            gap = boxes[east][0] - boxes[west][2]
            report(0 <= gap < CHANNEL_LIMIT_UM, level.name, f"channel {west} to {east}",
                   f"{gap:.1f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")


def union_area(boxes):
    # Return the area that a set of boxes covers, overlaps counted once
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += (right - left) * covered
    return total


def keep_outs(level):
    # Return each macro's box grown by its halo and clipped to the core
    cx0, cy0, cx1, cy1 = level.core
    boxes = []
    for inst in level.macros:
        x0, y0, x1, y1 = level.box(inst.getBBox())
        gx0, gy0, gx1, gy1 = grown((x0, y0, x1, y1), halo_of(level, inst))
        box = (max(cx0, gx0), max(cy0, gy0), min(cx1, gx1), min(cy1, gy1))
        if box[2] > box[0] and box[3] > box[1]:
            boxes.append(box)
    return boxes


def utilization(level, partition=None):
    # Return the level's standard-cell area and placeable core, and the same summed over the flat design
    cells = sum(level.area(inst) for inst in level.cells)
    core = (level.core[2] - level.core[0]) * (level.core[3] - level.core[1])
    placeable = core - union_area(keep_outs(level))
    flat_cells, flat_placeable = cells, placeable
    if partition is not None:
        blocks = [inst for inst in level.macros if inst not in level.kit_macros()]
        part_cells, part_placeable, _, _ = utilization(partition)
        flat_cells += len(blocks) * part_cells
        flat_placeable += len(blocks) * part_placeable
    return cells, placeable, flat_cells, flat_placeable


def check_utilization(level, partition=None, start=None, start_partition=None):
    # Utilization is the standard-cell area, scan flops included, over the core less the macros and their halos
    # It is held at the start of placement where that layout is given, and the placed figure is shown beside it.
    low = FLAT_UTILIZATION_PCT - UTILIZATION_BAND_PCT
    high = FLAT_UTILIZATION_PCT + UTILIZATION_BAND_PCT
    if start is not None:
        cells, placeable, _, _ = utilization(level, partition)
        note(level.name, "utilization after placement", f"{100 * cells / placeable:.1f}% ({cells / 1e6:.3f} mm2)")
        if partition is not None:
            _, _, flat_cells, flat_placeable = utilization(level, partition)
            note("flat", "utilization after placement", f"{100 * flat_cells / flat_placeable:.1f}%")
        level, partition = start, start_partition
    cells, placeable, flat_cells, flat_placeable = utilization(level, partition)
    own = 100 * cells / placeable
    report(low <= own <= high, level.name, "utilization of the level",
           f"{own:.1f}% ({cells / 1e6:.3f} mm2 of standard cells over {placeable / 1e6:.3f} mm2 of placeable core"
           f"{', at the start of placement' if start is not None else ''}"
           f"; target {FLAT_UTILIZATION_PCT:.0f} +- {UTILIZATION_BAND_PCT:.0f}%)")
    setting = number(level.config.get("CORE_UTILIZATION", ""))
    if setting is not None:
        report(setting == FLAT_UTILIZATION_PCT, level.name, "flow CORE_UTILIZATION",
               f"{setting:g} (target {FLAT_UTILIZATION_PCT:.0f})")
    if partition is not None:
        value = 100 * flat_cells / flat_placeable
        report(low <= value <= high, "flat", "utilization",
               f"{value:.1f}% ({flat_cells / 1e6:.3f} mm2 of standard cells over {flat_placeable / 1e6:.3f} mm2"
               f" of placeable core)")


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(level, inst):
    # Trace a clock pin back through buffers and gates to its port or clock mux
    term = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
    net = term.getNet() if term is not None else None
    for _ in range(64):
        if net is None:
            return "unclocked"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return net.getName()
        master = driver.getInst().getMaster().getName()
        if PASS_THROUGH.match(master):
            source = driver.getInst().findITerm("A")
        elif CLOCK_GATE.match(master):
            source = driver.getInst().findITerm("CLK")
        else:
            return driver.getInst().getName()
        net = source.getNet() if source is not None else None
    return "too deep"


def chain_step(net, seen):
    # Find the next chain element that a net feeds: a scan input, a lockup latch, a partition or a port
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT":
                found.append(("port", term.getName(), None))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            pin = term.getMTerm().getName()
            if master.isBlock() and pin.startswith("scan_in"):
                found.append(("partition", inst, pin.replace("scan_in", "scan_out")))
            elif FLOP.match(master.getName()) and pin == "SCD":
                found.append(("flop", inst, None))
            elif LATCH.match(master.getName()) and pin == "D":
                found.append(("latch", inst, None))
            elif PASS_THROUGH.match(master.getName()):
                out = inst.findITerm("X") or inst.findITerm("Y")
                stack.append(out.getNet() if out is not None else None)
    return found


def check_scan(level):
    claims = any("STITCH" in name and value.strip() not in ("", "0") for name, value in level.config.items())
    flops = [inst for inst in level.insts if FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    note(level.name, "flops", f"{len(flops)}, {len(scan)} of them scan flops")
    chains = []
    problems = []
    for index in range(CHAINS[level.name]):
        start = level.block.findBTerm(f"scan_in[{index}]")
        if start is None:
            problems.append(f"no port scan_in[{index}]")
            continue
        seen = set()
        net = start.getNet()
        flops_in_chain = 0
        partitions_in_chain = 0
        domains = []
        ended = None
        for _ in range(200000):
            found = chain_step(net, seen)
            if not found:
                break
            # Follow the scan path where a net also feeds functional output ports
            scan_steps = [step for step in found if step[0] != "port" or str(step[1]).startswith("scan_out")]
            kind, item, extra = (scan_steps or found)[0]
            if kind == "port":
                ended = item
                break
            if kind == "partition":
                partitions_in_chain += 1
                domains.append(item.getName())
                out = item.findITerm(extra)
                net = out.getNet() if out is not None else None
                continue
            if kind == "flop":
                flops_in_chain += 1
                domains.append(clock_root(level, item))
            else:
                domains.append("lockup")
            out = item.findITerm("Q") or item.findITerm("Q_N")
            net = out.getNet() if out is not None else None
        mixed = sum(1 for a, b in zip(domains, domains[1:]) if "lockup" not in (a, b) and a != b
                    and not a.startswith("u_port") and not b.startswith("u_port"))
        chains.append((index, flops_in_chain, partitions_in_chain))
        if ended != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {ended or 'nothing'} after {flops_in_chain + partitions_in_chain} elements")
        if mixed:
            problems.append(f"chain {index} changes clock {mixed} times without a lockup latch")

    # Count as stitched only chains through this level's own flops; chains that only pass a partition are wired in the RTL
    own = [chain for chain in chains if chain[1] > 0]
    through = [chain for chain in chains if chain[1] == 0 and chain[2] > 0]
    lengths = ", ".join(f"{flops}" + (f"+{parts} partition" if parts else "") for _, flops, parts in chains)
    if not own and not claims:
        note(level.name, "scan chains", f"not stitched, and the flow does not stitch; {len(through)} chains pass a partition")
        return
    expected = CHAINS[level.name] - len(through)
    report(not problems and len(own) == expected, level.name, "scan chains",
           f"{len(own)} of {expected} own chains stitched, flops per chain {lengths or 'none'}"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def read_list_tables(path, title):
    # Return the rows of each list-table in the section of an RST document with the given title
    with open(path) as handle:
        lines = handle.read().splitlines()
    underline = re.compile(r"^([-=~^])\1{2,}$")
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and not lines[index].startswith(" ") and underline.match(lines[index + 1])]
    starts = [index for index in headings if lines[index].strip() == title]
    if not starts:
        return None
    later = [index for index in headings if index > starts[0]]
    section = lines[starts[0] + 2:later[0] if later else len(lines)]
    tables = []
    for line in section:
        stripped = line.strip()
        if stripped.startswith(".. list-table::"):
            tables.append([])
        elif tables and stripped.startswith("* - "):
            tables[-1].append([stripped[4:].strip()])
        elif tables and tables[-1] and stripped.startswith("- "):
            tables[-1][-1].append(stripped[2:].strip())
    return tables


def expected_mac_pins(path):
    # Expand the integration notes' MAC-edge tables into name -> (edge, layer, offset from the west edge)
    tables = read_list_tables(path, "MAC-edge pin order")
    if not tables or len(tables) < 2:
        return None
    ports, order = tables[0][1:], tables[1][1:]
    names = []
    for positions, pins in order:
        numbers = [int(word) for word in re.findall(r"\d+", positions)]
        first, last = numbers[0], numbers[-1]
        found = re.findall(r"``([^`]+)``", pins)
        if len(found) == 1 and first == last:
            names.append((first, found[0]))
        elif len(found) == 2:
            base, low = re.match(r"^(.*)\[(\d+)\]$", found[0]).groups()
            for bit in range(last - first + 1):
                names.append((first + bit, f"{base}[{int(low) + bit}]"))
        else:
            raise ValueError(f"unread row of the pin order: {positions} | {pins}")
    expected = {}
    for port, edge, layer, offset, step in ports:
        for position, name in names:
            pin = name.replace("macN_", f"mac{port}_").replace("rclkN", f"rclk{port}").replace("rrstN_n", f"rrst{port}_n")
            expected[pin] = (edge, layer, float(offset) + float(step) * position)
    return expected


def check_pin_order(level, path):
    # Hold every MAC-edge pin of the top to the order, side, layer and offset of the integration notes
    try:
        expected = expected_mac_pins(path)
    except (OSError, ValueError, AttributeError) as error:
        report(False, level.name, "MAC-edge pin order", f"cannot read the table in {path}: {error}")
        return
    if not expected:
        report(False, level.name, "MAC-edge pin order", f"no MAC-edge pin order tables in {path}")
        return
    found = {}
    for name, layer, box in pin_boxes(level):
        if re.match(r"^(mac\d_|rclk\d$|rrst\d_n$)", name):
            found[name] = (edge_of(level, box), layer, (box[0] + box[2]) / 2 - level.die[0])
    problems = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            problems.append(f"{name} missing")
        elif name not in expected:
            problems.append(f"{name} not in the table")
        else:
            edge, layer, offset = expected[name]
            got_edge, got_layer, got_offset = found[name]
            if got_edge != edge or got_layer != layer or abs(got_offset - offset) > 0.005:
                problems.append(f"{name} at {got_edge} {got_layer} {got_offset:.2f} um (table {edge} {layer} {offset:.2f} um)")
    report(not problems, level.name, "MAC-edge pin order",
           f"{len(found)} pins against {len(expected)} in the table"
           + (f"; {len(problems)} differ: {'; '.join(problems[:4])}" if problems else ", every one in place"))


def check_level(level, partition=None, start=None, start_partition=None, pin_order=None):
    print(f"checking {level.name}: {level.def_path}, {len(level.insts)} instances, {len(level.macros)} macros", flush=True)
    check_die(level)
    check_layers(level)
    check_pins(level)
    check_keepouts(level)
    check_orientation(level)
    check_clock_gates(level)
    check_utilization(level, partition, start, start_partition)
    check_scan(level)
    if pin_order and level.name == "tonopah_mrb":
        check_pin_order(level, pin_order)


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed design to the floorplan and scan targets. Run it under openroad -python from the "
                    "project's root, for either level or both. It exits with 1 when a check misses or cannot run.")
    parser.add_argument("--port-def")
    parser.add_argument("--port-config")
    parser.add_argument("--top-def")
    parser.add_argument("--top-config")
    parser.add_argument("--port-start-def", help="the partition at the start of placement, for utilization")
    parser.add_argument("--top-start-def", help="the top at the start of placement, for utilization")
    parser.add_argument("--port-lef", help="the partition's abstract, for the top")
    parser.add_argument("--pin-order", help="the integration notes, whose MAC-edge tables the top's pins must follow")
    parser.add_argument("--pin-order-only", action="store_true", help="check the MAC-edge pin order alone")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--pending", default="tb/pending", help="the project's list of open items")
    args = parser.parse_args(sys.argv[1:])
    read_pending(args.pending)
    if not args.port_def and not args.top_def:
        parser.error("give --port-def, --top-def or both")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    memories = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += sorted(os.path.join(memories, name) for name in os.listdir(memories)
                   if re.match(r"RM_IHPSG13_(1P_256x32|1P_256x64|1P_512x64|2P_256x32)_c2_bm_bist\.lef$", name))
    lefs += args.lef

    partition = None
    start_partition = None
    for name, def_path, start_path, config, extra in (
            ("ringlet_port", args.port_def, args.port_start_def, args.port_config, []),
            ("tonopah_mrb", args.top_def, args.top_start_def, args.top_config, [args.port_lef] if args.port_lef else [])):
        if not def_path:
            continue
        inputs = [def_path] + ([start_path] if start_path else []) + extra + ([config] if config else [])
        missing = [path for path in inputs if not os.path.exists(path)]
        if missing:
            report(False, name, "inputs", f"missing {', '.join(missing)}")
            continue
        print(f"reading {name}", flush=True)
        level = Level(name, def_path, config, lefs + extra)
        start = Level(name, start_path, config, lefs + extra) if start_path else None
        if args.pin_order_only:
            if name == "tonopah_mrb":
                check_pin_order(level, args.pin_order)
            continue
        check_level(level, partition if name == "tonopah_mrb" else None, start,
                    start_partition if name == "tonopah_mrb" else None, args.pin_order)
        if name == "ringlet_port":
            partition = level
            start_partition = start

    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} checks missed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print(f"FLOORPLAN {'OPEN' if opened else 'PASS'}" + (f": {len(opened)} listed as pending" if opened else ""), flush=True)


main()
