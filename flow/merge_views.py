"""Put slew-indexed checks and output offsets into a timing model of one corner.

Usage: merge_views.py OUTPUT LIMIT MODEL OFFSETS SLEW=CHECKS [SLEW=CHECKS ...]

MODEL is a model from write_timing_model, whose setup and hold checks are single numbers. Each CHECKS file lists,
for one input slew, every input pin with its setup check for a rising and a falling data edge and its hold check
for the same, in ps. The model's checks become tables over the constrained pin's slew. OFFSETS lists output pins
with a rise and a fall offset in ps, added to the delays of their clock-to-output arcs; it may be empty. Every data
input gets LIMIT (ps) as its max_transition, so that no slew beyond the table is accepted.
"""

import re
import sys

TEMPLATE = "check_slew"
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')


def fail(message):
    sys.exit(f"merge_views: {message}")


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def read_offsets(path):
    offsets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: expected a pin and two offsets")
            offsets[fields[0]] = {"cell_rise": float(fields[1]), "cell_fall": float(fields[2])}
    return offsets


def read_checks(path):
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: expected a pin and four checks")
            checks[fields[0]] = {
                ("setup_rising", "rise_constraint"): fields[1],
                ("setup_rising", "fall_constraint"): fields[2],
                ("hold_rising", "rise_constraint"): fields[3],
                ("hold_rising", "fall_constraint"): fields[4],
            }
    return checks


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text} is no number")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"{where}: the check is {text}")
    return text


def main():
    if len(sys.argv) < 7:
        fail("usage: merge_views.py OUTPUT LIMIT MODEL OFFSETS SLEW=CHECKS SLEW=CHECKS ...")
    output, limit = sys.argv[1], float(sys.argv[2])
    base = read_lines(sys.argv[3])
    offsets = read_offsets(sys.argv[4])
    tables = []
    for argument in sys.argv[5:]:
        slew, _, path = argument.partition("=")
        tables.append((float(slew), read_checks(path)))
    tables.sort(key=lambda entry: entry[0])
    slews = [slew for slew, _ in tables]
    if slews[-1] > limit:
        fail(f"slew {slews[-1]} lies beyond the limit {limit}")

    merged = []
    pin = None
    arc = None
    table = None
    checks = 0
    shifted = set()
    template_written = False
    for number, first in enumerate(base):
        stripped = first.strip()

        # TEMPLATE
        if not template_written and stripped.startswith(("type (", "cell (")):
            index = ", ".join(f"{slew:.5f}" for slew in slews)
            merged += [f"  lu_table_template({TEMPLATE}) {{",
                       "    variable_1 : constrained_pin_transition;",
                       f'    index_1("{index}");',
                       "  }"]
            template_written = True

        # CONTEXT
        match = re.match(r'pin\("?([^")]+)"?\)', stripped)
        if match:
            pin = match.group(1)
            arc = None
        if stripped.startswith("timing()"):
            arc = None
        if stripped.startswith("timing_type :"):
            arc = stripped.split(":")[1].strip(" ;")
        match = re.match(r"(\w+)\((\w+)\)", stripped)
        if match:
            table = match.group(1)

        # CHECKS
        check = arc in ("setup_rising", "hold_rising")
        if check and re.match(r"(rise|fall)_constraint\(scalar\)", stripped):
            merged.append(first.replace("(scalar)", f"({TEMPLATE})"))
            checks += 1
            continue
        if check and table in ("rise_constraint", "fall_constraint") and VALUES.match(first):
            values = []
            for slew, by_pin in tables:
                if pin not in by_pin:
                    fail(f"pin {pin} has a check in the model and none at slew {slew}")
                values.append(finite(by_pin[pin][(arc, table)], f"{pin} {arc} {table} at slew {slew}"))
            merged.append(f'{VALUES.match(first).group(1)}values("{", ".join(values)}");')
            continue

        # OUTPUT OFFSETS
        if arc == "rising_edge" and table in ("cell_rise", "cell_fall") and VALUES.match(first):
            if pin in offsets:
                match = VALUES.match(first)
                numbers = [float(value) + offsets[pin][table] for value in match.group(2).split(",")]
                merged.append(f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in numbers)}");')
                shifted.add(pin)
                continue
            if offsets:
                fail(f"output {pin} has a clock-to-output arc and no offset")

        merged.append(first)

        # A data input takes the table's last slew as its limit, the clock pin none.
        following = base[number + 1].strip() if number + 1 < len(base) else ""
        if stripped == "direction : input;" and following != "clock : true;":
            merged.append(first.replace("direction : input;", f"max_transition : {limit:g};"))

    if not template_written:
        fail("no place for the template")
    if checks == 0:
        fail("no setup or hold check found")
    unused = set(offsets) - shifted
    if unused:
        fail(f"{len(unused)} offsets name no output arc, for example {sorted(unused)[0]}")
    with open(output, "w") as handle:
        handle.write("\n".join(merged) + "\n")
    print(f"merge_views: {checks} check tables over slews {slews}, {len(shifted)} outputs shifted, in {output}")


if __name__ == "__main__":
    main()
