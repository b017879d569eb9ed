// Correlator accumulator store

module correlator_delay #(
    parameter LANES = 6,
    parameter LONG_DEPTH = 40,
    parameter SHORT_DEPTH = 40
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                op_valid,
    input  wire                long_pass,
    input  wire [LANES*42-1:0] results,
    output wire [LANES*28-1:0] newest_scaled,
    output wire [LANES*42-1:0] delayed
);

    // Each lane writes its accumulator into a ring of its own, one slot a
    // step, so that a step clocks one slot a lane. The accumulator of an
    // operation comes back one sample (DEPTH operations) later: lane l then
    // reads the lane and slot that took operation n - DEPTH.
    localparam SLOTS = (LONG_DEPTH + LANES - 1) / LANES;

    reg  [3:0]                write_slot;
    wire [LANES*SLOTS*42-1:0] stored;

    // Slot of the next write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_slot <= 4'd0;
        else if (op_valid)
            write_slot <= (write_slot == SLOTS - 1) ? 4'd0 : write_slot + 4'd1;
    end

    // Slot written so many steps back
    function [3:0] slot_back;
        input [3:0] slot;
        input integer steps;
        begin
            slot_back = (slot + SLOTS - steps) % SLOTS;
        end
    endfunction

    genvar lane;
    genvar slot;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : ring
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : entry
                reg  [41:0] value;
                wire        slot_clk;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(op_valid && write_slot == slot),
                    .test_enable(scan_en),
                    .gated_clk(slot_clk)
                );

                always @(posedge slot_clk) begin
                    value <= results[lane*42 +: 42];
                end

                assign stored[(lane*SLOTS+slot)*42 +: 42] = value;
            end
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : order
            // source lane and age of operation n - DEPTH
            localparam integer LONG_POSITION = LONG_DEPTH - 1 - lane;
            localparam integer LONG_LANE = LANES - 1 - LONG_POSITION % LANES;
            localparam integer LONG_STEPS = 1 + LONG_POSITION / LANES;
            localparam integer SHORT_POSITION = SHORT_DEPTH - 1 - lane;
            localparam integer SHORT_LANE = LANES - 1 - SHORT_POSITION % LANES;
            localparam integer SHORT_STEPS = 1 + SHORT_POSITION / LANES;

            wire [3:0]  long_slot = slot_back(write_slot, LONG_STEPS);
            wire [3:0]  short_slot = slot_back(write_slot, SHORT_STEPS);
            wire [3:0]  newest_slot = slot_back(write_slot, 1);
            wire [41:0] long_value = stored[(LONG_LANE*SLOTS+long_slot)*42 +: 42];
            wire [41:0] short_value = stored[(SHORT_LANE*SLOTS+short_slot)*42 +: 42];
            wire [41:0] newest = stored[(lane*SLOTS+newest_slot)*42 +: 42];

            // energy input: 14 bits of each part, 7 dropped below
            assign newest_scaled[lane*28 +: 28] = {newest[28 +: 14], newest[7 +: 14]};
            assign delayed[lane*42 +: 42] = long_pass ? long_value : short_value;
        end
    endgenerate

endmodule
