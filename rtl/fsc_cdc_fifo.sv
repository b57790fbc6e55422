// Asynchronous FIFO with Gray pointers

module fsc_cdc_fifo #(
  parameter int LANE_WIDTH = 16,
  parameter int LANES = 4,
  parameter int STATUS_WIDTH = 2,
  parameter int DEPTH = 16,
  parameter int WIDTH = STATUS_WIDTH + LANES * LANE_WIDTH
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic scan_en,
  input  logic [LANES-1:0] lane_write,
  input  logic next_lane_write,
  input  logic write,
  input  logic [STATUS_WIDTH-1:0] write_status,
  input  logic [LANE_WIDTH-1:0] write_word,
  output logic full,
  output logic [$clog2(DEPTH):0] free_count,
  output logic write_restart,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic read,
  output logic [WIDTH-1:0] read_data,
  output logic empty,
  output logic read_restart
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic write_active;
  logic read_active_sync;
  logic write_open;
  logic write_accept;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_gray_late;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] write_used;
  logic room_next;
  logic [ADDRESS_BITS-1:0] write_row;
  logic [ADDRESS_BITS-1:0] next_row;
  logic [WIDTH-1:0] storage [DEPTH];

  logic read_active;
  logic write_active_sync;
  logic read_open;
  logic read_accept;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_gray_late;
  logic [DEPTH-1:0] read_select;

  // Each side closes and clears its pointer while the other side is in
  // reset. The open flags pass one stage fewer than the pointers, so a side
  // closes before it can see the pointer that the other side's reset has
  // cleared, whichever side is reset first. Either reset alone then empties
  // the FIFO if it lasts longer than three cycles of the other clock.

  // open the write side after its reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= 1'b1;
    end
  end

  fsc_sync #(
    .WIDTH(1)
  ) u_read_active_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .data_in(read_active),
    .data_out(read_active_sync)
  );

  fsc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .data_in(read_gray),
    .data_out(read_gray_sync)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_late <= '0;
    end else begin
      read_gray_late <= read_gray_sync;
    end
  end

  // count the free entries
  always_comb begin
    read_pointer_seen[POINTER_BITS-1] = read_gray_late[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_pointer_seen[bit_index] = read_pointer_seen[bit_index+1] ^ read_gray_late[bit_index];
    end
  end

  assign write_open = write_active && read_active_sync;
  assign write_used = write_pointer - read_pointer_seen;
  assign full = !write_open || write_used[ADDRESS_BITS];
  assign free_count = full ? '0 : POINTER_BITS'(DEPTH) - write_used;
  assign write_restart = !write_open;

  // advance the write pointer
  assign write_accept = write && !full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!write_open) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Each lane and the status of a row have their own gated clock, so that
  // a word goes from the pads straight into its row. The current row is
  // filled lane by lane and is behind the write pointer only from the edge
  // that writes its status. A cut writes the first word of the new line into
  // the next row, which needs one more free row.
  assign room_next = (write_used != POINTER_BITS'(DEPTH - 1));
  assign write_row = write_pointer[ADDRESS_BITS-1:0];
  assign next_row = write_pointer_next[ADDRESS_BITS-1:0];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic current_row;
    logic cut_row;

    assign current_row = (write_row == ADDRESS_BITS'(row));
    assign cut_row = next_lane_write && room_next && (next_row == ADDRESS_BITS'(row));

    for (genvar field = 0; field <= LANES; field++) begin : g_field
      localparam int FIELD_WIDTH = (field < LANES) ? LANE_WIDTH : STATUS_WIDTH;

      logic field_enable;
      logic field_clk;
      logic [FIELD_WIDTH-1:0] field_data;
      logic [FIELD_WIDTH-1:0] row_data;

      // select the field
      if (field == 0) begin : g_first
        assign field_enable = !full && ((lane_write[field] && current_row) || cut_row);
        assign field_data = write_word;
      end else if (field < LANES) begin : g_lane
        assign field_enable = !full && lane_write[field] && current_row;
        assign field_data = write_word;
      end else begin : g_status
        assign field_enable = write_accept && current_row;
        assign field_data = write_status;
      end

      fsc_clock_gate u_gate (
        .clk(write_clk),
        .enable(field_enable),
        .test_enable(scan_en),
        .gated_clk(field_clk)
      );

      always_ff @(posedge field_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          row_data <= '0;
        end else begin
          row_data <= field_data;
        end
      end

      assign storage[row][LANE_WIDTH*field +: FIELD_WIDTH] = row_data;
    end
  end

  // open the read side after its reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= 1'b1;
    end
  end

  fsc_sync #(
    .WIDTH(1)
  ) u_write_active_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .data_in(write_active),
    .data_out(write_active_sync)
  );

  fsc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .data_in(write_gray),
    .data_out(write_gray_sync)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_late <= '0;
    end else begin
      write_gray_late <= write_gray_sync;
    end
  end

  // compare the pointers
  assign read_open = read_active && write_active_sync;
  assign empty = !read_open || (read_gray == write_gray_late);
  assign read_restart = !read_open;

  // advance the read pointer
  assign read_accept = read && !empty;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (!read_open) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // Read data is taken from the write clock's rows without a register. The
  // row was written at least three read clock edges before its pointer shows.
  // A write reset clears the rows while the read side may go on reading for
  // up to three of its cycles, so entries read just before read_restart
  // rises can be wrong.
  always_comb begin
    read_data = '0;
    for (int row = 0; row < DEPTH; row++) begin
      read_data = read_data | (storage[row] & {WIDTH{read_select[row]}});
    end
  end

endmodule
