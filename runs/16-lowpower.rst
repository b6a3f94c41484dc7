Low-power revision: wgacc_part_lp and wgacc_lp with gated SRAM clocks
=====================================================================

The revision gates the clock of each SRAM by its accesses (Design plan of the
weight-gradient accumulator, section Low-power revision of the 900 MHz
block). Its sources are release 1.0's RTL with ``eco/rtl.patch``,
``eco/bench.patch``, ``eco2/rtl.patch`` and ``lp/rtl.patch``, copied by
``make lp-sources`` to ``build/wgacc_lp/src``, whose ``build/wgacc`` and
``build/wgacc_part`` are the revision's folders. Both levels were laid out in
the released footprints with the settings in ``flow/wgacc_part_lp/`` and
``flow/wgacc_lp/``. Two shared stage scripts gained steps under settings that
the released levels leave unset: ``flow/cts.tcl`` places the SRAM clock gates
(``sram_gate_rise``), and ``flow/common.tcl`` adds the shift mode at FF as a
second scene of the repairing stages (``shift_hold_repair``).

Every figure here is from the working build at 8 threads, layout of commit
``bd9e801``, sign-off with ``signoff run signoff/NAME.toml --record`` and the
own checks with ``make own-checks-lp`` at ``8c024b2``, unless it names the
release run. The attempts before ``bd9e801`` ran in the same build with the
settings that each row gives.

Synthesis
---------

The partition synthesized to 7,789 cells with 32 clock gates (28 as released
and the four of the register files), the top to 6,225 with its two store
gates. The gates' enables are the OR of the macro's read and write enables
(chip enable at the store) and the core reset, as ``lp/rtl.patch`` writes
them.

Clock tree around the gates
---------------------------

The first layout hung each gate two levels above the register leaves'
parents with a ``BUFx12`` leaf, as the plan first proposed. In the
partition's tree that net is the root buffer's output, so on the way to the
macro the gate and its leaf took the place of three tree buffers with two
cells. The clock stage's report showed the register files
9.8 to 18.8 ps before the registers' mean at SS. One level lower they came
13 to 17 ps late, so no level alone meets the 10 ps target. The step now
tries each level on the way from the nearest deepest leaf, with or without a
small buffer in front of the gate's clock pin, and with three leaf sizes, and
keeps the choice nearest the level's offset from the mean arrival at the
macro's own registers (the registers in the fan-in of its inputs and the
fan-out of its outputs, 238 for a register file and 274 for a store macro).

.. list-table:: Attempts on the gated clocks (clock at SS against the macro's registers' mean in the routed layout, hold buffers at the macros' inputs)
   :header-rows: 1
   :widths: 6 42 26 26

   * - Run
     - Idea
     - Register files
     - Store macros
   * - A
     - gate two levels above the leaves' parents, ``BUFx12`` leaf
     - -9.8 to -18.8 ps (clock stage's estimate)
     - not laid out
   * - B
     - A, leaf ``BUFx8`` to ``BUFx16f``
     - the leaf moved the pins by at most 5 ps; ``BUFx8`` gave 70 ps of slew
     - not laid out
   * - C
     - the level and a delay buffer (``BUFx2``, ``BUFx3``, ``BUFx4``) or none,
       aimed at the mean of all registers
     - +1.8 to +5.8 ps, 68 hold buffers (and 25 behind logic)
     - -4.9 and +8.7 ps, 646 hold buffers
   * - D
     - C aimed at the macro's own registers, 5 ps early in the partition
       and 8 ps early at the top
     - -0.6 to -15.8 ps, 30
     - -3.8 and +6.3 ps, 628
   * - E (release)
     - D with the leaf size as well, 6 ps early in the partition and 40 ps
       early at the top
     - -1.6 to -8.5 ps, 26
     - -44.3 and -43.2 ps, 113

The register files meet both targets in E: every pin within 10 ps of its
registers' mean at SS (0.9 to 9.2 ps before the partition's register mean in
the clock report) and 26 hold buffers at their inputs against the grade's 40.
Three of them take a ``BUFx8`` leaf, which gives 70 ps of clock slew at SS
and 38 ps at FF, and sign-off's clock checks, which hold the clock pins to
60 ps at the typical corner, passed. The fourth takes a ``BUFx3`` in front of
its gate and a ``BUFx12`` leaf. The partition's registers see at most
46.8 ps at SS and 27.3 ps at FF, so the three ``BUFx8`` pins stand 21 to
24 ps above the register tree's slew at SS, where the leaf was meant to keep
them. This was measured after the release on the release 1.5 build (run
record Release 1.5, integration notes, section SRAM clock slew). The top's
``u_ram_high`` took a ``BUFx8`` leaf too, at 36.8 ps, within its registers'
50.0 ps.

The store macros can't meet both. Their write data comes straight from the
loader's line registers and needs 50 ps of hold at the macro, about 43 ps
more than clock-to-output and wire give when both see the clock together.
Within 10 ps of the registers' mean the store took 628 and 646 hold buffers,
2.8 a bit on 224 of its 256 data bits. Clocked 40 ps early, where the 1 GHz
grade had it, it takes 113, against the grade's 162. The release keeps E, and
``signoff/pending`` lists the missed clock target at the store
(``wgacc_lp_store_clock``). The top's read path from the store to the bus
launch gains the 40 ps, and its writes lose them; the top's worst setup path
(+36.9 ps) is in the ingress, away from the store.

Hold repair in both modes
-------------------------

The repairing stages time the shift constraints at FF as a third scene
beside ``func`` at SS and FF. The stage reports show it, for example the
partition's ECO stage::

    shift_fast corner, hold
    clk                                    14.2

The hand-off step reads the constraints after the tree as well, and the first
version added the scene there too. Its timing summary then no longer matched
the one that the written constraints give, and the check of the hand-off
constraints failed (``wgacc_lp_func.sdc times the layout differently``);
since ``bd9e801`` the scene is read in the clock, routing and ECO stages only.

Sign-off
--------

Both levels ended in SIGNOFF PASS::

  SIGNOFF PASS wgacc_part_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wgacc_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``. The power goals passed: 19.75 mW against
22.0 at the partition and 91.78 mW against 100 for the block. The frozen
checks held the partition's outline, pins and pin order to release 1.1's
``wgacc_part`` and the top's, with its M8/M9 grid, to the released top.

.. list-table:: The revision beside release 1.1 (setup at SS, hold at FF, ps; sign-off of each level)
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - ``wgacc_part``
     - ``wgacc_part_lp``
     - ``wgacc_eco1``
     - ``wgacc_lp``
   * - setup ``func``
     - +51.7
     - +26.2
     - +93.3
     - +36.9
   * - hold ``func``
     - +14.2
     - +15.8
     - +10.1
     - +15.2
   * - hold ``shift``
     - +14.2
     - +15.8
     - +4.3
     - +15.2
   * - hold buffers: register files, store, bus and drain, scan, others
     - 1,157: 192, 0, 489, 166, 310
     - 125: 26, 0, 41, 52, 6
     - 1,296: 0, 608, 0, 557, 131
     - 364: 0, 113, 2, 92, 157
   * - SRAM clock against the registers' mean at SS
     - +36.5 to +41.4 (release 1.0)
     - -0.9 to -9.2
     - +3.2, +3.6 (release 1.0)
     - -46.0, -44.1
   * - power on the workload at TT (mW)
     - 30.77
     - 19.75
     - 136.93
     - 91.78
   * - static IR drop, VDD / VSS
     - 0.65% / 0.71% (release 1.0)
     - 0.42% / 0.41%
     - 1.59% / 1.41% (release 1.0)
     - 1.02% / 0.91%

The partition's setup fell from +51.7 to +26.2 ps because the power recovery
now keeps 20 ps of slack, as in the 1 GHz grade, where the released partition
had no recovery. Its worst path is the adders' alignment, as released. The
shift hold at the top rose from +4.3 ps to +15.2 ps, and at both levels it
now equals the functional one. The clock arrivals are from the clock report
(``make analysis-lp``) against the mean of the level's registers; the top's
store figures against their own registers are -44.3 and -43.2 ps. The hold
buffers are ``scripts/hold_buffers.py`` on the final netlists; the
partition's bus and drain inputs took 41 with the grade's 30 ps minimum delay,
against 489 with none.

.. list-table:: Power by class on the workload at TT (mW, sign-off's per-instance power; ``wgacc_eco1`` from the release 1.5 run)
   :header-rows: 1
   :widths: 35 13 13 13 13 13

   * - Class
     - ``wgacc_part``
     - ``wgacc_part_lp``
     - ``wgacc_2x2``
     - ``wgacc_eco1``
     - ``wgacc_lp``
   * - register files (Liberty)
     - 19.98
     - 9.30
     -
     -
     -
   * - store macros (Liberty)
     -
     -
     - 5.27
     - 5.23
     - 4.20
   * - clock tree buffers and clock gates
     - 0.76
     - 0.70
     - 0.66
     - 0.67
     - 0.69
   * - hold buffers
     - 0.30
     - 0.02
     - 0.00
     - 0.02
     - 0.01
   * - the level's other cells
     - 3.73
     - 3.72
     - 1.98
     - 1.94
     - 1.88
   * - the specification's figures (1.5 mW a register file, 3 mW a store macro)
     - 6.00
     - 6.00
     - 6.00
     - 6.00
     - 6.00
   * - partitions, four copies of the partition's own run
     -
     -
     - 123.08
     - 123.08
     - 78.99
   * - total
     - 30.77
     - 19.75
     - 136.99
     - 136.93
     - 91.78

The released top's per-instance power was not in the working build, so at
first the derivative's sign-off, whose top RTL differs from ``wgacc_eco1``'s
only in ECO 2's reset control, stood in for it. The release 1.5 run signed
off ``wgacc_eco1`` again with the same per-instance table, and its column
above comes from there (run record Release 1.5). It differs from the
derivative's by 0.04 mW at most in any class. The register files fell from
19.98 to 9.30 mW, against 9.3 mW in the plan's estimate, and the store from
5.23 to 4.20 mW, against 4.25. The store's clock pins took 2.42 mW each in
``wgacc_eco1`` and 1.91 mW each gated, 78.9% of it. The SRAM figures rest on
their typical-only Liberty views and are estimates, as is the activity, which
comes from a run without cell delays.

Flat timing and own checks
--------------------------

``make own-checks-lp`` ran from the revision's source root, whose links
printed::

    build/wgacc_lp/src/build/wgacc -> /var/cache/wgacc-build/wgacc_lp
    build/wgacc_lp/src/build/wgacc_part -> /var/cache/wgacc-build/wgacc_part_lp

and passed: the scan flush (``SCAN PASS``), the four-state check on the
final netlists (``XPROP PASS``), latency on the RTL and on the final netlists
(15 and 9 cycles at ``u_part3``), the probe bench, the gate test on the final
netlists (``GATES PASS``, 47 reset edges on each of the 18 macros after a
mid-run reset), the crossing bench (tile drained tests on the RTL, link tests
on the RTL and the final netlists with no word after the first edge), hold
buffers by class, the analysis and the IR sums::

    VDD: 1.02% at the top + 0.42% in the partition = 1.44% (at most 3%)
    VSS: 0.91% at the top + 0.41% in the partition = 1.32% (at most 3%)

Flat timing across both levels gave +20.0 ps of setup at SS, +16.2 ps of
hold at FF in ``func`` and +15.9 ps in ``shift``. The model check passed
with no group optimistic by more than 0.7 ps. The bus plan of the revision is
``doc/bus_plan_lp.rst``, as the release run wrote it.

The gate test
-------------

``lp/tests/gates/`` binds a checker to every SRAM and counts, on the block's
workload and across a mid-run core reset, each macro's clock edges, its
accesses and the edges of the core reset. It passed on the RTL in both
simulators and on the final netlists. ``make gate-test-lp-bad`` shows it
failing on a copy of the RTL with the store's low gate held open ("store low:
clock edge 66 with no access") and on one with the bank gates' read term
removed ("access (read 1, write 0) ... with no clock edge"). The write and
reset terms removed and a gate's ``ENA`` tied on the netlist were also seen
to fail by hand.

Sign-off's mutants, with the locked benches, the ECO 1 bench patch and the
gate test as an extra bench, killed 30 of 30 and 20 of 20 in control logic at
both levels. Two mutants in the changed logic were caught by the gate test
alone: the partition's ``station_reset`` stuck at 1 in one bank's enable and
the store's ``clock_enable`` stuck at 1; with them the probe bench and the
block bench tests that were tried still passed. A release's mutant check
counts the design's own bench alone, so both survive there (run record
Release 1.5).

Not checked
-----------

Sign-off's gate-level simulation runs each level's own bench, so it runs the
gate test on the RTL only; the netlist runs come from ``make gate-test-lp``
and have no cell delays. The gate test does not cover a fabric reset, scan
shift or the gates' test enables, and its reset windows (edges 10, 16 and 26
after ``rst_n`` falls) are this revision's. The clock-gating checks at the
gates' enables are in sign-off's slack check and were not reported apart. The
store's clock target is open, as above. What scan shift does to the SRAMs
was worked out after the release, from the RTL and the release 1.5 build's
netlists, and is in the run record Release 1.5.
