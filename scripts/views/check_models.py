#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_models.py: timing models against flat timing in OpenSTA
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import math
import os
import re
import sys

from views_common import (INSTANCE, MODEL_CORNERS, MODEL_MODES, PARTITION, TOP, CheckError, libraries,
                          log_problems, model_name, model_view, module_ports, netlist_view, port_budget_clocks,
                          reporter, require_input, require_tools, run_tool, sdc_commands, sdc_view, spef_view,
                          tcl_list)

# A model may differ from flat timing by this much at any port. It covers
# the linear interpolation of each clock-to-output table over load and the
# single check value of each input, which left at most 1.5 ps in run S2.
TOLERANCE_PS = 3.0
TIMEOUT_S    = 1800
NO_PATH      = 1e29
WORST_LISTED = 5

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Both sessions time the same ports in the same way: the budget's clock at
# every port with no external delay, no driver, the mode's loads, the
# sign-off derates and propagated clocks. Crossings between clocks are left
# out, because the model has no register of the other clock to time them
# against. The model session gets the derates as a chip would give them
# (-cell_delay and -net_delay), which scale its delay arcs and leave its
# checks as written.
PORT_CONSTRAINTS = r"""
foreach {port direction clocks} $budgets {
  foreach clock $clocks {
    set_${direction}_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $port]
  }
}
set_propagated_clock [all_clocks]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}
"""

# An input that reaches nothing is untimed, where OpenSTA reports a slack of 0
PORT_SLACKS = r"""
stage slacks
set handle [open $slacks w]
foreach {port direction clocks} $budgets {
  set pin [get_ports $port]
  if {$direction eq "input" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
    puts $handle "$port UNCONNECTED"
  } else {
    puts $handle "$port [get_property $pin slack_$side]"
  }
}
close $handle
result done 1
"""

SESSION_HEAD = r"""
proc result {key value} {
  puts "check_models $key $value"
  flush stdout
}

proc stage {name} {
  result stage $name
}
"""

FLAT_BODY = r"""
if {[catch {
  stage liberty
  foreach path $libraries {
    read_liberty $path
  }

  stage netlist
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design -no_black_boxes $top

  stage parasitics
  read_spef $top_spef
  read_spef -path $instance $partition_spef

  # The written constraints less their port budgets and drivers
  stage constraints
  set left_out {set_input_delay set_output_delay set_driving_cell}
  foreach command $left_out {
    rename ::$command ::view_$command
    proc ::$command {args} {}
  }
  read_sdc $sdc
  foreach command $left_out {
    rename ::$command {}
    rename ::view_$command ::$command
  }
""" + PORT_CONSTRAINTS + PORT_SLACKS + r"""
} message]} {
  result error [string map {"\n" " "} $message]
  exit 1
}
exit 0
"""

MODEL_BODY = r"""
if {[catch {
  stage liberty
  read_liberty $model

  stage netlist
  read_verilog $wrapper
  link_design $wrapper_top

  stage constraints
  source $constraints
""" + PORT_CONSTRAINTS + PORT_SLACKS + r"""
} message]} {
  result error [string map {"\n" " "} $message]
  exit 1
}
exit 0
"""


def write_session(path, settings, body):
    lines = ["# Written by scripts/views/check_models.py"]
    for key, value in settings.items():
        if isinstance(value, list):
            lines.append(f"set {key} [list {tcl_list(value)}]")
        else:
            lines.append(f"set {key} {{{value}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n" + SESSION_HEAD + body)


def budget_list(sdc):
    # Port, direction and the budget's clocks, as the text of a Tcl list
    budgets = []
    for (port, direction), clocks in sorted(port_budget_clocks(sdc).items()):
        tcl_list([port] + sorted(clocks))
        budgets.append(f"{port} {direction} {{{' '.join(sorted(clocks))}}}")
    return " ".join(budgets)


def run_session(script, work_dir, timeout):
    log = os.path.join(work_dir, "sta.log")
    status, elapsed = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, timeout)
    results = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            found = re.match(r"^check_models (\w+) ?(.*)$", line.strip())
            if found:
                results[found.group(1)] = found.group(2)
    problems = log_problems(log)
    if status is None:
        raise CheckError(f"sta ran past the time-out (log {log})")
    if "error" in results:
        raise CheckError(f"sta stopped in {results.get('stage')}: {results['error'][:160]} (log {log})")
    if status != 0 or "done" not in results:
        raise CheckError(f"sta stopped with status {status} in {results.get('stage')} (log {log})")
    if problems:
        raise CheckError(f"{len(problems)} warnings or errors, the first: {problems[0][:160]} (log {log})")
    return elapsed


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise CheckError(f"{path}:{number}: unread line '{line.strip()}'")
            try:
                value = float(fields[1])
            except ValueError:
                if fields[1].upper() not in ("INF", "INFINITY", "UNCONNECTED"):
                    raise CheckError(f"{path}:{number}: unread slack '{fields[1]}'")
                value = math.inf
            slacks[fields[0]] = value if abs(value) < NO_PATH else math.inf
    if not slacks:
        raise CheckError(f"{path} holds no port")
    return slacks


# ----------------------------------------------------------------------------
# Flat timing of both netlists
# ----------------------------------------------------------------------------
def flat_session(args, mode, corner, side, library_list):
    work_dir = os.path.join(args.work, f"flat_{mode}_{corner}")
    os.makedirs(work_dir, exist_ok=True)
    slacks = os.path.join(work_dir, "slacks.txt")
    if os.path.exists(slacks):
        os.remove(slacks)
    sdc = require_input(sdc_view(args.views, TOP, mode, corner), "constraints")
    script = os.path.join(work_dir, "session.tcl")
    write_session(script, {
        "libraries":         library_list,
        "top":               TOP,
        "instance":          INSTANCE,
        "top_netlist":       require_input(netlist_view(args.views, TOP), "netlist"),
        "partition_netlist": require_input(netlist_view(args.views, PARTITION), "netlist"),
        "top_spef":          require_input(spef_view(args.views, TOP, corner), "SPEF"),
        "partition_spef":    require_input(spef_view(args.views, PARTITION, corner), "SPEF"),
        "sdc":               sdc,
        "budgets":           budget_list(sdc),
        "side":              side,
        "slacks":            slacks,
    }, FLAT_BODY)
    elapsed = run_session(script, work_dir, args.timeout)
    return f"flat   {mode:6} {corner} {len(read_slacks(slacks))} ports timed ({elapsed:.0f} s)"


# ----------------------------------------------------------------------------
# The model in a wrapper
# ----------------------------------------------------------------------------
def write_wrapper(path, netlist):
    ports = module_ports(netlist, TOP)
    lines = [f"module {TOP}_model_top ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {TOP} u_{TOP} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def model_constraints(path, sdc):
    # Clocks, uncertainties, constant ports, loads and global derates of the
    # written constraints, which name ports alone. The SRAMs' own derates
    # name library cells that the model session does not load.
    kept = []
    for command in sdc_commands(sdc):
        name = command.split()[0]
        if name in ("create_clock", "set_clock_uncertainty", "set_load", "set_case_analysis", "set_timing_derate"):
            if any(get in command for get in ("get_pins", "get_cells", "get_nets", "get_lib_cells")):
                continue
            if name == "set_timing_derate" and "-cell_check" in command:
                raise CheckError(f"{sdc} derates checks: {command[:120]}")
            kept.append(command)
    if not any(command.startswith("create_clock") for command in kept):
        raise CheckError(f"{sdc} creates no clock")
    for side in ("-early", "-late"):
        if not any(command.startswith("set_timing_derate") and side in command.split() for command in kept):
            raise CheckError(f"{sdc} sets no global {side[1:]} derate")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def model_session(args, mode, corner, side, model):
    work_dir = os.path.join(args.work, f"model_{mode}_{corner}")
    os.makedirs(work_dir, exist_ok=True)
    slacks = os.path.join(work_dir, "slacks.txt")
    if os.path.exists(slacks):
        os.remove(slacks)
    sdc = require_input(sdc_view(args.views, TOP, mode, corner), "constraints")
    wrapper = os.path.join(work_dir, "wrapper.v")
    write_wrapper(wrapper, require_input(netlist_view(args.views, TOP), "netlist"))
    constraints = os.path.join(work_dir, "ports.sdc")
    model_constraints(constraints, sdc)
    script = os.path.join(work_dir, "session.tcl")
    write_session(script, {
        "model":       model,
        "wrapper":     wrapper,
        "wrapper_top": f"{TOP}_model_top",
        "constraints": constraints,
        "budgets":     budget_list(sdc),
        "side":        side,
        "slacks":      slacks,
    }, MODEL_BODY)
    run_session(script, work_dir, args.timeout)
    return slacks


def compare(args, mode, corner, side, model):
    check = "setup" if side == "max" else "hold"
    label = f"{model_name(mode, corner)} {check:5}"
    flat = read_slacks(require_input(os.path.join(args.work, f"flat_{mode}_{corner}", "slacks.txt"),
                                     "flat timing figures"))
    slacks = read_slacks(model_session(args, mode, corner, side, model))
    if set(flat) != set(slacks):
        raise CheckError(f"the sessions timed different ports: {sorted(set(flat) ^ set(slacks))[:5]}")

    differences = []
    one_sided = []
    untimed = 0
    for port in sorted(flat):
        if math.isinf(flat[port]) and math.isinf(slacks[port]):
            untimed += 1
        elif math.isinf(flat[port]) or math.isinf(slacks[port]):
            one_sided.append(port)
        else:
            differences.append((slacks[port] - flat[port], port))
    if not differences:
        raise CheckError("no port is timed in both sessions")

    differences.sort(key=lambda item: -abs(item[0]))
    worst = ", ".join(f"{port} {difference:+.2f}" for difference, port in differences[:WORST_LISTED])
    over = [port for difference, port in differences if abs(difference) > TOLERANCE_PS]
    text = (f"{label} {len(differences)} ports within {TOLERANCE_PS:.1f} ps of flat timing: "
            f"{len(differences) - len(over)}, untimed in both {untimed}, timed in one session only "
            f"{len(one_sided)}; model less flat, worst (ps): {worst}")
    if one_sided:
        text += f"; timed in one only: {', '.join(one_sided[:WORST_LISTED])}"
    details = [f"    {label} {port} model less flat {difference:+.2f} ps"
               for difference, port in differences if abs(difference) > TOLERANCE_PS]
    return not over and not one_sided, text, details


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Time the top level's ports through its timing models and flat")
    parser.add_argument("step", choices=("flat", "compare"),
                        help="flat: time both netlists flat; compare: time each model against those figures")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--flow-build", required=True, help="flow build folder, for the partition's timing views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", nargs=3, metavar=("MODE", "CORNER", "LIB"),
                        help="compare this Liberty file alone, as the model of MODE at CORNER")
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    args = parser.parse_args()

    failures = []
    report = reporter(failures)
    sessions = [(mode, corner, side) for mode in MODEL_MODES for corner, side in MODEL_CORNERS.items()]
    try:
        require_tools("sta", "make")
        os.makedirs(args.work, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            if args.step == "flat":
                lists = libraries(args.flow_build, args.work)
                futures = [pool.submit(flat_session, args, mode, corner, side, lists[corner]["flat"])
                           for mode, corner, side in sessions]
            else:
                if args.model:
                    mode, corner, path = args.model
                    if (mode, corner) not in [(mode, corner) for mode, corner, _ in sessions]:
                        raise CheckError(f"no model is written for {mode} at {corner}")
                    sessions = [(mode, corner, MODEL_CORNERS[corner])]
                    models = {(mode, corner): require_input(path, "timing model")}
                else:
                    models = {(mode, corner): require_input(model_view(args.views, mode, corner), "timing model")
                              for mode, corner, _ in sessions}
                futures = [pool.submit(compare, args, mode, corner, side, models[(mode, corner)])
                           for mode, corner, side in sessions]
            for (mode, corner, _), future in zip(sessions, futures):
                try:
                    outcome = future.result()
                    if isinstance(outcome, tuple):
                        passed, text, details = outcome
                        report(passed, text)
                        for line in details:
                            print(line, flush=True)
                    else:
                        report(True, outcome)
                except CheckError as error:
                    report(False, f"{model_name(mode, corner)} could not be timed: {error}")
    except CheckError as error:
        report(False, f"could not run: {error}")
    print(f"VIEWS-MODELS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
