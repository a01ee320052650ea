// Completion input: port stage, range check against the kept heads, slot set and judgement.
module ord_cpl_in #(
    parameter WINDOW_SLOTS = 64,
    parameter SLOT_BITS    = 6
) (
    input  wire                 clk_port,        // free clock, for the port stage
    input  wire                 clk,             // completion region clock
    input  wire                 clk_token,       // token region clock, for the kept heads
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 cpl_valid,
    input  wire [4:0]           cpl_domain,
    input  wire [11:0]          cpl_sequence,
    output wire                 cpl_ready,
    output wire                 captured,        // a completion waits in the port stage
    input  wire                 hop_write,       // the lanes of the beat in S1 write on the next edge
    input  wire                 hop_leave,       // the cycle after hop_write
    input  wire [1:0]           beat,
    input  wire [95:0]          token_head,      // S1 heads of the beat
    input  wire [31:0]          keep_run,        // each lane's advance, steady in both cycles above
    input  wire [95:0]          keep_head,       // each lane's new head at hop_write
    input  wire [7:0]           keep_moves,      // each lane's run is nonzero, at hop_write
    output wire                 set_valid,
    output wire [1:0]           set_bank,
    output wire [2:0]           set_window,
    output wire [7:0]           set_slot_low,    // one-hot slot[2:0]
    output wire [WINDOW_SLOTS/8-1:0] set_slot_high, // one-hot slot / 8
    input  wire [3:0]           set_hit,         // from each bank, in the set cycle
    output wire                 accepted,
    output wire                 range_drop,
    output wire                 dup_drop,
    output wire                 judged,          // one of the three above is high
    output wire                 busy             // the completion region needs its clock
);

    localparam [11:0] RANGE_LIMIT = WINDOW_SLOTS + 64;

    // READY
    reg ready_q;

    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= 1'b1;
    end

    assign cpl_ready = ready_q;

    // PORT STAGE
    // The completion is taken at leaf latency, behind no gate that its own valid must open, so
    // no port input ends at a root or region enable early in the tree. Those gates open a cycle
    // later from port_valid.
    reg         port_valid;
    reg  [4:0]  port_domain;
    reg  [11:0] port_sequence;
    wire        port_clk;
    wire        take = cpl_valid & ready_q;

    always @(posedge clk_port) begin
        if (!rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= take;
    end

    ord_clock_gate u_gate_port (
        .clk        (clk_port),
        .enable     (take | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (port_clk)
    );

    always @(posedge port_clk) begin
        if (!rst_n) begin
            port_domain   <= 5'd0;
            port_sequence <= 12'd0;
        end else begin
            port_domain   <= cpl_domain;
            port_sequence <= cpl_sequence;
        end
    end

    assign captured = port_valid;

    // C1 STAGE
    reg         c1_valid;
    reg  [4:0]  c1_domain;
    reg  [11:0] c1_sequence;
    wire        c1_clk;

    always @(posedge clk) begin
        if (!rst_n)
            c1_valid <= 1'b0;
        else
            c1_valid <= port_valid;
    end

    ord_clock_gate u_gate_c1 (
        .clk        (clk),
        .enable     (port_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (c1_clk)
    );

    always @(posedge c1_clk) begin
        if (!rst_n) begin
            c1_domain   <= 5'd0;
            c1_sequence <= 12'd0;
        end else begin
            c1_domain   <= port_domain;
            c1_sequence <= port_sequence;
        end
    end

    // KEPT HEADS
    // Beat k loads the kept heads of domains 8k..8k+7 on the edge its lanes write. A head is
    // loaded only when it changes, either by the lane's run or because other tiles moved the
    // token head since this tile's last pass. An idle token then clocks none of them.
    wire [383:0] kept;
    wire         clk_kept;

    ord_clock_gate u_gate_kept (
        .clk        (clk_token),
        .enable     (hop_write | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_kept)
    );

    genvar g;
    genvar j;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_kept
            for (j = 0; j < 8; j = j + 1) begin : g_lane
                reg  [11:0] kept_q;
                wire        kept_clk;
                wire        moved = keep_moves[j] | (token_head[12*j +: 12] != kept_q);
                wire        load = hop_write & (beat == g) & moved;

                ord_clock_gate u_gate (
                    .clk        (clk_kept),
                    .enable     (load | ~rst_n),
                    .test_enable(scan_en),
                    .clk_gated  (kept_clk)
                );

                always @(posedge kept_clk) begin
                    if (!rst_n)
                        kept_q <= 12'd0;
                    else
                        kept_q <= keep_head[12*j +: 12];
                end

                assign kept[(8*g + j)*12 +: 12] = kept_q;
            end
        end
    endgenerate

    // C2 HEAD READ
    // The domain's kept head and its head in S1 are read a cycle ahead of the range check.
    reg         c2_valid;
    reg  [4:0]  c2_domain;
    reg  [11:0] c2_sequence;
    reg  [11:0] c2_kept_head;
    reg  [11:0] c2_token_head;
    wire        c2_clk;

    always @(posedge clk) begin
        if (!rst_n)
            c2_valid <= 1'b0;
        else
            c2_valid <= c1_valid;
    end

    ord_clock_gate u_gate_c2 (
        .clk        (clk),
        .enable     (c1_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (c2_clk)
    );

    always @(posedge c2_clk) begin
        if (!rst_n) begin
            c2_domain     <= 5'd0;
            c2_sequence   <= 12'd0;
            c2_kept_head  <= 12'd0;
            c2_token_head <= 12'd0;
        end else begin
            c2_domain     <= c1_domain;
            c2_sequence   <= c1_sequence;
            c2_kept_head  <= kept[c1_domain*12 +: 12];
            c2_token_head <= token_head[c1_domain[2:0]*12 +: 12];
        end
    end

    // C2 RANGE CHECK
    // The check is made against the kept head that will stand in the set cycle. If the
    // domain's lanes write on the edge just passed or on the coming one, the head read a
    // cycle ago is stale and the new one is the token head plus the lane's run, which both
    // hold through these two cycles. The run arrives late, so it only enters the final
    // compares: (s - h - run) < limit holds exactly when s - h >= run and either
    // s - h < limit or s - h - limit < run.
    wire [11:0] kept_offset = c2_sequence - c2_kept_head;
    wire        kept_in_range = kept_offset < RANGE_LIMIT;

    wire [11:0] forward_run = {8'd0, keep_run[c2_domain[2:0]*4 +: 4]};
    wire [11:0] token_offset = c2_sequence - c2_token_head;
    wire [11:0] token_excess = c2_sequence - c2_token_head - RANGE_LIMIT;
    wire        forward_in_range = (token_offset >= forward_run) & ((token_offset < RANGE_LIMIT) | (token_excess < forward_run));

    wire forward = (hop_write | hop_leave) & (beat == c2_domain[4:3]);
    wire in_range = forward ? forward_in_range : kept_in_range;

    // The slot goes to C3 split into two one-hot halves, so the banks' set decode is one gate.
    wire [SLOT_BITS-1:0]      slot = c2_sequence[SLOT_BITS-1:0];
    wire [7:0]                slot_low = 8'd1 << slot[2:0];
    wire [WINDOW_SLOTS/8-1:0] slot_high = {{(WINDOW_SLOTS/8-1){1'b0}}, 1'b1} << slot[SLOT_BITS-1:3];

    reg                       c3_valid;
    reg                       c3_in_range;
    reg  [4:0]                c3_domain;
    reg  [7:0]                c3_slot_low;
    reg  [WINDOW_SLOTS/8-1:0] c3_slot_high;
    wire                      c3_clk;

    always @(posedge clk) begin
        if (!rst_n)
            c3_valid <= 1'b0;
        else
            c3_valid <= c2_valid;
    end

    ord_clock_gate u_gate_c3 (
        .clk        (clk),
        .enable     (c2_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (c3_clk)
    );

    always @(posedge c3_clk) begin
        if (!rst_n) begin
            c3_in_range  <= 1'b0;
            c3_domain    <= 5'd0;
            c3_slot_low  <= 8'd0;
            c3_slot_high <= {(WINDOW_SLOTS/8){1'b0}};
        end else begin
            c3_in_range  <= in_range;
            c3_domain    <= c2_domain;
            c3_slot_low  <= slot_low;
            c3_slot_high <= slot_high;
        end
    end

    // C3 SET AND JUDGE
    // The slot is set in the C3 cycle. The banks' hits are registered with it and the
    // outcome is counted a cycle later, to keep the bank read off the counters' paths.
    assign set_valid = c3_valid & c3_in_range;
    assign set_bank = c3_domain[4:3];
    assign set_window = c3_domain[2:0];
    assign set_slot_low = c3_slot_low;
    assign set_slot_high = c3_slot_high;

    reg       judged_q;
    reg       outside_q;
    reg [3:0] hit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            judged_q  <= 1'b0;
            outside_q <= 1'b0;
            hit_q     <= 4'd0;
        end else begin
            judged_q  <= set_valid;
            outside_q <= c3_valid & ~c3_in_range;
            hit_q     <= set_hit;
        end
    end

    assign accepted = judged_q & ~(|hit_q);
    assign range_drop = outside_q;
    assign dup_drop = judged_q & (|hit_q);
    assign judged = judged_q | outside_q;

    assign busy = ~ready_q | c1_valid | c2_valid | c3_valid | judged_q | outside_q;

endmodule
