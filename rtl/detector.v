// Peak detector and candidate queue

module detector #(
    parameter HYPOTHESES = 20
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        search_enable,
    input  wire [15:0] threshold,

    input  wire        search_start,
    input  wire        search_channel,
    input  wire [15:0] search_stamp,
    input  wire        metric_valid,
    input  wire [4:0]  metric_hyp,
    input  wire [30:0] metric_value,
    input  wire        search_done,

    output reg         cov_entry_valid,
    output reg  [3:0]  cov_entry,
    output reg         cov_entry_channel,
    output reg  [15:0] cov_entry_stamp,
    output reg  [4:0]  cov_entry_hyp,
    input  wire        cov_entry_take,
    input  wire        cov_entry_done,

    output reg         solve_entry_valid,
    output reg  [3:0]  solve_entry,
    output reg         solve_entry_channel,
    output reg  [15:0] solve_entry_stamp,
    output reg  [4:0]  solve_entry_hyp,
    output reg  [7:0]  solve_entry_tag,
    input  wire        solve_entry_release,

    output reg         queue_empty,
    output reg  [15:0] candidates,
    output reg  [15:0] drops_full,

    output reg  [30:0] peak_metric,
    output reg  [4:0]  peak_hyp,
    output reg         peak_channel,
    output reg  [15:0] peak_stamp
);

    localparam WIDTH = 16 * HYPOTHESES;
    localparam ENTRIES = 10;
    localparam [31:0] LAST_INDEX = HYPOTHESES - 1;
    localparam [4:0] LAST_HYP = LAST_INDEX[4:0];

    // The metrics and search_done carry all the detector needs.
    wire unused_start = search_start;

    // metric capture
    reg        metric_captured;
    reg        metric_captured_channel;
    reg [4:0]  metric_captured_hyp;
    reg [30:0] metric_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            metric_captured <= 1'b0;
        else
            metric_captured <= metric_valid;
    end

    // The metric port holds its value between metrics, so the capture and
    // compression registers load only with a metric.
    wire capture_clk;
    wire compress_clk;

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(metric_valid),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    clock_gate u_compress_gate (
        .clk(clk),
        .enable(metric_captured),
        .test_enable(scan_en),
        .gated_clk(compress_clk)
    );

    always @(posedge capture_clk) begin
        metric_hold <= metric_value;
        metric_captured_hyp <= metric_hyp;
        metric_captured_channel <= search_channel;
    end

    // compress to 16 bits
    reg [4:0]  metric_length;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [30:0] metric_normalized;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [15:0] metric_compressed;
    integer    bit_index;

    always @(*) begin
        metric_length = 5'd0;
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1) begin
            if (metric_hold[bit_index])
                metric_length = bit_index[4:0] + 5'd1;
        end
    end

    always @(*) begin
        metric_normalized = metric_hold >> (metric_length - 5'd12);
        if (metric_length < 5'd12)
            metric_compressed = {5'd0, metric_hold[10:0]};
        else
            metric_compressed = {metric_length - 5'd11, metric_normalized[10:0]};
    end

    reg [4:0]  compressed_hyp;
    reg        compressed_channel;
    reg [15:0] compressed;

    always @(posedge compress_clk) begin
        compressed <= metric_compressed;
        compressed_hyp <= metric_captured_hyp;
        compressed_channel <= metric_captured_channel;
    end

    // history depth per channel, zero while the search is disabled
    // The depth counts up one cycle after search_done, because the last
    // metric of the search is judged in that cycle.
    reg [1:0] history_depth0;
    reg [1:0] history_depth1;
    reg       done_delayed;
    reg       done_enable;
    reg       sweep_channel;

    wire [1:0] done_depth = search_channel ? history_depth1 : history_depth0;
    wire [1:0] judge_depth = compressed_channel ? history_depth1 : history_depth0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_depth0 <= 2'd0;
            history_depth1 <= 2'd0;
        end else if (!search_enable) begin
            history_depth0 <= 2'd0;
            history_depth1 <= 2'd0;
        end else if (done_delayed & done_enable & !sweep_channel) begin
            if (history_depth0 != 2'd2)
                history_depth0 <= history_depth0 + 2'd1;
        end else if (done_delayed & done_enable & sweep_channel) begin
            if (history_depth1 != 2'd2)
                history_depth1 <= history_depth1 + 2'd1;
        end
    end

    // history arrays
    // Each metric of the search meets m(r-1) of its hypothesis and both
    // neighbours at fixed places, because the channel's array rotates by one
    // hypothesis per metric. Index h sits in bits 16h+15 .. 16h. Instead of
    // m(r-2) only two bits per hypothesis are kept: m(r-1) > m(r-2), and
    // m(r-1) > 0 for a history that starts from zero.
    reg [1:0] history_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            history_open <= 2'b00;
        else begin
            history_open[0] <= metric_captured & !metric_captured_channel;
            history_open[1] <= metric_captured & metric_captured_channel;
        end
    end

    wire history_clk0;
    wire history_clk1;

    clock_gate u_history_gate0 (
        .clk(clk),
        .enable(history_open[0]),
        .test_enable(scan_en),
        .gated_clk(history_clk0)
    );

    clock_gate u_history_gate1 (
        .clk(clk),
        .enable(history_open[1]),
        .test_enable(scan_en),
        .gated_clk(history_clk1)
    );

    reg [WIDTH-1:0]      recent0;
    reg [WIDTH-1:0]      recent1;
    reg [HYPOTHESES-1:0] rising0;
    reg [HYPOTHESES-1:0] rising1;
    reg [HYPOTHESES-1:0] nonzero0;
    reg [HYPOTHESES-1:0] nonzero1;

    // judge hypothesis h of ramp r-1 as m(r)[h] arrives
    wire [15:0] judged = compressed_channel ? recent1[15:0] : recent0[15:0];
    wire [15:0] above = compressed_channel ? recent1[31:16] : recent0[31:16];
    wire        was_rising = compressed_channel ? rising1[0] : rising0[0];
    wire        was_nonzero = compressed_channel ? nonzero1[0] : nonzero0[0];
    reg  [15:0] previous;

    wire over_threshold = judged >= threshold;
    wire over_earlier = (judge_depth == 2'd2) ? was_rising : was_nonzero;
    wire not_falling = judged >= compressed;
    wire over_below = (compressed_hyp == 5'd0) | (judged > previous);
    wire over_above = (compressed_hyp == LAST_HYP) | (judged >= above);
    wire peak = over_threshold & over_earlier & not_falling & over_below & over_above;
    wire rising_next = !not_falling;
    wire nonzero_next = compressed != 16'd0;

    always @(posedge history_clk0) begin
        recent0 <= {compressed, recent0[WIDTH-1:16]};
        rising0 <= {rising_next, rising0[HYPOTHESES-1:1]};
        nonzero0 <= {nonzero_next, nonzero0[HYPOTHESES-1:1]};
    end

    always @(posedge history_clk1) begin
        recent1 <= {compressed, recent1[WIDTH-1:16]};
        rising1 <= {rising_next, rising1[HYPOTHESES-1:1]};
        nonzero1 <= {nonzero_next, nonzero1[HYPOTHESES-1:1]};
    end

    // sweep control
    // After search_done, and once the last metric has been judged, the
    // peaks are queued in increasing h, one hypothesis a cycle.
    reg        sweep_active;
    reg [4:0]  sweep_hyp;
    reg [15:0] sweep_stamp;
    reg        sweep_judge;
    reg        peaks_open;

    wire sweep_last = sweep_hyp == LAST_HYP;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_delayed <= 1'b0;
            sweep_active <= 1'b0;
            sweep_hyp <= 5'd0;
            sweep_channel <= 1'b0;
            sweep_judge <= 1'b0;
            done_enable <= 1'b0;
            peaks_open <= 1'b0;
        end else begin
            done_delayed <= search_done;
            sweep_active <= done_delayed | (sweep_active & !sweep_last);
            if (done_delayed)
                sweep_hyp <= 5'd0;
            else if (sweep_active)
                sweep_hyp <= sweep_hyp + 5'd1;

            if (search_done) begin
                sweep_channel <= search_channel;
                sweep_judge <= search_enable & (done_depth != 2'd0);
                done_enable <= search_enable;
            end

            peaks_open <= metric_captured | done_delayed | (sweep_active & !sweep_last);
        end
    end

    reg [15:0] done_stamp;
    wire       done_clk;

    clock_gate u_done_gate (
        .clk(clk),
        .enable(search_done),
        .test_enable(scan_en),
        .gated_clk(done_clk)
    );

    always @(posedge done_clk) begin
        sweep_stamp <= search_stamp - 16'd492;
        done_stamp <= search_stamp;
    end

    // peaks of the search and the previous metric
    wire peaks_clk;

    clock_gate u_peaks_gate (
        .clk(clk),
        .enable(peaks_open),
        .test_enable(scan_en),
        .gated_clk(peaks_clk)
    );

    reg [HYPOTHESES-1:0] peaks;

    always @(posedge peaks_clk) begin
        peaks <= {peak, peaks[HYPOTHESES-1:1]};
        previous <= judged;
    end

    wire candidate_now = sweep_active & sweep_judge & peaks[0];

    // largest metric of the search
    // Metric h = 0 comes first in every search and always replaces the
    // running value, so nothing is cleared between searches.
    wire largest_clk;

    reg [30:0] largest_value;
    reg [4:0]  largest_hyp;

    wire largest_replace = (metric_captured_hyp == 5'd0) | (metric_hold > largest_value);

    clock_gate u_largest_gate (
        .clk(clk),
        .enable(metric_captured & largest_replace),
        .test_enable(scan_en),
        .gated_clk(largest_clk)
    );

    always @(posedge largest_clk) begin
        largest_value <= metric_hold;
        largest_hyp <= metric_captured_hyp;
    end

    // peak of the finished search
    // The last metric is in the running value one cycle after search_done,
    // and the search's stamp is held from search_done because the next
    // search may already have replaced search_stamp.
    wire peak_clk;

    clock_gate u_peak_gate (
        .clk(clk),
        .enable(done_delayed),
        .test_enable(scan_en),
        .gated_clk(peak_clk)
    );

    always @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_metric <= 31'd0;
            peak_hyp <= 5'd0;
            peak_channel <= 1'b0;
            peak_stamp <= 16'd0;
        end else begin
            peak_metric <= largest_value;
            peak_hyp <= largest_hyp;
            peak_channel <= sweep_channel;
            peak_stamp <= done_stamp;
        end
    end

    // queue state
    reg [3:0]         queue_count;
    reg [3:0]         untaken_count;
    reg [3:0]         insert_point;
    reg [3:0]         last_taken;
    reg [ENTRIES-1:0] cov_ready;
    reg               insert_now;
    reg               drop_now;
    reg [4:0]         insert_hyp;
    reg [7:0]         tag_count;
    reg [ENTRIES-1:0] entry_open;

    wire take = cov_entry_take & cov_entry_valid;
    wire free_head = solve_entry_release & solve_entry_valid;

    function [3:0] next_index;
        input [3:0] index;
        begin
            if (index == ENTRIES - 1)
                next_index = 4'd0;
            else
                next_index = index + 4'd1;
        end
    endfunction

    wire [3:0] insert_point_next = insert_now ? next_index(insert_point) : insert_point;
    wire [3:0] cov_point_next = take ? next_index(cov_entry) : cov_entry;
    wire [3:0] head_next = free_head ? next_index(solve_entry) : solve_entry;
    wire [3:0] queue_count_next = queue_count + {3'd0, insert_now} - {3'd0, free_head};
    wire [3:0] untaken_count_next = untaken_count + {3'd0, insert_now} - {3'd0, take};

    reg [ENTRIES-1:0] cov_ready_next;

    always @(*) begin
        cov_ready_next = cov_ready;
        if (cov_entry_done)
            cov_ready_next[last_taken] = 1'b1;
        if (free_head)
            cov_ready_next[solve_entry] = 1'b0;
    end

    // Decide insert or drop one cycle ahead, so that the entry clock
    // enables come from registers.
    integer entry_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 4'd0;
            untaken_count <= 4'd0;
            insert_point <= 4'd0;
            solve_entry <= 4'd0;
            last_taken <= 4'd0;
            cov_ready <= {ENTRIES{1'b0}};
            insert_now <= 1'b0;
            drop_now <= 1'b0;
            insert_hyp <= 5'd0;
            entry_open <= {ENTRIES{1'b0}};
            queue_empty <= 1'b1;
        end else begin
            queue_count <= queue_count_next;
            untaken_count <= untaken_count_next;
            insert_point <= insert_point_next;
            solve_entry <= head_next;
            if (take)
                last_taken <= cov_entry;
            cov_ready <= cov_ready_next;
            queue_empty <= queue_count_next == 4'd0;

            insert_now <= candidate_now & (queue_count_next != ENTRIES);
            drop_now <= candidate_now & (queue_count_next == ENTRIES);
            insert_hyp <= sweep_hyp;
            for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1)
                entry_open[entry_index] <= candidate_now & (queue_count_next != ENTRIES)
                                           & (insert_point_next == entry_index[3:0]);
        end
    end

    // Count inserts and drops. These gates also open in reset, so that a
    // reset held from power-up clears the status counts with a clock edge.
    wire insert_clk;
    wire drop_clk;

    clock_gate u_insert_gate (
        .clk(clk),
        .enable(insert_now | !rst_n),
        .test_enable(scan_en),
        .gated_clk(insert_clk)
    );

    clock_gate u_drop_gate (
        .clk(clk),
        .enable((drop_now & (drops_full != 16'hFFFF)) | !rst_n),
        .test_enable(scan_en),
        .gated_clk(drop_clk)
    );

    always @(posedge insert_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_count <= 8'd0;
            candidates <= 16'd0;
        end else begin
            tag_count <= tag_count + 8'd1;
            if (candidates != 16'hFFFF)
                candidates <= candidates + 16'd1;
        end
    end

    always @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n)
            drops_full <= 16'd0;
        else
            drops_full <= drops_full + 16'd1;
    end

    // queue entries, each on its own clock gate
    wire [29:0] insert_fields = {tag_count, sweep_channel, sweep_stamp, insert_hyp};

    // The queue indices are four bits wide, so the entry table is padded to
    // 16 rows of zeros to keep every read inside it.
    wire [30*16-1:0] entry_fields;

    assign entry_fields[30*16-1:30*ENTRIES] = {(30*(16-ENTRIES)){1'b0}};

    genvar entry_slot;

    generate
        for (entry_slot = 0; entry_slot < ENTRIES; entry_slot = entry_slot + 1) begin : queue_entry
            wire       entry_clk;
            reg [29:0] fields;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(entry_open[entry_slot]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= insert_fields;
            end

            assign entry_fields[30*entry_slot +: 30] = fields;
        end
    endgenerate

    // registered queue outputs
    // The entry written in this cycle can already be the oldest untaken
    // one, so the covariance view bypasses it.
    wire [21:0] cov_fields_next = (insert_now & (insert_point == cov_point_next))
                                  ? insert_fields[21:0] : entry_fields[30*cov_point_next +: 22];
    wire [29:0] solve_fields_next = entry_fields[30*head_next +: 30];

    wire [15:0] cov_ready_table = {{(16-ENTRIES){1'b0}}, cov_ready_next};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_entry_valid <= 1'b0;
            cov_entry <= 4'd0;
            solve_entry_valid <= 1'b0;
        end else begin
            cov_entry_valid <= untaken_count_next != 4'd0;
            cov_entry <= cov_point_next;
            solve_entry_valid <= (queue_count_next != 4'd0) & cov_ready_table[head_next];
        end
    end

    always @(posedge clk) begin
        cov_entry_channel <= cov_fields_next[21];
        cov_entry_stamp <= cov_fields_next[20:5];
        cov_entry_hyp <= cov_fields_next[4:0];
        solve_entry_channel <= solve_fields_next[21];
        solve_entry_stamp <= solve_fields_next[20:5];
        solve_entry_hyp <= solve_fields_next[4:0];
        solve_entry_tag <= solve_fields_next[29:22];
    end

endmodule
