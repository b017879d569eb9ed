// Correlator reference slot

module correlator_slot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        reserve,
    input  wire        push,
    input  wire [63:0] push_word,
    input  wire        advance,
    input  wire        block_end,
    output wire        ready,
    output wire [7:0]  tap,
    output wire        room_next
);

    // One word per slot, read again as soon as its eighth sample has been
    // issued. The slot's next operation comes at least four steps later, and
    // the read lands in three, so a slot only waits after a lost grant.
    reg [63:0] head;
    reg        head_valid;
    reg        reserved;

    wire pop = advance && block_end;
    wire shift = advance && !block_end;

    assign ready = head_valid;
    assign tap = head[7:0];
    assign room_next = !(reserved || reserve) || pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            reserved <= 1'b0;
        end else if (clear) begin
            head_valid <= 1'b0;
            reserved <= 1'b0;
        end else begin
            if (pop)
                reserved <= 1'b0;
            else if (reserve)
                reserved <= 1'b1;

            if (pop)
                head_valid <= 1'b0;
            else if (push)
                head_valid <= 1'b1;
        end
    end

    // shift one sample at a time
    wire head_clk;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(push || shift),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        if (push)
            head <= push_word;
        else
            head <= {8'd0, head[63:8]};
    end

endmodule
