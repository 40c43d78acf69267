Runs
====

Each row is one run that reached the stage named. Timing is at SS (slow) and
FF (fast) with ideal clocks and placement parasitics, since no level has a
clock tree yet. Area is standard-cell area without macros. A run made on
uncommitted work names the commit that holds the same content.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Commit
     - Setup WNS (slow)
     - TNS
     - Hold WNS (slow / fast)
     - Overflow
     - DRC
     - Area
   * - chirp_lane
     - placement, first RTL
     - before 2350553
     - -212 ps
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - chirp_lane
     - placement
     - d1aa20d
     - +104.5 ps
     - 0
     - +10.0 / -1.0 ps
     - none at global route
     - not run
     - 5,042.9 um2 with taps, 57.3%
   * - chirp_merger
     - placement, budget views of the partition
     - 7f299c4
     - +5.7 ps
     - 0
     - +21.6 / -9.1 ps
     - none at global route
     - not run
     - 1,676.6 um2 at synthesis
   * - chirp_merger
     - placement, views of the placed partition
     - 7f299c4
     - +129.5 ps
     - 0
     - +37.0 / -9.1 ps
     - none at global route
     - not run
     - 2,449.4 um2 with taps

The fast-corner hold misses of both levels lie at the SRAM data and address
inputs, which need 50 ps of hold. They are left for the clock tree, which puts
the SRAM clock pins on early branches, and for hold repair after it.

.. list-table:: Runs after placement, propagated clocks
   :header-rows: 1

   * - Level
     - Stage
     - Commit
     - Setup WNS (slow)
     - TNS
     - Hold WNS (fast)
     - Overflow
     - DRC
     - Hold buffers
   * - chirp_lane
     - clock trees
     - c8d4813
     - +79.0 ps
     - 0
     - +4.4 ps
     - not routed
     - not routed
     - 3,463, 4.56%
   * - chirp_lane
     - global route
     - c8d4813
     - +51.5 ps
     - 0
     - +10.0 ps
     - 0
     - not routed
     - 3,577, 4.71%
   * - chirp_lane
     - routed, before the shift ECO
     - c8d4813 without the ECO stage
     - +113.5 ps
     - 0
     - +6.1 ps
     - 0
     - 0 in the router, 48 V1.S.3 in sign-off's deck
     - 3,577, 4.71%

   * - chirp_lane
     - shift ECO with a 20 ps input hold margin
     - 324dd2c
     - sign-off +13.5 ps
     - 0
     - sign-off func +8.2 ps, shift +8.0 ps
     - 0
     - 0 in the router, 48 V1.S.3 in sign-off's deck
     - 3,591, 4.71%
   * - chirp_merger
     - clock trees, new mesh and cfg_clk padding
     - bbd771e
     - +28.4 ps
     - 0
     - -14.3 ps
     - not routed
     - not routed
     - 538, 1.72%
   * - chirp_merger
     - global route
     - bbd771e
     - +3.1 ps
     - 0
     - -1.2 ps
     - 0
     - not routed
     - 664, 2.11%
   * - chirp_merger
     - detailed route, before the ECO
     - bbd771e
     - +37.5 ps
     - 0
     - -25.3 ps (-28.6 ps at SS)
     - 0
     - 0 router and 0 antenna violations, 62 minutes
     - 664, 2.11%
   * - chirp_merger
     - routed ECO and final, flow at 2cd6638
     - run at 1a70295
     - -18.2 ps at the ECO, -30.9 ps final, sign-off -21.4 ps
     - -315.2 ps final
     - +1.2 ps, sign-off func +1.2 ps, shift -71.4 ps
     - 0
     - 359 router spacing faults on non-default-rule nets, sign-off routing clean, 70 V1.S.3 inside the partitions
     - 727, 2.30%
   * - chirp_lane
     - new grid, routed ECO and final
     - 35432ba, sign-off at 3758b42
     - sign-off +20.9 ps
     - 0
     - sign-off func +5.7 ps, shift +4.4 ps
     - 0
     - 441 router faults on non-default-rule nets, sign-off routing and DRC clean
     - 3,580, 4.70%
   * - chirp_merger
     - on the signed-off partition, clock tree to detailed route
     - aa08d19
     - +20.1 ps at CTS, +13.4 ps at global route, +25.2 ps routed
     - 0
     - -12.2 ps routed (-15.7 ps at SS)
     - 0
     - 0 router and 0 antenna violations, 66 minutes
     - 1,114, 3.49%
   * - chirp_merger
     - shift-mode then functional ECO, and final
     - f0e8ade, sign-off at f0e8ade
     - +25.2 ps final, sign-off +25.2 ps
     - 0
     - +2.5 ps final, sign-off func met, shift -14.5 ps
     - 0
     - 0 router faults, sign-off routing, DRC and LVS clean
     - 1,484, 4.57%
   * - chirp_merger
     - functional then shift-mode ECO, and final
     - ab24931, sign-off at ab24931
     - +25.2 ps final, sign-off +25.2 ps
     - 0
     - +2.5 ps final, sign-off func +6.7 ps, shift +5.6 ps
     - 0
     - 0 router faults, sign-off routing, DRC and LVS clean
     - 1,588, 4.87%
   * - chirp_merger
     - split partition supply pins, synthesis to final, ECO margins of 25% slew and 10 ps hold
     - flow at d4accc6, sign-off at beaee0d
     - +48.9 ps final, sign-off +44.6 ps
     - 0
     - +2.9 ps final, sign-off func +6.3 ps, shift +6.3 ps
     - 0
     - 0 router faults, sign-off routing, DRC and LVS clean
     - 1,763, 5.38%
   * - chirp_lane
     - tree stage, review-case RTL, leaf pads at 28 ps and RAMs 15 ps early at SS
     - 3cd2349
     - +12.0 ps after repair
     - 0
     - +10.6 ps / +8.5 ps func, +30.5 ps / +10.1 ps shift
     - not run
     - not run
     - 4,450 hold buffers, 5.82%
   * - chirp_lane
     - global route, same run
     - 3cd2349
     - +19.4 ps
     - 0
     - +11.3 ps / +10.0 ps
     - 0 after the extra iterations
     - not run
     - 4,601 hold buffers, 6.01%
   * - chirp_merger
     - tree stage on the signed-off partition's views, leaf pads at 15 ps and banks 15 ps early at SS
     - 416cfb2
     - +19.2 ps
     - 0
     - +7.5 ps / +3.2 ps
     - not run
     - not run
     - 1,036 hold buffers, 3.18%
   * - chirp_lane
     - ECO on the routed layout, changed and scan enable nets rerouted
     - 50ad79f
     - -266.3 ps func at the link-domain chains' ends
     - -1,665.6 ps
     - +3.2 ps
     - not run
     - 0 router violations
     - 4,874 hold buffers, 6.34%
   * - chirp_merger
     - tree stage and global route on the new partition's views
     - 2b0f280
     - -380.1 ps, stale partition views at the scan outputs
     - -7,459.7 ps
     - +1.9 ps
     - 0
     - not run
     - 1,437 and 1,609 hold buffers, 4.40% and 4.89%
   * - chirp_lane
     - global route, rebuild from the shift repair on the rx_clk output hold
     - 2f1980c
     - +15.7 ps
     - 0
     - +11.3 ps / +10.0 ps
     - 0
     - 0 router violations after detailed routing
     - 4,573 hold buffers, 5.97%

   * - chirp_lane
     - ECO with every net routed again, final stage with the pads' nets named apart
     - 8fbc468 and ace7a62
     - +37.6 ps
     - 0
     - +13.7 ps / +3.1 ps
     - 0
     - 0 router violations, clean DRC and LVS at sign-off
     - 4,673 hold buffers, 6.09%
   * - chirp_merger
     - tree stage and global route on the rebuilt partition's views
     - dbca096
     - +14.6 ps
     - 0
     - +3.0 ps / -0.4 ps
     - 0
     - 0 router violations after detailed routing
     - 1,970 hold buffers, 5.92%
   * - chirp_merger
     - ECO, changed nets rerouted, stopped
     - dbca096
     - +12.7 ps before extraction
     - not kept
     - +10.0 ps func, +8.0 ps shift before extraction
     - not run
     - DRT-1231 stops in two router runs, the third stopped
     - not kept

.. list-table:: Bench figures, ``signoff run --only bench`` at 7f299c4
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - bench_max_rebuild_latency_cycles (port-level bound)
     - 21
     - 24
   * - bench_max_merge_latency_cycles
     - 572
     - 600
   * - bench_max_rebuild_cycles
     - 512
     - 512
   * - Exact rebuild latency, tests/latency
     - 18
     - 24

Records
-------

* ``runs/predictor_stage.rst``: the predictor's last stage set the partition's timing.
* ``runs/flow_gate.rst``: the flow gate found floating supplies and unconstrained partition resets.
* ``runs/rebuild_latency.rst``: the port-level rebuild latency bound.
* ``runs/lane_route.rst``: the partition's clock trees, routing and first sign-off run.
* ``runs/rtl_freeze.rst``: the RTL freeze and the state of the RTL at it.
* ``runs/top_route.rst``: the top's clock trunk and routing.
* ``runs/top_grid.rst``: the top's static drop and its new mesh and bump map.
* ``runs/top_signoff.rst``: the top's routed ECO and its first whole sign-off run on the final partition.
* ``runs/lane_grid.rst``: the partition's static drop and V1.S.3 faults, and its new grid.
* ``runs/top_final_partition.rst``: the top rebuilt on the signed-off partition, with shift-mode repair in its ECO.
* ``runs/top_signed_off.rst``: the partition's split supply pins, the wider ECO margins and the top's SIGNOFF PASS.
* ``runs/hierarchy_clock.rst``: the clk_core skew and flat timing misses across the hierarchy, broken down.
* ``runs/lane_clock_tree.rst``: the partition's tree-stage runs that chose the leaf padding and the RAMs' aim.
* ``runs/top_clock_tree_trial.rst``: the top's tree stage with padded leaves and banks aimed at SS, on the old partition views and on the new partition's views.
* ``runs/lane_rebuild.rst``: the partition's layout on the reviewed RTL, its ECO runs and the shift output hold that moved to rx_clk.
* ``runs/top_rebuild.rst``: the top built again on the rebuilt partition's views, its ECO changes and its ECO's router stops.
* ``runs/port_mends_layout.rst``: both levels laid out again on the mended ports, the slew stages at both levels, and both levels signed off at 35840cb.
* ``runs/fault_mends_layout.rst``: both levels laid out again on the frame mends by ``make signoff`` from a clean clone, the partition's and the top's swap stages, and both levels signed off at d6b4e1e with flat timing and the clock report passing.
* ``runs/clean_signoff.rst``: ``make signoff`` from a clean clone at fbf13fb, which rebuilt the layouts of d6b4e1e and passed both sign-off runs, the four-state reset check and the project's own checks, once taken up again after the kernel stopped the top's ECO.
* ``runs/signoff_2a6d864.rst``: ``make signoff`` from a clean clone at 2a6d864, whose partition passed its swap stage and reached its GDS, and which stopped at the partition's crossings check and the top's ECO.
* ``runs/signoff_3ebf5e4.rst``: ``make signoff`` from a clean clone at 3ebf5e4, the first layout of the current RTL, taken up at 2692b3f after the partition's ECO, whose partition failed only its die area goal and whose top stopped in its slew stage.
