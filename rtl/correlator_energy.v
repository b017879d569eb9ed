// Correlator segment energy

module correlator_energy (
    input  wire [27:0] scaled,
    output wire [27:0] energy
);

    wire signed [13:0] part_i = scaled[13:0];
    wire signed [13:0] part_q = scaled[27:14];

    wire signed [27:0] square_i = part_i * part_i;
    wire signed [27:0] square_q = part_q * part_q;

    assign energy = square_i + square_q;

endmodule
