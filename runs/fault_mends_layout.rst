Both levels laid out again on the frame mends
=============================================

The RTL changed in the partition's tracker and the package: the default
timeout is 2,717 cycles, a link that has had no Frame Start since a core reset
takes the lane's open or pending frame at its first Line Start, and a pending
frame relayed with ``enable`` low takes no window position and no count. The
constraints and the flow changed with it. The partition's shift constraints
let its reset ports arrive 40 ps before its register mean, the top pads no
partition's clk_core branch past an offset limit from its rx_clk, and the
top's ECO keeps 22 ps of hold behind the partitions' outputs and 45 ps at its
outputs in shift mode. The make files key the top's partition views, ECO and
GDS by the partition's stage keys.

``make signoff SIGNOFF_ARGS="-j 4"`` ran from a clean clone of 38a01a2 into an
empty build folder. The partition and the top went side by side as the make
file plans, the top on the partition's tree database up to its routing and
on the routed partition's views from its ECO on.

First make run, 38a01a2
-----------------------

.. list-table:: Partition stages
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 33,784 cells, 5,719 flops, 24 scan chains of 239 or 240 flops
   * - Tree stage
     - 3,698 hold buffers (4.89%). In the shift session three reset pins
       took a removal buffer each, one round
   * - Global route
     - setup +11.8 ps at SS, hold +10.0 ps at FF, no overflow
   * - Detailed route
     - 0 violations after 67 minutes on 8 threads
   * - ECO
     - 88 hold buffers and two rounds of removal buffers, full reroute in
       44 minutes to 0 violations, 3,883 hold buffers (5.12%)
   * - Slew stage
     - no net over the limit
   * - Final
     - setup +25.9 ps at SS, hold -1.4 ps at FF in the flow's session

The partition's sign-off run failed ``slack`` and ``crossings``:

* recovery at SS, -0.3 ps, from ``rst_core_n`` to the core synchronizer's
  second stage. The path runs through five hold buffers at the port and three
  removal buffers, two of them from the ECO's functional removal repair.
* hold at FF, -1.4 ps, at ``u_tracker/u_sender/predict_next_ok``'s scan input,
  whose capture leaf the ECO had padded with a BUFx8 for clock slew before
  the layout was routed again. The flow's own session read the same -1.4 ps.
* four link-domain chain ends at ``scan_out`` that the crossings entry did
  not name, since the scan stage picks them anew for each layout.

The make run stopped the top after its ECO. Its functional ECO read setup
+2.2 ps at SS on the routed layout and padded one buffer into each
partition's branch, which left clk_core at the partitions' pins 238.8 to
243.1 ps after their rx_clk at SS.

Mends, fb24bed
--------------

A stage after the partition's slew stage swaps cells to their SLVT twins of
the same footprint on the extracted layout, so that no cell or wire moves:
cells on paths under 2 ps of setup slack, recovery from the reset ports under
15 ps, and the capture leaf of each hold miss under 2 ps, or the buffer ahead
of it. Each swap is kept only where the worst setup and hold stay at their
margins or where they stood. On the first run's layout it swapped four
buffers on the recovery path, which raised the stage's worst setup from
+1.8 to +19.2 ps, and the capture leaf's pad and the buffer ahead of it,
which raised hold at the fast corner from -1.4 to +1.9 ps. The crossings
entry names the new chain ends.

Second make run, fb24bed
------------------------

The same make command on the same build folder redid the partition from its
new stage and the top from its ECO, since the partition's views changed.

.. list-table:: Partition, second make run
   :header-rows: 1

   * - Stage
     - Figures
   * - Swap stage
     - six cells to SLVT, as on the first run's layout above
   * - Final
     - setup +25.9 ps at SS, hold +1.9 ps at FF in the flow's session

Its sign-off run at fb24bed passed with 29 checks, ``slack`` among them
with recovery +17.9 ps at SS and hold +1.9 ps at FF.

.. list-table:: Top stages, from the first make run to its routing and the second from its ECO
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 11,325 cells, 3,486 flops, 20 scan chains of 48 to 181 flops
   * - Tree stage
     - clk_core's partitions' pins 222.7 to 235.1 ps after their rx_clk on the
       placement estimate at SS, under the 255 ps limit of the stage, so every
       branch was padded to the latest. 1,495 hold buffers (4.30%)
   * - Global route
     - setup -17.7 ps at SS in the flow's session, no overflow
   * - Detailed route
     - 0 violations, 46 minutes on 7 threads beside the partition's routing
   * - ECO
     - setup +2.2 ps at SS on the routed layout; one pad into each partition's
       branch, which left the partitions' pins 238.8 to 243.1 ps after their
       rx_clk at SS; 1,008 hold buffers in functional mode and 334 behind the
       partitions' outputs, 66 in shift mode and five rounds at the scan
       outputs
   * - Slew stage
     - 16 nets within a quarter of the slew limit buffered, 32 nets changed,
       all 20,299 signal nets routed again
   * - Swap stage
     - 50 cells swapped
   * - Final
     - setup -36.9 ps at SS in the flow's session, at m_axis_tready's clock
       gate enable, which sign-off, counting the port from another reference
       register, reads +4.5 ps. 2,677 hold buffers (7.32%)

The top's sign-off run on that layout, from a clone at b9598c1, whose changes
after fb24bed are the bench's and the documents', passed with 29 checks, and
the project's clock report passed on that layout, with clk_core at the partitions' pins
239.2 to 254.2 ps after their rx_clk at SS. Flat timing missed shift hold at
``scan_out[18]`` by 8.7 ps at FF and 5.1 ps at TT, behind u_lane0's
link-domain chain end ``u_csi_rx/link_data[33]``, where the top's shift ECO
had read 45 ps of slack through the partition's view. That view gives each
output one, late, clock-to-output, 245 ps at FF from rx_clk for that pin,
where the flat path takes about 152 ps. Every other flat check passed.

Top swap stage, d6b4e1e
-----------------------

The top's swap stage now slows the top's buffers behind each partition's
link-domain chain end to RVT, keeping 100 ps of setup slack under the scan
outputs' one-period bound. ``make merger-complete`` on a copy of the build
folder redid the top from that stage: 28 scan outputs, 59 cells more, 109 in
all, and no other change. Flat timing then passed at SS, TT and FF in both
modes, with shift hold +6.8 ps at FF at its worst.

Sign-off and the project's checks, d6b4e1e
------------------------------------------

Both sign-off runs ran with ``--record`` from a clone at d6b4e1e on that
layout, the partition's beside the top's. The project's own checks ran by
their make targets on the same layouts.

.. list-table:: Results on the layouts of d6b4e1e
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/chirp_lane.toml --record -j 4``
     - SIGNOFF PASS, 28 checks: setup +25.9 ps and recovery +17.9 ps at SS, hold +1.9 ps at FF in both modes, removal +33.1 ps at FF, clock slew 50.6 ps at TT, drop 0.22% VDD and 0.26% VSS, 27.7 mW, mutants 27 of 30 and 19 of 20
   * - ``signoff run signoff/chirp_merger.toml --record -j 7``
     - SIGNOFF PASS, 29 checks with ``levels``: setup +4.5 ps at SS, hold +5.7 ps at FF in both modes, removal +49.7 ps, signal slew 0.258 ns, clock slew 52.1 ps at TT, drop 1.62% VDD and 1.40% VSS, 200.1 mW, mutants 30 of 30 and 18 of 20
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes: func setup +4.5 ps at SS, func
       hold +2.7 ps at FF, shift hold +6.8 ps at FF and +16.0 ps at TT
   * - ``make clock-report``
     - PASS: clk_core at the partitions' pins 239.2 to 254.2 ps after rx_clk
       at SS and 143.5 to 178.2 ps at FF, insertion 560.6 ps and skew 70.7 ps
       at SS
   * - ``make scan-shift``
     - PASS: 24 chains of 234 to 240 flops in the partition, 116 of 48 to 240
       at the top
   * - ``make hold-buffers``
     - PASS: 5.12% (3,883 cells) in the partition, 8.58% (3,140 cells) at the
       top
   * - ``make slvt-share``
     - PASS: 11.7% in the partition, 4.9% at the top
   * - ``make shift-exceptions``
     - PASS: 77 pins proved
   * - ``make handoff handoff-check``
     - PASS: 122 comparisons, every one within 0.05 ps
