#!/usr/bin/env python3
import sys

# core_clk keeps the value that $dumpvars gives it, and its later changes are
# dropped. Every other signal of the dump is kept as it is.


def clock_identifier(header, scope):
    stack = []
    for line in header:
        words = line.split()
        if words[:1] == ["$scope"]:
            stack.append(words[2])
        elif words[:1] == ["$upscope"]:
            stack.pop()
        elif words[:1] == ["$var"] and "/".join(stack) == scope and words[4] == "core_clk":
            return words[3]
    sys.exit(f"idle_clock_stopped: no core_clk in scope {scope}")


def main():
    source, target, scope = sys.argv[1:4]
    with open(source) as vcd, open(target, "w") as copy:
        header = []
        for line in vcd:
            copy.write(line)
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        identifier = clock_identifier(header, scope)

        seen = False
        dropped = 0
        for line in vcd:
            if line[:1] in "01xzXZ" and line[1:].rstrip("\n") == identifier:
                if seen:
                    dropped += 1
                    continue
                seen = True
            copy.write(line)
    if dropped == 0:
        sys.exit(f"idle_clock_stopped: core_clk never changes in {source}")
    print(f"idle_clock_stopped: {dropped} changes of core_clk dropped")


if __name__ == "__main__":
    main()
