// Bayamo-TBP top level: three link slices, the shared register file, report
// arbiter and DMA pin registers, and the clock and reset tree. Every port is
// registered at its pin.
module bayamo_tbp
  import tbp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  output logic        clk_reg_phase,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        phy0_trig_valid,
  output logic        phy0_trig_ready,
  input  logic [63:0] phy0_trig_data,
  output logic        phy0_psdu_valid,
  input  logic        phy0_psdu_ready,
  output logic [63:0] phy0_psdu_data,
  output logic [7:0]  phy0_psdu_keep,
  output logic        phy0_psdu_last,

  input  logic        phy1_trig_valid,
  output logic        phy1_trig_ready,
  input  logic [63:0] phy1_trig_data,
  output logic        phy1_psdu_valid,
  input  logic        phy1_psdu_ready,
  output logic [63:0] phy1_psdu_data,
  output logic [7:0]  phy1_psdu_keep,
  output logic        phy1_psdu_last,

  input  logic        phy2_trig_valid,
  output logic        phy2_trig_ready,
  input  logic [63:0] phy2_trig_data,
  output logic        phy2_psdu_valid,
  input  logic        phy2_psdu_ready,
  output logic [63:0] phy2_psdu_data,
  output logic [7:0]  phy2_psdu_keep,
  output logic        phy2_psdu_last,

  output logic        dma0_cmd_valid,
  input  logic        dma0_cmd_ready,
  output logic [63:0] dma0_cmd_data,
  input  logic        dma0_tvalid,
  output logic        dma0_tready,
  input  logic [63:0] dma0_tdata,
  input  logic [7:0]  dma0_tkeep,
  input  logic        dma0_tlast,
  input  logic        dma0_tdest,

  output logic        dma1_cmd_valid,
  input  logic        dma1_cmd_ready,
  output logic [63:0] dma1_cmd_data,
  input  logic        dma1_tvalid,
  output logic        dma1_tready,
  input  logic [63:0] dma1_tdata,
  input  logic [7:0]  dma1_tkeep,
  input  logic        dma1_tlast,
  input  logic        dma1_tdest,

  output logic        dma2_cmd_valid,
  input  logic        dma2_cmd_ready,
  output logic [63:0] dma2_cmd_data,
  input  logic        dma2_tvalid,
  output logic        dma2_tready,
  input  logic [63:0] dma2_tdata,
  input  logic [7:0]  dma2_tkeep,
  input  logic        dma2_tlast,
  input  logic        dma2_tdest,

  input  logic        qm0_desc_valid,
  output logic        qm0_desc_ready,
  input  logic [63:0] qm0_desc_data,
  output logic [3:0]  qm0_ac_open,

  input  logic        qm1_desc_valid,
  output logic        qm1_desc_ready,
  input  logic [63:0] qm1_desc_data,
  output logic [3:0]  qm1_ac_open,

  input  logic        qm2_desc_valid,
  output logic        qm2_desc_ready,
  input  logic [63:0] qm2_desc_data,
  output logic [3:0]  qm2_ac_open,

  output logic        qm_report_valid,
  input  logic        qm_report_ready,
  output logic [63:0] qm_report_data,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp
);

  localparam int COUNTERS = 5;

  // clocks and resets
  logic clk_reg;
  logic core_reset;
  logic core_hold;
  logic reg_reset;
  logic reg_hold;
  logic reg_phase;

  // per-link pins
  logic [LINKS-1:0]       phy_trig_valid;
  logic [LINKS-1:0]       phy_trig_ready;
  logic [LINKS-1:0][63:0] phy_trig_data;
  logic [LINKS-1:0]       phy_psdu_valid;
  logic [LINKS-1:0]       phy_psdu_ready;
  logic [LINKS-1:0][63:0] phy_psdu_data;
  logic [LINKS-1:0][7:0]  phy_psdu_keep;
  logic [LINKS-1:0]       phy_psdu_last;
  logic [LINKS-1:0]       dma_cmd_valid;
  logic [LINKS-1:0]       dma_cmd_ready;
  logic [LINKS-1:0][63:0] dma_cmd_data;
  logic [LINKS-1:0]       dma_tvalid;
  logic [LINKS-1:0]       dma_tready;
  logic [LINKS-1:0][63:0] dma_tdata;
  logic [LINKS-1:0][7:0]  dma_tkeep;
  logic [LINKS-1:0]       dma_tlast;
  logic [LINKS-1:0]       dma_tdest;
  logic [LINKS-1:0]       qm_desc_valid;
  logic [LINKS-1:0]       qm_desc_ready;
  logic [LINKS-1:0][63:0] qm_desc_data;
  logic [LINKS-1:0][3:0]  qm_ac_open;

  // link side of the shared units
  logic [LINKS-1:0]       cmd_valid;
  logic [LINKS-1:0]       cmd_ready;
  logic [LINKS-1:0][63:0] cmd_data;
  logic [LINKS-1:0]       beat_valid;
  logic [LINKS-1:0]       beat_ready;
  logic [LINKS-1:0][63:0] beat_data;
  logic [LINKS-1:0][7:0]  beat_keep;
  logic [LINKS-1:0]       beat_last;
  logic [LINKS-1:0]       beat_dest;
  logic [LINKS-1:0]       beat_stray;
  logic [LINKS-1:0]       report_valid;
  logic [LINKS-1:0][63:0] report_data;
  logic [LINKS-1:0]       report_has_winner;
  logic [LINKS-1:0]       report_pop;
  logic                   accept_valid;
  logic [1:0]             accept_link;
  logic                   accept_has_winner;
  logic [1:0]             accept_ac;

  logic [LINKS-1:0][COUNTERS-1:0]       events;
  logic [LINKS-1:0][COUNTERS-1:0][31:0] counters;
  logic [LINKS-1:0][15:0]               link_status;
  logic [LINKS-1:0][31:0]               entry_count;
  logic [LINKS-1:0][BUDGET_W-1:0]       last_budget;
  logic [LINKS-1:0][COUNT_W-1:0]        max_mpdus;
  logic                                 clear_request;

  // pin mapping
  assign phy_trig_valid[0] = phy0_trig_valid;
  assign phy_trig_valid[1] = phy1_trig_valid;
  assign phy_trig_valid[2] = phy2_trig_valid;

  assign phy_trig_data[0] = phy0_trig_data;
  assign phy_trig_data[1] = phy1_trig_data;
  assign phy_trig_data[2] = phy2_trig_data;

  assign phy_psdu_ready[0] = phy0_psdu_ready;
  assign phy_psdu_ready[1] = phy1_psdu_ready;
  assign phy_psdu_ready[2] = phy2_psdu_ready;

  assign dma_cmd_ready[0] = dma0_cmd_ready;
  assign dma_cmd_ready[1] = dma1_cmd_ready;
  assign dma_cmd_ready[2] = dma2_cmd_ready;

  assign dma_tvalid[0] = dma0_tvalid;
  assign dma_tvalid[1] = dma1_tvalid;
  assign dma_tvalid[2] = dma2_tvalid;

  assign dma_tdata[0] = dma0_tdata;
  assign dma_tdata[1] = dma1_tdata;
  assign dma_tdata[2] = dma2_tdata;

  assign dma_tkeep[0] = dma0_tkeep;
  assign dma_tkeep[1] = dma1_tkeep;
  assign dma_tkeep[2] = dma2_tkeep;

  assign dma_tlast[0] = dma0_tlast;
  assign dma_tlast[1] = dma1_tlast;
  assign dma_tlast[2] = dma2_tlast;

  assign dma_tdest[0] = dma0_tdest;
  assign dma_tdest[1] = dma1_tdest;
  assign dma_tdest[2] = dma2_tdest;

  assign qm_desc_valid[0] = qm0_desc_valid;
  assign qm_desc_valid[1] = qm1_desc_valid;
  assign qm_desc_valid[2] = qm2_desc_valid;

  assign qm_desc_data[0] = qm0_desc_data;
  assign qm_desc_data[1] = qm1_desc_data;
  assign qm_desc_data[2] = qm2_desc_data;

  assign phy0_trig_ready = phy_trig_ready[0];
  assign phy1_trig_ready = phy_trig_ready[1];
  assign phy2_trig_ready = phy_trig_ready[2];

  assign phy0_psdu_valid = phy_psdu_valid[0];
  assign phy1_psdu_valid = phy_psdu_valid[1];
  assign phy2_psdu_valid = phy_psdu_valid[2];

  assign phy0_psdu_data = phy_psdu_data[0];
  assign phy1_psdu_data = phy_psdu_data[1];
  assign phy2_psdu_data = phy_psdu_data[2];

  assign phy0_psdu_keep = phy_psdu_keep[0];
  assign phy1_psdu_keep = phy_psdu_keep[1];
  assign phy2_psdu_keep = phy_psdu_keep[2];

  assign phy0_psdu_last = phy_psdu_last[0];
  assign phy1_psdu_last = phy_psdu_last[1];
  assign phy2_psdu_last = phy_psdu_last[2];

  assign dma0_cmd_valid = dma_cmd_valid[0];
  assign dma1_cmd_valid = dma_cmd_valid[1];
  assign dma2_cmd_valid = dma_cmd_valid[2];

  assign dma0_cmd_data = dma_cmd_data[0];
  assign dma1_cmd_data = dma_cmd_data[1];
  assign dma2_cmd_data = dma_cmd_data[2];

  assign dma0_tready = dma_tready[0];
  assign dma1_tready = dma_tready[1];
  assign dma2_tready = dma_tready[2];

  assign qm0_desc_ready = qm_desc_ready[0];
  assign qm1_desc_ready = qm_desc_ready[1];
  assign qm2_desc_ready = qm_desc_ready[2];

  assign qm0_ac_open = qm_ac_open[0];
  assign qm1_ac_open = qm_ac_open[1];
  assign qm2_ac_open = qm_ac_open[2];

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // clocks and resets
  tbp_clock_reset u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .clk_reg         (clk_reg),
    .clk_reg_phase   (clk_reg_phase),
    .core_reset      (core_reset),
    .core_hold       (core_hold),
    .reg_reset       (reg_reset),
    .reg_hold        (reg_hold),
    .reg_phase       (reg_phase)
  );

  // link slices and their pin registers
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic        trig_take;
    logic        trig_valid;
    logic [63:0] trig_data;
    logic        trig_allow;
    logic        desc_valid;
    logic        desc_ready;
    logic [63:0] desc_data;
    logic        desc_epoch;
    logic [3:0]  offer_epoch_q;
    logic [3:0]  ac_open;
    logic        psdu_valid;
    logic        psdu_ready;
    logic [72:0] psdu_beat;
    logic [72:0] psdu_pin;
    logic        reopen_valid;
    logic        report_done;

    tbp_phy_trigger u_trigger (
      .clk        (clk),
      .hold       (core_hold),
      .pin_valid  (phy_trig_valid[link]),
      .pin_ready  (phy_trig_ready[link]),
      .pin_data   (phy_trig_data[link]),
      .allow      (trig_allow),
      .take       (trig_take),
      .trig_valid (trig_valid),
      .trig_data  (trig_data)
    );

    // Each descriptor carries the epoch of its AC at the pin. The epoch
    // moves on when the QM takes a report that reopens the AC, so that a
    // descriptor offered before the QM saw the report is dropped, even when
    // the stager reaches it only after the reopen.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        offer_epoch_q <= '0;
      end else if (reopen_valid) begin
        offer_epoch_q[accept_ac] <= ~offer_epoch_q[accept_ac];
      end
    end

    tbp_skid #(
      .WIDTH (65)
    ) u_desc_pin (
      .clk       (clk),
      .rst       (core_hold),
      .in_valid  (qm_desc_valid[link]),
      .in_ready  (qm_desc_ready[link]),
      .in_data   ({offer_epoch_q[qm_desc_data[link][1:0]], qm_desc_data[link]}),
      .out_valid (desc_valid),
      .out_ready (desc_ready),
      .out_data  ({desc_epoch, desc_data})
    );

    always_ff @(posedge clk) begin
      if (core_hold) begin
        qm_ac_open[link] <= '0;
      end else begin
        qm_ac_open[link] <= ac_open;
      end
    end

    tbp_skid #(
      .WIDTH (73)
    ) u_psdu_pin (
      .clk       (clk),
      .rst       (core_hold),
      .in_valid  (psdu_valid),
      .in_ready  (psdu_ready),
      .in_data   (psdu_beat),
      .out_valid (phy_psdu_valid[link]),
      .out_ready (phy_psdu_ready[link]),
      .out_data  (psdu_pin)
    );

    assign phy_psdu_data[link] = psdu_pin[63:0];
    assign phy_psdu_keep[link] = psdu_pin[71:64];
    assign phy_psdu_last[link] = psdu_pin[72];

    assign report_done = accept_valid & (accept_link == 2'(link));
    assign reopen_valid = report_done & accept_has_winner;

    tbp_link #(
      .LINK (link)
    ) u_link (
      .clk               (clk),
      .rst               (core_reset),
      .scan_en           (scan_en),
      .trig_take         (trig_take),
      .trig_valid        (trig_valid),
      .trig_data         (trig_data),
      .trig_allow        (trig_allow),
      .desc_valid        (desc_valid),
      .desc_ready        (desc_ready),
      .desc_data         (desc_data),
      .desc_epoch        (desc_epoch),
      .offer_epoch       (offer_epoch_q),
      .ac_open           (ac_open),
      .psdu_valid        (psdu_valid),
      .psdu_ready        (psdu_ready),
      .psdu_data         (psdu_beat[63:0]),
      .psdu_keep         (psdu_beat[71:64]),
      .psdu_last         (psdu_beat[72]),
      .psdu_idle         (~phy_psdu_valid[link]),
      .cmd_valid         (cmd_valid[link]),
      .cmd_ready         (cmd_ready[link]),
      .cmd_data          (cmd_data[link]),
      .beat_valid        (beat_valid[link]),
      .beat_ready        (beat_ready[link]),
      .beat_data         (beat_data[link]),
      .beat_keep         (beat_keep[link]),
      .beat_last         (beat_last[link]),
      .beat_dest         (beat_dest[link]),
      .beat_stray        (beat_stray[link]),
      .report_valid      (report_valid[link]),
      .report_data       (report_data[link]),
      .report_has_winner (report_has_winner[link]),
      .report_pop        (report_pop[link]),
      .report_done       (report_done),
      .reopen_valid      (reopen_valid),
      .reopen_ac         (accept_ac),
      .max_mpdus         (max_mpdus[link]),
      .status            (link_status[link]),
      .entry_count       (entry_count[link]),
      .last_budget       (last_budget[link]),
      .events            (events[link])
    );
  end

  // shared units
  tbp_dma_if u_dma_if (
    .clk           (clk),
    .hold          (core_hold),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_dest     (beat_dest),
    .beat_stray    (beat_stray),
    .dma_cmd_valid (dma_cmd_valid),
    .dma_cmd_ready (dma_cmd_ready),
    .dma_cmd_data  (dma_cmd_data),
    .dma_tvalid    (dma_tvalid),
    .dma_tready    (dma_tready),
    .dma_tdata     (dma_tdata),
    .dma_tkeep     (dma_tkeep),
    .dma_tlast     (dma_tlast),
    .dma_tdest     (dma_tdest)
  );

  tbp_report u_report (
    .clk               (clk),
    .rst               (core_reset),
    .hold              (core_hold),
    .head_valid        (report_valid),
    .head_data         (report_data),
    .head_has_winner   (report_has_winner),
    .head_pop          (report_pop),
    .qm_report_valid   (qm_report_valid),
    .qm_report_ready   (qm_report_ready),
    .qm_report_data    (qm_report_data),
    .accept_valid      (accept_valid),
    .accept_link       (accept_link),
    .accept_has_winner (accept_has_winner),
    .accept_ac         (accept_ac)
  );

  tbp_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk           (clk),
    .rst           (core_reset),
    .clear_request (clear_request),
    .reg_phase     (reg_phase),
    .events        (events),
    .counters      (counters)
  );

  tbp_regs #(
    .COUNTERS (COUNTERS)
  ) u_regs (
    .clk_reg       (clk_reg),
    .reset         (reg_reset),
    .hold          (reg_hold),
    .scan_en       (scan_en),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .counters      (counters),
    .link_status   (link_status),
    .entry_count   (entry_count),
    .last_budget   (last_budget),
    .max_mpdus     (max_mpdus),
    .clear_request (clear_request)
  );

endmodule
