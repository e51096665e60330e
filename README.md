# Furlong-ATTN

Furlong-ATTN is one cluster of a torus attention accelerator: eight identical tiles in a 2 x 4 mesh that run
the online softmax of FlashAttention on FP8 (E4M3) queries, keys and values with a head dimension of 64.
Query rows stream east through a tile row and blocks of seven keys stream south through a tile column. Every
64 cycles each tile folds the passing query row into the passing key block and updates the row's FP32
running max, running sum and output row on their way east. A normalizer on the east edge turns a row's last
pass into BF16. The cluster is built in ASAP7 at the SS corner with AHB-Lite control on a 500 MHz fabric
clock.

Release 1.5 is one set of base layers for both grades of the core clock, 833.3 ps (1.2 GHz) and 888.8 ps
(1.125 GHz). It is release 1.3's function, ports and cycle behaviour, laid out once at both levels with the
1.2 GHz grade's flow, with spare-cell islands at both levels and ID's revision byte in tie-cell pairs, so that
a later fix of function changes only metal. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst),
how the chip team places it and orders a metal-only fix in [doc/integration.rst](doc/integration.rst), and the
releases, each with its figures, in [doc/release_1.0.rst](doc/release_1.0.rst) to
[doc/release_1.5.rst](doc/release_1.5.rst).

<img src="doc/figures/tile_spare_islands.png" width="420" alt="Tile of release 1.5, 81 x 81 um: placed cells, the 15 spare islands on a 20 um grid and their 15 um reach">

**Release 1.5 is signed off at both clocks.** Its four configurations, the tile and the cluster at 833.3 ps
(`tile_spare_1200`, `cluster_spare_1200`) and at 888.8 ps (`tile_spare_1125`, `cluster_spare_1125`), each say
`SIGNOFF PASS` in one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit 6dadfa4, the
release commit, on a build folder that started empty (171 minutes; run record
[runs/signoff_release_1_5.rst](runs/signoff_release_1_5.rst)). The same call laid out and signed off releases
1.0 to 1.4 again with their own checks, and failed in one configuration of release 1.1, whose `mutants` check
could not start a bench run ("Text file busy", a race in the sign-off command's runner); the run record gives
that configuration's run alone. The commits after 6dadfa4 add the trial metal-only fix stage, which is
not part of the release, and change documents, figures and run records.

## Targets and results

Every figure below comes from the release run named above and `make views-spare` after it. "Tile run" and
"cluster run" are the sign-off runs of each clock, "own checks" the project's scripts on their final layouts
(`make checks-spare`). One layout serves both columns, so the layout figures are the same in both.

| target | bar | 833.3 ps (1.2 GHz) | 888.8 ps (1.125 GHz) | made by |
|---|---|---|---|---|
| sign-off verdict, tile and cluster | `SIGNOFF PASS` | `SIGNOFF PASS` at both levels | `SIGNOFF PASS` at both levels | tile and cluster runs |
| core clock at SS, 0.63 V, 100 C | the grade's | 833.3 ps | 888.8 ps | the locked limits |
| tile setup at SS, func / shift | >= +20 ps | +34.1 / +41.4 ps | +41.4 / +41.4 ps | tile run |
| tile hold at FF, both modes | >= +5 ps | +7.6 ps | +7.6 ps | tile run |
| top setup at SS / hold at FF, with the tile's views | >= +20 / +5 ps | +25.1 / +8.7 ps | +80.6 / +8.7 ps | cluster run |
| flat setup at SS / hold at FF, both modes | >= +20 / +5 ps | +33.2 / +8.5 ps | +88.7 / +8.5 ps | own checks, `scripts/flat_timing.tcl` |
| flat across the tile pins, setup / hold | >= +20 / +5 ps | +75.2 / +25.2 ps | +130.7 / +25.2 ps | own checks |
| clock skew across the cluster, flat, SS / FF | <= 100 ps | 37.2 / 27.6 ps | 37.2 / 27.6 ps | own checks, `scripts/check_skew.tcl` |
| lane input hold budget, flat at FF | no earlier than 12 ps after the tile's mean | 23.8 ps after | 23.8 ps after | own checks, `scripts/hold_budget.tcl` |
| tile power at the power virus, TT | <= 13.38 / 12.54 mW | 13.08 mW | 12.30 mW | tile run |
| cluster power at the power virus, TT | <= 125.6 / 117.7 mW | 123.88 mW | 116.44 mW | cluster run |
| static IR drop, tile share, VDD / VSS | <= 0.5% | 0.402% / 0.354% | 0.377% / 0.332% | tile run |
| static IR drop, top share, VDD / VSS | <= 1.9% | 1.061% / 0.932% | 0.998% / 0.874% | cluster run |
| both levels at 1.25 x power-virus power, VDD / VSS | <= 3% per rail | 1.83% / 1.61% | 1.72% / 1.51% | the two runs' worst drops added and scaled, at 25 C |
| SLVT share, tile / top | <= 32% per level | 16.2% / 7.8% | 16.2% / 7.8% | own checks, `scripts/check_slvt.tcl` |
| placed cells, tile / top | <= 52,000 / 28,000 (limits) | 27,622 / 21,213 | 27,622 / 21,213 | tile and cluster runs |
| tile utilization of the L-shape, placed, islands counted | 58% within 2 points | 59.5% | 59.5% | `scripts/check_floorplan.py --islands 15` |
| spare islands, tile / top | 15 / 25, complete and fixed | 15 (26.9 um2, every cell within 14.6 um) / 25 (44.8 um2) | the same | `scripts/check_islands.py` on the judged DEFs |
| revision pairs | 16 cells, each pair adjacent | 16, abutting, within 0.9 x 5.1 um beside the ID register | the same | `scripts/check_islands.py --revision` |
| scan chains, spare flops on them | <= 250 flops | 148 chains, longest 219; 290 spare flops | the same | own checks, `scripts/scan_shift.sh` |
| outline and abstract pins | 1.0's outline; pins equal to 1.0's | 81.0 x 81.0 um and 381.096 x 182.04 um; tile 463 pins, top 1,738, equal | the same | `goals`, `scripts/compare_pins.py` in `make views-spare` |
| routing and DRC | no marker beyond a stock ASAP7 block's | router 0; deck 0 on the windows drawn | the same | tile and cluster runs |
| LVS | pass | pass at both levels | pass at both levels | tile and cluster runs |
| top's final netlist equal to the RTL | proved, and seen to fail on a wrong netlist | EQUIVALENT | the same netlist | own checks, `cluster-spare-equiv-final` |
| RTL equal to release 1.3's, ID 0x46410702 | proved, and not equal with one revision bit flipped | EQUIVALENT; NOT EQUIVALENT with bit 0 flipped | the same | `spare-equiv-rtl` and its self-test |
| no unknown control output after reset | 0 | 0 of 607, RTL and gates | the same | own checks, `scripts/fourstate.sh` |
| fold period in a sustained run, MACs per cycle | <= 64 cycles, >= 112 | 64 and 112 | 64 and 112 | bench `+test=virus` |
| mutants caught, line and branch coverage | 85% (70% control); 90% | cluster 100% (95%), 99.2% and 99.1% | cluster 100% (95%), 99.2% and 99.1% | cluster runs |

The cells planned in the locked limits (52,000 for the tile, 28,000 for the top) are twice the requirements'
estimates of about 26,000 and 14,000; the size check's bar is 1.5 times the planned figure. The figures of
releases 1.0 to 1.4 are in their notes.

## What is closed and what is open

Closed, each by the run named above: the revision byte in tie-cell pairs, proved equal to release 1.3's RTL
and seen to fail with one bit flipped, with the locked bench passing unchanged at both periods; the islands
at both levels, placed fixed between the first global placement and legalization and counted by the
floorplan, scan and islands checks; one layout of each level signed off at both clocks, with every own check
passing at both (run record [runs/spare_base.rst](runs/spare_base.rst)); the lane hold budget re-derived on
the new top and kept; the base's hand-off (`make views-spare`) with the constraints of both clocks, the chain
lists read back against its netlists and the islands' lists, both abstracts equal to 1.0's; CI's run of the
base's tile through the island step. Before the release, a trial metal-only fix on scratch copies of both
levels kept the base layers, pins and outline in sign-off's frozen check and passed routing, DRC, LVS and
slack at 888.8 ps ([runs/spare_trial_fix.rst](runs/spare_trial_fix.rst)); it is not released.

Open, each with its cause:

* **Cluster `rtl` (tool), releases 1.0 to 1.2**, and **`frozen` with `goals:cells_moved` (tool), release
  1.2**, in [signoff/pending](signoff/pending). Tried again with sign-off 1.6d in the release run; the own
  proofs and the byte comparison named there stand in. Releases 1.3 to 1.5 need none of them.
* **DRC is sampled.** For a die of this size the check runs the deck on the 10 um windows that it draws.
* **IR at 85 C is an estimate.** The kit's only typical library is at 25 C, and the combined figure adds the
  two levels' worst drops.
* **The sensor's current is a planning figure** (0.07 mW in each tile).
* **The top's channels carry no islands**, so a top cell there may be up to 91 um from one.
* **The trial fix checked no function.** Its netlists differ from the RTL on purpose, and its top's goals
  check had no bench figures, since the bench was left out.
* **The bench at the grade's clock ratio.** The locked bench passes every run at 0.8333 ns, but its
  `registers` run keeps only 1 to 9 core cycles before its own schedule guard ([tb/README.rst](tb/README.rst)).
* **Lane output registers stay SLVT**, and **mutants survive** the locked bench ([tb/README.rst](tb/README.rst)).
* **CI lays out no top and routes no tile.** It runs the tiles of releases 1.2, 1.4 and 1.5 through placement
  with their checks; no earlier CI run was dropped. It runs the benches with their mutants ahead of the layouts.
* **The sign-off command's mutant runner failed twice to start a bench run** ("Text file busy"), once in
  `cluster_eco1` in the release run and once in a CI dry run beside all six CI groups. Each configuration
  passed its `mutants` check when run again; the runner is the command's own, so nothing here retries it.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with pytest and matplotlib, and the tools
named in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, layout,
simulation and equivalence, and the commands of releases 1.0 to 1.4. Other files speak of those steps only by
name.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, the own checks against their bad inputs, the testbench with mutants and coverage, the locked bench on release 1.3's copy, the tiles of releases 1.2, 1.4 and 1.5 through placement with their early sign-off, floorplan, scan, equivalence and island checks, the early sign-off of the top, and release 1.3's RTL proof with its failing case |
| `make tile-spare-views`, `make cluster-spare-views` | release 1.5: the tile with its islands and the top with its islands and revision pairs, from RTL to GDS with their abstracts and views, in `build/tile_spare` and `build/cluster_spare` |
| `make checks-spare` | the base's own checks at both clocks on the final layouts of its sign-off runs, its RTL and final-netlist proofs, and the islands checks |
| `make signoff` | releases 1.0 to 1.5 to GDS, `signoff run` on all twelve configurations, and the project's own checks of each release |
| `make views-spare` | the base's hand-off folder, `build/handoff_spare`, read back with its manifest |
| `make views`, `make views-1200` | the hand-offs of release 1.3 and of the 1.2 GHz grade (release 1.4) |
| `make tile-spare-trial`, `make cluster-spare-trial` | the trial metal-only fix on scratch copies of the routed base (not released) |

`build/` may be a link to a folder elsewhere and is never committed.
