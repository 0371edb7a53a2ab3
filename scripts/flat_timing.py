#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py: setup, hold and slew across both levels in OpenSTA
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

from scan_shift import PARTITION, PROJECT_DIR, TOP, CheckError, reporter, require_tools

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
INSTANCE  = "u_automaton"
MODES     = ("func", "pf_off", "shift")
TIMEOUT_S = 1200
JOBS      = 2

# Corners with the library list of the flow, and the checks timed at each
CORNERS = (
    ("SS", "WC_NLDM_LIB_FILES"),
    ("FF", "BC_NLDM_LIB_FILES"),
)
CHECKS = (
    ("max", "setup"),
    ("min", "hold"),
)

# Warnings are accepted only while the libraries are read. The ASAP7 views
# warn about timing groups on output pins, which changes no arc used here.
QUIET_STAGES = ("liberty",)
RESULT_KEYS  = ("cells", "partition_cells", "unannotated", "wns_s", "tns_s", "violations",
                "endpoints", "unconstrained", "unclocked", "slew_pins", "done")
NO_SLACK_S   = 1e20

# ----------------------------------------------------------------------------
# Session script
# ----------------------------------------------------------------------------
SESSION_BODY = r"""
proc result {key value} {
  puts "flat_timing $key $value"
  flush stdout
}

proc stage {name} {
  result stage $name
}

# Pins and slews of a max slew violator report
proc listed_slew_pins {path} {
  set channel [open $path]
  set entries {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend entries "$pin $slew"
    }
  }
  close $channel
  return $entries
}

# Pins that a report lists, indented, under its summary lines
proc listed_pins {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+\S} $line]} {
      lappend names [string trim $line]
    }
  }
  close $handle
  return $names
}

proc find_pin {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}

if {[catch {
  stage liberty
  foreach path $libraries {
    read_liberty $path
  }

  # Both levels, the partition linked in place of a black box
  stage netlist
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design -no_black_boxes $top
  set block [get_cells -quiet $instance]
  if {[llength $block] != 1 || ![get_property $block is_hierarchical]} {
    error "$instance is not a hierarchical instance after linking"
  }
  if {[get_property $block ref_name] ne $partition} {
    error "$instance is a [get_property $block ref_name], not a $partition"
  }
  result cells [sta::network_leaf_instance_count]
  result partition_cells [llength [get_cells $instance/*]]

  # Parasitics of each level, the partition's under its instance
  stage parasitics
  read_spef $top_spef
  read_spef -path $instance $partition_spef

  # A driver without parasitics counts only if its net has a load, because
  # unused SRAM outputs and ports carry no extracted net.
  report_parasitic_annotation -report_unannotated > $work/unannotated.txt
  set unannotated {}
  foreach name [listed_pins $work/unannotated.txt] {
    set driver [find_pin $name]
    if {$driver eq "" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend unannotated $name
    }
  }
  result unannotated [llength $unannotated]
  foreach name [lrange $unannotated 0 4] {
    result unannotated_pin $name
  }

  # Constraints of the top level, with the clock tree built
  stage constraints
  set clock_tree_built 1
  source $sdc

  # In shift test_mode holds the clock gate enables high, and OpenSTA passes
  # no clock edge through an ICG whose enable is a constant, which would
  # leave every gated register untimed. test_mode is therefore freed here
  # and timed for hold alone, since it is static through a shift. scan_en is
  # free in the shift constraints, so its setup into both netlists, the
  # partition's scan enable tree included, is timed at the shift period.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    set_false_path -setup -from [get_ports test_mode]
  }

  # Every SRAM view is typical only. The top's constraints name only the top
  # level's SRAM kinds, so the partition's dictionary banks get their 10%
  # derate here, as in the partition's own constraints.
  set sram_views [get_lib_cells */fakeram*]
  set_timing_derate -early 0.90 -cell_delay $sram_views
  set_timing_derate -late  1.10 -cell_delay $sram_views

  stage timing
  result wns_s [sta::worst_slack_cmd $side]
  result tns_s [sta::total_negative_slack_cmd $side]
  result violations [sta::endpoint_violation_count $side]
  result endpoints [sta::endpoint_count]

  # An endpoint that check_setup lists is still timed where a set_max_delay
  # bounds it, as at the first stage of each reset synchronizer.
  check_setup -verbose -unconstrained_endpoints > $work/unconstrained.txt
  set unconstrained {}
  foreach name [listed_pins $work/unconstrained.txt] {
    set pin [find_pin $name]
    set bounded 0
    if {$pin ne ""} {
      foreach path_end [find_timing_paths -to $pin -path_delay min_max -unconstrained] {
        if {![$path_end is_unconstrained]} {
          set bounded 1
        }
      }
    }
    if {!$bounded} {
      lappend unconstrained $name
    }
  }
  result unconstrained [llength $unconstrained]
  foreach name [lrange $unconstrained 0 4] {
    result unconstrained_pin $name
  }

  check_setup -verbose -no_clock > $work/unclocked.txt
  result unclocked [llength [listed_pins $work/unclocked.txt]]

  # Slew across the boundary. Each level's sign-off times the other level
  # through a view or an assumed driver, and in run S7 only this session
  # showed the partition's scan inputs at 0.476 ns against 0.32 ns.
  stage slew
  report_check_types -max_slew -violators -digits 1 > $work/slew.txt
  set slew_pins [listed_slew_pins $work/slew.txt]
  result slew_pins [llength $slew_pins]
  foreach entry [lrange $slew_pins 0 2] {
    result slew_pin $entry
  }

  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $work/paths.txt
  result done 1
} message]} {
  result error [string map {"\n" " "} $message]
  exit 1
}
exit 0
"""


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise CheckError(f"path unusable in Tcl: {text}")
    return "{" + text + "}"


def write_session(path, settings):
    lines = ["# Written by scripts/flat_timing.py"]
    for key, value in settings.items():
        if isinstance(value, list):
            value = " ".join(tcl_word(item) for item in value)
            lines.append(f"set {key} [list {value}]")
        else:
            lines.append(f"set {key} {tcl_word(value)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n" + SESSION_BODY)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def require_readable(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} does not exist or is not a file")
    if not os.access(path, os.R_OK):
        raise CheckError(f"{what} {path} is not readable")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")
    return os.path.abspath(path)


def flow_variable(level, names, work_dir):
    # Library lists as the flow derives them for the level's configuration
    config = os.path.join(PROJECT_DIR, "flow", level, "config.mk")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"FLOW_HOME={FLOW_HOME}", f"DESIGN_CONFIG={config}", f"FLOW_BUILD={work_dir}"]
    command += [f"print-{name}" for name in names]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=PROJECT_DIR)
    except subprocess.TimeoutExpired:
        raise CheckError(f"make did not print the library lists of {level} within 120 s")
    if result.returncode != 0:
        raise CheckError(f"make could not print the library lists of {level}: {result.stderr.strip()[-200:]}")
    values = {}
    for line in result.stdout.splitlines():
        found = re.match(r"^(\w+): ?(.*)$", line)
        if found and found.group(1) in names:
            values[found.group(1)] = found.group(2).split()
    for name in names:
        if not values.get(name):
            raise CheckError(f"the flow gives no {name} for {level}")
    return values


def library_lists(work_dir):
    names = [variable for _, variable in CORNERS] + ["MACRO_LIBS"]
    top = flow_variable(TOP, names, work_dir)
    partition = flow_variable(PARTITION, ["MACRO_LIBS"], work_dir)
    macros = list(dict.fromkeys(top["MACRO_LIBS"] + partition["MACRO_LIBS"]))
    lists = {}
    for corner, variable in CORNERS:
        lists[corner] = [require_readable(path, "Liberty file") for path in top[variable] + macros]
    return lists


def level_inputs(out_dir, netlist, spef, level):
    if out_dir is None and (netlist is None or spef is None):
        raise CheckError(f"give the sign-off output folder of {level}, or its netlist and SPEF files")
    if netlist is None:
        netlist = os.path.join(out_dir, "layout", "final.v")
    if spef is None:
        spef = [os.path.join(out_dir, "parasitics", f"{corner}.spef") for corner, _ in CORNERS]
    files = {"netlist": require_readable(netlist, f"{level} netlist")}
    for (corner, _), path in zip(CORNERS, spef):
        files[corner] = require_readable(path, f"{level} SPEF")
    return files


# ----------------------------------------------------------------------------
# Port budget references
# ----------------------------------------------------------------------------
# The top's port budgets count from the register whose clock arrival lies
# nearest the mean of the top level's registers. The sign-off command's mean
# leaves the hardened partition out, since its registers are no sinks of the
# top's tree; with the partition's netlist linked in, the same rule would
# count its registers too and pick another register. Each session therefore
# takes the reference registers that the top's own sign-off run chose at the
# same mode and corner (its effective.sdc), so that a port path is timed here
# against the same budget as there, and only the partition's netlist in place
# of its views changes.
REFERENCE_CLOCKS = {"clk": "core_outside", "reg_clk": "register_outside"}
REFERENCE_RE = re.compile(r"^set_(?:input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*"
                          r"-reference_pin \[get_pins \{([^}]+)\}\]")


def signoff_references(top_out, mode, corner):
    if top_out is None:
        raise CheckError("give the sign-off output folder of xfp, whose effective.sdc names the port references")
    path = require_readable(os.path.join(top_out, "timing", mode, corner, "effective.sdc"),
                            f"effective constraints of {TOP} in {mode} at {corner}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = REFERENCE_RE.match(line)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
    references = {}
    for clock in REFERENCE_CLOCKS:
        pins = found.get(clock, set())
        if len(pins) != 1:
            raise CheckError(f"{path} names {len(pins)} reference registers for {clock}, not one")
        references[clock] = pins.pop()
    return references


def flat_constraints(work_dir, mode, references):
    # Copies of the mode's constraints and of the common file, with the
    # budget references of the top's sign-off in place of the mean arrival
    folder = os.path.join(work_dir, "constraints")
    os.makedirs(folder, exist_ok=True)
    mode_sdc = f"{TOP}_{mode}.sdc"
    shutil.copyfile(require_readable(os.path.join(PROJECT_DIR, "constraints", mode_sdc), "constraints"),
                    os.path.join(folder, mode_sdc))
    with open(require_readable(os.path.join(PROJECT_DIR, "constraints", f"{TOP}.sdc"), "constraints")) as handle:
        text = handle.read()
    for clock, variable in REFERENCE_CLOCKS.items():
        pattern = rf"^set\s+{variable}\s+\[at_mean_arrival\s+{clock}\]\s*$"
        pin = references[clock]
        if re.search(r"[{}\\\s]", pin):
            raise CheckError(f"reference register {pin} is unusable in Tcl")
        line = f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"
        text, count = re.subn(pattern, lambda _: line, text, flags=re.M)
        if count != 1:
            raise CheckError(f"constraints/{TOP}.sdc sets {variable} from the mean arrival of {clock} "
                             f"{count} times, not once")
    with open(os.path.join(folder, f"{TOP}.sdc"), "w") as handle:
        handle.write(text)
    return os.path.join(folder, mode_sdc)


# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------
def read_log(path):
    stage = None
    results = {}
    problems = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.strip().replace(PROJECT_DIR + "/", "")
            found = re.match(r"^flat_timing (\w+) ?(.*)$", line)
            if found:
                key, value = found.groups()
                if key == "stage":
                    stage = value
                elif key in ("unannotated_pin", "unconstrained_pin", "slew_pin"):
                    results.setdefault(key, []).append(value)
                else:
                    results[key] = value
            elif re.match(r"^(Error|\[ERROR)", line):
                problems.append((stage, line))
            elif re.match(r"^(Warning|\[WARNING)", line) and stage not in QUIET_STAGES:
                problems.append((stage, line))
    results["last_stage"] = stage
    return results, problems


def run_session(args, mode, corner, side, check, libraries, top_files, partition_files, references):
    work_dir = os.path.join(args.work, f"{mode}_{corner}_{check}")
    os.makedirs(work_dir, exist_ok=True)
    for name in ("sta.log", "paths.txt", "unannotated.txt", "unconstrained.txt", "unclocked.txt", "slew.txt"):
        if os.path.exists(os.path.join(work_dir, name)):
            os.remove(os.path.join(work_dir, name))

    sdc = flat_constraints(work_dir, mode, references)

    script = os.path.join(work_dir, "session.tcl")
    write_session(script, {
        "libraries":         libraries,
        "top":               TOP,
        "partition":         PARTITION,
        "instance":          args.instance,
        "top_netlist":       top_files["netlist"],
        "partition_netlist": partition_files["netlist"],
        "top_spef":          top_files[corner],
        "partition_spef":    partition_files[corner],
        "sdc":               sdc,
        "mode":              mode,
        "side":              side,
        "work":              os.path.abspath(work_dir),
    })

    log = os.path.join(work_dir, "sta.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout, cwd=PROJECT_DIR)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    elapsed = time.time() - start
    results, problems = read_log(log)
    return status, elapsed, results, problems, log


def judge(mode, corner, check, outcome):
    status, elapsed, results, problems, log = outcome
    label = f"{mode:6} {corner} {check:5}"
    if status is None:
        return False, f"{label} sta ran past the time-out (log {log})"
    if "error" in results:
        cause = f" {problems[0][1][:200]}" if problems else ""
        return False, f"{label} sta stopped in {results['last_stage']}: {results['error'][:140]}{cause} (log {log})"
    if status != 0:
        return False, f"{label} sta stopped with status {status} (log {log})"
    missing = [key for key in RESULT_KEYS if key not in results]
    if missing:
        return False, f"{label} no {', '.join(missing)} in the report (log {log})"
    if problems:
        stage, line = problems[0]
        return False, f"{label} {len(problems)} warnings or errors, the first in {stage}: {line[:200]} (log {log})"

    try:
        wns_s = float(results["wns_s"])
        tns_s = float(results["tns_s"])
        counts = {key: int(results[key]) for key in ("cells", "partition_cells", "unannotated", "violations",
                                                      "endpoints", "unconstrained", "unclocked", "slew_pins")}
    except ValueError as error:
        return False, f"{label} unreadable figure in the report: {error} (log {log})"

    text = (f"{label} WNS {wns_s * 1e12:8.1f} ps  TNS {tns_s * 1e12:11.1f} ps  "
            f"{counts['violations']} of {counts['endpoints']} endpoints failing  "
            f"unconstrained {counts['unconstrained']}  unclocked {counts['unclocked']}  "
            f"slew pins {counts['slew_pins']}  "
            f"unannotated {counts['unannotated']}  ({counts['partition_cells']} of {counts['cells']} cells "
            f"in the partition, {elapsed:.0f} s)")
    for key in ("unconstrained_pin", "unannotated_pin", "slew_pin"):
        if results.get(key):
            text += f"; {key.split('_')[0]} {', '.join(results[key][:3])}"
    passed = (abs(wns_s) < NO_SLACK_S and wns_s >= 0.0 and counts["violations"] == 0
              and counts["endpoints"] > 0 and counts["partition_cells"] > 0
              and counts["unconstrained"] == 0 and counts["unclocked"] == 0 and counts["unannotated"] == 0
              and counts["slew_pins"] == 0)
    return passed, text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat setup, hold and slew of the top level with the partition linked in")
    parser.add_argument("--top", metavar="OUT", help="sign-off output folder of xfp")
    parser.add_argument("--partition", metavar="OUT", help="sign-off output folder of xfp_automaton")
    parser.add_argument("--top-netlist", help="default OUT/layout/final.v")
    parser.add_argument("--partition-netlist", help="default OUT/layout/final.v")
    parser.add_argument("--top-spef", nargs=2, metavar=("SS", "FF"), help="default OUT/parasitics/CORNER.spef")
    parser.add_argument("--partition-spef", nargs=2, metavar=("SS", "FF"), help="default OUT/parasitics/CORNER.spef")
    parser.add_argument("--instance", default=INSTANCE)
    parser.add_argument("--work", default=os.path.join(PROJECT_DIR, "build", "checks", "flat_timing"))
    parser.add_argument("--jobs", type=int, default=JOBS, help="sta sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds for each sta session")
    args = parser.parse_args()

    failures = []
    report   = reporter(failures)

    try:
        require_tools("sta", "make")
        os.makedirs(args.work, exist_ok=True)
        top_files = level_inputs(args.top, args.top_netlist, args.top_spef, TOP)
        partition_files = level_inputs(args.partition, args.partition_netlist, args.partition_spef, PARTITION)
        libraries = library_lists(args.work)

        references = {(mode, corner): signoff_references(args.top, mode, corner)
                      for mode in MODES for corner, _ in CORNERS}
        for (mode, corner), pins in references.items():
            print(f"       {mode:6} {corner} port budgets from "
                  + ", ".join(f"{clock} at {pin}" for clock, pin in pins.items()))
        sessions = [(mode, corner, side, check) for mode in MODES for corner, _ in CORNERS
                    for side, check in CHECKS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_session, args, mode, corner, side, check, libraries[corner], top_files,
                                   partition_files, references[(mode, corner)])
                       for mode, corner, side, check in sessions]
            for (mode, corner, _, check), future in zip(sessions, futures):
                report(*judge(mode, corner, check, future.result()))
    except CheckError as error:
        report(False, f"could not run: {error}")
    print("FLAT-TIMING FAIL" if failures else "FLAT-TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
