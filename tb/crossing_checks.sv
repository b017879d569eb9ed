// Register handshake crossing checks

module crossing_checks (
    input wire        clk,
    input wire        reg_clk,
    input wire        core_link_rst_n,
    input wire        host_link_rst_n,
    input wire        request_toggle,
    input wire        request_sync,
    input wire [1:0]  bus_kind,
    input wire [7:0]  bus_addr,
    input wire [63:0] bus_data,
    input wire        response_toggle,
    input wire        response_sync,
    input wire [31:0] response_data
);

    // Every check samples at a clock edge, before that edge's updates, and a
    // reset of either end abandons the transfer in flight, because either reset
    // clears both ends of the handshake.
    wire link_up = core_link_rst_n & host_link_rst_n;
    wire [73:0] request_bus = {bus_kind, bus_addr, bus_data};

    int request_windows = 0;
    int host_windows = 0;
    int response_windows = 0;

    initial $display("crossing checks on in %m");

    final
        $display("crossing checks: %0d request, %0d request hold and %0d response windows checked",
                 request_windows, host_windows, response_windows);

    // Request bus at the core. The window runs from the first clk edge that
    // sees request_toggle changed to the edge at which the core takes the bus,
    // the second clk edge after request_sync has changed (the edge at which
    // response_toggle changes). The bus must keep its value at every clk edge
    // of the window.
    reg        request_toggle_seen;
    reg        request_sync_seen;
    reg        request_take;
    reg        request_open;
    reg [73:0] request_held;

    always @(posedge clk or negedge link_up) begin
        if (!link_up) begin
            request_toggle_seen <= 1'b0;
            request_sync_seen <= 1'b0;
            request_take <= 1'b0;
            request_open <= 1'b0;
        end else begin
            request_toggle_seen <= request_toggle;
            request_sync_seen <= request_sync;
            request_take <= request_sync ^ request_sync_seen;

            if (request_open && request_bus !== request_held)
                $error("crossing: request bus changed before the core took it (kind %0d addr 0x%02h data 0x%016h, held kind %0d addr 0x%02h data 0x%016h)",
                       bus_kind, bus_addr, bus_data,
                       request_held[73:72], request_held[71:64], request_held[63:0]);

            if (request_toggle != request_toggle_seen) begin
                request_open <= 1'b1;
                request_held <= request_bus;
                request_windows++;
            end else if (request_take) begin
                request_open <= 1'b0;
            end
        end
    end

    // Request bus at the register side. The register side must hold the bus
    // at every reg_clk edge from the first one after the toggle until
    // response_sync has come back equal to request_toggle. This is stricter
    // than the core needs, and it keeps the core's window covered at any
    // ratio of the two clocks.
    reg        host_open;
    reg [73:0] host_held;

    always @(posedge reg_clk or negedge link_up) begin
        if (!link_up) begin
            host_open <= 1'b0;
        end else if (request_toggle != response_sync) begin
            if (host_open && request_bus !== host_held)
                $error("crossing: request bus changed before the response came back (kind %0d addr 0x%02h data 0x%016h, held kind %0d addr 0x%02h data 0x%016h)",
                       bus_kind, bus_addr, bus_data,
                       host_held[73:72], host_held[71:64], host_held[63:0]);
            if (!host_open) begin
                host_held <= request_bus;
                host_windows++;
            end
            host_open <= 1'b1;
        end else begin
            host_open <= 1'b0;
        end
    end

    // Response bus. The window runs from the first clk edge that sees
    // response_toggle changed to the reg_clk edge at which the register side
    // takes the response, the second reg_clk edge after response_sync has
    // changed. response_data must keep its value at every clk edge of the
    // window and at that reg_clk edge.
    reg        response_sync_seen;
    reg        response_take;
    reg        response_answered;
    reg        response_open;
    reg [31:0] response_held;

    always @(posedge reg_clk or negedge link_up) begin
        if (!link_up) begin
            response_sync_seen <= 1'b0;
            response_take <= 1'b0;
            response_answered <= 1'b0;
        end else begin
            response_sync_seen <= response_sync;
            response_take <= response_sync ^ response_sync_seen;
            if (response_take) begin
                if (response_open && response_data !== response_held)
                    $error("crossing: response data 0x%08h changed from 0x%08h before the register side took it",
                           response_data, response_held);
                response_answered <= response_sync;
            end
        end
    end

    always @(posedge clk or negedge link_up) begin
        if (!link_up) begin
            response_open <= 1'b0;
        end else if (response_toggle != response_answered) begin
            if (response_open && response_data !== response_held)
                $error("crossing: response data 0x%08h changed from 0x%08h before the register side took it",
                       response_data, response_held);
            if (!response_open) begin
                response_held <= response_data;
                response_windows++;
            end
            response_open <= 1'b1;
        end else begin
            response_open <= 1'b0;
        end
    end

endmodule

// Checks sit in every register_block, the only place where both buses are
// visible. A netlist has no register_block, so there the bind finds no
// target and the checks are left out.
bind register_block crossing_checks u_crossing_checks (
    .clk(clk),
    .reg_clk(reg_clk),
    .core_link_rst_n(core_link_rst_n),
    .host_link_rst_n(host_link_rst_n),
    .request_toggle(request_toggle),
    .request_sync(request_sync),
    .bus_kind(bus_kind),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .response_toggle(response_toggle),
    .response_sync(response_sync),
    .response_data(response_data)
);
