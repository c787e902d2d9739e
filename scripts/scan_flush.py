#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate netlist and compare what returns."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_models import write_models  # noqa: E402
from netlist_ports import escaped, instances, ports  # noqa: E402

CHAINS = 16
MARGIN = 32
SHIFT_PERIOD_NS = 10
HELD = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_core_n": "1'b1", "rst_fab_n": "1'b1"}
CLOCKS = ("clk_core", "clk_fab")


def read_chains(path):
    chains = {}
    clocks = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:4] != ["chain", "position", "clock", "instance"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            chain, position = int(fields[0]), int(fields[1])
            if fields[2] not in CLOCKS:
                raise ValueError(f"{path}:{number}: unknown clock {fields[2]}")
            if clocks.setdefault(chain, fields[2]) != fields[2]:
                raise ValueError(f"{path}:{number}: chain {chain} mixes clocks")
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
            members.append(fields[3])
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains, clocks


def testbench(top, port_list, chains, clocks, cycles, pattern):
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines.append(f"  localparam int CHAINS = {CHAINS};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int HALF = {SHIFT_PERIOD_NS // 2};")
    lengths = ", ".join(str(len(chains[chain])) for chain in range(CHAINS))
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    domains = ", ".join(str(CLOCKS.index(clocks[chain])) for chain in range(CHAINS))
    lines.append(f"  localparam int DOMAIN [CHAINS] = '{{{domains}}};")
    lines.append("")
    lines.append("  logic [1:0] clock = '0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("  logic [CHAINS-1:0] pattern [0:CYCLES];")
    lines.append("  int wrong [CHAINS];")
    lines.append("  int first_wrong [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("  int misplaced [CHAINS];")
    lines.append("  string first_misplaced [CHAINS];")
    lines.append("")

    connections = []
    for direction, width, name in port_list:
        if name in CLOCKS:
            connections.append(f"    .{name}(clock[{CLOCKS.index(name)}])")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in HELD:
            connections.append(f"    .{name}({HELD[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # shift pattern
    lines.append("  initial begin")
    for cycle in range(cycles + 1):
        lines.append(f"    pattern[{cycle}] = {CHAINS}'h{pattern[cycle]:04x};")
    lines.append("  end")
    lines.append("")

    # flop contents after the last shift edge
    # Flop p of a chain holds the bit sent at edge CYCLES - p, inverted once by each flop before it,
    # and shows it inverted on QN.
    lines.append("  task automatic check_contents;")
    for chain in range(CHAINS):
        for position, name in enumerate(chains[chain]):
            bit = (pattern[cycles - position] >> chain) & 1
            expected = bit ^ ((position + 1) & 1)
            lines.append(f"    if (dut.{escaped(name)}.QN !== 1'b{expected}) note_misplaced({chain}, {position}, "
                         f"\"{name}\");")
    lines.append("  endtask")
    lines.append("")
    lines.append("""  task automatic note_misplaced(int chain, int position, string name);
    if (misplaced[chain] == 0) begin
      first_misplaced[chain] = $sformatf("position %0d (%s)", position, name);
    end
    misplaced[chain]++;
  endtask

  initial begin
    int expected;
    int faults;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      unknown[chain] = 0;
      misplaced[chain] = 0;
      first_wrong[chain] = -1;
    end

    // shift
    // Each clock runs alone in turn, so a flop on the other clock does not move with its chain.
    // Bit k goes in before edge k. After edge k the output shows the bit sent at edge k - LENGTH + 1,
    // inverted once by each flop.
    for (int domain = 0; domain < 2; domain++) begin
      for (int k = 1; k <= CYCLES; k++) begin
        scan_in = pattern[k];
        #HALF;
        clock[domain] = 1'b1;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (DOMAIN[chain] == domain && k >= LENGTH[chain]) begin
            expected = pattern[k - LENGTH[chain] + 1][chain] ^ LENGTH[chain][0];
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end
            if (scan_out[chain] !== expected[0]) begin
              if (wrong[chain] == 0) begin
                first_wrong[chain] = k;
              end
              wrong[chain]++;
            end
          end
        end
        #(HALF - 1);
        clock[domain] = 1'b0;
      end
    end

    check_contents();

    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && misplaced[chain] == 0) begin
        $display("SCAN chain %0d: PASS, %0d flops, %0d bits returned", chain, LENGTH[chain],
                 CYCLES - LENGTH[chain] + 1);
      end else begin
        faults++;
        if (wrong[chain] != 0) begin
          $display("SCAN chain %0d: FAIL, %0d of %0d bits returned wrong (%0d unknown), first after edge %0d",
                   chain, wrong[chain], CYCLES - LENGTH[chain] + 1, unknown[chain], first_wrong[chain]);
        end
        if (misplaced[chain] != 0) begin
          $display("SCAN chain %0d: FAIL, %0d flops hold another position's bit, first at %s",
                   chain, misplaced[chain], first_misplaced[chain]);
        end
      end
    end
    $display("SCAN DONE %0d", faults);
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitch stage")
    parser.add_argument("--top", default="oaken_ha")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command line of the simulator, with {files} for the file list and {top} for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default="scan_flush")
    options = parser.parse_args()

    def verdict(passed, figure):
        print(f"CHECK {options.name}: {'PASS' if passed else 'FAIL'} {figure}")
        return 0 if passed else 1

    started = time.monotonic()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        text = Path(options.netlist).read_text()
        chains, clocks = read_chains(options.chains)
        port_list = ports(text, options.top)
        cells = instances(text, options.top)
        for path in options.macros:
            Path(path).stat()
    except (OSError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")

    # chain record against the netlist
    names = {name for _, _, name in port_list}
    for needed in list(HELD) + list(CLOCKS) + ["scan_in", "scan_out"]:
        if needed not in names:
            return verdict(False, f"cannot run: {options.netlist} has no port {needed}")
    absent = [name for chain in chains.values() for name in chain if name not in cells]
    if absent:
        return verdict(False, f"{len(absent)} chain flops are not in {options.netlist}, first {absent[0]}")
    not_scan = [name for chain in chains.values() for name in chain if "QN" not in cells[name][1]]
    if not_scan:
        return verdict(False, f"{len(not_scan)} chain members have no QN pin, first {not_scan[0]}")
    flops = sum(len(chain) for chain in chains.values())
    members = {name for chain in chains.values() for name in chain}
    outside = sorted(name for name, (cell, pins) in cells.items() if "SI" in pins and name not in members)
    if outside:
        return verdict(False, f"{len(outside)} scan flops of {options.netlist} are in no chain, first {outside[0]}")

    # Twice the longest chain, so every chain returns a full load before its contents are checked.
    cycles = 2 * max(len(chain) for chain in chains.values()) + MARGIN
    generator = random.Random(options.seed)
    # The first 16 bits of every chain are 0011 repeated, which gives each flop both edges and both levels.
    pattern = [((0xffff if (cycle // 2) % 2 else 0) if cycle < 16 else generator.getrandbits(CHAINS))
               for cycle in range(cycles + 1)]

    try:
        models = out / "cells.v"
        write_models([options.netlist], models)
    except (OSError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")
    bench = out / "scan_flush_tb.sv"
    bench.write_text(testbench(options.top, port_list, chains, clocks, cycles, pattern))
    files = out / "files.f"
    files.write_text("\n".join([str(models)] + [str(Path(path).resolve()) for path in options.macros]
                               + [str(Path(options.netlist).resolve()), str(bench)]) + "\n")

    command = [word.replace("{files}", str(files)).replace("{top}", "scan_flush_tb")
               for word in shlex.split(options.simulator)]
    log = out / "sim.log"
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started

    results = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SCAN ")]
    for line in results:
        if "FAIL" in line:
            print(line)
    done = [line for line in results if line.startswith("SCAN DONE")]
    passed = [line for line in results if re.match(r"SCAN chain \d+: PASS", line)]
    failed = sorted({int(re.match(r"SCAN chain (\d+)", line).group(1)) for line in results if "FAIL" in line})
    if not done:
        return verdict(False, f"the simulation ended without a result (exit {status}), see {log}")
    if status != 0:
        return verdict(False, f"the simulator exited {status}, see {log}")
    if failed:
        return verdict(False, f"{len(failed)} of {CHAINS} chains failed (chain {', '.join(map(str, failed))}), "
                              f"{flops} flops, {options.netlist}, {seconds:.0f} s")
    if len(passed) != CHAINS:
        return verdict(False, f"{len(passed)} of {CHAINS} chains reported, see {log}")
    return verdict(True, f"{CHAINS} chains, {flops} flops, {cycles} shift edges on each clock, {options.netlist}, "
                         f"{seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
