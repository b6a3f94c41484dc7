Design review of the weight-gradient accumulator plan
=====================================================

Each row is a fault that was shown with a concrete case against the plan.
The plan (Design plan of the weight-gradient accumulator) and the interface
specification (Interface of the weight-gradient accumulator) now carry the fix
or the rule that settles the case. DR rows come from the first review, R2
rows from the second, R3 rows from a review of the changed floorplan bands,
power grid and scan tails, E1 rows from the review of ECO 1, and P rows were
found while the plan was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The last delta of a tile (G = 16) is still in classify when the next
       tile's activations arrive. Nothing is queued yet, so the line write
       goes ahead and hits the single-port store during the delta's reads at
       edges 4 to 19. The delta's later groups use the new activations.
     - high
     - A delta counts as pending until its last store read, and the line is
       written only when no older delta is pending.
     - ``test=load_order``
   * - DR-2
     - START, DRAIN, START with R x G = 128. The second START waits for the
       2,048-cycle drain, so back-to-back tiles run at half rate.
     - high
     - Only DRAIN waits for the other bank. START needs only a clear bank.
     - ``test=workload`` (several tiles back to back)
   * - DR-3
     - Tile A (G = 16) has 16 deltas queued when DRAIN and START for B
       (G = 1) arrive. With one shared geometry, A's last deltas walk one
       group each and A drains 16 rows instead of 128.
     - high
     - Geometry is latched per bank. Queue entries carry the bank, and the
       sequencer and the drain use that bank's geometry.
     - ``test=geometry``
   * - DR-4
     - The kit's macro models OR every write into the old word, and the
       register file's model has single-port pins unlike its LEF and
       Liberty. The first egress word is X and the netlist does not link.
     - medium
     - Behavioural models of both macros with the LEF pins, overwriting
       writes, the write mask and a stated read-during-write, used at RTL and
       on netlists.
     - every bench run on RTL and netlists, ``test=workload`` (store reloaded,
       banks reused)
   * - DR-5
     - A write in the first ``hclk`` cycle after ``hresetn`` is still inside
       a two-flop reset synchronizer, completes OKAY and is lost.
     - high
     - ``hresetn`` is the synchronous reset of the ``hclk`` flops, with no
       synchronizer.
     - ``test=fabric_reset``
   * - DR-6
     - With the core alone in reset, START completes OKAY and vanishes, a
       status read stalls for the whole reset, and a START written just
       before the reset runs after it.
     - high
     - An ``hclk`` copy of the core reset gives ERROR to commands and core
       status reads, cancels the slot and shows ``core_in_reset``.
     - ``test=core_reset``
   * - DR-7
     - A two-cycle core reset during a drain. A word in the chain register
       of ``u_part0`` reaches the top after the top's reset and leaves as a
       spurious wavelet, and flops behind an idle clock gate keep their state.
     - medium
     - The internal reset is stretched to at least 16 cycles, and every clock
       gate is enabled during reset.
     - ``test=reset_drain``
   * - DR-8
     - Two store macros side by side with their pins facing east put the 267
       M4 pins of one against the M1 to M4 obstruction of the other. The
       2 x 2 bank block in a partition has the same fault.
     - high
     - Every macro's pin edge faces a channel of at least 5 um.
     - ``scripts/check_floorplan``, detailed route at both levels
   * - DR-9
     - A 60 um west end leaves 2,100 to 2,500 um2 for about 1,700 um2 of
       cells and hold buffers, and the strip south of the macros can't hold
       the ingress, queue and egress.
     - medium
     - The west end is 75 um wide, with ingress, queue and egress east of the
       macros near the wavelet pins.
     - global route of the top without overflow, ``scripts/check_floorplan``
   * - R2-1
     - D1 is walking and activation wavelet A8, which completes a line, waits.
       Delta D2 is taken behind A8 and counts as pending from the ingress, so
       A8 waits for D2 and D2 can't pass A8. The ingress hangs.
     - high
     - Only deltas older than the waiting activation wavelet count as
       pending. The ingress is in order, so A8 waits at classify for the
       deltas past classify only.
     - ``test=load_order``
   * - R2-2
     - DRAIN arrives while two deltas of tile A are still in the skid
       register. They have no bank yet, reach classify after START of tile B
       and are added to B or dropped.
     - high
     - The core holds ``ingress_ready`` low on DRAIN and closes the tile only
       after the skid register and classify stage are empty.
     - ``test=tile_switch``
   * - R2-3
     - ``hresetn`` clears a START request and its geometry after the core has
       already sampled the request. The core latches default or mixed
       geometry and opens a tile nobody asked for.
     - high
     - The command slot and its operands are cleared only by the acknowledge
       or the ``hclk`` copy of the core reset, never by ``hresetn``.
     - ``test=crossing``
   * - R2-4
     - The ``hclk`` copy of the core reset asserts asynchronously and feeds
       the response state. With WAIT = 01 and ERROR = 10 the flops can settle
       at 00 (IDLE), and a core status read ends OKAY with bad data.
     - medium
     - The copy passes a two-flop synchronizer on ``hclk``, so it asserts and
       releases synchronously.
     - crossings check of the sign-off, ``test=crossing``
   * - R2-5
     - After a fabric reset alone the registers hold default channels while
       a tile with channel 9 still drains. Whether the core follows the
       register was left open, and one reading sends gradients to the wrong
       receiver.
     - medium
     - Settled. The core keeps its own channel copies, which only taken
       CHANNELS commands change, and reloads them from ``CHANNELS`` after a
       core reset before ``core_in_reset`` falls.
     - ``test=fabric_reset``, ``test=core_reset``
   * - R2-6
     - Bank 0 drains while bank 1 holds the open tile, and the host writes
       DRAIN then START. Whether START is refused or held was open, and a
       host that expects it held never opens the next tile.
     - medium
     - Settled. There is one command slot. A command written while it is full
       gets ERROR and is not stored, and ``STATUS.command_busy`` shows when
       the next one can be written.
     - ``test=tile_switch``
   * - P-1
     - A CORE_STATUS read is in wait states with the snapshot acknowledge
       high when ``hresetn`` pulses for one cycle and clears the request. The
       first transfer after it is another CORE_STATUS read, whose new request
       meets the old acknowledge and returns the old snapshot. If the core saw
       the short drop of the request, later reads can stay one snapshot
       behind.
     - medium
     - ``hresetn`` leaves the snapshot handshake alone as it does the command
       slot, and a new request is raised only after the old acknowledge has
       fallen.
     - ``test=fabric_reset``
   * - P-2
     - After a core reset the core reloads its channels by sampling the
       ``CHANNELS`` flops directly. ``hresetn`` resets the register during
       the sample, and the core takes a mixture of old and new bits.
     - low
     - The reload is sent through the command slot, which ``hresetn`` does
       not clear.
     - crossings check of the sign-off, ``test=core_reset``
   * - P-3
     - The channels between partitions and beside the macros hold rows
       shorter than 14 um. A standard tap insertion can leave such rows beside
       a macro without taps, so the hold buffers there lie more than 30 um from
       a tap and fail the placement check.
     - medium
     - The floorplan gives every short row a tap of its own.
     - tap rule of the early sign-off run at both levels
   * - P-4
     - ``rst_n`` falls during traffic. The reset synchronizer's output falls
       at once through its asynchronous clear and reaches the data inputs of
       the reset counter and, through the gated link handshakes, the drain
       credits, all flops with synchronous resets. They can go metastable at
       the moment the reset begins (found by the crossing check of the first
       full sign-off run).
     - medium
     - The synchronizer's output passes two more flops before any logic, so
       the internal reset begins at the third ``clk`` edge. Only the link
       ports are gated at once, and no flop sees the gating.
     - crossings check of the sign-off, ``test=reset_drain``
   * - P-5
     - A one-cycle ``rst_n`` pulse with the slower reset above. The link
       ports open two edges after ``rst_n`` rises, one cycle before the
       units' own ready and valid have seen the internal reset, so a wavelet
       can be taken and lost. On the fabric side a host polling right after
       the pulse sees ``core_in_reset`` at 0 before the core's busy flag has
       crossed (both found by the bench's short-pulse runs).
     - medium
     - The link ports open only when the released reset has reached the
       counter. ``rst_n`` is also synchronized to ``hclk`` and held two more
       cycles, so ``core_in_reset`` is 1 from three ``hclk`` cycles after
       ``rst_n`` falls until the reload has ended.
     - ``test=reset_drain``, ``test=crossing``
   * - R3-1
     - The bump map is an assumption of the top's IR analysis, and it holds
       only for one placement. Shifted 20 um in x the nets swap columns and
       VDD loses its pads east of 352 um. Shifted in y only two rows of pads
       fall on the 96.12 um die, a third fewer bumps for each net.
     - medium
     - The plan marks the map as an assumption for chip integration and
       states the placement it needs: R0, with the block's origin on the
       core's 40 um bump grid.
     - the plan's section Power grid and IR drop
   * - R3-2
     - The IR source points are written from the layout's M9 straps. A grid
       that swaps the nets would still get points on straps of the right net
       and pass, while on silicon the VDD pads stood over VSS straps.
     - medium
     - The source script places the pads from the map and fails where a pad
       does not cover exactly two straps of its own net. The floorplan check
       compares its points with the sign-off configuration.
     - ``make check-floorplan`` once the top is placed (CI places only the
       partition); seen to fail on a layout with the nets swapped and on a
       configuration with one point moved
   * - R3-3
     - "One of each net in every 40 um square" is false at the east end: the
       die has 30 VDD pads and 27 VSS pads wholly on it.
     - low
     - The plan gives the counts and the three VSS pads that overhang the
       east edge. The VSS drop (1.41%) was measured with them.
     - sign-off ``ir`` of the top
   * - R3-4
     - The plan does not say where the 2% and 1% shares are held, nor how the
       partition's own analysis is fed, so a partition at 1.5% and a top at
       1.59% could both pass with 3.09% on the rail.
     - low
     - Each level's limits hold its share (2% at the top, 1% in the
       partition), and the partition's analysis is fed over all its M6
       supply pins, as the plan now says.
     - sign-off ``ir`` at both levels
   * - R3-5
     - The rule for chain tails allows chain 8 to end on a flop of the command
       slot or the snapshot handshake, which ``hresetn`` does not reset, so a
       fabric reset alone after power-up leaves ``scan_out[8]`` unknown.
     - low
     - Chain 8 ends on an AHB register that ``hresetn`` resets, and the
       interface says when each ``scan_out`` is known in functional
       operation.
     - four-state reset check on the final netlists, floorplan check
   * - R3-6
     - The plan named the station's valids among the tails, though the
       station stands at the start of every chain, and the Resets section
       said that every flop has a synchronous reset, which would make the
       tail rule needless.
     - low
     - The plan says that the nearest free reset flop is taken and that a
       partition has only 13, so one chain ends on a station valid; only
       control state has a reset.
     - floorplan check and scan trace (last flop of each chain)
   * - R3-7
     - The M9 pitch ("2 um every 8 um") reads as straps only at 4 um either
       side of each bump, with gaps of 8 and 12 um.
     - low
     - The plan gives every strap's position: VDD at x = 8 um + 8k and VSS
       4 um east of each.
     - the plan's grid table
   * - R3-8
     - The plan gave the channels as at most 9.7 um but derived the bands
       from 9.72 um, its width table summed to about 383 um of the 389.12 um
       die, and it cited a run record by file name.
     - low
     - Channel 9.718 um throughout, the width table complete, the record
       cited by title.
     - the plan's section Floorplan
   * - E1-1
     - A toggle at 1 and a ``rst_n`` pulse of 0.1 ns between two ``hclk``
       edges: ``hclk`` never samples the reset synchronizer's output, so the
       mask comes only from the core-in-reset flag, which the internal reset
       sets on the same ``clk`` edge that cleared the toggle. With 0.3 ns
       more wire on the flag's crossing, the toggle's change reaches the
       edge detect one ``hclk`` edge first and sets ``tile_drained`` at
       9.19 ns with no tile drained.
     - high
     - The toggle holds through the internal reset and returns to 0 in the
       bank clear after it, at least 16 ``clk`` cycles after the flag is
       set, which is more than the flag's crossing can take.
     - ``eco/tests/crossing`` (short pulses at every phase, late
       synchronizer model; seen to fail on a monitor that clears the toggle
       with the reset)
   * - E1-2
     - The plan's crossing section said the ``hclk`` copy of the core reset
       comes from the core-in-reset flag alone, while the ECO's argument
       relied on the earlier fall of the reset synchronizer's output. Built
       as the section said, every core reset with the toggle at 1 had the
       race of E1-1.
     - medium
     - The section now gives the copy as the OR of both synchronized
       signals, as built. With the fix of E1-1 the ECO no longer depends on
       which comes first.
     - ``eco/tests/crossing`` (long and short core resets)
   * - E1-3
     - Read with the plan's Resets list, ``hresetn`` would reset the mask's
       synchronizers. A one-cycle fabric reset during a core reset would
       then drop the mask while the toggle's change is pending and set the
       bit. The list also missed the new flops that ``hresetn`` does not
       reset.
     - medium
     - The Resets list names the synchronizers and holding flops that have
       no reset (the core-in-reset synchronizers, ``u_drained_sync`` and its
       holding flop) and the priority ``hresetn``, then set, then W1C.
     - ``eco/tests/crossing`` (fabric resets), ``test=fabric_reset``
   * - E1-4
     - The specification stated the W1C rule at the internal set edge, which
       no port shows, and its 7-cycle read rule had no exception for a clear
       in between: a W1C ending 5.2 cycles after time 0 can clear the bit,
       and a read at 7.2 cycles then returns 0 where the rule said 1.
     - medium
     - Both rules are stated from the last word's acceptance: a W1C clears
       tiles accepted 7 or more cycles before its data phase ends, leaves
       the bit set for tiles accepted less than 4 cycles before, and either
       in between; the read rule excepts such a clear.
     - ``eco/tests/crossing`` (W1C at random distances),
       ``test=registers``
   * - E1-5
     - The register table gave ``STATUS`` as 0x00000002 during a core reset,
       while the bits 2 to 4 are kept by it.
     - low
     - The table gives 0 after a fabric reset, bit 1 set during a core reset
       and bits 2 to 4 kept.
     - ``test=core_reset``
   * - E1-6
     - The plan said the count loaded at ``done`` is exactly the finished
       tile's words in flight, which is false when the previous tile still
       has words in the buffer, and read that way it gives a monitor that
       counts only its own tile.
     - low
     - The plan states that the count covers this tile's and earlier tiles'
       words not yet in the egress register, that every loaded slot counts
       every move, and that no credits of another tile are taken at the
       ``done`` edge.
     - ``test=backpressure`` (a drain ending behind the last words of the
       tile before), ``test=tile_switch``, the monitor's assertions
   * - E1-7
     - ``rst_n`` falls 0.16 ns before a ``clk`` edge; the receiver may still
       take the last word there while the block cancels the event. The
       specification had no outcome for that word.
     - low
     - A word taken at the first ``clk`` edge after ``rst_n`` falls counts
       as cut and does not set the bit.
     - ``eco/tests/crossing``, ``test=core_reset``
   * - E1-8
     - Two back-to-back tiles can finish 8 ``hclk`` cycles apart, and a W1C
       after the first can take the second, so one bit can't report every
       tile of a host that drains back to back.
     - low
     - The specification gives the usage: a host that needs one report per
       tile clears the bit before it writes the next ``DRAIN``. One bit for
       any number of tiles is what was asked for, so no count was added.
     - ``test=tile_switch`` (set once over two tiles back to back, then
       one report per tile)

The review of ECO 1 (E1 rows) took the interface specification and the
plan's section ECO 1 before the patch was written, with no part in the
change, and worked by reading and arithmetic: a set meeting a W1C, two tiles
before a clear, each reset alone in mid-drain and in the cycle the last word
leaves, a read in the first cycle after each reset, and the word count. It
found the 4 and 7 cycle bounds, the two slots and the four-stage delay sound.

The third review (R3 rows) took the changed floorplan bands, power grid,
bump map and scan tails, with only the requirements, the plan and the
interface specification, and worked its cases by reading and arithmetic. It
found the band arithmetic, the windows over every partition and channel, the
strap widths against the kit's width rules, the identical grid at every
partition position and the drop budget sound.

The second review's cases were found by reading the plan, with no run. The
first review also worked its cases by reading and arithmetic, and so were
P-1 to P-3. P-4 and P-5 were found by runs, as their rows say. The first review recomputed both latencies (15 of 17 cycles,
9 of 11), the drain offsets and chain slots, the egress credits, the bus width
and rotation, the macro areas, the partition outline at 53%, the port budget
split, the IR split, the forwarding window and the three-cycle loop, and
found them sound. The same-row bench (``tb/same_row/run.sh``) measures that
spacing at the tile bank macros: same-row updates 3 or more cycles apart issue
with no stall, and closer ones stall until exactly 3 cycles, at distances 1 to
6, 8, 10 and 12, with every drained word equal to the reference sums.

Speed grade 1 GHz
-----------------

The plan of the 1 GHz grade (Design plan of the weight-gradient accumulator,
section Speed grade 1 GHz), its limits and its work order were reviewed
before the work started, by reading and by working cases through with
arithmetic. The review found the five faults below, and the plan was
corrected for each. Each fix is in that section, in the interface
specification's section of the same name or in the grade's patches.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - The block and same-row benches set ``hclk`` to twice the ``clk``
       period plus 1 ps, and the probe bench to twice it. At 1.000 ns
       ``hclk`` runs at 2.001 ns instead of 2.222, so the sign-off's check
       of the clocks and its power check would fail at ``wgacc_1g``.
     - high
     - The grade's bench patch takes the ``hclk`` period from
       ``+hclk_period_ns``, whose default keeps the released clocks, and the
       grade's design description passes 2.222 ns.
     - sign-off ``design`` and ``bench`` checks of ``wgacc_1g`` (result in
       the grade's run record)
   * - SG-2
     - Four ``clk`` stages in the drain monitor's delay are 4.0 ns at
       1.000 ns, 1.8 ``hclk`` cycles. A toggle that reaches the synchronizer
       just before an ``hclk`` edge sets ``tile_drained`` 3.8 cycles after
       the tile's time 0, before the specification's lower bound of 4.
     - high
     - The grade's RTL patch adds a fifth ``clk`` stage (5.0 ns, 2.25
       ``hclk`` cycles), so both bounds stay as specified. The crossing
       bench takes both periods as parameters.
     - ``eco/tests/crossing`` at 1.000 and 2.222 ns, the block bench's
       bound checks at the grade's clocks (result in the grade's run record)
   * - SG-3
     - The closure baselines came from release 1.0. The top's +188.4 ps
       promised 77 ps at 1.000 ns, while with ECO 1 the ``egress_ready``
       cone into the drain monitor reads about -18 ps, since its 450 ps
       input budget stays. The partition's own +51.7 ps hid the 12 ps more
       that flat timing loses.
     - high
     - Baselines from release 1.1, a target of its own for the
       ``egress_ready`` cone, and a partition setup target that carries the
       loss in flat timing.
     - the top's sign-off and flat timing at 1.000 ns, the placement record
       of the ``egress_ready`` cone (results in the grade's run record)
   * - SG-4
     - Run the way ECO 1's checks run, the grade's scan flush, four-state
       reset check and latency bench would read the ECO 1 top and the
       900 MHz partition, and could pass without touching a 1 GHz netlist.
     - high
     - ``make`` builds a source root of the grade's own, whose
       ``build/wgacc`` and ``build/wgacc_part`` are the folders of the 1 GHz
       levels.
     - the grade's run record, which quotes the netlist path that each check
       printed
   * - SG-5
     - The input minimum of ``bus_in_*`` and ``drain_in_*`` was raised to
       30 ps while the outputs kept a minimum of 0 ps. A partition could
       then close with outputs that change at the clock edge, and its
       neighbour's hold repair would count on 30 ps that nobody provides.
       ``u_part0`` behind the top's launch register had the least flat hold
       in release 1.0.
     - medium
     - ``bus_out_*`` and ``drain_out_*`` hold their data until 30 ps after
       the mean clock arrival, matching the inputs. Hold at ``u_part0`` is
       shown like that of every other segment.
     - flat hold at FF across both 1 GHz levels, segment by segment in the
       grade's bus plan (result in the grade's run record)

Spare cells and ECO 2
---------------------

The plan's section Spare cells and ECO 2 (Design plan of the weight-gradient
accumulator) was reviewed before the work started, with the requirements, the
plan, the released RTL, scripts and records and the sign-off's rules as
input, by reading and by working cases through. The review found the
five faults below, and the plan was corrected for each. Each fix is in that
section, in the interface specification's sections "Resets of one domain
alone" and "ECO 2: links closed through a core reset", or in ECO 2's patches.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SP-1
     - A pulse on ``rst_n`` shorter than a ``clk`` cycle, with the release
       synchronizer's first stage keeping its old value at edge 1.
       ``link_enable`` is high after edge 2 (the known word at edge 3), low
       after edge 3, and high again after edge 4 while ``core_reset`` is
       already high. ``ingress_open``, ``skid_room`` and the egress
       register's valid clear only at edge 5, so a second word passes on
       either link there and is dropped while the router counts it as taken.
       The crossing bench counted late words only while ``core_reset`` was
       low and had no ingress link, so a fix aimed at the word at edge 3
       alone would still have passed it.
     - high
     - ECO 2 keeps both links closed from the fall of ``rst_n`` until the
       units have taken the internal reset and it has ended. Only a word at
       the first edge, while the port gates fall with ``rst_n``, stays cut.
       The released levels list the word at edge 5 as a known weakness, with
       a minimum pulse width that avoids it.
     - ``eco/tests/crossing`` with an ingress link, counting every handshake
       on both links from the fall of ``rst_n`` until ``core_busy`` falls:
       no word after the first edge on ECO 2's RTL and netlist, and the
       words at edges 3 and 5 on the grade's RTL
   * - SP-2
     - The grade's source root links ``build/wgacc`` to ``wgacc_1g`` and
       ``build/wgacc_part`` to ``wgacc_part_1g``. Run from there, the spare
       top's scan flush, four-state check and netlist latency run would read
       the grade's netlists and pass, and the spare top would never be
       simulated.
     - high
     - The spare levels have a source root of their own, whose build folders
       are theirs, and ECO 2 has another.
     - the run record, which quotes the netlist path that each check printed
   * - SP-3
     - The scan stitcher takes every flop with an SI pin. A spare ``SDFHx1``
       stitched with SE tied low loads D in shift and breaks the chain. If
       the stitcher skips it, the chain report and the floorplan check fail
       on a scan flop on no chain. A used spare flop left out of scan gives
       up full scan.
     - high
     - The stitcher, the chain tracer and the floorplan check skip a flop
       named ``spare_*`` while its SE is on a tie. An ECO that uses a spare
       ``SDFHx1`` stitches it into a chain by metal.
     - the scan flush through every chain on both spare levels and on
       ECO 2, the floorplan check
   * - SP-4
     - ``ingress_ready`` falls with ``rst_n`` through the same gate as
       ``egress_valid``, so a wavelet taken on the ingress link at the first
       edge after the fall can't be excluded either. The specification
       spoke of the egress link alone.
     - medium
     - The first-edge exemption covers both links.
     - ``eco/tests/crossing``
   * - SP-5
     - A ``DFFASRHQNx1`` on the raw ``rst_n`` with any D other than the
       synchronizer's last stage fails the crossings check's reset scheme,
       in which each stage feeds one flop.
     - medium
     - The asynchronous spare may serve only as a further stage of the
       reset synchronizer.
     - sign-off ``crossings`` of ECO 2

Two smaller points were taken into the plan. ECO 2's ``[frozen]`` table starts
from the routed spare top and keeps the V7 to M9 grid, while the spare top's
own table holds the release 1.0 footprint. The top has 12 groups (2.1% of its
cells) rather than 14 (2.5%). The review found no fault in the group area
(about 2.0 um2 a group, so 12 groups add about 24 um2 to a partition), in the
equivalence checks, where tied inputs count as driven and orphan spare
registers do not fail, or in the crossings check, which accepts a synchronous
flop that samples the synchronizer's output. The review did not check the
following, which the runs answer:

- hold at FF on the rewired path: +82.2 ps at the worse of the two link
  ports and +35.0 ps at the third stage's D, from ``make link-path-eco2`` on
  ECO 2's routed layout with its extracted parasitics, in the rebuild at
  commit ``d19872a`` (run record ECO 2)
- the ``hclk`` spare flops in shift mode: they have no timed path, since D,
  SI and SE are on ties, and are timed only as sinks of the ``hclk`` tree
- IR: VDD 1.75% at the spare top and 0.72% in its partition (2.47%), VSS
  1.55% and 0.64% (2.19%), as in the grade (run record Spare-cell base)

Derivative in a 3:2 outline
---------------------------

The plan's section Derivative in a 3:2 outline (Design plan of the
weight-gradient accumulator) was worked through by reading and arithmetic
against the released partition's LEF, the kit's track pitches, the released
clock and hold figures and the release 1.3 link test. The three faults below
were found, and the plan was corrected for each. Each fix is in that section,
in the interface specification's section of the same name, or in the
derivative's flow files and source root. The last column names the checks
that cover each row, and their results go into the derivative's run record.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DV-1
     - The north row turned R180 so that its bus inputs face the east
       margin. The partition is 66.96 um high, 1,395 M4 pitches but
       1,046.25 M6 pitches, so its M4 pins come to lie 0.024 um and its M6
       pins 0.016 um off the top's tracks. A shift of the row puts the M4
       pins back only by an odd multiple of 0.024 um and the M6 pins only by
       0.016 um plus a multiple of 0.064 um, which never meet. Wherever
       the row stands, either the 367 M4 pins or the 243 M6 pins of
       ``u_part2`` and ``u_part3`` lie off track.
     - high
     - The north row is mirrored MY. The pin heights stay on the released
       0.192 um y grid, which keeps the M4 and M6 pins on track, and the
       columns stand on the 1.728 um x grid, so the M5 pins (``clk`` at
       9.084 um, 60.684 um mirrored, and ``scan_en``) land on M5 tracks in
       both orientations.
     - floorplan check of ``wgacc_2x2`` (orientation of each partition and
       every partition pin on the top's tracks in both rows), detailed
       routing with no pin-access marker, the U-turn segment of the
       derivative's bus plan
   * - DV-2
     - Two clock trunks from one root, one for each row. Balanced, they put
       ``u_part0``'s tap about 80 ps later at SS, and flat hold on the
       launch segment into ``u_part0``, +43 ps at FF in release 1.0, drops
       to about -4 ps.
     - medium
     - One trunk in the bus's order, east along the south corridor, north in
       the east margin and west along the middle channel, so every hop's
       receiver is clocked after its sender and ``u_part0``'s tap stays
       first behind the head buffer.
     - the clock report with each partition pin's arrival, flat hold at FF
       and setup at SS hop by hop in the derivative's bus plan, the launch
       segment into ``u_part0`` and the U-turn among them
   * - DV-3
     - The top laid out from release 1.1's RTL keeps the word at the fifth
       edge after a short ``rst_n`` pulse, which the release 1.3 link test
       found on the 1 GHz grade's RTL, with the released reset control
       (59 ingress and 37 egress words at the fifth edge). A new layout
       would carry the known weakness and the minimum pulse width on.
     - medium
     - The derivative's source root applies ECO 2's RTL patch after the
       ECO 1 patch, so the links stay closed from the fall of ``rst_n``
       until the core reset has ended, and no minimum pulse is needed.
     - link tests of the crossing bench on the derivative's RTL and final
       netlist (no word after the first edge), ECO 1's tile drained tests at
       900 MHz, sign-off ``crossings`` and ``equiv`` of ``wgacc_2x2``

Low-power revision of the 900 MHz block
---------------------------------------

The plan's section Low-power revision of the 900 MHz block (Design plan of
the weight-gradient accumulator) and its locked limits were reviewed before
the work started, with the requirements, the plan, the released sources,
clock step and records, the locked benches and the kit's Liberty views as
input, by reading and by working cases through with arithmetic. The two
faults below were found, and the plan was corrected for each. Each fix is in
that section or in the revision's flow settings. The last column names the
checks that cover each row, and their results go into the revision's run
record.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - LP-1
     - The first plan had each kit gate drive its register file's ``rclk``
       and ``wclk`` directly, 2 x 25 fF of pin load and the wire, against
       the 46.08 fF that ``ICGx1_ASAP7_75t_R`` may drive at ``GCLK``. Near
       that load the gate takes about 320 ps at SS with a rising slew of
       about 650 ps, longer than the 555 ps high phase at 1.111 ns, and the
       slew is about 400 ps at TT against the 60 ps that sign-off allows a
       clock pin of the partition. A store macro's gate, at one 25 fF pin
       and its wire, would give about 190 ps of delay and 380 ps of slew at
       SS (240 ps at TT). Sign-off would fail capacitance and slew at all
       six macros, whose own clock-slew tables end at 227 ps.
     - high
     - Each gate drives one strong leaf buffer of its own beside the macro,
       the released SRAM leaf ``BUFx12_ASAP7_75t_L``, so the macro pins see
       the clock slew of the registers. The gate stays the kit cell behind
       ``wgacc_clock_gate``.
     - sign-off ``electrical`` and ``clocks`` of both new levels, the
       clock report with each gated macro clock's slew and arrival
   * - LP-2
     - The 1 GHz grade hung each SRAM leaf as a sibling of the register
       leaves' parents, which put the register files' pins 0 to 3 ps after
       the flops' mean at SS and removed 427 of the 467 hold buffers at
       their inputs. A gate hung on that same net delays the leaf by its
       own 30 to 60 ps, as late as release 1.0's 36 to 41 ps or later. Every
       live register-file input (about 80 a macro, each needing 50 ps of
       hold, in channels with room for about five buffers a pin) then needs
       hold buffers again, the read paths into the lanes and the drain lose
       as much setup, and the store macros, 40 ps early in the grade, would
       come back near release 1.0's +3 ps, where hold repair spent 730
       buffers on their data inputs. The released
       clock step also can't place a gate. It takes each SRAM clock pin off
       its net and searches the register leaves below that net, which is
       now the gate's output and has none, so it stops on an empty list.
     - high
     - The gate's clock pin hangs one level above the grade's SRAM leaf, on
       the ungated register tree, so that gate and leaf together reach the
       leaf depth. This is a step of the clock stage under a setting that
       the released levels leave unset. Targets: each macro pin within
       10 ps of its flops' mean at SS, and no more hold buffers at the
       register-file and store inputs than the grade's (40 and 162). In the
       layout one level alone put the register files 10 to 19 ps early or
       13 to 17 ps late, so the step chooses the level, a delay buffer and
       the leaf's size for each gate (run record Low-power revision). The
       store macros meet only the hold-buffer target, 44 ps early, and
       their clock target stands in ``signoff/pending``.
     - the clock report with the macro pins' arrivals against the flops'
       mean, hold buffers by class at both levels, flat setup and hold
       through the register-file read paths

Smaller points were taken into the plan. The gate's latch is transparent
while the clock is low and holds while it is high, where the first plan had
it the other way round. One gated clock runs both pins of a register file on
every cycle with a read or a write, about 52% of the cycles in bank 0 and
36.5% in bank 1 on the partition's workload, since the writes trail the
reads, and that still leaves about 9 mW for the four register files, about
20 mW a partition and about 93 mW for the block. The kit does have a Verilog
model of the register file, with single-port pins that are not its LEF's,
which is why the project models it to its LEF pins.

The review found no fault in the read data, forwarding, the bank swap, the
drain and clear, or the activation loads under gated clocks, in the core
reset, its release and a short ``rst_n`` pulse with the reset term in each
enable, in scan shift with ``scan_en`` as the gates' test enable, in the
probe, latency, same-row and four-state benches, whose probes sample on each
macro's own clock pin and require every kit gate to be enabled in reset, in
setup at the gates' enables, or in the power goals against the estimate. It
did not check the following, which the runs answer:

- the static IR drop of both levels
- routing congestion at the macro pins, where each gate and its leaf stand
  in the channel that the pin edge faces
- the hold repair in ``shift`` at FF

Derivative with one 256x256 store macro
---------------------------------------

The plan's section Derivative with one 256x256 store macro (Design plan of
the weight-gradient accumulator) was reviewed before the work started, with
the plan, the low-power revision's sources, flow, checks, bus plan and
records, and the kit's views of both store macros as input, by
reading and by working cases through with arithmetic. The two faults below
were found, and the plan was corrected for each. Each fix is in that section
or in the derivative's settings and checks. The last column names the checks
that cover each row, and their results go into the derivative's run record.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RM-1
     - The released flow and checks find the store by its master's name:
       ``sram_masters`` in the settings, the make variable of the top's
       macros, ``--store-cells`` of the hold-buffer count, whose default
       ``fakeram_256x128`` is never passed, and ``macro_edges`` of the
       floorplan check, which ``wgacc_lp`` takes from ``wgacc``. With
       ``fakeram7_256x256`` the clock step skips the macro, and its kit gate
       drives the 25 fF pin directly, with about 170 ps of delay and 200 ps
       of slew against the 60 ps that sign-off allows. The store's hold
       buffers count as others, so the target of 113 passes at any count.
       The floorplan check finds 0 macros and passes, and the clock report
       leaves out the store clock. CI stops at global placement and sees
       none of it.
     - high
     - The derivative names its store master once, in its settings. Every
       stage and check takes it from there and fails on a count of store
       macros other than the design's.
     - the output of each check with the store macros that it found, each
       check seen failing once on settings that name the wrong master,
       sign-off ``clocks`` and ``electrical``, the store line of the clock
       report
   * - RM-2
     - Detailed routing was to wait on the committed congestion script's
       usage over the pin-edge strip and the logic strip. That script stops
       on a one-row floorplan and knows only the middle channel, the east
       margin and the die, so the route would be held by a check that can't
       run, or routed with the regions unmeasured.
     - medium
     - The congestion script takes its regions from the level's own
       floorplan: the strip from the pin edge across the two register
       bands, and the logic strip. Detailed routing waits on its count of
       overflowing gcells there.
     - the congestion report at every global route of the derivative, in
       its run record, and the script seen failing once on a floorplan
       without a store macro

Smaller points were taken into the plan. The loader's writes into the store
pay in hold, not in setup, so the run record compares them with
``wgacc_lp``'s by hold at FF in ``func`` and ``shift``, and the reads by
setup at SS.

The review found no fault in the kit's 256x256 views against the 256x128's
(the same access, setup, hold, clock energy and leakage, and pins on M4
tracks every 0.144 um), in the west end's arithmetic, in the power estimate
(one gated clock pin on 78.9% of the cycles, about 2.1 mW for the macro and
about 89.7 mW for the block), in the IR with about 8 mW at the store against
10.2 mW for the two halves under the same straps, in the store read bus's
margin in ``wgacc_lp``'s bus plan (+818 ps of setup and +142 ps of hold), in
the gate's enable, reset and scan behaviour, which are ``wgacc_lp``'s, or in
the probe, gate and latency benches, which name the old macro but fail loudly
on the new one. It did not check routing at the pin edge, which only a global
route can show.

Reset at the links and the command slot
---------------------------------------

The change to the reset behaviour at the wavelet links and at the command
slot (Design plan of the weight-gradient accumulator, sections Resets and
ECO 2; interface specification, section Resets of one domain alone) was
reviewed after it was written, with the requirements and those sections of
the plan and the specification as the only input, by working cases through
edge by edge. The reviewer reported six cases. Each was then held to the RTL.
Two rest on text of the plan that did not say what the RTL does, and the plan
was corrected. Three led to corrections of the specification. One stays as a
stated weakness.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RS-1
     - The plan said that the channel reload is loaded once the cancelled
       slot's handshake is idle. With a late synchronizer the core can take a
       waiting ``DRAIN`` at the edge at which the internal reset begins, and
       its one-cycle acknowledge reaches ``hclk`` after the cancel, where it
       would acknowledge a reload that the core, already in reset, never
       took. The ingress would never open while ``core_in_reset`` falls.
     - high
     - No fault in the RTL: the reload is loaded only after the ``hclk``
       copy of the core reset has fallen, at the end of the bank clear, more
       than 150 ``clk`` cycles after any acknowledge from before the reset.
       The plan's section Clock-domain crossings now says so.
     - read in the RTL (the reload condition of ``wgacc_ahb_slave``); the
       control unit bench (``tests/control``) runs core resets with commands
       in the slot, not this case edge by edge
   * - RS-2
     - At power-up with ``hresetn`` released after the core's bank clear,
       the ``hclk`` side would look as after a fabric reset alone, post no
       reload, and leave the ingress closed.
     - high
     - No fault in the RTL: the reload's pending state has no reset and is
       set by the ``hclk`` copy of the core reset, so the reload waits for
       ``hresetn`` and is then sent. The plan now states this.
     - read in the RTL; no bench releases ``hresetn`` after the bank clear,
       since the block bench and the four-state check release it first
   * - RS-3
     - ``hresetn`` falls inside the sampling window of the slot's request
       flop. The flop can settle late, and a runt can reach the request
       synchronizer, so the core takes a command that the ``hclk`` side
       dropped.
     - medium
     - None in the RTL. The operands were loaded at the same edge, so the
       command is taken whole. The slot stays busy until its acknowledge has
       fallen, so no later command meets it. The request flop settles within
       the ``hclk`` cycle as a synchronizer's first stage does. The
       specification states the outcome.
     - ``scripts/reset_structure.py`` (no operand flop sees ``hresetn``);
       no simulation of a settling flop
   * - RS-4
     - A ``CORE_STATUS`` read still in its wait states when ``rst_n`` falls
       has no stated outcome, and would break the stated range of wait
       states if it waited through the reset.
     - medium
     - The RTL ends such a read with ERROR when ``core_in_reset`` rises. The
       specification now says so, and bounds the wait states only for reads
       that no core reset cuts.
     - the block bench's ``rst_n`` during a waiting ``CORE_STATUS`` read
   * - RS-5
     - The specification claimed that any pulse on ``rst_n`` resets the core
       and needs no minimum width. A runt shorter than the synchronizer
       flops' minimum reset pulse may clear one of them or neither.
     - low
     - The specification now requires the minimum pulse width of the
       synchronizer flops' ``RESETN`` and their recovery and removal times,
       and no more.
     - sign-off ``crossings`` (the reset scheme); no simulation of a runt
   * - RS-6
     - The specification discarded every line whose last wavelet waits for
       an older delta. If the wait ends early enough, the loader takes the
       wavelet before the internal reset begins and the line is written.
     - low
     - The rule is now stated by the edge at which the loader takes the
       eighth wavelet, with the case of a waiting wavelet.
     - the link tests' activation line trials in ``eco/tests/crossing``

The reviewer found sound the handshakes at the edges before the internal
reset, the closed links from that edge to the end of the stretch, the stretch
against the stations' spread (every station is in reset together for at
least 8 cycles), the short-pulse timing of the reset synchronizer and the
``hclk`` copy, the loading of the slot at the edge of an ``hresetn``
assertion apart from RS-3, and the bound of 10 ``hclk`` cycles on the fall of
``core_in_reset`` after ``ingress_ready`` rises, which it found tight. It did
not check the RTL, the benches, ``tile_drained`` around a core reset, an
``hresetn`` assertion during an ERROR response, or the 1 GHz figures.
