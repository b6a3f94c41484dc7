.. Made by scripts/bus_plan.py (make bus-plan) from run cb95e53 with the flat timing of wgacc_part routed layout from final.v with parasitics extracted into eco.spef and wgacc routed layout from final.v with parasitics extracted into eco.spef. Edits are lost on the next run.

Bus plan of the top level
=========================

Between the partitions the top level of ``wgacc`` wires only the channels, because the eastward bus
and the drain chain pass through the partitions with one register per station. The store, the
wavelet links and the scan ports stay at the west end. A segment runs from one register or port to
the next, and its repeaters and layers are those of the top's own wiring in between. Its slack comes
from the flat timing of both levels with propagated clocks and 5% OCV, setup at the slow corner and
hold at the fast corner (ps). Slacks of the port paths include the port budgets.

The top's wires and cells were read from ``final.def``. Layers come from its routed wires. Hold
buffers are told apart from repeaters by their instance names, because both use the same BUFx2 to
BUFx4 cells. The hold repair of the clock-tree, global-route and ECO stages names its buffers
``holdN``, and the other repairs name theirs ``rebufferN``, ``load_slewN``, ``max_lengthN``,
``inputN`` and ``outputN``.

Buses
-----

The stations of a bus are its pipeline registers, one in each partition and, for the drain chain,
the top drain register. The other buses run from one register or port to the next without one. The
slack is the worst of the bus's segments.

.. list-table:: Top-level buses
   :header-rows: 1
   :widths: 16 12 16 14 10 8 7 7

   * - Bus
     - Bits
     - Stations
     - Layers
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
   * - Eastward broadcast bus
     - 295
     - 4, one per partition
     - M2, M3, M4, M5, M6, M7
     - 196
     - 0
     - 483
     - 40
   * - Westward drain chain
     - 33
     - 4, in 3 partitions and the top
     - M2, M3, M4, M5, M6, M7
     - 8
     - 0
     - 408
     - 80
   * - Store read bus
     - 256
     - none
     - M2, M3, M4, M5, M6, M7
     - 0
     - 0
     - 784
     - 173
   * - Ingress link
     - 38 in, 1 out
     - none
     - M2, M3, M4, M5, M6, M7
     - 84
     - 0
     - 213
     - 31
   * - Egress link
     - 38 out, 1 in
     - none
     - M2, M3, M4, M5, M6, M7
     - 83
     - 0
     - 146
     - 23
   * - Scan chains
     - 8
     - none
     - M2, M3, M4, M5, M6, M7
     - 111
     - 0
     - 6590
     - 67

Stations and latency
--------------------

Every station adds one cycle. On the final netlists the latency bench measures 12, 13, 14, 15 cycles
from the ingress register to the write in ``u_part0`` to ``u_part3``. The write in ``u_part k``
follows k + 1 stations, so 11 cycles lie outside the stations. The eastward bus has 4 stations, and
the limit of 17 cycles allows 17 - 11 = 6, so 2 more registers could stand in the channels. The
drain chain counts the same way against the limit from a bank read to egress, because the words of
``u_part k`` pass k chain registers and the top drain register.

.. list-table:: Stations against the latency limits
   :header-rows: 1

   * - Path
     - Cycles, u_part0 to u_part3
     - Stations to u_part3
     - Other cycles
     - Limit
     - Stations allowed
   * - ingress register to the write
     - 12, 13, 14, 15
     - 4
     - 11
     - 17
     - 6
   * - bank read to egress
     - 6, 7, 8, 9
     - 4
     - 5
     - 11
     - 6

Eastward broadcast bus
----------------------

The launch register beside the west edge of ``u_part0`` drives 295 bits. Each station takes its own
64 activation bits and forwards 231, so ``bus_in_act[255:192]`` of the other partitions is tied off
in the channel.

.. list-table:: Eastward bus by segment
   :header-rows: 1
   :widths: 18 9 12 14 12 8 7 7

   * - Segment
     - Bits
     - Layers
     - Ends at
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
   * - ``bus launch -> u_part0``
     - 295
     - M2, M3, M4, M5, M6, M7
     - station of ``u_part0``
     - 196 (2 a bit at most)
     - none
     - 646
     - 40
   * - ``u_part0 -> u_part1``
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6, M7
     - station of ``u_part1``
     - none
     - none
     - 490
     - 66
   * - ``u_part1 -> u_part2``
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6
     - station of ``u_part2``
     - none
     - none
     - 491
     - 66
   * - ``u_part2 -> u_part3``
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6
     - station of ``u_part3``
     - none
     - none
     - 483
     - 70

Synthesis placed inverters behind the ``QN`` outputs of launching registers (295 on ``bus launch ->
u_part0``). They are logic, not repeaters, and are not counted above.

Westward drain chain
--------------------

The drain chain is 33 bits wide and has one register in every partition. The chain input of
``u_part3`` is tied off.

.. list-table:: Drain chain by segment
   :header-rows: 1
   :widths: 18 9 12 14 12 8 7 7

   * - Segment
     - Bits
     - Layers
     - Ends at
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
   * - ``u_part3 -> u_part2``
     - 33
     - M2, M3, M4, M5, M6
     - chain register of ``u_part2``
     - none
     - none
     - 416
     - 132
   * - ``u_part2 -> u_part1``
     - 33
     - M2, M3, M4, M5, M6
     - chain register of ``u_part1``
     - none
     - none
     - 408
     - 135
   * - ``u_part1 -> u_part0``
     - 33
     - M2, M3, M4, M5, M6
     - chain register of ``u_part0``
     - none
     - none
     - 408
     - 135
   * - ``u_part0 -> drain register``
     - 33
     - M2, M3, M4, M5, M6, M7
     - top drain register
     - 8 (1 a bit at most)
     - none
     - 665
     - 80

Store read bus
--------------

The 2 ``fakeram_256x128`` macros of the activation store are read at one address and give 128 bits
each straight to the launch register. The macros have a view for typical conditions only, so this
slack is an estimate.

.. list-table:: Store read bus
   :header-rows: 1
   :widths: 18 9 12 14 12 8 7 7

   * - Segment
     - Bits
     - Layers
     - Ends at
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
   * - ``store read -> bus launch``
     - 256
     - M2, M3, M4, M5, M6, M7
     - launch register
     - none
     - none
     - 784
     - 173

Wavelet ports
-------------

The ingress link enters on the west edge into the 2-entry skid register through its multiplexers,
and ``ingress_ready`` leaves from the skid register's room flag through a gate. The egress register
drives the egress link, and ``egress_ready`` returns to the egress buffer and register. Their slack
includes the port budgets of the constraints.

.. list-table:: Wavelet ports
   :header-rows: 1
   :widths: 18 9 12 14 12 8 7 7

   * - Segment
     - Bits
     - Layers
     - Ends at
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
   * - ``ingress ports``
     - 38
     - M2, M3, M4, M5, M6, M7
     - skid register
     - 82 (3 a bit at most)
     - none
     - 221
     - 31
   * - ``ingress_ready``
     - 1
     - M2, M3, M4, M5, M6
     - port
     - 2 (2 a bit at most)
     - none
     - 213
     - 83
   * - ``egress ports``
     - 38
     - M2, M3, M4, M5, M6, M7
     - port
     - 82 (3 a bit at most)
     - none
     - 246
     - 58
   * - ``egress_ready``
     - 1
     - M2, M3, M4, M5, M6
     - egress buffer and register
     - 1 (1 a bit at most)
     - none
     - 146
     - 23

Synthesis placed inverters behind the ``QN`` outputs of launching registers (1 on ``ingress_ready``,
38 on ``egress ports``). They are logic, not repeaters, and are not counted above.

Scan chains
-----------

Chains 0 to 7 enter at ``scan_in``, run through the same chain of each partition from west to east,
return west along the corridor from the ``scan_out`` pins of ``u_part3`` and end in a section of the
top's own ``clk`` flops, whose last flop drives ``scan_out``. The returns end on a flop of the top,
not on a port. The chains are timed in the ``shift`` mode.

.. list-table:: Scan chains by segment
   :header-rows: 1
   :widths: 18 9 12 14 12 8 7 7

   * - Segment
     - Bits
     - Layers
     - Ends at
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
   * - ``scan_in -> u_part0``
     - 8
     - M2, M3, M4, M5, M6, M7
     - chains of ``u_part0``
     - 32 (4 a bit at most)
     - none
     - 6609
     - 73
   * - ``u_part0 -> u_part1``
     - 8
     - M2, M3, M4, M6
     - chains of ``u_part1``
     - none
     - none
     - 9552
     - 79
   * - ``u_part1 -> u_part2``
     - 8
     - M2, M3, M4, M6
     - chains of ``u_part2``
     - none
     - none
     - 9552
     - 79
   * - ``u_part2 -> u_part3``
     - 8
     - M2, M3, M4, M6
     - chains of ``u_part3``
     - none
     - none
     - 9544
     - 83
   * - ``u_part3 -> top chains``
     - 8
     - M2, M3, M4, M5, M6, M7
     - first flop of each top chain
     - 53 (7 a bit at most)
     - none
     - 9194
     - 267
   * - ``top chains -> scan_out``
     - 8
     - M2, M3, M4, M5, M6, M7
     - port
     - 26 (4 a bit at most)
     - none
     - 6590
     - 67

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
     - M2, M3, M4, M5, M6
     - 104
     - 248
     - 60
     - 145
     - first
   * - ``u_part1``
     - 4
     - M2, M3, M4, M5, M6
     - 140
     - 285
     - 83
     - 168
     - +36
   * - ``u_part2``
     - 5
     - M2, M3, M4, M5, M6
     - 177
     - 321
     - 107
     - 191
     - +36
   * - ``u_part3``
     - 6
     - M2, M3, M4, M5, M6
     - 205
     - 350
     - 126
     - 211
     - +28

The top's own registers see ``clk`` at 211 ps on average at the slow corner (202 to 217 ps).
