// Beam latency checks

module latency_checks (
    input wire        clk,
    input wire        rst_n,
    input wire        ring_req,
    input wire        ring_gnt,
    input wire [9:0]  ring_addr,
    input wire        beam_valid,
    input wire        beam_ready,
    input wire [15:0] beam_stamp,
    input wire        beam_channel
);

    localparam int LATENCY = 11;

    // A read granted in cycle c is checked when beam_ready is high in every
    // cycle from c to c + 10. Its sample must then be in the port register in
    // cycle c + 11, which the register took at the edge after a cycle with
    // beam_ready high, so it is a new sample. Reads that meet beam_ready low
    // in their flight may land later, and a core reset drops every read in
    // flight.
    reg [LATENCY:1] flight;
    reg [LATENCY:1] ready_all;
    reg [9:0]       flight_addr [1:LATENCY];

    int reads_checked = 0;
    int reads_exempt = 0;

    initial $display("latency checks on in %m");

    final
        $display("latency checks: %0d ring reads checked, %0d exempt", reads_checked, reads_exempt);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight <= '0;
            ready_all <= '0;
        end else begin
            // follow each read through its flight
            flight <= {flight[LATENCY-1:1], ring_req && ring_gnt};
            ready_all <= {ready_all[LATENCY-1:1] & {(LATENCY-1){beam_ready}}, beam_ready};
            flight_addr[1] <= ring_addr;
            for (int k = 2; k <= LATENCY; k++)
                flight_addr[k] <= flight_addr[k-1];

            // judge the read of cycle c at the edge that ends cycle c + 11
            if (flight[LATENCY] && !ready_all[LATENCY])
                reads_exempt++;
            if (flight[LATENCY] && ready_all[LATENCY]) begin
                reads_checked++;
                if (!beam_valid)
                    $error("latency: ring read of stamp 0x%03h on channel %0d has no sample in the port register %0d cycles later",
                           flight_addr[LATENCY][8:0], flight_addr[LATENCY][9], LATENCY);
                else if (beam_stamp[8:0] != flight_addr[LATENCY][8:0] || beam_channel != flight_addr[LATENCY][9])
                    $error("latency: ring read of stamp 0x%03h on channel %0d met stamp 0x%04h on channel %0d in the port register %0d cycles later",
                           flight_addr[LATENCY][8:0], flight_addr[LATENCY][9], beam_stamp, beam_channel, LATENCY);
            end
        end
    end

endmodule

// Checks sit in the beam unit, the only place where the ring read and the
// port register are both visible. A flat netlist has no beam_unit, so there
// the bind finds no target and the checks are left out.
bind beam_unit latency_checks u_latency_checks (
    .clk(clk),
    .rst_n(rst_n),
    .ring_req(ring_req),
    .ring_gnt(ring_gnt),
    .ring_addr(ring_addr),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_stamp(beam_stamp),
    .beam_channel(beam_channel)
);
