#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent  # a folder of links keeps its own root
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
BENCH = ROOT / "scripts/scan_shift_tb.sv"
DELAYED_FLOPS = ROOT / "scripts/scan_shift_cells.v"
NETLIST_SCRIPT = ROOT / "scripts/scan_shift_netlist.tcl"
SRAM_MODEL = ROOT / "tb/models/fakeram7_64x256.sv"
TOP_RTL = ROOT / "rtl/vsc_top.sv"
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4"]

SHIFT_CLOCK = {"vsc_vault": "ck_cmd", "vsc_top": "sck"}
MACROS = {"vsc_vault": set(), "vsc_top": {"vsc_vault", "fakeram7_64x256"}}
SCAN_PORTS = {"scan_mode", "scan_en", "scan_in", "scan_out"}
SEARCH_MARGIN = 64      # cycles searched beyond the longest chain of the stitch report
CHECKED_BITS = 256      # pattern bits that every chain must return at least


class Failure(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item
        self.detail = detail


def require(path, item):
    if not Path(path).is_file():
        raise Failure(item, f"{path} is missing")


def run(command, log, item, timeout, env=None):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                    timeout=timeout)
        except FileNotFoundError:
            raise Failure(item, f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise Failure(item, f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise Failure(item, f"{command[0]} exited with {result.returncode} (log {log})")
    return time.monotonic() - start


# NETLISTS
def write_netlist(database, netlist, timeout):
    require(database, "database")
    env = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    if netlist.exists():
        netlist.unlink()
    seconds = run(OPENROAD + [str(NETLIST_SCRIPT)], netlist.with_suffix(".log"), "netlist", timeout, env)
    require(netlist, "netlist")
    return seconds


def module_names(path):
    return set(re.findall(r"^module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))


# Every ASAP7 cell takes the RVT model of its function, since the kit has Verilog for RVT only. Scan flops take the
# delayed wrappers. Anything else must be a macro that the level instantiates.
def map_cells(raw, mapped, known, macros):
    counts = {"scan flops": 0, "cells": 0}
    unknown = set()

    def rename(match):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            return match.group(0)
        counts["cells"] += 1
        asap7 = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|SL|R)", cell)
        if asap7:
            base = asap7.group(1)
            model = f"{base}_delayed" if re.fullmatch(r"SDF[HL]x\d", base) else f"{base}_ASAP7_75t_R"
            if model.endswith("_delayed"):
                counts["scan flops"] += 1
        elif cell in macros:
            model = cell
            counts[cell] = counts.get(cell, 0) + 1
        else:
            model = cell
        if model not in known:
            unknown.add(cell)
        return f" {model} "

    text = Path(raw).read_text()
    text = re.sub(r"^ (\w+) (?=[\\A-Za-z_])", rename, text, flags=re.M)
    if unknown:
        raise Failure("models", f"no simulation model for {', '.join(sorted(unknown))}")
    Path(mapped).write_text(text)
    return counts


def ports_of(netlist, module):
    text = Path(netlist).read_text()
    header = re.search(rf"^module {module}\s*\((.*?)\);(.*?)^ \w+ \\?\S+\s+\(", text, re.M | re.S)
    if not header:
        raise Failure("netlist", f"module {module} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                header.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


# The harness ties every functional input low and leaves functional outputs open.
def write_harness(path, level, ports):
    if ports.get("scan_in", ("", 0))[1] != ports.get("scan_out", ("", -1))[1]:
        raise Failure("netlist", f"{level} has no matching scan_in and scan_out buses")
    clock = SHIFT_CLOCK[level]
    if clock not in ports:
        raise Failure("netlist", f"{level} has no {clock} port")
    width = ports["scan_in"][1]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name == clock:
            value = "shift_clock"
        elif name in SCAN_PORTS:
            value = name
        elif direction == "input":
            value = f"{size}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    Path(path).write_text(
        "module scan_shift_dut (\n"
        "  input shift_clock,\n"
        "  input scan_mode,\n"
        "  input scan_en,\n"
        f"  input [{width - 1}:0] scan_in,\n"
        f"  output [{width - 1}:0] scan_out\n"
        ");\n\n"
        f"  {level} u_design (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return width


# EXPECTED CHAINS
def port_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    if not match:
        raise Failure("stitch report", f"unexpected port {name}")
    return int(match.group(1))


def read_stitch_report(path):
    require(path, "stitch report")
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure("stitch report", f"unparsed line in {path}: {line}")
        chains.append({"chain": int(fields[0]), "flops": int(fields[1]),
                       "input": port_index(fields[3], "scan_in"), "output": port_index(fields[4], "scan_out")})
    if not chains:
        raise Failure("stitch report", f"no chains in {path}")
    return chains


def vault_scan_bits():
    text = TOP_RTL.read_text()
    bits = {}
    for name, body in re.findall(r"vsc_vault\s+(u_vault_\d+)\s*\((.*?)\);", text, re.S):
        scan_in = re.search(r"\.scan_in\(scan_in\[(\d+):(\d+)\]\)", body)
        scan_out = re.search(r"\.scan_out\(scan_out\[(\d+):(\d+)\]\)", body)
        if not scan_in or not scan_out:
            raise Failure("rtl", f"scan buses of {name} not found in {TOP_RTL}")
        bits[name] = (int(scan_in.group(2)), int(scan_out.group(2)))
    if not bits:
        raise Failure("rtl", f"no vault instance found in {TOP_RTL}")
    return bits


# CHAIN CHECK
def read_trace(path, width, cycles):
    require(path, "simulation")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != f"end {cycles}":
        raise Failure("simulation", f"trace {path} is incomplete")
    inputs = []
    outputs = []
    for number, line in enumerate(lines[:-1]):
        fields = line.split()
        if len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != width or len(fields[2]) != width:
            raise Failure("simulation", f"unparsed trace line {number}: {line}")
        inputs.append(fields[1].lower())
        outputs.append(fields[2].lower())
    if len(inputs) != cycles:
        raise Failure("simulation", f"trace has {len(inputs)} cycles, {cycles} expected")
    return inputs, outputs


def bit_stream(vectors, index):
    return "".join(vector[-1 - index] for vector in vectors)


# Bits ahead of the length come from the unknown start state of the chain and are not compared.
def find_alignment(pattern, observed, last):
    inverse = pattern.translate(str.maketrans("01", "10"))
    for length in range(last + 1):
        tail = observed[length:]
        if tail == pattern[:len(tail)]:
            return length, False
        if tail == inverse[:len(tail)]:
            return length, True
    return None, None


def check_chain(chain, inputs, outputs, cycles):
    pattern = bit_stream(inputs, chain["input"])
    observed = bit_stream(outputs, chain["output"])
    expected_length = chain["flops"]
    expected_inverted = expected_length % 2 == 1
    name = f"chain {chain['label']} (scan_in[{chain['input']}] -> scan_out[{chain['output']}]{chain['where']})"

    length, inverted = find_alignment(pattern, observed, cycles - CHECKED_BITS)
    if length is None:
        known = [cycle for cycle, bit in enumerate(observed) if bit in "01"]
        first = f"first known bit at cycle {known[0]}" if known else "no known bit at all"
        reference = pattern if not expected_inverted else pattern.translate(str.maketrans("01", "10"))
        tail = observed[expected_length:]
        wrong = sum(1 for seen, due in zip(tail, reference) if seen in "01" and seen != due)
        unknown = sum(1 for seen in tail if seen not in "01")
        return False, (f"FAIL {name}: wrong pattern, found at no length up to {cycles - CHECKED_BITS} ({first}; "
                       f"at the stitched length {expected_length}, {wrong} of {len(tail)} bits wrong and "
                       f"{unknown} unknown)"), None

    polarity = "inverting" if inverted else "non-inverting"
    checked = cycles - length
    if length != expected_length:
        return False, (f"FAIL {name}: wrong length, {length} shifts against {expected_length} flops in the stitch "
                       f"report ({polarity})"), length
    if inverted != expected_inverted:
        return False, (f"FAIL {name}: wrong polarity, {polarity} through {length} inverting flops "
                       f"(length {length})"), length
    return True, f"PASS {name}: length {length}, {polarity}, {checked} bits checked", length


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a laid-out level")
    parser.add_argument("level", choices=sorted(SHIFT_CLOCK))
    parser.add_argument("--db", help="stage database, build/flow_<level>/6_final.odb by default")
    parser.add_argument("--chains", help="stitch report, build/flow_<level>/reports/scan_chains.txt by default")
    parser.add_argument("--vault-db", help="vault database for the top, the vault's database of the same stage "
                                           "by default")
    parser.add_argument("--vault-chains", default="build/flow_vsc_vault/reports/scan_chains.txt")
    parser.add_argument("--work", help="output folder, build/scan_shift/<level> by default")
    parser.add_argument("--timeout", type=int, default=1800, help="limit for each tool run in seconds")
    options = parser.parse_args()

    level = options.level
    database = Path(options.db or f"build/flow_{level}/6_final.odb")
    work = Path(options.work or f"build/scan_shift/{level}")
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"level {level}, database {database}"]
    times = {}
    passed = True

    def emit(line):
        print(line, flush=True)
        lines.append(line)

    try:
        for path in [BENCH, DELAYED_FLOPS, NETLIST_SCRIPT, SRAM_MODEL] + [KIT_MODELS / name for name in KIT_FILES]:
            require(path, "inputs")
        known = set()
        for name in KIT_FILES:
            known |= module_names(KIT_MODELS / name)
        known |= module_names(DELAYED_FLOPS)

        # Expected chains
        chains = []
        for entry in read_stitch_report(options.chains or f"build/flow_{level}/reports/scan_chains.txt"):
            chains.append(dict(entry, label=str(entry["chain"]), where=""))
        if level == "vsc_top":
            vault_chains = read_stitch_report(options.vault_chains)
            for instance, (in_base, out_base) in sorted(vault_scan_bits().items()):
                for entry in vault_chains:
                    chains.append(dict(entry, input=in_base + entry["input"], output=out_base + entry["output"],
                                       label=str(in_base + entry["input"]),
                                       where=f", {instance} chain {entry['chain']}"))

        # Netlists
        start = time.monotonic()
        netlist = work / f"{level}.v"
        write_netlist(database, netlist, options.timeout)
        sources = [work / f"{level}_sim.v"]
        counts = map_cells(netlist, sources[0], known | MACROS[level], MACROS[level])
        flops = counts["scan flops"]
        cells = counts["cells"]
        if level == "vsc_top":
            vault_database = Path(options.vault_db or f"build/flow_vsc_vault/{database.name}")
            lines.append(f"vault database {vault_database}")
            vault_netlist = work / "vsc_vault.v"
            write_netlist(vault_database, vault_netlist, options.timeout)
            sources.append(work / "vsc_vault_sim.v")
            vault_counts = map_cells(vault_netlist, sources[1], known, set())
            flops += counts.get("vsc_vault", 0) * vault_counts["scan flops"]
            cells += counts.get("vsc_vault", 0) * vault_counts["cells"]
            sources.append(SRAM_MODEL)
        times["netlist"] = time.monotonic() - start

        width = write_harness(work / "scan_shift_dut.sv", level, ports_of(sources[0], level))
        stitched = {chain["output"] for chain in chains}
        if len(chains) != width or len(stitched) != width:
            raise Failure("stitch report", f"{len(chains)} chains to {len(stitched)} outputs for {width} scan ports")
        cycles = max(chain["flops"] for chain in chains) + SEARCH_MARGIN + CHECKED_BITS

        # Simulation
        image = work / "scan_shift.vvp"
        trace = work / "trace.txt"
        for path in (image, trace):
            if path.exists():
                path.unlink()
        compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                           f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}",
                           str(BENCH), str(DELAYED_FLOPS), str(work / "scan_shift_dut.sv")]
        compile_command += [str(path) for path in sources] + [str(KIT_MODELS / name) for name in KIT_FILES]
        times["compile"] = run(compile_command, work / "compile.log", "compile", options.timeout)
        times["simulation"] = run(["vvp", "-n", str(image), f"+trace={trace}"], work / "simulation.log",
                                  "simulation", options.timeout)
        inputs, outputs = read_trace(trace, width, cycles)

        # Verdicts
        total = 0
        for chain in sorted(chains, key=lambda entry: entry["output"]):
            ok, line, length = check_chain(chain, inputs, outputs, cycles)
            passed &= ok
            total += length or 0
            emit(line)
        ok = total == flops
        passed &= ok
        emit(f"{'PASS' if ok else 'FAIL'} flops: {flops} scan flops in the netlist, {total} shifted through the "
             f"chains")
        failures = sum(1 for line in lines if line.startswith("FAIL chain"))
        emit(f"SCAN SHIFT {'PASS' if passed else 'FAIL'} {level}: {width - failures} of {width} chains pass, "
             f"{cycles} shift cycles, {cells} cells simulated")
    except Failure as failure:
        passed = False
        emit(f"FAIL {failure.item}: {failure.detail}")
        emit(f"SCAN SHIFT FAIL {level}")

    if times:
        emit("run time: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items()) +
             f", total {sum(times.values()):.0f} s")
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
