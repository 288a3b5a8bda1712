Runs
====

Each run that decided something has a record of its own here. Setup WNS and TNS are at SS for
core_clk, the tightest clock, and hold is the worst over every clock at FF. Before run 004 the
figures come from placement or global-route estimates; from run 004 on they are on extracted
parasitics (the router's own in 004 and 005, the sign-off command's in 006). DRC counts the
router's violations, and area is the core with its final utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `001 <001-trial-placement.rst>`_
     - 2026-12-25
     - detailed placement, depth 16
     - +12.6
     - 0
     - ideal clocks
     - not routed
     - not routed
     - 22,927 um2, 57.4%
   * - `002 <002-depth25-placement.rst>`_
     - 2026-12-25
     - detailed placement, depth 25
     - +32.8
     - 0
     - ideal clocks
     - not routed
     - not routed
     - 24,258 um2, 57.5%
   * - `003 <003-sram-pin-access.rst>`_
     - 2026-12-25
     - global route; detailed route stopped (DRT-0073)
     - +50.6
     - 0
     - +11.6 (SS)
     - 0 edges
     - not routed
     - 23,029 um2
   * - `004 <004-first-route.rst>`_
     - 2026-12-25
     - GDS
     - +18.1
     - 0
     - +6.9
     - 0 edges
     - 0
     - 24,258 um2, 59.0%
   * - `005 <005-shift-hold.rst>`_
     - 2026-12-25
     - GDS, sign-off timing
     - +31.5
     - 0
     - +9.9
     - 0 edges
     - 0
     - 24,258 um2, 59.0%
   * - `006 <006-signoff.rst>`_
     - 2026-12-25
     - full sign-off (layout checks pass)
     - +36.2
     - 0
     - +10.1
     - 0 edges
     - 0
     - 24,258 um2, 59.0%
   * - `007 <007-signoff-depth25.rst>`_
     - 2026-12-25
     - full sign-off, electrical fails on one port buffer
     - +50.3
     - 0
     - +11.6
     - 0 edges
     - 0
     - 24,237 um2, 59.1%
   * - `008 <008-signoff-pass.rst>`_
     - 2026-12-25
     - full sign-off, SIGNOFF PASS; netlist reset check open
     - +51.6
     - 0
     - +11.6
     - 0 edges
     - 0
     - 24,237 um2, 59.1%
   * - `009 <009-outline-4to1.rst>`_
     - 2026-12-25
     - full sign-off on the fixed 4:1 outline; IR drop, slew and record fail
     - +28.7
     - 0
     - +10.8
     - 0 edges
     - 0
     - 24,176 um2, 59.4%
   * - `010 <010-clean-rebuild.rst>`_
     - 2026-12-26
     - clean rebuild, full sign-off; only the renewed views and the netlist reset check fail
     - +67.0
     - 0
     - +8.6
     - 0 edges
     - 0
     - 24,176 um2, 59.4%
   * - `011 <011-release.rst>`_
     - 2026-12-26
     - release 1.0 rebuild; SIGNOFF PASS with the release bars, netlist reset check open
     - +67.0
     - 0
     - +8.6
     - 0 edges
     - 0
     - 24,176 um2, 59.4%
   * - `012 <012-paired-reset.rst>`_
     - 2026-12-26
     - paired FIFO reset, full sign-off in the working checkout; netlist reset check passes, exception reasons and the RTL comparison fail
     - +70.3
     - 0
     - +7.8
     - 0 edges
     - 0
     - 24,176 um2, 59.6%
   * - `013 <013-clean-rebuild.rst>`_
     - 2026-12-26
     - clean rebuild of the paired FIFO reset, full sign-off; only the renewed views fail
     - +41.6
     - 0
     - +10.0
     - 0 edges
     - 0
     - 24,176 um2, 59.6%
   * - `014 <014-release.rst>`_
     - 2026-12-26
     - release 1.1 rebuild; SIGNOFF PASS with the release bars and every project check
     - +41.6
     - 0
     - +10.0
     - 0 edges
     - 0
     - 24,176 um2, 59.6%
   * - `015 <015-clean-rebuild.rst>`_
     - 2026-12-26
     - release 1.2 clean rebuild: ECO on release 1.1's routed block, sign-off with --record
     - +39.6
     - 0
     - +10.0
     - 10 gcell edges over the adjusted capacity, with free tracks
     - 0
     - 24,176 um2, 59.7%
   * - `016 <016-release.rst>`_
     - 2026-12-26
     - release 1.2 rebuild; SIGNOFF PASS with the release bars and every project check
     - +39.6
     - 0
     - +10.0
     - 10 gcell edges over the adjusted capacity, with free tracks
     - 0
     - 24,176 um2, 59.7%
   * - `017 <017-first-gated-layout.rst>`_
     - 2026-12-26
     - release 1.3, first gated layout; sign-off slack and clocks failed (port register offset,
       87 ps clock slew at TT)
     - -0.1
     - -0.1
     - +3.8
     - 0 gcell edges
     - 0
     - 24,176 um2
   * - `018 <018-gate-placement.rst>`_
     - 2026-12-26
     - gates moved to their registers, split at 20 um; every tree within limits
     - +29.6
     - 0
     - +10.4
     - 0 gcell edges
     - 0
     - 24,176 um2, 55.5%
   * - `019 <019-first-signoff.rst>`_
     - 2026-12-26
     - whole sign-off of release 1.3; every check but rebuilt and record, xcheck could not run on
       the RTL (fixed)
     - +29.6
     - 0
     - +2.2 (shift, sign-off)
     - 0 gcell edges
     - 0
     - 24,176 um2, 55.5%
   * - `020 <020-clean-rebuild.rst>`_
     - 2026-12-26
     - release 1.3 clean rebuild; every check but rebuilt (views renewed after it), record written
     - +29.6
     - 0
     - +2.2 (shift, sign-off)
     - 0 gcell edges
     - 0
     - 24,176 um2, 55.5%
   * - `021 <021-release.rst>`_
     - 2026-12-26
     - release 1.3 rebuild; SIGNOFF PASS with the release bars and every project check
     - +29.6
     - 0
     - +2.2 (shift, sign-off)
     - 0 gcell edges
     - 0
     - 24,176 um2, 55.5%
   * - `022 <022-derivative-outline.rst>`_
     - 2026-12-26
     - release 1.4 on the derivative outline: 269 rows tried (338.4 ps of insertion, a misplaced
       gate clone), then 270 rows with the gates split again after legalization; whole sign-off,
       every check but rebuilt and record
     - +35.6
     - 0
     - +8.7 (func and shift, sign-off)
     - 0 gcell edges
     - 0
     - 22,202 um2, 60.3%
   * - `023 <023-clean-rebuild.rst>`_
     - 2026-12-26
     - release 1.4 clean rebuild; SIGNOFF PASS, every project check, record written, views
       unchanged
     - +35.6
     - 0
     - +8.7 (func and shift, sign-off)
     - 0 gcell edges
     - 0
     - 22,202 um2, 60.3%
   * - `024 <024-release.rst>`_
     - 2026-12-26
     - release 1.4 rebuild; SIGNOFF PASS with the release bars and every project check
     - +35.6
     - 0
     - +8.7 (func and shift, sign-off)
     - 0 gcell edges
     - 0
     - 22,202 um2, 60.3%
   * - `025 <025-grade-census.rst>`_
     - 2026-12-26
     - release 1.4's routed database timed at the 1.25 GHz grade's clocks (no new layout): 151
       failing endpoints in 12 classes, all ``core_clk`` at SS
     - -53.3
     - -3,996
     - +7.5 (func and shift, router extraction)
     - no new routing
     - no new routing
     - 22,202 um2, 60.3%
   * - `026 <026-bench-clocks.rst>`_
     - 2026-12-26
     - the testbench with its lane clock periods as plusargs: run 024's figures at the defaults,
       every run passing at the 1.25 GHz grade's clocks (no new layout)
     - no new layout
     - no new layout
     - no new layout
     - no new routing
     - no new routing
     - no new layout
   * - `027 <027-grade-tree.rst>`_
     - 2026-12-27
     - release 1.4's RTL laid out at the 1.25 GHz grade's constraints with one tree a clock from
       its port; the period goals seen failing on release 1.4
     - +22.4
     - 0
     - +10.5 (func, router extraction)
     - 3 tracks on 3 edges
     - 0
     - 22,202 um2
   * - `028 <028-grade-layout.rst>`_
     - 2026-12-27
     - the grade's RTL laid out and signed off in full: every class of run 025 closed; mutants
       under the bar until the lane fault run took seed 6
     - +73.2
     - 0
     - +8.1 (shift FF, sign-off)
     - 3 tracks on 3 edges
     - 0
     - 22,202 um2, 62.5%
   * - `029 <029-clean-rebuild.rst>`_
     - 2026-12-27
     - the grade's clean rebuild; SIGNOFF PASS, every project check, record written, views
       unchanged; the standard grade's partial run passes on the same layout
     - +73.2
     - 0
     - +8.1 (shift FF, sign-off)
     - 3 tracks on 3 edges
     - 0
     - 22,202 um2, 62.5%
   * - `030 <030-release.rst>`_
     - 2026-12-27
     - release 1.5 rebuild; SIGNOFF PASS with the release bars at the 1.25 GHz grade, every
       project check, the standard grade's partial run, and the hand-off checks
     - +73.2
     - 0
     - +8.1 (shift FF, sign-off)
     - 3 tracks on 3 edges
     - 0
     - 22,202 um2, 62.5%
   * - `031 <031-bench-repair.rst>`_
     - 2026-12-27
     - release 1.5 unchanged: the testbench repaired (seed regression 1,248 of 1,248 at both
       revisions, mutants 28 of 30 and 18 of 20 in a partial sign-off), the IDLE_LEVEL erratum
       specified and its metal-only change estimated on the routed database
     - +73.2 (run 030)
     - 0
     - +8.1 (run 030)
     - as run 030
     - 0
     - 22,202 um2, 62.5%
   * - `032 <032-revision-3.rst>`_
     - 2026-12-27
     - revision 3 laid out twice on release 1.4's outline; sign-off of both layouts with the bench
       still at revision 1 (bench, coverage, mutants and gatesim fail on its registers run), and
       the record of the second layout
     - +66.0
     - 0
     - +9.0 (FF, sign-off)
     - 7 tracks on 7 edges
     - 0
     - 22,202 um2, 62.7%
   * - `033 <033-release.rst>`_
     - 2026-12-27
     - release 1.6 rebuild; SIGNOFF PASS with the release bars at the 1.25 GHz grade, every
       project check, the standard grade's partial run, and the hand-off checks
     - +66.0
     - 0
     - +9.0 (FF, sign-off)
     - 7 tracks on 7 edges
     - 0
     - 22,202 um2, 62.7%
   * - `034 <034-revision-4.rst>`_
     - 2026-12-28
     - revision 4 as a metal-only change of release 1.6's routed database (16 spare gates, 33 nets
       routed again); SIGNOFF PASS with the record written, every project check and the standard
       grade's partial run; seeds 1 to 24 at both grades in both simulators
     - +66.5
     - 0
     - +9.0 (FF, sign-off)
     - not reported (incremental)
     - 0
     - 22,202 um2, 62.7%
   * - `035 <035-release.rst>`_
     - 2026-12-28
     - release 1.7 rebuild; SIGNOFF PASS with the release bars at the 1.25 GHz grade, every
       project check, the standard grade's partial run, the hand-off checks, and make ci
     - +66.5
     - 0
     - +9.0 (FF, sign-off)
     - not reported (incremental)
     - 0
     - 22,202 um2, 62.7%
