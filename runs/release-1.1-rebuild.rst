Rebuild of release 1.1 (run release-1.1)
========================================

``make release-rebuild RELEASE=1.1`` extracted commit ``774fefd`` into
``build/release-1.1/source``, linked its ``build/`` to an empty folder and ran
that commit's own ``make signoff`` with an empty home folder. That target
builds release 1.0 and the ECO of 1.1 from their sources, runs the own checks
of both layouts, checks the synthesized netlist and routed DEF of 1.0 against
``runs/release-1.0.sha256``, and runs the sign-off command on the
configurations of both, one after the other. The run shared the machine with
the flow runs of release 2.0, which stretched its times.

The netlist and DEF of 1.0 were rebuilt unchanged::

    build/synth/plb.v: OK
    build/flow/final.def: OK

Every own check of both layouts passed, the ECO's abstract and pin order were
equal to those of 1.0, and the ECO rerouted 196 nets as in its release run.
Both sign-off runs passed::

    SIGNOFF PASS plb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS plb_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS (ps)
     - Hold (ps)
     - Record
     - Time
     - Peak memory
   * - ``plb`` (1.0)
     - +59.5
     - +8.0
     - 17 of 17
     - 119.1 min
     - 20.0 GiB
   * - ``plb_eco`` (1.1)
     - +35.7
     - +5.6
     - 17 of 17
     - 124.5 min
     - 22.4 GiB

The figures equal those of the release runs ``signoff-7`` and ``signoff-10``.
The check ``lock`` reads as not applicable, because the extracted folder lies
beside no fixed set of limits, and each commit includes its own limits. The
1.1 GHz limits in the checkout are the fixed ones. The 1.0 rebuild alone
(``RELEASE=1.0``) was not run, since this run rebuilds 1.0 on the way.
