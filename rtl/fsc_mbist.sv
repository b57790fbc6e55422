// March C- memory BIST sequencer

module fsc_mbist
  import fsc_pkg::*;
(
  input  logic clk_core,
  input  logic core_board_rst_n,
  input  logic core_soft_reset_sync,
  input  logic bist_start_toggle,
  input  logic bist_start_request,
  output logic [28:0] bist_status,
  output logic bist_status_toggle,
  output logic bist_status_live,
  input  logic bist_status_ack,
  input  logic bist_status_request,
  output bist_command_t bist_command,
  input  bist_result_t [NUM_MACROS-1:0] bist_result,
  output logic bist_hold
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    RELEASE
  } bist_state_t;

  // Results are registered here, one cycle after the collar.
  localparam int RESULT_DELAY = BIST_READ_LATENCY + 1;
  localparam int DRAIN_CYCLES = RESULT_DELAY + 2;
  localparam int RELEASE_CYCLES = 2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [MACRO_ADDRESS_BITS-1:0] TOP_ADDRESS = '1;

  bist_state_t state;
  logic start_sync;
  logic start_seen;
  logic start_new;
  logic [1:0] prime_count;
  logic primed;
  logic publish_pending;
  logic accept;
  logic status_ack_sync;
  logic status_request_sync;
  logic publish;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic operation;
  logic [MACRO_ADDRESS_BITS-1:0] address;
  logic descending;
  logic next_descending;
  logic single_operation;
  logic last_operation;
  logic last_address;
  logic element_read;
  logic element_value;
  logic issue_read;
  logic issue_value;
  logic [NUM_MACROS-1:0] ready_q;
  logic [NUM_MACROS-1:0] fail_now_q;
  logic [NUM_MACROS-1:0] fail_q;
  logic [RESULT_DELAY-1:0][MACRO_ADDRESS_BITS-1:0] address_pipe;
  logic [3:0] fail_index;

  logic done;
  logic running;
  logic refused;
  logic [NUM_MACROS-1:0] fail;
  logic [3:0] first_macro;
  logic [MACRO_ADDRESS_BITS-1:0] first_address;
  logic any_fail;
  logic [28:0] live_status;

  // take start requests from the TAP
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_start_sync (
    .clk(clk_core),
    .rst_n(core_board_rst_n),
    .data_in(bist_start_toggle),
    .data_out(start_sync)
  );

  // Take the TAP's toggle as it stands once the synchronizer has refilled
  // after a reset of this side alone, so that the old toggle value is not
  // read as a new start and the TAP gets a fresh status.
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      prime_count <= '0;
    end else if (!primed) begin
      prime_count <= prime_count + 2'd1;
    end
  end

  assign primed = (prime_count == 2'd3);

  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      start_seen <= 1'b0;
      start_new <= 1'b0;
    end else begin
      start_seen <= start_sync;
      start_new <= (primed && (start_sync != start_seen)) ? bist_start_request : 1'b0;
    end
  end

  assign accept = start_new && (state == IDLE) && core_soft_reset_sync;

  // register the collar answers
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      ready_q <= '0;
      fail_now_q <= '0;
      fail_q <= '0;
    end else begin
      for (int index = 0; index < NUM_MACROS; index++) begin
        ready_q[index] <= bist_result[index].ready;
        fail_now_q[index] <= bist_result[index].fail_now;
        fail_q[index] <= bist_result[index].fail;
      end
    end
  end

  // walk the March C- elements
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign single_operation = (element == 3'd0) || (element == LAST_ELEMENT);
  assign last_operation = single_operation || operation;
  assign last_address = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign element_read = (element != 3'd0);
  assign element_value = (element == 3'd2) || (element == 3'd4);
  assign issue_read = element_read && !operation;
  assign issue_value = issue_read ? element_value : (element == 3'd1) || (element == 3'd3);

  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
      bist_hold <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ENTER;
            bist_hold <= 1'b1;
            element <= '0;
            operation <= 1'b0;
            address <= '0;
          end
        end
        ENTER: begin
          if (&ready_q) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= DRAIN;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? TOP_ADDRESS : '0;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(DRAIN_CYCLES)) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          wait_count <= '0;
          if (ready_q == '0) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(RELEASE_CYCLES - 1)) begin
            state <= IDLE;
            bist_hold <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // drive the broadcast command
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      bist_command <= '0;
    end else begin
      bist_command.active <= (state == ENTER) || (state == MARCH) || (state == DRAIN);
      bist_command.clear <= (state == ENTER);
      bist_command.enable <= (state == MARCH);
      bist_command.write <= !issue_read;
      bist_command.read <= issue_read;
      bist_command.address <= address;
      bist_command.data <= issue_value;
      bist_command.expect_value <= issue_value;
    end
  end

  // follow each read address to its result
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      address_pipe <= '0;
    end else begin
      address_pipe <= {address_pipe[RESULT_DELAY-2:0], bist_command.address};
    end
  end

  always_comb begin
    fail_index = '0;
    for (int index = NUM_MACROS - 1; index >= 0; index--) begin
      if (fail_now_q[index]) begin
        fail_index = 4'(index);
      end
    end
  end

  // keep the run status
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      done <= 1'b0;
      running <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
      first_macro <= '0;
      first_address <= '0;
      any_fail <= 1'b0;
    end else begin
      if (accept) begin
        done <= 1'b0;
        running <= 1'b1;
        refused <= 1'b0;
        fail <= '0;
        first_macro <= '0;
        first_address <= '0;
        any_fail <= 1'b0;
      end else if (start_new) begin
        refused <= 1'b1;
      end
      if (running && !any_fail && (fail_now_q != '0)) begin
        any_fail <= 1'b1;
        first_macro <= fail_index;
        first_address <= address_pipe[RESULT_DELAY-1];
      end
      if (state == LEAVE) begin
        fail <= fail_q;
      end
      if ((state == RELEASE) && (wait_count == 4'(RELEASE_CYCLES - 1))) begin
        done <= 1'b1;
        running <= 1'b0;
      end
    end
  end

  // Show the TAP that the sequencer is out of reset and that the TAP has
  // acknowledged the status published after the reset. The flag is low from
  // rst_n until then, which is longer than two tck periods whatever the width
  // of the rst_n pulse, so the TAP's synchronizer always sees it and clears
  // the TAP's copy. The keep stops synthesis from merging this register with
  // a register of equal function, whose net the crossing's bound to tck would
  // then not name.
  (* keep *)
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      bist_status_live <= 1'b0;
    end else if (!publish_pending && (status_ack_sync == bist_status_toggle)) begin
      bist_status_live <= 1'b1;
    end
  end

  // publish the status to the TAP once the last copy is acknowledged
  assign live_status = {any_fail, first_address, first_macro, fail, refused, running, done};

  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_status_ack_sync (
    .clk(clk_core),
    .rst_n(core_board_rst_n),
    .data_in(bist_status_ack),
    .data_out(status_ack_sync)
  );

  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_status_request_sync (
    .clk(clk_core),
    .rst_n(core_board_rst_n),
    .data_in(bist_status_request),
    .data_out(status_request_sync)
  );

  // After a reset the first publication goes out with the live flag low. Every
  // later one waits for the flag, so that the TAP never sees a toggle change
  // before the rise of the flag and discards that word.
  assign publish = primed && (status_ack_sync == bist_status_toggle) &&
                   (publish_pending || (bist_status_live && (status_request_sync || (live_status != bist_status))));

  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      bist_status_toggle <= 1'b0;
      publish_pending <= 1'b1;
    end else if (publish) begin
      bist_status_toggle <= !bist_status_toggle;
      publish_pending <= 1'b0;
    end
  end

  // The published word has no reset, because the TAP can be copying it when
  // rst_n is asserted. The toggle and the live flag qualify it: the TAP clears
  // its copy while the flag is low.
  always_ff @(posedge clk_core) begin
    if (publish) begin
      bist_status <= live_status;
    end
  end

endmodule
