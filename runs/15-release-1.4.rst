Release 1.4: the derivative wgacc_2x2
=====================================

Release 1.4 adds ``wgacc_2x2``, the 900 MHz top in a 3:2 outline around the
released partition, beside the eight levels of release 1.3. The build started
from a clean clone of commit ``bc1bffc`` with an empty ``build/`` (a link to
an empty cache folder) at 8 threads. ``make layout`` built all nine levels to
GDS in 6 minutes (19:31 to 19:37 by the run's times).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_THREADS=3`` found every
layout stage current, signed off the three partitions side by side, then the
six tops, and ran the project's own checks on every top. It took 50 minutes
(19:37 to 20:26), exited 0, and printed::

  SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_2x2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check of every level compared its figures with
``runs/signoff.csv`` and passed, ``wgacc_2x2``'s 20 of 20 against the row
that its working build wrote (run record Derivative wgacc_2x2), so its
layout came out with the same figures. ``lock`` is not applicable in a clone
without the specification's folder; ``signoff lock`` in the project folder
gave LOCK PASS (0 of 32 locked files missing or changed, 0 pending rows off
the list).

Released levels
---------------

A clean clone of ``6e8fcac`` (release 1.3) with an empty ``build/`` was built
to GDS with ``make layout`` at 4 threads beside this run (19:31 to 19:36). Its
60 files, the final DEF, netlist and GDS of the eight released levels and
every file of the three partitions' ``abstract/`` folders (LEF, SPEF,
netlists, constraints and the slow, typical and fast Liberty views), were
compared with ``sha256sum -c`` against this run's, and all 60 were equal. The
bus plans of ``wgacc``, ``wgacc_eco1``, ``wgacc_1g`` and ``wgacc_1g_eco2``
that this run's analysis wrote differ from the committed ones only in their
first line, which names the run.

Own checks
----------

Each top's own checks ran from its own source root and passed: the scan
flush, the four-state check, latency on RTL and on the final netlists, the
analysis with the model check, and the IR sums, with the crossing bench, hold
buffers by class, the spare report and ECO 2's link path where they apply.
The derivative's links pointed to ``build/wgacc_2x2`` and
``build/wgacc_part``, its crossing bench found no word after the first edge
on its RTL and final netlists and showed the expected failure on release
1.0's RTL (96 words at the third edge and 51 at the fifth in the last
late-model run), and its hold buffers were 293 against the released top's
1,296 with ECO 1. ``doc/bus_plan_2x2.rst`` is the bus plan that this run
wrote.

Views
-----

``make views`` (20:26 to 20:27) wrote 90 views of the nine levels with a
manifest (``manifest: 90 views of 9 levels, commit bc1bffc2703a``). Every LEF
matched its GDS with 0 mismatches, the derivative's at 227.502 x 151.74 um
with 197 pins, and every hand-off SDC, the derivative's two among them, was
read back and timed the layout as the project's constraints do.

Release checks
--------------

``signoff run signoff/NAME.toml --release -j 3 --out build/release/NAME``
ran at the nine levels, five side by side, from 20:29 to 21:09, and each
ended in SIGNOFF PASS::

  SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_2x2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The derivative's release run left one mutant alive, in the control set:
``u_bus_launch.bus_drain_valid`` stuck at 1, the same survivor as at every
released top, which only the probe bench catches (listed in
``tb/README.rst``). It lies outside the logic that the derivative changes,
the drain monitor and the reset control. The partitions and the other tops
left the survivors of release 1.3.

CI
--

``.ci/run`` ran three times, each on a clean clone with ``env -i`` and an
empty ``HOME``. On ``f36d727`` it failed six steps at once, the flow and the
early checks: without ``FLOW_HOME`` the Makefile found no platform.
``.ci/run`` now gives the machine's platform folder and Python where the
environment does not. On ``b462f4c`` it ended in ``29 passed, 1 failed``:
``flow-2x2`` checked the derivative's global placement in the same make call
that built the partition's views, so the check was given no partition LEF and
failed on every partition. ``ci-flow-2x2`` now runs its checks in a second
call. On ``1049391`` it ended in ``30 passed, 0 failed`` in 11 minutes
(21:05 to 21:16), the derivative's steps among them::

  == derivative-crossing passed in 15 s
  == signoff-2x2 passed in 17 s
  == flow-2x2 passed in 51 s

Neither change touches a file that the release build reads, and since
``1049391`` only documents have changed.

Not checked
-----------

The lock check runs only where the specification's folder lies beside the
project, so in the release clone it was not applicable; it passed in the
project folder (above). The derivative's link tests ran on the RTL and on
zero-delay netlists only. Everything that release 1.3 left unchecked stands
(README, Estimates and checks not run of the integration notes).
