#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_core_nets.py IN.spef OUT.spef")
    source, target = sys.argv[1], sys.argv[2]
    kept = dropped = 0
    with open(source) as spef, open(target, "w") as out:
        block = None
        for line in spef:
            if block is None:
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
    if not kept:
        sys.exit(f"{source}: no net found")
    print(f"{target}: {kept} nets kept, {dropped} port nets left to pin loads")


if __name__ == "__main__":
    main()
