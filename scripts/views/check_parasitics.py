#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_parasitics.py: netlists, SPEF and SDC of each level timed in OpenSTA
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import sys

from views_common import (CORNERS, MODES, PARTITION, SDC_CORNERS, TOP, CheckError, libraries, log_problems,
                          netlist_view, reporter, require_input, require_tools, run_tool, sdc_view, spef_view,
                          tcl_list)

TIMEOUT_S   = 1800
RESULT_KEYS = ("cells", "unannotated", "wns_s", "tns_s", "violations", "endpoints", "done")

# Written constraints exist at SS and FF. The typical SPEF is timed with the
# constraints written at SS, whose budgets are the same.
SDC_OF_CORNER = {"SS": "SS", "TT": "SS", "FF": "FF"}

SESSION_BODY = r"""
proc result {key value} {
  puts "check_parasitics $key $value"
  flush stdout
}

proc stage {name} {
  result stage $name
}

if {[catch {
  stage liberty
  foreach path $libraries {
    read_liberty $path
  }

  stage netlist
  read_verilog $netlist
  link_design $level
  result cells [sta::network_leaf_instance_count]

  # A driver without parasitics counts only if its net has a load, because
  # unused SRAM outputs and ports carry no extracted net.
  stage parasitics
  read_spef $spef
  report_parasitic_annotation -report_unannotated > $work/unannotated.txt
  set handle [open $work/unannotated.txt]
  set unannotated {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s+(\S+)} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend unannotated $name
    }
  }
  close $handle
  result unannotated [llength $unannotated]
  foreach name [lrange $unannotated 0 4] {
    result unannotated_pin $name
  }

  stage constraints
  read_sdc $sdc

  stage timing
  result wns_s [sta::worst_slack_cmd $side]
  result tns_s [sta::total_negative_slack_cmd $side]
  result violations [sta::endpoint_violation_count $side]
  result endpoints [sta::endpoint_count]
  result done 1
} message]} {
  result error [string map {"\n" " "} $message]
  exit 1
}
exit 0
"""


def sessions(args):
    chosen = []
    for level in (TOP, PARTITION):
        for mode in MODES[level]:
            corners = CORNERS if mode == "func" else SDC_CORNERS
            for corner in corners:
                chosen.append((level, mode, corner))
    if args.only:
        level, mode, corner = args.only
        if (level, mode, corner) not in chosen:
            raise CheckError(f"no session {level} {mode} {corner}")
        chosen = [(level, mode, corner)]
    return chosen


def run_session(args, level, mode, corner, library_list):
    side = "min" if corner == "FF" else "max"
    work_dir = os.path.join(args.work, f"{level}_{mode}_{corner}")
    os.makedirs(work_dir, exist_ok=True)
    spef = args.spef if args.spef else spef_view(args.views, level, corner)
    sdc = args.sdc if args.sdc else sdc_view(args.views, level, mode, SDC_OF_CORNER[corner])
    script = os.path.join(work_dir, "session.tcl")
    settings = {
        "libraries": "[list " + tcl_list(library_list) + "]",
        "level":     level,
        "netlist":   "{" + require_input(netlist_view(args.views, level), "netlist") + "}",
        "spef":      "{" + require_input(spef, "SPEF") + "}",
        "sdc":       "{" + require_input(sdc, "constraints") + "}",
        "side":      side,
        "work":      "{" + os.path.abspath(work_dir) + "}",
    }
    with open(script, "w") as handle:
        handle.write("# Written by scripts/views/check_parasitics.py\n")
        handle.write("".join(f"set {key} {value}\n" for key, value in settings.items()) + SESSION_BODY)

    log = os.path.join(work_dir, "sta.log")
    status, elapsed = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, args.timeout)
    results = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            found = re.match(r"^check_parasitics (\w+) ?(.*)$", line.strip())
            if found:
                if found.group(1) == "unannotated_pin":
                    results.setdefault("unannotated_pins", []).append(found.group(2))
                else:
                    results[found.group(1)] = found.group(2)

    label = f"{level:13} {mode:6} {corner} {os.path.basename(spef)} {os.path.basename(sdc)}"
    if status is None:
        return False, f"{label} sta ran past the time-out (log {log})"
    problems = log_problems(log)
    if "error" in results:
        cause = f"; {problems[0][:160]}" if problems else ""
        return False, f"{label} sta stopped in {results.get('stage')}: {results['error'][:160]}{cause} (log {log})"
    if problems:
        return False, f"{label} {len(problems)} warnings or errors, the first: {problems[0][:160]} (log {log})"
    missing = [key for key in RESULT_KEYS if key not in results]
    if status != 0 or missing:
        return False, f"{label} sta stopped with status {status}, no {', '.join(missing)} (log {log})"
    unannotated = int(results["unannotated"])
    endpoints = int(results["endpoints"])
    check = "hold" if side == "min" else "setup"
    text = (f"{label} {results['cells']} cells, unannotated {unannotated}, {endpoints} endpoints, {check} WNS "
            f"{float(results['wns_s']) * 1e12:.1f} ps TNS {float(results['tns_s']) * 1e12:.1f} ps, "
            f"{results['violations']} failing ({elapsed:.0f} s)")
    if unannotated:
        text += "; unannotated " + ", ".join(results.get("unannotated_pins", []))
    return unannotated == 0 and endpoints > 0, text


def main():
    parser = argparse.ArgumentParser(description="Time each level's netlist with its SPEF and constraints views")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--flow-build", required=True, help="flow build folder, for the partition's timing views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs=3, metavar=("LEVEL", "MODE", "CORNER"), help="one session alone")
    parser.add_argument("--spef", help="SPEF in place of the view, with --only")
    parser.add_argument("--sdc", help="constraints in place of the view, with --only")
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    args = parser.parse_args()

    failures = []
    report = reporter(failures)
    try:
        require_tools("sta", "make")
        if (args.spef or args.sdc) and not args.only:
            raise CheckError("--spef and --sdc need --only")
        os.makedirs(args.work, exist_ok=True)
        chosen = sessions(args)
        lists = libraries(args.flow_build, args.work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_session, args, level, mode, corner, lists[corner][level])
                       for level, mode, corner in chosen]
            for future in futures:
                try:
                    report(*future.result())
                except CheckError as error:
                    report(False, str(error))
    except CheckError as error:
        report(False, f"could not run: {error}")
    print(f"VIEWS-PARASITICS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
