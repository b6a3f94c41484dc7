Release 1.6: the one-macro derivative
=====================================

Release 1.6 adds ``wgacc_lp_ram256``, the low-power top with its activation
store on one 256x256 macro, beside the eleven levels of release 1.5. The
build started from a clean clone of commit ``022460a`` with an empty
``build/`` (a link to an empty cache folder), an empty ``HOME`` and 8
threads. ``make layout`` built all twelve levels to GDS in 9 minutes (05:58
to 06:07 by the run's times).

A first clone, of ``468fb1a``, had gone through the same layouts and
sign-off. Eleven levels ended in SIGNOFF PASS there, but the derivative's
coverage and mutant checks stopped at once::

  ERROR mutants      0 of 1 items passed, 0 s
          error run: [[extra_bench]]: there is no file build/wgacc_lp_ram256/gate_bench/wgacc_gate_tb.sv

The patched gate bench was written only by ``make ram256-sources``, which
CI and the working build had run, and not by ``make signoff``. Commit
``022460a`` makes ``make signoff`` write it first, and the release run
started again from a new clone. That first run's own checks had passed on
every top, and its layouts were the same as this run's (below).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_THREADS=3`` found every
layout stage current and signed off the four partitions side by side, then
the eight tops (06:07 to 07:02), and printed::

  SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_part_1g_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_1g_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_1g_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_2x2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_part_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS wgacc_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS wgacc_lp_ram256: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check of every level compared its figures with
``runs/signoff.csv`` and passed, the derivative's against the row that its
working build wrote (run record Derivative wgacc_lp_ram256). Its final DEF,
netlist, GDS and SPEF were byte for byte those of the working build.
``lock`` is not applicable in a clone without the specification's folder. In
the project folder ``signoff lock`` gave LOCK PASS (0 of 35 locked files
missing or changed, 0 pending rows off the list), and ``signoff run --only
lock`` passed at all twelve levels.

The project's own checks then ran on every top until the disk filled at
07:15: the derivative's scan flush and four-state check and ``wgacc_lp``'s
crossing bench stopped with ``No space left on device``, and ``make
signoff`` exited 2. After the older builds in the cache were removed (45 GB
free), the own checks of all eight tops ran again alone on this build, in
the order that ``make signoff`` runs them (07:20 to 07:34), and all passed.

Released levels
---------------

The 81 files of the eleven released levels, the final DEF, netlist and GDS of
each and every file of the four partitions' ``abstract/`` folders (LEF, SPEF,
netlists, constraints and the slow, typical and fast Liberty views), were
compared with ``sha256sum -c`` against the release 1.5 run's build, and all
81 were equal; the first clone's were too. The two stage scripts that gained
steps, ``flow/global_place.tcl`` and ``flow/cts.tcl``, therefore changed
nothing at the released levels, whose settings leave ``band_pins`` and
``store_macros`` unset.

Own checks
----------

Each top's own checks ran from its own source root and passed. The
derivative's links printed::

    build/wgacc_lp_ram256/src/build/wgacc -> /var/cache/rel16b-build/wgacc_lp_ram256
    build/wgacc_lp_ram256/src/build/wgacc_part -> /var/cache/rel16b-build/wgacc_part_lp

and its benches on netlists printed the derivative's final netlists
(``netlist build/wgacc_part/final.v of 2026-12-23 06:06:12`` and ``netlist
build/wgacc/final.v of 2026-12-23 06:07:35``, the times of ``wgacc_part_lp``
and ``wgacc_lp_ram256``; the gate test and the crossing bench named them by
the build's own paths). The scan flush, the four-state check, latency on the
RTL and the final netlists, the probe bench (``PROBE store macros bound: 1
of 1`` in all four runs), the gate test on the final netlists (``GATES
PASS``), the link tests (no word after the first edge), the port comparison
with ``wgacc_lp`` (``PORTS PASS``), hold buffers by class (66 at the store
inputs, 150 in all), the analysis with the model check (+0.7 ps at most),
the IR sums, power by class (2.06 mW at the store), the store paths (+20.9 ps
of write hold at FF in both modes), the floorplan check and the congestion
at the pin edge passed, each with the working build's figures.
``doc/bus_plan_ram256.rst`` is the bus plan that this run wrote.

Views
-----

``make views`` (07:34 to 07:36) wrote 120 views of the twelve levels with a
manifest (``manifest: 120 views of 12 levels, commit 022460ac6263``). Every
LEF matched its GDS with 0 mismatches, and ``wgacc_lp_ram256.lef`` has
``wgacc_lp``'s outline and pins (``scripts/compare_lef.py``), 389.124 x
96.12 um with 197 pins. All 24 hand-off SDCs were read back and timed the
layout as the project's constraints do.

Release checks
--------------

``signoff run signoff/NAME.toml --release -j 3 --out build/release/NAME``
ran at the twelve levels, four side by side, from 07:20 to 08:04, and each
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
  SIGNOFF PASS wgacc_lp_ram256: 30 passed; not applicable: lock, antenna, rebuilt, faults

It ran beside the own checks and the views, which read the same build and
write none of its inputs. At a release the mutant check counts the design's
own bench alone. The derivative left the same two survivors as
``wgacc_lp``::

  survivor 20 (all): .../wgacc_activation_store.sv:30: u_activation_store.clock_enable stuck at 1
  survivor 98 (control): .../wgacc_bus_launch.sv:39: u_bus_launch.bus_drain_valid stuck at 1

The first is the store's gate held open, which only the gate test sees
(``ram256/tests/README.rst``), and the second the one that the released
levels have left since release 1.4. The design was not changed for them.

CI
--

``.ci/run`` on a clean clone of ``a7624ee`` with an empty ``HOME`` ran 41
steps in 16 minutes and ended with ``41 passed, 0 failed``. After the
release records, ``.ci/run`` on a clean clone of ``c482394`` gave ``41
passed, 0 failed`` again in 14 minutes. The new steps are the derivative's
sources, the gate test on its RTL with its two bad cases, the port
comparison with ``wgacc_lp``, the lock, design and bench checks of
``wgacc_lp_ram256``, and its flow through global placement with the
floorplan check, the early sign-off and the floorplan check's two bad cases
(``flow-ram256``, 35 s).
