Top to GDS and its first full sign-off runs
===========================================

With the partition's views written one corner a session, the top was built at
389.1 x 96.1 um (4.05:1). Its height is set by the two store macros standing
over the 80 west pins, not by the partitions, so a strip of about 20 um above
the partitions stays empty. The trunk along the south corridor feeds one tap
a partition, and the store macros' clock pins hang on the register tree as in
the partition.

.. list-table:: Flow timing of the top (ps), TNS 0 at every stage
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - after the clock tree
     - 96.8
     - 40.2
     - 360.4
     - 15.0
   * - global route
     - 162.4
     - 47.7
     - 389.8
     - 15.0
   * - detailed route, extracted
     - 168.2
     - 45.2
     - 393.0
     - 12.7

Global route ended with no overflow (a first pass had 120 tracks over), and
detailed route with no marker. The top holds 905 hold buffers.

The first whole sign-off runs of the top failed on these items, each traced
and mended in turn:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Failure
     - Cause and fix
   * - ``gatesim``: ``update during the bank clear`` at 1 ns and 3 ns
     - The RTL assertions fired on the random start state before any reset.
       They now arm after eight consecutive reset cycles.
   * - ``crossings``: ``rst_n to u_drain_scheduler.credits[0]``, later
       ``to u_reset_control.core_busy``
     - The reset synchronizer's asynchronously falling output reached data
       inputs of synchronous-reset flops. It now passes two more flops
       first, and only the link ports are gated at once (design review
       P-4 and P-5).
   * - ``equiv`` and ``rtl``: ``u_part0/scan_in`` differs
     - The chains now start at ``u_part0`` and return through the top's own
       flops, so the partitions' pins stay as in the RTL.
   * - ``electrical``: 91 SE pins at 0.40 ns of slew against 0.32
     - The top's scan_en tree; design repair at placement now keeps 20% of
       the slew limit free at the top.
   * - ``slack`` in shift: -2.35 ns, ``rst_n`` to
       ``u_control.u_reset_pin_sync.stage1``
     - Through the test_mode bypass rst_n meets the hclk synchronizer of the
       early reset under the 1,111 ps crossing bound with a 3 ns input
       budget. That path is now bounded by the shift period.
   * - ``power`` and ``ir``: ``power.macro_mw: fakeregfile_128x64 must be a
       macro of the layout``
     - The specification's top-level limits give the register file a macro
       power, but at the top the register files sit inside the hardened
       partitions. The limit cannot be met as written, so both items stay
       open (see ``signoff/pending``), and the top's drop is not measured.

Slack, clocks, DRC, LVS, routing, grid, placement, bench, coverage and
mutants passed. At that point the top's sign-off setup slack was +178.0 ps at
SS and its hold slack +11.4 ps at FF in func and +2.9 ps in shift.
