import argparse
import collections
import re
import sys

BIT_INDEX = re.compile(r"\[\d+\]")
KIND = re.compile(r"\$_\w+_$")


def register_group(name):
    return KIND.sub("", BIT_INDEX.sub("", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="unknown registers written by the reset bench")
    args = parser.parse_args()

    groups = {"during": collections.Counter(), "after": collections.Counter()}
    try:
        with open(args.list) as handle:
            for line in handle:
                stage, has_reset, name = line.split()
                groups[stage][(int(has_reset), register_group(name))] += 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read {args.list}: {error}")
        sys.exit(1)

    # Registers still unknown after reset, by RTL register
    print(f"{'after':>6} {'during':>6} {'reset':>5}  register")
    for (has_reset, group), count in sorted(groups["after"].items(), key=lambda item: (item[0][0], item[0][1])):
        during = groups["during"][(has_reset, group)]
        print(f"{count:>6} {during:>6} {'yes' if has_reset else 'no':>5}  {group}")
    for stage in ("during", "after"):
        total = sum(groups[stage].values())
        plain = sum(count for (has_reset, _), count in groups[stage].items() if not has_reset)
        print(f"unknown {stage} reset: {total} registers, {plain} of them without a reset in the RTL")


if __name__ == "__main__":
    main()
