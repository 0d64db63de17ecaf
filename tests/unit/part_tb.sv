// ----------------------------------------------------------------------------
// part_tb.sv - partition testbench against a reference model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module part_tb;

  import ed_pkg::*;

  localparam int ROWS = ROWS_IN_FLIGHT;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_start = 1'b0;
  logic [12:0]  cfg_width = '0;
  logic [11:0]  cfg_height = '0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [11:0]  in_row = '0;
  logic [8:0]   in_col = '0;
  logic         in_credit;
  logic [3:0]   in_credit_slot;
  logic         out_valid;
  logic [127:0] out_data;
  logic [11:0]  out_row;
  logic [6:0]   out_col;
  logic         out_last;
  logic         out_credit = 1'b0;
  logic [3:0]   scan_out;

  always #0.5 clk = !clk;

  ed_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_start      (cfg_start),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_row         (in_row),
    .in_col         (in_col),
    .in_credit      (in_credit),
    .in_credit_slot (in_credit_slot),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_row        (out_row),
    .out_col        (out_col),
    .out_last       (out_last),
    .out_credit     (out_credit),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  int width;
  int height;
  shortint sample_i [];
  shortint sample_q [];
  byte     expected [];
  bit      seen [];

  localparam int LEVEL_I [16] = '{8192, 7568, 5793, 3135, 0, -3135, -5793, -7568,
                                  -8192, -7568, -5793, -3135, 0, 3135, 5793, 7568};

  function automatic int weighted(int w, int e);
    return (w * e) >>> 4;
  endfunction

  function automatic int saturate(int e);
    if (e > 8191) begin
      return 8191;
    end
    if (e < -8192) begin
      return -8192;
    end
    return e;
  endfunction

  function automatic int quantize(int vi, int vq);
    int ai;
    int aq;
    int major;
    int minor;
    int t;
    int m;
    ai = (vi < 0) ? -vi : vi;
    aq = (vq < 0) ? -vq : vq;
    major = (ai >= aq) ? ai : aq;
    minor = (ai >= aq) ? aq : ai;
    if (longint'(8192) * minor <= longint'(1629) * major) begin
      t = 0;
    end else if (longint'(8192) * minor <= longint'(5474) * major) begin
      t = 1;
    end else begin
      t = 2;
    end
    m = (ai >= aq) ? t : 4 - t;
    if (vi >= 0 && vq >= 0) begin
      return m;
    end
    if (vi < 0 && vq >= 0) begin
      return 8 - m;
    end
    if (vi < 0 && vq < 0) begin
      return 8 + m;
    end
    return (16 - m) % 16;
  endfunction

  task automatic run_reference();
    int above_i [];
    int above_q [];
    int row_i [];
    int row_q [];
    above_i = new[width + 2];
    above_q = new[width + 2];
    row_i   = new[width + 2];
    row_q   = new[width + 2];
    foreach (above_i[n]) begin
      above_i[n] = 0;
      above_q[n] = 0;
    end
    for (int r = 0; r < height; r++) begin
      foreach (row_i[n]) begin
        row_i[n] = 0;
        row_q[n] = 0;
      end
      for (int p = 0; p < width; p++) begin
        int vi;
        int vq;
        int k;
        vi = sample_i[r * width + p] + weighted(7, row_i[p]) + weighted(3, above_i[p + 2])
           + weighted(5, above_i[p + 1]) + weighted(1, above_i[p]);
        vq = sample_q[r * width + p] + weighted(7, row_q[p]) + weighted(3, above_q[p + 2])
           + weighted(5, above_q[p + 1]) + weighted(1, above_q[p]);
        k = quantize(vi, vq);
        expected[r * width + p] = byte'(k);
        row_i[p + 1] = saturate(vi - LEVEL_I[k]);
        row_q[p + 1] = saturate(vq - LEVEL_I[(k + 12) % 16]);
      end
      above_i = row_i;
      above_q = row_q;
    end
  endtask

  // Amplitude mode 0 stays near the unit circle, 1 saturates the error with
  // full-scale samples, 2 mixes both.
  task automatic make_field(int w, int h, int mode);
    width    = w;
    height   = h;
    sample_i = new[w * h];
    sample_q = new[w * h];
    expected = new[w * h];
    seen     = new[w * h / 32];
    for (int n = 0; n < w * h; n++) begin
      int pick;
      pick = (mode == 2) ? $urandom_range(0, 1) : mode;
      if (pick == 0) begin
        sample_i[n] = shortint'($urandom_range(0, 24000)) - 16'sd12000;
        sample_q[n] = shortint'($urandom_range(0, 24000)) - 16'sd12000;
      end else begin
        case ($urandom_range(0, 3))
          0: sample_i[n] = 16'sh7FFF;
          1: sample_i[n] = -16'sh8000;
          default: sample_i[n] = shortint'($urandom());
        endcase
        case ($urandom_range(0, 3))
          0: sample_q[n] = 16'sh7FFF;
          1: sample_q[n] = -16'sh8000;
          default: sample_q[n] = shortint'($urandom());
        endcase
      end
    end
    run_reference();
  endtask

  // --------------------------------------------------------------------------
  // Source in ingress order with slot credits
  // --------------------------------------------------------------------------

  int  segment_row [$];
  int  segment_col [$];
  int  slot_credits [ROWS];
  longint last_send [4];
  longint cycle = 0;
  int  idle_percent = 0;
  int  credit_delay_max = 0;
  bit  start_early = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic build_order();
    int groups;
    int cols;
    longint last_n;
    groups = height / ROWS;
    cols   = width / 8;
    segment_row.delete();
    segment_col.delete();
    last_n = 4 * longint'(width) * groups + 9 * ROWS;
    for (longint n = 0; n <= last_n; n++) begin
      for (int i = 0; i < ROWS; i++) begin
        longint m;
        m = n - 9 * i;
        if (m >= 0 && m % 32 == 0) begin
          longint z;
          int g;
          int c;
          z = m / 32;
          g = int'(z / cols);
          c = int'(z % cols);
          if (g < groups) begin
            segment_row.push_back(ROWS * g + i);
            segment_col.push_back(c);
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (in_credit) begin
      slot_credits[in_credit_slot] = slot_credits[in_credit_slot] + 1;
    end
  end

  always @(posedge clk) begin
    if ($test$plusargs("trace") && in_valid) begin
      $display("%0t cycle %0d in row %0d col %0d start %0d", $time, cycle, in_row, in_col, cfg_start);
    end
  end

  task automatic send_field();
    int sent;
    sent = 0;
    while (sent < segment_row.size()) begin
      int r;
      int c;
      int s;
      int sram;
      r    = segment_row[sent];
      c    = segment_col[sent];
      s    = r % ROWS;
      sram = (s / 4) % 4;
      if (slot_credits[s] > 0 && cycle - last_send[sram] >= 4
          && $urandom_range(0, 99) >= idle_percent) begin
        logic [255:0] data;
        for (int j = 0; j < 8; j++) begin
          data[32*j +: 16]      = sample_i[r * width + 8 * c + j];
          data[32*j + 16 +: 16] = sample_q[r * width + 8 * c + j];
        end
        in_valid        <= 1'b1;
        in_data         <= data;
        in_row          <= 12'(r);
        in_col          <= 9'(c);
        cfg_start       <= (sent == 0) && !start_early;
        slot_credits[s] = slot_credits[s] - 1;
        last_send[sram] = cycle;
        sent++;
      end else begin
        in_valid  <= 1'b0;
        cfg_start <= 1'b0;
      end
      @(negedge clk);
    end
    in_valid  <= 1'b0;
    cfg_start <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Output credits and checker
  // --------------------------------------------------------------------------

  int     owed_credits = 0;
  int     wait_cycles = 0;
  int     segments_seen = 0;
  int     errors = 0;
  bit     done = 1'b0;
  longint first_cycle;
  longint last_cycle;

  always @(posedge clk) begin
    int owed;
    owed = owed_credits + (out_valid ? 1 : 0);
    out_credit <= 1'b0;
    if (owed > 0 && wait_cycles == 0) begin
      out_credit   <= 1'b1;
      owed         = owed - 1;
      wait_cycles <= (credit_delay_max > 0) ? $urandom_range(0, credit_delay_max) : 0;
    end else if (wait_cycles > 0) begin
      wait_cycles <= wait_cycles - 1;
    end
    owed_credits <= owed;
  end

  always @(posedge clk) begin
    if (out_valid) begin
      int r;
      int c;
      int index;
      bit want_last;
      r = out_row;
      c = out_col;
      want_last = (r == height - 1) && (c == width / 32 - 1);
      if (r >= height || c >= width / 32) begin
        $error("segment outside the field: row %0d col %0d", r, c);
        errors++;
      end else begin
        index = r * (width / 32) + c;
        if (seen[index]) begin
          $error("segment row %0d col %0d seen twice", r, c);
          errors++;
        end
        seen[index] = 1'b1;
        for (int j = 0; j < 32; j++) begin
          if (out_data[4*j +: 4] != 4'(expected[r * width + 32 * c + j])) begin
            if (errors < 20) begin
              $error("row %0d pixel %0d: level %0d, expected %0d", r, 32 * c + j,
                     out_data[4*j +: 4], expected[r * width + 32 * c + j]);
            end
            errors++;
          end
        end
      end
      if (out_last != want_last) begin
        $error("out_last %0d on row %0d col %0d", out_last, r, c);
        errors++;
      end
      segments_seen++;
      last_cycle = cycle;
      if (out_last) begin
        done = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stall counters
  // --------------------------------------------------------------------------

  longint run_cycles = 0;
  longint input_stalls = 0;
  longint output_stalls = 0;

  always @(posedge clk) begin
    if (dut.run && !dut.start_q) begin
      run_cycles <= run_cycles + 1;
      if (!(&dut.next_ready)) begin
        input_stalls <= input_stalls + 1;
      end
      if (!dut.room) begin
        output_stalls <= output_stalls + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sub-field runs
  // --------------------------------------------------------------------------

  task automatic run_field(int w, int h, int mode, int idle, int delay, bit early,
                           longint max_input_stalls);
    longint stalls_before;
    longint full_before;
    longint run_before;
    make_field(w, h, mode);
    build_order();
    idle_percent     = idle;
    credit_delay_max = delay;
    start_early      = early;
    done             = 1'b0;
    segments_seen    = 0;
    stalls_before    = input_stalls;
    full_before      = output_stalls;
    run_before       = run_cycles;
    cfg_width  <= 13'(w);
    cfg_height <= 12'(h);
    @(negedge clk);
    if (early) begin
      cfg_start <= 1'b1;
      @(negedge clk);
      cfg_start <= 1'b0;
    end
    first_cycle = cycle;
    fork
      send_field();
      begin
        longint limit;
        limit = cycle + 40 * longint'(w) * h / ROWS + 20000;
        while (!done && cycle < limit) begin
          @(posedge clk);
        end
      end
    join
    if (!done) begin
      $error("W=%0d H=%0d: no last segment", w, h);
      errors++;
    end
    repeat (8) @(posedge clk);
    if (segments_seen != w * h / 32) begin
      $error("W=%0d H=%0d: %0d segments, expected %0d", w, h, segments_seen, w * h / 32);
      errors++;
    end
    $display("FIELD W=%0d H=%0d mode=%0d idle=%0d%% delay=%0d: %0d segments, %0d cycles, %.2f pixels/cycle, %0d input stalls, %0d queue stalls, %0d errors",
             w, h, mode, idle, delay, segments_seen, last_cycle - first_cycle,
             real'(w * h) / real'(last_cycle - first_cycle), input_stalls - stalls_before,
             output_stalls - full_before, errors);
    if (max_input_stalls >= 0 && input_stalls - stalls_before > max_input_stalls) begin
      $error("W=%0d H=%0d: %0d input stalls, at most %0d expected", w, h,
             input_stalls - stalls_before, max_input_stalls);
      errors++;
    end
  endtask

  initial begin
    foreach (slot_credits[s]) begin
      slot_credits[s] = IN_CREDITS_PER_SLOT;
    end
    foreach (last_send[s]) begin
      last_send[s] = -8;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run_field(64, ROWS, 0, 0, 0, 1'b1, -1);
    run_field(128, 3 * ROWS, 2, 30, 6, 1'b0, -1);
    run_field(3840, 2 * ROWS, 1, 0, 0, 1'b0, 16);
    run_field(64, 2 * ROWS, 2, 0, 0, 1'b0, -1);
    run_field(96, ROWS, 0, 10, 12, 1'b1, -1);
    run_field(256, 2 * ROWS, 2, 0, 40, 1'b0, -1);

    foreach (slot_credits[s]) begin
      if (slot_credits[s] != IN_CREDITS_PER_SLOT) begin
        $error("slot %0d holds %0d credits at the end", s, slot_credits[s]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS part_tb");
    end else begin
      $error("FAIL part_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
