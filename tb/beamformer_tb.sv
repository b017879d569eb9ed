// Ticino-BF top-level testbench

`timescale 1ns/1ps

module beamformer_tb;

    // targets and sizes
    localparam int FILL = 492;
    localparam int BEAM_SAMPLES = 512;
    localparam int NOMINAL_INTERVAL = 2682;
    localparam int CHANNEL_INTERVAL = 5364;
    localparam int OVERRUN_DISTANCE = 500;
    localparam int CORR_TARGET = 2150;
    localparam int SOLVE_STEP_TARGET = 4;
    localparam int LATENCY_TARGET = 11;
    localparam int SLOT_TARGET = 48;
    localparam real RESET_MIN_NS = 160.0;

    localparam int MAX_SNAPSHOTS = 16384;
    localparam int MAX_LINES = 131072;
    localparam int MAX_BEAMS = 1024;
    localparam int MAX_SEARCHES = 16384;

    // register map
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
    localparam logic [7:0] ADDR_SCALE = 8'h03;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_CANDIDATES = 8'h05;
    localparam logic [7:0] ADDR_DROPS_FULL = 8'h06;
    localparam logic [7:0] ADDR_DROPS_LATE = 8'h07;
    localparam logic [7:0] ADDR_OVERRUNS = 8'h08;
    localparam logic [7:0] ADDR_CORR_CYCLES = 8'h09;
    localparam logic [7:0] ADDR_SOLVE_STEP = 8'h0A;
    localparam logic [7:0] ADDR_LATENCY = 8'h0B;
    localparam logic [7:0] ADDR_BEAMS_DONE = 8'h0C;
    localparam logic [7:0] ADDR_PEAK = 8'h0D;
    localparam logic [7:0] ADDR_PEAK_WHERE = 8'h0E;
    localparam logic [7:0] ADDR_TABLE_ADDR = 8'h10;
    localparam logic [7:0] ADDR_TABLE_LO = 8'h11;
    localparam logic [7:0] ADDR_TABLE_HI = 8'h12;
    localparam logic [7:0] ADDR_MBIST_CONTROL = 8'h14;
    localparam logic [7:0] ADDR_MBIST_STATUS = 8'h15;
    localparam logic [7:0] ADDR_MBIST_FAIL = 8'h16;
    localparam logic [7:0] ADDR_MBIST_CYCLES = 8'h17;

    localparam logic [31:0] ID_VALUE = 32'h5442_4631;
    localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;
    localparam logic [31:0] SCALE_RESET = 32'h0000_0C64;
    localparam logic [31:0] LATENCY_RESET = 32'h0000_00FF;
    localparam logic [31:0] PEAK_MASK = 32'h7FFF_FFFF;
    localparam logic [31:0] PEAK_WHERE_MASK = 32'hFFFF_011F;

    localparam int STATUS_IDLE = 2;
    localparam int STATUS_CORE_RESET = 3;
    localparam int STATUS_REFUSED = 4;

    // memory test
    localparam logic [31:0] MBIST_KEY = 32'hB500_0000;
    localparam int MBIST_BUSY = 0;
    localparam int MBIST_DONE = 1;
    localparam int MBIST_REFUSED = 2;
    localparam int MBIST_TABLE_LOADED = 3;
    localparam logic [31:0] MBIST_STATE_MASK = 32'h0000_3F0B;
    localparam int MBIST_TEST_CYCLES = 20490;
    localparam int MBIST_POLL_LIMIT = 30000;

    // snapshot pacing
    localparam int PACE_FAST = 0;
    localparam int PACE_GAPS = 1;
    localparam int PACE_STAGGERED = 2;
    localparam int PACE_SIMULTANEOUS = 3;

    // beam_ready patterns
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_SWEEP = 2;
    localparam int READY_HOLD = 3;

    // beam states
    localparam int BEAM_IDLE = 0;
    localparam int BEAM_ACTIVE = 1;
    localparam int BEAM_DONE = 2;
    localparam int BEAM_OVERRUN = 3;

    // ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b1;
    logic         snap_valid = 1'b0;
    logic         snap_channel = 1'b0;
    logic [191:0] snap_data = '0;
    logic         beam_ready = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b1;
    logic [7:0]   scan_in = '0;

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
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // run settings
    string test_name;
    string case_name;
    int seed;
    real period_ns;
    real reg_period_ns;
    real reg_phase_ns;
    int stamp_limit;
    real drive_skew_ns;
    real reg_skew_ns;
    longint cycle_limit;

    // errors
    int errors;
    bit run_over;

    function automatic void fail(string message);
        errors++;
        $display("ERROR at %0.3f ns (clk %0d): %s", $realtime, cycle, message);
    endfunction

    function automatic void note(string message);
        $display("[%0.1f us] %s", $realtime / 1000.0, message);
    endfunction

    // random streams: 0 snapshots, 1 beam_ready, 2 test sequence, 3 peak polling
    int unsigned random_state [4];

    function automatic int unsigned next_random(int stream);
        int unsigned value;
        value = random_state[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state[stream] = value;
        return value;
    endfunction

    function automatic int random_below(int stream, int limit);
        return int'(next_random(stream) % limit);
    endfunction

    // clocks
    longint cycle;
    longint reg_cycle;
    realtime last_clk_edge;
    realtime last_reg_edge;

    task automatic run_clocks();
        fork
            forever begin
                #(period_ns / 2.0);
                clk = ~clk;
            end
            begin
                #(reg_phase_ns);
                forever begin
                    #(reg_period_ns / 2.0);
                    reg_clk = ~reg_clk;
                end
            end
        join_none
    endtask

    task automatic clk_edges(int count);
        repeat (count) @(posedge clk);
        #(drive_skew_ns);
    endtask

    task automatic reg_edges(int count);
        repeat (count) @(posedge reg_clk);
        #(reg_skew_ns);
    endtask

    // case files
    logic [195:0] snapshot_mem [MAX_SNAPSHOTS];
    logic [91:0]  line_mem [MAX_LINES];
    logic [63:0]  table_mem [256];
    logic [31:0]  setup_mem [4];
    logic [31:0]  count_mem [8];
    logic [59:0]  peak_mem [MAX_SEARCHES];
    int           peak_total;
    int           peak_line_of [int];
    bit           case_loaded;
    int           snapshot_total;
    int           line_total;
    int           channel_index [MAX_SNAPSHOTS];
    int           channel_total [2];

    logic [31:0]  case_threshold;
    logic [31:0]  case_scale;
    logic [31:0]  case_control;

    function automatic bit file_present(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    // expected beams, and beams seen that the case does not list
    int beam_total;
    int expected_beams;
    int expected_on_channel [2];
    int required_on_channel [2];
    int candidates_expected;
    int candidates_optional;
    bit beam_required [MAX_BEAMS];
    int beam_base [MAX_BEAMS];
    int beam_channel_of [MAX_BEAMS];
    int beam_ramp [MAX_BEAMS];
    int beam_hyp [MAX_BEAMS];
    int beam_tag_expected [MAX_BEAMS];
    int beam_state [MAX_BEAMS];
    int beam_next [MAX_BEAMS];
    int beam_epoch [MAX_BEAMS];
    int beam_soft_skip [MAX_BEAMS];
    int beam_tag_seen [MAX_BEAMS];
    int beam_of_key [int];
    int active_of_id [int];

    function automatic int beam_key(int channel, int ramp, int hyp);
        return (channel << 21) | ((ramp & 16'hFFFF) << 5) | (hyp & 5'h1F);
    endfunction

    function automatic int search_key(int channel, int stamp);
        return (channel << 16) | (stamp & 16'hFFFF);
    endfunction

    function automatic int port_id(int channel, int hyp, int tag);
        return (channel << 13) | ((hyp & 5'h1F) << 8) | (tag & 8'hFF);
    endfunction

    task automatic load_case(string name);
        string dir;
        int lines_seen;
        dir = {"tests/cases/", name, "/"};
        if (!file_present({dir, "counts.hex"}) || !file_present({dir, "snapshots.hex"})
                || !file_present({dir, "beams.hex"}) || !file_present({dir, "table.hex"})
                || !file_present({dir, "setup.hex"}) || !file_present({dir, "peaks.hex"})) begin
            fail({"case files missing in ", dir});
            return;
        end
        $readmemh({dir, "table.hex"}, table_mem);
        $readmemh({dir, "setup.hex"}, setup_mem);
        $readmemh({dir, "counts.hex"}, count_mem);
        case_threshold = setup_mem[0];
        case_scale = setup_mem[1];
        case_control = setup_mem[2];
        snapshot_total = int'(setup_mem[3]);
        line_total = int'(count_mem[0]);
        if (snapshot_total <= 0 || snapshot_total > MAX_SNAPSHOTS || line_total < 0 || line_total > MAX_LINES) begin
            fail($sformatf("case %s: %0d snapshots and %0d beam lines are out of range", name, snapshot_total, line_total));
            return;
        end
        $readmemh({dir, "snapshots.hex"}, snapshot_mem, 0, snapshot_total - 1);
        if (line_total > 0)
            $readmemh({dir, "beams.hex"}, line_mem, 0, line_total - 1);

        // index the model's peak of every search by channel and stamp
        for (int i = 0; i < MAX_SEARCHES; i++)
            peak_mem[i] = '1;
        $readmemh({dir, "peaks.hex"}, peak_mem);
        peak_total = 0;
        peak_line_of.delete();
        while (peak_total < MAX_SEARCHES && peak_mem[peak_total][59:56] != 4'hF) begin
            logic [59:0] line;
            int key;
            line = peak_mem[peak_total];
            key = search_key(int'(line[56]), int'(line[55:40]));
            if (line[59:57] != 0 || line[39:37] != 0 || line[31] != 0 || peak_line_of.exists(key)) begin
                fail($sformatf("case %s: peak line %0d is malformed or repeats its search", name, peak_total));
                return;
            end
            peak_line_of[key] = peak_total;
            peak_total++;
        end
        if (peak_total == 0) begin
            fail($sformatf("case %s: peaks.hex lists no search", name));
            return;
        end

        // number the snapshots of each channel
        channel_total[0] = 0;
        channel_total[1] = 0;
        for (int i = 0; i < snapshot_total; i++) begin
            int channel;
            channel = int'(snapshot_mem[i][192]);
            channel_index[i] = channel_total[channel];
            channel_total[channel]++;
        end

        // index the expected beams, one block of 512 lines each
        beam_total = 0;
        expected_on_channel[0] = 0;
        expected_on_channel[1] = 0;
        beam_of_key.delete();
        lines_seen = 0;
        while (lines_seen < line_total) begin
            logic [91:0] line;
            int key;
            line = line_mem[lines_seen];
            if (line[63:52] != 0 || line[3:0] != 4'b0001) begin
                fail($sformatf("case %s: beam line %0d does not start a beam", name, lines_seen));
                return;
            end
            for (int n = 0; n < BEAM_SAMPLES; n++) begin
                logic [91:0] sample;
                logic [3:0] flags;
                sample = line_mem[lines_seen + n];
                flags = {1'b0, 1'b0, n == BEAM_SAMPLES - 1, n == 0};
                if (lines_seen + n >= line_total || sample[91:64] != line[91:64] || sample[63:52] != n
                        || sample[51:44] != line[51:44] || sample[3:0] != flags) begin
                    fail($sformatf("case %s: beam at line %0d is not 512 ordered samples", name, lines_seen));
                    return;
                end
            end
            key = beam_key(int'(line[88]), int'(line[87:72]), int'(line[68:64]));
            if (beam_of_key.exists(key)) begin
                fail($sformatf("case %s: beam key repeats at line %0d", name, lines_seen));
                return;
            end
            beam_of_key[key] = beam_total;
            beam_base[beam_total] = lines_seen;
            beam_channel_of[beam_total] = int'(line[88]);
            beam_ramp[beam_total] = int'(line[87:72]);
            beam_hyp[beam_total] = int'(line[68:64]);
            beam_tag_expected[beam_total] = int'(line[51:44]);
            expected_on_channel[int'(line[88])]++;
            beam_total++;
            lines_seen += BEAM_SAMPLES;
        end
        expected_beams = beam_total;
        if (expected_beams != int'(count_mem[1]) || expected_on_channel[0] != int'(count_mem[2])
                || expected_on_channel[1] != int'(count_mem[3])) begin
            fail($sformatf("case %s: beam counts disagree with counts.hex", name));
            return;
        end
        for (int b = 0; b < beam_total; b++) begin
            beam_state[b] = BEAM_IDLE;
            beam_next[b] = 0;
            beam_epoch[b] = -1;
            beam_soft_skip[b] = 0;
            beam_tag_seen[b] = -1;
            beam_required[b] = 1'b1;
        end
        required_on_channel[0] = expected_on_channel[0];
        required_on_channel[1] = expected_on_channel[1];
        candidates_expected = int'(count_mem[4]);
        candidates_optional = 0;

        note($sformatf("case %s: %0d snapshots (%0d + %0d), %0d beams (%0d + %0d), %0d candidates, %0d searches",
                       name, snapshot_total, channel_total[0], channel_total[1], expected_beams,
                       expected_on_channel[0], expected_on_channel[1], count_mem[4], peak_total));

        // cut to a prefix of each channel: beams that end inside it are required, beams found in it may start
        if (stamp_limit > 0 && stamp_limit < channel_total[0] && stamp_limit < channel_total[1]) begin
            snapshot_total = snapshots_until(stamp_limit);
            for (int b = 0; b < expected_beams; b++) begin
                if (beam_ramp[b] + BEAM_SAMPLES > stamp_limit) begin
                    beam_required[b] = 1'b0;
                    required_on_channel[beam_channel_of[b]]--;
                    if (beam_ramp[b] + FILL < stamp_limit)
                        candidates_optional++;
                end
                if (beam_ramp[b] + FILL >= stamp_limit) begin
                    beam_of_key.delete(beam_key(beam_channel_of[b], beam_ramp[b], beam_hyp[b]));
                    candidates_expected--;
                end
            end
            note($sformatf("case %s cut to %0d snapshots a channel: %0d + %0d beams required", name, stamp_limit,
                           required_on_channel[0], required_on_channel[1]));
            if (required_on_channel[0] + required_on_channel[1] == 0) begin
                fail($sformatf("case %s cut to %0d snapshots a channel leaves no beam to compare", name, stamp_limit));
                return;
            end
        end
        case_loaded = 1'b1;
    endtask

    function automatic int earliest_ramp(int channel);
        int ramp;
        ramp = 65536;
        for (int b = 0; b < expected_beams; b++)
            if (beam_channel_of[b] == channel && beam_ramp[b] < ramp)
                ramp = beam_ramp[b];
        return ramp;
    endfunction

    // file index of the first snapshot whose channel index reaches the given stamp on both channels
    function automatic int snapshots_until(int stamp);
        int seen [2];
        seen[0] = 0;
        seen[1] = 0;
        for (int i = 0; i < snapshot_total; i++) begin
            if (seen[0] >= stamp && seen[1] >= stamp)
                return i;
            seen[int'(snapshot_mem[i][192])]++;
        end
        return snapshot_total;
    endfunction

    // run rules for the beam checker
    bit compare_tags;
    bit overruns_allowed;
    int tag_offset;
    int epoch;
    int unexpected_lo [2];
    int unexpected_hi [2];
    bit unexpected_ramp [int];
    longint values_masked_from;
    longint values_masked_until;

    // beam port figures
    longint samples_taken;
    int beams_started;
    int beams_done [2];
    int beams_overrun;
    int beams_unexpected;
    int beams_done_unexpected;
    int beams_first_seen;
    longint beam_progress_cycle;
    int last_sample_n;
    bit first_after_reset;

    // core reset bookkeeping at the beam port
    task automatic abandon_beams();
        foreach (active_of_id[id]) begin
            int b;
            b = active_of_id[id];
            beam_state[b] = BEAM_IDLE;
        end
        active_of_id.delete();
        epoch++;
        beams_done[0] = 0;
        beams_done[1] = 0;
        beams_overrun = 0;
        beams_started = 0;
        beams_unexpected = 0;
        beams_done_unexpected = 0;
        tag_offset = 0;
        first_after_reset = 1'b1;
    endtask

    function automatic bit ramp_may_be_unexpected(int channel, int ramp);
        return (ramp >= unexpected_lo[channel] && ramp <= unexpected_hi[channel])
               || unexpected_ramp.exists((channel << 16) | ramp);
    endfunction

    // a restarted search judges its first ramp against a cleared history, so that ramp may give a candidate
    // that the model, which searched without a break, does not have
    task automatic allow_restart_candidates();
        int written [2];
        written[0] = 0;
        written[1] = 0;
        for (int i = 0; i < snap_offered; i++)
            written[int'(snapshot_mem[i][192])]++;
        for (int ch = 0; ch < 2; ch++)
            for (int ramp = written[ch] - FILL - 1; ramp <= written[ch] - FILL + 3; ramp++)
                unexpected_ramp[(ch << 16) | ramp] = 1'b1;
    endtask

    function automatic void check_beam_sample();
        int channel;
        int hyp;
        int tag;
        int stamp;
        int id;
        int b;
        int n;
        channel = int'(beam_channel);
        hyp = int'(beam_doppler);
        tag = int'(beam_tag);
        stamp = int'(beam_stamp);
        id = port_id(channel, hyp, tag);
        samples_taken++;
        beam_progress_cycle = cycle;

        // the skid buffer and the port register clear in a core reset, so a beam's sample 0 comes first
        if (first_after_reset && !beam_first)
            fail($sformatf("first sample after the core reset (ch %0d hyp %0d tag %0d stamp %0d) is not sample 0 of a beam",
                           channel, hyp, tag, stamp));
        first_after_reset = 1'b0;

        // open a beam at its first sample
        if (beam_first) begin
            int key;
            if (active_of_id.exists(id)) begin
                fail($sformatf("beam ch %0d hyp %0d tag %0d starts again before its last sample", channel, hyp, tag));
                active_of_id.delete(id);
            end
            key = beam_key(channel, stamp, hyp);
            beams_first_seen++;
            if (beam_of_key.exists(key) && beam_of_key[key] < expected_beams) begin
                b = beam_of_key[key];
                if (beam_state[b] == BEAM_ACTIVE) begin
                    fail($sformatf("beam ch %0d ramp %0d hyp %0d starts twice", channel, stamp, hyp));
                end else if (beam_state[b] != BEAM_IDLE && beam_epoch[b] == epoch) begin
                    fail($sformatf("candidate ch %0d ramp %0d hyp %0d beamed twice since the core reset", channel, stamp, hyp));
                end
            end else begin
                if (!ramp_may_be_unexpected(channel, stamp))
                    fail($sformatf("unexpected beam ch %0d ramp %0d hyp %0d tag %0d", channel, stamp, hyp, tag));
                else
                    note($sformatf("beam ch %0d ramp %0d hyp %0d comes from the restarted search and is not compared",
                                   channel, stamp, hyp));
                if (beam_total >= MAX_BEAMS) begin
                    fail("too many beams to follow");
                    return;
                end
                b = beam_total;
                beam_total++;
                beam_base[b] = -1;
                beam_channel_of[b] = channel;
                beam_ramp[b] = stamp;
                beam_hyp[b] = hyp;
                beam_tag_expected[b] = tag;
                beams_unexpected++;
                tag_offset++;
            end
            beam_state[b] = BEAM_ACTIVE;
            beam_next[b] = 0;
            beam_epoch[b] = epoch;
            beam_soft_skip[b] = 0;
            beam_tag_seen[b] = tag;
            active_of_id[id] = b;
            beams_started++;
            if (beam_base[b] >= 0 && compare_tags
                    && ((beam_tag_expected[b] + tag_offset) & 8'hFF) != tag)
                fail($sformatf("beam ch %0d ramp %0d hyp %0d: tag %0d, expected %0d", channel, stamp, hyp, tag,
                               (beam_tag_expected[b] + tag_offset) & 8'hFF));
        end else begin
            if (!active_of_id.exists(id)) begin
                fail($sformatf("sample ch %0d hyp %0d tag %0d stamp %0d belongs to no open beam", channel, hyp, tag, stamp));
                return;
            end
            b = active_of_id[id];
        end

        // check the beam's structure
        n = beam_next[b];
        if (beam_error && !beam_last)
            fail($sformatf("beam ch %0d ramp %0d hyp %0d: beam_error without beam_last", channel, beam_ramp[b], hyp));
        if (beam_last && beam_error) begin
            if (!overruns_allowed)
                fail($sformatf("beam ch %0d ramp %0d hyp %0d overrun at sample %0d", channel, beam_ramp[b], hyp, n));
            else
                note($sformatf("beam ch %0d ramp %0d hyp %0d ended by an overrun after %0d samples",
                               channel, beam_ramp[b], hyp, n));
            beam_state[b] = BEAM_OVERRUN;
            beams_overrun++;
            active_of_id.delete(id);
            return;
        end
        if (n >= BEAM_SAMPLES) begin
            fail($sformatf("beam ch %0d ramp %0d hyp %0d runs past sample 511", channel, beam_ramp[b], hyp));
            active_of_id.delete(id);
            return;
        end
        if (stamp != ((beam_ramp[b] + n) & 16'hFFFF))
            fail($sformatf("beam ch %0d ramp %0d hyp %0d sample %0d: stamp %0d", channel, beam_ramp[b], hyp, n, stamp));
        if (n > 0 && beam_first)
            fail($sformatf("beam ch %0d ramp %0d hyp %0d: beam_first on sample %0d", channel, beam_ramp[b], hyp, n));
        if (beam_last != (n == BEAM_SAMPLES - 1))
            fail($sformatf("beam ch %0d ramp %0d hyp %0d: beam_last is %0d on sample %0d", channel, beam_ramp[b], hyp,
                           beam_last, n));

        // compare the values with the model
        if (beam_base[b] >= 0) begin
            logic [91:0] expected;
            bit masked;
            expected = line_mem[beam_base[b] + n];
            masked = cycle >= values_masked_from && cycle <= values_masked_until;
            if (masked) begin
                beam_soft_skip[b] = 2;
            end else begin
                if (beam_i != expected[43:28] || beam_q != expected[27:12])
                    fail($sformatf("beam ch %0d ramp %0d hyp %0d sample %0d: y = (%0d, %0d), expected (%0d, %0d)",
                                   channel, beam_ramp[b], hyp, n, $signed(beam_i), $signed(beam_q),
                                   $signed(expected[43:28]), $signed(expected[27:12])));
                if (beam_soft_skip[b] > 0)
                    beam_soft_skip[b]--;
                else if (beam_soft != expected[11:4])
                    fail($sformatf("beam ch %0d ramp %0d hyp %0d sample %0d: soft %0d, expected %0d",
                                   channel, beam_ramp[b], hyp, n, $signed(beam_soft), $signed(expected[11:4])));
            end
        end
        if (tag != beam_tag_seen[b])
            fail($sformatf("beam ch %0d ramp %0d hyp %0d: tag changes within the beam", channel, beam_ramp[b], hyp));

        beam_next[b] = n + 1;
        last_sample_n = n;
        if (n == BEAM_SAMPLES - 1) begin
            if (beam_base[b] >= 0 && expected_beams <= 20)
                note($sformatf("beam ch %0d ramp %0d hyp %0d tag %0d: 512 samples match", channel, beam_ramp[b],
                               hyp, tag));
            beam_state[b] = BEAM_DONE;
            if (beam_base[b] >= 0 && beam_required[b])
                beams_done[channel]++;
            else
                beams_done_unexpected++;
            active_of_id.delete(id);
        end
    endfunction

    // snapshot and beam port monitors
    bit clk_checks_armed;
    bit core_reset_since_edge;
    longint snaps_accepted;
    longint snap_stall_cycles;
    logic [72:0] held_beam;
    bit held_beam_valid;
    wire [72:0] beam_word = {beam_i, beam_q, beam_soft, beam_tag, beam_doppler, beam_stamp, beam_channel,
                             beam_first, beam_last, beam_error};
    logic [69:0] idle_fields;
    bit idle_fields_known;

    // runs of clk edges with snap_ready low, and the last snapshot taken
    longint snap_low_from;
    longint snap_low_edges;
    longint last_low_from;
    longint last_low_edges;
    longint last_snap_cycle;
    bit memory_test_on;

    always @(posedge clk) begin
        cycle = cycle + 1;
        last_clk_edge = $realtime;
        if (!run_over && clk_checks_armed) begin
            if (!rst_n && core_reset_time != $realtime) begin
                if (snap_ready)
                    fail("snap_ready high while the core is in reset");
                if (beam_valid)
                    fail("beam_valid high while the core is in reset");
            end

            // count transfers and stalls at the snapshot port
            if (snap_valid && snap_ready) begin
                snaps_accepted = snaps_accepted + 1;
                last_snap_cycle = cycle;
            end
            if (snap_valid && !snap_ready)
                snap_stall_cycles = snap_stall_cycles + 1;

            // measure each run of edges with snap_ready low
            if (rst_n && !snap_ready) begin
                if (snap_low_edges == 0)
                    snap_low_from = cycle;
                snap_low_edges = snap_low_edges + 1;
            end else if (snap_low_edges != 0) begin
                last_low_from = snap_low_from;
                last_low_edges = rst_n ? snap_low_edges : -1;
                snap_low_edges = 0;
            end

            // The data fields of the port register hold while no sample is offered. A register that loses its
            // reset can load a stale skid entry during a core reset, and this shows it at the port.
            if (!beam_valid && idle_fields_known && beam_word[72:3] != idle_fields)
                fail($sformatf("beam data fields changed with beam_valid low: stamp %0d, was %0d", beam_stamp,
                               idle_fields[16:1]));
            idle_fields = beam_word[72:3];
            idle_fields_known = 1'b1;
            if (memory_test_on && beam_valid)
                fail("beam_valid high during the memory test");

            // check that a stalled beam sample stays as it is
            if (held_beam_valid && !core_reset_since_edge) begin
                if (!beam_valid)
                    fail("beam_valid fell while beam_ready was low");
                else if (beam_word != held_beam)
                    fail("beam sample changed while beam_ready was low");
            end
            if (beam_valid && beam_ready && rst_n)
                check_beam_sample();
            held_beam_valid = beam_valid && !beam_ready;
            held_beam = beam_word;
        end
        core_reset_since_edge = 1'b0;
    end

    realtime core_reset_time;
    realtime reg_reset_time;
    int core_resets;

    always @(negedge rst_n) begin
        core_reset_since_edge = 1'b1;
        core_reset_time = $realtime;
        core_resets++;
    end

    always @(negedge reg_rst_n)
        reg_reset_time = $realtime;

    // snap_ready and the beam port change only at a clock edge or when the reset is asserted
    always @(snap_ready)
        if (clk_checks_armed && !run_over && rst_n && $realtime != last_clk_edge)
            fail("snap_ready changed between clock edges");

    always @(beam_word or beam_valid)
        if (clk_checks_armed && !run_over && rst_n && $realtime != last_clk_edge)
            fail("beam port changed between clock edges");

    // register port monitor
    bit reg_checks_armed;
    bit reg_open;
    bit reg_prev_req;
    bit reg_open_write;
    logic [7:0] reg_open_addr;
    longint reg_open_cycle;
    longint reg_release_cycle;
    longint core_reset_reg_cycle;
    bit core_reset_whole_access;
    longint reg_ack_count;
    longint reg_ack_cycle;
    logic [31:0] reg_ack_data;
    bit reg_port_poller;
    longint peak_poll_acks;

    function automatic bit is_local_access(bit write, logic [7:0] addr);
        if (write)
            return addr == ADDR_TABLE_ADDR || addr == ADDR_TABLE_LO;
        return addr <= ADDR_STATUS || addr == ADDR_TABLE_ADDR || addr == ADDR_TABLE_LO;
    endfunction

    function automatic bit is_config_write(bit write, logic [7:0] addr);
        return write && (addr == ADDR_CONTROL || addr == ADDR_THRESHOLD || addr == ADDR_SCALE);
    endfunction

    always @(posedge reg_clk) begin
        reg_cycle = reg_cycle + 1;
        last_reg_edge = $realtime;
        if (!run_over && reg_checks_armed) begin
            if (!reg_rst_n) begin
                if (reg_ack && reg_reset_time != $realtime)
                    fail("reg_ack high while the register side is in reset");
                reg_open = 1'b0;
                reg_prev_req = 1'b0;
                reg_release_cycle = reg_cycle + 1;
            end else begin
                if (reg_ack) begin
                    longint latency;
                    bit after_release;
                    latency = reg_cycle - reg_open_cycle;
                    after_release = reg_open_cycle <= reg_release_cycle + 3;
                    if (!reg_open) begin
                        fail("reg_ack with no access in progress");
                    end else if (is_local_access(reg_open_write, reg_open_addr)
                                 || (is_config_write(reg_open_write, reg_open_addr) && core_reset_whole_access)) begin
                        if (latency != 2 && !(after_release && latency >= 2 && latency <= 5))
                            fail($sformatf("access to 0x%02h answered after %0d cycles, expected 2",
                                           reg_open_addr, latency));
                    end else if (latency > 16 && !(after_release && latency <= 19)) begin
                        fail($sformatf("access to 0x%02h answered after %0d cycles, more than 16", reg_open_addr, latency));
                    end
                    reg_open = 1'b0;
                    reg_ack_data = reg_rdata;
                    reg_ack_count = reg_ack_count + 1;
                    reg_ack_cycle = reg_cycle;
                    if (reg_port_poller)
                        peak_poll_acks = peak_poll_acks + 1;
                end
                if (reg_req && !reg_prev_req) begin
                    reg_open = 1'b1;
                    reg_open_cycle = reg_cycle;
                    reg_open_write = reg_write;
                    reg_open_addr = reg_addr;
                    core_reset_whole_access = !rst_n && core_reset_reg_cycle + 3 <= reg_cycle;
                end
                if (reg_open && rst_n)
                    core_reset_whole_access = 1'b0;
                reg_prev_req = reg_req;
            end
        end
    end

    always @(negedge rst_n)
        core_reset_reg_cycle = reg_cycle;

    always @(reg_ack)
        if (reg_checks_armed && !run_over && reg_rst_n && $realtime != last_reg_edge)
            fail("reg_ack changed between reg_clk edges");

    // register master
    task automatic reg_start(bit write, logic [7:0] addr, logic [31:0] wdata);
        reg_edges(1);
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        reg_req = 1'b1;
    endtask

    task automatic reg_wait(output logic [31:0] rdata, output bit acked, input int limit);
        longint count;
        count = reg_ack_count;
        acked = 1'b0;
        rdata = '0;
        for (int i = 0; i < limit; i++) begin
            reg_edges(1);
            if (reg_ack_count != count) begin
                acked = 1'b1;
                rdata = reg_ack_data;
                return;
            end
        end
    endtask

    // The test sequence and the peak poller share the port, one access at a time. The check and the claim
    // happen in one time step, so two waiting processes cannot both take it.
    bit reg_port_busy;

    task automatic shared_access(bit poller, bit write, logic [7:0] addr, logic [31:0] wdata,
                                 output logic [31:0] rdata);
        bit acked;
        while (reg_port_busy)
            reg_edges(1);
        reg_port_busy = 1'b1;
        reg_port_poller = poller;
        reg_start(write, addr, wdata);
        reg_wait(rdata, acked, 40);
        if (!acked)
            fail($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        reg_port_poller = 1'b0;
        reg_port_busy = 1'b0;
    endtask

    task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
        shared_access(1'b0, write, addr, wdata, rdata);
    endtask

    task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
        reg_access(1'b0, addr, '0, data);
    endtask

    task automatic reg_write_checked(logic [7:0] addr, logic [31:0] data);
        logic [31:0] response;
        reg_access(1'b1, addr, data, response);
        if (response != 0)
            fail($sformatf("write of 0x%02h answered 0x%08h, expected 0", addr, response));
    endtask

    task automatic expect_register(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) != (value & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data & mask, value & mask));
    endtask

    // peak registers against the model's peak of each search
    bit peak_poll_on;
    bit peak_poll_busy;
    longint peak_pairs;
    longint peak_discarded;
    int peak_searches;
    bit peak_search_seen [int];
    int peak_zero_below [2];

    function automatic void check_peak_pair(logic [31:0] where, logic [31:0] metric);
        int channel;
        int stamp;
        int hyp;
        int key;
        logic [59:0] expected;
        where = where & PEAK_WHERE_MASK;
        metric = metric & PEAK_MASK;
        if (where == 0 && metric == 0)
            return;
        channel = int'(where[8]);
        stamp = int'(where[31:16]);
        hyp = int'(where[4:0]);
        key = search_key(channel, stamp);

        // searches made with the all-zero table peak at hypothesis 0 with a metric of 0
        if (stamp < peak_zero_below[channel]) begin
            expected = {4'(channel), 16'(stamp), 8'd0, 32'd0};
        end else if (peak_line_of.exists(key)) begin
            expected = peak_mem[peak_line_of[key]];
        end else begin
            fail($sformatf("PEAK_WHERE 0x%08h names a search at ch %0d stamp %0d that the model does not make",
                           where, channel, stamp));
            return;
        end
        if (hyp != int'(expected[39:32]) || metric[30:0] != expected[30:0])
            fail($sformatf("search ch %0d stamp %0d: PEAK %0d at hyp %0d, expected %0d at hyp %0d", channel, stamp,
                           metric[30:0], hyp, expected[30:0], expected[39:32]));
        peak_pairs++;
        if (!peak_search_seen.exists(key)) begin
            peak_search_seen[key] = 1'b1;
            peak_searches++;
        end
    endfunction

    // reads PEAK_WHERE, PEAK and PEAK_WHERE, and compares the pair if both stamps agree
    task automatic poll_peak_pair();
        logic [31:0] where_first;
        logic [31:0] metric;
        logic [31:0] where_second;
        int resets_before;
        peak_poll_busy = 1'b1;
        resets_before = core_resets;
        shared_access(1'b1, 1'b0, ADDR_PEAK_WHERE, '0, where_first);
        shared_access(1'b1, 1'b0, ADDR_PEAK, '0, metric);
        shared_access(1'b1, 1'b0, ADDR_PEAK_WHERE, '0, where_second);
        peak_poll_busy = 1'b0;
        where_first = where_first & PEAK_WHERE_MASK;
        where_second = where_second & PEAK_WHERE_MASK;
        // a different stamp or channel means that a search ended between the reads
        if (core_resets != resets_before || !rst_n || where_first[31:16] != where_second[31:16]
                || where_first[8] != where_second[8]) begin
            peak_discarded++;
            return;
        end
        if (where_first != where_second)
            fail($sformatf("PEAK_WHERE reads 0x%08h, then 0x%08h for the same search", where_first, where_second));
        check_peak_pair(where_first, metric);
    endtask

    // polls at random intervals of 96 to 159 reg_clk cycles, several times a search
    task automatic peak_poller();
        forever begin
            reg_edges(96 + random_below(3, 64));
            if (peak_poll_on && !run_over)
                poll_peak_pair();
        end
    endtask

    task automatic pause_peak_polling();
        peak_poll_on = 1'b0;
        while (peak_poll_busy)
            reg_edges(1);
    endtask

    // reads the pair once more after the last search and reports
    task automatic finish_peaks();
        pause_peak_polling();
        poll_peak_pair();
        note($sformatf("peak pairs compared: %0d over %0d searches, %0d polls discarded", peak_pairs, peak_searches,
                       peak_discarded));
        if (peak_pairs == 0)
            fail("no PEAK and PEAK_WHERE pair compared in a run that searched");
    endtask

    task automatic configure(logic [31:0] threshold, logic [31:0] scale, logic [31:0] control);
        reg_write_checked(ADDR_THRESHOLD, threshold);
        reg_write_checked(ADDR_SCALE, scale);
        reg_write_checked(ADDR_CONTROL, control);
    endtask

    // writes one reference word and returns the response bit
    task automatic table_word(logic [63:0] word, output bit refused);
        logic [31:0] response;
        reg_write_checked(ADDR_TABLE_LO, word[31:0]);
        reg_access(1'b1, ADDR_TABLE_HI, word[63:32], response);
        if (response[31:1] != 0)
            fail($sformatf("TABLE_HI answered 0x%08h", response));
        refused = response[0];
    endtask

    // loads 256 words from start_addr on, all of them accepted
    task automatic load_table(bit zeros, int start_addr);
        bit refused;
        logic [31:0] data;
        reg_write_checked(ADDR_TABLE_ADDR, start_addr);
        for (int k = 0; k < 256; k++) begin
            int word;
            word = (start_addr + k) & 255;
            table_word(zeros ? 64'd0 : table_mem[word], refused);
            if (refused)
                fail($sformatf("table word %0d refused while the core is idle", word));
            if (k < 3 || k == 255 - start_addr) begin
                reg_read(ADDR_TABLE_ADDR, data);
                if (data[7:0] != ((word + 1) & 255))
                    fail($sformatf("TABLE_ADDR reads %0d after word %0d", data[7:0], word));
            end
        end
        expect_register(ADDR_TABLE_ADDR, 32'hFF, start_addr, "TABLE_ADDR after 256 words");
    endtask

    task automatic wait_core_idle(longint limit_cycles, output bit idle);
        logic [31:0] data;
        longint start;
        start = cycle;
        idle = 1'b0;
        while (!idle && cycle - start <= limit_cycles) begin
            reg_read(ADDR_STATUS, data);
            idle = data[STATUS_IDLE];
        end
    endtask

    // memory test
    longint memory_write_cycle;
    longint memory_ack_cycle;

    function automatic logic [31:0] mbist_control(bit start, bit inject, int macro, int background, int element,
                                                  int address);
        return MBIST_KEY | 32'(start) | (32'(inject) << 1) | (32'(macro & 7) << 2) | (32'(background & 1) << 5)
               | (32'(element & 7) << 6) | (32'(address & 1023) << 9);
    endfunction

    // MBIST_FAIL of an injected read: VALID, macro, background, element, address and bit 0
    function automatic logic [31:0] injected_fail(int macro, int background, int element, int address);
        return 32'h8000_0000 | (32'(macro) << 20) | (32'(background) << 19) | (32'(element) << 16)
               | (32'(address) << 6);
    endfunction

    // a start that must be refused: REFUSED set, and the test state as it was
    task automatic refused_start(logic [31:0] control, string what);
        logic [31:0] old_status;
        logic [31:0] new_status;
        reg_read(ADDR_MBIST_STATUS, old_status);
        reg_write_checked(ADDR_MBIST_CONTROL, control);
        reg_read(ADDR_MBIST_STATUS, new_status);
        if (!new_status[MBIST_REFUSED])
            fail($sformatf("%s: start 0x%08h not refused, MBIST_STATUS 0x%08h", what, control, new_status));
        if ((new_status & MBIST_STATE_MASK) != (old_status & MBIST_STATE_MASK))
            fail($sformatf("%s: refused start changed MBIST_STATUS from 0x%08h to 0x%08h", what, old_status, new_status));
    endtask

    // a write with START clear clears REFUSED and nothing else
    task automatic clear_refused(logic [31:0] control, string what);
        logic [31:0] old_status;
        logic [31:0] new_status;
        reg_read(ADDR_MBIST_STATUS, old_status);
        reg_write_checked(ADDR_MBIST_CONTROL, control & ~32'h1);
        reg_read(ADDR_MBIST_STATUS, new_status);
        if (new_status[MBIST_REFUSED])
            fail($sformatf("%s: REFUSED still set after a write with START clear", what));
        if ((new_status & MBIST_STATE_MASK) != (old_status & MBIST_STATE_MASK))
            fail($sformatf("%s: write with START clear changed MBIST_STATUS from 0x%08h to 0x%08h", what, old_status,
                           new_status));
    endtask

    // starts a test that must be accepted
    task automatic start_memory_test(logic [31:0] control, string what);
        logic [31:0] data;
        memory_write_cycle = cycle;
        reg_write_checked(ADDR_MBIST_CONTROL, control);
        memory_ack_cycle = cycle;
        memory_test_on = 1'b1;
        reg_read(ADDR_MBIST_STATUS, data);
        if ((data & (MBIST_STATE_MASK | 32'h4)) != 32'h1)
            fail($sformatf("%s: MBIST_STATUS 0x%08h after the start, expected BUSY alone", what, data));
        note($sformatf("%s: memory test started (0x%08h)", what, control));
    endtask

    // waits for the end of the test and checks the result, the cycle count and the snapshot port
    task automatic finish_memory_test(logic [5:0] fail_bits, logic [31:0] fail_word, string what);
        logic [31:0] data;
        logic [31:0] cycles;
        longint start;
        start = cycle;
        do begin
            clk_edges(512);
            reg_read(ADDR_MBIST_STATUS, data);
        end while (data[MBIST_BUSY] && cycle - start < MBIST_POLL_LIMIT);
        clk_edges(4);
        memory_test_on = 1'b0;
        if (data[MBIST_BUSY]) begin
            fail($sformatf("%s: memory test still busy after %0d cycles", what, cycle - memory_ack_cycle));
            return;
        end
        if ((data & (MBIST_STATE_MASK | 32'h4)) != ({18'd0, fail_bits, 8'h02}))
            fail($sformatf("%s: MBIST_STATUS 0x%08h at the end, expected 0x%08h", what, data & 32'h3F0F,
                           {18'd0, fail_bits, 8'h02}));
        expect_register(ADDR_MBIST_FAIL, '1, fail_word, what);
        reg_read(ADDR_MBIST_CYCLES, cycles);
        $display("FIGURE mbist_cycles %0d", cycles);
        if (cycles != MBIST_TEST_CYCLES)
            fail($sformatf("%s: MBIST_CYCLES %0d, expected %0d", what, cycles, MBIST_TEST_CYCLES));

        // snap_ready is low from the edge after s + 1 to s + 20,491
        if (last_low_edges != MBIST_TEST_CYCLES || last_low_from <= memory_write_cycle
                || last_low_from > memory_ack_cycle + 1)
            fail($sformatf("%s: snap_ready low at %0d edges from clk %0d, expected %0d edges from between %0d and %0d",
                           what, last_low_edges, last_low_from, MBIST_TEST_CYCLES, memory_write_cycle + 1,
                           memory_ack_cycle + 1));
        note($sformatf("%s: memory test done, MBIST_STATUS 0x%08h, MBIST_FAIL 0x%08h, %0d cycles", what,
                       data & 32'h3F0F, fail_word, cycles));
    endtask

    // one test with a failure injected into one read of one macro, after the run's traffic
    task automatic injected_memory_test(int macro, int background, int element, int address);
        string what;
        what = $sformatf("injection in macro %0d, background %0d, element %0d, address %0d", macro, background,
                         element, address);
        pause_peak_polling();
        drain_core();
        start_memory_test(mbist_control(1'b1, 1'b1, macro, background, element, address), what);
        finish_memory_test(6'(1 << macro), injected_fail(macro, background, element, address), what);
    endtask

    // one test with a defect in macro 3 (u_cov_ram, tb/models/sram_512x64_defect.sv): bit 32 of word 200
    // flips right after the test writes it in element 0, so element 1's read of that word fails in bit 32
    // alone, and the record must name bit 32, which no injection can give
    task automatic defect_memory_test();
        string what;
        what = "defect in macro 3, bit 32 of word 200";
        bench_defect::target = "u_cov_ram";
        bench_defect::address = 200;
        bench_defect::bit_index = 32;
        bench_defect::flips = 0;
        bench_defect::armed = 1'b1;
        pause_peak_polling();
        drain_core();
        start_memory_test(mbist_control(1'b1, 1'b0, 0, 0, 0, 0), what);
        finish_memory_test(6'b00_1000, injected_fail(3, 0, 1, 200) | 32'd32, what);
        if (bench_defect::flips != 1)
            fail($sformatf("%s: %0d flips made, expected 1", what, bench_defect::flips));
        bench_defect::armed = 1'b0;
    endtask

    // snapshot driver
    int snap_pace;
    bit snap_abort;
    bit snap_pause;
    int snap_offered;
    longint nominal_base;
    int nominal_stalls;
    int nominal_snapshots;

    task automatic offer_snapshot(logic channel, logic [191:0] data, bit nominal);
        longint count;
        bit first_edge;
        snap_channel = channel;
        snap_data = data;
        snap_valid = 1'b1;
        count = snaps_accepted;
        first_edge = 1'b1;
        forever begin
            clk_edges(1);
            if (snaps_accepted != count) begin
                snap_offered++;
                break;
            end
            if (snap_abort)
                break;
            if (nominal && first_edge)
                nominal_stalls++;
            first_edge = 1'b0;
        end
        snap_valid = 1'b0;
    endtask

    task automatic push_snapshots(int first, int last);
        for (int i = first; i < last && !snap_abort; i++) begin
            int index;
            int channel;
            bit nominal;
            channel = int'(snapshot_mem[i][192]);
            index = channel_index[i];
            nominal = 1'b0;
            if ((snap_pace == PACE_STAGGERED || snap_pace == PACE_SIMULTANEOUS) && index >= FILL) begin
                longint release_cycle;
                if (nominal_base < 0)
                    nominal_base = cycle + 4;
                release_cycle = nominal_base + longint'(index - FILL) * CHANNEL_INTERVAL;
                if (snap_pace == PACE_STAGGERED && channel == 1)
                    release_cycle += NOMINAL_INTERVAL;
                if (cycle < release_cycle) begin
                    snap_valid = 1'b0;
                    while (cycle < release_cycle && !snap_abort)
                        clk_edges(1);
                end
                nominal = 1'b1;
                nominal_snapshots++;
            end
            while (snap_pause && !snap_abort) begin
                snap_valid = 1'b0;
                clk_edges(1);
            end
            if (snap_pace == PACE_GAPS && random_below(0, 4) == 0) begin
                snap_valid = 1'b0;
                clk_edges(1 + random_below(0, 6));
            end
            if (!snap_abort)
                offer_snapshot(channel[0], snapshot_mem[i][191:0], nominal);
        end
        snap_valid = 1'b0;
    endtask

    // snapshots that belong to no case, alternating channels
    task automatic push_filler(int per_channel);
        for (int i = 0; i < 2 * per_channel; i++) begin
            logic [191:0] data;
            for (int w = 0; w < 6; w++)
                data[32 * w +: 32] = next_random(0);
            offer_snapshot(i[0], data, 1'b0);
        end
        snap_valid = 1'b0;
    endtask

    // beam_ready driver
    int ready_mode;
    int ready_stall_permille;
    int ready_stall_max;
    int ready_random_left;
    int sweep_beams;
    bit stall_at [longint];

    task automatic schedule_stall(longint start, int length);
        for (int k = 0; k < length; k++)
            stall_at[start + k] = 1'b1;
    endtask

    // stalls through a catch-up: the gap after each stall walks through 1 to 41 cycles and the length
    // through 1 to 10, so that a stall meets the unit in every state of its drain and read pipeline
    task automatic schedule_sweep(int beam);
        longint start;
        int j;
        start = cycle + 1;
        j = 0;
        while (start < cycle + 1200) begin
            int length;
            length = (j % 16 == 15) ? 40 : 1 + ((j + beam) % 10);
            schedule_stall(start, length);
            start += length + 1 + ((j + 7 * beam) % 41);
            j++;
        end
    endtask

    always begin
        @(posedge clk);
        #(drive_skew_ns);
        if (ready_mode == READY_SWEEP && beams_first_seen > sweep_beams && sweep_beams < 40) begin
            schedule_sweep(sweep_beams);
            sweep_beams++;
        end
        if (ready_mode == READY_HOLD) begin
            beam_ready = 1'b0;
        end else if (stall_at.exists(cycle + 1)) begin
            stall_at.delete(cycle + 1);
            beam_ready = 1'b0;
        end else if (ready_mode != READY_HIGH && ready_random_left > 0) begin
            ready_random_left--;
            beam_ready = 1'b0;
        end else if (ready_mode != READY_HIGH && random_below(1, 1000) < ready_stall_permille) begin
            ready_random_left = random_below(1, ready_stall_max);
            beam_ready = 1'b0;
        end else begin
            beam_ready = 1'b1;
        end
    end

    // resets, asserted off the clock edges
    task automatic pulse_resets(bit core, bit registers, real length_ns);
        if (core)
            rst_n = 1'b0;
        if (registers)
            reg_rst_n = 1'b0;
        if (core)
            abandon_beams();
        #(length_ns);
        if (core)
            rst_n = 1'b1;
        if (registers)
            reg_rst_n = 1'b1;
    endtask

    // The outputs are judged from the second edge of each clock under the first reset, because a register
    // that starts in a random state may only be cleared at an edge in simulation. The run also starts in scan
    // mode with the reset pins high, so that every internal reset falls when the synchronizers take over. A
    // synchronizer that starts at 0 in a two-state simulation gives no falling edge, and a register behind a
    // closed clock gate would then keep its random start value.
    task automatic start_run(real reset_ns);
        #(0.25 * period_ns);
        scan_mode = 1'b0;
        #(0.12 * period_ns);
        fork
            pulse_resets(1'b1, 1'b1, reset_ns);
            begin
                repeat (2) @(posedge clk);
                clk_checks_armed = 1'b1;
            end
            begin
                repeat (2) @(posedge reg_clk);
                reg_checks_armed = 1'b1;
            end
        join
        reg_edges(4);
    endtask

    // waits for every expected beam, or for the beam port to go quiet when some may be missing
    task automatic wait_beams(bit all_expected, longint quiet_cycles, longint limit_cycles);
        longint start;
        start = cycle;
        forever begin
            clk_edges(64);
            if (all_expected && beams_done[0] >= required_on_channel[0] && beams_done[1] >= required_on_channel[1])
                break;
            if (!all_expected && active_of_id.num() == 0 && cycle - beam_progress_cycle > quiet_cycles)
                break;
            if (cycle - start > limit_cycles) begin
                fail($sformatf("beams still missing after %0d cycles: %0d + %0d of %0d + %0d done, %0d open",
                               limit_cycles, beams_done[0], beams_done[1], required_on_channel[0],
                               required_on_channel[1], active_of_id.num()));
                break;
            end
        end
    endtask

    // stops the search and waits until the queue, covariance and solver are idle
    task automatic drain_core();
        bit idle;
        reg_write_checked(ADDR_CONTROL, 32'd0);
        wait_core_idle(80000, idle);
        if (!idle)
            fail("the core does not become idle after the search is disabled");
    endtask

    // figures from the status registers, and the targets
    logic [31:0] status_candidates;
    logic [31:0] status_drops_full;
    logic [31:0] status_drops_late;
    logic [31:0] status_overruns;
    logic [31:0] status_beams_done;

    task automatic read_figures(bit workload);
        logic [31:0] corr;
        logic [31:0] step;
        logic [31:0] latency;
        finish_peaks();
        reg_read(ADDR_CANDIDATES, status_candidates);
        reg_read(ADDR_DROPS_FULL, status_drops_full);
        reg_read(ADDR_DROPS_LATE, status_drops_late);
        reg_read(ADDR_OVERRUNS, status_overruns);
        reg_read(ADDR_BEAMS_DONE, status_beams_done);
        reg_read(ADDR_CORR_CYCLES, corr);
        reg_read(ADDR_SOLVE_STEP, step);
        reg_read(ADDR_LATENCY, latency);
        note($sformatf("status: %0d candidates, %0d dropped full, %0d dropped late, %0d overruns, %0d beams done",
                       status_candidates, status_drops_full, status_drops_late, status_overruns, status_beams_done));
        note($sformatf("beam port: %0d samples, %0d beams started, %0d + %0d done, %0d overrun; snapshot port stalled %0d cycles",
                       samples_taken, beams_started, beams_done[0], beams_done[1], beams_overrun, snap_stall_cycles));
        if (corr[11:0] != 0) begin
            $display("FIGURE corr_cycles %0d", corr[11:0]);
            if (corr[11:0] > CORR_TARGET)
                fail($sformatf("corr_cycles %0d above %0d", corr[11:0], CORR_TARGET));
        end else if (workload) begin
            fail("CORR_CYCLES is 0 after the workload");
        end
        if (step[7:0] != 0) begin
            $display("FIGURE solve_step_cycles %0d", step[7:0]);
            if (step[7:0] > SOLVE_STEP_TARGET)
                fail($sformatf("solve_step_cycles %0d above %0d", step[7:0], SOLVE_STEP_TARGET));
        end else if (workload) begin
            fail("SOLVE_STEP is 0 after the workload");
        end
        if (latency[7:0] <= latency[15:8]) begin
            $display("FIGURE beam_latency_cycles %0d", latency[15:8]);
            if (latency[7:0] != latency[15:8])
                fail($sformatf("beam latency varies from %0d to %0d cycles", latency[7:0], latency[15:8]));
            if (latency[15:8] != LATENCY_TARGET)
                fail($sformatf("beam latency %0d cycles, expected %0d", latency[15:8], LATENCY_TARGET));
        end else if (samples_taken > 0) begin
            fail($sformatf("LATENCY reads 0x%04h after %0d samples", latency[15:0], samples_taken));
        end
        if (workload) begin
            int fewest;
            fewest = beams_done[0] < beams_done[1] ? beams_done[0] : beams_done[1];
            $display("FIGURE slot_candidates %0d", fewest);
            if (fewest < SLOT_TARGET)
                fail($sformatf("slot_candidates %0d below %0d", fewest, SLOT_TARGET));
            if (fewest != int'(count_mem[5]))
                fail($sformatf("slot_candidates %0d, the model expects %0d", fewest, count_mem[5]));
        end
    endtask

    // counts for a run in which nothing may be dropped or cut
    task automatic check_complete_run();
        if (beams_done[0] != required_on_channel[0] || beams_done[1] != required_on_channel[1])
            fail($sformatf("beams done %0d + %0d, expected %0d + %0d", beams_done[0], beams_done[1],
                           required_on_channel[0], required_on_channel[1]));
        if (status_candidates > candidates_expected + beams_unexpected
                || status_candidates < candidates_expected - candidates_optional + beams_unexpected)
            fail($sformatf("CANDIDATES %0d, expected %0d", status_candidates, candidates_expected + beams_unexpected));
        if (status_drops_full != 0 || status_drops_late > candidates_optional || status_overruns != 0)
            fail("drops or overruns counted in a run that has none");
        if (status_beams_done != beams_done[0] + beams_done[1] + beams_done_unexpected)
            fail($sformatf("BEAMS_DONE %0d, the port finished %0d", status_beams_done,
                           beams_done[0] + beams_done[1] + beams_done_unexpected));
        foreach (active_of_id[id])
            if (beam_base[active_of_id[id]] >= 0 && beam_required[active_of_id[id]])
                fail($sformatf("beam ch %0d ramp %0d left open", beam_channel_of[active_of_id[id]],
                               beam_ramp[active_of_id[id]]));
    endtask

    // counts for the burst, where the queue overflows and the surviving candidates depend on timing
    task automatic check_drop_run();
        $display("FIGURE drops_full %0d", status_drops_full);
        if (status_candidates + status_drops_full != candidates_expected)
            fail($sformatf("%0d queued and %0d dropped, the model finds %0d candidates", status_candidates,
                           status_drops_full, candidates_expected));
        if (status_drops_full == 0)
            fail("the burst dropped nothing, so the full queue went untested");
        if (status_overruns != 0 || beams_overrun != 0)
            fail("overruns in the burst");
        if (beams_started != status_candidates - status_drops_late)
            fail($sformatf("%0d beams started, %0d queued and %0d dropped late", beams_started, status_candidates,
                           status_drops_late));
        if (status_beams_done != beams_done[0] + beams_done[1] || active_of_id.num() != 0)
            fail($sformatf("BEAMS_DONE %0d, the port finished %0d and %0d are open", status_beams_done,
                           beams_done[0] + beams_done[1], active_of_id.num()));
    endtask

    // common start of a run on a case
    task automatic start_case_run(string name);
        load_case(name);
        start_run(RESET_MIN_NS + 40.0);
        if (!case_loaded)
            return;
        load_table(1'b0, 0);
        configure(case_threshold, case_scale, case_control);
        peak_poll_on = 1'b1;
    endtask

    task automatic finish_case_run(bit workload);
        if (case_name == "burst") begin
            drain_core();
            wait_beams(1'b0, 20000, 4000000);
            read_figures(workload);
            check_drop_run();
        end else begin
            wait_beams(1'b1, 0, 4000000);
            drain_core();
            read_figures(workload);
            check_complete_run();
        end
    endtask

    // pushes the case with the search enabled only around its candidates
    task automatic push_windows();
        bit searched [int];
        bit search_on;
        bit idle;
        for (int b = 0; b < expected_beams; b++)
            for (int stamp = beam_ramp[b] + FILL - 12; stamp <= beam_ramp[b] + BEAM_SAMPLES + 1; stamp++)
                searched[stamp] = 1'b1;
        reg_write_checked(ADDR_CONTROL, 32'd0);
        search_on = 1'b0;
        for (int i = 0; i < snapshot_total; i++) begin
            bit wanted;
            wanted = channel_index[i] >= FILL && searched.exists(channel_index[i]);
            if (wanted && !search_on) begin
                allow_restart_candidates();
                reg_write_checked(ADDR_CONTROL, case_control);
                search_on = 1'b1;
                note($sformatf("search on from stamp %0d", channel_index[i]));
            end
            if (!wanted && search_on && channel_index[i] >= FILL) begin
                while (active_of_id.num() != 0 && cycle < cycle_limit)
                    clk_edges(64);
                reg_write_checked(ADDR_CONTROL, 32'd0);
                wait_core_idle(80000, idle);
                clk_edges(200);
                while (active_of_id.num() != 0 && cycle < cycle_limit)
                    clk_edges(64);
                search_on = 1'b0;
                note($sformatf("search off from stamp %0d, fast to the next candidate", channel_index[i]));
            end
            if (snap_pace == PACE_GAPS && random_below(0, 4) == 0) begin
                snap_valid = 1'b0;
                clk_edges(1 + random_below(0, 6));
            end
            offer_snapshot(snapshot_mem[i][192], snapshot_mem[i][191:0], 1'b0);
        end
        snap_valid = 1'b0;
        if (!search_on)
            reg_write_checked(ADDR_CONTROL, case_control);
    endtask

    // tests
    task automatic test_workload();
        ready_mode = READY_RANDOM;
        ready_stall_permille = 15;
        ready_stall_max = 4;
        snap_pace = PACE_FAST;
        start_case_run(case_name);
        if (!case_loaded)
            return;
        push_snapshots(0, snapshot_total);
        finish_case_run(1'b1);
        if (snap_stall_cycles == 0)
            fail("the snapshot port never pushed back in the workload");

        // report the densest 512-snapshot window of each channel, since the detector must not cap it at 48
        for (int ch = 0; ch < 2; ch++) begin
            int densest;
            densest = 0;
            for (int b = 0; b < expected_beams; b++) begin
                int count;
                count = 0;
                for (int other = 0; other < expected_beams; other++)
                    if (beam_channel_of[other] == ch && beam_channel_of[b] == ch && beam_ramp[other] >= beam_ramp[b]
                            && beam_ramp[other] < beam_ramp[b] + BEAM_SAMPLES)
                        count++;
                if (count > densest)
                    densest = count;
            end
            note($sformatf("channel %0d: %0d beams with ramps within 512 snapshots, all compared", ch, densest));
        end
    endtask

    task automatic test_nominal(int pace);
        ready_mode = READY_RANDOM;
        ready_stall_permille = 5;
        ready_stall_max = 3;
        snap_pace = pace;
        start_case_run(case_name);
        if (!case_loaded)
            return;
        push_snapshots(0, snapshot_total);
        note($sformatf("%0d snapshots at the nominal rate, %0d not taken at once", nominal_snapshots, nominal_stalls));
        if (nominal_stalls != 0)
            fail("the snapshot port stalled at the nominal rate");
        finish_case_run(1'b0);
        if (pace == PACE_STAGGERED)
            injected_memory_test(0, 0, 1, 1023);
        else
            injected_memory_test(1, 1, 5, 0);
    endtask

    task automatic test_stalls();
        ready_mode = READY_SWEEP;
        ready_stall_permille = 30;
        ready_stall_max = 9;
        snap_pace = PACE_GAPS;
        start_case_run(case_name);
        if (!case_loaded)
            return;
        push_windows();
        finish_case_run(1'b0);
        note($sformatf("stall sweeps over %0d catch-ups", sweep_beams));
        injected_memory_test(2, 1, 3, 514);
    endtask

    task automatic test_burst();
        ready_mode = READY_RANDOM;
        ready_stall_permille = 10;
        ready_stall_max = 4;
        snap_pace = PACE_FAST;
        start_case_run(case_name);
        if (!case_loaded)
            return;
        push_snapshots(0, snapshot_total);
        finish_case_run(1'b0);
        injected_memory_test(4, 1, 2, 77);
    endtask

    task automatic test_overrun();
        int first_beam_cycle;
        bit idle;
        ready_mode = READY_HIGH;
        snap_pace = PACE_FAST;
        overruns_allowed = 1'b1;
        start_case_run(case_name);
        if (!case_loaded)
            return;

        // hold beam_ready low from the first beam on
        fork
            push_snapshots(0, snapshot_total);
        join_none
        while (beams_first_seen == 0 && cycle < cycle_limit)
            clk_edges(1);
        ready_mode = READY_HOLD;
        first_beam_cycle = int'(cycle);
        note("first beam: beam_ready held low");
        clk_edges(2000);

        // stop the case and overwrite the whole ring behind the open beams
        snap_abort = 1'b1;
        clk_edges(4);
        snap_abort = 1'b0;
        drain_core();
        push_filler(BEAM_SAMPLES + OVERRUN_DISTANCE + 40);
        wait_core_idle(80000, idle);
        if (!idle)
            fail("the core does not become idle after the filler");
        note($sformatf("ring overwritten; beam_ready low for %0d cycles", cycle - first_beam_cycle));
        if (!beam_valid)
            fail("no beam sample waiting to refuse a memory test start");
        refused_start(mbist_control(1'b1, 1'b0, 0, 0, 0, 0), "beam sample waiting");
        clear_refused(32'd0, "beam sample waiting");
        note("memory test start refused with the core idle and a beam sample waiting");
        ready_mode = READY_HIGH;
        wait_beams(1'b0, 5000, 200000);
        read_figures(1'b0);
        if (beams_overrun == 0)
            fail("no beam ended with beam_error after the stall");
        if (status_overruns != beams_overrun)
            fail($sformatf("OVERRUNS %0d, the port ended %0d beams with beam_error", status_overruns, beams_overrun));
        if (status_beams_done != beams_done[0] + beams_done[1])
            fail($sformatf("BEAMS_DONE %0d, the port finished %0d", status_beams_done, beams_done[0] + beams_done[1]));
        if (beams_started != status_candidates - status_drops_late)
            fail($sformatf("%0d beams started, %0d queued and %0d dropped late", beams_started, status_candidates,
                           status_drops_late));
        if (active_of_id.num() != 0)
            fail($sformatf("%0d beams left open after the overrun", active_of_id.num()));
        injected_memory_test(3, 0, 4, 511);
        defect_memory_test();
    endtask

    // Channel 1 starts late: channel 0 runs up to the search that finds its packet, then channel 1 fills in
    // bursts at one snapshot a cycle. The writer has the ring first, so every burst stops the covariance
    // and the beam in the middle of their work.
    task automatic test_late_channel();
        int lead;
        int late_end;
        int last_stamp;
        int bursts;
        bit seen;
        logic [31:0] where;
        longint start;
        ready_mode = READY_RANDOM;
        ready_stall_permille = 5;
        ready_stall_max = 3;
        snap_pace = PACE_FAST;
        start_case_run(case_name);
        if (!case_loaded)
            return;

        // find the run of channel 1 snapshots after the lead of channel 0
        lead = 0;
        while (lead < snapshot_total && snapshot_mem[lead][192] == 1'b0)
            lead++;
        late_end = lead;
        while (late_end < snapshot_total && snapshot_mem[late_end][192] == 1'b1)
            late_end++;
        if (lead == 0 || lead == snapshot_total || channel_index[lead - 1] < FILL - 1) begin
            fail($sformatf("case %s has no lead of channel 0 past the fill", case_name));
            return;
        end
        last_stamp = channel_index[lead - 1];

        // push the lead and wait until PEAK_WHERE shows its last search
        push_snapshots(0, lead);
        note($sformatf("channel 0 at stamp %0d, waiting for its search", last_stamp));
        start = cycle;
        seen = 1'b0;
        while (!seen && cycle - start < 4 * CORR_TARGET + 4000) begin
            reg_read(ADDR_PEAK_WHERE, where);
            seen = where[8] == 1'b0 && int'(where[31:16]) == last_stamp;
        end
        if (!seen) begin
            fail($sformatf("the search at channel 0 stamp %0d does not end", last_stamp));
            return;
        end

        // fill channel 1 in bursts of 20 snapshots, 40 cycles apart
        bursts = 0;
        for (int i = lead; i < late_end; i += 20) begin
            push_snapshots(i, i + 20 < late_end ? i + 20 : late_end);
            clk_edges(40);
            bursts++;
        end
        note($sformatf("channel 1 filled to stamp %0d in %0d bursts", late_end - lead, bursts));
        push_snapshots(late_end, snapshot_total);
        finish_case_run(1'b0);
        injected_memory_test(5, 0, 5, 255);
    endtask

    // register map, refused and accepted table loads, and a table swap between searches
    task automatic test_registers();
        logic [31:0] data;
        bit refused;
        bit idle;
        int switch_stamp;
        int switch_index;
        int written [2];
        longint poll_start;
        load_case(case_name);
        ready_mode = READY_RANDOM;
        ready_stall_permille = 5;
        ready_stall_max = 3;
        snap_pace = PACE_FAST;
        start_run(RESET_MIN_NS);
        if (!case_loaded)
            return;

        // check the reset values
        expect_register(ADDR_ID, '1, ID_VALUE, "reset");
        expect_register(ADDR_CONTROL, 32'h1, 32'h0, "reset");
        expect_register(ADDR_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "reset");
        expect_register(ADDR_SCALE, 32'h1FFF, SCALE_RESET, "reset");
        expect_register(ADDR_STATUS, 32'h1F, 32'h07, "reset");
        for (logic [7:0] addr = ADDR_CANDIDATES; addr <= ADDR_PEAK_WHERE; addr++)
            expect_register(addr, addr == ADDR_LATENCY ? 32'hFFFF : '1, addr == ADDR_LATENCY ? LATENCY_RESET : 32'h0,
                            "reset");
        expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h0, "reset");
        expect_register(ADDR_TABLE_LO, '1, 32'h0, "reset");
        expect_register(ADDR_MBIST_CONTROL, '1, 32'h0, "reset");
        expect_register(ADDR_MBIST_STATUS, 32'hFFFF_FFF7, 32'h0, "reset");
        expect_register(ADDR_MBIST_FAIL, '1, 32'h0, "reset");
        expect_register(ADDR_MBIST_CYCLES, '1, 32'h0, "reset");
        note("reset values checked");

        // check that unlisted addresses read 0 and ignore writes
        reg_write_checked(8'h0F, 32'hFFFF_FFFF);
        reg_write_checked(8'h13, 32'hFFFF_FFFF);
        reg_write_checked(8'hFF, 32'hFFFF_FFFF);
        expect_register(8'h0F, '1, 0, "unlisted");
        expect_register(8'h13, '1, 0, "unlisted");
        expect_register(8'h80, '1, 0, "unlisted");
        expect_register(8'hFF, '1, 0, "unlisted");
        expect_register(ADDR_CONTROL, 32'h1, 32'h0, "after unlisted writes");
        expect_register(ADDR_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "after unlisted writes");
        stray_memory_test_writes();

        // write and read back
        configure(32'h0000_1234, 32'h0000_1ABC, 32'h0000_0001);
        expect_register(ADDR_THRESHOLD, 32'hFFFF, 32'h1234, "read back");
        expect_register(ADDR_SCALE, 32'h1FFF, 32'h1ABC, "read back");
        expect_register(ADDR_CONTROL, 32'h1, 32'h1, "read back");
        reg_write_checked(ADDR_TABLE_LO, 32'hA5A5_5A5A);
        expect_register(ADDR_TABLE_LO, '1, 32'hA5A5_5A5A, "read back");
        reg_write_checked(ADDR_TABLE_ADDR, 32'h0000_0037);
        expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h37, "read back");
        note("unlisted addresses and read back checked");

        // refuse a table write while the search is enabled, then clear the sticky bit
        reg_edges(4);
        expect_register(ADDR_STATUS, 32'h1C, 32'h00, "search enabled");
        table_word(64'h0123_4567_89AB_CDEF, refused);
        if (!refused)
            fail("table write accepted while the search is enabled");
        expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h37, "after a refused table write");
        expect_register(ADDR_STATUS, 32'h10, 32'h10, "after a refused table write");
        reg_write_checked(ADDR_STATUS, 32'h0000_000F);
        expect_register(ADDR_STATUS, 32'h10, 32'h10, "write 0 to the sticky bit");
        reg_write_checked(ADDR_STATUS, 32'h0000_0010);
        expect_register(ADDR_STATUS, 32'h10, 32'h00, "write 1 to the sticky bit");
        note("table write refused with the search enabled; STATUS bit 4 set and cleared");
        refused_start(mbist_control(1'b1, 1'b0, 0, 0, 0, 0), "search enabled");
        clear_refused(32'd0, "search enabled");
        note("memory test start refused with the search enabled");

        // search with an all-zero table first, which finds nothing
        reg_write_checked(ADDR_CONTROL, 32'd0);
        wait_core_idle(200, idle);
        if (!idle)
            fail("core not idle with the search disabled and no traffic");
        load_table(1'b1, 128);
        note("all-zero table loaded from word 128 on, TABLE_ADDR wrapped to 128");
        switch_stamp = earliest_ramp(0) < earliest_ramp(1) ? earliest_ramp(0) : earliest_ramp(1);
        switch_stamp = switch_stamp + FILL - 8;
        if (switch_stamp < FILL + 2)
            switch_stamp = FILL + 2;
        switch_index = snapshots_until(switch_stamp);
        written[0] = 0;
        written[1] = 0;
        for (int i = 0; i < switch_index; i++)
            written[int'(snapshot_mem[i][192])]++;
        peak_zero_below[0] = written[0];
        peak_zero_below[1] = written[1];
        configure(case_threshold, case_scale, case_control);
        peak_poll_on = 1'b1;
        push_snapshots(0, switch_index);
        drain_core();
        expect_register(ADDR_CANDIDATES, '1, 0, "searches with the all-zero table");
        expect_register(ADDR_STATUS, 32'h03, 32'h00, "after the fill");

        // load the case table, which the next search must use
        load_table(1'b0, 0);
        for (int ch = 0; ch < 2; ch++) begin
            unexpected_lo[ch] = written[ch] - FILL - 1;
            unexpected_hi[ch] = written[ch] - FILL + 2;
        end
        note($sformatf("case table loaded at stamp %0d; search restarts", switch_stamp));
        reg_write_checked(ADDR_CONTROL, case_control);
        fork
            push_snapshots(switch_index, snapshot_total);
        join_none

        // refuse a table write while candidates are queued, with the snapshots held back meanwhile
        poll_start = cycle;
        forever begin
            reg_read(ADDR_CANDIDATES, data);
            if (data >= candidates_expected || cycle - poll_start > 4000000)
                break;
            reg_edges(8);
        end
        pause_peak_polling();
        snap_pause = 1'b1;
        reg_write_checked(ADDR_CONTROL, 32'd0);
        reg_write_checked(ADDR_TABLE_ADDR, 32'd9);
        table_word(64'd0, refused);
        if (!refused)
            fail("table write accepted while candidates are queued");
        expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h9, "after a refused table write");
        expect_register(ADDR_STATUS, 32'h10, 32'h10, "after a refused table write");
        note($sformatf("table write refused with %0d candidates found and the queue busy", data));
        written[0] = 0;
        written[1] = 0;
        for (int i = 0; i < snap_offered; i++)
            written[int'(snapshot_mem[i][192])]++;
        for (int ch = 0; ch < 2; ch++) begin
            unexpected_lo[ch] = written[ch] - FILL - 4;
            unexpected_hi[ch] = 65535;
        end
        reg_write_checked(ADDR_CONTROL, case_control);
        snap_pause = 1'b0;
        peak_poll_on = 1'b1;

        wait_beams(1'b1, 0, 4000000);
        drain_core();
        read_figures(1'b0);
        check_complete_run();
        memory_test_and_reload();
    endtask

    // All-ones writes to the memory test registers start nothing, a start needs its key, and the refusal clears
    task automatic stray_memory_test_writes();
        logic [31:0] old_status;
        reg_read(ADDR_MBIST_STATUS, old_status);
        for (logic [7:0] addr = ADDR_MBIST_CONTROL; addr <= ADDR_MBIST_CYCLES; addr++)
            reg_write_checked(addr, 32'hFFFF_FFFF);
        expect_register(ADDR_MBIST_CONTROL, '1, 32'h0, "all-ones writes");
        expect_register(ADDR_MBIST_STATUS, MBIST_STATE_MASK | 32'h4, (old_status & MBIST_STATE_MASK) | 32'h4,
                        "all-ones writes");
        expect_register(ADDR_MBIST_FAIL, '1, 32'h0, "all-ones writes");
        expect_register(ADDR_MBIST_CYCLES, '1, 32'h0, "all-ones writes");
        expect_register(8'h0F, '1, 0, "after all-ones writes to 0x14 to 0x17");
        expect_register(8'h13, '1, 0, "after all-ones writes to 0x14 to 0x17");
        if (!snap_ready)
            fail("snap_ready low after all-ones writes to MBIST_CONTROL");
        clear_refused(32'hFFFF_FFFE, "all-ones writes");
        refused_start(32'h0000_0001, "no key");
        refused_start(32'hB400_0001, "key 0xB4");
        refused_start(32'h5B00_0001, "key 0x5B");
        clear_refused(32'd0, "wrong keys");
        note("all-ones writes to 0x14 to 0x17 and starts without the key refused; REFUSED cleared");
    endtask

    // A fault-free test after the traffic, with filler snapshots offered across its start and the register port
    // used while it runs. The test destroys the table, so the case then replays from stamp 0 with no search until
    // the table is loaded again.
    task automatic memory_test_and_reload();
        logic [31:0] candidates;
        logic [31:0] beams_done_before;
        logic [31:0] where;
        logic [31:0] metric;
        logic [31:0] data;
        logic [31:0] inject_fields;
        bit refused;
        int hold_stamp;
        int hold_index;
        int done_now;
        int first_beam;
        int searched [2];
        bit idle;
        logic [31:0] latest;
        longint poll_start;
        pause_peak_polling();
        reg_write_checked(ADDR_STATUS, 32'h10);
        reg_read(ADDR_CANDIDATES, candidates);
        reg_read(ADDR_BEAMS_DONE, beams_done_before);
        reg_read(ADDR_PEAK_WHERE, where);
        reg_read(ADDR_PEAK, metric);
        reg_write_checked(ADDR_TABLE_ADDR, 32'h21);

        // offer filler at full rate across the start, and withdraw the snapshot that the test holds
        fork
            while (!snap_abort)
                push_filler(1);
        join_none
        clk_edges(20);
        start_memory_test(mbist_control(1'b1, 1'b0, 0, 0, 0, 0), "registers");
        snap_abort = 1'b1;
        clk_edges(4);
        snap_abort = 1'b0;
        if (last_snap_cycle < memory_write_cycle)
            fail("no filler snapshot taken while the start went to the core");

        // use the register port while the test runs
        expect_register(ADDR_STATUS, 32'h1C, 32'h00, "memory test running");
        table_word(64'h0BAD_0BAD_0BAD_0BAD, refused);
        if (!refused)
            fail("table write accepted during the memory test");
        expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h21, "table write during the memory test");
        expect_register(ADDR_STATUS, 32'h10, 32'h10, "table write during the memory test");
        reg_write_checked(ADDR_STATUS, 32'h10);
        reg_write_checked(ADDR_CONTROL, 32'd1);
        expect_register(ADDR_CONTROL, 32'h1, 32'h1, "written during the memory test");
        reg_write_checked(ADDR_THRESHOLD, case_threshold);
        expect_register(ADDR_THRESHOLD, 32'hFFFF, case_threshold, "written during the memory test");
        expect_register(ADDR_CANDIDATES, '1, candidates, "memory test running");
        expect_register(ADDR_BEAMS_DONE, '1, beams_done_before, "memory test running");
        expect_register(ADDR_PEAK_WHERE, '1, where, "memory test running");
        expect_register(ADDR_STATUS, 32'h04, 32'h00, "memory test running with the search enabled");
        inject_fields = mbist_control(1'b1, 1'b1, 2, 1, 3, 100);
        refused_start(inject_fields, "memory test running");
        expect_register(ADDR_MBIST_STATUS, 32'h1, 32'h1, "refused start during the test");
        clear_refused(inject_fields, "memory test running");
        note("memory test running: configuration written, table write refused, status read, second start refused");
        finish_memory_test(6'd0, 32'd0, "registers");

        // check the state after the test
        expect_register(ADDR_MBIST_STATUS, 32'h08, 32'h00, "after the memory test");
        expect_register(ADDR_STATUS, 32'h03, 32'h03, "after the memory test");
        expect_register(ADDR_CANDIDATES, '1, candidates, "after the memory test");
        expect_register(ADDR_BEAMS_DONE, '1, beams_done_before, "after the memory test");

        // follow the beams from stamp 0 again, with the tags going on from CANDIDATES
        abandon_beams();
        tag_offset = int'(candidates);
        snap_offered = 0;
        peak_zero_below[0] = 0;
        peak_zero_below[1] = 0;
        for (int ch = 0; ch < 2; ch++) begin
            unexpected_lo[ch] = 1;
            unexpected_hi[ch] = 0;
        end
        unexpected_ramp.delete();

        // replay past the fill with the search enabled and no table: no search, no candidate
        searched[0] = 0;
        searched[1] = 0;
        hold_stamp = earliest_ramp(0) < earliest_ramp(1) ? earliest_ramp(0) : earliest_ramp(1);
        hold_stamp = hold_stamp + FILL - 8;
        if (hold_stamp < FILL + 2)
            hold_stamp = FILL + 2;
        hold_index = snapshots_until(hold_stamp);
        push_snapshots(0, hold_index);
        clk_edges(2 * CORR_TARGET);
        expect_register(ADDR_STATUS, 32'h03, 32'h00, "fill done after the memory test");
        expect_register(ADDR_PEAK_WHERE, '1, where, "no table after the memory test");
        expect_register(ADDR_PEAK, '1, metric, "no table after the memory test");
        expect_register(ADDR_CANDIDATES, '1, candidates, "no table after the memory test");
        expect_register(ADDR_MBIST_STATUS, 32'h08, 32'h00, "no table after the memory test");
        note($sformatf("case replayed to stamp %0d after the memory test: no search without the table", hold_stamp));

        // load the table again, then the searches and beams must follow the model
        drain_core();
        load_table(1'b0, 0);
        expect_register(ADDR_MBIST_STATUS, 32'h08, 32'h08, "table loaded after the memory test");
        allow_restart_candidates();
        reg_write_checked(ADDR_CONTROL, case_control);
        peak_poll_on = 1'b1;
        fork
            push_snapshots(hold_index, snapshot_total);
        join_none

        // Disable the search once the channel of the earliest required beam has searched past its ramp, which
        // saves the searches of the rest of the case. Later beams whose search had surely not ended by then are
        // no longer expected, and those in between may come.
        first_beam = -1;
        for (int b = 0; b < expected_beams; b++)
            if (beam_required[b] && (first_beam < 0 || beam_ramp[b] < beam_ramp[first_beam]))
                first_beam = b;
        poll_start = cycle;
        while (searched[beam_channel_of[first_beam]] < beam_ramp[first_beam] + FILL + 2
                && cycle - poll_start < 4000000) begin
            reg_read(ADDR_PEAK_WHERE, latest);
            if (latest != where && int'(latest[31:16]) > searched[latest[8]])
                searched[latest[8]] = int'(latest[31:16]);
            reg_edges(8);
        end
        // Hold the snapshots until the searches still waiting have run, since the writer no longer waits for
        // them once the search is disabled and would overwrite the ring words that they read.
        snap_pause = 1'b1;
        reg_write_checked(ADDR_CONTROL, 32'd0);
        wait_core_idle(80000, idle);
        if (!idle)
            fail("the core does not become idle after the search is disabled");
        snap_pause = 1'b0;
        for (int b = 0; b < expected_beams; b++) begin
            int ch;
            ch = beam_channel_of[b];
            if (!beam_required[b] || beam_ramp[b] + FILL + 2 <= searched[ch])
                continue;
            beam_required[b] = 1'b0;
            required_on_channel[ch]--;
            if (beam_ramp[b] + FILL - 1 > searched[ch] + 3) begin
                beam_of_key.delete(beam_key(ch, beam_ramp[b], beam_hyp[b]));
                candidates_expected--;
            end else begin
                candidates_optional++;
            end
        end
        note($sformatf("search disabled after stamps %0d and %0d: %0d + %0d beams required", searched[0],
                       searched[1], required_on_channel[0], required_on_channel[1]));
        wait_beams(1'b1, 0, 4000000);
        drain_core();
        pause_peak_polling();
        poll_peak_pair();
        reg_read(ADDR_BEAMS_DONE, data);
        done_now = beams_done[0] + beams_done[1] + beams_done_unexpected;
        if (beams_done[0] != required_on_channel[0] || beams_done[1] != required_on_channel[1])
            fail($sformatf("after the memory test: beams done %0d + %0d, expected %0d + %0d", beams_done[0],
                           beams_done[1], required_on_channel[0], required_on_channel[1]));
        if (data != beams_done_before + done_now)
            fail($sformatf("after the memory test: BEAMS_DONE %0d, expected %0d kept plus %0d", data,
                           beams_done_before, done_now));
        reg_read(ADDR_CANDIDATES, data);
        if (data > candidates + candidates_expected + beams_unexpected
                || data < candidates + candidates_expected - candidates_optional + beams_unexpected)
            fail($sformatf("after the memory test: CANDIDATES %0d, expected %0d kept plus %0d", data, candidates,
                           candidates_expected + beams_unexpected));
        note($sformatf("after the memory test and the table load: %0d + %0d beams match the model, %0d peak pairs in all",
                       beams_done[0], beams_done[1], peak_pairs));
    endtask

    // core reset in mid-traffic, accesses during it, and a replay of the case
    task automatic test_core_reset();
        logic [31:0] data;
        bit refused;
        bit acked;
        compare_tags = 1'b1;
        ready_mode = READY_RANDOM;
        ready_stall_permille = 5;
        ready_stall_max = 3;
        snap_pace = PACE_FAST;
        start_case_run(case_name);
        if (!case_loaded)
            return;
        fork
            push_snapshots(0, snapshot_total);
        join_none
        while (beams_first_seen < 2 && cycle < cycle_limit)
            clk_edges(1);
        clk_edges(200 + random_below(2, 400));
        pause_peak_polling();

        // stall the beam port in the middle of a visit, so that the samples in flight fill the skid buffer
        stall_mid_visit();
        clk_edges(16);
        note($sformatf("core reset after %0d samples, beam_ready low for 16 cycles", samples_taken));

        // access the registers while the core is in reset
        snap_abort = 1'b1;
        rst_n = 1'b0;
        abandon_beams();
        clk_edges(2);
        ready_mode = READY_RANDOM;
        expect_register(ADDR_STATUS, 32'h08, 32'h08, "core in reset");
        expect_register(ADDR_CANDIDATES, '1, 0, "core in reset");
        expect_register(ADDR_PEAK_WHERE, '1, 0, "core in reset");
        reg_write_checked(ADDR_THRESHOLD, THRESHOLD_RESET);
        reg_write_checked(ADDR_TABLE_ADDR, 32'd0);
        table_word(table_mem[0], refused);
        if (!refused)
            fail("table write accepted while the core is in reset");
        expect_register(ADDR_STATUS, 32'h10, 32'h10, "table write refused in reset");
        reg_write_checked(ADDR_STATUS, 32'h10);
        expect_register(ADDR_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "written in reset");
        snap_abort = 1'b0;
        snap_offered = 0;

        // release it with an access and a snapshot waiting from the first cycle after it
        @(posedge reg_clk);
        #(reg_skew_ns / 2.0);
        rst_n = 1'b1;
        #(reg_skew_ns / 2.0);
        reg_write = 1'b1;
        reg_addr = ADDR_THRESHOLD;
        reg_wdata = case_threshold;
        reg_req = 1'b1;
        fork
            push_snapshots(0, snapshot_total);
        join_none
        reg_wait(data, acked, 40);
        reg_req = 1'b0;
        if (!acked)
            fail("no reg_ack for the first access after the core reset");
        expect_register(ADDR_STATUS, 32'h08, 32'h00, "after the core reset");
        expect_register(ADDR_PEAK, '1, 0, "after the core reset");
        expect_register(ADDR_PEAK_WHERE, '1, 0, "after the core reset");
        peak_poll_on = 1'b1;
        wait_beams(1'b1, 0, 4000000);
        drain_core();
        read_figures(1'b0);
        check_complete_run();
        table_write_after_reset();
        memory_test_sweep();
    endtask

    // One snapshot offered in each clk cycle around the start of a memory test (edge s), found from the edge after
    // which snap_ready falls (s + 1). The distance from the request to s moves with the phase of the two clocks,
    // so each position aims at an offset not yet covered from the distance seen last. Each test but one is then
    // ended by a core reset in a different cycle of its change of mode or later, and the first with the
    // snapshot offered at s + 2 runs to its end.
    localparam int SWEEP_POSITIONS = 24;
    localparam int SWEEP_LIMIT = 48;

    // shared with the processes of one sweep position
    int sweep_delay;
    longint sweep_offer_cycle;
    longint sweep_snaps;
    longint sweep_acks;
    bit sweep_offered;
    bit sweep_answered;

    function automatic string edge_name(int offset);
        return $sformatf("s%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    endfunction

    task automatic sweep_offer();
        if (sweep_delay > 0)
            clk_edges(sweep_delay);
        snap_channel = sweep_delay[0];
        snap_data = {6{next_random(0)}};
        snap_valid = 1'b1;
        sweep_offer_cycle = cycle + 1;
        sweep_offered = 1'b1;
        while (snaps_accepted == sweep_snaps)
            clk_edges(1);
        snap_valid = 1'b0;
    endtask

    task automatic sweep_answer();
        while (reg_ack_count == sweep_acks)
            reg_edges(1);
        reg_req = 1'b0;
        sweep_answered = 1'b1;
    endtask

    task automatic memory_test_sweep();
        logic [31:0] control;
        bit covered [int];
        bit completed;
        int lowest;
        int highest;
        int distance;
        pause_peak_polling();
        reg_write_checked(ADDR_CONTROL, 32'd0);
        clear_refused(32'd0, "sweep");
        control = mbist_control(1'b1, 1'b1, 5, 0, 0, 3);
        completed = 1'b0;
        distance = 10;
        for (int position = 0; position < SWEEP_LIMIT; position++) begin
            longint request_cycle;
            longint low_from;
            int offset;
            int target;
            int cut;
            string what;
            what = $sformatf("sweep position %0d", position);

            // aim at the first offset from s - 4 to s + 4 not yet covered, then at s + 2 for the whole test
            target = 5;
            for (int wanted = 4; wanted >= -4; wanted--)
                if (!covered.exists(wanted))
                    target = wanted;
            if (target == 5 && !completed)
                target = 2;
            if (target == 5 && position >= SWEEP_POSITIONS)
                break;
            if (target == 5)
                target = position % 9 - 4;

            // start the write at a reg_clk edge and offer a snapshot some clk cycles later
            reg_edges(1);
            sweep_snaps = snaps_accepted;
            sweep_acks = reg_ack_count;
            sweep_delay = distance + target - 1 < 0 ? 0 : distance + target - 1;
            sweep_offered = 1'b0;
            sweep_answered = 1'b0;
            reg_write = 1'b1;
            reg_addr = ADDR_MBIST_CONTROL;
            reg_wdata = control;
            reg_req = 1'b1;
            request_cycle = cycle;
            memory_write_cycle = cycle;
            fork
                sweep_offer();
                sweep_answer();
            join_none

            // find the first edge with snap_ready low
            while ((snap_low_edges == 0 || !sweep_offered) && cycle < request_cycle + 200)
                clk_edges(1);
            if (snap_low_edges == 0) begin
                fail($sformatf("%s: snap_ready does not fall after the start", what));
                return;
            end
            low_from = snap_low_from;
            offset = int'(sweep_offer_cycle - (low_from - 2));
            covered[offset] = 1'b1;
            distance = int'(sweep_offer_cycle - request_cycle) - offset;
            if (offset <= 1 && !(snaps_accepted != sweep_snaps && last_snap_cycle == sweep_offer_cycle))
                fail($sformatf("%s: snapshot offered at %s not taken at once", what, edge_name(offset)));
            if (offset >= 2 && snaps_accepted != sweep_snaps)
                fail($sformatf("%s: snapshot offered at %s taken at %s during the test", what, edge_name(offset),
                               edge_name(int'(last_snap_cycle - (low_from - 2)))));

            if (!completed && offset == 2) begin
                // let this one run, and the held snapshot must go at the first edge after the test
                while (!sweep_answered)
                    reg_edges(1);
                memory_ack_cycle = cycle;
                memory_test_on = 1'b1;
                finish_memory_test(6'd0, 32'd0, what);
                while (snaps_accepted == sweep_snaps && cycle < low_from + MBIST_TEST_CYCLES + 100)
                    clk_edges(1);
                if (last_snap_cycle != low_from + MBIST_TEST_CYCLES)
                    fail($sformatf("%s: held snapshot taken at %s, expected s+%0d", what,
                                   edge_name(int'(last_snap_cycle - (low_from - 2))), MBIST_TEST_CYCLES + 2));
                completed = 1'b1;
                note($sformatf("%s: snapshot offered at s+2 held through the whole test", what));
                continue;
            end

            // end the test by a core reset after edge s + 2 + cut, with snap_ready low until then
            cut = position % 7 == 6 ? 1000 + 37 * position : position % 14;
            while (cycle < low_from + cut)
                clk_edges(1);
            if (snap_low_edges != cycle - low_from + 1)
                fail($sformatf("%s: snap_ready rose during the test", what));
            if (offset >= 2 && snaps_accepted != sweep_snaps)
                fail($sformatf("%s: held snapshot taken during the test", what));
            pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
            while (!sweep_answered || snaps_accepted == sweep_snaps) begin
                clk_edges(1);
                if (cycle > low_from + cut + 2000) begin
                    fail($sformatf("%s: %s after the core reset", what,
                                   sweep_answered ? "snapshot not taken" : "no reg_ack"));
                    return;
                end
            end

            // the reset ends the test and clears its registers, TABLE_LOADED included
            what = $sformatf("%s, core reset after s+%0d", what, cut + 2);
            note($sformatf("%s: snapshot offered at %s", what, edge_name(offset)));
            expect_register(ADDR_MBIST_STATUS, '1, 32'h0, what);
            expect_register(ADDR_MBIST_FAIL, '1, 32'h0, what);
            expect_register(ADDR_MBIST_CYCLES, '1, 32'h0, what);
            if (errors > 20)
                return;
        end
        for (int offset = -4; offset <= 4; offset++)
            if (!covered.exists(offset))
                fail($sformatf("the sweep offered no snapshot at %s", edge_name(offset)));
        if (!completed)
            fail("the sweep ran no test to its end");
        lowest = 0;
        highest = 0;
        foreach (covered[offset]) begin
            if (offset < lowest)
                lowest = offset;
            if (offset > highest)
                highest = offset;
        end
        note($sformatf("memory test starts with one snapshot offered at %s to %s, all but one ended by a core reset",
                       edge_name(lowest), edge_name(highest)));
    endtask

    // holds beam_ready low from a sample taken well inside a visit of at most 64 samples
    task automatic stall_mid_visit();
        longint taken;
        longint start;
        start = cycle;
        forever begin
            taken = samples_taken;
            clk_edges(1);
            if (samples_taken != taken && last_sample_n % 64 >= 8 && last_sample_n % 64 <= 40)
                break;
            if (cycle - start > 20000) begin
                fail("no beam sample inside a visit to stall on");
                break;
            end
        end
        ready_mode = READY_HOLD;
        beam_ready = 1'b0;
    endtask

    // The register side must send the configuration again before it serves the next access to the core, so a
    // table write in the first cycles after a core reset meets search_enable already set and is refused.
    task automatic table_write_after_reset();
        logic [31:0] data;
        bit acked;
        string what;
        reg_write_checked(ADDR_CONTROL, 32'd1);
        reg_write_checked(ADDR_TABLE_ADDR, 32'h5A);
        reg_write_checked(ADDR_TABLE_LO, 32'h1357_9BDF);
        reg_edges(4);
        expect_register(ADDR_STATUS, 32'h1C, 32'h00, "search enabled before the core reset");
        for (int delay = 0; delay < 8; delay++) begin
            // pulse rst_n for the minimum time, released just after a reg_clk edge
            @(posedge reg_clk);
            #(reg_skew_ns / 2.0);
            rst_n = 1'b0;
            abandon_beams();
            #(RESET_MIN_NS);
            rst_n = 1'b1;
            #(reg_skew_ns / 2.0);

            // start the table write in reg_clk cycle number delay after the release
            if (delay > 0)
                reg_edges(delay);
            reg_write = 1'b1;
            reg_addr = ADDR_TABLE_HI;
            reg_wdata = 32'h2468_0000 | delay;
            reg_req = 1'b1;
            reg_wait(data, acked, 40);
            reg_req = 1'b0;
            if (!acked) begin
                fail($sformatf("no reg_ack for a table write %0d cycles after the core reset", delay));
            end else if (data != 32'd1) begin
                fail($sformatf("table write %0d cycles after the core reset answered 0x%08h, expected 1 (refused)",
                               delay, data));
            end
            what = $sformatf("table write %0d cycles after the core reset", delay);
            expect_register(ADDR_STATUS, 32'h18, 32'h10, what);
            expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h5A, what);
            reg_write_checked(ADDR_STATUS, 32'h10);

            // check that the core holds search_enable once an access has been to the core
            expect_register(ADDR_CANDIDATES, '1, 0, what);
            reg_edges(4);
            expect_register(ADDR_STATUS, 32'h1C, 32'h00, what);
        end
        note("table writes in the first 8 cycles after a core reset refused with the search enabled");

        // accept one once the search is disabled
        reg_write_checked(ADDR_CONTROL, 32'd0);
        reg_edges(4);
        reg_access(1'b1, ADDR_TABLE_HI, 32'h0000_0000, data);
        if (data != 0)
            fail($sformatf("table write answered 0x%08h with the core idle", data));
        expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h5B, "table write with the core idle");
    endtask

    // register reset in mid-traffic, with the held request served in the first cycle after it
    task automatic test_reg_reset();
        logic [31:0] data;
        bit acked;
        bit idle;
        longint acked_cycle;
        int written [2];
        compare_tags = 1'b1;
        ready_mode = READY_HIGH;
        snap_pace = PACE_FAST;
        start_case_run(case_name);
        if (!case_loaded)
            return;
        fork
            push_snapshots(0, snapshot_total);
        join_none
        while (beams_first_seen < candidates_expected && cycle < cycle_limit)
            clk_edges(16);
        pause_peak_polling();
        note($sformatf("register reset with %0d beams open", active_of_id.num()));

        // abandon an access to the core, then hold a request across the release
        if (case_scale != SCALE_RESET)
            values_masked_from = cycle;
        snap_pause = 1'b1;
        reg_start(1'b0, ADDR_CANDIDATES, 32'd0);
        reg_edges(1 + random_below(2, 3));
        #(random_below(2, 30) * 1.0);
        reg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        reg_addr = ADDR_ID;
        reg_rst_n = 1'b1;
        reg_wait(data, acked, 8);
        reg_req = 1'b0;
        if (!acked)
            fail("request held across the register reset is not served");
        else if (data != ID_VALUE)
            fail($sformatf("ID reads 0x%08h after the register reset", data));

        // check that the configuration is back at its reset values on both sides
        expect_register(ADDR_CONTROL, 32'h1, 32'h0, "after the register reset");
        expect_register(ADDR_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "after the register reset");
        expect_register(ADDR_SCALE, 32'h1FFF, SCALE_RESET, "after the register reset");
        expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h0, "after the register reset");
        wait_core_idle(4 * CORR_TARGET, idle);
        if (!idle)
            fail("the search goes on after the register reset");
        if (active_of_id.num() == 0)
            fail("no beam open to refuse a memory test start");
        refused_start(mbist_control(1'b1, 1'b0, 0, 0, 0, 0), "beams open, waiting for snapshots");
        clear_refused(32'd0, "beams open");
        note($sformatf("memory test start refused with the core idle and %0d beams open", active_of_id.num()));
        written[0] = 0;
        written[1] = 0;
        for (int i = 0; i < snap_offered; i++)
            written[int'(snapshot_mem[i][192])]++;
        for (int ch = 0; ch < 2; ch++) begin
            unexpected_lo[ch] = written[ch] - FILL - 4;
            unexpected_hi[ch] = 65535;
        end
        configure(case_threshold, case_scale, case_control);
        snap_pause = 1'b0;
        peak_poll_on = 1'b1;
        acked_cycle = cycle;
        if (case_scale != SCALE_RESET)
            values_masked_until = acked_cycle + 40;
        wait_beams(1'b1, 0, 4000000);
        drain_core();
        read_figures(1'b0);
        check_complete_run();
        memory_test_register_reset();
    endtask

    // A register reset alone leaves a running test alone. Its injection names an address beyond the macro's
    // depth, which injects nothing.
    task automatic memory_test_register_reset();
        string what;
        what = "register reset during the memory test";
        start_memory_test(mbist_control(1'b1, 1'b1, 4, 1, 2, 600), what);
        clk_edges(5000 + random_below(2, 1000));
        #(random_below(2, 30) * 1.0);
        reg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        reg_rst_n = 1'b1;
        reg_edges(2);
        expect_register(ADDR_MBIST_STATUS, 32'h3, 32'h1, what);
        finish_memory_test(6'd0, 32'd0, what);
    endtask

    // minimum-length resets in each cycle of a transfer between the clocks
    int model_control;
    int model_threshold;
    int model_table_addr;
    bit model_refused;

    task automatic reset_model_registers();
        model_control = 0;
        model_threshold = int'(THRESHOLD_RESET);
        model_table_addr = 0;
        model_refused = 1'b0;
    endtask

    task automatic check_after_reset(string what);
        logic [31:0] data;
        expect_register(ADDR_CONTROL, 32'h1, model_control, what);
        expect_register(ADDR_THRESHOLD, 32'hFFFF, model_threshold, what);
        expect_register(ADDR_TABLE_ADDR, 32'hFF, model_table_addr, what);
        expect_register(ADDR_CANDIDATES, '1, 0, what);
        expect_register(ADDR_LATENCY, 32'hFFFF, LATENCY_RESET, what);
        expect_register(ADDR_PEAK, '1, 0, what);
        expect_register(ADDR_PEAK_WHERE, '1, 0, what);
        reg_edges(4);
        reg_read(ADDR_STATUS, data);
        if (data[STATUS_CORE_RESET])
            fail({what, ": STATUS shows the core in reset"});
        if (data[STATUS_IDLE] != !model_control[0])
            fail($sformatf("%s: STATUS idle %0d with CONTROL %0d, so the core holds another configuration", what,
                           data[STATUS_IDLE], model_control[0]));
        if (data[STATUS_REFUSED] != model_refused)
            fail($sformatf("%s: STATUS refused bit %0d, expected %0d", what, data[STATUS_REFUSED], model_refused));
        if (data[1:0] != 2'b11)
            fail($sformatf("%s: STATUS filling bits %b", what, data[1:0]));
        if (model_refused) begin
            reg_write_checked(ADDR_STATUS, 32'h10);
            model_refused = 1'b0;
        end
    endtask

    // applies the outcome of a finished access to the register model
    task automatic apply_outcome(int operation, logic [7:0] addr, logic [31:0] wdata, logic [31:0] data, bit exact);
        logic [31:0] quiet_value;
        quiet_value = addr == ADDR_LATENCY ? LATENCY_RESET : 32'd0;
        case (operation)
            0: model_control = int'(wdata & 32'h1);
            1: begin
                if (data != quiet_value && (exact || data != 0))
                    fail($sformatf("register 0x%02h reads 0x%08h with no traffic", addr, data));
            end
            2: begin
                if (data[0] == 1'b0 && model_control[0])
                    fail("table write accepted with the search enabled");
                if (exact && data[0] != model_control[0])
                    fail($sformatf("table write answered %0d with the core idle", data[0]));
                if (data[0])
                    model_refused = 1'b1;
                else
                    model_table_addr = (model_table_addr + 1) & 255;
            end
            default: model_threshold = int'(wdata & 32'hFFFF);
        endcase
    endtask

    task automatic test_reset_min();
        logic [31:0] data;
        bit acked;
        ready_mode = READY_HIGH;
        start_run(RESET_MIN_NS);
        reset_model_registers();
        check_after_reset("first reset");
        for (int kind = 0; kind < 3; kind++) begin
            bit core;
            bit registers;
            string kind_name;
            core = kind != 1;
            registers = kind != 0;
            kind_name = kind == 0 ? "core" : kind == 1 ? "register" : "both";
            for (int offset = 0; offset < 76; offset++) begin
                int operation;
                bit write;
                logic [7:0] addr;
                logic [31:0] wdata;
                bit hold;
                bit finished;
                longint start_cycle;
                longint acks;
                longint snaps;
                operation = (offset + kind) % 4;
                hold = registers && offset % 2 == 1;
                case (operation)
                    0: begin write = 1'b1; addr = ADDR_CONTROL; wdata = model_control ^ 1; end
                    1: begin write = 1'b0; addr = offset % 8 < 4 ? ADDR_CANDIDATES : ADDR_LATENCY; wdata = 0; end
                    2: begin write = 1'b1; addr = ADDR_TABLE_HI; wdata = offset; end
                    default: begin write = 1'b1; addr = ADDR_THRESHOLD; wdata = next_random(2) & 32'hFFFF; end
                endcase

                // start a transfer and assert the reset in its clk cycle number offset
                reg_start(write, addr, wdata);
                start_cycle = cycle;
                acks = reg_ack_count;
                while (cycle < start_cycle + offset && reg_ack_count == acks)
                    clk_edges(1);
                #((5 + random_below(2, 60)) * period_ns / 100.0);
                finished = reg_ack_count != acks;
                if (finished) begin
                    apply_outcome(operation, addr, wdata, reg_ack_data, 1'b1);
                    if (!hold)
                        reg_req = 1'b0;
                end
                if (core) begin
                    rst_n = 1'b0;
                    abandon_beams();
                end
                if (registers)
                    reg_rst_n = 1'b0;

                if (!finished && !registers) begin
                    // let the access in flight complete as if the core were in reset
                    fork
                        begin
                            #(RESET_MIN_NS);
                            rst_n = 1'b1;
                        end
                    join_none
                    reg_wait(data, acked, 40);
                    if (!acked)
                        fail($sformatf("access to 0x%02h lost in a core reset", addr));
                    else
                        apply_outcome(operation, addr, wdata, data, 1'b0);
                    reg_req = 1'b0;
                    while (!rst_n)
                        #(period_ns / 4.0);
                end else begin
                    if (!finished && !hold)
                        reg_req = 1'b0;
                    #(RESET_MIN_NS);
                    rst_n = 1'b1;
                    reg_rst_n = 1'b1;
                end
                if (registers)
                    reset_model_registers();

                // offer a snapshot and a register access from the first cycle after the release
                snaps = snaps_accepted;
                if (core) begin
                    snap_channel = offset[0];
                    snap_data = '0;
                    snap_valid = 1'b1;
                end
                if (hold) begin
                    reg_wait(data, acked, 24);
                    reg_req = 1'b0;
                    if (!acked)
                        fail($sformatf("request to 0x%02h held across the register reset is not served", addr));
                    else
                        apply_outcome(operation, addr, wdata, data, !core);
                end else begin
                    if (reg_prev_req)
                        reg_edges(1);
                    reg_write = 1'b0;
                    reg_addr = ADDR_CANDIDATES;
                    reg_req = 1'b1;
                    reg_wait(data, acked, 40);
                    reg_req = 1'b0;
                    if (!acked)
                        fail("no reg_ack for the first access after a reset");
                    else if (data != 0)
                        fail($sformatf("CANDIDATES reads 0x%08h after a reset", data));
                end
                while (core && snaps_accepted == snaps && cycle < start_cycle + 2000)
                    clk_edges(1);
                if (core && snaps_accepted == snaps)
                    fail("snapshot not taken after the core reset");
                snap_valid = 1'b0;
                check_after_reset($sformatf("%s reset in clk cycle %0d of an access to 0x%02h", kind_name, offset, addr));
                if (errors > 20)
                    return;
            end
            note($sformatf("%s resets at %0.0f ns in each cycle of a transfer: done", kind_name, RESET_MIN_NS));
        end
        scan_mode_resets();
    endtask

    // In scan mode the reset pins act without the synchronizers, so each side leaves reset at the release
    task automatic scan_mode_resets();
        logic [31:0] data;
        bit acked;
        longint edge_before;
        longint snaps;
        scan_mode = 1'b1;
        reg_edges(4);

        // hold an ID read across the release of reg_rst_n, which must start at the first edge after it
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
        reg_req = 1'b1;
        reg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        reg_rst_n = 1'b1;
        edge_before = reg_cycle;
        reg_wait(data, acked, 8);
        reg_req = 1'b0;
        if (!acked)
            fail("scan mode: request held across the release of reg_rst_n is not served");
        else if (data != ID_VALUE)
            fail($sformatf("scan mode: ID reads 0x%08h after the register reset", data));
        else if (reg_ack_cycle != edge_before + 3)
            fail($sformatf("scan mode: reg_ack at reg_clk edge %0d after the release of reg_rst_n, expected 3",
                           reg_ack_cycle - edge_before));

        // offer a snapshot across the release of rst_n, which must be taken at the second clk edge after it
        clk_edges(1);
        snaps = snaps_accepted;
        snap_channel = 1'b0;
        snap_data = '0;
        snap_valid = 1'b1;
        rst_n = 1'b0;
        abandon_beams();
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        edge_before = cycle;
        clk_edges(1);
        if (snaps_accepted != snaps)
            fail("scan mode: snapshot taken at the first clk edge after the release of rst_n");
        clk_edges(1);
        if (snaps_accepted == snaps)
            fail($sformatf("scan mode: snapshot not taken at the second clk edge after the release of rst_n (edge %0d)",
                           cycle - edge_before));
        snap_valid = 1'b0;
        scan_mode = 1'b0;
        note("scan mode: both sides leave reset at the release of their pins");
    endtask

    // watchdogs
    task automatic watchdog();
        longint last_samples;
        longint last_snaps;
        longint last_acks;
        longint quiet_since;
        last_samples = 0;
        last_snaps = 0;
        last_acks = 0;
        quiet_since = 0;
        forever begin
            repeat (4096) @(posedge clk);
            if (samples_taken != last_samples || snaps_accepted != last_snaps
                    || reg_ack_count - peak_poll_acks != last_acks)
                quiet_since = cycle;
            last_samples = samples_taken;
            last_snaps = snaps_accepted;
            last_acks = reg_ack_count - peak_poll_acks;
            if (cycle > cycle_limit)
                finish_run($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
            if (cycle - quiet_since > 400000)
                finish_run($sformatf("watchdog: no transfer on any port for 400000 cycles (%0d of %0d snapshots, %0d + %0d of %0d beams done, %0d open)",
                                     snap_offered, snapshot_total, beams_done[0], beams_done[1], expected_beams,
                                     active_of_id.num()));
            if (errors >= 30)
                finish_run("too many errors");
        end
    endtask

    task automatic finish_run(string reason);
        if (reason != "")
            fail(reason);
        run_over = 1'b1;
        if (errors == 0) begin
            note($sformatf("test %s passed after %0d cycles", test_name, cycle));
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        end
        $finish;
    endtask

    initial begin
        // settings
        test_name = "workload";
        case_name = "";
        seed = 1;
        period_ns = 9.708;
        reg_period_ns = 40.0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("seed=%d", seed));
        stamp_limit = 0;
        void'($value$plusargs("stamps=%d", stamp_limit));
        void'($value$plusargs("period_ns=%f", period_ns));
        if (case_name == "")
            case_name = test_name == "workload" || test_name == "burst" ? test_name
                        : test_name == "late_channel" ? "saturate" : "small";
        drive_skew_ns = period_ns / 4.0;
        reg_skew_ns = reg_period_ns / 8.0;
        reg_phase_ns = 0.5 + (seed * 7.31) - 40.0 * $floor((seed * 7.31) / 40.0);
        random_state[0] = 32'h9E37_79B9 ^ seed;
        random_state[1] = 32'h85EB_CA6B ^ (seed << 8);
        random_state[2] = 32'hC2B2_AE35 ^ (seed << 16);
        random_state[3] = 32'h27D4_EB2F ^ (seed << 24);

        // bench state
        errors = 0;
        run_over = 1'b0;
        cycle = 0;
        reg_cycle = 0;
        last_clk_edge = -1.0;
        last_reg_edge = -1.0;
        case_loaded = 1'b0;
        snapshot_total = 0;
        line_total = 0;
        beam_total = 0;
        expected_beams = 0;
        expected_on_channel[0] = 0;
        expected_on_channel[1] = 0;
        compare_tags = case_name != "burst";
        overruns_allowed = 1'b0;
        tag_offset = 0;
        epoch = 0;
        unexpected_lo[0] = 1;
        unexpected_hi[0] = 0;
        unexpected_lo[1] = 1;
        unexpected_hi[1] = 0;
        values_masked_from = 1;
        values_masked_until = 0;
        samples_taken = 0;
        beams_started = 0;
        beams_done[0] = 0;
        beams_done[1] = 0;
        beams_overrun = 0;
        beams_unexpected = 0;
        beams_done_unexpected = 0;
        beams_first_seen = 0;
        beam_progress_cycle = 0;
        last_sample_n = -1;
        first_after_reset = 1'b0;
        clk_checks_armed = 1'b0;
        core_reset_since_edge = 1'b0;
        snaps_accepted = 0;
        snap_stall_cycles = 0;
        held_beam = '0;
        held_beam_valid = 1'b0;
        reg_checks_armed = 1'b0;
        reg_open = 1'b0;
        reg_prev_req = 1'b0;
        reg_open_write = 1'b0;
        reg_open_addr = '0;
        reg_open_cycle = 0;
        reg_release_cycle = 0;
        core_reset_reg_cycle = 0;
        core_reset_time = -1.0;
        reg_reset_time = -1.0;
        core_reset_whole_access = 1'b0;
        reg_ack_count = 0;
        reg_ack_cycle = 0;
        reg_ack_data = '0;
        idle_fields = '0;
        idle_fields_known = 1'b0;
        snap_low_from = 0;
        snap_low_edges = 0;
        last_low_from = 0;
        last_low_edges = 0;
        last_snap_cycle = -1;
        memory_test_on = 1'b0;
        reg_port_busy = 1'b0;
        reg_port_poller = 1'b0;
        peak_poll_on = 1'b0;
        peak_poll_busy = 1'b0;
        peak_poll_acks = 0;
        peak_pairs = 0;
        peak_discarded = 0;
        peak_searches = 0;
        peak_zero_below[0] = 0;
        peak_zero_below[1] = 0;
        core_resets = 0;
        peak_total = 0;
        snap_pace = PACE_FAST;
        snap_abort = 1'b0;
        snap_pause = 1'b0;
        snap_offered = 0;
        nominal_base = -1;
        nominal_stalls = 0;
        nominal_snapshots = 0;
        ready_mode = READY_HIGH;
        ready_stall_permille = 0;
        ready_stall_max = 1;
        ready_random_left = 0;
        sweep_beams = 0;
        status_candidates = '0;
        status_drops_full = '0;
        status_drops_late = '0;
        status_overruns = '0;
        status_beams_done = '0;
        cycle_limit = 4000000;
        if (test_name == "reset_min")
            cycle_limit = 600000;

        note($sformatf("test %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns from %0.2f ns", test_name, seed,
                       period_ns, reg_period_ns, reg_phase_ns));
        run_clocks();
        fork
            watchdog();
            peak_poller();
        join_none

        case (test_name)
            "workload": test_workload();
            "nominal": test_nominal(PACE_STAGGERED);
            "simultaneous": test_nominal(PACE_SIMULTANEOUS);
            "stalls": test_stalls();
            "overrun": test_overrun();
            "registers": test_registers();
            "core_reset": test_core_reset();
            "reg_reset": test_reg_reset();
            "reset_min": test_reset_min();
            "burst": test_burst();
            "late_channel": test_late_channel();
            default: fail({"unknown test ", test_name});
        endcase
        finish_run("");
    end

endmodule
