// Burst modulation trigger

module bmt
  import bmt_pkg::*;
(
  input  logic est_clk,
  input  logic smp_clk,
  input  logic apb_clk,
  input  logic scan_clk,
  input  logic est_rst_n,
  input  logic smp_rst_n,
  input  logic apb_rst_n,

  input  logic [31:0] ddc_tdata,
  input  logic ddc_tvalid,

  output logic acq_trigger,
  output logic [10:0] acq_index,
  output logic [15:0] acq_desc,
  input  logic acq_arm,
  input  logic acq_holdoff,

  output logic [63:0] rec_tdata,
  output logic rec_tvalid,
  input  logic rec_tready,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Clocks
  logic smp_core_clk;
  logic est_core_clk;
  logic apb_core_clk;
  logic estimator_clk;
  logic rotator_clk;
  logic equalizer_clk;
  logic evm_clk;

  // Resets
  logic smp_reset_n;
  logic est_reset_n;
  logic apb_reset_n;
  logic est_state_smp_n;
  logic smp_state_est_n;
  logic est_state_apb_n;
  logic apb_state_est_n;
  logic smp_link_reset_n;
  logic est_link_reset_n;
  logic apb_link_reset_n;
  logic est_apb_link_reset_n;

  // Sample path
  logic [31:0] sample_data;
  logic sample_valid;
  logic [23:0] line_newest;
  logic [N_TAPS:1][23:0] line_odd;
  logic signed [SUM_WIDTH-1:0] corr_i;
  logic signed [SUM_WIDTH-1:0] corr_q;
  logic corr_valid;
  logic [ENERGY_WIDTH-1:0] energy;
  logic energy_full;
  logic energy_clear;
  logic [2*N_TAPS-1:0] signs;
  logic [5:0] length;

  // Capture write side
  logic write_bank;
  logic [9:0] write_address;
  logic [RUN_WIDTH-1:0] run_length;
  logic capture_start;
  logic [9:0] capture_end;

  // Configuration, est to smp
  logic cfg_request;
  config_t cfg_data;
  logic cfg_acknowledge;

  // Descriptor, smp to est
  logic desc_request;
  descriptor_t desc_data;
  logic desc_acknowledge;

  // Capture read port
  logic [1:0][9:0] read_start;
  logic [1:0][9:0] read_offset;
  logic [1:0] read_ready;
  logic [1:0] read_enable;
  logic [1:0][31:0] read_data;
  logic [1:0] bank_complete;
  logic [1:0] release_toggle;

  // Reference pipeline port
  logic ref_read_enable;
  logic [8:0] ref_read_address;
  logic [31:0] ref_read_data;

  // Symbol store port
  logic store_begin;
  logic [4:0] store_sequence;
  logic store_write_enable;
  logic [8:0] store_write_address;
  logic [31:0] store_write_data;
  logic store_end;

  // Status for the est registers
  logic [15:0] lost_total;
  logic [15:0] records_sent;
  logic [2:0] queue_count;
  logic [1:0] bank_owned;

  // Est pipeline
  logic pipeline_flush;
  logic estimator_frequency_start;
  logic estimator_phase_start;
  logic [5:0] estimator_symbol_count;
  logic [5:0] estimator_lag;
  logic estimator_sample_valid;
  logic estimator_sample_delayed;
  logic estimator_sample_bank;
  logic [31:0] estimator_sample;
  logic estimator_frequency_done;
  logic estimator_phase_done;
  logic [15:0] estimator_frequency;
  logic [15:0] estimator_phase;
  logic [16:0] estimator_gain;
  logic estimator_busy;
  logic derotated_valid;
  logic signed [17:0] derotated_i;
  logic signed [17:0] derotated_q;
  logic rotated_valid;
  logic signed [19:0] rotated_i;
  logic signed [19:0] rotated_q;
  logic rotator_phase_start;
  logic rotator_symbol_start;
  logic [15:0] rotator_frequency;
  logic rotator_sample_valid;
  logic rotator_sample_bank;
  logic [31:0] rotator_sample;
  logic rotator_busy;
  logic symbol_valid;
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic equalizer_training_start;
  logic equalizer_apply_start;
  logic [5:0] equalizer_symbol_count;
  logic equalizer_reference_request;
  logic [5:0] equalizer_reference_index;
  logic equalizer_training_done;
  logic equalizer_busy;
  logic evm_start;
  logic [5:0] evm_symbol_count;
  logic [1:0] evm_modulation;
  logic [15:0] evm_limit;
  logic evm_done;
  logic [15:0] evm_value;
  logic evm_pass;
  logic evm_busy;
  logic record_valid;
  logic [63:0] record_data;
  logic record_ready;

  // Clock gate enables
  logic estimator_clock_enable;
  logic rotator_clock_enable;
  logic equalizer_clock_enable;
  logic evm_clock_enable;

  // Register file and bridge
  logic [2:0] control_entry;
  logic [1:0] control_freeze;
  logic [15:0] threshold;
  logic est_access;
  logic est_done;
  logic [31:0] est_read_data;
  logic est_error;
  logic host_write;
  logic [8:0] host_address;
  logic [31:0] host_write_data;
  logic host_store;
  logic reference_start;
  logic reference_done;
  logic [31:0] reference_read_data;
  logic store_start;
  logic store_done;
  logic [31:0] store_read_data;
  logic apply_start;
  logic [2:0] apply_entry;
  logic [15:0] apply_threshold;
  logic apply_busy;
  logic [2:0] applied_entry;
  logic [15:0] applied_threshold;
  logic [1:0][4:0] store_held_sequence;
  logic [1:0] store_complete;
  logic [1:0] store_frozen;

  // Build the clocks
  bmt_occ u_occ_est (
    .fast_clk  (est_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rst_n     (est_rst_n),
    .clk_out   (est_core_clk)
  );

  bmt_occ u_occ_smp (
    .fast_clk  (smp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rst_n     (smp_rst_n),
    .clk_out   (smp_core_clk)
  );

  bmt_clock_mux u_apb_clock_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (apb_core_clk)
  );

  bmt_clock_gate u_gate_estimator (
    .clk         (est_core_clk),
    .enable      (estimator_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  bmt_clock_gate u_gate_rotator (
    .clk         (est_core_clk),
    .enable      (rotator_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (rotator_clk)
  );

  bmt_clock_gate u_gate_equalizer (
    .clk         (est_core_clk),
    .enable      (equalizer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (equalizer_clk)
  );

  bmt_clock_gate u_gate_evm (
    .clk         (est_core_clk),
    .enable      (evm_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (evm_clk)
  );

  // Synchronize the domain resets
  bmt_reset_sync u_reset_sync_est (
    .clk       (est_core_clk),
    .rst_n_in  (est_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (est_reset_n)
  );

  bmt_reset_sync u_reset_sync_smp (
    .clk       (smp_core_clk),
    .rst_n_in  (smp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_reset_n)
  );

  bmt_reset_sync u_reset_sync_apb (
    .clk       (apb_core_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // Track the other domains' reset state
  bmt_reset_sync u_est_state_smp (
    .clk       (smp_core_clk),
    .rst_n_in  (est_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (est_state_smp_n)
  );

  bmt_reset_sync u_smp_state_est (
    .clk       (est_core_clk),
    .rst_n_in  (smp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_state_est_n)
  );

  bmt_reset_sync u_est_state_apb (
    .clk       (apb_core_clk),
    .rst_n_in  (est_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (est_state_apb_n)
  );

  bmt_reset_sync u_apb_state_est (
    .clk       (est_core_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_state_est_n)
  );

  // Hold both ends of each handshake in reset
  assign smp_link_reset_n = smp_reset_n & est_state_smp_n;
  assign est_link_reset_n = est_reset_n & smp_state_est_n;
  assign apb_link_reset_n = apb_reset_n & est_state_apb_n;
  assign est_apb_link_reset_n = est_reset_n & apb_state_est_n;

  // Sample path and trigger
  bmt_ingress u_ingress (
    .clk          (smp_core_clk),
    .rst_n        (smp_reset_n),
    .ddc_tdata    (ddc_tdata),
    .ddc_tvalid   (ddc_tvalid),
    .sample_data  (sample_data),
    .sample_valid (sample_valid)
  );

  bmt_correlator u_correlator (
    .clk          (smp_core_clk),
    .rst_n        (smp_reset_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .signs        (signs),
    .length       (length),
    .line_newest  (line_newest),
    .line_odd     (line_odd),
    .corr_i       (corr_i),
    .corr_q       (corr_q),
    .corr_valid   (corr_valid)
  );

  bmt_energy u_energy (
    .clk          (smp_core_clk),
    .rst_n        (smp_reset_n),
    .sample_valid (sample_valid),
    .line_newest  (line_newest),
    .line_odd     (line_odd),
    .length       (length),
    .clear        (energy_clear),
    .energy       (energy),
    .energy_full  (energy_full)
  );

  bmt_trigger u_trigger (
    .clk              (smp_core_clk),
    .rst_n            (smp_reset_n),
    .link_rst_n       (smp_link_reset_n),
    .est_state_n      (est_state_smp_n),
    .sample_valid     (sample_valid),
    .corr_i           (corr_i),
    .corr_q           (corr_q),
    .corr_valid       (corr_valid),
    .energy           (energy),
    .energy_full      (energy_full),
    .signs            (signs),
    .length           (length),
    .energy_clear     (energy_clear),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .run_length       (run_length),
    .capture_start    (capture_start),
    .capture_end      (capture_end),
    .cfg_request      (cfg_request),
    .cfg_data         (cfg_data),
    .cfg_acknowledge  (cfg_acknowledge),
    .desc_request     (desc_request),
    .desc_data        (desc_data),
    .desc_acknowledge (desc_acknowledge),
    .acq_arm          (acq_arm),
    .acq_holdoff      (acq_holdoff),
    .acq_trigger      (acq_trigger),
    .acq_index        (acq_index),
    .acq_desc         (acq_desc)
  );

  // Capture buffers
  bmt_capture u_capture (
    .smp_clk        (smp_core_clk),
    .smp_rst_n      (smp_reset_n),
    .smp_link_rst_n (smp_link_reset_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .capture_start  (capture_start),
    .capture_end    (capture_end),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .run_length     (run_length),
    .release_toggle (release_toggle),
    .est_clk        (est_core_clk),
    .est_rst_n      (est_reset_n),
    .est_link_rst_n (est_link_reset_n),
    .read_start     (read_start),
    .read_offset    (read_offset),
    .read_ready     (read_ready),
    .read_enable    (read_enable),
    .read_data      (read_data),
    .bank_complete  (bank_complete)
  );

  // Est pipeline
  bmt_scheduler u_scheduler (
    .clk                         (est_core_clk),
    .rst_n                       (est_reset_n),
    .link_rst_n                  (est_link_reset_n),
    .smp_state_n                 (smp_state_est_n),
    .desc_request                (desc_request),
    .desc_data                   (desc_data),
    .desc_acknowledge            (desc_acknowledge),
    .read_start                  (read_start),
    .read_offset                 (read_offset),
    .read_ready                  (read_ready),
    .read_enable                 (read_enable),
    .release_toggle              (release_toggle),
    .ref_read_enable             (ref_read_enable),
    .ref_read_address            (ref_read_address),
    .ref_read_data               (ref_read_data),
    .store_begin                 (store_begin),
    .store_sequence              (store_sequence),
    .estimator_clock_enable      (estimator_clock_enable),
    .rotator_clock_enable        (rotator_clock_enable),
    .equalizer_clock_enable      (equalizer_clock_enable),
    .evm_clock_enable            (evm_clock_enable),
    .pipeline_flush              (pipeline_flush),
    .estimator_frequency_start   (estimator_frequency_start),
    .estimator_phase_start       (estimator_phase_start),
    .estimator_symbol_count      (estimator_symbol_count),
    .estimator_lag               (estimator_lag),
    .estimator_sample_valid      (estimator_sample_valid),
    .estimator_sample_delayed    (estimator_sample_delayed),
    .estimator_sample_bank       (estimator_sample_bank),
    .estimator_frequency_done    (estimator_frequency_done),
    .estimator_phase_done        (estimator_phase_done),
    .estimator_frequency         (estimator_frequency),
    .estimator_busy              (estimator_busy),
    .rotator_phase_start         (rotator_phase_start),
    .rotator_symbol_start        (rotator_symbol_start),
    .rotator_frequency           (rotator_frequency),
    .rotator_sample_valid        (rotator_sample_valid),
    .rotator_sample_bank         (rotator_sample_bank),
    .rotator_busy                (rotator_busy),
    .equalizer_training_start    (equalizer_training_start),
    .equalizer_apply_start       (equalizer_apply_start),
    .equalizer_symbol_count      (equalizer_symbol_count),
    .equalizer_reference_request (equalizer_reference_request),
    .equalizer_reference_index   (equalizer_reference_index),
    .equalizer_training_done     (equalizer_training_done),
    .equalizer_apply_done        (store_end),
    .equalizer_busy              (equalizer_busy),
    .evm_start                   (evm_start),
    .evm_symbol_count            (evm_symbol_count),
    .evm_modulation              (evm_modulation),
    .evm_limit                   (evm_limit),
    .evm_done                    (evm_done),
    .evm_value                   (evm_value),
    .evm_pass                    (evm_pass),
    .evm_busy                    (evm_busy),
    .record_valid                (record_valid),
    .record_data                 (record_data),
    .record_ready                (record_ready),
    .lost_total                  (lost_total),
    .queue_count                 (queue_count),
    .bank_owned                  (bank_owned)
  );

  // Route each bank's read data to the pass that asked for it
  assign estimator_sample = read_data[estimator_sample_bank];
  assign rotator_sample = read_data[rotator_sample_bank];

  bmt_estimator u_estimator (
    .clk             (estimator_clk),
    .rst_n           (est_reset_n),
    .flush           (pipeline_flush),
    .frequency_start (estimator_frequency_start),
    .phase_start     (estimator_phase_start),
    .symbol_count    (estimator_symbol_count),
    .lag             (estimator_lag),
    .sample_valid    (estimator_sample_valid),
    .sample_delayed  (estimator_sample_delayed),
    .sample          (estimator_sample),
    .preamble_word   (ref_read_data),
    .derotated_valid (derotated_valid),
    .derotated_i     (derotated_i),
    .derotated_q     (derotated_q),
    .rotated_valid   (rotated_valid),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .frequency       (estimator_frequency),
    .phase           (estimator_phase),
    .gain            (estimator_gain),
    .frequency_done  (estimator_frequency_done),
    .phase_done      (estimator_phase_done),
    .busy            (estimator_busy)
  );

  bmt_rotator u_rotator (
    .clk             (rotator_clk),
    .rst_n           (est_reset_n),
    .flush           (pipeline_flush),
    .phase_start     (rotator_phase_start),
    .symbol_start    (rotator_symbol_start),
    .frequency       (rotator_frequency),
    .phase           (estimator_phase),
    .gain            (estimator_gain),
    .derotated_valid (derotated_valid),
    .derotated_i     (derotated_i),
    .derotated_q     (derotated_q),
    .sample_valid    (rotator_sample_valid),
    .sample          (rotator_sample),
    .rotated_valid   (rotated_valid),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .symbol_valid    (symbol_valid),
    .symbol_i        (symbol_i),
    .symbol_q        (symbol_q),
    .busy            (rotator_busy)
  );

  bmt_equalizer u_equalizer (
    .clk                 (equalizer_clk),
    .rst_n               (est_reset_n),
    .flush               (pipeline_flush),
    .training_start      (equalizer_training_start),
    .apply_start         (equalizer_apply_start),
    .symbol_count        (equalizer_symbol_count),
    .symbol_valid        (symbol_valid),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .reference_request   (equalizer_reference_request),
    .reference_index     (equalizer_reference_index),
    .preamble_word       (ref_read_data),
    .training_done       (equalizer_training_done),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .store_end           (store_end),
    .busy                (equalizer_busy)
  );

  bmt_evm u_evm (
    .clk          (evm_clk),
    .rst_n        (est_reset_n),
    .flush        (pipeline_flush),
    .start        (evm_start),
    .symbol_count (evm_symbol_count),
    .modulation   (evm_modulation),
    .limit        (evm_limit),
    .symbol_valid (store_write_enable),
    .symbol_index (store_write_address),
    .symbol       (store_write_data),
    .done         (evm_done),
    .evm          (evm_value),
    .pass         (evm_pass),
    .busy         (evm_busy)
  );

  bmt_record u_record (
    .clk          (est_core_clk),
    .rst_n        (est_reset_n),
    .push_valid   (record_valid),
    .push_data    (record_data),
    .push_ready   (record_ready),
    .rec_tdata    (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .records_sent (records_sent)
  );

  // Reference library and symbol store
  bmt_reference u_reference (
    .clk                 (est_core_clk),
    .rst_n               (est_reset_n),
    .link_rst_n          (est_link_reset_n),
    .host_rst_n          (est_apb_link_reset_n),
    .ref_read_enable     (ref_read_enable),
    .ref_read_address    (ref_read_address),
    .ref_read_data       (ref_read_data),
    .host_start          (reference_start),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_done           (reference_done),
    .host_read_data      (reference_read_data),
    .apply_start         (apply_start),
    .apply_entry         (apply_entry),
    .apply_threshold     (apply_threshold),
    .apply_busy          (apply_busy),
    .applied_entry       (applied_entry),
    .applied_threshold   (applied_threshold),
    .cfg_request         (cfg_request),
    .cfg_data            (cfg_data),
    .cfg_acknowledge     (cfg_acknowledge)
  );

  bmt_symbol_store u_symbol_store (
    .clk                 (est_core_clk),
    .rst_n               (est_reset_n),
    .host_rst_n          (est_apb_link_reset_n),
    .freeze              (control_freeze),
    .store_begin         (store_begin),
    .store_sequence      (store_sequence),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .store_end           (store_end),
    .host_start          (store_start),
    .host_store          (host_store),
    .host_address        (host_address),
    .host_done           (store_done),
    .host_read_data      (store_read_data),
    .held_sequence       (store_held_sequence),
    .complete            (store_complete),
    .frozen              (store_frozen)
  );

  // Register file and bridge
  bmt_apb_regs u_apb_regs (
    .clk            (apb_core_clk),
    .rst_n          (apb_reset_n),
    .est_state_n    (est_state_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .control_entry  (control_entry),
    .control_freeze (control_freeze),
    .threshold      (threshold),
    .est_access     (est_access),
    .est_done       (est_done),
    .est_read_data  (est_read_data),
    .est_error      (est_error)
  );

  bmt_apb_bridge u_apb_bridge (
    .apb_clk             (apb_core_clk),
    .apb_rst_n           (apb_link_reset_n),
    .est_clk             (est_core_clk),
    .est_rst_n           (est_apb_link_reset_n),
    .est_access          (est_access),
    .apb_word_address    (apb_paddr[12:2]),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .control_entry       (control_entry),
    .threshold           (threshold),
    .est_done            (est_done),
    .est_read_data       (est_read_data),
    .est_error           (est_error),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .reference_start     (reference_start),
    .reference_done      (reference_done),
    .reference_read_data (reference_read_data),
    .store_start         (store_start),
    .host_store          (host_store),
    .store_done          (store_done),
    .store_read_data     (store_read_data),
    .apply_start         (apply_start),
    .apply_entry         (apply_entry),
    .apply_threshold     (apply_threshold),
    .apply_busy          (apply_busy),
    .applied_entry       (applied_entry),
    .applied_threshold   (applied_threshold),
    .smp_state_n         (smp_state_est_n),
    .bank_owned          (bank_owned),
    .queue_count         (queue_count),
    .lost_total          (lost_total),
    .records_sent        (records_sent),
    .held_sequence       (store_held_sequence),
    .complete            (store_complete),
    .frozen              (store_frozen)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
