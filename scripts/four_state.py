#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py: unknowns after reset and through a VDD_PF cycle
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

from scan_shift import (INSTANCE, PARTITION, PROJECT_DIR, TOP, CheckError, cell_models, check_models,
                        compile_and_simulate, level_database, macro_models, netlist_arguments,
                        read_netlist, reporter, require_file, require_tools, write_netlist)

sys.path.insert(0, PROJECT_DIR)

from model.xfp_filters import TableOverflow, compile_filters, transition_set
from model.xfp_hash import key_schedule
from model.xfp_model import (ADDRESS_ACCEPT, ADDRESS_CONFIG, ADDRESS_CONTROL,
                             ADDRESS_DICTIONARY, ADDRESS_ERROR_COUNT, ADDRESS_FLOW_DATA,
                             ADDRESS_FLOW_WRITE, ADDRESS_ID, ADDRESS_KEY1, ADDRESS_MESSAGE_COUNT,
                             ADDRESS_START_STATE, ADDRESS_STATUS, ADDRESS_TRANSITION,
                             CONTROL_FILTER_ENABLE, CONTROL_KEY_SELECT, CONTROL_POWER_REQUEST,
                             FLOW_WORDS, STATUS_ACCESS_ERROR, Model, Power, message_beats)

CONTROLS      = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "pf_power_req")
OUTPUT_FIELDS = (("m_axis_tdata", 128), ("reg_rdata", 32), ("scan_out", 16))
PHASES        = ("idle", "off", "up", "down", "again", "recover")
RESET_CYCLES  = 128
QUIET_CYCLES  = 320
POLL_LIMIT    = 16
LISTED_NAMES  = 5
POWER_MASK    = 0x7

# Core cycles that the modelled power controller takes to answer, long enough
# for a few STATUS reads to see UP_WAIT and DOWN_WAIT
POWER_DELAY   = 200

# Resets alone: pulse lengths in cycles of their own clock, the read that the
# register port reset abandons, and the core cycles after each release in
# which the ports must stay known
CORE_PULSE     = 12
POR_PULSE      = 24
PORT_PULSE     = 4
PORT_HOLD      = 2
RESET_SETTLE   = 3
REGISTER_RATIO = 8
AFTER_RESET    = 256
RESETS_ALONE   = (("off", "por_n"), ("off", "rst_n"), ("again", "reg_rst_n"), ("recover", "rst_n"))

# Core cycles after the resets' release by which every control output must be
# known: four register port cycles, for its two-stage reset synchronizer.
SETTLE_CYCLES = 32

# Output delay of every flop and latch model, in ns (one 10 ps step)
STATE_OUTPUT_DELAY = 0.01

# ----------------------------------------------------------------------------
# Power sequence
# ----------------------------------------------------------------------------
# Each cycle is written as pf_power_req, pf_power_ack, the clamps (o open,
# c closed, x mixed or unknown), the partition reset (1 released) and its
# clock (1 running), the columns of the power sequence's state table. The
# steps of each phase must follow exactly.
SEQUENCES = {
    "idle":    (("00c00", "OFF"),),
    "off":     (("00c00", "OFF"),),
    "up":      (("00c00", "OFF"), ("10c00", "UP_WAIT"), ("11c00", "UP_WAIT"), ("11c01", "RESET"),
                ("11o11", "ON")),
    "down":    (("11o11", "ON"), ("01c00", "DOWN_WAIT"), ("00c00", "OFF")),
    "recover": (("11o11", "ON"), ("11c00", "RECOVER"), ("01c00", "RECOVER"), ("00c00", "OFF")),
}
SEQUENCES["again"] = SEQUENCES["up"]
RESET_STATE_CYCLES = 16

# ----------------------------------------------------------------------------
# Filters, flows and messages
# ----------------------------------------------------------------------------
HASH_KEY = 0x2545_F491

# Filter number, counted from the top for the last entry, and path. The set
# has an accept set, a default step that accepts, and the top match bit.
FILTERS = (
    (0,  "/Envelope/Body/Order"),
    (1,  "//Signature"),
    (2,  "/Envelope/*/Order"),
    (3,  "/Envelope/*"),
    (-1, "/Envelope/Body/Order/Item"),
)

# Flow, filters left out of its report mask, and verdict tag
FLOWS = (
    (0,  (),   0xA5C3),
    (9,  (2,), 0x0909),
    (63, (),   0x3F3F),
)

# Each group interleaves its messages beat by beat, one message a flow
MESSAGE_GROUPS = (
    ((0,  b'<Envelope><Body><Order id="7"><Item/></Order></Body></Envelope>'),
     (9,  b"<Envelope><Header><Signature/></Header><Data><Order/></Data></Envelope>"),
     (63, b"<a><b><Signature/></b></a>")),
    ((0,  b"<Envelope><Body></Bdy></Envelope>"),
     (9,  b"<Envelope><Body><Order>"),
     (63, b"<Envelope/>")),
    ((0,  b"<r>one <!-- two --> <?three four?><Signature a='&gt;'/></r>"),),
)

RELOAD_MESSAGE   = (63, b"<Envelope><Body><Order/></Body></Envelope>")
STRADDLE_MESSAGE = (9,  b"<Envelope><Body><Order><Item/></Order></Body></Envelope>")


# ----------------------------------------------------------------------------
# Program and expected results
# ----------------------------------------------------------------------------
class Program:
    def __init__(self, model):
        self.model    = model
        self.lines    = []
        self.phase    = None
        self.expected = {phase: {"reads": [], "polls": [], "verdicts": []} for phase in PHASES}
        self.verdicts = 0
        self.holding  = [None] * FLOW_WORDS
        self.undefined = 0

    def start(self, phase):
        self.phase = phase
        self.lines.append(f"phase {phase}")

    def operation(self, text):
        self.lines.append(text)

    def write(self, address, data):
        self.model.write(address, data)
        self.lines.append(f"write {address:04x} {data:08x}")

    def read(self, address):
        value = self.model.read(address)
        self.expected[self.phase]["reads"].append((f"{address:04x}", f"{value:08x}"))
        self.lines.append(f"read {address:04x}")

    def poll(self, address, mask, value):
        self.expected[self.phase]["polls"].append((f"{address:04x}", mask, value))
        self.lines.append(f"poll {address:04x} {mask:08x} {value:08x} {POLL_LIMIT}")

    def beat(self, flow, data, keep, last):
        self.model.beat(flow, data, keep, last)
        word = int.from_bytes(data, "little")
        self.lines.append(f"beat {flow:02x} {keep:04x} {int(last)} {word:032x}")
        for verdict in self.model.pop_verdicts():
            self.expected[self.phase]["verdicts"].append(f"{verdict:032x}")
            self.verdicts += 1

    def messages(self, group):
        for beat in interleaved(group):
            self.beat(*beat)

    def drain(self):
        self.lines.append(f"drain {self.verdicts}")

    def core_reset(self):
        # The model clears its count of unwritten table reads at a core reset
        self.undefined += self.model.undefined_lookups
        self.lines.append(f"assert rst_n {CORE_PULSE}")
        self.model.core_reset()
        self.lines.append("released rst_n")

    def flow_row(self, flow, row):
        # Only the holding register words that change are written
        for word in range(FLOW_WORDS):
            value = row >> (32 * word) & 0xFFFF_FFFF
            if self.holding[word] != value:
                self.write(ADDRESS_FLOW_DATA + 4 * word, value)
                self.holding[word] = value
        self.write(ADDRESS_FLOW_WRITE, flow)

    def text(self):
        return "\n".join(self.lines + ["end"]) + "\n"


def interleaved(group):
    # Beats of a message group, one message a flow, taken in turn
    queues = [(flow, message_beats(text)) for flow, text in group]
    beats = []
    for position in range(max(len(queue) for _, queue in queues)):
        for flow, queue in queues:
            if position < len(queue):
                beats.append((flow, *queue[position]))
    return beats


class LookupRecorder(Model):
    def __init__(self, filter_count):
        self.lookups = []
        super().__init__(filter_count)

    def _lookup(self, current, digest, length):
        self.lookups.append((current[0], digest, length))
        return super()._lookup(current, digest, length)


def package_filter_count():
    path = require_file(os.path.join(PROJECT_DIR, "rtl", "xfp_pkg.sv"))
    with open(path) as handle:
        found = re.search(r"FILTER_COUNT\s*=\s*(\d+)", handle.read())
    if not found:
        raise CheckError(f"{path} sets no FILTER_COUNT")
    return int(found.group(1))


def filter_tables(filter_count):
    filters = [""] * filter_count
    for index, text in FILTERS:
        filters[index % filter_count] = text
    try:
        return compile_filters(filters, HASH_KEY, filter_count)
    except (TableOverflow, ValueError) as error:
        raise CheckError(f"the filter set does not compile: {error}")


def touched_sets(tables, filter_count):
    # Dictionary and transition sets that the filtered messages read, found
    # with the complete tables loaded
    recorder = LookupRecorder(filter_count)
    for word, value in enumerate(key_schedule(HASH_KEY)):
        recorder.write(ADDRESS_KEY1 + 4 * word, value)
    recorder.write(ADDRESS_CONTROL, CONTROL_POWER_REQUEST | CONTROL_KEY_SELECT)
    for address, value in tables.register_writes(complete=True):
        recorder.write(address, value)
    recorder.write(ADDRESS_CONTROL, CONTROL_FILTER_ENABLE | CONTROL_POWER_REQUEST | CONTROL_KEY_SELECT)
    for group in MESSAGE_GROUPS + ((STRADDLE_MESSAGE,),):
        for flow, text in group:
            recorder.send(flow, text)

    dictionary_sets = set()
    transition_sets = set()
    for state, digest, length in recorder.lookups:
        index = (digest & 0xFF) ^ length
        dictionary_sets.add(index)
        for way in range(2):
            entry = tables.dictionary[way][index]
            if entry >> 31 and entry & 0xFF_FFFF == digest >> 8:
                transition_sets.add(transition_set(state, entry >> 24 & 0x7F))
                break
    return dictionary_sets, transition_sets


def table_writes(tables, filter_count):
    # A complete load takes over 1,600 register accesses, far beyond the
    # simulation's budget. Every entry in use is written, and every unused
    # entry only in the sets that the traffic reads, so the other sets keep
    # their unknown power-up contents and any read of them shows up as an
    # unknown match bit.
    dictionary_sets, transition_sets = touched_sets(tables, filter_count)
    writes = []
    for address, value in tables.register_writes(complete=True):
        if ADDRESS_DICTIONARY <= address < ADDRESS_TRANSITION:
            index = address >> 2 & 0xFF
            needed = index in dictionary_sets or tables.dictionary[address >> 10 & 1][index]
        elif ADDRESS_TRANSITION <= address < ADDRESS_ACCEPT:
            index = address >> 3 & 0xFF
            needed = index in transition_sets or tables.transition[address >> 11 & 1][index]
        else:
            needed = value or address == ADDRESS_START_STATE
        if needed:
            writes.append((address, value))
    return writes


def exercise(program):
    # Register reads, a refused table read and the message groups
    for address in (ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_DICTIONARY, ADDRESS_STATUS):
        program.read(address)
    program.write(ADDRESS_STATUS, STATUS_ACCESS_ERROR)
    for group in MESSAGE_GROUPS:
        program.messages(group)
    program.drain()
    program.read(ADDRESS_MESSAGE_COUNT)
    program.read(ADDRESS_ERROR_COUNT)


def load_key(program):
    for word, value in enumerate(key_schedule(HASH_KEY)):
        program.write(ADDRESS_KEY1 + 4 * word, value)
    program.write(ADDRESS_CONTROL, CONTROL_KEY_SELECT)


def power_up(program, writes):
    # Request, UP_WAIT while the acknowledge is awaited, ON, then the tables
    powered = CONTROL_POWER_REQUEST | CONTROL_KEY_SELECT
    program.write(ADDRESS_CONTROL, powered)
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.UP_WAIT))
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.ON))
    program.read(ADDRESS_STATUS)
    for address, value in writes:
        program.write(address, value)
    for low, high in ((ADDRESS_DICTIONARY, ADDRESS_TRANSITION), (ADDRESS_TRANSITION, ADDRESS_ACCEPT)):
        program.read(next(address for address, value in writes if value and low <= address < high))
    program.read(ADDRESS_START_STATE)


def por_alone(program):
    # Beats go on through the pulse, and one is offered as it ends
    beats = interleaved(MESSAGE_GROUPS[0])
    for beat in beats[:3]:
        program.beat(*beat)
    program.operation(f"assert por_n {POR_PULSE}")
    for beat in beats[3:6]:
        program.beat(*beat)
    program.operation("released por_n")
    for beat in beats[6:]:
        program.beat(*beat)
    program.read(ADDRESS_STATUS)
    program.read(ADDRESS_CONTROL)
    program.drain()


def core_reset_off(program):
    # Messages open on every flow of the group, none with its last beat in
    opening = [beat for beat in interleaved(MESSAGE_GROUPS[0]) if not beat[3]][:len(MESSAGE_GROUPS[0])]
    for beat in opening:
        program.beat(*beat)
    program.core_reset()
    program.messages(MESSAGE_GROUPS[1])
    program.read(ADDRESS_CONTROL)
    program.read(ADDRESS_STATUS)
    program.drain()
    load_key(program)


def build_program(filter_count):
    model = Model(filter_count)
    program = Program(model)
    tables = filter_tables(filter_count)
    every_filter = (1 << filter_count) - 1
    selected = CONTROL_KEY_SELECT
    powered = CONTROL_POWER_REQUEST | CONTROL_KEY_SELECT

    # Domain off, partition held low
    program.start("idle")
    program.operation(f"idle {SETTLE_CYCLES}")
    for word, value in enumerate(key_schedule(HASH_KEY)):
        program.write(ADDRESS_KEY1 + 4 * word, value)
    program.write(ADDRESS_CONTROL, selected)
    for flow, left_out, tag in FLOWS:
        mask = every_filter
        for index in left_out:
            mask &= ~(1 << index)
        program.flow_row(flow, mask | tag << 96)
    exercise(program)
    program.operation(f"idle {QUIET_CYCLES}")

    # Domain off, partition unknown, then the power-on and core resets alone
    program.start("off")
    program.operation("unpowered")
    exercise(program)
    por_alone(program)
    core_reset_off(program)
    program.operation(f"idle {QUIET_CYCLES}")
    program.operation("snapshot")

    # Power-up, reload with a message in flight, filter enable in the middle
    # of a message, then filtered traffic
    program.start("up")
    writes = table_writes(tables, filter_count)
    program.write(ADDRESS_CONTROL, powered)
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.UP_WAIT))
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.ON))
    program.read(ADDRESS_STATUS)
    program.messages((RELOAD_MESSAGE,))
    for address, value in writes:
        program.write(address, value)
    for low, high in ((ADDRESS_DICTIONARY, ADDRESS_TRANSITION), (ADDRESS_TRANSITION, ADDRESS_ACCEPT)):
        program.read(next(address for address, value in writes if value and low <= address < high))
    program.read(ADDRESS_START_STATE)
    straddle = message_beats(STRADDLE_MESSAGE[1])
    program.beat(STRADDLE_MESSAGE[0], *straddle[0])
    program.write(ADDRESS_CONTROL, CONTROL_FILTER_ENABLE | powered)
    for beat in straddle[1:]:
        program.beat(STRADDLE_MESSAGE[0], *beat)
    for group in MESSAGE_GROUPS:
        program.messages(group)
    program.drain()
    for address in (ADDRESS_MESSAGE_COUNT, ADDRESS_ERROR_COUNT, ADDRESS_STATUS):
        program.read(address)
    program.operation("snapshot")

    # Power-down as the power sequence gives it: POWER_REQUEST cleared with
    # FILTER_ENABLE, DOWN_WAIT until the acknowledge falls, then OFF. Then
    # unfiltered traffic with the partition unknown.
    program.start("down")
    program.write(ADDRESS_CONTROL, selected)
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.DOWN_WAIT))
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.OFF))
    exercise(program)
    program.operation(f"idle {QUIET_CYCLES}")
    program.operation("snapshot")

    # Power-up and reload again, and the same filters under a register port
    # reset alone, with an access in its first cycle after
    program.start("again")
    power_up(program, writes)
    program.write(ADDRESS_CONTROL, CONTROL_FILTER_ENABLE | powered)
    beats = interleaved(MESSAGE_GROUPS[0])
    for beat in beats[:3]:
        program.beat(*beat)
    program.operation(f"assert reg_rst_n {PORT_PULSE} {PORT_HOLD} {ADDRESS_ID:04x}")
    for beat in beats[3:6]:
        program.beat(*beat)
    program.operation("released reg_rst_n")
    program.read(ADDRESS_ID)
    for beat in beats[6:]:
        program.beat(*beat)
    for group in MESSAGE_GROUPS[1:] + ((STRADDLE_MESSAGE,),):
        program.messages(group)
    program.drain()
    for address in (ADDRESS_MESSAGE_COUNT, ADDRESS_ERROR_COUNT, ADDRESS_STATUS):
        program.read(address)
    program.operation("snapshot")

    # Core reset alone with filtered events inside the partition. The access
    # in its first cycle after sees RECOVER, which lowers the request; the
    # domain is removed and the traffic after it is unfiltered.
    program.start("recover")
    opening = [beat for beat in interleaved(MESSAGE_GROUPS[0]) if not beat[3]][:len(MESSAGE_GROUPS[0])]
    for beat in opening:
        program.beat(*beat)
    program.operation("idle 5")
    program.core_reset()
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.RECOVER))
    program.poll(ADDRESS_STATUS, POWER_MASK, int(Power.OFF))
    program.read(ADDRESS_CONTROL)
    exercise(program)
    program.operation(f"idle {QUIET_CYCLES}")
    program.operation("snapshot")

    undefined = program.undefined + model.undefined_lookups
    if undefined:
        raise CheckError(f"the model read {undefined} table entries that the load leaves unwritten")
    matched = [sum(1 for verdict in program.expected[phase]["verdicts"] if int(verdict[8:], 16))
               for phase in ("up", "again")]
    return program, len(writes), matched


# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------
def partition_ports(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                width = abs(int(found.group(1)) - int(found.group(2))) + 1 if found.group(1) else 1
                ports.append((found.group(3), width))
            if line.startswith("endmodule"):
                break
    if not ports:
        raise CheckError(f"{netlist} declares no outputs")
    return ports


def partition_instance(netlist):
    with open(netlist) as handle:
        names = re.findall(rf"^\s*{PARTITION}\s+(\\\S+|\w+)\s*\(", handle.read(), re.M)
    if len(names) != 1:
        raise CheckError(f"{netlist} holds {len(names)} instances of {PARTITION}, not one")
    return names[0].lstrip("\\")


def clamp_cells(netlist, outputs):
    # The AND-gate clamps keep their wrapper's instance name, u_clamp_ and the
    # partition output, and pin B is the release. Synthesis removes those of
    # the match bits from FILTER_COUNT up, which are constant.
    clamps = []
    wrappers = set()
    with open(netlist) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            name = found.group(2).lstrip("\\") if found else ""
            wrapper = re.fullmatch(r"u_clamp_(\w+)/clamp_and\[\d+\]", name)
            if wrapper and found.group(1).startswith("AND2"):
                clamps.append(name)
                wrappers.add(wrapper.group(1))
    missing = sorted({port for port, _ in outputs} - wrappers)
    if missing:
        raise CheckError(f"{netlist} holds no clamp for the partition outputs {', '.join(missing)}")
    return clamps


def delay_state_outputs(cell_paths):
    # The clock trees carry no delay here, so a flop whose clock passes fewer
    # buffers would change its output in the same time step, before flops
    # deeper in the tree sample it. The partition's registers are 13 cells
    # from clk and the top's 24 to 29, so the top took the match bits of the
    # cycle after. A small output delay on every flop and latch makes each
    # capture see the value from before the edge, as static timing requires.
    # Clock gates keep a zero delay.
    for path in cell_paths:
        with open(path) as handle:
            modules = re.split(r"^(?=\s*module\s)", handle.read(), flags=re.M)
        for index, module in enumerate(modules):
            if not re.search(r"\breg\s+notifier\s*;", module):
                continue
            if not re.search(r"^\s*output\s+QN?\s*;", module, re.M):
                continue
            modules[index], count = re.subn(r"^(\s*)buf\s*\(\s*(QN?)\s*,",
                                            rf"\1buf #({STATE_OUTPUT_DELAY}) (\2,", module, flags=re.M)
            if count != 1:
                name = re.match(r"\s*module\s+(\w+)", module).group(1)
                raise CheckError(f"{path}: {name} has {count} output buffers to delay, not one")
        with open(path, "w") as handle:
            handle.write("".join(modules))


def state_models(cell_paths, macro_paths):
    # Cells with a timing notifier, which turns their state unknown when it
    # changes, each with its Q or QN output if it has one, and macros with
    # their word depth
    notified = {}
    for path in cell_paths:
        with open(path) as handle:
            for module in re.split(r"^\s*module\s+", handle.read(), flags=re.M)[1:]:
                if re.search(r"\breg\s+notifier\s*;", module):
                    pins = re.findall(r"^\s*output\s+(\w+)\s*;", module, re.M)
                    state = [pin for pin in pins if pin in ("Q", "QN")]
                    notified[re.match(r"\w+", module).group(0)] = state[0] if state else None
    depths = {}
    for path in macro_paths:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"^\s*module\s+(\w+)", text, re.M)
        depth = re.search(r"\bmem\s*\[\s*0\s*:\s*(\d+)\s*\]", text)
        if name and depth:
            depths[name.group(1)] = int(depth.group(1)) + 1
    return notified, depths


def state_cells(netlist, notified, depths):
    # Flops with their output pin, every cell with a notifier, and macros
    flops = []
    cells = []
    macros = []
    with open(netlist) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if not found:
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            if master in notified:
                cells.append(name)
                if notified[master]:
                    flops.append((name, notified[master]))
            elif master in depths:
                macros.append((name, depths[master]))
    return flops, cells, macros


def write_probes(path, top_flops, instance, outputs, partition_flops, cells, macros, clamps):
    block = f"dut.\\{instance} "
    lines = ["// four_state_probes.svh: written by scripts/four_state.py", ""]
    lines.append(f"wire partition_clock   = {block}.clk;")
    lines.append(f"wire partition_reset_n = {block}.rst_n;")
    lines.append(f"wire [{len(clamps) - 1}:0] clamp_release = {{")
    lines.append(",\n".join(f"  dut.\\{name} .B" for name in clamps))
    lines.append("};")
    lines.append(f"wire [{len(top_flops) - 1}:0] always_on_flops = {{")
    lines.append(",\n".join(f"  dut.\\{name} .{pin}" for name, pin in top_flops))
    lines.append("};")
    lines.append(f"wire [{len(partition_flops) - 1}:0] partition_flops = {{")
    lines.append(",\n".join(f"  {block}.\\{name} .{pin}" for name, pin in partition_flops))
    lines.append("};")
    width = sum(port_width for _, port_width in outputs)
    lines.append(f"wire [{width - 1}:0] partition_outputs = {{")
    lines.append(",\n".join(f"  {block}.{name}" for name, _ in outputs))
    lines.append("};")
    lines.append("")

    lines.append("task hold_partition_low;")
    lines += [f"  force {block}.{name} = '0;" for name, _ in outputs]
    lines.append("endtask")
    lines.append("")

    lines.append("task hold_partition_unknown;")
    lines += [f"  force {block}.{name} = 'x;" for name, _ in outputs]
    lines += [f"  force {block}.\\{name} .{pin} = 1'bx;" for name, pin in partition_flops]
    lines.append("endtask")
    lines.append("")

    # A change of a cell's notifier makes its state unknown, as after power-up
    lines.append("task restore_partition;")
    lines += [f"  release {block}.{name};" for name, _ in outputs]
    lines += [f"  release {block}.\\{name} .{pin};" for name, pin in partition_flops]
    for name in cells:
        notifier = f"{block}.\\{name} .notifier"
        lines.append(f"  {notifier} = {notifier} === 1'b0;")
    for name, depth in macros:
        lines.append(f"  for (int i = 0; i < {depth}; i++) {block}.\\{name} .mem[i] = 'x;")
        lines.append(f"  {block}.\\{name} .rd_out = 'x;")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
KNOWN = str.maketrans("01xzXZ", "110000")


def known_mask(bits):
    return int(bits.translate(KNOWN), 2)


def all_unknown(bits):
    return not bits.translate(KNOWN).count("1")


class Watch:
    # Bits known at some sample from the settle point on and unknown at a
    # later one, with the first such cycle in each phase
    def __init__(self, names):
        self.names = names
        self.seen  = 0
        self.lost  = {phase: {} for phase in PHASES}
        self.gone  = {phase: 0 for phase in PHASES}

    def sample(self, phase, cycle, bits):
        known = known_mask(bits)
        fresh = self.seen & ~known & ~self.gone[phase]
        self.gone[phase] |= fresh
        while fresh:
            lowest = fresh & -fresh
            self.lost[phase][len(self.names) - lowest.bit_length()] = cycle
            fresh ^= lowest
        self.seen |= known

    def describe(self, phase):
        lost = self.lost[phase]
        listed = sorted(lost, key=lambda index: (lost[index], index))[:LISTED_NAMES]
        return "; ".join(f"{self.names[index]} at cycle {lost[index]}" for index in listed)


class Trace:
    def __init__(self, output_names, top_flops):
        self.counts      = {phase: 0 for phase in ("reset",) + PHASES}
        self.events      = []
        self.snapshots   = []
        self.restored    = []
        self.powers      = []
        self.outputs     = Watch(output_names)
        self.flops       = Watch(top_flops)
        self.unknown_end = [None] * len(CONTROLS)
        self.partition   = {"held low": True, "off unknown": True, "down unknown": True,
                            "recover unknown": True}
        self.controls    = {}
        self.steps       = {phase: [] for phase in PHASES}
        self.step_cycles = {}
        self.pending     = None
        self.resets      = []
        self.firsts      = []
        self.request_low = True
        self.released    = 0
        self.last_flops  = None
        self.flops_fresh = False
        self.idle_known  = None
        self.up_outputs  = None
        self.width       = None

    def step(self, phase, cycle, sequence):
        # The clock of a sample is that of the next one, see the testbench
        if self.pending is not None:
            last_phase, last_cycle, last_sequence = self.pending
            self.record_step(last_phase, last_cycle, last_sequence[:4] + sequence[4])
        self.pending = (phase, cycle, sequence)

    def record_step(self, phase, cycle, sequence):
        self.step_cycles[cycle] = sequence
        if phase == "reset":
            return
        steps = self.steps[phase]
        if steps and steps[-1][0] == sequence:
            steps[-1][1] += 1
        else:
            steps.append([sequence, 1])

    def finish_steps(self):
        if self.pending is not None:
            self.record_step(*self.pending)
            self.pending = None

    def sample(self, phase, cycle, controls, outputs, partition, sequence, flops):
        self.counts[phase] += 1
        self.width = len(partition)
        self.controls[cycle] = controls
        self.step(phase, cycle, sequence)
        if flops != "-":
            self.last_flops = flops
            self.flops_fresh = True
        if phase == "idle":
            self.idle_known = self.last_flops

        # Partition outputs in each phase
        if phase in ("reset", "idle") and set(partition) != {"0"}:
            self.partition["held low"] = False
        if phase == "off" and not all_unknown(partition):
            self.partition["off unknown"] = False
        removed = [power for power in self.powers if power[1] == "down" and power[0] == phase]
        if phase in ("down", "recover") and removed and cycle > removed[-1][2] \
                and not all_unknown(partition):
            self.partition[f"{phase} unknown"] = False
        if phase == "up":
            self.up_outputs = partition
        if phase in ("idle", "off") and controls[CONTROLS.index("pf_power_req")] != "0":
            self.request_low = False
        if phase == "reset":
            return

        # Control outputs, then bits that were known and are not
        for position in range(len(CONTROLS)):
            if controls[position] not in "01":
                self.unknown_end[position] = self.released + 1
        self.released += 1
        if self.released <= SETTLE_CYCLES:
            return
        self.outputs.sample(phase, cycle, outputs)
        if self.flops_fresh or self.released == SETTLE_CYCLES + 1:
            self.flops.sample(phase, cycle, self.last_flops)
            self.flops_fresh = False

    def read(self, path):
        require_file(path)
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields == ["end"]:
                    self.finish_steps()
                    return
                if len(fields) == 7 and fields[0] in ("reset",) + PHASES:
                    self.sample(fields[0], int(fields[1]), *fields[2:])
                elif len(fields) == 5 and fields[0] == "alone" and fields[1] in PHASES \
                        and fields[3] in ("asserted", "released"):
                    self.resets.append((fields[1], fields[2], fields[3], int(fields[4])))
                elif len(fields) == 4 and fields[0] == "first" and fields[1] in PHASES:
                    self.firsts.append((fields[1], fields[2], int(fields[3])))
                elif len(fields) >= 3 and fields[0] in ("read", "poll", "verdict", "timeout") \
                        and fields[1] in PHASES:
                    self.events.append(fields)
                elif len(fields) == 3 and fields[0] == "flops" and fields[1] in PHASES:
                    self.snapshots.append((fields[1], fields[2]))
                elif len(fields) == 3 and fields[0] == "restored" and fields[1] in PHASES:
                    self.restored.append(fields[2])
                elif len(fields) == 4 and fields[0] == "power":
                    self.powers.append((fields[1], fields[2], int(fields[3])))
                else:
                    raise CheckError(f"{path} has a malformed line: {line[:60]}")
        raise CheckError(f"{path} is incomplete")


def output_names():
    names = []
    for port, width in OUTPUT_FIELDS:
        names += [f"{port}[{bit}]" for bit in reversed(range(width))]
    return names


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_phases(report, trace):
    counts = trace.counts
    report(counts["reset"] == RESET_CYCLES and all(counts[phase] >= QUIET_CYCLES for phase in PHASES),
           "phases         " + ", ".join(f"{counts[phase]} {phase}" for phase in ("reset",) + PHASES)
           + " cycles")


def check_partition(report, trace, partition_flops):
    report(trace.partition["held low"] and trace.partition["off unknown"],
           f"partition      {trace.width} outputs low through reset and idle, unknown through off")
    ups = [power for power in trace.powers if power[1] == "up"]
    downs = [power for power in trace.powers if power[1] == "down"]
    report([power[0] for power in ups] == ["up", "again"]
           and [power[0] for power in downs] == ["down", "recover"],
           "power          " + (", ".join(f"{kind} in {phase} at cycle {cycle}"
                                           for phase, kind, cycle in trace.powers) or "no handshake"))
    for phase in ("down", "recover"):
        report(phase in [power[0] for power in downs] and trace.partition[f"{phase} unknown"],
               f"partition      outputs unknown in {phase} from the power removal to the end")
    report(trace.request_low, "pf_power_req   low through idle and off")

    # VDD_PF must come and go only behind closed clamps and a held reset
    exposed = [f"{kind} in {phase} at cycle {cycle} ({trace.step_cycles.get(cycle, 'no sample')})"
               for phase, kind, cycle in trace.powers
               if trace.step_cycles.get(cycle, "")[2:4] != "c0"]
    report(bool(trace.powers) and not exposed,
           "isolation      clamps closed and partition reset held as VDD_PF " + (
               "returns and goes" if not exposed else "changes: " + "; ".join(exposed)))

    # Power-up must leave the partition's state unknown until its reset
    unknown = [bits.translate(KNOWN).count("0") for bits in trace.restored]
    report(unknown == [len(partition_flops)] * 2,
           "up     flops   " + (", ".join(f"{count} of {len(partition_flops)}" for count in unknown)
                                + " partition flops unknown as VDD_PF returns" if unknown
                                else "VDD_PF never returned"))

    for phase, bits in trace.snapshots:
        known = len(bits) - bits.translate(KNOWN).count("0")
        if phase in ("up", "again"):
            print(f"note   {known} of {len(bits)} partition flops known at the end of {phase}")
        else:
            report(known == 0, f"{phase:7} flops   {len(bits) - known} of {len(partition_flops)} "
                               f"partition flops unknown at the end of the phase")
    snapshot_phases = [phase for phase, _ in trace.snapshots]
    if snapshot_phases != ["off", "up", "down", "again", "recover"]:
        report(False, f"snapshots      taken in {', '.join(snapshot_phases) or 'no phase'}")
    if trace.up_outputs is not None:
        known = len(trace.up_outputs) - trace.up_outputs.translate(KNOWN).count("0")
        print(f"note   {known} of {len(trace.up_outputs)} partition outputs known at the end of up")


def check_sequence(report, trace):
    # The steps of each phase against the state table of the power sequence
    for phase in PHASES:
        steps = trace.steps[phase]
        expected = SEQUENCES[phase]
        names = dict(expected)
        seen = ", ".join(f"{names.get(sequence, sequence)} {cycles}" for sequence, cycles in steps)
        matched = [sequence for sequence, _ in steps] == [sequence for sequence, _ in expected]
        short = [cycles for sequence, cycles in steps if sequence == "11c01" and cycles < RESET_STATE_CYCLES]
        report(matched and not short,
               f"{phase:7} steps   {seen or 'none'} cycles"
               + ("" if matched else "; expected " + ", ".join(name for _, name in expected))
               + (f"; RESET under {RESET_STATE_CYCLES} cycles" if short else ""))


def check_resets(report, trace):
    # Each reset alone: the ports quiet as the interface specification gives,
    # every control known, an operation at its release, and no known output
    # or always-on flop unknown until AFTER_RESET cycles after it or the next
    # reset
    pulses = []
    for phase, name, edge, cycle in trace.resets:
        if edge == "asserted":
            pulses.append([phase, name, cycle, None])
        elif pulses and pulses[-1][1] == name and pulses[-1][3] is None:
            pulses[-1][3] = cycle
    report([(phase, name) for phase, name, _, _ in pulses] == list(RESETS_ALONE)
           and all(released is not None for *_, released in pulses),
           "resets alone   " + (", ".join(f"{name} in {phase}" for phase, name, _, _ in pulses) or "none"))

    lost = []
    for watch in (trace.outputs, trace.flops):
        for phase in PHASES:
            lost += [(cycle, watch.names[index]) for index, cycle in watch.lost[phase].items()]
    for number, (phase, name, asserted, released) in enumerate(pulses):
        if released is None:
            continue
        following = [pulse[2] for pulse in pulses[number + 1:]]
        window = range(asserted, min([released + AFTER_RESET] + following))
        controls = [trace.controls[cycle] for cycle in window if cycle in trace.controls]
        unknown = [cycle for cycle in window if cycle in trace.controls
                   and any(bit not in "01" for bit in trace.controls[cycle])]

        # Ports that the reset must hold low, from its own settle point
        settle = RESET_SETTLE * (REGISTER_RATIO if name == "reg_rst_n" else 1)
        held = {"rst_n": ("s_axis_tready", "m_axis_tvalid"), "reg_rst_n": ("reg_ack",), "por_n": ()}[name]
        loud = [CONTROLS[position] for position in map(CONTROLS.index, held)
                if any(trace.controls.get(cycle, "0" * len(CONTROLS))[position] != "0"
                       for cycle in range(asserted + settle, released))]

        # A power-on reset alone with the domain off leaves the request low
        request = CONTROLS.index("pf_power_req")
        if name == "por_n" and any(trace.controls.get(cycle, "")[request:request + 1] != "0"
                                   for cycle in window):
            loud.append("pf_power_req")

        firsts = [(kind, cycle) for first_phase, kind, cycle in trace.firsts
                  if first_phase == phase and released <= cycle <= released + 1]
        gone = sorted(item for item in lost if item[0] in window)
        passed = len(controls) == len(window) and not unknown and not loud and firsts and not gone
        text = (f"{phase:7} {name:9} {released - asserted} cycles from cycle {asserted}: "
                + (f"{len(unknown)} cycles with a control unknown, " if unknown else "controls known, ")
                + (f"{', '.join(loud)} not as specified, " if loud else "ports as specified, ")
                + (f"{firsts[0][0]} in the first cycle after, " if firsts else "nothing driven at its release, ")
                + f"{len(gone)} known bits unknown to {len(window) - (released - asserted)} cycles after"
                + (f" ({'; '.join(f'{bit} at cycle {cycle}' for cycle, bit in gone[:LISTED_NAMES])})"
                   if gone else ""))
        report(passed, text)


def check_controls(report, trace):
    for position, name in enumerate(CONTROLS):
        known_from = trace.unknown_end[position] or 0
        report(known_from <= SETTLE_CYCLES,
               f"{name:14} known from {known_from} cycles after release to the end "
               f"(limit {SETTLE_CYCLES})")


def check_traffic(report, trace, program):
    for phase in PHASES:
        expected = program.expected[phase]
        events = [event for event in trace.events if event[1] == phase]

        reads = [tuple(event[2:]) for event in events if event[0] == "read"]
        if reads == expected["reads"]:
            report(True, f"{phase:7} reads   {len(reads)} equal the model: "
                         + ", ".join(f"{address} {data}" for address, data in reads))
        else:
            wrong = [f"{address} {data}" for address, data in reads
                     if (address, data) not in expected["reads"]]
            report(False, f"{phase:7} reads   " + ", ".join(f"{address} {data}" for address, data in reads)
                   + "; expected " + ", ".join(f"{address} {data}" for address, data in expected["reads"])
                   + (f" (first wrong {wrong[0]})" if wrong else ""))

        polls = [event[2:] for event in events if event[0] == "poll"]
        settled = len(polls) == len(expected["polls"]) and all(
            seen[0] == address and re.fullmatch(r"[0-9a-f]{8}", seen[1])
            and int(seen[1], 16) & mask == value
            for seen, (address, mask, value) in zip(polls, expected["polls"]))
        if expected["polls"] or polls:
            report(settled, f"{phase:7} polls   " + ", ".join(f"{address} {data} after {count} reads"
                                                              for address, data, count in polls))

        verdicts = [event[2] for event in events if event[0] == "verdict"]
        wanted = expected["verdicts"]
        if verdicts == wanted:
            filtered = sum(1 for verdict in verdicts if int(verdict[-26], 16) & 4)
            report(True, f"{phase:7} verdicts {len(verdicts)} equal the model word for word, "
                         f"{filtered} filtered")
        else:
            first = next((index for index, (seen, word) in enumerate(zip(verdicts, wanted)) if seen != word),
                         min(len(verdicts), len(wanted)))
            differ = sum(1 for seen, word in zip(verdicts, wanted) if seen != word)
            seen = verdicts[first] if first < len(verdicts) else "none"
            word = wanted[first] if first < len(wanted) else "none"
            report(False, f"{phase:7} verdicts {len(verdicts)} seen, {len(wanted)} expected, "
                          f"{differ} differ; verdict {first} is {seen}, the model gives {word}")

        timeouts = [" ".join(event[2:]) for event in events if event[0] == "timeout"]
        report(not timeouts, f"{phase:7} waits   {len(timeouts)} timed out"
               + (f" ({'; '.join(timeouts)})" if timeouts else ""))


def check_unknowns(report, trace):
    for watch, label in ((trace.outputs, "output bits"), (trace.flops, "always-on flops")):
        ever_known = bin(watch.seen).count("1")
        for phase in PHASES:
            lost = watch.lost[phase]
            report(not lost, f"{phase:7} phase   {len(lost)} of {ever_known} known {label} became unknown"
                   + (f" ({watch.describe(phase)})" if lost else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top netlist")
    netlist_arguments(parser, "four_state")
    args = parser.parse_args()

    failures = []
    report   = reporter(failures)

    try:
        require_tools("openroad", "iverilog", "vvp")
        if args.edit:
            require_file(args.edit)
        os.makedirs(args.work, exist_ok=True)

        # Stimulus and the model's results
        program, load_writes, matched = build_program(package_filter_count())
        stimulus = os.path.join(args.work, "stimulus.txt")
        with open(stimulus, "w") as handle:
            handle.write(program.text())
        print(f"note   {len(program.lines)} operations, {program.verdicts} messages, "
              f"{load_writes} table writes, {matched[0]} and {matched[1]} verdicts with matches "
              f"after the first and second power-up")

        # Netlists and probes
        netlists = []
        netlist_s = 0.0
        for level in (TOP, PARTITION):
            netlist = os.path.join(args.work, f"{level}.v")
            netlist_s += write_netlist(level_database(args.flow_build, level, args.stage),
                                       netlist, args.edit, args.timeout)
            netlists.append(netlist)
        cells = cell_models(os.path.join(args.work, "cells"))
        delay_state_outputs(cells)
        macros = macro_models()
        check_models(netlists, cells + macros)

        notified, depths = state_models(cells, macros)
        top_flops, _, _ = state_cells(netlists[0], notified, depths)
        partition_flops, state, memories = state_cells(netlists[1], notified, depths)
        scan_flops = [len(read_netlist(netlist).get(level, {}).get("flops", []))
                      for netlist, level in zip(netlists, (TOP, PARTITION))]
        if not top_flops or not partition_flops or not memories:
            raise CheckError("a netlist holds no flops or the partition no SRAM macro")
        if scan_flops != [len(top_flops), len(partition_flops)]:
            print(f"note   {len(top_flops)} and {len(partition_flops)} flops, "
                  f"{scan_flops[0]} and {scan_flops[1]} of them scan flops")
        outputs = partition_ports(netlists[1])
        instance = partition_instance(netlists[0])
        clamps = clamp_cells(netlists[0], outputs)
        write_probes(os.path.join(args.work, "four_state_probes.svh"), top_flops, instance, outputs,
                     partition_flops, state, memories, clamps)

        # Simulation
        trace_path = os.path.join(args.work, "trace.txt")
        if os.path.exists(trace_path):
            os.remove(trace_path)
        bench = os.path.join(PROJECT_DIR, "tb", "four_state_tb.sv")
        sources = [f"-I{args.work}", bench] + netlists + cells + macros
        compile_s, simulate_s = compile_and_simulate(
            "four_state", sources, "four_state_tb",
            {"RESET_CYCLES": RESET_CYCLES, "POWER_DELAY": POWER_DELAY},
            {"trace": trace_path, "stimulus": stimulus}, args.work, args.timeout)
        trace = Trace(output_names(), [name for name, _ in top_flops])
        trace.read(trace_path)

        # Phases, the partition in each, control outputs, traffic and unknowns
        check_phases(report, trace)
        check_partition(report, trace, partition_flops)
        check_sequence(report, trace)
        check_controls(report, trace)
        check_resets(report, trace)
        check_traffic(report, trace, program)
        check_unknowns(report, trace)

        if trace.idle_known is not None:
            print(f"note   {len(top_flops) - trace.idle_known.translate(KNOWN).count('0')} of "
                  f"{len(top_flops)} always-on flops known at the end of the idle phase")
        cycles = sum(trace.counts.values())
        print(f"time   netlists {netlist_s:.0f} s, compile {compile_s:.0f} s, "
              f"{cycles} cycles {simulate_s:.0f} s")
    except CheckError as error:
        report(False, f"could not run: {error}")
    print("FOUR-STATE FAIL" if failures else "FOUR-STATE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
