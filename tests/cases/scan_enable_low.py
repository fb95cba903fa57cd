#!/usr/bin/env python3
import re
import sys

# The first scan flop of the netlist has its scan enable tied low, so it loads D
# in shift and its chain loses the pattern. The chain's wiring is unchanged.
SCAN_ENABLE = re.compile(r"^( SDF[HL]x\d+_ASAP7_75t_\w+ (\S+)\s+\((?:[^;]*?))\.SE\(([^()]+)\)", re.M)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flop = SCAN_ENABLE.search(text)
    if not flop:
        sys.exit(f"{source}: no scan flop")

    open(target, "w").write(text[:flop.start(3)] + "1'b0" + text[flop.end(3):])
    print(f"{flop.group(2)}: SE {flop.group(3)} -> 1'b0")


if __name__ == "__main__":
    main()
