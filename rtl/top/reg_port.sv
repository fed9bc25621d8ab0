// Register port and configuration buses
module reg_port
  import er_pkg::*;
(
  // core side
  input  logic                                    clk,
  input  logic                                    gated_clk,
  input  logic                                    rst_n,
  input  logic                                    running,
  input  logic [NUM_CORES-1:0]                    core_enable,

  // host side
  input  logic                                    reg_clk,
  input  logic                                    reg_rst_n,
  input  logic                                    reg_req,
  input  logic                                    reg_write,
  input  logic [REG_ADDR_WIDTH-1:0]               reg_addr,
  input  logic [DATA_WIDTH-1:0]                   reg_wdata,
  output logic                                    reg_ack,
  output logic [DATA_WIDTH-1:0]                   reg_rdata,

  // configuration buses to the cores
  output logic [NUM_CORES-1:0]                    cfg_req,
  output logic [NUM_CORES-1:0]                    cfg_write,
  output logic [NUM_CORES-1:0][CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [NUM_CORES-1:0][DATA_WIDTH-1:0]    cfg_wdata,
  input  logic [NUM_CORES-1:0]                    cfg_ack,
  input  logic [NUM_CORES-1:0][DATA_WIDTH-1:0]    cfg_rdata,

  // ingress table
  output logic                                    ingress_request,
  output logic                                    ingress_write,
  output logic [INGRESS_ROW_WIDTH-1:0]            ingress_row,
  output logic [DATA_WIDTH-1:0]                   ingress_write_data,
  input  logic                                    ingress_done,
  input  logic [DATA_WIDTH-1:0]                   ingress_read_data,

  // top registers
  output logic                                    status_write,
  output logic [2:0]                              status_select,
  output logic [NUM_MESH_PORTS-1:0]               status_write_data,
  input  logic [DATA_WIDTH-1:0]                   status_read_data,
  output logic                                    access_timeout,

  output logic                                    clock_enable
);

  localparam int WAIT_WIDTH = $clog2(ACCESS_TIMEOUT_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  logic                          request_level;
  logic                          acknowledge_seen;
  logic                          accept;
  logic                          held_write;
  logic [REG_ADDR_WIDTH-1:0]     held_address;
  logic [DATA_WIDTH-1:0]         held_write_data;
  logic [DATA_WIDTH-1:0]         held_read_data;

  logic                          request_seen;
  state_t                        state;
  logic                          request_fell;
  logic                          acknowledge_level;
  logic                          capture;
  logic                          capture_write;
  logic [REG_ADDR_WIDTH-1:0]     capture_address;
  logic [DATA_WIDTH-1:0]         capture_write_data;
  logic                          core_target;
  logic [1:0]                    core_index;
  logic                          ingress_target;
  logic                          status_target;
  logic                          issue;
  logic [NUM_CORES-1:0]          issue_core;
  logic [NUM_CORES-1:0]          cfg_ack_in;
  logic [NUM_CORES-1:0][DATA_WIDTH-1:0] cfg_rdata_in;
  logic                          done;
  logic                          finish;
  logic                          acknowledge;
  logic [DATA_WIDTH-1:0]         read_value;
  logic                          table_word;
  logic                          fenced_table;
  logic                          held_back;
  logic                          core_acknowledged;
  logic [WAIT_WIDTH-1:0]         wait_cycles;
  logic                          timeout_due;
  logic [NUM_CORES-1:0]          acknowledge_owed;

  // Host side
  sync_2ff u_acknowledge_sync (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  assign accept = reg_req && !request_level && !reg_ack && !acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        request_level <= 1'b1;
      end else if (!reg_req) begin
        request_level <= 1'b0;
      end
      if (request_level && !reg_ack && acknowledge_seen) begin
        reg_ack <= 1'b1;
        if (!held_write) begin
          reg_rdata <= held_read_data;
        end
      end else if (reg_ack && !acknowledge_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Request synchronizer
  sync_2ff u_request_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Capture the held request once, after the top's clear
  assign capture = (state == IDLE) && running && request_seen;

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      capture_write <= held_write;
      capture_address <= held_address;
      capture_write_data <= held_write_data;
    end
  end

  // Address decode
  assign core_target = (capture_address[15:14] == 2'b00);
  assign core_index = capture_address[13:12];
  assign ingress_target = (capture_address[15:10] == 6'b010000);
  assign status_target = (capture_address[15:3] == 13'h0900);

  assign issue = (state == ISSUE);

  // Table words of a fenced core complete here only while the core owes the acknowledge of a timed-out access
  // that is not in the input register, and a core that owes an acknowledge gets nothing new
  assign table_word = !capture_address[11] || (capture_address[11:9] == 3'b100);
  assign fenced_table = core_target && table_word && !core_enable[core_index] && acknowledge_owed[core_index]
                        && !cfg_ack_in[core_index];
  assign held_back = core_target && acknowledge_owed[core_index] && !cfg_ack_in[core_index];

  // Configuration bus output registers
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_issue
    assign issue_core[core] = issue && core_target && (core_index == 2'(core)) && !fenced_table
                              && (!acknowledge_owed[core] || cfg_ack_in[core]) && !timeout_due;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
      cfg_write <= '0;
    end else begin
      cfg_req <= issue_core;
      for (int core = 0; core < NUM_CORES; core++) begin
        if (issue_core[core]) begin
          cfg_write[core] <= capture_write;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (issue_core[core]) begin
        cfg_addr[core] <= capture_address[CFG_ADDR_WIDTH-1:0];
        cfg_wdata[core] <= capture_write_data;
      end
    end
  end

  // Configuration bus input registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_in <= '0;
    end else begin
      cfg_ack_in <= cfg_ack;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (cfg_ack[core]) begin
        cfg_rdata_in[core] <= cfg_rdata[core];
      end
    end
  end

  // Ingress table and top register accesses
  assign ingress_request = issue && ingress_target;
  assign ingress_write = capture_write;
  assign ingress_row = capture_address[INGRESS_ROW_WIDTH-1:0];
  assign ingress_write_data = capture_write_data;

  assign status_write = issue && status_target && capture_write;
  assign status_select = capture_address[2:0];
  assign status_write_data = capture_write_data[NUM_MESH_PORTS-1:0];

  // Core access time-out, counted from the issue cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
    end else if (capture) begin
      wait_cycles <= '0;
    end else if (issue || (state == WAIT)) begin
      wait_cycles <= wait_cycles + 1'b1;
    end
  end

  assign timeout_due = (wait_cycles == WAIT_WIDTH'(ACCESS_TIMEOUT_CYCLES - 1));
  assign core_acknowledged = (state == WAIT) && cfg_ack_in[core_index];
  assign access_timeout = core_target && (issue || (state == WAIT)) && !core_acknowledged && !(issue && fenced_table)
                          && timeout_due;

  // Acknowledges still owed by cores after a time-out
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_owed <= '0;
    end else begin
      for (int core = 0; core < NUM_CORES; core++) begin
        if (access_timeout && (state == WAIT) && (core_index == 2'(core))) begin
          acknowledge_owed[core] <= 1'b1;
        end else if (cfg_ack_in[core]) begin
          acknowledge_owed[core] <= 1'b0;
        end
      end
    end
  end

  // Completion
  always_comb begin
    if (core_target) begin
      done = (issue && fenced_table) || core_acknowledged || access_timeout;
      read_value = core_acknowledged ? cfg_rdata_in[core_index] : '0;
    end else if (ingress_target) begin
      done = ingress_done;
      read_value = ingress_read_data;
    end else begin
      done = issue;
      read_value = status_target ? status_read_data : '0;
    end
  end

  assign finish = ((state == ISSUE) || (state == WAIT)) && done;
  assign acknowledge = !request_fell && request_seen;

  // Access state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_fell <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ISSUE;
            request_fell <= 1'b0;
          end
        end
        ISSUE, WAIT: begin
          if (finish && acknowledge) begin
            state <= ACKNOWLEDGE;
            acknowledge_level <= 1'b1;
          end else if (finish) begin
            state <= IDLE;
          end else if (issue && held_back) begin
            request_fell <= request_fell || !request_seen;
          end else begin
            state <= WAIT;
            request_fell <= request_fell || !request_seen;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held read data, no reset
  always_ff @(posedge gated_clk) begin
    if (finish && acknowledge && !capture_write) begin
      held_read_data <= read_value;
    end
  end

  // Clock enable
  assign clock_enable = (state != IDLE) || request_seen || (|(acknowledge_owed & (cfg_ack | cfg_ack_in)));

endmodule
