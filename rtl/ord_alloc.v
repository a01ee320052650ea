// Sequence allocator: one tail per domain, grants while the domain's window has room.
module ord_alloc #(
    parameter WINDOW_SLOTS = 64
) (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         disp_req_valid,
    input  wire [9:0]   disp_req_data,       // count [9:5], domain [4:0]
    output reg          disp_req_ready,
    output reg          disp_ans_valid,
    output reg  [31:0]  disp_ans_data,
    input  wire [383:0] next_expected,       // from ord_merge, domain d at [12d+11:12d]
    output wire         alloc_grant,
    output wire         alloc_refusal
);

    localparam [11:0] WINDOW = WINDOW_SLOTS;

    integer d;

    // Requests pass four registers. A reads the tail and the head and
    // prepares the free count, B decides and writes the tail, and C and the
    // answer register only delay.

    wire accept;
    wire clk_control;

    assign accept = disp_req_valid & disp_req_ready;

    // STAGE A
    // The domain is also kept one-hot, and its match with the request ahead
    // is found at the port, to keep the 32:1 reads and the forwarding select
    // short.
    reg        a_valid;
    reg [4:0]  a_domain;
    reg [31:0] a_select;
    reg        a_follows;
    reg [4:0]  a_count;
    wire       clk_a;

    ord_clock_gate u_gate_a (
        .clk        (clk_control),
        .enable     (accept | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_a)
    );

    always @(posedge clk_a) begin
        if (!rst_n) begin
            a_domain <= 5'd0;
            a_select <= 32'd0;
            a_follows <= 1'b0;
            a_count <= 5'd0;
        end else begin
            a_domain <= disp_req_data[4:0];
            a_select <= 32'd1 << disp_req_data[4:0];
            a_follows <= a_valid & (a_domain == disp_req_data[4:0]);
            a_count <= disp_req_data[9:5];
        end
    end

    // TAILS
    wire [383:0] tail_all;
    reg  [11:0]  tail_read;
    reg  [11:0]  head_read;

    always @(*) begin
        tail_read = 12'd0;
        head_read = 12'd0;
        for (d = 0; d < 32; d = d + 1) begin
            tail_read = tail_read | (tail_all[12*d +: 12] & {12{a_select[d]}});
            head_read = head_read | (next_expected[12*d +: 12] & {12{a_select[d]}});
        end
    end

    // STAGE B
    reg         b_valid;
    reg  [4:0]  b_domain;
    reg  [4:0]  b_count;
    reg  [11:0] b_tail;
    reg         b_fits;
    wire        b_grant;
    wire [11:0] b_next_tail;
    wire        clk_b;

    assign b_grant = b_valid & b_fits;
    assign b_next_tail = b_tail + {7'd0, b_count};

    // Free count prepared in A for the three tails the request can see: the
    // stored one, or that of the same domain's request in B, before or after
    // its grant. B's grant then only picks one, so the loop is a 2:1 select.
    wire        a_same;
    wire        a_count_ok;
    wire [11:0] a_limit;
    wire [11:0] a_tail;
    wire [11:0] a_used_plain;
    wire [11:0] a_used_kept;
    wire [11:0] a_used_moved;
    wire        a_fits_plain;
    wire        a_fits_kept;
    wire        a_fits_moved;
    wire        a_fits;

    assign a_same = a_follows & b_valid;
    assign a_count_ok = (a_count != 5'd0) & (a_count <= 5'd16);
    assign a_limit = WINDOW - {7'd0, a_count};
    assign a_used_plain = tail_read - head_read;
    assign a_used_kept = b_tail - head_read;
    assign a_used_moved = b_next_tail - head_read;
    assign a_fits_plain = a_count_ok & (a_used_plain <= a_limit);
    assign a_fits_kept = a_count_ok & (a_used_kept <= a_limit);
    assign a_fits_moved = a_count_ok & (a_used_moved <= a_limit);
    assign a_tail = a_same ? (b_grant ? b_next_tail : b_tail) : tail_read;
    assign a_fits = a_same ? (b_grant ? a_fits_moved : a_fits_kept) : a_fits_plain;

    ord_clock_gate u_gate_b (
        .clk        (clk_control),
        .enable     (a_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_b)
    );

    always @(posedge clk_b) begin
        if (!rst_n) begin
            b_domain <= 5'd0;
            b_count <= 5'd0;
            b_tail <= 12'd0;
            b_fits <= 1'b0;
        end else begin
            b_domain <= a_domain;
            b_count <= a_count;
            b_tail <= a_tail;
            b_fits <= a_fits;
        end
    end

    // Tail write, one gate per domain
    genvar gd;
    // Each half of the tails has a region gate of its own, which opens for a grant in its
    // half, so that no gate drives more than 16 tail gates.
    wire [1:0] clk_tail_half;

    generate
        for (gd = 0; gd < 2; gd = gd + 1) begin : g_tail_region
            ord_clock_gate u_gate_region (
                .clk        (clk_core),
                .enable     ((b_grant & (b_domain[4] == gd[0])) | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (clk_tail_half[gd])
            );
        end

        for (gd = 0; gd < 32; gd = gd + 1) begin : g_tail
            localparam [4:0] DOMAIN = gd;

            reg  [11:0] tail;
            wire        write;
            wire        clk_tail;

            assign write = b_grant & (b_domain == DOMAIN);

            ord_clock_gate u_gate_tail (
                .clk        (clk_tail_half[gd / 16]),
                .enable     (write | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (clk_tail)
            );

            always @(posedge clk_tail) begin
                if (!rst_n) begin
                    tail <= 12'd0;
                end else begin
                    tail <= b_next_tail;
                end
            end

            assign tail_all[12*gd +: 12] = tail;
        end
    endgenerate

    // STAGE C
    reg        c_valid;
    reg        c_grant;
    reg [4:0]  c_domain;
    reg [4:0]  c_count;
    reg [11:0] c_tail;
    wire       clk_c;

    ord_clock_gate u_gate_c (
        .clk        (clk_control),
        .enable     (b_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_c)
    );

    always @(posedge clk_c) begin
        if (!rst_n) begin
            c_grant <= 1'b0;
            c_domain <= 5'd0;
            c_count <= 5'd0;
            c_tail <= 12'd0;
        end else begin
            c_grant <= b_grant;
            c_domain <= b_domain;
            c_count <= b_count;
            c_tail <= b_tail;
        end
    end

    assign alloc_grant = c_valid & c_grant;
    assign alloc_refusal = c_valid & ~c_grant;

    // ANSWER REGISTER
    wire clk_answer;

    ord_clock_gate u_gate_answer (
        .clk        (clk_control),
        .enable     (c_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_answer)
    );

    always @(posedge clk_answer) begin
        if (!rst_n) begin
            disp_ans_data <= 32'd0;
        end else begin
            disp_ans_data <= {9'd0, c_grant, c_count, c_tail, c_domain};
        end
    end

    // VALID BITS
    // The valid bits' gate opens for every load of the stages, so the stage and answer
    // gates hang below it.

    ord_clock_gate u_gate_control (
        .clk        (clk_core),
        .enable     (accept | a_valid | b_valid | c_valid | disp_ans_valid | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_control)
    );

    always @(posedge clk_control) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            disp_ans_valid <= 1'b0;
        end else begin
            a_valid <= accept;
            b_valid <= a_valid;
            c_valid <= b_valid;
            disp_ans_valid <= c_valid;
        end
    end

    // Ready is low only in reset
    always @(posedge clk_core) begin
        disp_req_ready <= rst_n;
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
        if (checks_armed && rst_n && b_grant) begin
            assert ((b_count != 5'd0) && (b_count <= 5'd16));
        end
    end

endmodule
