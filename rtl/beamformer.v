// Ticino-BF beamformer top

module beamformer #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    input  wire         snap_valid,
    output wire         snap_ready,
    input  wire         snap_channel,
    input  wire [191:0] snap_data,

    output wire         beam_valid,
    input  wire         beam_ready,
    output wire [15:0]  beam_i,
    output wire [15:0]  beam_q,
    output wire [7:0]   beam_soft,
    output wire [7:0]   beam_tag,
    output wire [4:0]   beam_doppler,
    output wire [15:0]  beam_stamp,
    output wire         beam_channel,
    output wire         beam_first,
    output wire         beam_last,
    output wire         beam_error,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam HYPOTHESES = 2 * LANES + 8;

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire reg_side_rst_n;

    reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_n_in(reg_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(reg_side_rst_n)
    );

    // configuration and status
    wire        search_enable;
    wire [15:0] threshold;
    wire [3:0]  load_shift;
    wire [3:0]  beam_shift;
    wire [4:0]  soft_shift;
    wire        table_we;
    wire [7:0]  table_addr;
    wire [63:0] table_wdata;
    wire        core_idle;
    wire [1:0]  filling;
    wire [15:0] candidates;
    wire [15:0] drops_full;
    wire [15:0] drops_late;
    wire [15:0] overruns;
    wire [11:0] corr_cycles;
    wire [7:0]  solve_step;
    wire [7:0]  latency_min;
    wire [7:0]  latency_max;
    wire [15:0] beams_done;
    wire [30:0] peak_metric;
    wire [4:0]  peak_hyp;
    wire        peak_channel;
    wire [15:0] peak_stamp;

    // ring port
    wire         writer_ring_we;
    wire [9:0]   writer_ring_addr;
    wire [191:0] writer_ring_wdata;
    wire         corr_ring_req;
    wire [9:0]   corr_ring_addr;
    wire         corr_ring_gnt;
    wire         cov_ring_req;
    wire [9:0]   cov_ring_addr;
    wire         cov_ring_gnt;
    wire         beam_ring_req;
    wire [9:0]   beam_ring_addr;
    wire         beam_ring_gnt;
    wire [191:0] ring_rdata;

    // reference port
    wire         corr_ref_req;
    wire [7:0]   corr_ref_addr;
    wire         corr_ref_gnt;
    wire         cov_ref_req;
    wire [7:0]   cov_ref_addr;
    wire         cov_ref_gnt;
    wire [63:0]  ref_rdata;

    // covariance macro port
    wire         solver_covram_req;
    wire [8:0]   solver_covram_addr;
    wire         solver_covram_gnt;
    wire         cov_covram_req;
    wire         cov_covram_we;
    wire [8:0]   cov_covram_addr;
    wire [63:0]  cov_covram_wdata;
    wire         cov_covram_gnt;
    wire [63:0]  covram_rdata;

    // factor macro port
    wire         beam_factor_req;
    wire         beam_factor_we;
    wire [8:0]   beam_factor_addr;
    wire [63:0]  beam_factor_wdata;
    wire         beam_factor_gnt;
    wire         solver_factor_req;
    wire         solver_factor_we;
    wire [1:0]   solver_factor_half;
    wire         solver_factor_first;
    wire [8:0]   solver_factor_addr;
    wire [63:0]  solver_factor_wdata;
    wire         solver_factor_gnt;
    wire [63:0]  factor_rdata;

    // writer to correlator
    wire         search_req_valid;
    wire         search_req_channel;
    wire [15:0]  search_req_stamp;
    wire         search_req_take;
    wire [15:0]  written_stamp0;
    wire [15:0]  written_stamp1;

    // correlator to detector
    wire         search_start;
    wire         search_channel;
    wire [15:0]  search_stamp;
    wire         metric_valid;
    wire [4:0]   metric_hyp;
    wire [30:0]  metric_value;
    wire         search_done;
    wire         corr_busy;

    // queue to covariance
    wire         cov_entry_valid;
    wire [3:0]   cov_entry;
    wire         cov_entry_channel;
    wire [15:0]  cov_entry_stamp;
    wire [4:0]   cov_entry_hyp;
    wire         cov_entry_take;
    wire         cov_entry_done;
    wire         cov_busy;

    // queue to solver
    wire         solve_entry_valid;
    wire [3:0]   solve_entry;
    wire         solve_entry_channel;
    wire [15:0]  solve_entry_stamp;
    wire [4:0]   solve_entry_hyp;
    wire [7:0]   solve_entry_tag;
    wire         solve_entry_release;
    wire         queue_empty;
    wire         solver_busy;

    // beam slots
    wire         free_slot_valid;
    wire [5:0]   free_slot;
    wire         slot_claim;
    wire         slot_start;
    wire [5:0]   slot_start_id;

    // memory test
    wire         test_control_write;
    wire [31:0]  test_control_data;
    wire [31:0]  test_status;
    wire [31:0]  test_fail;
    wire [15:0]  test_cycles;
    wire         test_busy;
    wire         memory_block;
    wire         writer_restart;
    wire         writer_empty;
    wire         table_loaded;
    wire         beam_busy;
    wire         test_select;
    wire [5:0]   test_enable;
    wire         test_write;
    wire [9:0]   test_addr;
    wire         test_value;
    wire         test_checker;
    wire [5:0]   test_invert;
    wire [5:0]   mismatch;
    wire [35:0]  mismatch_bit;

    // Searches wait for a complete reference table after a memory test
    wire search_allowed = search_enable & table_loaded;

    // register the idle flag, because it also crosses to the register clock
    reg core_idle_q;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            core_idle_q <= 1'b1;
        else
            core_idle_q <= !search_enable && !search_req_valid && !corr_busy
                           && queue_empty && !cov_busy && !solver_busy && !test_busy;
    end

    assign core_idle = core_idle_q;

    snapshot_writer u_writer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .snap_valid(snap_valid),
        .snap_ready(snap_ready),
        .snap_channel(snap_channel),
        .snap_data(snap_data),
        .search_enable(search_allowed),
        .hold(test_busy),
        .restart(writer_restart),
        .empty(writer_empty),
        .ring_we(writer_ring_we),
        .ring_addr(writer_ring_addr),
        .ring_wdata(writer_ring_wdata),
        .search_req_valid(search_req_valid),
        .search_req_channel(search_req_channel),
        .search_req_stamp(search_req_stamp),
        .search_req_take(search_req_take),
        .written_stamp0(written_stamp0),
        .written_stamp1(written_stamp1),
        .filling(filling)
    );

    correlator #(
        .LANES(LANES),
        .HYPOTHESES(HYPOTHESES)
    ) u_corr (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .search_req_valid(search_req_valid),
        .search_req_channel(search_req_channel),
        .search_req_stamp(search_req_stamp),
        .search_req_take(search_req_take),
        .ring_req(corr_ring_req),
        .ring_addr(corr_ring_addr),
        .ring_gnt(corr_ring_gnt),
        .ring_rdata(ring_rdata),
        .ref_req(corr_ref_req),
        .ref_addr(corr_ref_addr),
        .ref_gnt(corr_ref_gnt),
        .ref_rdata(ref_rdata),
        .search_start(search_start),
        .search_channel(search_channel),
        .search_stamp(search_stamp),
        .metric_valid(metric_valid),
        .metric_hyp(metric_hyp),
        .metric_value(metric_value),
        .search_done(search_done),
        .busy(corr_busy),
        .corr_cycles(corr_cycles)
    );

    detector #(
        .HYPOTHESES(HYPOTHESES)
    ) u_detect (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .search_enable(search_allowed),
        .threshold(threshold),
        .search_start(search_start),
        .search_channel(search_channel),
        .search_stamp(search_stamp),
        .metric_valid(metric_valid),
        .metric_hyp(metric_hyp),
        .metric_value(metric_value),
        .search_done(search_done),
        .cov_entry_valid(cov_entry_valid),
        .cov_entry(cov_entry),
        .cov_entry_channel(cov_entry_channel),
        .cov_entry_stamp(cov_entry_stamp),
        .cov_entry_hyp(cov_entry_hyp),
        .cov_entry_take(cov_entry_take),
        .cov_entry_done(cov_entry_done),
        .solve_entry_valid(solve_entry_valid),
        .solve_entry(solve_entry),
        .solve_entry_channel(solve_entry_channel),
        .solve_entry_stamp(solve_entry_stamp),
        .solve_entry_hyp(solve_entry_hyp),
        .solve_entry_tag(solve_entry_tag),
        .solve_entry_release(solve_entry_release),
        .queue_empty(queue_empty),
        .candidates(candidates),
        .drops_full(drops_full),
        .peak_metric(peak_metric),
        .peak_hyp(peak_hyp),
        .peak_channel(peak_channel),
        .peak_stamp(peak_stamp)
    );

    covariance u_cov (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .entry_valid(cov_entry_valid),
        .entry(cov_entry),
        .entry_channel(cov_entry_channel),
        .entry_stamp(cov_entry_stamp),
        .entry_hyp(cov_entry_hyp),
        .entry_take(cov_entry_take),
        .entry_done(cov_entry_done),
        .ring_req(cov_ring_req),
        .ring_addr(cov_ring_addr),
        .ring_gnt(cov_ring_gnt),
        .ring_rdata(ring_rdata),
        .ref_req(cov_ref_req),
        .ref_addr(cov_ref_addr),
        .ref_gnt(cov_ref_gnt),
        .ref_rdata(ref_rdata),
        .ram_req(cov_covram_req),
        .ram_we(cov_covram_we),
        .ram_addr(cov_covram_addr),
        .ram_wdata(cov_covram_wdata),
        .ram_gnt(cov_covram_gnt),
        .ram_rdata(covram_rdata),
        .busy(cov_busy)
    );

    solver u_solver (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .load_shift(load_shift),
        .written_stamp0(written_stamp0),
        .written_stamp1(written_stamp1),
        .entry_valid(solve_entry_valid),
        .entry(solve_entry),
        .entry_channel(solve_entry_channel),
        .entry_stamp(solve_entry_stamp),
        .entry_hyp(solve_entry_hyp),
        .entry_tag(solve_entry_tag),
        .entry_release(solve_entry_release),
        .covram_req(solver_covram_req),
        .covram_addr(solver_covram_addr),
        .covram_gnt(solver_covram_gnt),
        .covram_rdata(covram_rdata),
        .factor_req(solver_factor_req),
        .factor_we(solver_factor_we),
        .factor_half(solver_factor_half),
        .factor_first(solver_factor_first),
        .factor_addr(solver_factor_addr),
        .factor_wdata(solver_factor_wdata),
        .factor_gnt(solver_factor_gnt),
        .factor_rdata(factor_rdata),
        .free_slot_valid(free_slot_valid),
        .free_slot(free_slot),
        .slot_claim(slot_claim),
        .slot_start(slot_start),
        .slot_start_id(slot_start_id),
        .busy(solver_busy),
        .drops_late(drops_late),
        .solve_step(solve_step)
    );

    beam_unit u_beam (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .beam_shift(beam_shift),
        .soft_shift(soft_shift),
        .written_stamp0(written_stamp0),
        .written_stamp1(written_stamp1),
        .free_slot_valid(free_slot_valid),
        .free_slot(free_slot),
        .slot_claim(slot_claim),
        .slot_start(slot_start),
        .slot_start_id(slot_start_id),
        .ring_req(beam_ring_req),
        .ring_addr(beam_ring_addr),
        .ring_gnt(beam_ring_gnt),
        .ring_rdata(ring_rdata),
        .factor_req(beam_factor_req),
        .factor_we(beam_factor_we),
        .factor_addr(beam_factor_addr),
        .factor_wdata(beam_factor_wdata),
        .factor_gnt(beam_factor_gnt),
        .factor_rdata(factor_rdata),
        .beam_valid(beam_valid),
        .beam_ready(beam_ready),
        .beam_i(beam_i),
        .beam_q(beam_q),
        .beam_soft(beam_soft),
        .beam_tag(beam_tag),
        .beam_doppler(beam_doppler),
        .beam_stamp(beam_stamp),
        .beam_channel(beam_channel),
        .beam_first(beam_first),
        .beam_last(beam_last),
        .beam_error(beam_error),
        .overruns(overruns),
        .beams_done(beams_done),
        .latency_min(latency_min),
        .latency_max(latency_max),
        .beam_busy(beam_busy)
    );

    register_block u_regs (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_side_rst_n),
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .search_enable(search_enable),
        .threshold(threshold),
        .load_shift(load_shift),
        .beam_shift(beam_shift),
        .soft_shift(soft_shift),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_wdata(table_wdata),
        .core_idle(core_idle),
        .filling(filling),
        .candidates(candidates),
        .drops_full(drops_full),
        .drops_late(drops_late),
        .overruns(overruns),
        .corr_cycles(corr_cycles),
        .solve_step(solve_step),
        .latency_min(latency_min),
        .latency_max(latency_max),
        .beams_done(beams_done),
        .peak_metric(peak_metric),
        .peak_hyp(peak_hyp),
        .peak_channel(peak_channel),
        .peak_stamp(peak_stamp),
        .test_control_write(test_control_write),
        .test_control_data(test_control_data),
        .test_status(test_status),
        .test_fail(test_fail),
        .test_cycles(test_cycles)
    );

    memory_test u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .control_write(test_control_write),
        .control_data(test_control_data),
        .core_idle(core_idle_q),
        .beam_busy(beam_busy),
        .table_write(table_we),
        .writer_empty(writer_empty),
        .busy(test_busy),
        .memory_block(memory_block),
        .writer_restart(writer_restart),
        .table_loaded(table_loaded),
        .test_select(test_select),
        .test_enable(test_enable),
        .test_write(test_write),
        .test_addr(test_addr),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_invert(test_invert),
        .mismatch(mismatch),
        .mismatch_bit(mismatch_bit),
        .status_word(test_status),
        .fail_word(test_fail),
        .cycles(test_cycles)
    );

    // ring: writer, correlator, covariance, beam
    wire         ring_en;
    wire         ring_we;
    wire [9:0]   ring_addr;
    wire [191:0] ring_wdata;
    wire [3:0]   ring_gnt;

    ram_arbiter #(
        .PORTS(4),
        .ADDR_BITS(10),
        .DATA_BITS(192)
    ) u_ring_arbiter (
        .req({beam_ring_req, cov_ring_req, corr_ring_req, writer_ring_we} & {4{!memory_block}}),
        .we({3'b000, 1'b1}),
        .addr({beam_ring_addr, cov_ring_addr, corr_ring_addr, writer_ring_addr}),
        .wdata({576'd0, writer_ring_wdata}),
        .gnt(ring_gnt),
        .mem_en(ring_en),
        .mem_we(ring_we),
        .mem_addr(ring_addr),
        .mem_wdata(ring_wdata)
    );

    assign corr_ring_gnt = ring_gnt[1];
    assign cov_ring_gnt = ring_gnt[2];
    assign beam_ring_gnt = ring_gnt[3];

    sram_1024x64 u_ring0 (
        .clk(clk),
        .scan_en(scan_en),
        .en(ring_en),
        .we(ring_we),
        .addr(ring_addr),
        .wdata(ring_wdata[63:0]),
        .rdata(ring_rdata[63:0]),
        .test_select(test_select),
        .test_enable(test_enable[0]),
        .test_write(test_write),
        .test_addr(test_addr),
        .test_value(test_value),
        .test_checker(test_checker)
    );

    memory_compare u_ring0_compare (
        .clk(clk),
        .scan_en(scan_en),
        .compare_open(test_busy),
        .test_enable(test_enable[0]),
        .test_write(test_write),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_addr_low(test_addr[0]),
        .test_invert(test_invert[0]),
        .rdata(ring_rdata[63:0]),
        .mismatch(mismatch[0]),
        .mismatch_bit(mismatch_bit[5:0])
    );

    sram_1024x64 u_ring1 (
        .clk(clk),
        .scan_en(scan_en),
        .en(ring_en),
        .we(ring_we),
        .addr(ring_addr),
        .wdata(ring_wdata[127:64]),
        .rdata(ring_rdata[127:64]),
        .test_select(test_select),
        .test_enable(test_enable[1]),
        .test_write(test_write),
        .test_addr(test_addr),
        .test_value(test_value),
        .test_checker(test_checker)
    );

    memory_compare u_ring1_compare (
        .clk(clk),
        .scan_en(scan_en),
        .compare_open(test_busy),
        .test_enable(test_enable[1]),
        .test_write(test_write),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_addr_low(test_addr[0]),
        .test_invert(test_invert[1]),
        .rdata(ring_rdata[127:64]),
        .mismatch(mismatch[1]),
        .mismatch_bit(mismatch_bit[11:6])
    );

    sram_1024x64 u_ring2 (
        .clk(clk),
        .scan_en(scan_en),
        .en(ring_en),
        .we(ring_we),
        .addr(ring_addr),
        .wdata(ring_wdata[191:128]),
        .rdata(ring_rdata[191:128]),
        .test_select(test_select),
        .test_enable(test_enable[2]),
        .test_write(test_write),
        .test_addr(test_addr),
        .test_value(test_value),
        .test_checker(test_checker)
    );

    memory_compare u_ring2_compare (
        .clk(clk),
        .scan_en(scan_en),
        .compare_open(test_busy),
        .test_enable(test_enable[2]),
        .test_write(test_write),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_addr_low(test_addr[0]),
        .test_invert(test_invert[2]),
        .rdata(ring_rdata[191:128]),
        .mismatch(mismatch[2]),
        .mismatch_bit(mismatch_bit[17:12])
    );

    // reference: table load, correlator, covariance
    wire        ref_en;
    wire        ref_we;
    wire [7:0]  ref_addr;
    wire [63:0] ref_wdata;
    wire [2:0]  ref_gnt;

    ram_arbiter #(
        .PORTS(3),
        .ADDR_BITS(8),
        .DATA_BITS(64)
    ) u_ref_arbiter (
        .req({cov_ref_req, corr_ref_req, table_we}),
        .we({2'b00, 1'b1}),
        .addr({cov_ref_addr, corr_ref_addr, table_addr}),
        .wdata({128'd0, table_wdata}),
        .gnt(ref_gnt),
        .mem_en(ref_en),
        .mem_we(ref_we),
        .mem_addr(ref_addr),
        .mem_wdata(ref_wdata)
    );

    assign corr_ref_gnt = ref_gnt[1];
    assign cov_ref_gnt = ref_gnt[2];

    sram_256x64 u_ref_ram (
        .clk(clk),
        .scan_en(scan_en),
        .en(ref_en),
        .we(ref_we),
        .addr(ref_addr),
        .wdata(ref_wdata),
        .rdata(ref_rdata),
        .test_select(test_select),
        .test_enable(test_enable[5]),
        .test_write(test_write),
        .test_addr(test_addr[7:0]),
        .test_value(test_value),
        .test_checker(test_checker)
    );

    memory_compare u_ref_ram_compare (
        .clk(clk),
        .scan_en(scan_en),
        .compare_open(test_busy),
        .test_enable(test_enable[5]),
        .test_write(test_write),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_addr_low(test_addr[0]),
        .test_invert(test_invert[5]),
        .rdata(ref_rdata),
        .mismatch(mismatch[5]),
        .mismatch_bit(mismatch_bit[35:30])
    );

    // covariance: solver, then covariance unit
    wire        covram_en;
    wire        covram_we;
    wire [8:0]  covram_addr;
    wire [63:0] covram_wdata;
    wire [1:0]  covram_gnt;

    ram_arbiter #(
        .PORTS(2),
        .ADDR_BITS(9),
        .DATA_BITS(64)
    ) u_covram_arbiter (
        .req({cov_covram_req, solver_covram_req}),
        .we({cov_covram_we, 1'b0}),
        .addr({cov_covram_addr, solver_covram_addr}),
        .wdata({cov_covram_wdata, 64'd0}),
        .gnt(covram_gnt),
        .mem_en(covram_en),
        .mem_we(covram_we),
        .mem_addr(covram_addr),
        .mem_wdata(covram_wdata)
    );

    assign solver_covram_gnt = covram_gnt[0];
    assign cov_covram_gnt = covram_gnt[1];

    sram_512x64 u_cov_ram (
        .clk(clk),
        .scan_en(scan_en),
        .en(covram_en),
        .we(covram_we),
        .addr(covram_addr),
        .half_we(2'b11),
        .wdata(covram_wdata),
        .rdata(covram_rdata),
        .test_select(test_select),
        .test_enable(test_enable[3]),
        .test_write(test_write),
        .test_addr(test_addr[8:0]),
        .test_value(test_value),
        .test_checker(test_checker)
    );

    memory_compare u_cov_ram_compare (
        .clk(clk),
        .scan_en(scan_en),
        .compare_open(test_busy),
        .test_enable(test_enable[3]),
        .test_write(test_write),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_addr_low(test_addr[0]),
        .test_invert(test_invert[3]),
        .rdata(covram_rdata),
        .mismatch(mismatch[3]),
        .mismatch_bit(mismatch_bit[23:18])
    );

    // factor: the solver while it asks to go first, the beam unit, then the solver
    wire        factor_en;
    wire        factor_we;
    wire [1:0]  factor_half;
    wire [8:0]  factor_addr;
    wire [63:0] factor_wdata;
    wire        solver_factor_wins = solver_factor_req && (solver_factor_first || !beam_factor_req);

    assign solver_factor_gnt = solver_factor_wins;
    assign beam_factor_gnt = beam_factor_req && !solver_factor_wins;
    assign factor_en = solver_factor_req || beam_factor_req;
    assign factor_we = solver_factor_wins ? solver_factor_we : beam_factor_we;
    assign factor_half = solver_factor_wins ? solver_factor_half : 2'b11;
    assign factor_addr = solver_factor_wins ? solver_factor_addr : beam_factor_addr;
    assign factor_wdata = solver_factor_wins ? solver_factor_wdata : beam_factor_wdata;

    sram_512x64 u_factor_ram (
        .clk(clk),
        .scan_en(scan_en),
        .en(factor_en),
        .we(factor_we),
        .half_we(factor_half),
        .addr(factor_addr),
        .wdata(factor_wdata),
        .rdata(factor_rdata),
        .test_select(test_select),
        .test_enable(test_enable[4]),
        .test_write(test_write),
        .test_addr(test_addr[8:0]),
        .test_value(test_value),
        .test_checker(test_checker)
    );

    memory_compare u_factor_ram_compare (
        .clk(clk),
        .scan_en(scan_en),
        .compare_open(test_busy),
        .test_enable(test_enable[4]),
        .test_write(test_write),
        .test_value(test_value),
        .test_checker(test_checker),
        .test_addr_low(test_addr[0]),
        .test_invert(test_invert[4]),
        .rdata(factor_rdata),
        .mismatch(mismatch[4]),
        .mismatch_bit(mismatch_bit[29:24])
    );

endmodule
