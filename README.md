# Time-surface accumulator tile

The tile takes event-camera events on a 32-bit valid/ready port, keeps the
newest 16-bit timestamp of every pixel and polarity of a 128 x 64 pixel area,
and on each window-swap marker sends a time-surface frame of 8-bit decay values
in raster order on a 128-bit valid/ready port. It is built for ASAP7 at
1.1 GHz as two levels: the top, `tsa_tile`, and four copies of the hardened
partition `tsa_partition`, with 34 SRAM macros and about 104,600 cells at
synthesis (about 126,000 placed). Both levels pass sign-off (SIGNOFF PASS) in all four modes, with nothing pending.
Release 1.0 is commit `2a9eb19`: one `make signoff` from a clean checkout
of it and the release runs of both levels pass (run R014).
Release 1.1 adds tile selection on the configuration ring (`TILE` and
`SELECT` at node 4, so that a chip can reach one tile of its 40) as a
functional ECO on 1.0's routed tile; 1.0's RTL and scripts stay as they are.
Release 1.1 is commit `65639ca`: one `make signoff` from a clean checkout
of it builds and signs off 1.0 and the ECO (SIGNOFF PASS for the partition,
the tile and `signoff/tsa_tile_ring_eco.toml`), and the release run of the
ECO's configuration passes on that build (run R020).
Release 1.2 places spare cells on both levels (20 groups of 16 cells in the
partition, 29 in the top), so that a later logic fix can be made in metal
alone, as scripted stages on 1.0's routed partition and 1.1's routed tile.
Release 1.2 is commit `e0bf78c`: one `make signoff` from a clean checkout
builds and signs off 1.0, 1.1 and 1.2 (SIGNOFF PASS for all five
configurations), and the release runs of both 1.2 configurations pass on
that build (run R022; the stages were first built in R021).

![Routed tile, partitions drawn as their abstracts (make picture-tile-routed)](runs/images/tile_routed.png)

## Targets and results

Figures come from run R014, one `make signoff` from a clean checkout of
commit `2a9eb19` (release 1.0), which rebuilt both levels and gave every
figure of run R012 again (R012: the partition's layout built from commit
`8d4cd4f`, its sign-off run at `25e316c`, the tile's layout at `25e316c` and
its sign-off run at `437c964`). "Sign-off"
figures are the `signoff` command's own, after its extraction, at SS and FF
with 5% OCV; "project check" figures come from `make checks` and
`make netlist-sims` on the same layouts. Figures that rest on the macros'
typical-only views (power, IR drop, paths at macro pins) are estimates.

| Target | Limit | Partition | Tile | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (29 checks, also with --release) | PASS (30 checks, also with --release) | sign-off, R014 |
| Setup at 909 ps, every mode, SS | 0 or more | +34.3 ps | 0 ps at the scan_in latches, which borrow time; +7.0 ps on flop paths (event port) | sign-off, R014 |
| Hold, every mode, SS, TT and FF | 0 or more | +9.7 ps | +3.1 ps | sign-off, R014 |
| Static IR drop at the workload | 0.4% / 2.0% | 0.309% | 1.664% (partitions' current included) | sign-off, R014 |
| Shift IR at 1.25 times the load | 0.5% / 2.5% | 0.100% | 0.334% (top's grid, partitions' shift load included) | project check, R014 |
| Power at the workload (estimate) | | 66.57 mW at sign-off, the IR load; 18.18 mW under the specification's macro model | 287.3 mW at sign-off (21.0 mW top, 4 x 66.57 mW partitions), the IR load; 87.50 mW under the specification's macro model | sign-off, R014; `make power-model`, R021 |
| Die area | goal 11,200 / 67,000 um2 | 11,172 um2 (132.6 x 84.2 um) | 66,644 um2 (344.7 x 193.3 um) | sign-off, R014 |
| Partition utilization, aspect | 53%, 1.5 to 2 | 52.6% at floorplan, 56.3% routed, 1.57 | | R014 |
| Cells at synthesis (own) | 44,000 / 24,000 | 20,301 | 20,515 | sign-off, R014 |
| Decay lanes | 2 to 8, nearest 22,000 cells | 8 | | R001 |
| Frame overhead over 4096 / L + 512 | at most 32 cycles | 22 (1,046 cycles a frame) | 22 | bench, R014 |
| Events accepted per cycle in the IR window | 1.0 | 1.000 | 1.000 | bench (`FIGURE sweep_event_rate`), R014 |
| Hold buffers | under 8% / 10% of cell area | 3.16% | 5.75% | project check, R014 |
| SLVT share | at most 32% of cells | 1.15% | 0.05% | project check, R014 |
| Chain lengths | within 10% | 40 chains of 574 to 575 flops, 0.2% | | project check, R014 |
| Stagger of shift edges, SS | at least 400 ps; 4D + T/2 under 7.5 ns | | 888.9 ps (974.7 without OCV); 7.39 ns | project check, R014 |
| Stagger of shift edges, FF | at least 400 ps | | 426.9 ps (472.3 without OCV) | project check, R014 |
| Flat timing across both levels, four modes, SS and FF | 0 or more between registers | | pass: no path between registers below zero; worst hold +5.0 ps (capture FF) | project check, R014 |
| Netlist scan shift, 40 chains, scan_in 0.1 and 2.4 ns after the edge | pass at SS and FF | | pass (4 runs) | netlist simulation, R014 |
| Netlist BIST on all 34 macros | pass | | pass | netlist simulation, R014 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off, R014 |
| Mutants, all and control | 85%, 70% | 90%, 100% | 96.7%, 100% | sign-off, R014 |

## Release 1.1 targets and results

Figures come from run R020, one `make signoff` from a clean checkout of
commit `65639ca` (release 1.1) that built release 1.0 and the ECO and signed
both off, and from the release run of the ECO's configuration on that build.
They equal those of runs R016 (the ECO on 1.0's build) and R019 (a clean
build of `648d1b8`). The targets of the ECO itself are the goals of its
sign-off configuration; the rest are the tile's limits, as for 1.0.

| Target | Limit | Tile 1.1 (ECO) | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (31 checks) inside `make signoff`, and PASS with --release | sign-off, R020 (R016, R018, R019) |
| Cells that the ECO adds and removes | goal 400 and 100, from the patch | 313 added (34 registers, 235 gates, 44 buffers), 98 removed, none moved or resized | sign-off (frozen, goals), R020 |
| Partitions, macros, pins, outline, grid, unchanged cells | kept from 1.0's routed tile | kept: frozen ports, pins, pin order, outline and placement pass, and the grid is 1.0's, untouched by the stage | sign-off, R020 |
| Die area | goal equal to 1.0's | 66,644.36 um2, equal | sign-off, R020 |
| Setup at 909 ps, every mode, SS | 0 or more | 0 ps at the scan_in latches (borrowing); +7.4 ps on flop paths (event port, +7.0 at 1.0) | sign-off, R020 |
| Hold, every mode, SS, TT and FF | 0 or more | +3.0 ps (event port, +3.1 at 1.0) | sign-off, R020 |
| Static IR drop at the workload | 2.0% | 1.664%, as at 1.0 | sign-off, R020 |
| Power at the workload (estimate) | | 287.3 mW at sign-off, the IR load; 87.51 mW under the specification's macro model | sign-off, R020; `make power-model` on R020's runs, R021 |
| Hold buffers, SLVT | under 10%, at most 32% | 5.71%, 0.05% | project check, R020 |
| Chain lengths | within 10% | 574 to 587 flops, 2.3% | project check, R020 |
| Stagger, SS and FF | at least 400 ps | 889.2 ps, 427.1 ps | project check, R020 |
| Shift IR at 1.25 times the load | 2.5% | 0.334% | project check, R020 |
| Flat timing, four modes, SS and FF | 0 or more between registers | pass; worst hold +4.7 ps (capture FF) | project check, R020 |
| Netlist scan and BIST | pass | 40 chains at SS and FF with scan_in 0.1 and 2.4 ns after the edge; 34 of 34 macros | netlist simulation, R020 |
| Three-tile bench, patched RTL | pass | the runs pass in the sign-off's coverage and mutants checks | sign-off, R020 |
| Three-tile bench, ECO's routed netlist | pass | 9 tests pass; fails on 1.0's netlist | netlist simulation, R020 |
| 1.0's bench on the patched RTL and the ECO's netlists | pass | 1.0's 11 runs and the select test on the RTL; 24 of 24 on the synthesized and routed netlists | sign-off (bench, gatesim), R020 |
| Coverage, lines and branches | 90% | 100%, 100% (the design's bench alone) | sign-off, R020 release run |
| Mutants, all and control | 85%, 70% | 90%, 90% (the design's bench alone, release run); 93.3%, 90% with the extra benches | sign-off, R020 |
| Hand-off views within 8 ps of flat timing, SS | 8 ps | +7.21 ps functional, +4.24 ps shift, +2.71 ps capture | make handoff, R020 (R016, R019) |

Sign-off's power counts each stand-in macro's own Liberty power, which
charges the macros' clock pins in every cycle (about 200 mW over the tile),
on top of the specification's figures for the macros. The IR drop is judged
at sign-off's figure as a conservative load. The tile's power estimate is
the figure under the specification's macro model, which `make power-model`
computes from sign-off's own power table (doc/integration.rst, section
Power).

## Release 1.2 targets and results

Figures come from run R022, one `make signoff` from a clean checkout of
release 1.2 (commit `e0bf78c`) with the release runs of both 1.2
configurations on that build, and equal those of run R021, in which both
stages first ran on release 1.1's build. The targets of the
stages are the goals of the two sign-off configurations,
`signoff/tsa_partition_spare.toml` and `signoff/tsa_tile_spare.toml`,
derived in the specification's section Release 1.2: spare cells.

| Target | Limit | Partition 1.2 | Tile 1.2 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (30 checks), also with --release | PASS (31 checks), also with --release | sign-off, R022 (R021) |
| Spare groups, cells, area | about 1% of the cell area, every register within 20 um | 20 groups, 320 cells, 39.1 um2 (1.05%) | 29 groups, 464 cells, 56.7 um2 (1.21%) | stage report, R021 |
| Cells added, removed, moved | goal: planned to planned + 20, 0, 0 | 320, 0, 0 | 464, 0, 0 | sign-off (frozen, goals), R021 |
| Nets rerouted | goal: three per changed net | 84 (at most 123) | 93 (at most 171) | sign-off, R021 |
| Ports, pins, pin order, outline, placement, clock tree | kept from the release's routed database | kept; 40 and 58 spare flops are the clock tree's only added sinks | | sign-off (frozen), R021 |
| Die area | goal equal to the release's | 11,172.25 um2, equal | 66,644.36 um2, equal | sign-off, R021 |
| Setup at 909 ps, every mode, SS | 0 or more | +34.3 ps | 0 ps at the scan_in latches, +7.5 ps on flops (1.1: +7.4) | sign-off, R021 |
| Hold, every mode, SS, TT and FF | 0 or more | +9.7 ps | +2.9 ps (1.1: +3.0) | sign-off, R021 |
| Static IR drop at the workload | 0.4% / 2.0% | 0.309% | 1.666% | sign-off, R021 |
| Power at the workload (estimate) | | 66.62 mW at sign-off; 18.23 mW under the macro model | 287.60 mW at sign-off; 87.80 mW under the macro model | sign-off, `make power-model`, R021 |
| Spare coverage | every register within 20 um, groups whole within 5 um, inputs tied, outputs free | pass: worst register 19.11 um, worst spread 2.09 um | pass: worst register 19.40 um, worst spread 1.88 um; 45 registers in the channels listed, not judged | project check, R021 |
| Hold buffers, SLVT | under 8% / 10%, at most 32% | 3.13%, 1.14% | 5.64%, 0.05% | project check, R021 |
| Chain lengths | within 10% | 574 to 587 flops, 2.3%, spare flops off the chains | | project check, R021 |
| Stagger, SS and FF; shift IR at 1.25 times | 400 ps; 0.5% / 2.5% | 0.100% | 889.2 ps, 427.1 ps; 0.334% | project check, R021 |
| Flat timing, four modes, SS and FF | 0 or more between registers | | pass; worst hold +4.7 ps (capture FF) | project check, R021 |
| Equivalence with the RTL | proved | 1.0's RTL, by the equivalence checker and by sign-off's rtl and equiv | 1.1's patched RTL, by sign-off's rtl and equiv | R021 |
| Netlist scan, BIST, three-tile bench, four-state reset | pass | | 40 chains at SS and FF, 34 of 34 macros, 9 of 9 ring tests, 3 seeds | netlist simulation, R021 |
| Coverage, mutants (all, control) | 90%; 85%, 70% | 100%; 90%, 100% (release run) | 100%; 90%, 90% (release run; 93.3%, 90% with the extra benches) | sign-off, R022 (R021) |
| Hand-off views within 8 ps of flat timing, SS | 8 ps | +6.91 ps | +7.21 ps functional, +4.16 ps shift, +2.64 ps capture; 46 files with both spare inventories | make handoff, R021 |

![The 1.2 tile before fill, each of the top's spare groups marked (make picture-spare)](runs/images/tile_spare.png)

## Status

Closed, with the runs that show it (runs/index.rst):

* Release 1.0 is commit `2a9eb19`. One `make signoff` from a clean checkout
  of it rebuilt both levels from synthesis to GDS, gave SIGNOFF PASS at both
  levels and passed every project check and netlist simulation; both
  levels then passed `signoff run ... --release` on that build, and
  `make handoff` built every view there (R014). doc/release-1.0.rst is its
  release note.
* Both levels pass the `signoff` command's whole run: `tsa_partition` and
  `tsa_tile` each give SIGNOFF PASS in all four modes (func, bist, shift,
  capture) at SS, TT and FF (R012, and again in R014).
* The project's checks pass on the layouts that sign-off passed: hold-buffer
  and SLVT shares, chain lengths, shift IR at 1.25 times the load, the stagger
  at SS and FF, and flat timing across both levels in all four modes; each
  check refuses its bad input (`make checks checks-bad`, R012 and R014).
* The netlist simulations pass: all 40 chains shift and capture with the
  layout's SS and FF delays, with `scan_in` changing 0.1 ns and 2.4 ns after
  the `scan_clk` edge, the R7 cases are detected, and BIST passes on all 34
  macros (`make netlist-sims`, R012 and R014). The scan_in_early_change row is closed
  by design: the scan_in latches on their own buffer and the hold repair of
  the `scan_in` paths.
* The hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at
  SS, TT and FF, netlists, SPEF, each mode's SDC and the sign-off
  configurations; each level's SS model is within 8 ps of flat timing on
  every arc (+6.91 ps partition, +7.22 ps tile; R012 and R014). The integration notes are in
  doc/integration.rst.
* The ordering models (`make model`) pass, and find every seeded fault.
* signoff/pending is empty.
* Release 1.1's ECO on 1.0's routed tile (R016, commit `28eb90a`):
  `signoff/tsa_tile_ring_eco.toml` gives SIGNOFF PASS on 1.0's build with
  its frozen table and goals, the project's checks and netlist simulations
  pass on the ECO's layout (`make checks-eco netlist-sims-eco`), the
  three-tile bench passes on the patched RTL and on the ECO's netlist
  (`make ring-sims-eco`), and `make handoff` writes 1.1's views with the
  tile's shift and capture models (R015 on 1.0's tile, R016 on 1.1's).
* One `make signoff` from a clean checkout of `648d1b8` built 1.0 and the
  ECO (R019): 1.0 gave R014's figures and SIGNOFF PASS at both levels, and
  every project check, netlist simulation and three-tile bench run passed on
  both releases. The ECO's configuration gave SIGNOFF PASS on that build,
  and with `--release`, each run after the partition's own run; the run
  inside `make signoff` had started before it and failed levels and record.
* Release 1.1 (R020): one `make signoff` from a clean checkout of `65639ca`
  passed in one piece in 2 hours 49 minutes: SIGNOFF PASS for the partition
  (29 checks), the tile (30) and the ECO (31, record 23 of 23), every
  project check and its bad input, the netlist scan and BIST runs and the
  four-state reset check on both releases, and the three-tile bench on the
  ECO's netlist (9 of 9, and it fails on 1.0's). The ECO's release run on
  that build gave SIGNOFF PASS (31 checks). doc/release-1.1.rst is its
  release note.
* Release 1.2's stages on release 1.1's build (R021): both levels'
  configurations give SIGNOFF PASS with their frozen tables and goals (the
  partition also under `--release`), the spare coverage check passes on both
  levels and refuses its bad input, every project check and netlist
  simulation passes on 1.2's layouts, the three-tile bench passes on the 1.2
  tile's netlist, and the equivalence checker proves the 1.2 partition's
  netlist equal to 1.0's RTL. The event port's worst paths moved by 0.1 ps.
* Release 1.2 (R022): one `make signoff` from a clean checkout built 1.0,
  1.1 and 1.2 and gave SIGNOFF PASS for `tsa_partition`, `tsa_tile`,
  `tsa_tile_ring_eco`, `tsa_partition_spare` and `tsa_tile_spare`, with
  every project check, netlist simulation and three-tile bench run passing
  on the releases that it applies to and the spare coverage check on 1.2;
  the release runs of both 1.2 configurations passed on that build. The
  clone was made at `8d551fa` and fast-forwarded to `e0bf78c`, which only
  adds the 1.2 tile's recorded figures, before any 1.2 tile step ran.
  doc/release-1.2.rst is its release note.

Open, and weaknesses found on the way:

* The event port's inputs pass the tile's sign-off with little margin at
  both corners: setup at SS by +7.4 ps (`evt_data[20]` to
  `u_router.slot_data_q[1][20]`) and hold at FF by +3.0 ps (`evt_data[13]`
  to `u_router.slot_data_q[0][13]`) on 1.1, +7.5 and +2.9 ps on 1.2. At SS
  the setup path loses 67 ps to the clock difference between the input
  delay's reference register, timed late, and the capture register, timed
  early; 52 ps of that comes from the two 5% derates on about 0.52 ns of
  insertion, and the timer gives no reconvergence credit against a
  reference pin, so the 43 ps that arise on the two registers' shared trunk
  stay in. At FF the hold path needs 65 ps of data delay against a 50 ps
  clock difference, and three hold buffers give 34 ps of its 68 ps; the same
  three take 85 ps at SS, and the setup path's own three take 109 ps there
  against 44 ps at FF. The capture register's mean arrival is 2 to 7 ps
  after the reference at both corners, so the derates' early and late
  spread, not the tree's own skew, sets the difference, which puts the
  capture register early on the reference at SS setup and late on it at FF
  hold. Flat timing, which also counts the partitions' registers in its
  mean, reads these paths at -13.2 ps on 1.0 (-14.4 ps on 1.1 in R020,
  -13.1 ps on 1.2 in R021). A shorter clock insertion to the top's registers
  would narrow that spread at both corners, and so would port registers
  whose skew to the reference tracks across corners, so that hold at FF no
  longer rests on buffers that slow down two and a half times at SS. No fix
  is made here.
* The tile's hold-buffer share is 5.75% (limit 10%; 5.71% after the ECO), up from 3.15% in R009:
  the hold repair after global routing inserts most of them once setup
  repair has sped paths up.
* The tile's clock tree step levels each partition's two clock pins with one
  buffer size and stops after four steps; three partitions stay 11.9 to
  12.7 ps apart, inside the 15 ps that the partition's layout allows.
* The equivalence checker gave no answer on the ECO's whole tile
  (`make equiv-eco`, R016, and three more jobs in R019, described in
  tools/README.rst); the sign-off
  command's `rtl` and `equiv` checks prove the ECO's netlist.
* 45 registers of the top lie in the channels, where no spare group may
  go: the 40 lockup latches at the partitions' scan outputs and five flops
  of the frame assembly that the placer put in the spine. The coverage rule
  lists them and does not judge them, so a fix there reaches its nearest
  group over a longer route (R021).
* The ECO's new cells sit up to 43.5 um from their connections, because the
  rows beside the ring logic are 80% full; 44 buffers keep their slew within
  limits (R016).
* The RTL changed twice after its freeze at `f1b0b9e`: `8d24c38` (stagger
  step of thirteen cells, from the stagger report) and `25e316c` (the
  partitions' `scan_in` gated from the tile's `scan_in` bits, from the
  failing shift-mode ring test on the partition's netlist).


## Building and testing

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs, in two lines side by side, the benches of 1.0 and of the patched
RTL with mutants and coverage and the four-state reset check; and the
partition's flow with its integrity checks, equivalence of the placed
partition, sign-off's early checks on both placed levels and the floorplan and
scan checks. Other targets: `make model` (the ordering models, outside CI),
`make bench`, `make bench-eco`, `make synth-partition synth-tile`,
`make layout` (both levels of 1.0 to GDS and the partition's views),
`make eco` (release 1.1: the patches of `eco/` applied to a copy of the
sources in `build/eco/src`, the patched top synthesized and its changed cones
copied into 1.0's routed tile, placed, routed, filled and merged in
`build/eco/tsa_tile`), `make handoff` (the hand-off views of 1.0 in
`build/handoff/` and of 1.1 in `build/eco/handoff/`, described in the
integration notes), `make checks` and `make checks-eco` (the project's own
target checks), `make netlist-sims`, `make netlist-sims-eco` and
`make ring-sims-eco`, `make spare` (release 1.2: the spare groups placed
and their nets routed on 1.0's routed partition and 1.1's routed tile, with
the 1.2 partition's views, in `build/spare/`), `make checks-spare`,
`make netlist-sims-spare`, `make ring-sims-spare`, `make xcheck-spare` and
`make equiv-spare` (the same checks, simulations and proof on 1.2),
`make reports-spare` (the event port's paths before and after the tile's
stage, and the power of 1.1 and 1.2 under the specification's macro model),
`make picture-spare`, and `make signoff`, which rebuilds everything, 1.0,
1.1 and 1.2, and runs the sign-off command on `tsa_partition`, `tsa_tile`,
`tsa_tile_ring_eco`, `tsa_partition_spare` and `tsa_tile_spare` with the
project's checks. `make handoff` also writes 1.2's views in
`build/spare/handoff/`. `make picture-tile-routed` draws the picture above. Only the
sign-off command's SIGNOFF PASS counts as signed off; the project's own checks
come on top of it and stand in for nothing it checks.

The project needs the installed sign-off command `signoff`, Verilator,
OpenROAD, KLayout with its Python module, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis,
layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). The Murphi models need Debian's
`rumur`. Builds go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and cell wrappers), `part/` (the partition), `top/` (the tile) |
| `models/` | behavioural models of the two memory macros |
| `tb/` | testbench, reference model, four-state check, netlist scan and BIST benches |
| `tests/cases/` | test inputs and bad inputs written for this project |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of both levels, all four modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, the 1.1 ECO stage (`flow/eco/`), the 1.2 spare stage (`flow/spare/`), and the project's checks |
| `scripts/` | the project's own checks and netlist tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, their records and pictures |
| `eco/` | release 1.1: the patches of the RTL and benches, and the ECO's changed points |
| `tools/` | everything that names the team's tools |
