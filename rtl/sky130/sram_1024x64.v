// SRAM wrapper 1024x64, sky130

module sram_1024x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [9:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] bank_dout [0:1];
    reg         read_done;
    wire        read_clk;
    reg         read_bank;

    genvar bank;
    genvar half;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (half = 0; half < 2; half = half + 1) begin : g_half
                sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
                    .clk0(clk),
                    .csb0(~(en & (addr[9] == bank))),
                    .web0(~we),
                    .wmask0(4'hf),
                    .addr0(addr[8:0]),
                    .din0(wdata[32*half +: 32]),
                    .dout0(bank_dout[bank][32*half +: 32]),
                    .clk1(clk),
                    .csb1(1'b1),
                    .addr1(9'd0),
                    .dout1()
                );
            end
        end
    endgenerate

    // the macros answer after the falling edge; register on the next rising edge
    always @(posedge clk) begin
        read_done <= en & ~we;
        read_bank <= addr[9];
    end

    // Clock the read register only in the cycle after a read
    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        rdata <= bank_dout[read_bank];
    end

endmodule
