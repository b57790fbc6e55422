// Reset synchronizers and head clock divider

module fsc_clock_reset #(
  parameter int REGIONS = 6
) (
  input  logic clk_core,
  input  logic img_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic core_soft_reset,
  input  logic image_soft_reset,
  input  logic bist_hold,
  output logic core_board_rst_n,
  output logic core_rst_n,
  output logic [REGIONS-1:0] region_rst_n,
  output logic core_soft_reset_sync,
  output logic img_rst_n,
  output logic fifo_write_rst_n,
  output logic fifo_read_rst_n,
  output logic ring_rst_sync_n,
  output logic core_in_reset_ring,
  output logic head_toggle,
  output logic head_clk_div
);

  logic core_board_sync_n;
  logic img_board_sync_n;
  logic img_board_rst_n;
  logic ring_pad_rst_n;
  logic ring_sync_n;
  logic core_release;
  logic core_release_q;
  logic fifo_read_release_q;
  logic image_soft_reset_img;
  logic image_release;
  logic image_release_q;
  logic fifo_write_release_q;
  logic core_active_img;
  logic image_active_core;
  logic core_active_ring;
  logic write_live_core;
  logic write_reset_seen;
  logic read_reset_seen;
  logic image_release_next;

  // release the board reset in each domain
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_board_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .data_in(1'b1),
    .data_out(core_board_sync_n)
  );

  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_img_board_sync (
    .clk(img_clk),
    .rst_n(rst_n),
    .data_in(1'b1),
    .data_out(img_board_sync_n)
  );

  // Shift mode takes every scanned reset from rst_n, so the ring pad is
  // bypassed too and a low ring_rst_n cannot break chain 7.
  assign ring_pad_rst_n = test_mode ? rst_n : ring_rst_n;

  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ring_sync (
    .clk(ring_clk),
    .rst_n(ring_pad_rst_n),
    .data_in(1'b1),
    .data_out(ring_sync_n)
  );

  assign core_board_rst_n = test_mode ? rst_n : core_board_sync_n;
  assign img_board_rst_n = test_mode ? rst_n : img_board_sync_n;
  assign ring_rst_sync_n = test_mode ? rst_n : ring_sync_n;

  // bring the soft reset into the core
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_soft_sync (
    .clk(clk_core),
    .rst_n(core_board_rst_n),
    .data_in(core_soft_reset),
    .data_out(core_soft_reset_sync)
  );

  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_image_active_sync (
    .clk(clk_core),
    .rst_n(core_board_rst_n),
    .data_in(image_release_q),
    .data_out(image_active_core)
  );

  assign core_release = !core_soft_reset_sync && !bist_hold;

  (* keep *)
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      core_release_q <= 1'b0;
      fifo_read_release_q <= 1'b0;
    end else begin
      core_release_q <= core_release;
      fifo_read_release_q <= core_release && image_active_core && (fifo_read_release_q || write_reset_seen);
    end
  end

  // Hold the FIFO read side in reset until the write side has been seen in
  // reset as well. With img_clk stopped the image domain misses a short core
  // reset, and the read side would otherwise reopen on an old write pointer.
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_write_live_sync (
    .clk(clk_core),
    .rst_n(core_board_rst_n),
    .data_in(fifo_write_release_q),
    .data_out(write_live_core)
  );

  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      write_reset_seen <= 1'b0;
    end else begin
      write_reset_seen <= !fifo_read_release_q && (write_reset_seen || !write_live_core);
    end
  end

  assign fifo_read_rst_n = test_mode ? rst_n : fifo_read_release_q;

  // Give the core and each region a release copy of its own, loaded from
  // core_release like core_release_q, so that all copies release on the same edge
  // and core_release_q is left to the crossings. The keep here and on
  // core_release_q stops synthesis from merging the copies back into one flop.
  for (genvar region = 0; region <= REGIONS; region++) begin : g_region
    logic release_q;

    (* keep *)
    always_ff @(posedge clk_core or negedge core_board_rst_n) begin
      if (!core_board_rst_n) begin
        release_q <= 1'b0;
      end else begin
        release_q <= core_release;
      end
    end

    if (region < REGIONS) begin : g_copy
      assign region_rst_n[region] = test_mode ? rst_n : release_q;
    end else begin : g_core
      assign core_rst_n = test_mode ? rst_n : release_q;
    end
  end

  // build the image domain resets
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_image_soft_sync (
    .clk(img_clk),
    .rst_n(img_board_rst_n),
    .data_in(image_soft_reset),
    .data_out(image_soft_reset_img)
  );

  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_active_sync (
    .clk(img_clk),
    .rst_n(img_board_rst_n),
    .data_in(fifo_read_release_q),
    .data_out(core_active_img)
  );

  // Keep the image domain in reset until the FIFO read side has been seen in
  // reset, so that an image soft reset with clk_core paused still reaches it.
  assign image_release = !image_soft_reset_img;
  assign image_release_next = image_release && (image_release_q || read_reset_seen);

  always_ff @(posedge img_clk or negedge img_board_rst_n) begin
    if (!img_board_rst_n) begin
      image_release_q <= 1'b0;
      fifo_write_release_q <= 1'b0;
      read_reset_seen <= 1'b0;
    end else begin
      image_release_q <= image_release_next;
      fifo_write_release_q <= image_release_next && core_active_img;
      read_reset_seen <= !image_release_q && (read_reset_seen || !core_active_img);
    end
  end

  assign img_rst_n = test_mode ? rst_n : image_release_q;
  assign fifo_write_rst_n = test_mode ? rst_n : fifo_write_release_q;

  // show the core reset to the ring
  fsc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_active_ring_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .data_in(core_release_q),
    .data_out(core_active_ring)
  );

  // In test mode the soft reset does not act, so only rst_n holds the core.
  assign core_in_reset_ring = !(core_active_ring || test_mode);

  // divide the core clock for the head link
  always_ff @(posedge clk_core or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      head_toggle <= 1'b0;
    end else begin
      head_toggle <= !head_toggle;
    end
  end

  fsc_clock_mux u_head_clock_mux (
    .clk_functional(head_toggle),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(head_clk_div)
  );

endmodule
