import argparse
import math
import os
import random
import sys

sys.path.insert(0, 'model')

from goldfinch import cfar, numerics, tile  # noqa: E402

WINDOW = 16

# beam, alpha, clear, rank, scale
FRAMES = [
    (5, 3, False, 12, 0x30),
    (40, 2, False, 16, 0x28),
    (5, 1, False, 8, 0x40),
    (5, 3, True, 12, 0x30),
]


def stimulus(seed):
    rng = random.Random(seed)
    clutter = [[(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(32)] for _ in range(64)]
    frames = []
    for f, (beam, _, _, _, _) in enumerate(FRAMES):
        targets = [(rng.randrange(32), rng.randrange(32), rng.randint(2000, 6000)) for _ in range(6)]
        samples = []
        for s in range(32):
            row = []
            for b in range(32):
                if b in (3, 29) and f < 3:
                    value = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
                else:
                    re, im = clutter[beam][b]
                    re += (f * 1500) if b % 5 == 0 else 0
                    for target_bin, doppler, amplitude in targets:
                        if target_bin == b:
                            angle = 2.0 * math.pi * doppler * s / 32
                            re += int(amplitude * math.cos(angle))
                            im += int(amplitude * math.sin(angle))
                    re += rng.randint(-300, 300)
                    im += rng.randint(-300, 300)
                    value = (numerics.saturate(re, 16), numerics.saturate(im, 16))
                row.append(value)
            samples.append(row)
        frames.append(samples)
    return frames


def gap_pattern(rng, s):
    # one burst without gaps, one with a single one-cycle gap after sample 1, the rest random
    if s == 0:
        return [0] * 32
    if s == 1:
        return [1 if n == 2 else 0 for n in range(32)]
    return [rng.choice((0, 0, 0, 0, 1, 1, 2, 3)) if rng.random() < 0.3 else 0 for _ in range(32)]


def generate(directory, seed):
    rng = random.Random(seed + 1)
    frames = stimulus(seed)
    lines = []
    for f, samples in enumerate(frames):
        beam, alpha, clear, _, _ = FRAMES[f]
        for s in range(32):
            gaps = gap_pattern(rng, s)
            for m in range(32):
                for _ in range(gaps[m]):
                    lines.append(0)
                b = numerics.bit_reverse(m, 5)
                re, im = samples[s][b]
                sof = int(s == 0 and m == 0)
                word = (numerics.to_unsigned(re, 16) | (numerics.to_unsigned(im, 16) << 16) | (b << 32)
                        | (s << 37) | (alpha << 42) | (beam << 45) | (int(clear) << 51) | (sof << 52) | (1 << 53))
                lines.append(word)
            lines.extend([0] * rng.randint(96, 110))
    with open(os.path.join(directory, 'stimulus.hex'), 'w') as handle:
        handle.write(''.join('%014x\n' % word for word in lines))
    with open(os.path.join(directory, 'frames.hex'), 'w') as handle:
        for _, _, _, rank, scale in FRAMES:
            handle.write('%04x\n' % ((scale << 5) | rank))
    with open(os.path.join(directory, 'info.txt'), 'w') as handle:
        handle.write('%d %d\n' % (len(lines), len(FRAMES)))


def expected(seed):
    frames = stimulus(seed)
    unit = tile.Tile(0)
    results = []
    for f, samples in enumerate(frames):
        beam, alpha, clear, rank, scale = FRAMES[f]
        filtered = unit.clutter(samples, beam, alpha, clear)
        mag_map = unit.doppler_map(filtered)
        # the bench sends every lane request to this tile, so bank r % 4 holds local bin r >> 2
        full = [[mag_map[d][r >> 2] for r in range(cfar.BINS)] for d in range(cfar.ROWS)]
        found = cfar.cfar_lane(full, 0, rank, scale, WINDOW)
        detections = [cfar.det_data(c, d, level, value) for c, d, level, value in found]
        results.append((filtered, mag_map, detections))
    return results


def read_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                records.append([int(x, 16) for x in fields])
    return records


class Checker:
    def __init__(self, directory, seed):
        self.directory = directory
        self.results = expected(seed)
        self.errors = 0

    def fail(self, message):
        self.errors += 1
        if self.errors <= 20:
            print('FAIL ' + message)

    def records(self, name):
        return read_records(os.path.join(self.directory, name))

    def clutter(self):
        # frame sym bin sof last data
        records = self.records('clutter.txt')
        if len(records) != 1024 * len(self.results):
            self.fail('clutter outputs %d, expected %d' % (len(records), 1024 * len(self.results)))
        for n, (f, s, b, sof, last, data) in enumerate(records):
            if f >= len(self.results):
                self.fail('clutter output for frame %d' % f)
                continue
            if s != n % 1024 // 32 or b != numerics.bit_reverse(n % 32, 5):
                self.fail('clutter order frame %d output %d: sym %d bin %d' % (f, n, s, b))
                continue
            if sof != int(s == 0 and b == 0) or last != int(s == 31 and b == 31):
                self.fail('clutter flags frame %d sym %d bin %d' % (f, s, b))
            re, im = self.results[f][0][s][b]
            want = numerics.to_unsigned(re, 16) | (numerics.to_unsigned(im, 16) << 16)
            if data != want:
                self.fail('clutter frame %d sym %d bin %d: %08x, expected %08x' % (f, s, b, data, want))
        return len(records)

    def transform_input(self):
        # frame tag flush data, bin-major reads then 32 flush cycles
        records = self.records('fft.txt')
        if len(records) != 1056 * len(self.results):
            self.fail('transform inputs %d, expected %d' % (len(records), 1056 * len(self.results)))
        for n, (f, tag, flush, data) in enumerate(records):
            k = n % 1056
            if f >= len(self.results):
                self.fail('transform input for frame %d' % f)
                continue
            if k >= 1024:
                if flush != 1:
                    self.fail('frame %d flush cycle %d without the flush flag' % (f, k - 1024))
                continue
            b, s = k // 32, k % 32
            re, im = self.results[f][0][s][b]
            want = numerics.to_unsigned(re, 16) | (numerics.to_unsigned(im, 16) << 16)
            if flush != 0 or tag != b or data != want:
                self.fail('frame %d bin %d sym %d: tag %d flush %d data %08x, expected %08x' % (
                    f, b, s, tag, flush, data, want))
        return len(records)

    def map(self):
        # frame lane addr data, read through the bank port
        records = self.records('map.txt')
        if len(records) != 1024 * len(self.results):
            self.fail('map reads %d, expected %d' % (len(records), 1024 * len(self.results)))
        for f, lane, addr, data in records:
            if f >= len(self.results):
                self.fail('map read for frame %d' % f)
                continue
            d = 8 * lane + addr % 8
            b = addr // 8
            want = self.results[f][1][d][b]
            if data != want:
                self.fail('map frame %d doppler %d bin %d: %04x, expected %04x' % (f, d, b, data, want))
        return len(records)

    def detections(self):
        # frame det_data
        records = self.records('detections.txt')
        for f in range(len(self.results)):
            got = [record[1] for record in records if record[0] == f]
            want = self.results[f][2]
            if got != want:
                first = next((k for k, (x, y) in enumerate(zip(got, want)) if x != y), min(len(got), len(want)))
                self.fail('frame %d detections: %d received, %d expected, first difference at %d' % (
                    f, len(got), len(want), first))
        return len(records), sum(len(r[2]) for r in self.results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=('generate', 'front', 'tile'))
    parser.add_argument('directory')
    parser.add_argument('--seed', type=int, default=7)
    args = parser.parse_args()
    if args.action == 'generate':
        generate(args.directory, args.seed)
        return 0
    checker = Checker(args.directory, args.seed)
    clutter = checker.clutter()
    if args.action == 'front':
        inputs = checker.transform_input()
        print('clutter outputs %d, transform inputs %d, errors %d' % (clutter, inputs, checker.errors))
    else:
        reads = checker.map()
        received, wanted = checker.detections()
        print('clutter outputs %d, map reads %d, detections %d (expected %d), errors %d' % (
            clutter, reads, received, wanted, checker.errors))
    return 0 if checker.errors == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
