// ============================================================================
// demod_channel.sv : channel partition of the phase demodulator
// ============================================================================
module demod_channel #(
  parameter int CORDIC_STAGES = 15
) (
  input  logic        ch_clk,
  input  logic        rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        fe_marker,
  input  logic [1:0]  fe_freq,
  output logic        ph_valid,
  output logic [15:0] ph_data,
  output logic        ph_first,
  output logic        ph_last,
  output logic [1:0]  ph_freq,
  input  logic [2:0]  cfg_avg_shift,
  input  logic [2:0]  cfg_loop_shift,
  output logic [7:0]  sts_traces,
  output logic [7:0]  sts_ignored,
  output logic        sts_running,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Pipeline latency from the framer register to the CORDIC angle
  // The phase memory's slot parity is derived from these counts, so they
  // must follow every register added to or taken from the units.
  localparam int STORE_LATENCY   = 2;
  localparam int UPDATE_LATENCY  = 1;
  localparam int PRODUCT_LATENCY = 2;
  localparam int LOOP_LATENCY    = 2;
  localparam int CORDIC_LATENCY  = CORDIC_STAGES + 1;
  localparam int FRAME_TO_ANGLE  = STORE_LATENCY + UPDATE_LATENCY + PRODUCT_LATENCY
                                 + LOOP_LATENCY + CORDIC_LATENCY;
  localparam int PHASE_READ_AHEAD = 3;
  localparam bit PHASE_SLOT_PARITY = 1'((FRAME_TO_ANGLE - PHASE_READ_AHEAD) % 2);

  logic        west_rst_n;
  logic        middle_rst_n;
  logic        east_rst_n;

  logic [11:0] input_i;
  logic [11:0] input_q;
  logic        input_marker;
  logic [1:0]  input_freq;

  logic        read_slot;
  logic        align_marker;
  logic [1:0]  align_freq;
  logic [11:0] align_i;
  logic [11:0] align_q;

  logic        frame_valid;
  logic [10:0] frame_bin;
  logic        frame_first;
  logic [1:0]  frame_freq;
  logic        frame_ref_ok;
  logic        frame_phase_ok;
  logic [11:0] frame_i;
  logic [11:0] frame_q;

  logic        store_valid;
  logic [10:0] store_bin;
  logic        store_first;
  logic [1:0]  store_freq;
  logic        store_ref_ok;
  logic        store_phase_ok;
  logic [11:0] store_sample_i;
  logic [11:0] store_sample_q;
  logic [15:0] store_ref_i;
  logic [15:0] store_ref_q;

  logic        update_valid;
  logic        update_first;
  logic [1:0]  update_freq;
  logic        update_ref_ok;
  logic        update_phase_ok;
  logic [11:0] update_sample_i;
  logic [11:0] update_sample_q;
  logic [15:0] update_ref_i;
  logic [15:0] update_ref_q;
  logic        write_request;
  logic [9:0]  write_addr;
  logic [1:0]  write_freq;
  logic [63:0] write_data;

  logic        product_valid;
  logic        product_first;
  logic [1:0]  product_freq;
  logic        product_ref_ok;
  logic        product_phase_ok;
  logic [15:0] product_i;
  logic [15:0] product_q;

  logic        rotated_valid;
  logic        rotated_first;
  logic [1:0]  rotated_freq;
  logic        rotated_phase_ok;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  logic        early_valid;
  logic        early_first;
  logic        angle_valid;
  logic        angle_first;
  logic [1:0]  angle_freq;
  logic        angle_phase_ok;
  logic [15:0] angle;

  logic        unwrap_valid;
  logic        unwrap_first;
  logic        unwrap_last;
  logic [1:0]  unwrap_freq;
  logic [31:0] unwrap_phase;

  // ==========================================================================
  // Regional resets
  // ==========================================================================
  reset_region u_reset_west (
    .clk       (ch_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (west_rst_n)
  );

  reset_region u_reset_middle (
    .clk       (ch_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (middle_rst_n)
  );

  reset_region u_reset_east (
    .clk       (ch_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (east_rst_n)
  );

  // ==========================================================================
  // West: input, alignment, framing, reference and product
  // ==========================================================================
  channel_input u_input (
    .clk       (ch_clk),
    .rst_n     (west_rst_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .fe_marker (fe_marker),
    .fe_freq   (fe_freq),
    .sample_i  (input_i),
    .sample_q  (input_q),
    .marker    (input_marker),
    .freq      (input_freq)
  );

  slot_align u_align (
    .clk         (ch_clk),
    .rst_n       (west_rst_n),
    .in_marker   (input_marker),
    .in_freq     (input_freq),
    .in_i        (input_i),
    .in_q        (input_q),
    .frame_valid (frame_valid),
    .frame_bin   (frame_bin),
    .read_slot   (read_slot),
    .out_marker  (align_marker),
    .out_freq    (align_freq),
    .out_i       (align_i),
    .out_q       (align_q)
  );

  channel_framer u_framer (
    .clk            (ch_clk),
    .rst_n          (west_rst_n),
    .marker         (align_marker),
    .freq           (align_freq),
    .sample_i       (align_i),
    .sample_q       (align_q),
    .frame_valid    (frame_valid),
    .frame_bin      (frame_bin),
    .frame_first    (frame_first),
    .frame_freq     (frame_freq),
    .frame_ref_ok   (frame_ref_ok),
    .frame_phase_ok (frame_phase_ok),
    .frame_i        (frame_i),
    .frame_q        (frame_q),
    .sts_traces     (sts_traces),
    .sts_ignored    (sts_ignored),
    .sts_running    (sts_running)
  );

  reference_store u_store (
    .clk            (ch_clk),
    .rst_n          (west_rst_n),
    .scan_en        (scan_en),
    .read_slot      (read_slot),
    .frame_valid    (frame_valid),
    .frame_bin      (frame_bin),
    .frame_first    (frame_first),
    .frame_freq     (frame_freq),
    .frame_ref_ok   (frame_ref_ok),
    .frame_phase_ok (frame_phase_ok),
    .frame_i        (frame_i),
    .frame_q        (frame_q),
    .write_request  (write_request),
    .write_addr     (write_addr),
    .write_freq     (write_freq),
    .write_data     (write_data),
    .ref_valid      (store_valid),
    .ref_bin        (store_bin),
    .ref_first      (store_first),
    .ref_freq       (store_freq),
    .ref_ok         (store_ref_ok),
    .ref_phase_ok   (store_phase_ok),
    .ref_sample_i   (store_sample_i),
    .ref_sample_q   (store_sample_q),
    .ref_i          (store_ref_i),
    .ref_q          (store_ref_q)
  );

  reference_update u_update (
    .clk           (ch_clk),
    .rst_n         (west_rst_n),
    .avg_shift     (cfg_avg_shift),
    .in_valid      (store_valid),
    .in_bin        (store_bin),
    .in_first      (store_first),
    .in_freq       (store_freq),
    .in_ref_ok     (store_ref_ok),
    .in_phase_ok   (store_phase_ok),
    .in_sample_i   (store_sample_i),
    .in_sample_q   (store_sample_q),
    .in_ref_i      (store_ref_i),
    .in_ref_q      (store_ref_q),
    .out_valid     (update_valid),
    .out_first     (update_first),
    .out_freq      (update_freq),
    .out_ref_ok    (update_ref_ok),
    .out_phase_ok  (update_phase_ok),
    .out_sample_i  (update_sample_i),
    .out_sample_q  (update_sample_q),
    .out_ref_i     (update_ref_i),
    .out_ref_q     (update_ref_q),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_freq    (write_freq),
    .write_data    (write_data)
  );

  conjugate_multiplier u_product (
    .clk          (ch_clk),
    .rst_n        (west_rst_n),
    .in_valid     (update_valid),
    .in_first     (update_first),
    .in_freq      (update_freq),
    .in_ref_ok    (update_ref_ok),
    .in_phase_ok  (update_phase_ok),
    .in_i         (update_sample_i),
    .in_q         (update_sample_q),
    .in_ref_i     (update_ref_i),
    .in_ref_q     (update_ref_q),
    .out_valid    (product_valid),
    .out_first    (product_first),
    .out_freq     (product_freq),
    .out_ref_ok   (product_ref_ok),
    .out_phase_ok (product_phase_ok),
    .out_i        (product_i),
    .out_q        (product_q)
  );

  // ==========================================================================
  // Middle: offset loop
  // ==========================================================================
  offset_loop u_loop (
    .clk          (ch_clk),
    .rst_n        (middle_rst_n),
    .loop_shift   (cfg_loop_shift),
    .in_valid     (product_valid),
    .in_first     (product_first),
    .in_freq      (product_freq),
    .in_ref_ok    (product_ref_ok),
    .in_phase_ok  (product_phase_ok),
    .in_i         (product_i),
    .in_q         (product_q),
    .out_valid    (rotated_valid),
    .out_first    (rotated_first),
    .out_freq     (rotated_freq),
    .out_phase_ok (rotated_phase_ok),
    .out_i        (rotated_i),
    .out_q        (rotated_q)
  );

  // ==========================================================================
  // East: phase extraction, unwrap and output
  // ==========================================================================
  cordic_vectoring #(
    .STAGES (CORDIC_STAGES)
  ) u_cordic (
    .clk          (ch_clk),
    .rst_n        (east_rst_n),
    .in_valid     (rotated_valid),
    .in_first     (rotated_first),
    .in_freq      (rotated_freq),
    .in_phase_ok  (rotated_phase_ok),
    .in_i         (rotated_i),
    .in_q         (rotated_q),
    .early_valid  (early_valid),
    .early_first  (early_first),
    .out_valid    (angle_valid),
    .out_first    (angle_first),
    .out_freq     (angle_freq),
    .out_phase_ok (angle_phase_ok),
    .out_angle    (angle)
  );

  phase_unwrap #(
    .READ_SLOT_PARITY (PHASE_SLOT_PARITY)
  ) u_unwrap (
    .clk         (ch_clk),
    .rst_n       (east_rst_n),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .early_first (early_first),
    .in_valid    (angle_valid),
    .in_first    (angle_first),
    .in_freq     (angle_freq),
    .in_phase_ok (angle_phase_ok),
    .in_angle    (angle),
    .out_valid   (unwrap_valid),
    .out_first   (unwrap_first),
    .out_last    (unwrap_last),
    .out_freq    (unwrap_freq),
    .out_phase   (unwrap_phase)
  );

  channel_output u_output (
    .clk      (ch_clk),
    .rst_n    (east_rst_n),
    .in_valid (unwrap_valid),
    .in_first (unwrap_first),
    .in_last  (unwrap_last),
    .in_freq  (unwrap_freq),
    .in_phase (unwrap_phase),
    .ph_valid (ph_valid),
    .ph_data  (ph_data),
    .ph_first (ph_first),
    .ph_last  (ph_last),
    .ph_freq  (ph_freq)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = 2'b00;

endmodule
