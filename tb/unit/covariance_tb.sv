// Covariance unit testbench

module covariance_tb;

    localparam int MAX_ENTRIES = 16;
    localparam int WORDS = 77;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;

    logic         entry_valid;
    logic [3:0]   entry;
    logic         entry_channel;
    logic [15:0]  entry_stamp;
    logic [4:0]   entry_hyp;
    logic         entry_take;
    logic         entry_done;
    logic         ring_req;
    logic [9:0]   ring_addr;
    logic         ring_gnt;
    logic [191:0] ring_rdata;
    logic         ref_req;
    logic [7:0]   ref_addr;
    logic         ref_gnt;
    logic [63:0]  ref_rdata;
    logic         ram_req;
    logic         ram_we;
    logic [8:0]   ram_addr;
    logic [63:0]  ram_wdata;
    logic         ram_gnt;
    logic [63:0]  ram_rdata;
    logic         busy;

    covariance dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .entry_valid(entry_valid),
        .entry(entry),
        .entry_channel(entry_channel),
        .entry_stamp(entry_stamp),
        .entry_hyp(entry_hyp),
        .entry_take(entry_take),
        .entry_done(entry_done),
        .ring_req(ring_req),
        .ring_addr(ring_addr),
        .ring_gnt(ring_gnt),
        .ring_rdata(ring_rdata),
        .ref_req(ref_req),
        .ref_addr(ref_addr),
        .ref_gnt(ref_gnt),
        .ref_rdata(ref_rdata),
        .ram_req(ram_req),
        .ram_we(ram_we),
        .ram_addr(ram_addr),
        .ram_wdata(ram_wdata),
        .ram_gnt(ram_gnt),
        .ram_rdata(ram_rdata),
        .busy(busy)
    );

    always #5 clk = ~clk;

    // case data
    logic [191:0] ring_mem [0:1023];
    logic [63:0]  ref_mem [0:255];
    logic [63:0]  cov_mem [0:511];
    logic [31:0]  entry_list [0:MAX_ENTRIES-1];
    logic [79:0]  expect_list [0:MAX_ENTRIES*WORDS-1];
    logic [31:0]  meta [0:0];
    int           entry_count;

    // lost grants: percent per cycle, the correlator's three ring reads in
    // every 20 cycles, and bursts on the reference and covariance macros
    int ring_loss;
    int ref_loss;
    int ram_loss;
    int ram_burst;
    int ref_burst;
    int corr_stream;
    int seed;
    int reset_at;
    int reset_left;

    // higher- and lower-priority traffic for the next cycle
    logic ring_high;
    logic ring_low;
    logic ref_high;
    logic ram_high;
    int   burst_left;
    int   ref_burst_left;
    int   cycle;

    assign ring_gnt = ring_req && !ring_high;
    assign ref_gnt = ref_req && !ref_high;
    assign ram_gnt = ram_req && !ram_high;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (corr_stream)
            ring_high <= ((cycle * 3) % 20) < 3;
        else
            ring_high <= ($urandom % 100) < ring_loss;
        ring_low <= ($urandom % 100) < 50;
        if (ref_burst_left > 0) begin
            ref_high <= 1'b1;
            ref_burst_left <= ref_burst_left - 1;
        end else if (ref_burst > 0 && ($urandom % 1000) < 5) begin
            ref_high <= 1'b1;
            ref_burst_left <= ref_burst;
        end else begin
            ref_high <= ($urandom % 100) < ref_loss;
        end
        if (burst_left > 0) begin
            ram_high <= 1'b1;
            burst_left <= burst_left - 1;
        end else if (ram_burst > 0 && ($urandom % 1000) < 3) begin
            ram_high <= 1'b1;
            burst_left <= ram_burst;
        end else begin
            ram_high <= ($urandom % 100) < ram_loss;
        end
    end

    // memories with the wrapper's two-cycle read; other units' reads replace rdata
    logic        ring_read;
    logic [9:0]  ring_read_addr;
    logic        ref_read;
    logic [7:0]  ref_read_addr;
    logic        ram_read;
    logic [8:0]  ram_read_addr;

    always @(posedge clk) begin
        ring_read <= ring_high || ring_req || ring_low;
        if (ring_high || (!ring_req && ring_low))
            ring_read_addr <= 10'($urandom);
        else
            ring_read_addr <= ring_addr;
        if (ring_read)
            ring_rdata <= ring_mem[ring_read_addr];

        ref_read <= ref_high || ref_req;
        ref_read_addr <= ref_high ? 8'($urandom) : ref_addr;
        if (ref_read)
            ref_rdata <= ref_mem[ref_read_addr];

        ram_read <= ram_high || (ram_req && !ram_we);
        ram_read_addr <= ram_high ? 9'($urandom) : ram_addr;
        if (ram_read)
            ram_rdata <= cov_mem[ram_read_addr];
        if (ram_gnt && ram_we)
            cov_mem[ram_addr] <= ram_wdata;
    end

    // queue model
    int   offered;
    int   taken;
    int   done_count;
    int   gap;
    int   errors;
    int   take_cycle;
    int   cycles_min;
    int   cycles_max;
    int   cycles_sum;
    int   writes_seen;
    logic written [0:511];
    logic [63:0] expected [0:511];
    logic expected_valid [0:511];

    // core reset at the start, and once more in mid-entry if asked
    always @(negedge clk) begin
        if (cycle < 3) begin
            rst_n <= 1'b0;
        end else if (cycle == 3) begin
            rst_n <= 1'b1;
        end else if (reset_at > 0 && cycle == reset_at) begin
            $display("reset at cycle %0d, entry %0d in work", cycle, taken - 1);
            rst_n <= 1'b0;
            reset_left <= 16;
        end else if (reset_left > 0) begin
            reset_left <= reset_left - 1;
            if (reset_left == 1)
                rst_n <= 1'b1;
        end
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic load_expected(input int index);
        for (int a = 0; a < 512; a++) begin
            expected_valid[a] = 1'b0;
            written[a] = 1'b0;
        end
        for (int w = 0; w < WORDS; w++) begin
            logic [79:0] line;
            line = expect_list[index * WORDS + w];
            expected[line[72:64]] = line[63:0];
            expected_valid[line[72:64]] = 1'b1;
        end
        writes_seen = 0;
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            // replay the entry that the reset cut short
            entry_valid <= 1'b0;
            offered <= done_count;
            taken <= done_count;
            gap <= 0;
            if (cycle >= 2 && (entry_take !== 1'b0 || entry_done !== 1'b0 || busy !== 1'b0
                               || ring_req !== 1'b0 || ref_req !== 1'b0 || ram_req !== 1'b0))
                fail("outputs not idle in reset");
        end else begin
            if ((^{entry_take, entry_done, busy, ring_req, ref_req, ram_req}) === 1'bx)
                fail($sformatf("unknown control output %b", {entry_take, entry_done, busy, ring_req, ref_req, ram_req}));
            if ((ring_req && (^ring_addr) === 1'bx) || (ref_req && (^ref_addr) === 1'bx)
                || (ram_req && (^{ram_we, ram_addr}) === 1'bx))
                fail("unknown request address");
            // offer the entries one after the other
            if (!entry_valid && offered < entry_count) begin
                if (gap > 0) begin
                    gap <= gap - 1;
                end else begin
                    entry_valid <= 1'b1;
                    {entry, entry_channel, entry_stamp, entry_hyp} <=
                        {entry_list[offered][31:28], entry_list[offered][24], entry_list[offered][23:8],
                         entry_list[offered][4:0]};
                    offered <= offered + 1;
                end
            end
            if (entry_take) begin
                if (!entry_valid)
                    fail("take without a valid entry");
                if (taken != done_count)
                    fail("take before the previous entry was done");
                entry_valid <= 1'b0;
                gap <= $urandom % 40;
                load_expected(taken);
                taken <= taken + 1;
                take_cycle <= cycle;
            end
            if (entry_done) begin
                int spent;
                spent = cycle - take_cycle;
                if (done_count >= taken)
                    fail("done without a take");
                if (writes_seen != WORDS)
                    fail($sformatf("entry %0d: %0d words written, expected %0d", done_count, writes_seen, WORDS));
                for (int a = 0; a < 512; a++) begin
                    if (expected_valid[a] && !written[a])
                        fail($sformatf("entry %0d: word %0d never written", done_count, a));
                end
                if (spent < cycles_min)
                    cycles_min <= spent;
                if (spent > cycles_max)
                    cycles_max <= spent;
                cycles_sum <= cycles_sum + spent;
                $display("entry %0d done in %0d cycles", done_count, spent);
                done_count <= done_count + 1;
            end
            if (ram_gnt && ram_we) begin
                if (taken == done_count)
                    fail($sformatf("write to %0d outside an entry", ram_addr));
                else if (!expected_valid[ram_addr])
                    fail($sformatf("entry %0d: unexpected write to %0d", taken - 1, ram_addr));
                else if (written[ram_addr])
                    fail($sformatf("entry %0d: word %0d written twice", taken - 1, ram_addr));
                else if (ram_wdata !== expected[ram_addr])
                    fail($sformatf("entry %0d: word %0d is %016h, expected %016h",
                                   taken - 1, ram_addr, ram_wdata, expected[ram_addr]));
                written[ram_addr] <= 1'b1;
                writes_seen <= writes_seen + 1;
            end
            if (!busy && (ring_req || ref_req || ram_req))
                fail("request while idle");
            if (entry_take && entry_done)
                fail("take and done together");
        end
    end

    string case_dir;
    int    limit;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "cases/full";
        if (!$value$plusargs("ring_loss=%d", ring_loss))
            ring_loss = 0;
        if (!$value$plusargs("corr=%d", corr_stream))
            corr_stream = 0;
        if (!$value$plusargs("ref_loss=%d", ref_loss))
            ref_loss = 0;
        if (!$value$plusargs("ram_loss=%d", ram_loss))
            ram_loss = 0;
        if (!$value$plusargs("ram_burst=%d", ram_burst))
            ram_burst = 0;
        if (!$value$plusargs("ref_burst=%d", ref_burst))
            ref_burst = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = 0;
        void'($urandom(seed));

        $readmemh({case_dir, "/ring.hex"}, ring_mem);
        $readmemh({case_dir, "/ref.hex"}, ref_mem);
        $readmemh({case_dir, "/entries.hex"}, entry_list);
        $readmemh({case_dir, "/expect.hex"}, expect_list);
        $readmemh({case_dir, "/meta.hex"}, meta);
        entry_count = meta[0];
        for (int a = 0; a < 512; a++)
            cov_mem[a] = {$urandom, $urandom};

        entry_valid = 1'b0;
        entry = 4'd0;
        entry_channel = 1'b0;
        entry_stamp = 16'd0;
        entry_hyp = 5'd0;
        ring_high = 1'b0;
        ring_low = 1'b0;
        ref_high = 1'b0;
        ram_high = 1'b0;
        burst_left = 0;
        ref_burst_left = 0;
        reset_left = 0;
        cycle = 0;
        offered = 0;
        taken = 0;
        done_count = 0;
        gap = 3;
        errors = 0;
        cycles_min = 1 << 30;
        cycles_max = 0;
        cycles_sum = 0;
        ring_rdata = '0;
        ref_rdata = '0;
        ram_rdata = '0;

        limit = entry_count * 6000 + 1000;
        while (done_count < entry_count && cycle < limit)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (done_count != entry_count)
            fail($sformatf("only %0d of %0d entries done", done_count, entry_count));
        if (busy)
            fail("busy after the last entry");
        $display("CYCLES case %s min %0d max %0d mean %0d", case_dir, cycles_min, cycles_max,
                 done_count > 0 ? cycles_sum / done_count : 0);
        if (errors == 0)
            $display("PASS %s", case_dir);
        else
            $display("FAIL %s: %0d errors", case_dir, errors);
        $finish;
    end

endmodule
