Spare-cell base: wgacc_part_1g_spare and wgacc_1g_spare
========================================================

The spare levels are the 1 GHz grade with twelve groups of spare cells a
level (Design plan of the weight-gradient accumulator, section Spare cells and
ECO 2). Their sources are the grade's with ``spare/bench.patch``, copied by
``make`` to ``build/wgacc_1g_spare/src``, whose ``build/wgacc`` and
``build/wgacc_part`` are the spare levels' folders. Both levels are
synthesized and laid out by the grade's flow and settings, with one step more:
``flow/spares.tcl`` in the global placement stage, which only the spare
levels' settings turn on. Every figure here is from the working build at 8
threads unless it names the release run.

Released levels
---------------

The spare step is one guarded line in ``flow/global_place.tcl``, and the scan
stitcher's two loops skip ``spare_*`` instances. Both scripts are inputs of
the released levels' stages, so ``make layout`` reran global placement and
scan stitching of ``wgacc_part``, ``wgacc``, ``wgacc_part_1g`` and
``wgacc_1g``. A stage is redone when the checksum of its inputs changes, and
each of these eight runs wrote a database whose checksum equalled the one
before, so no later stage ran and the final DEF, netlist and GDS of the five
released levels, and the partitions' LEF and Liberty views, kept the sha256
of the release 1.2 run (23 files compared with ``sha256sum -c`` against that
run's build folder). The release 1.3 run compares them again from a clean
checkout (run record Release 1.3).

Places of the groups
--------------------

``scripts/spare_plan.py`` took the places from the grade's placed DEF
(``build/wgacc_part_1g/placed.def``, ``build/wgacc_1g/placed.def``) and the
spare step put every group within 1.2 um of its planned place::

    # 8987 cells, farthest 18.6 um from a planned group (_13175_)
    spare group at 26.622 32.13 um: blockage split
    spare group g03 (lane registers, clk): 26.62 32.13 um, 1.11 um from the plan

    # 7926 cells, farthest 19.6 um from a planned group (rebuffer305)
    spare group g00 (link gates, clk): 39.10 9.18 um, 0.54 um from the plan
      _07713_, the gate of ingress_ready, beside it at 42.12 9.45 um
      _07716_, the gate of egress_valid, beside it at 42.12 9.18 um

The placement pictures of the release 1.3 run (``make pictures-spare``) show
the groups in yellow among the units:

.. image:: ../doc/images/wgacc_part_1g_spare.png
   :width: 400

.. image:: ../doc/images/wgacc_1g_spare.png
   :width: 800

The spare report (``make spares``) of the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``wgacc_part_1g_spare``
     - ``wgacc_1g_spare``
   * - groups, spare cells
     - 12, 180
     - 12, 182 (two ``DFFASRHQNx1``)
   * - spares over placed standard cells
     - 1.93% of 9,332
     - 2.14% of 8,498
   * - spare flops on ``clk`` / ``hclk``, all on the ungated tree
     - 24 / 0
     - 20 / 6
   * - farthest standard cell from a group
     - 15.8 um (``output853``, from ``spare_g08``), 95% within 12.9 um
     - 21.1 um over the west end (``rebuffer359``, from ``spare_g11``), 95%
       within 13.1 um
   * - link gates from ``spare_g00``
     - 
     - 0.16 um each
   * - units with a group inside their region
     - 7 of 7
     - 7 of 7
   * - floating inputs, spare outputs on a net
     - none
     - none

The report was seen to fail on a copy of the partition's final DEF with one
spare input taken off its tie and an unused spare output put on a net of the
base::

    spare_g03_nand0 B: FLOATING, not connected
    spare spare_g05_inv1 drives net _00001_ at Y, while a spare output must be open in the base
    spares: FAIL (2 faults)

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Cause and fix
   * - Three partition groups placed 11 to 29 um from their plan
     - A group in one row is 7.3 um long and did not fit the 4 um between the
       halos of two register files, where the plan had put it. Groups now
       stand in three rows, 2.5 um wide.
   * - ``DPL-0033``: detailed placement refused eleven fixed spares under a
       placement blockage
     - The partial blockages in front of the register files' pin edges
       count. The spare step splits a blockage around a group that lands in
       it.
   * - The link gates 15.4 and 17.8 um from the link group; the first report
       also counted the port buffers, 18.5 um away at the west edge
     - The plan took the middle of the gates in the grade's placement, and the
       spare top's placement put them elsewhere. The report now follows the
       port buffers to the logic gate, and the spare step fixes both gates
       beside the link group.
   * - Units without a group inside their region (sequencer, then ingress,
       delta queue and bus launch) in the spare top's own placement
     - The units move between the grade's placement and the spare level's,
       which sees another partition model in synthesis and the fixed groups
       in placement. A plan that picked a unit's cells around its densest
       point, or at the edge of its inner half, landed outside the unit once
       it moved. The plan now picks from the box of the 25th to 75th
       percentile of the unit's cells and the report checks the box of the
       10th to 90th.
   * - The top's planned reach grew to 26 to 29 um once the link group moved
       to the link gates
     - With the units' places narrowed to their inner third, a single free
       group could not reach both the store macros' channel and the corner
       under them. The wider unit boxes left the moves room (19.6 um
       planned, 21.1 um built).

Cost against the grade
----------------------

From each level's own sign-off run in the working build (the grade's from
the release 1.2 layouts, which are unchanged) and the analysis across both
levels. Setup at SS, hold at FF, power at TT on the workload.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``wgacc_part_1g``
     - ``wgacc_part_1g_spare``
     - ``wgacc_1g``
     - ``wgacc_1g_spare``
   * - placed cells
     - 9,251
     - 9,332
     - 8,547
     - 8,498
   * - cell area, utilization
     - 1,304.7 um2, 56.3%
     - 1,322.1 um2, 56.7%
     - 1,446.2 um2, 63.4%
     - 1,457.7 um2, 63.5%
   * - setup ``func``
     - +25.6 ps
     - +26.8 ps
     - +29.5 ps
     - +34.1 ps
   * - hold ``func`` / ``shift``
     - +13.8 / +13.8 ps
     - +13.9 / +13.9 ps
     - +15.5 / +4.2 ps
     - +15.7 / +3.1 ps
   * - ``clk`` sinks (top: own registers) / ``hclk``
     - 1,537
     - 1,561
     - 2,295 / 157
     - 2,315 / 163
   * - clock latency / skew (level's own run, SS)
     - 175.4 / 18.9 ps
     - 169.3 / 25.3 ps
     - 214.6 / 18.3 ps
     - 212.6 / 20.5 ps
   * - hold buffers
     - 218
     - 135
     - 368
     - 312
   * - power / leakage
     - 33.86 / 0.520 mW
     - 33.83 / 0.519 mW
     - 150.83 / 0.261 mW
     - 150.77 / 0.261 mW
   * - clock power
     - 0.878 mW
     - 0.845 mW
     - 0.765 mW
     - 0.811 mW
   * - static IR drop
     - 0.72%
     - 0.72%
     - 1.75%
     - 1.75%

Flat timing across both spare levels: ``func`` setup +20.1 ps at SS, hold
+14.1 ps at FF, ``shift`` hold +2.8 ps at FF (the grade: +20.1, +14.1, +4.2).
The spares cost 17 um2 of cells in the partition and add 24 and 26 sinks to
the trees. The rest of the differences come from another placement of the same
netlists around the fixed groups, not from the spares' own load: the
partition's hold buffers fell from 218 to 135 and the top's from 368 to 312,
and its ``shift`` hold at FF moved from +4.2 to +3.1 ps on the same AHB input
paths as before. Leakage is unchanged at the shown precision, since idle RVT
spares leak about 2 nW a group at TT.

Own checks
----------

Run by ``make own-checks-spare`` from the spare source root, whose links the
target prints::

    build/wgacc_1g_spare/src/build/wgacc -> /var/cache/wgacc-build/wgacc_1g_spare
    build/wgacc_1g_spare/src/build/wgacc_part -> /var/cache/wgacc-build/wgacc_part_1g_spare

The scan flush, four-state check and netlist latency run printed the netlists
they read, the spare levels' final netlists by their timestamps
(``build/wgacc_part/final.v of 2026-12-22 03:30:56``, ``build/wgacc/final.v
of 2026-12-22 03:32:25``; the grade's are from 23:56 and 23:57 the day
before). All nine chains of the top and eight of the partition flushed, with
the same lengths, polarities and last flops as the grade's, and the chain
tracer counted no spare flop (``SCAN PASS``); the four-state check, both
latency runs, the crossing bench at 1.000/2.222 ns, the spare report and the
model check (52 groups, largest difference +0.8 ps) passed.

Not checked
-----------

The spare cells have no timed path, since every input is on a tie, so the
``hclk`` spare flops in ``shift`` mode are timed only as clock sinks. A spare
that an ECO uses is timed in that ECO's sign-off (run record ECO 2).
