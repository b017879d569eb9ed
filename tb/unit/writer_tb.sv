// Snapshot writer unit testbench

`timescale 1ns / 1ps

module writer_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         snap_valid = 1'b0;
    logic         snap_ready;
    logic         snap_channel = 1'b0;
    logic [191:0] snap_data = '0;
    logic         search_enable = 1'b0;
    logic         ring_we;
    logic [9:0]   ring_addr;
    logic [191:0] ring_wdata;
    logic         search_req_valid;
    logic         search_req_channel;
    logic [15:0]  search_req_stamp;
    logic         search_req_take = 1'b0;
    logic [15:0]  written_stamp0;
    logic [15:0]  written_stamp1;
    logic [1:0]   filling;

    always #4.854 clk = ~clk;

    snapshot_writer dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .snap_valid(snap_valid),
        .snap_ready(snap_ready),
        .snap_channel(snap_channel),
        .snap_data(snap_data),
        .search_enable(search_enable),
        .ring_we(ring_we),
        .ring_addr(ring_addr),
        .ring_wdata(ring_wdata),
        .search_req_valid(search_req_valid),
        .search_req_channel(search_req_channel),
        .search_req_stamp(search_req_stamp),
        .search_req_take(search_req_take),
        .written_stamp0(written_stamp0),
        .written_stamp1(written_stamp1),
        .filling(filling)
    );

    // reference state
    typedef struct {
        logic         channel;
        logic [191:0] data;
    } snapshot_t;

    typedef struct {
        logic        channel;
        logic [15:0] stamp;
    } request_t;

    snapshot_t buffer[$];
    request_t  requests[$];
    int        written[2];
    int        errors = 0;

    // stimulus settings
    int valid_percent = 0;
    int take_percent = 0;
    int channel_mode = 0;
    int enable_toggle_percent = 0;
    logic enable_setting = 1'b0;
    logic enable_before = 1'b0;

    // coverage
    int ready_low_cycles = 0;
    int request_full_stalls = 0;
    int requests_seen = 0;
    int fill_edges = 0;
    int both_accept_and_write = 0;
    int wraps = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t: %s", $time, what);
    endtask

    function automatic logic [191:0] random_data();
        logic [191:0] value;
        for (int word = 0; word < 6; word++)
            value[32*word +: 32] = $urandom;
        return value;
    endfunction

    // one cycle: drive, check, then advance the reference
    task automatic cycle();
        snapshot_t  incoming;
        snapshot_t  head;
        logic       need_request;
        logic       expect_write;
        logic       accept;
        logic       take;
        logic [15:0] stamp;

        @(negedge clk);
        snap_valid = ($urandom_range(99) < valid_percent);
        case (channel_mode)
            0: snap_channel = $urandom_range(1);
            1: snap_channel = 1'b0;
            2: snap_channel = 1'b1;
            default: snap_channel = ~snap_channel;
        endcase
        snap_data = random_data();
        search_req_take = search_req_valid && ($urandom_range(99) < take_percent);
        if ($urandom_range(999) < enable_toggle_percent)
            enable_setting = ~enable_setting;
        enable_before = search_enable;
        search_enable = enable_setting;
        #1;

        if (!rst_n) begin
            if (snap_ready !== 1'b0)
                fail("snap_ready high in reset");
            return;
        end

        // port and buffer
        if (snap_ready !== (buffer.size() < 2))
            fail($sformatf("snap_ready %b with %0d buffered", snap_ready, buffer.size()));
        if (!snap_ready)
            ready_low_cycles++;
        accept = snap_valid && snap_ready;

        // ring write
        expect_write = 1'b0;
        need_request = 1'b0;
        if (buffer.size() > 0) begin
            head = buffer[0];
            need_request = enable_before && (written[head.channel] >= 491);
            expect_write = !need_request || (requests.size() < 2);
            if (!expect_write)
                request_full_stalls++;
        end
        if (ring_we !== expect_write)
            fail($sformatf("ring_we %b, expected %b", ring_we, expect_write));
        if (expect_write && ring_we) begin
            stamp = written[head.channel][15:0];
            if (ring_addr !== {head.channel, stamp[8:0]})
                fail($sformatf("ring_addr %h, expected %h", ring_addr, {head.channel, stamp[8:0]}));
            if (ring_wdata !== head.data)
                fail("ring_wdata differs from the buffered snapshot");
        end
        if (accept && expect_write)
            both_accept_and_write++;

        // stamps and fill flags
        if (written_stamp0 !== written[0][15:0] || written_stamp1 !== written[1][15:0])
            fail($sformatf("written stamps %0d %0d, expected %0d %0d", written_stamp0,
                           written_stamp1, written[0][15:0], written[1][15:0]));
        if (filling !== {written[1] < 492, written[0] < 492})
            fail($sformatf("filling %b with %0d and %0d written", filling, written[0], written[1]));

        // request queue
        if (search_req_valid !== (requests.size() > 0))
            fail($sformatf("search_req_valid %b with %0d requests", search_req_valid, requests.size()));
        else if (requests.size() > 0 && (search_req_channel !== requests[0].channel
                                           || search_req_stamp !== requests[0].stamp))
            fail($sformatf("request %0d/%0d, expected %0d/%0d", search_req_channel, search_req_stamp,
                           requests[0].channel, requests[0].stamp));

        // advance
        take = search_req_take && search_req_valid;
        if (take)
            void'(requests.pop_front());
        if (expect_write) begin
            void'(buffer.pop_front());
            if (need_request) begin
                requests.push_back('{head.channel, written[head.channel][15:0]});
                requests_seen++;
            end
            written[head.channel]++;
            if (written[head.channel] == 492)
                fill_edges++;
            if (written[head.channel] == 65536)
                wraps++;
        end
        if (accept) begin
            incoming.channel = snap_channel;
            incoming.data = snap_data;
            buffer.push_back(incoming);
        end
    endtask

    task automatic run(input int cycles);
        for (int count = 0; count < cycles; count++)
            cycle();
    endtask

    task automatic apply_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        buffer.delete();
        requests.delete();
        written[0] = 0;
        written[1] = 0;
        run(cycles);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    initial begin
        written[0] = 0;
        written[1] = 0;

        $display("writer: reset");
        valid_percent = 50;
        apply_reset(5);

        $display("writer: fill both channels, slow correlator");
        enable_setting = 1'b1;
        valid_percent = 40;
        take_percent = 3;
        run(2600);

        $display("writer: back-to-back snapshots");
        valid_percent = 100;
        take_percent = 50;
        channel_mode = 3;
        run(400);
        take_percent = 0;
        run(50);
        take_percent = 100;
        run(50);

        $display("writer: search enable toggling");
        channel_mode = 0;
        valid_percent = 60;
        take_percent = 20;
        enable_toggle_percent = 30;
        run(3000);
        enable_toggle_percent = 0;

        $display("writer: reset in mid-traffic");
        enable_setting = 1'b1;
        take_percent = 5;
        apply_reset(3);
        valid_percent = 80;
        run(1100);

        $display("writer: one channel past its stamp wrap");
        enable_setting = 1'b0;
        channel_mode = 2;
        valid_percent = 100;
        take_percent = 100;
        run(66000);
        enable_setting = 1'b1;
        take_percent = 30;
        run(200);

        $display("writer: %0d requests, %0d fill edges, %0d request stalls, %0d cycles not ready, %0d wraps",
                 requests_seen, fill_edges, request_full_stalls, ready_low_cycles, wraps);
        if (fill_edges < 3 || request_full_stalls == 0 || ready_low_cycles == 0
            || both_accept_and_write == 0 || wraps == 0)
            fail("a planned case was not reached");

        if (errors == 0)
            $display("PASS writer");
        else
            $display("FAIL writer: %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #10ms;
        $display("FAIL writer: watchdog");
        $finish;
    end

endmodule
