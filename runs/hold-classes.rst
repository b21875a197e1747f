Hold classes: runs chain-leaf and credit-reg
============================================

Run ``signoff-4`` passed with hold at FF of +7.6 ps and setup at SS of
+39.1 ps, and its routed layout held 11,789 hold buffers among 97,068 cells.
Both figures were read from the flow's final timing (the finished layout,
its extracted parasitics and the block's SDC, each corner with its own
derates) before anything changed.

The 50 worst hold endpoints at FF
---------------------------------

None of the 50 carries a hold buffer. 49 are register-to-register links with
no logic between them: 48 scan links (``QN`` to ``SI``) between flops of
neighbouring clock leaves and one functional ``D`` pin. The last is the ring
reset synchronizer (``u_ring_reset.u_sync.q`` to ``rst_late``), the worst at
+7.8 ps. After the common clock path is credited, capture runs 0 to 6 ps
behind launch, so the margin of such a link is the flop's clock-to-output at
FF (26 to 32 ps) less its hold time (7 to 10 ps) and the 8 ps of hold
uncertainty that the requirements set. A better balanced tree can't add to
it, and the repair's 5 ps margin leaves such a link alone, as it should.
The figure is the floor of the library and the uncertainty, not a sign of
thin repair.

::

    Endpoint: u_ring_reset.rst_late$_DFF_P_      (corner ff)
      69.9 ^ .../CLK   26.2  96.2 v .../QN  0.1  96.2 v u_ring_reset.rst_late/D
      83.6 ^ .../CLK   8.0 clock uncertainty   -13.3 clock reconvergence pessimism
      10.2 library hold time                    7.8 slack (MET)

Hold buffers on the 50 worst setup paths at SS
----------------------------------------------

Two classes carry hold buffers on these paths.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths of the 50
     - Hold delay on each (SS)
     - Cause
   * - Port inputs with a 0 ps minimum delay (``rspN_credit`` into the
       credit count)
     - 19 (17 of them with hold buffers), the worst 4 among them
     - 0 to 168 ps
     - The port's data counts from the mean clock arrival, early derated,
       while the capture flop's clock is late derated, so the port path
       needs about 50 ps of delay at FF. The buffers sit in front of a
       five-bit adder, on the slowest input path of the block.
   * - SRAM pins (park buffer address and data from ``l4_main`` and
       ``release_valid``)
     - 16
     - 66 to 104 ps
     - The macros' typical-only view asks for 50 ps of hold, and their
       clock pins run 16 ps behind the launching flops after the common
       path is credited.

The other 15 paths have no hold buffer.

The largest class of hold buffers was on none of these paths. Of the
11,789, 8,880 sat on scan links, all of them between flops of different
clock leaves: 6,820 of the 10,890 links between leaves carried buffers,
and none of the 4,231 links within a leaf did. The chains were stitched by
placement before the tree existed, so neighbours in a chain fell on
different leaves about three times in four. That is the class "skew between
tree branches", and its cause is the chain order.

Fixes
-----

* Run ``chain-leaf``: after the tree is built and before hold repair, each
  scan chain is reordered by clock leaf. The chain keeps its flops and both
  ends, and visits the leaves in the order in which the placed walk first
  reached them. Leaf crossings fell from about 11,600 to 930.
* Run ``credit-reg``: each responder registers ``rspN_credit`` before its
  credit count, an RTL change with this report as its reason (the plan,
  section RTL freeze). The hold buffers stay on the short port path, and
  the adder starts from a flop. A returned credit counts one cycle later, so
  the interface specification states it.

The SRAM class was left as it is. Its requirement comes from the macros'
typical-only view, and pulling their clock pins 16 ps earlier would take the
same time from the read paths, which start at the macro's 218 ps
clock-to-output.

Results
-------

Flow's own final timing, each corner with its own derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-4``
     - ``chain-leaf``
     - ``credit-reg``
   * - Cells (placed, without taps and fill)
     - 97,068
     - 88,307
     - 88,068
   * - Hold buffers
     - 11,789
     - 3,458
     - 3,123
   * - Of them on scan links
     - 8,880
     - not counted
     - 722
   * - Cell area (um2)
     - 13,882.7
     - 13,209.1
     - 13,171.9
   * - Utilization, core less keep-out
     - 61.9%
     - 60.5%
     - 60.4%
   * - Setup at SS (ps)
     - +36.9
     - +40.3
     - +48.9
   * - Hold at SS (ps)
     - +24.5
     - +24.5
     - +15.2
   * - Hold at FF (ps)
     - +7.8
     - +7.8
     - +8.3
   * - Worst setup path at SS
     - ``rsp5_credit`` to ``credits[4]``
     - ``rsp5_credit`` to ``credits[0]``
     - ``entry_live[5]`` to ``u_regs.ack_rdata[3]``

On ``credit-reg`` the ten worst setup paths at SS are the core register read
mux (no hold buffer) and the load-counter macro pins (the SRAM class, 101 ps
of hold buffers). The worst hold at SS is now a scan input port,
``scan_in[1]``, at +15.2 ps. Hold at FF is again a direct register link.

The outline stays as fixed at RTL freeze, so the 8,700 buffers that left
lowered the routed utilization from 61.9% to 60.4%. The die area is the
specification's goal, and it is unchanged.

Not checked here: the sign-off command's own figures, which come from the
release run (runs/signoff-full.rst).
