// Reset bypass mux, IHP SG13G2

module reset_mux (
    input  wire functional_rst_n,
    input  wire test_rst_n,
    input  wire scan_mode,
    output wire rst_n_out
);

    sg13g2_mux2_1 u_cell (
        .A0(functional_rst_n),
        .A1(test_rst_n),
        .S(scan_mode),
        .X(rst_n_out)
    );

endmodule
