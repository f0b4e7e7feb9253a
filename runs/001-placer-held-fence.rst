001: placer stop on a fence of held cells
==========================================

The first layout of the synthesized lane (14,327 cells, 2,569 flops) stopped
in global placement. The capture flops and the ADC clock gate were already
held next to their pins and were the only members of the capture band fence.
The timing-driven placer ran its first round of buffering and then ended with
an internal error (an index out of range), leaving no database. The same
netlist placed without timing, with timing when the fenced cells were left
movable, and with timing when the fence had no members, so the fault lies in
how the placer treats a fence whose cells are all held.

The fix is in ``flow/lane/global_place.tcl``. The band group is emptied for
the duration of the placement and filled again afterwards, and a hard
placement blockage over the band keeps the other cells out of it meanwhile.
The held cells keep their places either way.

================================ ================== ==================
global placement                 before             after
================================ ================== ==================
stage reached                    6_global_place     9_detail_place
func setup slack at SS           none               +18.4 ps
cells in the band, not members  none               0
================================ ================== ==================

The placer's own log of the failure is not kept in the project. Only the
capture band is a fence in this flow, so no other fence was tried.
