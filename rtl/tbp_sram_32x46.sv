// Descriptor memory of one candidate, 32 entries of 46 bits
module tbp_sram_32x46 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic macro_clk;

  // clocked on its own accesses only, as the image memory
  tbp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
