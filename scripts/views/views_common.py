# ----------------------------------------------------------------------------
# views_common.py: names, inputs and tool runs of the hand-off views
# ----------------------------------------------------------------------------
import os
import re
import subprocess
import sys
import time

VIEWS_DIR   = os.path.dirname(os.path.abspath(__file__))
SCRIPTS_DIR = os.path.dirname(VIEWS_DIR)
PROJECT_DIR = os.path.dirname(SCRIPTS_DIR)
sys.path.insert(0, SCRIPTS_DIR)

from flat_timing import flow_variable                                  # noqa: E402
from scan_shift import PARTITION, TOP, CheckError, reporter, require_tools  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS    = (TOP, PARTITION)
INSTANCE  = "u_automaton"

# Modes of each level as sign-off runs them
MODES = {
    TOP:       ("func", "pf_off", "shift"),
    PARTITION: ("func", "shift"),
}

# Extraction corner, the flow's corner name and its standard cell libraries
CORNERS = {
    "SS": ("slow",    "WC_NLDM_LIB_FILES"),
    "TT": ("typical", "TC_NLDM_LIB_FILES"),
    "FF": ("fast",    "BC_NLDM_LIB_FILES"),
}

# Corners of the timing models and of the written constraints, and the
# check each model serves
MODEL_MODES   = ("func", "pf_off")
MODEL_CORNERS = {"SS": "max", "FF": "min"}
SDC_CORNERS   = ("SS", "FF")


# ----------------------------------------------------------------------------
# View names
# ----------------------------------------------------------------------------
def view_path(views, kind, name):
    return os.path.join(views, kind, name)


def gds_view(views, level):
    return view_path(views, "gds", f"{level}.gds")


def lef_view(views):
    return view_path(views, "lef", f"{TOP}.lef")


def model_name(mode, corner):
    return f"{TOP}_{mode}_{CORNERS[corner][0]}"


def model_view(views, mode, corner):
    return view_path(views, "lib", f"{model_name(mode, corner)}.lib")


def checks_file(views, mode, corner):
    return view_path(views, "logs", f"{model_name(mode, corner)}_checks.txt")


def netlist_view(views, level, supplies=False):
    return view_path(views, "verilog", f"{level}{'.pg' if supplies else ''}.v")


def spef_view(views, level, corner):
    return view_path(views, "spef", f"{level}_{corner}.spef")


def sdc_view(views, level, mode, corner):
    return view_path(views, "sdc", f"{level}_{mode}_{corner}.sdc")


def upf_view(views, level):
    return view_path(views, "upf", f"{level}.upf")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def require_input(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")
    return os.path.abspath(path)


def level_results(flow_build, level):
    return os.path.join(flow_build, level, "results", "asap7", level, "base")


def libraries(flow_build, work_dir):
    """Liberty files of each corner: standard cells, SRAMs and, for the top
    level, the partition's timing view of that corner."""
    names = [variable for _, variable in CORNERS.values()] + ["MACRO_LIBS"]
    top = flow_variable(TOP, names, work_dir)
    partition = flow_variable(PARTITION, ["MACRO_LIBS"], work_dir)
    macros = list(dict.fromkeys(top["MACRO_LIBS"] + partition["MACRO_LIBS"]))
    lists = {}
    for corner, (flow_corner, variable) in CORNERS.items():
        cells = [require_input(path, "Liberty file") for path in top[variable]]
        view = os.path.join(flow_build, "abstract", f"{PARTITION}_{flow_corner}.lib")
        lists[corner] = {
            "flat":    cells + macros,
            TOP:       cells + top["MACRO_LIBS"] + [require_input(view, "partition timing view")],
            PARTITION: cells + partition["MACRO_LIBS"],
        }
    return lists


def lef_files(flow_build, work_dir):
    """LEF files of the top level, with the partition's abstract from the
    flow build folder."""
    values = flow_variable(TOP, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"], work_dir)
    paths = [path for path in values["TECH_LEF"] + values["SC_LEF"] + values["ADDITIONAL_LEFS"]
             if os.path.basename(path) != f"{PARTITION}.lef"]
    return paths + [os.path.join(flow_build, "abstract", f"{PARTITION}.lef")]


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------
def tcl_list(items):
    for item in items:
        if re.search(r"[{}\\\s]", item):
            raise CheckError(f"name unusable in a Tcl list: {item}")
    return " ".join(items)


def run_tool(command, log, timeout, environment=None, cwd=None):
    """Runs one tool session into its log and returns its status, None after
    a time-out, and the seconds it took."""
    settings = dict(os.environ)
    settings.update(environment or {})
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    env=settings, timeout=timeout, cwd=cwd or PROJECT_DIR)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - start


def log_problems(log, quiet=("STA-1212", "Warning 1212")):
    """Errors and warnings in a tool log, less the ASAP7 libraries' warnings
    about timing groups on output pins."""
    problems = []
    with open(log, errors="replace") as handle:
        for line in handle:
            if re.match(r"^(Error|\[ERROR|Warning|\[WARNING)", line) and not any(word in line for word in quiet):
                problems.append(line.strip())
    return problems


# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------
def sdc_commands(path):
    """Commands of an SDC file written by write_sdc, continuation lines joined."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(pending + line)
            pending = ""
    if pending:
        raise CheckError(f"{path} ends inside a command")
    return commands


def port_budget_clocks(path):
    """The clocks that the port budgets of a written SDC count from, by port
    and direction."""
    clocks = {}
    for command in sdc_commands(path):
        found = re.match(r"^set_(input|output)_delay\s", command)
        if not found:
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", command)
        ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", command)
        if not clock or not ports:
            raise CheckError(f"{path}: unread port budget: {command[:120]}")
        for port in ports.group(1).split():
            clocks.setdefault((port, found.group(1)), set()).add(clock.group(1))
    if not clocks:
        raise CheckError(f"{path} holds no port budget")
    return clocks


def module_ports(netlist, module):
    """Port declarations of one module of a Verilog netlist written by
    OpenROAD: direction, range and name."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"^module\s+{re.escape(module)}\s*\(", line):
                inside = True
            elif inside:
                found = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if found:
                    ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
                elif re.match(r"^\s*(wire|endmodule)\b|^\s*\w+\s+\\?\S+\s*\(", line) and ports:
                    break
    if not ports:
        raise CheckError(f"{netlist} declares no port of {module}")
    return ports


# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
def read_upf(path):
    """The commands of a UPF file as upf_read.tcl prints them, a list of
    fields for each."""
    try:
        result = subprocess.run(["tclsh", os.path.join(VIEWS_DIR, "upf_read.tcl"), path],
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{path} could not be read: {result.stderr.strip()[-200:]}")
    return [line.split("\t") for line in result.stdout.splitlines()]
