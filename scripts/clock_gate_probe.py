#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_chains import Parser, TraceError

CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(R|L|SL)$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(text):
    sys.exit(f"clock gate probe: {text}")


def reference(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# GATES BY PATH
# Every clock gate below the top, through the modules that the netlists define.
def gate_paths(modules, name, prefix=()):
    found = []
    for cell, instance, _ in modules[name].instances:
        path = prefix + (instance,)
        if cell in modules:
            found.extend(gate_paths(modules, cell, path))
        elif CLOCK_GATE.match(cell):
            found.append(path)
    return found


def probe(options, gates):
    bench = options.bench
    scope = f"{bench}.{options.instance}"
    module = f"{bench}_gate_probe"
    lines = [f"// Written by scripts/clock_gate_probe.py from {', '.join(options.netlist)}.",
             "`timescale 1ns/1ps", "", f"module {module};", "",
             f"  localparam int GATES  = {len(gates)};",
             f"  localparam int START  = {options.start};",
             f"  localparam int CYCLES = {options.cycles};", "",
             "  // GATE PINS AND LATCHES",
             "  logic [GATES-1:0] clock;",
             "  logic [GATES-1:0] latch;",
             "  logic [GATES-1:0] gated;",
             "  string            gate_name [GATES];", ""]
    for index, path in enumerate(gates):
        cell = ".".join([scope] + [reference(part) for part in path])
        lines += [f"  assign clock[{index}] = {cell}.CLK;",
                  f"  assign latch[{index}] = {cell}.int_fwire_IQ;",
                  f"  assign gated[{index}] = {cell}.GCLK;"]
    lines += ["", "  initial begin"]
    lines += [f"    gate_name[{index}] = \"{'.'.join(path)}\";" for index, path in enumerate(gates)]
    lines += ["  end", ""]

    lines += f"""  // CHECKS
  logic [GATES-1:0] unknown   = '0;
  logic [GATES-1:0] seen_high = '0;
  logic [GATES-1:0] seen_low  = '0;

  task automatic sample(input int cycle);
    for (int i = 0; i < GATES; i++) begin
      if ($isunknown({{clock[i], latch[i], gated[i]}})) begin
        if (!unknown[i])
          $error("clock gates: %s has CLK %b, latch %b, GCLK %b, cycle %0d after reset", gate_name[i], clock[i],
                 latch[i], gated[i], cycle);
        unknown[i] = 1'b1;
      end else if (clock[i]) begin
        seen_high[i] = 1'b1;
      end else begin
        seen_low[i] = 1'b1;
      end
    end
  endtask

  // SEQUENCE
  // Samples fall a tenth of a nanosecond after each edge of {options.clock}, away from
  // the bench's own input changes and samples.
  initial begin
    int known;

    wait ({bench}.{options.reset} === 1'b0);
    wait ({bench}.{options.reset} === 1'b1);
    for (int cycle = 1; cycle <= START + CYCLES; cycle++) begin
      @(posedge {bench}.{options.clock});
      #0.1;
      if (cycle > START) sample(cycle);
      @(negedge {bench}.{options.clock});
      #0.1;
      if (cycle > START) sample(cycle);
    end

    known = 0;
    for (int i = 0; i < GATES; i++) begin
      if (unknown[i]) continue;
      if (seen_high[i] && seen_low[i])
        known++;
      else
        $error("clock gates: %s has a CLK that was not seen both high and low", gate_name[i]);
    end
    $display("clock gates: %0d known after reset, %0d unknown", known, GATES - known);
  end

endmodule

bind {bench} {module} u_gate_probe ();
""".splitlines()
    return lines


def main():
    parser = argparse.ArgumentParser(description="A probe of every clock gate of a netlist for a reset bench.")
    parser.add_argument("--bench", required=True, help="the bench's top module")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reset", default="core_rst_n")
    parser.add_argument("--start", type=int, required=True, help="cycles after the release left unsampled")
    parser.add_argument("--cycles", type=int, required=True, help="cycles sampled")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modules = {}
    try:
        for path in options.netlist:
            if not os.path.isfile(path):
                fail(f"missing netlist {path}")
            for name, module in Parser(path).modules().items():
                if name in modules:
                    fail(f"{path}: module {name} defined twice")
                modules[name] = module
    except (TraceError, OSError, UnicodeDecodeError) as error:
        fail(str(error))
    if options.top not in modules:
        fail(f"no module {options.top} in {', '.join(options.netlist)}")
    if options.cycles < 2:
        fail("fewer than two sampled cycles cannot show both phases of a divided clock")

    gates = gate_paths(modules, options.top)
    if not gates:
        fail(f"no clock gate in {options.top}")
    with open(options.out + ".new", "w") as output:
        output.write("\n".join(probe(options, gates)) + "\n")
    os.replace(options.out + ".new", options.out)
    print(f"clock gate probe: {len(gates)} gates of {options.top}, {options.out}")


if __name__ == "__main__":
    main()
