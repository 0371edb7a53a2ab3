# ----------------------------------------------------------------------------
# xfp_model.py: untimed reference model of dhulikhel-xfp
# ----------------------------------------------------------------------------
from dataclasses import dataclass
from enum import IntEnum

from .xfp_hash import WORD_MASK, gf_multiply

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
FLOW_COUNT      = 64
STACK_DEPTH     = 32
BYTE_LANES      = 16
ACCEPT_SETS     = 32
DEFAULT_ENTRIES = 32
MATCH_BITS      = 96
LENGTH_LIMIT    = 255
SETS            = 256
WAYS            = 2
KEY_WORDS       = 16
FLOW_WORDS      = 8
ID_VALUE        = 0x5846_5001

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDRESS_ID            = 0x0000
ADDRESS_CONFIG        = 0x0004
ADDRESS_CONTROL       = 0x0008
ADDRESS_STATUS        = 0x000C
ADDRESS_MESSAGE_COUNT = 0x0014
ADDRESS_ERROR_COUNT   = 0x0018
ADDRESS_FLOW_DATA     = 0x0100
ADDRESS_FLOW_WRITE    = 0x0120
ADDRESS_KEY0          = 0x0200
ADDRESS_KEY1          = 0x0240
ADDRESS_DICTIONARY    = 0x1000
ADDRESS_TRANSITION    = 0x2000
ADDRESS_ACCEPT        = 0x3000
ADDRESS_DEFAULT       = 0x3400
ADDRESS_START_STATE   = 0x3480

TABLE_REGIONS         = (ADDRESS_DICTIONARY, ADDRESS_TRANSITION, ADDRESS_ACCEPT,
                         ADDRESS_DEFAULT, ADDRESS_START_STATE)

CONTROL_FILTER_ENABLE = 1 << 0
CONTROL_POWER_REQUEST = 1 << 1
CONTROL_KEY_SELECT    = 1 << 2
STATUS_OLD_KEY_BUSY   = 1 << 3
STATUS_ACCESS_ERROR   = 1 << 8

DEFAULT_FIELDS        = 0x3FDF_1FFF
START_FIELDS          = 0x0000_1FFF


# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------
class Error(IntEnum):
    NONE         = 0
    MISMATCH     = 1
    DEPTH        = 2
    UNDERFLOW    = 3
    OPEN_MARKUP  = 4
    OPEN_ELEMENT = 5
    SYNTAX       = 6
    UNSUPPORTED  = 7
    EXTRA_ROOT   = 8
    NO_ROOT      = 9


ERROR_CODES = frozenset(code.value for code in Error)


class Lex(IntEnum):
    TEXT      = 0
    OPEN      = 1
    START     = 2
    PI_QUERY  = 3
    END       = 4
    END_SPACE = 5
    ATTRIBUTE = 6
    DOUBLE    = 7
    SINGLE    = 8
    SLASH     = 9
    BANG      = 10
    BANG_DASH = 11
    COMMENT   = 12
    DASH      = 13
    DASH_DASH = 14
    PI        = 15


class Kind(IntEnum):
    NONE  = 0
    START = 1
    EMPTY = 2
    END   = 3


class Power(IntEnum):
    OFF       = 0
    UP_WAIT   = 1
    RESET     = 2
    ON        = 3
    DRAIN     = 4
    DOWN_WAIT = 5
    RECOVER   = 6


class ByteClass(IntEnum):
    NAME  = 0
    WS    = 1
    LT    = 2
    GT    = 3
    SLASH = 4
    BANG  = 5
    QUERY = 6
    DQ    = 7
    SQ    = 8
    EQ    = 9


BYTE_CLASS = [ByteClass.NAME] * 256
for _byte, _class in ((0x09, ByteClass.WS),
                      (0x0A, ByteClass.WS),
                      (0x0D, ByteClass.WS),
                      (0x20, ByteClass.WS),
                      (0x3C, ByteClass.LT),
                      (0x3E, ByteClass.GT),
                      (0x2F, ByteClass.SLASH),
                      (0x21, ByteClass.BANG),
                      (0x3F, ByteClass.QUERY),
                      (0x22, ByteClass.DQ),
                      (0x27, ByteClass.SQ),
                      (0x3D, ByteClass.EQ)):
    BYTE_CLASS[_byte] = _class

DASH_BYTE = 0x2D


# ----------------------------------------------------------------------------
# Lexer table
# ----------------------------------------------------------------------------
def _lex_rule(state: Lex, byte: int) -> tuple[Lex, Kind, Error]:
    byte_class = BYTE_CLASS[byte]
    rules = {
        Lex.TEXT:      {ByteClass.LT: Lex.OPEN},
        Lex.OPEN:      {ByteClass.NAME: Lex.START,
                        ByteClass.SLASH: Lex.END,
                        ByteClass.BANG: Lex.BANG,
                        ByteClass.QUERY: Lex.PI},
        Lex.START:     {ByteClass.NAME: Lex.START,
                        ByteClass.WS: Lex.ATTRIBUTE,
                        ByteClass.SLASH: Lex.SLASH},
        Lex.ATTRIBUTE: {ByteClass.DQ: Lex.DOUBLE,
                        ByteClass.SQ: Lex.SINGLE,
                        ByteClass.SLASH: Lex.SLASH},
        Lex.DOUBLE:    {ByteClass.DQ: Lex.ATTRIBUTE},
        Lex.SINGLE:    {ByteClass.SQ: Lex.ATTRIBUTE},
        Lex.END:       {ByteClass.NAME: Lex.END,
                        ByteClass.WS: Lex.END_SPACE},
        Lex.END_SPACE: {ByteClass.WS: Lex.END_SPACE},
        Lex.PI:        {ByteClass.QUERY: Lex.PI_QUERY},
        Lex.PI_QUERY:  {ByteClass.GT: Lex.TEXT,
                        ByteClass.QUERY: Lex.PI_QUERY},
    }
    closes = {Lex.START: Kind.START,
              Lex.ATTRIBUTE: Kind.START,
              Lex.SLASH: Kind.EMPTY,
              Lex.END: Kind.END,
              Lex.END_SPACE: Kind.END}

    # Tag closes
    if byte_class == ByteClass.GT and state in closes:
        return Lex.TEXT, closes[state], Error.NONE

    # Comment states test the dash byte itself
    if state == Lex.BANG:
        if byte == DASH_BYTE:
            return Lex.BANG_DASH, Kind.NONE, Error.NONE
        return Lex.TEXT, Kind.NONE, Error.UNSUPPORTED
    if state == Lex.BANG_DASH and byte == DASH_BYTE:
        return Lex.COMMENT, Kind.NONE, Error.NONE
    if state == Lex.COMMENT:
        return (Lex.DASH if byte == DASH_BYTE else Lex.COMMENT), Kind.NONE, Error.NONE
    if state == Lex.DASH:
        return (Lex.DASH_DASH if byte == DASH_BYTE else Lex.COMMENT), Kind.NONE, Error.NONE
    if state == Lex.DASH_DASH and byte_class == ByteClass.GT:
        return Lex.TEXT, Kind.NONE, Error.NONE

    # Listed classes, then the catch-all rows
    if byte_class in rules.get(state, {}):
        return rules[state][byte_class], Kind.NONE, Error.NONE
    if state in (Lex.TEXT, Lex.PI):
        return state, Kind.NONE, Error.NONE
    if state == Lex.PI_QUERY:
        return Lex.PI, Kind.NONE, Error.NONE
    if state in (Lex.ATTRIBUTE, Lex.DOUBLE, Lex.SINGLE) and byte_class != ByteClass.LT:
        return state, Kind.NONE, Error.NONE
    return Lex.TEXT, Kind.NONE, Error.SYNTAX


LEXER = [[_lex_rule(state, byte) for byte in range(256)] for state in Lex]


# ----------------------------------------------------------------------------
# Verdict word
# ----------------------------------------------------------------------------
def verdict_word(match: int, flow: int, filtered: bool, error: int, tag: int) -> int:
    return (match
            | flow << 96
            | int(filtered) << 102
            | int(error == Error.NONE) << 103
            | error << 104
            | tag << 112)


def verdict_fields(word: int) -> dict:
    error = word >> 104 & 0xF
    return {"match":       word & ((1 << MATCH_BITS) - 1),
            "flow":        word >> 96 & 0x3F,
            "filtered":    word >> 102 & 1,
            "well_formed": word >> 103 & 1,
            "error":       error,
            "error_name":  Error(error).name if error in ERROR_CODES else "",
            "tag":         word >> 112 & 0xFFFF}


def message_beats(message: bytes, empty_last: bool = False) -> list[tuple[bytes, int, bool]]:
    beats = []
    for offset in range(0, len(message), BYTE_LANES):
        chunk = message[offset:offset + BYTE_LANES]
        beats.append((chunk.ljust(BYTE_LANES, b"\0"), (1 << len(chunk)) - 1, False))
    if empty_last or not beats:
        beats.append((bytes(BYTE_LANES), 0, True))
    else:
        data, keep, _ = beats[-1]
        beats[-1] = (data, keep, True)
    return beats


# ----------------------------------------------------------------------------
# Per-flow state
# ----------------------------------------------------------------------------
@dataclass
class StackEntry:
    digest: int
    length: int
    parent: tuple


@dataclass
class FlowState:
    open:        bool = False
    key_select:  int = 0
    lexer:       Lex = Lex.TEXT
    error:       Error = Error.NONE
    depth:       int = 0
    root_seen:   bool = False
    root_closed: bool = False
    digest:      int = 0
    length:      int = 0
    filtered:    bool = False
    current:     tuple = (0, 0)
    parent:      tuple = (0, 0)
    match:       int = 0


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, filter_count: int = 64, trace: bool = False):
        if not 1 <= filter_count <= MATCH_BITS:
            raise ValueError(f"filter count {filter_count} is outside 1 to {MATCH_BITS}")
        self.filter_count = filter_count
        self.filter_mask = (1 << filter_count) - 1
        self.events = [] if trace else None
        self.flow_context = [None] * FLOW_COUNT
        self.flow_data = [0] * FLOW_WORDS
        self.stacks = [[None] * STACK_DEPTH for _ in range(FLOW_COUNT)]
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------
    def core_reset(self):
        # The stack and flow context memories keep their contents
        self.flows = [FlowState() for _ in range(FLOW_COUNT)]
        self.flow_data = [0] * FLOW_WORDS
        self.verdicts = []
        self.message_count = 0
        self.error_count = 0
        self.control = 0
        self.access_error = False
        self.keys = [[0] * KEY_WORDS for _ in range(2)]
        self.power_state = Power.OFF
        self.undefined_lookups = 0
        self._reset_partition()

    def _reset_partition(self):
        # Bank contents are unknown after power-up, which None marks
        self.dictionary = [[None] * SETS for _ in range(WAYS)]
        self.transition = [[None] * SETS for _ in range(WAYS)]
        self.transition_low = 0
        self.accept = [0] * ACCEPT_SETS
        self.defaults = [0] * DEFAULT_ENTRIES
        self.start_state = 0

    # ------------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------------
    @property
    def filter_enable(self) -> bool:
        return bool(self.control & CONTROL_FILTER_ENABLE)

    @property
    def key_select(self) -> int:
        return self.control >> 2 & 1

    @property
    def old_key_busy(self) -> bool:
        return any(flow.open and flow.key_select != self.key_select for flow in self.flows)

    def status(self) -> int:
        return (int(self.power_state)
                | int(self.old_key_busy) << 3
                | int(self.access_error) << 8)

    def _tables_open(self) -> bool:
        return self.power_state == Power.ON and not self.filter_enable

    def _refuse(self) -> bool:
        self.access_error = True
        return False

    # ------------------------------------------------------------------------
    # Address decode
    # ------------------------------------------------------------------------
    @staticmethod
    def _decode(address: int):
        if address in (ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_CONTROL, ADDRESS_STATUS,
                       ADDRESS_MESSAGE_COUNT, ADDRESS_ERROR_COUNT, ADDRESS_FLOW_WRITE,
                       ADDRESS_START_STATE):
            return address, 0
        if ADDRESS_FLOW_DATA <= address < ADDRESS_FLOW_WRITE:
            return ADDRESS_FLOW_DATA, (address - ADDRESS_FLOW_DATA) >> 2
        if ADDRESS_KEY0 <= address < ADDRESS_KEY1 + 4 * KEY_WORDS:
            return ADDRESS_KEY0, (address - ADDRESS_KEY0) >> 2
        if ADDRESS_DICTIONARY <= address < ADDRESS_DICTIONARY + 0x800:
            return ADDRESS_DICTIONARY, address & 0x7FF
        if ADDRESS_TRANSITION <= address < ADDRESS_TRANSITION + 0x1000:
            return ADDRESS_TRANSITION, address & 0xFFF
        if ADDRESS_ACCEPT <= address < ADDRESS_ACCEPT + 0x200:
            return ADDRESS_ACCEPT, address & 0x1FF
        if ADDRESS_DEFAULT <= address < ADDRESS_DEFAULT + 4 * DEFAULT_ENTRIES:
            return ADDRESS_DEFAULT, (address - ADDRESS_DEFAULT) >> 2
        return None, 0

    def _accept_word_valid(self, index: int, word: int) -> bool:
        return index != 0 and word != 3 and 32 * word < self.filter_count

    def defined(self, address: int) -> bool:
        region, offset = self._decode(address & 0xFFFC)
        if region == ADDRESS_DICTIONARY:
            return self.dictionary[offset >> 10][offset >> 2 & 0xFF] is not None
        if region == ADDRESS_TRANSITION:
            return self.transition[offset >> 11][offset >> 3 & 0xFF] is not None
        return True

    # ------------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------------
    def write(self, address: int, data: int) -> bool:
        address &= 0xFFFC
        data &= WORD_MASK
        region, offset = self._decode(address)
        if region is None:
            return self._refuse()
        if region in TABLE_REGIONS and not self._tables_open():
            return self._refuse()

        if region == ADDRESS_CONTROL:
            return self._write_control(data)

        if region == ADDRESS_STATUS:
            if data & STATUS_ACCESS_ERROR:
                self.access_error = False
            return True

        if region == ADDRESS_FLOW_DATA:
            self.flow_data[offset] = data
            return True

        if region == ADDRESS_FLOW_WRITE:
            row = 0
            for word, value in enumerate(self.flow_data):
                row |= value << (32 * word)
            self.flow_context[data & 0x3F] = row
            return True

        if region == ADDRESS_KEY0:
            key = offset // KEY_WORDS
            busy = any(flow.open and flow.key_select == key for flow in self.flows)
            if key == self.key_select or busy:
                return self._refuse()
            self.keys[key][offset % KEY_WORDS] = data
            return True

        if region == ADDRESS_DICTIONARY:
            self.dictionary[offset >> 10][offset >> 2 & 0xFF] = data
            return True

        if region == ADDRESS_TRANSITION:
            if offset & 4:
                self.transition[offset >> 11][offset >> 3 & 0xFF] = (data << 32
                                                                    | self.transition_low)
            else:
                self.transition_low = data
            return True

        if region == ADDRESS_ACCEPT:
            index = offset >> 4
            word = offset >> 2 & 3
            if self._accept_word_valid(index, word):
                shift = 32 * word
                mask = self.accept[index] & ~(WORD_MASK << shift)
                self.accept[index] = (mask | data << shift) & self.filter_mask
            return True

        if region == ADDRESS_DEFAULT:
            if offset:
                self.defaults[offset] = data & DEFAULT_FIELDS
            return True

        if region == ADDRESS_START_STATE:
            self.start_state = data & START_FIELDS
            return True

        # Read-only registers ignore writes
        return True

    def _write_control(self, data: int) -> bool:
        request = bool(data & CONTROL_POWER_REQUEST)
        enable = bool(data & CONTROL_FILTER_ENABLE) and request
        if data & CONTROL_FILTER_ENABLE and self.power_state != Power.ON:
            return self._refuse()

        # Messages open while filtering stops are never filtered
        if self.filter_enable and not enable:
            for flow in self.flows:
                if flow.open:
                    flow.filtered = False

        self.control = (int(enable)
                        | int(request) << 1
                        | (data & CONTROL_KEY_SELECT))
        if request and self.power_state == Power.OFF:
            self.power_state = Power.ON
            self._reset_partition()
        elif not request and self.power_state == Power.ON:
            self.power_state = Power.OFF
            self._reset_partition()
        return True

    # ------------------------------------------------------------------------
    # Register reads
    # ------------------------------------------------------------------------
    def read(self, address: int) -> int:
        address &= 0xFFFC
        region, offset = self._decode(address)
        if region is None:
            self._refuse()
            return 0
        if region in TABLE_REGIONS and not self._tables_open():
            self._refuse()
            return 0

        if region == ADDRESS_ID:
            return ID_VALUE
        if region == ADDRESS_CONFIG:
            return self.filter_count | ACCEPT_SETS << 8 | DEFAULT_ENTRIES << 16
        if region == ADDRESS_CONTROL:
            return self.control
        if region == ADDRESS_STATUS:
            return self.status()
        if region == ADDRESS_MESSAGE_COUNT:
            return self.message_count
        if region == ADDRESS_ERROR_COUNT:
            return self.error_count
        if region == ADDRESS_FLOW_DATA:
            return self.flow_data[offset]
        if region == ADDRESS_DICTIONARY:
            return self.dictionary[offset >> 10][offset >> 2 & 0xFF] or 0
        if region == ADDRESS_TRANSITION:
            entry = self.transition[offset >> 11][offset >> 3 & 0xFF] or 0
            return entry >> 32 if offset & 4 else entry & WORD_MASK
        if region == ADDRESS_ACCEPT:
            index = offset >> 4
            word = offset >> 2 & 3
            if self._accept_word_valid(index, word):
                return self.accept[index] >> (32 * word) & WORD_MASK
            return 0
        if region == ADDRESS_DEFAULT:
            return self.defaults[offset]
        if region == ADDRESS_START_STATE:
            return self.start_state

        # Write-only registers read as zero
        return 0

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------
    def beat(self, flow: int, data: bytes, keep: int, last: bool):
        state = self.flows[flow]
        if not state.open:
            self._start_message(state)
        if not self.filter_enable:
            state.filtered = False

        for lane in range(BYTE_LANES):
            if keep >> lane & 1:
                self._byte(flow, state, data[lane] if lane < len(data) else 0)

        if last:
            self._end_message(flow, state)

    def send(self, flow: int, message: bytes, empty_last: bool = False):
        for data, keep, last in message_beats(message, empty_last):
            self.beat(flow, data, keep, last)

    def pop_verdicts(self) -> list[int]:
        verdicts = self.verdicts
        self.verdicts = []
        return verdicts

    def _start_message(self, state: FlowState):
        state.__init__()
        state.open = True
        state.key_select = self.key_select
        state.filtered = True
        start = self.start_state
        state.current = (start & 0xFF, start >> 8 & 0x1F)

    @staticmethod
    def _error(state: FlowState, error: Error):
        if state.error == Error.NONE:
            state.error = error

    # ------------------------------------------------------------------------
    # Lexer and names
    # ------------------------------------------------------------------------
    def _byte(self, flow: int, state: FlowState, byte: int):
        previous = state.lexer
        following, kind, error = LEXER[previous][byte]
        if error:
            self._error(state, error)

        if previous == Lex.OPEN and following == Lex.START:
            state.digest = byte
            state.length = 1
        elif previous == Lex.OPEN and following == Lex.END:
            state.digest = 0
            state.length = 0
        elif following == previous and previous in (Lex.START, Lex.END):
            key = self.keys[state.key_select][0]
            state.digest = gf_multiply(state.digest, key) ^ byte
            state.length = min(state.length + 1, LENGTH_LIMIT)

        # An end tag without a name is refused at its close
        if kind == Kind.END and state.length == 0:
            self._error(state, Error.SYNTAX)
            kind = Kind.NONE

        state.lexer = following
        if kind != Kind.NONE:
            self._event(flow, state, kind)

    # ------------------------------------------------------------------------
    # Element rules and automaton
    # ------------------------------------------------------------------------
    def _event(self, flow: int, state: FlowState, kind: Kind):
        if self.events is not None:
            self.events.append((flow, kind, state.digest, state.length))
        depth = state.depth

        if kind == Kind.END:
            if depth == 0:
                self._error(state, Error.UNDERFLOW)
                return
            entry = self.stacks[flow][depth - 1]
            if entry.digest != state.digest or entry.length != state.length:
                self._error(state, Error.MISMATCH)
            state.current = state.parent
            state.parent = entry.parent
            state.depth = depth - 1
            if state.depth == 0:
                state.root_closed = True
            return

        if depth == 0 and state.root_closed:
            self._error(state, Error.EXTRA_ROOT)
        state.root_seen = True

        following = state.current
        if state.filtered:
            following, accepted = self._lookup(state.current, state.digest, state.length)
            state.match |= accepted

        if depth == STACK_DEPTH:
            self._error(state, Error.DEPTH)
        elif kind == Kind.START:
            self.stacks[flow][depth] = StackEntry(state.digest, state.length, state.parent)
            state.parent = state.current
            state.current = following
            state.depth = depth + 1
        elif depth == 0:
            state.root_closed = True

    def _accepted(self, entry: int, accept_shift: int) -> int:
        accepted = self.accept[entry >> accept_shift & 0x1F]
        if entry >> 29 & 1:
            accepted |= 1 << (entry >> 22 & 0x7F)
        return accepted

    def _lookup(self, current: tuple, digest: int, length: int) -> tuple[tuple, int]:
        number, default = current

        # Dictionary
        symbol = 0
        index = (digest & 0xFF) ^ length
        for way in range(WAYS):
            entry = self.dictionary[way][index]
            if entry is None:
                self.undefined_lookups += 1
            elif entry >> 31 and entry & 0xFF_FFFF == digest >> 8:
                symbol = entry >> 24 & 0x7F
                break

        # Transition, then the default step on a miss
        if symbol:
            index = (number ^ (symbol & 1) << 7 ^ symbol) & 0xFF
            for way in range(WAYS):
                entry = self.transition[way][index]
                if entry is None:
                    self.undefined_lookups += 1
                elif (entry >> 63
                      and entry >> 55 & 0xFF == number
                      and entry >> 48 & 0x7F == symbol):
                    return (entry >> 40 & 0xFF, entry >> 35 & 0x1F), self._accepted(entry, 30)
        step = self.defaults[default]
        return (step & 0xFF, step >> 8 & 0x1F), self._accepted(step, 16)

    # ------------------------------------------------------------------------
    # Message end
    # ------------------------------------------------------------------------
    def _end_message(self, flow: int, state: FlowState):
        if state.lexer != Lex.TEXT:
            self._error(state, Error.OPEN_MARKUP)
        if state.depth != 0:
            self._error(state, Error.OPEN_ELEMENT)
        if not state.root_seen:
            self._error(state, Error.NO_ROOT)

        row = self.flow_context[flow] or 0
        match = 0
        if state.filtered:
            match = state.match & row & self.filter_mask
        tag = row >> 96 & 0xFFFF
        self.verdicts.append(verdict_word(match, flow, state.filtered, state.error, tag))

        self.message_count = (self.message_count + 1) & WORD_MASK
        if state.error != Error.NONE:
            self.error_count = (self.error_count + 1) & WORD_MASK
        state.open = False
