#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each mutant undoes one rule that the models found or rest on. The model must
# stop with the given message.
MUTANTS = [
    ("flit_epoch_check", "vsc_link.m",
     "  link = Up & fifo_count > 0 & fifo[0].epoch = epoch & !flit.valid",
     "  link = Up & fifo_count > 0 & !flit.valid",
     "response of a request sent before a link reset"),
    ("fifo_drains_while_down", "vsc_link.m",
     "  fifo_count > 0 & (link != Up | fifo[0].epoch != epoch)",
     "  fifo_count > 0 & link = Up & fifo[0].epoch != epoch",
     "deadlock"),
    ("epoch_waits_for_old_requests", "vsc_link.m",
     "  link = Waiting & !Outstanding(!epoch)",
     "  link = Waiting",
     "no request from before a link reset carries the live epoch"),
    ("same_cycle_column_seen", "vsc_vault.m",
     "        if before[entry.dep].issued | issued_entry & pick.entry = entry.dep then",
     "        if before[entry.dep].issued then",
     "vault does not drain"),
    ("oldest_entry_owns_bank", "vsc_vault.m",
     """  case FromEntry:
    oldest := Oldest();
    command := Step(queue[oldest].line, queue[oldest].op);
    if (command = Act | command = Pre) & !queue[oldest].dep_wait then
      pick.command := command;
      pick.source := FromEntry;
      pick.entry := oldest;
    end;""",
     """  case FromEntry:
    for e: entry_t do
      if Waiting(e) then
        command := Step(queue[e].line, queue[e].op);
        if (command = Act | command = Pre) & !queue[e].dep_wait & (!found | queue[e].rank < best) then
          found := true;
          best := queue[e].rank;
          pick.command := command;
          pick.source := FromEntry;
          pick.entry := e;
        end;
      end;
    end;""",
     "vault does not drain"),
    ("line_closed_during_rewrite", "vsc_vault.m",
     "  if scrub = ScrubWrite & scrub_line = queue[e].line then return false; end;",
     "",
     "scrub rewrite over newer data"),
    ("demand_write_cancels_rewrite", "vsc_vault.m",
     """        if (scrub = ScrubRead | scrub = ScrubHold) & scrub_line = line then
          scrub_cancel := true;
        end;""",
     "",
     "scrub rewrite over newer data"),
    ("scrub_read_waits_for_writes", "vsc_vault.m",
     "      scrub_dep_wait := dep_found;",
     "      scrub_dep_wait := false;",
     "scrub read passed an older write to its line"),
    ("same_line_dependency", "vsc_vault.m",
     "        if before[e].valid & before[e].line = line & Conflict(before[e].op, op) then",
     "        if false then",
     "request passed an older request to its line"),
    ("uncorrectable_never_rewritten", "vsc_vault.m",
     "        if scrub_cut | scrub_cancel | scrub_ecc != Corrected then",
     "        if scrub_cut | scrub_cancel | scrub_ecc = Clean then",
     "rewrite of an uncorrectable line"),
    ("cut_rewrite_repeated", "vsc_vault.m",
     """      elsif scrub_cut then
        scrub := ScrubHold;
        scrub_repeat := true;
      else""",
     "      else",
     "demand access before a cut rewrite was repeated"),
    ("demand_waits_for_repeat", "vsc_vault.m",
     "    if queue[e].op = Rd | scrub_repeat then return false; end;",
     "    if queue[e].op = Rd then return false; end;",
     "demand access before a cut rewrite was repeated"),
    ("urgent_refresh_holds_bank", "vsc_vault.m",
     "  if owner = FromRefresh & refresh = RefreshUrgent then",
     "  if owner = FromRefresh & refresh = RefreshUrgent & !DemandWaits() then",
     "refresh past its deadline"),
]


def run(name, model, old, new, message, out, threads, timeout):
    source = (HERE / model).read_text()
    if source.count(old) != 1:
        return f"mutation does not apply to {model}"
    work = out / name
    work.mkdir(parents=True, exist_ok=True)
    (work / "model.m").write_text(source.replace(old, new))
    steps = [
        ["rumur", "--threads", str(threads), "--deadlock-detection", "stuck", "--output", "model.c", "model.m"],
        ["gcc", "-O2", "-mcx16", "-o", "model", "model.c", "-lpthread"],
    ]
    for step in steps:
        result = subprocess.run(step, cwd=work, capture_output=True, text=True)
        if result.returncode:
            return f"{step[0]} failed: {result.stderr.strip()[:200]}"
    try:
        result = subprocess.run(["./model"], cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "ran out of time"
    (work / "model.log").write_text(result.stdout)
    if result.returncode == 0:
        return "passed"
    if message not in result.stdout:
        return "stopped on another error"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    missed = 0
    count = 0
    for name, model, old, new, message in MUTANTS:
        if arguments.names and name not in arguments.names:
            continue
        count += 1
        problem = run(name, model, old, new, message, arguments.out, arguments.threads, arguments.timeout)
        if problem:
            missed += 1
            print(f"MISSED {name}: {problem}")
        else:
            print(f"caught {name}: {message}")
    print(f"{count - missed} passed, {missed} failed")
    return 1 if missed or not count else 0


if __name__ == "__main__":
    sys.exit(main())
