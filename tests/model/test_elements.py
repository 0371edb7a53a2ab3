# ----------------------------------------------------------------------------
# test_elements.py: tag stack rules, error priority and message ends
# ----------------------------------------------------------------------------
import pytest

from model.xfp_hash import key_schedule
from model.xfp_model import Error, Model, verdict_fields

KEY             = 0x0BAD_F00D
KEY1_ADDRESS    = 0x0240
CONTROL         = 0x0008
MESSAGE_COUNT   = 0x0014
ERROR_COUNT     = 0x0018
KEY_SELECT      = 1 << 2


def keyed_model():
    model = Model()
    for word, power in enumerate(key_schedule(KEY)):
        assert model.write(KEY1_ADDRESS + 4 * word, power)
    assert model.write(CONTROL, KEY_SELECT)
    return model


def error_of(message):
    model = keyed_model()
    model.send(0, message)
    (verdict,) = model.pop_verdicts()
    fields = verdict_fields(verdict)
    assert fields["well_formed"] == (fields["error"] == Error.NONE)
    return fields["error"]


def nested(levels, inner=b""):
    return b"<e>" * levels + inner + b"</e>" * levels


# ----------------------------------------------------------------------------
# Single rules
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("message, error", [
    (b"<a><b/></a>",               Error.NONE),
    (b"<a></b>",                   Error.MISMATCH),
    (b"<a></a\x00>",               Error.MISMATCH),
    (b"</a>",                      Error.UNDERFLOW),
    (b"<a/></a>",                  Error.UNDERFLOW),
    (b"<a/><b/>",                  Error.EXTRA_ROOT),
    (b"<a></a><b></b>",            Error.EXTRA_ROOT),
    (b"<a/>text<!-- c --><?p?>",   Error.NONE),
    (b"hello",                     Error.NO_ROOT),
    (b"",                          Error.NO_ROOT),
    (b"<!-- only a comment -->",   Error.NO_ROOT),
    (b"<a/><b",                    Error.OPEN_MARKUP),
    (b"<a/><!-- x",                Error.OPEN_MARKUP),
    (b"<a><b></b>",                Error.OPEN_ELEMENT),
    (b"<a>",                       Error.OPEN_ELEMENT),
])
def test_element_rules(message, error):
    assert error_of(message) == error


def test_hash_equal_length_differs():
    # With H = 0 before the last byte, "\0a" and "a" share the hash
    assert error_of(b"<\x00a></a>") == Error.MISMATCH


def test_depth_limit():
    assert error_of(nested(32)) == Error.NONE
    assert error_of(nested(32, b"<x></x>")) == Error.DEPTH
    assert error_of(nested(32, b"<x/>")) == Error.DEPTH
    assert error_of(nested(31, b"<x/>")) == Error.NONE


def test_depth_stays_at_limit():
    model = keyed_model()
    model.beat(4, b"<e>" * 5 + b" ", 0xFFFF, False)
    for _ in range(5):
        model.beat(4, b"<e><e><e><e><e> ", 0xFFFF, False)
    assert model.flows[4].depth == 30
    model.beat(4, b"<e><e><e><x><y/>", 0xFFFF, False)
    assert model.flows[4].depth == 32
    assert model.flows[4].error == Error.DEPTH

    # The refused start tag was not pushed, so its end tag pops level 32
    model.send(4, b"</e>" * 32)
    (verdict,) = model.pop_verdicts()
    assert verdict_fields(verdict)["error"] == Error.DEPTH
    assert model.flows[4].depth == 0


# ----------------------------------------------------------------------------
# First error wins
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("message, error", [
    (b"<a></b><",                  Error.MISMATCH),
    (b"</x><a></b>",               Error.UNDERFLOW),
    (b"<a/><b/></c>",              Error.EXTRA_ROOT),
    (b"<a><></b>",                 Error.SYNTAX),
    (b"<a><!DOCTYPE><></a>",       Error.UNSUPPORTED),
    (b"<a><b",                     Error.OPEN_MARKUP),
    (b"<a><!--",                   Error.OPEN_MARKUP),
    (b"<a>",                       Error.OPEN_ELEMENT),
    (b"<>",                        Error.SYNTAX),
    (b"<",                         Error.OPEN_MARKUP),
])
def test_error_priority(message, error):
    assert error_of(message) == error


def test_counters_and_order_across_flows():
    model = keyed_model()
    first = b"<Envelope><Body><Order id='7'/></Body></Envelope>"
    second = b"<a><b></a>"
    first_beats = [first[i:i + 16] for i in range(0, len(first), 16)]

    model.beat(9, first_beats[0], 0xFFFF, False)
    model.beat(2, second.ljust(16), 0xFFFF, False)
    model.beat(9, first_beats[1], 0xFFFF, False)
    model.beat(2, bytes(16), 0, True)
    model.beat(9, first_beats[2], 0xFFFF, False)
    model.beat(9, first_beats[3].ljust(16, b"\0"), (1 << len(first_beats[3])) - 1, True)

    verdicts = [verdict_fields(word) for word in model.pop_verdicts()]
    assert [(fields["flow"], fields["error"]) for fields in verdicts] == [
        (2, Error.MISMATCH), (9, Error.NONE)]
    assert model.read(MESSAGE_COUNT) == 2
    assert model.read(ERROR_COUNT) == 1
