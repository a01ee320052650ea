// Tile event counters, read and written from the register ring.
module ord_tile_regs (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output wire [15:0] reg_rdata,
    output wire        reg_err,
    input  wire        cpl_accepted,
    input  wire        cpl_range_drop,
    input  wire        cpl_dup_drop,
    input  wire [3:0]  parity_errors,
    input  wire [3:0]  desc_queued,
    output wire        busy
);

    // ADDRESS MAP
    localparam [7:0] ADDR_CPL_ACCEPTED    = 8'h10;
    localparam [7:0] ADDR_CPL_RANGE_DROPS = 8'h11;
    localparam [7:0] ADDR_CPL_DUP_DROPS   = 8'h12;
    localparam [7:0] ADDR_PARITY_ERRORS   = 8'h13;
    localparam [7:0] ADDR_DESC_QUEUED     = 8'h14;

    wire request_seen;
    wire ring_running;                  // ring reset released, as seen in clk_core

    reg  write_phase;
    reg  read_phase;
    reg  ack;
    reg  armed;                         // request seen low since the last reset

    reg        access_write;
    reg  [7:0] access_addr;
    reg [15:0] access_wdata;
    reg [15:0] response_data;
    reg        response_error;

    wire clk_capture;
    wire clk_response;

    // CROSSINGS
    ord_sync u_sync_request (
        .clk     (clk_core),
        .data_in (reg_req),
        .data_out(request_seen)
    );

    ord_sync u_sync_ring_reset (
        .clk     (clk_core),
        .data_in (rst_ring_n),
        .data_out(ring_running)
    );

    // HANDSHAKE
    wire port_reset_n = rst_core_n & ring_running;
    wire start = request_seen & armed & ~write_phase & ~read_phase & ~ack;

    // A request still high from before a reset is never taken: a new access
    // needs the request seen low once after the reset ends.
    always @(posedge clk_core) begin
        if (!port_reset_n) begin
            write_phase <= 1'b0;
            read_phase <= 1'b0;
            ack <= 1'b0;
            armed <= 1'b0;
        end else begin
            write_phase <= start;
            read_phase <= write_phase;
            if (read_phase)
                ack <= 1'b1;
            else if (~request_seen)
                ack <= 1'b0;
            if (~request_seen)
                armed <= 1'b1;
        end
    end

    // ACCESS CAPTURE
    ord_clock_gate u_gate_capture (
        .clk        (clk_core),
        .enable     (start | ~port_reset_n),
        .test_enable(scan_en),
        .clk_gated  (clk_capture)
    );

    always @(posedge clk_capture) begin
        if (!port_reset_n) begin
            access_write <= 1'b0;
            access_addr <= 8'd0;
            access_wdata <= 16'd0;
        end else if (start) begin
            access_write <= reg_write;
            access_addr <= reg_addr;
            access_wdata <= reg_wdata;
        end
    end

    // COUNTERS
    wire        store = write_phase & access_write;
    wire [19:0] steps = {desc_queued, parity_errors, 3'd0, cpl_dup_drop, 3'd0, cpl_range_drop, 3'd0, cpl_accepted};
    wire [79:0] counts;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_counter
            wire        clk_count;
            wire [3:0]  step = steps[4 * i + 3:4 * i];
            wire        load = store & (access_addr == ADDR_CPL_ACCEPTED + i);
            reg  [15:0] value;
            wire [16:0] sum = {1'b0, value} + {13'd0, step};

            ord_clock_gate u_gate (
                .clk        (clk_core),
                .enable     (load | (|step) | ~rst_core_n),
                .test_enable(scan_en),
                .clk_gated  (clk_count)
            );

            // A write wins over an increment in the same cycle.
            always @(posedge clk_count) begin
                if (!rst_core_n)
                    value <= 16'd0;
                else if (load)
                    value <= access_wdata;
                else if (sum[16])
                    value <= 16'hffff;
                else
                    value <= sum[15:0];
            end

            assign counts[16 * i + 15:16 * i] = value;
        end
    endgenerate

    // READ BACK
    reg [15:0] read_value;
    reg        read_known;

    always @(*) begin
        read_known = 1'b1;
        case (access_addr)
            ADDR_CPL_ACCEPTED:    read_value = counts[15:0];
            ADDR_CPL_RANGE_DROPS: read_value = counts[31:16];
            ADDR_CPL_DUP_DROPS:   read_value = counts[47:32];
            ADDR_PARITY_ERRORS:   read_value = counts[63:48];
            ADDR_DESC_QUEUED:     read_value = counts[79:64];
            default: begin
                read_value = 16'd0;
                read_known = 1'b0;
            end
        endcase
    end

    // RESPONSE
    // Only a ring reset clears the response: a core reset can drop the
    // acknowledge while the node samples these bits, so they must hold.
    ord_clock_gate u_gate_response (
        .clk        (clk_core),
        .enable     (read_phase | ~ring_running),
        .test_enable(scan_en),
        .clk_gated  (clk_response)
    );

    always @(posedge clk_response) begin
        if (!ring_running) begin
            response_data <= 16'd0;
            response_error <= 1'b0;
        end else if (read_phase) begin
            response_data <= read_value;
            response_error <= ~read_known;
        end
    end

    // OUTPUTS
    assign reg_ack = ack;
    assign reg_rdata = response_data;
    assign reg_err = response_error;
    assign busy = request_seen | write_phase | read_phase | ack | ~armed;

    // CHECK ARMING
    // The checks wait until the reset has been low for 16 cycles. A random
    // start state means nothing before that, and the reset pipes that feed
    // this block start random too, so a single low cycle proves nothing.
    reg [4:0] checks_reset_cycles = 5'd0;
    reg       checks_armed = 1'b0;

    always @(posedge clk_core) begin
        if (port_reset_n)
            checks_reset_cycles <= 5'd0;
        else if (checks_reset_cycles != 5'd16)
            checks_reset_cycles <= checks_reset_cycles + 5'd1;
        if (checks_reset_cycles == 5'd16)
            checks_armed <= 1'b1;
    end

    // HANDSHAKE CHECKS
    always @(posedge clk_core) begin
        if (checks_armed && port_reset_n && $past(port_reset_n) && reg_ack && $past(reg_ack))
            assert ({reg_rdata, reg_err} == $past({reg_rdata, reg_err}));
        if (checks_armed && port_reset_n && reg_ack && !$past(reg_ack))
            assert ($past(request_seen));
    end

endmodule
