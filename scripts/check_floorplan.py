"""Floorplan rules on a placed database"""

import argparse
import fnmatch
import json
import pathlib
import re
import sys
import tomllib

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TOLERANCE = 0.002
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Checker:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def expect(self, condition, message):
        print(f"{'pass' if condition else 'FAIL'}  {self.level}: {message}", flush=True)
        if not condition:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax())]


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-3


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def make_variable(path, name):
    match = re.search(rf"^export {name}\s*\??=\s*(\S+)", path.read_text(), re.M)
    return match.group(1) if match else None


def load(args):
    db = odb.dbDatabase.create()
    if args.def_file:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    else:
        odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: no design in {args.odb or args.def_file}")
    return db, chip.getBlock()


def check_outline(check, block, settings, plan):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"info  {check.level}: die {width:.3f} x {height:.3f} um")
    if "aspect" in settings:
        aspect = width / height
        check.expect(abs(aspect - settings["aspect"]) <= 0.01 * settings["aspect"],
                     f"aspect {aspect:.3f} against {settings['aspect']}")
    check.expect(abs(die[2] - plan["die"][2]) < TOLERANCE and abs(die[3] - plan["die"][3]) < TOLERANCE,
                 f"die matches the planned {plan['die'][2]} x {plan['die'][3]} um")
    return die


def level_blocks(block, settings):
    partitions = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == settings.get("partition"):
            partitions[inst.getName()] = inst
        elif master.getName() == settings["macro"]:
            macros.append(inst)
    return partitions, macros


def check_utilization(check, block, settings, area, final):
    cells = 0.0
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getName() == settings.get("partition"):
            continue
        # Fill cells on a finished layout are no utilization
        if master.getType() == "CORE_SPACER":
            continue
        if area is not None:
            bounds = box(block, inst.getBBox())
            centre_x = (bounds[0] + bounds[2]) / 2
            centre_y = (bounds[1] + bounds[3]) / 2
            if not (area[0] <= centre_x <= area[2] and area[1] <= centre_y <= area[3]):
                continue
        total += size
        if not master.isBlock():
            cells += size
    if area is None:
        area = box(block, block.getCoreArea())
    utilization = total / ((area[2] - area[0]) * (area[3] - area[1]))
    low, high = settings["final_utilization" if final and "final_utilization" in settings else "placed_utilization"]
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.1%} (cells {cells:.0f} um2) within {low:.1%} to {high:.1%}")


def check_macros(check, block, settings, plan, macros):
    halo = settings["halo"]
    slots = plan["slots"]
    check.expect(len(macros) == 2 * len(slots), f"{len(macros)} macros for {len(slots)} facing pairs")
    rows = {round(microns(block, inst.getLocation()[1]), 3) for inst in macros}
    check.expect(len(rows) == 1, f"macros in one row (y = {sorted(rows)})")

    pairs = {}
    pattern = re.compile(settings["macro_pair"])
    for inst in macros:
        match = pattern.search(inst.getName())
        if match is None:
            check.expect(False, f"{inst.getName()} named as a pair half")
            continue
        index = int(match.group(1)) if len(match.groups()) > 1 else 0
        pairs.setdefault(index, {})[match.groups()[-1]] = inst

    low_orient, high_orient = settings["macro_orient"]
    for index, pair in sorted(pairs.items()):
        low, high = pair.get("low"), pair.get("high")
        if low is None or high is None:
            check.expect(False, f"pair {index} has both halves")
            continue
        check.expect(low.getOrient() == low_orient and high.getOrient() == high_orient,
                     f"pair {index} orientations {low.getOrient()} and {high.getOrient()}")
        low_box = box(block, low.getBBox())
        high_box = box(block, high.getBBox())
        channel = high_box[0] - low_box[2]
        check.expect(abs(channel - plan["channel"]) < TOLERANCE and low_box[2] <= high_box[0],
                     f"pair {index} faces across a {channel:.3f} um pin channel")

    die = box(block, block.getDieArea())
    for inst in macros:
        name = inst.getName()
        bounds = box(block, inst.getBBox())
        check.expect(on_grid(bounds[0] - die[0], SITE_WIDTH) and on_grid(bounds[1] - die[1], ROW_HEIGHT),
                     f"{name} at {bounds[0]:.3f} {bounds[1]:.3f} on the placement grid")
        check.expect(inst.isFixed(), f"{name} fixed")
    check_keepouts(check, block, macros, halo)


def check_keepouts(check, block, instances, halo):
    # Every hard instance has its halo, and neither rows nor cells reach into it.
    keepouts = []
    for inst in instances:
        halo_box = inst.getHalo()
        sides = []
        if halo_box is not None:
            sides = [microns(block, v) for v in (halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax())]
        check.expect(bool(sides) and min(sides) >= halo - TOLERANCE,
                     f"{inst.getName()} halo {sides} at least {halo} um")
        bounds = box(block, inst.getBBox())
        keepouts.append((inst.getName(), [bounds[0] - halo, bounds[1] - halo, bounds[2] + halo, bounds[3] + halo]))

    rows_inside = [row.getName() for row in block.getRows()
                   for name, keepout in keepouts if overlaps(box(block, row.getBBox()), keepout)]
    check.expect(not rows_inside, f"no placement row inside a keep-out ({len(rows_inside)} found)")
    hard = {inst.getName() for inst in instances}
    cells_inside = []
    for inst in block.getInsts():
        if inst.getName() in hard or inst.getMaster().isBlock():
            continue
        bounds = box(block, inst.getBBox())
        cells_inside.extend(inst.getName() for name, keepout in keepouts if overlaps(bounds, keepout))
    check.expect(not cells_inside, f"no cell inside a keep-out ({len(cells_inside)} found{': ' + cells_inside[0] if cells_inside else ''})")


def check_blockage(check, block, settings, plan):
    core = box(block, block.getCoreArea())
    height = core[3] - core[1]
    wanted = plan["blockage"]
    found = []
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is None or shape.getTechLayer().getName() != settings["blockage_layer"]:
            continue
        found.append(box(block, shape))
    covered = [shape for shape in found
               if shape[0] <= core[0] + TOLERANCE and shape[2] >= core[2] - TOLERANCE
               and shape[3] >= core[3] - TOLERANCE
               and abs((core[3] - shape[1]) / height - settings["blockage_fraction"]) < 0.01]
    check.expect(bool(covered) and abs(covered[0][1] - wanted[1]) < 0.01,
                 f"{settings['blockage_layer']} blockage over the north third of the core ({len(found)} on the layer)")


def pin_span(block, plan, group, partitions, die):
    span = group["span"]
    if span == "all":
        return None
    if span == "south_two_thirds":
        return (die[1], plan["blockage"][1])
    if span == "region":
        return (plan["region"][0], plan["region"][2])
    if span == "middle":
        middle = (die[0] + die[2]) / 2
        return (middle - plan["middle_span"] / 2, middle + plan["middle_span"] / 2)
    inst = partitions.get(span)
    if inst is None:
        return (0.0, -1.0)
    bounds = box(block, inst.getBBox())
    return (bounds[0], bounds[2])


def check_pins(check, block, settings, plan, partitions):
    die = box(block, block.getDieArea())
    vertical, horizontal = settings["pin_layers"]
    groups = plan["pins"]
    misplaced = []
    unassigned = []
    counts = [0] * len(groups)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        index = next((i for i, group in enumerate(groups)
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["ports"])), None)
        if index is None:
            unassigned.append(name)
            continue
        counts[index] += 1
        group = groups[index]
        edge = group["edge"]
        span = pin_span(block, plan, group, partitions, die)
        boxes = [pin_box for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        for pin_box in boxes:
            layer = pin_box.getTechLayer().getName()
            x1, y1, x2, y2 = box(block, pin_box)
            on_edge = {"south": abs(y1 - die[1]) < TOLERANCE, "north": abs(y2 - die[3]) < TOLERANCE,
                       "west": abs(x1 - die[0]) < TOLERANCE, "east": abs(x2 - die[2]) < TOLERANCE}[edge]
            wanted_layer = vertical if edge in ("south", "north") else horizontal
            along = (x1, x2) if edge in ("south", "north") else (y1, y2)
            inside = span is None or (along[0] >= span[0] - TOLERANCE and along[1] <= span[1] + TOLERANCE)
            if not (on_edge and inside and layer == wanted_layer):
                misplaced.append(f"{name} on {layer} at {x1:.3f} {y1:.3f}, wanted {edge} edge {'%.3f to %.3f ' % span if span else ''}on {wanted_layer}")
    for group, count in zip(groups, counts):
        check.expect(count > 0, f"{count} ports of {' '.join(group['ports'])} for the {group['edge']} edge")
    check.expect(not unassigned, f"every port belongs to a side ({len(unassigned)} unassigned{': ' + unassigned[0] if unassigned else ''})")
    check.expect(not misplaced, f"every port on its side, span and layer ({len(misplaced)} off{': ' + misplaced[0] if misplaced else ''})")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return layers
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif op == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif op == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())


def check_layers(check, block, settings, level_dir, limits):
    top_layer = settings["top_layer"]
    flow_layer = make_variable(level_dir / "config.mk", "MAX_ROUTING_LAYER")
    check.expect(flow_layer == top_layer, f"flow routes up to {flow_layer}, stated {top_layer}")
    if limits.is_file():
        limit = tomllib.loads(limits.read_text()).get("routing", {}).get("top_layer")
        check.expect(limit == top_layer, f"limits file's top layer {limit} equals {top_layer}")
    else:
        check.expect(False, f"limits file {limits} present")
    highest = LAYERS.index(top_layer)
    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and any(LAYERS.index(layer) > highest for layer in wire_layers(wire) if layer in LAYERS):
            above.append(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layer = pin_box.getTechLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > highest:
                    above.append(bterm.getName())
    check.expect(not above, f"no signal pin or wire above {top_layer} ({len(above)} found)")


def check_top_row(check, block, settings, plan, partitions):
    order = settings["partition_order"]
    check.expect(sorted(partitions) == sorted(order), f"partitions {' '.join(sorted(partitions))}")
    if sorted(partitions) != sorted(order):
        return
    boxes = [box(block, partitions[name].getBBox()) for name in order]
    check.expect(all(partitions[name].getOrient() == "R0" for name in order), "partitions all R0")
    check.expect(len({round(b[1], 3) for b in boxes}) == 1, "partitions in one row")
    check.expect(all(boxes[i][2] <= boxes[i + 1][0] for i in range(len(boxes) - 1)), "partitions west to east in order")
    region = plan["region"]
    check.expect(abs(boxes[1][2] - region[0]) < TOLERANCE and abs(boxes[2][0] - region[2]) < TOLERANCE,
                 f"top region {region[2] - region[0]:.1f} um wide between {order[1]} and {order[2]}")
    limit = settings["channel_limit"]
    for west, east in ((0, 1), (2, 3)):
        channel = boxes[east][0] - boxes[west][2]
        check.expect(channel <= limit + TOLERANCE, f"channel {order[west]} to {order[east]} {channel:.3f} um, limit {limit}")
    check.expect(all(partitions[name].isFixed() for name in order), "partitions fixed")
    check_keepouts(check, block, [partitions[name] for name in order], settings["halo"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rru_link", "rru_top"])
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--flow", required=True, help="the flow folder")
    parser.add_argument("--plan", help="floorplan.json written by floorplan.py")
    parser.add_argument("--final", action="store_true", help="hold utilization to the final layout's range")
    args = parser.parse_args()
    if not (args.odb or args.def_file):
        raise SystemExit("check_floorplan: give --odb or --def")

    flow = pathlib.Path(args.flow)
    settings = tomllib.loads((flow / "floorplan.toml").read_text())[args.level]
    plan_path = pathlib.Path(args.plan) if args.plan else flow.parent / "build" / "flow" / args.level / "floorplan.json"
    plan = json.loads(plan_path.read_text())
    limits = flow.parent / "signoff" / f"{args.level}.limits.toml"

    check = Checker(args.level)
    db, block = load(args)
    print(f"info  {args.level}: checking {args.odb or args.def_file}", flush=True)

    check_outline(check, block, settings, plan)
    partitions, macros = level_blocks(block, settings)
    region = plan.get("region")
    check_utilization(check, block, settings, region, args.final)
    check_macros(check, block, settings, plan, macros)
    if args.level == "rru_link":
        check_blockage(check, block, settings, plan)
    else:
        check_top_row(check, block, settings, plan, partitions)
    check_pins(check, block, settings, plan, partitions)
    check_layers(check, block, settings, flow / args.level, limits)

    print(f"{args.level}: {'floorplan check failed, ' + str(check.failures) + ' failures' if check.failures else 'floorplan check passed'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
