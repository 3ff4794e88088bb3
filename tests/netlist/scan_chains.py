import argparse
import sys

import netlist

CHAIN_PORTS = [(f"host_rx_data[{i}]", f"host_tx_data[{i}]") for i in range(4)] + \
              [(f"drive_rx_data[{i}]", f"drive_tx_data[{i}]") for i in range(4)]


def trace_chain(design, scan_in, scan_out):
    """Walk one chain from its scan-out pad back to its scan-in pad."""
    out_pad = design.pad_of_port(scan_out)
    in_pad = design.pad_of_port(scan_in)
    if out_pad is None or in_pad is None:
        raise ValueError(f"no pad on {scan_out} or {scan_in}")
    scan_in_net = in_pad.net("p2c")

    registers = []
    lockups = []
    inversions = 0
    seen = set()
    inst, pin, flips = design.through_buffers(out_pad.net("c2p"))
    inversions += flips
    while True:
        if inst is None or not netlist.FLOP_CELLS.match(inst.cell) or pin != "Q":
            where = inst.name if inst else pin
            raise ValueError(f"chain broken at {where} after {len(registers)} registers")
        if inst.name in seen:
            raise ValueError(f"chain loops at {inst.name}")
        seen.add(inst.name)
        registers.append(inst)

        if "SCD" not in inst.pins:
            # Head: a plain register whose data input is the scan-in pad
            source, _, flips = design.through_buffers(inst.net("D"))
            if source is not in_pad:
                raise ValueError(f"chain ends on {inst.name}, which is not fed by {scan_in}")
            inversions += flips
            break

        inst, pin, flips = design.through_buffers(inst.net("SCD"))
        inversions += flips
        if inst is not None and netlist.LATCH_CELLS.match(inst.cell):
            lockups.append(inst)
            inst, pin, flips = design.through_buffers(inst.net("D"))
            inversions += flips
        if inst is None and pin == scan_in_net:
            raise ValueError(f"chain reaches {scan_in} without a head register")

    registers.reverse()
    lockups.reverse()
    return registers, lockups, inversions & 1


def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        chains[int(fields[0])] = {
            "head": fields[1].replace("\\", ""),
            "tail": fields[2].replace("\\", ""),
            "lockups": int(fields[-2]),
            "length": int(fields[-1]),
        }
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the layout run")
    parser.add_argument("--out", required=True, help="SystemVerilog include for the flush bench")
    args = parser.parse_args()

    design = netlist.load(args.netlist)
    failures = []

    # TRACE
    chains = []
    for index, (scan_in, scan_out) in enumerate(CHAIN_PORTS):
        try:
            chains.append(trace_chain(design, scan_in, scan_out))
        except ValueError as error:
            failures.append(f"chain {index}: {error}")
            chains.append(([], [], 0))

    # COVERAGE
    owner = {}
    for index, (registers, _, _) in enumerate(chains):
        for register in registers:
            if register.name in owner:
                failures.append(f"{register.path} is on chains {owner[register.name]} and {index}")
            owner[register.name] = index
    scan_registers = [f for f in design.flops() if "SCD" in f.pins]
    off_chain = [f for f in scan_registers if f.name not in owner]
    for register in off_chain[:20]:
        failures.append(f"{register.path} is on no chain")
    if len(off_chain) > 20:
        failures.append(f"{len(off_chain) - 20} more scan registers are on no chain")

    # LAYOUT REPORT
    try:
        report = read_report(args.report)
    except (OSError, ValueError, IndexError) as error:
        failures.append(f"cannot read the chain report: {error}")
        report = {}
    for index, (registers, lockups, _) in enumerate(chains):
        if not registers:
            continue
        expected = report.get(index)
        if expected is None:
            failures.append(f"chain {index} is missing from the chain report")
            continue
        if len(registers) + len(lockups) != expected["length"] or len(lockups) != expected["lockups"]:
            failures.append(f"chain {index}: {len(registers)} registers and {len(lockups)} lockup latches "
                            f"in the netlist, the report has length {expected['length']} "
                            f"with {expected['lockups']} latches")
        if registers[0].path != expected["head"] or registers[-1].path != expected["tail"]:
            failures.append(f"chain {index}: ends differ from the report")

    # TABLE
    print(f"{'chain':>5} {'scan in':<18} {'scan out':<18} {'registers':>9} {'lockups':>7} {'inverted':>8}")
    for index, ((scan_in, scan_out), (registers, lockups, inverted)) in enumerate(zip(CHAIN_PORTS, chains)):
        print(f"{index:>5} {scan_in:<18} {scan_out:<18} {len(registers):>9} {len(lockups):>7} {inverted:>8}")
    print(f"scan registers {len(scan_registers)}, heads {sum(1 for r in chains if r[0])}, "
          f"on chains {len(owner)}")

    with open(args.out, "w") as handle:
        lengths = ", ".join(str(len(r[0])) for r in chains)
        inverted = ", ".join(str(r[2]) for r in chains)
        handle.write(f"localparam int CHAIN_LENGTH [8] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [8] = '{{{inverted}}};\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("scan chains traced")


if __name__ == "__main__":
    main()
