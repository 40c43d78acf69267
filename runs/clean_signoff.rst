Both levels rebuilt and signed off by make signoff at fbf13fb
=============================================================

The RTL, constraints and flow of fbf13fb are those of d6b4e1e. fbf13fb
changes only the four-state reset check, which now settles flops whose D
Icarus reads as the same value for either value of the flop.

``make signoff SIGNOFF_ARGS="-j 4"`` ran from a clean clone of fbf13fb into
an empty build folder. The kernel stopped the top's ECO router for want of
memory, 51 minutes into its detailed routing, while benches and mutants
checks of other work ran beside it. The partition had reached its GDS. The
same command on the same build folder went on from the top's ECO, since each
stage is keyed by the content of its inputs, and ran the sign-off runs and
the project's checks to the end. No stage before the top's ECO ran twice,
and the partition's sign-off run ran again whole.

Both levels' layouts equal those of d6b4e1e. The partition's and the top's
``8_final.def`` and ``8_final.v`` have the same checksums as the layouts
signed off at d6b4e1e, and the partition's ``8_final.spef`` differs only in
its date.

.. list-table:: Results of make signoff at fbf13fb
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/chirp_lane.toml -j 4``
     - SIGNOFF PASS, 29 checks: setup or recovery +17.9 ps at SS at worst, hold
       +1.9 ps at FF in both modes, clock slew 50.6 ps, drop 0.26%, 27.7 mW,
       38,160 cells placed, mutants 27 of 30 and 19 of 20
   * - ``signoff run signoff/chirp_merger.toml -j 4``
     - SIGNOFF PASS, 30 checks with ``levels``: setup +4.5 ps at SS, hold
       +5.7 ps at FF in both modes, clock slew 52.1 ps, drop 1.62%, 200.1 mW,
       18,156 cells placed and 136,979 logic cells over all levels, mutants
       30 of 30 and 18 of 20
   * - ``make reset-x-netlist``
     - PASS: no unknown control output, the partition over 6,812 cycles with
       5 reset values settled, the top over 10,276 cycles with 440 settled
   * - ``make scan-shift``
     - PASS: 24 chains of 234 to 240 flops in the partition, 116 of 48 to 240
       at the top
   * - ``make clock-report``
     - PASS: clk_core at the partitions' pins 239.2 to 254.2 ps after rx_clk
       at SS and 143.5 to 178.2 ps at FF, insertion 560.6 ps and skew 70.7 ps
       at SS. The budgets of the partitions' pin spread (15.0 ps against 10 at
       SS) stay exceeded, as notes
   * - ``make hold-buffers``
     - PASS: 5.12% (3,883 cells) in the partition, 8.58% (3,140 cells) at the
       top
   * - ``make slvt-share``
     - PASS: 11.7% in the partition, 4.9% at the top
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes: func setup +4.5 ps at SS, func
       hold +2.7 ps at FF, shift hold +6.8 ps at FF and +16.0 ps at TT
   * - ``make shift-exceptions``
     - PASS: 77 pins proved
   * - ``make handoff handoff-check``
     - PASS: 122 comparisons, every one within 0.05 ps
   * - ``make measure-cases``
     - PASS: each measurement failed on its bad input, on the item meant

The first part ran 1 h 59 min to the stop and the second 2 h 50 min. The
partition's sign-off run ran in both parts and passed both times.
