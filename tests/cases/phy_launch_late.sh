#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${BENCH_CASE_DIR:-build/bench_cases}/phy_launch_late
test=${BENCH_CASE_TEST:-latency}
mkdir -p "$work"

# BUILD
files=$(python3 -c 'import json; design = json.load(open("designs/vsc_vault.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module vsc_tb --Mdir "$work/obj" -o bench -j 4 tests/cases/bench_cells.sv $files > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "FAIL phy_launch_late: the bench did not build"; exit 1; }

# RUNS
# One test runs with the PHY as it is and with every launch one CK_CMD period late. The first run must pass, and
# the second must fail on the read-data phase assertions.
"$work/obj/bench" +test=$test +period_ns=1.1765 > "$work/good.log" 2>&1 || true
"$work/obj/bench" +test=$test +phy_launch_late +period_ns=1.1765 > "$work/late.log" 2>&1 || true
grep -H "^CHECK dfi_read_data_on_ck_dat_edges" "$work/good.log" "$work/late.log" || true

if ! grep -q "^BENCH PASS$" "$work/good.log" || grep -q "^BENCH FAIL" "$work/good.log"; then
  echo "FAIL phy_launch_late: the bench fails with the PHY on time (see $work/good.log)"
  exit 1
fi
if grep -q "^BENCH PASS$" "$work/late.log" || ! grep -q "^BENCH FAIL" "$work/late.log"; then
  echo "FAIL phy_launch_late: the bench passed a PHY that launches between CK_DAT edges"
  exit 1
fi
launch=$(grep -c "DFI read data changed in a cycle that does not start at a CK_DAT edge" "$work/late.log" || true)
capture=$(grep -c "DFI read data taken at a CK_DAT edge is not what was launched" "$work/late.log" || true)
if [ "$launch" -eq 0 ] || [ "$capture" -eq 0 ] || ! grep -q "^CHECK dfi_read_data_on_ck_dat_edges FAIL" "$work/late.log"; then
  echo "FAIL phy_launch_late: the run failed, but not on both read-data phase assertions (see $work/late.log)"
  exit 1
fi
echo "PASS phy_launch_late: the bench refused the late PHY ($launch launch and $capture capture errors printed)"
