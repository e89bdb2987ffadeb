# Time-surface accumulator tile

The tile takes event-camera events on a 32-bit valid/ready port, keeps the
newest 16-bit timestamp of every pixel and polarity of a 128 x 64 pixel area,
and on each window-swap marker sends a time-surface frame of 8-bit decay values
in raster order on a 128-bit valid/ready port. It is built for ASAP7 at
1.1 GHz as two levels: the top, `tsa_tile`, and four copies of the hardened
partition `tsa_partition`, with 34 SRAM macros and about 104,500 cells at
synthesis (about 128,800 placed, spare cells included).

| Release | Change | Commit | Run | Release note |
|---|---|---|---|---|
| 1.0 | the tile | `2a9eb19` | R014 | doc/release-1.0.rst |
| 1.1 | tile selection on the configuration ring, as a functional ECO on 1.0's routed tile | `65639ca` | R020 | doc/release-1.1.rst |
| 1.2 | spare cells on both levels for metal-only fixes | `e0bf78c` | R022 | doc/release-1.2.rst |
| 1.3 | a new layout of every layer: drop counts that stop at 255, the store-valid flag and the revision, and the mends of the sweep's expiry, the BIST status and bit 15's crossing | not yet released | R024 | doc/release-1.3.rst |

Release 1.3 is a new layout of both levels, every layer included, because
two of the three mends need logic that no spare group can build. Its first
clean `make signoff` (run R024, commit `046a404`) built both levels and
their spare stages and passed the netlist simulations, the three-tile bench,
the four-state reset check and the equivalence proof of the final
partition, but two of the project's checks fail on the final tile and stand
in `signoff/pending` (see Open). Commit `783f2bc` raises the partition's
allowance for its two clock pins from 15 to 35 ps, with which a development
build passes both checks (run R025); no clean run of it has been made. 1.3 is
not released, and 1.2 stays the current release.

The ECO of release 1.1 and a metal-only form of the drop counts on 1.2's
spare cells (run R023, not released) stay in the tree outside the build:
`eco/`, `flow/eco/`, `flow/drop/`, `flow/eco.mk`, `flow/drop.mk`,
`tools/eco.mk`, `tools/drop.mk`, their scripts and sign-off configurations
run at commit `cda0e69`, where `make signoff` builds releases 1.0 to 1.2 and
that fix.

![The final 1.3 tile, with the four partitions as abstracts and the top's 29 spare groups as squares (make picture-spare)](runs/images/tile_1_3.png)

## Release 1.3 targets and results

Figures come from run R024 on commit `046a404`. The targets are the levels'
locked limits, the spare stages' goals and the project's checks. Timing is
the layout flow's own at the finishing stage; sign-off's figures follow in
the run record as its runs end. Power, IR drop and timing at a macro pin are
estimates.

| Target | Limit | Partition 1.3 | Tile 1.3 | Source |
|---|---|---|---|---|
| Die area | partition at most 11,200 um2 | 11,172.25 um2 (core fixed at RTL freeze, utilization 53.3%) | 66,644.36 um2 | layout, R024 |
| Spare groups, cells | planned to planned + 20 | 20 groups, 320 cells | 29 groups, 464 cells | spare stage, R024 |
| Setup at 909 ps, every mode, SS | 0 or more | +18.5 ps | 0 ps at the scan_in latches, which borrow time | layout flow, R024 |
| Hold, every mode, FF | 0 or more | +9.7 ps | +13.5 ps | layout flow, R024 |
| Hold buffers, SLVT | under 8% / 10%, at most 32% | 2.42%, 1.34% | 5.00%, 0.01% | project check, R024 |
| Chain lengths | within 10% | 578 to 580 flops, 0.3% | | project check, R024 |
| Stagger, SS and FF | 400 ps | | 812.3 ps; **388.8 ps, a miss** | project check, R024 |
| Shift IR at 1.25 times | 0.5% / 2.5% | 0.134% | 0.330% | project check, R024 |
| Flat timing between registers, four modes, SS and FF | 0 or more | | func and bist pass; **shift and capture at FF hold -8.6 ps, a miss** | project check, R024 |
| Spare coverage | every register within 20 um | worst 18.83 um | worst 19.32 um | project check, R024 |
| Equivalence of the final partition with the RTL | proved | EQUIVALENT | | equivalence checker, R024 |
| Netlist scan, BIST, three-tile bench, four-state reset | pass | | 40 chains at SS and FF, 34 of 34 macros, 9 of 9 ring tests, 3 seeds | netlist simulation, R024 |
| Coverage, mutants (all, control) | 90%; 85%, 70% | | 100%; 96.7%, 100% (the design's bench alone 96.7%, 95.0%) | sign-off in CI, `046a404` |
| Sign-off verdicts of the four configurations | SIGNOFF PASS | SIGNOFF PASS for `tsa_partition` (28 checks) and `tsa_partition_spare` (29 checks, goals: 320 cells added, 0 removed or moved, 97 of at most 135 nets rerouted); setup +22.3 and +23.0 ps, hold +10.5 and +10.8 ps, IR 0.249%, 66.63 and 66.68 mW | running when this commit landed | sign-off, R024 |

## Status

Closed, with the runs that show it (runs/index.rst):

* Releases 1.0 (`2a9eb19`, R014), 1.1 (`65639ca`, R020) and 1.2 (`e0bf78c`,
  R022) stand as released; their release notes give their figures.
* The three defects of every earlier release are mended in the RTL, each
  with a test in the design's bench that fails on the sources before the
  mend (R024):
  * A primed or retired lane reads 0 across every settings write and ring
    reset that the interface allows: each sweep takes `REWRITE_AGE` at its
    start, a lane at or above the lower of this and the previous sweep's
    value is expired and reads 0, and one below this sweep's value is
    raised to it (`+test=rewrite`, after `prime`).
  * `BIST_STATUS` never reads 0x0000 between running and done, done between
    two requested runs, or done and running together, at either level: each
    engine's state crosses as a code that changes one bit per `core_clk`
    edge, also through a core reset, with running held while a further run
    waits (`+test=bistphase`, after `bist`, with `ring_clk` between 9.95 and
    10.05 ns, and an assertion on the code).
  * `DROP_COUNT` bit 15 crosses three `core_clk` cycles after the store
    becomes valid, so it never leads the last dropped event's count
    (`+test=dropmark`, after `drops`, and an assertion on the flag against
    the Gray count).
* The interface states what a reader had to guess: the reset edges, the
  cycle at which a ring byte reaches each node, reads of `BIST_CTRL` and of
  bits no table names, the word at which a setting changes, BIST in the
  frame-time rule, newer events and frame order, when an event word is
  taken, and a request during a BIST run. The specification, the integration
  guide and the reference model follow.
* The sources carry tile selection and the drop counts, the partition's
  outline stays that of RTL freeze, and `make signoff` builds one release:
  both layouts, the spare stages and four sign-off configurations. The
  two flow comments on SLVT and the tile's hold gate say what the flow does.
* On R024's final layouts every other project check passes and refuses its
  bad input, the netlist scan and BIST runs, the three-tile bench and the
  four-state reset check pass, and the equivalence checker proves the
  final partition, which it could not do for R023's metal-only fix.
* CI's benches with mutants and coverage pass on `046a404`.

Open, and weaknesses found on the way:

* Release 1.3 is not made. Run R024's `make signoff` from a clean checkout
  fails two of the project's own checks on the final tile, which
  signoff/pending lists with their figures:
  * Stagger at FF: 388.8 ps between G3 and G4 against 400 ps (428.9 ps
    without derates; 1.2 had 427.0 ps). The partition groups spread 177 to
    210 ps at FF, because the new partition's view puts its earliest
    `core_clk` sink 80.7 ps behind the pin against 110.1 ps before; at SS
    the earliest is a register file's clock pin at 91.0 ps. SS passes at
    812.3 ps. A longer step would break the SS bounds 2D < 2.5 ns and
    4D + 2.5 ns < 7.5 ns, so the fix lies in the partition's clock tree.
  * Flat timing in shift and capture at FF: hold -8.6 ps on five paths of
    the east partitions from `core_clk` registers into `ring_clk` registers
    (`u_store.read_data_q[31]` and `u_bist.fail_q` to
    `u_part_regs.bist_fail_q`, `drop_gray_q[0]` to `u_drop_sync`), which
    the partition alone holds with its 15 ps allowance for the two clock
    pins. The tile's three delay buffers on each east partition's
    `ring_clk` pin and the derates on them put the pins about 22 ps apart at
    FF. The leveling of the two pins in the tile's clock tree step needs a
    bias toward an early `ring_clk` pin, or the partition a larger
    allowance.
  Commit `783f2bc` lets the partition's layout repair those paths for
  35 ps between its pins. On a development build of it (R025) all eight
  flat timing runs pass (worst hold +10.9 ps at FF) and the stagger at FF
  reads 406.2 ps, because the tile's clock tree step leveled G3 with one
  group delay pair fewer; that margin is not designed, and the partition's
  latency spread is unchanged. No sign-off run, other check or clean
  `make signoff` has run on that flow, and the spare goals now follow its
  placement (28 top groups). Until a clean run passes, both rows stay and
  1.2 stays the current release.
* The tile's two sign-off runs of R024, `tsa_tile` and `tsa_tile_spare`,
  were still running when this commit landed. They were started by hand
  with output folders of their own at 06:38, three hours into the run,
  because `make signoff` starts them only after the partitions' runs end,
  and `make signoff`'s own tile runs were stopped; the run record gives
  their state.
* The partition's sign-off lists four mutant survivors (86.7% of all, 26 of
  30, against the bar of 85%): a read slot's compare in `tsa_store`, the
  update toggle's synchronizer reset value and a bit of a deferral entry's
  wait mask, which release 1.0's sign-off also left, and bit 11 of the age
  in the sweep's new retire term, which case C of `+test=rewrite` now kills
  (added after R024's runs started).
* The release runs of both final configurations and `make handoff` have not
  run on 1.3.
* A build of the folded testbench by the sign-off command's simulator takes
  15 to 25 minutes, since the tests are inlined into one coroutine of about
  200,000 lines, and each level's sign-off builds it four times. Splitting
  the tests into initial blocks of their own failed in the simulator's
  build (a fork's sync variable split from its coroutine). CI's bench line
  took 106 minutes on a loaded machine (R024), far from its 20-minute aim.
* Weaknesses carried over: the event port's thin margins (flat timing reads
  -27.4 ps at SS on 68 port paths, counting the partitions' registers in the
  mean), the partitions' two clock pins up to 19.7 ps apart behind their
  multiplexers at the tile's clock tree step (u_part_sw, against the 8 ps
  target), no answer from the equivalence checker on whole tiles, and 56
  channel registers of the top beyond the spare groups' reach.
* A lane whose event's age at a sweep is at or above the previous sweep's
  `REWRITE_AGE` reads 0 from then on, even where new settings would give
  its age a value; the interface states it. A `BIST_STATUS` request that
  reaches the core after a run has ended is a request after done, so a read
  may give 0x0000 before the new run starts; the interface states it. After
  a ring reset alone while done is set, the first `ring_clk` cycle that sees
  done again would read running. By the ring's timing a packet's data byte
  reaches a node only after that cycle, but no test covers it.
* The ordering models (`make model`) have not run since release 1.0's
  checkout.

## Building and testing

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs, in two lines side by side, the benches of both levels with mutants
and coverage and the four-state reset check; and the partition's flow with
its integrity checks, equivalence of the placed partition, sign-off's early
checks on both placed levels and the floorplan and scan checks.

`make signoff` rebuilds everything from a clean checkout: both levels to
GDS, then the spare stages on both, and signs off four configurations,
`tsa_partition` and `tsa_tile` (the layouts without spares) and
`tsa_partition_spare` and `tsa_tile_spare` (the final layouts), with the
project's checks, the netlist simulations, the three-tile bench on the final
netlist, the four-state reset check and the equivalence proof of the final
partition. `SIGNOFF_ARGS=--record` records the figures of a build whose
figures moved. `make handoff` writes the release's views in
`build/spare/handoff/`.

| Step | Target |
|---|---|
| layouts without spares | `make layout` |
| spare stages | `make spare` |
| checks and simulations on the final layouts | `make checks-spare netlist-sims-spare ring-sims-spare xcheck-spare` |
| other | `make bench`, `make bench-mutants`, `make equiv-spare`, `make reports-spare`, `make picture-spare`, `make model` (outside CI) |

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
| `rtl/` | SystemVerilog of release 1.3: `common/` (package and cell wrappers), `part/` (the partition), `top/` (the tile) |
| `eco/` | patches of releases 1.1 and of the metal-only drop-count fix, outside the build |
| `models/` | behavioural models of the two memory macros |
| `tb/` | testbench, reference model, three-tile bench, four-state check, netlist scan and BIST benches |
| `tests/cases/` | test inputs and bad inputs written for this project |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of both levels, all four modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, the spare stage (`flow/spare/`), the project's checks, and the stages outside the build (`flow/eco/`, `flow/drop/`) |
| `scripts/` | the project's own checks and netlist tools, the spare placement, and the scripts of the stages outside the build |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | table of runs, their records and pictures |
| `tools/` | everything that names the team's tools |
