#!/usr/bin/env python3
import re
import sys

# The first and the last scan flop of the netlist trade their scan inputs, which
# joins the head of one chain to the tail of another or closes a loop in one.
SCAN_INPUT = re.compile(r"^( SDF[HL]x\d+_ASAP7_75t_\w+ (\S+)\s+\((?:[^;]*?))\.SI\(([^()]+)\)", re.M)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flops = list(SCAN_INPUT.finditer(text))
    if len(flops) < 2:
        sys.exit(f"{source}: fewer than two scan flops")
    first, last = flops[0], flops[-1]
    if first.group(3) == last.group(3):
        sys.exit(f"{first.group(2)} and {last.group(2)} share their scan input")

    swapped = (text[:first.start(3)] + last.group(3) + text[first.end(3):last.start(3)] +
               first.group(3) + text[last.end(3):])
    open(target, "w").write(swapped)
    print(f"{first.group(2)}: SI {first.group(3)} -> {last.group(3)}")
    print(f"{last.group(2)}: SI {last.group(3)} -> {first.group(3)}")


if __name__ == "__main__":
    main()
