Whole sign-off of release 1.5
=============================

Release 1.5 adds the spare-cell base (``tile_spare_1200``, ``tile_spare_1125``, ``cluster_spare_1200``,
``cluster_spare_1125``) beside releases 1.0 to 1.4. Its release run is one ``make signoff
SIGNOFF_RECORD=--record`` from a clean clone of commit 6dadfa4 on a build folder that started empty, with
``make views-spare``, ``views``, ``views-1200``, ``views-1.2``, ``views-1.1`` and ``views-1.0`` after it, on 15
cores with the flow at 8 threads and sign-off at 12 jobs.

================================  ====================  ========
step                              result                time
================================  ====================  ========
``make signoff --record``         exit 2 (see below)    10,269 s
``make views-spare``              exit 0                68 s
``make views``                    exit 0                55 s
``make views-1200``               exit 0                62 s
``make views-1.2``                exit 0                67 s
``make views-1.1``                exit 0                45 s
``make views-1.0``                exit 0                49 s
================================  ====================  ========

The run took 171 minutes, 56 more than release 1.4's 115, for the base's two layouts, its four sign-off runs
and its own checks. Its layouts equal those of the development build's layouts B (run record "The
spare-cell base: layouts"), the DEFs of both levels alike but for their header, so its figures are theirs. A
CI dry run (``.ci/run`` with an empty ``HOME`` on a clean clone) passed at e9eb27a in 748 s before the release
run, and at 4aa66ec, with the trial fix stage and its self-test, in 678 s while it was going.

Verdicts
--------

::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL cluster_eco1 (not signed off): 28 passed; failed: mutants; open: rtl; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS tile_power: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster_power (not signed off): 26 passed; open: rtl, frozen, goals; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_recode: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tile_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tile_spare_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tile_spare_1125: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_spare_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_spare_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``make signoff`` ran every step and then failed on one: ``cluster_eco1``'s ``mutants`` check stopped with an
error before one of its bench runs started::

    ERROR mutants      0 of 1 items passed, 456 s
            error run: the bench did not start: prlimit: failed to execute
            .../signoff/cluster_eco1/mutants/bench0/test=special.sh: Text file busy

The script was still open for writing when the sign-off command's runner executed it, which is a race in that
runner, not a fault of the design or of its bench; the same check passed on the same release's copy in release
1.4's run and in every earlier one. We ran ``signoff run signoff/cluster_eco1.toml -j 12 --record``
again alone on the same clone and build right after the views: ``SIGNOFF OPEN cluster_eco1 (not signed off):
29 passed; open: rtl``, exit 0 in 1,031 s, with ``mutants`` passing (its verdict of release 1.4's run). No
pending row was added for a check that passes when its runner starts. The same error stopped
``function-cluster`` in a CI dry run at 9836183, where all six CI groups ran side by side; CI now runs its
benches with their mutants ahead of the layouts (7b5da30 and after), and a dry run at 7b5da30 passed in 768 s.

Every own check of every release passed, and each self-test failed on its bad input as it should (the
``CHECK ... FAIL`` lines of the log are those self-tests, each followed by its ``SELFTEST PASS``). ``lock``
does not apply in the clone, which lies outside the project's folder; ``signoff lock`` in the project's folder
says ``LOCK PASS`` with the same ten locked files. The five ``tool:`` rows of releases 1.0 to 1.2 were tried
again with sign-off 1.6d and fail as before, so they stay in ``signoff/pending``. The base needs none of them.

The base's sign-off
-------------------

``tile_spare_1200``, from its report::

    PASS  goals        power_mw 13.084 (at most 13.38), die_area_um2 6561, setup func 0.034096 and shift 0.041428
                       (at least 0.02), hold FF 0.007597 in both modes (at least 0.005)
    PASS  ir           drop/VDD 0.402 % (at most 0.5), 2.81 mV at clkbuf_0_u_score_array__00320_ (24.624, 70.2)
                       drop/VSS 0.35414 % (at most 0.5), 2.48 mV at clkbuf_leaf_3__1364_ (40.824, 79.11)
    PASS  rtl          3340 of 3466 registers' next states proved, the rest on random cycles
    PASS  mutants      96.667 % (29 of 30, 2 others proved equivalent), control 95 %

``tile_spare_1125``: power 12.30 mW (at most 12.54), setup +41.4 ps in both modes, hold +7.6 ps, drop 0.377%
and 0.332%.

``cluster_spare_1200``::

    PASS  goals        power_mw 123.88 (at most 125.6), die_area_um2 69375 (1.0's), setup func 0.025132,
                       hold FF 0.008671 in both modes
    PASS  ir           drop/VDD 1.0613 % (at most 1.9), 7.43 mV at clkbuf_2_3__f_clk_tap_0_3 (372.654, 128.79)
                       drop/VSS 0.93243 % (at most 1.9), 6.53 mV at clkbuf_leaf_4_gen_east_0__u_east_edge__1075_
    PASS  rtl          4124 of 4230 registers' next states proved, the rest on random cycles
    PASS  mutants      100 % (30 of 30), control 95 %; lines 99.166 %, branches 99.132 %

``cluster_spare_1125``: power 116.44 mW (at most 117.7), setup +80.6 ps, hold +8.7 ps, drop 0.998% and 0.874%.

Own checks of the base (``make checks-spare`` in the same call): at 833.3 ps flat setup +33.2 ps and hold
+8.5 ps in both modes (across the tile pins +75.2 and +25.2 ps); at 888.8 ps +88.7 and +8.5 ps (+130.7 and
+25.2 ps); skew 37.2 ps at SS and 27.6 ps at FF; the earliest lane input 23.8 ps after its tile's mean at FF
(budget 12 ps after); SLVT 16.2% in the tile and 7.8% at the top; 148 chains of at most 219 flops holding all
290 spare flops, shifted through the final netlists; four-state after reset 0 of 607 on the patched RTL and
on the gates; the patched RTL equal to release 1.3's and not equal with bit 0 flipped; the top's final netlist
equal to the patched RTL and the proof failing on a rewired netlist; 15 and 25 islands complete and fixed, the
tile's reach 14.6 um, and the eight revision pairs abutting.

Hand-off
--------

``make views-spare`` listed 34 files in its manifest with no problem. Both abstracts equal those of 1.0 (the
top's 1,738 pins and 1,831 shapes, the tile's 463 and 551), the chain lists equal the chains traced from the
hand-off's netlists (32,014 flops in 148 chains, 3,472 in 16), the constraints of both clocks were written and
read back, the timing views are in corner order, and the GDS files, the tile's abstract and its slow and fast
views equal those that ``cluster_spare_1200``'s run judged.
