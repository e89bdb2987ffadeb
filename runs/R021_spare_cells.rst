R021: spare cells on both levels, on release 1.1's build
========================================================

Release 1.2 adds groups of spare cells to the partition and to the top, as
scripted stages on the released routed databases. This run built both stages
on the build of release 1.1, whose routed partition and routed tile equal
those of R020's clean build byte for byte (the DEFs compare equal but for
their date lines), and signed both levels off. The stages were first run at
commit ``f8ff3c6``, and the sign-off runs at ``fd4260e`` and ``8d551fa``,
whose layout scripts are the same. The sign-off command was version 1.6d.

Placement of the groups
-----------------------

``scripts/spare_place.py`` reads each level's routed DEF before fill and
writes the groups' cells, ties, clock leaves and moves as edits, the spare
inventory and a report. ::

    spare: 4260 registers, 0 more in the channels, cell area 3717.2 um2, group 1.954 um2, 1.0% gives 20 groups
    spare: 13 groups cover every register, 0 cells moved
    spare: 20 groups, 13 for coverage and 7 in the focus logic
    spare: worst register distance 19.11 um (u_sweep.g_lane[3].u_lane.age_product_1_q[2][11]$_DFF_P_)

    spare: 5992 registers, 45 more in the channels, cell area 4667.4 um2, group 1.954 um2, 1.0% gives 24 groups
    spare: 25 groups cover every register, 0 cells moved
    spare: 29 groups, 25 for coverage and 4 in the focus logic
    spare: worst register distance 19.40 um (u_assembly.u_buffers.write_beat_q[0][23]$_DFFE_PP_)

Every group found free sites within 5 um of its centre, so the bounded moves
that the specification allows were not needed. Nine of the top's groups lie
in the south strip. The registers of the named units are nearer than the
rule asks: node 4's within 7.3 um of a group, the ring head's and tail's
within 15.7 um, the router's within 16.2 um and the frame control's within
8.9 um. The
partition's routed utilization is 56.26% without spares and 56.63% with them
(information only; the floorplan check judges 1.0's floorplan).

``flow/spare/spares.tcl`` locks every cell, adds the groups on their sites,
ties every spare input to its group's tie cell, hangs each spare flop on its
leaf and routes the changed nets in detail. ::

    spare: added 320 cells
    spare: tied 600 inputs and hung 40 flops on clock leaves
    eco: after the edits overflow 0.0 edges 0 violations 0 setup 28.73444366455078 hold 7.570495605468749 tns 0.0

    spare: added 464 cells
    spare: tied 870 inputs and hung 58 flops on clock leaves
    eco: after the edits overflow 0.0 edges 0 violations 0 setup -0.0 hold 3.253448486328125 tns 0.0

Cause and fix
-------------

The first tile stage hung each spare flop on the leaf of its nearest
register, which in the south strip was often a scan-out flop. The stage's
timing report then read -0.3 ps of hold in capture at FF, against +1.5 ps at
1.1, on ``evt_valid`` to ``u_router.ready_q``. The input delay of capture is
tied to the register nearest the mean clock arrival, and the 18 spare flops
on the scan-out flops' leaves, which shift on tap t0 and are clocked apart
from the mean on purpose, moved that mean: the reference became
``rx_data_q[58]`` at 236.2 ps instead of ``rx_data_q[7]`` at 237.9 ps. The
placement now takes no leaf of the scan-in latches and scan-out flops, the
registers that the sign-off configuration lists under ``[[timing.offset]]``.
The stage's report then matched 1.1's in every mode, with capture at FF at
+6.1 ps, and no repair cell was needed.

.. list-table:: Stage timing at route, worst of each mode (ps)
   :header-rows: 1

   * - Scene
     - 1.1
     - 1.2, scan-out leaves
     - 1.2
   * - func setup SS, hold FF
     - 0, +3.4
     - 0, +3.4
     - 0, +3.4
   * - capture hold SS, FF
     - +24.0, +1.5
     - +19.9, -0.3
     - +23.8, +6.1

Sign-off
--------

.. list-table:: Sign-off of the 1.2 configurations
   :header-rows: 1

   * - Figure
     - Partition 1.2
     - Tile 1.2
     - Tile 1.1 (R020)
   * - verdict
     - SIGNOFF PASS, 29 checks (30 with --release)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - cells added, removed, moved
     - 320, 0, 0 (goal 320 to 340, 0, 0)
     - 464, 0, 0 (goal 464 to 484, 0, 0)
     -
   * - nets rerouted
     - 84 (at most 123)
     - 93 (at most 171)
     -
   * - frozen ports, pins, pin order, outline, placement, clock tree
     - pass, 40 added sinks
     - pass, 58 added sinks
     -
   * - setup, every mode, SS
     - +34.3 ps
     - 0 ps at the scan_in latches, +7.5 ps on flops
     - 0, +7.4 ps
   * - hold, every mode, SS, TT and FF
     - +9.7 ps
     - +2.9 ps
     - +3.0 ps
   * - static IR drop at the workload
     - 0.309%
     - 1.666%
     - 1.664%
   * - power at sign-off
     - 66.62 mW
     - 287.60 mW
     - 287.31 mW
   * - coverage, mutants (all, control)
     - 100%; 90%, 100% (release run)
     - 100%; 93.3%, 90%
     - 100%; 93.3%, 90%

The partition's first whole run wrote its figures to ``runs/signoff.csv``
with ``--record``, and its release run on the same build then passed record
with 22 of 22 figures. The tile's first whole run also wrote its figures.
The tile's levels check read the 1.2 partition's run.

The rerouted nets are the 20 and 29 tie nets, the 21 and 28 clock leaves that
gained a spare flop, and 43 and 36 neighbours whose wires the router shifted
to clear a spacing fault next to a new wire. No clock trunk was rerouted, and
one neighbour in the partition is a gated clock leaf
(``clknet_leaf_2__04839_``).

Event port before and after the tile's stage
--------------------------------------------

``make reports-spare`` reads both tile runs with ``scripts/port_paths.py``.
The input delays' reference register changed, since the spare flops count in
the mean arrival, but its insertion did not, and no repair cell was added.

.. list-table:: Worst event port paths, func
   :header-rows: 1

   * - Figure
     - Setup SS, 1.1
     - Setup SS, 1.2
     - Hold FF, 1.1
     - Hold FF, 1.2
   * - path
     - ``evt_data[20]`` to ``u_router.slot_data_q[1][20]``
     - the same
     - ``evt_data[13]`` to ``u_router.slot_data_q[0][13]``
     - the same
   * - slack
     - +7.4 ps
     - +7.5 ps
     - +3.0 ps
     - +2.9 ps
   * - reference clock, capture clock
     - 0.5513, 0.4842 ns
     - 0.5513, 0.4842 ns
     - 0.2981, 0.3486 ns
     - 0.2981, 0.3486 ns
   * - data path, of it hold buffers
     - 200.0 ps, 108.8 ps
     - 200.0 ps, 108.8 ps
     - 68.2 ps, 34.1 ps
     - 68.1 ps, 34.1 ps

Power under the specification's macro model
-------------------------------------------

``make reports-spare`` also runs ``scripts/power_model.py`` on both
releases. Sign-off's figure holds each stand-in macro's own Liberty power,
which the macro model of the requirements does not count. ::

    PASS power model: tsa_tile_ring_eco 87.51 mW under the specification's macro model, 287.31 mW at sign-off (tsa_partition 18.18 and 66.57 mW)
    PASS power model: tsa_tile_spare 87.80 mW under the specification's macro model, 287.60 mW at sign-off (tsa_partition_spare 18.23 and 66.62 mW)

Project checks, equivalence and netlist simulations
---------------------------------------------------

``make checks-spare`` on the 1.2 layouts, each check also refusing its bad
input:

* hold buffers 3.13% (partition) and 5.64% (top); SLVT 1.14% and 0.05%
* chains: 40 of 574 to 587 flops, 2.3%, with the 98 spare flops of the two
  netlists off the chains (the first run of the chain check predates its
  spare pattern and failed on them; run again, it passed)
* shift IR at 1.25 times the load 0.100% and 0.334%; stagger 889.2 ps at SS
  and 427.1 ps at FF
* flat timing in all four modes at SS and FF: no path between registers below
  zero, worst hold +4.7 ps (capture FF); the event port's inputs read
  -13.1 ps of setup at SS at 56 port paths, against the mean over both levels
* spare coverage: all 4,260 and 5,992 registers within 20 um of a group
  (worst 19.11 and 19.40 um), every group whole within 2.09 um of its centre,
  600 and 870 spare inputs tied, no spare output loaded; the 45 registers in
  the top's channels are listed and not judged

The equivalence checker (``make equiv-spare``, tools/README.rst) proved the
1.2 partition's routed netlist, spares and chains included, equal to 1.0's
RTL with ``scan_en`` held low. ``make netlist-sims-spare`` passed scan through
all 40 chains at SS and FF with ``scan_in`` changing 0.1 ns and 2.4 ns after
the edge, and BIST on all 34 macros; ``make ring-sims-spare`` passed 9 of 9
three-tile tests on the 1.2 tile's netlist, and ``make xcheck-spare`` passed
the four-state reset check with three seeds on the 1.2 netlists.

Hand-off
--------

``make handoff-spare THREADS=4`` on the same build wrote 46 files into
``build/spare/handoff``: the 44 views and configurations of both levels, as
for 1.1, and the two spare inventories. Every SS model is within 8 ps of flat
timing. ::

    handoff: 46 files in build/spare/handoff, listed in build/spare/handoff/MANIFEST
    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps

The largest differences are +6.91 ps (partition), +7.21 ps (tile), +4.16 ps
(shift) and +2.64 ps (capture), against +6.91, +7.21, +4.24 and +2.71 ps for
1.1 in R020. The shift views leave out the D checks at 6,015 scan flops, the
58 spare flops among them.

Not run
-------

* This run used release 1.1's build, not a clean checkout. One
  ``make signoff`` from a clean checkout, which builds 1.0, 1.1 and 1.2, is
  R022.
* The release run of the tile's 1.2 configuration on this build was stopped
  after its first checks to leave the machine to R022, which runs it on a
  clean build.
* The equivalence checker was not run on the 1.2 tile's whole netlist, on
  which it gave no answer at 1.1 (R016, R019). Sign-off's ``rtl`` and
  ``equiv`` checks prove the 1.2 tile's netlist equal to 1.1's patched RTL
  and to its synthesized netlist.

.. image:: images/partition_spare.png
   :alt: The 1.2 partition before fill, each spare group marked by a square of its spread

.. image:: images/tile_spare.png
   :alt: The 1.2 tile before fill, partitions as their abstracts, each of the top's spare groups marked
