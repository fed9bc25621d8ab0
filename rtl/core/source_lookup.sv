// Source table lookup
module source_lookup
  import er_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // spike FIFO head
  input  logic                          spike_valid,
  input  logic [NEURON_WIDTH-1:0]       spike_id,
  output logic                          spike_take,

  // event queue
  input  logic [$clog2(EVENT_QUEUE_DEPTH + 1)-1:0] event_count,
  output logic                          row_valid,
  output logic [63:0]                   row,

  // table clear
  input  logic                          clear_busy,
  input  logic [BANK_ROW_WIDTH-1:0]     clear_row,

  // configuration access
  input  logic                          table_request,
  input  logic                          table_write,
  input  logic [SOURCE_ROW_WIDTH-1:0]   table_row,
  input  logic [63:0]                   table_write_data,
  output logic                          table_grant,

  output logic                          active
);

  localparam int ROOM_WIDTH = $clog2(EVENT_QUEUE_DEPTH + 1) + 2;
  localparam int WAIT_WIDTH = $clog2(SOURCE_CFG_WAIT_LIMIT + 1);

  logic                        memory_enable;
  logic                        memory_write;
  logic                        memory_read;
  logic [SOURCE_ROW_WIDTH-1:0] memory_address;
  logic [63:0]                 memory_data;
  logic [63:0]                 read_data;
  logic                        read_done;
  logic                        spike_at_address;
  logic                        spike_at_memory;
  logic                        clear_write;
  logic [ROOM_WIDTH-1:0]       events_reserved;
  logic [WAIT_WIDTH-1:0]       access_wait;
  logic                        access_due;

  // Issue when the event queue has room for this row and every row in flight
  assign events_reserved = ROOM_WIDTH'(event_count)
                         + 2 * (ROOM_WIDTH'(spike_at_address) + ROOM_WIDTH'(spike_at_memory) + ROOM_WIDTH'(row_valid))
                         + 2;
  // A configuration access that has waited the limit holds the spike read off for one cycle
  assign access_due = table_request && (access_wait == WAIT_WIDTH'(SOURCE_CFG_WAIT_LIMIT));
  assign spike_take = spike_valid && (events_reserved <= ROOM_WIDTH'(EVENT_QUEUE_DEPTH)) && !access_due;

  // Give free slots to configuration
  assign table_grant = table_request && !spike_take;

  // Cycles that the waiting access has been refused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_wait <= '0;
    end else if (!table_request || table_grant) begin
      access_wait <= '0;
    end else begin
      access_wait <= access_wait + 1'b1;
    end
  end

  // Clear the source rows in the first half of the table clear
  assign clear_write = clear_busy && !clear_row[BANK_ROW_WIDTH-1];

  // Address register at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      memory_enable <= clear_write || spike_take || table_grant;
      memory_write <= clear_write || (table_grant && table_write);
      memory_read <= spike_take || (table_grant && !table_write);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      memory_address <= clear_row[SOURCE_ROW_WIDTH-1:0];
      memory_data <= '0;
    end else if (spike_take) begin
      memory_address <= spike_id;
    end else if (table_grant) begin
      memory_address <= table_row;
      memory_data <= table_write_data;
    end
  end

  sram_256x64 u_table (
    .clock        (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .read_enable  (memory_read),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (read_data)
  );

  // Capture every read beside the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      spike_at_address <= 1'b0;
      spike_at_memory <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_done <= memory_enable && memory_read;
      spike_at_address <= spike_take;
      spike_at_memory <= spike_at_address;
      row_valid <= spike_at_memory;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      row <= read_data;
    end
  end

  assign active = spike_valid || clear_busy || table_request || memory_enable || read_done
                || spike_at_address || spike_at_memory || row_valid;

endmodule
