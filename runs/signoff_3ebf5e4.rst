make signoff from a clean clone at 3ebf5e4, taken up at 2692b3f
================================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran from a clean clone of
3ebf5e4 into an empty build folder. It is the first layout of both levels on
the current RTL. The partition's ECO stopped it, and the same command went on
in the same clone and build folder at 2692b3f, whose only change is the
number of input hold rounds in that ECO. The stages before the ECO were not
run again, since their inputs did not change. Neither level is signed off by
this run so far.

.. list-table:: The partition's stages
   :header-rows: 1

   * - Stage
     - Result
   * - Global route
     - setup +13.0 ps at SS, hold +10.0 ps at FF, 4,502 hold buffers (5.72%)
   * - Detailed route
     - 0 routing violations, 96 minutes
   * - ECO at 3ebf5e4
     - stopped. One input still had under 20 ps of hold slack after the
       four rounds of port buffers, which delayed 8, 3, 1 and 1 inputs
   * - ECO at 2692b3f
     - the arbiter's two gated leaves padded, 10 registers each, and one leaf
       pad raised to BUFx8. Input hold met the 20 ps margin after five
       rounds (8, 3, 1, 1 and 1 inputs). 4,578 hold buffers (5.81%),
       0 routing violations, 99 minutes of detailed routing
   * - Slew and hold ECO
     - no net over the slew limit, hold +4.4 ps over both corners repaired
       with 20 buffers, all 40,188 signal nets routed again with 0
       violations in 101 minutes
   * - Threshold-voltage swap
     - recovery +0.9 ps at SS at the core reset synchronizer before the
       swap. 4 cells swapped to SLVT, the two removal delay buffers, one
       wire buffer and one hold buffer. Setup +20.9 ps at SS, hold +6.3 ps at
       FF, both over the extracted layout

The partition took 5 hours 40 minutes from synthesis to the end of its swap
stage, on 8 threads, with the top's stages up to its detailed route beside
it for the first two hours of that. Its detailed route, its ECO and its slew
stage each route all signal nets, for 96, 99 and 101 minutes.

.. list-table:: The top's stages, on the partition's tree database
   :header-rows: 1

   * - Stage
     - Result
   * - Global route
     - setup -13.7 ps at SS, hold -10.3 ps at FF, 0 overflowing tiles,
       1,717 hold buffers (4.94%)
   * - Detailed route
     - setup -10.8 ps at SS, hold -34.5 ps at FF, 0 routing violations,
       74 minutes. The top's ECO, which takes the routed partition's views,
       repairs both

.. list-table:: The partition's sign-off run at 2692b3f
   :header-rows: 1

   * - Check or figure
     - Result
   * - Verdict
     - SIGNOFF FAIL, 26 checks passed, ``goals`` failed
   * - goals
     - failed. Die area 14,090.9 um2 against the 13,862.5 um2 of the outline
       fixed at RTL freeze (208.71 by 66.42 um). The floorplan sizes the
       core from the synthesized cells at 54% utilization, and the mended
       RTL synthesizes to 34,943 cells against 33,784 at d6b4e1e, so the die
       grew to 210.44 by 66.96 um
   * - Setup and hold
     - setup +20.2 ps, hold +6.3 ps, the ``slack`` check passed
   * - bench, coverage, gatesim, mutants
     - passed. The bench's twelve runs passed and took 66 s beside the top's
       ECO. The mutants check left the four survivors that
       ``doc/verification.rst`` answers
   * - design, size, structure, grid, equiv, lvs, placement, electrical,
       parasitics, corners, macros, crossings, exceptions, constrained,
       clocks, sdc, routing, power, ir, rtl, drc
     - passed
   * - Power at TT
     - 28.3 mW

These figures were written to the clone's ``runs/signoff.csv`` by
``--record`` and are not committed, since the run failed. The file keeps the
figures of the layouts of d6b4e1e.

The top's ECO then ran on the routed partition's views. Its functional ECO
left setup +6.0 ps and hold +10.0 ps over both corners before extraction,
with the input ``test_mode`` at 0.0 ps of hold, which the rounds could not
raise without setup. Its shift ECO routed 4,893 nets again and read hold
-2.3 ps at FF on the extracted layout. The top's slew stage found 17 nets
within a quarter of the 320 ps slew limit and inserted 21 buffers, 16 of
them between x = 214 and 227 um. The
legalizer, with the other cells held, placed 20 and failed on
``slew_buffer_2010428`` (DPL-0036), and the stage stopped. The run ended
there, with the partition's sign-off run failed on ``goals`` and no sign-off
run of the top.
