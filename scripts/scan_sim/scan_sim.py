#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import json
import math
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PERIOD_NS = 10
HALF_NS = PERIOD_NS / 2
CHAINS = 16

# Clocks of each level in shift, with their rising edge within the period
LEVELS = {
    "link": {
        "module": "rru_link",
        "clocks": {"clk": 0},
        "block_clocks": {},
    },
    "top": {
        "module": "rru_top",
        "clocks": {"scan_clk_top": 0, "scan_clk_l0": 2, "scan_clk_l1": 4, "scan_clk_l2": 6, "scan_clk_l3": 8},
        "block_clocks": {"u_link0": "scan_clk_l0", "u_link1": "scan_clk_l1", "u_link2": "scan_clk_l2", "u_link3": "scan_clk_l3"},
    },
}
OWN_CLOCK = {"link": "clk", "top": "scan_clk_top"}
TOP_ORDER = ["u_link0", "u_link1", "u_link2", "u_link3"]
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "ring_rst_n")
MACRO_MODELS = {
    "fakeregfile_128x64": [ROOT / "tb/models/rru_fault_pkg.sv", ROOT / "tb/models/fakeregfile_128x64.sv"],
}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+([\w$]+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
SCAN_FLOP = re.compile(r"^SDFHx")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SCAN_IN_BIT = re.compile(r"scan_in\[(\d+)\]")
SCAN_IN_ASSIGN = re.compile(r"assign\s+[^;]*=[^;]*\bscan_in\b[^;]*;")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF)")
BUFFER_CELL = re.compile(r"^(BUFx|HB\dx)")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {name}{': ' + detail if detail else ''}", flush=True)


def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.strip().replace("\\", "")


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in MODULE.finditer(text):
            name, _, body = match.groups()
            ports = []
            for direction, msb, lsb, names in PORT.findall(body):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for port in names.split(","):
                    ports.append((direction, port.strip(), width))
            instances = []
            raw = {}
            for cell, instance, pins in INSTANCE.findall(body):
                if cell in ("module", "assign", "input", "output", "inout", "wire"):
                    continue
                instances.append((cell, plain_name(instance), pins.strip()))
                raw[plain_name(instance)] = instance
            modules[name] = {"ports": ports, "instances": instances, "body": body, "raw": raw}
    return modules


def liberty_files(flavours):
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in sorted(flavours):
        vt = FLAVOURS[flavour]
        for group in LIBERTY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"error: no {group} {vt} Liberty in {directory}")
            files.append(found[0])
    return files


def clock_gate_model(name):
    return f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def lockup_model(name, open_when_low):
    level = "!CLK" if open_when_low else "CLK"
    return f"""module {name} (input CLK, input D, output reg Q);
  always @(CLK or D)
    if ({level}) Q = D;
endmodule
"""


def write_cell_models(cells, out_dir, connected):
    """Write models of the used cells: Liberty functions through Yosys, clock gates and latches by hand."""
    models = []
    from_liberty = set()
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            models.append(clock_gate_model(cell))
        elif cell.startswith("DLL"):
            models.append(lockup_model(cell, True))
        elif cell.startswith("DHL"):
            models.append(lockup_model(cell, False))
        else:
            from_liberty.add(cell)
    flavours = set()
    for cell in from_liberty:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            raise SystemExit(f"error: cell {cell} is not an ASAP7 standard cell")
        flavours.add(match.group(1))
    lib_dir = out_dir / "liberty"
    lib_dir.mkdir(exist_ok=True)
    read_commands = []
    for path in liberty_files(flavours):
        target = lib_dir / path.name.replace(".gz", "")
        if not target.exists():
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as source, open(target, "w") as copy:
                copy.write(source.read())
        read_commands.append(f"read_liberty -ignore_miss_func {target}")
    generated = out_dir / "liberty_cells.v"
    script = "; ".join(read_commands + [f"write_verilog -noattr {generated}"])
    run(["yosys", "-q", "-p", script], out_dir / "yosys.log")
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule\s*$", generated.read_text(), re.M | re.S):
        found[match.group(1)] = match.group(0)
    for cell in sorted(from_liberty):
        if cell in found:
            models.append(found[cell])
        elif cell not in connected:
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            raise SystemExit(f"error: no Liberty function for connected cell {cell}")
    path = out_dir / "cell_models.v"
    path.write_text("\n".join(models))
    return path


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-30:]
        print("\n".join(tail))
        raise SystemExit(f"error: {' '.join(str(part) for part in command[:2])} failed, see {log}")


def write_testbench(path, setup, ports, cycles, seed, first_phase, last_phase, probes, probe_phase):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  logic [{CHAINS - 1}:0] pattern [0:{cycles}];")
    lines.append(f"  logic [{CHAINS - 1}:0] seen [0:{cycles}];")
    if probes:
        lines.append(f"  logic [{len(probes) - 1}:0] probed [0:{cycles}];")
    lines.append("  integer dump, unused;")
    lines.append("")
    lines.append(f"  {setup['module']} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  // hold the inputs, test mode and shift on")
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction != "input" or name in setup["clocks"] or name == "scan_in":
            continue
        value = "1'b1" if name in HELD_HIGH else "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    unused = $urandom({seed});")
    lines.append(f"    for (int fill = 0; fill <= {cycles}; fill++) pattern[fill] = {CHAINS}'($urandom);")
    lines.append("    scan_in = pattern[0];")
    lines.append("  end")
    lines.append("")
    lines.append("  // run the shift clocks, first rising edge one period in")
    for clock, phase in setup["clocks"].items():
        lines.append("  initial begin")
        lines.append(f"    {clock} = 1'b0;")
        lines.append(f"    #({PERIOD_NS + phase});")
        lines.append(f"    forever begin {clock} = 1'b1; #{PERIOD_NS // 2}; {clock} = 1'b0; #{PERIOD_NS // 2}; end")
        lines.append("  end")
    lines.append("")
    lines.append("  // drive each bit just after the first segment's edge, for its next edge")
    lines.append("  initial begin")
    lines.append(f"    #({first_phase} + 1);")
    lines.append(f"    for (int drive = 1; drive <= {cycles}; drive++) begin")
    lines.append("      scan_in = pattern[drive];")
    lines.append(f"      #{PERIOD_NS};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // strobe the outputs just before the last segment's lockup latches open")
    lines.append("  initial begin")
    lines.append(f"    #({PERIOD_NS} + {last_phase} + {HALF_NS} - 0.5);")
    lines.append(f"    for (int strobe = 1; strobe <= {cycles}; strobe++) begin")
    lines.append("      seen[strobe] = scan_out;")
    lines.append(f"      #{PERIOD_NS};")
    lines.append("    end")
    lines.append('    dump = $fopen("shift.txt", "w");')
    lines.append(f"    for (int row = 1; row <= {cycles}; row++)")
    lines.append('      $fdisplay(dump, "%0d %h %h", row, pattern[row], seen[row]);')
    lines.append("    $fclose(dump);")
    lines.append(f"    #{PERIOD_NS};")
    lines.append("    $finish;")
    lines.append("  end")
    if probes:
        lines.append("")
        lines.append("  // sample the flops on either side of each hop between tester cycles")
        lines.append("  initial begin")
        lines.append(f"    #({PERIOD_NS} + {probe_phase});")
        lines.append(f"    for (int sample = 1; sample <= {cycles}; sample++) begin")
        lines.append(f"      probed[sample] = {{{', '.join(probes)}}};")
        lines.append(f"      #{PERIOD_NS};")
        lines.append("    end")
        lines.append('    dump = $fopen("probes.txt", "w");')
        lines.append(f"    for (int row = 1; row <= {cycles}; row++)")
        lines.append('      $fdisplay(dump, "%0d %b", row, probed[row]);')
        lines.append("    $fclose(dump);")
        lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def best_delay(sent, seen, cycles):
    """Return the delay and inversion that explain the most of a chain's output."""
    best = (0, None, False)
    for delay in range(1, cycles - 8):
        for inverted in (False, True):
            compared = range(delay + 1, cycles + 1)
            hits = sum(seen[n] == (sent[n - delay] ^ inverted) for n in compared)
            if hits == len(compared) and hits > best[0]:
                best = (hits, delay, inverted)
    return best[1], best[2]


def next_edge(after, phase):
    """Return the first time later than after at which an edge of this phase comes."""
    time = phase + PERIOD_NS * math.floor((after - phase) / PERIOD_NS)
    while time <= after:
        time += PERIOD_NS
    return time


def chain_timeline(segments):
    """Follow one bit through a chain's segments, each a run of flops on one clock phase that
    ends in a lockup latch open while that clock is low. Return the times at which each segment's
    first and last flop take the bit and the time at which the chain's last latch passes it on."""
    marks = []
    time = None
    for _, count, phase in segments:
        first = PERIOD_NS + phase if time is None else next_edge(time, phase)
        last = first + PERIOD_NS * (count - 1)
        time = next_edge(last, phase + HALF_NS)
        marks.append((first, last))
    return marks, time


def cycle_of(time, boundary):
    return math.floor((time - boundary) / PERIOD_NS)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="chain description written by the stitching")
    parser.add_argument("--link-netlist", help="partition netlist, for the top")
    parser.add_argument("--link-chains", help="partition chain description, for the top")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--margin", type=int, default=100, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    results = Results()
    setup = dict(LEVELS[args.level])

    # Read the netlists and chain descriptions
    netlists = [args.netlist]
    descriptions = {setup["module"]: json.loads(Path(args.chains).read_text())}
    if args.level == "top":
        if not args.link_netlist or not args.link_chains:
            raise SystemExit("error: the top needs --link-netlist and --link-chains")
        netlists.append(args.link_netlist)
        descriptions["rru_link"] = json.loads(Path(args.link_chains).read_text())
    print(f"scan_sim: reading {', '.join(netlists)}", flush=True)
    modules = read_modules(netlists)
    for name in descriptions:
        if name not in modules:
            raise SystemExit(f"error: module {name} not found in the netlists")
    port_names = {name for _, name, _ in modules[setup["module"]]["ports"]}

    # Give a partition's further test clocks the waveform of its scan clock
    if args.level == "link":
        extra = [clock for clock in descriptions["rru_link"].get("test_clocks", []) if clock not in setup["clocks"]]
        for clock in extra:
            if clock not in port_names:
                raise SystemExit(f"error: test clock {clock} is not a port")
            print(f"scan_sim: driving {clock} like clk, since flops hang on it in test mode", flush=True)
        setup["clocks"] = {**setup["clocks"], **{clock: 0 for clock in extra}}

    # Compare each level's flops with its chains
    for name, description in descriptions.items():
        instances = modules[name]["instances"]
        flops = {instance for cell, instance, _ in instances if SCAN_FLOP.match(cell)}
        plain = sorted(f"{instance} ({cell})" for cell, instance, _ in instances
                       if PLAIN_REGISTER.match(cell) and not SCAN_FLOP.match(cell) and not instance.startswith("scan_lockup_"))
        results.check(f"{name} registers", not plain,
                      f"{len(flops)} scan flops" if not plain else f"{len(plain)} without scan, first {plain[0]}")
        chained = [plain_name(flop) for chain in description["chains"] for flop in chain["flops"]]
        lengths = [chain["length"] for chain in description["chains"]]
        listed = set(chained)
        complete = (len(chained) == len(listed) and listed == flops and len(lengths) == CHAINS
                    and max(lengths) - min(lengths) <= 1
                    and all(chain["length"] == len(chain["flops"]) for chain in description["chains"]))
        detail = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)}"
        if listed != flops:
            detail += f", {len(flops - listed)} flops in no chain, {len(listed - flops)} listed flops not in the netlist"
        results.check(f"{name} chain description", complete, detail)

    # Check that each scan input of a partition reaches one SI pin and nothing else, through
    # buffers only, which the top's constraints rely on to cut these hops from the core clock
    if "rru_link" in modules:
        module = modules["rru_link"]
        loads = {}
        pins_of = {instance: pins for _, instance, pins in module["instances"]}
        for cell, instance, pins in module["instances"]:
            for pin, net in PIN.findall(pins):
                if pin not in ("Y", "Q", "QN"):
                    loads.setdefault(net.strip(), []).append((cell, instance, pin))
        wrong = {}
        for index in range(CHAINS):
            net = f"scan_in[{index}]"
            path = []
            while True:
                found = loads.get(net, [])
                if len(found) == 1 and BUFFER_CELL.match(found[0][0]) and found[0][2] == "A":
                    cell, instance, _ = found[0]
                    path.append(instance)
                    outputs = [out for pin, out in PIN.findall(pins_of[instance])
                               if pin == "Y"]
                    net = outputs[0].strip() if outputs else ""
                    continue
                break
            if len(found) != 1 or found[0][2] != "SI":
                wrong[index] = [f"{instance}/{pin}" for _, instance, pin in found] or ["nothing"]
        assigned = SCAN_IN_ASSIGN.findall(module["body"])
        detail = "each reaches one SI pin" if not wrong and not assigned else \
            f"{len(wrong)} wrong, first scan_in[{min(wrong)}] -> {wrong[min(wrong)]}" if wrong else \
            f"read by an assign: {assigned[0]}"
        results.check("rru_link scan inputs", not wrong and not assigned, detail)

    # Check that each scan output of the last partition reaches one SI pin of the top and nothing
    # else, through buffers only, which the top's constraints rely on to cut these hops from the core clock
    if args.level == "top":
        module = modules[setup["module"]]
        loads = {}
        pins_of = {instance: pins for _, instance, pins in module["instances"]}
        for cell, instance, pins in module["instances"]:
            for pin, net in PIN.findall(pins):
                if pin not in ("Y", "Q", "QN") and not (cell == "rru_link" and pin == "scan_out"):
                    loads.setdefault(net.strip(), []).append((cell, instance, pin))
        last = TOP_ORDER[-1]
        match = re.search(r"\.scan_out\s*\(\s*\{([^{}]*)\}\s*\)", pins_of.get(last, ""))
        nets = [net.strip() for net in match.group(1).split(",")][::-1] if match else []
        wrong = {}
        for index, net in enumerate(nets):
            while True:
                found = loads.get(net, [])
                if len(found) == 1 and BUFFER_CELL.match(found[0][0]) and found[0][2] == "A":
                    outputs = [out for pin, out in PIN.findall(pins_of[found[0][1]]) if pin == "Y"]
                    net = outputs[0].strip() if outputs else ""
                    continue
                break
            if len(found) != 1 or found[0][2] != "SI":
                wrong[index] = [f"{instance}/{pin}" for _, instance, pin in found] or ["nothing"]
        detail = f"each of {len(nets)} reaches one SI pin" if len(nets) == CHAINS and not wrong else \
            f"{len(nets)} scan outputs of {last} found" if len(nets) != CHAINS else \
            f"{len(wrong)} wrong, first {last}/scan_out[{min(wrong)}] -> {wrong[min(wrong)]}"
        results.check(f"{last} scan outputs", len(nets) == CHAINS and not wrong, detail)

    # Check the order: u_link0 to u_link3 ahead of the top's own segment, which ends at scan_out
    own_chains = sorted(descriptions[setup["module"]]["chains"], key=lambda entry: entry["index"])
    if args.level == "top":
        wrong = [chain for chain in own_chains
                 if chain.get("before") != TOP_ORDER or chain.get("then") != []
                 or chain.get("exit") != f"scan_out[{chain['index']}]" or chain.get("scan_out") != chain.get("exit")]
        detail = f"every chain runs from scan_in through {', '.join(TOP_ORDER)} and the top's own segment to scan_out"
        if wrong:
            first = wrong[0]
            detail = (f"{len(wrong)} chains in another order, first chain {first['index']}: before {first.get('before')}, "
                      f"exit {first.get('exit')}, then {first.get('then')}")
        results.check("rru_top chain order", not wrong, detail)

    # Lay out each chain's segments in the order of the description, with their clock phases
    clocks = setup["clocks"]
    link_chains = {}
    if "rru_link" in descriptions:
        link_chains = {entry["index"]: entry for entry in descriptions["rru_link"]["chains"]}
    plans = []
    for chain in own_chains:
        segments = []
        for block in chain.get("before", []) + [None] + chain.get("then", []):
            if block is None:
                segments.append((setup["module"], chain, clocks[OWN_CLOCK[args.level]]))
            elif block in setup["block_clocks"] and chain["index"] in link_chains:
                segments.append((block, link_chains[chain["index"]], clocks[setup["block_clocks"][block]]))
            else:
                raise SystemExit(f"error: chain {chain['index']} runs through {block}, which has no clock or chain here")
        plans.append((chain["index"], segments))
    first_phases = {segments[0][2] for _, segments in plans}
    last_phases = {segments[-1][2] for _, segments in plans}
    if len(first_phases) != 1 or len(last_phases) != 1:
        raise SystemExit("error: the chains do not all start and end on the same scan clocks")
    first_phase = first_phases.pop()
    last_phase = last_phases.pop()

    # Work out the shift cycles from scan_in to scan_out. The testbench strobes just before the
    # last latch opens, and the tester at that latch's clock falling edge, where the output
    # budget puts it. Tester cycles start just after the top's edge when the top is pulsed last,
    # and just before it when the top is pulsed first.
    strobe_offset = last_phase + HALF_NS - 0.5
    orders = {}
    if args.level == "top":
        orders = {"top last": clocks["scan_clk_top"] + 1, "top first": clocks["scan_clk_top"] - 1}

    def row_of(time):
        return math.floor((time - strobe_offset) / PERIOD_NS) + 1

    # Sample the flops at each hop half a nanosecond into every tester cycle with the top last
    probe_phase = orders["top last"] + 0.5 if orders else None

    def probe(block, flop):
        module = modules[setup["module"] if block == setup["module"] else "rru_link"]
        raw = module["raw"].get(plain_name(flop))
        if raw is None:
            raise SystemExit(f"error: flop {flop} of the chain description is not in the netlist of {block}")
        raw = raw + " " if raw.startswith("\\") else raw
        return f"dut.{raw}.QN" if block == setup["module"] else f"dut.{block}.{raw}.QN"

    chains = []
    hops = []
    probes = []
    for k, segments in plans:
        marks, exit_time = chain_timeline([(block, entry["length"], phase) for block, entry, phase in segments])
        flops = sum(entry["length"] for _, entry, _ in segments)
        tester_strobe = next_edge(exit_time, last_phase + HALF_NS)
        seen_by_tester = {name: cycle_of(tester_strobe, boundary) - cycle_of(marks[0][0], boundary)
                          for name, boundary in orders.items()}
        chains.append((k, flops, row_of(exit_time) - 1, seen_by_tester))
        for (source, source_entry, _), (target, target_entry, _), source_mark, target_mark in zip(
                segments, segments[1:], marks, marks[1:]):
            lags = {name: cycle_of(target_mark[0], boundary) - cycle_of(source_mark[1], boundary)
                    for name, boundary in orders.items()}
            hops.append((f"{source} -> {target}", k, lags, len(probes)))
            probes += [probe(source, source_entry["flops"][-1]), probe(target, target_entry["flops"][0])]
    for name in orders:
        lengths = sorted({seen[name] - flops for _, flops, _, seen in chains})
        print(f"scan_sim: with the {name}, the tester sees each chain {' or '.join(map(str, lengths))} "
              f"longer than its flop count", flush=True)
    if orders:
        differing = [str(k) for k, _, length, seen in chains if any(value != length for value in seen.values())]
        detail = "the simulation counts the shift cycles that the tester sees in either order"
        if differing:
            detail = f"the simulation counts other shift cycles than the tester in chains {', '.join(differing)}"
        results.check("tester view", not differing, detail)
    longest = max(delay for _, _, delay, _ in chains)
    cycles = longest + args.margin

    # Build the simulation
    used = {}
    connected = set()
    for name, module in modules.items():
        for cell, _, pins in module["instances"]:
            if cell in modules:
                continue
            used[cell] = used.get(cell, 0) + 1
            if pins:
                connected.add(cell)
    extra_sources = []
    for macro, sources in MACRO_MODELS.items():
        if macro in used:
            del used[macro]
            extra_sources += [str(source) for source in sources]
    print(f"scan_sim: {sum(used.values())} cells of {len(used)} kinds, writing models", flush=True)
    models = write_cell_models(used, out_dir, connected)
    bench = out_dir / "scan_tb.sv"
    write_testbench(bench, setup, modules[setup["module"]]["ports"], cycles, args.seed, first_phase, last_phase,
                    probes, probe_phase)
    # Build without assertions, because the macro model's checks of the read order fire on the
    # random data that shift puts on the macros' inputs
    print(f"scan_sim: building with Verilator ({args.jobs} jobs)", flush=True)
    run(["verilator", "--binary", "--timing", "--no-assert", "-O1", "--x-initial", "unique", "--x-assign", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
         "--timescale", "1ns/1ps", "--top-module", "scan_tb", "-j", str(args.jobs),
         "-Mdir", str(out_dir / "obj"), str(bench), str(models), *extra_sources, *netlists],
        out_dir / "build.log")
    print(f"scan_sim: shifting {cycles} cycles through {CHAINS} chains of up to {longest} cycles", flush=True)
    run([str(out_dir / "obj" / "Vscan_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        out_dir / "run.log", cwd=out_dir)

    # Check every chain's output against its input, delayed by its shift cycles
    sent = {k: [False] * (cycles + 1) for k in range(CHAINS)}
    seen = {k: [False] * (cycles + 1) for k in range(CHAINS)}
    rows = [row.split() for row in (out_dir / "shift.txt").read_text().split("\n") if row]
    if len(rows) != cycles:
        raise SystemExit(f"error: shift.txt holds {len(rows)} rows, not {cycles}")
    for cycle, pattern, output in rows:
        for k in range(CHAINS):
            sent[k][int(cycle)] = bool(int(pattern, 16) >> k & 1)
            seen[k][int(cycle)] = bool(int(output, 16) >> k & 1)
    for k, flops, length, seen_by_tester in chains:
        inverted = flops % 2 == 1
        ok = all(seen[k][n] == (sent[k][n - length] ^ inverted) for n in range(length + 1, cycles + 1))
        detail = f"{flops} flops{', inverting' if inverted else ''}, {length} shift cycles"
        if seen_by_tester:
            detail += f" ({', '.join(f'{cycles_seen} with the {name}' for name, cycles_seen in seen_by_tester.items())})"
        detail += f", {cycles - length} bits compared"
        if not ok:
            delay, seen_inverted = best_delay(sent[k], seen[k], cycles)
            if delay is None:
                detail += ", output follows no delayed copy of the input"
            else:
                detail += f", output is the input delayed by {delay}{' and inverted' if seen_inverted else ''}"
        results.check(f"chain {k}", ok, detail)

    # Check that each hop between segments moves a bit by the expected number of places in a
    # tester cycle with the top last, by comparing the flops on either side of it
    probed = [row.split() for row in (out_dir / "probes.txt").read_text().split("\n") if row] if probes else []
    if probes and (len(probed) != cycles or any(len(bits) != len(probes) for _, bits in probed)):
        raise SystemExit(f"error: probes.txt does not hold {cycles} rows of {len(probes)} bits")
    values = [[bits[index] == "1" for _, bits in probed] for index in range(len(probes))]
    for label in dict.fromkeys(hop[0] for hop in hops):
        group = [hop for hop in hops if hop[0] == label]
        wrong = []
        for _, k, lags, index in group:
            lag = lags["top last"]
            source, target = values[index], values[index + 1]
            if not all(target[n] != source[n - lag] for n in range(lag + 1, cycles)):
                wrong.append(k)
        detail = f"{len(group)} chains, places moved in a cycle: " + ", ".join(
            f"{' or '.join(map(str, sorted({hop[2][name] for hop in group})))} with the {name}" for name in orders)
        if wrong:
            detail += f", wrong in chains {', '.join(map(str, wrong))}"
        results.check(f"hop {label}", not wrong, detail)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
