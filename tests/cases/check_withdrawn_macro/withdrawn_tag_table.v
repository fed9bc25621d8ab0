// Tag table on the withdrawn memory shape
module withdrawn_tag_table (
  input  wire        clock,
  input  wire [9:0]  address,
  output wire [63:0] read_data
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK  (clock),
    .A_MEN  (1'b1),
    .A_WEN  (1'b0),
    .A_REN  (1'b1),
    .A_ADDR (address),
    .A_DIN  (64'd0),
    .A_DLY  (1'b1),
    .A_BM   (64'd0),
    .A_DOUT (read_data)
  );

endmodule
