// Core register file

module fsc_registers
  import fsc_pkg::*;
(
  input  logic clk_core,
  input  logic core_board_rst_n,
  input  logic core_rst_n,
  input  logic request_level,
  input  logic [3:0] request_command,
  input  logic [15:0] request_address,
  input  logic [63:0] request_data,
  output logic acknowledge_level,
  output logic [2:0] acknowledge_status,
  output logic [63:0] acknowledge_data,
  output logic table_request,
  output logic [2:0] table_command,
  output logic [8:0] table_address,
  output logic [63:0] table_data,
  input  logic table_accept,
  output logic run,
  output logic [31:0] edge_scale,
  output logic [8:0] repeat_length,
  output logic [3:0][19:0] row_config,
  input  logic standstill,
  input  logic reverse,
  input  logic overspeed,
  input  logic [47:0] position,
  input  logic [23:0] period,
  input  logic [31:0] increment,
  input  logic [15:0] tick_line,
  input  logic underrun,
  input  logic [3:0] clamp,
  input  logic [3:0] late_drop_valid,
  input  logic [3:0][9:0] late_drop_count,
  input  logic merge_late_drop,
  input  logic encoder_error,
  input  logic image_error,
  input  logic line_received
);

  localparam logic [3:0] READ_REGISTER = 4'd1;
  localparam logic [3:0] WRITE_REGISTER = 4'd2;
  localparam logic [3:0] OFFSET_WORD = 4'd3;
  localparam logic [3:0] STRETCH_FILL = 4'd6;

  // status field {done, refused, error}
  localparam logic [2:0] STATUS_DONE = 3'b100;
  localparam logic [2:0] STATUS_REFUSED = 3'b010;
  localparam logic [2:0] STATUS_ERROR = 3'b001;

  localparam logic [31:0] EDGE_SCALE_RESET = 32'h4000_0000;
  localparam logic [3:0] DELAY_LIMIT = 4'(MAX_ROW_DELAY);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWER
  } handshake_state_t;

  handshake_state_t state;
  logic request_sync;
  logic request_new;
  logic [2:0] warm_up;
  logic admit;
  logic core_running;
  logic [3:0] command_q;
  logic [15:0] address_q;
  logic [63:0] data_q;
  logic command_read;
  logic command_write;
  logic command_table;
  logic known;
  logic writable;
  logic write_enable;
  logic [63:0] read_value;

  logic overspeed_seen;
  logic [15:0] underrun_count;
  logic [15:0] clamp_count;
  logic [15:0] late_drop_total;
  logic [15:0] encoder_error_count;
  logic [15:0] image_error_count;
  logic [15:0] lines_received_count;
  logic [2:0] clamp_increment;
  logic [10:0] late_drop_low;
  logic [10:0] late_drop_high;
  logic late_drop_merge;
  logic [11:0] late_drop_increment;
  logic [16:0] clamp_sum;
  logic [16:0] late_drop_sum;
  logic [3:0][19:0] row_config_q;

  // take a request from the ring
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk_core),
    .rst_n(core_board_rst_n),
    .data_in(request_level),
    .data_out(request_sync)
  );

  assign request_new = (state == IDLE) && request_sync && !acknowledge_level;

  // A request already waiting when the board reset ends was sent before the
  // reset, and its frame has left as refused. Answer it as refused as well.
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      warm_up <= '0;
    end else begin
      warm_up <= {warm_up[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      state <= IDLE;
      admit <= 1'b0;
      command_q <= '0;
      address_q <= '0;
      data_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_new) begin
            state <= EXECUTE;
            admit <= warm_up[2] && core_running;
            command_q <= request_command;
            address_q <= request_address;
            data_q <= request_data;
          end
        end
        EXECUTE: state <= ANSWER;
        default: state <= IDLE;
      endcase
    end
  end

  // decode the held request
  assign command_read = (command_q == READ_REGISTER);
  assign command_write = (command_q == WRITE_REGISTER);
  assign command_table = (command_q >= OFFSET_WORD) && (command_q <= STRETCH_FILL);
  assign writable = (address_q == 16'h0100) || (address_q == 16'h0101) || (address_q == 16'h0102) ||
                    ((address_q >= 16'h0104) && (address_q <= 16'h0107));
  assign known = writable ||
                 ((address_q >= 16'h0110) && (address_q <= 16'h0114)) ||
                 ((address_q >= 16'h0118) && (address_q <= 16'h011D));
  assign write_enable = (state == EXECUTE) && admit && core_running && command_write && writable;

  // pass table writes on
  assign table_request = (state == EXECUTE) && admit && core_running && command_table;
  assign table_command = command_q[2:0];
  assign table_address = address_q[8:0];
  assign table_data = data_q;

  // Answer with the data field for the frame, the request data unless a
  // read returns a value. The answer words have no reset, because the ring
  // takes them at its status patch, which can come after rst_n is asserted.
  always_ff @(posedge clk_core) begin
    if (state == EXECUTE) begin
      acknowledge_data <= data_q;
      if (!admit || !core_running) begin
        acknowledge_status <= STATUS_REFUSED;
      end else if (command_table) begin
        acknowledge_status <= table_accept ? STATUS_DONE : STATUS_REFUSED;
      end else if (command_read && known) begin
        acknowledge_status <= STATUS_DONE;
        acknowledge_data <= read_value;
      end else if (command_write && writable) begin
        acknowledge_status <= STATUS_DONE;
      end else begin
        acknowledge_status <= STATUS_ERROR;
        if (command_read) begin
          acknowledge_data <= '0;
        end
      end
    end
  end

  // Raise the acknowledge a cycle after the answer, and drop it once the
  // request has fallen.
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (state == ANSWER) begin
      acknowledge_level <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end
  end

  // Keep the request words of the last core edge for the check below.
  // Nothing else reads them, so synthesis removes them with the assertion.
  logic request_level_seen;
  logic [83:0] request_words_seen;

  always_ff @(posedge clk_core) begin
    request_level_seen <= request_level;
    request_words_seen <= {request_command, request_address, request_data};
  end

  // the ring holds the request words while this side can copy them
  request_words_held: assert property (@(posedge clk_core) disable iff (!core_board_rst_n)
    !(request_level_seen || request_sync) || (request_words_seen == {request_command, request_address, request_data}));

  // write the control registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      edge_scale <= EDGE_SCALE_RESET;
      repeat_length <= '0;
      row_config_q <= '0;
    end else if (write_enable) begin
      case (address_q)
        16'h0100: run <= data_q[0];
        16'h0101: edge_scale <= data_q[31:0];
        16'h0102: repeat_length <= data_q[8:0];
        16'h0104: row_config_q[0] <= data_q[19:0];
        16'h0105: row_config_q[1] <= data_q[19:0];
        16'h0106: row_config_q[2] <= data_q[19:0];
        16'h0107: row_config_q[3] <= data_q[19:0];
        default: ;
      endcase
    end
  end

  // limit the row delays
  for (genvar row = 0; row < NUM_ROWS; row++) begin : g_row
    assign row_config[row][15:0] = row_config_q[row][15:0];
    assign row_config[row][19:16] = (row_config_q[row][19:16] > DELAY_LIMIT) ? DELAY_LIMIT : row_config_q[row][19:16];
  end

  // collect the multi-event increments a cycle ahead
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clamp_increment <= '0;
      late_drop_low <= '0;
      late_drop_high <= '0;
      late_drop_merge <= 1'b0;
      late_drop_increment <= '0;
    end else begin
      clamp_increment <= 3'(clamp[0]) + 3'(clamp[1]) + 3'(clamp[2]) + 3'(clamp[3]);
      late_drop_low <= (late_drop_valid[0] ? 11'(late_drop_count[0]) : 11'd0) +
                       (late_drop_valid[1] ? 11'(late_drop_count[1]) : 11'd0);
      late_drop_high <= (late_drop_valid[2] ? 11'(late_drop_count[2]) : 11'd0) +
                        (late_drop_valid[3] ? 11'(late_drop_count[3]) : 11'd0);
      late_drop_merge <= merge_late_drop;
      late_drop_increment <= 12'(late_drop_low) + 12'(late_drop_high) + 12'(late_drop_merge);
    end
  end

  assign clamp_sum = 17'(clamp_count) + 17'(clamp_increment);
  assign late_drop_sum = 17'(late_drop_total) + 17'(late_drop_increment);

  // count events, saturating
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overspeed_seen <= 1'b0;
      underrun_count <= '0;
      clamp_count <= '0;
      late_drop_total <= '0;
      encoder_error_count <= '0;
      image_error_count <= '0;
      lines_received_count <= '0;
    end else begin
      if (overspeed) begin
        overspeed_seen <= 1'b1;
      end
      if (underrun && (underrun_count != 16'hFFFF)) begin
        underrun_count <= underrun_count + 16'd1;
      end
      clamp_count <= clamp_sum[16] ? 16'hFFFF : clamp_sum[15:0];
      late_drop_total <= late_drop_sum[16] ? 16'hFFFF : late_drop_sum[15:0];
      if (encoder_error && (encoder_error_count != 16'hFFFF)) begin
        encoder_error_count <= encoder_error_count + 16'd1;
      end
      if (image_error && (image_error_count != 16'hFFFF)) begin
        image_error_count <= image_error_count + 16'd1;
      end
      if (line_received && (lines_received_count != 16'hFFFF)) begin
        lines_received_count <= lines_received_count + 16'd1;
      end
    end
  end

  // select the register read
  always_comb begin
    case (address_q)
      16'h0100: read_value = {63'd0, run};
      16'h0101: read_value = {32'd0, edge_scale};
      16'h0102: read_value = {55'd0, repeat_length};
      16'h0104: read_value = {44'd0, row_config_q[0]};
      16'h0105: read_value = {44'd0, row_config_q[1]};
      16'h0106: read_value = {44'd0, row_config_q[2]};
      16'h0107: read_value = {44'd0, row_config_q[3]};
      16'h0110: read_value = {60'd0, run, overspeed_seen, reverse, standstill};
      16'h0111: read_value = {16'd0, position};
      16'h0112: read_value = {40'd0, period};
      16'h0113: read_value = {32'd0, increment};
      16'h0114: read_value = {48'd0, tick_line};
      16'h0118: read_value = {48'd0, underrun_count};
      16'h0119: read_value = {48'd0, clamp_count};
      16'h011A: read_value = {48'd0, late_drop_total};
      16'h011B: read_value = {48'd0, encoder_error_count};
      16'h011C: read_value = {48'd0, image_error_count};
      16'h011D: read_value = {48'd0, lines_received_count};
      default: read_value = '0;
    endcase
  end

endmodule
