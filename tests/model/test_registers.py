# ----------------------------------------------------------------------------
# test_registers.py: register map, access rules, power and resets
# ----------------------------------------------------------------------------
import pytest

from model.xfp_filters import compile_filters
from model.xfp_hash import key_schedule
from model.xfp_model import Model, Power, verdict_fields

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

TABLE_ADDRESSES = [DICTIONARY, DICTIONARY + 0x7FC, TRANSITION, TRANSITION + 0xFFC,
                   ACCEPT + 0x10, DEFAULT + 4, START_STATE]


def clear_error(model):
    assert model.write(STATUS, ACCESS_ERROR)
    assert not model.read(STATUS) & ACCESS_ERROR


def refused(model, address, data=None):
    clear_error(model)
    if data is None:
        value = model.read(address)
        ok = value == 0
    else:
        ok = not model.write(address, data)
    return ok and bool(model.read(STATUS) & ACCESS_ERROR)


def served(model, address, data=None):
    clear_error(model)
    ok = True if data is None else model.write(address, data)
    if data is None:
        model.read(address)
    return ok and not model.read(STATUS) & ACCESS_ERROR


# ----------------------------------------------------------------------------
# Fixed registers
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("filter_count", [32, 64, 96])
def test_identity(filter_count):
    model = Model(filter_count)
    assert model.read(ID) == 0x5846_5001
    assert model.read(CONFIG) == filter_count | 32 << 8 | 32 << 16
    assert served(model, ID, 0x1234)
    assert model.read(ID) == 0x5846_5001
    assert served(model, MESSAGE_COUNT, 7)
    assert model.read(MESSAGE_COUNT) == 0


@pytest.mark.parametrize("address", [0x0010, 0x001C, 0x0124, 0x01FC, 0x0280, 0x0FFC,
                                     0x1800, 0x3200, 0x3484, 0xFFFC])
def test_unmapped(address):
    model = Model()
    assert refused(model, address)
    assert refused(model, address, 1)


def test_address_low_bits_ignored():
    model = Model()
    assert model.read(ID + 3) == 0x5846_5001
    assert model.write(FLOW_DATA + 6, 0xABCD)
    assert model.read(FLOW_DATA + 4) == 0xABCD


def test_write_only_registers_read_zero():
    model = Model()
    assert model.write(KEY1, 0x1234)
    assert served(model, KEY1) and model.read(KEY1) == 0
    assert served(model, FLOW_WRITE) and model.read(FLOW_WRITE) == 0


# ----------------------------------------------------------------------------
# Power and table access
# ----------------------------------------------------------------------------
def test_tables_refused_unless_on_and_disabled():
    model = Model()
    for address in TABLE_ADDRESSES:
        assert refused(model, address)
        assert refused(model, address, 1)

    assert model.write(CONTROL, POWER_REQUEST)
    assert model.read(STATUS) & 7 == Power.ON
    for address in TABLE_ADDRESSES:
        assert served(model, address, 1)
        assert served(model, address)

    assert model.write(CONTROL, POWER_REQUEST | FILTER_ENABLE)
    for address in TABLE_ADDRESSES:
        assert refused(model, address)
        assert refused(model, address, 1)


def test_enable_refused_while_off():
    model = Model()
    assert refused(model, CONTROL, FILTER_ENABLE | POWER_REQUEST)
    assert model.read(CONTROL) == 0
    assert model.read(STATUS) & 7 == Power.OFF
    assert model.write(CONTROL, POWER_REQUEST)
    assert model.write(CONTROL, POWER_REQUEST | FILTER_ENABLE | KEY_SELECT)
    assert model.read(CONTROL) == POWER_REQUEST | FILTER_ENABLE | KEY_SELECT


def test_power_down_clears_enable_and_tables():
    model = Model()
    assert model.write(CONTROL, POWER_REQUEST)
    tables = compile_filters(["/a/b", "//c"], 0x1357_9BDF)
    for address, data in tables.register_writes():
        assert model.write(address, data)
    assert model.read(START_STATE) == tables.start_word
    assert model.read(ACCEPT + 0x10) == tables.accept_masks[1] & 0xFFFF_FFFF
    assert model.defined(DICTIONARY)

    assert model.write(CONTROL, POWER_REQUEST | FILTER_ENABLE)
    assert model.write(CONTROL, FILTER_ENABLE)
    assert model.read(CONTROL) == 0
    assert model.read(STATUS) & 7 == Power.OFF

    assert model.write(CONTROL, POWER_REQUEST)
    assert model.read(START_STATE) == 0
    assert model.read(ACCEPT + 0x10) == 0
    assert model.read(DEFAULT + 4) == 0
    assert not model.defined(DICTIONARY)
    assert not model.defined(TRANSITION + 4)


def test_table_fields():
    model = Model(filter_count=40)
    assert model.write(CONTROL, POWER_REQUEST)

    # Transition low word waits for the high word
    assert model.write(TRANSITION + 0x808, 0x1111_1111)
    assert model.read(TRANSITION + 0x808) == 0
    assert model.write(TRANSITION + 0x80C, 0x8222_2222)
    assert model.read(TRANSITION + 0x808) == 0x1111_1111
    assert model.read(TRANSITION + 0x80C) == 0x8222_2222

    # Accept words beyond the filter count, word 3 and set 0
    for word in range(4):
        assert model.write(ACCEPT + 0x20 + 4 * word, 0xFFFF_FFFF)
        assert model.write(ACCEPT + 4 * word, 0xFFFF_FFFF)
    assert [model.read(ACCEPT + 0x20 + 4 * word) for word in range(4)] == [
        0xFFFF_FFFF, 0xFF, 0, 0]
    assert [model.read(ACCEPT + 4 * word) for word in range(4)] == [0, 0, 0, 0]

    # Default entry 0 is fixed, others keep only their fields
    assert model.write(DEFAULT, 0xFFFF_FFFF)
    assert model.write(DEFAULT + 4, 0xFFFF_FFFF)
    assert model.read(DEFAULT) == 0
    assert model.read(DEFAULT + 4) == 0x3FDF_1FFF
    assert model.write(START_STATE, 0xFFFF_FFFF)
    assert model.read(START_STATE) == 0x1FFF
    assert model.write(DICTIONARY + 0x404, 0xDEAD_BEEF)
    assert model.read(DICTIONARY + 0x404) == 0xDEAD_BEEF
    assert model.read(DICTIONARY + 0x004) == 0


# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------
def test_key_write_rules():
    model = Model()
    assert refused(model, KEY0, 1)
    assert served(model, KEY1 + 0x3C, 1)

    assert model.write(CONTROL, KEY_SELECT)
    assert refused(model, KEY1, 1)
    assert served(model, KEY0, 1)

    # An open message on key 1 makes it busy once key 0 is selected
    model.beat(5, b"<a>".ljust(16), 0xFFFF, False)
    assert model.write(CONTROL, 0)
    assert model.read(STATUS) & OLD_KEY_BUSY
    assert refused(model, KEY1, 1)
    model.beat(5, b"</a>".ljust(16), 0xF, True)
    assert not model.read(STATUS) & OLD_KEY_BUSY
    assert served(model, KEY1, 1)


# ----------------------------------------------------------------------------
# Flow context and core reset
# ----------------------------------------------------------------------------
def test_flow_data_and_core_reset():
    model = Model()
    for word, value in enumerate(key_schedule(0x2468_ACE1)):
        assert model.write(KEY1 + 4 * word, value)
    assert model.write(CONTROL, KEY_SELECT | POWER_REQUEST)
    for word in range(8):
        assert model.write(FLOW_DATA + 4 * word, 0x1000_0000 * word + 0x0BEE)
    assert model.write(FLOW_WRITE, 0x7C)
    assert [model.read(FLOW_DATA + 4 * word) for word in range(8)] == [
        0x1000_0000 * word + 0x0BEE for word in range(8)]

    model.send(60, b"<a></b>")
    model.beat(61, b"<a><b>".ljust(16), 0xFFFF, False)
    assert model.read(ERROR_COUNT) == 1
    assert model.read(MESSAGE_COUNT) == 1
    assert model.read(STATUS) & ACCESS_ERROR == 0
    model.read(0x0010)

    model.core_reset()
    assert model.verdicts == []
    assert model.read(CONTROL) == 0
    assert model.read(STATUS) == Power.OFF
    assert model.read(MESSAGE_COUNT) == 0
    assert model.read(ERROR_COUNT) == 0
    assert model.keys == [[0] * 16, [0] * 16]

    # The open message was dropped, and the flow context survives
    model.send(61, b"</b></a>")
    (verdict,) = model.pop_verdicts()
    fields = verdict_fields(verdict)
    assert fields["error"] == 3
    assert fields["flow"] == 61
    model.send(60, b"<a/>")
    assert verdict_fields(model.pop_verdicts()[0])["tag"] == 0x0BEE
