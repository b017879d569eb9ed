// Four-state reset check of beamformer

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS = 9.708;
    localparam real REG_PERIOD_NS = 40.0;
    localparam real RESET_NS = 200.0;
    localparam int CHECK_CYCLES = 400;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;

    wire         snap_ready;
    wire         beam_valid;
    wire [15:0]  beam_i;
    wire [15:0]  beam_q;
    wire [7:0]   beam_soft;
    wire [7:0]   beam_tag;
    wire [4:0]   beam_doppler;
    wire [15:0]  beam_stamp;
    wire         beam_channel;
    wire         beam_first;
    wire         beam_last;
    wire         beam_error;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [7:0]   scan_out;

    // every input idle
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
        .beam_ready(1'b1),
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
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #7.3;
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end

    int unknown_cycles = 0;
    bit checking = 1'b0;

    // the core outputs at every clk edge, the register acknowledge at every reg_clk edge
    always @(posedge clk)
        if (checking && $isunknown({snap_ready, beam_valid, beam_first, beam_last, beam_error, scan_out})) begin
            unknown_cycles++;
            if (unknown_cycles <= 10)
                $error("unknown control output at %0.1f ns: snap_ready %b beam_valid %b first %b last %b error %b scan_out %b",
                       $realtime, snap_ready, beam_valid, beam_first, beam_last, beam_error, scan_out);
        end

    always @(posedge reg_clk)
        if (checking && $isunknown(reg_ack)) begin
            unknown_cycles++;
            if (unknown_cycles <= 10)
                $error("unknown reg_ack at %0.1f ns", $realtime);
        end

    initial begin
        // both resets from an unknown start
        #1.1;
        $display("before the resets: snap_ready %b beam_valid %b reg_ack %b", snap_ready, beam_valid, reg_ack);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        $display("resets asserted with every register unknown");
        repeat (2) @(posedge reg_clk);
        checking = 1'b1;
        #(RESET_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        $display("resets released at %0.1f ns", $realtime);

        // watch the idle block after the release
        repeat (CHECK_CYCLES) @(posedge clk);
        checking = 1'b0;
        if (unknown_cycles == 0) begin
            $display("control outputs known in reset and for %0d clk cycles after it", CHECK_CYCLES);
            $display("RESET-X PASS");
        end else begin
            $error("%0d edges with an unknown control output", unknown_cycles);
            $display("RESET-X FAIL");
        end
        $finish;
    end

endmodule
