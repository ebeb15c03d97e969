Runs
====

Every run below was made at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 27 ps setup uncertainty, at 909 ps. Placement figures are for
ideal clocks, before the clock tree and timing repair; they come from the
flow's own report (``flow/common/report_place.tcl``) on the placed
database. Overflow and DRC counts are only known from global and detailed
routing. Area is the standard-cell area with taps, without macros or
tiles.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 12 10 10 9 8 8 15

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - P1
     - head_tile
     - c1c81a5
     - placement
     - 0 (+12.6 worst)
     - 0
     - not timed
     - --
     - --
     - 23,394 placed
   * - P2
     - kriens_attn
     - c1c81a5
     - placement
     - -182.3
     - -24,733
     - not timed
     - --
     - --
     - 46,941 placed
   * - P3
     - kriens_attn
     - be7b3d7 (re-placed with the tile views of 09:00)
     - placement
     - -320.6
     - -33,240
     - not timed
     - --
     - --
     - 46,178 placed
   * - P4
     - kriens_attn
     - working copy before 4a9ae2b
     - placement
     - -111.4
     - -1,258.5
     - not timed
     - --
     - --
     - 24,414 synthesized
   * - P5
     - kriens_attn
     - working copy before 4a9ae2b
     - placement
     - -101.0
     - -1,630.6
     - not timed
     - --
     - --
     - --
   * - P6
     - kriens_attn
     - 4a9ae2b
     - placement
     - -84.4
     - -503.7
     - not timed
     - --
     - --
     - --
   * - P7
     - kriens_attn
     - 4a9ae2b with register regions
     - global placement (stopped, GPL-0301)
     - --
     - --
     - --
     - --
     - --
     - --
   * - P8
     - kriens_attn
     - 4a9ae2b with a west-edge link region
     - placement
     - -186.0
     - -3,388
     - not timed
     - --
     - --
     - --
   * - C1
     - kriens_attn
     - 9ca3a8a with a trial tree setting
     - clock tree and repair (trial)
     - -308.3
     - -183,830
     - +13.2 (SS), +5.2 (FF)
     - --
     - --
     - 89,989 um2 design area
   * - C2
     - kriens_attn
     - 6100de5
     - clock tree and repair
     - +9.0
     - 0
     - +18.7 (SS), +9.7 (FF)
     - --
     - --
     - 90,197 um2 design area
   * - R1
     - kriens_attn
     - 6100de5
     - global route (stopped)
     - --
     - --
     - --
     - 28,138
     - --
     - --
   * - R2
     - kriens_attn
     - working copy before 0cc3060 (1.27:1)
     - global route
     - -162.9
     - -505.4
     - -2.8 (SS), -19.1 (FF)
     - 11,867
     - --
     - 91,221 um2 design area
   * - R3
     - kriens_attn
     - working copy before 0cc3060 (1.2:1, store north)
     - global route
     - +94.2
     - 0
     - +26.6 (SS), +9.7 (FF)
     - 792
     - --
     - 90,199 um2 design area
   * - R4
     - kriens_attn
     - 0cc3060
     - GDS
     - +47.6 (SS)
     - 0
     - +35.0 (SS), +11.2 (FF)
     - 110
     - 0
     - 90,114 um2 design area
   * - R5
     - kriens_attn
     - b8c89aa
     - GDS
     - +45.6 (SS)
     - 0
     - +38.6 (SS), +13.3 (FF)
     - 122
     - 0
     - --
   * - S1, S2
     - kriens_attn
     - layouts R4 and R5
     - whole sign-off (S2 stopped)
     - met
     - 0
     - met
     - --
     - --
     - --
   * - R6
     - kriens_attn
     - 5add7e7
     - GDS
     - +35.3 (SS)
     - 0
     - +35.4 (SS), +14.0 (FF)
     - 788
     - 0
     - 90,113 um2 design area
   * - S3
     - kriens_attn
     - layout R6, configuration bfd9892
     - whole sign-off
     - +43.5 (SS)
     - 0
     - +13.5 (FF)
     - --
     - 0
     - --
   * - T1
     - head_tile
     - 562115e (tile RTL of 37bf871)
     - GDS and whole sign-off
     - +28.6 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 23,295 placed, 3,647 um2
   * - T2
     - head_tile
     - 486ee10
     - GDS and whole sign-off, recorded
     - +28.6 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 23,295 placed, 3,647 um2
   * - T3
     - head_tile
     - c51325f
     - GDS and whole sign-off: SIGNOFF PASS
     - +28.6 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 23,295 placed, 3,647 um2
   * - T4
     - head_tile
     - 6100de5 (tile unchanged since c51325f, GDS with fixed dates)
     - GDS and whole sign-off: SIGNOFF PASS
     - +28.6 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 23,295 placed, 3,647 um2
   * - F1 to F27
     - kriens_attn
     - working copies between 4576c60 and 3292730, each described in the
       1.4:1 record
     - global route (F26 stopped in the clock tree)
     - +24.1 to +69.8
     - 0
     - +5.2 to +10.2 (FF)
     - 1 to 1,653
     - --
     - --
   * - M1, M2
     - head_tile, kriens_attn
     - a9087a4's bench before the plain layer went back in
     - lock, design, bench, coverage and mutants only
     - --
     - --
     - --
     - --
     - --
     - mutants 26/30 and 17/20 (tile), 29/30 and 19/20 (top)
   * - T5
     - head_tile
     - de65a86 (port budgets per group, outline by coordinates)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +24.2 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 19,911 synthesized, 3,621 um2
   * - R7
     - kriens_attn
     - 3292730 (1.4:1, hub 190 um, tile T5)
     - GDS
     - +49.1 (SS)
     - 0
     - +21.8 (SS), +5.1 (FF)
     - 5
     - 0
     - 92,427 um2 design area
   * - R8
     - kriens_attn
     - 033efb9, built in a second build folder
     - GDS; sign-off's electrical check only
     - +58.4 (SS)
     - 0
     - +25.5 (SS), +7.4 (FF)
     - 13
     - 0
     - all 17 scan input buffers kept
   * - E1
     - head_tile
     - a3dfc16 with the new budgets (``out_`` and ``scan_out`` 630, ``ctl_`` 650) and a 10 ps tree limit, own build folder
     - GDS
     - +14.5 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - sinks spread 21.2 ps (flow parasitics)
   * - T6
     - head_tile
     - e0b991e
     - GDS; sign-off's clocks check only
     - +17.6 (SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - mean clock arrival 182.9 ps, tile clock check 23.4 ps
   * - E2
     - kriens_attn
     - a3dfc16 with the hub balanced again on the first global route, tile rebuilt from a3dfc16, own build folder
     - GDS
     - +55.1 (SS)
     - 0
     - +21.1 (SS), +7.5 (FF)
     - 4
     - 0
     - flat clock skew 100.5 ps (flow parasitics)
   * - R9
     - kriens_attn
     - 9041c42's flow with 168.5 ps of tile insertion, tile T6
     - GDS
     - +7.4 (SS)
     - 0
     - +24.6 (SS), +8.0 (FF)
     - 9
     - 0
     - flat clock skew 106.6 ps, hub 23 ps early (flow parasitics)
   * - R10
     - kriens_attn
     - 979e188 (182.9 ps of tile insertion), tile T6
     - GDS; sign-off's parasitics check only
     - +17.8 (SS)
     - 0
     - +24.4 (SS), +8.9 (FF)
     - 15
     - 0
     - flat clock skew 95.1 ps (sign-off's parasitics)
   * - R11
     - kriens_attn
     - 979e188 with the tiles' capture and ranking registers kept over their tiles, own build folder
     - GDS
     - +2.4 (SS)
     - 0
     - +24.8 (SS), +6.2 (FF)
     - 34
     - 0
     - dropped: ``out_`` 743.1 ps, ``prob_`` 778.1 ps on the top side
   * - R12
     - kriens_attn
     - 9796743 with the top's repair settings (30d189a, 5ad2f5e), own build folder, tile T6
     - GDS; sign-off's slack and electrical checks only
     - +42.5 (SS)
     - 0
     - +36.7 (SS), +12.0 (FF)
     - 0
     - 0
     - sign-off +34.6 (SS) and +11.4 (FF); tile budgets and flat clock (85.5 ps) pass
   * - T7
     - head_tile
     - 979e188, release run from a clean clone (layout T6 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +25.9 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 19,447 synthesized, 23,002 placed
   * - S5
     - kriens_attn
     - 979e188, release run from a clean clone (layout R10 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +20.5 (SS)
     - 0
     - +8.4 (FF)
     - 15
     - 0
     - 25,179 synthesized, 62,096 placed
   * - T8
     - head_tile
     - 4b2e6bb, release 1.1 run from a clean clone (layout T6 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +25.9 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 19,447 synthesized, 23,002 placed
   * - S6
     - kriens_attn
     - 4b2e6bb, release 1.1 run from a clean clone (layout R12 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +34.6 (SS)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 25,179 synthesized, 38,809 placed
   * - T9
     - head_tile
     - 1e17522, ``make signoff`` from a clean clone (layout T6 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +25.9 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - same GDS as T8
   * - S7
     - kriens_attn
     - 1e17522, ``make signoff`` from a clean clone (layout R12 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +34.6 (SS)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - same GDS as S6
   * - K1
     - kriens_attn
     - 8642fa9 with 159.8 um hub, release 1.1 settings
     - final global route
     - +40.6 (SS)
     - 0
     - +17.8 (SS), +5.5 (FF)
     - 8
     - --
     - compact outline not routed
   * - K2
     - kriens_attn
     - 8642fa9 with 159.8 um, bands 14 um
     - final global route
     - +33.7 (SS)
     - 0
     - +31.8 (SS), +9.9 (FF)
     - 5
     - --
     - compact outline not routed
   * - K3
     - kriens_attn
     - 8642fa9 with 159.8 um, tile bands 14 um
     - final global route
     - +45.6 (SS)
     - 0
     - +15.5 (SS), +1.6 (FF)
     - 149
     - --
     - compact outline not routed
   * - K4
     - kriens_attn
     - 8642fa9 with 159.8 um, hub M5 pitch 10.8 um
     - final global route
     - +44.3 (SS)
     - 0
     - +22.4 (SS), +9.2 (FF)
     - 151
     - --
     - compact outline not routed
   * - K5
     - kriens_attn
     - 8642fa9 with 159.8 um, M5 rails apart
     - final global route
     - +34.1 (SS)
     - 0
     - +26.2 (SS), +9.7 (FF)
     - 1,341
     - --
     - compact outline not routed
   * - K6
     - kriens_attn
     - 8642fa9 with 165.2 um hub, release 1.1 settings
     - final global route
     - +48.3 (SS)
     - 0
     - +22.1 (SS), +7.4 (FF)
     - 147
     - --
     - compact outline not routed
   * - K7
     - kriens_attn
     - 8642fa9 with 159.8 um, 100 congestion rounds
     - final global route
     - +40.6 (SS)
     - 0
     - +17.8 (SS), +5.5 (FF)
     - 8
     - --
     - compact outline not routed
   * - K8
     - kriens_attn
     - 8642fa9 with 159.8 um, write bus in bands
     - final global route
     - +44.0 (SS)
     - 0
     - +28.1 (SS), +9.8 (FF)
     - 10
     - --
     - compact outline not routed
   * - K9
     - kriens_attn
     - 8642fa9 with 165.2 um, write bus in bands
     - final global route
     - +44.5 (SS)
     - 0
     - +27.9 (SS), +10.4 (FF)
     - 6
     - --
     - compact outline not routed
   * - K10
     - kriens_attn
     - 8642fa9 with 170.1 um hub, write bus in bands
     - final global route
     - +5.2 (SS)
     - 0
     - +22.2 (SS), +9.4 (FF)
     - 8
     - --
     - compact outline not routed
   * - K11
     - kriens_attn
     - 8642fa9 with 165.2 um, K9 and final route without timing
     - final global route
     - +14.8 (SS)
     - 0
     - +28.1 (SS), +5.2 (FF)
     - 4
     - --
     - compact outline not routed
   * - K12
     - kriens_attn
     - 8642fa9 with 170.1 um, K10 and final route without timing
     - final global route
     - +8.0 (SS)
     - 0
     - +21.4 (SS), +7.1 (FF)
     - 7
     - --
     - compact outline not routed
   * - K13
     - kriens_attn
     - 8642fa9 with 165.2 um, K11 and density 0.25
     - final global route
     - -2.5 (SS)
     - -2.5
     - +21.5 (SS), +6.8 (FF)
     - 3
     - --
     - compact outline not routed
   * - K14
     - kriens_attn
     - 8642fa9 with 170.1 um, K10 and density 0.25 (OUTLINE=compact)
     - final global route
     - +54.6 (SS)
     - 0
     - +25.1 (SS), +9.0 (FF)
     - 4
     - --
     - compact outline not routed
   * - K15
     - kriens_attn
     - 8642fa9 with 170.1 um, K14 and final route without timing
     - final global route
     - +37.9 (SS)
     - 0
     - +25.5 (SS), +8.5 (FF)
     - 4
     - --
     - compact outline not routed
   * - T10
     - head_tile
     - 93d0d2a to e8f6ba0, spare cells (working build)
     - GDS and whole sign-off: SIGNOFF PASS
     - +26.4 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 19,447 synthesized, 23,227 placed, 357 spares
   * - R13, S8
     - kriens_attn
     - 93d0d2a to e8f6ba0, spare cells (working build)
     - GDS and whole sign-off: every check but ``record`` (rows of release 1.1)
     - +97.0 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 24,648 synthesized, 41,178 placed, 845 spares
   * - T11
     - head_tile
     - e8f6ba0, release 1.2 run from a clean clone (layout T10 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +26.4 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - same GDS as T10
   * - S9
     - kriens_attn
     - e8f6ba0, release 1.2 run from a clean clone (layout R13 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; flat clock skew 104.5 ps failed
     - +97.0 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - same GDS as R13
   * - X1
     - head_tile
     - ca03c65, metal-only trial on T10
     - whole sign-off with ``[frozen]``, recorded: SIGNOFF PASS
     - +26.5 (SS)
     - 0
     - +8.2 (FF)
     - --
     - 0
     - 18 spares used, +425.3 um of wire
   * - X2
     - kriens_attn
     - ca03c65, metal-only trial on R13
     - whole sign-off with ``[frozen]``, recorded: fails only bench, gatesim, coverage and mutants (the ID value changed on purpose) and levels (tile run in another folder)
     - +97.2 (SS)
     - 0
     - +7.5 (FF)
     - --
     - 0
     - 32 spares used, +2,519.3 um of wire
   * - T12
     - head_tile
     - 453f307, clock input buffer (working build)
     - GDS, build's final report
     - +19.4 (SS)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - tile clock spread 24.4 ps
   * - R14
     - kriens_attn
     - 453f307, hub trim after detailed routing, on T12
     - GDS, build's final report
     - +45.9 (SS)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - flat skew 86.6 ps (41.9 ps nominal) on the build's files
   * - T13, T14
     - head_tile
     - d26d8a8 (layout) and 966347d (release run), tile gate trim
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +25.4 (SS)
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 19,447 synthesized, 23,246 placed, tile clock spread 21.9 ps
   * - R15, S10
     - kriens_attn
     - d26d8a8 (layout) and 966347d (release run), on T13
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +89.1 (SS)
     - 0
     - +7.9 (FF)
     - 4 over the adjusted capacity, none over the free tracks
     - 0
     - 24,640 synthesized, 41,496 placed, flat skew 80.3 ps
   * - K16
     - kriens_attn
     - bfe28de, compact outline with spares and the clock changes
     - final global route
     - +27.2 (SS)
     - 0
     - +28.9 (SS), +7.4 (FF)
     - 7
     - --
     - compact outline not routed
   * - X3
     - head_tile
     - 1be3098, metal-only trial on T13, net-level method
     - whole sign-off with ``[frozen]``, recorded: SIGNOFF PASS
     - +25.4 (SS)
     - 0
     - +8.4 (FF)
     - --
     - 0
     - 2 spares used, +34.9 um of wire
   * - S11
     - kriens_attn
     - 1be3098, R15 with X3's tile views, GDS and RTL
     - whole sign-off, recorded: SIGNOFF PASS
     - +89.1 (SS)
     - 0
     - +7.9 (FF)
     - --
     - 0
     - levels on X3's tile run
   * - T15, T16
     - head_tile
     - 7a7353a, release run from a clean clone (layout T13 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; T16 with ``--release``
     - +25.4 (SS)
     - 0
     - +8.4 (FF)
     - 2 over the adjusted capacity, none over the free tracks
     - 0
     - same GDS as T13
   * - S12, S13
     - kriens_attn
     - 7a7353a, release run from a clean clone (layout R15 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; S13 with ``--release``
     - +89.1 (SS)
     - 0
     - +7.9 (FF)
     - 4 over the adjusted capacity, none over the free tracks
     - 0
     - same GDS as R15, view check within 1.0 ps
   * - R16, S14
     - kriens_attn
     - 58b1a26, aligned outline, 50 um spare grid
     - GDS and whole sign-off: every check but ``record`` passed
     - +48.0 (SS)
     - 0
     - +9.0 (FF)
     - 6 over the adjusted capacity, none over the free tracks
     - 0
     - 169,838 um2; trial change short of spares near the APB registers
   * - R17
     - kriens_attn
     - 8732332, aligned outline, 40 um spare grid
     - GDS, trial changes with ``--only`` sign-offs
     - +87.6 (flow, SS)
     - 0
     - +6.6 (FF)
     - 2 over the adjusted capacity, none over the free tracks
     - 0
     - 47 spare clusters, 2.30%
   * - T17, T18
     - head_tile
     - 8732332, release run from a clean clone (layout T13 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; T18 with ``--release``
     - +25.4 (SS)
     - 0
     - +8.4 (FF)
     - 2 over the adjusted capacity, none over the free tracks
     - 0
     - same GDS as T13, views under the view settings
   * - S15, S16
     - kriens_attn
     - 8732332, release run from a clean clone (layout R17 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; S16 with ``--release``
     - +88.6 (SS)
     - 0
     - +6.6 (FF)
     - 2 over the adjusted capacity, none over the free tracks
     - 0
     - same GDS as R17, view checks within 9.9 ps (tile) and 1.1 ps (top)
   * - R18, T19, S17
     - both
     - 399fcb6 and 7f58183, mended configuration copy, ``scan_en`` free in
       shift mode
     - GDS and whole sign-off of both levels, recorded: SIGNOFF PASS; every
       project check and the hand-off
     - +55.2 (SS, top), +25.4 (tile)
     - 0
     - +7.0 (FF, top), +8.4 (tile)
     - top 1 over the adjusted capacity; tile as T13
     - 0
     - top 6,480 um2, 43,301 placed (7,375 hold buffers); tile same GDS as T13
   * - T20, T21
     - head_tile
     - de9f593, release run from a clean clone (layout T13 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; T21 with ``--release``
     - +25.4 (SS)
     - 0
     - +8.4 (FF)
     - 2 over the adjusted capacity, none over the free tracks
     - 0
     - same GDS as T13, 26,277 timed endpoints
   * - S18, S19
     - kriens_attn
     - de9f593, release run from a clean clone (layout R18 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; S19 with ``--release``
     - +55.2 (SS)
     - 0
     - +7.0 (FF)
     - 1 over the adjusted capacity
     - 0
     - same GDS as R18, view checks within 9.9 ps (tile) and 1.2 ps (top),
       handed-off constraints within 0.99 ps
   * - R19
     - kriens_attn
     - 02ad03f, ``pclk``'s clock gates moved to its root
     - GDS, flow's timing; flat clock on the flow's extraction
     - +40.4 (SS, flow)
     - 0
     - +7.6 (SS, flow)
     - 5 gcells one over the adjusted capacity
     - 0
     - ``pclk`` skew 43.0 ps, 5,284 hold buffers; same GDS as the release
       run's
   * - T22, T23
     - head_tile
     - 02ad03f, release run from a clean clone (layout T13 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; T23 with ``--release``
     - +25.4 (SS)
     - 0
     - +8.4 (FF)
     - 2 over the adjusted capacity, none over the free tracks
     - 0
     - same GDS as T13, 26,277 timed endpoints
   * - S20, S21
     - kriens_attn
     - 02ad03f, release run from a clean clone (layout R19 rebuilt)
     - GDS and whole sign-off, recorded: SIGNOFF PASS; S21 with ``--release``
     - +50.0 (SS)
     - 0
     - +9.7 (SS)
     - 5 gcells one over the adjusted capacity
     - 0
     - same GDS as R19, 6,235 um2, 41,233 placed; flat clock ``pclk``
       217.5 ps and 43.9 ps, ``clk`` 498.5 ps and 86.9 ps

RTL freeze
----------

The RTL was frozen at commit 4a9ae2b. The only change since is the top's
configuration crossing (commit 778942b), after the bench's run
``apb_reset_copy`` failed (record "Release 1.4"). The first full pass (runs C2, R1 to R5, S1 and S2) took both
levels to GDS and sign-off without an RTL change: the top's setup misses
at placement (run P6) closed once the clock tree and the repairs after it
stood. A later RTL change needs a reason from a report, a review or a
failing test.

Records of the runs that decided something:

* First placement of both levels: P1 and P2, and the choice of 16 lanes.
* Top placement: P3 to P8, the top's long paths, what fixed them, and the
  region trials that did not help; C1, a first clock tree of the top.
* Tile sign-off, first whole run: T1, with the sign-off report's failing
  items and the figures of each stage, and runs T2 to T4.
* Top clock tree, routing and GDS: C2 and R1 to R6, the trunk and the
  balance of the hub's branches, the overflow of global routing and the
  outline changes that removed it, the grid changes after S1 and S2, and
  the project's checks on the final layouts.
* Top sign-off: S3, with the report's lines and figures.
* Top at 1.4:1: F1 to F27 and R7, the hub's demand, the register regions,
  the final route after the repairs, the three floorplans, and the overflow
  that stayed.
* Mutant survivors and the bench's new layer-time check: M1 and M2.
* Clock closure and tile budgets: E1, T6, E2 and R9 to R11, the tile's tree
  limit, the hub's balance on the first global route and the tile's
  insertion, in the record "Clock closure and tile budgets".
* Release 1.0: T7 and S5 from one ``make signoff`` of a clean clone, with
  the project's checks and the hand-off, in the record "Release 1.0".
* Repair buffers at the top: R12, the crosstalk cure of the router's
  repairs that strung buffers into the tiles' output wires and left
  overflow, in the record "Repair buffers at the top".
* Release 1.1: T8 and S6 from one ``make signoff`` of a clean clone, with
  every project check passing and the hand-off, in the record "Release 1.1".
* Compact top: K1 to K15, three smaller outlines judged at the final
  global route, none with zero overflow, in the record "Compact top
  outline".
* Spare cells: T10 and R13 with S8, the placement trials and the rules
  that place the clusters, in the record "Spare cells".
* Release 1.2: T11 and S9 from one ``make signoff`` of a clean clone,
  stopped at the flat clock skew, in the record "Release 1.2".
* Metal-only changes: X1 and X2, one trial at each level, and X3 with
  the top's sign-off S11 on X3's tile, in the record "Metal-only change
  trials".
* Release 1.2, second run: T12 and R14, T13 and R15, the tile's clock
  input buffer and the clock trim, and T14 and S10 from one ``make
  signoff`` of a clean clone, stopped at the hand-off's view check, in the
  record "Release 1.2".
* Release 1.2, release run: T15 and S12 from one ``make signoff`` of a
  clean clone of commit 7a7353a, with every step passing, and T16 and S13,
  the release bars, in the record "Release 1.2".
* Hub arrangement and release 1.3: R16 with S14, R17, and T17 and S15 from
  one ``make signoff`` of a clean clone of commit 8732332 with T18 and S16,
  the release bars, in the records "Hub arrangement" and "Release 1.3".
* Release 1.4: R18 with T19 and S17, the mended configuration copy,
  ``scan_en`` in shift mode and the standalone constraints, and T20 and
  S18 from one ``make signoff`` of a clean clone of commit de9f593 with T21
  and S19, the release bars, in the record "Release 1.4".
* Release 1.5: the flat clock script on ``pclk`` (167.8 ps of skew on R18),
  R19 with ``pclk``'s clock gates at its root, and T22 and S20 from one
  ``make signoff`` of a clean clone of commit 02ad03f with T23 and S21,
  the release bars, in the record "Release 1.5".
