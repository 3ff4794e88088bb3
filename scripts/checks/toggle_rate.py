#!/usr/bin/env python3
"""Toggle rate of the core's signals in each dumped slice of the workload run."""
import argparse
import re
import sys

CLOCK_NS = 8.695
CLOCK_LIKE = 0.8  # toggles per clk cycle; no data bit of either domain comes near it


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the run's log, which must end in a pass")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        log = handle.read()
    if not re.search(r"^BENCH PASS", log, re.M):
        sys.exit(f"FAIL  activity  the workload run did not pass, see {arguments.log}")
    window = [int(value) for value in re.findall(r"^FIGURE workload_(?:start|end)_ns (\d+)", log, re.M)]
    if len(window) != 2:
        sys.exit(f"FAIL  activity  {arguments.log} gives no workload window")

    widths = {}
    scale = 1.0
    slices = []
    toggles = {}
    values = {}
    on = False
    checkpoint = False
    start = now = 0
    with open(arguments.vcd) as handle:
        for line in handle:
            if line.startswith("$var"):
                words = line.split()
                widths[words[3]] = int(words[2])
            elif line.startswith("$timescale"):
                text = line if "$end" in line else line + next(handle)
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)\b", text)
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            elif line.startswith("#"):
                now = int(line[1:]) * scale
            elif line.startswith("$dumpon"):
                on = True
                checkpoint = True
                start = now
                toggles = {}
            elif line.startswith("$dumpoff"):
                if on:
                    slices.append((start, now, toggles))
                on = False
                checkpoint = True
            elif line.startswith("$end"):
                checkpoint = False
            elif line[0] in "01xzXZ" or line[0] in "bB":
                if line[0] in "bB":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:].strip()
                value = value.rjust(widths.get(code, 1), "0")
                previous = values.get(code)
                values[code] = value
                if on and not checkpoint and previous is not None:
                    flips = sum(1 for old, new in zip(previous, value) if old != new and old in "01" and new in "01")
                    toggles[code] = toggles.get(code, 0) + flips
    if not slices:
        sys.exit(f"FAIL  activity  {arguments.vcd} holds no dumped slice")

    bits = sum(widths.values())
    rates = []
    clock_bits = set()
    for begin, end, counts in slices:
        cycles = (end - begin) / CLOCK_NS
        for code, count in counts.items():
            if count / cycles > CLOCK_LIKE and widths[code] == 1:
                clock_bits.add(code)
    data_bits = bits - len(clock_bits)
    with open(arguments.out, "w") as handle:
        handle.write(f"workload_window_ns {window[0]} {window[1]}\n")
        handle.write(f"bits {data_bits} clock_like {len(clock_bits)}\n")
        for begin, end, counts in slices:
            cycles = (end - begin) / CLOCK_NS
            total = sum(count for code, count in counts.items() if code not in clock_bits)
            rate = total / (data_bits * cycles)
            inside = window[0] <= begin and end <= window[1]
            rates.append((rate, inside))
            handle.write(f"slice {begin:.0f} {end:.0f} {rate:.5f}{'' if inside else ' outside'}\n")
        inside = [rate for rate, within in rates if within]
        if not inside:
            sys.exit(f"FAIL  activity  no slice lies inside the workload window {window}")
        handle.write(f"mean {sum(inside) / len(inside):.5f}\n")
        handle.write(f"peak {max(inside):.5f}\n")
    print(f"{len(inside)} slices of the workload, {data_bits} signal bits ({len(clock_bits)} clock-like left out): "
          f"mean {sum(inside) / len(inside):.4f}, peak {max(inside):.4f} toggles per bit and clk cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
