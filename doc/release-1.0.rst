Release 1.0 of the time-surface accumulator tile
================================================

Release 1.0 is the first hand-off of the tile to chip integration. It holds
one design at full size: the top level ``tsa_tile`` with four copies of the
hardened partition ``tsa_partition``, eight decay lanes in each partition and
34 SRAM macros, built on ASAP7 for ``core_clk`` at 1.1 GHz.

Release 1.0 is commit ``2a9eb19``. One ``make signoff`` from a clean checkout
of that commit rebuilt both levels from synthesis to GDS and gave SIGNOFF
PASS for ``tsa_partition`` and ``tsa_tile``, with every project check and
netlist simulation passing, and both levels then passed ``signoff run ...
--release`` on that build (run R014). The layouts are those of run R012,
reproduced by the committed scripts with every sign-off figure the same. The
RTL was frozen at ``f1b0b9e`` and changed after it by ``8d24c38`` and
``25e316c`` for the reasons their commits give.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - RTL
     - SystemVerilog of both levels with the cell wrappers, and behavioural
       models of the two memory macros
   * - Testbench
     - self-checking testbench with its reference model, the four-state reset
       check, and the netlist scan and BIST benches
   * - Protocol models
     - Murphi models of the ordering rules
   * - Constraints
     - one SDC for each level, covering the func, bist, shift and capture
       modes
   * - Flow
     - synthesis, scan, floorplan, power grid, placement, clock tree, routing,
       GDS and hand-off scripts, and the project's own checks
   * - Sign-off
     - configurations of both levels with the locked limits and the pending
       list
   * - Documents
     - specification, interface, integration guide, design review and the
       records of the runs
   * - Views
     - GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each
       mode for both levels, written by ``make handoff``

How you place, clock, power and test the tile is given in *Integration guide
for the time-surface accumulator tile*.

Figures
-------

Figures come from run R014 at ``2a9eb19``, which gave every figure of run
R012 again. Power and IR drop, and every timing figure at a
macro pin, are estimates, as the section Estimates of the integration guide
explains.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition
     - Tile
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - worst setup slack, every mode, SS
     - 0 or more
     - +34.3 ps
     - 0 ps at the scan_in latches (time borrowed), +7.0 ps on flop paths
   * - worst hold slack, every mode, SS and FF
     - 0 or more
     - +9.7 ps
     - +3.1 ps
   * - flat timing across both levels
     - 0 or more
     -
     - no path between registers below zero in any mode (worst hold +5.0 ps)
   * - static IR drop at 1.25 times the workload, worse rail
     - 0.5% and 2.5%, 3% together
     - 0.386%
     - 2.081% (2.467% together)
   * - static IR drop at 1.25 times the shift load, worse rail
     - 0.5% and 2.5%, 3% together
     - 0.100%
     - 0.334% (0.434% together)
   * - adjacent shift edges, SS and FF
     - at least 400 ps
     -
     - 888.9 ps (G1 to G2) and 426.9 ps (G1 to G2)
   * - hold buffers, share of cell area
     - under 8% and 10%
     - 3.16%
     - 5.75%
   * - SLVT cells
     - at most 32%
     - 1.15%
     - 0.05%
   * - scan chains
     - 40, within 10%
     -
     - 574 to 575 flops, 0.2%
   * - frame time above ``4096 / L + 512`` cycles
     - at most 32 cycles
     -
     - 22 cycles
   * - cells at synthesis
     - 44,000 and 24,000 at most
     - 20,301
     - 20,515
   * - die
     -
     - 132.6 x 84.2 um (11,172 um2)
     - 344.7 x 193.3 um (66,644 um2)
   * - netlist shift through all 40 chains
     - pass
     -
     - pass at SS and FF, scan_in 0.1 and 2.4 ns after the edge
   * - netlist BIST on all 34 macros
     - pass
     -
     - pass, 34 of 34 macros

Open items
----------

The sign-off configurations' pending list is empty. What stays open, and the
weaknesses found on the way, are listed in the README under Status: the event port's thin setup (+7.0 ps at sign-off, -13.2 ps
in flat timing against the flat mean), the tile's hold-buffer share of 5.75%,
the partitions' clock pins leveled to 11.9 to 12.7 ps against a 15 ps
allowance, and the tile's functional-only timing views.

Release runs
------------

Run R014 is the release. ``make signoff THREADS=4`` on a clean checkout of
``2a9eb19`` exits with status 0: both levels give SIGNOFF PASS (29 checks for
the partition and 30 for the tile, record and levels among them), and every
project check, bad input and netlist simulation passes. On that build,
``signoff run signoff/tsa_partition.toml --release`` gives SIGNOFF PASS (29
checks) and ``signoff run signoff/tsa_tile.toml --release`` gives SIGNOFF
PASS (30 checks), and ``make handoff`` builds all 36 views with both models
within 8 ps of flat timing. Run R013 had applied the release bars to the
build of R012 earlier, at ``cc32004`` and ``05903a6``, with the same
verdicts.
