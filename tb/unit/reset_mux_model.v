// Reset bypass mux, simulation model

module reset_mux (
    input  wire functional_rst_n,
    input  wire test_rst_n,
    input  wire scan_mode,
    output wire rst_n_out
);

    assign rst_n_out = scan_mode ? test_rst_n : functional_rst_n;

endmodule
