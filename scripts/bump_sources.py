#!/usr/bin/env python3
# =====================================================================
# bump_sources.py   supply feed points of the top's bump array
# =====================================================================
"""Write the sign-off feed points of the top's supply bumps.

Each rail has a bump every PITCH um in both directions, and the VSS array
is offset by half a pitch in x and y from the VDD array. A bump feeds
every strap of its net on the top supply layer that its pad covers, at
the bump's height.
"""

import argparse
import re
import sys

HEADER = """\
# ------------------------------------------------------------------
# {name}   supply feed points of the bump array
# ------------------------------------------------------------------
# Written by scripts/bump_sources.py from the power grid of {source};
# do not edit. {count_vdd} VDD and {count_vss} VSS points, bumps every
# {pitch} um for each rail, pads {pad} um wide.

[power]
"""


def read_grid(def_path, layer):
    """Return the die's width and height and {net: [(x, y0, y1) of each
    upright strap]}, all in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"{def_path}: no DIEAREA")
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    start = text.find("\nSPECIALNETS")
    if start < 0:
        sys.exit(f"{def_path}: no SPECIALNETS section")
    section = text[start:text.index("END SPECIALNETS", start)]
    straps = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        pattern = (r"(?:ROUTED|NEW) " + layer +
                   r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
        for match in re.finditer(pattern, block):
            x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            if x0 == x1:
                straps.setdefault(net, []).append(
                    (x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return width, height, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()

    width, height, straps = read_grid(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"{args.def_file}: no {args.layer} straps on {net}")

    half = args.pitch / 2
    points = {}
    for net, offset in (("VDD", half / 2), ("VSS", half / 2 + half)):
        found = []
        y = offset
        while y < height:
            x = offset
            while x < width:
                for strap_x, y0, y1 in straps[net]:
                    if abs(strap_x - x) <= args.pad / 2 and y0 <= y <= y1:
                        found.append((strap_x, y))
                x += args.pitch
            y += args.pitch
        if not found:
            sys.exit(f"no {net} strap lies under a bump")
        points[net] = sorted(set(found))

    with open(args.output, "w") as output:
        output.write(HEADER.format(name=args.output.split("/")[-1], source=args.def_file.split("/")[-1],
                                   count_vdd=len(points["VDD"]), count_vss=len(points["VSS"]),
                                   pitch=args.pitch, pad=args.pad))
        for net in ("VDD", "VSS"):
            rows = ",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
            output.write(f"sources.{net} = [\n{rows},\n]\n")
    print(f"{args.output}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
