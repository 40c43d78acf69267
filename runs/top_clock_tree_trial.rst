Top clock tree with padded leaves, on the signed-off partition's views
=====================================================================

The top's tree stage now pads its early leaves before it balances its
branches, and hangs the banks 15 ps before their registers at SS instead of
40 ps at FF. Before the partition's new layout was ready, ``make merger-cts``
ran the top from synthesis through its tree stage at 416cfb2, on the views of
the signed-off partition (35432ba) and at four threads, to judge the change
and the hold buffers it costs. The partition's figures in this run are those
of its old views, so only the top's own registers and banks count here.

The stage's log gives::

   Leaf round 0: target 470.1 ps at the slow corner, padded 319 leaf nets
   Leaf round 1: target 470.1 ps at the slow corner, padded 154 leaf nets
   Leaf round 2: target 470.1 ps at the slow corner, padded 64 leaf nets
   6_cts_padded: clk_core slow corner, branch banks   mean 483.3 ps (456.1 to 501.5)
   6_cts_padded: clk_core slow corner, branch logic   mean 486.7 ps (472.4 to 502.7)
   6_cts: clk_core slow corner, insertion mean 486.6 ps (461.2 to 510.9), skew 49.6 ps over 3417 registers
   6_cts: 1036 hold buffers, 75.5 um2, 3.18% of 2376.6 um2 of standard cells

.. list-table:: The top's own clk_core registers after the tree stage
   :header-rows: 1

   * - Figure
     - Signed-off layout, d4accc6
     - This run
   * - Register skew at SS
     - 91.7 ps at the tree stage
     - 49.6 ps
   * - Register skew at FF
     - 62.6 ps at the tree stage
     - 37.3 ps
   * - Banks against the registers' mean at SS
     - 23 to 90 ps early
     - 12.1 ps early to 26.2 ps late
   * - Hold buffers after the stage
     - 5.38% at the final stage
     - 3.18%
   * - Setup and hold after repair
     - not compared
     - +19.2 ps at SS, +3.2 ps at FF

The banks aimed 15 ps early at SS cost no extra hold buffers at this stage.
Two banks (6 and 7) land 3 ps after the latest register. The run went no
further than the tree stage, and its branches were balanced to the old
partition's views, so the skew across the hierarchy waits for the top built
on the partition's new views.

Top tree on the new partition's views
-------------------------------------

A second run built the top from synthesis through global routing on the
views of the partition's new layout, at 2b0f280 with 12 threads. The
partition's tree stage in those views is the one that the partition keeps,
but its ECO had delayed the link-domain chains' ends (``runs/lane_rebuild.rst``),
so the run's setup figures at the scan outputs do not count and it was
stopped after global routing. Its clock figures count, since the partition's
clock pins and insertion in the views come from the same tree.

The stage's log gives::

   6_cts_unpadded: clk_core slow corner, across the hierarchy insertion 546.4 ps at most, skew 198.2 ps
   Padded the clk_core leaves with 341 buffers
   Padded the branches with 23 buffers at the slow corner
   6_cts_padded: clk_core slow corner, across the hierarchy insertion 554.0 ps at most, skew 70.7 ps
   6_cts: clk_core slow corner, across the hierarchy insertion 560.2 ps at most, skew 76.9 ps
   6_cts: clk_core fast corner, across the hierarchy insertion 349.8 ps at most, skew 47.4 ps
   6_cts: 1437 hold buffers, 104.8 um2, 4.40% of 2380.9 um2 of standard cells

.. list-table:: clk_core across the hierarchy at the tree stage
   :header-rows: 1

   * - Figure
     - Signed-off layouts, final
     - This run, tree stage
   * - Skew at SS, every sink
     - 154.0 ps
     - 76.9 ps
   * - Skew at FF
     - 105.5 ps
     - 47.4 ps
   * - Insertion at SS
     - 558.0 ps
     - 560.2 ps
   * - Top register skew at SS
     - 91.7 ps at the tree stage
     - 59.6 ps
   * - Banks against the top registers' mean at SS
     - 23 to 90 ps early
     - 16.5 ps early to 18.0 ps late
   * - Partition clk_core pins at SS
     - up to 19 ps apart
     - 258.0 to 275.9 ps
   * - Hold buffers, top, after the stage and at global route
     - 5.38% at the final stage
     - 4.40% and 4.89%

Across the hierarchy the tree meets 100 ps at the tree stage with 23 ps to
spare at SS. Its parts exceed the specification's budget table: the top's
registers spread 59.6 ps against 45, and the partitions' pins 17.9 ps against
10. After the banks joined and the stage's repair, the branch means came to
512.5 to 531.1 ps at SS. Global routing ended with no overflow.
