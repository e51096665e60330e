# Furlong-ATTN

Furlong-ATTN is one cluster of a torus attention accelerator: eight identical tiles in a 2 x 4 mesh that run
the online softmax of FlashAttention on FP8 (E4M3) queries, keys and values with a head dimension of 64.
Query rows stream east through a tile row and blocks of seven keys stream south through a tile column. Every
64 cycles each tile folds the passing query row into the passing key block and updates the row's FP32
running max, running sum and output row on their way east. A normalizer on the east edge turns a row's last
pass into BF16. The cluster is built in ASAP7 at the SS corner with AHB-Lite control on a 500 MHz fabric
clock.

Release 1.6 is the first change of function made in metal alone on release 1.5's base, which serves both
grades of the core clock, 833.3 ps (1.2 GHz) and 888.8 ps (1.125 GHz). A write to a read-only register (ID,
ROWS0, ROWS1, MARKED0 or MARKED1) now gets the two-cycle ERROR response and has no effect, and ID reads
0x46410703; everything else, and the tile, is release 1.5's. Five spare gates of the top's island 2 and the
revision byte's tie cells carry the change, and only the top's metal and via layers differ. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), how the chip team places it and takes a metal-only fix in
[doc/integration.rst](doc/integration.rst), and the releases, each with its figures, in
[doc/release_1.0.rst](doc/release_1.0.rst) to [doc/release_1.6.rst](doc/release_1.6.rst).

<img src="doc/figures/cluster_metal_fix.png" width="420" alt="Release 1.6's fix: island 2 and the AHB-Lite slave's gates with the new wires by layer and release 1.5's wires dashed">

**Release 1.6 is signed off at both clocks.** Its two configurations, the fixed cluster at 833.3 ps
(`cluster_metal_1200`) and at 888.8 ps (`cluster_metal_1125`), each say `SIGNOFF PASS` in one `make signoff
SIGNOFF_RECORD=--record` from a clean checkout of commit 94584d4, the release commit, on a build folder that
started empty (178 minutes; run record [runs/signoff_release_1_6.rst](runs/signoff_release_1_6.rst)). The
same call laid out releases 1.0 to 1.5 again and ran sign-off on all fourteen configurations with each release's
own checks; it exited 0. Three hand-off targets after it stopped at their first call on the IR map pictures,
as the machine's Python had no matplotlib, and passed when called again after it was installed. The commits
after 94584d4 change documents, figures and run records, and make a hand-off's manifest fail on a missing
picture.

## Targets and results

Every figure below comes from the release run named above and `make views-metal` after it. "Cluster run" is
the sign-off run of each clock on the one fixed top (`cluster_metal_1200`, `cluster_metal_1125`), "own
checks" the project's scripts on its final layout (`make checks-metal`). The tile is release 1.5's; its
figures, and release 1.5's figures of the top, are in [doc/release_1.5.rst](doc/release_1.5.rst) and
[doc/release_1.6.rst](doc/release_1.6.rst).

| target | bar | 833.3 ps (1.2 GHz) | 888.8 ps (1.125 GHz) | made by |
|---|---|---|---|---|
| sign-off verdict of the fixed cluster | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | cluster runs |
| tile | release 1.5's, unchanged | `tile_spare_1200` `SIGNOFF PASS` | `tile_spare_1125` `SIGNOFF PASS` | the same call, `levels` |
| core clock at SS, 0.63 V, 100 C | the grade's | 833.3 ps | 888.8 ps | the locked limits |
| frozen against release 1.5's top | base layers, pins and outline kept; 0 cells added, removed, moved, resized | kept; 0, 0, 0, 0; 16 nets routed again | the same layout | cluster runs, `frozen` and `goals` |
| GDS layers changed against release 1.5's | metal and via only, each named | M1 to M7 and V1 to V6, in the top cell alone | the same | own checks, `scripts/compare_gds_layers.py` |
| fixed netlist equal to the patched RTL and to its synthesis | proved; fails without the read-only gates | `rtl` and `equiv` pass; `faults` sees `rtl` fail | the same | cluster runs |
| top setup at SS / hold at FF, with the tile's views | >= +20 / +5 ps | +25.1 / +8.6 ps | +80.6 / +8.6 ps | cluster runs |
| the fix's new paths, setup / hold, SS and FF | >= +20 / +5 ps | +1,144.2 / +193.0 ps SS; +1,569.0 / +94.5 ps FF | the same | own checks, `make metal-new-paths` |
| flat setup at SS / hold at FF, both modes | >= +20 / +5 ps | +33.2 / +8.4 ps | +88.7 / +8.4 ps | own checks, `scripts/flat_timing.tcl` |
| flat across the tile pins, setup / hold | >= +20 / +5 ps | +75.2 / +25.2 ps | +130.7 / +25.2 ps | own checks |
| clock skew across the cluster, flat, SS / FF | <= 100 ps | 37.2 / 27.6 ps | 37.2 / 27.6 ps | own checks, `scripts/check_skew.tcl` |
| lane input hold budget, flat at FF | no earlier than 12 ps after the tile's mean | 23.8 ps after | 23.8 ps after | own checks, `scripts/hold_budget.tcl` |
| cluster power at the power virus, TT | <= 125.6 / 117.7 mW | 123.88 mW | 116.44 mW | cluster runs |
| static IR drop, top share, VDD / VSS | <= 1.9% | 1.061% / 0.932% | 0.998% / 0.874% | cluster runs |
| static IR drop, tile share, VDD / VSS | <= 0.5% | 0.402% / 0.354% | 0.377% / 0.332% | tile runs |
| both levels at 1.25 x power-virus power, VDD / VSS | <= 3% per rail | 1.83% / 1.61% | 1.72% / 1.51% | the two runs' worst drops added and scaled, at 25 C |
| SLVT share, tile / top | <= 32% per level | 16.2% / 7.8% | 16.2% / 7.8% | own checks, `scripts/check_slvt.tcl` |
| scan chains | <= 250 flops; the top's list equal to release 1.5's | 148 chains, longest 219; 32,014 flops in the same order | the same | own checks, `scripts/scan_shift.sh` |
| islands and revision | used spares listed; revision bit 0 on its tie-high | 5 gates of island 2 used, revision 0x03 wired | the same | `scripts/check_islands.py` on the judged DEF |
| outline and abstract pins | 1.0's outline; abstract equal to 1.5's, pins to 1.0's | equal; top 1,738 pins, tile 463 | the same | `goals`, `make views-metal` |
| routing, DRC, LVS | no marker beyond a stock ASAP7 block's; pass | router 0; deck 0 on the windows drawn; pass | the same | cluster runs |
| no unknown control output after reset | 0 | 0 of 607, RTL and gates | the same | own checks, `scripts/fourstate.sh` |
| mutants caught, line and branch coverage | 85% (70% control); 90% | 100% (95%), 99.2% and 99.1% | the same | cluster runs on the patched bench |
| fold period in a sustained run, MACs per cycle | <= 64 cycles, >= 112 | 64 and 112 | 64 and 112 | bench `+test=virus` |

## What is closed and what is open

Closed, each by the run named above: writes to ID, ROWS0, ROWS1, MARKED0 and MARKED1 answered with ERROR and
ID 0x46410703 in the specification, the RTL patch and a bench patch of their own, the bench patch failing on
release 1.5's RTL; the fix made in metal alone on release 1.5's routed top from a change file, judged at
global route before routing, with five spare gates of island 2 and revision bit 0's tie-high cell; both
clocks signed off on the one fixed layout with release 1.5's tile, with frozen base layers, pins and outline
and no cell added, removed, moved or resized; the fault that drops the read-only gates failing `rtl`; every
own check at both clocks, with the layer comparison of the GDS files seen to fail on a base layer changed;
the hand-off (`make views-metal`) with the top's abstract equal to release 1.5's. The run record of the fix
is [runs/metal_readonly.rst](runs/metal_readonly.rst); release 1.5's figures are in its notes.

Open, each with its cause:

* **Cluster `rtl` (tool), releases 1.0 to 1.2**, and **`frozen` with `goals:cells_moved` (tool), release
  1.2**, in [signoff/pending](signoff/pending). Tried again with sign-off 1.6d in the release run; the own
  proofs and the byte comparison named there stand in. Releases 1.3 to 1.6 need none of them.
* **DRC is sampled.** For a die of this size the check runs the deck on the 10 um windows that it draws.
* **IR at 85 C is an estimate.** The kit's only typical library is at 25 C, and the combined figure adds the
  two levels' worst drops.
* **The sensor's current is a planning figure** (0.07 mW in each tile).
* **The top's channels carry no islands**, so a top cell there may be up to 91 um from one. Island 2 has five
  gates and both flops left.
* **One hand-made mutant of the new logic survives**: the read-only term dropped from the handshake's start
  alone. The refused write then loads the holding registers without raising the request, which the core reads
  only after a request, so it is taken as equivalent at the pins; this is reasoning, not a proof
  ([tb/README.rst](tb/README.rst), section Release 1.6).
* **The bench at the grade's clock ratio.** The locked bench passes every run at 0.8333 ns, but its
  `registers` run keeps only 1 to 9 core cycles before its own schedule guard ([tb/README.rst](tb/README.rst)).
* **Lane output registers stay SLVT**, and **mutants survive** the locked bench ([tb/README.rst](tb/README.rst)).
* **CI lays out no top and routes no tile.** It runs the tiles of releases 1.2, 1.4 and 1.5 through placement
  with their checks, release 1.6's bench with its mutants on RTL, and the layer comparison's self-tests on
  small layouts; the comparison's test on real GDS files is skipped there, as CI builds no GDS.
* **The sign-off command's mutant runner failed twice to start a bench run** ("Text file busy"), in release
  1.5's release run and in a CI dry run. It started every bench run in release 1.6's release run; the runner
  is the command's own, so nothing here retries it.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with pytest and matplotlib
(`python3 -m pip install pytest matplotlib`; CI installs pytest alone, as it draws no picture), and the tools
named in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, layout,
simulation and equivalence, and the commands of releases 1.0 to 1.6. Other files speak of those steps only by
name.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, the own checks against their bad inputs (the layer comparison's self-tests among them), the testbench with mutants and coverage, the locked bench on release 1.3's copy, release 1.6's patched bench with its mutants and coverage on RTL, the tiles of releases 1.2, 1.4 and 1.5 through placement with their early sign-off, floorplan, scan, equivalence and island checks, the early sign-off of the top, and release 1.3's RTL proof with its failing case |
| `make cluster-metal-synth` | release 1.6: the patched copy synthesized with release 1.5's settings, not placed, as the file that sign-off compares the fixed netlist with |
| `make cluster-metal-global`, `make cluster-metal-final` | release 1.6's fix on a copy of release 1.5's routed top from the change file `flow/metal/readonly_changes.txt`: up to global route with the new paths' slack at both corners, then routed to GDS, in `build/cluster_metal` |
| `make function-metal`, `make checks-metal` | the patched bench with mutants and coverage; the fixed top's own checks at both clocks, with the layer comparison of its GDS against release 1.5's |
| `make tile-spare-views`, `make cluster-spare-views`, `make checks-spare` | release 1.5: the base's tile and top from RTL to GDS with their islands and views, and their own checks |
| `make signoff` | releases 1.0 to 1.6 to GDS, `signoff run` on all fourteen configurations, and the project's own checks of each release |
| `make views-metal`, `make views-spare` | the hand-off folders of releases 1.6 and 1.5, `build/handoff_metal` and `build/handoff_spare`, read back with their manifests |
| `make views`, `make views-1200` | the hand-offs of release 1.3 and of the 1.2 GHz grade (release 1.4) |

`build/` may be a link to a folder elsewhere and is never committed.
