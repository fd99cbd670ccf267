#!/usr/bin/env python3
# =====================================================================
# power_breakdown.py   sign-off power of one level, by group
# =====================================================================
"""Usage: power_breakdown.py LEVEL --instances TSV --clock-log LOG --report JSON
       --netlist V --session TSV --registers TSV [--part-netlist V]
       [--macro-mw NAME=MW ...] [--tolerance-mw MW] [-o FILE]

LEVEL is dace_part or dace_top. The inputs come from one sign-off power run
(OUT is its --out folder) and from flow/power_breakdown.tcl:

  --instances    OUT/power/instances.tsv, each instance's power
  --clock-log    OUT/power/clocks.log, whose GROUP lines are sign-off's groups
  --report       OUT/report.json, whose figures the table must add up to
  --netlist      OUT/layout/final.v, the netlist that sign-off timed
  --session      the STEP=power lines of flow/power_breakdown.tcl
  --registers    the STEP=groups lines (port registers, partition copies)
  --part-netlist the partition's netlist, whose port directions the top needs
  --macro-mw     power added to each instance of a macro, as sign-off adds
                 power.macro_mw and a hardened block's own run; MW is a
                 number or the path of that block's report.json

Each instance falls into the first group that takes it: partitions, SRAMs,
clock gates and tree buffers (sign-off's clock group), hold buffers, port
buffers, setup repair buffers, and then, for the flip-flops, their clock
pin's internal power to the clock network and the rest to port registers,
partition copies or their unit. Logic with no unit in its name goes to the
unit that its fan-out reaches alone, else to that of its fan-in
(scripts/unit_sizes.py).

The table is printed as reStructuredText, followed by three details: the
flip-flops' clock pins by group, the hold buffers by the end they pad, and
the clock group by stage from the clock ports. The exit code is 1 when a figure
does not reconcile with sign-off's (the total, its clock, sequential,
combinational and macro groups, the session's instance power) or an
instance has no group, and 2 when an input is missing or holds a line that
is not understood.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_sizes  # noqa: E402  (netlist reader and unit cones)

# ---------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------

# First match wins, on instance names without the escape; a partition
# belongs to no unit
PART_UNITS = [
    (r"u_part_ingress\.", "part_ingress"),
    (r"u_dmrs_gen\.", "dmrs_gen"),
    (r"u_dmrs_descramble\.", "dmrs_descramble"),
    (r"u_occ_despread\.", "occ_despread"),
    (r"u_est_fir\.", "est_fir"),
    (r"u_grid_delay\.", "grid_delay"),
    (r"u_soft_skew\.", "soft_skew"),
    (r"u_corr\.", "corr"),
    (r"u_joint_solve\.", "joint_solve"),
    (r"u_est_bank\.", "est_bank"),
    (r"u_part_egress\.", "part_egress"),
    (r"u_part_cfg\.", "part_cfg"),
    (r"(rst|rst_n_hold)\$", "reset stages"),
]

TOP_UNITS = [
    (r"u_part\d+$", None),
    (r"g_carrier\[\d+\]\.u_gram_acc\.", "gram_acc"),
    (r"g_carrier\[\d+\]\.u_gram_inv\.", "gram_inv"),
    (r"u_inv_bcast\.", "inv_bcast"),
    (r"u_grid_port\.", "grid_port"),
    (r"u_out_port\.", "out_port"),
    (r"u_soft_port\.", "soft_port"),
    (r"u_apb_regs\.", "apb_regs"),
    (r"u_cfg_cdc\.", "cfg_cdc"),
    (r"u_cfg_bus\.", "cfg_bus"),
    (r"(u_core_reset\.|u_apb_reset\.|rst_stage\$|rst\[\d+\]\$)", "reset stages"),
]

UNITS = {"dace_part": PART_UNITS, "dace_top": TOP_UNITS}

# Units that make a group of their own at the top; the others are the rest
TOP_GROUP_UNITS = {
    "gram_acc": "Gram accumulators (g_carrier*.u_gram_acc)",
    "gram_inv": "Inverses (g_carrier*.u_gram_inv)",
    "inv_bcast": "Broadcast (u_inv_bcast)",
}

# ---------------------------------------------------------------------
# Names the layout gives
# ---------------------------------------------------------------------

# Flat names of cells that the layout added, by step; synthesis names
# its own _<number>_
REPAIR = re.compile(r"^(rebuffer|split|load_slew|wire|fanout|remap|gate_clone|clone)\d[\d_]*$")
HOLD = re.compile(r"^hold\d[\d_]*$")
PORT_BUFFER = re.compile(r"^(input|output)\d[\d_]*$")
SYNTH_NAME = re.compile(r"^_\d+_$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ICG = re.compile(r"^ICG")

REPAIR_ROWS = {
    "rebuffer": "rebuffer* (repair_timing)",
    "split": "split* (repair_timing)",
    "load_slew": "load_slew* (repair_design)",
    "wire": "wire* (repair_design)",
    "fanout": "fanout* (repair_design)",
    "remap": "remap* gates (repair_timing)",
    "gate_clone": "gate_clone* (repair_timing)",
    "clone": "clone* (repair_timing)",
}


class InputError(Exception):
    pass


class Mismatch(Exception):
    pass


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------


def lines_of(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{what} {path}: cannot read ({error.strerror})")


def number(text, path, line_number, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: unparsed line: {line[:120]}")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: not a finite number: {line[:120]}")
    return value


def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    lines = lines_of(path, "instances")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}:1: unparsed line: {(lines or [''])[0][:120]}")
    found = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise InputError(f"{path}:{line_number}: unparsed line: {line[:120]}")
        values = [number(field, path, line_number, line) for field in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
            raise InputError(f"{path}:{line_number}: its parts do not add up to its total: {line[:120]}")
        if fields[0] in found:
            raise InputError(f"{path}:{line_number}: {fields[0]} appears twice")
        found[fields[0]] = (fields[1], *values)
    if not found:
        raise InputError(f"{path}: no instance")
    return found


def read_clock_log(path):
    """Sign-off's group of each instance that its log names."""
    groups = {}
    for line_number, line in enumerate(lines_of(path, "clock log"), 1):
        if line.startswith("GROUP"):
            match = re.match(r"^GROUP (clock|sequential) (\S+)$", line)
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed line: {line[:120]}")
            groups[match.group(2)] = match.group(1)
    if "clock" not in groups.values():
        raise InputError(f"{path}: no GROUP clock line")
    return groups


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"report {path}: cannot read ({error.strerror})")
    except ValueError as error:
        raise InputError(f"report {path}: not JSON ({error})")
    figures = report.get("figures", {})
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    if any(not isinstance(figures.get(name), (int, float)) for name in wanted):
        raise InputError(f"report {path}: no power figures ({', '.join(wanted)})")
    return report


def read_session(path):
    """Instance power, flip-flop clock pins and clock nets of the session."""
    instances, pins, nets = {}, {}, defaultdict(list)
    for line_number, line in enumerate(lines_of(path, "session"), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "inst" and len(fields) == 7:
            instances[fields[1]] = tuple(number(field, path, line_number, line) for field in fields[3:])
        elif kind == "clockpin" and len(fields) == 5:
            pins[fields[1]] = tuple(number(field, path, line_number, line) for field in fields[2:])
        elif kind == "clocknet" and len(fields) == 6:
            nets[fields[1]].append(tuple(number(field, path, line_number, line) for field in fields[3:]))
        else:
            raise InputError(f"{path}:{line_number}: unparsed line: {line[:120]}")
    if not instances or not pins:
        raise InputError(f"{path}: no 'inst' or no 'clockpin' line")
    return instances, pins, nets


def read_registers(path):
    """{register: 'ports' or 'copies'}; a register in both is a port register."""
    found = {}
    for line_number, line in enumerate(lines_of(path, "registers"), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("ports", "copies") or not fields[1] or fields[2] not in ("clk", "pclk"):
            raise InputError(f"{path}:{line_number}: unparsed line: {line[:120]}")
        if found.get(fields[1]) != "ports":
            found[fields[1]] = fields[0]
    return found


def macro_power(entries):
    """{macro: mW} from NAME=MW or NAME=report.json."""
    found = {}
    for entry in entries:
        name, sep, value = entry.partition("=")
        if not sep or not name:
            raise InputError(f"--macro-mw {entry}: NAME=MW or NAME=REPORT expected")
        try:
            found[name] = float(value)
            continue
        except ValueError:
            pass
        figures = read_report(value)["figures"]
        found[name] = figures["power_mw"]
    return found


def read_netlist(path, level):
    try:
        return unit_sizes.read_level(path, level)
    except unit_sizes.InputError as error:
        raise InputError(str(error))


# ---------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------


class Table:
    """Power and count of each row; a row is (group, sub-row or '')."""

    def __init__(self):
        self.parts = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        self.count = Counter()
        self.order = []

    def add(self, group, row, internal, switching, leakage, count=1, added=0.0):
        key = (group, row)
        if key not in self.parts:
            self.order.append(key)
        values = self.parts[key]
        values[0] += internal
        values[1] += switching
        values[2] += leakage
        values[3] += added
        self.count[key] += count
        return f"{group}: {row}" if row else group

    def total(self, key=None):
        keys = [key] if key else self.parts
        return sum(sum(self.parts[k]) for k in keys)


def unit_of_cells(level, netlist, blocks):
    graph = unit_sizes.Graph(netlist, blocks)
    unit, _, unmapped = unit_sizes.map_cells(graph, UNITS[level])
    names = [cell.name for cell in graph.cells]
    # Logic with a flat name that reaches no unit either way stays without
    # one (ports and partition pins alone); a named cell must have one
    unmapped = [i for i in unmapped
                if not unit_sizes.FLAT_NAME.match(names[i]) or graph.kind[i] in ("register", "macro", "block")]
    if unmapped:
        raise Mismatch("no unit for " + ", ".join(f"{names[i]} ({graph.cells[i].master})" for i in unmapped[:5]))
    return dict(zip(names, unit))


def breakdown(options):
    level = options.level
    instances = read_instances(options.instances)
    signoff_group = read_clock_log(options.clock_log)
    report = read_report(options.report)
    session, clock_pins, clock_nets = read_session(options.session)
    registers = read_registers(options.registers)
    added_mw = macro_power(options.macro_mw)
    netlist = read_netlist(options.netlist, level)
    blocks = {}
    if level == "dace_top":
        if not options.part_netlist:
            raise InputError("the top needs --part-netlist")
        blocks["dace_part"] = read_netlist(options.part_netlist, "dace_part")
    tolerance = options.tolerance_mw / 1e3
    failures = []

    # Sign-off's own figures from its table and groups
    figures = report["figures"]
    masters = {name: row[0] for name, row in instances.items()}
    added = {name: added_mw.get(master, 0.0) / 1e3 for name, master in masters.items()}
    for master in added_mw:
        if master not in masters.values():
            failures.append(f"--macro-mw {master}: no instance of it")
    total = sum(row[4] for row in instances.values()) + sum(added.values())
    checks = [("power_mw", total)]
    by_group = Counter()
    for name, row in instances.items():
        macro = unit_sizes.MACRO.match(row[0]) or row[0] in blocks
        group = "macro" if macro else signoff_group.get(name, "combinational")
        by_group[group] += row[4] + added[name]
    checks += [(f"{group}_power_mw", by_group[group]) for group in ("clock", "sequential", "combinational", "macro")]
    for figure, watts in checks:
        if abs(watts - figures[figure] / 1e3) > tolerance:
            failures.append(f"{figure}: {watts * 1e3:.4f} mW from the instances, {figures[figure]:.4f} in the report")

    # The session must have timed the same instances to the same power
    cells = {cell.name: cell for cell in netlist.cells}
    for name, row in instances.items():
        if name in cells:
            if name not in session:
                failures.append(f"{name}: not in the session")
            elif abs(session[name][3] - row[4]) > 1e-9 + 1e-6 * abs(row[4]):
                failures.append(f"{name}: {session[name][3]:.6g} W in the session, {row[4]:.6g} W in sign-off's table")
        elif not PHYSICAL.match(row[0]) or row[4] != 0.0:
            failures.append(f"{name} ({row[0]}): not in the netlist")
    for name in set(cells) - set(instances):
        failures.append(f"{name}: in the netlist, not in sign-off's table")
    for name in registers:
        if name not in cells:
            failures.append(f"{name}: a port register or copy that the netlist does not hold")
    if failures:
        raise Mismatch("\n".join(failures))

    unit = unit_of_cells(level, netlist, blocks)
    table = Table()
    pins_of = defaultdict(lambda: [0, 0.0])
    clock = "Clock network"
    for name, row in instances.items():
        master, internal, switching, leakage, watts = row
        if name in clock_pins:
            if signoff_group.get(name) != "sequential":
                failures.append(f"{name}: a flip-flop outside sign-off's sequential group")
            whole, outputs_off, both_off = clock_pins[name]
            if abs(whole - watts) > 1e-9 + 1e-6 * abs(watts):
                failures.append(f"{name}: the session's flip-flop total differs from sign-off's")
            pin = outputs_off - both_off
            # An output's internal power can be below zero in the tables, so
            # the pin's share may pass the flip-flop's internal power a little
            if pin < -1e-15 or pin > watts * 1.001 + 1e-12:
                failures.append(f"{name}: a clock-pin share of {pin:.3g} W is outside its power")
            table.add(clock, "register clock pins (internal)", pin, 0.0, 0.0)
            internal -= pin
            if registers.get(name) == "ports":
                owner = table.add("Port registers", "", internal, switching, leakage)
            elif registers.get(name) == "copies":
                owner = table.add("Per-partition register copies", "", internal, switching, leakage)
            else:
                owner = place_unit(table, level, unit.get(name), "registers", internal, switching, leakage)
            pins_of[owner][0] += 1
            pins_of[owner][1] += pin
            continue
        if name in registers:
            failures.append(f"{name}: a port register or copy that is no flip-flop")
        if master in blocks:
            watts = added[name]
            table.add(f"Partitions (8 x {added_mw.get(master, 0.0):.2f} mW, own run)", "", internal, switching, leakage,
                      added=watts)
        elif unit_sizes.MACRO.match(master):
            table.add("SRAMs (estimate: typical-only views)", "Liberty", internal, switching, leakage)
            table.add("SRAMs (estimate: typical-only views)", "power.macro_mw", 0.0, 0.0, 0.0, count=0, added=added[name])
        elif signoff_group.get(name) == "clock":
            if ICG.match(master):
                table.add("Clock gates (ICG)", "", internal, switching, leakage)
                continue
            nets = clock_nets.get(name)
            if not nets:
                failures.append(f"{name}: a clock driver with no clock net in the session")
                continue
            pin_cap, wire_cap, cap = [sum(net[i] for net in nets) for i in range(3)]
            # A driver whose nets carry nothing, such as a tap left with no
            # load, switches no capacitance: its switching must be zero too
            if cap == 0 and pin_cap == 0 and wire_cap == 0:
                if switching != 0:
                    failures.append(f"{name}: switching power on a clock net without capacitance")
                    continue
                table.add(clock, "drivers without loads (internal, leakage)", internal, 0.0, leakage)
                continue
            if cap <= 0 or abs(pin_cap + wire_cap - cap) > 1e-6 * cap:
                failures.append(f"{name}: its clock net's capacitances do not add up")
                continue
            table.add(clock, "tree buffers (internal, leakage)", internal, 0.0, leakage)
            table.add(clock, "clock wires (switching)", 0.0, switching * wire_cap / cap, 0.0, count=0)
            table.add(clock, "clock pins of loads (switching)", 0.0, switching * pin_cap / cap, 0.0, count=0)
        elif PHYSICAL.match(master):
            table.add("Taps, fill and decaps", "", internal, switching, leakage)
        elif HOLD.match(name):
            table.add("Hold buffers (hold*)", "", internal, switching, leakage)
        elif PORT_BUFFER.match(name):
            kind = "Input" if name.startswith("input") else "Output"
            table.add(f"{kind} port buffers ({kind.lower()}*)", "", internal, switching, leakage)
        elif REPAIR.match(name):
            prefix = REPAIR.match(name).group(1)
            table.add("Setup and design repair", REPAIR_ROWS[prefix], internal, switching, leakage)
        elif SYNTH_NAME.match(name) or any(re.match(rule[0], name) for rule in UNITS[level]):
            place_unit(table, level, unit.get(name), "logic", internal, switching, leakage)
        else:
            failures.append(f"{name} ({master}): no group")
    if failures:
        raise Mismatch("\n".join(failures))
    if set(clock_pins) - set(instances):
        raise Mismatch("flip-flops of the session that sign-off's table lacks: "
                       + ", ".join(sorted(set(clock_pins) - set(instances))[:5]))

    grouped = table.total()
    if abs(grouped - figures["power_mw"] / 1e3) > tolerance:
        raise Mismatch(f"the groups add up to {grouped * 1e3:.4f} mW, sign-off's total is {figures['power_mw']:.4f} mW")
    if abs(sum(watts for _, watts in pins_of.values()) - table.total((clock, "register clock pins (internal)"))) > 1e-12:
        raise Mismatch("the register clock pins by group do not add up to their row")

    links = Links(netlist, blocks)
    details = {
        "pins": pins_of,
        "hold": hold_ends(links, instances, registers),
        "stages": clock_stages(links, instances, signoff_group),
    }
    for title, rows in (("hold buffers by end", details["hold"]), ("clock stages", details["stages"])):
        if title == "hold buffers by end":
            expected = table.total(("Hold buffers (hold*)", ""))
        else:
            expected = sum(row[4] for name, row in instances.items() if signoff_group.get(name) == "clock")
        # The table sums each instance's parts, the details its total, and
        # the two differ by the rounding that read_instances allows a line
        if abs(sum(watts for _, watts in rows.values()) - expected) > 1e-12 + 1e-6 * abs(expected):
            raise Mismatch(f"the {title} do not add up to their group")
    return table, figures, total, details


# ---------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------

BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


class Links:
    """Driver and sinks of each net, by cell name and pin."""

    def __init__(self, netlist, blocks):
        self.cells = {cell.name: cell for cell in netlist.cells}
        self.directions = netlist.directions
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        for cell in netlist.cells:
            for pin, nets in cell.pins:
                output = unit_sizes.is_output(cell, pin, blocks)
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        self.outputs[cell.name].append(net)
                    else:
                        self.sinks[net].append((cell.name, pin))

    def is_output_port(self, net):
        return self.directions.get(net.split("[")[0]) == "output"


def hold_ends(links, instances, registers):
    """{end that a hold buffer pads: [buffers, watts]}, through the buffers after it."""
    found = defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        if not HOLD.match(name):
            continue
        kinds, seen, stack = set(), set(), [name]
        while stack:
            current = stack.pop()
            for net in links.outputs.get(current, ()):
                if links.is_output_port(net):
                    kinds.add("output ports")
                for sink, pin in links.sinks.get(net, ()):
                    master = links.cells[sink].master
                    flat = unit_sizes.FLAT_NAME.match(sink) and not SYNTH_NAME.match(sink)
                    if flat and BUFFER_CELL.match(master) and (HOLD.match(sink) or REPAIR.match(sink) or PORT_BUFFER.match(sink)):
                        if sink not in seen:
                            seen.add(sink)
                            stack.append(sink)
                    else:
                        kinds.add(end_kind(sink, pin, master, registers))
        kind = next(iter(kinds)) if len(kinds) == 1 else ("several kinds" if kinds else "nothing")
        found[kind][0] += 1
        found[kind][1] += row[4]
    return found


def end_kind(sink, pin, master, registers):
    if master == "dace_part":
        return "partition pins"
    if unit_sizes.MACRO.match(master):
        return "SRAM pins"
    if ICG.match(master):
        return "clock gate enables"
    if unit_sizes.REGISTER.match(master):
        if pin == "SI":
            return "scan inputs (SI) of registers"
        if pin == "SE":
            return "scan enables"
        group = {"ports": "port registers", "copies": "partition copies"}.get(registers.get(sink), "other registers")
        return f"data inputs of {group}"
    return "logic gates"


def clock_stages(links, instances, signoff_group):
    """{stage from the clock port: [cells, watts]} of sign-off's clock group."""
    depth = {}
    frontier = [net for net in ("clk", "pclk") if links.directions.get(net) == "input"]
    stage = 0
    while frontier:
        stage += 1
        following = []
        for net in frontier:
            for sink, _ in links.sinks.get(net, ()):
                if signoff_group.get(sink) == "clock" and sink not in depth:
                    depth[sink] = stage
                    following.extend(links.outputs.get(sink, ()))
        frontier = following
    found = defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        if signoff_group.get(name) == "clock":
            key = f"stage {depth[name]:2d}" if name in depth else "not reached from clk or pclk"
            found[key][0] += 1
            found[key][1] += row[4]
    return found


def place_unit(table, level, unit, kind, internal, switching, leakage):
    if unit is None:
        name = "no unit reached"
    elif unit == unit_sizes.SHARED:
        name = "shared by several units"
    else:
        name = unit
    if level == "dace_top" and name in TOP_GROUP_UNITS:
        return table.add(TOP_GROUP_UNITS[name], kind, internal, switching, leakage)
    if level == "dace_top":
        return table.add("Rest of the top", name, internal, switching, leakage)
    return table.add("Units", name, internal, switching, leakage)


# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------

GROUP_ORDER = [
    "Partitions", "SRAMs", "Clock network", "Clock gates", "Hold buffers", "Setup and design repair",
    "Input port buffers", "Output port buffers", "Port registers", "Per-partition register copies",
    "Gram", "Inverses", "Broadcast", "Units", "Rest of the top", "Taps, fill and decaps",
]
SUB_ORDER = [
    "tree buffers", "clock wires", "clock pins of loads", "register clock pins", "Liberty", "power.macro_mw",
    "rebuffer", "split", "load_slew", "wire", "remap", "registers", "logic",
]


def mw(value, digits=3):
    """A figure without a negative zero."""
    text = f"{value:.{digits}f}"
    return text[1:] if re.fullmatch(r"-0\.0*", text) else text


def rst_table(headings, lines, left):
    """A simple reStructuredText table; the first LEFT columns align left."""
    rows = [line for line in lines if line != "-"]
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def cells(row):
        return "  ".join(f"{value:<{width}}" if column < left else f"{value:>{width}}"
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    text = [rule, "  ".join(f"{h:<{w}}" for h, w in zip(headings, widths)).rstrip(), rule]
    for line in lines:
        text.append(rule.replace("=", "-") if line == "-" else cells(line))
    text.append(rule)
    return "\n".join(text)


def rank(text, order):
    return next((index for index, start in enumerate(order) if text.startswith(start)), len(order))


def render(table, level, figures, total):
    groups = defaultdict(list)
    for group, row in table.order:
        groups[group].append(row)
    lines = []
    whole = figures["power_mw"]
    instance_total = 0

    def line(number, label, key_rows):
        parts = [sum(table.parts[(g, r)][i] for g, r in key_rows) * 1e3 for i in range(4)]
        count = sum(table.count[(g, r)] for g, r in key_rows)
        watts = sum(parts)
        lines.append([number, label, f"{count:,}" if count else ".."]
                     + [mw(part) for part in parts] + [mw(watts), mw(100 * watts / whole, 1)])
        return count

    # Sub-rows are numbered under their group, since a simple table takes
    # a row with an empty first column for a continuation
    ordered = sorted(groups, key=lambda g: (rank(g, GROUP_ORDER), g))
    for index, group in enumerate(ordered, 1):
        rows = sorted(groups[group], key=lambda r: (rank(r, SUB_ORDER), -table.total((group, r)), r))
        count = line(str(index), group, [(group, r) for r in rows])
        if group != "Clock network":
            instance_total += count
        else:
            instance_total += sum(table.count[(group, r)] for r in rows if not r.startswith("register clock pins"))
        if rows != [""]:
            for sub, row in enumerate(rows, 1):
                line(f"{index}.{sub}", row, [(group, row)])
    grouped = table.total() * 1e3
    lines.append("-")
    lines.append(["..", "Unassigned (sign-off's total less the groups)", "", "", "", "", "", mw(whole - grouped),
                  mw(100 * (whole - grouped) / whole, 1)])
    lines.append(["..", "Total, sign-off's power_mw", f"{instance_total:,}", "", "", "", "", mw(whole), "100.0"])
    headings = ["No.", "Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Added (mW)",
                "Total (mW)", "Share (%)"]
    text = rst_table(headings, lines, left=2)
    notes = [
        f"{level}: groups {grouped:.3f} mW, sign-off {whole:.3f} mW; instances' own power {total * 1e3:.3f} mW "
        f"with the macro figures added; sign-off's clock {figures['clock_power_mw']:.3f}, sequential "
        f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
        f"macro {figures['macro_power_mw']:.3f} mW reproduced",
        "Added: the power that sign-off adds to each macro (power.macro_mw, a hardened block's own run).",
        "Register clock pins count pins of the flip-flops counted in their own groups; the total counts instances.",
    ]
    return text, notes


def render_details(details):
    """Register clock pins by group, hold buffers by end, clock cells by stage."""
    parts = []
    titles = {
        "pins": ("Register clock pins by the group of their flip-flop", "Group of the flip-flop", "Pins"),
        "hold": ("Hold buffers by the end they pad (through the buffers after them)", "End", "Buffers"),
        "stages": ("Clock group by stage from the clock port", "Stage", "Cells"),
    }
    for key, (title, heading, counted) in titles.items():
        rows = details[key]
        whole = sum(watts for _, watts in rows.values())
        order = sorted(rows) if key == "stages" else sorted(rows, key=lambda name: -rows[name][1])
        lines = [[name, f"{rows[name][0]:,}", mw(rows[name][1] * 1e3),
                  mw(rows[name][1] * 1e6 / rows[name][0], 3), mw(100 * rows[name][1] / whole if whole else 0.0, 1)]
                 for name in order]
        lines.append("-")
        lines.append(["Total", f"{sum(count for count, _ in rows.values()):,}", mw(whole * 1e3), "", "100.0"])
        parts.append(title + "\n\n" + rst_table([heading, counted, "Power (mW)", "Each (uW)", "Share (%)"], lines, left=1))
    return "\n\n" + "\n\n".join(parts)


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].replace("Usage: ", ""))
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clock-log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--session", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--part-netlist")
    parser.add_argument("--macro-mw", action="append", default=[])
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    parser.add_argument("-o", "--output")
    options = parser.parse_args(argv)

    try:
        table, figures, total, details = breakdown(options)
    except InputError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 2
    except Mismatch as error:
        for failure in str(error).splitlines():
            print(f"power breakdown: {failure}", file=sys.stderr)
        print("power breakdown: the figures do not reconcile, so no table is written", file=sys.stderr)
        return 1

    text, notes = render(table, options.level, figures, total)
    output = text + "\n\n" + "\n".join(notes) + "\n" + render_details(details) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(output)
    print(output, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
