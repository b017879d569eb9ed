// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Select the pin in scan mode through one mux cell. Synthesis merged a plain
    // mux into the reset net with a term of stage2 and the pin, which gave the
    // raw reset a path to every flop in functional mode.
    reset_mux u_bypass (
        .functional_rst_n(stage2),
        .test_rst_n(rst_n_in),
        .scan_mode(scan_mode),
        .rst_n_out(rst_n_out)
    );

endmodule
