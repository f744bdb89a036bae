"""Merge timing models of one corner, written at several input slews, into one model with slew-indexed checks.

Usage: merge_views.py OUTPUT LIMIT SLEW=FILE [SLEW=FILE ...]

write_timing_model gives every setup and hold check of an input pin as one number, taken at the input slew of its
session. The models written at each slew must agree line for line except in those numbers. The merged model gives
each check as a table over the constrained pin's slew and puts LIMIT (ps) on every data input as its max_transition,
so that no slew beyond the table is accepted.
"""

import re
import sys

TEMPLATE = "check_slew"
VALUES = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')


def fail(message):
    sys.exit(f"merge_views: {message}")


def main():
    if len(sys.argv) < 5:
        fail("usage: merge_views.py OUTPUT LIMIT SLEW=FILE SLEW=FILE ...")
    output, limit = sys.argv[1], float(sys.argv[2])
    models = []
    for argument in sys.argv[3:]:
        slew, _, path = argument.partition("=")
        with open(path) as handle:
            models.append((float(slew), handle.read().splitlines()))
    models.sort()
    slews = [slew for slew, _ in models]
    if slews[-1] > limit:
        fail(f"slew {slews[-1]} lies beyond the limit {limit}")
    lines = [model for _, model in models]
    if len({len(model) for model in lines}) != 1:
        fail("the models differ in length")

    merged = []
    base = lines[0]
    check = False
    constraint = False
    checks = 0
    template_written = False
    for number, rows in enumerate(zip(*lines)):
        first = rows[0]
        stripped = first.strip()

        # TEMPLATE
        if not template_written and stripped.startswith(("type (", "cell (")):
            index = ", ".join(f"{slew:.5f}" for slew in slews)
            merged += [f"  lu_table_template({TEMPLATE}) {{",
                       "    variable_1 : constrained_pin_transition;",
                       f'    index_1("{index}");',
                       "  }"]
            template_written = True

        # CHECKS
        if stripped.startswith(("timing()", "pin(", "bus(")):
            check = False
        if stripped.startswith("timing_type :"):
            check = stripped.split(":")[1].strip(" ;") in ("setup_rising", "hold_rising")
        if check and re.match(r"(rise|fall)_constraint\(scalar\)", stripped):
            if any(row != first for row in rows):
                fail(f"line {number + 1} differs: {stripped}")
            merged.append(first.replace("(scalar)", f"({TEMPLATE})"))
            constraint = True
            checks += 1
            continue
        if constraint:
            matches = [VALUES.match(row) for row in rows]
            if not all(matches):
                fail(f"line {number + 1} is no check value: {stripped}")
            values = ", ".join(match.group(2) for match in matches)
            merged.append(f'{matches[0].group(1)}values("{values}");')
            constraint = False
            continue

        if any(row != first for row in rows):
            fail(f"line {number + 1} differs outside a setup or hold check: {stripped}")
        merged.append(first)

        # A data input takes the table's last slew as its limit, the clock pin none.
        following = base[number + 1].strip() if number + 1 < len(base) else ""
        if stripped == "direction : input;" and following != "clock : true;":
            merged.append(first.replace("direction : input;", f"max_transition : {limit:g};"))

    if not template_written:
        fail("no place for the template")
    if checks == 0:
        fail("no setup or hold check found")
    text = "\n".join(merged) + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    print(f"merge_views: {checks} check tables over slews {slews} in {output}")


if __name__ == "__main__":
    main()
