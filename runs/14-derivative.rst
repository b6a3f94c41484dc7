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

At global route, with the trunk built, a report of the bus hops (the partition
by its timing models, a probe script that is not committed) gave:

.. list-table:: Hops at global route (ps)
   :header-rows: 1

   * - Hop
     - Launch clock at its pin, SS
     - Capture clock at its pin, SS
     - Setup, SS
     - Hold, FF
   * - bus launch to ``u_part0``
     - top register
     - 103.3 (early)
     - +678.4
     - +61.2
   * - ``u_part0`` to ``u_part1``
     - 117.7
     - 139.7 (early)
     - +671.7
     - +65.6
   * - ``u_part1`` to ``u_part2``, the U-turn
     - 158.7
     - 239.9 (early)
     - +628.8
     - +63.1
   * - ``u_part2`` to ``u_part3``
     - 271.5
     - 273.6 (early)
     - +668.3
     - +64.5
   * - drain, ``u_part2`` to ``u_part1``
     - 271.5
     - 139.7 (early)
     - +343.4
     - +216.4

The turn's wires rise 75.07 um between the east pins of ``u_part1`` and
``u_part2``. The global router's first routes overflowed 3,404 tracks on
1,996 gcell edges (150 at the released top), and its extra iterations cleared
them all. Its tightest spot was 2.3 x 2.2 um in the east margin at
(218.9, 67.3) um, just above ``u_part1``'s pin band, at 114% of what the
detailed router can fill, and 0.4% of the die was above 100%. The router
gives no figure by region, so the middle channel's congestion was not
measured apart; it holds the north row's trunk and 238 cells (1.0% of its
area). Timing was nearly met with no overflow, so the layout went on to the
detailed route unchanged.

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

The middle channel's congestion was not measured apart from the whole (see
above). The link tests ran on the RTL and on zero-delay netlists, not with
recovery and removal windows or metastability, as for ECO 2. The third
synchronizer stage is out of scan like the first two. The hop report at
global route came from a probe script that is not committed; its figures are
superseded by the bus plan of the signed-off layout (``doc/bus_plan_2x2.rst``).
