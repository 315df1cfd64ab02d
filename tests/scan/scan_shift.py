#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_models import (PROJECT, NetlistError, cell_kinds, hierarchy, ihp_cell_models,
                         ihp_macro_models, parse_netlist)

# the specification's limit on one chain
MAX_FLOPS = 1000

# A chain is found up to SEARCH flops, and its output is compared over at
# least WINDOW shift cycles, so that a random match is out of the question.
SEARCH = 2000
WINDOW = 600
PASS_CYCLES = SEARCH + WINDOW

PARTITIONS = {"shuksan_ce": ["ce_antenna"]}


def arguments():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("block", help="ce_antenna or shuksan_ce")
    parser.add_argument("netlist", nargs="?", help="default build/BLOCK/results/6_final.v")
    parser.add_argument("--partition", action="append", default=[],
                        help="partition netlist, default build/PARTITION/results/6_final.v")
    parser.add_argument("--work", help="build folder, default build/gates-work/scan/BLOCK")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# One shift cycle takes 40 ns (25 MHz). scan_out is sampled just before
# scan_in changes, so the output of cycle t is the input of cycle t - L
# for a chain of L flops.
def bench_text(block, ports, clocks, cycles):
    width = ports["scan_in"][1]
    lines = ["module scan_bench;", f"  localparam int CYCLES = {cycles};"]
    connections = []
    for name, (direction, port_width) in ports.items():
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        else:
            held = "1'b1" if name in ("test_mode", "scan_en") or name.endswith("rst_n") else "'0"
            lines.append(f"  logic {vector}{name} = {held};")
        connections.append(f".{name}({name})")
    lines += [
        f"  logic [{width - 1}:0] pattern [CYCLES];",
        f"  logic [{len(clocks) - 1}:0] clocks [CYCLES];",
        "",
        f"  {block} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemh("pattern.hex", pattern);',
        '    $readmemh("clocks.hex", clocks);',
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      #10;",
        '      $display("out %h", scan_out);',
        "      scan_in = pattern[t];",
        "      #10;",
    ]
    lines += [f"      {clock} = clocks[t][{index}];" for index, clock in enumerate(clocks)]
    lines.append("      #20;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", '    $display("shift done");', "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def delay(output, pattern):
    # the chain length is the shift that makes the output follow the input
    cycles = len(output)
    for length in range(0, min(SEARCH, cycles - WINDOW) + 1):
        if output[length:] == pattern[:cycles - length]:
            return length
    return None


def main():
    options = arguments()
    block = options.block
    work = Path(options.work).absolute() if options.work else PROJECT / f"build/gates-work/scan/{block}"
    netlist = Path(options.netlist).absolute() if options.netlist else PROJECT / f"build/{block}/results/6_final.v"
    partitions = [Path(path).absolute() for path in options.partition]
    if not partitions:
        partitions = [PROJECT / f"build/{name}/results/6_final.v" for name in PARTITIONS.get(block, [])]

    # netlists and their cells
    modules = parse_netlist(netlist)
    for path in partitions:
        modules.update(parse_netlist(path))
    if block not in modules:
        raise NetlistError(f"module {block} is not in {netlist}")
    for name in PARTITIONS.get(block, []):
        if name not in modules:
            raise NetlistError(f"no partition netlist defines {name}")
    cells = hierarchy(modules, block)
    models = ihp_cell_models(work)
    model_names, flop_types = cell_kinds(models)
    macros = ihp_macro_models(cells)
    macro_names = {path.stem for path in macros}
    missing = sorted(cell for cell in cells if cell not in model_names and cell not in macro_names)
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    flops = sum(count for cell, count in cells.items() if cell in flop_types)

    # ports of the level
    ports = modules[block]["ports"]
    for name in ("test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise NetlistError(f"{block} has no port {name}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        raise NetlistError("scan_in and scan_out differ in width")
    clocks = sorted(name for name, (direction, _) in ports.items() if direction == "input" and name.endswith("clk"))
    if not clocks:
        raise NetlistError(f"{block} has no clock input")

    # every clock together, then each clock alone
    masks = [(1 << len(clocks)) - 1]
    if len(clocks) > 1:
        masks += [1 << index for index in range(len(clocks))]
    cycles = PASS_CYCLES * len(masks)
    generator = random.Random(options.seed)
    pattern = [[generator.randrange(2) for _ in range(chains)] for _ in range(cycles)]
    (work / "pattern.hex").write_text(
        "".join(f"{sum(bit << chain for chain, bit in enumerate(row)):x}\n" for row in pattern))
    (work / "clocks.hex").write_text("".join(f"{mask:x}\n" for mask in masks for _ in range(PASS_CYCLES)))
    (work / "scan_bench.sv").write_text(bench_text(block, ports, clocks, cycles))

    # build and shift
    print(f"scan: {block}, {netlist}" + "".join(f", {path}" for path in partitions))
    print(f"scan: {sum(cells.values())} cells, {flops} flops, clocks {' '.join(clocks)}")
    sources = [work / "scan_bench.sv", *models, *macros, netlist, *partitions]
    build_log = work / "build.log"
    started = time.time()
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "scan_bench",
               "-Mdir", str(work / "obj"), "-o", "scan_bench", *map(str, sources)]
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise NetlistError(f"verilator failed, see {build_log}")
    built = time.time()
    result = subprocess.run([str(work / "obj/scan_bench")], cwd=work, capture_output=True, text=True)
    (work / "shift.log").write_text(result.stdout + result.stderr)
    outputs = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("out ")]
    if result.returncode != 0 or "shift done" not in result.stdout or len(outputs) != cycles:
        raise NetlistError(f"the shift simulation did not finish, see {work / 'shift.log'}")
    print(f"scan: build {built - started:.0f} s, shift of {cycles} cycles {time.time() - built:.0f} s")
    bits = [[(int(value, 16) >> chain) & 1 for chain in range(chains)] for value in outputs]

    # chains
    def trace(rows, chain, first, invert=0):
        return "".join(str(row[chain] ^ invert) for row in rows[first:first + PASS_CYCLES])

    failures = 0
    on_chains = 0
    for chain in range(chains):
        length = delay(trace(bits, chain, 0), trace(pattern, chain, 0))
        problem = ""
        clock = ""
        if length is None:
            problem = "does not follow its scan_in"
            for source in range(chains):
                for invert in (0, 1):
                    if (source, invert) == (chain, 0):
                        continue
                    found = delay(trace(bits, chain, 0), trace(pattern, source, 0, invert))
                    if found is not None:
                        kind = "inverted " if invert else ""
                        problem = f"follows {kind}scan_in[{source}] after {found} flops"
            if len(set(trace(bits, chain, 0)[SEARCH:])) == 1:
                problem = "is stuck"
        else:
            on_chains += length
            clock = " ".join(clocks)
            if len(masks) > 1:
                alone = [clocks[index] for index in range(len(clocks))
                         if delay(trace(bits, chain, PASS_CYCLES * (index + 1)),
                                  trace(pattern, chain, PASS_CYCLES * (index + 1))) == length]
                clock = " ".join(alone)
                if len(alone) != 1:
                    problem = "does not shift on one clock alone"
            if not problem and length > MAX_FLOPS:
                problem = f"is longer than {MAX_FLOPS} flops"
            if not problem and length == 0:
                problem = "holds no flop"
        verdict = f"FAIL, {problem}" if problem else "pass"
        flops_text = f"{length} flops" if length is not None else "no length"
        ports_text = f"scan_in[{chain}] to scan_out[{chain}]"
        print(f"chain {chain:2d}  {ports_text:28s}  {flops_text:10s}  {clock:9s}  {verdict}")
        failures += bool(problem)

    print(f"scan: {on_chains} flops on {chains} chains, {flops} flops in the netlist")
    if on_chains != flops and failures == 0:
        print(f"scan: FAIL, {flops - on_chains} flops are on no chain")
        failures += 1
    return failures


if __name__ == "__main__":
    sys.stdout.reconfigure(line_buffering=True)
    try:
        failed = main()
    except (NetlistError, OSError) as error:
        print(f"scan: ERROR {error}")
        failed = 1
    print("SCAN FAIL" if failed else "SCAN PASS")
    sys.exit(1 if failed else 0)
