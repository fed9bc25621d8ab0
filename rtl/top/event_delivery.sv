// Tag broadcast to the cores
module event_delivery
  import er_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  running,
  input  logic [NUM_CORES-1:0]                  core_enable,

  // delivery FIFOs, entries are {mask, tag}
  input  logic [NUM_CORES+TAG_WIDTH-1:0]        ingress_head,
  input  logic                                  ingress_ready,
  output logic                                  ingress_pop,
  input  logic [NUM_CORES+TAG_WIDTH-1:0]        local_head,
  input  logic                                  local_ready,
  output logic                                  local_pop,

  // tag links to the cores
  output logic [NUM_CORES-1:0][TAG_WIDTH-1:0]   link_tag,
  output logic [NUM_CORES-1:0]                  link_tag_valid,
  input  logic [NUM_CORES-1:0]                  link_tag_credit,

  // tags not sent to fenced cores, counted a cycle late
  output logic [3:0]                            fence_drops,

  output logic                                  clock_enable
);

  localparam int CREDIT_WIDTH = $clog2(EVENT_QUEUE_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDIT = CREDIT_WIDTH'(EVENT_QUEUE_DEPTH);

  logic [NUM_CORES-1:0]                    pending;
  logic [TAG_WIDTH-1:0]                    tag;
  logic                                    prefer_local;
  logic [NUM_CORES-1:0]                    send;
  logic [NUM_CORES-1:0]                    remaining;
  logic                                    load;
  logic [NUM_CORES+TAG_WIDTH-1:0]          next_entry;
  logic [NUM_CORES-1:0]                    credit_return;
  logic [NUM_CORES-1:0][CREDIT_WIDTH-1:0]  credit;
  logic [NUM_CORES-1:0]                    next_mask;
  logic [NUM_CORES-1:0]                    dropped;

  // Send to enabled pending cores with credits
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_send
    assign send[core] = pending[core] && (credit[core] != '0) && core_enable[core];
  end

  assign remaining = pending & ~send & core_enable;

  // Load the next entry, alternating sources
  assign load = running && (remaining == '0);
  assign ingress_pop = load && ingress_ready && (!prefer_local || !local_ready);
  assign local_pop = load && local_ready && (prefer_local || !ingress_ready);
  assign next_entry = ingress_pop ? ingress_head : local_head;
  assign next_mask = next_entry[NUM_CORES+TAG_WIDTH-1:TAG_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      prefer_local <= 1'b0;
    end else if (ingress_pop || local_pop) begin
      pending <= next_mask & core_enable;
      prefer_local <= ingress_pop;
    end else begin
      pending <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_pop || local_pop) begin
      tag <= next_entry[TAG_WIDTH-1:0];
    end
  end

  // Fenced cores leaving the set, and left out of a loaded mask
  assign dropped = pending & ~core_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_drops <= '0;
    end else begin
      fence_drops <= 4'($countones(dropped))
                     + ((ingress_pop || local_pop) ? 4'($countones(next_mask & ~core_enable)) : 4'd0);
    end
  end

  // Tag output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tag_valid <= '0;
    end else begin
      link_tag_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (send[core]) begin
        link_tag[core] <= tag;
      end
    end
  end

  // Tag credit counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int core = 0; core < NUM_CORES; core++) begin
        credit[core] <= FULL_CREDIT;
      end
    end else begin
      credit_return <= link_tag_credit;
      for (int core = 0; core < NUM_CORES; core++) begin
        if (credit_return[core] && !send[core]) begin
          credit[core] <= credit[core] + 1'b1;
        end else if (!credit_return[core] && send[core]) begin
          credit[core] <= credit[core] - 1'b1;
        end
      end
    end
  end

  // Clock enable
  assign clock_enable = (pending != '0) || ingress_ready || local_ready || (|link_tag_valid)
                        || (|link_tag_credit) || (|credit_return) || (fence_drops != '0);

endmodule
