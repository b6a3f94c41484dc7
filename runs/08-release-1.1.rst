Release 1.1: ECO 1 signed off with the released levels
======================================================

Release 1.1 is commit ``785a3be``. We cloned it at 19:57 UTC into a fresh
folder with an empty ``build/`` and ran, at 8 threads: ``make signoff``,
``make views``, and ``signoff run --release`` of the three levels side by side
at 5 threads each. The recording run of ``wgacc_eco1`` had been made on the
same layouts in the working build (run record ECO 1: the tile drained flag on
the released top), and each release run's ``record`` check held its figures
to ``runs/signoff.csv``.

.. list-table:: Release run
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 45 min 5 s
     - ``SIGNOFF PASS wgacc_part: 28 passed``, ``SIGNOFF PASS wgacc: 29
       passed``, ``SIGNOFF PASS wgacc_eco1: 30 passed``; on both tops scan
       flush, four-state reset check, latency on RTL and final netlists,
       flat timing, the model check and the bus plan passed
   * - ``make views``
     - 40 s
     - 30 views of 3 levels, commit ``785a3be2ac6b`` in the manifest; every
       LEF matches its GDS, every SDC read back with the same timing
   * - ``signoff run --release``, partition
     - 11 min 21 s
     - ``SIGNOFF PASS wgacc_part: 28 passed``; mutants from the design's own
       bench 96.7% and 85%
   * - ``signoff run --release``, top
     - 20 min 13 s
     - ``SIGNOFF PASS wgacc: 29 passed``; mutants 100% and 95%
   * - ``signoff run --release``, top with ECO 1
     - 20 min 59 s
     - ``SIGNOFF PASS wgacc_eco1: 30 passed``; mutants 100% and 95%, the
       survivor the released top's (``bus_drain_valid`` stuck at 1)

The final DEF and GDS of the partition and of the released top came out
bit for bit those of release 1.0, and the ECO's DEF, netlist and edit list
those of the working build. The lock check is not applicable in a checkout
that stands alone; in the working tree ``signoff lock`` and ``--only lock`` of
``wgacc_eco1`` pass.

.. list-table:: Figures of the release run (ps, 5% OCV)
   :header-rows: 1

   * - Analysis
     - Release 1.0 top
     - Top with ECO 1
   * - setup, SS, sign-off
     - +188.4
     - +93.3
   * - hold, FF, sign-off
     - +15.2 (func), +4.0 (shift)
     - +10.1 (func), +4.3 (shift)
   * - setup, SS, flat
     - +40.2
     - +40.2
   * - hold, FF, flat
     - +15.0 (func), +3.5 (shift)
     - +9.4 (func), +3.9 (shift)
   * - model check, largest difference
     - +0.8 over 52 groups
     - +0.8 over 52 groups
   * - IR drop, VDD, top
     - 1.59%
     - 1.59%

The ECO's analysis writes its own bus plan, committed as
``doc/bus_plan_eco1.rst``. The buses are those of release 1.0. On the
``egress_ready`` segment the worst setup slack falls from 189 to 85 ps and
hold from 21 to 9 ps, because its worst path now runs into the drain
monitor, through two buffers and partly on M7. The other segments moved by
14 ps at most (the egress ports' setup from 267 to 253 ps, ``ingress_ready``
from 252 to 245 ps).

CI ran on a clean clone of the release commit with an empty HOME while the
release run went on: 15 steps passed in 664 s, the ECO's crossing bench and
the function sign-off of ``wgacc_eco1`` on the patched copy among them.
