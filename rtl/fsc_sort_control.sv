// Lock-step sort sequencer

module fsc_sort_control
  import fsc_pkg::*;
#(
  parameter int BINS = NUM_BINS,
  parameter int PREFIX_CYCLES = BINS + 8
) (
  input  logic clk,
  input  logic rst_n,

  // web position and settings
  input  logic tick,
  input  logic [LINE_NUMBER_BITS-1:0] tick_line,
  input  logic run,
  input  logic [NUM_ROWS-1:0][19:0] row_config,
  input  logic [8:0] repeat_length,
  input  logic [LINE_NUMBER_BITS-1:0] lines_complete,
  input  logic [NUM_ROWS-1:0] lane_free,

  // line buffer read port
  output logic read_request,
  output logic [LINE_NUMBER_BITS-1:0] read_line,
  output logic [5:0] read_word,
  input  logic [63:0] read_data,
  input  logic read_valid,

  // table read ports
  output logic offset_read,
  output logic [COLUMN_BITS-1:0] offset_column,
  input  logic [63:0] offset_data,
  output logic stretch_read,
  output logic [8:0] stretch_line,
  input  logic [31:0] stretch_data,

  // lane stream
  output logic stream_valid,
  output logic stream_pass,
  output logic [COLUMN_BITS-1:0] stream_column,
  output logic [NUM_ROWS-1:0][1:0] stream_drop,
  output logic [NUM_ROWS-1:0][FINE_BITS-1:0] stream_offset,
  output logic sort_start,
  output logic [LINE_NUMBER_BITS-1:0] sort_line,
  output logic [NUM_ROWS-1:0][FINE_BITS-1:0] row_base,
  output logic [NUM_ROWS-1:0][7:0] row_stretch,
  output logic [NUM_ROWS-1:0] row_blank,

  // status
  output logic [LINE_NUMBER_BITS-1:0] next_sort_line,
  output logic sort_busy,
  output logic sort_end,
  output logic underrun
);

  localparam int WALK_BITS = COLUMN_BITS + 1;
  localparam int PREROLL = 4;
  localparam int TAIL_CYCLES = 8;
  localparam int WAIT_BITS = $clog2(PREFIX_CYCLES + 1);
  localparam logic [WALK_BITS-1:0] FIRST_COLUMN = WALK_BITS'(-PREROLL);
  localparam logic [WALK_BITS-1:0] LAST_COLUMN = WALK_BITS'(NUM_COLUMNS - 1);

  typedef enum logic [2:0] {
    IDLE,
    STRETCH,
    WALK,
    PREFIX,
    TAIL
  } sort_state_t;

  sort_state_t state;
  sort_state_t state_next;
  logic [WAIT_BITS-1:0] wait_count;
  logic [LINE_NUMBER_BITS-1:0] target_line;
  logic [LINE_NUMBER_BITS-1:0] target_next;
  logic [LINE_NUMBER_BITS-1:0] sort_line_next;
  logic [3:0] lines_started;
  logic start;
  logic skip;

  logic [8:0] division_length;
  logic [3:0] division_bit;
  logic division_busy;
  logic division_restart;
  logic [9:0] divisor;
  logic [9:0] partial;
  logic [8:0] remainder;

  logic [NUM_ROWS-1:0][19:0] row_config_l;
  logic [NUM_ROWS-1:0][19:0] row_config_used;
  logic config_change;
  logic ready_now;
  logic ready_q;
  logic stale_q;
  logic [LINE_NUMBER_BITS-1:0] last_line;
  logic [NUM_ROWS-1:0][3:0] row_delay;
  logic [NUM_ROWS-1:0][FINE_BITS-1:0] config_base;
  logic [LINE_NUMBER_BITS-1:0] line_distance;
  logic [NUM_ROWS-1:0] blank;
  logic [NUM_ROWS-1:0] line_present;
  logic [NUM_ROWS-1:0][3:0] sort_delay;

  logic walk_active;
  logic walk_pass;
  logic [WALK_BITS-1:0] walk_column;
  logic [WALK_BITS-1:0] walk_group_column;
  logic [1:0] walk_lane;
  logic walk_fetch;

  logic s0_active;
  logic s0_pass;
  logic [WALK_BITS-1:0] s0_column;
  logic s0_load;
  logic [1:0] s0_lane;
  logic s1_active;
  logic s1_pass;
  logic [WALK_BITS-1:0] s1_column;
  logic s1_load;
  logic [1:0] s1_lane;
  logic s2_load;
  logic [1:0] s2_lane;

  // pick the sort and skip events
  assign skip = tick && (tick_line == target_line);
  assign line_distance = lines_complete - target_line;

  // Keep two local copies of the row settings, so that the delay clamp, the
  // presence test, the sampled base and the change test start from flops
  // beside this unit rather than from the register file. Comparing the
  // register file's outputs here left wires across the die on the path into
  // stale_q: the slack report of release run r12 reads -5.64 ns at the slow
  // corner after routing, from row_config_q[18] through three 0.25 pF wires.
  // So the change test compares the two copies, and the unit uses the second.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_config_l <= '0;
      row_config_used <= '0;
    end else begin
      row_config_l <= row_config;
      row_config_used <= row_config_l;
    end
  end

  assign config_change = (row_config_l != row_config_used);

  // Test for a blank row against the count of lines sorted or skipped since
  // reset rather than the line number, so the wrap of the 16-bit line number
  // never blanks a row.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_row
    logic [3:0] requested_delay;

    assign requested_delay = row_config_used[r][19:16];
    assign row_delay[r] = (requested_delay > 4'(MAX_ROW_DELAY)) ? 4'(MAX_ROW_DELAY) : requested_delay;
    assign config_base[r] = row_config_used[r][FINE_BITS-1:0];
    assign blank[r] = lines_started < row_delay[r];
    assign line_present[r] = $signed(line_distance) > -$signed(LINE_NUMBER_BITS'(row_delay[r]));
  end

  // Every row's line is present, or the row is still blank. The test takes a
  // subtraction and a compare, so it is registered. The registered result is
  // stale for one cycle after the target line, the count of lines started or
  // the local row settings change, and a sort does not start then. The count
  // of complete lines only grows, so a result that was true stays true. The
  // line before the target is kept in a register of its own for the same
  // reason.
  assign ready_now = &(blank | line_present);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      stale_q <= 1'b1;
      last_line <= '1;
    end else begin
      ready_q <= ready_now;
      stale_q <= start || skip || config_change;
      if (start || skip) begin
        last_line <= target_line;
      end
    end
  end

  assign start = (state == IDLE)
              && run
              && (&lane_free)
              && !division_busy
              && ready_q
              && !stale_q
              && (tick_line == last_line);

  always_comb begin
    target_next = target_line;
    if (start || skip) begin
      target_next = target_line + 1'b1;
    end
  end

  assign sort_line_next = start ? target_line : sort_line;

  // sequence the two passes
  always_comb begin
    state_next = state;
    case (state)
      IDLE: if (start) state_next = STRETCH;
      STRETCH: if (wait_count == '0) state_next = WALK;
      WALK: begin
        if (walk_column == LAST_COLUMN && walk_pass) begin
          state_next = TAIL;
        end else if (walk_column == LAST_COLUMN) begin
          state_next = PREFIX;
        end
      end
      PREFIX: if (wait_count == '0) state_next = WALK;
      TAIL: if (wait_count == '0) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      walk_active <= 1'b0;
      walk_pass <= 1'b0;
      walk_column <= FIRST_COLUMN;
    end else begin
      state <= state_next;
      if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            wait_count <= WAIT_BITS'(1);
          end
        end
        STRETCH: begin
          if (wait_count == '0) begin
            walk_active <= 1'b1;
            walk_pass <= 1'b0;
            walk_column <= FIRST_COLUMN;
          end
        end
        WALK: begin
          walk_column <= walk_column + 1'b1;
          if (walk_column == LAST_COLUMN) begin
            walk_active <= 1'b0;
            wait_count <= walk_pass ? WAIT_BITS'(TAIL_CYCLES - 1) : WAIT_BITS'(PREFIX_CYCLES - 1);
          end
        end
        PREFIX: begin
          if (wait_count == '0) begin
            walk_active <= 1'b1;
            walk_pass <= 1'b1;
            walk_column <= FIRST_COLUMN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // track the line of the next sort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_line <= '0;
      sort_line <= '0;
      next_sort_line <= '0;
      lines_started <= '0;
      underrun <= 1'b0;
      sort_end <= 1'b0;
      sort_busy <= 1'b0;
    end else begin
      target_line <= target_next;
      sort_line <= sort_line_next;
      next_sort_line <= (state_next == IDLE) ? target_next : sort_line_next;
      if ((start || skip) && (lines_started != 4'hF)) begin
        lines_started <= lines_started + 1'b1;
      end
      underrun <= skip;
      sort_end <= (state == TAIL) && (wait_count == '0);
      sort_busy <= (state_next != IDLE);
    end
  end

  // sample row settings at sort start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_base <= '0;
      row_blank <= '0;
      sort_delay <= '0;
      stretch_read <= 1'b0;
      stretch_line <= '0;
      sort_start <= 1'b0;
    end else begin
      if (start) begin
        row_base <= config_base;
        row_blank <= blank;
        sort_delay <= row_delay;
        stretch_line <= remainder;
      end
      stretch_read <= start;
      sort_start <= (state == STRETCH) && (wait_count == '0);
    end
  end

  // divide the target line by the repeat length
  assign divisor = {1'b0, repeat_length} + 10'd1;
  assign partial = {remainder, target_line[division_bit]};
  assign division_restart = start || skip || (repeat_length != division_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      division_length <= '0;
      division_bit <= 4'hF;
      division_busy <= 1'b1;
      remainder <= '0;
    end else if (division_restart) begin
      division_length <= repeat_length;
      division_bit <= 4'hF;
      division_busy <= 1'b1;
      remainder <= '0;
    end else if (division_busy) begin
      remainder <= (partial >= divisor) ? 9'(partial - divisor) : partial[8:0];
      division_bit <= division_bit - 1'b1;
      if (division_bit == '0) begin
        division_busy <= 1'b0;
      end
    end
  end

  // fetch one line word per lane every 32 columns, ahead of its first column
  assign walk_group_column = walk_column + WALK_BITS'(PREROLL);
  assign walk_lane = walk_column[1:0];
  assign walk_fetch = walk_active
                   && (walk_column[4:2] == 3'b111)
                   && !walk_group_column[WALK_BITS-1]
                   && !row_blank[walk_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_read <= 1'b0;
      offset_column <= '0;
      read_request <= 1'b0;
      read_line <= '0;
      read_word <= '0;
      s0_active <= 1'b0;
      s0_pass <= 1'b0;
      s0_column <= '0;
      s0_load <= 1'b0;
      s0_lane <= '0;
    end else begin
      offset_read <= walk_active && !walk_column[WALK_BITS-1];
      offset_column <= walk_column[COLUMN_BITS-1:0];
      read_request <= walk_fetch;
      read_line <= sort_line - LINE_NUMBER_BITS'(sort_delay[walk_lane]);
      read_word <= {walk_lane, walk_group_column[8:5]};
      s0_active <= walk_active;
      s0_pass <= walk_pass;
      s0_column <= walk_column;
      s0_load <= walk_fetch;
      s0_lane <= walk_lane;
    end
  end

  // align the stream with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_active <= 1'b0;
      s1_pass <= 1'b0;
      s1_column <= '0;
      s1_load <= 1'b0;
      s1_lane <= '0;
      s2_load <= 1'b0;
      s2_lane <= '0;
      stream_valid <= 1'b0;
      stream_pass <= 1'b0;
      stream_column <= '0;
    end else begin
      s1_active <= s0_active;
      s1_pass <= s0_pass;
      s1_column <= s0_column;
      s1_load <= s0_load;
      s1_lane <= s0_lane;
      s2_load <= s1_load;
      s2_lane <= s1_lane;
      stream_valid <= s1_active && !s1_column[WALK_BITS-1];
      stream_pass <= s1_pass;
      stream_column <= s1_column[COLUMN_BITS-1:0];
    end
  end

  // Each lane keeps its line word in a shift register that is 3 - r symbols
  // longer than a word, because lane r's word arrives 3 - r columns before
  // the current word runs out. The registers shift in every cycle, since the
  // walk of a pass has no gaps and they are empty again when it ends.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_lane
    localparam int SPARE = 2 * (NUM_ROWS - 1 - r);
    localparam int SHIFT_BITS = 64 + SPARE;

    logic [SHIFT_BITS-1:0] drop_shift;
    logic [SHIFT_BITS-1:0] drop_shift_next;

    always_comb begin
      drop_shift_next = drop_shift >> 2;
      if (s2_load && (s2_lane == 2'(r))) begin
        drop_shift_next[SHIFT_BITS-1 -: 64] = read_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_shift <= '0;
      end else begin
        drop_shift <= drop_shift_next;
      end
    end

    assign stream_drop[r] = drop_shift[1:0];
    assign stream_offset[r] = offset_data[FINE_BITS*r +: FINE_BITS];

    // The stretch word passes straight from the table read register, which
    // holds it from the sort_start cycle until the next stretch read.
    assign row_stretch[r] = stretch_data[8*r +: 8];
  end

  // line word arrives with the cycle that loads it
  line_word_on_time: assert property (@(posedge clk) !s2_load || read_valid);

  // a sort starts only with every row's line present or the row blank, as
  // tested on this cycle's values, and on the tick of the line before it
  start_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !start || (ready_now && (tick_line == target_line - 1'b1)));

endmodule
