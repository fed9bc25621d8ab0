// Outbound event queue
module event_queue
  import er_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // source rows
  input  logic                   row_valid,
  input  logic [63:0]            row,
  output logic [$clog2(EVENT_QUEUE_DEPTH + 1)-1:0] count,

  // event link
  output logic [EVENT_WIDTH-1:0] link_event,
  output logic                   link_event_valid,
  input  logic                   link_event_credit,

  output logic                   event_sent,
  output logic                   active
);

  localparam int POINTER_WIDTH = $clog2(EVENT_QUEUE_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(EVENT_LINK_CREDITS + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(EVENT_QUEUE_DEPTH - 1);
  localparam int ENTRY_VALID_BIT = 23;

  logic [EVENT_WIDTH-1:0]   storage [EVENT_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [EVENT_QUEUE_DEPTH-1:0] write_slot;
  logic [EVENT_QUEUE_DEPTH-1:0] second_slot;
  logic [CREDIT_WIDTH-1:0]  credits;
  logic                     credit_returned;
  logic                     empty;
  logic [EVENT_WIDTH-1:0]   entry0;
  logic [EVENT_WIDTH-1:0]   entry1;
  logic                     entry0_valid;
  logic                     entry1_valid;
  logic                     first_write;
  logic                     second_write;
  logic [EVENT_WIDTH-1:0]   first_event;

  // Split the row into its valid entries
  assign entry0 = row[31:0];
  assign entry1 = row[63:32];
  assign entry0_valid = row_valid && entry0[ENTRY_VALID_BIT];
  assign entry1_valid = row_valid && entry1[ENTRY_VALID_BIT];
  assign first_write = entry0_valid || entry1_valid;
  assign second_write = entry0_valid && entry1_valid;
  assign first_event = entry0_valid ? entry0 : entry1;
  assign second_slot = {write_slot[EVENT_QUEUE_DEPTH-2:0], write_slot[EVENT_QUEUE_DEPTH-1]};

  // Write entry 0 ahead of entry 1
  // Keep the write slot one-hot, so that no pointer decode sits between the source row and the queue storage.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EVENT_QUEUE_DEPTH; slot++) begin
      if (first_write && write_slot[slot]) begin
        storage[slot] <= first_event;
      end else if (second_write && second_slot[slot]) begin
        storage[slot] <= entry1;
      end
    end
  end

  // Send the head against a credit
  assign empty = (count == '0);
  assign event_sent = !empty && (credits != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_slot <= EVENT_QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (event_sent) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      if (second_write) begin
        write_slot <= {second_slot[EVENT_QUEUE_DEPTH-2:0], second_slot[EVENT_QUEUE_DEPTH-1]};
      end else if (first_write) begin
        write_slot <= second_slot;
      end
      count <= count + first_write + second_write - event_sent;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_event_valid <= 1'b0;
      link_event <= '0;
    end else begin
      link_event_valid <= event_sent;
      if (event_sent) begin
        link_event <= storage[read_pointer];
      end
    end
  end

  // Count a returned credit one cycle after its arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_WIDTH'(EVENT_LINK_CREDITS);
    end else begin
      credit_returned <= link_event_credit;
      credits <= credits + credit_returned - event_sent;
    end
  end

  assign active = row_valid || !empty || link_event_credit || credit_returned || link_event_valid;

endmodule
