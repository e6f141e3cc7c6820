#!/usr/bin/env python3
# Layout figures for the integration notes

import argparse
import csv
import functools
import hashlib
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_|^sg13g2_sdfbbp_")
LATCH = re.compile(r"^sg13g2_dllrq_")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|antennanp)")
KIT_MACRO = re.compile(r"^RM_IHPSG13_")
SUPPLY_LAYER = "TopMetal1"
WEST_PINS = ["clk_core", "hclk", "scan_clk", "core_rst_n", "hresetn", "scan_mode", "scan_en"]
WEST_GROUPS = [("ahb_*", r"^ahb_"), ("scan_in", r"^scan_in\["), ("scan_out", r"^scan_out\["),
               ("port_up", r"^port_up\[")]
MAC_PIN = re.compile(r"^(mac(\d)_.*|rclk(\d)|rrst(\d)_n)$")

# Placement of a shape point for each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}

# Sections of a DEF that give no figure here
SKIPPED = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS",
           "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY"}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class NotUnderstood(Exception):
    pass


class NotAvailable(Exception):
    pass


def progress(text):
    print(f"integration figures: {text}", file=sys.stderr, flush=True)


def shown(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


@functools.lru_cache(maxsize=None)
def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def um(value):
    return f"{value:,.2f}"


def span(low, high):
    return f"{um(low)} to {um(high)}"


def ranges(numbers):
    # Write sorted integers as runs, 0 to 3, 5
    numbers = sorted(numbers)
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in runs)


class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.unit = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.terms = {}
        self.read()

    def fail(self, number, line, why):
        raise NotUnderstood(f"{shown(self.path)} line {number}: {why}: '{line.strip()[:100]}'")

    def read(self):
        digest = hashlib.sha256()
        section = None
        declared = {}
        ended = False
        pin = None
        port = None
        net = None
        connecting = False
        with open(self.path, "rb") as handle:
            for number, raw in enumerate(handle, 1):
                digest.update(raw)
                try:
                    line = raw.decode()
                except UnicodeDecodeError:
                    self.fail(number, repr(raw[:60]), "not text")
                words = line.split()
                if ended:
                    if words:
                        self.fail(number, line, "text after END DESIGN")
                    continue
                if not words or words[0].startswith("#"):
                    continue

                # Close a section
                if words[0] == "END":
                    if words[1:] == ["DESIGN"] and section is None:
                        ended = True
                        continue
                    if section is None or words[1:] != [section] or pin is not None:
                        self.fail(number, line, "END of a section that is not open, or of an open pin")
                    section = None
                    continue

                # Skip sections without figures
                if section in SKIPPED:
                    continue

                # Open a section
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS") or words[0] in SKIPPED:
                        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            self.fail(number, line, "section header")
                        section = words[0]
                        declared[section] = int(words[1])
                        continue
                    if words[0] not in HEADER:
                        self.fail(number, line, "unknown statement")
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                            self.fail(number, line, "units")
                        self.unit = int(words[3])
                    elif words[0] == "DIEAREA":
                        points = re.findall(POINT, line)
                        if len(points) != 2 or not line.rstrip().endswith(";"):
                            self.fail(number, line, "die area other than a rectangle")
                        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                        self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    continue

                if section == "COMPONENTS":
                    match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*);\s*$", line)
                    if not match:
                        self.fail(number, line, "component")
                    name, master, rest = match.groups()
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\S+)", rest)
                    if place and place.group(4) not in ORIENTATIONS:
                        self.fail(number, line, "orientation")
                    self.components[name] = (master, (int(place.group(2)), int(place.group(3)), place.group(4))
                                             if place else None)
                    continue

                if section == "PINS":
                    stripped = line.strip()
                    if stripped.startswith("- "):
                        if pin is not None:
                            self.fail(number, line, f"pin {pin['name']} not closed")
                        head = re.match(r"^-\s+(\S+)(.*)$", stripped)
                        rest = head.group(2)
                        found = dict(re.findall(r"\+\s+(NET|DIRECTION|USE)\s+(\S+)", rest))
                        pin = {"name": head.group(1), "net": found.get("NET"), "direction": found.get("DIRECTION"),
                               "use": found.get("USE", "SIGNAL"), "ports": []}
                        port = None
                        stripped = rest
                    elif pin is None:
                        self.fail(number, line, "pin statement outside a pin")
                    for clause in re.findall(r"\+\s+[^+;]*|;", stripped):
                        parts = clause.split()
                        if clause == ";":
                            self.pins[pin["name"]] = pin
                            pin = port = None
                        elif parts[1] == "PORT":
                            port = {"shapes": [], "place": None}
                            pin["ports"].append(port)
                        elif parts[1] == "LAYER":
                            points = re.findall(POINT, clause)
                            if len(points) != 2 or "MASK" in parts or "SPACING" in parts or "DESIGNRULEWIDTH" in parts:
                                self.fail(number, line, "pin shape")
                            if port is None:
                                port = {"shapes": [], "place": None}
                                pin["ports"].append(port)
                            (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                            port["shapes"].append((parts[2], x0, y0, x1, y1))
                        elif parts[1] in ("PLACED", "FIXED", "COVER"):
                            points = re.findall(POINT, clause)
                            if len(points) != 1 or parts[-1] not in ORIENTATIONS or port is None:
                                self.fail(number, line, "pin placement")
                            port["place"] = (int(points[0][0]), int(points[0][1]), parts[-1])
                        elif parts[1] in ("NET", "DIRECTION", "USE", "SPECIAL"):
                            continue
                        else:
                            self.fail(number, line, f"pin clause {parts[1]}")
                    continue

                if section == "NETS":
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        head = re.match(r"^-\s+(\S+)(.*)$", stripped.rstrip())
                        net = head.group(1)
                        self.nets[net] = []
                        connecting = True
                        text = head.group(2)
                    elif stripped.startswith("(") and connecting:
                        text = stripped.rstrip()
                    elif stripped.startswith(("+", "NEW", ";")) or (stripped.startswith("(") and not connecting):
                        connecting = False
                        continue
                    else:
                        self.fail(number, line, "net statement")
                    cut = re.search(r"(^|\s)(\+|;)", text)
                    if cut:
                        connecting = False
                        text = text[:cut.start()]
                    left = CONNECTION.sub("", text).strip()
                    if left:
                        self.fail(number, line, "net connection")
                    for inst, pin_name in CONNECTION.findall(text):
                        self.nets[net].append((inst, pin_name))
                        self.terms[(inst, pin_name)] = net
                    continue

        # Hold the file to its own counts, which catches a cut file
        self.sha = digest.hexdigest()
        if not ended:
            raise NotUnderstood(f"{shown(self.path)}: no END DESIGN, the file is cut short")
        for name in (None if self.design else "DESIGN", None if self.unit else "UNITS", None if self.die else "DIEAREA"):
            if name:
                raise NotUnderstood(f"{shown(self.path)}: no {name} statement")
        counts = {"COMPONENTS": len(self.components), "PINS": len(self.pins), "NETS": len(self.nets)}
        for section, count in counts.items():
            if section in declared and declared[section] != count:
                raise NotUnderstood(f"{shown(self.path)}: {section} declares {declared[section]}, holds {count}")
            if section not in declared:
                raise NotUnderstood(f"{shown(self.path)}: no {section} section")

    def microns(self, value):
        return value / self.unit

    def pin_shapes(self, name):
        # Return each shape of a pin as (layer, x0, y0, x1, y1) in microns
        shapes = []
        for port in self.pins[name]["ports"]:
            if port["place"] is None:
                raise NotUnderstood(f"{shown(self.path)}: pin {name} has a shape without a placement")
            origin_x, origin_y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.append((layer, self.microns(origin_x + min(ax, bx)), self.microns(origin_y + min(ay, by)),
                               self.microns(origin_x + max(ax, bx)), self.microns(origin_y + max(ay, by))))
        return shapes

    def pin_centre(self, name):
        shapes = self.pin_shapes(name)
        if len(shapes) != 1:
            raise NotAvailable(f"pin {name} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        return layer, (x0 + x1) / 2, (y0 + y1) / 2, (x0, y0, x1, y1)

    def die_um(self):
        return tuple(self.microns(value) for value in self.die)

    def edge_of(self, box):
        x0, y0, x1, y1 = box
        dx0, dy0, dx1, dy1 = self.die_um()
        gaps = {"west": x0 - dx0, "east": dx1 - x1, "south": y0 - dy0, "north": dy1 - y1}
        edge = min(gaps, key=gaps.get)
        return edge if gaps[edge] < 1.0 else None

    def supply_pins(self, use):
        return [name for name, pin in self.pins.items() if pin["use"] == use]


class Report:
    def __init__(self):
        self.lines = []
        self.problems = []

    def section(self, title):
        self.lines.append("")
        self.lines.append(title)

    def add(self, label, text):
        self.lines.append(f"  {label:<30} {text}")

    def missing(self, label, reason, problem=False):
        self.add(label, f"not available ({reason})")
        if problem:
            self.problems.append(f"{label}: {reason}")


# Outline and partitions

def partition_boxes(top, port):
    boxes = {}
    width = port.die[2] - port.die[0]
    height = port.die[3] - port.die[1]
    for name, (master, place) in sorted(top.components.items()):
        if master != port.design:
            continue
        if place is None:
            raise NotAvailable(f"{name} is not placed")
        x, y, orientation = place
        w, h = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (top.microns(x), top.microns(y), top.microns(x + w), top.microns(y + h), orientation)
    if not boxes:
        raise NotAvailable(f"the top places no {port.design}")
    return boxes


def rows_of(boxes):
    bottoms = sorted({box[1] for box in boxes.values()})
    if len(bottoms) != 2:
        raise NotAvailable(f"partitions stand in {len(bottoms)} rows, not two")
    south = {name: box for name, box in boxes.items() if box[1] == bottoms[0]}
    north = {name: box for name, box in boxes.items() if box[1] == bottoms[1]}
    return south, north


def report_outline(report, top, port, lef_path):
    report.section("Outline")
    x0, y0, x1, y1 = top.die_um()
    report.add("die", f"{um(x1 - x0)} x {um(y1 - y0)} um ({(x1 - x0) * (y1 - y0) / 1e6:.3f} mm2)")
    px0, py0, px1, py1 = port.die_um()
    report.add("partition", f"{um(px1 - px0)} x {um(py1 - py0)} um ({(px1 - px0) * (py1 - py0) / 1e6:.3f} mm2)")
    if lef_path is None:
        report.missing("partition in the LEF abstract", "no LEF abstract given")
    elif not os.path.exists(lef_path):
        report.missing("partition in the LEF abstract", f"no file {shown(lef_path)}")
    else:
        size = None
        with open(lef_path) as handle:
            inside = False
            for line in handle:
                words = line.split()
                if words[:2] == ["MACRO", port.design]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    match = re.match(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$", line.strip())
                    if not match:
                        report.missing("partition in the LEF abstract", f"SIZE line not understood: {line.strip()}", True)
                        size = False
                        break
                    size = (float(match.group(1)), float(match.group(2)))
                    break
        if size is None:
            report.missing("partition in the LEF abstract", f"no SIZE for MACRO {port.design}", True)
        elif size:
            agrees = abs(size[0] - (px1 - px0)) < 0.0005 and abs(size[1] - (py1 - py0)) < 0.0005
            report.add("partition in the LEF abstract", f"{um(size[0])} x {um(size[1])} um, "
                       + ("as in the partition DEF" if agrees else "DIFFERS from the partition DEF"))
            if not agrees:
                report.problems.append("the LEF abstract's size differs from the partition DEF")
    try:
        boxes = partition_boxes(top, port)
        for name, (bx0, by0, bx1, by1, orientation) in boxes.items():
            report.add(name, f"x {span(bx0, bx1)}, y {span(by0, by1)} um, {orientation}")
    except NotAvailable as reason:
        report.missing("partition placements", reason, True)


# Signal pins

def report_west(report, top):
    report.section("West-edge pins (pin centre, y from the south edge)")
    dy0 = top.die_um()[1]
    west = {}
    for name, pin in top.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        try:
            layer, x, y, box = top.pin_centre(name)
        except NotAvailable:
            continue
        if top.edge_of(box) == "west":
            west[name] = (layer, y - dy0)
    for name in WEST_PINS:
        if name not in top.pins:
            report.missing(name, "no such pin in the top DEF", True)
        elif name not in west:
            report.missing(name, "the pin is not a single shape on the west edge", True)
        else:
            report.add(name, f"y = {um(west[name][1])} um, {west[name][0]}")
    for label, pattern in WEST_GROUPS:
        found = [y for name, (layer, y) in west.items() if re.match(pattern, name)]
        if found:
            report.add(label, f"{len(found)} pins, y = {span(min(found), max(found))} um")
        else:
            report.missing(label, "no such pins on the west edge", True)
    if west:
        report.add("every west pin", f"{len(west)} pins, y = {span(min(y for _, y in west.values()), max(y for _, y in west.values()))} um")


def mac_order(names):
    # Write an ordered list of pin names with bus runs folded, a[0] to a[3]
    parts = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if parts and bit is not None and parts[-1][0] == base and parts[-1][2] == bit - 1:
            parts[-1][2] = bit
        else:
            parts.append([base, bit, bit])
    return ", ".join(base if low is None else f"{base}[{low}]" if low == high else f"{base}[{low}] to {base}[{high}]"
                     for base, low, high in parts)


def report_mac(report, top):
    report.section("MAC edges (pin centre, x from the west edge)")
    dx0 = top.die_um()[0]
    ports = {}
    for name in top.pins:
        match = MAC_PIN.match(name)
        if not match:
            continue
        number = int(next(group for group in match.groups()[1:] if group is not None))
        layer, x, y, box = top.pin_centre(name)
        ports.setdefault(number, []).append((name, layer, x - dx0, top.edge_of(box)))
    for number in sorted(ports):
        found = ports[number]
        by_name = {name: (layer, x, edge) for name, layer, x, edge in found}
        label = f"port {number}"
        for name in (f"rclk{number}", f"rrst{number}_n"):
            if name in by_name:
                report.add(name, f"{by_name[name][2]} edge, x = {um(by_name[name][1])} um, {by_name[name][0]}")
            else:
                report.missing(name, "no such pin in the top DEF", True)
        edges = {edge for _, _, _, edge in found}
        layers = {layer for _, layer, _, _ in found}
        first = f"mac{number}_rx_data[0]"
        if len(edges) != 1 or None in edges or len(layers) != 1 or first not in by_name:
            report.missing(label, f"pins on edges {sorted(map(str, edges))}, layers {sorted(layers)}", True)
            continue
        ordered = sorted(found, key=lambda item: item[2])
        steps = {round(b[2] - a[2], 3) for a, b in zip(ordered, ordered[1:])}
        if len(steps) != 1:
            report.missing(label, f"uneven spacing, steps {sorted(steps)} um", True)
            continue
        step = steps.pop()
        if ordered[-1][0] == first:
            ordered.reverse()
            step = -step
        elif ordered[0][0] != first:
            report.missing(label, f"{first} is not at an end of the row", True)
            continue
        report.add(label, f"{edges.pop()} edge, {layers.pop()}, {len(found)} pins, position 0 ({first}) "
                   f"at {by_name[first][1]:.2f} um, step {step:.2f} um")
        order = mac_order([name.replace(f"mac{number}_", "macN_").replace(f"rclk{number}", "rclkN")
                           .replace(f"rrst{number}_n", "rrstN_n") for name, _, _, _ in ordered])
        report.add(f"port {number} order", order)


# Supply pins

def grid_of(centres):
    # Return the pitch and first centre of a set of positions in DEF units, or None when they share no pitch
    values = sorted(set(centres))
    if len(values) < 2:
        return None
    pitch = 0
    for a, b in zip(values, values[1:]):
        pitch = math.gcd(pitch, b - a)
    if pitch != min(b - a for a, b in zip(values, values[1:])):
        return None
    return pitch, values[0]


def classify(shape, south, north):
    layer, x0, y0, x1, y1 = shape
    south_bottom = min(box[1] for box in south.values())
    south_top = max(box[3] for box in south.values())
    north_bottom = min(box[1] for box in north.values())
    north_top = max(box[3] for box in north.values())
    centre = (y0 + y1) / 2
    if y0 < south_bottom and y1 > north_top:
        return "full-height"
    if south_top <= centre <= north_bottom and y0 > south_bottom and y1 < north_top:
        return "spine"
    if centre > north_top:
        return "north band"
    if centre < south_bottom:
        return "south band"
    row = south if centre < south_top else north
    row_name = "south" if row is south else "north"
    x = (x0 + x1) / 2
    if x < min(box[0] for box in row.values()):
        return f"west edge, {row_name} row"
    if x > max(box[2] for box in row.values()):
        return f"east edge, {row_name} row"
    return f"channel, {row_name} row"


def report_supply(report, top, port):
    report.section(f"Supply pins ({SUPPLY_LAYER} straps)")
    boxes = partition_boxes(top, port)
    if any(box[4] not in ("N", "S", "FN", "FS") for box in boxes.values()):
        raise NotAvailable("a partition is turned by 90 degrees")
    south, north = rows_of(boxes)
    unit = top.unit
    nets = {}
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        names = top.supply_pins(use)
        if len(names) != 1:
            raise NotAvailable(f"{len(names)} {use.lower()} pins in the top DEF")
        shapes = top.pin_shapes(names[0])
        layers = {shape[0] for shape in shapes}
        if layers != {SUPPLY_LAYER}:
            raise NotAvailable(f"{net} pin shapes on {sorted(layers)}")
        if any(x1 - x0 >= y1 - y0 for _, x0, y0, x1, y1 in shapes):
            raise NotAvailable(f"a {net} pin shape is not a north-south strap")
        nets[net] = [(shape, classify(shape, south, north)) for shape in shapes]
        report.add(f"{net} pin shapes", f"{len(shapes)}")

    # Fit one grid of tracks for each net from its straps that cross the spine or a port band
    grids = {}
    for net, shapes in nets.items():
        centres = [round((x0 + x1) / 2 * unit) for (_, x0, y0, x1, y1), kind in shapes
                   if kind in ("spine", "north band", "south band", "full-height")]
        grid = grid_of(centres)
        if grid is None:
            raise NotAvailable(f"the {net} straps over the spine and bands share no regular pitch")
        grids[net] = grid
    if grids["VDD"][0] != grids["VSS"][0]:
        raise NotAvailable(f"VDD pitch {grids['VDD'][0] / unit} um, VSS pitch {grids['VSS'][0] / unit} um")
    pitch = grids["VDD"][0]
    report.add("track pitch", f"{um(pitch / unit)} um for each net")
    last_k = {}
    for net, (_, first) in grids.items():
        tracks = [k for (_, x0, y0, x1, y1), kind in nets[net]
                  for k in [(round((x0 + x1) / 2 * unit) - first) / pitch]
                  if kind in ("spine", "north band", "south band", "full-height")]
        last_k[net] = int(max(tracks))
        report.add(f"{net} tracks", f"x = {um(first / unit)} + {um(pitch / unit)} k um, k = 0 to {last_k[net]}")
    offset = grids["VSS"][1] - grids["VDD"][1]
    report.add("VSS from VDD", f"{um(offset / unit)} um" + (", midway" if 2 * offset == pitch else ""))

    # Count each group's straps by track and by span
    widths = sorted({round(x1 - x0, 2) for shapes in nets.values() for (_, x0, y0, x1, y1), _ in shapes})
    report.add("strap widths", ", ".join(f"{um(width)} um" for width in widths))
    for kind in ("spine", "north band", "south band", "full-height"):
        for net, shapes in nets.items():
            pitch_net, first = grids[net]
            group = [shape for shape, found in shapes if found == kind]
            if not group:
                continue
            tracks = {round((round((x0 + x1) / 2 * unit) - first) / pitch_net): (x0, y0, x1, y1)
                      for _, x0, y0, x1, y1 in group}
            absent = sorted(set(range(last_k[net] + 1)) - set(tracks))
            spans = {}
            for k, (x0, y0, x1, y1) in tracks.items():
                spans.setdefault((round(y0, 2), round(y1, 2)), []).append(k)
            text = f"{len(group)} straps"
            if kind == "full-height":
                text += ", x = " + ", ".join(f"{um((box[0] + box[2]) / 2)} (k = {k})" for k, box in sorted(tracks.items()))
            else:
                text += ", every track" + (f" except k = {ranges(absent)}" if absent else "")
            for (y0, y1), ks in sorted(spans.items(), key=lambda item: -len(item[1])):
                text += f"; y = {span(y0, y1)} um"
                if len(spans) > 1:
                    text += f" ({len(ks)}" + (f", k = {ranges(ks)})" if len(ks) < len(tracks) / 2 else ")")
            widths_here = sorted({round(x1 - x0, 2) for _, x0, y0, x1, y1 in group})
            if len(widths) > 1:
                text += "; width " + ", ".join(f"{um(width)} um" for width in widths_here)
            report.add(f"{kind} {net}", text)

    # Straps beside the partition rows, off the track grid
    for net, shapes in nets.items():
        beside = [(shape, kind) for shape, kind in shapes
                  if kind not in ("spine", "north band", "south band", "full-height")]
        if not beside:
            continue
        columns = {}
        for (_, x0, y0, x1, y1), kind in beside:
            columns.setdefault(round((x0 + x1) / 2, 2), []).append((kind, x0, y0, x1, y1))
        for x, group in sorted(columns.items()):
            kinds = sorted({kind.split(",")[0] for kind, *_ in group})
            parts = [f"{kind.split(', ')[1]} y = {span(y0, y1)} um, width {um(x1 - x0)} um"
                     for kind, x0, y0, x1, y1 in sorted(group, key=lambda item: item[2])]
            report.add(f"{'/'.join(kinds)} {net}", f"x = {um(x)} um, {len(group)} straps: " + "; ".join(parts))

    # Span that both nets' pins share in each port band
    for kind in ("north band", "south band"):
        low = max(min(y0 for (_, x0, y0, x1, y1), found in nets[net] if found == kind) for net in nets)
        high = min(max(y1 for (_, x0, y0, x1, y1), found in nets[net] if found == kind) for net in nets)
        report.add(f"{kind}, shared by both nets", f"y = {span(low, high)} um ({um(high - low)} um)")
    spine = [y1 - y0 for shapes in nets.values() for (_, x0, y0, x1, y1), kind in shapes if kind == "spine"]
    report.add("spine strap length", f"{um(max(spine))} um")

    # The partition's own straps, as placed four times
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        names = port.supply_pins(use)
        if len(names) != 1:
            report.missing(f"partition {net} straps", f"{len(names)} {use.lower()} pins in the partition DEF", True)
            continue
        shapes = port.pin_shapes(names[0])
        pitch_net, first = grids[net]
        off = set()
        for name, (bx0, by0, bx1, by1, orientation) in boxes.items():
            for _, x0, y0, x1, y1 in shapes:
                x = (x0 + x1) / 2
                placed = bx0 + (bx1 - bx0 - x if orientation in ("FN", "S") else x)
                if (round(placed * unit) - first) % pitch_net:
                    off.add((round(x, 2), round(y1 - y0, 2)))
        heights = sorted({round(y1 - y0, 2) for _, x0, y0, x1, y1 in shapes})
        text = f"{len(shapes)} on {sorted({shape[0] for shape in shapes})[0]}, length {', '.join(um(h) for h in heights)} um, "
        if not off:
            text += "on the top's tracks in every placement"
        else:
            text += f"{len(shapes) - len(off)} on the top's tracks in every placement, " + ", ".join(
                f"one of {um(length)} um at partition x = {um(x)} um" for x, length in sorted(off)) + " off them"
        report.add(f"partition {net} straps", text)


# Scan chains

def chain_step(level, net, seen):
    # Find the next chain elements that a net feeds: scan inputs, lockup latches, partitions and output ports
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in level.nets.get(current, []):
            if inst == "PIN":
                if level.pins.get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("port", pin))
                continue
            master = level.components.get(inst, (None, None))[0]
            if master is None:
                raise NotUnderstood(f"{shown(level.path)}: net {current} names unknown instance {inst}")
            if master == level.partition and pin.startswith("scan_in"):
                found.append(("partition", (inst, pin)))
            elif FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", inst))
            elif PASS_THROUGH.match(master) and pin not in ("X", "Y"):
                stack.append(level.terms.get((inst, "X")) or level.terms.get((inst, "Y")))
    return found


def trace_chain(level, index):
    # Return (own flops, [(partition instance, its chain)], lockup latches) from scan_in[index] to scan_out[index]
    start = f"scan_in[{index}]"
    if start not in level.pins:
        raise NotAvailable(f"no pin {start} in {shown(level.path)}")
    net = level.terms.get(("PIN", start))
    flops = 0
    latches = 0
    passed = []
    seen = set()
    while True:
        found = chain_step(level, net, seen)
        steps = [step for step in found if step[0] != "port" or step[1].startswith("scan_out")]
        if len(steps) != 1:
            where = ", ".join(f"{kind} {item}" for kind, item in steps[:3]) or "nothing"
            raise NotAvailable(f"chain {index} reaches {where} after {flops} flops")
        kind, item = steps[0]
        if kind == "port":
            if item != f"scan_out[{index}]":
                raise NotAvailable(f"chain {index} ends at {item}")
            return flops, passed, latches
        if kind == "partition":
            inst, pin = item
            passed.append((inst, int(re.match(r"^scan_in\[(\d+)\]$", pin).group(1))))
            net = level.terms.get((inst, pin.replace("scan_in", "scan_out")))
            continue
        if kind == "flop":
            flops += 1
        else:
            latches += 1
        net = level.terms.get((item, "Q")) or level.terms.get((item, "Q_N"))


def chain_count(level):
    return len([name for name in level.pins if re.match(r"^scan_in\[\d+\]$", name)])


def on_chains(level, count):
    flops = sum(1 for master, _ in level.components.values() if FLOP.match(master) and master.startswith("sg13g2_sdf"))
    return f", every one of the {flops:,} scan flops" if flops == count else f", of {flops:,} scan flops in the DEF"


def report_scan(report, top, port):
    report.section("Scan chains (flops from scan_in to scan_out, traced through the DEF nets)")
    top.partition = port.design
    port.partition = None
    port_chains = {}
    for index in range(chain_count(port)):
        flops, passed, latches = trace_chain(port, index)
        port_chains[index] = flops
    report.add("partition chains", f"{len(port_chains)}, " + ", ".join(f"{flops:,}" for flops in port_chains.values())
               + " flops" + on_chains(port, sum(port_chains.values())))
    groups = {}
    lengths = {}
    for index in range(chain_count(top)):
        flops, passed, latches = trace_chain(top, index)
        length = flops + sum(port_chains[chain] for _, chain in passed)
        lengths[index] = length
        owner = "top's own" if not passed else ", ".join(f"{inst} chain {chain}" for inst, chain in passed)
        if passed and flops:
            owner += f" and {flops} top flops"
        key = "top's own" if not passed else passed[0][0]
        groups.setdefault(key, []).append((index, length, latches))
        report.add(f"chain {index}", f"{length:,} flops ({owner}), {latches} lockup latches")
    for key, members in groups.items():
        report.add(f"chains {ranges([index for index, _, _ in members])}",
                   f"{key}, {' or '.join(f'{value:,}' for value in sorted({length for _, length, _ in members}))} flops")
    own = sum(length for index, length, _ in groups.get("top's own", []))
    report.add("top's own flops on chains", f"{own:,}" + on_chains(top, own))
    longest = max(lengths.values())
    report.add("longest chain", f"{longest:,} flops, so a full load is {longest:,} shift cycles")


# Clock trees of the flat timing

def report_clock_tree(report, path):
    report.section("Clock trees (flat timing)")
    if path is None or not os.path.exists(path):
        report.missing("insertion and skew", f"no file {shown(path)}" if path else "no clock tree summary given")
        return
    report.add("source", f"{shown(path)}, which names no layout checksum")
    figures = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith("Clock trees,") or words[:4] == ["item", "target", "measured", "verdict"]:
            continue
        if re.match(r"^\d+ of \d+ targets missed or not measured$", line) or line.startswith("not measured:"):
            continue
        match = re.match(r"^(\S+) (insertion delay|skew)\s+at most ([\d.]+) ns\s+"
                         r"(?:([\d.]+) ns \((\w+)\)|not measured)\s+(PASS|FAIL)$", line.strip())
        if not match:
            report.missing("insertion and skew", f"{shown(path)} line {number} not understood: '{line.strip()}'", True)
            return
        clock, item, limit, value, corner, verdict = match.groups()
        figures.setdefault(clock, {})[item] = (float(value) if value else None, corner, float(limit), verdict)
    if not figures:
        report.missing("insertion and skew", f"{shown(path)} holds no figures", True)
        return
    for clock, items in figures.items():
        text = []
        for item in ("insertion delay", "skew"):
            if item not in items:
                text.append(f"{item} not given")
                continue
            value, corner, limit, verdict = items[item]
            text.append(f"{item} {value:.3f} ns ({corner})" if value is not None else f"{item} not measured")
        report.add(clock, ", ".join(text))
    ringlet = [clock for clock in figures if re.match(r"^rclk\d$", clock)]
    if ringlet and all(figures[clock].get(item, (None,))[0] is not None
                       for clock in ringlet for item in ("insertion delay", "skew")):
        report.add("rclk, worst of all four", f"insertion delay {max(figures[c]['insertion delay'][0] for c in ringlet):.3f} ns, "
                   f"skew {max(figures[c]['skew'][0] for c in ringlet):.3f} ns")


# Sign-off figures

def signoff_layout(folder, level):
    # Return None when the folder's layout is the DEF read, else the reason
    if folder is None:
        return "no sign-off folder given"
    if not os.path.isdir(folder):
        return f"no folder {shown(folder)}"
    layout = os.path.join(folder, "layout", "final.def")
    if not os.path.exists(layout):
        return f"no layout/final.def in {shown(folder)}"
    digest = sha256_of(layout)
    if digest != level.sha:
        return f"{shown(folder)} signed off layout sha256 {digest[:12]}, not the DEF read ({level.sha[:12]})"
    return None


def read_power(folder):
    # Return (total W, {cell: W}, corner) from power/instances.tsv
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        raise NotAvailable(f"no power/instances.tsv in {shown(folder)}")
    total = 0.0
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NotUnderstood(f"{shown(path)}: header not understood")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[5])
            except (IndexError, ValueError):
                raise NotUnderstood(f"{shown(path)} line {number} not understood: '{line.strip()[:80]}'")
            total += watts
            cells[fields[1]] = cells.get(fields[1], 0.0) + watts
    corner = None
    script = os.path.join(folder, "power", "power.tcl")
    if os.path.exists(script):
        with open(script) as handle:
            match = re.search(r"sg13g2_stdcell_(\w+)\.lib", handle.read())
            corner = match.group(1) if match else None
    return total, cells, corner


def read_drop(folder, net):
    # Return (worst drop V, nominal supply V, worst point, nodes at that drop, source shapes) of one net
    log = os.path.join(folder, "ir", f"{net}.log")
    table = os.path.join(folder, "ir", f"{net}.voltage.csv")
    script = os.path.join(folder, "ir", f"{net}.tcl")
    for path in (log, table, script):
        if not os.path.exists(path):
            raise NotAvailable(f"no {os.path.relpath(path, folder)} in {shown(folder)}")
    with open(log) as handle:
        text = handle.read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    reported = re.search(r"^Worstcase IR drop:\s*(\S+) V$", text, re.M)
    if not supply or not reported or "SCRIPT FINISHED" not in text:
        raise NotUnderstood(f"{shown(log)}: no finished IR report")
    supply = float(supply.group(1))
    with open(script) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([\d.]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not volts or not sources:
        raise NotUnderstood(f"{shown(script)}: no supply voltage or sources")
    sources = len(re.findall(r'\[list "\w+" \[list "-?\d+" "-?\d+" "-?\d+" "-?\d+"\]\]', sources.group(1)))
    nominal = float(volts.group(1))
    worst = None
    ties = 0
    with open(table, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise NotUnderstood(f"{shown(table)}: header not understood")
        for number, row in enumerate(rows, 2):
            try:
                drop = abs(float(row[5]) - supply)
                point = (row[0], float(row[3]), float(row[4]))
            except (IndexError, ValueError):
                raise NotUnderstood(f"{shown(table)} line {number} not understood")
            if worst is None or drop > worst[0]:
                worst = (drop, point)
                ties = 1
            elif drop == worst[0]:
                ties += 1
    if worst is None:
        raise NotUnderstood(f"{shown(table)}: no nodes")
    if abs(worst[0] - float(reported.group(1))) > max(0.01 * float(reported.group(1)), 2e-6):
        raise NotUnderstood(f"{shown(table)}: worst drop {worst[0]:.6f} V, log reports {reported.group(1)} V")
    return worst[0], nominal, worst[1], ties, sources


def report_signoff(report, folder, level, partitions=None, port_power=None):
    report.section(f"Sign-off of {level.design} ({shown(folder) if folder else 'none given'})")
    reason = signoff_layout(folder, level)
    if reason:
        report.missing("power, IR drop, arrivals", reason)
        return None

    # Power on the workload
    power = None
    try:
        total, cells, corner = read_power(folder)
        macros = sum(watts for cell, watts in cells.items() if KIT_MACRO.match(cell))
        report.add("power, this level's cells", f"{total * 1e3:.1f} mW ({corner or 'corner not named'}), "
                   f"of which kit SRAMs {macros * 1e3:.1f} mW")
        power = total
        if partitions:
            name, count = partitions
            inside = cells.get(name, 0.0)
            volts = re.search(r"_(\d+)p(\d+)V_", corner or "")
            if port_power is None:
                report.missing("power, whole block", "no partition power from its own sign-off")
            elif inside:
                report.missing("power, whole block", f"the top's run already gives {name} {inside * 1e3:.1f} mW")
            else:
                block = total + count * port_power
                supply = float(f"{volts.group(1)}.{volts.group(2)}") if volts else None
                current = f", {block / supply * 1e3:.0f} mA at {supply:.2f} V" if supply else ""
                report.add("power, whole block", f"{block * 1e3:.1f} mW{current}, of which the {count} {name} "
                           f"and the kit SRAMs take {(count * port_power + macros) * 1e3:.1f} mW")
    except NotAvailable as why:
        report.missing("power", why)
    except NotUnderstood as why:
        report.missing("power", why, True)

    # Static IR drop of each net
    for net in ("VDD", "VSS"):
        try:
            drop, nominal, (inst, x, y), ties, sources = read_drop(folder, net)
            shared = f", one of {ties} nodes at that drop" if ties > 1 else ""
            report.add(f"IR drop {net}", f"{drop / nominal * 100:.3f}% ({drop * 1e3:.2f} mV), worst at {inst} "
                       f"({x:,.1f}, {y:,.1f}) um{shared}, {sources} source shapes")
        except NotAvailable as why:
            report.missing(f"IR drop {net}", why)
        except NotUnderstood as why:
            report.missing(f"IR drop {net}", why, True)

    # Mean clock arrival at the port registers
    summary = os.path.join(folder, "report.json")
    if not os.path.exists(summary):
        report.missing("mean arrival at port registers", f"no report.json in {shown(folder)}")
    else:
        try:
            with open(summary) as handle:
                figures = json.load(handle)["figures"]
            arrivals = {}
            for key, value in figures.items():
                match = re.match(r"^clock_arrival_(\w+?)_(func|shift)_(slow|typ|fast)_\w+_ns$", key)
                if match:
                    arrivals.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = value
            if not arrivals:
                report.missing("mean arrival at port registers", "report.json gives none")
            for (clock, mode), corners in sorted(arrivals.items()):
                report.add(f"mean arrival {clock} ({mode})", ", ".join(f"{corners[c]:.3f}" if c in corners else "-"
                                                                     for c in ("slow", "typ", "fast"))
                           + " ns (slow, typical, fast)")
        except (OSError, ValueError, KeyError, TypeError) as why:
            report.missing("mean arrival at port registers", f"report.json not understood: {why}", True)
    return power


DEFAULTS = {
    "top_def": "build/tonopah_mrb/final/tonopah_mrb.def",
    "port_def": "build/ringlet_port/final/ringlet_port.def",
    "port_lef": "build/ringlet_port/abstract/ringlet_port.lef",
    "clock_tree": "build/flat/clock_tree.txt",
    "top_signoff": "build/signoff/tonopah_mrb",
    "port_signoff": "build/signoff/ringlet_port",
}


def main():
    parser = argparse.ArgumentParser(description="Print the layout figures that the integration notes quote. "
                                     "Defaults are taken from the repository's root.")
    for name, default in DEFAULTS.items():
        parser.add_argument(f"--{name.replace('_', '-')}", help=f"default {default}")
    parser.add_argument("--no-signoff", action="store_true", help="leave out both sign-off folders")
    args = parser.parse_args()

    # Take the paths given from here and the defaults from the repository
    given = {name for name in DEFAULTS if getattr(args, name) is not None}
    paths = {name: getattr(args, name) if name in given else os.path.join(ROOT, default)
             for name, default in DEFAULTS.items()}
    if args.no_signoff:
        paths["top_signoff"] = paths["port_signoff"] = None
    report = Report()

    # Read both DEFs, which every layout figure needs
    levels = {}
    for name in ("top_def", "port_def"):
        path = paths[name]
        if not os.path.exists(path):
            print(f"inputs: {shown(path)} missing")
            print(f"integration figures: no file {shown(path)}, so no layout figure is available", file=sys.stderr)
            return 2
        progress(f"reading {shown(path)} ({os.path.getsize(path) / 1e6:.1f} MB)")
        try:
            levels[name] = Def(path)
        except NotUnderstood as why:
            print(f"inputs: {shown(path)} not understood")
            print(f"integration figures: {why}, so no layout figure is available", file=sys.stderr)
            return 2
    top, port = levels["top_def"], levels["port_def"]

    # Name every input with its checksum
    inputs = [f"top DEF {shown(top.path)} sha256 {top.sha[:12]}", f"partition DEF {shown(port.path)} sha256 {port.sha[:12]}"]
    for name, label in (("port_lef", "partition LEF"), ("clock_tree", "clock trees")):
        path = paths[name]
        inputs.append(f"{label} {shown(path)} " + (f"sha256 {sha256_of(path)[:12]}" if os.path.exists(path) else "missing"))
        if not os.path.exists(path) and name in given:
            report.problems.append(f"{shown(path)} missing")
    for name, label in (("top_signoff", "top sign-off"), ("port_signoff", "partition sign-off")):
        path = paths[name]
        if path is None:
            continue
        if not os.path.isdir(path) and name in given:
            report.problems.append(f"{shown(path)} missing")
        layout = os.path.join(path, "layout", "final.def")
        inputs.append(f"{label} {shown(path)} " + (f"(layout sha256 {sha256_of(layout)[:12]})" if os.path.exists(layout)
                                                   else "(no layout/final.def)"))
    print("inputs: " + "; ".join(inputs))

    # Layout figures
    progress("layout figures")
    for step in (lambda: report_outline(report, top, port, paths["port_lef"]),
                 lambda: report_west(report, top),
                 lambda: report_mac(report, top),
                 lambda: report_supply(report, top, port),
                 lambda: report_scan(report, top, port)):
        try:
            step()
        except (NotAvailable, NotUnderstood) as why:
            report.missing("figures of this section", why, True)

    # Figures of other runs
    progress("clock trees and sign-off")
    report_clock_tree(report, paths["clock_tree"])
    partition_count = sum(1 for master, _ in top.components.values() if master == port.design)
    port_power = report_signoff(report, paths["port_signoff"], port)
    report_signoff(report, paths["top_signoff"], top, (port.design, partition_count), port_power)

    print("\n".join(report.lines))
    if report.problems:
        print(f"\nintegration figures: {len(report.problems)} of the figures could not be read:", file=sys.stderr)
        for problem in report.problems:
            print(f"  {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
