Top power grid and bump map
===========================

The first whole sign-off run of the routed top (flow at bb8f308, grid with
M8 and M9 straps 1.6 um wide and 25 um apart, bumps every 50 um off the M8
straps) read a static drop far over the top's 2.0% share:

.. code-block:: text

   ir  drop/VDD  7.7437 % (at most 2), 54.2 mV at u_lane0 (109.755, 40.047)
   ir  drop/VSS  5.9487 % (at most 2), 41.6 mV at u_lane0 (109.755, 39.663)

The current file of that run shows where the drop arises. Over partition 0
the largest drops of a single segment were these (VDD):

.. list-table:: Largest drop of one segment over partition 0
   :header-rows: 1

   * - Layer
     - Largest current
     - Largest segment drop
   * - M9 straps
     - 10.6 mA
     - 10.7 mV
   * - M8 straps
     - 5.1 mA
     - 10.8 mV
   * - M7 straps
     - 2.6 mA
     - 4.8 mV
   * - Partition's M6 pins
     - 3.2 mA
     - 14.6 mV

Elsewhere, 12.5 mA ran 8 um along an M9 strap from its bump to the nearest
M8 strap of the same net, 25 mV on that run alone, since a bump sat between
M8 straps. Filler cells south of partition 0 read 44 mV of drop, so the mesh
itself, not the partition's own current, set most of the figure.

The grid now has three changes (flow/chirp_merger/pdn.tcl):

- M8 and M9 straps 1.8 um wide and 10 um apart. The kit's rules allow 2 um at
  most on both layers, so the mesh gains by pitch. Signals never use these
  layers.
- Each bump sits over a crossing of its own net's M8 and M9 straps, every
  50 um in both directions, with the VSS bumps midway between the VDD bumps.
- M7 straps 5.4 um apart instead of 10.8 um, which doubles the vias onto the
  partitions' M6 pins. Signals used 1.6% of M7 at global route.

The top has been routed on the new mesh (bbd771e, 0 router violations), but
its whole sign-off run on it has not been made, so the drop after these
changes has not been measured.
