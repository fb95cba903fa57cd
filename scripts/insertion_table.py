#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TILE_COUNT = 8
LOG_NAME = re.compile(r"flat_(func|shift)_(SS|FF)\.log$")
ROW = re.compile(r"^  (tile (\d+) core_clk|sram (u_tile(\d+)/\S+))\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+-?\d+\.\d$")
MODE_TITLES = {"func": "Functional mode", "shift": "Shift mode"}


def fail(text):
    sys.exit(f"insertion table: {text}")


# Rows of the arrival table that the flat timing prints after its header line,
# keyed by instance: (tile index, sinks, least, mean, most).
def read_log(path, mode, corner):
    header = f"{mode} {corner} clock arrivals (ps): count, least, mean, most, spread"
    rows = {}
    inside = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line == header:
                inside = True
                continue
            if not inside:
                continue
            if not line.startswith("  "):
                break
            match = ROW.match(line)
            if not match:
                continue
            tile, sram, sram_tile = match.group(2), match.group(3), match.group(4)
            name = sram if sram else f"u_tile{tile}"
            rows[name] = (int(tile if tile else sram_tile),) + match.group(5, 6, 7, 8)
    if not inside:
        fail(f"{path} has no line '{header}'")
    tiles = sorted(row[0] for name, row in rows.items() if not name.count("/"))
    if tiles != list(range(TILE_COUNT)):
        fail(f"{path} lists tiles {tiles}, not 0 to {TILE_COUNT - 1}")
    if not any("/" in name for name in rows):
        fail(f"{path} lists no SRAM")
    return rows


def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    def row(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, row(header), rule] + [row(cells) for cells in lines] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Clock insertion by tile and SRAM, as an RST table.")
    parser.add_argument("logs", nargs="+", help="flat timing logs, flat_MODE_CORNER.log")
    logs = parser.parse_args().logs

    found = {}
    for path in logs:
        match = LOG_NAME.search(path)
        if not match:
            fail(f"{path} is not named flat_MODE_CORNER.log")
        found[match.groups()] = read_log(path, *match.groups())
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in found:
                fail(f"no log for {mode} at {corner}")
        if found[(mode, "SS")].keys() != found[(mode, "FF")].keys():
            fail(f"the {mode} logs at SS and FF list different instances")

    out = [".. generated-by: scripts/insertion_table.py from"]
    out += [f"   {os.path.relpath(path)}" for path in logs]
    out += [
        "",
        "Clock insertion",
        "===============",
        "",
        "Arrival of ``core_clk`` from the port of ``agu_group`` at the clock pins of",
        "each tile's registers and SRAMs, in ps, midway between early and late. The",
        "figures come from the flat timing of the routed group, read with each",
        "level's own parasitics. A tile's least, mean and most are over all its",
        "registers and SRAMs. The SRAMs have a typical view only, which every corner",
        "reads, so their figures are estimates.",
        "",
    ]
    header = ["Instance", "Sinks", "SS least", "SS mean", "SS most", "FF least", "FF mean", "FF most"]
    for mode in MODES:
        slow, fast = found[(mode, "SS")], found[(mode, "FF")]
        title = MODE_TITLES[mode]
        out += [title, "-" * len(title), ""]
        for heading, is_sram in (("Tiles", False), ("SRAMs", True)):
            picked = sorted((name for name in slow if ("/" in name) == is_sram),
                            key=lambda name: (slow[name][0], name))
            lines = [[name, slow[name][1], *slow[name][2:], *fast[name][2:]] for name in picked]
            out += [heading, "~" * len(heading), ""] + table(header, lines)
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
