Release 1.0: hand-off views, model check and the release run
=============================================================

Release 1.0 is commit ``f758f7f``. We cloned it at 16:00 UTC into a fresh
folder with an empty ``build/`` and ran, in this order and at 8 threads:
``make signoff``, ``make views``, ``signoff run --release`` of the partition
and then of the top, and a recording run of each level for
``runs/signoff.csv`` (a release run cannot record). The final DEF, netlist
and GDS of both levels came out bit for bit those of the working build on
which the changes below were made and checked.

.. list-table:: Release run
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 30 min 39 s
     - ``SIGNOFF PASS wgacc_part: 28 passed``, ``SIGNOFF PASS wgacc: 29
       passed``; scan flush, four-state reset check, latency on RTL and final
       netlists, flat timing, model check and bus plan passed
   * - ``make views``
     - 35 s
     - 20 views of 2 levels; LEF against GDS 0 mismatches at both levels;
       all four SDCs read back with the same timing
   * - ``signoff run --release``, partition
     - 11 min 22 s
     - ``SIGNOFF PASS wgacc_part: 28 passed``; mutants from the design's own
       bench 96.7% and 85% (limits 85% and 70%)
   * - ``signoff run --release``, top
     - 20 min 10 s
     - ``SIGNOFF PASS wgacc: 29 passed``; mutants 100% and 95%
   * - ``signoff run --record``, each level
     - 11 min 38 s, 20 min 49 s
     - SIGNOFF PASS; only the top's setup slack moved in ``runs/signoff.csv``
       (+188.417 to +188.398 ps)

The release and recording runs of a level ran side by side at 6 threads
each. The lock check is not applicable in a checkout that stands alone, so
the release runs judged 28 and 29 checks; in the working tree ``signoff
lock`` passes. ``make views`` first stamped the views with ``f758f7f+changes``,
because ``make signoff`` had just rewritten ``doc/bus_plan.rst``; we restored
that file, removed ``build/views`` and ran ``make views`` again (52 s), which
gave the same checks and the clean commit. The manifest now leaves the bus
plan out of its change test, as the analysis does.

At a release only the design's own bench counts against the mutants, and it
leaves four survivors in the partition and one at the top, which change only
power or idle reads. The probe bench catches all five in the sign-off's own
runs; they are listed in the testbench notes.

Timing models against flat timing
---------------------------------

Sign-off times the top with the partition's Liberty models and never holds
them against the partition's layout, so ``make model-check`` does: every
path group through a partition's boundary, in ``func`` and ``shift``, setup
and hold at SS and FF, timed once at the top with the models and once flat.
The first run failed one group::

    shift  slow   setup scan_in -> u_part0   6613.2   6536.9   +76.3  FAIL
    shift  fast   setup scan_in -> u_part0   6793.8   6749.3   +44.5  FAIL

The model's own part of the path (pin to capturing register) differed by
only +0.8 ps. The difference was the start: the input delay counts from the
mean clock arrival at the registers, which the sign-off's SDC procedure
resolves over every register it sees. At the top with the models that is
the top's own registers (226.1 ps at SS); read flat it also took in the
6,148 registers of the partitions, which see the clock later (301.6 ps). So
flat timing had moved every port budget of the top by 75.5 ps at SS and
44.0 ps at FF. Flat timing and the model check now read the top's hand-off
SDC, which names the reference pin that the top alone gives.

.. list-table:: Model check and flat timing (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - largest model optimism, 52 groups
     - +76.3 (``scan_in -> u_part0``, shift, SS)
     - +0.8 (``bus launch -> u_part0``, func, SS)
   * - flat setup WNS, func, SS
     - +40.2
     - +40.2
   * - flat hold WNS, func, FF
     - +11.7 (egress ports)
     - +15.0
   * - flat hold WNS, shift, FF
     - +3.6
     - +3.5

The check was seen to fail on a copy of the slow model with the setup values
of the ``bus_in`` pins cut by 30 ps (6 of 52 groups, the worst by +30.8 ps).

The closing notes warn that a model counts the clock port's driving cell
into every arc. In this router ``set_drive 0``, which the abstract used,
does not remove the driving cell: the clock reached a partition register at
160.8 to 189.7 ps at SS either way, and at 127.5 to 151.5 ps with the data
inputs driven alone. The views are now timed from a copy of the constraints
that drives ``all_inputs -no_clocks``. The models came out byte for byte as
before, because their clock arcs are tables over the slew at the clock pin,
and the top built on them was the same.

Views
-----

``make views`` copies or writes each view from the final routed database and
lists them in ``build/views/manifest.csv``. Two checks of our own run with
it. ``scripts/check_abstract.py`` holds each LEF against its GDS: outline,
every LEF port rectangle covered by a GDS pin shape of its net and layer,
every GDS pin shape inside a LEF pin, and the labels. It was seen to fail on
a copy of the partition's LEF with a pin moved by 1 um, a pin renamed and the
size changed (8 mismatches). Each hand-off SDC is read back in a session of
its own, which must report the same worst path to every endpoint group (50 a
group) at SS and FF as the project's constraints; a copy with one output
delay raised by 8 ps failed.

The first LEF check of the top failed with 19 mismatches: the abstract gave
the M8 straps as supply pins, as the hand-off asks, but the layout had block
pins on M9 only, so the GDS had no M8 pin shapes. The top's grid now makes
both M8 and M9 block pins. The rebuilt top had the same slack at every stage
(ECO: setup +183.8 ps, hold +16.2 ps), and its sign-off passed before the
release with the same figures but the setup slack (+188.417 to +188.398
ps).

Also found while writing the integration notes, and corrected: the closure
record listed the top's tails of chains 2 to 5 out of order, the README
summed the partition's VSS drop with the top's VDD drop (2.30%; per rail it
is 2.24% and 2.12%), and the plan gave the partition's external delays
before the uncertainty that its own analysis charges again (611 and 667 ps
against the constraints' 576 and 632 ps).

Not checked
-----------

- The SDC read-back compares the 50 worst endpoints of every path group, not
  every endpoint.
- The model check covers the slow and fast models; the typical model is
  written the same way but nothing times the top with it.
- The top's own Liberty models have no level above them here, so nothing
  compares them with its layout.
- The SPEF is one file a level, because the kit has one RC corner and the
  sign-off extracts SS, TT and FF from the same rules.
