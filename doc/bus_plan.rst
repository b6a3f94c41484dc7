.. Made by scripts/bus_plan.py (make bus-plan) from the flat timing of this run: wgacc_part routed layout from final.v with parasitics extracted into eco.spef; wgacc routed layout from final.v with parasitics extracted into eco.spef. Edits are lost on the next run.

Bus plan of the top level
=========================

The top level of ``wgacc`` wires only the channels between its partitions, because every bus passes
through the partitions with one register per station. A segment runs from one register to the next,
and its repeaters and layers are those of the top's own wiring in between. Its slack comes from the
flat timing of both levels with propagated clocks and 5% OCV, setup at the slow corner and hold at
the fast corner (ps).

The top's wires and repeaters were read from ``final.def``. Layers come from its routed wires.

Eastward broadcast bus
----------------------

The launch register beside the west edge of ``u_part0`` drives 295 bits. Each station takes its own
64 activation bits and forwards 231, so ``bus_in_act[255:192]`` of the other partitions is tied off
in the channel.

.. list-table:: Eastward bus by segment
   :header-rows: 1
   :widths: 16 14 14 9 11 12 8 8

   * - Segment
     - From
     - To
     - Bits
     - Layers
     - Repeaters
     - Setup
     - Hold
   * - ``bus launch -> u_part0``
     - launch register
     - station of u_part0
     - 295
     - M2, M3, M4, M5, M6, M7
     - 530 (4 a bit at most)
     - 650
     - 43
   * - ``u_part0 -> u_part1``
     - station of u_part0
     - station of u_part1
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6, M7
     - none
     - 490
     - 66
   * - ``u_part1 -> u_part2``
     - station of u_part1
     - station of u_part2
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6
     - none
     - 491
     - 66
   * - ``u_part2 -> u_part3``
     - station of u_part2
     - station of u_part3
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6
     - none
     - 483
     - 70

Westward drain chain
--------------------

The drain chain is 33 bits wide and has one register in every partition. The chain input of
``u_part3`` is tied off.

.. list-table:: Drain chain by segment
   :header-rows: 1
   :widths: 16 14 14 9 11 12 8 8

   * - Segment
     - From
     - To
     - Bits
     - Layers
     - Repeaters
     - Setup
     - Hold
   * - ``u_part3 -> u_part2``
     - chain register of u_part3
     - chain register of u_part2
     - 33
     - M2, M3, M4, M5, M6
     - none
     - 416
     - 132
   * - ``u_part2 -> u_part1``
     - chain register of u_part2
     - chain register of u_part1
     - 33
     - M2, M3, M4, M5, M6
     - none
     - 408
     - 135
   * - ``u_part1 -> u_part0``
     - chain register of u_part1
     - chain register of u_part0
     - 33
     - M2, M3, M4, M5, M6
     - none
     - 408
     - 135
   * - ``u_part0 -> drain register``
     - chain register of u_part0
     - top drain register
     - 33
     - M2, M3, M4, M5, M6, M7
     - 19 (1 a bit at most)
     - 676
     - 79

Clock trunk
-----------

The trunk runs east along the south corridor and taps up to the ``clk`` pin of each partition. The
arrival at each tap and the mean arrival at the partition's registers come from the flat clock
report. The step is the mean register arrival less that of the west neighbour, which adds to the
skew that a bus or chain segment between the two must absorb.

.. list-table:: Clock taps (ps)
   :header-rows: 1

   * - Tap
     - Buffers from clk
     - Layers
     - Tap, slow
     - Registers, slow
     - Tap, fast
     - Registers, fast
     - Step, slow
   * - ``u_part0``
     - 3
     - M2, M3, M4, M5, M6, M7
     - 104
     - 249
     - 61
     - 145
     - first
   * - ``u_part1``
     - 4
     - M2, M3, M4, M5, M6, M7
     - 141
     - 285
     - 84
     - 168
     - +36
   * - ``u_part2``
     - 5
     - M2, M3, M4, M5, M6, M7
     - 177
     - 322
     - 107
     - 192
     - +37
   * - ``u_part3``
     - 6
     - M2, M3, M4, M5, M6, M7
     - 205
     - 350
     - 126
     - 211
     - +28

The top's own registers see ``clk`` at 210 ps on average at the slow corner (199 to 219 ps).

Scan hops
---------

Chains 0 to 7 run through the top's ``clk`` flops, then through the same chain of each partition,
and return west along the corridor. The hops are timed in the ``shift`` mode.

.. list-table:: Scan hops by segment
   :header-rows: 1
   :widths: 16 14 14 9 11 12 8 8

   * - Segment
     - From
     - To
     - Bits
     - Layers
     - Repeaters
     - Setup
     - Hold
   * - ``top chains -> u_part0``
     - last top flop of each chain
     - u_part0
     - 8
     - M2, M3, M4, M5, M6, M7
     - 23 (5 a bit at most)
     - 6537
     - 81
   * - ``u_part0 -> u_part1``
     - u_part0
     - u_part1
     - 8
     - M2, M3, M4, M6
     - none
     - 9552
     - 79
   * - ``u_part1 -> u_part2``
     - u_part1
     - u_part2
     - 8
     - M2, M3, M4, M6
     - none
     - 9552
     - 79
   * - ``u_part2 -> u_part3``
     - u_part2
     - u_part3
     - 8
     - M2, M3, M4, M6
     - none
     - 9544
     - 83
   * - ``u_part3 -> scan_out``
     - u_part3
     - scan_out ports (corridor returns)
     - 0
     - none
     - none
     - 9129
     - 286
