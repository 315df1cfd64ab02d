import os
import re
import subprocess
from collections import Counter
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

IHP_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IHP_SRAM = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
IHP_CLOCK_GATES = PROJECT / "tests/scan/sg13g2_clock_gates.v"

# behavioural cores that the kit's macro models instantiate
IHP_SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
MODULE_PATTERN = re.compile(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class NetlistError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{what} {path} is missing")
    return path


# modules of a netlist, with their ports and instance counts
def parse_netlist(path):
    text = require(path, "netlist").read_text()
    modules = {}
    for match in MODULE_PATTERN.finditer(text):
        name, body = match.group(1), match.group(3)
        ports = {}
        for direction, msb, lsb, names in PORT_PATTERN.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for port in names.split(","):
                ports[port.strip()] = (direction, width)
        instances = Counter()
        for cell, _ in INSTANCE_PATTERN.findall(body):
            if cell not in KEYWORDS:
                instances[cell] += 1
        if not ports:
            raise NetlistError(f"module {name} in {path} has no ports")
        modules[name] = {"ports": ports, "instances": instances, "file": Path(path)}
    if not modules:
        raise NetlistError(f"no module found in {path}")
    return modules


def liberty_cell_models(liberty, models):
    # Yosys writes each cell's function from the Liberty view, and leaves out
    # the clock gates, whose latch is a statetable.
    require(liberty, "Liberty view")
    models.parent.mkdir(parents=True, exist_ok=True)
    log = models.with_suffix(".log")
    written = models.with_suffix(".new")
    command = ["yosys", "-q", "-l", str(log), "-p",
               f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {written}"]
    if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode != 0:
        raise NetlistError(f"yosys could not read {liberty}, see {log}")

    write_if_changed(models, written.read_text())
    written.unlink()
    return [models]


# an unchanged file keeps its date, so that a build can be reused
def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def ihp_cell_models(work):
    return liberty_cell_models(IHP_LIBERTY, work / "sg13g2_cells.v") + [require(IHP_CLOCK_GATES, "clock gate model")]


# cell names, and those with edge-triggered state
def cell_kinds(model_files):
    names, flops = set(), set()
    for path in model_files:
        for match in MODULE_PATTERN.finditer(Path(path).read_text()):
            names.add(match.group(1))
            if re.search(r"always\s*@\s*\(\s*(posedge|negedge)", match.group(3)):
                flops.add(match.group(1))
    return names, flops


# the kit's functional SRAM models
def ihp_macro_models(cell_names):
    files = []
    for name in sorted(cell_names):
        if not name.startswith("RM_IHPSG13_"):
            continue
        files.append(require(IHP_SRAM / f"{name}.v", "SRAM model"))
        for prefix, core in IHP_SRAM_CORES.items():
            if name.startswith(prefix):
                core_path = require(IHP_SRAM / core, "SRAM core model")
                if core_path not in files:
                    files.append(core_path)
    return files


# leaf cells under top, through the modules that the netlists define
def hierarchy(modules, top):
    if top not in modules:
        raise NetlistError(f"module {top} is not defined in the netlists")
    total = Counter()
    for cell, count in modules[top]["instances"].items():
        if cell in modules:
            for leaf, leaf_count in hierarchy(modules, cell).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    return total
