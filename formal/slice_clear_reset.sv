// Slice clear register reset

module slice_clear_reset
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
  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in
);

  logic                    dr_data_valid;
  logic [BEAT_W-1:0]       dr_data;
  logic [SLICE_CHAINS-1:0] scan_out;

  cfa_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pt_valid      (pt_valid),
    .pt_label      (pt_label),
    .pt_x          (pt_x),
    .pt_y          (pt_y),
    .pt_z          (pt_z),
    .cfg_bound     (cfg_bound),
    .dr_valid      (dr_valid),
    .dr_label      (dr_label),
    .dr_beat       (dr_beat),
    .dr_data_valid (dr_data_valid),
    .dr_data       (dr_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Hold scan off as in the mode func
  always_comb begin
    assume (!scan_en);
  end

  // Hold every reset for the specification's 4 cycles
  logic [2:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n)
      low_cycles <= '0;
    else if (low_cycles < 3'd4)
      low_cycles <= low_cycles + 3'd1;
  end

  always_comb begin
    if (low_cycles != 3'd0 && low_cycles < 3'd4)
      assume (!rst_n);
  end

  // Count the first three edges
  logic [1:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  // Mark the first reset at the pin and in the slice's register
  logic reset_seen = 1'b0;
  logic flushed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && !dut.reset_n_q)
      flushed <= 1'b1;
  end

  // Keep points and drain requests apart
  // A drain request comes at least 4 cycles after a point, and a point at least 1 cycle after a drain request, which
  // is the slice's own minimum and less than the top gives.
  logic [2:0] recent_points = '0;

  always_ff @(posedge clk) begin
    recent_points <= {recent_points[1:0], pt_valid};
  end

  always_comb begin
    if (dr_valid)
      assume (!pt_valid && recent_points == '0);
  end

  // Watch one label, free at the start and then held
  logic [LABEL_W-1:0] watch;

  always_ff @(posedge clk) begin
    watch <= watch;
  end

  // Model the mutant's clear register, which takes the request without the reset
  // The register drives only the write enables, the write data select, the drain gate and dr_data_valid. Where it
  // differs from the design's, the mutant alone therefore writes empty words and loads the drain register, and the
  // checks below follow those two effects.
  logic mutant_clear;
  logic extra_clear;

  always_ff @(posedge clk) begin
    mutant_clear <= dut.request_valid_q;
  end

  assign extra_clear = mutant_clear && !dut.clear_valid_q;

  // Mark the watched label's beats cleared since the slice's reset, and those that only the mutant emptied
  // A point write replaces every word, with the same data in both, as long as no point takes an emptied word. Writes
  // before the first reset, and in the first three cycles, are not followed, because the records are undefined until
  // the clearing drain.
  logic [BEATS-1:0] cleared = '0;
  logic [BEATS-1:0] emptied = '0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEATS; b++) begin
      if (!dut.reset_n_q)
        cleared[b] <= 1'b0;
      else if (dut.clear_valid_q && dut.write_address_q == watch && dut.clear_beat_q == BEAT_IDX_W'(b))
        cleared[b] <= 1'b1;

      if (dut.write_address_q == watch) begin
        if (dut.write_valid_q || (dut.clear_valid_q && dut.clear_beat_q == BEAT_IDX_W'(b)))
          emptied[b] <= 1'b0;
        else if (age == 2'd3 && reset_seen && mutant_clear && dut.clear_beat_q == BEAT_IDX_W'(b))
          emptied[b] <= 1'b1;
      end
    end
  end

  // Take a point of the watched label only once all its beats are cleared
  // The top meets this with the clearing drain, which clears every beat of every label before pt_tready rises.
  always_comb begin
    if (reset_seen && pt_valid && pt_label == watch)
      assume (&cleared);
  end

  // Mark the words whose read data came from an emptied beat
  logic [WORDS-1:0] read_emptied = '0;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (dut.read_enable[w])
        read_emptied[w] <= dut.read_address_q == watch && emptied[w / 2];
    end
  end

  // Follow a drain read of the watched label to the drain register
  logic read_watched;
  logic read_cleared;
  logic [BEAT_IDX_W-1:0] read_beat;
  logic data_watched;
  logic data_cleared;
  logic data_stale = 1'b0;

  always_ff @(posedge clk) begin
    read_watched <= dut.request_valid_q && dut.read_address_q == watch && dut.request_beat_q < BEAT_IDX_W'(BEATS);
    read_cleared <= dut.request_beat_q < BEAT_IDX_W'(BEATS) && cleared[dut.request_beat_q];
    read_beat <= dut.request_beat_q;
    data_watched <= read_watched;
    data_cleared <= read_cleared;
  end

  // Mark drain data that may differ in the mutant
  always_ff @(posedge clk) begin
    if (dut.clear_valid_q)
      data_stale <= (dut.drain_select_q & read_emptied) != '0;
    else if (mutant_clear)
      data_stale <= 1'b1;
  end

  always_comb begin
    assert (low_cycles <= 3'd4);

    // Check the model's registers before the first edge
    if (age == 2'd0)
      assert (!reset_seen && !flushed && low_cycles == '0 && recent_points == '0 && cleared == '0 && emptied == '0
              && read_emptied == '0 && !data_stale);
    assert (reset_seen || !flushed);

    // Relate the slice's reset and valid registers to the model
    if (age >= 2'd1) begin
      assert (dut.reset_n_q == (low_cycles == 3'd0));
      assert (!dut.clear_valid_q || mutant_clear);
      assert (!dut.in_valid_q || recent_points[0]);
    end
    if (age >= 2'd2) begin
      assert (!dut.request_valid_q || low_cycles <= 3'd1);
      assert (!dut.write_valid_q || low_cycles <= 3'd1);
    end

    // Check that the mutant's extra clear comes only inside the slice's reset and with no point write
    if (age == 2'd3 && extra_clear)
      assert (low_cycles == 3'd2 && !dut.reset_n_q && !rst_n && !dut.write_valid_q);

    // Follow a point of the watched label through the pipeline
    if (flushed) begin
      assert (!dut.in_valid_q || dut.in_label_q != watch || &cleared);
      assert (!dut.stage1_valid_q || dut.read_address_q != watch || &cleared);
      assert (!dut.stage2_valid_q || dut.stage2_label_q != watch || &cleared);
    end

    // Check that an emptied beat is never counted as cleared
    assert ((emptied & cleared) == '0);
    assert ((flushed && age == 2'd3) || (emptied == '0 && read_emptied == '0));

    // Check that no point takes an emptied word
    for (int w = 0; w < WORDS; w++) begin
      if (dut.stage2_valid_q && !dut.take_accumulator_q[w] && !dut.take_hold_q[w])
        assert (!read_emptied[w]);
    end

    // Follow a drain read of a cleared beat
    if (age >= 2'd1) begin
      for (int w = 0; w < WORDS; w++) begin
        assert (dut.drain_select_q[w] == (read_beat == BEAT_IDX_W'(w / 2)));
        if (read_watched && read_cleared && read_beat == BEAT_IDX_W'(w / 2))
          assert (!read_emptied[w]);
      end
    end

    // Check that a valid drain beat of the watched label, cleared since the reset, is the same in the mutant
    if (dr_data_valid && data_watched && data_cleared)
      assert (!data_stale);
  end

endmodule
