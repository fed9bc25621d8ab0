// Ingress table lookup
module ingress_lookup
  import er_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  output logic                                     clear_busy,

  // flits ejected at the local output
  input  logic                                     eject_valid,
  input  logic [TAG_WIDTH-1:0]                     eject_tag,
  output logic [$clog2(INGRESS_FIFO_DEPTH+1)-1:0]  ingress_count,

  // configuration access, held stable until done
  input  logic                                     access_request,
  input  logic                                     access_write,
  input  logic [INGRESS_ROW_WIDTH-1:0]             access_row,
  input  logic [DATA_WIDTH-1:0]                    access_write_data,
  output logic                                     access_done,
  output logic [DATA_WIDTH-1:0]                    access_read_data,

  // ingress delivery FIFO, entries are {mask, tag}
  input  logic                                     delivery_pop,
  output logic [NUM_CORES+TAG_WIDTH-1:0]           delivery_head,
  output logic                                     delivery_ready,

  output logic                                     clock_enable
);

  localparam int DELIVERY_COUNT_WIDTH = $clog2(DELIVERY_FIFO_DEPTH + 1);
  localparam int WAIT_WIDTH = $clog2(INGRESS_CFG_WAIT_LIMIT + 1);
  localparam logic [INGRESS_ROW_WIDTH-1:0] LAST_ROW = INGRESS_ROW_WIDTH'(INGRESS_CLEAR_CYCLES - 1);

  logic [TAG_WIDTH-1:0]             fifo_head;
  logic [INGRESS_ROW_WIDTH-1:0]     clear_row;
  logic                             running;
  logic                             lookup_ready;
  logic                             lookup_issue;
  logic                             access_active;
  logic                             access_pending;
  logic [WAIT_WIDTH-1:0]            access_wait;
  logic                             access_take;
  logic [1:0]                       in_flight;
  logic [3:0]                       reserved;
  logic [DELIVERY_COUNT_WIDTH-1:0]  delivery_count;
  logic                             sram_enable;
  logic                             sram_write;
  logic                             sram_read;
  logic [INGRESS_ROW_WIDTH-1:0]     sram_address;
  logic [DATA_WIDTH-1:0]            sram_write_data;
  logic [DATA_WIDTH-1:0]            sram_read_data;
  logic [DATA_WIDTH-1:0]            read_data;
  logic [3:1]                       lookup_valid;
  logic [3:1]                       access_valid;
  logic [3:1][TAG_WIDTH-1:0]        lookup_tag;
  logic [NUM_CORES-1:0]             lookup_mask;

  // Ingress clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == LAST_ROW) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign running = !clear_busy;

  // Ingress FIFO of ejected tags
  register_fifo #(
    .WIDTH (TAG_WIDTH),
    .DEPTH (INGRESS_FIFO_DEPTH)
  ) u_ingress_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (eject_valid),
    .push_data (eject_tag),
    .pop       (lookup_issue),
    .head      (fifo_head),
    .count     (ingress_count)
  );

  // Issue a lookup only with room for it and every lookup in flight
  assign in_flight = 2'(lookup_valid[1]) + 2'(lookup_valid[2]) + 2'(lookup_valid[3]);
  assign reserved = 4'(delivery_count) + 4'(in_flight);
  assign lookup_ready = running && (ingress_count != '0) && (reserved < 4'(DELIVERY_FIFO_DEPTH));

  // Configuration takes a free cycle, or a busy one after the wait limit
  assign access_active = access_request || access_pending;
  assign access_take = running && access_active
                       && (!lookup_ready || (access_pending && access_wait == WAIT_WIDTH'(INGRESS_CFG_WAIT_LIMIT)));
  assign lookup_issue = lookup_ready && !access_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_wait <= '0;
    end else if (access_take) begin
      access_pending <= 1'b0;
      access_wait <= '0;
    end else if (access_active) begin
      access_pending <= 1'b1;
      access_wait <= access_wait + 1'b1;
    end
  end

  // Table input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_enable <= clear_busy || access_take || lookup_issue;
      sram_write <= clear_busy || (access_take && access_write);
      sram_read <= lookup_issue || (access_take && !access_write);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_busy) begin
      sram_address <= clear_row;
      sram_write_data <= '0;
    end else if (access_take) begin
      sram_address <= access_row;
      sram_write_data <= access_write_data;
    end else if (lookup_issue) begin
      sram_address <= fifo_head[TAG_WIDTH-1:1];
    end
  end

  sram_1024x32 u_table (
    .clock        (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .read_enable  (sram_read),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // Capture the table output beside its pins, no logic in between
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // Lookup pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      access_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[2:1], lookup_issue};
      access_valid <= {access_valid[2:1], access_take};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      lookup_tag[1] <= fifo_head;
    end
    if (lookup_valid[1]) begin
      lookup_tag[2] <= lookup_tag[1];
    end
    if (lookup_valid[2]) begin
      lookup_tag[3] <= lookup_tag[2];
    end
  end

  // Select the 16-bit entry by tag[0]
  assign lookup_mask = lookup_tag[3][0] ? read_data[16 +: NUM_CORES] : read_data[0 +: NUM_CORES];

  register_fifo #(
    .WIDTH (NUM_CORES + TAG_WIDTH),
    .DEPTH (DELIVERY_FIFO_DEPTH)
  ) u_delivery_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lookup_valid[3]),
    .push_data ({lookup_mask, lookup_tag[3]}),
    .pop       (delivery_pop),
    .head      (delivery_head),
    .count     (delivery_count)
  );

  assign delivery_ready = (delivery_count != '0);

  assign access_done = access_valid[3];
  assign access_read_data = read_data;

  // Clock enable
  assign clock_enable = clear_busy || eject_valid || (ingress_count != '0) || (|lookup_valid)
                        || (|access_valid) || access_active || delivery_ready;

endmodule
