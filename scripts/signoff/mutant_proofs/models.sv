// Proof models of kit cells

// Clock gate: active-low latch on GATE or SCE, ANDed with CLK
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

// Single-port memory with few words
// Only the low address bits select a word, so rows that differ above them share one word. The proof compares two
// copies that both use this model, and it keeps the pin behaviour that matters here: no access without A_MEN, the
// outputs held between reads, and a write with A_REN passing the written word through.
module proof_sram #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_WIDTH = 9,
  parameter int WORD_BITS = 1
) (
  input  logic                     A_CLK,
  input  logic                     A_MEN,
  input  logic                     A_WEN,
  input  logic                     A_REN,
  input  logic [ADDRESS_WIDTH-1:0] A_ADDR,
  input  logic [WIDTH-1:0]         A_DIN,
  input  logic [WIDTH-1:0]         A_BM,
  output logic [WIDTH-1:0]         A_DOUT
);

  logic [WIDTH-1:0]     words [2**WORD_BITS];
  logic [WORD_BITS-1:0] index;
  logic [WIDTH-1:0]     merged;

  assign index = A_ADDR[WORD_BITS-1:0];
  assign merged = (words[index] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      words[index] <= merged;
      if (A_REN) begin
        A_DOUT <= merged;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= words[index];
    end
  end

endmodule

// Macros of the design, BIST pins unused
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  proof_sram #(.WIDTH(64), .ADDRESS_WIDTH(9)) u_words (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  proof_sram #(.WIDTH(64), .ADDRESS_WIDTH(8)) u_words (.*);

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  proof_sram #(.WIDTH(32), .ADDRESS_WIDTH(10)) u_words (.*);

endmodule
