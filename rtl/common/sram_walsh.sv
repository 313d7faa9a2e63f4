// Walsh-chip buffer, 256 words of 32 bits; port A writes, port B reads
module sram_walsh (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata
);

  logic write_memory_enable;
  logic read_memory_enable;

  // held off in every test mode
  assign write_memory_enable = write_enable & ~test_mode;
  assign read_memory_enable = read_enable & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (write_memory_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_memory_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
