Outline runs: finish-f and finish-g
===================================

The outline is sized from the synthesized cell area times a growth factor
for scan, repair, the clock tree and taps. With a factor of 1.23 the placed
design sat at 62.2% utilization, but the clock tree and hold repair took it
to 64.5% on the routed database (run ``finish-e``). The routed cell area is
1.35 times the synthesized one.

Two runs with larger factors brought the routed utilization to the plan's
62%, but the core_clk skew at SS then missed its 60 ps target:

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Core (um)
     - Utilization, routed
     - core_clk skew SS (ps)
     - Insertion SS (ps)
     - WNS SS (ps)
   * - ``finish-e``
     - 1.23
     - 245.808 x 196.560
     - 64.5%
     - 55.5
     - 325
     - 34.1
   * - ``finish-f``
     - 1.33
     - 248.400 x 198.720
     - 63.0%
     - 62.0
     - 297
     - 41.7
   * - ``finish-g``
     - 1.35
     - 250.992 x 200.880
     - 61.6%
     - 64.6
     - 320
     - 29.4

The tree builder's skew moved by several picoseconds with small changes of
the placement, and 55.5 ps left only 4.5 ps of margin, so the flow stayed at
1.23 until the tree itself was balanced with margin.

Once the tree builder balanced the SRAMs with the registers
(runs/clock-sram-tree.rst), the factor of 1.35 was taken again in run
``finish-h``, with the routed repair stage (runs/routed-repair.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Core (um)
     - Utilization, routed
     - core_clk skew SS (ps)
     - Insertion SS (ps)
     - WNS SS (ps)
   * - ``finish-h``
     - 1.35
     - 250.992 x 200.880
     - 62.0%
     - 38.5
     - 293.5
     - 52.7

Both targets are met, and this outline (die 255.312 x 205.200 um,
52,390 um2) is the one fixed at RTL freeze.
