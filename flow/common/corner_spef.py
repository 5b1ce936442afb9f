"""Writes a corner's SPEF from one extracted at nominal RC, by scaling its capacitance unit."""

import argparse
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--scale", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.spef) as source, open(options.out, "w") as target:
        # Only the header is rewritten, and the body is copied as it is.
        for line in source:
            found = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if found:
                value = float(found.group(1)) * options.scale
                target.write(f"*C_UNIT {value:g} {found.group(2)}\n")
                shutil.copyfileobj(source, target, 1 << 20)
                return 0
            if line.startswith("*D_NET"):
                break
            target.write(line)
    print(f"{options.spef} has no capacitance unit before its first net", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
