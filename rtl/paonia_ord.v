// Paonia-ord top: eight release tiles around the spine with the origin, allocator, merge and ring master.
module paonia_ord #(
    parameter WINDOW_SLOTS = 64
) (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,
    input  wire        cpl0_valid,
    input  wire [31:0] cpl0_data,
    output wire        cpl0_ready,
    input  wire        cpl1_valid,
    input  wire [31:0] cpl1_data,
    output wire        cpl1_ready,
    input  wire        cpl2_valid,
    input  wire [31:0] cpl2_data,
    output wire        cpl2_ready,
    input  wire        cpl3_valid,
    input  wire [31:0] cpl3_data,
    output wire        cpl3_ready,
    input  wire        cpl4_valid,
    input  wire [31:0] cpl4_data,
    output wire        cpl4_ready,
    input  wire        cpl5_valid,
    input  wire [31:0] cpl5_data,
    output wire        cpl5_ready,
    input  wire        cpl6_valid,
    input  wire [31:0] cpl6_data,
    output wire        cpl6_ready,
    input  wire        cpl7_valid,
    input  wire [31:0] cpl7_data,
    output wire        cpl7_ready,
    input  wire        disp_req_valid,
    input  wire [9:0]  disp_req_data,
    output wire        disp_req_ready,
    output wire        disp_ans_valid,
    output wire [31:0] disp_ans_data,
    output wire        rel0_valid,
    output wire [31:0] rel0_data,
    input  wire        rel0_ready,
    output wire        rel1_valid,
    output wire [31:0] rel1_data,
    input  wire        rel1_ready,
    input  wire        ring_in_valid,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_data,
    output wire        ring_in_ready,
    output wire        ring_out_valid,
    output wire        ring_out_start,
    output wire [15:0] ring_out_data,
    input  wire        ring_out_ready,
    input  wire        scan_en,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out
);

    // RESETS
    wire       core_rst_n_top;
    wire       ring_rst_n_top;
    wire [7:0] tile_core_rst_n;
    wire [7:0] tile_ring_rst_n;
    wire       origin_rst_n;

    ord_reset u_reset (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (scan_en),
        .core_rst_n_top (core_rst_n_top),
        .ring_rst_n_top (ring_rst_n_top),
        .tile_core_rst_n(tile_core_rst_n),
        .tile_ring_rst_n(tile_ring_rst_n),
        .origin_rst_n   (origin_rst_n)
    );

    // TOKEN RING
    // Index k is the input of tile k, index 8 the return to the origin.
    wire [8:0]      tok_valid;
    wire [2*9-1:0]  tok_beat;
    wire [96*9-1:0] tok_head;
    wire [8*9-1:0]  tok_parity;

    // REGISTER RING
    // Index k is the input of tile k, index 8 the return to the ring master.
    wire [8:0]      ring_valid;
    wire [8:0]      ring_ready;
    wire [8:0]      ring_start;
    wire [16*9-1:0] ring_data;

    // SCAN
    // Chain 9 runs through the tiles' clk_ring chains in ring order. The
    // top's own chains are stitched after placement.
    wire [8:0] ring_chain;

    assign ring_chain[0] = scan_in[9];
    assign scan_out[8] = 1'b0;
    assign scan_out[9] = ring_chain[8];

    wire unused_scan = scan_in[8];

    // READY AND VALID OUTPUTS
    // Each is gated by the synchronized reset of the logic behind it, so no
    // transfer is taken in a cycle in which that logic is in reset. The raw
    // reset ports reach only the synchronizers.
    wire [7:0] tile_cpl_ready;
    wire       alloc_req_ready;
    wire       alloc_ans_valid;
    wire       merge_rel0_valid;
    wire       merge_rel1_valid;
    wire       master_ring_in_ready;
    wire       master_ring_out_valid;

    assign cpl0_ready = tile_cpl_ready[0] & tile_core_rst_n[0];
    assign cpl1_ready = tile_cpl_ready[1] & tile_core_rst_n[1];
    assign cpl2_ready = tile_cpl_ready[2] & tile_core_rst_n[2];
    assign cpl3_ready = tile_cpl_ready[3] & tile_core_rst_n[3];
    assign cpl4_ready = tile_cpl_ready[4] & tile_core_rst_n[4];
    assign cpl5_ready = tile_cpl_ready[5] & tile_core_rst_n[5];
    assign cpl6_ready = tile_cpl_ready[6] & tile_core_rst_n[6];
    assign cpl7_ready = tile_cpl_ready[7] & tile_core_rst_n[7];
    assign disp_req_ready = alloc_req_ready & core_rst_n_top;
    assign disp_ans_valid = alloc_ans_valid & core_rst_n_top;
    assign rel0_valid = merge_rel0_valid & core_rst_n_top;
    assign rel1_valid = merge_rel1_valid & core_rst_n_top;
    assign ring_in_ready = master_ring_in_ready & ring_rst_n_top;
    assign ring_out_valid = master_ring_out_valid & ring_rst_n_top;

    // RELEASE LINKS FROM THE TILES
    wire [15:0]  tile_rel_valid;
    wire [351:0] tile_rel_data;
    wire [7:0]   tile_rel_ready;
    wire [15:0]  link_valid;
    wire [351:0] link_data;
    wire [7:0]   link_ready;

    // TILE 0
    ord_tile u_tile0 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[0]),
        .rst_ring_n    (tile_ring_rst_n[0]),
        .tile_id       (3'd0),
        .cpl_valid     (cpl0_valid),
        .cpl_data      (cpl0_data),
        .cpl_ready     (tile_cpl_ready[0]),
        .tok_in_valid  (tok_valid[0]),
        .tok_in_beat   (tok_beat[0 +: 2]),
        .tok_in_head   (tok_head[0 +: 96]),
        .tok_in_parity (tok_parity[0 +: 8]),
        .tok_out_valid (tok_valid[1]),
        .tok_out_beat  (tok_beat[2 +: 2]),
        .tok_out_head  (tok_head[96 +: 96]),
        .tok_out_parity(tok_parity[8 +: 8]),
        .rel_valid     (tile_rel_valid[0 +: 2]),
        .rel_data      (tile_rel_data[0 +: 44]),
        .rel_ready     (tile_rel_ready[0]),
        .ring_in_valid (ring_valid[0]),
        .ring_in_start (ring_start[0]),
        .ring_in_data  (ring_data[0 +: 16]),
        .ring_in_ready (ring_ready[0]),
        .ring_out_valid(ring_valid[1]),
        .ring_out_start(ring_start[1]),
        .ring_out_data (ring_data[16 +: 16]),
        .ring_out_ready(ring_ready[1]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[0], scan_in[0]}),
        .scan_out      ({ring_chain[1], scan_out[0]})
    );

    // TILE 1
    ord_tile u_tile1 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[1]),
        .rst_ring_n    (tile_ring_rst_n[1]),
        .tile_id       (3'd1),
        .cpl_valid     (cpl1_valid),
        .cpl_data      (cpl1_data),
        .cpl_ready     (tile_cpl_ready[1]),
        .tok_in_valid  (tok_valid[1]),
        .tok_in_beat   (tok_beat[2 +: 2]),
        .tok_in_head   (tok_head[96 +: 96]),
        .tok_in_parity (tok_parity[8 +: 8]),
        .tok_out_valid (tok_valid[2]),
        .tok_out_beat  (tok_beat[4 +: 2]),
        .tok_out_head  (tok_head[192 +: 96]),
        .tok_out_parity(tok_parity[16 +: 8]),
        .rel_valid     (tile_rel_valid[2 +: 2]),
        .rel_data      (tile_rel_data[44 +: 44]),
        .rel_ready     (tile_rel_ready[1]),
        .ring_in_valid (ring_valid[1]),
        .ring_in_start (ring_start[1]),
        .ring_in_data  (ring_data[16 +: 16]),
        .ring_in_ready (ring_ready[1]),
        .ring_out_valid(ring_valid[2]),
        .ring_out_start(ring_start[2]),
        .ring_out_data (ring_data[32 +: 16]),
        .ring_out_ready(ring_ready[2]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[1], scan_in[1]}),
        .scan_out      ({ring_chain[2], scan_out[1]})
    );

    // TILE 2
    ord_tile u_tile2 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[2]),
        .rst_ring_n    (tile_ring_rst_n[2]),
        .tile_id       (3'd2),
        .cpl_valid     (cpl2_valid),
        .cpl_data      (cpl2_data),
        .cpl_ready     (tile_cpl_ready[2]),
        .tok_in_valid  (tok_valid[2]),
        .tok_in_beat   (tok_beat[4 +: 2]),
        .tok_in_head   (tok_head[192 +: 96]),
        .tok_in_parity (tok_parity[16 +: 8]),
        .tok_out_valid (tok_valid[3]),
        .tok_out_beat  (tok_beat[6 +: 2]),
        .tok_out_head  (tok_head[288 +: 96]),
        .tok_out_parity(tok_parity[24 +: 8]),
        .rel_valid     (tile_rel_valid[4 +: 2]),
        .rel_data      (tile_rel_data[88 +: 44]),
        .rel_ready     (tile_rel_ready[2]),
        .ring_in_valid (ring_valid[2]),
        .ring_in_start (ring_start[2]),
        .ring_in_data  (ring_data[32 +: 16]),
        .ring_in_ready (ring_ready[2]),
        .ring_out_valid(ring_valid[3]),
        .ring_out_start(ring_start[3]),
        .ring_out_data (ring_data[48 +: 16]),
        .ring_out_ready(ring_ready[3]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[2], scan_in[2]}),
        .scan_out      ({ring_chain[3], scan_out[2]})
    );

    // TILE 3
    ord_tile u_tile3 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[3]),
        .rst_ring_n    (tile_ring_rst_n[3]),
        .tile_id       (3'd3),
        .cpl_valid     (cpl3_valid),
        .cpl_data      (cpl3_data),
        .cpl_ready     (tile_cpl_ready[3]),
        .tok_in_valid  (tok_valid[3]),
        .tok_in_beat   (tok_beat[6 +: 2]),
        .tok_in_head   (tok_head[288 +: 96]),
        .tok_in_parity (tok_parity[24 +: 8]),
        .tok_out_valid (tok_valid[4]),
        .tok_out_beat  (tok_beat[8 +: 2]),
        .tok_out_head  (tok_head[384 +: 96]),
        .tok_out_parity(tok_parity[32 +: 8]),
        .rel_valid     (tile_rel_valid[6 +: 2]),
        .rel_data      (tile_rel_data[132 +: 44]),
        .rel_ready     (tile_rel_ready[3]),
        .ring_in_valid (ring_valid[3]),
        .ring_in_start (ring_start[3]),
        .ring_in_data  (ring_data[48 +: 16]),
        .ring_in_ready (ring_ready[3]),
        .ring_out_valid(ring_valid[4]),
        .ring_out_start(ring_start[4]),
        .ring_out_data (ring_data[64 +: 16]),
        .ring_out_ready(ring_ready[4]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[3], scan_in[3]}),
        .scan_out      ({ring_chain[4], scan_out[3]})
    );

    // TILE 4
    ord_tile u_tile4 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[4]),
        .rst_ring_n    (tile_ring_rst_n[4]),
        .tile_id       (3'd4),
        .cpl_valid     (cpl4_valid),
        .cpl_data      (cpl4_data),
        .cpl_ready     (tile_cpl_ready[4]),
        .tok_in_valid  (tok_valid[4]),
        .tok_in_beat   (tok_beat[8 +: 2]),
        .tok_in_head   (tok_head[384 +: 96]),
        .tok_in_parity (tok_parity[32 +: 8]),
        .tok_out_valid (tok_valid[5]),
        .tok_out_beat  (tok_beat[10 +: 2]),
        .tok_out_head  (tok_head[480 +: 96]),
        .tok_out_parity(tok_parity[40 +: 8]),
        .rel_valid     (tile_rel_valid[8 +: 2]),
        .rel_data      (tile_rel_data[176 +: 44]),
        .rel_ready     (tile_rel_ready[4]),
        .ring_in_valid (ring_valid[4]),
        .ring_in_start (ring_start[4]),
        .ring_in_data  (ring_data[64 +: 16]),
        .ring_in_ready (ring_ready[4]),
        .ring_out_valid(ring_valid[5]),
        .ring_out_start(ring_start[5]),
        .ring_out_data (ring_data[80 +: 16]),
        .ring_out_ready(ring_ready[5]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[4], scan_in[4]}),
        .scan_out      ({ring_chain[5], scan_out[4]})
    );

    // TILE 5
    ord_tile u_tile5 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[5]),
        .rst_ring_n    (tile_ring_rst_n[5]),
        .tile_id       (3'd5),
        .cpl_valid     (cpl5_valid),
        .cpl_data      (cpl5_data),
        .cpl_ready     (tile_cpl_ready[5]),
        .tok_in_valid  (tok_valid[5]),
        .tok_in_beat   (tok_beat[10 +: 2]),
        .tok_in_head   (tok_head[480 +: 96]),
        .tok_in_parity (tok_parity[40 +: 8]),
        .tok_out_valid (tok_valid[6]),
        .tok_out_beat  (tok_beat[12 +: 2]),
        .tok_out_head  (tok_head[576 +: 96]),
        .tok_out_parity(tok_parity[48 +: 8]),
        .rel_valid     (tile_rel_valid[10 +: 2]),
        .rel_data      (tile_rel_data[220 +: 44]),
        .rel_ready     (tile_rel_ready[5]),
        .ring_in_valid (ring_valid[5]),
        .ring_in_start (ring_start[5]),
        .ring_in_data  (ring_data[80 +: 16]),
        .ring_in_ready (ring_ready[5]),
        .ring_out_valid(ring_valid[6]),
        .ring_out_start(ring_start[6]),
        .ring_out_data (ring_data[96 +: 16]),
        .ring_out_ready(ring_ready[6]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[5], scan_in[5]}),
        .scan_out      ({ring_chain[6], scan_out[5]})
    );

    // TILE 6
    ord_tile u_tile6 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[6]),
        .rst_ring_n    (tile_ring_rst_n[6]),
        .tile_id       (3'd6),
        .cpl_valid     (cpl6_valid),
        .cpl_data      (cpl6_data),
        .cpl_ready     (tile_cpl_ready[6]),
        .tok_in_valid  (tok_valid[6]),
        .tok_in_beat   (tok_beat[12 +: 2]),
        .tok_in_head   (tok_head[576 +: 96]),
        .tok_in_parity (tok_parity[48 +: 8]),
        .tok_out_valid (tok_valid[7]),
        .tok_out_beat  (tok_beat[14 +: 2]),
        .tok_out_head  (tok_head[672 +: 96]),
        .tok_out_parity(tok_parity[56 +: 8]),
        .rel_valid     (tile_rel_valid[12 +: 2]),
        .rel_data      (tile_rel_data[264 +: 44]),
        .rel_ready     (tile_rel_ready[6]),
        .ring_in_valid (ring_valid[6]),
        .ring_in_start (ring_start[6]),
        .ring_in_data  (ring_data[96 +: 16]),
        .ring_in_ready (ring_ready[6]),
        .ring_out_valid(ring_valid[7]),
        .ring_out_start(ring_start[7]),
        .ring_out_data (ring_data[112 +: 16]),
        .ring_out_ready(ring_ready[7]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[6], scan_in[6]}),
        .scan_out      ({ring_chain[7], scan_out[6]})
    );

    // TILE 7
    ord_tile u_tile7 (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (tile_core_rst_n[7]),
        .rst_ring_n    (tile_ring_rst_n[7]),
        .tile_id       (3'd7),
        .cpl_valid     (cpl7_valid),
        .cpl_data      (cpl7_data),
        .cpl_ready     (tile_cpl_ready[7]),
        .tok_in_valid  (tok_valid[7]),
        .tok_in_beat   (tok_beat[14 +: 2]),
        .tok_in_head   (tok_head[672 +: 96]),
        .tok_in_parity (tok_parity[56 +: 8]),
        .tok_out_valid (tok_valid[8]),
        .tok_out_beat  (tok_beat[16 +: 2]),
        .tok_out_head  (tok_head[768 +: 96]),
        .tok_out_parity(tok_parity[64 +: 8]),
        .rel_valid     (tile_rel_valid[14 +: 2]),
        .rel_data      (tile_rel_data[308 +: 44]),
        .rel_ready     (tile_rel_ready[7]),
        .ring_in_valid (ring_valid[7]),
        .ring_in_start (ring_start[7]),
        .ring_in_data  (ring_data[112 +: 16]),
        .ring_in_ready (ring_ready[7]),
        .ring_out_valid(ring_valid[8]),
        .ring_out_start(ring_start[8]),
        .ring_out_data (ring_data[128 +: 16]),
        .ring_out_ready(ring_ready[8]),
        .scan_en       (scan_en),
        .scan_in       ({ring_chain[7], scan_in[7]}),
        .scan_out      ({ring_chain[8], scan_out[7]})
    );

    // RELAY STAGES
    // Stages per link, by the column of the tile (0 west, 3 east, merge at
    // the east end of the spine):
    //   tiles 0 and 7, column 0: 2
    //   tiles 1 and 6, column 1: 2
    //   tiles 2 and 5, column 2: 1
    //   tiles 3 and 4, column 3: 1
    // No stage then spans more than about two columns (160 um) of spine
    // wire, and every tile sees rel_ready straight from a flop.
    genvar gu;
    genvar gs;
    generate
        for (gu = 0; gu < 8; gu = gu + 1) begin : g_link
            localparam COLUMN = (gu < 4) ? gu : 7 - gu;
            localparam STAGES = (COLUMN < 2) ? 2 : 1;

            wire [2*(STAGES+1)-1:0]  chain_valid;
            wire [44*(STAGES+1)-1:0] chain_data;
            wire [STAGES:0]          chain_ready;

            assign chain_valid[1:0] = tile_rel_valid[2*gu +: 2];
            assign chain_data[43:0] = tile_rel_data[44*gu +: 44];
            assign tile_rel_ready[gu] = chain_ready[0];

            for (gs = 0; gs < STAGES; gs = gs + 1) begin : g_stage
                ord_relay u_relay (
                    .clk_core (clk_core),
                    .rst_n    (core_rst_n_top),
                    .scan_en  (scan_en),
                    .in_valid (chain_valid[2*gs +: 2]),
                    .in_data  (chain_data[44*gs +: 44]),
                    .in_ready (chain_ready[gs]),
                    .out_valid(chain_valid[2*(gs+1) +: 2]),
                    .out_data (chain_data[44*(gs+1) +: 44]),
                    .out_ready(chain_ready[gs+1])
                );
            end

            assign link_valid[2*gu +: 2] = chain_valid[2*STAGES +: 2];
            assign link_data[44*gu +: 44] = chain_data[44*STAGES +: 44];
            assign chain_ready[STAGES] = link_ready[gu];
        end
    endgenerate

    // ORIGIN
    wire [7:0] lap_cycles;
    wire [3:0] origin_parity_errors;
    wire [4:0] inject_domain;
    wire       inject_armed;
    wire       inject_done;

    ord_origin u_origin (
        .clk_core            (clk_core),
        .rst_n               (origin_rst_n),
        .scan_en             (scan_en),
        .tok_in_valid        (tok_valid[8]),
        .tok_in_beat         (tok_beat[16 +: 2]),
        .tok_in_head         (tok_head[768 +: 96]),
        .tok_in_parity       (tok_parity[64 +: 8]),
        .tok_out_valid       (tok_valid[0]),
        .tok_out_beat        (tok_beat[0 +: 2]),
        .tok_out_head        (tok_head[0 +: 96]),
        .tok_out_parity      (tok_parity[0 +: 8]),
        .inject_domain       (inject_domain),
        .inject_armed        (inject_armed),
        .inject_done         (inject_done),
        .origin_parity_errors(origin_parity_errors),
        .lap_cycles          (lap_cycles)
    );

    // MERGE
    wire [383:0] next_expected;
    wire         rel0_issued;
    wire         rel1_issued;

    ord_merge u_merge (
        .clk_core     (clk_core),
        .rst_n        (core_rst_n_top),
        .scan_en      (scan_en),
        .link_valid   (link_valid),
        .link_data    (link_data),
        .link_ready   (link_ready),
        .rel0_valid   (merge_rel0_valid),
        .rel0_data    (rel0_data),
        .rel0_ready   (rel0_ready),
        .rel1_valid   (merge_rel1_valid),
        .rel1_data    (rel1_data),
        .rel1_ready   (rel1_ready),
        .next_expected(next_expected),
        .rel0_issued  (rel0_issued),
        .rel1_issued  (rel1_issued)
    );

    // ALLOCATOR
    wire alloc_grant;
    wire alloc_refusal;

    ord_alloc #(
        .WINDOW_SLOTS(WINDOW_SLOTS)
    ) u_alloc (
        .clk_core      (clk_core),
        .rst_n         (core_rst_n_top),
        .scan_en       (scan_en),
        .disp_req_valid(disp_req_valid),
        .disp_req_data (disp_req_data),
        .disp_req_ready(alloc_req_ready),
        .disp_ans_valid(alloc_ans_valid),
        .disp_ans_data (disp_ans_data),
        .next_expected (next_expected),
        .alloc_grant   (alloc_grant),
        .alloc_refusal (alloc_refusal)
    );

    // RING MASTER AND TOP REGISTERS
    wire        reg_req;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;
    wire        reg_ack;
    wire [15:0] reg_rdata;
    wire        reg_err;

    ord_ring_master u_ring_master (
        .clk_ring       (clk_ring),
        .rst_ring_n     (ring_rst_n_top),
        .rst_core_n     (core_rst_n_top),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (master_ring_in_ready),
        .ring_in_start  (ring_in_start),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (master_ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_start (ring_out_start),
        .ring_out_data  (ring_out_data),
        .tiles_out_valid(ring_valid[0]),
        .tiles_out_ready(ring_ready[0]),
        .tiles_out_start(ring_start[0]),
        .tiles_out_data (ring_data[0 +: 16]),
        .tiles_in_valid (ring_valid[8]),
        .tiles_in_ready (ring_ready[8]),
        .tiles_in_start (ring_start[8]),
        .tiles_in_data  (ring_data[128 +: 16]),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_err        (reg_err)
    );

    ord_top_regs u_top_regs (
        .clk_core            (clk_core),
        .rst_core_n          (core_rst_n_top),
        .rst_ring_n          (ring_rst_n_top),
        .scan_en             (scan_en),
        .reg_req             (reg_req),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .reg_err             (reg_err),
        .lap_cycles          (lap_cycles),
        .origin_parity_errors(origin_parity_errors),
        .inject_domain       (inject_domain),
        .inject_armed        (inject_armed),
        .inject_done         (inject_done),
        .alloc_grant         (alloc_grant),
        .alloc_refusal       (alloc_refusal),
        .rel0_issued         (rel0_issued),
        .rel1_issued         (rel1_issued)
    );

endmodule
