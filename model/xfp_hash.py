# ----------------------------------------------------------------------------
# xfp_hash.py: keyed name hash over GF(2^32)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------
POLYNOMIAL      = 0xAF
WORD_MASK       = 0xFFFF_FFFF
SCHEDULE_LENGTH = 16


def gf_multiply(a: int, b: int) -> int:
    a &= WORD_MASK
    b &= WORD_MASK
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> 32:
            a = (a & WORD_MASK) ^ POLYNOMIAL
    return product


def gf_power(a: int, exponent: int) -> int:
    result = 1
    base = a & WORD_MASK
    while exponent:
        if exponent & 1:
            result = gf_multiply(result, base)
        base = gf_multiply(base, base)
        exponent >>= 1
    return result


# ----------------------------------------------------------------------------
# Key schedule and hash
# ----------------------------------------------------------------------------
def key_schedule(key: int) -> list[int]:
    if not key & WORD_MASK:
        raise ValueError("the hash key must not be zero")
    powers = []
    power = 1
    for _ in range(SCHEDULE_LENGTH):
        power = gf_multiply(power, key)
        powers.append(power)
    return powers


def name_hash(name: bytes, key: int) -> int:
    digest = 0
    for byte in name:
        digest = gf_multiply(digest, key) ^ byte
    return digest
