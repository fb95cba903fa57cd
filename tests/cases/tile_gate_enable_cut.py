#!/usr/bin/env python3
import re
import sys

# The gate's ENA pin is left unconnected, so its latch follows a floating enable
# while the rest of the netlist is unchanged.


def main():
    source, target, gate = sys.argv[1:4]
    text = open(source).read()

    # FIND THE GATE
    pattern = re.compile(r"^ ICGx\w+ " + re.escape("\\" + gate) + r"\s+\((?:[^;]*?)\.ENA\(([^()]+)\)", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"expected one clock gate {gate}, found {len(matches)}")
    enable = matches[0]

    # CUT ITS ENABLE
    open(target, "w").write(text[:enable.start(1)] + text[enable.end(1):])
    print(f"{gate}: ENA was {enable.group(1)}, now unconnected")


if __name__ == "__main__":
    main()
