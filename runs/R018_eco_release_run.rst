R018: release run of the ECO's configuration on 1.0's build
===========================================================

``signoff run signoff/tsa_tile_ring_eco.toml -j 4 --release --out
build/signoff/release-eco`` ran at commit ``dd148b1`` on R016's layout, in
folders of its own, with the patched sources of all three patches, so that
the single-tile select test of R017 ran in a whole sign-off run. At a release
run the extra benches do not count for coverage and mutants, and every check
must pass with nothing pending. It took 68 minutes at four jobs. ::

    PASS  lock         1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults

The design's bench alone, now with ``+test=select`` as its twelfth run,
reaches 100% of lines and branches and catches 90% of all and 90% of control
mutants (bars 85% and 70%), as R017 measured on a copy without extra
benches; its twelve runs take 15.1 s together. The record check compares the
main figures with those that R016 wrote to ``runs/signoff.csv``, and all 23
lie within 2%. Gatesim runs the twelve runs on the patched synthesized
netlist and on the ECO's routed netlist. Every other figure is R016's: setup
0 ps at the ``scan_in`` latches, hold +3.0 ps, IR drop 1.664%, power
287.3 mW.

Not run
-------

This run used the layout that R016 built on release 1.0's build, not a clean
checkout. ``make signoff`` from a clean checkout, which builds release 1.0
and the ECO in one command, has not run, so release 1.1 is not released.
