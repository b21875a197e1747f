Setup shift between signoff-3 and signoff-4
===========================================

Setup at SS fell from +74.1 ps on run ``signoff-3`` (commit ``101960f``) to
+39.1 ps on run ``signoff-4`` (commit ``e2df686``). The only change between
them halved the core's M5 strap pitch to 5.4 um. Both layouts were timed
again in the same way (the finished layout, its extracted parasitics and the
block's SDC at SS with its derates), and the paths compared endpoint by
endpoint.

Which paths moved
-----------------

The worst paths of both runs are the credit inputs (``rspN_credit`` into the
credit count of responder N), followed by the park buffer pins. On
``signoff-3`` the worst was ``rsp4_credit`` to ``credits[4]`` at +69.6 ps.
On ``signoff-4`` the four worst all start at ``rsp5_credit`` or
``rsp6_credit``, which were not among the 200 worst endpoints before.

.. list-table:: The 40 credit-count endpoints at SS
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``signoff-4``
   * - Worst slack (ps)
     - +69.6
     - +36.9
   * - Mean slack (ps)
     - +120.4
     - +79.0
   * - Paths with hold buffers
     - 20
     - 28
   * - Hold buffer delay on the paths, total (ps)
     - 1,009
     - 2,270
   * - Mean clock arrival that the port delay counts from (ps)
     - 281.8
     - 290.3
   * - Mean capture clock arrival (ps)
     - 1,136.7
     - 1,142.2

::

    endpoint                         slack        data path     hold buffers
    g_resp[6].u_resp.credits[4]   93.1 > 42.4   713.3 > 769.1    0.0 > 46.0
    g_resp[6].u_resp.credits[3]  104.3 > 58.4   701.2 > 743.6    0.0 > 41.9
    g_resp[2].u_resp.credits[0]   96.7 > 62.0   719.8 > 749.6  127.3 > 156.5

Why
---

No logic path changed. The denser straps moved the placement and the
routes, the hold repair after the clock tree works on placement estimates,
and on the new placement it put more and longer buffer strings on the credit
inputs of responders 5 and 6. Those buffers sit in front of the count's
adder, so every picosecond of hold delay came off setup. The clock moved
less: the mean arrival that the port delay counts from rose by 8.5 ps and
the capture flops by 5.5 ps, a net loss of 3 ps. The hold buffer delay on
the credit paths, up by a mean of 32 ps, is most of the mean loss of 41 ps.

The path class was then taken off the setup side by registering the credit
inputs (runs/hold-classes.rst). Earlier runs were not compared in this way.
