# ----------------------------------------------------------------------------
# test_flow.py: key changes, filtering windows and the flow context
# ----------------------------------------------------------------------------
from model.xfp_filters import compile_filters
from model.xfp_hash import key_schedule, name_hash
from model.xfp_model import Error, Model, message_beats, verdict_fields

FIRST_KEY     = 0x7FED_CBA9
SECOND_KEY    = 0x0123_4567
CONTROL       = 0x0008
STATUS        = 0x000C
FLOW_DATA     = 0x0100
FLOW_WRITE    = 0x0120
KEY0          = 0x0200
KEY1          = 0x0240
FILTER_ENABLE = 1 << 0
POWER_REQUEST = 1 << 1
KEY_SELECT    = 1 << 2
OLD_KEY_BUSY  = 1 << 3
FILTERS       = ["/Envelope/Body", "//Signature", "/Envelope/*/Order", "//*"]


def write_key(model, base, key):
    for word, value in enumerate(key_schedule(key)):
        assert model.write(base + 4 * word, value)


def write_context(model, flow, report_mask, tag):
    row = report_mask | tag << 96
    for word in range(8):
        assert model.write(FLOW_DATA + 4 * word, row >> (32 * word) & 0xFFFF_FFFF)
    assert model.write(FLOW_WRITE, flow)


def loaded_model(key=FIRST_KEY, filter_count=64):
    model = Model(filter_count, trace=True)
    write_key(model, KEY1, key)
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT)
    for address, data in compile_filters(FILTERS, key, filter_count).register_writes():
        assert model.write(address, data)
    for flow in range(64):
        write_context(model, flow, (1 << 96) - 1, 0xA500 + flow)
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT | FILTER_ENABLE)
    return model


def only_verdict(model):
    (verdict,) = model.pop_verdicts()
    return verdict_fields(verdict)


SOAP = b"<Envelope><Body><Order/><Signature/></Body></Envelope>"


# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------
def test_key_change_between_messages():
    model = loaded_model()
    open_beats = message_beats(b"<Envelope><Body>" + b" " * 16 + b"</Body></Envelope>")

    # Flow 3 opens under the first key
    model.beat(3, *open_beats[0])
    write_key(model, KEY0, SECOND_KEY)
    assert model.write(CONTROL, POWER_REQUEST)
    assert model.read(STATUS) & OLD_KEY_BUSY
    assert not model.write(KEY1, 1)

    # Flow 8 runs a whole message under the second key meanwhile
    model.send(8, b"<Envelope><Body/></Envelope>")
    second = only_verdict(model)
    assert second["error"] == Error.NONE
    assert second["filtered"] == 0

    for beat in open_beats[1:]:
        model.beat(3, *beat)
    first = only_verdict(model)
    assert first["error"] == Error.NONE
    assert not model.read(STATUS) & OLD_KEY_BUSY
    assert model.write(KEY1, 1)

    digests = {(flow, digest) for flow, _, digest, _ in model.events}
    assert (3, name_hash(b"Envelope", FIRST_KEY)) in digests
    assert (8, name_hash(b"Envelope", SECOND_KEY)) in digests
    assert (8, name_hash(b"Envelope", FIRST_KEY)) not in digests


def test_dictionary_follows_the_message_key():
    # The dictionary holds hashes, so a message under another key misses it
    model = loaded_model()
    model.send(1, SOAP)
    assert only_verdict(model)["match"] == 0b1111

    write_key(model, KEY0, SECOND_KEY)
    assert model.write(CONTROL, POWER_REQUEST | FILTER_ENABLE)
    model.send(1, SOAP)
    assert only_verdict(model)["match"] == 0b1000

    assert model.write(CONTROL, POWER_REQUEST)
    for address, data in compile_filters(FILTERS, SECOND_KEY).register_writes():
        assert model.write(address, data)
    assert model.write(CONTROL, POWER_REQUEST | FILTER_ENABLE)
    model.send(1, SOAP)
    assert only_verdict(model)["match"] == 0b1111


def test_key_change_while_filtering():
    model = loaded_model()
    beats = message_beats(SOAP)
    model.beat(5, *beats[0])

    # Filtering stops, and the second key is written and selected
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT)
    write_key(model, KEY0, SECOND_KEY)
    assert model.write(CONTROL, POWER_REQUEST)
    assert model.read(STATUS) & OLD_KEY_BUSY

    # Well-formedness goes on meanwhile
    model.send(8, SOAP)
    fields = only_verdict(model)
    assert (fields["filtered"], fields["error"]) == (0, Error.NONE)
    model.send(8, b"<Envelope></Body>")
    assert only_verdict(model)["error"] == Error.MISMATCH

    for beat in beats[1:]:
        model.beat(5, *beat)
    fields = only_verdict(model)
    assert (fields["filtered"], fields["error"]) == (0, Error.NONE)
    assert not model.read(STATUS) & OLD_KEY_BUSY

    # The dictionary for the second key, then filtering again
    for address, data in compile_filters(FILTERS, SECOND_KEY).register_writes():
        assert model.write(address, data)
    assert model.write(CONTROL, POWER_REQUEST | FILTER_ENABLE)
    model.send(5, SOAP)
    fields = only_verdict(model)
    assert (fields["filtered"], fields["match"]) == (1, 0b1111)


def test_keys_after_core_reset():
    # Both schedules are zero, so a hash is the name's last byte
    model = Model(trace=True)
    model.core_reset()
    assert model.read(CONTROL) & KEY_SELECT == 0
    assert not model.write(KEY0, 1)
    model.send(0, b"<ab></cb>")
    fields = only_verdict(model)
    assert fields["error"] == Error.NONE
    assert [digest for _, _, digest, _ in model.events] == [ord("b"), ord("b")]

    write_key(model, KEY1, FIRST_KEY)
    assert model.write(CONTROL, KEY_SELECT)
    model.send(0, b"<ab></cb>")
    assert only_verdict(model)["error"] == Error.MISMATCH


# ----------------------------------------------------------------------------
# Filtering window
# ----------------------------------------------------------------------------
def test_enable_in_mid_message_is_unfiltered():
    model = loaded_model()
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT)
    beats = message_beats(SOAP)
    model.beat(4, *beats[0])
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT | FILTER_ENABLE)
    for beat in beats[1:]:
        model.beat(4, *beat)
    fields = only_verdict(model)
    assert (fields["filtered"], fields["match"], fields["error"]) == (0, 0, Error.NONE)

    model.send(4, SOAP)
    fields = only_verdict(model)
    assert (fields["filtered"], fields["match"]) == (1, 0b1111)


def test_enable_dropped_and_restored_in_mid_message():
    # No beat arrives while filtering is off, and the tables change meanwhile
    model = loaded_model()
    beats = message_beats(SOAP)
    for flow in (6, 7):
        model.beat(flow, *beats[0])
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT)
    for address, data in compile_filters(["//Order"], FIRST_KEY).register_writes():
        assert model.write(address, data)
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT | FILTER_ENABLE)

    model.send(9, SOAP)
    fields = only_verdict(model)
    assert (fields["flow"], fields["filtered"], fields["match"]) == (9, 1, 0b1)

    for flow in (6, 7):
        for beat in beats[1:]:
            model.beat(flow, *beat)
    verdicts = [verdict_fields(word) for word in model.pop_verdicts()]
    assert [fields["flow"] for fields in verdicts] == [6, 7]
    for fields in verdicts:
        assert (fields["filtered"], fields["match"], fields["error"]) == (0, 0, Error.NONE)


def test_enable_dropped_without_change_in_mid_message():
    model = loaded_model()
    beats = message_beats(SOAP)
    model.beat(6, *beats[0])
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT)
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT | FILTER_ENABLE)
    for beat in beats[1:]:
        model.beat(6, *beat)
    assert only_verdict(model)["filtered"] == 0


def test_power_down_in_mid_message():
    model = loaded_model()
    beats = message_beats(SOAP)
    model.beat(2, *beats[0])
    assert model.write(CONTROL, KEY_SELECT)
    for beat in beats[1:]:
        model.beat(2, *beat)
    fields = only_verdict(model)
    assert (fields["filtered"], fields["match"], fields["error"]) == (0, 0, Error.NONE)


# ----------------------------------------------------------------------------
# Flow context
# ----------------------------------------------------------------------------
def test_report_mask_and_tag():
    model = loaded_model(filter_count=32)
    write_context(model, 9, 0b0101 | 1 << 40, 0xBEEF)
    model.send(9, SOAP)
    fields = only_verdict(model)
    assert fields["match"] == 0b0101
    assert fields["tag"] == 0xBEEF
    assert fields["flow"] == 9

    write_context(model, 9, 0, 0x0042)
    model.send(9, SOAP)
    fields = only_verdict(model)
    assert (fields["filtered"], fields["match"], fields["tag"]) == (1, 0, 0x0042)


def test_verdict_layout():
    model = loaded_model()
    model.send(63, b"<Envelope><Body></Envelope>")
    (word,) = model.pop_verdicts()
    assert word >> 96 & 0x3F == 63
    assert word >> 102 & 1 == 1
    assert word >> 103 & 1 == 0
    assert word >> 104 & 0xF == Error.MISMATCH
    assert word >> 108 & 0xF == 0
    assert word >> 112 == 0xA500 + 63
    assert word & ((1 << 96) - 1) == 0b1001
