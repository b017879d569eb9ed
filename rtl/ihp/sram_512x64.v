// SRAM wrapper 512x64, IHP SG13G2

module sram_512x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] macro_dout;
    reg         read_done;
    wire        read_clk;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(en),
        .A_WEN(en & we),
        .A_REN(en & ~we),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({9{1'b0}}),
        .A_BIST_DIN({64{1'b0}}),
        .A_BIST_BM({64{1'b0}})
    );

    // register the read at the macro pins
    always @(posedge clk) begin
        read_done <= en & ~we;
    end

    // Clock the read register only in the cycle after a read
    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        rdata <= macro_dout;
    end

endmodule
