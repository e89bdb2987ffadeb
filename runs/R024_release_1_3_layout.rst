R024: release 1.3 as a new layout, first clean make signoff
===========================================================

Release 1.3 was first built as a metal-only fix on release 1.2's spare cells
(R023). Three defects then came to light in behaviour that every release
shows: primed and retired lanes could read as recent events once
``REWRITE_AGE`` rose, ``BIST_STATUS`` could show states between the
documented ones, and ``DROP_COUNT`` bit 15 could reach the ring ahead of the
last dropped event's count. The first two mends need logic that no spare
group can build, so release 1.3 became a new layout of both levels. The
patches of tile selection and of the drop counts were folded into the
sources (``00bc66b``), the three mends went into the RTL with a test each,
and ``make signoff`` now lays out both levels, adds the spare groups by the
stages of release 1.2 and signs off four configurations.

Commit ``1e3d86b`` was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and ``make signoff THREADS=4 SIGNOFF_ARGS=--record``
started at 03:19. Ten minutes later, while the tile was still being laid
out, the clone was fast-forwarded to ``046a404``, whose only changes set the
spare stages' bounds on rerouted nets (135 and 177, from a development
layout of the same inputs) and the specification's spare tables. Every
sign-off run started after that, and no layout input differs between the
two commits. The sign-off command was version 1.6d.

A first development layout of the mended sources failed to finish: the
partition's floorplan sized its core from the cell area, the sweep's new
compares widened it by one step (die 133.488 x 84.240 um, above the locked
11,200 um2), and the detailed router left 2,279 faults around the register
files' pins, which had moved off the alignment at which they route. The
partition's core is now fixed at RTL freeze's 130.464 x 82.080 um
(``e3f7780``), where the same sources route with no fault.

Layouts
-------

Both levels reached GDS with no router fault and every mode met in the
layout flow (18 minutes for synthesis and both layouts)::

    floorplan: die 132.624 x 84.240 um, core 130.464 x 82.080 um
    floorplan: utilization 53.3% (cells 3404.8, taps 60.7, macros 2247.2 um2)
    final: func_SS setup 18.5 / 0.0 ps hold 24.2 / 0.0 ps
    final: capture_FF setup 2060.3 / 0.0 ps hold 9.7 / 0.0 ps
    final: 24922 cells, 3804.8 um2; 1089 hold buffers, 92.1 um2 (2.4% of cell area); 445 clock buffers
    final: func_SS setup -0.0 / 0.0 ps hold 35.3 / 0.0 ps
    final: func_FF setup -0.0 / 0.0 ps hold 13.5 / 0.0 ps
    final: 29156 cells, 4654.4 um2; 2503 hold buffers, 232.7 um2 (5.0% of cell area); 473 clock buffers

The first two lines are the partition's floorplan, the next three its final
stage with spares, and the last three the final tile's (setup 0 ps is the
borrowing scan_in latches). The spare stages placed 20 groups in the
partition and 29 in the top, as in release 1.2::

    spare: 4302 registers, 0 more in the channels, cell area 3765.7 um2, group 1.954 um2, 1.0% gives 20 groups
    spare: 20 groups, 13 for coverage and 7 in the focus logic
    spare: 5978 registers, 56 more in the channels, cell area 4597.7 um2, group 1.954 um2, 1.0% gives 24 groups
    spare: 29 groups, 25 for coverage and 4 in the focus logic

Checks and simulations
----------------------

On the final layouts (``make checks-spare netlist-sims-spare
ring-sims-spare xcheck-spare equiv-spare``), every check refused its bad
input, and::

    PASS hold buffers partition: 1089 hold buffers, 92.1 um2 of 3804.8 um2 in 24922 cells, 2.42% (limit under 8%)
    PASS hold buffers top: 2503 hold buffers, 232.7 um2 of 4654.4 um2 in 29156 cells, 5.00% (limit under 10%)
    PASS SLVT partition: 333 of 24922 cells, 1.34% (limit 32%)
    PASS chains: 40 chains of 578 to 580 flops, spread 0.3% of the shortest (limit 10%)
    PASS shift IR top: VDD 1.66 mV, 0.264% at the load, 0.330% at 1.25 times (limit 2.00% and 2.50%)
    PASS stagger SS: adjacent edges at least 812.3 ps apart (G3 to G4; 890.3 ps without derates)
    FAIL stagger FF: edges 388.8 ps apart (G3 to G4), under 400 (428.9 ps without derates, D up to 589.3 ps)
    PASS flat timing func SS: no path between registers below zero; setup worst -27.4 ps over all paths, 68 port paths below zero
    FAIL flat timing shift FF: hold -8.6 ps at 20 endpoints between registers
    FAIL flat timing capture FF: hold -8.6 ps at 36 endpoints between registers
    PASS spares tsa_partition registers: all 4302 registers lie within 20 um of a group centre, worst at 18.83 um
    PASS spares tsa_tile registers: all 5978 registers lie within 20 um of a group centre, worst at 19.32 um
    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 2083 in the candidate
    scan-sim-FF-early: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    [2828100] bist: 34 of 34 macros had every word written and read
    BIST PASS

The three-tile bench passed 9 of 9 tests on the final tile's netlist, and the
four-state reset check passed with seeds 1 to 3. The equivalence checker
proved the final partition's routed netlist, spares and chains included,
equal to the RTL, which it could not do for R023's metal-only fix.

The two misses
~~~~~~~~~~~~~~

The stagger at FF fell from 427.0 ps (1.2) to 388.8 ps between G3 and G4::

    stagger FF, with derates: G3 u_part_ne    2 clock pins, rising edge from 1691.0 to 2043.3 ps
    stagger FF, with derates: G4 u_part_se    2 clock pins, rising edge from 2168.5 to 2605.8 ps
    stagger FF, with derates: G3 to G4 388.8 ps, 263.7 ps of common path given back (125.1 ps without)

A partition group's spread is its pins' arrival plus its own latency, which
the new partition's FF view puts at 80.7 to 138.5 ps (core_clk 80.7 to
112.3, ring_clk 125.2 to 138.5) against 110.1 to 132.0 ps for 1.2's. At SS
the partition's earliest core_clk sink is a register file's clock pin at
91.0 ps, where 1.2's was a register at 111.5 ps. The step cannot grow, since
2D < 2.5 ns and 4D + 2.5 ns < 7.5 ns already hold at SS with 1,217.5 ps, so
the partition's clock tree has to narrow the spread.

Flat hold at FF in shift and capture fails on five paths of the east
partitions, each from a ``core_clk`` register into a ``ring_clk`` register,
which in the test modes share the scan clock::

    -8.6  u_part_se/u_store.read_data_q[31] to u_part_se/u_part_regs.bist_fail_q[5]
    -8.4  u_part_ne/u_store.read_data_q[31] to u_part_ne/u_part_regs.bist_fail_q[5]
    -8.2  u_part_se/u_bist.fail_q[1] to u_part_se/u_part_regs.bist_fail_q[1]
    -4.1  u_part_se/u_part_regs.u_bist_sync.meta_q to u_part_se/u_part_regs.u_valid_sync.meta_q
    -3.7  u_part_se/u_part_regs.drop_gray_q[0] to u_part_se/u_part_regs.u_drop_sync.meta_q[0]

The partition alone holds these paths (+9.7 ps in capture at FF) with its
15 ps allowance for its two clock pins. At the tile, each east partition's
``ring_clk`` pin sits behind three of the clock tree step's pin delay
buffers, and with the derates on both pin paths the two pins come about
22 ps apart at FF. The pin leveling needs a bias toward an early
``ring_clk`` pin, or the partition a larger allowance; neither was made in
this run.

Sign-off
--------

Both partition configurations passed, each run by ``make signoff`` with
``--record`` (03:37 to 06:43 and 03:42 to 06:48)::

    SIGNOFF PASS tsa_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsa_partition_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsa_partition``
     - ``tsa_partition_spare``
     - 1.2's ``tsa_partition_spare`` (R022)
   * - setup, every mode, SS
     - +22.3 ps
     - +23.0 ps
     - +34.3 ps
   * - hold, every mode, SS, TT and FF
     - +10.5 ps
     - +10.8 ps
     - +9.7 ps
   * - static IR drop
     - 0.249%
     - 0.249%
     - 0.309%
   * - power at the workload
     - 66.63 mW
     - 66.68 mW
     - 66.62 mW
   * - cells added, removed, moved; nets rerouted
     -
     - 320, 0, 0; 97 of at most 135
     - 320, 0, 0; 84 of at most 123
   * - coverage; mutants (all, control)
     - 100%; 86.7%, 100%
     - 100%; 86.7%, 100%
     - 100%; 90%, 100%

The four survivors of both partition runs are a read slot's compare for
macro 3 in ``tsa_store``, the update toggle's synchronizer reset value and
bit 8 of a deferral entry's wait mask, which release 1.0's sign-off left too,
and bit 11 of the age stuck at 1 in the sweep's new retire term
(``tsa_sweep.sv`` line 215). Case C of ``+test=rewrite``, added after these
runs (``4fc71d6``), raises ``REWRITE_AGE`` from 256 to 1024 so that the
retired lanes' age of 356 lies less than 2048 below it; it passes on the
sources and fails on that mutant with bytes of 8 where 0 is due.

``make signoff`` starts the tile's runs only after the partitions' runs end,
which took three hours here, mostly in four builds of the testbench each.
The tile's two runs were therefore started by hand at 06:38, in the same
build, with output folders of their own (``signoff run
signoff/tsa_tile.toml -j 4 --record --out build/signoff/r024-tile`` and the
same for ``tsa_tile_spare``), and ``make signoff``'s own tile runs were
stopped when they started. They were still running when this record was
written.

Tests of the mends
------------------
Each new test was run on the sources before its mend (commit ``00bc66b``,
the folded sources of releases 1.1 and 1.3) and after it.

``+test=rewrite`` (also run after ``+test=prime``), before the mend::

    [5778800] MISMATCH case A, first frame after REWRITE_AGE rose to 32768: 16384 of 16384 bytes nonzero, the first 238
    [11277020] MISMATCH case B, first frame after the ring reset: 16384 of 16384 bytes nonzero, the first 221
    tsa_tb: 7173 errors at 21691060
    BENCH FAIL

and after it::

    [5778800] case A, first frame after REWRITE_AGE rose to 32768: all 16384 bytes 0
    [11277020] case B, first frame after the ring reset: all 16384 bytes 0
    [18751760] frame of the straddling events: 196 of 16384 bytes nonzero
    tsa_tb: 0 errors at 21691060
    BENCH PASS

``+test=bistphase`` (after ``+test=bist``) and ``+test=dropmark`` (after
``+test=drops``), before the mends, stop at the new assertions in the
simulator of sign-off::

    fail run/test=bistphase,bist_case=a: %Error: tsa_part_regs.sv:243: Assertion failed in tsa_tb.dut.u_part_nw.u_part_regs
    fail run/test=bistphase,bist_case=c: %Error: tsa_top_regs.sv:281: Assertion failed in tsa_tb.dut.u_regs
    fail run/test=dropmark: %Error: tsa_part_regs.sv:250: Assertion failed in tsa_tb.dut.u_part_sw.u_part_regs

and the four-state simulator, which runs past an assertion, shows the reads
themselves::

    MISMATCH bistphase a: node 2 BIST_STATUS reads 0000 between running and done
    MISMATCH bistphase b: node 3 BIST_STATUS reads 0000 between running and done
    MISMATCH bistphase c: node 4 BIST_STATUS reads running after done, between requested runs

Each round of ``bistphase`` takes a ``ring_clk`` period between 9.95 and
10.05 ns, so that the phase between the clocks varies. The assertion that
the coded state changes one bit per ``core_clk`` edge holds in and out of a
core reset. With the code's reset path put back to a jump from done to idle,
the ``bist`` and ``drops`` tests stop at it, since they reset the core after
a run. ``dropmark`` passes its read check on the old sources, because the
simulation moves the count and bit 15 on one ``ring_clk`` edge; only the
assertion that bit 15's synchronizer input never rises on or within two
``core_clk`` edges after a change of the Gray count shows the fault.

The benches in CI's run on ``046a404``, mutants and coverage included,
passed on both levels: the tile's bench 17 of 17 items, coverage 100% of
lines and branches, mutants 96.7% of all (29 of 30) and 100% of control (20
of 20), by the design's bench alone 96.7% and 95.0%. The one survivor is bit
2 of ``u_px_out.write_pointer_q`` stuck at 1 (``rtl/part/tsa_px_out.sv``
line 90).

Times and what did not run
--------------------------

Synthesis and both layouts took 18 minutes and the spare stages 12. Each
build of the folded testbench by the sign-off command's simulator takes 15
to 25 minutes on this machine under load, since the test tasks are inlined
into one coroutine of about 200,000 lines, and a level's sign-off builds it
four times (activity, coverage, mutants, bench), so each partition run took
about three hours. CI on ``046a404``, on a clean clone with an empty home
beside this run, passed in 2 hours 14 minutes (04:21 to 06:35), of which the
tile's bench with mutants and coverage took 106 minutes; ``28aeb60`` then put
the partition's bench in a CI line of its own. CI on ``acf988a``, with that
structure, passed in 2 hours (06:50 to 08:50) beside both tile sign-off runs
and the development build of R025.
The release runs of both final configurations were not started, since 1.3
cannot be released with the two misses, and ``make handoff`` was not run.
