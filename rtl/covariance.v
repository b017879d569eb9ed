// Covariance accumulator

module covariance (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         entry_valid,
    input  wire [3:0]   entry,
    input  wire         entry_channel,
    input  wire [15:0]  entry_stamp,
    input  wire [4:0]   entry_hyp,
    output reg          entry_take,
    output reg          entry_done,

    output reg          ring_req,
    output reg  [9:0]   ring_addr,
    input  wire         ring_gnt,
    input  wire [191:0] ring_rdata,

    output reg          ref_req,
    output reg  [7:0]   ref_addr,
    input  wire         ref_gnt,
    input  wire [63:0]  ref_rdata,

    output reg          ram_req,
    output reg          ram_we,
    output reg  [8:0]   ram_addr,
    output reg  [63:0]  ram_wdata,
    input  wire         ram_gnt,
    input  wire [63:0]  ram_rdata,

    output reg          busy
);

    localparam [2:0] PHASE_IDLE  = 3'd0;
    localparam [2:0] PHASE_PASS  = 3'd1;
    localparam [2:0] PHASE_Z     = 3'd2;
    localparam [2:0] PHASE_SHIFT = 3'd3;
    localparam [2:0] PHASE_SCALE = 3'd4;
    localparam [2:0] PHASE_STEP  = 3'd5;
    localparam [2:0] PHASE_P     = 3'd6;

    localparam [1:0] SLOT_A    = 2'd0;
    localparam [1:0] SLOT_B    = 2'd1;
    localparam [1:0] SLOT_C    = 2'd2;
    localparam [1:0] SLOT_WAIT = 2'd3;

    localparam [2:0] WRITE_NONE = 3'd0;
    localparam [2:0] WRITE_ROT  = 3'd1;
    localparam [2:0] WRITE_HOLD = 3'd2;
    localparam [2:0] WRITE_PASS = 3'd3;
    localparam [2:0] WRITE_P    = 3'd4;
    localparam [2:0] READ_Z     = 3'd5;
    localparam [2:0] READ_P     = 3'd6;

    genvar  index;
    integer bit_index;

    // Schedule of the antenna pairs: pass and slot select the pair of each
    // multiplier, and accumulator 3 slot + multiplier holds it. Multiplier 0
    // sees antenna 2 pass in slot A and 2 pass + 1 in slot B, where the
    // segment product borrows its operand.
    function [2:0] mult0_row;
        input [3:0] key;
        begin
            case (key)
                4'b0000: mult0_row = 3'd0;
                4'b0001: mult0_row = 3'd1;
                4'b0010: mult0_row = 3'd7;
                4'b0100: mult0_row = 3'd2;
                4'b0101: mult0_row = 3'd3;
                4'b0110: mult0_row = 3'd5;
                4'b1000: mult0_row = 3'd4;
                4'b1001: mult0_row = 3'd5;
                4'b1010: mult0_row = 3'd1;
                4'b1100: mult0_row = 3'd6;
                4'b1101: mult0_row = 3'd7;
                4'b1110: mult0_row = 3'd7;
                default: mult0_row = 3'd0;
            endcase
        end
    endfunction

    function [2:0] mult0_column;
        input [3:0] key;
        begin
            case (key)
                4'b0000: mult0_column = 3'd0;
                4'b0001: mult0_column = 3'd1;
                4'b0010: mult0_column = 3'd0;
                4'b0100: mult0_column = 3'd1;
                4'b0101: mult0_column = 3'd1;
                4'b0110: mult0_column = 3'd0;
                4'b1000: mult0_column = 3'd1;
                4'b1001: mult0_column = 3'd1;
                4'b1010: mult0_column = 3'd0;
                4'b1100: mult0_column = 3'd1;
                4'b1101: mult0_column = 3'd7;
                4'b1110: mult0_column = 3'd1;
                default: mult0_column = 3'd0;
            endcase
        end
    endfunction

    function [2:0] mult1_row;
        input [3:0] key;
        begin
            case (key)
                4'b0000: mult1_row = 3'd3;
                4'b0001: mult1_row = 3'd6;
                4'b0010: mult1_row = 3'd3;
                4'b0100: mult1_row = 3'd2;
                4'b0101: mult1_row = 3'd3;
                4'b0110: mult1_row = 3'd4;
                4'b1000: mult1_row = 3'd4;
                4'b1001: mult1_row = 3'd6;
                4'b1010: mult1_row = 3'd4;
                4'b1100: mult1_row = 3'd4;
                4'b1101: mult1_row = 3'd6;
                4'b1110: mult1_row = 3'd2;
                default: mult1_row = 3'd0;
            endcase
        end
    endfunction

    function [2:0] mult1_column;
        input [3:0] key;
        begin
            case (key)
                4'b0000: mult1_column = 3'd3;
                4'b0001: mult1_column = 3'd4;
                4'b0010: mult1_column = 3'd0;
                4'b0100: mult1_column = 3'd2;
                4'b0101: mult1_column = 3'd2;
                4'b0110: mult1_column = 3'd2;
                4'b1000: mult1_column = 3'd0;
                4'b1001: mult1_column = 3'd0;
                4'b1010: mult1_column = 3'd3;
                4'b1100: mult1_column = 3'd4;
                4'b1101: mult1_column = 3'd3;
                4'b1110: mult1_column = 3'd0;
                default: mult1_column = 3'd0;
            endcase
        end
    endfunction

    function [2:0] mult2_row;
        input [3:0] key;
        begin
            case (key)
                4'b0000: mult2_row = 3'd5;
                4'b0001: mult2_row = 3'd7;
                4'b0010: mult2_row = 3'd6;
                4'b0100: mult2_row = 3'd5;
                4'b0101: mult2_row = 3'd6;
                4'b0110: mult2_row = 3'd5;
                4'b1000: mult2_row = 3'd7;
                4'b1001: mult2_row = 3'd7;
                4'b1010: mult2_row = 3'd7;
                4'b1100: mult2_row = 3'd7;
                4'b1101: mult2_row = 3'd6;
                4'b1110: mult2_row = 3'd5;
                default: mult2_row = 3'd0;
            endcase
        end
    endfunction

    function [2:0] mult2_column;
        input [3:0] key;
        begin
            case (key)
                4'b0000: mult2_column = 3'd2;
                4'b0001: mult2_column = 3'd2;
                4'b0010: mult2_column = 3'd6;
                4'b0100: mult2_column = 3'd5;
                4'b0101: mult2_column = 3'd2;
                4'b0110: mult2_column = 3'd3;
                4'b1000: mult2_column = 3'd5;
                4'b1001: mult2_column = 3'd4;
                4'b1010: mult2_column = 3'd6;
                4'b1100: mult2_column = 3'd3;
                4'b1101: mult2_column = 3'd5;
                4'b1110: mult2_column = 3'd4;
                default: mult2_column = 3'd0;
            endcase
        end
    endfunction

    function [5:0] pair_offset;
        input [5:0] key;
        begin
            case (key)
                6'b000000: pair_offset = 6'd0;
                6'b000001: pair_offset = 6'd9;
                6'b000010: pair_offset = 6'd17;
                6'b000011: pair_offset = 6'd2;
                6'b000100: pair_offset = 6'd25;
                6'b000101: pair_offset = 6'd30;
                6'b000110: pair_offset = 6'd28;
                6'b000111: pair_offset = 6'd6;
                6'b001000: pair_offset = 6'd27;
                6'b010000: pair_offset = 6'd4;
                6'b010001: pair_offset = 6'd5;
                6'b010010: pair_offset = 6'd20;
                6'b010011: pair_offset = 6'd7;
                6'b010100: pair_offset = 6'd8;
                6'b010101: pair_offset = 6'd23;
                6'b010110: pair_offset = 6'd15;
                6'b010111: pair_offset = 6'd12;
                6'b011000: pair_offset = 6'd18;
                6'b100000: pair_offset = 6'd11;
                6'b100001: pair_offset = 6'd10;
                6'b100010: pair_offset = 6'd33;
                6'b100011: pair_offset = 6'd16;
                6'b100100: pair_offset = 6'd21;
                6'b100101: pair_offset = 6'd32;
                6'b100110: pair_offset = 6'd1;
                6'b100111: pair_offset = 6'd13;
                6'b101000: pair_offset = 6'd34;
                6'b110000: pair_offset = 6'd22;
                6'b110001: pair_offset = 6'd14;
                6'b110010: pair_offset = 6'd31;
                6'b110011: pair_offset = 6'd35;
                6'b110100: pair_offset = 6'd24;
                6'b110101: pair_offset = 6'd26;
                6'b110110: pair_offset = 6'd29;
                6'b110111: pair_offset = 6'd3;
                6'b111000: pair_offset = 6'd19;
                default: pair_offset = 6'd0;
            endcase
        end
    endfunction

    function [1:0] modulo3;
        input [2:0] value;
        begin
            case (value)
                3'd1, 3'd4, 3'd7: modulo3 = 2'd1;
                3'd2, 3'd5:       modulo3 = 2'd2;
                default:          modulo3 = 2'd0;
            endcase
        end
    endfunction

    function [23:0] antenna;
        input [191:0] snapshot;
        input [2:0]   select;
        begin
            case (select)
                3'd0:    antenna = snapshot[23:0];
                3'd1:    antenna = snapshot[47:24];
                3'd2:    antenna = snapshot[71:48];
                3'd3:    antenna = snapshot[95:72];
                3'd4:    antenna = snapshot[119:96];
                3'd5:    antenna = snapshot[143:120];
                3'd6:    antenna = snapshot[167:144];
                default: antenna = snapshot[191:168];
            endcase
        end
    endfunction

    // rotation table D, imaginary part high
    function [15:0] rotation;
        input [3:0] select;
        begin
            case (select)
                4'd0:    rotation = 16'h007f;
                4'd1:    rotation = 16'h3175;
                4'd2:    rotation = 16'h5a5a;
                4'd3:    rotation = 16'h7531;
                4'd4:    rotation = 16'h7f00;
                4'd5:    rotation = 16'h75cf;
                4'd6:    rotation = 16'h5aa6;
                4'd7:    rotation = 16'h318b;
                4'd8:    rotation = 16'h0081;
                4'd9:    rotation = 16'hcf8b;
                4'd10:   rotation = 16'ha6a6;
                4'd11:   rotation = 16'h8bcf;
                4'd12:   rotation = 16'h8100;
                4'd13:   rotation = 16'h8b31;
                4'd14:   rotation = 16'ha65a;
                default: rotation = 16'hcf75;
            endcase
        end
    endfunction

    // entry
    reg  [2:0]   phase;
    reg          channel_q;
    reg  [8:0]   stamp_q;
    reg  [4:0]   hyp_q;
    reg  [8:0]   entry_base;
    reg  [7:0]   table_base;

    // ring fetch
    reg          ring_pend1;
    reg          ring_pend2;
    reg  [1:0]   fetch_pass;
    reg  [6:0]   fetch_n;
    reg          fetch_remaining;
    reg          fetch_allowed;

    // reference fetch
    reg          ref_is_tap;
    reg          tap_pend1;
    reg          tap_pend2;
    reg          rot_pend1;
    reg          rot_pend2;
    reg          rot_wanted;
    reg  [1:0]   tap_pass;
    reg  [3:0]   tap_group;
    reg          tap_remaining;
    reg          tap_allowed;
    reg          tap_full;

    // issue slots
    reg  [1:0]   slot;
    reg  [1:0]   cur_pass;
    reg  [6:0]   cur_n;
    reg  [1:0]   nxt_pass;
    reg  [6:0]   nxt_n;
    reg          issue_remaining;
    reg          snap_full;

    // pipeline tags
    reg          op_r;
    reg  [1:0]   op_slot;
    reg  [1:0]   op_pass;
    reg  [1:0]   op_seg;
    reg          op_first;
    reg          op_pfirst;
    reg          op_hold;
    reg          op_wo;
    reg          op_z;
    reg          op_zfirst;
    reg          op_zlast;
    reg          op_d;
    reg  [3:0]   op_dd;
    reg          op_p;
    reg  [1:0]   op_pk;
    reg  [2:0]   op_pi;
    reg          mul_r;
    reg  [1:0]   mul_slot;
    reg  [1:0]   mul_pass;
    reg  [1:0]   mul_seg;
    reg          mul_first;
    reg          mul_pfirst;
    reg          mul_hold;
    reg          mul_wo;
    reg          mul_z;
    reg          mul_zfirst;
    reg          mul_zlast;
    reg          mul_d;
    reg  [3:0]   mul_dd;
    reg          mul_p;
    reg  [1:0]   mul_pk;
    reg  [2:0]   mul_pi;
    reg          comb_d;
    reg  [3:0]   comb_dd;
    reg          comb_p;
    reg  [1:0]   comb_pk;

    // clock enables, one cycle ahead of their registers
    reg  [8:0]   acc_enable;
    reg  [1:0]   seg_enable;
    reg  [1:0]   hold_enable;

    // segment holds and pass write-out
    reg  [1:0]   hold_valid;
    reg  [1:0]   hold_seg;
    reg  [1:0]   hold_pass;
    reg          wo_active;
    reg  [3:0]   wo_index;
    reg  [1:0]   wo_pass;
    reg  [2:0]   passes_written;

    // covariance macro reads
    reg          ram_pend1;
    reg          ram_pend2;
    reg          req_p;
    reg  [2:0]   req_i;
    reg  [1:0]   req_k;
    reg          tag1_p;
    reg  [2:0]   tag1_i;
    reg  [1:0]   tag1_k;
    reg          tag2_p;
    reg  [2:0]   tag2_i;
    reg  [1:0]   tag2_k;

    // alignment
    reg  [2:0]   zr_i;
    reg  [1:0]   zr_k;
    reg          zr_done;
    reg  [3:0]   d_count;
    reg          d_issued;
    reg  [2:0]   pr_i;
    reg  [1:0]   pr_k;
    reg          pr_done;
    reg  [3:0]   p_ready;
    reg  [3:0]   p_written;

    // datapath
    reg  [191:0]       snapshot;
    reg  [63:0]        taps;
    reg  signed [12:0] a0_re;
    reg  signed [12:0] a0_im;
    reg  signed [12:0] b0_re;
    reg  signed [12:0] b0_im;
    reg  signed [11:0] a1_re;
    reg  signed [11:0] a1_im;
    reg  signed [11:0] b1_re;
    reg  signed [11:0] b1_im;
    reg  signed [11:0] a2_re;
    reg  signed [11:0] a2_im;
    reg  signed [11:0] b2_re;
    reg  signed [11:0] b2_im;
    reg  [7:0]         tap;
    reg  signed [26:0] prod0_re;
    reg  signed [26:0] prod0_im;
    reg  signed [24:0] prod1_re;
    reg  signed [24:0] prod1_im;
    reg  signed [24:0] prod2_re;
    reg  signed [24:0] prod2_im;
    reg  signed [16:0] prodp_re;
    reg  signed [16:0] prodp_im;
    reg  signed [30:0] wide_re;
    reg  signed [30:0] wide_im;
    reg  signed [12:0] q_prev_re;
    reg  signed [12:0] q_prev_im;
    reg  [4:0]         shift;
    reg  signed [15:0] zn_re;
    reg  signed [15:0] zn_im;
    reg  signed [30:0] best;
    reg  [3:0]         step;
    reg  signed [21:0] hold0_re;
    reg  signed [21:0] hold0_im;
    reg  signed [21:0] hold1_re;
    reg  signed [21:0] hold1_im;

    wire signed [30:0] acc_re [0:8];
    wire signed [30:0] acc_im [0:8];
    wire signed [21:0] seg_re [0:1];
    wire signed [21:0] seg_im [0:1];

    // clocks
    wire main_clk;
    wire snap_clk;
    wire tap_clk;
    wire hold0_clk;
    wire hold1_clk;

    clock_gate u_main_gate (
        .clk(clk),
        .enable(busy),
        .test_enable(scan_en),
        .gated_clk(main_clk)
    );

    clock_gate u_snap_gate (
        .clk(clk),
        .enable(ring_pend2),
        .test_enable(scan_en),
        .gated_clk(snap_clk)
    );

    clock_gate u_tap_gate (
        .clk(clk),
        .enable(tap_pend2),
        .test_enable(scan_en),
        .gated_clk(tap_clk)
    );

    clock_gate u_hold0_gate (
        .clk(clk),
        .enable(hold_enable[0]),
        .test_enable(scan_en),
        .gated_clk(hold0_clk)
    );

    clock_gate u_hold1_gate (
        .clk(clk),
        .enable(hold_enable[1]),
        .test_enable(scan_en),
        .gated_clk(hold1_clk)
    );

    // handshake conditions
    wire take = (phase == PHASE_IDLE) && entry_valid && !entry_done;
    wire [8:0] base_next = {entry, 5'd0} + {1'b0, entry, 4'd0};
    wire [7:0] table_next = {entry_hyp, 3'd0} + {2'd0, entry_hyp, 1'b0};

    wire ring_granted = ring_req && ring_gnt;
    wire ref_granted = ref_req && ref_gnt;
    wire tap_granted = ref_granted && ref_is_tap;
    wire rot_granted = ref_granted && !ref_is_tap;
    wire ram_free = !ram_req || ram_gnt;
    wire ram_read_granted = ram_req && ram_gnt && !ram_we;

    // snapshot issue
    wire snap_ok = snap_full || ring_pend2;
    wire tap_ok = (nxt_n[2:0] != 3'd0) || tap_full || tap_pend2;
    wire segment_start = (nxt_n == 7'd20) || (nxt_n == 7'd40) || (nxt_n == 7'd60);
    wire hold_ok = !segment_start || (hold_valid == 2'b00);
    wire written_ok = (nxt_n != 7'd0) || (passes_written == {1'b0, nxt_pass});
    wire slot_free = (slot == SLOT_C) || (slot == SLOT_WAIT);
    wire enter_a = (phase == PHASE_PASS) && slot_free && issue_remaining
                   && snap_ok && tap_ok && hold_ok && written_ok;

    // Ring fetch, one snapshot ahead. A read may go out from slot A of the
    // snapshot in use on, because its data lands at the end of slot C at the
    // earliest.
    wire       fetch_wrap = fetch_n == 7'd79;
    wire [6:0] fetch_n_next = !ring_granted ? fetch_n : (fetch_wrap ? 7'd0 : fetch_n + 7'd1);
    wire [1:0] fetch_pass_next = (ring_granted && fetch_wrap) ? fetch_pass + 2'd1 : fetch_pass;
    wire       fetch_remaining_next = fetch_remaining && !(ring_granted && fetch_wrap && fetch_pass == 2'd3);
    wire       fetch_allowed_next = enter_a || (fetch_allowed && !ring_granted);
    wire [8:0] fetch_index = stamp_q + {2'd0, fetch_n_next};

    // reference fetch, taps one group ahead
    wire       tap_wrap = tap_group == 4'd9;
    wire [3:0] tap_group_next = !tap_granted ? tap_group : (tap_wrap ? 4'd0 : tap_group + 4'd1);
    wire [1:0] tap_pass_next = (tap_granted && tap_wrap) ? tap_pass + 2'd1 : tap_pass;
    wire       tap_remaining_next = tap_remaining && !(tap_granted && tap_wrap && tap_pass == 2'd3);
    wire       tap_allowed_next = (enter_a && nxt_n[2:0] == 3'd7) || (tap_allowed && !tap_granted);
    wire       rot_wanted_next = rot_wanted && !rot_granted;

    // Covariance macro requests, writes first. Antenna i shares its
    // accumulator with antenna i - 3, whose result must have left first.
    wire [4:0] pr_limit = {1'b0, p_written} + 5'd3;
    wire       p_write_ready = (phase == PHASE_P) && (p_written != p_ready);
    wire       z_read_ready = (phase == PHASE_Z) && !zr_done;
    wire       p_read_ready = (phase == PHASE_P) && !pr_done
                              && ((pr_k != 2'd0) || ({2'd0, pr_i} < pr_limit));
    reg  [2:0] ram_op;

    // The rotation word is written in the cycle it arrives, so nothing else
    // may wait in the request register while its read is outstanding.
    always @(*) begin
        ram_op = WRITE_NONE;
        if (ram_free) begin
            if (rot_pend2)
                ram_op = WRITE_ROT;
            else if (rot_wanted || rot_pend1)
                ram_op = WRITE_NONE;
            else if (hold_valid != 2'b00)
                ram_op = WRITE_HOLD;
            else if (wo_active)
                ram_op = WRITE_PASS;
            else if (p_write_ready)
                ram_op = WRITE_P;
            else if (z_read_ready)
                ram_op = READ_Z;
            else if (p_read_ready)
                ram_op = READ_P;
        end
    end

    wire       hold_select = !hold_valid[0];
    wire       wo_segment = (wo_index == 4'd0) || (wo_index == 4'd4);
    wire [3:0] wo_acc = (wo_index == 4'd0) ? 4'd0 : (wo_index < 4'd4) ? wo_index - 4'd1 : wo_index - 4'd2;

    // Clamp the read index, because the unused counts above 10 would read past acc_re
    wire [3:0] wo_acc_read = (wo_acc > 4'd8) ? 4'd8 : wo_acc;
    wire [5:0] wo_offset = pair_offset({wo_pass, wo_acc});
    wire [1:0] p_slot = modulo3(p_written[2:0]);
    wire [3:0] p_acc = (p_slot == 2'd0) ? 4'd0 : (p_slot == 2'd1) ? 4'd3 : 4'd6;

    wire       ram_write = (ram_op == WRITE_ROT) || (ram_op == WRITE_HOLD)
                           || (ram_op == WRITE_PASS) || (ram_op == WRITE_P);
    reg  [8:0] ram_addr_next;

    always @(*) begin
        case (ram_op)
            WRITE_ROT:  ram_addr_next = entry_base + 9'd44;
            WRITE_HOLD: ram_addr_next = {4'b1111, hold_seg, hold_pass, hold_select};
            WRITE_PASS: ram_addr_next = wo_segment ? {4'b1111, 2'd3, wo_pass, wo_index[2]}
                                                   : entry_base + {3'd0, wo_offset};
            WRITE_P:    ram_addr_next = entry_base + 9'd36 + {5'd0, p_written};
            READ_Z:     ram_addr_next = {4'b1111, zr_k, zr_i};
            default:    ram_addr_next = {4'b1111, pr_k, pr_i};
        endcase
    end

    // value written, before sign extension
    reg  signed [30:0] write_re;
    reg  signed [30:0] write_im;

    always @(*) begin
        write_re = acc_re[wo_acc_read];
        write_im = acc_im[wo_acc_read];
        if (ram_op == WRITE_HOLD) begin
            write_re = hold_select ? {{9{hold1_re[21]}}, hold1_re} : {{9{hold0_re[21]}}, hold0_re};
            write_im = hold_select ? {{9{hold1_im[21]}}, hold1_im} : {{9{hold0_im[21]}}, hold0_im};
        end else if (ram_op == WRITE_P) begin
            write_re = acc_re[p_acc] >>> 7;
            write_im = acc_im[p_acc] >>> 7;
        end else if (wo_segment) begin
            write_re = {{9{seg_re[wo_index[2]][21]}}, seg_re[wo_index[2]]};
            write_im = {{9{seg_im[wo_index[2]][21]}}, seg_im[wo_index[2]]};
        end
    end

    wire [31:0] rot_word = hyp_q[0] ? ref_rdata[63:32] : ref_rdata[31:0];
    wire [63:0] ram_wdata_next = (ram_op == WRITE_ROT) ? {32'd0, rot_word}
                                 : {write_im[30], write_im, write_re[30], write_re};

    // entry fields, held for the whole entry
    wire entry_clk;

    clock_gate u_entry_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_q <= 1'b0;
            stamp_q <= 9'd0;
            hyp_q <= 5'd0;
            entry_base <= 9'd0;
            table_base <= 8'd0;
        end else begin
            channel_q <= entry_channel;
            stamp_q <= entry_stamp[8:0];
            hyp_q <= entry_hyp;
            entry_base <= base_next;
            table_base <= table_next;
        end
    end

    // entry handshake and phases
    wire z_complete = mul_z && mul_zlast;
    wire d_complete = comb_d && (comb_dd == 4'd15);
    wire finished = (phase == PHASE_P) && (p_written == 4'd8) && !ram_req;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
            entry_take <= 1'b0;
            entry_done <= 1'b0;
        end else begin
            entry_take <= take;
            entry_done <= finished;
            if (take) begin
                phase <= PHASE_PASS;
                busy <= 1'b1;
            end

            case (phase)
                PHASE_PASS: begin
                    if (passes_written == 3'd4)
                        phase <= PHASE_Z;
                end
                PHASE_Z: begin
                    if (z_complete)
                        phase <= PHASE_SHIFT;
                end
                PHASE_SHIFT: begin
                    phase <= PHASE_SCALE;
                end
                PHASE_SCALE: begin
                    phase <= PHASE_STEP;
                end
                PHASE_STEP: begin
                    if (d_complete)
                        phase <= PHASE_P;
                end
                PHASE_P: begin
                    if (finished) begin
                        phase <= PHASE_IDLE;
                        busy <= 1'b0;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ring and reference requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_req <= 1'b0;
            ring_addr <= 10'd0;
            ring_pend1 <= 1'b0;
            ring_pend2 <= 1'b0;
            fetch_pass <= 2'd0;
            fetch_n <= 7'd0;
            fetch_remaining <= 1'b0;
            fetch_allowed <= 1'b0;
            ref_req <= 1'b0;
            ref_addr <= 8'd0;
            ref_is_tap <= 1'b0;
            tap_pend1 <= 1'b0;
            tap_pend2 <= 1'b0;
            rot_pend1 <= 1'b0;
            rot_pend2 <= 1'b0;
            rot_wanted <= 1'b0;
            tap_pass <= 2'd0;
            tap_group <= 4'd0;
            tap_remaining <= 1'b0;
            tap_allowed <= 1'b0;
        end else begin
            ring_pend1 <= ring_granted;
            ring_pend2 <= ring_pend1;
            tap_pend1 <= tap_granted;
            tap_pend2 <= tap_pend1;
            rot_pend1 <= rot_granted;
            rot_pend2 <= rot_pend1;

            if (take) begin
                ring_req <= 1'b1;
                ring_addr <= {entry_channel, entry_stamp[8:0]};
                fetch_pass <= 2'd0;
                fetch_n <= 7'd0;
                fetch_remaining <= 1'b1;
                fetch_allowed <= 1'b1;
            end else begin
                fetch_pass <= fetch_pass_next;
                fetch_n <= fetch_n_next;
                fetch_remaining <= fetch_remaining_next;
                fetch_allowed <= fetch_allowed_next;
                if (!ring_req || ring_gnt) begin
                    ring_req <= fetch_allowed_next && fetch_remaining_next;
                    ring_addr <= {channel_q, fetch_index};
                end
            end

            // the first tap word goes ahead of the rotation word
            if (take) begin
                ref_req <= 1'b1;
                ref_addr <= table_next;
                ref_is_tap <= 1'b1;
                tap_pass <= 2'd0;
                tap_group <= 4'd0;
                tap_remaining <= 1'b1;
                tap_allowed <= 1'b1;
                rot_wanted <= 1'b1;
            end else begin
                tap_pass <= tap_pass_next;
                tap_group <= tap_group_next;
                tap_remaining <= tap_remaining_next;
                tap_allowed <= tap_allowed_next;
                rot_wanted <= rot_wanted_next;
                if (!ref_req || ref_gnt) begin
                    if (tap_allowed_next && tap_remaining_next) begin
                        ref_req <= 1'b1;
                        ref_addr <= table_base + {4'd0, tap_group_next};
                        ref_is_tap <= 1'b1;
                    end else if (rot_wanted_next) begin
                        ref_req <= 1'b1;
                        ref_addr <= 8'd240 + {4'd0, hyp_q[4:1]};
                        ref_is_tap <= 1'b0;
                    end else begin
                        ref_req <= 1'b0;
                    end
                end
            end
        end
    end

    // issue slots: A, B and C of one snapshot follow without a gap
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= SLOT_WAIT;
            cur_pass <= 2'd0;
            cur_n <= 7'd0;
            nxt_pass <= 2'd0;
            nxt_n <= 7'd0;
            issue_remaining <= 1'b0;
            snap_full <= 1'b0;
            tap_full <= 1'b0;
        end else begin
            if (take) begin
                slot <= SLOT_WAIT;
                nxt_pass <= 2'd0;
                nxt_n <= 7'd0;
                issue_remaining <= 1'b1;
                snap_full <= 1'b0;
                tap_full <= 1'b0;
            end else begin
                snap_full <= (snap_full || ring_pend2) && !enter_a;
                tap_full <= (tap_full || tap_pend2) && !(enter_a && nxt_n[2:0] == 3'd0);
                case (slot)
                    SLOT_A:  slot <= SLOT_B;
                    SLOT_B:  slot <= SLOT_C;
                    default: slot <= enter_a ? SLOT_A : SLOT_WAIT;
                endcase
                if (enter_a) begin
                    cur_pass <= nxt_pass;
                    cur_n <= nxt_n;
                    if (nxt_n == 7'd79) begin
                        nxt_n <= 7'd0;
                        nxt_pass <= nxt_pass + 2'd1;
                        if (nxt_pass == 2'd3)
                            issue_remaining <= 1'b0;
                    end else begin
                        nxt_n <= nxt_n + 7'd1;
                    end
                end
            end
        end
    end

    // pipeline tags and register enables
    wire issue_r = (phase == PHASE_PASS) && (slot != SLOT_WAIT);
    wire arrive_z = ram_pend2 && !tag2_p;
    wire arrive_p = ram_pend2 && tag2_p;
    wire issue_d = (phase == PHASE_STEP) && !d_issued;
    wire [1:0] cur_seg = (cur_n < 7'd20) ? 2'd0 : (cur_n < 7'd40) ? 2'd1 : (cur_n < 7'd60) ? 2'd2 : 2'd3;
    wire cur_hold = (cur_n == 7'd20) || (cur_n == 7'd40) || (cur_n == 7'd60);
    wire [1:0] mul_p_slot = modulo3(mul_pi);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_r <= 1'b0;
            op_slot <= 2'd0;
            op_pass <= 2'd0;
            op_seg <= 2'd0;
            op_first <= 1'b0;
            op_pfirst <= 1'b0;
            op_hold <= 1'b0;
            op_wo <= 1'b0;
            op_z <= 1'b0;
            op_zfirst <= 1'b0;
            op_zlast <= 1'b0;
            op_d <= 1'b0;
            op_dd <= 4'd0;
            op_p <= 1'b0;
            op_pk <= 2'd0;
            op_pi <= 3'd0;
            mul_r <= 1'b0;
            mul_slot <= 2'd0;
            mul_pass <= 2'd0;
            mul_seg <= 2'd0;
            mul_first <= 1'b0;
            mul_pfirst <= 1'b0;
            mul_hold <= 1'b0;
            mul_wo <= 1'b0;
            mul_z <= 1'b0;
            mul_zfirst <= 1'b0;
            mul_zlast <= 1'b0;
            mul_d <= 1'b0;
            mul_dd <= 4'd0;
            mul_p <= 1'b0;
            mul_pk <= 2'd0;
            mul_pi <= 3'd0;
            comb_d <= 1'b0;
            comb_dd <= 4'd0;
            comb_p <= 1'b0;
            comb_pk <= 2'd0;
            acc_enable <= 9'd0;
            seg_enable <= 2'd0;
            hold_enable <= 2'd0;
        end else begin
            op_r <= issue_r;
            op_slot <= slot;
            op_pass <= cur_pass;
            op_seg <= cur_seg;
            op_first <= cur_n == 7'd0;
            op_pfirst <= (cur_n == 7'd0) || cur_hold;
            op_hold <= cur_hold;
            op_wo <= (slot == SLOT_A) && (cur_n == 7'd79);
            op_z <= arrive_z && (tag2_k != 2'd0);
            op_zfirst <= (tag2_i == 3'd0) && (tag2_k == 2'd1);
            op_zlast <= (tag2_i == 3'd7) && (tag2_k == 2'd3);
            op_d <= issue_d;
            op_dd <= d_count;
            op_p <= arrive_p;
            op_pk <= tag2_k;
            op_pi <= tag2_i;

            mul_r <= op_r;
            mul_slot <= op_slot;
            mul_pass <= op_pass;
            mul_seg <= op_seg;
            mul_first <= op_first;
            mul_pfirst <= op_pfirst;
            mul_hold <= op_hold;
            mul_wo <= op_wo;
            mul_z <= op_z;
            mul_zfirst <= op_zfirst;
            mul_zlast <= op_zlast;
            mul_d <= op_d;
            mul_dd <= op_dd;
            mul_p <= op_p;
            mul_pk <= op_pk;
            mul_pi <= op_pi;

            comb_d <= mul_d;
            comb_dd <= mul_dd;
            comb_p <= mul_p;
            comb_pk <= mul_pk;

            acc_enable[0] <= (op_r && op_slot == SLOT_A) || op_z || (mul_p && mul_p_slot == 2'd0);
            acc_enable[1] <= op_r && op_slot == SLOT_A;
            acc_enable[2] <= op_r && op_slot == SLOT_A;
            acc_enable[3] <= (op_r && op_slot == SLOT_B) || (mul_p && mul_p_slot == 2'd1);
            acc_enable[4] <= op_r && op_slot == SLOT_B;
            acc_enable[5] <= op_r && op_slot == SLOT_B;
            acc_enable[6] <= (op_r && op_slot == SLOT_C) || (mul_p && mul_p_slot == 2'd2);
            acc_enable[7] <= op_r && op_slot == SLOT_C;
            acc_enable[8] <= op_r && op_slot == SLOT_C;
            seg_enable[0] <= op_r && op_slot == SLOT_A;
            seg_enable[1] <= op_r && op_slot == SLOT_B;
            hold_enable[0] <= op_r && op_slot == SLOT_A && op_hold;
            hold_enable[1] <= op_r && op_slot == SLOT_B && op_hold;
        end
    end

    // covariance macro port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_req <= 1'b0;
            ram_we <= 1'b0;
            ram_addr <= 9'd0;
            req_p <= 1'b0;
            req_i <= 3'd0;
            req_k <= 2'd0;
            ram_pend1 <= 1'b0;
            ram_pend2 <= 1'b0;
            tag1_p <= 1'b0;
            tag1_i <= 3'd0;
            tag1_k <= 2'd0;
            tag2_p <= 1'b0;
            tag2_i <= 3'd0;
            tag2_k <= 2'd0;
            hold_valid <= 2'b00;
            hold_seg <= 2'd0;
            hold_pass <= 2'd0;
            wo_active <= 1'b0;
            wo_index <= 4'd0;
            wo_pass <= 2'd0;
            passes_written <= 3'd0;
            zr_i <= 3'd0;
            zr_k <= 2'd0;
            zr_done <= 1'b0;
            pr_i <= 3'd0;
            pr_k <= 2'd0;
            pr_done <= 1'b0;
            p_ready <= 4'd0;
            p_written <= 4'd0;
        end else begin
            ram_pend1 <= ram_read_granted;
            ram_pend2 <= ram_pend1;
            tag1_p <= req_p;
            tag1_i <= req_i;
            tag1_k <= req_k;
            tag2_p <= tag1_p;
            tag2_i <= tag1_i;
            tag2_k <= tag1_k;

            if (ram_free) begin
                ram_req <= ram_op != WRITE_NONE;
                ram_we <= ram_write;
                ram_addr <= ram_addr_next;
                req_p <= ram_op == READ_P;
                req_i <= (ram_op == READ_Z) ? zr_i : pr_i;
                req_k <= (ram_op == READ_Z) ? zr_k : pr_k;
            end

            // segment sums wait in the holds until the port is free
            if (mul_r && mul_hold && (mul_slot == SLOT_A || mul_slot == SLOT_B)) begin
                hold_seg <= mul_seg - 2'd1;
                hold_pass <= mul_pass;
            end
            if (mul_r && mul_hold && mul_slot == SLOT_A)
                hold_valid[0] <= 1'b1;
            else if (ram_op == WRITE_HOLD && !hold_select)
                hold_valid[0] <= 1'b0;
            if (mul_r && mul_hold && mul_slot == SLOT_B)
                hold_valid[1] <= 1'b1;
            else if (ram_op == WRITE_HOLD && hold_select)
                hold_valid[1] <= 1'b0;

            // write-out of a pass starts when its last slot A has accumulated
            if (mul_r && mul_wo) begin
                wo_active <= 1'b1;
                wo_index <= 4'd0;
                wo_pass <= mul_pass;
            end else if (ram_op == WRITE_PASS) begin
                wo_index <= wo_index + 4'd1;
                if (wo_index == 4'd10) begin
                    wo_active <= 1'b0;
                    passes_written <= passes_written + 3'd1;
                end
            end

            if (ram_op == READ_Z) begin
                zr_k <= zr_k + 2'd1;
                if (zr_k == 2'd3) begin
                    zr_i <= zr_i + 3'd1;
                    if (zr_i == 3'd7)
                        zr_done <= 1'b1;
                end
            end

            if (ram_op == READ_P) begin
                pr_k <= pr_k + 2'd1;
                if (pr_k == 2'd3) begin
                    pr_i <= pr_i + 3'd1;
                    if (pr_i == 3'd7)
                        pr_done <= 1'b1;
                end
            end

            if (comb_p && comb_pk == 2'd3)
                p_ready <= p_ready + 4'd1;
            if (ram_op == WRITE_P)
                p_written <= p_written + 4'd1;

            if (take) begin
                passes_written <= 3'd0;
                zr_i <= 3'd0;
                zr_k <= 2'd0;
                zr_done <= 1'b0;
                pr_i <= 3'd0;
                pr_k <= 2'd0;
                pr_done <= 1'b0;
                p_ready <= 4'd0;
                p_written <= 4'd0;
            end
        end
    end

    // alignment sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_count <= 4'd0;
            d_issued <= 1'b0;
        end else begin
            if (phase == PHASE_SCALE) begin
                d_count <= 4'd0;
                d_issued <= 1'b0;
            end else if (issue_d) begin
                d_count <= d_count + 4'd1;
                if (d_count == 4'd15)
                    d_issued <= 1'b1;
            end
        end
    end

    // operand sources
    wire [3:0]  pair_key = {cur_pass, slot};
    wire [23:0] x_a0 = antenna(snapshot, mult0_row(pair_key));
    wire [23:0] x_b0 = antenna(snapshot, mult0_column(pair_key));
    wire [23:0] x_a1 = antenna(snapshot, mult1_row(pair_key));
    wire [23:0] x_b1 = antenna(snapshot, mult1_column(pair_key));
    wire [23:0] x_a2 = antenna(snapshot, mult2_row(pair_key));
    wire [23:0] x_b2 = antenna(snapshot, mult2_column(pair_key));

    wire [3:0]  step_twice = {step[2:0], 1'b0};
    wire [3:0]  k_step = (tag2_k == 2'd0) ? 4'd0
                       : (tag2_k == 2'd1) ? step
                       : (tag2_k == 2'd2) ? step_twice
                       : step + step_twice;
    wire [3:0]  p_index = 4'd0 - k_step;
    wire [15:0] rot_d = rotation(d_count);
    wire [15:0] rot_p = rotation(p_index);
    wire [7:0]  rot_p_neg_im = 8'd0 - rot_p[15:8];

    reg  [7:0]  tap_byte;

    always @(*) begin
        case (cur_n[2:0])
            3'd0:    tap_byte = taps[7:0];
            3'd1:    tap_byte = taps[15:8];
            3'd2:    tap_byte = taps[23:16];
            3'd3:    tap_byte = taps[31:24];
            3'd4:    tap_byte = taps[39:32];
            3'd5:    tap_byte = taps[47:40];
            3'd6:    tap_byte = taps[55:48];
            default: tap_byte = taps[63:56];
        endcase
    end

    always @(posedge main_clk) begin
        a0_re <= {x_a0[11], x_a0[11:0]};
        a0_im <= {x_a0[23], x_a0[23:12]};
        b0_re <= {x_b0[11], x_b0[11:0]};
        b0_im <= {x_b0[23], x_b0[23:12]};
        a1_re <= x_a1[11:0];
        a1_im <= x_a1[23:12];
        b1_re <= x_b1[11:0];
        b1_im <= x_b1[23:12];
        if (arrive_z) begin
            a0_re <= ram_rdata[20:8];
            a0_im <= ram_rdata[52:40];
            b0_re <= q_prev_re;
            b0_im <= q_prev_im;
        end else if (issue_d) begin
            a0_re <= {2'b00, zn_re[10:0]};
            a0_im <= {2'b00, zn_im[10:0]};
            a1_re <= {{7{zn_re[15]}}, zn_re[15:11]};
            a1_im <= {{7{zn_im[15]}}, zn_im[15:11]};
            b0_re <= {{5{rot_d[7]}}, rot_d[7:0]};
            b0_im <= {{5{rot_d[15]}}, rot_d[15:8]};
            b1_re <= {{4{rot_d[7]}}, rot_d[7:0]};
            b1_im <= {{4{rot_d[15]}}, rot_d[15:8]};
        end else if (arrive_p) begin
            // P times D, as P times conj(conj(D)), split at bit 11
            a0_re <= {2'b00, ram_rdata[10:0]};
            a0_im <= {2'b00, ram_rdata[42:32]};
            a1_re <= ram_rdata[22:11];
            a1_im <= ram_rdata[54:43];
            b0_re <= {{5{rot_p[7]}}, rot_p[7:0]};
            b0_im <= {{5{rot_p_neg_im[7]}}, rot_p_neg_im};
            b1_re <= {{4{rot_p[7]}}, rot_p[7:0]};
            b1_im <= {{4{rot_p_neg_im[7]}}, rot_p_neg_im};
        end
        a2_re <= x_a2[11:0];
        a2_im <= x_a2[23:12];
        b2_re <= x_b2[11:0];
        b2_im <= x_b2[23:12];
        tap <= tap_byte;
    end

    // previous segment of the z sum
    wire previous_clk;

    clock_gate u_previous_gate (
        .clk(clk),
        .enable(arrive_z),
        .test_enable(scan_en),
        .gated_clk(previous_clk)
    );

    always @(posedge previous_clk) begin
        q_prev_re <= ram_rdata[20:8];
        q_prev_im <= ram_rdata[52:40];
    end

    // products
    wire signed [26:0] mult0_re;
    wire signed [26:0] mult0_im;
    wire signed [24:0] mult1_re;
    wire signed [24:0] mult1_im;
    wire signed [24:0] mult2_re;
    wire signed [24:0] mult2_im;

    covariance_cmul #(
        .WIDTH(13)
    ) u_mult0 (
        .a_re(a0_re),
        .a_im(a0_im),
        .b_re(b0_re),
        .b_im(b0_im),
        .product_re(mult0_re),
        .product_im(mult0_im)
    );

    covariance_cmul #(
        .WIDTH(12)
    ) u_mult1 (
        .a_re(a1_re),
        .a_im(a1_im),
        .b_re(b1_re),
        .b_im(b1_im),
        .product_re(mult1_re),
        .product_im(mult1_im)
    );

    covariance_cmul #(
        .WIDTH(12)
    ) u_mult2 (
        .a_re(a2_re),
        .a_im(a2_im),
        .b_re(b2_re),
        .b_im(b2_im),
        .product_re(mult2_re),
        .product_im(mult2_im)
    );

    // segment product x times c with 4-bit taps
    wire signed [11:0] x_re = a0_re[11:0];
    wire signed [11:0] x_im = a0_im[11:0];
    wire signed [3:0]  c_re = tap[3:0];
    wire signed [3:0]  c_im = tap[7:4];
    wire signed [15:0] xc_re_re = x_re * c_re;
    wire signed [15:0] xc_im_im = x_im * c_im;
    wire signed [15:0] xc_re_im = x_re * c_im;
    wire signed [15:0] xc_im_re = x_im * c_re;

    // wide product of the split operand
    wire signed [30:0] wide_high_re = {prod1_re[19:0], 11'd0};
    wire signed [30:0] wide_high_im = {prod1_im[19:0], 11'd0};
    wire signed [30:0] wide_low_re = {{4{prod0_re[26]}}, prod0_re};
    wire signed [30:0] wide_low_im = {{4{prod0_im[26]}}, prod0_im};

    always @(posedge main_clk) begin
        prod0_re <= mult0_re;
        prod0_im <= mult0_im;
        prod1_re <= mult1_re;
        prod1_im <= mult1_im;
        prod2_re <= mult2_re;
        prod2_im <= mult2_im;
        prodp_re <= xc_re_re - xc_im_im;
        prodp_im <= xc_re_im + xc_im_re;
        wide_re <= wide_high_re + wide_low_re;
        wide_im <= wide_high_im + wide_low_im;
    end

    // accumulators
    wire               first_shared = comb_p ? (comb_pk == 2'd0) : (mul_z ? mul_zfirst : mul_first);
    wire signed [30:0] addend_shared_re = comb_p ? wide_re : wide_low_re;
    wire signed [30:0] addend_shared_im = comb_p ? wide_im : wide_low_im;

    generate
        for (index = 0; index < 9; index = index + 1) begin : pair
            if (index % 3 == 0) begin : shared
                covariance_accumulator #(
                    .WIDTH(31),
                    .ADDEND(31)
                ) u_acc (
                    .clk(clk),
                    .scan_en(scan_en),
                    .enable(acc_enable[index]),
                    .first(first_shared),
                    .addend_re(addend_shared_re),
                    .addend_im(addend_shared_im),
                    .sum_re(acc_re[index]),
                    .sum_im(acc_im[index])
                );
            end else if (index % 3 == 1) begin : second
                covariance_accumulator #(
                    .WIDTH(31),
                    .ADDEND(25)
                ) u_acc (
                    .clk(clk),
                    .scan_en(scan_en),
                    .enable(acc_enable[index]),
                    .first(mul_first),
                    .addend_re(prod1_re),
                    .addend_im(prod1_im),
                    .sum_re(acc_re[index]),
                    .sum_im(acc_im[index])
                );
            end else begin : third
                covariance_accumulator #(
                    .WIDTH(31),
                    .ADDEND(25)
                ) u_acc (
                    .clk(clk),
                    .scan_en(scan_en),
                    .enable(acc_enable[index]),
                    .first(mul_first),
                    .addend_re(prod2_re),
                    .addend_im(prod2_im),
                    .sum_re(acc_re[index]),
                    .sum_im(acc_im[index])
                );
            end
        end

        for (index = 0; index < 2; index = index + 1) begin : segment
            covariance_accumulator #(
                .WIDTH(22),
                .ADDEND(17)
            ) u_acc (
                .clk(clk),
                .scan_en(scan_en),
                .enable(seg_enable[index]),
                .first(mul_pfirst),
                .addend_re(prodp_re),
                .addend_im(prodp_im),
                .sum_re(seg_re[index]),
                .sum_im(seg_im[index])
            );
        end
    endgenerate

    always @(posedge hold0_clk) begin
        hold0_re <= seg_re[0];
        hold0_im <= seg_im[0];
    end

    always @(posedge hold1_clk) begin
        hold1_re <= seg_re[1];
        hold1_im <= seg_im[1];
    end

    always @(posedge snap_clk) begin
        snapshot <= ring_rdata;
    end

    always @(posedge tap_clk) begin
        taps <= ref_rdata;
    end

    // phase step: normalize z, then the best of the 16 directions
    reg  [4:0]  z_length;
    wire [30:0] z_abs_re = acc_re[0][30] ? 31'd0 - acc_re[0] : acc_re[0];
    wire [30:0] z_abs_im = acc_im[0][30] ? 31'd0 - acc_im[0] : acc_im[0];
    // the larger part and the OR of both parts have the same bit length
    wire [30:0] z_bits = z_abs_re | z_abs_im;
    wire signed [30:0] z_scaled_re = acc_re[0] >>> shift;
    wire signed [30:0] z_scaled_im = acc_im[0] >>> shift;

    always @(*) begin
        z_length = 5'd0;
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1) begin
            if (z_bits[bit_index])
                z_length = bit_index[4:0] + 5'd1;
        end
    end

    wire scale_clk;
    wire best_clk;
    wire wdata_clk;
    wire best_replace = comb_d && (comb_dd == 4'd0 || wide_re > best);

    clock_gate u_scale_gate (
        .clk(clk),
        .enable(phase == PHASE_SCALE),
        .test_enable(scan_en),
        .gated_clk(scale_clk)
    );

    clock_gate u_best_gate (
        .clk(clk),
        .enable(best_replace),
        .test_enable(scan_en),
        .gated_clk(best_clk)
    );

    clock_gate u_wdata_gate (
        .clk(clk),
        .enable(ram_write),
        .test_enable(scan_en),
        .gated_clk(wdata_clk)
    );

    always @(posedge main_clk) begin
        if (phase == PHASE_SHIFT)
            shift <= (z_length > 5'd15) ? z_length - 5'd15 : 5'd0;
    end

    always @(posedge scale_clk) begin
        zn_re <= z_scaled_re[15:0];
        zn_im <= z_scaled_im[15:0];
    end

    always @(posedge best_clk) begin
        best <= wide_re;
        step <= comb_dd;
    end

    always @(posedge wdata_clk) begin
        ram_wdata <= ram_wdata_next;
    end

endmodule
