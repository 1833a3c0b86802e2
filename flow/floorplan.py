"""Floorplan outline from the synthesized area"""

import argparse
import json
import math
import pathlib
import re
import tomllib

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# macro origins on rows and on M4 tracks (0.048 um)
MACRO_Y_GRID = 2.16
# partition origins on sites and on M5 tracks in x, and on M6 tracks in y
PARTITION_X_GRID = 0.432
PARTITION_Y_GRID = 0.064
M6_PITCH = 0.064


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 4)


def master_area(master):
    return master.getWidth() * master.getHeight() / 1e6


def measure(block, db, settings, skip_masters):
    """Cell, flop and macro areas of the synthesized netlist, with the allowance for scan, tree, repair and hold."""
    scan_master = db.findMaster(settings["scan_flop"])
    hold_master = db.findMaster(settings["hold_buffer"])
    cells = flops = macros = scan = 0.0
    flop_count = macro_count = macro_inputs = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in skip_masters:
            continue
        if master.isBlock():
            macros += master_area(master)
            macro_count += 1
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isInputSignal() or net is None or "clk" in iterm.getMTerm().getName():
                    continue
                drivers = [d.getInst().getMaster().getName() for d in net.getITerms() if d.isOutputSignal()]
                if not any(name.startswith("TIE") for name in drivers):
                    macro_inputs += 1
            continue
        cells += master_area(master)
        if re.match(r"DFF|SDF", master.getName()):
            flop_count += 1
            flops += master_area(master)
            scan += max(0.0, master_area(scan_master) - master_area(master))
    growth = settings["tree_and_repair_growth"]
    hold = macro_inputs * settings["hold_buffers_per_macro_input"] * master_area(hold_master)
    routed = (cells + scan) * (1 + growth) + hold
    print(f"synthesized cells {cells:.1f} um2, flops {flop_count} ({flops:.1f} um2), "
          f"macros {macro_count} ({macros:.1f} um2)")
    print(f"allowance: scan {scan:.1f} um2, tree and repair {growth:.0%}, "
          f"hold {hold:.1f} um2 for {macro_inputs} macro inputs")
    print(f"expected routed cell area {routed:.1f} um2")
    return {
        "synth_cell_area": round(cells, 1), "flops": flop_count, "scan_area": round(scan, 1),
        "hold_area": round(hold, 1), "routed_cell_area": round(routed, 1),
        "macro_area": round(macros, 1), "macros": macro_count, "macro_inputs": macro_inputs,
    }


def macro_pairs(settings, macro_size):
    """Offsets of a facing pair: the MY half, the pin channel, then the R0 half."""
    width, height = macro_size
    facing = snap_up(width + settings["pin_channel"], SITE_WIDTH)
    return width, height, facing


def partition(settings, area, macro_size):
    margin = settings["margin"]
    aspect = settings["aspect"]

    # Take the core's height in whole rows, and the width at the aspect ratio on the site grid.
    height = round(settings["rows"] * ROW_HEIGHT + 2 * margin, 4)
    width = snap_down(aspect * height, SITE_WIDTH)
    core = [margin, margin, round(width - margin, 4), round(height - margin, 4)]

    # Place the row of facing pairs across the middle, flush with the core's east edge.
    # Keep it below the M6 blockage, because the SRAM pins escape on M6 over the row.
    macro_width, macro_height, facing = macro_pairs(settings, macro_size)
    pairs = area["macros"] // 2
    pitch = snap_up(facing + macro_width + settings["pair_gap"], SITE_WIDTH)
    row_width = (pairs - 1) * pitch + facing + macro_width
    row_x = snap_down(core[2] - row_width, SITE_WIDTH)
    blockage_y = snap_up(core[3] - settings["blockage_fraction"] * (core[3] - core[1]), M6_PITCH)
    row_y = snap_down(min((core[1] + core[3] - macro_height) / 2, blockage_y - macro_height), MACRO_Y_GRID)
    slots = []
    for pair in range(pairs):
        x = round(row_x + pair * pitch, 4)
        slots.append({"MY": [x, row_y], "R0": [round(x + facing, 4), row_y]})

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = (area["routed_cell_area"] + area["macro_area"]) / core_area
    print(f"planned utilization {planned:.1%} against {settings['utilization']:.0%}")
    return {
        "die": [0.0, 0.0, width, height], "core": core, "slots": slots,
        "macro_size": [macro_width, macro_height], "channel": round(facing - macro_width, 4),
        "blockage": [core[0], blockage_y, core[2], core[3]],
        "planned_utilization": round(planned, 4),
    }


def top(settings, area, macro_size, part):
    margin = settings["margin"]
    halo = settings["halo"]
    part_width = part["die"][2] - part["die"][0]
    part_height = part["die"][3] - part["die"][1]
    region_cells = area["routed_cell_area"] * (1 - settings["row_share"])
    region_width = (region_cells + area["macro_area"]) / settings["utilization"] / part_height

    # Set the row: u_link0, u_link1, the top's own region, u_link2, u_link3.
    channel = settings["partition_channel"]
    y = snap_up(margin + settings["port_rows"] + halo, PARTITION_Y_GRID)
    x0 = snap_up(margin + settings["west_gap"], PARTITION_X_GRID)
    x1 = snap_up(x0 + part_width + channel, PARTITION_X_GRID)
    x2 = snap_up(x1 + part_width + region_width, PARTITION_X_GRID)
    x3 = snap_up(x2 + part_width + channel, PARTITION_X_GRID)
    # End the rows at u_link3's halo, so that no sliver of row is left beside it.
    core_east = snap_down(x3 + part_width + halo, SITE_WIDTH)
    width = snap_up(core_east + margin, PARTITION_X_GRID)
    height = snap_up(y + part_height + halo + settings["port_rows"] + margin, 2 * ROW_HEIGHT)
    origins = dict(zip(settings["partition_order"], [[x0, y], [x1, y], [x2, y], [x3, y]]))
    region = [round(x1 + part_width, 4), y, x2, round(y + part_height, 4)]

    # Centre the queue's facing pair in the region.
    macro_width, macro_height, facing = macro_pairs(settings, macro_size)
    pair_x = snap_down((region[0] + region[2] - facing - macro_width) / 2, SITE_WIDTH)
    pair_y = snap_down((region[1] + region[3] - macro_height) / 2, MACRO_Y_GRID)
    slots = [{"MY": [pair_x, pair_y], "R0": [round(pair_x + facing, 4), pair_y]}]

    # Lay the bumps on a grid centred on the die, alternating VDD and VSS.
    pitch = settings["bump_pitch"]
    columns = int((width - settings["bump_pad"]) // pitch) + 1
    rows = int((height - settings["bump_pad"]) // pitch) + 1
    bump_x = (width - (columns - 1) * pitch) / 2
    bump_y = (height - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append([net, round(bump_x + column * pitch, 3), round(bump_y + row * pitch, 3)])

    core = [margin, margin, core_east, round(height - margin, 4)]
    return {
        "die": [0.0, 0.0, width, height], "core": core, "slots": slots,
        "macro_size": [macro_width, macro_height], "channel": round(facing - macro_width, 4),
        "partition_size": [part_width, part_height], "partitions": origins, "region": region,
        "partition_channels": [round(x1 - x0 - part_width, 4), round(x3 - x2 - part_width, 4)],
        "bumps": bumps, "bump_pad": settings["bump_pad"], "bump_pitch": pitch,
    }


def expand_pins(settings, partitions):
    groups = []
    for group in settings["pins"]:
        indices = range(len(partitions)) if any("{i}" in p for p in group["ports"]) else [None]
        for index in indices:
            def fill(text):
                return text if index is None else text.replace("{i}", str(index))
            groups.append({
                "ports": [fill(p) for p in group["ports"]],
                "edge": group["edge"],
                "span": fill(group.get("span", "all")),
            })
    return groups


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, str):
        return "{" + value + "}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rru_link", "rru_top"])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition")
    args = parser.parse_args()

    flow_dir = pathlib.Path(__file__).resolve().parent
    targets = tomllib.loads((flow_dir / "floorplan.toml").read_text())
    settings = {**targets["allowance"], **targets[args.level]}

    db = odb.dbDatabase.create()
    odb.read_db(db, args.synth)
    block = db.getChip().getBlock()
    macro = db.findMaster(settings["macro"])
    macro_size = (macro.getWidth() / 1000, macro.getHeight() / 1000)

    # Measure the level's own logic, and outline it.
    if args.level == "rru_link":
        area = measure(block, db, settings, set())
        plan = partition(settings, area, macro_size)
        names = []
    else:
        area = measure(block, db, settings, {settings["partition"]})
        part = json.loads(pathlib.Path(args.partition).read_text())
        plan = top(settings, area, macro_size, part)
        names = settings["partition_order"]
    plan.update(area)
    plan["level"] = args.level
    plan["settings"] = settings
    plan["pins"] = expand_pins(settings, names)
    if "middle_span" in settings:
        plan["middle_span"] = settings["middle_span"]
    die, core = plan["die"], plan["core"]
    print(f"{args.level}: die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # Write the outline for make, the hooks and the checks.
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(map(str, die))}\n"
        f"export CORE_AREA = {' '.join(map(str, core))}\n")
    data = {key: plan[key] for key in plan if key not in ("settings", "pins", "bumps")}
    data["halo"] = settings["halo"]
    data["macro"] = settings["macro"]
    data["macro_pair"] = settings["macro_pair"]
    lines = [f"set ::floorplan({key}) {tcl_value(value)}" for key, value in data.items()]
    lines.append(f"set ::floorplan(pins) {tcl_value(plan['pins'])}")
    if "bumps" in plan:
        lines.append(f"set ::floorplan(bumps) {tcl_value(plan['bumps'])}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    print(f"wrote {out / 'floorplan.json'}, floorplan.mk and floorplan.tcl")


if __name__ == "__main__":
    main()
