#!/usr/bin/env python3
"""Copy a DEF with the clk trunk rule's Metal4 and Metal5 widths halved, as a bad input for the clock check."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    rules = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
    trunk = rules and re.search(r"- clock_trunk\b.*?;", rules.group(0), re.S)
    if not trunk:
        sys.exit(f"{source} has no clock_trunk rule")

    def halve(match):
        return f"{match.group(1)}{int(match.group(2)) // 2}"

    changed, count = re.subn(r"(\+ LAYER Metal[45] WIDTH )(\d+)", halve, trunk.group(0))
    if count != 2:
        sys.exit(f"clock_trunk in {source} sets {count} widths on Metal4 and Metal5, not 2")
    start = rules.start() + trunk.start()
    with open(target, "w") as handle:
        handle.write(text[:start] + changed + text[start + len(trunk.group(0)):])


if __name__ == "__main__":
    main()
