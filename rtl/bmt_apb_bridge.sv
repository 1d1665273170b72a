// APB to est bridge

module bmt_apb_bridge (
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic est_clk,
  input  logic est_rst_n,

  input  logic est_access,
  input  logic [10:0] apb_word_address,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [2:0] control_entry,
  input  logic [15:0] threshold,
  output logic est_done,
  output logic [31:0] est_read_data,
  output logic est_error,

  output logic host_write,
  output logic [8:0] host_address,
  output logic [31:0] host_write_data,
  output logic reference_start,
  input  logic reference_done,
  input  logic [31:0] reference_read_data,
  output logic store_start,
  output logic host_store,
  input  logic store_done,
  input  logic [31:0] store_read_data,

  output logic apply_start,
  output logic [2:0] apply_entry,
  output logic [15:0] apply_threshold,
  input  logic apply_busy,
  input  logic [2:0] applied_entry,
  input  logic [15:0] applied_threshold,

  input  logic smp_state_n,
  input  logic [1:0] bank_owned,
  input  logic [2:0] queue_count,
  input  logic [15:0] lost_total,
  input  logic [15:0] records_sent,
  input  logic [1:0][4:0] held_sequence,
  input  logic [1:0] complete,
  input  logic [1:0] frozen
);

  // Register word indices below 0x0800
  localparam logic [8:0] INDEX_APPLY = 9'd3;
  localparam logic [8:0] INDEX_STATUS = 9'd4;
  localparam logic [8:0] INDEX_LOST = 9'd5;
  localparam logic [8:0] INDEX_RECORDS = 9'd6;
  localparam logic [8:0] INDEX_STORE0 = 9'd8;
  localparam logic [8:0] INDEX_STORE1 = 9'd9;

  logic request_q;
  logic release_q;
  logic done_q;
  logic acknowledge;
  logic [10:0] address_q;
  logic write_q;
  logic [31:0] write_data_q;
  logic [2:0] entry_q;
  logic [15:0] threshold_q;

  logic request;
  logic acknowledge_q;
  logic busy_q;
  logic start;
  logic [1:0] region;
  logic [8:0] index;
  logic register_error;
  logic [31:0] register_read_data;
  logic [31:0] response_data_q;
  logic response_error_q;

  // Hold the access and raise the request
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
      done_q <= 1'b0;
      address_q <= 11'd0;
      write_q <= 1'b0;
      write_data_q <= 32'd0;
      entry_q <= 3'd0;
      threshold_q <= 16'd0;
    end else begin
      done_q <= 1'b0;
      if (!request_q && !release_q && est_access) begin
        request_q <= 1'b1;
        address_q <= apb_word_address;
        write_q <= apb_pwrite;
        write_data_q <= apb_pwdata;
        entry_q <= control_entry;
        threshold_q <= threshold;
      end else if (request_q && acknowledge) begin
        request_q <= 1'b0;
        release_q <= 1'b1;
        done_q <= 1'b1;
      end else if (release_q && !acknowledge) begin
        release_q <= 1'b0;
      end
    end
  end

  bmt_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge)
  );

  // Let the APB side read the response flops directly. They hold from the acknowledge until the next request.
  assign est_done = done_q;
  assign est_read_data = response_data_q;
  assign est_error = response_error_q;

  bmt_sync u_request_sync (
    .clk   (est_clk),
    .rst_n (est_rst_n),
    .d     (request_q),
    .q     (request)
  );

  // Decode the held address
  assign region = address_q[10:9];
  assign index = address_q[8:0];
  assign start = request & ~busy_q & ~acknowledge_q;

  assign host_write = write_q;
  assign host_address = address_q[8:0];
  assign host_write_data = write_data_q;
  assign host_store = address_q[9];
  assign reference_start = start & (region == 2'b01);
  assign store_start = start & region[1];

  assign apply_entry = entry_q;
  assign apply_threshold = threshold_q;
  assign apply_start = start & (region == 2'b00) & (index == INDEX_APPLY) & write_q & write_data_q[0] & ~apply_busy & smp_state_n;

  always_comb begin
    register_error = 1'b0;
    case (index)
      INDEX_APPLY: begin
        register_read_data = {applied_threshold, 9'd0, applied_entry, 3'd0, apply_busy};
        register_error = write_q & (apply_busy | ~smp_state_n);
      end
      INDEX_STATUS: register_read_data = {26'd0, queue_count, bank_owned, ~smp_state_n};
      INDEX_LOST: register_read_data = {16'd0, lost_total};
      INDEX_RECORDS: register_read_data = {16'd0, records_sent};
      INDEX_STORE0: register_read_data = {22'd0, frozen[0], complete[0], 3'd0, held_sequence[0]};
      INDEX_STORE1: register_read_data = {22'd0, frozen[1], complete[1], 3'd0, held_sequence[1]};
      default: register_read_data = 32'd0;
    endcase
  end

  // Answer and acknowledge
  always_ff @(posedge est_clk or negedge est_rst_n) begin
    if (!est_rst_n) begin
      acknowledge_q <= 1'b0;
      busy_q <= 1'b0;
      response_data_q <= 32'd0;
      response_error_q <= 1'b0;
    end else begin
      if (start) begin
        if (region == 2'b00) begin
          response_data_q <= write_q ? 32'd0 : register_read_data;
          response_error_q <= register_error;
          acknowledge_q <= 1'b1;
        end else begin
          busy_q <= 1'b1;
        end
      end else if (busy_q && (reference_done || store_done)) begin
        response_data_q <= write_q ? 32'd0 : (region[1] ? store_read_data : reference_read_data);
        response_error_q <= 1'b0;
        busy_q <= 1'b0;
        acknowledge_q <= 1'b1;
      end else if (acknowledge_q && !request) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

endmodule
