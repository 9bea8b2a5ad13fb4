from . import numerics

POSITIONS = 64
LOCAL_BINS = 32
SYMBOLS = 32


def clutter_step(sample, background, alpha):
    output = tuple(numerics.saturate(x - b, 16) for x, b in zip(sample, background))
    updated = tuple(b + ((x - b) >> alpha) for x, b in zip(sample, background))
    return output, updated


class Tile:
    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.background = [[(0, 0)] * LOCAL_BINS for _ in range(POSITIONS)]
        self.seen = [False] * POSITIONS

    def clutter(self, samples, beam, alpha, clear):
        if clear:
            self.seen = [False] * POSITIONS
        background = self.background[beam]
        output = []
        for s in range(SYMBOLS):
            row = []
            for b in range(LOCAL_BINS):
                if s == 0 and not self.seen[beam]:
                    background[b] = samples[s][b]
                y, background[b] = clutter_step(samples[s][b], background[b], alpha)
                row.append(y)
            output.append(row)
        self.seen[beam] = True
        return output

    def doppler_map(self, filtered):
        mag_map = [[0] * LOCAL_BINS for _ in range(SYMBOLS)]
        for b in range(LOCAL_BINS):
            column = [filtered[s][b] for s in range(SYMBOLS)]
            for m, (re, im) in enumerate(numerics.doppler_fft(column)):
                mag_map[numerics.bit_reverse(m, 5)][b] = numerics.magnitude(re, im)
        return mag_map

    def process(self, samples, beam, alpha, clear):
        return self.doppler_map(self.clutter(samples, beam, alpha, clear))
