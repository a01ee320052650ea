// Registered valid/ready stage of one tile release link, with a skid entry so that ready is a flop.
module ord_relay (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  in_valid,
    input  wire [43:0] in_data,
    output reg         in_ready,
    output wire [1:0]  out_valid,
    output wire [43:0] out_data,
    input  wire        out_ready
);

    // A transfer takes both slots when in_valid[0] and ready are high.
    // Slot 1 valid travels with the data.
    reg        main_valid;
    reg        main_second;
    reg [43:0] main_data;
    reg        skid_valid;
    reg        skid_second;
    reg [43:0] skid_data;

    wire in_fire;
    wire main_free;
    wire main_load;
    wire skid_load;

    assign in_fire = in_valid[0] & in_ready;
    assign main_free = ~main_valid | out_ready;
    assign main_load = main_free & (skid_valid | in_fire);
    assign skid_load = ~main_free & in_fire;

    assign out_valid = {main_valid & main_second, main_valid};
    assign out_data = main_data;

    // CONTROL
    // The control gate opens for every load of the stage, so the entry gates hang below it.
    wire clk_control;

    ord_clock_gate u_gate_control (
        .clk        (clk_core),
        .enable     (in_valid[0] | main_valid | skid_valid | ~in_ready | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_control)
    );

    always @(posedge clk_control) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            main_valid <= main_load | (main_valid & ~out_ready);
            skid_valid <= skid_load | (skid_valid & ~main_free);
            in_ready <= ~(skid_load | (skid_valid & ~main_free));
        end
    end

    // MAIN ENTRY
    wire clk_main;

    ord_clock_gate u_gate_main (
        .clk        (clk_control),
        .enable     (main_load | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_main)
    );

    always @(posedge clk_main) begin
        if (!rst_n) begin
            main_second <= 1'b0;
            main_data <= 44'd0;
        end else if (skid_valid) begin
            main_second <= skid_second;
            main_data <= skid_data;
        end else begin
            main_second <= in_valid[1];
            main_data <= in_data;
        end
    end

    // SKID ENTRY
    wire clk_skid;

    ord_clock_gate u_gate_skid (
        .clk        (clk_control),
        .enable     (skid_load | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (clk_skid)
    );

    always @(posedge clk_skid) begin
        if (!rst_n) begin
            skid_second <= 1'b0;
            skid_data <= 44'd0;
        end else begin
            skid_second <= in_valid[1];
            skid_data <= in_data;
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
            assert (!(in_fire && skid_valid));
            assert (!(in_valid[1] && !in_valid[0]));
        end
    end

endmodule
