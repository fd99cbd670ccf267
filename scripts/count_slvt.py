#!/usr/bin/env python3
# =====================================================================
# count_slvt.py   count SLVT cell instances in a netlist or DEF
# =====================================================================
"""Usage: count_slvt.py FILE [FILE ...]

Each FILE is a Verilog netlist or a DEF (plain or gzip). The script prints the
number of instances of ASAP7 SLVT cells (names ending in _SL) in each file and
exits 0 only if every count is zero. A file that cannot be read exits 2.
"""

import gzip
import re
import sys

SLVT_CELL = re.compile(r"_SL$")

# Verilog instance: cell name, instance name, opening parenthesis
VERILOG_INSTANCE = re.compile(
    r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)\s*\(",
    re.MULTILINE,
)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)
LINE_COMMENT = re.compile(r"//[^\n]*")

# DEF component: "- instance master"
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.MULTILINE)
DEF_COMPONENTS = re.compile(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", re.MULTILINE | re.DOTALL)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def def_masters(text):
    masters = []
    for section in DEF_COMPONENTS.findall(text):
        masters += [master for _, master in DEF_COMPONENT.findall(section)]
    return masters


def verilog_masters(text):
    text = LINE_COMMENT.sub("", BLOCK_COMMENT.sub("", text))
    return [cell for cell, _ in VERILOG_INSTANCE.findall(text) if cell not in VERILOG_KEYWORDS]


def main(paths):
    if not paths:
        print(__doc__.strip(), file=sys.stderr)
        return 2

    status = 0
    for path in paths:
        try:
            text = read_text(path)
        except (OSError, EOFError) as error:
            print(f"{path}: cannot read ({error})", file=sys.stderr)
            return 2

        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.MULTILINE) is not None
        masters = def_masters(text) if is_def else verilog_masters(text)
        if not masters:
            print(f"{path}: no cell instances found", file=sys.stderr)
            return 2

        slvt = sorted(master for master in masters if SLVT_CELL.search(master))
        print(f"{path}: {len(slvt)} SLVT instances of {len(masters)}")
        for cell in sorted(set(slvt)):
            print(f"  {cell}: {slvt.count(cell)}")
        if slvt:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
