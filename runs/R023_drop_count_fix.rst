R023: release 1.3's metal-only fix on release 1.2's build
=========================================================

Release 1.3 stops every drop count at 255, clears a partition's count at its
BIST start, shows the store-valid flag in ``DROP_COUNT`` bit 15 and the metal
revision in ``ID`` bits 15:12, all on release 1.2's spare cells. This run
built the fix of both levels on the development build of release 1.2, whose
final databases equal those of R022's clean build byte for byte, and signed
both levels off. The layouts were built and signed off with the layout
scripts and configurations of commit ``f957372``; later commits change no
input of them. The sign-off command was version 1.6d. No clean
``make signoff`` of release 1.3 has run yet.

The fix
-------

``scripts/metal_fix.py`` moves the pins that ``flow/drop/tsa_partition.fix``
and ``flow/drop/tsa_tile.fix`` list, cuts the wiring that led to moved pins,
and plans the scratch session, which ``flow/drop/route.tcl`` runs with every
other net held as special wiring. ::

    metal_fix: moved 63 pins of 15 spare cells, created 15 nets
    metal_fix: 41 changed nets, 37 to route, written build/drop/tsa_partition/pruned.def
    fix: held 26321 nets as special wiring
    metal_fix: 37 nets routed on M1, M2, M3, M4, V1, V2, V3; every changed net is whole

    metal_fix: moved 11 pins of 3 spare cells, created 3 nets
    metal_fix: 9 changed nets, 9 to route, written build/drop/tsa_tile/pruned.def
    metal_fix: 9 nets routed on M1, M2, M3, M4, V1, V2, V3; every changed net is whole

The router left 29 faults in the partition's session and 9 in the top's, all
at joins: between a net's held wiring and its scratch twin, or at the ends of
the cut that the join made in the net's wire. The joined layout closes them,
and sign-off's routing and drc checks find no fault. ``net671`` in the
partition and ``net6097`` at the top keep two dead ends each on held layers,
where a moved pin's branch came down from M5. Both scratch sessions routed in
under a minute.

Attempts, causes and fixes
--------------------------

#. The first partition session moved both the reset pin and the increment pin
   of the gate of Gray bit 0 (``_25673_``). The two pins share the only free
   second-metal track, since ``net677`` still passes over the cell, and the
   router left a short between ``drop_clear`` and ``drop_increment_n``.
   Nets cut back at moved pins also left short pieces that broke minimum area
   and end-of-line rules. Fix: Gray bit 0 is cleared after its gate by a spare
   NOR2 at its D pin, and a changed net whose wiring lies on M1 to M4 only and
   that lost pins is routed whole again.
#. The first top fix gated the hold term at its source, 110 um from the
   counter, and the flag's path then ran there and back: setup -137.8 ps at
   SS. Fix: the flag joins the hold term ahead of its last buffer, beside the
   counter. The top's new paths now have at least +137.7 ps of setup at SS.
#. The first partition sign-off failed routing (V3 cut spacing where a new via
   met ``net677``'s own via at the end of its joined wire), crossings (the
   entry named the synchronizer's second flop as a first stage) and
   parasitics (``_06342_`` in two pieces). Fix: joins keep clear of the
   joined wire's ends and cut spacing at a join counts as a fault; the
   crossing names ``spare_g15_flop0`` alone; the joined wire is split where
   the new wiring meets its axis, and the new paths begin on the net.
#. The second partition sign-off still found seven nets in two pieces in its
   extraction. The new paths began on the right points but on another layer,
   and new wires that lay inside the joined wire closed loops with it. Fix:
   the paths are ordered by layer and point, a lone via starts from the layer
   that the net has, and wires inside the joined wire are dropped. OpenROAD's
   extraction of the joined partition then finds all 41 changed nets whole.
#. The third partition sign-off passed.

Sign-off
--------

``signoff run signoff/tsa_partition_drop_eco.toml -j 4 --record``::

    PASS  frozen       17 of 17 items passed
    PASS  routing      5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      11 of 11 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS tsa_partition_drop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/tsa_tile_drop_eco.toml -j 4 --record``, after the
partition's own run had ended::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  bench        17 of 17 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS tsa_tile_drop_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs wrote their figures into ``runs/signoff.csv``, which later runs'
record checks compare with.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.2
     - Partition 1.3
     - Tile 1.2
     - Tile 1.3
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - nets rerouted (bound)
     - 
     - 41 (41)
     - 
     - 9 (9)
   * - worst setup, every mode, SS (ps)
     - +34.3
     - +34.3
     - 0 at the scan_in latches, +7.5 on flops
     - 0 at the scan_in latches, +8.0 on flops
   * - worst hold, every mode (ps)
     - +9.7
     - +9.7
     - +2.9
     - +3.0
   * - static IR drop
     - 0.309%
     - 0.309%
     - 1.666%
     - 1.666%
   * - power at sign-off, under the macro model (mW)
     - 66.62, 18.23
     - 66.62, 18.23
     - 287.60, 87.80
     - 287.59, 87.79
   * - coverage; mutants all, control
     - 100%; 90%, 100%
     - 100%; 90%, 90%
     - 100%; 90%, 90%
     - 100%; 93.3%, 85%

The event port's worst paths, read from both tiles' sign-off runs by
``scripts/port_paths.py`` (``make reports-drop``), kept their data paths and
their three hold buffers each. ::

    tsa_tile_spare     setup SS 7.5 ps evt_data[20] to u_router.slot_data_q[1][20] (clock difference 67.1 ps)
                       hold FF 2.9 ps evt_data[13] to u_router.slot_data_q[0][13] (clock difference 50.5 ps)
    tsa_tile_drop_eco  setup SS 8.0 ps evt_data[20] to u_router.slot_data_q[1][20] (clock difference 66.6 ps)
                       hold FF 3.0 ps evt_data[13] to u_router.slot_data_q[0][13] (clock difference 50.5 ps)

The data path is 200.0 ps at SS and 68.1 ps at FF on both. The 0.5 ps of
setup comes from the input delay's reference pin, which the constraints put
on the register nearest the mean clock arrival: it moved from
``beat_q[6][121]`` to ``entry_q[0][16]`` of the frame assembly, since the
1.3 partition's views carry the ring leaf's two new sinks. No wire of the
fix runs beside the port's paths.

New paths
---------

``make paths-drop`` times every path through each routed net in every mode
at SS and FF with the router's timer and the finishing session's parasitics.
Every path through a routed net, by mode, in ps:

.. list-table:: Slack (ps) through the partition's routed nets, setup and hold at SS / FF in each mode
   :header-rows: 1

   * - Net
     - func setup SS / FF
     - bist setup SS / FF
     - shift setup SS / FF
     - capture setup SS / FF
     - func hold SS / FF
     - bist hold SS / FF
     - shift hold SS / FF
     - capture hold SS / FF
   * - ``_00378_``
     - 9795.4 / 9889.4
     - 9824.3 / 9903.4
     - 4851.1 / 4915.2
     - 4824.3 / 4903.4
     - 80.0 / 29.9
     - 64.4 / 23.0
     - 64.4 / 23.0
     - 64.4 / 23.0
   * - ``_00394_``
     - 493.2 / 693.0
     - 539.2 / 715.4
     - 4825.3 / 4904.4
     - 4630.2 / 4806.4
     - 87.5 / 34.8
     - 79.9 / 31.2
     - 79.9 / 31.2
     - 79.9 / 31.2
   * - ``_04183_``
     - 462.9 / 694.1
     - 537.5 / 731.2
     - 4503.1 / 4742.6
     - 4443.3 / 4716.7
     - 128.7 / 54.7
     - 104.5 / 42.6
     - 104.5 / 42.6
     - 104.5 / 42.6
   * - ``_04184_``
     - 9362.1 / 9679.0
     - 9518.9 / 9753.1
     - 4832.5 / 4907.8
     - 4518.9 / 4753.1
     - 101.3 / 41.1
     - 74.7 / 28.4
     - 74.7 / 28.4
     - 74.7 / 28.4
   * - ``_04193_``
     - 474.7 / 684.1
     - 521.4 / 707.9
     - 4838.2 / 4904.1
     - 4612.4 / 4798.9
     - 64.4 / 26.6
     - 47.4 / 18.1
     - 47.4 / 18.1
     - 47.4 / 18.1
   * - ``_06342_``
     - 9379.8 / 9691.3
     - 9463.2 / 9729.3
     - none / none
     - 4463.2 / 4729.3
     - 222.7 / 98.9
     - 148.0 / 66.0
     - none / none
     - 148.0 / 66.0
   * - ``_06362_``
     - 9137.5 / 9574.5
     - 9335.3 / 9661.4
     - none / none
     - 4335.3 / 4661.4
     - 186.5 / 80.6
     - 102.3 / 44.7
     - none / none
     - 102.3 / 44.7
   * - ``_06397_``
     - 9172.2 / 9586.9
     - 9358.2 / 9675.8
     - none / none
     - 4358.2 / 4675.8
     - 190.4 / 81.2
     - 119.0 / 52.0
     - none / none
     - 119.0 / 52.0
   * - ``_06500_``
     - 9386.4 / 9690.6
     - 9503.2 / 9748.5
     - none / none
     - 4503.2 / 4748.5
     - 170.4 / 72.4
     - 135.1 / 58.8
     - none / none
     - 135.1 / 58.8
   * - ``_06501_``
     - 9386.4 / 9690.6
     - 9519.8 / 9751.5
     - none / none
     - 4519.8 / 4751.5
     - 284.4 / 127.4
     - 208.2 / 95.3
     - none / none
     - 208.2 / 95.3
   * - ``_06509_``
     - 9323.5 / 9655.7
     - 9416.2 / 9700.6
     - none / none
     - 4416.2 / 4700.6
     - 235.9 / 101.7
     - 181.4 / 80.4
     - none / none
     - 181.4 / 80.4
   * - ``_08151_``
     - 307.5 / 612.2
     - 377.6 / 644.9
     - none / none
     - 4468.6 / 4735.9
     - 148.6 / 66.0
     - 123.0 / 55.7
     - none / none
     - 123.0 / 55.7
   * - ``_08183_``
     - 247.5 / 575.0
     - 335.2 / 613.9
     - none / none
     - 4426.2 / 4704.9
     - 198.2 / 86.4
     - 175.9 / 78.9
     - none / none
     - 175.9 / 78.9
   * - ``_20586_``
     - 125.4 / 503.3
     - 257.9 / 565.4
     - none / none
     - 4348.9 / 4656.4
     - 181.9 / 85.5
     - 134.0 / 62.4
     - none / none
     - 134.0 / 62.4
   * - ``_20587_``
     - 125.4 / 503.3
     - 257.9 / 565.4
     - none / none
     - 4348.9 / 4656.4
     - 208.0 / 92.7
     - 181.2 / 86.0
     - none / none
     - 140.6 / 66.7
   * - ``net111``
     - none / none
     - none / none
     - none / none
     - 2003.7 / 2234.5
     - none / none
     - none / none
     - none / none
     - 191.0 / 82.4
   * - ``net671``
     - 253.3 / 580.9
     - 432.5 / 659.0
     - none / none
     - 4523.5 / 4750.0
     - 176.9 / 78.9
     - 113.6 / 56.1
     - none / none
     - 113.6 / 56.1
   * - ``net677``
     - 295.8 / 594.6
     - 413.7 / 650.7
     - none / none
     - 4504.7 / 4741.7
     - 225.2 / 100.8
     - 127.1 / 64.0
     - none / none
     - 127.1 / 64.0
   * - ``net692``
     - 708.4 / 816.3
     - 746.7 / 832.7
     - none / none
     - 4542.2 / 4753.1
     - 147.3 / 64.4
     - 113.9 / 51.5
     - none / none
     - 26.0 / -1.0
   * - ``drop_low_bits_full_n``
     - 247.5 / 575.0
     - 335.2 / 613.9
     - none / none
     - 4426.2 / 4704.9
     - 212.7 / 92.2
     - 179.5 / 80.0
     - none / none
     - 179.5 / 80.0
   * - ``drop_pulse``
     - 474.7 / 684.1
     - 521.4 / 707.9
     - none / none
     - 4612.4 / 4798.9
     - 156.7 / 67.5
     - 132.4 / 59.5
     - none / none
     - 132.4 / 59.5
   * - ``drop_increment_n``
     - 247.5 / 575.0
     - 335.2 / 613.9
     - none / none
     - 4426.2 / 4704.9
     - 156.7 / 67.5
     - 132.4 / 59.5
     - none / none
     - 132.4 / 59.5
   * - ``drop_clear_n``
     - 200.4 / 545.0
     - 320.8 / 602.1
     - none / none
     - 4411.8 / 4693.1
     - 258.1 / 121.4
     - 191.5 / 94.0
     - none / none
     - 191.5 / 94.0
   * - ``drop_clear``
     - 263.5 / 574.5
     - 399.4 / 638.4
     - none / none
     - 4490.4 / 4729.4
     - 254.1 / 126.2
     - 167.9 / 84.1
     - none / none
     - 167.9 / 84.1
   * - ``drop_gray_0_d``
     - 307.5 / 612.2
     - 377.6 / 644.9
     - none / none
     - 4468.6 / 4735.9
     - 148.6 / 66.0
     - 123.0 / 55.7
     - none / none
     - 123.0 / 55.7
   * - ``store_valid_meta_n``
     - 9824.6 / 9902.5
     - 9829.8 / 9906.0
     - 4848.7 / 4913.9
     - 4829.8 / 4906.0
     - 69.1 / 25.0
     - 66.1 / 23.9
     - 66.1 / 23.9
     - 66.1 / 23.9
   * - ``store_valid_meta``
     - 9824.6 / 9902.5
     - 9829.8 / 9906.0
     - none / none
     - 4829.8 / 4906.0
     - 80.4 / 31.6
     - 75.5 / 32.6
     - none / none
     - 75.5 / 32.6
   * - ``store_valid_sync_n``
     - 9708.2 / 9848.5
     - 9811.7 / 9896.3
     - 4849.7 / 4914.3
     - 4811.7 / 4896.3
     - 104.7 / 42.3
     - 59.9 / 24.0
     - 66.4 / 24.0
     - 59.9 / 24.0
   * - ``ring_read_active``
     - 9615.5 / 9804.1
     - 9705.8 / 9845.9
     - none / none
     - 4705.8 / 4845.9
     - 188.9 / 83.7
     - 118.1 / 53.3
     - none / none
     - 118.1 / 53.3
   * - ``ring_read_high_n``
     - 9386.4 / 9690.6
     - 9540.5 / 9763.4
     - none / none
     - 4540.5 / 4763.4
     - 189.2 / 84.8
     - 119.2 / 53.9
     - none / none
     - 119.2 / 53.9
   * - ``ring_dout_4_d``
     - 9137.5 / 9574.5
     - 9335.3 / 9661.4
     - none / none
     - 4335.3 / 4661.4
     - 186.5 / 80.6
     - 102.3 / 44.7
     - none / none
     - 102.3 / 44.7
   * - ``drop_read_high``
     - 9438.7 / 9716.8
     - 9563.5 / 9772.5
     - none / none
     - 4563.5 / 4772.5
     - 247.7 / 111.7
     - 177.8 / 80.6
     - none / none
     - 177.8 / 80.6
   * - ``drop_read_n``
     - 9438.7 / 9716.8
     - 9563.5 / 9772.5
     - none / none
     - 4563.5 / 4772.5
     - 188.9 / 83.7
     - 118.1 / 53.3
     - none / none
     - 118.1 / 53.3
   * - ``ring_dout_7_d``
     - 9172.2 / 9586.9
     - 9358.2 / 9675.8
     - none / none
     - 4358.2 / 4675.8
     - 147.4 / 63.8
     - 59.9 / 24.8
     - none / none
     - 59.9 / 24.8

.. list-table:: Slack (ps) through the top's routed nets, setup and hold at SS / FF in each mode
   :header-rows: 1

   * - Net
     - func setup SS / FF
     - bist setup SS / FF
     - shift setup SS / FF
     - capture setup SS / FF
     - func hold SS / FF
     - bist hold SS / FF
     - shift hold SS / FF
     - capture hold SS / FF
   * - ``_00296_``
     - 393.2 / 647.0
     - 484.9 / 690.9
     - 4822.9 / 4902.3
     - 4575.9 / 4781.9
     - 93.0 / 37.7
     - 83.2 / 33.1
     - 83.2 / 33.1
     - 83.2 / 33.1
   * - ``_08563_``
     - 146.3 / 532.0
     - 228.8 / 572.2
     - none / none
     - 4319.8 / 4663.2
     - 167.3 / 72.8
     - 154.8 / 68.9
     - none / none
     - 154.8 / 68.9
   * - ``net6096``
     - 154.7 / 510.8
     - 309.8 / 594.2
     - none / none
     - 4400.8 / 4685.2
     - 350.9 / 178.2
     - 252.2 / 126.9
     - none / none
     - 252.2 / 126.9
   * - ``net6097``
     - 137.7 / 493.7
     - 305.7 / 604.6
     - none / none
     - 4396.7 / 4695.6
     - 335.3 / 170.4
     - 216.8 / 105.9
     - none / none
     - 216.8 / 105.9
   * - ``router_drop_full``
     - 146.3 / 532.0
     - 228.8 / 572.2
     - none / none
     - 4319.8 / 4663.2
     - 228.4 / 102.4
     - 167.0 / 76.3
     - none / none
     - 167.0 / 76.3
   * - ``router_drop_hold_n``
     - 137.7 / 493.7
     - 228.8 / 572.2
     - none / none
     - 4319.8 / 4663.2
     - 228.4 / 102.4
     - 167.0 / 76.3
     - none / none
     - 167.0 / 76.3
   * - ``router_drop_hold``
     - 137.7 / 493.7
     - 228.8 / 572.2
     - none / none
     - 4319.8 / 4663.2
     - 228.4 / 102.4
     - 167.0 / 76.3
     - none / none
     - 167.0 / 76.3

The worst setup of a new path is +125.4 ps in the partition, on the BIST
start into the clear, and +137.7 ps at the top, on the hold term through the
new gate. The router's timer reads -1.0 ps of hold at FF in capture on
``net692``, the store-valid flag into the synchronizer's first flop; sign-off
and the finishing session, each with its own extraction per corner, read no
hold below +9.7 ps on the partition, and flat timing none below +1.9 ps.

Checks, simulations and masks
-----------------------------

``make checks-drop netlist-sims-drop`` and then
``make ring-sims-drop xcheck-drop`` ran on these layouts, every step passing
and every bad input refused. ::

    PASS stagger SS: adjacent edges at least 889.1 ps apart (G1 to G2; 974.7 ps without derates)
    PASS stagger FF: adjacent edges at least 427.0 ps apart (G1 to G2; 472.5 ps without derates)
    PASS hold buffers partition: 1420 hold buffers, 117.6 um2 of 3756.3 um2 in 24604 cells, 3.13% (limit under 8%)
    PASS hold buffers top: 2884 hold buffers, 266.5 um2 of 4724.1 um2 in 29962 cells, 5.64% (limit under 10%)
    PASS chains: 40 chains of 574 to 587 flops, spread 2.3% of the shortest (limit 10%)
    PASS shift IR top: VDD 1.69 mV, 0.268% at the load, 0.335% at 1.25 times (limit 2.00% and 2.50%)
    PASS flat timing capture FF: no path between registers below zero; ... hold worst 1.9 ps over all paths
    PASS spares tsa_partition ties: 0 faults in 565 spare inputs and 38 flop clock pins
    metal_fix: every bad input is refused
    PASS masks tsa_partition: 7 of 34 layers differ, masks to order: M1 M2 V1 V2 M3 V3 M4
    PASS masks tsa_tile: 7 of 46 layers differ, masks to order: M1 M2 V1 V2 M3 V3 M4
    scan-sim-SS-late: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full
    scan-sim-FF-early: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full
    bist: 34 of 34 macros had every word written and read
    ring-sims-eco: 9 tests pass on the ECO's netlist
    xcheck-drop: seeds 1, 2 and 3, BENCH PASS

The chain between ``u_drop_sync.meta_q[7]`` and ``meta_q[0]`` now holds the
two synchronizer flops, so each partition's third segment grew from 426 to
428 flops and its four chains to 576. The BIST run reads ``ID`` as 0x1800 on
every partition, the revision bit set in the netlist.

Flat timing's worst hold fell from +4.7 ps on 1.2 to +1.9 ps, in capture at
FF, on ``drop_gray_q[7]`` to ``u_drop_sync.meta_q[7]``. That register sits on
``clknet_leaf_14_ring_clk``, which gained the two synchronizer flops' clock
pins and their wire, so its clock arrives a little later. Flat timing
reads -12.4 ps at 54 event-port paths (1.2: -13.1 ps at 56), which it
shows and does not judge.

Hand-off
--------

``make handoff`` wrote 1.3's views into ``build/drop/handoff``: 49 files,
with both levels' views as for 1.2, the spare inventories with a
``used_by`` column that names release 1.3 at each cell the fix uses, and both
mask lists. ::

    PASS model arcs tsa_partition SS: 564 arcs within 8 ps      largest difference +6.42 ps (1.2: +6.91)
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps          largest difference +7.21 ps (1.2: +7.21)
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps     largest difference +4.19 ps (1.2: +4.16)
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps  largest difference +2.68 ps (1.2: +2.64)
    handoff: the bad shift view is refused

Not run or open
---------------

* One ``make signoff`` from a clean checkout of release 1.3 and the release
  runs of both 1.3 configurations; release 1.3 has no commit yet.
* The equivalence checker on the 1.3 partition: three jobs (the patched
  synthesis as hints; the same with both resets named; 1.0's synthesis as
  hints, resets named and unset registers chosen after reset) each ended
  INCONCLUSIVE within their hour, with 64 registers of the patched RTL
  paired with none. Sign-off's ``rtl`` and ``equiv`` checks prove the
  netlist.
* ``make model`` was not run.
