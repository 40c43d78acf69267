Protocol models
===============

Two small Murphi models check the ownership protocols of the chirp merger
before and beside its RTL. ``model/murphi/slot_window.m`` holds the slot window
of one lane. ``model/murphi/bank_ring.m`` holds the cube bank ring of the top.
Each model is a scaled-down copy of the rules in this specification, checked
exhaustively by the explicit-state model checker rumur. This section tells you
what each model holds, what it checks and leaves out, what it found, and which
rules the specification left open that the models had to settle.

Running the models
------------------

Install rumur from the Debian package ``rumur`` and run::

   make -C model/murphi

The make target calls ``model/murphi/run.sh``, which turns each model into a C
verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads. It prints a progress line every 15 s and a PASS or FAIL line per model.
The command exits non-zero when a model reports an error, misses one of its
cover points, does not finish within 300 s, or cannot be built. Logs and
verifiers go to ``build/murphi/``.

.. list-table:: Results with three threads (``make model THREADS=3``)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - slot_window
     - 6,323,868
     - 35,413,959
     - 99 s
   * - bank_ring
     - 179,408
     - 1,103,880
     - 12 s

The top-level make sets ``THREADS`` for the flows, so give the thread count on
its command line as above. Set in the environment, it is overridden.

Slot window model
-----------------

The model holds the tracker of one lane with its four slots, the link that
feeds it, the frame relay and the readout's quarter releases. Each slot has
three addresses instead of 256. The link sends two frames of four chirps, so
running counts go from 0 to 7, and chirp 3 is the last chirp of frame 1.

Each rx_fifo entry is a message to the tracker. A handler that gets an entry
which it cannot take in its present state stops the check with an error.

.. list-table:: What the environment may do
   :header-rows: 1

   * - Actor
     - Events
   * - Link
     - Frame Start, sent or with an uncorrectable header. Line Start of any index
       at or above the next, so whole chirps may be absent. Line Start with an
       uncorrectable header, followed by its long packet. Long packet good,
       CRC-bad or ended early at any word. Long packet header uncorrectable,
       in place of its chirp's long packet. Long packet lost, after which the
       link sends no header until the tracker's wait bound has passed.
       rx reset before or inside a long packet, resuming at the same chirp's
       long packet, at the next packet, or at the next chirp's long packet
       when its Line Start fell in the reset
   * - Frame relay
     - Frame 1 at any time, frame 2 at any time after the lane opened frame 1
   * - Deadlines
     - The deadline of any unsettled chirp in the window, at any time
   * - Readout
     - Frees the quarter of the oldest chirp sent and not yet read out, at any
       time

Each slot word carries a tag with the chirp whose data it holds, taken from
the link and not from the tracker's bookkeeping, and whether the data is
received, verified by a good CRC, or rebuilt. The tracker runs the rules of
"Frame state", "Settling a chirp", "Stream or rebuild", "The n + 2 rule" and
"Slot port arbitration". A rebuild reads the three neighbours at one address
per step and sends and writes back each word in a later step, so the link
writer can interleave with both.

.. list-table:: Checks of the slot window model
   :header-rows: 1

   * - Check
     - How
   * - Ownership
     - Every slot write asserts that the word overwritten is not needed. Chirps
       n - 2 and n - 1 are needed until the rebuild of n has read that address,
       and every chirp not yet sent is needed. Only its own rebuild may write
       the slot of a settled chirp
   * - Data
     - A streamed word must hold verified data of chirp n. A rebuild reads n - 1
       and n - 2 when the predictor flags use them and n + 1 when it is good,
       and each must hold verified or rebuilt data of that chirp
   * - Order
     - A checker at the top expects chirps in running-count order and each
       once
   * - Long packet without a Line Start
     - The chirp that such a packet settles must not come after the packet's
       own chirp on the link, so no chirp is settled before its packet can
       arrive
   * - Every chirp sent
     - Every rule asserts that it raises a bounded progress measure, so every
       run ends. Only an idle rule, enabled once every chirp has been sent,
       keeps a finished run going, so a stop anywhere else is reported as a
       deadlock
   * - Coverage
     - Cover points for the n + 2 drop, the n + 2 writer during a rebuild, the
       read address passing a waiting writer, the last chirp rebuilt while the
       next frame is pending, the first chirp of a frame rebuilt, Line Starts
       behind and beyond the window, a long packet without a Line Start that
       settles its chirp, one right after an rx reset, a long packet's header
       error, an rx reset and the wait bound that settle a waiting Line
       Start's chirp, and the other special cases. A cover point never reached fails the run

The model leaves out the timing of the design. It does not model rx_fifo
depth, the link writer's buffer or the word rates, so it cannot show
that the buffer never overflows. The writer simply waits until its address is
below the read address. It leaves out ``enable``, a change of
``chirps_per_frame``, HEADER_CORRECTED entries, counters, the predictor's
arithmetic and LANES. It has one lane, so other lanes appear only through the
relay's timing. A short packet's header error changes no tracker state, so the
model sends none between a Line Start and its long packet. The wait bound is a
step of its own after a lost long packet. The model holds the link's gap rule
as the bound passing before the link's next header, so it cannot show a long
packet that comes later than the bound.

Bank ring model
---------------

The model holds four lane writers, sixteen banks of four quarters, the readout
with its staging register, the ``mrg_space`` bits and ``m_axis_tready``. A
chirp has two groups instead of 64, and running counts are kept mod 8. A lane
writes a group into its four banks in one step. Each lane's part of a group is
loaded in its own step, and the four beats leave one at a time while tready is
high. Lanes are a symmetric type, so rumur merges states that differ only in
the naming of lanes.

.. list-table:: Checks of the bank ring model
   :header-rows: 1

   * - Check
     - How
   * - Quarter ownership
     - A lane's write asserts that the readout has sent the last beat of the
       chirp it overwrites and has loaded that group
   * - Readout after writes
     - A load asserts that every lane has written the group for the readout's
       chirp
   * - Order
     - Each beat asserts that the staged words belong to the readout's chirp,
       and the readout's count moves by one per chirp
   * - No deadlock
     - A liveness property asks that from every state the readout can return
       to chirp 0 with an empty staging register, so each chirp can leave
       whenever tready is high often enough

The liveness check is "always, some continuation reaches the state". It does
not rule out a schedule that starves one rule forever, which the hardware's
fixed priorities exclude. The model leaves out bank port conflicts, the latency
of the link slices and of the ``mrg_space`` bits, and the AXI output slice.

What the models found
---------------------

Each finding below is a rule that breaks a check. The first three are rules of
the specification as it was written before the models, and the fourth is the
specification before the wait bound. The last is a simpler form of the rule
for a long packet without a Line Start, without its rx reset condition. ``tests/cases/murphi/`` holds a patch per finding that puts the rule
back into a copy of the model, and the trace that it gives. Rebuild the traces
with ``make -C model/murphi traces``, which fails if a patched model passes.
The committed model holds the rule in the last column.

.. list-table:: Findings
   :header-rows: 1

   * - Case
     - Trace in plain words
     - Rule the model holds
   * - settled_chirp_stored
     - The Line Start of chirp 0 is read. Its deadline passes before its long
       packet starts, so chirp 0 is flagged. The long packet still follows a
       good Line Start of a chirp in the window, so the specification stores
       it, and its words are written into the slot of a flagged chirp that is due to be
       rebuilt. A late first Line Start after the deadline does the same,
       because the specification drops only a second Line Start
     - A long packet is stored only if its chirp is still unsettled when
       LONG_START is read. A Line Start of any settled chirp is dropped with its
       packet
   * - reset_before_long_packet
     - The Line Start of chirp 0 is read. An rx reset then starts before chirp
       0's long packet and ends after chirp 1's Line Start. The next entry is
       chirp 1's LONG_START, which directly follows the Line Start of chirp 0,
       so chirp 1's payload is stored and sent as chirp 0 with a good CRC
     - The tracker takes an rx reset, synchronized into clk_core as for
       rx_fifo, as the end of any Line Start claim and of any packet in
       progress
   * - lost_frame_start
     - Frame 2's Frame Start has an uncorrectable header on this link, so the
       lane still takes the link's chirps for frame 1. Chirp 0 of frame 1 never
       came and its deadline has not passed when frame 2's chirp 0 arrives.
       That chirp is stored and sent as chirp 0 of frame 1
     - A chirp's deadline passes before its link can send the same index of
       the next frame. The specification sets only a lower bound on
       ``timeout_cycles``. It also needs ``timeout_cycles`` plus the largest lag
       between links to stay below ``chirps_per_frame`` x
       ``chirp_interval_cycles``. The model holds this as a condition on the
       link
   * - absent_packet_stored
     - The Line Start of chirp 0 is read and its long packet is lost. Chirp
       1's Line Start has an uncorrectable header, so the Line Start of chirp 0
       still waits, and chirp 1's long packet is stored and sent as chirp 0
     - A Line Start that has waited for its long packet past the wait bound
       ends, and its chirp is settled as missing
   * - orphan_after_reset
     - The Line Start of chirp 0 is read. An rx reset ends its claim, and the
       link resumes at chirp 0's long packet. A rule that takes every long
       packet without a Line Start as the packet of the chirp after the
       highest index settles chirp 1 as missing, although chirp 1 is still to
       come
     - A long packet without a Line Start settles the chirp after the highest
       index only when the tracker has read a Frame Start or a Line Start
       since the last rx reset

The model also shows that chirp n is always settled when the LONG_START of
n + 2 is read, so the n + 2 rule never meets an unsettled n.

One weakness came up while writing the models that they do not check. The
model has no timing, so it lets the LONG_START of n + 2 come before a rebuild
of n that could already start. In the design that order does not occur. When chirp n fails its
CRC and chirp n + 1 loses its long packet, the packet's header error or the
wait bound settles n + 1, and the rebuild of n starts 2,247 and 2,143 cycles
before the LONG_START of n + 2 is read (lane cases ``packet_lost`` and
``packet_absent``). When both entries
wait in rx_fifo behind a held-up tracker, the LONG_START is read one cycle
after the rebuild starts (lane case ``relay_late``). When n + 1 loses its Line
Start instead, its own long packet settles it, as "Settling a chirp" gives.

Decisions the models forced
---------------------------

The specification leaves these rules open. The models take the choices below,
and the RTL should match them or the models should change.

.. list-table:: Slot window decisions
   :header-rows: 1

   * - Open point
     - Choice in the model
   * - When chirp n counts as sent
     - After its last rebuilt word has been sent and written back. The next
       chirp's reads never overlap that write-back, so the port priority of
       "Slot port arbitration" never makes a write-back lose to a read of the
       same slot
   * - Which link writes wait for the read address
     - Every link write during a rebuild, including the pending frame's chirp 0
       while the last chirp of a frame is rebuilt at once
   * - A deadline between a Line Start and its long packet
     - The chirp is settled and its long packet is dropped when it starts
   * - A header error between a Line Start and its long packet
     - A long packet's header error settles the chirp as missing and ends the
       Line Start's claim. A short packet's changes nothing
   * - A Line Start whose long packet is lost
     - The wait bound settles the chirp as missing and ends the Line Start's
       claim, before the link's next header
   * - An rx reset between a Line Start and its long packet, or inside it
     - The chirp is settled as missing, and the packet that follows the reset
       is dropped
   * - A packet header inside a long packet
     - Cannot happen once the tracker takes rx resets. The model reports it as
       an error
   * - A Line Start before any Frame Start on its link
     - Dropped, and it settles nothing
   * - A Line Start of a frame neither open nor pending
     - Dropped with its packet, but it still settles earlier chirps of the
       window and raises the highest index seen
   * - A long packet after a dropped Line Start
     - Follows a good Line Start, so it is dropped and settles nothing
   * - The highest index seen on the link
     - Kept for the link's current frame and cleared at its Frame Start.
       Chirps are compared in frame and index order, so a chirp of a frame
       older than the link's is missing when it enters the window
   * - A relayed Frame Start with no open frame
     - Opened at once, also right after the lane has sent the last chirp of its
       frame

.. list-table:: Bank ring decisions
   :header-rows: 1

   * - Open point
     - Choice in the model
   * - The bank quarter of a lane's chirp
     - The top counts each lane's chirps at ``mrg_last`` and takes the count mod
       4. The sentence on link words in "Top merge and readout" uses r for both
       the receiver and the running count, and the address term means the
       running count
   * - Width of that count
     - At least 3 bits. With 2 bits the readout cannot tell a lane four chirps
       ahead from one that has not started the readout's chirp, waits for it,
       and the liveness check fails
   * - When the staging register takes the next group
     - After the fourth beat of the group has been accepted
   * - When a quarter bit rises
     - When the last beat of the chirp is accepted, for every lane at once
   * - When a lane sees a quarter bit fall
     - Before it next starts a chirp in that quarter, three chirps later
