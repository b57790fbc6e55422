// IEEE 1149.1 test access port

module fsc_tap
  import fsc_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_start_toggle,
  output logic bist_start_request,
  input  logic [28:0] bist_status,
  input  logic bist_status_toggle,
  input  logic bist_status_live,
  output logic bist_status_ack,
  output logic bist_status_request
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;

  logic tap_rst_n;
  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic [31:0] data_shift;
  logic long_register;
  logic status_sync;
  logic status_live;
  logic [28:0] status_copy;

  // Take trst_n without a synchronizer, so that the controller follows tms
  // from the first rising edge of tck after trst_n rises. tms must be 1 at
  // that edge, where every register but the status synchronizers loads its
  // reset value, so a release close to the edge does no harm.
  assign tap_rst_n = trst_n;

  // step the controller
  always_comb begin
    next_state = TEST_LOGIC_RESET;
    case (state)
      TEST_LOGIC_RESET: begin
        if (tms) begin
          next_state = TEST_LOGIC_RESET;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      SELECT_DR_SCAN: begin
        if (tms) begin
          next_state = SELECT_IR_SCAN;
        end else begin
          next_state = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tms) begin
          next_state = EXIT1_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tms) begin
          next_state = EXIT1_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tms) begin
          next_state = UPDATE_DR;
        end else begin
          next_state = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tms) begin
          next_state = EXIT2_DR;
        end else begin
          next_state = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tms) begin
          next_state = UPDATE_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      SELECT_IR_SCAN: begin
        if (tms) begin
          next_state = TEST_LOGIC_RESET;
        end else begin
          next_state = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tms) begin
          next_state = EXIT1_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tms) begin
          next_state = EXIT1_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tms) begin
          next_state = UPDATE_IR;
        end else begin
          next_state = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tms) begin
          next_state = EXIT2_IR;
        end else begin
          next_state = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tms) begin
          next_state = UPDATE_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      UPDATE_IR: begin
        if (tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // capture, shift and update the instruction
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= 4'b0001;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // IDCODE and BIST_STATUS are 32 bits, every other register one bit
  assign long_register = (instruction == INSTRUCTION_IDCODE) || (instruction == INSTRUCTION_BIST_STATUS);

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift <= IDCODE;
        INSTRUCTION_BIST_STATUS: data_shift <= {3'd0, status_copy};
        default: data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (long_register) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // launch tdo on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // request a BIST start
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_start_toggle <= 1'b0;
      bist_start_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == INSTRUCTION_BIST_CTRL) && data_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
      bist_start_request <= 1'b1;
    end
  end

  // copy each published BIST status and acknowledge it
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_status_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .data_in(bist_status_toggle),
    .data_out(status_sync)
  );

  // read 0 while rst_n holds the sequencer in reset
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_status_live_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .data_in(bist_status_live),
    .data_out(status_live)
  );

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_status_ack <= 1'b0;
      status_copy <= '0;
    end else begin
      if (status_sync != bist_status_ack) begin
        bist_status_ack <= status_sync;
      end
      if (!status_live) begin
        status_copy <= '0;
      end else if (status_sync != bist_status_ack) begin
        status_copy <= bist_status;
      end
    end
  end

  // after a TAP reset, ask the sequencer to publish its status again
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_status_request <= 1'b1;
    end else if (status_sync != bist_status_ack) begin
      bist_status_request <= 1'b0;
    end
  end

  // The release of trst_n is timed to the falling edge of tck a cycle after
  // the nearest one at the tdo register. Both values it can take there are 0,
  // since the controller is in Test-Logic-Reset and that state loads 0.
  tdo_low_in_reset_state: assert property (@(posedge tck) disable iff (!tap_rst_n)
    !(state == TEST_LOGIC_RESET) || !tdo);

endmodule
