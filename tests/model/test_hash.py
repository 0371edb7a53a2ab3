# ----------------------------------------------------------------------------
# test_hash.py: name hash, key schedule and package constants
# ----------------------------------------------------------------------------
import random
import re
from pathlib import Path

import pytest

from model.xfp_hash import POLYNOMIAL, gf_multiply, gf_power, key_schedule, name_hash
from model.xfp_model import Error, Kind, Lex, Power

FULL_POLYNOMIAL = 1 << 32 | 0b1010_1111
PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "xfp_pkg.sv"


# ----------------------------------------------------------------------------
# Reference arithmetic on whole polynomials
# ----------------------------------------------------------------------------
def carryless_product(a, b):
    product = 0
    for bit in range(b.bit_length()):
        if b >> bit & 1:
            product ^= a << bit
    return product


def reduce(value):
    for bit in range(value.bit_length() - 1, 31, -1):
        if value >> bit & 1:
            value ^= FULL_POLYNOMIAL << (bit - 32)
    return value


def reference_hash(name, key):
    digest = 0
    for byte in name:
        digest = reduce(carryless_product(digest, key)) ^ byte
    return digest


def folded_hash(name, schedule, lanes=16):
    # Segments of up to one beat, as the tokenizer folds them
    digest = 0
    for offset in range(0, len(name), lanes):
        segment = name[offset:offset + lanes]
        folded = gf_multiply(digest, schedule[len(segment) - 1])
        for position, byte in enumerate(segment):
            power = len(segment) - 1 - position
            folded ^= gf_multiply(byte, schedule[power - 1]) if power else byte
        digest = folded
    return digest


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def test_polynomial_is_low_bits():
    assert POLYNOMIAL == 0xAF
    assert FULL_POLYNOMIAL == (1 << 32) | (1 << 7) | (1 << 5) | (1 << 3) | (1 << 2) | 2 | 1


def test_multiply_against_reference():
    generator = random.Random(11)
    for _ in range(500):
        a = generator.getrandbits(32)
        b = generator.getrandbits(32)
        assert gf_multiply(a, b) == reduce(carryless_product(a, b))
    assert gf_multiply(1 << 31, 2) == POLYNOMIAL


def test_hash_against_horner_reference():
    generator = random.Random(12)
    for _ in range(200):
        key = generator.getrandbits(32) | 1
        name = bytes(generator.getrandbits(8) for _ in range(generator.randint(1, 40)))
        assert name_hash(name, key) == reference_hash(name, key)


def test_key_schedule_powers():
    generator = random.Random(13)
    for _ in range(20):
        key = generator.getrandbits(32) or 1
        schedule = key_schedule(key)
        assert len(schedule) == 16
        assert schedule[0] == key
        for index, word in enumerate(schedule):
            assert word == gf_power(key, index + 1)
    with pytest.raises(ValueError):
        key_schedule(0)


def test_beat_folding_matches_horner():
    generator = random.Random(14)
    for _ in range(100):
        key = generator.getrandbits(32) or 1
        name = bytes(generator.getrandbits(8) for _ in range(generator.randint(1, 70)))
        assert folded_hash(name, key_schedule(key)) == name_hash(name, key)


def test_equal_length_collisions_change_with_key():
    # Two-byte names collide where d0 K + d1 = 0, so K = d1 / d0
    def inverse(value):
        return gf_power(value, (1 << 32) - 2)

    first = (b"ab", b"cd")
    second = (b"xy", b"pq")
    key_first = gf_multiply(first[0][1] ^ first[1][1], inverse(first[0][0] ^ first[1][0]))
    key_second = gf_multiply(second[0][1] ^ second[1][1],
                             inverse(second[0][0] ^ second[1][0]))
    assert key_first != key_second

    assert name_hash(first[0], key_first) == name_hash(first[1], key_first)
    assert name_hash(first[0], key_second) != name_hash(first[1], key_second)
    assert name_hash(second[0], key_second) == name_hash(second[1], key_second)
    assert name_hash(second[0], key_first) != name_hash(second[1], key_first)


@pytest.mark.skipif(not PACKAGE.exists(), reason="package source not present")
def test_codes_agree_with_package():
    text = PACKAGE.read_text()
    values = {}
    pattern = r"localparam\s+[^;]*?\b(\w+)\s*=\s*\d+'([dh])([0-9A-Fa-f_]+)\s*;"
    for name, base, digits in re.findall(pattern, text):
        values[name] = int(digits.replace("_", ""), 16 if base == "h" else 10)
    assert values["HASH_POLYNOMIAL"] == POLYNOMIAL
    for error in Error:
        assert values[f"ERROR_{error.name}"] == error
    for state in Lex:
        assert values[f"LEX_{state.name}"] == state
    for kind in Kind:
        assert values[f"KIND_{kind.name}"] == kind
    for state in Power:
        assert values[f"POWER_{state.name}"] == state
