#!/usr/bin/env python3
# Flat timing of rru_top with its four partitions

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import FLOW, ROOT, SRAM, CannotRun, Tally, is_routed, kit_libs, stage_file

HERE = Path(__file__).resolve().parent
LEVELS = ("rru_link", "rru_top")
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
PARTITIONS = ("u_link0", "u_link1", "u_link2", "u_link3")
VIEWS = {"SS": "slow", "FF": "fast"}
CLOCK_GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
EDGE_BUDGET = re.compile(r"^set_(?:input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\](?!.*-reference_pin)")
REFERENCE = re.compile(r"^flat_timing: \S+ reference (\S+) (\S+) at (.*)$", re.MULTILINE)


def write_netlist(level, odb, out):
    netlist = out / f"{level}.v"
    log = out / f"{level}_netlist.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "flow/scan/write_netlist.tcl")],
                                env={**os.environ, "SCAN_ODB": str(odb), "SCAN_NETLIST": str(netlist)},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not netlist.is_file():
        raise CannotRun(f"no netlist written from {odb} (see {log})")
    print(f"flat_timing: {level} netlist from {odb}", flush=True)
    return netlist


def signoff_layout(level, odb):
    """Whether sign-off's last run of a level judged this very database: its report must list
    the database's path with the same SHA-256. Returns (matches, reason)."""
    report = ROOT / "build/signoff" / level / "report.json"
    if not report.is_file():
        return False, f"no sign-off report {report}"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except (OSError, ValueError) as error:
        raise CannotRun(f"sign-off report {report} unreadable: {error}")
    key = os.path.relpath(odb, ROOT)
    recorded = inputs.get(key)
    if recorded is None:
        return False, f"sign-off's last run judged another layout than {key}"
    if not Path(odb).is_file():
        return False, f"no database {key}"
    digest = hashlib.sha256()
    with open(odb, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        return False, f"{key} changed since sign-off's last run"
    return True, f"sign-off's last run judged {key}"


def parasitics(level, stage, corner):
    """Sign-off's extraction of the corner where sign-off's last run judged this layout, else the
    flow's own, with a note of which and why."""
    signoff = ROOT / "build/signoff" / level / "parasitics" / f"{corner}.spef"
    odb = stage_file(level, stage, "odb")
    matches, reason = signoff_layout(level, odb) if signoff.is_file() else (False, f"no {signoff}")
    if matches:
        return signoff, f"sign-off extraction ({reason})"
    flow = stage_file(level, stage, "spef")
    if flow.is_file():
        return flow, f"the flow's extraction, one for both corners ({reason})"
    raise CannotRun(f"no parasitics for {level}: {reason}, and no {flow}")


def release_clock_gates(source, target):
    """Copy a Liberty file without the condition on its clock gates' CLK to GCLK arc; returns the arcs changed."""
    opener = gzip.open if source.suffix == ".gz" else open
    groups = []
    changed = 0
    with opener(source, "rt") as lines, open(target, "w") as copy:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if text == CLOCK_GATE_CONDITION and len(groups) == 4 and groups[1][0] == "cell" \
                    and groups[1][1].startswith("ICG") and groups[2][:2] == ["pin", "GCLK"] \
                    and groups[3][0] == "timing" and groups[3][2] == "CLK":
                changed += 1
                continue
            copy.write(line)

            # Follow the group nesting and each timing group's related pin
            header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            for _ in range(line.count("{")):
                groups.append([header.group(1), header.group(2).strip('"'), None] if header else ["", "", None])
                header = None
            related = re.match(r'related_pin\s*:\s*"(\w+)"', text)
            if related and groups:
                groups[-1][2] = related.group(1)
            for _ in range(line.count("}")):
                if not groups:
                    raise CannotRun(f"{source} line {number}: a group closes that never opened")
                groups.pop()
    if groups:
        raise CannotRun(f"{source}: {len(groups)} groups still open at the end")
    return changed


def timing_libraries(corner, out):
    """The kit's libraries of the corner, each sequential one replaced by a copy with ungated clock gate arcs.

    In shift, scan_en holds the CLK to GCLK condition of every ICG cell true. OpenSTA then drops the
    cell's unconditional arc, and the conditional one has a falling edge only, so rising clock edges
    would stop at every clock gate."""
    folder = out / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    libraries = []
    for name in kit_libs(corner):
        path = Path(name)
        if "_SEQ_" not in path.name:
            libraries.append(name)
            continue
        copy = folder / path.name.removesuffix(".gz")
        changed = release_clock_gates(path, copy)
        if changed == 0:
            raise CannotRun(f"no clock gate arc with the condition {CLOCK_GATE_CONDITION} in {path}")
        print(f"flat_timing: {path.name}, {changed} clock gate arcs without their condition -> {copy}", flush=True)
        libraries.append(str(copy))
    return libraries


def own_figures(level):
    report = ROOT / "build/signoff" / level / "report.json"
    if not report.is_file():
        return {}
    return json.loads(report.read_text()).get("figures", {})


def run_tool(command, environment, log, name):
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT, cwd=ROOT, timeout=7200).returncode
    seconds = time.monotonic() - start
    text = log.read_text()
    if status != 0 or "Error" in text or "[ERROR" in text:
        raise CannotRun(f"{name} stopped (status {status}, see {log})")
    return text, seconds


def constraints(mode, corner, libraries, database, spef, out, threads):
    """The top's SDC resolved with the partitions as their Liberty views, as sign-off times the top.

    Returns the resolved SDC without the port budgets that count from a clock's ideal edge, and
    those budgets apart, for the flat session to count from the clock's own flip-flops."""
    name = f"{mode}_{corner}"
    resolved = out / f"{name}.sdc"
    view = FLOW / "rru_link/views" / f"rru_link_{VIEWS[corner]}.lib"
    if not view.is_file():
        raise CannotRun(f"no timing view {view}")
    environment = {
        "FLAT_STEP": "constraints",
        "FLAT_LIBS": " ".join(libraries + [str(view)]),
        "FLAT_ODB_TOP": str(database),
        "FLAT_SPEF_TOP": str(spef),
        "FLAT_MODE": mode,
        "FLAT_SDC": str(ROOT / "constraints/rru_top.sdc"),
        "FLAT_RESOLVED_SDC": str(resolved),
    }
    resolved.unlink(missing_ok=True)
    log = out / f"{name}_constraints.log"
    print(f"flat_timing: {mode} at {corner}, the top's constraints with partition views -> {log}", flush=True)
    text, seconds = run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                              str(HERE / "flat_timing.tcl")], environment, log, f"constraints of {name}")
    if not resolved.is_file():
        raise CannotRun(f"{name}: no constraints written (see {log})")

    # Check that every port budget kept its reference register
    written = resolved.read_text()
    references = REFERENCE.findall(text)
    for clock, pin, arrival in references:
        if f"-reference_pin [get_pins {{{pin}}}]" not in written:
            raise CannotRun(f"{name}: {resolved} lost the reference pin {pin} of {clock}")
        print(f"  {clock} budgets from {pin} at {arrival}", flush=True)
    if "-reference_pin" in written and not references:
        raise CannotRun(f"{name}: reference pins written but none reported (see {log})")

    # Hold back the budgets left on a clock edge
    kept = []
    held = []
    for line in written.splitlines(keepends=True):
        (held if EDGE_BUDGET.match(line) else kept).append(line)
    flat_sdc = out / f"{name}_flat.sdc"
    edge_sdc = out / f"{name}_edge.sdc"
    flat_sdc.write_text("".join(kept))
    edge_sdc.write_text("".join(held))
    clocks = sorted({EDGE_BUDGET.match(line).group(1) for line in held})
    for clock in clocks:
        count = sum(1 for line in held if EDGE_BUDGET.match(line).group(1) == clock)
        print(f"  {clock} reaches no register of the top, so its {count} port budgets wait for the flat session",
              flush=True)
    print(f"  constraints in {seconds:.0f} s", flush=True)
    return flat_sdc, edge_sdc, clocks, len(held)


def session(mode, corner, libraries, netlists, spefs, sdc, out, threads):
    """Run one mode at one corner; returns {(check, region): (worst ps, tns ps, endpoints)}."""
    name = f"{mode}_{corner}"
    flat_sdc, edge_sdc, edge_clocks, edge_count = sdc
    results = out / f"{name}.txt"
    environment = {
        "FLAT_STEP": "timing",
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_NETLISTS": " ".join(str(path) for path in netlists),
        "FLAT_SPEF_TOP": str(spefs["rru_top"]),
        "FLAT_SPEF_PARTITION": str(spefs["rru_link"]),
        "FLAT_MODE": mode,
        "FLAT_SDC": str(flat_sdc),
        "FLAT_EDGE_SDC": str(edge_sdc),
        "FLAT_SRAM": SRAM,
        "FLAT_OUT": str(results),
        "FLAT_REPORT": str(out / f"{name}.rpt"),
    }
    results.unlink(missing_ok=True)
    log = out / f"{name}.log"
    print(f"flat_timing: {mode} at {corner}, flat -> {log}", flush=True)
    text, seconds = run_tool(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                              str(HERE / "flat_timing.tcl")], environment, log, f"flat timing of {name}")
    if not results.is_file():
        raise CannotRun(f"{name}: no results written (see {log})")

    # Check that every held budget came back with a reference of its own clock
    references = REFERENCE.findall(text)
    for clock, pin, arrival in references:
        print(f"  {clock} budgets from {pin} at {arrival}", flush=True)
    reissued = re.search(r"^flat_timing: \S+ reissued (\d+) port budgets$", text, re.MULTILINE)
    if sorted(clock for clock, _, _ in references) != edge_clocks:
        raise CannotRun(f"{name}: references for {[clock for clock, _, _ in references]}, expected {edge_clocks}")
    if not reissued or int(reissued.group(1)) != edge_count:
        raise CannotRun(f"{name}: {edge_count} port budgets held back but not all reissued (see {log})")

    for line in text.splitlines():
        if line.startswith("flat_timing:") and " worst " in line:
            print(f"  {line}", flush=True)
    print(f"  flat timing in {seconds:.0f} s", flush=True)
    found = {}
    for line in results.read_text().splitlines():
        check, region, worst, tns, count = line.split()
        found[(check, region)] = (float(worst), float(tns), int(count))
    for check in CHECKS:
        if (check, "all") not in found:
            raise CannotRun(f"{name}: no {check} paths were timed")
    return found


def run(args, tally):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not is_routed(args.stage):
        raise CannotRun(f"no routed database: stage {args.stage} is not routed")
    databases = {level: stage_file(level, args.stage, "odb") for level in LEVELS}
    missing = [str(path) for path in databases.values() if not path.is_file()]
    if missing:
        raise CannotRun(f"no routed database: {', '.join(missing)}")

    libraries = {corner: timing_libraries(corner, out) for corner in CORNERS}
    netlists = [write_netlist(level, databases[level], out) for level in LEVELS]
    figures = {level: own_figures(level) for level in LEVELS}
    for corner in CORNERS:
        spefs = {}
        for level in LEVELS:
            spefs[level], source = parasitics(level, args.stage, corner)
            print(f"flat_timing: {level} {corner} parasitics from {source}", flush=True)
        for mode in args.modes:
            sdc = constraints(mode, corner, libraries[corner], databases["rru_top"], spefs["rru_top"], out,
                              args.threads)
            found = session(mode, corner, libraries[corner], netlists, spefs, sdc, out, args.threads)
            for check in CHECKS:
                worst, tns, count = found[(check, "all")]
                tally.check(worst >= 0.0, f"{mode} {corner} {check}: flat worst {worst:.1f} ps, total negative"
                                          f" {tns:.1f} ps over {count} endpoints")

                # Compare the paths inside each level with that level's own sign-off figure
                for level, label, owner, regions in (("rru_link", "partition-internal", "the partition's", PARTITIONS),
                                                     ("rru_top", "top-internal", "the top's", ("top",))):
                    flat = min(((found[(check, region)][0], region) for region in regions if (check, region) in found),
                               default=None)
                    own = figures[level].get(f"{check}_slack_{mode}_{corner}_ns")
                    flat_text = f"{flat[0]:.1f} ps ({flat[1]})" if flat else "no path"
                    own_text = f"{own * 1e3:.1f} ps" if own is not None else "no figure yet"
                    print(f"info  {mode} {corner} {check} {label} {flat_text} against {owner} own sign-off {own_text}",
                          flush=True)
                if (check, "crossing") in found:
                    worst, tns, count = found[(check, "crossing")]
                    print(f"info  {mode} {corner} {check} between levels: worst {worst:.1f} ps, total negative"
                          f" {tns:.1f} ps over {count} endpoints", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Time rru_top flat with its partitions in every mode at SS and FF.")
    parser.add_argument("--stage", required=True, help="routed stage of both levels, such as 6_final")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--out", default=str(ROOT / "build/checks/flat_timing"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    tally = Tally()
    try:
        run(args, tally)
    except (CannotRun, subprocess.TimeoutExpired, OSError, ValueError) as error:
        tally.check(False, f"flat timing ran to its end ({error})")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
