// Candidate schedule checks

module schedule_checks #(
    parameter int LIMIT = 2600
) (
    input wire       clk,
    input wire       core_rst_n,
    input wire       cov_entry_valid,
    input wire [3:0] cov_entry,
    input wire       cov_entry_take,
    input wire       solve_entry_valid,
    input wire [3:0] solve_entry,
    input wire       solve_entry_release,
    input wire       slot_start
);

    longint cycle = 0;
    longint started [16];
    bit     open [16];
    longint longest = 0;
    longint first = -1;
    int     solved = 0;
    int     dropped = 0;
    int     over = 0;

    initial $display("schedule checks on in %m");

    // Each entry is timed from the first cycle in which the covariance unit
    // works on it (entry_take high) to the cycle in which the solver has
    // written its weights and starts the beam (slot_start high). The queue
    // head is the entry that the solver works on.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            foreach (open[index])
                open[index] = 1'b0;
        end else begin
            cycle++;

            if (cov_entry_take && cov_entry_valid) begin
                started[cov_entry] = cycle;
                open[cov_entry] = 1'b1;
            end

            if (solve_entry_release && solve_entry_valid && open[solve_entry]) begin
                if (slot_start) begin
                    longint spent;
                    spent = cycle - started[solve_entry];
                    solved++;
                    if (first < 0)
                        first = spent;
                    if (spent > longest)
                        longest = spent;
                    if (spent > LIMIT) begin
                        over++;
                        $error("schedule: candidate in queue entry %0d took %0d cycles from covariance start to weights written, above %0d",
                               solve_entry, spent, LIMIT);
                    end
                end else begin
                    dropped++;
                end
                open[solve_entry] = 1'b0;
            end
        end
    end

    final begin
        int unfinished;
        unfinished = 0;
        foreach (open[index])
            if (open[index])
                unfinished++;
        $display("schedule: covariance and solve at most %0d cycles per candidate over %0d candidates (%0d dropped late, %0d unfinished, %0d above %0d)",
                 longest, solved, dropped, unfinished, over, LIMIT);
        if (first >= 0)
            $display("schedule: first candidate %0d cycles from covariance start to weights written", first);
    end

endmodule

// The top level is the only place where both the covariance and the solver
// side of the candidate queue are visible. The runner compiles this file only
// for a design that keeps its hierarchy.
bind beamformer schedule_checks u_schedule_checks (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .cov_entry_valid(cov_entry_valid),
    .cov_entry(cov_entry),
    .cov_entry_take(cov_entry_take),
    .solve_entry_valid(solve_entry_valid),
    .solve_entry(solve_entry),
    .solve_entry_release(solve_entry_release),
    .slot_start(slot_start)
);
