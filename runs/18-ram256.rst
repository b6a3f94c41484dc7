Derivative wgacc_lp_ram256: the activation store on one 256x256 macro
=====================================================================

The derivative is ``wgacc_lp`` with its two ``fakeram_256x128`` store halves
replaced by one ``fakeram7_256x256`` behind one clock gate (Design plan of
the weight-gradient accumulator, section Derivative with one 256x256 store
macro). Its sources are the low-power revision's with ``ram256/rtl.patch``
and ``ram256/bench.patch``, copied by ``make ram256-sources`` to
``build/wgacc_lp_ram256/src``, whose ``build/wgacc`` is the derivative's
folder and ``build/wgacc_part`` that of ``wgacc_part_lp``. Only the top was
laid out, around ``wgacc_part_lp``'s views as ``make`` builds them, in the
released footprint. Two shared stage scripts gained steps under settings
that the released levels leave unset: ``flow/global_place.tcl`` places the
register bands (``band_pins``) and ``flow/cts.tcl`` stops on a store count
other than the level's (``store_macros``).

Every figure here is from the working build at 8 threads: the layout of
commit ``468fb1a``, its sign-off with ``signoff run
signoff/wgacc_lp_ram256.toml --record`` and ``make own-checks-ram256``,
unless a row names another run. The release run rebuilt the same layout from
a clean clone (run record Release 1.6).

Synthesis
---------

The top synthesized to 6,208 cells against ``wgacc_lp``'s 6,225, one clock
gate fewer. The store is ``u_activation_store.u_ram.u_macro`` behind
``u_activation_store.u_gate``, enabled by the store's chip enable or the
core reset, with ``scan_en`` as its test enable.

Attempts
--------

.. list-table:: Attempts on the derivative's top (store clock against its own registers' mean at SS, hold buffers at the store inputs)
   :header-rows: 1
   :widths: 6 38 56

   * - Run
     - Idea
     - Result
   * - A
     - the macro at the north-west corner, MY, a placement blockage of
       2.0 um along its pin edge over the full rows, the two register
       bands placed by pin order before global placement
     - detailed placement stopped: 312 endcaps that the tap step had put
       against the macro lay under the blockage (``DPL-0033``)
   * - B
     - the rows beside the macro start east of the strip, so the endcaps
       stand outside it; the store aimed 40 ps early as in ``wgacc_lp``
     - no overflow at the global route; the clock step put a ``BUFx3``
       in front of the gate (-34.6 ps in its estimate), and the global
       route's netlist had 242 hold buffers at the store inputs, on 242 of
       the 256 ``wd_in`` bits
   * - C
     - B aimed 48 ps early, which the step met with no delay buffer
       (-48.3 ps in its estimate)
     - routed: -58.2 ps, 6 hold buffers at the store, 102 in all; sign-off
       PASS with setup +33.7 ps, hold +15.8 ps in ``func`` and +15.6 ps
       in ``shift``, 89.68 mW
   * - D (release)
     - C with a strip of two gcell columns (1.2 um) instead of four
     - -58.2 ps, 66 hold buffers at the store, 150 in all; sign-off PASS
       with setup +28.4 ps, hold +15.6 ps in both modes, 89.70 mW

The first band script took the row list of the whole core, whose rows the
tap step had cut at the macros, and placed the bands at y = 6.75 to 22.4 um.
Its global placement log showed that, and the script now takes only the rows
that pass the bands; no later stage ran on that placement.

In B the line registers stood right against the write pins, so the write
data reached the macro sooner than in ``wgacc_lp``, whose halves were
clocked 43 to 44 ps early with 113 hold buffers. The clock step chooses on
placement parasitics; after routing the store came out 10 ps earlier than
its estimate in C, as ``wgacc_lp``'s halves did by about 4 ps. At 58 ps
early the writes keep +20.9 ps of hold at FF and the reads gain setup.

The strip
---------

The global route used the strip's gcells lightly at both widths. In C each
of the four columns carried 20.4 to 21.3% of its free M4 tracks and 6 to
10% of M6, with no gcell full. Two columns carry the same wires (21.4 and
24.8% of M4), again with no gcell full, so D keeps two. The narrower strip
brings the line registers 0.8 um nearer the pins and shortens the write
wires, which cost 60 hold buffers at the store inputs, within the target of
113. ``make congestion-ram256`` ran at every global route from B on, and
detailed routing waits on it. Lines of its report in D::

    pin edge strip: from the placement blockage, 1.202 um wide
    pin edge strip  M4         4037     0.0%      924   22.9%      0     0    50%  M4 at (35.1, 29.4)
    pin edge strip  M6         2638    16.1%      166    7.5%      0     0    44%  M6 at (35.1, 67.5)
    rd_out band     all       23884    14.4%     3496   17.1%      2     0   100%  M2 at (36.2, 28.2)
    wd_in band      all       32882    16.2%     5364   19.5%      0     0    78%  M6 at (37.9, 67.5)
    logic strip     all      905781    15.8%   109267   14.3%     13     0   100%  M2 at (36.2, 28.2)
    no overflowing gcell in the pin edge strip, rd_out band, wd_in band, logic strip: passed

The full gcells are M2 over the band flops' own pins and the logic strip's
rails. The whole die had no overflowing gcell at any global route.

Store clock
-----------

One gate and one ``BUFx12`` leaf stand beside the ``clk`` pin at the top of
the pin edge; the gate hangs on the root net of the register tree. The clock
report (``make analysis-ram256``) gives the pin at SS and FF:

.. list-table:: Store clock at SS (ps, clock report, slew against the level's worst register clock pin from make sram-clocks)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``wgacc_lp`` (release 1.5)
     - ``wgacc_lp_ram256``
   * - arrival, against its own registers' mean
     - 186.9 and 188.9, -44.3 and -43.2 (274 registers each)
     - 157.3, -58.2 (530 registers)
   * - against the mean of all the top's registers
     - -46.0 and -44.1
     - -61.1
   * - slew at SS / FF
     - 36.8 / 19.7 (``BUFx8``), 28.9 / 16.8 (``BUFx12``)
     - 28.1 / 16.0 (``BUFx12``)
   * - worst register clock pin at SS / FF
     - 50.0 / 28.2
     - 50.2 / 31.2
   * - gate enable, setup at SS
     - +482.3
     - +416.9

The store's slew stays within the register tree's at both corners, so the
trim by the delay buffer left the pin as the registers see the clock.

Store paths and flat timing
---------------------------

``make store-paths-ram256`` and ``make store-paths-lp`` time the store's
reads and writes flat across both levels, with the hand-off constraints and
extracted parasitics (``scripts/store_paths.tcl``).

.. list-table:: Worst store paths (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - ``wgacc_lp``
     - ``wgacc_lp_ram256``
   * - reads (macro to bus launch), setup at SS
     - +817.7
     - +843.2
   * - writes (line registers to macro), hold at FF, ``func``
     - +21.1
     - +20.9
   * - writes, hold at FF, ``shift``
     - +21.1
     - +20.9

Flat timing gave +20.0 ps of setup at SS and +16.2 ps of hold at FF in
``func`` and in ``shift``, and the model check passed on 52 groups with the
largest difference +0.7 ps. The bus plan gives the store read bus +843 ps of
setup and +129 ps of hold, against +818 and +142 in ``wgacc_lp``. The hops of
the eastward bus and the drain chain stay within 4 ps of ``wgacc_lp``'s. The
derivative's bus plan is ``doc/bus_plan_ram256.rst``, as the release 1.6 run
wrote it with the same figures. The
wavelet links kept less setup than in ``wgacc_lp`` (``ingress_ready`` +57
against +166 ps, ``egress_ready`` +28 against +62), still above the power
recovery's 25 ps margin; the cause was not traced further.

Sign-off and own checks
-----------------------

``signoff run signoff/wgacc_lp_ram256.toml --record`` ended in::

    SIGNOFF PASS wgacc_lp_ram256: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` check compares the layout with a copy of the release 1.0
top's DEF without its two store halves (``scripts/frozen_start.py``),
because it reads that DEF with the derivative's libraries, which have no
``fakeram_256x128``. The first run with the DEF itself failed to read it
(``unknown library cell referenced (fakeram_256x128)``); with the copy the
ports, pins, pin order, outline and the V7 to M9 layers passed.

.. list-table:: The derivative beside wgacc_lp (ps and mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``wgacc_lp``
     - ``wgacc_lp_ram256``
   * - setup at SS, sign-off
     - +36.9
     - +28.4
   * - hold at FF, ``func`` / ``shift``
     - +15.2 / +15.2
     - +15.6 / +15.6
   * - power on the workload at TT (goal)
     - 91.78 (100)
     - 89.70 (90.5)
   * - static IR, top + partition, ``VDD`` / ``VSS``
     - 1.02 + 0.42 / 0.91 + 0.41%
     - 1.02 + 0.42 / 0.91 + 0.41%
   * - wire length of the top
     - 83,226 um
     - 77,807 um

The worst setup path runs from ``egress_ready`` into the egress buffer, away
from the store. The worst drops stay at ``u_part2`` and ``u_part0``, so the
store's current in one macro does not show in them.

.. list-table:: Hold buffers by class (scripts/hold_buffers.py on the final netlists)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - ``wgacc_lp``
     - ``wgacc_lp_ram256``
   * - store-macro inputs
     - 113
     - 66
   * - partition bus and drain inputs
     - 2
     - 14
   * - scan shift paths
     - 92
     - 39
   * - others
     - 157
     - 31
   * - total
     - 364
     - 150

.. list-table:: Power by class on the workload at TT (mW, make power-classes-ram256 on sign-off's per-instance power)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - ``wgacc_lp``
     - ``wgacc_lp_ram256``
   * - store macros (Liberty)
     - 4.20
     - 2.06
   * - clock tree buffers and clock gates
     - 0.69
     - 0.59
   * - hold buffers
     - 0.01
     - 0.01
   * - the top's other cells
     - 1.88
     - 2.05
   * - the specification's figures (6 mW for the store)
     - 6.00
     - 6.00
   * - four partitions, from the partition's own run
     - 78.99
     - 78.99
   * - total
     - 91.78
     - 89.70

The store fell from 4.20 to 2.06 mW, against the plan's 2.16: one clock pin
at 1.91 mW and the macro's leakage and read data. The top's other cells
rose by 0.17 mW, which was not traced further. The SRAM figures rest on typical-only views and on activity
from a run without cell delays, so they are estimates.

``make own-checks-ram256`` passed every check, each from the source root,
whose links it printed::

    build/wgacc_lp_ram256/src/build/wgacc -> /var/cache/wgacc-build/wgacc_lp_ram256
    build/wgacc_lp_ram256/src/build/wgacc_part -> /var/cache/wgacc-build/wgacc_part_lp

- scan flush through the nine chains (``SCAN PASS``), the four-state reset
  check (``XPROP PASS``) and the latency bench on the final netlists, and the
  latency bench on the RTL (``LATENCY PASS`` both);
- the probe bench, ``PROBE store macros bound: 1 of 1`` in all four runs;
- the gate test on the RTL and on ``build/wgacc_lp_ram256/final.v`` with
  ``wgacc_part_lp``'s netlist (``GATES PASS``): the store had 68 clock
  edges, 15 reads, 4 writes and 49 reset edges in ``workload``, as each half
  of ``wgacc_lp``;
- ECO 1's tile drained tests and the link tests of the crossing bench on the
  RTL, and the link tests on the final netlists (no word after the first
  edge);
- the port comparison with ``wgacc_lp`` on the block bench's workload, 5,342
  events equal (5,216 egress words, 126 AHB reads);
- hold buffers, analysis, IR sums, power by class, store paths, the
  floorplan check (0 faults, bumps 0 faults) and the congestion at the pin
  edge.

The checks that find the store were each seen failing on settings that name
``fakeram_256x128`` or a count of two (``make store-master-bad-ram256``, 14
cases: the floorplan and clock stages, the floorplan check, hold buffers,
clock report, store paths and congestion script, and the congestion script
on ``wgacc_lp``'s global route). The floorplan check failed on copies of the
placement with the macro turned N and moved 10 um south
(``check-floorplan-ram256-bad``). The probe bench and the gate test failed
with their binds removed, the gate test with the store's gate held open, and
the port comparison with write bits 0 and 1 swapped (``first difference at
event 130``).

Sign-off's mutants, with the locked benches, the bench patches and the gate
test, killed 30 of 30 and 20 of 20 in control logic. Of the two in the
changed logic, the store's ``chip_enable`` stuck at 0 fell to the block
bench, and ``clock_enable`` stuck at 1 to the gate test alone, so at a
release, which counts the design's own bench, it survives as the same
mutant did in ``wgacc_lp`` (``ram256/tests/README.rst``).

Released levels
---------------

The two shared scripts' new steps changed the content of every level's
stage inputs. In the working build ``wgacc_part_lp`` and ``wgacc_lp`` then
ran their stages again, and their final DEF, netlist, GDS and SPEF came out
byte for byte as the release 1.5 build's (``cmp``). The other levels were
compared in the release run.

Not checked
-----------

The gate test's netlist runs have no cell delays and cover neither scan
shift nor the gate's test enable. The port comparison runs the workload on
the RTL in one simulator. The probe bench and the gate test hold the store
count as a constant of their own. The store count checks are switched on by
the derivative's settings; the released tops' checks keep their defaults.
The store is clocked 58 ps early where the plan aimed at about 40, because
the step's estimate on placement parasitics fell 10 ps short of the routed
figure; its hold and setup targets are met.
