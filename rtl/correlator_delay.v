// Correlator accumulator delay line

module correlator_delay #(
    parameter LANES = 6,
    parameter LONG_DEPTH = 40,
    parameter SHORT_DEPTH = 40
) (
    input  wire                clk,
    input  wire                acc_clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                advance,
    input  wire                long_pass,
    input  wire [LANES*42-1:0] results,
    output wire [LANES*28-1:0] newest_scaled,
    output wire [LANES*42-1:0] delayed
);

    // The accumulator of an operation comes back one sample (DEPTH
    // operations) later. Lane l's result returns to lane (l + DEPTH) mod
    // LANES after (l + DEPTH) / LANES steps, so each lane keeps its own
    // results in a ring that is written one entry a step, and only that
    // entry is clocked. The newest result stays in a register of its own.
    localparam integer SMALL = LONG_DEPTH / LANES - 1;
    localparam integer LONG_OFFSET = LONG_DEPTH % LANES;
    localparam integer SHORT_OFFSET = SHORT_DEPTH % LANES;

    // Write positions, one-hot, for rings of SMALL and SMALL + 1 entries.
    // The position gate also opens in reset, so that a reset held from
    // power-up sets them with a clock edge.
    reg  [SMALL-1:0] position_small;
    reg  [SMALL:0]   position_large;
    wire             position_clk;

    clock_gate u_position_gate (
        .clk(clk),
        .enable(advance | !rst_n),
        .test_enable(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            position_small <= {{(SMALL-1){1'b0}}, 1'b1};
            position_large <= {{SMALL{1'b0}}, 1'b1};
        end else begin
            position_small <= {position_small[SMALL-2:0], position_small[SMALL-1]};
            position_large <= {position_large[SMALL-1:0], position_large[SMALL]};
        end
    end

    wire [LANES*42-1:0] back_long;
    wire [LANES*42-1:0] back_short;

    genvar lane;
    genvar place;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : ring
            localparam integer LONG_STEPS = (lane + LONG_DEPTH) / LANES;
            localparam integer SHORT_STEPS = (lane + SHORT_DEPTH) / LANES;
            localparam integer SIZE = LONG_STEPS - 1;

            reg  [41:0]        newest;
            reg  [SIZE*42-1:0] line;
            wire [SIZE-1:0]    position;
            wire [SIZE-1:0]    short_select;
            reg  [41:0]        long_word;
            reg  [41:0]        short_word;
            integer            index;

            if (SIZE == SMALL) begin : short_ring
                assign position = position_small;
            end else begin : long_ring
                assign position = position_large;
            end

            always @(posedge acc_clk) begin
                newest <= results[lane*42 +: 42];
            end

            // energy input: 14 bits of each part, 7 dropped below
            assign newest_scaled[lane*28 +: 28] = {newest[28 +: 14], newest[7 +: 14]};

            // The long read takes the entry about to be written. A short
            // pass reads SHORT_STEPS - 1 entries behind the newest.
            for (place = 0; place < SIZE; place = place + 1) begin : entry
                wire entry_clk;

                clock_gate u_entry_gate (
                    .clk(clk),
                    .enable(advance & position[place]),
                    .test_enable(scan_en),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk) begin
                    line[place*42 +: 42] <= newest;
                end

                assign short_select[place] = position[(place + SHORT_STEPS - 1) % SIZE];
            end

            always @(*) begin
                long_word = 42'd0;
                short_word = 42'd0;
                for (index = 0; index < SIZE; index = index + 1) begin
                    long_word = long_word | ({42{position[index]}} & line[index*42 +: 42]);
                    short_word = short_word | ({42{short_select[index]}} & line[index*42 +: 42]);
                end
            end

            assign back_long[lane*42 +: 42] = long_word;
            assign back_short[lane*42 +: 42] = short_word;
        end

        // lane l takes the ring of lane (l - DEPTH) mod LANES
        for (lane = 0; lane < LANES; lane = lane + 1) begin : order
            localparam integer FROM_LONG = (lane + LANES - LONG_OFFSET) % LANES;
            localparam integer FROM_SHORT = (lane + LANES - SHORT_OFFSET) % LANES;

            if (LONG_DEPTH == SHORT_DEPTH) begin : one_depth
                assign delayed[lane*42 +: 42] = back_long[FROM_LONG*42 +: 42];
            end else begin : two_depths
                assign delayed[lane*42 +: 42] = long_pass ? back_long[FROM_LONG*42 +: 42]
                                                          : back_short[FROM_SHORT*42 +: 42];
            end
        end
    endgenerate

endmodule
