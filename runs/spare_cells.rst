Spare cells
===========

Both levels now carry clusters of spare cells, as the specification's
section "Spare cells and metal-only changes" gives them. The clusters are
placed by ``flow/common/spares.tcl``, and ``scripts/spare_reach.py``
measures their reach, contents and share on a DEF. These runs were made on
commits 93d0d2a to e8f6ba0 in one working build, on 8 threads. The last of
them (layouts T10 and R13) equals the release 1.2 candidate's, rebuilt from a
clean clone.

Placement trials
----------------

The tile placed its clusters at the start of the second global placement
from the first trial, with 20 clusters of 17 cells, and every cell was
within 22.3 um of a complete cluster. The top took five trials:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Trial
     - Result
     - Cause and fix
   * - Clusters at the start of the second global placement, cells abutting
     - detailed placement stopped, 355 padding faults
     - The top pads cells by two sites on each side, and the check counts
       both neighbours. The cells of a cluster now stand four sites apart.
   * - Same, padded
     - 23 clusters, 1,569 cells beyond 50 um, farthest 169.7 um
     - At the first global placement the ports are not placed, so the
       logic of the NPU links sat in the middle of the hub, and the grid
       points by the west edge had no cells within reach. The top places
       its clusters after the second global placement.
   * - After the second global placement
     - 38 clusters, 17 cells beyond reach, farthest 77.7 um
     - The scan input buffers by the north-east ports come with the chains,
       after the clusters. Ports now count as cells for the grid rule.
   * - Ports counted
     - 35 clusters, 70 cells beyond reach, farthest 114.4 um
     - Repair buffers in the channels between the store's macros, which
       the 50 um grid misses. A second pass puts clusters on a 10 um grid
       wherever logic lies within reach and no cluster within 40 um.
   * - Gap pass
     - tile 21 clusters, top 49 clusters, every cell within reach
     - The layouts of the release 1.2 candidate.

The first gap pass placed 123 clusters in the tile and 264 at the top
(9.0% and 11.5% of the cells, which the reach script failed), because it
looked up the clusters' bins with the wrong radius. That was fixed before
the runs below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Share placed, routed
     - Farthest cell, routed
   * - ``head_tile`` (T10)
     - 21
     - 357, of them 42 flops
     - 1.67%, 1.54%
     - 20.2 um (``rebuffer705``)
   * - ``kriens_attn`` (R13)
     - 49
     - 845, of them 98 flops on ``clk`` and 12 on ``pclk``
     - 2.38%, 2.05%
     - 36.8 um (``clk_trunk_1``)

Sign-off of T10 passed whole (29 checks, 841 s). Sign-off of R13 passed
every check but ``record``, whose committed rows were still release 1.1's:
cell area 6,243.1 against 5,920.7 um2, setup slack +97.0 against +34.6 ps
and 24,648 against 25,179 synthesized cells. The top synthesizes against
the tile's timing views, which the spares changed. The release run wrote
the new rows.

What went unchecked
-------------------

* The reach is measured from cell origins in a straight line, so a fix's
  wire can be up to 1.41 times the reach, as the specification says.
* The share counts the spares against the cells of the same layout, so it
  falls as repair adds cells. Both levels stay within 1% to 3% at every
  stage that was measured (placement and the routed layout).
