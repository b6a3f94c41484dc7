Design plan of the weight-gradient accumulator
==============================================

``wgacc`` builds FP32 weight-gradient tiles from the backward-pass stream of
one 16-core cluster. Activations are loaded once into a store at the west end
of the block. Every nonzero BF16 delta is then multiplied with the tile's
activations, 16 per cycle, and the products are added into FP32 tile banks that
sit in four copies of one hardened partition, ``wgacc_part`` (instances
``u_part0`` at the west to ``u_part3`` at the east). While one bank of a
partition accumulates a tile, the other drains the previous tile onto the
egress link and clears itself behind the read. The tile banks follow the RAM
accumulation buffer with a pipelined adder and a spare result memory described
in "Hardware implementation of mapper for faster-than-Nyquist signaling
transmitter", section II.B (RAM based FTN mapper).

The block is built in ASAP7 for ``clk`` at 900 MHz (1,111 ps) at the SS corner
and for ``hclk`` at 450 MHz. What is seen at the ports and registers is given
in the interface specification (Interface of the weight-gradient accumulator).
This plan describes how the inside is built. Figures marked *estimate* rest
on the SRAM abstracts (LEF, and a Liberty view for typical conditions only) or
on cell counts that no synthesis has measured yet.

Units and data flow
-------------------

A delta travels west to east. It enters at the ingress on the west edge, is
queued, and the sequencer walks it over the tile's activation groups. For each
group the sequencer reads one 256-bit line from the activation store and sends
the delta, the line and the bank row east on the broadcast bus. Every partition
picks up its own 64 bits of the line and updates one bank row of four FP32
words. Drained words travel the other way, east to west, on the drain chain
and leave through the egress buffer on the west edge.

.. list-table:: Units of the top level
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ingress
     - 2-entry skid register on the link, channel decode, drop of zero and
       out-of-tile deltas, row offset ``r - row_base``
   * - delta queue
     - 16-entry FIFO of nonzero deltas (bank, bank base row, BF16 value),
       fall-through when empty
   * - activation loader
     - packs 8 activation wavelets into one 256-bit line and writes it into
       both store macros at the load pointer
   * - activation store
     - two ``fakeram_256x128`` at the same address, 256 bits per read
   * - sequencer
     - walks each delta over groups ``0 .. G-1``, one group per cycle, and
       holds back an update to a bank row that was issued less than 3 cycles
       earlier
   * - bus launch
     - launch register of the broadcast bus, beside the west edge of
       ``u_part0``
   * - drain
     - issues the bank-row reads, keeps the egress order and counts credits
       against the egress buffer
   * - egress
     - 24-entry fall-through buffer of FP32 words and the egress register
   * - control
     - AHB-Lite slave on ``hclk``, registers, command slot, status snapshot
       and the crossings

.. list-table:: Units of a partition
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - station
     - registers the eastward bus once, takes its own slice and forwards the
       rest
   * - lanes (4)
     - BF16 product, FP32 read-modify-write add with forwarding
   * - tile banks
     - four ``fakeregfile_128x64``, two per bank, so that bank 0 and bank 1
       each hold 128 rows of 4 FP32 words
   * - drain port
     - reads a row of the draining bank, clears it, and puts its four words
       onto the westward chain

Partition ``k`` lane ``l`` owns tile column ``16g + 4k + l`` of group ``g``,
and a delta with row ``r`` updates bank row ``(r - row_base) x G + g``. The
queue entry carries the bank base row ``(r - row_base) x G``, so the sequencer
only adds ``g``. Each bank keeps the geometry that ``START`` latched for it,
and every queue entry carries its bank. The sequencer and the drain use the
geometry of that bank, so two tiles of different shape can be in flight at
once.

The products are exact in FP32, so only the add rounds. Arithmetic rules,
register fields and the outcome of every command are in the interface
specification.

Activation loads against deltas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store macros are single-port, so a line write must never meet a delta
that still reads the store. We keep the ingress in order and let the
activation wavelet that completes a line wait at the classify stage while any
delta past classify (queued or still walking) has store reads left. Only
deltas older than that wavelet count, because the younger ones are behind it
in the skid register and can't pass it. The line is then written after every
older delta has read its activations and before any younger delta reads them.
For example, with delta D1 walking, activation wavelet A8 completing a line
and delta D2 behind A8, the line is written when D1 finishes, and D2 follows
on the next cycles.

Tiles, START and DRAIN
~~~~~~~~~~~~~~~~~~~~~~

``START`` opens a tile in the clear bank. ``DRAIN`` closes the open tile once
the other bank is clear. When the core takes ``DRAIN``, it holds
``ingress_ready`` low until the skid register and the classify stage are
empty, and only then closes the tile, so that every delta taken before the
command belongs to the closing tile. The sequencer finishes the deltas queued
for that bank, and the drain launches its first read no earlier than 6 cycles
after the last update for the bank was launched on the bus. Both go down the
same stations. An update launched at edge ``L`` is written in ``u_part k`` at
``L + 7 + k``, and a read launched at ``L + 6`` is taken there at
``L + 8 + k``, one edge after the write.

Broadcast bus and drain chain
-----------------------------

The eastward bus carries 295 bits into a partition. Each station registers it
once at the partition's west edge.

.. list-table:: Fields of the eastward bus
   :header-rows: 1
   :widths: 24 10 10 56

   * - Field
     - ``bus_in_``
     - ``bus_out_``
     - Use
   * - ``reset``
     - 1
     - 1
     - internal core reset, one cycle later at every station
   * - ``acc_valid``
     - 1
     - 1
     - an accumulation update this cycle
   * - ``acc_bank``
     - 1
     - 1
     - bank of the update
   * - ``acc_row``
     - 7
     - 7
     - bank row of the update
   * - ``delta``
     - 16
     - 16
     - BF16 delta
   * - ``act``
     - 256
     - 192
     - activation line, the partition uses bits 63:0
   * - ``drain_valid``
     - 1
     - 1
     - a drain read this cycle
   * - ``drain_bank``
     - 1
     - 1
     - bank to read and clear
   * - ``drain_row``
     - 7
     - 7
     - bank row to read and clear
   * - ``drain_select``
     - 4
     - 4
     - one-hot, bit 0 selects this partition
   * - total
     - 295
     - 231
     -

One netlist serves all four positions because every partition finds its own
data at the same pins. A partition uses ``bus_in_act[63:0]`` and sends
``bus_in_act[255:64]`` out on ``bus_out_act[191:0]``, so the next partition's
slice again arrives on bits 63:0. The drain select is rotated by one place,
``bus_out_drain_select = {bus_in_drain_select[0], bus_in_drain_select[3:1]}``.
For example, the drain unit sends ``4'b0100`` to read ``u_part2``.
``u_part0`` passes ``4'b0010``, ``u_part1`` passes ``4'b0001``, and ``u_part2``
finds bit 0 set. No strap pin or position parameter is needed. The top ties
``bus_in_act[255:192]`` of ``u_part1`` to ``u_part3`` and the chain input
``drain_in_`` of ``u_part3`` to zero, and the bus outputs of ``u_part3`` are
left unconnected.

The westward drain chain is 33 bits (``drain_*_valid`` and 32 data bits). Each
partition registers it once and puts its own words into the slots that arrive
empty.

Drain schedule
~~~~~~~~~~~~~~

The drain unit reads one bank row per 16-cycle frame. It launches the read for
``u_part0`` to ``u_part3`` at offsets 0, 2, 4 and 6 of the frame. Counting
edges from the frame start, a read for partition ``k`` launched at ``2k``
reaches the station of ``u_part k`` at ``2k + 1 + k``, and the macro takes the
address one edge later. The four words enter the partition's own chain
register on the next four edges, then cross ``k`` more stations and the top's
drain register.

.. list-table:: One drain frame, in edges from the frame start
   :header-rows: 1

   * - Partition
     - Launch
     - Station
     - Bank read
     - Own chain register
     - Top drain register
   * - ``u_part0``
     - 0
     - 1
     - 2
     - 3 to 6
     - 4 to 7
   * - ``u_part1``
     - 2
     - 4
     - 5
     - 6 to 9
     - 8 to 11
   * - ``u_part2``
     - 4
     - 7
     - 8
     - 9 to 12
     - 12 to 15
   * - ``u_part3``
     - 6
     - 10
     - 11
     - 12 to 15
     - 16 to 19

Word ``i`` of partition ``k`` reaches the top at ``4k + 4 + i``. Partition
``k`` is one station further east than ``k - 1`` in each direction, which adds
2 cycles to its round trip, and the launch offset adds another 2. Its first
word therefore comes exactly 4 cycles after that of ``k - 1``, which is the
time ``k - 1`` takes to send its four words. The next frame's first word comes
at 20, right after the last word at 19, so the egress sees one word per cycle
in column order. The same count shows that a partition's own words never meet
a word from the east. In the chain register of ``u_part0``, for example, the
slots at 3 to 6, 7 to 10, 11 to 14 and 15 to 18 belong to ``u_part0`` to
``u_part3`` in turn.

The egress buffer gives the drain its credits. A row is launched only when 16
entries are free, and an entry is freed when its word leaves on the egress
link. At full rate a word is taken 2 edges after it reaches the top drain
register, so when the next row must be decided (edge 15) ten words of the
current row have left and six have not. That needs 22 entries, and the buffer
has 24. Backpressure on the egress link stops the launches and loses no word.

Pipeline and latency
--------------------

From the ingress register to the update written in ``u_part3``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - ingress register (the wavelet is taken)
   * - 1
     - classify, row offset
   * - 2
     - bank base row, queue write (fall-through)
   * - 3
     - sequencer issue register
   * - 4
     - store macros take the read address
   * - 5
     - bus launch register
   * - 6 to 9
     - stations of ``u_part0`` to ``u_part3``
   * - 10
     - bank macro takes the read address, product stage 1
   * - 11
     - read data register, product stage 2
   * - 12
     - operand select (bank, forwarding), exponent compare, align
   * - 13
     - add
   * - 14
     - normalize, round, result register
   * - 15
     - bank macro takes the write

This is 15 cycles against the specification's 17. In ``u_part k`` the write
comes at edge ``12 + k``. The two spare cycles are all that is left for extra
stations, for instance a register in a channel. The macro timing comes from
abstract views for typical conditions only (access 218 ps, setup 50 ps), which
are used unchanged at the slow corner, so every slack through a macro is an
*estimate*.

From a bank read to the last word of that row on the egress link, for
``u_part3``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - bank macro takes the read address
   * - 1 to 4
     - words 0 to 3 into the chain register of ``u_part3``
   * - 5 to 7
     - word 3 in the chain registers of ``u_part2``, ``u_part1``, ``u_part0``
   * - 8
     - top drain register
   * - 9
     - egress register, ``egress_valid`` high

This is 9 cycles against the specification's 11, and ``6 + k`` cycles for
``u_part k``. The egress buffer must be fall-through, because a registered
buffer stage would add a cycle at every position.

Forwarding and the accumulation loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take update A and a later update B to the same bank row, ``d`` cycles apart.
B reads the bank at A's edge ``10 + d``. A is written at its edge 15, and the
bank model returns the old word when a read meets a write to the same row at
one edge. B's read therefore misses A when ``d`` is 5 or less. B loads its
read data register at A's edge ``11 + d`` and its align stage at A's edge
``12 + d``, and A's sum is in the result register from A's edge 14.

.. list-table::
   :header-rows: 1

   * - ``d``
     - Where B takes A's sum
   * - 1, 2
     - nowhere, A is still in the adder, so the sequencer stalls B
   * - 3
     - A's result register, straight into B's align stage
   * - 4
     - A's result register, into B's read data register
   * - 5
     - a copy of the result register one cycle older, into B's read data
       register
   * - 6 or more
     - the bank itself

Only the case ``d = 3`` lies on the loop, which runs from the result register
through operand select, align, add and rounding back to the result register
and spans exactly 3 cycles. The sequencer never issues the same bank and row
twice within 2 cycles, so the partition never stalls, and no backward signal
crosses the row of partitions. The row and bank compares are made a cycle
ahead of their use, so only the select itself lies on the loop path. Two of
the sources never match at once, because their updates would be less than
3 cycles apart. Same-row updates come closer than 3 cycles only for ``G = 1``
and ``G = 2``, which then run below full rate.

Partition boundary and budgets
------------------------------

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Bits
     - Edge
     - Budget
   * - ``clk``
     - 1
     - south
     - clock
   * - ``scan_en``
     - 1
     - south
     - constant 0 in ``func``
   * - ``scan_in``
     - 8
     - west
     - ``shift`` only
   * - ``scan_out``
     - 8
     - east
     - ``shift`` only
   * - ``bus_in_*``
     - 295
     - west
     - captured within 45%
   * - ``bus_out_*``
     - 231
     - east
     - valid by 40%
   * - ``drain_in_valid``, ``drain_in_data``
     - 33
     - east
     - captured within 45%
   * - ``drain_out_valid``, ``drain_out_data``
     - 33
     - west
     - valid by 40%

Every bus and chain port of a partition faces a station register of its
neighbour across one channel, and the top keeps the same shares on its side of
``u_part0``. One set of budgets therefore holds in all four positions. An
output leaves a register and is valid at the pin by 40% of the period. An
input is captured by a register within 45% of the period, setup included. The
remaining 15% pays for the channel wire, the clock skew between the two
partitions and the setup uncertainty.

.. list-table:: Budget of one crossing between partitions, at 1,111 ps
   :header-rows: 1

   * - Share
     - Percent
     - ps
   * - clock to the output pin of the sending partition
     - 40
     - 444
   * - channel wire, skew between the partitions, uncertainty (35 ps)
     - 15
     - 167
   * - input pin to the capturing register, setup included
     - 45
     - 500
   * - period
     - 100
     - 1,111

After the uncertainty, 132 ps are left for the wire and the skew, and the
clock tree plans for that. A partition's constraints give every bus and chain
port the rest of the period as its external delay, less the 35 ps setup
uncertainty, because the partition's own analysis charges that again: 1,111 -
500 - 35 = 576 ps on inputs and 1,111 - 444 - 35 = 632 ps on outputs, with a
minimum of 0 ps. A partition thus closes its outputs by 444 ps and its inputs
within 500 ps. The flat timing counts the uncertainty once and leaves the same 132 ps for the
wire and the skew. Hold across a channel depends on the real skew, so it is checked in
the flat timing at the fast corner, where buffers in the channel would mend
it. None were needed (Bus plan of the top level). In
``shift`` the scan ports of a partition take 30% of the 10 ns period on each
side, as at the top.

.. list-table:: Top-level port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``ingress_data``, ``ingress_tag``, ``ingress_valid``, ``egress_ready``
     - ``clk``
     - input delay 450 ps in ``func``
   * - ``egress_data``, ``egress_tag``, ``egress_valid``, ``ingress_ready``
     - ``clk``
     - output delay 500 ps in ``func``
   * - AHB-Lite inputs
     - ``hclk``
     - input delay 1,000 ps in ``func``
   * - AHB-Lite outputs
     - ``hclk``
     - output delay 1,000 ps in ``func``
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0 in ``func``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` and ``hclk`` at 10 ns
     - 30% of the period in ``shift``

The core's wavelet router both drives and samples the links, so each
returning ``ready`` has the budget of the data travelling in its direction.

Floorplan
---------

The RTL is frozen. The partition's outline was fixed at the freeze from 53%
utilization of the frozen RTL: a die of 69.77 x 66.96 um (4,671.7 um2) around
a core of 67.61 x 64.80 um. The top's die is 389.12 x 96.12 um. Later RTL
changes need a reason from a report, a review or a failing test.

Why the bus feeds through
~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions own M1 to M6. Over them the top has only M7, and in ASAP7 M7
runs north to south, while M8 and M9 carry power. An east-west bus can't fly
over the partitions, and no repeater could be placed under it there. The bus
and the drain chain therefore pass through the partitions on M4 and M6, with
one register per station, and the top wires only cross the channels between
them. The stations cost 4 of the 17 cycles, which the latency budget above
allows.

Partition
~~~~~~~~~

The partition outline is fixed at RTL freeze from 53% utilization (cells, taps
and macros over the core). The first synthesis gave about 1,200 um2 of cells
once the flops are scan flops, and the four register files of 8.36 x 33.6 um
take 1,124 um2, so the core needs (1,200 + 1,124) / 0.53, about 4,380 um2.

The height follows from the macros and the bus. The four register files stand
in one row along the south edge, 33.6 um high, and the 295 ``bus_in_`` pins
sit above them in a band free of macro obstructions, on every second M4 and
M6 track, which takes 30 um. With 1 um between them the core is 64.8 um high
(240 rows), so it is 67.6 um wide, and the die is 69.8 x 67.0 um. The first
estimate of 84 x 97 um assumed three times the cells.

From west to east a partition contains the station and the chain register by
the west edge, the four lanes in the middle, and the four bank macros in the
south-east. From west to east the macros are bank 0 and bank 1 of lanes 0 and
1, then bank 0 and bank 1 of lanes 2 and 3, so each lane pair connects to two
neighbouring macros. The macros have all their pins on M4 along their west
edge and obstruct M1 to M4. Each pin edge faces a 6 um channel of its own,
never a macro body, and the channel keeps room for about five hold buffers a
pin. The macro edges stand on a 0.432 um grid, 0.03 um east of an M5 track,
because a track just inside the pin edge left the router with spacing faults
at the pins.

Each ``bus_out_`` pin sits on the east edge level with the ``bus_in_`` pin of
the same name, so the top's wires run straight across the channels. The
rotation of the activation bits (``bus_out_act[i]`` is fed by
``bus_in_act[i + 64]``) therefore happens inside the partition, where the
192 wires cross the band from the station. The drain chain pins sit just above
the bus pins and the scan pins above them, in the same order on both edges,
``scan_in`` west and ``scan_out`` east. ``clk`` and ``scan_en`` are on the
south edge, facing the corridor of the top.

.. figure:: images/wgacc_part.png
   :width: 420

   The partition's final placement (``make pictures``): cells coloured by
   unit, the four bank macros with the partial placement blockages in front
   of their pin edges, and the bus band at the heights of the bus pins.

Top
~~~

The top's height is set by the two store macros (16.72 x 84 um) standing over
the 80 pins of the west edge: 7.7 um of pins on every second M4 track, 1 um
above the core's edge, and 1 um to spare give a core of 93.96 um and a die of
96.12 um. The partitions (67.0 um) and the 6 um corridor below them leave an
empty strip of about 20 um above the partitions, which is the price of the
4:1 outline with these macros.

.. list-table:: Width of the top
   :header-rows: 1

   * - Part
     - um
   * - west end, store macros and the top's logic
     - 68.7
   * - four partitions of 69.77 um
     - 279.1
   * - four channels, 8.0 um from the west end to ``u_part0`` and 9.72 um
       between partitions (the partitions stand on a 1.728 um grid so that
       their pins meet the top's tracks)
     - 37.2
   * - east margin for the scan returns down to the corridor
     - 2.1
   * - core margins, 1.08 um at each side
     - 2.2
   * - die
     - 389.1 x 96.1 um, 4.05 to 1

The corridor carries the clock trunk, ``scan_en`` and the scan returns,
because nothing else of the top can cross the partitions east to west. The
channels are at most 9.72 um against the specification's 10. Besides the
crossing wires they hold the hold buffers and the tie cells of the bus inputs.

.. list-table:: Regions and pins of the top
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Content
   * - west end, store macros
     - the two ``fakeram_256x128`` against the west edge, north of the
       wavelet pins, both with the pin edge facing east. The western macro
       faces a 5 um channel, the eastern one the logic strip.
   * - west end, logic strip
     - ingress, queue and egress at the south near the wavelet pins, AHB
       slave and crossings at the north, sequencer and bus launch at the east
       beside ``u_part0``
   * - west edge
     - wavelet links, ``clk`` and ``rst_n``, south of the store macros
   * - north edge, west quarter
     - AHB-Lite, ``hclk``, ``hresetn``
   * - south edge, west quarter
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - partitions
     - ``u_part0`` to ``u_part3`` from west to east, all in the same
       orientation

The channels beside the macros and between the partitions hold short rows.
A standard tap insertion can skip rows under 14 um beside a macro, and the
hold buffers there would then lie more than 30 um from a tap. The floorplan
therefore puts a tap at both ends of every row, at both levels.

The core's top level reserves one third of the M7 tracks over the block. We
block a band of 13.248 um (207 M7 tracks) in every 39.744 um across the whole
block, and no top wire, power included, uses these bands. The pitch is half
the partitions' pitch (69.77 um and a 9.718 um channel, 46 steps of the
1.728 um grid), so every partition sees the same bands on the same tracks.
Ten bands fit on the die, 34% of its width. They stand 13.25 um either side of a partition's middle, which leaves
a 26.5 um window over the middle of each partition and one over each
channel. A partition's middle needs M7 straps close by, because the IR
analysis feeds a hardened block's current into the middle of each of its
supply pins.

Clock tree
----------

Each partition builds its own tree from its ``clk`` pin on the south edge,
and the bank macros' clock pins are sinks of that register tree. Its
insertion delay is the same in every position and goes into the partition's
timing view. The top's ``clk`` enters on the west edge and runs as a trunk
east along the south corridor, with one tap up to the ``clk`` pin of each
partition. The top's tree treats each partition's clock pin as a sink with the
partition's insertion delay, so the stations, the launch register and the top
drain register see the clock at about the same time. Skew matters only between
neighbours on the bus and the chain, and has to fit the 132 ps above together
with the channel wire. The store macros' clock pins hang on the top's register
tree. ``hclk`` has a small tree of its own in the north of the logic strip.

Resets
------

``rst_n`` passes through the reset synchronizer (asynchronous assertion,
synchronous release), whose two flops are the only ones with an asynchronous
reset. The internal core reset is then stretched to at least 16 cycles. It
resets the top's flops synchronously and reaches the partitions as the
``reset`` field of the bus, one cycle later at every station. With 16 cycles
every station and chain register is in reset while the top still is, so a
word left in the drain chain can't leave after the reset.

When the reset field falls in a partition, the partition clears both banks
in 128 cycles, one row per cycle in all four macros. The top can't see the
clear, so it waits 136 cycles after its own reset ends before it raises
``ingress_ready``. That covers the 128 rows and the 5 edges that the reset
field takes to reach ``u_part3``, with 3 cycles to spare. Every clock gate is
enabled while the reset is asserted, so that the reset reaches the flops
behind it. ASAP7 scan flops have no asynchronous reset, so every other flop
that holds control state (valid bits, counters, pointers, state) uses a
synchronous reset. Data flops, whose contents are qualified by those, have
none.

The wavelet links close with the core reset. The top gates
``ingress_ready`` and ``egress_valid`` with ``link_open``, the AND of the
release synchronizer's output and ``!core_reset``, both flops, and gives the
ingress and the egress register the same gate on ``ingress_valid`` and
``egress_ready``, so the ports change only on ``clk`` edges and the units take
and hand over exactly what the ports do. The release synchronizer's output
falls at the second edge after ``rst_n`` falls and the internal reset begins
at the third (the third and fourth when the release synchronizer takes the
fall late), so a transfer while the gate is open meets units that are not yet
in reset, and the ports are known from the second edge of a power-up reset.
From that edge both links stay closed until the stretch ends, whatever the length of the pulse, and the ingress's own admission keeps
``ingress_ready`` low through the bank clear and the channel reload.

``hresetn`` is released synchronously to ``hclk`` and may be asserted at any
time, as AHB-Lite defines it. It is used directly as the synchronous reset of
the ``hclk`` flops, so the first transfer after it ends is taken. Two groups of ``hclk``
flops are not reset by it. The command slot with its operands is cleared only
by its acknowledge or by the ``hclk`` copy of the core reset. Because
``hresetn`` can fall at any phase, it reaches only the slot's request flop.
The 42 operand flops load whenever the slot is free and a command write or
the channel reload ends, on a condition without ``hresetn``, so the request
is never set over operands of an older command. The status
snapshot handshake is likewise left to finish, and a new snapshot request is
raised only once the old acknowledge has fallen. Otherwise a read in the first
cycle after ``hresetn`` meets the acknowledge of the abandoned read and
returns its old snapshot. The synchronizers and their holding flops have no
reset at all: the core-in-reset synchronizers and, from ECO 1, the tile
drained synchronizer and the flop that holds its last value. Where a flop
has both, ``hresetn`` wins over a set, and a set wins over a W1C clear.

Clock-domain crossings
----------------------

``clk`` and ``hclk`` are unrelated. Every crossing is a two-flop synchronizer
(``wgacc_sync``) or data that is held stable and qualified by one. Every
crossing path has a maximum delay of 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Direction
     - Scheme
   * - command request
     - to ``clk``
     - level held in the slot until the acknowledge, two-flop synchronizer
   * - command code and operands
     - to ``clk``
     - held in the slot from the write to the acknowledge, sampled by the core
       after the request synchronizer
   * - command acknowledge
     - to ``hclk``
     - two-flop synchronizer
   * - snapshot request
     - to ``clk``
     - two-flop synchronizer
   * - snapshot data, 32 bits
     - to ``hclk``
     - held in a core register while the acknowledge is high
   * - snapshot acknowledge
     - to ``hclk``
     - two-flop synchronizer
   * - core in reset
     - to ``hclk``
     - two-flop synchronizer

Commands use a four-phase handshake. ``STATUS.command_busy`` stays 1 until the
acknowledge has fallen again, so a new request never meets the old
acknowledge. A reset of either side alone therefore can't create or lose a
command.

The core-in-reset flag is a core flop that is set by the internal core reset
and cleared when the bank clear is done. Its ``hclk`` copy is the OR of two
synchronized signals: the flag, and the reset synchronizer's output, which
falls with ``rst_n`` before any core flop sees the reset. Each passes a
two-flop synchronizer, so the copy asserts and releases synchronously to
``hclk`` before it selects ERROR responses or cancels the slot. It rises
within three ``hclk`` cycles of ``rst_n`` falling, or of the internal reset
after a pulse too short for ``hclk`` to sample. Two more ``hclk`` flops hold
it for the time the flag needs to follow.

The core keeps its own copy of the channel numbers. Only a ``CHANNELS``
command that it takes changes them, so a fabric reset alone leaves them as
they were. When the ``hclk`` copy of the core reset rises, the slot is
cancelled and a reload is marked pending. Once the copy has fallen again,
after the bank clear, and the handshake is idle, the control unit loads the
value of the ``CHANNELS`` register into the slot as a command, which the core
takes at once. The reload waits for ``hresetn`` to be high, and its pending
state has no reset, so a fabric reset that outlasts the core's bank clear
(as at power-up) only delays it. ``STATUS.core_in_reset`` falls only when the ``hclk``
copy has fallen and the reload's handshake has completed, so the slot is empty
when it falls. The value crosses held in the slot, which ``hresetn`` doesn't
touch. A direct sample of the register flops could take a mixture of old and
new bits when ``hresetn`` hits during the sample.

Scan and clock gating
---------------------

Every flop except the two of the reset synchronizer is a scan flop. A
partition has 8 chains, stitched by location after placement, ``scan_in``
west and ``scan_out`` east. At the top, chain ``i`` (0 to 7) enters at
``scan_in[i]``, runs through chain ``i`` of ``u_part0`` to ``u_part3``, returns
west along the corridor and then through the top's own ``clk`` flops to
``scan_out[i]``. Chain 8 holds the ``hclk`` flops. Starting the chains at the
partitions keeps every partition pin connected as in the RTL, so that the
equivalence checks compare the partitions' scan inputs unchanged. Both clocks run at 10 ns in ``shift``.

Every chain ends on a flop with a synchronous reset, a valid or state bit,
so that ``scan_out`` is known after a functional reset. The stitch script
moves the reset flop nearest to each chain's end that no earlier chain has
taken into the last place, in exchange for the flop that stood there, so the
chains keep their lengths. A partition has only 13 such flops, so its tails
are the lanes' forwarding valids, the drain port's pending bit, the bank
control's valids and, for one chain, a station valid from the west edge. The
``clk`` chains of the top end on the core's valid and state bits, which the
internal core reset clears, so ``scan_out[7:0]`` is known from the fourth
``clk`` edge after ``rst_n`` falls. Chain 8 ends on an AHB register that
``hresetn`` resets, so ``scan_out[8]`` is known from the first ``hclk`` edge
with ``hresetn`` low, whatever the core does. The first stage of a
synchronizer never ends a chain.
``test_mode`` bypasses the reset synchronizer, and ``scan_en`` enables every
clock gate.

Clock gates are ASAP7 ICG cells behind ``wgacc_clock_gate``. They sit on the
station data (the valid and reset fields stay ungated), the lane pipelines,
the line buffer, the delta queue and the egress buffer.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Grid
   * - partition
     - M1 to M6
     - M1/M2 rails, M5 and M6 straps, supply pins on M6. The M5 straps also
       reach the M4 supply pins of the macros.
   * - top
     - M1 to M9
     - Three pairs of 0.544 um M7 straps in each window between the reserved
       bands, evenly spaced and clear of its edges, onto the
       partitions' M6 pins. M8 and M9 carry power only: 2 um straps, one of
       each net every 10 um on M8 and every 8 um on M9, where VDD stands at
       x = 8 um + 8k and VSS 4 um east of each. The M8 and M9 straps are the
       supply pins. The top's own cells get rails and M5/M6 straps as in a
       partition.

The specification allows a static drop of 3% per rail, and the drops of the
two levels add. We give 2% to the top (from the sources to the partition pins
and to the top's cells) and 1% to the inside of a partition, and each level's
limits hold its share. The percentages are of the typical corner's 0.7 V. The
partition's own analysis feeds it over all of its M6 supply pins.

The requirements give no bump map, so the top assumes one, which chip
integration has to confirm: the core's bumps stand on a 40 um map, one of
each net in every 40 um square, VDD from x = 12 um and VSS 20 um east of
each, in rows at y = 8, 48 and 88 um of the block. Each bump is a 16 um pad.
The M9 straps of a net stand 4 um either side of its bumps, so every pad
covers two straps and feeds them along 16 um. Over the 389.12 um die that is
30 VDD pads and 27 VSS pads, and three more VSS pads at x = 392 um overhang
the east edge and reach only its last strap. The block must therefore be
placed in R0 with its origin on the core's 40 um bump grid. Shifted by 20 um
in x the nets would swap columns, and shifted in y only two rows would fall
on the block. The sign-off's source points follow that map.
``scripts/bump_sources.py`` writes them from the layout's M9 straps and
fails where a pad does not cover two straps of its own net, and the
floorplan check compares them with the sign-off configuration. For the
analysis each ``fakeregfile_128x64`` draws
1.5 mW and each ``fakeram_256x128`` 3 mW, as the customer's requirements
assume (*estimate*), and each partition copy counts at the top with the
power of its own sign-off run.

A first grid with M9 straps every 40 um, M8 every 20 um, two M7 pairs in
each 20 um window and one source point a bump dropped 11.0% at the top.
The M9 straps carried about 10 mA each over 17 um to the next M8 strap, and
the middle of ``u_part1`` lay under a reserved band, 10 um of M6 from the
nearest M7 strap. The grid above gives 1.59% on VDD and 1.41% on VSS at the
top (run record Closure of both levels), which with the partition's 0.71% is
2.3% of the 3% a rail. The partitions draw 30.8 mW each (44 mA at 0.7 V) of
the top's 136.9 mW.

Threshold voltages
------------------

LVT is used freely. SLVT is kept for paths that miss without it, such as the
accumulation loop, and must stay at or below 35% of the cells at each level.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top's own
     - Block
   * - cells, planned
     - about 24,000
     - about 12,000
     - about 108,000
   * - cell area at 0.13 um2 a cell (*estimate*)
     - 3,100 um2
     - 1,600 um2
     - 14,000 um2
   * - macros
     - 4 ``fakeregfile_128x64``
     - 2 ``fakeram_256x128``
     - 18
   * - macro area (*estimate*)
     - 1,124 um2
     - 2,809 um2
     - 7,303 um2
   * - outline, first estimate
     - 84 x 97 um
     - 445 x 103 um
     -
   * - outline, as laid out
     - 69.8 x 67.0 um
     - 389.1 x 96.1 um
     -
   * - cells after first synthesis
     - 7,991
     - 6,100
     - 38,064
   * - of which flip-flops
     - 1,569
     - 2,429
     - 8,705

The first synthesis (the flow's ``synth`` stage of both levels, slow corner,
LVT and RVT) counted 7,991 cells in the partition, of which 28 are clock
gates, and 6,100 in the top's own logic, of which 48 are clock gates. The
partition is a third of the planned 24,000 cells. Its flops are the station
(295 bits), six pipeline stages in each of the four lanes and the drain port,
and its logic is mostly the four FP32 adders and BF16 multipliers. The plan's
estimate assumed far more logic for the same function, so the size is
corrected to the measured one, and the function stays as it is.

``LANES`` in ``wgacc_pkg`` stays 4. Only 3 or 4 fit this memory plan, and 4
comes nearest the planned size. Five lanes would need 320 activation bits per
cycle from a store that gives 256, and three register files per bank, 26
macros instead of 18.

With a third of the cells, the partition's outline at 53% utilization is about
half the first estimate, so the outline figures above are replaced by those
of the floorplan (see Floorplan).

ECO 1: tile drained flag
------------------------

ECO 1 adds ``STATUS.tile_drained`` (Interface specification, section Tile
drained flag) to the released top as a functional ECO on its routed
database. The partitions, the top's ports, pins and outline, its placement,
clock tree and M8/M9 grid stay as released. The released RTL, constraints and
flow scripts are not edited, so ``make`` still rebuilds release 1.0; the
change lives in ``eco/`` as patches that ``make`` applies to a copy of the
sources, and as the ECO stage that edits a copy of the released database.

Finding the last word
~~~~~~~~~~~~~~~~~~~~~

No word on the drain chain or in the egress buffer carries a tile marker, and
adding one would change the partitions and the buffer. We count words
instead. A new core unit, the drain monitor, sits beside the egress register.
The drain scheduler takes 16 credits when it launches a row and gets one back
each time a word moves from the buffer into the egress register, so the
credits in use are the words on their way to that register. When ``done``
rises, every row of the finished tile has been launched, and no row of the
next tile can be, because its drain starts only after its ``START`` and
``DRAIN``, on a later edge. The credits in use after that edge, ``24 -
credits`` less the move of that edge, are therefore the words of this tile and
of earlier tiles that have not yet moved into the egress register. The monitor
loads that count into a slot. Every loaded slot counts down on every move, and
the move made while a slot holds 1 takes this tile's last word into the
egress register. A flag then marks the register's word, and the next
accepted handshake on the link is that word.

At ``done`` the last row's final words are still in the partitions (the last
word reaches the top 4 cycles after ``done``), so a loaded count is at least
4. A second slot is needed because the next tile can finish its drain before
the last words of the previous one have left: with the link stalled, a tile of
one row starts its frame as soon as 16 credits are free, while up to 8 words
of the previous tile still wait in the buffer. A third tile can't finish
before the first has left, because its frame needs 16 free credits, so at
most 8 words are then in flight and all of them belong to the second tile. An
assertion in the monitor checks both claims.

Crossing to hclk
~~~~~~~~~~~~~~~~

The event crosses as a toggle. The accepted last word enters a four-stage
delay, whose output flips the toggle flop. The delay stages have the core's
synchronous reset, and the toggle holds its value while the internal reset
is high. The delay is there for the cut tile: after ``rst_n`` falls, the
port's ``egress_valid`` is low at once, but the egress register may still
make an internal handshake for up to three edges, until the internal core
reset rises. Those edges' events sit in the delay when the reset arrives and
are cleared with it, so a word that the link never accepted can't set the
bit. Tapping the port's ``egress_valid`` instead would bring the asynchronous
fall of ``rst_n`` to a flop's data input.

On the ``hclk`` side the toggle passes ``u_drained_sync`` (``wgacc_sync``,
two flops), and a flop holds its last synchronized value. A difference sets
``tile_drained`` unless the ``hclk`` copy of the core reset is high. The
toggle returns to 0 in the bank clear that follows the internal reset, at
least 16 ``clk`` cycles (17.8 ns) after the core-in-reset flag was set. By
then the flag has crossed (at most 3 ``hclk`` cycles and the crossing's
1.111 ns, 7.8 ns), whatever the length of the pulse on ``rst_n``, and the
copy stays high until the bank clear ends, 136 cycles later. So the return to
0 is always masked. Clearing the toggle with the internal reset itself would
race: after a pulse too short for ``hclk`` to sample the reset synchronizer's
output, the flag and the toggle would change on the same ``clk`` edge and
cross through two synchronizers with nothing to order them.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Direction
     - Scheme
   * - tile drained toggle
     - to ``hclk``
     - toggle flop, two-flop synchronizer, edge detect

Delay from the accepting ``clk`` edge at the nominal periods: the toggle
flips 4 ``clk`` edges later (4.4 ns, 2 ``hclk`` cycles) and reaches the
synchronizer within the crossing's 1.111 ns. The synchronizer's first stage
takes it at the next ``hclk`` edge, or one edge later where it resolves late,
the second stage one edge after that, and ``tile_drained`` is set at the next
edge. That is at least 4 and at most about 5.5 ``hclk`` cycles. ``hrdata``
shows the bit during the data phase, so a read whose data phase ends at
least one edge after the set sees it, hence 7 in the specification. A W1C
write meets the same window: it can't clear a tile whose set comes at or
after the end of its data phase, because a set wins, which covers every tile
accepted less than 4 cycles before that end.

``tile_drained`` is a W1C bit of the AHB slave with ``hresetn`` as its
synchronous reset. The synchronizer and the holding flop have no reset, so a
fabric reset drops an event that arrives while it is low, and the toggle is
known from the first bank clear after power-up. Added state: 18 ``clk`` flops
(two slots of a valid bit and a 5-bit count, the last-word flag, four delay
stages, the toggle) and 4 ``hclk`` flops.

Physical ECO
~~~~~~~~~~~~

ECO 1 was built as a functional ECO on the routed release 1.0 top, as this
subsection describes. Since the reset mend changed every top's RTL, the top
with ECO 1 (``wgacc_eco1``) is laid out anew from its RTL in the released
floorplan, and its ``[frozen]`` table keeps the released top's ports, pins,
pin order, outline and M8/M9 grid. The ECO stage (``eco/eco1.tcl`` with
``scripts/eco_cones.py``) stays in the tree, outside the build and CI, and
runs at commit ``022460a``.

The ECO stage starts from the top's final routed database of release 1.0.
It synthesizes the patched RTL with the project's settings, takes the fan-in
cones of the new and changed registers and outputs into the database (the
registers' names match, cone gates get new names), and removes the gates
that nothing reads any more. The changed cones are the monitor's, the ``hclk``
side's and the read data bit ``ahb_hrdata[4]``. Every cell of release 1.0 is
locked while the new cells are placed in free sites near the pins that they
connect, which puts them at the west end beside the egress register and the
AHB slave. The new flops become scan flops. The ``clk`` flops join the core
chain that passes nearest them and the ``hclk`` flops join chain 8, both in
the middle of the chain, so every chain still ends on its reset flop. Each
new flop's clock pin joins the leaf net of the released tree that clocks the
nearest ungated flop of its clock. Hold and slew repair of the new nets, if
needed, stays in the same stage, followed by incremental global and detailed
routing, fill and GDS.

The ECO's sign-off configuration holds the result to the released top in a
``[frozen]`` table (ports, pins, pin order, outline, placement, clock tree,
and the V7 to M9 grid) and to targets bounded from the patch's size. The
patch adds 22 flops and, by the cone comparison, 123 gates, and removes a few
gates of the read data bit. Its goals, set from that before the first run of
the stage: at most 400 cells added (logic, up to 30 hold and slew buffers, and
as many new fill cells again), at most 1,500 removed (the dead gates and the
fill cells under about 80 um of new cells), none moved and none resized, and
at most 600 nets rerouted (the new nets, the nets that gain or lose a pin, and
neighbours that the detailed router moves to make room). The sign-off counts
no fill cells, so the bound on removed cells is loose.

The patched block testbench judges bit 4 of every ``STATUS`` read against the
last words that it sees accepted at the egress port, and a crossing bench
(``eco/tests/crossing``) runs the reset control, the drain monitor and the
control unit alone, with random ``hclk`` phases, short and long core resets,
W1C writes and fabric resets, in both simulators and with the late-resolving
synchronizer model.

Speed grade 1 GHz
-----------------

The second speed grade runs ``clk`` at 1.000 ns (1 GHz) with the function of
release 1.1, ``STATUS.tile_drained`` included. It has two levels of its own,
``wgacc_part_1g`` (module ``wgacc_part``, four instances) and ``wgacc_1g``
(module ``wgacc``), built beside ``wgacc_part``, ``wgacc`` and
``wgacc_eco1``, which keep building bit for bit and stay signed off. The
partition's RTL is the released one and the top's is that of the ECO 1 patch.
Unlike ECO 1, both levels are synthesized whole at 1.000 ns. A die takes one
grade.

The 1 GHz top is a drop-in for the released one. It keeps the outline of
389.12 x 96.12 um, the ports, the pins and their order, and the partition
keeps its outline of 69.77 x 66.96 um and its place in the row. The channels,
the reserved M7 bands, the M8 and M9 grid and the layers (signals on M2 to M6
in the partition and on M2 to M7 at the top, supply up to M9) are those of
release 1.0.

Sources and benches
~~~~~~~~~~~~~~~~~~~

``make`` assembles a source root for the grade from the released RTL and
benches, applies the ECO 1 patches and then the grade's own,
``grade1g/bench.patch`` and ``grade1g/rtl.patch``. Inside that root,
``build/wgacc`` and ``build/wgacc_part`` are the folders of ``wgacc_1g`` and
``wgacc_part_1g``, so every bench, scan flush, four-state check, latency run
and flat timing of the grade reads the 1 GHz netlists.

The block and same-row benches derive ``hclk`` from the ``clk`` period (twice
it plus 1 ps, so that the phase drifts), and the probe bench takes exactly
twice. At 1.000 ns that gives 2.001 ns instead of 2.222. The bench patch
therefore takes the ``hclk`` period from the plusarg ``+hclk_period_ns``,
whose default keeps the released clocks, and the grade's design description
passes 2.222 ns. The patch changes only how the clocks, and the bounds that
depend on their ratio, are set.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - 35 ps, 8 ps
   * - ``hclk``
     - 2.222 ns
     - 10 ns
     - 70 ps, 8 ps

Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF. Every crossing
between the clocks and every asynchronous input (``rst_n``) has a maximum
delay of 1.000 ns, one core period. The top's port budgets keep their values
in ps (Top-level port budgets), so the logic behind them loses the full
111 ps of the shorter period.

A partition's budgets are derived as in Partition boundary and budgets, now
at 1,000 ps, and one set again serves all four positions.

.. list-table:: Budget of one crossing between partitions, at 1,000 ps
   :header-rows: 1

   * - Share
     - Percent
     - ps
   * - clock to the output pin of the sending partition
     - 40
     - 400
   * - channel wire, skew between the partitions, uncertainty (35 ps)
     - 15
     - 150
   * - input pin to the capturing register, setup included
     - 45
     - 450
   * - period
     - 100
     - 1,000

.. list-table:: External delays of a partition in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Maximum
     - Minimum
   * - ``bus_in_*``, ``drain_in_*``
     - input 515
     - input 30
   * - ``bus_out_*``, ``drain_out_*``
     - output 565
     - output -30
   * - ``scan_in``, ``scan_out``
     - 300 (30% of the period)
     - 0

As before, a maximum delay is the neighbour's share less the 35 ps setup
uncertainty (1,000 - 450 - 35 ps on inputs, 1,000 - 400 - 35 ps on outputs).
After the uncertainty, 115 ps are left for the wire and the skew, against
132 ps at 900 MHz.

The released budgets had a minimum of 0 ps on both sides, although every bus
and chain input is launched by a register, the neighbour's station or the
top's launch register. The partition's hold repair then had to assume data
that changes at the clock edge, and it put hold buffers on every bus and
drain input. The grade raises the input minimum of ``bus_in_*`` and
``drain_in_*`` to 30 ps. In return, ``bus_out_*`` and ``drain_out_*`` must
hold their data until 30 ps after the mean clock arrival
(``set_output_delay -min -30``). The two figures must match, because the
sending partition guarantees 30 ps and the receiving one counts on 30 ps.
A partition whose outputs were free to change at the edge
would pass its own run while its neighbour's hold repair counted on time that
nobody provides.

The skew between neighbours is not part of these figures. The top's trunk
brings the clock to the four partitions about 35 to 40 ps apart at SS, the
eastern one later, so the receiver of the eastward bus is clocked after its
sender. That skew is carried by the real launch (clock to output, the port
buffer and the channel wire) and must be shown by flat hold at FF across
both 1 GHz levels at every segment. This includes ``u_part0`` behind the
top's launch register, which kept the least flat hold in release 1.0
(+43 ps at FF, against 66 to 70 ps between partitions). The grade's bus plan
shows it segment by segment.

Tile drained flag
~~~~~~~~~~~~~~~~~

The bounds of ECO 1 rest on its four ``clk`` stages being two ``hclk``
cycles (Crossing to hclk). At 1.000 ns four stages are 4.0 ns, 1.8 ``hclk``
cycles, and the earliest set would come 3.8 cycles after time 0, below the
specification's 4. The grade's RTL patch adds a fifth ``clk`` stage to the
drain monitor's delay, 5.0 ns or 2.25 ``hclk`` cycles, so the earliest set
comes at 4.25 cycles. The latest set comes at 5.25 cycles, or at 6.25 where
the synchronizer's first stage resolves a cycle late. A read sees it one
``hclk`` edge later, so the 7-cycle bound holds as specified and leaves
0.75 cycle (1.67 ns) for the wire delay of the crossing, which its 1.000 ns
maximum delay bounds.

The new stage has the core's synchronous reset like the other four, so the
events of a cut tile are still cleared. The toggle's return to 0 comes at
least 16.0 ns after the core-in-reset flag is set, against at most 7.7 ns for
the flag to cross (3 ``hclk`` cycles and 1.000 ns), so it stays masked. The
monitor has 19 ``clk`` flops.

Closure
~~~~~~~

The grade may use SLVT as well as LVT and RVT (the released levels use LVT
and RVT only), with at most 35% SLVT cells at each level. Synthesis and
repair choose the threshold voltage by slack: LVT where RVT can't close a
path, SLVT only where LVT can't. Power is recovered last, by swapping cells
back to a higher threshold voltage wherever the routed database has the
slack.

The baselines come from release 1.1. The partition's worst paths are the
FP32 adder's alignment in the lanes (``u_add.align_smaller``), mostly RVT,
with +51.7 ps at sign-off and +40.2 ps in flat timing at 1.111 ns. At
1.000 ns about 71 ps must therefore be found in flat timing, some 12 ps more
than the partition's own run suggests, so the partition's own setup target
is at least +12 ps. The top with ECO 1 had +93.3 ps on ``egress_ready`` into
the drain monitor's slots. That is an input path whose 450 ps budget stays,
so it reads about -18 ps at 1.000 ns. Its cone gets a target of its own,
judged at the first placement.

Release 1.0 has about 5,900 hold buffers, 1,157 in each partition and 1,296
at the top, 12% of the placed cells. The grade aims at no more than half of
that at each level (578 and 648) and removes them at their cause:

- the register files' clock arrival, 36 to 41 ps after the mean of the flops
  at SS,
- the store macros' clock arrival,
- the partition's input minimum delays (above),
- the scan order.

Useful skew is allowed only with a written reason and with a bound that keeps
every port path within its budget. The RTL is changed for timing only after
three recorded layout attempts at the path have failed.

Power
~~~~~

The static drop stays at most 3% a rail, 1% inside the partition and 2% at
the top. The macros' powers scale with the clock, to 1.67 mW for each
``fakeregfile_128x64`` and 3.34 mW for each ``fakeram_256x128``
(*estimate*). Scaled with the clock alone, the drops of release 1.0 become
about 1.77% at the top (``VDD``) and 0.79% in the partition (``VSS``), and at
most 2.5% summed on a rail, before the leakage of the SLVT cells.

Views
~~~~~

``make views`` writes the grade's views into ``build/views/wgacc_part_1g``
and ``build/views/wgacc_1g``, named after the level (``wgacc_1g.lef``,
``wgacc_1g_slow.lib``), while the cells inside keep the module names
``wgacc_part`` and ``wgacc``. An integrator tells the grades apart by the
file names, by the library name inside each Liberty file, which carries the
level name (``wgacc_part_1g_slow`` against ``wgacc_part_slow``), and by the
views manifest, which names the level of each file. The LEF of the 1 GHz top
equals that of release 1.0 in pins and outline, so the core's floorplan
takes either grade.

Spare cells and ECO 2
---------------------

No released level has spare cells, so a change after tape-out has needed new
base layers, as ECO 1 did. The 1 GHz grade therefore gets a base with spare
cells, and the first change made on it is ECO 2, a metal-only fix of the reset
control. The spare levels are ``wgacc_part_1g_spare`` (module ``wgacc_part``,
four instances) and ``wgacc_1g_spare`` (module ``wgacc``). ECO 2 is
``wgacc_1g_eco2`` (module ``wgacc``), built on the routed ``wgacc_1g_spare``.
The five released levels (``wgacc_part``, ``wgacc``, ``wgacc_eco1``,
``wgacc_part_1g`` and ``wgacc_1g``) keep their behaviour and their layouts bit
for bit.

The spare levels are the grade with spares added in the layout. They take its
RTL, constraints and limits under the new names. The spare top keeps the
release 1.0 top's ports, pins, pin order, outline and M8/M9 grid, so a core's
floorplan takes it like either grade. The spares are not part of the
synthesized netlist, and the spare report counts them apart.

Sources
~~~~~~~

The grade's source root links ``build/wgacc`` to ``wgacc_1g``, so a check run
from there never reads a spare netlist. The spare levels have a source root of
their own, a copy of the grade's sources with the grade's patches and
``spare/bench.patch``, whose ``build/wgacc`` and ``build/wgacc_part`` are the
folders of ``wgacc_1g_spare`` and ``wgacc_part_1g_spare``. ECO 2 has another
with the same sources, whose ``build/wgacc`` is ECO 2's folder and whose
``build/wgacc_part`` is the spare partition's. The link test is part of the crossing bench,
which is not copied into the roots and runs on their RTL and netlists. Every check of the grade (scan flush, four-state check, latency
runs, crossing bench) runs on both spare levels and on ECO 2 from these roots.

Spare groups
~~~~~~~~~~~~

Spares come in groups of 15 cells, each group with a tie cell of each kind.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Cell
     - Count
     - Typical use
   * - ``INVx2``
     - 2
     - inversion, a small driver
   * - ``BUFx4``
     - 1
     - driver for a long or loaded rewired net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - one signal gated by another
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
     - two-way select, two gated terms combined
   * - ``XOR2x1``
     - 1
     - compare, toggle
   * - ``SDFHx1``
     - 2
     - register, stitched into a scan chain when used
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - ties of the group's inputs
   * - ``DFFASRHQNx1``
     - 1, in two top groups only
     - further stage of the reset synchronizer

The top group beside the gates that drive ``ingress_ready`` and
``egress_valid`` and the one beside the reset control add the
``DFFASRHQNx1``. It may serve only as a further stage of the reset
synchronizer, with D from the synchronizer's last stage and RESETN from
``rst_n``. Any other flop with an asynchronous reset on the raw ``rst_n``
breaks the reset scheme that the sign-off's crossings check accepts, in which
each stage of the synchronizer feeds one flop.

We aim at about 2% of each level's placed standard cells. Spares serve fixes of
a few gates, such as the four cells of ECO 2, and a fix needs its gates near the
logic that it changes. A change of ECO 1's size (22 flops and about 120 gates)
needs new base layers in any case. Twelve groups give the partition 180 cells,
1.9% of its about 9,250 placed cells, and the top 182 cells, 2.1% of about
8,550. Fourteen groups at the top would be 2.5%, while twelve already reach
the whole west end (Places of the groups). A group covers about 2.0 um2, so the
partition gains about 24 um2, 0.5% of its 4,380 um2 core, and keeps its
outline.

In one row a group is 7.34 um long. In the partition it must also fit the
channels between two register files, where 4 um are left between the macros'
halos and 3.78 um between their end caps. Two rows (3.73 um) would fill that
gap to its last site, so a group stands in three rows stacked, 2.54 um wide
and 0.81 um tall (3.02 um wide with the asynchronous flop).

The spares are RVT. An unused spare only leaks, and an RVT group leaks about
2 nW at the typical corner, against about 20 nW in LVT and 200 nW in SLVT. The
power recovery stage swaps LVT and SLVT cells to slower ones by slack and
leaves RVT cells alone, so a spare keeps the type that an ECO plans with.

Every input of a group's cells is tied to the group's ``TIELOx1``, the flops'
D, SI and SE included, and the asynchronous flop's SETN and RESETN to the
group's ``TIEHIx1``. The outputs are left open. The gates, the ties and the
tie nets are marked do-not-touch, so repair never resizes, buffers or removes
them, and an ECO finds the tie nets by name. The flops are left free, so that the clock
tree builder can hang them on its leaves. Instances are named
``spare_gNN_<cell>`` (for example ``spare_g03_nand1``) and the tie nets
``spare_gNN_lo`` and ``spare_gNN_hi``.

Clocks and scan
~~~~~~~~~~~~~~~

Each spare flop's CLK is joined to the net of the ``clk`` port, or of the
``hclk`` port for three top groups, before the clock tree is built. The flop
then becomes a sink of the ungated tree like any register, and a metal change
that uses it leaves the tree as it is.

The scan stitcher, the chain tracer of the scan flush bench and the floorplan
check skip a spare flop while its SE is on a tie, so the chains carry the
grade's flops, eight in a partition and nine at the top. The released benches
are not edited, so the tracer takes this rule from ``spare/bench.patch`` in the
spare source root. An ECO that uses a spare ``SDFHx1`` stitches it into the
nearest chain by metal (SE to ``scan_en``, SI and Q into the chain), so the
design stays full scan and the scan flush covers the flop. The asynchronous
spare stays out of scan like the reset synchronizer.

Places of the groups
~~~~~~~~~~~~~~~~~~~~

``scripts/spare_plan.py`` reads the grade's placed layout of the same netlist
and the units of the placement picture, and writes the planned places before
the spare level's layout starts. Each unit gets one group among its cells that
lie in the box from the 25th to the 75th percentile of the unit's x and y,
at the one of them farthest from the groups placed so far. The rest go to the
cells farthest from any group. A few rounds of moves, each group within its
own set of places, then shorten the longest distance from a standard cell to a
group. The top does the same for the cells of the west end, west of the
partitions. It also puts a group at the gates that drive ``ingress_ready`` and
``egress_valid``, which the specification asks for within 15 um of them, and
one at the reset control. Three top groups are on ``hclk``: the unit group
with the most ``hclk`` registers among its 20 nearest, and two more among the
``hclk`` registers.

The spare level's own placement differs from the grade's, because the top's
synthesis sees the spare partition's timing model and the placer spreads the
cells around the fixed groups. The units move by several microns, and the
link gates moved by up to 15 um in a first trial. The report therefore takes a
unit's region as the box from the 10th to the 90th percentile of its cells,
twice as wide as the box that the plan picks from, and the spare step fixes
the two link gates beside the link group before the cells are spread. That is
the only placement of a logic cell by hand in this job.

The specification allows no standard cell farther than 25 um from a group,
which bounds the wire that a fix adds. With a spare 25 um away, a net goes out
and back over up to 50 um, about 8.7 fF with the kit's wire figures. An RVT
``NAND2x1`` at SS takes up to about 55 ps longer into that than into one gate
input, so a fix at the limit needs that much slack on its path, and the
group's ``BUFx4`` serves a longer net. The plan puts the farthest cell 18.6 um from a
group in the partition and 19.6 um at the top's west end, from cell centres to
group centres on the grade's placement. The spare report measures from each
cell's centre to the nearest point of a group on the spare levels' own
layouts: 15.8 um in the partition and 21.1 um at the top's west end in the
release 1.3 run.

The flow's spare step (``flow/spares.tcl``, turned on only by the spare levels'
settings) runs in the global placement stage before the cells are spread. Each
group goes to the free stack of three rows nearest its planned place and is
fixed there (FIRM). At the top the gates of ``ingress_ready`` and
``egress_valid`` are then fixed in the free sites nearest the link group's
east edge. A partial blockage that a group lands in, such as the
hold-buffer room in front of a macro's pin edge, is split around the group,
because the placer's checks refuse a fixed cell under a blockage.

The spare report (``make spares``, ``scripts/spares.py``) lists the groups by
place and unit, the cell types, the tie of every input, the clock net of every
spare flop traced to its port and the farthest standard cell from a group. For
ECO 2 it also lists each spare used and what it does. It fails on a floating
spare input and on an unused spare output that drives a net.

ECO 2
~~~~~

ECO 2 was a metal-only change of the routed ``wgacc_1g_spare``. Under the
reset control of the time, a pulse on ``rst_n`` shorter than a ``clk`` cycle
whose fall the release synchronizer took late opened both links again at the
fifth edge, while the core was already in reset. ECO 2 rewired four spares of
the link group into a third synchronizer stage and a gate that held the links
closed while ``core_reset`` was high. Every level now closes its links with
the core reset (section Resets), which covers that case, so the spare
top needs no ECO. ``wgacc_1g_eco2`` hands off the routed spare top under its
own name: its build copies the spare top's synthesis and routed database, and
its sign-off holds it to the released top's ports, pins, pin order, outline and
M8/M9 grid, as the spare top's does. The ECO script
(``eco2/eco2.tcl``), its RTL patch (``eco2/rtl.patch``) and the link-path
report (``scripts/link_path_report.tcl``) stay in the tree, outside the build
and CI, and run at commit ``022460a``.

Derivative in a 3:2 outline
---------------------------

Some cores have a slot of about 3:2 for the block, no larger than the released
top. For them we build ``wgacc_2x2`` (module ``wgacc``), a new top level
around the released partition, which it takes unchanged from the partition's
views and GDS. The four partitions stand in two rows of two, ``u_part0``
south-west and ``u_part1`` south-east in R0, ``u_part2`` north-east and
``u_part3`` north-west mirrored about the y axis (MY). The bus and the drain
chain run as a U: east along the south row, north in a margin along the east
edge, and west along the north row. The specification limits the outline to a
width over height of 1.35 to 1.65 and a die of at most 37,400 um2. The
released levels keep building bit for bit.

Its RTL is the base RTL with ECO 1's ``STATUS.tile_drained``. Clocks, modes, ports and budgets are the
released top's, ``clk`` at 1.111 ns and ``hclk`` at 2.222 ns, both at 10 ns in
``shift``. No register is added anywhere, so the latencies stay at 15 of 17
and 9 of 11 cycles.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

``make derivative-sources`` copies the released RTL and benches into a source
root of the derivative's own and applies ``eco/rtl.patch``,
and ``eco/bench.patch``. Inside that root ``build/wgacc`` is the derivative's
folder and ``build/wgacc_part`` the released partition's,
so every bench and check run from there reads the derivative's top and the
released partition. The top is synthesized whole from the patched RTL at
1.111 ns, and that netlist is the reference for equivalence. Every flop
except the two of the reset synchronizer is a scan flop.

The constraints are the released top's. One figure of the constraints comes from the layout: the port budgets count
from a register whose clock arrives at the mean of the top's own registers.
The constraints pick that register with the sign-off's mean-arrival procedure
on this layout, as in the release, so the arrival is this layout's own and is
given in the derivative's run record.

The layout settings are the released top's with two measures of the 1 GHz
grade, which change no constraint. The store macros' clock leaves hang one
tree level higher, because in release 1.0 they were clocked after the
registers that write them and hold repair spent 730 buffers on their data
inputs. Each scan chain runs through one clock net's flops before the next,
because shift hops between clock branches took most of the scan paths' hold
buffers.

Outline
~~~~~~~

The partition is 69.768 x 66.96 um, and two rows of it set the height. The
store macros (84 um) and the 80 west pins below them need only 93.7 um.

.. list-table:: Height of the derivative
   :header-rows: 1

   * - Part
     - um
   * - core margin, south
     - 1.08
   * - corridor for the south row's clock trunk and ``scan_en``, 6 um, up to
       the released 0.192 um y grid (south row at y = 7.104)
     - 6.024
   * - south row
     - 66.96
   * - middle channel for the north row's clock trunk, 8 um, up to the y grid
       (north row at y = 82.176)
     - 8.112
   * - north row
     - 66.96
   * - halo of 1 um above the north row, and the rest of an even number of
       rows
     - 1.524
   * - core margin, north
     - 1.08
   * - die (core 149.58 um, 554 rows of 0.27 um)
     - 151.74

The west end holds the two store macros (16.72 um each) with the 5 um channel
between them and a logic strip east of them, 58.44 um in all. The top's own
cells came to 1,243 um2 in the first synthesis, flops counted as their scan
twins, which at the top's 45% utilization need 2,763 um2. The store macros
stand against the north edge, so the area below them (38.44 x 64.58 um,
2,482 um2) takes cells too. With it the strip would need only 1.9 um, so it
stays at the flow's least of 20 um (2,992 um2 over the full height), and the
west end has about twice the area that the cells need.

.. list-table:: Width of the derivative
   :header-rows: 1

   * - Part
     - um
   * - core margin, west
     - 1.08
   * - west end, two store macros, their channel and the logic strip
     - 58.44
   * - channel to the west column, 8 um, up to the 1.728 um x grid
       (column at x = 69.120)
     - 9.60
   * - west column (``u_part0``, ``u_part3``)
     - 69.768
   * - channel between the columns, 8 um, up to the x grid (column at
       x = 148.608)
     - 9.72
   * - east column (``u_part1``, ``u_part2``)
     - 69.768
   * - east margin for the U-turn, 8 um, up to whole sites
     - 8.046
   * - core margin, east
     - 1.08
   * - die
     - 227.502

The snap to the x grid makes each channel 8 to 9.728 um wide, within the
specification's 10 um. The die is 227.50 x 151.74 um, 34,521 um2 (limit
37,400 um2, and the released top has 37,403 um2), and its aspect is 1.499
(limit 1.35 to 1.65).

.. list-table:: Regions and pins of the derivative
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Content
   * - west end, north
     - the two ``fakeram_256x128`` against the west edge, MY with their pin
       edges facing east, from y = 66.624 um to the top of the core
   * - west end, logic strip and below the store macros
     - AHB slave and crossings at the north, ingress, queue and egress at the
       south near the wavelet pins, sequencer, bus launch and the drain's
       receiving register at the east beside the west pins of ``u_part0``
   * - west edge
     - wavelet links, ``clk`` and ``rst_n`` from y = 2.08 um, below the store
       macros, at the released positions
   * - north edge, west quarter
     - AHB-Lite, ``hclk``, ``hresetn`` over the logic strip, at the released
       x positions
   * - south edge, west quarter
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` at the released
       positions
   * - partitions
     - ``u_part0`` at (69.120, 7.104) and ``u_part1`` at (148.608, 7.104) in
       R0, ``u_part3`` at (69.120, 82.176) and ``u_part2`` at (148.608,
       82.176) in MY

.. figure:: images/wgacc_2x2.png
   :width: 700

   The derivative's final placement from its first layout run (``make
   pictures``): cells coloured by unit, the partitions with their
   orientations, the reserved M7 bands, and the bus's path along the
   partitions' bus bands with its turn in the east margin.

The mirrored row
~~~~~~~~~~~~~~~~

Every partition pin must lie on a track of the top, or the router can't reach
it cleanly. The kit's tracks are M4 in y at a pitch of 0.048 um from 0.012 um,
M5 in x at 0.048 um from 0.012 um, M6 in y at 0.064 um from 0.016 um and M7 in
x at 0.064 um from 0.016 um. The partition's bus, drain and scan pins are on
M4 and M6 at its east and west edges, and ``clk`` and ``scan_en`` on M5 at its
south edge.

Both rows stand on the released y grid of 0.192 um (4 M4 pitches, 3 M6
pitches), so the M4 and M6 pins keep their places against the tracks. MY
leaves every height as it is and maps x to 69.768 - x. ``clk``, 9.084 um from
the partition's west edge, then lies at 60.684 um, and ``scan_en`` moves from
11.052 to 58.716 um. Each of these is 0.012 um past a multiple of 0.048 um,
which is where the M5 tracks lie, because 69.768 - 2 x 0.012 is a whole
number of M5 pitches (1,453). The columns stand on the released 1.728 um
x grid (36 M5 pitches, 27 M7 pitches, 32 sites), so these pins meet the top's
M5 tracks in both orientations. The floorplan check turns the partition's LEF
pins by each instance's orientation and holds them to the DEF's tracks.

R180 would also bring the north row's bus inputs to the east edge, but it
can't be used (Design review of the weight-gradient accumulator plan, DV-1).
Turned, a pin at height y moves to 66.96 - y. The partition is 1,395 M4
pitches high but 1,046.25 M6 pitches, so the M4 pins come to lie 0.024 um off
the M4 tracks and the M6 pins 0.016 um off the M6 tracks. Moving the row puts
the M4 pins back on track only by an odd multiple of 0.024 um, and the M6 pins
only by 0.016 um plus a multiple of 0.064 um. The first is always an odd
multiple of 0.008 um and the second an even one, so no place of the row puts
both on track. R180 would also turn the ``clk`` pins to the north edge, away
from the middle channel.

The U-turn
~~~~~~~~~~

In the east margin the bus turns north. ``u_part1`` has its ``bus_out_``
(231 bits), ``drain_in_`` (33) and ``scan_out`` (8) pins on its east edge, and
mirrored, ``u_part2`` has the partners of each on its own east edge at the
same height in the partition, 75.072 um higher (one partition and the middle
channel). Each of the 272 wires leaves on its pin's own M4 or M6 track into
the margin, rises 75.072 um on a vertical layer (M3, M5 or M7) and returns on
the same track height into ``u_part2``. The pins stand in the same order at
both ends, so no wire needs to change places with another. The wires do cross,
since every stub passes the vertical runs of the wires above or below it, but
only between layers. The pin band is 19.5 um high, less than the rise, so
every vertical run overlaps every other in y and needs a track of its own.

.. list-table:: Vertical tracks in the east margin (8.046 um, from x = 218.376 um to the core's edge)
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks
     - Taken
     - Free
   * - M3
     - 0.036
     - 223
     - none
     - 223
   * - M5
     - 0.048
     - 167
     - one pair of supply straps (x = 222.78, 222.972 um), about 8
     - about 159
   * - M7
     - 0.064
     - 125
     - one pair of supply straps (x = 222.148 to 223.78 um), about 27
     - about 98
   * - total
     -
     - 515
     -
     - about 480, for 272 wires

The margin lies in the M7 window east of the last reserved band, so the
reserved third of M7 costs nothing here. Counted with a third of M7 reserved
(83 tracks), the free tracks are about 465, and the wires take 58% of them.
At full use the three layers give about 59 free tracks a micron with the
reserved third (27.8 on M3, 20.8 on M5, 10.4 on M7), so 272 wires need at
least 4.6 um. The 8 um margin leaves the rest for the clock trunk's rise, the
buffers that repair puts on these long wires and the router's detours around
their pins. In the first layout run, global routing found its tightest spot
at the margin's corner above the scan pins of ``u_part1``, (218.9, 67.3) to
(221.2, 69.5) um, at 114% of what detailed routing can fill there, with 0.4%
of the die above 100% and no overflow left.

The U-turn hop is timed against the partition budgets like every other hop:
the sender's outputs are valid by 40% of the period, the receiver captures
within 45%, and 15% (167 ps) pays for the wire, the skew and the 35 ps
uncertainty. At global route of the first run, the U-turn wire with the buffer
that repair put on it took about 79 ps at SS from ``u_part1``'s pin to
``u_part2``'s. ``u_part2`` is clocked about 100 ps after ``u_part1`` (Clock
trunk), which gives that time back for setup. For hold the step is about
72 ps at FF, which the partition's own clock-to-output covers (about 150 ps at
FF from its ``clk`` pin).

The drain chain crosses the U-turn the other way, from ``u_part2`` to
``u_part1``, where the step counts against setup. The skew (about 100 ps), the
wire (about 80 ps) and the uncertainty add up to about 215 ps, more than the
channel's 167 ps. That hop closes only because the released partition's drain
paths are shorter than their shares. At global route it kept +343 ps with the
partition's timing models, so flat timing judges it, hop by hop in the
derivative's bus plan.

Clock trunk
~~~~~~~~~~~

Each partition builds its own tree from its ``clk`` pin on its south edge, as
released. MY keeps that pin on the south edge, so the north row's pins face
the middle channel. The top's trunk follows the bus. A head buffer by the
``clk`` pin drives a trunk east along the south corridor, with a repeater and
a tap under ``u_part0`` and ``u_part1``. Two repeaters in the east margin, at
the corridor's height and at the middle channel's, take it north, and it runs
west along the middle channel with a repeater and a tap under ``u_part2`` and
``u_part3``. The top's own register tree hangs on the head buffer's net, as
released. Every hop of the bus then has its receiver clocked after its
sender, as in the released row, and the U-turn has the largest step, because
the trunk rises 75 um between those two partitions. The drain chain sees the
same steps with the opposite sign.

.. list-table:: Expected clock arrival at each partition's ``clk`` pin, ps from the ``clk`` port (global route of the first run, top with the partition's timing models, capture side with 5% OCV)
   :header-rows: 1

   * - Partition
     - SS
     - Step from the sender, SS
     - FF
     - Step from the sender, FF
   * - ``u_part0``
     - 103.3
     -
     - 68.4
     -
   * - ``u_part1``
     - 139.7
     - +36.4
     - 94.6
     - +26.2
   * - ``u_part2``
     - 239.9
     - +100.2 (U-turn)
     - 166.4
     - +71.8 (U-turn)
   * - ``u_part3``
     - 273.6
     - +33.7
     - 193.7
     - +27.3

The final arrivals are in the clock report of the derivative's run record.
At the same global route the bus hops kept these slacks with the partition's
timing models. They are a first check of the trunk, and the flat figures come
from the derivative's bus plan.

.. list-table:: Bus and drain hops at global route of the first run (ps, partition timing models)
   :header-rows: 1

   * - Hop
     - Setup, SS
     - Hold, FF
   * - bus launch register to ``u_part0``
     - +678.4
     - +61.2
   * - ``u_part0`` to ``u_part1``
     - +671.7
     - +65.6
   * - ``u_part1`` to ``u_part2`` (U-turn)
     - +628.8
     - +63.1
   * - ``u_part2`` to ``u_part3``
     - +668.3
     - +64.5
   * - drain, ``u_part2`` to ``u_part1`` (U-turn)
     - +343.4
     - +216.4
   * - drain, ``u_part0`` to the top
     - +665.9
     - +67.5

We also weighed two trunks from one root, one for each row (design review
DV-2). Balancing them would put ``u_part0``'s tap about 80 ps later at SS, and
flat hold on the launch segment, +43 ps at FF in release 1.0, would drop to
about -4 ps (*estimate*) in front of 295 bus inputs. A north trunk fed from
the west would also reach ``u_part3`` before ``u_part2``, against the bus
order. One trunk in bus order keeps ``u_part0``'s tap first, right behind the
head buffer as in the release.

M7 bands, grid and bumps
~~~~~~~~~~~~~~~~~~~~~~~~

The reserved M7 bands follow the released rule. Their pitch is half the
columns' pitch of 79.488 um, 39.744 um, and each band is a third of it,
13.248 um (207 tracks), placed so that a window of 26.496 um stands over the
middle of each column and one over each channel. The bands lie 13.248 um
either side of a column's middle, at 8.388 to 21.636 um and 48.132 to
61.380 um in the partition's coordinates, as released. They are symmetric
about the partition's middle (34.884 um), so a mirrored partition sees the
same bands on the same tracks.

.. list-table:: Reserved M7 bands of the derivative (um)
   :header-rows: 1

   * - Band
     - x from
     - x to
     - Over
   * - 1
     - 0
     - 11.268
     - west end, cut at the die's edge
   * - 2
     - 37.764
     - 51.012
     - west end
   * - 3
     - 77.508
     - 90.756
     - west column
   * - 4
     - 117.252
     - 130.500
     - west column
   * - 5
     - 156.996
     - 170.244
     - east column
   * - 6
     - 196.740
     - 209.988
     - east column

The six bands take 77.508 um of the 227.502 um width, 34.1%. Windows stand
over the store macros, over the west channel, over the middle of each column
(90.756 to 117.252 um and 170.244 to 196.740 um), over the channel between
the columns and over the east margin.

The grid is the released top's. Each window holds three pairs of M7 straps,
except the last, which the die's edge cuts to two, 17 pairs in all. They land on
the partitions' M6 supply pins, which run the full width of the partition
(x = 1.08 to 68.688 um, symmetric about its middle), twelve of each net up to
y = 61.52 um, so the straps meet them in either orientation. The top's IR
analysis feeds a partition's current into the middle of each supply pin,
under the window over its column's middle. M8 and M9 keep the released
pitches over the new die (M9 ``VDD`` at x = 8 um + 8k and ``VSS`` at
x = 4 um + 8k, 28 straps a net, and M8 every 10 um, 15 straps a net).

The assumed bump map is the released one extended over the new height, in
rows at y = 8, 48, 88 and 128 um. A fifth row at 168 um would not fit. Each
row has six ``VDD`` pads (x = 12 to 212 um) and five ``VSS`` pads (x = 32 to
192 um), 24 and 20 in all. A ``VSS`` pad at 232 um would overhang the east
edge beyond the last ``VSS`` strap, so the analysis has none there. The block
must be placed in R0 with its origin on the core's 40 um bump grid, as
released, and chip integration has to confirm the map. The IR split stays 2%
at the top and 1% inside a partition, with the macro powers of the release
(1.5 mW a register file, 3.0 mW a store macro, *estimate*). The partition is
unchanged, so its share is its own sign-off figure of release 1.0.

Scan chains
~~~~~~~~~~~

Chain ``i`` (0 to 7) enters at ``scan_in[i]`` on the south edge and runs
through chain ``i`` of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``
in bus order, crossing the U-turn between the second and the third. It leaves
``u_part3`` at that partition's west edge, which the mirror puts beside the
west end, and runs through a band of the top's own ``clk`` flops from east to
west to ``scan_out[i]``. The released chains had to return west along the
corridor, and here the U brings them back by itself. Chain 8 holds the
``hclk`` flops. Every chain ends on a flop with a reset, as released.

Checks
~~~~~~

The derivative is signed off with its own configuration and limits. From its
source root the project's own checks run the scan flush, the four-state reset
check and the latency bench on its final netlists, the latency bench on its
RTL, the crossing bench (the tile drained tests and the link tests) on its
RTL and the link tests on its final netlists, the hold buffer count by class
against ECO 1's top, the analysis across the released partition and the
derivative with its bus plan, and the static drop of each rail summed over
both levels.

Low-power revision of the 900 MHz block
---------------------------------------

The released partition draws 30.77 mW on the workload at TT, and 19.98 mW of
that goes to its four register files (sign-off of ``wgacc_part``, the same in
every release run). Of these, 19.37 mW are the energy of their clock pins. The
kit's ``fakeregfile_128x64`` takes 1.345 pJ on each edge of ``rclk`` and of
``wclk`` whether it is read, written or idle, and the released RTL clocks both
pins on every cycle. The store macros at the top (``fakeram_256x128``,
1.345 pJ an edge on ``clk``) are the same case on a smaller scale. The
low-power revision gates each SRAM's clock by its accesses, on two new
levels beside the released ones, for release 1.5. The nine released levels
keep building bit for bit and stay signed off. A die takes one variant.

.. list-table:: The revision against the released 900 MHz block
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Low-power revision
   * - levels
     - ``wgacc_part_lp`` (module ``wgacc_part``, four instances, one
       netlist) and ``wgacc_lp`` (module ``wgacc``), both laid out anew
   * - function
     - the base RTL with the ECO 1 patch and the revision's own
       ``lp/rtl.patch``, synthesized whole. Function, latencies, throughput
       and the tile drained bounds are those of release 1.1 at 900 MHz.
   * - change
     - one kit clock gate (``ICGx1_ASAP7_75t_R`` behind
       ``wgacc_clock_gate``) in front of each SRAM, enabled by that macro's
       accesses or the core reset, with ``scan_en`` as its test enable.
       Nothing else in the RTL changes.
   * - clocks, modes, ports
     - as released: ``clk`` 1.111 ns and ``hclk`` 2.222 ns in ``func``, both
       10 ns in ``shift``, the same uncertainties, port names and prefixes,
       nine scan chains
   * - budgets
     - the top's as released. The partition's bus and drain ports keep the
       released maxima (576 ps in, 632 ps out) and take the 1 GHz grade's
       minima (30 ps in, -30 ps out), since both new levels are built to
       that set.
   * - outline, floorplan
     - partition 69.77 x 66.96 um with the released pin places, macro row
       and bus band. Top 389.1 x 96.1 um with the released floorplan, bus
       plan, bumps and M7 bands.
   * - power goals
     - sign-off power on the workload at TT, with the specification's
       per-macro figures added as released: at most 22.0 mW a partition and
       at most 100 mW for the block
   * - hold
     - hold buffers removed at their cause with the 1 GHz grade's methods,
       and hold repaired in ``shift`` at FF as well as in ``func``
   * - layers, IR split, threshold voltages
     - as released (LVT and RVT)

Sources and settings
~~~~~~~~~~~~~~~~~~~~

``make lp-sources`` copies the released RTL and benches into a source root of
the revision's own and applies ``eco/rtl.patch``, ``eco/bench.patch`` and
``lp/rtl.patch``. Inside that root ``build/wgacc`` is
the folder of ``wgacc_lp`` and ``build/wgacc_part`` that of
``wgacc_part_lp``, so every bench and netlist check run from there reads the
revision's netlists. Both levels are synthesized whole from the patched RTL
at 1.111 ns, and those netlists are the references for equivalence.

The partition's constraints are the 1 GHz grade's at the released period,
and the top's are the derivative's, that is the released top's. The layout settings take the
released levels' and add, by stage:

.. list-table:: Settings of the revision beyond the released levels'
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Setting
   * - floorplan
     - the released outlines held whatever synthesis gives: 1,252 sites
       (67.61 um) of partition core, and the top's released logic strip of
       28.99 um
   * - repair
     - the partition's setup repair keeps 15 ps in hand, because flat timing
       read 11.5 ps less than the partition's own run in release 1.1. Hold
       margin 10 ps in the partition, since the 30 ps minimum delays already
       cover its inputs.
   * - clock tree
     - a gate and a leaf of their own for each SRAM, placed and hung as
       described under Clock tree around each gate (``sram_gate_rise`` and
       the settings beside it)
   * - hold repair
     - the ``shift`` constraints at FF as a second scene
       (``shift_hold_repair``)
   * - scan
     - each chain through one clock net's flops before the next, as in the
       grade
   * - power
     - recovery on the routed database, keeping 20 ps of setup in the
       partition and 25 ps at the top, as in the grade

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The kit's Liberty views give every SRAM clock pin 1.345 pJ on each rising
and each falling edge, at any slew, and 128.9 uW of leakage a macro. The data
pins take 0.013 pJ a transition. A register file clocked on every cycle
therefore draws 2 pins x 2 edges x 1.345 pJ x 900 MHz = 4.84 mW in its clock
pins, which is the 4.84 mW of internal power that the released partition's
sign-off gives each ``fakeregfile_128x64`` (per-instance power report). With
the leakage and its read data that makes 5.00 mW a macro in bank 0 and
4.99 mW in bank 1. A store macro clocked on every cycle draws
2 x 1.345 pJ x 900 MHz = 2.42 mW in its one clock pin.

Bank 0 is ``g_bank[0]`` and ``g_bank[1]``, bank 1 is ``g_bank[2]`` and
``g_bank[3]`` (the bank control gives macros 0 and 1 to bank 0). Both macros
of a bank see the same enables. With the gates, a macro's clock runs on every
cycle with a read or a write, and while the core is in reset. An update reads
its row at edge 10 and writes it back at edge 15, so a stream of updates to
one bank writes in the same cycles as it reads, five cycles later, and adds
only five cycles of its own at its end. The drain reads a row and clears it
on the next cycle, so each drain read adds a cycle. The bank clear after a
reset writes 128 rows with no read. It is exactly the difference between the
two rates below (1.54% of the run's 8,325 cycles), which confirms the count.
The clocked cycles are then the write cycles, plus one for each drain read,
plus five for each update stream, plus those of the core reset.

.. list-table:: Activity of each register file on the partition's workload (release 1.4 run, ``u_part0``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Bank 0
     - Bank 1
     - Source
   * - ``ren_in`` high
     - 48.4%
     - 33.2%
     - activity
   * - ``wen_in`` high
     - 50.0%
     - 34.8%
     - activity
   * - read pulses on ``ren_in`` (its transitions / 2)
     - 195
     - 137
     - activity
   * - of these, update streams (one a tile, three tiles a bank)
     - 3
     - 3
     - activity (``bus_in_acc_bank`` changes five times)
   * - of these, drain reads (326 rows of the six drained tiles)
     - 192
     - 134
     - bench log
   * - cycles with a read or a write
     - 52.5%
     - 36.5%
     - derived
   * - cycles of core reset (``bus_in_reset`` high, 38 cycles)
     - 0.5%
     - 0.5%
     - activity
   * - cycles with the gated clock running (*estimate*)
     - 52.9%
     - 37.0%
     - derived

.. list-table:: Power of one register file on the workload at TT (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Released, every cycle
     - Gated, bank 0 (*estimate*)
     - Gated, bank 1 (*estimate*)
   * - clock pins, 4.84 mW x the clocked share
     - 4.84
     - 2.56
     - 1.79
   * - data pins and read data, as released
     - 0.02 to 0.03
     - 0.03
     - 0.02
   * - leakage
     - 0.13
     - 0.13
     - 0.13
   * - macro
     - 5.00 (bank 0), 4.99 (bank 1)
     - 2.72
     - 1.94

The four register files come to 9.3 mW instead of 19.98 mW, 10.7 mW less a
partition. What stays is their leakage (0.52 mW for four), the
specification's 1.5 mW for each register file, which sign-off adds as
released (6.0 mW), and the partition's other cells (4.79 mW released). The
grade's hold methods remove most of the partition's hold buffers, which may
save a little of the last figure, and the four gates draw a few uW each.

The store macros are enabled (``ce_in`` high) on 78.4% of the cycles, from
the activity of ``wgacc_2x2`` in the release 1.4 run. The per-instance power of
the released top is not at hand, and the derivative has the same top RTL, so
its figures stand in for the store
macros. Gated, each store macro's clock runs on 78.9% of the cycles with the
core reset, which gives 1.91 mW in its clock pin, 2.12 mW a macro with
leakage and read data, and 4.25 mW for both (5.27 mW in the derivative's
sign-off, 5.23 mW in release 1.0's and in ``wgacc_eco1``'s of the release 1.5
run). The specification's 3.0 mW a store macro stays.

Expected power and IR
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - Released (sign-off)
     - Revision (*estimate*)
   * - ``fakeregfile_128x64``, Liberty, four
     - 19.98
     - 9.3
   * - ``fakeregfile_128x64``, the specification's figure
     - 6.0
     - 6.0
   * - the partition's other cells, clock tree included
     - 4.79
     - 4.8
   * - partition
     - 30.77
     - 20.1 (goal at most 22.0)
   * - four partitions
     - 123.08
     - 80.4
   * - ``fakeram_256x128``, Liberty, two
     - 5.23
     - 4.25
   * - ``fakeram_256x128``, the specification's figure
     - 6.0
     - 6.0
   * - the top's own cells, clock tree included
     - 2.58 (about 2.63 with ECO 1)
     - 2.6
   * - block
     - 136.89 (136.93 with ECO 1)
     - 93.3 (goal at most 100)

The released column is release 1.0's breakdown and release 1.1's totals. The
goals leave 1.9 mW (9%) above the partition's estimate and 6.7 mW (7%) above
the block's. Every SRAM figure is an estimate, because the SRAM views are
abstracts with a typical corner only, and the activity comes from a
simulation without cell delays.

The static drop is linear in the currents. The revision's partition draws
0.65 of the released current (20.1 against 30.77 mW, 29 mA at 0.7 V) and the
block 0.68 (93.3 against 136.9 mW, 133 mA). Where the drop follows the whole
current, it scales to these figures. The partition's worst ``VSS`` drop in
release 1.0 lay at a cell among the lanes, whose own current does not
change, so there the drop may hardly fall. The top's drop comes mostly from
the partitions' currents, which all fall by a third.

.. list-table:: Static IR drop on the workload at TT (*estimate*, scaled from release 1.0)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - Partition, limit 1%
     - Top, limit 2%
     - Sum, limit 3%
   * - ``VDD``
     - 0.65% released, 0.42 to 0.65%
     - 1.59% released, about 1.08%
     - 2.24% released, 1.5 to 1.7%
   * - ``VSS``
     - 0.71% released, 0.46 to 0.71%
     - 1.41% released, about 0.96%
     - 2.12% released, 1.4 to 1.7%

The bump map, the grid and the IR split stay as released, so the revision
drops into the same power plan.

The gates
~~~~~~~~~

A gate passes the edge at which its macro takes an access. Its enable is the
OR of the signals that drive that macro's ``ren_in`` and ``wen_in`` (or
``ce_in``) for that edge, taken from the same registers. The kit gate's latch
is transparent while the clock is low and holds while it is high, so the
enable that it passes is the one that the macro samples at that edge.

.. list-table:: Clock gates of the revision
   :header-rows: 1
   :widths: 30 22 48

   * - Gate
     - Drives
     - Enable
   * - ``g_bank[m].u_clock_gate``, four in each partition
     - ``rclk`` and ``wclk`` of macro ``m``
     - ``macro_read_enable[m] || macro_write_enable[m] || station_reset``
   * - ``u_activation_store.u_low_gate`` and ``u_high_gate``, at the top
     - ``clk`` of ``u_ram_low`` and of ``u_ram_high``
     - ``chip_enable || core_reset``

One gate drives both ports of a register file, so ``rclk`` and ``wclk`` stay
one net with one arrival, as released. The probe bench samples both enables
on ``rclk``. Every kit gate is enabled while the core is in reset, and the
probe bench fails a gate that is not. That costs the 38 reset cycles above on
idle macros. ``scan_en`` is each gate's test enable, as at every released
gate, so in ``shift`` the SRAM clocks run on every cycle as before.

With its clock stopped, a register file's ``rdata_out`` holds, as the
project's macro model states, since only a read with ``ren_in`` high changes
it. The kit's own Verilog model has single-port pins that are not its LEF's,
which is why the project models the macro to its LEF pins (design review,
DR-4). To that model a stopped clock and a cycle with ``ren_in`` low look
the same, so the design reads nothing new on a cycle without a read, and the
macro models are not changed. A gate stuck enabled changes no function, so
only the power and a count of each macro's clock edges against its accesses
can see it. That count is a test of its own (the gate test).
A mutant of the enable logic that survives gets a sharper test, and the
design is not changed to kill it.

Timing of the gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable is two to four gates behind registers: the station and the bank
control in the partition, the sequencer, the loader and the reset control at
the top. The gate and its leaf lie between the gate's clock pin and the macro
pins, which are clocked near the registers' mean, so the gate sees the clock
about 80 to 100 ps at SS before the registers that launch its enable (Clock
tree around each gate). The kit gate asks 50 to 70 ps of setup at ``ENA`` at
SS for slews of 20 to 40 ps (its Liberty view). An enable path thus has
about 1,111 - 35 - 100 - 70, some 900 ps, for a few gates. The clock-gating
setup check at SS is timed and reported, and the sign-off's slack check
includes it. Hold at ``ENA`` is safe, because the launching registers are
clocked after the gate and the kit's hold requirement is negative.

Clock tree around each gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two clock pins of a register file load their net with about 50 fF, more
than the kit gate may drive (46.08 fF at ``GCLK``). Near that load the gate
takes about 320 ps at SS, with a rising slew of about 650 ps, longer than the
555 ps high phase (design review, LP-1). Each gate therefore drives one
strong leaf buffer of its own beside the macro, the released SRAM leaf
``BUFx12_ASAP7_75t_L``, and the macro pins see the clock slew of the
registers. The store macros get the same pair.

Count the levels of the register tree from the net that feeds the register
leaves. The released flow hung each SRAM leaf on that net, as a sibling of
the leaves, and the register files saw the clock 36.5 to 41.4 ps after the
flops' mean at SS, which cost 467 hold buffers at their inputs. The 1 GHz
grade hung the leaf one level higher, as a sibling of the leaves' parents,
and brought the pins to 0.0 to 3.1 ps after the mean, with 40 hold buffers
left. A level of the partition's tree is therefore worth about 38 ps at SS.
At the top the same move took the store macros from 3.2 and 3.6 ps after the
top's mean to 39.9 and 39.6 ps before it, about 43 ps a level. These figures
are from the clock reports of release 1.0 and of the grade's release 1.2 run,
and the hold buffers from the grade's run record (Speed grade 1 GHz).

The gate adds its own delay in front of the leaf. Into the leaf buffer's
1.16 fF and about 2 um of wire, ``ICGx1_ASAP7_75t_R`` takes 29 to 40 ps at SS
for input slews of 20 to 40 ps, with an output slew of 28 to 41 ps, close to
the tree's, so the leaf keeps its own delay. A gate on the grade's level
would make the register files 30 to 40 ps late again (design review, LP-2).
Its clock pin is hung one level higher still, on the ungated register tree,
so that the gate takes the place of the tree level that it skips, and gate
and leaf together reach the leaf depth.

.. list-table:: Expected arrival at the SRAM clock pins against the flops' mean at SS (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Macros
     - Released, leaf beside the register leaves
     - 1 GHz grade, leaf one level up
     - Revision, gate and leaf (*estimate*)
   * - register files
     - +36.5 to +41.4
     - +0.0 to +3.1
     - -9 to +5, gate two levels up
   * - store macros
     - +3.2, +3.6
     - -39.9, -39.6
     - -11 to 0 with the gate one level up, or 40 ps early by choice
       (below)

The estimates add the gate's delay to the grade's arrivals and take off one
level where the gate hangs higher. At the top the grade's store leaves were
already 40 ps early, so there the gate comes nearest the mean on the grade's
level. The clock step therefore tries, for each gate, the net that feeds the
nearest register leaf and the two nets above it, each with and without a
small buffer in front of the gate's clock pin (``BUFx2``, ``BUFx3`` or
``BUFx4``) and with three sizes of the leaf (``BUFx12``, ``BUFx10``,
``BUFx8``). A delay buffer moves the macro pins by about 15 ps and a
smaller leaf by up to 5 ps, so the choices lie close enough for a 10 ps
target. The step keeps the choice at which the macro pins see the clock
nearest a set offset from the mean arrival at the registers that drive the
macro's inputs or take its outputs, at SS with placement parasitics. The
offset comes from each level's settings (``sram_gate_offset``). The
partition's macros aim 6 ps before the mean of their own registers. The
store macros aim 40 ps before theirs, where the grade had them, because their
write data needs about 43 ps more hold than its registers give when both see
the clock together, and within 10 ps of the mean the store took over 600
hold buffers. That misses the 10 ps target at the store, which the run
record and ``signoff/pending`` list. An early macro clock gives hold time to
the macro's inputs, which need 50 ps, and setup time to its read paths.
The step runs only under the setting ``sram_gate_rise``, which the released
levels leave unset, and it stops with an error where an SRAM has no kit gate
of its own.

The target is the grade's: each macro pin within 10 ps of its flops' mean at
SS, and no more hold buffers at the register-file and store inputs than the
grade's, 40 and 162. The clock report of the revision's run gives each gated
macro clock's arrival and slew.

Hold repair in both modes
~~~~~~~~~~~~~~~~~~~~~~~~~

The released flow repairs hold with the ``func`` constraints only. The AHB
write data inputs, timed in ``shift`` from a minimum delay of 0, kept only
+3.1 to +5.5 ps at FF in every released top. The revision's repair also sees
the ``shift`` constraints at FF as a second scene, at the clock-tree, global
route and ECO stages, so those paths get a margin of their own. We expect
them to end at the repair's margin, 10 ps or more (*estimate*). In that
scene the flow holds every kit gate's test enable at 0, so that a gate whose
test enable is held at 1 can't leave the flops behind it untimed, as the timer
is known to do with a constant test enable. Each scan chain runs through one clock
net's flops before the next, as in the grade, which took most of the scan
paths' hold buffers away. The partition's bus and drain inputs have the
grade's 30 ps minimum, so the top's hold repair puts its buffers before
``u_part0``'s bus inputs, behind the launch register, as in the grade.

Checks
~~~~~~

Both new levels are signed off at 1.111 ns with their own configurations and
limits, the partition's outline and pins and the top's outline, pins and
M8/M9 grid held to the released ones. From the revision's source root the
project's own checks run the scan flush, the four-state reset check and the
latency bench on the final netlists, the latency bench on the RTL, the probe
bench, ECO 1's tile drained tests and the link tests of the crossing bench on
the RTL and the final netlists, and the gate test on the RTL and the final
netlists. The analysis gives flat
timing with the model check, the clock report with each gated macro clock's
arrival, hold buffers by class, utilization, the floorplan check and the IR
sums of each rail over both levels. The power by class (register files,
store macros, clock tree, the level's other cells, the specification's
figures) is recorded beside release 1.1's, with the static IR of both
levels. The hand-off views are made as for the released levels.

Derivative with one 256x256 store macro
---------------------------------------

The kit also has a single-port macro of 256 words of 256 bits,
``fakeram7_256x256``, 33.25 x 84 um, with the access, setup and hold times,
the clock energy (1.345 pJ on each edge of ``clk``) and the leakage of
``fakeram_256x128``. One such macro holds the whole activation store, so the
store has one clock pin where ``wgacc_lp`` has two, and draws about half the
store macros' power. ``wgacc_lp_ram256`` (module ``wgacc``) is ``wgacc_lp``
with that one change, a new top level around four copies of ``wgacc_part_lp``,
whose views it takes as ``make`` built them for release 1.5. The released
levels keep building bit for bit.

.. list-table:: The derivative against ``wgacc_lp``
   :header-rows: 1
   :widths: 24 76

   * - Item
     - ``wgacc_lp_ram256``
   * - levels
     - the top only, ``wgacc_lp_ram256``, laid out anew. The partition is
       ``wgacc_part_lp``, not laid out again.
   * - change
     - the store's two ``wgacc_ram_256x128`` become one
       ``wgacc_ram_256x256`` (``u_activation_store.u_ram.u_macro``), with
       line bit ``i`` on ``wd_in[i]`` and ``rd_out[i]``, and its two gates
       become one, ``u_activation_store.u_gate``, with the same enable (chip
       enable or core reset) and ``scan_en`` as its test enable. Nothing else
       in the RTL changes.
   * - function, clocks, modes, ports, budgets
     - ``wgacc_lp``'s: ``clk`` 1.111 ns and ``hclk`` 2.222 ns in ``func``,
       both 10 ns in ``shift``, nine scan chains
   * - outline, floorplan
     - the released 389.1 x 96.1 um with the released pins, partition
       places, bumps and M7 bands. The macro stands at the north-west corner,
       where the two halves stood.
   * - power goal
     - sign-off power on the workload at TT at most 90.5 mW for the block
   * - store clock
     - no more hold buffers at the store inputs than ``wgacc_lp``'s 113,
       and the clock-gating check met at SS

Sources and settings
~~~~~~~~~~~~~~~~~~~~

``make ram256-sources`` copies the sources as ``make lp-sources`` does and
applies ``ram256/rtl.patch`` after the revision's patches. It removes the
256x128 wrapper and its model and adds the project's model of the new macro
(``ram256/sim/macros/``). Inside that root ``build/wgacc`` is the
derivative's folder and ``build/wgacc_part`` that of ``wgacc_part_lp``. The
constraints are ``wgacc_lp``'s, with the store's typical-view derate on the
new master.

The settings source ``wgacc_lp``'s. The released flow and checks found the
store by its master's name in several places, each with ``fakeram_256x128``
as given or as default (design review, RM-1). The derivative names its store
master and the number of store macros once, in its settings
(``store_master``, ``store_macros``), and every stage and check takes them
from there and stops on any other count of store macros.

.. list-table:: Settings of the derivative beyond ``wgacc_lp``'s
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Setting
   * - store
     - ``store_master fakeram7_256x256``, ``store_macros 1``, and
       ``sram_masters`` from them
   * - floorplan
     - the macro at the north-west corner of the core, turned MY, a logic
       strip of 34.18 um (``fixed_logic_strip``), and a cell-free strip of
       ``pin_edge_strip`` along the macro's pin edge
   * - pins
     - the released north pins from x = 41.562 um (``north_pin_start``),
       which the released floorplan put 2 um east of the second half
   * - global placement
     - the two register bands against the strip (``band_pins``,
       ``band_columns``)
   * - clock tree
     - the leaf ``BUFx12_ASAP7_75t_L`` only (``sram_gate_leaf_buffers``)

West end
~~~~~~~~

The released west end holds the two halves, 16.72 um each with the 5 um
channel between them, and the logic strip of 28.99 um, 2 x 16.72 + 5.0 +
28.99 = 67.43 um. The derivative keeps that width, so the partitions, the
pins and the die stay where they are. The one macro takes 33.25 um, and the
logic strip takes the channel and the second half's width:
67.43 - 33.25 = 34.18 um, or 2 x 16.72 + 5.0 + 28.99 - 33.25. The macro is
84 um high, against the north edge of the core, from y = 11.04 um to
95.04 um, as the two halves were.

.. list-table:: Width of the west end (um)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - ``wgacc_lp``
     - ``wgacc_lp_ram256``
   * - store macros
     - 2 x 16.72 = 33.44
     - 33.25
   * - channel between the halves
     - 5.0
     -
   * - logic strip, with the cell-free strip along the pin edge
     - 28.99
     - 34.18
   * - west end
     - 67.43
     - 67.43

The pin edge
~~~~~~~~~~~~

All 523 signal pins of the macro stand on one 84 um edge on M4, one every
0.144 um, that is on every third M4 track. From the bottom of the macro,
``rd_out[0]`` to ``rd_out[255]`` take the lowest 37 um (256 x 0.144 um),
``wd_in[0]`` to ``wd_in[255]`` the next 39 um after a gap of 3 um, and the
address, ``we_in``, ``ce_in`` and ``clk`` stand above them at the top.
Turned MY at the north-west corner, the edge faces east into the logic
strip. The read pins then face its south-east, toward the bus launch and the
partition row, and the write pins its north-east, where the loader's line
registers belong.
In ``wgacc_lp`` the same 512 data wires leave two edges, each half's 128
reads and 128 writes one every 0.288 um over the same heights, so the one
edge carries twice the pins of either.

Two bands of registers stand against the strip in the order of the pins that
they serve: the bus launch's 256 read registers, which take ``rd_out``
(``bus_act``), and the loader's 256 line registers, which drive ``wd_in``. A
row is 0.27 um high and two pins take 0.288 um, so with two flops a row each
flop can stand at or just above its own pin's height, and each band is about
37 um tall, as its pins are. Most of the 512 data nets then run straight east
on M4 from the pin across the strip into their flop, and only the bands' other
sides reach into the logic strip. The bands are placed at global placement
(``flow/wgacc_lp_ram256/bands.tcl``).

The cell-free strip keeps the gcells along the edge for the pins' escape. The
512 data wires leave the edge on their own M4 tracks, one in three, so each
gcell column of the strip (0.57 um) carries at most a third of its M4 tracks
whatever the strip's width, and the strip only has to be wide enough for the
wires to leave M4 before the bands. The global route used 20 to 21% of M4
and 6 to 10% of M6 in each of four columns (2.0 um) and 21 to 25% of M4 in
each of two (1.2 um), with no gcell full, so the strip is two gcell columns,
1.2 um (``pin_edge_strip``; run record Derivative wgacc_lp_ram256). Its rows
start east of it, so the endcaps stand at its edge and no cell can be placed
in it. Detailed routing waits on the congestion report of the strip, the two
bands and the logic strip, taken from the level's own floorplan (design
review, RM-2).

Store clock
~~~~~~~~~~~

One kit gate and one ``BUFx12_ASAP7_75t_L`` leaf stand beside the ``clk``
pin at the top of the edge, placed and hung on the register tree by the
revision's clock step (section Clock tree around each gate). The leaf drives
one 25 fF pin. In ``wgacc_lp`` the step also offered ``BUFx10`` and
``BUFx8`` leaves to trim an arrival by up to 5 ps, and a ``BUFx8`` put three
register files of ``wgacc_part_lp`` at 70 ps of clock slew at SS, where the
partition's registers see at most 46.8 ps (integration notes, section SRAM
clock slew). The derivative's step offers the ``BUFx12`` alone and trims the
arrival with the delay buffer in front of the gate, about 15 ps a step, so
that the pin's slew stays within the register tree's.

The macro is clocked well before the mean of its registers, as
``wgacc_lp``'s halves were about 44 ps early, because its write data comes
straight from the line registers and needs 50 ps of hold. The bands bring
those registers closer to the write pins than in ``wgacc_lp``, so the step
aims 48 ps early (``sram_gate_offset``). At 35 ps early in the clock step's
estimate the global route's netlist had 242 hold buffers at the store
inputs; routed, the 48 ps aim came out 58 ps early with 66. The targets
are no more hold buffers at the store inputs than ``wgacc_lp``'s 113 and the
clock-gating check at the gate's enable met at SS. The writes pay in hold and
the reads gain setup, so the run record compares the writes with
``wgacc_lp``'s by hold at FF in ``func`` and ``shift``, and the reads by
setup at SS. ``wgacc_lp``'s bus plan keeps +818 ps of setup and +142 ps of
hold on the store read bus.

Power and IR
~~~~~~~~~~~~

In ``wgacc_lp``'s sign-off each half's clock pin runs on 78.9% of the cycles
and draws 2 x 1.345 pJ x 900 MHz x 0.789 = 1.91 mW, and each half leaks
0.13 mW. With 0.13 mW of read data the two halves come to 4.20 mW. The one
macro has one clock pin, one leakage and the same 256 read bits, so
4.20 - 1.91 - 0.13 = 2.16 mW. The specification's figure stays 6 mW, 3 mW for
each 256x128 half that it replaces, because the macro holds the same bits
and reads 256 of them on each access.

.. list-table:: Expected power on the workload at TT (mW)
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - ``wgacc_lp`` (sign-off)
     - Derivative (*estimate*)
   * - store macros, Liberty
     - 4.20
     - 2.16
   * - store macros, the specification's figure
     - 6.0
     - 6.0
   * - the top's own cells, clock tree included
     - 2.59
     - 2.6
   * - four partitions
     - 78.99
     - 78.99
   * - block
     - 91.78
     - 89.7 (goal at most 90.5)

The goal leaves 0.8 mW above the estimate. The static analysis draws the
store's current at its supply pins: 8.16 mW (2.16 + 6.0) in one macro
against 10.20 mW in the two halves, under the same M5 straps onto the M4
supply pins and the same M7 pairs over the west end. ``wgacc_lp``'s worst
drops lie at ``u_part2`` (``VDD``) and ``u_part0`` (``VSS``), far from the
store, so we expect the derivative's top at or below ``wgacc_lp``'s 1.02%
and 0.91%, with the partition's 0.42% and 0.41% unchanged.

Checks
~~~~~~

The derivative is signed off at 1.111 ns with its own configuration and
locked limits, its ports, pins, pin order, outline and M8/M9 grid held to
the released top's. Each stage and check that finds the store prints the
store macros that it found and is seen failing once on settings that name
the released master or a count of two (``make store-master-bad-ram256``). The
floorplan check holds the macro at the north-west corner, turned MY, and is
seen failing on copies of the placement with the macro turned or moved. The
congestion report of the strip, the bands and the logic strip runs at every
global route and is seen failing on a floorplan without a store macro. From
the derivative's source root the project's own checks run the scan flush,
the four-state reset check, the latency bench on the RTL and the final
netlists, the probe bench, the gate test, the crossing bench's link tests and
a port comparison with ``wgacc_lp`` on the block bench's workload, egress
words and AHB reads event by event, which is seen failing on two swapped line
bits. The analysis gives flat timing with the model check, the clock report
with the store's clock pin against its own registers, hold buffers by class
with the store from the settings, and the IR sums.

Verification
------------

The block testbench checks every egress word against its own scoreboard and
tests the partitions where they stand. Both latencies are measured by the
latency bench (``tb/latency``) at every partition position, on RTL and on the
netlists, by watching the bank macro pins, which the block testbench can't
reach. The flat timing across both levels uses extracted parasitics of both.
