# Furlong-ATTN

Furlong-ATTN is one cluster of a torus attention accelerator: eight identical tiles in a 2 x 4 mesh that run
the online softmax of FlashAttention on FP8 (E4M3) queries, keys and values with a head dimension of 64.
Query rows stream east through a tile row and blocks of seven keys stream south through a tile column. Every
64 cycles each tile folds the passing query row into the passing key block and updates the row's FP32
running max, running sum and output row on their way east. A normalizer on the east edge turns a row's last
pass into BF16. The cluster is built in ASAP7 at the SS corner in two grades, for 1.125 GHz and for 1.2 GHz,
with AHB-Lite control on a 500 MHz fabric clock. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst),
how the chip team places it in [doc/integration.rst](doc/integration.rst), and its releases in
[doc/release_1.0.rst](doc/release_1.0.rst) to [doc/release_1.4.rst](doc/release_1.4.rst). Release 1.1 adds the
marked-row counters MARKED0 and MARKED1 and revision 0x02, as an ECO on the routed cluster of release 1.0.
Release 1.2 lays the tile out again for power under the routed top of 1.1. Release 1.3 writes the east edge's
stage arrays with falling ranges in the RTL, which synthesizes to the same netlist, and keeps release 1.2's
layout; it is the 1.125 GHz grade. Release 1.4 is the 1.2 GHz grade: release 1.3's RTL laid out again at both
levels for a core clock of 833.3 ps, in the same outline, notch, pins, channels and grid, so that either grade
goes into the same slot.

<img src="doc/figures/cluster_1200_final.png" width="600" alt="Routed cluster of the 1.2 GHz grade, 381.1 x 182.0 um: eight tiles, the edge strips and the channels (M3 to M6 shown)">

**Both grades are signed off.** The 1.125 GHz grade (release 1.3: tile `tile_power`, cluster `cluster_recode`)
and the 1.2 GHz grade (release 1.4: tile `tile_1200`, cluster `cluster_1200`) each say `SIGNOFF PASS` at both
levels in one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit 8de2501, the release commit
of 1.4, on a build folder that started empty (115 minutes; run record
[runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst)). The commits after 8de2501 change only documents,
figures and run records. The same call signed off the earlier releases again: release 1.0's tile (`tile`)
passes, and the clusters of releases 1.0, 1.1 and 1.2 (`cluster`, `cluster_eco1`, `cluster_power`) stay
`SIGNOFF OPEN` under their `tool:` rows in [signoff/pending](signoff/pending), since their RTL keeps the rising
ranges that sign-off's `rtl` check mis-reads.

## Targets and results

Every figure below comes from the release run named above, at 8de2501, and `make views` and `make views-1200`
after it. "Tile run" and "cluster run" are each grade's sign-off runs (`tile_power` and `cluster_recode` at
1.125 GHz, `tile_1200` and `cluster_1200` at 1.2 GHz); "own checks" are the project's scripts on each grade's
final layouts (`make checks-recode`, `make checks-1200`). The recorded figures are in
[runs/signoff.csv](runs/signoff.csv). Where a bar differs between grades, both are given.

| target | bar | 1.125 GHz, release 1.3 | 1.2 GHz, release 1.4 | made by |
|---|---|---|---|---|
| sign-off verdict, tile and cluster | `SIGNOFF PASS` | `SIGNOFF PASS` at both levels | `SIGNOFF PASS` at both levels | tile and cluster runs |
| core clock at SS, 0.63 V, 100 C | 888.8 / 833.3 ps | 888.8 ps | 833.3 ps | the locked limits |
| tile setup at SS, func / shift | >= +20 ps | +27.5 / +27.5 ps | +26.6 / +33.2 ps | tile run |
| tile hold at FF, both modes | >= +5 ps | +9.6 ps | +7.5 ps | tile run |
| top setup at SS / hold at FF, with the tile's views | >= +20 / +5 ps | +33.7 / +7.3 ps | +36.4 / +7.4 ps | cluster run |
| flat setup at SS / hold at FF, both modes | >= +20 / +5 ps | +32.3 / +5.1 ps | +26.4 / +7.4 ps | own checks, `scripts/flat_timing.tcl` |
| flat across the tile pins, setup / hold | >= +20 / +5 ps | +52.5 / +18.4 ps | +76.9 / +23.2 ps | own checks |
| clock skew across the cluster, flat, SS / FF | <= 100 ps | 48.2 / 32.6 ps | 31.7 / 29.1 ps | own checks, `scripts/check_skew.tcl` |
| port registers from their mean clock arrival, tile | sign-off's window | 8.6 ps | 10.0 ps | tile run |
| lane input hold budget, flat at FF | no earlier than 12 ps after the tile's mean | 22.5 ps after | 22.7 ps after | own checks, `scripts/hold_budget.tcl` |
| tile power at the power virus, TT | <= 12.54 / 13.38 mW | 12.13 mW | 13.01 mW | tile run |
| cluster power at the power virus, TT | <= 117.7 / 125.6 mW | 114.43 mW | 122.93 mW | cluster run |
| static IR drop, tile share, VDD / VSS | <= 0.5% | 0.306% / 0.292% | 0.336% / 0.333% | tile run |
| static IR drop, top share, VDD / VSS | <= 1.9% | 0.972% / 0.890% | 0.934% / 0.965% | cluster run |
| both levels at 1.25 x power-virus power, VDD / VSS | <= 3% per rail | 1.60% / 1.48% | 1.59% / 1.62% | the two runs' worst drops added and scaled, at 25 C |
| SLVT share, tile / top | <= 32% per level | 15.1% / 5.4% | 17.9% / 7.6% | own checks, `scripts/check_slvt.tcl` |
| placed cells, tile / top | <= 52,000 / 28,000 (limits) | 27,050 / 20,058 | 27,528 / 20,645 | tile and cluster runs |
| tile utilization of the L-shape, placed | 58% within 2 points | 58.8% | 59.1% | `scripts/check_floorplan.py` |
| outline and abstract pins | 1.0's outline; pins equal to 1.0's | 81.0 x 81.0 um and 381.096 x 182.04 um; tile 463 pins, top 1,738, equal | the same, equal | `goals`, `scripts/compare_pins.py` in `make views`, `views-1200` |
| scan chains | <= 250 flops | 148 chains, longest 250 | 148 chains, longest 216 | own checks, `scripts/scan_shift.sh` |
| routing and DRC | no marker beyond a stock ASAP7 block's | router 0; deck 0 on the windows drawn | router 0; deck 0 on the windows drawn | tile and cluster runs |
| LVS | pass | pass at both levels | pass at both levels | tile and cluster runs |
| sign-off `rtl` at the cluster | pass | pass, 7 of 7; 106 of 15,140 points on random cycles | pass, 7 of 7; 106 of 15,140 points on random cycles | cluster run |
| top's final netlist equal to the RTL | proved, and seen to fail on a wrong netlist | EQUIVALENT | EQUIVALENT | own checks, `recode-equiv-final`, `cluster-1200-equiv-final` |
| no unknown control output after reset | 0 | 0 of 607, RTL and gates | 0 of 607, RTL and gates | own checks, `scripts/fourstate.sh` |
| fold period in a sustained run, MACs per cycle | <= 64 cycles, >= 112 | 64 and 112 | 64 and 112 | bench `+test=virus` |
| mutants caught, line and branch coverage | 85% (70% control); 90% | cluster 100% (95%), 99.2% and 99.1% | cluster 100% (95%), 99.2% and 99.1% | cluster runs |

The cells planned in the locked limits (52,000 for the tile, 28,000 for the top) are twice the requirements'
estimates of about 26,000 and 14,000; the size check's bar is 1.5 times the planned figure.

## What is closed and what is open

Closed, each by the run named above: the 1.2 GHz grade at both levels, with its budget (release 1.3 timed at
833.3 ps in path families, `make budget-1200`), a trial synthesis at 833.3 ps within the outline, one tile
layout and three top layouts, the last with release 1.0's strips (run record
[runs/grade_1200.rst](runs/grade_1200.rst)); its lane hold budget re-derived on its own routed top and kept; its
hand-off (`make views-1200`) with both abstracts equal to 1.0's; CI's run of the grade's tile through placement.
The 1.125 GHz grade (release 1.3) is signed off again with its figures unchanged, and `make views` still gives
its hand-off. Closed in earlier releases: see [doc/release_1.3.rst](doc/release_1.3.rst) and the notes before it.

Open, each with its cause:

* **Cluster `rtl` (tool), releases 1.0 to 1.2.** The check reads the east edges' rising-range stage arrays
  (`[0:LAST]`) packed with element e on bit LAST-e and pairs bit b with the netlist register of element b, so
  1,090 next states of release 1.0 are compared with the wrong registers, and 1,094 of releases 1.1 and 1.2.
  Tried again with sign-off 1.6d in the release run. Their RTL stays as released, so the rows stay, and `make
  -f tools/cluster.mk cluster-equiv-final`, `make eco-equiv-final` and `make power-equiv-final` prove each final
  netlist equal to its RTL ([runs/cluster_rtl_check.rst](runs/cluster_rtl_check.rst)). Releases 1.3 and 1.4
  need none of them.
* **Cluster `frozen` and `goals:cells_moved` (tool), release 1.2.** The check stops on a top equal to its start
  ("frozen.start is the final layout itself") and gives no `cells_moved` figure. Tried again in the release
  run. `make power-frozen-check` compares the final DEF and netlist with release 1.1's byte for byte, fails on a
  copy with one cell moved by a site, and stands in, for release 1.3 too, whose configuration has no
  `[frozen]` table for that reason. The grade is a new layout and has none either.
* **DRC is sampled.** For a die of this size the check runs the deck on the 10 um windows that it draws. The
  rest of each die has not been checked by the deck.
* **IR at 85 C is an estimate.** The kit's only typical library is at 25 C; no run at 85 C was made
  (specification, section Temperature). The combined figure adds the two levels' worst drops.
* **The sensor's current is a planning figure** (100 uA, 0.07 mW), counted in the tile's power and IR runs as
  the macro's power, until the sensor's own figure is known.
* **The bench at the grade's clock ratio.** Release 1.3's locked bench passes every run at 0.8333 ns, but its
  `registers` run keeps only 1 to 9 core cycles before its own schedule guard at either period, its half period
  is rounded to 0.834 ns, and release 1.0's bench fails that guard at 0.8333 ns ([tb/README.rst](tb/README.rst)).
* **Flat hold at the west ports of the 1.125 GHz grade has 0.1 ps over the target** (+5.1 ps at FF against
  +5 ps), where flat timing takes the port budgets' reference from every register of the cluster
  ([runs/flat_hold_path.rst](runs/flat_hold_path.rst)). The 1.2 GHz grade has +7.4 ps.
* **Lane output registers stay SLVT** in both grades.
* **Surviving mutants.** Three mutants survive the bench of 1.0, two of them equivalent; on release 1.1's copy
  one survives. [tb/README.rst](tb/README.rst) explains each. The bench is locked and unchanged.
* **CI lays out no top and routes no tile.** It runs release 1.2's tile and the grade's tile through placement
  with their early sign-off, floorplan, scan and equivalence checks, release 1.3's RTL proof with its failing
  case and the locked bench on the recoded copy; the rest runs in `make signoff`.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with pytest (and matplotlib for the IR maps and the ECO picture),
and the tools named in [tools/README.rst](tools/README.rst), which holds every command line of synthesis,
layout, simulation and equivalence. Other files speak of those steps only by name.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, the own checks against their bad inputs, the testbench with mutants and coverage at both levels and on release 1.1's patched copy, the locked bench on release 1.3's recoded copy, the tiles of 1.0, 1.2 and the 1.2 GHz grade through placement with their early sign-off and floorplan, scan and equivalence checks, the early sign-off of the top, and the proof of release 1.3's RTL against 1.1's with its failing case |
| `make -f tools/flow.mk tile-views` | release 1.0's tile from RTL to GDS, its abstract and one Liberty view per corner |
| `make -f tools/cluster.mk cluster-final` | release 1.0's cluster from RTL to GDS, with the tile's views and GDS |
| `make eco-final` | release 1.1: the patched copy synthesized and laid into the routed cluster of 1.0 by the ECO, to GDS |
| `make power-tile-views` | release 1.2's tile from RTL to GDS with its views, in `build/tile_power` (every `tile-*` target has a `power-tile-*` twin) |
| `make power-cluster-final` | release 1.2's top: the routed top of 1.1 with the new tile's views, to GDS |
| `make recode-synth`, `make recode-equiv` | release 1.3: the recoded copy synthesized, and its RTL proved equal to release 1.1's |
| `make tile-1200-views`, `make cluster-1200-views` | release 1.4, the 1.2 GHz grade: its tile and its top from RTL to GDS with their abstracts and views, in `build/tile_1200` and `build/cluster_1200` (every `tile-*` and top target has a `tile-1200-*` or `cluster-1200-*` twin) |
| `make budget-1200`, `make checks-1200` | the grade's timing budget (release 1.3 timed at 833.3 ps in path families), and its own checks on the final layouts of its sign-off runs |
| `make signoff` | releases 1.0 to 1.4 to GDS, `signoff run` on tile, cluster, cluster_eco1, tile_power, cluster_power, cluster_recode, tile_1200 and cluster_1200, and the project's own checks of each release |
| `make views` | the hand-off folder of release 1.3, `build/handoff`, with its manifest, read back in fresh sessions, both abstracts' pins compared with 1.0's, and the timing views checked for corner order |
| `make views-1200` | the hand-off folder of the 1.2 GHz grade, `build/handoff_1200`, with the same read-back and checks and the comparison with the files that `cluster_1200` judged |
| `make views-1.2`, `make views-1.1`, `make views-1.0` | the views of releases 1.2, 1.1 and 1.0 in `build/handoff_1.2`, `build/handoff_1.1` and `build/handoff_1.0` |

Releases 1.0, 1.1 and 1.2 stay buildable from the same checkout. Their RTL, bench, patches, layout scripts and
sign-off configurations are unchanged: `make -f tools/cluster.mk cluster-final`, `make eco-final` and `make
power-cluster-final` rebuild their clusters, `signoff run` on `signoff/cluster.toml`, `cluster_eco1.toml` and
`cluster_power.toml` signs them off, and `make views-1.0`, `views-1.1` and `views-1.2` gather their views.
Release 1.1 is the patches `eco/rtl.patch` and `eco/tb.patch`, which `make eco-sources` applies to a copy in the
build folder, and the ECO on 1.0's routed database. Release 1.2's tile has its own settings, hooks and
constraints in `flow/tile_power/` and `constraints/tile_power*.sdc`. Release 1.3 is `eco/recode.patch` applied
after 1.1's patches to a copy of its own (`make recode-sources`, `build/recode/src`), with release 1.2's
layout and `signoff/cluster_recode.toml`. Release 1.4 reads the same copy and has its own constraints
(`constraints/tile_1200*.sdc`, `cluster_1200*.sdc`), settings (`flow/tile_1200/`, `flow/cluster_1200/`) and
configurations (`signoff/tile_1200.toml`, `signoff/cluster_1200.toml`).

`build/` may be a link to a folder elsewhere and is never committed.
