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

Records of the runs that decided something:

* First placement of both levels: P1 and P2, and the choice of 16 lanes.
* Top placement: P3 to P8, the top's long paths, what fixed them, and the
  region trials that did not help; C1, a first clock tree of the top.
* Tile sign-off, first whole run: T1, with the sign-off report's failing
  items and the figures of each stage, and runs T2 and T3.
