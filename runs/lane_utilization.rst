.. ===========================================================================
.. lane_utilization.rst -- lane core resized for 54%
.. ===========================================================================

=====================================
Run L7: Lane Core Resized for 54%
=====================================

The specification's partition utilization is 54% on the final routed lane
(standard cells and taps, no fill or decap, plus the SRAMs, over the core).
The project's floorplan check read run L6's routed lane:

.. code-block:: text

   FAIL utilization: 58.2% (2497.2 um2 of cells and taps, 6224.4 um2 of
        macros, core 14990.6 um2), target 54%

The core had been sized from the synthesized cells. The scan swap added
about 1.4 points, taps 0.3, and port, tree and hold buffers the rest. The
width is held by the SRAM columns and the top's row, so the core grows in
height from 136.08 to 147.42 um (546 rows), the north region from 21.06 to
26.46 um and the south region to 26.28 um. The check then reads:

.. code-block:: text

   PASS utilization: 53.6% (2485.0 um2 of cells and taps, 6224.4 um2 of
        macros, core 16239.8 um2), target 54%

The table below compares the two routed lanes.

==============================  ==========  ==========
Figure                          Run L6      Run L7
==============================  ==========  ==========
Core (um)                       110 x 136   110 x 147
Utilization                     58.2%       53.6%
Setup, sign-off (ps)            +53.8       +50.0
Hold, sign-off (ps)             +7.7        +4.9
Cell area with taps (um2)       2,497       2,485
Router violations               0           0
==============================  ==========  ==========

The taller lane leaves a south band of about 58 um at the top instead of
70 um, within the same 992 x 220 um die.
