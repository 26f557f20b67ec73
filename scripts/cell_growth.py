#!/usr/bin/env python3
"""Cells added between synthesis and the routed layout, by cause."""

import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

STAGES = ["setup", "floorplan", "scan_swap", "taps", "power_grid", "global_place", "scan_stitch",
          "place_repair", "detail_place", "cts", "scan_order", "cts_repair", "global_route", "detail_route", "route_eco"]

# Causes in report order
# An added cell is told by the name prefix that its step gives it. The setup
# repair and the buffering of the limit repair both use "rebuffer".
CAUSES = [
    ("synthesis", "synthesis cells kept"),
    ("rebuffer", "rebuffering (setup and limit repair)"),
    ("slew_repair", "slew, capacitance and fanout repair"),
    ("long_wire", "long wire repeaters"),
    ("route_eco", "route ECO buffers on long routed wires"),
    ("hold_functional", "hold, functional to flops and logic"),
    ("hold_sram", "hold, functional to SRAM inputs"),
    ("hold_scan_hop", "hold, scan hop flop to flop"),
    ("hold_scan_port", "hold, scan input port to first flop"),
    ("hold_scan_other", "hold, scan from another source"),
    ("hold_shared", "hold, scan and functional loads"),
    ("clock_tree", "clock tree buffers"),
    ("sram_clock", "SRAM clock buffers"),
    ("remap", "rebuilt logic cones"),
    ("tie", "tie cells"),
    ("port_buffer", "port buffers"),
    ("scan_out_gate", "scan output gates"),
    ("other", "other added cells"),
]
PREFIXES = [
    ("hold", "hold"), ("rebuffer", "rebuffer"), ("load_slew", "slew_repair"), ("wire", "long_wire"), ("slew_eco", "route_eco"),
    ("clkbuf", "clock_tree"), ("sram_clock_buffer", "sram_clock"), ("port_buffer", "port_buffer"),
    ("scan_out_gate", "scan_out_gate"), ("remap", "remap"),
]
CHANGES = [
    ("unchanged", "none"),
    ("scan", "plain flop to scan flop"),
    ("scan_vt", "plain flop to scan flop and Vt"),
    ("size", "size only"),
    ("size_vt", "size and Vt"),
]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def flavour(master):
    found = FLAVOUR_PATTERN.search(master)
    return found.group(1) if found else ""


def base(master):
    return FLAVOUR_PATTERN.sub("", master)


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_repeater(master):
    return re.match(r"(BUF|HB|INV)", base(master)) is not None


def is_flop(master):
    return re.match(r"(SDF|DFF|DHL|DLL)", base(master)) is not None


# LEF masters

def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"area": None, "pins": {}, "block": False}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                masters[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[macro]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == macro:
                    macro = None
                pin = None


def read_masters(lef_dir):
    cell_lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    macro_lefs = sorted(lef_dir.glob("fakeram*.lef"))
    if not cell_lefs or not macro_lefs:
        raise InputError(f"{lef_dir}: no standard cell or SRAM LEF")
    masters = {}
    for path in cell_lefs + macro_lefs:
        read_lef(path, masters)
    return masters


# DEF sections

def section_lines(path, section):
    """Yield the lines of one DEF section after checking that it is there."""
    with open(path) as handle:
        for line in handle:
            if line.startswith(section + " "):
                words = line.split()
                yield int(words[1])
                break
        else:
            raise InputError(f"{path}: no {section} section")
        for line in handle:
            if line.startswith("END " + section):
                return
            yield line
    raise InputError(f"{path}: {section} section not closed")


def read_components(path):
    components = {}
    lines = section_lines(path, "COMPONENTS")
    declared = next(lines)
    for line in lines:
        words = line.split()
        if words and words[0] == "-":
            if len(words) < 3:
                raise InputError(f"{path}: cannot parse component line: {line.strip()}")
            components[clean(words[1])] = words[2]
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_nets(path):
    nets = {}
    current = None
    lines = section_lines(path, "NETS")
    declared = next(lines)
    for line in lines:
        stripped = line.lstrip()
        if stripped.startswith("- "):
            current = clean(stripped.split()[1])
            nets[current] = []
            header = True
        if current is None:
            continue
        if header:
            connections, plus, _ = line.partition("+")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                nets[current].append((clean(instance), pin))
            header = not plus and not stripped.startswith("NEW")
        if ";" in line:
            current = None
    if len(nets) != declared:
        raise InputError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def read_core_area(path):
    """Bounding box of the placement rows in um2, None without rows."""
    rows = []
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                try:
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot parse row: {line.strip()}") from None
            elif words[0] == "COMPONENTS":
                break
    if not rows or units is None:
        return None
    heights = sorted({y for _, y, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        return None
    left = min(x for x, _, _ in rows)
    right = max(x + width for x, _, width in rows)
    return (right - left) * (heights[-1] + pitch - heights[0]) / units ** 2


# Synthesized netlist

def read_netlist(path, masters):
    cells = {}
    opened = 0
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        raise InputError(f"{path}: not a Verilog module")
    for master, name in re.findall(r"^\s+(\w+)\s+(\\\S+|\w\S*)\s*\(\s*$", text, re.M):
        if master not in masters:
            raise InputError(f"{path}: instance {clean(name)} of unknown master {master}")
        cells[clean(name)] = master
        opened += 1
    closed = len(re.findall(r"^\s*\);\s*$", text, re.M))
    if not cells or opened != closed:
        raise InputError(f"{path}: {opened} instances read, {closed} instance ends")
    return cells


# Power per instance

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise InputError(f"{path}: no instance or total_w column")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[clean(fields[name_column])] = float(fields[total_column])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse: {line.strip()}") from None
    if not power:
        raise InputError(f"{path}: no instances")
    return power


class Layout:
    def __init__(self, masters, components, nets):
        self.masters = masters
        self.components = components
        self.nets = nets
        self.pin_net = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net

    def pins(self, instance):
        return self.masters[self.components[instance]]["pins"]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "port"
        return self.pins(instance).get(pin, "?")

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance == "PIN" or self.direction(instance, pin) == "INPUT"]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                return ("PIN", net)
            if self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def net_on(self, instance, direction):
        for pin, way in self.pins(instance).items():
            if way == direction and (instance, pin) in self.pin_net:
                return self.pin_net[(instance, pin)]
        return None

    def end_loads(self, instance):
        """Loads past buffers and inverters, clock tree buffers excluded."""
        found = []
        work = [self.net_on(instance, "OUTPUT")]
        seen = set()
        while work:
            net = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads(net):
                if load != "PIN" and is_repeater(self.components[load]) and not load.startswith("clkbuf"):
                    work.append(self.net_on(load, "OUTPUT"))
                else:
                    found.append((load, pin))
        return found

    def source(self, instance):
        """First driver behind buffers and inverters: port, cell or none."""
        current = instance
        for _ in range(200):
            net = self.net_on(current, "INPUT")
            found = self.driver(net) if net else None
            if found is None:
                return ("none", None)
            if found[0] == "PIN":
                return ("port", found[1])
            if not is_repeater(self.components[found[0]]):
                return ("cell", found[0])
            current = found[0]
        return ("none", None)


def classify_hold(layout):
    kinds = {}
    for name in layout.components:
        if not name.startswith("hold"):
            continue
        ends = layout.end_loads(name)
        scan = [end for end in ends if end[1] == "SI" or end[0].startswith("scan_out_gate")
                or (end[0] == "PIN" and end[1].startswith("scan_out"))]
        sram = [end for end in ends if end[0] != "PIN" and layout.masters[layout.components[end[0]]]["block"]]
        kind, origin = layout.source(name)
        if ends and len(scan) == len(ends):
            if kind == "port":
                kinds[name] = "hold_scan_port"
            elif kind == "cell" and is_flop(layout.components[origin]):
                kinds[name] = "hold_scan_hop"
            else:
                kinds[name] = "hold_scan_other"
        elif scan:
            kinds[name] = "hold_shared"
        elif sram and len(sram) == len(ends):
            kinds[name] = "hold_sram"
        else:
            kinds[name] = "hold_functional"
    return kinds


def clock_leaves(layout):
    leaf = {}
    for net, pins in layout.nets.items():
        driver = layout.driver(net)
        for instance, pin in pins:
            if pin == "CLK" and instance != "PIN" and layout.direction(instance, pin) == "INPUT":
                leaf[instance] = driver[0] if driver and driver[0] != "PIN" else net
    return leaf


def scan_hops(layout, hold_kinds, leaf):
    padded_pins = set()
    for name, kind in hold_kinds.items():
        if kind == "hold_scan_hop":
            padded_pins.update(layout.end_loads(name))
    hops = {"same leaf": [0, 0], "other leaf": [0, 0]}
    for instance, master in layout.components.items():
        if "SI" not in layout.masters[master]["pins"] or (instance, "SI") not in layout.pin_net:
            continue
        current = layout.driver(layout.pin_net[(instance, "SI")])
        while current and current[0] != "PIN" and is_repeater(layout.components[current[0]]):
            net = layout.net_on(current[0], "INPUT")
            current = layout.driver(net) if net else None
        if not current or current[0] == "PIN" or not is_flop(layout.components[current[0]]):
            continue
        key = "same leaf" if leaf.get(current[0]) == leaf.get(instance) else "other leaf"
        hops[key][0] += 1
        hops[key][1] += (instance, "SI") in padded_pins
    return hops


def master_change(before, after):
    if after == before:
        return "unchanged"
    vt = flavour(after) != flavour(before)
    if base(before).startswith("DFF") and base(after).startswith("SDF"):
        return "scan_vt" if vt else "scan"
    if base(after) != base(before):
        return "size_vt" if vt else "size"
    return f"vt_{flavour(before)}_{flavour(after)}"


def change_label(key):
    if key.startswith("vt_"):
        _, before, after = key.split("_")
        return f"Vt only, {FLAVOURS.get(before, before)} to {FLAVOURS.get(after, after)}"
    return dict(CHANGES)[key]


def analyse(arguments):
    lef_dir = arguments.lef_dir or (Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
                                    if os.environ.get("FLOW_HOME") else None)
    if lef_dir is None:
        raise InputError("no LEF folder: give --lef-dir or set FLOW_HOME")
    layout_dir = arguments.layout
    stages = arguments.stages.split(",")
    missing = [stage for stage in stages + ["fill"] if not (layout_dir / f"{stage}.def").is_file()]
    if missing:
        raise InputError(f"{layout_dir}: no DEF for stage {', '.join(missing)}")

    # Inputs
    masters = read_masters(lef_dir)
    # The last stage before fill is the routed layout.
    routed_def = f"{stages[-1]}.def"
    routed = read_components(layout_dir / routed_def)
    filled = read_components(layout_dir / "fill.def")
    nets = read_nets(layout_dir / routed_def)
    synth = read_netlist(arguments.netlist, masters)
    for source, components in ((routed_def, routed), ("fill.def", filled)):
        for name, master in components.items():
            if master not in masters or masters[master]["area"] is None:
                raise InputError(f"{source}: instance {name} of master {master} with no LEF size")
    first_stage = {}
    for stage in stages:
        for name in read_components(layout_dir / f"{stage}.def"):
            first_stage.setdefault(name, stage)
    core_area = read_core_area(layout_dir / "fill.def")

    # Power must cover exactly the filled layout's instances
    power = None
    if arguments.power:
        power = read_power(arguments.power)
        unmatched = [name for name in filled if name not in power]
        extra = [name for name in power if name not in filled]
        if unmatched or extra:
            example = (unmatched or extra)[0]
            raise InputError(f"{arguments.power}: not this layout's power ({len(unmatched)} instances "
                             f"without a row, {len(extra)} rows without an instance, e.g. {example})")

    # Hold buffers and scan hops
    layout = Layout(masters, routed, nets)
    hold_kinds = classify_hold(layout)
    leaf = clock_leaves(layout)
    hops = scan_hops(layout, hold_kinds, leaf)

    # Logic cells by cause
    rows = {key: {"cells": 0, "area_um2": 0.0, "slvt": 0, "power_w": 0.0 if power else None,
                  "stages": collections.Counter(), "masters": collections.Counter()} for key, _ in CAUSES}
    physical = collections.defaultdict(lambda: [0, 0.0])
    macros = {"cells": 0, "area_um2": 0.0, "power_w": 0.0 if power else None}
    for name, master in filled.items():
        area = masters[master]["area"]
        if masters[master]["block"]:
            macros["cells"] += 1
            macros["area_um2"] += area
            if power:
                macros["power_w"] += power[name]
            continue
        if is_physical(master):
            group = "taps" if master.startswith("TAPCELL") else "decaps" if master.startswith("DECAP") else "fillers"
            physical[group][0] += 1
            physical[group][1] += area
            continue
        if name in synth:
            key = "synthesis"
        elif name.startswith("hold"):
            key = hold_kinds.get(name, "hold_functional")
        elif master.startswith("TIE"):
            key = "tie"
        else:
            key = next((cause for prefix, cause in PREFIXES if name.startswith(prefix)), "other")
        row = rows[key]
        row["cells"] += 1
        row["area_um2"] += area
        row["slvt"] += flavour(master) == "SL"
        if power:
            row["power_w"] += power[name]
        row["stages"]["synthesis" if key == "synthesis" else first_stage.get(name, "fill")] += 1
        row["masters"][base(master)] += 1

    # Synthesis cells removed or changed
    removed = [name for name in synth if name not in routed]
    changes = collections.Counter(master_change(master, routed[name]) for name, master in synth.items()
                                  if name in routed and not masters[master]["block"])
    synth_area = sum(masters[master]["area"] for master in synth.values() if not masters[master]["block"])
    kept_area = sum(masters[routed[name]]["area"] for name, master in synth.items()
                    if name in routed and not masters[master]["block"])

    # Drivers of the repair buffers
    repair_sources = {}
    for prefix, cause in (("rebuffer", "rebuffer"), ("load_slew", "slew_repair"), ("wire", "long_wire")):
        sources = collections.Counter()
        for name in routed:
            if not name.startswith(prefix):
                continue
            kind, origin = layout.source(name)
            if kind == "port":
                sources["port " + origin] += 1
            elif kind == "cell":
                origin_master = routed[origin]
                sources["flop" if is_flop(origin_master) else "macro" if masters[origin_master]["block"]
                        else "logic"] += 1
            else:
                sources["none"] += 1
        repair_sources[cause] = dict(sources.most_common())

    logic_cells = sum(row["cells"] for row in rows.values())
    logic_area = sum(row["area_um2"] for row in rows.values())
    fixed_area = physical["taps"][1] + macros["area_um2"]
    return {
        "inputs": {"layout": str(layout_dir), "netlist": str(arguments.netlist),
                   "power": str(arguments.power) if arguments.power else None,
                   "lef_dir": str(lef_dir), "stages": stages},
        "rows": {key: {**row, "stages": {stage: row["stages"][stage] for stage in ["synthesis"] + stages + ["fill"]
                                         if row["stages"][stage]},
                       "masters": dict(row["masters"].most_common(6))} for key, row in rows.items()},
        "logic": {"cells": logic_cells, "area_um2": logic_area,
                  "slvt": sum(row["slvt"] for row in rows.values()),
                  "power_w": sum(row["power_w"] for row in rows.values()) if power else None},
        "synthesis": {"cells": sum(1 for master in synth.values() if not masters[master]["block"]),
                      "area_um2": synth_area, "kept_area_um2": kept_area},
        "removed": {"cells": len(removed), "area_um2": sum(masters[synth[name]]["area"] for name in removed),
                    "masters": dict(collections.Counter(base(synth[name]) for name in removed).most_common(10))},
        "changes": dict(changes.most_common()),
        "macros": macros,
        "physical": {group: {"cells": physical[group][0], "area_um2": physical[group][1]}
                     for group in ("taps", "fillers", "decaps")},
        "scan_hops": {key: {"hops": value[0], "padded": value[1]} for key, value in hops.items()},
        "core_area_um2": core_area,
        "utilization": None if not core_area else {
            "synthesis": (synth_area + fixed_area) / core_area,
            "synthesis_final_masters": (kept_area + fixed_area) / core_area,
            "routed": (logic_area + fixed_area) / core_area,
        },
        "power_total_w": sum(power.values()) if power else None,
        "repair_sources": repair_sources,
    }


def milliwatts(value, width=9):
    return f"{'-':>{width}}" if value is None else f"{value * 1e3:{width}.2f}"


def format_table(result):
    lines = [f"layout {result['inputs']['layout']}", f"netlist {result['inputs']['netlist']}",
             f"power {result['inputs']['power'] or 'not given'}",
             f"stage DEFs {' '.join(result['inputs']['stages'])}", ""]
    lines.append(f"{'cause':40s} {'cells':>7s} {'area um2':>9s} {'SLVT':>6s} {'power mW':>9s}  stage added")
    for key, label in CAUSES:
        row = result["rows"][key]
        stages = ", ".join(f"{stage} {count}" for stage, count in row["stages"].items())
        lines.append(f"{label:40s} {row['cells']:7d} {row['area_um2']:9.1f} {row['slvt']:6d} "
                     f"{milliwatts(row['power_w'])}  {stages}")
    logic = result["logic"]
    lines.append(f"{'all logic cells':40s} {logic['cells']:7d} {logic['area_um2']:9.1f} {logic['slvt']:6d} "
                 f"{milliwatts(logic['power_w'])}")
    lines.append("")

    # Other cells
    removed = result["removed"]
    top = ", ".join(f"{master} {count}" for master, count in list(removed["masters"].items())[:4])
    lines.append(f"{'synthesis cells':24s} {result['synthesis']['cells']:7d} {result['synthesis']['area_um2']:9.1f}")
    lines.append(f"{'synthesis cells removed':24s} {removed['cells']:7d} {removed['area_um2']:9.1f}  {top}")
    macros = result["macros"]
    power = "" if macros["power_w"] is None else f"  {milliwatts(macros['power_w'], 0)} mW"
    lines.append(f"{'macros':24s} {macros['cells']:7d} {macros['area_um2']:9.1f}{power}")
    for group, value in result["physical"].items():
        lines.append(f"{group:24s} {value['cells']:7d} {value['area_um2']:9.1f}")
    lines.append("")

    # Master changes of kept cells
    lines.append(f"{'master change of kept synthesis cells':40s} {'cells':>7s}")
    for key, count in result["changes"].items():
        lines.append(f"{change_label(key):40s} {count:7d}")
    lines.append("")

    # Scan hops
    lines.append(f"{'scan hop, flop to flop':40s} {'hops':>7s} {'with hold buffers':>18s}")
    for key, value in result["scan_hops"].items():
        lines.append(f"{key:40s} {value['hops']:7d} {value['padded']:18d}")
    lines.append("")

    # Utilization and power
    if result["utilization"]:
        share = result["utilization"]
        lines.append(f"utilization of the {result['core_area_um2']:.1f} um2 core, with taps and macros: "
                     f"synthesis {share['synthesis']:.2%}, synthesis at final masters "
                     f"{share['synthesis_final_masters']:.2%}, routed {share['routed']:.2%}")
    else:
        lines.append("utilization not computed: no placement rows in fill.def")
    if result["power_total_w"] is not None:
        rows = result["rows"]
        clock = rows["clock_tree"]["power_w"] + rows["sram_clock"]["power_w"]
        hold = sum(row["power_w"] for key, row in rows.items() if key.startswith("hold"))
        lines.append(f"power file total {milliwatts(result['power_total_w'], 0)} mW, clock tree "
                     f"{milliwatts(clock, 0)} mW, hold buffers {milliwatts(hold, 0)} mW")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", type=Path, required=True, help="folder of the stage DEFs")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--power", type=Path, help="per-instance power table (instance, total_w columns)")
    parser.add_argument("--lef-dir", type=Path, help="platform LEF folder, $FLOW_HOME/platforms/asap7/lef if not given")
    parser.add_argument("--stages", default=",".join(STAGES), help="stage DEFs that date the added cells, in flow order")
    parser.add_argument("--output", type=Path, required=True, help="output stem, writes STEM.txt and STEM.json")
    parser.add_argument("--scan-hop-hold-max", type=int,
                        help="target: at most this many hold buffers on scan hops; status 1 when missed")
    arguments = parser.parse_args()

    try:
        result = analyse(arguments)
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"cell_growth: {error}", file=sys.stderr)
        return 2

    table = format_table(result)
    status = 0
    if arguments.scan_hop_hold_max is not None:
        count = result["rows"]["hold_scan_hop"]["cells"]
        verdict = "met" if count <= arguments.scan_hop_hold_max else "MISSED"
        result["scan_hop_hold_target"] = {"max": arguments.scan_hop_hold_max, "cells": count, "verdict": verdict}
        table += f"target: at most {arguments.scan_hop_hold_max} hold buffers on scan hops, {count} in the layout: {verdict}\n"
        if verdict != "met":
            status = 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    Path(f"{arguments.output}.txt").write_text(table)
    Path(f"{arguments.output}.json").write_text(json.dumps(result, indent=1) + "\n")
    sys.stdout.write(table)
    return status


if __name__ == "__main__":
    sys.exit(main())
