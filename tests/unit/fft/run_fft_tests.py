#!/usr/bin/env python3
import argparse
import cmath
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from goldfinch import numerics  # noqa: E402
from goldfinch import xform  # noqa: E402

COMMON = sorted((ROOT / "rtl" / "common").glob("*.sv")) + sorted((ROOT / "sim").glob("*.sv"))
XFORM = [ROOT / "rtl" / "xform" / name for name in
         ("recip_mult.sv", "range_fft.sv", "ingress_skid.sv", "range_xform.sv")]
DOPPLER = [ROOT / "rtl" / "tile" / "doppler_fft.sv"]

SOURCES = {
    "recip_mult": XFORM,
    "range_fft": XFORM,
    "doppler_fft": DOPPLER,
    "range_xform": XFORM,
}


class TestError(Exception):
    pass


def hex_word(value, width):
    return format(numerics.to_unsigned(value, width), "x")


def build_and_run(name, build_dir, stimulus_lines):
    if shutil.which("verilator") is None:
        raise TestError("verilator not found")
    work = build_dir / name
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.txt"
    result = work / "result.txt"
    stimulus.write_text("\n".join(stimulus_lines) + "\n")
    if result.exists():
        result.unlink()
    top = "tb_" + name
    command = ["verilator", "--binary", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(work / "obj"), "-o", top]
    command += [str(path) for path in COMMON + SOURCES[name]] + [str(HERE / (top + ".sv"))]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        raise TestError("build failed:\n" + build.stdout[-3000:] + build.stderr[-3000:])
    run = subprocess.run([str(work / "obj" / top), "+stimulus=" + str(stimulus), "+result=" + str(result)],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not result.exists():
        raise TestError("simulation failed:\n" + run.stdout[-3000:] + run.stderr[-3000:])
    return result.read_text().split("\n")


def compare(name, got, expected):
    errors = 0
    for index, (have, want) in enumerate(zip(got, expected)):
        if have != want:
            if errors < 10:
                print(f"  {name}: item {index}: got {have}, expected {want}")
            errors += 1
    if len(got) != len(expected):
        print(f"  {name}: {len(got)} items, expected {len(expected)}")
        errors += 1
    return errors


# stimulus helpers

def random_complex(rng, bits, count):
    limit = 1 << (bits - 1)
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(count)]


def tone(count, points, amplitude, bins, limit):
    values = []
    for n in range(count):
        total = sum(amplitude * cmath.exp(2j * cmath.pi * k * n / points) for k in bins)
        re = max(-limit, min(limit - 1, int(round(total.real))))
        im = max(-limit, min(limit - 1, int(round(total.imag))))
        values.append((re, im))
    return values


# recip_mult

def test_recip_mult(rng, build_dir):
    corners = [-32768, -32767, -1, 0, 1, 32767]
    words = []
    for k in range(3000):
        if k < 6 ** 4:
            values = tuple(corners[(k // 6 ** i) % 6] for i in range(4))
        else:
            values = tuple(rng.randrange(-32768, 32768) for _ in range(4))
        words.append(values)
    lines = []
    for values in words:
        while rng.random() < 0.2:
            lines.append("0 0")
        lines.append("1 " + format(xform.pack_input(*values), "x"))
    got = [line for line in build_and_run("recip_mult", build_dir, lines) if line]
    expected = []
    for values in words:
        re, im = numerics.recip_mult(*values)
        expected.append(hex_word(re, 32).zfill(8) + " " + hex_word(im, 32).zfill(8))
    return compare("recip_mult", got, expected)


# doppler_fft

def doppler_frames(rng):
    frames = []
    kinds = ["random", "tones", "corners", "random_small"]
    for kind in kinds:
        vectors = []
        for b in range(32):
            if kind == "random":
                vector = random_complex(rng, 16, 32)
            elif kind == "tones":
                bins = [rng.randrange(32) for _ in range(rng.choice((1, 2)))]
                vector = tone(32, 32, 32767 / len(bins), bins, 32768)
            elif kind == "corners":
                pattern = b % 4
                if pattern == 0:
                    vector = [(-32768, -32768)] * 32
                elif pattern == 1:
                    vector = [(-32768, 32767) if n % 2 else (32767, -32768) for n in range(32)]
                elif pattern == 2:
                    vector = [((-32768, -32768) if (n // 4) % 2 else (32767, 32767)) for n in range(32)]
                else:
                    vector = tone(32, 32, 40000, [b % 32], 32768)
            else:
                vector = random_complex(rng, 6, 32)
            vectors.append(vector)
        frames.append(vectors)
    return frames


def test_doppler_fft(rng, build_dir):
    frames = doppler_frames(rng)
    lines = []
    expected = []
    for f, vectors in enumerate(frames):
        gap = 0.0 if f == 0 else 0.15
        for b, vector in enumerate(vectors):
            for re, im in vector:
                while rng.random() < gap:
                    lines.append("0 0 0 0")
                word = (numerics.to_unsigned(im, 16) << 16) | numerics.to_unsigned(re, 16)
                lines.append(f"1 0 {b:x} {word:x}")
            outputs = numerics.doppler_fft(list(vector))
            for m, (re, im) in enumerate(outputs):
                data = (numerics.to_unsigned(im, 21) << 21) | numerics.to_unsigned(re, 21)
                expected.append(f"{b:02x} {numerics.bit_reverse(m, 5):02x} {data:011x}")
        for _ in range(32):
            while rng.random() < gap:
                lines.append("0 0 0 0")
            lines.append(f"1 1 {rng.randrange(32):x} {rng.getrandbits(32):x}")
        for _ in range(rng.choice((0, 3, 80))):
            lines.append("0 0 0 0")
    result = [line for line in build_and_run("doppler_fft", build_dir, lines) if line]
    summary = result.pop() if result and result[-1].startswith("cycles") else ""
    errors = compare("doppler_fft", result, expected)
    fields = summary.split()
    if len(fields) != 4:
        print("  doppler_fft: no clock summary")
        return errors + 1
    cycles = int(fields[1])
    gated = int(fields[3])
    print(f"  doppler_fft: {gated} gated clock edges in {cycles} cycles")
    if not 0 < gated < cycles - 100:
        print("  doppler_fft: the clock was not gated while idle")
        errors += 1
    return errors


# range_fft

def range_frames(rng):
    frames = []
    frames.append(("random", 0x7F, [v for _ in range(32) for v in random_complex(rng, 32, 128)], 0.0, "drain"))
    frames.append(("saturating", 0x00, [v for _ in range(32) for v in random_complex(rng, 24, 128)], 0.0, "next"))
    tones = []
    for s in range(32):
        bins = [rng.randrange(128) for _ in range(rng.choice((1, 3)))]
        tones += tone(128, 128, (2 ** 31 - 1) / len(bins), bins, 2 ** 31)
    frames.append(("tones", 0x2A, tones, 0.0, "drain"))
    frames.append(("gaps", 0x55, [v for _ in range(32) for v in random_complex(rng, 28, 128)], 0.25, "next"))
    mixed = []
    for s in range(32):
        bits = rng.choice((8, 16, 20, 31, 32))
        mixed += random_complex(rng, bits, 128)
    frames.append(("mixed", 0x13, mixed, 0.1, "drain"))
    return frames


def range_expected(products, scale):
    expected = []
    for s in range(32):
        outputs = numerics.range_ifft(products[s * 128:(s + 1) * 128], scale)
        for m, (re, im) in enumerate(outputs):
            data = (numerics.to_unsigned(im, 16) << 16) | numerics.to_unsigned(re, 16)
            expected.append((numerics.bit_reverse(m, 7), s, data))
    return expected


def test_range_fft(rng, build_dir):
    frames = range_frames(rng)
    lines = []
    expected = []
    for name, scale, products, gap, after in frames:
        for n, (re, im) in enumerate(products):
            while rng.random() < gap:
                lines.append(f"0 0 {scale:x} 0 0")
            lines.append(f"1 {int(n == 0)} {scale:x} {hex_word(re, 32)} {hex_word(im, 32)}")
        items = range_expected(products, scale)
        for k, (bin_index, symbol, data) in enumerate(items):
            expected.append(f"{int(k == 0)} {int(k == 4095)} {bin_index:02x} {symbol:02x} {data:08x}")
        if after == "drain":
            for _ in range(200):
                lines.append(f"1 0 {scale:x} 0 0")
            for _ in range(rng.randrange(1, 40)):
                lines.append(f"0 0 {scale:x} 0 0")
    result = [line for line in build_and_run("range_fft", build_dir, lines) if line]
    firsts = [int(line.split()[1]) for line in result if line.startswith("first")]
    outputs = [line.split() for line in result if not line.startswith("first")]
    got = [" ".join(fields[:5]) for fields in outputs]
    errors = compare("range_fft", got, expected)
    sof_cycles = [int(fields[5]) for fields in outputs if fields[0] == "1"]
    if len(sof_cycles) == len(firsts) and firsts:
        latency = sof_cycles[0] - firsts[0]
        print(f"  range_fft: first input to first output {latency} cycles (frame without gaps)")
    return errors


# range_xform

def config_word(ready, frame):
    word = int(ready) << 63
    word |= frame["beam"] | (frame["rank"] << 8) | (frame["scale"] << 16) | (frame["alpha"] << 24)
    word |= (frame["ifft_scale"] << 32) | (frame["limit"] << 40) | (int(frame["clear"]) << 56)
    return word


def test_range_xform(rng, build_dir):
    frames = [
        dict(beam=5, rank=12, scale=0x30, alpha=3, ifft_scale=0x7F, limit=3839, clear=True,
             gap=0.0, gap_symbols=range(4, 9), error_at=1000, lead=[(0, 0)] * 3, hold=0, before=0),
        dict(beam=17, rank=3, scale=0x81, alpha=5, ifft_scale=0x2A, limit=100, clear=False,
             gap=0.2, gap_symbols=range(20, 32), error_at=None, lead=[(20, 0), (0, 0)], hold=40, before=6),
        dict(beam=63, rank=31, scale=0xFF, alpha=7, ifft_scale=0x00, limit=0, clear=True,
             gap=0.0, gap_symbols=(), error_at=None, lead=[], hold=0, before=0),
    ]
    lines = []
    expected = []
    for index, frame in enumerate(frames):
        inputs = [tuple(rng.randrange(-32768, 32768) for _ in range(4)) for _ in range(4096)]
        if index == 2:
            inputs = [(rng.choice((-1, 1)) * 23170, rng.choice((-1, 1)) * 23170,
                       rng.choice((-1, 1)) * 16384, rng.choice((-1, 1)) * 16384) for _ in range(4096)]
        word = config_word(True, frame)
        for k, (gap, hold) in enumerate(frame["lead"]):
            ready = not (index == 0 and k == 0)
            lines.append(f"{gap + (40 if not ready else 0):x} {hold:x} 0 0 {rng.getrandbits(64):x} "
                         f"{config_word(ready, frame):x}")
        for n, values in enumerate(inputs):
            gap = 0
            if n // 128 in frame["gap_symbols"]:
                while rng.random() < frame["gap"]:
                    gap += 1
            if n == 0:
                gap = frame["before"]
            sof = int(n == 0 or n == frame["error_at"])
            hold = frame["hold"] if n == 0 else 0
            lines.append(f"{gap:x} {hold:x} {sof:x} {frame['beam']:x} {xform.pack_input(*values):x} {word:x}")
        head = (frame["beam"], frame["alpha"], int(frame["clear"]), frame["rank"], frame["scale"], frame["limit"])
        for k, (bin_index, symbol, re, im) in enumerate(xform.range_stream(inputs, frame["ifft_scale"])):
            data = (numerics.to_unsigned(im, 16) << 16) | numerics.to_unsigned(re, 16)
            line = f"{int(k == 0)} {bin_index:02x} {symbol:02x} {data:08x}"
            if k == 0:
                line += " %02x %x %x %02x %02x %03x" % head
            expected.append(line)
    result = [line for line in build_and_run("range_xform", build_dir, lines) if line]
    status = result.pop().split() if result and result[-1].startswith("status") else []
    accepts = [int(line.split()[1]) for line in result if line.startswith("accept")]
    outputs = [line.split() for line in result if not line.startswith("accept")]
    got = [" ".join(fields[:10] if fields[0] == "1" else fields[:4]) for fields in outputs]
    errors = compare("range_xform", got, expected)
    sof_cycles = [int(fields[10]) for fields in outputs if fields[0] == "1"]
    if accepts and sof_cycles:
        print(f"  range_xform: accepted in_sof to rng_sof {sof_cycles[0] - accepts[0]} cycles (frame without gaps)")
    if len(status) != 9:
        print("  range_xform: no status line")
        return errors + 1
    taken, ends, drops, sof_errors, busy_cycles, busy_end, ready_errors, ready_low = map(int, status[1:])
    print(f"  range_xform: frames {taken}, frame ends {ends}, drops {drops}, sof errors {sof_errors}, "
          f"busy cycles {busy_cycles}, in_ready low with data offered {ready_low} cycles")
    wanted = (3, 3, 5, 1, 0, 0)
    have = (taken, ends, drops, sof_errors, busy_end, ready_errors)
    if have != wanted:
        print(f"  range_xform: status (taken, ends, drops, sof errors, busy at end, ready errors) {have}, "
              f"expected {wanted}")
        errors += 1
    if busy_cycles < 3 * 4096:
        print("  range_xform: sts_busy too short")
        errors += 1
    return errors


TESTS = {
    "recip_mult": test_recip_mult,
    "doppler_fft": test_doppler_fft,
    "range_fft": test_range_fft,
    "range_xform": test_range_xform,
}


def main():
    parser = argparse.ArgumentParser(description="FFT unit tests against the reference model")
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "unit_fft"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build_dir = Path(args.build_dir)
    failed = 0
    for name in args.tests:
        if name not in TESTS:
            print(f"FAIL {name}: unknown test")
            failed += 1
            continue
        rng = random.Random(f"{args.seed}-{name}")
        try:
            errors = TESTS[name](rng, build_dir)
        except (TestError, subprocess.TimeoutExpired, OSError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        if errors:
            print(f"FAIL {name}: {errors} mismatches")
            failed += 1
        else:
            print(f"PASS {name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
