// Covariance accumulator register

module covariance_accumulator #(
    parameter WIDTH = 31,
    parameter ADDEND = 27
) (
    input  wire                     clk,
    input  wire                     scan_en,
    input  wire                     enable,
    input  wire                     first,
    input  wire signed [ADDEND-1:0] addend_re,
    input  wire signed [ADDEND-1:0] addend_im,
    output reg  signed [WIDTH-1:0]  sum_re,
    output reg  signed [WIDTH-1:0]  sum_im
);

    wire                    gated_clk;
    wire signed [WIDTH-1:0] start_re;
    wire signed [WIDTH-1:0] start_im;
    wire signed [WIDTH-1:0] term_re;
    wire signed [WIDTH-1:0] term_im;

    clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // sign-extend the term
    generate
        if (WIDTH > ADDEND) begin : extend
            assign term_re = {{(WIDTH - ADDEND){addend_re[ADDEND-1]}}, addend_re};
            assign term_im = {{(WIDTH - ADDEND){addend_im[ADDEND-1]}}, addend_im};
        end else begin : same
            assign term_re = addend_re;
            assign term_im = addend_im;
        end
    endgenerate

    // restart on the first term
    assign start_re = first ? {WIDTH{1'b0}} : sum_re;
    assign start_im = first ? {WIDTH{1'b0}} : sum_im;

    always @(posedge gated_clk) begin
        sum_re <= start_re + term_re;
        sum_im <= start_im + term_im;
    end

endmodule
