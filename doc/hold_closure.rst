Hold closure
============

This note shows you where hold is met in the chirp merger, which corner
drives the repair, and how the four hold risks of the requirements closed
on the signed-off layouts. It also tells you how to measure the same
figures again on a new layout.

The design
----------

Each of the four ``chirp_lane`` partitions receives one link on its own
``rx_clk`` and hands the link's words to ``clk_core`` through a FIFO. The
top, ``chirp_merger``, writes the words into sixteen cube banks and reads
them out through a staging register to the AXI slice. Every clock has 10 ps
of hold uncertainty, cells and wires are derated by 5% and the RAMs by 10%,
and hold is judged at SS, TT and FF in two modes, functional and scan
shift. In scan shift one tester clock drives every clock port.

The flow repairs hold in several stages. Each stage loads SS and FF
together, so a buffer goes in wherever either corner misses.

.. list-table:: Hold repair in the flow that built the signed-off layouts
   :header-rows: 1

   * - Level
     - Stage
     - Mode
     - Hold margin
   * - chirp_lane
     - Tree stage
     - Functional, ``scan_en`` free
     - 10 ps
   * - chirp_lane
     - Shift session after the tree
     - Shift
     - 10 ps
   * - chirp_lane
     - Global route
     - Functional
     - 10 ps
   * - chirp_lane
     - ECO on the extracted routing
     - Shift
     - 8 ps, 25 ps for removal, 20 ps at the inputs
   * - chirp_merger
     - Tree stage
     - Functional, ``scan_en`` free
     - 5 ps
   * - chirp_merger
     - Global route
     - Functional
     - 5 ps
   * - chirp_merger
     - ECO on the extracted routing
     - Functional
     - 10 ps, 25 ps at the inputs
   * - chirp_merger
     - ECO on the extracted routing
     - Shift
     - 8 ps, 25 ps at the ports and for removal

Where the figures come from
---------------------------

Every figure below was measured on the signed-off layouts, the partition
built by the flow at 35432ba and the top by the flow at d4accc6, each timed
with the constraints of its own commit (they are also those of the sign-off
run at deca5ea). New layouts of both levels are being built with the
checkout's flow and constraints, and these figures will be renewed on them.

.. list-table:: Runs behind this note
   :header-rows: 1

   * - Figures
     - Command
     - Record
   * - Hold buffers and hold slack by level and corner
     - ``make hold-table`` at 3998c30
     - Hold buffers and hold slack by level and corner
   * - The hold risks' paths
     - ``make hold-risks`` at 4b43be6
     - Hold risk paths
   * - The signed-off partition with the checkout's constraints
     - ``scripts/hold_risks.py`` with ``constraints/chirp_lane_func.sdc``
       and ``constraints/chirp_lane_shift.sdc`` at 4b43be6
     - none, figures quoted below

Both commands were run with ``HOLD_LANE_DIR`` and ``HOLD_TOP_DIR`` set to
the signed-off build folders, ``HOLD_LANE_COMMIT=35432ba`` and
``HOLD_TOP_COMMIT=d4accc6``. Hold at FF and setup at SS are read on the same
endpoints, each level with its own constraints and extracted parasitics, and
the top with the partition's Liberty views.

Which corner drives the repair
------------------------------

FF needs nearly every hold buffer. To see this, ``make hold-corners`` runs
each level's tree stage again from its placed database up to its hold
repair, and then repairs hold in one scratch session for each corner with
only that corner's Liberty loaded.

.. list-table:: Hold buffers of the tree stage's repair, by corner loaded
   :header-rows: 1

   * - Corners loaded
     - chirp_lane
     - chirp_merger
   * - SS alone
     - 728 (1.00%)
     - 221 (0.71%)
   * - TT alone
     - 1,859 (2.52%)
     - 457 (1.46%)
   * - FF alone
     - 3,740 (4.93%)
     - 995 (3.13%)
   * - SS and FF, as the stage
     - 3,784 (4.99%)
     - 989 (3.11%)
   * - The stage's own session
     - 3,786 (4.99%)
     - 1,002 (3.15%)
   * - The flow's database after the stage
     - 3,786
     - 1,002

Shares are of the standard-cell area after each repair. The stage's own
session, run again, inserts exactly as many buffers as the flow's database
holds, so the scratch database is the one that the flow repaired. A scratch
session with SS and FF loaded comes within 2 buffers of it in the partition
and 13 at the top. SS alone would need about a fifth of either level's
buffers, and FF alone 99% of them.

On the final layouts the hold buffers stay well inside their budgets. The
count includes the buffers of every later stage, and the flow's own input,
output and removal buffers.

.. list-table:: Hold buffers and worst hold on the final layouts
   :header-rows: 1

   * - Level
     - Hold buffers
     - Share (limit)
     - Worst hold, functional
     - Worst hold, shift
   * - chirp_lane
     - 4,142
     - 5.44% (8%)
     - +5.7 ps
     - +8.2 ps
   * - chirp_merger
     - 1,898
     - 5.79% (10%)
     - +6.3 ps
     - +7.6 ps

The worst hold of each mode is at FF in both levels. At SS the partition
keeps +22.4 ps and the top +23.3 ps. By the estimate of ``make
hold-buffers``, only 1,075 of the partition's buffers and 617 of the top's
are needed at FF on the final layout, and the slack of the rest would cover
their removal.

Link inputs and the link-to-core crossings
------------------------------------------

The PHY changes ``rx_data`` and ``rx_valid`` no sooner than 250 ps after the
``rx_clk`` edge at the pin, which the constraints give as a minimum input
delay of 250 ps. In the partition they land on the 65 link registers
of ``u_csi_rx``. From there the words cross into ``clk_core`` through the
FIFO, whose Gray pointers pass through two-flop synchronizers.

.. list-table:: Link paths, hold at FF and setup at SS
   :header-rows: 1

   * - Paths
     - Mode
     - Hold at FF
     - Setup at SS
     - Hold buffers
   * - Link inputs to the link registers, partition
     - Functional
     - +116.9 ps at ``u_csi_rx/link_data[45]``
     - +3,853.1 ps
     - none
   * - Link inputs to the partitions' pins, top
     - Functional
     - +122.2 ps at ``u_lane1/rx_data[45]``
     - +4,000.0 ps
     - none
   * - ``rx_clk`` registers to ``clk_core`` registers, partition
     - Functional
     - no check
     - +647.6 ps at ``u_rx_fifo/read_data[17]``
     - none
   * - ``rx_clk`` registers to ``clk_core`` registers, partition
     - Shift
     - +8.8 ps at ``u_rx_fifo/g_write_sync[1]`` first stage
     - +9,504.4 ps
     - on all 5 endpoints

The 250 ps minimum input delay closes the link inputs by itself. The
partition's ``rx_clk`` tree reaches the link registers about 132 ps after
the pin at FF, so the data arrive more than 100 ps after the hold window
without a single hold buffer.

In functional mode the constraints remove hold at every crossing into
``clk_core``. The Gray pointers' first synchronizer stages resolve their own
timing, and the read side takes a FIFO entry at least two core cycles after
its write pointer moves. One core period bounds each of these paths, and the
worst keeps 647.6 ps of it at SS.

In shift mode the sign-off constraints time the write pointer's five Gray
bits into their first synchronizer stages on one clock. The capture clock
there arrives up to 56.3 ps after the launch clock at FF, and 15 hold
buffers close it. The worst path carries three of them, 32.4 ps in all.
Flat, however, the top brings ``clk_core`` to each partition about 240 ps
after ``rx_clk``, and the record "clk_core and flat timing across the
hierarchy" (section "Flat timing") reads shift hold at these 20 first stages
short by up to 165.4 ps at FF.

The checkout's shift constraints give the partition's clock pins the top's
arrivals, ``rx_clk`` at 20 ps and ``clk_core`` at 300 ps, and remove hold at
these D pins, which take their scan input while ``scan_en`` is 1.
``make shift-exceptions`` proves that for each pin. Timed with them, the
signed-off partition keeps no shift hold check from ``rx_clk`` into
``clk_core``, and its link inputs keep +313.1 ps in shift at FF. The risk
closes this way on the new layouts, once flat timing confirms it there.

RAM inputs repaired at FF on setup-critical nets
------------------------------------------------

Every RAM input is fed from a register close by, so its hold path is short.
A slot RAM's write-data pin sees both a short path from the write-back
register and a long one from the arbiter, and the partition's worst setup
at SS ends at one of these pins.

.. list-table:: RAM inputs, hold at FF and setup at SS
   :header-rows: 1

   * - RAMs
     - Inputs
     - Hold at FF
     - Setup at SS
     - Inputs with hold buffers
     - Setup at SS on those
   * - Slot RAMs, partition
     - 296
     - +18.3 ps at ``slot_ram[2]`` ``wd_in[17]``
     - +20.9 ps at ``slot_ram[1]`` ``wd_in[34]``
     - 20, through 7 buffers
     - +130.1 ps
   * - Cube banks, top
     - 1,184
     - +8.1 ps at ``u_cube_ram11`` ``ce_in``
     - +347.1 ps at ``u_cube_ram6`` ``addr_in[2]``
     - 62, through 24 buffers
     - +444.6 ps

In the partition the RAMs' clocks closed most of this risk, not hold
buffers. Each slot RAM hangs on a clock buffer of its own, aimed before the
registers that feed it. At FF its clock pin arrives before theirs on nearly
every input path, by 12.7 ps at the median and by up to 49.1 ps, and each
input gains that much hold. The setup-critical net pays for it at SS, where
the path into ``wd_in[34]`` of ``slot_ram[1]`` loses 94.0 ps to the early
RAM clock and keeps 20.9 ps. That pin needs no hold buffer, since it has
+54.2 ps of hold at FF. The 20 inputs that do carry a hold buffer are
write-data bits, one buffer of about 12 ps on each shared write-back net,
and they keep at least 130.1 ps of setup at SS.

At the top the bank clocks arrive 7.8 ps after their registers' at FF at
the median, so the bank inputs need hold buffers more often. They have over
340 ps of setup at SS, so those buffers take no setup that matters. The
worst input, ``ce_in`` of ``u_cube_ram11``, has its bank clock 22.6 ps after
the register's and one buffer of 18.8 ps.

Scan shift across the partition boundary
----------------------------------------

The top's first 96 scan ports reach the partitions' chains directly, and the
chains' ends return to the top's scan outputs. Each path is split at the
partition's pin between the two levels' constraints.

.. list-table:: Scan paths at the partition boundary, hold at FF and setup at SS
   :header-rows: 1

   * - Paths
     - Mode
     - Hold at FF
     - Setup at SS
     - Endpoints with hold buffers
   * - ``scan_in`` ports to the first flops, partition
     - Functional
     - +20.2 ps
     - +111.5 ps
     - 4 of 17
   * - ``scan_in`` ports to the first flops, partition
     - Shift
     - +20.6 ps
     - +5,948.8 ps
     - 3 of 9
   * - Last flops to ``scan_out`` ports, partition
     - Functional
     - +37.6 ps
     - +193.4 ps
     - none
   * - Last flops to ``scan_out`` ports, partition
     - Shift
     - +49.3 ps
     - +5,992.7 ps
     - none
   * - Top's scan ports to the partitions' ``scan_in`` pins
     - Functional
     - +64.0 ps
     - +103.8 ps at ``u_lane3/scan_in[22]``
     - 14 of 68
   * - Top's scan ports to the partitions' ``scan_in`` pins
     - Shift
     - +29.4 ps at ``u_lane1/scan_in[16]``
     - +5,989.5 ps
     - 14 of 68
   * - Partitions' ``scan_out`` pins to the top's scan ports
     - Functional
     - +94.9 ps
     - +55.0 ps at ``scan_out[90]``
     - none
   * - Partitions' ``scan_out`` pins to the top's scan ports
     - Shift
     - +32.1 ps at ``scan_out[18]``
     - +6,021.3 ps
     - 5 of 96

Hold closed at each level with a few buffers on the port nets, among them
the flow's own input hold buffers, so that each side keeps 20 ps or more
against its own constraints. Setup matters in functional mode only, since
the kit's scan flop times its scan input whatever ``scan_en`` holds. Flat,
the path from ``scan_in[94]`` into ``u_lane3/scan_in[22]``, which the top
alone times at +103.8 ps, misses setup at SS by 39.3 ps at a FIFO entry's
scan input, as the record "clk_core and flat timing across the hierarchy"
shows. The checkout's constraints split the one-period bound of these paths
at the partition's pin, 400 ps for the top and the rest for the partition,
which the new layouts will be built to.

The checkout's shift constraints open one new hold risk here. They put
``rx_clk`` 280 ps ahead of ``clk_core`` at the partition's pins, while the
scan outputs' budget still counts from the mean clock arrival of the
partition's registers, about 70% of them on ``clk_core``. Timed with them,
the signed-off partition misses shift hold at FF at the four scan outputs
whose chains end in the link domain, by 177.0 to 202.0 ps, worst at
``scan_out[23]``. The new partition's shift repair has to delay those four
outputs by about 200 ps, or their budget has to count from ``rx_clk``.

The readout mux across the bank field
-------------------------------------

The readout loads each bank's word into its part of the 1,024-bit staging
register, and a four-way beat mux takes 256 bits of it into the AXI slice.
The staging registers sit across the whole bank field behind 16 clock
gates, so their clocks spread wider than any other group at the top.

.. list-table:: Readout paths, hold at FF and setup at SS
   :header-rows: 1

   * - Paths
     - Endpoints
     - Hold at FF
     - Setup at SS
     - Clock skew on the worst hold path
   * - Bank outputs to the staging register
     - 1,024
     - +116.7 ps at ``staging[192]``
     - +569.8 ps
     - capture 88.1 ps later
   * - Staging register through the beat mux to the AXI slice
     - 512
     - +21.2 ps at ``u_axi_slice.skid_data[166]``
     - +340.6 ps
     - capture 41.9 ps later

No hold buffer sits on either group. The banks' clock-to-output covers the
88.1 ps by which their clocks lead the staging registers', and the beat
mux's own delay covers the 41.9 ps by which the AXI slice's clock trails the
staging register's. The beat mux keeps the smaller margin, and its skew
comes from the staging registers' spread across the bank field. The
checkout's tree stage pads the top's early leaves, which halved the top's
register skew in the tree trial of the record "clk_core and flat timing
across the hierarchy". A narrower spread leaves the beat mux more margin.

Measuring again
---------------

Run these from the project's root once a level reaches its final stage.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - What it writes
     - Time
   * - ``make hold-risks``
     - The hold risks' paths of both levels, as the record "Hold risk paths"
     - About 5 minutes
   * - ``make hold-table``
     - ``make hold-corners``, then the final layouts' hold buffers, as the
       record "Hold buffers and hold slack by level and corner"
     - 25 to 60 minutes on 4 cores
   * - ``make hold-cases``
     - Each hold script failing on its bad input
     - Under a minute

By default they read ``build/chirp_lane`` and ``build/chirp_merger`` with
the checkout's flow and constraints. ``make hold-corners`` needs each
level's placed database, and it compares with the flow's own database after
the tree stage where one is found. The path groups of each risk are listed
in ``scripts/hold_risks.toml``. A group that finds no endpoint, a check that
finds no path where the constraints keep one, and a hold or setup miss all
fail the run.
