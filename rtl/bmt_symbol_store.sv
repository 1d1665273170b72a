// Equalized symbol store

module bmt_symbol_store (
  input  logic clk,
  input  logic rst_n,
  input  logic host_rst_n,

  input  logic [1:0] freeze,

  input  logic store_begin,
  input  logic [4:0] store_sequence,
  input  logic store_write_enable,
  input  logic [8:0] store_write_address,
  input  logic [31:0] store_write_data,
  input  logic store_end,

  input  logic host_start,
  input  logic host_store,
  input  logic [8:0] host_address,
  output logic host_done,
  output logic [31:0] host_read_data,

  output logic [1:0][4:0] held_sequence,
  output logic [1:0] complete,
  output logic [1:0] frozen
);

  logic last_store_q;
  logic target_q;
  logic writing_q;
  logic choice;
  logic choice_valid;
  logic write_store;
  logic write_active;
  logic [1:0] write_select;

  logic host_pending_q;
  logic host_issue;
  logic host_issued_q;
  logic host_ready_q;
  logic read_select_q;
  logic [1:0] read_select;
  logic [31:0] read_data_q;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // Synchronize the freeze bits
  bmt_sync u_freeze0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (freeze[0]),
    .q     (frozen[0])
  );

  bmt_sync u_freeze1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (freeze[1]),
    .q     (frozen[1])
  );

  // Choose the store of the next apply pass
  always_comb begin
    if (!frozen[~last_store_q]) begin
      choice = ~last_store_q;
      choice_valid = 1'b1;
    end else if (!frozen[last_store_q]) begin
      choice = last_store_q;
      choice_valid = 1'b1;
    end else begin
      choice = last_store_q;
      choice_valid = 1'b0;
    end
  end

  assign write_store = store_begin ? choice : target_q;
  assign write_active = store_begin ? choice_valid : writing_q;
  assign write_select[0] = store_write_enable & write_active & ~write_store;
  assign write_select[1] = store_write_enable & write_active & write_store;

  // Keep the state of each store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_store_q <= 1'b1;
      target_q <= 1'b0;
      writing_q <= 1'b0;
      held_sequence <= '0;
      complete <= 2'b00;
    end else if (store_begin) begin
      writing_q <= choice_valid;
      if (choice_valid) begin
        last_store_q <= choice;
        target_q <= choice;
        held_sequence[choice] <= store_sequence;
        complete[choice] <= 1'b0;
      end
    end else if (store_end) begin
      writing_q <= 1'b0;
      if (writing_q) begin
        complete[target_q] <= 1'b1;
      end
    end
  end

  // Let host reads wait for pipeline writes to the same store
  assign host_issue = host_pending_q & ~write_select[host_store];
  assign read_select[0] = host_issue & ~host_store;
  assign read_select[1] = host_issue & host_store;

  // Macros
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sym0 (
    .A_CLK       (clk),
    .A_MEN       (write_select[0] | read_select[0]),
    .A_WEN       (write_select[0]),
    .A_REN       (read_select[0]),
    .A_ADDR      (write_select[0] ? store_write_address : host_address),
    .A_DIN       (store_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout0),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sym1 (
    .A_CLK       (clk),
    .A_MEN       (write_select[1] | read_select[1]),
    .A_WEN       (write_select[1]),
    .A_REN       (read_select[1]),
    .A_ADDR      (write_select[1] ? store_write_address : host_address),
    .A_DIN       (store_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout1),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Track the host read
  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_pending_q <= 1'b0;
      host_issued_q <= 1'b0;
      host_ready_q <= 1'b0;
      read_select_q <= 1'b0;
    end else begin
      if (host_start) begin
        host_pending_q <= 1'b1;
      end else if (host_issue) begin
        host_pending_q <= 1'b0;
      end
      host_issued_q <= host_issue;
      host_ready_q <= host_issued_q;
      if (host_issue) begin
        read_select_q <= host_store;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 32'd0;
    end else if (host_issued_q) begin
      read_data_q <= read_select_q ? dout1 : dout0;
    end
  end

  assign host_done = host_ready_q;
  assign host_read_data = read_data_q;

endmodule
