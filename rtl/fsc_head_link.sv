// Head link command packing

module fsc_head_link
  import fsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic board_rst_n,
  input  logic head_clk_div,
  input  logic head_toggle,
  input  logic release_valid,
  input  logic [COMMAND_BITS-1:0] release_command,
  output logic [2*COMMAND_BITS-1:0] head_data
);

  logic [COMMAND_BITS-1:0] release_slot;
  logic [COMMAND_BITS-1:0] held_slot;
  logic [2*COMMAND_BITS-1:0] slot_pair;

  assign release_slot = release_valid ? release_command : '0;

  // Pair the releases of a low and a high head_toggle cycle on the core
  // clock. The pair changes only where head_clk_div falls, so the register
  // that takes it at the next rising edge never races the core clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_slot <= '0;
      slot_pair <= '0;
    end else if (head_toggle) begin
      slot_pair <= {held_slot, release_slot};
    end else begin
      held_slot <= release_slot;
    end
  end

  // Clear head_data at once only from the board reset. A soft reset or the
  // BIST hold clears the pair instead, which reaches the pads at the next
  // rising edge of head_clk_div, so head_data never changes while the head
  // samples it.
  always_ff @(posedge head_clk_div or negedge board_rst_n) begin
    if (!board_rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= slot_pair;
    end
  end

endmodule
