.. ===========================================================================
.. lane_floorplan.rst -- first placed lane
.. ===========================================================================

==============================
Run L1: First Lane Floorplan
==============================

The first lane floorplan sized the core from the synthesized netlist
(12,291 standard cells, 1,839 um2, 2,792 registers) and the four SRAMs
(6,224 um2) at 54%, with the width set by the two SRAM columns and a centre
column of 43.66 um. That gave a core of 110.16 x 136.08 um.

Placement met the clock at the slow corner with ideal clocks. The three
worst paths ended on scan outputs, whose chain ends had first been chosen
without regard to the port and gave -62 ps. Each chain now ends on the
register nearest its output port, which gave the figures below.

.. code-block:: text

   u_write.push_slot2_q  -> scan_out[4]   slack +35.0 ps
   u_result.first_byte_q[2] -> scan_out[3] slack +35.5 ps
   table_q[85]           -> scan_out[5]   slack +38.8 ps

The placer's routing estimate put the worst 1% of the centre column at
1.21 times its capacity, where the read data of four banks converges on
the bank multiplexer. A wider core of the same area lowered that to 1.15
and was not taken, because the lane width sets the top's row of eight.
Detailed routing later finished clean on the 110 um width (run L6).

Placed utilization was 56.6%, above the target, which run L7 corrected.
