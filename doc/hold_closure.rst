Hold closure
============

This note shows you where hold is met in the chirp merger, which corner
drives the repair, and how the four hold risks of the requirements closed
on the layouts of d6b4e1e. It also tells you how to measure the same figures
again on a new layout.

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

.. list-table:: Hold repair in the flow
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
     - 8 ps, 25 ps for removal, 20 ps at the inputs
   * - chirp_lane
     - Global route
     - Functional
     - 10 ps
   * - chirp_lane
     - ECO on the extracted routing
     - Shift
     - 8 ps, 25 ps for removal, 20 ps at the inputs
   * - chirp_lane
     - Threshold-voltage swaps
     - Functional
     - 2 ps, by taking the capture clock earlier with SLVT swaps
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
     - 10 ps, 22 ps behind the partitions' outputs, 25 ps at the inputs
   * - chirp_merger
     - ECO on the extracted routing
     - Shift
     - 8 ps, 25 ps at the inputs and for removal, 45 ps at the outputs
   * - chirp_merger
     - Threshold-voltage swaps
     - Functional
     - 5 ps, by RVT swaps without buffers

Where the figures come from
---------------------------

The layouts signed off at d6b4e1e were built with the margins above. Every
figure below was measured on those layouts, both levels built with the flow
and constraints of that commit, unless it names another record.

.. list-table:: Runs behind this note
   :header-rows: 1

   * - Figures
     - Command
     - Record
   * - Hold buffers and hold slack by level and corner
     - ``make hold-table`` at fbf13fb on the build folders of d6b4e1e
     - Hold buffers and hold slack by level and corner
   * - The hold risks' paths
     - ``make hold-risks`` at fbf13fb on the build folders of d6b4e1e
     - Hold risk paths
   * - The partition's shift exceptions
     - ``make shift-exceptions`` on the layouts of d6b4e1e
     - Both levels laid out again on the frame mends, section "Sign-off and
       the project's checks, d6b4e1e"
   * - Flat timing of both levels together
     - ``make flat-timing`` on the layouts of d6b4e1e
     - the same record and section

Both hold commands were run with ``HOLD_LANE_DIR`` and ``HOLD_TOP_DIR`` set
to the build folders of d6b4e1e, ``HOLD_JOBS=3`` and ``HOLD_THREADS=2``, on
the flow and constraints of fbf13fb, which are those of d6b4e1e. Hold at FF
and setup at SS are read on the same endpoints, each level with its own
constraints and extracted parasitics, and the top with the partition's
Liberty views. Medians and counts over a group's endpoints come from the logs
of ``make hold-risks``, which give each endpoint's worst path with its hold
buffers and clock skew.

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
     - 596 (0.82%)
     - 364 (1.08%)
   * - TT alone
     - 1,813 (2.46%)
     - 660 (1.95%)
   * - FF alone
     - 3,574 (4.73%)
     - 1,444 (4.16%)
   * - SS and FF, as the stage
     - 3,583 (4.74%)
     - 1,472 (4.24%)
   * - The stage's own session
     - 3,573 (4.73%)
     - 1,470 (4.23%)
   * - The flow's database after the stage
     - 3,573
     - 1,495

Shares are of the standard-cell area after each repair. Against the
session with SS and FF loaded, SS alone would need about a sixth of the
partition's buffers and a quarter of the top's, and FF alone 99.7% of the
partition's and 98% of the top's.

In the partition the stage's own session, run again, inserts exactly as
many buffers as the flow's database holds, so the scratch database is the
one that the flow repaired. The replay and the flow's log of that stage
both read 2,986 endpoints under the repair's margin and hold at FF of
-21.8 ps before it. A scratch session with SS and FF loaded inserts 10
more than the stage's own.

At the top the stage's own session inserts 25 buffers fewer than the flow's
database holds, so the top's column does not start from the database that
the flow repaired. The replay reads the partition's views from the top's
build folder, which now holds the routed partition's views that the top's
ECO copies there, while the flow's tree stage read views of the partition's
tree database. The two sessions already differ before the repair. The
replay's views put the partition's own ``clk_core`` insertion at 203.0 to
263.9 ps at SS, where the flow's read 242.8 to 304.7 ps. The replay finds
1,056 endpoints under the repair's margin and hold at FF of -38.2 ps, where
the flow's log of that stage reads 1,066 endpoints and -42.2 ps.

On the final layouts the hold buffers stay inside their budgets. The count
includes the buffers of every later stage, and the flow's own removal, port
and output hold buffers.

.. list-table:: Hold buffers and worst hold on the final layouts
   :header-rows: 1

   * - Level
     - Hold buffers
     - Share (limit)
     - Worst hold, functional
     - Worst hold, shift
   * - chirp_lane
     - 3,883
     - 5.12% (8%)
     - +1.9 ps
     - +8.0 ps
   * - chirp_merger
     - 3,140
     - 8.58% (10%)
     - +5.7 ps
     - +6.8 ps

The worst hold of each mode is at FF in both levels. At SS the partition
keeps +16.9 ps and the top +14.8 ps in functional mode. By the estimate of
``make hold-table``, only 990 of the partition's buffers and 1,317 of the
top's are needed at FF on the final layout, and the slack of the rest would
cover their removal.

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
     - +122.3 ps at ``u_csi_rx/link_data[44]``
     - +3,853.1 ps
     - none
   * - Link inputs to the link registers, partition
     - Shift
     - +310.2 ps
     - +5,749.4 ps
     - none
   * - Link inputs to the partitions' pins, top
     - Functional
     - +127.4 ps at ``u_lane1/rx_data[44]``
     - +4,001.4 ps
     - none
   * - Link inputs to the partitions' pins, top
     - Shift
     - +170.4 ps
     - +6,250.4 ps
     - none
   * - ``rx_clk`` registers to ``clk_core`` registers, partition
     - Functional
     - no check
     - +651.0 ps at ``u_rx_fifo/read_data[48]``
     - none
   * - ``rx_clk`` registers to ``clk_core`` registers, partition
     - Shift
     - no check
     - +9,842.8 ps
     - none

The 250 ps minimum input delay closes the link inputs by itself, with
122.3 ps to spare at FF and without a single hold buffer. These runs do not
measure how late the partition's ``rx_clk`` tree reaches the link registers.

In functional mode the constraints remove hold at every crossing into
``clk_core``. The Gray pointers' first synchronizer stages resolve their own
timing, and the read side takes a FIFO entry at least two core cycles after
its write pointer moves. One core period bounds each of these paths, and the
worst keeps 651.0 ps of it at SS.

In shift mode the constraints give the partition's clock pins the top's
arrivals, ``rx_clk`` at 20 ps and ``clk_core`` at 300 ps. They remove hold
at the D pins of the FIFO's read register and of both pointers' first
synchronizer stages, which take their scan input while ``scan_en`` is 1.
``make shift-exceptions`` proves that for each of these 77 pins on the
signed-off partition's netlist. The partition thus keeps no shift hold
check from ``rx_clk`` into ``clk_core``. The write pointer's five first
stages keep +9,842.8 ps of shift setup at SS, with their clock about 289 ps
after the pointer's.

The rx reset's crossing into ``clk_core`` is timed flat. Its removal at
the ``u_reset_rx_core`` first stages, from the top's ``rst_rx_n`` ports,
counts only in shift mode, and the top's tester counts it from the top's
register mean, which can come before the partition's. The partition's shift
constraints therefore let its reset ports arrive 40 ps before its register
mean. Flat timing passes at SS, TT and FF in both modes, as the record "Both
levels laid out again on the frame mends" shows. These runs time neither
removal nor the two levels flat.

RAM inputs repaired at FF on setup-critical nets
------------------------------------------------

Every RAM input is fed from a register close by, so its hold path is short.
A slot RAM's write-data pins are fed from both the write-back register and
the arbiter's buffer register.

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
     - +8.9 ps at ``slot_ram[2]`` ``addr_in[5]``
     - +101.1 ps at ``slot_ram[3]`` ``wd_in[25]``
     - 107, through 55 buffers
     - +103.7 ps
   * - Cube banks, top
     - 1,184
     - +8.2 ps at ``u_cube_ram0`` ``wd_in[39]``
     - +285.5 ps at ``u_cube_ram15`` ``wd_in[62]``
     - 700, through 655 buffers
     - +285.5 ps

In the partition a slot RAM's clock pin trails the clock of the register
that feeds it at FF on all 296 inputs, by 2.9 to 32.0 ps and by 17.5 ps at
the median. The worst input, ``addr_in[5]`` of ``slot_ram[2]``, keeps
+8.9 ps in both modes on its path from the sender's request address
register, with the RAM's clock 18.7 ps behind and one hold buffer of
13.6 ps. The partition's worst hold, +1.9 ps at FF, lies outside the RAM
inputs. Of the 107 inputs that carry a hold buffer, 87 are write-data bits,
62 of them from the write-back register and 25 from the arbiter's buffer
register, and 19 are address bits. Most, 91, go through one buffer of about
13 ps, and all keep at least 103.7 ps of setup at SS.

At the top every bank clock trails the clocks of the registers that feed it
at FF, by 50.3 ps at the median and by 10.1 to 72.7 ps, so more than half
the bank inputs carry hold buffers. Of those 700 inputs, 668 are write-data
bits from the bank writers, each behind one to six buffers of about 15 ps.
They have over 285 ps of setup at SS, so those buffers take no setup that
matters. The worst input, ``wd_in[39]`` of ``u_cube_ram0``, keeps +8.2 ps
with its bank clock 50.3 ps behind its bank writer's register and two hold
buffers of 46.2 ps in all. In shift mode the bank inputs keep +11.1 ps, at
``ce_in`` of ``u_cube_ram13``. The top's worst hold, +5.7 ps at FF, lies
outside the bank inputs.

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
     - +20.3 ps
     - +81.9 ps
     - 8 of 17
   * - ``scan_in`` ports to the first flops, partition
     - Shift
     - +20.6 ps
     - +5,690.9 ps
     - 7 of 12
   * - Last flops to ``scan_out`` ports, partition
     - Functional
     - +43.9 ps
     - +228.9 ps
     - none
   * - Last flops to ``scan_out`` ports, partition
     - Shift
     - +80.7 ps at ``scan_out[23]``
     - +6,017.2 ps
     - none
   * - Top's scan ports to the partitions' ``scan_in`` pins
     - Functional
     - +53.6 ps
     - +48.6 ps at ``u_lane3/scan_in[18]``
     - 1 of 68
   * - Top's scan ports to the partitions' ``scan_in`` pins
     - Shift
     - +33.6 ps at ``u_lane0/scan_in[16]``
     - +5,982.1 ps
     - 1 of 68
   * - Partitions' ``scan_out`` pins to the top's scan ports
     - Functional
     - +86.3 ps
     - +79.1 ps at ``scan_out[89]``
     - none
   * - Partitions' ``scan_out`` pins to the top's scan ports
     - Shift
     - +69.6 ps at ``scan_out[46]``
     - +6,121.9 ps
     - 11 of 96

Hold closed at each level against its own constraints with buffers on the
port nets, among them the flow's own port hold buffers. The thinnest margin
is at the partition's ``scan_in`` ports in functional mode, +20.3 ps at the
scan input of ``u_tracker/announce_open_count[2]`` from ``scan_in[10]``,
whose path carries two hold buffers, 18.7 ps in all. Setup matters in
functional mode only, since the kit's scan flop times its scan input
whatever ``scan_en`` holds. The constraints split the one-period bound of
these paths at the partition's pin, 400 ps for the top and the rest for the
partition. The partition's worst, +81.9 ps, is the path from ``scan_in[20]``
to the scan input of ``u_csi_rx/queue_valid[1]``, and the top's, +48.6 ps,
runs from ``scan_in[90]`` to ``u_lane3/scan_in[18]``. Flat, the record "Both
levels laid out again on the frame mends" reads functional setup met
everywhere, with +4.5 ps at worst.

The partition's shift constraints count its outputs' hold from the mean
clock arrival of its ``rx_clk`` registers, the earlier of its two clocks, so
a chain that ends in the link domain needs no added delay at its output.
Its scan outputs keep +80.7 ps of shift hold at FF without a hold buffer.
The partition's views give each output a single, late clock-to-output, so
the top's shift repair reads more slack behind a link-domain chain end than
the flat path keeps. The top's swap stage therefore slows the top's buffers
behind each such chain end to RVT. Flat, the same record reads shift hold
met, with +6.8 ps at FF at worst.

The readout mux across the bank field
-------------------------------------

The readout loads each bank's word into its part of the 1,024-bit staging
register, and a four-way beat mux takes 256 bits of it into the AXI slice.
The staging registers sit across the whole bank field behind 16 clock
gates.

.. list-table:: Readout paths, hold at FF and setup at SS
   :header-rows: 1

   * - Paths
     - Endpoints
     - Hold at FF
     - Setup at SS
     - Clock skew on the worst hold path
   * - Bank outputs to the staging register
     - 1,024
     - +144.6 ps at ``staging[896]``
     - +523.3 ps
     - capture 57.0 ps later
   * - Staging register through the beat mux to the AXI slice
     - 512
     - +19.6 ps at ``u_axi_slice.skid_data[1]``
     - +322.2 ps
     - capture 62.2 ps later

No hold buffer sits on either group. The banks' clock-to-output covers the
57.0 ps by which the staging register's clock trails the bank's, and the
beat mux's own delay covers the 62.2 ps by which the AXI slice's clock
trails the staging register's. Over all 512 beat mux paths the AXI slice's
clock comes 17.5 to 66.0 ps later, 34.5 ps at the median. The beat mux
keeps the smaller margin.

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
     - About 20 minutes with ``HOLD_JOBS=2`` and ``HOLD_THREADS=3``
   * - ``make hold-cases``
     - Each hold script failing on its bad input
     - Under a minute

The times of ``make hold-risks`` and ``make hold-table`` were measured on the
layouts of 35840cb.

By default they read ``build/chirp_lane`` and ``build/chirp_merger`` with
the checkout's flow and constraints. ``HOLD_LANE_DIR`` and ``HOLD_TOP_DIR``
point them at other build folders, and ``HOLD_LANE_COMMIT`` and
``HOLD_TOP_COMMIT`` take the flow and constraints from the commit that
built each layout. ``HOLD_JOBS`` sets the scratch sessions at a time and
``HOLD_THREADS`` the replayed tree stage's threads. The path groups of each
risk are listed in ``scripts/hold_risks.toml``. A group that finds no
endpoint, a check that finds no path where the constraints keep one, and a
hold or setup miss all fail the run.

``make hold-corners`` needs each level's placed database, and it compares
with the flow's own database after the tree stage where one is found. At
the top the replay reads the partition's views in the top's build folder.
Once the top's ECO has copied the routed partition's views there, the
replay no longer starts from the database that the flow repaired, and the
comparison shows by how much.
