R010: scan pins from the scan_clk pin, leveled shift groups
===========================================================

The locked limits now time ``scan_in``, ``scan_out`` and, in capture,
``scan_en`` from the ``scan_clk`` pin. Three tile layouts were built on the
partition of R008 and judged at the clock tree and on the routed tile.

Cause and fix
-------------

* ``scan_out`` launched from a G2 register, 2D and the tree after the pin
  edge, about 2.6 ns at SS against 2.47 ns. Each chain now ends on a scan-out
  flop of group G0 beside its pin.
* ``scan_in`` passed a latch behind a 90 ps delay cell, placed there for the
  mean-based budget. The latches now hang on a plain buffer, and the hold
  repair pads the 40 ``scan_in`` paths.
* ``scan_en`` in capture missed hold by 226 ps at FF against the pin edge.
  Delay cells at its root are added after the clock tree until capture holds
  with 30 ps to spare (six cells).
* The FF stagger was 369.7 ps between G1 and G2. The stagger script showed
  the top's registers about 60 ps earlier behind their multiplexer than the
  partitions' (pin arrival plus their own latency from the views). The clock
  tree step now levels the five groups, which raised G1 to G2 to 404 ps at
  the clock tree but left G2 to G3 at 365 ps. The four distances then
  averaged 398 ps, so the step went from twelve to thirteen cells.
* The constrained check had found no bound on four ``core_clk`` to
  ``ring_clk`` paths into ``u_part_ne/scan_in``: the lockup latches' false
  path named the capture clock and also took those paths. It now ends at the
  top's SI pins only. Equivalence compares the partitions' ``scan_in``
  inputs, which the RTL ties low, and sign-off refuses a macro pin under
  ``[[inserted]]``; each partition's ``scan_in`` is now gated by ``scan_en``,
  so the functional modes see the tied level and no crossing into the
  partitions' segments remains.

Stagger (project check, routed tile)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - R009, twelve cells
     - R010, leveled, thirteen cells
   * - FF, closest pair with 5% OCV
     - 369.7 ps (G1 to G2)
     - 432.7 ps (G1 to G2)
   * - FF, without derates
     - 407.4 ps
     - 475.1 ps
   * - SS, closest pair with 5% OCV
     - 794.0 ps
     - 902.7 ps
   * - SS, 4D plus half a period, 2D
     - 6.96 ns, 2.23 ns
     - 7.46 ns, 2.48 ns

With the common path up to tap k not given back, the closest FF pair is
172 ps (G3 to G4), because every later group's edge carries the derates of
the whole line ahead of it.

A whole sign-off run on the second of these layouts, before the scan_en
gates and with the partition's R008 run, passed slack (66 of 66), lvs, drc,
electrical, constrained, clocks, sdc, routing, mutants and coverage. It
failed crossings (one scan path into a partition segment, now gated), rtl
(the 40 partition ``scan_in`` pins, now gated), gatesim (the shift ring test,
see R012), levels (the partition's run predated the thirteen-cell step) and
ir (8.0% once the partitions' own power was counted, see R011). Chains are
574 to 575 flops.
