// Correlator accumulator delay line

module correlator_delay #(
    parameter LANES = 6,
    parameter LONG_DEPTH = 40,
    parameter SHORT_DEPTH = 40
) (
    input  wire                acc_clk,
    input  wire                long_pass,
    input  wire [LANES*42-1:0] results,
    output wire [LANES*28-1:0] newest_scaled,
    output wire [LANES*42-1:0] delayed
);

    // Entry p holds the accumulator of the operation p + 1 places before
    // the first operation of the step in the multiplier. The accumulator of
    // an operation comes back one sample (DEPTH operations) later, so lane
    // l always reads entry DEPTH - 1 - l.
    reg [LONG_DEPTH*42-1:0] line;
    wire [LANES*42-1:0]     incoming;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : order
            assign incoming[(LANES-1-lane)*42 +: 42] = results[lane*42 +: 42];
            // energy input: 14 bits of each part, 7 dropped below
            assign newest_scaled[lane*28 +: 28] = {line[(LANES-1-lane)*42+28 +: 14],
                                                   line[(LANES-1-lane)*42+7 +: 14]};
            assign delayed[lane*42 +: 42] = long_pass ? line[(LONG_DEPTH-1-lane)*42 +: 42]
                                                      : line[(SHORT_DEPTH-1-lane)*42 +: 42];
        end
    endgenerate

    always @(posedge acc_clk) begin
        line <= {line[(LONG_DEPTH-LANES)*42-1:0], incoming};
    end

endmodule
