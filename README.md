# Furlong-ATTN

Furlong-ATTN is one cluster of a torus attention accelerator: eight identical tiles in a 2 x 4 mesh that run
the online softmax of FlashAttention on FP8 (E4M3) queries, keys and values with a head dimension of 64.
Query rows stream east through a tile row and blocks of seven keys stream south through a tile column. Every
64 cycles each tile folds the passing query row into the passing key block and updates the row's FP32
running max, running sum and output row on their way east. A normalizer on the east edge turns a row's last
pass into BF16. The cluster is built in ASAP7 for 1.125 GHz at the SS corner, with AHB-Lite control on a
500 MHz fabric clock. The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), how the chip team places it in
[doc/integration.rst](doc/integration.rst), and its releases in [doc/release_1.0.rst](doc/release_1.0.rst) and
[doc/release_1.1.rst](doc/release_1.1.rst). Release 1.1 adds the marked-row counters MARKED0 and MARKED1 and
revision 0x02, as an ECO on the routed cluster of release 1.0.

![Routed cluster of release 1.1, 381.1 x 182.0 um: eight tiles, the edge strips and the channels (M3 to M6 shown)](doc/figures/cluster_eco1_final.png)

**The design is not signed off.** The tile's whole sign-off says `SIGNOFF PASS`. The cluster's, for release
1.0 (`cluster`) and for release 1.1 (`cluster_eco1`), each say `SIGNOFF OPEN`: every other check passes, and
`rtl` stays open under a row whose reason starts with `tool:` (see below and [signoff/pending](signoff/pending)).
The project's own equivalence proof of each final netlist against its RTL stands in for that check and passes.

## Targets and results, release 1.1

Every figure below comes from one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
4259601, on a build folder that started empty, and `make views` after it: the tile's whole `signoff run`
("tile run"), that of release 1.1's cluster ("1.1 run"), and the own checks that follow them on release 1.1
("own checks", with the script named). The same call signed off release 1.0's cluster again with the figures
of [doc/release_1.0.rst](doc/release_1.0.rst). The same two commands from a clean checkout of the release
commit 0c3278e (tag `v1.1`) gave every figure again. Both runs are recorded in
[runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst) and the recorded figures are in
[runs/signoff.csv](runs/signoff.csv). The channel width comes from CI's floorplan check, on the placed cluster
of release 1.0, whose outline the ECO keeps.

| target | bar | measured, release 1.1 | made by |
|---|---|---|---|
| setup at SS, tile, 888.8 ps | >= +20 ps (margin) | +31.0 ps (shift mode +31.9 ps) | tile run |
| hold at FF, tile | >= +5 ps (margin) | +6.6 ps, both modes | tile run |
| setup at SS / hold at FF, cluster top with the tile's views | >= +20 / +5 ps | +23.1 ps / +7.3 ps (shift mode +8.60 ns / +7.3 ps); release 1.0 +36.4 / +7.2 ps | 1.1 run |
| flat setup at SS / hold at FF across the hierarchy | >= +20 / +5 ps | +24.9 ps / +6.1 ps, both modes (across tile pins +24.9 / +6.1 ps) | own checks, `scripts/flat_timing.tcl` |
| clock skew across the cluster, flat | <= 100 ps | 43.9 ps at SS, 31.0 ps at FF over 31,633 registers | own checks, `scripts/check_skew.tcl` |
| port registers from their mean clock arrival | <= 44.4 ps (sign-off) | tile 5.5 ps, cluster 23.6 ps at SS | tile run, 1.1 run |
| SLVT share | <= 32% per level | tile 12.9% of 28,157 cells, top 5.4% of 20,058 | own checks, `scripts/check_slvt.tcl` |
| outline | tile <= 6,600 um2, cluster <= 70,000 um2 | 81.0 x 81.0 um = 6,561 um2; 381.1 x 182.0 um = 69,375 um2, as in 1.0 | tile run, 1.1 run (`goals`) |
| channels between tiles | <= 10 um | 9.96 um | `scripts/check_cluster_floorplan.py` in `make test` (CI) |
| ECO: cells added / moved / die | <= 1.5 x 755 = 1,132 / 0 / unchanged | 787 added (755 from synthesis, 32 repair buffers), 242 removed (94 replaced gates, 148 idle ties), 0 moved, 0 resized; 69,374.7 um2 | 1.1 run (`frozen`, `goals`) |
| abstract pins of 1.1 against 1.0 | equal | 1,738 pins and 1,831 shapes equal, size 381.096 x 182.04 um | `make views`, `scripts/compare_pins.py` |
| scan chains | <= 250 flops | 148 chains, longest 250 flops, the ECO's 218 flops on them; all shift through the final netlists | own checks, `scripts/scan_shift.sh` |
| static IR drop, tile share at power-virus power | <= 0.5% | VDD 0.359%, VSS 0.406% (13.20 mW a tile at TT, 25 C) | tile run |
| static IR drop, top share | <= 1.9% | VDD 1.010%, VSS 0.914% (122.96 mW the cluster) | 1.1 run |
| both levels at 1.25 x power-virus power, TT | <= 3% per rail | VDD 1.71%, VSS 1.65% at 25 C (worst drops of both runs added and scaled); no run at 85 C | derived from the two runs |
| routing and DRC | no marker beyond a stock ASAP7 block's | router 0; deck 0 on the windows that the check draws (tile 36 of 81, cluster 1.1 149 of 741); a second draw on the 1.1 cluster (`--seed 2`, 149 other windows, which may overlap) also 0 | tile run, 1.1 run |
| LVS (metal and vias traced to every pin) | pass | pass at both levels | tile run, 1.1 run |
| fold period in a sustained run | <= 64 cycles | 64 | bench `+test=virus` |
| multiply-accumulates per cycle | >= 16 x KEYS = 112 | 112 | bench `+test=virus` |
| no unknown control output after reset | 0 | 0 of 607 samples, RTL and final gates of 1.1 | own checks, `scripts/fourstate.sh` |
| equivalence of the top's final netlist with its RTL | proved | EQUIVALENT for 1.1 (and for 1.0), `scan_en` held at 0; fails on 1.0's netlist against 1.1's RTL | own checks, `eco-equiv-final` |
| placed cells, both levels | about 222,000 | 245,314 (8 x 28,157 in the tiles and 20,058 at the top, as sign-off counts placed cells); 217,021 logic cells without buffers and ties (tile 25,472, top 13,245) | 1.1 run (`levels`, `size`, `placement`) |
| mutants caught | 85% all, 70% control | tile 96.7% and 95%, cluster 1.1 100% and 95% | tile run, 1.1 run |
| line and branch coverage | >= 90% | tile 99.1% and 99.1%, cluster 1.1 99.2% and 99.1% | tile run, 1.1 run |

The cells planned in the locked limits (52,000 for the tile, 28,000 for the top) are twice the requirements'
estimates of about 26,000 and 14,000; the size check's bar is 1.5 times the planned figure.

## What is closed and what is open

Closed, each by the run named above: release 1.1 as an ECO, with its specification, review, RTL and bench
patches, its own sign-off configuration, goals and frozen table, and its views; timing of both levels at SS,
TT and FF in both modes with the margins, for both releases; flat timing and skew across the hierarchy; the
outline goals; IR drop of both levels within their shares; routing, LVS, DRC, power, clocks, electrical,
constraints, equivalence, crossings, bench, gate-level simulation, mutants and coverage at both levels and
for both releases; scan chains, with the ECO's flops on them; the 148 idle tie cells of the top, which the ECO
removes; the record of the runs in `runs/signoff.csv`; the hand-off views of release 1.1, which build, read
back and keep the abstract's pins of 1.0 (`make views`, see [doc/integration.rst](doc/integration.rst)); `make
signoff` from a clean checkout in one call.

Open, each with its cause:

* **Cluster `rtl` (tool), both releases.** The check reads the east edges' ascending stage arrays
  (`[0:LAST]`) packed with element e on bit LAST-e and pairs bit b with the netlist register of element b, so
  1,090 next states of release 1.0 are compared with the wrong registers, and 1,094 of release 1.1 (the
  history's first flop and the event flop of each east edge read the same arrays). It gave the same result
  with sign-off 1.6d in this run. `make -f tools/cluster.mk cluster-equiv-final` and `make eco-equiv-final`
  prove each final netlist equal to its RTL with `scan_en` held at 0, and each is seen to fail on a wrong
  netlist ([runs/cluster_rtl_check.rst](runs/cluster_rtl_check.rst)). Because of these rows the cluster's
  verdicts are OPEN and the design is not signed off.
* **DRC is sampled.** For a die of this size the check runs the deck on the 10 um windows that it draws
  (tile 36 of 81 and cluster 149 of 741 in this run); a second draw on the 1.1 layout (`--seed 2`) also found no marker beyond a stock block's, and the tile and 1.0 cluster had second draws for release 1.0. The rest of each die has not been checked by the deck.
* **IR at 85 C is an estimate.** The kit's only typical library is at 25 C; no run at 85 C was made
  (specification, section Temperature).
* **The sensor's current is a planning figure** (100 uA, 0.07 mW), counted in the tile's power and IR runs as
  the macro's power, until the sensor's own figure is known.
* **One IR spot in the tile was not treated.** The tile's worst VSS cell is a leaf clock buffer at 0.406%,
  within the 0.5% share.
* **Idle tie cells in the tiles.** Each tile holds 16 tie cells of its scan outputs that drive nothing, 128 in
  all (`make tie-cells`). The tile is frozen in release 1.1, so they stay until it is laid out again.
* **The tile's worst setup path** at SS (a west lane's data into the rescale adder, +31.0 ps) carries three
  hold buffers of about 124 ps; the lanes' input hold budget of -40 ps is the likely cause, which no run has
  shown. It is the first thing to revisit when the tile is next laid out.
* **Surviving mutants.** Three mutants survive the bench of 1.0, two of them equivalent; on release 1.1's copy
  one survives. [tb/README.rst](tb/README.rst) explains each.
* **CI does not lay out the ECO**, which needs the routed top of 1.0. It runs release 1.1's bench, mutants and
  coverage on the patched copy; the ECO, its sign-off and its fault run on the RTL of 1.0 run in `make
  signoff`.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with pytest (and matplotlib for the IR maps and the ECO picture),
and the tools named in [tools/README.rst](tools/README.rst), which holds every command line of synthesis,
layout, simulation and equivalence. Other files speak of those steps only by name.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, the own checks against their bad inputs, the testbench with mutants and coverage at both levels and on release 1.1's patched copy, the tile through placement with its macro, supply, floorplan and equivalence checks, and the early sign-off of both levels |
| `make -f tools/flow.mk tile-views` | the tile from RTL to GDS, its abstract and one Liberty view per corner |
| `make -f tools/cluster.mk cluster-final` | release 1.0's cluster from RTL to GDS, with the tile's views and GDS |
| `make eco-final` | release 1.1: the patched copy synthesized and laid into the routed cluster of 1.0 by the ECO, to GDS |
| `make signoff` | both levels of 1.0 to GDS, the ECO of 1.1, `signoff run` on tile, cluster and cluster_eco1, and the project's own checks on both releases |
| `make views` | the hand-off folder of release 1.1, `build/handoff`, with its manifest, read back in fresh sessions, and its abstract's pins compared with 1.0's |
| `make views-1.0` | the same views of release 1.0 in `build/handoff_1.0` |

Release 1.0 stays buildable. Its RTL, bench and layout scripts are unchanged in `rtl/`, `tb/` and `flow/`;
`make -f tools/cluster.mk cluster-final` rebuilds its cluster, `signoff run signoff/cluster.toml` signs it off
and `make views-1.0` gathers its views. Release 1.1 is the patches in `eco/`, which `make eco-sources` applies
to a copy in the build folder, and the ECO on 1.0's routed database.

`build/` may be a link to a folder elsewhere and is never committed.
