Clock tree runs: cts-sram-d to cts-sram-f and finish-h
======================================================

The clock check failed on the layout of run ``signoff-2``:

::

    check: FAIL  core_clk ss skew 76.6 ps (limit 60), insertion 324.1 ps (limit 380)

A listing of every clock pin's latency at SS (no derates, extracted wires)
showed that the registers spread from 245 to 284 ps, and the SRAMs caused the
rest: the park SRAMs came at 226 to 240 ps through the large buffers below
the north row, and one ownership SRAM at 294 ps. The SRAM clock buffers also
broke the 75 ps clock transition at the eight ownership buffers and the 16
counter clock pins.

Three ways of clocking the SRAMs were tried, all on the flow with the routed
repair stage:

``cts-sram-d``
    Each SRAM got its own buffer 2 um in front of its clock pin, and every
    buffer size was tried on the leaf net and one and two levels above it.
    Each SRAM took the choice whose estimated latency came nearest to the
    middle of the register latencies. Skew fell to 47.1 ps, but four
    ownership buffers still broke the clock transition after routing (84 ps).
``cts-sram-e``
    The same, with the transition at the buffer's input counted too and a
    relay buffer below the north row, on a placement with the input buffers
    kept. The tree builder's register spread grew from 23 to 40 ps on that
    placement, the best choices for ten SRAMs broke the transition bound, and
    skew rose to 76.8 ps. Choosing buffers from placement estimates does not
    hold across placements.
``cts-sram-f``
    The SRAM clock pins stay on the net, and the tree builder balances them
    with the registers. It placed 60 tree cells in the halos in front of the
    SRAM pins, which the flow had moved out as blocked areas; moved cells
    then overlapped after legalization. Halos are placeable sites (they are
    soft blockages that keep global placement away for hold buffers), so tree
    cells may now stay there, and only macros, taps and the keep-out count as
    blocked. The SRAMs came within the register spread, and no clock pin
    breaks the transition limit.

``finish-h`` is ``cts-sram-f`` on the outline of 62% (growth 1.35,
runs/outline.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Skew SS (ps)
     - Insertion SS (ps)
     - Skew FF (ps)
     - Insertion FF (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Clock pins over 75 ps
   * - ``signoff-2`` layout
     - 1.23
     - 76.6
     - 324.1
     - 35.1
     - 186.0
     - 38.1
     - 5.2
     - 24
   * - ``cts-sram-d``
     - 1.23
     - 47.1
     - 313.0
     - 27.4
     - 182.0
     - 27.8
     - 5.5
     - 4
   * - ``cts-sram-e``
     - 1.23
     - 76.8
     - 334.6
     - 43.6
     - 196.8
     - 44.6
     - 7.8
     - 4
   * - ``cts-sram-f``
     - 1.23
     - 37.5
     - 297.2
     - 32.6
     - 181.2
     - 36.8
     - 7.5
     - 0
   * - ``finish-h``
     - 1.35
     - 38.5
     - 293.5
     - 28.3
     - 176.7
     - 52.7
     - 7.7
     - 0

Skew and insertion are from ``make check-clock`` on the routed and extracted
layout, slack from the final report of the flow, each corner with its own
derates. Clock pins over 75 ps are from the final design-rule report at SS.
The first clock tree runs (``cts-a`` to ``cts-c``, runs/cts-sram.rst) had
taken the SRAMs off the tree because another tree builder had put them on an
early tree of their own; this tree builder does not.
