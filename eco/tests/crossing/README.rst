Tile drained crossing testbench and link tests
==============================================

A core reset closes both wavelet links on ``link_open`` of ``wgacc_reset_control``, the AND of
the release synchronizer's output and ``!core_reset``, both flops.
The top level gates the ports and the units alike:

.. list-table::
   :header-rows: 1

   * - Signal
     - Gate
   * - ``ingress_ready`` at the port
     - ``ingress_ready`` of ``u_ingress`` and ``link_open``
   * - ``ingress_valid`` seen by ``u_ingress``
     - ``ingress_valid`` and ``link_open``
   * - ``egress_valid`` at the port
     - ``egress_valid`` of ``u_egress_register`` and ``link_open``
   * - ``egress_ready`` seen by ``u_egress_register`` and ``u_drain_monitor``
     - ``egress_ready`` and ``link_open``

So the ports change only on ``clk`` edges, and the units take and hand over exactly what the
ports do. ``core_reset`` rises at edge E after ``rst_n`` falls, where E is 3, or 4 when the
release synchronizer takes the fall a cycle late. We number the ``clk`` edges from the fall, so
edge 1 is the first rising edge after it. The links close at edge E - 1, where the release
synchronizer's output falls. A handshake at edges 1 to E - 1 is a real transfer and meets units
that are not yet in reset. From edge E until ``core_reset`` falls no handshake can happen, and
the tests allow none after edge E, and the ingress then stays closed through the bank clear by its own
``ingress_open``.

This folder holds two benches in ``wgacc_crossing_tb.sv``. ``wgacc_crossing_tb`` checks how
``STATUS.tile_drained`` crosses from ``clk`` to ``hclk``, and ``wgacc_link_tb`` checks the links
of the whole block around core resets.

Tile drained crossing bench
---------------------------

The bench takes ``wgacc_reset_control``, ``wgacc_drain_monitor`` and ``wgacc_control`` (with the
AHB slave and both crossings) from the RTL and drives the monitor's inputs itself. A row launch
takes 16 credits of the 24-word egress buffer, and its words reach the buffer one per cycle from
the next cycle on. ``drain_done`` follows the last row of a tile while its last four words are
still on their way to the buffer. Words move into a model of the egress register, whose valid
and the receiver's ready pass the same ``link_open`` gates as in the top level, and a random
receiver drives ``egress_ready``. A tile ends at the ``clk`` edge where the port hands over its
last word, which is the tile's time 0 in the interface specification (section Tile drained
flag). A small AHB-Lite master reads and writes ``STATUS`` at 0x018, and the core side takes
every command at once.

Every ``STATUS`` read is held to a model of the bit that follows the interface specification
(sections Tile drained flag and Resets of one domain alone). A tile must show in a read whose
data phase ends 7 or more ``hclk`` cycles after its time 0, and it can't show in one that ends
less than 4 cycles after it. A W1C write removes the tiles 7 or more cycles before the end of
its data phase, keeps those less than 4 cycles before it or later, and leaves the ones in
between open. When ``rst_n`` falls, the tiles accepted less than 7 cycles before become open.
When ``hresetn`` rises, the tiles accepted 7 or more cycles before are dropped, and those up to
the first edge that sees it high become open. Besides the reads, every rise of the flag must
come 4 to 7 ``hclk`` edges after some tile's time 0, or the bench reports a set with no tile,
and the edge that set it must lie 4 ``hclk`` cycles or more after that time 0 (the set check).
No read can see a set on edge 4 that comes early, so only this check finds it. It has 10 ps of
slack, because at the default periods ``hclk`` runs 1.1 ps a cycle slower than two ``clk``
cycles, which puts a set on edge 4 up to 2.2 ps short of 4 of its cycles.

A last word handed over at edges 1 to E ends no tile. The drain monitor would flip its toggle
four edges after the handover, at edge 5 or later, and the core reset clears the delay before
that. The model therefore counts such a tile as cut, and the bench checks that the flag stays 0
after the reset. Every fall of ``rst_n`` must also raise ``core_reset`` at edge 3 or 4.

The clock periods are parameters, 1.111 ns and 2.2231 ns by default, and every bound and random
phase of the bench follows them. Before each trial, while nothing is in flight, one low phase of
``hclk`` is stretched by a random amount of up to one ``clk`` period to move it to a new phase
against ``clk``.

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
     - 400 tiles accepted 0 to 12 ``hclk`` cycles before ``rst_n`` falls, 400 last words
       offered by a receiver that is ready at edge 1, 2, 3 or 4 only
     - the flag reads 1 after the reset for a tile 7 or more cycles ahead, the last word is
       handed over exactly when its edge is E or earlier, and a cut tile never sets the flag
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

An aimed pulse of ``rst_n`` falls and rises between an ``hclk`` edge and the next ``clk`` edge.
``reset_early_n`` is then low for less than one ``hclk`` cycle, between two ``hclk`` edges, and
the core-in-reset flag reaches the fabric side only through the busy flag.

The simulator (see ``tools/``) and Verilator each run the bench with the two-flop synchronizer
of the RTL and with the late model of ``tests/control``, which takes some changes one cycle
late as a metastable first stage would. Verilator runs the late model too because the simulator
gives every instance of it the same random sequence. Two instances that have made the same
number of draws therefore hold a change together. The reset control's release synchronizer and
the busy flag's synchronizer each draw twice per core reset, so in the simulator the busy flag
is held exactly when the core reset itself came late, and the aimed pulses there find less than
in Verilator.

Link tests
----------

``wgacc_link_tb`` runs the whole block (``wgacc``) with an AHB-Lite master, a router on the
ingress link and a receiver on the egress link that is ready in 70% of the cycles. The router
holds a wavelet until the port takes it. From each fall of ``rst_n`` until ``core_busy`` falls,
every handshake is counted by its edge after the fall. ``core_reset`` is read from
``dut.u_reset_control.core_reset`` halfway through each cycle, which gives E. A handshake after
edge E is an error that names the edge, the link, the width of the pulse and its phase after
the last ``clk`` edge, and so is a ``core_reset`` that has not risen by edge 4.

Two more checks run through every test. The port edge check requires every change of
``ingress_ready`` and ``egress_valid`` to come in the time step of a rising ``clk`` edge, and it
reports the time and the phase after the last edge otherwise. The consistency check compares the
units with the ports at every edge: ``u_ingress.skid_push`` must equal the ingress handshake,
and the egress register must let a word go (its own valid and ready) exactly on an egress
handshake. The consistency check is RTL only, because the netlists have no names for the skid
push or for the egress register's gated ready.

Errors are printed with their kind (``late word``, ``port edge``, ``consistency``, ``line``,
``reset edge``, ``bench``), the first ten of each, and the run ends with the count of each kind.

``link_pulse`` (``+test=link_pulse``) drains a tile of 2 rows and 16 groups, 512 words, while the
router offers activation loads, zero deltas and wavelets of no channel back to back, none of
which waits for a tile. Between 0 and 256 cycles after the first egress word, ``rst_n`` falls at
a random phase after a ``clk`` edge, placed to the femtosecond, for a random width below one
``clk`` period or for ``+pulse_ns``. A run makes 200 pulses (``+pulses``).

``link_line`` (``+test=link_line``) checks which activation line a core reset can still write.
Each trial picks a line L and a wavelet k from 3 to 7, and does this:

#. ``LOAD_POINTER`` L, then eight activation wavelets of random BF16 values (exponents 120 to
   134, never 0x42F0), so that line L holds known old values.
#. ``LOAD_POINTER`` L again, then activation wavelets of 0x42F042F0 back to back. ``rst_n``
   falls at a random phase between the edge that takes wavelet k and the next edge, for 2 to 6
   ``clk`` periods in three trials of four and below one period in the fourth. The router keeps
   offering wavelets and drops those the port has not taken once ``core_busy`` has fallen.
#. After ``STATUS.core_in_reset`` reads 0, ``TILE_SIZE`` 0x0101, ``TILE_BASE`` with group base
   L and row base 0, ``START``, one delta of 1.0 on row 0 and ``DRAIN``. The 16 drained words
   must all be the new value (0x42F00000) or all the old ones.

The expected outcome comes from the port and from E alone. Wavelet 7, the one that completes
line L, must have been handed over at edge t with t <= E - 2, and a wavelet handed over before
the fall counts as t = 0. The reason is the pipeline: a wavelet handed over at edge t reaches
the classify register at t + 1 and the loader at t + 2, and the loader must take it before it
sees ``core_reset``. A wavelet at E - 1 is taken and then emptied with the partial line. A
run makes 300 trials (``LINE_TRIALS``) and prints how many lines were written in each class of
t against E.

At gate level the simulator alone runs, with the kit's cell models and without their timing.
``core_reset`` and ``core_busy`` are read from their flops, which keep their RTL names. No
synchronizer resolves late there, so a second run (``netlist_late``, ``+late_release``) forces
the output of the release synchronizer's first stage to its old value from the fall of ``rst_n``
until 1 ps after the second edge, at half of the falls. The bench goes first on the command line,
because the cell models set a timescale of 10 ps that the files after them keep.

Running
-------

``eco/tests/crossing/run.sh [RTL_DIR]`` runs the benches on the RTL in ``RTL_DIR`` (or ``$RTL``,
by default ``build/wgacc_eco1/src/rtl``). The link tests take the macro models from the root's
own ``sim`` folder beside ``RTL_DIR``. Each test runs in the simulator and in Verilator, with
both synchronizer models and each seed, and every log is judged on its own. The last line is
``PASS: N runs`` or ``FAIL: n of N runs failed``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Effect
   * - ``TESTS``
     - ``crossing`` (the default), ``link_pulse``, ``link_line``, or a list of them
   * - ``SEEDS``
     - seeds of every run, ``1 2 3`` by default
   * - ``OUT``
     - folder of the logs, ``build/crossing_rtl`` by default
   * - ``CLK_PERIOD_NS``, ``HCLK_PERIOD_NS``
     - the clock periods, 1.111 and 2.2231 by default, passed as ``+clk_period_ns`` and
       ``+hclk_period_ns``
   * - ``PULSES``
     - pulses in each ``link_pulse`` run, 200 by default
   * - ``LINE_TRIALS``
     - trials in each ``link_line`` run, 300 by default
   * - ``PULSE_NS``
     - one width in ns for every pulse of the link tests
   * - ``NETLIST``, ``PART_NETLIST``
     - netlists of the top and of its partitions, for the link tests at gate level
       (``crossing`` still runs on the RTL)
   * - ``JOBS``
     - simulations at a time, 4 by default (gate-level runs take two threads each, so half
       as many)
   * - ``EXPECT``
     - faults that every link run must show: ``late_words``, ``port_edges``, ``consistency``,
       ``line_words``

With ``EXPECT`` a link run passes only if it finished its trials, printed errors of each listed
fault that the run can show, and printed no error of another kind. Late words are required only
of ``link_pulse`` runs with late resolution (the late model or ``netlist_late``), the
consistency check only of RTL runs, and line errors only of ``link_line`` runs. A run that can
show none of the listed faults must pass as usual.

``eco/tests/crossing/old_rtl.sh`` extracts release 1.6 (``RELEASE``) three times under ``OUT``
(``build/crossing_old`` by default), applies the release's own patch files as its make files
did, and runs ``link_pulse`` and ``link_line`` on each copy with the faults it must show:

.. list-table::
   :header-rows: 1

   * - Copy
     - Patches
     - Periods in ns
     - ``EXPECT``
   * - ``eco1``
     - ``eco/rtl.patch``, ``eco/bench.patch``
     - 1.111, 2.2231
     - ``late_words port_edges consistency line_words``
   * - ``grade``
     - the same, ``grade1g/rtl.patch``, ``grade1g/bench.patch``
     - 1.0, 2.222
     - ``late_words port_edges consistency line_words``
   * - ``lp``
     - ``eco/rtl.patch``, ``eco/bench.patch``, ``eco2/rtl.patch``, ``lp/rtl.patch``
     - 1.111, 2.2231
     - ``port_edges consistency line_words``

Results
-------

The runs and counts below were made with the first form of the gate, ``!core_reset`` alone,
under which the links closed at edge E rather than E - 1. The own checks of every level ran
the same tests on the final gate, on RTL and netlists, and each printed ``PASS`` (run record
Reset mend), and ``old_rtl.sh`` again found every fault of ``022460a``; their per-edge counts
are in their logs and not repeated here.

The runs below were made on the sources that ``make`` wrote for each level, and for
``wgacc_1g_eco2`` on a copy made as ``make eco2-sources`` makes it (``SRC`` below), whose RTL
equals the grade's. Every call used seeds 1 to 3 and at most four simulations at a time. These commands
each printed ``PASS: 36 runs`` in 34 to 39 s::

    TESTS="crossing link_pulse link_line" eco/tests/crossing/run.sh build/wgacc_eco1/src/rtl
    TESTS="crossing link_pulse link_line" eco/tests/crossing/run.sh build/wgacc_lp/src/rtl
    TESTS="crossing link_pulse link_line" eco/tests/crossing/run.sh build/wgacc_2x2/src/rtl
    TESTS="crossing link_pulse link_line" eco/tests/crossing/run.sh build/wgacc_lp_ram256/src/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="crossing link_pulse link_line" \
      eco/tests/crossing/run.sh build/wgacc_1g/src/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="crossing link_pulse link_line" \
      eco/tests/crossing/run.sh SRC/rtl

At gate level these printed ``PASS: 12 runs`` in 19 to 30 s, on the netlists of 18:20 to 18:38
of 2026-12-23::

    TESTS="link_pulse link_line" NETLIST=build/wgacc_eco1/final.v \
      PART_NETLIST=build/wgacc_part/final.v eco/tests/crossing/run.sh build/wgacc_eco1/src/rtl
    TESTS="link_pulse link_line" NETLIST=build/wgacc_lp/final.v \
      PART_NETLIST=build/wgacc_part_lp/final.v eco/tests/crossing/run.sh build/wgacc_lp/src/rtl
    TESTS="link_pulse link_line" NETLIST=build/wgacc_2x2/final.v \
      PART_NETLIST=build/wgacc_part/final.v eco/tests/crossing/run.sh build/wgacc_2x2/src/rtl
    TESTS="link_pulse link_line" NETLIST=build/wgacc_lp_ram256/final.v \
      PART_NETLIST=build/wgacc_part_lp/final.v eco/tests/crossing/run.sh build/wgacc_lp_ram256/src/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="link_pulse link_line" NETLIST=build/wgacc_1g/final.v \
      PART_NETLIST=build/wgacc_part_1g/final.v eco/tests/crossing/run.sh build/wgacc_1g/src/rtl
    CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="link_pulse link_line" NETLIST=build/wgacc_1g_eco2/final.v \
      PART_NETLIST=build/wgacc_part_1g_spare/final.v eco/tests/crossing/run.sh SRC/rtl

Crossing bench
~~~~~~~~~~~~~~

Seed 1 in the simulator with the RTL synchronizer printed on ``wgacc_eco1``::

    check 1: short rst_n pulses 1600 (aimed 1000, of them unseen by hclk 1000), long core resets 200
    check 2: tiles accepted before rst_n fell 400 (7 or more cycles before 174), cut 400 (handed over at edge 1 107, 2 105, 3 95, 4 0, dropped by the reset 93)
    check 3: tiles 898, STATUS reads 33539 (read 0 19303, read 1 12436, either 1800), sets at hclk edge 4 4, 5 3774, 6 0, 7 0
    check 4: W1C writes 800 (cleared 259, kept 419, in between 122 of which kept 38)
    check 5: fabric resets 600 (flag cleared 211, tile after hresetn seen high 128, 7 or more cycles before 148, in between 113)
    words handed over after rst_n fell at edge 1 107, 2 105, 3 95, 4 0, later 0, of them last words of a tile 307
    core_reset rose at clk edge 3 after 2601 falls of rst_n, at edge 4 after 0, at another edge after 0
    tiles 4912, STATUS reads held to the model 120769, sets traced to a tile 3778
    PASS

The last words offered at edge 4 are handed over only when E is 4, so the RTL synchronizer
drops them all and the late model hands over about half. The four 900 MHz levels gave the same
counts, as did the two 1 GHz levels, whose drain monitor has a fifth delay stage.

.. list-table:: Crossing bench, seeds 1 to 3, simulator and Verilator together
   :header-rows: 1

   * - Level and synchronizer
     - Cut last words handed over at edge 1, 2, 3, 4, dropped
     - Sets at ``hclk`` edge 4, 5, 6, 7
   * - 900 MHz, RTL
     - 635, 619, 570, 0, 576
     - 22, 22693, 0, 0
   * - 900 MHz, late model
     - 621, 579, 623, 288, 289
     - 7, 11350, 11385, 0
   * - 1 GHz, RTL
     - 600, 616, 580, 0, 604
     - 0, 16904, 5599, 0
   * - 1 GHz, late model
     - 594, 614, 596, 294, 302
     - 0, 8446, 11327, 2835

Every set on edge 4 lay within the set check's slack of 4 cycles. No cut tile set the flag, and
the bounds of 4 and 7 ``hclk`` cycles held in every run.

Link tests
~~~~~~~~~~

Every pulse of ``link_pulse`` found ``ingress_ready`` and ``egress_valid`` high at the last edge
before the fall, and the router's wavelet was handed over at every edge up to E. The counts
below are summed over seeds 1 to 3 and given as simulator / Verilator. No word passed after E in
any run, and no port signal changed outside a rising ``clk`` edge.

.. list-table:: ``link_pulse``, 600 pulses per cell
   :header-rows: 1

   * - Level and synchronizer
     - Falls with E = 3, E = 4
     - Ingress words at edge 1, 2, 3, 4
     - Egress words at edge 1, 2, 3, 4
   * - 900 MHz, RTL
     - 600, 0 / 600, 0
     - 600, 600, 600, 0 / the same
     - 416, 418, 430, 0 / 426, 419, 415, 0
   * - 900 MHz, late model
     - 321, 279 / 286, 314
     - 600, 600, 600, 279 / 600, 600, 600, 314
     - 404, 412, 406, 199 / 431, 410, 413, 222
   * - 1 GHz, RTL
     - 600, 0 / 600, 0
     - 600, 600, 600, 0 / the same
     - 423, 419, 401, 0 / 427, 411, 435, 0
   * - 1 GHz, late model
     - 321, 279 / 305, 295
     - 600, 600, 600, 279 / 600, 600, 600, 295
     - 424, 402, 404, 193 / 412, 414, 427, 198
   * - gate level, plain / ``netlist_late`` (simulator, any level)
     - 600, 0 / 306, 294
     - 600, 600, 600, 0 / 600, 600, 600, 294
     - 900 MHz 416, 418, 430, 0 / 421, 398, 437, 211, 1 GHz 423, 419, 401, 0 / 426, 423, 423, 203

So words pass on either link at edges 1, 2 and 3 after the fall, and at edge 4 too when the
release synchronizer takes the fall late. In ``link_line`` the rule held in every trial:

.. list-table:: ``link_line``, lines written of trials, by the edge t of wavelet 7 against E
   :header-rows: 1

   * - t
     - 900 MHz RTL (each level, 12 runs)
     - 1 GHz RTL (each level, 12 runs)
     - gate level (each level, 6 runs)
   * - E - 4 or earlier
     - 177 of 177
     - 189 of 189
     - 94 of 94
   * - E - 3
     - 699 of 699
     - 688 of 688
     - 351 of 351
   * - E - 2
     - 709 of 709
     - 722 of 722
     - 364 of 364
   * - E - 1
     - 0 of 740
     - 0 of 726
     - 0 of 349
   * - E
     - 0 of 721
     - 0 of 731
     - 0 of 376
   * - not handed over
     - 0 of 554
     - 0 of 544
     - 0 of 266

With E = 3 the line is therefore written when its last wavelet was handed over at edge 1 or
before, and with E = 4 at edge 2 or before. A line with both old and new words never came.

Release 1.6
~~~~~~~~~~~

``OUT=DIR eco/tests/crossing/old_rtl.sh`` printed ``PASS: 24 runs, 24 of them expected
failures`` for each copy and ``PASS: every level of release-1.6 showed its faults``, in 54 s. The
release's ``link_enable`` falls with ``rst_n`` itself, while the ingress skid register pushes on
its own ready and the egress register hands words over on the receiver's ready. The errors,
summed over the 12 runs of each test, were:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``link_pulse``: late word, port edge, consistency
     - ``link_line``: late word, port edge, consistency, line
   * - ``eco1``
     - 238, 4800, 16618
     - 44, 3600, 15088, 872
   * - ``grade``
     - 200, 4800, 16719
     - 48, 3600, 15116, 884
   * - ``lp``
     - 0, 4800, 17353
     - 0, 3600, 15228, 872

For example, from ``eco1`` in the simulator with seed 1::

    358.008 ns ERROR: port edge: ingress_ready went to 0 0.822 ns after a clk edge, 0.000 ns after rst_n fell
    358.298 ns ERROR: consistency: the ingress skid register pushed while the port handed nothing over, clk edge 1 after the fall of a 0.204 ns rst_n pulse, 0.822 ns after a clk edge
    358.298 ns ERROR: consistency: the egress register let a word go while the port handed nothing over, clk edge 1 after the fall of a 0.204 ns rst_n pulse, 0.822 ns after a clk edge
    579.386 ns ERROR: line: line 70 read new values, wavelet 7 not handed over, core_reset rose at edge 3 (a 5.091 ns rst_n pulse, 0.324 ns after a clk edge)

and with the late model::

    2965.814 ns ERROR: late word: ingress word handed over at clk edge 5 after the fall of a 0.291 ns rst_n pulse, 0.750 ns after a clk edge, core_reset rose at edge 4

The fifth-edge words need a pulse with no rising ``clk`` edge inside whose fall the release
synchronizer takes late. Release 1.6 required pulses of two ``clk`` periods at these levels to
avoid them, and ``lp``, which carries ECO 2's third synchronizer stage, shows none. The skid
register there still pushes the wavelet that the port no longer offers, so its stored lines
fail as the others do.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Besides release 1.6, faulty copies of the ``wgacc_eco1`` RTL were run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy and run
     - Result
   * - drain monitor clearing the toggle with ``core_reset`` itself, ``crossing``, seeds 1 to 3
     - the 6 runs with the late model failed, for example ``check 2: a tile cut at clk edge 3
       after rst_n fell (1.105 ns pulse) set tile_drained``, and the 6 others passed
   * - a third flop in the release synchronizer, all three tests, seed 1
     - the runs with the late model failed with ``core_reset rose at clk edge 5 after the fall
       of rst_n`` (crossing), ``reset edge: core_reset had not risen by clk edge 4`` and
       ``late word: ingress word handed over at clk edge 5``, and the others passed
   * - the ECO 1 RTL (four delay stages) at 1.0 and 2.222 ns, ``crossing``, seeds 1 to 3
     - 12 of 12 runs failed on the set check, for example ``check 4: tile_drained set 3.808
       hclk cycles after its tile was accepted, before 4``

The expected-failure mode was also run on the mended ``wgacc_eco1`` RTL with all four faults
listed, and each of its eight runs failed, for example ``FAIL: link_pulse, simulator,
wgacc_sync_late, seed 1 printed no late word error``.

Known weaknesses
----------------

The late model and the forced netlist run hold a stage for one whole cycle. A flop that settles
late within the cycle, and the reset synchronizer's own recovery and removal, are not modelled.
The gate-level runs find ``core_reset``, ``core_busy`` and the release synchronizer's first
stage by their instance names, and a netlist that renames them stops at elaboration. They
cannot run the consistency check, and no faulty netlist was run, so the gate-level checks were
seen to fail only on the RTL. In ``link_pulse`` the ingress sends no nonzero deltas, which would
wait for a tile.

Verilator 5.046 takes ``$realtime`` inside an assignment pattern as a whole number of
nanoseconds, so ``finish_tile`` takes the time into a variable first.
