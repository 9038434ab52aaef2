hist_top placement: outline and first timing
============================================

The first placement of ``hist_top`` on its full RTL used the partition's own
views from lane-place-2 (LEF abstract and one Liberty view for each corner,
each written in a session of its own).

The outline follows from the macro row rather than from area. The floorplan
stage reads both levels' synthesized areas and adds 30% for scan, taps, the
tree and repair::

  top synthesized area um2         49585
  lane synthesized area um2        124401
  expected placed area um2         711343
  SRAM area um2                    1901004
  core for 45% um2                 5805217
  stack width um                   3082.6
  core um                          3082.92 x 1928.48
  die um                           3093.96 x 1939.36
  flat utilization estimate %      43.9

The four bin banks with their channels need 3,082.6 um of width, more than
the 3,048 um that a 45% core at 1.6:1 would have, so the flat utilization
lands at 43.6% (measured after placement) instead of 45%.

Timing after placement met at ss with +1.307 ns. The worst clocked path is
``ts3_valid`` into ``u_lane3``, where the top uses 0.52 ns of its 1.3 ns
budget. The global route estimate overflows nowhere::

  met1            950237         65554            6.90%             0 /  0 /  0
  met2            794304         66183            8.33%             0 /  0 /  0
  met3            588147         39492            6.71%             0 /  0 /  0
  met4            396555          8055            2.03%             0 /  0 /  0
  met5             87435          4673            5.34%             0 /  0 /  0

Not checked in this run: clock tree, hold repair, routing, the collar read
registers' distance to the partition edge (the partition budgets assume
100 um), and fast-corner SRAM timing, since the SRAMs' one typical Liberty
file is read into both corners. pdngen could not place 8 met4 to met5 vias at
the bin banks' south edge (PDN-0110).
