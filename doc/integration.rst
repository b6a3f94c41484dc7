Integration notes of the weight-gradient accumulator
=====================================================

``wgacc`` is the weight-gradient accumulator of one 16-core cluster of the
training core. It is handed over as two hardened blocks. The core instantiates
the top level ``wgacc`` once, and the top holds four instances of the
partition ``wgacc_part``. The partition comes along as a block of its own,
because the top's views are built on it and a flat analysis needs its netlist
and parasitics. Both levels are routed and signed off in ASAP7, with ``clk``
at 1,111 ps (900 MHz) at SS and ``hclk`` at 2,222 ps (450 MHz). What the block
does at its ports and registers is in the interface specification (Interface
of the weight-gradient accumulator), and how it is built inside is in the
design plan (Design plan of the weight-gradient accumulator).

Every figure in these notes comes from the release run (run record Release
1.0: hand-off views, model check and the release run): its final DEF and LEF files, its constraints and layout
settings, the clock and flat timing reports of its analysis, and the sign-off
reports of both levels. Figures marked *estimate* rest on SRAM views that
have a typical corner only (see Estimates and checks not run).

After release 1.6 every top was laid out anew, because the links now close
with the core reset and the command slot loads without ``hresetn``
(interface specification, section Resets of one domain alone). The outlines,
ports, pins, pin order, M7 bands and M8/M9 grids are unchanged and the four
partitions are the same layouts, so every place, pin and grid figure here
still holds. Timing, clock, power and IR figures of a top that name an
earlier run describe that run's layout. The figures of the current layouts
are in the run record Reset mend in ``runs/`` and in the README.

Release 1.1 and ECO 1
---------------------

Release 1.1 hands over the top with ECO 1 (``wgacc_eco1``), which adds
``STATUS.tile_drained``, bit 4, to the released top (interface
specification, section Tile drained flag). The partition, the top's outline,
ports, pins, LEF abstract, clock tree and grid are those of release 1.0, and
every figure in these notes holds for both tops unless a figure of ECO 1 is
given beside it. Its figures come from the ECO's sign-off and analysis in the
release run (run records ECO 1: the tile drained flag on the released top, and
Release 1.1).

.. list-table:: What ECO 1 changes at the boundary
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1 (ECO 1)
   * - ``STATUS``
     - bits 3 to 0
     - bit 4 ``tile_drained`` added, W1C, 0 after a fabric reset, kept by a
       core reset
   * - clock-domain crossings
     - command and snapshot handshakes, core-in-reset flag
     - one more: the tile drained toggle, ``clk`` to ``hclk``, through a
       two-flop synchronizer, inside the existing 1,111 ps maximum delay
       between the clocks
   * - scan chains at the top
     - chain 3 1,052 shift cycles, chain 8 153 flops
     - chain 3 1,070 cycles (18 more ``clk`` flops), chain 8 157 flops; the
       last flop and the polarity of every chain are unchanged
   * - top's setup slack at SS, sign-off
     - +188.4 ps
     - +93.3 ps, on ``egress_ready`` into the drain monitor
   * - top's hold slack at FF, sign-off
     - +15.2 ps (``func``), +4.0 ps (``shift``)
     - +10.1 ps (``func``, ``egress_ready`` into the monitor), +4.3 ps
       (``shift``)
   * - views in ``build/views``
     - ``wgacc``
     - ``wgacc_eco1``, files named ``wgacc.*``: new GDS, netlists, SPEF and
       timing models; the same LEF; hand-off SDCs whose ``hclk`` reference
       pin and mean arrival (80.1 ps at SS against 79.2) moved with the new
       flops on the tree

``egress_ready`` now also feeds the drain monitor, so its input budget of
450 ps holds with +93.3 ps of setup slack left at SS instead of the top's
+188.4 ps. Nothing else at the ports changed.

Release 1.2 and the 1 GHz grade
-------------------------------

Release 1.2 adds a second speed grade, ``wgacc_1g`` with four instances of
``wgacc_part_1g``, for a core whose ``clk`` runs at 1,000 ps (1 GHz) with
``hclk`` unchanged (interface specification and design plan, sections Speed
grade 1 GHz). It has release 1.1's function, ECO 1's ``STATUS.tile_drained``
included, and the released top's outline, ports, pins, pin order and M8/M9
grid, so the core's floorplan takes either grade. A die takes one grade.
Everything in these notes holds for the grade except what the table gives.
Its figures come from the grade's sign-off and analysis in the release 1.2
run (run records Speed grade 1 GHz and Release 1.2).

.. list-table:: What differs in the 1 GHz grade
   :header-rows: 1

   * - Item
     - 900 MHz (releases 1.0 and 1.1)
     - 1 GHz (release 1.2)
   * - ``clk`` period in ``func``
     - 1,111 ps
     - 1,000 ps
   * - maximum delay of the crossings and of ``rst_n``
     - 1,111 ps
     - 1,000 ps
   * - top port budgets
     - ingress 450 ps in, egress 500 ps out, AHB 1,000 ps
     - the same, with 111 ps less for the logic behind them
   * - scan ports in ``func``
     - 333 ps (30% of the period)
     - 300 ps
   * - partition budgets, bus and drain ports, ``func``
     - input 576 ps, output 632 ps, minimum 0 ps
     - input 515 ps, output 565 ps; inputs hold until 30 ps after the mean
       clock arrival and outputs hold as long (minimum 30 and -30 ps), in
       ``shift`` too
   * - ``STATUS.tile_drained``
     - set 4 to 7 ``hclk`` cycles after the last word's acceptance
     - the same bounds, by a fifth ``clk`` stage in the drain monitor
   * - threshold voltages
     - LVT and RVT
     - SLVT too: SLVT and LVT 2.3% and 5.4% of the partition's cells, 0.5%
       and 2.2% of the top's
   * - setup at SS, sign-off: partition / top / flat
     - +51.7 / +93.3 (ECO 1) / +40.2 ps
     - +25.6 / +29.5 / +20.1 ps
   * - hold at FF: partition / top ``func`` / top ``shift`` / flat ``func``
     - +14.2 / +10.1 / +4.3 / +9.4 ps (ECO 1)
     - +13.8 / +15.5 / +4.2 / +14.1 ps
   * - top ``clk`` pin to the top's registers, SS / FF (flat)
     - 209.8 / 122.6 ps
     - 216.6 / 125.8 ps
   * - top ``clk`` pin to the registers of ``u_part0`` to ``u_part3``, SS
     - 249.1, 285.5, 322.0, 350.3 ps
     - 271.3, 307.7, 344.1, 372.3 ps
   * - register files' clock pins after the partition's register mean, SS
     - +36.5 to +41.4 ps
     - +0.0 to +3.1 ps
   * - store macros' clock pins against the top's register mean, SS
     - +3.2 to +3.6 ps
     - -39.9 and -39.6 ps
   * - power on the workload at TT (*estimate*)
     - 30.8 mW a partition, 136.9 mW in all
     - 33.9 mW a partition, 150.8 mW in all, with 1.67 mW a register file
       and 3.34 mW a store macro
   * - static IR drop, partition + top (*estimate*)
     - VDD 0.65 + 1.59 = 2.24%, VSS 0.71 + 1.41 = 2.12%
     - VDD 0.72 + 1.75 = 2.47%, VSS 0.64 + 1.56 = 2.20%
   * - views
     - ``build/views/wgacc_part``, ``wgacc``, ``wgacc_eco1``
     - ``build/views/wgacc_part_1g`` and ``wgacc_1g``, files named after the
       level (``wgacc_1g.lef``, ``wgacc_part_1g_slow.lib``), cells named
       ``wgacc_part`` and ``wgacc``, Liberty libraries named after the level

The grade's top LEF has the released top's outline and pins, which
``scripts/compare_lef.py`` checks in ``make views``; only its obstructions
differ, since they name the SLVT implant layers too. The partition's LEF has
the released partition's outline and pins as well. The two grades' views
must not be mixed in one analysis, because both name their cells
``wgacc_part`` and ``wgacc``.

The raised minimum delays move hold margin from inside each partition to the
top. The partition's timing model asks 30 ps more hold at ``bus_in_*`` than
in 1.0, so the top's hold repair put 91 buffers before ``u_part0``'s bus
inputs, behind the launch register, and none between the partitions. Flat
hold at FF keeps +22 ps behind the launch register and +35 to +39 ps between
the partitions (Bus plan of the top level in the 1 GHz grade,
``doc/bus_plan_1g.rst``). A core that drives a partition of this grade
directly must hold the bus and drain inputs until 30 ps after the
partition's mean clock arrival.

The scan chains keep their ports and their number, and every chain still
ends on a flop with a reset, but each now runs through one clock net's flops
before the next. The partition's chains have the released lengths,
polarities and last flops. The top's differ, as the grade's scan trace of
its final netlists found them in the release 1.2 run:

.. list-table:: Scan chains of ``wgacc_1g``
   :header-rows: 1

   * - Chain
     - Clock
     - Shift cycles
     - Inverted
     - Last flop
   * - 0
     - clk
     - 1,059
     - yes
     - ``u_egress_register.egress_valid``
   * - 1
     - clk
     - 1,055
     - yes
     - ``u_drain_monitor.delay[0]``
   * - 2
     - clk
     - 1,055
     - yes
     - ``u_ingress.classify_valid``
   * - 3
     - clk
     - 1,055
     - yes
     - ``u_core_control.ingress_open``
   * - 4
     - clk
     - 1,055
     - yes
     - ``u_bus_launch.bus_acc_valid``
   * - 5
     - clk
     - 1,054
     - no
     - ``u_core_control.tile_open``
   * - 6
     - clk
     - 1,054
     - no
     - ``u_core_control.configured``
   * - 7
     - clk
     - 1,054
     - no
     - ``u_sequencer.issue_valid``
   * - 8
     - hclk
     - 157
     - yes
     - ``u_control.u_ahb_slave.status_data[25]``


Release 1.3: spare cells and ECO 2
-----------------------------------

Release 1.3 adds a base of the 1 GHz grade with spare cells,
``wgacc_1g_spare`` with four instances of ``wgacc_part_1g_spare``, and
``wgacc_1g_eco2``, which was the first change made on that base in metal only
(interface specification, section ECO 2: links closed through a core reset;
design plan, section Spare cells and ECO 2). Since every level closes its
links with the core reset, ECO 2's change is part of the spare top, and
``wgacc_1g_eco2`` hands off the spare top's layout under its own name. The
spare levels behave exactly as the grade at every port and register. All
three keep the released top's outline,
ports, pins, pin order and M8/M9 grid, so the core's floorplan takes them
like either grade. Everything said of the grade holds for them except what
the table gives. Their figures come from the release 1.3 run (run records
Spare-cell base, ECO 2 and Release 1.3).

.. list-table:: What differs at the spare levels and at ECO 2
   :header-rows: 1

   * - Item
     - 1 GHz grade (release 1.2)
     - spare levels
     - ECO 2
   * - spare cells
     - none
     - 12 groups a level: 180 in the partition (1.93% of its placed cells),
       182 at the top (2.14%)
     - the spare top's, none in use
   * - ``clk`` / ``hclk`` sinks at the top (own registers)
     - 2,295 / 157
     - 2,315 / 163, the spare flops on the ungated trees
     - the same
   * - scan chains
     - nine at the top, eight a partition
     - the grade's chains; no spare flop is in a chain
     - the same
   * - setup at SS, sign-off: partition / top
     - +25.6 / +29.5 ps
     - +26.8 / +34.1 ps
     - +26.8 / +34.0 ps
   * - hold at FF, sign-off: top ``func`` / ``shift``
     - +15.5 / +4.2 ps
     - +15.7 / +3.1 ps
     - +15.7 / +3.1 ps
   * - views
     - ``build/views/wgacc_part_1g`` and ``wgacc_1g``
     - ``build/views/wgacc_part_1g_spare`` and ``wgacc_1g_spare``
     - ``build/views/wgacc_1g_eco2``, with the spare partition's views

The spare levels' LEF abstracts have the grade's outline and pins, which
``scripts/compare_lef.py`` checks against the released top's LEF in ``make
views``. The spares are placed and fixed in the base layers and their inputs
are tied inside each group, so an integrator sees them only as cells in the
netlists and the GDS. They are named ``spare_gNN_<cell>`` and their tie nets
``spare_gNN_lo`` and ``spare_gNN_hi``, and they must be kept through any
netlist processing at the core's level. The spare report of each level
(``make spares``) lists every group with its place, unit, cells and the
clock net of its flops.

.. list-table:: Spare groups of ``wgacc_1g_spare``: lower left corner, the unit with the most cells within 10 um, and the clock of the group's flops (spare report, release 1.3 run)
   :header-rows: 1

   * - Group
     - Place (um)
     - Unit
     - Flops on
   * - ``spare_g00``
     - 39.096, 9.180
     - drain scheduler and egress; beside both link gates and 0.13 um from the reset control, with a ``DFFASRHQNx1``
     - ``clk``
   * - ``spare_g01``
     - 50.058, 64.260
     - delta queue, with a ``DFFASRHQNx1``
     - ``clk``
   * - ``spare_g02``
     - 19.170, 44.010
     - ingress
     - ``clk``
   * - ``spare_g03``
     - 62.532, 53.190
     - delta queue
     - ``clk``
   * - ``spare_g04``
     - 19.062, 78.570
     - activation loader
     - ``clk``
   * - ``spare_g05``
     - 65.664, 70.200
     - delta queue
     - ``clk``
   * - ``spare_g06``
     - 46.170, 34.020
     - drain scheduler and egress
     - ``clk``
   * - ``spare_g07``
     - 63.018, 15.930
     - drain scheduler and egress
     - ``clk``
   * - ``spare_g08``
     - 48.870, 89.100
     - control, AHB slave and reset
     - ``hclk``
   * - ``spare_g09``
     - 44.010, 68.040
     - control, AHB slave and reset
     - ``hclk``
   * - ``spare_g10``
     - 57.564, 78.570
     - control, AHB slave and reset
     - ``hclk``
   * - ``spare_g11``
     - 1.188, 6.210
     - clock tree and port buffers at the west edge
     - ``clk``

.. list-table:: Spare groups of ``wgacc_part_1g_spare``, every one with its flops on ``clk`` (spare report, release 1.3 run)
   :header-rows: 1

   * - Group
     - Place (um)
     - Unit
   * - ``spare_g00``
     - 10.800, 49.410
     - lane multipliers
   * - ``spare_g01``
     - 30.078, 54.810
     - lane adders
   * - ``spare_g02``
     - 55.134, 32.940
     - lane registers
   * - ``spare_g03``
     - 26.622, 32.130
     - lane registers
   * - ``spare_g04``
     - 27.702, 23.760
     - bank ports
   * - ``spare_g05``
     - 41.796, 40.770
     - lane registers
   * - ``spare_g06``
     - 31.374, 40.500
     - lane adders
   * - ``spare_g07``
     - 9.126, 2.700
     - lane adders
   * - ``spare_g08``
     - 66.042, 61.290
     - clock tree and port buffers
   * - ``spare_g09``
     - 56.646, 6.750
     - lane registers
   * - ``spare_g10``
     - 1.188, 26.190
     - lane adders
   * - ``spare_g11``
     - 47.520, 64.800
     - lane adders

No logic cell of the partition lies farther than 15.8 um from a group, and
none of the top's west end farther than 21.1 um.

Derivative in a 3:2 outline
---------------------------

``wgacc_2x2`` is the 900 MHz top laid out again for a core whose slot for the
block is about 3:2 (interface specification and design plan, sections
Derivative in a 3:2 outline). It holds four instances of the released
partition ``wgacc_part``, unchanged, in two rows of two. At its ports and
registers it behaves as release 1.1, so ``STATUS.tile_drained`` is there.
Its ports, their names,
clocks and budgets, and the offsets of its pins along each edge are those of
the released top, but its outline, its grid and the place of the north pins
differ, so the core's floorplan must take it as a block of its own.

A die takes one variant. Both ``wgacc_2x2`` and the released tops hand off a
cell named ``wgacc`` over cells named ``wgacc_part``, so their views must not
be mixed in one analysis. The partition's views are the released ones in
``build/views/wgacc_part``.

The positions below come from the derivative's floorplan script and the final
DEF of its first layout run (commit ``662b923``), which the release 1.4 run
rebuilt with the same sign-off figures. Its timing, clock, power and IR
figures are those of the release 1.4 run (run records Derivative wgacc_2x2
and Release 1.4): setup +207.1 ps at SS, hold +17.1 ps in ``func`` and
+5.5 ps in ``shift`` at FF, 137.0 mW on the workload at TT and a static drop
of 1.58% (``VDD``) and 1.66% (``VSS``) at the top, 2.23% and 2.36% with the
partition's (estimates, as released).

.. list-table:: What differs at ``wgacc_2x2``
   :header-rows: 1

   * - Item
     - Release 1.1 (``wgacc_eco1``)
     - ``wgacc_2x2``
   * - die
     - 389.124 x 96.12 um, 37,403 um2, 4.05 to 1
     - 227.502 x 151.74 um, 34,521 um2, 1.50 to 1
   * - partitions
     - four in a row at x = 77.760 + 79.488k, y = 7.104, all R0
     - ``u_part0`` (69.120, 7.104) and ``u_part1`` (148.608, 7.104) in R0,
       ``u_part3`` (69.120, 82.176) and ``u_part2`` (148.608, 82.176) in MY
       (FN in the DEF)
   * - store macros, MY
     - (1.080, 11.040) and (22.842, 11.040)
     - (1.080, 66.624) and (22.842, 66.624), against the north edge
   * - west pins (wavelet links, ``clk``, ``rst_n``)
     - y 2.076 to 9.660, M4
     - the same
   * - north pins (AHB-Lite, ``hclk``, ``hresetn``)
     - x 41.580 to 50.604 at y = 96.12, M5
     - the same x at y = 151.74
   * - south pins (scan ports, ``scan_en``, ``test_mode``)
     - x 5.100 to 6.924, M5
     - the same
   * - reserved M7 bands
     - ten bands of 13.248 um at a pitch of 39.744 um, from x = 6.660
     - six bands of 13.248 um at the same pitch, from x = -1.980 and cut at
       0, so the first ends at 11.268, over the full height
   * - M7 supply straps
     - 30 straps a net
     - 17 pairs, three in each window, two in the last
   * - M8 and M9 supply pins
     - M9 ``VDD`` at x = 8 + 8k and ``VSS`` at 4 + 8k (48 and 49), M8 every
       10 um (9 and 10)
     - the same pitches, M9 28 straps a net (``VDD`` 8 to 224, ``VSS`` 4 to
       220), M8 15 a net
   * - assumed bump rows
     - y = 8, 48 and 88 um
     - y = 8, 48, 88 and 128 um, 24 ``VDD`` and 20 ``VSS`` pads
   * - clock
     - trunk east along the south corridor
     - trunk in the bus's order, east along the south corridor, north in
       the east margin and west along the middle channel
   * - views
     - ``build/views/wgacc_eco1``, files named ``wgacc.*``
     - ``build/views/wgacc_2x2``, files named after the level
       (``wgacc_2x2.lef``, ``wgacc_2x2_slow.lib``), cell ``wgacc``, Liberty
       library ``wgacc_2x2_slow``

The pins stand at the released offsets from the south and west edges, on the
same layers and in the same order. Only the north edge has moved, with the
height. The block must be placed in R0 with its origin on the core's 40 um
bump grid, as released, and integration must confirm the bump map. Over the
die the map has rows at 8, 48, 88 and 128 um, with ``VDD`` pads at
x = 12 + 40k (12 to 212 um) and ``VSS`` pads 20 um east of each (32 to
192 um). A ``VSS`` pad at 232 um would overhang the east edge beyond the last
``VSS`` strap, so the analysis has none there.

The core keeps one third of M7 over the block, as released. The six bands
stand at x = 0 to 11.268, 37.764 to 51.012, 77.508 to 90.756, 117.252 to
130.500, 156.996 to 170.244 and 196.740 to 209.988 um, 34.1% of the width.
Every partition sees two bands at 8.388 to 21.636 and 48.132 to 61.380 um in
its own coordinates, the same as in the released top, and symmetric about its
middle, so the mirrored ones see them on the same tracks. The top's LEF
leaves the bands open.

The port budgets count from the mean arrival of each clock at the top's own
registers, as released, and the constraints name a register clock pin as the
reference. The derivative has its own clock tree, so that arrival is its own.
It is derived by the same method as in the release. The mean arrival at the
port registers is 225.0 ps at SS and 134.4 ps at FF for ``clk`` (209.5 and
122.9 ps at ``wgacc_eco1``) and 84.6 and 47.8 ps for ``hclk`` (78.5 and
45.2 ps), and the hand-off SDCs name
``u_egress_buffer.g_entry[4].value[21]$_DFF_P_/CLK`` as the ``clk`` reference.
The core must add these, not release 1.1's, when it budgets its side of a
link.

Inside the block, the bus and the drain chain run as a U, east along the
south row, north in an 8 um margin along the east edge and west along the
north row, and each chain of the scan ports runs through the partitions in
the same order. The RTL is the base RTL with the ECO 1 patches, synthesized
whole. ``STATUS.tile_drained`` keeps release 1.1's
bounds at 900 MHz, and the latencies, the throughput and the scan ports are
those of the release. The chains' lengths, polarities and last flops are the
derivative's own, and its run record gives them from the scan trace of its
final netlists.

The turn costs clock skew that the partition's budgets do not allow for. The
mean clock arrival at the registers of ``u_part2`` is 99 ps later than at
those of ``u_part1`` at SS (62 ps at FF), against 39.4 ps at most between
neighbours in the released row. On the bus's turn the receiver is the later
one, and the turn keeps +441 ps of setup and +64 ps of hold in flat timing.
On the drain's turn the receiver is the earlier one, so the skew and the
35 ps setup uncertainty take 134 ps of the channel's 167 ps share (Partition
port budgets below), which leaves 33 ps for the wire and repeaters of the
turn. The drain's turn keeps +259 ps of setup at SS only because the released
partition's drain paths use much less than their shares of the period. A
partition built to the full budgets therefore cannot be dropped into
``wgacc_2x2`` on the strength of its budgets, and any new build of the
partition must pass a flat timing run of the derivative before it is used
there. The derivative's figures here are from its bus plan in the release 1.4
run.

Low-power revision of the 900 MHz block
---------------------------------------

``wgacc_lp`` is the 900 MHz block built again with the clock of every SRAM
gated by its accesses, for release 1.5 (interface specification and design
plan, sections Low-power revision of the 900 MHz block). It holds four
instances of its own partition, ``wgacc_part_lp``, which has the released
partition's outline, pins and pin order. At its ports and registers it
behaves as ``wgacc_2x2``, that is release 1.1, so ``STATUS.tile_drained`` is
there. Its ports, their names, clocks and budgets, its
outline, its pins and their order, its M8 and M9 grid and the reserved M7
bands are those of the released top, so the core's floorplan takes it in the
released slot. ``make views`` holds its LEF to the released top's with
``scripts/compare_lef.py``.

A die takes one variant. The revision hands off cells named ``wgacc`` and
``wgacc_part``, as the released levels do, so their views must not be mixed
in one analysis. Its views are in ``build/views/wgacc_part_lp`` and
``build/views/wgacc_lp``, with files named after the level
(``wgacc_lp.lef``, ``wgacc_part_lp_slow.lib``) and Liberty libraries named
after the level and corner (``wgacc_lp_slow``).

The measured figures below are from the revision's run record (Low-power
revision in ``runs/``), whose layouts the release 1.5 run rebuilt byte for
byte. The figures marked *estimate* are the design plan's.

.. list-table:: What differs at ``wgacc_lp``
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1 (``wgacc_eco1``)
     - ``wgacc_lp``
   * - partitions
     - four of ``wgacc_part`` at x = 77.760 + 79.488k, y = 7.104, R0
     - four of ``wgacc_part_lp`` at the same places, with the same outline,
       pins and pin order
   * - partition bus and drain ports in ``func``
     - input 576 ps, output 632 ps, minimum 0 ps
     - input 576 ps, output 632 ps, inputs hold until 30 ps after the mean
       clock arrival and outputs hold as long (minimum 30 and -30 ps), in
       ``shift`` too
   * - SRAM clocks
     - every ``clk`` cycle
     - a kit clock gate and a leaf buffer of its own for each SRAM, four in
       each partition and two at the top, running on each access, while
       the core is in reset and in ``shift``
   * - register files' clock pins against the partition's register mean, SS
     - +36.5 to +41.4 ps (release 1.0)
     - -0.9 to -9.2 ps
   * - store macros' clock pins against the top's register mean, SS
     - +3.2 to +3.6 ps (release 1.0)
     - -46.0 and -44.1 ps, 40 ps early on purpose (below)
   * - setup at SS, sign-off: partition / top / flat
     - +51.7 / +93.3 / +40.2 ps
     - +26.2 / +36.9 / +20.0 ps
   * - hold at FF: partition / top ``func`` / top ``shift`` / flat ``func``
       / flat ``shift``
     - +14.2 / +10.1 / +4.3 / +9.4 / +3.9 ps
     - +15.8 / +15.2 / +15.2 / +16.2 / +15.9 ps
   * - hold buffers, register-file inputs / store inputs / in all
     - 192 / 608 / 1,157 a partition and 1,296 at the top
     - 26 / 113 / 125 a partition and 364 at the top
   * - power on the workload at TT
     - 30.77 mW a partition, 136.93 mW in all
     - 19.75 mW a partition, 91.78 mW in all (goals at most 22.0 and
       100 mW)
   * - static IR drop, partition + top
     - ``VDD`` 0.65 + 1.59 = 2.24%, ``VSS`` 0.71 + 1.41 = 2.12%
       (release 1.0)
     - ``VDD`` 0.42 + 1.02 = 1.44%, ``VSS`` 0.41 + 0.91 = 1.32%
   * - views
     - ``build/views/wgacc_eco1``, files named ``wgacc.*``, with the
       partition's in ``build/views/wgacc_part``
     - ``build/views/wgacc_lp`` and ``build/views/wgacc_part_lp``, files
       named after the level

The store macros see the clock about 44 ps before the top's registers on
purpose, as in the 1 GHz grade. Their write data needs 50 ps of hold, and
within 10 ps of the registers' mean they took over 600 hold buffers. The
plan's target of 10 ps is therefore missed at the store and listed in
``signoff/pending``. The store's read data reaches the bus launch that much
earlier, and nothing outside the block sees the difference.

The raised minimum delays move hold margin from inside each partition to the
top, as in the 1 GHz grade. The partition's timing model asks 30 ps more hold
at ``bus_in_*`` than the released one, so the top's hold repair puts buffers
before ``u_part0``'s bus inputs, behind the launch register. A core that
drives a partition of this revision directly must hold the bus and drain
inputs until 30 ps after the partition's mean clock arrival.

The port budgets count from the mean arrival of each clock at the top's own
registers, as released, and the constraints name a register clock pin as the
reference. The revision has its own clock tree, so that arrival and the
reference pin are its own. The top's registers see ``clk`` at 233.0 ps on
average at SS and 138.9 ps at FF (209.8 ps at SS in release 1.1), and
``hclk`` at 78.0 and 44.2 ps, by the revision's clock report. The hand-off
SDCs name ``u_activation_loader.g_slot[5].value[31]$_DFF_P_/CLK`` as the
``clk`` reference and ``u_control.u_ahb_slave.status_data[3]$_SDFFE_PP0P_/CLK``
as the ``hclk`` one. The core must add these, not release 1.1's, when it
budgets its side of a link.

The scan ports and the number of chains are the released ones, and every
chain still ends on a flop with a reset. Each chain runs through one clock
net's flops before the next, so the lengths, polarities and last flops are
the revision's own: chains 0 to 7 hold 1,054 to 1,059 flops at the top
level and chain 8 holds 157 (scan trace of ``make own-checks-lp``).

Power and IR of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts every macro with its Liberty power on the workload's activity
and adds the specification's figure for it, 1.5 mW for each register file and
3.0 mW for each store macro, as released. Only the Liberty part changes: each
SRAM clock pin takes 1.345 pJ an edge, and the gated clocks run on 52.9% of
the cycles in bank 0, 37.0% in bank 1 and 78.9% at the store macros, against
every cycle in the release.

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.0 (sign-off)
     - Revision (*estimate*)
     - Revision (sign-off)
   * - ``fakeregfile_128x64``, Liberty, four
     - 19.98
     - 9.3
     - 9.30
   * - ``fakeregfile_128x64``, the specification's figure
     - 6.0
     - 6.0
     - 6.0
   * - the partition's other cells, clock tree included
     - 4.79
     - 4.8
     - 4.45
   * - partition, one copy
     - 30.77
     - 20.1
     - 19.75
   * - ``fakeram_256x128``, Liberty, two
     - 5.23
     - 4.25
     - 4.20
   * - ``fakeram_256x128``, the specification's figure
     - 6.0
     - 6.0
     - 6.0
   * - the top's own cells, clock tree included
     - 2.58
     - 2.6
     - 2.59
   * - block
     - 136.89 (136.93 with ECO 1)
     - 93.3
     - 91.78

At 0.7 V the block draws about 131 mA on the workload by its sign-off power,
of which about 28 mA go into each partition, against 196 and 44 mA as
released. The draw now follows the accesses more closely, because the clock
pins of an idle SRAM draw nothing. The current therefore changes more than at
the released levels when a tile's accumulation starts or its drain ends, and the
static analysis covers the workload's average only.

.. list-table:: Static IR drop on the workload at TT
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Partition, limit 1%
     - Top, limit 2%
     - Sum, limit 3%
     - Release 1.0, sum
   * - ``VDD``
     - 0.42% (estimate 0.42 to 0.65%)
     - 1.02% (estimate 1.08%)
     - 1.44% (estimate 1.5 to 1.7%)
     - 2.24%
   * - ``VSS``
     - 0.41% (estimate 0.46 to 0.71%)
     - 0.91% (estimate 0.96%)
     - 1.32% (estimate 1.4 to 1.7%)
     - 2.12%

The bump map, its placement rule (R0, origin on the core's 40 um bump grid)
and the IR split are those of the release, and integration must still
confirm the map.

SRAM clock slew
~~~~~~~~~~~~~~~

Every SRAM clock pin hangs on a leaf buffer of its own, a
``BUFx12_ASAP7_75t_L`` at the released levels. The revision's clock step also
offers ``BUFx10`` and ``BUFx8`` leaves, which move a macro's arrival by up to
5 ps, and it took ``BUFx8`` for three register files of ``wgacc_part_lp``
and for ``u_ram_high`` of ``wgacc_lp``. Into a register file's two 25 fF
clock pins a ``BUFx8`` gives a slower edge than any register of the
partition sees. The table gives each SRAM clock pin's slew at SS and at FF
beside the worst clock pin of the level's registers on ``clk``, at every
released level with SRAMs. It was measured on the release 1.5 build's final
netlists and extracted parasitics with the level's functional constraints
(run record Release 1.5), and ``make sram-clocks`` writes it for any build.

.. list-table:: Clock slew at the SRAM clock pins against the worst register clock pin on ``clk`` (ps, release 1.5 build, scripts/sram_clock_slews.tcl)
   :header-rows: 1
   :widths: 18 34 18 10 10 10

   * - Level
     - SRAM clock pins
     - Leaf
     - SS
     - FF
     - Registers, worst SS / FF
   * - ``wgacc_part``
     - ``g_bank[0]`` ``rclk``
     - ``BUFx12_L``
     - 51.6
     - 30.0
     - 47.2 / 27.8
   * -
     - ``g_bank[0]`` ``wclk``
     - ``BUFx12_L``
     - 52.0
     - 30.7
     -
   * -
     - ``g_bank[1]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 53.1
     - 31.7
     -
   * -
     - ``g_bank[2]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 51.4
     - 29.7
     -
   * -
     - ``g_bank[3]`` ``rclk``
     - ``BUFx12_L``
     - 52.1
     - 30.7
     -
   * -
     - ``g_bank[3]`` ``wclk``
     - ``BUFx12_L``
     - 52.6
     - 31.4
     -
   * - ``wgacc_part_1g``
     - ``g_bank[0]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 51.9
     - 30.5
     - 50.7 / 30.5
   * -
     - ``g_bank[1]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 52.3
     - 30.8
     -
   * -
     - ``g_bank[2]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 50.9
     - 29.2
     -
   * -
     - ``g_bank[3]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 51.0
     - 29.3
     -
   * - ``wgacc_part_1g_spare``
     - ``g_bank[0]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 51.3
     - 29.8
     - 51.8 / 31.1
   * -
     - ``g_bank[1]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 51.7
     - 30.2
     -
   * -
     - ``g_bank[2]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 51.5
     - 29.9
     -
   * -
     - ``g_bank[3]`` ``rclk``
     - ``BUFx12_L``
     - 52.1
     - 30.8
     -
   * -
     - ``g_bank[3]`` ``wclk``
     - ``BUFx12_L``
     - 51.7
     - 30.2
     -
   * - ``wgacc_part_lp``
     - ``g_bank[0]`` ``rclk`` and ``wclk``
     - ``BUFx12_L``
     - 52.8
     - 31.6
     - 46.8 / 27.3
   * -
     - ``g_bank[1]`` ``rclk`` and ``wclk``
     - ``BUFx8_L``
     - 70.1
     - 38.3
     -
   * -
     - ``g_bank[2]`` ``rclk`` and ``wclk``
     - ``BUFx8_L``
     - 68.2
     - 36.1
     -
   * -
     - ``g_bank[3]`` ``rclk``
     - ``BUFx8_L``
     - 70.0
     - 38.0
     -
   * -
     - ``g_bank[3]`` ``wclk``
     - ``BUFx8_L``
     - 70.3
     - 38.6
     -
   * - ``wgacc``
     - ``u_activation_store.u_ram_high`` ``clk``
     - ``BUFx12_L``
     - 27.9
     - 15.7
     - 44.4 / 29.6
   * -
     - ``u_activation_store.u_ram_low`` ``clk``
     - ``BUFx12_L``
     - 29.9
     - 17.8
     -
   * - ``wgacc_eco1``
     - ``u_activation_store.u_ram_high`` ``clk``
     - ``BUFx12_L``
     - 27.9
     - 15.7
     - 50.0 / 30.9
   * -
     - ``u_activation_store.u_ram_low`` ``clk``
     - ``BUFx12_L``
     - 29.9
     - 17.8
     -
   * - ``wgacc_1g``
     - ``u_activation_store.u_ram_high`` ``clk``
     - ``BUFx12_L``
     - 28.5
     - 16.1
     - 50.0 / 31.7
   * -
     - ``u_activation_store.u_ram_low`` ``clk``
     - ``BUFx12_L``
     - 28.2
     - 15.8
     -
   * - ``wgacc_1g_spare``
     - ``u_activation_store.u_ram_high`` ``clk``
     - ``BUFx12_L``
     - 28.1
     - 15.8
     - 48.6 / 29.6
   * -
     - ``u_activation_store.u_ram_low`` ``clk``
     - ``BUFx12_L``
     - 28.1
     - 15.8
     -
   * - ``wgacc_1g_eco2``
     - ``u_activation_store.u_ram_high`` ``clk``
     - ``BUFx12_L``
     - 28.1
     - 15.8
     - 48.6 / 29.6
   * -
     - ``u_activation_store.u_ram_low`` ``clk``
     - ``BUFx12_L``
     - 28.1
     - 15.8
     -
   * - ``wgacc_2x2``
     - ``u_activation_store.u_ram_high`` ``clk``
     - ``BUFx12_L``
     - 28.8
     - 16.3
     - 48.3 / 30.3
   * -
     - ``u_activation_store.u_ram_low`` ``clk``
     - ``BUFx12_L``
     - 30.9
     - 18.6
     -
   * - ``wgacc_lp``
     - ``u_activation_store.u_ram_high`` ``clk``
     - ``BUFx8_L``
     - 36.8
     - 19.7
     - 50.0 / 28.2
   * -
     - ``u_activation_store.u_ram_low`` ``clk``
     - ``BUFx12_L``
     - 28.9
     - 16.8
     -
   * - ``wgacc_lp_ram256``
     - ``u_activation_store.u_ram`` ``clk``
     - ``BUFx12_L``
     - 28.1
     - 16.0
     - 50.2 / 31.2

The ``wgacc_lp_ram256`` row is from the working build of its run record
(Derivative wgacc_lp_ram256), whose layout the release 1.6 run rebuilt. The
three register files on ``BUFx8`` leaves see 68.2 to 70.3 ps at SS and
36.1 to 38.6 ps at FF, 21 to 24 ps and 9 to 11 ps above the partition's
worst register. The released register files on ``BUFx12`` leaves stand at
most 5.9 ps above theirs, and every store macro, ``u_ram_high`` of
``wgacc_lp`` included, stays below the top's registers. Sign-off holds the
clock pins to 60 ps at TT, and ``wgacc_part_lp`` passed that check. The
register files' Liberty views take clock slews up to 227 ps and charge the
same energy an edge at any slew, so the partition's timing and power
already include the slower edges. A core that times the partition with
other SRAM views must use these slews at the macro pins, not the register
tree's.

Estimates of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~

Everything in Estimates and checks not run holds for the revision. Besides:

- The power and IR figures rest on activity from a simulation without cell
  delays, in which a gate passes exactly the edges of its macro's accesses
  and of the core reset.
- A gate stuck enabled would show in no function, only in power. The gate
  test counts each macro's clock edges against its accesses on the RTL and
  on the final netlists, with zero-delay cell models.
- The clock arrival at the SRAM clock pins now includes a kit gate and a
  leaf buffer, and still rests on the SRAMs' typical-only pin loads.
- The gate test covers neither scan shift nor the gates' test enables. In
  shift every gate passes the clock, as the released SRAM clocks run, and
  the SRAM contents are lost (Scan, section SRAM contents in shift).

Derivative with one 256x256 store macro
---------------------------------------

``wgacc_lp_ram256`` is ``wgacc_lp`` with its activation store on one
``fakeram7_256x256`` instead of two ``fakeram_256x128`` (interface
specification and design plan, sections Derivative with one 256x256 store
macro). It holds four instances of ``wgacc_part_lp``, whose views it takes
as built for release 1.5, and at its ports and registers it behaves as
``wgacc_lp``. Its ports, their names, clocks and budgets, its outline, pins
and pin order, its M8 and M9 grid, the reserved M7 bands and the assumed bump
map are ``wgacc_lp``'s, so it drops into ``wgacc_lp``'s place and the
released top's slot. Sign-off holds its ports, pins, pin order, outline and
M8/M9 grid to the released top's, and ``make views`` holds its LEF to
``wgacc_lp``'s with ``scripts/compare_lef.py``. Everything that differs lies
inside the block.

A die takes one variant. The derivative hands off cells named ``wgacc`` and
``wgacc_part``, as every other level does, so its views must not be mixed
with another level's in one analysis. Its views are in
``build/views/wgacc_lp_ram256``, with files named after the level
(``wgacc_lp_ram256.lef``, ``wgacc_lp_ram256_slow.lib``), and the partition's
are those of ``build/views/wgacc_part_lp``. Its bus plan, with the flat
timing of every hop, is ``doc/bus_plan_ram256.rst``.

The store macro ``u_activation_store.u_ram.u_macro`` is the kit's
``fakeram7_256x256``, 33.25 x 84 um, 256 words of 256 bits, single port,
with the timing, clock energy (1.345 pJ an edge on ``clk``) and leakage of
the 256x128 macro. Like the other SRAMs it comes as a LEF and a typical-only
Liberty view, and the GDS holds it as an empty cell of that name, to be
filled with the real macro. It stands at the north-west corner of the core,
turned MY, with its 523 signal pins on M4 along its east edge facing the
logic strip. One kit gate, ``u_activation_store.u_gate``, and one
``BUFx12_ASAP7_75t_L`` leaf beside the ``clk`` pin clock it, on each access,
while the core is in reset and on every edge in ``shift``. In shift its
contents are lost as at the other levels (section Scan). Simulation uses
the project's own model of the macro, because the kit's Verilog model ORs a
write into the stored word and drives ``rd_out`` unknown on an edge with
``ce_in`` low.

The port budgets count from the mean clock arrival at the top's own
registers, as at every level, and the derivative's tree is its own, so the
core must take the reference pins and arrivals from its hand-off SDCs, not
``wgacc_lp``'s. Its scan chains have the released ports and number, and
their lengths and last flops are the derivative's own (scan trace of its
own checks).

.. list-table:: The derivative beside ``wgacc_lp`` (setup at SS, hold at FF, ps; power at TT on the workload)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``wgacc_lp`` (release 1.5)
     - ``wgacc_lp_ram256``, plan
     - ``wgacc_lp_ram256``, measured
   * - store
     - two ``fakeram_256x128``, 16.72 x 84 um, 5 um apart
     - one ``fakeram7_256x256``, 33.25 x 84 um
     - one, at the north-west corner, MY, with a 1.2 um cell-free strip
       along its pin edge
   * - logic strip of the west end
     - 28.99 um
     - 34.18 um, the west end 67.43 um as before
     - 34.18 um
   * - store macros, Liberty
     - 4.20 mW
     - about 2.16 mW
     - 2.06 mW
   * - block
     - 91.78 mW (goal at most 100)
     - about 89.7 mW (goal at most 90.5)
     - 89.70 mW
   * - static IR drop, top + partition, ``VDD`` / ``VSS``
     - 1.02 + 0.42 = 1.44% / 0.91 + 0.41 = 1.32%
     - at most ``wgacc_lp``'s
     - 1.02 + 0.42 = 1.44% / 0.91 + 0.41 = 1.32%
   * - store clock pin against the top's register mean at SS
     - -46.0 and -44.1
     - about -40
     - -61.1 (-58.2 against the store's own registers)
   * - store clock pin slew, SS / FF, against the top's worst register
     - 36.8 / 19.7 (``BUFx8``) and 28.9 / 16.8 (``BUFx12``), registers
       50.0 / 28.2
     - within the registers' (``BUFx12`` leaf only)
     - 28.1 / 16.0 (``BUFx12``), registers 50.2 / 31.2
   * - hold buffers at the store inputs
     - 113
     - at most 113
     - 66
   * - setup at the top and flat, hold at the top in ``func`` and ``shift``
     - +36.9, +20.0, +15.2 and +15.2
     - 0 or more
     - +28.4, +20.0, +15.6 and +15.6

The ``wgacc_lp`` figures are those of its run record and of the release 1.5
build (section SRAM clock slew), the derivative's those of its run record
(Derivative wgacc_lp_ram256) and of the release 1.6 run. The power and IR figures rest on the
SRAMs' typical-only views, as at every level, and sign-off counts the
256x256 macro at 6 mW of the specification's, the figure of the two
256x128 macros that it replaces.

Block and instances
-------------------

The top's die is 389.124 x 96.12 um. It must be placed in R0 with its origin
on the core's 40 um bump grid, because its power grid and its IR analysis
follow the bump map given under Power. That map is an assumption, and
integration must confirm it. Inside the top the two store macros stand at the
west end, and the four partitions stand in a row east of them, over a 6 um
corridor along the south edge that carries the clock trunk, ``scan_en`` and
the scan returns.

.. list-table:: Hardened blocks and macros (final DEF of each level)
   :header-rows: 1

   * - Instance
     - Master
     - Size (um)
     - Origin (um)
     - Orientation
   * - ``u_part0`` to ``u_part3``
     - ``wgacc_part``
     - 69.768 x 66.96
     - x = 77.760, 157.248, 236.736 and 316.224, y = 7.104
     - R0
   * - ``u_activation_store.u_ram_high.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - (1.080, 11.040)
     - MY (FN in the DEF)
   * - ``u_activation_store.u_ram_low.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - (22.842, 11.040)
     - MY (FN in the DEF)
   * - ``g_bank[0]`` to ``g_bank[3]`` ``.u_macro.u_macro`` in each partition
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - x = 17.118 (bank 0), 31.374 (2), 45.630 (1) and 60.318 (3), y = 1.104,
       in the partition's coordinates
     - R0

The partitions stand at a pitch of 79.488 um with channels of 9.72 um between
them. With four register files in each partition and two store macros at the
top, the block holds 18 SRAM macros. The partition uses M1 to M6 and
obstructs all of them over its outline. The top routes signals on M2 to M7
and supplies on M1 to M9. Over the top the core keeps the reserved M7 bands
(Reserved M7 bands), and M8 and M9 hold the top's supply straps.

The top's LEF obstructs M1 to M6 and M7 outside the reserved bands, and
leaves M8 and M9 open beside its supply pins. The requirements give M8 and
M9 to power, so the core should put only its supply there over the block.

Timing at sign-off
------------------

.. list-table:: Worst slack of the release run (ps, 5% OCV)
   :header-rows: 1

   * - Analysis
     - Setup, SS
     - Hold, FF
   * - partition alone (sign-off)
     - +51.7 (``func``)
     - +14.2
   * - top with the partition's timing models (sign-off)
     - +188.4 (``func``)
     - +15.2 (``func``), +4.0 (``shift``)
   * - both levels flat, extracted (flat timing)
     - +40.2 (``func``)
     - +15.0 (``func``), +3.5 (``shift``)

Hold in ``shift`` at FF is the thinnest margin, on paths from the AHB inputs
into the ``hclk`` registers (``ahb_hwdata[17]`` to ``tile_base[17]`` at the
top), whose minimum input delay is 0 ps. The worst flat setup path lies in
every partition, at the lane adder's alignment register.

Pins of the top
---------------

Positions are pin centres from the top's final DEF, y from the south edge for
the west edge and x from the west edge for the north and south edges. Budgets
are the external delays of the top's constraints in ``func``, in ps.

.. list-table:: Pins of ``wgacc``
   :header-rows: 1

   * - Edge
     - Pins
     - Position (um)
     - Layer
     - Dir
     - Clock
     - Budget (ps)
   * - west
     - ``ingress_data[31:0]``
     - y 2.076 to 5.052
     - M4
     - in
     - clk
     - input 450
   * - west
     - ``ingress_ready``
     - y 5.148
     - M4
     - out
     - clk
     - output 500
   * - west
     - ``ingress_tag[4:0]``, ``ingress_valid``
     - y 5.244 to 5.724
     - M4
     - in
     - clk
     - input 450
   * - west
     - ``egress_data[31:0]``
     - y 5.820 to 8.796
     - M4
     - out
     - clk
     - output 500
   * - west
     - ``egress_ready``
     - y 8.892
     - M4
     - in
     - clk
     - input 450
   * - west
     - ``egress_tag[4:0]``, ``egress_valid``
     - y 8.988 to 9.468
     - M4
     - out
     - clk
     - output 500
   * - west
     - ``clk``
     - y 9.564
     - M4
     - in
     - clk
     - clock
   * - west
     - ``rst_n``
     - y 9.660
     - M4
     - in
     - none in ``func``, clk in ``shift``
     - ``func``: maximum delay 1,111 to the reset synchronizer, no hold.
       ``shift``: input 3,000, hold checked except at the synchronizer's two
       flops
   * - north
     - ``ahb_haddr[11:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - x 41.580 to 43.308
     - M5
     - in
     - hclk
     - input 1,000
   * - north
     - ``ahb_hrdata[31:0]``
     - x 43.404 to 46.380
     - M5
     - out
     - hclk
     - output 1,000
   * - north
     - ``ahb_hready``
     - x 46.476
     - M5
     - in
     - hclk
     - input 1,000
   * - north
     - ``ahb_hreadyout``, ``ahb_hresp``
     - x 46.572 to 46.668
     - M5
     - out
     - hclk
     - output 1,000
   * - north
     - ``ahb_hsel``, ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hwrite``
     - x 46.764 to 50.412
     - M5
     - in
     - hclk
     - input 1,000
   * - north
     - ``hclk``
     - x 50.508
     - M5
     - in
     - hclk
     - clock
   * - north
     - ``hresetn``
     - x 50.604
     - M5
     - in
     - hclk
     - input 1,000
   * - south
     - ``scan_in[8:0]``
     - x 5.100 to 5.868
     - M5
     - in
     - clk (0 to 7), hclk (8)
     - input 333 on clk, 667 on hclk
   * - south
     - ``scan_out[8:0]``
     - x 5.964 to 6.732
     - M5
     - out
     - clk (0 to 7), hclk (8)
     - output 333 on clk, 667 on hclk
   * - south
     - ``scan_en``, ``test_mode``
     - x 6.828, 6.924
     - M5
     - in
     - none
     - held at 0 in ``func`` and at 1 in ``shift``, not timed
   * - all
     - every other signal port in ``shift``
     -
     -
     -
     - the clock of its side at 10 ns
     - input and output 3,000
   * - supply
     - ``VDD``
     - 48 straps at x = 8 + 8k (8 to 384), y 1.071 to 95.049
     - M9
     -
     -
     -
   * - supply
     - ``VSS``
     - 49 straps at x = 4 + 8k (4 to 388), y 1.071 to 95.049
     - M9
     -
     -
     -
   * - supply
     - ``VDD``
     - 9 straps at y = 8.08 + 10k, x 1.08 to 388.044
     - M8
     -
     -
     -
   * - supply
     - ``VSS``
     - 10 straps at y = 3.08 + 10k, x 1.08 to 389.0
     - M8
     -
     -
     -

The block reads none of ``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hburst[2:0]``, ``ahb_hprot[3:0]`` and ``ahb_hwdata[31:24]`` (18 inputs
without a load). Its registers are words of at most 24 bits, and byte lanes,
SEQ against NONSEQ, bursts and protection do not change a transfer.
Every external delay has a minimum of 0 ps for hold. The constraints drive
every input with a ``BUFx2_ASAP7_75t_R`` and load every output with 4 fF
(6 fF on the AHB ports, and on every output in ``shift``). The core's real
drivers and loads are an assumption that integration must confirm. The
delays count from the mean arrival of the port's clock at the top's own
registers, which the constraints name as a register clock pin, and not from
the ``clk`` or ``hclk`` pin. The core must therefore add the top's insertion
delay (Clocks) when it budgets its side of a link. The core's wavelet router
both drives and samples the links, so each returning ``ready`` carries the
budget of the data that travels in its direction.

Pins of the partition
---------------------

Every east pin stands at the height of its west partner (``bus_out_X[i]`` of
``bus_in_X[i]``, ``drain_in_`` of ``drain_out_`` and ``scan_out[i]`` of
``scan_in[i]``), so the top's wires run straight across the channels. The
pins take every second track of M4 and of M6, and the LEF gives the layer of
each bit. A few M6 pins lie at the height of a ``VSS`` strap, which starts
1.08 um inside the edge. The partition has no
reset pin, because its reset comes as ``bus_in_reset``.

.. list-table:: Pins of ``wgacc_part`` (final DEF of the partition)
   :header-rows: 1

   * - Edge
     - Pins, from the south
     - Position (um)
     - Layer
     - Dir
     - Clock
     - Budget
   * - west
     - ``bus_in_reset``, ``bus_in_acc_valid``, ``bus_in_acc_bank``,
       ``bus_in_acc_row[6:0]``, ``bus_in_delta[15:0]``
     - y 41.004 to 42.384
     - M4, M6
     - in
     - clk
     - bus input
   * - west
     - ``bus_in_act[255:0]``
     - y 42.444 to 57.516
     - M4, M6
     - in
     - clk
     - bus input
   * - west
     - ``bus_in_drain_valid``, ``bus_in_drain_bank``,
       ``bus_in_drain_row[6:0]``, ``bus_in_drain_select[3:0]``
     - y 57.612 to 58.256
     - M4, M6
     - in
     - clk
     - bus input
   * - west
     - ``drain_out_data[31:0]``, ``drain_out_valid``
     - y 58.284 to 60.048
     - M4, M6
     - out
     - clk
     - bus output
   * - west
     - ``scan_in[7:0]``
     - y 60.108 to 60.492
     - M4, M6
     - in
     - clk
     - scan
   * - east
     - ``bus_out_reset``, ``bus_out_acc_valid``, ``bus_out_acc_bank``,
       ``bus_out_acc_row[6:0]``, ``bus_out_delta[15:0]``
     - y 41.004 to 42.384
     - M4, M6
     - out
     - clk
     - bus output
   * - east
     - ``bus_out_act[191:0]``
     - y 42.444 to 53.648
     - M4, M6
     - out
     - clk
     - bus output
   * - east
     - ``bus_out_drain_valid``, ``bus_out_drain_bank``,
       ``bus_out_drain_row[6:0]``, ``bus_out_drain_select[3:0]``
     - y 57.612 to 58.256
     - M4, M6
     - out
     - clk
     - bus output
   * - east
     - ``drain_in_data[31:0]``, ``drain_in_valid``
     - y 58.284 to 60.048
     - M4, M6
     - in
     - clk
     - bus input
   * - east
     - ``scan_out[7:0]``
     - y 60.108 to 60.492
     - M4, M6
     - out
     - clk
     - scan
   * - south
     - ``clk``
     - x 9.084
     - M5
     - in
     - clk
     - clock
   * - south
     - ``scan_en``
     - x 11.052
     - M5
     - in
     - none
     - held at 0 in ``func`` and at 1 in ``shift``, not timed
   * - supply
     - ``VDD``
     - 12 straps at y = 1.977 + 5.4k (to 61.377), x 1.08 to 68.688
     - M6
     -
     -
     -
   * - supply
     - ``VSS``
     - 12 straps at y = 1.593 + 5.4k (to 60.993), x 1.08 to 68.688
     - M6
     -
     -
     -

The top ties ``bus_in_act[255:192]`` of ``u_part1`` to ``u_part3`` and the
drain chain input of ``u_part3`` to zero in the channels, and leaves the bus outputs
of ``u_part3`` open.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every bus and chain port of a partition faces a register of its neighbour
across one channel, and the top keeps the same shares on its side of
``u_part0`` (the bus launch register and the top's drain register). One set
of budgets therefore holds in all four positions, and the netlist is the same
in each. The table splits the period of one crossing between the sender,
the channel and the receiver. The channel's share pays for the wire, the clock
skew between the two neighbours and the setup uncertainty.

.. list-table:: Budget of one crossing between neighbours, ``clk`` at 1,111 ps
   :header-rows: 1

   * - Share
     - Percent
     - ps
     - Ports
     - External delay in the partition's constraints (ps, max and min)
   * - bus output, from the clock to the sender's output pin
     - 40
     - 444
     - ``bus_out_*``, ``drain_out_*``
     - output 632 and 0
   * - channel wire and skew between neighbours (132 ps), setup uncertainty
       (35 ps)
     - 15
     - 167
     -
     -
   * - bus input, from the input pin to the receiving register, setup
       included
     - 45
     - 500
     - ``bus_in_*``, ``drain_in_*``
     - input 576 and 0
   * - period
     - 100
     - 1,111
     -
     -

In ``shift`` (10 ns) every port of a partition, bus ports included, has
input and output delays of 3,000 ps (30%) and 0 ps. In ``func`` the scan
ports have 333 ps, since ``scan_en`` is low there.

Each partition's constraints give a port the neighbour's share as its
external delay, less the setup uncertainty, because the partition's own
analysis charges the uncertainty again. The delays count from the mean clock
arrival at the partition's registers, so the partition's insertion delay is
not part of the budget. Hold across a channel depends on the real skew, so it
is checked in the flat timing of both levels.

The flat timing checks every crossing with the routed channel wires, which
carry no repeater between partitions, and the real clock arrivals. The mean
register arrival steps by 39.4 ps at most from one group of registers to its
eastern neighbour at SS (Clocks). The worst crossing keeps 407.7 ps of setup
slack at SS (westward, ``u_part2`` to ``u_part1``) and 42.9 ps of hold slack
at FF (bus launch to ``u_part0``). The Bus plan of the top level gives the
figures of every segment.

Clocks
------

``clk`` enters on the west edge of the top and runs through a head buffer
east along the south corridor as a trunk, with a repeater and a
``BUFx12_ASAP7_75t_L`` tap under the ``clk`` pin of each partition. The
top's own register tree hangs on the head buffer's net, and each partition
builds its own tree from its pin on the south edge. ``hclk`` enters on the
north edge and has a small tree of its own. The two clocks are asynchronous,
and every crossing between them lies inside the top. The constraints give
``clk`` an uncertainty of 35 ps for setup and 8 ps for hold, ``hclk`` 70 ps
and 8 ps, and every level 5% of on-chip variation.

Latencies are the mean arrival of the rising edge at the register clock pins,
in ps from the named pin. The SS and FF figures of the flat view come from
the flat clock report, the TT figures and the rows marked sign-off from the
sign-off reports.

.. list-table:: Clock insertion and skew (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - partition alone, ``clk`` pin to its registers, driven by a
       ``BUFx2_ASAP7_75t_R`` (sign-off)
     - 173.7
     - 123.5
     - 95.2
   * - partition alone, port registers off the mean, at most (sign-off)
     - 18.1
     - 13.5
     - 10.8
   * - partition in the top, ``clk`` pin to its registers, driven by the tap
     - 144.7
     -
     - 84.7
   * - partition in the top, spread of its registers
     - 22.7
     -
     - 16.1
   * - partition, register file clock pins after the register mean
     - +36.5 to +41.4
     -
     - +20.3 to +24.7
   * - top ``clk`` pin to the top's own registers (sign-off)
     - 209.6
     - 154.2
     - 122.9
   * - top's own registers, spread
     - 20.1 (199.6 to 219.7)
     -
     - 14.4 (115.3 to 129.7)
   * - top, ``clk`` port registers off the mean, at most (sign-off)
     - 9.9
     - 7.9
     - 7.0
   * - top ``clk`` pin to the ``clk`` pins of ``u_part0`` to ``u_part3``
     - 104.4, 140.8, 177.3, 205.4
     -
     - 60.7, 83.8, 107.0, 126.2
   * - top ``clk`` pin to the registers of ``u_part0`` to ``u_part3``
     - 249.1, 285.5, 322.0, 350.3
     -
     - 145.4, 168.5, 191.7, 211.1
   * - step of the register mean, top to ``u_part0`` and then to each
       eastern neighbour
     - +39.4, +36.4, +36.5, +28.3
     -
     - +22.8, +23.1, +23.2, +19.3
   * - top ``clk`` pin to the store macro clock pins
     - 213.0, 213.4
     -
     - 126.7, 126.8
   * - top ``hclk`` pin to its registers (sign-off)
     - 77.7
     - 56.6
     - 44.8
   * - ``hclk`` registers, spread
     - 2.1
     -
     - 2.5

The partition's insertion delay depends on what drives its pin. Signed off
alone with a ``BUFx2_ASAP7_75t_R`` on ``clk`` it is about 29 ps longer at SS
than behind the top's tap. The steps between neighbours are the skew that the
channel's share of a crossing must absorb together with the wire (Partition
port budgets). The clock slew at the register pins is at most 32.2 ps in the
partition and 33.2 ps at the top, at TT.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Reaches
   * - ``rst_n``, core, active low
     - asserted asynchronously (any pulse resets the core), released through
       the top's reset synchronizer on ``clk``
     - the core's flops, from the fourth ``clk`` edge after ``rst_n`` falls
       (the internal core reset rises at the third) until at least 16 cycles
       after it rises, and then the bank clear, for
       which the core waits 136 cycles
   * - ``bus_in_reset``, in each partition
     - the internal core reset on the eastward bus
     - the partition's flops, one cycle later at every station
   * - ``hresetn``, fabric, active low
     - asserted at any time, released synchronously to ``hclk`` within its
       1,000 ps input budget, as AHB-Lite defines it
     - the AHB slave's registers and flags as their synchronous reset, with no
       synchronizer. The command slot, the channel reload state and the
       synchronizers have no reset. The slot's operands are loaded on a
       condition without ``hresetn`` and only its request sees it, so an
       assertion at any phase loads the slot whole or not at all.

The links close with the core reset at every level.
``ingress_ready`` and ``egress_valid`` come from flops and change only on
rising ``clk`` edges. They fall one edge before the internal reset begins, at
the second edge after ``rst_n`` falls or the third when the release
synchronizer takes the fall late, so a word can still pass at the edges before
that, into units that are not yet in reset (interface specification, section
Resets of one domain alone). No minimum ``rst_n`` pulse is needed, though the
core must meet the reset synchronizer's recovery and removal times.

No order between the two resets is required, and either can be asserted
alone. After a core reset, though, the wavelet links open only once the
``hclk`` side has reloaded the core's channel numbers, and that reload waits
for ``hresetn`` to be high.
So ``ingress_ready`` stays low after ``rst_n`` rises until both clocks run and
``hresetn`` is released. The block testbench and the four-state reset check
power up with both resets low and both clocks running, and release
``hresetn`` before ``rst_n``. With ``test_mode`` high, ``rst_n`` takes the
place of the reset synchronizer's two asynchronous flops. The core reset
still passes the two-flop release synchronizer and the stretch counter, so it
needs the clock running and reaches the flops at the fourth ``clk`` edge.

A reset of one domain alone leaves the other domain running, as the interface
specification describes in its section Resets of one domain alone. The
table gives what integration sees of it.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Core (``clk``)
     - Fabric (``hclk``)
   * - ``rst_n`` alone
     - ``ingress_ready`` and ``egress_valid`` fall at the second ``clk``
       edge after ``rst_n`` falls (the third when the release synchronizer
       takes the fall late), one edge before the internal reset begins.
       Tiles,
       queued deltas and the egress buffer are dropped, and the activations in
       the store are kept. The links open again after the stretch, the bank
       clear and the channel reload.
     - Stays up. ``STATUS.core_in_reset`` is 1, command writes and
       ``CORE_STATUS`` reads get an ERROR response, and the other registers
       stay readable and writable.
   * - ``hresetn`` alone
     - Carries on with its tiles and its own channel numbers.
     - ``CHANNELS``, ``TILE_SIZE``, ``TILE_BASE`` and the ``STATUS`` error
       bits return to their reset values, and a command already in the slot
       is still delivered. ``CHANNELS`` then reads its reset value while the
       core keeps the old numbers, so software that relies on the register
       should write it again.

Scan
----

Every flop except the two of the reset synchronizer is a scan flop, 1,537 in
each partition and 8,575 at the top with the partitions (8,597 with ECO 1). A partition has 8
chains, ``scan_in`` west and ``scan_out`` east. At the top, chain ``i`` (0 to
7) enters at ``scan_in[i]``, runs through chain ``i`` of ``u_part0`` to
``u_part3``, returns west along the corridor and passes the top's own ``clk``
flops to ``scan_out[i]``. Chain 8 holds the 153 ``hclk`` flops (157 with ECO 1). ASAP7 scan
flops have only a QN output, so every flop inverts, and the table gives the
polarity that the scan trace of the final netlists found at ``scan_out``.

.. list-table:: Scan chains (scan trace of the final netlists)
   :header-rows: 1

   * - Chain
     - Clock
     - Top, shift cycles
     - Top, inverted
     - Top, last flop
     - Partition, shift cycles
     - Partition, inverted
     - Partition, last flop
   * - 0
     - clk
     - 1,057
     - yes
     - ``u_egress_register.egress_valid``
     - 193
     - yes
     - ``g_lane[2].u_lane.forward_result``
   * - 1
     - clk
     - 1,053
     - yes
     - ``u_core_control.ingress_open``
     - 192
     - no
     - ``g_lane[2].u_lane.forward_history``
   * - 2
     - clk
     - 1,052
     - no
     - ``u_egress_buffer.arrival_valid``
     - 192
     - no
     - ``g_lane[3].u_lane.forward_history``
   * - 3
     - clk
     - 1,052 (1,070 with ECO 1)
     - no
     - ``u_core_control.configured``
     - 192
     - no
     - ``u_drain.pending[0]``
   * - 4
     - clk
     - 1,052
     - no
     - ``u_ingress.classify_valid``
     - 192
     - no
     - ``g_lane[3].u_lane.forward_result``
   * - 5
     - clk
     - 1,052
     - no
     - ``u_core_control.tile_open``
     - 192
     - no
     - ``u_control.drain_word_valid``
   * - 6
     - clk
     - 1,052
     - no
     - ``u_sequencer.issue_valid``
     - 192
     - no
     - ``u_station.station_drain_valid``
   * - 7
     - clk
     - 1,052
     - no
     - ``u_sequencer.read_valid``
     - 192
     - no
     - ``u_control.update_valid[1]``
   * - 8
     - hclk
     - 153 (157 with ECO 1)
     - yes
     - ``u_control.u_ahb_slave.status_data[4]``
     -
     -
     -

Every chain ends on a flop with a reset, so ``scan_out`` is known in
functional operation, ``scan_out[7:0]`` from the fourth ``clk`` edge after
``rst_n`` falls and ``scan_out[8]`` from the first ``hclk`` edge with
``hresetn`` low.

To shift, ``scan_en`` and ``test_mode`` are held high and both clocks run at
10 ns. ``scan_en`` selects the scan input of every flop and enables every
clock gate, and ``test_mode`` bypasses the reset synchronizer. Both pins are
held by case analysis in each mode, so neither is timed. Their trees were
repaired for slew on the routed wires (0.32 ns at most), and the tester must
let them settle before the next clock edge. The chains never mix the clocks,
and the scan flush drives both from one 10 ns clock. The scan flush passed
on the final netlists of both levels and of the ECO's top, with an 80-bit
pattern through every chain. Only ``shift`` is constrained for test. Capture, with ``scan_en`` low
and ``test_mode`` high, has no mode of its own, and no test patterns were
generated.

SRAM contents in shift
~~~~~~~~~~~~~~~~~~~~~~

In shift every SRAM is clocked on each edge. Release 1.0's RTL, and every
level built from it without the low-power patch, clocks the register files
and the store macros straight from the ``clk`` tree. In the low-power
revision each SRAM's gate takes ``scan_en`` as its test enable, so it passes
every edge while ``scan_en`` is high. The macros' enables come from scan
flops, which hold shifted data. A macro therefore writes on each shift edge
at which the flops behind its write enable happen to hold a write, at an
address and with data that are shifted data too. At every level the
contents of every SRAM are lost after a shift. A capture edge, with
``scan_en`` low, can write as well.

.. list-table:: Scan flops that drive the SRAM enables (RTL names)
   :header-rows: 1
   :widths: 22 42 36

   * - SRAM pin
     - Enable from
     - Address and data from
   * - ``wen_in`` of each register file ``g_bank[m]``, in every partition
     - ``u_control.update_valid[5]`` with bit 7 of
       ``u_control.stage_address[5]`` (an update's write-back),
       ``u_control.drain_word_valid`` with ``u_control.drain_word_bank``
       (the drain's clear), ``u_control.clear_active`` while
       ``u_station.station_reset`` is low (the bank clear)
     - ``u_control.stage_address[5]``, ``drain_word_row`` or
       ``clear_row``, and the lanes' result registers or zero
   * - ``we_in`` of the store macros
     - ``u_activation_loader.line_write``
     - ``u_activation_loader.load_pointer`` and the loader's line
       registers ``g_slot[0]`` to ``g_slot[7]``
   * - ``ce_in`` of the store macros
     - ``u_activation_loader.line_write`` or ``u_sequencer.issue_valid``
     - as above, or ``u_sequencer.issue_group`` for a read

These flops are the only start points of the enables in the release 1.5
build's final netlists of ``wgacc_part``, ``wgacc``, ``wgacc_eco1``,
``wgacc_part_lp`` and ``wgacc_lp``. In a netlist simulation of that build, one
load of random bits through the chains changed 232 or 233 of the 256 words of
each store macro and 123 to 128 of the 128 rows of each register file, and a
load with 0 on every ``scan_in`` still changed 224 or 225 words and 45 to 124
rows (run record Release 1.5).

After a scan test, a test program must therefore:

- hold ``scan_en`` and ``test_mode`` low and reset both domains, because
  every flop holds test data. ``CHANNELS``, ``TILE_SIZE`` and ``TILE_BASE``
  are then at their reset values and must be written again.
- let the core reset's bank clear run. It writes zero into every row of
  every register file before ``ingress_ready`` rises, so the tile banks need
  nothing more.
- reload every activation line that a tile will read, with ``LOAD_POINTER``
  and activation wavelets, before the tile's first delta. A core reset keeps
  the store as it is, and after a shift that is shifted data.

Reserved M7 bands
-----------------

The core keeps one third of the M7 tracks over the block for its own wiring.
The top reserves ten bands of 13.248 um (207 M7 tracks each) at a pitch of
39.744 um over the full height of the die (y = 0 to 96.12 um), and no wire of
the block, supply included, uses them. Together they take 132.48 um of the
389.124 um width, 34%. The pitch is half that of the partitions, so every
partition has the same two bands at the same place in its own coordinates,
13.248 um either side of its middle. That leaves a window of 26.496 um over
the middle of each partition and one over each channel, where the top's M7
supply straps stand.

.. list-table:: Reserved M7 bands (blockages of the top's final DEF, um)
   :header-rows: 1

   * - Band
     - x from
     - x to
     - Over
     - In the partition's coordinates
   * - 1
     - 6.660
     - 19.908
     - west end
     -
   * - 2
     - 46.404
     - 59.652
     - west end
     -
   * - 3
     - 86.148
     - 99.396
     - ``u_part0``
     - 8.388 to 21.636
   * - 4
     - 125.892
     - 139.140
     - ``u_part0``
     - 48.132 to 61.380
   * - 5
     - 165.636
     - 178.884
     - ``u_part1``
     - 8.388 to 21.636
   * - 6
     - 205.380
     - 218.628
     - ``u_part1``
     - 48.132 to 61.380
   * - 7
     - 245.124
     - 258.372
     - ``u_part2``
     - 8.388 to 21.636
   * - 8
     - 284.868
     - 298.116
     - ``u_part2``
     - 48.132 to 61.380
   * - 9
     - 324.612
     - 337.860
     - ``u_part3``
     - 8.388 to 21.636
   * - 10
     - 364.356
     - 377.604
     - ``u_part3``
     - 48.132 to 61.380

The partition itself has no M7.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.7 V at the typical
corner, and every drop below is a share of 0.7 V. The partition brings its
supply pins out on M6 and the top on M8 and M9.

.. list-table:: Supply straps (final DEF of each level, um)
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - 0.018 rails along every row
     - the same, for the top's own cells
   * - M5
     - 0.12 straps every 5.4, ``VDD`` at x = 1.572 + 5.4k, ``VSS`` at
       x = 1.38 + 5.4k, which also reach the M4 supply pins of the register
       files
     - the same pitch outside the partitions, and onto the M4 supply pins of
       the store macros
   * - M6
     - 0.288 straps every 5.4, ``VDD`` at y = 1.977 + 5.4k and ``VSS`` at
       y = 1.593 + 5.4k, 12 of each over the full core width, the supply pins
     - the same pitch outside the partitions
   * - M7
     -
     - 0.544 straps in pairs, ``VSS`` at x = 20.508 + 11.832j + 39.744k
       (j = 0 to 2) and ``VDD`` 1.088 east of each, so three pairs in every
       window between the bands (27 pairs). One more pair stands west of
       band 1 (``VSS`` at x = 4.428, ``VDD`` at 5.516) and two east of band
       10, the last with ``VDD`` (386.768) west of ``VSS`` (387.408) and
       ending at y = 77.7 um, 30 straps a net in all. They land on the
       partitions' M6 pins.
   * - M8
     -
     - 2.0 straps, ``VDD`` at y = 8.08 + 10k (9 straps) and ``VSS`` at
       y = 3.08 + 10k (10 straps), supply pins
   * - M9
     -
     - 2.0 straps over the full height, ``VDD`` at x = 8 + 8k (48 straps) and
       ``VSS`` at x = 4 + 8k (49 straps), the supply pins

.. figure:: images/wgacc_grid.png
   :width: 700

   The top's M7 supply straps (pink) in the windows between the reserved
   bands (dark), over the store macros and the partitions, from the release
   run's final DEF (``make pictures``). M8 and M9 are left out.

The requirements give no bump map, so the top's IR analysis assumes one, and
integration must confirm it. The core's bumps stand on a 40 um map with one
of each net in every 40 um square, ``VDD`` at x = 12 + 40k um and ``VSS``
20 um east of each, in rows at y = 8, 48 and 88 um of the block. Each bump is
a 16 um pad that covers the two M9 straps of its net 4 um either side of its
centre, and the analysis feeds each of those straps at four points along the
pad, 2 um and 6 um either side of the row. Over the die that makes 30
``VDD`` pads with 240 source points, and 27 ``VSS`` pads plus three at
x = 392 um that overhang the east edge and reach only the strap at x = 388 um,
with 228 points. In the top's analysis every partition draws its current at
the middle of each of its supply pins. The partition's own analysis feeds
each net over all 12 of its M6 pin shapes as ideal supplies.

The specification allows a static drop of 3% a rail. The top's limits hold
2% (from the sources to the partitions' pins and to the top's own cells) and
the partition's limits hold 1% (inside the partition).

.. list-table:: Static IR drop on the workload at TT (sign-off, *estimate*)
   :header-rows: 1

   * - Rail
     - Partition, limit 1%
     - Top, limit 2%
     - Sum, limit 3%
   * - ``VDD``
     - 0.65% (4.53 mV), at ``g_bank[1]`` (49.81, 18.048)
     - 1.59% (11.15 mV), at ``u_part2`` (271.62, 38.781)
     - 2.24%
   * - ``VSS``
     - 0.71% (4.96 mV), at a cell at (41.742, 35.1)
     - 1.41% (9.90 mV), at ``u_part0`` (112.644, 38.397)
     - 2.12%

Power comes from the workload test (``test=workload``) in ``func`` at TT,
with activity from a simulation without cell delays, so glitch power is left
out. The sign-off counts every macro with its Liberty power on that activity
and adds the specification's figure for it, 1.5 mW for each register file
and 3.0 mW for each store macro. Each partition copy counts at the top with
the power of its own run.

.. list-table:: Power on the workload at TT (sign-off, mW, *estimate*)
   :header-rows: 1

   * - Part
     - Partition, one copy
     - Top
   * - ``fakeregfile_128x64``, Liberty
     - 4 x 5.0 (4.99 to 5.00), 19.98
     -
   * - ``fakeregfile_128x64``, the specification's figure
     - 4 x 1.5, 6.0
     -
   * - ``fakeram_256x128``, Liberty
     -
     - 2.61 and 2.62, 5.23
   * - ``fakeram_256x128``, the specification's figure
     -
     - 2 x 3.0, 6.0
   * - the level's own cells, clock trees included
     - 4.79
     - 2.58
   * - partitions
     -
     - 4 x 30.77, 123.08
   * - total
     - 30.77
     - 136.89

At 0.7 V the block draws about 196 mA, of which about 44 mA go into each
partition.

Estimates and checks not run
----------------------------

The kit's SRAMs, ``fakeram_256x128`` and ``fakeregfile_128x64``, come as
abstracts only. They have a LEF and a Liberty view for typical conditions,
which the timing uses unchanged at SS and FF, and no layout. The register
file's simulation model is the project's own, written to its LEF pins, and
so is the store macro's. The following figures therefore are estimates:

- Every power figure and both IR drops (Power).
- Every timing path that starts or ends at an SRAM pin. The constraints
  derate the SRAMs' own delays by 10% both ways for them, twice the margin of
  the cells.
- The clock arrival at the SRAM clock pins, and the load that these pins put
  on the trees (Clocks).
- The partition's timing models, which contain its register file paths.
- The DRC and LVS results around the SRAMs, which take them as black boxes
  with their LEF pins. Both GDS files hold them as empty cells under their
  own names, to be filled with the real macros.

These checks did not run in full, for reasons other than the SRAMs:

- DRC ran on a sample of windows, 36 of 49 in the partition and 78 of 390 at
  the top, and markers of rules that the kit's own cells break too (15,690
  and 52,611) were not judged.
- The kit has no LVS deck. Metal and vias were traced to the cells' pins, and
  no devices were extracted. At the top the partitions were traced to their
  pins only.
- The kit has no antenna rules, so no antenna check ran.
- The kit has one RC corner, so the parasitics of SS, TT and FF are the same.
- No test patterns were generated, and capture is not timed (Scan).
- Equivalence was proved with ``scan_en`` at 0 (and ``test_mode`` at 0 at the
  top), and ``scan_out`` was not compared. In the partition, 23 of 5,459
  compare points rest on 20,000 random cycles instead of a proof.
- Clock-domain crossings were checked for structure only and in ``func``
  only, and the ``rst_n`` crossing is listed with its reason, not proved.
- Nets with a non-default rule (the clock roots) were held to the LEF's
  spacing, not to the rule's.

Hand-off views
--------------

``make views`` writes the hand-off views of each level from its final routed
database, into ``build/views/wgacc_part/`` and ``build/views/wgacc/``. The
figures in these notes come from the release run's sign-off databases and
reports, not from these files.

.. list-table:: Views of each level (``LEVEL`` is ``wgacc_part`` or ``wgacc``)
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the merged final GDS. The top's holds the partition as a cell whose
       pin shapes are also drawn as metal, so that the top's wires meet them
       (``scripts/merge_gds.py``). Use that cell, or repeat the step, rather
       than the partition's own GDS.
   * - ``LEVEL.lef``
     - the abstract with every pin on its layer and edge, and obstructions
       over M1 to M6 for the partition and over M1 to M7 for the top. The
       top's LEF leaves the reserved M7 bands open and gives its M8 and M9
       supply straps as pins.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models of ``func``, each written in a session with one corner
       loaded, from constraints with no driving cell on the clock port
   * - ``LEVEL.v``
     - the final netlist without physical-only cells
   * - ``LEVEL_physical.v``
     - the final netlist with fill and tap cells and supply connections
   * - ``LEVEL.spef``
     - parasitics extracted with the kit's rules. The kit has one RC corner,
       and the sign-off extracts its SS, TT and FF corners from the same
       rules.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - self-contained constraints of each mode, with every number resolved,
       the clock reference pin named and nothing sourced

``build/views/manifest.csv`` lists every view with its level, view, corner or
mode, the routed database it was written from (with a checksum), the commit,
its size and its checksum.

Three checks of the project's own run with ``make views`` and ``make
analysis``:

- Each LEF is held against its GDS (``scripts/check_abstract.py``): the same
  outline, every LEF port rectangle covered by a GDS pin shape of the same
  net and layer, every GDS pin shape inside a LEF pin, and a label on each.
- Each SDC is read back in a session of its own, which must report the same
  50 worst paths of every path group at SS and FF as the project's
  constraints.
- The top is timed with the partition's Liberty models against flat timing
  of both netlists with their SPEF, on every path group that crosses a
  partition's boundary, in ``func`` and ``shift``, setup and hold, at SS and
  FF. A model that is optimistic by more than 5 ps fails. In the release run
  the largest difference was +0.8 ps over 52 groups.

The port budgets in the SDCs count from a reference pin, a register whose
clock arrives at the mean of the level's own registers. Read in a flat
analysis of both levels, the top's budgets must keep the top's reference pin.
A mean over the partitions' registers as well lies 67 ps later at SS in the
release run (276.9 against 209.8 ps), and moves every port path of the top
by that much. The hand-off SDCs pick the reference pin with SS and FF loaded
together, so its mean can differ from the one that the sign-off takes at one
corner, by 1.6 ps at most in the release run (``hclk``: 79.2 against 77.7 ps).
