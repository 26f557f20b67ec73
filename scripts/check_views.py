#!/usr/bin/env python3
"""Hold the hand-off views of the block to each other: LEF, GDS, netlist, Liberty and SDC."""

import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

# Layer numbers of the kit's GDS layer map: drawn metal, pin shapes, labels
METAL_LAYERS = {f"M{index}": index * 10 for index in range(3, 10)} | {"M1": 19, "M2": 20}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE_LAYER = (235, 0)

# The kit's cell layouts overhang the row ends by up to 0.05 um
OVERHANG = 0.1

# Ports without the full set of timing arcs in the functional models, with the arcs that they keep
EXEMPT = [
    (r"rst_n|reg_rst_n", {"setup"}, "asynchronous at the pin, bounded by a maximum delay with no hold check"),
    (r"scan_en|test_mode", set(), "held at 0 by case analysis in functional mode"),
    (r"scan_in\[\d+\]", set(), "not selected in functional mode, where the scan input check is disabled"),
    (r"scan_out\[\d+\]", set(), "gated by scan_en, so held at 0 in functional mode"),
    (r"mesh_req_hdr\[([01]|9[4-9]|1[01]\d|12[0-7])\]", set(),
     "header bits 1:0 and 127:94 are ignored and load no register (Ulithi-MHA interface, Request header)"),
]

ARC_KINDS = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup",
             "recovery_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
             "removal_rising": "hold", "removal_falling": "hold", "rising_edge": "output",
             "falling_edge": "output"}

# Physical-only cells have no timing view and link as black boxes
PHYSICAL_CELLS = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAP)\w*")

failures = []


class Undecided(Exception):
    pass


def fail(where, message):
    failures.append(message)
    print(f"views-check: FAIL {where}: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Undecided(f"{path}: cannot be read ({error.strerror})")


def bus_base(name):
    return name.split("[")[0]


# Netlist ports

def read_netlist(path, block):
    text = read_text(path)
    header = re.search(rf"^module\s+{re.escape(block)}\s*\(([^;]*)\)\s*;", text, re.M)
    if header is None:
        raise Undecided(f"{path}: no module {block}")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for line in text[header.end():].splitlines():
        words = line.strip()
        if not words:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\s,]+);", words)
        if match is None:
            break
        direction, msb, lsb, names = match.groups()
        for name in names.replace(",", " ").split():
            ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    if sorted(listed) != sorted(ports):
        raise Undecided(f"{path}: the port list of {block} and its declarations differ")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = direction
        else:
            step = 1 if span[1] >= span[0] else -1
            for index in range(span[0], span[1] + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


# LEF abstract

def read_lef(path, block):
    macro = {"name": None, "size": None, "pins": {}, "obs": defaultdict(list)}
    pin = None
    section = None
    layer = None
    scale = 1000
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "DATABASE":
            scale = int(words[2])
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            box = tuple(round(float(word) * scale) for word in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, box))
            else:
                macro["obs"][layer].append(box)
        elif keyword == "ORIGIN" and [float(word) for word in words[1:3]] != [0, 0]:
            raise Undecided(f"{path} line {number}: ORIGIN is not 0 0")
        elif keyword == "END":
            if len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                section = None
        elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS",
                             "SYMMETRY", "ORIGIN", "SITE", "PORT", "SHAPE"):
            raise Undecided(f"{path} line {number}: unparsed {keyword}")
    if macro["name"] != block or macro["size"] is None:
        raise Undecided(f"{path}: no MACRO {block} with a SIZE")
    macro["scale"] = scale
    return macro


def check_lef(lef, bits, path):
    for name, direction in bits.items():
        pin = lef["pins"].get(name)
        if pin is None:
            fail(path, f"netlist port {name} has no LEF pin")
        elif pin["direction"] != direction:
            fail(path, f"pin {name} is {pin['direction']} in the LEF, {direction} in the netlist")
        elif not pin["rects"]:
            fail(path, f"pin {name} has no shape")
    for name, pin in lef["pins"].items():
        if name not in bits and pin["use"] not in ("POWER", "GROUND"):
            fail(path, f"LEF pin {name} is no port of the netlist")


# GDS layout

def check_gds(path, lef):
    try:
        import klayout.db as db
    except ImportError:
        raise Undecided("the klayout module is missing from this Python")
    if not Path(path).is_file():
        raise Undecided(f"{path}: no such file")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != lef["name"]:
        fail(path, f"top cells {[cell.name for cell in tops]}, expected exactly {lef['name']}")
        return
    top = tops[0]
    scale = lef["scale"]

    def units(box):
        return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))

    # Outline
    width, height = (round(value * scale) for value in lef["size"])
    outline = [units(shape.dbox) for shape in top.shapes(layout.layer(*OUTLINE_LAYER)).each()]
    if outline != [(0, 0, width, height)]:
        fail(path, f"outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]} is {outline}, the LEF SIZE is "
                   f"{lef['size'][0]} by {lef['size'][1]}")
    extent = top.dbbox()
    if not extent.enlarged(-OVERHANG, -OVERHANG).inside(db.DBox(0, 0, *lef["size"])):
        fail(path, f"cell extent {extent} leaves the outline by more than {OVERHANG} um")

    # Metal inside the abstract's blockage of the same layer
    for layer, number in METAL_LAYERS.items():
        drawn = top.dbbox_per_layer(layout.layer(number, 0))
        if drawn.empty():
            continue
        left, bottom, right, top_edge = units(drawn)
        if not any(box[0] <= left and box[1] <= bottom and right <= box[2] and top_edge <= box[3]
                   for box in lef["obs"].get(layer, [])):
            fail(path, f"{layer} drawn over {drawn}, beyond any one LEF blockage of {layer}")

    # Pin shapes and labels
    lef_rects = defaultdict(dict)
    for name, pin in lef["pins"].items():
        for layer, box in pin["rects"]:
            lef_rects[layer].setdefault(box, set()).add(name)
    labelled = set()
    for layer, number in METAL_LAYERS.items():
        shapes = {units(shape.dbox) for shape in top.shapes(layout.layer(number, PIN_DATATYPE)).each()}
        for box in sorted(shapes - set(lef_rects[layer])):
            fail(path, f"{layer} pin shape {box} (LEF units) is in no LEF pin")
        for box in sorted(set(lef_rects[layer]) - shapes):
            fail(path, f"{layer} LEF pin shape {box} of {sorted(lef_rects[layer][box])} has no GDS pin shape")
        for shape in top.shapes(layout.layer(number, LABEL_DATATYPE)).each():
            if not shape.is_text():
                continue
            name = shape.text_string
            x, y = (round(value * scale) for value in (shape.text_dpos.x, shape.text_dpos.y))
            owners = {owner for box, names in lef_rects[layer].items() for owner in names
                      if box[0] <= x <= box[2] and box[1] <= y <= box[3]}
            if name not in lef["pins"]:
                fail(path, f"{layer} label {name} names no LEF pin")
            elif name not in owners:
                fail(path, f"{layer} label {name} at ({x / scale}, {y / scale}) lies on no LEF shape of {name}")
            else:
                labelled.add(name)
    for name in sorted(set(lef["pins"]) - labelled):
        fail(path, f"LEF pin {name} has no label in the GDS")


# Liberty models

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"\\]+|\S', re.S)


def parse_liberty(path):
    text = read_text(path)
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)
              if not match.group().startswith("/*") and match.group() != "\\\n"]
    position = 0

    def error(message):
        offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise Undecided(f"{path} line {text.count(chr(10), 0, offset) + 1}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            error("unexpected end")
        position += 1
        return tokens[position - 1][0]

    def body():
        group = {"attributes": {}, "groups": []}
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                group["attributes"][name] = take().strip('"')
                if position < len(tokens) and tokens[position][0] == ";":
                    take()
            elif mark == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word.strip('"'))
                if position < len(tokens) and tokens[position][0] == "{":
                    take()
                    child = body()
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                elif position < len(tokens) and tokens[position][0] == ";":
                    take()
            else:
                error(f"unparsed {name} {mark}")

    if take() != "library" or take() != "(":
        error("no library group")
    while take() != ")":
        pass
    if take() != "{":
        error("no library body")
    library = body()
    if position != len(tokens):
        error("text after the library group")
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def liberty_pins(library, block, path):
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [block]]
    if len(cells) != 1:
        raise Undecided(f"{path}: no single cell {block}")
    types = {group["arguments"][0]: group["attributes"] for group in children(library, "type")}
    pins = {}
    buses = {}
    for pin in children(cells[0], "pin"):
        pins.update((name, pin) for name in pin["arguments"])
    for bus in children(cells[0], "bus"):
        name = bus["arguments"][0]
        members = {}
        for pin in children(bus, "pin"):
            pin["attributes"].setdefault("direction", bus["attributes"].get("direction"))
            members.update((name, pin) for name in pin["arguments"])
        pins.update(members)
        buses[name] = (types.get(bus["attributes"].get("bus_type")), bus["attributes"].get("direction"), members)
    supplies = {group["arguments"][0]: group["attributes"].get("pg_type") for group in children(cells[0], "pg_pin")}
    return pins, buses, supplies


def pin_arcs(pin):
    arcs = set()
    for timing in children(pin, "timing"):
        kind = ARC_KINDS.get(timing["attributes"].get("timing_type", "combinational"))
        if kind:
            arcs.update((kind, related) for related in timing["attributes"].get("related_pin", "").split())
    return arcs


def check_liberty(path, corner, block, ports, bits, lef, clocks, port_clocks):
    where = f"{path} ({corner})"
    library = parse_liberty(path)
    pins, buses, supplies = liberty_pins(library, block, path)

    # Area of the outline
    cell = [cell for cell in children(library, "cell") if cell["arguments"] == [block]][0]
    outline = lef["size"][0] * lef["size"][1]
    try:
        area = float(cell["attributes"].get("area", ""))
    except ValueError:
        raise Undecided(f"{path}: cell {block} has no area")
    if abs(area - outline) > 0.01:
        fail(where, f"area {area} is not the LEF outline's {outline:.3f}")

    # Ports, directions and buses
    for name, direction in bits.items():
        if name not in pins:
            fail(where, f"netlist port {name} has no pin")
        elif pins[name]["attributes"].get("direction") != direction:
            fail(where, f"pin {name} is {pins[name]['attributes'].get('direction')}, {direction} in the netlist")
    for name in sorted(set(pins) - set(bits)):
        fail(where, f"pin {name} is no port of the netlist")
    for name, (direction, span) in ports.items():
        if span is None:
            continue
        if name not in buses:
            fail(where, f"{name}[{span[0]}:{span[1]}] is no bus")
            continue
        kind, bus_direction, members = buses[name]
        expected = {bit for bit in bits if bus_base(bit) == name}
        if kind is None:
            fail(where, f"bus {name} has no type")
        elif (kind.get("bit_from"), kind.get("bit_to"), kind.get("bit_width")) != \
                (str(span[0]), str(span[1]), str(abs(span[0] - span[1]) + 1)):
            fail(where, f"bus {name} type is [{kind.get('bit_from')}:{kind.get('bit_to')}] width "
                        f"{kind.get('bit_width')}, the netlist has [{span[0]}:{span[1]}]")
        if bus_direction != direction or set(members) != expected:
            fail(where, f"bus {name} direction or members differ from the netlist")
    lef_supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    expected_supplies = {name: "primary_" + use.lower() for name, use in lef_supplies.items()}
    if supplies != expected_supplies:
        fail(where, f"supply pins {supplies}, the LEF has {expected_supplies}")

    # Clocks and arcs
    arcs = {}
    for name in bits:
        if name not in pins:
            continue
        attributes = pins[name]["attributes"]
        arcs[name] = pin_arcs(pins[name])
        is_clock = attributes.get("clock") == "true"
        if (name in clocks.values()) != is_clock:
            fail(where, f"pin {name} is {'' if is_clock else 'not '}a clock, unlike the SDC")
        if is_clock:
            continue
        needed = {"setup", "hold"} if bits[name] == "input" else {"output"}
        for pattern, kept, _ in EXEMPT:
            if re.fullmatch(pattern, name):
                needed = kept
        related = {clocks[clock] for clock in port_clocks.get(name, ())}
        for kind in sorted(needed):
            if not related:
                fail(where, f"{bits[name]} {name} has no {kind} clock in the SDC")
            elif not any((kind, port) in arcs[name] for port in related):
                fail(where, f"{bits[name]} {name} has no {kind} arc to {' or '.join(sorted(related))}")
    return arcs


# Constraints read by the timer

def read_sdc_clocks(path, bits):
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    port_clocks = defaultdict(set)
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split(maxsplit=1)[0] if line.strip() else ""
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]\s*", line)
            if match is None:
                raise Undecided(f"{path} line {number}: unparsed create_clock")
            clocks[match.group(1)] = match.group(2)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"\S+ .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{([^}]+)\}\]\s*", line)
            if match is None:
                raise Undecided(f"{path} line {number}: unparsed {command}")
            # Brackets in a port pattern name bus bits, and only * and ? are wildcards
            for pattern in match.group(2).split():
                matcher = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
                for bit in bits:
                    if matcher.fullmatch(bit) or matcher.fullmatch(bus_base(bit)):
                        port_clocks[bit].add(match.group(1))
    if not clocks:
        raise Undecided(f"{path}: no create_clock")
    return clocks, port_clocks


def check_sdc(arguments, libraries):
    script = "\n".join([
        *[f"read_liberty {{{library}}}" for library in arguments.cell_liberty],
        f"read_verilog {{{arguments.netlist}}}",
        f"link_design {arguments.block}",
        'puts "views-check: read_sdc"',
        f"read_sdc {{{arguments.sdc}}}",
        'puts "views-check: read_liberty"',
        *[f"read_liberty {{{library}}}" for library in libraries],
        'puts "views-check: end"',
        "",
    ])
    with tempfile.TemporaryDirectory() as folder:
        script_path = Path(folder) / "views_check.tcl"
        script_path.write_text(script)
        try:
            result = subprocess.run([arguments.sta, "-no_splash", "-exit", str(script_path)],
                                    capture_output=True, text=True, timeout=1200)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Undecided(f"{arguments.sta} did not finish: {error}")
    lines = (result.stdout + result.stderr).splitlines()
    if "views-check: end" not in lines:
        raise Undecided(f"{arguments.sta} stopped early: " + " | ".join(lines[-5:]))
    phase = "link"
    for line in lines:
        if line.startswith("views-check: "):
            phase = line.split()[1]
            continue
        if not re.match(r"(Warning|Error)", line):
            continue
        black_box = re.search(r"module (\S+) not found", line)
        if phase == "link" and black_box and PHYSICAL_CELLS.fullmatch(black_box.group(1)):
            continue
        # The kit's libraries warn on timing groups of their output pins, which are theirs to fix
        if phase == "link" and line.startswith("Warning") and any(str(library) in line
                                                                  for library in arguments.cell_liberty):
            continue
        fail(f"timer, {phase}", line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--block", default="mha")
    parser.add_argument("--corners", nargs="+", default=["SS_aged", "TT", "FF"])
    parser.add_argument("--cell-liberty", nargs="+", required=True, help="cell libraries that the SDC names")
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--liberty", nargs="+", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    block = arguments.block
    arguments.lef = arguments.lef or arguments.views / f"{block}.lef"
    arguments.gds = arguments.gds or arguments.views / f"{block}.gds"
    arguments.netlist = arguments.netlist or arguments.views / f"{block}.v"
    arguments.sdc = arguments.sdc or arguments.views / f"{block}.sdc"
    libraries = {corner: arguments.views / f"{block}_{corner}.lib" for corner in arguments.corners}
    for item in arguments.liberty:
        corner, _, path = item.partition("=")
        if corner not in libraries:
            parser.error(f"--liberty {item}: unknown corner")
        libraries[corner] = Path(path)

    try:
        for path in [arguments.lef, arguments.gds, arguments.netlist, arguments.sdc,
                     *libraries.values(), *arguments.cell_liberty]:
            if not Path(path).is_file():
                raise Undecided(f"{path}: no such file")
        ports = read_netlist(arguments.netlist, block)
        bits = port_bits(ports)
        lef = read_lef(arguments.lef, block)
        check_lef(lef, bits, arguments.lef)
        check_gds(arguments.gds, lef)
        clocks, port_clocks = read_sdc_clocks(arguments.sdc, bits)
        arcs = {corner: check_liberty(path, corner, block, ports, bits, lef, clocks, port_clocks)
                for corner, path in libraries.items()}
        first = arguments.corners[0]
        for corner in arguments.corners[1:]:
            for name in sorted(set(arcs[first]) & set(arcs[corner])):
                if arcs[first][name] != arcs[corner][name]:
                    fail(libraries[corner], f"arcs of {name} differ from {first}: "
                                            f"{sorted(arcs[corner][name] ^ arcs[first][name])}")
        check_sdc(arguments, list(libraries.values()))
    except Undecided as error:
        print(f"views-check: UNDECIDED {error}")
        return 2
    except Exception as error:
        print(f"views-check: UNDECIDED, the check stopped on {type(error).__name__}: {error}")
        return 2

    inputs = sum(1 for direction in bits.values() if direction == "input")
    print(f"views-check: {len(bits)} port bits ({inputs} in, {len(bits) - inputs} out), "
          f"{len(lef['pins']) - len(bits)} supply pins, clocks {sorted(clocks)}, corners {list(libraries)}")
    for pattern, kept, reason in EXEMPT:
        matched = [name for name in bits if re.fullmatch(pattern, name)]
        if not matched:
            fail("exemptions", f"{pattern} matches no port")
        print(f"views-check: {len(matched)} ports {pattern} need {', '.join(sorted(kept)) or 'no'} arcs: {reason}")
    if failures:
        print(f"views-check: FAIL, {len(failures)} mismatch{'' if len(failures) == 1 else 'es'}")
        return 1
    print("views-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
