#!/usr/bin/env python3
# =====================================================================
# unit_sizes.py   cells of each unit from the flat netlists
# =====================================================================
"""Usage: unit_sizes.py --part SYNTH [LAYOUT ...] [--top SYNTH [LAYOUT ...]]

SYNTH is a level's synthesized netlist (Verilog) and each LAYOUT a netlist or
DEF of its layout, in which the output inverters of the registers are counted
again. The tables are printed as reStructuredText. The exit code is 1 when a
cell maps to no unit or a layout lost or gained registers, and 2 when an input
cannot be read.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# ---------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------

# First match wins, on instance names without the escape. An SRAM counts
# for the unit that holds it and a partition for none.
PART_UNITS = [
    (r"u_part_ingress\.", "``part_ingress``"),
    (r"u_dmrs_gen\.", "``dmrs_gen``"),
    (r"u_dmrs_descramble\.", "``dmrs_descramble``"),
    (r"u_occ_despread\.", "``occ_despread``"),
    (r"u_est_fir\.", "``est_fir``"),
    (r"u_grid_delay\.", "``grid_delay``"),
    (r"u_soft_skew\.", "``soft_skew``"),
    (r"u_corr\.", "``corr``"),
    (r"u_joint_solve\.", "``joint_solve``"),
    (r"u_est_bank\.", "``est_bank``"),
    (r"u_part_egress\.", "``part_egress``"),
    (r"u_part_cfg\.", "``part_cfg``"),
    (r"(rst|rst_n_hold)\$", "reset stages"),
]

# The stages that drive partition pins have one copy for each partition.
# The copies and their output inverters make a row of their own, and the
# logic in front of them stays with the unit named last.
TOP_UNITS = [
    (r"u_part\d+$", None),
    (r"u_grid_port\.part_(valid|sop|pass)\[", "partition copies", "``grid_port``"),
    (r"u_soft_port\.(fanout_\w+\[|g_carrier\[\d+\]\.g_part\[)", "partition copies", "``soft_port``"),
    (r"u_inv_bcast\.bcast_(valid|data)\[", "partition copies", "``inv_bcast``"),
    (r"u_cfg_bus\.cfg_(wr|addr|wdata)\[", "partition copies", "``cfg_bus``"),
    (r"u_grid_port\.", "``grid_port``"),
    (r"u_out_port\.", "``out_port``"),
    (r"u_soft_port\.", "``soft_port``"),
    (r"g_carrier\[\d+\]\.u_gram_acc\.", "``gram_acc`` (x2)"),
    (r"g_carrier\[\d+\]\.u_gram_inv\.", "``gram_inv`` (x2)"),
    (r"u_inv_bcast\.", "``inv_bcast``"),
    (r"u_apb_regs\.", "``apb_regs``"),
    (r"u_cfg_cdc\.", "``cfg_cdc``"),
    (r"u_cfg_bus\.", "``cfg_bus``"),
    (r"(u_core_reset\.|u_apb_reset\.|rst_stage\$|rst\[\d+\]\$)", "reset stages"),
]

LEVELS = {"dace_part": PART_UNITS, "dace_top": TOP_UNITS}

# Logic that reaches more than one unit both ways has no single owner
SHARED = "shared by several units"

# ---------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------

# The cells figure is counted as synthesis and sign-off count it, without
# the classes listed here.
OUTSIDE = [
    (re.compile(r"^(BUF|HB)"), "buffers and delay cells"),
    (re.compile(r"^TIE"), "ties"),
    (re.compile(r"^(TAPCELL|FILLER|DECAP)"), "taps, fill and decaps"),
]
IN_FIGURE = ("register", "inverter", "logic")

STD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_[RL]$")
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}

# Synthesis names its own cells _<number>_, and the layout names the
# buffers it adds by step (rebuffer12, hold3). Such names carry no unit.
FLAT_NAME = re.compile(r"^[^.]*$")


class InputError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.cells = []


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


# ---------------------------------------------------------------------
# Verilog
# ---------------------------------------------------------------------

TOKEN = re.compile(
    r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.DOTALL,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class VerilogReader:
    def __init__(self, path, text):
        self.path = path
        self.stream = (
            token[1:] if token.startswith("\\") else token
            for token in (match.group() for match in TOKEN.finditer(text))
            if not token.startswith(("/*", "//"))
        )
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, "")
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if token == "":
            raise InputError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise InputError(f"{self.path}: '{expected}' expected, '{token}' found")
        return token

    def modules(self):
        found = {}
        while self.peek():
            if self.take() != "module":
                continue
            module = Module(self.take())
            while self.take() != ";":
                pass
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token in ("assign", "always", "initial", "generate"):
                raise InputError(f"{self.path}: '{token}' in {module.name} is not read")
            else:
                module.cells.append(self.instance(module, token))

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            bounds = (high, int(self.take()))
            self.take("]")
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bounds is not None:
                module.widths[name] = bounds
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name = self.take()
        if self.peek() == "[":
            self.take()
            name += f"[{self.take()}]"
            self.take("]")
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.take() != ".":
                raise InputError(f"{self.path}: {name} is connected by position")
            pin = self.take()
            self.take("(")
            nets = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            pins.append((pin, nets))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return Cell(name, master, pins)

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek().isdigit():
                count = int(self.take())
                self.take("{")
                bits = self.expression(module) * count
                self.take("}")
                self.take("}")
                return bits
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if token[0].isdigit():
            return [None] * (int(token.split("'")[0]) if "'" in token else 32)
        if self.peek() == "[":
            self.take()
            high = low = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
        elif token in module.widths:
            high, low = module.widths[token]
        else:
            return [token]
        step = -1 if high >= low else 1
        return [f"{token}[{index}]" for index in range(high, low + step, step)]


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------

DEF_SECTION = r"^\s*{0}\s+\d+\s*;(.*?)^\s*END\s+{0}\b"
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, text, level):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not design or design.group(1) != level:
        raise InputError(f"{path}: no design {level}")
    module = Module(level)
    sections = {}
    for section in ("COMPONENTS", "NETS"):
        found = re.search(DEF_SECTION.format(section), text, re.MULTILINE | re.DOTALL)
        if not found:
            raise InputError(f"{path}: no {section} section")
        sections[section] = found.group(1)

    cells = {}
    for statement in sections["COMPONENTS"].split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            cells[fields[1]] = Cell(fields[1].replace("\\", ""), fields[2], [])
    for statement in sections["NETS"].split(";"):
        fields = statement.split(None, 2)
        if len(fields) < 3 or fields[0] != "-":
            continue
        for instance, pin in DEF_CONNECTION.findall(fields[2].split("+")[0]):
            if instance != "PIN":
                cells[instance].pins.append((pin.replace("\\", ""), [fields[1]]))
    module.cells = list(cells.values())
    return module


def read_level(path, level):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error})")
    if path.endswith(".def"):
        return read_def(path, text, level)
    modules = VerilogReader(path, text).modules()
    if level not in modules:
        raise InputError(f"{path}: no module {level}")
    return modules[level]


# ---------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------


def cell_class(cell, blocks):
    if cell.master in blocks:
        return "block"
    if MACRO.match(cell.master):
        return "macro"
    match = STD_CELL.match(cell.master)
    if not match:
        raise InputError(f"{cell.name}: cell {cell.master} is unknown")
    base = match.group(1)
    for pattern, kind in OUTSIDE:
        if pattern.match(base):
            return kind
    if REGISTER.match(base):
        return "register"
    if INVERTER.match(base):
        return "inverter"
    return "logic"


def is_output(cell, pin, blocks):
    pin = pin.split("[")[0]
    if cell.master in blocks:
        return blocks[cell.master].directions.get(pin) == "output"
    return pin in OUTPUT_PINS


class Graph:
    def __init__(self, module, blocks):
        self.cells = module.cells
        self.kind = [cell_class(cell, blocks) for cell in module.cells]
        self.inputs = [[] for _ in module.cells]
        self.outputs = [[] for _ in module.cells]
        self.driver = {}
        self.sinks = defaultdict(list)
        for index, cell in enumerate(module.cells):
            for pin, nets in cell.pins:
                output = is_output(cell, pin, blocks)
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        self.outputs[index].append(net)
                        self.driver[net] = index
                    else:
                        self.inputs[index].append(net)
                        self.sinks[net].append(index)

    def fanout(self, index):
        for net in self.outputs[index]:
            yield from self.sinks.get(net, ())

    def fanin(self, index):
        for net in self.inputs[index]:
            if net in self.driver:
                yield self.driver[net]


def cone_units(graph, named, owner, neighbours):
    """Owners of the named cells that each unnamed cell reaches."""
    reach = {}
    for start in range(len(graph.cells)):
        if named[start] or start in reach:
            continue
        reach[start] = set()
        stack = [(start, iter(neighbours(start)))]
        while stack:
            index, pending = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                if stack:
                    reach[stack[-1][0]] |= reach[index]
            elif named[step]:
                reach[index].add(owner[step])
            elif step in reach:
                reach[index] |= reach[step]
            else:
                reach[step] = set()
                stack.append((step, iter(neighbours(step))))
    return reach


def output_inverters(graph):
    """Register of each inverter on a register output, through buffers."""
    found = {}
    for index, kind in enumerate(graph.kind):
        if kind != "register":
            continue
        stack = list(graph.fanout(index))
        seen = set()
        while stack:
            sink = stack.pop()
            if sink in seen:
                continue
            seen.add(sink)
            if graph.kind[sink] == "inverter":
                found[sink] = index
            elif graph.kind[sink] == "buffers and delay cells":
                stack.extend(graph.fanout(sink))
    return found


# ---------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------


def map_cells(graph, rules, attribute=True):
    """Unit of every cell and the cells that map to no unit."""
    compiled = [(re.compile(rule[0]), rule[1], rule[-1]) for rule in rules]
    named = [False] * len(graph.cells)
    unit = [None] * len(graph.cells)
    owner = [None] * len(graph.cells)

    # Names
    for index, cell in enumerate(graph.cells):
        for pattern, name, owned_by in compiled:
            if pattern.match(cell.name):
                named[index] = True
                unit[index] = name
                owner[index] = owned_by
                break

    # Output inverters
    inverters = output_inverters(graph)
    for inverter, register in inverters.items():
        if not named[inverter]:
            named[inverter] = True
            unit[inverter] = unit[register]
            owner[inverter] = owner[register]

    # Logic that is carried into another unit's registers without a register
    # of its own is counted with that unit. Only when the fan-out reaches
    # several units does the fan-in decide.
    if attribute:
        forward = cone_units(graph, named, owner, graph.fanout)
        backward = cone_units(graph, named, owner, graph.fanin)
        for index, cell in enumerate(graph.cells):
            if named[index] or not FLAT_NAME.match(cell.name):
                continue
            ahead, behind = forward[index] - {None}, backward[index] - {None}
            for candidates in (ahead, behind, ahead & behind):
                if len(candidates) == 1:
                    unit[index] = next(iter(candidates))
                    break
            else:
                if ahead or behind:
                    unit[index] = SHARED

    needs_unit = IN_FIGURE if attribute else ()
    unmapped = [
        index
        for index, cell in enumerate(graph.cells)
        if not named[index] and unit[index] is None
        and (graph.kind[index] in needs_unit + ("register", "macro", "block") or not FLAT_NAME.match(cell.name))
    ]
    return unit, inverters, unmapped


# ---------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------


def count_level(level, synth_path, layout_paths, blocks):
    rules = LEVELS[level]
    failures = []
    rows = defaultdict(Counter)
    outside = Counter()

    graph = Graph(read_level(synth_path, level), blocks)
    unit, inverters, unmapped = map_cells(graph, rules)
    failures += [f"{synth_path}: {graph.cells[index].name} ({graph.cells[index].master}) has no unit"
                 for index in unmapped]
    for index, kind in enumerate(graph.kind):
        row = rows[unit[index]]
        if kind == "register":
            row["registers"] += 1
        elif index in inverters:
            row["inverters"] += 1
        elif kind in IN_FIGURE:
            row["logic"] += 1
        elif kind == "macro":
            outside["SRAM macros"] += 1
        elif kind == "block":
            outside["partitions"] += 1
        else:
            outside[kind] += 1
    inverted = [len(set(inverters.values()))]
    scan = []

    for path in layout_paths:
        layout = Graph(read_level(path, level), blocks)
        layout_unit, layout_inverters, unmapped = map_cells(layout, rules, attribute=False)
        failures += [f"{path}: {layout.cells[index].name} ({layout.cells[index].master}) has no unit"
                     for index in unmapped]
        registers = Counter()
        for index, kind in enumerate(layout.kind):
            if kind == "register":
                registers[layout_unit[index]] += 1
        for register in layout_inverters.values():
            rows[layout_unit[register]][path] += 1
        for name in set(rows) | set(registers):
            if registers[name] != rows[name]["registers"]:
                failures.append(f"{path}: {name or 'no unit'} has {registers[name]} registers "
                                f"against {rows[name]['registers']} at synthesis")
        inverted.append(len(set(layout_inverters.values())))
        scan.append(sum(1 for cell, kind in zip(layout.cells, layout.kind)
                        if kind == "register" and cell.master.startswith("SDF")))

    rows.pop(None, None)
    return rows, outside, inverted, scan, failures


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------


def number(value):
    return f"{value:,}"


def table(headings, lines):
    widths = [max(len(str(line[column])) for line in [headings] + lines if line != "-")
              for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{h:<{w}}" for h, w in zip(headings, widths)).rstrip(), rule]
    for line in lines:
        if line == "-":
            text.append(rule.replace("=", "-"))
            continue
        cells = [f"{line[0]:<{widths[0]}}"] + [f"{value:>{width}}" for value, width in zip(line[1:], widths[1:])]
        text.append("  ".join(cells).rstrip())
    text.append(rule)
    return "\n".join(text)


def level_table(rows, order, layout_paths):
    names = [name for name in order if name in rows] + sorted(set(rows) - set(order))
    columns = ["registers", "logic", "inverters"]
    lines = []
    total = Counter()
    for name in names:
        row = rows[name]
        row["cells"] = sum(row[column] for column in columns)
        total.update(row)
        lines.append([name] + [number(row[column]) for column in columns + ["cells"] + layout_paths])
    lines.append("-")
    lines.append(["total"] + [number(total[column]) for column in columns + ["cells"] + layout_paths])
    stages = [os.path.splitext(os.path.basename(path))[0] for path in layout_paths]
    headings = ["Unit", "Registers", "Logic", "Inverters", "Cells"] + stages
    return table(headings, lines), total


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].replace("Usage: ", ""))
    parser.add_argument("--part", nargs="+", metavar="NETLIST", required=True)
    parser.add_argument("--top", nargs="+", metavar="NETLIST")
    options = parser.parse_args(argv)

    order = {level: list(dict.fromkeys(rule[1] for rule in rules if rule[1])) for level, rules in LEVELS.items()}
    order["dace_top"].remove("partition copies")
    order["dace_top"].append("partition copies")

    try:
        levels = [("dace_part", options.part, {})]
        if options.top:
            partition = read_level(options.part[0], "dace_part")
            levels.append(("dace_top", options.top, {"dace_part": partition}))
        results = [(level, paths, count_level(level, paths[0], paths[1:], blocks))
                   for level, paths, blocks in levels]
    except InputError as error:
        print(f"unit sizes: {error}", file=sys.stderr)
        return 2

    status = 0
    totals = {}
    for level, paths, (rows, outside, inverted, scan, failures) in results:
        text, total = level_table(rows, order[level], paths[1:])
        totals[level] = total["cells"]
        print(f"{level} from {', '.join(paths)}\n")
        print(text)
        print()
        for path, flops in zip(paths, inverted):
            print(f"{path}: {number(flops)} of {number(total['registers'])} registers drive an output inverter")
        for path, flops in zip(paths[1:], scan):
            print(f"{path}: {number(flops)} scan flops")
        print("outside the cells figure: "
              + ", ".join(f"{number(count)} {kind}" for kind, count in sorted(outside.items())))
        print()
        for failure in failures:
            print(f"unit sizes: {failure}", file=sys.stderr)
            status = 1

    if "dace_top" in totals:
        part, top = totals["dace_part"], totals["dace_top"]
        print(f"block: 8 x {number(part)} + {number(top)} = {number(8 * part + top)} cells")
    if status:
        print("unit sizes: the tables above leave these cells out and are not valid", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
