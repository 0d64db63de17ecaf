// ----------------------------------------------------------------------------
// err_row_induct.sv - error-row miter with inductive invariants
// ----------------------------------------------------------------------------

// The schedule and both copies are those of err_row_miter, unchanged. The
// invariants below refer to its registers by hierarchical name. The SRAM
// contents are compared in the constraint file that induct_constraints.py
// writes, from the signals marked keep.
module err_row_induct
  import ed_pkg::*;
#(
  parameter string CHANGE = "any_cycle"
)(
  input  logic                    clk,
  input  logic                    start,
  input  logic                    advance,
  input  logic [6:0]              width_code,
  input  logic                    last_group,
  input  logic                    down_valid_any,
  input  logic                    down_first_any,
  input  logic [2*ERROR_BITS-1:0] down_error,
  input  logic                    ahead_valid_any,
  input  logic [11:0]             ahead_pixel_any,
  input  logic [11:0]             ahead_row_any,
  output logic                    differ
);

  localparam bit ANY_CYCLE   = CHANGE == "any_cycle";
  localparam bit THIRD_PIXEL = CHANGE == "third_pixel";
  localparam bit EVERY_WORD  = CHANGE == "every_word";
  localparam bit EVERY_PIXEL = CHANGE == "every_pixel";

  if (ANY_CYCLE + THIRD_PIXEL + EVERY_WORD + EVERY_PIXEL != 1) begin : g_bad_change
    $error("err_row_induct: unknown CHANGE %s", CHANGE);
  end

  err_row_miter miter (
    .clk             (clk),
    .start           (start),
    .advance         (advance),
    .width_code      (width_code),
    .last_group      (last_group),
    .down_valid_any  (down_valid_any),
    .down_first_any  (down_first_any),
    .down_error      (down_error),
    .ahead_valid_any (ahead_valid_any),
    .ahead_pixel_any (ahead_pixel_any),
    .ahead_row_any   (ahead_row_any),
    .differ          (differ)
  );

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  logic [11:0] head;
  logic [11:0] tail;
  logic [11:0] width_m1;
  logic [5:0]  lead;
  logic        head_group;
  logic        head_last;
  logic        tail_on;
  logic        tail_last;
  logic [12:0] tail_ahead;
  logic [11:0] head_of_tail;

  assign head       = miter.head;
  assign tail       = miter.tail;
  assign width_m1   = miter.width_m1;
  assign lead       = miter.lead;
  assign head_group = miter.head_group;
  assign head_last  = miter.head_last;
  assign tail_on    = miter.tail_on;
  assign tail_last  = miter.tail_last;

  assign tail_ahead   = 13'(tail) + 13'd36;
  assign head_of_tail = tail_ahead > 13'(width_m1) ? 12'(tail_ahead - 13'(width_m1) - 13'd1)
                                                   : 12'(tail_ahead);

  always_comb begin
    width_form: assert (width_m1[4:0] == 5'h1F && width_m1[11:5] != 7'd0);
    lead_range: assert (lead <= 6'd36 && tail_on == (lead == 6'd36));
    if (!tail_on) begin
      head_leads: assert (head == 12'(lead) && !head_group && !head_last && tail == 12'd0 && !tail_last);
    end else begin
      tail_lags: assert (head <= width_m1 && tail <= width_m1 && head == head_of_tail);
    end
    if (tail_on && !head_group) begin
      first_group: assert (head >= 12'd36);
    end
    last_after_wrap: assert (!(head_last || tail_last) || head_group);
    phase_after_slot: assert (miter.phase == 2'd0 || lead != 6'd0);
  end

  // --------------------------------------------------------------------------
  // Counters and requests of the original
  // --------------------------------------------------------------------------

  // A word is read at the head's pixel, which is 36 pixels ahead of the tail
  // or W - 36 behind it. The write counter trails the tail by one pixel.
  logic [11:0] count;
  logic        read_due;

  assign count    = miter.original.count;
  assign read_due = !head_last && head_group;

  always_comb begin
    if (tail_last) begin
      count_done: assert (count == width_m1);
    end else if (tail_on && (head_group || head != 12'd36)) begin
      count_trails: assert (count == (tail == 12'd0 ? width_m1 : tail - 12'd1));
    end
    if (lead != 6'd0) begin
      request_original: assert (miter.original.req_zero == !read_due
                                && miter.original.req_sram == head[3:2]
                                && miter.original.req_addr == head[11:4]
                                && miter.original.req_field == head[1:0]
                                && miter.original.req_read == (read_due && head[1:0] == 2'd0));
    end
  end

  // --------------------------------------------------------------------------
  // Registers of both copies
  // --------------------------------------------------------------------------

  logic [3:0][127:0] rd_original;
  logic [3:0][127:0] rd_mutant;

  assign rd_original[0] = miter.original.g_sram[0].u_sram.u_macro.rd_out;
  assign rd_original[1] = miter.original.g_sram[1].u_sram.u_macro.rd_out;
  assign rd_original[2] = miter.original.g_sram[2].u_sram.u_macro.rd_out;
  assign rd_original[3] = miter.original.g_sram[3].u_sram.u_macro.rd_out;
  assign rd_mutant[0]   = miter.mutant.g_sram[0].u_sram.u_macro.rd_out;
  assign rd_mutant[1]   = miter.mutant.g_sram[1].u_sram.u_macro.rd_out;
  assign rd_mutant[2]   = miter.mutant.g_sram[2].u_sram.u_macro.rd_out;
  assign rd_mutant[3]   = miter.mutant.g_sram[3].u_sram.u_macro.rd_out;

  always_comb begin
    same_count:   assert (miter.mutant.count == miter.original.count);
    same_collect: assert (miter.mutant.collect == miter.original.collect);
    same_request: assert (miter.mutant.req_zero == miter.original.req_zero
                          && miter.mutant.req_sram == miter.original.req_sram
                          && miter.mutant.req_addr == miter.original.req_addr
                          && miter.mutant.req_field == miter.original.req_field);
    same_picked:  assert (miter.mutant.picked == miter.original.picked);
    same_output:  assert (miter.mutant.up_error == miter.original.up_error
                          && miter.mutant.up_term == miter.original.up_term);
    no_difference: assert (!differ);
  end

  if (!EVERY_PIXEL) begin : g_same_reads
    always_comb begin
      same_read_request: assert (miter.mutant.req_read == miter.original.req_read);
      same_read_data:    assert (rd_mutant == rd_original);
    end
  end else begin : g_extra_reads
    always_comb begin
      if (lead != 6'd0) begin
        request_mutant: assert (miter.mutant.req_read == read_due);
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM words that may differ
  // --------------------------------------------------------------------------

  // Before the tail starts, every word may differ. In the tail's first row
  // the words from its own pixel on may still hold a partial write of an
  // earlier sub-field. Outside the first row this is also allowed while the
  // head is below pixel 36, because the tail then rewrites each word as it
  // passes. Words at or beyond W are never read. The word in progress is
  // given per mutant.
  (* keep *) logic       stale_all;
  (* keep *) logic       stale_row;
  (* keep *) logic [3:0] progress;
  (* keep *) logic [7:0] progress_addr;

  assign stale_all     = !tail_on;
  assign stale_row     = tail_on && !tail_last && (!head_group || head < 12'd36);
  assign progress_addr = count[11:4];

  always_comb begin
    progress = '0;
    if (ANY_CYCLE) begin
      progress[count[3:2]] = count[1:0] == 2'd2;
    end
    if (THIRD_PIXEL) begin
      progress[count[3:2]] = count[1:0] == 2'd1 || count[1:0] == 2'd2;
    end
    if (EVERY_WORD) begin
      progress[3] = count[3:0] >= 4'd3 && count[3:0] <= 4'd14;
    end
  end

  // Word held at the output of the SRAM of the current request, and whether
  // it must equal the SRAM word at the request's address
  (* keep *) logic [111:0] held_original;
  (* keep *) logic [111:0] held_mutant;
  (* keep *) logic         held_original_live;
  (* keep *) logic         held_mutant_live;

  assign held_original = rd_original[miter.original.req_sram][111:0];
  assign held_mutant   = rd_mutant[miter.mutant.req_sram][111:0];

  assign held_original_live = lead != 6'd0 && read_due
                              && !(miter.phase == 2'd1 && miter.original.req_read);
  assign held_mutant_live   = lead != 6'd0 && read_due
                              && !(miter.phase == 2'd1 && miter.mutant.req_read);

endmodule
