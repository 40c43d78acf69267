Partition clock tree: leaf padding and RAM aim
==============================================

The signed-off partition spread its clk_core registers over 62 ps at SS, and
its slot RAMs sat 31 to 62 ps ahead of their registers' mean, so clk_core
read 154.0 ps of skew across the hierarchy against 100 ps. The tree stage now
pads early leaves (``pad_leaves`` in flow/common/clock_tree.tcl) and aims the
RAMs 15 ps before their registers' mean at SS instead of 40 ps at FF. This
record gives the tree-stage runs that chose the settings. Each ran
``make lane-cts`` on a placed database, and the figures are the stage
reports' lines (``6_cts_tree`` before repair, ``6_1_cts`` after it).

The partition's tree builder leaves one group of clock-gated registers about
30 ps after the rest. Padding can only delay a leaf, so every other leaf has
to come up to that group.

.. list-table:: clk_core at SS after the tree stage's repair
   :header-rows: 1

   * - Run
     - Target and tolerance
     - Pads
     - Skew
     - Insertion
     - RAMs from the mean
   * - Signed-off layout, 35432ba
     - none, RAMs 40 ps early at FF
     - 0
     - 103.3 ps over all sinks
     - 294.2 ps
     - 31 to 62 ps early
   * - Trial, frozen RTL
     - latest leaf, 15 ps
     - 252
     - 57.6 ps
     - 326.1 ps
     - 0 to 16.5 ps early
   * - Trial, frozen RTL
     - latest leaf, 28 ps
     - 21
     - 40.4 ps
     - 287.4 ps
     - 6.3 early to 19.6 late
   * - New RTL, first placement
     - latest leaf, 28 ps
     - 114
     - 40.3 ps
     - 297.1 ps
     - 13.4 early to 12.6 late
   * - New RTL, final placement
     - latest leaf, 28 ps
     - 382
     - 48.3 ps
     - 330.3 ps
     - 7.5 early to 15.9 late
   * - New RTL, final placement
     - 95th percentile, 15 ps
     - 162
     - 67.5 ps
     - 330.3 ps
     - 21.5 early to 5.1 late

With the latest leaf as the target, a pad of about 30 ps lands a leaf that was
15 to 28 ps early up to 15 ps after the target, and insertion grows with it.
A tolerance of 28 ps keeps every padded leaf at or before the target. The
95th percentile target left the clock-gated group at 330 ps above everything
else, so it was dropped. The final placement's tree (48.3 ps after repair)
read 57.5 ps at global route, where the padded leaves' estimated wires come
out longer. The final layout's clock report gives the figures that count.
