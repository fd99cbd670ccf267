#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py   placed DEF against the floorplan and scan targets
# =====================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

# Settings of a level, read by Tcl from the level's own settings file
SETTINGS = r"""
proc to_json {value depth} {
  if {$depth == 0} {
    return "\"[string map {\\ \\\\ \" \\\" \n " " \t " "} $value]\""
  }
  set items {}
  foreach item $value {
    lappend items [to_json $item [expr {$depth - 1}]]
  }
  return "\[[join $items ,]\]"
}
set ::env(FLOW_DIR) [lindex $argv 1]
if {![info exists ::env(PART_DIR)]} {
  set ::env(PART_DIR) build/dace_part
}
source [lindex $argv 0]
source [file join [lindex $argv 1] [lindex $argv 2].cfg.tcl]
set edges {}
foreach edge $pin_edges {
  lassign $edge side layer from to patterns
  lappend edges "\[[to_json [list $side $layer $from $to] 1],[to_json $patterns 1]\]"
}
puts "{\"pin_edges\": \[[join $edges ,]\],"
foreach {name depth} {die_area 1 core_area 1 macro_places 2 macro_orient 0
                      macro_halo 1 channel_blockages 2 signal_layers 0
                      utilization_limit 0 keep_flops 1 scan_chain_count 0} {
  puts "\"$name\": [to_json [set $name] $depth],"
}
puts "\"end\": 0}"
"""

ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MX": "FS", "MY": "FN", "MXR90": "FE", "MYR90": "FW"}


def read_settings(kit, flow, level):
    script = subprocess.run(
        ["tclsh", "/dev/stdin", kit, flow, level], input=SETTINGS,
        capture_output=True, text=True, check=False)
    if script.returncode != 0:
        raise SystemExit(f"cannot read the settings of {level}: {script.stderr.strip()}")
    return json.loads(script.stdout)


def kit_lefs(kit):
    script = subprocess.run(
        ["tclsh", "/dev/stdin", kit],
        input="source [lindex $argv 0]\n"
              "puts [join [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] \\n]\n",
        capture_output=True, text=True, check=False)
    if script.returncode != 0:
        raise SystemExit(f"cannot read {kit}: {script.stderr.strip()}")
    return script.stdout.split()


# =====================================================================
# LEF and DEF
# =====================================================================

def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        name = None
        with open(path, encoding="utf-8", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif words[0] == "LAYER" and name is None and len(words) == 2:
                    layers.append(words[1])
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    routing = [layer for layer in dict.fromkeys(layers) if re.fullmatch(r"M\d+", layer)]
    return masters, routing


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None})
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not match or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        pin = {"layer": None}
        if layer and place:
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            px, py = int(place.group(2)), int(place.group(3))
            pin = {"layer": layer.group(1),
                   "box": ((px + x0) / units, (py + y0) / units,
                           (px + x1) / units, (py + y1) / units)}
        pins[match.group(1).replace("\\", "")] = pin
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "- PLACEMENT" in entry:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            partial = re.search(r"\+ PARTIAL (\S+)", entry)
            if rect:
                blockages.append([int(v) / units for v in rect.groups()]
                                 + [float(partial.group(1)) if partial else 0.0])
    nets = []
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        nets.append([(comp.replace("\\", ""), pin) for comp, pin in
                     re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])])
    return die, components, pins, blockages, nets


# =====================================================================
# Checks
# =====================================================================

def expand_ports(patterns, names):
    ordered = []
    for pattern in patterns:
        match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", pattern)
        base, high, low = (match.group(1), int(match.group(2)),
                           int(match.group(3) or match.group(2))) if match else (pattern, None, None)
        bits = []
        for name in names:
            bit = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
            if name == base and high is None:
                bits.append((-1, name))
            elif bit and (high is None or low <= int(bit.group(1)) <= high):
                bits.append((int(bit.group(1)), name))
        if not bits:
            raise ValueError(f"pin pattern {pattern} matches no port")
        ordered += [name for _, name in sorted(bits)]
    return ordered


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def pin_registers(blocks, nets, components):
    """Instances on a partition pin's net, through the buffers and
    inverters between them."""
    masters = {c["name"]: c["master"] for c in components}
    nets_of = {}
    for index, net in enumerate(nets):
        for comp, _ in net:
            nets_of.setdefault(comp, []).append(index)
    todo = [index for index, net in enumerate(nets) if any(comp in blocks for comp, _ in net)]
    seen, found = set(todo), set()
    while todo:
        for comp, _ in nets[todo.pop()]:
            found.add(comp)
            if re.match(r"(BUF|INV|CKINV|HB)", masters.get(comp, "")):
                for index in nets_of[comp]:
                    if index not in seen:
                        seen.add(index)
                        todo.append(index)
    return found


def check(settings, masters, routing, limits, die, components, pins, blockages, nets):
    faults = []
    tolerance = 0.0005

    # Outline
    if any(abs(a - float(b)) > tolerance for a, b in zip(die, settings["die_area"])):
        faults.append(f"die {die} is not the floorplan's {settings['die_area']}")
    core = [float(v) for v in settings["core_area"]]

    # Macros
    blocks = {c["name"]: c for c in components
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    matched = set()
    boxes = []
    halo_x, halo_y = (float(v) for v in settings["macro_halo"])
    for pattern, master, x, y, orient in settings["macro_places"]:
        found = [c for c in blocks.values()
                 if c["master"] == master and re.search(pattern, c["name"])]
        if len(found) != 1:
            faults.append(f"macro {pattern} of {master}: {len(found)} instances match")
            continue
        macro = found[0]
        matched.add(macro["name"])
        if macro["status"] not in ("FIXED", "COVER"):
            faults.append(f"macro {macro['name']} is {macro['status']}, not fixed")
        if macro["orient"] != ORIENTS.get(orient, orient) or orient != settings["macro_orient"]:
            faults.append(f"macro {macro['name']} is turned {macro['orient']}, not {orient}")
        if macro["x"] is None or abs(macro["x"] - float(x)) > tolerance \
                or abs(macro["y"] - float(y)) > tolerance:
            faults.append(f"macro {macro['name']} at ({macro['x']}, {macro['y']}), not ({x}, {y})")
            continue
        width, height = masters[master]["size"]
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        if box[0] < core[0] - tolerance or box[1] < core[1] - tolerance \
                or box[2] > core[2] + tolerance or box[3] > core[3] + tolerance:
            faults.append(f"macro {macro['name']} lies outside the core")
        boxes.append((macro["name"], box))
    for name in sorted(set(blocks) - matched):
        faults.append(f"macro {name} has no place in the floorplan")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlap(box, other_box):
                faults.append(f"macros {name} and {other} overlap")

    # Keep-outs: no cell in a macro's halo. A channel holds only buffers
    # and the registers that meet a partition's pin through buffers alone,
    # or, under a partial blockage, cells up to its density and a tenth.
    cells = [c for c in components if c["name"] not in blocks]
    at_pins = pin_registers(blocks, nets, components)
    cell_area = 0.0
    unplaced = 0
    channel_area = [0.0] * len(blockages)
    for cell in cells:
        master = masters.get(cell["master"])
        if master is None:
            faults.append(f"cell {cell['name']} has an unknown master {cell['master']}")
            continue
        if cell["x"] is None:
            unplaced += 1
            continue
        width, height = master["size"]
        cell_area += width * height
        box = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        # Rows are cut on whole sites and rows, so a cell may reach up to
        # one site and one row into the margin.
        for name, macro in boxes:
            halo = (macro[0] - halo_x + 0.054, macro[1] - halo_y + 0.27,
                    macro[2] + halo_x - 0.054, macro[3] + halo_y - 0.27)
            if overlap(box, halo):
                faults.append(f"cell {cell['name']} lies in the keep-out of {name}")
        for index, blockage in enumerate(blockages):
            if not overlap(box, blockage):
                continue
            channel_area[index] += width * height
            if blockage[4] == 0 and not re.match(r"(BUF|INV|CKINV|HB|TAPCELL)", cell["master"]) \
                    and not (re.match(r"(SDF|DFF)", cell["master"]) and cell["name"] in at_pins):
                faults.append(f"cell {cell['name']} ({cell['master']}) lies in a channel")
    for blockage, area in zip(blockages, channel_area):
        density = 100.0 * area / ((blockage[2] - blockage[0]) * (blockage[3] - blockage[1]))
        if blockage[4] > 0 and density > blockage[4] + 10.0:
            faults.append(f"channel {blockage[:4]} is {density:.0f}% full, over {blockage[4]:.0f}%")
    if unplaced:
        faults.append(f"{unplaced} cells are not placed")

    # Utilization: cells, taps and macros over the core
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in boxes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    limit = float(settings["utilization_limit"])
    print(f"utilization {utilization:.1f}% (limit {limit:.0f}%), "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    if utilization > limit:
        faults.append(f"utilization {utilization:.1f}% is over {limit:.0f}%")

    # Routing layers within the level's limits
    low, high = settings["signal_layers"].split("-")
    top = limits.get("routing", {}).get("top_layer")
    if top and routing.index(high) > routing.index(top):
        faults.append(f"signal layers reach {high}, above the limit {top}")

    # Pins on their edge and layer, in the committed order
    edges = {"west": (0, die[0]), "east": (2, die[2]), "south": (1, die[1]), "north": (3, die[3])}
    placed = set()
    for (side, layer, start, end), patterns in settings["pin_edges"]:
        try:
            ports = expand_ports(patterns, pins.keys())
        except ValueError as error:
            faults.append(str(error))
            continue
        index, edge = edges[side]
        positions = []
        for port in ports:
            pin = pins[port]
            placed.add(port)
            if pin["layer"] is None:
                faults.append(f"pin {port} is not placed")
                continue
            if pin["layer"] != layer:
                faults.append(f"pin {port} is on {pin['layer']}, not {layer}")
            if abs(pin["box"][index] - edge) > tolerance:
                faults.append(f"pin {port} is not on the {side} edge")
            along = 1 if side in ("west", "east") else 0
            positions.append((pin["box"][along] + pin["box"][along + 2]) / 2)
            if routing.index(pin["layer"]) > routing.index(high):
                faults.append(f"pin {port} is above the signal layers")
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if any(step * (float(end) - float(start)) <= 0 for step in steps):
            faults.append(f"pins of the {side} edge from {patterns[0]} are out of order")
    for port in sorted(set(pins) - placed):
        faults.append(f"port {port} has no edge in the floorplan")

    # Scan: every flop a scan flop but the reset synchronizers'
    keep = [re.compile(pattern) for pattern in settings["keep_flops"]]
    plain = [c for c in cells if re.match(r"(DFF|DHL|DLL)", c["master"])
             and not any(p.search(c["name"]) for p in keep)]
    scan = [c for c in cells if c["master"].startswith("SDF")]
    print(f"scan flops {len(scan)}, other flops {len(plain)}, "
          f"chains planned {settings['scan_chain_count']}")
    for cell in plain[:10]:
        faults.append(f"flop {cell['name']} ({cell['master']}) has no scan")
    if len(plain) > 10:
        faults.append(f"and {len(plain) - 10} more flops without scan")
    chains = int(settings["scan_chain_count"])
    if scan and -(-len(scan) // chains) > 1000:
        faults.append(f"{len(scan)} scan flops need chains over 1,000 flops")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--kit", required=True, help="the kit's Tcl settings")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--limits", help="the level's sign-off limits")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.kit, args.flow, args.level)
    masters, routing = read_lef(kit_lefs(args.kit) + args.lef)
    limits_path = args.limits or os.path.join("signoff", f"{args.level}.limits.toml")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        layout = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        print(f"{args.def_file}: cannot be read ({error})")
        return 1

    faults = check(settings, masters, routing, limits, *layout)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.def_file}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
