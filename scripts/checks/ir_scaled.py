#!/usr/bin/env python3
# Static IR drop at 1.25 times the workload and in staggered shift

import argparse
import csv
import importlib.util
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import FLOW, NLDM, ROOT, SRAM, CannotRun, Tally, has_tree, is_routed, kit_libs, stage_file

HERE = Path(__file__).resolve().parent

SUPPLY_V = 0.63
LIMIT_PCT = 3.0
LOAD_SCALE = 1.25
SRAM_W = 1.8e-3
PARTITION = "rru_link"
PARTITIONS = ["u_link0", "u_link1", "u_link2", "u_link3"]

# A level's scan domain switches in the 2 ns between its clock edge and the next phase's,
# so its shift energy per 10 ns cycle is drawn in a fifth of the cycle.
SHIFT_PERIOD_NS = 10.0
PHASE_SPACING_NS = 2.0
PHASE_FACTOR = SHIFT_PERIOD_NS / PHASE_SPACING_NS

# Assumed toggles per clock cycle on every signal pin where no recorded activity exists
WORKLOAD_ACTIVITY = 0.25
SHIFT_ACTIVITY = 0.5

RESULT = re.compile(r"^(Total power|Worstcase IR drop|Percentage drop)\s*:\s*([-0-9.e+]+)")
OUTLINE = re.compile(r"^ir_grid: (die|block) (?:(\S+) )?([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$")

CASES = {"workload_125": f"workload x{LOAD_SCALE}", "shift": "staggered shift"}

# Bin a drop map at 1 um, or coarser so that no map is more than 400 bins wide
MAP_BIN_UM = 1.0
MAP_BINS = 400


def openroad(script, environment, log, threads):
    """Run one OpenROAD session; its log is kept, and a failure stops the check."""
    print(f"ir_scaled: {script.name} -> {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                                env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=log.parent, timeout=7200).returncode
    text = log.read_text()
    if status != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"{script.name} failed (status {status}):\n{tail}")
    for line in text.splitlines():
        if line.startswith(("ir_power:", "ir_grid:")) and "solving" not in line:
            print(f"  {line}", flush=True)
    return text


def in_build(build, path):
    """The same file under another build root, such as a clean clone's build folder."""
    return build / path.relative_to(ROOT / "build")


def checkout_state(folder):
    """Commit of a checkout and whether its tracked files differ from it, or None outside git."""
    try:
        commit = subprocess.run(["git", "-C", str(folder), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(folder), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return {"folder": str(folder), "commit": commit, "modified": bool(changed)}


def describe(state):
    if state is None:
        return "no git checkout"
    return f"{state['commit']} in {state['folder']}" + (", with uncommitted changes" if state["modified"] else "")


def read_table(path):
    rows = {}
    for line in path.read_text().splitlines():
        name, master, dynamic, leakage = line.split("\t")
        rows[name] = (master, float(dynamic), float(leakage))
    if not rows:
        raise CannotRun(f"{path} lists no instance")
    return rows


def instance_powers(level, odb, mode, work, args, extra_libs):
    """{instance: (master, dynamic W, leakage W)} of one level in one mode."""
    out = work / f"{level}_{mode}_power.tsv"
    activity = ""
    if mode == "func" and args.activity != "assumed":
        recorded = args.build / "signoff" / level / "activity/activity.tcl"
        if recorded.is_file():
            activity = str(recorded)
        elif args.activity == "workload":
            raise CannotRun(f"no recorded workload activity at {recorded}")
    spef = ""
    found = args.build / "signoff" / level / "parasitics/SS.spef"
    if is_routed(args.stage) and found.is_file():
        spef = str(found)
    environment = {
        "IR_LIBS": " ".join(kit_libs("SS") + extra_libs),
        "IR_ODB": str(odb),
        "IR_MODE": mode,
        "IR_SDC": str(ROOT / f"constraints/{level}.sdc"),
        "IR_SPEF": spef,
        "IR_GLOBAL_ACTIVITY": str(WORKLOAD_ACTIVITY if mode == "func" else SHIFT_ACTIVITY),
        "IR_ACTIVITY_FILE": activity,
        "IR_TREE_BUILT": "1" if has_tree(args.stage) else "0",
        "IR_OUT": str(out),
    }
    openroad(HERE / "ir_power.tcl", environment, work / f"{level}_{mode}_power.log", args.threads)
    return read_table(out), bool(activity)


def write_scenario(path, powers):
    path.write_text("".join(f"{name}\t{power:.6e}\n" for name, power in powers.items()))
    return f"{path.stem}={path}"


def solve(level, odb, scenarios, work, args, sources=None):
    """Worst drop in percent of the supply, by scenario and rail, and the power that the solver saw."""
    environment = {
        "IR_UNITS_LIB": str(NLDM / "asap7sc7p5t_INVBUF_SRAM_SS_nldm_220122.lib.gz"),
        "IR_ODB": str(odb),
        "IR_VOLTAGE": str(SUPPLY_V),
        "IR_SCENARIOS": " ".join(scenarios),
        "IR_VOLTAGE_DIR": str(work),
    }
    if sources:
        environment.update(sources)
        environment["IR_LAYER_RC"] = str(ROOT / "flow/rru_top/layer_rc.tcl")
    text = openroad(HERE / "ir_grid.tcl", environment, work / f"{level}_grid.log", args.threads)

    match = re.search(r"^ir_grid: (\d+) instances with an unconnected supply pin", text, re.M)
    if match is None:
        raise CannotRun(f"{level}: the grid session did not count unconnected supply pins")
    unconnected = int(match.group(1))

    outline = {"die": None, "blocks": {}}
    for line in text.splitlines():
        match = OUTLINE.match(line)
        if match:
            kind, name, *box = match.groups()
            box = tuple(float(value) for value in box)
            if kind == "die":
                outline["die"] = box
            else:
                outline["blocks"][name] = box
    if outline["die"] is None:
        raise CannotRun(f"{level}: the grid session did not report its die area")

    results = {}
    current = None
    for line in text.splitlines():
        match = re.match(r"^ir_grid: solving (\S+) (VDD|VSS)$", line)
        if match:
            current = results.setdefault(match.groups(), {})
            continue
        match = RESULT.match(line)
        if match and current is not None:
            current[match.group(1)] = float(match.group(2))
    for key in [(name.split("=")[0], net) for name in scenarios for net in ("VDD", "VSS")]:
        if len(results.get(key, {})) != 3:
            raise CannotRun(f"{level}: no IR report for {key[0]} on {key[1]}")
        results[key]["worst"] = worst_instance(work / f"{key[0]}_{key[1]}.csv", key[1])
    return results, unconnected, outline


def read_voltages(path, net):
    """Instance names, locations in um and drops in mV from the solver's voltage file."""
    names, xs, ys, drops = [], [], [], []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(((SUPPLY_V - voltage) if net == "VDD" else voltage) * 1e3)
    if not names:
        raise CannotRun(f"no pin voltages in {path}")
    return names, xs, ys, drops


def worst_instance(path, net):
    """The supply pin furthest from its rail's voltage."""
    names, xs, ys, drops = read_voltages(path, net)
    index = max(range(len(drops)), key=drops.__getitem__)
    return {"instance": names[index], "x_um": xs[index], "y_um": ys[index], "drop_mv": round(drops[index], 3)}


def where(worst):
    return f"{worst['instance']} ({worst['x_um']:.1f}, {worst['y_um']:.1f})"


def draw_map(path, title, panels):
    """Draw one drop map per rail from the solver's voltage files into one small PNG."""
    import matplotlib
    matplotlib.use("Agg")
    import numpy
    from matplotlib import pyplot
    from matplotlib.patches import Rectangle

    x0, y0, x1, y1 = panels[0]["outline"]["die"]
    width, height = x1 - x0, y1 - y0
    step = max(MAP_BIN_UM, max(width, height) / MAP_BINS)
    columns, rows = math.ceil(width / step), math.ceil(height / step)
    figure_width = 9.0 if width > 4 * height else 6.4
    panel_height = figure_width * 0.85 * height / width + 0.55
    figure, axes = pyplot.subplots(len(panels), 1, figsize=(figure_width, panel_height * len(panels) + 0.3),
                                   squeeze=False)
    for axis, panel in zip(axes[:, 0], panels):
        names, xs, ys, drops = read_voltages(panel["voltages"], panel["net"])
        blocks = panel["outline"]["blocks"]
        cells = numpy.array([name not in blocks for name in names])
        xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

        # Bin the cells' pins by their worst drop, and mark macros and partitions apart
        grid = numpy.full((rows, columns), numpy.nan)
        column = numpy.clip(((xs[cells] - x0) / step).astype(int), 0, columns - 1)
        row = numpy.clip(((ys[cells] - y0) / step).astype(int), 0, rows - 1)
        numpy.fmax.at(grid, (row, column), drops[cells])
        norm = matplotlib.colors.Normalize(vmin=0.0, vmax=max(float(drops.max()), 1e-6))
        image = axis.imshow(grid, origin="lower", extent=(x0, x1, y0, y1), cmap="inferno", norm=norm,
                            interpolation="nearest", aspect="equal")
        for bx0, by0, bx1, by1 in blocks.values():
            axis.add_patch(Rectangle((bx0, by0), bx1 - bx0, by1 - by0, fill=False, edgecolor="0.55", linewidth=0.6))
        if (~cells).any():
            axis.scatter(xs[~cells], ys[~cells], c=drops[~cells], cmap="inferno", norm=norm, marker="s", s=60,
                         edgecolors="white", linewidths=0.6)
        worst = panel["worst"]
        axis.scatter([worst["x_um"]], [worst["y_um"]], marker="o", s=160, facecolors="none", edgecolors="cyan",
                     linewidths=1.2)

        axis.set_xlim(x0, x1)
        axis.set_ylim(y0, y1)
        axis.set_title(panel["label"], fontsize=8)
        axis.tick_params(labelsize=7)
        axis.set_ylabel("y (um)", fontsize=7)
        colorbar = figure.colorbar(image, ax=axis, fraction=0.03 if width > 4 * height else 0.05, pad=0.01)
        colorbar.set_label("drop (mV)", fontsize=7)
        colorbar.ax.tick_params(labelsize=7)
    axes[-1, 0].set_xlabel("x (um)", fontsize=7)
    figure.suptitle(title, fontsize=9)
    figure.tight_layout()
    figure.savefig(path, dpi=90)
    pyplot.close(figure)
    print(f"ir_scaled: drop map {path} ({path.stat().st_size // 1024} kB)", flush=True)


def draw_maps(work, rows, outlines):
    """One map per level and case with a panel per rail, or a note where matplotlib is missing."""
    if importlib.util.find_spec("matplotlib") is None:
        reason = f"not drawn, because matplotlib is not installed for {sys.executable}"
        print(f"note: drop maps {reason}", flush=True)
        return reason
    maps = {}
    for level in (PARTITION, "rru_top"):
        for case in CASES:
            chosen = [row for row in rows if row["level"] == level and row["case"] == case]
            panels = []
            for row in chosen:
                label = (f"{row['rail']}: {row['drop_pct']:.2f}% ({row['worst']['drop_mv']:.2f} mV) at"
                         f" {row['worst']['instance']}" + (f", phase {row['phase']}" if row.get("phase") else ""))
                panels.append({"net": row["rail"], "voltages": work / f"{row['scenario']}_{row['rail']}.csv",
                               "outline": outlines[level], "worst": row["worst"], "label": label})
            power = " and ".join(dict.fromkeys(f"{row['power_mw']:.2f} mW" for row in chosen))
            picture = work / f"ir_{level}_{case}.png"
            draw_map(picture, f"{level}, {CASES[case]}, {power}", panels)
            maps[f"{level} {case}"] = picture.name
    return maps


def vsrc_files(bumps, work):
    """PSM source files from the flow's bump feed points, one per rail."""
    if not bumps.is_file():
        raise CannotRun(f"no bump feed points at {bumps}")
    power = tomllib.loads(bumps.read_text()).get("power", {})
    files = {}
    layers = set()
    for net in ("VDD", "VSS"):
        points = power.get(f"sources.{net}") or power.get("sources", {}).get(net)
        if not points:
            raise CannotRun(f"{bumps} has no feed points for {net}")
        voltage = SUPPLY_V if net == "VDD" else 0.0
        path = work / f"rru_top_{net}.vsrc"
        # Feed each point over a 1 um square, inside the strap that it sits on
        path.write_text("".join(f"{x:.3f},{y:.3f},1.0,{voltage}\n" for layer, x, y in points))
        layers.update(layer for layer, _, _ in points)
        files[f"IR_SOURCES_{net}"] = str(path)
    if len(layers) != 1:
        raise CannotRun(f"feed points on several layers: {sorted(layers)}")
    files["IR_SOURCE_LAYER"] = layers.pop()
    return files


def write_summary(work, summary):
    """Write the figures as JSON and as a text table beside the solver's files."""
    (work / "ir_summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    run = summary["run"]
    lines = [f"Static IR drop, {summary['supply_v']} V supply, limit {summary['limit_pct']}% per rail summed over"
             f" both levels, {summary['sram_mw']} mW per SRAM macro",
             f"command  {run['command']}",
             f"script   {describe(run['script_checkout'])}",
             f"layouts  {describe(run['layout_checkout'])}"]
    lines += [f"         {level}: {database['path']} ({database['modified']})"
              for level, database in run["databases"].items()]
    lines.append("")
    header = f"{'rail':4}  {'level':8}  {'case':15}  {'power mW':>8}  {'drop %':>6}  {'drop mV':>7}  worst instance (x, y um)"
    lines += [header, "-" * len(header)]
    for row in summary["results"]:
        lines.append(f"{row['rail']:4}  {row['level']:8}  {CASES[row['case']]:15}  {row['power_mw']:8.2f}"
                     f"  {row['drop_pct']:6.2f}  {row['worst']['drop_mv']:7.2f}  {where(row['worst'])}"
                     + (f", phase {row['phase']}" if row.get("phase") else ""))
    lines.append("")
    for row in summary["sums"]:
        lines.append(f"{row['rail']:4}  {'sum':8}  {CASES[row['case']]:15}  {'':8}  {row['sum_pct']:6.2f}"
                     f"  {row['sum_mv']:7.2f}  {'pass' if row['pass'] else 'FAIL'} against {summary['limit_pct']}%")
    lines.append("")
    lines += [f"note: {note}" for note in summary["estimates"]]
    (work / "ir_summary.txt").write_text("\n".join(lines) + "\n")
    print(f"ir_scaled: summary in {work / 'ir_summary.json'} and {work / 'ir_summary.txt'}", flush=True)


def run(args, tally):
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.strftime("%Y-%m-%d %H:%M:%S")

    # Remove the last run's summary and maps, so that a failed run leaves none behind
    for stale in [work / "ir_summary.json", work / "ir_summary.txt"] + list(work.glob("ir_*.png")):
        stale.unlink(missing_ok=True)

    link_odb = Path(args.link_odb or in_build(args.build, stage_file("rru_link", args.stage, "odb"))).absolute()
    top_odb = Path(args.top_odb or in_build(args.build, stage_file("rru_top", args.stage, "odb"))).absolute()
    for path in (link_odb, top_odb):
        if not path.is_file():
            raise CannotRun(f"no database {path}")
    bumps = Path(args.bumps) if args.bumps else args.build / "flow/rru_top/bumps.toml"
    sources = vsrc_files(bumps, work)
    link_lib = args.build / "flow/rru_link/views/rru_link_slow.lib"
    if not link_lib.is_file():
        raise CannotRun(f"no partition timing view {link_lib}")
    estimate = [f"{SRAM_W * 1e3} mW per {SRAM} in every scenario and shift phase, a statement-of-work figure"
                " for a macro with a typical-only view"]
    if not is_routed(args.stage):
        estimate.append(f"an unrouted database ({args.stage})")

    # Record every verdict for the summary as well as the tally
    checks = []

    def check(ok, message):
        tally.check(ok, message)
        checks.append({"pass": bool(ok), "message": message})

    # Partition: workload and its own shift phase
    print(f"ir_scaled: partition powers from {link_odb}", flush=True)
    link_func, recorded = instance_powers(PARTITION, link_odb, "func", work, args, [])
    link_shift, _ = instance_powers(PARTITION, link_odb, "shift", work, args, [])
    if not recorded:
        estimate.append(f"assumed activity {WORKLOAD_ACTIVITY} per cycle in the workload")

    def cell_power(rows, name, scale, dynamic_scale=1.0):
        master, dynamic, leakage = rows[name]
        if master == SRAM:
            return SRAM_W * scale
        return scale * (dynamic * dynamic_scale + leakage)

    link_workload = {name: cell_power(link_func, name, LOAD_SCALE) for name in link_func}
    link_active = {name: cell_power(link_shift, name, 1.0, PHASE_FACTOR) for name in link_shift}
    link_idle = {name: cell_power(link_shift, name, 1.0, 0.0) for name in link_shift}
    scenarios = [write_scenario(work / "rru_link_workload_125.tsv", link_workload),
                 write_scenario(work / "rru_link_shift.tsv", link_active)]
    link_results, link_unconnected, link_outline = solve(PARTITION, link_odb, scenarios, work, args)

    # Top: its own cells and the partitions' totals on their pins
    print(f"ir_scaled: top powers from {top_odb}", flush=True)
    views = [str(link_lib)]
    top_func, top_recorded = instance_powers("rru_top", top_odb, "func", work, args, views)
    top_shift, _ = instance_powers("rru_top", top_odb, "shift", work, args, views)
    if recorded != top_recorded:
        estimate.append("workload activity recorded at one level only")
    missing = [name for name in PARTITIONS if top_func.get(name, ("",))[0] != PARTITION]
    if missing:
        raise CannotRun(f"partitions {missing} not found as {PARTITION} instances in {top_odb}")

    def top_powers(rows, partition_power, own_scale, own_dynamic):
        powers = {}
        for name, (master, _, _) in rows.items():
            if master == PARTITION:
                powers[name] = partition_power(name)
            else:
                powers[name] = cell_power(rows, name, own_scale, own_dynamic)
        return powers

    link_workload_total = sum(link_workload.values())
    link_active_total = sum(link_active.values())
    link_idle_total = sum(link_idle.values())
    print(f"info  rru_link: {link_workload_total * 1e3:.2f} mW at {LOAD_SCALE} x workload,"
          f" {link_active_total * 1e3:.2f} mW in its shift phase, {link_idle_total * 1e3:.2f} mW between", flush=True)
    powers = top_powers(top_func, lambda name: link_workload_total, LOAD_SCALE, 1.0)
    top_own = {"rru_top_workload_125": sum(power for name, power in powers.items() if name not in PARTITIONS)}
    scenarios = [write_scenario(work / "rru_top_workload_125.tsv", powers)]
    phases = ["top"] + PARTITIONS
    for phase in phases:
        powers = top_powers(top_shift,
                            lambda name: link_active_total if name == phase else link_idle_total,
                            1.0, PHASE_FACTOR if phase == "top" else 0.0)
        top_own[f"rru_top_shift_{phase}"] = sum(power for name, power in powers.items() if name not in PARTITIONS)
        scenarios.append(write_scenario(work / f"rru_top_shift_{phase}.tsv", powers))
    top_results, top_unconnected, top_outline = solve("rru_top", top_odb, scenarios, work, args, sources)
    for level, count in ((PARTITION, link_unconnected), ("rru_top", top_unconnected)):
        check(count == 0, f"{level}: {count} instances with an unconnected supply pin"
              + (" (connected for this analysis only)" if count else ""))

    # Compare the power each solve saw with the tables, so that no current was lost
    given = {}
    for level, results, names in ((PARTITION, link_results, ["rru_link_workload_125", "rru_link_shift"]),
                                  ("rru_top", top_results, [name.split("=")[0] for name in scenarios])):
        for name in names:
            table = work / f"{name}.tsv"
            expected = sum(float(line.split("\t")[1]) for line in table.read_text().splitlines())
            given[name] = expected
            seen = min(results[(name, net)]["Total power"] for net in ("VDD", "VSS"))
            # The solver prints its total to three digits.
            check(abs(seen - expected) <= 5e-3 * expected,
                  f"{level} {name}: solver drew {seen * 1e3:.3f} mW of {expected * 1e3:.3f} mW")

    # Sum the levels' drops per rail
    print("note: estimates, resting on " + "; ".join(estimate), flush=True)
    rows = []
    sums = []

    def result_row(net, level, case, scenario, results, power_note, phase=None):
        row = {"rail": net, "level": level, "case": case, "scenario": scenario,
               "power_mw": round(given[scenario] * 1e3, 3), "power_note": power_note,
               "solver_power_mw": round(results[(scenario, net)]["Total power"] * 1e3, 3),
               "drop_pct": results[(scenario, net)]["Percentage drop"],
               "solver_drop_mv": round(results[(scenario, net)]["Worstcase IR drop"] * 1e3, 3),
               "worst": results[(scenario, net)]["worst"]}
        if phase:
            row["phase"] = phase
        rows.append(row)
        return row

    for net in ("VDD", "VSS"):
        link_row = result_row(net, PARTITION, "workload_125", "rru_link_workload_125", link_results,
                              f"{LOAD_SCALE} x workload, SRAMs at {LOAD_SCALE} x {SRAM_W * 1e3} mW")
        top_row = result_row(net, "rru_top", "workload_125", "rru_top_workload_125", top_results,
                             f"4 partitions at {link_workload_total * 1e3:.2f} mW and"
                             f" {top_own['rru_top_workload_125'] * 1e3:.2f} mW of own cells and SRAMs")
        link_pct, top_pct = link_row["drop_pct"], top_row["drop_pct"]
        print(f"info  {net} workload x{LOAD_SCALE}: partition {link_pct:.3f}%, top {top_pct:.3f}%"
              f" (x1.0: {link_pct / LOAD_SCALE:.3f}% and {top_pct / LOAD_SCALE:.3f}%, budgets 0.5% and 1.9%)",
              flush=True)
        print(f"info  {net} workload x{LOAD_SCALE} worst pins: partition {where(link_row['worst'])},"
              f" top {where(top_row['worst'])}", flush=True)
        total = link_pct + top_pct
        check(total <= LIMIT_PCT,
              f"{net} at {LOAD_SCALE} x workload: {total:.3f}% summed over both levels"
              f" ({total * SUPPLY_V * 10:.2f} mV), limit {LIMIT_PCT}%")
        sums.append({"rail": net, "case": "workload_125", "link_pct": link_pct, "top_pct": top_pct,
                     "sum_pct": round(total, 3), "sum_mv": round(total * SUPPLY_V * 10, 2),
                     "pass": total <= LIMIT_PCT})

        link_row = result_row(net, PARTITION, "shift", "rru_link_shift", link_results,
                              f"own shift phase, logic at {PHASE_FACTOR:g} x its 10 ns average, SRAMs at"
                              f" {SRAM_W * 1e3} mW")
        link_shift_pct = link_row["drop_pct"]
        by_phase = {phase: top_results[(f"rru_top_shift_{phase}", net)]["Percentage drop"] for phase in phases}
        worst = max(by_phase, key=by_phase.get)
        own = top_own[f"rru_top_shift_{worst}"] * 1e3
        if worst == "top":
            note = f"own cells in their phase at {own:.2f} mW, 4 partitions between phases at {link_idle_total * 1e3:.2f} mW"
        else:
            note = (f"{worst} in its phase at {link_active_total * 1e3:.2f} mW, 3 partitions at"
                    f" {link_idle_total * 1e3:.2f} mW, own cells between phases at {own:.2f} mW")
        top_row = result_row(net, "rru_top", "shift", f"rru_top_shift_{worst}", top_results, note, phase=worst)
        top_row["by_phase_pct"] = by_phase
        print(f"info  {net} shift: partition {link_shift_pct:.3f}%, top by phase "
              + ", ".join(f"{phase} {pct:.3f}%" for phase, pct in by_phase.items()), flush=True)
        print(f"info  {net} shift worst pins: partition {where(link_row['worst'])},"
              f" top in phase {worst} {where(top_row['worst'])}", flush=True)
        total = link_shift_pct + by_phase[worst]
        check(total <= LIMIT_PCT,
              f"{net} in staggered shift: {total:.3f}% summed over both levels (worst phase {worst}),"
              f" limit {LIMIT_PCT}%")
        sums.append({"rail": net, "case": "shift", "link_pct": link_shift_pct, "top_pct": by_phase[worst],
                     "sum_pct": round(total, 3), "sum_mv": round(total * SUPPLY_V * 10, 2),
                     "pass": total <= LIMIT_PCT, "top_phase": worst})

    maps = draw_maps(work, rows, {PARTITION: link_outline, "rru_top": top_outline})

    summary = {
        "supply_v": SUPPLY_V, "limit_pct": LIMIT_PCT, "load_scale": LOAD_SCALE, "sram_mw": SRAM_W * 1e3,
        "verdict": "pass" if all(item["pass"] for item in checks) else "fail",
        "results": rows, "sums": sums, "checks": checks, "estimates": estimate,
        "maps": maps,
        "run": {
            "command": shlex.join([Path(sys.executable).name] + sys.argv),
            "started": started, "finished": time.strftime("%Y-%m-%d %H:%M:%S"),
            "stage": args.stage, "build": str(args.build), "out": str(work), "threads": args.threads,
            "script_checkout": checkout_state(ROOT),
            "layout_checkout": checkout_state(args.build.parent),
            "databases": {level: {"path": str(path),
                                  "modified": time.strftime("%Y-%m-%d %H:%M:%S",
                                                            time.localtime(path.stat().st_mtime))}
                          for level, path in ((PARTITION, link_odb), ("rru_top", top_odb))},
            "bumps": str(bumps),
        },
    }
    write_summary(work, summary)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels at 1.25 x workload and in shift.")
    parser.add_argument("--stage", required=True, help="flow stage of both databases, such as 3_place or 6_final")
    parser.add_argument("--build", default=str(ROOT / "build"),
                        help="build root that holds flow/ and signoff/, such as a clean clone's build folder")
    parser.add_argument("--link-odb", help="partition database in place of the stage's, such as an older repair folder's")
    parser.add_argument("--top-odb", help="top database in place of the stage's")
    parser.add_argument("--bumps", help="bump feed points, by default flow/rru_top/bumps.toml in the build root")
    parser.add_argument("--activity", choices=["auto", "workload", "assumed"], default="auto",
                        help="workload activity recorded by sign-off's power check, or the assumed rate")
    parser.add_argument("--out", default=str(ROOT / "build/checks/ir"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.build = Path(os.path.abspath(args.build))

    tally = Tally()
    try:
        run(args, tally)
    except (CannotRun, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        tally.check(False, f"IR check ran to its end ({error})")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
