#!/usr/bin/env python3
import json
import pathlib
import re
import sys

DIVIDERS = ("u_dat_clock.u_gate.u_cell", "u_clocks.u_link_gate.u_cell")


def fail(message):
    print(f"X CHECK FAIL: {message}")
    sys.exit(1)


def main():
    # elaborated design as JSON, include to write, RTL files
    design_path, output_path, *rtl = sys.argv[1:]
    design = json.loads(pathlib.Path(design_path).read_text())
    if len(design["modules"]) == 0 or "vsc_top" not in design["modules"]:
        fail(f"no vsc_top in {design_path}")
    top = design["modules"]["vsc_top"]

    # GATES IN THE RTL
    # An instance of vsc_clk_gate named u_*_gate outside the two dividers' modules.
    rtl_gates = 0
    for path in rtl:
        if pathlib.Path(path).name in ("vsc_dat_clock.sv", "vsc_clocks.sv"):
            continue
        text = pathlib.Path(path).read_text()
        rtl_gates += len(re.findall(r"^\s*vsc_clk_gate\b[^;]*?\bu_\w+_gate\s*\(", text, re.M | re.S))

    # GATES AND THEIR REGISTERS
    names = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                index = (offset + width - 1 - position) if upto else (offset + position)
                names[bit] = (name, index, width)
    gates = {}
    for name, cell in top["cells"].items():
        if not cell["type"].startswith("ICG"):
            continue
        if not re.search(r"_gate\.u_cell$", name) or name.endswith(DIVIDERS):
            continue
        gates[name[:-len(".u_cell")]] = cell["connections"]["GCLK"][0]
    groups = {gate: [] for gate in gates}
    clocks = {bit: gate for gate, bit in gates.items()}
    for name, cell in top["cells"].items():
        if "dff" not in cell["type"] or "CLK" not in cell["connections"]:
            continue
        gate = clocks.get(cell["connections"]["CLK"][0])
        if gate is None:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                fail(f"a register bit behind {gate} has no name")
            groups[gate].append(names[bit])

    if rtl_gates and not gates:
        fail(f"the RTL has {rtl_gates} register-group gates and the elaborated design none")
    for gate, bits in groups.items():
        if not bits:
            fail(f"gate {gate} drives no register")

    # INCLUDE
    with open(output_path, "w") as out:
        out.write(f"localparam integer GATED_GROUPS = {len(groups)};\n")
        if not groups:
            out.write("wire [0:0] gated_unknown = 1'b0;\n")
            out.write("function automatic [8*96-1:0] gated_name(input integer index);\n  gated_name = \"none\";\nendfunction\n")
        else:
            for number, (gate, bits) in enumerate(sorted(groups.items())):
                terms = [f"dut.\\{name} " + ("" if width == 1 else f"[{index}]") for name, index, width in bits]
                out.write(f"wire [{len(terms) - 1}:0] gated_{number} = {{{', '.join(terms)}}};\n")
            out.write(f"wire [{len(groups) - 1}:0] gated_unknown = {{"
                      + ", ".join(f"^gated_{number} === 1'bx" for number in reversed(range(len(groups)))) + "};\n")
            out.write("function automatic [8*96-1:0] gated_name(input integer index);\n  case (index)\n")
            for number, (gate, bits) in enumerate(sorted(groups.items())):
                out.write(f"    {number}: gated_name = \"{gate} ({len(bits)} registers)\";\n")
            out.write("    default: gated_name = \"none\";\n  endcase\nendfunction\n")
    print(f"X CHECK GROUPS: {len(groups)} gated groups, {sum(len(bits) for bits in groups.values())} registers; "
          f"{rtl_gates} group gate instances in the RTL")
    for gate, bits in sorted(groups.items()):
        print(f"  {gate}: {len(bits)} registers")


if __name__ == "__main__":
    main()
