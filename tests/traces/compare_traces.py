#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
from gate_models import (PDK_ROOT, PROJECT, NetlistError, cell_kinds, hierarchy, ihp_cell_models,
                         ihp_macro_models, liberty_cell_models, parse_netlist, require,
                         write_if_changed)

SKY130_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SKY130_SRAM = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
SKY130_CLOCK_GATES = PROJECT / "tests/traces/sky130_clock_gates.v"
SKY130_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
PERIOD_NS = 7.142
CASES = ("rtl", "ihp", "sky130")
IHP_MACROS = {"RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"}


def arguments():
    parser = argparse.ArgumentParser(description="workload traces of the RTL and the netlists")
    parser.add_argument("cases", nargs="*", default=list(CASES), help=f"any of {', '.join(CASES)}")
    parser.add_argument("--ihp-top", default="build/shuksan_ce/results/6_final.v",
                        help="the top's IHP netlist, or rtl for the top's RTL around partition netlists")
    parser.add_argument("--ihp-partition", default="build/ce_antenna/results/6_final.v")
    parser.add_argument("--sky130", default="build/sky130/shuksan_ce.v")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads, at most 4")
    parser.add_argument("--jobs", type=int, default=4, help="verilator and compiler jobs")
    parser.add_argument("--work", default="build/gates-work/traces")
    return parser.parse_args()


def project_path(name):
    path = Path(name)
    return path if path.is_absolute() else PROJECT / path


def design():
    description = json.loads(require(PROJECT / "designs/shuksan_ce.json", "design description").read_text())
    rtl = [PROJECT / name for name in description["files"]]
    bench = [PROJECT / name for name in description["bench"]["files"]]
    return rtl, bench, description["bench"]["top"]


# every cell of the netlists needs a model, and every macro one of the kit's
def check_models(netlists, top, models, macros):
    modules = {}
    for path in netlists:
        modules.update(parse_netlist(path))
    cells = hierarchy(modules, top)
    names, _ = cell_kinds(models)
    missing = sorted(cell for cell in cells if cell not in names and cell not in macros)
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    return cells


def ihp_sources(options, work, rtl):
    models = ihp_cell_models(work)
    partition = require(project_path(options.ihp_partition), "partition netlist")
    if options.ihp_top == "rtl":
        top = [path for path in rtl if path.name != "ce_antenna.sv"]
        cells = check_models([partition], "ce_antenna", models, IHP_MACROS)
        netlists = [partition]
    else:
        netlists = [require(project_path(options.ihp_top), "top netlist"), partition]
        cells = check_models(netlists, "shuksan_ce", models, IHP_MACROS)
        # the bench imports the package
        top = [PROJECT / "rtl/ce_pkg.sv"]
    macros = ihp_macro_models(IHP_MACROS)
    print(f"ihp: {sum(cells.values())} cells in " + ", ".join(str(path) for path in netlists))
    return [*models, *macros, *top, *netlists]


def sky130_sources(options, work, rtl):
    netlist = require(project_path(options.sky130), "sky130 netlist")
    models = liberty_cell_models(SKY130_LIBERTY, work / "sky130_cells.v") + [require(SKY130_CLOCK_GATES, "clock gate model")]
    cells = check_models([netlist], "shuksan_ce", models, {SKY130_MACRO})

    # The kit's OpenRAM model prints every access, so a copy with its
    # VERBOSE parameter off is used.
    macro = require(SKY130_SRAM / f"{SKY130_MACRO}.v", "SRAM model")
    quiet = work / macro.name
    text = macro.read_text()
    if "parameter VERBOSE = 1" not in text:
        raise NetlistError(f"{macro} has no VERBOSE parameter to turn off")
    write_if_changed(quiet, text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
    print(f"sky130: {sum(cells.values())} cells in {netlist}")
    return [*models, quiet, PROJECT / "rtl/ce_pkg.sv", netlist]


def run_case(case, options, rtl, bench, bench_top):
    work = project_path(options.work) / case
    work.mkdir(parents=True, exist_ok=True)
    if case == "rtl":
        sources = [*ihp_cell_models(work), *ihp_macro_models(IHP_MACROS), *rtl]
    elif case == "ihp":
        sources = ihp_sources(options, work, rtl)
    else:
        sources = sky130_sources(options, work, rtl)

    # The bench's main process becomes one coroutine of about 180,000 lines,
    # which g++ takes over ten minutes to optimize at -Os or -O1. The model is
    # therefore compiled at -O0, and the workload still runs in under a minute
    # on a netlist.
    started = time.time()
    build_log = work / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(options.jobs), "--threads", str(options.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MODDUP",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", bench_top,
               "-Mdir", str(work / "obj"), "-o", "bench", *map(str, sources), *map(str, bench)]
    binary = work / "obj/bench"
    recorded = work / "command.txt"
    current = binary.is_file() and recorded.is_file() and recorded.read_text() == " ".join(command) \
        and all(path.stat().st_mtime < binary.stat().st_mtime for path in [*sources, *bench])
    if not current:
        recorded.unlink(missing_ok=True)
        with open(build_log, "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise NetlistError(f"verilator failed, see {build_log}")
        recorded.write_text(" ".join(command))
    built = time.time()

    # workload
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)
    run_log = work / "workload.log"
    with open(run_log, "w") as log:
        returned = subprocess.run([str(work / "obj/bench"), "+test=workload", f"+trace={trace_file}",
                                   f"+period_ns={PERIOD_NS}"], cwd=PROJECT, stdout=log,
                                  stderr=subprocess.STDOUT).returncode
    finished = time.time()
    lines = run_log.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else ""
    problem = ""
    if returned != 0 or verdict != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        problem = f"the workload did not pass ({verdict or 'no verdict'}), see {run_log}"

    # The bench prints the trace to its log with a TRACE prefix. A trace
    # file is read instead where the bench wrote one.
    trace = [line[len("TRACE "):] for line in lines if line.startswith("TRACE ")]
    if trace_file.is_file() and trace_file.stat().st_size:
        trace = trace_file.read_text().splitlines()
    if not trace:
        problem = problem or f"the workload left an empty trace, see {run_log}"
    (work / "transfers.txt").write_text("".join(line + "\n" for line in trace))
    figures = " ".join(line.split(maxsplit=1)[1] for line in lines if line.startswith("FIGURE "))
    print(f"{case}: build {built - started:.0f} s{'' if not current else ' (reused)'}, workload {finished - built:.0f} s, "
          f"{len(trace)} transfers, {figures}")
    return trace, problem


def main():
    options = arguments()
    unknown = [case for case in options.cases if case not in CASES]
    if unknown or not 1 <= options.threads <= 4 or options.jobs < 1:
        raise NetlistError(f"unknown case {' '.join(unknown)}" if unknown
                           else "threads must be 1 to 4, and jobs at least 1")
    rtl, bench, bench_top = design()
    cases = ["rtl"] + [case for case in options.cases if case != "rtl"]

    traces = {}
    failures = 0
    for case in cases:
        try:
            trace, problem = run_case(case, options, rtl, bench, bench_top)
        except (NetlistError, OSError) as error:
            trace, problem = [], str(error)
        if trace:
            traces[case] = trace
        if problem:
            print(f"{case}: FAIL, {problem}")
            failures += 1

    # comparison with the RTL
    reference = traces.get("rtl")
    for case in cases[1:]:
        if case not in traces or reference is None:
            continue
        trace = traces[case]
        if trace == reference:
            print(f"{case}: trace identical to the RTL's, {len(trace)} transfers")
            continue
        failures += 1
        first = next((index for index, (a, b) in enumerate(zip(reference, trace)) if a != b),
                     min(len(reference), len(trace)))
        print(f"{case}: FAIL, trace differs from the RTL's at transfer {first} "
              f"({len(trace)} transfers against {len(reference)})")
        if first < len(reference):
            print(f"  rtl   {reference[first]}")
        if first < len(trace):
            print(f"  {case:5s} {trace[first]}")
    return failures


if __name__ == "__main__":
    sys.stdout.reconfigure(line_buffering=True)
    try:
        failed = main()
    except (NetlistError, OSError) as error:
        print(f"traces: ERROR {error}")
        failed = 1
    print("TRACES FAIL" if failed else "TRACES PASS")
    sys.exit(1 if failed else 0)
