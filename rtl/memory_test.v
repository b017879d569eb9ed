// Memory test sequencer

module memory_test (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        control_write,
    input  wire [31:0] control_data,
    input  wire        core_idle,
    input  wire        beam_busy,
    input  wire        table_write,
    input  wire        writer_empty,

    output reg         busy,
    output reg         memory_block,
    output reg         writer_restart,
    output reg         table_loaded,

    output reg         test_select,
    output reg  [5:0]  test_enable,
    output reg         test_write,
    output reg  [9:0]  test_addr,
    output reg         test_value,
    output reg         test_checker,
    output reg  [5:0]  test_invert,

    input  wire [5:0]  mismatch,
    input  wire [35:0] mismatch_bit,

    output wire [31:0] status_word,
    output wire [31:0] fail_word,
    output reg  [15:0] cycles
);

    localparam S_IDLE  = 3'd0;
    localparam S_ENTRY = 3'd1;
    localparam S_DRAIN = 3'd2;
    localparam S_GAP   = 3'd3;
    localparam S_RUN   = 3'd4;
    localparam S_TAIL  = 3'd5;
    localparam S_EXIT  = 3'd6;

    localparam [7:0] START_KEY = 8'hB5;

    // Sequence state
    reg  [2:0]  state;
    reg  [1:0]  step;
    reg  [15:0] elapsed;

    // March position of the next access
    reg  [9:0]  address;
    reg  [2:0]  element;
    reg         background;
    reg         second;

    // Element and background of the access in test_addr
    reg  [2:0]  issue_element;
    reg         issue_background;

    // Access info trailing to the comparator results
    reg  [13:0] trail1;
    reg  [13:0] trail2;
    reg  [13:0] trail3;

    // Injection, taken at the start
    reg         inject;
    reg  [2:0]  inject_macro;
    reg         inject_background;
    reg  [2:0]  inject_element;
    reg  [9:0]  inject_address;

    // Results
    reg         done;
    reg         refused;
    reg  [5:0]  fail;
    reg         record_valid;
    reg  [2:0]  record_macro;
    reg         record_background;
    reg  [2:0]  record_element;
    reg  [9:0]  record_address;
    reg  [5:0]  record_bit;

    // Table load count, without reset like the flag
    reg  [7:0]  table_count;

    wire gclk;

    // Clock only during a test, a start request or a table write. The gate
    // also opens in reset, so that test_select, which has no reset, falls.
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(busy | control_write | table_write | !rst_n),
        .test_enable(scan_en),
        .gated_clk(gclk)
    );

    // Start request
    wire start_request = control_write & control_data[0];
    wire key_match = control_data[31:24] == START_KEY;
    wire start = start_request & key_match & !busy & core_idle & !beam_busy;
    wire refuse = start_request & !start;
    wire refused_clear = control_write & !control_data[0];

    // Operation at the March position
    wire two_ops = (element != 3'd0) & (element != 3'd5);
    wire down = (element == 3'd3) | (element == 3'd4);
    wire read = (element != 3'd0) & !second;
    wire value = element[0] ^ read;
    wire address_last = !two_ops | second;
    wire edge_address = down ? (address == 10'd0) : (address == 10'd1023);
    wire element_end = address_last & edge_address;
    wire test_end = element_end & (element == 3'd5) & background;
    wire address_hold = element_end & ((element == 3'd2) | (element == 3'd4));

    wire inject_here = inject & read & (element == inject_element) & (background == inject_background)
                       & (address == inject_address);

    // Next state
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            S_IDLE:
                if (start)
                    state_next = S_ENTRY;
            S_ENTRY:
                if (step == 2'd2)
                    state_next = S_DRAIN;
            S_DRAIN:
                if (writer_empty)
                    state_next = S_GAP;
            S_GAP:
                state_next = S_RUN;
            S_RUN:
                if (test_end)
                    state_next = S_TAIL;
            S_TAIL:
                if (step == 2'd1)
                    state_next = S_EXIT;
            S_EXIT:
                if (step == 2'd2)
                    state_next = S_IDLE;
            default:
                state_next = S_IDLE;
        endcase
    end

    wire finish = (state == S_EXIT) & (step == 2'd2);
    wire run = state == S_RUN;
    wire collect = (state == S_RUN) | (state == S_TAIL) | (state == S_EXIT);

    // Sequence
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            step <= 2'd0;
            busy <= 1'b0;
            memory_block <= 1'b0;
            writer_restart <= 1'b0;
            elapsed <= 16'd0;
        end else begin
            state <= state_next;
            if (state_next != state)
                step <= 2'd0;
            else
                step <= step + 2'd1;
            if (start)
                busy <= 1'b1;
            else if (finish)
                busy <= 1'b0;
            memory_block <= (state_next == S_GAP) | (state_next == S_RUN) | (state_next == S_TAIL)
                            | (state_next == S_EXIT);
            writer_restart <= (state == S_EXIT) & (step == 2'd1);
            if (start)
                elapsed <= 16'd1;
            else
                elapsed <= elapsed + 16'd1;
        end
    end

    // March position
    always @(posedge gclk) begin
        if (start) begin
            address <= 10'd0;
            element <= 3'd0;
            background <= 1'b0;
            second <= 1'b0;
        end else if (run) begin
            second <= two_ops & !second;
            if (address_last & !address_hold) begin
                if (down)
                    address <= address - 10'd1;
                else
                    address <= address + 10'd1;
            end
            if (element_end) begin
                if (element == 3'd5) begin
                    element <= 3'd0;
                    background <= 1'b1;
                end else begin
                    element <= element + 3'd1;
                end
            end
        end
    end

    // Access to the macros
    // The enables have a reset and test_select has none, so that a core
    // reset drops the enables at once and the select one edge later.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            test_enable <= 6'd0;
        else
            test_enable <= {6{run}} & {address[9:8] == 2'd0, !address[9], !address[9], 3'b111};
    end

    always @(posedge gclk) begin
        test_select <= (state == S_GAP) | (state == S_RUN) | ((state == S_TAIL) & (step == 2'd0));
        if (run) begin
            test_write <= !read;
            test_addr <= address;
            test_value <= value;
            test_checker <= background;
            issue_element <= element;
            issue_background <= background;
        end
        test_invert <= {6{run & inject_here}} & {inject_macro == 3'd5, inject_macro == 3'd4, inject_macro == 3'd3,
                                                 inject_macro == 3'd2, inject_macro == 3'd1, inject_macro == 3'd0};
        trail1 <= {issue_background, issue_element, test_addr};
        trail2 <= trail1;
        trail3 <= trail2;
    end

    // Injection fields
    always @(posedge gclk) begin
        if (start) begin
            inject <= control_data[1];
            inject_macro <= control_data[4:2];
            inject_background <= control_data[5];
            inject_element <= control_data[8:6];
            inject_address <= control_data[18:9];
        end
    end

    // Lowest failing macro of the cycle
    reg [2:0] first_macro;
    reg [5:0] first_bit;
    integer   macro;

    always @(*) begin
        first_macro = 3'd0;
        first_bit = 6'd0;
        for (macro = 5; macro >= 0; macro = macro - 1) begin
            if (mismatch[macro]) begin
                first_macro = macro[2:0];
                first_bit = mismatch_bit[6*macro +: 6];
            end
        end
    end

    wire failing = collect & (|mismatch);

    // Results
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            refused <= 1'b0;
            fail <= 6'd0;
            record_valid <= 1'b0;
            record_macro <= 3'd0;
            record_background <= 1'b0;
            record_element <= 3'd0;
            record_address <= 10'd0;
            record_bit <= 6'd0;
            cycles <= 16'd0;
        end else begin
            if (start)
                done <= 1'b0;
            else if (finish)
                done <= 1'b1;

            if (refuse)
                refused <= 1'b1;
            else if (refused_clear)
                refused <= 1'b0;

            if (start)
                fail <= 6'd0;
            else if (collect)
                fail <= fail | mismatch;

            if (start) begin
                record_valid <= 1'b0;
                record_macro <= 3'd0;
                record_background <= 1'b0;
                record_element <= 3'd0;
                record_address <= 10'd0;
                record_bit <= 6'd0;
            end else if (failing & !record_valid) begin
                record_valid <= 1'b1;
                record_macro <= first_macro;
                {record_background, record_element, record_address} <= trail3;
                record_bit <= first_bit;
            end

            if (finish)
                cycles <= elapsed;
        end
    end

    // Table load
    always @(posedge gclk) begin
        if (start) begin
            table_count <= 8'd0;
            table_loaded <= 1'b0;
        end else if (table_write) begin
            table_count <= table_count + 8'd1;
            if (table_count == 8'd255)
                table_loaded <= 1'b1;
        end
    end

    assign status_word = {18'd0, fail, 4'd0, table_loaded, refused, done, busy};
    assign fail_word = {record_valid, 8'd0, record_macro, record_background, record_element, record_address,
                        record_bit};

endmodule
