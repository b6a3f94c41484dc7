Tile drained crossing testbench
===============================

This bench checks how ``STATUS.tile_drained`` crosses from ``clk`` to ``hclk``. It takes
``wgacc_reset_control``, ``wgacc_drain_monitor`` and ``wgacc_control`` (with the AHB slave and
both crossings) from the patched RTL and drives the monitor's inputs itself. A row launch takes
16 credits of the 24-word egress buffer, and its words reach the buffer one per cycle from the
next cycle on. ``drain_done`` follows the last row of a tile while its last four words are
still on their way to the buffer. Words move into a model of the egress register, and a
random receiver drives ``egress_ready``. A tile ends at the ``clk`` edge where the link takes
its last word, which is the tile's time 0 in the interface specification (section Tile drained
flag). A small AHB-Lite master reads and writes ``STATUS`` at 0x018, and the core side takes
every command at once.

Every ``STATUS`` read is held to a model of the bit that follows the interface specification
(sections Tile drained flag and Resets of one domain alone). A tile must show in a read whose
data phase ends 7 or more ``hclk`` cycles after its time 0, and it can't show in one that ends
less than 4 cycles after it. A W1C write removes the tiles 7 or more cycles before the end of
its data phase, keeps those less than 4 cycles before it or later, and leaves the ones in
between open. When ``rst_n`` falls, the tiles accepted less than 7 cycles before become open,
and a word handed over after the fall never ends a tile. When ``hresetn`` rises, the tiles
accepted 7 or more cycles before are dropped, and those up to the first edge that sees it high
become open. Besides the reads, every rise of the flag must come 4 to 7 ``hclk`` edges after
some tile's time 0, or the bench reports a set with no tile, and the edge that set it must lie 4
``hclk`` cycles or more after that time 0 (the set check). No read can see a set on edge 4
that comes early, so only this check finds it. It has 10 ps of slack, because at the default
periods ``hclk`` runs 1.1 ps a cycle slower than two ``clk`` cycles, which puts a set on edge 4
up to 2.2 ps short of 4 of its cycles.

The clock periods are parameters, 1.111 ns and 2.2231 ns by default, and every bound and
random phase of the bench follows them. Before each trial, while nothing is in flight, one low
phase of ``hclk`` is stretched by a random amount of up to one ``clk`` period to move it to a new
phase against ``clk``.

Running
-------

``eco/tests/crossing/run.sh [RTL_DIR]`` runs the bench on the RTL in ``RTL_DIR`` (or ``$RTL``,
by default the patched copy that ``make eco1-sources`` writes, ``build/wgacc_eco1/src/rtl``) for
seeds 1 to 3 (``$SEEDS``). ``CLK_PERIOD_NS`` and ``HCLK_PERIOD_NS`` set the periods, which reach
the bench as ``+clk_period_ns`` and ``+hclk_period_ns``. The simulator (see
``tools/``) and Verilator each run it with the two-flop synchronizer of the RTL and with the
late model of ``tests/control``, which takes some changes one cycle late as a metastable first
stage would. The twelve runs go side by side, took 15 to 26 s, and leave their logs in
``build/crossing_rtl`` (``$OUT``). A run prints its PASS line only when every check passed.

Verilator runs the late model too because the simulator gives every instance of it the same
random sequence. Two instances that have made the same number of draws therefore hold a change
together. The reset control's release synchronizer and the busy flag's synchronizer each draw
twice per core reset, so the busy flag is held exactly when the core reset itself came late.
In the simulator with seed 1 that was so at all 2601 falls of ``rst_n`` (1341 late, 1260 not). A
small test with two instances whose inputs change together gave both held or neither in all of
400 changes in the simulator, and each of the four outcomes about 100 times in Verilator.

Checks
------

An aimed pulse of ``rst_n`` falls and rises between an ``hclk`` edge and the next ``clk`` edge.
``reset_early_n`` is then low for less than one ``hclk`` cycle, between two ``hclk`` edges, and
the core-in-reset flag reaches the fabric side only through the busy flag.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Trials in each run
     - Passes when
   * - 1, ``rst_n`` with the toggle at 1
     - 1000 aimed pulses, 600 pulses of 0.05 to 2 ns at a random phase, 200 core resets of
       2 to 100 ns, each after a clear that reads back 0
     - the flag never rises, and bit 4 reads 0 after ``core_in_reset`` falls and 4 to 12
       cycles more
   * - 2, tiles against ``rst_n``
     - 400 tiles accepted 0 to 12 ``hclk`` cycles before ``rst_n`` falls, 400 last words that
       the block hands over at the first, second or third ``clk`` edge after the fall
     - the flag reads 1 after the reset for a tile 7 or more cycles ahead, and a cut tile never
       sets it
   * - 3, visibility
     - 600 trials of one or two tiles of 1 to 3 rows, with ``STATUS`` read in every cycle
     - every read agrees with the model, and every rise comes 4 to 7 edges after a tile
   * - 4, W1C against a set
     - 800 writes of 0x10 placed at random around the end of a tile, half of them with the
       flag already set by an earlier tile
     - the flag is 0 after the write for a tile 7 or more cycles before its end, and 1 for a
       tile less than 4 cycles before or later
   * - 5, fabric reset
     - 600 resets of 1 to 4 cycles with the flag set, two thirds with a tile released around
       the rise of ``hresetn``, and a read in the first cycle after it
     - the flag is cleared, a tile at or after the first edge that sees ``hresetn`` high sets
       it, and one 7 or more cycles before the rise does not

Results
-------

On the patched RTL all twelve runs passed. Seed 1 in the simulator with the RTL synchronizer
printed::

    check 1: short rst_n pulses 1600 (aimed 1000, of them unseen by hclk 1000), long core resets 200
    check 2: tiles accepted before rst_n fell 400 (7 or more cycles before 183), cut 400 (edge 1 126, 2 127, 3 147)
    check 3: tiles 890, STATUS reads 32838 (read 0 19581, read 1 11457, either 1800), sets at hclk edge 4 3, 5 3744, 6 0, 7 0
    check 4: W1C writes 800 (cleared 289, kept 401, in between 110 of which kept 38)
    check 5: fabric resets 600 (flag cleared 190, tile after hresetn seen high 126, 7 or more cycles before 153, in between 131)
    words taken on the link after rst_n fell 0, of them last words of a tile 0
    tiles 4923, STATUS reads held to the model 120068, sets traced to a tile 3747
    PASS

With the late model the sets come at edges 5 and 6 in about equal numbers, and none came at
edge 7 in any run.

The bench was also run on a copy of the RTL whose drain monitor clears the toggle with the
internal core reset itself (``if (core_reset) drained_toggle <= 1'b0; else drained_toggle <=
drained_toggle ^ delay[3];``). Check 1 caught it with the late model in both tools and for all
three seeds, and it passed with the RTL synchronizer, with which the busy flag always reaches
``hclk`` no later than the toggle. The first failing lines of seed 1 in the simulator were::

    13536.798 ns ERROR: check 1: tile_drained set with no tile accepted in the last 8 hclk cycles, 11.404 ns after a 0.445 ns rst_n pulse fell
    13749.104 ns ERROR: check 1: tile_drained set by a 0.445 ns rst_n pulse with the toggle at 1 (short, unseen by hclk)

and in Verilator::

    325.648 ns ERROR: check 1: tile_drained set with no tile accepted in the last 8 hclk cycles, 9.977 ns after a 0.103 ns rst_n pulse fell
    544.623 ns ERROR: check 1: tile_drained set by a 0.103 ns rst_n pulse with the toggle at 1 (aimed, unseen by hclk)

With the limit of 20 errors lifted, the faulty copy failed these check 1 trials per seed:

.. list-table::
   :header-rows: 1

   * - Tool, late model
     - Aimed (of 1000)
     - Random phase (of 600)
     - Long (of 200)
   * - simulator, seeds 1 to 3
     - 0, 0, 0
     - 20, 29, 26
     - 0, 0, 0
   * - Verilator, seeds 1 to 3
     - 129, 126, 118
     - 34, 29, 34
     - 0, 0, 0

The aimed pulses catch nothing in the simulator because of the draws described above. The busy
flag changes one ``clk`` cycle before the toggle, and in the simulator it is held only when the
core reset came late too, which puts the two changes in different ``hclk`` cycles.

1 GHz speed grade
-----------------

The grade runs ``clk`` at 1.000 ns and ``hclk`` at 2.222 ns, and is checked with::

    CLK_PERIOD_NS=1.000 HCLK_PERIOD_NS=2.222 eco/tests/crossing/run.sh build/wgacc_1g/src/rtl

On the ECO 1 RTL the toggle flips 4.0 ns (1.8 ``hclk`` cycles) after the accepting edge. A
fifth of the sets then come on edge 4 (342 to 781 per run), nearly all of them before 4 cycles,
and the set check failed in all six simulator runs. The first lines of seed 1 with the RTL
synchronizer were::

    242.200 ns ERROR: check 1: tile_drained set 3.865 hclk cycles after its tile was accepted, before 4
    516.453 ns ERROR: check 1: tile_drained set 3.979 hclk cycles after its tile was accepted, before 4

Every read still agreed with the model, because the first read to see such a set ends 4.8
cycles or more after the tile. The six Verilator runs passed, for the reason given under Known
weaknesses. With the grade's fifth delay stage (5.0 ns, 2.25 cycles) all twelve runs passed.

.. list-table::
   :header-rows: 1

   * - RTL at 1.000 / 2.222 ns
     - Runs passed
     - Sets at edge 4, 5, 6, 7 (simulator, seed 1, RTL synchronizer / late model)
     - Set after time 0, in ``hclk`` cycles
   * - ECO 1
     - 6 of 12
     - 768, 2969, 0, 0 / 367, 1872, 1530, 0
     - 3.80 to 4.80, late model to 5.80
   * - ECO 1 and the grade's patch
     - 12 of 12
     - 0, 2790, 947, 0 / 0, 1398, 1884, 480
     - 4.25 to 5.25, late model to 6.25

The edge counts of the ECO 1 RTL come from a run without the set check, which stops a run
after 20 errors. The times in the last column were printed by a copy of the bench that logged
every set. The latest set, 6.25 cycles, leaves 0.75 cycles (1.67 ns) to the 7-cycle bound, of
which the crossing's delay (at most one ``clk`` period in the grade) takes up to 1.0 ns.

Known weaknesses
----------------

Verilator 5.046 takes ``$realtime`` inside an assignment pattern as a whole number of
nanoseconds. Until the bench took ``last_finish`` into ``finish_tile``'s patterns, the model's
time 0 of a tile was up to 1 ns early in the Verilator runs, so their reads were judged up to
1 ns looser at the 4-cycle bound and stricter at the 7-cycle bound, and the set check missed
most early sets. With the correction about 130 of 33,000 reads of check 3 in the Verilator runs
at the default periods moved from "read 1" to "read 0", and the runs passed.

Words taken after ``rst_n`` falls
---------------------------------

With the late model, both tools show the link taking a word at the third ``clk`` edge after a
short ``rst_n`` pulse. It happened 4 to 11 times per run, always in the cut trials of check 2,
for example ``224401.446 ns note: the link took a word at clk edge 3 after a 0.182 ns rst_n
pulse fell`` in the simulator with seed 1. The pulse
ends before the first edge, and the first stage of the reset control's release synchronizer
keeps its old value at that edge. ``reset_n_async`` is high again from the second edge while
``reset_n_sync`` falls only at the third, so ``link_enable`` and with it ``egress_valid`` are
high for that one cycle. The reset control is released RTL, outside the ECO. The drain monitor
treats such a word as cut (its event waits in the delay and the core reset clears it), and the
bench counts it as cut too, so a tile whose last word leaves this way never sets the flag. For
the first stage to keep its old value, ``rst_n`` must fall within that flop's sampling window,
and the pulse must end before the same edge. The late model takes no account of that, so the
case needs a pulse narrower than the window. The RTL synchronizer never showed it.

The link tests below find the same word on the whole block, and a second one at the fifth
edge. ECO 2 closes the links for both.

Link tests
----------

The link tests run the whole block (``wgacc_link_tb`` in the same file) and check that no
word crosses either wavelet link in the cycles after a short pulse on ``rst_n``. The ingress
is offered a wavelet at every ``clk`` edge, an activation load, a zero delta or a wavelet of
no channel in equal shares, because none of these waits for a tile. The receiver on the
egress link is ready in 70% of the cycles.

Each trial waits until ``STATUS.core_in_reset`` reads 0, then starts a tile of 2 rows and 16
groups and drains it at once, so that its 512 words leave while the ingress takes wavelets.
Between 0 and 256 cycles after the first egress word, ``rst_n`` falls at a random phase after
a ``clk`` edge, placed to the femtosecond. The pulse has a random width below one ``clk``
period, or the width that ``+pulse_ns`` gives. A run makes 200 pulses (``+pulses``).

From the fall of ``rst_n`` until ``core_busy`` falls, every handshake on either link is
counted by its ``clk`` edge after the fall, whatever ``core_reset`` does in between.
``core_busy`` is read from the block's reset control. A word at the first edge is allowed,
because ``ingress_ready`` and ``egress_valid`` fall with ``rst_n`` itself and the other side
may have sampled them already. A word at any later edge is an error, which names the edge, the
link, the width of the pulse and its phase after the last ``clk`` edge::

    2332.500 ns ERROR: ingress word taken at clk edge 3 after the fall of a 0.430 ns rst_n pulse, 0.425 ns after a clk edge

The bench also counts the falls that the release synchronizer took late, seen as
``reset_n_sync`` still high after the second edge, and those of them that followed a pulse
with no ``clk`` edge inside. On the released reset control each of the latter opens the links
for the third edge, because ``reset_n_async`` is high again from the second edge while
``reset_n_sync`` falls only at the third. They open once more for the fifth edge unless the
release is held late too, because ``reset_n_sync`` rises again at the fourth edge together
with ``core_reset``, and the units' own ready and valid flops clear only at the fifth. ECO 2
adds a third stage to the reset synchronizer, one cycle behind the second, and keeps the
links closed while ``core_reset`` is high.

At gate level the simulator alone runs, with the kit's cell models and without their timing,
as the latency bench does. ``core_busy`` and ``reset_n_sync`` are read from their flops, which
keep their RTL names. No synchronizer resolves late there, so a second run (``netlist_late``,
``+late_release``) forces the output of the release synchronizer's first stage to its old
value from the fall of ``rst_n`` until 1 ps after the second edge, at half of the falls. The
late model of the RTL runs can hold the release as well, which the forced run never does.

Running the link tests
----------------------

``run.sh`` takes these settings besides those under Running.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Effect
   * - ``TESTS``
     - ``crossing`` (the default) for the twelve runs above, ``link_pulse`` for the link
       tests, or both
   * - ``PULSES``
     - pulses in each link run, 200 by default
   * - ``PULSE_NS``
     - one width in ns for every pulse, instead of random widths below one ``clk`` period
   * - ``NETLIST``, ``PART_NETLIST``
     - netlists of the top and of its partitions, for the link tests at gate level
   * - ``EXPECT=late_words``
     - a run with late resolution passes only if it reports words at both the third and the
       fifth edge, and a run without it must pass as usual

On the RTL the link tests run like the twelve runs, in the simulator and in Verilator, with
both synchronizer models and seeds 1 to 3, and leave ``link_*.log`` in ``$OUT``. At gate level
the two runs of a seed go side by side with two threads each. ``SRC`` below is a copy of the
sources made as for the grade, with ``eco2/rtl.patch`` applied after the grade's four patches.
The runs recorded here were made with these commands, each with an ``OUT`` of its own, and
with a copy equal to ``build/wgacc_1g/src/rtl`` for the grade's RTL::

    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 eco/tests/crossing/run.sh SRC/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS=link_pulse eco/tests/crossing/run.sh SRC/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS=link_pulse EXPECT=late_words eco/tests/crossing/run.sh SRC/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS=link_pulse eco/tests/crossing/run.sh build/wgacc_1g/src/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS=link_pulse EXPECT=late_words eco/tests/crossing/run.sh build/wgacc_1g/src/rtl
    TESTS=link_pulse eco/tests/crossing/run.sh rtl
    TESTS=link_pulse PULSE_NS=2.222 eco/tests/crossing/run.sh rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS=link_pulse PULSE_NS=2.0 eco/tests/crossing/run.sh build/wgacc_1g/src/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS=link_pulse NETLIST=build/wgacc_1g/final.v \
      PART_NETLIST=build/wgacc_part_1g/final.v eco/tests/crossing/run.sh

The last one was also run with ``EXPECT=late_words`` and with ``PULSE_NS=2.0``. The pulse
widths below were swept with ``PULSE_NS`` from 0.1 to 2.0 ``clk`` periods in steps of 0.1, on
the released RTL at 1.111 ns and on the grade's at 1.000 ns. ECO 2's netlists will run with::

    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS=link_pulse NETLIST=build/wgacc_1g_eco2/final.v \
      PART_NETLIST=build/wgacc_part_1g_spare/final.v eco/tests/crossing/run.sh

Link test results
-----------------

Every run made 200 pulses, and in every one of them ``ingress_ready`` and ``egress_valid``
were high at the last ``clk`` edge before the fall. The links took 34,000 to 42,000 ingress
words and 16,000 to 21,000 egress words per run. The counts below are summed over seeds 1 to
3 and given as simulator / Verilator.

.. list-table:: Link tests on the RTL
   :header-rows: 1
   :widths: 28 12 12 24 24

   * - RTL, ``clk`` period and pulses
     - Synchronizer
     - Runs passed
     - Falls taken late, of them with no edge inside
     - Words after the first edge
   * - ECO 2, 1.000 ns, below one period
     - RTL
     - 6 of 6
     - 0 / 0
     - 0 / 0
   * -
     - late model
     - 6 of 6
     - 279, 126 / 308, 156
     - 0 / 0
   * - grade, 1.000 ns, below one period
     - RTL
     - 6 of 6
     - 0 / 0
     - 0 / 0
   * -
     - late model
     - 0 of 6
     - 279, 126 / 301, 156
     - 314 / 376
   * - released, 1.111 ns, below one period
     - RTL
     - 6 of 6
     - 0 / 0
     - 0 / 0
   * -
     - late model
     - 0 of 6
     - 279, 126 / 309, 151
     - 310 / 392
   * - released, 1.111 ns, 2.222 ns
     - both
     - 12 of 12
     - 279, 0 / 298, 0 (late model)
     - 0 / 0
   * - grade, 1.000 ns, 2.000 ns
     - both
     - 12 of 12
     - 279, 0 / 295, 0 (late model)
     - 0 / 0

On the grade's RTL every late fall after a pulse with no edge inside let words through, at
the third edge always and at the fifth in about half of the cases. No run took a word at the
second, fourth or sixth edge or later. The expected-failure mode passed on the grade's RTL
and failed on ECO 2's, where all six late-model runs printed ``did not show words at both the
third and the fifth edge``. ECO 2 also left the twelve runs unchanged at 1.000 and 2.222 ns,
with every count the same as before, except that the line of words taken after ``rst_n``
fell reads 0 in the late-model runs (6 to 11 per run on the grade's RTL).

.. list-table:: Words after the first edge on the grade's level, seeds 1 to 3
   :header-rows: 1

   * - Run
     - Edge 3, ingress
     - Edge 3, egress
     - Edge 5, ingress
     - Edge 5, egress
     - Pulses with such a word
   * - simulator, late model
     - 126
     - 92
     - 59
     - 37
     - 126
   * - Verilator, late model
     - 156
     - 108
     - 70
     - 42
     - 156
   * - simulator, ``netlist_late``
     - 146
     - 103
     - 146
     - 98
     - 146

At gate level the grade's netlists (``build/wgacc_1g/final.v`` of 2026-12-21 23:57:55) passed
all three plain runs, with the same word counts as the RTL synchronizer in the simulator. The
three forced runs failed with the words above, and with 2.0 ns pulses all six runs passed.
One call of ``run.sh`` for the six gate-level runs took 15 to 17 s on four cores, and one for
the twelve RTL runs 10 to 15 s. ECO 2's netlists did not exist yet, and that call stopped
with ``FAIL: no netlist build/wgacc_1g_eco2/final.v``.

At first the gate-level runs compiled the bench after the cell models, whose timescale of
10 ps carried over to it. Every fall and rise of ``rst_n`` was then rounded to 10 ps, some
falls landed on a ``clk`` edge, and the forced runs showed words at the fourth and sixth edge.
The bench now goes first.

Pulse width
-----------

A late word needs the reset synchronizer's first stage to leave reset before any ``clk`` edge
samples it, so that ``reset_n_async`` is high again from the second edge. A pulse that holds
``rst_n`` low over a rising edge keeps that stage at 0 there, ``reset_n_async`` then rises
only after the third edge, and by then even a late release synchronizer has seen the fall. A
pulse of one ``clk`` period or longer always contains a rising edge. In silicon the reset
must also end a removal time after that edge, so one period plus the synchronizer's recovery
and removal margin avoids both cases. We state two ``clk`` periods as the integrators' rule.

The sweep agrees. With the late model, 12 runs and 2,400 pulses per width, every pulse with
no edge inside whose fall was taken late let words through, and from one period on there was
none.

.. list-table:: Pulses of one width at random phases, late model, simulator and Verilator
   :header-rows: 1

   * - Width in ``clk`` periods
     - With no edge inside, released / grade
     - Of them taken late, with words after the first edge
     - Runs passed
   * - 0.1
     - 2199 / 2183
     - 522 / 516
     - 6 of 12 each
   * - 0.5
     - 1180 / 1168
     - 287 / 297
     - 6 of 12 each
   * - 0.8
     - 455 / 486
     - 118 / 125
     - 6 of 12 each
   * - 0.9
     - 243 / 232
     - 71 / 59
     - 6 of 12 each
   * - 1.0 to 2.0
     - 0 / 0
     - 0 / 0
     - 12 of 12 each

The shortest width without a late word was therefore one ``clk`` period on both RTLs. The
simulation has no removal window, so it shows none of the margin above it.

The late model and the forced netlist run hold a stage for one whole cycle. A flop that
settles late within the cycle, and the reset synchronizer's own recovery and removal, are not
modelled. The gate-level runs find ``core_busy`` and both stages of the release synchronizer
by their instance names, and a netlist that renames them stops at elaboration. The ingress
sends no nonzero deltas, which would wait for a tile.
