#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_views.py: hand-off views from the final databases
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import filecmp
import os
import shutil
import subprocess
import sys

from views_common import (CORNERS, MODEL_CORNERS, MODEL_MODES, MODES, PARTITION, PROJECT_DIR, SDC_CORNERS, TOP,
                          VIEWS_DIR, CheckError, checks_file, gds_view, level_results, lef_view, libraries,
                          log_problems, model_name, model_view, netlist_view, read_upf, reporter, require_input,
                          require_tools, run_tool, sdc_view, spef_view, tcl_list, upf_view)

TIMEOUT_S      = 3600
OUTPUT_TABLES  = os.path.join(VIEWS_DIR, "output_tables.py")
DERATED_CHECKS = os.path.join(VIEWS_DIR, "derated_checks.py")
TOP_UPF        = os.path.join(PROJECT_DIR, "upf", f"{TOP}.upf")

# External loads of the clock-to-output tables in fF, from no load on. The
# block's budgets assume 5 fF on every output.
OUTPUT_LOADS   = (0, 2.5, 5, 10, 20, 40, 80)


# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------
def copy_view(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if not (os.path.isfile(target) and filecmp.cmp(source, target, shallow=True)):
        shutil.copy2(source, target)


# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------
def openroad(args, name, script, environment, done):
    log = os.path.join(args.views, "logs", f"{name}.log")
    status, elapsed = run_tool(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                os.path.join(VIEWS_DIR, script)], log, args.timeout, environment)
    if status is None:
        raise CheckError(f"{name}: openroad ran past the time-out (log {log})")
    problems = log_problems(log)
    if problems:
        raise CheckError(f"{name}: {len(problems)} warnings or errors, the first: {problems[0][:160]} (log {log})")
    with open(log, errors="replace") as handle:
        finished = any(line.startswith(done) for line in handle)
    if status != 0 or not finished:
        raise CheckError(f"{name}: openroad stopped with status {status} (log {log})")
    return elapsed


def database_views(args, level):
    environment = {
        "XFP_VIEW_DATABASE":       require_input(os.path.join(level_results(args.flow_build, level), "6_final.odb"),
                                                 "final database"),
        "XFP_VIEW_NETLIST":        netlist_view(args.views, level),
        "XFP_VIEW_SUPPLY_NETLIST": netlist_view(args.views, level, supplies=True),
    }
    if level == TOP:
        environment["XFP_VIEW_LEF"] = lef_view(args.views)
    elapsed = openroad(args, f"{level}_database", "view_database.tcl", environment, "view_database done")
    written = "netlists and abstract" if level == TOP else "netlists"
    return f"{level} {written} ({elapsed:.0f} s)"


def constraint_view(args, level, mode, corner, library_list):
    environment = {
        "XFP_VIEW_LIBRARIES": tcl_list(library_list),
        "XFP_VIEW_DATABASE":  os.path.join(level_results(args.flow_build, level), "6_final.odb"),
        "XFP_VIEW_SPEF":      spef_view(args.views, level, corner),
        "XFP_VIEW_SDC":       os.path.join(PROJECT_DIR, "constraints", f"{level}_{mode}.sdc"),
        "XFP_VIEW_OUTPUT":    sdc_view(args.views, level, mode, corner),
    }
    elapsed = openroad(args, f"{level}_{mode}_{corner}_sdc", "view_constraints.tcl", environment,
                       "view_constraints done")
    return f"{level} {mode} constraints at {corner} ({elapsed:.0f} s)"


def timing_model(args, mode, corner, library_list):
    name = model_name(mode, corner)
    view = model_view(args.views, mode, corner)
    checks = checks_file(args.views, mode, corner)
    outputs = os.path.join(args.views, "logs", f"{name}_outputs.txt")
    environment = {
        "XFP_VIEW_LIBRARIES": tcl_list(library_list),
        "XFP_VIEW_DATABASE":  os.path.join(level_results(args.flow_build, TOP), "6_final.odb"),
        "XFP_VIEW_SPEF":      spef_view(args.views, TOP, corner),
        "XFP_VIEW_SDC":       os.path.join(PROJECT_DIR, "constraints", f"{TOP}_{mode}.sdc"),
        "XFP_VIEW_LIBRARY":   name,
        "XFP_VIEW_OUTPUT":    view,
        "XFP_VIEW_CHECKS":    checks,
        "XFP_VIEW_OUTPUTS":   outputs,
        "XFP_VIEW_LOADS":     " ".join(f"{load:g}" for load in OUTPUT_LOADS),
        "XFP_VIEW_SIDE":      MODEL_CORNERS[corner],
    }
    elapsed = openroad(args, name, "view_model.tcl", environment, "view_model done")
    text = f"{name} timing model ({elapsed:.0f} s)"

    # Setup and hold values from derated timing, clock-to-output tables from
    # timed loads
    for script, timed in ((DERATED_CHECKS, checks), (OUTPUT_TABLES, outputs)):
        result = subprocess.run([sys.executable, script, view, timed], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{name}: {os.path.basename(script)} failed: "
                             f"{(result.stderr or result.stdout).strip()[-200:]}")
        text += ", " + result.stdout.strip()
    return text


# ----------------------------------------------------------------------------
# Power intent of the partition
# ----------------------------------------------------------------------------
def partition_upf(top_upf, target):
    """The partition's own power intent: the top level's domain of the
    partition as the whole scope, with its supplies and their states. The
    clamps stand in the parent, so the partition has no isolation of its
    own."""
    records = read_upf(top_upf)
    domains = [record for record in records if record[0] == "domain" and record[3].split() == ["u_automaton"]]
    if len(domains) != 1:
        raise CheckError(f"{top_upf} has no domain made of u_automaton alone")
    domain = domains[0][1]
    primary = [record for record in records if record[0] == "primary" and record[1] == domain]
    if len(primary) != 1:
        raise CheckError(f"{top_upf} gives {domain} no primary supplies")
    power, ground = primary[0][2], primary[0][3]
    states = {record[1]: record[2:] for record in records if record[0] == "port_state"}
    for supply in (power, ground):
        if supply not in states:
            raise CheckError(f"{top_upf} gives {supply} no port state")

    lines = [
        "# " + "-" * 76,
        f"# {PARTITION}.upf: power intent of the partition",
        "# " + "-" * 76,
        f"# Written by scripts/views/write_views.py from the domain {domain} of upf/{TOP}.upf",
        "upf_version 2.0",
        "",
        f"create_power_domain {domain} -include_scope",
        "",
    ]
    for supply in (power, ground):
        lines.append(f"create_supply_port {supply} -direction in")
    for supply in (power, ground):
        lines.append(f"create_supply_net  {supply} -domain {domain}")
    for supply in (power, ground):
        lines.append(f"connect_supply_net {supply} -ports {supply}")
    lines.append(f"set_domain_supply_net {domain} -primary_power_net {power} -primary_ground_net {ground}")
    lines.append("")
    for supply in (power, ground):
        lines.append(f"add_port_state {supply} " + " ".join(f"-state {{{state}}}" for state in states[supply]))
    lines.append("")
    table = f"{PARTITION}_power_states"
    lines.append(f"create_pst {table} -supplies {{{power} {ground}}}")
    for state in states[power]:
        name = state.split()[0]
        ground_state = states[ground][0].split()[0]
        lines.append(f"add_pst_state {name} -pst {table} -state {{{name} {ground_state}}}")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return f"{PARTITION} power intent, domain {domain} on {power} and {ground}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the hand-off views of both levels")
    parser.add_argument("--flow-build", required=True, help="flow build folder with both final databases")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off outputs of both levels")
    parser.add_argument("--views", required=True, help="output folder")
    parser.add_argument("--jobs", type=int, default=3, help="OpenROAD sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds for each OpenROAD session")
    args = parser.parse_args()

    failures = []
    report = reporter(failures)
    try:
        require_tools("openroad", "tclsh", "make")
        for kind in ("gds", "lef", "lib", "verilog", "spef", "sdc", "upf", "logs"):
            os.makedirs(os.path.join(args.views, kind), exist_ok=True)

        # Layout, parasitics and the top level's power intent as they are
        for level in (TOP, PARTITION):
            copy_view(require_input(os.path.join(level_results(args.flow_build, level), "6_final.gds"), "GDS"),
                      gds_view(args.views, level))
            for corner in CORNERS:
                copy_view(require_input(os.path.join(args.signoff, level, "parasitics", f"{corner}.spef"), "SPEF"),
                          spef_view(args.views, level, corner))
        copy_view(require_input(TOP_UPF, "power intent"), upf_view(args.views, TOP))
        report(True, "GDS, SPEF and top-level power intent copied")
        report(True, partition_upf(TOP_UPF, upf_view(args.views, PARTITION)))

        lists = libraries(args.flow_build, os.path.join(args.views, "logs"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            jobs = [pool.submit(timing_model, args, mode, corner, lists[corner][TOP])
                    for mode in MODEL_MODES for corner in MODEL_CORNERS]
            jobs += [pool.submit(constraint_view, args, level, mode, corner, lists[corner][level])
                     for level in (TOP, PARTITION) for mode in MODES[level] for corner in SDC_CORNERS]
            jobs += [pool.submit(database_views, args, level) for level in (TOP, PARTITION)]
            for job in jobs:
                try:
                    report(True, job.result())
                except CheckError as error:
                    report(False, str(error))
    except CheckError as error:
        report(False, f"could not run: {error}")
    print(f"VIEWS-WRITE {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
