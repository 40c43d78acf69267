Top rebuilt on the signed-off partition
=======================================

The top was built from synthesis to GDS on the signed-off partition's hand-off
views (partition layout from 35432ba), with the flow at aa08d19 up to detailed
routing. The routed ECO ran twice on that routed layout. At f0e8ade its
shift-mode session ran first, and the whole sign-off at f0e8ade missed shift
hold. At ab24931 the functional session runs first, and the whole sign-off
ran again at ab24931 (``signoff run signoff/chirp_merger.toml --record --out
build/signoff/top_full``).

.. image:: chirp_merger_routed.png
   :width: 700

The picture shows the final top (``make merger-final-image``) with the four
partitions along the west edge, the sixteen banks in the short leg, the
safety controller's corner blocked and the power mesh hidden.

What changed in the flow
------------------------

Clock leaves
   The tree builder scales its leaf diameter to the shorter side of each
   clock's sink region, so in the tall west leg its leaves came out up to
   93 um tall. That left nine clock pins over the 60 ps slew limit at TT in
   the first whole run. The clock tree stage now splits every leaf wider than
   40 um at its widest gap and drives the far part from a copy of the leaf
   buffer. It split 19 leaves. The worst estimated TT slew of a register leaf
   fell to 32.7 ps
   at the clock tree stage.

Shift-mode ECO
   The top's ECO had repaired the functional mode only. A session of its own
   now reads the shift constraints, repairs hold to 8 ps between registers,
   removal and port hold to 25 ps, and delays scan outputs. Its constraints
   cannot be read over the functional ones in one session, since the
   functional mode's false hold paths would stay.

ECO order
   At f0e8ade the shift session came first (91 hold buffers, 84 input delay
   buffers, one output and one reset delay buffer). The functional session
   then padded clk_core's logic branch by two more buffers, which moved the
   register port's paths into the core side about 22 ps later and left shift
   hold 14.5 ps short at FF. At ab24931 the functional session pads the
   branches (7 buffers), repairs with a 10% slew margin (4 buffers, 13 hold
   buffers, 72 input delay buffers) and routes globally. The shift session
   then repairs hold on the padded tree (461 hold buffers, 73 input, 10
   output and 4 reset delay buffers) and routes both sets of changes in
   detail, in 67 minutes with no violation left.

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
     - 0, 66 minutes
   * - both ECO sessions, f0e8ade
     - +25.2 ps
     - +5.6 ps
     - 1,484, 4.57%
     - 0, 68 minutes
   * - final, f0e8ade
     - +25.2 ps
     - +2.5 ps
     - 1,484, 4.57%
     - 0
   * - final, ab24931
     - +25.2 ps
     - +2.5 ps
     - 1,588, 4.87%
     - 0, 67 minutes of detailed routing

Whole sign-off run at ab24931
-----------------------------

The verdict is SIGNOFF OPEN, with 27 checks passed and two open on their
pending rows. Setup, hold, removal and output hold pass in both modes at
every corner, and so do routing, DRC, LVS, clocks, crossings, equivalence,
gate simulation, coverage, mutants and the partition's level.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func SS
     - +45.4 ps between registers, +25.2 ps at the scan outputs
   * - Hold, func
     - +20.5 ps SS, +12.4 ps TT, +6.7 ps FF
   * - Hold, shift
     - +20.5 ps SS, +12.4 ps TT, +5.6 ps FF (m_axis_tready)
   * - Removal, shift
     - +54.7 ps at FF
   * - Output hold, shift
     - +20.9 ps at SS, +22.6 ps at FF
   * - Static drop
     - VDD 1.62%, VSS 2.56% (open)
   * - Slew at SS
     - 2 pins over 0.32 ns, worst 0.333 ns (open)
   * - Power
     - 198.0 mW at TT on the workload

Whole sign-off run at f0e8ade
-----------------------------

The verdict is SIGNOFF FAIL, with 23 checks passed. Routing, LVS, DRC,
power, equivalence, gate simulation, coverage, mutants and crossings pass.
drc, clocks and levels failed only on pending rows under which nothing
failed any more, and so did three of the slack items. Those rows were
removed, and ``signoff run --only slack,clocks,electrical,levels,drc --out
build/signoff/top_rows`` ran with the new rows.

.. list-table:: What still misses
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, shift hold at FF
     - -14.5 ps, 57 endpoints
     - the functional session padded clk_core's logic branch by two buffers
       after the shift session had repaired hold to 8 ps
   * - ir, VSS
     - 2.56% (17.9 mV), VDD 1.62%
     - the solver feeds each partition's current in at the middle of its
       whole-width M6 supply pin shapes
   * - electrical, SS slew
     - 2 pins, worst 0.332 ns
     - two drivers of nets into all four partitions

.. list-table:: What was fixed since the first whole run
   :header-rows: 1

   * - Item
     - First run (1a70295)
     - This run
   * - Setup, func SS
     - -21.4 ps
     - +46.7 ps between registers, +25.2 ps at the scan outputs
   * - Removal, shift
     - -73.2 ps
     - +8.8 ps at FF
   * - Output hold, shift
     - -51.5 ps
     - +11.5 ps
   * - Hold, shift
     - -71.4 ps
     - -14.5 ps at FF, +12.0 ps at TT, +20.5 ps at SS
   * - Clock slew at TT
     - 73.4 ps, 9 pins
     - within 60 ps
   * - DRC
     - 70 V1.S.3
     - clean
   * - Signal slew at SS
     - 5 pins, 0.348 ns
     - 2 pins, 0.332 ns

Functional hold is +20.5 ps at SS, +12.4 ps at TT and +5.6 ps at FF, whose
worst path runs from u_lane0's frm_number_out[3] into the frame relay. Power
is 198.0 mW.

The static drop
---------------

The worst VSS node is the solver's own node for u_lane0's VSS pin, at the
partition's centre, and each partition shows the same 17.6 to 17.9 mV. The
solver ties each pin shape of a block to that node at the shape's centre.
The partition's abstract gives each of its 13 VSS straps as one 208 um M6
shape, so a whole partition's 27.4 mW enters at x = 109.755 um, 2.3 um from
the nearest VSS strap of the top and 25 um from the nearest VSS bumps. Every
partition strap has its 38 M6 to M7 vias at the 5.4 um pitch. The same
figure came out on the partition's old grid because the abstract shows only
the M6 pins. Splitting the abstract's supply shapes into pieces at the top's
strap pitch would let the current enter along the straps as the layout
draws it. That changes the partition's views and so takes the top from
synthesis again.

Own measurements on the final layouts
-------------------------------------

The measurements ran on the layout of ab24931. On that of f0e8ade they gave
the same results within 4 ps, with 1,484 hold buffers (4.57%) and flat
func SS setup -37.1 ps.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
     - Command
   * - clk_core across the hierarchy
     - skew 157.6 ps at SS (limit 100), 126.2 ps at TT, 108.2 ps at FF,
       insertion 557.5 ps at SS (limit 600)
     - ``make clock-report``
   * - rx_clk in each partition
     - 34.0 ps skew, 209.5 ps insertion at SS
     - ``make clock-report``
   * - Hold buffers
     - 5.35% partition, 4.87% top (1,588 cells), at every corner
     - ``make hold-buffers``
   * - SLVT share
     - 13.4% partition, 4.8% top
     - ``make slvt-share``
   * - Scan shift
     - PASS, 24 chains in the partition and 116 at the top
     - ``make scan-shift`` on both final databases
   * - Four-state reset
     - PASS on both netlists
     - ``make reset-x-netlist``

The earliest clk_core sink is still u_cube_ram0's clock pin (399.9 ps at SS),
which the plan puts about 40 ps early, and the latest lies in u_lane3.

.. list-table:: ``make flat-timing`` on the final layouts
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - -38.6 ps
     - +9.6 ps
   * - func TT
     - +101.1 ps
     - +8.0 ps
   * - func FF
     - +187.4 ps
     - -1.3 ps
   * - shift SS, TT, FF
     - over +5.5 ns
     - -219.7, -185.3, -165.1 ps

The script now counts the top's port budgets from the top's own registers,
as sign-off does, and gives each of the top's -ignore_clock_latency bounds
into a partition the partition's inner clock insertion, which its Liberty
view counts. The script at f0e8ade read -222.4 ps setup at SS on the layouts
of f0e8ade. The functional setup miss is scan_in[94] into a partition's FIFO,
whose bound grew from 888.9 ps by the partition's 169.7 ps of inner
insertion. The FF hold miss lies at
u_frame_relay.number_seen[11], fed from a partition output, where the
partition's view gives one clock-to-output per corner. The shift hold misses
lie at the partitions' write-pointer synchronizers, whose D pins the
partition's shift constraints time with one clock on both of its clock pins
while at the top clk_core reaches the partition's pin about 240 ps after
rx_clk.
