// Head advance by a run, with the new head's parity predicted from a duplicated carry chain.
module ord_head_add (
    input  wire [11:0] head,
    input  wire        head_parity,
    input  wire [3:0]  run,           // 0..8, feeds the adder
    input  wire [7:0]  run_mask,      // the same run as a thermometer, bit k set when run > k
    output wire [11:0] sum,
    output wire        sum_parity
);

    // ADDER
    assign sum = head + {8'd0, run};

    // DUPLICATED CARRY CHAIN
    // The chain takes its addend from run_mask, which is a separate register from run in the
    // lane. Synthesis cannot prove the two registers equal, so it can neither merge this chain
    // into the adder's carries nor rebuild the parity from the sum bits. A fault in either
    // carry path or either run register therefore shows as a parity error downstream.
    wire [3:0] addend;

    assign addend[3] = run_mask[7];
    assign addend[2] = run_mask[3] & ~run_mask[7];
    assign addend[1] = (run_mask[1] & ~run_mask[3]) | (run_mask[5] & ~run_mask[7]);
    assign addend[0] = (run_mask[0] & ~run_mask[1]) | (run_mask[2] & ~run_mask[3]) | (run_mask[4] & ~run_mask[5]) | (run_mask[6] & ~run_mask[7]);

    wire [11:0] carry;

    assign carry[0] = 1'b0;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_low
            assign carry[i + 1] = (head[i] & addend[i]) | ((head[i] | addend[i]) & carry[i]);
        end
        for (i = 4; i < 11; i = i + 1) begin : g_high
            assign carry[i + 1] = head[i] & carry[i];
        end
    endgenerate

    // PARITY
    assign sum_parity = head_parity ^ (^run) ^ (^carry);

endmodule
