// Tail reads of one PPDU. From the winner's prefix sums we find the first
// entry that ends past byte 2048 and how far into it the image reaches, then
// walk the descriptor macro once to issue one read command per tail entry,
// back to back. A second walk over the same entries feeds a small queue with
// the delimiter of each tail MPDU, in the order its beats will come back.
module tbp_tail_fetch
  import tbp_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      start,
  input  logic [1:0]                                start_ac,
  input  logic [COUNT_W-1:0]                        start_count,
  input  logic [ACS-1:0][ENTRIES-1:0][PREFIX_W-1:0] prefix,
  output logic                                      desc_read,
  output logic [DESC_ADDR_W-1:0]                    desc_address,
  input  logic [DESC_W-1:0]                         desc_data,
  output logic                                      cmd_valid,
  input  logic                                      cmd_ready,
  output logic [63:0]                               cmd_data,
  input  logic                                      drop,
  output logic                                      delim_valid,
  output logic [31:0]                               delim_word,
  input  logic                                      delim_pop,
  output logic                                      tail_done,
  output logic [COUNT_W-1:0]                        reads,
  output logic [COUNT_W-1:0]                        image_entries,
  output logic                                      first_delim
);

  localparam int DELIM_DEPTH = 4;
  localparam logic [11:0] LAST_IMAGE_WORD = 12'd2044;

  // setup
  logic [1:0]                   ac_q;
  logic [DESC_ADDR_W-1:0]       last_index_q;
  logic [ENTRIES-1:0]           tail_q;
  logic                         find_q;
  logic                         offset_stage_q;
  logic [11:0]                  before_bytes_q;
  logic [11:0]                  offset_q;
  logic [DESC_ADDR_W-1:0]       first_index_q;

  logic [ENTRIES-1:0]           tail_entry;
  logic [ENTRIES-1:0]           first_onehot;
  logic [ENTRIES-1:0]           before_onehot;
  logic [DESC_ADDR_W-1:0]       first_index;
  logic [11:0]                  before_bytes;
  logic                         has_tail;
  logic [11:0]                  image_padded;

  // descriptor walk
  logic                         walk_q;
  logic                         wait_q;
  logic                         more_q;
  logic [DESC_ADDR_W-1:0]       next_q;
  logic                         macro_valid_q;
  logic [DESC_ADDR_W-1:0]       macro_index_q;
  logic                         held_valid_q;
  logic [DESC_ADDR_W-1:0]       held_index_q;
  logic [DESC_W-1:0]            held_q;

  logic                         cmd_free;
  logic                         cmd_take;
  logic                         load;
  logic                         squash;
  logic                         last_take;
  logic [2:0]                   delim_flight;
  logic                         walk_room;
  logic                         issue;

  // commands
  logic [DESC_ADDR_W-1:0]       cmd_entry_q;
  logic [31:0]                  cmd_address_q;
  logic [13:0]                  cmd_length_q;
  logic [11:0]                  cut;

  // delimiter queue
  logic [2:0]                   delim_count_q;
  logic [DELIM_DEPTH-1:0][21:0] delim_q;
  logic [DELIM_DEPTH-1:0][21:0] delim_above;
  logic                         delim_push;
  logic [21:0]                  delim_in;

  // entries that end past 2 KB
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      tail_entry[k] = (prefix[start_ac][k] > PREFIX_W'(IMAGE_BYTES)) & (COUNT_W'(k) < start_count);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ac_q <= start_ac;
      last_index_q <= DESC_ADDR_W'(start_count - COUNT_W'(1));
      tail_q <= tail_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      find_q <= 1'b0;
      offset_stage_q <= 1'b0;
    end else begin
      find_q <= start;
      offset_stage_q <= find_q;
    end
  end

  // first tail entry and the image bytes before it
  assign first_onehot = tail_q & ~(tail_q << 1);
  assign before_onehot = ~tail_q & (tail_q >> 1);
  assign has_tail = |tail_q;

  always_comb begin
    first_index = '0;
    before_bytes = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (first_onehot[k]) begin
        first_index = first_index | DESC_ADDR_W'(k);
      end
      if (before_onehot[k]) begin
        before_bytes = before_bytes | prefix[ac_q][k][11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (find_q) begin
      first_index_q <= first_index;
      before_bytes_q <= before_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      reads <= '0;
      image_entries <= '0;
    end else if (find_q & has_tail) begin
      reads <= COUNT_W'(last_index_q) + COUNT_W'(1) - COUNT_W'(first_index);
      image_entries <= COUNT_W'(first_index);
    end
  end

  // A read of the first tail entry skips what the image already holds, and
  // its delimiter is ours only when it starts at word 512.
  assign image_padded = (before_bytes_q + 12'd3) & ~12'd3;

  always_ff @(posedge clk) begin
    if (offset_stage_q) begin
      offset_q <= (image_padded < LAST_IMAGE_WORD) ? LAST_IMAGE_WORD - image_padded : 12'd0;
      first_delim <= image_padded[11];
    end
  end

  // descriptor walk
  assign cmd_free = ~cmd_valid | cmd_ready;
  assign cmd_take = cmd_valid & cmd_ready;
  assign load = ~walk_q & held_valid_q & cmd_free;
  assign squash = ~walk_q & held_valid_q & ~cmd_free;
  assign last_take = ~walk_q & cmd_take & (cmd_entry_q == last_index_q);
  assign delim_flight = delim_count_q + 3'(desc_read) + 3'(macro_valid_q) + 3'(held_valid_q) - 3'(delim_pop);
  assign walk_room = delim_flight < 3'(DELIM_DEPTH);
  assign issue = more_q & (walk_q ? walk_room & ~drop : (~wait_q | cmd_take) & ~squash);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      walk_q <= 1'b0;
      wait_q <= 1'b0;
      more_q <= 1'b0;
    end else begin
      if (last_take) begin
        walk_q <= 1'b1;
      end
      wait_q <= squash | (wait_q & ~cmd_take);
      if (find_q) begin
        more_q <= has_tail;
      end else if (last_take | squash) begin
        more_q <= 1'b1;
      end else if (issue) begin
        more_q <= next_q != last_index_q;
      end
    end
  end

  // A command that finds the output busy is read again once it frees.
  always_ff @(posedge clk) begin
    if (find_q) begin
      next_q <= first_index;
    end else if (last_take) begin
      next_q <= first_index_q;
    end else if (squash) begin
      next_q <= held_index_q;
    end else if (issue) begin
      next_q <= next_q + DESC_ADDR_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      desc_read <= 1'b0;
      macro_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      desc_read <= issue;
      macro_valid_q <= desc_read & ~squash;
      held_valid_q <= macro_valid_q & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      desc_address <= next_q;
    end
  end

  always_ff @(posedge clk) begin
    macro_index_q <= desc_address;
    held_index_q <= macro_index_q;
    held_q <= desc_data;
  end

  // command output
  assign cut = (held_index_q == first_index_q) ? offset_q : 12'd0;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= load | (cmd_valid & ~cmd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cmd_entry_q <= held_index_q;
      cmd_address_q <= held_q[45:14] + 32'(cut);
      cmd_length_q <= held_q[13:0] - 14'(cut);
    end
  end

  assign cmd_data = {10'd0, cmd_entry_q, ac_q, 1'b1, cmd_length_q, cmd_address_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_done <= 1'b0;
    end else begin
      tail_done <= (find_q & ~has_tail) | last_take;
    end
  end

  // delimiter queue, head in entry 0
  assign delim_push = walk_q & held_valid_q;
  assign delim_in = {delim_crc(delimiter_low(1'b0, held_q[13:0])), held_q[13:0]};

  always_ff @(posedge clk) begin
    if (rst | start) begin
      delim_count_q <= 3'd0;
    end else begin
      delim_count_q <= delim_count_q - 3'(delim_pop) + 3'(delim_push);
    end
  end

  // each entry's upper neighbour, the input above the top one
  assign delim_above = {delim_in, delim_q[DELIM_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    for (int j = 0; j < DELIM_DEPTH; j++) begin
      if (delim_pop) begin
        if (j + 1 < int'(delim_count_q)) begin
          delim_q[j] <= delim_above[j];
        end else begin
          delim_q[j] <= delim_in;
        end
      end else if (j >= int'(delim_count_q)) begin
        delim_q[j] <= delim_in;
      end
    end
  end

  assign delim_valid = delim_count_q != 3'd0;
  assign delim_word = {DELIM_SIGNATURE, delim_q[0][21:14], delimiter_low(1'b0, delim_q[0][13:0])};

endmodule
