#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py: testbench case files from the reference model
# ----------------------------------------------------------------------------
import argparse
import copy
import random
import re
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.xfp_filters import (TableOverflow, compile_filters, dictionary_slot, single_accept,
                               transition_set)
from model.xfp_hash import key_schedule, name_hash
from model.xfp_model import Lex, Model, message_beats

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ID            = 0x0000
CONFIG        = 0x0004
CONTROL       = 0x0008
STATUS        = 0x000C
MESSAGE_COUNT = 0x0014
ERROR_COUNT   = 0x0018
FLOW_DATA     = 0x0100
FLOW_WRITE    = 0x0120
KEY0          = 0x0200
KEY1          = 0x0240
DICTIONARY    = 0x1000
TRANSITION    = 0x2000
ACCEPT        = 0x3000
DEFAULT       = 0x3400
START_STATE   = 0x3480

FILTER_ENABLE = 1 << 0
POWER_REQUEST = 1 << 1
KEY_SELECT    = 1 << 2
OLD_KEY_BUSY  = 1 << 3
ACCESS_ERROR  = 1 << 8
POWER_MASK    = 0x7

POWER_OFF       = 0
POWER_UP_WAIT   = 1
POWER_RESET     = 2
POWER_ON        = 3
POWER_DOWN_WAIT = 5
POWER_RECOVER   = 6

WORD = 0xFFFF_FFFF

# ----------------------------------------------------------------------------
# Record codes, as laid out in tests/cases/README.rst
# ----------------------------------------------------------------------------
REGISTER_END    = 0x00
REGISTER_WRITE  = 0x01
REGISTER_READ   = 0x02
REGISTER_POLL   = 0x03
REGISTER_SIGNAL = 0x04
REGISTER_WAIT   = 0x05
REGISTER_RESET  = 0x06
REGISTER_IDLE   = 0x07
REGISTER_CORE   = 0x08
REGISTER_PHASE  = 0x09

STREAM_END         = 0x00
STREAM_BEAT        = 0x01
STREAM_POWER_ON    = 0x02
STREAM_CORE_RESET  = 0x03
STREAM_DRAIN       = 0x04
STREAM_SIGNAL      = 0x05
STREAM_WAIT        = 0x06
STREAM_READY       = 0x07
STREAM_IDLE        = 0x08
STREAM_POWER_DELAY = 0x09
STREAM_WINDOW      = 0x0A
STREAM_POR_RESET   = 0x0B

BEAT_LAST      = 1 << 0
BEAT_PACED     = 1 << 1
BEAT_ABANDONED = 1 << 2

VERDICT_END    = 0x00
VERDICT_EXACT  = 0x01
VERDICT_EITHER = 0x02

STREAM_DIGITS   = 48
REGISTER_DIGITS = 28
VERDICT_DIGITS  = 70

FAST_POWER = 24
SLOW_POWER = 1500


# ----------------------------------------------------------------------------
# Table sets that traffic can read
# ----------------------------------------------------------------------------
def reachable_sets(tables, names):
    # Transition sets of every state that the traffic's symbols can reach,
    # looked up with each of those symbols
    symbols = set()
    for digest, length in names:
        index = (digest & 0xFF) ^ length
        for way in range(2):
            entry = tables.dictionary[way][index]
            if entry >> 31 and entry & 0xFF_FFFF == digest >> 8:
                symbols.add(entry >> 24 & 0x7F)
                break
    entries = {}
    for way in range(2):
        for entry in tables.transition[way]:
            if entry >> 63:
                entries[(entry >> 55 & 0xFF, entry >> 48 & 0x7F)] = (entry >> 40 & 0xFF,
                                                                      entry >> 35 & 0x1F)
    start = (tables.start_state, tables.start_default)
    seen = {start, (0, 0)}
    queue = deque(seen)
    while queue:
        state, default = queue.popleft()
        step = tables.defaults[default]
        targets = [(step & 0xFF, step >> 8 & 0x1F)]
        targets += [entries[(state, symbol)] for symbol in symbols if (state, symbol) in entries]
        for target in targets:
            if target not in seen:
                seen.add(target)
                queue.append(target)
    return {transition_set(state, symbol) for state, _ in seen for symbol in symbols}


def named_entries(tables):
    # Accept sets and default entries that a transition, a default step or
    # the start state names
    accept_sets = set()
    default_entries = {tables.start_default}
    for way in range(2):
        for entry in tables.transition[way]:
            if entry >> 63:
                accept_sets.add(entry >> 30 & 0x1F)
                default_entries.add(entry >> 35 & 0x1F)
    for step in tables.defaults:
        accept_sets.add(step >> 16 & 0x1F)
        default_entries.add(step >> 8 & 0x1F)
    return accept_sets, default_entries


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name: str, filter_count: int, seed: int, touched=None):
        self.name = name
        self.touched = touched
        self.expected_closes = None
        self.filter_count = filter_count
        self.model = Model(filter_count, trace=True)
        self.old_row_model = None
        self.random = random.Random(seed)
        self.stream = []
        self.registers = []
        self.verdicts = []
        self.control = 0
        self.marks = 0
        self.flow_writes = 0
        self.race_reference = 0
        self.paced = False
        self.holding = [None] * 8

    # ------------------------------------------------------------------------
    # Register program
    # ------------------------------------------------------------------------
    def _register(self, operation, address=0, data=0, mask=0, count=0, flags=0):
        self.registers.append(operation << 104 | flags << 96 | count << 80
                              | address << 64 | (mask & WORD) << 32 | (data & WORD))

    def _models(self):
        return [self.model] + ([self.old_row_model] if self.old_row_model else [])

    def write(self, address, data):
        for model in self._models():
            model.write(address, data)
        if address == FLOW_WRITE:
            self.flow_writes += 1
        self._register(REGISTER_WRITE, address, data)

    def write_raw(self, address, data):
        self._register(REGISTER_WRITE, address, data)

    def read(self, address, mask=WORD):
        value = self.model.read(address)
        for model in self._models()[1:]:
            model.read(address)
        self._register(REGISTER_READ, address, value & mask, mask)
        return value

    def read_raw(self, address, value, mask=WORD):
        self._register(REGISTER_READ, address, value & mask, mask)

    def poll(self, address, value, mask, limit=64):
        self._register(REGISTER_POLL, address, value & mask, mask, count=limit)

    def register_idle(self, cycles):
        self._register(REGISTER_IDLE, count=cycles)

    def port_reset(self, hold, address, data, write):
        # Abandons the access on address after hold reg_clk cycles
        self._register(REGISTER_RESET, address, data, count=hold, flags=1 | int(write) << 1)

    def core_reset_access(self, address, data=None, from_ack=False, delay=0, length=3, hold=0,
                          mask=WORD):
        # One access met by a core reset that falls delay clk cycles after
        # reg_req or reg_ack rises, with reg_req held hold reg_clk cycles after
        # reg_ack. The model carries the access out ahead of the reset, so a
        # read met before its reg_ack must be of a register that the reset
        # leaves alone.
        write = data is not None
        if write:
            for model in self._models():
                model.write(address, data)
            if address == FLOW_WRITE:
                self.flow_writes += 1
            expected = data
        else:
            expected = self.model.read(address) & mask
        for model in self._models():
            model.core_reset()
        self.control = 0
        self.holding = [0] * 8
        assert delay < 256 and length < 256 and hold < 64
        self._register(REGISTER_CORE, address, expected, mask, count=delay | length << 8,
                       flags=int(write) | int(from_ack) << 1 | hold << 2)

    def register_clock_phase(self, picoseconds):
        self._register(REGISTER_PHASE, data=picoseconds)

    def set_control(self, value):
        self.control = value
        self.write(CONTROL, value)
        assert self.model.control == value, (self.name, hex(value), hex(self.model.control))

    def clear_access_error(self):
        self.write(STATUS, ACCESS_ERROR)

    # ------------------------------------------------------------------------
    # Marks between the two programs
    # ------------------------------------------------------------------------
    def _mark(self):
        self.marks += 1
        assert self.marks < 256
        return self.marks

    def register_to_stream(self):
        mark = self._mark()
        self._register(REGISTER_SIGNAL, data=mark)
        self._stream(STREAM_WAIT, mark)

    def stream_to_register(self):
        mark = self._mark()
        self._stream(STREAM_SIGNAL, mark)
        self._register(REGISTER_WAIT, data=mark)

    # ------------------------------------------------------------------------
    # Stream program
    # ------------------------------------------------------------------------
    def _stream(self, operation, argument=0):
        self.stream.append(operation << 184 | argument)

    def power_on(self, cycles=16, test_mode=False):
        self._stream(STREAM_POWER_ON, cycles | int(test_mode) << 16 | self.filter_count << 32)

    def core_reset(self, cycles=12, test_mode=False, signal=False, released=False):
        # With signal, the register program may go on once rst_n is low, and
        # with released, once it is high again
        mark = self._mark() if signal else 0
        after = self._mark() if released else 0
        self._stream(STREAM_CORE_RESET, cycles | int(test_mode) << 16 | mark << 24 | after << 32)
        if signal:
            self._register(REGISTER_WAIT, data=mark)
        for model in self._models():
            model.core_reset()
        self.control = 0
        return after

    def power_on_reset(self, cycles):
        # por_n alone, beside the stream; the model has no state that it clears.
        # Returns the marks raised as por_n falls and as it rises.
        falling = self._mark()
        rising = self._mark()
        self._stream(STREAM_POR_RESET, cycles | falling << 24 | rising << 32)
        return falling, rising

    def wait_mark(self, mark, at_once=False):
        # With at_once, the next access starts in the first reg_clk cycle
        # after the mark
        self._register(REGISTER_WAIT, data=mark, flags=int(at_once))

    def drain(self):
        self._stream(STREAM_DRAIN)

    def idle(self, cycles):
        while cycles > 0:
            self._stream(STREAM_IDLE, min(cycles, 0xFFFF))
            cycles -= 0xFFFF

    def hold_ready(self, cycles):
        self._stream(STREAM_READY, cycles)

    def random_ready(self, enable):
        self._stream(STREAM_READY, int(enable) << 24)

    def power_delay(self, cycles, acknowledge_mark=False):
        # With acknowledge_mark, returns a mark that the modelled power
        # controller raises as it next raises pf_power_ack
        mark = self._mark() if acknowledge_mark else 0
        self._stream(STREAM_POWER_DELAY, cycles | mark << 24)
        return mark

    def window(self, start):
        self._stream(STREAM_WINDOW, int(start))

    def beat(self, flow, data, keep, last, gap=0, abandoned=False):
        if isinstance(data, (bytes, bytearray)):
            data = bytes(data).ljust(16, b"\0")
            value = int.from_bytes(data, "little")
        else:
            value = data
            data = value.to_bytes(16, "little")
        kept = bytes(data[lane] for lane in range(16) if keep >> lane & 1)

        closes = 0
        flags = 0
        allowance = 0
        if abandoned:
            assert not last
            flags |= BEAT_ABANDONED
        else:
            before = len(self.model.events)
            self.model.beat(flow, data, keep, last)
            closes = len(self.model.events) - before
            if self.expected_closes is not None:
                assert closes == self.expected_closes, (self.name, data)
            if self.old_row_model:
                self.old_row_model.beat(flow, data, keep, last)
            self._collect()
        if last:
            flags |= BEAT_LAST
        else:
            assert keep == 0xFFFF, (self.name, data, hex(keep))
        if self.paced:
            others = kept.count(b">") - closes
            allowance = max(closes - 1, 0) + (2 if others >= 3 else 0)
            flags |= BEAT_PACED
        assert 0 <= gap < 256
        self.stream.append(STREAM_BEAT << 184 | gap << 176 | flow << 168 | keep << 152
                           | flags << 144 | allowance << 136 | closes << 128 | value)
        return closes

    def _collect(self):
        new = self.model.pop_verdicts()
        old = self.old_row_model.pop_verdicts() if self.old_row_model else new
        for expected, alternative in zip(new, old):
            if expected != alternative:
                self.verdicts.append(VERDICT_EITHER << 272 | self.race_reference << 256
                                     | expected << 128 | alternative)
            else:
                self.verdicts.append(VERDICT_EXACT << 272 | expected << 128)

    def send(self, flow, message, gap=0, empty_last=False):
        for data, keep, last in message_beats(message, empty_last):
            self.beat(flow, data, keep, last, gap)

    def interleave(self, messages, gap=lambda: 0):
        # Beats of different flows in random order, each flow in stream order
        queues = {}
        for flow, message in messages:
            beats = message if isinstance(message, list) else message_beats(message)
            queues.setdefault(flow, deque()).extend(beats)
        while queues:
            flows = sorted(queues)
            flow = self.random.choices(flows, [len(queues[f]) for f in flows])[0]
            data, keep, last = queues[flow].popleft()
            self.beat(flow, data, keep, last, gap())
            if not queues[flow]:
                del queues[flow]

    # ------------------------------------------------------------------------
    # Flow context, written through the holding register
    # ------------------------------------------------------------------------
    def default_row(self, flow):
        mask = (1 << self.filter_count) - 1
        if flow % 8 == 3:
            mask &= ~0xC3C3_0F0F
        tag = (0xC000 | flow << 6 | flow) & 0xFFFF
        spare = 0x5EED_0000_0000_0000_0000_0000_0000_0000_0000 | flow
        return mask | tag << 96 | spare << 112

    def hold_row(self, row):
        for word in range(8):
            value = row >> (32 * word) & WORD
            if self.holding[word] != value:
                self.write(FLOW_DATA + 4 * word, value)
                self.holding[word] = value

    def write_row(self, flow, row):
        self.hold_row(row)
        self.write(FLOW_WRITE, flow)

    def load_flow_context(self, flows):
        # Flows with a partial report mask last, so the mask words change once
        for flow in sorted(flows, key=lambda flow: flow % 8 == 3):
            self.write_row(flow, self.default_row(flow))
        for word in range(8):
            self.read(FLOW_DATA + 4 * word)

    # ------------------------------------------------------------------------
    # Flow context write racing message ends
    # ------------------------------------------------------------------------
    def race_write(self, flow, row):
        # The holding register is written inside the window too, so that
        # FLOW_WRITE lands among the message ends that follow
        self.stream_to_register()
        self.old_row_model = copy.deepcopy(self.model)
        self.hold_row(row)
        self.model.write(FLOW_WRITE, flow)
        self.flow_writes += 1
        self.race_reference = self.flow_writes
        self._register(REGISTER_WRITE, FLOW_WRITE, flow)

    def race_end(self):
        self.register_to_stream()
        self.old_row_model = None
        self.race_reference = 0

    # ------------------------------------------------------------------------
    # Key, power and tables
    # ------------------------------------------------------------------------
    def load_key(self, key):
        target = 1 - (self.control >> 2 & 1)
        base = KEY1 if target else KEY0
        for word, power in enumerate(key_schedule(key)):
            self.write(base + 4 * word, power)
        self.set_control(self.control ^ KEY_SELECT)

    def power_up(self, limit=400):
        self.set_control(self.control | POWER_REQUEST)
        self.poll(STATUS, POWER_ON, POWER_MASK, limit)

    def power_down(self, limit=400):
        self.set_control(self.control & ~(POWER_REQUEST | FILTER_ENABLE))
        self.poll(STATUS, POWER_OFF, POWER_MASK, limit)

    def enable_filter(self):
        self.set_control(self.control | FILTER_ENABLE)

    def disable_filter(self):
        self.set_control(self.control & ~FILTER_ENABLE)

    def load_tables(self, tables, names=None):
        # The banks power up unknown, so every set that traffic can read is
        # written, empty ones too. The first pass writes every set and records
        # the names that traffic brings, unless the names of the filtered
        # traffic are given.
        touched = self.touched if names is None else names
        dictionary_sets = set(range(256))
        transition_sets = set(range(256))
        if touched is not None:
            dictionary_sets = {(digest & 0xFF) ^ length for digest, length in touched}
            transition_sets = reachable_sets(tables, touched)
            for way in range(2):
                for index in range(256):
                    if tables.dictionary[way][index]:
                        dictionary_sets.add(index)
                    if tables.transition[way][index]:
                        transition_sets.add(index)

        for index in sorted(dictionary_sets):
            for way in range(2):
                self.write(DICTIONARY | way << 10 | index << 2, tables.dictionary[way][index])
        for index in sorted(transition_sets):
            for way in range(2):
                entry = tables.transition[way][index]
                address = TRANSITION | way << 11 | index << 3
                self.write(address, entry & WORD)
                self.write(address | 4, entry >> 32)
        # Accept sets and default entries that no step names are never read,
        # so only those in use or holding a value are written
        accept_sets, default_entries = named_entries(tables)
        words = (self.filter_count + 31) // 32
        for index in range(1, 32):
            if index in accept_sets or tables.accept_masks[index]:
                for word in range(words):
                    self.write(ACCEPT | index << 4 | word << 2,
                               tables.accept_masks[index] >> (32 * word) & WORD)
        for index in range(1, 32):
            if index in default_entries or tables.defaults[index]:
                self.write(DEFAULT | index << 2, tables.defaults[index])
        self.write(START_STATE, tables.start_word)

    def names_seen(self):
        return {(digest, length) for _, kind, digest, length in self.model.events if kind != 3}

    # ------------------------------------------------------------------------
    # Run set-up and end
    # ------------------------------------------------------------------------
    def configure(self, key, flows=range(64), filters=None, power=FAST_POWER, tables=None):
        self.power_delay(power)
        self.power_on()
        self.read(ID)
        self.read(CONFIG)
        self.load_key(key)
        self.load_flow_context(flows)
        if filters is not None:
            tables = compile_filters(filters, key, self.filter_count)
        if tables is not None:
            self.power_up()
            self.load_tables(tables)
            self.enable_filter()
        self.register_to_stream()
        return tables

    def finish(self):
        self.drain()
        self.stream_to_register()
        self.read(MESSAGE_COUNT)
        self.read(ERROR_COUNT)
        self.read(STATUS)
        self.read(CONTROL)
        assert self.model.undefined_lookups == 0, self.name

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    def save(self, folder: Path):
        folder.mkdir(parents=True, exist_ok=True)
        header = (f"// gen_cases.py made this file: case {self.name}, "
                  f"FILTER_COUNT {self.filter_count}\n")
        files = (("stream.hex", self.stream + [STREAM_END << 184], STREAM_DIGITS),
                 ("registers.hex", self.registers + [REGISTER_END << 104], REGISTER_DIGITS),
                 ("verdicts.hex", self.verdicts + [VERDICT_END << 272], VERDICT_DIGITS))
        for name, records, digits in files:
            lines = [f"{record:0{digits}x}\n" for record in records]
            (folder / name).write_text(header + "".join(lines))


# ----------------------------------------------------------------------------
# Message builders
# ----------------------------------------------------------------------------
TEXT_BYTES = b"0123456789abcdefxyz .,;:"


def text(rng, length):
    return bytes(rng.choice(TEXT_BYTES) for _ in range(length))


def padded(message):
    return message + b" " * (-len(message) % 16)


def open_beats(message):
    # Beats of a message that goes on later, so every beat is full
    message = padded(message)
    return [(message[offset:offset + 16], 0xFFFF, False) for offset in range(0, len(message), 16)]


def one_close_per_beat(tags, rng):
    # Places the '>' of tag k in beat k, with text between the tags
    out = bytearray()
    for beat, tag in enumerate(tags):
        assert len(tag) <= 16, tag
        earliest = len(out) + len(tag) - 1
        target = max(earliest, rng.randint(16 * beat, 16 * beat + 15))
        assert 16 * beat <= target <= 16 * beat + 15, (tags, beat)
        out += text(rng, target - earliest) + tag
    return padded(bytes(out))


def beat_profile(message):
    # Tag closes and other '>' bytes of each beat, from the model's lexer
    scratch = Model(64, trace=True)
    profile = []
    for data, keep, last in message_beats(message):
        before = len(scratch.events)
        scratch.beat(0, data, keep, last)
        closes = len(scratch.events) - before
        kept = bytes(data[lane] for lane in range(16) if keep >> lane & 1)
        profile.append((closes, kept.count(b">") - closes))
    return profile


OPERATIONS = [b"m:Get", b"m:Put", b"m:List", b"m:Quote"]
LEAVES     = [b"a", b"b", b"c", b"id", b"n:Key", b"v", b"qty", b"sku"]


def soap_tags(rng, beats):
    operation = rng.choice(OPERATIONS)
    head = [b"<e:Envelope>"]
    if rng.random() < 0.5:
        head.append(b"<e:Header/>")
    head += [b"<e:Body>", b"<" + operation + b">"]
    tail = [b"</" + operation + b">", b"</e:Body>", b"</e:Envelope>"]
    left = beats - len(head) - len(tail)
    body = []
    while left > 0:
        leaf = rng.choice(LEAVES)
        choice = rng.random()
        if left >= 4 and choice < 0.25:
            inner = rng.choice(LEAVES)
            body += [b"<" + leaf + b">", b"<" + inner + b">", b"</" + inner + b">",
                     b"</" + leaf + b">"]
            left -= 4
        elif left >= 2 and choice < 0.8:
            body += [b"<" + leaf + b">", b"</" + leaf + b">"]
            left -= 2
        else:
            body.append(b"<" + leaf + b"/>")
            left -= 1
    return head + body + tail


def soap_message(rng, beats):
    return one_close_per_beat(soap_tags(rng, beats), rng)


def workload_filters(count, key):
    # Candidates in a fixed order, each kept when the tables still hold it
    names = [leaf.decode() for leaf in LEAVES]
    candidates = ["/e:Envelope", "/e:Envelope/e:Header", "/e:Envelope/e:Body", "//e:Header",
                  "/*/e:Body/*", "//*"]
    for operation in OPERATIONS:
        candidates += [f"/e:Envelope/e:Body/{operation.decode()}",
                       f"/*/*/{operation.decode()}"]
    for operation in OPERATIONS:
        for leaf in names:
            candidates += [f"/e:Envelope/e:Body/{operation.decode()}/{leaf}",
                           f"/*/e:Body/{operation.decode()}/{leaf}",
                           f"/e:Envelope/*/{operation.decode()}/{leaf}"]
    for leaf in names:
        candidates += [f"//{leaf}", f"/e:Envelope/e:Body/*/{leaf}"]
    candidates += [f"/e:Envelope/e:Body/*/{leaf}/{inner}" for leaf in names for inner in names]
    chosen = []
    for candidate in candidates:
        try:
            compile_filters(chosen + [candidate], key, count)
        except TableOverflow:
            continue
        chosen.append(candidate)
        if len(chosen) == count:
            break
    return chosen


# Name bytes with every bit at both values, none of them markup
NAME_BYTES = bytes([0x61, 0xFF, 0x5A, 0x80, 0x30, 0xC5, 0x7E, 0x9A,
                    0x2D, 0xE3, 0x5F, 0xB7, 0x01, 0xFE, 0x7F, 0xD4])


def key_word_messages():
    # Names at every lane offset, closed by an end tag that splits them over
    # the beats differently, so both tags must reach the same hash through
    # different schedule words. Names from 21 bytes fill whole beats. Then
    # pairs of equal length that differ in one byte, whose hashes differ by
    # that byte times one key power.
    def name(length, salt):
        return bytes(NAME_BYTES[(3 * lane + length + salt) % 16] for lane in range(length))

    messages = []
    for length in range(1, 35):
        offsets = range(16) if length <= 20 else range(length % 4, 16, 4)
        for offset in offsets:
            space = b" " * ((3 * offset + length) % 16)
            text = name(length, offset)
            messages.append(b" " * offset + b"<" + text + b">" + space + b"</" + text + b">")
    for length in range(1, 18):
        for position in range(length):
            start = name(length, 0)
            end = bytearray(start)
            end[position] = NAME_BYTES[(NAME_BYTES.index(start[position]) + 5) % 16]
            offset = (7 * length + 5 * position) % 16
            messages.append(b" " * offset + b"<" + start + b"></" + bytes(end) + b">")
    return messages


def random_document(rng, names, depth_limit=6, size=12):
    # A random well-formed element tree with text, attributes and comments
    out = bytearray()
    stack = []
    elements = 0
    root = rng.choice(names)
    out += b"<" + root + b">"
    stack.append(root)
    while stack:
        choice = rng.random()
        if elements < size and len(stack) < depth_limit and choice < 0.35:
            name = rng.choice(names)
            attribute = b' k="v>1"' if rng.random() < 0.2 else b""
            out += b"<" + name + attribute + b">"
            stack.append(name)
            elements += 1
        elif elements < size and choice < 0.55:
            name = rng.choice(names)
            out += b"<" + name + b"/>"
            elements += 1
        elif choice < 0.65:
            out += text(rng, rng.randint(1, 20))
        elif choice < 0.68:
            out += b"<!-- x > y -->"
        else:
            out += b"</" + stack.pop() + b">"
    return bytes(out)


def error_order_messages():
    # An element error and a byte error share the second beat, which may end
    # the message with a tag left open. The opening beat pushes <a>.
    opening = (padded(b"<a>"), 0xFFFF, False)
    pieces = {
        "mismatch":    b"</b>",
        "syntax":      b"<>",
        "empty end":   b"</>",
        "unsupported": b"<!x",
        "close":       b"</a>",
    }
    pairs = [("mismatch", "syntax"), ("syntax", "mismatch"), ("mismatch", "empty end"),
             ("empty end", "mismatch"), ("empty end", "unsupported"),
             ("unsupported", "empty end"), ("syntax", "unsupported"),
             ("unsupported", "syntax"), ("close", "syntax")]
    tails = [b"", b"<c"]
    messages = []
    for number, (first, second) in enumerate(pairs):
        first, second = pieces[first], pieces[second]
        room = 16 - len(first) - len(second)
        for lead in range(room + 1):
            for space in range(room - lead + 1):
                beat = b" " * lead + first + b" " * space + second
                tail = tails[(lead + space + number) % 2]
                beat = (beat + b" " * 16)[:16 - len(tail)] + tail
                if (lead + space) % 3 == 0:
                    messages.append([opening, (beat, 0xFFFF, False),
                                     (padded(b"</a>"), 0xFFFF, True)])
                else:
                    messages.append([opening, (beat, 0xFFFF, True)])

    # Element errors on the last close of a message that ends inside a tag,
    # alone in one beat and at every lane of a second beat
    for text in (b"<a></b><c", b"</a><b", b"<a/><b/><c", b"<a></b><c k='1",
                 b"<a></b><!--", b"<a/></a></", b"<a></b><>"):
        messages.append(message_beats(text))
    for lead in range(11):
        beat = b" " * lead + b"</b><c"
        messages.append([opening, (beat.ljust(16, b" "), (1 << len(beat)) - 1, True)])
        if lead < 8:
            beat = (b" " * lead + b"</a></u>").ljust(15, b" ") + b"<"
            messages.append([opening, (beat, 0xFFFF, True)])
    deep = b"<a>" * 32 + b"<b></a><c"
    messages.append(message_beats(deep))

    # A mismatched end tag that runs in from the previous beat closes at
    # every lane, with a byte error after it in the same beat
    for close in range(14):
        for error in range(close + 2, 16):
            for number, piece in enumerate((b"<>", b"</>", b"<!x")):
                start = error - len(piece) + 1
                if start <= close:
                    continue
                beat = (b"b" * close + b">" + b" " * (start - close - 1) + piece).ljust(16, b" ")
                beats = [opening, (b" " * 13 + b"</b", 0xFFFF, False)]
                messages.append(beats + [(beat, 0xFFFF, True)])
                if (close + error + number) % 4 == 0:
                    messages.append(beats + [(beat, 0xFFFF, False), (padded(b"<a/>"), 0xFFFF, True)])
    return messages


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def case_workload(case):
    rng = case.random
    key = 0x3C6E_F372
    case.configure(key, filters=workload_filters(case.filter_count, key))

    # Warm-up on every flow, then the measured stretch
    case.expected_closes = 1
    warm_up = [(flow, soap_message(rng, rng.randint(8, 32))) for flow in range(64)]
    measured = [(flow, soap_message(rng, rng.randint(8, 32))) for flow in range(64)
                for _ in range(2)]
    tail = [(flow, soap_message(rng, 8)) for flow in range(8)]
    case.interleave(warm_up)
    case.window(True)
    case.interleave(measured)
    case.window(False)
    case.interleave(tail)
    case.expected_closes = None
    case.finish()


def case_dense(case):
    rng = case.random
    key = 0x9E37_79B9
    case.configure(key, filters=["//a", "//b/c", "/r/*/e", "//d", "/r/q/w", "//t"])

    # Beats that end inside a start tag, six tag closes, dense last beats
    heads = [b"<r><q><w><t k=1 ", b'<r><q a="1" b=2 ', b"<r x='>' y='>'  "]
    six = b"><a><b><c><d><e>"
    closes = [b"</e></d></c></b>", b"</a></t></w></q>", b"</r>" + b" " * 12]
    lasts = [b"<a/><b/><c/></r>", b"><a><b></b></a> ", b"></q><a/></r>   ", six,
             b"</a></b></c></d>", b"<a/><b/></r>    "]
    for chunk in heads + closes + lasts + [six]:
        assert len(chunk) == 16, chunk

    def dense_pair(flow, last):
        return [(heads[flow % 3], 0xFFFF, False), (last, 0xFFFF, True)]

    def dense_long(flow):
        beats = [(heads[flow % 3], 0xFFFF, False), (six, 0xFFFF, False)]
        beats += [(chunk, 0xFFFF, False) for chunk in closes[:2]]
        beats.append((closes[2], 0xFFFF, True))
        return beats

    # Dense beats ahead on other flows, then a dense last beat
    for repeat in range(24):
        ahead = [8 + (repeat + index) % 8 for index in range(1 + repeat % 3)]
        for flow in ahead:
            case.beat(flow, heads[flow % 3], 0xFFFF, False)
            case.beat(flow, six, 0xFFFF, False)
        flow = repeat % 8
        case.beat(flow, heads[repeat % 3], 0xFFFF, False)
        case.beat(flow, lasts[repeat % len(lasts)], 0xFFFF, True)
        for flow in ahead:
            for chunk in closes[:2]:
                case.beat(flow, chunk, 0xFFFF, False)
            case.beat(flow, closes[2], 0xFFFF, True)

    # Random mixture of dense messages on sixteen flows
    plans = [dense_long(flow) for flow in range(3)]
    plans += [dense_pair(flow, last) for flow in range(3) for last in lasts]
    mixture = [(flow, rng.choice(plans)) for flow in range(16, 32) for _ in range(4)]
    case.interleave(mixture)
    case.drain()

    # Flow context writes during dense message ends
    single = [b"<a/>", b"<r><a/></r>", b"<r><b><c/></b></r>", b"<b/>", b"<d></d>"]
    for flow in (5, 40):
        case.idle(32)
        row = case.default_row(flow) ^ 0xFF00_00FF ^ 0x0F0F << 32 ^ 0xA5A5 << 96
        case.race_write(flow, row)
        for index in range(400):
            target = flow if index % 3 == 0 else 41 + index % 7
            case.send(target, rng.choice(single))
        case.race_end()
        for index in range(24):
            case.send(flow if index % 2 == 0 else 50, rng.choice(single))
    case.drain()

    # Dense beats in random order on twelve flows, many of them last beats
    dense_stream(case, rng, 200)
    case.drain()

    # After an idle stretch, a beat of w closes and one of j closes with
    # w + j = 7, then at once a last beat of six closes, each on its own flow
    for round_index in range(16):
        first, second = [(5, 2), (4, 3), (3, 4), (2, 5)][round_index % 4]
        case.beat(14, padded(b"<r k=1"), 0xFFFF, False)
        case.beat(12, padded(b"<a>" * first), 0xFFFF, True, gap=24)
        case.beat(13, padded(b"<a>" * second), 0xFFFF, True)
        case.beat(14, SIX_CLOSES, 0xFFFF, True)
    case.finish()


# Dense beats by the lexer state that they start in. Each holds up to six tag
# closes beside '>' bytes that close nothing.
INSIDE_TAG_ENDINGS = [b"<r><q><w><t k=1 ", b'<r><q a="1" b=2 ', b"<r x='>' y='>'  ",
                      b"<r><q><w><t><u  ", b"<a><b><c><d><e  ", b"x>y>z><r><q k=1 ",
                      b"<a><b><c><d><e k"]
AFTER_TAG_BEATS    = [b"><a><b><c><d><e>", b"><a><b><c><d>x>>", b"/><a><b><c><d> >",
                      b"><a/><b/><c/>>>>", b"><a><b><c><d><e ", b">" * 16]
TEXT_BEATS         = [b"<a><b><c><d><e>>", b"<a/><b/><c/><d>>", b"</e></d></c></b>",
                      b"<a><b><c><d><e> ", b"x" + b">" * 15, b"<a>" + b">" * 13,
                      b"<a><b><c>" + b">" * 7, b"<a/><b/><c/><d/ ", b"<a><b><c><d><e k",
                      b"t>" * 8]
SIX_CLOSES         = b"><a><b><c><d><e>"
DENSE_LAST_BEATS   = [SIX_CLOSES, b"/><a><b><c><d> >", b"><a><b><c><d>x>>"]


def dense_stream(case, rng, rounds):
    # Random dense beats on twelve flows, and in every other round a beat of
    # six closes right ahead of a dense last beat of another flow, which is
    # where the pacing has the least room
    inside = {}

    def send(flow, beat, last):
        assert len(beat) == 16, beat
        case.beat(flow, beat, 0xFFFF, last)
        if last:
            inside.pop(flow, None)
        else:
            inside[flow] = case.model.flows[flow].lexer != Lex.TEXT

    def enter_tag(flow):
        if not inside.get(flow):
            send(flow, rng.choice(INSIDE_TAG_ENDINGS), False)

    for round_index in range(rounds):
        flow = rng.randrange(12)
        if inside.get(flow):
            send(flow, rng.choice(AFTER_TAG_BEATS), rng.random() < 0.3)
        elif flow in inside and rng.random() < 0.6:
            send(flow, rng.choice(TEXT_BEATS), rng.random() < 0.3)
        else:
            send(flow, rng.choice(INSIDE_TAG_ENDINGS), False)
        if round_index % 2:
            six, last = rng.sample([other for other in range(12) if other != flow], 2)
            enter_tag(six)
            enter_tag(last)
            send(six, SIX_CLOSES, False)
            send(last, rng.choice(DENSE_LAST_BEATS), True)
    for flow in sorted(inside):
        case.beat(flow, b">", 0x0001, True)


# A beat that ends in each lexer state, and a last beat that goes on from it
LEXER_STATE_SPLITS = [
    (b"<d>x", b"<e/>"), (b"<d><", b"e/>"), (b"<d><e", b"/>"), (b"<d><e k", b"/>"),
    (b'<d><e k="v', b'"/>'), (b"<d><e k='v", b"'/>"), (b"<d><e/", b">"),
    (b"<d></d", b">"), (b"<d></d ", b">"), (b"<d><!", b"--x--><e/>"),
    (b"<d><!-", b"-x--><e/>"), (b"<d><!--x", b"--><e/>"), (b"<d><!--x-", b"-><e/>"),
    (b"<d><!--x--", b"><e/>"), (b"<d><?p x", b"?><e/>"), (b"<d><?p x?", b"><e/>"),
]


# Tags that the sweep closes at every lane, each with what it needs opened
# before it and closed after it. Together they enter every quarter of a beat
# in each lexer state from which a tag close can follow inside the quarter,
# with the close at each lane that the state allows.
CLOSE_SWEEP_TAGS = [
    (b"",        b"<abcde>",        b"</abcde>"),
    (b"<abcde>", b"</abcde>",       b""),
    (b"<a>",     b"</a    >",       b""),
    (b"",        b'<b k="1" m n>',  b"</b>"),
    (b"",        b'<b k="1234">',   b"</b>"),
    (b"",        b"<b k='1234'>",   b"</b>"),
    (b"",        b"<b>",            b"</b>"),
    (b"",        b"<bc>",           b"</bc>"),
    (b"",        b"<bcd>",          b"</bcd>"),
    (b"",        b"<b/>",           b""),
    (b"<b>",     b"</b>",           b""),
    (b"",        b"<b/><c>",        b"</c>"),
    (b"",        b"<?p?><c>",       b"</c>"),
    (b"",        b"<!----><c>",     b"</c>"),
    (b"",        b"<!x<c>",         b"</c>"),
    (b"",        b"<!-x<c>",        b"</c>"),
]


def case_pacing(case):
    rng = case.random
    key = 0x2545_F491
    case.configure(key, filters=["//item", "/doc/item/x", "//note", "//ab", "/x/cd"])

    def full_rate_message(count):
        # At most one tag close and two other '>' in every beat
        for _ in range(200):
            tags = [b'<doc a=">">']
            depth = 0
            while len(tags) < count - 1:
                choice = rng.random()
                if depth and choice < 0.3:
                    tags.append(b"</item>")
                    depth -= 1
                elif choice < 0.55:
                    tags.append(b"<item b='>>'>")
                    depth += 1
                elif choice < 0.7:
                    tags.append(b"<x/>")
                else:
                    tags.append(b"<note n='>'/>")
            tags += [b"</item>"] * depth + [b"</doc>"]
            out = bytearray()
            for beat, tag in enumerate(tags):
                earliest = len(out) + len(tag) - 1
                target = max(earliest, rng.randint(16 * beat, 16 * beat + 15))
                filler = bytearray(text(rng, target - earliest))
                if len(filler) >= 9 and rng.random() < 0.4:
                    filler[:9] = rng.choice([b"<!--->-->", b"<?p >?> "])
                elif filler and rng.random() < 0.5:
                    filler[rng.randrange(len(filler))] = ord(">")
                out += filler + tag
            message = padded(bytes(out))
            if all(closes <= 1 and others <= 2 for closes, others in beat_profile(message)):
                return message
        raise RuntimeError("no full-rate message found")

    # Full rate
    case.paced = True
    case.interleave([(flow, full_rate_message(rng.randint(6, 20))) for flow in range(24)
                     for _ in range(2)])

    # Sixteen '>' of text beside neighbours at full rate
    text_flow = [(7, b"<r>" + b" " * 13 + b">" * 16 * 12 + b"</r>" + b" " * 12)]
    neighbours = [(flow, full_rate_message(rng.randint(6, 12))) for flow in range(8, 20)]
    case.interleave(text_flow + neighbours)

    # Beats of every count of '>' bytes, with one tag close or none
    counted = []
    for count in range(17):
        closing = [(padded(b"<r><x k=1"), 0xFFFF, False),
                   ((b">" * count).ljust(16, b" "), 0xFFFF, False)]
        if count == 0:
            closing.append((padded(b">"), 0xFFFF, False))
        closing += [(padded(b"</x>"), 0xFFFF, False), (padded(b"</r>"), 0xFFFF, True)]
        text_only = [(padded(b"<r>"), 0xFFFF, False),
                     ((b">" * count).rjust(16, b"."), 0xFFFF, False),
                     (padded(b"</r>"), 0xFFFF, True)]
        counted += [(24 + count, closing), (41 + count % 16, text_only)]
    case.interleave(counted)

    # Last beats that start in every lexer state, one tag close in each beat.
    # An unpaced beat ahead of them restarts the stall count.
    case.paced = False
    case.drain()
    case.send(63, b"<z/>")
    case.paced = True
    for first, second in LEXER_STATE_SPLITS:
        case.interleave([(flow, [(first.rjust(16, b" "), 0xFFFF, False),
                                 (second.ljust(16, b" "), 0xFFFF, True)])
                         for flow in range(32, 48)])
    case.paced = False
    case.drain()

    # Attributes straddling beats
    straddle = [
        [(b'<ab id="12345678', 0xFFFF, False), (b'"/><cd/>12345678', 0xFFFF, True)],
        [(b"<x><ab id='12345", 0xFFFF, False), (b"6789' z=\"q\"/></x", 0xFFFF, False),
         (b">", 0x0001, True)],
        [(b"<x><cd k", 0xFFFF, False), (b"='>'", 0xFFFF, False), (b"/></x>", 0x003F, True)],
    ]
    for flow in range(6):
        for data, keep, last in straddle[flow % 3]:
            case.beat(flow, data, keep, last)
    case.interleave([(flow + 20, straddle[flow % 3]) for flow in range(12)])

    # Empty-element tags closing after several beats
    for flow in range(4, 12):
        beats = [(b'<doc><item b="11', 0xFFFF, False)]
        beats += [(b"12345678" * 2, 0xFFFF, False)] * (flow - 2)
        beats += [(b'"/></doc>', 0x01FF, True)]
        for data, keep, last in beats:
            case.beat(flow, data, keep, last, gap=flow % 3)
    long_names = [(flow, b"<x><" + b"n" * (20 + 9 * flow) + b" q='1'/></x>")
                  for flow in range(12, 20)]
    case.interleave(long_names)

    # A tag close at every lane after each lexer state, at full rate
    sweep = []
    for lead, tag, tail in CLOSE_SWEEP_TAGS:
        head = b"<r>" + lead
        for lane in range(16):
            close = lane
            while close < len(head) + len(tag) - 1:
                close += 16
            space = b" " * (close - len(head) - len(tag) + 1)
            sweep.append(head + space + tag + tail + b"</r>")
    case.paced = True
    case.interleave([(48 + index % 16, message) for index, message in enumerate(sweep)])
    case.paced = False
    case.finish()


def case_filters(case):
    rng = case.random
    key = 0x7F4A_7C15
    order = ["/Envelope/Body/Order", "//Order", "/*/Body/Order", "/Envelope/*/Order",
             "/Envelope//Order", "//Body/Order", "/*/*/Order", "//Body//Order",
             "/Envelope/Body/*", "//*"]
    other = ["//Signature", "/Envelope//Signature", "/a/*/b", "/a/x/*/b",
             "/r/f", "/r/x/f", "/r/x/x/f", "/r/x/x/x/f", "/r/e/g", "/r/x/e/g",
             "/r/x/x/e/g", "/r/x/x/x/e/g", "/r/d/g", "/r//g", "//e"]
    long_name = "ExtraordinarilyLongElementName"
    filters = order + other + [f"/Envelope/Body/{long_name}", f"/*/Body/{long_name}/Order"]
    assert len(filters) <= 32
    tables = compile_filters(filters, key, case.filter_count)
    stranger = second_way(tables, b"Order")
    shadow = shadow_entry(tables)
    fill_unused(tables)
    assert len(filters) + 2 <= case.filter_count
    misplaced = misplaced_entries(tables, len(filters))
    case.configure(key, tables=tables)
    documents = [
        b"<Envelope><Body><Order>1</Order></Body></Envelope>",
        b"<Envelope><Body><Invoice><Header><Signature/></Header></Invoice></Body></Envelope>",
        b"<Envelope><Body><Invoice><Header><Sig/><Signature>s</Signature></Header>"
        b"</Invoice></Body></Envelope>",
        b"<a><x><y><b/></y></x></a>",
        b"<a><x><b/></x></a>",
        b"<a><y><b></b></y><x><z><b/></z></x></a>",
        b"<Header><Envelope><Body><Order/></Body></Envelope></Header>",
        b"<Envelope><Head/><Body><Order><Order/></Order></Body></Envelope>",
    ]

    # A long name at every lane offset, so that every key power reaches a lookup
    for offset in range(16):
        name = long_name.encode()
        documents.append(b" " * offset + b"<Envelope><Body><" + name + b"><Order/></" + name
                         + b"></Body></Envelope>")
        documents.append(b" " * offset + b"<Envelope><Body><" + name[:-1] + b"/></Body></Envelope>")

    # Sibling after a pop at four levels: </d> ends a beat and <e> starts the
    # next beat of the same flow, and then both in one beat
    siblings = []
    for level in range(1, 5):
        prefix = b"<r>" + b"<x>" * (level - 1)
        suffix = b"</x>" * (level - 1) + b"</r>"
        siblings.append(prefix + b"<d></d><e><g/></e><f/>" + suffix)
        head = prefix + b"<d></d>"
        head = b" " * (-len(head) % 16) + head
        beats = [(head[offset:offset + 16], 0xFFFF, False) for offset in range(0, len(head), 16)]
        tail = padded(b"<e><g/></e><f/>" + suffix)
        beats += [(tail[offset:offset + 16], 0xFFFF, offset + 16 >= len(tail))
                  for offset in range(0, len(tail), 16)]
        for flow in (level, 10 + level):
            for data, keep, last in beats:
                case.beat(flow, data, keep, last)
        case.send(20 + level, siblings[-1])
    case.drain()

    # Names found in way 1 only, a name that shares their set and misses, and
    # a name that hits in both ways
    for name in (b"Order", stranger):
        documents.append(b"<Envelope><Body><" + name + b"/></Body></Envelope>")
        documents.append(b"<Envelope><Body><" + name + b">x</" + name + b"></Body></Envelope>")
        documents.append(b"<r><" + name + b"/></r>")
    documents.append(b"<Envelope><" + shadow + b"><" + shadow + b"/></" + shadow + b"></Envelope>")

    messages = [(flow, documents[flow % len(documents)]) for flow in range(64)]
    messages += [(flow, documents[-7 + flow % 7]) for flow in range(0, 64, 4)]
    messages += [(flow, siblings[flow % 4]) for flow in range(0, 64, 3)]
    case.interleave(messages, gap=lambda: rng.choice([0, 0, 0, 1, 3]))

    # Entries of the right state but another symbol in both ways of the set
    # that a lookup reads, which must not hit
    case.interleave([(flow, misplaced) for flow in range(0, 64, 9)])

    # A pop in a beat of its own restores the parent state from the flow's
    # state file, and a sibling then takes the default step of that state.
    # The default entries beside it differ in what they accept, so a wrong
    # default index bit changes the verdict. Every flow takes both, with the
    # other flows' beats between the push and the pop.
    for path, flipped in (([b"a", b"Body"], 1), ([b"q", b"q"], 2)):
        default = step_path(tables, path)[1]
        assert default_accepts(tables, default) != default_accepts(tables, default ^ flipped), path
        head = b"".join(b"<%s>" % name for name in path) + b"<q>"
        tail = b"</q><q/>" + b"".join(b"</%s>" % name for name in reversed(path))
        for flow in range(64):
            for data, keep, last in open_beats(head):
                case.beat(flow, data, keep, last)
        for flow in range(64):
            for data, keep, last in message_beats(tail):
                case.beat(flow, data, keep, last)

    # Table read-back, with filtering stopped while no message is open
    case.drain()
    case.stream_to_register()
    case.disable_filter()
    for address in (ACCEPT | 1 << 4, ACCEPT | 1 << 4 | 4, ACCEPT | 1 << 4 | 8, ACCEPT | 1 << 4 | 12,
                    ACCEPT, DEFAULT, DEFAULT | 4, DEFAULT | 0x7C, START_STATE):
        case.read(address)
    entries = [(way, index) for index in range(256) for way in range(2)]
    for way, index in [entry for entry in entries if tables.dictionary[entry[0]][entry[1]]][::8]:
        case.read(DICTIONARY | way << 10 | index << 2)
    for way, index in [entry for entry in entries if tables.transition[entry[0]][entry[1]]][::32]:
        case.read(TRANSITION | way << 11 | index << 3)
        case.read(TRANSITION | way << 11 | index << 3 | 4)
    table_read_back(case, tables)
    case.write(DEFAULT, 0x0001_0101)
    case.write(ACCEPT | 4, WORD)
    case.read(DEFAULT)
    case.read(ACCEPT | 4)
    case.write(DEFAULT | 0x7C, WORD)
    case.read(DEFAULT | 0x7C)
    case.write(START_STATE, WORD)
    case.read(START_STATE)
    case.read(STATUS)
    case.finish()


def second_way(tables, name):
    # Moves the name's dictionary entry to way 1 and returns another name of
    # the same set and length whose tag differs, so its lookup must miss
    index, tag = dictionary_slot(name, tables.key)
    ways = tables.dictionary
    assert ways[0][index] >> 31 and ways[0][index] & 0xFF_FFFF == tag, name
    ways[0][index], ways[1][index] = ways[1][index], ways[0][index]
    for number in range(1 << 16):
        candidate = b"%s%d" % (name[:2], number)
        candidate_index, candidate_tag = dictionary_slot(candidate, tables.key)
        if candidate_index == index and candidate_tag != tag and len(candidate) == len(name):
            return candidate
    raise RuntimeError("no name shares the set")


def shadow_entry(tables):
    # Copies a name's tag into the empty way 1 of its set with another
    # symbol, so the name hits in both ways and way 0 must win
    names = sorted(tables.symbols.items(), key=lambda item: item[1])
    for text, symbol in names:
        index, tag = dictionary_slot(text.encode(), tables.key)
        if tables.dictionary[1][index] == 0 and tables.dictionary[0][index] >> 31:
            other = next(value for _, value in names if value != symbol)
            tables.dictionary[1][index] = 1 << 31 | other << 24 | tag
            return text.encode()
    raise RuntimeError("no dictionary set has way 1 free")


def step_path(tables, names):
    # State and default index after a path of start tags from the root
    state = (tables.start_state, tables.start_default)
    for name in names:
        state = table_step(tables, state, name)[2]
    return state


def table_step(tables, state, name):
    # Symbol of the name, the transition entry that it hits or None, and the
    # state that follows
    number, default = state
    index, tag = dictionary_slot(name, tables.key)
    symbol = 0
    for way in range(2):
        entry = tables.dictionary[way][index]
        if entry >> 31 and entry & 0xFF_FFFF == tag:
            symbol = entry >> 24 & 0x7F
            break
    if symbol:
        for way in range(2):
            entry = tables.transition[way][transition_set(number, symbol)]
            if entry >> 63 and entry >> 55 & 0xFF == number and entry >> 48 & 0x7F == symbol:
                return symbol, entry, (entry >> 40 & 0xFF, entry >> 35 & 0x1F)
    step = tables.defaults[default]
    return symbol, None, (step & 0xFF, step >> 8 & 0x1F)


def default_accepts(tables, index):
    step = tables.defaults[index]
    accepted = tables.accept_masks[step >> 16 & 0x1F]
    if step >> 29 & 1:
        accepted |= 1 << (step >> 22 & 0x7F)
    return accepted


def misplaced_entries(tables, filter_number):
    # Finds a lookup that misses into an empty set and fills both ways with
    # entries of the looked-up state under another symbol. Way 0 accepts
    # filter_number and way 1 the next one, which no filter uses, and the
    # message that makes the lookup is returned.
    names = [name.encode() for name in sorted(tables.symbols)]
    for parent in names:
        state = step_path(tables, [parent])
        for child in names:
            symbol, entry, _ = table_step(tables, state, child)
            index = transition_set(state[0], symbol)
            if entry is None and not tables.transition[0][index] | tables.transition[1][index]:
                other = symbol % 127 + 1
                for way in range(2):
                    tables.transition[way][index] = (1 << 63 | state[0] << 55 | other << 48
                                                     | single_accept(filter_number + way))
                return b"<%s><%s/></%s>" % (parent, child, parent)
    raise RuntimeError("no lookup misses into an empty set")


def table_pattern(number):
    return (0x9E37_79B9 * (number + 1)) & WORD


def fill_unused(tables):
    # Accept sets and default entries that no step names hold distinct
    # values, so that every word reads back as something other than zero
    for index in range(1, 32):
        if not tables.accept_masks[index]:
            mask = table_pattern(2 * index) | table_pattern(2 * index + 1) << 32
            tables.accept_masks[index] = mask & ((1 << tables.filter_count) - 1)
        if not tables.defaults[index]:
            tables.defaults[index] = table_pattern(index + 64)


def table_read_back(case, tables):
    # Accept and default words, each distinct, with the high accept word of
    # the sets in use written now; then every data bit of each memory word
    # at both values
    probed = (0, 1, 7, 13, 31)
    for index in range(1, 32):
        if not tables.accept_masks[index] >> 32 & WORD:
            case.write(ACCEPT | index << 4 | 4, table_pattern(index + 96))
        if index in probed:
            case.write(ACCEPT | index << 4 | 8, table_pattern(index + 128))
    for index in range(32):
        for word in range(4 if index in probed else 2):
            case.read(ACCEPT | index << 4 | word << 2)
        case.read(DEFAULT | index << 2)

    for way in range(2):
        for index, value in ((0x55, WORD), (0xAA, 0)):
            case.write(DICTIONARY | way << 10 | index << 2, value)
            case.write(TRANSITION | way << 11 | index << 3, value)
            case.write(TRANSITION | way << 11 | index << 3 | 4, value)
    for way in range(2):
        for index in (0x55, 0xAA):
            case.read(DICTIONARY | way << 10 | index << 2)
            case.read(TRANSITION | way << 11 | index << 3)
            case.read(TRANSITION | way << 11 | index << 3 | 4)
    case.write(START_STATE, table_pattern(7))
    case.read(START_STATE)


def case_keys(case):
    rng = case.random
    keys = [0x1234_5679, 0x0BAD_F00D, 0x7E57_AB1E, 0x0000_0003]
    names = [b"Envelope", b"Body", b"ab", b"ba", b"Order", b"x", b"Item", b"qty"]
    case.configure(keys[0], flows=range(32))

    # Messages held open across a key change
    for flow in range(16):
        for data, keep, last in open_beats(b"<Envelope><Body><ab><Order>"):
            case.beat(flow, data, keep, last)
    case.stream_to_register()
    case.read(STATUS)
    case.load_key(keys[1])
    case.read(STATUS)
    old = KEY1 if case.control & KEY_SELECT == 0 else KEY0
    new = KEY0 if old == KEY1 else KEY1
    case.write(old, 0x1111)
    case.read(STATUS)
    case.clear_access_error()
    case.write(new + 4, 0x2222)
    case.read(STATUS)
    case.clear_access_error()
    case.read(STATUS)
    case.register_to_stream()

    # New messages under the new key beside the old ones
    messages = [(flow, random_document(rng, names)) for flow in range(16, 32)]
    messages += [(flow, open_beats(b"<Item>1</Item><Item/><ba></ba>")) for flow in range(16)]
    case.interleave(messages)
    case.stream_to_register()
    case.read(STATUS)
    case.register_to_stream()
    for flow in range(16):
        case.send(flow, b"</Order></ab></Body></Envelope>")
    case.drain()
    case.stream_to_register()
    case.poll(STATUS, 0, OLD_KEY_BUSY)
    case.read(STATUS)

    # Key flips while traffic flows; a message takes either key, whole
    for round_index, key in enumerate((keys[2], keys[3], keys[0])):
        target = 1 - (case.control >> 2 & 1)
        for word, power in enumerate(key_schedule(key)):
            case.write((KEY1 if target else KEY0) + 4 * word, power)
        case.register_to_stream()
        case.set_control(case.control ^ KEY_SELECT)
        messages = [(flow, random_document(rng, names, size=24)) for flow in range(32)]
        case.interleave(messages, gap=lambda: rng.choice([0, 0, 1]))
        case.drain()
        case.stream_to_register()
        case.poll(STATUS, 0, OLD_KEY_BUSY)
    case.read(STATUS)

    # Every schedule word of both keys, three keys in turn
    for key in (keys[1], keys[2], keys[0]):
        case.load_key(key)
        case.register_to_stream()
        case.interleave([(index % 32, message) for index, message in enumerate(key_word_messages())])
        case.drain()
        case.stream_to_register()
        case.poll(STATUS, 0, OLD_KEY_BUSY)
    case.finish()


def case_power(case):
    rng = case.random
    key = 0x6A09_E667
    filters = ["/Envelope/Body/Order", "//Order", "//Signature", "/*/Body/*"]
    documents = [b"<Envelope><Body><Order>1</Order></Body></Envelope>",
                 b"<Envelope><Body><Signature/><Item/></Body></Envelope>",
                 b"<Order><Order/></Order>"]
    tables = compile_filters(filters, key, case.filter_count)
    case.power_delay(SLOW_POWER)
    case.power_on()
    case.read(ID)
    case.load_key(key)
    case.load_flow_context(range(16))

    # Refused while off, and the other refusals of the register map
    case.read(DICTIONARY | 0x40)
    case.read(STATUS)
    case.clear_access_error()
    case.write(DICTIONARY | 0x40, 0x8100_0000)
    case.write(START_STATE, 1)
    case.set_control(case.control)
    case.write(CONTROL, case.control | FILTER_ENABLE)
    case.read(CONTROL)
    case.read(STATUS)
    case.clear_access_error()
    for address in (0x0010, 0x0124, 0x0280, 0x4000, 0xFFFC):
        case.read(address)
        case.read(STATUS)
        case.clear_access_error()
    case.write(0x1800, 1)
    case.read(STATUS)
    case.clear_access_error()
    case.write(ID, 0)
    case.write(CONFIG, 0)
    case.write(MESSAGE_COUNT, 5)
    case.read(STATUS)
    case.read(KEY0)
    case.read(FLOW_WRITE)
    case.read(MESSAGE_COUNT)

    def up_with_checks():
        # The acknowledge is slow, so the first accesses meet UP_WAIT. A read
        # that starts in the first reg_clk cycle after pf_power_ack rises
        # meets RESET, which lasts 16 cycles once the acknowledge has passed
        # its synchronizer.
        case.register_to_stream()
        acknowledged = case.power_delay(SLOW_POWER, acknowledge_mark=True)
        case.set_control(case.control | POWER_REQUEST)
        case.read_raw(STATUS, POWER_UP_WAIT, POWER_MASK | ACCESS_ERROR)
        case.read_raw(TRANSITION | 8, 0)
        case.write_raw(DEFAULT | 8, 0x55)
        case.read_raw(STATUS, POWER_UP_WAIT | ACCESS_ERROR, POWER_MASK | ACCESS_ERROR)
        case.clear_access_error()
        case.wait_mark(acknowledged, at_once=True)
        case.read_raw(STATUS, POWER_RESET, POWER_MASK | ACCESS_ERROR)
        case.poll(STATUS, POWER_ON, POWER_MASK, 600)

    def filtered_traffic(flows):
        messages = [(flow, documents[(flow + index) % 3]) for flow in flows for index in range(2)]
        case.interleave(messages, gap=lambda: rng.choice([0, 1]))
        case.drain()

    up_with_checks()
    case.load_tables(tables)
    case.enable_filter()
    case.read(DICTIONARY)
    case.read(STATUS)
    case.clear_access_error()
    case.write(KEY1, 1)
    case.read(STATUS)
    case.clear_access_error()
    case.register_to_stream()
    filtered_traffic(range(8))

    # Power-down with messages open and beats flowing, then at once power-up
    for flow in range(8, 12):
        case.beat(flow, b"<Envelope><Body>", 0xFFFF, False)
    case.stream_to_register()
    case.set_control(case.control & ~(POWER_REQUEST | FILTER_ENABLE))
    case.set_control(case.control | POWER_REQUEST)
    for index in range(80):
        case.beat(8 + index % 4, b"<Order>1</Order>", 0xFFFF, False)
    for flow in range(8, 12):
        case.beat(flow, b"</Body></Envelope", 0xFFFF, False)
        case.beat(flow, b">", 0x0001, True)
    case.drain()
    case.stream_to_register()
    case.read_raw(STATUS, POWER_DOWN_WAIT, POWER_MASK)
    case.read_raw(DICTIONARY, 0)
    case.read_raw(STATUS, POWER_DOWN_WAIT | ACCESS_ERROR, POWER_MASK | ACCESS_ERROR)
    case.clear_access_error()
    case.poll(STATUS, POWER_ON, POWER_MASK, 900)
    case.load_tables(tables)
    case.enable_filter()
    case.register_to_stream()
    filtered_traffic(range(12, 16))

    # Power-down, then a core reset while the request waits for the acknowledge
    case.stream_to_register()
    case.power_down(600)
    case.set_control(case.control | POWER_REQUEST)
    case.read_raw(STATUS, POWER_UP_WAIT, POWER_MASK)
    case.register_to_stream()
    case.idle(200)
    case.core_reset()
    case.stream_to_register()
    case.read_raw(STATUS, POWER_RECOVER, POWER_MASK | ACCESS_ERROR)
    case.read_raw(ACCEPT | 0x10, 0)
    case.read_raw(STATUS, POWER_RECOVER | ACCESS_ERROR, POWER_MASK | ACCESS_ERROR)
    case.clear_access_error()
    case.poll(STATUS, POWER_OFF, POWER_MASK, 900)
    case.read(CONTROL)

    # Back up, reload, and filter again
    case.load_key(key)
    up_with_checks()
    case.load_tables(tables)
    case.enable_filter()
    case.register_to_stream()
    filtered_traffic(range(16))
    case.finish()


def case_test_mode(case):
    rng = case.random
    key = 0x510E_527F
    case.power_delay(300)
    case.power_on(test_mode=True)
    case.idle(600)
    case.core_reset(test_mode=False)
    case.stream_to_register()
    case.poll(STATUS, POWER_OFF, POWER_MASK, 400)
    case.read(STATUS)
    case.read(CONTROL)
    case.read(ID)
    case.load_key(key)
    case.load_flow_context(range(8))
    case.power_up()
    case.load_tables(compile_filters(["//b", "/a/*"], key, case.filter_count))
    case.enable_filter()
    case.register_to_stream()
    documents = [b"<a><b/><c>t</c></a>", b"<a><c><b></b></c></a>"]
    messages = [(flow, documents[index % 2]) for flow in range(8) for index in range(3)]
    case.interleave(messages, gap=lambda: rng.choice([0, 2]))
    case.finish()


def case_resets(case):
    rng = case.random
    key = 0x9B05_688C
    names = [b"a", b"b", b"item", b"Envelope", b"Body"]
    case.configure(key, flows=range(64))
    case.stream_to_register()
    case.load_key(0x5BE0_CD19)
    case.register_to_stream()

    # Open messages on every flow, flow 9 at depth 5, flow 35 at depth 21, and
    # flows 40 to 55 in every lexer state but TEXT; beats flow into the reset
    opening = []
    for flow in range(64):
        depth = 5 if flow == 9 else 1 + flow % 5
        opening.append((flow, [(b"<a>" * depth + b" " * (16 - 3 * depth), 0xFFFF, False)]))
    opening.append((35, [(b"<a><a><a><a><a> ", 0xFFFF, False)] * 4))
    case.interleave(opening)
    inside = [b"<abc", b"<a k", b'<a k="v', b"<a k='v", b"<!-- x", b"<!-- x -", b"<!-- x --",
              b"<?p x", b"<?p x?", b"</ab", b"</ab ", b"<", b"<!", b"<!-", b"<a/", b"<a k='1'/"]
    for flow, tail in enumerate(inside, start=40):
        case.beat(flow, tail.rjust(16, b" "), 0xFFFF, False)
    for index in range(40):
        case.beat(index % 64, b"<b>x</b><b/>    ", 0xFFFF, False)
    case.beat(3, b"<item>          ", 0xFFFF, False, abandoned=True)
    case.core_reset(cycles=10)

    # A beat in the first cycle after the reset, then new messages on the
    # flows that were inside markup or deep
    case.send(9, b"<a/>")
    case.interleave([(flow, b"<a/>") for flow in range(35, 56)]
                    + [(flow, b"<a>t</a>") for flow in range(35, 56)])
    case.drain()

    # Both key schedules are zero after the reset, so a name hashes to its
    # last byte under either key select
    case.interleave([(index % 64, message) for index, message in enumerate(key_word_messages())])
    case.drain()
    case.stream_to_register()
    case.set_control(KEY_SELECT)
    case.register_to_stream()
    case.interleave([(index % 64, message) for index, message in enumerate(key_word_messages())])
    case.drain()
    case.stream_to_register()
    case.read(CONTROL)
    case.read(MESSAGE_COUNT)
    case.load_key(key)
    case.register_to_stream()
    messages = [(flow, random_document(rng, names)) for flow in range(64)]
    case.interleave(messages, gap=lambda: rng.choice([0, 0, 1]))
    case.drain()

    # Register port resets alone in mid-traffic, each followed at once by an access
    case.stream_to_register()
    case.register_idle(3)
    case.port_reset(3, FLOW_DATA + 28, 0xDEAD_BEEF, write=True)
    case.read(ID)
    case.write(FLOW_DATA + 24, 0x0600_0006)
    case.read(FLOW_DATA + 24)
    case.read(CONFIG)
    case.port_reset(1, STATUS, 0, write=False)
    case.write(FLOW_DATA + 24, 0x0700_0007)
    case.read(FLOW_DATA + 24)
    case.register_idle(20)
    case.port_reset(0, FLOW_DATA + 20, 0x0500_0005, write=True)
    case.read(FLOW_DATA + 24)
    case.holding[5:8] = [None, 0x0700_0007, None]
    case.interleave([(flow, random_document(rng, names, size=30)) for flow in range(64)])
    case.drain()

    # A register access pending through a core reset acts on the reset state
    for flow in range(4):
        case.beat(flow, b"<a><b>text</b>  ", 0xFFFF, False)
    case.core_reset(cycles=120, signal=True)
    case.read(CONTROL)
    case.read(STATUS, ~POWER_MASK & WORD)
    case.send(0, b"<b/>")
    case.drain()
    case.stream_to_register()
    case.read(MESSAGE_COUNT)
    case.load_key(key)
    case.register_to_stream()
    case.interleave([(flow, random_document(rng, names)) for flow in range(0, 64, 5)])
    case.drain()

    # Power-on reset alone in mid-traffic with the domain off. Beats go on
    # through it and in the first cycle after it, one access runs during it,
    # and the next starts in the first reg_clk cycle after it.
    case.stream_to_register()
    for flow in range(16):
        case.beat(flow, b"<Envelope><Body>", 0xFFFF, False)
    falling, rising = case.power_on_reset(cycles=160)
    case.wait_mark(falling)
    case.read(CONTROL)
    case.wait_mark(rising, at_once=True)
    case.read(STATUS, POWER_MASK | ACCESS_ERROR)
    case.power_up()
    for flow in range(16):
        case.beat(flow, b"<a><b/></a><item", 0xFFFF, False)
    case.interleave([(flow, b"/></Body></Envelope>") for flow in range(16)]
                    + [(flow, random_document(rng, names, size=20)) for flow in range(16, 64)])
    case.drain()

    # Core reset alone with the domain on and filtered events inside the
    # partition; an access starts in the first reg_clk cycle after it
    filters = ["//item", "/a/b", "//Body/*", "/Envelope//a"]
    tables = compile_filters(filters, key, case.filter_count)
    filtered_names = {(name_hash(name, key), len(name)) for name in names}
    case.stream_to_register()
    case.load_tables(tables, filtered_names)
    case.enable_filter()
    case.register_to_stream()
    documents = [b"<Envelope><Body><item/><a/></Body></Envelope>", b"<a><b><item/></b></a>"]
    case.interleave([(flow, documents[flow % 2]) for flow in range(24)])
    case.drain()
    for flow in range(24):
        case.beat(flow, b"<Envelope><Body>", 0xFFFF, False)
    for index in range(8):
        case.beat(index, b"<item/><a><b/>  ", 0xFFFF, False)
    case.beat(8, b"<item/><a><b/>  ", 0xFFFF, False, abandoned=True)
    released = case.core_reset(cycles=12, released=True)
    case.wait_mark(released, at_once=True)
    case.poll(STATUS, POWER_OFF, POWER_MASK, 16)
    case.read(CONTROL)
    case.send(9, b"<a/>")
    case.interleave([(flow, documents[flow % 2]) for flow in range(24)])
    case.drain()

    # Up again, reload, and the same filters match again
    case.stream_to_register()
    case.load_key(key)
    case.power_up()
    case.load_tables(tables, filtered_names)
    case.enable_filter()
    case.register_to_stream()
    case.interleave([(flow, documents[flow % 2]) for flow in range(24)])
    case.finish()


def case_malformed(case):
    rng = case.random
    key = 0xA54F_F53A
    case.configure(key, filters=["//a", "/a/b", "//c", "/*/*/*/*/*/*/*/*/*/*/*/*/b"])
    messages = [
        b"<a></b>", b"<ab></ba>", b"<a></aa>", b"<a><b></a></b>",
        b"<a>" * 33 + b"</a>" * 33, b"<a>" * 32 + b"</a>" * 32,
        b"<a>" * 32 + b"<b/>" + b"</a>" * 32, b"<a>" * 31 + b"<b/>" + b"</a>" * 31,
        b"<a>" * 34 + b"</a>" * 31, b"</a>", b"<a></a></a>", b"<a></a><b",
        b"<a><b", b"<>", b"<a><></a>", b"<a><![CDATA[x]]></a>", b"<!DOCTYPE a><a/>",
        b"<a></></a>", b"<a/><b/>", b"<a></a><b></b>", b"just text", b"",
        b"<!-- only a comment -->", b'<a x="1<2"/>', b"<a/ >", b"< a/>", b"<a></a >",
        b'<?xml version="1.0"?><a/>', b"<!-- c --><a/>", b"<!- x><a/>", b"<a>\x80\xff\x01</a>",
        b"<\x80\xfe></\x80\xfe>", b"<a k='\"'/>", b'<a k="\'"/>', b"<a><!-- -- --></a>",
        b"<a><?p ?? ?></a>", b"<" + b"n" * 300 + b"></" + b"n" * 300 + b">",
        b"<" + b"n" * 256 + b"></" + b"n" * 300 + b">", b"<a\tb='1'\n/>", b"<a></a\t\n>",
        b"<a></a b>", b"<a>", b"<a></a>", b"<c/>", b"<a><b/><c/></a>", b"<a>text",
        b"<a><b>", b"<a><a><a></a>", b"<a></a>\n<!-- tail -->", b"<a><b/></a><c/></a>",
    ]
    flows = list(range(64))
    rng.shuffle(flows)
    plan = [(flows[index % 64], message) for index, message in enumerate(messages)]
    case.interleave(plan, gap=lambda: rng.choice([0, 0, 2]))
    case.drain()

    # Empty last beats, partial keeps and bytes beyond the keep
    for flow in range(6):
        case.send(flow, padded(b"<a><c/></a>"), empty_last=True)
    case.beat(6, b"<a><c/></a      ", 0xFFFF, False)
    case.beat(6, b"", 0x0000, True)
    case.beat(7, b"<a>             ", 0xFFFF, False)
    case.beat(7, b"</a>>>>><<<<</><", 0x000F, True)
    case.beat(8, b"<a/><<<<>>>>>>>>", 0x000F, True)
    case.beat(9, b"<a><b", 0xFFFF, False)
    case.beat(9, b"/></a>", 0x003F, True)
    case.beat(10, bytes(range(0xF0, 0x100)), 0x0000, True)
    garbage = bytes(rng.randrange(256) for _ in range(16))
    case.beat(11, b"<c>" + garbage[3:], 0x0007, True)
    case.beat(12, b"<c/>" + garbage[4:], 0x000F, True)
    case.beat(13, b"<a>" + garbage[3:], 0x0007, True)
    case.drain()

    # Two errors in one beat, in both orders and at every spacing
    plan = [(flows[index % 64], beats) for index, beats in enumerate(error_order_messages())]
    case.interleave(plan, gap=lambda: rng.choice([0, 0, 0, 1]))
    case.finish()


def case_backpressure(case):
    rng = case.random
    key = 0xBB67_AE85
    names = [b"a", b"b", b"c", b"Order"]
    case.configure(key, filters=["//a", "/b/*", "//Order"])
    documents = [random_document(rng, names, size=6) for _ in range(48)]

    # Verdicts held back long enough to fill the queue and stop the ingress
    case.hold_ready(3000)
    case.interleave([(index % 24, document) for index, document in enumerate(documents)])
    case.drain()

    # Short holds and a random ready
    for hold in (5, 17, 40):
        case.hold_ready(hold)
        case.interleave([(flow, rng.choice(documents)) for flow in range(16)])
    case.random_ready(True)
    case.interleave([(flow, rng.choice(documents)) for flow in range(64)],
                    gap=lambda: rng.choice([0, 0, 4]))
    case.random_ready(False)
    case.drain()
    case.hold_ready(400)
    for index in range(30):
        case.send(index % 64, b"<a/>")
    case.finish()


def case_random(case):
    rng = case.random
    key = 0x1F83_D9AB
    names = [b"Envelope", b"Body", b"Header", b"Order", b"Item", b"a", b"b", b"x", b"Sig"]
    filters = ["//Order/Item", "/Envelope/Body/*", "//Header//Sig", "/*/*/x", "//b",
               "/Envelope//Item/a", "//Body/Order", "/a//b/x", "/x/*/a", "/Order"]
    case.configure(key, filters=filters)
    documents = []
    for _ in range(160):
        document = random_document(rng, names, depth_limit=rng.randint(2, 9),
                                   size=rng.randint(1, 24))
        choice = rng.random()
        if choice < 0.08:
            document = document[:rng.randrange(len(document))]
        elif choice < 0.14:
            document = document.replace(b"</", b"</X", 1)
        documents.append(document)
    plan = [(rng.randrange(64), document) for document in documents]
    case.interleave(plan[:100], gap=lambda: rng.choice([0, 0, 0, 1, 5]))
    case.random_ready(True)
    case.interleave(plan[100:], gap=lambda: rng.choice([0, 1]))
    case.random_ready(False)
    case.finish()


# Last beats with a byte error after their last close. A flow that ended its
# beat inside a start tag takes those that begin with its '>'.
OPEN_TAG_BEAT  = b"<a><b><c><d><eex"
BYTE_ERRORS    = [b"< ", b"<>", b"</>"]
AFTER_TAG_ENDS = [b">" + b"<x>" * count for count in range(5)] + [b"></eex><a/>", b"/><b/>"]
FRESH_ENDS     = [b"</c></b>", b"<a><b><c><d>", b"<a/><b/><c/>", b"<a>", b"</a>", b"<a></a>"]

# Whole messages in one last beat, each with one tag close and two '>' that
# close nothing
FULL_RATE_LASTS = [b"<a/>x>y>", b"x>y><a/>", b"<a k='>>'/>", b'<a k=">" m=">"/>',
                   b"<!-->--><a/>", b"<?p >?><a/>", b"<a>x>y>", b"<a k='>'>x>"]


def byte_error_last(rng, after_tag):
    ends = AFTER_TAG_ENDS if after_tag else FRESH_ENDS
    while True:
        beat = rng.choice(ends) + rng.choice(BYTE_ERRORS)
        if len(beat) <= 16:
            return beat, (1 << len(beat)) - 1


def case_corner_cases(case):
    rng = case.random
    key = 0x6A09_E667
    case.configure(key, flows=list(range(32)) + [63])

    # A last beat with a byte error after five closes, behind a last beat of
    # six closes and a one-beat message with a byte error, then random rounds
    # of the same kind on sixteen flows
    case.idle(100)
    case.beat(1, OPEN_TAG_BEAT, 0xFFFF, False)
    case.beat(2, OPEN_TAG_BEAT, 0xFFFF, False)
    case.beat(1, SIX_CLOSES, 0xFFFF, True)
    case.beat(3, b"</c></b>< ", 0x03FF, True)
    case.beat(2, b"><a><b><c><d>< ", 0x7FFF, True)
    case.drain()
    for _ in range(300):
        first, second, fresh = rng.sample(range(16), 3)
        case.beat(first, OPEN_TAG_BEAT, 0xFFFF, False)
        case.beat(second, OPEN_TAG_BEAT, 0xFFFF, False)
        if rng.random() < 0.5:
            case.beat(first, SIX_CLOSES, 0xFFFF, True)
        else:
            case.beat(first, *byte_error_last(rng, True), True)
        case.beat(fresh, *byte_error_last(rng, False), True)
        case.beat(second, *byte_error_last(rng, True), True)
    case.drain()

    # Full rate with one tag close and two other '>' in every last beat. An
    # unpaced beat ahead of them restarts the stall count.
    case.send(63, b"<z/>")
    case.paced = True
    for index in range(400):
        message = FULL_RATE_LASTS[index % len(FULL_RATE_LASTS)]
        case.beat(index % 32, message, (1 << len(message)) - 1, True)
    case.paced = False
    case.drain()
    case.stream_to_register()

    # Four phases of reg_clk against clk
    for picoseconds in [0, 250, 250, 400]:
        case.register_clock_phase(picoseconds)

        # FLOW_WRITE and CONTROL writes met by a core reset just after reg_ack,
        # with reg_req lowered at once, or held on through a longer reset
        timings = [(delay, 3, 0) for delay in range(3)] + [(4, 32, 30)]
        for delay, length, hold in timings:
            case.write_row(5, case.default_row(5))
            case.hold_row(WORD | WORD << 32 | WORD << 64 | 0x1234 << 96)
            case.core_reset_access(FLOW_WRITE, 5, from_ack=True, delay=delay, length=length,
                                   hold=hold)
            for word in range(8):
                case.read(FLOW_DATA + 4 * word)
            case.register_to_stream()
            case.send(5, b"<a/>")
            case.drain()
            case.stream_to_register()
        for delay, length, hold in timings:
            value = KEY_SELECT | (POWER_REQUEST if hold else 0)
            case.core_reset_access(CONTROL, value, from_ack=True, delay=delay, length=length,
                                   hold=hold)
            case.read(CONTROL)
            if hold:
                case.poll(STATUS, POWER_OFF, POWER_MASK, 64)
                case.register_idle(100)
                case.read(STATUS, POWER_MASK)
                case.read(CONTROL)

        # ID read met by a core reset at every clk cycle of the handshake
        for delay in range(48):
            case.core_reset_access(ID, delay=delay, length=64)
    case.register_to_stream()
    case.finish()


CASES = {
    "workload":     (case_workload, 1),
    "dense":        (case_dense, 2),
    "pacing":       (case_pacing, 3),
    "filters":      (case_filters, 4),
    "keys":         (case_keys, 5),
    "power":        (case_power, 6),
    "test_mode":    (case_test_mode, 7),
    "resets":       (case_resets, 8),
    "malformed":    (case_malformed, 9),
    "backpressure": (case_backpressure, 10),
    "random":       (case_random, 11),
    "corner_cases": (case_corner_cases, 12),
}


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
def package_filter_count():
    text = (ROOT / "rtl" / "xfp_pkg.sv").read_text()
    found = re.search(r"FILTER_COUNT\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("FILTER_COUNT not found in rtl/xfp_pkg.sv")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    parser.add_argument("--filter-count", type=int, default=None)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    filter_count = arguments.filter_count or package_filter_count()
    for name in arguments.cases or CASES:
        builder, seed = CASES[name]
        survey = Case(name, filter_count, seed)
        builder(survey)
        case = Case(name, filter_count, seed, touched=survey.names_seen())
        builder(case)
        assert case.verdicts == survey.verdicts, name
        case.save(arguments.out / name)
        beats = sum(1 for record in case.stream if record >> 184 == STREAM_BEAT)
        accesses = sum(1 for record in case.registers
                       if record >> 104 in (REGISTER_WRITE, REGISTER_READ))
        print(f"{name:13s} {beats:6d} beats {accesses:5d} accesses "
              f"{len(case.verdicts):5d} verdicts")


if __name__ == "__main__":
    main()
