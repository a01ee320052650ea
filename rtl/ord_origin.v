// Token origin: starts the four beats, checks and regenerates head parity and measures the lap.
module ord_origin (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        tok_in_valid,         // from tile 7
    input  wire [1:0]  tok_in_beat,
    input  wire [95:0] tok_in_head,
    input  wire [7:0]  tok_in_parity,
    output reg         tok_out_valid,        // to tile 0
    output reg  [1:0]  tok_out_beat,
    output reg  [95:0] tok_out_head,
    output reg  [7:0]  tok_out_parity,
    input  wire [4:0]  inject_domain,
    input  wire        inject_armed,
    output reg         inject_done,
    output reg  [3:0]  origin_parity_errors,
    output reg  [7:0]  lap_cycles
);

    localparam [3:0] BEAT_GAP_LAST = 4'd10;  // beats leave 11 cycles apart

    integer lane;

    wire clk_control;

    // RETURN REGISTER
    // The returning beat is held here until the next one arrives, 11 cycles
    // later, so the two delay stages behind it carry the valid bit alone.
    // RETURN STAGE
    // The returning heads are kept in four banks, one a beat, and a beat loads only its own.
    // A beat's heads are the same from lap to lap while nothing is released, so at idle no
    // return flop changes and the parity check and regeneration behind each bank hold still.
    reg  [1:0]   return_beat;
    reg  [2:0]   return_stage;
    wire [383:0] return_heads;
    wire [31:0]  return_parities;
    wire [31:0]  bank_head_parity;
    wire         clk_return;

    ord_clock_gate u_gate_return (
        .clk        (clk_control),
        .enable     (tok_in_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_return)
    );

    always @(posedge clk_return) begin
        if (!rst_n)
            return_beat <= 2'd0;
        else
            return_beat <= tok_in_beat;
    end

    genvar k;
    genvar j;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_return
            reg  [95:0] head_q;
            reg  [7:0]  parity_q;
            wire        clk_bank;

            ord_clock_gate u_gate (
                .clk        (clk_control),
                .enable     ((tok_in_valid & (tok_in_beat == k)) | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (clk_bank)
            );

            always @(posedge clk_bank) begin
                if (!rst_n) begin
                    head_q <= 96'd0;
                    parity_q <= 8'd0;
                end else begin
                    head_q <= tok_in_head;
                    parity_q <= tok_in_parity;
                end
            end

            assign return_heads[96*k +: 96] = head_q;
            assign return_parities[8*k +: 8] = parity_q;

            for (j = 0; j < 8; j = j + 1) begin : g_parity
                assign bank_head_parity[8*k + j] = ^head_q[12*j +: 12];
            end
        end
    endgenerate

    wire [95:0] return_head = return_heads[96*return_beat +: 96];
    wire [7:0]  return_parity = return_parities[8*return_beat +: 8];

    // PARITY CHECK AND REGENERATION
    wire [7:0] head_parity = bank_head_parity[8*return_beat +: 8];
    reg  [3:0] error_count;

    always @(*) begin
        error_count = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            error_count = error_count + {3'd0, head_parity[lane] ^ return_parity[lane]};
    end

    // START OF THE BEATS AFTER RESET
    reg  [3:0] start_timer;
    reg  [1:0] start_beat;
    reg        start_done;
    wire       start_fire;
    wire       clk_start;

    assign start_fire = ~start_done & (start_timer == BEAT_GAP_LAST);

    ord_clock_gate u_gate_start (
        .clk        (clk_core),
        .enable     (~start_done | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_start)
    );

    always @(posedge clk_start) begin
        if (!rst_n) begin
            start_timer <= 4'd0;
            start_beat <= 2'd0;
            start_done <= 1'b0;
        end else if (start_fire) begin
            start_timer <= 4'd0;
            start_beat <= start_beat + 2'd1;
            start_done <= (start_beat == 2'd3);
        end else begin
            start_timer <= start_timer + 4'd1;
        end
    end

    // OUTPUT REGISTER
    wire        out_load;
    wire [1:0]  out_beat;
    wire        inject_here;
    wire [7:0]  inject_mask;
    wire        clk_out;

    assign out_load = return_stage[2] | start_fire;
    assign out_beat = start_fire ? start_beat : return_beat;
    assign inject_here = inject_armed & (inject_domain[4:3] == out_beat);
    assign inject_mask = inject_here ? (8'd1 << inject_domain[2:0]) : 8'd0;

    ord_clock_gate u_gate_out (
        .clk        (clk_control),
        .enable     (out_load | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_out)
    );

    always @(posedge clk_out) begin
        if (!rst_n) begin
            tok_out_beat <= 2'd0;
            tok_out_head <= 96'd0;
            tok_out_parity <= 8'd0;
        end else if (start_fire) begin
            tok_out_beat <= start_beat;
            tok_out_head <= 96'd0;
            tok_out_parity <= inject_mask;
        end else begin
            tok_out_beat <= return_beat;
            tok_out_head <= return_head;
            tok_out_parity <= head_parity ^ inject_mask;
        end
    end

    // BEAT CONTROL
    // The control gate opens for every beat that the origin takes or sends, so the return,
    // output and lap gates hang below it.

    ord_clock_gate u_gate_control (
        .clk        (clk_core),
        .enable     (tok_in_valid | (|return_stage) | tok_out_valid | start_fire | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_control)
    );

    always @(posedge clk_control) begin
        if (!rst_n) begin
            return_stage <= 3'd0;
            tok_out_valid <= 1'b0;
            inject_done <= 1'b0;
            origin_parity_errors <= 4'd0;
        end else begin
            return_stage <= {return_stage[1:0], tok_in_valid};
            tok_out_valid <= out_load;
            inject_done <= out_load & inject_here;
            origin_parity_errors <= return_stage[0] ? error_count : 4'd0;
        end
    end

    // LAP MEASUREMENT
    reg  [7:0] lap_count;
    reg        lap_seen;
    wire       lap_mark;
    wire       clk_lap;

    assign lap_mark = out_load & (out_beat == 2'd0);

    always @(posedge clk_core) begin
        if (!rst_n) begin
            lap_count <= 8'd0;
        end else if (lap_mark) begin
            lap_count <= 8'd1;
        end else if (lap_count != 8'hff) begin
            lap_count <= lap_count + 8'd1;
        end
    end

    ord_clock_gate u_gate_lap (
        .clk        (clk_control),
        .enable     (lap_mark | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_lap)
    );

    always @(posedge clk_lap) begin
        if (!rst_n) begin
            lap_seen <= 1'b0;
            lap_cycles <= 8'd0;
        end else begin
            lap_seen <= 1'b1;
            lap_cycles <= lap_seen ? lap_count : 8'd0;
        end
    end

    // CHECK ARMING
    // The checks wait until the reset has been low for 16 cycles. A random
    // start state means nothing before that, and the reset pipes that feed
    // this block start random too, so a single low cycle proves nothing.
    reg [4:0] checks_reset_cycles = 5'd0;
    reg       checks_armed = 1'b0;

    always @(posedge clk_core) begin
        if (rst_n)
            checks_reset_cycles <= 5'd0;
        else if (checks_reset_cycles != 5'd16)
            checks_reset_cycles <= checks_reset_cycles + 5'd1;
        if (checks_reset_cycles == 5'd16)
            checks_armed <= 1'b1;
    end

    // CHECKS
    always @(posedge clk_core) begin
        if (checks_armed && rst_n) begin
            assert (!(tok_in_valid && (|return_stage)));
            assert (!(start_fire && return_stage[2]));
        end
    end

endmodule
