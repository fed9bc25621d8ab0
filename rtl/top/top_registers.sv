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
  input  logic [3:0]                 delivery_drops,
  input  logic [2:0]                 inject_drops,
  input  logic                       access_timeout,

  output logic [NUM_MESH_PORTS-1:0]  mesh_connect,
  output logic [NUM_CORES-1:0]       core_enable,
  output logic                       clock_enable
);

  localparam logic [2:0] MESH_CONNECT = 3'd0;
  localparam logic [2:0] DROP_COUNT = 3'd1;
  localparam logic [2:0] TOP_STATUS = 3'd2;
  localparam logic [2:0] FLITS_INJECTED = 3'd3;
  localparam logic [2:0] FLITS_EJECTED = 3'd4;
  localparam logic [2:0] CORE_ENABLE = 3'd5;
  localparam logic [2:0] FENCE_DROPS = 3'd6;

  logic [DATA_WIDTH-1:0] dropped;
  logic [DATA_WIDTH-1:0] injected;
  logic [DATA_WIDTH-1:0] ejected;
  logic [DATA_WIDTH-1:0] dropped_next;
  logic [DATA_WIDTH-1:0] injected_next;
  logic [DATA_WIDTH-1:0] ejected_next;
  logic [DATA_WIDTH-1:0] fence_drops;
  logic [DATA_WIDTH-1:0] fence_drops_next;
  logic                  access_timed_out;

  // Connected mesh outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_connect <= '0;
    end else if (write && select == MESH_CONNECT) begin
      mesh_connect <= write_data;
    end
  end

  // Core fence, reset by rst_n only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable <= '1;
    end else if (write && select == CORE_ENABLE) begin
      core_enable <= write_data[NUM_CORES-1:0];
    end
  end

  // Sticky access time-out, write 1 to clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_timed_out <= 1'b0;
    end else if (access_timeout) begin
      access_timed_out <= 1'b1;
    end else if (write && select == TOP_STATUS && write_data[1]) begin
      access_timed_out <= 1'b0;
    end
  end

  // Wrapping event counters
  assign dropped_next = dropped + DATA_WIDTH'(drop_count);
  assign injected_next = injected + DATA_WIDTH'(flit_injected);
  assign ejected_next = ejected + DATA_WIDTH'(flit_ejected);
  assign fence_drops_next = fence_drops + DATA_WIDTH'(delivery_drops) + DATA_WIDTH'(inject_drops);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      injected <= '0;
      ejected <= '0;
      fence_drops <= '0;
    end else begin
      dropped <= dropped_next;
      injected <= injected_next;
      ejected <= ejected_next;
      fence_drops <= fence_drops_next;
    end
  end

  // Events arrive one cycle late, so a read returns each counter's next value,
  // which holds every event up to the cycle before the read.
  always_comb begin
    case (select)
      MESH_CONNECT: read_data = DATA_WIDTH'(mesh_connect);
      DROP_COUNT: read_data = dropped_next;
      TOP_STATUS: read_data = DATA_WIDTH'({access_timed_out, clear_busy});
      FLITS_INJECTED: read_data = injected_next;
      FLITS_EJECTED: read_data = ejected_next;
      CORE_ENABLE: read_data = DATA_WIDTH'(core_enable);
      FENCE_DROPS: read_data = fence_drops_next;
      default: read_data = '0;
    endcase
  end

  assign clock_enable = write || (drop_count != '0) || flit_injected || flit_ejected || (delivery_drops != '0)
                        || (inject_drops != '0) || access_timeout;

endmodule
