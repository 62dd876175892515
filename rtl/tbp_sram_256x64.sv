// Image memory of one candidate, 256 lines of 64 bits
module tbp_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro is clocked only in the cycles of its own reads and writes,
  // because its clock pin draws the same energy on every edge, enabled or not.
  // Read data is used only in the cycle after a read, and the output holds
  // in the cycles between.
  tbp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
