Partition clock trees, routing and first sign-off
==================================================

The partition went from placement through its clock trees, routing and GDS
twice. The figures here are the second pass's. It used the clock tree and
routing stages as committed at c8d4813, but ran before the shift-mode ECO
stage was added, so its final database came straight from detailed routing.

.. image:: chirp_lane_routed.png
   :width: 700

The picture shows the routed partition after the shift-mode ECO, with the four
slot RAMs along the south edge and the link pins on the west edge.

Clock trees
-----------

Clock wires are estimated on M5 and the trees use BUFx12-class buffers. The
slot RAMs' clock pins are taken off the tree before it is built and hung on
earlier taps afterwards, as the specification's clock plan asks.

.. list-table:: Clock trees after routing (8_final, SS and FF)
   :header-rows: 1

   * - Clock
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
     - Limit
   * - clk_core, 4,006 registers
     - 247.4 ps
     - 56.5 ps
     - 148.9 ps
     - 42.9 ps
     - near 200 ps in the partition, 600 and 100 ps flat
   * - rx_clk, 1,779 registers
     - 201.9 ps
     - 27.7 ps
     - 120.9 ps
     - 18.3 ps
     - 350 and 80 ps

At the tree stage the RAM clock pins arrived 57 ps (slots 0 and 1) and 29 ps
(slots 2 and 3) before the mean of the registers at SS. The partition's
clk_core insertion came out about 50 ps above the plan's 200 ps. The top pads
its branches to the figure that the partition's Liberty view gives, so the
difference is absorbed there.

Routing
-------

.. list-table:: Stage figures (functional mode)
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers
     - Overflow or DRC
   * - 6_cts
     - +79.0 ps
     - +4.4 ps
     - 3,463 cells, 4.56%
     - not routed
   * - 7_1_global_route
     - +51.5 ps
     - +10.0 ps
     - 3,577 cells, 4.71%
     - 0 overflow, 21.6% of resources used
   * - 8_final
     - +113.5 ps
     - +6.1 ps
     - 3,577 cells, 4.71%
     - 0 router violations, 0 antenna violations

Detailed routing took 65 minutes on 8 threads, with 10,201 violations after
the first pass and none after the last.

First sign-off run
------------------

``signoff run signoff/chirp_lane.toml`` on the second pass gave FAIL. These
lines carry the findings.

.. code-block:: text

   equiv fail  outputs: 1 of 230 outputs differ from the synthesised netlist: frm_pending_out
   structure fail  loop: 1 combinational loops (place457); drivers: 25 nets with drivers that can fight:
               frm_pending_out, scan_out[0], scan_out[10] ...
   gatesim fail  final/test=workload,seed=1: frame 0 not finished: 0 of 16 chirps left
   drc fail  rule/V1.S.3: 48 of 'Min. corner-to-corner spacing between two V1 instances'
   slack fail  removal/shift/SS: -0.0146 ns, rst_core_n to u_reset_core/first_stage/RESETN
               hold/shift/SS: -0.0030 ns, scan_in[3] to u_rx_fifo/read_kind[0]/SI

Lock, design, bench, coverage, mutants, size, placement, macros, grid, routing,
LVS, corners, parasitics, clocks, electrical, sdc, constrained and exceptions
passed. Antenna had nothing to judge.

The netlist faults have one cause. After scan stitching, the tie nets that the
RTL gives ``scan_out`` and a buffered net of ``frm_pending_out`` kept their
ports' names without being the ports' nets. ``write_verilog`` then joins each
to its port, which gives every ``scan_out`` bit a second driver and makes a
loop through the ``frm_pending_out`` buffer. The bench on the final netlist,
power and IR drop fail from that. The fix renames those nets before the final
database is written (``flow/common/port_nets.tcl``).

The shift-mode misses are a few ps at the scan inputs, the FIFO's Gray
pointers and the core reset into its synchronizers, which the tree stage's
estimates did not show. A hold ECO on the extracted routing repairs them in
shift mode and reroutes only the changed nets (``flow/chirp_lane/eco.tcl``).

The V1.S.3 faults are V1 cuts within 30 nm corner to corner, all at the same
few x positions beside the slot RAMs. They are open.

Shift-mode ECO
--------------

The ECO stage read the extracted routing, repaired hold and removal in shift
mode with a 10 ps margin and rerouted the changed nets. It inserted 698 hold
buffers, and its detailed routing went from 825 violations to none. After it
the partition's own scripts read these figures from the final netlist and its
parasitics.

.. list-table:: After the ECO (scripts/hold_buffers.py, scripts/clock_report.py --lane-only)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - Hold buffers inserted, share of cell area
     - 6.06%
     - 6.06%
     - 6.06%
     - 8%
   * - Hold buffers that the corner needs
     - 0.28%
     - 0.82%
     - 1.31%
     -
   * - rx_clk skew
     - 29.6 ps
     - 22.0 ps
     - 18.8 ps
     - 80 ps
   * - rx_clk insertion
     - 221.5 ps
     - 165.2 ps
     - 133.6 ps
     - 350 ps
   * - clk_core skew and insertion, RAM pins included
     - 90.9 and 284.6 ps
     - 71.5 and 217.2 ps
     - 60.3 and 178.4 ps
     - judged flat only

Sign-off after the ECO
----------------------

``signoff run signoff/chirp_lane.toml --out build/signoff/lane_full`` on the
final database (flow and RTL as at c8d4813) gave FAIL on four checks, all
listed in ``signoff/pending``. Every other check passed or had nothing to
judge, gatesim, equiv, rtl, structure, crossings and power among them.

.. code-block:: text

   ir fail     drop/VDD: 1.3066 % (at most 0.5), 9.15 mV at u_tracker/u_arbiter/_1480_ (71.82, 42.12)
               drop/VSS: 1.2353 % (at most 0.5), 8.65 mV at hold2890 (85.779, 41.85)
   drc fail    rule/V1.S.3: 49 of 'Min. corner-to-corner spacing between two V1 instances'
   slack fail  hold/shift/SS: -0.004784 ns, scan_in[3] to u_rx_fifo/read_kind[0]/SI
               hold/shift/FF: -0.006787 ns, u_rx_fifo/memory_data[10][62]/QN to u_rx_fifo/read_data[62]/D;
               49 of 11904 endpoints miss
   record      runs/signoff.csv has no row for chirp_lane

.. list-table:: Sign-off figures of the partition
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +13.7 / +203.8 / +261.7 ps
   * - Hold slack, func, SS / TT / FF
     - +10.0 / +12.7 / +6.2 ps
   * - Hold slack, shift, SS / TT / FF
     - -4.8 / -1.5 / -6.8 ps
   * - Placed cells, cell area, utilization
     - 38,690, 5,592.2 um2, 61.6%
   * - Power on the workload (RAMs at 2.0 mW each)
     - 27.3 mW
   * - Static drop, VDD / VSS
     - 1.31% / 1.24%
   * - DRC faults in the kit's deck
     - 49 (V1.S.3)

Sign-off times setup 100 ps tighter than the flow's own report (+113.5 ps),
since it extracts the layout itself and applies 5% OCV. The drop is more than
twice the partition's share. The grid has no strap layer between the M1 rails
and the M5 straps, so finer M5 straps or a second rail layer are the next
step; neither was tried. The shift-mode misses remain after the ECO, whose
10 ps margin was measured on the flow's own extraction, not on sign-off's.
