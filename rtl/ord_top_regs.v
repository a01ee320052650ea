// Top registers: ring lap, origin parity, injection and release counters.
module ord_top_regs (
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
    input  wire [7:0]  lap_cycles,
    input  wire [3:0]  origin_parity_errors,
    output wire [4:0]  inject_domain,
    output wire        inject_armed,
    input  wire        inject_done,
    input  wire        alloc_grant,
    input  wire        alloc_refusal,
    input  wire        rel0_issued,
    input  wire        rel1_issued
);

    // ADDRESS MAP
    localparam [7:0] ADDR_LAP_CYCLES           = 8'h10;
    localparam [7:0] ADDR_ORIGIN_PARITY_ERRORS = 8'h11;
    localparam [7:0] ADDR_PARITY_INJECT        = 8'h12;
    localparam [7:0] ADDR_ALLOC_GRANTS         = 8'h13;
    localparam [7:0] ADDR_ALLOC_REFUSALS       = 8'h14;
    localparam [7:0] ADDR_REL0_ISSUED          = 8'h15;
    localparam [7:0] ADDR_REL1_ISSUED          = 8'h16;

    localparam [39:0] COUNTER_ADDRS = {ADDR_REL1_ISSUED, ADDR_REL0_ISSUED, ADDR_ALLOC_REFUSALS,
                                       ADDR_ALLOC_GRANTS, ADDR_ORIGIN_PARITY_ERRORS};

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

    // The handshake's gate opens for a reset, a request, an access in flight
    // or an acknowledge not yet taken back, and for the arming after a reset.
    // Outside these every register below it keeps its value.
    wire clk_handshake;

    ord_clock_gate u_gate_handshake (
        .clk        (clk_core),
        .enable     (~port_reset_n | request_seen | write_phase | read_phase | ack | ~armed),
        .test_enable(scan_en),
        .clk_gated  (clk_handshake)
    );

    // A request still high from before a reset is never taken: a new access
    // needs the request seen low once after the reset ends.
    always @(posedge clk_handshake) begin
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
    wire clk_region;

    ord_clock_gate u_gate_capture (
        .clk        (clk_region),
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
    wire [19:0] steps = {3'd0, rel1_issued, 3'd0, rel0_issued, 3'd0, alloc_refusal, 3'd0, alloc_grant,
                         origin_parity_errors};
    wire [79:0] counts;

    // REGION GATE
    // It opens for an access, a count step, a reset or a response, the OR of the enables
    // of every gate of the block.
    ord_clock_gate u_gate_region (
        .clk        (clk_core),
        .enable     (start | write_phase | read_phase | (|steps) | ~port_reset_n | ~ring_running),
        .test_enable(scan_en),
        .clk_gated  (clk_region)
    );

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_counter
            wire        clk_count;
            wire [3:0]  step = steps[4 * i + 3:4 * i];
            wire        load = store & (access_addr == COUNTER_ADDRS[8 * i + 7:8 * i]);
            reg  [15:0] value;
            wire [16:0] sum = {1'b0, value} + {13'd0, step};

            ord_clock_gate u_gate (
                .clk        (clk_region),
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

    // PARITY INJECTION
    reg  [4:0] inject_target;
    reg        inject_pending;
    wire       inject_load = store & (access_addr == ADDR_PARITY_INJECT);

    wire       clk_inject;

    ord_clock_gate u_gate_inject (
        .clk        (clk_core),
        .enable     (~rst_core_n | inject_load | inject_done),
        .test_enable(scan_en),
        .clk_gated  (clk_inject)
    );

    // A write wins over the origin's clear in the same cycle.
    always @(posedge clk_inject) begin
        if (!rst_core_n) begin
            inject_target <= 5'd0;
            inject_pending <= 1'b0;
        end else if (inject_load) begin
            inject_target <= access_wdata[4:0];
            inject_pending <= access_wdata[15];
        end else if (inject_done) begin
            inject_pending <= 1'b0;
        end
    end

    // READ BACK
    reg [15:0] read_value;
    reg        read_known;

    always @(*) begin
        read_known = 1'b1;
        case (access_addr)
            ADDR_LAP_CYCLES:           read_value = {8'd0, lap_cycles};
            ADDR_ORIGIN_PARITY_ERRORS: read_value = counts[15:0];
            ADDR_PARITY_INJECT:        read_value = {inject_pending, 10'd0, inject_target};
            ADDR_ALLOC_GRANTS:         read_value = counts[31:16];
            ADDR_ALLOC_REFUSALS:       read_value = counts[47:32];
            ADDR_REL0_ISSUED:          read_value = counts[63:48];
            ADDR_REL1_ISSUED:          read_value = counts[79:64];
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
        .clk        (clk_region),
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
    assign inject_domain = inject_target;
    assign inject_armed = inject_pending;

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
