First synthesis and placement of both levels
============================================

The first full-size run took both levels from the RTL through synthesis,
floorplan, power grid, scan swap, global placement, scan stitch and detailed
placement, with the partition's abstract written from its placed design for
the top. It decided the size of the design and showed that the pipeline meets
the clock before any clock tree exists.

Synthesis counted 7,991 cells in the partition (1,569 flops, 28 clock gates,
4 register files) and 6,100 in the top's own logic (2,429 flops, 48 clock
gates, 2 SRAMs). The partition is a third of the planned 24,000 cells, so the
plan's size estimate was corrected and the function kept. LVT took 15% of the
partition's cells and 2% of the top's, and no SLVT was used.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - ``wgacc_part``
     - 46.76 x 100.44
     - 54.5%
     - +57.0 / 0
     - -6.5
   * - ``wgacc``
     - 290.1 x 109.6
     - 28% of the west end
     - +51.6 / 0
     - not judged

Timing is at the slow corner in ``func`` with 5% OCV, 35 ps of setup
uncertainty, scan flops and clock gates, ideal clocks and parasitics estimated
from placement. The worst partition path runs from the lane's forwarding
select through the magnitude compare to the adder's alignment register
(``g_lane[1].u_lane.forward_operand`` to ``u_add.align_smaller[4]``, 986 ps of
arrival against 1,043 ps required). Hold is not repaired before the tree.

The early sign-off (``make early``) passed lock, placement, sdc, constrained
and exceptions at both levels once the scan ports and ``hresetn`` had budgets
in the sign-off configuration. The equivalence checker proved the partition's
synthesized, globally placed and detail-placed netlists equal to the RTL.

The top came out at 2.6:1 instead of about 4:1, because the partitions are
small. The next run reshapes the partition so that the block's outline
follows the customer's ratio.
