Top clock trunk and routing
===========================

The top went through its clock trunk and routing twice on the partition's
views, with the flow committed at bb8f308. Neither pass reached a final
database or a sign-off run in this session.

The clk_core trunk pads the top's branches to the insertion that the
partition's Liberty view gives for its clk_core pin, and hangs the sixteen
banks on early branches. At the tree stage of the second pass the banks'
clock pins arrived 42 to 62 ps before the mean of the top's registers at SS.

.. list-table:: Stage figures (functional mode)
   :header-rows: 1

   * - Pass and stage
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers
     - Overflow or DRC
   * - First pass (partition views before its ECO), detailed route
     - +33.1 ps
     - -40.7 ps
     - 530 cells, 1.68%
     - 0 router and 0 antenna violations, 56 minutes
   * - Second pass, clock trees
     - +26.7 ps
     - +2.6 ps
     - 707 cells, 2.23%
     - not routed
   * - Second pass, global route
     - +16.4 ps
     - +0.7 ps
     - 798 cells, 2.51%
     - 0 overflow

.. list-table:: clk_core at the top's own registers, second pass, tree stage
   :header-rows: 1

   * - Corner
     - Insertion mean
     - Range
     - Skew
   * - SS
     - 481.2 ps
     - 424.2 to 533.0 ps
     - 108.8 ps
   * - FF
     - 296.1 ps
     - 263.4 to 330.5 ps
     - 67.1 ps

The partitions' clk_core pins are reached at about 275 ps at SS, and the
partition adds about 250 ps inside, so its registers see the edge near 525 ps
against the top's mean of 481 ps. The top's own skew is already over the
100 ps that the specification allows across the hierarchy, so the flat
measurement (``make clock-report``) is expected to fail until the trunk is
rebalanced. The first pass's hold misses after detailed routing were left for
the routed ECO stage, which pads the clk_core branches on the extracted layout
and repairs hold. Its result was not kept.
