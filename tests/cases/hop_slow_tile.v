// Tile stand-in that holds every token beat one cycle longer than ord_tile.
module hop_slow_tile (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,
    input  wire [2:0]  tile_id,
    input  wire        cpl_valid,
    input  wire [31:0] cpl_data,
    output wire        cpl_ready,
    input  wire        tok_in_valid,
    input  wire [1:0]  tok_in_beat,
    input  wire [95:0] tok_in_head,
    input  wire [7:0]  tok_in_parity,
    output reg         tok_out_valid,
    output reg  [1:0]  tok_out_beat,
    output reg  [95:0] tok_out_head,
    output reg  [7:0]  tok_out_parity,
    output wire [1:0]  rel_valid,
    output wire [43:0] rel_data,
    input  wire        rel_ready,
    input  wire        ring_in_valid,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_data,
    output wire        ring_in_ready,
    output wire        ring_out_valid,
    output wire        ring_out_start,
    output wire [15:0] ring_out_data,
    input  wire        ring_out_ready,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    wire        tile_out_valid;
    wire [1:0]  tile_out_beat;
    wire [95:0] tile_out_head;
    wire [7:0]  tile_out_parity;

    ord_tile u_tile (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (rst_core_n),
        .rst_ring_n    (rst_ring_n),
        .tile_id       (tile_id),
        .cpl_valid     (cpl_valid),
        .cpl_data      (cpl_data),
        .cpl_ready     (cpl_ready),
        .tok_in_valid  (tok_in_valid),
        .tok_in_beat   (tok_in_beat),
        .tok_in_head   (tok_in_head),
        .tok_in_parity (tok_in_parity),
        .tok_out_valid (tile_out_valid),
        .tok_out_beat  (tile_out_beat),
        .tok_out_head  (tile_out_head),
        .tok_out_parity(tile_out_parity),
        .rel_valid     (rel_valid),
        .rel_data      (rel_data),
        .rel_ready     (rel_ready),
        .ring_in_valid (ring_in_valid),
        .ring_in_start (ring_in_start),
        .ring_in_data  (ring_in_data),
        .ring_in_ready (ring_in_ready),
        .ring_out_valid(ring_out_valid),
        .ring_out_start(ring_out_start),
        .ring_out_data (ring_out_data),
        .ring_out_ready(ring_out_ready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always @(posedge clk_core) begin
        tok_out_valid  <= rst_core_n & tile_out_valid;
        tok_out_beat   <= tile_out_beat;
        tok_out_head   <= tile_out_head;
        tok_out_parity <= tile_out_parity;
    end

endmodule
