// Tail word queue. Tail beats are cut into A-MPDU words from word 512 on,
// with our own delimiter in front of each MPDU that needs one, and the bytes
// past tkeep cleared. A beat can bring three words and the beat stage takes
// two, so the queue holds eight and asks for a beat only while three places
// are sure to be free. Each word carries a flag when it ends a subframe.
module tbp_tail_words
  import tbp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [COUNT_W-1:0] reads,
  input  logic               first_delim,
  input  logic               drop,
  input  logic               delim_valid,
  input  logic [31:0]        delim_word,
  output logic               delim_pop,
  input  logic               tail_valid,
  output logic               tail_ready,
  input  logic [63:0]        tail_data,
  input  logic [7:0]         tail_keep,
  input  logic               tail_last,
  input  logic [1:0]         pop_count,
  output logic [31:0]        word0,
  output logic [31:0]        word1,
  output logic               end0,
  output logic               end1,
  output logic               has_one,
  output logic               has_two,
  output logic               expect_beats
);

  localparam int DEPTH = 8;
  localparam int LOW_WATER = DEPTH - 3;

  logic [COUNT_W-1:0]      ended_q;
  logic                    first_q;
  logic                    opening_q;
  logic [3:0]              count_q;
  logic                    room_q;
  logic [DEPTH-1:0][32:0]  word_q;

  logic                    take;
  logic                    accept;
  logic                    with_delim;
  logic [63:0]             masked;
  logic [3:0][32:0]        incoming;
  logic [1:0]              push_count;
  logic [3:0]              count_next;
  logic [DEPTH-1:0][32:0]  word_next;

  // Beats come only for reads that the pins have taken, strays being
  // dropped on the way, so every beat here belongs to this PPDU's reads.
  assign expect_beats = ended_q != reads;
  assign tail_ready = drop | (room_q & (~first_q | delim_valid));
  assign take = tail_valid & tail_ready;
  assign accept = take & ~drop;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      ended_q <= '0;
      first_q <= 1'b1;
      opening_q <= 1'b1;
    end else begin
      if (take & tail_last) begin
        ended_q <= ended_q + COUNT_W'(1);
      end
      if (accept) begin
        first_q <= tail_last;
      end
      if (accept & tail_last) begin
        opening_q <= 1'b0;
      end
    end
  end

  // words of one beat
  assign delim_pop = accept & first_q;
  assign with_delim = first_q & (~opening_q | first_delim);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      masked[8*lane +: 8] = tail_data[8*lane +: 8] & {8{tail_keep[lane]}};
    end
  end

  always_comb begin
    if (with_delim) begin
      incoming[0] = {1'b0, delim_word};
      incoming[1] = {tail_last & ~tail_keep[4], masked[31:0]};
    end else begin
      incoming[0] = {tail_last & ~tail_keep[4], masked[31:0]};
      incoming[1] = {tail_last, masked[63:32]};
    end
    incoming[2] = {tail_last, masked[63:32]};
    incoming[3] = incoming[2];
  end

  assign push_count = accept ? 2'(with_delim) + 2'd1 + 2'(tail_keep[4]) : 2'd0;

  // queue, head in entries 0 and 1
  // The place of the new words depends only on the count, so the pop, which
  // arrives late from the PHY side, picks between three ready candidates.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      word_next[j] = word_q[j];
      for (int p = 0; p < 3; p++) begin
        if (int'(pop_count) == p) begin
          if (j + p < int'(count_q)) begin
            word_next[j] = word_q[(j + p) % DEPTH];
          end else begin
            word_next[j] = incoming[2'(4'(j + p) - count_q)];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    word_q <= word_next;
  end

  assign count_next = count_q - 4'(pop_count) + 4'(push_count);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      count_q <= 4'd0;
      room_q <= 1'b1;
    end else begin
      count_q <= count_next;
      room_q <= count_next <= 4'(LOW_WATER);
    end
  end

  assign word0 = word_q[0][31:0];
  assign word1 = word_q[1][31:0];
  assign end0 = word_q[0][32];
  assign end1 = word_q[1][32];
  assign has_one = count_q != 4'd0;
  assign has_two = count_q > 4'd1;

endmodule
