// Subarray combiner top level: four partitions, configuration, timebase, loop and layer outputs.
module ulc_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] sa_i,
  input  logic [63:0] sa_q,
  input  logic [7:0]  sa_valid,
  input  logic [7:0]  sa_ovr,

  input  logic        cfg_valid,
  input  logic        cfg_last,
  input  logic [31:0] cfg_data,

  output logic [15:0] layer0_i,
  output logic [15:0] layer0_q,
  output logic [15:0] layer1_i,
  output logic [15:0] layer1_q,
  output logic        layer0_valid,
  output logic        layer1_valid,
  input  logic        layer0_ready,
  input  logic        layer1_ready,
  output logic [1:0]  layer_overflow,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET PIPELINE

  // The synchroniser's output falls asynchronously. reset_sample_n is the
  // only register that samples it and every pipeline starts from there, so a
  // fall close to a clock edge reaches the whole design in the same cycle.
  // Two more stages go to each partition, which registers rst_n once more,
  // and three to each group of the top's own units.
  logic       reset_sync_n;
  logic       reset_sample_n;
  logic [3:0] pair_rst_n;
  logic       west_rst_n;
  logic       centre_rst_n;
  logic [1:0] layer_rst_n;
  logic       reset_west;
  logic       reset_centre;
  logic [1:0] reset_layer;

  ulc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_sample_n <= reset_sync_n;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_reset
    ulc_reset_pipeline #(.STAGES(2)) u_pipeline (
      .clk        (clk),
      .rst_sync_n (reset_sample_n),
      .rst_n      (pair_rst_n[p])
    );
  end

  ulc_reset_pipeline #(.STAGES(3)) u_west_reset (
    .clk        (clk),
    .rst_sync_n (reset_sample_n),
    .rst_n      (west_rst_n)
  );

  ulc_reset_pipeline #(.STAGES(3)) u_centre_reset (
    .clk        (clk),
    .rst_sync_n (reset_sample_n),
    .rst_n      (centre_rst_n)
  );

  for (genvar l = 0; l < 2; l++) begin : g_layer_reset
    ulc_reset_pipeline #(.STAGES(3)) u_pipeline (
      .clk        (clk),
      .rst_sync_n (reset_sample_n),
      .rst_n      (layer_rst_n[l])
    );
  end

  assign reset_west   = ~west_rst_n;
  assign reset_centre = ~centre_rst_n;
  assign reset_layer  = ~layer_rst_n;

  // PORT REGISTERS

  // Stream registers under the south pins drive the partitions directly.
  logic [63:0] sa_i_reg;
  logic [63:0] sa_q_reg;
  logic [7:0]  sa_valid_reg;
  logic [7:0]  sa_ovr_reg;

  always_ff @(posedge clk) begin
    sa_i_reg     <= sa_i;
    sa_q_reg     <= sa_q;
    sa_valid_reg <= sa_valid;
    sa_ovr_reg   <= sa_ovr;
  end

  // No reset, so that the decoder can frame the first word after reset.
  logic        cfg_valid_reg;
  logic        cfg_last_reg;
  logic [31:0] cfg_data_reg;

  always_ff @(posedge clk) begin
    cfg_valid_reg <= cfg_valid;
    cfg_last_reg  <= cfg_last;
    cfg_data_reg  <= cfg_data;
  end

  // CONFIGURATION

  logic        timebase_run;
  logic        timing_write;
  logic [15:0] symbol_length;
  logic [15:0] pilot_offset;
  logic [11:0] pilot_length;
  logic [7:0]  pilot_period;
  logic        index_write;
  logic [7:0]  weight_index;
  logic        swap_request;
  logic        pilot_write;
  logic [7:0]  pilot_address;
  logic [31:0] pilot_data;
  logic        clear_overflow;
  logic        gains_write;
  logic [7:0]  gain_kp;
  logic [7:0]  gain_ki;
  logic        ratio_write;
  logic [23:0] ratio;
  logic        preset_valid;
  logic [2:0]  preset_subarray;
  logic [18:0] preset_delay;
  logic [3:0]  pcfg_valid;
  logic [1:0]  pcfg_word;
  logic [7:0]  pcfg_entry;
  logic [31:0] pcfg_data;

  ulc_cfg_decoder u_cfg_decoder (
    .clk             (clk),
    .reset           (reset_west),
    .scan_en         (scan_en),
    .word_valid      (cfg_valid_reg),
    .word_last       (cfg_last_reg),
    .word_data       (cfg_data_reg),
    .timebase_run    (timebase_run),
    .timing_write    (timing_write),
    .symbol_length   (symbol_length),
    .pilot_offset    (pilot_offset),
    .pilot_length    (pilot_length),
    .pilot_period    (pilot_period),
    .index_write     (index_write),
    .weight_index    (weight_index),
    .swap_request    (swap_request),
    .pilot_write     (pilot_write),
    .pilot_address   (pilot_address),
    .pilot_data      (pilot_data),
    .clear_overflow  (clear_overflow),
    .gains_write     (gains_write),
    .gain_kp         (gain_kp),
    .gain_ki         (gain_ki),
    .ratio_write     (ratio_write),
    .ratio           (ratio),
    .preset_valid    (preset_valid),
    .preset_subarray (preset_subarray),
    .preset_delay    (preset_delay),
    .pcfg_valid      (pcfg_valid),
    .pcfg_word       (pcfg_word),
    .pcfg_entry      (pcfg_entry),
    .pcfg_data       (pcfg_data)
  );

  // TIMEBASE AND PILOT STORE

  logic            chip_read;
  logic [7:0]      chip_address;
  logic [3:0]      chip_lane;
  logic            chip_first;
  logic            chip_shift;
  logic [5:0]      chips;
  logic            tree_valid;
  logic [3:0]      tb_symbol_start;
  logic [3:0]      tb_weight_load;
  logic [3:0][7:0] tb_weight_index;
  logic [3:0]      tb_pilot_window;
  logic [3:0]      tb_pilot_last;
  logic [3:0][5:0] tb_chips;

  ulc_timebase u_timebase (
    .clk             (clk),
    .reset           (reset_centre),
    .scan_en         (scan_en),
    .run             (timebase_run),
    .timing_write    (timing_write),
    .symbol_length   (symbol_length),
    .pilot_offset    (pilot_offset),
    .pilot_length    (pilot_length),
    .pilot_period    (pilot_period),
    .index_write     (index_write),
    .weight_index    (weight_index),
    .chip_read       (chip_read),
    .chip_address    (chip_address),
    .chip_lane       (chip_lane),
    .chip_first      (chip_first),
    .chip_shift      (chip_shift),
    .chips           (chips),
    .tree_valid      (tree_valid),
    .tb_symbol_start (tb_symbol_start),
    .tb_weight_load  (tb_weight_load),
    .tb_weight_index (tb_weight_index),
    .tb_pilot_window (tb_pilot_window),
    .tb_pilot_last   (tb_pilot_last),
    .tb_chips        (tb_chips)
  );

  ulc_pilot_store u_pilot_store (
    .clk           (clk),
    .reset         (reset_west),
    .scan_en       (scan_en),
    .swap_request  (swap_request),
    .pilot_write   (pilot_write),
    .pilot_address (pilot_address),
    .pilot_data    (pilot_data),
    .chip_read     (chip_read),
    .chip_address  (chip_address),
    .chip_lane     (chip_lane),
    .chip_first    (chip_first),
    .chip_shift    (chip_shift),
    .chips         (chips)
  );

  // PARTITIONS

  logic             pair_err_valid;
  logic [3:0][11:0] pair_err_a;
  logic [3:0][11:0] pair_err_b;
  logic [3:0][15:0] psum0_i;
  logic [3:0][15:0] psum0_q;
  logic [3:0][15:0] psum1_i;
  logic [3:0][15:0] psum1_q;
  logic [3:0]       upd_valid;
  logic             upd_stream;
  logic [18:0]      upd_delay;
  logic [11:0]      upd_phasor_re;
  logic [11:0]      upd_phasor_im;
  logic [2:0][7:0]  scan_link;

  ulc_pair u_pair0 (
    .clk             (clk),
    .rst_n           (pair_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_link[0]),
    .str_i           (sa_i_reg[15:0]),
    .str_q           (sa_q_reg[15:0]),
    .str_valid       (sa_valid_reg[1:0]),
    .str_ovr         (sa_ovr_reg[1:0]),
    .tb_symbol_start (tb_symbol_start[0]),
    .tb_weight_load  (tb_weight_load[0]),
    .tb_weight_index (tb_weight_index[0]),
    .tb_pilot_window (tb_pilot_window[0]),
    .tb_pilot_last   (tb_pilot_last[0]),
    .tb_chips        (tb_chips[0]),
    .upd_valid       (upd_valid[0]),
    .upd_stream      (upd_stream),
    .upd_delay       (upd_delay),
    .upd_phasor_re   (upd_phasor_re),
    .upd_phasor_im   (upd_phasor_im),
    .pcfg_valid      (pcfg_valid[0]),
    .pcfg_word       (pcfg_word),
    .pcfg_entry      (pcfg_entry),
    .pcfg_data       (pcfg_data),
    .err_valid       (),
    .err_a           (pair_err_a[0]),
    .err_b           (pair_err_b[0]),
    .psum0_i         (psum0_i[0]),
    .psum0_q         (psum0_q[0]),
    .psum1_i         (psum1_i[0]),
    .psum1_q         (psum1_q[0])
  );

  ulc_pair u_pair1 (
    .clk             (clk),
    .rst_n           (pair_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1]),
    .str_i           (sa_i_reg[31:16]),
    .str_q           (sa_q_reg[31:16]),
    .str_valid       (sa_valid_reg[3:2]),
    .str_ovr         (sa_ovr_reg[3:2]),
    .tb_symbol_start (tb_symbol_start[1]),
    .tb_weight_load  (tb_weight_load[1]),
    .tb_weight_index (tb_weight_index[1]),
    .tb_pilot_window (tb_pilot_window[1]),
    .tb_pilot_last   (tb_pilot_last[1]),
    .tb_chips        (tb_chips[1]),
    .upd_valid       (upd_valid[1]),
    .upd_stream      (upd_stream),
    .upd_delay       (upd_delay),
    .upd_phasor_re   (upd_phasor_re),
    .upd_phasor_im   (upd_phasor_im),
    .pcfg_valid      (pcfg_valid[1]),
    .pcfg_word       (pcfg_word),
    .pcfg_entry      (pcfg_entry),
    .pcfg_data       (pcfg_data),
    .err_valid       (pair_err_valid),
    .err_a           (pair_err_a[1]),
    .err_b           (pair_err_b[1]),
    .psum0_i         (psum0_i[1]),
    .psum0_q         (psum0_q[1]),
    .psum1_i         (psum1_i[1]),
    .psum1_q         (psum1_q[1])
  );

  ulc_pair u_pair2 (
    .clk             (clk),
    .rst_n           (pair_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2]),
    .str_i           (sa_i_reg[47:32]),
    .str_q           (sa_q_reg[47:32]),
    .str_valid       (sa_valid_reg[5:4]),
    .str_ovr         (sa_ovr_reg[5:4]),
    .tb_symbol_start (tb_symbol_start[2]),
    .tb_weight_load  (tb_weight_load[2]),
    .tb_weight_index (tb_weight_index[2]),
    .tb_pilot_window (tb_pilot_window[2]),
    .tb_pilot_last   (tb_pilot_last[2]),
    .tb_chips        (tb_chips[2]),
    .upd_valid       (upd_valid[2]),
    .upd_stream      (upd_stream),
    .upd_delay       (upd_delay),
    .upd_phasor_re   (upd_phasor_re),
    .upd_phasor_im   (upd_phasor_im),
    .pcfg_valid      (pcfg_valid[2]),
    .pcfg_word       (pcfg_word),
    .pcfg_entry      (pcfg_entry),
    .pcfg_data       (pcfg_data),
    .err_valid       (),
    .err_a           (pair_err_a[2]),
    .err_b           (pair_err_b[2]),
    .psum0_i         (psum0_i[2]),
    .psum0_q         (psum0_q[2]),
    .psum1_i         (psum1_i[2]),
    .psum1_q         (psum1_q[2])
  );

  ulc_pair u_pair3 (
    .clk             (clk),
    .rst_n           (pair_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_out),
    .str_i           (sa_i_reg[63:48]),
    .str_q           (sa_q_reg[63:48]),
    .str_valid       (sa_valid_reg[7:6]),
    .str_ovr         (sa_ovr_reg[7:6]),
    .tb_symbol_start (tb_symbol_start[3]),
    .tb_weight_load  (tb_weight_load[3]),
    .tb_weight_index (tb_weight_index[3]),
    .tb_pilot_window (tb_pilot_window[3]),
    .tb_pilot_last   (tb_pilot_last[3]),
    .tb_chips        (tb_chips[3]),
    .upd_valid       (upd_valid[3]),
    .upd_stream      (upd_stream),
    .upd_delay       (upd_delay),
    .upd_phasor_re   (upd_phasor_re),
    .upd_phasor_im   (upd_phasor_im),
    .pcfg_valid      (pcfg_valid[3]),
    .pcfg_word       (pcfg_word),
    .pcfg_entry      (pcfg_entry),
    .pcfg_data       (pcfg_data),
    .err_valid       (),
    .err_a           (pair_err_a[3]),
    .err_b           (pair_err_b[3]),
    .psum0_i         (psum0_i[3]),
    .psum0_q         (psum0_q[3]),
    .psum1_i         (psum1_i[3]),
    .psum1_q         (psum1_q[3])
  );

  // ERROR INPUT REGISTERS

  // Every partition raises err_valid in the same cycle, so only partition 1,
  // next to the loop, has it connected.
  logic        err_valid;
  logic [95:0] err;

  always_ff @(posedge clk) begin
    if (reset_centre) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= pair_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      err[24*p +: 12]      <= pair_err_a[p];
      err[24*p + 12 +: 12] <= pair_err_b[p];
    end
  end

  // LOOP FILTER

  ulc_loop u_loop (
    .clk             (clk),
    .reset           (reset_centre),
    .err_valid       (err_valid),
    .err             (err),
    .gains_write     (gains_write),
    .gain_kp         (gain_kp),
    .gain_ki         (gain_ki),
    .ratio_write     (ratio_write),
    .ratio           (ratio),
    .preset_valid    (preset_valid),
    .preset_subarray (preset_subarray),
    .preset_delay    (preset_delay),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_stream      (upd_stream),
    .upd_delay       (upd_delay),
    .upd_phasor_re   (upd_phasor_re),
    .upd_phasor_im   (upd_phasor_im)
  );

  // ADDER TREE

  logic [15:0] tree0_i;
  logic [15:0] tree0_q;
  logic [15:0] tree1_i;
  logic [15:0] tree1_q;

  ulc_adder_tree u_adder_tree (
    .clk      (clk),
    .psum0_i  (psum0_i),
    .psum0_q  (psum0_q),
    .psum1_i  (psum1_i),
    .psum1_q  (psum1_q),
    .layer0_i (tree0_i),
    .layer0_q (tree0_q),
    .layer1_i (tree1_i),
    .layer1_q (tree1_q)
  );

  // LAYER OUTPUTS

  ulc_layer_output u_layer0 (
    .clk            (clk),
    .reset          (reset_layer[0]),
    .sample_valid   (tree_valid),
    .sample_i       (tree0_i),
    .sample_q       (tree0_q),
    .clear_overflow (clear_overflow),
    .ready          (layer0_ready),
    .valid          (layer0_valid),
    .out_i          (layer0_i),
    .out_q          (layer0_q),
    .overflow       (layer_overflow[0])
  );

  ulc_layer_output u_layer1 (
    .clk            (clk),
    .reset          (reset_layer[1]),
    .sample_valid   (tree_valid),
    .sample_i       (tree1_i),
    .sample_q       (tree1_q),
    .clear_overflow (clear_overflow),
    .ready          (layer1_ready),
    .valid          (layer1_valid),
    .out_i          (layer1_i),
    .out_q          (layer1_q),
    .overflow       (layer_overflow[1])
  );

endmodule
