Tile clock tree and the size of its clock gates
===============================================

The first clock tree of the tile kept every clock gate at ``ICGx1``, the cell
that ``ord_clock_gate`` instantiates, because the flow barred ``ICG*`` from
repair as the placement stage does. The tree builder then had to put two
buffers behind each gate, and a register behind the root gate, a region gate,
the lane gate and a leaf gate sat 13 levels down.

::

    [INFO CTS-0901]  Latency 440.3 - 453.7 ps, skew 13.5 ps, largest slew at a register 40.3 ps
    Startpoint: tok_in_valid (input port clocked by clk_core)
    Endpoint: u_gate_root.u_icg (rising clock gating-check end-point clocked by clk_core)
            -93.1   slack (VIOLATED)

The latency was more than twice the tile's 200 ps budget. It also broke the
root gate's enable: the gate is clocked about 380 ps ahead of the mean
register, while the token input's 455 ps budget counts from that mean, so the
enable arrived 93 ps after the gate's setup check.

From the clock tree on, the flow lets repair and the tree builder size the
clock gates (RVT and LVT cells only, as for the rest of the tile). Most gates
became ``ICGx8DC``, which drive their leaves without a buffer. The placement
stage keeps its own list and is unchanged.

.. list-table::
   :header-rows: 1

   * - tile, clock tree stage, SS
     - insertion (builder, ps)
     - WNS (ps)
     - TNS (ps)
     - hold, FF (ps)
   * - gates held at ``ICGx1``
     - 440 to 454
     - -91.9
     - -152.7
     - +15.0
   * - gates sized
     - 257 to 277
     - +36.5
     - 0
     - +15.0

After routing and extraction the sign-off run measured a mean insertion of
248 ps at SS and a skew of 26 ps (``build/signoff-try/ord_tile``). That is
still 48 ps over the tile's budget. The four levels of gating in the RTL set
the floor: each gate and the buffer stage between levels cost 35 to 45 ps at
SS. The top's trunk absorbs the difference (see the top's clock trunk record),
so the 650 ps limit holds over both levels, but the budget split in the plan
is not met as written.
