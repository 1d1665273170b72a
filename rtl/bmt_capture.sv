// Capture buffers

module bmt_capture
  import bmt_pkg::*;
(
  input  logic                 smp_clk,
  input  logic                 smp_rst_n,
  input  logic                 smp_link_rst_n,
  input  logic [31:0]          sample_data,
  input  logic                 sample_valid,
  input  logic                 capture_start,
  input  logic [9:0]           capture_end,
  output logic                 write_bank,
  output logic [9:0]           write_address,
  output logic [RUN_WIDTH-1:0] run_length,
  input  logic [1:0]           release_toggle,
  input  logic                 est_clk,
  input  logic                 est_rst_n,
  input  logic                 est_link_rst_n,
  input  logic [1:0][9:0]      read_start,
  input  logic [1:0][9:0]      read_offset,
  output logic [1:0]           read_ready,
  input  logic [1:0]           read_enable,
  output logic [1:0][31:0]     read_data,
  output logic [1:0]           bank_complete
);

  // Write side, smp_clk
  logic [1:0][9:0] address_q;
  logic bank_q;
  logic [RUN_WIDTH-1:0] run_q;
  logic [1:0] complete_q;
  logic capturing_q;
  logic stalled_q;
  logic [9:0] end_q;
  logic [1:0] release_synced;
  logic [1:0] release_seen_q;
  logic [1:0] release_pulse;
  logic write;
  logic last;
  logic other_free;
  logic [3:0] macro_write_q;
  logic [8:0] macro_address_q;
  logic [31:0] macro_data_q;
  logic [1:0][9:0] gray_q;
  logic [1:0] complete_out_q;

  // Read side, est_clk, one channel per bank
  logic [1:0][9:0] gray_synced;
  logic [1:0][9:0] synced_address;
  logic [1:0][9:0] written;
  logic [1:0][9:0] read_address;
  logic [3:0] macro_read;
  logic [1:0] select1_q;
  logic [1:0] select2_q;
  logic [3:0][31:0] dout;
  logic [3:0][31:0] dout_q;

  // Receive the bank releases
  for (genvar b = 0; b < 2; b++) begin : g_release
    bmt_sync u_release_sync (
      .clk   (smp_clk),
      .rst_n (smp_link_rst_n),
      .d     (release_toggle[b]),
      .q     (release_synced[b])
    );
  end

  assign release_pulse = release_synced ^ release_seen_q;

  // Decide the write
  assign write = sample_valid && !stalled_q;
  assign last = capturing_q && address_q[bank_q] == end_q;
  assign other_free = !complete_q[!bank_q] || release_pulse[!bank_q];

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      address_q <= '0;
      bank_q <= 1'b0;
      run_q <= '0;
    end else begin
      if (write) begin
        address_q[bank_q] <= address_q[bank_q] + 1'b1;
      end
      if (write && last) begin
        run_q <= '0;
        if (other_free) begin
          bank_q <= !bank_q;
        end
      end else if (stalled_q) begin
        if (release_pulse != 2'b00) begin
          bank_q <= !release_pulse[0];
        end
      end else if (write && run_q != '1) begin
        run_q <= run_q + 1'b1;
      end
    end
  end

  // Track ownership and the burst end
  // These flops also clear during an est reset, which frees both banks and drops the burst being written.
  always_ff @(posedge smp_clk or negedge smp_link_rst_n) begin
    if (!smp_link_rst_n) begin
      complete_q <= '0;
      capturing_q <= 1'b0;
      stalled_q <= 1'b0;
      end_q <= '0;
      release_seen_q <= '0;
    end else begin
      release_seen_q <= release_synced;
      complete_q <= complete_q & ~release_pulse;
      if (capture_start) begin
        capturing_q <= 1'b1;
        end_q <= capture_end;
      end
      if (write && last) begin
        complete_q[bank_q] <= 1'b1;
        capturing_q <= 1'b0;
        stalled_q <= !other_free;
      end else if (release_pulse != 2'b00) begin
        stalled_q <= 1'b0;
      end
    end
  end

  assign write_bank = bank_q;
  assign write_address = address_q[bank_q];
  assign run_length = run_q;

  // Register the write next to the macros
  // The Gray address and the complete flag follow one cycle later, so est never sees a sample before its macro write.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      macro_write_q <= '0;
      macro_address_q <= '0;
      macro_data_q <= '0;
      gray_q <= '0;
    end else begin
      macro_write_q <= write ? 4'(1) << {bank_q, address_q[bank_q][0]} : 4'd0;
      macro_address_q <= address_q[bank_q][9:1];
      macro_data_q <= sample_data;
      for (int b = 0; b < 2; b++) begin
        gray_q[b] <= address_q[b] ^ (address_q[b] >> 1);
      end
    end
  end

  always_ff @(posedge smp_clk or negedge smp_link_rst_n) begin
    if (!smp_link_rst_n) begin
      complete_out_q <= '0;
    end else begin
      complete_out_q <= complete_q;
    end
  end

  // Synchronize the write addresses and complete flags
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 10; i++) begin : g_bit
      bmt_sync u_gray_sync (
        .clk   (est_clk),
        .rst_n (est_link_rst_n),
        .d     (gray_q[b][i]),
        .q     (gray_synced[b][i])
      );
    end

    bmt_sync u_complete_sync (
      .clk   (est_clk),
      .rst_n (est_link_rst_n),
      .d     (complete_out_q[b]),
      .q     (bank_complete[b])
    );

    always_comb begin
      synced_address[b][9] = gray_synced[b][9];
      for (int i = 8; i >= 0; i--) begin
        synced_address[b][i] = synced_address[b][i+1] ^ gray_synced[b][i];
      end
    end
  end

  // Apply the read rule and issue the read of each channel
  // A sample of an incomplete bank is read only two addresses behind the write, because the macro has no collision handling.
  for (genvar b = 0; b < 2; b++) begin : g_channel
    assign written[b] = synced_address[b] - read_start[b];
    assign read_ready[b] = bank_complete[b] || {1'b0, written[b]} >= {1'b0, read_offset[b]} + 11'd2;
    assign read_address[b] = read_start[b] + read_offset[b];
    assign macro_read[2*b] = read_enable[b] && !read_address[b][0];
    assign macro_read[2*b+1] = read_enable[b] && read_address[b][0];
    assign read_data[b] = select2_q[b] ? dout_q[2*b+1] : dout_q[2*b];
  end

  // Register DOUT at the macros
  always_ff @(posedge est_clk or negedge est_rst_n) begin
    if (!est_rst_n) begin
      select1_q <= '0;
      select2_q <= '0;
      dout_q <= '0;
    end else begin
      select1_q <= {read_address[1][0], read_address[0][0]};
      select2_q <= select1_q;
      dout_q <= dout;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_cb0 (
    .A_CLK       (smp_clk),
    .A_MEN       (macro_write_q[0]),
    .A_WEN       (macro_write_q[0]),
    .A_REN       (1'b0),
    .A_ADDR      (macro_address_q),
    .A_DIN       (macro_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (est_clk),
    .B_MEN       (macro_read[0]),
    .B_WEN       (1'b0),
    .B_REN       (macro_read[0]),
    .B_ADDR      (read_address[0][9:1]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout[0]),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_cb1 (
    .A_CLK       (smp_clk),
    .A_MEN       (macro_write_q[1]),
    .A_WEN       (macro_write_q[1]),
    .A_REN       (1'b0),
    .A_ADDR      (macro_address_q),
    .A_DIN       (macro_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (est_clk),
    .B_MEN       (macro_read[1]),
    .B_WEN       (1'b0),
    .B_REN       (macro_read[1]),
    .B_ADDR      (read_address[0][9:1]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout[1]),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_cb2 (
    .A_CLK       (smp_clk),
    .A_MEN       (macro_write_q[2]),
    .A_WEN       (macro_write_q[2]),
    .A_REN       (1'b0),
    .A_ADDR      (macro_address_q),
    .A_DIN       (macro_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (est_clk),
    .B_MEN       (macro_read[2]),
    .B_WEN       (1'b0),
    .B_REN       (macro_read[2]),
    .B_ADDR      (read_address[1][9:1]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout[2]),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_cb3 (
    .A_CLK       (smp_clk),
    .A_MEN       (macro_write_q[3]),
    .A_WEN       (macro_write_q[3]),
    .A_REN       (1'b0),
    .A_ADDR      (macro_address_q),
    .A_DIN       (macro_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (est_clk),
    .B_MEN       (macro_read[3]),
    .B_WEN       (1'b0),
    .B_REN       (macro_read[3]),
    .B_ADDR      (read_address[1][9:1]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout[3]),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Check ownership, Gray steps and the read rule
  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  always_ff @(posedge smp_clk) begin
    if (smp_link_rst_n) begin
      assert (!write || !complete_q[bank_q])
        else $error("capture: write into bank %0d while est owns it", bank_q);
      assert (!capture_start || (!capturing_q && !stalled_q))
        else $error("capture: burst started while another is written or no bank is free");
    end
    if (smp_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        assert ($countones(gray_q[b] ^ address_q[b] ^ (address_q[b] >> 1)) <= 1)
          else $error("capture: Gray address of bank %0d changes in more than one bit", b);
      end
    end
  end

  always_ff @(posedge est_clk) begin
    if (est_link_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (read_enable[b]) begin
          assert (read_ready[b])
            else $error("capture: read of bank %0d issued against the read rule", b);
          assert (complete_out_q[b] || {1'b0, 10'(gray_to_binary(gray_q[b]) - read_start[b])} >= {1'b0, read_offset[b]} + 11'd2)
            else $error("capture: read of bank %0d offset %0d at or past the write address minus two", b, read_offset[b]);
        end
      end
    end
  end

endmodule
