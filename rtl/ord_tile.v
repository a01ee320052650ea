// Release tile of one cluster: completion windows, eight release lanes, descriptor queue and ring node.
module ord_tile #(
    parameter WINDOW_SLOTS = 64
) (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,
    input  wire [2:0]  tile_id,
    input  wire        cpl_valid,
    input  wire [31:0] cpl_data,
    output wire        cpl_ready,
    input  wire        tok_in_valid,
    input  wire [1:0]  tok_in_beat,
    input  wire [95:0] tok_in_head,
    input  wire [7:0]  tok_in_parity,
    output wire        tok_out_valid,
    output wire [1:0]  tok_out_beat,
    output wire [95:0] tok_out_head,
    output wire [7:0]  tok_out_parity,
    output wire [1:0]  rel_valid,
    output wire [43:0] rel_data,
    input  wire        rel_ready,
    input  wire        ring_in_valid,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_data,
    output wire        ring_in_ready,
    output wire        ring_out_valid,
    output wire        ring_out_start,
    output wire [15:0] ring_out_data,
    input  wire        ring_out_ready,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    function integer bits_for;
        input integer value;
        integer size;
        begin
            bits_for = 0;
            for (size = 1; size < value; size = size * 2)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam SLOT_BITS = bits_for(WINDOW_SLOTS);

    // Chains are stitched after placement.
    assign scan_out = 2'b00;

    wire unused_inputs = ^{cpl_data[31:17], scan_in};

    // UNIT CONNECTIONS
    wire                  completion_busy;
    wire                  cpl_captured;
    wire                  set_valid;
    wire [1:0]            set_bank;
    wire [2:0]            set_window;
    wire [7:0]            set_slot_low;
    wire [WINDOW_SLOTS/8-1:0] set_slot_high;
    wire [3:0]            bank_hit;
    wire                  cpl_accepted;
    wire                  cpl_range_drop;
    wire                  cpl_dup_drop;
    wire                  cpl_judged;

    wire [8*WINDOW_SLOTS-1:0] bank_slots [0:3];
    wire [7:0]                bank_occupied [0:3];

    wire [7:0]                lane_starting;
    wire [7:0]                lane_working;
    wire [7:0]                lane_parity_wrong;
    wire [7:0]                lane_has_run;
    wire [7:0]                lane_write;
    wire [8*WINDOW_SLOTS-1:0] lane_clear_mask;
    wire [31:0]               lane_run;
    wire [31:0]               lane_keep_run;
    wire [95:0]               lane_new_head;
    wire [95:0]               lane_work_head;
    wire [7:0]                lane_work_parity;
    wire [7:0]                lane_go;
    wire [175:0]              lane_desc;

    wire                  queue_room;
    wire [3:0]            desc_queued;
    wire                  desc_queued_any;
    wire                  queue_busy;

    wire                  reg_req;
    wire                  reg_write;
    wire [7:0]            reg_addr;
    wire [15:0]           reg_wdata;
    wire                  reg_ack;
    wire [15:0]           reg_rdata;
    wire                  reg_err;
    wire                  registers_busy;

    reg  [5:1]            hop;
    reg  [1:0]            s1_beat;
    reg  [3:0]            s1_select;
    reg  [3:0]            parity_errors_q;
    wire                  wrong_counted;

    // CORE RESET REGISTER
    // The core reset is registered on the free clock at the tile's edge, so its wide fan-out
    // starts from a flop and has the whole period instead of what the port budget leaves.
    reg core_rst_n;

    always @(posedge clk_core) begin
        core_rst_n <= rst_core_n;
    end

    // ROOT AND REGION GATES
    // The register request and the ring reset are watched on the ungated clock, because
    // nothing behind the root gate can see them while it is closed.
    wire request_seen;
    wire ring_running;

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

    wire core_reset = ~core_rst_n;

    // The token root opens while a beat is in the tile. The main root's enable is the OR of
    // the enables of every gate below it, so an idle pass leaves its tree still. A completion
    // opens the main root a cycle after it transfers, from the port stage, because the root's
    // clock pin is far ahead of the leaf registers that the port budget counts from.
    wire completion_enable = core_reset | cpl_captured | completion_busy;
    wire token_enable = core_reset | tok_in_valid | (|hop);
    wire queue_enable = core_reset | ((hop[3] | hop[4]) & (|lane_has_run)) | queue_busy;
    wire registers_enable = core_reset | request_seen | ~ring_running | registers_busy | cpl_judged | wrong_counted | desc_queued_any;
    wire banks_enable = set_valid | (|lane_write);
    wire root_enable = completion_enable | queue_enable | registers_enable | banks_enable;

    wire clk_root;
    wire clk_completion;
    wire clk_token;
    wire clk_queue;
    wire clk_registers;
    wire [3:0] clk_bank;

    ord_clock_gate u_gate_root (
        .clk        (clk_core),
        .enable     (root_enable),
        .test_enable(scan_en),
        .clk_gated  (clk_root)
    );

    ord_clock_gate u_gate_completion (
        .clk        (clk_root),
        .enable     (completion_enable),
        .test_enable(scan_en),
        .clk_gated  (clk_completion)
    );

    ord_clock_gate u_gate_token (
        .clk        (clk_core),
        .enable     (token_enable),
        .test_enable(scan_en),
        .clk_gated  (clk_token)
    );

    ord_clock_gate u_gate_queue (
        .clk        (clk_root),
        .enable     (queue_enable),
        .test_enable(scan_en),
        .clk_gated  (clk_queue)
    );

    ord_clock_gate u_gate_registers (
        .clk        (clk_root),
        .enable     (registers_enable),
        .test_enable(scan_en),
        .clk_gated  (clk_registers)
    );

    genvar k;
    genvar j;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank_gate
            wire set_here = set_valid & (set_bank == k);
            wire clear_here = (|lane_write) & (s1_beat == k);

            ord_clock_gate u_gate (
                .clk        (clk_root),
                .enable     (core_reset | set_here | clear_here),
                .test_enable(scan_en),
                .clk_gated  (clk_bank[k])
            );
        end
    endgenerate

    // TOKEN HOP
    // S1 holds the beat for the whole hop, up to and including the output cycle.
    reg  [95:0] s1_head;
    reg  [7:0]  s1_parity;
    wire        clk_s1;

    always @(posedge clk_token) begin
        if (!core_rst_n)
            hop <= 5'd0;
        else
            hop <= {hop[4:1], tok_in_valid};
    end

    ord_clock_gate u_gate_s1 (
        .clk        (clk_token),
        .enable     (tok_in_valid | core_reset),
        .test_enable(scan_en),
        .clk_gated  (clk_s1)
    );

    // The lanes' bank select stays zero for a beat whose bank holds no set slot, so an idle pass
    // leaves the select and the lanes' bank muxes still. A slot set on the load edge counts,
    // because S2 reads the windows one edge later.
    wire [3:0] bank_busy;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank_busy
            assign bank_busy[k] = (|bank_occupied[k]) | (set_valid & (set_bank == k));
        end
    endgenerate

    always @(posedge clk_s1) begin
        if (!core_rst_n) begin
            s1_beat   <= 2'd0;
            s1_select <= 4'd0;
            s1_head   <= 96'd0;
            s1_parity <= 8'd0;
        end else begin
            s1_beat   <= tok_in_beat;
            s1_select <= (4'd1 << tok_in_beat) & bank_busy;
            s1_head   <= tok_in_head;
            s1_parity <= tok_in_parity;
        end
    end

    // S5 is kept in the lanes, for the heads they advance.
    assign tok_out_valid = hop[5];
    assign tok_out_beat = s1_beat;

    // A lane's S1 to S5 timing assumes one beat in the tile at a time.
    always @(posedge clk_core) begin
        if (checks_armed && core_rst_n)
            one_beat_in_hop: assert (!(tok_in_valid && (hop[1] || hop[2] || hop[3] || hop[4])));
    end

    // CHECK ARMING
    // The checks wait until the reset has been low for 16 cycles. A random
    // start state means nothing before that, and the reset pipes that feed
    // this block start random too, so a single low cycle proves nothing.
    reg [4:0] checks_reset_cycles = 5'd0;
    reg       checks_armed = 1'b0;

    always @(posedge clk_core) begin
        if (core_rst_n)
            checks_reset_cycles <= 5'd0;
        else if (checks_reset_cycles != 5'd16)
            checks_reset_cycles <= checks_reset_cycles + 5'd1;
        if (checks_reset_cycles == 5'd16)
            checks_armed <= 1'b1;
    end

    // PARITY CHECK
    // Every head of the beat is checked in its first cycle, whether or not its lane releases,
    // and the wrong ones are counted in the next.
    reg  [7:0] parity_wrong_q;
    reg  [3:0] wrong_heads;
    wire       clk_check;
    integer    lane;

    ord_clock_gate u_gate_check (
        .clk        (clk_token),
        .enable     (hop[1] | core_reset),
        .test_enable(scan_en),
        .clk_gated  (clk_check)
    );

    always @(posedge clk_check) begin
        if (!core_rst_n)
            parity_wrong_q <= 8'd0;
        else
            parity_wrong_q <= lane_parity_wrong;
    end

    always @(*) begin
        wrong_heads = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            wrong_heads = wrong_heads + {3'd0, parity_wrong_q[lane]};
    end

    wire clk_count;

    assign wrong_counted = parity_errors_q != 4'd0;

    ord_clock_gate u_gate_count (
        .clk        (clk_token),
        .enable     (hop[2] | wrong_counted | core_reset),
        .test_enable(scan_en),
        .clk_gated  (clk_count)
    );

    always @(posedge clk_count) begin
        if (!core_rst_n)
            parity_errors_q <= 4'd0;
        else
            parity_errors_q <= hop[2] ? wrong_heads : 4'd0;
    end

    // LANE HEAD LOADS
    // A lane will start on the beat that S1 loads when its window in the beat's bank holds a set
    // slot, or a completion sets one on that same edge, the case that bank_busy counts for the
    // bank. Only such a lane loads its head copy, so an idle lane's datapath holds still.
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_lane_go
            wire [3:0] occupied_here = {bank_occupied[3][j], bank_occupied[2][j], bank_occupied[1][j], bank_occupied[0][j]};
            wire       set_here = set_valid & (set_bank == tok_in_beat) & (set_window == j);

            assign lane_go[j] = tok_in_valid & (occupied_here[tok_in_beat] | set_here);
        end
    endgenerate

    // LANES
    // The lanes' gates sit below one more gate, so that an idle beat toggles none of them.
    wire clk_lanes;

    ord_clock_gate u_gate_lanes (
        .clk        (clk_token),
        .enable     ((|lane_starting) | (|lane_working) | core_reset),
        .test_enable(scan_en),
        .clk_gated  (clk_lanes)
    );

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_lane
            ord_lane #(
                .WINDOW_SLOTS(WINDOW_SLOTS),
                .SLOT_BITS   (SLOT_BITS)
            ) u_lane (
                .clk         (clk_lanes),
                .clk_load    (clk_s1),
                .rst_n       (core_rst_n),
                .scan_en     (scan_en),
                .head_load   (lane_go[j]),
                .in_head     (tok_in_head[12*j +: 12]),
                .in_parity   (tok_in_parity[j]),
                .hop_read    (hop[1]),
                .hop_count   (hop[2]),
                .hop_write   (hop[3]),
                .hop_leave   (hop[4]),
                .hop_out     (hop[5]),
                .bank_select (s1_select),
                .head        (s1_head[12*j +: 12]),
                .head_parity (s1_parity[j]),
                .windows     ({bank_slots[3][j*WINDOW_SLOTS +: WINDOW_SLOTS],
                               bank_slots[2][j*WINDOW_SLOTS +: WINDOW_SLOTS],
                               bank_slots[1][j*WINDOW_SLOTS +: WINDOW_SLOTS],
                               bank_slots[0][j*WINDOW_SLOTS +: WINDOW_SLOTS]}),
                .occupied    ({bank_occupied[3][j], bank_occupied[2][j], bank_occupied[1][j], bank_occupied[0][j]}),
                .room        (queue_room),
                .starting    (lane_starting[j]),
                .working     (lane_working[j]),
                .parity_wrong(lane_parity_wrong[j]),
                .has_run     (lane_has_run[j]),
                .clear_mask  (lane_clear_mask[j*WINDOW_SLOTS +: WINDOW_SLOTS]),
                .run         (lane_run[4*j +: 4]),
                .keep_run    (lane_keep_run[4*j +: 4]),
                .new_head    (lane_new_head[12*j +: 12]),
                .out_head    (tok_out_head[12*j +: 12]),
                .out_parity  (tok_out_parity[j]),
                .work_head   (lane_work_head[12*j +: 12]),
                .work_parity (lane_work_parity[j])
            );

            localparam [2:0] LANE = j;

            assign lane_write[j] = hop[3] & lane_has_run[j];

            // Descriptor: parity, run, first sequence, domain. The queue takes it only from a
            // working lane, whose head copy equals S1.
            assign lane_desc[22*j +: 22] = {lane_work_parity[j], lane_run[4*j +: 4], lane_work_head[12*j +: 12], s1_beat, LANE};

            // A lane works only on a head that it loaded with the beat.
            always @(posedge clk_core) begin
                if (checks_armed && core_rst_n && (lane_starting[j] || lane_working[j]))
                    lane_head_loaded: assert (lane_work_head[12*j +: 12] == s1_head[12*j +: 12]
                                              && lane_work_parity[j] == s1_parity[j]);
            end
        end
    endgenerate

    // BANKS
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            ord_bank #(
                .WINDOW_SLOTS(WINDOW_SLOTS)
            ) u_bank (
                .clk        (clk_bank[k]),
                .rst_n      (core_rst_n),
                .scan_en    (scan_en),
                .set_valid  (set_valid & (set_bank == k)),
                .set_window (set_window),
                .set_slot_low (set_slot_low),
                .set_slot_high(set_slot_high),
                .set_hit    (bank_hit[k]),
                .clear_valid(lane_write & {8{s1_beat == k}}),
                .clear_mask (lane_clear_mask),
                .slots      (bank_slots[k]),
                .occupied   (bank_occupied[k])
            );
        end
    endgenerate

    // COMPLETIONS
    ord_cpl_in #(
        .WINDOW_SLOTS(WINDOW_SLOTS),
        .SLOT_BITS   (SLOT_BITS)
    ) u_cpl_in (
        .clk_port    (clk_core),
        .clk         (clk_completion),
        .clk_token   (clk_token),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .cpl_valid   (cpl_valid),
        .cpl_domain  (cpl_data[4:0]),
        .cpl_sequence(cpl_data[16:5]),
        .cpl_ready   (cpl_ready),
        .captured    (cpl_captured),
        .hop_write   (hop[3]),
        .hop_leave   (hop[4]),
        .beat        (s1_beat),
        .token_head  (s1_head),
        .keep_run    (lane_keep_run),
        .keep_head   (lane_new_head),
        .keep_moves  (lane_has_run),
        .set_valid   (set_valid),
        .set_bank    (set_bank),
        .set_window  (set_window),
        .set_slot_low (set_slot_low),
        .set_slot_high(set_slot_high),
        .set_hit     (bank_hit),
        .accepted    (cpl_accepted),
        .range_drop  (cpl_range_drop),
        .dup_drop    (cpl_dup_drop),
        .judged      (cpl_judged),
        .busy        (completion_busy)
    );

    // DESCRIPTOR QUEUE
    ord_desc_queue u_desc_queue (
        .clk        (clk_queue),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .plan       (hop[3]),
        .write      (hop[4]),
        .has_run    (lane_has_run),
        .write_desc (lane_desc),
        .room       (queue_room),
        .queued     (desc_queued),
        .queued_any (desc_queued_any),
        .rel_valid  (rel_valid),
        .rel_data   (rel_data),
        .rel_ready  (rel_ready),
        .busy       (queue_busy)
    );

    // REGISTERS
    ord_tile_regs u_tile_regs (
        .clk_core      (clk_registers),
        .rst_core_n    (core_rst_n),
        .rst_ring_n    (rst_ring_n),
        .scan_en       (scan_en),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_err       (reg_err),
        .cpl_accepted  (cpl_accepted),
        .cpl_range_drop(cpl_range_drop),
        .cpl_dup_drop  (cpl_dup_drop),
        .parity_errors (parity_errors_q),
        .desc_queued   (desc_queued),
        .busy          (registers_busy)
    );

    ord_ring_node u_ring_node (
        .clk_ring      (clk_ring),
        .rst_ring_n    (rst_ring_n),
        .rst_core_n    (core_rst_n),
        .scan_en       (scan_en),
        .node_id       ({1'b0, tile_id}),
        .id_value      ({13'd0, tile_id}),
        .ring_in_valid (ring_in_valid),
        .ring_in_ready (ring_in_ready),
        .ring_in_start (ring_in_start),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_ready(ring_out_ready),
        .ring_out_start(ring_out_start),
        .ring_out_data (ring_out_data),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_err       (reg_err)
    );

endmodule
