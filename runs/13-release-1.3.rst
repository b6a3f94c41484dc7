Release 1.3: the spare-cell base and ECO 2
==========================================

Release 1.3 adds ``wgacc_part_1g_spare``, ``wgacc_1g_spare`` and
``wgacc_1g_eco2`` beside the five levels of release 1.2. The build started
from a clean clone of commit ``6e8fcac`` with an empty ``build/`` (a link to
an empty cache folder) at 8 threads. ``make layout-eco1`` and ``make
layout-eco2``, which share no stage, ran side by side and built all eight
levels to GDS in 9 minutes (09:35 to 09:44 by the logs' times). ``make
signoff`` then found every stage up to date and signed off.

An earlier try of this run, from a clone of ``1a869eb`` moved on to
``986535e``, signed off all eight levels too, but its own checks of ECO 2
stopped in the utilization report, which looked for ECO 2's own placed DEF;
commit ``8fd6d6a`` makes an ECO's level name the placement of the level it
was built on. That try's build was lost when its machine was restarted
during the release checks, so every figure below is from this run.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_THREADS=3`` signed off the
three partitions side by side, then the five tops, and ran the project's own
checks on every top. It took 83 minutes (09:45 to 11:08), 92 with the layouts, exited 0, and
printed::

  SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_part_1g_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_1g_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check of each level compared its figures with
``runs/signoff.csv`` and passed. The rows of the spare levels were written by
the working build of the spare base (run record Spare-cell base) and ECO 2's
by ``signoff run --record`` in the earlier try (run record ECO 2), so the
layouts of this run came out with the same figures.

Released levels
---------------

The sha256 of the release 1.2 run's outputs was lost with that run's cache,
so a clean clone of ``7ef6aad`` (release 1.2) with an empty ``build/`` was
built again to GDS with ``make layout`` at 8 threads (09:49 to 09:57, beside
the first minutes of this run's sign-off). Its 23 files, the final DEF,
netlist and GDS of ``wgacc_part``, ``wgacc``, ``wgacc_eco1``,
``wgacc_part_1g`` and ``wgacc_1g`` and the two partitions' LEF and slow,
typical and fast Liberty views, were compared with ``sha256sum -c`` against
this run's, and all 23 were equal. So were all 24 files of both partitions'
``abstract/`` folders (netlist, SPEF and SDC of each corner as well).

Own checks
----------

Each top's own checks ran from its own source root (the links printed by
the run: ``build/wgacc_1g_spare/src/build/wgacc`` to the build's
``wgacc_1g_spare``, ``.../wgacc_part`` to ``wgacc_part_1g_spare``;
``build/wgacc_1g_eco2/src/build/wgacc`` to ``wgacc_1g_eco2`` and its
``wgacc_part`` to ``wgacc_part_1g_spare``). At all five tops the scan flush,
the four-state check and the latency bench on the RTL and on the final
netlist printed ``SCAN PASS``, ``XPROP PASS`` and ``LATENCY PASS`` twice;
ECO 2's scan flush ended with ``chain 8: 157 cycles, inverted, 0 of 80 bits
wrong``. The model check passed at each top (52 groups, the largest
difference +0.8 ps, +0.1 ps at ``wgacc_1g``), and the summed drop check
printed ``IR SUMS PASS`` at ``wgacc``, ``wgacc_1g``, ``wgacc_1g_spare`` and
``wgacc_1g_eco2``. The crossing benches of the grade and of the spare top
passed; ECO 2's ended with::

  egress words taken from the fall of rst_n until core_busy fell: edge 1 0, edge 2 0, edge 3 0, edge 4 0, edge 5 0, edge 6 0, later 0 (words in all 19922)
  release synchronizer late at 99 falls, 0 of them after a pulse with no clk edge inside
  pulses with a word taken after the first clk edge 0
  PASS

``make spares`` printed ``spares: PASS`` for both spare levels and ECO 2.
The hold buffer count found every buffer's cause: 135 and 312 at the spare
partition and top, 312 at ECO 2 (218 and 368 at the grade).

Views and release bars
----------------------

``make views`` (2.5 minutes) wrote 80 views of the eight levels with the
manifest (``manifest: 80 views of 8 levels, commit 6e8fcac6390e``): GDS,
LEF, netlist, physical netlist, SPEF, slow, typical and fast Liberty and
the ``func`` and ``shift`` SDC of each. Each LEF matched its GDS
(``wgacc_part: size 69.768 x 66.96 um, 612 pins, 634 rectangles, 612
labels, 0 mismatches`` at the three partitions and ``wgacc: size 389.124 x
96.12 um, 197 pins, 311 rectangles, 199 labels, 0 mismatches`` at the five
tops), each of the 16 SDC was read back and timed the layout as the
project's constraints do (for example ``handoff:
build/views/wgacc_1g_eco2/wgacc_1g_eco2_func.sdc times the layout as
wgacc_1g_eco2_func.sdc does``), and ``scripts/compare_lef.py`` printed for
the grade, the spare top and ECO 2 ``macro wgacc, size 389.124 BY 96.12,
197 pins, the same outline and pins as build/views/wgacc/wgacc.lef``.

``signoff run --release`` ran at the three partitions, ``wgacc`` and
``wgacc_eco1`` side by side at 3 threads each (13:12 to 13:51) and passed at
each::

  SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

At ``wgacc_1g``, ``wgacc_1g_spare`` and ``wgacc_1g_eco2`` it then ran side
by side at 4 threads each (14:16 to 14:48, beside the CI run below) and
passed at each::

  SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The release bars count mutants caught by the design's own bench alone. The
new levels left the grade's survivors: at both new tops the one of every top
(``u_bus_launch.bus_drain_valid`` stuck at 1), and in the spare partition
the grade's four (``u_station.station_reset``, ``drain_read``,
``drain_bank`` and ``u_lane.reset`` in ``clear_write``), which only the
probe bench catches (listed in ``tb/README.rst``). None lies in ECO 2's
changed logic.

CI
--

``.ci/run`` on a clean clone of ``84302c5`` (this record before its last
paragraphs; only documents changed since ``6e8fcac``), with ``env -i`` and an
empty ``HOME``, ended with ``26 passed, 0 failed``.

Not checked
-----------

The lock check runs only where the specification's folder lies beside the
project, so in the release clone it was not applicable. In the project's
folder at ``6e8fcac``, ``signoff lock`` printed ``0 of 31 locked files are
missing or changed``, ``0 pending rows are not on the locked list`` and
``LOCK PASS``. Everything that release 1.2 left unchecked stands
(README, Estimates and checks not run of the integration notes).
