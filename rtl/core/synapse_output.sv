// Synapse word output stage
module synapse_output
  import er_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // match register
  input  logic                      match_valid,
  input  logic [SYN_WORD_WIDTH-1:0] match_word,
  output logic                      stall,

  // neuron array
  output logic [SYN_WORD_WIDTH-1:0] array_syn_word,
  output logic                      array_syn_valid,
  input  logic                      array_syn_ready,

  output logic                      word_taken_last,
  output logic                      active
);

  logic [SYN_WORD_WIDTH-1:0] skid_word [2];
  logic [1:0]                skid_count;
  logic                      skid_empty;
  logic                      skid_pop;
  logic                      skid_push;
  logic                      skid_slot;
  logic                      output_load;
  logic                      match_moves;
  logic                      word_taken;
  logic                      stall_next;

  // Use ready unregistered, so that a word leaves exactly in a cycle where valid and ready meet.
  assign word_taken = array_syn_valid && array_syn_ready;
  assign output_load = !array_syn_valid || array_syn_ready;

  assign skid_empty = (skid_count == 2'd0);
  assign match_moves = match_valid && !stall;
  assign skid_pop = output_load && !skid_empty;
  assign skid_push = match_moves && !(output_load && skid_empty);
  assign skid_slot = (skid_count == 2'd2) || (skid_count == 2'd1 && !skid_pop);

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_syn_valid <= 1'b0;
      array_syn_word <= '0;
    end else if (output_load) begin
      array_syn_valid <= !skid_empty || match_moves;
      if (!skid_empty) begin
        array_syn_word <= skid_word[0];
      end else if (match_moves) begin
        array_syn_word <= match_word;
      end
    end
  end

  // Skid buffer
  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_word[0] <= skid_word[1];
    end
    if (skid_push) begin
      skid_word[skid_slot] <= match_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else if (skid_push && !skid_pop) begin
      skid_count <= skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count <= skid_count - 2'd1;
    end
  end

  // Stall the lookup from the fill level of the cycle before
  assign stall_next = !skid_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Count taken words a cycle late, away from the array pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_taken_last <= 1'b0;
    end else begin
      word_taken_last <= word_taken;
    end
  end

  assign active = array_syn_valid || !skid_empty || stall || word_taken_last;

endmodule
