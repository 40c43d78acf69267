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

``make merger-complete`` builds both levels to GDS and writes the hand-off
set into ``build/chirp_merger/handoff``.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Content
   * - ``chirp_merger.gds``
     - The layout, with the four partitions' layouts merged in
   * - ``chirp_merger.lef``
     - The abstract, with obstructions over the L on every layer and the
       supply pins on M8 and M9
   * - ``chirp_merger_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS, TT and FF, each written in a session of its own
       corner from the functional constraints
   * - ``chirp_merger.v``
     - The final netlist, the partitions as ``chirp_lane`` instances
   * - ``chirp_merger_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The extracted parasitics of the top. ASAP7 has one extraction rule
       set, so the three files hold the same extraction.
   * - ``chirp_merger_func.sdc``, ``chirp_merger_shift.sdc``
     - The constraints of both modes, in ps and fF
   * - ``chirp_merger_bumps.toml``
     - The bumps' feed points on M9 for each supply

The partition's own views (``build/chirp_lane/views``) are needed only if you
time the block flat with the partitions' netlists.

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
on VDD and 1.51% on VSS, and a partition 0.18% and 0.20%. Each RAM is taken
at 2.0 mW, since the kit's RAM views give no power. The block draws 198.0 mW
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
latest register 558.0 ps after the pin at SS, and the timing views carry the
block's own insertion in their arcs, so you balance your tree to the views.
The four rx_clk trees stay inside the partitions.

Every reset is active low, asserts asynchronously and releases through the
block's own synchronizers, so you can drive it from any clock. Hold
``rst_core_n`` and ``rst_cfg_n`` low for at least 30 ns and each ``rst_rx_n``
for at least 19.2 ns, with the clocks running. The Jamesonite-Merger
specification, section Clocks and resets, says what each reset clears.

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

The block's setup slack is +44.6 ps at SS and its hold slack +6.3 ps at FF
in both modes, in its sign-off with the partitions as views.

Test
----

The block has 116 scan chains on ``scan_in[115:0]`` and ``scan_out[115:0]``
of at most 254 flops each. The partitions' 96 chains take the first 96
ports. Set ``test_mode`` to 1 for test, and ``scan_en`` to 1 to shift. In
shift mode every clock pin carries the same tester clock at 100 MHz, and each
reset pin drives its domain directly. The kit's scan flop has only an
inverted output, so each chain inverts at every flop, and your patterns must
allow for the parity of each chain's length.

With one tester clock on every pin, clk_core reaches each partition about
240 ps after its rx_clk. A capture pulse then races the link side's write
pointer into the first stages of its synchronizers into clk_core, 20 flops
in all. Mask those flops in capture patterns. The run record "clk_core and
flat timing across the hierarchy" lists them.

Open items
----------

* clk_core skew across the hierarchy is 154.0 ps at SS against the
  specification's 100 ps.
* Flat timing misses setup at SS by 39.3 ps on ``scan_in[94]`` in functional
  mode, a path that carries data only in shift mode.
* Timing at the RAMs' pins rests on a typical-only view derated by 10% at
  every corner, so those figures are estimates.
