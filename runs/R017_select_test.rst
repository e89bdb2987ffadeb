R017: the single-tile select test for the release bars
======================================================

At a release run the sign-off command counts only the design's own bench for
coverage and mutants. The three-tile bench holds three tiles and cannot be
that bench, and 1.0's bench alone, which never writes ``TILE`` or
``SELECT``, caught about 43% of all and 40% of control mutants of the
patched RTL, against bars of 85% and 70%. ``eco/03_ring_select_single_tile.patch``
therefore adds one run to the tile bench of the patched copy,
``+test=select``, as its twelfth. It is purely additive: 1.0's eleven runs
and their checks are as they were, and 1.0's bench from the repository's
``tb/`` runs unchanged as an extra bench on the patched RTL.

The test numbers the one tile (byte 3 back as n + 1, 255 wrapping to 0),
reads ``TILE`` and ``SELECT`` at their reset values and after writes, and
with the tile not selected sends packets for nodes 0 to 3 and 7, node-4
reads of every register and a ``BIST_CTRL`` write, which must all return as
sent and change nothing, while ``TILE`` and ``SELECT`` writes are still
taken. It checks headers for nodes 5 and 6 and data bytes that look like
headers in both states, a BIST run while selected, and the reset values and
first packet after a ring reset. Every expected byte comes from the
chain-of-tiles model of ``eco/02``.

Results
-------

The release run itself could not stand in here, because the sign-off command
refuses ``--release`` with ``--only``
(``SIGNOFF ERROR: a release runs every check: drop --only``). The release
view was measured on a copy of the configuration without its extra benches,
which leaves the design's bench alone, as a release does; the copy was not
committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Mutants, control
     - Lines, branches
   * - ``--only lock,design,bench,mutants,coverage``, with the extra benches
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 100%, 100%
   * - the same on the copy without extra benches
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 100%, 100%

The twelve runs take 18.4 to 19.0 s together (limit 40 s), and
``+test=select`` alone 1.2 to 2.4 s for 184 packets.
``signoff run signoff/tsa_tile_ring_eco.toml -j 4 --only lock,design,bench,gatesim``
on R016's layout (excerpt)::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PARTIAL tsa_tile_ring_eco (not signed off): 4 passed

so the select test also passes on the patched synthesized netlist and on the
ECO's routed netlist, from three random starts and from all ones.

Survivors
---------

Four survivors lie in logic that release 1.0 already had and that no bench
can show at the ports: the ``scan_en`` gate on a partition's ``scan_in``
(``tsa_tile.sv``, the RTL partition never reads it), the BIST request pulse
stuck at 0 and inverted, whose longer clear of the frame buffers' status the
next start repeats, and a start condition that moves a run by one cycle only
when a request arrives in the very cycle in which a run or frame ends. In the
release view a fifth, ``status_core_q[1]`` stuck at 0, needs a failing frame
buffer, which only the fault-injecting extra bench has.

Not run
-------

No whole sign-off run included the select test here, because R016 ran
before it. The release run of R018 then ran it in full.
