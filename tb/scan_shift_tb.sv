// Scan shift through every chain of the layout netlist

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;
    localparam int FLUSH = 64;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         reg_rst_n = 1'b1;
    logic         scan_en = 1'b1;
    logic         scan_mode = 1'b1;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    wire          snap_ready;
    wire          beam_valid;
    wire  [15:0]  beam_i;
    wire  [15:0]  beam_q;
    wire  [7:0]   beam_soft;
    wire  [7:0]   beam_tag;
    wire  [4:0]   beam_doppler;
    wire  [15:0]  beam_stamp;
    wire          beam_channel;
    wire          beam_first;
    wire          beam_last;
    wire          beam_error;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    // Both clocks run in phase while shifting
    always #(PERIOD / 2) begin
        clk = ~clk;
        reg_clk = ~reg_clk;
    end

    beamformer dut (
        .clk(clk),
        .rst_n(rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .snap_valid(1'b0),
        .snap_ready(snap_ready),
        .snap_channel(1'b0),
        .snap_data(192'd0),
        .beam_valid(beam_valid),
        .beam_ready(1'b0),
        .beam_i(beam_i),
        .beam_q(beam_q),
        .beam_soft(beam_soft),
        .beam_tag(beam_tag),
        .beam_doppler(beam_doppler),
        .beam_stamp(beam_stamp),
        .beam_channel(beam_channel),
        .beam_first(beam_first),
        .beam_last(beam_last),
        .beam_error(beam_error),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    int lengths[CHAINS];
    int longest;
    int cycles;
    bit sent[CHAINS][$];
    int errors[CHAINS];
    int first_error[CHAINS];
    logic [31:0] lfsr[CHAINS];

    function automatic logic [31:0] step(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
                $fatal(1, "no +length%0d given", chain);
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
            lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
            errors[chain] = 0;
            first_error[chain] = -1;
        end
        cycles = 2 * longest + FLUSH;
        $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);

        // Drive each bit half a period ahead of the rising edge, and compare scan_out just
        // before the edge with the bit sent the chain's length of cycles earlier
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= lengths[chain] && scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
                    if (first_error[chain] < 0) begin
                        first_error[chain] = cycle;
                    end
                    errors[chain]++;
                end
                lfsr[chain] = step(lfsr[chain]);
                scan_in[chain] = lfsr[chain][0];
                sent[chain].push_back(lfsr[chain][0]);
            end
            if (cycle % 500 == 499) begin
                $display("  cycle %0d of %0d", cycle + 1, cycles);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                $display("chain %0d: %0d flops, %0d bits out as sent", chain, lengths[chain], cycles - lengths[chain]);
            end else begin
                $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain, lengths[chain],
                    errors[chain], cycles - lengths[chain], first_error[chain]);
            end
        end
        if (errors.sum() == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule

// Clock gate with test enable: the enable latch is open while the clock is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @* begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
