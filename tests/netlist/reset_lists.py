import argparse
import re

import netlist

# Synthesis records the RTL register's kind in the instance name. A digit
# after the clock and reset polarities is the reset value, so only those
# registers have a reset in the RTL.
RESET_KIND = re.compile(r"\$_DFFE?_[NP][NP][01]")


def reference(inst, pin):
    name = inst.name + " " if inst.name.startswith("\\") else inst.name
    return f"dut.{name}.{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include for the reset bench")
    args = parser.parse_args()

    design = netlist.load(args.netlist)
    output_pads = []
    for port, direction in sorted(design.ports.items()):
        if direction != "output":
            continue
        for bit in design.port_bits(port):
            pad = design.pad_of_port(bit)
            if pad is None or "c2p" not in pad.pins:
                print(f"FAIL: output {bit} has no pad")
                raise SystemExit(1)
            output_pads.append(pad)

    registers = sorted(design.flops(), key=lambda inst: inst.path)
    with_reset = [r for r in registers if RESET_KIND.search(r.name)]

    lines = [
        f"localparam int REGISTER_COUNT = {len(registers)};",
        f"localparam int REGISTERS_WITH_RESET = {len(with_reset)};",
        f"localparam int OUTPUT_PAD_COUNT = {len(output_pads)};",
        "",
        "task automatic check_output_pads(inout int unknown);",
    ]
    for pad in output_pads:
        lines.append(f"  if ($isunknown({reference(pad, 'c2p')})) "
                     f"note_pad(\"{pad.path}\", unknown);")
    lines += ["endtask", "", "task automatic check_registers(inout int unknown_reset, inout int unknown_plain);"]
    for register in registers:
        has_reset = int(bool(RESET_KIND.search(register.name)))
        lines.append(f"  if ($isunknown({reference(register, 'Q')})) "
                     f"note_register(\"{register.path}\", {has_reset}, unknown_reset, unknown_plain);")
    lines.append("endtask")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(output_pads)} output pads, {len(registers)} registers, "
          f"{len(with_reset)} with a reset in the RTL")


if __name__ == "__main__":
    main()
