Jamesonite-Merger specification
===============================

Jamesonite-Merger is the chirp merger of a four-chip cascaded imaging radar. It
takes range-FFT chirps from four radar transceivers over CSI-2 links, rebuilds
chirps that arrive corrupted or not at all, and writes them, aligned by chirp
index, into a sixteen-channel cube that the Doppler engine reads as a 256-bit
AXI4-Stream. The block is implemented in ASAP7 and closes at 1.125 GHz.

The block has two levels. The lane partition ``chirp_lane`` is hardened once and
placed four times (``u_lane0`` to ``u_lane3``), one for each transceiver. The top
``chirp_merger`` holds the cube banks, the readout, the frame and announcement
relays and the register port.

Data formats
------------

A sample is 32 bits, with I in bits 15:0 and Q in bits 31:16, both two's
complement. A chirp is 128 range bins by 4 receivers, that is 512 samples or
2,048 bytes. In the CSI-2 payload, sample (bin b, receiver r) is at byte
16b + 4r, least significant byte first.

Each link delivers one 64-bit word per ``rx_clk`` cycle while ``rx_valid`` is
high, with byte 0 in bits 7:0. A packet is one unbroken run of ``rx_valid``. It
starts at byte 0 of its first word, and ``rx_valid`` is low for at least one
cycle between packets.

.. list-table:: CSI-2 packets used by the block
   :header-rows: 1

   * - Packet
     - Data type
     - Data field or payload
     - Use
   * - Frame Start
     - 0x00
     - Frame number, nonzero and counting up by one
     - Opens a frame
   * - Frame End
     - 0x01
     - Frame number
     - Ignored
   * - Line Start
     - 0x02
     - Chirp index within the frame
     - Announces a chirp
   * - Long packet
     - 0x30, word count 2,048
     - One chirp and its CRC-16
     - Chirp data

A short packet is one word. Bytes 0 to 3 hold the data identifier (virtual
channel in bits 7:6, data type in bits 5:0), the 16-bit data field (least
significant byte first) and the ECC byte. Bytes 4 to 7 are ignored. The virtual
channel is ignored. A long packet has the same header with the word count in
place of the data field, then 2,048 payload bytes and the CRC-16, least
significant byte first. It takes 257 words, and the payload sits 4 bytes off the
word grid, so the receiver realigns it. Long packets of any other data type or
word count are discarded without a count. A long packet that ends early (its
``rx_valid`` run is shorter than 257 words) is treated as CRC-bad, and words
beyond the 257th are ignored.

Header ECC
~~~~~~~~~~

The header's 24 bits D23 to D0 are the data identifier (D7 to D0) and the data
field or word count (D23 to D8). The ECC byte holds parity bits P5 to P0 in bits
5:0, and bits 7:6 are zero. Each data bit enters the parity bits given by its
column in the table below, and P is the exclusive OR of its data bits.

.. list-table:: ECC columns (bit 5 is P5)
   :header-rows: 1

   * - Bits
     - Columns
   * - D0 to D7
     - 0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19
   * - D8 to D15
     - 0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C
   * - D16 to D23
     - 0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B

The syndrome is the received P5 to P0 exclusive OR the computed ones. A zero
syndrome is a good header. A syndrome equal to a column corrects that data bit,
and one with a single bit set is an error in the parity byte itself. Both are
counted as corrected and the packet is used. Any other syndrome, or a nonzero
bit 7 or 6 of the ECC byte, is uncorrectable: the packet is discarded and
counted.

Payload CRC
~~~~~~~~~~~

The CRC covers the 2,048 payload bytes. It is CRC-16 with the polynomial
x^16 + x^12 + x^5 + 1, processed least significant bit first, starting from
0xFFFF, with no final inversion (the check value of the ASCII string
"123456789" is 0x6F91). The receiver computes it over 64 bits a cycle and
compares it with the two bytes after the payload.

Slot and cube word layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Slot words, partition link words and cube-bank words share one layout. Word
4k + r holds receiver r of bin 2k in bits 31:0 and of bin 2k + 1 in bits 63:32,
for k = 0 to 63. The receiver transposes each group of four payload words into
this order. One word read from each neighbour slot then gives both samples of
one rebuilt word, and each word on the partition link is exactly one cube-bank
word.

AXI4-Stream output
~~~~~~~~~~~~~~~~~~

Beat 2b carries bin b of channels 0 to 7 (channel 0 in bits 31:0) and beat
2b + 1 carries channels 8 to 15. Channel v is transceiver v / 4, receiver v mod
4. A chirp is 256 beats, with ``m_axis_tlast`` on the last. ``m_axis_tuser`` is
constant through a chirp and carries the chirp index (15:0), one rebuilt flag
per transceiver (19:16) and the first chirp of a frame (20, set for chirp
index 0).

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - clk_core
     - 888.889 ps (1.125 GHz)
     - Top and every partition
   * - rx_clk0 to rx_clk3
     - 6.4 ns (156.25 MHz)
     - Partition p only, at its port ``rx_clk``
   * - cfg_clk
     - 10 ns (100 MHz)
     - Top only

The three kinds of clock are asynchronous to each other, and the four rx_clk
are asynchronous among themselves. Setup uncertainty is 3% of each period and
hold uncertainty is 10 ps.

Each domain has an active-low reset port: ``rst_core_n``, ``rst_rx_n0`` to
``rst_rx_n3`` (``rst_rx_n`` on the partition) and ``rst_cfg_n``. Each may be
asserted asynchronously, and a synchronizer (``reset_sync``) brings it into
every level and domain that uses it. All flops behind the synchronizers reset
synchronously.

In the reset's own domain the synchronizer asserts at once and releases through
two flops, since that whole domain goes into reset together. Logic of another
domain keeps running while it takes the reset, so there the synchronizer
asserts through two flops of that domain's clock and releases through three,
and every flop that uses it sees it change on the same edge.

.. list-table:: Resets taken by another domain
   :header-rows: 1

   * - Reset
     - Domain
     - Taken by
   * - rst_core_n
     - cfg_clk
     - The register port's handshake and acknowledge synchronizer
   * - rst_core_n
     - rx_clk p
     - The write side of lane p's rx_fifo
   * - rst_cfg_n
     - clk_core
     - The register file's request synchronizer
   * - rst_rx_n of link p
     - clk_core
     - The tracker and the read side of rx_fifo in lane p

The synchronizers' flops that clear at once are the only flops with an
asynchronous reset, because no ASAP7 scan flop has one. Each synchronizer's
first flop holds a reset that comes while its clock is stopped until the clock
runs again. In test mode (``test_mode`` = 1) each synchronizer's output
follows its reset port directly, so that the tester controls it.

While a domain is in reset, the ports behind it accept nothing. A link ignores
``rx_valid``, the partition link holds ``mrg_ready`` low, the register port
gives no ``reg_ack`` in a cfg reset nor from two cfg_clk cycles into a core
reset, and the AXI output holds ``m_axis_tvalid`` low.

Every control output is 0 or 1 from the first cycle after its domain's reset.
That covers the valid, ready and acknowledge signals, ``m_axis_tlast`` and
``m_axis_tuser`` (both 0 after reset), the flags and the counters. Data that a
valid or a strobe qualifies is not reset and is unknown until first loaded.
That is ``m_axis_tdata``, ``mrg_data``, and the partition's frame and
announcement numbers (``frm_number_out``, ``ann_chirp_out``,
``ann_frame_out``), which are loaded with their strobes.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_rx_n of link p
     - The receiver of link p discards the packet in flight and resumes at the
       next packet start. rx_fifo of lane p is emptied. The tracker of lane p
       enters its rx reset two or three clk_core cycles after rst_rx_n falls,
       on one edge for all its flops, and leaves it three cycles after the
       release. A chirp whose Line Start the tracker has read is settled as
       missing at once, counted once in MISSING, and rebuilt. One whose Line
       Start was still in the receiver or rx_fifo waits for its deadline or the
       next Line Start with a later index. A Frame Start lost in the reset is
       found again from the link's Line Start indices (Frame state).
   * - rst_core_n
     - Every tracker, slot state, bank state, the readout, the relays and the
       register file are cleared, and the configuration returns to its
       defaults. Every rx_fifo is emptied, its write side two or three rx_clk
       cycles after rst_core_n falls. Each lane then sends nothing of its
       link until a frame has been relayed to it. A Line Start that comes
       first opens an early frame, which the next relayed Frame Start
       numbers. When every link lost that Frame Start, the lanes report the
       early frame themselves if it began at chirp 0 and give it up
       otherwise (Frame state). The register port takes the core reset two
       or three cfg_clk cycles after it falls and until three after the
       release. An access whose acknowledge was already
       crossing completes with its read data, and any other waits and is
       performed after the release.
   * - rst_cfg_n
     - A register access in flight is abandoned without disturbing the register
       file. A write that the core side has already performed stays done. The
       core side completes its half of the handshake, and the port accepts the
       next request once that has happened.

rx_fifo is reset from both sides. Each side's reset is synchronized into the
other domain, and both pointers stay in reset until both sides have released.
The far side enters reset two or three of its own cycles after the near side.
Both the reset and the near side's pointer jump to 0 cross through two flops of
the far clock, and the reset starts first, so the far side takes the jump at
most one cycle before its reset. In that cycle a write side may drop or
overwrite one entry and a read side may load one stale entry into its read
register. The reset clears either before it is used, since the tracker takes
the same reset as its FIFO's read side. A reset of either domain alone
therefore empties the FIFO and never leaves a stale word or a half-reset Gray
pointer. This needs both clocks running, which the integration guide's rule
for a stopped rx_clk provides.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last long enough for every domain that it reaches to see it
through its synchronizer and clear its state. A synchronizer of another domain
asserts through two flops, so the length is set by the slowest clock that the
reset reaches: three periods of that clock, which covers those two flops and
one cycle of synchronous reset. rx_fifo's far side has then entered reset
before its near side releases.

.. list-table:: Minimum reset lengths, with every clock running
   :header-rows: 1

   * - Reset
     - Domains reached
     - Minimum length
   * - rst_core_n
     - clk_core, all four rx_clk (rx_fifo write side), cfg_clk (register port)
     - 30 ns (three cfg_clk periods)
   * - rst_rx_n of link p
     - rx_clk p, clk_core (rx_fifo read side of lane p)
     - 19.2 ns (three rx_clk periods)
   * - rst_cfg_n
     - cfg_clk, clk_core (register port core side)
     - 30 ns (three cfg_clk periods)

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - As above
   * - shift
     - 1
     - 1
     - Every clock port at 100 MHz from one tester clock

A capture cycle (``scan_en`` = 0, ``test_mode`` = 1) is not a timed mode. In
it, a flop that takes its D input from another clock domain can catch the
launching edge, because the top delivers clk_core up to 255 ps after rx_clk.
A test pattern must therefore pulse the clocks of one domain per capture, or
mask the flops that capture across domains: the FIFO's read register and the
first stages of both pointer synchronizers.

The SDC files are ``constraints/chirp_merger_func.sdc``,
``constraints/chirp_merger_shift.sdc``, ``constraints/chirp_lane_func.sdc`` and
``constraints/chirp_lane_shift.sdc``, in ps and fF.

Lane partition
--------------

The partition holds these units, in data-flow order.

.. list-table:: Lane units
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - csi_rx
     - rx_clk
     - Realignment, header ECC, packet parse, CRC-16 over 64 bits a cycle, and
       the transpose into slot words
   * - rx_fifo
     - rx_clk to clk_core
     - Asynchronous FIFO of 16 entries with Gray-coded pointers
   * - chirp_tracker
     - clk_core
     - Chirp window, slot states, deadlines, frame state, and the decision to
       stream or rebuild
   * - slot_ram (4)
     - clk_core
     - One fakeram_256x64 for each chirp slot, behind a wrapper
   * - predictor
     - clk_core
     - Concealment arithmetic, ``LANES`` samples a cycle
   * - lane_out
     - clk_core
     - Register slice onto the partition link
   * - lane_counters
     - clk_core
     - Concealment and error counters

``LANES`` is a parameter of ``chirp_lane`` with its value set by default,
because a hardened block is instantiated without overrides.

Receiver and FIFO entries
~~~~~~~~~~~~~~~~~~~~~~~~~

csi_rx writes at most one entry a cycle into rx_fifo. An entry is a 3-bit kind
and a 64-bit data word. rx_fifo holds 16 entries in its array and one in its
output register. The transpose holds the last four slot words of a packet until
its last word has arrived, so LONG_END reaches the FIFO about five rx_clk
cycles after the end of the packet.

csi_rx marks a corrected header in bit 16 of its packet's FRAME_START,
LINE_START or LONG_START entry, so such a header costs no entry of its own.
Only a packet of another data type or word count, which gives no other entry,
gets a HEADER_CORRECTED entry. After an uncorrectable header, csi_rx discards
words until ``rx_valid`` falls and takes the next rise as the next packet. Its
HEADER_ERROR entry tells whether the packet went on past its header word,
which the tracker takes as the sign of a long packet.

csi_rx's output queue has two entries and passes one entry a cycle to rx_fifo.
A packet's slot words and LONG_END come one a cycle. A header gives its
HEADER_CORRECTED entry two rx_clk cycles after its word, and any other entry
three cycles after it. The idle cycle between packets therefore lets only one
header entry meet a body entry, the HEADER_CORRECTED of a short packet right
after a chirp packet. The fullest case is a chirp packet followed, one idle
cycle apart each, by a packet of another type with a corrected header, here a
Line End, by the next Line Start and by its long packet. The table counts
rx_clk cycles from the chirp packet's last word E on the link.

.. list-table:: Fullest output queue
   :header-rows: 1

   * - Cycle
     - Link
     - Entries pushed
     - Entries held after the push
   * - E
     - Last word of the chirp packet
     - Slot word 252
     - 1
   * - E + 1
     - Idle
     - Slot word 253
     - 1
   * - E + 2
     - Line End header, corrected
     - Slot word 254
     - 1
   * - E + 3
     - Idle
     - Slot word 255
     - 1
   * - E + 4
     - Line Start header
     - LONG_END and the Line End's HEADER_CORRECTED
     - 2
   * - E + 5
     - Idle
     - None
     - 1
   * - E + 6
     - Long packet header
     - None
     - 0
   * - E + 7
     - Payload
     - LINE_START
     - 1
   * - E + 9
     - Payload
     - LONG_START
     - 1

The receiver test measures the queue full to two entries in this case and in
its random runs with one idle cycle between packets, and an assertion in
csi_rx fires if a push finds the queue full. Every corrected header is
therefore counted, also on chirps sent back to back. A packet cut short gives
the slot words completed so far and then a LONG_END with bit 0 clear. The
tracker reads at most one entry a cycle, which is more than seven times the
link's rate, and always drains the FIFO, so the FIFO never overflows.

.. list-table:: FIFO entry kinds
   :header-rows: 1

   * - Kind
     - Name
     - Data
   * - 1
     - FRAME_START
     - Frame number in bits 15:0, bit 16 set when the header was corrected
   * - 2
     - LINE_START
     - Chirp index in bits 15:0, bit 16 set when the header was corrected
   * - 3
     - LONG_START
     - Bit 16 set when the header was corrected. A long packet of type 0x30
       and 2,048 bytes begins
   * - 4
     - PAYLOAD
     - One slot word, in slot order, 256 per long packet
   * - 5
     - LONG_END
     - Bit 0 set when the CRC is good
   * - 6
     - HEADER_ERROR
     - Bit 0 set when the packet had more than one word. An uncorrectable
       header, whose packet was discarded
   * - 7
     - HEADER_CORRECTED
     - None. A packet of another data type or word count had a corrected
       header

Frame state
~~~~~~~~~~~

A frame starts in every lane with the relayed Frame Start. Each lane passes its
own link's Frame Start with its number to the top (``frm_start_out``,
``frm_number_out``). The top's frame relay holds the newest number that differs
from the last one that it relayed, and passes it to all lanes together
(``frm_start_in``, ``frm_number_in``) once every lane has taken the previous
one. A lane marks a relayed Frame Start as pending (``frm_pending_out`` high)
and opens it when it has sent the last chirp of its open frame, at once if it
has no open frame. The relay takes a lane's pending flag falling as the sign
that the lane has taken the frame. Copies of one Frame Start from other links,
arriving later, carry the same number and are not relayed again, so every lane
opens the same frames in the same order. A lane opens a number once and holds
only a new one.

The transceivers must number frames, nonzero and counting up by one (1 follows
65,535), because a frame found from the Line Start indices alone takes the number
after the link's last one. A Frame Start that repeats the last relayed number is
taken as a copy.

The frame relay samples ``chirps_per_frame`` and ``enable`` when it relays a
Frame Start and passes them to every lane with it (``ctl_chirps_per_frame`` and
``ctl_enable``), and holds them until the next relay. A lane applies them when
it opens that frame. The next relay waits until every lane has opened the
frame, so all lanes take the same values for each frame. A write applies from
the first Frame Start relayed after it reaches the register file. A lane with
``enable`` low takes relayed Frame Starts without opening them. A lane with
``enable`` low still reports its link's Frame Starts on ``frm_start_out`` and
ignores the rest of its link. ``chirps_per_frame`` must be at least 4.

A frame relayed with ``enable`` low stays pending in every lane until the lane
has sent the last chirp of its open frame, as any pending frame does. It takes
no place in the window, so the lanes store none of its chirps and give them no
deadline. A lane counts none of its link's header errors or dropped packets
while the link is in that frame. When the lanes take the frame, they close it
at once without moving the window, so the next frame that they open starts at
the running count where the last open frame ended. The readout sends nothing
of the disabled frame.

Each lane also keeps the frame of its own link, which a Frame Start on the link
sets to its number. A chirp announced on the link belongs to that frame. The own
link's Frame Start can reach the tracker ahead of its relayed copy, so a Line
Start whose frame is neither the open frame nor the pending one waits up to 63
cycles for the relay. If its frame is still unknown then, it is dropped,
together with its long packet.

A link whose Frame Start was lost, to an uncorrectable header or an rx reset,
still shows the new frame by its Line Start indices, which start again from a
low value. A Line Start whose index is below the highest index seen on the link
in the link's frame therefore moves the link to its next frame before the Line
Start is taken. The next frame is the first frame after the link's own that the
lane holds open or pending, which is the frame relayed from the other links'
Frame Starts. When the lane holds no such frame, for example because every link
lost the Frame Start, the next frame is the number after the link's own. The
lane then passes that number to the top as a Frame Start of its link
(``frm_start_out``), and the Line Start waits for its relay as above. Copies of
the number from other lanes, and the other links' own Frame Starts of that
frame, are ignored as copies. A Line Start of the new frame at or above that
highest index, before the first one below it, is taken as a Line Start of the
link's earlier frame.

A link that has had no Frame Start since a core reset, because its first one
was lost to an uncorrectable header or an rx reset, has no frame of its own.
Its first Line Start places it by the Line Start's index. The link takes the
open frame while that chirp of the open frame is unsettled in the window or
has yet to enter it. When the chirp is behind the open frame's oldest chirp
in the window, or already settled, it belongs to the next frame, and the link
takes the pending frame. Such a link has sent nothing that settles a chirp, so
a settled chirp has passed its deadline, which the open frame's chirp cannot
have done while its Line Start keeps within the allowed lag (Deadlines).

When the lane holds no pending frame, the link leads the links whose Frame
Starts are relayed, and its Line Start opens an early frame in the pending
frame's place. The lane stores the early frame's chirps as it stores a pending
frame's, but gives them no deadline and counts nothing of the link while the
frame is early. The next relayed Frame Start numbers the early frame, which is
then a pending frame like any other. When that relay brings ``enable`` low, the
lane drops the early frame's chirps.

The early frame takes the window's positions after the open frame. When the
Line Start's chirp lies beyond the window, the Line Start settles every
unsettled chirp of the window as missing and is dropped with its packet, as
any Line Start beyond the window is. When the lane holds no open frame either,
such a Line Start opens nothing, since its early frame would begin above chirp
0 and be given up. It is dropped with its packet, and the link keeps no frame.

A frame relayed with ``enable`` low takes no place in the window, so the window
cannot place a Line Start in it. For ``timeout_cycles`` after such a frame's
relay, while the lane holds no pending frame, a Line Start of a link with no
frame belongs to that frame, since the chirp's deadline would not yet have
passed. The lane ignores it, as it ignores the rest of its link, and the link
keeps no frame. The next frame's first Line Start cannot come that early,
because ``timeout_cycles`` plus the lag stays below the frame's length
(Deadlines).

An early frame whose relay has not come 1,023 cycles after it opened lost its
Frame Start on every link. When the Line Start that opened it was of chirp 0,
the lane reports the frame to the top as a Frame Start of its link
(``frm_start_out``), numbered as the frame after the last one that the lane
took, opened or with ``enable`` low, or 0 when it has taken none since the core
reset. The top relays it, and every lane opens it and takes its chirps as
received. An early frame that began above chirp 0 is given up with its chirps,
and the link has no frame again.
This happens when the core reset ends in the middle of a frame, since no link
then has a frame until its next Frame Start. A reported frame whose relay has
not come 1,023 cycles after the report is given up in the same way.

No transceiver sends 0, so the relay takes 0 as older than any other number.
A frame that the lanes number, and each frame found after it from Line Start
indices alone, carries a number that no transceiver sent. The first relayed
number other than the one after the last frame comes from a transceiver. Each
lane then moves its numbers onto the transceivers' numbering, and the last
frame takes the number before the relayed one. After a number that the lanes
made up, the relay takes any new number but 0 and never lets the number after
the last displace a held one. While the lane's last frame carries a made-up
number, a link that leaves it by a Line Start below its highest index opens
an early frame in the same way rather than reporting the next number at once.
A lagging link's Frame Start of that frame then numbers it, where a report
would open a second frame.

The lane reports no other Frame Start for a link with no frame, since its
frame is relayed from the other links or from the early frame's report. The
link's later frames follow from its Frame Starts and Line Start indices as
above.

Running chirp count and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots and bank quarters are chosen by a running chirp count that starts at 0
after a core reset and continues across frames. Chirp c of a frame whose first
chirp has running count B has running count B + c, and lives in slot
(B + c) mod 4 and bank quarter (B + c) mod 4. The next frame's B is this frame's
B plus its ``chirps_per_frame``. All four lanes open the same frames with the
same ``chirps_per_frame``, so their running counts agree.

The tracker keeps a window of chirps n to n + 2, where n is the oldest chirp
that the lane has not yet sent to the top. Chirp n + 2 shares its slot with
n - 2. The window may reach into the pending frame, so that a lane can receive
the next frame's first chirps while it still owes the last one of the open
frame. A window position past the end of the open frame with no pending frame
is closed.

Settling a chirp
~~~~~~~~~~~~~~~~

A chirp in the window is settled when one of these happens:

* its long packet ends (good, or bad when its CRC fails or it ends early);
* its deadline passes, and a long packet in progress for it is then discarded;
* a Line Start with a later index in its frame, or any Line Start of a later
  frame, arrives on its own link;
* a long packet that follows no good Line Start arrives on its own link and
  takes the chirp's index, as below;
* its Line Start waits for its long packet, and a packet of more than one word
  with an uncorrectable header arrives on its own link;
* an rx reset of its own link comes while its Line Start waits for its long
  packet or while that packet is in progress;
* its Line Start has waited for its long packet longer than the wait bound
  below;
* its long packet is dropped under the n + 2 rule below.

A settled chirp that is not good is flagged and will be rebuilt. A chirp is
missing when it is flagged without a stored long packet. One whose long packet
ends early is CRC-bad, not missing. A chirp is settled once. When its long packet ends in the cycle in which another of these settles
it, for example its deadline, the end of the long packet settles it.

A long packet is stored only when it follows a good Line Start of a chirp in the
window directly and that chirp is still unsettled when its LONG_START is read.
Packets between them that give no entry or a HEADER_CORRECTED entry, and
one-word packets with an uncorrectable header, do not count. Otherwise the long
packet is dropped and counted. A Line Start of a chirp behind the window, or of
a chirp already settled, is dropped with its packet.

A packet of more than one word with an uncorrectable header is taken as the long
packet of a waiting Line Start, whose chirp is then settled as missing. With
no Line Start waiting, it changes nothing but HEADER_UNCORRECTABLE. A
one-word packet with an uncorrectable header leaves the Line Start waiting,
because it can only be a short packet. An rx reset of the link, as the tracker
sees it through its synchronizer, ends any Line Start that is waiting for its
long packet and any packet in progress, and settles their chirp as missing, so
a later packet can never be taken for the chirp of an earlier Line Start. A
Line Start that the tracker has not yet read when the reset comes is lost with
rx_fifo's contents, and its chirp waits for the next Line Start or its
deadline. A Frame Start that the tracker holds in the first cycle of the reset
leaves the link's frame as it was, as does one lost with rx_fifo's contents.
The link's next Line Start below the highest index seen in that frame then
moves the link to the new frame, as given in Frame state.

A link must start a Line Start's long packet no more than 8 rx_clk cycles
after the Line Start's header word. That leaves room for the idle cycle, a
short packet and further idle cycles between them. A Line Start that has
waited 115 clk_core cycles without its long packet ends, and its chirp is
settled as missing. The tracker counts only cycles in which it holds no entry,
so a tracker held up, for example by a Line Start that waits for its frame's
relay, never ends a wait early. A long packet that comes after the bound
follows no good Line Start and is taken under the rule below.

.. list-table:: Wait bound, in clk_core cycles (7.2 to an rx_clk cycle)
   :header-rows: 1

   * - Part
     - Cycles
   * - Longest gap from a Line Start's header to its long packet's header, 8 rx_clk cycles
     - 57.6
   * - Output queue delay of the LONG_START against the LINE_START, up to 2 rx_clk cycles
     - 14.4
   * - Difference in rx_fifo synchronizer delay between the two entries
     - 1
   * - Longest wait, before the tracker's own reading delay is taken off
     - 73
   * - Bound, 16 rx_clk cycles
     - 115

The lane case ``packet_gap`` sends every long packet 8 rx_clk cycles after its
Line Start with a short packet between, and measures a longest counted wait of
54 cycles. A link's next Line Start comes at least a long packet, 257 rx_clk
cycles, after the previous one, even when the PHY loses that packet, so the
bound always passes before the next chirp's long packet can arrive.

A Line Start of a chirp
beyond the window settles every unsettled chirp of the window as missing, and
its own packet is dropped. Each chirp later entering the window at or below the
highest index seen on the link is missing at once.

Links deliver packets in order, so a long packet that follows no good Line
Start belongs to a chirp after the highest index seen on its link in the link's
frame. This happens when the chirp's Line Start has an uncorrectable header.
The packet's LONG_START counts as a Line Start of the next index after the
highest (index 0 when none was seen in that frame). It settles the earlier
chirps as a Line Start does, settles that chirp itself as missing, and raises
the highest index to it. The packet is dropped and counted. The chirp so
settled either owns the packet or was never sent, so the rule never settles a
chirp whose packet is still to come, provided that the link sends no long
packet of another type between a Line Start and its long packet and keeps to
the wait bound. A packet of another type with an uncorrectable header there, or
a long packet later than the bound, would settle the waiting chirp, and the
rule would then take the next chirp as lost too. Short packets there are
harmless. When a Line Start's long packet never comes and the next Line Start
has an uncorrectable header, the wait bound settles the first chirp, and the
next chirp's long packet settles that chirp under this rule, so both are
rebuilt (lane case ``absent_line_lost``). After an rx reset the rule waits for
the next Frame Start or Line Start, since a packet right after the reset may
belong to the Line Start before it.

Deadlines
~~~~~~~~~

Each chirp has its own deadline, whether or not its Line Start has arrived.
The lane keeps a reference for the open frame and one for the pending frame. A
frame's reference is its latest Line Start announced on any link (running
count and time), or, before the first, its relayed Frame Start as the expected
time of its chirp 0. The expected time of chirp r is the reference time plus
(r - reference count) x ``chirp_interval_cycles``, which may be before or after
the reference. The deadline is ``timeout_cycles`` after the expected time.

A chirp is given its deadline when it enters the window and when its frame's
reference changes, and keeps the earliest deadline that it has been given.
A deadline fires exactly when the announcement that gives it reaches the
partition on ``ann_valid_in`` at least 10 cycles before it falls due, and
otherwise up to 10 cycles late. A chirp more than 15 chirps ahead of
its reference waits for a nearer reference, and one more than 32 chirps behind
is taken as 32 behind. A chirp of a frame that is not
open or pending has no deadline and cannot enter the window.

``timeout_cycles`` must exceed the time from a Line Start to its long packet's
LONG_END at the tracker, plus the largest lag between links. A long packet may
start 8 rx_clk cycles after its Line Start's header word and takes 257 words,
so it ends up to 265 rx_clk cycles (1,908 cycles) after the Line Start, and its
LONG_END reaches the tracker up to 39 cycles later. Chirps 0 to 2 take their
deadlines from the relayed Frame Start until a Line Start arrives, so the lead
of a Frame Start over its frame's first Line Start comes off their margin. The
default of 2,717 is those 1,947 cycles plus 600 cycles of lag plus 170 cycles
of lead, so links up to 600 cycles apart lose nothing when a Frame Start leads
its frame's first Line Start by up to 170 cycles. A longer lead shortens the
margin of chirps 0 to 2 by the difference.

``timeout_cycles`` plus that lag must also stay below ``chirps_per_frame`` x
``chirp_interval_cycles``. Otherwise a link whose Frame Start was lost could
deliver the next frame's chirp 0 before the deadline of the open frame's chirp 0
had passed, and it would be taken for it. The default and 600 cycles of lag
make 3,317 cycles, below the 9,000 of the smallest frame (4 chirps) at the
default interval.

Stream or rebuild
~~~~~~~~~~~~~~~~~

When chirp n is settled good, its slot is streamed to the top at one word a
cycle. When n is flagged, the tracker waits until n + 1 is settled and then
rebuilds n, except that the last chirp of a frame (index
``chirps_per_frame`` - 1) is rebuilt at once, without a later neighbour. Either
way the lane starts only when the top reports the chirp's bank quarter free on
``mrg_space`` and ``mrg_ready`` is high. A chirp once started is never stalled,
since the top never lowers ``mrg_ready`` within a chirp.

The rebuild reads the same address from the slots of n - 2, n - 1 and n + 1 in
one cycle, one word every two cycles at ``LANES`` = 1 (every cycle at 2), and
passes its two samples to the predictor. Its reads never pause, so the lane
sends the rebuilt words one every two cycles at ``LANES`` = 1 and one every
cycle at 2, 256 cycles for the chirp, even while the words of n + 2 arrive. The
predictor's arithmetic is given in
the next section. The product that sets the phase step is taken from the slots
of n - 1 and n - 2 whether they hold received or rebuilt words. The rebuilt
words go to the top and are written back into the slot of n, so that n can be
the earlier neighbour of n + 1.

.. list-table:: Predictor flags
   :header-rows: 1

   * - Flag
     - Set when
   * - prev_ok
     - n - 1 lies in the frame of n (n is not chirp 0) and holds a chirp
   * - phase_ok
     - n - 1 and n - 2 both lie in the frame of n
   * - next_ok
     - n + 1 lies in the frame of n and was received good

A slot holds a chirp when its chirp was received good or was rebuilt from at
least one neighbour. A chirp rebuilt from neither neighbour holds zeros, and the
chirp after it is rebuilt from its later neighbour alone. For example, when
chirps 0 and 1 of a frame are lost, chirp 1 is rebuilt from chirp 2 alone and
not as the mean of zeros and chirp 2. phase_ok needs no such test, because
zeros in the slot of n - 1 or n - 2 give a zero product and so u = 1.

The n + 2 rule
~~~~~~~~~~~~~~

Chirp n + 2 is written into the slot of n - 2. While n is good, or once the
rebuild of n has started, the slot of n - 2 is no longer needed except by that
rebuild, which reads each address before the writer reaches it. The writer
writes only below the predictor's read address. At ``LANES`` = 1 that address
moves one word every two cycles against the link's one word in 7.2, so the
writer waits only for port arbitration. At ``LANES`` = 2 the rebuild reads the
slot of n - 2 in every cycle, so the writer waits in its buffer until the
rebuild's last read. If chirp n is flagged and its rebuild has not started
when the LONG_START of n + 2 is read, the whole long packet of n + 2 is
dropped and counted, n + 2 is missing, and the slot keeps n - 2. Without this
rule the writer would either wait while rx_fifo overflowed or destroy n - 2
before the predictor read it.

The Line Start of n + 2 settles n + 1, and the rebuild of n may start four
cycles later. The tracker reads a LONG_START no earlier than the cycle after
that, so a rebuild that waits for nothing else has started when the rule looks.
n + 2 is therefore dropped only when the rebuild of n cannot start at once,
because the quarter of n is not free or ``mrg_ready`` is low. With one idle
link cycle between the Line Start and the long packet, the rebuild starts 8
cycles before the LONG_START of n + 2 is read. When the tracker was held up,
for example by a Line Start that waits for its frame's relay, both entries
wait in rx_fifo and the one-cycle spacing applies.

Slot port arbitration
~~~~~~~~~~~~~~~~~~~~~

Each slot RAM has one port. Predictor reads come first, then stream reads, then
write-back of rebuilt words, then the link writer. The link writer keeps a
buffer of link words, which covers its waits.

.. list-table:: Link writer buffer
   :header-rows: 1

   * - ``LANES``
     - Words
     - Covers
   * - 1
     - 4
     - A few cycles of waiting, as the rebuild reads every other cycle
   * - 2
     - 64
     - The words that arrive during the 256 cycles of a rebuild's reads

A link word reaches clk_core every 7.2 cycles, so at most 36 arrive in the 256
cycles of a rebuild. At ``LANES`` = 2 the buffer holds them, and also a full
rx_fifo that a tracker held up behind a Line Start passes on at one word a
cycle. 64 is the next power of two, which the buffer's pointers need. A full
buffer leaves the next payload word waiting in rx_fifo.

Concealment arithmetic
----------------------

.. include:: predictor.rst

Top merge and readout
---------------------

Bank v = 4p + r holds channel v, written only by lane p. The chirp with running
count c occupies bank addresses 64(c mod 4) to 64(c mod 4) + 63 in every bank,
so each bank is four chirps deep, with the chirp being written and the chirp
being read in different quarters. Link word 4k + r of lane p goes to bank
4p + r at address 64(c mod 4) + k, where c is the running count of the
chirp, which the top counts for each lane at ``mrg_last``. Each lane's four banks share one write-data
register, and writes have priority at each bank port.

The readout sends chirps in running-count order, group by group. Group k of
chirp c is ready when every lane has written its words 4k to 4k + 3 of that
chirp. Each bank then loads its word into the 1,024-bit staging register in a
cycle in which it is not written. The staging register works in two halves,
banks 0 to 7 for beats 0 and 2 of a group and banks 8 to 15 for beats 1 and 3.
Each half reads its next group ahead and keeps the word only if the last beat
that it feeds has left, and otherwise reads it again. A group's first beat
leaves once all sixteen words of the group are in. Without the read-ahead, the
readout fell behind streaming lanes by up to 41 cycles. A lane writes each bank at most once in four cycles,
so a load waits at most one cycle.

``mrg_space`` has one bit per bank quarter. Bit q is high while quarter q is
free for that lane, that is, while the lane's chirp in quarter q has been read
out. It falls when the lane's first word into quarter q arrives, and rises when
the readout has sent the last beat of the chirp in quarter q. A lane starts a
chirp only when the bit of its quarter is high.

``m_axis_tready`` low stops the readout. The quarters stay occupied, the lanes
stop starting chirps, and a lane drops an arriving chirp once its window is
full, which is counted.

Latency budgets
---------------

These are in clk_core cycles at ``LANES`` = 1.

.. list-table:: Rebuilt sample, from slot read to bank write
   :header-rows: 1

   * - Step
     - Cycles
   * - Slot read and capture register
     - 2
   * - Predictor, 11 stages, and the second sample of the word
     - 12
   * - lane_out register
     - 1
   * - Two top slices on the link
     - 2
   * - Bank write issue
     - 1
   * - Total, against 24
     - 18

.. list-table:: Merged chirp, from the slowest lane's end of chirp n + 1 to the last beat of n
   :header-rows: 1

   * - Step
     - Cycles
   * - Last slot words, CRC result and tag through rx_fifo
     - 39 at most
   * - Rebuild issue, 512 samples at one a cycle
     - 512
   * - Pipeline to the bank, above
     - 18
   * - Last bank read, four beats and the output slice
     - 7
   * - Total, against 600
     - 576

The interval starts at the end of the long packet of n + 1 on the slowest
link, and n + 1 is settled no later than the LONG_END of that packet. A packet
that is stored settles n + 1 at its LONG_END. A packet that is dropped,
including one that follows no good Line Start, settles it at its LONG_START,
before the packet ends. A packet whose header is uncorrectable settles it at
its HEADER_ERROR entry, and an rx reset settles it at once. A packet that never
comes settles it at the wait bound, 115 cycles after its Line Start. The last
word of n
therefore leaves the partition well before the packet of n + 1 ends, at
``LANES`` = 1 as the table shows.

.. list-table:: Merge of a rebuilt n when n + 1's packet is not stored
   :header-rows: 1

   * - Fault of n + 1
     - Lane case
     - Cycles from the last word of n to the end of n + 1's packet
   * - Line Start header uncorrectable
     - ``line_lost``
     - 1,287
   * - Long packet header uncorrectable
     - ``packet_error_merge``
     - 1,292
   * - rx reset between the Line Start and the long packet
     - ``reset_wait``
     - 1,390
   * - Line Start header uncorrectable, after the long packet of n never came
     - ``absent_line_lost``
     - 1,287

A chirp n + 1 that sends no long packet is settled at the wait bound, about
1,750 cycles before its packet would have ended, so its n is merged well
within the budget. In lane case ``packet_absent`` the rebuild of n starts
2,143 cycles before the LONG_START of n + 2 is read.

The testbench cannot see a slot read or a bank write, so it reports
``rebuild_latency_cycles`` from the ports as an upper bound. For a rebuilt chirp
in a run without back-pressure, it takes the cycles from the end of the later
neighbour's long packet on the link to the chirp's first AXI beat, and subtracts
the parts of that interval that are not on the sample's path, each at its
structural least.

.. list-table:: Parts of the port-level interval off the sample's path
   :header-rows: 1

   * - Part
     - Least cycles
   * - Receiver writes LONG_END four rx_clk edges after the packet ends, then two synchronizer flops, the FIFO output register and the tracker
     - 32
   * - Slot settles, rebuild starts, first read issues
     - 3
   * - Reads of the first group's words 0 to 3
     - 6
   * - Last bank write of the group to its first AXI beat
     - 2
   * - Total subtracted
     - 43

``rebuild_cycles`` is taken as the cycles between the first beats of groups 0
and 63 of a rebuilt chirp, scaled by 64/63 and rounded up.

The own test ``tests/latency`` binds a probe into the design, measures the
latency from each slot read to its bank write, and fails if the port-level
figure is ever below it.

Memories
--------

All 32 macros are fakeram_256x64 (16.72 by 42.0 um, pins on the west edge on
M4, obstructions on M1 to M4). The kit gives only a typical Liberty view, so
sign-off derates them by 10%, and every figure that depends on them is an
estimate. The project's simulation model (``tb/fakeram_256x64.sv``) writes
without the kit model's OR of old and new data. Each partition has four slot
RAMs and the top sixteen cube banks.

Floorplan
---------

The sizes below come from the first synthesis of each level.

.. list-table:: Measured content
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - Macros
   * - chirp_lane at ``LANES`` = 1
     - 33,689
     - 4,596.0 um2
     - 4 slot RAMs, 2,809.0 um2
   * - chirp_merger, partitions aside
     - 11,162
     - 1,676.6 um2
     - 16 cube banks, 11,236 um2

``LANES`` is 1, which brings the partition nearest the planned 26,000 cells.
The predictor alone synthesized to 12,860 cells at ``LANES`` = 1 and 25,203 at
``LANES`` = 2, so the partition would hold about 46,000 cells at 2. That figure
comes from the predictor's own synthesis, not from a synthesis of the whole
partition at ``LANES`` = 2.

As placed, the block holds more cells than the requirements' 118,000 (four
partitions of 26,000 and a top of 14,000). Scan, the clock trees with their
leaf pads, about 3,900 hold buffers and the timing repairs add about 4,400
cells to each partition after synthesis. Its 5,719 flops and the SLVT and
LVT mapping that meets 1.125 GHz at SS already put it at 33,784 cells at
synthesis.

.. list-table:: Cells as placed
   :header-rows: 1

   * - Level
     - Cells
     - Macros
   * - chirp_lane, each of four
     - 38,160
     - 4 slot RAMs
   * - chirp_merger, partitions aside
     - 18,156
     - 16 cube banks
   * - Block
     - 170,796 against about 118,000
     - 32 against 32

The counts are those of ``make slvt-share`` on the layouts of both levels
signed off at d6b4e1e, which counts every standard cell but taps, fillers
and decaps.

The partition's core is (4,596.0 + 2,809.0) / 0.54 = 13,713 um2, kept at the
plan's aspect of 190 to 60. That gives a core of 208.17 by 65.88 um (244 rows)
and, with one row of margin on every side, a die of 208.71 by 66.42 um. The
plan's 190 by 60 um was sized at 0.13 um2 a cell and is too small for the
measured logic. The four slot RAMs stand in a row on the south edge from its
west end, oriented MY, R0, MY, R0, so that slots 0 and 1 and slots 2 and 3 face
each other across 18.9 um pin channels. rx_clk, rst_rx_n and the link are on
the west edge and every other pin on the east edge, all on M4.

The top's outline is an L whose bounding box is W by H with W = 1.6 H, and
whose northeast W/3 by H/2 belongs to the lockstep safety controller. The top's
cells (1,677 um2), the banks (11,236 um2) and the four placed partitions
(55,450 um2) make 68,362 um2, which at 52% needs an L of 131,466 um2. The L is
five sixths of its box, so H = 314.0 um and W = 502.4 um, snapped to a die of
503.28 by 315.36 um with the inner corner at (334.80, 157.68). The partitions
stand along the west edge at a pitch of 77.76 um with 11.34 um channels. The
bank field runs from x = 324.86 to 498.94 um and y = 21.60 to 114.24 um in the
short leg, reaching 10 um west of the inner corner as the review asked.

Die outline
-----------

The outline is fixed at RTL freeze and does not change after it. Each die's
bounding box comes from the starting utilization (54% in the partition and 52%
at the top) with W = 1.6 H for the top's L, as derived above.

.. list-table:: Die outlines
   :header-rows: 1

   * - Level
     - Bounding box
     - Area
     - Shape
   * - chirp_lane
     - 208.71 by 66.42 um
     - 13,862.5 um2
     - Rectangle
   * - chirp_merger
     - 503.28 by 315.36 um
     - 158,714.4 um2 (box), 132,148.5 um2 (L)
     - L, with the northeast 168.48 by 157.68 um taken out from the inner
       corner at (334.80, 157.68)

Power
-----

Both levels run from one supply pair, VDD and VSS. The static drop allowed on
each rail is 2.5% of the supply. Of that, 2.0% belongs to the top, from the
bumps down to the partitions' supply pins, and 0.5% to each partition's own
grid. Each SRAM is taken at 2.0 mW, since the kit's RAM views give no power.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layers
     - Pitch
     - Fed from
   * - chirp_lane
     - M1 and M2 rails, M5 and M6 straps
     - 2.7 um on M5, 5.4 um on M6
     - Its M6 straps, which are its supply pins
   * - chirp_merger
     - M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 mesh
     - 5.4 um on M5, M6 and M7, 10 um on M8 and M9
     - Bump points on M9

In the partition the M2 rails are joined to the M1 rails along their whole
length, and the M5 straps stand at half the M6 pitch, so that a row that ends
at a slot RAM's halo lies within 2.7 um of a strap. The top's M7 straps drop
onto the partitions' M6 pins through vias placed at
a 78 nm cut pitch, and the RAMs' M4 pins are joined from the M5 straps that
cross them. The partition's abstract gives each M6 supply pin in 2.7 um
pieces rather than as one shape across its width, since the top's drop
analysis feeds each pin shape's current in at one point at its centre. Each
top M7 strap then lands on a piece of its own. The M8 and M9 straps are 1.8 um wide, close to the 2 um that the
kit's rules allow. Each rail has a 16 um bump every 50 um in both directions,
over a crossing of its own M8 and M9 straps, with the VSS bumps midway between
the VDD bumps. A bump feeds its M9 strap at three points 6 um apart. The
top's flow writes those points, and sign-off takes them as the grid's sources.
The kit gives M8 and M9 no resistance, so the flow sets their resistance to
the extraction rules' values before any drop analysis.

Clock trees
-----------

``clk_core`` enters the top at a pin near the inner corner of the L. Its tree
has one branch to each partition's ``clk_core`` pin, one to the bank field and
one to the top's logic in the west leg. Each partition builds its own
``clk_core`` tree from its pin, and the top pads its branches so that the mean
arrival at the partitions' registers matches the mean at its own. A
partition's branch is padded only while ``clk_core`` reaches its pin less than
230 ps after its ``rx_clk`` at SS on the extracted layout, 255 ps on the
placement estimate of the tree stage, which reads the pins later. Where that
limit stops a branch short, the partition's registers stay earlier than the
top's mean. Across the
hierarchy, measured flat over every ``clk_core`` sink with the RAM clock pins
included, insertion must stay within 600 ps and skew within 100 ps.

The tree builder balances the leaves of a level only to about 60 ps at SS, and
the readout's staging registers behind their clock gates spread wider still.
Both levels therefore pad their early leaves after the tree is built. Every
leaf net whose registers' mean arrival at SS lies more than 15 ps before the
latest leaf's gets a BUFx4 in front of its registers. Every level of the tree
is built from BUFx12 on M5, so that the spread scales alike from FF to SS.
A BUFx4 keeps the clock slew within the 60 ps allowed at TT for about a dozen
registers. Each level's routed ECO therefore raises to BUFx8 each pad whose
clock pins' slew passes 65 ps at SS. In the partition, a gated leaf driven
straight from a tree buffer can spread its registers over 45 um, where the
wire sets the slew and a stronger driver gains only a few ps. The
partition's ECO gives each such leaf whose clock pins pass 55 ps at SS a
BUFx8 at its registers' centre. The top's last ECO swaps the clock
buffers of cube RAMs more than 25 ps after the registers' mean at SS, and
the leaf buffer ahead of them where it drives only such RAMs and register
pads, to SLVT. It also swaps the top's buffers behind each partition's
link-domain scan chain end to RVT, since the partition's view gives that
output one, late, clock-to-output and the true path is about 90 ps shorter
at FF. Those swaps change no cell's footprint and no wire.

.. list-table:: clk_core skew budget across the hierarchy
   :header-rows: 1

   * - Part
     - SS
     - TT
     - FF
   * - Top's registers, either side of their mean
     - 22.5 ps
     - 20 ps
     - 17.5 ps
   * - Partition's registers, either side of their mean
     - 22.5 ps
     - 20 ps
     - 17.5 ps
   * - Banks and slot RAMs
     - inside their registers' spread
     - inside
     - inside
   * - Partitions' clk_core pins, spread of arrivals
     - 10 ps
     - 8 ps
     - 6 ps
   * - Mean of the partitions' registers against the top's
     - 10 ps
     - 8 ps
     - 6 ps
   * - Skew across the hierarchy, at most
     - 65 ps
     - 56 ps
     - 47 ps
   * - Margin against 100 ps
     - 35 ps
     - 44 ps
     - 53 ps

The skew at most is the sum of the four rows above the banks' row, since the
latest register of one level and the earliest of the other each lie within
their excursion of their level's mean. Insertion is budgeted at SS, where it
is largest, and measured without derating, as the clock report measures it.

.. list-table:: clk_core insertion budget at SS
   :header-rows: 1

   * - Part
     - Budget
   * - Top, from the clk_core port to each partition's pin
     - 255 ps
   * - Partition, from its pin to its latest register
     - 315 ps
   * - Top's registers
     - 570 ps
   * - Hierarchy, against 600 ps
     - 570 ps

SRAM clock pins hang on buffers of their own, aimed 15 ps before the mean
arrival of the registers that feed them at SS, so that they lie inside their
registers' spread and add nothing to the skew. A pin that no tap brings late
enough gets BUFx2 pads in front of its buffer. Every RAM input has a short path
from a register and needs about 50 ps of hold at FF, which hold buffers on the
data paths provide, within the hold-buffer budgets of both levels. The write
paths have the setup slack to pay for them, and each lane's four banks share
one write-data register.

In shift mode the tester clock drives every clock port. The top brings it to
each partition's ``rx_clk`` pin from the pad beside the partition and to its
``clk_core`` pin through the trunk, so the two pins of a partition see
different arrivals. The top's tree must deliver ``clk_core`` 100 to 255 ps
after ``rx_clk`` at each partition, at every corner and before derating. The
partition's shift constraints give each pin one arrival, 280 ps apart, which
covers 255 ps with 5% of OCV on both trees. One value per pin is used because
OpenSTA does not remove the difference of a pin's early and late source
latency from paths inside one domain, and would skew every such path by it.
The offset of 280 ps is the worst case for paths from rx_clk into clk_core.
Paths the other way end at the first stages of the read pointer's
synchronizers, whose hold check is removed like that of the write pointer's
(see "Partition port budgets"), at reset synchronizers fed from the ports, and
at lockup latches, which hold their data for half a period. Flat timing of
both levels in shift mode, at every corner, checks the real offsets.

.. list-table:: Clock arrival at the partition's pins in shift mode
   :header-rows: 1

   * - Pin
     - Arrival in the partition's constraints
     - Top's tree at SS, TT and FF
   * - rx_clk
     - 20 ps
     - 15 to 40 ps
   * - clk_core
     - 300 ps
     - 100 to 255 ps after rx_clk

Each ``rx_clk`` tree stays inside its partition, with at most 350 ps of
insertion and 80 ps of skew. ``cfg_clk`` has a small tree at the top, padded at
its port to ``clk_core``'s mean arrival. Clock gates are ICG cells whose test
enable is ``scan_en``. They sit on the predictor, the slot capture registers,
the read staging and the AXI slice. The read staging's gates take the clock
about 260 ps ahead of their registers, so the enable that ``m_axis_tready``
drives has little time behind its 450 ps input delay. The top's functional
ECO swaps each gate whose enable keeps under 20 ps of setup slack to its SLVT
twin, of the same footprint. Clock wires are estimated on M5, whose
resistance per micron is a third of the kit's default estimate.

Scan
----

Every flop except a reset synchronizer's is a scan flop (SDFHx1). Chains are
stitched by location after placement, inside one level, with at most 300 flops
each. A chain keeps to one clock domain where it can, and where it must cross
into another it passes a DLLx1 lockup latch clocked by the domain that it
leaves. No chain ends on the first stage of a synchronizer. The kit's scan flop
has only an inverted output, so a chain inverts at every flop, and a tester
pattern must allow for the parity of the chain's length.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Where
   * - chirp_lane
     - 24
     - ``scan_in[23:0]`` to ``scan_out[23:0]``
   * - chirp_merger
     - 116
     - The partitions' 96 chains on the top's first 96 scan ports, then the top's own 20

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) every clock port carries the
same 100 MHz tester clock, and the reset synchronizers follow their ports.

Partition port budgets
----------------------

The top drives every partition input from a flop near the partition's east
edge and captures every output in its first link slice, so the partition's
budgets follow from one core period split between the levels.

.. list-table:: Partition port budgets (func mode)
   :header-rows: 1

   * - Ports
     - Budget
   * - clk_core inputs
     - Arrive 350 ps at most and 20 ps at least after the mean clock arrival
   * - clk_core outputs
     - Leave 350 ps before the next edge (output delay 350 ps, 0 at least)
   * - rx_data and rx_valid
     - 2,450 ps at most and 250 ps at least against rx_clk at the pin, the
       top's 2,300 and 250 ps plus the short feed-through
   * - scan_in and scan_out
     - 400 ps at most in and out, 20 ps and 0 at least. Of the one period
       that bounds a scan path from the top's port to a chain's end, the top
       keeps 400 ps for its tree's 255 ps to the partition's pin, its port
       delay of 50 ps and 95 ps of wire, and the partition the rest for the
       wire to the chain's end. The kit's scan flop times SI whatever
       ``scan_en`` holds, so these paths are timed in func mode too.
   * - Drivers and loads
     - BUFx4_ASAP7_75t_L, 5 fF

In shift mode every port has 3,500 ps in and out against the tester clock,
with each clock pin at its arrival in "Clock trees". An output's hold counts
from rx_clk's mean arrival at the partition's registers, since the top's
tester strobes against the mean arrival at the top's own registers, which
comes before the partition's clk_core registers. The top delays a link-domain
chain's end to its port as far as its own shift constraints ask. The D pins of the FIFO's
read register and of both pointers' first synchronizer stages have no hold
check in shift mode. They are scan flops whose scan enable is ``scan_en``, so
they take SI while shifting, and the word that the other clock launches at D
is never stored. ``make shift-exceptions``
proves this for each pin on the final netlist.
