#!/usr/bin/env python3
"""Give one unit bench run its verdict from the bench's result line."""
import argparse
import re
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit", type=int, required=True)
    parser.add_argument("--start", type=float, required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = re.compile(rf"^{re.escape(args.top)}: (\d+) passed, (\d+) failed\s*$")
    passed = failed = None
    try:
        with open(args.log, errors="replace") as handle:
            for line in handle:
                match = result.match(line)
                if match:
                    passed, failed = int(match.group(1)), int(match.group(2))
    except OSError as error:
        print(f"cannot read {args.log}: {error}", file=sys.stderr)

    # A run passes only on its own line with no failure, some checks done and
    # a clean exit. The simulator exits 1 on any $error, so a clean count
    # with a bad exit is a crash or an error outside the count.
    reasons = []
    if args.exit == 124:
        reasons.append(f"timed out after {args.timeout} s")
    elif args.exit != 0:
        reasons.append(f"exit {args.exit}")
    if passed is None:
        reasons.append("no result line")
    elif passed == 0:
        reasons.append("no check passed")
    verdict = "FAIL" if reasons or failed else "PASS"
    counts = [] if passed is None else [f"{passed} passed, {failed} failed"]
    detail = ", ".join(counts + reasons)
    line = f"{verdict}  {args.run:<18} seed {args.seed:<3} {time.time() - args.start:7.1f} s  {detail}"
    with open(args.out, "w") as handle:
        handle.write(line + "\n")
    print(line)


if __name__ == "__main__":
    main()
