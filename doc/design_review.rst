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
     - Each lane's four banks share one write-data register. SRAM clock pins
       first sat on branches about 40 ps early. That spread the clock over
       154 ps across the hierarchy, so they now sit 15 ps early at SS, inside
       their registers' spread, and hold buffers cover the rest (see C6).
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
the RTL was written. Each fix is in the specification. S4 to S6 were entered
after the freeze, and the fixes for S5 and S6 changed the RTL
(runs/rtl_freeze.rst).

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
   * - S4
     - A lane's ``mrg_space`` bit could stay high from an earlier chirp in the
       same quarter, so that a lane starts a chirp into a quarter whose chirp
       has not been read out and overwrites it.
     - serious
     - None needed. ``mrg_space`` has one bit per quarter, which falls at the
       lane's first word into the quarter and rises only when the readout has
       sent the last beat of the chirp in it.
     - Bench ``test=review_backpressure``: the readout released with every
       quarter full and held again inside chirps 0 to 2, every chirp compared
       at the output. ``tests/cases/bench/quarter_freed_early.patch`` frees a
       quarter early and the run fails on it.
   * - S5
     - Chirp n is flagged and the Line Start of n + 1 is uncorrectable. The
       long packet of n + 1 was dropped, so n + 1 settled only at the Line
       Start of n + 2 or its deadline, and the merge of n ended about 964
       cycles after n + 1's packet, against 600.
     - serious
     - A long packet that follows no good Line Start settles the chirp after
       the highest Line Start index on its link, and is dropped. The review of
       the new rules (L1 to L5) added the header-error and wait rules around
       it.
     - Bench ``test=review_latency``, lane 3: chirp 4 leaves 1,278 cycles
       before chirp 5's packet ends. Lane case ``line_lost``.
   * - S6
     - With chirps 0 and 1 lost and chirp 2 good (1000 + 0j), chirp 0 was
       rebuilt from neither neighbour as zeros, and chirp 1 as the mean of
       those zeros and chirp 2, 500 + 0j.
     - moderate
     - ``prev_ok`` needs n - 1 in the frame of n and holding a chirp, received
       good or rebuilt from at least one neighbour. Chirp 1 is then 1000 + 0j.
     - Bench ``test=review_latency``, lane 2, and the model. Lane case
       ``empty_rebuild``.

Review of the clock budget
--------------------------

The clock skew budget across the hierarchy, the shift-mode clock arrivals at
the partition's pins with their hold exceptions, and the split of the scan
ports' period changed the plan. A reviewer who had no part in the change read
the requirements and the changed sections of the specification, and found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - In a capture cycle (``scan_en`` low, ``test_mode`` high) the FIFO's read
       register and the first synchronizer stages take D. rx_clk reaches the
       partition about 255 ps before clk_core, so such a flop can catch the
       word launched on the same tester edge, and the pattern fails.
     - serious
     - Capture is not a timed mode. A pattern pulses the clocks of one domain
       per capture, or masks the flops that capture across domains
       (specification, "Modes").
     - No run. The project generates no capture patterns.
   * - C2
     - With 5% OCV the top's 270 ps to clk_core against 15 ps to rx_clk is
       269 ps apart, over the 260 ps that the shift constraints gave.
     - moderate
     - The top must deliver clk_core 100 to 255 ps after rx_clk before
       derating, and the constraints give 280 ps. One value per pin is kept,
       because OpenSTA would skew every path inside one domain by the
       difference of a pin's early and late latency. Paths from clk_core into
       rx_clk end at proved exceptions, reset synchronizers and lockup
       latches.
     - ``make flat-timing`` in shift mode at SS, TT and FF, and
       ``make shift-exceptions``.
   * - C3
     - Functional port budgets count from the mean arrival at the registers,
       which moves with the corner, so a minimum written at SS credits the
       fast corner with margin it may not have.
     - moderate
     - None in the plan. The budgets are those of the signed-off partition.
     - ``make flat-timing``, which times both levels together with the real
       arrivals at each corner.
   * - C4
     - rx_data's 250 ps minimum counts against rx_clk at the partition's pin,
       which the top reaches 15 to 40 ps after its pad, so up to 40 ps of
       hold margin is credited that the data may not have.
     - moderate
     - None in the plan. The top's feed-through buffers the data from the
       pad beside the partition, as it does rx_clk.
     - ``make flat-timing``, functional hold at FF.
   * - C5
     - The insertion budget of 270 + 320 ps left 10 ps against 600 ps, and 5%
       late derating alone would spend it.
     - moderate
     - The budget is 255 + 315 = 570 ps. Insertion is measured as built,
       without derating.
     - ``make clock-report``
   * - C6
     - Banks aimed 15 ps ahead instead of 40 ps leave their inputs' hold to
       buffers, about 416 nets at 50 ps each, which may not fit the top's 10%
       cap.
     - moderate
     - Measured at the top's tree stage and after routing. At 40 ps the top
       used 5.38%.
     - ``make hold-buffers``
   * - C7
     - The scan ports' split is a functional budget, where ``scan_en`` at 0
       would block the scan path.
     - minor
     - The kit's scan flop times SI whatever ``scan_en`` holds, so the
       functional bound applies. The specification now says so.
     - ``make flat-timing``, functional setup
   * - C8
     - The skew sum assumed each level's mean in the middle of its spread. A
       mean at one end would give 110 ps.
     - minor
     - The budget gives each level's excursion on either side of its mean.
     - ``make clock-report``
   * - C9
     - The floorplan said the bank field lies west of the inner corner. Most
       of it lies east.
     - minor
     - The sentence is corrected.
     - Floorplan script

Review of the lane's new rules
------------------------------

The fixes for cases S5 and S6 and for the corrected-header count changed the
lane's rules. Two readings by reviewers who had no part in the change, each
with the requirements and the changed sections only, found the cases below.
Each fix is in the specification and the RTL, and runs/rtl_freeze.rst lists
the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The Line Start of n + 1 is good but its long packet's header is
       uncorrectable. The receiver writes no LONG_START, so n + 1 settles
       only at the Line Start of n + 2, and a flagged n merges about 976
       cycles after n + 1's packet ends.
     - moderate
     - The header-error entry tells a one-word packet from a longer one. A
       longer one settles the waiting Line Start's chirp as missing at once.
     - Lane case ``packet_error_merge``, which fails on the earlier RTL
   * - L2
     - A short packet of another type with an uncorrectable header between
       the Line Start of n and its long packet made n's good packet an
       orphan, so n and n + 1 were both rebuilt.
     - moderate
     - A one-word header error keeps the Line Start waiting.
     - Lane case ``short_error``, which fails on the earlier RTL
   * - L3
     - An rx reset between the Line Start of n and its packet ended the
       waiting Line Start, and n stayed unsettled until the Line Start of
       n + 1, about 920 cycles over the merge bound.
     - minor
     - An rx reset settles the chirp of a waiting Line Start, or of a packet
       in progress, as missing at once.
     - Lane case ``reset_wait``, which fails on the earlier RTL
   * - L4
     - A Line End with a corrected header right after a long packet, with the
       next Line Start and LONG_START close behind, would put three entries
       in the receiver's two-entry output queue.
     - moderate
     - None. Packets need an idle cycle between them, so at most one header
       entry meets the LONG_END, and the queue peaks at two. The
       specification gives the worst case, and an assertion fires on
       overflow.
     - Lane case ``corrected_other`` and the receiver test
   * - L5
     - With L2's fix, chirp n's long packet lost and n + 1's Line Start header
       uncorrectable left the Line Start of n waiting, and n + 1's good
       packet, about 2,250 cycles later, was stored as chirp n with a good
       CRC.
     - serious
     - A Line Start waits for its long packet at most 115 core cycles (16
       rx_clk cycles). The link must start a long packet within 8 rx_clk
       cycles of its Line Start.
     - Lane cases ``absent_line_lost``, which fails on the earlier RTL, and
       ``packet_gap``, and the Murphi patch absent_packet_stored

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
