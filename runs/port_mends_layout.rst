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
clean clone at 382c2f4. The top's ECO on this partition's views was running
when the records were written, so the top is not signed off on the current
RTL, and the project's own flat timing, clock report, hand-off check and scan
shift were not run on these layouts.
