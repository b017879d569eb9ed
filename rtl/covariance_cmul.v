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

    wire signed [2*WIDTH-1:0] re_re;
    wire signed [2*WIDTH-1:0] im_im;
    wire signed [2*WIDTH-1:0] im_re;
    wire signed [2*WIDTH-1:0] re_im;

    // a times conj(b)
    assign re_re = a_re * b_re;
    assign im_im = a_im * b_im;
    assign im_re = a_im * b_re;
    assign re_im = a_re * b_im;

    assign product_re = re_re + im_im;
    assign product_im = im_re - re_im;

endmodule
