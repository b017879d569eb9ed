// Model of the kit's 512x64 SRAM with a memory defect for the sign-off bench's memory test
//
// The kit's SRAM models never fail, and the memory test's injection inverts a whole expected word, so
// the first failing bit that the test records is always bit 0. This model is the kit's behavioural
// core with its ports as the kit's own model connects them, plus one defect that the bench can arm
// through the package below: one bit of one word flips right after the memory test's first write of
// that word, so that the next read of it fails in that bit alone. The defect acts only in the macro
// whose instance path holds the armed target's name, and only once; unarmed, the model is the kit's.
// The sign-off configuration names this file as the macro's model, and the bench runner uses it too.

package bench_defect;
    bit    armed = 1'b0;    // set by the bench for one test; cleared by the flip
    string target = "";     // part of the macro instance's path, such as u_cov_ram
    int    address = 0;     // word to flip
    int    bit_index = 0;   // bit to flip
    int    flips = 0;       // flips made
endpackage

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(64),
        .P_ADDR_WIDTH(9)
    ) u_core (
        .A_CLK(A_CLK),
        .A_MEN(A_MEN),
        .A_WEN(A_WEN),
        .A_REN(A_REN),
        .A_ADDR(A_ADDR),
        .A_DLY(A_DLY),
        .A_DIN(A_DIN),
        .A_DOUT(A_DOUT),
        .A_BM(A_BM),
        .A_BIST_CLK(A_BIST_CLK),
        .A_BIST_EN(A_BIST_EN),
        .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN),
        .A_BIST_REN(A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM)
    );

    string path;
    bit    pending = 1'b0;

    initial path = $sformatf("%m");

    function automatic bit in_path(string part);
        if (part.len() == 0)
            return 1'b0;
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // the write is taken at the rising edge, and the word is changed at the falling edge after it
    always @(posedge A_BIST_CLK)
        pending <= bench_defect::armed && A_BIST_EN && A_BIST_MEN && A_BIST_WEN
                   && int'(A_BIST_ADDR) == bench_defect::address && in_path(bench_defect::target);

    always @(negedge A_BIST_CLK)
        if (pending) begin
            u_core.memory[bench_defect::address][bench_defect::bit_index] =
                !u_core.memory[bench_defect::address][bench_defect::bit_index];
            bench_defect::armed = 1'b0;
            bench_defect::flips++;
            $display("  memory defect: bit %0d of word %0d flipped in %s", bench_defect::bit_index,
                     bench_defect::address, path);
        end

endmodule
