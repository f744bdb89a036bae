#!/bin/sh
set -eu

name=$1
source=$2
output=$3

# MUTANTS
# Each is one text replacement on one line of the RTL, the change that sign-off's mutant of the same place makes.
# The bad cases are observable changes that every proof must refuse.
case $name in
  arbiter_after_both)
    line=234
    old="((older[e] & ~in_flight) == '0)"
    new="1'b0" ;;
  queue_epoch_reset)
    # The reset no longer applies to epoch, which takes its normal next value instead.
    line=433
    old="epoch <= '0;"
    new="epoch <= (epoch & ~insert[DEMAND-1:0]) | ({DEMAND{req_epoch}} & insert[DEMAND-1:0]);" ;;
  queue_epoch_bad)
    line=358
    old="cpl_epoch <= choice_epoch;"
    new="cpl_epoch <= choice_epoch | choice_write;" ;;
  queue_read_space)
    line=293
    old="read_space = read_count <="
    new="read_space = {read_count[ISSUE_FIFO_BITS:1], 1'b1} <=" ;;
  queue_read_space_bad)
    line=293
    old="read_space = read_count <="
    new="read_space = {read_count[ISSUE_FIFO_BITS:2], 2'b11} <=" ;;
  *)
    echo "mutate.sh: unknown mutant $name" >&2
    exit 1 ;;
esac

# COPY, MUTATE AND RENAME
# The copy fails unless the text is found exactly once on its line, so a moved line is never proved unmutated.
awk -v line="$line" -v old="$old" -v new="$new" '
  NR == line {
    at = index($0, old)
    if (at == 0 || index(substr($0, at + length(old)), old) != 0) {
      exit 2
    }
    $0 = substr($0, 1, at - 1) new substr($0, at + length(old))
    changed = 1
  }
  /^module vsc_[a-z_]+$/ {
    $0 = $0 "_mutant"
    renamed = 1
  }
  { print }
  END {
    if (!changed || !renamed) {
      exit 2
    }
  }
' "$source" > "$output" || {
  echo "mutate.sh: line $line of $source does not hold '$old'" >&2
  exit 1
}
