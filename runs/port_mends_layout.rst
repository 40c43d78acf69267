Both levels laid out again on the mended ports
==============================================

The RTL changed at the ports: each lane takes ``chirps_per_frame`` and
``enable`` from the frame relay once per frame, a lost Frame Start is found
from the Line Start indices, the default timeout is 2,547, a deadline in the
cycle of its chirp's LONG_END no longer counts the chirp missing, the
deadlines given after a frame opens fire at the same offset as the others,
the LANES = 2 writer buffer holds a whole rebuild's words, and every reset
that reaches another domain asserts there through flops of that domain's
clock. The partition was built from synthesis with the flow at a24859c,
which the later commits below leave unchanged up to its ECO. The top was
placed, built and routed on views of the partition's tree database while the
partition routed, and its ECO took the routed views.

Partition
---------

.. list-table:: Partition stages
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 33,762 cells (33,622 before the mends), 5,717 flops
   * - Placement
     - setup +115.9 ps at SS, hold +2.6 ps at FF
   * - Tree stage
     - setup +9.0 ps at SS, 4,083 hold buffers
   * - Global route
     - setup +12.4 ps at SS (+15.7 ps for the RTL before the mends in the
       same flow), hold +10.0 ps at FF, no overflow, 4,318 hold buffers
   * - Detailed route
     - 0 router violations after 50 minutes on 8 threads
   * - ECO, first run
     - one BUFx4 leaf pad raised, full reroute in 41 minutes, 0 violations
   * - Final, first run
     - setup +39.0 ps at SS, hold +3.6 ps at FF, clk_core skew 42.6 ps and
       insertion 265.6 ps at SS, 4,362 hold buffers (5.71%)

Its first sign-off run failed only ``clocks``: 22 clock pins over the 60 ps
slew limit at TT, up to 90.0 ps, on three gated leaves of the slot arbiter's
buffer, each of 10 registers spread over 45 um and driven by a BUFx12. In a
scratch session on the final layout a BUFx16f read 87.7 ps there and a BUFx24
85.8 ps, so the leaf's wire sets the slew. The ECO now pads each leaf that
passes 55 ps at SS, and is not already behind a leaf pad, with a BUFx8 at its
registers' centre. A first try at 65 ps left a leaf at 60.4 ps at TT, since
a wire's slew changes little between corners. The ECO at 2afde61 padded seven
such leaves, raised one BUFx4 pad and rerouted in full. Its final stage read setup +39.1 ps
at SS, hold +2.9 ps at FF and clk_core skew 53.3 ps at SS, with 4,374 hold
buffers (5.72%).

The second sign-off run on that layout failed ``electrical``: a data net of
55 loads in the slot arbiter, driven by a BUFx10, read 332 ps of slew at FF
against 320, where the first layout had passed. In a scratch session a
BUFx16f in SLVT still read 326 ps there. A stage after the ECO now buffers
each net over the limit halfway from its driver to its loads. Its first run
extracted in the same session, which drops the router's patches, and the
router stopped with a segmentation fault on the broken nets. Its second run,
with the extraction in a session of its own, routed the two changed nets
alone and kept 347 spacing violations on M1 and M2 across the refilled rows
through its passes. The stage now routes the whole partition again, as the
ECO does.

Top
---

.. list-table:: Top stages, on the partition's tree-database views
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 11,256 cells, 3,486 flops
   * - Tree stage
     - setup -17.9 ps at SS before the global route's repair, hold +2.6 ps
   * - Global route
     - setup +9.0 ps at SS, hold -10.7 ps at SS, no overflow, clk_core
       across the hierarchy 78.4 ps at FF (estimate)
   * - Detailed route
     - 37 minutes on 7 threads, setup +4.2 ps at SS as routed
   * - ECO on the routed partition views
     - setup +35.9 ps and hold -19.9 ps as extracted before it, 18 leaf pads
       raised, every net routed again with 0 violations
   * - Threshold-voltage swaps and final
     - setup +4.5 ps at SS, hold +5.5 ps at FF, clk_core skew 72.9 ps and
       insertion 529.4 ps at SS

The routed partition's abstract blocks each layer from 5 nm further south
and north than the tree database's. The ECO stage compares the two
abstracts' pins, which must match, and adds the routed obstructions to the
partition's master in the top's database before it routes again. A database
can add obstructions to a macro but not remove them, so sign-off's
``macros`` check then found the partition's LEF unlike the one that the
layout was made with. The final stage now reads its own DEF back against the
routed abstract.

The top's first sign-off run also failed ``electrical``: a scan input behind
a port's hold buffer read 363 ps of slew at SS and a partition's scan output
328 ps, over the 320 ps limit. The shift ECO's session has no parasitics for
the hold buffers' new nets. It now buffers every net that passes the limit
once its layout is extracted, halfway from driver to loads, and routes those
nets again.

The third run buffered the one arbiter net and routed the partition again in
41 minutes, with 0 violations after 17 passes (11,295 after the first, 36
after the fifteenth, then 9 and 0). The final stage read setup +39.7 ps at SS, hold +1.9 ps at FF and
clk_core skew 52.3 ps at SS.

.. list-table:: Partition sign-off at 382c2f4
   :header-rows: 1

   * - Check
     - Figure
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
   * - Setup and hold
     - setup +29.1 ps at SS, hold +1.9 ps at FF in both modes (a buffer
       register into a slot RAM), removal +26.1 ps at FF in shift mode
   * - Clocks
     - clock slew 42.0 ps at TT, no pin over 60
   * - Drop and power
     - 0.21% and 0.18%, 27.8 mW at TT
   * - Mutants and coverage
     - 27 of 30 and 19 of 20, lines 99.6% and branches 98.7%
   * - Cells as placed
     - 38,658, of which 4,374 hold buffers (5.72% of the cell area)

The run was ``signoff run signoff/chirp_lane.toml --record -j 5`` from a
clean clone at 382c2f4. The same layout passed again, with the same
figures, in ``signoff run signoff/chirp_lane.toml --record -j 4`` from a clean
clone at 35840cb, beside the top's run below. Mutants there caught 27 of 30
and 19 of 20.

Top on the signed-off partition
-------------------------------

The top's ECO took the signed-off partition's routed views. Its functional
session read setup +35.9 ps and hold -19.9 ps at SS as extracted before it,
raised 18 leaf pads and left setup +3.2 ps and hold +10.0 ps before
routing. The shift session repaired shift hold, removal and the ports,
routed every net again and extracted setup +5618 ps and hold -4.4 ps at FF
in shift mode.

The slew stage took four runs.

.. list-table:: Top slew stage runs
   :header-rows: 1

   * - Run
     - What it did
     - Outcome
   * - 1, at 3c073af
     - Buffered the three pins over the limit (two nets) halfway from the
       driver cell's origin, refilled every row and routed the changed
       nets
     - The buffer of net903, driven by u_lane1's scan output, aimed inside
       the partition and was legalized 85 um away at the die's edge. The
       router kept 327 spacing violations between the rails and clock nets
       that no change had touched through 64 iterations. Stopped
   * - 2, at e73866d
     - Buffers placed by pin, fill cleared only around them, every net
       routed again
     - 0 violations. setup +6.4 ps and hold +4.7 ps after the swaps, but
       g_link[1]'s lane slice enable, 121 loads behind one BUFx10, read
       254 ps at SS before the reroute and 387 ps after. ``signoff run
       --only timing`` failed ``electrical`` on 63 of its pins
   * - 3, at 75917c1
     - Every net within a quarter of the limit (21 nets) buffered, nets of
       many loads split into groups of 32 behind a BUFx8 each, 27 buffers
     - 0 violations after five passes (4,895, 620, 369, 8, 0). The swap
       stage then stopped on signal 11 reading a port among its path points
   * - 4, at 35840cb
     - The swap stage passes over ports
     - setup +5.2 ps at SS, hold +5.1 ps at FF, no slew over the limit

A router run on the ECO's saved database with no change at all found over
220 spacing violations in its first pass, so they come with reading the
routed database back, and each slew run routes the whole top again.

Sign-off of both levels at 35840cb
----------------------------------

.. list-table:: Top sign-off at 35840cb
   :header-rows: 1

   * - Check
     - Figure
   * - Verdict
     - SIGNOFF PASS, 29 checks passed, ``levels`` and ``macros`` among them
   * - Setup and hold
     - setup +7.3 ps at SS, hold +5.1 ps at FF in both modes, removal
       +125.8 ps at FF in shift mode
   * - Clocks
     - clock slew 45.4 ps at TT, skew 72.7 ps, port skew 35.5 ps at SS
   * - Signal slew
     - 282 ps at worst at SS (slew_buffer_18165/A), no pin over 320
   * - Drop and power
     - VDD 1.62%, VSS 1.54%, 200.0 mW at TT with the partitions
   * - Mutants and coverage
     - 30 of 30 and 18 of 20, lines 99.6% and branches 98.3%
   * - DRC, LVS, routing
     - clean, 258 rules of the deck
   * - Cells as placed
     - 16,821 (11,256 at synthesis)

The run was ``signoff run signoff/chirp_merger.toml --record -j 10`` from a
clean clone at 35840cb. Its ``levels`` check read the partition's whole run
on the same GDS and RTL.

.. list-table:: The project's own checks on these layouts, at 35840cb
   :header-rows: 1

   * - Command
     - Outcome
   * - ``make scan-shift``
     - PASS. 24 chains of 234 to 240 flops in the partition, 116 chains of
       48 to 240 flops at the top
   * - ``make handoff handoff-check``
     - PASS. Every figure of both hand-off sets within 0.05 ps of the
       final layouts
   * - ``make slvt-share``
     - 12.4% in the partition, 4.8% at the top
   * - ``make clock-report``
     - FAIL. clk_core reaches u_lane0, u_lane1 and u_lane3 263.7, 265.4
       and 267.1 ps after their rx_clk at SS, over the specification's 255
       ps (u_lane2 253.1 ps, every lane within at TT and FF). Skew across
       the hierarchy 82.6 ps and insertion 581.1 ps at SS pass
   * - ``make flat-timing``
     - FAIL. Shift hold -27.5 ps at FF and -16.0 ps at TT, at the removal
       of u_lane3's ``u_reset_rx_core`` first stage from ``rst_rx_n3``
       (u_lane1 -14.5 ps, u_lane2 -7.8 ps at FF), and -6.4 ps at
       ``scan_out[19]``. Functional hold -0.9 ps at SS at
       ``u_reg_file.lane_sample[36]``. Functional setup +7.3 ps at SS,
       every other figure met
