// Hamburgo-FSC core

module fsc_core
  import fsc_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic enc_a,
  input  logic enc_b,
  input  logic img_clk,
  input  logic img_valid,
  input  logic img_sol,
  input  logic [15:0] img_data,
  output logic img_ready,
  output logic head_clk,
  output logic [31:0] head_data,
  output logic [7:0] scan_out,
  input  logic ring_clk,
  input  logic ring_fin,
  input  logic ring_sin,
  output logic ring_fout,
  output logic ring_sout,
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output logic tdo,
  input  logic test_mode,
  input  logic scan_en
);

  localparam int ENTRY_BITS = 2 + BIN_BITS + EVENT_FINE_BITS + COLUMN_BITS + 2;

  // resets and clocks
  logic core_board_rst_n;
  logic core_rst_n;
  logic [NUM_ROWS-1:0] lane_rst_n;
  logic merge_rst_n;
  logic head_rst_n;
  logic core_soft_reset_sync;
  logic img_rst_n;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;
  logic ring_rst_sync_n;
  logic core_in_reset_ring;
  logic head_toggle;
  logic head_clk_div;
  logic core_soft_reset;
  logic image_soft_reset;
  logic bist_hold;

  // timebase
  logic encoder_edge;
  logic edge_forward;
  logic [PERIOD_BITS-1:0] period;
  logic period_valid;
  logic standstill;
  logic reverse;
  logic overspeed;
  logic encoder_error;
  logic [PHASE_BITS-1:0] increment;
  logic increment_valid;
  logic [LINE_NUMBER_BITS+PHASE_BITS-1:0] position;
  logic tick;
  logic [LINE_NUMBER_BITS-1:0] tick_line;
  logic [BIN_BITS-1:0] current_bin;
  logic [FINE_BITS-1:0] release_fine;
  logic [PHASE_BITS-1:0] active_increment;

  // image path
  logic [3:0] fifo_lane_write;
  logic fifo_next_lane_write;
  logic fifo_write;
  logic [1:0] fifo_write_status;
  logic [15:0] fifo_write_word;
  logic fifo_full;
  logic [4:0] fifo_free_count;
  logic fifo_write_restart;
  logic fifo_read;
  logic [65:0] fifo_read_data;
  logic fifo_empty;
  logic fifo_read_restart;
  logic line_read_request;
  logic [LINE_NUMBER_BITS-1:0] line_read_line;
  logic [5:0] line_read_word;
  logic [63:0] line_read_data;
  logic line_read_valid;
  logic [LINE_NUMBER_BITS-1:0] lines_complete;
  logic line_received;
  logic image_error;

  // tables
  logic offset_read;
  logic [COLUMN_BITS-1:0] offset_column;
  logic [63:0] offset_data;
  logic stretch_read;
  logic [8:0] stretch_line;
  logic [31:0] stretch_data;
  logic table_request;
  logic [2:0] table_command;
  logic [8:0] table_address;
  logic [63:0] table_data;
  logic table_accept;

  // configuration
  logic run;
  logic [PHASE_BITS-1:0] edge_scale;
  logic [8:0] repeat_length;
  logic [NUM_ROWS-1:0][19:0] row_config;

  // sort
  logic stream_valid;
  logic stream_pass;
  logic [COLUMN_BITS-1:0] stream_column;
  logic [NUM_ROWS-1:0][1:0] stream_drop;
  logic [NUM_ROWS-1:0][FINE_BITS-1:0] stream_offset;
  logic sort_start;
  logic [LINE_NUMBER_BITS-1:0] sort_line;
  logic [NUM_ROWS-1:0][FINE_BITS-1:0] row_base;
  logic [NUM_ROWS-1:0][7:0] row_stretch;
  logic [NUM_ROWS-1:0] row_blank;
  logic [LINE_NUMBER_BITS-1:0] next_sort_line;
  logic sort_busy;
  logic sort_end;
  logic underrun;

  // lanes and merge
  logic [NUM_ROWS-1:0] clamp;
  logic [NUM_ROWS-1:0] lane_free;
  logic [NUM_ROWS-1:0] push;
  logic [NUM_ROWS-1:0][ENTRY_BITS-1:0] push_event;
  logic [NUM_ROWS-1:0] credit;
  logic [NUM_ROWS-1:0][9:0] late_drop_count;
  logic [NUM_ROWS-1:0] late_drop_valid;
  logic release_valid;
  logic [COMMAND_BITS-1:0] release_command;
  logic merge_late_drop;

  // ring and registers
  logic pm_enable;
  logic [15:0] pm_count;
  logic request_level;
  logic [3:0] request_command;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic acknowledge_level;
  logic [2:0] acknowledge_status;
  logic [63:0] acknowledge_data;

  // test access and memory BIST
  logic bist_start_toggle;
  logic bist_start_request;
  logic [28:0] bist_status;
  logic bist_status_toggle;
  logic bist_status_live;
  logic bist_status_ack;
  logic bist_status_request;
  bist_command_t bist_command;
  bist_result_t [NUM_MACROS-1:0] bist_result;

  fsc_clock_reset #(
    .REGIONS(NUM_ROWS + 2)
  ) u_clock_reset (
    .clk_core(clk_core),
    .img_clk(img_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_soft_reset(core_soft_reset),
    .image_soft_reset(image_soft_reset),
    .bist_hold(bist_hold),
    .core_board_rst_n(core_board_rst_n),
    .core_rst_n(core_rst_n),
    .region_rst_n({head_rst_n, merge_rst_n, lane_rst_n}),
    .core_soft_reset_sync(core_soft_reset_sync),
    .img_rst_n(img_rst_n),
    .fifo_write_rst_n(fifo_write_rst_n),
    .fifo_read_rst_n(fifo_read_rst_n),
    .ring_rst_sync_n(ring_rst_sync_n),
    .core_in_reset_ring(core_in_reset_ring),
    .head_toggle(head_toggle),
    .head_clk_div(head_clk_div)
  );

  assign head_clk = head_clk_div;

  // encoder front end and web position
  fsc_encoder u_encoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enc_a(enc_a),
    .enc_b(enc_b),
    .encoder_edge(encoder_edge),
    .edge_forward(edge_forward),
    .period(period),
    .period_valid(period_valid),
    .standstill(standstill),
    .reverse(reverse),
    .overspeed(overspeed),
    .encoder_error(encoder_error)
  );

  fsc_recip u_recip (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(period_valid),
    .period(period),
    .edge_scale(edge_scale),
    .increment(increment),
    .increment_valid(increment_valid)
  );

  fsc_phase u_phase (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(run),
    .encoder_edge(encoder_edge),
    .edge_forward(edge_forward),
    .edge_scale(edge_scale),
    .increment(increment),
    .increment_valid(increment_valid),
    .standstill(standstill),
    .reverse(reverse),
    .position(position),
    .tick(tick),
    .tick_line(tick_line),
    .current_bin(current_bin),
    .release_fine(release_fine),
    .active_increment(active_increment)
  );

  // image input, FIFO and line buffer
  fsc_image_in u_image_in (
    .img_clk(img_clk),
    .img_rst_n(img_rst_n),
    .img_valid(img_valid),
    .img_sol(img_sol),
    .img_data(img_data),
    .img_ready(img_ready),
    .fifo_lane_write(fifo_lane_write),
    .fifo_next_lane_write(fifo_next_lane_write),
    .fifo_write(fifo_write),
    .fifo_write_status(fifo_write_status),
    .fifo_write_word(fifo_write_word),
    .fifo_free_count(fifo_free_count),
    .fifo_restart(fifo_write_restart)
  );

  fsc_cdc_fifo #(
    .LANE_WIDTH(16),
    .LANES(4),
    .STATUS_WIDTH(2),
    .DEPTH(FIFO_DEPTH)
  ) u_image_fifo (
    .write_clk(img_clk),
    .write_rst_n(fifo_write_rst_n),
    .scan_en(scan_en),
    .lane_write(fifo_lane_write),
    .next_lane_write(fifo_next_lane_write),
    .write(fifo_write),
    .write_status(fifo_write_status),
    .write_word(fifo_write_word),
    .full(fifo_full),
    .free_count(fifo_free_count),
    .write_restart(fifo_write_restart),
    .read_clk(clk_core),
    .read_rst_n(fifo_read_rst_n),
    .read(fifo_read),
    .read_data(fifo_read_data),
    .empty(fifo_empty),
    .read_restart(fifo_read_restart)
  );

  fsc_line_buffer u_line_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .board_rst_n(core_board_rst_n),
    .fifo_read(fifo_read),
    .fifo_empty(fifo_empty),
    .fifo_read_data(fifo_read_data),
    .fifo_restart(fifo_read_restart),
    .next_sort_line(next_sort_line),
    .read_request(line_read_request),
    .read_line(line_read_line),
    .read_word(line_read_word),
    .read_data(line_read_data),
    .read_valid(line_read_valid),
    .lines_complete(lines_complete),
    .line_received(line_received),
    .image_error(image_error),
    .bist_command(bist_command),
    .bist_result(bist_result[1:0])
  );

  // correction tables
  fsc_tables u_tables (
    .clk(clk_core),
    .board_rst_n(core_board_rst_n),
    .offset_read(offset_read),
    .offset_column(offset_column),
    .offset_data(offset_data),
    .stretch_read(stretch_read),
    .stretch_line(stretch_line),
    .stretch_data(stretch_data),
    .sort_busy(sort_busy),
    .table_request(table_request),
    .table_command(table_command),
    .table_address(table_address),
    .table_data(table_data),
    .table_accept(table_accept),
    .bist_command(bist_command),
    .bist_result(bist_result[3:2])
  );

  // lock-step sort of the four rows
  fsc_sort_control u_sort_control (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .tick(tick),
    .tick_line(tick_line),
    .run(run),
    .row_config(row_config),
    .repeat_length(repeat_length),
    .lines_complete(lines_complete),
    .lane_free(lane_free),
    .read_request(line_read_request),
    .read_line(line_read_line),
    .read_word(line_read_word),
    .read_data(line_read_data),
    .read_valid(line_read_valid),
    .offset_read(offset_read),
    .offset_column(offset_column),
    .offset_data(offset_data),
    .stretch_read(stretch_read),
    .stretch_line(stretch_line),
    .stretch_data(stretch_data),
    .stream_valid(stream_valid),
    .stream_pass(stream_pass),
    .stream_column(stream_column),
    .stream_drop(stream_drop),
    .stream_offset(stream_offset),
    .sort_start(sort_start),
    .sort_line(sort_line),
    .row_base(row_base),
    .row_stretch(row_stretch),
    .row_blank(row_blank),
    .next_sort_line(next_sort_line),
    .sort_busy(sort_busy),
    .sort_end(sort_end),
    .underrun(underrun)
  );

  // row lanes
  fsc_lane #(
    .ROW(0)
  ) u_lane0 (
    .clk(clk_core),
    .rst_n(lane_rst_n[0]),
    .board_rst_n(core_board_rst_n),
    .scan_en(scan_en),
    .sort_start(sort_start),
    .sort_line(sort_line),
    .row_base(row_base),
    .row_stretch(row_stretch),
    .row_blank(row_blank),
    .stream_valid(stream_valid),
    .stream_pass(stream_pass),
    .stream_column(stream_column),
    .stream_drop(stream_drop),
    .stream_offset(stream_offset),
    .clamp(clamp[0]),
    .lane_free(lane_free[0]),
    .tick(tick),
    .tick_line(tick_line),
    .push(push[0]),
    .push_event(push_event[0]),
    .credit(credit[0]),
    .late_drop_count(late_drop_count[0]),
    .late_drop_valid(late_drop_valid[0]),
    .bist_command(bist_command),
    .bist_result(bist_result[5:4])
  );

  fsc_lane #(
    .ROW(1)
  ) u_lane1 (
    .clk(clk_core),
    .rst_n(lane_rst_n[1]),
    .board_rst_n(core_board_rst_n),
    .scan_en(scan_en),
    .sort_start(sort_start),
    .sort_line(sort_line),
    .row_base(row_base),
    .row_stretch(row_stretch),
    .row_blank(row_blank),
    .stream_valid(stream_valid),
    .stream_pass(stream_pass),
    .stream_column(stream_column),
    .stream_drop(stream_drop),
    .stream_offset(stream_offset),
    .clamp(clamp[1]),
    .lane_free(lane_free[1]),
    .tick(tick),
    .tick_line(tick_line),
    .push(push[1]),
    .push_event(push_event[1]),
    .credit(credit[1]),
    .late_drop_count(late_drop_count[1]),
    .late_drop_valid(late_drop_valid[1]),
    .bist_command(bist_command),
    .bist_result(bist_result[7:6])
  );

  fsc_lane #(
    .ROW(2)
  ) u_lane2 (
    .clk(clk_core),
    .rst_n(lane_rst_n[2]),
    .board_rst_n(core_board_rst_n),
    .scan_en(scan_en),
    .sort_start(sort_start),
    .sort_line(sort_line),
    .row_base(row_base),
    .row_stretch(row_stretch),
    .row_blank(row_blank),
    .stream_valid(stream_valid),
    .stream_pass(stream_pass),
    .stream_column(stream_column),
    .stream_drop(stream_drop),
    .stream_offset(stream_offset),
    .clamp(clamp[2]),
    .lane_free(lane_free[2]),
    .tick(tick),
    .tick_line(tick_line),
    .push(push[2]),
    .push_event(push_event[2]),
    .credit(credit[2]),
    .late_drop_count(late_drop_count[2]),
    .late_drop_valid(late_drop_valid[2]),
    .bist_command(bist_command),
    .bist_result(bist_result[9:8])
  );

  fsc_lane #(
    .ROW(3)
  ) u_lane3 (
    .clk(clk_core),
    .rst_n(lane_rst_n[3]),
    .board_rst_n(core_board_rst_n),
    .scan_en(scan_en),
    .sort_start(sort_start),
    .sort_line(sort_line),
    .row_base(row_base),
    .row_stretch(row_stretch),
    .row_blank(row_blank),
    .stream_valid(stream_valid),
    .stream_pass(stream_pass),
    .stream_column(stream_column),
    .stream_drop(stream_drop),
    .stream_offset(stream_offset),
    .clamp(clamp[3]),
    .lane_free(lane_free[3]),
    .tick(tick),
    .tick_line(tick_line),
    .push(push[3]),
    .push_event(push_event[3]),
    .credit(credit[3]),
    .late_drop_count(late_drop_count[3]),
    .late_drop_valid(late_drop_valid[3]),
    .bist_command(bist_command),
    .bist_result(bist_result[11:10])
  );

  // merge and head link
  fsc_merge u_merge (
    .clk(clk_core),
    .rst_n(merge_rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_event(push_event),
    .credit(credit),
    .tick_line(tick_line),
    .current_bin(current_bin),
    .release_valid(release_valid),
    .release_command(release_command),
    .late_drop(merge_late_drop)
  );

  fsc_head_link u_head_link (
    .clk(clk_core),
    .rst_n(head_rst_n),
    .board_rst_n(core_board_rst_n),
    .head_clk_div(head_clk_div),
    .head_toggle(head_toggle),
    .release_valid(release_valid),
    .release_command(release_command),
    .head_data(head_data)
  );

  // register ring and register file
  fsc_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .ring_fin(ring_fin),
    .ring_sin(ring_sin),
    .ring_fout(ring_fout),
    .ring_sout(ring_sout),
    .core_soft_reset(core_soft_reset),
    .image_soft_reset(image_soft_reset),
    .core_in_reset_ring(core_in_reset_ring),
    .pm_enable(pm_enable),
    .pm_count(pm_count),
    .request_level(request_level),
    .request_command(request_command),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_level(acknowledge_level),
    .acknowledge_status(acknowledge_status),
    .acknowledge_data(acknowledge_data)
  );

  fsc_registers u_registers (
    .clk_core(clk_core),
    .core_board_rst_n(core_board_rst_n),
    .core_rst_n(core_rst_n),
    .request_level(request_level),
    .request_command(request_command),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_level(acknowledge_level),
    .acknowledge_status(acknowledge_status),
    .acknowledge_data(acknowledge_data),
    .table_request(table_request),
    .table_command(table_command),
    .table_address(table_address),
    .table_data(table_data),
    .table_accept(table_accept),
    .run(run),
    .edge_scale(edge_scale),
    .repeat_length(repeat_length),
    .row_config(row_config),
    .standstill(standstill),
    .reverse(reverse),
    .overspeed(overspeed),
    .position(position),
    .period(period),
    .increment(active_increment),
    .tick_line(tick_line),
    .underrun(underrun),
    .clamp(clamp),
    .late_drop_valid(late_drop_valid),
    .late_drop_count(late_drop_count),
    .merge_late_drop(merge_late_drop),
    .encoder_error(encoder_error),
    .image_error(image_error),
    .line_received(line_received)
  );

  // process monitor black box
  fsc_pmon u_pmon (
    .pm_clk(ring_clk),
    .pm_enable(pm_enable),
    .pm_count(pm_count)
  );

  // test access port and memory BIST
  fsc_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_toggle(bist_start_toggle),
    .bist_start_request(bist_start_request),
    .bist_status(bist_status),
    .bist_status_toggle(bist_status_toggle),
    .bist_status_live(bist_status_live),
    .bist_status_ack(bist_status_ack),
    .bist_status_request(bist_status_request)
  );

  fsc_mbist u_mbist (
    .clk_core(clk_core),
    .core_board_rst_n(core_board_rst_n),
    .core_soft_reset_sync(core_soft_reset_sync),
    .bist_start_toggle(bist_start_toggle),
    .bist_start_request(bist_start_request),
    .bist_status(bist_status),
    .bist_status_toggle(bist_status_toggle),
    .bist_status_live(bist_status_live),
    .bist_status_ack(bist_status_ack),
    .bist_status_request(bist_status_request),
    .bist_command(bist_command),
    .bist_result(bist_result),
    .bist_hold(bist_hold)
  );

  // scan chain ends are joined to the scan-out muxes after stitching
  assign scan_out = '0;

endmodule
