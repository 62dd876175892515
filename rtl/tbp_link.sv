// One link slice: budget, solver, stager and framer around the eight macros
// of the four candidates. The stager writes the macros and the framer reads
// the winner's, and a locked candidate is never written. A trigger is let in
// only while the slice is idle and its report queue of four has room.
module tbp_link
  import tbp_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                trig_take,
  input  logic                trig_valid,
  input  logic [63:0]         trig_data,
  output logic                trig_allow,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,
  input  logic                desc_epoch,
  input  logic [3:0]          offer_epoch,
  output logic [3:0]          ac_open,

  output logic                psdu_valid,
  input  logic                psdu_ready,
  output logic [63:0]         psdu_data,
  output logic [7:0]          psdu_keep,
  output logic                psdu_last,
  input  logic                psdu_idle,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [63:0]         cmd_data,
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [63:0]         beat_data,
  input  logic [7:0]          beat_keep,
  input  logic                beat_last,
  input  logic                beat_dest,
  input  logic                beat_stray,

  output logic                report_valid,
  output logic [63:0]         report_data,
  output logic                report_has_winner,
  input  logic                report_pop,
  input  logic                report_done,
  input  logic                reopen_valid,
  input  logic [1:0]          reopen_ac,

  input  logic [COUNT_W-1:0]  max_mpdus,
  output logic [15:0]         status,
  output logic [31:0]         entry_count,
  output logic [BUDGET_W-1:0] last_budget,
  output logic [4:0]          events
);

  localparam int QUEUE_DEPTH = 4;

  // budget to solver
  logic                budget_valid;
  logic [BUDGET_W-1:0] budget;
  logic [1:0]          preferred_ac;
  logic                pref_level;
  logic [15:0]         tag;
  logic                trigger_error;

  // solver to framer
  logic                win_valid;
  logic                win_found;
  logic [1:0]          win_ac;
  logic [COUNT_W-1:0]  win_count;
  logic [PREFIX_W-1:0] win_bytes;
  logic [COUNT_W-1:0]  win_staged;
  logic [BUDGET_W-1:0] win_budget;
  logic [15:0]         win_tag;
  logic                win_trigger_error;

  // stager
  logic [ACS-1:0][ENTRIES-1:0][PREFIX_W-1:0] prefix;
  logic [ACS-1:0][COUNT_W-1:0]               complete;
  logic                   stage_cmd_valid;
  logic                   stage_cmd_ready;
  logic [63:0]            stage_cmd_data;
  logic [ACS-1:0]         stage_image_write;
  logic [7:0]             stage_image_address;
  logic [63:0]            stage_image_data;
  logic [ACS-1:0]         stage_desc_write;
  logic [4:0]             stage_desc_address;
  logic [DESC_W-1:0]      stage_desc_data;
  logic [3:0]             locked;
  logic [3:0]             reporting;
  logic                   qm_error;
  logic                   stage_beat;
  logic                   tail_beat;
  logic                   lock_valid;

  // framer
  logic [1:0]             read_ac;
  logic                   frame_image_read;
  logic [7:0]             frame_image_address;
  logic [63:0]            frame_image_data;
  logic                   frame_desc_read;
  logic [4:0]             frame_desc_address;
  logic [DESC_W-1:0]      frame_desc_data;
  logic                   tail_cmd_valid;
  logic                   tail_cmd_ready;
  logic [63:0]            tail_cmd_data;
  logic                   tail_ready;
  logic                   push_valid;
  logic [63:0]            push_data;
  logic                   push_has_winner;
  logic                   release_valid;
  logic [1:0]             release_ac;
  logic                   end_valid;
  logic [63:0]            end_data;
  logic                   end_has_winner;
  logic                   end_release;
  logic [1:0]             end_ac;
  logic                   end_pending_q;
  logic                   end_release_q;
  logic [1:0]             end_ac_q;
  logic [63:0]            end_data_q;
  logic                   end_has_winner_q;
  logic                   tail_done;
  logic                   frame_done;
  logic                   frame_busy;

  // macros
  logic [ACS-1:0]              write_blocked;
  logic [ACS-1:0][63:0]        image_read_data;
  logic [ACS-1:0][DESC_W-1:0]  desc_read_data;
  logic [1:0]                  data_ac_q;

  // trigger and queue state
  logic       busy_q;
  logic       stage_hold_q;
  logic [2:0] queue_count_q;
  logic [2:0] waiting_q;
  logic [1:0] queue_write_q;
  logic [1:0] queue_read_q;
  logic [QUEUE_DEPTH-1:0][64:0] queue_q;

  // trigger admission
  // The pin register's ready is a flop, so the trigger in its output stage
  // already blocks the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else if (trig_valid) begin
      busy_q <= 1'b1;
    end else if (frame_done) begin
      busy_q <= 1'b0;
    end
  end

  assign trig_allow = ~trig_valid & ~busy_q & ~frame_busy & ~end_valid & ~end_pending_q & (waiting_q != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_hold_q <= 1'b0;
    end else if (trig_take) begin
      stage_hold_q <= 1'b1;
    end else if (tail_done) begin
      stage_hold_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_budget <= '0;
    end else if (budget_valid) begin
      last_budget <= budget;
    end
  end

  // units
  tbp_budget u_budget (
    .clk           (clk),
    .rst           (rst),
    .trig_valid    (trig_valid),
    .trig_data     (trig_data),
    .budget_valid  (budget_valid),
    .budget        (budget),
    .preferred_ac  (preferred_ac),
    .pref_level    (pref_level),
    .tag           (tag),
    .trigger_error (trigger_error)
  );

  tbp_solver u_solver (
    .clk               (clk),
    .rst               (rst),
    .budget_valid      (budget_valid),
    .budget            (budget),
    .preferred_ac      (preferred_ac),
    .pref_level        (pref_level),
    .tag               (tag),
    .trigger_error     (trigger_error),
    .prefix            (prefix),
    .complete          (complete),
    .max_mpdus         (max_mpdus),
    .win_valid         (win_valid),
    .win_found         (win_found),
    .win_ac            (win_ac),
    .win_count         (win_count),
    .win_bytes         (win_bytes),
    .win_staged        (win_staged),
    .win_budget        (win_budget),
    .win_tag           (win_tag),
    .win_trigger_error (win_trigger_error)
  );

  assign lock_valid = win_valid & win_found;

  tbp_stager u_stager (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_epoch      (desc_epoch),
    .offer_epoch     (offer_epoch),
    .cmd_valid       (stage_cmd_valid),
    .cmd_ready       (stage_cmd_ready),
    .cmd_data        (stage_cmd_data),
    .beat_valid      (stage_beat),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .image_write     (stage_image_write),
    .image_address   (stage_image_address),
    .image_data      (stage_image_data),
    .desc_write      (stage_desc_write),
    .desc_address    (stage_desc_address),
    .desc_write_data (stage_desc_data),
    .lock_valid      (lock_valid),
    .lock_ac         (win_ac),
    .release_valid   (release_valid),
    .release_ac      (release_ac),
    .reopen_valid    (reopen_valid),
    .reopen_ac       (reopen_ac),
    .stage_hold      (stage_hold_q),
    .prefix          (prefix),
    .complete        (complete),
    .ac_open         (ac_open),
    .locked          (locked),
    .reporting       (reporting),
    .qm_error        (qm_error)
  );

  tbp_framer #(
    .LINK (LINK)
  ) u_framer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .win_valid         (win_valid),
    .win_found         (win_found),
    .win_ac            (win_ac),
    .win_count         (win_count),
    .win_bytes         (win_bytes),
    .win_staged        (win_staged),
    .win_budget        (win_budget),
    .win_tag           (win_tag),
    .win_trigger_error (win_trigger_error),
    .prefix            (prefix),
    .read_ac           (read_ac),
    .image_read        (frame_image_read),
    .image_address     (frame_image_address),
    .image_data        (frame_image_data),
    .desc_read         (frame_desc_read),
    .desc_address      (frame_desc_address),
    .desc_data         (frame_desc_data),
    .tail_cmd_valid    (tail_cmd_valid),
    .tail_cmd_ready    (tail_cmd_ready),
    .tail_cmd_data     (tail_cmd_data),
    .tail_valid        (tail_beat),
    .tail_ready        (tail_ready),
    .tail_data         (beat_data),
    .tail_keep         (beat_keep),
    .tail_last         (beat_last),
    .psdu_valid        (psdu_valid),
    .psdu_ready        (psdu_ready),
    .psdu_data         (psdu_data),
    .psdu_keep         (psdu_keep),
    .psdu_last         (psdu_last),
    .report_valid      (end_valid),
    .report_data       (end_data),
    .report_has_winner (end_has_winner),
    .release_valid     (end_release),
    .release_ac        (end_ac),
    .tail_done         (tail_done),
    .done              (frame_done),
    .busy              (frame_busy)
  );

  // DMA commands, tail first
  assign cmd_valid = tail_cmd_valid | stage_cmd_valid;
  assign cmd_data = tail_cmd_valid ? tail_cmd_data : stage_cmd_data;
  assign tail_cmd_ready = cmd_ready;
  assign stage_cmd_ready = cmd_ready & ~tail_cmd_valid;

  // stream beats by tdest
  // A stray is taken at once and dropped, so it never waits for the framer.
  assign stage_beat = beat_valid & ~beat_dest & ~beat_stray;
  assign tail_beat = beat_valid & beat_dest & ~beat_stray;
  assign beat_ready = (beat_dest & ~beat_stray) ? tail_ready : 1'b1;

  // macros
  // Writes to the winner are also blocked in the cycle of its lock, before
  // the stager's own locked flag is up.
  always_comb begin
    for (int ac = 0; ac < ACS; ac++) begin
      write_blocked[ac] = locked[ac] | (lock_valid & (win_ac == 2'(ac)));
    end
  end

  for (genvar ac = 0; ac < ACS; ac++) begin : g_candidate
    logic image_read;
    logic image_write;
    logic desc_read;
    logic desc_write;

    assign image_read = frame_image_read & (read_ac == 2'(ac));
    assign image_write = stage_image_write[ac] & ~write_blocked[ac];
    assign desc_read = frame_desc_read & (read_ac == 2'(ac));
    assign desc_write = stage_desc_write[ac] & ~write_blocked[ac];

    tbp_sram_256x64 u_image (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (image_read | image_write),
      .write      (~image_read),
      .address    (image_read ? frame_image_address : stage_image_address),
      .write_data (stage_image_data),
      .read_data  (image_read_data[ac])
    );

    tbp_sram_32x46 u_desc (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (desc_read | desc_write),
      .write      (~desc_read),
      .address    (desc_read ? frame_desc_address : stage_desc_address),
      .write_data (stage_desc_data),
      .read_data  (desc_read_data[ac])
    );
  end

  // Read data comes a cycle after the read, so it is picked by the AC of
  // that read.
  always_ff @(posedge clk) begin
    data_ac_q <= read_ac;
  end

  assign frame_image_data = image_read_data[data_ac_q];
  assign frame_desc_data = desc_read_data[data_ac_q];

  // end of a PPDU at the pins
  // The framer ends a PPDU when its last beat enters the PSDU pin register.
  // The report and the release wait until the PHY has taken that beat too.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending_q <= 1'b0;
    end else if (end_valid) begin
      end_pending_q <= 1'b1;
    end else if (psdu_idle) begin
      end_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      end_data_q <= end_data;
      end_has_winner_q <= end_has_winner;
      end_release_q <= end_release;
      end_ac_q <= end_ac;
    end
  end

  assign push_valid = end_pending_q & psdu_idle;
  assign push_data = end_data_q;
  assign push_has_winner = end_has_winner_q;
  assign release_valid = push_valid & end_release_q;
  assign release_ac = end_ac_q;

  // report queue
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_q[queue_write_q] <= {push_has_winner, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push_valid) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (report_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(push_valid) - 3'(report_pop);
    end
  end

  // A report counts against the four until the QM has taken it at the pins,
  // since the arbiter's pin register can hold it after it leaves the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= waiting_q + 3'(push_valid) - 3'(report_done);
    end
  end

  assign report_valid = queue_count_q != 3'd0;
  assign report_data = queue_q[queue_read_q][63:0];
  assign report_has_winner = queue_q[queue_read_q][64];

  // status and events
  assign status = {waiting_q, frame_busy, reporting, locked, ac_open};

  always_comb begin
    entry_count = '0;
    for (int ac = 0; ac < ACS; ac++) begin
      entry_count[8*ac +: COUNT_W] = complete[ac];
    end
  end

  assign events[0] = push_valid;
  assign events[1] = qm_error;
  assign events[2] = beat_valid & beat_stray;
  assign events[3] = push_valid & push_data[40];
  assign events[4] = push_valid & push_data[41];

endmodule
