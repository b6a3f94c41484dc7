ECO 2: the links closed through a core reset, in metal on the spare top
=======================================================================

ECO 2 changes the reset control of ``wgacc_1g_spare`` so that both links stay
closed from the fall of ``rst_n`` until the units have taken the internal
core reset and it has ended (Design plan of the weight-gradient accumulator,
section Spare cells and ECO 2). The RTL patch ``eco2/rtl.patch`` adds a third
stage to the reset synchronizer and gates the links with it and with
``core_reset``. ``eco2/eco2.tcl`` builds the change on a copy of the spare
top's routed database by rewiring four spare cells, and routes the touched
nets again. Every figure here is from the release 1.3 build (a clean clone
with an empty ``build/`` at 8 threads), unless it names another run.

The change
----------

The stage's report (``build/wgacc_1g_eco2/reports/eco2_changes.txt``)::

    link_enable: _03955_, read by _07713_, _07716_
    uses spare_g00_dffasr0, 2.8 um from its logic
    uses spare_g00_nor0, 0.7 um from its logic
    uses spare_g00_nand0, 1.0 um from its logic
    uses spare_g00_inv0, 0.5 um from its logic
    reconnected _07716_/A to eco2_link_enable
    reconnected _07713_/A to eco2_link_enable
    nets routed again: 10
    cells added, removed, moved or resized: 0

All four spares come from the link group ``spare_g00``, which the spare step
put beside the two link gates and 3 um from the synchronizer. The router
rerouted the ten nets that the patch touches (the four new ones, the group's
two tie nets, the released ``link_enable``, ``stage2``'s true value,
``core_reset``'s and ``rst_n``'s branch) and no neighbour, with 0 DRC
violations and 0 antenna violations after detailed routing. No repair was
needed, so no spare buffer was used.

Sign-off
--------

The recorded run (``signoff run signoff/wgacc_1g_eco2.toml --record``) and
the run of ``make signoff`` on the same layout both ended in::

    SIGNOFF PASS wgacc_1g_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The first wrote ECO 2's rows of ``runs/signoff.csv``, and the ``record``
check of the second compared its figures with them. The frozen table and the
goals, from the recorded run::

    frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree,
            layer/V7, layer/M8, layer/V8, layer/M9: 0 changes each
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
    nets_rerouted 10 (at most 30)

Equivalence proved 73 of 73 outputs and 2,453 of 2,453 registers' next
states, clocks and resets equal to the resynthesized patched RTL. The
crossings check counted four reset crossings from ``rst_n``, the new stage's
among them, and the mutants check caught 30 of 30 mutants (20 of 20 in
control logic) with the patched benches.

.. list-table:: Timing of the spare top and of ECO 2 (sign-off, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``wgacc_1g_spare``
     - ``wgacc_1g_eco2``
   * - setup ``func`` at SS
     - +34.1 (the same path)
     - +34.0 (``egress_ready`` into the drain monitor)
   * - output setup ``func`` at SS
     - +116.6 (``stage2`` to ``egress_valid``)
     - +72.7 (``stage2`` to ``egress_valid``)
   * - hold ``func`` at FF
     - +15.7 (the same path)
     - +15.7 (``ahb_hwdata[22]`` to ``tile_base[22]``)
   * - hold ``shift`` at FF
     - +3.1 (the same path)
     - +3.1 (the same path)
   * - recovery of ``rst_n`` at SS
     - +949.1
     - +945.4

The new logic sits on the path from the synchronizer to both link ports,
whose output setup slack fell by 43.9 ps. The worst setup path, which the
change does not touch, moved by 0.1 ps, and the worst hold paths kept their
slack.

The link gate's own paths are reported by ``make link-path-eco2``
(``scripts/link_path_report.tcl``). It reads ECO 2's routed database and the
parasitics that the ECO stage extracted, with the slow and the fast corner
loaded together as in that stage. The figures below are from this target on
the rebuild of ECO 2 at commit ``d19872a`` (``make layout-eco2 THREADS=6``,
which also rebuilt the 1 GHz grade and both spare levels from synthesis), in
``build/wgacc_1g_eco2/reports/link_path.txt``::

    setup at slow, through the link gates: +37.9, u_reset_control.u_reset_sync.stage2$_DFF_PN0_/QN to ingress_ready
      spare_g00_nand0 (NAND2x1_ASAP7_75t_R): 18.0
      spare_g00_inv0 (INVx2_ASAP7_75t_R): 14.5
      link gates together: 32.6
      cells: u_reset_control.u_reset_sync.stage2$_DFF_PN0_ -> _07709_ -> _07710_ -> _07711_ -> spare_g00_nand0 -> spare_g00_inv0 -> _07713_ -> output1935 -> ingress_ready
    setup at slow, spare_g00_dffasr0 to the link ports: +175.4, spare_g00_dffasr0/QN to ingress_ready
    setup at slow, into spare_g00_dffasr0/D: +780.6, u_reset_control.u_reset_sync.stage2$_DFF_PN0_/QN to spare_g00_dffasr0/D
    hold at fast, through the link gates: +82.2, spare_g00_dffasr0/QN to egress_valid
    hold at fast, spare_g00_dffasr0 to the link ports: +82.2, spare_g00_dffasr0/QN to egress_valid
    hold at fast, into spare_g00_dffasr0/D: +35.0, u_reset_control.u_reset_sync.stage2$_DFF_PN0_/QN to spare_g00_dffasr0/D

Each gate's delay includes the wire into it, so the two together give the
time from ``_07711_``, the driver of the released ``link_enable``, to the
output of the inverter. These figures replace the ones that an uncommitted
script gave on the release 1.3 build, with one corner loaded at a time.

.. list-table:: Link gate figures, uncommitted script against ``make link-path-eco2`` (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - Release 1.3 build
     - Rebuild at ``d19872a``
   * - setup at SS, ``stage2`` through the gates to ``ingress_ready``
     - +37.9
     - +37.9
   * - ``spare_g00_nand0`` and ``spare_g00_inv0``
     - 18.0 and 14.5
     - 18.0 and 14.5
   * - the two spare gates together
     - 32.5
     - 32.6
   * - hold at FF, ``spare_g00_dffasr0`` to ``egress_valid``
     - +82.2
     - +82.2
   * - hold at FF, ``stage2`` to ``spare_g00_dffasr0/D``
     - +35.0
     - +35.0

Only the sum of the two gates differs, by 0.1 ps. The report adds the
unrounded arrivals (32.58 ps), and the old figure equals the sum of the two
rounded delays.

The target writes no report and exits non-zero when the database or its
SPEF is missing, when a named cell is not found, or when a check finds no
path. It was run once on each of these bad inputs, and make exited 2 each
time with no report left:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Error
   * - ``ECO2_ROUTED=build/wgacc_1g_eco2/missing.odb``
     - ``build/wgacc_1g_eco2/missing.odb is missing``
   * - ``ECO2_LINK_GATES="spare_g00_nand0 spare_g00_inv9"``
     - ``0 cells match spare_g00_inv9``
   * - ``ECO2_ROUTED=build/wgacc_1g_spare/power.odb``, the spare top, whose
       spares are still on their ties
     - ``no path for setup at slow, through the link gates``

Crossing bench and own checks
-----------------------------

``make own-checks-eco2`` runs from ECO 2's source root, whose links it
printed::

    build/wgacc_1g_eco2/src/build/wgacc -> /var/cache/wgacc-release13-build/wgacc_1g_eco2
    build/wgacc_1g_eco2/src/build/wgacc_part -> /var/cache/wgacc-release13-build/wgacc_part_1g_spare

The scan flush of the final netlists passed with the spare top's nine
chains (chain 8: 157 cycles, inverted, 0 of 80 bits wrong), the four-state
check gave 16 egress words after the core reset with no unknown control
output, and both latency runs, on the RTL and on the final netlists, gave
the grade's latencies (ingress register to the write 12 to 15 cycles and
tile bank read to egress 6 to 9 cycles at ``u_part0`` to ``u_part3``). The spare report listed the four spares in use and the two
rewired port gates and found no fault, the IR sums gave VDD 2.47% and VSS
2.19%, and the analysis across both levels gave flat timing and the model
check below.

The crossing bench (``make crossing-eco2``) ran the link test with 200
pulses on ``rst_n`` shorter than a ``clk`` cycle, at random phases, and
counted every handshake on both links from the fall until ``core_busy``
fell:

.. list-table:: Link tests of the crossing bench (seeds 1 to 3; clk 1.000 ns except on the released RTL, hclk 2.222 ns)
   :header-rows: 1
   :widths: 34 26 40

   * - Design
     - Runs
     - Words after the first ``clk`` edge
   * - ECO 2's RTL
     - simulator and Verilator, RTL and late synchronizer model
     - none in 12 runs; none at the first edge either
   * - ECO 2's final netlist with the spare partition's
     - simulator, RTL and late model
     - none in 6 runs (the late model resolved 97 to 105 falls late)
   * - the grade's RTL (expected to fail)
     - simulator and Verilator, late model
     - in 37 to 60 of 200 pulses a run: 218 words at the third edge and 96
       at the fifth in the simulator, 264 and 112 in Verilator
   * - the grade's RTL, pulses of 2.000 ns
     - simulator and Verilator, both models
     - none in 12 runs
   * - the released RTL at clk 1.111 ns, pulses of 2.222 ns
     - simulator and Verilator, both models
     - none in 12 runs

The grade's runs with the RTL synchronizer, which never resolves late, found
no late word, as expected. The tile drained tests of the bench also passed
on ECO 2's RTL in all 12 runs. The gate-level runs read the final netlists
that the bench printed (``build/wgacc_1g_eco2/final.v of 2026-12-22
04:43:25``, ``build/wgacc_part_1g_spare/final.v of 2026-12-22 04:37:51``).

Flat timing across the spare partition and ECO 2's top, with each level's
extracted parasitics: ``func`` setup +20.1 ps at SS and hold +14.1 ps at FF,
``shift`` hold +2.8 ps at FF, as across both spare levels. The model check
found none of 52 path groups optimistic by more than 5 ps (largest +0.8 ps).

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Cause and fix
   * - ``ODB-0372`` when the first spare input was taken off its tie
     - The spare step marks the ties and their nets do-not-touch, and the
       database refuses to disconnect a pin from such a net. The rewire
       procedure clears the mark on the spare and the tie net for the one
       disconnect and sets it again on the tie net, so repair in later steps
       still leaves the remaining spares alone.
   * - Removal at ``spare_g00_dffasr0/RESETN`` in ``shift`` at FF, -12 ps
     - In ``shift`` ``rst_n`` is timed as an input of ``clk``, and the first
       two synchronizer stages already had the hold check from ``rst_n`` cut
       there, because they are bypassed by ``test_mode`` and off the chains.
       The third stage is the same kind of flop and also off the chains, so
       ECO 2's ``shift`` constraints add it to that exception, with the reason
       in the SDC. In ``func`` the hold from ``rst_n`` is cut at every flop,
       so no removal check is timed there. The +972.6 ps that an earlier
       version of this record gave as the removal check in ``func`` is the
       recovery check at FF in the ECO stage's report.

Not checked
-----------

The new stage is not in the scan chains, like the first two, so the scan
flush does not cover it. Its asynchronous reset and its D are covered by the
crossing bench and by the block bench's core reset tests. The crossing bench
runs with the RTL synchronizer and a model that resolves a change a cycle
late, and with zero-delay cell models at gate level, so recovery and removal
windows and real metastability are not simulated.

``make own-checks-eco2`` was not run again after the link gate's report was
added to it. The report ran alone, by the same command line, on the rebuild
at ``d19872a``, and the rest of this record was not repeated on that
rebuild.
