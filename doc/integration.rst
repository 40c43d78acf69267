Integrating the chirp merger
============================

You receive the chirp merger as one hard block for ASAP7. It takes the four
CSI-2 links from the radar transceivers' PHYs on its west edge, sends the
radar cube to the Doppler engine as a 256-bit AXI4-Stream on its south edge,
and takes its configuration through a register port on the north edge of its
west leg. Its outline is an L. The northeast corner of its bounding box is
left free for the SoC's lockstep safety controller.

Hand-off set
------------

``make handoff`` builds both levels to GDS and writes the hand-off set of each
level into ``build/handoff/chirp_merger`` and ``build/handoff/chirp_lane``.
``make handoff-check`` then reads the top's set into a fresh OpenROAD session
with the kit and nothing else from the project, and times it against the
flow's final database at SS, TT and FF in both modes. It fails if a setup or
hold WNS, a path group's worst slack or a port's slack differs by 1 ps or
more.

.. list-table:: Hand-off files of each level
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - The layout. The top's has the four partitions' layouts merged in.
   * - ``LEVEL.lef``
     - The abstract. The top's has obstructions over the L on every layer
       and the supply pins on M8 and M9.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS, TT and FF, each written in a session of its own
       corner from the functional constraints
   * - ``LEVEL.v``
     - The final netlist. The top's holds the partitions as ``chirp_lane``
       instances.
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The extracted parasitics. ASAP7 has one extraction rule set, so the
       three files hold the same extraction.
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - The constraints of both modes at each corner, in ps and fF. They
       stand alone: the port budgets that the project's constraints count
       from the registers' mean clock arrival carry that arrival as a number,
       with a comment that names where it came from. The mean arrival moves
       by about 200 ps from SS to FF, so each corner has its own file.
   * - ``chirp_merger_bumps.toml``
     - The bumps' feed points on M9 for each supply

The partition's set is needed only if you time the block flat with the
partitions' netlists.

The kit ships no layout for fakeram_256x64, so the 32 RAM instances (16 cube
banks at the top and four slot RAMs in each partition) are empty cells in the
GDS. You must merge the RAMs' layouts before you stream out the chip.

Outline and pins
----------------

The bounding box is 503.28 by 315.36 um. The block owns the L, and the
northeast 168.48 by 157.68 um from the inner corner at (334.80, 157.68) is
yours. The block routes on M1 to M7 and keeps no wire or via in that corner
on any layer.

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West, from y = 8.6 to 304.0 um
     - M4
     - ``rx_clk``, ``rst_rx_n``, ``rx_data`` and ``rx_valid`` of links 0 to 3,
       link 0 southmost, each facing its PHY
   * - South, x = 323 um
     - M5
     - ``clk_core`` and ``rst_core_n``
   * - South, from x = 339 to 393 um
     - M5
     - The AXI4-Stream master (``m_axis_*``)
   * - South, from x = 205 to 321 um
     - M5
     - ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
   * - North edge of the west leg, from x = 243 to 331 um
     - M5
     - ``cfg_clk``, ``rst_cfg_n`` and the register port (``reg_*``)

Power
-----

The block runs from one supply pair, VDD and VSS. Its grid ends in an M8 and
M9 mesh of 1.8 um straps at a 10 um pitch. Each rail needs a 16 um bump every
50 um in both directions, over a crossing of its own M8 and M9 straps, with
the VSS bumps midway between the VDD bumps. ``chirp_merger_bumps.toml``
gives the three feed points of each bump on its M9 strap.

The static drop allowed on each rail is 2.5% of the supply, of which the top
takes 2.0% and each partition 0.5%. Fed from those bumps, the top drops 1.62%
on VDD and 1.40% on VSS, and a partition 0.22% and 0.26%. Each RAM is taken
at 2.0 mW, since the kit's RAM views give no power. The block draws 200.1 mW
at TT on the bench's workload. The drop and the power are estimates for that
reason.

Clocks and resets
-----------------

.. list-table:: Clocks at the block's pins
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
   * - ``clk_core``
     - 1.125 GHz
     - The SoC PLL
   * - ``rx_clk0`` to ``rx_clk3``
     - 156.25 MHz
     - Each link's PHY, forwarded with its data
   * - ``cfg_clk``
     - 100 MHz
     - The control fabric

The three kinds of clock are asynchronous to each other. clk_core reaches its
latest register 560.6 ps after the pin at SS in the signed-off layout, and
the timing views carry the block's own insertion in their arcs, so you
balance your tree to the views. The four rx_clk trees stay inside the
partitions.

Inside the block, the top's tree delivers clk_core to each partition's pin
100 to 255 ps after that partition's rx_clk, at every corner, and the
partition's shift constraints assume so (clk_core at 300 ps, rx_clk at 20 ps
in ``chirp_lane_shift``). ``make clock-report`` holds the top to this. You
need it only if you time the block flat or rebuild the top.

Every reset is active low and may assert asynchronously. The block's own
synchronizers bring it into each domain, so you can drive it from any clock.
Hold ``rst_core_n`` and ``rst_cfg_n`` low for at least 30 ns and each
``rst_rx_n`` for at least 19.2 ns, with the clocks running. Where a reset
reaches another domain it takes two or three cycles of that domain's clock to
assert and three to release there. An rx_clk may stop while its link sends
nothing. Hold that link's rst_rx_n for its minimum length with the clock
running before the link sends again. The Jamesonite-Merger specification, section Clocks and resets, says
what each reset clears.

Port budgets
------------

.. list-table:: Budgets that the block is signed off with
   :header-rows: 1

   * - Ports
     - Budget
   * - ``rx_data`` and ``rx_valid`` of each link
     - Arrive 2.3 ns at most and 0.25 ns at least after their ``rx_clk``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - 400 ps of clk_core left to the Doppler engine
   * - ``m_axis_tready``
     - Arrives 450 ps after clk_core at most
   * - Register port
     - 5 ns of cfg_clk in and out

The block's setup slack is +4.5 ps at SS and its hold slack +5.7 ps at FF
in both modes, in its sign-off with the partitions as views.

Test
----

The block has 116 scan chains on ``scan_in[115:0]`` and ``scan_out[115:0]``
of 48 to 240 flops each, those of the partitions 234 to 240. The partitions' 96 chains take the first 96
ports. Set ``test_mode`` to 1 for test, and ``scan_en`` to 1 to shift. In
shift mode every clock pin carries the same tester clock at 100 MHz, and each
reset pin drives its domain directly. The kit's scan flop has only an
inverted output, so each chain inverts at every flop, and your patterns must
allow for the parity of each chain's length.

With one tester clock on every pin, clk_core reaches each partition up to
255 ps after its rx_clk. A capture cycle is not timed, and a flop that takes
its D input from the other clock can catch the launching edge. Pulse the
clocks of one domain per capture, or mask the flops that capture across
domains: in each partition, the FIFO's read register and the first stages of
both pointer synchronizers. Shift is timed, and those D pins have no hold
check in it because the flops take SI while ``scan_en`` is 1
(``make shift-exceptions`` proves it on the final netlist).

A partition's link-domain chains leave its ``scan_out`` pins about 280 ps
before its clk_core registers take their edge. The partition holds those
outputs only against rx_clk's arrival, and the top delays them to its ports
against the tester. If you join the partitions' chains in a chip of your
own, delay the link-domain chains' ends there, since the partition's
functional bound on those pins leaves no room for the delay inside it.

Timing the block flat
---------------------

``make flat-timing`` links the top's and the partitions' final netlists,
reads each partition's parasitics at each of its instances, and times the
block at SS, TT and FF in both modes with the top's constraints. It lists every
endpoint that misses in ``build/measure/flat_timing``. It fails where the
parasitics miss any net that has a driver and a load, as the clock report,
the hold scripts and the hand-off check do, since such a net times as an
ideal wire. Use it, or the same
set-up, if you time the block inside the chip, since the partitions' views
alone cannot show a path that crosses a partition's edge at both ends.

The partitions' views set no slew limit at their input pins, so the top's
constraints set the kit's 320 ps design-wide in both modes. Keep such a
limit in your own constraints. A partition's view also gives each output one
clock-to-output, the latest, so flat timing reads hold at the top's registers
fed straight from a partition worse than the views do, by up to about 15 ps.
The top's ECO keeps 22 ps of hold there. At a link-domain scan chain's end the
true path is about 90 ps shorter at FF than the view's, and the top's
buffers behind those ``scan_out`` ports are RVT. On the signed-off layouts
flat timing meets setup and hold at SS, TT and FF in both modes, with hold
+2.7 ps at FF in functional mode and +6.8 ps at FF in shift mode.

What was not checked
--------------------

* Capture patterns and fault coverage. The project shifts a pattern through
  every chain (``make scan-shift``) but generates no test patterns.
* The RAMs' own timing, power and layout. Every figure at a RAM's pins rests
  on a typical-only view derated by 10% at every corner, and each RAM is
  taken at 2.0 mW, so those figures are estimates.
* Signal integrity, electromigration and dynamic drop.

Open items
----------

* Timing at the RAMs' pins rests on a typical-only view derated by 10% at
  every corner, so those figures are estimates.
* The layouts handed over are of the RTL of d6b4e1e, without the tracker's
  early frame and its placing of a link with no Frame Start since a core
  reset. In them, a link whose first Frame Start after a core reset is lost
  loses that frame's first chirp, which is rebuilt, when it leads the Frame
  Start that the top relays by more than its own Frame Start leads its first
  Line Start. When such a link sent nothing in the first frame after the
  reset, it loses its whole second frame, which is rebuilt. When every link
  loses the first Frame Start after a core reset, that frame is left out of
  the cube. The RTL mends these, and the next layout takes the mends.
