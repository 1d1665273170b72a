// Record FIFO and port

module bmt_record (
  input  logic clk,
  input  logic rst_n,

  input  logic push_valid,
  input  logic [63:0] push_data,
  output logic push_ready,

  output logic [63:0] rec_tdata,
  output logic rec_tvalid,
  input  logic rec_tready,

  output logic [15:0] records_sent
);

  localparam int DEPTH = 4;

  // Entry 0 drives the port, so rec_tdata and rec_tvalid come straight from flops.
  logic [63:0] entry_q [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [15:0] sent_q;
  logic pop;
  logic push;

  assign pop = valid_q[0] && rec_tready;
  assign push = push_valid && push_ready;
  assign push_ready = !valid_q[DEPTH-1];

  // Shift the queue towards the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop) begin
          if (i < DEPTH - 1 && valid_q[i+1]) begin
            entry_q[i] <= entry_q[i+1];
          end else if (push && valid_q[i]) begin
            entry_q[i] <= push_data;
          end
        end else if (push && !valid_q[i] && (i == 0 || valid_q[i-1])) begin
          entry_q[i] <= push_data;
        end
      end
      case ({push, pop})
        2'b10: valid_q <= {valid_q[DEPTH-2:0], 1'b1};
        2'b01: valid_q <= {1'b0, valid_q[DEPTH-1:1]};
        default: valid_q <= valid_q;
      endcase
    end
  end

  // Count the records sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else if (pop) begin
      sent_q <= sent_q + 16'd1;
    end
  end

  assign rec_tdata = entry_q[0];
  assign rec_tvalid = valid_q[0];
  assign records_sent = sent_q;

  // Check the stream rules
  held_while_waiting: assert property (@(posedge clk) disable iff (!rst_n)
                                       (rec_tvalid && !rec_tready) |=> (rec_tvalid && $stable(rec_tdata)))
    else $error("record changed while waiting for rec_tready");
  thermometer: assert property (@(posedge clk) disable iff (!rst_n) (valid_q & (valid_q + 4'd1)) == 4'd0)
    else $error("record queue lost its order");

endmodule
