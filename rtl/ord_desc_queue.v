// Release descriptor queue: up to eight writes a pass in lane order, drained two a cycle.
module ord_desc_queue (
    input  wire         clk,             // queue region clock
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         plan,            // places are taken on this edge
    input  wire         write,           // entries are written on this edge
    input  wire [7:0]   has_run,         // lanes with a descriptor, steady from plan to write
    input  wire [175:0] write_desc,      // 22 bits a lane, steady in the write cycle
    output wire         room,            // at least 8 entries free
    output wire [3:0]   queued,          // descriptors written on the last edge
    output wire         queued_any,
    output wire [1:0]   rel_valid,
    output wire [43:0]  rel_data,
    input  wire         rel_ready,
    output wire         busy             // the queue region needs its clock
);

    localparam DEPTH = 16;

    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    reg  [1:0]  out_valid;
    reg  [43:0] out_data;
    reg  [3:0]  queued_q;

    // PLACEMENT
    // Lane j goes to the entry after those of the lanes below it. The places are registered
    // a cycle ahead of the write to keep the prefix count off the entry gates' enables.
    wire [3:0] lanes_below [0:8];

    assign lanes_below[0] = 4'd0;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_count
            assign lanes_below[j + 1] = lanes_below[j] + {3'd0, has_run[j]};
        end
    endgenerate

    reg  [31:0] place;
    reg  [3:0]  planned;
    wire        place_clk;

    ord_clock_gate u_gate_place (
        .clk        (clk),
        .enable     (plan | ~rst_n),
        .test_enable(scan_en),
        .clk_gated  (place_clk)
    );

    integer lane;

    always @(posedge place_clk) begin
        if (!rst_n) begin
            place   <= 32'd0;
            planned <= 4'd0;
        end else begin
            for (lane = 0; lane < 8; lane = lane + 1)
                place[4*lane +: 4] <= write_pointer + lanes_below[lane];
            planned <= lanes_below[8];
        end
    end

    wire [3:0] write_count = write ? planned : 4'd0;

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

    // ENTRIES
    wire [21:0] entry [0:DEPTH-1];

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            localparam [3:0] INDEX = e;

            reg  [21:0] entry_q;
            wire        entry_clk;
            reg         load;
            reg  [21:0] load_desc;
            integer     source;

            always @(*) begin
                load = 1'b0;
                load_desc = 22'd0;
                for (source = 0; source < 8; source = source + 1) begin
                    if (has_run[source] && place[4*source +: 4] == INDEX) begin
                        load = write;
                        load_desc = load_desc | write_desc[22*source +: 22];
                    end
                end
            end

            ord_clock_gate u_gate (
                .clk        (clk),
                .enable     (load | ~rst_n),
                .test_enable(scan_en),
                .clk_gated  (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n)
                    entry_q <= 22'd0;
                else
                    entry_q <= load_desc;
            end

            assign entry[e] = entry_q;
        end
    endgenerate

    // DRAIN
    // The output pair reloads when it is empty or taken, with up to two of the oldest entries.
    // Both outcomes of the pointers are prepared, so rel_ready only selects between them.
    wire       reload = ~out_valid[0] | rel_ready;
    wire [1:0] available = (count >= 5'd2) ? 2'd2 : count[1:0];
    wire [3:0] second = read_pointer + 4'd1;
    wire [4:0] count_held = count + {1'b0, write_count};
    wire [4:0] count_drained = count_held - {3'd0, available};
    wire [3:0] read_drained = read_pointer + {2'd0, available};

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 2'b00;
            out_data  <= 44'd0;
        end else if (reload) begin
            out_valid <= {available[1], available != 2'd0};
            out_data  <= {entry[second], entry[read_pointer]};
        end
    end

    // POINTERS
    // The stored and queued flags repeat count != 0 and queued != 0 as single registers for
    // the root clock gate, whose enable has less time than a register's input.
    reg  stored_q;
    reg  queued_any_q;
    wire written = write_count != 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
            queued_q      <= 4'd0;
            stored_q      <= 1'b0;
            queued_any_q  <= 1'b0;
        end else begin
            write_pointer <= write_pointer + write_count;
            read_pointer  <= reload ? read_drained : read_pointer;
            count         <= reload ? count_drained : count_held;
            queued_q      <= write_count;
            stored_q      <= written | (reload ? (count > 5'd2) : (count != 5'd0));
            queued_any_q  <= written;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && rst_n)
            no_overflow: assert (count_held <= DEPTH);
    end

    assign room = (count <= 5'd8);
    assign queued = queued_q;
    assign rel_valid = out_valid;
    assign rel_data = out_data;

    assign busy = stored_q | out_valid[0] | queued_any_q;
    assign queued_any = queued_any_q;

    always @(posedge clk) begin
        if (checks_armed && rst_n)
            stored_flag: assert (stored_q == (count != 5'd0));
    end

endmodule
