// Merge of the eight tile release streams onto the two egress ports, in sequence for each domain.
module ord_merge (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  link_valid,          // tile u at [2u+1:2u]
    input  wire [351:0] link_data,           // tile u at [44u+43:44u]
    output reg  [7:0]   link_ready,
    output wire         rel0_valid,
    output wire [31:0]  rel0_data,
    input  wire         rel0_ready,
    output wire         rel1_valid,
    output wire [31:0]  rel1_data,
    input  wire         rel1_ready,
    output wire [383:0] next_expected,       // domain d at [12d+11:12d]
    output wire         rel0_issued,
    output wire         rel1_issued
);

    // Each tile has one FIFO per port (FIFO f = 8p + u for tile u and port
    // p), eight entries deep, shifting towards entry 0 on a pop. An entry
    // holds domain[4:1] [3:0], first sequence [15:4], run [19:16] and parity
    // [20]; domain[0] is the port.
    //
    // The issue loop (pick, next expected update, eligibility) is cut by
    // keeping each FIFO head's eligibility in a flop. It is prepared a cycle
    // ahead from three sources: the winner's end sequence for heads of the
    // winner's domain, the popped FIFO's second entry, and one 16:1 read of
    // the next expected sequences per FIFO. A head that was just written into
    // an empty FIFO is marked fresh and is judged in its first cycle, so it
    // can issue one cycle after it arrives.

    localparam ENTRY_BITS = 21;
    localparam DEPTH = 8;

    wire                           clk_control;
    wire [16*ENTRY_BITS-1:0]       head0_all;
    wire [16*12-1:0]               end_all;
    wire [16*4-1:0]                count_next_all;
    wire [15:0]                    pop_all;
    wire [15:0]                    eligible_next_all;
    wire [15:0]                    fresh_next_all;
    reg  [15:0]                    eligible;
    reg  [15:0]                    fresh;
    wire [1:0]                     issue_all;
    wire [7:0]                     winner_domain_all;
    wire [23:0]                    winner_end_all;
    wire [1:0]                     out_busy_all;
    wire [1:0]                     out_ready_all;
    wire [1:0]                     out_valid_all;
    wire [63:0]                    out_data_all;
    wire [1:0]                     issued;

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

    // TILE FIFO REGIONS
    // Both FIFOs of a tile sit behind one gate, which opens for a transfer on the tile's
    // link or a pop of either FIFO, so an idle tile leaves its FIFOs still.
    wire [7:0] clk_tile_fifos;

    genvar gp;
    genvar gu;
    genvar gi;
    generate
        for (gu = 0; gu < 8; gu = gu + 1) begin : g_tile_region
            ord_clock_gate u_gate_region (
                .clk        (clk_core),
                .enable     ((link_valid[2*gu] & link_ready[gu]) | pop_all[gu] | pop_all[8+gu] | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (clk_tile_fifos[gu])
            );
        end
    endgenerate

    // INPUT FIFOS
    generate
        for (gp = 0; gp < 2; gp = gp + 1) begin : g_port_fifo
            for (gu = 0; gu < 8; gu = gu + 1) begin : g_fifo
                localparam F = 8 * gp + gu;

                wire [21:0] slot0;
                wire [21:0] slot1;
                wire        transfer;
                wire        write0;
                wire        write1;
                wire [1:0]  write_count;
                wire [20:0] write_first;
                wire [20:0] write_second;
                wire        pop;
                reg  [3:0]  count;
                wire [3:0]  kept;
                wire [DEPTH*ENTRY_BITS-1:0] entries;

                assign slot0 = link_data[44*gu +: 22];
                assign slot1 = link_data[44*gu + 22 +: 22];
                assign transfer = link_valid[2*gu] & link_ready[gu];
                assign write0 = transfer & (slot0[0] == gp);
                assign write1 = transfer & link_valid[2*gu+1] & (slot1[0] == gp);
                assign write_count = {1'b0, write0} + {1'b0, write1};
                assign write_first = write0 ? {slot0[21:5], slot0[4:1]} : {slot1[21:5], slot1[4:1]};
                assign write_second = {slot1[21:5], slot1[4:1]};
                assign pop = pop_all[F];
                assign kept = count - {3'd0, pop};

                // Entries
                for (gi = 0; gi < DEPTH; gi = gi + 1) begin : g_entry
                    localparam [3:0] PLACE = gi;

                    reg  [20:0] value;
                    wire [20:0] above;
                    wire        shift;
                    wire        take_first;
                    wire        take_second;
                    wire        clk_entry;

                    if (gi < DEPTH - 1) begin : g_above
                        assign above = entries[(gi+1)*ENTRY_BITS +: ENTRY_BITS];
                    end else begin : g_top
                        assign above = 21'd0;
                    end

                    assign shift = pop & (PLACE + 4'd1 < count);
                    assign take_first = (write_count != 2'd0) & (kept == PLACE);
                    assign take_second = (write_count == 2'd2) & (kept + 4'd1 == PLACE);

                    ord_clock_gate u_gate_entry (
                        .clk        (clk_tile_fifos[gu]),
                        .enable     (shift | take_first | take_second | ~rst_n),
                        .test_enable(scan_en),
                        .clk_gated  (clk_entry)
                    );

                    always @(posedge clk_entry) begin
                        if (!rst_n) begin
                            value <= 21'd0;
                        end else if (shift) begin
                            value <= above;
                        end else if (take_first) begin
                            value <= write_first;
                        end else begin
                            value <= write_second;
                        end
                    end

                    assign entries[gi*ENTRY_BITS +: ENTRY_BITS] = value;
                end

                assign head0_all[F*ENTRY_BITS +: ENTRY_BITS] = entries[0 +: ENTRY_BITS];
                assign count_next_all[4*F +: 4] = kept + {2'd0, write_count};

                // Eligibility for the next cycle
                wire [19:0] head0;
                wire [15:0] head1;
                wire [3:0]  judged_domain;
                wire [11:0] judged_sequence;
                reg  [11:0] judged_expected;
                wire        judged_match;
                wire [11:0] head0_end;
                wire        winner_same_domain;
                wire        winner_end_match;
                reg         eligible_next;
                reg         fresh_next;

                assign head0 = entries[0 +: 20];
                assign head1 = entries[ENTRY_BITS +: 16];
                assign head0_end = head0[15:4] + {8'd0, head0[19:16]};
                assign end_all[12*F +: 12] = head0_end;

                // Only a fresh head or the entry behind an issuing head needs the read.
                assign judged_domain = fresh[F] ? head0[3:0] : head1[3:0];
                assign judged_sequence = fresh[F] ? head0[15:4] : head1[15:4];

                integer k;

                always @(*) begin
                    judged_expected = 12'd0;
                    for (k = 0; k < 16; k = k + 1) begin
                        judged_expected = judged_expected | (next_expected[12*(2*k+gp) +: 12] & {12{judged_domain == k[3:0]}});
                    end
                end

                assign judged_match = (judged_sequence == judged_expected);
                assign winner_same_domain = issue_all[gp] & (head0[3:0] == winner_domain_all[4*gp +: 4]);
                assign winner_end_match = (head0[15:4] == winner_end_all[12*gp +: 12]);

                always @(*) begin
                    if (pop) begin
                        fresh_next = (count == 4'd1) & (write_count != 2'd0);
                        if (count == 4'd1) begin
                            eligible_next = 1'b0;
                        end else if (head1[3:0] == head0[3:0]) begin
                            eligible_next = (head1[15:4] == head0_end);
                        end else begin
                            eligible_next = judged_match;
                        end
                    end else if (count == 4'd0) begin
                        fresh_next = (write_count != 2'd0);
                        eligible_next = 1'b0;
                    end else begin
                        fresh_next = 1'b0;
                        if (winner_same_domain) begin
                            eligible_next = winner_end_match;
                        end else if (fresh[F]) begin
                            eligible_next = judged_match;
                        end else begin
                            eligible_next = eligible[F];
                        end
                    end
                end

                assign eligible_next_all[F] = eligible_next;
                assign fresh_next_all[F] = fresh_next;

                always @(posedge clk_control) begin
                    if (!rst_n) begin
                        count <= 4'd0;
                    end else begin
                        count <= kept + {2'd0, write_count};
                    end
                end

                // CHECKS
                // A head is eligible exactly when it is not fresh and its
                // first sequence is the next expected one of its domain. The
                // second half keeps the merge from stalling with an issuable
                // head.
                reg [11:0] head0_expected;

                always @(*) begin
                    head0_expected = 12'd0;
                    for (k = 0; k < 16; k = k + 1) begin
                        if (head0[3:0] == k[3:0]) begin
                            head0_expected = next_expected[12*(2*k+gp) +: 12];
                        end
                    end
                end

                always @(posedge clk_core) begin
                    if (checks_armed && rst_n) begin
                        assert (count <= 4'd8);
                        assert (!(eligible[F] && fresh[F]));
                        assert (!eligible[F] || (count != 4'd0 && head0[15:4] == head0_expected));
                        assert (eligible[F] || fresh[F] || count == 4'd0 || head0[15:4] != head0_expected);
                    end
                end
            end
        end
    endgenerate

    // CONTROL FLOPS
    // Counts, eligibility, pointers and the output handshake share one gate
    // that opens while anything moves, or while a ready is still low.
    wire control_active;
    integer k;

    assign control_active = (|(link_valid & 16'h5555)) | (|eligible) | (|fresh)
                          | (|out_busy_all) | (|issued) | ~(&link_ready) | ~(&out_ready_all)
                          | ~rst_n;

    ord_clock_gate u_gate_control (
        .clk        (clk_core),
        .enable     (control_active),
        .test_enable(scan_en),
        .clk_gated  (clk_control)
    );

    always @(posedge clk_control) begin
        if (!rst_n) begin
            eligible <= 16'd0;
            fresh <= 16'd0;
            link_ready <= 8'd0;
        end else begin
            eligible <= eligible_next_all;
            fresh <= fresh_next_all;
            for (k = 0; k < 8; k = k + 1) begin
                link_ready[k] <= (count_next_all[4*k +: 4] <= 4'd6) & (count_next_all[4*(k+8) +: 4] <= 4'd6);
            end
        end
    end

    // ISSUE, ONE PICK PER PORT
    generate
        for (gp = 0; gp < 2; gp = gp + 1) begin : g_port
            wire [7:0]  request;
            wire [15:0] request_both;
            reg  [15:0] request_below;
            wire [15:0] pick_both;
            wire [7:0]  grant;
            wire        issue;
            reg  [7:0]  priority_mask;   // tiles above the last winner
            reg  [3:0]  winner_domain;
            reg  [11:0] winner_end;
            reg  [20:0] winner_entry;
            reg  [2:0]  winner_tile;
            reg  [7:0]  next_mask;
            reg         can_issue;
            reg         port_issued;
            wire        clk_port;
            integer     t;

            // Round robin as one 16-bit lowest-first pick: the requests
            // above the last winner in the low half, all of them in the high
            // half. The prefix OR is written as a tree to keep the pick short.
            assign request = eligible[8*gp +: 8] & {8{can_issue}};
            assign request_both = {request, request & priority_mask};

            always @(*) begin
                request_below = request_both;
                for (t = 1; t < 16; t = t * 2) begin
                    request_below = request_below | (request_below << t);
                end
                request_below = request_below << 1;
            end

            assign pick_both = request_both & ~request_below;
            assign grant = pick_both[15:8] | pick_both[7:0];
            assign issue = |request;

            always @(*) begin
                winner_domain = 4'd0;
                winner_end = 12'd0;
                winner_entry = 21'd0;
                winner_tile = 3'd0;
                next_mask = 8'd0;
                for (t = 0; t < 8; t = t + 1) begin
                    if (grant[t]) begin
                        winner_domain = winner_domain | head0_all[(8*gp+t)*ENTRY_BITS +: 4];
                        winner_end = winner_end | end_all[12*(8*gp+t) +: 12];
                        winner_entry = winner_entry | head0_all[(8*gp+t)*ENTRY_BITS +: ENTRY_BITS];
                        winner_tile = winner_tile | t[2:0];
                    end
                end
                for (t = 1; t < 8; t = t + 1) begin
                    next_mask[t] = next_mask[t-1] | grant[t-1];
                end
            end

            assign pop_all[8*gp +: 8] = grant;
            assign issue_all[gp] = issue;
            assign winner_domain_all[4*gp +: 4] = winner_domain;
            assign winner_end_all[12*gp +: 12] = winner_end;

            always @(posedge clk_control) begin
                if (!rst_n) begin
                    priority_mask <= 8'd0;
                end else if (issue) begin
                    priority_mask <= next_mask;
                end
            end

            // Next expected sequences of the port's 16 domains
            genvar gk;
            for (gk = 0; gk < 16; gk = gk + 1) begin : g_expected
                localparam [3:0] INDEX = gk;

                reg  [11:0] value;
                wire        advance;
                wire        clk_expected;

                assign advance = issue & (winner_domain == INDEX);

                ord_clock_gate u_gate_expected (
                    .clk        (clk_port),
                    .enable     (advance | ~rst_n),
                    .test_enable(scan_en),
                    .clk_gated  (clk_expected)
                );

                always @(posedge clk_expected) begin
                    if (!rst_n) begin
                        value <= 12'd0;
                    end else begin
                        value <= winner_end;
                    end
                end

                assign next_expected[12*(2*gk+gp) +: 12] = value;

                always @(posedge clk_core) begin
                    if (checks_armed && rst_n && advance) begin
                        assert (winner_end == value + {8'd0, winner_entry[19:16]});
                    end
                end
            end

            // Output register with a skid entry, so that relP_ready reaches
            // only these flops and the pick sees a registered can_issue.
            wire        port_ready;
            reg         out_valid;
            reg  [31:0] out_data;
            reg         skid_valid;
            reg  [31:0] skid_data;
            wire [31:0] issue_data;
            wire        out_free;
            wire        out_load;
            wire        skid_load;
            wire        skid_keep;
            wire        clk_out;
            wire        clk_skid;

            // PORT REGION
            ord_clock_gate u_gate_region (
                .clk        (clk_core),
                .enable     (issue | skid_valid | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (clk_port)
            );

            assign port_ready = (gp == 0) ? rel0_ready : rel1_ready;
            assign issue_data = {7'd0, winner_entry[20], winner_tile, winner_entry[19:16], winner_entry[15:4], winner_entry[3:0], gp[0]};
            assign out_free = ~out_valid | port_ready;
            assign out_load = out_free & (skid_valid | issue);
            assign skid_load = ~out_free & issue;
            assign skid_keep = skid_valid & ~out_free;

            always @(posedge clk_control) begin
                if (!rst_n) begin
                    out_valid <= 1'b0;
                    skid_valid <= 1'b0;
                    can_issue <= 1'b0;
                    port_issued <= 1'b0;
                end else begin
                    out_valid <= out_load | (out_valid & ~port_ready);
                    skid_valid <= skid_load | skid_keep;
                    can_issue <= ~(skid_load | skid_keep);
                    port_issued <= out_valid & port_ready;
                end
            end

            // The ready port steers only the data inputs of the output and skid
            // registers, never their gates' enables, whose clock pins sit two gates
            // ahead of the registers that the port budget counts from.
            ord_clock_gate u_gate_out (
                .clk        (clk_port),
                .enable     (skid_valid | issue | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (clk_out)
            );

            always @(posedge clk_out) begin
                if (!rst_n) begin
                    out_data <= 32'd0;
                end else if (!out_free) begin
                    out_data <= out_data;
                end else if (skid_valid) begin
                    out_data <= skid_data;
                end else begin
                    out_data <= issue_data;
                end
            end

            // Every issue loads the skid entry. It counts only when the output was
            // held, and no issue comes while it is valid, because can_issue is low.
            ord_clock_gate u_gate_skid (
                .clk        (clk_port),
                .enable     (issue | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (clk_skid)
            );

            always @(posedge clk_skid) begin
                if (!rst_n) begin
                    skid_data <= 32'd0;
                end else begin
                    skid_data <= issue_data;
                end
            end

            assign issued[gp] = port_issued;
            assign out_busy_all[gp] = out_valid | skid_valid;
            assign out_ready_all[gp] = can_issue;
            assign out_valid_all[gp] = out_valid;
            assign out_data_all[32*gp +: 32] = out_data;

            // CHECKS
            reg [11:0] winner_expected;

            always @(*) begin
                winner_expected = 12'd0;
                for (t = 0; t < 16; t = t + 1) begin
                    if (winner_domain == t[3:0]) begin
                        winner_expected = next_expected[12*(2*t+gp) +: 12];
                    end
                end
            end

            always @(posedge clk_core) begin
                if (checks_armed && rst_n && issue) begin
                    assert (winner_entry[15:4] == winner_expected);
                end
            end
        end
    endgenerate

    assign rel0_valid = out_valid_all[0];
    assign rel0_data = out_data_all[31:0];
    assign rel1_valid = out_valid_all[1];
    assign rel1_data = out_data_all[63:32];
    assign rel0_issued = issued[0];
    assign rel1_issued = issued[1];

endmodule
