// Preamble correlator

module correlator #(
    parameter LANES = 6,
    parameter HYPOTHESES = 2 * LANES + 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         search_req_valid,
    input  wire         search_req_channel,
    input  wire [15:0]  search_req_stamp,
    output reg          search_req_take,

    output wire         ring_req,
    output wire [9:0]   ring_addr,
    input  wire         ring_gnt,
    input  wire [191:0] ring_rdata,

    output wire         ref_req,
    output wire [7:0]   ref_addr,
    input  wire         ref_gnt,
    input  wire [63:0]  ref_rdata,

    output reg          search_start,
    output reg          search_channel,
    output reg  [15:0]  search_stamp,
    output wire         metric_valid,
    output wire [4:0]   metric_hyp,
    output wire [30:0]  metric_value,
    output reg          search_done,
    output wire         busy,
    output reg  [11:0]  corr_cycles
);

    localparam SLOTS = (HYPOTHESES + 3) / 4;
    localparam SHORT_SLOTS = HYPOTHESES / 4;
    localparam [3:0] LONG_PASS_MASK = (4'd1 << (HYPOTHESES % 4)) - 4'd1;
    localparam integer LONG_LAST = SLOTS - 1;
    localparam integer SHORT_LAST = SHORT_SLOTS - 1;

    genvar lane;
    genvar antenna;
    genvar slot;

    // search requests
    reg        running;
    reg [11:0] search_cycles;
    wire       last_metric;
    wire       search_take = search_req_valid && !search_req_take && (!running || search_done);

    assign busy = running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            search_req_take <= 1'b0;
            search_start <= 1'b0;
            search_done <= 1'b0;
            search_channel <= 1'b0;
            search_stamp <= 16'd0;
            search_cycles <= 12'd0;
            corr_cycles <= 12'd0;
        end else begin
            search_req_take <= search_take;
            search_start <= search_take;
            search_done <= last_metric;
            if (search_take) begin
                running <= 1'b1;
                search_channel <= search_req_channel;
                search_stamp <= search_req_stamp;
            end else if (search_done) begin
                running <= 1'b0;
            end

            if (search_take)
                search_cycles <= 12'd0;
            else if (running && search_cycles != 12'hfff)
                search_cycles <= search_cycles + 12'd1;

            if (search_done && search_cycles > corr_cycles)
                corr_cycles <= search_cycles;
        end
    end

    // clock gates
    reg  op_valid;
    wire stream_clk;

    clock_gate u_stream_gate (
        .clk(clk),
        .enable(running),
        .test_enable(scan_en),
        .gated_clk(stream_clk)
    );

    // issue position: pass, sample, slot and antenna of lane 0
    reg       issue_active;
    reg [1:0] issue_pass;
    reg [6:0] issue_sample;
    reg [4:0] issue_phase;
    reg [2:0] issue_slot;
    reg [2:0] issue_antenna;
    wire      issue;

    wire       long_pass = LONG_PASS_MASK[issue_pass];
    wire [2:0] last_slot = long_pass ? LONG_LAST[2:0] : SHORT_LAST[2:0];
    wire       slot_last = issue_slot == last_slot;
    wire [3:0] span = {1'b0, issue_antenna} + LANES[3:0];
    wire       reach = span[3];
    wire       spill = span > 4'd8;
    wire       wrap_sample = slot_last && spill;
    wire       final_sample = issue_pass == 2'd3 && issue_sample == 7'd79;
    wire       has_b = spill && !(wrap_sample && final_sample);
    wire       need_next = wrap_sample && !final_sample;
    wire [2:0] slot_b = slot_last ? 3'd0 : issue_slot + 3'd1;
    wire       ring_pop = issue && slot_last && reach;

    // snapshot window
    reg         ring_want;
    reg         ring_reading;
    reg [8:0]   ring_base;
    reg [8:0]   ring_word;
    reg [6:0]   ring_sample;
    reg [1:0]   ring_pass;
    reg [1:0]   ring_held;
    reg [1:0]   ring_arrive;
    reg         ring_cur_valid;
    reg         ring_next_valid;
    reg [191:0] ring_cur;
    reg [191:0] ring_next;

    wire       ring_granted = ring_want && ring_gnt;
    wire       ring_last_read = ring_pass == 2'd3 && ring_sample == 7'd79;
    wire       ring_reading_next = ring_reading && !(ring_granted && ring_last_read);
    wire [1:0] ring_held_next = ring_held + {1'b0, ring_granted} - {1'b0, ring_pop};
    wire       ring_push = ring_arrive[1];
    wire [8:0] ring_start = search_req_stamp[8:0] + 9'd21;

    assign ring_req = ring_want;
    assign ring_addr = {search_channel, ring_word};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_want <= 1'b0;
            ring_reading <= 1'b0;
            ring_base <= 9'd0;
            ring_word <= 9'd0;
            ring_sample <= 7'd0;
            ring_pass <= 2'd0;
            ring_held <= 2'd0;
            ring_arrive <= 2'd0;
        end else begin
            ring_arrive <= {ring_arrive[0], ring_granted};
            if (search_take) begin
                ring_want <= 1'b1;
                ring_reading <= 1'b1;
                ring_base <= ring_start;
                ring_word <= ring_start;
                ring_sample <= 7'd0;
                ring_pass <= 2'd0;
                ring_held <= 2'd0;
            end else begin
                ring_want <= ring_reading_next && ring_held_next != 2'd2;
                ring_reading <= ring_reading_next;
                ring_held <= ring_held_next;
                if (ring_granted && ring_sample == 7'd79) begin
                    ring_sample <= 7'd0;
                    ring_pass <= ring_pass + 2'd1;
                    ring_word <= ring_base;
                end else if (ring_granted) begin
                    ring_sample <= ring_sample + 7'd1;
                    ring_word <= ring_word + 9'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_cur_valid <= 1'b0;
            ring_next_valid <= 1'b0;
        end else if (search_take) begin
            ring_cur_valid <= 1'b0;
            ring_next_valid <= 1'b0;
        end else if (ring_pop) begin
            ring_cur_valid <= ring_next_valid || ring_push;
            ring_next_valid <= ring_next_valid && ring_push;
        end else if (ring_push) begin
            ring_cur_valid <= 1'b1;
            ring_next_valid <= ring_cur_valid;
        end
    end

    // capture the read data in the one cycle it is valid
    wire ring_cur_load = ring_pop || (ring_push && !ring_cur_valid);
    wire ring_next_load = ring_push && (ring_pop ? ring_next_valid : ring_cur_valid);
    wire ring_cur_clk;
    wire ring_next_clk;

    clock_gate u_ring_cur_gate (
        .clk(clk),
        .enable(ring_cur_load),
        .test_enable(scan_en),
        .gated_clk(ring_cur_clk)
    );

    clock_gate u_ring_next_gate (
        .clk(clk),
        .enable(ring_next_load),
        .test_enable(scan_en),
        .gated_clk(ring_next_clk)
    );

    always @(posedge ring_cur_clk) begin
        if (ring_pop && ring_next_valid)
            ring_cur <= ring_next;
        else
            ring_cur <= ring_rdata;
    end

    always @(posedge ring_next_clk) begin
        ring_next <= ring_rdata;
    end

    // reference reads: block by block, each block for every slot of the pass
    reg       ref_want;
    reg       ref_reading;
    reg [7:0] ref_word;
    reg [7:0] ref_block_base;
    reg [2:0] ref_slot;
    reg [3:0] ref_block;
    reg [1:0] ref_pass;
    reg [1:0] ref_arrive;
    reg [2:0] ref_flight_slot;
    reg [2:0] ref_landing_slot;

    reg [7:0] ref_word_next;
    reg [7:0] ref_block_base_next;
    reg [2:0] ref_slot_next;
    reg [3:0] ref_block_next;
    reg [1:0] ref_pass_next;

    wire       ref_granted = ref_want && ref_gnt;
    wire [2:0] ref_last_slot = LONG_PASS_MASK[ref_pass] ? LONG_LAST[2:0] : SHORT_LAST[2:0];
    wire       ref_slot_last = ref_slot == ref_last_slot;
    wire       ref_last_read = ref_pass == 2'd3 && ref_block == 4'd9 && ref_slot_last;
    wire       ref_reading_next = ref_reading && !(ref_granted && ref_last_read);
    wire [7:0] slot_room_next;

    assign ref_req = ref_want;
    assign ref_addr = ref_word;

    always @(*) begin
        ref_word_next = ref_word;
        ref_block_base_next = ref_block_base;
        ref_slot_next = ref_slot;
        ref_block_next = ref_block;
        ref_pass_next = ref_pass;
        if (ref_granted && !ref_slot_last) begin
            ref_slot_next = ref_slot + 3'd1;
            ref_word_next = ref_word + 8'd10;
        end else if (ref_granted && ref_block != 4'd9) begin
            ref_slot_next = 3'd0;
            ref_block_next = ref_block + 4'd1;
            ref_word_next = ref_block_base + 8'd1;
            ref_block_base_next = ref_block_base + 8'd1;
        end else if (ref_granted) begin
            ref_slot_next = 3'd0;
            ref_block_next = 4'd0;
            ref_pass_next = ref_pass + 2'd1;
            ref_word_next = ref_word + 8'd1;
            ref_block_base_next = ref_word + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_want <= 1'b0;
            ref_reading <= 1'b0;
            ref_word <= 8'd0;
            ref_block_base <= 8'd0;
            ref_slot <= 3'd0;
            ref_block <= 4'd0;
            ref_pass <= 2'd0;
            ref_arrive <= 2'd0;
            ref_flight_slot <= 3'd0;
            ref_landing_slot <= 3'd0;
        end else begin
            ref_arrive <= {ref_arrive[0], ref_granted};
            ref_flight_slot <= ref_slot;
            ref_landing_slot <= ref_flight_slot;
            if (search_take) begin
                ref_want <= 1'b1;
                ref_reading <= 1'b1;
                ref_word <= 8'd0;
                ref_block_base <= 8'd0;
                ref_slot <= 3'd0;
                ref_block <= 4'd0;
                ref_pass <= 2'd0;
            end else begin
                ref_want <= ref_reading_next && slot_room_next[ref_slot_next];
                ref_reading <= ref_reading_next;
                ref_word <= ref_word_next;
                ref_block_base <= ref_block_base_next;
                ref_slot <= ref_slot_next;
                ref_block <= ref_block_next;
                ref_pass <= ref_pass_next;
            end
        end
    end

    // reference slots
    wire [7:0]  slot_ready;
    wire [63:0] slot_taps;
    wire        block_end = issue_sample[2:0] == 3'd7;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : reference
            if (slot < SLOTS) begin : used
                correlator_slot u_slot (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(scan_en),
                    .clear(search_take),
                    .reserve(ref_granted && ref_slot == slot),
                    .push(ref_arrive[1] && ref_landing_slot == slot),
                    .push_word(ref_rdata),
                    .advance(issue && reach && issue_slot == slot),
                    .block_end(block_end),
                    .ready(slot_ready[slot]),
                    .tap(slot_taps[slot*8 +: 8]),
                    .room_next(slot_room_next[slot])
                );
            end else begin : unused
                assign slot_ready[slot] = 1'b0;
                assign slot_taps[slot*8 +: 8] = 8'd0;
                assign slot_room_next[slot] = 1'b0;
            end
        end
    endgenerate

    // issue a step when its snapshots and taps are held
    wire ready = ring_cur_valid
                 && (!need_next || ring_next_valid)
                 && slot_ready[issue_slot]
                 && (!has_b || slot_ready[slot_b]);

    assign issue = issue_active && ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_pass <= 2'd0;
            issue_sample <= 7'd0;
            issue_phase <= 5'd0;
            issue_slot <= 3'd0;
            issue_antenna <= 3'd0;
        end else if (search_take) begin
            issue_active <= 1'b1;
            issue_pass <= 2'd0;
            issue_sample <= 7'd0;
            issue_phase <= 5'd0;
            issue_slot <= 3'd0;
            issue_antenna <= 3'd0;
        end else if (issue) begin
            issue_antenna <= span[2:0];
            if (reach && !slot_last) begin
                issue_slot <= issue_slot + 3'd1;
            end else if (reach) begin
                issue_slot <= 3'd0;
                if (issue_sample == 7'd79) begin
                    issue_sample <= 7'd0;
                    issue_phase <= 5'd0;
                    issue_pass <= issue_pass + 2'd1;
                    if (issue_pass == 2'd3)
                        issue_active <= 1'b0;
                end else begin
                    issue_sample <= issue_sample + 7'd1;
                    if (issue_phase == 5'd19)
                        issue_phase <= 5'd0;
                    else
                        issue_phase <= issue_phase + 5'd1;
                end
            end
        end
    end

    // Lanes up to antenna 7 belong to group a (issue slot and sample).
    // The rest belong to group b: the next slot, or slot 0 of the next
    // sample, whose antennas are all below issue_antenna.
    wire [191:0]       merged;
    wire [191:0]       rotate_1;
    wire [191:0]       rotate_2;
    wire [LANES*24-1:0] lane_sample;

    generate
        for (antenna = 0; antenna < 7; antenna = antenna + 1) begin : merge
            assign merged[antenna*24 +: 24] = (wrap_sample && issue_antenna > antenna)
                                              ? ring_next[antenna*24 +: 24]
                                              : ring_cur[antenna*24 +: 24];
        end
    endgenerate

    assign merged[191:168] = ring_cur[191:168];

    // rotate so that lane l takes antenna issue_antenna + l
    assign rotate_1 = issue_antenna[0] ? {merged[23:0], merged[191:24]} : merged;
    assign rotate_2 = issue_antenna[1] ? {rotate_1[47:0], rotate_1[191:48]} : rotate_1;

    wire [7:0] tap_a = slot_taps[issue_slot*8 +: 8];
    wire [7:0] tap_b = slot_taps[slot_b*8 +: 8];
    wire       start_a = issue_phase == 5'd0;
    wire       start_b = wrap_sample ? issue_phase == 5'd19 : issue_phase == 5'd0;

    wire [LANES-1:0]    lane_group_a;
    wire [LANES*8-1:0]  lane_tap;
    wire [LANES-1:0]    lane_start;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : operand
            assign lane_sample[lane*24 +: 24] = issue_antenna[2] ? rotate_2[((lane+4)%8)*24 +: 24]
                                                                 : rotate_2[lane*24 +: 24];
            assign lane_group_a[lane] = {1'b0, issue_antenna} + lane < 8;
            assign lane_tap[lane*8 +: 8] = lane_group_a[lane] ? tap_a : tap_b;
            assign lane_start[lane] = lane_group_a[lane] ? start_a : start_b;
        end
    endgenerate

    // operand stage
    reg [LANES*24-1:0] op_sample;
    reg [LANES*8-1:0]  op_tap;
    reg [LANES-1:0]    op_start;
    reg [LANES-1:0]    op_group_a;
    reg                op_long;
    reg                op_end_a;
    reg                op_end_b;
    reg                op_has_b;
    reg                op_first_a;
    reg                op_first_b;
    reg                op_final_a;
    reg [2:0]          op_slot_a;
    reg [2:0]          op_slot_b;

    always @(posedge stream_clk) begin
        op_sample <= lane_sample;
        op_tap <= lane_tap;
        op_start <= lane_start;
        op_group_a <= lane_group_a;
        op_long <= long_pass;
        op_end_a <= issue_phase == 5'd19;
        op_end_b <= wrap_sample ? issue_phase == 5'd18 : issue_phase == 5'd19;
        op_has_b <= has_b;
        op_first_a <= issue_sample == 7'd19 && issue_antenna == 3'd0;
        op_first_b <= wrap_sample ? issue_sample == 7'd18 : issue_sample == 7'd19;
        op_final_a <= issue_sample == 7'd79 && reach;
        op_slot_a <= issue_slot;
        op_slot_b <= slot_b;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            op_valid <= 1'b0;
        else
            op_valid <= issue;
    end

    // multiply-accumulate stage
    wire [LANES*42-1:0] delayed;
    wire [LANES*42-1:0] results;
    wire [LANES*28-1:0] newest_scaled;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : mac
            correlator_mac u_mac (
                .sample(op_sample[lane*24 +: 24]),
                .tap(op_tap[lane*8 +: 8]),
                .start(op_start[lane]),
                .previous(delayed[lane*42 +: 42]),
                .result(results[lane*42 +: 42])
            );
        end
    endgenerate

    correlator_delay #(
        .LANES(LANES),
        .LONG_DEPTH(8 * SLOTS),
        .SHORT_DEPTH(8 * SHORT_SLOTS)
    ) u_delay (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .op_valid(op_valid),
        .long_pass(op_long),
        .results(results),
        .newest_scaled(newest_scaled),
        .delayed(delayed)
    );

    reg             row_valid;
    reg [LANES-1:0] row_group_a;
    reg             row_end_a;
    reg             row_end_b;
    reg             row_has_b;
    reg             row_first_a;
    reg             row_first_b;
    reg             row_final_a;
    reg [2:0]       row_slot_a;
    reg [2:0]       row_slot_b;

    always @(posedge stream_clk) begin
        row_group_a <= op_group_a;
        row_end_a <= op_end_a;
        row_end_b <= op_end_b;
        row_has_b <= op_has_b;
        row_first_a <= op_first_a;
        row_first_b <= op_first_b;
        row_final_a <= op_final_a;
        row_slot_a <= op_slot_a;
        row_slot_b <= op_slot_b;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            row_valid <= 1'b0;
        else
            row_valid <= op_valid;
    end

    // energies, sums and metric hand-out
    correlator_metrics #(
        .LANES(LANES),
        .HYPOTHESES(HYPOTHESES)
    ) u_metrics (
        .clk(clk),
        .data_clk(stream_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(search_take),
        .row_valid(row_valid),
        .row_scaled(newest_scaled),
        .row_group_a(row_group_a),
        .row_end_a(row_end_a),
        .row_end_b(row_end_b),
        .row_has_b(row_has_b),
        .row_first_a(row_first_a),
        .row_first_b(row_first_b),
        .row_final_a(row_final_a),
        .row_slot_a(row_slot_a),
        .row_slot_b(row_slot_b),
        .metric_valid(metric_valid),
        .metric_hyp(metric_hyp),
        .metric_value(metric_value),
        .last_metric(last_metric)
    );

endmodule
