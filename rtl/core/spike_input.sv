// Spike FIFO
module spike_input
  import er_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // neuron array
  input  logic [NEURON_WIDTH-1:0] array_spike_id,
  input  logic                    array_spike_valid,
  output logic                    array_spike_ready,

  // table clear
  input  logic                    clear_busy,
  input  logic                    clear_last,

  // source lookup
  output logic                    spike_valid,
  output logic [NEURON_WIDTH-1:0] spike_id,
  input  logic                    spike_take,

  output logic                    spike_accepted_last,
  output logic                    active
);

  localparam int POINTER_WIDTH = $clog2(SPIKE_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(SPIKE_QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(SPIKE_QUEUE_DEPTH - 1);

  logic [NEURON_WIDTH-1:0]  storage [SPIKE_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     clear_busy_next;
  logic                     spike_accepted;

  assign spike_accepted = array_spike_valid && array_spike_ready;
  assign spike_valid = (count != '0);
  assign spike_id = storage[read_pointer];

  // Store and advance
  always_ff @(posedge clk) begin
    if (spike_accepted) begin
      storage[write_pointer] <= array_spike_id;
    end
  end

  always_comb begin
    count_next = count;
    if (spike_accepted && !spike_take) begin
      count_next = count + 1'b1;
    end else if (spike_take && !spike_accepted) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (spike_take) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      if (spike_accepted) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // Register ready from the next count
  assign clear_busy_next = clear_busy && !clear_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_spike_ready <= 1'b0;
    end else begin
      array_spike_ready <= (count_next < COUNT_WIDTH'(SPIKE_QUEUE_DEPTH)) && !clear_busy_next;
    end
  end

  // Count accepted spikes a cycle late, away from the array pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_accepted_last <= 1'b0;
    end else begin
      spike_accepted_last <= spike_accepted;
    end
  end

  assign active = array_spike_valid || spike_valid || clear_busy || spike_accepted_last;

endmodule
