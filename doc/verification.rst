Bench and mutants
=================

The bench drives the top, ``chirp_merger``, through its ports only. It sends
CSI-2 packets on the four links, reads and writes the register port, and takes
the AXI4-Stream output with or without back-pressure. A reference model in the
bench predicts every sample of every chirp that leaves, whether streamed or
rebuilt, and the bench compares them all. It also checks the chirp order, the
``m_axis_tuser`` flags, ``m_axis_tlast``, that a beat holds while
``m_axis_tready`` is low, that the output is idle in a core reset, and the six
counters of each lane through the register port. A watchdog ends a run that
hangs.

The partition has no bench of its own. Its sign-off runs the top's bench with
the partition as ``dut.u_lane0`` to ``dut.u_lane3``, so a change to the
partition acts in all four lanes and shows only through the top's ports.

Running the bench
-----------------

You run the bench through the sign-off command from the project's root. Each
level takes about 12 minutes with its coverage and mutants.

.. code-block:: sh

   signoff run signoff/chirp_merger.toml --only bench,coverage,mutants --out build/signoff/NAME_merger
   signoff run signoff/chirp_lane.toml --only bench,coverage,mutants --out build/signoff/NAME_lane

The twelve runs are listed in ``design.json`` and ``designs/chirp_lane.json``.
Each run's log and the command that repeats it are in the ``bench`` folder of
the output. A run passes when its last line is ``BENCH PASS``. The workload run
prints the ``FIGURE`` lines. The directed cases in ``tests/cases/bench`` come
from ``model/generate_bench_cases.py``, which writes them from the Python model.

The twelve runs simulate 1,032 us together. Almost all of their wall time goes to
the four lanes' RTL on every clk_core edge, so wall time follows simulated time.
The budget is 40 s for all runs together, since gate simulation and the mutants
repeat them many times. The table below gives the time that the sign-off
command reports for the bench check at 6c1917c, in ``--only bench`` with
``-j 3`` on three cores of a loaded machine, and the twelve runs' own wall
times added up. The check's time includes building the bench, about two
minutes. The figures follow the machine's load. Keep any new step short and
inside an existing run, and give any new frame at least four chirps.

With the cases of a link with no Frame Start, at 6181f4d, the sign-off
command counted 58 s for the twelve runs, and 51 s for the same runs without
the newest case, both on a machine loaded with a layout run and CI checks.
Both are over the budget. No run of these benches on a quiet machine has
been timed.

.. list-table:: Run time of the twelve runs at 6c1917c
   :header-rows: 1
   :widths: 30 15 25 30

   * - Sign-off run
     - Simulated
     - Bench check
     - Runs' own wall time
   * - Top, ``chirp_merger``
     - 467 us
     - 133.7 s
     - 14.9 s
   * - Partition, ``chirp_lane``
     - 467 us
     - 123.6 s
     - 14.2 s

Runs
----

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Simulated
     - What it shows
   * - ``test=workload``
     - 34 us
     - Two frames of eight chirps on four links at 10 Gb/s with the 2,250-cycle
       interval, links lagging each other, random CRC errors, losses and
       header faults, and random back-pressure in the last frame. It prints the
       latency figures.
   * - ``test=registers``
     - 39 us
     - Reset values, then every packet fault with its counter, counters read
       while they count, a new frame length and a stop of 3,000 cycles.
       ``CONTROL`` written to 0 inside a frame with the next frame sent right
       behind it, which the lanes hold pending and neither store nor count.
       Field widths, ignored address bits, read-only counters and unmapped
       addresses while that frame passes the disabled lanes, and a frame after
       the lanes are enabled again.
   * - ``test=resets``
     - 312 us
     - All resets from a random start state, an rx reset in mid-packet, a core
       reset in mid-traffic with a register request inside it, cfg and core
       resets stepped through register accesses, and a Frame Start in the first
       link cycle after a core reset (review findings R9 and M2). Then the first
       Frame Start after a core reset is lost on a link, in frames whose Frame
       Start leads chirp 0 by 20 rx_clk cycles. Links 0 and 1 lose it to an
       uncorrectable header, with link 0 30 rx_clk cycles ahead of link 2,
       whose Frame Start the top relays first. Link 2 loses it to an rx reset
       of 5 rx_clk cycles. In three more frames link 0 loses it to an rx reset
       and link 1 to an uncorrectable header, about 57 rx_clk cycles ahead of
       the first Frame Start relayed, with each long packet 1 rx_clk cycle
       after its Line Start. Each frame must be streamed as received. Only
       lane 1, whose header comes once it listens, counts the header. Then a
       core reset is released while every link is inside a frame, and the
       frame that follows must leave whole and carry no chirp of the cut
       frame. Link 0 then sends a frame alone, whose Frame Start is lost,
       before every link sends two. Lane 0 reports the lone frame for relay
       and every lane opens it. Lane 0 must stream its chirps, lanes 1 to 3
       must rebuild them all, and the two frames after it must leave whole.
       Last, every link loses its first Frame Start after a core reset,
       links 0 and 2 sending none and links 1 and 3 an uncorrectable one, in
       three sets of three frames with the links 7 to 56 rx_clk cycles behind
       a common schedule. Each lane reports its early frame for relay, and
       the second frame's Frame Start numbers the rest. The frames are
       numbered 1 to 3 with 6 chirps a frame, 0x9000 to 0x9002, and 0xFFFF, 1
       and 2, the last two sets with 4 chirps. Every frame must be streamed as
       received, and no lane may count a chirp missing, rebuilt or dropped.
       Then every link loses its first Frame Start again, and links 0 to 2
       also lose their Line Start of chirp 0 to an uncorrectable header, 20 to
       50 rx_clk cycles behind link 3. Lane 3 alone reports its early frame,
       and lanes 0 to 2 place their chirps 1 to 3 in it by index. Lanes 0 to
       2 must rebuild chirp 0, each counting it once in MISSING and REBUILT,
       and the rest must be streamed. No lane listens before the relay, so
       none may count the lost headers or the dropped long packets.
       Last, ``CONTROL.enable`` is written 0 before the first Frame Start
       after a core reset, and one link loses that Frame Start while lagging
       the others, link 3 by 30 rx_clk cycles with 4 chirps a frame and link
       1 by 45 with 5. The top relays the frame with ``enable`` low before
       that link's Line Start of chirp 0 reaches its lane. ``CONTROL`` returns
       to 1 half-way through the frame. Nothing of it may leave, the next two
       frames must leave whole with every chirp as received, and no lane may
       count anything.
   * - ``test=reset_steps``
     - 69 us
     - Core resets across a Frame Start on each link and in mid-packet at four
       word offsets (R9). Each is followed by a frame of four chirps whose
       chirp 1 takes the rx resets of one or two steps, at word offsets through
       a long packet on one link and across the Line Start or the packet end
       on the next.
   * - ``test=review_latency``
     - 22 us
     - One frame of ten chirps at the 2,250-cycle interval, with two or three
       lanes rebuilding on the odd chirps and lane 3 alone on chirps 2, 4 and
       6, on different phases, with the merge latency held to 600 cycles (R1
       and R2). Chirp 6 is lane 3's single CRC error, and chirp 8 arrives
       during its rebuild. The frame also carries the uncorrectable Line Start
       and the chirp after a chirp rebuilt from neither neighbour, below.
   * - ``test=review_backpressure``
     - 49 us
     - The n + 2 rule with the readout stopped, then the release with every
       quarter full, below. Stops of 4,000 cycles inside rebuilds, with the
       rebuild latency held to 24 cycles (R4 and S1). Then a frame of eight
       chirps behind a readout stopped for about 13,000 cycles, in which lane 1
       rebuilds chirp 1 into its quarter, lanes 2 and 3 lose chirp 6, and link
       2 announces chirp 7 early, beyond its full window, and sends it again on
       time once the window has moved. Lane 2 must rebuild chirp 7 and drop the
       second packet.
   * - ``test=review_directed``
     - 17 us
     - The directed case from the Python model, with two links lagging (R6
       and R7).
   * - ``test=review_silent``
     - 48 us
     - An rx reset held after a Line Start, seven chirps lost, a link silent for
       a frame and a link silent since a core reset under back-pressure (R8
       and S2). The first frame also carries the burst of corrected headers,
       below.
   * - ``test=review_frames``
     - 49 us
     - Back-to-back frames with one link lagging, last chirps lost or CRC-bad
       across the frame boundary, copies of a Frame Start and a frame gap of
       2,000 cycles (R10, S2 and S3), and two adjacent losses, below. Then
       three Frame Starts 50 cycles apart with a Line Start and a corrected
       header behind them. The relay must hold the third frame while the lanes
       hold the second pending, so the corrected header is counted within 400
       cycles. Last, ``CONTROL`` is written 0 in a frame whose last chirp
       every lane rebuilds, the next frame follows right behind with header
       faults, and ``CONTROL`` is written 1 within it. No lane may take or
       count that frame, and the frame after it must leave whole.
   * - ``test=review_deadlines``
     - 68 us
     - Deadlines against the references. Chirps 2,400 cycles apart against the
       configured 2,250, lost Frame Starts, a late chirp after a pending frame,
       ``TIMEOUT_CYCLES`` written while the window waits, and a link that
       announces chirp 33 early.
   * - ``test=mutant_steps``
     - 65 us
     - A packet end placed to the cycle against a deadline taken from a relayed
       Frame Start, a link that announces chirp 128 of a pending frame, the
       rules for a long packet without a Line Start, an rx reset placed on
       the cycle of a Frame Start, a cut packet stored behind a Line Start
       that waits for its frame's relay, a Line Start of a frame that the lane
       holds neither open nor pending, a frame opened as its pending
       reference's age carries, a link that misses a frame which the relay
       skips behind a stopped readout, and a frame whose Frame Start every
       link loses.
       "Mutant survivors" gives what each catches.
   * - ``test=open_frames``
     - 259 us
     - Three frames at the default interval and timeout, with links 1 and 2
       lagging link 0 by 25 and 50 rx_clk cycles, link 3 by 600 clk_core
       cycles, and every long packet 8 rx_clk cycles after its Line Start.
       Lane 3 must stream every chirp of the first frame of four. Then
       ``CONTROL.enable`` is written 0 about 300 cycles after link 0's Frame
       Start of the second frame, while the lanes open it, and 1 within it.
       ``CHIRPS_PER_FRAME`` is written 5 to 4 at the same point of the third
       frame, which keeps its 5 chirps. Every lane must take each frame's
       enable and length. From the second frame the bench judges the output
       by alignment, below, and the third frame must leave whole. Then three
       frames of five chirps at the default timeout, 2,016 cycles between
       chirps, each Frame Start 20 rx_clk cycles ahead of chirp 0, and link 3
       up to 600 cycles behind the first of the other links with its long
       packets 8 rx_clk cycles after their Line Starts. Every chirp must be
       streamed, and no lane may count a chirp missing, rebuilt or dropped.
       Last, five sets of three frames after a core reset, each Frame Start 6
       rx_clk cycles ahead of chirp 0, in which one link sends nothing in the
       first frame and loses its Frame Start of the second. Link 0 leads the
       others by 56 rx_clk cycles with 5 chirps a frame, and link 3 lags them
       by 40 with 6, each losing the Frame Start to an uncorrectable header.
       Link 2 leads by 50 with 4 and loses it to an rx reset of 5 rx_clk
       cycles. In the last two sets ``TIMEOUT_CYCLES`` is 6,340 and 5,000,
       link 1 loses the Frame Start to an uncorrectable header, and the links
       lag a common schedule by 18 to 59 rx_clk cycles with 4 chirps a frame.
       The first frame's chirps must be rebuilt on that lane, and the second
       and third frames streamed. At the longer timeouts the lane may find
       link 1's chirp 0 of the second frame beyond its window, and the bench
       then expects that chirp dropped, counted and rebuilt from chirp 1.
       Two more sets run at ``TIMEOUT_CYCLES`` 6,283 with link 2 silent in
       the first frame and leading the others by 25 to 55 rx_clk cycles. In
       the first it loses its Frame Start of the second frame to an
       uncorrectable header, and in the second, the control, that Frame
       Start is whole. Link 2's chirps 1 to 3 of the second frame must be
       streamed. Its chirp 0 may be dropped and rebuilt in the first set and
       must be in the control, where it lies beyond the window.

Where a write may land on either side of a frame's opening, the bench cannot
tell which frame takes it, so ``test=open_frames`` judges those frames by
alignment. Each lane that streams a cube chirp must carry the chirp of the
same frame and index as every other lane that streams it, and that index must
be the chirp's ``m_axis_tuser`` index. The run's last frame must leave whole,
with all four lanes streamed. A lane that takes a frame's enable or length at
a different point from the others falls out of step, and the run fails with
``cube chirp N (tuser index I, first flag F) is misaligned`` or ``chirp N of
the last frame never left with all four lanes streamed in step``.

A run reads the counters once the last count of a phase has come. Where the
next frame's first count comes late enough, the bench starts that frame first
and reads the counters while its first chirp arrives. Where the last chirps of
a frame have no fault, it reads them while those chirps arrive.

The findings R1 to R10, S1 to S3 and M1 to M3 are those of the design review.

You run one of the cases that end ``test=resets`` and ``test=open_frames``
alone, after a start-up, with ``+test=one_case +case=NAME`` in place of the
run's ``+test``. Take the run's command from the ``.cmd`` file in the ``bench``
folder of the sign-off's output.

.. list-table:: Cases that run alone
   :header-rows: 1
   :widths: 30 20 50

   * - ``+case``
     - Run
     - Case
   * - ``first_frame_start_lost``
     - ``test=resets``
     - First Frame Start after a core reset lost on a link, 30 and 57 rx_clk
       cycles ahead of the first Frame Start relayed, or in an rx reset
   * - ``reset_mid_frame``
     - ``test=resets``
     - Core reset released while every link is inside a frame
   * - ``lone_frame``
     - ``test=resets``
     - Link 0 alone sends a frame whose Frame Start is lost, which every lane
       opens
   * - ``every_frame_start_lost``
     - ``test=resets``
     - Every link loses its first Frame Start after a core reset, frames
       numbered 1, 2 and 3
   * - ``every_frame_start_lost_far``
     - ``test=resets``
     - The same with frames numbered 0x9000, 0x9001 and 0x9002
   * - ``every_frame_start_lost_wrapping``
     - ``test=resets``
     - The same with frames numbered 0xFFFF, 1 and 2
   * - ``chirp_zero_on_one_link``
     - ``test=resets``
     - Every link loses its first Frame Start after a core reset, and only
       link 3 delivers chirp 0, which lane 3 reports for relay
   * - ``silent_leading``
     - ``test=open_frames``
     - Link 0 silent in the first frame, 56 rx_clk cycles ahead of the others
   * - ``silent_lagging``
     - ``test=open_frames``
     - Link 3 silent in the first frame, 40 rx_clk cycles behind the others
   * - ``silent_rx_reset``
     - ``test=open_frames``
     - Link 2 silent in the first frame, its next Frame Start in an rx reset
   * - ``silent_timeout_6340``
     - ``test=open_frames``
     - Link 1 silent in the first frame, its next Frame Start uncorrectable,
       at ``TIMEOUT_CYCLES`` 6,340
   * - ``silent_timeout_5000``
     - ``test=open_frames``
     - The same at ``TIMEOUT_CYCLES`` 5,000
   * - ``silent_timeout_6283``
     - ``test=open_frames``
     - Link 2 silent in the first frame and leading, its next Frame Start
       uncorrectable, at ``TIMEOUT_CYCLES`` 6,283
   * - ``silent_timeout_6283_whole``
     - ``test=open_frames``
     - The same with the next Frame Start whole, the control
   * - ``disabled_frame_start_lost``
     - ``test=resets``
     - ``CONTROL.enable`` 0 at the first Frame Start after a core reset,
       which link 3 loses while lagging, 4 chirps, frames from 0x7FF6
   * - ``disabled_frame_start_lost_link_1``
     - ``test=resets``
     - The same lost on link 1, 5 chirps, frames from 0x0200

Steps for further cases
-----------------------

Five steps check cases beyond the design review's findings. Each prints what
it checks as it runs, and each fails its run with the message in the table when
the design does not behave as the specification says.

.. list-table:: Further case steps
   :header-rows: 1
   :widths: 20 16 40 24

   * - Case
     - Run
     - What the step does
     - Failure message
   * - A lane starts a chirp into a bank quarter whose chirp has not been
       read out
     - ``test=review_backpressure``, first frame
     - Releases the readout with every quarter full and each lane's next chirp
       ready, and holds it again inside chirps 0, 1 and 2 while the lanes wait
       for those quarters. A lane that started early would overwrite the
       groups not yet read. Every sample and flag of every chirp is compared
       at the output.
     - ``tuser changes within chirp 0`` or ``samples differ`` for the chirp
       overwritten
   * - The Line Start of chirp n + 1 is uncorrectable after chirp n failed
       its CRC
     - ``test=review_latency``, lane 3, chirps 4 and 5
     - The long packet of chirp 5 follows no good Line Start. It must be
       dropped and counted, chirp 5 must be rebuilt, chirp 4 must be rebuilt
       from chirp 3 alone, and the merged chirp 4 must leave within 600
       cycles after the slowest link's chirp 5 ends. The step prints that
       figure.
     - ``merge latency of chirp 4 is N cycles, limit 600``
   * - A chirp rebuilt after one rebuilt from neither neighbour
     - ``test=review_latency``, lane 2, chirps 0 to 2
     - Chirps 0 and 1 fail their CRC and chirp 2 is 1000 + 0j in every
       sample. Chirp 0 is rebuilt as zeros, and chirp 1 must be rebuilt from
       chirp 2 alone as 1000 + 0j. The bench's model takes n - 1 as the
       earlier neighbour only when its slot holds a chirp.
     - ``lane 2 chirp 1 must be rebuilt from chirp 2 alone as 1000 + 0j``
   * - Corrected headers back to back
     - ``test=review_silent``, link 0, chirps 1 to 5
     - Sends the five chirps back to back at the link's rate, every Line Start
       and long packet with a corrected header. Each chirp then gives its
       receiver one FIFO entry more than it has cycles, and all ten headers
       must be counted.
     - ``HEADER_CORRECTED_0 reads N after a burst of 10 corrected headers``
   * - Two adjacent losses, chirp n CRC-bad and chirp n + 1 missing
     - ``test=review_frames``, lanes 1 and 2, chirps 1 to 3 of the second
       frame
     - Chirp 2 has no Line Start on link 1 and nothing at all on link 2, so
       the Line Start of chirp 3 settles it. Chirp 3 must be stored and
       streamed. The step prints the cycles from chirp 3's Line Start on the
       lagging link 2 to chirp 1's first beat, less the 26 cycles that follow
       the rebuild's first read at the least.
     - ``lane 2 chirp 3, sent good after two chirps lost, was dropped and
       rebuilt``

``tests/cases/bench/quarter_freed_early.patch`` frees a bank quarter halfway
through its chirp, and ``tests/cases/bench/rebuild_start_ignored.patch`` drops
chirp n + 2 while the rebuild of n runs. Each makes the change in a copy of
the RTL, and the step's run fails on it with the message in the table.

Listed misses
-------------

No bench case fails. The mutants check's one listed miss is in Mutant
survivors below.

The cases of a link with no Frame Start since a core reset check the
specification's Frame state as they run. Each has these weaknesses.

.. list-table:: Weaknesses of the cases of a link with no Frame Start
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Weakness
   * - ``silent_timeout_6340`` and ``silent_timeout_5000``
     - Link 1's chirp 0 of the second frame may be streamed or dropped and
       rebuilt, so the check also passes a design that drops it wrongly. The
       tracker drops it, since that Line Start lies beyond the window.
   * - ``every_frame_start_lost`` and its two variants
     - Lanes 1 and 3 may count their uncorrectable Frame Start or not, since
       the header comes before the lane listens. The variant numbered
       0xFFFF, 1 and 2 tells the lanes nothing more than the first, since
       they never see the number 0xFFFF. Only the variant numbered from
       0x9000 needs the lanes to move their numbers onto the transceivers'.
   * - ``silent_timeout_6283``
     - Link 2's chirp 0 of the second frame may be streamed or dropped, so a
       design that drops it wrongly passes. The case runs at one set of lags
       on one link. Its control ``silent_timeout_6283_whole`` holds the drop
       to the case of a whole Frame Start only.
   * - ``disabled_frame_start_lost`` and its variant
     - The bench cannot see the relay, so that the frame is relayed before
       the lost link's Line Start of chirp 0 rests on the links' timing,
       which the case checks at the receivers with at least 200 cycles to
       spare. Both variants lose the Frame Start on a lagging link, and no
       case loses the next frame's Frame Start on a link that leads after a
       frame relayed with ``enable`` low. A design that counted the lost
       header in that lane would fail here, since the lane does not listen
       before its first enabled frame.
   * - ``chirp_zero_on_one_link``
     - Only lane 3 opens an early frame, so a fault in another lane's report
       passes here. The case holds the report to no cycle. A report later
       than 1,023 cycles passes if it comes before the other links' Line
       Starts of chirp 1.
   * - None
     - No case loses the second frame's Frame Start as well on every link,
       or on the leading link alone after a frame numbered by the lanes. The
       tracker's early frame for a link that leaves a made-up frame and the
       relay's chain of made-up numbers run in no bench case. The relay's
       chain runs in the top's unit test ``frame_number``.

Mutant survivors
----------------

The mutants check draws 30 mutants over all modules and 20 in control logic at
each level. A mutant that no run catches gets a better test, or a proof that no
legal input tells it apart at the ports. Numbers change with the draw, so the
table names each survivor by its module, line and change. The lines are those
that the check reports.

The mutants check at 86db3b7 catches 28 of 30 and 17 of 20 at the top. The
partition's run on the same RTL, with the bench before 86db3b7, catches 26 of
30 and 19 of 20. Both are above the bars of 85 % and 70 %. The table below
gives the survivors of these two runs that the older tables further below do
not answer, and how each is answered now. CI's mutants runs at 58dcf5a, with
the steps below in the bench, passed at both levels. The partition's change
at chirp_tracker.sv line 357 and the top's at age_counter.sv line 48 were
caught there. The partition's change at age_counter.sv line 29 survived
there, although the age copy step fails on its patch in a bench run of its
own, so that step misses it in the check's own build.

The mutants checks at aa8e583, with the high index, skipped frame and Frame
Start loss steps below, catch 30 of 30 and 18 of 20 at the top and 27 of 30 and
19 of 20 in the partition, and so do both levels' sign-off runs at 35840cb,
with the same survivors. On the RTL of the frame mends the same changes
survive, in the mutants checks at 0be3764 and in both levels' sign-off runs
at d6b4e1e, which catch 30 of 30 and 18 of 20 at the top and 27 of 30 and 19
of 20 in the partition. On the RTL of the early frame, CI's mutants checks at
0da2fce catch the same counts with the same survivors. The top's two
survivors are the changes at chirp_tracker.sv lines 553 and 953 of that RTL,
which the tables below give at lines 511 and 842 of the RTL they name. The
first is equivalent by its argument further below, and the table gives the
second's proof. The partition's are the changes at reset_sync.sv line 37,
deadline_timer.sv line 305 and lane_out.sv line 58, which the tables answer,
and at age_counter.sv line 29, the listed miss. A partition check of that RTL
with the bench of fbf13fb, which lacks the cases of the early frame, caught
25 of 30, and the change of ``early_age + 10'd1`` to ``+ 10'd0`` survived
there.

CI's mutants checks at 1780c76, on the RTL that reports an early frame of
chirp 0 and places a link with no frame by its chirp's settled state, catch
30 of 30 and 17 of 20 at the top and 27 of 30 and 19 of 20 in the partition.
The partition's four survivors are those above. The top's are the changes at
chirp_tracker.sv lines 590 and 1021 of that RTL, the two above at lines 553
and 953, and ``early_reported`` stuck at 1 in lane 3 at line 664. That lane
then never reports its early frame and gives it up, but in every case of that
bench another lane's early frame also began at chirp 0 and its report came
first. The case ``chirp_zero_on_one_link``, in which only lane 3's link
delivers chirp 0's Line Start, came after that run. It fails on a copy of
the RTL with ``early_reported`` held at 1 in every lane, first with ``lane 0
frame 0 chirp 0: streamed, but it must be rebuilt``, since frame 0 never
opens. CI's mutants checks at 6181f4d, with that case, catch 30 of 30 and
18 of 20 at the top and 27 of 30 and 19 of 20 in the partition. The held
``early_reported`` is caught there, and the other survivors are those
above.

.. list-table:: Survivors at 86db3b7
   :header-rows: 1
   :widths: 10 20 25 45

   * - Level
     - Module and line
     - Change
     - Outcome
   * - partition
     - reset_sync.sv, line 37, ``u_reset_rx_core``
     - ``test_mode`` stuck at 0 as the condition of ``test_mode ? reset_in_n :
       third_stage``
     - Equivalent in functional mode. Both timing modes of functional use
       hold ``test_mode`` at 0 by case analysis, and the bench ties it to 0,
       so both designs pass ``third_stage``. The change differs only in test
       mode, where the specification has the synchronizer follow its reset
       port. The scan shift simulation does not cover it, since it runs the
       stitched netlist from layout with the resets released. The wrapper
       unit test in ``tests/receive`` checks the pass-through of both forms of
       the synchronizer, and fails on this change with ``test mode release
       through flops``.
   * - partition
     - chirp_tracker.sv, line 357
     - ``link_frame == pending_number`` stuck at 1 in ``link_pending_equal``
     - Caught by the stale Line Start at the end of the buffer wrap step. Link
       1 never sends frame two's Frame Start, so its frame is still frame one
       while lane 1 holds frame two open and frame three pending. Link 1 then
       repeats the Line Start of chirp 3. The change classifies it against
       frame three, 7 chirps ahead, and settles lane 1's window. MISSING_1
       reads 7 where 5 is expected.
       ``tests/cases/bench/link_pending_equal_stuck.patch``.
   * - partition
     - age_counter.sv, line 29
     - Bit 0 of the constant in ``copy_age[19:10] + 10'd1`` inverted in
       ``copy_next``, so a copied age loses the carry into its upper half
     - Caught by the age copy step in a bench run of its own, and not in the
       mutants check's build at 58dcf5a (listed miss). The change differs only when a frame opens
       in the one cycle in 1,024 in which its pending reference's age ends in
       0x3FF. The step opens frame two when that age is 4,095, so the open
       reference becomes 0 rather than 4,096 cycles old, and chirp 3 of frame
       two, which enters the window after the frame opens, takes its deadline
       1,024 cycles late. MISSING_0 reads 7 where 8 is expected.
       ``tests/cases/bench/age_copy_carry_lost.patch``.
   * - top
     - age_counter.sv, line 48, ``u_pending_age`` of lane 0
     - Bit 0 of the constant in ``age[9:0] + 10'd1`` inverted, so the pending
       reference's age stops at its loaded value
     - Caught by the age copy step, in CI's mutants run at 58dcf5a. Frame two's chirps take their deadlines from the
       pending age, which the change leaves at 3 cycles. A copy of the RTL
       that stops the pending age in all four lanes fails the step with
       MISSING_0 reading 4 where 8 is expected.
   * - top
     - chirp_tracker.sv, line 373, lane 2
     - ``link_valid`` stuck at 0 in ``link_before_pending``
     - Caught by the skipped frame step. ``link_before_pending`` chooses the
       pending frame for a link whose Line Start restarts below its highest
       index. The change takes the number after the link's own instead. With
       the frame numbers counting up by one, the two differ only when the relay
       has passed over a frame number while the lane still holds an open
       frame, which a stopped readout allows. In the step link 2 misses frame
       three, which the relay skips, and then its Line Start of chirp 1 of
       frame four must move it to frame four. The change moves it to frame
       three, which no lane holds, and lane 2 drops chirp 2 of frame four.
       DROPPED_2 reads 1 where 0 is expected.
       ``tests/cases/bench/link_before_pending_stuck.patch``.
   * - top
     - chirp_tracker.sv, line 377, lane 0
     - Bit 7 of ``high_pending_count`` stuck at 0
     - Caught by the high index step. The highest Line Start of the pending
       frame falls from running count 133 to 5, so chirp 1 of that frame,
       entering lane 0's window at running count 6 behind a stopped readout,
       is no longer missing at once. Its deadline, from link 1's Line Start of
       chirp 0, is still far ahead. MISSING_0 reads 6 where 7 is expected.
       ``tests/cases/bench/high_pending_bit7_stuck.patch``.
   * - top
     - chirp_tracker.sv, line 842, lane 0
     - ``rx_reset_n`` stuck at 1 in the logic of ``expect_slot``
     - Equivalent, by proof. ``expect_slot`` then also loads in the first
       cycle of an rx reset, when ``line_act`` may still be high. The reset
       clears ``expect_long``, and the tracker uses ``expect_slot`` only while
       ``expect_long`` is high, or through ``store_slot`` while ``storing`` is
       high, or through the link writer's entries that a push loaded.
       ``tests/equivalence/run.py`` proves the tracker with the change
       equivalent to the design at all its ports, as "Equivalence proofs"
       gives.
       ``tests/cases/equivalence/expect_slot_in_rx_reset.patch``.
   * - partition
     - chirp_tracker.sv, line 365
     - ``link_before_pending`` stuck at 1
     - Caught by the Frame Start loss step. A Line Start below the link's
       highest index then moves the link to the pending frame's number even
       when the lane holds no pending frame, and the lane reports nothing for
       relay. When every link loses a Frame Start, no lane holds the new
       frame, so the link keeps its old frame and the Line Start restarts
       again and again. The tracker's assertion that a restart changes the
       link's frame fails, and with assertions off the step's second frame
       never leaves. ``tests/cases/bench/link_before_pending_high.patch``.

The top's other survivor, at chirp_tracker.sv line 511 (``open_base``), and the
partition's at deadline_timer.sv line 305 and lane_out.sv line 58, are
equivalent by their arguments in the tables below, where the first appears at
line 475.

The steps and proofs below answer the draw on the RTL before the review-case
changes. On that RTL, CI's mutants runs at ac7d35f caught 29 of 30 and
17 of 20 at the top and 28 of 30 and 19 of 20 in the partition, above the
bars. Most of the survivors there sit on the rules for a long packet without a
Line Start and for an rx reset. Two steps of ``test=mutant_steps``
answer them:

.. list-table:: Survivors at ac7d35f
   :header-rows: 1
   :widths: 10 20 25 45

   * - Level
     - Module and line
     - Change
     - Outcome
   * - top
     - chirp_tracker.sv, line 630, lane 2
     - ``high_frame == link_frame`` stuck at 0 in the logic of ``orphan_index``
     - Caught by the orphan step. The packet after the uncorrectable Line
       Start of chirp 2 takes index 0, a chirp behind the window, so lane 2
       settles chirp 2 only on its deadline and the merged chirp leaves late.
       ``tests/cases/bench/orphan_index_frame_stuck.patch``.
   * - top
     - chirp_tracker.sv, line 763, lane 0
     - ``~orphan_act`` stuck at 1 in ``announce_out_valid``
     - Caught by the silent step. Lane 0 announces its orphan packet as chirp
       0, which moves the other lanes' reference a chirp interval later. Chirp
       3 enters their windows after it and takes a later deadline, so lane 1
       stores its late packet. ``tests/cases/bench/orphan_announced.patch``.
   * - top
     - chirp_tracker.sv, line 843, lane 0
     - ``rx_reset_n`` stuck at 1 in the logic of ``expect_slot``
     - Equivalent. ``expect_slot`` then also loads in the first cycle of an rx
       reset, when ``line_act`` may still be high. The reset clears
       ``expect_long``, and every read of ``expect_slot`` is gated by
       ``expect_long`` or by ``storing``, which rises only under
       ``expect_long``. ``expect_long`` rises again only at a later
       ``line_act``, which loads ``expect_slot`` in both designs. The proof of
       line 842 in the first table covers it.
   * - top
     - chirp_tracker.sv, line 869, lane 1
     - ``line_act`` stuck at 1 in the logic of ``link_known``
     - Caught by the orphan step. The link is known again right after the rx
       reset, so the packet after it settles chirp 1 as the chirp after the
       highest, and lane 1 drops chirp 1's own packet.
       ``tests/cases/bench/link_known_after_rx_reset.patch``.
   * - partition
     - chirp_tracker.sv, line 843
     - ``rx_reset_n`` stuck at 1 in the logic of ``link_frame``
     - Caught by the rx reset step. The change differs only when the tracker
       holds a Frame Start entry in the first cycle of its synchronized rx
       reset. The step places the reset on that cycle, and lane 0 then takes
       the new frame as its link's frame. Chirp 3, beyond the window, settles
       chirps 0 to 2 as missing, and MISSING_0 reads 3 more than before.
       ``tests/cases/bench/link_frame_in_rx_reset.patch``.
   * - partition
     - chirp_tracker.sv, line 820
     - ``!expect_long`` stuck at 1 in the logic of ``wait_count``
     - Caught by the orphan step. The wait never ends, so lane 3 stores the
       packet that comes after the bound and streams chirp 0.
       ``tests/cases/bench/wait_bound_never.patch``.

The top's survivors at slot_arbiter.sv lines 67 and 129 and at
chirp_tracker.sv line 512 (``open_base``), and the partition's at
deadline_timer.sv line 305 and lane_out.sv line 58, are those of the table
further below, each equivalent by its argument there. The partition's
survivor at slot_arbiter.sv line 53 there is caught by the buffer wrap step.
The mutants checks at bedcd00 caught 29 of 30 and 17 of 20 at the top and
28 of 30 and 20 of 20 in the partition.

The run ``test=mutant_steps`` holds the directed steps for survivors. It
simulates 65.2 us, and each step reads a lane's counters at a point where a
surviving change moves them.

.. list-table:: Steps of ``test=mutant_steps``
   :header-rows: 1
   :widths: 20 12 68

   * - Step
     - Simulated
     - What it shows
   * - Deadline race
     - 3.9 us
     - Link 3 opens a frame of four chirps and link 1 sends the next frame's
       Frame Start a link cycle later, so the relay holds that frame until every
       lane has opened the first. A lane opens a frame when the hold after its
       relay grant ends. The other links announce the first frame's chirps
       without packets, and the lanes rebuild them. Chirp 0 of the second frame
       then takes its deadline from the relayed Frame Start. With
       ``TIMEOUT_CYCLES`` at 3,555, the deadline falls in the cycle in which
       lane 3's LONG_END of that chirp reaches the tracker, and a cycle before
       lane 2's. Lane 3 takes its packet and lane 2 drops its own.
   * - High index
     - 2.6 us
     - The readout is stopped. All links announce the chirps of a five-chirp
       frame without packets, link 0 only up to chirp 2. Link 0 then sends the
       Frame Start of the next frame, which the lanes hold pending, and a Line
       Start of its chirp 128. Link 1 then announces chirp 0 of that frame,
       which moves the frame's reference back, so that chirp 1 keeps a deadline
       far ahead. Link 0 cannot, since a Line Start below 128 would move it to
       the frame after. Lane 0 rebuilds chirps 0 to 3 of the first frame into
       the four bank quarters and holds chirp 4. Chirp 1 of the pending frame
       then enters its window at running count 6, below the highest Line Start
       at 5 + 128 = 133, and is missing at once. MISSING_0 must read 7 about
       250 ns later.
   * - Orphan packets
     - 7.1 us
     - A frame of three chirps with ``TIMEOUT_CYCLES`` at 4,500. Link 1's
       receiver is reset while the Line Start of chirp 0 waits, and the long
       packet comes after the reset. Lane 1 must drop it and still store chirp
       1. Link 3 sends the long packet of chirp 0 200 ns after its Line Start,
       past the wait bound, so lane 3 takes it as chirp 1 and drops chirp 1's
       own packet. Link 2 sends chirp 2 with an uncorrectable Line Start, and
       the merged chirp 2 must leave within 1,200 cycles of its slowest packet
       end, far ahead of its deadline. The step prints that figure.
   * - Silent lanes
     - 5.7 us
     - A frame of four chirps at an interval of 700 cycles. All links announce
       chirps 0 and 1 without packets, except link 0, which sends chirp 1 with
       an uncorrectable Line Start and its packet. Link 1 then sends chirp 3
       3,150 cycles after chirp 0. Its deadline comes from the announcement of
       chirp 1, so the packet ends about 390 cycles late, and lane 1 must drop
       it.
   * - rx reset on a Frame Start
     - 3.0 us
     - All links announce the chirps of a four-chirp frame without packets.
       Once it has left, link 0 alone sends the next frame's Frame Start at
       22.2 us, and receiver 0 is reset in the one core cycle in which lane 0's
       tracker holds that entry. Lane 0 keeps the earlier frame as its link's
       frame. Link 0 then sends chirp 3 of the new frame, which is not below
       the earlier frame's highest index, so lane 0 must drop it and leave
       MISSING_0 as it was.
   * - Buffer wrap
     - 4.2 us
     - Three frames of four chirps from 23.2 us. The links announce frame one
       without packets, except link 0's chirp 0, cut after one slot word, and
       link 1, which holds back chirp 3. Links 0, 2 and 3 announce chirps 0 to
       2 of frame two, so lane 0 waits to rebuild chirp 2 of frame two while
       lane 1 still owes chirp 3 of frame one. Link 0 then sends frame three's
       Frame Start, the Line Start of its chirp 0 and a packet cut after four
       slot words. The Line Start waits about 40 cycles for the relay, which
       holds frame three until lane 1 opens frame two. Receiver 0 is reset in
       the cycle after lane 0 takes the packet's LONG_END, placed from frame
       one's last beat. CRC_ERRORS_0 must read 2 and MISSING_0 7. Link 1,
       which never sends frame two's Frame Start, then repeats the Line Start
       of frame one's chirp 3. Lane 1 holds frame two open and frame three
       pending, so the Line Start settles nothing, and 200 cycles later
       MISSING_1 must read 5, frame one's four chirps and frame two's chirp 0.
   * - Age copy
     - 7.2 us
     - Two frames of four chirps at an interval of 700 cycles from 28.5 us,
       with ``TIMEOUT_CYCLES`` at 2,379. The links announce chirps 0 to 2 of
       frame one without packets and send nothing of frame two but link 0's
       Frame Start, 50 cycles after the Line Start of chirp 2. Chirp 3 of
       frame one settles on its deadline, and every lane opens frame two
       when its pending reference is 4,095 cycles old. Chirp 3 of frame two
       enters the window after that and takes its deadline from the copied
       age. MISSING_0 must read 8 some 330 cycles after that deadline.
   * - Skipped frame
     - 26.7 us
     - Four frames at an interval of 1,950 cycles, every chirp a Line Start
       without its packet, the first of five chirps and the others of four.
       The readout is stopped, so the lanes hold chirp 4 of frame one and
       frame two pending behind it. The relay holds frame three and then
       frame four in its place. Link 2 sends nothing of frame three, and
       nothing of frame four before the Line Start of chirp 1, which comes
       after the readout runs again and the relay has passed frame four. That
       Line Start lies below link 2's highest index in frame two, and must
       move link 2 to frame four, which lane 2 holds pending. Link 2 sends
       chirp 2 of frame four with its packet, and DROPPED_2 must read 0 once
       the packet has started.
   * - Frame Start loss
     - 4.2 us
     - Two frames of four chirps, every chirp a Line Start without its packet,
       and every link loses the Frame Start of the second. Each link's Line
       Start of chirp 0 of the second frame lies below its highest index, and
       no lane holds a later frame, so each lane reports the number after its
       link's own. The relay passes it, and the second frame must leave whole.

The deadline race is placed to the cycle against the link clocks of seed 11 and
starts at a fixed time. The bench checks that the start-up ends before that time
and that the two packets start at the planned times and end in the planned
cycles, so a change to the bench's timing fails the run with ``bench timing``
rather than weakening the step. With ``+seed=12`` the check fails.

The age copy step starts at a fixed time and is placed to the cycle against
the link clocks of seed 11 by its Frame Start and its timeout. A change to the
bench's timing that moves the opening of frame two by a cycle leaves the step
passing without testing the copy's carry, since no port shows the age.

The buffer wrap step starts at a fixed time and checks that frame one's last
beat leaves in the planned cycle, and fails with ``bench timing`` otherwise. Its
link times hold it within about 12 cycles either way. The reset is placed from
that beat in clk_core cycles, since the relay, the rebuild and the held entries
are all in clk_core once link 1's chirp 3 and link 0's packets have arrived.

The rx reset step is placed to the core cycle in the same way, against the link
clocks of seed 11, and fails with ``bench timing`` when its first frame ends
less than 50 ns before the Frame Start. Link 0's clock and clk_core return to
one phase every 710.4 ns in the bench, so the step and the buffer wrap step
after it are placed a whole number of those periods from their first
placement. The first frame ends about 940 ns before the Frame Start in the
bench, and the mutants check's reading of the RTL runs the earlier steps some
200 ns longer. A reset a core cycle later lets lane 0 take the Frame Start,
and the step fails as on the change. A reset a core cycle earlier loses the
Frame Start with rx_fifo's contents, and the step passes without testing the
rule, since no port tells the two apart within the step.

The skipped frame step keeps to the specification and the interface, with a
long packet's time between a link's Line Starts, a frame's length matching
``CHIRPS_PER_FRAME`` and back-pressure as the only cause of the skip. Its four
frames take most of its 26.7 us.

The high index step and the skipped frame step are not placed to the cycle.
The high index step reads MISSING_0 about 250 ns after chirp 1 of the pending
frame enters lane 0's window and about 2,600 cycles before that chirp's
deadline. In the skipped frame step link 2's Line Start of chirp 1 comes about
860 ns after the relay of frame four, and lane 2 opens frame four about 700 ns
before the Line Start of chirp 2.

Each patch in ``tests/cases/bench`` makes a caught change in a copy of the RTL.
You apply it with ``patch -p1`` in a folder that holds a copy of ``rtl/``, build
the bench on that copy, and run the test that the table names. The run must
fail as the patch's first lines say.

Equivalence proofs
------------------

Where no legal input tells a survivor apart at the ports, a proof answers it.
You run the proofs from the project's root with ``python3
tests/equivalence/run.py``, which takes about half a minute and prints each
result as it comes. The script copies ``rtl/`` twice into ``build/equivalence``,
applies the mutant's patch from ``tests/cases/equivalence`` to one copy, and
``tests/cases/equivalence/observe.patch`` to both. That patch adds observation
points that nothing in the design reads.

.. list-table:: Proofs of ``tests/equivalence/run.py``
   :header-rows: 1
   :widths: 25 75

   * - Proof
     - What it shows
   * - Push rule
     - The tracker pushes a word into its link writer only together with a
       load into a buffer that is not full. Proved by sby for every state and
       input (``push_allowed.sby``).
   * - Arbiter lemma
     - Under the push rule, the link writer's entry at the read pointer of a
       buffer that is not empty was loaded by a push. Proved by sby with PDR
       from a start of zeros (``arbiter_lemma.sby``).
   * - ``expect_slot`` mutant
     - The tracker with ``expect_slot_in_rx_reset.patch`` is equivalent to the
       design at every port, from the same start of zeros. Yosys matches the
       ports and every named signal of the two copies, but the slots that may
       differ while unused (``unmatched.txt``), and proves all 5,618 matches
       together by induction, under the arbiter lemma (``tracker.ys``). The
       observation points give the slots where the tracker uses them:
       ``expect_slot`` while ``expect_long`` is high, ``store_slot`` while
       ``storing`` is high, and a buffer entry's slot once a push loaded it.
   * - Control
     - The same check on ``tests/cases/bench/link_known_after_rx_reset.patch``,
       which the orphan step catches, must fail. It leaves ``link_known``
       unproven.

.. list-table:: Survivors of the draw on the frozen RTL
   :header-rows: 1
   :widths: 10 20 25 45

   * - Level
     - Module and line
     - Change
     - Outcome
   * - top
     - frame_relay.sv, line 78
     - ``&taken`` stuck at 1, so each new frame number is relayed at once
     - Caught by ``test=review_frames``. Lanes that hold a pending frame take
       the third relay as a change request and stop reading link entries, so
       the corrected header behind the Line Start is never counted.
       ``tests/cases/bench/frame_relay_no_wait.patch`` makes the same change in
       a copy of the RTL, and the run fails on it in the same way.
   * - top
     - chirp_tracker.sv, line 343, lane 0
     - Bit 7 of ``high_pending_count`` stuck at 0
     - Caught by the high index step, as at line 377 in the first table.
       ``tests/cases/bench/high_pending_bit7_stuck.patch``.
   * - top
     - slot_arbiter.sv, line 67, lane 3
     - ``below_read`` compare stuck at 1
     - Equivalent in legal use. The compare counts only for a buffered word
       whose slot is that of n + 2 while n is neither good nor sent. A word
       goes to that slot only from a packet whose Line Start was taken with
       n + 2 in position 2, and that Line Start settled n. The n + 2 rule
       drops the packet unless the rebuild of n had started when its
       LONG_START was read, one cycle or more before. The rebuild issues a
       read every other cycle and never stalls, and the tracker takes at most
       one entry in two cycles, with a free cycle after the LONG_START. Word k
       is therefore pushed no earlier than 2k + 3 cycles after the rebuild
       starts, when ``read_count`` is already k + 1, so the true compare is 1
       whenever the mutant's is. The cycle after a push clears the entry in
       both.
   * - top
     - chirp_tracker.sv, line 409, lane 2
     - ``relay_request_age != 8'hFF`` inverted, so the age stays at 1
     - Caught by the deadline race. Lane 2 takes the reference of the relayed
       Frame Start from the cycle before its grant, 2 cycles late, so its
       deadline falls after its LONG_END and it stores the packet. DROPPED_2
       reads 0 where 1 is expected.
       ``tests/cases/bench/relay_age_compare_inverted.patch``.
   * - top
     - chirp_tracker.sv, line 475, lane 0
     - Reset term stuck at 1 in the load condition of ``open_base``, so it may
       load during a core reset
     - Equivalent. ``open_base`` can differ only until the first open grant
       with ``enable`` high after the reset, which loads it in both. Until
       then ``open_valid`` and ``listening`` are low, since both rise only at
       that grant. ``open_base`` is read through ``announce_open_count``,
       used only with ``open_valid``, and through ``high_open_count``, used
       only with a highest Line Start, which a Line Start sets only while
       ``listening`` is high. The first Line Start after the grant acts 6
       cycles later, after the three registers behind ``high_open_count``
       hold the loaded value.
   * - top
     - slot_arbiter.sv, line 129, lane 1
     - Load condition of ``buffer_slot`` inverted
     - Equivalent. Every entry that is not being written loads
       ``store_slot`` each cycle, so the entry written keeps the value from
       the last cycle in which it was not. ``store_slot`` changes only at a
       LONG_START. The buffer is empty then, since LONG_END waits for it and
       a LONG_START while storing flushes it. The cycle of the LONG_START and
       the free cycle after it carry no payload entry, so every entry loads
       the new ``store_slot`` before the packet's first word. ``buffer_slot``
       is read only for a buffered word.
   * - partition
     - deadline_timer.sv, line 305
     - ``armed[s] && at_zero[s]`` stuck at 0 in the logic of ``armed``, so a
       slot stays armed after its deadline fires
     - Equivalent. Up to the slot's first firing both designs are the same.
       That firing settles the slot's chirp, since a slot is given deadlines
       only in the window and is cleared when its chirp leaves. After it the
       mutant differs only in later firings of the same slot, and
       ``expired`` acts only on a slot that is not settled. The slot is
       cleared before it holds another chirp.
   * - partition
     - lane_out.sv, line 58
     - Bit 2 of ``skid_word`` stuck at 1
     - Equivalent in legal use. ``skid_word`` is read only while
       ``skid_valid`` is high, which needs ``mrg_valid`` high with
       ``mrg_ready`` low. ``mrg_valid`` is high only within a chirp, and the
       interface forbids ``mrg_ready`` low within a chirp. The top's link
       slice holds ``mrg_ready`` high in every cycle out of reset, and
       coverage confirms that no run fills the skid entry.
   * - partition
     - chirp_tracker.sv, line 410
     - Bit 0 of the constant in ``relay_request_age + 8'd1`` inverted, so the
       age stays at 1
     - Caught by the deadline race, as for line 409, here in all four lanes.
       ``tests/cases/bench/relay_age_step_zero.patch``.
   * - partition
     - chirp_tracker.sv, line 450
     - Bit 0 of the constant in ``hold <= 2'd3`` inverted, so the hold after a
       restart is 2 cycles
     - Caught by the deadline race. Each lane opens the first frame one cycle
       sooner after its relay grant, so the relay passes the second frame and
       its reference a cycle sooner. The deadline falls a cycle before lane
       3's LONG_END, and lane 3 drops its packet. DROPPED_3 reads 1 where 0
       is expected. ``tests/cases/bench/restart_hold_short.patch``.
   * - partition
     - slot_arbiter.sv, line 53
     - ``write_pointer[1:0] == read_pointer[1:0]`` stuck at 1 in
       ``writer_full``, so the buffer reads full whenever the wrap bits differ
     - Caught by the buffer wrap step. While the rebuild of n runs, every word
       stored for n + 2 waits two cycles in the buffer, since its
       ``below_read`` entry is registered and cleared in the cycle of its
       push. Payload entries that wait back to back in rx_fifo come every two
       cycles, so each push meets the word before it, and the change holds the
       push that meets a word across the wrap. Entries wait so behind a Line
       Start held for its frame's relay. In the step, lane 0's pointers stand
       at 1 after chirp 0 of frame one, so the fourth slot word of the cut
       packet waits two cycles and its LONG_END comes two cycles later. The
       reset in between loses it, and chirp 0 of frame three is missing
       instead of CRC-bad. CRC_ERRORS_0 reads 1 where 2 is expected and
       MISSING_0 8 where 7 is. ``tests/cases/bench/writer_full_stuck.patch``.
   * - partition
     - chirp_tracker.sv, line 638
     - ``line_above_high`` stuck at 0, so a higher index in the same frame no
       longer raises the highest Line Start
     - Caught by ``test=review_backpressure``. A chirp at or below that index
       that enters the window later is no longer missing at once. With Line
       Starts in order this moves only a rebuild start. The next Line Start on
       the link settles the chirp, and the rebuild that waited for it starts
       four cycles later, about nine cycles before the LONG_START behind that
       Line Start reaches the tracker, so the n + 2 rule drops nothing. The
       run's last step therefore announces chirp 7 early on link 2, beyond the
       full window, and sends it again on time once chirp 7 has entered. With
       the change, lane 2 takes the on-time packet and streams chirp 7, so the
       run fails with ``lane 2 frame 3 chirp 7: streamed, but it must be
       rebuilt``, and lane 2's MISSING and DROPPED counters read one less than
       expected. ``tests/cases/bench/line_above_high_stuck.patch`` makes the
       same change in a copy of the RTL, and the run fails on it in the same
       way.
