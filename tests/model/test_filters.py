# ----------------------------------------------------------------------------
# test_filters.py: filter compiler and automaton matches
# ----------------------------------------------------------------------------
import random

import pytest

from model.xfp_filters import (TableOverflow, compile_filters, dictionary_slot,
                               parse_filter, transition_set)
from model.xfp_hash import key_schedule
from model.xfp_model import Model, verdict_fields

KEY           = 0x5A17_C0DE
CONTROL       = 0x0008
FLOW_DATA     = 0x0100
FLOW_WRITE    = 0x0120
KEY1_ADDRESS  = 0x0240
DICTIONARY    = 0x1000
TRANSITION    = 0x2000
ACCEPT        = 0x3000
DEFAULT       = 0x3400
START_STATE   = 0x3480
FILTER_ENABLE = 1 << 0
POWER_REQUEST = 1 << 1
KEY_SELECT    = 1 << 2


def filtering_model(filters, key=KEY, filter_count=64):
    tables = compile_filters(filters, key, filter_count)
    model = Model(filter_count)
    assert model.write(CONTROL, POWER_REQUEST)
    for address, data in tables.register_writes():
        assert model.write(address, data)
    for word, power in enumerate(key_schedule(key)):
        assert model.write(KEY1_ADDRESS + 4 * word, power)
    for word in range(8):
        assert model.write(FLOW_DATA + 4 * word, 0xFFFF_FFFF)
    assert model.write(FLOW_WRITE, 0)
    assert model.write(CONTROL, FILTER_ENABLE | POWER_REQUEST | KEY_SELECT)
    return model, tables


def matches(model, message):
    model.send(0, message)
    (verdict,) = model.pop_verdicts()
    fields = verdict_fields(verdict)
    assert fields["filtered"] == 1
    return fields["match"]


# ----------------------------------------------------------------------------
# Path semantics, written directly from the filter definition
# ----------------------------------------------------------------------------
def selects(steps, path):
    def walk(index, last):
        if index == len(steps):
            return last == len(path) - 1
        step = steps[index]
        positions = range(last + 1, len(path)) if step.descendant else [last + 1]
        return any(position < len(path)
                   and (step.name is None or step.name == path[position])
                   and walk(index + 1, position)
                   for position in positions)
    return walk(0, -1)


def random_document(generator, names, depth=0, path=(), paths=None):
    paths = [] if paths is None else paths
    parts = []
    for _ in range(generator.randint(1, 3) if depth else 1):
        name = generator.choice(names)
        paths.append(path + (name,))
        if depth >= 6 or generator.random() < 0.3:
            parts.append(b"<" + name + b"/>")
        else:
            inner, _ = random_document(generator, names, depth + 1, path + (name,), paths)
            parts.append(b"<" + name + b">" + inner + b"</" + name + b">")
    return b"".join(parts), paths


def random_filter(generator, names):
    steps = []
    for _ in range(generator.randint(1, 4)):
        axis = "//" if generator.random() < 0.35 else "/"
        name = "*" if generator.random() < 0.25 else generator.choice(names).decode()
        steps.append(axis + name)
    return "".join(steps)


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("filters, message, expected", [
    (["/a/b"],      b"<a><b/></a>",                                  0b1),
    (["/a/b"],      b"<a><x><b/></x></a>",                           0b0),
    (["/a/b"],      b"<b/>",                                         0b0),
    (["/a/*/b"],    b"<a><x><y><b/></y></x></a>",                    0b0),
    (["/a/*/b"],    b"<a><x><b/></x></a>",                           0b1),
    (["//a/*/b"],   b"<r><a><x><b/></x></a></r>",                    0b1),
    (["//a/*/b"],   b"<a><b/></a>",                                  0b0),
    (["/a/*"],      b"<a><NotInDictionary/></a>",                    0b1),
    (["/a", "//a"], b"<r><a/></r>",                                  0b10),
    (["/a/b", "/a/c"], b"<a><c></c><b/></a>",                        0b11),
    (["//Signature"],
     b"<Envelope><Body><Invoice><Header><Signature/></Header></Invoice></Body></Envelope>",
     0b1),
])
def test_directed_matches(filters, message, expected):
    model, _ = filtering_model(filters)
    assert matches(model, message) == expected


def test_name_outside_dictionary():
    model, tables = filtering_model(["/a/*"])
    assert "NotInDictionary" not in tables.symbols
    assert matches(model, b"<a><NotInDictionary/></a>") == 1
    assert matches(model, b"<b><NotInDictionary/></b>") == 0


def test_eight_filters_accept_on_one_step():
    filters = ["/Envelope/Body/Order",
               "//Order",
               "/*/*/Order",
               "/Envelope//Order",
               "//Body/Order",
               "//*/Order",
               "/Envelope/*/Order",
               "//Envelope//Order"]
    model, tables = filtering_model(filters)
    index, single = tables.accept_codes[0xFF]
    assert tables.accept_masks[index] | (1 << single if single is not None else 0) == 0xFF
    assert matches(model, b"<Envelope><Body><Order/></Body></Envelope>") == 0xFF
    assert matches(model, b"<Envelope><Head><Order/></Head></Envelope>") == 0b11101110


def fitting_key(filters, filter_count):
    # Eight hash bits pick the dictionary set, so under some keys a hundred
    # names fill a set beyond two ways and software picks another key
    generator = random.Random(filter_count)
    for _ in range(16):
        key = generator.getrandbits(32) | 1
        try:
            compile_filters(filters, key, filter_count)
            return key
        except TableOverflow as error:
            assert "dictionary set" in error.reason
    raise AssertionError("no key fits the dictionary")


def test_one_filter_per_element():
    filters = [f"/Envelope/Body/Op{i}" for i in range(64)]
    model, tables = filtering_model(filters, fitting_key(filters, 64))
    assert not any(tables.accept_masks)
    assert tables.entry_count == 66
    for i in range(64):
        message = f"<Envelope><Body><Op{i}/></Body></Envelope>".encode()
        assert matches(model, message) == 1 << i
    both = b"<Envelope><Body><Op5></Op5><Other/><Op63/></Body></Envelope>"
    assert matches(model, both) == 1 << 5 | 1 << 63
    assert matches(model, b"<Envelope><Head><Op5/></Head></Envelope>") == 0


def test_one_filter_per_element_at_96():
    filters = [f"/Envelope/Body/Op{i}" for i in range(96)]
    model, tables = filtering_model(filters, fitting_key(filters, 96), filter_count=96)
    assert not any(tables.accept_masks)
    assert len(tables.symbols) == 98
    assert tables.entry_count == 98
    for i in range(96):
        message = f"<Envelope><Body><Op{i}/></Body></Envelope>".encode()
        assert matches(model, message) == 1 << i


def test_accept_set_shared_with_one_filter():
    # The step on <a><b/> accepts one filter more than the step on <x><b/>,
    # so it reuses that step's accept set and names the extra filter alone
    model, tables = filtering_model(["//b", "/*/b", "/a/b", "/a"])
    index, single = tables.accept_codes[0b0111]
    assert (tables.accept_masks[index], single) == (0b0011, 2)
    assert tables.accept_codes[0b0011] == (index, None)
    assert tables.accept_codes[0b1000] == (0, 3)
    assert sum(1 for mask in tables.accept_masks if mask) == 1
    assert matches(model, b"<a><b/></a>") == 0b1111
    assert matches(model, b"<x><b/></x>") == 0b0011
    assert matches(model, b"<x><y><b/></y></x>") == 0b0001


def test_sibling_after_pop():
    model, _ = filtering_model(["/a/b/f", "/a/c"])
    assert matches(model, b"<a><b><d></d><e/><f/></b><c/></a>") == 0b11


def test_depth_limit_start_still_looks_up():
    # A start tag refused at depth 32 still closes as an element of the message
    model, _ = filtering_model(["//deep"])
    message = b"<e>" * 32 + b"<deep></deep>" + b"</e>" * 31
    assert matches(model, message) == 1


def test_filters_under_extra_root():
    model, _ = filtering_model(["/b"])
    assert matches(model, b"<a></a><b/>") == 1


def test_cross_check_against_path_semantics():
    generator = random.Random(2024)
    names = [b"a", b"b", b"c", b"d"]
    compared = 0
    for trial in range(80):
        filters = [random_filter(generator, names) for _ in range(generator.randint(1, 16))]
        try:
            model, _ = filtering_model(filters, key=generator.getrandbits(32) | 1)
        except TableOverflow:
            continue
        programs = [parse_filter(text) for text in filters]
        for _ in range(12):
            message, paths = random_document(generator, names + [b"zz"])
            expected = 0
            for index, steps in enumerate(programs):
                if any(selects(steps, path) for path in paths):
                    expected |= 1 << index
            assert matches(model, message) == expected, (filters, message)
            compared += 1
    assert compared > 500


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def test_tables_layout():
    tables = compile_filters(["/a/b", "//c", "/a/*/d"], KEY)
    writes = tables.register_writes()
    assert writes[-1] == (0x3480, tables.start_word)
    addresses = [address for address, _ in writes]
    assert len(addresses) == len(set(addresses))
    for position, (address, _) in enumerate(writes):
        if TRANSITION <= address < 0x3000 and address & 4:
            assert writes[position - 1][0] == address - 4
    for way in range(2):
        for index, entry in enumerate(tables.transition[way]):
            if entry:
                state = entry >> 55 & 0xFF
                symbol = entry >> 48 & 0x7F
                assert 1 <= state <= tables.state_count
                assert index == state ^ ((symbol & 1) << 7 | symbol)
                assert entry & ((1 << 22) - 1) == 0
                if entry >> 29 & 1:
                    assert entry >> 22 & 0x7F < 3
                else:
                    assert entry >> 22 & 0x7F == 0
    sparse = tables.register_writes(complete=False)
    assert len(sparse) < len(writes)


def test_parse_errors():
    for text in ["a/b", "/", "/a//", "/a/<b", "/a b"]:
        with pytest.raises(ValueError):
            parse_filter(text)
    with pytest.raises(ValueError):
        compile_filters(["/a"] * 33, KEY, filter_count=32)
    with pytest.raises(ValueError):
        compile_filters(["/a"], 0)


@pytest.mark.parametrize("filter_count", [32, 96])
def test_filter_count_range(filter_count):
    filters = [None] * (filter_count - 1) + ["//x"]
    model, tables = filtering_model(filters, filter_count=filter_count)
    assert matches(model, b"<r><x/></r>") == 1 << (filter_count - 1)


# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
def colliding_names(key, count=3):
    buckets = {}
    for number in range(100000):
        name = f"n{number}".encode()
        bucket = buckets.setdefault(dictionary_slot(name, key)[0], [])
        bucket.append(name.decode())
        if len(bucket) == count:
            return bucket
    raise AssertionError("no colliding names found")


@pytest.mark.parametrize("filters, filter_count, reason", [
    (["//a" + "/*" * 8],                          64, "live states"),
    ([f"/n{i}/m{i}" for i in range(64)],          96, "symbols"),
    ([f"/a{i // 2}" for i in range(64)],          64, "accept sets"),
    (["/*" * 33],                                 64, "default entries"),
    ([f"/a/b{i}//c//d" for i in range(16)],       64, "default entries"),
])
def test_overflow_rejected(filters, filter_count, reason):
    with pytest.raises(TableOverflow, match=reason):
        compile_filters(filters, KEY, filter_count)


def test_dictionary_ways_rejected():
    names = colliding_names(KEY)
    with pytest.raises(TableOverflow, match="ways"):
        compile_filters([f"/{name}" for name in names], KEY)
    compile_filters([f"/{name}" for name in names[:2]], KEY)


def test_dense_transition_table():
    # Every state carries the seven descendant names, which first fit alone
    # cannot place in two ways
    filters = [f"/a{i}/b{i % 7}" for i in range(48)] + [f"//x{k}" for k in range(7)]
    model, tables = filtering_model(filters)
    assert tables.entry_count > 440
    load = {}
    for way in range(2):
        for index, entry in enumerate(tables.transition[way]):
            if entry:
                state = entry >> 55 & 0xFF
                symbol = entry >> 48 & 0x7F
                assert index == state ^ ((symbol & 1) << 7 | symbol)
                load[state, symbol] = load.get((state, symbol), 0) + 1
    assert sum(load.values()) == tables.entry_count == len(load)
    assert matches(model, b"<a5><x3/><b5/></a5>") == 1 << 5 | 1 << 51
    assert matches(model, b"<a5><b6><x6/></b6></a5>") == 1 << 54


def test_largest_accepted_sets():
    compile_filters(["//a" + "/*" * 4], KEY)
    compile_filters([f"/a/b{i}//c" for i in range(31)], KEY)
    compile_filters([f"/a{i // 2}" for i in range(62)], KEY)
    compile_filters([f"/a{i}" for i in range(64)], KEY)
    compile_filters(["/*" * 31], KEY)


# ----------------------------------------------------------------------------
# Hand-written tables
# ----------------------------------------------------------------------------
def hand_model(filter_count=64):
    model = Model(filter_count)
    for word, power in enumerate(key_schedule(KEY)):
        assert model.write(KEY1_ADDRESS + 4 * word, power)
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT)
    for address, data in compile_filters([], KEY, filter_count).register_writes():
        assert model.write(address, data)
    for word in range(8):
        assert model.write(FLOW_DATA + 4 * word, 0xFFFF_FFFF)
    assert model.write(FLOW_WRITE, 0)
    return model


def write_transition(model, way, index, entry):
    address = TRANSITION | way << 11 | index << 3
    assert model.write(address, entry & 0xFFFF_FFFF)
    assert model.write(address | 4, entry >> 32)


def hand_matches(model, message):
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT | FILTER_ENABLE)
    found = matches(model, message)
    assert model.write(CONTROL, POWER_REQUEST | KEY_SELECT)
    return found


def test_transition_set_and_single_accept():
    state, symbol = 0x35, 0x4B
    index, tag = dictionary_slot(b"a", KEY)
    model = hand_model()
    assert model.write(DICTIONARY | index << 2, 1 << 31 | symbol << 24 | tag)
    assert model.write(ACCEPT | 1 << 4, 1 << 0)
    assert model.write(ACCEPT | 2 << 4, 1 << 3)
    assert model.write(DEFAULT | 1 << 2, 2 << 16 | 1 << 29 | 5 << 22)
    assert model.write(START_STATE, state | 1 << 8)
    entry = (1 << 63 | state << 55 | symbol << 48 | 0x12 << 40
             | 1 << 30 | 1 << 29 | 40 << 22)

    # Set S ^ {Y[0], Y[6:0]} hits, and both accepts reach the match vector
    assert transition_set(state, symbol) == 0xFE
    write_transition(model, 1, 0xFE, entry)
    assert hand_matches(model, b"<a/>") == 1 << 0 | 1 << 40
    assert hand_matches(model, b"<b/>") == 1 << 3 | 1 << 5

    # ACCEPT_FILTER counts only with ACCEPT_ONE
    write_transition(model, 1, 0xFE, entry & ~(1 << 29))
    assert hand_matches(model, b"<a/>") == 1 << 0

    # The former set S ^ {Y, 0} misses and takes the default step
    write_transition(model, 1, 0xFE, 0)
    write_transition(model, 0, (state ^ symbol << 1) & 0xFF, entry)
    assert hand_matches(model, b"<a/>") == 1 << 3 | 1 << 5


def test_single_accept_at_the_filter_count():
    model = hand_model(filter_count=40)
    assert model.write(START_STATE, 1 << 8)
    assert model.write(DEFAULT | 1 << 2, 1 << 29 | 39 << 22)
    assert hand_matches(model, b"<a/>") == 1 << 39
    assert model.write(DEFAULT | 1 << 2, 1 << 29 | 70 << 22)
    assert hand_matches(model, b"<a/>") == 0
