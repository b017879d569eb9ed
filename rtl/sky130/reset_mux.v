// Reset bypass mux, sky130

module reset_mux (
    input  wire functional_rst_n,
    input  wire test_rst_n,
    input  wire scan_mode,
    output wire rst_n_out
);

    sky130_fd_sc_hd__mux2_1 u_cell (
        .A0(functional_rst_n),
        .A1(test_rst_n),
        .S(scan_mode),
        .X(rst_n_out)
    );

endmodule
