// Framer of one link. On the winner it reads the candidate's image line by
// line, takes the words past 2 KB from the tail queue and sends a PSDU of
// exactly the budget, padded with EOF delimiters and closed by zero bytes.
// The kind of each word of the next beat is worked out one beat ahead from
// a few thresholds, so the beat stage itself is only a word select. When a
// tail word is late, every later A-MPDU word goes out as EOF padding.
module tbp_framer
  import tbp_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      win_valid,
  input  logic                                      win_found,
  input  logic [1:0]                                win_ac,
  input  logic [COUNT_W-1:0]                        win_count,
  input  logic [PREFIX_W-1:0]                       win_bytes,
  input  logic [COUNT_W-1:0]                        win_staged,
  input  logic [BUDGET_W-1:0]                       win_budget,
  input  logic [15:0]                               win_tag,
  input  logic                                      win_trigger_error,
  input  logic [ACS-1:0][ENTRIES-1:0][PREFIX_W-1:0] prefix,
  output logic [1:0]                                read_ac,
  output logic                                      image_read,
  output logic [IMAGE_ADDR_W-1:0]                   image_address,
  input  logic [63:0]                               image_data,
  output logic                                      desc_read,
  output logic [DESC_ADDR_W-1:0]                    desc_address,
  input  logic [DESC_W-1:0]                         desc_data,
  output logic                                      tail_cmd_valid,
  input  logic                                      tail_cmd_ready,
  output logic [63:0]                               tail_cmd_data,
  input  logic                                      tail_valid,
  output logic                                      tail_ready,
  input  logic [63:0]                               tail_data,
  input  logic [7:0]                                tail_keep,
  input  logic                                      tail_last,
  output logic                                      psdu_valid,
  input  logic                                      psdu_ready,
  output logic [63:0]                               psdu_data,
  output logic [7:0]                                psdu_keep,
  output logic                                      psdu_last,
  output logic                                      report_valid,
  output logic [63:0]                               report_data,
  output logic                                      report_has_winner,
  output logic                                      release_valid,
  output logic [1:0]                                release_ac,
  output logic                                      tail_done,
  output logic                                      done,
  output logic                                      busy
);

  localparam int BEAT_W = BUDGET_W - 3;

  logic                  gated_clk;
  logic                  busy_q;

  // winner
  logic                  found_q;
  logic [COUNT_W-1:0]    count_q;
  logic [COUNT_W-1:0]    staged_q;
  logic [BUDGET_W-1:0]   budget_q;
  logic [15:0]           tag_q;
  logic                  trigger_error_q;
  logic [COUNT_W-1:0]    start_count;

  // beat thresholds, each the last beat index at which a flag holds
  // (before_last_q is the one ahead of the last beat)
  logic [BEAT_W-1:0]     low_data_end_q;
  logic [BEAT_W-1:0]     high_data_end_q;
  logic [BEAT_W-1:0]     low_pad_end_q;
  logic [BEAT_W-1:0]     high_pad_end_q;
  logic [BEAT_W-1:0]     before_last_q;
  logic [7:0]            last_keep_q;

  logic [7:0]            last_keep;
  logic [13:0]           single_length;

  // next beat
  logic                  active_q;
  logic [BEAT_W-1:0]     beat_q;
  logic                  low_data_q;
  logic                  high_data_q;
  logic                  low_pad_q;
  logic                  high_pad_q;
  logic                  tail_part_q;
  logic                  last_q;
  logic [7:0]            keep_q;
  logic                  single_q;
  logic [21:0]           single_fields_q;
  logic                  underrun_q;
  logic [COUNT_W-1:0]    tail_sent_q;

  logic                  out_free;
  logic                  need_line;
  logic                  go;
  logic                  low_tail;
  logic                  high_tail;
  logic                  missing;
  logic                  cut;
  logic                  low_line;
  logic                  high_line;
  logic                  low_word_tail;
  logic                  high_word_tail;
  logic                  low_pad;
  logic                  high_pad;
  logic [63:0]           pad_masked;
  logic [31:0]           low_word;
  logic [31:0]           high_word;
  logic                  before_last;
  logic [1:0]            tail_pops;

  // units
  logic                  line_valid;
  logic [63:0]           line_data;
  logic                  delim_valid;
  logic [31:0]           delim_word;
  logic                  delim_pop;
  logic [COUNT_W-1:0]    reads;
  logic [COUNT_W-1:0]    image_entries;
  logic                  first_delim;
  logic [31:0]           tail_word0;
  logic [31:0]           tail_word1;
  logic                  tail_end0;
  logic                  tail_end1;
  logic                  tail_has_one;
  logic                  tail_has_two;
  logic                  expect_beats;

  // end of the PPDU
  logic                  last_take;
  logic                  finished_q;
  logic                  tail_issued_q;
  logic [5:0]            sequence_q;
  logic [COUNT_W-1:0]    mpdus_sent;

  // clock gate
  tbp_clock_gate u_gate (
    .clk         (clk),
    .enable      (win_valid | busy_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // winner
  assign start_count = win_found ? win_count : '0;

  always_ff @(posedge gated_clk) begin
    if (win_valid) begin
      found_q <= win_found;
      read_ac <= win_found ? win_ac : 2'd0;
      count_q <= start_count;
      staged_q <= win_staged;
      budget_q <= win_budget;
      tag_q <= win_tag;
      trigger_error_q <= win_trigger_error;
    end
  end

  // thresholds
  assign single_length = win_bytes[13:0] - 14'd4;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      last_keep[lane] = (win_budget[2:0] == 3'd0) | (3'(lane) < win_budget[2:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (win_valid) begin
      low_data_end_q <= (BEAT_W'(win_bytes) - BEAT_W'(1)) >> 3;
      high_data_end_q <= (BEAT_W'(win_bytes) - BEAT_W'(5)) >> 3;
      low_pad_end_q <= BEAT_W'((win_budget - BUDGET_W'(4)) >> 3);
      high_pad_end_q <= BEAT_W'((win_budget - BUDGET_W'(8)) >> 3);
      before_last_q <= BEAT_W'((win_budget - BUDGET_W'(9)) >> 3);
      last_keep_q <= last_keep;
      single_fields_q <= {delim_crc(delimiter_low(1'b1, single_length)), single_length};
    end
  end

  // beat flags, set for beat 0 at the winner and moved on with each beat
  assign before_last = beat_q == before_last_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (win_valid) begin
      active_q <= win_budget != '0;
    end else if (go) begin
      active_q <= ~last_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (win_valid) begin
      beat_q <= '0;
      low_data_q <= win_found;
      high_data_q <= win_found;
      low_pad_q <= win_budget >= BUDGET_W'(4);
      high_pad_q <= win_budget >= BUDGET_W'(8);
      tail_part_q <= 1'b0;
      last_q <= win_budget <= BUDGET_W'(8);
      keep_q <= (win_budget <= BUDGET_W'(8)) ? last_keep : 8'hFF;
      single_q <= win_found & (win_count == COUNT_W'(1));
    end else if (go) begin
      beat_q <= beat_q + BEAT_W'(1);
      low_data_q <= low_data_q & (beat_q != low_data_end_q);
      high_data_q <= high_data_q & (beat_q != high_data_end_q);
      low_pad_q <= low_pad_q & (beat_q != low_pad_end_q);
      high_pad_q <= high_pad_q & (beat_q != high_pad_end_q);
      tail_part_q <= tail_part_q | (beat_q == BEAT_W'(IMAGE_WORDS / 2 - 1));
      last_q <= before_last;
      keep_q <= before_last ? last_keep_q : 8'hFF;
      single_q <= 1'b0;
    end
  end

  // beat stage
  assign out_free = ~psdu_valid | psdu_ready;
  assign need_line = low_data_q & ~tail_part_q;
  assign go = active_q & out_free & (~need_line | line_valid);
  assign low_tail = low_data_q & tail_part_q;
  assign high_tail = high_data_q & tail_part_q;
  assign missing = (low_tail & ~tail_has_one) | (high_tail & ~tail_has_two);
  assign cut = underrun_q | missing;

  assign low_line = need_line & ~single_q;
  assign high_line = high_data_q & ~tail_part_q;
  assign low_word_tail = low_tail & ~cut;
  assign high_word_tail = high_tail & ~cut;
  assign low_pad = (~low_data_q & low_pad_q) | (low_tail & cut);
  assign high_pad = (~high_data_q & high_pad_q) | (high_tail & cut);

  // Padding that replaces a cut A-MPDU word can reach past the budget, so it
  // is masked by the beat's keep.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pad_masked[8*lane +: 8] = EOF_DELIMITER[8*(lane%4) +: 8] & {8{keep_q[lane]}};
    end
  end

  assign low_word = ({32{single_q}} & {DELIM_SIGNATURE, single_fields_q[21:14], delimiter_low(1'b1, single_fields_q[13:0])})
                  | ({32{low_line}} & line_data[31:0])
                  | ({32{low_word_tail}} & tail_word0)
                  | ({32{low_pad}} & pad_masked[31:0]);
  assign high_word = ({32{high_line}} & line_data[63:32])
                   | ({32{high_word_tail}} & tail_word1)
                   | ({32{high_pad}} & pad_masked[63:32]);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      psdu_valid <= 1'b0;
    end else begin
      psdu_valid <= go | (psdu_valid & ~psdu_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_free) begin
      psdu_data <= {high_word, low_word};
      psdu_keep <= keep_q;
      psdu_last <= last_q;
    end
  end

  // tail words and underrun
  assign tail_pops = (go & ~cut) ? 2'(low_tail) + 2'(high_tail) : 2'd0;

  always_ff @(posedge gated_clk) begin
    if (rst | win_valid) begin
      underrun_q <= 1'b0;
      tail_sent_q <= '0;
    end else if (go) begin
      underrun_q <= cut;
      if (~cut & ((low_tail & tail_end0) | (high_tail & tail_end1))) begin
        tail_sent_q <= tail_sent_q + COUNT_W'(1);
      end
    end
  end


  // units
  tbp_framer_image u_image (
    .clk           (gated_clk),
    .rst           (rst),
    .start         (win_valid & win_found),
    .start_bytes   (win_bytes),
    .image_read    (image_read),
    .image_address (image_address),
    .image_data    (image_data),
    .pop           (go & need_line),
    .line_valid    (line_valid),
    .line_data     (line_data)
  );

  tbp_tail_fetch u_fetch (
    .clk           (gated_clk),
    .rst           (rst),
    .start         (win_valid),
    .start_ac      (win_ac),
    .start_count   (start_count),
    .prefix        (prefix),
    .desc_read     (desc_read),
    .desc_address  (desc_address),
    .desc_data     (desc_data),
    .cmd_valid     (tail_cmd_valid),
    .cmd_ready     (tail_cmd_ready),
    .cmd_data      (tail_cmd_data),
    .drop          (underrun_q),
    .delim_valid   (delim_valid),
    .delim_word    (delim_word),
    .delim_pop     (delim_pop),
    .tail_done     (tail_done),
    .reads         (reads),
    .image_entries (image_entries),
    .first_delim   (first_delim)
  );

  tbp_tail_words u_words (
    .clk          (gated_clk),
    .rst          (rst),
    .start        (win_valid),
    .reads        (reads),
    .first_delim  (first_delim),
    .drop         (underrun_q),
    .delim_valid  (delim_valid),
    .delim_word   (delim_word),
    .delim_pop    (delim_pop),
    .tail_valid   (tail_valid),
    .tail_ready   (tail_ready),
    .tail_data    (tail_data),
    .tail_keep    (tail_keep),
    .tail_last    (tail_last),
    .pop_count    (tail_pops),
    .word0        (tail_word0),
    .word1        (tail_word1),
    .end0         (tail_end0),
    .end1         (tail_end1),
    .has_one      (tail_has_one),
    .has_two      (tail_has_two),
    .expect_beats (expect_beats)
  );

  // end of the PPDU
  assign last_take = psdu_valid & psdu_ready & psdu_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      finished_q <= 1'b0;
      tail_issued_q <= 1'b0;
      report_valid <= 1'b0;
      release_valid <= 1'b0;
      done <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (win_valid) begin
        finished_q <= win_budget == '0;
      end else if (last_take) begin
        finished_q <= 1'b1;
      end
      if (win_valid) begin
        tail_issued_q <= 1'b0;
      end else if (tail_done) begin
        tail_issued_q <= 1'b1;
      end
      report_valid <= last_take | (win_valid & (win_budget == '0));
      release_valid <= last_take & found_q;
      done <= busy_q & ~done & finished_q & tail_issued_q & ~expect_beats;
      busy_q <= win_valid | (busy_q & ~done);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sequence_q <= '0;
    end else if (report_valid) begin
      sequence_q <= sequence_q + 6'd1;
    end
  end

  // report
  assign mpdus_sent = underrun_q ? image_entries + tail_sent_q : count_q;
  assign report_data = {sequence_q, tag_q, trigger_error_q, underrun_q, budget_q, staged_q, mpdus_sent, read_ac, 2'(LINK)};
  assign report_has_winner = found_q;
  assign release_ac = read_ac;
  assign busy = busy_q | win_valid;

endmodule
