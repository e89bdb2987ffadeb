# Time-surface accumulator tile

The tile takes event-camera events on a 32-bit valid/ready port, keeps the
newest 16-bit timestamp of every pixel and polarity of a 128 x 64 pixel area,
and on each window-swap marker sends a time-surface frame of 8-bit decay values
in raster order on a 128-bit valid/ready port. It is built for ASAP7 at
1.1 GHz as two levels: the top, `tsa_tile`, and four copies of the hardened
partition `tsa_partition`, with 34 SRAM macros and about 104,600 cells at
synthesis (about 126,000 placed). Every release passes the `signoff`
command (SIGNOFF PASS) in all four modes, with nothing pending.

| Release | Change | Commit | Run | Release note |
|---|---|---|---|---|
| 1.0 | the tile | `2a9eb19` | R014 | doc/release-1.0.rst |
| 1.1 | tile selection on the configuration ring, as a functional ECO on 1.0's routed tile | `65639ca` | R020 | doc/release-1.1.rst |
| 1.2 | spare cells on both levels for metal-only fixes | `e0bf78c` | R022 | doc/release-1.2.rst |
| 1.3 | drop counts that stop at 255, the store-valid flag and the metal revision, as a metal-only fix on 1.2's spare cells | not yet released | R023 | doc/release-1.3.rst |

Release 1.3 changes only M1 to M4 and V1 to V3 of both levels. Both its
configurations give SIGNOFF PASS on a development build (run R023), but the
one `make signoff` from a clean checkout that makes it a release has not run
yet, so 1.2 is the current release.

![The 1.3 tile, with the fix's spare cells (squares) and new wires marked in the top and in each partition copy (make picture-drop)](runs/images/tile_drop.png)

## Release 1.3 targets and results

Figures come from run R023, on the development build of release 1.2, with
the layout scripts and sign-off configurations of commit `f957372`. The targets of the fix are the goals of its two sign-off
configurations, `signoff/tsa_partition_drop_eco.toml` and
`signoff/tsa_tile_drop_eco.toml`, derived in the specification's section
Release 1.3; the rest are the levels' limits. Power, IR drop and timing at a
macro pin are estimates.

| Target | Limit | Partition 1.3 | Tile 1.3 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | sign-off, R023 |
| Cells added, removed, moved, resized | goal 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off (frozen, goals), R023 |
| Nets rerouted | goal: at most the listed changed nets | 41 of at most 41 | 9 of at most 9 | sign-off (goals), R023 |
| Layers held | V4 to M9, base layers, clock tree but the two moved clock pins | held | held | sign-off (frozen), R023 |
| Masks that differ from 1.2 | M1 to M4 and V1 to V3 | M1, M2, M3, M4, V1, V2, V3 | M1, M2, M3, M4, V1, V2, V3 | `make masks-drop-partition masks-drop-tile`, R023 |
| Die area | goal equal to 1.2's | 11,172.25 um2, equal | 66,644.36 um2, equal | sign-off, R023 |
| Setup at 909 ps, every mode, SS | 0 or more | +34.3 ps (1.2: +34.3) | 0 ps at the scan_in latches, which borrow time; +8.0 ps on flop paths, the event port (1.2: +7.5) | sign-off, R023 |
| Hold, every mode, SS, TT and FF | 0 or more | +9.7 ps (1.2: +9.7) | +3.0 ps, the event port (1.2: +2.9) | sign-off, R023 |
| Worst setup of a new path, SS | 0 or more | +125.4 ps (the BIST start into the clear) | +137.7 ps (the hold term through the new gate) | `make paths-drop`, R023 |
| Static IR drop at the workload | 0.4% / 2.0% | 0.309% | 1.666% | sign-off, R023 |
| Power at the workload (estimate) | | 66.62 mW at sign-off; 18.23 mW under the specification's macro model | 287.59 mW at sign-off; 87.79 mW under the specification's macro model | sign-off, R023 |
| Equivalence with the patched RTL | proved | sign-off's rtl and equiv | sign-off's rtl and equiv | sign-off, R023 |
| Hold buffers, SLVT | under 8% / 10%, at most 32% | 3.13%, 1.14% | 5.64%, 0.05% | project check, R023 |
| Chain lengths | within 10% | 574 to 587 flops, 2.3%, with the two flops in the partition's third segment (426 to 428) | | project check, R023 |
| Stagger, SS and FF; shift IR at 1.25 times | 400 ps; 0.5% / 2.5% | 0.100% | 889.1 ps, 427.0 ps; 0.335% | project check, R023 |
| Flat timing, four modes, SS and FF | 0 or more between registers | | pass; worst hold +1.9 ps (capture FF; 1.2: +4.7) | project check, R023 |
| Spare coverage | every register within 20 um, groups whole, unused spares tied and free | pass, 15 spares used | pass, 3 spares used | project check, R023 |
| Netlist scan, BIST, three-tile bench, four-state reset | pass | | 40 chains at SS and FF, 34 of 34 macros, 9 of 9 ring tests, 3 seeds | netlist simulation, R023 |
| Hand-off views within 8 ps of flat timing, SS | 8 ps | +6.42 ps | +7.21 ps functional, +4.19 ps shift, +2.68 ps capture; 49 files with the marked spare inventories and the mask lists | `make handoff`, R023 |
| Coverage, mutants (all, control) | 90%; 85%, 70% | 100%; 90%, 90% | 100%; 93.3%, 85% (the design's bench alone: 93.3%, 80%) | sign-off, R023 |

## Status

Closed, with the runs that show it (runs/index.rst):

* Release 1.0 is commit `2a9eb19` (R014), release 1.1 is `65639ca` (R020)
  and release 1.2 is `e0bf78c` (R022). For each, one `make signoff` from a
  clean checkout built every release up to it and gave SIGNOFF PASS for all
  its configurations with every project check and netlist simulation, and
  the release runs passed on that build. The release notes give each one's
  figures, and signoff/pending is empty.
* Release 1.3's behaviour is specified in the interface (section Drop counts
  and revision), the specification (section Release 1.3) and the
  integration guide, whose method for metal-only fixes now starts from the
  final, filled database, holds every layer above the fix's and routes with
  every unchanged net held.
* Release 1.3's fix on the development build (R023):
  `signoff/tsa_partition_drop_eco.toml` gives SIGNOFF PASS (29 checks) and
  `signoff/tsa_tile_drop_eco.toml` gives SIGNOFF PASS (30 checks, levels
  and goals among them), each with V4 to M9 held, no cell added, removed,
  moved or resized, and no more rerouted nets than the listed changed nets
  (41 and 9). The event port's paths kept their data path and hold buffers;
  setup moved from +7.5 to +8.0 ps and hold from +2.9 to +3.0 ps because the
  input delay's reference register changed (`make reports-drop`). Sign-off's `rtl` and `equiv`
  checks prove both levels' routed netlists equal to the patched RTL.
* Both levels' GDS differ from 1.2's on exactly M1, M2, M3, M4, V1, V2 and
  V3, the seven masks of the plan (`make masks-drop-partition
  masks-drop-tile`, R023).
* On 1.3's layouts the project's checks pass with their bad inputs refused,
  the chains grow by the two stitched flops (574 to 587 flops, 2.3%), the
  spare coverage check lists the 15 and 3 spares used, and the fix's own
  checks refuse four bad inputs (`make checks-drop`, R023).
* The netlist simulations pass on 1.3: all 40 chains shift at SS and FF
  with `scan_in` changing 0.1 and 2.4 ns after the edge, BIST passes on 34
  of 34 macros with every partition reading revision 1 in `ID` (0x1800),
  the three-tile bench of the patched sources passes 9 of 9 on the 1.3
  tile's netlist, and the four-state reset check passes with three seeds
  (`make netlist-sims-drop ring-sims-drop xcheck-drop`, R023).
* `make handoff` writes 1.3's 49 files in `build/drop/handoff/`, with both
  spare inventories marked by the cells that the fix uses and both mask
  lists. Each SS model is within 8 ps of flat timing: +6.42 ps partition,
  +7.21 ps tile functional, +4.19 ps shift, +2.68 ps capture, and the bad
  shift view is refused (R023).
* The bench of the patched RTL passes its new `drops` test and the changed
  `resets` test, which hold the counts, bit 15, the revision and every read
  across a clear to the interface, and 1.0's bench passes on 1.3 with the
  patched reference model. Mutants and coverage pass the release bars on
  both levels (R023).

Open, and weaknesses found on the way:

* Release 1.3 is not made: one `make signoff` from a clean checkout, which
  builds 1.0 to 1.3 and signs off all seven configurations, and the release
  runs of both 1.3 configurations have not run. Until then 1.2 is the
  current release.
* The equivalence checker gives no answer on the 1.3 partition's routed
  netlist (`make equiv-drop`), which the plan asks for besides sign-off's
  proof. Three jobs, with the patched synthesis as hints, with both resets
  named, and with 1.0's synthesis as hints and unset registers chosen after
  reset, each ended INCONCLUSIVE with 64 registers of the patched RTL paired
  with none (R023). Sign-off's `rtl` and `equiv` checks prove the netlist.
* The plan keeps every changed net's wiring and adds segments. Nets whose
  wiring lies on M1 to M4 only and that lost pins (4 in the partition, 2 at
  the top) are routed whole again on M1 to M4 instead, because cutting them
  back left pieces below minimum area. `net671` and `net6097` keep two dead
  ends each on held layers, where a moved pin's branch came down from M5.
* The router's own timing reads -1.0 ps of hold at FF in capture on the
  store-valid flag's crossing into the synchronizer (`net692`); sign-off and
  the finishing session, each with per-corner extraction, read no hold below
  +9.7 ps on the partition.
* Flat timing's worst hold fell from +4.7 ps on 1.2 to +1.9 ps on 1.3, in
  capture at FF on `drop_gray_q[7]` to `u_drop_sync.meta_q[7]`, whose ring
  clock leaf took the two synchronizer flops (R023).
* The patched bench list takes the `drops` test in place of
  `random +seed=4`, since sign-off runs at most 12 bench runs; seed 4 still
  runs on 1.3 in 1.0's bench, inside the coverage and mutants checks.
* Mutant survivors on 1.3, all in logic unchanged since 1.0: five at the
  tile (`write_idle`, the cancel term, three in the settings-load crossing)
  and five in the partition (`tref_q`'s reset value, the marker's deferral
  term, two settings-load mutants and `bist_wait_q`), none seen at a port.
* The event port's inputs pass the tile's sign-off with little margin:
  setup +8.0 ps at SS and hold +3.0 ps at FF on 1.3 (+7.5 and +2.9
  ps on 1.2). The clock difference between the input delay's reference
  register and the capture register sets it, through the 5% derates on about
  0.52 ns of insertion (doc/integration.rst and R021). Flat timing, which
  also counts the partitions' registers in its mean, reads -12.4 ps at 54
  port paths on 1.3. No fix is made here.
* The tile's hold-buffer share is 5.64% (limit 10%), and three partitions'
  two clock pins stay 11.9 to 12.7 ps apart, inside the 15 ps that the
  partition's layout allows.
* The equivalence checker gives no answer on the whole tile of 1.1 and
  later; sign-off's `rtl` and `equiv` checks prove those netlists.
* 45 registers of the top lie in the channels, where no spare group may go,
  and 1.1's ECO cells sit up to 43.5 um from their connections.
* The ordering models (`make model`) have not run since release 1.0's
  checkout.

## Building and testing

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs, in two lines side by side, the benches of 1.0 and of 1.1's patched
RTL with mutants and coverage, the four-state reset check and the bench of
1.3's patched RTL; and the partition's flow with its integrity checks,
equivalence of the placed partition, sign-off's early checks on both placed
levels and the floorplan and scan checks.

`make signoff` rebuilds everything from a clean checkout and signs off all
seven configurations: `tsa_partition` and `tsa_tile` (1.0),
`tsa_tile_ring_eco` (1.1), `tsa_partition_spare` and `tsa_tile_spare` (1.2),
and `tsa_partition_drop_eco` and `tsa_tile_drop_eco` (1.3), each with the
project's checks and netlist simulations. `make handoff` writes the views of
every release (1.0 in `build/handoff/`, 1.1 in `build/eco/handoff/`, 1.2 in
`build/spare/handoff/`, 1.3 in `build/drop/handoff/`).

Targets by release:

| Release | Build | Checks and simulations | Other |
|---|---|---|---|
| 1.0 | `make layout` | `make checks netlist-sims xcheck` | `make bench`, `make bench-mutants`, `make model` (outside CI), `make picture-tile-routed` |
| 1.1 | `make eco` (patches of `eco/` in `build/eco/src`) | `make checks-eco netlist-sims-eco ring-sims-eco` | `make bench-eco`, `make equiv-eco` |
| 1.2 | `make spare` | `make checks-spare netlist-sims-spare ring-sims-spare xcheck-spare` | `make equiv-spare`, `make reports-spare`, `make picture-spare` |
| 1.3 | `make drop` (patches of `eco/drop_count/` in `build/drop/src`) | `make checks-drop netlist-sims-drop ring-sims-drop xcheck-drop metal-fix-bad` | `make bench-drop`, `make equiv-drop`, `make paths-drop`, `make reports-drop`, `make picture-drop` |

Only the sign-off command's SIGNOFF PASS counts as signed off; the project's
own checks come on top of it and stand in for nothing it checks.

The project needs the installed sign-off command `signoff`, Verilator,
OpenROAD, KLayout with its Python module, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis,
layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). The Murphi models need Debian's
`rumur`. Builds go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0: `common/` (package and cell wrappers), `part/` (the partition), `top/` (the tile) |
| `eco/` | patches of the RTL and benches: release 1.1's, and release 1.3's in `eco/drop_count/` |
| `models/` | behavioural models of the two memory macros |
| `tb/` | testbench, reference model, four-state check, netlist scan and BIST benches |
| `tests/cases/` | test inputs and bad inputs written for this project |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of both levels, all four modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, the 1.1 ECO stage (`flow/eco/`), the 1.2 spare stage (`flow/spare/`), the 1.3 fix (`flow/drop/`), and the project's checks |
| `scripts/` | the project's own checks and netlist tools, the spare placement and the metal-only fix |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | table of runs, their records and pictures |
| `tools/` | everything that names the team's tools |
