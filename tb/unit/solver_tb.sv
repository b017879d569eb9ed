// Solver unit testbench

`timescale 1ns / 1ps

module solver_tb;

    localparam int CASE_WORDS = 68;
    localparam int VECTOR_WORDS = 1 + 1000 * CASE_WORDS;

    localparam int NORMAL = 0;
    localparam int LATE = 1;
    localparam int SLOT_WAIT = 2;
    localparam int LATE_WHILE_WAITING = 3;

    localparam int S_SUBST = 7;
    localparam int FACTOR_BASE = 336;
    localparam int FACTOR_WORDS = 14;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // unit ports
    logic [3:0]  load_shift = 4'd0;
    logic [15:0] written_stamp0 = 16'd0;
    logic [15:0] written_stamp1 = 16'd0;
    logic        entry_valid = 1'b0;
    logic [3:0]  entry = 4'd0;
    logic        entry_channel = 1'b0;
    logic [15:0] entry_stamp = 16'd0;
    logic [4:0]  entry_hyp = 5'd0;
    logic [7:0]  entry_tag = 8'd0;
    wire         entry_release;
    wire         covram_req;
    wire [8:0]   covram_addr;
    logic        covram_gnt;
    logic [63:0] covram_rdata = 64'd0;
    wire         factor_req;
    wire         factor_we;
    wire [8:0]   factor_addr;
    wire [63:0]  factor_wdata;
    wire [1:0]   factor_half;
    wire         factor_first;
    logic        factor_gnt;
    logic [63:0] factor_rdata = 64'd0;
    logic        free_slot_valid;
    logic [5:0]  free_slot;
    wire         slot_claim;
    wire         slot_start;
    wire [5:0]   slot_start_id;
    wire         busy;
    wire [15:0]  drops_late;
    wire [7:0]   solve_step;

    solver dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .load_shift(load_shift),
        .written_stamp0(written_stamp0),
        .written_stamp1(written_stamp1),
        .entry_valid(entry_valid),
        .entry(entry),
        .entry_channel(entry_channel),
        .entry_stamp(entry_stamp),
        .entry_hyp(entry_hyp),
        .entry_tag(entry_tag),
        .entry_release(entry_release),
        .covram_req(covram_req),
        .covram_addr(covram_addr),
        .covram_gnt(covram_gnt),
        .covram_rdata(covram_rdata),
        .factor_req(factor_req),
        .factor_we(factor_we),
        .factor_addr(factor_addr),
        .factor_wdata(factor_wdata),
        .factor_half(factor_half),
        .factor_first(factor_first),
        .factor_gnt(factor_gnt),
        .factor_rdata(factor_rdata),
        .free_slot_valid(free_slot_valid),
        .free_slot(free_slot),
        .slot_claim(slot_claim),
        .slot_start(slot_start),
        .slot_start_id(slot_start_id),
        .busy(busy),
        .drops_late(drops_late),
        .solve_step(solve_step)
    );

    logic [63:0] vectors [0:VECTOR_WORDS-1];
    logic [63:0] expected [0:6];
    logic [63:0] expected_factor [0:FACTOR_WORDS-1];
    int errors = 0;
    longint cycle = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // case settings shared with the models
    int         scenario = NORMAL;
    bit         covram_stress = 0;
    bit         factor_stress = 0;
    int         hold_cycles = 0;
    logic [8:0] entry_base = 9'd0;
    bit         case_active = 0;

    // covariance macro: the solver first, then a stand-in for the covariance unit
    logic [63:0] covmem [0:511];
    logic        deny = 1'b0;
    logic        other_req = 1'b0;
    logic [8:0]  other_addr = 9'd0;
    logic        cov_read = 1'b0;
    logic [8:0]  cov_read_addr = 9'd0;

    always_comb covram_gnt = covram_req && !deny;

    always @(posedge clk) begin
        cov_read <= covram_gnt || other_req;
        cov_read_addr <= covram_gnt ? covram_addr : other_addr;
        if (cov_read)
            covram_rdata <= covmem[cov_read_addr];
        deny <= covram_stress && ($urandom_range(0, 2) == 0);
        other_req <= $urandom_range(0, 2) == 0;
        other_addr <= 9'($urandom_range(0, 511));
        if (covram_gnt && (covram_addr < entry_base || covram_addr > entry_base + 9'd44))
            fail($sformatf("covariance read at %0d outside entry words %0d..%0d", covram_addr,
                           entry_base, entry_base + 9'd44));
        if (covram_req && !case_active)
            fail("covariance request outside a solve");
    end

    // beam slots
    logic [47:0] slot_busy = 48'd0;
    int          claimed = -1;
    bit          claim_seen = 0;
    bit          hold_off = 0;

    always_comb begin
        free_slot_valid = 1'b0;
        free_slot = 6'd0;
        for (int s = 47; s >= 0; s--) begin
            if (!slot_busy[s]) begin
                free_slot_valid = !hold_off;
                free_slot = 6'(s);
            end
        end
    end

    // substitution cycle, counted from 0 in the first cycle of S_SUBST
    int subst_tick = 0;

    always @(posedge clk)
        subst_tick <= (dut.state == S_SUBST) ? subst_tick + 1 : 0;

    // beam visit during the substitution
    bit         visit_armed = 0;
    int         visit_offset = 0;
    int         visit_gap = 0;
    int         visit_slot = 0;
    bit         visit_running = 0;
    bit         visit_done = 0;
    int         visit_reads = 0;
    int         visit_writes = 0;
    int         visit_wait = 0;
    logic [63:0] visit_data = 64'd0;
    logic [63:0] visits_covered = 64'd0;
    logic       visit_go;
    logic       visit_reading;
    logic       visit_writing;
    logic [8:0] visit_word;

    always_comb begin
        visit_go = visit_armed && !visit_running && !visit_done && dut.state == S_SUBST
                   && subst_tick == visit_offset;
        visit_reading = (visit_go || visit_running) && visit_reads < 7;
        visit_writing = visit_running && visit_reads == 7 && visit_wait == 0 && visit_writes < 2;
        case (visit_reads)
            0:       visit_word = 9'd5;
            5:       visit_word = 9'd4;
            6:       visit_word = 9'd6;
            default: visit_word = 9'(visit_reads - 1);
        endcase
    end

    // random beam traffic: history and state writes of busy slots, reads anywhere
    logic        random_req = 1'b0;
    logic        random_we = 1'b0;
    logic [8:0]  random_addr = 9'd0;
    logic [63:0] random_wdata = 64'd0;

    always @(posedge clk) begin
        random_req <= $urandom_range(0, factor_stress ? 1 : 15) == 0;
        random_we <= 1'b0;
        random_addr <= 9'($urandom_range(0, 511));
        random_wdata <= {$urandom, $urandom};
        begin
            int s;
            s = $urandom_range(0, 47);
            if (slot_busy[s] && s != claimed) begin
                random_we <= 1'b1;
                random_addr <= 9'(7 * s + 4 + $urandom_range(0, 1));
            end
        end
    end

    // beam port: the visit while it runs, otherwise the random traffic
    logic        beam_req;
    logic        beam_we;
    logic [8:0]  beam_addr;
    logic [63:0] beam_wdata;
    logic        beam_gnt;

    always_comb begin
        beam_req = random_req;
        beam_we = random_we;
        beam_addr = random_addr;
        beam_wdata = random_wdata;
        if (visit_reading) begin
            beam_req = 1'b1;
            beam_we = 1'b0;
            beam_addr = 9'(7 * visit_slot) + visit_word;
        end else if (visit_writing) begin
            beam_req = 1'b1;
            beam_we = 1'b1;
            beam_addr = 9'(7 * visit_slot + 4 + visit_writes);
            beam_wdata = visit_data;
        end else if (visit_running) begin
            beam_req = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (visit_go) begin
            visit_running <= 1;
            visits_covered[visit_offset] <= 1'b1;
        end
        if (visit_reading && beam_gnt) begin
            visit_reads <= visit_reads + 1;
            visit_wait <= visit_gap;
        end else if (visit_running && visit_reads == 7 && visit_wait > 0) begin
            visit_wait <= visit_wait - 1;
        end
        if (visit_writing && beam_gnt) begin
            visit_writes <= visit_writes + 1;
            visit_data <= {$urandom, $urandom};
            if (visit_writes == 1) begin
                visit_running <= 0;
                visit_done <= 1;
            end
        end
    end

    // factor macro: the solver first while it asserts factor_first, then the beam, then the solver
    logic [63:0] facmem [0:511];
    logic        fac_read = 1'b0;
    logic [63:0] fac_read_data = 64'd0;

    always_comb begin
        factor_gnt = factor_req && (factor_first || !beam_req);
        beam_gnt = beam_req && !factor_gnt;
    end

    always @(posedge clk) begin
        fac_read <= (factor_gnt && !factor_we) || (beam_gnt && !beam_we);
        if (factor_gnt && !factor_we)
            fac_read_data <= facmem[factor_addr];
        if (beam_gnt && !beam_we)
            fac_read_data <= facmem[beam_addr];
        if (fac_read)
            factor_rdata <= fac_read_data;
        if (factor_gnt && factor_we && factor_half[0])
            facmem[factor_addr][31:0] <= factor_wdata[31:0];
        if (factor_gnt && factor_we && factor_half[1])
            facmem[factor_addr][63:32] <= factor_wdata[63:32];
        if (beam_gnt && beam_we)
            facmem[beam_addr] <= beam_wdata;
    end

    // claims, and beams that end
    always @(posedge clk) begin
        if (slot_claim) begin
            if (!free_slot_valid)
                fail("slot_claim without free_slot_valid");
            if (claim_seen)
                fail("second slot_claim for one entry");
            claimed <= free_slot;
            claim_seen <= 1;
        end
        if ($urandom_range(0, 31) == 0) begin
            int s;
            s = $urandom_range(0, 47);
            if (s != claimed && !(slot_claim && s == free_slot) && !(visit_armed && s == visit_slot))
                slot_busy[s] <= 1'b0;
        end
        if (slot_claim)
            slot_busy[free_slot] <= 1'b1;
    end

    // solver accesses to the factor macro
    logic [1:0] entry_written [0:FACTOR_WORDS-1];
    int         slot_writes = 0;
    int         entry_writes = 0;
    int         subst_reads [0:2];
    int         subst_pass;
    logic       factor_workspace;

    assign factor_workspace = factor_addr >= 9'(FACTOR_BASE) && factor_addr < 9'(FACTOR_BASE + FACTOR_WORDS);

    // forward pass, back pass, and the cycles after them
    assign subst_pass = subst_tick < 32 ? 0 : subst_tick < 64 ? 1 : 2;

    function automatic int loop_operand_word(int tick);
        case (tick)
            5, 29, 37, 61: return 336;
            8, 56:         return 337;
            12, 51:        return 338;
            16, 48:        return 339;
            21, 44:        return 340;
            25, 40:        return 341;
            default:       return -1;
        endcase
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            if (factor_first && !factor_req)
                fail("factor_first without a request");
            // Check the grant rule itself, because every check below assumes it.
            if (factor_req && factor_first && !factor_gnt)
                fail("solver request with factor_first not granted");
            if (factor_req && !case_active)
                fail("factor request outside a solve");
            if (factor_req && !factor_we && !factor_first)
                fail($sformatf("read of word %0d without factor_first", factor_addr));
            if (factor_req && factor_we && factor_workspace && !factor_first)
                fail($sformatf("entry write at %0d without factor_first", factor_addr));
            if (factor_req && factor_we && !factor_workspace && factor_first)
                fail($sformatf("weight write at %0d with factor_first", factor_addr));
            if (dut.state == S_SUBST && loop_operand_word(subst_tick) >= 0
                && !(factor_req && !factor_we && int'(factor_addr) == loop_operand_word(subst_tick)))
                fail($sformatf("substitution cycle %0d: no read of word %0d", subst_tick,
                               loop_operand_word(subst_tick)));
        end
        if (factor_gnt && !factor_we) begin
            if (!factor_workspace)
                fail($sformatf("solver read at %0d outside words 336..349", factor_addr));
            else if (entry_written[factor_addr - 9'(FACTOR_BASE)] == 2'b00)
                fail($sformatf("solver read of word %0d before either entry is written", factor_addr));
            if (dut.state == S_SUBST)
                subst_reads[subst_pass] <= subst_reads[subst_pass] + 1;
        end
        if (factor_gnt && factor_we && factor_half != 2'b11 && !factor_workspace)
            fail($sformatf("write of one half (factor_half %b) at %0d outside words 336..349", factor_half,
                           factor_addr));
        if (factor_gnt && factor_we && factor_workspace) begin
            int index;
            index = int'(factor_addr) - FACTOR_BASE;
            if (factor_half != 2'b01 && factor_half != 2'b10)
                fail($sformatf("entry write at %0d with factor_half %b", factor_addr, factor_half));
            if (factor_wdata[31:0] !== factor_wdata[63:32])
                fail($sformatf("entry write at %0d with halves %08x and %08x", factor_addr, factor_wdata[31:0],
                               factor_wdata[63:32]));
            if ((entry_written[index] & factor_half) != 2'b00)
                fail($sformatf("entry at %0d (factor_half %b) written twice", factor_addr, factor_half));
            entry_written[index] <= entry_written[index] | factor_half;
            entry_writes <= entry_writes + 1;
        end else if (factor_gnt && factor_we) begin
            if (factor_half != 2'b11)
                fail($sformatf("weight write at %0d with factor_half %b", factor_addr, factor_half));
            if (claimed < 0 || factor_addr < 9'(7 * claimed) || factor_addr > 9'(7 * claimed + 6))
                fail($sformatf("factor write at %0d outside slot %0d and words 336..349", factor_addr, claimed));
            slot_writes <= slot_writes + 1;
        end
    end

    // no control output is unknown once out of reset
    always @(posedge clk) begin
        if (rst_n && (^{busy, entry_release, slot_claim, slot_start, slot_start_id, covram_req, covram_addr,
                        factor_req, factor_we, factor_addr, factor_half, factor_first, drops_late,
                        solve_step}) === 1'bx)
            fail("unknown control output");
        if (rst_n && factor_req && (^factor_wdata) === 1'bx)
            fail("unknown factor write data");
    end

    // protocol monitor
    bit     released = 0;
    bit     started = 0;
    longint take_cycle = 0;
    longint claim_cycle = 0;
    longint release_cycle = 0;
    bit     was_busy = 0;
    int     idle_waiting = 0;
    int     late_seen = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            was_busy <= busy;
            if (busy && !was_busy)
                take_cycle <= cycle;
            if (slot_claim)
                claim_cycle <= cycle;
            if (entry_release) begin
                if (!busy)
                    fail("entry_release while not busy");
                if (!entry_valid)
                    fail("entry_release without an entry");
                released <= 1;
                release_cycle <= cycle;
            end
            if (slot_start) begin
                if (!entry_release)
                    fail("slot_start without entry_release");
                started <= 1;
            end
            if (entry_valid && !busy && case_active && !released)
                idle_waiting <= idle_waiting + 1;
            else
                idle_waiting <= 0;
            if (idle_waiting > 1)
                fail("entry not taken");
        end
    end

    // written stamps and the slot hold-off of the waiting scenarios
    logic [15:0] stamp_now;

    always @(posedge clk) begin
        if (case_active && hold_off && busy) begin
            if (hold_cycles > 0)
                hold_cycles <= hold_cycles - 1;
            else
                hold_off <= 0;
            if (scenario == LATE_WHILE_WAITING && cycle % 4 == 0) begin
                if (entry_channel)
                    written_stamp1 <= written_stamp1 + 16'd1;
                else
                    written_stamp0 <= written_stamp0 + 16'd1;
            end
        end
    end

    assign stamp_now = entry_channel ? written_stamp1 : written_stamp0;

    // a late drop must happen exactly when the age reaches 500
    always @(posedge clk) begin
        if (case_active && busy && !entry_release && !claim_seen && !slot_claim
            && (stamp_now - entry_stamp) >= 16'd500)
            late_seen <= late_seen + 1;
        else
            late_seen <= 0;
        if (late_seen > 2)
            fail("late entry kept waiting");
    end

    // partial sums stay within the 35 bits of the accumulators
    always @(posedge clk) begin
        if (rst_n && dut.p2_valid
            && (dut.acc_next_i[35] != dut.acc_next_i[34] || dut.acc_next_q[35] != dut.acc_next_q[34]))
            fail("partial sum beyond 35 bits");
    end

    // every reciprocal has bit 15 set, which its register leaves out
    always @(posedge clk) begin
        if (rst_n && dut.recip_done && dut.recip_value[15] !== 1'b1)
            fail("reciprocal below 2**15");
    end

    // unknowns as they leave the output stage of the recurrence
    int     unknowns = 0;
    longint last_unknown = 0;
    int     longest_step = 0;
    int     case_step = 0;

    always @(posedge clk) begin
        if (dut.l3_valid && dut.l3_target == 2'd2) begin
            if (unknowns > 0 && int'(cycle - last_unknown) > longest_step)
                longest_step <= int'(cycle - last_unknown);
            if (unknowns > 0 && int'(cycle - last_unknown) > case_step)
                case_step <= int'(cycle - last_unknown);
            unknowns <= unknowns + 1;
            last_unknown <= cycle;
        end
    end

    int     cases;
    bit     unknown_workspace = 0;
    int     completed = 0;
    int     drops = 0;
    longint solve_min = 1 << 30;
    longint solve_max = 0;
    longint solve_sum = 0;

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path))
            path = "vectors.hex";
        $readmemh(path, vectors);
        cases = int'(vectors[0]);
        unknown_workspace = $test$plusargs("unknown_workspace");
        $display("solver_tb: %0d cases from %s", cases, path);
        for (int a = 0; a < 512; a++) begin
            covmem[a] = {$urandom, $urandom};
            facmem[a] = 64'd0;
        end
        for (int s = 0; s < 48; s++)
            slot_busy[s] = $urandom_range(0, 1);

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        if (busy || entry_release || slot_claim || slot_start || covram_req || factor_req || factor_first
            || drops_late != 0 || solve_step != 0)
            fail("outputs not idle after reset");

        for (int c = 0; c < cases; c++) begin
            logic [63:0] head;
            logic [63:0] visit;
            int base;
            int age;
            int expect_drop;
            base = 1 + c * CASE_WORDS;
            head = vectors[base];
            visit = vectors[base + 1];

            // entry and memory contents
            @(negedge clk);
            load_shift = head[3:0];
            entry_channel = head[4];
            entry_stamp = head[20:5];
            entry_hyp = head[25:21];
            entry_tag = head[33:26];
            entry = head[37:34];
            scenario = int'(head[39:38]);
            age = int'(head[49:40]);
            hold_cycles = int'(head[57:50]);
            covram_stress = head[58];
            factor_stress = head[59];
            entry_base = 9'(48 * entry);
            for (int k = 0; k < 45; k++)
                covmem[48 * entry + k] = vectors[base + 2 + k];
            for (int k = 0; k < 7; k++)
                expected[k] = vectors[base + 47 + k];
            for (int k = 0; k < FACTOR_WORDS; k++)
                expected_factor[k] = vectors[base + 54 + k];

            // Fill the workspace with unknown or random words, so that a read of
            // an entry before its write shows in the weights.
            for (int k = 0; k < FACTOR_WORDS; k++) begin
                facmem[FACTOR_BASE + k] = unknown_workspace ? 64'bx : {$urandom, $urandom};
                entry_written[k] = 2'b00;
            end
            if (entry_channel) begin
                written_stamp1 = entry_stamp + 16'(age);
                written_stamp0 = 16'($urandom);
            end else begin
                written_stamp0 = entry_stamp + 16'(age);
                written_stamp1 = 16'($urandom);
            end
            if (slot_busy == {48{1'b1}})
                slot_busy[$urandom_range(0, 47)] = 1'b0;

            // beam visit on a busy slot during the substitution
            visit_armed = visit[6];
            visit_offset = int'(visit[5:0]);
            visit_gap = int'(visit[10:8]);
            if (slot_busy == 48'd0)
                slot_busy[$urandom_range(0, 47)] = 1'b1;
            visit_slot = $urandom_range(0, 47);
            while (!slot_busy[visit_slot])
                visit_slot = (visit_slot + 1) % 48;
            visit_running = 0;
            visit_done = 0;
            visit_reads = 0;
            visit_writes = 0;
            visit_wait = 0;
            for (int k = 0; k < 3; k++)
                subst_reads[k] = 0;
            hold_off = scenario == SLOT_WAIT || scenario == LATE_WHILE_WAITING;
            expect_drop = scenario == LATE || scenario == LATE_WHILE_WAITING;
            claimed = -1;
            claim_seen = 0;
            unknowns = 0;
            released = 0;
            started = 0;
            slot_writes = 0;
            entry_writes = 0;
            case_step = 0;
            take_cycle = 0;
            case_active = 1;
            entry_valid = 1'b1;

            // run to the release
            fork
                begin
                    wait (released);
                end
                begin
                    repeat (5000) @(posedge clk);
                    fail($sformatf("case %0d: no release", c));
                end
            join_any
            disable fork;

            @(negedge clk);
            entry_valid = 1'b0;
            case_active = 0;
            if (expect_drop) begin
                drops++;
                if (started || claim_seen)
                    fail($sformatf("case %0d: late entry was not dropped", c));
                if (slot_writes != 0 || entry_writes != 0)
                    fail($sformatf("case %0d: %0d factor writes in a dropped case", c, slot_writes + entry_writes));
                if (drops_late != 16'(drops))
                    fail($sformatf("case %0d: drops_late %0d, expected %0d", c, drops_late, drops));
            end else begin
                if (!started)
                    fail($sformatf("case %0d: entry dropped, age %0d", c, age));
                if (slot_start_id != 6'(claimed))
                    fail($sformatf("case %0d: slot_start_id %0d, claimed %0d", c, slot_start_id, claimed));
                if (unknowns != 16)
                    fail($sformatf("case %0d: %0d unknowns", c, unknowns));
                if (slot_writes != 7)
                    fail($sformatf("case %0d: %0d weight writes", c, slot_writes));
                for (int k = 0; k < 7; k++) begin
                    if (facmem[7 * claimed + k] !== expected[k])
                        fail($sformatf("case %0d word %0d: got %016x expected %016x", c, k,
                                       facmem[7 * claimed + k], expected[k]));
                end

                // factor L in the workspace
                if (entry_writes != 2 * FACTOR_WORDS)
                    fail($sformatf("case %0d: %0d entry writes", c, entry_writes));
                for (int k = 0; k < FACTOR_WORDS; k++) begin
                    if (entry_written[k] != 2'b11)
                        fail($sformatf("case %0d: word %0d has unwritten halves (%b written)", c,
                                       FACTOR_BASE + k, entry_written[k]));
                    if (facmem[FACTOR_BASE + k] !== expected_factor[k])
                        fail($sformatf("case %0d factor word %0d: got %016x expected %016x", c, FACTOR_BASE + k,
                                       facmem[FACTOR_BASE + k], expected_factor[k]));
                end

                // substitution reads and the solve step
                if (subst_reads[0] != 25 || subst_reads[1] != 25 || subst_reads[2] != 0)
                    fail($sformatf("case %0d: substitution reads %0d forward, %0d back, %0d after", c,
                                   subst_reads[0], subst_reads[1], subst_reads[2]));
                if (case_step != 4)
                    fail($sformatf("case %0d: longest step %0d, beam visit at substitution cycle %0d", c,
                                   case_step, visit_offset));
                if (solve_step != 8'd4)
                    fail($sformatf("case %0d: solve_step %0d", c, solve_step));
                if (visit_armed && !visit_running && !visit_done)
                    fail($sformatf("case %0d: no beam visit at substitution cycle %0d", c, visit_offset));
                completed++;
                solve_sum += release_cycle - claim_cycle;
                if (release_cycle - claim_cycle < solve_min)
                    solve_min = release_cycle - claim_cycle;
                if (release_cycle - claim_cycle > solve_max)
                    solve_max = release_cycle - claim_cycle;
            end

            // let the beam visit finish
            fork
                begin
                    wait (!visit_running);
                end
                begin
                    repeat (200) @(posedge clk);
                    fail($sformatf("case %0d: beam visit not finished", c));
                end
            join_any
            disable fork;
            @(negedge clk);
            visit_armed = 0;

            if (c % 50 == 49)
                $display("solver_tb: %0d cases done, %0d errors", c + 1, errors);

            // back to back or a short gap before the next entry
            repeat ($urandom_range(0, 3)) @(negedge clk);
        end

        repeat (10) @(posedge clk);
        if (busy)
            fail("busy after the last case");
        if (solve_step > 8'd4 || int'(solve_step) != longest_step)
            fail($sformatf("solve_step %0d, measured %0d", solve_step, longest_step));
        if (completed > 0 && solve_step != 8'd4)
            fail($sformatf("solve_step %0d, expected 4", solve_step));

        $display("solver_tb: %0d solved, %0d dropped, drops_late %0d", completed, drops, drops_late);
        if (completed > 0)
            $display("solver_tb: cycles from claim to release min %0d mean %0d max %0d",
                     solve_min, solve_sum / completed, solve_max);
        $display("solver_tb: solve_step %0d", solve_step);
        $display("solver_tb: beam visits started in %0d of 64 substitution cycles", $countones(visits_covered));
        if (errors == 0)
            $display("PASS solver");
        else
            $display("FAIL solver: %0d errors", errors);
        $finish;
    end

endmodule
