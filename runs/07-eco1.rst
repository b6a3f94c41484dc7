ECO 1: the tile drained flag on the released top
=================================================

ECO 1 adds ``STATUS.tile_drained`` (Interface of the weight-gradient
accumulator, section Tile drained flag) to the top of release 1.0 as a
functional ECO on its routed database. The partitions and every cell that
release 1.0 placed stay where they are. The released RTL, constraints and
flow scripts are unchanged, so ``make`` still rebuilds release 1.0 and signs
it off as before. The change is ``eco/rtl.patch`` and ``eco/bench.patch``,
which ``make`` applies to a copy of the sources, and the stage
``eco/eco1.tcl``, which edits a copy of the released top's final database
(``build/wgacc/eco.odb``) into ``build/wgacc_eco1/``.

Review and patch
----------------

The specification and the plan were written first and reviewed before the
patch (Design review of the weight-gradient accumulator plan, rows E1-1 to
E1-8). The one high fault: after an ``rst_n`` pulse too short for ``hclk`` to
sample, the core-in-reset flag and a toggle cleared by the reset would change
on the same ``clk`` edge and cross unordered, so the reset itself could set
the bit. The toggle now holds through the internal reset and returns to 0 in
the bank clear. The crossing bench (``eco/tests/crossing``) shows the fault on
a monitor built the old way, with the late-resolving synchronizer model, in
both simulators and for every seed, and passes the patched RTL.

The patch adds ``wgacc_drain_monitor`` (two word-count slots fed by the drain
scheduler's credits, a last-word flag, a four-stage delay and the toggle), the
toggle's synchronizer and edge detect in the control unit, and bit 4 of
``STATUS`` in the AHB slave. The patched block bench passes all 12 runs in
both simulators and fails all 12 on the released RTL.

How the ECO is built
--------------------

Synthesis of the patched top with the released settings gave 6,201 cells
against 6,099. ``scripts/eco_cones.py`` then compares the two synthesized
netlists. A first version compared the cones' structure and called 706
endpoints changed, because synthesis maps untouched logic differently from
run to run, and one register (``u_egress_buffer.arrival_valid``) even came
out with another cell kind in its name. Registers now pair by the name
without the appended cell kind, and an endpoint counts as changed when its
cone computes another function on 1,024 random values of the cone's inputs.
That leaves 22 new flops, one changed endpoint (``ahb_hrdata[4]``) and 123
cone gates.

The stage builds the cones under new names, moves the port buffer of
``ahb_hrdata[4]`` onto the new cone and sweeps the two gates that then drive
nothing. Each new cell starts at the mean of the pins it connects to, fill
cells are cleared in the window around them (49,190, of which 48,498 return
under their own names where no new cell stands), and the detailed placer
takes the new cells into free sites with every released cell locked. The new
flops become scan flops. The 18 ``clk`` flops go into chain 3 after
``u_core_control.egress_channel[3]``, the 4 ``hclk`` flops into chain 8 after
``u_control.u_ahb_slave.tile_size[0]``, so both chains keep their last flop.
Each new flop's clock pin joins the leaf net of the nearest released flop of
its clock behind a tree buffer. Hold repair, with every released cell and
every untouched routed net held, added nothing. Global and detailed routing
then redid the 205 nets whose pins changed, with no violation left.

Failures on the way, each fixed before the next run:

- The search for the released flop ahead of which the new flops go followed
  a chain's scan input into a partition pin and stopped with a null object.
- With ``repair_design`` and setup repair in the stage, 44 buffers went onto
  released nets into the partitions and a released hold buffer moved, so the
  stage failed its own check that no released cell moves (Tools, notes). It
  now repairs hold only.
- The new registers were created with bare brackets in their names. The
  sign-off's parasitics check found 37 nets with partial parasitics and its
  power check stopped on an unknown pin, because the DEF then read
  ``delay[1]`` as a bus bit. Their names now carry the escapes of the
  netlist reader.
- The ``[[crossing]]`` entry named ``u_drain_monitor.toggle`` where the
  register is ``drained_toggle``.
- ``frozen`` failed on the two swept gates and on the 22 new clock-tree sinks
  until they were listed under ``except`` with the reason.

The function sign-off's mutants then left one survivor in the new logic: the
second slot kept its valid bit when the first slot retired. It matters only
when a drain ends while the previous tile's words still wait in the buffer,
and with 32-word tiles its stale count even lands on their ends. The
backpressure run now drains a 64-word tile at 20% egress readiness with a
16-word tile behind it, then single tiles of 16 and 48 words, each cleared
before the next. The mutant, made by hand, fails that run.

Results
-------

Working build, full ``signoff run --record`` of ``wgacc_eco1`` (14 min 31 s,
8 threads): ``SIGNOFF PASS wgacc_eco1: 30 passed; not applicable: antenna,
rebuilt, faults, record``. The release run repeated it (Release 1.1).

.. list-table:: What the ECO changed (sign-off ``frozen`` figures)
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells added
     - at most 400
     - 145 (22 flops, 123 gates; fill not counted)
   * - cells removed
     - at most 1,500
     - 2 (the swept gates; fill not counted)
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - at most 600
     - 219

The goals were written before the first run of the stage. The bound on
removed cells counted the fill cells under the new cells (about 700 were
removed and 109 new ones placed in the gaps left), but the sign-off counts
only logic cells. ``frozen`` also holds ports, pins, pin order, outline,
placement, the clock tree (the new sinks listed) and the wires, vias and fill
on V7, M8, V8 and M9 to the released top, and all passed.

.. list-table:: Timing of the top before and after, sign-off (ps)
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO 1
     - Worst path after the ECO
   * - setup, func, SS
     - +188.4
     - +93.3
     - ``egress_ready`` to ``u_drain_monitor.second_valid``
   * - setup, func, FF
     - +388.3
     - +360.8
     -
   * - hold, func, SS
     - +46.1
     - +25.0
     - ``egress_ready`` to ``u_drain_monitor.delay[0]``
   * - hold, func, FF
     - +15.2
     - +10.1
     - ``egress_ready`` to ``u_drain_monitor.delay[0]``
   * - hold, shift, SS
     - +23.7
     - +24.2
     -
   * - hold, shift, FF
     - +4.0
     - +4.3
     - ``ahb_hwdata[17]`` to ``tile_base[17]``, as in release 1.0

The new paths start at ``egress_ready`` (450 ps of input delay) and pass the
egress register's take into the slot logic. Shift hold moved by 0.35 ps
because the new flops load two ``hclk`` leaves of the released tree. IR drop
stays 1.59% (VDD, top), power 136.9 mW (136.9 before), and the mutants reach
100% of all and 95% of the control mutants from the design's own bench, the
missing one the released top's known survivor (``bus_drain_valid`` stuck at 1,
caught by the probe bench).

The project's own checks passed on the ECO's top: scan flush through all nine
chains (chain 3 now 1,070 cycles, chain 8 157), the four-state reset check on
RTL and final netlist (its bench expects bit 4 set after its drained tile),
both latencies on RTL and final netlists (12 to 15 of 17, 6 to 9 of 11),
flat timing, the model check (52 groups, +0.8 ps at most) and the bus plan,
written to ``build/wgacc_eco1/analysis/bus_plan.rst``. Flat timing across both
levels gave func setup +40.2 ps at SS (a partition path, as before), func hold
+9.4 ps at FF (+15.0 before, now on ``egress_ready`` into the monitor) and
shift hold +3.9 ps at FF (+3.5 before).

Not checked: the crossing's behaviour with real metastability or wire delays
beyond the late-resolving model; the ECO's layout in the sampled DRC windows
only, as for release 1.0.
