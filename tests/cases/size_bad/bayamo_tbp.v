module bayamo_tbp(clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  wire _000_;
  wire _001_;
  wire clk_gated;
  wire state;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk),
    .ENA(_000_),
    .SE(scan_en),
    .GCLK(clk_gated)
  );
  NAND2xp5_ASAP7_75t_L _002_ (
    .A(data_in),
    .B(state),
    .Y(_000_)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.state$_DFF_P_  (
    .CLK(clk_gated),
    .D(_000_),
    .QN(state)
  );
  TIELOx1_ASAP7_75t_L _003_ (
    .L(_001_)
  );
  BUFx2_ASAP7_75t_L _004_ (
    .A(_001_),
    .Y(scan_out)
  );
endmodule
