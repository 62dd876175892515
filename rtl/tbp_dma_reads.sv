// Reads outstanding at one link's TX DMA pins, and the judgement of each beat
// against them. A beat is a stray when the pins have taken no command of its
// kind that is still open, commands taken at the beat's own edge included.
// The pin events are registered first and judged a cycle later, so the input
// pins see one gate, and each beat's flag waits in a queue beside the two
// stream register stages until the link takes the beat.
module tbp_dma_reads
  import tbp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cmd_valid,
  input  logic cmd_ready,
  input  logic cmd_tail,
  input  logic beat_valid,
  input  logic beat_ready,
  input  logic beat_dest,
  input  logic beat_last,
  input  logic link_take,
  output logic stray
);

  // two register stages of two places each
  localparam int DEPTH = 4;

  logic                     stage_cmd_q;
  logic                     tail_cmd_q;
  logic                     beat_q;
  logic                     beat_dest_q;
  logic                     beat_last_q;

  logic                     stage_open_q;
  logic [COUNT_W-1:0]       tail_open_q;
  logic                     beat_stray;
  logic                     read_end;

  logic [2:0]               flag_count_q;
  logic [DEPTH-1:0]         flag_q;

  // pin events
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_cmd_q <= 1'b0;
      tail_cmd_q <= 1'b0;
      beat_q <= 1'b0;
    end else begin
      stage_cmd_q <= cmd_valid & cmd_ready & ~cmd_tail;
      tail_cmd_q <= cmd_valid & cmd_ready & cmd_tail;
      beat_q <= beat_valid & beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_dest_q <= beat_dest;
    beat_last_q <= beat_last;
  end

  // reads open at the pins
  always_comb begin
    if (beat_dest_q) begin
      beat_stray = (tail_open_q == '0) & ~tail_cmd_q;
    end else begin
      beat_stray = ~stage_open_q & ~stage_cmd_q;
    end
  end

  assign read_end = beat_q & beat_last_q & ~beat_stray;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_open_q <= 1'b0;
      tail_open_q <= '0;
    end else begin
      stage_open_q <= (stage_open_q | stage_cmd_q) & ~(read_end & ~beat_dest_q);
      tail_open_q <= tail_open_q + COUNT_W'(tail_cmd_q) - COUNT_W'(read_end & beat_dest_q);
    end
  end

  // flags of the beats in flight, oldest in place 0
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_count_q <= 3'd0;
    end else begin
      flag_count_q <= flag_count_q + 3'(beat_q) - 3'(link_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (link_take & (j + 1 < DEPTH) & (j + 1 < int'(flag_count_q))) begin
        flag_q[j] <= flag_q[(j + 1) % DEPTH];
      end else if (beat_q & (j == int'(flag_count_q) - int'(link_take))) begin
        flag_q[j] <= beat_stray;
      end
    end
  end

  assign stray = flag_q[0];

endmodule
