Partition grid with M2 rails and M5 straps at 2.7 um
====================================================

The partition's whole run at 1a70295 failed static drop (1.31% VDD, 1.23% VSS
against its 0.5% share) and DRC (48 V1.S.3), and the top's run found its
VSS drop (2.55%) and its 70 V1.S.3 faults inside the partitions too.

Diagnosis
---------

The drop map of the partition's run (``ir/VDD.voltage.csv``) peaks at
9.16 mV on the M1 rail at y = 42.12 um from x = 71.50 to 73.2 um, in the
channel between the third and fourth slot RAMs. That row starts at the third
RAM's halo (x = 71.50 um), but the nearest VDD M5 strap, at x = 70.90 um,
lies inside the halo, so the next one at 76.30 um feeds 4.8 um of M1 rail
from one side. An 18 nm M1 rail has about 70 ohm/um. The logic field away
from the RAMs dropped 2 to 3.4 mV, close to the 3.5 mV limit on its own.

::

    ir drop/VDD 1.309 % (at most 0.5), 9.16 mV at u_tracker/u_arbiter/_1480_ (71.82, 42.12)
    ir drop/VSS 1.2349 % (at most 0.5), 8.64 mV at hold2890 (85.779, 41.85)

Each V1.S.3 marker pairs a cut of the grid's single-cut M1-to-M5 stack under
a VSS M5 strap with a signal V1 on the next M2 track, whose M2 ends at the
cut (3 nm apart in x, 27 nm in y, against 30 nm corner to corner). The top,
whose M1 and M2 rails are joined by continuous via rows, shows none of its
own.

Change
------

``flow/chirp_lane/pdn.tcl`` adds M2 rails joined to the M1 rails along their
length, which takes the rails to about 40% of their resistance, and sets the
M5 straps at 2.7 um, half the M6 pitch, so that no row lies more than 2.7 um
from a strap (35432ba). The M6 straps and pins are unchanged, so the top
joins the partition as before.

Result
------

The partition was run again from its grid stage with everything else as at
1a70295. Placement and the clock trees came out identical. Global routing
has no overflow, with M2 at 41.3% (38.6% before) and M5 at 4.0% (3.3%).

.. list-table:: Stage figures, functional mode
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Router violations
   * - global route, old grid
     - +10.7 ps
     - +10.0 ps
     - not routed
   * - global route, new grid
     - +21.3 ps
     - +9.5 ps
     - not routed
   * - detailed route, old grid, shift mode before the ECO
     - over +3.4 ns
     - -6.5 ps
     - 0
   * - detailed route, new grid, shift mode before the ECO
     - over +3.4 ns
     - -6.8 ps
     - 0

The routed ECO stopped in its second router iteration on DRT-1231 at
u_tracker/announce_out_frame[8]/D, a pin that it had not touched. The retry
that the top's ECO already had now serves both levels (15a7b23). With it
the ECO finished, with 20 hold buffers added, but the router ended its 64
iterations with 441 violations: 406 spacing faults (341 of them to the
rails), 23 shorts on M2 and 12 end-of-line and cut faults, on 200 nets led
by the clock nets that the retry took up. Sign-off holds nets with a
non-default rule to the LEF's spacing, and its routing check passed, so the
faults were the clock tree's double-spacing rule, and the flow keeps the
rule on the partition's rerouted nets so that it rebuilds this layout.

.. list-table:: Final layout, flow at 35432ba
   :header-rows: 1

   * - Figure
     - Old grid (324dd2c)
     - New grid
   * - Static drop VDD, sign-off
     - 1.31% (9.16 mV)
     - 0.18% (1.26 mV, at slot RAM 3's pin)
   * - Static drop VSS, sign-off
     - 1.23% (8.64 mV)
     - 0.20% (1.39 mV)
   * - V1.S.3 faults in the sampled windows
     - 48
     - 0
   * - Router violations, sign-off's check
     - 0
     - 0
   * - Setup WNS SS, flow's final report
     - +13.5 ps at sign-off
     - +20.9 ps
   * - Hold WNS FF, flow's final report
     - +8.2 ps at sign-off
     - +5.7 ps
   * - Hold buffers, flow report
     - 3,591, 4.71%
     - 3,580, 4.70%

The drop and DRC figures come from ``signoff run signoff/chirp_lane.toml
--only ir,drc,routing`` on the new layout, which failed only on the pending
rows that these checks no longer needed.

Whole run
---------

``signoff run signoff/chirp_lane.toml --record --out build/signoff/lane_full``
at 3758b42 on this layout ends SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable.

.. list-table:: Sign-off figures of the partition
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func SS
     - +20.9 ps
   * - Hold WNS, func SS, TT, FF
     - +19.8, +12.6, +5.7 ps
   * - Hold WNS, shift SS, TT, FF
     - +4.4, +6.0, +5.1 ps
   * - Static drop
     - 0.20% (1.39 mV), limit 0.5%
   * - DRC and router violations
     - 0 and 0
   * - Power
     - 27.40 mW
   * - Coverage, lines and branches
     - 99.83% and 99.06%
   * - Mutants caught, all and control
     - 93.3% and 80.0%

The project's own measurements on the same layout (``make clock-report
MEASURE_LANE_ONLY=1``, ``scripts/hold_buffers.py``, ``scripts/slvt_share.py``)
give rx_clk 33.4 ps of skew and 226.3 ps of insertion at SS, hold buffers
5.35% of the cell area at every corner and 13.4% SLVT cells, all within
their targets. clk_core inside the partition spreads over 103.3 ps at SS
(91.0 ps on the old grid), the slot RAMs' early pins included. The top has
not been built on this partition.
