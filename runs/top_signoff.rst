Top routed ECO and first whole sign-off run on the final partition
===================================================================

The top was built from synthesis to GDS on the final partition's views
(partition at 324dd2c) with the flow at 2cd6638, and the whole sign-off ran on
it at 1a70295 (``signoff run signoff/chirp_merger.toml --record --out
build/signoff/top_full``). The verdict is SIGNOFF FAIL. Every miss stands in
``signoff/pending`` with its cause.

The routed picture of this layout gave way to that of the next build
(``runs/top_final_partition.rst``), whose floorplan is the same.

Routed ECO
----------

The ECO stage padded the clk_core branches with 9 buffers, ran
``repair_design``, setup and hold repair, and delayed the inputs whose hold
slack was under 25 ps, then routed 270 nets again. Its detailed routing took
three attempts. The first two stopped on DRT-1231 (a pin without an access
point) and the third ran all 64 iterations with 359 violations left.

::

    [INFO DRT-0199]   Number of violations = 359.
    Viol/Layer          M1     M2     M3     M4
    Metal Spacing      148    201      1      0
    Short                0      6      0      0
    eolKeepOut           0      0      0      3
    7_eco: setup WNS -18.2 ps, TNS -162.4 ps at the slow corner
    7_eco: hold WNS 1.2 ps at the fast corner, 7.9 ps at the slow corner
    7_eco: wall time 120.8 min

111 of the 141 signal nets in those violations carry the clock tree's
non-default rule, and most of the rest are the clock nets of the padding
buffers. With double spacing they found no room between fixed neighbours
next to the rails. Sign-off holds such nets to the LEF's spacing, and its
routing check passed. The router's report went to a file named
``$report_file`` in the project's root, because ``tee`` ran the command in a
scope where the variable was not set.

Setup fell from +37.5 ps before the ECO to -18.2 ps after it. The worst path
starts at m_axis_tready, which the input hold repair delayed by two buffers
while repair_timing added two hold buffers on the same path.

.. list-table:: Flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers
     - Router violations
   * - detailed route
     - +37.5 ps
     - -25.3 ps
     - 664, 2.11%
     - 0
   * - routed ECO
     - -18.2 ps
     - +1.2 ps
     - 727, 2.30%
     - 359, all spacing
   * - final (SPEF per corner)
     - -30.9 ps
     - +1.2 ps
     - 727, 2.30%
     - 359

Whole sign-off run
------------------

.. list-table:: Checks that failed
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ir
     - VSS 2.55% (17.9 mV), VDD under 2%
     - the worst node lies inside u_lane0, at the partition's own hot spot
   * - drc
     - 70 V1.S.3
     - all inside the partitions, at their VSS M5 strap
   * - slack, setup
     - -21.4 ps func SS
     - m_axis_tready, the ECO's input buffers
   * - slack, shift
     - hold -71.4 ps, removal -73.2 ps, output hold -51.5 ps
     - the top's ECO repairs no shift-mode hold or removal
   * - clocks
     - slew 73.4 ps at TT against 60 ps, 9 pins
     - one leaf net of the bank slices, not yet found
   * - electrical
     - 5 slews over 0.32 ns at SS
     - left after the ECO's repair_design
   * - crossings
     - 2 items
     - the cfg_clk chain now ends on request_data[10], not reg_ack
   * - levels
     - the partition's report says FAIL
     - that report predates the removal of a stale pending row

Every other check passed, routing and LVS included. Power is 197.6 mW, of
which the banks and partitions take 191.9 mW. Setup at TT and FF and
functional hold at every corner pass (+5.3 ps hold at TT, +1.2 ps at FF).
``signoff run --only crossings --out build/signoff/top_crossings``, run on
the same layout after the ``[[crossing]]`` entry for the scan outputs was
widened to every register of the register port, passes.

The partition's whole run at the same commit
--------------------------------------------

``signoff run signoff/chirp_lane.toml --record --out
build/signoff/lane_1a70295``, on the partition that the top holds (its layout
from 324dd2c), ends SIGNOFF OPEN. Only ir (1.31% VDD, 1.23% VSS against 0.5%)
and drc (48 V1.S.3) fail, both on pending rows. Setup is +13.5 ps at SS, hold
+8.2 ps in the functional mode and +6.5 ps in shift mode, and power 27.34 mW
on the shortened bench. Both levels therefore have a GDS and a whole run at
1a70295.

Own measurements on the same layouts
------------------------------------

.. list-table:: ``make clock-report``, clk_core across the hierarchy
   :header-rows: 1

   * - Corner
     - Skew
     - Insertion
   * - SS
     - 178.8 ps (limit 100)
     - 555.6 ps (limit 600)
   * - TT
     - 139.3 ps
     - 430.4 ps
   * - FF
     - 124.7 ps
     - 365.3 ps

The earliest sink is a bank RAM's clock pin (376.8 ps at SS), which the plan
puts about 40 ps early, and each partition spreads its own sinks over 91 ps
at SS. rx_clk meets its targets in every partition (22.4 ps skew and 156.2 ps
insertion at TT).

.. list-table:: ``make flat-timing``, both netlists with their SPEF
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS func
     - -244.6 ps
     - -9.8 ps
   * - TT func
     - -64.0 ps
     - +2.8 ps
   * - FF func
     - +46.7 ps
     - 0.0 ps
   * - SS, TT, FF shift
     - over +5.5 ns
     - -226.7, -187.2, -173.8 ps

The functional setup misses are all paths from the top's scan_in ports to
the partitions' scan inputs, under the top's set_max_delay with
-ignore_clock_latency. Flat, that bound ends at the flop's SI pin and drops
the partition's own rx_clk insertion of about 205 ps, which its Liberty view
counts. The functional hold miss lies at u_announce_relay.held_frame[61],
18 ps worse than sign-off's figure from the views. The shift hold misses lie
at the partitions' synchronizer first stages, where clk_core reaches the
partition's pin about 275 ps after rx_clk does, and at the top's cfg_clk
reset synchronizer (removal, -121.5 ps flat against sign-off's -73.2 ps).

.. list-table:: ``make hold-buffers`` and ``make slvt-share``
   :header-rows: 1

   * - Level
     - Hold buffers, share of cell area
     - SLVT share of cells
   * - chirp_lane
     - 5.37% (4,092 cells), limit 8%
     - 13.4%, limit 25%
   * - chirp_merger
     - 2.30% (727 cells), limit 10%
     - 5.1%, limit 25%

Both pass at every corner.

Changes that follow
-------------------

The routed ECO now fills the rows before it routes, takes the non-default
rule off the nets it routes again, passes the router's report path into the
command, and leaves alone any input with under 40 ps of setup slack. These
changes have not run on the top. Shift-mode hold and removal repair at the
top, the partition's grid (which carries both the top's VSS drop and its
V1.S.3 faults) and the clk_core spread are the next top pass's work.
