R016: tile selection on the ring as an ECO on the routed tile
=============================================================

Release 1.1 adds ``TILE`` and ``SELECT`` to node 4 and the renaming head and
restoring tail around the partitions, as the patch ``eco/01_ring_select_rtl.patch``
gives them. The ECO ran on the build of release 1.0 that R012 made and R014
reproduced byte for byte (the same netlists, SPEF and picture), so its start
is 1.0's routed tile, ``build/pd/tsa_tile/7_route.odb``, with 1.0's partition
views. ``make eco`` synthesized the patched top (20,778 own cells against
20,515 at 1.0), copied the changed cones into the routed tile, placed and
routed them, and finished and merged the layout. The sign-off command was
version 1.6d.

The ECO stage
-------------

``scripts/eco_cones.py`` compares the patched netlist with the netlist of the
routed tile by register name. It takes the fan-in cones of the 34 new
registers, of the 25 registers that ``eco/ring_select.points`` lists as
changed (the tail, the BIST request and node 4's read data) and of the eight
``ring_din`` pins of ``u_part_sw``, and stops each cone at registers, ports
and blocks, whose nets it finds in the routed tile by name. The 34th new
register is bit 7 of node 4's ``data_high_q``, which 1.0's synthesis left out
because nothing read it. ::

    eco_cones: 34 new registers, 25 changed registers, 8 changed block pins
    eco_cones: add 34 registers and 235 gates, remove 98 cells, 33 pins cut from their old cones

``flow/eco/ring_select.tcl`` locks every cell of the start, applies the
edits, stitches each new register just ahead of one of the 36 scan flops of
the ring input register and node 4 on that flop's clock and scan enable, and
places the new cells at the mean of their connections. The rows beside the
ring logic are 80% full, so legalization moved 138 new cells over up to 12
rows (43.5 um at most). ::

    eco: stitched 34 new scan flops
    eco: 460 nets touched
    eco: 29810 untouched nets held
    [INFO RSZ-0038] Inserted 44 buffers in 26 nets.
    eco: after the edits overflow 0.0 edges 0 violations 0 setup -0.0 hold 3.25750732421875 tns 0.0
    route: capture_FF setup -0.0 / 0.0 ps hold 1.5 / 0.0 ps
    route: 29498 cells, 4667.4 um2; 2884 hold buffers, 266.5 um2 (5.7% of cell area); 465 clock buffers

Cause and fix
-------------

The first complete layout failed two sign-off checks, in a run that was
stopped after them.

* ``parasitics``: 95 of 30,160 loaded nets had no or partial parasitics. The
  new registers had been created under plain names such as
  ``u_regs.tail_position_q[1]$_DFFE_PP_``, while the database escapes the
  brackets of such names, so extraction and timing could not match their
  pins. The stage now names new cells and nets the database's way.
* ``electrical``: 18 pins over the slew limit of 0.32 ns at SS, at most
  0.449 ns at ``ring_eco_119/A2``. The cells that landed far from their
  drivers had been sized by synthesis for short wires. The stage now runs
  ``repair_design`` with every start cell and every untouched net held, which
  added 44 buffers on 26 of the new and touched nets and sized no start cell.

Sign-off
--------

The ECO's layout was built from commit ``003aa32`` and judged at ``28eb90a``
(the same configuration with the three-tile bench added), in 80 minutes at
four jobs. ``signoff run signoff/tsa_tile_ring_eco.toml -j 4 --record``
(excerpt)::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 98 changes
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      9 of 9 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsa_tile_ring_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table keeps the ports, pins, pin order, outline and placement of
1.0's routed tile, with the 98 removed cells listed as its exceptions; the
goals give 313 cells added (34 registers, 235 gates, 44 buffers) against 400,
98 removed against 100, none moved or resized, 517 nets rerouted, and the die
of 66,644.36 um2 of 1.0. Setup is 0 ps at the ``scan_in`` latches, which
borrow time, hold +3.0 ps, IR drop 1.664% and power 287.3 mW, as at 1.0.
Coverage of the patched RTL is 100% of lines and branches. The mutants are
drawn in every module except the seven that ``[[mutants.keep]]`` lists as
unchanged since 1.0, and score 93.3% of all and 90% of control mutants, with
the three-tile bench among the runs that catch them. The sign-off command
runs an extra bench only in its coverage and mutants checks, where every run
must pass with no mutant on. 1.0's bench passes on the
patched RTL (bench) and on the patched synthesized and the ECO's routed
netlist (gatesim, 22 of 22). This first recording of the configuration
wrote its figures to ``runs/signoff.csv`` and compared none.

Project checks and netlist simulations
--------------------------------------

``make checks-eco`` and ``make netlist-sims-eco`` run the checks and
simulations of 1.0 on the ECO's layout with 1.0's partitions, and every bad
input is refused as at 1.0. ``make ring-sims-eco`` ran the nine tests of the
three-tile bench on three copies of the ECO's routed netlist, and
``make ring-sims-eco-bad`` saw the enumeration test fail on 1.0's netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (R014)
     - 1.1 ECO
   * - Hold buffers, top
     - 5.75%
     - 5.71% (2,884 buffers of 29,454 cells)
   * - SLVT, top
     - 0.05%
     - 0.05% (16 cells)
   * - Chains
     - 574 to 575 flops, 0.2%
     - 574 to 587 flops, 2.3%
   * - Shift IR at 1.25 times, top
     - 0.334%
     - 0.334%
   * - Stagger, SS and FF
     - 888.9 ps, 426.9 ps
     - 889.2 ps, 427.1 ps
   * - Flat timing, four modes at SS and FF
     - pass, worst hold +5.0 ps (capture FF)
     - pass, worst hold +4.7 ps (capture FF)
   * - Netlist shift, 40 chains, SS and FF, ``scan_in`` 0.1 and 2.4 ns after the edge
     - pass
     - pass (4 runs), and the R7 cases detected
   * - Netlist BIST
     - 34 of 34 macros
     - 34 of 34 macros
   * - Three-tile bench on the netlist, nine tests
     -
     - pass

The event port
--------------

The event port has the thinnest margin in the tile, so its worst paths were
read from the sign-off command's own reports before (R014) and after the
ECO. The ECO touched none of their cells or nets, and they moved by the
extraction's and the mean clock arrival's share of a picosecond.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 (R014)
     - 1.1 ECO
   * - Setup, func SS, ``evt_data[20]`` to ``u_router.slot_data_q[1][20]``
     - +7.0 ps
     - +7.4 ps
   * - Setup, func SS, ``evt_data[4]`` and ``evt_data[16]``
     - +7.1, +7.2 ps
     - +7.5, +7.6 ps
   * - Hold, func FF, ``evt_data[13]`` to ``u_router.slot_data_q[0][13]``
     - +3.1 ps
     - +3.0 ps
   * - Hold, func FF, ``evt_valid`` to ``u_router.ready_q``
     - +4.0 ps
     - +4.0 ps
   * - Flat timing, func SS, port paths against the flat mean (shown, not judged)
     - -13.2 ps at 57 paths
     - -10.9 ps at 49 paths

Hand-off
--------

``make handoff`` wrote release 1.1's views into ``build/eco/handoff``: the
ECO's tile with 1.0's partition, 44 files with the tile's shift and capture
views of R015. Every SS view is within 8 ps of flat timing on the ECO's
layout, and both bad views are refused. ::

    handoff: 44 files in build/eco/handoff, listed in build/eco/handoff/MANIFEST
    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps

The functional view's worst difference is +7.21 ps (``evt_valid`` hold), the
shift view's +4.24 ps and the capture view's +2.71 ps, both in the latest
arrival of the clock tree.

Not run or open
---------------

* The equivalence checker (``make equiv-eco``, tools/README.rst) gave no
  answer on the whole tile. Guided by the synthesis stages it found no relation between the
  registers, because the stages name the partitions as modules; with the
  resets named it was still searching after 30 minutes and was stopped. The
  sign-off command's ``rtl`` and ``equiv`` checks prove the ECO's netlist
  equal to the patched RTL and to its synthesized netlist.
* This run used 1.0's build, not a clean checkout, and ``make signoff``,
  which now builds 1.0 and the ECO in one command, has not yet run from a
  clean checkout. The release run of ``signoff/tsa_tile_ring_eco.toml`` has
  not run.
