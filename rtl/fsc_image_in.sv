// Image input and line packing

module fsc_image_in #(
  parameter int WORDS_PER_ENTRY = 4
) (
  input  logic img_clk,
  input  logic img_rst_n,
  input  logic img_valid,
  input  logic img_sol,
  input  logic [15:0] img_data,
  output logic img_ready,
  output logic [WORDS_PER_ENTRY-1:0] fifo_lane_write,
  output logic fifo_next_lane_write,
  output logic fifo_write,
  output logic [1:0] fifo_write_status,
  output logic [15:0] fifo_write_word,
  input  logic [4:0] fifo_free_count,
  input  logic fifo_restart
);

  // The pads drive the FIFO rows directly, so a word is in its row, and an
  // entry behind the write pointer, at the edge that transfers it. Up to two
  // transfers are in flight between the free count that sets img_ready and
  // the write pointer, each committing one entry, and a cut also writes the
  // first word of the new line into the row after its error mark. Ready
  // therefore needs three free entries.
  localparam int READY_FREE = 3;

  localparam int LAST_WORD = 255;

  logic transfer;
  logic line_active;
  logic line_done;
  logic first_pending;
  logic [7:0] word_index;

  assign transfer = img_valid && img_ready;

  // track the line
  always_ff @(posedge img_clk or negedge img_rst_n) begin
    if (!img_rst_n) begin
      line_active <= 1'b0;
      line_done <= 1'b0;
      first_pending <= 1'b0;
      word_index <= '0;
    end else if (fifo_restart) begin
      line_active <= 1'b0;
      line_done <= 1'b0;
    end else if (transfer) begin
      if (img_sol) begin
        line_active <= 1'b1;
        line_done <= 1'b0;
        first_pending <= 1'b1;
        word_index <= 8'd1;
      end else if (line_active) begin
        word_index <= word_index + 8'd1;
        if (word_index[1:0] == 2'd3) begin
          first_pending <= 1'b0;
        end
        if (word_index == 8'(LAST_WORD)) begin
          line_active <= 1'b0;
          line_done <= 1'b1;
        end
      end else if (line_done) begin
        line_done <= 1'b0;
      end
    end
  end

  // place the word in its lane
  always_comb begin
    for (int lane = 0; lane < WORDS_PER_ENTRY; lane++) begin
      if (img_sol) begin
        fifo_lane_write[lane] = transfer && !line_active && (lane == 0);
      end else begin
        fifo_lane_write[lane] = transfer && line_active && (word_index[1:0] == 2'(lane));
      end
    end
  end

  // A start of line that cuts a line puts its error mark in the current row
  // and its first word in the next row, both at this edge.
  assign fifo_next_lane_write = transfer && img_sol && line_active;

  // commit a full entry or an error mark
  always_comb begin
    if (img_sol) begin
      fifo_write = transfer && line_active;
    end else if (line_active) begin
      fifo_write = transfer && (word_index[1:0] == 2'd3);
    end else begin
      fifo_write = transfer && line_done;
    end
  end

  assign fifo_write_status = {img_sol || !line_active, !img_sol && first_pending};
  assign fifo_write_word = img_data;

  // offer a word only with room for every transfer in flight
  always_ff @(posedge img_clk or negedge img_rst_n) begin
    if (!img_rst_n) begin
      img_ready <= 1'b0;
    end else begin
      img_ready <= (fifo_free_count >= 5'(READY_FREE));
    end
  end

endmodule
