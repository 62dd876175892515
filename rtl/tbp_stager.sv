// Stager of one link. We take one descriptor at a time, append it to the
// candidate of its AC (descriptor word, prefix sum, delimiter) and then fill
// the MPDU words that fall below image word 512 from staging reads of at most
// 256 bytes. A lock abandons the entry of its candidate, and the beats of a
// read that was outstanding then are dropped through their tlast.
module tbp_stager
  import tbp_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  input  logic                                      desc_valid,
  output logic                                      desc_ready,
  input  logic [63:0]                               desc_data,
  input  logic                                      desc_epoch,
  input  logic [3:0]                                offer_epoch,

  output logic                                      cmd_valid,
  input  logic                                      cmd_ready,
  output logic [63:0]                               cmd_data,

  input  logic                                      beat_valid,
  input  logic [63:0]                               beat_data,
  input  logic [7:0]                                beat_keep,
  input  logic                                      beat_last,

  output logic [ACS-1:0]                            image_write,
  output logic [7:0]                                image_address,
  output logic [63:0]                               image_data,
  output logic [ACS-1:0]                            desc_write,
  output logic [4:0]                                desc_address,
  output logic [45:0]                               desc_write_data,

  input  logic                                      lock_valid,
  input  logic [1:0]                                lock_ac,
  input  logic                                      release_valid,
  input  logic [1:0]                                release_ac,
  input  logic                                      reopen_valid,
  input  logic [1:0]                                reopen_ac,
  input  logic                                      stage_hold,

  output logic [ACS-1:0][ENTRIES-1:0][PREFIX_W-1:0] prefix,
  output logic [ACS-1:0][COUNT_W-1:0]               complete,
  output logic [3:0]                                ac_open,
  output logic [3:0]                                locked,
  output logic [3:0]                                reporting,
  output logic                                      qm_error
);

  localparam int WORD_W = PREFIX_W - 2;

  typedef enum logic [2:0] {
    IDLE,
    TAKEN,
    APPEND,
    STAGE,
    FLUSH
  } state_t;

  state_t state_q;
  state_t state_d;

  // descriptor at the input
  logic [1:0]  in_ac;
  logic [13:0] in_length;
  logic        in_well_formed;
  logic        desc_take;
  logic        desc_accept;

  // entry being staged
  logic [1:0]          entry_ac_q;
  logic [13:0]         entry_length_q;
  logic [31:0]         entry_address_q;
  logic [COUNT_W-1:0]  entry_index_q;
  logic [WORD_W-1:0]   entry_start_q;
  logic [8:0]          word_q;
  logic [10:0]         remaining_q;
  logic [PREFIX_W-1:0] sum_q;

  logic              start_below;
  logic [10:0]       room;
  logic [10:0]       stage_bytes;
  logic [WORD_W-1:0] sum_words;
  logic [31:0]       entry_delimiter;

  // candidates
  logic [ACS-1:0]                    lock_hit;
  logic [ACS-1:0]                    release_hit;
  logic [ACS-1:0]                    reopen_hit;
  logic [ACS-1:0]                    entry_hit;
  logic [ACS-1:0]                    locked_d;
  logic [ACS-1:0]                    reporting_d;
  logic [ACS-1:0][COUNT_W-1:0]       count_q;
  logic [ACS-1:0][COUNT_W-1:0]       count_d;
  logic [ACS-1:0][WORD_W-1:0]        next_word_q;
  logic [ACS-1:0][31:0]              hold_q;

  logic abort;
  logic commit;
  logic finish;

  // staging read
  logic        issue;
  logic        chunk_full;
  logic        read_open_q;
  logic        read_cancel_q;
  logic        read_close;
  logic [31:0] cmd_address_q;
  logic [8:0]  cmd_length_q;
  logic [1:0]  cmd_ac_q;
  logic [4:0]  cmd_entry_q;

  // image writer
  logic        beat_write;
  logic        beat_final;
  logic        beat_pair;
  logic [63:0] beat_mask;
  logic [31:0] beat_low;
  logic [31:0] beat_high;
  logic        word_write;
  logic        word_pair;
  logic [31:0] word_first;
  logic [31:0] hold_entry;
  logic [31:0] hold_next;

  // descriptor checks
  assign in_ac = desc_data[1:0];
  assign in_length = desc_data[15:2];
  assign in_well_formed = (in_length != 14'd0) & (in_length <= 14'(MPDU_MAX_BYTES)) & (desc_data[63:48] == 16'd0);

  assign desc_ready = (state_q == IDLE);
  assign desc_take = desc_valid & desc_ready;
  assign desc_accept = in_well_formed & ac_open[in_ac] & ~lock_hit[in_ac] & (desc_epoch == offer_epoch[in_ac]);

  always_ff @(posedge clk) begin
    if (rst) begin
      qm_error <= 1'b0;
    end else begin
      qm_error <= desc_take & ~desc_accept;
    end
  end

  // candidate events
  always_comb begin
    for (int c = 0; c < ACS; c++) begin
      lock_hit[c] = lock_valid & (lock_ac == 2'(c));
      release_hit[c] = release_valid & (release_ac == 2'(c));
      reopen_hit[c] = reopen_valid & (reopen_ac == 2'(c));
      entry_hit[c] = (entry_ac_q == 2'(c));
    end
  end

  // A lock on the entry's own candidate abandons it in every state.
  assign abort = (state_q != IDLE) & lock_hit[entry_ac_q];
  assign commit = (state_q == TAKEN) & ~abort;

  // entry sequence
  always_comb begin
    state_d = state_q;
    finish = 1'b0;
    case (state_q)
      IDLE: begin
        if (desc_take & desc_accept) begin
          state_d = TAKEN;
        end
      end
      TAKEN: begin
        state_d = APPEND;
      end
      APPEND: begin
        if (remaining_q == 11'd0) begin
          state_d = IDLE;
          finish = 1'b1;
        end else begin
          state_d = STAGE;
        end
      end
      STAGE: begin
        if (beat_final) begin
          if (word_q[0] & beat_pair) begin
            state_d = FLUSH;
          end else begin
            state_d = IDLE;
            finish = 1'b1;
          end
        end
      end
      default: begin
        // FLUSH
        state_d = IDLE;
        finish = 1'b1;
      end
    endcase
    if (abort) begin
      state_d = IDLE;
      finish = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    if (desc_take) begin
      entry_ac_q <= in_ac;
      entry_length_q <= in_length;
      entry_index_q <= count_q[in_ac];
      entry_start_q <= next_word_q[in_ac];
    end
  end

  // The entry address doubles as the address of the next staging read. The
  // descriptor macro takes it in APPEND, before the first read is issued.
  always_ff @(posedge clk) begin
    if (desc_take) begin
      entry_address_q <= desc_data[47:16];
    end else if (issue) begin
      entry_address_q[31:8] <= entry_address_q[31:8] + 24'd1;
    end
  end

  // prefix sum and staged length
  assign start_below = (entry_start_q[WORD_W-1:9] == '0);
  assign room = {~entry_start_q[8:0], 2'b00};
  assign stage_bytes = (entry_length_q < 14'(room)) ? entry_length_q[10:0] : room;
  assign sum_words = entry_start_q + WORD_W'(entry_length_q[13:2]) + WORD_W'(1);

  always_ff @(posedge clk) begin
    if (state_q == TAKEN) begin
      sum_q <= {sum_words, entry_length_q[1:0]};
    end
  end

  assign chunk_full = (remaining_q > 11'(STAGING_MAX_BYTES));

  always_ff @(posedge clk) begin
    if (state_q == TAKEN) begin
      remaining_q <= start_below ? stage_bytes : 11'd0;
    end else if (issue) begin
      remaining_q[10:8] <= chunk_full ? remaining_q[10:8] - 3'd1 : 3'd0;
      remaining_q[7:0] <= chunk_full ? remaining_q[7:0] : 8'd0;
    end
  end

  // candidate state
  // The count rises in TAKEN even when a lock abandons the entry there, which
  // keeps lock_valid off the count path. The lock has closed the candidate,
  // and its release clears the count.
  always_comb begin
    for (int c = 0; c < ACS; c++) begin
      locked_d[c] = (locked[c] | lock_hit[c]) & ~release_hit[c];
      reporting_d[c] = (reporting[c] | release_hit[c]) & ~reopen_hit[c];
      count_d[c] = count_q[c];
      if ((state_q == TAKEN) & entry_hit[c]) begin
        count_d[c] = count_q[c] + COUNT_W'(1);
      end
      if (release_hit[c]) begin
        count_d[c] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= '0;
      reporting <= '0;
      count_q <= '0;
      ac_open <= '1;
    end else begin
      locked <= locked_d;
      reporting <= reporting_d;
      count_q <= count_d;
      for (int c = 0; c < ACS; c++) begin
        ac_open[c] <= ~locked_d[c] & ~reporting_d[c] & (count_d[c] != COUNT_W'(ENTRIES));
      end
    end
  end

  // A_k in words, rounded up from P_k
  always_ff @(posedge clk) begin
    for (int c = 0; c < ACS; c++) begin
      if (rst | release_hit[c]) begin
        next_word_q[c] <= '0;
      end else if ((state_q == APPEND) & entry_hit[c]) begin
        next_word_q[c] <= sum_q[PREFIX_W-1:2] + WORD_W'(sum_q[1:0] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < ACS; c++) begin
      if (rst | release_hit[c]) begin
        complete[c] <= '0;
      end else if (finish & entry_hit[c]) begin
        complete[c] <= complete[c] + COUNT_W'(1);
      end
    end
  end

  // descriptor word and prefix sum, both written in APPEND
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write <= '0;
    end else begin
      desc_write <= {ACS{commit}} & entry_hit;
    end
  end

  assign desc_address = entry_index_q[4:0];
  assign desc_write_data = {entry_address_q, entry_length_q};

  // prefix arrays, one gated clock per candidate
  for (genvar c = 0; c < ACS; c++) begin : g_prefix
    tbp_stager_prefix u_prefix (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (desc_write[c]),
      .row     (entry_index_q),
      .sum     (sum_q),
      .prefix  (prefix[c])
    );
  end

  // staging read command
  assign issue = (state_q == STAGE) & ~abort & ~stage_hold & ~cmd_valid & ~read_open_q & (remaining_q != 11'd0);
  assign read_close = beat_valid & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      read_open_q <= 1'b0;
      read_cancel_q <= 1'b0;
    end else begin
      if (issue) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (cmd_valid & cmd_ready) begin
        read_open_q <= 1'b1;
      end else if (read_close) begin
        read_open_q <= 1'b0;
      end
      if (read_close) begin
        read_cancel_q <= 1'b0;
      end else if (abort & (cmd_valid | read_open_q)) begin
        read_cancel_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_address_q <= entry_address_q;
      cmd_length_q <= chunk_full ? 9'(STAGING_MAX_BYTES) : remaining_q[8:0];
      cmd_ac_q <= entry_ac_q;
      cmd_entry_q <= entry_index_q[4:0];
    end
  end

  assign cmd_data = {10'd0, cmd_entry_q, cmd_ac_q, 1'b0, 5'd0, cmd_length_q, cmd_address_q};

  // beat words, lanes past tkeep cleared
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_mask[8*j +: 8] = {8{beat_keep[j]}};
    end
  end

  assign beat_low = beat_data[31:0] & beat_mask[31:0];
  assign beat_high = beat_data[63:32] & beat_mask[63:32];
  assign beat_pair = beat_keep[4];
  assign beat_write = beat_valid & ~read_cancel_q & ~abort;
  assign beat_final = beat_write & beat_last & (remaining_q == 11'd0);

  // image writer
  assign entry_delimiter = delimiter(1'b0, entry_length_q);
  assign hold_entry = hold_q[entry_ac_q];

  always_comb begin
    word_write = 1'b0;
    word_pair = 1'b0;
    word_first = hold_entry;
    case (state_q)
      TAKEN: begin
        word_write = commit & start_below;
        word_first = entry_delimiter;
      end
      STAGE: begin
        word_write = beat_write;
        word_pair = beat_pair;
        word_first = beat_low;
      end
      FLUSH: begin
        word_write = ~abort;
      end
      default: begin
        word_write = 1'b0;
      end
    endcase
  end

  // An even word also goes into the high half, which the next write of the
  // line replaces. The macro has no write mask.
  assign hold_next = word_pair ? beat_high : word_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      image_write <= '0;
    end else begin
      image_write <= {ACS{word_write}} & entry_hit;
    end
  end

  always_ff @(posedge clk) begin
    image_address <= word_q[8:1];
    image_data[63:32] <= word_q[0] ? word_first : hold_next;
    image_data[31:0] <= word_q[0] ? hold_entry : word_first;
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      word_q <= next_word_q[in_ac][8:0];
    end else if (word_write) begin
      word_q <= word_q + 9'd1 + 9'(word_pair);
    end
  end

  // Held words are not cleared at release. After it, the first write of the
  // candidate is a delimiter at word 0, which refills the word before any read.
  always_ff @(posedge clk) begin
    for (int c = 0; c < ACS; c++) begin
      if (word_write & entry_hit[c]) begin
        hold_q[c] <= hold_next;
      end
    end
  end

endmodule
