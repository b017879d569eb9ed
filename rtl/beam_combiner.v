// Beam combiner

module beam_combiner (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [3:0]   beam_shift,
    input  wire [3:0]   weight_load,
    input  wire [63:0]  factor_rdata,
    input  wire         capture_load,
    input  wire [191:0] ring_rdata,
    input  wire [7:0]   ring_time,
    input  wire [3:0]   product_step,
    input  wire         y_load,
    output reg  [15:0]  y_i,
    output reg  [15:0]  y_q,
    output reg  [7:0]   y_time
);

    reg  [15:0]  weight_i [0:7];
    reg  [15:0]  weight_q [0:7];
    reg  [191:0] capture;
    reg  signed [31:0] sum_i [0:1];
    reg  signed [31:0] sum_q [0:1];
    reg  [7:0]   capture_time;
    reg  [7:0]   sum_time;

    wire         product_load;
    wire         accumulate;
    wire signed [31:0] total_i;
    wire signed [31:0] total_q;
    wire [4:0]         shift;
    wire signed [31:0] shifted_i;
    wire signed [31:0] shifted_q;
    wire         step_shift;
    wire [3:0]   weight_clk;
    wire         top_clk;
    wire         step_clk;
    wire         sum_clk;
    wire         y_clk;

    // Product steps 0 to 3 take antennas 2k and 2k+1
    assign product_load = |product_step;
    assign accumulate = |product_step[3:1];
    assign step_shift = capture_load || (|product_step[2:0]);

    // Load weights, two per factor word, each word behind its own gate
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : word
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(weight_load[g]),
                .test_enable(scan_en),
                .gated_clk(weight_clk[g])
            );

            always @(posedge weight_clk[g]) begin
                weight_i[2*g] <= factor_rdata[15:0];
                weight_q[2*g] <= factor_rdata[31:16];
                weight_i[2*g+1] <= factor_rdata[47:32];
                weight_q[2*g+1] <= factor_rdata[63:48];
            end
        end
    endgenerate

    // Gates of the capture, the product steps, the sums and y[n]
    clock_gate u_top_gate (
        .clk(clk),
        .enable(capture_load),
        .test_enable(scan_en),
        .gated_clk(top_clk)
    );

    clock_gate u_step_gate (
        .clk(clk),
        .enable(step_shift),
        .test_enable(scan_en),
        .gated_clk(step_clk)
    );

    clock_gate u_sum_gate (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    clock_gate u_y_gate (
        .clk(clk),
        .enable(y_load),
        .test_enable(scan_en),
        .gated_clk(y_clk)
    );

    // Capture the snapshot at the channel mouth
    // The snapshot moves down by two antennas after each product step, so the
    // multipliers read the lowest two without a select in front of them.
    always @(posedge top_clk) begin
        capture[191:144] <= ring_rdata[191:144];
        capture_time <= ring_time;
    end

    always @(posedge step_clk) begin
        if (capture_load)
            capture[143:0] <= ring_rdata[143:0];
        else
            capture[143:0] <= capture[191:48];
    end

    // Read cycle of the sample in the sums and in y[n]
    always @(posedge sum_clk)
        sum_time <= capture_time;

    always @(posedge y_clk)
        y_time <= sum_time;

    // Antenna products, conj(w) * x, accumulated over four steps in each lane
    genvar a;
    generate
        for (a = 0; a < 2; a = a + 1) begin : lane
            wire signed [11:0] x_i;
            wire signed [11:0] x_q;
            reg  signed [15:0] w_i;
            reg  signed [15:0] w_q;
            wire signed [27:0] ii;
            wire signed [27:0] qq;
            wire signed [27:0] iq;
            wire signed [27:0] qi;
            wire signed [31:0] base_i;
            wire signed [31:0] base_q;

            // Select each step's weight one cycle ahead of its product
            always @(posedge step_clk) begin
                if (capture_load) begin
                    w_i <= weight_i[a];
                    w_q <= weight_q[a];
                end else if (product_step[0]) begin
                    w_i <= weight_i[a+2];
                    w_q <= weight_q[a+2];
                end else if (product_step[1]) begin
                    w_i <= weight_i[a+4];
                    w_q <= weight_q[a+4];
                end else begin
                    w_i <= weight_i[a+6];
                    w_q <= weight_q[a+6];
                end
            end

            assign x_i = capture[24*a +: 12];
            assign x_q = capture[24*a+12 +: 12];

            assign ii = w_i * x_i;
            assign qq = w_q * x_q;
            assign iq = w_i * x_q;
            assign qi = w_q * x_i;

            assign base_i = accumulate ? sum_i[a] : 32'sd0;
            assign base_q = accumulate ? sum_q[a] : 32'sd0;

            always @(posedge sum_clk) begin
                sum_i[a] <= base_i + ii + qq;
                sum_q[a] <= base_q + iq - qi;
            end
        end
    endgenerate

    // Sum of the lanes, shifted and saturated to y[n]
    assign total_i = sum_i[0] + sum_i[1];
    assign total_q = sum_q[0] + sum_q[1];
    assign shift = {1'b0, beam_shift} + 5'd4;
    assign shifted_i = total_i >>> shift;
    assign shifted_q = total_q >>> shift;

    function [15:0] saturate16;
        input signed [31:0] value;
        begin
            if (value > 32'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -32'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

    always @(posedge y_clk) begin
        y_i <= saturate16(shifted_i);
        y_q <= saturate16(shifted_q);
    end

endmodule
