// Olallieberry-CFA slice

module cfa_slice
  import cfa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pt_valid,
  input  logic [LABEL_W-1:0]        pt_label,
  input  logic [COORD_W-1:0]        pt_x,
  input  logic [COORD_W-1:0]        pt_y,
  input  logic [COORD_W-1:0]        pt_z,
  input  logic [BOUNDS*BOUND_W-1:0] cfg_bound,
  input  logic                      dr_valid,
  input  logic [LABEL_W-1:0]        dr_label,
  input  logic [BEAT_IDX_W-1:0]     dr_beat,
  output logic                      dr_data_valid,
  output logic [BEAT_W-1:0]         dr_data,
  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  localparam int SUMS = 7;

  logic reset_n_q;

  logic in_valid_q;
  logic [LABEL_W-1:0] in_label_q;
  logic [COORD_W-1:0] in_x_q;
  logic [COORD_W-1:0] in_y_q;
  logic [COORD_W-1:0] in_z_q;

  logic [BOUNDS*BOUND_W-1:0] bound_q;

  logic stage1_valid_q;
  logic [COORD_W-1:0] stage1_x_q;
  logic [COORD_W-1:0] stage1_y_q;
  logic [COORD_W-1:0] stage1_z_q;
  logic stage1_clk;

  logic stage2_valid_q;
  logic [LABEL_W-1:0] stage2_label_q;
  logic [COORD_W-1:0] stage2_x_q;
  logic [COORD_W-1:0] stage2_y_q;
  logic [COORD_W-1:0] stage2_z_q;
  logic [2*COORD_W-1:0] stage2_xx;
  logic [2*COORD_W-1:0] stage2_yy;
  logic [2*COORD_W-1:0] stage2_xy;
  logic [BINS-1:0] stage2_bin;
  logic stage2_clk;

  logic request_valid_q;
  logic [BEAT_IDX_W-1:0] request_beat_q;
  logic [LABEL_W-1:0] read_address_q;
  logic clear_valid_q;
  logic [BEAT_IDX_W-1:0] clear_beat_q;
  logic [WORDS-1:0] drain_select_q;

  logic one_ahead;
  logic two_ahead;
  logic point_read;
  logic [WORDS-1:0] take_accumulator_q;
  logic [WORDS-1:0] take_hold_q;

  logic write_valid_q;
  logic [LABEL_W-1:0] write_address_q;

  logic [WORDS-1:0] read_enable;
  logic [WORDS-1:0] write_enable;
  logic [WORD_W-1:0] word_data [WORDS];
  logic [SUMS-1:0] carry [WORDS+1];

  logic [BEAT_W-1:0] drain_beat;
  logic drain_clk;

  logic check_armed_q;
  logic port_point_valid_q;
  logic port_drain_valid_q;
  logic [LABEL_W-1:0] port_drain_label_q;

  // Register the reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Point input register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= pt_valid;
    end
    in_label_q <= pt_label;
    in_x_q <= pt_x;
    in_y_q <= pt_y;
    in_z_q <= pt_z;
  end

  // Copy the ports for the capture checks
  // These registers feed only the assertions, so synthesis removes them.
  always_ff @(posedge clk) begin
    check_armed_q <= reset_n_q;
    port_point_valid_q <= pt_valid;
    port_drain_valid_q <= dr_valid;
    port_drain_label_q <= dr_label;
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since a random start state means nothing before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check that both ports are taken exactly one cycle later
  always_ff @(posedge clk) begin
    if (rst_n && reset_n_q && check_armed_q && reset_seen) begin
      assert (in_valid_q == port_point_valid_q)
      else $error("point valid not taken into the slice input register one cycle later");
      assert (request_valid_q == port_drain_valid_q)
      else $error("drain valid not taken into the slice request register one cycle later");
    end
    if (rst_n && reset_n_q && check_armed_q && reset_seen && request_valid_q) begin
      assert (read_address_q == port_drain_label_q)
      else $error("drain label not taken into the read address one cycle later");
    end
  end
`endif

  // Register the boundaries straight from the port, so the port budget covers wire only
  always_ff @(posedge clk) begin
    bound_q <= cfg_bound;
  end

  // Drain request register, sharing the read address with the points
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= dr_valid;
    end
    request_beat_q <= dr_beat;
    read_address_q <= dr_valid ? dr_label : in_label_q;
  end

  // First half of the products and bin compares
  cfa_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_x_q <= in_x_q;
    stage1_y_q <= in_y_q;
    stage1_z_q <= in_z_q;
  end

  // Second half of the products, bin decode and record read
  cfa_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_label_q <= read_address_q;
    stage2_x_q <= stage1_x_q;
    stage2_y_q <= stage1_y_q;
    stage2_z_q <= stage1_z_q;
  end

  cfa_slice_multiply u_multiply_xx (
    .stage1_clk (stage1_clk),
    .stage2_clk (stage2_clk),
    .a          (in_x_q),
    .b          (in_x_q),
    .product    (stage2_xx)
  );

  cfa_slice_multiply u_multiply_yy (
    .stage1_clk (stage1_clk),
    .stage2_clk (stage2_clk),
    .a          (in_y_q),
    .b          (in_y_q),
    .product    (stage2_yy)
  );

  cfa_slice_multiply u_multiply_xy (
    .stage1_clk (stage1_clk),
    .stage2_clk (stage2_clk),
    .a          (in_x_q),
    .b          (in_y_q),
    .product    (stage2_xy)
  );

  cfa_slice_bin u_bin (
    .stage1_clk (stage1_clk),
    .stage2_clk (stage2_clk),
    .z          (in_z_q),
    .bound      (bound_q),
    .bin        (stage2_bin)
  );

  // Find the newest copy of the record being read
  // The point one ahead is still in the accumulator, and the point two ahead is written at this read edge.
  assign one_ahead = stage2_valid_q && (stage2_label_q == read_address_q);
  assign two_ahead = write_valid_q && (write_address_q == read_address_q);
  assign point_read = stage1_valid_q && !one_ahead && !two_ahead;

  // Write port controls, for points and for the clear after a drain read
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_valid_q <= 1'b0;
      clear_valid_q <= 1'b0;
    end else begin
      write_valid_q <= stage2_valid_q;
      clear_valid_q <= request_valid_q;
    end
    write_address_q <= request_valid_q ? read_address_q : stage2_label_q;
    clear_beat_q <= request_beat_q;
  end

  // Record words
  assign carry[0] = '0;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    // Register the forwarding selects and the drained beat's select once for each word, so that each copy sits
    // beside its own word's multiplexers. The keep stops synthesis from merging the copies back into one register.
    (* keep *) always_ff @(posedge clk) begin
      take_accumulator_q[w] <= one_ahead;
      take_hold_q[w] <= two_ahead;
      drain_select_q[w] <= request_beat_q == BEAT_IDX_W'(w / 2);
    end

    assign read_enable[w] = point_read || (request_valid_q && request_beat_q == BEAT_IDX_W'(w / 2));
    assign write_enable[w] = write_valid_q || (clear_valid_q && clear_beat_q == BEAT_IDX_W'(w / 2));

    cfa_slice_word #(
      .WORD (w)
    ) u_word (
      .clk              (clk),
      .scan_en          (scan_en),
      .point_valid      (stage2_valid_q),
      .write_valid      (write_valid_q),
      .take_accumulator (take_accumulator_q[w]),
      .take_hold        (take_hold_q[w]),
      .x                (stage2_x_q),
      .y                (stage2_y_q),
      .z                (stage2_z_q),
      .xx               (stage2_xx),
      .yy               (stage2_yy),
      .xy               (stage2_xy),
      .bin              (stage2_bin),
      .carry_in         (carry[w]),
      .carry_out        (carry[w+1]),
      .read_enable      (read_enable[w]),
      .read_address     (read_address_q),
      .read_data        (word_data[w]),
      .write_enable     (write_enable[w]),
      .write_address    (write_address_q),
      .clear            (clear_valid_q)
    );
  end

  // Select the drained beat
  always_comb begin
    drain_beat = '0;
    for (int w = 0; w < WORDS; w++) begin
      drain_beat[(w % 2)*WORD_W +: WORD_W] |= drain_select_q[w] ? word_data[w] : '0;
    end
  end

  // Drain output register
  cfa_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (clear_valid_q),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      dr_data_valid <= 1'b0;
    end else begin
      dr_data_valid <= clear_valid_q;
    end
  end

  always_ff @(posedge drain_clk) begin
    dr_data <= drain_beat;
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
