.. ===========================================================================
.. top_relaunch.rst -- top on the resized lane
.. ===========================================================================

=========================================
Runs T14 to T16: Top on the Resized Lane
=========================================

The lane grew from 138.24 to 149.58 um of die height for 54% utilization
(run L7), so the top was built again on the new views.

Run T14 missed setup at the slow corner on the enables of the load
register's slice clock gates at the two ends of the strip:

.. code-block:: text

   u_load.g_slice[0].u_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)  1377.9  1405.6  -27.7 (VIOLATED)
   u_load.g_slice[7].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)  1373.8  1400.1  -26.3 (VIOLATED)

``load_valid`` enters at the centre of the north edge with a 470 ps budget
and had to reach eight gates across 900 um of strip, about 350 ps of wire
and buffers. The lanes' write registers take every edge anyway, so the gate
saved only the clock power of 2,048 flops. Run T15 removes it from the RTL:
the load register takes every edge and ``load_valid`` reaches only its tag
register. Setup rose to +14.3 ps.

Run T15 left one hold miss at the fast corner, on a lane's scan output:

.. code-block:: text

   scan_out[10] (output)                 533.4  533.0   -0.4 (VIOLATED)

The routed repair had read this path at +2 ps with its own parasitics.
Run T16 raises the routed hold margin from 2 to 5 ps; the repair then
reports +5.0 ps, but the flow's final report still reads -0.6 ps on the
same port, because the port budget counts from the mean clock arrival,
which the repair's own hold cells move. The sign-off reading of run T16 is
in runs/signoff_top.rst.
