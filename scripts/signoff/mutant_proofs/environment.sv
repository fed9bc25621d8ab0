// Proof environment

module proof_environment (
  input  wire rst_n,
  input  wire reg_clk,
  input  wire reg_rst_n,
  output reg  clk
);

  reg       first;
  reg       rst_n_last;
  reg [2:0] rst_low_steps;
  reg       reg_clk_last;
  reg       reg_rst_n_last;
  reg [1:0] reg_rst_low_edges;

  initial begin
    clk = 1'b0;
    first = 1'b1;
    rst_n_last = 1'b0;
    rst_low_steps = 3'd0;
    reg_clk_last = 1'b0;
    reg_rst_n_last = 1'b0;
    reg_rst_low_edges = 2'd0;
  end

  // Toggle clk on every step, so that a period is two steps
  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  // Count the steps of each rst_n pulse and the reg_clk edges of each reg_rst_n pulse
  always @($global_clock) begin
    rst_n_last <= rst_n;
    reg_clk_last <= reg_clk;
    reg_rst_n_last <= reg_rst_n;
    if (rst_n) begin
      rst_low_steps <= 3'd0;
    end else if (rst_low_steps != 3'd7) begin
      rst_low_steps <= rst_low_steps + 3'd1;
    end
    if (reg_rst_n) begin
      reg_rst_low_edges <= 2'd0;
    end else if (reg_clk && !reg_clk_last && reg_rst_low_edges != 2'd3) begin
      reg_rst_low_edges <= reg_rst_low_edges + 2'd1;
    end
  end

  // Start both domains in reset
  always @* begin
    if (first) begin
      assume (!rst_n);
      assume (!reg_rst_n);
    end
  end

  // Hold rst_n low for two clk periods and reg_rst_n over two reg_clk edges
  always @* begin
    if (rst_n && !rst_n_last) begin
      assume (rst_low_steps >= 3'd4);
    end
    if (reg_rst_n && !reg_rst_n_last) begin
      assume (reg_rst_low_edges >= 2'd2);
    end
  end

endmodule

// Partition configuration bus
// A partition acknowledges only an access that it has received and not yet acknowledged, once, and a partition
// reset loses the access.
module proof_partition_bus #(
  parameter integer CORES = 4
) (
  input wire             clk,
  input wire [CORES-1:0] reset_n,
  input wire [CORES-1:0] cfg_req,
  input wire [CORES-1:0] cfg_ack
);

  reg [CORES-1:0] outstanding;

  initial begin
    outstanding = {CORES{1'b0}};
  end

  // Track each access from its request to its acknowledge
  always @(posedge clk) begin
    outstanding <= reset_n & ((outstanding & ~cfg_ack) | cfg_req);
  end

  always @* begin
    assume ((cfg_ack & ~outstanding) == {CORES{1'b0}});
  end

endmodule

// Top clear seen by the register port
// The clear runs from the reset, and once it has ended it starts again only with the next reset.
module proof_top_clear (
  input wire clk,
  input wire reset_n,
  input wire clear_busy
);

  reg clear_busy_last;

  initial begin
    clear_busy_last = 1'b1;
  end

  always @($global_clock) begin
    clear_busy_last <= clear_busy;
  end

  always @* begin
    if (!reset_n) begin
      assume (clear_busy);
    end else if (!clear_busy_last) begin
      assume (!clear_busy);
    end
  end

endmodule
