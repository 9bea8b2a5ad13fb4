from . import numerics

SYMBOLS = 32
SUBCARRIERS = 128


def unpack_input(word):
    return tuple(numerics.to_signed(word >> (16 * k), 16) for k in range(4))


def pack_input(sample_i, sample_q, recip_i, recip_q):
    word = 0
    for k, value in enumerate((sample_i, sample_q, recip_i, recip_q)):
        word |= numerics.to_unsigned(value, 16) << (16 * k)
    return word


def range_symbol(inputs, ifft_scale):
    products = [numerics.recip_mult(*item) for item in inputs]
    return numerics.range_ifft(products, ifft_scale)


def range_stream(inputs, ifft_scale):
    stream = []
    for s in range(SYMBOLS):
        outputs = range_symbol(inputs[s * SUBCARRIERS:(s + 1) * SUBCARRIERS], ifft_scale)
        for m, (re, im) in enumerate(outputs):
            stream.append((numerics.bit_reverse(m, 7), s, re, im))
    return stream


def range_frame(inputs, ifft_scale):
    frame = []
    for s in range(SYMBOLS):
        outputs = range_symbol(inputs[s * SUBCARRIERS:(s + 1) * SUBCARRIERS], ifft_scale)
        frame.append(numerics.natural_order(outputs))
    return frame
