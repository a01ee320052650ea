Router violation at a tile corner
=================================

The first routed top left one violation that no iteration of the router
could clear, because neither shape belongs to a signal net::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_tile7
        bbox = (68.6320, 2.1210) - (68.8080, 2.1840) on Layer M6
    [WARNING DRT-9910] 1 violations are left after 5 rounds; this layout does not close.

The top's M6 strap at y = 1.977 um in the channel between tiles 7 and 6 was
cut at the tile's outline with a halo of 0, so it started 176 nm inside the
tile's x range, 63 nm below the tile's M6 obstruction, which the abstract
spreads over the whole tile.

The macro grid of the tiles now has a halo of 0.2 um
(``tile_grid_halo``). The strap starts at 69.080 um, 0.27 um clear of the
tile, and the tile straps still meet the tiles' M6 pins from M7. The top then
routed with no violation, and so has every run since.

.. list-table::
   :header-rows: 1

   * - top, detailed route
     - violations
     - M7 shapes in the grid
   * - halo 0
     - 1
     - 448
   * - halo 0.2 um
     - 0
     - 464

The power grid checks (``check_power_grid``) pass on both nets. The grid and
IR drop checks of the sign-off command were not run on this grid.
