==========================
Furlong-ATTN design review
==========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it step by step: ordinary operation, limits, errors
and mode changes, and the area, pin, timing, clock and power budgets. Each
row below is a case that failed, with the change that followed (or the
reason for none) and the test or run that shows it. Rows 1 to 19 come from
the first review. A second review of the revised plan found rows 20 to 23.
Row 24 was found by a directed bench case after the first RTL freeze. Rows
25 to 27 come from the review of release 1.1, rows 28 to 31 from that of
release 1.2's lane hold budget, rows 32 and 33 from the change of
release 1.3, and rows 34 to 36 from the review of the 1.2 GHz grade, all below.
The cases and figures are those of the plan, at eight keys per block. The
trial placement set seven later, inside the range the plan accepts. Bench runs
are named by their ``+test=`` argument, and ``random`` runs with seeds 1 and 2.
A case that no run covers yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With rows back to back, the next row's rescale factor is ready while
       the current row's last output words are still passing, so they would
       be scaled by the wrong row's factor. The probabilities can change
       under the last value words in the same way.
     - serious
     - Every per-row value (held scores, P, b, the reciprocal of l) is
       loaded at a fixed phase and held until its last user has passed. P is
       loaded at the end of phase 76, and the o words read a copy of b
       loaded at the end of 79.
     - ``folds`` (16 back-to-back slots checked word by word), ``virus``
   * - 2
     - The FP32 rescale needs about 1,500 ps of logic at LVT at SS, more
       than two stages of the hop can hold, and it would push the tile's
       SLVT share to its cap.
     - serious
     - The o and l words enter the rescale multiply straight from the tile's
       pins, so the rescale has three stages inside the hop.
     - Placed timing of the tile at SS with scan flops, clock gates, OCV and
       uncertainty, and its SLVT share (run record "Tile timing at placement"),
       then sign-off timing of the routed tile ("Tile to GDS, first pass").
   * - 3
     - Hold between tiles at FF. The shortest tile-to-tile path (about
       69 ps) is less than the hold time plus 8 ps uncertainty, about 18 ps
       of derate on unshared clock paths and port registers up to 44 ps from
       their mean, so about 2,300 bits miss by up to 40 ps.
     - serious
     - Tile inputs get a negative minimum input delay, so that the tile's
       own repair adds the hold delay. Tile port registers stay within
       15 ps of their mean arrival.
     - Tile side: hold at FF after the tile's own repair, port registers within
       15 ps ("Tile to GDS, first pass"). Flat hold across the cluster by the
       flat timing script: +6.5 ps at FF, +9.7 ps on paths through tile pins
       ("First whole sign-off of both levels").
   * - 4
     - IR drop at the top. With alternating bumps each rail has one bump
       per 5,000 um^2. Scaling the one known ASAP7 case (1.3% at
       1.6 W/mm^2 with a bump per 2,500 um^2) to about 2.9 W/mm^2 gives
       several percent, far above the top's share, while a tile's own grid
       drops about 0.35%.
     - serious
     - The limit is shared as 0.5% in the tile and 1.9% at the top. M8 and
       M9 straps each cover at least 15% of their layer per rail. Supply
       sources are points on the M9 straps under each bump pad.
     - Signoff ir at both levels on the routed databases: tile 0.390% and
       0.380%, top 1.19% and 1.25% ("Tile IR drop at the M7 landing points",
       "First whole sign-off of both levels"), with the maps in doc/figures.
       No hot spot needed a fix, so there is no after map.
   * - 5
     - A fabric reset right after a write clears the request, which a toggle
       handshake reads as a new request, so the core writes stale data to a
       stale address. A core reset during a write makes the fabric answer
       ERROR while its request stays high, so the core performs the refused
       write after its reset.
     - serious
     - Four-phase handshake with holding registers that have no reset. Each
       side aborts on the other side's synchronized reset, the core accepts
       only a request that rises after its own reset, and the fabric starts
       a transfer only with request and acknowledge both low.
     - ``registers`` (a 2-cycle core reset while an access waits, writes 0 to 2
       ``hclk`` cycles after ``hresetn`` rises), ``core_reset`` and
       ``fabric_reset`` (each reset alone during a write, and an access in the
       first cycles after each)
   * - 6
     - A core reset during traffic clears the valids, so clock gates enabled
       by valid stay shut and the registers behind them keep mid-row
       values. The first row after reset then folds at a stale phase, and
       the four-state run sees unknown control outputs.
     - serious
     - The clock gate wrapper opens the gate while the reset is asserted.
     - ``core_reset`` (five core resets in continuous traffic), and the
       four-state reset check on RTL and netlists.
   * - 7
     - Words are placed by phase alone, so a core reset that ends at query
       element 40 leaves a partial row that a tile would fold, and
       truncated rows reach the neighbours unmarked.
     - serious
     - A tile folds only whole, aligned rows and blocks and otherwise
       forwards the state unchanged. Every lane has a first flag. A framing
       fault marks the row on its last output word and sets a sticky status
       bit.
     - ``framing`` (short and misframed rows and blocks, key valid dropping
       mid-block), ``core_reset`` (streams that resume at the element where
       they stopped)
   * - 8
     - Forcing the clock gates open for the power virus reloads every gated
       register in every cycle (held scores, P, b, configuration), so the
       self-checked virus run fails.
     - serious
     - Gated registers keep their own hold condition, so forcing the gates
       open changes power and not function.
     - ``virus`` with every gate forced open.
   * - 9
     - A row normalized to BF16 at one cluster's east edge enters the next
       cluster on the same lanes and is folded again as FP32 state. Nothing
       marks a row's last pass.
     - serious
     - The row kind travels with the state beside m (a count since row 20).
       The feeder sends a first pass with m = -Inf, l = 0 and a zero output
       row.
     - ``folds`` (first passes, last passes, counts 2 and 3, done rows),
       ``vectors``
   * - 10
     - A normalize flag on the query lane would lead the state it controls
       by a block period, so the normalizer would act on the wrong row.
     - minor
     - The kind travels with the state, as in row 9.
     - ``folds``
   * - 11
     - With P at its full budget the l word has only one or two cycles for
       the row sum, and the pipeline depth grows with the keys per block, so
       the phases would move after the trial synthesis.
     - minor
     - The phases are derived from the row sum and value array latencies and
       fixed for ``KEYS`` = 10. Smaller sizes pad their pipelines.
     - ``latency``, and the cycle-exact comparison at every output pin in every
       run. The tile asserts in simulation that a fold's first value word comes
       when P is loaded.
   * - 12
     - A row's state runs past the end of its 64-cycle slot, so a phase
       tracker that assumes one slot gives the last output words to the
       wrong row.
     - minor
     - The specification defines the span (phases 68 to 143), and each
       per-row value is held until its last user.
     - ``folds``, ``virus``
   * - 13
     - The letters a and b named both phase offsets and quantities of the
       paper's Algorithm 1.
     - minor
     - The offsets are renamed ``PHASE_M``, ``PHASE_L`` and ``PHASE_O``.
     - None needed.
   * - 14
     - The E4M3 NaN code reads as 480 in a fixed-point accumulator, and a
       virus pattern at the top exponent hits it. A zero l at the normalizer
       gives NaN.
     - minor
     - Both outputs are defined and each sets a status bit. The virus data
       avoids the NaN code.
     - ``special`` (NaN in q, k and v, zero and negative row sums), ``virus``
   * - 15
     - Repair could buffer the sensor nets or route them beside the clock
       trunk, and sensor pins without timing arcs leave unconstrained
       endpoints.
     - minor
     - The sensor pairs are routed without buffers, untouched by repair,
       beside VSS and away from the trunk, and are listed as analog ports.
     - Sign-off timing of the tile, electrical and constrained endpoints ("Tile
       to GDS, first pass"), and the pair drawn beside VSS wires ("Tile IR
       drop at the M7 landing points"). The cluster's sign-off timing passes
       electrical and constrained with the sensor ports listed as analog.
   * - 16
     - With ``test_mode`` held at 1 in the flow's constraints, the flow
       leaves registers behind held-open gates untimed, so it repairs no
       shift hold there while sign-off times them.
     - minor
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free, and
       the sign-off modes hold them.
     - Sign-off timing of both levels in the shift mode ("Tile to GDS, first
       pass", "First whole sign-off of both levels").
   * - 17
     - Sized at 58%, the north and south strips would be about 1.2 um tall,
       about 42 tracks, against 78 nets from the row 0 tiles.
     - minor
     - Long top nets run in the centre channel, and the strips are at least
       5 um tall.
     - Global route of the top ends with 0 overflow after the strips and scan
       pins were reworked ("Cluster to GDS, first pass").
   * - 18
     - The tile's IR run feeds every M6 pin shape, while the top reaches M6
       only where M7 lands, so the M6 drop between landings (0.17% at a
       20 um pitch, 0.67% at 40 um) is counted at neither level.
     - minor
     - M7 straps over the tiles have a pitch of at most 20 um, and the
       tile's run is fed at its M7 landing points.
     - Signoff ir of the tile fed at 225 landing points a rail ("Tile IR drop
       at the M7 landing points").
   * - 19
     - Sign-off's utilization counts the whole rectangle, which gives 60.6%
       with the sensor or 54.4% without it, not 58%.
     - minor
     - No change to the target. The project's own script measures 58% over
       the placeable L-shape.
     - Floorplan check in CI.
   * - 20
     - A row that needs more than one cluster could not be normalized
       correctly, because the feeder set its kind once for the whole
       journey.
     - serious
     - The kind is a count of the clusters still to go, carried beside m.
       Each east edge decrements it, and a count of 1 is normalized and
       leaves as done with a count of 0.
     - ``folds`` (counts 0 to 3), ``vectors``, ``random``
   * - 21
     - A row that misses its fold, for example through a core reset during
       its query row, could leave as a good result with no mark.
     - serious
     - Every tile that does not fold a row with a count of 1 or more marks
       it and raises its fault status. An empty key slot is legal only as an
       explicit all-zero key mask on a whole key block, which is forwarded
       unmarked.
     - ``framing`` (a row whose query row never came, a missing block),
       ``core_reset`` (streams that resume at the element where they stopped)
   * - 22
     - A core reset of a few cycles during a register access could be missed
       by the fabric, which would then wait for an acknowledge that never
       comes and hang the bus.
     - serious
     - The core's internal reset is stretched to at least 16 ``clk``
       cycles (14.2 ns, seven ``hclk`` cycles), so the fabric always sees it
       and ends the access with ERROR.
     - ``registers`` and ``core_reset`` (a 2-cycle core reset while an access
       waits)
   * - 23
     - The first access after a fabric reset could be accepted and lost while
       the synchronized reset still held the slave.
     - serious
     - An address phase accepted in that window is captured in registers
       that the synchronized reset does not clear, ``hreadyout`` is held low
       until the reset ends, and the transfer then completes.
     - ``registers`` (writes 0 to 2 ``hclk`` cycles after ``hresetn`` rises),
       ``fabric_reset``
   * - 24
     - A tile that already holds two row states drops a third, and a new state
       takes the tracker of a stray row that only waits for its output word
       63, so a row that misses its fold can leave unmarked while the fault
       bit is raised.
     - serious
     - The two trackers now follow folds only, which start at least 64 cycles
       apart and last 76. Every row that cannot be folded rides a 75-stage
       delay line from its m word to its output word 63, so any number of
       them can overlap.
     - ``framing`` (a stray m word as the third state on both rows, and a
       fold arriving while one or two stray rows wait)


The reviews also worked through these points and found no fault: the mesh
alignment with its 3-cycle row and column lags, the value phase of 76 + d, the
throughput of ``2*KEYS`` multiply-accumulates per tile per cycle with no
bubble, the 43-bit exact score accumulator in a one-cycle loop, the log2(e)/8
scale, the FP32 range of l and the output words, a tile side of 75 to 77 um
and a cluster of about 350 by 165 um, the pins per edge, the port budgets, and
the memory that sign-off needs at each level. The gate-level run of the tile
simulates all eight copies as netlists, about 208,000 cells, and is tried
early to confirm that it fits.

Release 1.1
-----------

The change for release 1.1 (the marked-row counters and revision 0x02) was
reviewed the same way, against the requirements, the specification of both
releases and the RTL patch, before its bench and layout were final. Cases were
worked by hand and in small simulations of the patched east edge and cluster.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 25
     - A row whose word 63 leaves marked 75 cycles after its m word is never
       counted, and a mark on word 62 is. The event read the m-word history
       one stage early, so it paired each word with the m word 74 cycles
       before it, and the history's last flop drove nothing.
     - serious
     - The event reads the history's last stage, which holds the m word of
       75 cycles before the word at the pins.
     - ``registers``, ``random`` and ``core_reset`` of the 1.1 bench, the
       model's marked-row tests (74 and 76 cycles apart are not counted)
   * - 26
     - The 218 flops that the ECO adds would be left off scan, which breaks
       the full-scan target. The reason given, that the top's 16 chains hold
       4,000 flops, was stale: the top has 20 chains.
     - serious
     - The ECO swaps the added flops for scan flops and splices them into
       the core clock's chains, which reach 250 flops at most.
     - the scan shift simulation on the 1.1 netlist, through all 148 chains
   * - 27
     - Release 1.1 had no bench of its own, so the 1.0 bench failed on the
       new revision and addresses, no run read MARKED0 or MARKED1, and make
       built no 1.1 layout.
     - minor
     - The bench patch in ``eco/``, the ECO stages and the 1.1 sign-off
       configuration in make, and 1.1 in ``make signoff``.
     - the 1.1 bench, and its fault run on the RTL of 1.0

For release 1.1 these cases held: a marked word 63 in the cycle in which
``rst_n`` falls or rises, and a word whose m word came before a core reset; a
read of MARKED0 across increments (278 reads, each between the values at the
address phase and at the response); a row marked by two tiles, and one marked
by a tile and from the west, each counted once; stray m words alone, beside a
row and ahead of a marked word; a fabric reset during a MARKED0 read and the
access after it; the decode of 0x18, 0x1C, 0x20, 0x38, 0x7FC and 0xFFC; the
wrap of the counters; the spacing of 75 cycles, the worked examples' cycles
and the count of 218 flops.

Release 1.2
-----------

Release 1.2 lays the tile out again for power, and its lane inputs may change
12 ps after the mean clock arrival in place of 40 ps before it (run record
"Hold budget of the tile's lane inputs"). The budget was reviewed at FF, SS
and TT in flat timing of the routed top of release 1.1, with the tile of
release 1.0 and with the 1.2 tile in ``build/tile_power`` (final netlist
``0d461224``, its final parasitics at every corner). The hold budget and flat
timing scripts ran with the flat checks' settings and a budget of -12 ps. Every
lane and control input of the 1.2 tile was also timed alone with
``constraints/tile_power_func.sdc`` and ``constraints/tile_power_shift.sdc`` and
compared with flat timing through the same pin to the same endpoint. Figures
are at FF unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - The lane outputs keep a hold budget of 0, which does not give what the
       neighbour's new input budget assumes. The 1.2 tile's lane outputs pass
       their own hold check by 14.7 to 34.8 ps that nothing requires. A tile
       that used this slack up would pass alone, while flat a neighbour's
       lane input would change up to 3.4 ps before the mean as the tile's
       check sees it (the need plus the driving output's slack, at
       ``u_tile_0_3/west_s_data[27]``), 15.4 ps past the budget. The tile of
       1.0 gives 6.8 ps before the mean the same way. The re-layout for 1.2
       already moved the worst tile-fed lane 6.0 ps toward the budget, from
       26.4 to 20.4 ps after the mean, which is more than the 5 ps margin.
     - serious
     - Lane outputs take a minimum output delay of -19 ps
       (``constraints/tile_power.sdc``), so that a tile that passes alone
       cannot drive a neighbour's input early. On the tile reviewed, 53 of
       the 210 lane outputs had less hold slack than that. The tile of the
       release was laid out with it.
     - The tile's sign-off (hold at its lane outputs), and
       ``check-hold-budget`` in ``checks-power`` on every tile layout
   * - 29
     - The top of release 1.2 is the routed top of 1.1, so the clocks of its
       north and west edge registers don't follow the tile. The lanes that
       they drive come nearer the budget by as much as the tile's registers
       arrive later behind its clock pin, and the tile's own checks don't
       bound that. The worst is ``u_tile_0_1/north_k_data[45]``, driven by a
       north edge register on column 2's tap, at 18.7 ps after the mean as
       the tile's check sees it. A tile whose register mean came about
       6.7 ps later would fail flat and pass alone. The 1.2 tile's mean is
       1.6 ps earlier than that of 1.0 at FF and 2.2 ps later at SS.
     - minor
     - None for release 1.2, whose tile passes. Every later tile layout is
       checked flat in this top before its release.
     - ``check-hold-budget`` in ``checks-power``
   * - 30
     - The tiles' scan inputs keep a hold budget of 0, which is optimistic
       where the cluster's ``scan_in`` pins drive the west column's tiles with
       no register between. Flat, the whole top clock path of the capturing
       tile is late, with no credit against a pin, so flat hold slack at these
       inputs is up to 13.8 ps (FF), 15.5 ps (TT) and 19.5 ps (SS) below the
       tile's own. With the 1.2 tile, flat hold at
       ``u_tile_0_0/g_k_stage[1].first_reg`` from ``scan_in[12]`` is 1.55 ps
       in both modes, the least in the cluster, down from 6.1 ps with the 1.0
       tile. Only the repair's 10 ps margin in the tile keeps it positive.
     - serious
     - The tiles' ``scan_in`` take ``-min -25`` (``constraints/tile_power.sdc``),
       so that the tile's own repair covers them. With the tile of the
       release, flat hold across the tiles' pins is +18.4 ps at FF in both
       modes. The hold budget check looks at lane inputs only.
     - ``check-flat-timing`` in ``checks-power`` (both modes at FF and SS)
   * - 31
     - The constraints' comment and the run record give the budget as a time
       of change after the mean, but ``-min`` counts from the reference
       register's early arrival. On the 1.2 tile that is 6.5 ps before the
       mean (11.4 ps at SS), so the tile's check lets lane inputs change from
       5.5 ps after the mean. The 17.7 ps of the record is the need as that
       check sees it. Flat, 12 lane inputs change less than 12 ps after their
       tile's mean with the 1.2 tile (the earliest at 9.2 ps, at
       ``u_tile_0_3/west_q_data[4]``) and pass. The record also says that the
       tile's check adds the BUFx2 driving cell's delay after the input delay,
       where it adds only the part that the port's load causes (0.8 ps at
       ``north_k_data[55]`` of the 1.0 tile, 12.1 ps at ``north_v_data[14]``
       with 7 fF of port wire in the tile's sign-off report of release 1.1).
     - minor
     - The comment in ``constraints/tile_power.sdc`` now says that the budget
       counts from the reference register's early arrival, and the run
       record says so in a note.
     - None needed

For release 1.2 these cases held. Per endpoint, flat hold with the 1.2 tile is
at least 7.8 ps (FF), 19.5 ps (TT) and 30.0 ps (SS) above the tile's own slack
with ``-min 12`` at all 1,680 lane inputs, the least at
``u_tile_0_1/north_k_data[45]``. The hold budget check gives -18.7 ps at FF,
-41.4 ps at SS and -27.7 ps at TT with the 1.2 tile (-17.7, -49.3 and -34.6 ps
with the 1.0 tile). The derivation's formula matches the tile's check, whose
input paths get no credit for a shared clock path while flat timing gives back
11.8 ps above ``clock_root``, both with the same derates. The tile timed alone
and the budget script pick the same reference register on the 1.2 tile at FF.
Fall is the binding edge in both views, and rise gives 8.0 ps at the worst pin.
The shift mode gives the same figures as the functional one, ``scan_en`` and
``test_mode`` are constant in both, and flat hold at ``rst_n`` and
``cfg_gate_open`` is at least 67 ps above the tile's own. Lanes from the west
edge registers need no more than -32.0 ps. The part of a lane input's need that
the terms don't explain lies between -0.9 and +0.8 ps, so lane inputs lose
none of the 4 to 6 ps that paths inside a block lose flat. Flat timing with the
1.2 tile passes in both modes at FF and SS and in the functional mode at TT,
with 1.5 ps of hold at FF (row 30) and 19.8 ps at SS.

Release 1.3
-----------

Release 1.3 writes the east edge's stage arrays with falling ranges, so that sign-off's ``rtl`` check reads
them as the synthesis does (run record "Sign-off's rtl check at the cluster top"). The patch was checked
against release 1.1's RTL by the equivalence proof, the locked bench and a comparison of the two syntheses, and
release 1.2's flat hold was traced to its path (run record "Flat hold of release 1.2 at FF, and the tile's
sign-off context").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 32
     - Sign-off's ``rtl`` check reads ``attn_east_edge``'s rising-range arrays (``q_valid`` to ``o_data`` on
       ``[0:LAST]``, the feeds on ``[1:LAST]``) packed with element e on bit LAST-e, and pairs 1,094 next
       states of releases 1.1 and 1.2 with the wrong netlist registers. It is the one module written with
       rising ranges.
     - minor
     - The arrays are declared ``[LAST:0]`` and ``[LAST:1]`` in ``eco/recode.patch``, applied after release
       1.1's patch to a copy of its own; every element keeps its index, function and latency, one
       declaration a line. Synthesis of the copy gives release 1.1's netlist unchanged, so the routed top
       of release 1.2 stays.
     - ``make recode-equiv`` (and its failing case with two stages swapped), ``recode-netlist-compare``,
       the locked bench on the copy (``function-recode``), ``rtl`` of ``cluster_recode``
   * - 33
     - Release 1.2's notes put its flat hold of +5.1 ps at FF inside a tile, against the tile's own +9.6 ps.
       The path is at the top, from the port ``west_s_data[41]`` to the west edge register
       ``gen_west[1].u_west_edge.tile_s_data[9]``; flat timing counts the port budgets from the mean clock
       arrival of every register, the tiles' included, 7.0 ps earlier at FF than the mean of the top's own
       registers that the top's sign-off uses (+12.1 ps there).
     - minor
     - None in the design: both analyses meet +5 ps, and the worst path inside a tile is +9.60 ps flat and
       +9.6 ps in the tile's sign-off. The notes of release 1.3 name the path and the cause.
     - ``make hold-path-report``, run record "Flat hold of release 1.2 at FF, and the tile's sign-off
       context"

The 1.2 GHz grade
-----------------

The grade lays release 1.3 out again for a core clock of 833.3 ps. Its plan was reviewed against the budgets,
the outline and the power and IR shares before layout (run record "The 1.2 GHz grade: budget and layouts").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 34
     - With the same netlist the tile's lane outputs would sit near -28 ps. If the output and input budgets of
       a tile-to-tile link both kept their 1.125 GHz values, the link would need 861.8 ps of the 806.3 ps
       that the period leaves after uncertainty.
     - serious
     - The output delay is the period less the 160 ps launch budget and the input delay stays 190 ps, so the
       55.5 ps is lost once, at the receiving tile's first stage. The grade's tile constraints set the period
       ahead of the shared ones (``constraints/tile_1200_clock.sdc``), and sign-off's output budget of the
       lanes is 673.3 ps. With release 1.3's tile the lane outputs keep +2.8 to +19.3 ps at 833.3 ps.
     - ``make budget-1200``, the tile's sign-off, flat timing of the grade across the tile pins
       (``checks-1200``)
   * - 35
     - The outline is fixed, and 1% more cell area is 0.58 points more utilization, so timing recovered by
       upsizing and buffering could pass the floorplan check's 60%.
     - serious
     - Vt and placement come before sizing. The trial synthesis at 833.3 ps was counted first: 25,548 cells
       and 3,617.1 um2, 58.8% of the L-shape. The placed tile is at 59.1%.
     - Trial synthesis (``tile-1200-synth``), ``tile-1200-floorplan-check`` in CI
   * - 36
     - Power is scaled by the clock alone, while more SLVT adds leakage, and the drop grows with the current on
       an unchanged grid.
     - minor
     - The goals stay as bars (13.38 mW per tile, 125.6 mW per cluster). The first routed tile's drop was
       checked before the top: 0.336% at 13.05 mW, under the 0.469% that release 1.2's drop scaled by the power
       would give.
     - The tile's power and IR at its first route, both levels' sign-off

The spare-cell base
-------------------

Release 1.5 lays release 1.3 out once for both grades, with spare-cell islands at both levels and the revision
byte in tie-cell pairs. Its plan was reviewed against the budgets, at limits and mode changes and in ordinary
operation before layout. The failing cases found there are listed here with what was done.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 37
     - The west strip's islands sit beside the AHB-Lite slave on ``hclk``. A spare flop on ``clk`` stitched
       into the fabric's chain would mix clocks in one chain, and a fix that needs one more fabric register
       would have no ``hclk`` spare.
     - serious
     - The west island nearest the slave moves beside it and is clocked by ``hclk`` (island 2). Every spare
       flop joins a chain of its own clock: the top's ``hclk`` chain holds 95 flops and its 19 ``clk`` chains
       at most 219.
     - Scan shift through the final netlists at both levels (``checks-spare``), sign-off timing in shift, the
       crossings check
   * - 38
     - The floorplan's tie repair replaces each tie cell that drives a load by new ones at its loads, and the
       unconnected half of a revision pair has no load, so dead-logic removal or synthesis would drop it. A
       fix of the revision would then find no tie cell of the other value nearby.
     - serious
     - The 16 cells and their nets carry ``dont_touch`` in the RTL, which synthesis keeps. The top's
       floorplan hook sets them dont_touch before dead-logic removal and tie repair, and the island step
       places each pair fixed and abutting beside its bit's read-data register.
     - The trial fix moving revision bit 0, the islands check's count of the 16 cells and their spacing in
       the routed top (``islands-cluster``)
   * - 39
     - Each chain gains up to three flops, so the base's scan patterns differ from those of releases 1.3 and
       1.4 while ID reads 0x02 on all three.
     - serious, partly
     - No ID change, because the revision names the function and chain order already differs between
       releases 1.3 and 1.4. Each hand-off carries its chain list, and a metal fix that changes the function
       changes the revision by metal.
     - The hand-off's chain list, read back against the final netlists (``make views-spare``)
   * - 40
     - At 833.3 ps the tile keeps only a few ps over its +20 ps setup goal, so a fix on a path of the wall
       that adds a spare gate and a detour breaks the 1.2 GHz bars while the same metal passes at 888.8 ps.
     - serious
     - Spare gates are SLVT. The base's bars hold at 888.8 ps for every fix, and a fix that would take a
       path at 833.3 ps below its bars is signed off at 888.8 ps alone and says so.
     - Both clocks' sign-off of the trial fix
   * - 41
     - Spares placed by the floorplan script would need the units' regions, which do not exist before global
       placement, and CI's floorplan and scan checks, which stop at placement, would not count them, so a
       tile at 60.04% could pass CI.
     - serious
     - The islands are made between the first global placement and legalization. The floorplan check counts
       the islands and their area into the utilization, the scan check counts the spare flops, and CI runs
       the base's tile through that step.
     - ``tile-spare-floorplan-check``, ``tile-spare-scan-placed`` and ``islands-tile`` in CI

Release 1.6
-----------

Release 1.6 answers a write to a read-only register with ERROR and sets the revision to 0x03, in metal on
release 1.5's routed top. Its plan was reviewed in ordinary operation, at limits and mode changes, and
against the budgets, before the fix was drawn. The failing cases found there are listed here with what was
done, followed by the bench's cases for the new rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 42
     - After the fix, ID reads 0x46410703 from the fixed netlist while release 1.5's synthesized netlist,
       still named as the synthesized file, reads 0x02 and answers a write to 0x0C with OKAY. Sign-off's
       ``equiv`` compares the final netlist with the resynthesized RTL, so it would fail, and the gate-level
       bench would read the old ID.
     - serious
     - ``cluster-metal-synth`` synthesizes the patched copy with release 1.5's script, settings and tile
       views, without placing it, and both configurations name that netlist as ``files.synth`` for the size,
       ``equiv`` and gate-level bench checks.
     - ``equiv``, ``rtl`` and ``gatesim`` of ``cluster_metal_1200`` and ``cluster_metal_1125``
   * - 43
     - A read-only write in the first cycle after ``hresetn`` rises would be answered OKAY if the slave's
       registers were cleared by its synchronized reset, since the address phase would be lost.
     - not a fault
     - The slave captures the address phase in registers without reset and holds ``ahb_hreadyout`` low
       until its own reset has ended, so the write waits and then gets ERROR. The interface now says so.
     - ``+test=readonly``, a refused write in the first cycle after ``hresetn`` rises, beside the ID read of
       the same case in ``+test=fabric_reset``
   * - 44
     - A change file that moves only revision bit 0 and leaves the read-only gates unconnected passes an
       own proof that the fixed netlist differs from release 1.5's RTL, on ID bit 0 alone.
     - minor
     - No such proof is made. The faults check of both configurations holds one entry that drops the
       read-only gates from the change file, remakes the fixed DEF and must fail ``rtl``.
     - ``faults`` of ``cluster_metal_1200`` and ``cluster_metal_1125``
   * - 45
     - A byte comparison of the tile's files with release 1.5's reads one build against itself, since the
       tile is built once.
     - minor
     - Both configurations name release 1.5's tile build in their macro entries, and the hand-off's GDS,
       tile abstract and slow and fast tile views are compared with the hashes that ``cluster_metal_1200``
       recorded.
     - ``views-signed`` in ``make views-metal``

The bench patch (``eco/readonly_bench.patch``) was written from the interface, not from the RTL patch. Its
new run ``+test=readonly`` and the changed runs cover these cases.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - Bench run and check
   * - Each of ID, ROWS0, ROWS1, MARKED0 and MARKED1 written, with the bus otherwise idle
     - ``readonly``: ERROR in the cycles of an address outside the map (first cycle ``ahb_hresp`` high and
       ``ahb_hreadyout`` low, second both high), every register read back unchanged, ID 0x46410703
   * - CTRL, STATUS and SCRATCH written just before a refused write
     - ``readonly``: each write performed and read back
   * - Refused writes between streams with faults and marked rows, some as a counter steps
     - ``readonly``: counters and STATUS keep their counted values, and the streams are checked word by word
   * - A refused write whose address phase ends a core-side access, while its handshake returns to idle
     - ``readonly``: ERROR in the cycles of an address outside the map, without waiting for the handshake, the next access pipelined at once
   * - A refused write during a core reset and as one begins
     - ``readonly``: ERROR, with no effect after the reset
   * - A refused write on each of the first 20 ``hclk`` edges after ``rst_n`` rises, one per reset
     - ``readonly``: ERROR, and a SCRATCH read after it shows the core never saw the write
   * - A refused write in the first cycle after ``hresetn`` rises
     - ``readonly``: one or two wait states more than at other times, then ERROR, the counters kept
   * - ID read after reset and in the first cycle after ``hresetn`` rises
     - ``registers``, ``fabric_reset``: 0x46410703
