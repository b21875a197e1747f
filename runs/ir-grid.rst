Power grid run: ir-grid
=======================

Run ``signoff-2`` measured a static drop far over the 3% limit:

::

    fail drop/VDD: 10.628 % (at most 3), 74.4 mV at u_rebalance.u_count3.u_macro (162.616, 182.064)
    fail drop/VSS: 7.0254 % (at most 3), 49.2 mV at u_rebalance.u_count3.u_macro (162.616, 181.68)

A map of the drop in 20 by 10 um bins showed it confined to the north-east
part of the die, over the counter regfiles and the rebalance logic under them
(20 to 74 mV); most of the die read under 15 mV. A regfile takes its supply on
horizontal M4 stripes across its 8.36 um width, and the core's M5 straps, on a
10.8 um pitch, crossed each regfile once per net at most. The current then ran
up to 10 um along one 0.12 um M5 strap to M6, and along M6 to the nearest M7
strap on a 21.6 um pitch. The regfiles also draw more than the 1.5 mW of the
integration notes: their Liberty power on the workload is about 5 to 6 mW
each.

A drop estimate of the flow's own (the router's power-grid analysis on the
routed layout, fed along the M9 straps, with its own power at a fixed
activity) put the worst drop at the same regfile and read about 15% high
against the sign-off figure. It split the 88 mV into about 30 mV on M6, 23 mV
on M5, 12 mV in the regfile's M4 and 12 mV on M7. Candidates were judged by
that estimate, and by a case with every SRAM at 7.2 mW, since the SRAMs too
took more than their listed power in the first sign-off run.

The fix:

* Each macro has a grid of its own: M5 straps over its M4 supply pins, every
  2 um over a regfile and every 4 um over an SRAM, joined to the M4 pins and
  to the core's M6, and a pair of M7 straps for each 8.36 um of width, joined
  to M6 at the kit's cut pitch and up to M8.
* The core's M6 offset moves so that a strap of each net lies just inside
  both ends of the counter row. Before, the regfiles' VSS straps ended 10 um
  short of M6.
* M8 and M9 go from a 21.6 um to a 10.8 um pitch.
* The macro straps stay at least 0.75 um inside the macro edges, clear of the
  M5 blockage along the pin edge.

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimate VDD / VSS (mV)
     - SRAMs at 7.2 mW (mV)
     - Sign-off VDD / VSS
   * - Before (``signoff-2`` layout)
     - 85.3 / 55.1 at ``u_count3``
     - 85.5 / 55.1
     - 10.6% / 7.0%
   * - Regfile M5 straps, denser M7 to M9
     - 16.9 / 14.5, in the logic
     - not run
     - not run
   * - Macro grids on every macro, final
     - 12.7 / 11.2
     - 12.7 / 11.2
     - 1.65% (11.5 mV at ``u_count6``) / 1.19% (8.3 mV)

The sign-off figures of the last row come from the sign-off command's IR
check on a layout that had the new grid on the outline and clock tree of run
``signoff-2``; the full sign-off run on the final layout is recorded in
runs/signoff-full.rst. The new straps cost 4.4% of the M5 routing capacity
and 3.2% of M7, and routing stayed clean (no overflow, no router violation).
The router's own check lost four markers where core M5 straps had touched
the pin-edge blockages.

Second step: the core M5 pitch
------------------------------

The release run ``signoff-3`` passed with the new grid, but with little to
spare, and the worst drop had moved to the clock tree:

::

    pass drop/VDD: 2.8453 % (at most 3), 19.9 mV at clkbuf_leaf_232_core_clk (204.714, 201.15)
    pass drop/VSS: 1.9019 % (at most 3), 13.3 mV at clkbuf_leaf_147_core_clk (129.006, 201.42)

Both buffers are large leaf buffers (``BUFx12f``) in the top row of a north
channel, where the SRAM clock pins are. That row takes its supply from the
M1 and M2 rails, 0.018 um wide, which reached the nearest core M5 strap over
up to 5 um: about 100 ohms of rail and a single-cut via stack of about
46 ohms, carrying the current of two leaf buffers. The same estimate as above
read 17.1 mV there, and 25.6 mV at the worst spot under its uniform activity,
a root-level clock buffer east of the ownership row.

The core M5 straps go from a 10.8 um to a 5.4 um pitch, which halves the
longest rail run. Routing stayed clean.

.. list-table::
   :header-rows: 1

   * - Core M5 pitch
     - Estimate VDD / VSS (mV)
     - Top row of the channel, VDD (mV)
     - Setup SS, hold FF (ps)
     - Skew SS (ps)
   * - 10.8 um (``signoff-3``)
     - 25.6 / 20.0
     - 17.1
     - +69.6, +7.9
     - 36.3
   * - 5.4 um
     - 12.3 / 9.9
     - 12.3
     - +36.9, +7.8
     - 32.8

Slack and skew are the flow's, and the sign-off figures of the new grid are
in runs/signoff-full.rst (run ``signoff-4``).
