#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

# GROUPS
# name, level, rate counter of scripts/enable_rates.py, flop patterns as (regex on the instance name, bits per
# counter index). A pattern with a stride maps bit i of the flattened vector to counter index i // stride.
GROUPS = [
    ("queue entry payload", "vsc_vault", "queue_entry",
     [(r"u_req_queue/line\[(\d+)\]", 26), (r"u_req_queue/tag\[(\d+)\]", 8), (r"u_req_queue/slot\[(\d+)\]", 5),
      (r"u_req_queue/epoch\[(\d+)\]", 1), (r"u_req_queue/dep_index\[(\d+)\]", 5)]),
    ("scrubber line", "vsc_vault", "scrub_line", [(r"u_scrub/line\[\d+\]", None)]),
    ("write path, CK_CMD write_word", "vsc_vault", "write_word", [(r"u_datapath/write_word\[\d+\]", None)]),
    ("write path, CK_DAT dfi_dat_wrdata", "vsc_vault", "write_beats", [(r"u_datapath/dfi_dat_wrdata\[\d+\]", None)]),
    ("read path, CK_DAT read_beats", "vsc_vault", "read_beats", [(r"u_datapath/read_beats\[\d+\]", None)]),
    ("read path, CK_DAT read_pair", "vsc_vault", "read_pair", [(r"u_datapath/read_pair\[\d+\]", None)]),
    ("read path, CK_CMD rbuf_wr_data", "vsc_vault", "rbuf_wr_data", [(r"u_datapath/rbuf_wr_data\[\d+\]", None)]),
    ("read path, CK_CMD scrub_low", "vsc_vault", "scrub_low", [(r"u_datapath/scrub_low\[\d+\]", None)]),
    ("configuration registers", "vsc_vault", "config", [(r"u_cfg_regs/timing\[\d+\]", None)]),
    ("write buffer ports, write data", "vsc_top", "write_buffer_{}/port_write",
     [(r"u_write_buffer_(\d)/sram_data\[\d+\]", "port")]),
    ("write buffer ports, read data", "vsc_top", "write_buffer_{}/port_read_clear",
     [(r"u_write_buffer_(\d)/read_data\[\d+\]", "port")]),
    ("read buffer ports, write data", "vsc_top", "read_buffer_{}/port_write",
     [(r"u_read_buffer_(\d)/sram_data\[\d+\]", "port")]),
    ("read buffer ports, read data", "vsc_top", "read_buffer_{}/port_read_clear",
     [(r"u_read_buffer_(\d)/read_data\[\d+\]", "port")]),
    ("link receive, CK_LNK request_data", "vsc_top", "link_rx_request_data", [(r"u_link_rx/request_data\[\d+\]", None)]),
    ("link receive, CK_CMD entry_data", "vsc_top", "link_rx_entry_data", [(r"u_link_rx/entry_data\[(\d+)\]", 512)]),
    ("link transmit, CK_CMD held_data (free)", "vsc_top", "link_tx_held", [(r"u_link_tx/held_data\[(\d+)\]", 512)]),
    ("link transmit, CK_LNK lnk_rsp_data (free)", "vsc_top", "link_tx_port", [(r"u_link_tx/lnk_rsp_data\[\d+\]", None)]),
    ("link transmit, arbiter word_low_q (free)", "vsc_top", "flit_word_low", [(r"u_arbiter/word_low_q\[\d+\]", None)]),
    ("link transmit, arbiter word_high_q (free)", "vsc_top", "flit_word_high", [(r"u_arbiter/word_high_q\[\d+\]", None)]),
]
CATEGORIES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    print(f"POWER GROUPS FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    for statement in path.read_text().split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule", "assign", "//")):
            continue
        match = STATEMENT.match(statement + ";")
        if not match:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def domain(net):
    for name in ("ck_dat", "lnk"):
        if name in net:
            return name
    return "ck_cmd"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["vsc_vault", "vsc_top"])
    parser.add_argument("--signoff", help="sign-off folder of the level (default build/signoff/LEVEL)")
    parser.add_argument("--rates", default="build/enable_rates/rates.tsv")
    parser.add_argument("--run", default="stream", help="run of the rates table that the saving is estimated for")
    args = parser.parse_args()
    folder = pathlib.Path(args.signoff or f"build/signoff/{args.level}")

    # SIGN-OFF FIGURES
    report_path = folder / "report.json"
    table_path = next((path for path in (folder / "power/instances.tsv", folder / "instances.tsv") if path.is_file()), None)
    netlist_path = folder / "layout/final.v"
    clocks_path = folder / "power/clocks.log"
    for path in (report_path, table_path, netlist_path, clocks_path):
        if path is None or not path.is_file():
            fail(f"missing {path or folder / 'power/instances.tsv'}")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        fail(f"{report_path} has no power check")
    figures = {name: power["figures"][name]["value"] for name in CATEGORIES if name in power["figures"]}
    if len(figures) != len(CATEGORIES):
        fail(f"{report_path} lacks {sorted(set(CATEGORIES) - set(figures))}")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "no total item")
    print(f"{args.level}: sign-off power check, {total}")
    for name in CATEGORIES:
        print(f"  {name:24} {figures[name]:9.3f}")
    if args.level == "vsc_top":
        print(f"  {'own logic':24} {figures['power_mw'] - figures['macro_power_mw']:9.3f}")

    instances = {}
    with open(table_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table_path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {table_path}: {line.strip()}")
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
    sequential = set()
    for line in open(clocks_path):
        if line.startswith("GROUP sequential "):
            sequential.add(line.split(maxsplit=2)[2].strip())
    if not sequential:
        fail(f"{clocks_path} lists no register")

    # CONNECTIVITY
    cells = read_netlist(netlist_path)
    if not cells:
        fail(f"no cell read from {netlist_path}")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    # CLOCK PIN FLOOR
    # A flop whose data never moves draws only its clock pin's internal power, so the least internal power of a
    # flop type in a clock domain stands for that pin's share.
    floor = {}
    for name in sequential:
        if name not in instances or name not in cells:
            continue
        master, pins = cells[name]
        key = (master, domain(pins.get("CLK", "")))
        floor[key] = min(floor.get(key, 1.0), instances[name][1])

    def enable_mux(flop):
        # Cells between the flop's own QN and its D: those with QN as an input that drive D, directly or through
        # one cell whose only load leads to D.
        master, pins = cells[flop]
        q_net, d_net = pins.get("QN"), pins.get("D")
        found = set()
        for first in loads.get(q_net, []):
            first_master, first_pins = cells[first]
            outputs = [net for pin, net in first_pins.items() if pin in OUTPUT_PINS]
            for net in outputs:
                if net == d_net:
                    found.add(first)
                elif len(loads.get(net, [])) == 1:
                    second = loads[net][0]
                    second_out = [n for pin, n in cells[second][1].items() if pin in OUTPUT_PINS]
                    if d_net in second_out:
                        found.update({first, second})
        return found

    # RATES
    rates = {}
    if pathlib.Path(args.rates).is_file():
        level = "vault" if args.level == "vsc_vault" else "top"
        for line in list(open(args.rates))[1:]:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == level and fields[4] == args.run and (level == "top" or fields[2] == "0"):
                rates[fields[1]] = float(fields[9])
    else:
        print(f"note: no rates table at {args.rates}, so no saving is estimated")

    # GROUPS
    total_flops = len(sequential)
    print(f"\n{'group':42} {'flops':>6} {'flop uW':>9} {'mux cells':>9} {'mux uW':>8} {'rate':>7} {'saving uW':>10}")
    level_saving = 0.0
    for title, level, counter, patterns in GROUPS:
        if level != args.level:
            continue
        members = collections.defaultdict(list)
        for name in sequential:
            for pattern, stride in patterns:
                match = re.match(pattern + r"\$", name)
                if not match:
                    continue
                if stride is None:
                    key = counter
                elif stride == "port":
                    key = counter.format(match.group(1))
                else:
                    key = f"{counter}[{int(match.group(1)) // stride}]"
                members[key].append(name)
        flops = sum(len(names) for names in members.values())
        if flops == 0:
            fail(f"no flop of group '{title}' in {clocks_path}")
        flop_power = mux_power = saving = 0.0
        mux_count = 0
        missing_rate = False
        for key, names in members.items():
            part_flop = part_mux = part_floor = 0.0
            for name in names:
                if name not in instances:
                    fail(f"{name} is not in {table_path}")
                if name not in cells:
                    fail(f"{name} is not in {netlist_path}")
                part_flop += instances[name][1] + instances[name][3]
                master, pins = cells[name]
                part_floor += floor[(master, domain(pins.get("CLK", "")))]
                for cell in enable_mux(name):
                    mux_count += 1
                    part_mux += instances[cell][4]
            flop_power += part_flop
            mux_power += part_mux
            if key in rates:
                # A closed gate keeps the flop's clock pin still, and the mux goes where the gate does its work.
                saving += (1.0 - rates[key]) * part_floor + part_mux
            else:
                missing_rate = True
        rate_text = "n/a"
        keys = list(members)
        if not missing_rate:
            rate_text = f"{sum(rates[key] for key in keys) / len(keys):.4f}"
            level_saving += saving if "(free)" not in title else 0.0
        saving_text = "n/a" if missing_rate else f"{saving * 1e6:10.1f}"
        print(f"{title:42} {flops:6d} {flop_power * 1e6:9.1f} {mux_count:9d} {mux_power * 1e6:8.1f} {rate_text:>7} "
              f"{saving_text:>10}")
    print(f"\n{total_flops} registers in the level; estimated saving of the gated groups (not the free ones): "
          f"{level_saving * 1e3:.3f} mW on the run {args.run}")
    print("saving = (1 - rate with reset) x clock-pin floor of each flop + enable mux power; the gates' own power "
          "and the clock tree below them are left out")
    print("POWER GROUPS PASS")


if __name__ == "__main__":
    main()
