// TX DMA pin registers of every link, with one more register stage in each
// direction so that the wire between the pins and the link gets a whole cycle
module tbp_dma_if
  import tbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   hold,

  input  logic [LINKS-1:0]       cmd_valid,
  output logic [LINKS-1:0]       cmd_ready,
  input  logic [LINKS-1:0][63:0] cmd_data,
  output logic [LINKS-1:0]       beat_valid,
  input  logic [LINKS-1:0]       beat_ready,
  output logic [LINKS-1:0][63:0] beat_data,
  output logic [LINKS-1:0][7:0]  beat_keep,
  output logic [LINKS-1:0]       beat_last,
  output logic [LINKS-1:0]       beat_dest,
  output logic [LINKS-1:0]       beat_stray,

  output logic [LINKS-1:0]       dma_cmd_valid,
  input  logic [LINKS-1:0]       dma_cmd_ready,
  output logic [LINKS-1:0][63:0] dma_cmd_data,
  input  logic [LINKS-1:0]       dma_tvalid,
  output logic [LINKS-1:0]       dma_tready,
  input  logic [LINKS-1:0][63:0] dma_tdata,
  input  logic [LINKS-1:0][7:0]  dma_tkeep,
  input  logic [LINKS-1:0]       dma_tlast,
  input  logic [LINKS-1:0]       dma_tdest
);

  localparam int BEAT_W = 64 + 8 + 1 + 1;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic              cmd_mid_valid;
    logic              cmd_mid_ready;
    logic [63:0]       cmd_mid_data;
    logic              beat_mid_valid;
    logic              beat_mid_ready;
    logic [BEAT_W-1:0] beat_mid_data;
    logic [BEAT_W-1:0] beat_out_data;

    // command, link to pins
    tbp_skid #(
      .WIDTH (64)
    ) u_cmd_stage (
      .clk       (clk),
      .rst       (hold),
      .in_valid  (cmd_valid[link]),
      .in_ready  (cmd_ready[link]),
      .in_data   (cmd_data[link]),
      .out_valid (cmd_mid_valid),
      .out_ready (cmd_mid_ready),
      .out_data  (cmd_mid_data)
    );

    tbp_skid #(
      .WIDTH (64)
    ) u_cmd_pin (
      .clk       (clk),
      .rst       (hold),
      .in_valid  (cmd_mid_valid),
      .in_ready  (cmd_mid_ready),
      .in_data   (cmd_mid_data),
      .out_valid (dma_cmd_valid[link]),
      .out_ready (dma_cmd_ready[link]),
      .out_data  (dma_cmd_data[link])
    );

    // stream, pins to link
    tbp_skid #(
      .WIDTH (BEAT_W)
    ) u_beat_pin (
      .clk       (clk),
      .rst       (hold),
      .in_valid  (dma_tvalid[link]),
      .in_ready  (dma_tready[link]),
      .in_data   ({dma_tdest[link], dma_tlast[link], dma_tkeep[link], dma_tdata[link]}),
      .out_valid (beat_mid_valid),
      .out_ready (beat_mid_ready),
      .out_data  (beat_mid_data)
    );

    tbp_skid #(
      .WIDTH (BEAT_W)
    ) u_beat_stage (
      .clk       (clk),
      .rst       (hold),
      .in_valid  (beat_mid_valid),
      .in_ready  (beat_mid_ready),
      .in_data   (beat_mid_data),
      .out_valid (beat_valid[link]),
      .out_ready (beat_ready[link]),
      .out_data  (beat_out_data)
    );

    // beats judged against the reads open at the pins
    tbp_dma_reads u_reads_pin (
      .clk        (clk),
      .rst        (hold),
      .cmd_valid  (dma_cmd_valid[link]),
      .cmd_ready  (dma_cmd_ready[link]),
      .cmd_tail   (dma_cmd_data[link][46]),
      .beat_valid (dma_tvalid[link]),
      .beat_ready (dma_tready[link]),
      .beat_dest  (dma_tdest[link]),
      .beat_last  (dma_tlast[link]),
      .link_take  (beat_valid[link] & beat_ready[link]),
      .stray      (beat_stray[link])
    );

    assign beat_data[link] = beat_out_data[63:0];
    assign beat_keep[link] = beat_out_data[71:64];
    assign beat_last[link] = beat_out_data[72];
    assign beat_dest[link] = beat_out_data[73];
  end

endmodule
