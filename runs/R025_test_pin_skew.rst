R025: a 35 ps pin allowance for the partition's two clock trees, on a development build
=========================================================================================

Run R024's final tile missed two of the project's checks at FF: flat timing
in shift and capture (hold -8.6 ps on five paths of the east partitions from
``core_clk`` registers into ``ring_clk`` registers) and the stagger (388.8 ps
between G3 and G4). The partition's layout repairs the paths between its two
trees for a difference of up to ``::test_pin_skew`` between its pins, 15 ps
until then. The partition alone held those paths with at least +9.7 ps, so
flat timing at the tile found the pins about 33 ps apart at FF, from the
5.5 ps that the tile's clock tree step left between them and the derates on
both pin paths. This run raised the allowance to 35 ps in the partition's
clock tree, routing and finishing stages and in its spare stage, and rebuilt
both levels and both spare stages on the development build of R024's
inputs, at commit ``acf988a`` with that change (committed as ``783f2bc``).

Layouts
-------

The partition gained 680 hold buffers, and its own report, which counts the
35 ps against the paths in both directions, keeps a hold miss in the test
modes that the real pins never reach::

    final: func_SS setup 21.9 / 0.0 ps hold 26.3 / 0.0 ps
    final: capture_FF setup 2035.3 / 0.0 ps hold -11.3 / -21.4 ps
    final: 25624 cells, 3856.4 um2; 1769 hold buffers, 148.8 um2 (3.9% of cell area); 445 clock buffers
    route: 29234 cells, 4568.2 um2; 3017 hold buffers, 279.2 um2 (6.1% of cell area); 414 clock buffers

The tile's clock tree came out with 414 clock buffers (473 in R024), and its
spare stage placed 28 groups instead of 29, since 24 groups now cover every
register::

    spare: 4302 registers, 0 more in the channels, cell area 3817.3 um2, group 1.954 um2, 1.0% gives 20 groups
    spare: 5982 registers, 52 more in the channels, cell area 4568.2 um2, group 1.954 um2, 1.0% gives 24 groups
    spare: 28 groups, 24 for coverage and 4 in the focus logic

The spare configurations' goals follow this placement: the top's cells added
448 to 468, and at most 129 and 165 rerouted nets, three for each of 20 tie
nets and 23 leaves in the partition and 28 and 27 at the top.

Checks
------

Flat timing and the stagger on the final layouts (``make check-flat-timing
check-stagger`` with the spare folders)::

    PASS flat timing func SS: no path between registers below zero; setup worst -15.8 ps over all paths, 50 port paths below zero, hold worst 26.4 ps
    PASS flat timing shift FF: no path between registers below zero; setup worst 0.0 ps over all paths, 0 port paths below zero, hold worst 10.9 ps
    PASS flat timing capture FF: no path between registers below zero; setup worst 0.0 ps over all paths, 0 port paths below zero, hold worst 10.9 ps
    PASS stagger SS: adjacent edges at least 841.4 ps apart (G3 to G4; 918.4 ps without derates)
    PASS stagger FF: adjacent edges at least 406.2 ps apart (G3 to G4; 445.6 ps without derates)

All eight flat timing runs (four modes at SS and FF) pass. The stagger's gain
comes from the tile's clock tree step, which gave G3 one group delay pair
instead of two; the partition's view changed with its hold buffers, so the
step leveled the groups differently. It is not a designed margin: 6.2 ps at
FF is thin, and the partition's clock latency spread that R024 found is
unchanged.

Not run
-------

This is a development build. No sign-off run, no other project check, no
netlist simulation and no equivalence proof ran on these layouts, and no
clean ``make signoff`` of ``783f2bc`` or later has run. ``signoff/pending``
keeps both rows until one does.
