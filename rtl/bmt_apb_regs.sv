// APB register file

module bmt_apb_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic est_state_n,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic [2:0] control_entry,
  output logic [1:0] control_freeze,
  output logic [15:0] threshold,

  output logic est_access,
  input  logic est_done,
  input  logic [31:0] est_read_data,
  input  logic est_error
);

  localparam logic [31:0] ID_VALUE = 32'h424D_5401;

  // Register word indices below 0x0800
  localparam logic [8:0] INDEX_ID = 9'd0;
  localparam logic [8:0] INDEX_CONTROL = 9'd1;
  localparam logic [8:0] INDEX_THRESHOLD = 9'd2;
  localparam logic [8:0] INDEX_APPLY = 9'd3;
  localparam logic [8:0] INDEX_STATUS = 9'd4;
  localparam logic [8:0] INDEX_LOST = 9'd5;
  localparam logic [8:0] INDEX_RECORDS = 9'd6;
  localparam logic [8:0] INDEX_STORE0 = 9'd8;
  localparam logic [8:0] INDEX_STORE1 = 9'd9;

  logic setup;
  logic access_done;
  logic aligned;
  logic [1:0] region;
  logic [8:0] index;
  logic local_hit;
  logic est_hit;
  logic read_only;
  logic decode_error;
  logic [31:0] local_read_data;

  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;
  logic est_pending_q;
  logic started_q;

  // Start in the setup phase, or in an access phase whose setup fell in reset
  assign setup = apb_psel & (~apb_penable | ~started_q);
  assign access_done = apb_psel & apb_penable & pready_q;

  // Decode every address bit
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign region = apb_paddr[12:11];
  assign index = apb_paddr[10:2];

  always_comb begin
    local_hit = 1'b0;
    est_hit = 1'b0;
    read_only = 1'b0;
    if (region == 2'b00) begin
      case (index)
        INDEX_ID: begin
          local_hit = 1'b1;
          read_only = 1'b1;
        end
        INDEX_CONTROL, INDEX_THRESHOLD: begin
          local_hit = 1'b1;
        end
        INDEX_APPLY: begin
          est_hit = 1'b1;
        end
        INDEX_STATUS, INDEX_LOST, INDEX_RECORDS, INDEX_STORE0, INDEX_STORE1: begin
          est_hit = 1'b1;
          read_only = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (region == 2'b01) begin
      est_hit = 1'b1;
    end else begin
      est_hit = 1'b1;
      read_only = 1'b1;
    end
  end

  assign decode_error = ~aligned | ~(local_hit | est_hit) | (read_only & apb_pwrite);

  always_comb begin
    case (index)
      INDEX_ID: local_read_data = ID_VALUE;
      INDEX_CONTROL: local_read_data = {22'd0, control_freeze, 5'd0, control_entry};
      INDEX_THRESHOLD: local_read_data = {16'd0, threshold};
      default: local_read_data = 32'd0;
    endcase
  end

  // Answer in the access phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      est_pending_q <= 1'b0;
      started_q <= 1'b0;
    end else if (setup) begin
      started_q <= 1'b1;
      if (decode_error) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= 32'd0;
      end else if (local_hit) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b0;
        prdata_q <= apb_pwrite ? 32'd0 : local_read_data;
      end else if (!est_state_n) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= 32'd0;
      end else begin
        pready_q <= 1'b0;
        est_pending_q <= 1'b1;
      end
    end else if (est_pending_q) begin
      if (est_done) begin
        pready_q <= 1'b1;
        pslverr_q <= est_error;
        prdata_q <= (apb_pwrite || est_error) ? 32'd0 : est_read_data;
        est_pending_q <= 1'b0;
      end else if (!est_state_n) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= 32'd0;
        est_pending_q <= 1'b0;
      end
    end else if (access_done) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      started_q <= 1'b0;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;
  assign est_access = est_pending_q;

  // Write the local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_entry <= 3'd0;
      control_freeze <= 2'b00;
      threshold <= 16'd0;
    end else if (access_done && apb_pwrite && !pslverr_q && local_hit) begin
      if (index == INDEX_CONTROL) begin
        control_entry <= apb_pwdata[2:0];
        control_freeze <= apb_pwdata[9:8];
      end
      if (index == INDEX_THRESHOLD) begin
        threshold <= apb_pwdata[15:0];
      end
    end
  end

endmodule
