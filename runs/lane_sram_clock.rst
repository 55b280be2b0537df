.. ===========================================================================
.. lane_sram_clock.rst -- SRAM clocks, scan input and SRAM gap
.. ===========================================================================

=================================================
Runs L2 to L6: SRAM Clocks and Lane Route Closure
=================================================

1 SRAM hold
===========

Every ``fakeram7_64x256`` input needs 50 ps of hold at every corner, 55 ps
with the 10% derate of its typical-only view, on about 1,050 macro inputs
per lane. With the SRAM clock pins hung on the register tree's leaves, the
tree clocked the banks 25 to 68 ps after the registers that drive them, and
hold repair inserted 2,864 buffers and still missed by 1.5 ps. The SRAM
clock slew reached 147 ps at the slow corner and 125 ps at the typical one,
over the sign-off limit of 60 ps.

The macro input paths had about 196 ps of setup slack and the read paths
more, so the banks are clocked early instead. Run L3 fed each SRAM from a
net three levels above its nearest leaf; leaf depth varies from four to
five, so two banks ended only 18 ps early. Run L5 gives each SRAM clock pin
its own BUFx4 fed one level below the clock source, and every bank leads.
The table below compares the two.

=====================  ==============  ====================  ==================
Figure                 On the leaves   Own buffer (run L5)   Routed (run L6)
=====================  ==============  ====================  ==================
Hold buffers           2,864           1,682                 2,377 in all
Lead, slow (banks)     -25 to -68      +65 to +82            +64 to +79
Lead, fast (banks)     -18 to -48      +38 to +54            +38 to +52
SRAM clock slew, TT    51 to 125       43                    43
=====================  ==============  ====================  ==================

No hold buffer is left on an SRAM input path; the rest sit on scan shift
and port paths.

2 Scan input setup
==================

Run L3 stopped at global routing at -0.6 ps setup and -1.4 ps hold on the
path from ``scan_in`` to the first register of each chain. Slow-corner
setup wanted the path under about 75 ps and fast-corner hold over about
32 ps, and a buffer costs 2.3 times more delay at the slow corner than at
the fast one. In mode ``func`` the scan inputs reach only scan-data pins
whose enable is held at 0, so the functional constraints carry
``set_false_path -setup -from [get_ports scan_in*]`` with that reason. Hold
from ``scan_in`` stays checked, and shift mode times the path in full. Run
L4 then met both (+16.1 ps setup, +10.3 ps hold).

A chain no longer starts on a register behind a clock gate when its stripe
has an ungated one, since a gated head left -5 to -9 ps of hold that repair
could not fix.

3 SRAM gap
==========

Run L5 left four routing violations (three M4 spacing, one short) after
detailed routing. With the two macros of a column touching, the lowest
read-data pin of the upper macro lies 48 nm from the M4 obstruction of the
lower one, where the rule needs 72 nm. Run L6 places them 1.08 um apart,
and the row halo keeps the gap free of rows. Detailed routing was then
clean, and sign-off timing and layout passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   figures: setup_slack_ns=0.0538 hold_slack_ns=0.0077 ir_drop_pct=0.42 power_mw=30.29

Global routing reports 256 edges over the adjusted capacity in a strip
under the centre register fence, with no edge short of real tracks; the
router's own check says the layout routes, and detailed routing finishes
with no violation. No router or placer setting was changed to hide it.
