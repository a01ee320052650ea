// Reset synchronizers and the reset pipe to the tiles, the origin and the top's own logic.
module ord_reset (
    input  wire       clk_core,
    input  wire       clk_ring,
    input  wire       rst_core_n,        // asynchronous port
    input  wire       rst_ring_n,        // asynchronous port
    input  wire       scan_en,
    output reg        core_rst_n_top,
    output reg        ring_rst_n_top,
    output reg  [7:0] tile_core_rst_n,
    output reg  [7:0] tile_ring_rst_n,
    output reg        origin_rst_n
);

    // Edges of the own clock from a change at the port to a change at each
    // output, both for assertion and release. The port is sampled by the
    // synchronizer, so one edge of uncertainty is added to each figure.
    //
    //   output                    clk_core   clk_ring
    //   core_rst_n_top            4 (5)
    //   tile_core_rst_n[k]        4 (5)
    //   origin_rst_n              6 (7)
    //   ring_rst_n_top                       3 (4)
    //   tile_ring_rst_n[k]                   3 (4)
    //
    // The origin is released two edges after the tiles, and its first beat
    // leaves eleven cycles after that.

    // CORE RESET
    wire core_sync_n;
    reg  core_stage_n;
    reg  origin_stage_n;

    ord_sync u_sync_core (
        .clk     (clk_core),
        .data_in (rst_core_n),
        .data_out(core_sync_n)
    );

    // The pipe's registers change only around a reset edge, so their gate
    // opens while the synchronized reset is low or any stage differs from the
    // one ahead of it, which is exactly when one of them would change.
    wire clk_pipe;
    wire pipe_moves = ~core_sync_n
                    | (core_stage_n != core_sync_n)
                    | (core_rst_n_top != core_stage_n)
                    | (tile_core_rst_n != {8{core_stage_n}})
                    | (origin_stage_n != (&tile_core_rst_n))
                    | (origin_rst_n != origin_stage_n);

    ord_clock_gate u_gate_pipe (
        .clk        (clk_core),
        .enable     (pipe_moves),
        .test_enable(scan_en),
        .clk_gated  (clk_pipe)
    );

    always @(posedge clk_pipe) begin
        core_stage_n <= core_sync_n;
        core_rst_n_top <= core_stage_n;
        tile_core_rst_n <= {8{core_stage_n}};
        origin_stage_n <= &tile_core_rst_n;
        origin_rst_n <= origin_stage_n;
    end

    // RING RESET
    wire ring_sync_n;

    ord_sync u_sync_ring (
        .clk     (clk_ring),
        .data_in (rst_ring_n),
        .data_out(ring_sync_n)
    );

    always @(posedge clk_ring) begin
        ring_rst_n_top <= ring_sync_n;
        tile_ring_rst_n <= {8{ring_sync_n}};
    end

endmodule
