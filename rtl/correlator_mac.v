// Correlator multiply-accumulate

module correlator_mac (
    input  wire [23:0] sample,
    input  wire [7:0]  tap,
    input  wire        start,
    input  wire [41:0] previous,
    output wire [41:0] result
);

    wire signed [11:0] sample_i = sample[11:0];
    wire signed [11:0] sample_q = sample[23:12];
    wire signed [3:0]  tap_i = tap[3:0];
    wire signed [3:0]  tap_q = tap[7:4];

    // complex product, 16-bit parts
    wire signed [16:0] product_ii = sample_i * tap_i;
    wire signed [16:0] product_qq = sample_q * tap_q;
    wire signed [16:0] product_iq = sample_i * tap_q;
    wire signed [16:0] product_qi = sample_q * tap_i;
    wire signed [16:0] product_i = product_ii - product_qq;
    wire signed [16:0] product_q = product_iq + product_qi;

    // restart at the first sample of a segment
    wire signed [20:0] previous_i = start ? 21'sd0 : previous[20:0];
    wire signed [20:0] previous_q = start ? 21'sd0 : previous[41:21];

    wire signed [20:0] result_i = previous_i + {{4{product_i[16]}}, product_i};
    wire signed [20:0] result_q = previous_q + {{4{product_q[16]}}, product_q};

    assign result = {result_q, result_i};

endmodule
