// Est pipeline scheduler

module bmt_scheduler
  import bmt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_rst_n,
  input  logic smp_state_n,

  input  logic desc_request,
  input  descriptor_t desc_data,
  output logic desc_acknowledge,

  output logic [1:0][9:0] read_start,
  output logic [1:0][9:0] read_offset,
  input  logic [1:0] read_ready,
  output logic [1:0] read_enable,
  output logic [1:0] release_toggle,

  output logic ref_read_enable,
  output logic [8:0] ref_read_address,
  input  logic [31:0] ref_read_data,

  output logic store_begin,
  output logic [4:0] store_sequence,

  output logic estimator_clock_enable,
  output logic rotator_clock_enable,
  output logic equalizer_clock_enable,
  output logic evm_clock_enable,
  output logic pipeline_flush,

  output logic estimator_frequency_start,
  output logic estimator_phase_start,
  output logic [5:0] estimator_symbol_count,
  output logic [5:0] estimator_lag,
  output logic estimator_sample_valid,
  output logic estimator_sample_delayed,
  output logic estimator_sample_bank,
  input  logic estimator_frequency_done,
  input  logic estimator_phase_done,
  input  logic [15:0] estimator_frequency,
  input  logic estimator_busy,

  output logic rotator_phase_start,
  output logic rotator_symbol_start,
  output logic [15:0] rotator_frequency,
  output logic rotator_sample_valid,
  output logic rotator_sample_bank,
  input  logic rotator_busy,

  output logic equalizer_training_start,
  output logic equalizer_apply_start,
  output logic [5:0] equalizer_symbol_count,
  input  logic equalizer_reference_request,
  input  logic [5:0] equalizer_reference_index,
  input  logic equalizer_training_done,
  input  logic equalizer_apply_done,
  input  logic equalizer_busy,

  output logic evm_start,
  output logic [5:0] evm_symbol_count,
  output logic [1:0] evm_modulation,
  output logic [15:0] evm_limit,
  input  logic evm_done,
  input  logic [15:0] evm_value,
  input  logic evm_pass,
  input  logic evm_busy,

  output logic record_valid,
  output logic [63:0] record_data,
  input  logic record_ready,

  output logic [15:0] lost_total,
  output logic [2:0] queue_count,
  output logic [1:0] bank_owned
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    E_PARAMETERS,
    E_PARAMETERS_WAIT,
    E_READ,
    E_WAIT,
    E_DONE
  } estimation_stage_t;

  typedef enum logic [2:0] {
    R_PHASE_READ,
    R_PHASE_WAIT,
    R_TRAIN_READ,
    R_TRAIN_WAIT,
    R_APPLY_WAIT,
    R_APPLY_READ,
    R_APPLY_DRAIN
  } rotation_stage_t;


  // Queue
  descriptor_t entry_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] aborted_q;
  logic [1:0] head_q;
  logic [2:0] count_q;
  logic [2:0] taken_q;
  logic [1:0] tail;
  logic [1:0] next_slot;
  logic request_sync;
  logic acknowledge_q;
  logic accept;
  logic abort;
  logic abort_q;
  logic [15:0] lost_q;
  logic [16:0] lost_sum;
  logic [1:0] owned_q;
  logic [1:0] release_q;

  // Burst contexts: estimation, rotation and verdict
  logic e_valid_q;
  logic [1:0] e_slot_q;
  estimation_stage_t e_stage_q;
  logic [5:0] e_count_q;
  logic [1:0] e_modulation_q;
  logic [15:0] e_limit_q;
  logic [5:0] e_lag_q;
  logic [5:0] e_read_q;
  logic e_delayed_q;

  logic r_valid_q;
  logic [1:0] r_slot_q;
  rotation_stage_t r_stage_q;
  logic [5:0] r_count_q;
  logic [1:0] r_modulation_q;
  logic [15:0] r_limit_q;
  logic [15:0] r_frequency_q;
  logic [9:0] r_read_q;
  logic [2:0] r_gap_q;

  logic v_valid_q;
  logic [1:0] v_slot_q;
  logic [1:0] v_modulation_q;
  logic [15:0] v_frequency_q;
  logic v_done_q;

  // Reads
  logic parity_q;
  logic [5:0] parameter_lag;
  logic [11:0] lag_product;
  logic frequency_request;
  logic rotation_request;
  logic frequency_bank;
  logic rotation_bank;
  logic [5:0] frequency_symbol;
  logic frequency_delayed_next;
  logic frequency_read;
  logic rotation_read;
  logic parameter_read;
  logic phase_reference_read;
  logic tag1_estimator_q;
  logic tag1_delayed_q;
  logic tag1_estimator_bank_q;
  logic tag1_rotator_q;
  logic tag1_rotator_bank_q;
  logic tag1_last_q;
  logic tag1_parameters_q;
  logic tag2_estimator_q;
  logic tag2_delayed_q;
  logic tag2_estimator_bank_q;
  logic tag2_rotator_q;
  logic tag2_rotator_bank_q;
  logic tag2_last_q;
  logic tag2_parameters_q;
  logic parameters_arrive;
  logic last_apply_data;
  logic r_in_apply;

  // Pass starts
  logic take_skip;
  logic take_estimation;
  logic go_frequency;
  logic go_phase;
  logic go_training;
  logic go_apply;
  logic r_finish;
  logic pushing;
  logic head_aborted;
  logic head_overrun;
  logic head_processed;
  descriptor_t head_entry;
  logic [1:0] status;

  logic estimator_frequency_start_q;
  logic estimator_phase_start_q;
  logic [5:0] estimator_count_q;
  logic rotator_phase_start_q;
  logic rotator_symbol_start_q;
  logic equalizer_training_start_q;
  logic equalizer_apply_start_q;
  logic evm_start_q;
  logic store_begin_q;
  logic estimator_enable_q;
  logic rotator_enable_q;
  logic equalizer_enable_q;
  logic evm_enable_q;
  logic estimator_need;
  logic rotator_need;
  logic equalizer_need;
  logic evm_need;

  // Receive descriptors
  // The receiver is reset by est_reset_n alone, so a descriptor sent while
  // smp is in reset is still taken and answered with an aborted record.
  bmt_sync u_desc_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (desc_request),
    .q     (request_sync)
  );

  assign abort = !smp_state_n;
  assign accept = (request_sync != acknowledge_q) && count_q != 3'(QUEUE_DEPTH);
  assign tail = head_q + count_q[1:0];
  assign next_slot = head_q + taken_q[1:0];
  assign lost_sum = 17'(lost_q) + 17'(desc_data.lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (accept) begin
      acknowledge_q <= !acknowledge_q;
    end
  end

  // Find the record at the head
  assign head_entry = entry_q[head_q];
  assign head_aborted = aborted_q[head_q];
  assign head_overrun = head_entry.overrun;
  assign head_processed = v_valid_q && v_slot_q == head_q && v_done_q;
  assign record_valid = count_q != 3'd0 && (head_aborted || head_overrun || head_processed);
  assign pushing = record_valid && record_ready;
  assign status = head_aborted ? STATUS_ABORTED : (head_overrun ? STATUS_OVERRUN : STATUS_PROCESSED);

  always_comb begin
    record_data = '0;
    record_data[63:62] = status;
    record_data[60:58] = head_entry.entry;
    record_data[57:53] = head_entry.sequence_number;
    record_data[52:42] = {head_entry.bank, head_entry.start};
    record_data[23:16] = head_entry.lost;
    if (status == STATUS_PROCESSED) begin
      record_data[61] = evm_pass;
      record_data[41:40] = v_modulation_q;
      record_data[39:24] = evm_value;
      record_data[15:0] = v_frequency_q;
    end
  end

  // Decide the context moves
  assign r_in_apply = r_valid_q && (r_stage_q == R_APPLY_READ || r_stage_q == R_APPLY_DRAIN);
  assign take_skip = taken_q != count_q && (aborted_q[next_slot] || entry_q[next_slot].overrun);
  assign take_estimation = taken_q != count_q && !take_skip && !e_valid_q && (!r_valid_q || r_in_apply)
                           && !abort && !abort_q;
  assign parameters_arrive = tag2_parameters_q;
  assign go_frequency = e_valid_q && e_stage_q == E_PARAMETERS_WAIT && parameters_arrive && !abort && !abort_q;
  assign go_phase = e_valid_q && e_stage_q == E_DONE && !r_valid_q && !estimator_busy && !rotator_busy
                    && !equalizer_busy && !abort && !abort_q;
  assign go_training = r_valid_q && r_stage_q == R_PHASE_WAIT && estimator_phase_done && !abort && !abort_q;
  assign go_apply = r_valid_q && r_stage_q == R_APPLY_WAIT && !v_valid_q && !evm_busy && !rotator_busy
                    && !abort && !abort_q;
  assign r_finish = r_valid_q && r_stage_q == R_APPLY_DRAIN && equalizer_apply_done && !abort;

  // Keep the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_q[i] <= '0;
      end
      aborted_q <= '0;
      head_q <= '0;
      count_q <= '0;
      taken_q <= '0;
      lost_q <= '0;
    end else begin
      if (accept) begin
        entry_q[tail] <= desc_data;
        aborted_q[tail] <= abort;
        lost_q <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end
      if (abort) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          aborted_q[i] <= 1'b1;
        end
      end
      if (pushing) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(accept) - 3'(pushing);
      if (abort) begin
        taken_q <= count_q + 3'(accept) - 3'(pushing);
      end else begin
        taken_q <= taken_q + 3'(take_skip || take_estimation) - 3'(pushing && taken_q != 3'd0);
      end
    end
  end

  // Track the banks held by est
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_q <= '0;
    end else if (abort) begin
      owned_q <= '0;
    end else begin
      if (last_apply_data) begin
        owned_q[entry_q[r_slot_q].bank] <= 1'b0;
      end
      if (accept && !desc_data.overrun) begin
        owned_q[desc_data.bank] <= 1'b1;
      end
    end
  end

  // Release a bank after its last read
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      release_q <= '0;
    end else if (last_apply_data && !abort) begin
      release_q[entry_q[r_slot_q].bank] <= !release_q[entry_q[r_slot_q].bank];
    end
  end

  // Run the estimation context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid_q <= 1'b0;
      e_slot_q <= '0;
      e_stage_q <= E_PARAMETERS;
      e_count_q <= '0;
      e_modulation_q <= '0;
      e_limit_q <= '0;
      e_lag_q <= '0;
      e_read_q <= '0;
      e_delayed_q <= 1'b0;
    end else if (abort) begin
      e_valid_q <= 1'b0;
    end else if (take_estimation) begin
      e_valid_q <= 1'b1;
      e_slot_q <= next_slot;
      e_stage_q <= E_PARAMETERS;
    end else if (go_phase) begin
      e_valid_q <= 1'b0;
    end else if (e_valid_q) begin
      case (e_stage_q)
        E_PARAMETERS: begin
          e_stage_q <= E_PARAMETERS_WAIT;
        end
        E_PARAMETERS_WAIT: begin
          if (go_frequency) begin
            e_stage_q <= E_READ;
            e_count_q <= ref_read_data[5:0];
            e_modulation_q <= ref_read_data[15:14];
            e_limit_q <= ref_read_data[31:16];
            e_lag_q <= parameter_lag;
            e_read_q <= '0;
            e_delayed_q <= 1'b0;
          end
        end
        E_READ: begin
          if (frequency_read) begin
            e_delayed_q <= frequency_delayed_next;
            if (!frequency_delayed_next) begin
              e_read_q <= e_read_q + 6'd1;
            end
          end
          if (e_read_q == e_count_q) begin
            e_stage_q <= E_WAIT;
          end
        end
        E_WAIT: begin
          if (estimator_frequency_done) begin
            e_stage_q <= E_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Run the rotation context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_slot_q <= '0;
      r_stage_q <= R_PHASE_READ;
      r_count_q <= '0;
      r_modulation_q <= '0;
      r_limit_q <= '0;
      r_frequency_q <= '0;
      r_read_q <= '0;
      r_gap_q <= '0;
    end else if (abort) begin
      r_valid_q <= 1'b0;
    end else if (go_phase) begin
      r_valid_q <= 1'b1;
      r_slot_q <= e_slot_q;
      r_stage_q <= R_PHASE_READ;
      r_count_q <= e_count_q;
      r_modulation_q <= e_modulation_q;
      r_limit_q <= e_limit_q;
      r_frequency_q <= estimator_frequency;
      r_read_q <= '0;
    end else if (r_valid_q) begin
      if (r_gap_q != 3'd0) begin
        r_gap_q <= r_gap_q - 3'd1;
      end
      case (r_stage_q)
        R_PHASE_READ: begin
          if (rotation_read) begin
            r_read_q <= r_read_q + 10'd1;
          end
          if (r_read_q == 10'(r_count_q)) begin
            r_stage_q <= R_PHASE_WAIT;
          end
        end
        R_PHASE_WAIT: begin
          if (go_training) begin
            r_stage_q <= R_TRAIN_READ;
            r_read_q <= '0;
            r_gap_q <= '0;
          end
        end
        R_TRAIN_READ: begin
          // Space the training reads after the first three, so that each
          // symbol reaches the equalizer one training step after the last.
          if (rotation_read) begin
            r_read_q <= r_read_q + 10'd1;
            if (r_read_q >= 10'd2) begin
              r_gap_q <= 3'd4;
            end
          end
          if (r_read_q == 10'(r_count_q) || r_count_q < 6'd3) begin
            r_stage_q <= R_TRAIN_WAIT;
          end
        end
        R_TRAIN_WAIT: begin
          if (equalizer_training_done) begin
            r_stage_q <= R_APPLY_WAIT;
          end
        end
        R_APPLY_WAIT: begin
          if (go_apply) begin
            r_stage_q <= R_APPLY_READ;
            r_read_q <= '0;
          end
        end
        R_APPLY_READ: begin
          if (rotation_read) begin
            r_read_q <= r_read_q + 10'd1;
          end
          if (r_read_q == 10'(BURST_SYMBOLS)) begin
            r_stage_q <= R_APPLY_DRAIN;
          end
        end
        R_APPLY_DRAIN: begin
          if (r_finish) begin
            r_valid_q <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Run the verdict context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid_q <= 1'b0;
      v_slot_q <= '0;
      v_modulation_q <= '0;
      v_frequency_q <= '0;
      v_done_q <= 1'b0;
    end else if (abort) begin
      v_valid_q <= 1'b0;
    end else if (r_finish) begin
      v_valid_q <= 1'b1;
      v_slot_q <= r_slot_q;
      v_modulation_q <= r_modulation_q;
      v_frequency_q <= r_frequency_q;
      v_done_q <= 1'b0;
    end else begin
      if (evm_done) begin
        v_done_q <= 1'b1;
      end
      if (pushing && head_processed) begin
        v_valid_q <= 1'b0;
      end
    end
  end

  // Find the fine lag of the preamble
  // Multiply by 43 and shift by 6 to get floor(2P/3), exact for P up to 63.
  assign lag_product = 12'(ref_read_data[5:0]) * 12'd43;
  assign parameter_lag = (ref_read_data[5:0] >= 6'd3) ? lag_product[11:6] : 6'd0;

  // Request the reads of both passes
  // The frequency pass reads on even cycles only, so that the estimator can
  // put a lag product between two symbol products. From symbol D on, each
  // symbol k is followed by a read of symbol k-D for the fine sum.
  assign frequency_request = e_valid_q && e_stage_q == E_READ && e_read_q != e_count_q && !parity_q;
  assign frequency_symbol = e_delayed_q ? e_read_q - e_lag_q : e_read_q;
  assign frequency_delayed_next = !e_delayed_q && e_lag_q != 6'd0 && e_read_q >= e_lag_q;

  always_comb begin
    rotation_request = 1'b0;
    if (r_valid_q) begin
      case (r_stage_q)
        R_PHASE_READ: rotation_request = r_read_q != 10'(r_count_q);
        R_TRAIN_READ: rotation_request = r_read_q != 10'(r_count_q) && r_count_q >= 6'd3
                                         && (r_read_q < 10'd3 || r_gap_q == 3'd0);
        R_APPLY_READ: rotation_request = r_read_q != 10'(BURST_SYMBOLS);
        default: rotation_request = 1'b0;
      endcase
    end
  end

  // Drive each bank's channel from the pass that owns the bank
  // The two contexts always hold different banks, so the frequency pass of
  // one burst and the apply pass of the one before never wait for each other.
  assign frequency_bank = entry_q[e_slot_q].bank;
  assign rotation_bank = entry_q[r_slot_q].bank;

  assign frequency_read = frequency_request && read_ready[frequency_bank] && !abort && !abort_q;
  assign rotation_read = rotation_request && read_ready[rotation_bank] && !abort && !abort_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (frequency_request && frequency_bank == 1'(b)) begin
        read_start[b] = entry_q[e_slot_q].start;
        read_offset[b] = {3'd0, frequency_symbol, 1'b0};
      end else begin
        read_start[b] = entry_q[r_slot_q].start;
        read_offset[b] = {r_read_q[8:0], 1'b0};
      end
      read_enable[b] = (frequency_read && frequency_bank == 1'(b)) || (rotation_read && rotation_bank == 1'(b));
    end
  end

  // Read the reference alongside
  assign parameter_read = e_valid_q && e_stage_q == E_PARAMETERS && !abort;
  assign phase_reference_read = rotation_read && r_stage_q == R_PHASE_READ;

  always_comb begin
    ref_read_enable = 1'b1;
    if (parameter_read) begin
      ref_read_address = {entry_q[e_slot_q].entry, 6'd63};
    end else if (frequency_read) begin
      ref_read_address = {entry_q[e_slot_q].entry, frequency_symbol};
    end else if (phase_reference_read) begin
      ref_read_address = {entry_q[r_slot_q].entry, r_read_q[5:0]};
    end else begin
      ref_read_enable = equalizer_reference_request && !abort;
      ref_read_address = {entry_q[r_slot_q].entry, equalizer_reference_index};
    end
  end

  // Tag the reads until their data comes back
  // A parameter read of the next burst can meet an apply read of the current
  // one, so it has a tag of its own. Each consumer's tag carries the bank
  // whose channel returns its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
      tag1_estimator_q <= 1'b0;
      tag1_delayed_q <= 1'b0;
      tag1_estimator_bank_q <= 1'b0;
      tag1_rotator_q <= 1'b0;
      tag1_rotator_bank_q <= 1'b0;
      tag1_last_q <= 1'b0;
      tag1_parameters_q <= 1'b0;
      tag2_estimator_q <= 1'b0;
      tag2_delayed_q <= 1'b0;
      tag2_estimator_bank_q <= 1'b0;
      tag2_rotator_q <= 1'b0;
      tag2_rotator_bank_q <= 1'b0;
      tag2_last_q <= 1'b0;
      tag2_parameters_q <= 1'b0;
    end else begin
      parity_q <= !parity_q;
      tag1_estimator_q <= frequency_read || phase_reference_read;
      tag1_delayed_q <= frequency_read && e_delayed_q;
      tag1_estimator_bank_q <= frequency_read ? frequency_bank : rotation_bank;
      tag1_rotator_q <= rotation_read && r_stage_q != R_PHASE_READ;
      tag1_rotator_bank_q <= rotation_bank;
      tag1_last_q <= rotation_read && r_stage_q == R_APPLY_READ && r_read_q == 10'(BURST_SYMBOLS - 1);
      tag1_parameters_q <= parameter_read;
      tag2_estimator_q <= tag1_estimator_q && !abort;
      tag2_delayed_q <= tag1_delayed_q;
      tag2_estimator_bank_q <= tag1_estimator_bank_q;
      tag2_rotator_q <= tag1_rotator_q && !abort;
      tag2_rotator_bank_q <= tag1_rotator_bank_q;
      tag2_last_q <= tag1_last_q && !abort;
      tag2_parameters_q <= tag1_parameters_q && !abort;
    end
  end

  assign estimator_sample_valid = tag2_estimator_q;
  assign estimator_sample_delayed = tag2_delayed_q;
  assign estimator_sample_bank = tag2_estimator_bank_q;
  assign rotator_sample_valid = tag2_rotator_q;
  assign rotator_sample_bank = tag2_rotator_bank_q;
  assign last_apply_data = tag2_last_q;

  // Register the pass starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimator_frequency_start_q <= 1'b0;
      estimator_phase_start_q <= 1'b0;
      estimator_count_q <= '0;
      rotator_phase_start_q <= 1'b0;
      rotator_symbol_start_q <= 1'b0;
      equalizer_training_start_q <= 1'b0;
      equalizer_apply_start_q <= 1'b0;
      evm_start_q <= 1'b0;
      store_begin_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      estimator_frequency_start_q <= go_frequency;
      estimator_phase_start_q <= go_phase;
      if (go_frequency) begin
        estimator_count_q <= ref_read_data[5:0];
      end else if (go_phase) begin
        estimator_count_q <= e_count_q;
      end
      rotator_phase_start_q <= go_phase;
      rotator_symbol_start_q <= go_training || go_apply;
      equalizer_training_start_q <= go_training;
      equalizer_apply_start_q <= go_apply;
      evm_start_q <= go_apply;
      store_begin_q <= go_apply;
      abort_q <= abort;
    end
  end

  // Open each clock gate a cycle ahead of its unit
  assign estimator_need = (e_valid_q && e_stage_q != E_DONE) || (r_valid_q && (r_stage_q == R_PHASE_READ || r_stage_q == R_PHASE_WAIT))
                          || estimator_busy || estimator_frequency_start_q || estimator_phase_start_q;
  assign rotator_need = (r_valid_q && r_stage_q != R_APPLY_WAIT) || rotator_busy || rotator_phase_start_q
                        || rotator_symbol_start_q;
  assign equalizer_need = (r_valid_q && r_stage_q >= R_TRAIN_READ) || equalizer_busy
                          || equalizer_training_start_q || equalizer_apply_start_q;
  assign evm_need = r_in_apply || (v_valid_q && !v_done_q) || evm_busy || evm_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimator_enable_q <= 1'b0;
      rotator_enable_q <= 1'b0;
      equalizer_enable_q <= 1'b0;
      evm_enable_q <= 1'b0;
    end else begin
      estimator_enable_q <= estimator_need || go_frequency || go_phase || abort;
      rotator_enable_q <= rotator_need || go_phase || go_training || go_apply || abort;
      equalizer_enable_q <= equalizer_need || go_training || go_apply || abort;
      evm_enable_q <= evm_need || go_apply || abort;
    end
  end

  assign desc_acknowledge = acknowledge_q;
  assign release_toggle = release_q;
  assign store_begin = store_begin_q;
  assign store_sequence = entry_q[r_slot_q].sequence_number;
  assign estimator_clock_enable = estimator_enable_q;
  assign rotator_clock_enable = rotator_enable_q;
  assign equalizer_clock_enable = equalizer_enable_q;
  assign evm_clock_enable = evm_enable_q;
  assign pipeline_flush = abort_q;
  assign estimator_frequency_start = estimator_frequency_start_q;
  assign estimator_phase_start = estimator_phase_start_q;
  assign estimator_symbol_count = estimator_count_q;
  assign estimator_lag = e_lag_q;
  assign rotator_phase_start = rotator_phase_start_q;
  assign rotator_symbol_start = rotator_symbol_start_q;
  assign rotator_frequency = r_frequency_q;
  assign equalizer_training_start = equalizer_training_start_q;
  assign equalizer_apply_start = equalizer_apply_start_q;
  assign equalizer_symbol_count = r_count_q;
  assign evm_start = evm_start_q;
  assign evm_symbol_count = r_count_q;
  assign evm_modulation = r_modulation_q;
  assign evm_limit = r_limit_q;
  assign lost_total = lost_q;
  assign queue_count = count_q;
  assign bank_owned = owned_q;

  // Check the invariants
  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) accept |-> count_q < 3'(QUEUE_DEPTH))
    else $error("descriptor queue overflow");
  records_match_descriptors: assert property (@(posedge clk) disable iff (!rst_n) taken_q <= count_q)
    else $error("more descriptors taken than queued");
  reads_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n) (read_enable & ~read_ready) == 2'b00)
    else $error("read issued without read_ready");
  channels_apart: assert property (@(posedge clk) disable iff (!rst_n)
                                   (e_valid_q && r_valid_q) |-> frequency_bank != rotation_bank)
    else $error("frequency and rotation contexts hold the same bank");
  reference_port_shared: assert property (@(posedge clk) disable iff (!rst_n)
                                          $onehot0({parameter_read, frequency_read, phase_reference_read,
                                                    equalizer_reference_request}))
    else $error("two reference reads in one cycle");
  one_burst_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
                                       (accept && !desc_data.overrun && !abort) |-> !owned_q[desc_data.bank])
    else $error("a second burst arrived for a bank that est still holds");
  estimator_free_at_start: assert property (@(posedge clk) disable iff (!rst_n)
                                            (go_frequency || go_phase) |-> !estimator_busy)
    else $error("estimator pass started while busy");
  rotator_free_at_start: assert property (@(posedge clk) disable iff (!rst_n)
                                          (go_phase || go_training || go_apply) |-> !rotator_busy)
    else $error("rotator pass started while busy");
  equalizer_free_at_start: assert property (@(posedge clk) disable iff (!rst_n)
                                            (go_training || go_apply) |-> !equalizer_busy)
    else $error("equalizer pass started while busy");
  processed_record_in_order: assert property (@(posedge clk) disable iff (!rst_n)
                                              (v_valid_q && v_done_q && !abort) |-> (taken_q != 3'd0))
    else $error("finished burst lost its queue entry");

endmodule
