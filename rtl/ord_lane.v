// Release lane: rotates one window to its head, counts and clears the run, advances the head.
module ord_lane #(
    parameter WINDOW_SLOTS = 64,
    parameter SLOT_BITS    = 6
) (
    input  wire                      clk,           // lanes' clock, below the token region
    input  wire                      clk_load,      // S1's clock, for the lane's head copy
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      head_load,     // S1 loads a beat on this edge and the lane will start
    input  wire [11:0]               in_head,       // the beat's head on the token port
    input  wire                      in_parity,
    input  wire                      hop_read,      // first cycle of the beat in S1
    input  wire                      hop_count,
    input  wire                      hop_write,
    input  wire                      hop_leave,     // S5 loads at the end of this cycle
    input  wire                      hop_out,       // the beat is on the output port
    input  wire [3:0]                bank_select,   // one-hot bank of the beat, zero when that bank is empty
    input  wire [11:0]               head,          // S1, the passing head
    input  wire                      head_parity,
    input  wire [4*WINDOW_SLOTS-1:0] windows,       // this lane's window in banks 0..3
    input  wire [3:0]                occupied,
    input  wire                      room,          // the queue takes a full pass
    output wire                      starting,      // the lane loads S2 on this edge
    output wire                      working,       // the lane holds a pass
    output wire                      parity_wrong,
    output wire                      has_run,       // run > 0, from the write cycle to the output cycle
    output wire [WINDOW_SLOTS-1:0]   clear_mask,
    output wire [3:0]                run,
    output wire [3:0]                keep_run,      // advance of the head, 0 when idle
    output wire [11:0]               new_head,      // for the kept head
    output wire [11:0]               out_head,      // S5, valid with hop_out
    output wire                      out_parity,
    output wire [11:0]               work_head,     // the lane's head copy, equal to S1 while the lane works
    output wire                      work_parity
);

    // HEAD COPY
    // The lane's datapath reads its own copy of the head, loaded on the S1 edge only when the
    // lane will start on that beat. An idle lane's copy holds, so its rotator, clear mask,
    // adder and carry chain see no change while other beats' heads pass through S1. Its gate
    // sits below S1's, which opens only on the load edge, so the copies' gates add nothing to
    // the token region's tree.
    reg  [11:0] head_q;
    reg         parity_q;
    wire        clk_head;

    ord_clock_gate u_gate_head (
        .clk        (clk_load),
        .enable     (head_load | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_head)
    );

    always @(posedge clk_head) begin
        if (!rst_n) begin
            head_q   <= 12'd0;
            parity_q <= 1'b0;
        end else begin
            head_q   <= in_head;
            parity_q <= in_parity;
        end
    end

    assign work_head = head_q;
    assign work_parity = parity_q;

    // PARITY CHECK
    // Every passing head is checked, whether or not its lane works on it.
    assign parity_wrong = head_parity ^ (^head);

    // S2 READ AND ROTATE
    wire [SLOT_BITS-1:0]    offset = head_q[SLOT_BITS-1:0];
    wire [WINDOW_SLOTS-1:0] window = (windows[0*WINDOW_SLOTS +: WINDOW_SLOTS] & {WINDOW_SLOTS{bank_select[0]}})
                                   | (windows[1*WINDOW_SLOTS +: WINDOW_SLOTS] & {WINDOW_SLOTS{bank_select[1]}})
                                   | (windows[2*WINDOW_SLOTS +: WINDOW_SLOTS] & {WINDOW_SLOTS{bank_select[2]}})
                                   | (windows[3*WINDOW_SLOTS +: WINDOW_SLOTS] & {WINDOW_SLOTS{bank_select[3]}});

    wire [2*WINDOW_SLOTS-1:0] window_twice = {window, window};
    wire [7:0]                head_slots = window_twice[{1'b0, offset} +: 8];

    wire start = hop_read & (|(occupied & bank_select));

    assign starting = start;

    // The S2 gate opens once to load and once to clear the lane's active flag, so an idle
    // lane clocks nothing at all. The flag holds through the output cycle to steer the port.
    reg        active;
    reg  [7:0] slots_s2;
    wire       clk_s2;

    ord_clock_gate u_gate_s2 (
        .clk        (clk),
        .enable     (start | (hop_out & active) | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_s2)
    );

    always @(posedge clk_s2) begin
        if (!rst_n) begin
            active   <= 1'b0;
            slots_s2 <= 8'd0;
        end else begin
            active   <= start;
            slots_s2 <= head_slots;
        end
    end

    // S3 COUNT
    wire [7:0] ones;

    assign ones[0] = slots_s2[0] & room;

    genvar k;
    generate
        for (k = 1; k < 8; k = k + 1) begin : g_ones
            assign ones[k] = ones[k - 1] & slots_s2[k];
        end
    endgenerate

    wire [3:0] count;

    assign count[3] = ones[7];
    assign count[2] = ones[3] & ~ones[7];
    assign count[1] = (ones[1] & ~ones[3]) | (ones[5] & ~ones[7]);
    assign count[0] = (ones[0] & ~ones[1]) | (ones[2] & ~ones[3]) | (ones[4] & ~ones[5]) | (ones[6] & ~ones[7]);

    // The run is kept twice, in binary for the adder and as a thermometer for the mask and the
    // parity's carry chain, so the two carry paths never share a register.
    reg  [3:0] run_s3;
    reg  [7:0] run_mask_s3;
    wire       clk_s3;

    ord_clock_gate u_gate_s3 (
        .clk        (clk),
        .enable     ((hop_count & active) | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_s3)
    );

    always @(posedge clk_s3) begin
        if (!rst_n) begin
            run_s3      <= 4'd0;
            run_mask_s3 <= 8'd0;
        end else begin
            run_s3      <= count;
            run_mask_s3 <= ones;
        end
    end

    // S4 ADVANCE, CLEAR AND WRITE
    wire [11:0] sum;
    wire        sum_parity;

    ord_head_add u_head_add (
        .head        (head_q),
        .head_parity (parity_q),
        .run         (run_s3),
        .run_mask    (run_mask_s3),
        .sum         (sum),
        .sum_parity  (sum_parity)
    );

    wire [2*WINDOW_SLOTS-1:0] mask_placed = {{(2*WINDOW_SLOTS-8){1'b0}}, run_mask_s3} << offset;

    assign has_run = active & run_mask_s3[0];
    assign clear_mask = (mask_placed[WINDOW_SLOTS-1:0] | mask_placed[2*WINDOW_SLOTS-1:WINDOW_SLOTS]) & {WINDOW_SLOTS{hop_write & has_run}};
    assign run = run_s3;
    assign working = active;
    assign keep_run = active ? run_s3 : 4'd0;

    // NEW HEAD
    // The kept head loads it at the write edge and S5 a cycle later. The run registers and the
    // head copy hold through both, so one sum serves the two. An idle lane passes S1's head.
    assign new_head = active ? sum : head;

    // S5 OUTPUT
    // S5 holds only a head that this lane has worked on. An idle lane's head goes to the port
    // straight from S1, which holds through the output cycle, so an idle pass clocks no S5 flop.
    reg  [11:0] head_s5;
    reg         parity_s5;
    wire        clk_s5;

    ord_clock_gate u_gate_s5 (
        .clk        (clk),
        .enable     ((hop_leave & active) | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_s5)
    );

    always @(posedge clk_s5) begin
        if (!rst_n) begin
            head_s5   <= 12'd0;
            parity_s5 <= 1'b0;
        end else begin
            head_s5   <= sum;
            parity_s5 <= sum_parity;
        end
    end

    assign out_head = active ? head_s5 : head;
    assign out_parity = active ? parity_s5 : head_parity;

endmodule
