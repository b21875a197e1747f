Rebuild of release 2.1 (run release-2.1)
========================================

``make release-rebuild RELEASE=2.1`` extracted commit ``c2012dd`` into
``build/release-2.1/source``, linked its ``build/`` to an empty folder and ran
that commit's own ``make signoff SIGNOFF_ARGS=--release`` with an empty home
folder. That commit carries the record of 2.1, so its sign-off step is the
release bar of ``signoff/plb_1200_lp.toml``. The folder lies beside no fixed
set of limits, so the ``lock`` check had nothing to compare.

The rebuild gave the layout of 2.1 again. The synthesized netlist and the
routed DEF have the hashes of run ``r21-release``::

    caa691ca12a68e3a520b3f47b89264164e2ba427ffa1df3587bb66156ccbcc7e  build/synth/plb.v
    dab88971b1c969bc2fc3412eb27cda4b8c9a7473ad5bb4bbb99e4e39d665faf8  build/flow/final.def

The sign-off command found the figures of its record on all 17 (setup
+47.4 ps, hold +7.7 ps, 94.868 mW, 73,174 synthesized cells), and every own
check passed, each damaged input failing as meant::

    check: pass  core_clk ss skew 43.6 ps (limit 60), insertion 304.4 ps (limit 380)
    clock layers: pass  192 upper clock nets, 10816.4 um, 97.2 % on M5 to M7 (target 90 %)
    slvt: pass  5573 of 88586 cells are SLVT, 6.3 % (limit 28 %)
    gate: 23 passed, 0 failed
    scan: PASS, every chain shifts its pattern through at its length
    xcheck: PASS, no control output unknown after reset

    PASS  faults       9 of 9 items passed, 1209 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Whole ``make release-rebuild``
     - 105.9 min
     - \-
   * - Sign-off command, ``-j 8``
     - 101.0 min
     - 24.4 GiB

No other sign-off run shared the machine. The layout trials of release 2.2
(``r22-trial-1`` to ``r22-trial-4``, each a full flow at 8 threads), their
own checks and one synthesis ran beside it, and the load average stood
between 9 and 19 on 15 cores, so its times are longer than those of a run
alone. The release bar of 2.1 has three timed runs to compare:

.. list-table::
   :header-rows: 1

   * - Run
     - Beside it
     - In all
     - Sign-off command
     - Peak memory
   * - ``r21-release``, clean checkout of ``c2012dd``
     - the rebuild of release 2.0, trial flows of 2.1, one CI run
     - 121 min
     - 116.5 min
     - 27.9 GiB
   * - ``r21-release-idle``, clean checkout of ``802d92d`` (the design files
       of ``c2012dd``)
     - nothing, an idle machine
     - 49 min
     - 47.3 min
     - 28.5 GiB
   * - ``release-2.1``, this run
     - four trial flows of 2.2 and their own checks, no sign-off run
     - 105.9 min
     - 101.0 min
     - 24.4 GiB

Run ``r21-release-idle`` gave ``SIGNOFF PASS plb_1200_lp: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``, with the lock on 3 of 3
files, the record on 17 of 17 and the faults on 9 of 9. Only its figures and
verdict were kept.
