// SRAM wrapper 256x64, sky130

module sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] macro_dout;
    reg         read_done;
    wire        read_clk;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
                .clk0(clk),
                .csb0(~en),
                .web0(~we),
                .wmask0(4'hf),
                .addr0(addr),
                .din0(wdata[32*half +: 32]),
                .dout0(macro_dout[32*half +: 32]),
                .clk1(clk),
                .csb1(1'b1),
                .addr1(8'd0),
                .dout1()
            );
        end
    endgenerate

    // the macros answer after the falling edge; register on the next rising edge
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
