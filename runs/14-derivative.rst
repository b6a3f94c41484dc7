Derivative wgacc_2x2: the 900 MHz top in a 3:2 outline
=======================================================

``wgacc_2x2`` is a new top level around the released partition, in two rows
of two (Design plan of the weight-gradient accumulator, section Derivative in
a 3:2 outline). Its sources are release 1.0's RTL with ``eco/rtl.patch``,
``eco/bench.patch`` and ``eco2/rtl.patch``, copied by ``make
derivative-sources`` to ``build/wgacc_2x2/src``, whose ``build/wgacc`` is the
derivative's folder and ``build/wgacc_part`` the released partition's. The
partition is the released one: its netlist, GDS, LEF and timing views were
read, never laid out again. The layout scripts and settings are in
``flow/wgacc_2x2/`` and ``mk/derivative.mk``; no shared stage script changed.

Every figure here is from the working build at 8 threads, layout of commit
``662b923`` (the GDS merged again at ``8d4ce59``, below), sign-off with
``signoff run signoff/wgacc_2x2.toml -j 8 --record`` and the own checks with
``make own-checks-2x2`` at ``e704153``, unless it names the release run.

Outline
-------

The floorplan script derives the outline from the partition's size and the
top's own cells and prints it::

    outline: own cells 1243.3 um2, west end 58.44 um (logic strip 20.00), core 225.34 x 149.58 um,
      die 227.50 x 151.74 um, 34521 um2, aspect 1.499
    u_part0 at (69.120, 7.104) R0
    u_part1 at (148.608, 7.104) R0
    u_part3 at (69.120, 82.176) MY
    u_part2 at (148.608, 82.176) MY

The height is the 6 um corridor, two partitions, the 8 um middle channel and
the halo on the partition's 0.192 um y grid. The width is the west end (two
store macros, their 5 um channel and the 20 um least logic strip), two
columns on the 1.728 um x grid with channels of 9.60 and 9.72 um, and the
8 um east margin for the turn of the bus. The derivation is in the plan. The
sign-off's goals passed: aspect 1.499 (1.35 to 1.65) and 34,521 um2 (at most
37,400).

First placement and global route
--------------------------------

The first placement (``placed.def``, the picture below, ``make
pictures-2x2``) put the bus launch beside ``u_part0``'s west pins, the AHB
logic and crossings at the north of the west end, and the ingress, queue and
egress logic near the wavelet pins below the store macros. Placed timing with
ideal clocks had +218.2 ps of setup (``egress_ready`` into the egress buffer's
count) and +42.6 ps of hold, and ``check_setup`` was clean.

.. image:: ../doc/images/wgacc_2x2_placed.png
   :width: 600

At global route, with the trunk built, ``make hop-report-2x2``
(``scripts/hop_report.tcl``) reports every hop of the bus and the drain
chain. It reads ``global_route.odb`` with the released partition's timing
models at both corners, estimates the parasitics from the global routes as
the stage does, and writes ``reports/hops.txt``. The clocks are the arrivals
at the launching and the capturing clock pin, a partition's ``clk`` or a top
register's ``CLK``, as the timer takes them for the check (late launch and
early capture at SS, early launch and late capture at FF, with the derates and
without pessimism removal). Skew is the capture less the launch and is given
between partitions only, because a timing model's clock arcs hold the
partition's own tree. The target ran on the working build's database::

                                       launch  capture     skew    setup     launch  capture     skew     hold    data bits  data bits
    hop                                  slow     slow     slow     slow       fast     fast     fast     fast        setup       hold
    u_part1 -> u_part2 (U-turn)         158.7    239.9    +81.2   +452.2       83.7    166.4    +82.7    +63.1       +628.8      +63.1
    drain u_part2 -> u_part1 (U-turn)    271.5    139.7   -131.8   +237.7      147.4     94.6    -52.8   +216.4       +343.4     +216.4
    ...
    reported 8 hops: worst setup +237.7 at slow on drain u_part2 -> u_part1 (U-turn), worst hold +56.9 at fast on bus launch -> u_part0

.. list-table:: Hops at global route, ``make hop-report-2x2`` (ps)
   :header-rows: 1

   * - Hop
     - Launch clock at its pin, SS
     - Capture clock at its pin, SS
     - Skew, SS
     - Setup, SS
     - Skew, FF
     - Hold, FF
   * - bus launch to ``u_part0``
     - 255.7 (top register)
     - 103.3
     -
     - +591.4
     -
     - +56.9
   * - ``u_part0`` to ``u_part1``
     - 117.7
     - 139.7
     - +22.0
     - +489.7
     - +34.2
     - +65.6
   * - ``u_part1`` to ``u_part2``, the U-turn
     - 158.7
     - 239.9
     - +81.2
     - +452.2
     - +82.7
     - +63.1
   * - ``u_part2`` to ``u_part3``
     - 271.5
     - 273.6
     - +2.1
     - +485.8
     - +46.3
     - +64.5
   * - drain, ``u_part3`` to ``u_part2``
     - 309.7
     - 239.9
     - -69.8
     - +403.3
     - -5.1
     - +138.2
   * - drain, ``u_part2`` to ``u_part1``, the U-turn
     - 271.5
     - 139.7
     - -131.8
     - +237.7
     - -52.8
     - +216.4
   * - drain, ``u_part1`` to ``u_part0``
     - 158.7
     - 103.3
     - -55.4
     - +401.5
     - -15.2
     - +137.7
   * - drain, ``u_part0`` to the drain register
     - 117.7
     - 217.0 (top register)
     -
     - +665.9
     -
     - +67.5

The first version of this record gave five of these hops from a probe script
that was not committed. Its clock arrivals are the ones above, but its setup
figures and the launch hop's hold were those of the data bits alone
(``bus_in_act`` of the bus, ``drain_in_data`` of the drain chain), which the
report gives in columns of their own and which are the probe's figures to the
last digit. On these five hops the worst setup over all bits is on the valid
bits, into ``bus_in_acc_valid`` and ``drain_in_valid`` (the report's worst
paths), with 87 to 183 ps less slack than the data bits.

.. list-table:: Setup at SS and hold at FF, the probe against ``make hop-report-2x2`` (ps)
   :header-rows: 1

   * - Hop
     - Setup, probe
     - Setup, data bits
     - Setup, all bits
     - Hold, probe
     - Hold, all bits
   * - bus launch to ``u_part0``
     - +678.4
     - +678.4
     - +591.4
     - +61.2
     - +56.9 (``bus_in_drain_row[4]``)
   * - ``u_part0`` to ``u_part1``
     - +671.7
     - +671.7
     - +489.7
     - +65.6
     - +65.6
   * - ``u_part1`` to ``u_part2``, the U-turn
     - +628.8
     - +628.8
     - +452.2
     - +63.1
     - +63.1
   * - ``u_part2`` to ``u_part3``
     - +668.3
     - +668.3
     - +485.8
     - +64.5
     - +64.5
   * - drain, ``u_part2`` to ``u_part1``
     - +343.4
     - +343.4
     - +237.7
     - +216.4
     - +216.4

The drain's turn is the tightest hop at global route, as it is in the flat
timing of the signed-off layout (+259 ps, bus plan), and the launch hop has
the least hold of the hops there too.

The turn's wires rise 75.07 um between the east pins of ``u_part1`` and
``u_part2``. The global router's first routes overflowed 3,404 tracks on
1,996 gcell edges (150 at the released top), and its extra iterations cleared
them all. Its tightest spot was 2.3 x 2.2 um in the east margin at
(218.9, 67.3) um, just above ``u_part1``'s pin band, at 114% of what the
detailed router can fill, and 0.4% of the die was above 100%. Timing was
nearly met with no overflow, so the layout went on to the detailed route
unchanged.

The router reports no figure by region, so ``make congestion-2x2`` measures
the middle channel and the east margin from the capacity and usage of each
gcell that ``global_route.odb`` keeps (``scripts/region_congestion.tcl``).
The stored usage also counts the tracks that rails, straps, macros and
partitions take, so ``scripts/gcell_blockage.tcl`` first routes a net without
pins on ``cts.odb``, which has the same grid and obstructions, and the rest of
the usage is wire. A gcell of 0.57 um counts in a region by its centre. The
middle channel lies between the rows from x = 69.120 to 218.376 um (3,668
gcells), and the east margin east of ``u_part1`` and ``u_part2`` over the
die's height (4,256 gcells). The target ran on the working build's
databases and ended with::

    wires over free tracks, all layers: middle channel 0.3%, east margin 13.9%, whole die 6.3%

The report (``reports/congestion_regions.txt``) gives, by layer:

.. list-table:: Wires over free tracks at global route, ``make congestion-2x2`` (%)
   :header-rows: 1

   * - Layer
     - Middle channel
     - East margin
     - Whole die
   * - M2
     - 0.0
     - 1.4
     - 3.0
   * - M3
     - 0.3
     - 26.1
     - 9.9
   * - M4
     - 1.0
     - 4.7
     - 7.8
   * - M5
     - 0.1
     - 24.0
     - 7.3
   * - M6
     - 0.1
     - 3.4
     - 6.2
   * - M7
     - 0.2
     - 22.0
     - 2.8
   * - all layers
     - 0.3
     - 13.9
     - 6.3
   * - tracks taken by obstructions, all layers
     - 13.5
     - 6.8
     - 61.2

The middle channel is almost empty. The bus and the drain chain change rows in
the east margin and cross between the north row's partitions in the column
channel, so the middle channel carries the north row's clock trunk and its
taps, and its 238 cells (1.0% of its area). The east margin takes the turn on
its vertical layers, about a quarter of the free tracks of M3, M5 and M7 and
twice the die's mean. No gcell is over its capacity. Every free track is taken
in 15 M3 gcells of the east margin, 2 M5 gcells of the middle channel, and
4 M2 and 2 M5 gcells elsewhere on the die. The margin's M5 peak, 92% at
(219.2, 68.1) um, lies in the router's tightest spot, and its M7 peak, 89%,
beside it. The wires sum to 185,825 tracks, 6.3% of the die's free tracks,
against 185,629 tracks and 6.29% in the router's report of its first routes,
before the last repair added 57 hold buffers.

Routed layout and sign-off
--------------------------

The detailed route ended with 0 violations and no antenna violation. The ECO
stage mended the slew and hold of the routed layout and left setup +206.5 ps
and hold +17.1 ps in the flow's report. Routed, the turn's 231 bus bits have
77.0 to 99.9 um of wire and 232 repeaters, two a bit at most, in the east
margin (bus plan).

The first sign-off failed ``drc`` and ``lvs``: ``u_part2`` and ``u_part3``
were not at their places in the GDS. KLayout reads a relative LEF path from
the DEF's folder and skipped the partition's LEF without an error, so it did
not know the partition's size, and each mirrored partition landed one
partition width west of its place, over the top's cells (6,745 ACTIVE spacing
markers and others). The released levels never showed it, because every
instance that has a layout of its own stands in R0 there. ``scripts/merge_gds.py`` now
passes absolute LEF paths, and the GDS of ``wgacc``, ``wgacc_part`` and
``wgacc_1g_spare`` merged again with it were byte for byte the ones before.
The second run signed off::

    PASS  lvs          7 of 7 items passed, 150 s
    PASS  drc          3 of 3 items passed, 405 s
    PASS  frozen       1 of 1 items passed, 62 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  ir           2 of 2 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 390 s
    SIGNOFF PASS wgacc_2x2: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` keeps ``ports`` against the routed ``wgacc_eco1``, so the port
list is the released one. ``crossings`` passed with the released tables: the
third synchronizer stage is reset by ``rst_n`` and takes its D from the second,
which the reset scheme already covers. Mutants: 30 of 30 and 20 of 20 (the
control set) were caught.

.. list-table:: The derivative beside the released top (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Figure
     - ``wgacc_eco1`` (release 1.1)
     - ``wgacc_2x2``
   * - outline
     - 389.12 x 96.12 um, 37,403 um2, 4.05:1
     - 227.50 x 151.74 um, 34,521 um2, 1.50:1
   * - setup ``func``, top / flat
     - +93.3 / +40.2
     - +207.1 / +40.2
   * - hold ``func``, top / flat
     - +10.1 / +9.4
     - +17.1 / +15.0
   * - hold ``shift``, top / flat
     - +4.3 / +3.9
     - +5.5 / +4.4
   * - hold buffers at the top
     - 1,296 (608 store inputs, 557 scan, 131 others)
     - 293 (252 store inputs, 38 scan, 3 others)
   * - standard cells at the top (no fill, taps, decaps)
     - 9,481
     - 8,437
   * - wire at the top
     - 85,582 um
     - 105,116 um
   * - power, block at TT on the workload (*estimate*)
     - 136.9 mW
     - 137.0 mW
   * - static IR, VDD / VSS at the top (*estimate*)
     - 1.59% / 1.41% (release 1.0's top)
     - 1.58% / 1.66%
   * - static IR summed with the partition's
     - 2.24% / 2.12%
     - 2.23% / 2.36%

The derivative's setup at the top is better, because ``egress_ready``'s cone
into the drain monitor, the released top's worst path with ECO 1, was
synthesized and placed with the rest instead of being built as an ECO. Hold
buffers fell by four fifths with the grade's two settings: the store macros'
clock leaves hang one level higher, and each chain runs through one clock
net's flops at a time. Flat setup is the partition's own adder path, as
released. The wire grows by the turn and by the taller west end.

Worst ``shift`` hold
~~~~~~~~~~~~~~~~~~~~

The worst hold in ``shift`` at FF is on the AHB write data, as in the
released levels: ``ahb_hwdata[22]`` to ``u_control.u_ahb_slave.tile_base[22]``
at +5.5 ps, then bits 23 and 21 at +5.6 and +5.8 ps. The input counts from the
reference register's clock at 44.0 ps with a minimum delay of 0, passes the
port buffer and one AO32 (28 ps in all), and meets a flop whose leaf
buffer clocks it at 51.3 ps, 7 ps after the reference, with 8 ps of
uncertainty and 7.5 ps of hold time. The flow repairs hold with the ``func``
constraints only, so ``shift`` paths get no repair of their own, and the
sign-off's ``shift`` constraints pick their own reference register.
The next paths, between core flops on the shift path, have +17.1 ps.

Clock
-----

The trunk follows the bus: a head buffer by the ``clk`` pin, a repeater and a
tap under each south-row pin along the corridor, two repeaters in the east
margin, and a repeater and a tap under each north-row pin along the middle
channel. The top's own tree starts from the head buffer's net. The flat clock
report (``make analysis-2x2``, ``clock/flat_slow.txt``):

.. list-table:: Clock arrivals, SS (ps)
   :header-rows: 1

   * - Sink
     - Tap at the pin
     - Registers, mean
     - Step from the one before in bus order
   * - top's own registers
     - 
     - 228.3 (214.6 to 243.0)
     - 
   * - ``u_part0``
     - 102.0
     - 246.7
     - +18.4 after the top's
   * - ``u_part1``
     - 137.3
     - 282.0
     - +35.3
   * - ``u_part2``
     - 236.2
     - 381.3
     - +99.3
   * - ``u_part3``
     - 265.5
     - 410.4
     - +29.1

The hop across the turn sees its receiver 99 ps later at SS (62 ps at FF),
against 30 to 40 ps between the released row's partitions, because the trunk
passes three repeaters and about 150 um of wire between the two taps. Flat
timing shows the margin, as the plan requires of a skew larger than the
released row's: the turn keeps +441 ps of setup and +64 ps of hold on the bus
(+66 between the released row's partitions), and the drain's turn, whose
receiver is 99 ps earlier, keeps +259 ps of setup and +215 ps of hold. By the
budgets alone (out by 40%, in by 45%) the drain's turn would leave 167 ps for
99 ps of skew, about 80 ps of wire and 35 ps of uncertainty; it holds because
the partition's drain paths use much less than their shares. The top's
registers stand 18 ps ahead of ``u_part0`` (39 ps released), and the launch
segment keeps +51 ps of hold at FF (+43 released).

The port budgets count from the mean arrival at the top's port registers, as
the sign-off's procedure picks it on this layout: 225.0 ps at SS and 134.4 ps
at FF for ``clk`` (209.5 and 122.9 ps at the released top with ECO 1) and
84.6 and 47.8 ps for ``hclk`` (78.5 and 45.2 ps). The hand-off SDCs name
``u_egress_buffer.g_entry[4].value[21]$_DFF_P_/CLK`` as the ``clk`` reference.
The port registers keep within 13.5 ps of that mean (limit 55.6 ps).

Own checks
----------

``make own-checks-2x2`` ran from the derivative's source root, whose links it
printed, and every check passed::

    build/wgacc_2x2/src/build/wgacc -> /var/cache/wgacc-build/wgacc_2x2
    build/wgacc_2x2/src/build/wgacc_part -> /var/cache/wgacc-build/wgacc_part
    SCAN PASS
    XPROP PASS
    LATENCY PASS
    LATENCY PASS
    expected failure: words at edge 3 96, edge 5 51
    total                                    1296  100.0%
    total                                     293  100.0%
    model check PASS: 52 groups, none optimistic by more than 5 ps, the largest difference +0.8 ps
    IR SUMS PASS

The scan flush, the four-state check and the netlist latency bench each
printed the netlists that they read, ``build/wgacc/final.v`` and
``build/wgacc_part/final.v`` inside the source root, which are the
derivative's and the released partition's (the links above). The flush
shifted 80 bits through each of the nine chains with none wrong (chains 0
to 7 of 1,054 to 1,059 flops through the four partitions, chain 8 of 157).
Latency was 12, 13, 14, 15 cycles to the write and 6, 7, 8, 9 from the read
at ``u_part0`` to ``u_part3``, on RTL and on the final netlists.

The crossing bench (``make crossing-2x2``) ran three times. On the
derivative's RTL the tile drained tests passed 12 of 12 runs at 1.111 and
2.2231 ns (simulator and Verilator, RTL synchronizer and late model, three
seeds), and the link tests passed 12 of 12 with no word taken after the first
``clk`` edge in 200 pulses a run. On the final netlists the link tests passed
6 of 6. On release 1.0's RTL the link tests showed the expected failure in all
six late-model runs, 464 words at the third edge and 238 at the fifth.

IR sums, each rail over both levels: VDD 1.58% at the top and 0.65% in the
partition, 2.23%; VSS 1.66% and 0.71%, 2.36% (at most 3%). Utilization: the
west end at 46.6% routed, the east margin 5.0%, the SLVT share 0%.

Not checked
-----------

The link tests ran on the RTL and on zero-delay netlists, not with
recovery and removal windows or metastability, as for ECO 2. The third
synchronizer stage is out of scan like the first two. The hop report times
the global route with the partition's timing models and estimated
parasitics, so the bus plan of the signed-off layout gives the hop figures
that count. The congestion by region rests on the global router's grid, not
on the detailed routes. Its obstructions come from ``cts.odb`` because the
global route stage adds cells but no obstruction, and the check found the same
capacity in every gcell and layer of both databases and no gcell using fewer
tracks than its obstructions take.
