// Register ring node that forwards frames and answers the requests addressed to it.
module ord_ring_node (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire [3:0]  node_id,
    input  wire [15:0] id_value,
    input  wire        ring_in_valid,
    output wire        ring_in_ready,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    input  wire        ring_out_ready,
    output wire        ring_out_start,
    output wire [15:0] ring_out_data,
    output wire        reg_req,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [15:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [15:0] reg_rdata,
    input  wire        reg_err
);

    // FRAME STATES
    localparam [2:0] IN_RESET    = 3'd0;
    localparam [2:0] WAIT_HEADER = 3'd1;
    localparam [2:0] WAIT_DATA   = 3'd2;
    localparam [2:0] ACCESS      = 3'd3;
    localparam [2:0] SEND_HEADER = 3'd4;
    localparam [2:0] SEND_DATA   = 3'd5;

    reg  [2:0]  state;
    reg  [15:0] header;                 // header of the frame held, or of its response
    reg  [15:0] data;                   // data word of the frame held, or of its response
    reg  [15:0] scratch;
    reg         request;

    wire        clk_node;
    wire        clk_frame;
    wire        clk_scratch;
    wire        core_running;           // core reset released, as seen in clk_ring
    wire        ack_seen;

    // CROSSINGS
    ord_sync u_sync_core_reset (
        .clk     (clk_ring),
        .data_in (rst_core_n),
        .data_out(core_running)
    );

    ord_sync u_sync_ack (
        .clk     (clk_ring),
        .data_in (reg_ack),
        .data_out(ack_seen)
    );

    // ROOT GATE
    // Opens for a word at ring_in, any state but the header wait, and the ring reset. The
    // request, the acknowledge and the core reset matter only in ACCESS, where it is already
    // open, so they need no term of their own. The synchronizers stay on the free clock, so
    // ACCESS always reads their current value.
    wire node_enable = ring_in_valid | (state != WAIT_HEADER) | ~rst_ring_n;

    ord_clock_gate u_gate_root (
        .clk        (clk_ring),
        .enable     (node_enable),
        .test_enable(scan_en),
        .clk_gated  (clk_node)
    );

    // INPUT WORDS
    wire receiving = (state == WAIT_HEADER) | (state == WAIT_DATA);
    wire in_fire = ring_in_valid & ring_in_ready;
    wire take_header = in_fire & ring_in_start;
    wire take_data = in_fire & ~ring_in_start & (state == WAIT_DATA);

    // HEADER DECODE
    wire [7:0] address = header[7:0];
    wire       is_write = header[11];
    wire       for_this_node = (header[15:12] == node_id) & ~header[10];
    wire       ring_register = (address[7:1] == 7'd0);

    // ACCESS
    wire in_access = (state == ACCESS);
    wire local_done = in_access & ring_register;
    wire core_done = in_access & ~ring_register & request & ack_seen;
    wire core_refused = in_access & ~ring_register & ~core_running & ~(request & ack_seen);
    wire respond = local_done | core_done | core_refused;
    wire raise_request = in_access & ~ring_register & ~request & core_running & ~ack_seen;

    // An acknowledge already seen wins over a core reset seen in the same cycle:
    // the access was made and its response data are held until the next access.
    wire        response_error = core_refused | (core_done & reg_err);
    wire [15:0] local_value = address[0] ? (is_write ? data : scratch) : id_value;
    wire [15:0] response_header = {header[15:11], 1'b1, response_error, 1'b0, address};
    reg  [15:0] response_data;

    always @(*) begin
        if (response_error)
            response_data = 16'd0;
        else if (core_done)
            response_data = reg_rdata;
        else
            response_data = local_value;
    end

    // FRAME BUFFER
    wire frame_load = take_header | take_data | respond;

    ord_clock_gate u_gate_frame (
        .clk        (clk_node),
        .enable     (frame_load | ~rst_ring_n),
        .test_enable(scan_en),
        .clk_gated  (clk_frame)
    );

    // A ring reset clears the frame only once the request is low, so the fields
    // of an access stay held for a ring cycle after the request falls, while the
    // core side may still be taking them.
    always @(posedge clk_frame) begin
        if (!rst_ring_n) begin
            if (!request) begin
                header <= 16'd0;
                data <= 16'd0;
            end
        end else if (respond) begin
            header <= response_header;
            data <= response_data;
        end else if (take_header) begin
            header <= ring_in_data;
        end else if (take_data) begin
            data <= ring_in_data;
        end
    end

    // FRAME SEQUENCE
    // The reset state keeps both valid and ready low without a path from the
    // reset input to the ring outputs.
    always @(posedge clk_node) begin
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
                        state <= for_this_node ? ACCESS : SEND_HEADER;
                end
                ACCESS: begin
                    if (respond)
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

    // HANDSHAKE REQUEST
    always @(posedge clk_node) begin
        if (!rst_ring_n)
            request <= 1'b0;
        else if (raise_request)
            request <= 1'b1;
        else if (respond)
            request <= 1'b0;
    end

    // SCRATCH
    wire scratch_write = local_done & is_write & address[0];

    ord_clock_gate u_gate_scratch (
        .clk        (clk_node),
        .enable     (scratch_write | ~rst_ring_n),
        .test_enable(scan_en),
        .clk_gated  (clk_scratch)
    );

    always @(posedge clk_scratch) begin
        if (!rst_ring_n)
            scratch <= 16'd0;
        else if (scratch_write)
            scratch <= data;
    end

    // OUTPUTS
    assign ring_in_ready = receiving;
    assign ring_out_valid = (state == SEND_HEADER) | (state == SEND_DATA);
    assign ring_out_start = (state == SEND_HEADER);
    assign ring_out_data = ring_out_start ? header : data;

    assign reg_req = request;
    assign reg_write = is_write;
    assign reg_addr = address;
    assign reg_wdata = data;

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

    // HANDSHAKE CHECKS
    always @(posedge clk_ring) begin
        if (checks_armed && rst_ring_n && $past(rst_ring_n) && reg_req && $past(reg_req))
            assert ({reg_write, reg_addr, reg_wdata} == $past({reg_write, reg_addr, reg_wdata}));
        if (checks_armed && rst_ring_n && reg_req && !$past(reg_req))
            assert (!$past(ack_seen));
        if (checks_armed && rst_ring_n && $past(rst_ring_n) && $past(ring_out_valid) && !$past(ring_out_ready))
            assert (ring_out_valid && {ring_out_start, ring_out_data} == $past({ring_out_start, ring_out_data}));
    end

endmodule
