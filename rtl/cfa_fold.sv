// Record store and fold

module cfa_fold
  import cfa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       early_valid,
  input  logic [BEATS-1:0]           early_beat,
  input  logic [LABEL_W-1:0]         early_root,
  input  logic                       early_first,
  input  logic                       sum_valid,
  input  logic [BEATS-1:0]           sum_beat,
  input  logic [LABEL_W-1:0]         sum_root,
  input  logic                       sum_first,
  input  logic                       sum_last,
  input  logic                       sum_final,
  input  logic [BEAT_W-1:0]          sum_data,

  input  logic                       read_valid,
  input  logic [LABEL_W-1:0]         read_root,
  input  logic [BEAT_IDX_W-1:0]      read_beat,
  output logic [BEATS-1:0]           pair_busy,
  output logic [BEATS*BEAT_W-1:0]    read_data,

  output logic                       done_valid,
  output logic [LABEL_W-1:0]         done_root,
  output logic [COUNT_W-1:0]         done_count,
  output logic                       done_final
);

  logic [BEATS-1:0]        stored_pair;
  logic [BEAT_W-1:0]       stored;
  logic [BEAT_W-1:0]       added;
  logic                    carry_next;

  logic                    add_valid;
  logic [BEAT_W-1:0]       add_stored;
  logic [BEATS-1:0]        add_beat;
  logic [LABEL_W-1:0]      add_root;
  logic                    add_first;
  logic                    add_last;
  logic                    add_final;
  logic [BEAT_W-1:0]       add_data;
  logic                    add_clk;

  logic                    write_valid;
  logic [BEATS-1:0]        write_beat;
  logic [LABEL_W-1:0]      write_root;
  logic                    write_last;
  logic                    write_final;
  logic [BEAT_W-1:0]       write_data;
  logic                    write_carry;
  logic                    write_clk;

  logic                    count_enable;
  logic [BEATS-1:0]        fold_read;
  logic [BEATS-1:0]        fold_write;
  logic [BEATS-1:0]        egress_read;

  // Register the stored beat read one cycle earlier, with the summed beat, cycle 8
  // The store's clock-to-output leaves too little of the cycle for the add, so the write moves to t+3. Each pair
  // is read again BEATS cycles later, and BEATS is at least 4, so that read still sees the write.
  always_ff @(posedge clk) begin
    stored_pair <= fold_read;
  end

  always_comb begin
    stored = '0;
    for (int p = 0; p < BEATS; p++)
      stored = stored | ({BEAT_W{stored_pair[p]}} & read_data[p * BEAT_W +: BEAT_W]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      add_valid <= 1'b0;
    else
      add_valid <= sum_valid;
  end

  cfa_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_stored <= stored;
    add_beat <= sum_beat;
    add_root <= sum_root;
    add_first <= sum_first;
    add_last <= sum_last;
    add_final <= sum_final;
    add_data <= sum_data;
  end

  // Add the summed beat into the stored beat, cycle 9
  cfa_beat_add u_add (
    .beat      (add_beat),
    .a         (add_stored),
    .b         (add_data),
    .carry_in  (write_carry),
    .sum       (added),
    .carry_out (carry_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= add_valid;
  end

  cfa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The first member of a group overwrites whatever the entry held
  always_ff @(posedge write_clk) begin
    write_beat <= add_beat;
    write_root <= add_root;
    write_last <= add_last;
    write_final <= add_final;
    write_data <= add_first ? add_data : added;
    write_carry <= carry_next;
  end

  // Write the folded beat, cycle 10
  assign count_enable = write_valid && write_beat[0];

  always_ff @(posedge clk) begin
    if (count_enable)
      done_count <= write_data[COUNT_LSB +: COUNT_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= write_valid && write_last && write_beat[BEATS-1];
  end

  always_ff @(posedge clk) begin
    done_root <= write_root;
    done_final <= write_final;
  end

  // Share each pair between the fold and the egress
  for (genvar p = 0; p < BEATS; p++) begin : g_pair
    assign fold_read[p] = early_valid && !early_first && early_beat[p];
    assign fold_write[p] = write_valid && write_beat[p];
    assign egress_read[p] = read_valid && read_beat == BEAT_IDX_W'(p);
    assign pair_busy[p] = fold_read[p] || fold_write[p];
  end

  for (genvar w = 0; w < 2 * BEATS; w++) begin : g_word
    localparam int PAIR = w / 2;

    if (w < WORDS) begin : g_ram
      logic             enable;
      logic [6:0]       address;

      assign enable = fold_read[PAIR] || fold_write[PAIR] || egress_read[PAIR];

      assign address = fold_write[PAIR] ? write_root : fold_read[PAIR] ? early_root : read_root;

      cfa_ram_128x64 u_ram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (fold_write[PAIR]),
        .address      (address),
        .write_data   (write_data[(w % 2) * WORD_W +: WORD_W]),
        .read_data    (read_data[w * WORD_W +: WORD_W])
      );
    end else begin : g_absent
      assign read_data[w * WORD_W +: WORD_W] = '0;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since a random start state means nothing before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check that the egress only takes free slots
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert ((egress_read & pair_busy) == '0) else $error("egress read collides with the fold on a record store pair");
  end
`endif

endmodule
