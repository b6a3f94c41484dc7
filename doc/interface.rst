Interface of the weight-gradient accumulator
=============================================

``wgacc`` takes the backward-pass wavelet stream of one 16-core cluster and
builds FP32 weight-gradient tiles from it. Activations are loaded into an
on-block store, every nonzero BF16 delta is multiplied with the tile's
activations, and the products are added into one of two tile banks. A closed
tile leaves on the egress link while the next one accumulates. This document
gives everything that is seen at the ports and the registers, and is the
reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Core clock, 1.111 ns (900 MHz). Times the wavelet links.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released by a
       synchronizer inside the block.
   * - ``hclk``
     - Fabric clock, 2.222 ns (450 MHz), asynchronous to ``clk``. Times the
       AHB-Lite port.
   * - ``hresetn``
     - Fabric reset, active low. Asserted at any time and released
       synchronously to ``hclk``, as AHB-Lite defines it. It is the
       synchronous reset of the block's ``hclk`` flops, so the first transfer
       after the release is taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ingress_data``
     - in
     - 32
     - clk
     - Wavelet payload
   * - ``ingress_tag``
     - in
     - 5
     - clk
     - Channel tag
   * - ``ingress_valid``, ``ingress_ready``
     - in, out
     - 1, 1
     - clk
     - Handshake. A wavelet is taken at a rising edge of ``clk`` where both
       are high. ``ingress_ready`` changes only on rising edges of ``clk``.
   * - ``egress_data``
     - out
     - 32
     - clk
     - One FP32 word of a drained tile
   * - ``egress_tag``
     - out
     - 5
     - clk
     - The egress channel
   * - ``egress_valid``, ``egress_ready``
     - out, in
     - 1, 1
     - clk
     - Handshake. ``egress_data`` and ``egress_tag`` hold while
       ``egress_valid`` is high and ``egress_ready`` low. ``egress_valid``
       changes only on rising edges of ``clk``. Once high, it stays high
       until its word is taken, except that it falls at the second ``clk``
       edge after ``rst_n`` falls (the third when the release synchronizer
       takes the fall late).
   * - ``ahb_hsel`` ... ``ahb_hwdata``
     - in
     -
     - hclk
     - AHB-Lite slave inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hready``, ``hwdata[31:0]``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable, and the test mode that bypasses the reset
       synchronizer. Both are low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - clk (0 to 7), hclk (8)
     - Scan chains 0 to 8. In functional operation ``scan_out`` shows the
       flop at the end of each chain, which has a reset: ``scan_out[7:0]``
       is known from the fourth ``clk`` edge after ``rst_n`` falls, and
       ``scan_out[8]`` from the first ``hclk`` edge with ``hresetn`` low.

Wavelets
--------

The ingress tag selects the kind of wavelet. The channel numbers are set in
the ``CHANNELS`` register.

.. list-table::
   :header-rows: 1

   * - Tag equals
     - Kind
     - ``ingress_data``
   * - activation channel
     - Activation load
     - bits 15:0 activation ``2i``, bits 31:16 activation ``2i+1`` of the
       current line, where ``i`` counts the wavelets of the line from 0 to 7
   * - delta channel
     - Delta
     - bits 15:0 the BF16 delta, bits 31:16 the row index ``r``
   * - any other tag
     - none
     - dropped and counted

If the activation channel and the delta channel are equal, the wavelet is an
activation load.

An egress wavelet carries one FP32 word in ``egress_data`` and the egress
channel in ``egress_tag``.

Activation store
----------------

The store holds 4,096 BF16 activations as 256 lines of 16, one line per
activation group. Eight activation wavelets fill one line, element ``2i`` and
``2i+1`` from wavelet ``i``. The line is written at the load pointer, which
then advances by one group and wraps from 255 to 0. Writing ``LOAD_POINTER``
sets the pointer and discards a partly filled line. After a core reset the
pointer is 0 and no line is partly filled.

Tiles
-----

A tile has ``R`` rows and ``16 x G`` columns, with ``1 <= R``,
``1 <= G`` and ``R x G <= 128``. ``START`` latches the geometry from
``TILE_SIZE`` and ``TILE_BASE`` as they were at the ``COMMAND`` write:
``R``, ``G``, the first row index ``row_base`` and the first activation group
``group_base``. A geometry with ``R`` or ``G`` equal to 0, ``R x G > 128``,
``group_base + G > 256`` or ``row_base + R > 65536`` is refused, and the
``START`` is not sent to the core.

A nonzero delta with row index ``r`` and ``row_base <= r < row_base + R`` is
walked over ``g = 0 .. G-1``. For each ``g`` and each column ``j`` from 0 to
15 the product ``delta x a[group_base + g][j]`` is added to the tile word at
row ``r - row_base`` and column ``16g + j``. A delta whose row is outside the
tile is dropped and counted.

A delta is zero when its exponent field (bits 14:7) is 0, which takes in
both zeros and the subnormals that are flushed to zero. Zero deltas are
dropped at the ingress, one per cycle, and take no accumulator cycle. They
are dropped even where an activation is infinite or NaN, and before the tile
check, so no drop count includes them.

Arithmetic
----------

Products and sums follow IEEE 754 binary32 with these rules.

- A BF16 input with exponent field 0 is zero with its sign.
- The product of two BF16 values is exact in binary32. A product of
  magnitude below ``2^-126`` becomes a zero with the product's sign, and one
  above the largest binary32 value becomes an infinity.
- The sum is rounded to nearest, ties to even. A sum of magnitude below
  ``2^-126`` arises only by cancellation, is exact, and becomes a zero with
  the sum's sign. A rounded sum above the largest binary32 value becomes an
  infinity.
- ``+0 + -0`` and ``x + (-x)`` give ``+0``; ``-0 + -0`` gives ``-0``.
- ``0 x inf``, ``inf - inf`` and any NaN operand give the quiet NaN
  ``0x7FC00000``.

Every tile word starts at ``+0`` (``0x00000000``). Updates to one word are
applied in the order in which their deltas were taken at the ingress.

Drain and egress order
----------------------

A drained tile leaves as ``16 x R x G`` words, row by row, and within a row in
column order ``0 .. 16G-1``. Every word of one tile leaves before any word of
the next. ``egress_valid`` may go low between words. Reading a row clears it,
so a drained bank is clear for the next tile.

Tile drained flag
-----------------

*Added by ECO 1.* ``STATUS.tile_drained`` (bit 4) tells the host that a
drained tile has left the block, so it need not poll ``CORE_STATUS``. A tile
finishes when its last word is accepted on the egress link, that is at the
``clk`` edge where ``egress_valid`` and ``egress_ready`` are both high for
that word. Take that edge as the tile's time 0. The finished tile sets the
bit, which stays set until the host writes 1 to bit 4 of ``STATUS``.

The event crosses from ``clk`` to ``hclk``, so it shows some time after the
word leaves. A tile never sets the bit before 4 ``hclk`` cycles (8.9 ns)
after its time 0. A ``STATUS`` read whose data phase ends 7 or more ``hclk``
cycles (15.6 ns) after time 0 reads the bit as 1, unless a clear took the tile
as described below. A read in between may return either value. These bounds
hold at the nominal periods of both clocks.

A W1C write of bit 4 takes effect at the end of its data phase. A W1C write
in the same cycle as a set leaves the bit set: where the bit is set at the
``hclk`` edge that ends the write's data phase, the set wins. Seen from the
link, the write clears the tiles whose time 0 lies 7 or more ``hclk`` cycles
before the end of its data phase. A tile whose time 0 lies less than 4
``hclk`` cycles before it, or later, leaves the bit at 1 after the write. For
a tile in between, either outcome is allowed, and a clear takes such a tile
only if the tile had set the bit before the write's data phase ended.

One bit serves any number of tiles: two tiles that finish before the host
clears it leave it set once, and a tile that finishes after the clear sets it
again. A host that needs one report per tile waits for the bit, clears it and
only then writes the ``DRAIN`` of the next tile, since the tiles of two
back-to-back drains can finish less than 7 ``hclk`` cycles apart.

Commands
--------

``START``, ``DRAIN``, a ``CHANNELS`` write and a ``LOAD_POINTER`` write are
commands. Each crosses to the core through one command slot on the ``hclk``
side and is taken by the core in the order written.

.. list-table::
   :header-rows: 1

   * - Command
     - Taken by the core
     - Effect
   * - ``CHANNELS`` write
     - at once
     - The core's channel numbers take the new values, for wavelets
       classified from then on.
   * - ``LOAD_POINTER`` write
     - when no completed line waits for its write
     - Sets the load pointer and discards a partly filled line.
   * - ``START``
     - when no ``DRAIN`` is flushing the ingress
     - Opens a tile in the clear bank, in bank 0 when both banks are clear,
       with the latched geometry. Refused, with ``STATUS.command_refused``
       set, if a tile is open.
   * - ``DRAIN``
     - when the other bank is clear
     - Closes the open tile, which then finishes its queued deltas and
       drains. Refused, with ``STATUS.command_refused`` set, if no tile is
       open. With no tile open it is refused at once.

A bank is clear after reset and after its drain. It is open from ``START`` to
``DRAIN``, then finishing while the deltas queued for it are walked and
written, then draining.

Only ``DRAIN`` waits for the other bank, because the next ``START`` needs a
clear bank. ``START`` needs only a clear bank, so the next tile accumulates
while the last one drains.

While a command is in the slot, ``STATUS.command_busy`` is 1, and a further
command write gets an ERROR response and is not stored. In particular a
``START`` written while a ``DRAIN`` waits for the other bank's drain is not
held: the host polls ``command_busy`` and writes it again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``DRAIN`` against deltas in flight
     - When ``DRAIN`` is taken, ``ingress_ready`` goes low until every
       wavelet already taken has been classified. Deltas taken before
       ``DRAIN`` reaches the core belong to the closing tile. The host
       sends the last delta of a tile before it writes ``DRAIN``, and the
       first delta of the next tile after it writes ``START``.
   * - Delta with no tile open
     - A nonzero delta waits at the ingress, and holds back the wavelets
       behind it, until a tile opens.
   * - ``START`` with a tile still draining
     - Taken at once when the other bank is clear. Accumulation and drain
       use different banks.
   * - Activation load against pending deltas
     - The activation wavelet that completes a line waits at the ingress
       while any delta taken before it is queued or still reading the store.
       Wavelets taken after it wait behind it. The line is therefore written
       after every older delta has read its activations and before any
       younger delta reads them.
   * - Same-row updates
     - Updates to one tile word are applied in delta order. Updates to one
       bank row three or more cycles apart run at full rate; closer ones
       stall the walk until the distance is three.
   * - Commands against a core in reset
     - Command writes and ``CORE_STATUS`` reads get an ERROR response while
       ``STATUS.core_in_reset`` is 1.
   * - Two commands
     - Taken in the order written. A command written while the slot is full
       gets an ERROR response.
   * - W1C of ``tile_drained`` against a tile finishing (ECO 1)
     - A set at the ``hclk`` edge that ends the write's data phase wins.
       A tile whose last word is accepted less than 4 ``hclk`` cycles
       before the write's data phase ends, or later, leaves the bit at 1.
       One accepted 7 or more cycles before is cleared. In between the
       outcome follows the internal set edge.
   * - ``LOAD_POINTER`` write against activation wavelets in flight
     - The order against activation wavelets already in the ingress is
       free, as for ``CHANNELS``. Such wavelets may lead the line at the
       new pointer, or be dropped as a partly filled line. A host that
       discards a partly filled line writes ``LOAD_POINTER`` once
       ``CORE_STATUS`` shows the load pointer and bit 7 that its wavelets
       leave (for example pointer 5 and bit 7 at 1 after three wavelets of
       line 5).
   * - ``CHANNELS`` write against wavelets in flight
     - Wavelets classified after the command is taken use the new numbers,
       and egress words that reach the egress register after it carry the
       new egress channel. The order against wavelets already in the
       ingress and words already in the egress buffer is free.

Registers
---------

Word registers at ``haddr[11:2]``. Transfers of another size than a word
(``hsize`` not 2) get an ERROR response. Unmapped addresses read 0 and ignore
writes, and so do the bits outside the listed fields. Writes to read-only
registers complete with OKAY and change nothing. ``hburst`` and ``hprot`` are
not used.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57474143
     - Block identifier
   * - 0x004
     - ``CHANNELS``
     - RW, command
     - 0x00020100
     - [4:0] activation channel, [12:8] delta channel, [20:16] egress
       channel
   * - 0x008
     - ``TILE_SIZE``
     - RW
     - 0x00000101
     - [7:0] rows ``R``, [15:8] groups ``G``
   * - 0x00C
     - ``TILE_BASE``
     - RW
     - 0x00000000
     - [15:0] first row index ``row_base``, [23:16] first activation group
       ``group_base``
   * - 0x010
     - ``LOAD_POINTER``
     - WO, command
     -
     - [7:0] activation group of the next line; reads 0
   * - 0x014
     - ``COMMAND``
     - WO, command
     -
     - [1:0] 1 ``START``, 2 ``DRAIN``; a write of 0 or 3 gets ERROR while
       the slot is full and is otherwise ignored; bits 31:2 are ignored;
       reads 0
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - 0x00000000 after a fabric reset, except ``command_busy``, which stays
       1 until a command already in the slot has been taken; bit 1 reads 1
       during a core reset, which keeps bits 2 to 4
     - [0] ``command_busy``, [1] ``core_in_reset``, [2] ``geometry_error``
       (W1C), [3] ``command_refused`` (W1C, set no later than ``command_busy``
       falls for the refused command), [4] ``tile_drained`` (W1C, added by
       ECO 1)
   * - 0x01C
     - ``CORE_STATUS``
     - RO, wait states
     - 0x00000040
     - A snapshot of the core: [2:0] bank 0 state, [5:3] bank 1 state,
       [6] delta queue empty, [7] a line is partly filled, [15:8] load
       pointer, [23:16] wavelets dropped on other channels, [31:24] deltas
       dropped outside the tile. The counts saturate at 255.

Bank states in ``CORE_STATUS``: 0 clear, 1 open, 2 closing (``DRAIN`` is
flushing the ingress), 3 finishing, 4 draining.

The ``CHANNELS`` register reads the value last written, which after a fabric
reset alone can differ from the numbers that the core uses.

Responses
---------

Register reads and writes complete with no wait state and an OKAY response,
except:

- ``CORE_STATUS`` reads insert wait states while a snapshot is taken from the
  core: 4 to 7 ``hclk`` cycles with ``hreadyout`` low at 900 MHz (4 or 5 when
  the block is idle), and 3 to 7 at 1 GHz, unless a core reset ends the read
  with ERROR (section Resets of one domain alone).
- ERROR responses take two cycles, as AHB-Lite defines them: ``hreadyout``
  low with ``hresp`` high, then both high. An ERROR write changes nothing.
- ``geometry_error`` is set, and the response is OKAY, when a ``START`` is
  written with a refused geometry, unless the slot is full or
  ``core_in_reset`` is 1, when it gets ERROR and sets nothing.

Resets of one domain alone
--------------------------

**Core reset** (``rst_n`` low, in any state). The internal core reset lasts
at least 16 ``clk`` cycles after ``rst_n`` rises, and both tile banks are then
cleared in 128 cycles. Until that ends, and until the channel numbers have
been reloaded from ``CHANNELS``, ``ingress_ready`` and ``egress_valid`` are
low. The reset empties the ingress, the delta queue, the walks, the partly
filled line and the egress buffer, drops every tile and tile word, sets the
load pointer and the drop counts to 0, and clears both banks. Activations in
the store are kept but are not defined after a power-up. The ``STATUS``
error bits and ``tile_drained`` are kept. Any pulse on ``rst_n`` resets the
core, because the reset synchronizer clears asynchronously.

The internal core reset begins at the third ``clk`` edge after ``rst_n``
falls, or at the fourth when the release synchronizer takes the fall a cycle
late, whatever the length of the pulse. Both links close one edge earlier,
at the second edge (the third with a late synchronizer), and stay closed until
the internal reset ends. ``ingress_ready`` and ``egress_valid`` change only on
rising edges of ``clk``, and they are known from the second edge of a
power-up reset. The ingress then stays closed through the bank clear and the
channel reload. A handshake at the first or second edge after the fall (up
to the third with a late synchronizer) is an ordinary transfer into units
that are not yet in reset, and the units take and hand over exactly what the
ports do. An egress word taken there has left the block. An ingress wavelet
taken there is emptied by the reset with the rest of the ingress, unless it
completes a line in time.

The reset writes a line only if the activation loader takes its eighth
wavelet at or before the edge at which the internal reset begins, and
discards every other partly filled line. With nothing ahead of it, a wavelet
taken at edge *t* after the fall reaches the loader at *t* + 2, so the line
that it completes is written when *t* is at least two edges before the
internal reset begins: at the first edge, or at the second with a late
synchronizer, or at any earlier edge. A wavelet that completes a line and
waits for an older delta (section Where requests meet) reaches the loader at
the edge after the wait ends. For example, with wavelets 0 to 6 of line L
taken and ``rst_n`` falling before the next edge, wavelet 7 is taken at the
first edge if the router offers it, and line L is written with it. If the
router offers it only from the second edge on, line L keeps its old
activations, or, with a late synchronizer, is written only if wavelet 7 is
taken at the second edge.

On the ``hclk`` side, ``STATUS.core_in_reset`` is 1 from three ``hclk``
cycles after ``rst_n`` falls (after a pulse shorter than one ``hclk`` cycle,
from three ``hclk`` cycles after the internal core reset begins) until the
bank clear and the channel reload have ended. It falls no later than 10
``hclk`` cycles after ``ingress_ready`` rises, because after the core takes
the reloaded channel numbers, which opens the ingress, three synchronized
steps of the command handshake remain (the acknowledge to ``hclk``, the
request's fall to ``clk`` and the acknowledge's fall to ``hclk``). While it
is high, command writes and ``CORE_STATUS`` reads get an ERROR response, and
a command in the slot is cancelled and has no effect. The other registers stay
readable and writable. A ``CORE_STATUS`` read that is still in its wait
states when ``core_in_reset`` rises ends with an ERROR response, and its
snapshot, if the core takes one, is discarded. When ``core_in_reset`` falls,
the slot is empty and the core is ready. A pulse on ``rst_n`` needs no minimum
width beyond the reset synchronizer flops' own (the minimum pulse width of
``DFFASRHQNx1`` on ``RESETN``, about 35 to 50 ps at SS for slews of 5 to
40 ps), with their recovery and removal times met at the release.

For ``tile_drained`` (ECO 1), a tile that is cut by a core reset never sets
the bit. The words still in the block are dropped. A word that the receiver
takes after ``rst_n`` falls, before the links close, counts as cut too. A tile whose last word was accepted 7 or more ``hclk`` cycles before
``rst_n`` falls has already set the bit, which the reset keeps. A tile whose
last word was accepted less than 7 ``hclk`` cycles before ``rst_n`` falls is
an event on its way across, and it may or may not set the bit. No event is
made by the reset itself, whatever the length of the pulse on ``rst_n``, and
no tile sets the bit while ``STATUS.core_in_reset`` is 1, since no word
leaves then. A ``STATUS`` read in the first cycle after ``core_in_reset``
falls reads ``tile_drained`` as the reset kept it.

**Fabric reset** (``hresetn`` low). The registers ``CHANNELS``,
``TILE_SIZE``, ``TILE_BASE`` and the ``STATUS`` error bits return to their
reset values. A transfer in progress is abandoned. A command already in the
slot is still delivered, and a snapshot already requested completes and is
discarded. The core, its channel numbers and its tiles carry on unchanged.
The first transfer after ``hresetn`` rises is taken as usual. A command write
whose data phase ends at the ``hclk`` edge near which ``hresetn`` falls is
either taken whole, with its own operands, or not at all; no phase of the fall
can load the slot with part of it. When the fall lands in the request flop's
sampling window, the command may be taken whole by the core although the
write was cut, and ``command_busy`` then stays 1 until its acknowledge has
fallen. ``hreadyout`` is high from the first
``hclk`` edge that sees ``hresetn`` low, and stays high while it is low.

For ``tile_drained`` (ECO 1), the reset clears the bit, and the bit stays 0
while ``hresetn`` is low, though tiles may go on leaving. A tile whose last
word is accepted 7 or more ``hclk`` cycles before ``hresetn`` rises is not
recorded. A tile whose last word is accepted at or after the ``hclk`` edge at
which ``hresetn`` is first seen high sets the bit as usual, within the bounds
above. A tile accepted between the two is an event on its way across and may
or may not set it. A ``STATUS`` read in the first cycle after ``hresetn``
rises is taken as usual and reads ``tile_drained`` as 0, unless a tile
finished in the meantime as just described.

Latency
-------

Measured without contention, in ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Limit
   * - a delta taken at the ingress
     - the write of its first update into the tile bank of the easternmost
       partition
     - 17
   * - the read of a tile bank row in a partition
     - the last of that partition's words of the row on the egress link
       (the cycle in which ``egress_valid`` rises with it)
     - 11

Speed grade 1 GHz
-----------------

The block is also built in a speed grade with ``clk`` at 1.000 ns (1 GHz).
This grade has the function of release 1.1, the tile drained flag included,
and everything in this specification holds for it at its own clock. ``hclk``
stays at 2.222 ns (450 MHz), and the ports keep their timing budgets in ps.
A die takes one grade.

Latencies are counted in ``clk`` cycles and keep their limits, and the
throughput and the same-row spacing are counted per cycle, so none of them
changes. The 16 multiply-accumulates a cycle are 16 GMAC/s at 1 GHz, against
14.4 GMAC/s at 900 MHz.

.. list-table:: Timing and implementation of the two grades
   :header-rows: 1

   * - Item
     - 900 MHz
     - 1 GHz
   * - ``clk`` in ``func``, setup at SS (0.63 V, 100 C), hold at SS and FF
     - 1.111 ns
     - 1.000 ns
   * - ``hclk`` in ``func``
     - 2.222 ns
     - 2.222 ns
   * - both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - uncertainty, setup and hold
     - ``clk`` 35 and 8 ps, ``hclk`` 70 and 8 ps
     - the same
   * - crossings between the clocks, ``rst_n``
     - at most 1.111 ns
     - at most 1.000 ns
   * - link and AHB budgets
     - ingress 450 ps in, egress 500 ps out, AHB 1,000 ps
     - the same
   * - threshold voltages
     - LVT and RVT
     - LVT, RVT and SLVT, at most 35% SLVT at each level
   * - static IR drop a rail
     - 3%: 1% in a partition, 2% at the top
     - the same, with 1.67 mW for each register file and 3.34 mW for each
       store macro

The grade has the released top's outline, ports, pins and pin order, so a
core's floorplan takes either one. Its views are named after its levels
(``wgacc_1g.lef``, ``wgacc_part_1g_slow.lib``), while the cells inside keep
the module names ``wgacc`` and ``wgacc_part``, and each Liberty library
carries the level's name.

The tile drained flag keeps its bounds in ``hclk`` cycles at this grade's
nominal periods, and with them the rules for W1C writes and resets. The bit
is still never set before 4 ``hclk`` cycles after time 0, because the grade's
event path has one more ``clk`` stage (Design plan of the weight-gradient
accumulator, section Speed grade 1 GHz).
A ``STATUS`` read whose data phase ends 7 or more ``hclk`` cycles after time 0
reads the bit as 1 in this grade too, unless a clear took the tile.

ECO 2: links closed through a core reset
----------------------------------------

The 1 GHz grade is also built with spare cells. ``wgacc_part_1g_spare`` and
``wgacc_1g_spare`` are ``wgacc_part_1g`` and ``wgacc_1g`` with spare gates and
flops added in the layout, and they behave exactly as those levels at every
port and register. The spare top keeps the outline, ports, pins and pin order
of the release 1.0 top. ``wgacc_1g_eco2`` was the first change made on that
base, in metal, and held both links closed through a core reset. Every level
now closes its links with the core reset (section Resets of one domain
alone), so the spare top has that behaviour of its own, and ``wgacc_1g_eco2``
is the spare top's layout under its own name. It behaves exactly as
``wgacc_1g_spare`` at every port and register (Design plan of the
weight-gradient accumulator, section Spare cells and ECO 2).

The table gives the ``clk`` edges after the fall of ``rst_n`` at which a
word can pass on either link, at every level and for a pulse of any length.
The two columns differ in the edge at which the release synchronizer takes the
fall.

.. list-table:: Words that can be taken after ``rst_n`` falls
   :header-rows: 1

   * - ``clk`` edge after the fall
     - Fall taken at once (links close at edge 2, core reset begins at 3)
     - Fall taken a cycle late (links close at edge 3, core reset begins at 4)
   * - 1 and 2
     - a word can pass, into units not yet in reset
     - a word can pass, into units not yet in reset
   * - 3
     - none
     - a word can pass, into units not yet in reset
   * - 4 to the end of the core reset
     - none
     - none

Derivative in a 3:2 outline
---------------------------

``wgacc_2x2`` is the 900 MHz block laid out again in an outline of about 3:2,
around four copies of the released partition (Design plan of the
weight-gradient accumulator, section Derivative in a 3:2 outline). Its ports,
their names, widths, clocks and budgets are those of the released top, and
its outline and pin places are given in the integration notes. A die takes
one variant.

At its ports and registers ``wgacc_2x2`` behaves as release 1.1
(``wgacc_eco1``), with ``STATUS.tile_drained`` and its bounds as given in
section Tile drained flag.

.. list-table:: ``wgacc_2x2`` against the levels that it draws on
   :header-rows: 1

   * - Item
     - ``wgacc_2x2``
     - Same as
   * - ``clk``, ``hclk`` in ``func``, both clocks in ``shift``
     - 1.111 ns, 2.222 ns, 10 ns
     - ``wgacc``, ``wgacc_eco1``
   * - crossings between the clocks, ``rst_n``
     - at most 1.111 ns
     - ``wgacc``, ``wgacc_eco1``
   * - link, AHB and scan port budgets
     - ingress 450 ps in, egress 500 ps out, AHB 1,000 ps, scan 30%
     - ``wgacc``, ``wgacc_eco1``
   * - registers, commands, arithmetic, drain order
     - as specified above
     - every level
   * - ``STATUS.tile_drained``
     - never set before 4 ``hclk`` cycles after time 0, read as 1 from
       7 cycles, W1C and resets as specified
     - ``wgacc_eco1``
   * - links and the activation line in a core reset, minimum ``rst_n`` pulse
     - as specified above, no minimum pulse
     - every level
   * - latencies, throughput, same-row spacing
     - 17 and 11 cycles, 14.4 GMAC/s at 900 MHz, three cycles
     - every level
   * - scan chains
     - nine, ``scan_out[7:0]`` known from the fourth ``clk`` edge after
       ``rst_n`` falls, ``scan_out[8]`` from the first ``hclk`` edge with
       ``hresetn`` low
     - every level

The internal core reset begins at the same edge as at the other levels, and
``STATUS.core_in_reset`` rises and falls at the same times. A fabric reset
alone behaves as the section Resets of one domain alone describes, so the
first word after a reset is taken in the same cycle as at ``wgacc_eco1``.

Low-power revision of the 900 MHz block
---------------------------------------

``wgacc_lp`` is the 900 MHz block built again with the clock of every SRAM
gated by its accesses, around four instances of its own partition,
``wgacc_part_lp`` (Design plan of the weight-gradient accumulator, section
Low-power revision of the 900 MHz block). The cells keep the module names
``wgacc`` and ``wgacc_part``. A die takes one variant.

At its ports and registers ``wgacc_lp`` behaves as ``wgacc_2x2`` (section
Derivative in a 3:2 outline). That is release 1.1 (``wgacc_eco1``), with
``STATUS.tile_drained`` and its bounds. The gating
changes nothing that the ports or registers show. A macro's clock runs on
every edge at which the macro is read or written and while the core is in
reset, and a register file whose clock is stopped keeps its read data, as
one that is not read.

Its ports, their names, widths, clocks and budgets, its outline and its pins
and their order are those of the released top, so it takes the released
top's slot. The partition keeps the released partition's outline, pins and
pin order. Its bus and drain ports keep the released maximum delays and
take the 1 GHz grade's minimum delays, since both new levels are built to
that set. A ``bus_in_*`` or ``drain_in_*`` input must hold until 30 ps after
the partition's mean clock arrival, and every ``bus_out_*`` and
``drain_out_*`` output holds as long.

.. list-table:: ``wgacc_lp`` and ``wgacc_part_lp`` against release 1.1
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1 (``wgacc_eco1``, ``wgacc_part``)
     - Low-power revision
   * - ``clk``, ``hclk`` in ``func``, both clocks in ``shift``
     - 1.111 ns, 2.222 ns, 10 ns
     - the same
   * - uncertainty, setup and hold
     - ``clk`` 35 and 8 ps, ``hclk`` 70 and 8 ps
     - the same
   * - crossings between the clocks, ``rst_n``
     - at most 1.111 ns
     - the same
   * - link, AHB and scan port budgets
     - ingress 450 ps in, egress 500 ps out, AHB 1,000 ps, scan 30%
     - the same
   * - partition bus and drain ports in ``func``
     - input 576 ps, output 632 ps, minimum 0 ps
     - input 576 ps, output 632 ps, minimum 30 ps in and -30 ps out, in
       ``shift`` too
   * - registers, commands, arithmetic, drain order, ``STATUS.tile_drained``
     - as specified above
     - the same
   * - latencies, throughput, same-row spacing
     - 17 and 11 cycles, 14.4 GMAC/s, three cycles
     - the same
   * - scan chains
     - nine, ``scan_out[7:0]`` known from the fourth ``clk`` edge after
       ``rst_n`` falls, ``scan_out[8]`` from the first ``hclk`` edge with
       ``hresetn`` low
     - the same ports and rules. Each chain runs through one clock net's
       flops before the next, so the lengths and last flops are the
       revision's own: 1,054 to 1,059 flops on chains 0 to 7 and 157 on
       chain 8 at the top level, partitions included.
   * - SRAM clocks
     - every ``clk`` cycle
     - on each access and while the core is in reset, and every cycle in
       ``shift``
   * - power on the workload at TT
     - 30.8 mW a partition, 136.9 mW the block
     - 19.75 mW a partition and 91.78 mW the block (goals at most 22.0
       and 100 mW, estimates 20.1 and 93.3 mW)
   * - static IR drop a rail
     - 3%: 1% in a partition, 2% at the top. VDD 0.65 + 1.59 = 2.24%, VSS
       0.71 + 1.41 = 2.12% (release 1.0)
     - the same split and limits. VDD 0.42 + 1.02 = 1.44%, VSS 0.41 +
       0.91 = 1.32%
   * - SRAM clock pins against the flops' mean at SS
     - register files +36.5 to +41.4 ps, store macros +3.2 and +3.6 ps
     - register files 0.9 to 9.2 ps before the mean, store macros 46.0
       and 44.1 ps before it, on purpose (integration notes), against a
       target of 10 ps

The measured figures are those of the revision's run record (Low-power
revision in ``runs/``). The power and IR figures rest on SRAM views with a
typical corner only, as released, and on the average current of the
workload.

.. list-table:: Timing views of the revision beside release 1.1's
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Release 1.1
     - Low-power revision
   * - folders
     - ``build/views/wgacc_part`` and ``build/views/wgacc_eco1``
     - ``build/views/wgacc_part_lp`` and ``build/views/wgacc_lp``
   * - timing models of ``func``
     - ``wgacc_part_slow.lib``, ``_typical``, ``_fast``, and the top's
       ``wgacc_slow.lib``, ``_typical``, ``_fast``
     - ``wgacc_part_lp_slow.lib`` and ``wgacc_lp_slow.lib``, with
       ``_typical`` and ``_fast``, each library named after its level and
       corner (``wgacc_lp_slow``)
   * - constraints
     - ``wgacc_part_func.sdc``, ``wgacc_part_shift.sdc``, the top's
       ``wgacc_func.sdc`` and ``wgacc_shift.sdc``
     - ``wgacc_part_lp_func.sdc``, ``wgacc_part_lp_shift.sdc``,
       ``wgacc_lp_func.sdc`` and ``wgacc_lp_shift.sdc``, the partition's
       with the 30 ps minimum delays
   * - clocks and budgets in the views
     - as in the table above
     - the same, with the partition's minimum delays above
   * - reference pin of the port budgets
     - a register at the mean arrival of the top's own registers
     - the same rule on the revision's own tree:
       ``u_activation_loader.g_slot[5].value[31]$_DFF_P_/CLK`` for ``clk``
       (mean 233.0 ps at SS), ``u_control.u_ahb_slave.status_data[3]$_SDFFE_PP0P_/CLK``
       for ``hclk``
   * - cells inside
     - ``wgacc``, ``wgacc_part``
     - ``wgacc``, ``wgacc_part``

The two variants' views must not be mixed in one analysis, because both name
their cells ``wgacc`` and ``wgacc_part``.

Derivative with one 256x256 store macro
---------------------------------------

``wgacc_lp_ram256`` is ``wgacc_lp`` with its activation store on one
``fakeram7_256x256`` macro instead of two ``fakeram_256x128`` (Design plan of
the weight-gradient accumulator, section Derivative with one 256x256 store
macro). It holds four instances of ``wgacc_part_lp``, and its cells keep the
module names ``wgacc`` and ``wgacc_part``. A die takes one variant.

At its ports and registers ``wgacc_lp_ram256`` behaves as ``wgacc_lp``
(section Low-power revision of the 900 MHz block), with
``STATUS.tile_drained`` and its bounds. Its ports,
their names, widths, clocks and budgets, its timing views' clocks and
budgets, its outline, its pins and their order, the reserved M7 bands and the
assumed bumps are ``wgacc_lp``'s, so it drops into ``wgacc_lp``'s place.
What differs lies inside.

The activation store keeps its 256 lines of 16 activations, its load pointer
and its behaviour in a core reset, which keeps the lines (section Activation
store). Line bit ``i`` is written on ``wd_in[i]`` and read on ``rd_out[i]``
of the one macro, where bits 127:0 and 255:128 went to two macros before.
One clock gate runs the macro's clock on each access, while the core is in
reset and on every edge in ``shift``, as ``wgacc_lp``'s two gates did.

The kit's Verilog model of ``fakeram7_256x256`` ORs a written word into the
stored one and drives ``rd_out`` unknown on every edge with ``ce_in`` low,
which includes the edges of a core reset that the gate passes. A line loaded
over an old one would merge with it, and a read after a reset would see the
unknown value. The project therefore models the macro itself, to its LEF
pins, in ``ram256/sim/macros/``: a write replaces the word and leaves
``rd_out``, a read loads ``rd_out``, and with ``ce_in`` low the macro holds,
as the project's models of the released macros do (design review, DR-4).

.. list-table:: ``wgacc_lp_ram256`` against ``wgacc_lp``
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``wgacc_lp``
     - ``wgacc_lp_ram256``
   * - clocks, uncertainties, crossings, port budgets, partition bus and
       drain budgets
     - as given in section Low-power revision of the 900 MHz block
     - the same
   * - registers, commands, arithmetic, drain order,
       ``STATUS.tile_drained``, links in a core reset
     - as specified above
     - the same
   * - latencies, throughput, same-row spacing
     - 17 and 11 cycles, 14.4 GMAC/s, three cycles
     - the same, since no register is added or removed
   * - activation store
     - two ``fakeram_256x128``, line bits 127:0 and 255:128, two gates
     - one ``fakeram7_256x256``, line bit ``i`` on ``wd_in[i]`` and
       ``rd_out[i]``, one gate
   * - SRAM clocks
     - on each access, while the core is in reset, every cycle in ``shift``
     - the same
   * - scan chains
     - nine, the revision's lengths and last flops
     - the same ports and rules, with the derivative's own lengths and last
       flops
   * - power on the workload at TT
     - 91.78 mW the block (goal at most 100 mW)
     - goal at most 90.5 mW, estimate about 89.7 mW
   * - static IR drop a rail
     - 3%: 1% in a partition, 2% at the top
     - the same split and limits
   * - timing views
     - ``build/views/wgacc_lp``, files and libraries named after the level
     - ``build/views/wgacc_lp_ram256``, files and libraries named after the
       level (``wgacc_lp_ram256_slow``), the partition's from
       ``build/views/wgacc_part_lp``
   * - reference pins of the port budgets
     - registers at the mean arrival of the top's own registers
     - the same rule on the derivative's own tree, named in its hand-off SDCs

The power goal counts the 256x256 macro at the specification's 6 mW, the
figure of the two 256x128 macros that it replaces, because it holds the same
bits and reads 256 of them on each access.
