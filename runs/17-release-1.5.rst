Release 1.5: the low-power revision
===================================

Release 1.5 adds ``wgacc_part_lp`` and ``wgacc_lp``, the 900 MHz block with
gated SRAM clocks in the released footprints, beside the nine levels of
release 1.4. The build started from a clean clone of commit ``8d455f5`` with
an empty ``build/`` (a link to an empty cache folder), an empty ``HOME`` and
8 threads. ``make layout`` built all eleven levels to GDS in 8 minutes
(23:32 to 23:40 by the run's times).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_THREADS=3`` found every
layout stage current, signed off the four partitions side by side, then the
seven tops, and ran the project's own checks on every top. It took 61 minutes
(23:40 to 00:41), exited 0, and printed::

  SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_2x2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check of every level compared its figures with
``runs/signoff.csv`` and passed, the two new levels' against the rows that
their working build wrote (run record Low-power revision), so their layouts
came out with the same figures. Their final DEF, netlist and GDS were also
byte for byte those of the working build (sha256). ``lock`` is not
applicable in a clone without the specification's folder. In the project
folder ``signoff lock`` gave LOCK PASS (0 of 34 locked files missing or
changed, 0 pending rows off the list), and ``signoff run --only lock`` passed
at all eleven levels.

Released levels
---------------

A clean clone of ``bc1bffc`` (release 1.4) with an empty ``build/`` was built
to GDS with ``make layout`` at 8 threads before this run (23:17 to 23:23).
Its 63 files, the final DEF, netlist and GDS of the nine released levels and
every file of the three released partitions' ``abstract/`` folders (LEF,
SPEF, netlists, constraints and the slow, typical and fast Liberty views),
were compared with ``sha256sum -c`` against this run's, and all 63 were
equal. The two stage scripts that gained steps, ``flow/cts.tcl`` and
``flow/common.tcl``, therefore changed nothing at the released levels, whose
settings leave ``sram_gate_rise`` and ``shift_hold_repair`` unset. The bus
plans that this run's analysis wrote for the released tops differ from the
committed ones only in their first line, which names the run.

Own checks
----------

Each top's own checks ran from its own source root and passed. The
revision's links printed::

    build/wgacc_lp/src/build/wgacc -> /var/cache/rel15-build/wgacc_lp
    build/wgacc_lp/src/build/wgacc_part -> /var/cache/rel15-build/wgacc_part_lp

and its benches on netlists printed the revision's final netlists
(``netlist build/wgacc_part/final.v of 2026-12-22 23:38:59`` and ``netlist
build/wgacc/final.v of 2026-12-22 23:39:32``, the times of
``wgacc_part_lp`` and ``wgacc_lp``; the released ``wgacc_part`` was written
at 23:32:32). The scan flush, the four-state check, latency on the RTL and
the final netlists, the probe bench, the gate test on the final netlists
(``GATES PASS``), the link tests (no word after the first edge), hold buffers
by class (125 in the partition, 364 at the top), the analysis with the model
check and the IR sums passed. ``doc/bus_plan_lp.rst`` is the bus plan that
this run wrote. The derivative's own checks now also write its hop and
congestion reports at global route.

Views
-----

``make views`` (00:41 to 00:42) wrote 110 views of the eleven levels with a
manifest (``manifest: 110 views of 11 levels, commit 8d455f53fdaf``). Every
LEF matched its GDS with 0 mismatches, the revision's partition at
69.768 x 66.96 um with 612 pins and its top at 389.124 x 96.12 um with 197
pins. ``wgacc_lp.lef`` has the released top's outline and pins
(``scripts/compare_lef.py``). All 22 hand-off SDCs were read back and timed
the layout as the project's constraints do.

Release checks
--------------

``signoff run signoff/NAME.toml --release -j 3 --out build/release/NAME``
ran at the eleven levels, five side by side, from 00:42 to 01:27, and each
ended in SIGNOFF PASS::

  SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_1g_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_part_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_2x2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults

At a release the mutant check counts the design's own bench alone. The
released levels left the survivors of release 1.4. The revision's levels
left those of their released counterparts and two more, both in the gates'
enables::

  survivor 93 (control): .../wgacc_part.sv:147: u_station.station_reset stuck at 1 in
    'macro_read_enable[macro] || macro_write_enable[macro] || station_reset', in the logic of g_bank[2].clock_enable
  survivor 20 (all): .../wgacc_activation_store.sv:33: u_activation_store.clock_enable stuck at 1

A gate held open changes nothing that the ports show, so no bench that stays
outside the design can see it. The gate test, an extra bench bound to the
macros, kills both in the ordinary sign-off above. A count of idle macro
edges bound into the design's own bench was tried after this run; it failed
both mutants on the RTL and passed the twelve bench tests, but the sign-off's
design check refused it ("3 places where the bench reaches inside the
design"), so it was taken out and the survivors stay listed in
``lp/tests/gates/README.rst``. The design was not changed for them.

CI
--

``.ci/run`` on a clean clone of ``8d191ff`` (the release commit and the
revision's documents) with an empty ``HOME`` ran 36 steps in 16 minutes of
step time and ended with ``36 passed, 0 failed``. The new steps are the
revision's sources, the gate test with its two bad cases (40 s), the link
tests on its RTL, the lock, design and bench checks of both new levels, and
the revision's partition to its views with both levels through global
placement, their floorplan checks and early sign-off (``flow-lp``, 111 s).
After the release records, ``.ci/run`` on a clean clone of ``389b751`` gave
``36 passed, 0 failed`` again; the commits since ``8d191ff`` changed only
documents, the committed bus plan of ``wgacc_lp`` and the gate test's notes.
