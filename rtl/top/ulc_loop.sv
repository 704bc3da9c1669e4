// Shared delay loop: filter, carrier phase and phasor for the eight subarrays.
module ulc_loop (
  input  logic        clk,
  input  logic        reset,            // synchronous, active high
  input  logic        err_valid,
  input  logic [95:0] err,              // subarray s in bits 12s+11:12s
  input  logic        gains_write,
  input  logic [7:0]  gain_kp,
  input  logic [7:0]  gain_ki,
  input  logic        ratio_write,
  input  logic [23:0] ratio,
  input  logic        preset_valid,
  input  logic [2:0]  preset_subarray,
  input  logic [18:0] preset_delay,
  input  logic        scan_en,
  output logic [3:0]  upd_valid,        // one a partition
  output logic        upd_stream,       // stream b
  output logic [18:0] upd_delay,
  output logic [11:0] upd_phasor_re,
  output logic [11:0] upd_phasor_im
);

  logic        emit_valid;
  logic [2:0]  emit_subarray;
  logic [18:0] emit_delay;

  ulc_loop_filter u_filter (
    .clk             (clk),
    .reset           (reset),
    .err_valid       (err_valid),
    .err             (err),
    .gains_write     (gains_write),
    .gain_kp         (gain_kp),
    .gain_ki         (gain_ki),
    .preset_valid    (preset_valid),
    .preset_subarray (preset_subarray),
    .preset_delay    (preset_delay),
    .scan_en         (scan_en),
    .emit_valid      (emit_valid),
    .emit_subarray   (emit_subarray),
    .emit_delay      (emit_delay)
  );

  ulc_phasor u_phasor (
    .clk         (clk),
    .reset       (reset),
    .ratio_write (ratio_write),
    .ratio       (ratio),
    .scan_en     (scan_en),
    .delay       (emit_delay),
    .phasor_re   (upd_phasor_re),
    .phasor_im   (upd_phasor_im)
  );

  // DELAY ALONGSIDE THE PHASOR

  logic        product_valid;
  logic [2:0]  product_subarray;
  logic [18:0] product_delay;
  logic        phase_valid;
  logic [2:0]  phase_subarray;
  logic [18:0] phase_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      phase_valid   <= 1'b0;
      upd_valid     <= '0;
    end else begin
      product_valid <= emit_valid;
      phase_valid   <= product_valid;
      upd_valid     <= {4{phase_valid}} & (4'd1 << phase_subarray[2:1]);
    end
  end

  always_ff @(posedge clk) begin
    product_subarray <= emit_subarray;
    product_delay    <= emit_delay;
    phase_subarray   <= product_subarray;
    phase_delay      <= product_delay;
    upd_stream       <= phase_subarray[0];
    upd_delay        <= phase_delay;
  end

endmodule
