R027: release 1.3 with the corrected expiry rule, from a clean build
===================================================================

Commit ``5aa2311`` corrects the sweep's expiry rule: the previous sweep's
bound is its ``REWRITE_AGE`` plus the step between the two ``Tref`` values,
not that ``REWRITE_AGE`` alone, which had read events that were never
expired as 0 once ``REWRITE_AGE`` rose. Since the partition's RTL changed,
both levels were laid out again and signed off again.

The bench first
---------------

The design's bench was built by hand with the sign-off command's simulator
options twice, once with the corrected ``tsa_sweep.sv`` and once with the
one before it, both with the new bench and reference model. On the sources
before the mend, ``+test=prime`` (which goes on with ``rewrite``) failed in
the new cases D and E and, under the corrected reference model, in the
frames of the straddling events; run with the simulator's error limit
raised so that it goes on::

    [50488920] case D, priming frame: all 16384 bytes 0
    [51441690] case D, frame of the retire: all 16384 bytes 0
    MISMATCH case D, frame 1 after the rise: 355 of 600 events read wrong, the first at x 19, y 60, polarity 0, age 444: 0, expected 234
    MISMATCH case D, frame 2 after the rise: 355 of 600 events read wrong, the first at x 19, y 60, polarity 0, age 544: 0, expected 229
    MISMATCH case E, frame 1 after the rise: 345 of 600 events read wrong, the first at x 68, y 37, polarity 0, age 501: 0, expected 207
    MISMATCH case E, frame 2 after the rise: 345 of 600 events read wrong, the first at x 68, y 37, polarity 0, age 601: 0, expected 197
    tsa_tb: 1350 errors at 60941180
    BENCH FAIL

With the mend, the same run passes, and so do the other eleven runs of the
design's bench (seed 1, ``core_clk`` at 0.909 ns)::

    [53945100] case D, frame 1 after the rise: 600 events read their decay values, 355 of them at age 256 or more
    [54897870] case D, frame 2 after the rise: 600 events read their decay values, 447 of them at age 256 or more
    [59912880] case E, frame 1 after the rise: 600 events read their decay values, 345 of them at age 256 or more
    [60865650] case E, frame 2 after the rise: 600 events read their decay values, 446 of them at age 256 or more
    tsa_tb: 0 errors at 60941180
    BENCH PASS

Cases A to C, which check that primed and retired lanes read 0, pass on
both sources.

The build
---------

``5aa2311`` was cloned into a new folder with an empty build folder (a link
to a new folder under ``/var/cache``) and built there with ``THREADS=4``,
the documents' commit ``c4c4122`` and the tile's new spare goals
(``63ff3b1``) pulled in before the runs that read them. The targets of
``make signoff`` ran by hand in lines:

* ``make layout-partition``; then ``make spare-partition`` beside ``make
  layout-tile``; then ``make spare-tile``.
* ``signoff run signoff/tsa_partition.toml -j 4 --record``, then
  ``signoff/tsa_tile.toml`` the same way.
* ``signoff run signoff/tsa_partition_spare.toml -j 6 --record``, with its
  release run (``-j 4 --release --out build/signoff/release-partition-spare``)
  beside it; once it had ended and the spare tile was built, the same two
  runs of ``tsa_tile_spare``.
* ``make picture-spare equiv-spare``, ``make -k checks-spare
  netlist-sims-spare``, ``make -k ring-sims-spare xcheck-spare`` and
  ``make -k handoff``.

A first attempt to give the partition's spare run ``--release`` and
``--record`` together was refused at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so each
final configuration has a recorded run and a release run.

Times: start 03:13; partition laid out 03:22; spare partition 03:28; tile
03:45; spare tile 03:55; checks and netlist simulations 05:06; three-tile
bench and four-state reset check 05:13.

Layouts
-------

The partition's finishing stage, then the spare partition's, then the
tile's and the spare tile's::

    final: func_SS setup 33.3 / 0.0 ps hold 25.7 / 0.0 ps
    final: capture_FF setup 2009.9 / 0.0 ps hold -0.4 / -0.4 ps
    final: 25274 cells, 3820.8 um2; 1826 hold buffers, 156.3 um2 (4.1% of cell area); 375 clock buffers
    final: 25594 cells, 3859.9 um2; 1826 hold buffers, 156.3 um2 (4.1% of cell area); 375 clock buffers
    final: func_FF setup -0.0 / 0.0 ps hold 8.3 / 0.0 ps
    final: 31165 cells, 4837.7 um2; 2765 hold buffers, 254.1 um2 (5.3% of cell area); 388 clock buffers
    final: 31645 cells, 4896.3 um2; 2765 hold buffers, 254.1 um2 (5.2% of cell area); 388 clock buffers

The partition's own report counts the 35 ps allowance between its two clock
pins against the paths in both directions, so it shows a hold miss of
0.4 ps in the test modes that the real pins never reach; flat timing below
judges the real pins. The partition has 4,319 registers (4,302 in R026):
the sweep holds ``tref_now_q``, ``expired_before_q`` and
``expired_before_ok_q`` where it held ``rewrite_low_q``. The top's cells rose
from 29,234 to 31,165 with the partition's new timing views, and its hold
buffers fell from 3,017 to 2,765.

The spare stages placed 20 groups (320 cells) in the partition and 30
(480 cells) in the top, two more than in R026, since the top's covering
pass needs 26 groups on this placement::

    spare: 4319 registers, 0 more in the channels, cell area 3820.8 um2, group 1.954 um2, 1.0% gives 20 groups
    spare: 20 groups, 16 for coverage and 4 in the focus logic
    spare: 5985 registers, 49 more in the channels, cell area 4837.7 um2, group 1.954 um2, 1.0% gives 25 groups
    spare: 30 groups, 26 for coverage and 4 in the focus logic

The tile's spare goals in ``signoff/tsa_tile_spare.toml`` were set from this
placement (480 to 500 cells, at most 183 rerouted nets for 30 tie nets and
31 clock leaves) before its runs started. The partition's goals stay those
of R026 (320 to 340 cells, at most 129 nets for 20 tie nets and 23 leaves);
this placement has 21 leaves, which would give 123.

The pictures of both final levels (``make picture-spare``) are
``images/tile_1_3.png`` and ``images/partition_1_3.png``.

Checks and simulations
----------------------

On the final layouts every project check passed and refused its bad input::

    PASS stagger SS: adjacent edges at least 870.7 ps apart (G3 to G4; 946.8 ps without derates), D up to 1216.7 ps, 4D + 2.5 ns = 7.37 ns, 2D = 2.43 ns
    PASS stagger FF: adjacent edges at least 414.9 ps apart (G1 to G2; 457.5 ps without derates), D up to 589.5 ps, 4D + 2.5 ns = 4.86 ns, 2D = 1.18 ns
    PASS hold buffers partition: 1826 hold buffers, 156.3 um2 of 3859.9 um2 in 25594 cells, 4.05% (limit under 8%)
    PASS hold buffers top: 2765 hold buffers, 254.1 um2 of 4896.3 um2 in 31645 cells, 5.19% (limit under 10%)
    PASS SLVT partition: 334 of 25594 cells, 1.30% (limit 32%)
    PASS SLVT top: 6 of 31645 cells, 0.02% (limit 32%)
    PASS chains: 40 chains of 579 to 581 flops, spread 0.3% of the shortest (limit 10%)
    PASS shift IR partition: VDD 0.48 mV, 0.076% at the load, 0.095% at 1.25 times (limit 0.40% and 0.50%)
    PASS shift IR top: VDD 1.68 mV, 0.266% at the load, 0.333% at 1.25 times (limit 2.00% and 2.50%)
    PASS flat timing func SS: no path between registers below zero; setup worst -13.7 ps over all paths, 48 port paths below zero, hold worst 25.8 ps
    PASS flat timing func FF: no path between registers below zero; setup worst 0.0 ps over all paths, 0 port paths below zero, hold worst 9.4 ps
    PASS flat timing shift FF: ... hold worst 10.5 ps over all paths, 0 port paths below zero
    PASS flat timing capture FF: ... hold worst 10.5 ps over all paths, 0 port paths below zero
    PASS spares tsa_partition registers: all 4319 registers lie within 20 um of a group centre, worst u_px_out.px_data_q[63]$_DFF_P_ at 18.64 um from g19
    PASS spares tsa_tile registers: all 5985 registers lie within 20 um of a group centre, worst u_assembly.u_output.frm_data_q[121]$_DFFE_PP_ at 19.11 um from g29
    PASS spares tsa_tile inventory: 0 faults in 480 rows of 30 groups
    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 2083 in the candidate
    scan-sim-SS-late: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    scan-sim-FF-early: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    [2828100] bist: 34 of 34 macros had every word written and read
    BIST PASS
    ring-sims: 9 tests pass on the netlist in build/spare/scan

All eight flat timing runs passed (bist at SS and FF read as func, shift and
capture at SS hold +29.0 ps). The 48 port paths below zero at SS are the
event port's (see the README's weaknesses). The four-state reset check
passed with seeds 1 to 3, and the equivalence checker proved the final
partition equal to the RTL. The stagger at FF is 414.9 ps against 400 ps.
The top's coverage check lists 49 registers in the channels (40 lockup
latches and 9 flops), which it does not judge.

Sign-off
--------

The partition's runs began at 03:26 (``tsa_partition``, at commit
``c4c4122``) and 03:33 (``tsa_partition_spare``); the final tile's recorded
run began at 05:49, once the spare partition's run had ended at 05:48, at
commit ``63ff3b1`` (the tile's new goals)::

    SIGNOFF PASS tsa_partition_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsa_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsa_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults   (release run, 03:48 to 07:23)
    SIGNOFF PASS tsa_tile_spare: 30 passed; not applicable: antenna, rebuilt, faults, record      (05:49 to 09:06)
    PASS  levels       1 of 1 items passed, 0 s

Main figures from each run's report (``tsa_partition`` in brackets where it
differs from the spare partition)::

    tsa_partition_spare  setup +36.6 ps, hold +8.9 ps (+36.6, +8.9), power 66.41 mW (66.36), IR drop 0.239%
                         mutants 86.7% of all (limit 85), 95.0% of control (limit 70), lines and branches 100%
                         goals: 320 cells added, 83 nets rerouted (at most 129), 0 removed or moved
    tsa_tile_spare       setup 0 ps at the borrowing scan_in latches, hold +12.1 ps, power 287.02 mW, IR drop 1.661%
                         mutants 96.7% of all, 100% of control, lines and branches 100%
                         goals: 480 cells added, 106 nets rerouted (at most 183), 0 removed or moved
                         cells over both levels 103,910

The partition's mutants that survive, from its recorded run:

* ``tsa_store.sv`` line 170, a read slot's compare for macro 3 stuck at 1;
* ``tsa_sync2.sv`` line 15, the update toggle's synchronizer reset value;
* ``tsa_deferral.sv`` line 108, the older mask's reset value stuck at 1;
* ``tsa_deferral.sv`` line 124, bit 8 of a deferral entry's wait mask;
* (control) ``tsa_sweep.sv`` line 112, ``latch_q`` inverted as the
  condition that loads ``tref_now_q``.

The first, second and fourth are those of earlier releases. The last two
are new and have no test that kills them yet: the sweep's mutant loads the
previous ``Tref`` on every cycle but the one after the start, which the bench
does not tell apart, since ``tref`` changes only at a marker. The tile's one
survivor is bit 2 of ``u_px_out.write_pointer_q`` stuck at 1.
``runs/signoff.csv`` holds the three recorded runs' figures.

Still running when this record was written, and not judged here: the base
tile's run (``tsa_tile``, started at 07:03 after ``tsa_partition``) and the
final tile's release run (started at 06:04).

Hand-off
--------

``make -k handoff`` on the final layouts wrote every view and failed two
comparisons with flat timing at SS::

    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    FAIL model arcs tsa_tile SS: 1 arcs differ by more than 8 ps, worst +12.21 ps at hold_rising evt_valid core_clk rise
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    FAIL model arcs tsa_tile_capture SS: 1 arcs differ by more than 8 ps, worst -83.68 ps at setup_rising scan_en scan_clk rise

The capture miss is optimistic: the view asked 1,784.97 ps of ``scan_en``
setup where flat timing needs 1,868.65 ps. OpenSTA over the tile's netlist
with the partition's functional view gives the view's figure (1,785.02
ps), and no path through a partition's ``scan_en`` pin: the partition's
functional view holds ``scan_en`` at 0, so the path through the
partition's own buffer tree to its SE pins, which flat timing counts, is
missing. Commits ``50b4b91`` and ``5e6f13c`` write the partition's shift and
capture views for the tile's views of those modes, and give the tile's
functional views the timer settings that its test-mode views already had.
``make -k handoff`` again, in a second checkout on the same build::

    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    FAIL model arcs tsa_tile_shift SS: 2 arcs differ by more than 8 ps, worst +39.68 ps at max_clock_tree_path scan_clk - fall
    FAIL model arcs tsa_tile_capture SS: 3 arcs differ by more than 8 ps, worst +32.78 ps at max_clock_tree_path scan_clk - fall

    setup_rising   scan_en  scan_clk  rise  1868.26   1868.65  -0.39
    setup_rising   scan_en  scan_clk  fall  2058.60   2039.88  +18.72 beyond

Every remaining miss has the view the more pessimistic: the clock tree path
of ``scan_clk`` (+25 to +40 ps), which now runs through the partition's
test-mode view, and ``scan_en`` falling setup in capture. Both bad views
are still refused. ``signoff/pending`` lists the item as ``handoff_arcs``.

What did not run
----------------

* The base tile's sign-off and the final tile's release run had not ended
  when this record was written.
* ``make reports-spare`` (the event port's paths and the power report) and
  ``make model`` were not run on this build.
* CI on these commits, which runs after the session.
