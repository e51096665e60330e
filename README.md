# Furlong-ATTN

Furlong-ATTN is one cluster of a torus attention accelerator: eight identical tiles in a 2 x 4 mesh that run
the online softmax of FlashAttention on FP8 (E4M3) queries, keys and values with a head dimension of 64.
Query rows stream east through a tile row and blocks of seven keys stream south through a tile column. Every
64 cycles each tile folds the passing query row into the passing key block and updates the row's FP32
running max, running sum and output row on their way east. A normalizer on the east edge turns a row's last
pass into BF16. The cluster is built in ASAP7 at the SS corner with AHB-Lite control on a 500 MHz fabric
clock.

Release 1.7 raises every NaN event of the tiles as the specification states it: a NaN code in any valid q, k
or v word sets its tiles' bits of STATUS, also for a lone query or key word and for a value word that a fold
counts as zero for its wrong `v_first`, which releases 1.0 to 1.6 missed. No data word changes, and ID reads
0x46410704. The fix is made in metal alone on release 1.5's base, which serves both grades of the core clock,
833.3 ps (1.2 GHz) and 888.8 ps (1.125 GHz): nine spare gates of the tile's islands 12 to 14 and three pins of
its score and value arrays on release 1.5's routed tile, and three revision pins on release 1.6's routed top.
The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), how the chip team places it and takes a metal-only fix in
[doc/integration.rst](doc/integration.rst), and the releases, each with its figures, in
[doc/release_1.0.rst](doc/release_1.0.rst) to [doc/release_1.7.rst](doc/release_1.7.rst).

<img src="doc/figures/tile_nan_fix.png" width="420" alt="Release 1.7's fix: the tile's islands 12 to 14 and the score and value arrays' gates with the new wires by layer and release 1.5's wires dashed">

**Release 1.7 is signed off at both clocks.** Its four configurations, the fixed tile and the fixed cluster at
833.3 ps (`tile_nan_1200`, `cluster_nan_1200`) and at 888.8 ps (`tile_nan_1125`, `cluster_nan_1125`), each
say `SIGNOFF PASS` in one release run on a clean clone of commit fae11e0 with a build folder that started
empty: `make signoff-nan SIGNOFF_RECORD=--record`, which builds release 1.5's layouts and release 1.6's fix
again as the bases (run record [runs/signoff_release_1_7.rst](runs/signoff_release_1_7.rst)). The call stopped
after the two tile runs, when a command meant for a development run ended its shell; the rest of the target
(the top's fix and views, the top's two runs with `--record`, `make checks-nan`) ran in the same clone in the
target's order. The island check there stopped on a list split by a line break; commit ebb4307, the release
commit, joins it and differs from fae11e0 otherwise only in documents and run records, and the check and
`make views-nan` then ran at ebb4307 in the same clone. The earlier releases' configurations were not signed
off again at this commit; their files changed only in the words of one crossing's reason. The commits after ebb4307 change documents, figures and run records, and add a second bench with one more run (`max_ties`, below), which the `tile` and `cluster` configurations and release 1.7's four take in their mutants and coverage checks. A release run does not count a second bench, and release 1.7's verdicts are those of the release run.

## Targets and results

Every figure below comes from the release run named above and `make views-nan` after it. "Tile run" and
"cluster run" are the sign-off runs of each clock on the one fixed tile and the one fixed top, "own checks"
the project's scripts on the final layouts (`make checks-nan`). Release 1.6's figures are in
[doc/release_1.6.rst](doc/release_1.6.rst) and beside release 1.7's in [doc/release_1.7.rst](doc/release_1.7.rst).

| target | bar | 833.3 ps (1.2 GHz) | 888.8 ps (1.125 GHz) | made by |
|---|---|---|---|---|
| sign-off verdict, tile and cluster | `SIGNOFF PASS` | `tile_nan_1200`, `cluster_nan_1200` PASS | `tile_nan_1125`, `cluster_nan_1125` PASS | tile and cluster runs |
| core clock at SS, 0.63 V, 100 C | the grade's | 833.3 ps | 888.8 ps | the locked limits |
| frozen, tile against release 1.5's | base layers, pins and outline kept; 0 cells added, removed, moved, resized | kept; 0, 0, 0, 0; 29 nets routed again | the same layout | tile runs, `frozen` and `goals` |
| frozen, top against release 1.6's | the same | kept; 0, 0, 0, 0; 6 nets routed again | the same layout | cluster runs |
| GDS layers changed against the bases | metal and via only, each named | tile: M1 to M6 and V1 to V5 in the tile cell; cluster: the same in the tile and top cells | the same | own checks, `scripts/compare_gds_layers.py` |
| fixed netlists equal to the patched RTL and to its synthesis | proved; each fails on its fault | `rtl` and `equiv` pass at both levels; `faults` sees `rtl` fail (tile: `nan_seen`; top: `read_data[2]`) | the same | tile and cluster runs |
| tile setup at SS / hold at FF | >= +20 / +5 ps | +34.1 / +7.0 ps | +41.7 / +7.0 ps | tile runs |
| top setup at SS / hold at FF, with the tile's views | >= +20 / +5 ps | +25.1 / +8.6 ps | +80.6 / +8.6 ps | cluster runs |
| the tile fix's new paths, setup SS / hold FF, flat | >= +20 / +5 ps | +221.2 / +44.3 ps | +276.7 / +44.3 ps | own checks, `make nan-new-paths` |
| flat setup at SS / hold at FF, both modes | >= +20 / +5 ps | +33.8 / +8.4 ps | +89.3 / +8.4 ps | own checks, `scripts/flat_timing.tcl` |
| flat across the tile pins, setup / hold | >= +20 / +5 ps | +75.3 / +25.2 ps | +130.8 / +25.2 ps | own checks, the same script |
| clock skew across the cluster, flat, SS / FF | <= 100 ps | 37.2 / 27.6 ps | 37.2 / 27.6 ps | own checks, `scripts/check_skew.tcl` |
| lane input hold budget, flat at FF | no earlier than 12 ps after the tile's mean | 24.4 ps after | 24.4 ps after | own checks, `scripts/hold_budget.tcl` |
| tile power at the power virus, TT | <= 13.38 / 12.54 mW | 13.08 mW | 12.30 mW | tile runs |
| cluster power at the power virus, TT | <= 125.6 / 117.7 mW | 123.89 mW | 116.44 mW | cluster runs |
| static IR drop, tile share, VDD / VSS | <= 0.5% | 0.403% / 0.354% | 0.378% / 0.332% | tile runs |
| static IR drop, top share, VDD / VSS | <= 1.9% | 1.061% / 0.932% | 0.998% / 0.874% | cluster runs |
| both levels at 1.25 x power-virus power, VDD / VSS | <= 3% per rail | 1.83% / 1.61% | 1.72% / 1.51% | the two runs' worst drops added and scaled, at 25 C |
| SLVT share, tile / top | <= 32% per level | 16.2% / 7.8% | 16.2% / 7.8% | own checks, `scripts/check_slvt.tcl` |
| scan chains | <= 250 flops; both levels' lists equal to release 1.5's | 148 chains, longest 219; 32,014 and 3,472 flops in the same order | the same | own checks, `scripts/scan_shift.sh` and `make nan-chains` |
| islands and revision | used spares listed; revision 0x04 wired | tile: 9 gates of islands 12 to 14; top: 5 gates of island 2, revision 0x04 | the same | `scripts/check_islands.py` on the judged DEFs |
| outline and abstract pins | 1.0's outline; abstracts equal to release 1.5's | equal at both levels | the same | `goals`, `make views-nan` |
| routing, DRC, LVS | no marker beyond a stock ASAP7 block's; pass | router 0; deck 0 on the windows drawn; pass | the same | tile and cluster runs |
| no unknown control output after reset | 0 | 0 of 607, RTL and gates | the same | own checks, `scripts/fourstate.sh` |
| mutants caught, line and branch coverage | 85% (70% control); 90% | tile 96.7% (95%), 99.1%, 99.1%; top 100% (95%), 99.2%, 99.1% | the same | tile and cluster runs on the patched bench |
| fold period in a sustained run, MACs per cycle | <= 64 cycles, >= 112 | 64 and 112 | 64 and 112 | bench `+test=virus` |

## What is closed and what is open

Closed, each by the run named above: every NaN event from the valid of the word that carries the code, in the
RTL patch and a bench patch, five of whose seven cases fail on release 1.6's RTL and which fails on all eight
hand-made mutants of the new logic; the fix made in metal alone on release 1.5's routed tile and release 1.6's
routed top from change files, judged at global route before routing; both clocks signed off at both levels
with frozen base layers, pins and outline and no cell added, removed, moved or resized; each level's fault
failing `rtl`; every own check at both clocks, with the layer comparison of each level's GDS seen to fail on a
base layer changed, the chain lists equal to release 1.5's and seen to fail on two flops swapped; the hand-off
(`make views-nan`) with both abstracts equal to release 1.5's. The flat timing check now holds the flat
figures to the bar of the table above (+20 ps setup at SS, +5 ps hold at FF, for the whole cluster and across
the tile pins) and fails on the test design at +12.3 ps setup and at +2.0 ps hold, which it passed before;
release 1.7's own checks ran it. The interface and the crossing reason of the fabric reset say what the
design does in the six places where they were short or wrong. The run record of the fix is
[runs/metal_nan.rst](runs/metal_nan.rst).

The second bench's `max_ties` run sends m words of +0, -0 and subnormals against a block max of +0, each of
which must leave the east pins bit for bit. On a softmax whose order key also reads the top fraction bit in
its zero test, it fails with four lane errors (a negative subnormal m word replaced by +0), where the locked
bench's eleven runs pass. It runs in CI in the coverage and mutants
checks of the tile and top and of release 1.7's patched copy, and in the simulator, where the top's sign-off
fault entry plants the change and requires the run to fail (development runs at da57953 to b371cce, run
record [runs/order_key_ties.rst](runs/order_key_ties.rst)). No RTL changed.

Open, each with its cause:

* **Cluster `rtl` (tool), releases 1.0 to 1.2**, and **`frozen` with `goals:cells_moved` (tool), release
  1.2**, in [signoff/pending](signoff/pending). Sign-off is still 1.6d, with which release 1.6's release run
  tried them again; they were not run again here. The own proofs and the byte comparison named there stand
  in. Releases 1.3 to 1.7 need none of them.
* **Releases 1.0 to 1.6 were not signed off again at this commit.** `make signoff`, which now ends with
  release 1.7's steps, was not run whole; release 1.6's release run at 94584d4 is their latest.
* **DRC is sampled.** For a die of this size the check runs the deck on the windows that it draws.
* **IR at 85 C is an estimate.** The kit's only typical library is at 25 C, and the combined figure adds the
  two levels' worst drops.
* **The sensor's current is a planning figure** (0.07 mW in each tile).
* **The top's channels carry no islands**, so a top cell there may be up to 91 um from one. The top's island 2
  has five gates and both flops left; the tile's islands 12, 13 and 14 have five, nine and seven.
* **A value word outside every row**: the documents do not say what it does to the framing check, so the
  bench's seventh NaN case compares only the nan bits ([tb/README.rst](tb/README.rst), section Release 1.7).
* **One hand-made mutant of release 1.6's logic survives**: the read-only term dropped from the handshake's
  start alone, taken as equivalent at the pins by reasoning, not proved ([tb/README.rst](tb/README.rst),
  section Release 1.6).
* **The bench at the grade's clock ratio.** The locked bench passes every run at 0.8333 ns, but its
  `registers` run keeps only 1 to 9 core cycles before its own schedule guard ([tb/README.rst](tb/README.rst)).
* **Lane output registers stay SLVT**, and **mutants survive**: tile 12 and 97 and cluster 105, as in earlier
  releases ([tb/README.rst](tb/README.rst)).
* **The second bench runs on RTL only.** Sign-off takes `max_ties` in its coverage and mutants checks, not in
  its bench or gate-level checks, and a release run does not count it. The configurations of releases 1.1 to
  1.6 do not take it, though their RTL holds the same softmax.
* **CI lays out no top and routes no tile.** It runs the tiles of releases 1.2, 1.4 and 1.5 through placement
  with their checks, the benches of releases 1.6 and 1.7 with their mutants on RTL, and the layer comparison's
  self-tests on small layouts; the comparison's test on real GDS files is skipped there.
* **The sign-off command's mutant runner failed twice to start a bench run** ("Text file busy"), in release
  1.5's release run and in a CI dry run. It started every bench run in the release runs of 1.6 and 1.7; the
  runner is the command's own, so nothing here retries it.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with pytest and matplotlib
(`python3 -m pip install pytest matplotlib`; CI installs pytest alone, as it draws no picture), and the tools
named in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, layout,
simulation and equivalence, and the commands of releases 1.0 to 1.7. Other files speak of those steps only by
name.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, the own checks against their bad inputs (the layer comparison's self-tests among them), the testbench with mutants and coverage and the second bench's `max_ties` run in both, the top's fault check with that run in the simulator, the locked bench on release 1.3's copy, the patched benches of releases 1.6 and 1.7 with their mutants and coverage on RTL, the tiles of releases 1.2, 1.4 and 1.5 through placement with their early sign-off, floorplan, scan, equivalence and island checks, the early sign-off of the top, and release 1.3's RTL proof with its failing case |
| `make ties-bench`, `make ties-bench-nan`, `make ties-run` | the second bench: the locked bench, or release 1.7's patched copy, with the `max_ties` run added by `tests/bench/max_ties.patch`, in `build/bench`; and that run in the simulator on the RTL |
| `make cluster-metal-synth` | release 1.6: the patched copy synthesized with release 1.5's settings, not placed, as the file that sign-off compares the fixed netlist with |
| `make tile-nan-global`, `make tile-nan-views`, `make cluster-nan-global`, `make cluster-nan-views` | release 1.7's fixes from the change files `flow/metal/nan_tile_changes.txt` on a copy of release 1.5's routed tile and `flow/metal/nan_cluster_changes.txt` on a copy of release 1.6's routed top: up to global route with the new paths' slack, then routed to GDS and views, in `build/tile_nan` and `build/cluster_nan` |
| `make function-nan`, `make checks-nan` | release 1.7's patched bench with mutants and coverage at both levels; the fixed levels' own checks at both clocks, with the layer comparison of each GDS against its base's |
| `make signoff-nan` | release 1.7 alone from a clean checkout: its bases, its fixes, `signoff run` on its four configurations and its own checks |
| `make cluster-metal-global`, `make cluster-metal-final` | release 1.6's fix on a copy of release 1.5's routed top from the change file `flow/metal/readonly_changes.txt`: up to global route with the new paths' slack at both corners, then routed to GDS, in `build/cluster_metal` |
| `make function-metal`, `make checks-metal` | the patched bench with mutants and coverage; the fixed top's own checks at both clocks, with the layer comparison of its GDS against release 1.5's |
| `make tile-spare-views`, `make cluster-spare-views`, `make checks-spare` | release 1.5: the base's tile and top from RTL to GDS with their islands and views, and their own checks |
| `make signoff` | releases 1.0 to 1.7 to GDS, `signoff run` on all eighteen configurations, and the project's own checks of each release |
| `make views-nan`, `make views-metal`, `make views-spare` | the hand-off folders of releases 1.7, 1.6 and 1.5, `build/handoff_nan`, `build/handoff_metal` and `build/handoff_spare`, read back with their manifests |
| `make views`, `make views-1200` | the hand-offs of release 1.3 and of the 1.2 GHz grade (release 1.4) |

`build/` may be a link to a folder elsewhere and is never committed.
