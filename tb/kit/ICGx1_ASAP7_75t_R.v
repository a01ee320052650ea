// Behavioural clock gate for simulation: enable latched while the clock is low.
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    logic enable_latched;

    always_latch
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
