Release 1.7: the reset mend signed off
======================================

Release 1.7 is the reset mend (run record Reset mend) signed off with the
specification's corrected block testbench. The RTL and the layouts are
those of the reset mend. The build started from a clean clone of commit
``cb95e53`` with an empty ``build/`` (a link to an empty cache folder), an
empty ``HOME`` and 8 threads, and ran as one command::

  make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_THREADS=3

It started at 23:39. ``make layout`` built all twelve levels to GDS by
23:49, the four partitions were signed off side by side by 00:00, the eight
tops five side by side by 00:26, and the project's own checks ran after them
until 01:03. ``make signoff`` exited 0 after 84 minutes.

Sign-off
--------

Every level ended in SIGNOFF PASS::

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

The block testbench's twelve runs, ``core_reset``, ``reset_drain``,
``crossing`` and ``random`` among them, passed on the RTL of every level and
on its synthesized and final netlists from three random starts and from all
ones. ``lock`` is not applicable in a clone without the specification's
folder. In the project folder ``signoff lock`` gave LOCK PASS (0 of 35 locked
files missing or changed, 0 pending rows off the list). The ``record`` check
of every level compared its figures with ``runs/signoff.csv`` and passed.

.. list-table:: Function checks (all benches; the mutant figures in brackets count the block testbench alone, as a release does)
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - the four partitions
     - 100.0%
     - 99.0%
     - 100% (96.7%)
     - 100% (85.0%, ``wgacc_part_lp`` 80.0%)
   * - ``wgacc``
     - 99.7%
     - 99.1%
     - 96.7% (96.7%)
     - 100% (95.0%)
   * - the other seven tops
     - 99.8%
     - 99.2%
     - 96.7% (96.7%, ``wgacc_lp`` and ``wgacc_lp_ram256`` 93.3%)
     - 100% (95.0%)

The timing, power and drop figures are those of the reset mend's working
build. Setup at SS and hold at FF, worst of both modes, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power (mW, *estimate*)
     - IR, worse rail
   * - ``wgacc_part``, ``wgacc_part_1g``, ``wgacc_part_1g_spare``, ``wgacc_part_lp``
     - +51.7, +25.6, +26.8, +26.2
     - +14.2, +13.8, +13.9, +13.5
     - 30.77, 33.86, 33.83, 19.75
     - 0.71%, 0.72%, 0.72%, 0.42%
   * - ``wgacc``, ``wgacc_eco1``
     - +145.9, +161.3
     - +9.2, +8.9
     - 136.80, 136.85
     - 1.59%
   * - ``wgacc_1g``, ``wgacc_1g_spare``, ``wgacc_1g_eco2``
     - +22.9, +32.1, +32.1
     - +10.1, +9.5, +9.5
     - 150.81, 150.67, 150.67
     - 1.75%
   * - ``wgacc_2x2``
     - +163.9
     - +1.3
     - 137.01
     - 1.66%
   * - ``wgacc_lp``, ``wgacc_lp_ram256``
     - +34.8, +40.4
     - +16.1, +16.2
     - 91.72, 89.69
     - 1.02%

The final DEF, netlist and GDS of all twelve levels (36 files) and the 48
files of the partitions' ``abstract/`` folders were compared with the reset
mend's working build with ``cmp`` and ``sha256sum``, and all were equal.

Survivor
--------

Every top leaves one mutant that no bench catches::

  survivor 12 (all): rtl/wgacc_command_crossing.sv:52: u_control.u_command_crossing.capture stuck at 1 in 'capture && !busy', in the logic of u_control.u_command_crossing.held_op

With it, the command slot's operands load in every ``hclk`` cycle in which
the slot is free, not only on a capture. We found no input sequence in which
the block's ports show it, so no better test was written. The argument,
from reading the RTL, is this. The core takes the operands only while it sees
the request, and every request loads them at the edge at which it is set.
While the request or its acknowledge is up, the slot is busy and the mutant
loads nothing. The core side can still see a request in a free slot only
after the cancel has cleared it, that is, in a core reset. The mutant then
changes the operands at the fourth ``hclk`` edge after ``rst_n`` falls at
the earliest, and a command that the core takes with them at the first or
second ``clk`` edge is wiped by the internal reset at the third. A
``LOAD_POINTER`` taken there can't place a line, since eight more wavelets
would be needed before the links close, and the acknowledge of such a take
never reaches ``STATUS``, because ``done`` needs the cancelled request. The
sign-off's proof, which cuts the synchronizer instances out and so lets the
core side see a request at any time, did not show the mutant equivalent.
With the mutant applied to a copy of the RTL, the block testbench's
``core_reset``, ``crossing``, ``reset_drain`` and ``random`` runs (seeds 1
and 2) passed in Verilator at ``clk`` periods of 1.111 and 4.0 ns; at 4.0 ns
the changed operands can reach the core before its reset begins. At 10 ns
``random`` hits the bench's watchdog with the RTL as it is, too, so that
period shows nothing. The design was not changed for the survivor.

In this run the probe bench and the gate test, which count outside a
release, caught the survivors that the block testbench leaves alone (below),
in their ``core_reset`` and ``workload`` runs.

Own checks
----------

Each top's own checks ran from its own source root after the sign-off and
passed: the scan flush (``SCAN PASS``), the four-state check (``XPROP
PASS``), latency on RTL and on the final netlists (``LATENCY PASS``), the
crossing bench with the link tests on RTL and the final netlists (``PASS:
12 runs`` a level at gate level), the probe bench and the gate test at the
low-power levels (``PROBE PASS``, ``GATES PASS``), the port comparison of
``wgacc_lp_ram256`` with ``wgacc_lp`` (``PORTS PASS``), the spare report
(``spares: PASS``), the analysis with the model check (52 groups, +0.8 ps at
most), hold buffers by class and the IR sums (``IR SUMS PASS`` at every
top but ``wgacc_eco1``, whose own checks have none; run by hand on this
build's reports, ``scripts/ir_sums.py`` gave 2.24% ``VDD`` and 2.12% ``VSS``
summed there, as at ``wgacc``). ``make reset-structure`` passed at all eight tops, and ``make
crossing-before`` ended with ``PASS: every level of 022460a showed its
faults``. The 32 flat timing reports of the analyses are byte for byte those
of the reset mend's working build, so flat timing keeps +40.2 ps of setup at
``wgacc`` and +2.8 ps of hold in ``shift`` at FF there (+1.8 ps at the spare
top). The bus plans of all seven tops in ``doc/`` are the tables that this
run wrote.

``make pictures`` then drew the placement pictures in ``doc/images`` from
this run's layouts. It first stopped on ``wgacc_2x2``'s first placement
(``error: no file build/wgacc_2x2/placed.def``), since ``make signoff``
does not write that copy of the placed DEF; after ``make
build/wgacc_2x2/placed.def`` it drew them all. The partitions' pictures and
``wgacc``'s came out byte for byte as committed.

Views
-----

``make views`` (01:04 to 01:09) wrote 120 views of the twelve levels with a
manifest (``manifest: 120 views of 12 levels, commit cb95e533dcc3``). Every
LEF matched its GDS with 0 mismatches, the LEF of every 389.124 x 96.12 um
top has the released top's outline and 197 pins (``wgacc_eco1``'s is the
same file as ``wgacc``'s), and all 24 hand-off SDCs were read back and
timed the layout as the project's constraints do.

Release checks
--------------

``signoff run signoff/NAME.toml --release -j 3 --out build/release/NAME``
ran at the twelve levels from 00:26 to 01:25, the partitions two side by
side once their sign-off had passed, then the tops four side by side, beside
the tops' sign-off, the own checks and the views, which write none of its
inputs. Each level ended in SIGNOFF PASS::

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

At a release the mutant check counts the block testbench alone. It leaves
the survivors of release 1.6, four in each partition (for example
``u_station.station_reset`` stuck at 1 in the drain enable), ``u_bus_launch.bus_drain_valid``
stuck at 1 at every top and the store's clock gate held open at
``wgacc_lp`` and ``wgacc_lp_ram256``, and survivor 12 above at every top::

  survivor 12 (all): .../wgacc_command_crossing.sv:52: u_control.u_command_crossing.capture stuck at 1 in 'capture && !busy', in the logic of u_control.u_command_crossing.held_op
  survivor 20 (all): .../wgacc_activation_store.sv:33: u_activation_store.clock_enable stuck at 1
  survivor 97 (control): .../wgacc_bus_launch.sv:39: u_bus_launch.bus_drain_valid stuck at 1

(``wgacc_lp``). The design was not changed for any of them.

Second run
----------

After the records above had landed, ``make signoff`` ran again as one
command, with the same settings, from a clean clone of ``ae87a0c`` with an
empty ``build/`` and an empty ``HOME``, from 01:49 to 03:05 (76 minutes).
That commit differs from ``cb95e53`` only in documents, bus plans and
pictures. It exited 0, all twelve levels ended in SIGNOFF PASS with the
same lines as above, and the own checks printed the same verdicts. The 84
files compared above are byte for byte those of the first run.

CI
--

``.ci/run`` on a clean clone of ``0a30265`` (this record's first commit)
with an empty ``HOME`` ran 42 steps in 19 minutes and ended with ``42
passed, 0 failed``. Its sign-off steps of the function now pass outright,
where the reset mend's ended in SIGNOFF OPEN on the pending rows.

Not checked
-----------

- No simulation settles a flop late within a cycle or models recovery and
  removal windows (run record Reset mend).
- The survivor above rests on reading the RTL, not on a proof.
- ``wgacc_2x2`` keeps +1.3 ps of hold at its worst endpoint, which was not
  traced.
- ``make pictures`` needs ``build/wgacc_2x2/placed.def``, which ``make
  signoff`` does not write, so on a fresh build it stops at the derivative's
  first placement until that file is made.
