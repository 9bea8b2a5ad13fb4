# Goldfinch-RDP

Goldfinch-RDP is a range-Doppler echo processor in ASAP7 at 1.0625 GHz (941 ps). It takes one sensing beam-frame of 128 subcarriers by 32 OFDM symbols from the modem, multiplies each sample by the reciprocal of its transmitted symbol, runs a 128-point range IFFT in the transform partition (`range_xform`), and distributes range bins to four hardened bank tiles (`bank_tile`). Each tile removes static clutter, corner-turns its bins, runs a 32-point Doppler FFT, writes a magnitude map and runs one OS-CFAR lane that reads all four maps through the crossbar in the top (`goldfinch`). The top merges detections into a 64-bit report stream and holds a 32-bit AHB-Lite register port on the fabric clock.

No layout exists yet, so there is no layout picture.

## Status

Only the specification draft (doc/interface.rst) and the sign-off configuration with the locked limits have landed. The RTL, reference model, testbench, constraints and flow are not written, so `design` and `bench` stand as open rows in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 941 ps | not measured | none |
| throughput | one frame per 4,096 cycles | not measured | none |
| map read latency | one value, at most 8 cycles | not measured | none |
| utilization at freeze | tile 52%, transform 55% | not measured | none |

The locked limits give `cells` as 40,000 for the tile, 46,000 for the transform and 20,000 for the top, twice the specification's planned sizes (20,000, 23,000 and 10,000). This is an open item.

## Tools and tests

The project needs the installed `signoff` command, which is its sign-off, plus OpenROAD, Yosys, Verilator and Icarus. The test command is:

    make test

It runs `signoff run signoff/NAME.toml --only lock,design,bench` on every level. CI calls it through .ci/run.
