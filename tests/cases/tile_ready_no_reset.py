#!/usr/bin/env python3
import re
import sys

# The register's D pin is fed from its own output through an inverter (the scan
# flop has only QN), so it keeps its start value like a register without reset.
REGISTER = r"\u_landing.u_req_skid.ready_q"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # FIND THE REGISTER
    pattern = re.compile(r"^( \w+ " + re.escape(REGISTER) + r"\S*\s+\((.*?)\);\n)", re.M | re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"expected one instance of {REGISTER}, found {len(matches)}")
    instance, pins = matches[0]
    output = re.search(r"\.QN\(([^()]+)\)", pins)
    data = re.search(r"\.D\(([^()]+)\)", pins)
    if not output or not data:
        sys.exit(f"{REGISTER} has no QN or D pin")

    # FEED IT FROM ITSELF
    changed = instance.replace(data.group(0), ".D(ready_hold)")
    hold = (" wire ready_hold;\n" + changed +
            f" INVx1_ASAP7_75t_R ready_hold_inverter (.A({output.group(1)}),\n    .Y(ready_hold));\n")
    open(target, "w").write(text.replace(instance, hold))
    print(f"{REGISTER}: D was {data.group(1)}, now the inverse of its own output {output.group(1)}")


if __name__ == "__main__":
    main()
