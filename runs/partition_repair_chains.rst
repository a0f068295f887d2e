Partition placement and chained repair buffers
==============================================

The first placement of the four-lane partition read a WNS of -1.82 ns at the
slow corner. The worst path ran through more than 40 buffers that
``repair_timing`` had strung along one net before it gave up on the path.

The placement stage now removes only such chains (a repair buffer whose one
load is another repair buffer) when setup still fails, and repairs again
without new buffers. A first attempt that removed every repair buffer by name
also stripped the reset tree and read -60 ns, so the list is built by that rule
and is never empty when ``remove_buffers`` runs.

After the change the same netlist placed at WNS -0.106 ns, TNS -0.366 ns, with
14 failing endpoints, most from ``u_solver/op_q`` to the reciprocal estimate
through a ripple of about 30 nand2 stages in the normalization. Global routing
of that placement had no overflow, at 35.8% usage (Metal2 49%, Metal3 52%).

Not checked: global routing was not repeated on the later two-lane placement
in this run.
