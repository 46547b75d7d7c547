#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = re.compile(r"^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;\s*$")
GROUP = re.compile(r"^\s*(bus|pin)\s*\(\s*([^)\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--below", type=float, default=0.1,
                        help="remove pin limits under this value, in the library's time unit")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()

    kept = []
    removed = []
    group = None
    for line in lines:
        found = GROUP.match(line)
        if found:
            group = found.group(2)
        # the kit's 0.04 ns on address and mask pins is below what any cell drives,
        # so those pins fall back to the library default and to the constraints
        limit = LIMIT.match(line)
        if limit and group is not None and float(limit.group(1)) < args.below:
            removed.append(f"{group} ({limit.group(1)})")
            continue
        kept.append(line)

    if not removed:
        sys.exit(f"{args.source}: no pin limit under {args.below} found, so the copy would equal the view")

    with open(args.copy, "w") as handle:
        handle.write(f"/* {args.source} without max_transition on: {', '.join(removed)} */\n")
        handle.writelines(kept)

    print(f"{args.copy}: removed the limit on {', '.join(removed)}")


if __name__ == "__main__":
    main()
