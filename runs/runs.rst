Runs
====

Every run below is at ss 1.60 V 100 C with 5% derates and 0.40 ns setup
uncertainty. Placement runs use ideal clocks and estimated wiring, and their
hold is read before any hold repair. Clock tree and global route runs use the
propagated clock with wiring estimated from placement or from the global
route, and their hold is read at ff after repair. SRAM paths rest on
typical-only views and are estimates. No run has been routed in detail yet,
so the DRC column is empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - lane-place-1
     - hist_lane
     - placement
     - -2.902
     - -133.640
     - -0.138 (ss, ideal clocks)
     - not run
     - not run
     - 155,737 um2 (59%)
     - lane-place-rebase-depth.rst
   * - lane-place-2
     - hist_lane
     - placement
     - +0.456
     - 0
     - -0.197 (ss, reset removal, ideal clocks)
     - not run
     - not run
     - 143,211 um2 (53%)
     - lane-place-rebase-depth.rst
   * - top-place-1
     - hist_top
     - placement and a global route estimate
     - +1.307
     - 0
     - +0.060 (ff)
     - 0 on every layer
     - not run
     - die 3,093.96 x 1,939.36 um, 43.6% flat
     - top-place-first.rst
   * - lane-place-3
     - hist_lane
     - placement
     - +0.100
     - 0
     - -0.186 (ss, reset removal, ideal clocks)
     - not run
     - not run
     - 141,996 um2 (57%), 720 x 364.48 um
     - this table (outline resized, see below)
   * - top-place-2
     - hist_top
     - placement and a global route estimate
     - +1.268
     - 0
     - +0.059 (ff)
     - 0 on every layer
     - not run
     - die 3,093.96 x 1,939.36 um, 43.5% flat
     - this table
   * - lane-cts-1
     - hist_lane
     - clock tree
     - +0.052
     - 0
     - +0.041 (ff)
     - not run
     - not run
     - 150,094 um2 (60%)
     - lane-cts-grt.rst
   * - lane-cts-2
     - hist_lane
     - clock tree
     - +0.060
     - 0
     - +0.039 (ff)
     - not run
     - not run
     - 150,582 um2 (60%)
     - lane-cts-grt.rst
   * - lane-grt-1
     - hist_lane
     - global route, stopped unfinished
     - not read
     - not read
     - not read
     - not cleared after 50 extra iterations
     - not run
     - 150,094 um2 (60%) from the tree
     - lane-cts-grt.rst
   * - lane-grt-2
     - hist_lane
     - global route and antenna repair
     - -1.681
     - -33.360
     - +0.030 (ff)
     - 0 on every layer
     - not run
     - 151,558 um2 (60%)
     - lane-cts-grt.rst
   * - lane-grt-3
     - hist_lane
     - global route, repair and antenna repair (database not written)
     - -0.366
     - -0.764
     - +0.062 (ff)
     - 0 on every layer
     - not run
     - 151,618 um2 (60%)
     - lane-cts-grt.rst
   * - lane-grt-4
     - hist_lane
     - global route, repair and antenna repair, twice
     - +0.053
     - 0
     - +0.018 (ff)
     - 0 on every layer
     - not run
     - 151,792 um2 (61%)
     - lane-cts-grt.rst

Run lane-place-2 and top-place-1 are the state of commit 9903597 (lane RTL) and
aababb6 (top RTL and flow).

Run lane-place-2 placed at 53.4% against the floorplan check's band of 55 to
60%, because the floorplan still allowed 10% of area for repair, which the
3 ns miss of lane-place-1 had needed. With 3% allowed, lane-place-3 came out
at 56.7% with taps on an outline 21.76 um lower (130 rows), and top-place-2
was rerun on its views. Both are the state of the commit that adds this
paragraph.
