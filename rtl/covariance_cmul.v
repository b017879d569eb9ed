// Conjugate complex product

module covariance_cmul #(
    parameter WIDTH = 13
) (
    input  wire signed [WIDTH-1:0] a_re,
    input  wire signed [WIDTH-1:0] a_im,
    input  wire signed [WIDTH-1:0] b_re,
    input  wire signed [WIDTH-1:0] b_im,
    output wire signed [2*WIDTH:0] product_re,
    output wire signed [2*WIDTH:0] product_im
);

    // a times conj(b) with three multiplies
    wire signed [WIDTH:0]     a_sum = a_re + a_im;
    wire signed [WIDTH:0]     b_sum = b_re + b_im;
    wire signed [WIDTH:0]     b_difference = b_re - b_im;
    wire signed [2*WIDTH+1:0] common = b_re * a_sum;
    wire signed [2*WIDTH+1:0] real_part = a_re * b_sum;
    wire signed [2*WIDTH+1:0] imag_part = a_im * b_difference;

    assign product_re = common - imag_part;
    assign product_im = common - real_part;

endmodule
