// Top control and counters
module top_registers
  import er_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // register access
  input  logic                       write,
  input  logic [2:0]                 select,
  input  logic [NUM_MESH_PORTS-1:0]  write_data,
  output logic [DATA_WIDTH-1:0]      read_data,

  // events to count
  input  logic [2:0]                 drop_count,
  input  logic                       flit_injected,
  input  logic                       flit_ejected,
  input  logic                       clear_busy,

  output logic [NUM_MESH_PORTS-1:0]  mesh_connect,
  output logic                       clock_enable
);

  localparam logic [2:0] MESH_CONNECT = 3'd0;
  localparam logic [2:0] DROP_COUNT = 3'd1;
  localparam logic [2:0] TOP_STATUS = 3'd2;
  localparam logic [2:0] FLITS_INJECTED = 3'd3;
  localparam logic [2:0] FLITS_EJECTED = 3'd4;

  logic [DATA_WIDTH-1:0] dropped;
  logic [DATA_WIDTH-1:0] injected;
  logic [DATA_WIDTH-1:0] ejected;
  logic [DATA_WIDTH-1:0] counter_value;
  logic [2:0]            counter_pending;

  // Connected mesh outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_connect <= '0;
    end else if (write && select == MESH_CONNECT) begin
      mesh_connect <= write_data;
    end
  end

  // Wrapping event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      injected <= '0;
      ejected <= '0;
    end else begin
      dropped <= dropped + DATA_WIDTH'(drop_count);
      if (flit_injected) begin
        injected <= injected + 1'b1;
      end
      if (flit_ejected) begin
        ejected <= ejected + 1'b1;
      end
    end
  end

  // Events arrive one cycle late, so a read adds the one still in its pulse
  // register and sees every event up to the cycle before the read.
  always_comb begin
    case (select)
      DROP_COUNT: begin
        counter_value = dropped;
        counter_pending = drop_count;
      end
      FLITS_INJECTED: begin
        counter_value = injected;
        counter_pending = 3'(flit_injected);
      end
      FLITS_EJECTED: begin
        counter_value = ejected;
        counter_pending = 3'(flit_ejected);
      end
      default: begin
        counter_value = '0;
        counter_pending = '0;
      end
    endcase
  end

  // Read
  always_comb begin
    case (select)
      MESH_CONNECT: read_data = DATA_WIDTH'(mesh_connect);
      TOP_STATUS: read_data = DATA_WIDTH'(clear_busy);
      DROP_COUNT, FLITS_INJECTED, FLITS_EJECTED: read_data = counter_value + DATA_WIDTH'(counter_pending);
      default: read_data = '0;
    endcase
  end

  assign clock_enable = write || (drop_count != '0) || flit_injected || flit_ejected;

endmodule
