Runs
====

One row per run that decided something; the records beside this file give the
cause, the fix and the figures of each. Setup is at SS and hold at FF, in ps,
with 5% OCV; "ideal" means before the clock tree. Overflow is the global
router's, DRC the detailed router's markers. ``signoff.csv`` holds the figures
of the last recorded sign-off runs, which the sign-off's ``record`` check
compares.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Die (um2)
   * - ``01-first-placement``
     - partition
     - detailed placement
     - +57.0
     - 0
     - -6.5 (ideal)
     - not routed
     - not routed
     - 4,697
   * - ``01-first-placement``
     - top
     - detailed placement
     - +51.6
     - 0
     - not judged
     - not routed
     - not routed
     - 31,795
   * - ``02-partition-to-gds``
     - partition
     - GDS, sign-off PASS
     - +45.9
     - 0
     - +9.1
     - 0
     - 0
     - 4,672
   * - ``03-top-to-gds``
     - top
     - GDS, sign-off FAIL
     - +178.0
     - 0
     - +11.4 (func), +2.9 (shift)
     - 0
     - 0
     - 37,403
   * - ``04-final-signoff``
     - top
     - ECO, GDS, sign-off OPEN
     - +190.4
     - 0
     - +6.1 (shift), +15.4 (func)
     - 0
     - 0
     - 37,403
   * - ``05-closure`` (first grid)
     - top
     - ECO, GDS; sign-off ir 11.0% on VDD
     - +193.3 (flow)
     - 0
     - +15.9 (flow)
     - 0
     - 0
     - 37,403
   * - ``05-closure`` (bands over the channels)
     - top
     - detailed route, stopped
     - not judged
     - not judged
     - not judged
     - 0
     - 232
     - 37,403
   * - ``05-closure``
     - partition
     - ECO, GDS, sign-off PASS
     - +51.7
     - 0
     - +14.2
     - 0
     - 0
     - 4,672
   * - ``05-closure``
     - top
     - ECO, GDS, sign-off PASS
     - +188.4
     - 0
     - +4.0 (shift), +15.2 (func)
     - 0
     - 0
     - 37,403
   * - ``06-release``
     - partition
     - release 1.0, sign-off PASS
     - +51.7
     - 0
     - +14.2
     - 0
     - 0
     - 4,672
   * - ``06-release``
     - top
     - release 1.0, sign-off PASS
     - +188.4
     - 0
     - +4.0 (shift), +15.2 (func)
     - 0
     - 0
     - 37,403
   * - ``07-eco1``
     - top with ECO 1
     - ECO stage to GDS, sign-off PASS
     - +93.3
     - 0
     - +4.3 (shift), +10.1 (func)
     - none reported (incremental)
     - 0
     - 37,403
   * - ``08-release-1.1``
     - top with ECO 1
     - release 1.1, sign-off PASS
     - +93.3
     - 0
     - +4.3 (shift), +10.1 (func)
     - none reported (incremental)
     - 0
     - 37,403
   * - ``09-grade-1g``
     - partition, 1 GHz
     - power recovery to GDS, sign-off PASS
     - +25.6
     - 0
     - +13.8
     - 0
     - 0
     - 4,672
   * - ``09-grade-1g``
     - top, 1 GHz
     - power recovery to GDS, sign-off PASS
     - +29.5
     - 0
     - +4.2 (shift), +15.5 (func)
     - 0
     - 0
     - 37,403
   * - ``10-release-1.2``
     - partition, 1 GHz
     - release 1.2, sign-off PASS
     - +25.6
     - 0
     - +13.8
     - 0
     - 0
     - 4,672
   * - ``10-release-1.2``
     - top, 1 GHz
     - release 1.2, sign-off PASS
     - +29.5
     - 0
     - +4.2 (shift), +15.5 (func)
     - 0
     - 0
     - 37,403
   * - ``11-spare-base``
     - partition, spare cells
     - GDS, sign-off PASS
     - +26.8
     - 0
     - +13.9
     - 0
     - 0
     - 4,672
   * - ``11-spare-base``
     - top, spare cells
     - GDS, sign-off PASS
     - +34.1
     - 0
     - +3.1 (shift), +15.7 (func)
     - 0
     - 0
     - 37,403
   * - ``12-eco2``
     - top, ECO 2 on the spare top
     - metal-only ECO, GDS, sign-off PASS
     - +34.0
     - 0
     - +3.1 (shift), +15.7 (func)
     - 0
     - 0
     - 37,403
   * - ``13-release-1.3``
     - three spare-base levels
     - release 1.3, sign-off PASS
     - +26.8, +34.1, +34.0
     - 0
     - +13.9; +3.1 (shift) at both tops
     - 0
     - 0
     - 4,672 and 37,403
   * - ``13-release-1.3``
     - five released levels
     - release 1.3, rebuilt bit for bit, sign-off PASS
     - as in release 1.2
     - 0
     - as in release 1.2
     - 0
     - 0
     - as in release 1.2
   * - ``14-derivative``
     - ``wgacc_2x2``, first placement
     - detailed placement
     - +218.2 (ideal)
     - 0
     - +42.6 (ideal)
     - not routed
     - not routed
     - 34,521
   * - ``14-derivative``
     - ``wgacc_2x2``
     - GDS, sign-off FAIL (mirrored partitions misplaced in the GDS)
     - +207.1
     - 0
     - +17.1; +5.5 (shift)
     - 0
     - 0
     - 34,521
   * - ``14-derivative``
     - ``wgacc_2x2``, GDS merged again
     - GDS, sign-off PASS
     - +207.1
     - 0
     - +17.1; +5.5 (shift)
     - 0
     - 0
     - 34,521
   * - ``15-release-1.4``
     - ``wgacc_2x2``
     - release 1.4, sign-off PASS
     - +207.1
     - 0
     - +17.1; +5.5 (shift)
     - 0
     - 0
     - 34,521
   * - ``15-release-1.4``
     - eight released levels
     - release 1.4, rebuilt bit for bit, sign-off PASS
     - as in release 1.3
     - 0
     - as in release 1.3
     - 0
     - 0
     - as in release 1.3
   * - ``16-lowpower`` (attempt C)
     - ``wgacc_part_lp``
     - power recovery, GDS, not signed off
     - +20.3 (flow)
     - 0
     - +14.3 (flow)
     - 0
     - 0
     - 4,672
   * - ``16-lowpower`` (attempt C)
     - ``wgacc_lp``
     - power recovery, GDS, not signed off
     - +49.4 (flow)
     - 0
     - +16.6 (flow)
     - 0
     - 0
     - 37,403
   * - ``16-lowpower`` (attempt E)
     - ``wgacc_part_lp``
     - GDS, sign-off PASS
     - +26.2
     - 0
     - +15.8; +15.8 (shift)
     - 0
     - 0
     - 4,672
   * - ``16-lowpower`` (attempt E)
     - ``wgacc_lp``
     - GDS, sign-off PASS
     - +36.9
     - 0
     - +15.2; +15.2 (shift)
     - 0
     - 0
     - 37,403
   * - ``17-release-1.5``
     - eleven levels
     - release 1.5, rebuilt, sign-off PASS; nine released levels bit for bit
     - as in ``16-lowpower`` (E) and release 1.4
     - 0
     - as in ``16-lowpower`` (E) and release 1.4
     - 0
     - 0
     - as before
   * - ``18-ram256`` (attempt A)
     - ``wgacc_lp_ram256``
     - detailed placement failed (endcaps under the strip's blockage)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 37,403
   * - ``18-ram256`` (attempt B)
     - ``wgacc_lp_ram256``
     - global route
     - +150.9 (flow)
     - 0
     - +15.2 (flow)
     - 0
     - not routed
     - 37,403
   * - ``18-ram256`` (attempt C)
     - ``wgacc_lp_ram256``
     - GDS, sign-off PASS
     - +33.7
     - 0
     - +15.8; +15.6 (shift)
     - 0
     - 0
     - 37,403
   * - ``18-ram256`` (attempt D)
     - ``wgacc_lp_ram256``
     - GDS, sign-off PASS
     - +28.4
     - 0
     - +15.6; +15.6 (shift)
     - 0
     - 0
     - 37,403
   * - ``19-release-1.6``
     - twelve levels
     - release 1.6, rebuilt, sign-off PASS; eleven released levels bit for bit
     - as in ``18-ram256`` (D) and release 1.5
     - 0
     - as in ``18-ram256`` (D) and release 1.5
     - 0
     - 0
     - as before
   * - ``20-reset-mend``
     - twelve levels
     - links closed with the core reset, command slot loaded whole; all tops laid out again, sign-off OPEN with the bench that judged a reset from the fall of rst_n
     - +145.9 (wgacc), +22.9 (wgacc_1g) worst top
     - 0
     - +1.3 (wgacc_2x2) worst top
     - 0
     - 0
     - as before
   * - ``21-release-1.7``
     - twelve levels
     - release 1.7, rebuilt, sign-off PASS with the corrected block testbench; every level bit for bit as in ``20-reset-mend``
     - as in ``20-reset-mend``
     - 0
     - as in ``20-reset-mend``
     - 0
     - 0
     - as before
