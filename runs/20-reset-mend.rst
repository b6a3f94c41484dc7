Reset mend: links closed on the core reset, the command slot loaded whole
=========================================================================

Four faults in how the block met a reset of one domain were mended at every
top, and all eight tops were laid out again. The four partitions are
unchanged. Every figure here is from the working build at 8 threads, built
from an empty ``build/`` with the commits of this record: ``make layout``,
then ``signoff run signoff/NAME.toml -j 3 --record`` of all twelve levels
(partitions four side by side, then tops five side by side) and the
project's own checks, unless a row names another run.

Cause
-----

``wgacc.sv`` gated only the port signals: ``ingress_ready`` and
``egress_valid`` were ANDed with ``link_enable``, which came from the reset
synchronizer's asynchronously cleared stage.

1. The ingress skid register pushed on its own ready, so after ``rst_n`` fell
   it could take a wavelet that the port no longer offered, and a core reset
   could then complete and write an activation line with it. The egress
   register likewise handed words over on the receiver's ready while
   ``egress_valid`` was low at the port.
2. Both ports fell at any phase of ``clk``, so the router's flops could
   sample them in their setup window.
3. ``hresetn``, which AHB-Lite lets fall at any phase, was in the load enable
   of the command slot's request flop and of its 42 operand flops, which it
   does not reset, so a fall near an ``hclk`` edge could set the request over
   operands of an older command.
4. At the levels with release 1.0's reset control (``wgacc``, ``wgacc_eco1``,
   ``wgacc_1g``, ``wgacc_1g_spare``) a pulse on ``rst_n`` shorter than a
   ``clk`` cycle, whose fall the release synchronizer took late, reopened
   both links at the fifth edge while ``core_reset`` was already high.

Fix
---

The top gates the ports and the units' own inputs with ``link_open``, the
AND of the release synchronizer's output and ``!core_reset``, both flops:
``ingress_ready`` and ``egress_valid`` at the ports, ``ingress_valid`` into
the ingress, ``egress_ready`` into the egress register and the drain
monitor. The ports change only on ``clk`` edges, the units take exactly what
the ports hand over, and no word passes from the second edge after the fall
(the third when the release synchronizer takes it late), one edge before the
internal reset begins, until the reset ends, for a pulse of any length.
ECO 2's third synchronizer stage is no longer needed anywhere. The slot's
operands load on ``command_capture``, the load condition without
``hresetn``, whenever the slot is free, and only the request's set sees
``hresetn``.

Since every top's RTL changed, no routed database of release 1.6 was a base
for an ECO. ``wgacc_eco1`` is laid out from its RTL in the released
floorplan, and ``wgacc_1g_eco2`` is the spare top's layout, copied. The ECO
stages of both stay in the tree and run at ``022460a``. The released
footprint's logic strip, 28.99 um, became a setting of the released top,
since that top's own cell area now moves with the RTL.

Tests before and after
----------------------

The tests were written for this change and run on the mended RTL and on the
RTL of commit ``022460a`` (release 1.6), built with that commit's own
patches by ``eco/tests/crossing/old_rtl.sh`` (``make crossing-before``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - ``022460a``
     - mended RTL and netlists
   * - link tests, ``rst_n`` falling in mid-traffic at random phases, 200
       pulses a run, three seeds, both simulators, RTL and late synchronizer
       (``link_pulse``)
     - port edges 4,800 a copy (fault 2), skid pushes and egress releases
       with no port handshake 16,618 at ``wgacc_eco1`` (fault 1), words after
       the edge at which ``core_reset`` rose 238 at ``wgacc_eco1`` and 200 at
       ``wgacc_1g`` (fault 4), none at ``wgacc_lp``
     - none at any of the six levels run, on RTL (36 runs a level) and on
       the final netlists (12 runs a level)
   * - activation line (``link_line``), 300 trials a run: line L loaded,
       ``rst_n`` falling after wavelet k, then line L read back through a
       tile (fault 1)
     - 872 to 884 lines read with new values whose last wavelet the port
       never handed over, at each copy
     - every line as the rule predicts: written exactly when its eighth
       wavelet was handed over at edge E - 2 or earlier
   * - ``scripts/reset_structure.py`` on the RTL (faults 2 and 3)
     - FAIL at ``wgacc``, ``wgacc_eco1`` and ``wgacc_lp``: both ports start
       at ``rst_n``, ``test_mode`` and ``u_reset_sync.stage2``, and 42 of 42
       operand flops see ``hresetn``
     - PASS at all eight tops
   * - block testbench, core reset runs (``core_reset``,
       ``reset_drain``, ``crossing``, and ``random`` at 900 MHz)
     - pass with the bench that judged a reset from the fall of ``rst_n``
     - fail at every level with that bench, on RTL and netlists; pass at
       every level with the specification's corrected bench (below)

Fault 3 can't be shown by any simulation here, since it needs a flop that
settles late or an ``hresetn`` fall that different flops see at different
edges. The structural check shows the new structure instead, and the fault
is closed by construction. The request flop itself still samples ``hresetn``
asynchronously (design review, RS-3).

The link tests were also seen failing on faulty copies of the mended RTL (a
drain monitor that clears its toggle on ``core_reset``, an extra stage in the
release synchronizer) and on the ECO 1 RTL at 1 GHz, as the crossing bench's
README gives.

Layouts
-------

``make layout`` built all twelve levels at 8 threads. The partitions came out
as in release 1.6 by their sign-off figures. The flow's own reports of the
routed tops:

.. list-table:: Routed tops, the flow's own timing (ps)
   :header-rows: 1

   * - Level
     - Setup at SS, first gate / final gate
     - Hold at FF, first gate / final gate
   * - ``wgacc``
     - +182.9 / +144.3
     - +16.5 / +15.4
   * - ``wgacc_eco1``
     - +119.1 / +155.7
     - +15.4 / +16.4
   * - ``wgacc_1g``
     - +25.9 / +25.8
     - +30.5 / +44.8
   * - ``wgacc_1g_spare``, ``wgacc_1g_eco2``
     - +25.6 / +26.3
     - +47.2 / +36.4
   * - ``wgacc_2x2``
     - +186.1 / +162.0
     - +16.4 / +15.6
   * - ``wgacc_lp``
     - +31.6 / +26.2
     - +43.4 / +45.9
   * - ``wgacc_lp_ram256``
     - +60.0 / +26.8
     - +51.7 / +51.3

The first gate was ``!core_reset`` alone. Its layouts went through sign-off
(SIGNOFF OPEN at all twelve, the same open items as below) and the first
pass of the own checks, where the four-state check on ``wgacc``'s final
netlist failed::

    ERROR egress_valid unknown in 1 samples, from 2224 to 2224 ps
    ERROR ingress_ready unknown in 1 samples, from 2224 to 2224 ps
    XPROP FAIL

After the second edge of the power-up reset ``core_reset`` was still unknown,
and it is set only at the third. The final gate adds the release
synchronizer's output, which is low from the second edge, so the ports are
known from there and close one edge earlier. The tops were laid out again
(7 minutes), and the check passed on the new netlist (``XPROP PASS``).

The first layout pass stopped twice: the new level's settings files named
``.tcl.tcl``, and the clock stage of ``wgacc_lp`` on an exception of the
shift constraints that named ECO 2's third synchronizer stage, which no
longer exists ("matches nothing"). The three shift constraint files that
had it now match the released top's.

Sign-off
--------

With the block testbench as it then stood, all twelve levels ended in
SIGNOFF OPEN. At every level the open checks were ``bench`` and ``gatesim``
(the bench's core reset runs), ``coverage`` and ``mutants``, and at the tops
``levels``, which reads the partitions' OPEN verdicts. Every other check
passed (24 to 25 a level), and the figures were recorded in
``runs/signoff.csv``.

.. list-table:: Sign-off of the final layouts (setup at SS and hold at FF, worst of both modes, ps; power on the workload at TT, mW; static drop of the worse rail at the level)
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power
     - IR
   * - ``wgacc_part``, ``wgacc_part_1g``, ``wgacc_part_1g_spare``, ``wgacc_part_lp``
     - +51.7, +25.6, +26.8, +26.2
     - +14.2, +13.8, +13.9, +13.5
     - 30.77, 33.86, 33.83, 19.75
     - 0.71%, 0.72%, 0.72%, 0.42%
   * - ``wgacc``
     - +145.9
     - +9.2
     - 136.80
     - 1.59%
   * - ``wgacc_eco1``
     - +161.3
     - +8.9
     - 136.85
     - 1.59%
   * - ``wgacc_1g``
     - +22.9
     - +10.1
     - 150.81
     - 1.75%
   * - ``wgacc_1g_spare``, ``wgacc_1g_eco2``
     - +32.1
     - +9.5
     - 150.67
     - 1.75%
   * - ``wgacc_2x2``
     - +163.9
     - +1.3
     - 137.01
     - 1.66%
   * - ``wgacc_lp``
     - +34.8
     - +16.1
     - 91.72 (goal 100)
     - 1.02%
   * - ``wgacc_lp_ram256``
     - +40.4
     - +16.2
     - 89.69 (goal 90.5)
     - 1.02%

The partitions' figures are release 1.6's. ``wgacc_2x2`` keeps only +1.3 ps
of hold at its worst endpoint, against +5.5 ps in release 1.4, and this was
not traced.

That bench took a core reset as effective at the fall of ``rst_n``: its
reset monitor wanted ``ingress_ready`` and ``egress_valid`` low already at
the first ``clk`` edge after the fall, and its model emptied at the fall, so
a handshake at the first to third edge was an error there. For example,
from ``wgacc_part``::

    fail run/test=core_reset: BENCH FAIL, after: [962.682 ns] ERROR ingress_ready not low during core reset
    error run: with no mutant on, run test=core_reset of wgacc_tb does not pass on the RTL as Yosys reads it

A port that changes only on ``clk`` edges can't be low at the first edge
after a fall between edges, so that bench could pass only with the
asynchronous fall that fault 2 names. Coverage and mutants need every bench
run to pass, so they judged nothing at any level.

The specification's copies of the block testbench and of ECO 1's bench patch
were then corrected: the reset monitor judges the links from the third
``clk`` edge after the fall, the model takes the reset between the second and
the third edge, and the tile drained tracker drops a last word taken after
the fall. With them ``signoff run --only bench,coverage,mutants,gatesim`` of
the working build passed at all twelve levels, and the RTL and the layouts
did not change. The clean-checkout run with every check is Release 1.7 in
``runs/``.

Own checks
----------

On the final layouts: scan flush, four-state check (``XPROP PASS``),
latency on RTL and final netlists, the crossing bench with the link tests on
RTL and final netlists (``PASS: 12 runs`` a level at gate level), flat
timing and the model check (largest difference +0.8 ps), hold buffers by
class, the spare reports, the derivative's and the revision's checks, ``make
reset-structure`` (PASS at all eight tops) and ``make crossing-before``
(``PASS: every level of 022460a showed its faults``). The static drop summed
over both levels stays within 3% a rail at every top (for example ``wgacc``
2.24% ``VDD`` and 2.12% ``VSS``, ``wgacc_2x2`` 2.23% and 2.36%). Flat timing
keeps +40.2 ps of setup at ``wgacc`` (partition-bound) and +20.0 ps at
``wgacc_lp`` and ``wgacc_lp_ram256``, and only +2.8 ps (``wgacc``), +3.1 ps
(``wgacc_1g``) and +1.8 ps (``wgacc_1g_spare``) of hold in ``shift`` at FF, on
AHB input paths as before.

The own checks first ran while the sign-off was still running, so their IR
sums found no sign-off report or an older one. The IR sums were run again on
the final reports, and the own checks of ``wgacc_lp``, ``wgacc_lp_ram256``
and the other tops again after the sign-off. CI (``.ci/run``) on a clean
clone of ``b4418c2`` with an empty ``HOME`` passed, 42 steps, 0 failed, in
18 minutes while the sign-off ran beside it.

Not checked
-----------

- No simulation settles a flop late within a cycle or models recovery and
  removal windows. The late model holds a synchronizer stage for one whole
  cycle, and the gate-level runs have zero-delay cells.
- The consistency of the units with the ports is checked on RTL only, since
  the netlists keep no names for the skid push or the gated ready.
