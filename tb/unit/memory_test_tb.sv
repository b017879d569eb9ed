// Memory test unit testbench

`timescale 1ns / 1ps

module memory_test_tb;

    localparam real PERIOD = 9.708;
    localparam int  ACCESSES = 20480;
    localparam int  TEST_CYCLES = 20490;
    localparam logic [7:0] KEY = 8'hB5;

    int depth [6] = '{1024, 1024, 1024, 512, 512, 256};

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        control_write = 1'b0;
    logic [31:0] control_data = '0;
    logic        core_idle = 1'b1;
    logic        beam_busy = 1'b0;
    logic        table_write = 1'b0;
    logic        writer_empty = 1'b1;

    wire         busy;
    wire         memory_block;
    wire         writer_restart;
    wire         table_loaded;
    wire         test_select;
    wire [5:0]   test_enable;
    wire         test_write;
    wire [9:0]   test_addr;
    wire         test_value;
    wire         test_checker;
    wire [5:0]   test_invert;
    wire [5:0]   mismatch;
    wire [35:0]  mismatch_bit;
    wire [31:0]  status_word;
    wire [31:0]  fail_word;
    wire [15:0]  cycles;
    wire [63:0]  rdata [6];

    always #(PERIOD / 2.0) clk = ~clk;

    memory_test u_mbist (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .control_write(control_write),
        .control_data(control_data),
        .core_idle(core_idle),
        .beam_busy(beam_busy),
        .table_write(table_write),
        .writer_empty(writer_empty),
        .busy(busy),
        .memory_block(memory_block),
        .writer_restart(writer_restart),
        .table_loaded(table_loaded),
        .test_select(test_select),
        .test_enable(test_enable),
        .test_write(test_write),
        .test_addr(test_addr),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_invert(test_invert),
        .mismatch(mismatch),
        .mismatch_bit(mismatch_bit),
        .status_word(status_word),
        .fail_word(fail_word),
        .cycles(cycles)
    );

    // Faults of each memory
    logic       stuck_on [6];
    logic [9:0] stuck_word [6];
    logic [5:0] stuck_bit [6];
    logic       stuck_value [6];
    logic       alias_on [6];
    logic [9:0] alias_from [6];
    logic [9:0] alias_to [6];
    logic       couple_on [6];
    logic [9:0] couple_aggressor [6];
    logic [9:0] couple_victim [6];
    logic [5:0] couple_bit [6];

    // Functional enable of the first wrapper, raised only to provoke its assertion
    logic       probe_enable = 1'b0;

    genvar m;
    generate
        for (m = 0; m < 6; m++) begin : g_memory
            localparam int BITS = m < 3 ? 10 : (m < 5 ? 9 : 8);
`ifdef KIT
            if (m < 3) begin : g_kit
                sram_1024x64 u_sram (
                    .clk(clk), .scan_en(1'b0), .en(m == 0 ? probe_enable : 1'b0), .we(1'b0), .addr(10'd0),
                    .wdata(64'd0), .rdata(rdata[m]), .test_select(test_select), .test_enable(test_enable[m]),
                    .test_write(test_write), .test_addr(test_addr), .test_value(test_value),
                    .test_checker(test_checker));
            end else if (m < 5) begin : g_kit
                sram_512x64 u_sram (
                    .clk(clk), .scan_en(1'b0), .en(1'b0), .we(1'b0), .addr(9'd0), .half_we(2'b11), .wdata(64'd0),
                    .rdata(rdata[m]), .test_select(test_select), .test_enable(test_enable[m]),
                    .test_write(test_write), .test_addr(test_addr[8:0]), .test_value(test_value),
                    .test_checker(test_checker));
            end else begin : g_kit
                sram_256x64 u_sram (
                    .clk(clk), .scan_en(1'b0), .en(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0),
                    .rdata(rdata[m]), .test_select(test_select), .test_enable(test_enable[m]),
                    .test_write(test_write), .test_addr(test_addr[7:0]), .test_value(test_value),
                    .test_checker(test_checker));
            end
`else
            memory_model #(
                .DEPTH(m < 3 ? 1024 : (m < 5 ? 512 : 256)),
                .ADDR_BITS(BITS)
            ) u_model (
                .clk(clk),
                .test_select(test_select),
                .test_enable(test_enable[m]),
                .test_write(test_write),
                .test_addr(test_addr[BITS-1:0]),
                .test_value(test_value),
                .test_checker(test_checker),
                .rdata(rdata[m]),
                .stuck_on(stuck_on[m]),
                .stuck_word(stuck_word[m]),
                .stuck_bit(stuck_bit[m]),
                .stuck_value(stuck_value[m]),
                .alias_on(alias_on[m]),
                .alias_from(alias_from[m]),
                .alias_to(alias_to[m]),
                .couple_on(couple_on[m]),
                .couple_aggressor(couple_aggressor[m]),
                .couple_victim(couple_victim[m]),
                .couple_bit(couple_bit[m])
            );
`endif

            memory_compare u_compare (
                .clk(clk),
                .scan_en(1'b0),
                .compare_open(busy),
                .test_enable(test_enable[m]),
                .test_write(test_write),
                .test_value(test_value),
                .test_checker(test_checker),
                .test_addr_low(test_addr[0]),
                .test_invert(test_invert[m]),
                .rdata(rdata[m]),
                .mismatch(mismatch[m]),
                .mismatch_bit(mismatch_bit[6*m +: 6])
            );
        end
    endgenerate

    int errors = 0;

    function automatic void error(string message);
        $display("ERROR %s", message);
        errors++;
    endfunction

    // March C- over two backgrounds, one entry an access
    logic [9:0] op_address [ACCESSES];
    logic       op_read [ACCESSES];
    logic [2:0] op_element [ACCESSES];
    logic       op_background [ACCESSES];
    logic       op_value [ACCESSES];

    function automatic void build_march();
        int index;
        index = 0;
        for (int background = 0; background < 2; background++) begin
            for (int element = 0; element < 6; element++) begin
                bit down;
                down = element == 3 || element == 4;
                for (int step = 0; step < 1024; step++) begin
                    int address;
                    address = down ? 1023 - step : step;
                    for (int op = 0; op < 2; op++) begin
                        bit read;
                        bit value;
                        if (element == 0 && op == 1 || element == 5 && op == 1)
                            continue;
                        read = element != 0 && op == 0;
                        // w0; r0 w1; r1 w0; r0 w1; r1 w0; r0
                        case (element)
                            0: value = 0;
                            1: value = op == 1;
                            2: value = op == 0;
                            3: value = op == 1;
                            4: value = op == 0;
                            default: value = 0;
                        endcase
                        op_address[index] = address[9:0];
                        op_read[index] = read;
                        op_element[index] = element[2:0];
                        op_background[index] = background[0];
                        op_value[index] = value;
                        index++;
                    end
                end
            end
        end
        if (index != ACCESSES)
            error($sformatf("March sequence has %0d accesses", index));
    endfunction

    // Expected result of one test
    typedef struct {
        bit [5:0]    fail;
        bit          valid;
        int          macro;
        int          background;
        int          element;
        int          address;
        int          bit_index;
    } result_t;

    typedef struct {
        bit       on;
        int       macro;
        int       background;
        int       element;
        int       address;
    } inject_t;

    function automatic logic [63:0] word_pattern(bit value, bit background, int address);
        logic [63:0] word;
        for (int i = 0; i < 64; i++)
            word[i] = value ^ (background & (i[0] ^ address[0]));
        return word;
    endfunction

    logic [63:0] words [6][1024];

    function automatic result_t reference(inject_t inject);
        result_t     result;
        result = '{default: 0};
        for (int k = 0; k < 6; k++)
            for (int a = 0; a < 1024; a++)
                words[k][a] = '0;
        for (int index = 0; index < ACCESSES; index++) begin
            for (int k = 0; k < 6; k++) begin
                int          address;
                int          target;
                logic [63:0] pattern;
                address = int'(op_address[index]);
                if (address >= depth[k])
                    continue;
                target = (alias_on[k] && address == int'(alias_from[k])) ? int'(alias_to[k]) : address;
                pattern = word_pattern(op_value[index], op_background[index], address);
                if (!op_read[index]) begin
                    logic [63:0] old;
                    old = words[k][target];
                    words[k][target] = pattern;
                    if (couple_on[k] && target == int'(couple_aggressor[k]) && !old[couple_bit[k]]
                            && pattern[couple_bit[k]])
                        words[k][couple_victim[k]][couple_bit[k]] = 1'b1;
                end else begin
                    logic [63:0] actual;
                    logic [63:0] expected;
                    logic [63:0] difference;
                    actual = words[k][target];
                    if (stuck_on[k] && target == int'(stuck_word[k]))
                        actual[stuck_bit[k]] = stuck_value[k];
                    expected = pattern;
                    if (inject.on && inject.macro == k && inject.element == int'(op_element[index])
                            && inject.background == int'(op_background[index]) && inject.address == address)
                        expected = ~expected;
                    difference = actual ^ expected;
                    if (difference != 0) begin
                        result.fail[k] = 1'b1;
                        if (!result.valid) begin
                            result.valid = 1'b1;
                            result.macro = k;
                            result.background = op_background[index];
                            result.element = op_element[index];
                            result.address = address;
                            for (int i = 63; i >= 0; i--)
                                if (difference[i])
                                    result.bit_index = i;
                        end
                    end
                end
            end
        end
        return result;
    endfunction

    // Sequence monitor
    longint cycle = 0;
    longint start_edge = -1;
    int     drain_delay = 0;
    bit     monitor_on = 1'b0;
    bit     busy_before = 1'b0;
    int     access_count [6];
    longint select_rise = -1;
    longint select_fall = -1;

    always @(posedge clk) begin
        cycle++;
        if (monitor_on && rst_n) begin
            longint relative;
            longint index;
            if (busy && !busy_before && start_edge < 0)
                start_edge = cycle - 1;
            if (start_edge >= 0) begin
                relative = cycle - start_edge;
                index = relative - 7 - drain_delay;

                if (test_select != ((relative >= 6 + drain_delay) && (relative <= 20487 + drain_delay)))
                    error($sformatf("edge s+%0d: test_select %0b", relative, test_select));
                if (memory_block != ((relative >= 5 + drain_delay) && (relative <= 20490 + drain_delay)))
                    error($sformatf("edge s+%0d: memory_block %0b", relative, memory_block));
                if (writer_restart != (relative == 20490 + drain_delay))
                    error($sformatf("edge s+%0d: writer_restart %0b", relative, writer_restart));
                if (busy != ((relative >= 1) && (relative <= 20490 + drain_delay)))
                    error($sformatf("edge s+%0d: busy %0b", relative, busy));

                for (int k = 0; k < 6; k++) begin
                    bit expected;
                    expected = index >= 0 && index < ACCESSES && int'(op_address[index]) < depth[k];
                    if (test_enable[k] != expected)
                        error($sformatf("edge s+%0d: macro %0d enable %0b", relative, k, test_enable[k]));
                    if (test_enable[k])
                        access_count[k]++;
                end
                if (index >= 0 && index < ACCESSES && test_enable[0]) begin
                    if (test_addr != op_address[index] || test_write != !op_read[index]
                            || test_value != op_value[index] || test_checker != op_background[index])
                        error($sformatf("edge s+%0d: access %0d is addr %0d write %0b value %0b checker %0b, expected %0d %0b %0b %0b",
                                        relative, index, test_addr, test_write, test_value, test_checker,
                                        op_address[index], !op_read[index], op_value[index], op_background[index]));
                end
            end
        end
        busy_before = busy;
    end

    // Register stimulus, applied a quarter period after the edge
    task automatic edges(int count);
        repeat (count) @(posedge clk);
        #(PERIOD / 4.0);
    endtask

    task automatic write_control(logic [31:0] data);
        control_write = 1'b1;
        control_data = data;
        edges(1);
        control_write = 1'b0;
        control_data = '0;
    endtask

    function automatic logic [31:0] start_word(inject_t inject, logic [7:0] key = KEY);
        return {key, 5'd0, inject.address[9:0], inject.element[2:0], inject.background[0], inject.macro[2:0],
                inject.on, 1'b1};
    endfunction

    task automatic clear_faults();
        for (int k = 0; k < 6; k++) begin
            stuck_on[k] = 1'b0;
            stuck_word[k] = '0;
            stuck_bit[k] = '0;
            stuck_value[k] = 1'b0;
            alias_on[k] = 1'b0;
            alias_from[k] = '0;
            alias_to[k] = '0;
            couple_on[k] = 1'b0;
            couple_aggressor[k] = '0;
            couple_victim[k] = '0;
            couple_bit[k] = '0;
        end
    endtask

    // One whole test, checked against the reference
    task automatic run_test(string name, inject_t inject, int delay = 0);
        result_t     expected;
        logic [31:0] expected_fail;
        logic [31:0] status_seen;
        int          errors_before;
        int          expected_accesses [6];
        longint      start;
        errors_before = errors;
        expected = reference(inject);
        for (int k = 0; k < 6; k++) begin
            access_count[k] = 0;
            expected_accesses[k] = 2 * 10 * depth[k];
        end
        start_edge = -1;
        drain_delay = delay;
        monitor_on = 1'b1;
        if (delay > 0)
            writer_empty = 1'b0;
        write_control(start_word(inject));
        start = cycle;
        if (!busy)
            error($sformatf("%s: start not accepted", name));
        if (status_word[3] || status_word[1] || status_word[13:8] != 0 || fail_word != 0)
            error($sformatf("%s: start left status 0x%08h fail 0x%08h", name, status_word, fail_word));
        if (delay > 0) begin
            // hold the writer busy until edge s + 3 + delay
            while (cycle < start + 3 + delay)
                edges(1);
            writer_empty = 1'b1;
        end
        while (busy)
            edges(1);
        edges(1);
        monitor_on = 1'b0;

        expected_fail = expected.valid ? {1'b1, 8'd0, expected.macro[2:0], expected.background[0],
                                          expected.element[2:0], expected.address[9:0], expected.bit_index[5:0]}
                                       : 32'd0;
        status_seen = status_word;
        if (status_seen[1:0] != 2'b10)
            error($sformatf("%s: DONE and BUSY 0b%02b", name, status_seen[1:0]));
        if (status_seen[13:8] != expected.fail)
            error($sformatf("%s: FAIL 0x%02h, expected 0x%02h", name, status_seen[13:8], expected.fail));
        if (fail_word != expected_fail)
            error($sformatf("%s: MBIST_FAIL 0x%08h, expected 0x%08h", name, fail_word, expected_fail));
        if (cycles != TEST_CYCLES + delay)
            error($sformatf("%s: MBIST_CYCLES %0d, expected %0d", name, cycles, TEST_CYCLES + delay));
        if (status_seen[3])
            error($sformatf("%s: TABLE_LOADED set after the test", name));
        for (int k = 0; k < 6; k++)
            if (access_count[k] != expected_accesses[k])
                error($sformatf("%s: macro %0d had %0d accesses, expected %0d", name, k, access_count[k],
                                expected_accesses[k]));
        $display("%-44s FAIL 0x%02h  MBIST_FAIL 0x%08h  cycles %0d  %s", name, status_seen[13:8], fail_word, cycles,
                 errors == errors_before ? "ok" : "MISMATCH");
    endtask

    // Refused starts leave the test state alone
    task automatic check_refusals();
        inject_t none;
        none = '{default: 0};
        write_control(start_word(none, 8'hFF));
        if (busy || !status_word[2])
            error("wrong key: started or not refused");
        write_control(32'hFFFF_FFFE);
        if (status_word[2])
            error("a write with START clear left REFUSED set");
        core_idle = 1'b0;
        write_control(start_word(none));
        core_idle = 1'b1;
        if (busy || !status_word[2])
            error("core busy: started or not refused");
        write_control(32'd0);
        beam_busy = 1'b1;
        write_control(start_word(none));
        beam_busy = 1'b0;
        if (busy || !status_word[2])
            error("beam busy: started or not refused");
        write_control(32'd0);
        if (status_word[2])
            error("REFUSED not cleared");
        $display("refusals: wrong key, core busy and beam busy refused, REFUSED cleared by a write without START");
    endtask

    // A start during a test is refused and changes nothing
    task automatic check_start_while_busy();
        inject_t none;
        none = '{default: 0};
        write_control(start_word(none));
        edges(1000);
        write_control(start_word('{on: 1, macro: 0, background: 0, element: 1, address: 3}));
        if (!status_word[2] || !busy)
            error("start during a test: not refused");
        while (busy)
            edges(1);
        edges(1);
        if (status_word[13:8] != 0 || fail_word != 0 || cycles != TEST_CYCLES)
            error($sformatf("start during a test changed the test: status 0x%08h fail 0x%08h", status_word, fail_word));
        if (!status_word[2])
            error("REFUSED cleared by the test");
        write_control(32'd0);
        $display("start during a test refused; the test ran unchanged");
    endtask

    // The flag is set by the 256th accepted table write after a start
    task automatic check_table_count();
        for (int word = 0; word < 256; word++) begin
            if (table_loaded)
                error($sformatf("TABLE_LOADED set after %0d table writes", word));
            table_write = 1'b1;
            edges(1);
            table_write = 1'b0;
            edges(word % 3);
        end
        if (!table_loaded)
            error("TABLE_LOADED clear after 256 table writes");
        $display("table count: TABLE_LOADED set by the 256th write after the test");
    endtask

    // A core reset in mid-test drops the enables at once and the select one edge later
    task automatic check_reset(int at_cycle);
        inject_t none;
        logic    selected;
        none = '{default: 0};
        monitor_on = 1'b0;
        write_control(start_word(none));
        edges(at_cycle);
        #(PERIOD / 8.0);
        selected = test_select;
        if (at_cycle > 10 && (!selected || test_enable[2:0] != 3'b111))
            error($sformatf("reset check: no access before the reset (select %0b, enables %b)", selected,
                            test_enable));
        rst_n = 1'b0;
        #0.1;
        if (test_enable != 0 || busy || memory_block || writer_restart)
            error("core reset: enables, busy or memory_block still high");
        if (test_select != selected)
            error("core reset: test_select changed with the reset");
        @(posedge clk);
        #0.1;
        if (test_select)
            error("core reset: test_select still high one edge after the reset");
        edges(16);
        if (status_word != 0 || fail_word != 0 || cycles != 0)
            error($sformatf("core reset: status 0x%08h fail 0x%08h cycles %0d", status_word, fail_word, cycles));
        rst_n = 1'b1;
        edges(3);
        $display("core reset at cycle %0d of a test: enables dropped at once, select one edge later, registers cleared",
                 at_cycle);
    endtask

    // The wrapper's own check must stop a run whose enable meets the select change
    task automatic provoke_assertion();
        inject_t none;
        none = '{default: 0};
        write_control(start_word(none));
        while (!test_select)
            edges(1);
        probe_enable = 1'b1;
        edges(2);
        probe_enable = 1'b0;
        edges(2);
        error("probe: the enable met the select change and no assertion stopped the run");
    endtask

    initial begin
        int     runs;
        string  mode;
        longint seed;
        clear_faults();
        build_march();
        if (!$value$plusargs("mode=%s", mode))
            mode = "models";
        $display("memory test unit bench, %s", mode);

        edges(4);
        rst_n = 1'b1;
        edges(3);
        if (busy || status_word[2:0] != 0 || fail_word != 0 || cycles != 0 || test_enable != 0 || test_select)
            error("reset values");

        if (mode == "probe") begin
            provoke_assertion();
            $finish;
        end

        check_refusals();
        run_test("no fault, no injection", '{default: 0});
        check_table_count();
        check_start_while_busy();
        run_test("no fault, writer drains 9 cycles late", '{default: 0}, 9);
        check_reset(7000);
        check_reset(3);
        run_test("no fault after the resets", '{default: 0});

`ifndef KIT
        // stuck bit
        clear_faults();
        stuck_on[1] = 1'b1;
        stuck_word[1] = 10'd77;
        stuck_bit[1] = 6'd13;
        stuck_value[1] = 1'b1;
        run_test("stuck-at-1, macro 1 word 77 bit 13", '{default: 0});
        stuck_value[1] = 1'b0;
        stuck_bit[1] = 6'd62;
        run_test("stuck-at-0, macro 1 word 77 bit 62", '{default: 0});

        // address fault
        clear_faults();
        alias_on[3] = 1'b1;
        alias_from[3] = 10'd100;
        alias_to[3] = 10'd356;
        run_test("address fault, macro 3 word 100 on 356", '{default: 0});

        // coupling between two words
        clear_faults();
        couple_on[5] = 1'b1;
        couple_aggressor[5] = 10'd10;
        couple_victim[5] = 10'd200;
        couple_bit[5] = 6'd7;
        run_test("coupling, macro 5 word 10 onto 200 bit 7", '{default: 0});
        couple_aggressor[5] = 10'd200;
        couple_victim[5] = 10'd10;
        couple_bit[5] = 6'd40;
        run_test("coupling, macro 5 word 200 onto 10 bit 40", '{default: 0});

        // faults in several macros, the lowest macro of the first failing cycle recorded
        clear_faults();
        stuck_on[4] = 1'b1;
        stuck_word[4] = 10'd0;
        stuck_bit[4] = 6'd5;
        stuck_value[4] = 1'b1;
        stuck_on[2] = 1'b1;
        stuck_word[2] = 10'd0;
        stuck_bit[2] = 6'd9;
        stuck_value[2] = 1'b1;
        couple_on[0] = 1'b1;
        couple_aggressor[0] = 10'd1000;
        couple_victim[0] = 10'd3;
        couple_bit[0] = 6'd33;
        alias_on[5] = 1'b1;
        alias_from[5] = 10'd255;
        alias_to[5] = 10'd0;
        run_test("faults in macros 0, 2, 4 and 5 together", '{default: 0});

        // a fault and an injection
        run_test("the same faults with an injection in macro 3", '{on: 1, macro: 3, background: 0, element: 1,
                                                                    address: 0});
        clear_faults();
`endif

        // every injection: each macro number, element and background, at addresses that include the
        // edges of each depth
        runs = 0;
        seed = 7;
        for (int macro = 0; macro < 8; macro++) begin
            for (int element = 0; element < 8; element++) begin
                for (int background = 0; background < 2; background++) begin
                    int addresses [9] = '{0, 1, 255, 256, 511, 512, 1022, 1023, 0};
                    int address;
                    address = addresses[(macro + element * 3 + background * 5) % 9];
                    if ((macro + element + background) % 9 == 8)
                        address = $urandom(seed++) % 1024;
                    run_test($sformatf("inject macro %0d element %0d background %0d address %0d", macro, element,
                                       background, address),
                             '{on: 1, macro: macro, background: background, element: element, address: address});
                    runs++;
                end
            end
        end
        $display("%0d injection runs", runs);

        if (errors == 0)
            $display("PASS memory_test");
        else
            $display("FAIL memory_test: %0d errors", errors);
        $finish;
    end

`ifndef KIT
    // report the models' own checks at the end
    final begin
        int model_errors;
        model_errors = g_memory[0].u_model.errors + g_memory[1].u_model.errors + g_memory[2].u_model.errors
                       + g_memory[3].u_model.errors + g_memory[4].u_model.errors + g_memory[5].u_model.errors;
        if (model_errors != 0)
            $display("FAIL memory_test: %0d errors in the memory models", model_errors);
    end
`endif

endmodule
