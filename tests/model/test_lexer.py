# ----------------------------------------------------------------------------
# test_lexer.py: byte classes, lexer states and tag-close events
# ----------------------------------------------------------------------------
import random

import pytest

from model.xfp_hash import key_schedule, name_hash
from model.xfp_model import Error, Kind, Model, message_beats, verdict_fields

KEY          = 0x9E37_79B9
KEY1_ADDRESS = 0x0240
CONTROL      = 0x0008
KEY_SELECT   = 1 << 2


def keyed_model():
    model = Model(trace=True)
    for word, power in enumerate(key_schedule(KEY)):
        assert model.write(KEY1_ADDRESS + 4 * word, power)
    assert model.write(CONTROL, KEY_SELECT)
    return model


def check(message, flow=0):
    model = keyed_model()
    model.send(flow, message)
    (verdict,) = model.pop_verdicts()
    return verdict_fields(verdict)["error"], [event[1] for event in model.events]


# ----------------------------------------------------------------------------
# Closes that are not events
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("message, kinds", [
    (b"<a>x > y</a>",                        [Kind.START, Kind.END]),
    (b"<a b=\"1>2\" c='3>4'>t</a>",          [Kind.START, Kind.END]),
    (b"<a><!-- x > y - z --></a>",           [Kind.START, Kind.END]),
    (b"<?pi a > b ?? c?><a/>",               [Kind.EMPTY]),
    (b"<?xml version=\"1.0\"?>\n<a x='1'/>", [Kind.EMPTY]),
    (b"<a-b\t></a-b >",                      [Kind.START, Kind.END]),
    (b"<a b=c d/>",                          [Kind.EMPTY]),
])
def test_greater_than_outside_tags(message, kinds):
    assert check(message) == (Error.NONE, kinds)


# ----------------------------------------------------------------------------
# Syntax and unsupported markup
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("message, error, kinds", [
    (b"<a><></a>",                 Error.SYNTAX,      [Kind.START, Kind.END]),
    (b"<a></></a>",                Error.SYNTAX,      [Kind.START, Kind.END]),
    (b"<a><![CDATA[x]]></a>",      Error.UNSUPPORTED, [Kind.START, Kind.END]),
    (b"<!DOCTYPE a><a/>",          Error.UNSUPPORTED, [Kind.EMPTY]),
    (b"<a><!-x--></a>",            Error.SYNTAX,      [Kind.START, Kind.END]),
    (b"<a><!-- x -- y --></a>",    Error.SYNTAX,      [Kind.START, Kind.END]),
    (b"<a/ >",                     Error.SYNTAX,      []),
    (b"<a b=\"<\"/>",              Error.SYNTAX,      []),
    (b"<a!></a>",                  Error.SYNTAX,      [Kind.END]),
    (b"<a></a x>",                 Error.SYNTAX,      [Kind.START]),
])
def test_refused_markup(message, error, kinds):
    assert check(message) == (error, kinds)


def test_empty_end_name_makes_no_event():
    model = keyed_model()
    model.send(3, b"<a></ ></a>")
    assert verdict_fields(model.pop_verdicts()[0])["error"] == Error.SYNTAX
    assert [event[1] for event in model.events] == [Kind.START, Kind.END]


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("offset", range(16))
def test_name_split_across_beats(offset):
    message = b" " * offset + b"<Envelope><Body/></Envelope>"
    model = keyed_model()
    model.send(7, message)
    (verdict,) = model.pop_verdicts()
    assert verdict_fields(verdict)["error"] == Error.NONE
    digests = [(event[2], event[3]) for event in model.events]
    assert digests == [(name_hash(b"Envelope", KEY), 8),
                       (name_hash(b"Body", KEY), 4),
                       (name_hash(b"Envelope", KEY), 8)]


def test_six_closes_in_one_beat():
    first = b"<r><x/><y/><zzzz"
    second = b"><a><b><c><d><e>"
    rest = b"</e></d></c></b></a></zzzz></r>"
    assert len(first) == len(second) == 16

    model = keyed_model()
    model.beat(1, first, 0xFFFF, False)
    before = len(model.events)
    model.beat(1, second, 0xFFFF, False)
    assert len(model.events) - before == 6
    model.send(1, rest)
    assert verdict_fields(model.pop_verdicts()[0])["error"] == Error.NONE


def test_bytes_not_kept_are_ignored():
    model = keyed_model()
    model.beat(2, b"<a><b/></a>#<<<<", 0x07FF, True)
    assert verdict_fields(model.pop_verdicts()[0])["error"] == Error.NONE


def test_empty_last_beat_closes_message():
    model = keyed_model()
    model.send(2, b"<a><b/></a>" + b" " * 5, empty_last=True)
    (verdict,) = model.pop_verdicts()
    assert verdict_fields(verdict)["error"] == Error.NONE


def test_verdicts_do_not_depend_on_beat_boundaries():
    # Leading text moves every beat boundary, and flows interleave
    generator = random.Random(5)
    pieces = [b"<a>", b"</a>", b"<bb x='>'>", b"</bb>", b"<c/>", b"<!-- - > -->", b"<?p ? >?>",
              b"text", b" ", b">", b"<", b"</", b"/", b"\"", b"<!x>", b"<>", b"</ >", b"="]
    messages = [b"".join(generator.choice(pieces) for _ in range(generator.randint(1, 30)))
                for _ in range(80)]

    reference = keyed_model()
    for message in messages:
        reference.send(0, message)
    expected = [verdict_fields(word)["error"] for word in reference.pop_verdicts()]
    assert len(set(expected)) > 4

    model = keyed_model()
    waiting = list(enumerate(messages))
    carried = {}
    pending = {}
    finished = []
    while waiting or pending:
        idle = [flow for flow in range(16) if flow not in pending]
        if waiting and idle:
            flow = generator.choice(idle)
            index, message = waiting.pop(0)
            carried[flow] = index
            pending[flow] = message_beats(b" " * flow + message)
        flow = generator.choice(sorted(pending))
        data, keep, last = pending[flow].pop(0)
        model.beat(flow, data, keep, last)
        if last:
            finished.append(carried[flow])
            del pending[flow]

    verdicts = [verdict_fields(word) for word in model.pop_verdicts()]
    assert [expected[index] for index in finished] == [fields["error"] for fields in verdicts]
