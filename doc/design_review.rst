Design review
=============

The plan was reviewed before design work by engineers who had no part in it.
They worked concrete cases through it and recomputed its budgets. Each finding
below was shown with a failing case, and the plan was fixed for each. The last
column names the test or run that covers the finding. A bench run is named by
its plusargs, for example ``test=workload``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At ``LANES`` = 1, the Line Start of chirp n + 2 arrives about 385 cycles
       after n + 1 ends, while n is still being rebuilt (about 542 cycles). A
       window of n to n + 1 dropped it, and every second chirp of the frame was
       then concealed after a single CRC error.
     - serious
     - The window is n to n + 2, and n + 2 writes the slot of n - 2 only below
       the predictor's read address.
     - Bench ``test=review_latency``, one CRC error at ``LANES`` = 1. The slot-window Murphi model includes the n + 2 arrival.
   * - R2
     - The readout read all sixteen banks in one cycle with writes given
       priority. Two lanes rebuilding on opposite phases, or one lane streaming,
       left no common free cycle, and the last beat left near 825 cycles
       against 600.
     - serious
     - Each bank loads the staging register in a free cycle of its own, and the
       beats go out when all sixteen words are in.
     - Bench ``test=review_latency``, two lanes rebuilding on opposite phases and one rebuilding while the others stream, merge latency at most 600. tests/top merge runs.
   * - R3
     - Two rows of eight banks with pin channels are about 180 um wide against a
       short leg of about 155 um, which left at most 5.4 um for each shared pin
       channel, too little for the SRAM pins' hold buffers.
     - serious
     - The bank field extends west of the inner corner, with 10 um shared
       channels.
     - Top floorplan and global route in ``make merger``: banks placed west of the inner corner, 10 um shared channels, no overflow. Not yet detailed-routed.
   * - R4
     - With ``m_axis_tready`` low for a long time, a rebuild started into a
       full bank ring. Its samples waited in the pipeline for thousands of
       cycles against the 24-cycle bound, and the n + 2 writer caught up with
       the stalled read address.
     - serious
     - The top reports on ``mrg_space`` whether a lane's next chirp has a free
       bank quarter. A lane starts a chirp only then, and the top never lowers
       ``mrg_ready`` within a chirp.
     - Bench ``test=review_backpressure``, rebuild latency bound at most 24 under long back-pressure. The bank-ring Murphi model includes back-pressure.
   * - R5
     - SRAM inputs need about 50 ps of hold at FF. On the register tree, two
       buffers for each of the top's 1,184 bank inputs took 9.5% of the top's
       cell area against the 10% cap on hold buffers.
     - moderate
     - SRAM clock pins sit on branches about 40 ps early, and each lane's four
       banks share one write-data register.
     - Hold-buffer share script (``make hold-buffers``), after the clock tree:
       3.77% of the partition's cell area, and the partition's final stage
       report, 4.71%. The clock tree stage reports where each RAM's clock
       pin arrives against its registers.
   * - R6
     - With chirps n - 1 and n lost on a target rotating by 60 degrees a chirp,
       u = 1 rebuilt n at half amplitude, and at 90 degrees at zero.
     - serious
     - u is taken from the slots of n - 1 and n - 2 whether they hold received
       or rebuilt words.
     - Bench ``test=review_directed`` against tests/cases/bench, and tests/predictor rotating cases at 60 and 90 degrees.
   * - R7
     - x[n - 2] = (12000, 0) and x[n - 1] = (2, -1) round to a zero product,
       whose normalization was undefined.
     - moderate
     - u = 1 when the rounded product is zero.
     - Bench ``test=review_directed`` and tests/predictor reduction cases.
   * - R8
     - A chirp whose Line Start had arrived never timed out, so an rx reset
       held after it stalled every lane. A timer chained from the previous
       deadline drifted, so no value of ``timeout_cycles`` served a silent
       link.
     - serious
     - Each chirp has a deadline of its own, ``timeout_cycles`` after its
       expected time.
     - Bench ``test=review_silent``: an rx reset held after a Line Start, a silent link, seven chirps lost and recovered.
   * - R9
     - rx_fifo's pointers were each reset from one side only. An rx reset set
       the write pointer to 0 with the read pointer at 3, and the core read 29
       stale words including an old good end tag.
     - serious
     - Each side's reset is synchronized into the other, and both pointers stay
       in reset until both sides have released.
     - Bench ``test=reset_steps`` and tests/receive rx_fifo runs with resets of either side at random pointer values.
   * - R10
     - With back-to-back frames, the next Frame Start reached a lane that still
       owed the last chirp of the previous frame, so that chirp was lost or the
       readout waited forever.
     - serious
     - Slots and quarters follow a running chirp count across frames, the last
       chirp of a frame is rebuilt without a later neighbour, and a lane enters
       the next frame only after sending the last chirp.
     - Bench ``test=review_frames``: back-to-back frames, the last chirp lost on one lane, one link 400 cycles behind.

Second review
-------------

A second reading of the plan and the requirements found the cases below before
the RTL was written. Each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Chirp n is CRC-bad, n + 1 is good, and back-pressure keeps ``mrg_space``
       low, so the rebuild of n cannot start. Chirp n + 2 arrives inside the
       window, but its slot still holds n - 2, which the predictor has not
       read. A waiting writer lets rx_fifo overflow, and a writer that does not
       wait destroys n - 2.
     - serious
     - When the long packet of n + 2 begins and the rebuild of n has not
       started, the whole of n + 2 is dropped and counted, and n - 2 is kept.
     - Bench ``test=review_backpressure``, and the slot-window Murphi model.
   * - S2
     - Deadlines taken from the lane's own last Line Start fail after a frame
       gap, where chirps 0 to 2 of the next frame are declared missing at once,
       and on a link silent since reset, whose later chirps never get a
       deadline, so the top waits forever.
     - serious
     - Each frame has a reference, its latest Line Start announced on any link,
       or its Frame Start before the first. Deadlines count from it in either
       direction.
     - Bench ``test=review_frames`` (frame gap) and ``test=review_silent`` (link silent since reset).
   * - S3
     - A lane cannot tell a late copy of a Frame Start from another link from
       the next frame's Frame Start. Holding it opens a frame that does not
       exist, and ignoring it inside a frame stalls a lane whose last chirp is
       still being rebuilt when the next frame starts.
     - serious
     - Frame Starts carry the frame number. The top relays each new number
       once, after every lane has taken the previous one, and announcements
       carry the frame number too.
     - Bench ``test=review_frames``, copies of a Frame Start 50 cycles apart and a last chirp rebuilt across back-to-back frames.

Model findings
--------------

The slot-window Murphi model found three rules that the specification lacked.
Each is now in it, and each counterexample is kept as a patch in
tests/cases/murphi that makes the model fail again.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A chirp flagged at its deadline, whose long packet then arrives behind its
       Line Start, was stored into the slot of a chirp due to be rebuilt.
     - serious
     - A packet is stored only if its chirp is unsettled at LONG_START.
     - ``make model``, patch settled_chirp_stored
   * - M2
     - An rx reset between a Line Start and its long packet let the next
       chirp's packet be taken for the earlier chirp.
     - serious
     - The tracker takes the rx reset as ending any waiting Line Start.
     - ``make model``, patch reset_before_long_packet, and bench ``test=resets``
   * - M3
     - With a lost Frame Start and a long timeout, the next frame's chirp 0 was
       taken for the open frame's chirp 0.
     - moderate
     - ``timeout_cycles`` plus the link lag must stay below a frame's chirps
       times the chirp interval. The RTL has no guard of its own.
     - ``make model``, patch lost_frame_start. No bench run.
