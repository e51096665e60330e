# Furlong-ATTN

Furlong-ATTN is one cluster of a torus attention accelerator: eight identical tiles in a 2 x 4 mesh that run
the online softmax of FlashAttention on FP8 (E4M3) queries, keys and values with a head dimension of 64.
Query rows stream east through a tile row and blocks of seven keys stream south through a tile column. Every
64 cycles each tile folds the passing query row into the passing key block and updates the row's FP32
running max, running sum and output row on their way east. A normalizer on the east edge turns a row's last
pass into BF16. The cluster is built in ASAP7 for 1.125 GHz at the SS corner, with AHB-Lite control on a
500 MHz fabric clock. The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), how the chip team places it in
[doc/integration.rst](doc/integration.rst), and its releases in [doc/release_1.0.rst](doc/release_1.0.rst),
[doc/release_1.1.rst](doc/release_1.1.rst), [doc/release_1.2.rst](doc/release_1.2.rst) and
[doc/release_1.3.rst](doc/release_1.3.rst). Release 1.1 adds the marked-row counters MARKED0 and MARKED1 and
revision 0x02, as an ECO on the routed cluster of release 1.0. Release 1.2 lays the tile out again for power
under the routed top of 1.1 and takes 8.1% off the tile's power at the power virus. Release 1.3 writes the east
edge's stage arrays with falling ranges in the RTL, which synthesizes to the same netlist, and keeps release
1.2's layout.

<img src="doc/figures/cluster_eco1_final.png" width="600" alt="Routed cluster of releases 1.1 to 1.3, 381.1 x 182.0 um: eight tiles, the edge strips and the channels (M3 to M6 shown)">

**Release 1.3 is signed off.** Its tile (`tile_power`) and its cluster (`cluster_recode`) each say
`SIGNOFF PASS` in one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit d10cb05, the
release commit, on a build folder that started empty (88 minutes; run record
[runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)). The commits after d10cb05 change only documents
and run records. The same call signed off the earlier releases
again: release 1.0's tile (`tile`) passes, and the clusters of releases 1.0, 1.1 and 1.2 (`cluster`,
`cluster_eco1`, `cluster_power`) stay `SIGNOFF OPEN` under their `tool:` rows in
[signoff/pending](signoff/pending), since their RTL keeps the rising ranges that sign-off's `rtl` check
mis-reads.

## Targets and results, release 1.3

Every figure below comes from the release run named above, `make signoff SIGNOFF_RECORD=--record` at
d10cb05, and `make views` after it. Release 1.3's tile is release 1.2's, signed off by `tile_power` ("tile
run"); its cluster is signed off by `cluster_recode` ("1.3 run"); the project's own checks of release 1.3
follow them ("own checks", with the script or target named). The same call laid out and signed off releases
1.0, 1.1 and 1.2 again; each figure of release 1.2 that the table gives came out equal. The recorded figures
are in [runs/signoff.csv](runs/signoff.csv).

| target | bar | measured, release 1.3 | made by |
|---|---|---|---|
| sign-off verdict, tile and cluster | `SIGNOFF PASS` | `SIGNOFF PASS` at both levels: every check passes or does not apply (`lock` in the clone, `frozen`, `antenna`, `rebuilt`, `faults`, `record` written by the run); `signoff lock` in the project's folder: `LOCK PASS` | tile run, 1.3 run |
| sign-off `rtl` at the cluster | pass | pass, 7 of 7 items; 106 of 15,140 compare points (the normalizer's divider and multiplier registers) rest on 20,000 random cycles, as in every cluster run (release 1.2: 1,094 of 4,192 next states paired with the wrong registers) | 1.3 run |
| recoded RTL equal to release 1.1's | proved, and the proof seen to fail on a wrong copy | EQUIVALENT; NOT-EQUIVALENT on a copy with stages LAST-1 and LAST swapped | own checks, `make recode-equiv recode-equiv-selftest` |
| recoded synthesis against release 1.1's netlist | cells, connections and register names equal, or an ECO | equal, byte for byte (13,403 instances, 4,218 registers and clock gates); the comparison fails on two registers' data swapped | own checks, `scripts/compare_netlists.py` |
| locked bench on the recoded copy | every run passes | 15 of 15 items, every run of release 1.1's bench | 1.3 run (`bench`) |
| tile power at the power virus, TT | <= 12.54 mW (5% below release 1.0's 13.20 mW) | 12.13 mW, 8.1% below: clock tree 2.08 mW (1.0: 2.56), registers 6.29 mW (6.27), hold cells 0.07 mW (0.66), the rest 3.69 mW (3.71) | tile run, `scripts/power_breakdown.py` |
| cluster power at the power virus, TT | <= 117.7 mW | 114.43 mW, each tile counted at the 12.13 mW of its own run | 1.3 run |
| setup at SS, tile, 888.8 ps | >= +20 ps | +27.5 ps, both modes | tile run |
| hold at FF, tile | >= +5 ps | +9.6 ps, both modes | tile run |
| setup at SS / hold at FF, top with the tile's views | >= +20 / +5 ps | +33.7 ps / +7.3 ps (shift mode +8.60 ns / +7.3 ps) | 1.3 run |
| flat setup at SS / hold at FF across the hierarchy | >= +20 / +5 ps | +32.3 ps / +5.1 ps, both modes (across tile pins +52.5 / +18.4 ps); the worst hold is at the west ports, see the next row | own checks, `scripts/flat_timing.tcl` |
| the flat hold path, and the tile's sign-off against it | path named, the gap to the tile's own +9.6 ps explained | the worst flat hold is at the top, `west_s_data[41]` to `gen_west[1].u_west_edge.tile_s_data[9]`: +5.14 ps flat, +12.11 ps with the tile's views; the 6.97 ps are the port budgets' reference register, taken flat from every register of the cluster; inside the tiles the worst is +9.60 ps flat and +9.6 ps in the tile's sign-off, the same path ([runs/flat_hold_path.rst](runs/flat_hold_path.rst)) | `make hold-path-report` |
| lane input hold budget, flat at FF | no lane input earlier than 12 ps after its tile's mean clock arrival | earliest lane input 22.5 ps after its tile's mean (`u_tile_0_1/north_k_data[45]`), 10.5 ps later than the budget; the check now says "after" where release 1.2's said "-22.5 ps before" | own checks, `scripts/hold_budget.tcl` |
| hold cells in the tile | fewer (1,445 in 1.0) | 371 (225 delay cells); the 10 worst setup paths to registers have none | release 1.2's run (`make power-tile-setup-paths`) |
| clock skew across the cluster, flat | <= 100 ps | 48.2 ps at SS, 32.6 ps at FF over 31,633 registers | own checks, `scripts/check_skew.tcl` |
| port registers from their mean clock arrival | <= 44.4 ps (sign-off) | tile 8.6 ps at SS | tile run |
| SLVT share | <= 32% per level | tile 15.1% of 27,050 cells, top 5.4% of 20,058 | own checks, `scripts/check_slvt.tcl` |
| placed cells of the tile | <= 28,157 (release 1.0) | 27,050 | tile run (`goals`) |
| outline and abstract pins | the tile's 6,561 um2 and the top's 69,374.7 um2 exactly, pins equal to 1.0's | 81.0 x 81.0 um; tile 463 pins and 551 shapes, top 1,738 pins and 1,831 shapes, equal to 1.0's | tile and 1.3 runs (`goals`), `make views` (`scripts/compare_pins.py`) |
| top of release 1.2 kept | no cell moved, nothing else changed | final DEF and netlist equal to release 1.1's byte for byte, as in 1.2 (`make power-frozen-check`, seen to fail on a moved cell); `cluster_recode` has no `[frozen]` table, since sign-off's check stops on a layout equal to its start | own checks |
| tie cells that drive nothing | 0 | 0 in the tile (release 1.0: 16 in each) | `make tie-cells` |
| scan chains | <= 250 flops, counted with the top's flops | 148 chains, longest 250 flops (the tile's 16 chains at most 216); all shift through the final netlists | own checks, `scripts/scan_shift.sh` |
| static IR drop, tile share at power-virus power | <= 0.5% | VDD 0.306%, VSS 0.292% | tile run |
| static IR drop, top share | <= 1.9% | VDD 0.972%, VSS 0.890% (114.43 mW the cluster) | 1.3 run |
| both levels at 1.25 x power-virus power, TT | <= 3% per rail | VDD 1.60%, VSS 1.48% at 25 C (worst drops of both runs added and scaled); no run at 85 C | derived from the two runs |
| routing and DRC | no marker beyond a stock ASAP7 block's | router 0; deck 0 on the windows that the check draws (tile 36 of 81, cluster 149 of 741) | tile and 1.3 runs |
| LVS | pass | pass at both levels | tile and 1.3 runs |
| fold period in a sustained run, MACs per cycle | <= 64 cycles, >= 112 | 64 and 112 | bench `+test=virus` |
| no unknown control output after reset | 0 | 0 of 607 samples, recoded RTL and final gates | own checks, `scripts/fourstate.sh` |
| equivalence of the top's final netlist with the recoded RTL | proved | EQUIVALENT with `scan_en` held at 0; fails on 1.0's netlist | own checks, `make recode-equiv-final` |
| mutants caught, line and branch coverage | 85% and 70%; 90% | tile 96.7% and 95%, 99.1% and 99.1%; cluster 100% of the mutants, 95% in control logic; 99.2% of lines and 99.1% of branches | tile and 1.3 runs |

The cells planned in the locked limits (52,000 for the tile, 28,000 for the top) are twice the requirements'
estimates of about 26,000 and 14,000; the size check's bar is 1.5 times the planned figure.

## What is closed and what is open

Closed, each by the run named above: sign-off of release 1.3 at both levels, with `rtl` passing at the cluster
once the east edge's stage arrays are written with falling ranges, the recoded RTL proved equal to release
1.1's and run through the locked bench, and its synthesis equal to release 1.1's netlist, so that release 1.2's
routed top stays; the flat hold path of release 1.2 named and its difference from the top's own timing found in
the port budgets' reference register, with the tile's own sign-off equal to flat timing inside the tiles
([runs/flat_hold_path.rst](runs/flat_hold_path.rst)); the lane hold budget check worded without double signs;
the hand-off views of release 1.3 built and read back, with both abstracts' pins equal to 1.0's and the timing
views in corner order; releases 1.0, 1.1 and 1.2 rebuilt and signed off again in the same call, with their
views (`make views-1.2`, `views-1.1`, `views-1.0`). Closed in earlier releases and measured again here: release
1.2's tile power goal ([runs/tile_power_breakdown.rst](runs/tile_power_breakdown.rst),
[runs/tile_power_layout.rst](runs/tile_power_layout.rst)), the lanes' input hold budget
([runs/tile_hold_budget.rst](runs/tile_hold_budget.rst), design review rows 28 to 31), the tile's IR spot at a
leaf clock buffer, and the tile's idle tie cells.

Open, each with its cause:

* **Cluster `rtl` (tool), releases 1.0 to 1.2.** The check reads the east edges' rising-range stage arrays
  (`[0:LAST]`) packed with element e on bit LAST-e and pairs bit b with the netlist register of element b, so
  1,090 next states of release 1.0 are compared with the wrong registers, and 1,094 of releases 1.1 and 1.2.
  Tried again with sign-off 1.6d in the release run. Their RTL stays as released, so the rows stay, and `make
  -f tools/cluster.mk cluster-equiv-final`, `make eco-equiv-final` and `make power-equiv-final` prove each final
  netlist equal to its RTL ([runs/cluster_rtl_check.rst](runs/cluster_rtl_check.rst)). Release 1.3 needs none
  of them.
* **Cluster `frozen` and `goals:cells_moved` (tool), release 1.2.** The check stops on a top equal to its start
  ("frozen.start is the final layout itself") and gives no `cells_moved` figure. Tried again in the release
  run. `make power-frozen-check` compares the final DEF and netlist with release 1.1's byte for byte, fails on a
  copy with one cell moved by a site, and stands in, for release 1.3 too, whose configuration has no
  `[frozen]` table for that reason.
* **DRC is sampled.** For a die of this size the check runs the deck on the 10 um windows that it draws. The
  rest of each die has not been checked by the deck.
* **IR at 85 C is an estimate.** The kit's only typical library is at 25 C; no run at 85 C was made
  (specification, section Temperature).
* **The sensor's current is a planning figure** (100 uA, 0.07 mW), counted in the tile's power and IR runs as
  the macro's power, until the sensor's own figure is known.
* **Flat hold at the west ports has 0.1 ps over the target** (+5.1 ps at FF against +5 ps). The path is at the
  top, not inside a tile as release 1.2's notes said; flat timing counts the port budgets from the mean of every
  register of the cluster, 7.0 ps earlier at FF than the mean of the top's own registers, with which the path
  has +12.1 ps.
* **Lane output registers stay SLVT**, and power recovery in repair did nothing before routing (run record
  "Tile layouts of release 1.2").
* **Surviving mutants.** Three mutants survive the bench of 1.0, two of them equivalent; on release 1.1's copy
  one survives. [tb/README.rst](tb/README.rst) explains each. The bench is locked and unchanged.
* **CI does not lay out the ECO or route the tile of 1.2.** It runs release 1.2's tile through placement with
  its early sign-off, floorplan, scan and equivalence checks, release 1.3's RTL proof with its failing case and
  the locked bench on the recoded copy; the rest runs in `make signoff`.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with pytest (and matplotlib for the IR maps and the ECO picture),
and the tools named in [tools/README.rst](tools/README.rst), which holds every command line of synthesis,
layout, simulation and equivalence. Other files speak of those steps only by name.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, the own checks against their bad inputs, the testbench with mutants and coverage at both levels and on release 1.1's patched copy, the locked bench on release 1.3's recoded copy, the tiles of 1.0 and 1.2 through placement with their early sign-off and floorplan, scan and equivalence checks, the early sign-off of the top, and the proof of release 1.3's RTL against 1.1's with its failing case |
| `make -f tools/flow.mk tile-views` | release 1.0's tile from RTL to GDS, its abstract and one Liberty view per corner |
| `make -f tools/cluster.mk cluster-final` | release 1.0's cluster from RTL to GDS, with the tile's views and GDS |
| `make eco-final` | release 1.1: the patched copy synthesized and laid into the routed cluster of 1.0 by the ECO, to GDS |
| `make power-tile-views` | release 1.2's tile from RTL to GDS with its views, in `build/tile_power` (every `tile-*` target has a `power-tile-*` twin) |
| `make power-cluster-final` | release 1.2's top: the routed top of 1.1 with the new tile's views, to GDS |
| `make recode-synth`, `make recode-equiv` | release 1.3: the recoded copy synthesized, and its RTL proved equal to release 1.1's |
| `make signoff` | releases 1.0 to 1.3 to GDS, `signoff run` on tile, cluster, cluster_eco1, tile_power, cluster_power and cluster_recode, and the project's own checks of each release |
| `make views` | the hand-off folder of release 1.3, `build/handoff`, with its manifest, read back in fresh sessions, both abstracts' pins compared with 1.0's, and the timing views checked for corner order |
| `make views-1.2`, `make views-1.1`, `make views-1.0` | the views of releases 1.2, 1.1 and 1.0 in `build/handoff_1.2`, `build/handoff_1.1` and `build/handoff_1.0` |

Releases 1.0, 1.1 and 1.2 stay buildable from the same checkout. Their RTL, bench, patches, layout scripts and
sign-off configurations are unchanged: `make -f tools/cluster.mk cluster-final`, `make eco-final` and `make
power-cluster-final` rebuild their clusters, `signoff run` on `signoff/cluster.toml`, `cluster_eco1.toml` and
`cluster_power.toml` signs them off, and `make views-1.0`, `views-1.1` and `views-1.2` gather their views.
Release 1.1 is the patches `eco/rtl.patch` and `eco/tb.patch`, which `make eco-sources` applies to a copy in the
build folder, and the ECO on 1.0's routed database. Release 1.2's tile has its own settings, hooks and
constraints in `flow/tile_power/` and `constraints/tile_power*.sdc`. Release 1.3 is `eco/recode.patch` applied
after 1.1's patches to a copy of its own (`make recode-sources`, `build/recode/src`), with release 1.2's
layout and `signoff/cluster_recode.toml`.

`build/` may be a link to a folder elsewhere and is never committed.
