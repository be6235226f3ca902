import random
from fractions import Fraction

import pytest

import gen_cases
from rse_model import (BF16, E4M3, NEGATIVE_ZERO, P, QUIET_NAN, clmul, engine,
                       fp32_add, make_fp32, mod_p, random_word, round_bf16,
                       round_e4m3, tree_sum, xorshift)


# gf(2) polynomials

POLYNOMIAL = (1 << 32) | (1 << 7) | (1 << 3) | (1 << 2) | 1

def degree(f):
    return f.bit_length() - 1


def poly_gcd(f, g):
    while g:
        f, g = g, mod_p(f, g)
    return f


def square_times(f, times, modulus):
    for _ in range(times):
        f = mod_p(clmul(f, f), modulus)
    return f


def prime_factors(n):
    factors = []
    candidate = 2
    while candidate * candidate <= n:
        if n % candidate == 0:
            factors.append(candidate)
            while n % candidate == 0:
                n //= candidate
        candidate += 1
    if n > 1:
        factors.append(n)
    return factors


# p of degree n is irreducible over GF(2) exactly when p divides x^(2^n) - x
# and gcd(x^(2^(n/q)) - x, p) = 1 for every prime q dividing n (Rabin's test).
def irreducible(p):
    n = degree(p)
    if n < 1:
        return False
    x = mod_p(0b10, p)
    for q in prime_factors(n):
        if poly_gcd(square_times(x, n // q, p) ^ x, p) != 1:
            return False
    return square_times(x, n, p) == x


def irreducible_by_trial_division(p):
    n = degree(p)
    if n < 1:
        return False
    for divisor in range(2, 1 << (n // 2 + 1)):
        if mod_p(p, divisor) == 0:
            return False
    return True


def test_p_is_irreducible():
    assert irreducible(P)
    assert P == POLYNOMIAL


def test_reducible_polynomials_are_rejected():
    assert not irreducible(P ^ 1)
    assert not irreducible(0b110001)
    assert not irreducible(clmul(0b111, 0b111))

    # a degree-32 product without a linear factor
    factor_low = next(f for f in range(1 << 16 | 1, 1 << 17, 2) if irreducible(f))
    factor_high = next(f for f in range(factor_low + 2, 1 << 17, 2) if irreducible(f))
    product = clmul(factor_low, factor_high)
    assert degree(product) == 32
    assert product & 1 and bin(product).count("1") % 2 == 1
    assert not irreducible(product)


# counts as in Polynomials over a Field, section 8
def test_irreducible_counts_by_degree():
    expected = [2, 1, 2, 3, 6, 9, 18, 30, 56, 99]
    counts = []
    for n in range(1, 11):
        counts.append(sum(irreducible(f) for f in range(1 << n, 1 << (n + 1))))
    assert counts == expected


def test_irreducible_agrees_with_trial_division():
    for f in range(2, 1 << 10):
        assert irreducible(f) == irreducible_by_trial_division(f), bin(f)


# fp32 adder

def fp32(sign, exponent, fraction=0):
    return make_fp32(sign, exponent + 127, fraction)


ONE = 0x3F800000
MAX = 0x7F7FFFFF
INF = 0x7F800000

HAND_CASES = [
    (ONE, ONE, 0x40000000),
    (ONE, fp32(0, -24), ONE),
    (0x3F800001, fp32(0, -24), 0x3F800002),
    (ONE, fp32(0, -24, 0x400000), 0x3F800001),
    (ONE, fp32(1, -25), ONE),
    (ONE, fp32(1, -24), 0x3F7FFFFF),
    (ONE, 0x3F800001, 0x40000000),
    (ONE, 0x3F800003, 0x40000002),
    (0x3F800001, 0xBF800000, fp32(0, -23)),
    (0xBF800001, ONE, fp32(1, -23)),
    (0x3FFFFFFF, 0xBFFFFFFE, fp32(0, -23)),
    (MAX, MAX, INF),
    (MAX, fp32(0, 103), INF),
    (MAX, 0x72FFFFFF, MAX),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (INF, 0xFF800000, QUIET_NAN),
    (0xFF800000, INF, QUIET_NAN),
    (INF, INF, INF),
    (INF, 0xFF7FFFFF, INF),
    (0xFF800000, MAX, 0xFF800000),
    (0x7F800001, ONE, QUIET_NAN),
    (ONE, 0xFFFFFFFF, QUIET_NAN),
    (0xFFC00000, 0x00000000, QUIET_NAN),
    (0x7FC00001, INF, QUIET_NAN),
    (0x00000001, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x807FFFFF, 0x807FFFFF, 0x80000000),
    (0x007FFFFF, 0x007FFFFF, 0x00000000),
    (0x807FFFFF, ONE, ONE),
    (0x00800001, 0x80800000, 0x00000000),
    (0x80800001, 0x00800000, 0x80000000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x00800000, 0x00800000, 0x01000000),
    (0x01000001, 0x80800001, 0x00800001),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, ONE, ONE),
    (0x80000000, 0xBF800000, 0xBF800000),
    (ONE, 0xBF800000, 0x00000000),
    (0xC2F60000, 0x42F60000, 0x00000000),
    (MAX, 0xFF7FFFFF, 0x00000000),
    (0x00800000, 0x80800000, 0x00000000),
]


@pytest.mark.parametrize("a, b, expected", HAND_CASES)
def test_fp32_add_hand_cases(a, b, expected):
    assert fp32_add(a, b) == expected
    assert fp32_add(b, a) == expected


def random_pair(rng):
    a = rng.getrandbits(32)
    if rng.random() < 0.5:
        return a, rng.getrandbits(32)
    exponent = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-25, 25)))
    return a, make_fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))


def test_fp32_add_commutes():
    rng = random.Random(11)
    for _ in range(20000):
        a, b = random_pair(rng)
        assert fp32_add(a, b) == fp32_add(b, a), (hex(a), hex(b))


def fraction_of_normal(x):
    exponent = ((x >> 23) & 0xFF) - 150
    value = Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** exponent
    return -value if x >> 31 else value


def nearest_even_fp32(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    return sign, exponent, whole


def test_fp32_add_matches_exact_rounding():
    rng = random.Random(12)
    checked = 0
    while checked < 3000:
        a, b = random_pair(rng)
        if not (0 < (a >> 23) & 0xFF < 255 and 0 < (b >> 23) & 0xFF < 255):
            continue
        exact = fraction_of_normal(a) + fraction_of_normal(b)
        if exact == 0:
            continue
        sign, exponent, whole = nearest_even_fp32(exact)
        if not -126 <= exponent <= 127:
            continue
        assert fp32_add(a, b) == make_fp32(sign, exponent + 127, whole), (hex(a), hex(b))
        checked += 1


def test_tree_order_and_absent_contributors():
    big = fp32(0, 24)
    assert tree_sum([big, ONE, ONE, 0, 0, 0, 0, 0], 0xFF) == 0x4B800000
    assert tree_sum([ONE, ONE, big, 0, 0, 0, 0, 0], 0xFF) == 0x4B800001
    assert tree_sum([big, ONE, ONE, 0, 0, 0, 0, 0], 0x06) == 0x40000000
    assert tree_sum([0x80000000] * 8, 0xFF) == 0x80000000
    assert tree_sum([ONE] * 8, 0x00) == NEGATIVE_ZERO
    rng = random.Random(13)
    for _ in range(500):
        values = [rng.getrandbits(32) for _ in range(8)]
        mask = rng.getrandbits(8)
        present = [values[p] if (mask >> p) & 1 else NEGATIVE_ZERO for p in range(8)]
        assert tree_sum(values, mask) == tree_sum(present, 0xFF)


# random word

def gf_multiply(a, b):
    product = 0
    for bit in range(31, -1, -1):
        product <<= 1
        if product >> 32:
            product ^= POLYNOMIAL
        if (b >> bit) & 1:
            product ^= a
    return product


def xorshift_by_bits(y):
    y ^= (y << 13) & 0xFFFFFFFF
    y ^= y >> 17
    y ^= (y << 5) & 0xFFFFFFFF
    return y


def test_xorshift_and_reduction_values():
    assert xorshift(1) == 0x00042021
    assert mod_p(1 << 32) == 0x8D
    assert mod_p(1 << 62) == gf_multiply(1 << 31, 1 << 31)


@pytest.mark.parametrize("key", [0, 0xFFFFFFFFFFFFFFFF, 0x0000000200000000,
                                 0x0123456789ABCDEF, 0xDEADBEEF00000000])
@pytest.mark.parametrize("index", [0, 1, 8, 2047, 2048, 0x12345678, 0xFFFFFFFF])
def test_random_word_two_ways(key, index):
    multiplier = (key >> 32) | 1
    expected = xorshift_by_bits(gf_multiply((index ^ key) & 0xFFFFFFFF, multiplier & 0xFFFFFFFF))
    assert random_word(index, key) == expected


def test_random_word_forces_odd_multiplier():
    for index in (3, 800, 0xABCDEF01):
        assert random_word(index, 0x0000000600000005) == random_word(index, 0x0000000700000005)


def test_random_word_distinct_per_index():
    key = 0x5A5A5A5A00000000
    words = {random_word(index, key) for index in range(0, 40000, 8)}
    assert len(words) == 5000


# bf16 rounding

BF16_CASES = [
    (0x7FC00000, 0x0000, 0x7FC0),
    (0x7F800001, 0xFFFF, 0x7FC0),
    (0xFFFFFFFF, 0x1234, 0x7FC0),
    (INF, 0xFFFF, 0x7F80),
    (0xFF800000, 0xFFFF, 0xFF80),
    (0x00000000, 0xFFFF, 0x0000),
    (0x80000000, 0xFFFF, 0x8000),
    (ONE, 0x0000, 0x3F80),
    (ONE, 0xFFFF, 0x3F80),
    (0x3F800001, 0xFFFF, 0x3F81),
    (0x3F808000, 0x7FFF, 0x3F80),
    (0x3F808000, 0x8000, 0x3F81),
    (0xBF808000, 0x8000, 0xBF81),
    (0x3FFFFFFF, 0x0001, 0x4000),
    (MAX, 0x0000, 0x7F7F),
    (MAX, 0x0001, 0x7F80),
    (0xFF7FFFFF, 0x0001, 0xFF80),
]


@pytest.mark.parametrize("x, r, expected", BF16_CASES)
def test_bf16_rounding_cases(x, r, expected):
    assert round_bf16(x, r) == expected
    assert round_bf16(x, r | 0xABCD0000) == expected


# e4m3 rounding

E4M3_CASES = [
    (0x7FC00000, 0x00000000, 0x7F),
    (0xFFC00001, 0xFFFFFFFF, 0x7F),
    (INF, 0x00000000, 0x7E),
    (0xFF800000, 0xFFFFFFFF, 0xFE),
    (0x00000000, 0xFFFFFFFF, 0x00),
    (0x80000000, 0xFFFFFFFF, 0x80),
    (ONE, 0x00000000, 0x38),
    (ONE, 0xFFFFFFFF, 0x38),
    (0xBF800000, 0x00000000, 0xB8),
    (fp32(0, 8, 0x600000), 0x00000000, 0x7E),
    (fp32(0, 8, 0x600000), 0xFFFFFFFF, 0x7E),
    (fp32(1, 8, 0x600000), 0x00000000, 0xFE),
    (fp32(0, 8, 0x680000), 0x00000000, 0x7E),
    (fp32(0, 8, 0x500000), 0xFFFFFFFF, 0x7D),
    (fp32(0, 8, 0x500001), 0xFFFFFFFF, 0x7E),
    (fp32(0, 8, 0x600001), 0xFFFFFFFF, 0x7E),
    (fp32(0, 8, 0x700000), 0x00000000, 0x7E),
    (fp32(0, 8, 0x500001), 0x00000000, 0x7D),
    (fp32(0, 8), 0x00000000, 0x78),
    (fp32(0, 9), 0x00000000, 0x7E),
    (fp32(1, 100), 0x00000000, 0xFE),
    (MAX, 0x00000000, 0x7E),
    (fp32(0, 0, 0x700000), 0x00000000, 0x3F),
    (fp32(0, 0, 0x7FFFFF), 0xFFFFFFFF, 0x40),
    (fp32(0, 0, 0x700000), 0xFFFFFFFF, 0x3F),
    (fp32(0, -6), 0x00000000, 0x08),
    (fp32(0, -7, 0x7FFFFF), 0x00000000, 0x07),
    (fp32(0, -7, 0x7FFFFF), 0xFFFFFFFF, 0x08),
    (fp32(0, -7), 0x00000000, 0x04),
    (fp32(0, -9), 0x00000000, 0x01),
    (fp32(0, -10), 0x00000000, 0x00),
    (fp32(0, -10), 0x7FFFFFFF, 0x00),
    (fp32(0, -10), 0x80000000, 0x01),
    (fp32(1, -10), 0x00000000, 0x80),
    (fp32(1, -10), 0x80000000, 0x81),
    (fp32(0, -18, 0x7FFFFF), 0xFF000000, 0x00),
    (fp32(0, -18, 0x7FFFFF), 0xFF000001, 0x01),
    (fp32(0, -40), 0xFFFFFFFD, 0x00),
    (fp32(0, -40), 0xFFFFFFFE, 0x01),
    (fp32(1, -126), 0xFFFFFFFF, 0x80),
    (0x00000001, 0xFFFFFFFF, 0x00),
    (0x807FFFFF, 0xFFFFFFFF, 0x80),
]


@pytest.mark.parametrize("x, r, expected", E4M3_CASES)
def test_e4m3_rounding_cases(x, r, expected):
    assert round_e4m3(x, r) == expected


# unbiased rounding

def value_of_fp32(x):
    if (x >> 23) & 0xFF == 0:
        return Fraction(0)
    return fraction_of_normal(x)


def value_of_e4m3(code):
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    if exponent == 0:
        return sign * Fraction(mantissa, 8) * Fraction(2) ** -6
    return sign * Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)


UNBIASED_INPUTS = [0x3F8A3D71, 0xC1234567, fp32(0, -8, 0x2AAAAA), fp32(1, -12, 0x555555),
                   fp32(0, 7, 0x123456), fp32(0, -6, 0x7FFFF0)]


@pytest.mark.parametrize("x", UNBIASED_INPUTS)
def test_bf16_rounding_is_unbiased(x):
    total = sum(int(value_of_fp32(round_bf16(x, r) << 16) * 2 ** 200) for r in range(1 << 16))
    assert Fraction(total, 1 << 16) / 2 ** 200 == value_of_fp32(x)

    rng = random.Random(x)
    samples = 20000
    mean = sum(value_of_fp32(round_bf16(x, rng.getrandbits(32)) << 16)
               for _ in range(samples)) / samples
    step = value_of_fp32(((x >> 16) + 1) << 16) - value_of_fp32((x >> 16) << 16)
    assert abs(mean - value_of_fp32(x)) < abs(step) / 50


@pytest.mark.parametrize("x", UNBIASED_INPUTS)
def test_e4m3_rounding_is_unbiased(x):
    rng = random.Random(x)
    samples = 20000
    mean = sum(value_of_e4m3(round_e4m3(x, rng.getrandbits(32))) for _ in range(samples)) / samples
    low = value_of_e4m3(round_e4m3(x, 0))
    high = value_of_e4m3(round_e4m3(x, 0xFFFFFFFF))
    assert low != high
    assert abs(mean - value_of_fp32(x)) < abs(high - low) / 50


def test_rounding_bias_is_caught():
    x = UNBIASED_INPUTS[0]
    rng = random.Random(1)
    samples = 20000
    truncated = sum(value_of_e4m3(round_e4m3(x, rng.getrandbits(31))) for _ in range(samples)) / samples
    step = value_of_e4m3(round_e4m3(x, 0xFFFFFFFF)) - value_of_e4m3(round_e4m3(x, 0))
    assert abs(truncated - value_of_fp32(x)) > step / 50


# engine

def make_flits(rng, chunks, ports=range(8)):
    flits = [[] for _ in range(8)]
    for port in ports:
        for n in range(chunks * 256):
            partials = [make_fp32(rng.getrandbits(1), rng.randint(120, 130), rng.getrandbits(23))
                        for _ in range(8)]
            flits[port].append((8 * n, partials))
    return flits


def expected_elements(flits, mask, key, result_format, chunks):
    results = []
    for n in range(chunks * 256):
        for k in range(8):
            partials = [flits[p][n][1][k] if flits[p] else 0 for p in range(8)]
            total = tree_sum(partials, mask)
            word = random_word(8 * n + k, key)
            results.append(round_e4m3(total, word) if result_format else round_bf16(total, word))
    return results


def lanes_of(beats, result_format):
    lanes = []
    for data, _, _ in beats:
        if result_format == E4M3:
            lanes += [(data >> (8 * m)) & 0xFF for m in range(16)]
        else:
            lanes += [(data >> (16 * m)) & 0xFFFF for m in range(8)]
    return lanes


@pytest.mark.parametrize("result_format", [BF16, E4M3])
def test_engine_two_chunks(result_format):
    rng = random.Random(21)
    key = 0x0123456789ABCDEF
    flits = make_flits(rng, 2)
    beats, errors = engine(key, result_format, 0xFF, flits)
    lanes = 16 if result_format == E4M3 else 8
    assert errors == 0
    assert len(beats) == 4096 // lanes
    assert [index for _, index, _ in beats] == [lanes * b for b in range(len(beats))]
    last = [b for b, (_, _, flag) in enumerate(beats) if flag]
    assert last == [2048 // lanes - 1, 4096 // lanes - 1]
    assert lanes_of(beats, result_format) == expected_elements(flits, 0xFF, key, result_format, 2)


def test_engine_index_error_keeps_position():
    rng = random.Random(22)
    flits = make_flits(rng, 1)
    clean, clean_errors = engine(7, BF16, 0xFF, flits)
    index, partials = flits[3][5]
    flits[3][5] = (index + 800, partials)
    beats, errors = engine(7, BF16, 0xFF, flits)
    assert clean_errors == 0
    assert errors == 1 << 3
    assert beats == clean


def test_engine_port_outside_mask():
    rng = random.Random(23)
    flits = make_flits(rng, 1, ports=range(4))
    alone, alone_errors = engine(9, E4M3, 0x0F, flits)
    flits[5] = make_flits(rng, 1, ports=[5])[5]
    beats, errors = engine(9, E4M3, 0x0F, flits)
    assert alone_errors == 0
    assert errors == 1 << 5
    assert beats == alone
    assert lanes_of(beats, E4M3) == expected_elements(flits, 0x0F, 9, E4M3, 1)


def test_engine_empty_mask_and_partial_chunk():
    rng = random.Random(24)
    flits = make_flits(rng, 1, ports=[0, 6])
    beats, errors = engine(0, BF16, 0x00, flits)
    assert beats == []
    assert errors == 0x41

    flits = make_flits(rng, 2, ports=[0, 1])
    del flits[1][300:]
    beats, errors = engine(0, BF16, 0x03, flits)
    assert errors == 0
    assert len(beats) == 256


# vector files

@pytest.mark.parametrize("name", ["fp32_add.hex", "tree.hex", "prng.hex", "round.hex"])
def test_vector_file_is_current(name):
    expected = gen_cases.HEADER + "".join(line + "\n" for line in gen_cases.vector_files()[name])
    assert (gen_cases.CASES / name).read_text() == expected
