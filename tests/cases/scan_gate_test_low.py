#!/usr/bin/env python3
import re
import sys

# The gate's SE pin is tied low, so scan_en no longer opens it and its flops
# take the clock only when the gate's enable happens to be high in shift. The
# chains' wiring is unchanged.


def main():
    source, target, gate = sys.argv[1:4]
    text = open(source).read()

    # FIND THE GATE
    pattern = re.compile(r"^ ICGx\w+ " + re.escape("\\" + gate) + r"\s+\((?:[^;]*?)\.SE\(([^()]+)\)", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"expected one clock gate {gate}, found {len(matches)}")
    test = matches[0]

    # TIE ITS TEST PIN LOW
    open(target, "w").write(text[:test.start(1)] + "1'b0" + text[test.end(1):])
    print(f"{gate}: SE {test.group(1)} -> 1'b0")


if __name__ == "__main__":
    main()
