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
     - 296
     - 0
     - 442
     - 52
   * - Westward drain chain
     - 33
     - 4, in 3 partitions and the top
     - M2, M3, M4, M5, M6, M7
     - 48
     - 0
     - 251
     - 74
   * - Store read bus
     - 256
     - none
     - M2, M3, M4, M5, M6, M7
     - 5
     - 0
     - 768
     - 157
   * - Ingress link
     - 38 in, 1 out
     - none
     - M2, M3, M4, M5, M6
     - 105
     - 0
     - 206
     - 31
   * - Egress link
     - 38 out, 1 in
     - none
     - M2, M3, M4, M5, M6, M7
     - 50
     - 0
     - 161
     - 27
   * - Scan chains
     - 8
     - none
     - M2, M3, M4, M5, M6, M7
     - 73
     - 0
     - 6596
     - 55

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

The partitions stand in two rows, ``u_part0`` and ``u_part1`` in the south row and ``u_part3`` and
``u_part2`` in the north row. The north row is mirrored (MY), so its bus inputs and drain outputs
face east. The bus runs east along the south row, turns north in the east margin (``u_part1 ->
u_part2``, the U-turn) and runs west along the north row. The launch register is placed in the west
end (its 295 flops lie between x = 21.3 and 66.6 um and y = 51.6 and 97.2 um) and drives 295 bits
into ``u_part0``. Each station takes its own 64 activation bits and forwards 231, so
``bus_in_act[255:192]`` of the other partitions is tied off in the channel.

The longest bit of the U-turn (``bus_in_act[191]`` of ``u_part2``) has 93.4 um of routed wire in the
top, summed over its nets in ``final.def``.

The skew of a segment is the clock arrival at its capturing registers less that at its launching
registers, at the slow (SS) and fast (FF) corners in ps. Each arrival is the mean over the registers
of a partition in the flat clock report, and for the launch register and the drain register the mean
over the top's own ``clk`` registers. A positive skew adds to the setup slack and takes from the
hold slack, and the slacks already include it.

.. list-table:: Eastward bus by segment
   :header-rows: 1
   :widths: 16 8 11 13 11 7 6 6 6 6

   * - Segment
     - Bits
     - Layers
     - Ends at
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
     - Skew, slow
     - Skew, fast
   * - ``bus launch -> u_part0``
     - 295
     - M2, M3, M4, M5, M6, M7
     - station of ``u_part0``
     - 63 (1 a bit at most)
     - none
     - 581
     - 52
     - +21
     - +9
   * - ``u_part0 -> u_part1``
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6, M7
     - station of ``u_part1``
     - none
     - none
     - 489
     - 67
     - +35
     - +23
   * - ``u_part1 -> u_part2`` (U-turn)
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6, M7
     - station of ``u_part2``
     - 233 (2 a bit at most)
     - none
     - 442
     - 63
     - +99
     - +62
   * - ``u_part2 -> u_part3``
     - 231 (+64 tied)
     - M2, M3, M4, M5, M6
     - station of ``u_part3``
     - none
     - none
     - 484
     - 69
     - +29
     - +20

Synthesis placed inverters behind the ``QN`` outputs of launching registers (295 on ``bus launch ->
u_part0``). They are logic, not repeaters, and are not counted above.

Westward drain chain
--------------------

The drain chain is 33 bits wide and has one register in every partition. It runs the other way, east
along the north row from ``u_part3``, south in the east margin (``u_part2 -> u_part1``, the U-turn)
and west along the south row to the top drain register. The chain input of ``u_part3`` is tied off.
The skew is taken as for the bus.

.. list-table:: Drain chain by segment
   :header-rows: 1
   :widths: 16 8 11 13 11 7 6 6 6 6

   * - Segment
     - Bits
     - Layers
     - Ends at
     - Repeaters
     - Hold buffers
     - Setup
     - Hold
     - Skew, slow
     - Skew, fast
   * - ``u_part3 -> u_part2``
     - 33
     - M2, M3, M4, M5, M6
     - chain register of ``u_part2``
     - none
     - none
     - 413
     - 132
     - -29
     - -20
   * - ``u_part2 -> u_part1`` (U-turn)
     - 33
     - M2, M3, M4, M5, M6, M7
     - chain register of ``u_part1``
     - 33 (1 a bit at most)
     - none
     - 251
     - 213
     - -99
     - -62
   * - ``u_part1 -> u_part0``
     - 33
     - M2, M3, M4, M5, M6
     - chain register of ``u_part0``
     - none
     - none
     - 409
     - 135
     - -35
     - -23
   * - ``u_part0 -> drain register``
     - 33
     - M2, M3, M4, M5, M6, M7
     - top drain register
     - 15 (1 a bit at most)
     - none
     - 677
     - 74
     - -21
     - -9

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
     - 5 (1 a bit at most)
     - none
     - 768
     - 157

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
     - M2, M3, M4, M5, M6
     - skid register
     - 104 (4 a bit at most)
     - none
     - 217
     - 31
   * - ``ingress_ready``
     - 1
     - M2, M3, M4, M5
     - port
     - 1 (1 a bit at most)
     - none
     - 206
     - 110
   * - ``egress ports``
     - 38
     - M2, M3, M4, M5, M6, M7
     - port
     - 49 (2 a bit at most)
     - none
     - 230
     - 50
   * - ``egress_ready``
     - 1
     - M2, M3, M4, M5, M6
     - egress buffer and register
     - 1 (1 a bit at most)
     - none
     - 161
     - 27

Synthesis placed inverters behind the ``QN`` outputs of launching registers (37 on ``egress
ports``). They are logic, not repeaters, and are not counted above.

Scan chains
-----------

Chains 0 to 7 enter at ``scan_in``, run through the same chain of each partition in bus order (east
along the south row and west along the north row), leave ``u_part3`` at its west edge beside the
west end and end in a section of the top's own ``clk`` flops, whose last flop drives ``scan_out``.
The returns end on a flop of the top, not on a port. The chains are timed in the ``shift`` mode.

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
     - 24 (3 a bit at most)
     - none
     - 6621
     - 75
   * - ``u_part0 -> u_part1``
     - 8
     - M2, M3, M4, M6
     - chains of ``u_part1``
     - none
     - none
     - 9551
     - 80
   * - ``u_part1 -> u_part2`` (U-turn)
     - 8
     - M2, M3, M4, M5, M6, M7
     - chains of ``u_part2``
     - 8 (1 a bit at most)
     - none
     - 9517
     - 83
   * - ``u_part2 -> u_part3``
     - 8
     - M2, M3, M4, M5, M6
     - chains of ``u_part3``
     - none
     - none
     - 9545
     - 84
   * - ``u_part3 -> top chains``
     - 8
     - M2, M3, M4, M5, M6, M7
     - first flop of each top chain
     - 12 (4 a bit at most)
     - none
     - 9256
     - 162
   * - ``top chains -> scan_out``
     - 8
     - M2, M3, M4, M5, M6, M7
     - port
     - 29 (5 a bit at most)
     - none
     - 6596
     - 55

Clock trunk
-----------

The trunk follows the bus. It runs east along the south corridor, north in the east margin and west
along the middle channel between the rows, and taps up to the ``clk`` pin on the south edge of each
partition. The arrival at each tap and the mean arrival at the partition's registers come from the
flat clock report. The step is the mean register arrival less that of the partition before it in bus
order, which adds to the skew that a bus or chain segment between the two must absorb.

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
     - 101
     - 246
     - 59
     - 143
     - first
   * - ``u_part1``
     - 4
     - M2, M3, M4, M5, M6
     - 137
     - 281
     - 81
     - 166
     - +35
   * - ``u_part2``
     - 7
     - M2, M3, M4, M5, M6, M7
     - 236
     - 381
     - 143
     - 228
     - +99
   * - ``u_part3``
     - 8
     - M2, M3, M4, M5, M6, M7
     - 265
     - 410
     - 163
     - 248
     - +29

The top's own registers see ``clk`` at 225 ps on average at the slow corner (213 to 237 ps).
