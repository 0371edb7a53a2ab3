#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power.py: power intent against the netlists' supply connections
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

from views_common import (PARTITION, TOP, CheckError, lef_files, netlist_view, read_upf, reporter, require_input,
                          require_tools, upf_view)

LISTED = 5

# A clamp's enable may pass this many buffers and inverters from the
# isolation signal
ENABLE_DEPTH = 8


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def macro_pins(paths):
    """Power, ground, signal and output pins of every LEF macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(require_input(path, "LEF")) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {"POWER": [], "GROUND": [], "SIGNAL": [], "OUTPUT": []}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "USE":
                    use = words[1] if words[1] in ("POWER", "GROUND") else "SIGNAL"
                    pins[macro][use].append(pin)
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    pins[macro]["OUTPUT"].append(pin)
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    # A pin without USE is a signal pin
                    if not any(pin in pins[macro][use] for use in ("POWER", "GROUND", "SIGNAL")):
                        pins[macro]["SIGNAL"].append(pin)
                    pin = None
    return pins


def read_netlist(path, module):
    """Ports, supply ports and instances of one module of a netlist that
    OpenROAD wrote with its supply pins."""
    with open(require_input(path, "netlist")) as handle:
        text = handle.read()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise CheckError(f"{path} has no module {module}")
    body = found.group(1)
    directions = {}
    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        declared = re.match(r"^(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)$", statement)
        if declared:
            directions[declared.group(3)] = declared.group(1)
            continue
        placed = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if placed and placed.group(1) not in ("wire", "assign"):
            name = placed.group(2).lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", placed.group(3)):
                nets = [part.strip().lstrip("\\") for part in net.strip("{} ").split(",")]
                if net.startswith("{"):
                    # A bus, most significant bit first, as a macro's bit pins
                    for index, bit in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = [bit]
                else:
                    connections[pin] = nets
            instances[name] = (placed.group(1), connections)
    if not instances:
        raise CheckError(f"{path}: module {module} has no instance")
    return directions, instances


# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
def intent(path):
    records = read_upf(require_input(path, "power intent"))
    domains = {}
    scope = None
    primary = {}
    ports = set()
    connected = {}
    isolations = {}
    for record in records:
        kind = record[0]
        if kind == "domain":
            domains[record[1]] = record[3].split()
            if record[2] == "1":
                if scope:
                    raise CheckError(f"{path}: {scope} and {record[1]} both take the whole scope")
                scope = record[1]
        elif kind == "primary":
            primary[record[1]] = (record[2], record[3])
        elif kind == "supply_port":
            ports.add(record[1])
        elif kind == "connect":
            for port in record[2].split():
                connected[record[1]] = port
        elif kind == "isolation":
            isolations.setdefault(record[1], {}).update(
                domain=record[2], applies=record[3], power=record[5], ground=record[6])
        elif kind == "isolation_control":
            isolations.setdefault(record[1], {}).update(signal=record[3], location=record[5])
    if scope is None:
        raise CheckError(f"{path} has no domain that takes the whole scope")
    for domain in domains:
        if domain not in primary:
            raise CheckError(f"{path} gives {domain} no primary supplies")
    return {"domains": domains, "scope": scope, "primary": primary, "ports": ports, "connected": connected,
            "isolations": isolations}


def domain_of(name, power):
    for domain, elements in power["domains"].items():
        if any(name == element or name.startswith(element + "/") for element in elements):
            return domain
    return power["scope"]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_level(report, level, power, netlist, pins):
    directions, instances = read_netlist(netlist, level)

    # Supply ports of the intent and of the netlist, each net on its port
    supplies = {name for name, direction in directions.items() if direction == "inout"}
    report(supplies == power["ports"],
           f"{level:13} supply ports: {' '.join(sorted(power['ports']))} in the power intent, "
           f"{' '.join(sorted(supplies))} in the netlist")
    unconnected = [net for net, port in power["connected"].items() if net != port or port not in supplies]
    report(not unconnected, f"{level:13} supply nets on their ports: {len(power['connected']) - len(unconnected)} "
                            f"of {len(power['connected'])}" + (f"; not: {', '.join(unconnected)}" if unconnected else ""))

    # Every instance's power and ground pins on its domain's primary supplies
    counts = {}
    wrong = []
    for name, (master, connections) in instances.items():
        if master not in pins:
            wrong.append(f"{name} ({master}) has no LEF macro")
            continue
        domain = domain_of(name, power)
        counts[domain] = counts.get(domain, 0) + 1
        expected = dict(zip(("POWER", "GROUND"), power["primary"][domain]))
        for use, net in expected.items():
            if not pins[master][use]:
                wrong.append(f"{name} ({master}) has no {use.lower()} pin")
            for pin in pins[master][use]:
                found = connections.get(pin, ["unconnected"])
                if found != [net]:
                    wrong.append(f"{name} {pin} on {' '.join(found)}, not {net} of {domain}")
    domains = ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items()))
    report(not wrong, f"{level:13} supply pins of {len(instances)} instances ({domains}): {len(wrong)} "
                      f"not on their domain's primary supplies" + "".join(f"; {text}" for text in wrong[:LISTED]))
    return instances


def check_isolation(report, power, instances, pins):
    """Each output of an isolated domain reaches only clamp cells, whose other
    input comes from the isolation signal through buffers and inverters."""
    drivers = {}
    loads = {}
    inputs = {}
    for name, (master, connections) in instances.items():
        known = pins[master]
        inputs[name] = [pin for pin in connections if pin in known["SIGNAL"] and pin not in known["OUTPUT"]]
        for pin, nets in connections.items():
            for net in nets:
                if pin in known["OUTPUT"]:
                    drivers[net] = (name, pin)
                elif pin in inputs[name]:
                    loads.setdefault(net, []).append((name, pin))

    for strategy, settings in power["isolations"].items():
        domain = settings.get("domain")
        elements = power["domains"].get(domain, [])
        if settings.get("applies") != "outputs" or settings.get("location") != "parent" or not elements:
            report(False, f"isolation {strategy}: only output isolation in the parent of named elements is checked")
            continue
        signal = settings["signal"]

        # The signal keeps its leaf name where its hierarchy was flattened,
        # and it must then be driven from inside that hierarchy.
        if signal not in drivers:
            owner, _, leaf = signal.rpartition("/")
            if leaf in drivers and drivers[leaf][0].startswith(owner + "/"):
                signal = leaf
            else:
                report(False, f"isolation {strategy}: no net {settings['signal']} in the netlist")
                continue

        def enabled(net, depth=0):
            if net == signal:
                return True
            if depth >= ENABLE_DEPTH or net not in drivers:
                return False
            name, _ = drivers[net]
            if len(inputs[name]) != 1:
                return False
            return enabled(instances[name][1][inputs[name][0]][0], depth + 1)

        outputs = 0
        unclamped = []
        for element in elements:
            master, connections = instances[element]
            for pin in pins[master]["SIGNAL"]:
                for net in connections.get(pin, []):
                    if net in drivers and drivers[net][0] == element:
                        outputs += 1
                        for name, load_pin in loads.get(net, []):
                            others = [instances[name][1][other][0] for other in inputs[name] if other != load_pin]
                            if not any(enabled(other) for other in others):
                                unclamped.append(f"{element}/{pin} drives {name}")
        report(outputs > 0 and not unclamped,
               f"isolation {strategy}: {outputs} outputs of {domain}, {len(unclamped)} loads that are no clamp "
               f"on {signal}" + "".join(f"; {text}" for text in unclamped[:LISTED]))


def main():
    parser = argparse.ArgumentParser(description="Check the power intent of both levels against their netlists")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--flow-build", required=True, help="flow build folder, for the partition's LEF")
    parser.add_argument("--work", required=True, help="folder for make's library and LEF lists")
    parser.add_argument("--upf", nargs=2, metavar=("LEVEL", "UPF"), help="check this power intent for LEVEL alone")
    args = parser.parse_args()

    failures = []
    report = reporter(failures)
    try:
        require_tools("tclsh", "make")
        os.makedirs(args.work, exist_ok=True)
        pins = macro_pins(lef_files(args.flow_build, args.work))
        levels = [(TOP, upf_view(args.views, TOP)), (PARTITION, upf_view(args.views, PARTITION))]
        if args.upf:
            levels = [(level, path) for level, path in levels if level == args.upf[0]]
            if not levels:
                raise CheckError(f"no level {args.upf[0]}")
            levels = [(args.upf[0], args.upf[1])]
        for level, path in levels:
            power = intent(path)
            instances = check_level(report, level, power, netlist_view(args.views, level, supplies=True), pins)
            if power["isolations"]:
                check_isolation(report, power, instances, pins)
    except CheckError as error:
        report(False, f"could not run: {error}")
    print(f"VIEWS-POWER {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
