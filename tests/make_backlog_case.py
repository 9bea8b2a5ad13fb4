#!/usr/bin/env python3
"""Writes tests/cases/backlog from the reference model, in the format of model/make_cases.py."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
from goldfinch import top  # noqa: E402


# frame 0 fills the report path, so a report stall holds its cfar back and with it the doppler
# phase of frame 2; frame 4 then waits for frame 2's corner-turn buffer, and frame 5's
# configuration is written while it waits. neighbouring frames differ in every configuration
# field, so that a frame run with another frame's copy fails
def case_backlog():
    storm = make_cases.targets_at([(30, 4, 1200, 0.5), (70, 19, 1200, 1.5)])
    near = make_cases.targets_at([(8, 6, 1500, 0.9), (52, 21, 1100, 2.2), (117, 13, 1300, 4.1)])
    far = make_cases.targets_at([(3, 27, 1400, 1.4), (64, 10, 1000, 3.6), (99, 2, 1200, 5.0)])
    configs = [
        (top.FrameConfig(beam=33, scale=0, limit=3839), storm),
        (top.FrameConfig(beam=34, rank=5, scale=0x38, alpha=4, ifft_scale=0x6D, limit=1000), near),
        (top.FrameConfig(beam=35, rank=8, scale=0x08, alpha=2, ifft_scale=0x3F, limit=200), far),
        (top.FrameConfig(beam=30, rank=10, scale=0x35, alpha=5, ifft_scale=0x5E, limit=2000), far),
        (top.FrameConfig(beam=33, rank=5, scale=0x4A, alpha=2, ifft_scale=0x77, limit=777), near),
        (top.FrameConfig(beam=29, rank=7, scale=0x3C, alpha=6, ifft_scale=0x7B, limit=3000), near),
    ]
    return [(config, make_cases.clutter_scene(config.beam), make_cases.NOISE, points) for config, points in configs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    make_cases.run_case("backlog", case_backlog(), args.out)


if __name__ == "__main__":
    main()
