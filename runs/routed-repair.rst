Routed repair run: finish-h
===========================

Run ``signoff-2`` left 40 pins over the 150 ps transition limit at SS, and
``ring_rst_n`` with no input buffer. The flow's own report showed none of the
``test_mode`` pins, because the repair leaves nets of ports under case
analysis alone and the timer gives a constant net no slew. The remaining
pins broke the limit only on extracted wires, after the last repair had run
on global routes.

Three changes followed:

* Placement and the global-route repair buffer the nets of ports under case
  analysis too, so ``test_mode`` and ``scan_en`` get buffer trees.
* The input buffers from placement are held with ``set_dont_touch``, so no
  later repair takes one out. Output buffers stay free, because an output
  buffer that can't be sized broke the limit on ``rsp3_desc[49]`` (153 ps)
  in a trial.
* A routed repair stage (``7_eco``) reads the routed database, extracts it,
  repairs slew, capacitance, setup and hold with the flow's margins (hold
  5 ps at both corners), routes the changed nets, extracts again, and counts
  the router's violations. A round that loses is undone.

On ``finish-h`` the stage took one round:

::

    flow: routed ss setup 52.7 ps, tns 0.0 ps, hold 20.5 ps
    flow: routed ff setup 209.7 ps, tns 0.0 ps, hold -2.1 ps
    flow: routed 7 slew and 0 load misses
    [INFO RSZ-0032] Inserted 1798 hold buffers.
    flow: repaired ss setup 52.7 ps, tns 0.0 ps, hold 24.2 ps
    flow: repaired ff setup 209.7 ps, tns 0.0 ps, hold 7.7 ps
    flow: repaired 0 slew and 0 load misses
    flow: 0 router violations after repair

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the repair stage
   * - Setup at SS (ps)
     - 52.7
     - 52.7
   * - Hold at SS (ps)
     - 20.5
     - 24.2
   * - Hold at FF (ps)
     - -2.1
     - 7.7
   * - Slew misses
     - 7
     - 0
   * - Router violations
     - 0
     - 0

The 1,798 hold buffers are the price of the 5 ps margin at FF, which allows
for a block's hold reading a few picoseconds worse once it is timed flat in
the chip. Their count was not broken down by endpoint.
