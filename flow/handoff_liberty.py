#!/usr/bin/env python3
import argparse
import re
import sys

LIBRARY = re.compile(r"^library\s*\(\s*([^)\s]+)\s*\)\s*\{\s*$")


def main():
    parser = argparse.ArgumentParser(description="Name a merged view as the early or late library of its corner.")
    parser.add_argument("output")
    parser.add_argument("side", choices=["early", "late"])
    parser.add_argument("view")
    args = parser.parse_args()

    with open(args.view) as handle:
        lines = handle.read().split("\n")

    # OpenSTA refuses a second library of the same name, and a corner's early and late views are read together.
    match = LIBRARY.match(lines[0])
    if not match:
        sys.exit(f"handoff_liberty: {args.view} does not begin with a library group")
    name = match.group(1)
    if name.endswith(("_early", "_late")):
        sys.exit(f"handoff_liberty: {args.view} is already named {name}")
    lines[0] = f"library ({name}_{args.side}) {{"

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_liberty: {name}_{args.side} in {args.output}")


if __name__ == "__main__":
    main()
