Tile clock tree: cluster size and buffer set
============================================

Runs T1 and T2, tile, clock tree stage on the placed tile (3,716 sinks), slow corner.

With a sink cluster diameter of 60 um the tree builder made 1,719 buffers with fanouts of one to three, twelve levels deep, and a latency of 1.26 to 1.36 ns. Every port budget of the tile counts from a reference register, so clock latency costs twice: the 5% derates on the clock path are paid without common-path credit, about 0.13 ns on a feedthrough at 1.33 ns of latency.

Without the diameter, clusters fill to the Liberty fanout limit of 8: 666 buffers in eight levels. Restricting the tree to ``sg13g2_buf_4``, ``_8`` and ``_16`` gave 683 buffers in seven levels and the lowest latency::

    [INFO CTS-0901]  Latency 1270.9 - 1352.6 ps, skew 81.7 ps   (cluster size 8, no diameter)
    [INFO CTS-0901]  Latency 1191.2 - 1272.9 ps, skew 81.6 ps   (cluster size 8, buf_4/8/16)

A skew bound of 0.1 ns changed nothing measurable.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Buffers
     - Levels
     - Latency (ns)
     - Setup WNS after tree (ns)
   * - T1
     - diameter 60 um
     - 1,719
     - 12
     - 1.26 to 1.36
     - -0.276
   * - T2
     - cluster size 8, buf_4/8/16
     - 683
     - 7
     - 1.19 to 1.27
     - -0.186

Kept: cluster size 8, buffers 4, 8 and 16, skew bound 0.1 ns.
