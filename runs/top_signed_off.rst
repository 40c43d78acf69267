Top signed off on split partition supply pins
=============================================

The top was built again from synthesis to GDS with the flow at d4accc6, on
the signed-off partition's layout (35432ba) with new hand-off views. Its
whole sign-off at beaee0d (``signoff run signoff/chirp_merger.toml --record
--out build/signoff/top_full``) ends **SIGNOFF PASS** with 29 checks passed.
The partition's whole sign-off ran again at f805b86, after the bench change
below, and ends SIGNOFF PASS with 28 checks passed.

.. image:: chirp_merger_routed.png
   :width: 700

The picture shows the final top (``make merger-final-image``) with the four
partitions along the west edge, their split M6 supply pins drawn across
them, the sixteen banks in the short leg, the safety controller's corner
blocked and the power mesh hidden.

What changed
------------

Partition supply pins
   The drop analysis ties each supply pin shape of a block to one node at
   the shape's centre. The partition's abstract gave each of its 13 VDD and
   13 VSS straps as one 208 um M6 shape, so each partition's current entered
   the top's grid 2.3 um from the nearest VSS strap and VSS dropped 2.56%.
   The hand-off views now cut every supply pin shape into 2.7 um pieces,
   2,028 in all. With the partition at x = 5.4 um the cuts fall 0.54 um clear
   of the top's M7 straps, and each partition still receives 507 VDD and 494
   VSS vias from M7, as before. The Liberty views came out byte for byte the
   same.

ECO slew margin
   The resizer decides a net's buffering from its own wire estimate, which on
   two long nets into all four partitions read under the extraction. At a
   10% margin their drivers stayed at 0.333 and 0.327 ns. At 25% the
   functional session resized 27 cells and added 31 buffers, and the two
   drivers now reach 0.262 and 0.249 ns.

ECO hold margin
   Flat timing had read functional hold at FF 1.3 ps short at a register fed
   from a partition output, where the partition's view gives one
   clock-to-output per output. The functional session now repairs hold to
   10 ps (415 hold buffers), and the shift session then needed 91.

Resized cells in the ECO
   The first ECO run on this layout stopped in the shift session's placement
   check, since four upsized cells held FIRM overlapped their neighbours.
   Resized cells are now left free to move, and the functional session
   checks its own placement.

Bench
   Seven runs whose cases are not timed against the 2,250-cycle default send
   chirps 1,950 cycles apart, and several runs use shorter frames. Simulated
   time fell from 639 to 558 us, with the same coverage, mutant survivors and
   FIGURE values at both levels.

.. list-table:: Flow figures, SS setup and FF hold over the stage's own corners
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Hold buffers
     - Router violations
   * - clock tree
     - +20.1 ps
     - +3.8 ps
     -
     -
   * - global route
     - +13.4 ps
     - -1.2 ps
     - 1,114, 3.49%
     - 0 overflow
   * - detailed route
     - +25.2 ps
     - -12.2 ps
     - 1,114, 3.49%
     - 0, 55 minutes
   * - both ECO sessions
     - +25.2 ps
     - +6.3 ps shift, extracted
     - 1,763, 5.38%
     - 0, 58 minutes
   * - final
     - +48.9 ps
     - +2.9 ps
     - 1,763, 5.38%
     - 0

The flow up to detailed routing gave the same figures as the run at
ab24931, since the split pins change neither placement nor routing.

Whole sign-off run at beaee0d
-----------------------------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Figure
   * - Verdict
     - SIGNOFF PASS, 29 checks passed
   * - Setup, func SS
     - +44.6 ps (scan_in[115] into the register port), +55.0 ps at the outputs
   * - Hold, func
     - +23.3 ps SS, +16.2 ps TT, +6.3 ps FF
   * - Hold, shift
     - +23.3 ps SS, +16.2 ps TT, +6.3 ps FF
   * - Removal, shift
     - +54.9 ps at FF
   * - Output hold
     - +45.3 ps func FF, +33.3 ps shift FF
   * - Static drop
     - VDD 1.62%, VSS 1.51%
   * - Slew at SS
     - 0 pins over, worst 0.283 ns
   * - Clock slew at TT
     - 40.3 ps
   * - Power
     - 198.0 mW at TT on the workload
   * - Bench
     - ten runs pass, 44 s in all under the sign-off's load (the note
       over 40 s stays), 36 s in the partition's run
   * - Coverage, mutants
     - 99.74% lines, 98.49% branches, 27 of 30 and 17 of 20 caught

Own measurements on the final layouts
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
     - Command
   * - clk_core across the hierarchy
     - skew 154.0 ps at SS (limit 100), 123.1 ps at TT, 105.5 ps at FF,
       insertion 558.0 ps at SS (limit 600)
     - ``make clock-report``
   * - rx_clk in each partition
     - 34.0 ps skew, 209.5 ps insertion at SS
     - ``make clock-report``
   * - Hold buffers
     - 5.35% partition, 5.38% top (1,763 cells), at every corner
     - ``make hold-buffers``
   * - SLVT share
     - 13.4% partition, 4.8% top
     - ``make slvt-share``
   * - Four-state reset
     - PASS on both netlists
     - ``make reset-x-netlist``
   * - Scan shift
     - PASS, 24 chains in the partition and 116 at the top
     - ``make scan-shift`` on both final databases

.. list-table:: ``make flat-timing`` on the final layouts
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - -39.3 ps
     - +7.2 ps
   * - func TT
     - +98.8 ps
     - +6.0 ps
   * - func FF
     - +185.9 ps
     - +0.4 ps
   * - shift SS, TT, FF
     - over +5.5 ns
     - -220.2, -185.8, -165.4 ps

Flat functional hold at FF now passes, by 0.4 ps. The functional setup miss
is still a scan input into a partition's FIFO (u_lane3's
memory_data[8][18] SI), and the shift hold misses are still the partitions'
write-pointer synchronizers, whose D pins the partition's shift constraints
time with one clock on both of its clock pins while at the top clk_core
reaches the partition about 240 ps after rx_clk. clk_core's skew across the
hierarchy comes from the partition's own tree, which spreads its sinks over
103 ps.
