// Register ring frame path

module fsc_ring
  import fsc_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_sync_n,
  input  logic ring_fin,
  input  logic ring_sin,
  output logic ring_fout,
  output logic ring_sout,
  output logic core_soft_reset,
  output logic image_soft_reset,
  input  logic core_in_reset_ring,
  output logic pm_enable,
  input  logic [15:0] pm_count,
  output logic request_level,
  output logic [3:0] request_command,
  output logic [15:0] request_address,
  output logic [63:0] request_data,
  input  logic acknowledge_level,
  input  logic [2:0] acknowledge_status,
  input  logic [63:0] acknowledge_data
);

  // The input and output flops take two of the RING_LATENCY cycles.
  localparam int DELAY_STAGES = RING_LATENCY - 2;
  localparam int STATUS_BIT = 83;
  localparam int PATCH_OFFSET = DELAY_STAGES - 1 - STATUS_BIT;
  localparam int PATCH_WAIT = PATCH_OFFSET - 1;
  localparam int HOP_BITS = 8;

  localparam logic [3:0] READ_REGISTER = 4'd1;
  localparam logic [3:0] WRITE_REGISTER = 4'd2;
  localparam logic [3:0] OFFSET_WORD = 4'd3;
  localparam logic [3:0] STRETCH_FILL = 4'd6;

  // status field {done, refused, error}
  localparam logic [2:0] STATUS_DONE = 3'b100;
  localparam logic [2:0] STATUS_REFUSED = 3'b010;
  localparam logic [2:0] STATUS_ERROR = 3'b001;

  localparam logic [15:0] RING_ID = 16'hF5C1;

  logic fin_q;
  logic sin_q;
  logic bypass;
  logic bypass_open;
  logic frame_active;
  logic [6:0] bit_count;
  logic hop_patch;
  logic frame_end;
  logic [DELAY_STAGES-1:0] data_line;
  logic [DELAY_STAGES-1:0] frame_line;
  logic [DELAY_STAGES-1:0] next_data_line;

  logic [HOP_BITS-1:0] frame_hop;
  logic [3:0] frame_command;
  logic [15:0] frame_address;
  logic [63:0] frame_data;
  logic execute;
  logic ring_address;
  logic route_core;
  logic [2:0] local_status;
  logic local_replace;
  logic local_ring_read;
  logic write_soft_reset;
  logic write_pmon_control;
  logic acknowledge_sync;
  logic outstanding;
  logic launch;

  logic pending;
  logic [4:0] patch_count;
  logic patch;
  logic result_core;
  logic [2:0] result_status;
  logic result_replace;
  logic result_ring_read;
  logic [1:0] result_register;
  logic [2:0] patch_status;
  logic patch_replace;
  logic [63:0] patch_value;
  logic [15:0] ring_value;
  logic [15:0] pm_count_q;

  // sample the ring inputs
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      fin_q <= 1'b0;
      sin_q <= 1'b0;
    end else begin
      fin_q <= ring_fin;
      sin_q <= ring_sin;
    end
  end

  // Leave the bypass only in a gap between frames, so that a frame which
  // was passing when the reset ended is never cut.
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      bypass <= 1'b1;
    end else if (!ring_fin) begin
      bypass <= 1'b0;
    end
  end

  // Enter the bypass with ring_fout low, and pass frames only after ring_fin
  // has been low, so that the frame leaving when the reset is asserted is cut
  // and the one arriving is dropped, never joined. This flop has no reset
  // because it must move while the ring logic is held in reset.
  always_ff @(posedge ring_clk) begin
    bypass_open <= bypass && (bypass_open || !ring_fin);
  end

  // count the bits of the frame being received
  assign frame_active = fin_q && !bypass;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      bit_count <= '0;
    end else if (!frame_active) begin
      bit_count <= '0;
    end else if (bit_count != 7'd127) begin
      bit_count <= bit_count + 7'd1;
    end
  end

  assign hop_patch = (bit_count == 7'(HOP_BITS));
  assign frame_end = !fin_q && (bit_count == 7'(FRAME_BITS));

  // A frame fills data_line[95:0] in its frame_end cycle. Fields are changed
  // in place while they move: the hop count when its last bit has arrived,
  // status and data PATCH_WAIT cycles after the frame end, just before the
  // status leaves the line.
  always_comb begin
    next_data_line = {data_line[DELAY_STAGES-2:0], sin_q};
    if (hop_patch) begin
      next_data_line[HOP_BITS:1] = data_line[HOP_BITS-1:0] - 8'd1;
    end
    if (patch) begin
      next_data_line[STATUS_BIT+PATCH_OFFSET -: 3] = patch_status;
      if (patch_replace) begin
        next_data_line[63+PATCH_OFFSET:PATCH_OFFSET] = patch_value;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      data_line <= '0;
      frame_line <= '0;
    end else begin
      data_line <= next_data_line;
      frame_line <= {frame_line[DELAY_STAGES-2:0], frame_active};
    end
  end

  // The output flops have no reset because they must pass frames on while
  // the ring logic is held in reset.
  always_ff @(posedge ring_clk) begin
    ring_sout <= bypass ? ring_sin : data_line[DELAY_STAGES-1];
    ring_fout <= bypass ? (bypass_open && ring_fin) : frame_line[DELAY_STAGES-1];
  end

  // split the received frame
  assign frame_hop = data_line[95:88];
  assign frame_command = data_line[87:84];
  assign frame_address = data_line[79:64];
  assign frame_data = data_line[63:0];
  assign execute = frame_end && (frame_hop == 8'hFF);
  assign ring_address = (frame_address[15:2] == 14'd0);

  // decode the command
  always_comb begin
    route_core = 1'b0;
    local_status = STATUS_ERROR;
    local_replace = 1'b0;
    local_ring_read = 1'b0;
    write_soft_reset = 1'b0;
    write_pmon_control = 1'b0;
    if (frame_command == READ_REGISTER) begin
      local_replace = 1'b1;
      if (ring_address) begin
        local_status = STATUS_DONE;
        local_ring_read = 1'b1;
      end else if (core_known(frame_address)) begin
        route_core = 1'b1;
      end
    end else if (frame_command == WRITE_REGISTER) begin
      if (ring_address && (frame_address[1:0] == 2'd1)) begin
        local_status = STATUS_DONE;
        write_soft_reset = 1'b1;
      end else if (ring_address && (frame_address[1:0] == 2'd2)) begin
        local_status = STATUS_DONE;
        write_pmon_control = 1'b1;
      end else if (core_writable(frame_address)) begin
        route_core = 1'b1;
      end
    end else if ((frame_command >= OFFSET_WORD) && (frame_command <= STRETCH_FILL)) begin
      route_core = 1'b1;
    end
  end

  // hand core accesses over while the core is up and the last one answered
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .data_in(acknowledge_level),
    .data_out(acknowledge_sync)
  );

  // Request and acknowledge are four-phase levels, so a reset of the ring
  // alone returns its request to idle and never looks like a new one.
  assign outstanding = request_level || acknowledge_sync;
  assign launch = execute && route_core && !core_in_reset_ring && !outstanding;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      request_level <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end else if (acknowledge_sync) begin
      request_level <= 1'b0;
    end
  end

  // The request words have no reset. The core may be copying them when the
  // ring reset is asserted, and the request level already qualifies them.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_command <= frame_command;
      request_address <= frame_address;
      request_data <= frame_data;
    end
  end

  // keep the outcome until the patch
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      pending <= 1'b0;
      patch_count <= '0;
      result_core <= 1'b0;
      result_status <= '0;
      result_replace <= 1'b0;
      result_ring_read <= 1'b0;
      result_register <= '0;
    end else if (execute) begin
      pending <= 1'b1;
      patch_count <= 5'd1;
      result_core <= launch;
      result_status <= route_core ? STATUS_REFUSED : local_status;
      result_replace <= local_replace && !route_core;
      result_ring_read <= local_ring_read;
      result_register <= frame_address[1:0];
    end else if (pending) begin
      patch_count <= patch_count + 5'd1;
      if (patch) begin
        pending <= 1'b0;
      end
    end
  end

  assign patch = pending && (patch_count == 5'(PATCH_WAIT));

  // The core answers every access with the data field to send on, and the
  // request falls once its answer has arrived. An answer that has not arrived
  // by the patch turns into refused. The late answer is still taken, and
  // later core frames are refused until the handshake is idle again.
  always_comb begin
    patch_status = result_status;
    patch_replace = result_replace;
    patch_value = {48'd0, result_ring_read ? ring_value : 16'd0};
    if (result_core) begin
      patch_status = request_level ? STATUS_REFUSED : acknowledge_status;
      patch_replace = !request_level;
      patch_value = acknowledge_data;
    end
  end

  // hold the ring registers
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      core_soft_reset <= 1'b0;
      image_soft_reset <= 1'b0;
      pm_enable <= 1'b0;
      pm_count_q <= '0;
    end else begin
      pm_count_q <= pm_count;
      if (execute && write_soft_reset) begin
        core_soft_reset <= frame_data[0];
        image_soft_reset <= frame_data[1];
      end
      if (execute && write_pmon_control) begin
        pm_enable <= frame_data[0];
      end
    end
  end

  always_comb begin
    case (result_register)
      2'd0: ring_value = RING_ID;
      2'd1: ring_value = {14'd0, image_soft_reset, core_soft_reset};
      2'd2: ring_value = {15'd0, pm_enable};
      default: ring_value = pm_count_q;
    endcase
  end

  // map the core registers
  function automatic logic core_writable(input logic [15:0] address);
    core_writable = (address == 16'h0100) || (address == 16'h0101) || (address == 16'h0102) ||
                    ((address >= 16'h0104) && (address <= 16'h0107));
  endfunction

  function automatic logic core_known(input logic [15:0] address);
    core_known = core_writable(address) ||
                 ((address >= 16'h0110) && (address <= 16'h0114)) ||
                 ((address >= 16'h0118) && (address <= 16'h011D));
  endfunction

endmodule
