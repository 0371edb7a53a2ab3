# ----------------------------------------------------------------------------
# xfp_filters.py: path filter compiler for the automaton tables
# ----------------------------------------------------------------------------
import random
from collections import deque
from dataclasses import dataclass, field

from .xfp_hash import WORD_MASK, name_hash

# ----------------------------------------------------------------------------
# Table limits
# ----------------------------------------------------------------------------
STATE_LIMIT      = 255
SYMBOL_LIMIT     = 127
ACCEPT_LIMIT     = 31
DEFAULT_LIMIT    = 31
WAYS             = 2
SETS             = 256
LENGTH_LIMIT     = 255
MATCH_BITS       = 96
RAW_STATE_LIMIT  = 4096
NUMBERING_TRIES  = 8
REPAIR_STEPS     = 1000

# ----------------------------------------------------------------------------
# Register addresses
# ----------------------------------------------------------------------------
DICTIONARY_BASE  = 0x1000
TRANSITION_BASE  = 0x2000
ACCEPT_BASE      = 0x3000
DEFAULT_BASE     = 0x3400
START_ADDRESS    = 0x3480

# ----------------------------------------------------------------------------
# Entry fields
# ----------------------------------------------------------------------------
ACCEPT_ONE_BIT       = 29
ACCEPT_FILTER_SHIFT  = 22
TRANSITION_ACCEPT    = 30
DEFAULT_ACCEPT       = 16

# Bytes that end a name in a message, so no filter name may hold them
MARKUP_BYTES = frozenset(b"\t\n\r <>/!?\"'=")

# Class of every name that no filter mentions
OTHER = None


class TableOverflow(Exception):
    def __init__(self, reason: str):
        super().__init__(reason)
        self.reason = reason


@dataclass(frozen=True)
class Step:
    descendant: bool
    name: bytes | None


# ----------------------------------------------------------------------------
# Filter syntax
# ----------------------------------------------------------------------------
def parse_filter(text: str) -> tuple[Step, ...]:
    raw = text.encode()
    if not raw.startswith(b"/"):
        raise ValueError(f"filter {text!r} is not an absolute path")

    steps = []
    position = 0
    while position < len(raw):
        descendant = raw.startswith(b"//", position)
        position += 2 if descendant else 1
        end = raw.find(b"/", position)
        if end < 0:
            end = len(raw)
        name = raw[position:end]
        if not name:
            raise ValueError(f"filter {text!r} has a step without a name")
        if MARKUP_BYTES.intersection(name):
            raise ValueError(f"filter {text!r} has a name that no element can carry")
        steps.append(Step(descendant, None if name == b"*" else name))
        position = end
    return tuple(steps)


def dictionary_slot(name: bytes, key: int) -> tuple[int, int]:
    digest = name_hash(name, key)
    length = min(len(name), LENGTH_LIMIT)
    return (digest & 0xFF) ^ length, digest >> 8


def transition_set(state: int, symbol: int) -> int:
    return (state ^ (symbol & 1) << 7 ^ symbol) & 0xFF


def single_accept(single: int | None) -> int:
    if single is None:
        return 0
    return 1 << ACCEPT_ONE_BIT | single << ACCEPT_FILTER_SHIFT


# ----------------------------------------------------------------------------
# Subset construction
# ----------------------------------------------------------------------------
def _advance(state, name, programs):
    targets = set()
    accept = 0
    for index, position in state:
        steps = programs[index]
        step = steps[position]
        if step.descendant:
            targets.add((index, position))
        if step.name is None or step.name == name:
            if position + 1 == len(steps):
                accept |= 1 << index
            else:
                targets.add((index, position + 1))
    return frozenset(targets), accept


def _subset_construction(programs, alphabet):
    dead = frozenset()
    start = frozenset((index, 0) for index in programs)
    states = [dead]
    number = {dead: 0}
    if start not in number:
        number[start] = len(states)
        states.append(start)

    moves = []
    queue = deque(range(len(states)))
    while queue:
        current = queue.popleft()
        row = []
        for name in alphabet:
            target, accept = _advance(states[current], name, programs)
            if target not in number:
                if len(states) >= RAW_STATE_LIMIT:
                    raise TableOverflow(
                        f"the filters need more than {RAW_STATE_LIMIT} unreduced states")
                number[target] = len(states)
                states.append(target)
                queue.append(number[target])
            row.append((number[target], accept))
        moves.append(row)
    return states, moves, number[start]


# ----------------------------------------------------------------------------
# Minimization
# ----------------------------------------------------------------------------
def _minimize(moves):
    # Accept sets sit on transitions, so states merge on equal output
    # sequences and every state that can accept nothing more joins the dead one
    block = [0] * len(moves)
    count = 1
    while True:
        signatures = {}
        refined = []
        for state, row in enumerate(moves):
            signature = (block[state],
                         tuple((accept, block[target]) for target, accept in row))
            refined.append(signatures.setdefault(signature, len(signatures)))
        block = refined
        if len(signatures) == count:
            return block
        count = len(signatures)


# ----------------------------------------------------------------------------
# Compiled tables
# ----------------------------------------------------------------------------
@dataclass
class Tables:
    filters:        list
    key:            int
    filter_count:   int
    symbols:        dict = field(default_factory=dict)
    dictionary:     list = field(default_factory=lambda: [[0] * SETS for _ in range(WAYS)])
    transition:     list = field(default_factory=lambda: [[0] * SETS for _ in range(WAYS)])
    defaults:       list = field(default_factory=lambda: [0] * (DEFAULT_LIMIT + 1))
    accept_masks:   list = field(default_factory=lambda: [0] * (ACCEPT_LIMIT + 1))
    accept_codes:   dict = field(default_factory=dict)
    start_state:    int = 0
    start_default:  int = 0
    state_count:    int = 0
    entry_count:    int = 0
    state_members:  dict = field(default_factory=dict)

    @property
    def start_word(self) -> int:
        return self.start_state | self.start_default << 8

    def register_writes(self, complete: bool = True) -> list[tuple[int, int]]:
        # The dictionary and transition banks power up with unknown contents,
        # so a complete load also writes every unused entry as invalid
        writes = []

        for way in range(WAYS):
            for index in range(SETS):
                value = self.dictionary[way][index]
                if complete or value:
                    writes.append((DICTIONARY_BASE | way << 10 | index << 2, value))

        # Low word first, because the high word write commits the entry
        for way in range(WAYS):
            for index in range(SETS):
                value = self.transition[way][index]
                if complete or value:
                    address = TRANSITION_BASE | way << 11 | index << 3
                    writes.append((address, value & WORD_MASK))
                    writes.append((address | 4, value >> 32))

        words = (self.filter_count + 31) // 32
        for index in range(1, ACCEPT_LIMIT + 1):
            mask = self.accept_masks[index]
            for word in range(words):
                value = mask >> (32 * word) & WORD_MASK
                if complete or value:
                    writes.append((ACCEPT_BASE | index << 4 | word << 2, value))

        for index in range(1, DEFAULT_LIMIT + 1):
            value = self.defaults[index]
            if complete or value:
                writes.append((DEFAULT_BASE | index << 2, value))

        writes.append((START_ADDRESS, self.start_word))
        return writes

    def describe(self) -> str:
        lines = [f"start state {self.start_state} default {self.start_default}, "
                 f"{self.state_count} live states, {self.entry_count} transitions"]
        for number in sorted(self.state_members):
            members = ", ".join(f"{self.filters[index]}@{position}"
                                for index, position in sorted(self.state_members[number]))
            lines.append(f"  state {number:3d}: {members}")
        for name, symbol in self.symbols.items():
            lines.append(f"  symbol {symbol:3d}: {name}")
        for index in range(1, DEFAULT_LIMIT + 1):
            if self.defaults[index]:
                value = self.defaults[index]
                single = (f" filter {value >> ACCEPT_FILTER_SHIFT & 0x7F}"
                          if value >> ACCEPT_ONE_BIT & 1 else "")
                lines.append(f"  default {index:2d}: next {value & 0xFF} "
                             f"index {value >> 8 & 0x1F} accept {value >> 16 & 0x1F}"
                             f"{single}")
        for index in range(1, ACCEPT_LIMIT + 1):
            if self.accept_masks[index]:
                lines.append(f"  accept {index:2d}: {self.accept_masks[index]:#x}")
        return "\n".join(lines)


# ----------------------------------------------------------------------------
# State numbering
# ----------------------------------------------------------------------------
def _number_states(live, explicit, symbol_of, chooser):
    # The set index maps the symbols of one state onto distinct sets, all in
    # the half of the table whose bit 7 ^ bit 0 equals that of the state
    # number, so only entries of different states share a set. First fit can
    # leave sets overfull once the table is about four fifths full, so such a
    # set is repaired by moving one of its states to the number, free or
    # swapped, that overfills the fewest sets.
    offsets = {block: [transition_set(0, symbol_of[column]) for column, _, _ in explicit[block]]
               for block in live}
    members = {block: set(offsets[block]) for block in live}
    load = [0] * SETS
    owner = [None] * SETS
    number = {}

    def crowding(block, candidate):
        return sum(load[candidate ^ offset] >= WAYS for offset in offsets[block])

    def place(block, candidate, step):
        for offset in offsets[block]:
            load[candidate ^ offset] += step

    # First fit, largest states first
    for block in sorted(live, key=lambda block: -len(offsets[block])):
        best = None
        for candidate in range(1, STATE_LIMIT + 1):
            if owner[candidate] is None:
                count = crowding(block, candidate)
                if best is None or count < best[0]:
                    best = (count, candidate)
                if not count:
                    break
        candidate = best[1]
        number[block] = candidate
        owner[candidate] = block
        place(block, candidate, 1)

    # Repair
    for repair in range(REPAIR_STEPS + 1):
        overfull = [index for index in range(SETS) if load[index] > WAYS]
        if not overfull:
            return number
        if repair == REPAIR_STEPS:
            return None
        index = chooser.choice(overfull)
        block = chooser.choice([block for block in live
                                if index ^ number[block] in members[block]])
        former = number[block]
        place(block, former, -1)

        best = None
        for candidate in range(1, STATE_LIMIT + 1):
            if candidate == former:
                continue
            other = owner[candidate]
            if other is None:
                count = crowding(block, candidate)
            else:
                count = sum(load[candidate ^ offset] - (offset in members[other]) >= WAYS
                            for offset in offsets[block])
                count += crowding(other, former)
            rank = (count, chooser.random())
            if best is None or rank < best[0]:
                best = (rank, candidate)

        candidate = best[1]
        other = owner[candidate]
        if other is not None:
            place(other, candidate, -1)
            place(other, former, 1)
            number[other] = former
        owner[former] = other
        owner[candidate] = block
        number[block] = candidate
        place(block, candidate, 1)


# ----------------------------------------------------------------------------
# Compiler
# ----------------------------------------------------------------------------
def compile_filters(filters: list[str], key: int, filter_count: int = 64) -> Tables:
    if not 1 <= filter_count <= MATCH_BITS:
        raise ValueError(f"filter count {filter_count} is outside 1 to {MATCH_BITS}")
    if len(filters) > filter_count:
        raise ValueError(f"{len(filters)} filters for {filter_count} match bits")
    if not key & WORD_MASK or key >> 32:
        raise ValueError("the hash key must be a non-zero 32-bit value")

    # Parse, with None or "" leaving a match bit unused
    programs = {}
    names = []
    for index, text in enumerate(filters):
        if not text:
            continue
        programs[index] = parse_filter(text)
        for step in programs[index]:
            if step.name is not None and step.name not in names:
                names.append(step.name)

    # Automaton over the filter names and the other-name class
    alphabet = names + [OTHER]
    states, moves, start = _subset_construction(programs, alphabet)
    block = _minimize(moves)
    dead = block[0]
    representative = {}
    members = {}
    for state in range(len(states)):
        representative.setdefault(block[state], state)
        members.setdefault(block[state], states[state])

    # Live states in breadth-first order from the start
    order = []
    seen = {dead}
    queue = deque([block[start]])
    while queue:
        current = queue.popleft()
        if current in seen:
            continue
        seen.add(current)
        order.append(current)
        for target, _ in moves[representative[current]]:
            if block[target] not in seen:
                queue.append(block[target])
    if len(order) > STATE_LIMIT:
        raise TableOverflow(f"the filters need {len(order)} live states, "
                            f"more than {STATE_LIMIT}")

    def step_of(current, column):
        target, accept = moves[representative[current]][column]
        return block[target], accept

    # Names that step alike in every state share a symbol, and a name that
    # always steps like the other-name class needs no symbol at all
    other = len(names)
    columns = {}
    name_column = {}
    for column in range(len(names)):
        signature = tuple(step_of(current, column) for current in order)
        if signature == tuple(step_of(current, other) for current in order):
            continue
        name_column[names[column]] = columns.setdefault(signature, column)
    used_columns = sorted(set(name_column.values()))
    if len(used_columns) > SYMBOL_LIMIT:
        raise TableOverflow(f"the filters need {len(used_columns)} symbols, "
                            f"more than {SYMBOL_LIMIT}")

    # Accepts. A step that accepts one filter names it in ACCEPT_FILTER, and a
    # larger one takes an accept set, plus ACCEPT_FILTER when a set already
    # holds all of its filters but one.
    step_masks = {step_of(current, column)[1]
                  for current in order
                  for column in used_columns + [other]}
    accept_index = {}
    accept_code = {}
    for mask in sorted(step_masks, key=lambda mask: (mask.bit_count(), mask)):
        if mask.bit_count() < 2:
            accept_code[mask] = (0, mask.bit_length() - 1 if mask else None)
            continue
        for single in range(mask.bit_length()):
            rest = mask & ~(1 << single)
            if mask >> single & 1 and rest in accept_index:
                accept_code[mask] = (accept_index[rest], single)
                break
        else:
            accept_index[mask] = len(accept_index) + 1
            accept_code[mask] = (accept_index[mask], None)
    if len(accept_index) > ACCEPT_LIMIT:
        raise TableOverflow(f"the filters need {len(accept_index)} accept sets, "
                            f"more than {ACCEPT_LIMIT}")

    def accept_fields(mask, shift):
        index, single = accept_code[mask]
        return index << shift | single_accept(single)

    # Default steps, one entry per distinct target and accepted filters
    default_index = {(dead, 0): 0}
    for current in order:
        step = step_of(current, other)
        if step not in default_index:
            default_index[step] = len(default_index)
    if len(default_index) - 1 > DEFAULT_LIMIT:
        raise TableOverflow(f"the filters need {len(default_index) - 1} default entries, "
                            f"more than {DEFAULT_LIMIT}")

    def default_of(current):
        return default_index[step_of(current, other)] if current != dead else 0

    # Explicit transitions, dropping those equal to the default step
    explicit = {}
    for current in order:
        fallback = step_of(current, other)
        explicit[current] = [(column, *step_of(current, column))
                             for column in used_columns
                             if step_of(current, column) != fallback]

    entry_total = sum(len(entries) for entries in explicit.values())
    if entry_total > WAYS * SETS:
        raise TableOverflow(f"the filters need {entry_total} transitions, "
                            f"more than {WAYS * SETS}")

    # Dictionary
    tables = Tables(list(filters), key, filter_count)
    dictionary_sets = {}
    for name, column in name_column.items():
        index, tag = dictionary_slot(name, key)
        entries = dictionary_sets.setdefault(index, [])
        for other_name, _, other_tag in entries:
            if other_tag == tag:
                raise TableOverflow(f"names {other_name!r} and {name!r} hash alike "
                                    f"under this key")
        entries.append((name, column, tag))
        if len(entries) > WAYS:
            raise TableOverflow(f"dictionary set {index} needs {len(entries)} ways "
                                f"under this key")

    # Symbols and state numbers. Entries of two states share a set when the
    # XOR of the state numbers is the index image of the XOR of the symbols,
    # so a numbering that the repair cannot settle is retried with symbols
    # drawn from the whole 7-bit range.
    chooser = random.Random(1)
    symbol_values = list(range(1, len(used_columns) + 1))
    for attempt in range(NUMBERING_TRIES):
        symbol_of = dict(zip(used_columns, symbol_values))
        number = _number_states(order, explicit, symbol_of, chooser)
        if number is not None:
            break
        symbol_values = chooser.sample(range(1, SYMBOL_LIMIT + 1), len(used_columns))
    else:
        raise TableOverflow("a transition set needs more than two ways "
                            f"after {NUMBERING_TRIES} numberings")
    number[dead] = 0

    # Fill the tables
    for index, entries in dictionary_sets.items():
        for way, (name, column, tag) in enumerate(entries):
            tables.dictionary[way][index] = 1 << 31 | symbol_of[column] << 24 | tag
    for name, column in name_column.items():
        tables.symbols[name.decode(errors="replace")] = symbol_of[column]

    for accept, index in accept_index.items():
        tables.accept_masks[index] = accept
    tables.accept_codes = accept_code
    for (target, accept), index in default_index.items():
        if index:
            tables.defaults[index] = (number[target]
                                      | default_of(target) << 8
                                      | accept_fields(accept, DEFAULT_ACCEPT))

    for current in order:
        for column, target, accept in explicit[current]:
            state = number[current]
            symbol = symbol_of[column]
            index = transition_set(state, symbol)
            way = 0 if not tables.transition[0][index] else 1
            tables.transition[way][index] = (1 << 63
                                             | state << 55
                                             | symbol << 48
                                             | number[target] << 40
                                             | default_of(target) << 35
                                             | accept_fields(accept, TRANSITION_ACCEPT))
            tables.entry_count += 1

    tables.start_state = number[block[start]]
    tables.start_default = default_of(block[start])
    tables.state_count = len(order)
    tables.state_members = {number[current]: members[current] for current in order}
    return tables
