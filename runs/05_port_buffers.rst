=====================================
05: sign-off electrical, port buffers
=====================================

The sign-off's timing and electrical checks on the first routed layout:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 26 ports meet logic with no buffer or pad between: cfg_addr[0], cfg_addr[1], ...
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed

The 26 are the configuration inputs (``cfg_addr``, ``cfg_wdata``, ``cfg_req``
and ``cfg_we``), which reach AND gates of ``u_cfg`` straight from the pins.
Repair had left buffers on the other ports, but nothing asked for them.
The placement stage now puts a BUFx4 (RVT) on every port but the clocks and
``scan_en``, before ``repair_design``: 100 inputs and 90 outputs.
``scan_en`` keeps its own tree.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - before
     - after
   * - port_buffers
     - 26 ports bare
     - passed
   * - setup slack, func SS
     - +35.3 ps
     - +27.9 ps
   * - hold slack, func FF
     - +9.1 ps
     - +8.1 ps
   * - clock skew / port skew
     - 32.9 / 26.5 ps
     - 37.4 / 26.1 ps
   * - clock slew at TT
     - 31.3 ps
     - 31.1 ps
