Closure of both levels: scan tails, top IR drop, probe and same-row benches
===========================================================================

The specification's limits changed after ``04-final-signoff``: the top's
``[power] macro_mw`` no longer names the register file, each partition copy
counts at the top with the power of its own run, the top gets the goal
``outline_aspect`` (3.6 to 4.4) and the partition the goal ``die_area_um2``
(4,650 to 4,690 um2). With them the top's power and IR checks could run for
the first time, and the open items of ``04-final-signoff`` were taken up.

Scan chain tails
----------------

Every chain had ended on a data flop without reset, so ``scan_out`` of both
levels stayed unknown to the end of the four-state run on the final netlists
(``ERROR scan_out[7:0] unknown in 536 samples, from 2224 to 597144 ps``). The
stitch script now moves the reset flop nearest to each chain's end into the
last place, in exchange for the flop there, and never ends a chain on a
synchronizer's first stage. Synthesis folds most of the top's synchronous
resets into the logic ahead of the flop, so the top's settings name its valid
and state bits as well. The floorplan check and the scan trace print each
chain's last flop, and the floorplan check failed all eight core chains of the
previous top layout (``chain 0 ends on u_bus_launch.bus_act[141]$_DFF_P_,
which has no reset``). Chain 8 takes its tail only from the AHB registers,
which ``hresetn`` resets, so that a fabric reset alone makes ``scan_out[8]``
known.

.. list-table:: Chain tails
   :header-rows: 1

   * - Chain
     - Partition
     - Top
   * - 0
     - ``g_lane[2].u_lane.forward_result``
     - ``u_egress_register.egress_valid``
   * - 1
     - ``g_lane[2].u_lane.forward_history``
     - ``u_core_control.ingress_open``
   * - 2
     - ``g_lane[3].u_lane.forward_history``
     - ``u_egress_buffer.arrival_valid``
   * - 3
     - ``u_drain.pending[0]``
     - ``u_core_control.configured``
   * - 4
     - ``g_lane[3].u_lane.forward_result``
     - ``u_ingress.classify_valid``
   * - 5
     - ``u_control.drain_word_valid``
     - ``u_core_control.tile_open``
   * - 6
     - ``u_station.station_drain_valid``
     - ``u_sequencer.issue_valid``
   * - 7
     - ``u_control.update_valid[1]``
     - ``u_sequencer.read_valid``
   * - 8
     -
     - ``u_control.u_ahb_slave.status_data[4]``

The first run of the four-state bench on the new top still failed
(``scan_out[7:0] unknown in 2 samples, from 2224 to 3336 ps``), because the
bench checked ``scan_out`` from the second ``clk`` edge with ``rst_n`` low.
The internal core reset begins at the third edge (Interface of the
weight-gradient accumulator, Resets), so a flop behind it is known from the
fourth. The bench now checks ``scan_out[7:0]`` from the fourth edge and the
other outputs as before. The check passes on the RTL, the synthesized and the
final netlists of both levels.

The re-stitched partition showed a second fault at sign-off: timing repair
had left one BUFx8 driving 146 SE pins of the scan_en tree, at 0.347 ns of
slew against 0.32 (``fail slew/func/SS: 146 pins over``). A slew margin of
20% at placement did not change it. The partition's final layout now comes
from the ECO stage, as the top's does, whose design repair mends the tree on
the routed wires.

Top power grid and IR drop
--------------------------

With the partitions counted, the first top run read 11.0% on VDD and 10.1%
on VSS (``fail drop/VDD: 11.018 % (at most 2), 77.1 mV at u_part1``). From
``ir/VDD.current.csv``, M9 segments carried 9.8 mA over 17 um from a source
point to the next M8 strap, which alone is about 40 mV at 0.25 ohm a um. The
analysis feeds a partition's current into the middle of each of its M6 supply
pins, and the middle of ``u_part1`` lay under a reserved M7 band, 10 um of M6
from the nearest M7 strap, so ``u_part1`` was worst. At the west end the store
macros read 24 mV with the partitions' power left out.

The fixes went into one run. The reserved bands now repeat at half the
partitions' pitch (13.25 um every 39.74 um, one third of M7), with a window
over the middle of each partition and over each channel, and three pairs of
0.544 um M7 straps in every window. A first try with bands over the channels
left the channels without M7, and the grid generator filled them with narrow
straps at the partitions' edges, which gave 232 router markers; that
arrangement was dropped at detailed routing. M8 straps are now 2 um wide every
10 um and M9 straps 2 um every 8 um. The source points now model each bump as
a 16 um pad over two M9 straps of its net, on the same 40 um map as before
(``scripts/bump_sources.py``).

.. list-table:: Top static drop (sign-off ``ir``, TT, workload ``test=workload``)
   :header-rows: 1

   * - Net
     - Before
     - After
     - Worst place after
   * - VDD
     - 11.02% (77.1 mV)
     - 1.59% (11.2 mV)
     - ``u_part2`` (271.62, 38.78)
   * - VSS
     - 10.14% (71.0 mV)
     - 1.41% (9.9 mV)
     - ``u_part0`` (112.64, 38.40)

The partitions' own runs read 0.65% on VDD and 0.71% on VSS, so the rails
sum to 2.24% (VDD) and 2.12% (VSS) of the 3% that the specification allows.
(This record first gave 2.30%, which added the partition's VSS drop to the
top's VDD drop.) Away from the
partitions' middles the top's drop is 2 to 4 mV, and the store macros read
3.7 mV (VDD) and 4.5 mV (VSS).

.. list-table:: Power on the workload, TT (136.9 mW)
   :header-rows: 1

   * - Part
     - mW
   * - four partitions, each with its own run's 30.77 mW
     - 123.1
   * - two store macros (5.2 from Liberty, 3.0 each from the limits)
     - 11.2
   * - the top's own cells without the clock tree
     - 1.9
   * - the top's clock tree and clock gates
     - 0.7

Benches
-------

The probe bench (``tb/probe``) counts macro enables, clock-gate enables and
bus fields against the specification's schedule. As an extra bench of both
configurations it catches the five power and idle survivors of
``04-final-signoff``: the partition's mutants go from 29 of 30 and 17 of 20 to
30 of 30 and 20 of 20, the top's from 19 of 20 control mutants to 20 of 20.
The same-row bench (``tb/same_row``) measures same-row updates at distances 1
to 6, 8, 10 and 12 at the bank macros: the bank row is issued again exactly 3
cycles after its previous issue below distance 3, and with no gap from 3 on.

Sign-off
--------

Both levels were signed off whole on the layouts of this commit with
``--record``, the partition first:

- ``SIGNOFF PASS wgacc_part: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``
- ``SIGNOFF PASS wgacc: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record``

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, worst mode and corner (ps)
     - +51.7 (func, SS)
     - +188.4 (func, SS)
   * - hold slack, worst mode and corner (ps)
     - +14.2 (FF)
     - +4.0 (shift, FF)
   * - clock latency and skew (ps)
     - 174, 24
     - 209, 21 (the top's own registers)
   * - placed cells, cell area (um2)
     - 10,104, 1,391
     - 9,338, 1,522
   * - power (mW), static drop
     - 30.77, 0.71% (estimates)
     - 136.9, 1.59% (estimates)
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - outline
     - 69.77 x 66.96 um (4,671.7 um2)
     - 389.12 x 96.12 um (4.05:1)

The project's own checks on the same layouts (``make own-checks``) passed:
scan flush (``SCAN PASS``), four-state reset on the final netlists
(``XPROP PASS``), latency on RTL and on the final netlists (``LATENCY PASS``
twice, 12 to 15 and 6 to 9 cycles), and flat timing over both levels (func
setup +40.2 ps at SS and hold +11.7 ps at FF, shift hold +3.6 ps at FF).

The partition's run above used its configuration from before the probe
bench was added, so its mutants read 96.7% and 85% there.

Clean checkout
--------------

``make signoff THREADS=8`` then ran in a fresh clone of commit 20dfe4e with
an empty ``build/``, and took 27 minutes 51 seconds. It rebuilt both
levels from the RTL to GDS, signed off the partition and then the top, and
ran the project's own checks on the same layouts:

- ``SIGNOFF PASS wgacc_part: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS wgacc: 29 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults``
- ``SCAN PASS``, ``XPROP PASS``, ``LATENCY PASS`` (RTL), ``LATENCY PASS``
  (final netlists), and the analysis with flat timing as above

``lock`` had nothing to compare in a clone outside the project's folder, and
passed in the working tree. ``record`` compared all 20 figures of the top and
15 of the partition with ``runs/signoff.csv`` and passed, and ``levels`` read
the partition's PASS. The bus plan that the analysis wrote was identical to
the committed one. The mutants reached 30 of 30 and 20 of 20 at both levels
with the extra benches. The sign-off notes that at a release only the
design's own bench counts, which gives 96.7% and 85% in the partition.

Review of the changes
---------------------

After the clean run, a review of the changed floorplan bands, power grid,
bump map and scan tails, from the requirements and the documents alone, found
no high-severity fault, two medium and six low ones (rows R3-1 to R3-8 of the design review). The
fixes changed documents and checks, and one rule of the stitch: chain 8 now
takes its tail only from the AHB registers. The source script now fails where
a pad does not cover two straps of its own net, and the floorplan check
compares its points with the sign-off configuration. It failed on a copy of
the layout with VDD and VSS swapped (``the VSS pad at (352.0, 88.0) covers 1
VSS straps, not 2``, 58 faults) and on a configuration with one point moved
(``the sources of ... are not those of the bump map over this layout``).
Rebuilt with these changes, the top's final DEF and GDS were bit for bit
those of the clean run above (same MD5 sums), since the stitch had already
picked an AHB register, so its sign-off stands for them.

Final clean checkout
--------------------

``make signoff THREADS=8`` ran again in a fresh clone of commit d97b7cc,
which holds the review's fixes, and took 31 minutes 7 seconds. Both levels
ended in SIGNOFF PASS as above (``wgacc_part: 28 passed``, ``wgacc: 29
passed``), the scan flush, the four-state reset check and both latency
benches passed, and flat timing gave the same figures. The final DEF and GDS
of both levels had the MD5 sums of the first clean run, and the bus plan was
again identical to the committed one. ``make check-floorplan`` then passed on
that build, the bump map check included. CI (``.ci/run``, 12 steps) passed on
another clone of the same commit with an empty ``HOME`` in 11 minutes 47
seconds.
