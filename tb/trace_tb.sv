// Port trace testbench

`timescale 1ns/1ps

module trace_tb;

    // Both clocks come from fixed delays. The register clock phase is an odd number of picoseconds,
    // while every clk edge falls on an even one, so edges of the two clocks never coincide and the
    // synchronizers resolve the same way in every simulation.
    localparam real CLK_HALF_NS = 4.854;
    localparam real REG_HALF_NS = 20.0;
    localparam real REG_PHASE_NS = 3.001;
    localparam real CLK_DRIVE_NS = 2.427;
    localparam real REG_DRIVE_NS = 10.0;

    localparam int RESET_CYCLES = 40;
    localparam int TRACE_START = 20;
    localparam int FILL_SNAPSHOTS = 982;
    localparam int FILL_GAP = 3;
    localparam int NOMINAL_GAP = 2682;
    localparam int DRAIN_CYCLES = 5000;
    localparam int POLL_INTERVAL = 2048;
    localparam int SNAPSHOT_TIMEOUT = 100000;
    localparam int MAX_SNAPSHOTS = 16384;

    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
    localparam logic [7:0] ADDR_SCALE = 8'h03;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_PEAK_WHERE = 8'h0E;
    localparam logic [7:0] ADDR_TABLE_ADDR = 8'h10;
    localparam logic [7:0] ADDR_TABLE_LO = 8'h11;
    localparam logic [7:0] ADDR_TABLE_HI = 8'h12;
    localparam logic [7:0] ADDR_MBIST_CONTROL = 8'h14;
    localparam logic [7:0] ADDR_MBIST_STATUS = 8'h15;
    localparam logic [7:0] ADDR_MBIST_FAIL = 8'h16;
    localparam logic [7:0] ADDR_MBIST_CYCLES = 8'h17;

    // memory test: a fault-free start, then one with the read of macro 3 at address 300 in element 4 of the
    // checkerboard inverted
    localparam logic [31:0] MBIST_START = 32'hB500_0001;
    localparam logic [31:0] MBIST_INJECT = 32'hB500_0001 | (32'd1 << 1) | (32'd3 << 2) | (32'd1 << 5)
                                           | (32'd4 << 6) | (32'd300 << 9);
    localparam int MBIST_SNAPSHOTS = 400;
    localparam int MBIST_POLL_INTERVAL = 256;
    localparam int MBIST_POLL_LIMIT = 200;

    // ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         snap_valid = 1'b0;
    logic         snap_channel = 1'b0;
    logic [191:0] snap_data = '0;
    logic         beam_ready = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;

    wire          snap_ready;
    wire          beam_valid;
    wire [15:0]   beam_i;
    wire [15:0]   beam_q;
    wire [7:0]    beam_soft;
    wire [7:0]    beam_tag;
    wire [4:0]    beam_doppler;
    wire [15:0]   beam_stamp;
    wire          beam_channel;
    wire          beam_first;
    wire          beam_last;
    wire          beam_error;
    wire          reg_ack;
    wire [31:0]   reg_rdata;
    wire [7:0]    scan_out;

    beamformer dut (
        .clk(clk),
        .rst_n(rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .snap_valid(snap_valid),
        .snap_ready(snap_ready),
        .snap_channel(snap_channel),
        .snap_data(snap_data),
        .beam_valid(beam_valid),
        .beam_ready(beam_ready),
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
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // clocks
    initial begin
        forever begin
            #(CLK_HALF_NS);
            clk = ~clk;
        end
    end

    initial begin
        #(REG_PHASE_NS);
        reg_clk = 1'b1;
        forever begin
            #(REG_HALF_NS);
            reg_clk = ~reg_clk;
        end
    end

    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // case files
    string test_name;
    string case_dir;
    int per_channel;
    int snapshot_count;
    logic [195:0] snapshot_mem [MAX_SNAPSHOTS];
    logic [63:0]  table_mem [256];
    logic [31:0]  setup_mem [4];

    // progress on stderr, so that stdout holds the trace alone
    function automatic void progress(string message);
        $fdisplay(32'h8000_0002, "[clk %0d] %s", cycle, message);
    endfunction

    // beam_ready pattern: short stalls every 61 cycles, a 40-cycle stall every 2003
    always @(posedge clk) begin
        #(CLK_DRIVE_NS);
        beam_ready = !((cycle % 61) < 3 || (cycle % 2003) < 40);
    end

    // trace: one line for every cycle in which an output differs from the line before
    logic [138:0] outputs;
    logic [138:0] last_outputs;
    bit           traced;
    int           trace_lines;
    int           samples_taken;
    int           beams_ended;

    assign outputs = {snap_ready, beam_valid, beam_i, beam_q, beam_soft, beam_tag, beam_doppler,
                      beam_stamp, beam_channel, beam_first, beam_last, beam_error, reg_ack,
                      reg_rdata, scan_out};

    always @(negedge clk) begin
        if (cycle >= TRACE_START && (!traced || outputs != last_outputs)) begin
            $display("%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, snap_ready, beam_valid,
                     beam_i, beam_q, beam_soft, beam_tag, beam_doppler, beam_stamp, beam_channel,
                     beam_first, beam_last, beam_error, reg_ack, reg_rdata, scan_out);
            last_outputs = outputs;
            traced = 1'b1;
            trace_lines++;
        end
        if (beam_valid && beam_ready) begin
            samples_taken++;
            if (beam_last)
                beams_ended++;
        end
    end

    // register port
    bit reg_busy;
    logic [31:0] reg_data;

    task automatic reg_edge();
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
    endtask

    task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata);
        int waited;
        while (reg_busy)
            reg_edge();
        reg_busy = 1'b1;
        reg_edge();
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        reg_req = 1'b1;
        waited = 0;
        do begin
            reg_edge();
            waited++;
        end while (!reg_ack && waited < 64);
        if (!reg_ack)
            progress($sformatf("no reg_ack for address 0x%02h", addr));
        reg_data = reg_rdata;
        reg_req = 1'b0;
        reg_edge();
        reg_busy = 1'b0;
    endtask

    // status reads in round robin while the snapshots stream
    bit polling;
    bit poller_done;

    task automatic poll_status();
        logic [7:0] addr;
        addr = ADDR_STATUS;
        while (polling) begin
            repeat (POLL_INTERVAL)
                reg_edge();
            if (polling) begin
                reg_access(1'b0, addr, 32'd0);
                addr = (addr == ADDR_PEAK_WHERE) ? ADDR_STATUS : addr + 8'd1;
            end
        end
        poller_done = 1'b1;
    endtask

    // runs one memory test, polls MBIST_STATUS until BUSY clears, and reads the results back
    task automatic memory_test(logic [31:0] control);
        int polls;
        reg_access(1'b1, ADDR_MBIST_CONTROL, control);
        polls = 0;
        do begin
            repeat (MBIST_POLL_INTERVAL)
                reg_edge();
            reg_access(1'b0, ADDR_MBIST_STATUS, 32'd0);
            polls++;
        end while (reg_data[0] && polls < MBIST_POLL_LIMIT);
        reg_access(1'b0, ADDR_MBIST_FAIL, 32'd0);
        reg_access(1'b0, ADDR_MBIST_CYCLES, 32'd0);
        progress($sformatf("memory test 0x%08h done after %0d polls", control, polls));
    endtask

    // snapshots at the fill rate across two memory tests, which hold them while they run
    task automatic memory_test_case();
        fork
            push_snapshots();
        join_none
        repeat (100)
            reg_edge();
        memory_test(MBIST_START);
        memory_test(MBIST_INJECT);
        repeat (100)
            reg_edge();
        for (int addr = 0; addr <= ADDR_MBIST_CYCLES; addr++)
            reg_access(1'b0, addr[7:0], 32'd0);
        repeat (4)
            reg_edge();
    endtask

    // snapshots, fast through the fill and then at the nominal interval
    task automatic push_snapshots();
        bit taken;
        int waited;
        for (int index = 0; index < snapshot_count; index++) begin
            snap_valid = 1'b1;
            snap_channel = snapshot_mem[index][192];
            snap_data = snapshot_mem[index][191:0];
            waited = 0;
            do begin
                @(negedge clk);
                taken = snap_ready;
                @(posedge clk);
                #(CLK_DRIVE_NS);
                waited++;
            end while (!taken && waited < SNAPSHOT_TIMEOUT);
            snap_valid = 1'b0;
            if (!taken) begin
                progress($sformatf("snapshot %0d not taken in %0d cycles", index, SNAPSHOT_TIMEOUT));
                return;
            end
            if (index % 100 == 99)
                progress($sformatf("%0d snapshots pushed, %0d beam samples taken", index + 1, samples_taken));
            repeat ((index < FILL_SNAPSHOTS ? FILL_GAP : NOMINAL_GAP) - 1) begin
                @(posedge clk);
                #(CLK_DRIVE_NS);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/small";
        if (!$value$plusargs("per_channel=%d", per_channel))
            per_channel = 560;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "beams";

        // load the case
        $readmemh({case_dir, "/table.hex"}, table_mem);
        $readmemh({case_dir, "/setup.hex"}, setup_mem);
        snapshot_count = 2 * per_channel;
        if (test_name == "memory")
            snapshot_count = MBIST_SNAPSHOTS;
        if (snapshot_count > int'(setup_mem[3]))
            snapshot_count = int'(setup_mem[3]);
        $readmemh({case_dir, "/snapshots.hex"}, snapshot_mem, 0, snapshot_count - 1);
        progress($sformatf("case %s, %0d snapshots", case_dir, snapshot_count));

        // hold both resets, then release them together
        repeat (RESET_CYCLES)
            @(posedge clk);
        #(CLK_DRIVE_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (8)
            reg_edge();

        if (test_name == "memory") begin
            memory_test_case();
            progress($sformatf("done: %0d trace lines, %0d beam samples taken, %0d beams ended",
                               trace_lines, samples_taken, beams_ended));
            $finish;
        end

        // reference table and configuration
        reg_access(1'b1, ADDR_TABLE_ADDR, 32'd0);
        for (int word = 0; word < 256; word++) begin
            reg_access(1'b1, ADDR_TABLE_LO, table_mem[word][31:0]);
            reg_access(1'b1, ADDR_TABLE_HI, table_mem[word][63:32]);
        end
        progress("table loaded");
        reg_access(1'b1, ADDR_THRESHOLD, setup_mem[0]);
        reg_access(1'b1, ADDR_SCALE, setup_mem[1]);
        reg_access(1'b1, ADDR_CONTROL, setup_mem[2]);

        // snapshots with status polling beside them
        @(posedge clk);
        #(CLK_DRIVE_NS);
        polling = 1'b1;
        fork
            poll_status();
        join_none
        push_snapshots();
        repeat (DRAIN_CYCLES)
            @(posedge clk);
        polling = 1'b0;
        while (!poller_done)
            reg_edge();

        // every register once at the end
        for (int addr = 0; addr <= ADDR_TABLE_LO; addr++)
            reg_access(1'b0, addr[7:0], 32'd0);
        repeat (4)
            reg_edge();

        progress($sformatf("done: %0d trace lines, %0d beam samples taken, %0d beams ended",
                           trace_lines, samples_taken, beams_ended));
        $finish;
    end

endmodule
