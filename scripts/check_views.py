#!/usr/bin/env python3
"""Hand-off view ports against the RTL"""

import argparse
import fnmatch
import glob
import json
import os
import pathlib
import re
import statistics
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
MODES = ("func", "bist", "shift", "capture")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# SDC commands whose port objects must be inputs or outputs, and the path options that say which
INPUT_COMMANDS = {"set_input_delay", "set_driving_cell", "set_input_transition", "create_clock", "set_case_analysis"}
OUTPUT_COMMANDS = {"set_output_delay", "set_load"}
PATH_COMMANDS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
FROM_OPTIONS = {"-from", "-rise_from", "-fall_from"}
TO_OPTIONS = {"-to", "-rise_to", "-fall_to"}


def describe(port):
    direction, msb, lsb = port
    return f"{direction} {'scalar' if msb is None else f'[{msb}:{lsb}]'}"


def rtl_ports(level):
    """Top ports of the level, elaborated by yosys read_slang: {name: (direction, msb, lsb)}"""
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    cells = sorted(glob.glob(str(library / "asap7sc7p5t_*_RVT_TT_nldm_2*.lib*")))
    cells.append(str(library / "fakeregfile_128x64.lib"))
    package = ROOT / "rtl/rru_pkg.sv"
    sources = [str(package)] + sorted(str(path) for path in (ROOT / "rtl").glob("*.sv") if path != package)

    with tempfile.TemporaryDirectory() as work:
        netlist = pathlib.Path(work) / f"{level}.json"
        script = (f"read_liberty -lib {' '.join(cells)}; "
                  f"read_slang -D SYNTHESIS --top {level} {' '.join(sources)}; "
                  f"select -module {level}; write_json -selected {netlist}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not netlist.is_file():
            sys.exit(f"check_views: yosys could not elaborate {level}:\n{result.stdout}{result.stderr}")
        module = json.loads(netlist.read_text())["modules"][level]

    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = (port["direction"], None, None)
        elif port.get("upto"):
            ports[name] = (port["direction"], offset, offset + width - 1)
        else:
            ports[name] = (port["direction"], offset + width - 1, offset)
    return ports


def from_bits(bits, problems, view):
    """Ports from bit names such as data[3]: {name: (direction, msb, lsb)}, buses taken as descending"""
    groups = {}
    for bit, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        groups.setdefault(name, {})[index] = direction
    ports = {}
    for name, members in groups.items():
        directions = set(members.values())
        if len(directions) > 1:
            problems.append(f"{view}: {name} has bits of directions {sorted(directions)}")
        direction = sorted(directions)[0]
        indices = [index for index in members if index is not None]
        if None in members and indices:
            problems.append(f"{view}: {name} is both a scalar and a bus")
        if not indices:
            ports[name] = (direction, None, None)
            continue
        if len(indices) != max(indices) - min(indices) + 1:
            problems.append(f"{view}: {name} lacks bits between {min(indices)} and {max(indices)}")
        ports[name] = (direction, max(indices), min(indices))
    return ports


def compare(view, found, rtl, problems):
    for name in sorted(rtl.keys() | found.keys()):
        if name not in found:
            problems.append(f"{view}: {name} ({describe(rtl[name])}) is missing")
        elif name not in rtl:
            problems.append(f"{view}: {name} ({describe(found[name])}) is not a port of the RTL")
        elif found[name] != rtl[name]:
            problems.append(f"{view}: {name} is {describe(found[name])}, the RTL has {describe(rtl[name])}")


def lef_ports(path, level, problems):
    view = path.name
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        problems.append(f"{view}: no MACRO {level}")
        return {}
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    print(f"check_views: {view}: MACRO {level}, {size.group(1)} x {size.group(2)} um" if size
          else f"check_views: {view}: MACRO {level} without SIZE", flush=True)

    bits = {}
    supplies = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        use = use.group(1) if use else "SIGNAL"
        if not re.search(r"^\s*(RECT|POLYGON)\b", body, re.M):
            problems.append(f"{view}: pin {name} has no shape")
        if use in ("POWER", "GROUND"):
            supplies[name] = use
            continue
        bits[name] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(
            direction.group(1) if direction else "", "none")

    # Check the supply pins
    for name, use in SUPPLIES.items():
        if supplies.get(name) != use:
            problems.append(f"{view}: no {name} pin with USE {use}")
    for name in supplies.keys() - SUPPLIES.keys():
        problems.append(f"{view}: supply pin {name} is not one of {sorted(SUPPLIES)}")
    return from_bits(bits, problems, view)


def liberty_groups(text):
    """Groups of a Liberty file as (kind, name, attributes, children), read one statement a line"""
    root = ("file", "", {}, [])
    stack = [root]
    for line in text.splitlines():
        opening = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        simple = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$', line)
        complex_attribute = re.match(r'\s*(\w+)\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if opening:
            group = (opening.group(1), opening.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif simple or complex_attribute:
            attribute = simple or complex_attribute
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        for _ in range(line.count("}")):
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def record_delays(timings, delays):
    """The first clock-to-output figure of each edge-triggered arc"""
    for timing in timings:
        if timing[0] != "timing" or not timing[2].get("timing_type", "").endswith("_edge"):
            continue
        for table in timing[3]:
            if table[0] == "cell_rise" and "values" in table[2]:
                delays.append(float(table[2]["values"].split(",")[0]))


def liberty_ports(path, level, corner, problems, delays):
    view = path.name
    try:
        root = liberty_groups(path.read_text())
    except ValueError as error:
        problems.append(f"{view}: cannot be read ({error})")
        return {}
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        problems.append(f"{view}: {len(libraries)} library groups")
        return {}
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == level]
    if len(cells) != 1:
        problems.append(f"{view}: no cell {level}")
        return {}

    # Check the corner that the library states
    voltage, temperature = CORNERS[corner]
    stated = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
    if stated != (voltage, temperature):
        problems.append(f"{view}: library is at {stated[0]} V and {stated[1]} C, the {corner} corner at "
                        f"{voltage} V and {temperature} C")

    # Collect pins and buses. The view lists VDD and VSS as plain pins, which are left out.
    ports = {}
    for kind, name, attributes, children in cells[0][3]:
        direction = attributes.get("direction", "none")
        if kind == "pin" and name not in SUPPLIES:
            ports[name] = (direction, None, None)
            record_delays(children, delays)
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type", ""))
            if bus_type is None:
                problems.append(f"{view}: bus {name} has no type")
                continue
            msb, lsb = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            ports[name] = (direction, msb, lsb)
            members = [child for child in children if child[0] == "pin"]
            expected = {f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)}
            if {child[1] for child in members} != expected or int(bus_type["bit_width"]) != len(expected):
                problems.append(f"{view}: bus {name} [{msb}:{lsb}] does not hold exactly its bits")
            for child in members:
                if child[2].get("direction", direction) != direction:
                    problems.append(f"{view}: {child[1]} is {child[2]['direction']}, its bus {direction}")
                record_delays(child[3], delays)
    return ports


def verilog_ports(path, level, problems):
    """Ports and instance names of the level's module in a netlist"""
    view = path.name
    text = path.read_text()
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        problems.append(f"{view}: no module {level}")
        return {}, set()
    defined = re.findall(r"^module (\S+)", text, re.M)
    print(f"check_views: {view}: modules {', '.join(defined)}", flush=True)

    header = {name.strip().lstrip("\\") for name in module.group(1).split(",") if name.strip()}
    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for match in re.finditer(declaration, module.group(2), re.M):
        direction, msb, lsb = match.group(1), match.group(2), match.group(3)
        for name in match.group(4).split(","):
            name = name.strip().lstrip("\\")
            ports[name] = (direction, None, None) if msb is None else (direction, int(msb), int(lsb))
    if header != set(ports):
        problems.append(f"{view}: the module header and the declarations differ in "
                        f"{', '.join(sorted(header ^ set(ports)))}")

    # Collect the instance names, for the SDC's references
    instance = r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\("
    instances = {name.lstrip("\\") for name in re.findall(instance, module.group(2), re.M)}
    return ports, instances


def sdc_ports(path, rtl, instances, problems):
    """Check every port and instance that an SDC names, and that it names every port bit"""
    view = path.name
    rtl_bits = {}
    for name, (direction, msb, lsb) in rtl.items():
        if msb is None:
            rtl_bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                rtl_bits[f"{name}[{index}]"] = direction
    named = set()
    references = 0
    text = path.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]

        # Ports, with the option in front of each reference
        for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", line):
            options = re.findall(r"\s(-\w+)", line[:match.start()])
            option = options[-1] if options else ""
            need = None
            if command in INPUT_COMMANDS or (command in PATH_COMMANDS and option in FROM_OPTIONS):
                need = "input"
            elif command in OUTPUT_COMMANDS or (command in PATH_COMMANDS and option in TO_OPTIONS):
                need = "output"
            for pattern in match.group(1).strip("{}").split():
                if pattern in rtl_bits:
                    bits = [pattern]
                else:
                    # Match * and ? as wildcards and brackets as bus indices, as the timer does
                    wildcard = "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)
                    bits = [bit for bit in rtl_bits if fnmatch.fnmatchcase(bit, wildcard)]
                if not bits:
                    problems.append(f"{view} line {number}: {command} names {pattern}, which is no RTL port")
                for bit in bits:
                    named.add(bit)
                    if need and rtl_bits[bit] != need:
                        problems.append(f"{view} line {number}: {command} {option} takes {bit} as an {need}, "
                                        f"the RTL has an {rtl_bits[bit]}")

        # Instances behind pins and cells
        for match in re.finditer(r"\[get_(pins|cells)\s+(\{[^}]*\}|[^\]\s]+)\s*\]", line):
            for name in match.group(2).strip("{}").split():
                references += 1
                owner = name.rsplit("/", 1)[0] if match.group(1) == "pins" else name
                if owner not in instances:
                    problems.append(f"{view} line {number}: {command} names {name}, whose instance "
                                    "is not in the netlist")

    unnamed = sorted(set(rtl_bits) - named)
    if unnamed:
        shown = ", ".join(unnamed[:8]) + (f" and {len(unnamed) - 8} more" if len(unnamed) > 8 else "")
        problems.append(f"{view}: never names {shown}")
    return len(named), references


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of a level's hand-off views with its RTL.")
    parser.add_argument("level", choices=["rru_link", "rru_top"])
    parser.add_argument("folder", help="the level's hand-off folder")
    args = parser.parse_args()
    level = args.level
    folder = pathlib.Path(args.folder)

    print(f"check_views: {level}: RTL ports from yosys read_slang", flush=True)
    rtl = rtl_ports(level)
    bits = sum(1 if msb is None else abs(msb - lsb) + 1 for _, msb, lsb in rtl.values())
    print(f"check_views: {level}: {len(rtl)} ports, {bits} bits", flush=True)

    # Refuse a missing view
    problems = []
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    expected += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in expected if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    for name in missing:
        problems.append(f"{name}: missing or empty")

    def judge(view, found, before):
        if found is not None:
            compare(view, found, rtl, problems)
        status = "pass" if len(problems) == before else "FAIL"
        print(f"{status}  {view}", flush=True)

    # Compare the layout views
    if f"{level}.lef" not in missing:
        before = len(problems)
        judge(f"{level}.lef", lef_ports(folder / f"{level}.lef", level, problems), before)
    instances = set()
    if f"{level}.v" not in missing:
        before = len(problems)
        netlist, instances = verilog_ports(folder / f"{level}.v", level, problems)
        judge(f"{level}.v", netlist, before)

    # Compare the timing views, and check that their delays fall from the slow corner to the fast
    medians = {}
    for corner in CORNERS:
        view = f"{level}_{corner}.lib"
        if view in missing:
            continue
        before = len(problems)
        delays = []
        found = liberty_ports(folder / view, level, corner, problems, delays)
        if delays:
            medians[corner] = statistics.median(delays)
        else:
            problems.append(f"{view}: no clock-to-output arc")
        judge(view, found, before)
    if len(medians) == len(CORNERS):
        print("check_views: median clock-to-output " +
              ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in medians.items()), flush=True)
        if not medians["slow"] > medians["typical"] > medians["fast"]:
            problems.append("Liberty views: clock-to-output does not fall from slow to typical to fast")

    # Check the parasitics' design name
    for corner in CORNERS:
        view = f"{level}_{corner}.spef"
        if view in missing:
            continue
        before = len(problems)
        with open(folder / view) as handle:
            head = handle.read(4096)
        if not re.search(rf'^\*DESIGN "{re.escape(level)}"', head, re.M):
            problems.append(f"{view}: no *DESIGN \"{level}\" in its header")
        judge(view, None, before)

    # Check each mode's port references, and its instance references against the netlist
    for mode in MODES:
        view = f"{level}_{mode}.sdc"
        if view in missing:
            continue
        before = len(problems)
        bits, references = sdc_ports(folder / view, rtl, instances, problems)
        print(f"{'pass' if len(problems) == before else 'FAIL'}  {view} ({bits} port bits, "
              f"{references} pin and cell references)", flush=True)

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_views: {level}: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} in {folder}")
        sys.exit(1)
    print(f"check_views: {level}: every view in {folder} matches the RTL")


if __name__ == "__main__":
    main()
