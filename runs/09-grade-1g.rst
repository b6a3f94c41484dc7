Speed grade 1 GHz: closure of wgacc_part_1g and wgacc_1g
========================================================

The 1 GHz grade runs ``clk`` at 1.000 ns with release 1.1's function in the
released footprint (Design plan of the weight-gradient accumulator, section
Speed grade 1 GHz). Its sources are a copy of the released tree with the
ECO 1 patches and the grade's own (``grade1g/``), made by ``make`` under
``build/wgacc_1g/src``, whose ``build/wgacc`` and ``build/wgacc_part`` are
the grade's level folders. Both levels are synthesized whole at 1.000 ns
with LVT, RVT and SLVT and laid out by the released flow with the grade's
settings (``flow/wgacc_part_1g``, ``flow/wgacc_1g``). Every figure here is
from the working build at 8 threads unless it names the release run.

Patches
-------

The grade's bench patch changes only how the clocks and the bounds that
depend on their ratio are set; its RTL patch adds one stage.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Hunk
     - Reason
   * - ``tb/wgacc_tb.sv``: ``+hclk_period_ns`` and the clock start
     - The block bench ran ``hclk`` at twice the ``clk`` period plus 1 ps,
       2.001 ns at 1 GHz, which the sign-off's clock and power checks of
       ``wgacc_1g`` would fail. The plusarg sets the period; without it the
       released clocks stay.
   * - ``tb/wgacc_tb.sv``: ``drained_meet_trial``
     - The trial moved its tiles two ``clk`` cycles per ``hclk`` cycle. It
       now steps by the fewest whole ``clk`` cycles within 2.5 ps of whole
       ``hclk`` cycles (2 and 1 as released, 20 and 9 at 1.000/2.222 ns), and
       fails the run where no step exists. With the old step ``registers``
       and ``backpressure`` failed at the grade's clocks.
   * - ``tb/same_row`` and ``tb/probe`` benches: the plusarg
     - the same ``hclk`` period for the two extra benches
   * - ``tb/same_row/run.sh``: plusargs given first
     - its own ``+period_ns=1.111`` came first and won
   * - ``tb/README.rst``
     - how the benches set both clocks
   * - ``rtl/wgacc_drain_monitor.sv``: a fifth delay stage
     - the tile drained bounds of 4 and 7 ``hclk`` cycles at 1.000/2.222 ns
       (design review SG-2)

Run at the default periods, the block, same-row and probe benches printed the
same logs as the released ones, and all 12 block bench runs passed in both
simulators on the grade's RTL at 1.000/2.222 ns.

Released levels
---------------

The flow gained steps that run only under settings the released levels
leave unset (an outline held in sites or by the logic strip, a setup margin,
SRAM clock leaves hung higher, scan order by clock net, the power stage), and
the Makefile takes cell libraries by level. ``make -n`` of every released
target printed the same commands as before. ``wgacc_part``, ``wgacc`` and
``wgacc_eco1`` were then rebuilt through every stage at 8 threads and
compared by sha256: the final DEF, netlist and GDS of all three, and the
partition's LEF and three Liberty views, were identical to those of
release 1.1.

Layout attempts
---------------

Each attempt was judged at the ECO stage of the level (about a minute for the
partition and two for the top), from the timing reports and the hold buffers
by class (``scripts/hold_buffers.py``).

.. list-table:: Attempts (setup at SS and hold at FF in the level's own run, ps)
   :header-rows: 1
   :widths: 6 38 12 12 32

   * - Run
     - Idea
     - Setup
     - Hold
     - Hold buffers (register file, store, bus, scan, others)
   * - A
     - partition synthesized at 1.000 ns with SLVT allowed, outline held,
       setup repair keeping 15 ps
     - +32.6
     - +13.6
     - 911 (164, 0, 301, 187, 259)
   * - B
     - register-file clock leaves one tree level higher, hold margin 15 to
       10 ps, bus and drain inputs with a 20 ps minimum delay
     - +30.2
     - +13.1
     - 388 (0, 0, 223, 160, 5)
   * - C
     - minimum delay 30 ps, matched by the outputs (the outputs held until
       about 44 ps after the mean arrival at FF on their own)
     - +34.8
     - +13.8
     - 276 (0, 0, 76, 189, 11)
   * - C, top
     - the top at 1.000 ns, store-macro clock leaves one level higher, ECO 1
       RTL without the grade's stage
     - +110.5
     - +16.2
     - 771 (0, 135, 4, 555, 77)
   * - D
     - scan chains through one clock net's flops before the next, both
       levels; the grade's RTL patch at the top
     - +37.8, +123.6
     - +11.7, +16.3
     - 218 (40, 0, 99, 56, 23); top 269 (0, 72, 90, 94, 13)
   * - E
     - power recovery keeping 15 ps (partition) and 10 ps (top)
     - +15.2, +10.4
     - +11.9, +37.0 (SS)
     - unchanged
   * - F
     - recovery keeping 20 and 25 ps
     - +20.0, +25.3
     - +11.9, +48.4 (SS)
     - 218; top 393 (0, 131, 135, 101, 26)
   * - G
     - recovery leaving the clock tree alone (the release)
     - +20.1, +25.4
     - +12.0, +45.8 (SS)
     - 218; top 368 (0, 162, 86, 76, 44)

The register files were clocked 36 to 41 ps after the flops' mean at SS in
release 1.0, and their inputs need 50 ps of hold. Hung one level higher in
the register tree, a sibling of the leaves' parents, they see the clock 0 to
3 ps after the mean (clock report of the grade's analysis), and of the 467
hold buffers before them (192 right at the pins, 275 one gate before) 40
are left. The store macros at the top were treated alike and see the clock
40 ps before the top's registers' mean. The bus inputs lost
most of theirs to the 30 ps minimum delay; the rest sit on station flops
clocked later than the mean. The scan hold buffers sat between flops of
different clock-gate branches, mostly in the egress buffer and the delta
queue at the top, and fell from 555 to 94 when each chain took one clock
net's flops in turn.

The top's 86 buffers before ``u_part0``'s bus inputs are the price of the
raised minimum: the partition's timing model now asks 30 ps more hold at
``bus_in_*``, and the top's launch register is clocked about 55 ps before
``u_part0``'s registers at SS. Between the partitions no hold buffer was
needed, since the outputs hold longer than their budget. In release 1.0 the
same margin was spent inside each partition, four times over. The bus plan
of the grade (``doc/bus_plan_1g.rst``, release run) gives flat hold at FF of
+22 ps behind the launch register and +35 to +39 ps between partitions,
against +43 and 66 to 70 ps in release 1.0.

The first top run after the partition's 30 ps (attempt D's layout) was also
judged at the first placement for the ``egress_ready`` cone, which release
1.1's ECO top passed at +93.3 ps and which would read about -18 ps at
1.000 ns: synthesized whole at 1.000 ns, the cone closed with more than
100 ps, and no target of its own was needed until the power recovery
(run E) took its slack down to 2.1 ps in flat timing. The top's tree was not
changed: the grade's partition has 175.4 ps of insertion delay in its own
sign-off against 173.7 ps in release 1.0, and the trunk, the taps and the
top's register tree are the released ones. No useful skew was set by hand.

Power recovery
--------------

``flow/power.tcl`` runs after the ECO stage on the routed database with the
slow corner alone. Cells other than the clock tree's move to a slower
threshold voltage of the same footprint, largest slack first, each kept only
while the slack through it stays above the level's margin, and while any path
ends under the margin the kept swap with the least slack is taken back. The
repair's own power recovery was tried first and stopped with two corners
loaded, and with its size-down moves barred it swapped nothing.

.. list-table:: Power at SS before and after recovery, from the power stage (mW)
   :header-rows: 1

   * - Level
     - Total before
     - Total after
     - Leakage before
     - Leakage after
     - Cells moved
   * - ``wgacc_part_1g``
     - 31.5
     - 31.3
     - 0.563
     - 0.548
     - 1,048
   * - ``wgacc_1g`` (without the partitions)
     - 14.0
     - 14.0
     - 0.290
     - 0.287
     - 387

The standard cells' leakage in the partition fell from 47 to 32 uW; the
register files' 516 uW is most of the rest. Run E kept 15 and 10 ps, and
flat timing then read +2.1 ps on ``egress_ready`` into the drain monitor and
+7.5 ps on the ingress inputs, 8 ps under the top's own run, so runs F and G
keep 20 ps in the partition and 25 at the top. Runs E and F also moved 43 of the top's
clock gates to RVT, because the clock cells were matched by database names,
which escape brackets; run G leaves every clock gate and clock-net driver
alone.

Threshold voltages
------------------

From the utilization report of the grade's analysis (working build, final
DEFs). SLVT stays far under the 35% limit, since the slowest paths closed
with few SLVT cells and the recovery took most LVT back to RVT.

.. list-table:: Threshold-voltage share of the standard cells
   :header-rows: 1

   * - Level, unit
     - Cells
     - SLVT
     - LVT
     - RVT
   * - ``wgacc_part_1g``
     - 9,251
     - 2.3%
     - 5.4%
     - 92.2%
   * - lane adders
     - 3,922
     - 2.5%
     - 6.5%
     - 91.0%
   * - lane multipliers
     - 1,134
     - 7.0%
     - 10.2%
     - 82.8%
   * - ``wgacc_1g``
     - 8,547
     - 0.5%
     - 2.2%
     - 97.3%

Checks and netlists
-------------------

In the release run (Release 1.2) ``make own-checks-1g`` printed the links of
the grade's source root,
``build/wgacc_1g/src/build/wgacc -> /var/cache/wgacc-release12-build/wgacc_1g``
and
``build/wgacc_1g/src/build/wgacc_part -> /var/cache/wgacc-release12-build/wgacc_part_1g``.
Inside that root the scan flush, the four-state check and the latency bench
on netlists each printed ``netlist build/wgacc_part/final.v of 2026-12-22
00:17:53`` and ``netlist build/wgacc/final.v of 2026-12-22 00:18:51``, the
times of the grade's final netlists in that build; the released partition
and top were written at 00:14:51 and 00:15:32. The scan flush passed through
all nine chains (193 and 192 shift cycles in the partition, 1,054 to 1,059
and 157 at the top), and the four-state check and both latency benches
passed with 12 to 15 and 6 to 9 cycles at ``u_part0`` to ``u_part3``, as
released. The crossing bench passed its 12 runs at 1.000 and 2.222 ns, the
hold buffers by class gave 218 and 368, and the IR sums 2.47% (VDD) and
2.20% (VSS). Flat timing read ``build/wgacc_part_1g/final.v`` and
``build/wgacc_1g/final.v`` with their ``power.spef``.

Flat timing across both levels at 1.000 ns (run G): func setup +20.1 ps at
SS, func hold +14.1 ps and shift hold +4.2 ps at FF; the model check found
no group optimistic by more than 0.1 ps.

Failed on the way
-----------------

- The first partition sign-off failed shift hold at ``bus_in_act``
  (-15.5 ps at FF): the shift constraints kept a 0 ps minimum at the bus
  inputs, which the functional repair no longer covered. The same station
  registers launch the bus in every mode, so the shift constraints now give
  the bus and drain ports the functional minimum delays.
- The power recovery's first form stopped the ECO stage, and the second left
  the clock gates unprotected (above).
- The first grade analysis read the SLVT cells as empty boxes: the analysis
  took the partition's libraries before the grade's lists were read.
- The crossing bench's comment that named Verilator at its start was read by
  Verilator as a directive and stopped its build.
