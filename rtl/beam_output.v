// Beam port register and skid buffer

module beam_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        arrive,
    input  wire [15:0] arrive_i,
    input  wire [15:0] arrive_q,
    input  wire [7:0]  arrive_soft,
    input  wire        arrive_last,
    input  wire        arrive_error,
    input  wire [7:0]  arrive_time,
    input  wire [7:0]  now,
    input  wire        visit_init,
    input  wire [15:0] visit_stamp,
    input  wire        visit_first,
    input  wire [7:0]  visit_tag,
    input  wire [4:0]  visit_hyp,
    input  wire        visit_channel,
    output wire        skid_empty,
    output reg         beam_valid,
    input  wire        beam_ready,
    output reg  [15:0] beam_i,
    output reg  [15:0] beam_q,
    output reg  [7:0]  beam_soft,
    output reg  [7:0]  beam_tag,
    output reg  [4:0]  beam_doppler,
    output reg  [15:0] beam_stamp,
    output reg         beam_channel,
    output reg         beam_first,
    output reg         beam_last,
    output reg         beam_error,
    output reg  [7:0]  latency_min,
    output reg  [7:0]  latency_max
);

    localparam ENTRY = 42;

    reg  [ENTRY-1:0] skid [0:3];
    reg  [1:0]       write_pointer;
    reg  [1:0]       read_pointer;
    reg  [2:0]       count;
    reg  [15:0]      stamp;
    reg              first_pending;
    reg              latency_valid;
    reg  [7:0]       latency;

    wire             port_free;
    wire             take_skid;
    wire             take_direct;
    wire             push;
    wire             load;
    wire [ENTRY-1:0] arrival;
    wire [ENTRY-1:0] head;
    wire [ENTRY-1:0] chosen;
    wire [3:0]       skid_clk;
    wire             port_clk;

    // An overrun sample leaves with zero data
    assign arrival = arrive_error ? {2'b11, 40'd0}
                                  : {arrive_error, arrive_last, arrive_soft, arrive_q, arrive_i};
    assign head = skid[read_pointer];

    // Direct path only when nothing waits in the skid buffer
    assign skid_empty = (count == 3'd0);
    assign port_free = !beam_valid || beam_ready;
    assign take_skid = port_free && !skid_empty;
    assign take_direct = port_free && skid_empty && arrive;
    assign push = arrive && !take_direct;
    assign load = take_skid || take_direct;
    assign chosen = skid_empty ? arrival : head;

    // Skid buffer entries, each behind its own gate
    // Every arrival is written to the free entry at the write pointer, also
    // one that goes straight to the port, so that the gate enables come from
    // registers alone and not from beam_ready.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(arrive && write_pointer == e),
                .test_enable(scan_en),
                .gated_clk(skid_clk[e])
            );

            always @(posedge skid_clk[e])
                skid[e] <= arrival;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (take_skid)
                read_pointer <= read_pointer + 2'd1;
            if (push && !take_skid)
                count <= count + 3'd1;
            else if (take_skid && !push)
                count <= count - 3'd1;
        end
    end

    // Port register data
    clock_gate u_port_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(port_clk)
    );

    always @(posedge port_clk) begin
        beam_i <= chosen[15:0];
        beam_q <= chosen[31:16];
        beam_soft <= chosen[39:32];
        beam_tag <= visit_tag;
        beam_doppler <= visit_hyp;
        beam_stamp <= stamp;
        beam_channel <= visit_channel;
    end

    // Port register flags and the stamp of the next sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
            beam_first <= 1'b0;
            beam_last <= 1'b0;
            beam_error <= 1'b0;
            stamp <= 16'd0;
            first_pending <= 1'b0;
        end else begin
            if (load) begin
                beam_valid <= 1'b1;
                beam_first <= first_pending;
                beam_last <= chosen[40];
                beam_error <= chosen[41];
            end else if (beam_ready) begin
                beam_valid <= 1'b0;
            end
            if (visit_init) begin
                stamp <= visit_stamp;
                first_pending <= visit_first;
            end else if (load) begin
                stamp <= stamp + 16'd1;
                first_pending <= 1'b0;
            end
        end
    end

    // Latency of samples that went straight to the port register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_valid <= 1'b0;
            latency <= 8'd0;
            latency_min <= 8'd255;
            latency_max <= 8'd0;
        end else begin
            latency_valid <= take_direct && !arrive_error;
            latency <= now - arrive_time + 8'd1;
            if (latency_valid && latency < latency_min)
                latency_min <= latency;
            if (latency_valid && latency > latency_max)
                latency_max <= latency;
        end
    end

endmodule
