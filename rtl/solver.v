// Weight solver

module solver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  load_shift,
    input  wire [15:0] written_stamp0,
    input  wire [15:0] written_stamp1,

    input  wire        entry_valid,
    input  wire [3:0]  entry,
    input  wire        entry_channel,
    input  wire [15:0] entry_stamp,
    input  wire [4:0]  entry_hyp,
    input  wire [7:0]  entry_tag,
    output reg         entry_release,

    output wire        covram_req,
    output wire [8:0]  covram_addr,
    input  wire        covram_gnt,
    input  wire [63:0] covram_rdata,

    output wire        factor_req,
    output wire        factor_we,
    output wire [1:0]  factor_half,
    output wire        factor_first,
    output wire [8:0]  factor_addr,
    output wire [63:0] factor_wdata,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        factor_gnt,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [63:0] factor_rdata,

    input  wire        free_slot_valid,
    input  wire [5:0]  free_slot,
    output reg         slot_claim,
    output reg         slot_start,
    output reg  [5:0]  slot_start_id,

    output reg         busy,
    output reg  [15:0] drops_late,
    output reg  [7:0]  solve_step
);

    // unit states
    localparam [3:0] S_IDLE   = 4'd0;
    localparam [3:0] S_WAIT   = 4'd1;
    localparam [3:0] S_CLAIM  = 4'd2;
    localparam [3:0] S_SCAN   = 4'd3;
    localparam [3:0] S_SCALE  = 4'd4;
    localparam [3:0] S_FACTOR = 4'd5;
    localparam [3:0] S_LOAD   = 4'd6;
    localparam [3:0] S_SUBST  = 4'd7;
    localparam [3:0] S_FETCH  = 4'd8;
    localparam [3:0] S_WRITE  = 4'd9;
    localparam [3:0] S_START  = 4'd10;
    localparam [3:0] S_DROP   = 4'd11;

    // factorization steps of one column
    localparam [2:0] C_DIAG  = 3'd0;
    localparam [2:0] C_DWAIT = 3'd1;
    localparam [2:0] C_ROOT  = 3'd2;
    localparam [2:0] C_NORM  = 3'd3;
    localparam [2:0] C_RECIP = 3'd4;
    localparam [2:0] C_ROWS  = 3'd5;
    localparam [2:0] C_RWAIT = 3'd6;

    // operation kinds
    localparam [2:0] K_MAC  = 3'd0;
    localparam [2:0] K_DIAG = 3'd1;
    localparam [2:0] K_PEAK = 3'd2;
    localparam [2:0] K_RHS  = 3'd3;
    localparam [2:0] K_ROT  = 3'd4;
    localparam [2:0] K_COPY = 3'd5;

    // partial sum start values
    localparam [1:0] B_COV = 2'd0;
    localparam [1:0] B_RHS = 2'd1;
    localparam [1:0] B_Y   = 2'd2;

    // merge targets
    localparam [1:0] T_DIAG    = 2'd0;
    localparam [1:0] T_LOWER   = 2'd1;
    localparam [1:0] T_UNKNOWN = 2'd2;

    // index helpers
    function [4:0] lower_index;
        input [2:0] i;
        input [2:0] j;
        reg [4:0] base;
        begin
            case (i)
                3'd2:    base = 5'd1;
                3'd3:    base = 5'd3;
                3'd4:    base = 5'd6;
                3'd5:    base = 5'd10;
                3'd6:    base = 5'd15;
                3'd7:    base = 5'd21;
                default: base = 5'd0;
            endcase
            lower_index = base + {2'd0, j};
        end
    endfunction

    function [5:0] tri_index;
        input [2:0] i;
        input [2:0] j;
        reg [5:0] base;
        begin
            case (i)
                3'd1:    base = 6'd1;
                3'd2:    base = 6'd3;
                3'd3:    base = 6'd6;
                3'd4:    base = 6'd10;
                3'd5:    base = 6'd15;
                3'd6:    base = 6'd21;
                3'd7:    base = 6'd28;
                default: base = 6'd0;
            endcase
            tri_index = base + {3'd0, j};
        end
    endfunction

    // L[m][m-1] of the step that takes unknown u
    function [4:0] loop_index;
        input [3:0] u;
        begin
            case (u)
                4'd1:    loop_index = 5'd0;
                4'd2:    loop_index = 5'd2;
                4'd3:    loop_index = 5'd5;
                4'd4:    loop_index = 5'd9;
                4'd5:    loop_index = 5'd14;
                4'd6:    loop_index = 5'd20;
                4'd7:    loop_index = 5'd27;
                4'd9:    loop_index = 5'd27;
                4'd10:   loop_index = 5'd20;
                4'd11:   loop_index = 5'd14;
                4'd12:   loop_index = 5'd9;
                4'd13:   loop_index = 5'd5;
                4'd14:   loop_index = 5'd2;
                default: loop_index = 5'd0;
            endcase
        end
    endfunction

    // Word and half of each entry of L in the factor macro's workspace. Each
    // loop operand shares its word with the update entry of the cycle in
    // which both are needed, so that no cycle of a pass needs two words.
    function [4:0] factor_place;
        input [4:0] e;
        begin
            case (e)
                5'd0:    factor_place = {4'd0, 1'b0};
                5'd27:   factor_place = {4'd0, 1'b1};
                5'd2:    factor_place = {4'd1, 1'b0};
                5'd15:   factor_place = {4'd1, 1'b1};
                5'd5:    factor_place = {4'd2, 1'b0};
                5'd16:   factor_place = {4'd2, 1'b1};
                5'd9:    factor_place = {4'd3, 1'b0};
                5'd12:   factor_place = {4'd3, 1'b1};
                5'd14:   factor_place = {4'd4, 1'b0};
                5'd18:   factor_place = {4'd4, 1'b1};
                5'd20:   factor_place = {4'd5, 1'b0};
                5'd23:   factor_place = {4'd5, 1'b1};
                5'd1:    factor_place = {4'd6, 1'b0};
                5'd3:    factor_place = {4'd6, 1'b1};
                5'd4:    factor_place = {4'd7, 1'b0};
                5'd6:    factor_place = {4'd7, 1'b1};
                5'd7:    factor_place = {4'd8, 1'b0};
                5'd8:    factor_place = {4'd8, 1'b1};
                5'd10:   factor_place = {4'd9, 1'b0};
                5'd11:   factor_place = {4'd9, 1'b1};
                5'd13:   factor_place = {4'd10, 1'b0};
                5'd17:   factor_place = {4'd10, 1'b1};
                5'd19:   factor_place = {4'd11, 1'b0};
                5'd21:   factor_place = {4'd11, 1'b1};
                5'd22:   factor_place = {4'd12, 1'b0};
                5'd24:   factor_place = {4'd12, 1'b1};
                5'd25:   factor_place = {4'd13, 1'b0};
                5'd26:   factor_place = {4'd13, 1'b1};
                default: factor_place = {4'd0, 1'b0};
            endcase
        end
    endfunction

    // substitution cycles with a read of a loop operand of its own
    function loop_read_cycle;
        input [6:0] t;
        begin
            case (t)
                7'd5, 7'd8, 7'd12, 7'd29, 7'd37, 7'd40, 7'd44, 7'd61: loop_read_cycle = 1'b1;
                default: loop_read_cycle = 1'b0;
            endcase
        end
    endfunction

    // substitution cycles in which a loop operand is on factor_rdata
    function loop_take_cycle;
        input [6:0] t;
        begin
            case (t)
                7'd7, 7'd10, 7'd14, 7'd18, 7'd23, 7'd27, 7'd31,
                7'd39, 7'd42, 7'd46, 7'd50, 7'd53, 7'd58, 7'd63: loop_take_cycle = 1'b1;
                default: loop_take_cycle = 1'b0;
            endcase
        end
    endfunction

    // Second-multiplier schedule of one substitution pass, earliest deadline
    // first. Slot s issues in cycle s - 6 relative to unknown 0 becoming
    // final. Result {valid, init, start_only, row, term}.
    function [8:0] shadow_op;
        input [4:0] slot;
        begin
            case (slot)
                5'd0:    shadow_op = {3'b111, 3'd0, 3'd0};
                5'd1:    shadow_op = {3'b111, 3'd1, 3'd0};
                5'd6:    shadow_op = {3'b110, 3'd2, 3'd0};
                5'd7:    shadow_op = {3'b110, 3'd3, 3'd0};
                5'd9:    shadow_op = {3'b110, 3'd4, 3'd0};
                5'd10:   shadow_op = {3'b100, 3'd3, 3'd1};
                5'd11:   shadow_op = {3'b100, 3'd4, 3'd1};
                5'd13:   shadow_op = {3'b110, 3'd5, 3'd0};
                5'd14:   shadow_op = {3'b100, 3'd4, 3'd2};
                5'd15:   shadow_op = {3'b100, 3'd5, 3'd1};
                5'd16:   shadow_op = {3'b100, 3'd5, 3'd2};
                5'd17:   shadow_op = {3'b110, 3'd6, 3'd0};
                5'd18:   shadow_op = {3'b100, 3'd5, 3'd3};
                5'd19:   shadow_op = {3'b100, 3'd6, 3'd1};
                5'd20:   shadow_op = {3'b100, 3'd6, 3'd2};
                5'd21:   shadow_op = {3'b100, 3'd6, 3'd3};
                5'd22:   shadow_op = {3'b100, 3'd6, 3'd4};
                5'd23:   shadow_op = {3'b110, 3'd7, 3'd0};
                5'd24:   shadow_op = {3'b100, 3'd7, 3'd1};
                5'd25:   shadow_op = {3'b100, 3'd7, 3'd2};
                5'd26:   shadow_op = {3'b100, 3'd7, 3'd3};
                5'd27:   shadow_op = {3'b100, 3'd7, 3'd4};
                5'd28:   shadow_op = {3'b100, 3'd7, 3'd5};
                default: shadow_op = 9'd0;
            endcase
        end
    endfunction

    // asr(value, code - 13), low 16 bits
    function [15:0] scale_part;
        input [31:0] value;
        input [4:0]  code;
        reg signed [44:0] wide;
        begin
            wide = {value, 13'd0};
            wide = wide >>> code;
            scale_part = wide[15:0];
        end
    endfunction

    // bitlen(value) - 1, the index of the highest set bit
    function [4:0] top_bit;
        input [31:0] value;
        integer n;
        begin
            top_bit = 5'd0;
            for (n = 0; n < 32; n = n + 1) begin
                if (value[n])
                    top_bit = n[4:0];
            end
        end
    endfunction

    // bitlen(value) - 1 of a root, 0 .. 14
    function [3:0] root_top;
        input [14:0] value;
        integer n;
        begin
            root_top = 4'd0;
            for (n = 0; n < 15; n = n + 1) begin
                if (value[n])
                    root_top = n[3:0];
            end
        end
    endfunction

    function [31:0] magnitude;
        input [31:0] value;
        begin
            if (value[31])
                magnitude = ~value + 32'd1;
            else
                magnitude = value;
        end
    endfunction

    function [31:0] clamp32;
        input [36:0] value;
        begin
            if (value[36:31] == 6'b000000 || value[36:31] == 6'b111111)
                clamp32 = value[31:0];
            else if (value[36])
                clamp32 = 32'h80000000;
            else
                clamp32 = 32'h7fffffff;
        end
    endfunction

    // sat(asr(S v, shift + 16), 16) from sum = S[31:16] v + (S[15:0] v)[31:16];
    // the low 16 bits of S[15:0] v never reach it.
    function [15:0] scale_out;
        input [32:0] sum;
        input [3:0]  shift;
        reg signed [32:0] shifted;
        begin
            shifted = $signed(sum) >>> shift;
            if (shifted[32:15] == 18'h00000 || shifted[32:15] == 18'h3ffff)
                scale_out = shifted[15:0];
            else if (shifted[32])
                scale_out = 16'h8000;
            else
                scale_out = 16'h7fff;
        end
    endfunction

    // control registers
    reg [3:0]  state;
    reg [3:0]  next_state;
    reg [2:0]  step;
    reg [2:0]  col;
    reg [2:0]  row;
    reg [2:0]  term;
    reg [4:0]  count;
    reg [6:0]  tick;
    reg [2:0]  word;
    reg [8:0]  entry_base;
    reg [8:0]  factor_address;
    reg        gate_on;

    reg        q_valid;
    reg        q_read;
    reg [8:0]  q_addr;
    reg        p0_valid;
    reg        p1_valid;
    reg        p2_valid;
    reg        m_valid;
    reg [1:0]  m_target;
    reg        l2_valid;
    reg [3:0]  l2_select;
    reg [1:0]  l2_target;
    reg        l3_valid;
    reg [1:0]  l3_target;
    reg        l0_go;
    reg        issue_p0;
    reg        issue_p1;
    reg        issue_p2;

    reg        l_read1;
    reg        l_read2;
    reg        l_half1;
    reg        l_half2;

    reg        final_pulse;
    reg        step_armed;
    reg [7:0]  step_count;

    // Operation stages: q memory request, p0 operand select, p1 products,
    // p2 partial sums, m merge, l2 reciprocal product, l3 output. The loop
    // product of the recurrence (l0) shares the l2 multipliers.
    reg [2:0]  q_kind;
    reg [4:0]  q_a;
    reg        q_b_unknown;
    reg [2:0]  q_b;
    reg        q_conj_a;
    reg        q_conj_b;
    reg        q_init;
    reg        q_start_only;
    reg        q_acc_sel;
    reg        q_last;
    reg [1:0]  q_base;
    reg        q_diag;
    reg [2:0]  q_row;
    reg        q_lower;
    reg [4:0]  q_dest;

    reg [2:0]  p0_kind;
    reg [4:0]  p0_a;
    reg        p0_b_unknown;
    reg [2:0]  p0_b;
    reg        p0_conj_a;
    reg        p0_conj_b;
    reg        p0_init;
    reg        p0_start_only;
    reg        p0_acc_sel;
    reg        p0_last;
    reg [1:0]  p0_base;
    reg        p0_diag;
    reg [2:0]  p0_row;
    reg        p0_lower;
    reg [4:0]  p0_dest;

    reg [2:0]  p1_kind;
    reg        p1_conj_a;
    reg        p1_conj_b;
    reg        p1_init;
    reg        p1_start_only;
    reg        p1_acc_sel;
    reg        p1_last;
    reg [1:0]  p1_base;
    reg        p1_diag;
    reg [2:0]  p1_row;
    reg        p1_lower;
    reg [4:0]  p1_dest;

    reg        p2_init;
    reg        p2_start_only;
    reg        p2_acc_sel;
    reg        p2_last;
    reg        p2_scale13;
    reg        p2_conj_b;
    reg        p2_lower;
    reg [4:0]  p2_dest;

    reg        m_from_y;
    reg        m_acc_sel;
    reg        m_loop;
    reg [4:0]  m_dest;
    reg [4:0]  l2_dest;
    reg [4:0]  l3_dest;

    // datapath registers
    reg [31:0] l_hold;
    reg [31:0] unknown [0:7];
    reg [14:0] reciprocal [0:7];
    reg [3:0]  post_shift [0:7];

    reg [15:0] op_a_i;
    reg [15:0] op_a_q;
    reg [15:0] op_b_i;
    reg [16:0] op_a_sum;
    reg [16:0] op_b_diff;
    reg [16:0] op_b_sum;
    reg [32:0] shadow_real;
    reg [32:0] shadow_imag;
    reg [15:0] base_i;
    reg [15:0] base_q;
    reg [34:0] acc0_i;
    reg [34:0] acc0_q;
    reg [34:0] acc1_i;
    reg [34:0] acc1_q;
    // merged sum; also the maxima of the scan and D for the square root
    reg [31:0] merged_i;
    reg [31:0] merged_q;
    reg [32:0] prod_i;
    reg [32:0] prod_q;
    reg [15:0] newest_i;
    reg [15:0] newest_q;
    reg [31:0] step_lower;
    reg [15:0] step_recip;
    reg [3:0]  step_shift;
    reg        step_conj;
    reg [4:0]  escale;
    reg [4:0]  fscale;
    reg [15:0] delta;
    reg [16:0] remainder;
    reg [14:0] root;
    reg [16:0] quotient;

    // ramp deadline
    wire [15:0] written = entry_channel ? written_stamp1 : written_stamp0;
    wire [15:0] age = written - entry_stamp;
    wire        late = age >= 16'd500;

    // operation stage flow
    wire q_take = q_valid & (~q_read | covram_gnt);
    wire q_open = ~q_valid | q_take;
    wire pipe_busy = q_valid | p0_valid | p1_valid | p2_valid | m_valid | l2_valid | l3_valid;

    // column bounds
    wire [2:0] last_term = (col == 3'd0) ? 3'd0 : col - 3'd1;
    wire       term_last = term == last_term;

    // substitution phase
    wire       tick_forward = tick < 7'd32;
    wire       tick_back = tick > 7'd32 && tick < 7'd61;
    wire [4:0] shadow_slot = tick[4:0];
    wire [8:0] shadow = shadow_op(shadow_slot);
    wire       shadow_valid = shadow[8] & (tick_forward | tick_back);
    wire [2:0] shadow_row = shadow[5:3];
    wire [2:0] shadow_term = shadow[2:0];
    wire       preload = tick[1:0] == 2'd3 && tick < 7'd64;
    wire [3:0] preload_u = tick[5:2];
    wire [2:0] preload_index = preload_u[3] ? 3'd7 - preload_u[2:0] : preload_u[2:0];
    wire       loop_read = state == S_SUBST && loop_read_cycle(tick);
    wire       loop_take = state == S_SUBST && loop_take_cycle(tick);
    wire [6:0] loop_read_ahead = tick + 7'd1;
    wire [6:0] loop_take_behind = tick - 7'd1;
    wire [4:0] loop_read_place = factor_place(loop_index(loop_read_ahead[5:2]));
    wire [4:0] loop_take_place = factor_place(loop_index(loop_take_behind[5:2]));
    wire       merge_go = tick[1:0] == 2'd0 && tick >= 7'd4 && tick <= 7'd64;
    wire [3:0] merge_u = tick[5:2] - 4'd1;

    // next operation
    reg        issue_ready;
    reg        n_lneed;
    reg        n_read;
    reg [5:0]  n_offset;
    reg [2:0]  n_kind;
    reg [4:0]  n_a;
    reg        n_b_unknown;
    reg [2:0]  n_b;
    reg        n_conj_a;
    reg        n_conj_b;
    reg        n_init;
    reg        n_start_only;
    reg        n_acc_sel;
    reg        n_last;
    reg [1:0]  n_base;
    reg        n_diag;
    reg [2:0]  n_row;
    reg        n_lower;
    reg [4:0]  n_dest;

    always @(*) begin
        issue_ready = 1'b0;
        n_lneed = 1'b0;
        n_read = 1'b0;
        n_offset = 6'd0;
        n_kind = K_MAC;
        n_a = 5'd0;
        n_b_unknown = 1'b0;
        n_b = 3'd0;
        n_conj_a = 1'b0;
        n_conj_b = 1'b0;
        n_init = 1'b0;
        n_start_only = 1'b0;
        n_acc_sel = 1'b0;
        n_last = 1'b0;
        n_base = B_COV;
        n_diag = 1'b0;
        n_row = 3'd0;
        n_lower = 1'b0;
        n_dest = 5'd0;
        case (state)
            S_SCAN: begin
                issue_ready = q_open & ~count[4];
                n_read = 1'b1;
                n_kind = count[3] ? K_PEAK : K_DIAG;
                n_offset = count[3] ? 6'd36 + {3'd0, count[2:0]} : tri_index(count[2:0], count[2:0]);
            end
            S_LOAD: begin
                issue_ready = q_open & ~count[3];
                n_read = 1'b1;
                n_kind = K_RHS;
                n_offset = 6'd36 + {3'd0, count[2:0]};
                n_row = count[2:0];
            end
            S_FACTOR: begin
                n_conj_b = 1'b1;
                n_init = term == 3'd0;
                n_read = term == 3'd0;
                n_start_only = col == 3'd0;
                n_last = term_last;
                n_b = term;
                if (step == C_DIAG) begin
                    issue_ready = q_open;
                    n_lneed = col != 3'd0;
                    n_offset = tri_index(col, col);
                    n_a = lower_index(col, term);
                    n_diag = 1'b1;
                end else if (step == C_ROOT) begin
                    issue_ready = q_open & ({2'd0, col} > count);
                    n_lneed = {2'd0, col} > count;
                    n_read = 1'b0;
                    n_kind = K_COPY;
                    n_a = lower_index(col, count[2:0]);
                    n_row = count[2:0];
                end else if (step == C_ROWS) begin
                    issue_ready = q_open;
                    n_lneed = col != 3'd0;
                    n_offset = tri_index(row, col);
                    n_a = lower_index(row, term);
                    n_b_unknown = 1'b1;
                    n_lower = 1'b1;
                    n_dest = lower_index(row, col);
                end
            end
            S_SUBST: begin
                issue_ready = shadow_valid;
                n_lneed = shadow_valid & ~shadow[6];
                n_init = shadow[7];
                n_start_only = shadow[6];
                n_acc_sel = shadow_row[0];
                n_b_unknown = 1'b1;
                if (tick_forward) begin
                    n_a = lower_index(shadow_row, shadow_term);
                    n_b = shadow_term;
                    n_base = B_RHS;
                    n_row = shadow_row;
                end else begin
                    n_a = lower_index(3'd7 - shadow_term, 3'd7 - shadow_row);
                    n_b = 3'd7 - shadow_term;
                    n_base = B_Y;
                    n_row = 3'd7 - shadow_row;
                    n_conj_a = 1'b1;
                end
            end
            S_FETCH: begin
                issue_ready = q_open & (count == 5'd0);
                n_read = 1'b1;
                n_kind = K_ROT;
                n_offset = 6'd44;
            end
            default: begin
                issue_ready = 1'b0;
            end
        endcase
    end

    // Factor port. Every access to L goes ahead of the beam unit, so an
    // operation that needs an entry waits only for a write of another entry.
    wire        l_write = l3_valid && l3_target == T_LOWER;
    wire        l_read = n_lneed && (state == S_SUBST || q_open) && !l_write;
    wire        issue = issue_ready && !(n_lneed && l_write);
    wire        weight_write = state == S_WRITE;
    wire [4:0]  l_read_place = factor_place(n_a);
    wire [4:0]  l_write_place = factor_place(l3_dest);
    wire [3:0]  l_word = l_write ? l_write_place[4:1] : loop_read ? loop_read_place[4:1] : l_read_place[4:1];

    // unit state
    always @(*) begin
        next_state = state;
        case (state)
            S_IDLE: begin
                if (entry_valid)
                    next_state = S_WAIT;
            end
            S_WAIT: begin
                if (late)
                    next_state = S_DROP;
                else if (free_slot_valid)
                    next_state = S_CLAIM;
            end
            S_CLAIM: begin
                next_state = S_SCAN;
            end
            S_SCAN: begin
                if (count == 5'd16 && !pipe_busy)
                    next_state = S_SCALE;
            end
            S_SCALE: begin
                if (count == 5'd2)
                    next_state = S_FACTOR;
            end
            S_FACTOR: begin
                if (step == C_RECIP && count == 5'd17 && col == 3'd7)
                    next_state = S_LOAD;
            end
            S_LOAD: begin
                if (count == 5'd8 && !pipe_busy)
                    next_state = S_SUBST;
            end
            S_SUBST: begin
                if (tick == 7'd68)
                    next_state = S_FETCH;
            end
            S_FETCH: begin
                if (count == 5'd1 && !pipe_busy)
                    next_state = S_WRITE;
            end
            S_WRITE: begin
                if (factor_gnt && word == 3'd6)
                    next_state = S_START;
            end
            S_START: begin
                next_state = S_IDLE;
            end
            S_DROP: begin
                next_state = S_IDLE;
            end
            default: begin
                next_state = S_IDLE;
            end
        endcase
    end

    // Stop the control clock while the unit is idle and no entry waits,
    // because no control register changes then. control_open equals
    // state != S_IDLE but is set by the reset, so that the gate is open
    // during reset and a simulation that starts in reset clears these
    // registers too.
    reg  control_open;
    wire control_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            control_open <= 1'b1;
        else
            control_open <= next_state != S_IDLE;
    end

    clock_gate u_control_gate (
        .clk(clk),
        .enable(control_open || entry_valid),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    // control
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            step <= C_DIAG;
            col <= 3'd0;
            row <= 3'd0;
            term <= 3'd0;
            count <= 5'd0;
            tick <= 7'd0;
            word <= 3'd0;
            entry_base <= 9'd0;
            factor_address <= 9'd0;
            gate_on <= 1'b0;
            busy <= 1'b0;
            slot_claim <= 1'b0;
            slot_start <= 1'b0;
            slot_start_id <= 6'd0;
            entry_release <= 1'b0;
            drops_late <= 16'd0;
            q_valid <= 1'b0;
            q_read <= 1'b0;
            q_addr <= 9'd0;
            p0_valid <= 1'b0;
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            m_valid <= 1'b0;
            m_target <= T_DIAG;
            l2_valid <= 1'b0;
            l2_select <= 4'd0;
            l2_target <= T_DIAG;
            l3_valid <= 1'b0;
            l3_target <= T_DIAG;
            l0_go <= 1'b0;
            issue_p0 <= 1'b0;
            issue_p1 <= 1'b0;
            issue_p2 <= 1'b0;
            l_read1 <= 1'b0;
            l_read2 <= 1'b0;
            l_half1 <= 1'b0;
            l_half2 <= 1'b0;
        end else begin
            state <= next_state;
            busy <= next_state != S_IDLE;
            slot_claim <= next_state == S_CLAIM;
            slot_start <= next_state == S_START;
            entry_release <= next_state == S_START || next_state == S_DROP;
            gate_on <= next_state == S_CLAIM || next_state == S_SCAN || next_state == S_SCALE
                       || next_state == S_LOAD || next_state == S_FACTOR || next_state == S_SUBST
                       || next_state == S_FETCH;
            tick <= (state == S_SUBST) ? tick + 7'd1 : 7'd0;

            // take, drop and claim
            if (state == S_IDLE && entry_valid)
                entry_base <= {entry, 5'd0} + {1'b0, entry, 4'd0};
            if (state == S_WAIT && late && drops_late != 16'hffff)
                drops_late <= drops_late + 16'd1;
            if (state == S_CLAIM)
                slot_start_id <= free_slot;

            // step counters
            if (state != next_state) begin
                count <= 5'd0;
            end else begin
                case (state)
                    S_SCAN: begin
                        if (issue)
                            count <= count + 5'd1;
                    end
                    S_SCALE: begin
                        count <= count + 5'd1;
                    end
                    S_LOAD: begin
                        if (issue)
                            count <= count + 5'd1;
                    end
                    S_FETCH: begin
                        if (issue)
                            count <= 5'd1;
                    end
                    default: begin
                        count <= count;
                    end
                endcase
            end

            // column sequence
            if (state == S_SCALE && next_state == S_FACTOR) begin
                step <= C_DIAG;
                col <= 3'd0;
                term <= 3'd0;
            end
            if (state == S_FACTOR) begin
                case (step)
                    C_DIAG: begin
                        if (issue) begin
                            term <= term + 3'd1;
                            if (term_last) begin
                                term <= 3'd0;
                                step <= C_DWAIT;
                            end
                        end
                    end
                    C_DWAIT: begin
                        if (!pipe_busy) begin
                            count <= 5'd0;
                            step <= C_ROOT;
                        end
                    end
                    C_ROOT: begin
                        count <= count + 5'd1;
                        if (count == 5'd14)
                            step <= C_NORM;
                    end
                    C_NORM: begin
                        count <= 5'd0;
                        step <= C_RECIP;
                    end
                    C_RECIP: begin
                        count <= count + 5'd1;
                        if (count == 5'd17) begin
                            count <= 5'd0;
                            row <= col + 3'd1;
                            term <= 3'd0;
                            step <= C_ROWS;
                        end
                    end
                    C_ROWS: begin
                        if (issue) begin
                            term <= term + 3'd1;
                            if (term_last) begin
                                term <= 3'd0;
                                row <= row + 3'd1;
                                if (row == 3'd7)
                                    step <= C_RWAIT;
                            end
                        end
                    end
                    C_RWAIT: begin
                        if (!pipe_busy) begin
                            col <= col + 3'd1;
                            step <= C_DIAG;
                        end
                    end
                    default: begin
                        step <= C_DIAG;
                    end
                endcase
            end

            // weight write
            if (state == S_FETCH)
                factor_address <= {slot_start_id, 3'd0} - {3'd0, slot_start_id};
            if (state == S_WRITE && factor_gnt)
                factor_address <= factor_address + 9'd1;
            if (state == S_WRITE) begin
                if (factor_gnt)
                    word <= word + 3'd1;
            end else begin
                word <= 3'd0;
            end

            // operation stages
            if (issue) begin
                q_valid <= 1'b1;
                q_read <= n_read;
                q_addr <= entry_base + {3'd0, n_offset};
            end else if (q_take) begin
                q_valid <= 1'b0;
                q_read <= 1'b0;
            end
            p0_valid <= q_take;
            issue_p0 <= issue;
            issue_p1 <= issue_p0;
            issue_p2 <= issue_p1;
            p1_valid <= p0_valid;
            p2_valid <= p1_valid & (p1_kind == K_MAC);

            // merge, reciprocal product and output
            if (state == S_SUBST) begin
                m_valid <= merge_go;
                m_target <= T_UNKNOWN;
            end else begin
                m_valid <= p2_valid & p2_last;
                m_target <= (p2_valid && p2_lower) ? T_LOWER : T_DIAG;
            end
            l2_valid <= m_valid & (m_target != T_DIAG);
            l2_select <= {4{m_valid & (m_target != T_DIAG)}};
            l2_target <= m_target;
            l3_valid <= l2_valid;
            l3_target <= l2_target;
            l0_go <= state == S_SUBST && preload && preload_u != 4'd0 && preload_u != 4'd8;

            // track the operand reads of L to their data
            l_read1 <= issue && n_lneed;
            l_half1 <= l_read_place[0];
            l_read2 <= l_read1;
            l_half2 <= l_half1;
        end
    end

    // Longest interval between successive unknowns. The interval counter
    // stops with the control clock, which is harmless, because no interval
    // is measured across an idle unit.
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_pulse <= 1'b0;
            step_armed <= 1'b0;
            step_count <= 8'd0;
            solve_step <= 8'd0;
        end else begin
            final_pulse <= l3_valid & (l3_target == T_UNKNOWN);
            if (final_pulse) begin
                if (step_armed && step_count > solve_step)
                    solve_step <= step_count;
                step_count <= 8'd1;
                step_armed <= 1'b1;
            end else begin
                if (step_count != 8'hff)
                    step_count <= step_count + 8'd1;
                if (state == S_FETCH)
                    step_armed <= 1'b0;
            end
        end
    end

    // memory requests
    assign covram_req = q_valid & q_read;
    assign covram_addr = q_addr;

    wire [63:0] state_word = {22'd0, entry_stamp, entry_tag, entry_hyp, entry_channel, 2'b11, 10'd0};
    reg  [63:0] word_data;

    always @(*) begin
        case (word)
            3'd0:    word_data = {unknown[1], unknown[0]};
            3'd1:    word_data = {unknown[3], unknown[2]};
            3'd2:    word_data = {unknown[5], unknown[4]};
            3'd3:    word_data = {unknown[7], unknown[6]};
            3'd5:    word_data = state_word;
            3'd6:    word_data = {32'd0, base_q, base_i};
            default: word_data = 64'd0;
        endcase
    end


    // Second multiplier, three products per complex product:
    // k1 = bI (aI + aQ), k2 = aI (bQ - bI), k3 = aQ (bI + bQ),
    // real = k1 - k3, imag = k1 + k2. With conj(a), aQ is negated, which
    // gives real = k1 + k3. a conj(b) is formed as conj(conj(a) b),
    // because -bQ - bI reaches 2**16 and would overflow the pre-adder.
    wire [31:0] l_data = l_half2 ? factor_rdata[63:32] : factor_rdata[31:0];
    wire [31:0] a_word = l_read2 ? l_data : l_hold;
    wire [31:0] b_word = p0_b_unknown ? unknown[p0_b] : a_word;
    wire [15:0] a_i = a_word[15:0];
    wire [15:0] a_q = a_word[31:16];
    wire [15:0] b_i = b_word[15:0];
    wire [15:0] b_q = b_word[31:16];
    wire [16:0] a_i_ext = {a_i[15], a_i};
    wire [16:0] a_q_ext = {a_q[15], a_q};
    wire [16:0] b_i_ext = {b_i[15], b_i};
    wire [16:0] b_q_ext = {b_q[15], b_q};
    wire [16:0] a_sum = (p0_conj_a | p0_conj_b) ? a_i_ext - a_q_ext : a_i_ext + a_q_ext;
    wire [16:0] b_diff = b_q_ext - b_i_ext;
    wire [16:0] b_sum = b_i_ext + b_q_ext;

    wire signed [15:0] k_b_i = op_b_i;
    wire signed [15:0] k_a_i = op_a_i;
    wire signed [15:0] k_a_q = op_a_q;
    wire signed [16:0] k_a_sum = op_a_sum;
    wire signed [16:0] k_b_diff = op_b_diff;
    wire signed [16:0] k_b_sum = op_b_sum;
    wire signed [32:0] k1 = k_b_i * k_a_sum;
    wire signed [32:0] k2 = k_a_i * k_b_diff;
    wire signed [32:0] k3 = k_a_q * k_b_sum;
    wire signed [32:0] shadow_real_next = (p1_conj_a | p1_conj_b) ? k1 + k3 : k1 - k3;
    wire signed [32:0] shadow_imag_next = k1 + k2;

    // normalizing shifters on the covariance read data
    wire        scaling = state == S_SCALE;
    wire [4:0]  shift_code = (!scaling && p1_kind == K_RHS) ? fscale : escale;
    wire [15:0] scaled_i = scale_part(scaling ? merged_i : covram_rdata[31:0], shift_code);
    wire [15:0] scaled_q = scale_part(covram_rdata[63:32], shift_code);
    wire [15:0] diag_add = p1_diag ? delta : 16'd0;

    // Partial sums. A sum holds at most seven products below 2**31 in
    // magnitude and a start below 2**29, so it stays within 35 bits.
    wire signed [35:0] acc0_i_ext = {acc0_i[34], acc0_i};
    wire signed [35:0] acc0_q_ext = {acc0_q[34], acc0_q};
    wire signed [35:0] acc1_i_ext = {acc1_i[34], acc1_i};
    wire signed [35:0] acc1_q_ext = {acc1_q[34], acc1_q};
    wire signed [35:0] base_i_ext = {{20{base_i[15]}}, base_i};
    wire signed [35:0] base_q_ext = {{20{base_q[15]}}, base_q};
    wire signed [35:0] start_i = p2_init ? (p2_scale13 ? base_i_ext <<< 13 : base_i_ext <<< 14)
                               : (p2_acc_sel ? acc1_i_ext : acc0_i_ext);
    wire signed [35:0] start_q = p2_init ? (p2_scale13 ? base_q_ext <<< 13 : base_q_ext <<< 14)
                               : (p2_acc_sel ? acc1_q_ext : acc0_q_ext);
    wire signed [35:0] minus_i = p2_start_only ? 36'sd0 : {{3{shadow_real[32]}}, shadow_real};
    wire signed [35:0] minus_q = p2_start_only ? 36'sd0 : {{3{shadow_imag[32]}}, shadow_imag};
    wire signed [35:0] acc_next_i = start_i - minus_i;
    wire signed [35:0] acc_next_q = p2_conj_b ? start_q + minus_q : start_q - minus_q;

    // merge with the loop product, clamped to 32 bits
    wire signed [35:0] y_scaled_i = {{7{newest_i[15]}}, newest_i, 13'd0};
    wire signed [35:0] y_scaled_q = {{7{newest_q[15]}}, newest_q, 13'd0};
    wire signed [35:0] merge_base_i = m_from_y ? y_scaled_i : (m_acc_sel ? acc1_i_ext : acc0_i_ext);
    wire signed [35:0] merge_base_q = m_from_y ? y_scaled_q : (m_acc_sel ? acc1_q_ext : acc0_q_ext);
    wire signed [36:0] loop_i = m_loop ? {{4{prod_i[32]}}, prod_i} : 37'sd0;
    wire signed [36:0] loop_q = m_loop ? {{4{prod_q[32]}}, prod_q} : 37'sd0;
    wire signed [36:0] merge_i = {merge_base_i[35], merge_base_i} - loop_i;
    wire signed [36:0] merge_q = {merge_base_q[35], merge_base_q} - loop_q;

    // loop multiplier: L times the newest unknown, then the sum times v
    wire signed [16:0] ma0 = l2_select[0] ? {merged_i[31], merged_i[31:16]} : {step_lower[15], step_lower[15:0]};
    wire signed [16:0] ma1 = l2_select[1] ? {1'b0, merged_i[15:0]} : {step_lower[31], step_lower[31:16]};
    wire signed [16:0] ma2 = l2_select[2] ? {merged_q[31], merged_q[31:16]} : {step_lower[15], step_lower[15:0]};
    wire signed [16:0] ma3 = l2_select[3] ? {1'b0, merged_q[15:0]} : {step_lower[31], step_lower[31:16]};
    wire signed [16:0] mb0 = l2_select[0] ? {1'b0, step_recip} : {newest_i[15], newest_i};
    wire signed [16:0] mb1 = l2_select[1] ? {1'b0, step_recip} : {newest_q[15], newest_q};
    wire signed [16:0] mb2 = l2_select[2] ? {1'b0, step_recip} : {newest_q[15], newest_q};
    wire signed [16:0] mb3 = l2_select[3] ? {1'b0, step_recip} : {newest_i[15], newest_i};
    wire signed [32:0] mul0 = ma0 * mb0;
    wire signed [32:0] mul1 = ma1 * mb1;
    wire signed [32:0] mul2 = ma2 * mb2;
    wire signed [32:0] mul3 = ma3 * mb3;
    wire signed [32:0] loop_real = step_conj ? mul0 + mul1 : mul0 - mul1;
    wire signed [32:0] loop_imag = step_conj ? mul2 - mul3 : mul2 + mul3;
    // sum the partial products of S v before the register
    wire [32:0] recip_real = {mul0[31], mul0[31:0]} + {17'd0, mul1[31:16]};
    wire [32:0] recip_imag = {mul2[31], mul2[31:0]} + {17'd0, mul3[31:16]};

    // output of the reciprocal product
    wire [15:0] out_i = scale_out(prod_i, step_shift);
    wire [15:0] out_q = scale_out(prod_q, step_shift);

    // factor port
    assign factor_req = weight_write || l_write || l_read || loop_read;
    assign factor_we = weight_write || l_write;
    assign factor_first = l_write || l_read || loop_read;
    assign factor_half = l_write ? {l_write_place[0], ~l_write_place[0]} : 2'b11;
    assign factor_addr = weight_write ? factor_address : {5'b10101, l_word};
    assign factor_wdata = weight_write ? word_data : l_write ? {out_q, out_i, out_q, out_i} : 64'd0;

    // square root and reciprocal iterations
    wire [18:0] root_rem = {remainder, merged_i[29:28]};
    wire [18:0] root_trial = {2'd0, root, 2'b01};
    wire        root_fits = root_rem >= root_trial;
    wire [16:0] root_left = root_rem[16:0] - root_trial[16:0];
    wire [3:0]  root_shift = root_top(root);
    wire [14:0] root_norm = root << (4'd14 - root_shift);
    wire [16:0] recip_rem = {remainder[15:0], 1'b0};
    wire        recip_fits = recip_rem >= {2'd0, root};
    wire [16:0] recip_left = recip_rem - {2'd0, root};
    wire [15:0] recip_value = quotient[16] ? 16'hffff : quotient[15:0];

    // exponents
    wire [4:0]  dmax_code = top_bit(merged_i);
    wire [4:0]  pmax_code = top_bit(merged_q);

    // gate enables
    wire factor_step = state == S_FACTOR;
    wire root_start = factor_step && step == C_DWAIT && !pipe_busy;
    wire root_step = factor_step && step == C_ROOT;
    wire norm_step = factor_step && step == C_NORM;
    wire recip_step = factor_step && step == C_RECIP;
    wire recip_done = recip_step && count == 5'd17;
    wire recip_iterate = recip_step && count != 5'd17;
    wire subst_preload = state == S_SUBST && preload;
    wire scale_first = scaling && count == 5'd0;
    wire p1_copy = p1_valid && (p1_kind == K_RHS || p1_kind == K_COPY);
    wire p1_mac = p1_valid && p1_kind == K_MAC;
    wire l3_unknown = l3_valid && l3_target != T_LOWER;

    wire base_load = p1_valid && ((p1_kind == K_MAC && p1_init) || p1_kind == K_ROT);
    wire acc0_load = p2_valid && !p2_acc_sel;
    wire acc1_load = p2_valid && p2_acc_sel;
    wire merged_i_load = (p1_valid && p1_kind == K_DIAG) || m_valid || state == S_CLAIM || root_start || root_step;
    wire merged_q_load = (p1_valid && p1_kind == K_PEAK) || m_valid || state == S_CLAIM;
    wire prod_load = l0_go || l2_valid;
    wire recip_load = subst_preload || norm_step || recip_done;
    wire root_load = root_start || root_step || norm_step;
    wire remainder_load = root_load || recip_iterate;
    wire quotient_load = norm_step || recip_iterate;

    // stage controls of the merge and output
    wire gated_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(gate_on),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
        if (state == S_SUBST) begin
            m_from_y <= merge_u == 4'd8;
            m_acc_sel <= merge_u[0];
            m_loop <= merge_u != 4'd0 && merge_u != 4'd8;
            m_dest <= {2'd0, merge_u[3] ? 3'd7 - merge_u[2:0] : merge_u[2:0]};
        end else begin
            m_from_y <= 1'b0;
            m_acc_sel <= p2_acc_sel;
            m_loop <= 1'b0;
            m_dest <= p2_dest;
        end
        l2_dest <= m_dest;
        l3_dest <= l2_dest;
    end

    // request stage
    wire issue_clk;

    clock_gate u_issue_gate (
        .clk(clk),
        .enable(issue),
        .test_enable(scan_en),
        .gated_clk(issue_clk)
    );

    always @(posedge issue_clk) begin
        q_kind <= n_kind;
        q_a <= n_a;
        q_b_unknown <= n_b_unknown;
        q_b <= n_b;
        q_conj_a <= n_conj_a;
        q_conj_b <= n_conj_b;
        q_init <= n_init;
        q_start_only <= n_start_only;
        q_acc_sel <= n_acc_sel;
        q_last <= n_last;
        q_base <= n_base;
        q_diag <= n_diag;
        q_row <= n_row;
        q_lower <= n_lower;
        q_dest <= n_dest;
    end

    // The stage controls follow the request stage one cycle apart, so each
    // stage is clocked only in the cycle after the stage before it changed.
    wire p0_clk;

    clock_gate u_p0_gate (
        .clk(clk),
        .enable(issue_p0),
        .test_enable(scan_en),
        .gated_clk(p0_clk)
    );

    always @(posedge p0_clk) begin
        p0_kind <= q_kind;
        p0_a <= q_a;
        p0_b_unknown <= q_b_unknown;
        p0_b <= q_b;
        p0_conj_a <= q_conj_a;
        p0_conj_b <= q_conj_b;
        p0_init <= q_init;
        p0_start_only <= q_start_only;
        p0_acc_sel <= q_acc_sel;
        p0_last <= q_last;
        p0_base <= q_base;
        p0_diag <= q_diag;
        p0_row <= q_row;
        p0_lower <= q_lower;
        p0_dest <= q_dest;
    end

    wire p1_clk;

    clock_gate u_p1_gate (
        .clk(clk),
        .enable(issue_p1),
        .test_enable(scan_en),
        .gated_clk(p1_clk)
    );

    always @(posedge p1_clk) begin
        p1_kind <= p0_kind;
        p1_conj_a <= p0_conj_a;
        p1_conj_b <= p0_conj_b;
        p1_init <= p0_init;
        p1_start_only <= p0_start_only;
        p1_acc_sel <= p0_acc_sel;
        p1_last <= p0_last;
        p1_base <= p0_base;
        p1_diag <= p0_diag;
        p1_row <= p0_row;
        p1_lower <= p0_lower;
        p1_dest <= p0_dest;
    end

    wire p2_clk;

    clock_gate u_p2_gate (
        .clk(clk),
        .enable(issue_p2),
        .test_enable(scan_en),
        .gated_clk(p2_clk)
    );

    always @(posedge p2_clk) begin
        p2_init <= p1_init;
        p2_start_only <= p1_start_only;
        p2_acc_sel <= p1_acc_sel;
        p2_last <= p1_last;
        p2_scale13 <= p1_base == B_Y;
        p2_conj_b <= p1_conj_b;
        p2_lower <= p1_lower;
        p2_dest <= p1_dest;
    end

    // operands, read in the operand select stage
    wire operand_clk;

    clock_gate u_operand_gate (
        .clk(clk),
        .enable(p0_valid),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    always @(posedge operand_clk) begin
        op_a_i <= a_i;
        op_a_q <= a_q;
        op_b_i <= b_i;
        op_a_sum <= a_sum;
        op_b_diff <= b_diff;
        op_b_sum <= b_sum;
    end

    // products of the second multiplier
    wire shadow_clk;

    clock_gate u_shadow_gate (
        .clk(clk),
        .enable(p1_mac),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow_real <= shadow_real_next;
        shadow_imag <= shadow_imag_next;
    end

    // start values of the partial sums
    wire base_clk;

    clock_gate u_base_gate (
        .clk(clk),
        .enable(base_load),
        .test_enable(scan_en),
        .gated_clk(base_clk)
    );

    always @(posedge base_clk) begin
        if (p1_kind == K_ROT) begin
            base_i <= covram_rdata[15:0];
            base_q <= covram_rdata[31:16];
        end else if (p1_base == B_COV) begin
            base_i <= scaled_i + diag_add;
            base_q <= scaled_q;
        end else begin
            base_i <= unknown[p1_row][15:0];
            base_q <= unknown[p1_row][31:16];
        end
    end

    // partial sums
    wire acc0_clk;
    wire acc1_clk;

    clock_gate u_acc0_gate (
        .clk(clk),
        .enable(acc0_load),
        .test_enable(scan_en),
        .gated_clk(acc0_clk)
    );

    clock_gate u_acc1_gate (
        .clk(clk),
        .enable(acc1_load),
        .test_enable(scan_en),
        .gated_clk(acc1_clk)
    );

    always @(posedge acc0_clk) begin
        acc0_i <= acc_next_i[34:0];
        acc0_q <= acc_next_q[34:0];
    end

    always @(posedge acc1_clk) begin
        acc1_i <= acc_next_i[34:0];
        acc1_q <= acc_next_q[34:0];
    end

    // merged sums, maxima of the scan and D of the square root
    wire merged_i_clk;
    wire merged_q_clk;

    clock_gate u_merged_i_gate (
        .clk(clk),
        .enable(merged_i_load),
        .test_enable(scan_en),
        .gated_clk(merged_i_clk)
    );

    clock_gate u_merged_q_gate (
        .clk(clk),
        .enable(merged_q_load),
        .test_enable(scan_en),
        .gated_clk(merged_q_clk)
    );

    always @(posedge merged_i_clk) begin
        if (root_step)
            merged_i <= {merged_i[29:0], 2'b00};
        else if (root_start)
            merged_i <= (merged_i[31] || merged_i == 32'd0) ? 32'd1 : merged_i;
        else if (state == S_CLAIM)
            merged_i <= 32'd0;
        else if (m_valid)
            merged_i <= clamp32(merge_i);
        else if (covram_rdata[30:0] > merged_i[30:0])
            merged_i <= {1'b0, covram_rdata[30:0]};
    end

    always @(posedge merged_q_clk) begin
        if (state == S_CLAIM)
            merged_q <= 32'd0;
        else if (m_valid)
            merged_q <= clamp32(merge_q);
        else
            merged_q <= merged_q | magnitude(covram_rdata[31:0]) | magnitude(covram_rdata[63:32]);
    end

    // loop products, then reciprocal products
    wire prod_clk;

    clock_gate u_prod_gate (
        .clk(clk),
        .enable(prod_load),
        .test_enable(scan_en),
        .gated_clk(prod_clk)
    );

    always @(posedge prod_clk) begin
        if (l2_valid) begin
            prod_i <= recip_real;
            prod_q <= recip_imag;
        end else begin
            prod_i <= loop_real;
            prod_q <= loop_imag;
        end
    end

    // newest output of the recurrence
    wire newest_clk;

    clock_gate u_newest_gate (
        .clk(clk),
        .enable(l3_valid),
        .test_enable(scan_en),
        .gated_clk(newest_clk)
    );

    always @(posedge newest_clk) begin
        newest_i <= out_i;
        newest_q <= out_q;
    end

    // entry of L behind a waiting covariance read
    wire l_hold_clk;

    clock_gate u_l_hold_gate (
        .clk(clk),
        .enable(l_read2),
        .test_enable(scan_en),
        .gated_clk(l_hold_clk)
    );

    always @(posedge l_hold_clk) begin
        l_hold <= l_data;
    end

    genvar entry_index;

    // Unknowns, each on its own clock gate. The loads from the covariance
    // macro and the output stage never meet in one cycle, so they share one
    // data select.
    wire [31:0] unknown_data = l3_unknown ? {out_q, out_i}
                             : (p1_kind == K_RHS) ? {scaled_q, scaled_i} : {op_a_q, op_a_i};

    generate
        for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin : unknown_entry
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable((p1_copy && p1_row == entry_index) || (l3_unknown && l3_dest[2:0] == entry_index)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                unknown[entry_index] <= unknown_data;
            end
        end
    endgenerate

    // Reciprocal and shift of each column. The shift is taken from step_shift,
    // which holds the shift of the column from C_NORM on. Bit 15 of a
    // reciprocal is not stored, because it is always set: the normalized root
    // lies in [2**14, 2**15), so floor(2**30 / root) lies in (2**15, 2**16].
    generate
        for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin : reciprocal_entry
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(recip_done && col == entry_index),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                reciprocal[entry_index] <= recip_value[14:0];
                post_shift[entry_index] <= step_shift;
            end
        end
    endgenerate

    // operands of the next recurrence step
    wire step_lower_clk;
    wire step_recip_clk;

    clock_gate u_step_lower_gate (
        .clk(clk),
        .enable(loop_take),
        .test_enable(scan_en),
        .gated_clk(step_lower_clk)
    );

    clock_gate u_step_recip_gate (
        .clk(clk),
        .enable(recip_load),
        .test_enable(scan_en),
        .gated_clk(step_recip_clk)
    );

    always @(posedge step_lower_clk) begin
        step_lower <= loop_take_place[0] ? factor_rdata[63:32] : factor_rdata[31:0];
    end

    // The reciprocal of C_NORM is not final, and is never read before C_RECIP
    // replaces it.
    always @(posedge step_recip_clk) begin
        if (subst_preload) begin
            step_recip <= {1'b1, reciprocal[preload_index]};
            step_shift <= post_shift[preload_index];
            step_conj <= preload_u[3];
        end else begin
            step_recip <= recip_value;
            if (norm_step)
                step_shift <= root_shift;
        end
    end

    // exponents and the diagonal loading
    wire exponent_clk;
    wire delta_clk;

    clock_gate u_exponent_gate (
        .clk(clk),
        .enable(scale_first),
        .test_enable(scan_en),
        .gated_clk(exponent_clk)
    );

    clock_gate u_delta_gate (
        .clk(clk),
        .enable(scaling && !scale_first),
        .test_enable(scan_en),
        .gated_clk(delta_clk)
    );

    always @(posedge exponent_clk) begin
        escale <= (merged_i == 32'd0) ? 5'd13 : dmax_code;
        fscale <= (merged_q == 32'd0) ? 5'd13 : pmax_code;
    end

    always @(posedge delta_clk) begin
        if (count == 5'd1)
            delta <= scaled_i;
        else
            delta <= (delta >> load_shift) + 16'd1;
    end

    // square root of D, then the reciprocal floor(2**30 / normalized root),
    // one result bit a cycle
    wire root_clk;
    wire remainder_clk;
    wire quotient_clk;

    clock_gate u_root_gate (
        .clk(clk),
        .enable(root_load),
        .test_enable(scan_en),
        .gated_clk(root_clk)
    );

    clock_gate u_remainder_gate (
        .clk(clk),
        .enable(remainder_load),
        .test_enable(scan_en),
        .gated_clk(remainder_clk)
    );

    clock_gate u_quotient_gate (
        .clk(clk),
        .enable(quotient_load),
        .test_enable(scan_en),
        .gated_clk(quotient_clk)
    );

    always @(posedge root_clk) begin
        if (root_start)
            root <= 15'd0;
        else if (root_step)
            root <= {root[13:0], root_fits};
        else
            root <= root_norm;
    end

    always @(posedge remainder_clk) begin
        if (root_start)
            remainder <= 17'd0;
        else if (root_step)
            remainder <= root_fits ? root_left : root_rem[16:0];
        else if (norm_step)
            remainder <= 17'd8192;
        else
            remainder <= recip_fits ? recip_left : recip_rem;
    end

    always @(posedge quotient_clk) begin
        if (norm_step)
            quotient <= 17'd0;
        else
            quotient <= {quotient[15:0], recip_fits};
    end

endmodule
