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

Findings on the release build
-----------------------------

Three points were settled after the release on this run's build, read in
place, and on the release's sources. None of them changes a file of the
release or a signed-off figure.

Power of the released top by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run record Low-power revision split the power by class with the
derivative's sign-off standing in for the released top, whose per-instance
power the working build did not have. This run's sign-off of ``wgacc_eco1``
wrote its per-instance table, and summed by class as that record does (the
store macros by master, the clock tree by its ``clkbuf`` cells and the kit
clock gates, the hold buffers by their ``holdN`` names, the rest as other
cells) it gives 5.23 mW for the store macros, 0.67 mW for the clock tree,
0.02 mW for the hold buffers and 1.94 mW for the top's other cells, with
sign-off's total of 136.93 mW. The same sums on this run's ``wgacc_part``,
``wgacc_part_lp``, ``wgacc_2x2`` and ``wgacc_lp`` give that record's figures
to the last digit. The ``wgacc_eco1`` column of its table now holds these
figures.

SRAM clock slew
~~~~~~~~~~~~~~~

Three register files of ``wgacc_part_lp`` take a ``BUFx8`` leaf, which the
clock step chose to trim their arrival. ``scripts/sram_clock_slews.tcl``
measured the slew at every SRAM clock pin and the worst register clock pin
on ``clk`` of the eleven released levels, from each level's final netlist
and extracted parasitics at SS and at FF with its functional constraints, as
the analysis reads a routed level (``make sram-clocks`` with ``BUILD`` set to
this run's build and the eleven levels in ``SRAM_CLOCK_LEVELS``, four
sessions at a time, one thread each, under 10 s in all). Its table is in the
integration notes (section SRAM clock slew). Lines of its SS report of
``wgacc_part_lp``::

    registers  wgacc_part_lp  slow  u_drain.hold[34]$_DFF_P_/CLK  1537  46.8
    sram  wgacc_part_lp  slow  g_bank[1].u_macro.u_macro/rclk  clkbuf_sram_g_bank_1__u_macro_u_macro  BUFx8_ASAP7_75t_L  70.1
    sram  wgacc_part_lp  slow  g_bank[3].u_macro.u_macro/rclk  clkbuf_sram_g_bank_3__u_macro_u_macro  BUFx8_ASAP7_75t_L  70.0

The three pins stand 21 to 24 ps above the partition's worst register at SS.
The released register files, on ``BUFx12`` leaves, stand at most 5.9 ps
above theirs, and every store macro stays below the top's registers. The figures
agree with the clock report of this run's analysis, which gives the rising
slew at the ``rclk`` pins. The script stopped with an error when it was
given a master that the level does not have (``no clock pin of
fakeram7_256x256``) and when the level was not routed in the build.

Scan shift and the SRAM contents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate test covers neither scan shift nor the gates' test enables. With
``scan_en`` high every gate of the revision passes the clock, and release
1.0's RTL never gated the SRAM clocks, so at every level the macros are
clocked on each shift edge. We read the RTL (``rtl/``, ``eco/rtl.patch``,
``eco2/rtl.patch``, ``lp/rtl.patch``) and traced the fan-in of every macro's
write and chip enables in this run's final netlists of ``wgacc_part``,
``wgacc``, ``wgacc_eco1``, ``wgacc_part_lp`` and ``wgacc_lp``, with a fan-in
query of the timer that was not kept.
Each enable starts only at scan flops: ``u_activation_loader.line_write``
for ``we_in`` of the store macros (with ``u_sequencer.issue_valid`` for
``ce_in``), and ``u_control.update_valid[5]``, bit 7 of
``u_control.stage_address[5]``, ``u_control.drain_word_valid``,
``u_control.drain_word_bank``, ``u_control.clear_active`` and
``u_station.station_reset`` for ``wen_in`` of each register file.

A netlist simulation then showed the effect. A bench outside the repository
held ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` high, ran both
clocks at 10 ns, and shifted random bits into all nine chains for 1,100
cycles, enough to fill the longest. It then filled every macro with a known
pattern and shifted 1,100 cycles more, either random bits or 0 on every
``scan_in``, and counted each macro's clock edges, the edges with its write
enable high and the words that differed from the pattern. It ran with the
simulator and the kit's cell models without timing (as the scan flush does),
the project's macro models with counters added, and this run's final
netlists of ``wgacc_lp`` with ``wgacc_part_lp`` and of ``wgacc`` with
``wgacc_part``. No enable was ever unknown in the second load.

.. list-table:: Second shift load of 1,100 cycles (1,101 clock edges counted at every macro)
   :header-rows: 1
   :widths: 30 35 35

   * - Levels, second load
     - Store macros: writes, words changed of 256
     - Register files: writes, rows changed of 128 (16 macros)
   * - ``wgacc_lp``, random
     - 577, 233 (each macro)
     - 634 to 647, 123 to 128
   * - ``wgacc_lp``, 0 on ``scan_in``
     - 514, 224
     - 772 to 1,051, 54 to 121
   * - ``wgacc`` (release 1.0), random
     - 575, 232
     - 624 to 660, 126 to 128
   * - ``wgacc``, 0 on ``scan_in``
     - 510, 225
     - 63 to 1,039, 45 to 124

A constant ``scan_in`` still writes, because the scan flops invert along
each chain. The integration notes (section Scan) give the rule that follows:
the SRAM contents after a shift are lost, the core reset's bank clear
restores the tile banks, and a test program must reload the activation
store. Capture was not simulated, and no test patterns exist.
