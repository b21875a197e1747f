Rebuild of release 2.0 (run release-2.0)
========================================

``make release-rebuild RELEASE=2.0`` extracted commit ``d3e9c64`` into
``build/release-2.0/source``, linked its ``build/`` to an empty folder and ran
that commit's own ``make signoff SIGNOFF_ARGS=--release`` with an empty home
folder. That commit carries the record of 2.0, so its sign-off step is the
release bar of ``signoff/plb_1200.toml``. The folder lies beside no fixed set
of limits, so the ``lock`` check had nothing to compare.

The rebuild gave the layout of 2.0 again: the sign-off command found the same
figures as its record on all 17 (setup +61.8 ps, hold +9.1 ps, 170.58 mW,
73,022 synthesized cells), and every own check passed, each damaged input
failing as meant::

    check: pass  core_clk ss skew 39.0 ps (limit 60), insertion 325.6 ps (limit 380)
    clock layers: pass  221 upper clock nets, 9506.7 um, 98.2 % on M5 to M7 (target 90 %)
    slvt: pass  9650 of 87914 cells are SLVT, 11.0 % (limit 28 %)
    gate: pass  setup ss (56.6 ps)
    gate: pass  hold ff (9.3 ps)
    equivalence: PASS in 89 s: the final netlist is equivalent to the RTL

    PASS  faults       8 of 8 items passed, 1155 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Whole ``make release-rebuild``
     - 163 min
     - \-
   * - Sign-off command, ``-j 4``
     - 147.5 min
     - 19.0 GiB

The run did not have the machine to itself. The first trial flows of release
2.1, its power check and one CI run shared the machine with it, so its times
are longer than those of a run alone. This confirms that one ``make signoff SIGNOFF_ARGS=--release`` of
the release commit of 2.0 gives the release verdict.
