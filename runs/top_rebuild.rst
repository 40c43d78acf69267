Top rebuild on the partition's rebuilt views
============================================

The top was built again from synthesis on the partition's views from its
rebuilt layout (final stage at ace7a62), with the flow at dbca096 on 12
threads. An earlier run, started at 8fbc468 on the partition's views from
before the pads' nets were named apart, was stopped in detailed routing when
those views changed by about 4 ps at the clock pins. A run at 3ab14df was
stopped in detailed routing to name the top's own pad nets apart before
routing.

Changes in this build
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The leaf pads' nets are named apart from their buffers before routing
       and in the final stage
     - insert_buffer gives a pad and its net one name. The netlist then holds
       both under one name, and the routed parasitics did not reach the 384
       pad nets of the partition, where the clock report read 46 ps of skew
       for 52 ps.
   * - The functional ECO raises to BUFx8 each BUFx4 leaf pad whose clock
       pins' slew passes 65 ps at SS
     - At global routing 34 pads of about 30 registers read up to 84 ps at SS,
       over the 60 ps that sign-off allows at TT. BUFx8 brought every clock pin
       under 59 ps at SS in a scratch session.
   * - The functional ECO swaps each clock gate with under 20 ps of enable setup
       slack to ICGx1_ASAP7_75t_SL
     - m_axis_tready's path into a read staging gate missed setup by 29.6 ps at
       global routing of the first run, with the gate's clock 262 ps ahead of the
       mean arrival. The SLVT gate met by 23.7 ps in a scratch session.

Stage figures
-------------

.. list-table:: Stage figures, dbca096
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree stage
     - setup +18.5 ps at SS, hold +3.6 and +2.8 ps, clk_core across the
       hierarchy 83.0 ps at SS and 51.2 ps at FF, insertion 569.1 ps, hold
       buffers 1,671 cells, 5.07%
   * - Global route
     - setup +14.6 ps at SS, hold +3.0 and -0.4 ps, clk_core across the
       hierarchy 96.9 ps at SS and 55.4 ps at FF, insertion 589.3 ps, hold
       buffers 1,970 cells, 5.92%, no overflow
   * - Detailed route
     - 0 router violations after 54 minutes on 12 threads
   * - Routed, extracted
     - setup +31.4 ps at SS, hold -15.2 ps over both corners, clk_core
       across the hierarchy 130.5 ps at SS and 101.7 ps at FF, the branches
       66.5 ps apart at SS (u_lane3 latest at 542.0 ps, the top's logic at
       475.5 ps)
   * - Functional ECO
     - 30 leaf pads raised to BUFx8, no clock gate under 20 ps of enable
       slack, setup +12.7 ps and hold +10.0 ps before extraction, 2,371 nets
       changed
   * - Shift-mode ECO
     - shift hold -76.5 ps before, +8.0 ps after repair before extraction,
       2,767 nets to route again

The extracted routed layout put the branches much further apart than global
routing's estimate did, which gave the top's own registers and banks 55 to
65 ps more insertion than the partitions' pins. The functional ECO pads the
branches to their latest mean. Whether the final layout meets 100 ps across
the hierarchy was not measured.

The shift-mode ECO's router, on the 2,767 changed nets, stopped with DRT-1231
at ``g_link[0].u_bank_writer.tag_chirp[54]$_DFFE_PP_/SE`` after two passes
(3,446 and 557 violations), and again at
``u_merge_readout.staging[499]$_DFFE_PP_/SI`` after two passes (3,992 and
1,088). Neither pin belongs to a repaired cell. The third run read 4,539
violations after its first pass and was stopped.

ECO with every net routed again
-------------------------------

At 1220aaf the shift-mode ECO routes every net again from its guides, as the
partition's ECO does. Run from the routed database, the functional ECO again
raised 30 pads and swapped no gate. The router ended with 0 violations after
seven passes (4,839, 600, 274, 42, 1, 1, 0), with no DRT-1231 stop. The
reroute moved the wires that the hold repair had been timed on, and hold at
FF fell back to -12.3 ps after extraction.

.. list-table:: Final top at 1220aaf
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Setup, func
     - +27.6 ps at SS
     - final stage
   * - Hold, func
     - +19.1 ps at SS, -12.3 ps at FF on one register's net into four cube
       RAMs' ``wd_in[44]`` (an estimate, the RAM view is typical only)
     - final stage
   * - Hold buffers
     - 3,394 cells, 9.75% of standard-cell area, where FF alone needs 3.89%
     - ``make hold-buffers``
   * - clk_core across the hierarchy
     - skew 90.7 ps at SS, 77.0 ps at TT, 70.2 ps at FF, within 100 ps.
       Insertion 617.5 ps at SS at ``u_cube_ram7.u_ram/clk``, over 600 ps,
       470.7 ps at TT and 385.6 ps at FF
     - ``make clock-report``
   * - Parts of the skew budget at SS
     - top registers 34.8 ps before and 35.1 ps after their mean (budget
       22.5), partition registers 21.5 before and 30.5 after (22.5), pins
       spread 13.2 ps (10), partitions' mean 12.0 ps before the top's (10),
       four cube RAMs up to 17.8 ps after the top's registers
     - ``make clock-report``
   * - Partial sign-off, ``--only slack,clocks,parasitics,electrical``
     - clocks and parasitics pass. Setup -4.0 ps at SS from m_axis_tready to
       ``u_axi_slice.m_axis_tuser[0]`` (3 endpoints), hold -12.3 ps at FF as
       above, slew 0.3204 ns at ``place3524/Y`` against 0.32
     - ``signoff run`` into build/signoff/top_timing
   * - SLVT share
     - 12.4% in the partition, 4.2% at the top
     - ``make slvt-share``
   * - Flat timing
     - func setup -84.0 ps at SS at ``u_lane3/u_rx_fifo/memory_data[3][5]``'s
       scan input, func hold -12.3 ps at FF as above, met at TT. The shift
       mode fails to apply the partition's shift hold exceptions flat, since
       they name the FIFO's pins without the partition's instance, and reads
       -300.7 ps at SS
     - ``make flat-timing``

.. image:: chirp_merger_routed.png
   :width: 600

The picture shows the top rebuilt on the partition's raised-pad views, at
the end of this record, drawn by ``flow/chirp_merger/image.tcl``. The whole
sign-off of the top of 1220aaf, and the hand-off check, were not run.

Threshold-voltage ECO and sign-off
----------------------------------

At 5172c79 a new stage between the routed ECO and the final stage
(``flow/chirp_merger/eco_swap.tcl``) mends the last misses by swapping cells
to another threshold voltage of the same footprint, so that no cell moves
and no wire changes. At a930d6b it also swaps the two leaf buffers ahead of
the latest cube RAMs. On the routed layout of 1220aaf it made 38 swaps.

.. list-table:: Swaps at a930d6b
   :header-rows: 1

   * - Rule
     - Cells
     - Effect
   * - Clock buffers of cube RAMs more than 25 ps after the registers' mean
       at SS, to SLVT
     - 6 RAM buffers and 2 leaf buffers
     - ``u_cube_ram7.u_ram/clk`` from 54.7 to 36.2 ps after the mean
   * - Hold paths under 5 ps at FF, to RVT where setup keeps 40 ps
     - the register and the buffer ahead of four cube RAMs' ``wd_in[44]``
     - hold at FF from -12.3 to +6.2 ps
   * - Setup paths under 40 ps at SS, to SLVT where hold keeps 8 ps
     - 27 cells on the paths from ``m_axis_tready`` and ``scan_in[115]``
     - setup at SS from +27.6 to +36.6 ps in the flow's session
   * - Slew misses, to SLVT
     - ``place3524``
     - no slew miss left

The timer's worst-slack tally went stale over the swaps and their reverts,
reading -730.1 ps at SS where a fresh session read +36.6 ps, so the stage
times the block afresh before each judgement and its report.

.. list-table:: Final top at a930d6b
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Sign-off verdict
     - SIGNOFF OPEN, 27 checks passed, open only ``levels``: the partition
       that this top was built on, the layout of ace7a62, is itself OPEN
       on its clock slew at TT
     - ``signoff run signoff/chirp_merger.toml --record -j 4`` at a930d6b
   * - Setup and hold, sign-off
     - setup +4.56 ps and hold +6.23 ps at worst over the corners and modes
     - same run
   * - Static drop, sign-off
     - VDD 1.62%, VSS 1.92% against 2.0%, an estimate with each RAM at
       2.0 mW
     - same run
   * - Power at TT, sign-off
     - 201.3 mW, an estimate with each RAM at 2.0 mW
     - same run
   * - Clock slew, sign-off
     - 45.9 ps at worst
     - same run
   * - DRC, LVS and routing
     - clean, on 327 of the die's 1,632 DRC windows
     - same run
   * - Mutants
     - 96.7% of all and 85.0% of control mutants caught
     - same run
   * - clk_core across the hierarchy
     - skew 71.9 ps at SS, 65.0 ps at TT, 63.5 ps at FF. Insertion 598.7 ps
       at SS at ``u_cube_ram7.u_ram/clk``, within 600 ps by 1.3 ps. clk_core
       at ``u_lane2``'s pin 261.0 ps after rx_clk at SS, over the 255 ps that
       the partition's shift constraints allow
     - ``make clock-report`` at 05922ab
   * - Flat timing
     - func setup -84.5 ps at SS at ``u_lane3/u_rx_fifo/memory_data[3][5]``'s
       scan input, func hold -4.1 ps at FF at
       ``g_link[0].u_lane_slice.skid_data[37]``, shift hold -1.5 ps at FF at
       ``u_lane3/u_reset_rx_core/second_stage``'s reset pin. Shift mode at
       SS now passes (+26.1 ps), with the partition's pin exceptions applied
       at each instance
     - ``make flat-timing`` at 05922ab

The first sign-off run of the swapped layout, ``--only
slack,clocks,parasitics,electrical`` at 5172c79 with 37 swaps, passed all
four checks with setup +5.0 ps and hold +6.2 ps.

The flat misses have three causes, each mended in the flow for the next
build of the top. 92 partition input pins read up to 753 ps of slew at SS,
since the partition's views set no limit there, and the scan input's wire
into ``u_lane3`` took 248 ps: both top modes now set the kit's 320 ps limit
design-wide (008d1d6). Hold at top registers fed straight from a partition
output reads 11.6 ps worse flat than through the views, against the 8 ps
that the ECO allowed for: the ECO now buffers those pins to 14 ps
(5145e59, 70 buffers on this layout in a scratch session). The reset pin's
removal in shift mode is not yet addressed.

Top rebuilt on the partition's raised-pad views
-----------------------------------------------

The partition's views from edd4416 differ from those of ace7a62 in their
timing arcs, with the same LEF, so the top was built again on them from
synthesis with the flow of 5145e59: both top modes limit slew to 320 ps
design-wide (008d1d6), and the ECO keeps 14 ps of hold at the data pins fed
straight from a partition output (5145e59). The stages ran on 12 threads
from 01:28 to 04:06, the ECO's full reroute 43 minutes of that.

.. list-table:: Stages of the rebuilt top
   :header-rows: 1

   * - Stage
     - Figures
   * - Global routing
     - setup +7.5 ps at SS, hold -10.0 ps at FF, no overflow, clk_core
       across the hierarchy 103.8 ps at SS (estimate)
   * - Routed, before the ECO
     - setup +22.5 ps at SS, hold -28.1 ps at FF, branches 48.2 ps apart
   * - Functional ECO
     - 30 leaf pads raised to BUFx8, 64 data pins behind partition outputs
       buffered in two rounds, 2,156 nets changed
   * - Shift-mode ECO
     - shift hold -73.2 ps before, +8.0 ps after repair, all nets routed
       again with 0 router violations
   * - Threshold-voltage ECO
     - 9 swaps (RAM 6 and 7's clock buffers, three hold registers to RVT,
       four setup cells to SLVT), hold at FF from -3.4 to +4.1 ps
   * - Final
     - setup +34.4 ps at SS, hold +4.1 ps at FF, 2,908 hold buffers, 8.36% of
       standard-cell area

``make clock-report`` and ``make flat-timing`` at 9b54ab2 on this top with
the partition of edd4416:

.. list-table:: Across the hierarchy, before and after
   :header-rows: 1

   * - Item
     - Top of a930d6b on the partition of ace7a62
     - Top rebuilt on the partition of edd4416
   * - clk_core skew, SS / TT / FF
     - 71.9 / 65.0 / 63.5 ps
     - 71.4 / 58.4 / 55.1 ps
   * - clk_core insertion, SS
     - 598.7 ps
     - 561.8 ps
   * - clk_core after rx_clk at the partitions' pins, SS
     - up to 261.0 ps at u_lane2, over 255
     - 221.3 to 232.1 ps
   * - Partitions' pins spread, SS
     - 13.2 ps (budget 10)
     - 10.9 ps (budget 10)
   * - Cube RAMs against the top's registers, SS
     - 2 of 16 outside, up to 5.0 ps after
     - all 16 inside
   * - Flat func setup, SS
     - -84.5 ps (a scan input's wire into u_lane3)
     - +18.2 ps
   * - Flat func hold, SS / TT / FF
     - +2.6 / +1.0 / -4.1 ps
     - -5.6 / -1.5 / +0.1 ps
   * - Flat shift hold, SS / TT / FF
     - +26.1 / +13.6 / -1.5 ps
     - +27.6 / +14.4 / +2.3 ps

Flat functional hold now misses at eight registers of ``u_announce_relay``
fed straight from ``u_lane3``'s announcement outputs, by up to 5.6 ps at SS
and 1.5 ps at TT. Through the views those paths keep the ECO's 14 ps. Flat,
the partition's launching register arrives early and the relay's register
late, each derated by 5%, which at SS spreads them further than at FF.

The top's whole sign-off, ``signoff run signoff/chirp_merger.toml --record
-j 12`` at 9b54ab2 on this layout, ends SIGNOFF PASS with 28 checks passed,
``levels`` among them on the partition's PASS at 3526d21.

.. list-table:: Top sign-off, before and after
   :header-rows: 1

   * - Item
     - a930d6b, on the partition of ace7a62
     - 9b54ab2, rebuilt on the partition of edd4416
   * - Verdict
     - SIGNOFF OPEN, 27 passed, ``levels`` open
     - SIGNOFF PASS, 28 passed
   * - Setup at SS
     - +4.56 ps
     - +18.2 ps, from ``m_axis_tready`` to a read staging clock gate
   * - Hold
     - +6.23 ps
     - +4.1 ps at FF in both modes, removal +47.5 ps
   * - Static drop, VDD and VSS
     - 1.62% and 1.92%
     - 1.63% and 1.25%, an estimate
   * - Signal slew
     - within 0.32 ns at every driver
     - 0.270 ns at worst, at ``u_lane1/scan_in[9]``
   * - Power at TT
     - 201.3 mW
     - 201.5 mW, an estimate
   * - DRC, LVS and routing
     - clean
     - clean, the deck on 327 of 1,632 windows
   * - Mutants caught
     - 96.7% of all, 85.0% of control
     - 96.7% of all, 85.0% of control
   * - Hold buffers
     - 3,394, 9.75% of cell area
     - 2,908, 8.36% of cell area
