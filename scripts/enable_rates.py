#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD = "+period_ns=1.1765"

# Kit cells of the RTL's wrappers, modelled from their Liberty functions as in the bench cases.
CELLS = """\
module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = !A;
endmodule
module DFFHQNx1_ASAP7_75t_L (output logic QN, input CLK, input D);
  always_ff @(posedge CLK) QN <= !D;
endmodule
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

# Counters that every run must print: group, level, counters per instance of the level, clock.
GROUPS = [
    ("queue_entry", "vault", 17, "CK_CMD"),
    ("scrub_line", "vault", 1, "CK_CMD"),
    ("write_word", "vault", 1, "CK_CMD"),
    ("write_beats", "vault", 1, "CK_DAT"),
    ("read_beats", "vault", 1, "CK_DAT"),
    ("read_pair", "vault", 1, "CK_DAT"),
    ("rbuf_wr_data", "vault", 1, "CK_CMD"),
    ("scrub_low", "vault", 1, "CK_CMD"),
    ("config", "vault", 1, "CK_CMD"),
    ("port_write", "top", 8, "CK_CMD"),
    ("port_write_clear", "top", 8, "CK_CMD"),
    ("port_read", "top", 8, "CK_CMD"),
    ("port_read_clear", "top", 8, "CK_CMD"),
    ("link_rx_request", "top", 1, "CK_LNK"),
    ("link_rx_request_data", "top", 1, "CK_LNK"),
    ("link_rx_entry", "top", 2, "CK_CMD"),
    ("link_rx_entry_data", "top", 2, "CK_CMD"),
    ("link_tx_held", "top", 2, "CK_CMD"),
    ("link_tx_port", "top", 1, "CK_LNK"),
    ("flit_word_low", "top", 1, "CK_CMD"),
    ("flit_word_high", "top", 1, "CK_CMD"),
]
VAULTS = 4

LINE = re.compile(r"^ENABLE (\S+) group=(\w+) index=(-?\d+) cycles=(\d+) enabled=(\d+) with_reset=(\d+) "
                  r"window_cycles=(\d+) window_enabled=(\d+) window_with_reset=(\d+)$")


def fail(message):
    print(f"ENABLE RATES FAIL: {message}")
    sys.exit(1)


def build(work, probes):
    design = json.loads((ROOT / "designs/vsc_top.json").read_text())
    files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    (work / "cells.sv").write_text(CELLS)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wwarn-IMPLICIT", "--top-module", "vsc_tb", "--Mdir", str(work / "obj"), "-o", "bench",
               "-j", "4", str(work / "cells.sv"), *map(str, files), *map(str, probes)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(open(work / "build.log").readlines()[-20:]), end="")
        fail(f"the bench with {' '.join(probe.name for probe in probes)} did not build (see {work / 'build.log'})")

    # A binding to a signal that the module lacks declares an implicit net, which Verilator only warns about.
    implicit = [line for line in open(work / "build.log") if "%Warning-IMPLICIT" in line]
    if implicit:
        print("".join(implicit), end="")
        fail("a probed signal is missing from the RTL")


def run(work, name, plusargs):
    log_path = work / f"{name}.log"
    with open(log_path, "w") as log:
        try:
            subprocess.run([str(work / "obj/bench"), *plusargs, PERIOD], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                           timeout=900)
        except subprocess.TimeoutExpired:
            fail(f"run {name} timed out (see {log_path})")
    lines = log_path.read_text().splitlines()
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"run {name} did not finish with BENCH PASS (see {log_path})")
    counters = {}
    for line in lines:
        if line.startswith("ENABLE "):
            match = LINE.match(line)
            if not match:
                fail(f"run {name}: unparsed line: {line}")
            path, group, index = match.group(1), match.group(2), int(match.group(3))
            counters[(path, group, index)] = [int(value) for value in match.groups()[3:]]
    found = collections.Counter(group for _, group, _ in counters)
    for group, level, count, _ in GROUPS:
        expected = count * (VAULTS if level == "vault" else 1)
        if found[group] != expected:
            fail(f"run {name}: {found[group]} counters of {group}, expected {expected}")
    for key, values in counters.items():
        if values[0] == 0:
            fail(f"run {name}: the clock of {key[0]} never ticked")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return counters, figures


def vault_of(path):
    match = re.search(r"\.u_vault_(\d)\.", path)
    return int(match.group(1)) if match else None


def instance_name(path, group, index):
    # vsc_tb.dut.u_read_buffer_2.u_enable_probe.u_write -> u_read_buffer_2
    parts = path.split(".")
    owner = parts[parts.index("u_enable_probe") - 1]
    name = group if index < 0 else f"{group}[{index}]"
    if owner.startswith("u_write_buffer") or owner.startswith("u_read_buffer"):
        name = f"{owner[2:]}/{group}"
    return name


def table(counters, column):
    # column 0: whole run, 3: stream window
    rows = {}
    for (path, group, index), values in counters.items():
        vault = vault_of(path)
        level = "vault" if vault is not None else "top"
        name = instance_name(path, group, index)
        cycles, enabled, with_reset = values[column:column + 3]
        rows[(level, name, vault)] = (cycles, enabled, with_reset)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/enable_rates")
    parser.add_argument("--probe", default=["scripts/enable_probe.sv"], nargs="+")
    parser.add_argument("--plusargs", default="", help="added to every run")
    args = parser.parse_args()
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    probes = [ROOT / name for name in args.probe]
    for probe in probes:
        if not probe.is_file():
            fail(f"no probe file {probe}")
    extra = args.plusargs.split()

    # BUILD AND RUN
    # The stream run goes twice: the first gives the window that the top's power check reads, and the second
    # counts inside it. The bench is deterministic, so both runs must print the same window.
    build(work, probes)
    stream, figures = run(work, "stream", ["+test=stream", *extra])
    if "stream_start_ns" not in figures or "stream_end_ns" not in figures:
        fail("run stream printed no stream window")
    window = [f"+enable_from_ns={figures['stream_start_ns']}", f"+enable_to_ns={figures['stream_end_ns']}"]
    stream_window, window_figures = run(work, "stream_window", ["+test=stream", *window, *extra])
    if (window_figures.get("stream_start_ns"), window_figures.get("stream_end_ns")) != \
            (figures["stream_start_ns"], figures["stream_end_ns"]):
        fail("the second stream run moved its window, so the bench is not deterministic here")
    mix = {}
    for seed in (1, 2):
        mix[seed], _ = run(work, f"mix_seed_{seed}", ["+test=mix", f"+seed={seed}", *extra])

    # RATES
    runs = {"stream": table(stream, 0), "stream_window": table(stream_window, 3),
            "mix_seed_1": table(mix[1], 0), "mix_seed_2": table(mix[2], 0)}
    clocks = {group: clock for group, _, _, clock in GROUPS}
    out = open(work / "rates.tsv", "w")
    out.write("level\tinstance\tvault\tclock\trun\tcycles\tenabled\twith_reset\trate\trate_with_reset\n")
    for run_name, rows in runs.items():
        for (level, name, vault), (cycles, enabled, with_reset) in sorted(rows.items(), key=lambda item: str(item[0])):
            if cycles == 0:
                fail(f"{run_name}: {name} counted no cycle")
            group = name.split("/")[-1].split("[")[0]
            out.write(f"{level}\t{name}\t{'' if vault is None else vault}\t{clocks[group]}\t{run_name}\t{cycles}\t"
                      f"{enabled}\t{with_reset}\t{enabled / cycles:.5f}\t{with_reset / cycles:.5f}\n")
    out.close()

    # SUMMARY
    # Vault 0 is the copy whose activity gives the vault's power. Queue entries are given by their mean and largest.
    print(f"{'level':6} {'group':30} {'clock':7} " + " ".join(f"{name:>19}" for name in runs))
    summary = collections.OrderedDict()
    for run_name, rows in runs.items():
        for (level, name, vault), (cycles, enabled, with_reset) in rows.items():
            if level == "vault" and vault != 0:
                continue
            key = (level, re.sub(r"\[\d+\]", "", name) if name.startswith("queue_entry") else name)
            summary.setdefault(key, {}).setdefault(run_name, []).append((enabled / cycles, with_reset / cycles))
    for (level, name), by_run in sorted(summary.items()):
        group = name.split("/")[-1].split("[")[0]
        for statistic in ("mean", "max") if name == "queue_entry" else ("mean",):
            cells = []
            for run_name in runs:
                rates = by_run[run_name]
                if statistic == "max":
                    rate, rate_reset = max(rates)
                else:
                    rate = sum(value for value, _ in rates) / len(rates)
                    rate_reset = sum(value for _, value in rates) / len(rates)
                cells.append(f"{rate:8.4f} ({rate_reset:6.4f})")
            label = f"{name} {statistic} of 17" if name == "queue_entry" else name
            print(f"{level:6} {label:30} {clocks[group]:7} " + " ".join(f"{cell:>19}" for cell in cells))
    print(f"rates as enabled cycles over clock cycles, with the domain's reset cycles added in parentheses; "
          f"stream window {figures['stream_start_ns']} to {figures['stream_end_ns']} ns; table in {work / 'rates.tsv'}")
    print("ENABLE RATES PASS")


if __name__ == "__main__":
    main()
