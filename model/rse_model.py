MASK32 = 0xFFFFFFFF
P = 0x1_0000_008D
QUIET_NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000

BF16 = 0
E4M3 = 1

PORTS = 8
FLITS_PER_CHUNK = 256
ELEMENTS_PER_CHUNK = 2048


# fp32 fields

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero_or_subnormal(x):
    return exponent_of(x) == 0


def make_fp32(sign, biased_exponent, significand):
    return (sign << 31) | (biased_exponent << 23) | (significand & 0x7FFFFF)


def infinity(sign):
    return (sign << 31) | 0x7F800000


def zero(sign):
    return sign << 31


# fp32 addition

def fp32_add(a, b):
    a &= MASK32
    b &= MASK32
    sign_a = sign_of(a)
    sign_b = sign_of(b)

    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_inf(a) and is_inf(b):
        return a if sign_a == sign_b else QUIET_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    # flush subnormal inputs
    zero_a = is_zero_or_subnormal(a)
    zero_b = is_zero_or_subnormal(b)
    if zero_a and zero_b:
        return zero(sign_a & sign_b)
    if zero_a:
        return b
    if zero_b:
        return a

    # exact sum on a common scale of 2^(low - 150)
    exponent_a = exponent_of(a)
    exponent_b = exponent_of(b)
    low = min(exponent_a, exponent_b)
    value_a = (fraction_of(a) | 0x800000) << (exponent_a - low)
    value_b = (fraction_of(b) | 0x800000) << (exponent_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to 24 bits, nearest even
    width = magnitude.bit_length()
    biased = width - 1 + low - 23
    if width > 24:
        shift = width - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            biased += 1
    else:
        significand = magnitude << (24 - width)

    if biased >= 0xFF:
        return infinity(sign)
    if biased <= 0:
        return zero(sign)
    return make_fp32(sign, biased, significand)


def tree_sum(partials, mask):
    c = [partials[p] if (mask >> p) & 1 else NEGATIVE_ZERO for p in range(PORTS)]
    left = fp32_add(fp32_add(c[0], c[1]), fp32_add(c[2], c[3]))
    right = fp32_add(fp32_add(c[4], c[5]), fp32_add(c[6], c[7]))
    return fp32_add(left, right)


# random word

def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def mod_p(x, p=P):
    degree = p.bit_length() - 1
    while x.bit_length() - 1 >= degree:
        x ^= p << (x.bit_length() - 1 - degree)
    return x


def xorshift(y):
    y &= MASK32
    y ^= (y << 13) & MASK32
    y ^= y >> 17
    y ^= (y << 5) & MASK32
    return y


def random_word(index, key):
    multiplicand = (index ^ key) & MASK32
    multiplier = ((key >> 32) | 1) & MASK32
    return xorshift(mod_p(clmul(multiplicand, multiplier)))


# stochastic rounding

def round_bf16(x, r):
    x &= MASK32
    if is_nan(x):
        return 0x7FC0
    if x & 0x7FFFFFFF == 0:
        return x >> 16
    return ((x + (r & 0xFFFF)) & MASK32) >> 16


def round_e4m3(x, r):
    x &= MASK32
    r &= MASK32
    sign = sign_of(x) << 7
    if is_nan(x):
        return 0x7F
    if is_inf(x):
        return sign | 0x7E
    if x & 0x7FFFFFFF == 0:
        return sign

    # an fp32 subnormal is far below the e4m3 range and gives zero
    if exponent_of(x) == 0:
        return sign
    e = exponent_of(x) - 127
    if e > 8:
        return sign | 0x7E
    m = fraction_of(x) | 0x800000

    d = max(0, -6 - e)
    n = m << (12 - d) if d <= 12 else m >> (d - 12)
    q = (n + r) >> 32
    code = ((max(e, -6) + 6) << 3) + q
    return sign | min(code, 0x7E)


def round_result(x, r, result_format):
    return round_e4m3(x, r) if result_format == E4M3 else round_bf16(x, r)


# engine

def store_flits(flits, mask):
    stored = [[] for _ in range(PORTS)]
    errors = 0
    for port in range(PORTS):
        for position, (index, partials) in enumerate(flits[port]):
            if mask == 0 or not (mask >> port) & 1:
                errors |= 1 << port
                continue
            if (index & MASK32) != (8 * position) & MASK32:
                errors |= 1 << port
            stored[port].append(list(partials))
    return stored, errors


def engine_results(key, result_format, mask, flits):
    stored, errors = store_flits(flits, mask)
    present = [port for port in range(PORTS) if (mask >> port) & 1]
    if not present:
        return [], errors
    chunks = min(len(stored[port]) for port in present) // FLITS_PER_CHUNK

    results = []
    for flit in range(chunks * FLITS_PER_CHUNK):
        for k in range(8):
            partials = [stored[port][flit][k] if port in present else NEGATIVE_ZERO
                        for port in range(PORTS)]
            index = 8 * flit + k
            total = tree_sum(partials, mask)
            results.append(round_result(total, random_word(index, key), result_format))
    return results, errors


def pack_beats(results, result_format):
    lanes = 16 if result_format == E4M3 else 8
    width = 8 if result_format == E4M3 else 16
    beats_per_chunk = ELEMENTS_PER_CHUNK // lanes
    beats = []
    for beat in range(len(results) // lanes):
        data = 0
        for lane in range(lanes):
            data |= results[beat * lanes + lane] << (width * lane)
        last = beat % beats_per_chunk == beats_per_chunk - 1
        beats.append((data, (beat * lanes) & MASK32, int(last)))
    return beats


def engine(key, result_format, mask, flits):
    results, errors = engine_results(key, result_format, mask, flits)
    return pack_beats(results, result_format), errors
