Partition to GDS and its first full sign-off
============================================

This run reshaped the partition for the block's 4:1 outline and took it
through the clock tree, repair at both corners, routing, fill and the GDS
merge, then through a whole sign-off run.

The four register files now stand in one row under the 30 um bus band, which
makes the partition 69.8 x 67.0 um at 53% utilization. The first detailed
route left 318 markers at the pins of ``g_bank[2]`` (``Violations left: 171
Metal Spacing on M4, 67 Short on M4``). That macro's pin edge lay 6 nm east of
an M5 track, so the router could not reach the pins cleanly. The macro edges
now stand on a 0.432 um grid, 0.03 um east of an M5 track, and the router
leaves no marker.

The tree builder first clocked the register files about 250 ps after the
registers (440 against 190 ps), and hold repair stopped at its buffer cap
with 1,938 buffers. Their clock pins now leave the clock net while the tree is
built and get a leaf buffer of their own beside the deepest register leaves,
which puts them at about 215 ps. Sign-off then found 35 ports meeting logic
without a buffer after repair, so the flow buffers any input that repair left
bare.

.. list-table:: Flow timing (ps), both corners loaded, TNS 0 at every stage
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - after the clock tree
     - 10.0
     - 43.2
     - 283.5
     - 15.1
   * - global route
     - 38.9
     - 42.4
     - 280.9
     - 15.1
   * - detailed route, extracted
     - 41.9
     - 42.3
     - 283.8
     - 12.3

Global route ended with no overflow (a first pass had 1,583 tracks over), and
detailed route with no marker. The partition holds 962 hold buffers.

The whole sign-off run passed 27 checks and failed only ``record``, because
``runs/signoff.csv`` had no row yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   error record       runs/signoff.csv has no row for wgacc_part

Its figures: setup slack +45.9 ps at SS, hold slack +9.1 ps at FF, clock
latency 174 ps with 19 ps of skew, port skew 13.5 ps, clock-pin slew 31.6 ps
at TT, power 30.7 mW on the workload and a static drop of 0.71% against the
partition's 1%. The power of the register files rests on their typical-only
views and the specification's 1.5 mW each, so power and drop are estimates.
