// Detector and queue unit testbench

`timescale 1ns / 1ps

module detector_tb;

    parameter int H = 20;
    localparam int ENTRIES = 10;
    localparam int VECTOR_WORDS = 1 << 17;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        search_enable = 1'b0;
    logic [15:0] threshold = 16'hFFFF;
    logic        search_start = 1'b0;
    logic        search_channel = 1'b0;
    logic [15:0] search_stamp = 16'd0;
    logic        metric_valid = 1'b0;
    logic [4:0]  metric_hyp = 5'd0;
    logic [30:0] metric_value = 31'd0;
    logic        search_done = 1'b0;

    logic        cov_entry_valid;
    logic [3:0]  cov_entry;
    logic        cov_entry_channel;
    logic [15:0] cov_entry_stamp;
    logic [4:0]  cov_entry_hyp;
    logic        cov_entry_take = 1'b0;
    logic        cov_entry_done = 1'b0;
    logic        solve_entry_valid;
    logic [3:0]  solve_entry;
    logic        solve_entry_channel;
    logic [15:0] solve_entry_stamp;
    logic [4:0]  solve_entry_hyp;
    logic [7:0]  solve_entry_tag;
    logic        solve_entry_release = 1'b0;
    logic        queue_empty;
    logic [15:0] candidates;
    logic [15:0] drops_full;
    logic [30:0] peak_metric;
    logic [4:0]  peak_hyp;
    logic        peak_channel;
    logic [15:0] peak_stamp;

    always #4.854 clk = ~clk;

    detector #(
        .HYPOTHESES(H)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .search_enable(search_enable),
        .threshold(threshold),
        .search_start(search_start),
        .search_channel(search_channel),
        .search_stamp(search_stamp),
        .metric_valid(metric_valid),
        .metric_hyp(metric_hyp),
        .metric_value(metric_value),
        .search_done(search_done),
        .cov_entry_valid(cov_entry_valid),
        .cov_entry(cov_entry),
        .cov_entry_channel(cov_entry_channel),
        .cov_entry_stamp(cov_entry_stamp),
        .cov_entry_hyp(cov_entry_hyp),
        .cov_entry_take(cov_entry_take),
        .cov_entry_done(cov_entry_done),
        .solve_entry_valid(solve_entry_valid),
        .solve_entry(solve_entry),
        .solve_entry_channel(solve_entry_channel),
        .solve_entry_stamp(solve_entry_stamp),
        .solve_entry_hyp(solve_entry_hyp),
        .solve_entry_tag(solve_entry_tag),
        .solve_entry_release(solve_entry_release),
        .queue_empty(queue_empty),
        .candidates(candidates),
        .drops_full(drops_full),
        .peak_metric(peak_metric),
        .peak_hyp(peak_hyp),
        .peak_channel(peak_channel),
        .peak_stamp(peak_stamp)
    );

    // inputs for the next cycle
    logic        next_enable = 1'b0;
    logic [15:0] next_threshold = 16'hFFFF;
    logic        next_start = 1'b0;
    logic        next_channel = 1'b0;
    logic [15:0] next_stamp = 16'd0;
    logic        next_metric = 1'b0;
    logic [4:0]  next_hyp = 5'd0;
    logic [30:0] next_value = 31'd0;
    logic        next_done = 1'b0;

    // reference model
    typedef struct {
        logic        channel;
        logic [15:0] stamp;
        logic [4:0]  hyp;
        logic [7:0]  tag;
        bit          ready;
    } entry_t;

    typedef struct {
        longint      cycle;
        logic        channel;
        logic [15:0] stamp;
        logic [4:0]  hyp;
    } pending_t;

    typedef struct {
        longint      cycle;
        int unsigned metric;
        int          hyp;
        logic        channel;
        logic [15:0] stamp;
    } peak_t;

    int unsigned metric_raw[H];
    int          recent[2][H];
    int          older[2][H];
    int          depth[2];
    entry_t      queue[ENTRIES];
    pending_t    pending[$];
    int          insert_point;
    int          cov_point;
    int          head;
    int          used;
    int          untaken;
    int          last_taken;
    int          tag_count;
    int          candidates_model;
    int          drops_model;
    peak_t       peak_expected;
    peak_t       peak_pending[$];
    longint      cycle_count = 0;
    int          errors = 0;

    // consumers
    bit consumers_frozen = 1'b0;
    bit cov_busy = 1'b0;
    int cov_countdown = 0;
    int take_percent = 50;
    int release_percent = 50;
    int done_delay_max = 8;
    bit enable_flips = 1'b0;
    logic [21:0] taken_log[$];

    // coverage
    int inserts_seen = 0;
    int drops_seen = 0;
    int bypass_seen = 0;
    int release_with_insert = 0;
    int judged_searches = 0;
    int skipped_first = 0;
    int peaks_checked = 0;
    int peak_ties = 0;
    int peaks_disabled = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t: %s", $time, what);
    endtask

    function automatic int compress(input int unsigned value);
        int length;
        if (value < 2048)
            return value;
        length = $clog2(value + 1);
        return (length - 11) * 2048 + ((value >> (length - 12)) - 2048);
    endfunction

    function automatic int next_index(input int index);
        return (index + 1) % ENTRIES;
    endfunction

    task automatic model_reset();
        pending.delete();
        insert_point = 0;
        cov_point = 0;
        head = 0;
        used = 0;
        untaken = 0;
        last_taken = 0;
        tag_count = 0;
        candidates_model = 0;
        drops_model = 0;
        depth[0] = 0;
        depth[1] = 0;
        for (int e = 0; e < ENTRIES; e++)
            queue[e].ready = 1'b0;
        cov_busy = 1'b0;
        taken_log.delete();
        peak_pending.delete();
        peak_expected = '{0, 0, 0, 1'b0, 16'd0};
    endtask

    task automatic check_outputs();
        logic solve_expected;
        if (cov_entry_valid !== (untaken > 0))
            fail($sformatf("cov_entry_valid %b with %0d untaken", cov_entry_valid, untaken));
        else if (untaken > 0) begin
            if (cov_entry !== cov_point[3:0] || cov_entry_channel !== queue[cov_point].channel
                || cov_entry_stamp !== queue[cov_point].stamp || cov_entry_hyp !== queue[cov_point].hyp)
                fail($sformatf("cov entry %0d ch %0d stamp %0d h %0d, expected %0d ch %0d stamp %0d h %0d",
                               cov_entry, cov_entry_channel, cov_entry_stamp, cov_entry_hyp, cov_point,
                               queue[cov_point].channel, queue[cov_point].stamp, queue[cov_point].hyp));
        end
        solve_expected = (used > 0) && queue[head].ready;
        if (solve_entry_valid !== solve_expected)
            fail($sformatf("solve_entry_valid %b, expected %b", solve_entry_valid, solve_expected));
        else if (solve_expected) begin
            if (solve_entry !== head[3:0] || solve_entry_channel !== queue[head].channel
                || solve_entry_stamp !== queue[head].stamp || solve_entry_hyp !== queue[head].hyp
                || solve_entry_tag !== queue[head].tag)
                fail($sformatf("solve entry %0d tag %0d, expected %0d tag %0d", solve_entry,
                               solve_entry_tag, head, queue[head].tag));
        end
        if (queue_empty !== (used == 0))
            fail($sformatf("queue_empty %b with %0d used", queue_empty, used));
        if (candidates !== candidates_model[15:0] || drops_full !== drops_model[15:0])
            fail($sformatf("counts %0d %0d, expected %0d %0d", candidates, drops_full,
                           candidates_model, drops_model));
    endtask

    // The peak registers take the search's largest metric two cycles after
    // search_done, the lowest h on a tie.
    task automatic record_peak(input logic channel, input logic [15:0] stamp, input logic enable);
        peak_t next;
        int    ties;
        next = '{cycle_count + 2, metric_raw[0], 0, channel, stamp};
        ties = 1;
        for (int h = 1; h < H; h++) begin
            if (metric_raw[h] > next.metric) begin
                next.metric = metric_raw[h];
                next.hyp = h;
                ties = 1;
            end else if (metric_raw[h] == next.metric)
                ties++;
        end
        if (ties > 1)
            peak_ties++;
        if (!enable)
            peaks_disabled++;
        peak_pending.push_back(next);
    endtask

    task automatic check_peak();
        while (peak_pending.size() > 0 && peak_pending[0].cycle <= cycle_count) begin
            peak_expected = peak_pending.pop_front();
            peaks_checked++;
        end
        if (peak_metric !== peak_expected.metric[30:0] || peak_hyp !== peak_expected.hyp[4:0]
            || peak_channel !== peak_expected.channel || peak_stamp !== peak_expected.stamp)
            fail($sformatf("peak %h h %0d ch %0d stamp %0d, expected %h h %0d ch %0d stamp %0d",
                           peak_metric, peak_hyp, peak_channel, peak_stamp, peak_expected.metric,
                           peak_expected.hyp, peak_expected.channel, peak_expected.stamp));
    endtask

    task automatic judge(input logic channel, input logic [15:0] stamp, input logic enable);
        int  current[H];
        int  earlier;
        int  value;
        bit  allowed;
        for (int h = 0; h < H; h++)
            current[h] = compress(metric_raw[h]);
        allowed = enable && (depth[channel] != 0);
        if (allowed)
            judged_searches++;
        else if (enable)
            skipped_first++;
        for (int h = 0; h < H; h++) begin
            value = recent[channel][h];
            earlier = (depth[channel] == 2) ? older[channel][h] : 0;
            if (allowed && value >= threshold && value > earlier && value >= current[h]
                && (h == 0 || value > recent[channel][h - 1])
                && (h == H - 1 || value >= recent[channel][h + 1]))
                pending.push_back('{cycle_count + 3 + h, channel, stamp - 16'd492, h[4:0]});
        end
        for (int h = 0; h < H; h++) begin
            older[channel][h] = recent[channel][h];
            recent[channel][h] = current[h];
        end
    endtask

    // one clock cycle: drive, check, advance the model
    task automatic cycle();
        bit take;
        bit done;
        bit free;
        bit insert;
        pending_t candidate;

        @(negedge clk);
        search_enable = next_enable;
        threshold = next_threshold;
        search_start = next_start;
        search_channel = next_channel;
        search_stamp = next_stamp;
        metric_valid = next_metric;
        metric_hyp = next_hyp;
        metric_value = next_value;
        search_done = next_done;
        next_start = 1'b0;
        next_metric = 1'b0;
        next_done = 1'b0;

        // consumers
        cov_entry_done = 1'b0;
        cov_entry_take = 1'b0;
        solve_entry_release = 1'b0;
        if (rst_n && !consumers_frozen) begin
            if (cov_busy) begin
                cov_countdown--;
                if (cov_countdown == 0) begin
                    cov_entry_done = 1'b1;
                    cov_busy = 1'b0;
                end
            end
            if (!cov_busy && cov_entry_valid && $urandom_range(99) < take_percent) begin
                cov_entry_take = 1'b1;
                cov_busy = 1'b1;
                cov_countdown = $urandom_range(done_delay_max, 1);
                taken_log.push_back({cov_entry_channel, cov_entry_stamp, cov_entry_hyp});
            end
            if (solve_entry_valid && $urandom_range(99) < release_percent)
                solve_entry_release = 1'b1;
        end
        #1;

        if (!rst_n) begin
            if (cov_entry_valid !== 1'b0 || solve_entry_valid !== 1'b0 || queue_empty !== 1'b1
                || candidates !== 16'd0 || drops_full !== 16'd0 || peak_metric !== 31'd0
                || peak_hyp !== 5'd0 || peak_channel !== 1'b0 || peak_stamp !== 16'd0)
                fail("outputs not cleared in reset");
            return;
        end
        check_outputs();
        check_peak();

        take = cov_entry_take && (untaken > 0);
        done = cov_entry_done;
        free = solve_entry_release && (used > 0) && queue[head].ready;

        // insert or drop a scheduled candidate
        insert = 1'b0;
        if (pending.size() > 0 && pending[0].cycle == cycle_count) begin
            candidate = pending.pop_front();
            if (used == ENTRIES) begin
                drops_seen++;
                if (drops_model < 65535)
                    drops_model++;
            end else
                insert = 1'b1;
        end
        if (done)
            queue[last_taken].ready = 1'b1;
        if (take) begin
            last_taken = cov_point;
            cov_point = next_index(cov_point);
            untaken--;
        end
        if (free) begin
            queue[head].ready = 1'b0;
            head = next_index(head);
            used--;
            if (insert)
                release_with_insert++;
        end
        if (insert) begin
            if (untaken == 0 && take == 0 && insert_point == cov_point)
                bypass_seen++;
            queue[insert_point] = '{candidate.channel, candidate.stamp, candidate.hyp,
                                    tag_count[7:0], 1'b0};
            insert_point = next_index(insert_point);
            used++;
            untaken++;
            tag_count = (tag_count + 1) % 256;
            inserts_seen++;
            if (candidates_model < 65535)
                candidates_model++;
        end

        if (search_done) begin
            judge(search_channel, search_stamp, search_enable);
            record_peak(search_channel, search_stamp, search_enable);
        end
        if (!search_enable) begin
            depth[0] = 0;
            depth[1] = 0;
        end else if (search_done && depth[search_channel] < 2)
            depth[search_channel]++;
        if (metric_valid)
            metric_raw[metric_hyp] = metric_value;
        cycle_count++;
    endtask

    task automatic idle(input int cycles);
        for (int count = 0; count < cycles; count++)
            cycle();
    endtask

    // one search as the correlator runs it: four passes, then done
    task automatic search(input logic channel, input logic [15:0] stamp,
                          input int unsigned metrics[H], input int gap);
        int h;
        next_channel = channel;
        next_stamp = stamp;
        next_start = 1'b1;
        cycle();
        idle($urandom_range(3));
        h = 0;
        for (int pass = 0; pass < 4; pass++) begin
            for (int count = 0; count < (H + 3 - pass) / 4; count++) begin
                next_metric = 1'b1;
                next_hyp = h[4:0];
                next_value = metrics[h][30:0];
                if (enable_flips && $urandom_range(199) == 0)
                    next_enable = ~next_enable;
                cycle();
                h++;
            end
            idle($urandom_range(3));
        end
        next_done = 1'b1;
        cycle();
        next_channel = $urandom_range(1);
        next_stamp = $urandom;
        idle(gap);
    endtask

    task automatic apply_reset();
        @(negedge clk);
        rst_n = 1'b0;
        model_reset();
        idle(3);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // metric shapes
    function automatic void zeros(output int unsigned metrics[H]);
        for (int h = 0; h < H; h++)
            metrics[h] = 0;
    endfunction

    function automatic void every_other(output int unsigned metrics[H], input int unsigned value);
        for (int h = 0; h < H; h++)
            metrics[h] = (h % 2 == 0) ? value : 0;
    endfunction

    function automatic void ramp_metrics(output int unsigned metrics[H], input int unsigned top,
                                         input int top_hyp);
        for (int h = 0; h < H; h++)
            metrics[h] = top - (h > top_hyp ? h - top_hyp : top_hyp - h);
    endfunction

    function automatic void random_metrics(output int unsigned metrics[H]);
        for (int h = 0; h < H; h++) begin
            case ($urandom_range(3))
                0: metrics[h] = $urandom_range(4) * 500;
                1: metrics[h] = $urandom_range(32'h7FFFFFFF) >> $urandom_range(30);
                2: metrics[h] = 32'd1 << $urandom_range(30);
                default: metrics[h] = (32'd1 << $urandom_range(30)) - 1;
            endcase
        end
    endfunction

    // vectors from the reference model
    logic [31:0] vectors[VECTOR_WORDS];
    int          vector_searches;

    task automatic run_vectors();
        string        path;
        int           word;
        int unsigned  metrics[H];
        logic [21:0]  expected[$];
        logic [31:0]  control;
        logic [15:0]  stamp;
        int           compared;

        if (!$value$plusargs("vectors=%s", path)) begin
            fail("no +vectors file given");
            return;
        end
        for (int index = 0; index < VECTOR_WORDS; index++)
            vectors[index] = 32'hxxxxxxxx;
        $readmemh(path, vectors);
        if ($isunknown(vectors[0])) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        vector_searches = vectors[0];
        $display("detector: %0d model searches from %s", vector_searches, path);

        take_percent = 100;
        release_percent = 100;
        done_delay_max = 2;
        consumers_frozen = 1'b0;
        apply_reset();
        word = 1;
        for (int index = 0; index < vector_searches; index++) begin
            control = vectors[word];
            stamp = control[15:0];
            for (int h = 0; h < H; h++) begin
                if (vectors[word + 2][h])
                    expected.push_back({control[16], stamp - 16'd492, h[4:0]});
                metrics[h] = vectors[word + 3 + h];
            end
            next_enable = control[17];
            next_threshold = vectors[word + 1][15:0];
            idle(2);
            search(control[16], stamp, metrics, H + 4);
            while (!queue_empty || cov_busy)
                cycle();
            word += 3 + H;
        end
        idle(4);

        compared = 0;
        if (taken_log.size() != expected.size())
            fail($sformatf("%0d candidates taken, the model expects %0d", taken_log.size(),
                           expected.size()));
        while (taken_log.size() > 0 && expected.size() > 0) begin
            if (taken_log[0] !== expected[0])
                fail($sformatf("candidate %0d is %h, the model expects %h", compared,
                               taken_log[0], expected[0]));
            void'(taken_log.pop_front());
            void'(expected.pop_front());
            compared++;
        end
        $display("detector: %0d candidates compared with the model", compared);
    endtask

    initial begin
        int unsigned metrics[H];
        int unsigned peak[H];
        logic [15:0] stamp[2];
        int          inserts_before;

        model_reset();
        for (int c = 0; c < 2; c++)
            for (int h = 0; h < H; h++) begin
                recent[c][h] = 0;
                older[c][h] = 0;
            end

        $display("detector: reset");
        idle(3);
        apply_reset();

        $display("detector: first searches after reset and while disabled");
        stamp[0] = 16'd491;
        stamp[1] = 16'd491;
        next_threshold = 16'd100;
        every_other(peak, 50000);
        search(1'b0, stamp[0]++, peak, H + 4);
        zeros(metrics);
        search(1'b0, stamp[0]++, metrics, H + 4);
        next_enable = 1'b1;
        idle(2);
        search(1'b1, stamp[1]++, metrics, H + 4);
        search(1'b0, stamp[0]++, peak, H + 4);
        idle(4);
        if (inserts_seen != 0)
            fail("a search without history made candidates");
        search(1'b0, stamp[0]++, metrics, H + 4);
        idle(4);
        if (inserts_seen != H / 2)
            fail("the second search did not judge against a zero history");
        search(1'b1, stamp[1]++, peak, H + 4);
        search(1'b1, stamp[1]++, metrics, H + 4);
        inserts_before = inserts_seen;
        idle(40);
        search(1'b0, stamp[0]++, peak, H + 4);
        search(1'b0, stamp[0]++, metrics, H + 4);
        if (inserts_seen == inserts_before)
            fail("no candidate after the history filled");

        $display("detector: peak ties, extremes and back-to-back searches while disabled");
        next_enable = 1'b0;
        idle(40);
        inserts_before = inserts_seen;
        for (int round = 0; round < 4; round++) begin
            for (int h = 0; h < H; h++)
                metrics[h] = 32'h7FFFFFFF;
            search(round[0], stamp[round[0]]++, metrics, 0);
            ramp_metrics(metrics, 32'h7FFFFFFF, H - 1);
            search(round[0], stamp[round[0]]++, metrics, 0);
            ramp_metrics(metrics, 32'h40000000, round * 3);
            metrics[H - 1 - round] = 32'h40000001;
            search(!round[0], stamp[!round[0]]++, metrics, 0);
            zeros(metrics);
            search(round[0], stamp[round[0]]++, metrics, 0);
            every_other(metrics, 32'h12345);
            metrics[H - 1] = 32'h12346;
            metrics[H - 2] = 32'h12346;
            search(round[0], stamp[round[0]]++, metrics, $urandom_range(3));
            for (int h = 0; h < H; h++)
                metrics[h] = 32'h55555555 + ((h == 5 + round || h == 9 + round) ? 1 : 0);
            search(!round[0], 16'hFFFF - round[15:0], metrics, 0);
        end
        idle(H + 10);
        if (inserts_seen != inserts_before)
            fail("searches while disabled made candidates");
        zeros(metrics);
        next_enable = 1'b1;
        idle(2);

        $display("detector: full queue, drops and tags");
        consumers_frozen = 1'b1;
        for (int round = 0; round < 4; round++) begin
            search(1'b0, stamp[0]++, peak, H + 4);
            search(1'b0, stamp[0]++, metrics, H + 4);
        end
        if (drops_seen == 0)
            fail("the full queue dropped nothing");
        consumers_frozen = 1'b0;
        idle(200);

        $display("detector: random searches, consumers and enable");
        enable_flips = 1'b1;
        for (int count = 0; count < 3000; count++) begin
            logic channel;
            channel = $urandom_range(1);
            random_metrics(metrics);
            if ($urandom_range(9) == 0)
                next_threshold = compress(metrics[$urandom_range(H - 1)]) + $urandom_range(2) - 1;
            if ($urandom_range(29) == 0)
                next_enable = ~next_enable;
            if ($urandom_range(19) == 0)
                next_enable = 1'b1;
            consumers_frozen = ($urandom_range(9) == 0);
            take_percent = $urandom_range(100, 5);
            release_percent = $urandom_range(100, 5);
            done_delay_max = $urandom_range(20, 1);
            search(channel, stamp[channel]++, metrics, $urandom_range(H + 30, H + 2));
            if (count == 1500) begin
                $display("detector: reset in mid-traffic");
                apply_reset();
            end
        end
        consumers_frozen = 1'b0;
        enable_flips = 1'b0;
        idle(300);

        $display("detector: counter saturation");
        next_enable = 1'b1;
        next_threshold = 16'd1;
        consumers_frozen = 1'b1;
        for (int count = 0; count < 65536 / (H / 2) + 8; count++) begin
            search(1'b1, stamp[1]++, peak, H + 2);
            search(1'b1, stamp[1]++, metrics, H + 2);
        end
        consumers_frozen = 1'b0;
        take_percent = 100;
        release_percent = 100;
        done_delay_max = 1;
        for (int count = 0; count < 65536 / (H / 2) + 8; count++) begin
            search(1'b1, stamp[1]++, peak, H + 2);
            search(1'b1, stamp[1]++, metrics, H + 2);
            while (!queue_empty)
                cycle();
        end
        if (candidates !== 16'hFFFF || drops_full !== 16'hFFFF)
            fail($sformatf("counters %0d %0d did not saturate", candidates, drops_full));

        run_vectors();

        $display("detector: %0d judged searches, %0d first searches skipped, %0d inserts, %0d drops",
                 judged_searches, skipped_first, inserts_seen, drops_seen);
        $display("detector: %0d bypassed entries, %0d releases beside an insert",
                 bypass_seen, release_with_insert);
        $display("detector: %0d peak updates checked, %0d with a tie at the top, %0d while disabled",
                 peaks_checked, peak_ties, peaks_disabled);
        if (bypass_seen == 0 || release_with_insert == 0 || skipped_first < 3 || peak_ties < 8
            || peaks_disabled < 24)
            fail("a planned case was not reached");

        if (errors == 0)
            $display("PASS detector");
        else
            $display("FAIL detector: %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #40ms;
        $display("FAIL detector: watchdog");
        $finish;
    end

endmodule
