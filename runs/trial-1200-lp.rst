Runs with SRAM clock gates (release 2.1)
========================================

Both runs are the whole flow at full size, from synthesis to the GDS, at the
core period of 833 ps, on the RTL with a clock gate in front of every SRAM
clock pin (commit ``6c691cb``). Timing is the flow's own at SS with the grade
derates, OCV and 27 ps of uncertainty. Skew and insertion are those of ``make
check-clock`` (limit 60 ps and 380 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Placed WNS (ps)
     - Routed setup SS (ps)
     - Hold SS, FF (ps)
     - Cells
     - Skew SS, FF (ps)
     - Insertion SS, FF (ps)
     - Clock transition misses
   * - ``r21-trial-1``
     - macro gates at their pins (``a85c29c`` without the register gates)
     - +51.8
     - +31.8
     - +25.5, +8.0
     - 89,549
     - 51.8, 39.3
     - 322.0, 201.6
     - 5
   * - ``r21-trial-2``
     - and register gates among their registers (``a85c29c``)
     - +48.3
     - +40.0
     - +25.4, +7.9
     - 88,586
     - 43.6, 33.4
     - 304.4, 188.2
     - 0

Trial 1
-------

Placement put the 28 macro gates in the halos on the pin side, 2.1 to 4.8 um
from their pins. The enables of the macro gates had 139 ps or more of slack at
placement, the worst on the counter read gates. The tree builder balanced the
gated macro pins with the registers: at SS without derates the macro pins
arrived at 263 to 276 ps, and each gate's clock input about 50 ps earlier.

The routed layout kept five clock transition misses through the routed
repair stage, which does not touch clock nets::

    flow: routed 5 slew and 0 load misses
    flow: repaired 5 slew and 0 load misses

    clkbuf_leaf_1__018006_/A               75.0   88.2  -13.2 (VIOLATED)
    clkbuf_leaf_0__018006_/A               75.0   87.9  -12.9 (VIOLATED)

Net ``_018006_`` is the output of pool 30's FIFO clock gate, an x1 gate. The
placer had left that gate at x = 177 um, next to its enable logic, while its
registers stood at x = 108 to 128 um. The tree builder put the gated tree's
root buffer beside the gate, and its wire ran 50 to 70 um west to five leaf
buffers, 52 ps at placement and 88 ps once routed.

Trial 2
-------

After global placement the flow now moves each register clock gate to the
centre of the registers that it clocks, before legalization. No clock pin
breaks 75 ps any more, fewer upper clock nets are needed (192 in place of
237), and skew at SS fell from 51.8 to 43.6 ps. 97.2% of the upper clock wire
is on M5 to M7, and 6.3% of the cells are SLVT.

Power on the first routed layouts
---------------------------------

The layout of ``r21-trial-1`` was overwritten by that of ``r21-trial-2``
before the power check ran, so the check ran on ``r21-trial-2``, the second
routed layout and the first with the final flow:
``signoff run signoff/plb_1200_lp.toml --only power -j 4`` (run
``r21-power``, 20.7 minutes, at most 4.8 GiB)::

    PASS  power        4 of 4 items passed, 1235 s
    figures: power_mw=94.868

The plan's estimate was about 95 mW. ``scripts/power_parts.py`` sums
``power/instances.tsv`` by part, with each macro's stated power from the
limits:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.0, ``r2-record`` (mW)
     - ``r21-power`` (mW)
   * - Ownership SRAMs, 8 (clock pins, read and write, leakage)
     - 26.96
     - 13.57
   * - Park SRAMs, 4
     - 13.43
     - 0.52
   * - Counter regfiles, 8 (16 clock pins)
     - 52.72
     - 3.62
   * - Stated SRAM power of the limits
     - 48.40
     - 48.40
   * - Macro clock gates, 28
     - none
     - 0.06
   * - Register clock gates, 42
     - 0.04
     - 0.04
   * - Clock tree buffers
     - 5.05
     - 4.61
   * - Registers
     - 11.34
     - 11.21
   * - Other logic
     - 12.64
     - 12.86
   * - Whole block
     - 170.58
     - 94.87

The park SRAMs now cost their leakage alone (0.13 mW each), since the workload
parks few requests, and an ownership SRAM is clocked in about half of the
cycles. The registers cost about the same as in 2.0: 2,036 lane registers
take 4.09 mW, 1,517 in the redirect table 2.36 mW, 10,760 in the pool queues
2.30 mW behind their gates, and 961 in the rebalance engine 0.90 mW. The
redirect table's entries change only at installs, so gating them could save
up to about 2 mW. They were not gated, because the goal is met by 25 mW and
their registers feed the one-cycle redirect match of L3.

Not checked here: the power of the SRAMs rests on their typical views and the
stated power of the limits, so it is an estimate, as the command notes.

Sign-off
--------

``signoff run signoff/plb_1200_lp.toml --record -j 8`` on the build of
``6e578c8`` (run ``r21-record``, 112.6 minutes, 27.3 GiB) and the release bar,
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of ``c2012dd``
(run ``r21-release``, 121 minutes in all, the command 116.5 minutes at
``-j 8`` and 27.9 GiB), both on the layout of ``r21-trial-2``, which the clean
checkout rebuilt with the same netlist and DEF::

    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS plb_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup +47.4 ps at SS, hold +24.0 ps at SS and +7.7 ps at FF, 94.868 mW, IR
drop 1.03% at most, faults 9 of 9, record 17 of 17. Excerpts are in
``r21-record/``.
