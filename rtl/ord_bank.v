// Completion windows of one bank, set by completions and cleared by the lanes' masks.
module ord_bank #(
    parameter WINDOW_SLOTS = 64
) (
    input  wire                      clk,           // bank region clock
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      set_valid,     // a completion in range for this bank
    input  wire [2:0]                set_window,
    input  wire [7:0]                set_slot_low,  // one-hot slot[2:0]
    input  wire [WINDOW_SLOTS/8-1:0] set_slot_high, // one-hot slot / 8
    output wire                      set_hit,       // the addressed slot is already set
    input  wire [7:0]                clear_valid,   // lane j clears window j on this edge
    input  wire [8*WINDOW_SLOTS-1:0] clear_mask,
    output wire [8*WINDOW_SLOTS-1:0] slots,
    output wire [7:0]                occupied
);

    // SLOT DECODE
    wire [WINDOW_SLOTS-1:0] set_onehot;

    genvar s;
    generate
        for (s = 0; s < WINDOW_SLOTS; s = s + 1) begin : g_decode
            assign set_onehot[s] = set_slot_high[s / 8] & set_slot_low[s % 8];
        end
    endgenerate

    // CHECK ARMING
    // The checks wait until the reset has been low for 16 cycles. A random
    // start state means nothing before that, and the reset pipes that feed
    // this block start random too, so a single low cycle proves nothing.
    reg [4:0] checks_reset_cycles = 5'd0;
    reg       checks_armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n)
            checks_reset_cycles <= 5'd0;
        else if (checks_reset_cycles != 5'd16)
            checks_reset_cycles <= checks_reset_cycles + 5'd1;
        if (checks_reset_cycles == 5'd16)
            checks_armed <= 1'b1;
    end

    // WINDOWS
    wire [7:0] window_hit;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_window
            reg  [WINDOW_SLOTS-1:0] window_q;
            wire                    window_clk;
            wire                    selected = set_valid & (set_window == w);
            wire                    hit = |(window_q & set_onehot);
            wire [WINDOW_SLOTS-1:0] set_bits = set_onehot & {WINDOW_SLOTS{selected & ~hit}};
            wire [WINDOW_SLOTS-1:0] clear_bits = clear_mask[w*WINDOW_SLOTS +: WINDOW_SLOTS] & {WINDOW_SLOTS{clear_valid[w]}};

            ord_clock_gate u_gate (
                .clk        (clk),
                .enable     (selected | clear_valid[w] | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (window_clk)
            );

            always @(posedge window_clk) begin
                if (!rst_n)
                    window_q <= {WINDOW_SLOTS{1'b0}};
                else
                    window_q <= (window_q | set_bits) & ~clear_bits;
            end

            // A lane's mask covers only slots that were set when S2 read them, two cycles
            // earlier. Nothing but that lane clears them in between, and a completion sets
            // only a slot that reads clear in the same cycle, so set and clear never meet.
            always @(posedge clk) begin
                if (checks_armed && rst_n)
                    set_clear_disjoint: assert ((set_bits & clear_bits) == {WINDOW_SLOTS{1'b0}});
            end

            assign slots[w*WINDOW_SLOTS +: WINDOW_SLOTS] = window_q;
            assign occupied[w] = |window_q;
            assign window_hit[w] = selected & hit;
        end
    endgenerate

    assign set_hit = |window_hit;

endmodule
