Partition grid with M2 rails and M5 straps at 2.7 um
====================================================

The partition's whole run at 1a70295 failed static drop (1.31% VDD, 1.23% VSS
against its 0.5% share) and DRC (48 V1.S.3), and the top's run found its
VSS drop (2.55%) and its 70 V1.S.3 faults inside the partitions too.

Diagnosis
---------

The drop map of the partition's run (``ir/VDD.voltage.csv``) peaks at
9.16 mV on the M1 rail at y = 42.12 um from x = 71.50 to 73.2 um, in the
channel between the third and fourth slot RAMs. That row starts at the third
RAM's halo (x = 71.50 um), but the nearest VDD M5 strap, at x = 70.90 um,
lies inside the halo, so the next one at 76.30 um feeds 4.8 um of M1 rail
from one side. An 18 nm M1 rail has about 70 ohm/um. The logic field away
from the RAMs dropped 2 to 3.4 mV, close to the 3.5 mV limit on its own.

::

    ir drop/VDD 1.309 % (at most 0.5), 9.16 mV at u_tracker/u_arbiter/_1480_ (71.82, 42.12)
    ir drop/VSS 1.2349 % (at most 0.5), 8.64 mV at hold2890 (85.779, 41.85)

Each V1.S.3 marker pairs a cut of the grid's single-cut M1-to-M5 stack under
a VSS M5 strap with a signal V1 on the next M2 track, whose M2 ends at the
cut (3 nm apart in x, 27 nm in y, against 30 nm corner to corner). The top,
whose M1 and M2 rails are joined by continuous via rows, shows none of its
own.

Change
------

``flow/chirp_lane/pdn.tcl`` adds M2 rails joined to the M1 rails along their
length, which takes the rails to about 40% of their resistance, and sets the
M5 straps at 2.7 um, half the M6 pitch, so that no row lies more than 2.7 um
from a strap (35432ba). The M6 straps and pins are unchanged, so the top
joins the partition as before.

Result
------

The partition was run again from its grid stage with everything else as at
1a70295. Placement and the clock trees came out identical. Global routing
has no overflow, with M2 at 41.3% (38.6% before) and M5 at 4.0% (3.3%).

.. list-table:: Stage figures, functional mode
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Router violations
   * - global route, old grid
     - +10.7 ps
     - +10.0 ps
     - not routed
   * - global route, new grid
     - +21.3 ps
     - +9.5 ps
     - not routed
   * - detailed route, old grid, shift mode before the ECO
     - over +3.4 ns
     - -6.5 ps
     - 0
   * - detailed route, new grid, shift mode before the ECO
     - over +3.4 ns
     - -6.8 ps
     - 0

The routed ECO stopped in its second router iteration on DRT-1231 at
u_tracker/announce_out_frame[8]/D, a pin that it had not touched. The retry
that the top's ECO already had now serves both levels (15a7b23).
