import math

import numpy as np

N = 1024
SAMPLES = 512
POINTS = 256
MASK32 = (1 << 32) - 1
LEVEL1_SHIFT = 24
LEVEL2_SHIFT = 16
KEY_SHIFT = 24
WRITEBACK_SHIFT = 20


def wrap32(x):
    return ((x + (1 << 31)) & MASK32) - (1 << 31)


def to_torus(x):
    return x & MASK32


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BR7 = np.array([bit_reverse(t, 7) for t in range(128)], dtype=np.int64)
BR8 = np.array([bit_reverse(p, 8) for p in range(256)], dtype=np.int64)


# constants

def q130(value):
    return math.floor(value * 2.0 ** 30 + 0.5)


Z1 = (q130(math.cos(math.pi / 1024)), q130(math.sin(math.pi / 1024)))
Z256 = (q130(math.cos(math.pi / 4)), q130(math.sin(math.pi / 4)))


def _table(pairs):
    return np.array(pairs, dtype=np.int64)


R = _table([(q130(math.cos(2 * math.pi * e / 256)), q130(-math.sin(2 * math.pi * e / 256)))
            for e in range(256)])


def twist_table():
    return _table([(q130(math.cos(math.pi * m / 1024)), q130(math.sin(math.pi * m / 1024)))
                   for m in range(256)])


def twiddle_table():
    return _table([(q130(math.cos(2 * math.pi * m / 512)), q130(-math.sin(2 * math.pi * m / 512)))
                   for m in range(256)])


def default_tables():
    return twist_table(), twiddle_table()


def check_factor_table(table):
    # every product below is formed in int64, which holds two 32 x 31 bit products only
    if np.abs(np.asarray(table)).max() > (1 << 30):
        raise ValueError("factor table entry exceeds 2^30 in magnitude")


# complex arithmetic on (re, im) pairs of ints or int64 arrays

def cmul(x, w):
    re = wrap32((x[0] * w[0] - x[1] * w[1] + (1 << 29)) >> 30)
    im = wrap32((x[0] * w[1] + x[1] * w[0] + (1 << 29)) >> 30)
    return re, im


def conj(w):
    return w[0], -w[1]


def half(s):
    return (s + 1) >> 1


def _pair(table):
    table = np.asarray(table, dtype=np.int64)
    return table[..., 0], table[..., 1]


# twist and untwist factors

def twist_factors(tw):
    check_factor_table(tw)
    even = _pair(tw[0::2])
    odd = cmul(even, Z1)
    lane0 = (np.stack((even[0], odd[0]), axis=-1).reshape(256),
             np.stack((even[1], odd[1]), axis=-1).reshape(256))
    lane1 = cmul(lane0, Z256)
    return (np.concatenate((lane0[0], lane1[0])), np.concatenate((lane0[1], lane1[1])))


def twist(d, f):
    re = (d[0] * f[0] - d[1] * f[1] + (1 << 15)) >> 16
    im = (d[0] * f[1] + d[1] * f[0] + (1 << 15)) >> 16
    return re, im


def untwist(y, g):
    re = wrap32((y[0] * g[0] + y[1] * g[1] + (1 << 27)) >> 28)
    im = wrap32((y[1] * g[0] - y[0] * g[1] + (1 << 27)) >> 28)
    return re, im


def output_samples():
    lanes = np.arange(2)[:, None]
    return 2 * BR8[None, :] + lanes


# transform

def _cross(x0, x1, td, inverse):
    check_factor_table(td)
    factor = _pair(td)
    if inverse:
        u = (half(x0[0] + x1[0]), half(x0[1] + x1[1]))
        v = cmul((half(x0[0] - x1[0]), half(x0[1] - x1[1])), conj(factor))
    else:
        u = (wrap32(x0[0] + x1[0]), wrap32(x0[1] + x1[1]))
        v = cmul((wrap32(x0[0] - x1[0]), wrap32(x0[1] - x1[1])), factor)
    return u, v


def _butterfly(a, b, inverse):
    combine = half if inverse else wrap32
    top = (combine(a[0] + b[0]), combine(a[1] + b[1]))
    bottom = (combine(a[0] - b[0]), combine(a[1] - b[1]))
    return top, bottom


# quarter j = 2 k1 + k2 of a block takes twiddle exponent n3 * (k1 + 2 k2)
QUARTER_EXPONENT = np.array([0, 2, 1, 3], dtype=np.int64)


def radix4(y, h, inverse):
    """Both butterfly stages of every block of span 4 h, shaped (..., blocks, 4, h)."""
    re, im = y
    shape = re.shape[:-1] + (POINTS // (4 * h), 4, h)
    re = re.reshape(shape)
    im = im.reshape(shape)

    # first stage, span 2h
    top, bottom = _butterfly((re[..., 0:2, :], im[..., 0:2, :]),
                             (re[..., 2:4, :], im[..., 2:4, :]), inverse)
    bottom_re = bottom[0].copy()
    bottom_im = bottom[1].copy()
    if inverse:
        bottom_re[..., 1, :] = wrap32(-bottom[1][..., 1, :])
        bottom_im[..., 1, :] = bottom[0][..., 1, :]
    else:
        bottom_re[..., 1, :] = bottom[1][..., 1, :]
        bottom_im[..., 1, :] = wrap32(-bottom[0][..., 1, :])
    re = np.concatenate((top[0], bottom_re), axis=-2)
    im = np.concatenate((top[1], bottom_im), axis=-2)

    # second stage, span h
    first, second = _butterfly((re[..., 0::2, :], im[..., 0::2, :]),
                               (re[..., 1::2, :], im[..., 1::2, :]), inverse)
    re = np.stack((first[0], second[0]), axis=-2).reshape(shape)
    im = np.stack((first[1], second[1]), axis=-2).reshape(shape)
    return re, im


def twiddle_factor(h, inverse):
    """Factors of the twiddle after the block of span 4 h, shaped (4, h)."""
    exponent = (64 // h) * QUARTER_EXPONENT[:, None] * np.arange(h)[None, :]
    factor = (R[exponent, 0], R[exponent, 1])
    return conj(factor) if inverse else factor


def _stage_pairs(y, inverse):
    re, im = y
    batch = re.shape[:-1]
    for h in (64, 16, 4, 1):
        re, im = radix4((re, im), h, inverse)
        if h > 1:
            re, im = cmul((re, im), twiddle_factor(h, inverse))
        re = re.reshape(batch + (POINTS,))
        im = im.reshape(batch + (POINTS,))
    return re, im


def transform(x0, x1, td, inverse):
    u, v = _cross(x0, x1, td, inverse)
    return _stage_pairs(u, inverse), _stage_pairs(v, inverse)


def digit_lanes(digits):
    digits = np.asarray(digits, dtype=np.int64)
    lane0 = (digits[..., 0:256], digits[..., 512:768])
    lane1 = (digits[..., 256:512], digits[..., 768:1024])
    return lane0, lane1


def twist_lanes(lanes, tw):
    factor = twist_factors(tw)
    return (twist(lanes[0], (factor[0][:256], factor[1][:256])),
            twist(lanes[1], (factor[0][256:], factor[1][256:])))


def forward_transform(lanes, tw, td):
    x0, x1 = twist_lanes(lanes, tw)
    return transform(x0, x1, td, inverse=False)


def inverse_transform(lanes, td):
    return transform(lanes[0], lanes[1], td, inverse=True)


def stack_lanes(lanes):
    return (np.stack((lanes[0][0], lanes[1][0]), axis=-2),
            np.stack((lanes[0][1], lanes[1][1]), axis=-2))


def split_lanes(values):
    return (values[0][..., 0, :], values[1][..., 0, :]), (values[0][..., 1, :], values[1][..., 1, :])


# MAC and FFT-domain accumulators

def mac(forward, key16):
    x_re, x_im = forward
    k_re, k_im = key16
    acc_re = np.zeros(k_re.shape[1:], dtype=np.int64)
    acc_im = np.zeros(k_re.shape[1:], dtype=np.int64)
    for row in range(4):
        for column in range(2):
            p_re = x_re[row] * k_re[row, column] - x_im[row] * k_im[row, column]
            p_im = x_re[row] * k_im[row, column] + x_im[row] * k_re[row, column]
            acc_re[column] = wrap32(acc_re[column] + ((p_re + (1 << 11)) >> 12))
            acc_im[column] = wrap32(acc_im[column] + ((p_im + (1 << 11)) >> 12))
    return acc_re, acc_im


def inverse_input(fdacc):
    cycle = np.arange(256)
    lane = cycle % 2
    pos0 = BR8[cycle >> 1]
    pos1 = BR8[(cycle >> 1) + 128]
    re, im = fdacc
    lane0 = (re[..., lane, pos0], im[..., lane, pos0])
    lane1 = (re[..., lane, pos1], im[..., lane, pos1])
    return lane0, lane1


def untwist_lanes(y, tw):
    factor = twist_factors(tw)
    samples = output_samples()
    g = (factor[0][samples], factor[1][samples])
    return untwist(stack_lanes(y), g)


def write_back(poly, untwisted):
    poly = np.array(poly, dtype=np.int64)
    samples = output_samples()
    poly[..., samples] = to_torus(poly[..., samples] + (untwisted[0] << WRITEBACK_SHIFT))
    poly[..., samples + 512] = to_torus(poly[..., samples + 512] + (untwisted[1] << WRITEBACK_SHIFT))
    return poly


# accumulator words and rotated read

def poly_to_words(poly):
    return np.asarray(poly, dtype=np.int64).reshape(4, 256).T.copy()


def words_to_poly(words):
    return np.asarray(words, dtype=np.int64).T.reshape(1024).copy()


def rotate_words(words, a):
    words = np.asarray(words, dtype=np.int64)
    u, v = a >> 8, a & 255
    m = np.arange(256)
    source = (m - v) % 256
    turn = u + (m < v)
    out = np.empty_like(words)
    for p in range(4):
        q = p - turn
        wraps = np.where(q < 0, (3 - q) // 4, 0)
        value = words[source, q + 4 * wraps]
        out[:, p] = np.where(wraps % 2 == 1, to_torus(-value), value)
    return out


def rotate(poly, a):
    poly = np.asarray(poly, dtype=np.int64)
    if poly.ndim > 1:
        return np.stack([rotate(p, a) for p in poly])
    return words_to_poly(rotate_words(poly_to_words(poly), a))


# decomposition

def decompose(t):
    t = np.asarray(t, dtype=np.int64)
    u = ((t + (1 << 15)) >> 16) & 0xFFFF
    lo = u & 0xFF
    carry = (lo >= 128).astype(np.int64)
    d2 = lo - 256 * carry
    hi = ((u >> 8) + carry) & 0xFF
    d1 = hi - 256 * (hi >= 128)
    return d1, d2


def digit_word(digits):
    word = 0
    for position, digit in enumerate(digits):
        word |= (int(digit) & 0xFF) << (8 * position)
    return word


def decompose_word(rotated, unrotated):
    t = [wrap32(((rotated >> (32 * p)) & MASK32) - ((unrotated >> (32 * p)) & MASK32)) for p in range(4)]
    d1, d2 = decompose(t)
    return digit_word(d1), digit_word(d2)


def difference(acc, a):
    return wrap32(rotate(acc, a) - acc)


def digit_polynomials(acc, a):
    d1, d2 = decompose(difference(acc, a))
    return np.stack((d1[0], d1[1], d2[0], d2[1]))


# external product, fixed point

def external_product(acc, mask_value, key16, tables, trace=None):
    tw, td = tables
    acc = np.asarray(acc, dtype=np.int64)
    digits = digit_polynomials(acc, mask_value)
    forward = stack_lanes(forward_transform(digit_lanes(digits), tw, td))
    fdacc = mac(forward, key16)
    inverse_in = inverse_input(fdacc)
    inverse_out = inverse_transform(inverse_in, td)
    untwisted = untwist_lanes(inverse_out, tw)
    result = write_back(acc, untwisted)
    if trace is not None:
        trace["difference"] = to_torus(difference(acc, mask_value))
        trace["digits"] = digits
        trace["forward"] = forward
        trace["fdacc"] = fdacc
        trace["inverse_in"] = stack_lanes(inverse_in)
        trace["inverse_out"] = stack_lanes(inverse_out)
        trace["untwisted"] = untwisted
        trace["acc"] = result
    return result


def blind_rotate(acc, masks, keys, steps, tables=None):
    if tables is None:
        tables = default_tables()
    acc = np.asarray(acc, dtype=np.int64)
    for step in range(steps):
        acc = external_product(acc, masks[step], keys[step], tables)
    return acc


# key preparation

def zeta_powers():
    n = np.arange(SAMPLES)
    return np.exp(1j * np.pi * n / N)


def key_spectrum(key_poly):
    k = wrap32(np.asarray(key_poly, dtype=np.int64)).astype(np.float64)
    z = (k[..., :SAMPLES] + 1j * k[..., SAMPLES:]) * zeta_powers()
    return np.fft.fft(z, axis=-1)


def sat16(x):
    return np.clip(x, -(1 << 15), (1 << 15) - 1)


def prepare_key(key_poly):
    spectrum = key_spectrum(key_poly) / 2.0 ** KEY_SHIFT
    frequency = 2 * BR8[None, :] + np.arange(2)[:, None]
    spectrum = spectrum[..., frequency]
    re = sat16(np.floor(spectrum.real + 0.5)).astype(np.int64)
    im = sat16(np.floor(spectrum.imag + 0.5)).astype(np.int64)
    return re, im


def key_words(key16):
    re, im = key16
    words = []
    for row in range(4):
        for p in range(256):
            word = 0
            for lane in range(2):
                for column in range(2):
                    field = 2 * (2 * lane + column)
                    word |= (int(re[row, column, lane, p]) & 0xFFFF) << (16 * field)
                    word |= (int(im[row, column, lane, p]) & 0xFFFF) << (16 * (field + 1))
            words.append(word)
    return words


def key16_from_words(words):
    re = np.zeros((4, 2, 2, 256), dtype=np.int64)
    im = np.zeros((4, 2, 2, 256), dtype=np.int64)
    for index, word in enumerate(words):
        row, p = divmod(index, 256)
        for lane in range(2):
            for column in range(2):
                field = 2 * (2 * lane + column)
                re[row, column, lane, p] = _signed16(word >> (16 * field))
                im[row, column, lane, p] = _signed16(word >> (16 * (field + 1)))
    return re, im


def _signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


# exact arithmetic

def _limbs(x):
    limbs = []
    x = np.asarray(x, dtype=np.int64)
    while np.any((x < -(1 << 15)) | (x >= (1 << 15))):
        limbs.append(x & 0xFFFF)
        x = x >> 16
    limbs.append(x)
    return limbs


def negacyclic_exact(d, k):
    """Exact integer product modulo X^1024 + 1 (no reduction modulo 2^32)."""
    d = np.asarray(d, dtype=np.int64)
    if np.abs(d).max(initial=0) > 256:
        raise ValueError("first factor must be a digit polynomial")
    d_spectrum = np.fft.rfft(d.astype(np.float64), 2 * N, axis=-1)
    total = np.zeros(np.broadcast_shapes(d.shape, np.shape(k)), dtype=np.int64)
    for index, limb in enumerate(_limbs(k)):
        # limb products sum to below 2^34, so a float64 convolution rounds back exactly
        linear = np.fft.irfft(d_spectrum * np.fft.rfft(limb.astype(np.float64), 2 * N, axis=-1),
                              2 * N, axis=-1)
        rounded = np.rint(linear)
        if np.abs(linear - rounded).max() > 0.25:
            raise ArithmeticError("float convolution not exact")
        rounded = rounded.astype(np.int64)
        total += (rounded[..., :N] - rounded[..., N:]) << (16 * index)
    return total


def key_polynomials_from_key16(key16):
    """Real key polynomials whose exact transform is the 16-bit key times 2^24."""
    re, im = key16
    spectrum = np.zeros(re.shape[:-2] + (SAMPLES,), dtype=np.complex128)
    frequency = 2 * BR8[None, :] + np.arange(2)[:, None]
    spectrum[..., frequency] = (re + 1j * im) * 2.0 ** KEY_SHIFT
    z = np.fft.ifft(spectrum, axis=-1) * np.conj(zeta_powers())
    return np.concatenate((z.real, z.imag), axis=-1)


def external_product_exact(acc, mask_value, key_poly, scale_bits=8):
    """The external product with exact negacyclic products.

    Integer key polynomials give the exact torus result. Real key polynomials are scaled by
    2^scale_bits and rounded before the integer product, and the result is returned in float64.
    """
    acc = np.asarray(acc, dtype=np.int64)
    digits = digit_polynomials(acc, mask_value)
    key_poly = np.asarray(key_poly)
    if np.issubdtype(key_poly.dtype, np.integer):
        products = negacyclic_exact(digits[:, None, :], wrap32(key_poly.astype(np.int64)))
        return to_torus(acc + products.sum(axis=0))
    scaled = np.rint(key_poly * 2.0 ** scale_bits).astype(np.int64)
    products = negacyclic_exact(digits[:, None, :], scaled).sum(axis=0)
    return np.mod(acc + products / 2.0 ** scale_bits, 2.0 ** 32)


def torus_error(value, reference):
    """Signed difference of two torus values as a fraction of the torus."""
    diff = np.mod(np.asarray(value, dtype=np.float64) - reference + 2.0 ** 31, 2.0 ** 32) - 2.0 ** 31
    return diff / 2.0 ** 32


# streams

def acc_words(acc):
    words = []
    for poly in acc:
        for m in range(256):
            word = 0
            for p in range(4):
                word |= int(poly[m + 256 * p]) << (32 * p)
            words.append(word)
    return words


def acc_from_words(words):
    acc = np.zeros((2, N), dtype=np.int64)
    for index, word in enumerate(words):
        column, m = divmod(index, 256)
        for p in range(4):
            acc[column, m + 256 * p] = (word >> (32 * p)) & MASK32
    return acc


def mask_words(masks, steps, filler=None):
    words = []
    for w in range((steps + 7) // 8):
        word = 0
        for f in range(8):
            step = 8 * w + f
            if step < steps:
                field = masks[step] & 0x7FF
                if filler is not None:
                    field |= int(filler.integers(0, 32)) << 11
            elif filler is not None:
                field = int(filler.integers(0, 1 << 16))
            else:
                field = 0
            word |= field << (16 * f)
        words.append(word)
    return words


def west_stream(accs, masks, steps, filler=None):
    masks = [mask_words(m, steps, filler) for m in masks]
    words = []
    for q, acc in enumerate(accs):
        words += acc_words(acc)
        words.append(masks[q][0])
    for w in range(1, (steps + 7) // 8):
        for q in range(len(accs)):
            words.append(masks[q][w])
    return words
