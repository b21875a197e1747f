Twinspot-PLB runs
=================

Each row is one run of the flow at full size. WNS, TNS and hold are at SS
with the grade derates, OCV and uncertainty, ideal clocks and placement
parasitics until a clock tree exists, then propagated clocks, and extracted
parasitics once the design is routed. Area is standard cells without taps
or fill, in um2. A run with its own record is linked by name, and the records
give hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - POOLS
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``synth-p32``
     - 32
     - synthesis
     - 64,564
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,950
     - `size <size.rst>`_
   * - ``synth-p40``
     - 40
     - synthesis
     - 75,016
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,429
     - `size <size.rst>`_
   * - ``place-p32``
     - 32
     - placement
     - 73,332
     - -35.3
     - -1,772.8
     - 11.8
     - not run
     - not run
     - 10,854
     -
   * - ``place-p40a``
     - 40
     - placement
     - 85,655
     - -67.3
     - -23,260.2
     - 11.9
     - not run
     - not run
     - 12,685
     - `place-drain <place-drain.rst>`_
   * - ``place-p40b``
     - 40
     - placement
     - 84,442
     - -20.2
     - -30.8
     - 11.9
     - not run
     - not run
     - 12,632
     - `place-drain <place-drain.rst>`_
   * - ``place-p40c``
     - 40
     - placement
     - 85,179
     - 48.6
     - 0.0
     - 3.6
     - not run
     - not run
     - 12,731
     - `place-repair <place-repair.rst>`_
   * - ``cts-a``
     - 40
     - clock tree
     - \-
     - 0.6
     - 0.0
     - 10.7
     - not run
     - not run
     - \-
     - `cts-sram <cts-sram.rst>`_
   * - ``cts-c``
     - 40
     - clock tree
     - \-
     - 14.2
     - 0.0
     - 17.6
     - not run
     - not run
     - \-
     - `cts-sram <cts-sram.rst>`_
   * - ``route-a``
     - 40
     - detailed routing
     - \-
     - 40.1
     - 0.0
     - 23.2
     - 0
     - 342
     - \-
     - `route-pins <route-pins.rst>`_
   * - ``route-b``
     - 40
     - detailed routing
     - \-
     - 40.6
     - 0.0
     - 22.4
     - 0
     - 13
     - \-
     - `route-pins <route-pins.rst>`_
   * - ``finish-b``
     - 40
     - GDS
     - 96,411
     - 51.5
     - 0.0
     - 10.5
     - 0
     - 0
     - 13,784
     - `clock-skew <clock-skew.rst>`_
   * - ``finish-c``
     - 40
     - GDS
     - 96,304
     - 54.4
     - 0.0
     - 18.9
     - 0
     - 0
     - 13,839
     - `clock-skew <clock-skew.rst>`_
   * - ``finish-d``
     - 40
     - GDS
     - 96,841
     - 41.4
     - 0.0
     - 23.9
     - 0
     - 0
     - 13,871
     - `clock-skew <clock-skew.rst>`_
   * - ``finish-e``
     - 40
     - GDS
     - 96,967
     - 34.1
     - 0.0
     - 22.6
     - 0
     - 0
     - 13,851
     - `clock-skew <clock-skew.rst>`_
   * - ``finish-f``
     - 40
     - GDS
     - 96,337
     - 41.7
     - 0.0
     - 17.1
     - 0
     - 0
     - 13,795
     - `outline <outline.rst>`_
   * - ``finish-g``
     - 40
     - GDS
     - 96,211
     - 29.4
     - 0.0
     - 24.3
     - 0
     - 0
     - 13,776
     - `outline <outline.rst>`_
   * - ``signoff-1``
     - 40
     - full sign-off
     - 96,967
     - 38.2
     - 0.0
     - 22.6
     - 0
     - 0
     - 13,851
     - `signoff-full <signoff-full.rst>`_
   * - ``signoff-2``
     - 40
     - full sign-off
     - 95,643
     - 38.3
     - 0.0
     - 22.9
     - 0
     - 0
     - 13,791
     - `signoff-full <signoff-full.rst>`_
   * - ``cts-sram-d``
     - 40
     - GDS
     - 95,644
     - 27.8
     - 0.0
     - 23.7
     - 0
     - 0
     - 13,770
     - `clock-sram-tree <clock-sram-tree.rst>`_
   * - ``cts-sram-e``
     - 40
     - GDS
     - 95,520
     - 44.6
     - 0.0
     - 26.6
     - 0
     - 0
     - 13,776
     - `clock-sram-tree <clock-sram-tree.rst>`_
   * - ``cts-sram-f``
     - 40
     - GDS
     - 94,785
     - 36.8
     - 0.0
     - 21.9
     - 0
     - 0
     - 13,704
     - `clock-sram-tree <clock-sram-tree.rst>`_
   * - ``finish-h``
     - 40
     - GDS
     - 97,851
     - 52.7
     - 0.0
     - 24.2
     - 0
     - 0
     - 13,932
     - `routed-repair <routed-repair.rst>`_, `outline <outline.rst>`_
   * - ``signoff-3``
     - 40
     - full sign-off
     - 97,233
     - 74.1
     - 0.0
     - 25.3
     - 3
     - 0
     - 13,792
     - `signoff-full <signoff-full.rst>`_
   * - ``signoff-4``
     - 40
     - full sign-off
     - 97,068
     - 39.1
     - 0.0
     - 24.1
     - 1
     - 0
     - 13,883
     - `signoff-full <signoff-full.rst>`_, `ir-grid <ir-grid.rst>`_
   * - ``chain-leaf``
     - 40
     - GDS
     - 88,307
     - 40.3
     - 0.0
     - 24.5
     - 1
     - 0
     - 13,209
     - `hold-classes <hold-classes.rst>`_
   * - ``credit-reg``
     - 40
     - GDS
     - 88,068
     - 48.9
     - 0.0
     - 15.2
     - 1
     - 0
     - 13,172
     - `hold-classes <hold-classes.rst>`_, `setup-shift <setup-shift.rst>`_
   * - ``signoff-5``
     - 40
     - full sign-off
     - 88,068
     - 59.5
     - 0.0
     - 19.1
     - 1
     - 0
     - 13,172
     - `signoff-full <signoff-full.rst>`_
   * - ``signoff-6``
     - 40
     - full sign-off, first release candidate
     - 88,068
     - 59.5
     - 0.0
     - 19.1
     - 1
     - 0
     - 13,172
     - `signoff-full <signoff-full.rst>`_
   * - ``signoff-7``
     - 40
     - full sign-off, release 1.0
     - 88,068
     - 59.5
     - 0.0
     - 19.1
     - 1
     - 0
     - 13,172
     - `signoff-full <signoff-full.rst>`_
   * - ``eco-1``
     - 40
     - ECO, routed (gap compared with the subtraction)
     - 88,197
     - -136.8
     - -1,997.3
     - 16.9
     - \-
     - 0
     - \-
     - `eco-min-gap <eco-min-gap.rst>`_
   * - ``eco-2``
     - 40
     - ECO to GDS (gap compared at the end of the scan)
     - 88,180
     - 23.0
     - 0.0
     - 15.1
     - \-
     - 0
     - 13,186
     - `eco-min-gap <eco-min-gap.rst>`_
   * - ``eco-3``
     - 40
     - ECO to GDS, release 1.1
     - 88,191
     - 23.4
     - 0.0
     - 18.1
     - \-
     - 0
     - 13,187
     - `eco-min-gap <eco-min-gap.rst>`_
   * - ``eco-4``
     - 40
     - ECO to GDS, gate-level change
     - 88,171
     - 23.8
     - 0.0
     - 15.1
     - \-
     - 0
     - 13,187
     - `eco-min-gap <eco-min-gap.rst>`_
   * - ``eco-record``
     - 40
     - ECO sign-off with --record (1.0 testbench)
     - 88,191
     - 34.3
     - 0.0
     - 16.9
     - \-
     - 0
     - 13,187
     - `eco-min-gap <eco-min-gap.rst>`_
   * - ``signoff-8``
     - 40
     - full sign-off, release 1.1 (1.0 row)
     - 88,068
     - 59.5
     - 0.0
     - 19.1
     - 1
     - 0
     - 13,172
     - `signoff-full <signoff-full.rst>`_
   * - ``signoff-8``
     - 40
     - full sign-off, release 1.1 (ECO row)
     - 88,191
     - 34.3
     - 0.0
     - 16.9
     - \-
     - 0
     - 13,187
     - `signoff-full <signoff-full.rst>`_
   * - ``signoff-9``
     - 40
     - release bars, 1.0 (the ECO's failed on parasitics)
     - 88,068
     - 59.5
     - 0.0
     - 19.1
     - 1
     - 0
     - 13,172
     - `signoff-full <signoff-full.rst>`_
   * - ``signoff-10``
     - 40
     - release bar of the ECO, release 1.1
     - 88,171
     - 35.7
     - 0.0
     - 16.0
     - \-
     - 0
     - 13,187
     - `signoff-full <signoff-full.rst>`_
   * - ``r2-trial-1``
     - 40
     - GDS, 1.1 RTL at 833 ps
     - 87,077
     - 38.7
     - 0.0
     - 23.6
     - 3
     - 0
     - 13,273
     - `trial-1200 <trial-1200.rst>`_
   * - ``r2-l3-1``
     - 40
     - GDS, L3 split
     - 92,573
     - 12.2
     - 0.0
     - 19.2
     - 1
     - 0
     - 13,948
     - `trial-1200 <trial-1200.rst>`_
   * - ``r2-hold-1``
     - 40
     - GDS, hold after routing
     - 91,039
     - 18.6
     - 0.0
     - 4.1
     - 1
     - 0
     - 13,815
     - `trial-1200 <trial-1200.rst>`_
   * - ``r2-tree-1``
     - 40
     - GDS, routed tree repair (undone)
     - 91,039
     - 18.6
     - 0.0
     - 4.1
     - 1
     - 0
     - 13,815
     - `trial-1200 <trial-1200.rst>`_
   * - ``r2-leaf-1``
     - 40
     - GDS, sink clusters of 30 um
     - 91,071
     - 28.2
     - 0.0
     - 12.0
     - not read
     - 0
     - 13,791
     - `trial-1200 <trial-1200.rst>`_
   * - ``r2-final``
     - 40
     - GDS, release 2.0 layout
     - 87,914
     - 56.6
     - 0.0
     - 25.2
     - 3
     - 0
     - 13,301
     - `trial-1200 <trial-1200.rst>`_
   * - ``r2-record``
     - 40
     - full sign-off with --record, release 2.0
     - 87,914
     - 61.8
     - 0.0
     - 9.1
     - 3
     - 0
     - 13,301
     - `trial-1200 <trial-1200.rst>`_, excerpt in ``r2-record/``
   * - ``r2-release``
     - 40
     - release bar of 2.0, clean checkout of d3e9c64
     - 87,914
     - 61.8
     - 0.0
     - 9.1
     - 3
     - 0
     - 13,301
     - `trial-1200 <trial-1200.rst>`_
   * - ``release-2.0``
     - 40
     - rebuild of release 2.0, release bar, clean extract of d3e9c64
     - 87,914
     - 61.8
     - 0.0
     - 9.1
     - 3
     - 0
     - 13,301
     - `release-2.0-rebuild <release-2.0-rebuild.rst>`_
   * - ``r21-trial-1``
     - 40
     - GDS, SRAM clock gates
     - 89,549
     - 31.8
     - 0.0
     - 25.5
     - not kept
     - 0
     - 13,584
     - `trial-1200-lp <trial-1200-lp.rst>`_
   * - ``r21-trial-2``
     - 40
     - GDS, register gates among their registers
     - 88,586
     - 40.0
     - 0.0
     - 25.4
     - 1
     - 0
     - 13,456
     - `trial-1200-lp <trial-1200-lp.rst>`_
   * - ``r21-power``
     - 40
     - sign-off power check on ``r21-trial-2``
     - 88,586
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13,456
     - `trial-1200-lp <trial-1200-lp.rst>`_
   * - ``r21-record``
     - 40
     - full sign-off with --record, release 2.1
     - 88,586
     - 47.4
     - 0.0
     - 7.7
     - 1
     - 0
     - 13,456
     - `trial-1200-lp <trial-1200-lp.rst>`_, excerpt in ``r21-record/``
   * - ``r21-release``
     - 40
     - release bar of 2.1, clean checkout of c2012dd
     - 88,586
     - 47.4
     - 0.0
     - 7.7
     - 1
     - 0
     - 13,456
     - `trial-1200-lp <trial-1200-lp.rst>`_
   * - ``r21-release-idle``
     - 40
     - release bar of 2.1 on an idle machine, clean checkout of 802d92d
     - 88,586
     - 47.4
     - 0.0
     - 7.7
     - 1
     - 0
     - 13,456
     - `release-2.1-rebuild <release-2.1-rebuild.rst>`_
   * - ``release-2.1``
     - 40
     - rebuild of release 2.1 from c2012dd, release bar
     - 88,586
     - 47.4
     - 0.0
     - 7.7
     - 1
     - 0
     - 13,456
     - `release-2.1-rebuild <release-2.1-rebuild.rst>`_
   * - ``r22-trial-1``
     - 40
     - GDS, 91 spare clusters
     - 91,057
     - 35.4
     - 0.0
     - 24.8
     - not kept
     - 0
     - 13,726
     - `spares-2.2 <spares-2.2.rst>`_
   * - ``r22-trial-2``
     - 40
     - GDS, 90 spare clusters
     - 91,402
     - 45.7
     - 0.0
     - 25.1
     - 1
     - 0
     - 13,754
     - `spares-2.2 <spares-2.2.rst>`_
   * - ``r22-trial-3``
     - 40
     - GDS, tree wires at most 50 um
     - 92,489
     - 33.2
     - 0.0
     - 25.2
     - 5
     - 0
     - 13,879
     - `spares-2.2 <spares-2.2.rst>`_
   * - ``r22-trial-4``
     - 40
     - GDS, tree wires at most 70 um
     - 91,445
     - 33.2
     - 0.0
     - 25.0
     - 4
     - 0
     - 13,787
     - `spares-2.2 <spares-2.2.rst>`_
   * - ``r22-record``
     - 40
     - full sign-off with --record, release 2.2
     - 92,489
     - 32.7
     - 0.0
     - 25.3
     - 5
     - 0
     - 13,879
     - `spares-2.2 <spares-2.2.rst>`_, excerpt in ``r22-record/``
   * - ``r22-release``
     - 40
     - release bar of 2.2, clean checkout of a1ac5fd
     - 92,489
     - 32.7
     - 0.0
     - 25.3
     - 5
     - 0
     - 13,879
     - `spares-2.2 <spares-2.2.rst>`_
   * - ``r23-trial-1``
     - 40
     - GDS, flow of 2.2
     - 92,930
     - 39.3
     - 0.0
     - 25.5
     - 3
     - 0
     - 13,816
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-trial-2``
     - 40
     - GDS, tree wires at most 60 um
     - 91,368
     - 43.3
     - 0.0
     - 24.7
     - 1
     - 0
     - 13,707
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-trial-3``
     - 40
     - GDS, 50 um, no BUFx4 in the tree
     - 92,156
     - 25.0
     - 0.0
     - 25.5
     - 2
     - 0
     - 13,793
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-trial-4``
     - 40
     - GDS, 60 um, counter gates stepped 6 sites
     - 91,865
     - 17.8
     - 0.0
     - 26.2
     - 1
     - 0
     - 13,757
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-trial-5``
     - 40
     - GDS, as r23-trial-4 with tree skew limit 40 ps
     - 91,677
     - 35.3
     - 0.0
     - 25.9
     - 5
     - 0
     - 13,727
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-trial-6``
     - 40
     - GDS, 55 um, counter gates stepped 6 sites
     - 91,656
     - 41.5
     - 0.0
     - 24.3
     - 1
     - 0
     - 13,731
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-trial-7``
     - 40
     - GDS, 55 um, counter gates stepped a whole gate
     - 92,295
     - 34.2
     - 0.0
     - 26.0
     - 5
     - 0
     - 13,803
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-record``
     - 40
     - full sign-off with --record, release 2.3
     - 92,295
     - 37.2
     - 0.0
     - 25.9
     - 5
     - 0
     - 13,803
     - `release-2.3 <release-2.3.rst>`_, excerpt in ``r23-record/``
   * - ``r23-release``
     - 40
     - release bar of 2.3, clean checkout of 8f913a5
     - 92,295
     - 37.2
     - 0.0
     - 25.9
     - 5
     - 0
     - 13,803
     - `release-2.3 <release-2.3.rst>`_
   * - ``r23-clean``
     - 40
     - make signoff, clean checkout of 2f85cdb, ``build/`` inside it
     - 92,295
     - 37.2
     - 0.0
     - 25.9
     - 5
     - 0
     - 13,803
     - `release-2.3 <release-2.3.rst>`_
   * - ``r22-rebuild``
     - 40
     - release bar of 2.2 by make release-rebuild, under ``build/`` of the r23-clean clone
     - 92,489
     - 32.7
     - 0.0
     - 25.3
     - 5
     - 0
     - 13,879
     - `release-2.3 <release-2.3.rst>`_

Overflow is the global router's count at the end of its last pass, which the
detailed router then clears, and DRC the detailed router's count of
violations at the end of its run. The rows of ``signoff-3`` and ``signoff-4``
were read again from their logs for this column. Rows ``chain-leaf``,
``credit-reg`` and ``eco-1`` to ``eco-4`` give the flow's own final timing
(``eco-1`` before fill). The ECO routes incrementally, without a global
overflow count. Rows from ``r2-trial-1`` on are runs of release 2.0 at 833 ps
and give the flow's own final timing, and those of its sign-off runs the
command's. Rows from ``r21-trial-1`` on are runs of release 2.1, with the SRAM
clock gates. Rows from ``r22-trial-1``
on are runs of release 2.2, with spare cells, and rows from ``r23-trial-1`` on
runs of release 2.3, with the marker return fixes.
