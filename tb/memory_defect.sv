// Memory defect for the sign-off bench's memory test
//
// The kit's SRAM models never fail, and the memory test's injection inverts a whole expected word, so
// the first failing bit that the test records is always bit 0. This file gives the bench one defect
// in a chosen macro: once armed, one bit of one word flips right after the test's first write of that
// word, so that the next read of it fails in that bit alone. It is bound into every 512x64 macro
// model by module name, so it stands in the RTL and in both netlists alike, and it acts only while the
// bench has armed it for the macro whose instance path holds the target's name.

package bench_defect;
    bit    armed = 1'b0;    // set by the bench for one test; cleared by the flip
    string target = "";     // part of the macro instance's path, such as u_cov_ram
    int    address = 0;     // word to flip
    int    bit_index = 0;   // bit to flip
    int    flips = 0;       // flips made
endpackage

module memory_defect #(
    parameter int ADDR_WIDTH = 9
) (
    input logic                  A_BIST_CLK,
    input logic                  A_BIST_EN,
    input logic                  A_BIST_MEN,
    input logic                  A_BIST_WEN,
    input logic [ADDR_WIDTH-1:0] A_BIST_ADDR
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
            i_SRAM_1P_behavioral_bm_bist.memory[bench_defect::address][bench_defect::bit_index] =
                !i_SRAM_1P_behavioral_bm_bist.memory[bench_defect::address][bench_defect::bit_index];
            bench_defect::armed = 1'b0;
            bench_defect::flips++;
            $display("  memory defect: bit %0d of word %0d flipped in %s", bench_defect::bit_index,
                     bench_defect::address, path);
        end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_defect u_defect (.*);
