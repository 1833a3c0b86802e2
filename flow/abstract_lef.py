#!/usr/bin/env python3
"""Partition LEF obstructions for the top"""

import argparse
import json
import pathlib
import re

FULL_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5"]


def band_wires(text, strip_bottom):
    """The raw abstract's M6 obstructions that reach above strip_bottom, as (x1, x2, y2)"""
    section = re.search(r"  OBS\n(.*?)\n  END\n", text, flags=re.S)
    if section is None:
        return []
    found = []
    layer = None
    for line in section.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M6":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            if y2 > strip_bottom:
                found.append((x1, x2, y2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lef")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.loads(pathlib.Path(args.floorplan).read_text())
    text = pathlib.Path(args.raw_lef).read_text()
    _, _, width, height = plan["die"]
    blockage_y = plan["blockage"][1]

    # Cover M1 to M5 whole, and M6 up to the blockage. The north third of M6 is
    # left open between the partition's own straps for the top's request buses.
    rects = [f"    LAYER {layer} ;\n      RECT 0 0 {width} {height} ;\n" for layer in FULL_LAYERS]
    rects.append(f"    LAYER M6 ;\n      RECT 0 0 {width} {blockage_y} ;\n")
    # The partition's own M6 wires between the blockage and its north edge (pin
    # access along the edge) stay obstructions, clipped to that strip: the top
    # routed over them when they were left out, and LVS of the top found shorts.
    strip = band_wires(text, plan["blockage"][3])
    rects.extend(f"      RECT {x1} {plan['blockage'][3]} {x2} {y2} ;\n" for x1, x2, y2 in strip)
    obstruction = "  OBS\n" + "".join(rects) + "  END\n"

    text, count = re.subn(r"  OBS\n.*?\n  END\n", obstruction, text, flags=re.S)
    if count == 0:
        text, count = re.subn(r"(END rru_link\n)", obstruction + r"\1", text)
    if count != 1:
        raise SystemExit(f"abstract_lef: expected one obstruction section or macro end, found {count}")
    pathlib.Path(args.out).write_text(text)
    print(f"abstract_lef: wrote {args.out}, M6 open above y = {blockage_y} um but for "
          f"{len(strip)} wires above y = {plan['blockage'][3]} um")


if __name__ == "__main__":
    main()
