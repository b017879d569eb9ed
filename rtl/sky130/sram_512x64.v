// SRAM wrapper 512x64, sky130

module sram_512x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [1:0]  half_we,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata,

    input  wire        test_select,
    input  wire        test_enable,
    input  wire        test_write,
    input  wire [8:0]  test_addr,
    input  wire        test_value,
    input  wire        test_checker
);

    wire [63:0] macro_dout;
    reg         read_done;
    wire        read_clk;

    // test pattern, inverted on odd bits and odd addresses over the checkerboard
    wire even_bit = test_value ^ (test_checker & test_addr[0]);
    wire odd_bit = test_value ^ (test_checker & ~test_addr[0]);

    // The test takes port 0 through a multiplexer while test_select is high
    wire        port_en = test_select ? test_enable : en;
    wire        port_we = test_select ? test_write : we;
    wire [8:0]  port_addr = test_select ? test_addr : addr;
    wire [63:0] port_wdata = test_select ? {32{odd_bit, even_bit}} : wdata;
    wire [1:0]  port_half = test_select ? 2'b11 : half_we;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
                .clk0(clk),
                .csb0(~port_en),
                .web0(~port_we),
                .wmask0({4{port_half[half]}}),
                .addr0(port_addr),
                .din0(port_wdata[32*half +: 32]),
                .dout0(macro_dout[32*half +: 32]),
                .clk1(clk),
                .csb1(1'b1),
                .addr1(9'd0),
                .dout1()
            );
        end
    endgenerate

    // the macros answer after the falling edge; register on the next rising edge
    always @(posedge clk) begin
        read_done <= port_en & ~port_we;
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
