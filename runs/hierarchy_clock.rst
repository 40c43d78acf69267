clk_core and flat timing across the hierarchy
=============================================

Both levels are signed off, but two of the project's own measurements still
fail on the final layouts (top flow at d4accc6, partition from 35432ba).
This record breaks each miss down, so that you can see what a fix has to
move. Nothing in the layouts changed for it.

clk_core skew
-------------

``make clock-report`` lists every clk_core sink with its latency
(``build/measure/clock_report/CORNER_clk_core_sinks.txt``) and notes the
range of each level. The target is 100 ps of skew across the hierarchy.

.. list-table:: clk_core latency at SS by level and kind of sink
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest
     - Latest
   * - Top registers
     - 3,417
     - 438.3 ps
     - 530.7 ps
   * - Top banks
     - 16
     - 404.1 ps
     - 470.8 ps
   * - Partition registers, four partitions
     - 16,024
     - 477.1 ps
     - 558.0 ps
   * - Partition slot RAMs, four partitions
     - 16
     - 436.2 ps
     - 487.2 ps

Skew is 154.0 ps at SS, 123.1 ps at TT and 105.5 ps at FF. Insertion is
558.0 ps at SS, inside the 600 ps target. Four things add up to the miss.

* The top's registers alone spread over 92 ps. The west leg's logic stays
  within 483 to 525 ps, but the bank field (x from 300 to 500 um) holds
  registers from 438 to 531 ps, with whole 50 um areas near 470 ps beside
  others near 500 ps. The widest groups are the readout's 1,024 staging
  registers, behind their 16 clock gates (456 to 531 ps), and the bank writers'
  write data (464 to 507 ps). The top's tree report reads 89.7 ps of
  register skew at the tree stage already, so routing adds little.
* The banks hang 23 to 90 ps ahead of the mean of the top's registers at
  SS. The flow aims them 40 ps ahead at FF, and the distance grows at SS.
* Each partition spreads its own registers over 62 ps, and its slot RAMs sit
  31 to 62 ps ahead of its mean at SS. The latest registers are the stream
  and write-back words of ``u_tracker/u_sender``, up to 20 ps later than
  any other group.
* The top's branches reach the four partitions' clk_core pins up to 19 ps
  apart at SS.

Three trials of the tree stages, on the placed databases of the final
layouts, show what moves the skew. Each stopped before timing repair and
went no further.

Partition, slot RAMs later
   The slot RAMs were aimed 15 ps ahead of their registers at FF instead of
   40. At SS they then landed between 20.8 ps ahead of and 19.5 ps behind
   the mean, all inside the registers' spread, which stayed at 46.5 ps. The
   tree builder's ``-balance_levels`` changed nothing, and sink clusters of
   at most 16 sinks within 30 um raised the registers' spread to 83.2 ps.

Top, leaves padded
   After the branch padding, every leaf net whose registers' mean arrival at
   SS lay more than 15 ps before the latest leaf's got a BUFx4 in front of
   its registers, in rounds until none did. Three rounds placed 431 buffers.
   The top's register skew at the tree stage fell from 91.7 to 43.3 ps at
   SS and from 62.6 to 35.4 ps at FF, with the mean insertion at 525.5 ps.
   The banks were aimed 15 ps ahead as well. Padding a leaf's driver
   instead of its registers delayed the leaves below a padded clock gate
   twice, and the skew rose to 105.9 ps.

Partition, leaves padded
   The same padding in the partition, with the slot RAMs aimed 15 ps
   ahead, placed 285 buffers. Its register skew stayed at 47.2 ps at SS and
   fell from 33.6 to 27.7 ps at FF, so the partition's spread lies mostly
   inside its leaves. With the top balanced to the partition's old views,
   its pins then arrived too late, and the clock report read 119.2 ps
   across the hierarchy at SS.

``scripts/clock_report.py`` with the first two trials' databases (``--lane-odb``,
``--top-odb``) reads clk_core skew across the hierarchy of 106.3 ps at SS,
112.1 ps at TT and 116.1 ps at FF. The same measure on the tree-stage
databases of the final layouts reads 154.0, 145.5 and 139.7 ps. It
estimates clock wires at the platform's resistance, higher than the
extraction's, so only the difference between the two counts. In it the
partitions' pins still arrive up to 38 ps apart, and each partition's
registers spread over 64 ps.

To meet the target, the top pads its early leaves as in the trial, the
banks and slot RAMs sit close to their registers at SS, the branches bring
the four partitions' pins to one arrival on the partition's new views, and
each partition's leaves are made tighter inside. Each of these changes a level's layout, so both
levels go through layout and sign-off again.

Flat timing
-----------

``make flat-timing`` lists every endpoint that misses in
``build/measure/flat_timing/CORNER_MODE_missed.txt``.

.. list-table:: Flat timing misses
   :header-rows: 1

   * - Mode and check
     - Corner
     - Worst
     - Endpoints
   * - Functional setup
     - SS
     - -39.3 ps
     - One, a FIFO entry's scan input in u_lane3
   * - Shift hold
     - SS
     - -220.2 ps
     - 20 write-pointer synchronizer first stages, five in each partition
   * - Shift hold
     - TT
     - -185.8 ps
     - The same 20, and u_lane3's rx reset synchronizer into clk_core (-8.8 ps)
   * - Shift hold
     - FF
     - -165.4 ps
     - The same 20, and the rx reset synchronizers into clk_core of u_lane1 to u_lane3 (-14.9 ps)

Functional setup
   The one path runs from ``scan_in[94]`` into a link-domain FIFO entry's
   scan input in ``u_lane3``. The top bounds the scan inputs into the link
   domains to one core period, and the port's budget counts from the mean
   clock arrival. Inside the partition a single BUFx4 drives the scan net
   across the partition, 407.8 ps with its wire. The path carries data only in shift
   mode, where the period is 10 ns.

Shift hold
   In shift mode one tester clock drives every clock port, and at the top
   clk_core reaches a partition about 240 ps after its rx_clk. The write
   pointer's Gray bits, launched on rx_clk, then race into the first stages
   of their synchronizers on clk_core. The partition's shift constraints
   give both of its clock pins one clock, so the partition alone meets this
   hold. At TT and FF the release of rst_rx_n into the clk_core reset
   synchronizer ``u_reset_rx_core`` of some partitions misses removal by up
   to 14.9 ps as well. In shift
   mode a scan flop captures its scan input, so the Gray pointers'
   D pins carry nothing into the chains, but a capture pulse on that one
   clock would take an unknown value there and a test pattern has to mask
   those first stages.

A fix for the Gray pointers is a hold exception through the first stages'
D pins in the partition's shift constraints, with that reason. The
partition's shift-mode repair reads those constraints, so it rebuilds the
partition from its clock tree stage, and the top after it.
