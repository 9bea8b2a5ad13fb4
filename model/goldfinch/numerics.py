import math


def round_shift(value, shift):
    if shift > 0:
        value += 1 << (shift - 1)
    return value >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def natural_order(values):
    bits = len(values).bit_length() - 1
    return [values[bit_reverse(k, bits)] for k in range(len(values))]


def recip_mult(sample_i, sample_q, recip_i, recip_q):
    real = saturate(sample_i * recip_i - sample_q * recip_q, 32)
    imag = saturate(sample_i * recip_q + sample_q * recip_i, 32)
    return real, imag


def twiddle(exponent, size, inverse):
    angle = 2.0 * math.pi * exponent / size
    cosine = math.floor(math.cos(angle) * 16384 + 0.5)
    sine = math.floor(math.sin(angle) * 16384 + 0.5)
    return cosine, (sine if inverse else -sine)


def fft_stage(points, stage, inverse, width, shift):
    size = len(points)
    n = size.bit_length() - 1
    half = size >> stage
    result = list(points)

    # butterflies
    for base in range(0, size, 2 * half):
        for j in range(half):
            a_re, a_im = result[base + j]
            b_re, b_im = result[base + j + half]
            result[base + j] = (a_re + b_re, a_im + b_im)
            result[base + j + half] = (a_re - b_re, a_im - b_im)

    # trivial rotation of stage A
    if stage % 2 == 1 and stage < n:
        for base in range(0, size, 2 * half):
            for p in range(half + half // 2, 2 * half):
                re, im = result[base + p]
                result[base + p] = (-im, re) if inverse else (im, -re)

    result = [(saturate(round_shift(re, shift), width),
               saturate(round_shift(im, shift), width)) for re, im in result]

    # twiddles of stage B
    if stage % 2 == 0:
        block = 4 * half
        for index in range(size):
            p = index % block
            exponent = (p % half) * (0, 2, 1, 3)[p // half]
            if exponent == 0:
                continue
            cosine, sine = twiddle(exponent, block, inverse)
            re, im = result[index]
            result[index] = (saturate(round_shift(re * cosine - im * sine, 14), width),
                             saturate(round_shift(re * sine + im * cosine, 14), width))
    return result


def fft_dif(points, inverse, widths, shifts):
    n = len(points).bit_length() - 1
    for stage in range(1, n + 1):
        points = fft_stage(points, stage, inverse, widths[stage - 1], shifts[stage - 1])
    return points


def ifft_shifts(ifft_scale):
    bits = [(ifft_scale >> s) & 1 for s in range(7)]
    return [10 + bits[0]] + bits[1:]


def range_ifft_core(products, ifft_scale):
    return fft_dif(products, True, [23] * 7, ifft_shifts(ifft_scale))


def range_ifft(products, ifft_scale):
    return [(saturate(round_shift(re, 7), 16), saturate(round_shift(im, 7), 16))
            for re, im in range_ifft_core(products, ifft_scale)]


def doppler_fft(points):
    return fft_dif(points, False, [16 + s for s in range(1, 6)], [0] * 5)


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return min(65535, (max(a, b) + (min(a, b) >> 2)) >> 4)
