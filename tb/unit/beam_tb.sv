// Beam unit testbench

`timescale 1ns/1ps

module beam_tb;

    localparam MAX_SNAPS = 2048;
    localparam MAX_BEAMS = 256;
    localparam SAMPLES = 512;

    // Run parameters, in the order of beam_vectors.py
    localparam P_SNAPSHOTS = 0;
    localparam P_BEAMS = 1;
    localparam P_BASE0 = 2;
    localparam P_BASE1 = 3;
    localparam P_INITIAL = 4;
    localparam P_PERIOD0 = 5;
    localparam P_PERIOD1 = 6;
    localparam P_BEAM_SHIFT = 7;
    localparam P_SOFT_SHIFT = 8;
    localparam P_READY_MODE = 9;
    localparam P_READY_LOW = 10;
    localparam P_RING_DENY = 11;
    localparam P_FACTOR_DENY = 12;
    localparam P_STALL_START = 13;
    localparam P_STALL_LENGTH = 14;
    localparam P_EXPECT_OVERRUNS = 15;
    localparam P_MAX_CYCLES = 16;
    localparam P_PHASE1 = 17;
    localparam P_JITTER = 18;
    localparam P_MEASURE = 19;
    localparam P_RESET_AT = 20;

    logic [31:0]  params [0:20];
    logic [191:0] snaps [0:2*MAX_SNAPS-1];
    logic [63:0]  words [0:7*MAX_BEAMS-1];
    logic [31:0]  starts [0:MAX_BEAMS-1];
    logic [39:0]  expected [0:SAMPLES*MAX_BEAMS-1];

    int snapshots;
    int beams;
    int errors;
    longint cycle;
    string dir;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // DUT ports
    logic [3:0]   beam_shift;
    logic [4:0]   soft_shift;
    logic [15:0]  written_stamp0;
    logic [15:0]  written_stamp1;
    logic         free_slot_valid;
    logic [5:0]   free_slot;
    logic         slot_claim = 1'b0;
    logic         slot_start = 1'b0;
    logic [5:0]   slot_start_id = 6'd0;
    logic         ring_req;
    logic [9:0]   ring_addr;
    logic         ring_gnt;
    logic [191:0] ring_rdata;
    logic         factor_req;
    logic         factor_we;
    logic [8:0]   factor_addr;
    logic [63:0]  factor_wdata;
    logic         factor_gnt;
    logic [63:0]  factor_rdata;
    logic         beam_valid;
    logic         beam_ready = 1'b1;
    logic [15:0]  beam_i;
    logic [15:0]  beam_q;
    logic [7:0]   beam_soft;
    logic [7:0]   beam_tag;
    logic [4:0]   beam_doppler;
    logic [15:0]  beam_stamp;
    logic         beam_channel;
    logic         beam_first;
    logic         beam_last;
    logic         beam_error;
    logic [15:0]  overruns;
    logic [15:0]  beams_done;
    logic [7:0]   latency_min;
    logic [7:0]   latency_max;

    beam_unit dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .beam_shift(beam_shift),
        .soft_shift(soft_shift),
        .written_stamp0(written_stamp0),
        .written_stamp1(written_stamp1),
        .free_slot_valid(free_slot_valid),
        .free_slot(free_slot),
        .slot_claim(slot_claim),
        .slot_start(slot_start),
        .slot_start_id(slot_start_id),
        .ring_req(ring_req),
        .ring_addr(ring_addr),
        .ring_gnt(ring_gnt),
        .ring_rdata(ring_rdata),
        .factor_req(factor_req),
        .factor_we(factor_we),
        .factor_addr(factor_addr),
        .factor_wdata(factor_wdata),
        .factor_gnt(factor_gnt),
        .factor_rdata(factor_rdata),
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
        .overruns(overruns),
        .beams_done(beams_done),
        .latency_min(latency_min),
        .latency_max(latency_max)
    );

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // Writer: snapshots enter the ring, the stamp follows a cycle later
    logic [191:0] ring [0:1023];
    int  written_index [0:1];
    longint next_write [0:1];
    logic writer_write = 1'b0;
    logic writer_channel = 1'b0;

    assign written_stamp0 = 16'(params[P_BASE0] + written_index[0]);
    assign written_stamp1 = 16'(params[P_BASE1] + written_index[1]);

    function automatic logic [9:0] ring_index(input int ch, input int index);
        logic [15:0] stamp;
        stamp = 16'(params[ch == 0 ? P_BASE0 : P_BASE1] + index);
        return {ch[0], stamp[8:0]};
    endfunction

    // Ring port: the writer and other readers win over the beam unit
    logic ring_other = 1'b0;
    logic ring_read_done = 1'b0;
    logic [191:0] ring_macro;
    longint beam_reads = 0;
    longint first_read_cycle = -1;
    longint read_492_cycle = -1;

    assign ring_gnt = ring_req && !writer_write && !ring_other;

    always @(posedge clk) begin
        ring_read_done <= (ring_req && ring_gnt) || ring_other;
        if (ring_req && ring_gnt)
            ring_macro <= ring[ring_addr];
        else if (ring_other)
            ring_macro <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        if (ring_read_done)
            ring_rdata <= ring_macro;
        if (writer_write) begin
            ring[ring_index(writer_channel, written_index[writer_channel])] <=
                snaps[writer_channel * snapshots + written_index[writer_channel]];
            written_index[writer_channel] <= written_index[writer_channel] + 1;
        end
    end

    // Factor port: the beam unit first, then the solver
    logic [63:0] factor [0:511];
    logic factor_deny = 1'b0;
    logic factor_read_done = 1'b0;
    logic [63:0] factor_macro;
    logic solver_req = 1'b0;
    logic solver_we = 1'b0;
    logic [8:0] solver_addr = 9'd0;
    logic [63:0] solver_wdata = 64'd0;
    logic solver_gnt;
    logic solver_granted = 1'b0;

    assign factor_gnt = factor_req && !factor_deny;
    assign solver_gnt = solver_req && !factor_req;

    always @(posedge clk) begin
        factor_read_done <= (factor_req && factor_gnt && !factor_we) || (solver_gnt && !solver_we);
        solver_granted <= solver_gnt;
        if (factor_req && factor_gnt) begin
            if (factor_we)
                factor[factor_addr] <= factor_wdata;
            else
                factor_macro <= factor[factor_addr];
        end else if (solver_gnt) begin
            if (solver_we)
                factor[solver_addr] <= solver_wdata;
            else
                factor_macro <= factor[solver_addr];
        end
        if (factor_read_done)
            factor_rdata <= factor_macro;
    end

    // Beam bookkeeping
    int  slot_beam [0:47];
    bit  slot_claimed [0:47];
    bit  started [0:MAX_BEAMS-1];
    bit  ended [0:MAX_BEAMS-1];
    int  delivered [0:MAX_BEAMS-1];
    longint start_cycle [0:MAX_BEAMS-1];
    longint first_cycle [0:MAX_BEAMS-1];
    int  completed = 0;
    int  overrun_count = 0;
    int  killed = 0;
    int  resolved = 0;
    longint full_cycles = 0;
    longint catch_up_cycles = -1;
    int  last_started = -1;
    int  skid_most = 0;
    longint skid_samples = 0;
    longint gated_off = 0;
    longint normal_samples = 0;

    function automatic int beam_channel_of(input int b);
        return int'(words[7*b + 5][12]);
    endfunction

    function automatic int ramp_index_of(input int b);
        return int'(starts[b][15:0]);
    endfunction

    function automatic int start_index_of(input int b);
        return int'(starts[b][31:16]);
    endfunction

    // Slot states the unit must agree with, seen from the port
    function automatic bit slot_must_be_busy(input int s);
        int b;
        if (slot_claimed[s])
            return 1'b1;
        b = slot_beam[s];
        if (b < 0)
            return 1'b0;
        // a beam near the overrun limit may end at any time
        if (written_index[beam_channel_of(b)] - ramp_index_of(b) - delivered[b] > 490)
            return 1'b0;
        return !ended[b] && delivered[b] < SAMPLES - 16;
    endfunction

    function automatic bit slot_must_be_free(input int s);
        if (slot_claimed[s])
            return 1'b0;
        return slot_beam[s] < 0 || ended[slot_beam[s]];
    endfunction

    // Solver: claims a slot, writes its seven words, starts the beam
    typedef enum {SOLVER_IDLE, SOLVER_WAIT, SOLVER_CLAIMED, SOLVER_WRITE, SOLVER_START, SOLVER_DONE} solver_state_t;
    solver_state_t solver_state = SOLVER_IDLE;
    int solver_beam = 0;
    int solver_slot = 0;
    int solver_word = 0;

    task automatic solver_step();
        int ch;
        int lag;
        int lowest_free;
        slot_claim = 1'b0;
        slot_start = 1'b0;
        case (solver_state)
            SOLVER_IDLE: begin
                solver_req = 1'b0;
                if (solver_beam < beams) begin
                    ch = beam_channel_of(solver_beam);
                    if (written_index[ch] >= start_index_of(solver_beam))
                        solver_state = SOLVER_WAIT;
                end
                // dummy workspace reads move factor_rdata
                if ($urandom_range(99) < 30) begin
                    solver_req = 1'b1;
                    solver_we = 1'b0;
                    solver_addr = 9'(336 + $urandom_range(175));
                end
            end
            SOLVER_WAIT: begin
                solver_req = 1'b0;
                ch = beam_channel_of(solver_beam);
                lag = written_index[ch] - ramp_index_of(solver_beam);
                lowest_free = -1;
                for (int s = 47; s >= 0; s--)
                    if (slot_must_be_free(s))
                        lowest_free = s;
                if (!free_slot_valid)
                    full_cycles++;
                if (!free_slot_valid && lowest_free >= 0)
                    fail($sformatf("no free slot shown, but slot %0d is free", lowest_free));
                if (lag >= 512) begin
                    resolved++;
                    $display("cycle %0d: beam %0d dropped at lag %0d", cycle, solver_beam, lag);
                    solver_beam++;
                    solver_state = SOLVER_IDLE;
                end else if (free_slot_valid) begin
                    if (slot_must_be_busy(free_slot))
                        fail($sformatf("free slot %0d is in use by beam %0d (%0d samples delivered)",
                                       free_slot, slot_beam[free_slot], delivered[slot_beam[free_slot]]));
                    if (lowest_free >= 0 && free_slot > lowest_free)
                        fail($sformatf("free slot %0d is not the lowest (%0d)", free_slot, lowest_free));
                    slot_claim = 1'b1;
                    solver_slot = free_slot;
                    slot_claimed[free_slot] = 1'b1;
                    solver_state = SOLVER_CLAIMED;
                end
            end
            SOLVER_CLAIMED: begin
                if (free_slot_valid && free_slot == solver_slot)
                    fail($sformatf("slot %0d still shown free after its claim", solver_slot));
                solver_word = 0;
                solver_req = 1'b1;
                solver_we = 1'b1;
                solver_addr = 9'(7 * solver_slot);
                solver_wdata = words[7 * solver_beam];
                solver_state = SOLVER_WRITE;
            end
            SOLVER_WRITE: begin
                if (solver_granted) begin
                    solver_word++;
                    if (solver_word == 7) begin
                        solver_req = 1'b0;
                        solver_we = 1'b0;
                        slot_start = 1'b1;
                        slot_start_id = 6'(solver_slot);
                        slot_claimed[solver_slot] = 1'b0;
                        slot_beam[solver_slot] = solver_beam;
                        started[solver_beam] = 1'b1;
                        start_cycle[solver_beam] = cycle + 1;
                        last_started = solver_beam;
                        $display("cycle %0d: beam %0d starts in slot %0d at lag %0d", cycle, solver_beam,
                                 solver_slot, written_index[beam_channel_of(solver_beam)] - ramp_index_of(solver_beam));
                        solver_state = SOLVER_DONE;
                    end else begin
                        solver_addr = 9'(7 * solver_slot + solver_word);
                        solver_wdata = words[7 * solver_beam + solver_word];
                    end
                end
            end
            SOLVER_DONE: begin
                solver_beam++;
                solver_state = SOLVER_IDLE;
            end
            default: solver_state = SOLVER_IDLE;
        endcase
    endtask

    // beam_ready pattern of the run
    function automatic logic ready_for_cycle();
        int b;
        case (params[P_READY_MODE])
            1: return $urandom_range(99) >= params[P_READY_LOW];
            2: begin
                b = last_started;
                if (b >= 0 && cycle >= start_cycle[b] + 20 + b && cycle < start_cycle[b] + 21 + b + (b % 15))
                    return 1'b0;
                // the same stalls counted from the beam's first sample, which
                // can wait for the visits of the beams woken with it
                if (b >= 0 && first_cycle[b] >= 0 && cycle >= first_cycle[b] + 1 + (7 * b) % 80
                        && cycle < first_cycle[b] + 2 + (7 * b) % 80 + (b % 15))
                    return 1'b0;
                return 1'b1;
            end
            3: return !(cycle >= params[P_STALL_START] && cycle < params[P_STALL_START] + params[P_STALL_LENGTH]);
            default: return 1'b1;
        endcase
    endfunction

    // Port checker
    logic held_valid = 1'b0;
    logic [75:0] held_fields;

    function automatic logic [75:0] port_fields();
        return {beam_i, beam_q, beam_soft, beam_tag, beam_doppler, beam_stamp, beam_channel,
                beam_first, beam_last, beam_error};
    endfunction

    task automatic check_sample();
        int b;
        int n;
        logic [39:0] e;
        logic [15:0] stamp;
        b = int'(beam_tag);
        if (b >= beams || !started[b]) begin
            fail($sformatf("sample with tag %0d of no started beam", beam_tag));
            return;
        end
        if (ended[b]) begin
            fail($sformatf("beam %0d: sample after its last", b));
            return;
        end
        n = delivered[b];
        if (n == 0)
            first_cycle[b] = cycle;
        stamp = 16'(words[7*b + 5][41:26] + n);
        if (beam_stamp != stamp)
            fail($sformatf("beam %0d sample %0d: stamp %04x, expected %04x", b, n, beam_stamp, stamp));
        if (beam_channel != words[7*b + 5][12])
            fail($sformatf("beam %0d sample %0d: channel", b, n));
        if (beam_doppler != words[7*b + 5][17:13])
            fail($sformatf("beam %0d sample %0d: doppler", b, n));
        if (beam_first != (n == 0))
            fail($sformatf("beam %0d sample %0d: first %0d", b, n, beam_first));
        if (beam_error) begin
            if (!beam_last)
                fail($sformatf("beam %0d sample %0d: error without last", b, n));
            if (beam_i != 0 || beam_q != 0 || beam_soft != 0)
                fail($sformatf("beam %0d sample %0d: overrun sample carries data", b, n));
            ended[b] = 1'b1;
            overrun_count++;
            resolved++;
            $display("cycle %0d: beam %0d overrun at sample %0d", cycle, b, n);
            return;
        end
        e = expected[SAMPLES*b + n];
        if (beam_i != e[39:24] || beam_q != e[23:8] || beam_soft != e[7:0])
            fail($sformatf("beam %0d sample %0d: y (%0d, %0d) soft %0d, expected (%0d, %0d) soft %0d",
                           b, n, $signed(beam_i), $signed(beam_q), $signed(beam_soft),
                           $signed(e[39:24]), $signed(e[23:8]), $signed(e[7:0])));
        if (beam_last != (n == SAMPLES - 1))
            fail($sformatf("beam %0d sample %0d: last %0d", b, n, beam_last));
        delivered[b] = n + 1;
        normal_samples++;
        if (params[P_MEASURE] != 0 && b == 0 && n == 491)
            catch_up_cycles = cycle + 1 - start_cycle[0];
        if (n == SAMPLES - 1) begin
            ended[b] = 1'b1;
            completed++;
            resolved++;
        end
    endtask

    // Reads wait for a drained skid buffer and a cycle without a stall
    logic stall_before = 1'b0;

    always @(posedge clk) begin
        if (rst_n && ring_req && dut.u_output.count != 0)
            fail("ring read requested with samples in the skid buffer");
        if (rst_n && ring_req && stall_before)
            fail("ring read requested in the cycle after a stall");
        stall_before <= beam_valid && !beam_ready;
    end

    // Reads and overrun samples enter the pipeline at least four cycles apart,
    // so that at most three are in flight when the port stalls
    longint last_issue = -100;

    always @(posedge clk) begin
        if (rst_n && (ring_req && ring_gnt || dut.issue_error)) begin
            if (cycle - last_issue < 4)
                fail($sformatf("pipeline entry %0d cycles after the one before", cycle - last_issue));
            last_issue <= cycle;
        end
        if (rst_n && dut.u_output.count > 3)
            fail($sformatf("skid buffer holds %0d samples", dut.u_output.count));
    end

    // Every snapshot written wakes all parked slots
    logic [31:0] written_before = 32'd0;
    logic wake_check = 1'b0;
    longint wake_checks = 0;

    always @(negedge clk) begin
        if (rst_n && wake_check) begin
            wake_checks++;
            if (dut.u_slots.parked != 48'd0)
                fail("slot still parked after a snapshot was written");
        end
        wake_check = {written_stamp1, written_stamp0} != written_before;
        written_before = {written_stamp1, written_stamp0};
    end

    // Factor writes of the beam unit go to words 4 and 5 of a running beam
    always @(posedge clk) begin
        if (rst_n && factor_req && factor_gnt) begin
            if (factor_addr >= 9'd336)
                fail($sformatf("factor access to the workspace, word %0d", factor_addr));
            if (factor_we) begin
                if (factor_addr % 7 != 4 && factor_addr % 7 != 5)
                    fail($sformatf("factor write to word %0d of a slot", factor_addr % 7));
                if (slot_beam[factor_addr / 7] < 0 || ended[slot_beam[factor_addr / 7]])
                    fail($sformatf("factor write to slot %0d without a running beam", factor_addr / 7));
            end
        end
        if (rst_n && int'(dut.u_output.count) > skid_most)
            skid_most = int'(dut.u_output.count);
        if (rst_n && dut.u_output.push)
            skid_samples++;
        if (rst_n && !dut.gate_enable)
            gated_off++;
        if (rst_n && ring_req && ring_gnt) begin
            beam_reads++;
            if (first_read_cycle < 0)
                first_read_cycle = cycle;
            if (beam_reads == 492)
                read_492_cycle = cycle;
        end
    end

    // Core reset in mid-traffic: running beams are gone, counters restart
    task automatic core_reset();
        $display("cycle %0d: core reset with %0d samples in the skid buffer", cycle, dut.u_output.count);
        rst_n = 1'b0;
        for (int b = 0; b < beams; b++) begin
            if (started[b] && !ended[b]) begin
                ended[b] = 1'b1;
                killed++;
                resolved++;
            end
        end
        if (solver_state != SOLVER_IDLE) begin
            resolved++;
            solver_beam++;
        end
        solver_state = SOLVER_IDLE;
        solver_req = 1'b0;
        slot_claim = 1'b0;
        slot_start = 1'b0;
        for (int s = 0; s < 48; s++) begin
            slot_beam[s] = -1;
            slot_claimed[s] = 1'b0;
        end
        completed = 0;
        overrun_count = 0;
        held_valid = 1'b0;
        beam_reads = 0;
        normal_samples = 0;
        repeat (16) begin
            @(negedge clk);
            if (beam_valid || free_slot_valid || ring_req || factor_req)
                fail("port active during reset");
            if (dut.u_output.count != 0)
                fail("skid buffer not emptied by the reset");
        end
        rst_n = 1'b1;
    endtask

    // Cycle loop: inputs change at the falling edge
    always @(negedge clk) begin
        if (rst_n) begin
            // port: stable while stalled, then the transfer of this cycle
            if (held_valid) begin
                if (!beam_valid)
                    fail("beam_valid fell while stalled");
                else if (port_fields() != held_fields)
                    fail("port fields changed while stalled");
            end
            beam_ready = ready_for_cycle();
            if (beam_valid && beam_ready)
                check_sample();
            held_valid = beam_valid && !beam_ready;
            held_fields = port_fields();

            // writer
            writer_write = 1'b0;
            for (int ch = 0; ch < 2; ch++) begin
                if (!writer_write && cycle >= next_write[ch] && written_index[ch] < snapshots) begin
                    writer_write = 1'b1;
                    writer_channel = ch[0];
                    next_write[ch] = cycle + params[ch == 0 ? P_PERIOD0 : P_PERIOD1]
                                     + $urandom_range(params[P_JITTER]);
                end
            end
            ring_other = !writer_write && ($urandom_range(99) < params[P_RING_DENY]);
            factor_deny = $urandom_range(99) < params[P_FACTOR_DENY];

            solver_step();
        end
        cycle++;
    end

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("FAIL: no +dir");
            $finish;
        end
        $readmemh({dir, "/params.hex"}, params);
        snapshots = params[P_SNAPSHOTS];
        beams = params[P_BEAMS];
        $readmemh({dir, "/ring.hex"}, snaps, 0, 2 * snapshots - 1);
        $readmemh({dir, "/words.hex"}, words, 0, 7 * beams - 1);
        $readmemh({dir, "/starts.hex"}, starts, 0, beams - 1);
        $readmemh({dir, "/expect.hex"}, expected, 0, SAMPLES * beams - 1);
        beam_shift = params[P_BEAM_SHIFT][3:0];
        soft_shift = params[P_SOFT_SHIFT][4:0];
        errors = 0;
        cycle = 0;
        $display("run %s: %0d beams, %0d snapshots per channel", dir, beams, snapshots);

        // ring holds the last 512 snapshots before the first write
        for (int ch = 0; ch < 2; ch++) begin
            written_index[ch] = params[P_INITIAL];
            for (int j = 0; j < params[P_INITIAL]; j++)
                ring[ring_index(ch, j)] = snaps[ch * snapshots + j];
            next_write[ch] = 40 + params[P_PERIOD0 + ch] + (ch == 1 ? params[P_PHASE1] : 0);
        end
        for (int s = 0; s < 48; s++) begin
            slot_beam[s] = -1;
            slot_claimed[s] = 1'b0;
        end
        for (int b = 0; b < MAX_BEAMS; b++) begin
            started[b] = 1'b0;
            ended[b] = 1'b0;
            delivered[b] = 0;
            first_cycle[b] = -1;
        end
        for (int w = 0; w < 512; w++)
            factor[w] = {$urandom, $urandom};

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        while (resolved < beams && cycle < params[P_MAX_CYCLES]) begin
            @(negedge clk);
            if (params[P_RESET_AT] != 0 && cycle == params[P_RESET_AT])
                core_reset();
        end
        repeat (50) @(negedge clk);
        finish_run();
    end

    task automatic finish_run();
        if (resolved < beams)
            fail($sformatf("watchdog: %0d of %0d beams resolved", resolved, beams));
        for (int b = 0; b < beams; b++)
            if (started[b] && !ended[b])
                fail($sformatf("beam %0d did not end (%0d samples)", b, delivered[b]));
        if (beams_done != 16'(completed))
            fail($sformatf("beams_done %0d, expected %0d", beams_done, completed));
        if (overruns != 16'(overrun_count))
            fail($sformatf("overruns %0d, expected %0d", overruns, overrun_count));
        if (params[P_EXPECT_OVERRUNS] == 0 && overrun_count != 0)
            fail("overrun in a run that must have none");
        if (params[P_EXPECT_OVERRUNS] == 1 && overrun_count == 0)
            fail("no overrun in the overrun run");
        if (latency_min != 8'd11 || latency_max != 8'd11)
            fail($sformatf("latency min %0d max %0d", latency_min, latency_max));
        if (dut.u_output.count != 0 || beam_valid)
            fail("samples left in the port");
        if (beam_reads != normal_samples)
            fail($sformatf("%0d ring reads for %0d samples", beam_reads, normal_samples));
        $display("cycles %0d, beams %0d, since the last reset completed %0d overrun %0d, ring reads %0d, cut by reset %0d",
                 cycle, beams, completed, overrun_count, beam_reads, killed);
        $display("latency min %0d max %0d, cycles with no free slot while the solver waited %0d",
                 latency_min, latency_max, full_cycles);
        $display("skid buffer: %0d samples, at most %0d entries; gated clock off in %0d of %0d cycles",
                 skid_samples, skid_most, gated_off, cycle);
        if (params[P_MEASURE] != 0) begin
            $display("catch-up of 492 samples: first read %0d cycles after slot_start, 492nd read after %0d, sample 491 at the port after %0d",
                     first_read_cycle - start_cycle[0], read_492_cycle - start_cycle[0], catch_up_cycles);
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    endtask

endmodule
