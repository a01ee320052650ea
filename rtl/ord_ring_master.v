// Block port on the chip register ring: node 8, then round the tiles and out.
module ord_ring_master (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    output wire        ring_in_ready,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    input  wire        ring_out_ready,
    output wire        ring_out_start,
    output wire [15:0] ring_out_data,
    output wire        tiles_out_valid,
    input  wire        tiles_out_ready,
    output wire        tiles_out_start,
    output wire [15:0] tiles_out_data,
    input  wire        tiles_in_valid,
    output wire        tiles_in_ready,
    input  wire        tiles_in_start,
    input  wire [15:0] tiles_in_data,
    output wire        reg_req,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [15:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [15:0] reg_rdata,
    input  wire        reg_err
);

    // NODE 8
    // Frames from the chip ring meet node 8 first and then go round the tiles,
    // so the ring keeps a single order from ring_in to ring_out.
    ord_ring_node u_node (
        .clk_ring      (clk_ring),
        .rst_ring_n    (rst_ring_n),
        .rst_core_n    (rst_core_n),
        .scan_en       (scan_en),
        .node_id       (4'd8),
        .id_value      (16'h4F52),
        .ring_in_valid (ring_in_valid),
        .ring_in_ready (ring_in_ready),
        .ring_in_start (ring_in_start),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(tiles_out_valid),
        .ring_out_ready(tiles_out_ready),
        .ring_out_start(tiles_out_start),
        .ring_out_data (tiles_out_data),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_err       (reg_err)
    );

    // RETURN STATES
    localparam [2:0] IN_RESET    = 3'd0;
    localparam [2:0] WAIT_HEADER = 3'd1;
    localparam [2:0] WAIT_DATA   = 3'd2;
    localparam [2:0] SEND_HEADER = 3'd3;
    localparam [2:0] SEND_DATA   = 3'd4;

    reg  [2:0]  state;
    reg  [15:0] header;
    reg  [15:0] data;
    wire        clk_return;
    wire        clk_frame;

    // RETURN ROOT GATE
    // Opens for a word from tile 7, any state but the header wait, and the ring reset.
    wire return_enable = tiles_in_valid | (state != WAIT_HEADER) | ~rst_ring_n;

    ord_clock_gate u_gate_root (
        .clk        (clk_ring),
        .enable     (return_enable),
        .test_enable(scan_en),
        .clk_gated  (clk_return)
    );

    // RETURN FRAME BUFFER
    // A whole frame is held before it leaves, so ring_out never shows a header
    // without its data word.
    wire in_fire = tiles_in_valid & tiles_in_ready;
    wire take_header = in_fire & tiles_in_start;
    wire take_data = in_fire & ~tiles_in_start & (state == WAIT_DATA);

    ord_clock_gate u_gate_frame (
        .clk        (clk_return),
        .enable     (take_header | take_data | ~rst_ring_n),
        .test_enable(scan_en),
        .clk_gated  (clk_frame)
    );

    always @(posedge clk_frame) begin
        if (!rst_ring_n) begin
            header <= 16'd0;
            data <= 16'd0;
        end else if (take_header) begin
            header <= tiles_in_data;
        end else if (take_data) begin
            data <= tiles_in_data;
        end
    end

    always @(posedge clk_return) begin
        if (!rst_ring_n) begin
            state <= IN_RESET;
        end else begin
            case (state)
                IN_RESET: begin
                    state <= WAIT_HEADER;
                end
                WAIT_HEADER: begin
                    if (take_header)
                        state <= WAIT_DATA;
                end
                WAIT_DATA: begin
                    if (take_data)
                        state <= SEND_HEADER;
                end
                SEND_HEADER: begin
                    if (ring_out_ready)
                        state <= SEND_DATA;
                end
                SEND_DATA: begin
                    if (ring_out_ready)
                        state <= WAIT_HEADER;
                end
                default: begin
                    state <= IN_RESET;
                end
            endcase
        end
    end

    // OUTPUTS
    assign tiles_in_ready = (state == WAIT_HEADER) | (state == WAIT_DATA);
    assign ring_out_valid = (state == SEND_HEADER) | (state == SEND_DATA);
    assign ring_out_start = (state == SEND_HEADER);
    assign ring_out_data = ring_out_start ? header : data;

    // CHECK ARMING
    // The checks wait until the reset has been low for 16 cycles. A random
    // start state means nothing before that, and the reset pipes that feed
    // this block start random too, so a single low cycle proves nothing.
    reg [4:0] checks_reset_cycles = 5'd0;
    reg       checks_armed = 1'b0;

    always @(posedge clk_ring) begin
        if (rst_ring_n)
            checks_reset_cycles <= 5'd0;
        else if (checks_reset_cycles != 5'd16)
            checks_reset_cycles <= checks_reset_cycles + 5'd1;
        if (checks_reset_cycles == 5'd16)
            checks_armed <= 1'b1;
    end

    // OUTPUT CHECKS
    always @(posedge clk_ring) begin
        if (checks_armed && rst_ring_n && $past(rst_ring_n) && $past(ring_out_valid) && !$past(ring_out_ready))
            assert (ring_out_valid && {ring_out_start, ring_out_data} == $past({ring_out_start, ring_out_data}));
    end

endmodule
