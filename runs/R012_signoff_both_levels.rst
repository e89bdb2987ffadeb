R012: both levels signed off
============================

Both levels were built from an empty build folder on a new machine, each
stage from the committed scripts (four threads a layout stage), and judged
by ``signoff run`` with ``--record``, the project's checks (``make checks``)
and the netlist simulations (``make netlist-sims``). The partition's layout
was built from the scripts and constraints of commit ``8d4cd4f`` (built twice,
byte for byte the same), the partition's run at ``25e316c``, the tile's layout
at ``25e316c`` and the tile's run at ``437c964``. Later commits change
documents, records, the picture rule and two project checks' inputs only
(the floorplan check's chain tracing and the bad partition view).

What changed on the way
-----------------------

Each item was found on a layout of this run and fixed at its cause before
the final layouts were built.

.. list-table::
   :header-rows: 1

   * - Found
     - Cause
     - Fix
   * - Shift timing held no SI check at either level. A small netlist of two
       scan flops showed it: with the timer's setting that drops
       unconditioned check arcs, ``report_checks`` found no path to SI or D.
     - The constraints set that variable in shift, to drop the scan flops'
       unconditioned D checks. In OpenSTA it also drops the SI checks, which
       ASAP7 states both with and without condition.
     - The D pins of the scan flops are left out of shift by a false path,
       with its reason; SI keeps setup and hold. The partition's timed
       endpoints went from 33,217 to 38,763.
   * - Flat timing of the earlier tile layout read hold at -2.2 ps in capture
       at FF inside the partitions, on paths from the core tree to the ring
       tree (drop count and BIST status into their synchronizers).
     - The top's trees reach a partition's two clock pins up to about 10 ps
       apart, and the partition's layout had repaired those paths for none.
     - The tile's clock tree step levels each partition's two pins (within
       12.7 ps on this layout), and the partition's layout stages repair the
       paths between its trees for 15 ps either way. Sign-off refuses a
       source latency on a port in the constraints, so this margin lives in
       the layout stages only. Flat timing in capture at FF then read +4.4 ps
       on the earlier layout and +5.0 ps on this one.
   * - The tile's whole run on an earlier layout failed sdc in shift:
       ``pin 'u_part_ne_6641/ev_valid' not found``.
     - The shift-mode hold exception found the partitions' views as any leaf
       cell named ``u_part_*``, and a repair buffer was named so.
     - The views are found by their cell, ``tsa_partition``.
   * - The same run failed clocks: port skew in shift 2.43 ns at SS against
       0.25 ns, at the 40 scan_in latches and 40 scan-out flops.
     - These registers are clocked apart from the mean on purpose, for the
       scan pins that the limits time from the scan_clk pin.
     - They are listed under ``[[timing.offset]]`` with that reason.
   * - The partition's run failed gatesim: the shift-mode ring test on the
       partition's netlist under the tile's RTL saw ``ring_dout`` change 0
       times in 620 shift cycles.
     - The tile's RTL tied the partitions' ``scan_in`` pins low, so the
       partition's chains shifted only zeros to its ring output. A bench
       force onto those pins was refused by sign-off's design check (the
       bench may not reach inside the design).
     - The RTL gates each partition's ``scan_in`` with ``scan_en`` from the
       tile's ``scan_in`` bits of its chains (an RTL change after freeze,
       for this failing test). The scan stitch replaces that gate with its
       own and stops if a ``scan_in`` pin reaches anything but its latch.
   * - Flat timing of the earlier layout read setup at -8.2 ps at SS in func
       and bist on 49 event-port paths, with every path between registers
       met.
     - A port budget counts from the mean clock arrival at the registers.
       The tile's sign-off takes it over the tile's own registers, since a
       partition's timing view holds none; read flat, the mean also counts
       the partitions' 17,040 registers and lies elsewhere.
     - Flat timing judges the paths between registers in all four modes and
       shows the port paths apart; the tile's sign-off judges the ports.
       The event port's inputs carry hold buffers for their minimum delay
       of 0 against the mean at FF, which leaves their setup at SS thin
       (+7.0 ps at sign-off); this is listed in the README.

Verdicts
--------

``signoff run signoff/tsa_partition.toml -j 6 --record`` (excerpt)::

    PASS  slack        72 of 72 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tsa_partition: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

``signoff run signoff/tsa_tile.toml -j 6 --record`` (excerpt)::

    PASS  slack        72 of 72 items passed
    PASS  clocks       26 of 26 items passed
            note: 80 listed registers are not held to the mean arrival
    PASS  sdc          40 of 40 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Partition
     - Tile
   * - setup, every mode, SS
     - +34.3 ps
     - 0 ps at the scan_in latches (time borrowed); +7.0 ps on flop paths,
       evt_data to u_router.slot_data_q
   * - hold, every mode, SS, TT, FF
     - +9.7 ps
     - +3.1 ps, evt_data[13] to u_router.slot_data_q[0][13] at FF
   * - static IR drop at the workload
     - 0.309% (limit 0.4%)
     - 1.664% (limit 2.0%), with each partition at 66.57 mW
   * - power at the workload
     - 66.57 mW
     - 287.3 mW with the partitions
   * - timed endpoints
     - 38,763
     - 50,227
   * - die
     - 11,172 um2 (goal 11,200)
     - 66,644 um2 (goal 67,000)
   * - coverage, mutants (all, control)
     - 100%, 100%; 90%, 100%
     - 100%, 100%; 96.7%, 100%

Project checks (``make -k checks``, all PASS, and ``make -k checks-bad``,
every bad input refused):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - stagger SS
     - 888.9 ps between G1 and G2 (974.7 without derates), D up to
       1,221.7 ps, 4D + 2.5 ns = 7.39 ns, 2D = 2.44 ns
   * - stagger FF
     - 426.9 ps between G1 and G2 (472.3 without derates), D up to 591.1 ps
   * - hold buffers
     - partition 1,420, 3.16% of cell area; top 2,884, 5.75%
   * - SLVT
     - partition 1.15%; top 0.05%
   * - chains
     - 40 of 574 to 575 flops, spread 0.2%; chains 16, 29 and 36 invert
   * - shift IR at 1.25 times
     - partition 0.100%; top 0.334% (partitions' 9.68 mW each drawn through
       the top's grid)
   * - flat timing, four modes at SS and FF
     - no path between registers below zero; worst hold +5.0 ps (capture
       FF), +5.1 ps (shift FF), +9.6 ps (func FF); 57 event-port paths read
       down to -13.2 ps of setup at SS in func and bist against the flat
       mean, shown and not judged (see above)

Netlist simulations (``make -k netlist-sims``, every run as expected): all 40
chains flush and unload at SS and FF with ``scan_in`` changing 0.1 and 2.4 ns
after the edge, 5 SDF files annotated in full and no timing check violation;
zero-delay shift; the two R7 cases detected; the cut chain, a missing SDF, a
dropped cell and an empty compare refused; BIST reads ``0x8000`` on all five
engines with all 34 macros written and read.

Hand-off (``make handoff``): every view of its manifest built; the partition's SS model within 8 ps of
flat timing on all 564 arcs (+6.91 ps worst, hold at ``part_id[0]``), the
tile's on all 1,060 (+7.22 ps, hold at ``evt_valid``); the bad view is refused.

The layout picture is ``runs/images/tile_routed.png``.
