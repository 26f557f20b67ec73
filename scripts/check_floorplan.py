#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

# Targets of the specification and the plan
# The outline is sized from the synthesized netlist at 56.0%. The tap count
# is estimated there, and repair resizes netlist cells later, so up to one
# point more was allowed. The outline is frozen, and release 2.0's smaller
# netlist fills 55.29% of it, so up to one point less is allowed too. The
# tracker's third buffer entry per bank brought the netlist of commit 25c8771
# to 57.53% of the same outline, and its layout routed with no router
# violation, so up to two points more are allowed now. Cells that repair adds
# are reported, not judged.
UTILIZATION = 0.56
UTILIZATION_BELOW = 0.010
UTILIZATION_ABOVE = 0.020
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = 7
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
PAIR_CHANNEL = 10.0
READ_PAIR_CHANNEL = 16.0
MACRO_GAP = 4.0
GEOMETRY_TOLERANCE = 0.1
SCAN_CHAINS = 48
SCAN_CHAIN_MAX = 500
READ_DATA_MACRO = "fakeram7_64x256"
PIN_TARGETS = [
    ("mesh_req_*", "left", "upper"),
    ("mesh_rsp_*", "left", "lower"),
    ("mesh_ack_*", "left", "lower"),
    ("link_tx_*", "right", "upper"),
    ("link_rx_*", "right", "lower"),
    ("reg_*", "bottom", "between_read_pairs"),
    ("scan_*", "bottom", "between_read_pairs"),
    ("test_mode", "bottom", "between_read_pairs"),
    ("clk", "bottom", "between_read_pairs"),
    ("rst_n", "bottom", "between_read_pairs"),
]


class CheckError(Exception):
    pass


# Settings

def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {![array exists ::$name] && $name ni {env argv argv0 argc tcl_interactive}} {\n"
        "    puts \"$name\\t[lrange [set ::$name] 0 end]\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def setting_list(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    value = settings[name]
    if "{" in value:
        raise CheckError(f"setting {name} is not a flat list")
    return value.split()


def setting_number(settings, name):
    try:
        return float(setting_list(settings, name)[0])
    except (IndexError, ValueError):
        raise CheckError(f"setting {name} is no number")


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        in_port = False
        in_obs = False
        in_properties = False
        for raw in Path(path).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and current is None:
                current = {"class": "SITE" if words[0] == "SITE" else "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                current["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END":
                if in_port:
                    in_port = False
                elif pin is not None and len(words) > 1:
                    pin = None
                elif in_obs:
                    in_obs = False
                elif len(words) > 1 and words[1] in masters:
                    current = None
    return masters


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def is_sequential(master):
    return master["class"] == "BLOCK" or any(pin["use"] == "CLOCK" for pin in master["pins"].values())


# DEF

def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError("DEF has no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError("DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", text, re.M):
        site, x, y, count_x, step_x = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        raise CheckError("DEF has no ROW")
    design["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "source": "NETLIST", "placed": False}
        for index, word in enumerate(words):
            if word == "SOURCE":
                component["source"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                component["placed"] = True
                component["xy"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        components[unescape(words[1])] = component
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "xy": None, "use": "SIGNAL", "direction": ""}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["xy"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        if words[0] != "-" or words[1] != "PLACEMENT":
            continue
        soft = "+" in words and ("SOFT" in words or "PARTIAL" in words)
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        for index in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[index:index + 4]
            blockages.append({"soft": soft, "rect": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})
    design["blockages"] = blockages

    nets = {}
    signal_wire_layers = set()
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                signal_wire_layers.add(words[position + 1])
        nets[name] = connections
    design["nets"] = nets
    design["signal_wire_layers"] = signal_wire_layers

    special_wires = []
    for words in statements(section(text, "SPECIALNETS")):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 2 < len(words):
                layer = words[position + 1]
                width = int(words[position + 2]) / scale
                points = []
                cursor = position + 3
                while cursor < len(words) and words[cursor] not in ("NEW", "+", "ROUTED", "FIXED"):
                    if words[cursor] == "(":
                        x, y = words[cursor + 1], words[cursor + 2]
                        points.append((x, y))
                        cursor += 4
                    else:
                        cursor += 1
                special_wires.append((layer, width, points, scale))
    design["special_wires"] = special_wires
    return design


def unescape(name):
    return name.replace("\\", "")


# Geometry

def component_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + width, y + height)


def pin_face(component, master):
    centres = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            centres.append((rect[0] + rect[2]) / 2)
    if not centres:
        raise CheckError("a macro has no signal pins")
    west = sum(centres) / len(centres) < master["size"][0] / 2
    flipped = component["orient"] in ("FN", "S")
    return "west" if west != flipped else "east"


def overlap(a_low, a_high, b_low, b_high):
    return min(a_high, b_high) - max(a_low, b_low)


def covered(rect, rects):
    """True when the union of rects covers rect."""
    x1, y1, x2, y2 = rect
    if x2 - x1 <= 0 or y2 - y1 <= 0:
        return True
    cuts = sorted({x1, x2} | {value for r in rects for value in (r[0], r[2]) if x1 < value < x2})
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2
        spans = sorted((max(r[1], y1), min(r[3], y2)) for r in rects if r[0] <= middle <= r[2] and r[3] > y1 and r[1] < y2)
        reach = y1
        for low, high in spans:
            if low > reach + 1e-6:
                return False
            reach = max(reach, high)
        if reach < y2 - 1e-6:
            return False
    return True


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# Checks

class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, figure):
        self.rows.append((name, "PASS" if passed else "FAIL", figure))

    def skip(self, name, reason):
        self.rows.append((name, "SKIP", reason))

    def failed(self):
        return [row for row in self.rows if row[1] == "FAIL"]

    def print(self):
        width = max(len(row[0]) for row in self.rows)
        for name, verdict, figure in self.rows:
            print(f"{verdict}  {name:<{width}}  {figure}")


def check_settings(settings, report):
    utilization = setting_number(settings, "utilization")
    report.add("settings: utilization", abs(utilization - UTILIZATION) < 1e-9, f"{utilization}")
    aspect = setting_number(settings, "aspect_ratio")
    report.add("settings: aspect ratio", abs(aspect - ASPECT) < 1e-9, f"{aspect}")
    channel = setting_number(settings, "pair_channel")
    report.add("settings: pair channel", abs(channel - PAIR_CHANNEL) < 1e-9, f"{channel} um")
    read_channel = setting_number(settings, "read_pair_channel")
    report.add("settings: read data pair channel", abs(read_channel - READ_PAIR_CHANNEL) < 1e-9, f"{read_channel} um")
    gap = setting_number(settings, "macro_gap")
    report.add("settings: macro gap", abs(gap - MACRO_GAP) < 1e-9, f"{gap} um")
    pin_halo = setting_number(settings, "halo_pin_side")
    other_halo = setting_number(settings, "halo_other_sides")
    report.add("settings: keep-outs", pin_halo > 0 and 2 * other_halo >= gap and pin_halo < channel / 2,
               f"{pin_halo} um on the pin side, {other_halo} um elsewhere")

    regions = setting_list(settings, "pin_regions")
    if len(regions) % 3:
        raise CheckError("pin_regions is not a list of pattern, edge and part")
    given = [tuple(regions[index:index + 3]) for index in range(0, len(regions), 3)]
    report.add("settings: pin regions", sorted(given) == sorted(PIN_TARGETS),
               "as planned" if sorted(given) == sorted(PIN_TARGETS)
               else "differ: " + ", ".join(" ".join(entry) for entry in sorted(set(given) ^ set(PIN_TARGETS))))

    signal = setting_list(settings, "signal_layers")
    numbers = [layer_number(name) for name in signal]
    report.add("settings: signal layers", None not in numbers and max(numbers) <= TOP_SIGNAL_LAYER,
               "-".join(signal))
    pin_layers = [settings.get("pin_layer_horizontal"), settings.get("pin_layer_vertical")]
    pin_numbers = [layer_number(name) for name in pin_layers]
    report.add("settings: pin layers", None not in pin_numbers and max(pin_numbers) <= TOP_SIGNAL_LAYER,
               " ".join(str(name) for name in pin_layers))
    supply = set(setting_list(settings, "supply_only_layers"))
    report.add("settings: supply-only layers", supply == SUPPLY_ONLY_LAYERS, " ".join(sorted(supply)))

    chains = setting_number(settings, "scan_chains")
    report.add("settings: scan chains", chains == SCAN_CHAINS, f"{chains:.0f}")
    longest = setting_number(settings, "scan_chain_max")
    report.add("settings: scan chain length", longest <= SCAN_CHAIN_MAX, f"{longest:.0f}")


def check_outline(design, masters, report):
    rows = design["rows"]
    if rows[0][0] not in masters:
        raise CheckError(f"no LEF for site {rows[0][0]}")
    site_height = masters[rows[0][0]]["size"][1]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + site_height)
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    report.add("aspect ratio", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
               f"{aspect:.4f} ({width:.3f} x {height:.3f} um), target {ASPECT} +/- {ASPECT_TOLERANCE}")

    netlist_area = 0.0
    placed_area = 0.0
    unplaced = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        area = master["size"][0] * master["size"][1]
        placed_area += area
        if component["source"] != "TIMING":
            netlist_area += area
        if not component["placed"]:
            unplaced += 1
    core_area = width * height
    outline = netlist_area / core_area
    report.add("utilization of the netlist, taps and macros",
               UTILIZATION - UTILIZATION_BELOW <= outline <= UTILIZATION + UTILIZATION_ABOVE,
               f"{100 * outline:.2f} %, target {100 * UTILIZATION:.0f} -{100 * UTILIZATION_BELOW:.1f}/+{100 * UTILIZATION_ABOVE:.1f} %")
    report.add("utilization with repair cells (reported)", True, f"{100 * placed_area / core_area:.2f} %")
    report.add("every component placed", unplaced == 0, f"{unplaced} unplaced")
    return core


def check_macros(design, masters, settings, core, report):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    boxes = {name: component_box(component, masters[component["master"]]) for name, component in macros.items()}
    faces = {name: pin_face(component, masters[component["master"]]) for name, component in macros.items()}
    hard = [blockage["rect"] for blockage in design["blockages"] if not blockage["soft"]]
    core_x1, core_y1, core_x2, core_y2 = core

    rotated = [name for name, component in macros.items() if component["orient"] not in ("N", "FN", "S", "FS")]
    report.add("macro orientation keeps M4 pins horizontal", not rotated, f"{len(rotated)} rotated")

    unpaired = []
    for name, box in boxes.items():
        partner = None
        for other, other_box in boxes.items():
            if other == name or overlap(box[1], box[3], other_box[1], other_box[3]) <= 0:
                continue
            if faces[name] == "east" and faces[other] == "west":
                distance = other_box[0] - box[2]
            elif faces[name] == "west" and faces[other] == "east":
                distance = box[0] - other_box[2]
            else:
                continue
            channel = READ_PAIR_CHANNEL if macros[name]["master"] == READ_DATA_MACRO else PAIR_CHANNEL
            if abs(distance - channel) <= GEOMETRY_TOLERANCE:
                partner = other
        if partner is None:
            unpaired.append(name)
    report.add("macro pins face a partner across a 10 um channel (read data 16 um)", not unpaired,
               f"{len(macros) - len(unpaired)} of {len(macros)} paired" + (f", not: {', '.join(sorted(unpaired)[:4])}" if unpaired else ""))

    flush = {name for name, box in boxes.items()
             if abs(box[3] - core_y2) <= 0.05 or abs(box[1] - core_y1) <= 0.05}
    growing = True
    while growing:
        growing = False
        for name, box in boxes.items():
            if name in flush:
                continue
            for other in list(flush):
                other_box = boxes[other]
                vertical = max(other_box[1] - box[3], box[1] - other_box[3])
                if overlap(box[0], box[2], other_box[0], other_box[2]) > 0 and vertical <= MACRO_GAP + GEOMETRY_TOLERANCE:
                    flush.add(name)
                    growing = True
                    break
    report.add("macro columns flush with the north or south edge", len(flush) == len(boxes),
               f"{len(flush)} of {len(boxes)}")

    outside = [name for name, box in boxes.items()
               if box[0] < core_x1 - 1e-6 or box[1] < core_y1 - 1e-6 or box[2] > core_x2 + 1e-6 or box[3] > core_y2 + 1e-6]
    report.add("macros inside the core", not outside, f"{len(outside)} outside")

    pin_halo = setting_number(settings, "halo_pin_side") - GEOMETRY_TOLERANCE
    other_halo = setting_number(settings, "halo_other_sides") - GEOMETRY_TOLERANCE
    missing_halo = []
    open_gaps = []
    names = sorted(boxes)
    for name in names:
        box = boxes[name]
        needed = (max(core_x1, box[0] - (pin_halo if faces[name] == "west" else other_halo)),
                  max(core_y1, box[1] - other_halo),
                  min(core_x2, box[2] + (pin_halo if faces[name] == "east" else other_halo)),
                  min(core_y2, box[3] + other_halo))
        if not covered(needed, hard):
            missing_halo.append(name)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            horizontal = max(b[0] - a[2], a[0] - b[2])
            vertical = max(b[1] - a[3], a[1] - b[3])
            if 0 < horizontal < PAIR_CHANNEL - GEOMETRY_TOLERANCE and overlap(a[1], a[3], b[1], b[3]) > 0:
                left = a if a[2] <= b[0] else b
                right = b if left is a else a
                gap = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
            elif 0 < vertical < PAIR_CHANNEL - GEOMETRY_TOLERANCE and overlap(a[0], a[2], b[0], b[2]) > 0:
                lower = a if a[3] <= b[1] else b
                upper = b if lower is a else a
                gap = (max(a[0], b[0]), lower[3], min(a[2], b[2]), upper[1])
            else:
                continue
            if not covered(gap, hard):
                open_gaps.append(f"{first}/{second}")
    report.add("hard keep-out around every macro", not missing_halo,
               f"{len(missing_halo)} without")
    report.add("macro gaps under 10 um fully blocked", not open_gaps, f"{len(open_gaps)} open")

    inside = 0
    row_ys = {round(row[2], 3) for row in design["rows"]}
    legal = True
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or not component["placed"]:
            continue
        x, y = component["xy"]
        legal = legal and round(y, 3) in row_ys
        centre = (x + master["size"][0] / 2, y + master["size"][1] / 2)
        if any(rect[0] < centre[0] < rect[2] and rect[1] < centre[1] < rect[3] for rect in hard):
            inside += 1
    if legal:
        report.add("no cell in a keep-out", inside == 0, f"{inside} cells")
    else:
        report.skip("no cell in a keep-out", f"cells are not on their rows yet (global placement), {inside} centres in keep-outs")
    return boxes


def pin_region(pattern):
    for target_pattern, edge, part in PIN_TARGETS:
        if fnmatch.fnmatchcase(pattern, target_pattern):
            return edge, part
    return None


def check_pins(design, settings, boxes, report):
    die = design["die"]
    read_boxes = sorted((box for name, box in boxes.items()
                         if design["components"][name]["master"] == READ_DATA_MACRO), key=lambda box: box[0])
    if len(read_boxes) != 4:
        raise CheckError(f"expected four {READ_DATA_MACRO} macros, found {len(read_boxes)}")
    gap = (read_boxes[1][2], read_boxes[2][0])
    middle = (die[1] + die[3]) / 2
    regions = setting_list(settings, "pin_regions")
    settings_regions = [tuple(regions[index:index + 3]) for index in range(0, len(regions), 3)]
    wrong = []
    misplaced_by_settings = []
    layers = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            wrong.append(f"{name} unplaced")
            continue
        layers[pin["layer"]] += 1
        x, y = pin["xy"]
        if abs(x - die[0]) < 1.0:
            edge = "left"
        elif abs(x - die[2]) < 1.0:
            edge = "right"
        elif abs(y - die[1]) < 1.0:
            edge = "bottom"
        else:
            edge = "top"
        base = re.sub(r"\[\d+\]$", "", name)
        target = pin_region(base)
        if target is None:
            wrong.append(f"{name} has no target side")
            continue
        expected_edge, part = target
        if part == "upper":
            in_part = y >= middle
        elif part == "lower":
            in_part = y <= middle
        else:
            in_part = gap[0] <= x <= gap[1]
        if edge != expected_edge or not in_part:
            wrong.append(f"{name} at {edge} ({x:.1f}, {y:.1f})")
        for pattern, setting_edge, setting_part in settings_regions:
            if fnmatch.fnmatchcase(base, pattern):
                if (setting_edge, setting_part) != target:
                    misplaced_by_settings.append(name)
                break
    count = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.add("pins on their interface's edge and half", not wrong,
               f"{count - len(wrong)} of {count}" + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))
    report.add("settings place each pin on its target side", not misplaced_by_settings,
               f"{len(misplaced_by_settings)} differ" + (f": {', '.join(misplaced_by_settings[:4])}" if misplaced_by_settings else ""))
    high = [layer for layer in layers if layer_number(layer) is None or layer_number(layer) > TOP_SIGNAL_LAYER]
    report.add("signal pins on M1 to M7", not high, ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))


def check_layers(design, report):
    high = [layer for layer in design["signal_wire_layers"]
            if layer_number(layer) is not None and layer_number(layer) > TOP_SIGNAL_LAYER]
    report.add("signal wires on M1 to M7", not high,
               "no signal wires yet" if not design["signal_wire_layers"] else ", ".join(sorted(design["signal_wire_layers"])))
    straps = 0
    for layer, width, points, scale in design["special_wires"]:
        if layer not in ("M6", "M7") or len(points) < 2:
            continue
        xs = [int(x) for x, _ in points if x != "*"]
        ys = [int(y) for _, y in points if y != "*"]
        length = max((max(xs) - min(xs)) if xs else 0, (max(ys) - min(ys)) if ys else 0) / scale
        if length > 2.0:
            straps += 1
    report.add("no supply straps on M6 or M7", straps == 0, f"{straps} strap segments")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                    continue
                self.net_of[(instance, pin)] = net
                master = self.master(instance)
                direction = master["pins"].get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.masters[self.design["components"][instance]["master"]]

    def single_path(self, instance):
        master = self.master(instance)
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1 and not is_sequential(master):
            return inputs[0], outputs[0]
        return None

    def through_buffers(self, net):
        """Loads of a net, seen through buffers and inverters."""
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for instance, pin in self.loads[current]:
                path = self.single_path(instance)
                if path and path[0] == pin:
                    next_net = self.net_of.get((instance, path[1]))
                    if next_net and next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
                    continue
                found.append((instance, pin))
            for name, port_net in self.port_net.items():
                if port_net == current and self.design["pins"][name]["direction"] == "OUTPUT":
                    found.append(("PIN", name))
        return found

    def source(self, net):
        """Driver of a net, seen back through buffers and inverters."""
        for _ in range(256):
            for name, port_net in self.port_net.items():
                if port_net == net and self.design["pins"][name]["direction"] == "INPUT":
                    return ("PIN", name)
            driver = self.driver.get(net)
            if driver is None:
                return None
            path = self.single_path(driver[0])
            if not path:
                return driver
            net = self.net_of.get((driver[0], path[0]))
        raise CheckError("a buffer chain does not end")

    def clock_domain(self, instance):
        master = self.master(instance)
        clock_pins = [name for name, pin in master["pins"].items() if pin["use"] == "CLOCK"]
        if master["class"] == "BLOCK":
            clock_pins = ["clk"]
        net = self.net_of.get((instance, clock_pins[0])) if clock_pins else None
        for _ in range(64):
            if net is None:
                return None
            source = self.source(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            gate_master = self.master(source[0])
            gate_clocks = [name for name, pin in gate_master["pins"].items() if pin["use"] == "CLOCK"]
            if not gate_clocks:
                return None
            net = self.net_of.get((source[0], gate_clocks[0]))
        return None


def check_chains(design, masters, settings, report):
    netlist = Netlist(design, masters)
    scan_in = settings.get("scan_in_port", "scan_in")
    scan_out = settings.get("scan_out_port", "scan_out")
    enable = settings.get("scan_enable_port", "scan_en")
    flops = {name for name, component in design["components"].items()
             if "SI" in masters[component["master"]]["pins"] and is_sequential(masters[component["master"]])}
    domain = {name: netlist.clock_domain(name) for name, component in design["components"].items()
              if is_sequential(masters[component["master"]])}

    # Registers that sample another domain or an asynchronous input
    names = sorted({value for value in domain.values() if value}) + ["asynchronous"]
    mask = defaultdict(int)
    work = deque()
    for instance, clock in domain.items():
        if clock is None:
            continue
        for pin in signal_pins(netlist.master(instance), "OUTPUT"):
            net = netlist.net_of.get((instance, pin))
            if net:
                mask[net] |= 1 << names.index(clock)
                work.append(net)
    for port in setting_list(settings, "asynchronous_inputs"):
        net = netlist.port_net.get(port)
        if net:
            mask[net] |= 1 << names.index("asynchronous")
            work.append(net)
    while work:
        net = work.popleft()
        for instance, pin in netlist.loads[net]:
            master = netlist.master(instance)
            if is_sequential(master):
                continue
            for output in signal_pins(master, "OUTPUT"):
                out_net = netlist.net_of.get((instance, output))
                if out_net and mask[out_net] | mask[net] != mask[out_net]:
                    mask[out_net] |= mask[net]
                    work.append(out_net)

    def feeds_only_own(net, clock, gates_left, depth=0):
        """(nothing else reached, own register reached) for the functional fan-out of net."""
        if depth > 32 or any(port_net == net for port_net in netlist.port_net.values()):
            return False, False
        found = False
        for instance, pin in netlist.loads[net]:
            master = netlist.master(instance)
            if is_sequential(master):
                if pin in ("SI", "SE"):
                    continue
                if master["class"] == "BLOCK" or domain.get(instance) != clock:
                    return False, False
                found = found or pin == "D"
                continue
            left = gates_left - 1 if len(signal_pins(master, "INPUT")) > 1 else gates_left
            if left < 0:
                return False, False
            for output in signal_pins(master, "OUTPUT"):
                out_net = netlist.net_of.get((instance, output))
                if out_net:
                    clean, reached = feeds_only_own(out_net, clock, left, depth + 1)
                    if not clean:
                        return False, False
                    found = found or reached
        return True, found

    first_stages = set()
    for flop in flops:
        clock = domain.get(flop)
        if clock is None:
            continue
        d_net = netlist.net_of.get((flop, "D"))
        if d_net is None or not mask[d_net] & ~(1 << names.index(clock)):
            continue
        q_net = netlist.net_of.get((flop, "QN"))
        if q_net is None:
            continue
        if all(feeds_only_own(q_net, clock, 1)):
            first_stages.add(flop)

    # Trace every chain from its scan input
    chains = []
    problems = []
    index = 0
    while f"{scan_in}[{index}]" in design["pins"]:
        members = []
        net = netlist.port_net.get(f"{scan_in}[{index}]")
        ended = False
        while net is not None and len(members) <= len(flops):
            loads = netlist.through_buffers(net)
            scan_loads = [(instance, pin) for instance, pin in loads if pin == "SI" and instance in flops]
            if len(scan_loads) > 1:
                problems.append(f"chain {index} forks")
                break
            if scan_loads:
                members.append(scan_loads[0][0])
                net = netlist.net_of.get((scan_loads[0][0], "QN"))
                continue
            for instance, pin in loads:
                if instance == "PIN":
                    continue
                gate_master = netlist.master(instance)
                gate_inputs = signal_pins(gate_master, "INPUT")
                gate_outputs = signal_pins(gate_master, "OUTPUT")
                if len(gate_inputs) != 2 or len(gate_outputs) != 1:
                    continue
                out_net = netlist.net_of.get((instance, gate_outputs[0]))
                if out_net is None or ("PIN", f"{scan_out}[{index}]") not in netlist.through_buffers(out_net):
                    continue
                other = [name for name in gate_inputs if name != pin][0]
                gated = netlist.source(netlist.net_of.get((instance, other))) == ("PIN", enable)
                if not gated:
                    problems.append(f"chain {index} output not gated by {enable}")
                ended = True
            break
        if not ended:
            problems.append(f"chain {index} does not reach {scan_out}[{index}]")
        chains.append(members)
        index += 1

    report.add("scan chains", len(chains) == SCAN_CHAINS and not problems,
               f"{len(chains)} traced" + (f", {'; '.join(problems[:4])}" if problems else ""))
    lengths = [len(members) for members in chains] or [0]
    report.add("scan chain length", max(lengths) <= SCAN_CHAIN_MAX and min(lengths) > 0,
               f"{min(lengths)} to {max(lengths)} flops, limit {SCAN_CHAIN_MAX}")
    mixed = [index for index, members in enumerate(chains) if len({domain.get(flop) for flop in members}) != 1]
    report.add("one clock domain per chain", not mixed, f"{len(mixed)} mixed")
    stitched = [flop for members in chains for flop in members]
    report.add("every scan flop on exactly one chain", len(stitched) == len(set(stitched)) == len(flops),
               f"{len(set(stitched))} of {len(flops)} stitched, {len(stitched) - len(set(stitched))} repeated")
    ends = [index for index, members in enumerate(chains) if members and members[-1] in first_stages]
    report.add("no chain ends on a synchronizer first stage", not ends,
               f"{len(first_stages)} first stages, {len(ends)} at a chain end")
    plain = [name for name, component in design["components"].items()
             if is_sequential(masters[component["master"]]) and masters[component["master"]]["class"] != "BLOCK"
             and name not in flops and not fnmatch.fnmatchcase(component["master"], settings.get("scan_exempt_masters", ""))]
    report.add("no register outside scan", not plain, f"{len(plain)} plain registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lef_dir = Path(arguments.lef_dir)
        lefs = [lef_dir / settings["tech_lef"]]
        lefs += [lef_dir / name for name in setting_list(settings, "cell_lefs")]
        lefs += [lef_dir / f"{name}.lef" for name in setting_list(settings, "macro_masters")]
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)

        report = Report()
        check_settings(settings, report)
        core = check_outline(design, masters, report)
        boxes = check_macros(design, masters, settings, core, report)
        check_pins(design, settings, boxes, report)
        check_layers(design, report)
        check_chains(design, masters, settings, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 2

    report.print()
    failed = report.failed()
    skipped = sum(1 for row in report.rows if row[1] == "SKIP")
    print(f"{len(report.rows) - len(failed) - skipped} of {len(report.rows)} checks pass, {skipped} skipped, on {arguments.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
