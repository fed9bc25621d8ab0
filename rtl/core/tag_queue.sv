// Inbound tag queue
module tag_queue
  import er_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // tag link
  input  logic [TAG_WIDTH-1:0] link_tag,
  input  logic                 link_tag_valid,
  output logic                 link_tag_credit,

  // lookup head
  output logic                 tag_available,
  output logic [TAG_WIDTH-1:0] tag,
  input  logic                 tag_take,

  output logic                 active
);

  localparam int POINTER_WIDTH = $clog2(EVENT_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(EVENT_QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(EVENT_QUEUE_DEPTH - 1);

  logic                     link_valid;
  logic [TAG_WIDTH-1:0]     link_value;
  logic [TAG_WIDTH-1:0]     storage [EVENT_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     empty;
  logic                     push;
  logic                     pop;

  // Capture the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_tag_valid) begin
      link_value <= link_tag;
    end
  end

  // Fall through when empty
  assign empty = (count == '0);
  assign tag_available = link_valid || !empty;
  assign tag = empty ? link_value : storage[read_pointer];
  assign pop = tag_take && !empty;
  assign push = link_valid && !(tag_take && empty);

  // Store and advance
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= link_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Return one credit per tag taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tag_credit <= 1'b0;
    end else begin
      link_tag_credit <= tag_take;
    end
  end

  assign active = link_tag_valid || link_valid || !empty || link_tag_credit;

endmodule
