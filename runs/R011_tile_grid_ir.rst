R011: the tile's grid carries the partitions' current
=====================================================

A whole sign-off run of the tile on a layout of R010 failed ir at 8.0% (VDD)
and 6.7% (VSS) against 2.0%, once the partitions' own power (66.6 mW each,
from the partition's sign-off run) was counted at the top. The grid had been
sized for the top's own cells: M7 straps every 10.8 um, M8 and M9 straps
1.6 um wide, and one feed point at the centre of each bump.

Diagnosis
---------

The four partitions draw some 266 mW through the tile's grid, which reaches
their M6 pins only through the M7 straps above them, and each bump fed the
grid at one point. Four trials re-ran only sign-off's ir check (``--only ir``) on the routed tile, each with the grid
rebuilt by the power grid script and the partitions' power stated as in the
sign-off run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Worst drop (VDD, VSS)
     - Taken
   * - e1
     - old grid, feed points every 1.6 um along each 16 um bump pad
     - 4.59%
     - yes (feed points)
   * - e2
     - e1 with M7 0.544 um every 5.4 um, M8 and M9 2.0 um every 6.0 um
     - 2.46%
     - yes (M8, M9)
   * - e3
     - e2 with M7 every 2.7 um over the whole core
     - 1.67%, 1.55%
     - yes
   * - e4
     - e2 with M7 every 2.7 um over the partitions only
     - 1.49%
     - no: the split grid left 0.1 um gaps between straps of one net

The feed points are written by the power grid script into the layout folder
(``power_sources.toml``) and copied into the tile's sign-off configuration,
which names the script as their source.

Result
------

The tile's sign-off runs of R012 read the static drop at the workload on this
grid; the figures stand there. The shift load at 1.25 times, from the
project's shift IR check, is in R012 too.
