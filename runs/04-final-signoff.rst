Final sign-off runs of both levels
==================================

After the fixes of the top's first runs, both levels were rebuilt from the RTL
to GDS and signed off whole, the partition first and then the top, both with
``--record`` so that ``runs/signoff.csv`` holds their figures.

The partition's run ends in ``SIGNOFF PASS wgacc_part: 27 passed``. Its layout
is bit for bit the one of ``02-partition-to-gds``.

The top's run ends in ``SIGNOFF OPEN wgacc (not signed off): 27 passed; open:
power, ir``. The two open items are the limit entry described in
``03-top-to-gds`` and listed in ``signoff/pending``. Two more fixes came
before this run. In shift, the test_mode bypass had passed ``rst_n`` with its
3 ns input budget to the hclk synchronizer of the early reset, and the first
fix, a bound of one shift period, broke the specification's 1.111 ns limit on
every max delay (``fail limits/shift: set_max_delay: 10 (at most 1.111)``).
The early reset now leaves the reset synchronizer's flop before the bypass.
The scan_en tree at the top still left 48 SE pins at 0.41 ns of slew against
0.32 after routing, and design repair did nothing there, because the timer
gives a net held by case analysis no transitions. The top's final layout now
comes from the ECO stage, which lifts the hold for its design repair (15 nets
buffered, 10 cells resized, 235 hold buffers) and routes the changes again
with no marker.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, worst mode and corner (ps)
     - +45.9
     - +190.4
   * - hold slack, worst mode and corner (ps)
     - +9.1
     - +6.1 (shift, FF)
   * - clock latency and skew (ps)
     - 174, 19
     - 212, 19 (the top's own registers)
   * - port skew (ps)
     - 13.5
     - 10.8
   * - clock-pin slew at TT (ps)
     - 31.6
     - 32.2
   * - placed cells, cell area (um2)
     - 9,980, 1,373
     - 8,865, 1,474
   * - utilization
     - 57.9%
     - 63.5% (partitions counted as macros)
   * - router markers
     - 0
     - 0
   * - power on the workload (mW), static drop
     - 30.7, 0.71% (estimates)
     - not run (limit entry)

The project's own checks ran on the same layouts (``make own-checks``):

.. code-block:: text

   SCAN PASS       9 top chains through all four partitions, 8 in the partition
   XPROP FAIL      ERROR scan_out[7:0] unknown in 536 samples, from 2224 to 597144 ps
   LATENCY PASS    RTL: 12 to 15 and 6 to 9 cycles at u_part0 to u_part3
   LATENCY PASS    final netlists: the same

The four-state check fails because every scan chain ends on a data flop
without reset, so ``scan_out`` carries an unknown value until data reaches
that flop. It passes on RTL and on the synthesized netlists. A gate on each
chain's end with ``scan_en`` was tried and dropped: the partition's timing
model, written with ``scan_en`` held low, then showed ``scan_out`` as a
constant, and the top's flow found the partitions' ``scan_in`` unconstrained.
The item stays open in ``signoff/pending``.

Flat timing across both levels, with each partition's SPEF read at its
instance path (``make analysis``):

.. list-table:: Flat timing (ps), TNS 0 everywhere
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +41.9
     - +7.4
   * - shift
     - +311.1
     - +4.5

Not run or not judged here: the top's power and static drop, DRC inside the
register files and store macros (no layout of their own), and an ATPG run.
