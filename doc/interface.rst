Jamesonite-Merger interface
===========================

This guide gives every port and register of the chirp merger and its lane
partition, the register handshake, and the outcome wherever two requests can
meet on one address or resource.

Top ports
---------

.. list-table:: chirp_merger ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - clk_core
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - rst_core_n
     - in
     - 1
     -
     - Core reset, active low
   * - rx_clk0 to rx_clk3
     - in
     - 1
     -
     - Link clocks, 156.25 MHz, one per transceiver
   * - rst_rx_n0 to rst_rx_n3
     - in
     - 1
     -
     - Link resets, active low
   * - rx_data0 to rx_data3
     - in
     - 64
     - rx_clkp
     - Link words, byte 0 in bits 7:0
   * - rx_valid0 to rx_valid3
     - in
     - 1
     - rx_clkp
     - Link word valid
   * - m_axis_tdata
     - out
     - 256
     - clk_core
     - Cube beat
   * - m_axis_tvalid
     - out
     - 1
     - clk_core
     - Beat valid
   * - m_axis_tready
     - in
     - 1
     - clk_core
     - Beat accepted
   * - m_axis_tlast
     - out
     - 1
     - clk_core
     - Last beat of a chirp
   * - m_axis_tuser
     - out
     - 21
     - clk_core
     - Chirp index, rebuilt flags, first chirp of a frame
   * - cfg_clk
     - in
     - 1
     -
     - Register port clock, 100 MHz
   * - rst_cfg_n
     - in
     - 1
     -
     - Register port reset, active low
   * - reg_req
     - in
     - 1
     - cfg_clk
     - Request
   * - reg_write
     - in
     - 1
     - cfg_clk
     - Write when high, read when low
   * - reg_addr
     - in
     - 8
     - cfg_clk
     - Byte address, bits 1:0 ignored
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - Write data
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - Acknowledge
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - Read data, valid while reg_ack is high
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, and test enable of every clock gate
   * - test_mode
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers
   * - scan_in
     - in
     - SCAN_TOP_CHAINS
     -
     - Scan chain inputs
   * - scan_out
     - out
     - SCAN_TOP_CHAINS
     -
     - Scan chain outputs

Partition ports
---------------

All partition ports but the link and its clock are on clk_core. Every output
comes straight from a flop and every input goes straight to a flop, so that the
partition's port budgets stay simple.

.. list-table:: chirp_lane ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - clk_core, rst_core_n
     - in
     - 1
     - Core clock and reset
   * - rx_clk, rst_rx_n
     - in
     - 1
     - Link clock and reset
   * - rx_data, rx_valid
     - in
     - 64, 1
     - Link words (rx_clk)
   * - mrg_data
     - out
     - 64
     - Merged link word
   * - mrg_valid
     - out
     - 1
     - Word valid
   * - mrg_ready
     - in
     - 1
     - Word accepted
   * - mrg_last
     - out
     - 1
     - Last word (255) of a chirp
   * - mrg_chirp
     - out
     - 16
     - Chirp index within the frame, constant through a chirp
   * - mrg_rebuilt
     - out
     - 1
     - The chirp was rebuilt, constant through a chirp
   * - mrg_space
     - in
     - 4
     - Bank quarter free, one bit per quarter
   * - frm_start_out, frm_number_out
     - out
     - 1, 16
     - Frame Start seen on the own link, or a frame found from its Line Start
       indices, with its number (one-cycle pulse)
   * - frm_pending_out
     - out
     - 1
     - A relayed Frame Start is held and not yet opened
   * - frm_start_in, frm_number_in
     - in
     - 1, 16
     - Relayed Frame Start (one-cycle pulse)
   * - ann_valid_out, ann_chirp_out, ann_frame_out
     - out
     - 1, 16, 16
     - Line Start seen on the own link, with chirp index and frame number
   * - ann_valid_in, ann_chirp_in, ann_frame_in
     - in
     - 1, 16, 16
     - Relayed Line Start from any link
   * - ctl_enable, ctl_chirps_per_frame
     - in
     - 1, 16
     - Register fields enable and chirps_per_frame, sampled by the top with
       each relayed Frame Start and held until the next
   * - ctl_chirp_interval, ctl_timeout
     - in
     - 16 each
     - Register fields
   * - cnt_crc_errors, cnt_header_corrected, cnt_header_uncorrectable, cnt_missing, cnt_rebuilt, cnt_dropped
     - out
     - 16 each
     - Counters, saturating at 65,535
   * - scan_en, test_mode
     - in
     - 1
     - Test controls
   * - scan_in, scan_out
     - in, out
     - SCAN_LANE_CHAINS
     - Scan chains

The scan chain counts SCAN_LANE_CHAINS and SCAN_TOP_CHAINS are set in
``rtl/chirp_pkg.sv``. The top's scan buses carry the four partitions' chains in
bits 4 x SCAN_LANE_CHAINS - 1 to 0, lane p in bits starting at
p x SCAN_LANE_CHAINS, and its own chains above them.

Register port
-------------

The register port is a four-phase handshake on cfg_clk. You raise ``reg_req``
with ``reg_addr``, ``reg_write`` and ``reg_wdata`` held. The block raises
``reg_ack`` with ``reg_rdata`` valid. You then drop ``reg_req``, and the block
drops ``reg_ack``. Hold the request until the acknowledge and raise the next
request only after ``reg_ack`` has fallen. Inside, the request crosses into the
core domain as a level through a two-flop synchronizer, with address and data
held by the cfg side, and the acknowledge returns the same way. A request takes
about 6 cfg_clk cycles to be acknowledged.

Registers
---------

Addresses are byte addresses. Unlisted addresses read as zero and ignore
writes, and writes to read-only registers are ignored. Bits above a field read
as zero.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Field
   * - 0x00
     - CONTROL
     - read/write
     - 0x1
     - Bit 0 enable
   * - 0x04
     - CHIRPS_PER_FRAME
     - read/write
     - 128
     - Bits 15:0, at least 4
   * - 0x08
     - CHIRP_INTERVAL_CYCLES
     - read/write
     - 2,250
     - Bits 15:0, clk_core cycles between chirps
   * - 0x0C
     - TIMEOUT_CYCLES
     - read/write
     - 2,717
     - Bits 15:0, clk_core cycles from a chirp's expected time to its deadline
   * - 0x40 + 0x20p
     - CRC_ERRORS_p
     - read
     - 0
     - Long packets stored for lane p whose CRC failed or that ended early
   * - 0x44 + 0x20p
     - HEADER_CORRECTED_p
     - read
     - 0
     - Packet headers with a corrected error
   * - 0x48 + 0x20p
     - HEADER_UNCORRECTABLE_p
     - read
     - 0
     - Packet headers with an uncorrectable error, whose packets were discarded
   * - 0x4C + 0x20p
     - MISSING_p
     - read
     - 0
     - Chirps flagged without a stored long packet. One that ends early counts
       in CRC_ERRORS only.
   * - 0x50 + 0x20p
     - REBUILT_p
     - read
     - 0
     - Chirps sent rebuilt
   * - 0x54 + 0x20p
     - DROPPED_p
     - read
     - 0
     - Long packets discarded while enabled

Counters count up to 65,535 and stay there. Only a core reset clears them.
A lane counts header errors and dropped packets only while it listens to its
link. It starts in the cycle in which it opens its first frame with enable high
after a core reset, a few cycles after that frame's first relayed Frame Start
reaches it, and it stops while disabled. Packets that reach it earlier are not
counted, even those of that frame. Nor does it count them while its link is in
a pending frame relayed with enable low.

Where requests meet
-------------------

.. list-table:: Outcomes of requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter is read in the cycle in which it increments
     - The core side samples the counter in one clk_core cycle, so you read
       either the old or the new value, never a mix. Which one is free.
   * - A configuration write during a frame
     - The write takes effect in the register file at once. ``enable`` and
       ``chirps_per_frame`` apply to every lane from the first Frame Start that
       the top relays after the write, so frames already relayed are not
       changed and all lanes take the same values. A frame relayed with
       ``enable`` low while the lanes still send the open frame waits as the
       pending frame. The lanes store and count nothing of it, and take it
       without opening it once the open frame is sent, so the window does not
       move. ``chirp_interval_cycles`` and ``timeout_cycles`` apply to
       deadlines given from the next cycle on, and a deadline already given is
       kept.
   * - A register access in the first cycle after rst_cfg_n is released
     - The request is taken in that cycle if the core side has finished the
       abandoned access, and otherwise once it has.
   * - rst_core_n asserted during a register access
     - An access whose acknowledge is already crossing to the cfg side
       completes with its read data up to two cfg_clk cycles into the reset. A
       write completed so was performed before the reset, which returns the
       configuration to its defaults. Any other access waits and is performed
       after the release.
   * - A register access in the first cycle after rst_core_n is released
     - The request waits while the core domain is in reset and is acknowledged
       after the release, with the default configuration.
   * - rx_valid during an rx reset, and in the first cycle after it
     - Ignored while the receiver is in reset. The first word after the release
       is taken only if it starts a packet, that is, if ``rx_valid`` was low in
       the cycle before.
   * - An rx reset after a Line Start has reached the tracker and before its
       long packet ends
     - The chirp is counted in ``cnt_missing`` at once and rebuilt. A long
       packet that follows the reset is dropped and counted in
       ``cnt_dropped``. A Line Start still inside the receiver or rx_fifo is
       lost with the reset, and its chirp waits for the next Line Start or its
       deadline. The packet that the reset cuts is not counted in
       ``cnt_dropped``.
   * - A packet with an uncorrectable header between a Line Start and its long
       packet
     - A one-word packet is counted in ``cnt_header_uncorrectable`` and
       changes nothing else, so the long packet after it is stored. A longer
       packet is taken as the chirp's own long packet. The chirp is counted in
       ``cnt_missing`` at once and rebuilt. It counts in HEADER_UNCORRECTABLE
       and MISSING, not in DROPPED.
   * - A Line Start whose long packet starts more than 8 rx_clk cycles after
       it, or never
     - The Line Start waits 115 clk_core cycles in which the tracker holds no
       entry. The chirp is then counted in ``cnt_missing`` and rebuilt. A long
       packet that comes later is dropped and counted in ``cnt_dropped``, and
       the chirp after the highest Line Start index seen is counted in
       ``cnt_missing`` and rebuilt, as for a long packet without a good Line
       Start. A link that keeps to 8 rx_clk cycles never meets this.
   * - rx_valid in the first cycles after a core reset
     - The receiver runs, but rx_fifo stays in reset until the core reset has
       been synchronized out on both sides, and the tracker then discards
       entries until a Frame Start is relayed.
   * - m_axis_tready falls mid-chirp
     - The beat on the port is held until accepted and the readout stops. Lanes
       keep writing the chirps that they have started, and start no chirp whose
       quarter is occupied.
   * - The n + 2 writer against the predictor's reads of the same slot
     - The predictor's read wins the port, and the writer writes only addresses
       below the predictor's read address. At ``LANES`` = 2 the writer holds
       the words of n + 2 in its 64-word buffer until the rebuild's last read,
       so the rebuilt chirp still takes 256 cycles. If the rebuild of n has
       not started when n + 2's long packet begins, n + 2 is dropped and
       counted, and is rebuilt later. A rebuild that can start at once always
       starts first, so this happens only while the quarter of n is not free
       or ``mrg_ready`` is low.
   * - Two lanes' Line Starts in the same cycle
     - The top relays them one a cycle in lane order, so each lane sees every
       announcement, up to three cycles late.
   * - Frame Starts of one frame from several links
     - Only the first is relayed. Later copies carry the same number and are
       ignored.
   * - A Frame Start lost on a link, to an uncorrectable header or an rx reset
     - The link's first Line Start below the highest index seen in its frame
       moves the link to the frame relayed from the other links. When no link
       delivered the Frame Start, the lane reports the number after the link's
       last one on ``frm_start_out`` and the top relays it. A link whose first
       Frame Start after a core reset is lost takes the frame of its first
       Line Start's chirp, open, pending or an early frame that the next
       relayed Frame Start numbers. Within ``timeout_cycles`` of the relay
       of a frame with ``enable`` low, such a Line Start belongs to that
       frame and is ignored. When every link lost that Frame Start, the lanes
       report an early frame that began at chirp 0 themselves and number it
       (the specification, section Frame state). The frame's chirps are taken
       as received.
   * - A deadline in the cycle of the chirp's LONG_END
     - The LONG_END settles the chirp, which is not counted in
       ``cnt_missing``. A chirp whose CRC is good is sent as received.
   * - A bank load and a bank write in the same cycle
     - The write wins and the load waits for the bank's next free cycle.
