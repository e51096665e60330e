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
[doc/release_1.1.rst](doc/release_1.1.rst) and [doc/release_1.2.rst](doc/release_1.2.rst). Release 1.1 adds the
marked-row counters MARKED0 and MARKED1 and revision 0x02, as an ECO on the routed cluster of release 1.0.
Release 1.2 lays the tile out again for power, with the RTL, outline, pins and clock pin of 1.0, under the
routed top of 1.1, and takes 8.1% off the tile's power at the power virus.

![Routed cluster of releases 1.1 and 1.2, 381.1 x 182.0 um: eight tiles, the edge strips and the channels (M3 to M6 shown)](doc/figures/cluster_eco1_final.png)

![Routed tile of release 1.2, 81.0 x 81.0 um, with the sensor in the notch at the north-east corner](doc/figures/tile_power_final.png)

**The design is not signed off.** The whole sign-off of each tile, release 1.0's (`tile`) and release 1.2's
(`tile_power`), says `SIGNOFF PASS`. The cluster's, for release 1.0 (`cluster`), 1.1 (`cluster_eco1`) and 1.2
(`cluster_power`), each say `SIGNOFF OPEN`: every other check passes, and `rtl` stays open under a row whose
reason starts with `tool:` (see below and [signoff/pending](signoff/pending)), as do `frozen` and its
`cells_moved` goal at `cluster_power`. The project's own equivalence proof of each final netlist against its
RTL, and its byte-for-byte comparison of the 1.2 top with 1.1's, stand in for those checks and pass.

## Targets and results, release 1.2

Every figure below comes from one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
639a2f1, on a build folder that started empty (70 minutes), and `make views` after it at 4c40b5b, the release
commit, which adds the timing views' corner-order check to `make views` and changes no input of a layout or a
sign-off. An earlier whole run, which started at 2aec3f7 and had its checkout moved, gave the same figures
(run record [runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)). The table names the parts of the
call: the whole `signoff run` of release 1.2's tile ("1.2 tile run") and of its cluster ("1.2 run"), and the own checks that follow them on release 1.2 ("own
checks", with the script named). The same call laid out and signed off releases 1.0 and 1.1 again, with the
figures of their release notes; "1.0 tile run" is its run of release 1.0's tile. The recorded figures are in
[runs/signoff.csv](runs/signoff.csv).

| target | bar | measured, release 1.2 | made by |
|---|---|---|---|
| tile power at the power virus, TT | <= 12.54 mW (5% below release 1.0's 13.20 mW) | 12.13 mW, 8.1% below: clock tree 2.08 mW (2.56), registers 6.29 mW (6.27), hold cells 0.07 mW (0.66), the rest 3.69 mW (3.71) | 1.2 tile run, `scripts/power_breakdown.py` |
| cluster power at the power virus, TT | <= 117.7 mW (1.1's 122.96 mW less eight tiles' saving at the goal) | 114.43 mW | 1.2 run |
| setup at SS, tile, 888.8 ps | >= +20 ps | +27.5 ps, both modes | 1.2 tile run |
| hold at FF, tile | >= +5 ps | +9.6 ps, both modes | 1.2 tile run |
| setup at SS / hold at FF, top with the tile's views | >= +20 / +5 ps | +33.7 ps / +7.3 ps (shift mode +8.60 ns / +7.3 ps), the worst setup on a path of the top's own; release 1.1 +23.1 / +7.3 ps | 1.2 run |
| flat setup at SS / hold at FF across the hierarchy | >= +20 / +5 ps | +32.3 ps / +5.1 ps, both modes (across tile pins +52.5 / +18.4 ps) | own checks, `scripts/flat_timing.tcl` |
| lane input hold budget, flat at FF | no lane input earlier than the tile's budget of 12 ps after its reference | worst need 22.5 ps after it (`u_tile_0_1/north_k_data[45]`), 10.5 ps to spare | own checks, `scripts/hold_budget.tcl` |
| hold cells in the tile | fewer (1,445 in 1.0) | 371 (225 delay cells); the worst setup path of 1.0 (`west_o_data[3]` into `u_rescale_output.s1_sum[8]`, three hold buffers of 124.1 ps, +31.0 ps) has none and +115.4 ps; the 10 worst paths to registers have none (1.0: one path) | `make tile-setup-paths power-tile-setup-paths` |
| clock insertion at the tile's clock pin, mean of its registers | held to 1.1's top: 137.5 / 104.1 / 86.8 ps at SS / TT / FF | 143.7 / 104.4 / 83.4 ps, flat timing and skew pass with the top unchanged | 1.0 and 1.2 tile runs |
| clock skew across the cluster, flat | <= 100 ps | 48.2 ps at SS, 32.6 ps at FF over 31,633 registers | own checks, `scripts/check_skew.tcl` |
| port registers from their mean clock arrival | <= 44.4 ps (sign-off) | tile 8.6 ps at SS | 1.2 tile run |
| SLVT share | <= 32% per level | tile 15.1% of 27,050 cells, top 5.4% of 20,058 | own checks, `scripts/check_slvt.tcl` |
| placed cells of the tile | <= 28,157 (release 1.0) | 27,050 | 1.2 tile run (`goals`) |
| outline and abstract pins | the tile's 6,561 um2 and the top's 69,374.7 um2 exactly, pins equal to 1.0's | 81.0 x 81.0 um; tile 463 pins and 551 shapes, top 1,738 pins and 1,831 shapes equal to 1.0's | 1.2 runs (`goals`), `make views` (`scripts/compare_pins.py`) |
| top of release 1.1 kept | cells moved 0, nothing else changed | final DEF and netlist equal to release 1.1's byte for byte (`make power-frozen-check`, seen to fail on a moved cell); sign-off's `frozen` check stops on a layout equal to its start, so it and its `cells_moved` goal stand under tool rows | 1.2 run (`frozen`, `goals`) |
| tie cells that drive nothing | 0 | 0 in the tile (release 1.0: 16 in each) | `make tie-cells` |
| scan chains | <= 250 flops, counted with the top's flops | 148 chains, longest 250 flops (the tile's 16 chains at most 216); all shift through the final netlists | own checks, `scripts/scan_shift.sh` |
| static IR drop, tile share at power-virus power | <= 0.5% | VDD 0.306%, VSS 0.292% (1.0: 0.359% and 0.406%, at a leaf clock buffer); maps before and after in `doc/figures/tile_power_ir_*.png` | 1.2 tile run |
| static IR drop, top share | <= 1.9% | VDD 0.972%, VSS 0.890% (114.43 mW the cluster) | 1.2 run |
| both levels at 1.25 x power-virus power, TT | <= 3% per rail | VDD 1.60%, VSS 1.48% at 25 C (worst drops of both runs added and scaled); no run at 85 C | derived from the two runs |
| routing and DRC | no marker beyond a stock ASAP7 block's | router 0; deck 0 on the windows that the check draws (tile 36 of 81, cluster 149 of 741) | 1.2 runs |
| LVS | pass | pass at both levels | 1.2 runs |
| fold period in a sustained run, MACs per cycle | <= 64 cycles, >= 112 | 64 and 112 | bench `+test=virus` |
| no unknown control output after reset | 0 | 0 of 607 samples, RTL of 1.1 and final gates of 1.2 | own checks, `scripts/fourstate.sh` |
| equivalence of the top's final netlist with its RTL | proved | EQUIVALENT with `scan_en` held at 0; fails on 1.0's netlist against 1.1's RTL | own checks, `power-equiv-final` |
| mutants caught, line and branch coverage | 85% and 70%; 90% | tile 96.7% and 95%, 99.1% and 99.1% | 1.2 tile run |

The cells planned in the locked limits (52,000 for the tile, 28,000 for the top) are twice the requirements'
estimates of about 26,000 and 14,000; the size check's bar is 1.5 times the planned figure.

## What is closed and what is open

Closed, each by the run named above: release 1.2's tile power goal with margin, taken apart in
[runs/tile_power_breakdown.rst](runs/tile_power_breakdown.rst) and laid out as
[runs/tile_power_layout.rst](runs/tile_power_layout.rst) records; the lanes' input hold budget, measured flat
([runs/tile_hold_budget.rst](runs/tile_hold_budget.rst)) and reviewed (design review, rows 28 to 31), with the
scan inputs' and lane outputs' budgets that the review found; the tile's worst setup path without hold
buffers; the tile's IR spot at a leaf clock buffer, cleared by spreading the leaf buffers; the tile's idle
tie cells; the new tile under the unchanged routed top of 1.1, with timing, flat timing, skew, IR drop,
routing, LVS, DRC, power, equivalence, bench, gate-level simulation, mutants and coverage; the hand-off views
of release 1.2, which build, read back and keep both abstracts' pins of 1.0, with each timing view written in
a session of its own corner and its clock-to-output at FF 0.51 to 0.62 of that at SS (`make views`,
`scripts/liberty_corners.py`, seen to fail on a fast view with the slow delays); releases 1.0 and 1.1 rebuilt
and signed off again in the same call, with their figures, and their views built (`make views-1.0`, `make
views-1.1`); the whole run repeated from a clean checkout with every figure equal.

Open, each with its cause:

* **Cluster `rtl` (tool), all three releases.** The check reads the east edges' ascending stage arrays
  (`[0:LAST]`) packed with element e on bit LAST-e and pairs bit b with the netlist register of element b, so
  1,090 next states of release 1.0 are compared with the wrong registers, and 1,094 of releases 1.1 and 1.2
  (the history's first flop and the event flop of each east edge read the same arrays). Sign-off 1.6d gives
  the same result, tried again in the release run. `make -f tools/cluster.mk cluster-equiv-final`, `make eco-equiv-final` and `make
  power-equiv-final` prove each final netlist equal to its RTL with `scan_en` held at 0, and each is seen to
  fail on a wrong netlist ([runs/cluster_rtl_check.rst](runs/cluster_rtl_check.rst)). Because of these rows the
  clusters' verdicts are OPEN and the design is not signed off.
* **Cluster `frozen` and `goals:cells_moved` (tool), release 1.2.** The top of release 1.2 is the routed top
  of 1.1 unchanged, its final DEF equal byte for byte to the frozen table's start, and the check stops on
  that ("frozen.start is the final layout itself"), so it gives no `cells_moved` figure either. `make
  power-frozen-check` compares the final DEF and netlist with release 1.1's byte for byte, fails on a copy
  with one cell moved by a site, and stands in. Tried again in the release run with sign-off 1.6d: the same
  stop, with the final DEF a file of its own equal in content to the start.
* **DRC is sampled.** For a die of this size the check runs the deck on the 10 um windows that it draws. The
  rest of each die has not been checked by the deck.
* **IR at 85 C is an estimate.** The kit's only typical library is at 25 C; no run at 85 C was made
  (specification, section Temperature).
* **The sensor's current is a planning figure** (100 uA, 0.07 mW), counted in the tile's power and IR runs as
  the macro's power, until the sensor's own figure is known.
* **Flat hold inside the tiles has 0.1 ps over the target** (+5.1 ps at FF against +5 ps, on a path inside a
  tile whose own sign-off gives +9.6 ps). The tile's hold margin of 10 ps in repair is what keeps it.
* **Lane output registers stay SLVT**, and power recovery in repair did nothing before routing (run record
  "Tile layouts of release 1.2").
* **Surviving mutants.** Three mutants survive the bench of 1.0, two of them equivalent; on release 1.1's copy
  one survives. [tb/README.rst](tb/README.rst) explains each. The bench is locked and unchanged.
* **CI does not lay out the ECO or route the tile of 1.2.** It runs release 1.2's tile through placement with
  its early sign-off, floorplan, scan and equivalence checks; the rest runs in `make signoff`.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with pytest (and matplotlib for the IR maps and the ECO picture),
and the tools named in [tools/README.rst](tools/README.rst), which holds every command line of synthesis,
layout, simulation and equivalence. Other files speak of those steps only by name.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, the own checks against their bad inputs, the testbench with mutants and coverage at both levels and on release 1.1's patched copy, the tiles of 1.0 and 1.2 through placement with their early sign-off and floorplan, scan and equivalence checks, and the early sign-off of the top |
| `make -f tools/flow.mk tile-views` | release 1.0's tile from RTL to GDS, its abstract and one Liberty view per corner |
| `make -f tools/cluster.mk cluster-final` | release 1.0's cluster from RTL to GDS, with the tile's views and GDS |
| `make eco-final` | release 1.1: the patched copy synthesized and laid into the routed cluster of 1.0 by the ECO, to GDS |
| `make power-tile-views` | release 1.2's tile from RTL to GDS with its views, in `build/tile_power` (every `tile-*` target has a `power-tile-*` twin) |
| `make power-cluster-final` | release 1.2's top: the routed top of 1.1 with the new tile's views, to GDS |
| `make signoff` | releases 1.0, 1.1 and 1.2 to GDS, `signoff run` on tile, cluster, cluster_eco1, tile_power and cluster_power, and the project's own checks of each release |
| `make views` | the hand-off folder of release 1.2, `build/handoff`, with its manifest, read back in fresh sessions, both abstracts' pins compared with 1.0's, and the timing views checked for corner order |
| `make views-1.1`, `make views-1.0` | the same views of releases 1.1 and 1.0 in `build/handoff_1.1` and `build/handoff_1.0` |

Releases 1.0 and 1.1 stay buildable from the same checkout. Their RTL, bench, patches, layout scripts and
sign-off configurations are unchanged: `make -f tools/cluster.mk cluster-final` and `make eco-final` rebuild
their clusters, `signoff run signoff/cluster.toml` and `signoff/cluster_eco1.toml` sign them off, and `make
views-1.0` and `make views-1.1` gather their views. Release 1.1 is the patches in `eco/`, which `make
eco-sources` applies to a copy in the build folder, and the ECO on 1.0's routed database. Release 1.2's tile
has its own settings, hooks and constraints in `flow/tile_power/` and `constraints/tile_power*.sdc`.

`build/` may be a link to a folder elsewhere and is never committed.
