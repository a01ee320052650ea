Completion pin order
====================

Each cluster reaches its tile through the completion ports ``cplN_valid``,
``cplN_data[31:0]`` and ``cplN_ready``. Clusters 0 to 3 enter on the top's
north edge and clusters 4 to 7 on its south edge. The floorplan places each
of these pins over the matching ``cpl_`` pin on the outer edge of its own
tile (``u_tileN``). Tiles 0 to 3 form the north row in R0, and tiles 4 to 7
the south row in R180.

This note is generated from the routed DEFs of the top and the tile by
``flow/pin_order.py`` (``make pin-order``), and is not edited by hand.

* Offsets are in um from the die's southwest corner, measured along the
  edge, so a pin on the north or south edge is given by its x.
* Rows run west to east along the edge. In the north row that gives
  ``valid``, data bit 0 to 31, then ``ready``. The south tiles are turned,
  so there the order is ``ready``, data bit 31 to 0, then ``valid``.
* Width is the pin shape's extent along the edge.
* Tile pin positions are the centres of the tile's own pin shapes, moved by
  the tile's placement and orientation into top coordinates.
* A row that names two bits stands for every bit between them. It is used
  where consecutive bits lie at one constant step on one layer, for both the
  top pins and the tile pins, and each bit lies at the first offset plus a
  whole number of steps.

The pins are placed in the floorplan stage by
``flow/paonia_ord/floorplan.tcl`` with the procedures of ``flow/pins.tcl``.
A later rebuild with changed clock trees or routes should leave them in
place. ``make check-pin-order`` regenerates this note from the routed layout
and fails on the first line that no longer matches. The text is compared in
full, and a bit that leaves its step breaks its range, which fails the check
too.

Clusters
--------

The clusters follow each other west to east along both edges.

.. list-table::
   :header-rows: 1

   * - cluster
     - edge
     - offsets (um)
     - westmost pin
     - tile
     - orientation
   * - 0
     - north
     - 34.284 to 40.620
     - ``cpl0_valid``
     - ``u_tile0``
     - R0
   * - 1
     - north
     - 103.068 to 109.404
     - ``cpl1_valid``
     - ``u_tile1``
     - R0
   * - 2
     - north
     - 171.852 to 178.188
     - ``cpl2_valid``
     - ``u_tile2``
     - R0
   * - 3
     - north
     - 240.636 to 246.972
     - ``cpl3_valid``
     - ``u_tile3``
     - R0
   * - 7
     - south
     - 34.332 to 40.668
     - ``cpl7_ready``
     - ``u_tile7``
     - R180
   * - 6
     - south
     - 103.116 to 109.452
     - ``cpl6_ready``
     - ``u_tile6``
     - R180
   * - 5
     - south
     - 171.900 to 178.236
     - ``cpl5_ready``
     - ``u_tile5``
     - R180
   * - 4
     - south
     - 240.684 to 247.020
     - ``cpl4_ready``
     - ``u_tile4``
     - R180

Cluster 0
---------

``u_tile0`` is placed at (6.144, 108.000) in R0. Each top pin lies at the
offset of its tile pin and 2.160 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl0_valid``
     - north
     - 34.284
     - M5
     - 0.024
     - ``cpl_valid``
     - (34.284, 183.558)
     - M5
   * - ``cpl0_data[0]`` to ``cpl0_data[31]``
     - north
     - 34.476 to 40.428, step 0.192
     - M5
     - 0.024
     - ``cpl_data[0]`` to ``cpl_data[31]``
     - (34.476, 183.558) to (40.428, 183.558)
     - M5
   * - ``cpl0_ready``
     - north
     - 40.620
     - M5
     - 0.024
     - ``cpl_ready``
     - (40.620, 183.558)
     - M5

Cluster 1
---------

``u_tile1`` is placed at (74.928, 108.000) in R0. Each top pin lies at the
offset of its tile pin and 2.160 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl1_valid``
     - north
     - 103.068
     - M5
     - 0.024
     - ``cpl_valid``
     - (103.068, 183.558)
     - M5
   * - ``cpl1_data[0]`` to ``cpl1_data[31]``
     - north
     - 103.260 to 109.212, step 0.192
     - M5
     - 0.024
     - ``cpl_data[0]`` to ``cpl_data[31]``
     - (103.260, 183.558) to (109.212, 183.558)
     - M5
   * - ``cpl1_ready``
     - north
     - 109.404
     - M5
     - 0.024
     - ``cpl_ready``
     - (109.404, 183.558)
     - M5

Cluster 2
---------

``u_tile2`` is placed at (143.712, 108.000) in R0. Each top pin lies at the
offset of its tile pin and 2.160 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl2_valid``
     - north
     - 171.852
     - M5
     - 0.024
     - ``cpl_valid``
     - (171.852, 183.558)
     - M5
   * - ``cpl2_data[0]`` to ``cpl2_data[31]``
     - north
     - 172.044 to 177.996, step 0.192
     - M5
     - 0.024
     - ``cpl_data[0]`` to ``cpl_data[31]``
     - (172.044, 183.558) to (177.996, 183.558)
     - M5
   * - ``cpl2_ready``
     - north
     - 178.188
     - M5
     - 0.024
     - ``cpl_ready``
     - (178.188, 183.558)
     - M5

Cluster 3
---------

``u_tile3`` is placed at (212.496, 108.000) in R0. Each top pin lies at the
offset of its tile pin and 2.160 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl3_valid``
     - north
     - 240.636
     - M5
     - 0.024
     - ``cpl_valid``
     - (240.636, 183.558)
     - M5
   * - ``cpl3_data[0]`` to ``cpl3_data[31]``
     - north
     - 240.828 to 246.780, step 0.192
     - M5
     - 0.024
     - ``cpl_data[0]`` to ``cpl_data[31]``
     - (240.828, 183.558) to (246.780, 183.558)
     - M5
   * - ``cpl3_ready``
     - north
     - 246.972
     - M5
     - 0.024
     - ``cpl_ready``
     - (246.972, 183.558)
     - M5

Cluster 4
---------

``u_tile4`` is placed at (212.520, 2.184) in R180. Each top pin lies at the
offset of its tile pin and 2.184 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl4_ready``
     - south
     - 240.684
     - M5
     - 0.024
     - ``cpl_ready``
     - (240.684, 2.226)
     - M5
   * - ``cpl4_data[31]`` to ``cpl4_data[0]``
     - south
     - 240.876 to 246.828, step 0.192
     - M5
     - 0.024
     - ``cpl_data[31]`` to ``cpl_data[0]``
     - (240.876, 2.226) to (246.828, 2.226)
     - M5
   * - ``cpl4_valid``
     - south
     - 247.020
     - M5
     - 0.024
     - ``cpl_valid``
     - (247.020, 2.226)
     - M5

Cluster 5
---------

``u_tile5`` is placed at (143.736, 2.184) in R180. Each top pin lies at the
offset of its tile pin and 2.184 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl5_ready``
     - south
     - 171.900
     - M5
     - 0.024
     - ``cpl_ready``
     - (171.900, 2.226)
     - M5
   * - ``cpl5_data[31]`` to ``cpl5_data[0]``
     - south
     - 172.092 to 178.044, step 0.192
     - M5
     - 0.024
     - ``cpl_data[31]`` to ``cpl_data[0]``
     - (172.092, 2.226) to (178.044, 2.226)
     - M5
   * - ``cpl5_valid``
     - south
     - 178.236
     - M5
     - 0.024
     - ``cpl_valid``
     - (178.236, 2.226)
     - M5

Cluster 6
---------

``u_tile6`` is placed at (74.952, 2.184) in R180. Each top pin lies at the
offset of its tile pin and 2.184 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl6_ready``
     - south
     - 103.116
     - M5
     - 0.024
     - ``cpl_ready``
     - (103.116, 2.226)
     - M5
   * - ``cpl6_data[31]`` to ``cpl6_data[0]``
     - south
     - 103.308 to 109.260, step 0.192
     - M5
     - 0.024
     - ``cpl_data[31]`` to ``cpl_data[0]``
     - (103.308, 2.226) to (109.260, 2.226)
     - M5
   * - ``cpl6_valid``
     - south
     - 109.452
     - M5
     - 0.024
     - ``cpl_valid``
     - (109.452, 2.226)
     - M5

Cluster 7
---------

``u_tile7`` is placed at (6.168, 2.184) in R180. Each top pin lies at the
offset of its tile pin and 2.184 um outside it.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - offset (um)
     - layer
     - width (um)
     - tile pin
     - tile pin in top (um)
     - tile layer
   * - ``cpl7_ready``
     - south
     - 34.332
     - M5
     - 0.024
     - ``cpl_ready``
     - (34.332, 2.226)
     - M5
   * - ``cpl7_data[31]`` to ``cpl7_data[0]``
     - south
     - 34.524 to 40.476, step 0.192
     - M5
     - 0.024
     - ``cpl_data[31]`` to ``cpl_data[0]``
     - (34.524, 2.226) to (40.476, 2.226)
     - M5
   * - ``cpl7_valid``
     - south
     - 40.668
     - M5
     - 0.024
     - ``cpl_valid``
     - (40.668, 2.226)
     - M5
