# Time-surface accumulator tile

The tile takes event-camera events on a 32-bit valid/ready port, keeps the
newest 16-bit timestamp of every pixel and polarity of a 128 x 64 pixel area,
and on each window-swap marker sends a time-surface frame of 8-bit decay values
in raster order on a 128-bit valid/ready port. It is built for ASAP7 at
1.1 GHz as two levels: the top, `tsa_tile`, and four copies of the hardened
partition `tsa_partition`, with 34 SRAM macros and about 104,500 cells at
synthesis. The partition is signed off. The tile is routed to GDS but not
signed off: see Status.

![Routed partition](runs/images/partition_routed.png)

## Targets and results

Figures come from the partition's layout built at commit `0264ac4`, the
tile's layout built at `092cab8`, and the sign-off runs of both levels at
`c4d4b2c`; the runs named are recorded in runs/. "Sign-off" figures are the `signoff` command's own, after its
extraction, at SS and FF with 5% OCV. Figures that rest on the macros'
typical-only views are estimates.

| Target | Limit | Partition | Tile | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (27 checks) | FAIL, listed in signoff/pending | R008, R009 |
| Setup at 909 ps, every mode, SS | 0 or more | +39 ps (sign-off) | -345 ps (sign-off, on SI paths now excepted) | R008, R009 |
| Hold, every mode, FF and SS | 0 or more | +7.3 ps (sign-off) | -3.0 ns in shift (sign-off, on partition data pins now excepted) | R008, R009 |
| Cells at synthesis | 44,000 / 24,000 | 20,290 | 20,352 | R001 |
| Decay lanes | 2 to 8, nearest 22,000 cells | 8 | | R001 |
| Frame overhead over 4096 / L + 512 | at most 32 cycles | 22 (1,046 cycles a frame) | | bench workload |
| Static IR drop at the workload | 0.4% / 2.0% | 0.309% (sign-off) | 1.290% (sign-off) | R008, R009 |
| Shift IR at 1.25 times the load | 0.5% / 2.5% | 0.101% | 1.574% | project check |
| Hold buffers | under 8% / 10% of cell area | 2.21% | 3.15% | project check |
| SLVT share | at most 32% of cells | 1.52% | 0.03% | project check |
| Chain lengths | within 10% | 40 chains of 573 to 574 flops, 0.2% | | project check |
| Stagger of shift edges, SS | at least 400 ps | | 794 ps (867 ps without OCV) | project check |
| Stagger of shift edges, FF | at least 400 ps | | 370 ps with 5% OCV, 407 ps without | project check |
| Die, core | | 132.6 x 84.2 um, 130.5 x 82.1 um | 344.7 x 193.3 um, 342.6 x 191.2 um | R008, R009 |
| Partition utilization, aspect | 53%, 1.5 to 2 | 52.6% at floorplan, 55.9% routed, 1.57 | | R002, R008 |
| Channels at the top | at most 10 um | | 9.72 and 9.50 um | floorplan check |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | R008 |
| Mutants, all and control | 85%, 70% | 90%, 95% | 96.7%, 95% | R008, R009 |
| Frame-time goal | at most 32 cycles over | | 22 (sign-off goals) | R009 |
| Netlist BIST on all 34 macros | pass | pass (zero delay) | | netlist simulation |
| Netlist shift through 40 chains | pass | pass with the layout's SS delays | | netlist simulation |

## Status

Closed: the specification, interface and design review; the ordering models;
the RTL of both levels at full size, frozen at commit `f1b0b9e`; the
self-checking testbench with the reference model (eleven runs and one
fault-injection run, all passing); the constraints of the four modes;
synthesis; equivalence; the layout of both levels to GDS; and the partition's
whole sign-off run, which passes.

Open, with figures and causes in signoff/pending and runs/:

* The tile's whole sign-off run failed on slack (lockup-latch SI paths in func
  and partition data-pin hold in shift, both now excepted with their
  reasons), LVS (the mirrored partitions misplaced in the GDS merge, now
  fixed), equivalence (the partitions' scan_in pins, now listed as inserted),
  crossings (scan paths into the partitions, now listed) and two unbuffered
  ports (now buffered). These fixes are in the scripts and await the next
  tile run.
* The FF stagger is 370 ps with 5% OCV, 407 ps without, against 400 ps.
* Flat timing across the levels in shift and capture, where the port budgets'
  mean clock arrival includes the partitions' registers.

## Building and testing

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs the bench with mutants and coverage, the four-state reset check, the
partition's flow with its integrity checks, equivalence of the placed
partition, sign-off's early checks on both placed levels and the floorplan and
scan checks. Other targets: `make model` (the ordering models, outside CI),
`make bench`, `make synth-partition synth-tile`, `make layout` (both levels
to GDS and the partition's views), `make handoff` (the hand-off views of both
levels in `build/handoff/`, described in the integration notes), `make checks`
(the project's own target checks), `make netlist-sims`, and `make signoff`,
which rebuilds everything and runs the sign-off command on both levels with the
project's checks.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, and the project's checks |
| `scripts/` | the project's own checks and netlist tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, their records and pictures |
| `tools/` | everything that names the team's tools |
