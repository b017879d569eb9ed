// SRAM wrapper 512x64, IHP SG13G2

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

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(en),
        .A_WEN(en & we),
        .A_REN(en & ~we),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({{32{half_we[1]}}, {32{half_we[0]}}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(test_select),
        .A_BIST_MEN(test_enable),
        .A_BIST_WEN(test_enable & test_write),
        .A_BIST_REN(test_enable & ~test_write),
        .A_BIST_ADDR(test_addr),
        .A_BIST_DIN({32{odd_bit, even_bit}}),
        .A_BIST_BM({64{1'b1}})
    );

    // register the read at the macro pins
    always @(posedge clk) begin
        read_done <= (en & ~we) | (test_enable & ~test_write);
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

    // The select switches the macro's clock and pins over, so no access may be
    // sampled at the edge before or after it changes. A simulation that starts
    // with the reset already low clears the flops only at the first edge, so
    // the values seen at the second edge are the first that the reset has set,
    // and the check compares each edge from the third on with the one before.
    // These registers feed only the check, so synthesis removes them with it.
    reg [1:0] check_edges;
    reg       select_before;
    reg       access_before;

    initial check_edges = 2'd0;

    always @(posedge clk) begin
        if (check_edges != 2'd2)
            check_edges <= check_edges + 2'd1;
        select_before <= test_select;
        access_before <= en | test_enable;
        if (check_edges == 2'd2 && (en || test_enable || access_before))
            enable_around_select: assert (test_select == select_before);
    end

endmodule
