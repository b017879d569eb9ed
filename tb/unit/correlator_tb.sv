// Correlator unit testbench

`timescale 1ns / 1ps

module correlator_tb;

    parameter LANES = 6;
    localparam HYPOTHESES = 2 * LANES + 8;
    localparam SEARCHES = 8;
    localparam TIMEOUT = 8000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // device under test
    logic         search_req_valid;
    logic         search_req_channel;
    logic [15:0]  search_req_stamp;
    logic         search_req_take;
    logic         ring_req;
    logic [9:0]   ring_addr;
    logic         ring_gnt;
    logic [191:0] ring_rdata;
    logic         ref_req;
    logic [7:0]   ref_addr;
    logic         ref_gnt;
    logic [63:0]  ref_rdata;
    logic         search_start;
    logic         search_channel;
    logic [15:0]  search_stamp;
    logic         metric_valid;
    logic [4:0]   metric_hyp;
    logic [30:0]  metric_value;
    logic         search_done;
    logic         busy;
    logic [11:0]  corr_cycles;

    correlator #(
        .LANES(LANES),
        .HYPOTHESES(HYPOTHESES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .search_req_valid(search_req_valid),
        .search_req_channel(search_req_channel),
        .search_req_stamp(search_req_stamp),
        .search_req_take(search_req_take),
        .ring_req(ring_req),
        .ring_addr(ring_addr),
        .ring_gnt(ring_gnt),
        .ring_rdata(ring_rdata),
        .ref_req(ref_req),
        .ref_addr(ref_addr),
        .ref_gnt(ref_gnt),
        .ref_rdata(ref_rdata),
        .search_start(search_start),
        .search_channel(search_channel),
        .search_stamp(search_stamp),
        .metric_valid(metric_valid),
        .metric_hyp(metric_hyp),
        .metric_value(metric_value),
        .search_done(search_done),
        .busy(busy),
        .corr_cycles(corr_cycles)
    );

    // vectors
    logic [191:0] ring [0:1023];
    logic [63:0]  reference [0:255];
    logic [19:0]  search_list [0:SEARCHES-1];
    logic [31:0]  expected [0:SEARCHES*HYPOTHESES-1];
    string        vectors;

    // progress and results
    int errors = 0;
    int issued [0:31];
    int issued_count = 0;
    int started_count = 0;
    int done_count = 0;
    int completed = 0;
    int checked = 0;
    int current = -1;
    int next_hyp = 0;
    int cycle = 0;
    int start_cycle = 0;
    int done_cycle = -10;
    int last_cycles = 0;
    int longest = 0;
    int request_count_at_done = 0;
    int request_count_at_release = 0;
    int ring_lost_at_start = 0;
    int ref_lost_at_start = 0;

    // port traffic: higher-priority steals and lower-priority reads
    int   ring_steal_percent = 0;
    int   ref_steal_percent = 0;
    int   other_read_percent = 0;
    int   ring_steal_budget = 0;
    logic ring_steal_random = 1'b0;
    logic ref_steal_random = 1'b0;
    logic ring_other_random = 1'b0;
    logic ref_other_random = 1'b0;
    logic [9:0] ring_other_addr = 10'd0;
    logic [7:0] ref_other_addr = 8'd0;
    int   ring_lost = 0;
    int   ref_lost = 0;

    wire ring_steal = ring_steal_random || (ring_steal_budget > 0 && ring_req);
    wire ref_steal = ref_steal_random;
    wire ring_other_gnt = ring_other_random && !ring_steal && !ring_req;
    wire ref_other_gnt = ref_other_random && !ref_steal && !ref_req;

    assign ring_gnt = ring_req && !ring_steal;
    assign ref_gnt = ref_req && !ref_steal;

    always @(posedge clk) begin
        ring_steal_random <= $urandom_range(99) < ring_steal_percent;
        ref_steal_random <= $urandom_range(99) < ref_steal_percent;
        ring_other_random <= $urandom_range(99) < other_read_percent;
        ref_other_random <= $urandom_range(99) < other_read_percent;
        ring_other_addr <= 10'($urandom);
        ref_other_addr <= 8'($urandom);
        if (ring_req && ring_steal)
            ring_lost <= ring_lost + 1;
        if (ref_req && ref_steal)
            ref_lost <= ref_lost + 1;
        if (ring_steal_budget > 0 && ring_req)
            ring_steal_budget <= ring_steal_budget - 1;
    end

    // memories with the wrapper's two-cycle read
    logic         ring_read_done = 1'b0;
    logic [191:0] ring_macro_out;
    logic         ref_read_done = 1'b0;
    logic [63:0]  ref_macro_out;

    always @(posedge clk) begin
        ring_read_done <= ring_gnt || ring_other_gnt;
        if (ring_gnt)
            ring_macro_out <= ring[ring_addr];
        else if (ring_other_gnt)
            ring_macro_out <= ring[ring_other_addr];
        if (ring_read_done)
            ring_rdata <= ring_macro_out;

        ref_read_done <= ref_gnt || ref_other_gnt;
        if (ref_gnt)
            ref_macro_out <= reference[ref_addr];
        else if (ref_other_gnt)
            ref_macro_out <= reference[ref_other_addr];
        if (ref_read_done)
            ref_rdata <= ref_macro_out;
    end

    // writer side: at most two requests held
    logic [19:0] request_queue [0:1];
    int          request_count = 0;

    assign search_req_valid = request_count > 0;
    assign search_req_channel = request_queue[0][16];
    assign search_req_stamp = request_queue[0][15:0];

    task automatic push_request(input int index);
        wait (request_count < 2);
        @(negedge clk);
        request_queue[request_count] = search_list[index];
        request_count = request_count + 1;
        issued[issued_count] = index;
        issued_count = issued_count + 1;
    endtask

    always @(posedge clk) begin
        if (!rst_n && search_req_take) begin
            $display("FAIL take during reset at %0t", $time);
            errors = errors + 1;
        end
        if (search_req_take) begin
            if (request_count == 0) begin
                $display("FAIL take without a request at %0t", $time);
                errors = errors + 1;
            end else begin
                request_queue[0] <= request_queue[1];
                request_count <= request_count - 1;
            end
        end
    end

    // checker
    logic in_search = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_search <= 1'b0;
        end else begin
            if (search_start) begin
                if (in_search && !search_done) begin
                    $display("FAIL search_start during a search at %0t", $time);
                    errors = errors + 1;
                end
                if (started_count >= issued_count) begin
                    $display("FAIL search_start with no request at %0t", $time);
                    errors = errors + 1;
                end else begin
                    current = issued[started_count];
                    if ({search_channel, search_stamp} != search_list[current][16:0]) begin
                        $display("FAIL search %0d: channel %0d stamp %0d", current,
                                 search_channel, search_stamp);
                        errors = errors + 1;
                    end
                end
                started_count = started_count + 1;
                in_search <= 1'b1;
                start_cycle = cycle;
                ring_lost_at_start = ring_lost;
                if (request_count_at_release > 0 && cycle != release_cycle + 1) begin
                    $display("FAIL request waiting in reset taken %0d cycles after the release",
                             cycle - release_cycle - 1);
                    errors = errors + 1;
                end
                request_count_at_release = 0;
                ref_lost_at_start = ref_lost;
                next_hyp = 0;
                if (cycle != done_cycle + 1 && request_count_at_done > 0) begin
                    $display("FAIL search %0d started %0d cycles after the last one ended",
                             current, cycle - done_cycle);
                    errors = errors + 1;
                end
            end else if (in_search && current >= 0) begin
                if ({search_channel, search_stamp} != search_list[current][16:0]) begin
                    $display("FAIL search %0d: channel or stamp changed at %0t", current, $time);
                    errors = errors + 1;
                end
            end

            if (in_search && !busy) begin
                $display("FAIL busy low during search %0d", current);
                errors = errors + 1;
            end

            if (metric_valid) begin
                if (!in_search || current < 0) begin
                    $display("FAIL metric outside a search at %0t", $time);
                    errors = errors + 1;
                end else if (metric_hyp != next_hyp) begin
                    $display("FAIL search %0d: metric for h %0d, expected h %0d", current,
                             metric_hyp, next_hyp);
                    errors = errors + 1;
                    next_hyp = metric_hyp + 1;
                end else begin
                    if ({1'b0, metric_value} != expected[current * HYPOTHESES + next_hyp]) begin
                        $display("FAIL search %0d h %0d: M %0d, expected %0d", current, next_hyp,
                                 metric_value, expected[current * HYPOTHESES + next_hyp]);
                        errors = errors + 1;
                    end
                    next_hyp = next_hyp + 1;
                    checked = checked + 1;
                end
            end

            if (search_done) begin
                if (!in_search || metric_valid || next_hyp != HYPOTHESES) begin
                    $display("FAIL search %0d: done after %0d metrics", current, next_hyp);
                    errors = errors + 1;
                end
                last_cycles = cycle - start_cycle;
                if (last_cycles > longest)
                    longest = last_cycles;
                done_count = done_count + 1;
                completed = completed + 1;
                done_cycle = cycle;
                request_count_at_done = request_count;
                in_search <= 1'b0;
                $display("search %0d done: %0d cycles, ring reads lost %0d, reference reads lost %0d",
                         current, last_cycles, ring_lost - ring_lost_at_start,
                         ref_lost - ref_lost_at_start);
            end
        end
    end


    // no control output unknown once reset has been applied
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && $isunknown({search_req_take, ring_req, ring_addr, ref_req, ref_addr,
                                      search_start, search_channel, search_stamp, metric_valid,
                                      metric_hyp, metric_value, search_done, busy,
                                      corr_cycles})) begin
            $display("FAIL unknown control output at %0t", $time);
            errors = errors + 1;
        end
    end

    // corr_cycles follows the longest search
    always @(posedge clk) begin
        if (rst_n && done_count > 0 && !search_done && corr_cycles != longest[11:0]) begin
            $display("FAIL corr_cycles %0d, longest search %0d", corr_cycles, longest);
            errors = errors + 1;
        end
    end

    task automatic wait_done(input int count);
        int waited;
        waited = 0;
        while (done_count < count && waited < TIMEOUT * 4) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (done_count < count) begin
            $display("FAIL timeout waiting for search %0d", count - 1);
            errors = errors + 1;
        end
        repeat (3) @(posedge clk);
    endtask

    // Hold reset, optionally with a request waiting that must be taken in
    // the first cycle after the release.
    task automatic reset_for(input int cycles, input int waiting);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles - 1) @(negedge clk);
        if (waiting >= 0) begin
            request_queue[0] = search_list[waiting];
            request_count = 1;
            request_count_at_release = 1;
            issued[issued_count] = waiting;
            issued_count = issued_count + 1;
        end
        @(negedge clk);
        if (busy || search_start || search_done || metric_valid || search_req_take
                || ring_req || ref_req || corr_cycles != 12'd0) begin
            $display("FAIL outputs not idle in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        release_cycle = cycle;
        longest = 0;
        done_count = 0;
        done_cycle = -10;
        ring_lost = 0;
        ref_lost = 0;
    endtask

    int quiet_cycles;
    int two_lost_cycles;
    int ring_loss_cycles;
    int release_cycle = -1;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = ".";
        $readmemh({vectors, "/ring.hex"}, ring);
        $readmemh({vectors, "/table.hex"}, reference);
        $readmemh({vectors, "/searches.hex"}, search_list);
        $readmemh({vectors, "/metrics.hex"}, expected);
        $display("correlator: LANES %0d, HYPOTHESES %0d, vectors in %s", LANES, HYPOTHESES, vectors);

        reset_for(4, -1);
        repeat (5) @(negedge clk);

        $display("step 1: one search, no lost grants");
        push_request(0);
        wait_done(1);
        quiet_cycles = last_cycles;

        $display("step 2: the first two ring reads lost");
        @(negedge clk);
        ring_steal_budget = 2;
        push_request(1);
        wait_done(2);
        two_lost_cycles = last_cycles;

        $display("step 3: two requests back to back, random lost grants and other reads");
        ring_steal_percent = 25;
        ref_steal_percent = 25;
        other_read_percent = 50;
        push_request(2);
        push_request(3);
        wait_done(4);

        $display("step 4: random lost ring grants only, spaced requests");
        ref_steal_percent = 0;
        push_request(4);
        repeat (700) @(negedge clk);
        push_request(5);
        wait_done(6);
        ring_loss_cycles = last_cycles;

        $display("step 5: full-scale samples and taps");
        ring_steal_percent = 0;
        ref_steal_percent = 0;
        push_request(6);
        wait_done(7);

        $display("step 6: reset in the middle of a search");
        ring_steal_percent = 40;
        ref_steal_percent = 40;
        push_request(7);
        repeat (900) @(negedge clk);
        request_count = 0;
        started_count = issued_count;
        current = -1;
        reset_for(16, 7);
        push_request(0);
        wait_done(2);

        if (started_count != issued_count || completed != 9) begin
            $display("FAIL %0d of %0d searches started, %0d completed", started_count,
                     issued_count, completed);
            errors = errors + 1;
        end
        $display("%0d searches completed, %0d metrics checked", completed, checked);
        $display("FIGURE corr_cycles_quiet %0d", quiet_cycles);
        $display("FIGURE corr_cycles_two_lost %0d", two_lost_cycles);
        $display("FIGURE corr_cycles_ring_loss_25pct %0d", ring_loss_cycles);
        $display("FIGURE corr_cycles_longest %0d", corr_cycles);
        if (errors == 0)
            $display("PASS correlator LANES %0d", LANES);
        else
            $display("FAIL correlator LANES %0d: %0d errors", LANES, errors);
        $finish;
    end

    initial begin
        #(TIMEOUT * 10 * 20);
        $display("FAIL correlator LANES %0d: simulation timeout", LANES);
        $finish;
    end

endmodule
