RTL freeze
==========

The RTL is frozen at f353a74. A later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, named in its commit.

The last change before the freeze came from the four-state reset simulation
of the top's synthesized netlist, which showed ``m_axis_tlast`` and
``m_axis_tuser`` unknown after reset. Both flags now clear with the core
reset, and the simulation passes on both levels (``make reset-x-netlist``).

.. list-table:: State of the RTL at the freeze
   :header-rows: 1

   * - Check
     - Top
     - Partition
     - Run
   * - Bench, ten runs
     - pass
     - pass
     - ``signoff run --only bench``, 67b045a
   * - Line and branch coverage
     - 99.7% and 98.5%
     - 99.8% and 99.1%
     - ``signoff run --only coverage``, 67b045a
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - ``signoff run --only mutants``, 67b045a
   * - Four-state reset, synthesized netlist
     - pass
     - pass
     - ``make reset-x-netlist``, f353a74

No report from the clock tree, routing or sign-off runs of either level has
called for an RTL change. The die outline is fixed with the freeze, as the
specification's "Die outline" section gives it.

Changes after the freeze
------------------------

Each change below names the finding that called for it and the check that now
covers it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Change
     - Finding
     - Check
   * - ``prev_ok`` needs n - 1 to hold a chirp, received good or rebuilt from
       at least one neighbour (``rtl/chirp_tracker.sv``)
     - With chirps 0 and 1 of a frame lost, chirp 1 was rebuilt as the mean of
       chirp 0's zeros and chirp 2, half the value of chirp 2
     - Lane case ``empty_rebuild``, and the model check "chirp after one
       rebuilt from neither" in ``tests/predictor/run.py``
   * - A long packet that follows no good Line Start settles the chirp after
       the highest Line Start index seen on its link (``rtl/chirp_tracker.sv``)
     - When the Line Start of n + 1 was uncorrectable, n + 1 settled only at
       the Line Start of n + 2 or its deadline, and the merge of a rebuilt n
       ended 947 cycles after n + 1's long packet against 600
     - Lane case ``line_lost``, which fails on the earlier RTL
   * - A LONG_START waits one cycle after the window's hold
       (``rtl/chirp_tracker.sv``)
     - A Line Start held up behind a late relay settled n + 1, and the rebuild
       of n and the LONG_START of n + 2 then went in the same cycle, so the
       n + 2 rule dropped n + 2 although the rebuild started at once
     - Lane case ``relay_late``, which fails on the earlier RTL
   * - A corrected header is marked in its packet's start entry, and only a
       packet without one gets a HEADER_CORRECTED entry. The receiver's output
       queue is two entries deep (``rtl/csi_rx.sv``, ``rtl/chirp_tracker.sv``)
     - The receiver dropped HEADER_CORRECTED entries when chirps came back to
       back, and the counter read 11 for 16 corrected headers
     - Lane cases ``corrected_run``, which fails on the earlier RTL,
       ``corrected_other`` and ``short_other``
   * - A header error entry tells a long packet from a short one. A long
       packet's header error settles the chirp of a waiting Line Start as
       missing, and a short packet's header error leaves the Line Start
       waiting (``rtl/csi_rx.sv``, ``rtl/chirp_tracker.sv``)
     - A chirp whose long packet header was uncorrectable settled only at the
       next Line Start, and the merge of a rebuilt n ended 947 cycles after
       n + 1's long packet against 600. A short packet with an uncorrectable
       header between a Line Start and its long packet made that packet an
       orphan, and two good chirps were rebuilt
     - Lane cases ``packet_error_merge`` and ``short_error``, which fail on the
       earlier RTL
   * - An rx reset settles as missing the chirp of a Line Start that waits
       for its long packet or whose packet is in progress
       (``rtl/chirp_tracker.sv``)
     - After an rx reset between the Line Start of n and its long packet, n
       settled only at the Line Start of n + 1, and the merge of a rebuilt
       n - 1 ended 803 cycles after n's long packet against 600
     - Lane case ``reset_wait``, which fails on the earlier RTL
   * - No change. The receiver's output queue stays two entries deep, and
       the specification's "Receiver and FIFO entries" section gives its
       fullest case
     - A review expected three entries in the queue after a chirp packet
       followed by a corrected Line End, a Line Start and a long packet. With
       the idle cycle between packets, only the Line End's HEADER_CORRECTED
       meets a body entry, the LONG_END, and the queue holds two
     - Receiver test step with eight such runs (``python3
       tests/receive/run.py``), queue full to two and the overflow assertion
       silent. Lane case ``corrected_other`` runs the same order
   * - The Line Start stage compares both the entry's index and the index
       after the highest Line Start with the window, and selects after the
       adders (``rtl/chirp_tracker.sv``)
     - A quick synthesis of chirp_tracker for ASAP7 at clk_core, without
       placement, gave -89 ps on the path from the entry's kind through the
       index select and a 16-bit adder, which the rule for a long packet
       without a Line Start had added
     - The same quick synthesis gives +5.6 ps on the tracker's worst path,
       the running count of the open frame's end. Lane tests pass

   * - A Line Start that has waited 115 clk_core cycles without an entry
       for its long packet ends, and its chirp is settled as missing. A
       later long packet is taken as one without a good Line Start
       (``rtl/chirp_tracker.sv``)
     - When chirp n's long packet never came and chirp n + 1's Line Start
       was uncorrectable, Line Start n still waited, and n + 1's good long
       packet was stored and sent as chirp n whenever the deadline had not
       passed before that packet ended
     - Lane case ``absent_line_lost``, which fails on the earlier RTL at a
       timeout of 4,800 cycles with chirp 2 sent holding chirp 3's data.
       Lane case ``packet_gap`` measures the longest counted wait at the
       link's longest gap, 54 of 115 cycles, and fails with the bound at 40
       (``tests/cases/lane/wait_bound_short.patch``). The slot window
       model's finding ``absent_packet_stored``

With these changes the lane tests pass (``python3 tests/lane/run.py``, 42 of 42
at ``LANES`` = 1 and 2), the receiver tests pass (``python3
tests/receive/run.py --synth``, csi_rx with 5,104 ps of slack on rx_clk), the
predictor tests pass (``python3 tests/predictor/run.py``, 33 of 33), ``make
model THREADS=3`` passes, and the bench passes its ten runs (``signoff run
signoff/chirp_merger.toml --only design,bench``, 139 s with 30 s of
simulation) with a merge latency of at most 570 cycles and a rebuild latency of
at most 21. A quick synthesis of chirp_tracker for ASAP7 at clk_core, without
placement, gives 398 ps of slack into the wait counter and 494 ps from its
compare, and +3.0 ps on the tracker's worst path, the running count of the
window against the highest Line Start, which the change does not touch.
