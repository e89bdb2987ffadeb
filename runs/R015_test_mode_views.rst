R015: the tile's views of shift and capture
===========================================

The hand-off now holds the tile's timing views of shift and capture at SS, TT
and FF. They were written from release 1.0's routed tile and partition views,
copied from the 1.0 build with their dates kept, so no layout stage ran. Each
SS view was compared with flat timing of both levels in its mode, as the
functional views are, within 8 ps. The functional views and their flat arcs
came out byte for byte as in R014.

Cause and fix
-------------

* The first shift view held 176 setup and hold arcs on the event, frame, ring
  and reset inputs that flat timing does not have, with hold times of 2.64 to
  2.71 ns. The view leaves out the constraints' false path to the scan flops'
  D pins in shift, so the script disables those checks itself.
* The first capture view asked up to 1,147 ps more setup at ``scan_in`` than
  flat timing. Through the open latch at each pin, the view timed ``scan_in``
  against the first flop of the chain. The latches' D to Q arcs are now
  disabled, as in the functional views, and ``scan_in`` is timed at its latch.
* With that, the capture view still asked 10.3 ps more hold at ``evt_valid``
  than flat timing. The layout tool lets the inputs of a gate that carry one
  signal switch together, which took 6.8 ps off an ``OA331x1`` on the path and
  changed a clock multiplexer by 3 ps, and flat timing does not. The views
  are now written with each input timed on its own (``tools/view_timing.tcl``).

Worst difference, view less flat timing, at SS
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Arc kind
     - shift, first
     - shift, final
     - capture, latch disabled
     - capture, final
   * - setup
     - +0.04
     - +0.04
     - +1.73
     - -0.44
   * - hold
     - -0.05 (176 arcs extra)
     - -0.05
     - +10.31
     - -1.12
   * - clock to output, late
     - +3.50
     - -0.82
     - +3.11
     - -0.87
   * - clock to output, early
     - -4.33
     - -3.32
     - -1.26
     - -0.35
   * - clock tree, latest
     - +7.51
     - +4.02
     - +5.90
     - +2.63
   * - clock tree, earliest
     - -0.05
     - -0.05
     - -0.05
     - -0.05

``make handoff`` (excerpt)::

    handoff: 44 files in build/handoff, listed in build/handoff/MANIFEST
    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps
    FAIL model arcs bad tsa_tile_shift SS: 874 arcs of the flat layout missing from the model, first hold_rising scan_in[0] scan_clk fall; 2 arcs differ by more than 8 ps, worst +922.41 ps at rising_edge:late scan_out[0] scan_clk rise
    handoff: the bad shift view is refused

Not checked
-----------

The TT and FF views are not compared with flat timing, as for the functional
views. The partitions appear in the test-mode views through their functional
views, as in the tile's sign-off. Sign-off was not run again, since the
layouts did not change.
