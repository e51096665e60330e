Sign-off's rtl check at the cluster top
=======================================

The first whole sign-off of the cluster failed ``rtl``. A rerun on a layout built from the present RTL
(``--only rtl,equiv``, ``build/signoff/cluster.rtl``) gives the same points, byte for byte::

    OPEN  rtl          5 of 6 items passed, 115 s
            fail registers: 1090 of 3974 registers' next states differ from the RTL:
            gen_east[0].u_east_edge.gen_stage[10].s_count_stage[0], ... and 1085 more
    PASS  equiv        6 of 6 items passed, 61 s

So the layout's age is not the cause, and the final netlist equals the synthesized one.

Diagnosis
---------

The differing registers are the east edges' s lane at stages 2 to 12 but 7 (800 of them), and the stage
arrays' valids, flags and marks, ``start``, ``row_leaving``, ``normalize_middle``, the normalizer's divisor
and remainder, and the east outputs (290 more). All of them read an element of the east edge's stage arrays,
which are declared with a rising range (``logic s_valid [0:LAST]``, LAST = 12). The check reads the RTL with
``read_slang``, which packs each such array into one 13-bit wire with element e on bit 12 - e, and then names
the RTL's registers by wire bit, while synthesis names the netlist's registers by element. Our own reading of
``attn_east_edge`` with the check's options shows the mirrored chain::

    s_valid chain D->Q: (\tile_s_valid -> \s_valid [11]), (\s_valid [11] -> \s_valid [10]), ...
    stage enables: 1:\tile_s_valid, 2:\s_valid [11], ..., 7:\s_valid [6], ..., 12:\s_valid [1]

Stage k's hold enable thus appears as bit 13 - k, a different register whenever 13 - k differs from k - 1.
Stage 7 is the one stage where the two meet, and stage 1 reads the ``tile_s_valid`` pin, which is why both
pass. The per-stage data registers of the q and o lanes are generate-block variables with their own names
and pass too. With the ranges written descending in a scratch copy, the same reading numbers bit and element
alike.

The netlists themselves show nothing wrong. Stages 7 and 10 are built the same way: the clock gate's enable
is the previous stage's valid ORed with ``gate_open``, ``test_mode`` drives its test enable, and the data
pin loads the previous stage when its valid is high and holds otherwise. Synthesis kept all 3,974 registers
and removed only the normalizer's unused ``ready``.

Own check
---------

The equivalence tool proves the RTL and the final netlist of the top equal, with the tiles as boxes compared
at their pins, ``scan_en`` held at 0 and ``scan_out`` left out on both sides, registers free to pair, and
synthesis's stages as hints (``make -f tools/cluster.mk cluster-equiv-final``, 12 s on the layout of the
session's first cluster route)::

    Verdict: EQUIVALENT (exit 0)
    CHECK equiv_final PASS

On a copy of the netlist whose stage-10 clock gate of the first east edge takes stage 7's enable, the same
proof fails (``cluster-equiv-final-selftest``)::

    Verdict: NOT-EQUIVALENT (exit 1)
    SELFTEST PASS equiv_final failed on a wrong netlist

Decision
--------

The RTL is correct, and renaming its arrays only to suit the check's reading would be a change for the tool.
The item stays in ``signoff/pending`` as a ``tool:`` row, and ``cluster-equiv-final`` runs in ``make checks``
(on the final netlist) and in CI (on the synthesized netlist, with its self-test) in its place. The 114
undecided normalizer registers of the first run rest on the check's random runs and are not part of the
row.

Rerun with sign-off 1.6d
------------------------

The sign-off command was updated to version 1.6d, and every ``tool:`` row was tried again. On the cluster built
from commit 1ef93f2 (the same RTL and netlists as the first run), ``signoff run signoff/cluster.toml --only rtl``
gave the same result in 106 s::

    OPEN  rtl          5 of 6 items passed, 106 s
            fail registers: 1090 of 3974 registers' next states differ from the RTL:
            gen_east[0].u_east_edge.gen_stage[10].s_count_stage[0], ... and 1085 more [open: tool: ...]

The row stays as it was.

Release 1.1
-----------

The check meets the same arrays in release 1.1. In the release run of commit 4259601 (record "Whole sign-off
of release 1.1") it compared 1,094 of 4,192 next states with the wrong registers: the 1,090 of release 1.0,
and in each east edge the history's first flop and the event flop, whose next states read ``s_valid``,
``s_first``, ``o_valid`` and the mark feed at stage ``LAST-1`` of those arrays::

    OPEN  rtl          5 of 6 items passed, 701 s
            fail registers: 1094 of 4192 registers' next states differ from the RTL:
            gen_east[0].u_east_edge.gen_stage[10].s_count_stage[0], ...

``cluster_eco1:rtl`` stands in ``signoff/pending`` as a ``tool:`` row too. ``make eco-equiv-final`` proves the
ECO's final netlist equal to the patched RTL, with ``scan_en`` held at 0 and the synthesis stages of the
patched copy as hints, and ``make eco-equiv-final-selftest`` shows the same proof failing on the final netlist
of release 1.0, which has no counters.
