Partition layout on the reviewed RTL
====================================

The partition went through layout again on the RTL after the review cases,
with the leaf padding and RAM aim of ``runs/lane_clock_tree.rst`` and the
shift constraints that give each clock pin its own arrival. Each run used
``make lane-complete`` with 8 threads. The figures are the stage reports'
lines, from the flow at 3cd2349 up to detailed routing and from the commits
named below for the ECO and after.

Stages to detailed routing
--------------------------

.. list-table:: Stage figures, functional mode unless named
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS and FF
     - clk_core skew SS and FF
     - Hold buffers
   * - Synthesis
     - not timed
     - not timed
     - no tree
     - 33,622 cells
   * - Tree, before repair (6_cts_tree)
     - -21.2 ps
     - -27.6 and -26.9 ps
     - 48.2 and 34.8 ps
     - none
   * - Tree, after repair (6_1_cts)
     - +12.0 ps
     - +10.6 and +8.1 ps
     - 48.3 and 34.8 ps
     - 4,277 cells, 5.61%
   * - Shift repair (6_2_shift)
     - shift mode
     - -168.1 and -206.4 ps before, +30.5 and +10.1 ps after
     - as above
     - 53 more
   * - Global route
     - +19.4 ps
     - +11.3 and +10.0 ps
     - 55.5 and 37.0 ps
     - 4,601 cells, 6.01%
   * - Detailed route
     - not timed
     - not timed
     - not timed
     - 0 router violations after 93 minutes

ECO on the routed layout
------------------------

The ECO reads the shift constraints on the extracted routing. Before repair it
read shift hold -213.1 ps at SS and -241.6 ps at FF at ``scan_out[21]``, the
end of a link-domain chain whose last flops are FIFO entries behind clock
gates. The tree stage's shift repair, with ``scan_en`` held at 1, cannot time
those, since OpenSTA passes no edge through a clock gate whose SE pin is held
at 1. Each ECO run below inserted the same 155 hold buffers on 428 nets and
differed only in how it routed them.

.. list-table:: ECO runs
   :header-rows: 1

   * - Flow
     - What it changed
     - Outcome
   * - 3cd2349
     - Rows emptied, changed nets rerouted, at most three runs of the router
     - The router stopped with DRT-1231 on
       ``u_predictor/g_lane[0].s3_product_real[0][40]/SE``, then on
       ``u_rx_fifo/memory_data[12][27]/SE``, both on nets that the repair
       had not touched. The third run kept 890 violations (Metal Spacing 569,
       Short 185, eolKeepOut 121, EOL 11, CutSpcTbl 4), the first of them clock
       nets against the rails, through its last iterations without change. It
       then began to reroute all 38,818 nets and was stopped.
   * - 5c773dc
     - New cells legalized a site clear of their neighbours, rows filled
       before routing
     - DRT-1231 again on the same SE pin in the first run. Stopped.
   * - 50ad79f
     - The 206 scan enable nets routed anew with the changed nets
     - 0 router violations after 56 minutes (2,299, 477, 428, 7, then 0
       violations after each pass). Hold buffers 4,874 cells, 6.34%.

The final database of the last run read functional setup -266.3 ps at SS
(TNS -1,665.6 ps) at ``scan_out[18]`` and its neighbours. The repair had
put 25 hold buffers on each link-domain chain's end, 755.2 ps from the last
flop at SS against the 488.9 ps that the one-period bound leaves the
partition. Its clock figures were clk_core skew 47.0 ps at SS and 27.2 ps at
FF, the slot RAMs 1.2 to 21.2 ps after their registers' mean at SS, and rx_clk
skew 32.3 ps at SS.

Shift output hold from rx_clk
-----------------------------

Shift hold at FF needs about 260 ps at those ends, which buffers give as about
470 ps at SS, so no repair in the partition meets both modes. The shift
constraints counted output hold from the partition's clk_core registers,
which the top's tester does not strobe against. At 2f1980c they count it from
rx_clk's mean arrival, and the top delays the chain ends as its own shift
constraints ask. Timed in a scratch session on the routed database before the ECO,
at FF with the new constraints, the worst shift hold was +1.2 ps (a slot RAM's write data)
and the worst at a scan output +193.9 ps.

Rebuild from the shift repair
-----------------------------

The partition was built again from its shift repair on that change, with the
flow at 2f1980c. Its tree stage stands as above.

.. list-table:: Stage figures of the rebuild
   :header-rows: 1

   * - Stage
     - Figures
   * - Shift repair (6_2_shift)
     - shift hold -27.9 ps at SS and -16.4 ps at FF before, 3 hold buffers,
       +30.5 and +10.1 ps after (53 buffers on the earlier constraints)
   * - Global route
     - setup +15.7 ps at SS, hold +11.3 and +10.0 ps, clk_core skew 55.6 ps
       at SS, hold buffers 4,573 cells, 5.97%, no overflow
   * - Detailed route
     - 0 router violations after 87 minutes
   * - ECO, before repair
     - shift hold -0.3 ps at SS and -12.0 ps at FF, 30 hold buffers on 195
       nets

The ECO's reroute of the changed nets and the scan enable nets stopped with
DRT-1231 twice more, at ``u_tracker/u_deadlines/open_age_a[5]/D`` and at
``u_csi_rx/slot_word3[1]/D``, both untouched by the repair, and was stopped.
Of seven router runs on this layout that routed only the changed nets, five
stopped so and one kept 890 violations. At d68402a the ECO routes every net
again from its guides, as the routing stage does. The routing stage took 93
and 87 minutes on this layout and ended clean both times.

ECO with a full reroute
-----------------------

The ECO at 8fbc468 repaired shift hold with 30 buffers and input hold with
one round, unrouted the 195 changed nets, filled the rows, and then routed all
38,817 signal nets from their guides. The router ended with 0 violations
after 20 passes and 76 minutes on 8 threads (10,858, 1,675, 1,054, 79, then
45 to 37 for nine passes, then 12, 1, 8, 1 and 0). No DRT-1231 stop occurred.

.. list-table:: Final stage of the rebuild, at ace7a62
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func
     - +37.6 ps at SS, +203.7 ps at FF
   * - Hold, func
     - +13.7 ps at SS, +3.1 ps at FF
   * - Hold buffers
     - 4,673 cells, 340.7 um2, 6.09% of standard-cell area
   * - clk_core registers
     - skew 52.0 ps at SS and 33.9 ps at FF, insertion mean 283.1 ps at SS
   * - Slot RAM clock pins
     - 2.2 ps before to 15.7 ps after the registers' mean at SS, 0.1 to 11.9
       ps after at FF
   * - rx_clk registers
     - skew 29.8 ps at SS and 24.3 ps at FF, insertion mean 204.8 ps at SS

The final stage at 8fbc468 wrote a netlist in which 384 nets of the leaf pads
had the names of their buffers, which insert_buffer gives both. A netlist
cannot hold that, and every reader of the netlist with the extracted
parasitics left those nets without them. That stage therefore read clk_core
skew 46.2 ps at SS, the first sign-off run at 8fbc468 failed its parasitics
check on 380 such nets and its netlist checks at the first of them, and the
partition's timing views gave its clock pins about 4 ps too little
insertion. At ace7a62 the final stage names those nets apart, and the stage
figures above come from it.

``make clock-report MEASURE_LANE_ONLY=1`` on that final database, every sink
counted, read clk_core skew 51.8 ps at SS, 39.8 ps at TT and 33.3 ps at FF,
insertion 319.4 ps at SS, and rx_clk skew 29.5 ps and insertion 229.5 ps at
SS, within 80 and 350 ps at every corner. ``make shift-exceptions`` proved
all 77 pins of the shift hold exceptions on the final netlist.

.. image:: chirp_lane_routed.png
   :width: 600

The picture is the final database of edd4416 below, with its leaf pads
raised, drawn by ``flow/chirp_merger/image.tcl`` and scaled to 1,031 pixels
across.

Leaf pads raised in the ECO
---------------------------

The sign-off at bedcd00 failed clock slew at TT, 77.5 ps against 60, at 15
pins behind ``clk_core_leaf_pad2121`` and ``clk_core_leaf_pad2122``, two
BUFx4 pads of 9 and 12 registers with one register of each about 115 um
from the rest. On the final layout's wires, in a scratch session, the pins
read 104.1 ps at SS and 77.5 ps at TT as built, 69.5 and 57.1 ps with both
pads swapped to BUFx8, and 64.2 and 54.6 ps with BUFx8 in SLVT. An SLVT
BUFx4 had read 92.8 ps at SS.

At 9816e0f the ECO raises each BUFx4 leaf pad whose clock pins pass 65 ps
at SS to BUFx8, the top's rule. Its first run raised none: the routed
database still gave the pad nets their buffers' names, so the extraction
that the ECO reads had no parasitics for them, and the ECO read 24.8 ps at
those pins. At edd4416 the extraction and the ECO name those 384 nets apart
first, and the ECO raised both pads.

.. list-table:: ECO and final stage at edd4416
   :header-rows: 1

   * - Item
     - Figure
   * - ECO, before repair
     - shift hold -1.8 ps at SS and +3.0 ps at FF, on the pad nets'
       extracted wires
   * - Repair
     - 2 leaf pads raised to BUFx8, 2 reset pins delayed for removal, 12
       inputs delayed for hold, 128 nets changed
   * - Routing
     - all 38,847 signal nets routed again, 0 router violations
   * - Setup, func
     - +26.3 ps at SS, +203.1 ps at FF
   * - Hold, func
     - +20.0 ps at SS, +2.6 ps at FF
   * - Hold buffers
     - 4,636 cells, 338.0 um2, 6.05% of standard-cell area
   * - clk_core registers
     - skew 52.3 ps at SS and 34.2 ps at FF, insertion mean 283.0 ps at SS
   * - rx_clk registers
     - skew 30.0 ps at SS and 24.2 ps at FF, insertion mean 204.6 ps at SS

The partition's whole sign-off on this layout, ``signoff run
signoff/chirp_lane.toml --record -j 3`` at 3526d21, ends SIGNOFF PASS with
27 checks passed. A first run at edd4416 failed only its clocks check,
because the pending list still held the clock slew row with nothing failing
under it, and was stopped once that row was dropped.

.. list-table:: Sign-off at 3526d21
   :header-rows: 1

   * - Item
     - Before, bedcd00
     - After, 3526d21
   * - Verdict
     - SIGNOFF OPEN, clock slew at TT pending
     - SIGNOFF PASS, 27 checks passed
   * - Clock slew at TT
     - 77.5 ps at 15 pins
     - 56.8 ps at worst, at ``u_tracker/u_sender/send_slot[0]``
   * - Setup at SS
     - +37.6 ps
     - +26.3 ps
   * - Hold at FF, both modes
     - +3.1 ps
     - +2.6 ps
   * - Removal in shift mode
     - +28.8 ps
     - +37.3 ps at FF, +65.3 ps at SS
   * - Signal slew
     - within 0.32 ns
     - 0.266 ns at worst
   * - Static drop
     - 0.21% VDD, 0.19% VSS
     - 0.21% VDD, 0.19% VSS, an estimate
   * - Power at TT
     - 28.14 mW
     - 28.14 mW, an estimate
   * - Mutants caught
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20

``make clock-report MEASURE_LANE_ONLY=1`` on this layout reads clk_core skew
51.4 ps at SS, 40.1 ps at TT and 33.7 ps at FF over all 4,039 sinks,
insertion 319.2 ps at SS, and rx_clk skew 29.6 ps and insertion 229.3 ps at
SS. ``make shift-exceptions`` proves all 77 pins. Both ran at 3526d21.
