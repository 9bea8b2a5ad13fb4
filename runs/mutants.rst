Mutants: survivors of release 1.1
=================================

The mutants check of the sign-off command draws 30 mutants over all modules and
20 more in control logic at each level, and runs the top's testbench
(tb/goldfinch_tb.sv) on each, with the mutant inside the level's instance
(``dut.u_tile0`` for ``bank_tile``, ``dut.u_xform`` for ``range_xform``, the
whole design for ``goldfinch``). The release run of 1.1 left ten survivors.
Four are now caught by two extended runs of the bench. The other six change
nothing that the top's ports can show, for the reasons given below. The RTL is
unchanged, and the draw is the release run's, number for number.

.. list-table::
   :header-rows: 1
   :widths: 12 6 8 40 34

   * - Level
     - No.
     - Draw
     - Change
     - Now
   * - bank_tile
     - 1
     - all
     - clutter_filter.sv:166, ``u_clutter.u_bank3.ce`` inverted
     - caught by ``test=storm``
   * - bank_tile
     - 90
     - control
     - clutter_filter.sv:273, ``stage4.bin[4]`` stuck at 0 in the enable of
       ``pair_low``
     - no input shows it
   * - range_xform
     - 8
     - all
     - fft_cmul.sv:71, bit 1 of the ``shared_slice[0]`` product stuck at 1 in
       ``u_fft.g_stage[4]``
     - caught by ``test=storm``
   * - range_xform
     - 21
     - all
     - fft_cmul.sv:71, bit 4 of the ``shared_slice[0]`` product inverted in
       ``u_fft.g_stage[4]``
     - caught by ``test=storm``
   * - range_xform
     - 101
     - control
     - fft_round.sv:130, reset value of ``out_valid`` inverted in the output
       rounding of ``u_fft.g_stage[3]``
     - no input shows it
   * - range_xform
     - 103
     - control
     - fft_stage.sv:236, ``in_valid`` stuck at 1 as the enable of
       ``u_fft.u_stage1.raw_scale``
     - no input shows it
   * - range_xform
     - 108
     - control
     - range_xform.sv:170, ``fft_valid && fft_sof`` stuck at 1 as the enable
       of ``rng_alpha``
     - no input at the top shows it
   * - goldfinch
     - 95
     - control
     - range_dist.sv:68, ``rng_valid`` stuck at 1 as the enable of
       ``smp_sym``
     - no input shows it
   * - goldfinch
     - 101
     - control
     - range_dist.sv:78, the load condition of tile 2 stuck at 1 for
       ``smp_clear[2]``
     - no input shows it
   * - goldfinch
     - 102
     - control
     - fft_round.sv:73, ``round_valid`` stuck at 1 in
       ``u_tile1.u_doppler.u_stage3``
     - caught by ``test=core_reset``

Tests
-----

``test=storm`` runs the ``storm`` case, which now has a fourth frame at beam
position 50 with scale 0, alpha 7, IFFT scaling 0x0F and limit 3,839. Beam
positions 48 to 63 keep their clutter background in the fourth bank, which no
other case used, so mutant bank_tile 1 fails on the frame's records. The
generator (model/make_cases.py) moves subcarrier 2 of the frame's first symbol
by 28 in I and 6 in Q, the smallest step that puts a twiddle sum of the fourth
range stage one or two units below a rounding step at a sample whose low
partial product has bits 1 and 4 clear. Both range_xform 8 and 21 then change
that range output by one unit, and alpha 7 carries the change through the
background into the zero-Doppler cell. In the reference model 12 of the
frame's 3,840 records differ for each mutant.

``test=core_reset`` runs frame 0 of ``backlog`` a third time and drops the
core reset 479 cycles after its last sample. The reset then reaches the tiles
in the cycle in which their third Doppler stage takes a vector's marker
sample, so the stage's ``raw_first`` register, which has no reset and loads
only with valid input, holds 1 through the reset. With ``round_valid`` stuck
at 1 the stage reports a valid sample in every clocked cycle, so in the next
Doppler phase it passes that flag on before its first real output. Tile 1
then pops its vector queue 34 times in the frame instead of 33, and the frame
fails on its first record. The cycle is fixed because ingress has no gaps in
this test: the mutant fails at bench seeds 1 to 4 and 7, and the design passes
at seeds 1 to 5. In the normal flow the mutant is harmless, because the corner
turn feeds 1,056 samples a phase without a gap and the extra samples between
phases carry no first flag.

Survivors that no input shows
-----------------------------

The reasons below follow the RTL. On hand-made copies of the six mutants every
bench run passed from zeros and from ones, and on those of range_xform 101,
goldfinch 95 and 101 and bank_tile 90 so did ``test=core_reset`` with the last
reset moved over every delay from 0 to 300 cycles. This agrees with the
reasons but proves nothing further.

bank_tile 90
    ``pair_low`` also loads at a sample of bin b + 16. The write of that
    sample takes ``bank_wdata`` at the same edge, so it still sees the value
    of bin b, and the next sample of a bin below 16 loads ``pair_low`` again
    before the next write. The mutant shows only if two samples of bins 16 to
    31 reach stage 4 with no sample of a lower bin between them. The range transform gives local bin
    r >> 2 as the bit reversal of its output count (range_fft.sv:164), so bin
    b + 16 always follows bin b, a stream restarts at count 0 after a reset,
    and ``range_dist``, reset two cycles ahead of the tile, can only cut a
    stream short. Only the tile's own ports, driven outside the order that
    the interface specification gives (Goldfinch-RDP interface, Partition
    ports), could show it.

range_xform 101
    The stage 3 output valid is 1 while ``rst`` is high and for one cycle
    after it falls. Stage 4 shares that reset, so during it only the delay
    line and the ``raw_`` registers move. The single valid sample after it
    carries no marker (``first_count`` is 0) and moves only the position
    count, the delay line and at most ``first_count`` and ``scale``, all of
    which the next frame's first sample sets again before any other valid
    sample arrives. The outputs that read the delay line before a
    stage's marker are never taken by ``range_fft``, whose ``take`` needs
    ``round_first`` after a reset.

range_xform 103
    In stage 1 ``raw_scale`` is always ``scale``. It differs from the design
    only in cycles that follow an idle input cycle, when ``raw_valid`` is 0, and both load
    ``scale`` again with the next valid sample. Stage 2 reads the rounded
    output only under ``in_valid``, so the difference never leaves stage 1.

range_xform 108
    ``rng_alpha`` follows ``frame_alpha`` in every cycle, and equals the
    design's value whenever ``rng_sof`` is high, which implies ``rng_valid``.
    The top reads it only then (range_dist.sv:36 and 80), and ``frame_seq``
    does not take it, so only the transform's own port shows the change,
    which the interface specification defines only with ``rng_sof``. The
    level is benched through the top, and the bench does not reach inside
    ``dut``.

goldfinch 95
    ``rng_sym`` changes only at edges where ``fft_valid`` is high, and
    ``rng_valid`` rises at those edges unless the transform is in reset. So
    ``smp_sym`` moves without ``smp_valid`` only at the first edge of a core
    reset that cuts the range stream, and the next valid sample loads both. In
    ``bank_tile`` every use of the symbol is qualified by the sample's valid
    (the clutter filter's seen mark and bank writes, the corner-turn writes).

goldfinch 101
    ``smp_clear[2]`` loads ``rng_sof ? rng_clear : frame_clear`` in every
    cycle. Tile 2 reads it only with ``smp_sof`` (clutter_filter.sv:71 and
    79), and ``smp_sof[2]`` rises at the edge at which the design loads the
    same expression for tile 2's first sample, so the values agree whenever
    they are read.

Runs
----

All runs were made from commit 963a0e6 with ``signoff run`` 1.6d, each with
``--only``, so each verdict is SIGNOFF PARTIAL. The mutants runs were confined
to four processors. ``lock`` was not applicable in this checkout.

.. list-table::
   :header-rows: 1
   :widths: 14 20 50 10

   * - Level
     - Checks
     - Result
     - Time
   * - bank_tile
     - lock, design, bench
     - design and bench pass, 12 runs
     - 33 s
   * - range_xform
     - lock, design, bench
     - design and bench pass, 12 runs
     - 28 s
   * - goldfinch
     - lock, design, bench
     - design and bench pass, 12 runs
     - 36 s
   * - bank_tile
     - mutants
     - pass, 30 of 30 all and 19 of 20 control (release: 29 and 19)
     - 136 s
   * - range_xform
     - mutants
     - pass, 30 of 30 all and 17 of 20 control (release: 28 and 17)
     - 220 s
   * - goldfinch
     - mutants
     - pass, 30 of 30 all and 18 of 20 control (release: 30 and 17)
     - 463 s

The twelve bench runs take 5 to 8 s together at each level, within the 40 s
that designs/LEVEL.json allows, and ``core_reset`` is the longest at 0.9 to
1.5 s. The bars are 26 of 30 and 14 of 20.
