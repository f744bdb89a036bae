#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${BENCH_CASE_DIR:-build/bench_cases}/init_wait_late
test=${BENCH_CASE_TEST:-stream}
mkdir -p "$work/rtl"

# MUTANT
# A copy of the RTL in which each vault leaves its initialisation wait one cycle late, so PREA goes out in cycle
# s + INIT_WAIT + 2. The copy fails unless the text is found exactly once on its line, so a moved line is never run
# unmutated.
file=vsc_dfi_cmd.sv
line=66
old="if (init_count == 10'(INIT_WAIT - 1)) begin"
new="if (init_count == 10'(INIT_WAIT - 0)) begin"
cp rtl/*.sv "$work/rtl/"
awk -v line="$line" -v old="$old" -v new="$new" '
  NR == line {
    at = index($0, old)
    if (at == 0 || index(substr($0, at + 1), old) != 0) { print "mutant text not found once on line " line > "/dev/stderr"; exit 1 }
    $0 = substr($0, 1, at - 1) new substr($0, at + length(old))
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "rtl/$file" > "$work/rtl/$file" || { echo "FAIL init_wait_late: the mutant could not be made"; exit 1; }
if cmp -s "rtl/$file" "$work/rtl/$file"; then
  echo "FAIL init_wait_late: the mutant copy equals the RTL"
  exit 1
fi

# BUILD
# The top's design files, from the mutated copy, and the bench.
files=$(python3 -c '
import json, sys
design = json.load(open("designs/vsc_top.json"))
rtl = [sys.argv[1] + "/rtl/" + f[len("rtl/"):] if f.startswith("rtl/") else f for f in design["files"]]
print(" ".join(rtl + design["bench"]["files"]))' "$work")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module vsc_tb --Mdir "$work/obj" -o bench -j 4 tests/cases/bench_cells.sv $files > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "FAIL init_wait_late: the bench did not build"; exit 1; }

# RUN
# The bench must fail, and every error must be the first PREA of a vault in cycle s + INIT_WAIT + 2.
"$work/obj/bench" +test=$test +period_ns=1.1765 > "$work/late.log" 2>&1 || true
if grep -q "^BENCH PASS$" "$work/late.log" || ! grep -q "^BENCH FAIL" "$work/late.log"; then
  echo "FAIL init_wait_late: the bench passed a vault that sends its first PREA one cycle late (see $work/late.log)"
  exit 1
fi
late=$(grep -c "^ERROR .*: PREA .* in cycle s + 514; expected s + 513" "$work/late.log" || true)
other=$(grep "^ERROR" "$work/late.log" | grep -vc "in cycle s + 514; expected s + 513" || true)
if [ "$late" -ne 4 ] || [ "$other" -ne 0 ]; then
  echo "FAIL init_wait_late: the run failed, but not on the first PREA of each vault alone ($late PREA errors, $other others; see $work/late.log)"
  exit 1
fi
echo "PASS init_wait_late: the bench refused the late first PREA (4 vaults, PREA in cycle s + 514)"
