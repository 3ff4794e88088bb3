import argparse
import re
import sys

import netlist
import scan_chains

# One fault each, for showing that the checks fail
FAULTS = {
    "scan_enable": "the middle register of chain 3 has its scan enable tied low",
    "scan_link": "the middle register of chain 5 has its scan input tied low",
    "reset": "the CONTROL.host_reset register has its reset pin tied high",
}
RESET_REGISTER = "u_core.u_spi.host_reset"


def middle_of_chain(design, chain):
    scan_in, scan_out = scan_chains.CHAIN_PORTS[chain]
    registers, _, _ = scan_chains.trace_chain(design, scan_in, scan_out)
    return registers[len(registers) // 2]


def reconnect(text, inst, pin, value):
    start = text.find(f" {inst.name} ")
    if start < 0:
        raise ValueError(f"{inst.name} not found in the netlist text")
    end = text.find(";", start)
    statement = text[start:end]
    pattern = re.compile(r"\.%s\((\s*[^()]*?\s*)\)" % re.escape(pin))
    if len(pattern.findall(statement)) != 1:
        raise ValueError(f"{inst.name} has no single {pin} connection")
    statement = pattern.sub(f".{pin}({value})", statement)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = netlist.load(args.netlist)
    with open(args.netlist) as handle:
        text = handle.read()

    try:
        if args.fault == "scan_enable":
            inst = middle_of_chain(design, 3)
            text = reconnect(text, inst, "SCE", "1'b0")
        elif args.fault == "scan_link":
            inst = middle_of_chain(design, 5)
            text = reconnect(text, inst, "SCD", "1'b0")
        else:
            matches = [f for f in design.flops() if f.path.startswith(RESET_REGISTER + "$")]
            if len(matches) != 1:
                raise ValueError(f"{len(matches)} registers match {RESET_REGISTER}")
            inst = matches[0]
            text = reconnect(text, inst, "RESET_B", "1'b1")
    except ValueError as error:
        print(f"FAIL: cannot make the faulty copy: {error}")
        sys.exit(1)

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {FAULTS[args.fault]} ({inst.path})")


if __name__ == "__main__":
    main()
