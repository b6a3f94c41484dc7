Release 1.2: the released levels and the 1 GHz grade
=====================================================

Release 1.2 is commit ``7ef6aad``. It adds the 1 GHz grade, ``wgacc_part_1g``
and ``wgacc_1g``, beside ``wgacc_part``, ``wgacc`` and ``wgacc_eco1``. The run
started from a clean clone of that commit with an empty ``build/`` (a link to
an empty cache folder) at 8 threads.

Sign-off
--------

``make signoff`` rebuilt the five levels from the RTL to GDS, signed each off
and ran the project's own checks on every top.

``make signoff`` took 55 minutes and ended with, in the order of the runs::

    SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check of each level compared its figures with
``runs/signoff.csv`` and passed; the grade's rows were written by the working
build's recorded runs of the same layouts.

The lock is not applicable in the clone, which has no specification folder
beside it. In the project's own folder ``signoff lock`` printed ``LOCK PASS``
(0 of 27 locked files missing or changed, 0 pending rows off the locked
list), and ``signoff run --only lock`` passed at each of the five levels.

The released levels came out bit for bit as in release 1.1: the final DEF,
netlist and GDS of ``wgacc_part``, ``wgacc`` and ``wgacc_eco1``, and the
partition's LEF and slow and fast Liberty views, have the same sha256 as in
the release 1.1 run's build folder. The grade's final DEF, netlist and GDS
are those of the working build that recorded the grade's figures in
``runs/signoff.csv``.

The project's own checks passed on every top. On the released top and on
``wgacc_eco1`` they gave what release 1.1 gave (scan flush, four-state reset,
latency on RTL and final netlists, analysis), and the IR sums of the released
levels printed VDD 2.24% and VSS 2.12%. The grade's checks are in the run
record Speed grade 1 GHz (Checks and netlists): scan flush, four-state
reset and latency from the grade's source root on the 1 GHz netlists, the
crossing bench at 1.000 and 2.222 ns, hold buffers by class (218 and 368),
IR sums (VDD 2.47%, VSS 2.20%), flat timing (func setup +20.1 ps at SS, func
hold +14.1 ps and shift hold +4.2 ps at FF), the model check (52 groups, none
optimistic by more than 0.1 ps), the bus plan (``doc/bus_plan_1g.rst``), the
clock report and the utilization and threshold-voltage report (SLVT 2.3% and
0.5%).

Views and release bars
----------------------

``make views`` wrote 50 views of the five levels with the manifest
(``manifest: 50 views of 5 levels, commit 7ef6aadcb13b``). Each LEF matched
its GDS (``wgacc_part: ... 612 pins ... 0 mismatches`` and ``wgacc: ... 197
pins ... 0 mismatches`` for every level), each SDC was read back and timed
the layout as the project's constraints do (for example ``handoff:
build/views/wgacc_1g/wgacc_1g_func.sdc times the layout as
wgacc_1g_func.sdc does``), and ``scripts/compare_lef.py`` printed
``build/views/wgacc_1g/wgacc_1g.lef: macro wgacc, size 389.124 BY 96.12,
197 pins, the same outline and pins as build/views/wgacc/wgacc.lef``.

``signoff run --release`` then ran at the five levels side by side (34
minutes) and passed at each::

    SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS wgacc_part_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgacc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults

The release bars count mutants caught by the design's own bench alone. The
grade's levels left the same survivors as the released ones, four in the
partition (96.7% of all and 85% of the control mutants, among them
``u_station.station_reset`` and ``drain_read``) and one at the top
(``u_bus_launch.bus_drain_valid``, 100% and 95%), which only the probe bench
catches (listed in ``tb/README.rst``). ``make pictures`` drew both levels of the grade
(``doc/images/wgacc_part_1g.png``, ``doc/images/wgacc_1g.png``), and the
grade's bus plan is ``doc/bus_plan_1g.rst`` from this run's analysis.

Not checked
-----------

The lock check runs only where the specification's folder lies beside the
project, so in the release clone it was not applicable; it was run in the
project's folder (above). Everything that release 1.1 left unchecked stands
(README, Estimates and checks not run of the integration notes).
