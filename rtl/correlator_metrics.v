// Correlator metric sums

module correlator_metrics #(
    parameter LANES = 6,
    parameter HYPOTHESES = 20
) (
    input  wire                clk,
    input  wire                data_clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                clear,
    input  wire                row_valid,
    input  wire [LANES*28-1:0] row_scaled,
    input  wire [LANES-1:0]    row_group_a,
    input  wire                row_end_a,
    input  wire                row_end_b,
    input  wire                row_has_b,
    input  wire                row_first_a,
    input  wire                row_first_b,
    input  wire                row_final_a,
    input  wire [2:0]          row_slot_a,
    input  wire [2:0]          row_slot_b,
    output reg                 metric_valid,
    output reg  [4:0]          metric_hyp,
    output reg  [30:0]         metric_value,
    output reg                 last_metric
);

    localparam SLOTS = (HYPOTHESES + 3) / 4;
    localparam SHORT_SLOTS = HYPOTHESES / 4;
    localparam [3:0] LONG_PASS_MASK = (4'd1 << (HYPOTHESES % 4)) - 4'd1;
    localparam integer LONG_LAST = SLOTS - 1;
    localparam integer SHORT_LAST = SHORT_SLOTS - 1;

    genvar lane;
    genvar slot;
    integer index;

    // segment energy per lane
    wire [LANES*28-1:0] lane_energy;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : energy_lane
            correlator_energy u_energy (
                .scaled(row_scaled[lane*28 +: 28]),
                .energy(lane_energy[lane*28 +: 28])
            );
        end
    endgenerate

    reg [LANES*28-1:0] energy;
    reg [LANES-1:0]    energy_group_a;
    reg                energy_end_a;
    reg                energy_end_b;
    reg                energy_has_b;
    reg                energy_first_a;
    reg                energy_first_b;
    reg                energy_final_a;
    reg [2:0]          energy_slot_a;
    reg [2:0]          energy_slot_b;
    reg                energy_valid;

    always @(posedge data_clk) begin
        energy <= lane_energy;
        energy_group_a <= row_group_a;
        energy_end_a <= row_end_a;
        energy_end_b <= row_end_b;
        energy_has_b <= row_has_b;
        energy_first_a <= row_first_a;
        energy_first_b <= row_first_b;
        energy_final_a <= row_final_a;
        energy_slot_a <= row_slot_a;
        energy_slot_b <= row_slot_b;
    end

    // sum the lanes of each hypothesis
    reg [30:0] total_a;
    reg [30:0] total_b;

    always @(*) begin
        total_a = 31'd0;
        total_b = 31'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            total_a = total_a + (energy_group_a[index] ? {3'd0, energy[index*28 +: 28]} : 31'd0);
            total_b = total_b + (energy_group_a[index] ? 31'd0 : {3'd0, energy[index*28 +: 28]});
        end
    end

    reg [30:0] sum_a;
    reg [30:0] sum_b;
    reg        sum_first_a;
    reg        sum_first_b;
    reg        sum_final_a;
    reg [2:0]  sum_slot_a;
    reg [2:0]  sum_slot_b;
    reg        sum_write_a;
    reg        sum_write_b;

    always @(posedge data_clk) begin
        sum_a <= total_a;
        sum_b <= total_b;
        sum_first_a <= energy_first_a;
        sum_first_b <= energy_first_b;
        sum_final_a <= energy_final_a;
        sum_slot_a <= energy_slot_a;
        sum_slot_b <= energy_slot_b;
    end

    // the write strobes must not be unknown after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_valid <= 1'b0;
            sum_write_a <= 1'b0;
            sum_write_b <= 1'b0;
        end else begin
            energy_valid <= row_valid;
            sum_write_a <= energy_valid && energy_end_a;
            sum_write_b <= energy_valid && energy_end_b && energy_has_b;
        end
    end

    // metric registers, loaded by the first segment of each pass
    reg  [SLOTS*31-1:0] metric_sums;
    wire [8*31-1:0]     metric_table = {{(8-SLOTS)*31{1'b0}}, metric_sums};
    wire [30:0]         held_a = metric_table[sum_slot_a*31 +: 31];
    wire [30:0]         held_b = metric_table[sum_slot_b*31 +: 31];
    wire [30:0]         updated_a = (sum_first_a ? 31'd0 : held_a) + sum_a;
    wire [30:0]         updated_b = (sum_first_b ? 31'd0 : held_b) + sum_b;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : metric_slot
            wire write_a = sum_write_a && sum_slot_a == slot;
            wire write_b = sum_write_b && sum_slot_b == slot;
            wire sum_clk;

            clock_gate u_sum_gate (
                .clk(clk),
                .enable(write_a || write_b),
                .test_enable(scan_en),
                .gated_clk(sum_clk)
            );

            always @(posedge sum_clk) begin
                if (write_a)
                    metric_sums[slot*31 +: 31] <= updated_a;
                else
                    metric_sums[slot*31 +: 31] <= updated_b;
            end
        end
    endgenerate

    // hand out finished metrics in order
    reg [7:0]       slot_final;
    reg [2:0]       out_slot;
    reg [1:0]       out_pass;
    reg [4:0]       out_base;

    wire [2:0] out_last_slot = LONG_PASS_MASK[out_pass] ? LONG_LAST[2:0] : SHORT_LAST[2:0];
    wire       out_emit = slot_final[out_slot];
    wire       out_wrap = out_slot == out_last_slot;

    reg [7:0]       final_set;
    reg [7:0]       final_clear;

    always @(*) begin
        final_set = 8'd0;
        final_clear = 8'd0;
        if (sum_write_a && sum_final_a)
            final_set[sum_slot_a] = 1'b1;
        if (out_emit)
            final_clear[out_slot] = 1'b1;
    end

    wire emit_clk;

    clock_gate u_emit_gate (
        .clk(clk),
        .enable(out_emit),
        .test_enable(scan_en),
        .gated_clk(emit_clk)
    );

    always @(posedge emit_clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_hyp <= 5'd0;
            metric_value <= 31'd0;
        end else begin
            metric_hyp <= out_base + {2'd0, out_slot};
            metric_value <= metric_table[out_slot*31 +: 31];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            last_metric <= 1'b0;
            slot_final <= 8'd0;
            out_slot <= 3'd0;
            out_pass <= 2'd0;
            out_base <= 5'd0;
        end else begin
            metric_valid <= out_emit;
            last_metric <= out_emit && out_wrap && out_pass == 2'd3;

            if (clear) begin
                slot_final <= 8'd0;
                out_slot <= 3'd0;
                out_pass <= 2'd0;
                out_base <= 5'd0;
            end else begin
                slot_final <= (slot_final | final_set) & ~final_clear;
                if (out_emit && out_wrap) begin
                    out_slot <= 3'd0;
                    out_pass <= out_pass + 2'd1;
                    out_base <= out_base + {2'd0, out_last_slot} + 5'd1;
                end else if (out_emit) begin
                    out_slot <= out_slot + 3'd1;
                end
            end
        end
    end

endmodule
