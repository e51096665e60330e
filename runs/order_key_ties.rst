The m word's order at a block max of zero
==========================================

The softmax orders the incoming running max and the block max by a 32-bit key in which zeros and subnormals
share one value (``order_key`` in ``rtl/attn_softmax.sv``). A copy of the RTL whose zero test also read the
top fraction bit (``word[30:22] == 8'd0``) passed every test that CI ran at a2e3fe4. The RTL is unchanged;
this record covers the test that now catches it, from development runs at commits da57953 to b371cce.

Cause
-----

With the widened test, a negative subnormal m word with bit 22 set (0x80400000 to 0x807FFFFF) takes the key
of a negative normal number instead of the key of zero. Against a block max of +0 the tile then takes the
block max, and +0 leaves the east pins where the specification ("Block max and running max") keeps the old
bits. The fixed form of such a word is 0 either way, so P, the rescale factor, the row sum and the output row
do not change: only the m word shows it. Working through the keys, positive subnormals, other block maxima
and all words with bit 22 clear keep the same order. None of the locked bench's runs shows it: all eleven pass
on the faulted RTL (each run in Verilator at 0.8888 ns).

Test
----

The locked bench can't change and release 1.7's patched bench already holds the twelve runs that sign-off
allows, so ``tests/bench/max_ties.patch`` adds the run ``max_ties`` to a copy of either (``make ties-bench``,
``make ties-bench-nan``). Sign-off runs that copy as an extra bench in its mutants and coverage checks of
``tile``, ``cluster`` and release 1.7's four configurations. Six of its eight slots send query rows of +0 and
-0 codes, so every score is 0, with m words of ±0 and of subnormals with and without bit 22; two slots send
negative scores against the same kind of word. ``make ties-run`` runs it in the team's four-state simulator,
and the top's configuration has a fault entry that plants the widened test and requires that run to fail.

An extra bench that fails is an error of the coverage and mutants checks, not a failing item, so sign-off's
fault check does not count it as a catch (first try, ``fails = "coverage"``: "no item of coverage went from
pass to fail (error run: run test=max_ties of attn_cluster_ties_tb does not pass: BENCH FAIL: 4 errors"; the
same with ``fails = "mutants"``). The own run fills that place.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run
     - RTL as released
     - Zero test widened to bit 22
   * - Locked bench, eleven runs
     - pass
     - pass
   * - ``max_ties`` in sign-off's coverage of ``cluster``
     - BENCH PASS, 692 cycles
     - BENCH FAIL, 4 errors
   * - ``max_ties`` in the simulator, ``make ties-run``
     - PASS, 0 lane mismatches, 16 rows modelled
     - FAIL, 4 lane mismatches
   * - Fault check of ``cluster`` (``--only faults``)
     - --
     - pass: "the command exited with 2 and printed 'CHECK bench_max_ties FAIL'"

The four errors of the faulted run::

  ERROR (cycle 692, 615384): east s row 0 cycle 157: got valid 1 first 1 count 0 data 00000000, expected valid 1 first 1 count 0 data 80400000
  ERROR (cycle 692, 615384): east s row 1 cycle 160: got valid 1 first 1 count 1 data 00000000, expected valid 1 first 1 count 1 data 807fffff
  ERROR (cycle 692, 615384): east s row 0 cycle 221: got valid 1 first 1 count 1 data 00000000, expected valid 1 first 1 count 1 data 80400001
  ERROR (cycle 692, 615384): east s row 0 cycle 477: got valid 1 first 1 count 1 data 00000000, expected valid 1 first 1 count 1 data 8051ca99

The last word is slot 5's random subnormal; the simulator's own random numbers give another word there
(0x804F54BB).

With the extra bench, the development runs of the checks that take it (``--only coverage,mutants``, with
lock, design and bench too for ``tile_nan_1200`` and ``cluster_nan_1200`` in ``make function-nan``, every
check passing) gave:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Configuration
     - Coverage, lines / branches
     - Mutants, all / control
   * - ``cluster``
     - 99.151% / 99.118%
     - 30 of 30 / 19 of 20 (survivor 105)
   * - ``tile``
     - 99.07% / 99.097%
     - 29 of 30 / 19 of 20 (survivors 12, 97)
   * - ``tile_nan_1200``, ``tile_nan_1125``
     - 99.07% / 99.097%
     - 29 of 30 / 19 of 20 (survivors 12, 97)
   * - ``cluster_nan_1200``, ``cluster_nan_1125``
     - 99.166% / 99.132%
     - 30 of 30 / 19 of 20 (survivor 105)

Each equals the figure of the design's own bench alone, which is what binds at a release, so the new run adds
no line, branch or caught mutant of this draw.

Not run
-------

Sign-off runs an extra bench in neither its bench nor its gate-level check, so ``max_ties`` has not run on a
netlist, and a release run does not count it. The configurations of releases 1.0 to 1.6 other than ``tile``
and ``cluster`` (``cluster_eco1``, ``cluster_recode``, the grade's, the base's and release 1.6's) do not take
the extra bench; their RTL holds the same softmax.
