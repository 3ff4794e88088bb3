#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spef_core_nets.py IN.spef OUT.spef [CAP_SCALE]")
    source, target = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    scaled = False
    kept = dropped = 0
    with open(source) as spef, open(target, "w") as out:
        block = None
        for line in spef:
            if block is None:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    line = f"*C_UNIT {float(value) * scale:g} {unit}\n"
                    scaled = True
                if line.startswith("*D_NET"):
                    block = [line]
                else:
                    out.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                if any(entry.startswith("*P ") for entry in block):
                    dropped += 1
                else:
                    out.writelines(block)
                    kept += 1
                block = None
    if block is not None:
        sys.exit(f"{source}: the last net has no *END")
    if not scaled:
        sys.exit(f"{source}: no *C_UNIT line")
    if not kept:
        sys.exit(f"{source}: no net found")
    print(f"{target}: {kept} nets kept, {dropped} port nets left to pin loads")


if __name__ == "__main__":
    main()
