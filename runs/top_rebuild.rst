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
violations after its first pass and was stopped. At 1220aaf the shift-mode
ECO routes every net again from its guides, as the partition's ECO does
since its own DRT-1231 stops. That run was started on this layout and its
result was not judged in this record.
