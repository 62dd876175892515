package tbp_pkg;

  // sizing
  localparam int ENTRIES = 24;
  localparam int LINKS = 3;
  localparam int ACS = 4;
  localparam int COUNT_W = 6;
  localparam int PREFIX_W = 19;
  localparam int BUDGET_W = 24;

  // image and descriptor macros
  localparam int IMAGE_WORDS = 512;
  localparam int IMAGE_BYTES = 2048;
  localparam int IMAGE_ADDR_W = 8;
  localparam int DESC_ADDR_W = 5;
  localparam int DESC_W = 46;
  localparam int MPDU_MAX_BYTES = 11454;
  localparam int STAGING_MAX_BYTES = 256;

  // access categories, 802.11 ACI code
  localparam logic [1:0] AC_BE = 2'd0;
  localparam logic [1:0] AC_BK = 2'd1;
  localparam logic [1:0] AC_VI = 2'd2;
  localparam logic [1:0] AC_VO = 2'd3;

  localparam logic [7:0] DELIM_SIGNATURE = 8'h4E;
  localparam logic [31:0] EOF_DELIMITER = 32'h4E79_0001;

  // priority rank, 3 is highest
  function automatic logic [1:0] ac_rank(input logic [1:0] ac);
    case (ac)
      AC_BK: ac_rank = 2'd0;
      AC_BE: ac_rank = 2'd1;
      AC_VI: ac_rank = 2'd2;
      default: ac_rank = 2'd3;
    endcase
  endfunction

  // delimiter CRC-8, bit 0 first
  // The field is sent c7 first, so the register is complemented and
  // reversed into bits 23:16 with c7 in bit 16.
  function automatic logic [7:0] delim_crc(input logic [15:0] bits);
    logic [7:0] c;
    logic feedback;
    c = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = c[7] ^ bits[i];
      c = {c[6:0], 1'b0};
      if (feedback) begin
        c = c ^ 8'h07;
      end
    end
    for (int i = 0; i < 8; i++) begin
      delim_crc[i] = ~c[7 - i];
    end
  endfunction

  // The two high bits of the 14-bit length sit in bits 3:2, below the
  // twelve low bits.
  function automatic logic [15:0] delimiter_low(input logic eof, input logic [13:0] length);
    delimiter_low = {length[11:0], length[13:12], 1'b0, eof};
  endfunction

  function automatic logic [31:0] delimiter(input logic eof, input logic [13:0] length);
    logic [15:0] low;
    low = delimiter_low(eof, length);
    delimiter = {DELIM_SIGNATURE, delim_crc(low), low};
  endfunction

endpackage
